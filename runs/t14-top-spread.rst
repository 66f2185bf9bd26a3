Top T14: the head spread out, scan entering the partitions first, hold in shift mode
====================================================================================

T14 is a new top run from synthesis, on the RTL of ``ce08e62`` and the flow
of ``20da865``. It changes, against T12 and T13:

* The RTL: ``mesh_ingress``'s wait list as packed arrays (``ce08e62``), so
  that synthesis keeps it as registers one to a word. The top's netlist was
  synthesised again.
* Global placement at a target density of 0.33 instead of 0.5 (``4ef1f80``).
* Scan chains that run from ``scan_in[k]`` into the partition's chain, as the
  RTL wires it, and from the partition's ``scan_out`` through the top's flops
  to ``scan_out[k]`` (``4ef1f80``), so that the partitions' scan inputs keep
  the nets of the RTL and the synthesised netlist.
* Hold sessions before detailed routing in shift mode as well as in the
  functional mode (``20da865``).

Placement
---------

Global placement trials on T12's database (``3_2_place_iop.odb``, the
stock global placement command with only the density changed, two threads
each), read as cell pins per um2 in the head's 20 x 20 um squares, densest:

=========  ===============  ===========  ==========
Density    pins per um2     cell area    wirelength
=========  ===============  ===========  ==========
0.5        22.4             43%          463 mm
0.4        18.3             34%          485 mm
0.33       14.6             29%          500 mm
=========  ===============  ===========  ==========

Per-instance padding (``set_placement_padding``) on the kit's 94 cells with
nine pins or more changed nothing: global placement does not read it (the
same movable area, the same result as without it).

In T14 itself, at the global route stage's end (``5_1_grt.odb``, after the
tree, repairs and hold buffers), the densest square held 16.9 pins per um2
and 45% cells, against 24.2 and 58% in T12's (``dens2`` figures of the same
squares). The former hotspot at (120, 60) um is no longer among the five
densest. Placement repair ended at -0.45 ps (T12: +0.30 ps), with both
corners and placement parasitics.

.. image:: images/aphidel_hs_placed_t14.png
   :width: 640
   :alt: T14 after detailed placement

Scan chains
-----------

``scan.tcl`` now takes each partition's ``scan_out`` off its port net, walks
the chain's band of top flops from the spine westwards, and gives the last
flop's output the port's buffer. The partitions' ``scan_in`` pins stay on the
port nets. The 32 chains hold 13,810 top flops (431 or 432 each) after the
partition's own chain. A trial of the script on the 0.33 global placement
trial of T12's database traced every chain from the partition's ``scan_out`` through its flops to the
``scan_out`` port's buffer.

Clock tree
----------

The spine trunk has 13 buffers and four taps; the partitions' registers are
at 789 ps (pins plus 241 ps inside), the head's at 431 ps before 14 delay
buffers at the root. Setup after the tree's repair -2.3 ps, hold -33.2 ps
with both corners loaded (T12: +1.2 and -38.2).

Global route and hold
---------------------

Global routing had no overflow. The top's signals use M7 for 0.04% of its
resources, M6 for 4.8%:

=====  ===========  =========
Layer  usage        T12 usage
=====  ===========  =========
M2     37.9%        33.5%
M3     37.3%        34.1%
M4     18.3%        16.9%
M5     9.5%         8.8%
M6     4.8%         3.6%
M7     0.04%        0.5%
=====  ===========  =========

Wirelength 850,177 um (T12 777,372 um). Setup repair at global route reached
-3.8 ps, and -54.5 ps after the reroute (T12: -43.9 ps).

Hold sessions, one corner and one mode each, on placement parasitics
(``5_1_hold_eco_hold_*.log``):

=============  ========  =============
Session        buffers   pins
=============  ========  =============
SS, func       11        11
FF, func       1,133     583
SS, shift      72        33
FF, shift      101       51
=============  ========  =============

The FF functional session left 291 pins below its 5 ps margin, held back by
their setup room (``mesh_ingress`` and ``d2d_rx`` input registers, -14.1 ps
worst). The slew repair after the reroute found 351 violations and put in
350 buffers on 190 nets; after the second reroute setup read -89.5 ps (TNS
-4,410 ps) and hold -21.4 ps, both corners loaded (which includes the
false ``cfg_clk`` figure at the fast corner).

Detailed route
--------------

Ten threads, three passes as the flow bounds them, 2 hours 1 minute, peak
34.6 GB (``5_2_route.log``):

==========  ========  ========  ========  ==========
Pass        T12       T13       T14       T14 time
==========  ========  ========  ========  ==========
1           24,154    23,954    19,044    38 minutes
2           3,753     3,922     1,828     56 minutes
3           --        3,243     872       21 minutes
==========  ========  ========  ========  ==========

After the third pass, by layer:

::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0     12      0     13      0
    EOL                  0     64     12      0      7      0      0
    Metal Spacing        3     21     82      0     14      0      1
    Recheck              1    141     75      0      5      0      0
    Short                0     39     29      0      7      0      0
    eolKeepOut           0    279     36      0     31      0      0

All but 16 of the 872 lie in the head (the 16 in the spine). They still
gather: 224 in the square at (100, 60) um, 78 in the one below it, 51 at
(120, 0), 37 at (120, 60), none of the others over 31. The square at
(100, 60) held 16.6 pins per um2 and 40% cells at the end of the hold stage,
the third densest.

Repair on the routed database and final
---------------------------------------

The setup session swapped 262 cells to a faster flavour and added none, so
the routing stood (``6_1_eco_eco.log``, ``6_1_eco_eco_route.log``). The
top has 70,133 placed cells of its own (T12: 68,192) and 11,632 um2 of cell
area by the sign-off command's count.

.. image:: images/aphidel_hs_routed_t14.png
   :width: 640
   :alt: T14's final database with the detailed router's 872 violation markers

Sign-off
--------

``signoff run signoff/aphidel_hs.toml`` ran as two runs on the same
layout: every check but drc (``--only``, six cores, 47 minutes), and drc
alone in a folder of its own. The partition's report (P7) was then on the
RTL before ``ce08e62``, so levels failed, and the partition was judged again
whole (below).

==============  ========  ===================================================
Check           T14       T12 (whole run)
==============  ========  ===================================================
equiv           pass      open: 32 partition scan inputs differed
rtl             pass      open: 30 wait-list registers unpaired
clocks          pass      open: clock-pin slew 63.6 ps at TT on 4 pins
crossings       pass      pass
gatesim         pass      pass (22 items)
bench,          pass      pass
coverage,
mutants
slack           open      open
electrical      open      open
routing         open      open
lvs             open      open
ir              open      open
record          open      pass
levels          pass      pass
drc             open      open
==============  ========  ===================================================

equiv, rtl and clocks failed only on their pending rows, which nothing
failed any more, and the rows are gone. levels failed on P7's report, older
than ``mesh_ingress``'s change, and record on T12's recorded figures. A third
run (``--only levels,equiv,rtl,clocks,record``), after P8 and with those rows
gone and a pending record row added, passed equiv, rtl, clocks and levels and
left record open. From the first run's output:

::

    OPEN  slack        30 of 36 items passed
        fail hold/func/SS: -0.0017 ns, u_lookup_record.record_line[0] to u_d2d_tx.g_queue[1].stored[47]/SI; 1 of 28200 endpoints
        fail hold/func/TT: -0.009857 ns; 9 of 28200 endpoints
        fail hold/func/FF: -0.019459 ns, u_mesh_egress.queue[7][10] to u_mesh_egress.queue[7][7]/SI; 165 of 28200 endpoints, 0.4788 ns in all
        fail hold/shift/SS: -0.0017 ns; 1 of 28222 endpoints
        fail hold/shift/FF: -0.019459 ns; 159 of 28222 endpoints
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 5 pins over; worst wire42174/A 0.427 ns (at most 0.32)
    OPEN  lvs          6 of 7 items passed
        fail shorts: 40 shorts: VDD to _14221_ to _24043_ to net24058, VSS to _04163_ to _04563_ to _07930_, and 38 more
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 5.8366 % (at most 2), 40.9 mV at u_bank3 (830.328, 42.477)
        fail drop/VSS: 5.7789 % (at most 2), 40.5 mV at u_bank2 (647.016, 42.093)
    OPEN  routing      4 of 21 items passed (642 rule violations in violations.txt)
    FAIL  record       17 of 20 items passed
        fail cell_area_um2: 11632, recorded as 11361
        fail hold_slack_ns: -0.019459, recorded as -0.055144
        fail wire_length_um: 7.2997e+05, recorded as 6.5709e+05

Setup is met in every mode and corner, by +0.003 ps in the functional mode
at SS (T12: +0.4 ps). Of the 165 hold misses at FF, 141 are scan inputs
(92 in ``u_mesh_ingress``); no partition input misses any more (T12: 37). In
shift mode the worst miss at SS went from -55.1 ps (``axi_wstrb`` into
``u_cfg_regs``) to -1.7 ps. The slew limit is broken on 5 pins against 117.
The top's own cells drop at most 2.66% (``clk_tap_0``); the partitions'
nodes drop as on T12, since the grid is the same.

drc alone (nine cores, 71 minutes) found 44 rule violations in its sample of
350 of the die's 1,748 windows (T12: 266), all but one between (102, 54) and
(121, 67) um, around the square where the router left most of its own:

::

    OPEN  drc          3 of 8 items passed, 4280 s
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (102.48, 112.38)
        fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (104.24, 59.14) and 5 more
        fail rule/M4.S.1: 16 of 'Min. vertical spacing between M4 : 24nm' at (115.09, 62.93) and 15 more
        fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (109.14, 65.00) and 11 more
        fail rule/V4.S.1-2-3: 9 of 'Min. spacing between V4 : 33nm' at (109.14, 65.00) and 8 more

The partition again
-------------------

The top's levels check reads the partition's own report, which must be on
the same RTL; ``mesh_ingress`` had changed since P7. P8 is the partition's
whole ``signoff run`` again, on P6's layout and the RTL of ``ce08e62``
(four cores, 31 minutes): SIGNOFF PASS, 28 checks, its figures as recorded
for P7 (its record check passed).

Own checks
----------

On T14's final databases (``scripts/signoff.sh``'s steps, run one by one):

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
scan shift                  pass: 32 chains of 1,084 to 1,086 flops, 34,730 scan
                            flops, 2,102 bits checked, none wrong
floorplan                   pass: 17 checks, widest channel 12.0 um
SLVT share                  pass: 2.8% of 70,111 cells
flat timing, func, SS       FAIL: setup -91.1 ps (TNS -1,215 ps), hold -1.7 ps
flat timing, func, FF       FAIL: setup +140.3 ps, hold -19.5 ps
flat timing, shift, SS      pass: setup +60.3 ps, hold +4.5 ps
flat timing, shift, FF      FAIL: setup +336.9 ps, hold -19.5 ps
summed IR drop              FAIL: 3.33 mV (P8) + 40.86 mV (T14) = 44.19 mV, 7.01%
==========================  ==========================================================

Flat timing's worst setup path runs from ``scan_in[28]`` across the die to
``u_bank7/scan_in[0]``, through three of the partition's own hold buffers
(174 ps), to the first register of its chain: a scan path that the
functional mode times at the full clock, and that the partition's view hides.
The new chain order made it, since the ports now drive the partitions
directly. Hold at FF reads as sign-off does (-19.5 ps).

Grid trials
-----------

``flow/aphidel_hs/trials/grid_drop.tcl`` on T14's ``2_3_floorplan_tapcell.odb``
builds a grid script, adds the bumps, gives each partition 51.4 mW (its own
run's power) and solves VDD with the sign-off command's layer resistances,
the bumps as the only sources, and no power in the top's own cells:

=====================================================  ============
Grid                                                   drop at the
                                                       partitions
=====================================================  ============
stock (M7 0.544 um at 10.8, M8 1.6 at 23, M9 1.6)      5.84%
M7 at a 5.4 um pitch                                   4.55%
M7 1.088 um wide                                       5.27%
M8 2.0 um at 11.5, M9 2.0 um                           3.88%
M7 0.544 at 5.4, M8 2.0 at 11.5, M9 2.0                2.72%
M7 1.088 at 5.4, M8 2.0 at 11.5, M9 2.0                2.17%
M7 0.544 at 5.4, M8 2.0 at 7.2, M9 2.0                 2.19%
M7 1.088 at 5.4, M8 2.0 at 7.2, M9 2.0                 1.70%
=====================================================  ============

The stock figure equals the sign-off's on T12 and T14, so the drop at the
partitions is the grid's between the bumps and the partitions' M6 pins. The
top's signals use 0.04% of M7 at global route, so wider and denser M7 straps
cost no routing. The last grid is for the next run from the floorplan.

Next
----

* Detailed routing beyond three passes, on the routed database, to clear
  the 872 violations (the partition needed five passes to reach zero), and
  spreading the square at (100, 60) um.
* Then the hold sessions on the routed database (165 misses at FF, 141 of
  them scan inputs).
* The grid of the last trial, from the floorplan.
* The flat scan-path setup miss into the far partitions.
* A whole ``signoff run`` of the top with ``--record``.
