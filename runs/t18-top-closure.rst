T18: closing the top, class by class
====================================

T16 was the first top with a clean route and a whole sign-off run, and it left
hold at FF (231 endpoints, -16.6 ps), eight slew pins at SS (406 ps) and flat
timing that disagreed with the top's own sign-off. T18 went from synthesis
with the flow of ``7952163`` against the partition of run P12, after the
causes below were read from T16's layout.

Hold misses by class
--------------------

Sign-off's FF hold slack of every T16 endpoint was set against the slack that
the hold stage saw before routing, on the same layout, and each scan input
against its chain neighbour's clock leaf (``leaf`` below is the clock net at
the flop's pin).

===========================================  ========  =========================
Class (T16, FF, functional mode)             Misses    Worst
===========================================  ========  =========================
scan input, neighbour on another leaf        183       -16.6 ps
scan input, neighbour on the same leaf       0         +10.7 ps (least slack)
partition input pin                          32        -14.6 ps (``u_bank0/rst``)
port input register and others               16        -13.4 ps
===========================================  ========  =========================

Only 2,496 of the 13,810 scan inputs were fed from their own leaf, since the
chains were stitched by location before the tree. The hold stage estimated
clock wires on M5 with placement parasitics: ``u_mesh_egress.queue[7][7]/SI``
read +12.5 ps there, -31.5 ps with global-route parasitics and -16.6 ps at
sign-off. On scan inputs from another leaf, sign-off came out up to 17 ps
below global routing (1% beyond 11.8 ps); from their own leaf, at most 6.9
ps. The spine trunk to the partitions came out 22 ps slower after routing than
global routing estimated (435 against 413 ps at ``u_bank0``'s clock at FF),
and 59 ps slower than the placement estimate, which hid every partition pin
miss.

Fixes in the run
----------------

* The top's scan flops are dealt to the 32 chains by clock leaf once the tree
  is built (``flow/aphidel_hs/scan_order.tcl``): 1,265 scan inputs fed from
  another leaf, against 11,310 with the chains as stitched.
* The hold stage times the global-route database with global-route
  parasitics (``hold_parasitics.tcl``), with margins by class taken from the
  table above: 15 ps for scan inputs fed from another leaf, 30 ps on partition
  pins, 5 ps on every other pin. It put in 857 buffers at FF and 7 at SS in the
  functional mode, and 43 and 70 in shift mode (T16: 1,016 in all). At FF 131
  pins kept their miss for want of setup room, nearly all input registers of
  ``mesh_ingress`` and ``d2d_rx``.
* The partitions are those of P12 (``p12-partition-boundary.rst``): their
  inputs' hold belongs to the top, and a BUFx4f stands beside each of the 440
  partition input pins.
* The repair on the routed database times setup as sign-off does (SS alone,
  the functional SDC, extracted parasitics) and keeps a 15 ps reserve by Vt
  swaps for the kit update.

Detailed routing
----------------

The router's five passes left 16,132, 1,886, 883, 19 and 1 violations (T16:
19,398, 1,843, 797, 22 and 0), 51 minutes on ten threads at 35.6 GB. The last
is an M3 spacing between ``net25230`` and VSS at (93.28, 83.72) um::

   route check: FAIL, detailed routing left 1 violations (.../logs/5_2_route.log)

The stage failed, as the route check means it to, and the database was set
aside as ``5_2_route_unfinished.odb``. A repair that took the net's wires off
and routed it again incrementally (a script outside the flow) stopped 16
minutes into its pass over the die with DRT-1231, a pin without an access
point on a net it had not touched
(``u_mesh_ingress.g_slot[6].g_beat[0].stored[140]/SE``), and the violations
it had counted by then rose to 1,139, since the routing read back from the
database lacks the router's patches. T18 therefore has no final database, no
GDS and no sign-off run. T19 ran the detailed route again with a sixth pass:
its first five passes gave the same counts, and the sixth left the same
violation, so the route check failed again. The bound stays at five passes,
and the violation's cause at that spot is still to be found.

Timing of the unfinished layout
-------------------------------

To judge the fixes, the unfinished database was extracted and timed by the
routed repair's own sessions, one corner a session with the sign-off SDCs, in
a scratch folder. On T16 the same sessions read the sign-off figure exactly
(-16.61 ps at FF). These are the flow's figures, not sign-off's.

======================================  ====================  ======================
Figure                                  T16 (sign-off)        T18 (flow, unfinished)
======================================  ====================  ======================
Setup at SS, before the Vt swaps        -48 ps (flow)         -27.5 ps
Setup at SS, after the Vt swaps         +0.4 ps               +15.6 ps (510 swaps)
Hold at SS, func and shift              -1.4 ps               +7.2 ps
Hold at FF, func                        -16.6 ps, 231 ends    -26.6 ps, 51 ends
Hold at FF, shift                       -16.6 ps, 242 ends    -10.1 ps
Scan inputs among the FF misses         183                   0
======================================  ====================  ======================

Of T18's 51 misses at FF, 46 would take a buffer of the routed repair (35
input registers of ``mesh_ingress`` and ``d2d_rx``, 9 partition inputs of
``u_bank0`` and ``u_bank4``, 2 others); the worst, ``u_mesh_ingress.skid[67]``
at -26.6 ps, and four others have no setup room for one. That class needs the
buffer on the short branch rather than at the register's pin, where the
register's long enable path passes too.

Not run or not measured: slew, capacitance, TT, flat timing, the view against
flat comparison, scan shift and every sign-off check on T18, since it has no
final database. The SRAM paths rest on the typical-only SRAM model and are
estimates.
