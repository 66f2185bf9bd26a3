Top T11: whole-die layer adjustment with a full global route after repair
=========================================================================

T11 took T7's clock-tree database through global routing with the flow of
``5ace216``: T9's layer adjustment over the whole die (0.6 of M2, 0.5 of M3
and 0.35 of M4 reserved, the platform's 0.25 above), setup repair, the
repair's incremental routing, and then a global route of every net from
scratch.

Why a full route
----------------

T9 had the same adjustment and made the partitions' clock 750 ps late. Before
T11, the trunk was traced on T9's database: the net from the trunk's centre
buffer to its two half buffers (184 um apart) had 145 guides adding up to
about 880 um, over M2 to M6, while every trunk buffer stood where the tree
put it. A fresh global route of T7's tree with the same adjustment, in a
session of its own, routed the trunk straight and gave about 530 ps at the
partitions' clock pins at SS (600 ps with the platform's adjustment). So the
detour came from the incremental routing after repair, and T11 routes
everything again after it.

Result
------

The trunk came out right: 543 ps at ``u_bank3/clk`` at SS, on global-route
parasitics. Setup did not:

=======================================  ==============  ========================
Figure (global-route parasitics,         first route     after repair, full route
both corners loaded)
=======================================  ==============  ========================
wire length                              771,553 um      806,522 um
extra iterations for overflow            14              30
overflow                                 0               0
setup WNS / TNS at SS                    --              -1,162.7 / -36,053 ps
hold WNS                                 --              -327.1 ps
=======================================  ==============  ========================

The full route needed all 30 extra iterations and left long detours on bus
nets in the middle of the spine. Guide length against half-perimeter, from
the database:

::

    net            guides (um)  HPWL (um)  x span (um)        y span (um)
    net22832       680.6        95.1       465.0 to 559.5     88.4 to 88.9
    net22885       665.8        95.7       464.7 to 559.6     87.3 to 88.2
    net20400       613.9        107.3      416.8 to 511.9     85.9 to 98.1
    bank_victim_dirty[47]  595.1  178.1    479.2 to 651.9     85.9 to 91.4

Over all nets the guides add up to 1,110 mm against 581 mm of
half-perimeter. One such net put 1,078 ps into a request-set path into
``u_bank3``:

::

    1078.0 2309.4 v wire20405/Y (BUFx16f_ASAP7_75t_R)
       ...
    -1008.1   slack (VIOLATED)

Cause: the spine's horizontal tracks
------------------------------------

The spine is 12 um high between the two partition rows, and its bus nets run
on M2, M4 and M6. From T8's guides, the spine used about 37% of its M2
tracks on average and 63% at the 95th percentile, M4 29% and 59%, M6 8% and
34% (guide counts per 0.57 um cell against raw tracks; guides overlap, so
these figures are upper bounds). With 0.6 of M2 reserved, M2 keeps 40% of
its tracks and its excess has to go to M4, which with 0.35 reserved keeps
65%: the middle of the spine runs out, and the router leaves through the
column gaps. Why the first route, before repair, fitted without such
detours was not examined.

The next run (T12) therefore reserves 0.4 of M2 and M3 and leaves M4 and
above at the platform's 0.25, so that M2's excess in the spine fits on M4
and M6, and places the head at a density of 0.5.
