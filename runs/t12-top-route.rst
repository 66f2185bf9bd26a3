Top T12: head at 0.5, lighter layer adjustment, hold before routing, first routed top
=====================================================================================

T12 placed the top again from T7's floorplan (RTL of ``157d6ed``) with the
flow of ``a88efc6``: the head's logic at a placement density of 0.5, the
tree as in T7, 0.4 of M2 and M3 reserved in global routing (the platform's
0.25 on M4 and above), setup repair and a full global route after it, hold
buffers at SS and at FF each in a session of its own before detailed
routing, and one pass of detailed routing.

Placement and clock tree
------------------------

=============================  =====================  =====================
Figure (flow, both corners)    after placement        after the tree
=============================  =====================  =====================
setup WNS                      +0.30 ps (ideal)       +1.24 ps
hold WNS                       --                     -38.2 ps
design area (with partitions)  132,899 um2            133,665 um2 (before the
                                                      tree's repair)
hold buffers                   --                     11,182
=============================  =====================  =====================

Global route
------------

Global routing took 63 seconds (T11: 379) and had no overflow. The repair
after it reached +0.04 ps (142 buffers inserted, 328 cells resized, 260 by
Vt); after the full route that follows it the flow read -43.9 ps of setup
(TNS -1,414 ps) at SS. The partitions' clock pins came at about 523 ps at SS
(``u_bank3/clk``), so the trunk kept its route.

::

    Layer   T8 usage            T12 usage
    M2      354,542 (27.6%)     336,095 (33.5%)
    M3      447,690 (27.1%)     431,277 (34.1%)
    M4      184,731 (14.5%)     215,752 (16.9%)
    M5      70,295 (5.8%)       106,816 (8.8%)
    M6      25,788 (3.3%)       27,562 (3.5%)

The percentages are of each run's own resources after its adjustment.

Hold before detailed routing
----------------------------

The hold sessions (``eco_hold.tcl``, sign-off SDC of the functional mode,
placement parasitics, clock wires estimated on M5) on the repaired database:

======  ============  ===========  ====================================
Corner  hold before   hold after   buffers
======  ============  ===========  ====================================
FF      -41.6 ps      -15.9 ps     965 on 521 pins in 5 rounds; 47 pins
                                   held back by their setup room
SS      -102.1 ps     +5.6 ps      51 on 20 pins in 4 rounds
======  ============  ===========  ====================================

A first attempt estimated clock wires with the platform's figures (51
ohm/um, against 19 on M5 where the tree runs) and found 6,469 pins below
the margin at FF, for 8,011 buffers; it was stopped before detailed routing.
After the buffers, global routing again had no overflow (779,342 um), and
the flow read -51.6 ps of setup and -16.3 ps of hold with both corners
loaded.

Detailed route
--------------

Detailed routing ran on ten threads and stopped after its second pass
(``DETAILED_ROUTE_END_ITERATION=1``). Its first pass took 42 minutes and
32 GB, and ended with 24,154 violations (T8: 32,591 after an hour on eight
threads):

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    286      0    202      0      5      0
    EOL                  0    886      0    225      0    132      0     17      0      2
    Metal Spacing      177    968      0    952      0    334      0     97      0      4
    Recheck             12   4854      0   3236      0    802      0    142      0     16
    Short                0   2638    137    705     16    273     20     96      3     10
    eolKeepOut           0   5217      0    840      0    709      0    117      0     18

The count at each tenth of the first pass, against T8's and a probe on T11's
database (0.6/0.5/0.35 reserved, head at 0.65; one pass, stopped at half):

=====  ======  ======  ======
Done   T8      T11     T12
=====  ======  ======  ======
10%    6,933   3,977   4,848
20%    6,972   4,012   4,896
40%    13,493  7,425   9,455
50%    13,542  7,757   9,499
60%    18,768  --      12,442
100%   23,741  --      15,090
end    32,591  --      24,154
=====  ======  ======  ======

(The count at 100% is the router's running figure; the figure at the end is
after its own check of the whole die.)

The second pass took 51 minutes and left 3,753 violations, 3,717 of them in
the head and 36 in the spine:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0
    CutSpcTbl            0      0      0      0     93      0     87      0      8      0      1
    EOL                  0    213      0     69      0     58      0     19      0      1      0
    Metal Spacing       40     95      0    283      0     51      0     19      0      5      0
    Recheck              7    394      0    265      0     24      0      0      0      0      0
    Short                0    221      6    134      2     93      5     24      0      8      0
    eolKeepOut           0    900      0    231      0    291      0     96      0      9      0

The router's report, binned by place (``5_route_drc.rpt``, centre of each
marker), puts 1,728 of them (46%) in one 20 x 20 um square of the head,
x 120 to 140 um and y 60 to 80 um, most near (134, 65). That square holds
1,611 cells, among them 90 BUFx24 and 22 clock gates; the next squares have
at most 143. What crowds the router there has not been traced yet. The
count fell by a factor of 6.4 in the second pass, so more passes would
likely have gone on falling; they were not run, to leave time for the GDS.

Repair on the routed database
-----------------------------

On the extracted parasitics, with both corners loaded, setup was -62.0 ps
(TNS -2,168 ps) at SS before the Vt swaps and +0.4 ps after 625 of them.
Hold read -27.3 ps with both corners loaded, which includes the
``cfg_clk`` figure that only single-corner timing states correctly. No cell
was added or moved, so the routing stands as detailed routing left it.
SLVT is 2.5% of the top's cells (1,678 of 68,192).

GDS
---

The first GDS merge stopped on an empty ``tag_bank`` cell, since the final
stage did not give the merge the partition's GDS; with ``ADDITIONAL_GDS``
(``487f508``) the final stage ran again and wrote the top's GDS with the
eight partitions in it. Picture (head's flops yellow, logic green, spine red,
the router's violation markers magenta):

.. image:: images/aphidel_hs_routed_t12.png
   :width: 640
   :alt: routed top of run T12

Sign-off checks
---------------

A whole ``signoff run`` of the top did not fit in the session: its drc,
power and ir checks were left out, and the others ran in four groups, each
with its own output folder, on the layout above and the RTL of
``157d6ed``. The groups' verdicts (``OPEN`` is a miss that the pending list
names, ``FAIL`` a miss it does not, or a pending row that nothing fails any
more):

============  =========  ===================================================
Check         Verdict    Figure or reason
============  =========  ===================================================
design        PASS       14 of 14 items
bench         PASS       1000 requests per kcycle, forward latency 8
coverage      PASS       3 of 3 items
mutants       PASS       five survivors noted: three in the SEC-DED
                         check, one reset copy's clock, one in
                         ``u_bank3.result_valid``
size          PASS       46,566 synthesised cells
placement     FAIL       all items pass; its pending row is to go
grid          FAIL       all items pass; its pending row is to go
macros        FAIL       all items pass; its pending row is to go
antenna       N/A        the kit has no antenna rules
lvs           OPEN       132 shorts, one VDD to VSS through signal nets
routing       OPEN       2,997 rule violations (31 of 35 items fail)
corners       FAIL       all items pass; its pending row is to go
parasitics    FAIL       all items pass; its pending row is to go
slack         OPEN       setup met in both modes at SS, TT and FF; hold
                         func -7.3 ps SS, -14.8 ps TT, -23.4 ps FF (201
                         endpoints); shift -55.1 ps SS, -47.1 ps FF
electrical    OPEN       117 pins over the 320 ps slew at SS, worst the
                         partitions' scan_in and rst pins at 753 ps
clocks        OPEN       clock-pin slew 63.6 ps at TT on 4 of 13,814
                         pins (60 allowed); port registers within 35.6
                         ps of the mean; skew 81 ps
sdc           PASS       20 of 20 items
constrained   PASS       19 of 19 items
exceptions    PASS       3 of 3 items
structure     OPEN       16 constant outputs and 28 unread inputs not listed
crossings     FAIL       36 crossings from the slice_id strap not listed
equiv         OPEN       32 partition scan_in pins differ (stitched after
                         synthesis)
rtl           OPEN       30 of 13,838 registers' next states differ
                         (``u_mesh_ingress.wait_id[1]``), and the 32 scan_in
                         pins
gatesim       OPEN       none of 22 items passes: the partition's assertion
                         that the top never loads an occupied pending
                         register fails from the random starts, on the
                         synthesised and the final netlist
============  =========  ===================================================

Own checks on the same layout
-----------------------------

* Scan shift through all 32 chains of the final netlist, with the
  partitions' final netlists: 34,730 scan flops, no error.
* Floorplan check (utilization, gaps, pins, chains) and SLVT share (2.5%):
  pass.
* Flat timing (both netlists, each copy's SPEF), one corner a session:
  setup +55.8 ps at SS and +322.9 ps at FF in the functional mode, hold
  -158.0 ps at SS and -108.3 ps at FF in both modes. The worst hold paths run
  from ``u_bank4``'s ``init_done`` register into ``sweep_done``, and from
  ``scan_in[0]`` into a forwarding-table register, which sign-off times at
  -7.3 ps at SS against -150.2 ps here. The difference is not traced yet.
  (Traced after this record: the script kept only the last SPEF it read, so
  these figures ran on pin capacitances alone and are void. The corrected
  figures are in ``t12-top-signoff.rst``.)
