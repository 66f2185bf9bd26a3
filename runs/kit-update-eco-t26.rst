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
first pass and stopped in its second, 45 minutes after the session began, with::

    [ERROR DRT-1231] Pin u_d2d_tx.g_queue\[7\].stored\[60\]$_DFF_P_/SE does not have access point

on ``net25150``, a scan enable net that the repair had not touched. Its
retry in a new session was stopped, and the repair stage now routes the
whole top from its guides as the swap does (``ECO_ROUTE_ALL`` in
``eco/eco.mk``, ``10d6327``). make redid the repair stage alone, with the
same session figures, and its reroute ended clean::

    ECO: 4 cells resized, 4 added, 4 of the resized cells moved (at most 1.512 um), 16 nets to route again
    ECO: every net routed again from its guide, 61416 nets lost their wires
    ECO: detailed routing left 0 violations
    Elapsed time: 1:05:43[h:]min:sec. ... Peak memory: 37761864KB.

after 16,167, 2,028, 1,094, 24, 2, 2 and 0 violations.

Retime
~~~~~~

The ``check`` stage on that layout failed, as it should::

    SS     func     -21.8    -31.3    14.3    16.9    4    0     0     0     24     24
      SS func: setup -31.3 ps on 7 endpoints
    FAIL compare_checks 1 misses after the ECO

The repair had timed the swapped layout (+5.6 ps), and the whole reroute
changed every wire. A sign-off run on that layout, stopped once its timing
was in, read the same miss (``slack``: -0.031319 ns,
``u_issue_stage.issue_set[0]`` to ``u_bank3/req_set[0]``, 7 of 28,229
endpoints) and passed placement, grid, size, structure, design, parasitics,
electrical, equiv, corners, crossings, frozen, macros and bench. The final
stage now begins with ``eco/retime.tcl`` (``72b844b``): the repair's
database is kept as ``6_1_repaired.odb``, extracted with the scaled rules,
and cells on the failing setup paths at SS go to a faster flavour, with a
failure on any change of cell count, footprint or place. ``6_1_repaired.odb``
of this run was copied from the repair's ``6_1_fill.odb`` by hand, which is
what the repair stage's new last step does; make then redid the final and
check stages only (``6_1_retime.log``)::

    ECO: before retiming at SS in func mode: setup -31.3 ps, hold 16.9 ps
    ECO: 105 cells swapped to a faster flavour
    ECO: after retiming at SS in func mode: setup 5.1 ps, hold 16.9 ps

Check
~~~~~

``eco_check.txt`` of the ``check`` stage (setup and hold before the ECO,
the frozen T26 under the scaled rules, and after it)::

    check_banned: none of the 18 banned cells among the 225306 instances of .../6_final.odb
    check_macros: the 8 macros of .../6_final.odb stand as frozen
    corner mode         setup (ps)       hold (ps)      slew capacitance unconstrained
    SS     func     -21.8      5.1    14.3    16.9    4    0     0     0     24     24
    SS     shift    273.1    271.1    14.3    16.9    4    0     0     0     26     26
    TT     func     126.3    127.9     9.3    11.3    0    0     0     0     24     24
    TT     shift    397.0    384.1     9.3    11.3    0    0     0     0     26     26
    FF     func     179.8    181.6     3.6     3.9    0    0     0     0     24     24
    FF     shift    469.7    453.5     3.6     3.9    0    0     0     0     26     26
    compare_checks: no setup, hold, slew or capacitance miss at any corner in any mode

The frozen T26 under the scaled rules read setup -21.8 ps at SS on 12
endpoints and 4 slew pins (T23 had read -16.0 ps).

Own checks
~~~~~~~~~~

Run on the final layout as ``scripts/signoff.sh`` runs them
(``own_checks_eco``), one by one:

* scan shift of the top with the partition's ECO netlist: 32 chains, 2,357
  bits checked, 0 wrong;
* floorplan: 17 checks, 0 failed; SLVT: 3.6% of 60,345 cells;
* flat timing of both netlists with each copy's scaled-rule SPEF (75,239
  endpoints in the functional mode and 110,300 in shift, no untimed check in
  either):

  ======  ======  ============  ==========
  Mode    Corner  Setup (ps)    Hold (ps)
  ======  ======  ============  ==========
  func    SS      -0.7 (1)      +16.9
  func    FF      +180.2        +3.9
  shift   SS      +61.1         +16.9
  shift   FF      +315.9        -0.05 (1)
  ======  ======  ============  ==========

  The setup miss is ``u_bank3/rsp_way[1]`` into
  ``u_result_merge.result_way[1]``, which sign-off, timing the top from the
  partition's views, passes; the retime swapped to 5 ps over the ECO's own
  timing, which reads the same views. The hold miss is ``scan_in[2]`` into
  ``u_bank0/u_plru.g_group[2].rows[2][0]``, inside the partition. Both
  stand in ``signoff/pending``; a hold buffer at the top needs another
  route of the whole top.

Sign-off
~~~~~~~~

``signoff run signoff/aphidel_hs_eco.toml -j 10 --record`` on the final
layout ended ``SIGNOFF PASS aphidel_hs_eco: 30 passed; not applicable:
antenna, rebuilt, faults, record``. Setup +5.1 ps at SS (``u_bank3/rsp_way[1]``
to ``u_result_merge.result_way[1]``), hold +3.9 ps at FF in both modes
(``u_lookup_record.stage[56]`` to ``stage[110]``), no slew miss (worst
20.1 ps of 25 at ``u_bank4/scan_in[3]``), port skew of ``clk`` 20.7 ps at
SS, DRC deck clean, LVS with no short and no open of 61,470 nets, IR drop
1.74% on VDD and 1.31% on VSS, frozen and macros kept, mutants 30 of 30 and
control 19 of 20, lines and branches 100%, power 447.4 mW at TT on the
workload (an estimate on the typical-only SRAM model), cell area 10,984
um2. ``scripts/ir_sum.py`` on the two ECO reports: 3.90 mV + 12.19 mV =
16.09 mV, 2.55% of 0.63 V.

Hand-off
~~~~~~~~

``make handoff`` then wrote ``build/handoff/frozen`` and
``build/handoff/eco``; the top's Liberty views of each, one corner a
session, passed ``scripts/check_liberty_arcs.py`` at SS, TT and FF (1,384
signal pins with their arcs; 28 inputs without a load and 16 outputs driven
by a tie cell, as in the RTL).

The picture of the routed ECO top, with no router violation marker, is
``runs/images/aphidel_hs_eco_t26e.png`` (``make aphidel_hs-eco-image``).
