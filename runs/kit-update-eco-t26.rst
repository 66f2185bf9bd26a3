Kit-update ECO on the frozen design of cf42349: P12E and T26E
=============================================================

Both levels' kit-update ECOs were made again on the frozen design of
``cf42349`` (partition P12, top T26), through make on an empty ECO folder
(``make tag_bank-eco-abstract``, then ``make aphidel_hs-eco-check``), with
the flow of ``08fcc0c``.

Partition (P12E on the P12 rebuild)
-----------------------------------

The freeze rule copied P12's final database, netlists, SDC, SPEF, GDS and
views. The swap found the cells of the first P12E (1,152 inverters below x2
and 65 ``AOI21x1``) and routed them as before (``6_1_swap.log``)::

    ECO: 1217 cells resized, 65 added, 426 of the resized cells moved (at most 0.756 um), 2593 nets to route again
    ECO: detailed routing left 0 violations
    Elapsed time: 18:56.01[h:]min:sec. ... Peak memory: 12473536KB.

The router's counts after its passes were those of the first P12E (1,767,
172, 136, 10, 0). The repair sessions read the same figures as before (SS
functional: setup +46.4 ps, hold +21.1 ps, 7 slew violations on one net,
mended by one upsize; FF: one buffer from repair_design) and the reroute
left 100, 63, 63 and 0 violations. The ``check`` stage (``eco_check.txt``)::

    check_banned: none of the 18 banned cells among the 56986 instances of .../6_final.odb
    check_macros: the 8 macros of .../6_final.odb stand as frozen
    corner mode         setup (ps)       hold (ps)      slew capacitance unconstrained
    SS     func      47.1     46.6    20.5    22.9    7    0     0     0      0      0
    FF     func     150.9    152.2    10.3    10.6    0    0     0     0      0      0
    compare_checks: no setup, hold, slew or capacitance miss at any corner in any mode

``signoff run signoff/tag_bank_eco.toml -j 3 --record`` ended
``SIGNOFF PASS tag_bank_eco: 29 passed`` (not applicable: antenna, rebuilt,
levels, faults, record), with the testbench of ``cf42349``: setup +46.6 ps,
hold +10.6 ps, IR drop 0.51% on VDD and 0.56% on VSS, mutants 29 of 30 and
control 20 of 20, lines and branches 100%. Its power on the new workload
reads 51.6 mW (51.592 against 51.597 before, the only figure that changed in
``runs/signoff.csv``), an estimate on the typical-only SRAM model. Its own
checks on that layout pass: scan shift (4 chains, 261 bits, 0 wrong),
floorplan (14 checks) and SLVT (1.6% of 18,164 cells).

Top (T26E on T26)
-----------------

The freeze rule copied T26's final database, netlists, SDC, SPEF and GDS.
The ``view`` stage found the partition's new LEF equal to the master in the
top's frozen database (outline, 112 pins and obstructions).

Swap
~~~~

T26 has 1,897 inverters below x2 and 920 ``AOI21x1`` at the top level, all
replaced (``6_1_swap.log``)::

    ECO: 1838 INVx1_ASAP7_75t_R replaced by INVx2_ASAP7_75t_R
    ECO: 38 INVx1_ASAP7_75t_L replaced by INVx2_ASAP7_75t_L
    ECO: 21 INVx1_ASAP7_75t_SL replaced by INVx2_ASAP7_75t_SL
    ECO: 691 AOI21x1_ASAP7_75t_R replaced by AOI22x1_ASAP7_75t_R
    ECO: 87 AOI21x1_ASAP7_75t_SL replaced by AOI22x1_ASAP7_75t_SL
    ECO: 142 AOI21x1_ASAP7_75t_L replaced by AOI22x1_ASAP7_75t_L
    ECO: 920 tie cells added
    ECO: 2817 cells resized, 920 added, 569 of the resized cells moved (at most 1.566 um), 7190 nets to route again
    ECO: every net routed again from its guide, 54238 nets lost their wires
    ECO: 0 nets with a standard-cell pin that has no access point lose their wires
    ECO: detailed routing left 0 violations
    Elapsed time: 1:07:20[h:]min:sec. ... Peak memory: 37964720KB.

With the routing of ``08fcc0c`` (``ECO_ROUTE_ALL``: every net routed again
from its guide, the flow's own detailed route) the router left 16,552, 2,062,
1,044, 34, 2, 2 and 0 violations after its passes, on ten threads; the
flow's route of T26 had left 15,963, 1,983, 1,002, 11 and 0.

Repair
~~~~~~

The sessions on the swapped layout's scaled extraction read (``ECO:`` lines
of ``6_1_repair_repair_*.log``):

=========  =====================  ====================  ==================================
Session    Before (setup / hold)  After (setup / hold)  Changes
=========  =====================  ====================  ==================================
SS func    -20.5 / +16.4 ps,      +5.6 / +16.4 ps       4 scan input buffers upsized
           4 slew pins                                  (``BUFx4f`` to ``BUFx6f``), 4
                                                        buffers from repair_design, 303
                                                        cells to a faster flavour
SS shift   +265.2 / +16.4 ps      +265.2 / +16.4 ps     the 4 new buffers upsized
                                                        (``BUFx3`` to ``BUFx6f``), slew met
TT func    +128.4 / +10.7 ps      same                  none
TT shift   +386.3 / +10.7 ps      same                  none
FF func    +179.5 / +4.1 ps       same                  none
FF shift   +468.8 / +4.1 ps       same                  none
=========  =====================  ====================  ==================================

The first reroute routed only the 16 nets of the 8 changed and 4 added
cells among the swap's wires. Its router read 1,031 violations after its
first pass and stopped in its second, 28 minutes in, with::

    [ERROR DRT-1231] Pin u_d2d_tx.g_queue\[7\].stored\[60\]$_DFF_P_/SE does not have access point

on ``net25150``, a scan enable net that the repair had not touched. Its
retry in a new session was stopped, and the repair stage now routes the
whole top from its guides as the swap does (``ECO_ROUTE_ALL`` in
``eco/eco.mk``).
