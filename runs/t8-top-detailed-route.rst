Top T8: global route repair, the first detailed route and the repair plan
======================================================================

T8 took the clock-tree database of T7 (RTL of ``157d6ed``) through global
routing again and into detailed routing. The first global-route attempt used
the flow of ``73be4ec``, the second, which went on to detailed routing, that
of ``94ce35a``. Detailed routing was stopped during its second pass, so T8 has
no routed database.

Global route
------------

The first attempt bounded the hold pass after global routing with
``repair_timing -hold -max_iterations 1000``. The bound did not hold: the
pass went on past 1,230 iterations, resizing one cell each time, at -3.9 ps
on one ``d2d_rx`` flit register.

::

     1000 |       0 |     416 |            0 |    +0.1% |  -3.887 |  -7.171 | u_d2d_rx.flit[248]$_DFFE_PP_/D
     1230 |       0 |     645 |            0 |    +0.1% |  -3.887 |  -7.171 | u_d2d_rx.flit[248]$_DFFE_PP_/D

It was stopped, and the hook after global routing now repairs setup alone.
Setup repair started from 610 failing endpoints and ended at +0.05 ps (203
buffers inserted, 113 removed, 619 cells resized, 482 of them by Vt). Once the
repaired nets were routed again the flow read -38.1 ps (TNS -559 ps) at SS,
on the request tags into ``u_bank3`` and ``u_bank7`` and on two
``result_merge`` registers. Global routing again had no overflow (755 mm).

Timing with one corner a session
--------------------------------

The global-route database was timed with the sign-off SDC of the functional
mode, one corner a session, as sign-off times it (placement parasitics for the
clock-arrival figures, global-route parasitics for slack):

==================================  =============  =============
Figure                              SS             FF
==================================  =============  =============
setup WNS / TNS                     -38.1 / -544   +148.8 / 0
hold WNS, into ``cfg_clk``          -85.8          -57.1
hold WNS, ``clk`` alone             -19.6          within margin
port registers from the mean        -20 to +45 ps  -20 to +46 ps
==================================  =============  =============

The port registers lie within the 50 ps that the clock check allows at both
corners. The figures of 107 and 66 ps in run T7 came from a session with both
corners loaded and were wrong.

Hold into ``cfg_clk`` fails on 17 scan inputs of ``cfg_regs`` registers
whose chain neighbour, or the chain's ``scan_in`` port, is clocked by
``clk``; the ``cfg_clk`` gate puts their clock about 90 ps later. The flow
leaves hold into ``cfg_clk`` out, because with both corners loaded it would
be judged with the slow latency at the fast corner:

::

    Startpoint: scan_in[21] (input port clocked by clk)
    Endpoint: u_cfg_regs.axi_arready$_SDFF_PP0_
             -85.83   slack (VIOLATED)

Repair on the routed database
-----------------------------

The top now has an ECO stage between detailed routing and the final report,
in four sessions: Vt swaps for setup with both corners, hold at SS alone, hold
at FF alone (both with the sign-off SDC), and the incremental routing of
every net whose cell was added or moved. Hold buffers come from
``flow/common/hold_fix.tcl``, one BUFx2 per failing pin and round, which ends
after eight rounds or a round that adds nothing. The fast session has no setup
check, so the slow one writes each pin's setup slack and the fast one spends
30 ps of it for each buffer.

The hold sessions were tried on the global-route database (placement
parasitics, no routing):

======  ================  ===========  ==================================
Corner  hold before       hold after   buffers
======  ================  ===========  ==================================
SS      -83.3 ps          +5.1 ps      85 on 57 pins in 4 rounds
FF      -56.2 ps          -15.0 ps     884 on 357 pins in 7 rounds; 14
                                       pins held back by setup room
======  ================  ===========  ==================================

The routing session has not run yet.

Detailed route
--------------

The first pass took 62 minutes on eight threads and 30 GB, and ended with
32,591 violations, nearly all on M2 and M3:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0   1342      0    659      0    313      0     59      0      4
    Metal Spacing      216    863      0   1817      0    480      0    129      0     12
    Recheck             22   4446      0   3307      0    952      0    108      0     13
    Short                0   3259    191   1530     39    625     23    132      4     32
    eolKeepOut           0   6936      0   2112      0   1608      0    306      0     32
    Total wire length on LAYER M2 = 179156 um
    Total wire length on LAYER M3 = 262266 um
    Total wire length on LAYER M4 = 137019 um
    Total wire length on LAYER M5 = 41089 um
    Total wire length on LAYER M6 = 18979 um

The second pass had reached 25,611 violations at a fifth of the die after 21
minutes, so the run would have needed several hours and was stopped. With the
platform's adjustment of 0.25 on every layer, global routing sees ample room
on M2 and M3 and leaves M5 and M6 almost empty, while the head's logic sits
at a placement density of 0.65. The next run (T9) reserves 0.6 of M2, 0.5 of
M3 and 0.35 of M4 in global routing, so that wire moves up. A lower placement
density in the head is the second remedy, and needs placement again. As a
trial outside the flow, the T7 floorplan was placed again at a density of
0.5: the head's logic spread into more of its rows, and repair after
detailed placement started from -491 ps (against -728 ps at 0.65) and ended
at +0.03 ps (+0.4 ps at 0.65).

Not run
-------

No routed database, final report, GDS or sign-off run of the top came out of
T8.
