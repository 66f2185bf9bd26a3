T22: port registers near the mean clock arrival, and hold-stage margins
=======================================================================

The build folder was empty at the start of this run's session, so T22 starts
from synthesis: the partition was built again with the flow of ``6b1803a``
(the flow that gave P12, unchanged), then the top with the clock tree and
hold stage of ``35e9e8f``. Figures in this record are the flow's own, with the
parasitics named, unless they are said to be sign-off's. Arrivals at the
tree are the slow corner's with placement parasitics and the clock wires
estimated on M5, as the tree is built.

What changed, and why
---------------------

==================================  ==========================================================
Change                              Cause read on T21 or on this run's first tree
==================================  ==========================================================
``port_clock.tcl`` after the        T21's sign-off failed ``clocks`` on port skew: 52.1 ps at
spine trunk (clock tree stage)      SS and 57.3 ps at FF against 50 ps, the latest
                                    ``u_mesh_ingress.request_bank[0]``. On this run's first
                                    tree, the port registers ran from -19.5 to +40.2 ps about
                                    the mean (mid arrivals); the late ones are the mesh
                                    ingress registers in the head's south-east corner, on
                                    leaves 133 to 153, which hang 100 ps after their parent
                                    ``clkbuf_4_10_0_clk_regs`` (fanout 21, leaf buffers up to
                                    about 47 um away), against about 40 ps for other leaves.
                                    No leaf near the mean lay within 40 um of them.
slew repair at most 160 um a net    T21's ``wire24988/A`` read 338.9 ps at sign-off, the end of
(hold stage)                        a 193 um net between two wire buffers that global routing
                                    had read under the repair's 30% margin.
25 ps hold margin on shift-mode     T21's sign-off read hold at FF in shift mode at -14.9 ps
paths from input ports              (56 endpoints, ``axi_awvalid`` into ``u_cfg_regs``), which
                                    the stage had left at or over its 5 ps.
hold repair lists endpoints left    Which pins a round could not buffer was not written.
for want of setup room
==================================  ==========================================================

The first tree (before ``port_clock.tcl``) and the change
----------------------------------------------------------

``port_clock.tcl`` first gives the late leaf buffers of each parent a copy of
that parent, placed at their centre and driven from the same net, then moves
each port register still more than 15 ps (late arrival) from the mean to the
nearest leaf within 40 um behind the same clock gate whose registers arrive
within 7.5 ps of the mean::

    [INFO FLW-0915] Port registers: 1363, mean clock arrival 796.7 ps, worst +41.3 ps (u_mesh_ingress.skid\[59\]$_DFFE_PP_).
    [INFO FLW-0917] clkbuf_4_10_0_clk_regs: 19 late leaf buffers moved to a copy of it, port_clock_4.
    [INFO FLW-0918] After 7 copies: mean clock arrival 798.0 ps, worst port register -37.1 ps (u_d2d_rx.data_status\[0\]$_SDFFE_PP0P_).
    [INFO FLW-0916] 149 port registers moved to a leaf nearer the mean; worst now +32.8 ps (u_mesh_ingress.skid\[0\]$_DFFE_PP_); 335 left outside 15 ps.

Read on the stage's final database, as the sign-off command measures the mean
(midway between early and late arrival, all 13,758 registers of ``clk``), the
port registers' leaves ran from -15.6 to +32.1 ps about the mean, against
-19.5 to +40.2 ps on the first tree. The two leaves that the copy of
``clkbuf_4_10_0_clk_regs`` left on the original came out early
(``u_d2d_rx.data_status[0]``), and the registers on the other branches spread
wider: 40 registers are now 50 to 60 ps after the mean, none of them on a port
path. After the stage's repair, setup read +1.07 ps and hold -16.27 ps with
both corners and the flow SDC.

Global routing and the hold stage
---------------------------------

Global routing's setup repair reached +0.03 ps, and the full route after it
-75.6 ps (TNS -3,839 ps) with global-route parasitics, no overflow.

==========================================  ==========================================================
Session (``5_1_hold_*.log``)                Result
==========================================  ==========================================================
partition outputs                           193 output nets buffered, 193 with a repeater halfway
slew repair                                 446 pins over the limit with the 30% margin and 66 wires
                                            over 160 um; 135 cells resized, 527 buffers in 370 nets
                                            (T21: 134 and 472 in 318); afterwards setup -60.0 ps
                                            (T21: -105.1 ps), no cell pin over 320 ps, partition
                                            inputs up to 34.9 ps against their 25 ps
hold, SS, functional                        6 buffers on 5 pins
hold, FF, functional                        1,228 buffers on 1,057 pins, 205 of them on a branch pin;
                                            20 endpoints left for want of setup room, all
                                            ``u_d2d_rx.flit[*]/D`` (221 to 266), worst -1.89 ps
hold, SS, shift                             89 buffers on 33 pins
hold, FF, shift                             89 buffers on 45 pins; 16 ``u_d2d_rx.flit`` endpoints
                                            left for want of setup room; worst +5.01 ps
inputs and global routing                   64 partition input pins got a buffer beside them; routed
                                            again with no overflow
==========================================  ==========================================================

After the stage's global routing, with both corners and the flow SDC: setup
-80.1 ps at SS (TNS -2,834 ps; T21: -76.8 ps), hold +2.21 ps, no cell pin over
320 ps and one partition input over its 25 ps (``u_bank4/scan_in[0]``, 25.3
ps, as in T20 and T21). The worst setup path is
``u_issue_stage.issue_tag[1]`` into ``u_bank3``'s ``req_tag[1]``: six RVT
``BUFx16f`` wire buffers of 43 to 126 ps each over the spine, which the routed
repair's swaps reach.

The ``d2d_rx`` flit registers are squeezed from both sides: their enables from
``d2d_rx_valid`` leave no setup room for a hold buffer at the pin, and the
data ports' own paths leave none on the branch. The port budgets count from a
reference register about 800 ps deep with no reconvergence credit, so the 5%
derates take about 80 ps from each side of that window.

Detailed routing
----------------

Detailed routing ran on ten threads with nothing beside it. Its first pass
took about 21 minutes (T21: 42 minutes, with the partition's ECO routing
beside it for part of that pass), and its five passes (iterations 0 to 4) left
16,299, 1,812, 844, 21 and 4 violations in about an hour. The four are one
spot: an M2 end-of-line spacing between nets ``_06441_`` and ``_20671_`` at
(111.55, 63.83) um, over an ``AO32x1`` (``_49711_``) in the head's dense
square, with no via stack of the grid near it. The route check failed, as it
should, and set the database aside as unfinished::

    route check: FAIL, detailed routing left 4 violations (.../logs/5_2_route.log)

The count was still falling, so the bound became seven passes (iterations 0
to 6), and detailed routing ran again from the hold stage's database. Its
first five passes came out the same, and the sixth and seventh left 4 and 0
violations, in 1 hour 4 minutes (peak 37.5 GB)::

    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    route check: detailed routing ended with no violation (.../logs/5_2_route.log)

Routed repair
-------------

The routed repair of ``0708dbc`` times the routed database as sign-off does
(one corner a session, the sign-off SDC of the mode, the extracted
parasitics). It first reads the hold room of every driver at FF in both modes
(``6_1_eco_eco_hold_room_*.log``), then swaps flavours for setup at SS
(``6_1_eco_eco.log``)::

    ECO: hold room at FAST in func mode
    worst slack min -26.29
    ECO: setup at SLOW in func mode before repair
    tns max -211.50
    worst slack max -22.98
    ECO: 815 cells swapped to a faster flavour
    ECO: 24 drivers kept their flavour for hold room: _71107_/Y _71123_/Y ...
    ECO: 0 drivers of pins over their slew limit swapped to SLVT
    ECO: no cell added or moved, the routing stands

Setup at SS before the swaps read -23.0 ps (T21: -65.7 ps), and after them
+7.18 ps (``u_d2d_tx.data_flit[11]/D``; T21: -26.65 ps on the ``d2d_rx``
flit enables). No pin was over its slew limit at SS. SLVT is 3.7% of the
top's 60,531 cells.

Hold at FF in the functional mode reads -26.3 ps on the routed database, read
in a session of its own on ``6_1_fill.odb`` (FF alone, the functional SDC,
the extracted parasitics)::

    u_bank0/req_busy[7] (tag_bank)        578.52  552.22  -26.29 (VIOLATED)
    u_bank4/req_busy[7] (tag_bank)        578.52  552.90  -25.61 (VIOLATED)
    u_bank4/req_line[0] (tag_bank)        578.67  559.40  -19.27 (VIOLATED)
    u_bank0/req_line[0] (tag_bank)        578.67  559.89  -18.78 (VIOLATED)
    u_bank4/rst (tag_bank)                577.10  566.24  -10.86 (VIOLATED)

The worst path runs from ``u_issue_stage.issue_busy[7]`` (clocked at 450.5
ps) through a rebuffer, an inverter, a ``BUFx16f`` wire buffer and the
partition input buffer (``pin_buffer_u_bank0_req_busy_7``) into ``u_bank0``,
whose clock pin is at 436.3 ps and whose view asks 134.2 ps of hold: 101.7 ps
of data path where hold needs 128.0 ps from the launching clock. This is the class that T21's sign-off read at
-13.4 ps, the two partitions next to the head, and it was there before the
swaps, so the swaps did not make it. Whether the hold stage buffered these
pins, or left them for want of setup room on nets that also reach the far
partitions, has not been read yet.

Not run on T22
--------------

The final stage ran (GDS merged, ``6_final.gds``; its report read 1.88%
worst IR drop, the flow's own estimate), and the layout picture below comes
from ``make aphidel_hs-image-final``. No ``signoff run`` and no own check has
run on T22. Its figures above are the flow's own.

.. image:: images/aphidel_hs_routed_t22.png
   :width: 640
   :alt: routed top of run T22, the head at the left, the eight partitions in two rows with the spine channel between them, no router violation marker

What is left, by cause
----------------------

* Hold at FF into the partitions next to the head (``u_bank0`` and
  ``u_bank4``, -26.3 ps): read whether the hold stage reached these pins, and
  give them their buffers on the branch to the near partition, so that the
  far partitions' setup keeps its wire.
* The ``d2d_rx`` flit registers left under the hold margin at global routing
  (20 at FF): their timing on the routed database has not been read.
* Port skew on the routed database: not measured, since sign-off has not run.
