Kit-update ECO of the partition: on P11, then on P12
====================================================

The ECO on P12, again with a new routing step
---------------------------------------------

The ECO's routing step changed for the top (``eco/place_route.tcl`` of
``0b847f5``: nets of pins without an access point lose their wires before
routing, and a route that stops on DRT-1231 runs again), so make redid the
partition's ECO from its swap stage on the same frozen copy, with the router
on ten threads. Pin
access left no standard-cell pin without an access point in either routing
step, and nothing else changed: the swap's router left 1,767, 172, 136, 10
and 0 violations (15 minutes 40 seconds, peak 12.5 GB), the repair added the
same buffer and resized the same driver, its reroute left 100, 63, 63 and 0
(12 minutes), and the ``check`` stage gave the figures below to the tenth of
a ps. The whole ``signoff run signoff/tag_bank_eco.toml --record -j 3`` on
it ended ``SIGNOFF PASS tag_bank_eco: 29 passed`` with the figures of the
first run (setup +46.6 ps, hold +10.6 ps, 51.6 mW; IR drop 0.51% on VDD and
0.55% on VSS; mutants 29 of 30 and control 20 of 20; lines and branches
100%), and ``runs/signoff.csv`` did not change. Its own checks passed again
on that layout: scan shift (4 chains, 261 bits, 0 wrong), floorplan (14
checks) and SLVT (1.6% of 18,164 cells). The retry in a new session
(``cee9f1a``) made make redo the ECO once more, with the same router counts
and ``check`` figures; sign-off was not run again on that one.

The first ECO on P12
--------------------

On the new build machine the ECO ran through make (``make
tag_bank-eco-abstract``) on a frozen copy of P12's final database (sha256
starting ``8416b719b81b``), made by the stage's freeze rule with P12's
netlists, SDC, SPEF, GDS and views. P12 has 1,152 inverters below x2 (1,108
``INVx1_R``, 38 ``_L``, 6 ``_SL``) and 65 ``AOI21x1`` (49 ``_R``, 8 ``_L``,
8 ``_SL``), all replaced (``6_1_swap.log``)::

    ECO: 1217 cells resized, 65 added, 426 of the resized cells moved (at most 0.756 um), 2593 nets to route again

The swap's detailed route left 1,767, 172, 136, 10 and 0 violations in 2
hours 5 minutes on two threads (peak 9.4 GB), beside the top's run. The
repair sessions, on the swapped layout's scaled extraction, read at SS in the
functional mode setup +46.4 ps, hold +21.1 ps and 7 slew violations on one
net, which one upsize mended (``place5074``, ``BUFx4f_SL`` to ``BUFx10_SL``);
TT read setup +124.9 ps and hold +21.4 ps, FF setup +150.9 ps and hold +11.4
ps, and repair_design put one buffer on a net within its 10% margin at FF. No
Vt swap or hold buffer was needed in either mode.

The repair's reroute first ran to its end in 1 hour 37 minutes and then
stopped with ``FAIL reroute nets left unrouted``: the router had left no
violation, but a session on the repair database that repeated the
reroute's incremental global route found that the net of the FF session's
buffer (``wire7041``, ``BUFx16f_R``, on
``net7040``) had no route guide before it or after it. The incremental global router routes only
the nets that change after ``-start_incremental``, and that buffer was made in
an earlier session. The reroute now makes the nets of every added or resized
cell anew under their own names before routing (``eco/reroute.tcl``, flow
after ``6a082a3``); on the same database the three nets then got guides
(22, 11 and 112). The second reroute routed them with 100, 63, 63 and 0
violations after its passes, in 1 hour 25 minutes on two threads (peak 9.6
GB), and the ``final``, ``check`` and ``abstract`` stages followed. The
``check`` stage reads each corner and mode on the ECO's own extraction with
the scaled rules, against the frozen P12 timed the same way
(``reports/eco_check.txt``)::

    check_banned: none of the 18 banned cells among the 56986 instances of .../eco/tag_bank/results/6_final.odb
    check_macros: the 8 macros of .../eco/tag_bank/results/6_final.odb stand as frozen
    corner mode         setup (ps)       hold (ps)      slew capacitance unconstrained
    SS     func      47.1     46.6    20.5    22.9    7    0     0     0      0      0
    SS     shift   2779.0   2778.7    20.5    22.9    7    0     0     0      0      0
    TT     func     125.3    126.5    21.4    21.4    0    0     0     0      0      0
    TT     shift   2825.3   2826.5    21.4    21.4    0    0     0     0      0      0
    FF     func     150.9    152.2    10.3    10.6    0    0     0     0      0      0
    FF     shift   2850.9   2852.2    10.3    10.6    0    0     0     0      0      0
    compare_checks: no setup, hold, slew or capacitance miss at any corner in any mode

Each pair is frozen then ECO. The seven slew misses of the frozen layout under
the scaled rules are gone. The views for the top were written one corner a
session from the ECO's final database, and ``check_view`` found the outline,
112 pins and obstructions of the frozen view. These are the flow's figures.

Sign-off of the ECO on P12
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``signoff run signoff/tag_bank_eco.toml`` stopped in ``bench`` and
``gatesim``: the configuration, written before the bench's own SRAM model
was listed for the frozen partition, did not name it, and the bench no longer
builds without it (``tag_array_faults``). With the model listed (``6ff75f4``),
the whole run, ``signoff run signoff/tag_bank_eco.toml --record -j 2`` (52
minutes, beside the top's detailed routing), ended::

    SIGNOFF PASS tag_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``frozen`` 6 of 6 (outline, pins, pin order, ports, logic and clock
tree kept), ``slack`` 36 of 36 at every corner and mode on the scaled rules,
``electrical`` 13 of 13, ``drc`` on 36 of the 162 windows, LVS, equivalence
and the gate-level bench. Its figures went to ``runs/signoff.csv`` under
``tag_bank_eco``: setup +46.6 ps and hold +10.6 ps (SS functional and worst
hold), 51.6 mW, 153,735 um of wire. The SRAM paths rest on the typical-only
SRAM model and are estimates. The project's own checks on the ECO's final
database and netlist passed: scan shift (4 chains, 261 bits, 0 wrong),
floorplan (14 checks) and SLVT (1.6% of 18,164 cells). The ECO's own targets,
no banned cell and the macros as frozen, are met by the ``check`` stage's
``check_banned`` and ``check_macros`` above.

The P11
run follows.

The ECO on P11
--------------

We ran the partition's ECO for the kit update (see Aphidel-HS kit update,
The ECO) on a copy of P11's final database, whose sha256 starts
``38cfaee5e828``. The copy, with P11's netlist, SDC, SPEF, GDS, synthesis
netlist and views, is in ``build/eco/tag_bank/frozen`` with its sums. P11 has
18,184 standard cells, of which 1,202 are inverters below x2 (1,161
``INVx1_R``, 38 ``_L``, 3 ``_SL``) and 65 are ``AOI21x1`` (49 ``_R``, 9
``_L``, 7 ``_SL``). The partition has since been rebuilt as P12, which the
ECO can take with ``make tag_bank-eco-freeze``.

The swap and the repair were run as the stages' ORFS targets
(``do-eco-swap``, ``do-eco-repair``), and ``before`` through make. The
sign-off modes' SDCs changed while we worked (outputs held to 240 ps instead
of 100 ps, ``e37526c``), and every figure below is timed with the new ones.

Swap
~~~~

Every banned cell was replaced, 1,202 by ``INVx2`` and 65 by ``AOI22x1``
with 65 ``TIEHIx1``. Of the 1,267 replaced cells 460 moved, by 0.81 um at
most (68.1 um in all), and no other cell moved. 2,695 nets were routed
again. The detailed router went from 1,823 violations after its first pass
to 163, 143 and 0, in 21 minutes on four threads. Sign-off's ``[frozen]``
check on this layout read:

::

    PASS  frozen       4 of 4 items passed
    cells_added 65, cells_removed 0, cells_resized 1267, cells_moved 460, nets_rerouted 2144

Repair
~~~~~~

The frozen layout already broke slew limits with the kit's rules, and the
scaled wires add to that. The output drivers that P11 kept from P10 are
sized for 10 fF: 24 ``BUFx2`` drive the 48 fF of spine at up to 263 ps
against 240 ps. Inside the partition, 17 loads of one net (``net5078``,
28 loads over 70 um) see up to 348 ps against the kit's 320 ps, set by the
wire's resistance. The SS session upsized 26 drivers (24 ``BUFx2_SL`` to
``BUFx3_SL``, the last buffers of scan chains 0 and 1 to ``BUFx5_SL`` and
``BUFx4_L``), and ``repair_design`` put one buffer on ``net5078``. Setup and
hold needed nothing, and the TT and FF sessions in both modes found nothing
left to mend:

::

    ECO: before repair at SS in func mode: setup 38.8 ps, hold 5.4 ps, 43 slew and 0 capacitance violations
    ECO: 43 pins over their slew limit on 27 nets, 26 drivers upsized
    ECO: after repair at SS in func mode: setup 38.8 ps, hold 5.4 ps, 0 slew and 0 capacitance violations

The placement and routing of the repair moved 5 of the 26 resized cells, by
0.054 um at most, and routed 54 nets again. The router left 103, 82, 82 and
0 violations after its passes, in 35 minutes on two threads.

Timing
~~~~~~

Worst setup and hold slack in ps and slew violations at each corner, from
the extracted layout (``check_timing.tcl``). Hold and slew are the same in
both modes, and shift-mode setup is above 2,750 ps everywhere. The last
column comes from the repair sessions themselves, on the swapped layout's
parasitics with the changed nets estimated, and is not an extraction.

==========  ===============  ===============  ===============  ===============
Corner      P11, kit rules   P11, scaled      Swapped, scaled  Repaired
==========  ===============  ===============  ===============  ===============
SS setup    +52.4            +39.9            +38.8            +38.8
SS hold     +5.1             +6.1             +5.4             +5.4
SS slew     32               43               43               0
TT setup    +118.0           +117.5           +117.0           +121.5
TT hold     +17.0            +17.7            +18.2            +18.2
TT slew     4                10               11               0
FF setup    +155.8           +154.7           +154.3           +154.3
FF hold     +11.2            +11.2            +11.7            +11.7
FF slew     6                14               14               0
==========  ===============  ===============  ===============  ===============

No capacitance limit is broken in any column, and no endpoint is left
unconstrained. In the kit-rules column setup and hold equal P11's sign-off,
which ran before the output limit changed. Sign-off on the swapped layout with the scaled rules read setup
+38.79 ps and hold +5.42 ps, as our check did, and 26.74 pF of wire against
P11's 25.01 pF. Paths through the SRAMs rest on the typical-only model and are
estimates.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repaired and routed database was deleted before a fresh run of the
stages through make, and that run was stopped when the top's detailed
routing started. So the ``final``, ``check`` and ``abstract`` stages have not
run, there are no views for the top yet, and the repaired layout has not been
extracted: the last column is not verified. The swap's database comes from
the first version of ``swap_cells.tcl``, before its placement and routing
moved to ``place_route.tcl``. The rewritten script gives the same figures up
to routing (1,267 resized, 65 added, 460 moved, 2,695 nets).

The router peaked at 9.9 GB (four threads) and 10.0 GB (two threads), above
the 8 GB allowed beside the top's run, so the swap and repair stages need a
machine with that much free.

Not exercised on this layout: the buffer at an output pin (no port was left
after upsizing), the Vt swaps and hold buffers of the repair, and the region
groups of new cells, which the partition does not have. The top's ECO was
written but not run.
