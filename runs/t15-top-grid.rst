Top T15: the wider grid, and the partition on a new machine (P9)
================================================================

T15 is a new top run from synthesis with the flow of ``58ad035`` on the RTL
of ``ce08e62``. Against T14 it changes only the power grid
(``flow/aphidel_hs/pdn.tcl``). It was started on a new machine whose build
folder was empty, so the partition was rebuilt first (P9, below). The session
stopped during T15's detailed routing, so T15 has no routed database, GDS or
sign-off run; the figures below are those it reached.

The grid
--------

T14's grid dropped 5.84% at the partitions' nodes (sign-off ``ir`` check).
The grid trial (``flow/aphidel_hs/trials/grid_drop.tcl``) on T14's
floorplan had shown M7 straps 1.088 um wide at a 5.4 um pitch reaching
1.70%, but the flow's KLayout deck allows M7 no wider than 0.64 um (M7.W.2).
T15 therefore keeps M7 at 0.544 um and halves its pitch twice, to 2.7 um,
and takes M8 and M9 to 2.0 um, the deck's widest, with M8 at a 7.2 um pitch.
M9 keeps its centres, so the bumps sit where they did.

The trial on T15's own floorplan (``2_3_floorplan_tapcell.odb``, the
partitions' power of 51.4 mW each from P9, the top's cells drawing nothing):

==============  ==================
Grid            drop at the nodes
==============  ==================
T14 (stock)     5.84% (40.9 mV)
T15             1.73% (12.1 mV)
==============  ==================

These are trial figures, not sign-off figures: the top's own cells draw no
current in them. The power straps take a third of M6's and M7's routing
resources at global route (M7 from 730,354 to 500,718, M6 32%); the top's
signals used 0.26% of what is left on M7 and 4.1% on M6.

How far it went
---------------

From the flow's logs (``build/aphidel_hs/logs``), eight threads a stage and
ten for detailed routing:

* Global route: no overflow; usage M2 38.1%, M3 37.2%, M4 18.7%, M5 9.7%,
  M6 4.1%, M7 0.26% (T14: 37.9, 37.3, 18.3, 9.5, 4.8 and 0.04%).
* Hold sessions on placement parasitics, before each session's repair: SS
  func hold -5.10 ps, FF func -48.05 ps, SS shift -54.44 ps, FF shift
  -21.60 ps; after repair +5.45, -25.87, +5.53 and -14.06 ps. The FF
  sessions again stop at pins whose setup room at SS is below 40 ps.
* After the hold stage's reroute and slew repair, both corners loaded:
  setup -47.06 ps (T14: -89.5 ps), hold -21.12 ps (T14: -21.4 ps).
* Detailed routing, bounded at three passes, left 19,307, 1,887 and 868
  violations (T14: 19,044, 1,828 and 872). The flow then went on to its
  GDS.

P9: the partition again
-----------------------

The build folder was empty, so ``make tag_bank-final tag_bank-abstract`` built
the partition from synthesis to its views (32 minutes; detailed routing
left 5,037, 554, 239, 5 and 0 violations after its five passes, as in P6), and its three timing views were
written one corner a session, from the SDC without ``set_driving_cell``.
``signoff run signoff/tag_bank.toml --record -j4`` on that layout gave SIGNOFF
PASS: 27 checks passed, record not applicable since the run wrote its figures.
The 17 figures it wrote to ``runs/signoff.csv`` are those recorded for P7
and P8, byte for byte, so the file did not change.
