T20: the top with slew repaired ahead of hold, on a new machine
==============================================================

The build machine was replaced, and both levels were built again from the
committed files with the flow of ``5bd2a26`` (the frozen flow is the same as
at ``271d9f2``; ``5bd2a26`` changed only the kit update's scripts).

The partition, built first, came out as P12: its whole ``signoff run
signoff/tag_bank.toml --record -j 3`` gave SIGNOFF PASS (28 checks, 49
minutes) with the same 17 figures that P12 wrote to ``runs/signoff.csv``
(setup +60.4 ps, hold +9.6 ps, 15,418 um2), so the file did not change. The
project's scan shift (4 chains, 261 bits, 0 wrong), floorplan (14 checks) and
SLVT (1.6% of 18,163 cells) checks passed on it.

The top went from synthesis to the hold stage in 2 hours 37 minutes on eight
threads. The stages up to global routing have the inputs of T18, and global
routing's setup repair ended at -48.4 ps, as T18's did. What follows is new.

Hold stage, by session
----------------------

Each line is the flow's own figure with global-route parasitics, one corner a
session with the sign-off SDCs (``5_1_hold_*.log``).

==========================================  ==========================================================
Session                                     Result
==========================================  ==========================================================
partition outputs (``partition_outputs``)   42 spine nets whose load read over 240 ps got a BUFx4f
                                            beside the partition pin (``FLW-0911``)
slew repair (``hold_parasitics``)           559 pins over the limit with the 30% margin; 133 cells
                                            resized, 593 buffers in 433 nets; afterwards setup
                                            -77.8 ps (TNS -2,854 ps), 6 cell pins still over 320 ps
                                            (worst ``_47678_/A`` 429 ps) and 24 partition inputs
                                            over their 25 ps
hold, SS, functional                        8 buffers on 7 pins
hold, FF, functional                        1,239 buffers on 1,109 pins, 299 of them on a branch
                                            pin back along the path; 6 pins left, worst -2.85 ps
hold, SS, shift                             70 buffers on 33 pins
hold, FF, shift                             38 buffers on 34 pins
inputs and global routing (``hold_route``)  71 partition input pins got a buffer beside them
                                            (``FLW-0912``); ``u_d2d_rx.buffer[1007]`` moved 0.702 um
                                            clear of the grid's via stacks; routed again with no
                                            overflow
==========================================  ==========================================================

After the stage's global routing, with its parasitics: setup -64.4 ps at SS
(TNS -3,962 ps), hold +3.9 ps at FF, and four cell pins over the 320 ps slew
limit (``_47610_/A`` 430.1 ps, ``_47653_/C`` 422.1 ps, ``_47663_/A`` 356.1
ps, ``u_forward_table.g_entry[47].tag[7]/SI`` 327.6 ps), and two partition
inputs at 25.3 and 25.2 ps against 25 ps. Setup with global-route parasitics
has read 20 to 50 ps below extraction in every top run so far (T18: -48.6 ps
at global routing, -27.5 ps extracted), and the routed repair's Vt swaps take
the rest.

The OR4 and OR5 gates in the head that still read over the limit are driven
straight from partition outputs over the spine, for example
``bank_victim_dirty[1]`` from ``u_bank0`` (its pin at x = 191 um) to
``_47678_`` at x = 481 um. Those nets read under 240 ps in the first global
routing and so got no buffer, and over 400 ps after the slew repair's buffers
and the routing again; repair_design does not touch a net whose driver is a
partition pin. A bound on the estimate alone is not enough: the buffer needs a
rule on the net's length too (next run).

The next run buffers a partition output also when its net's pins span more
than 150 um (``buffer_partition_outputs 240 150``, flow after ``5bd2a26``).
On T20's global-route database that rule takes 187 of the 432 output nets,
among them every net named above (185 to 203 um); it has not been run in the
flow yet.

Detailed routing and what was not run
-------------------------------------

Detailed routing started from the hold stage's database on ten threads beside
the partition's kit-update ECO. Its first pass was at 70% with 8,609
violations after 47 minutes (T18's first pass took 17 minutes), and the
session ended before the router did, so T20 has no routed database, no
final layout, no sign-off run and none of the own checks. The hold stage's
database (``5_1_grt.odb``) is the start of the next run. The figures above
are the flow's with global-route parasitics, not sign-off's, and the SRAM
paths rest on the typical-only SRAM model and are estimates.
