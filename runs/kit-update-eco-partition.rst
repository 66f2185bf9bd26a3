Kit-update ECO of the partition: on P11, then on P12
====================================================

The ECO on P12
--------------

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
Vt swap or hold buffer was needed in either mode. The repair's detailed route
was in its fourth pass (69, 63 and 63 violations after the first three) when
the session ended, so the ``final``, ``check`` and ``abstract`` stages, the
ECO's sign-off and its own checks have not run on P12 either. These are the
repair sessions' figures, not an extraction of the repaired layout. The P11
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
