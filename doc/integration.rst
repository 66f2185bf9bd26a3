Aphidel-HS integration notes
============================

Aphidel-HS is delivered as one hard block, ``aphidel_hs``, of 920 x 184 um
with eight ``tag_bank`` partitions inside. It is placed in the strip between
the core cluster to the south and the d2d controller to the north, with its
long edges horizontal. Ports and registers are specified in the interface
specification, and the floorplan and budgets in the plan.

Clocks
------

``clk`` is the 1.0 GHz core clock and enters at the south edge of the head.
In scan shift it runs at 100 MHz.

The AXI4-Lite ports are timed on ``cfg_clk``, a gated copy of ``clk`` made
inside the slice that rises with every second rising edge of ``clk``. The
slice learns which edges from ``cfg_clk_phase``, and ``cfg_clk`` rises two
``clk`` cycles after each cycle in which the phase is high. The system must therefore drive
``cfg_clk_phase`` high in each ``clk`` cycle that begins with a rising edge of
its 500 MHz configuration clock. Two cycles later is again such an edge, so
the two clocks line up. ``cfg_clk_phase`` should come from a flop on ``clk``
in the system's clock divider (its input budget is 500 ps on ``clk``), and
the 500 MHz clock must come from the same source as ``clk``, with its rising
edges on rising edges of ``clk``. The AXI master runs on that clock, with a
budget of 900 ps at the AXI ports.

``cfg_clk_phase`` must keep toggling while the slice is in reset, because the
configuration reset is released on ``cfg_clk``.

Resets
------

The two resets are active low, asserted asynchronously and released through
synchronisers inside the slice. Either may be asserted and released alone at
any time, as a pulse of any width, except that ``rst_n`` must not be asserted
again while the flush after a core reset is under way (until ``STATUS.ready``
is set, see Resets in the interface specification). Their release must come
with ``clk`` running (and, for ``cfg_rst_n``, ``cfg_clk_phase`` toggling).

=============  ===============================================  ==========================
Reset          Effect                                           Slice ready again
=============  ===============================================  ==========================
``rst_n``      drops all mesh and d2d traffic, holds the AXI    after the tag sweep and the
               readies low, clears the core-domain registers,   flush of the eight dies,
               sweeps the tags and flushes the eight dies       about 300 cycles with a
                                                                32-cycle round trip
``cfg_rst_n``  ends AXI transfers, nothing else                 at the fourth rising edge
                                                                of ``cfg_clk`` after the
                                                                release
=============  ===============================================  ==========================

A suitable power-up sequence is:

1. Start ``clk`` and ``cfg_clk_phase`` with both resets asserted.
2. Release the d2d controller's link logic and ``rst_n`` together, and
   ``cfg_rst_n`` at any time.
3. Wait for ``mesh_req_ready`` to rise, or for ``STATUS.ready`` over AXI.

The dies need not be reset with the slice. The flush after the sweep makes
sure that no response to a command sent before the reset reaches a new
request.

Strap
-----

``slice_id[2:0]`` is tied to the number of the slice (0 to 7), which must be
different in each of the eight slices. It must be stable before ``rst_n`` is
released and must not change while the slice runs. The constraints bound its
delay but do not time it as a functional path.

Test mode and scan
------------------

=============  =====================================================================
Port           Use
=============  =====================================================================
``test_mode``  0 in functional mode, 1 in scan. In scan the reset synchronisers
               are bypassed, so the tester controls both reset ports directly.
``scan_en``    1 during shift. It also opens all clock gates, so ``cfg_clk``
               follows ``clk``.
``scan_in``    32 chain inputs
``scan_out``   32 chain outputs
=============  =====================================================================

Each chain is about 1,150 flops long (one partition chain and about 350 top
flops), so a load takes about 1,150 shift cycles, or 11.5 us at 100 MHz. All flops except the
reset synchronisers are on the chains. In shift all ports have a budget of
3 ns against the 10 ns period.

Pins
----

============  =====  ==========================================  ============
Edge          Pins   Ports                                       Layers
============  =====  ==========================================  ============
south (head)  623    ``mesh_*``, ``clk``                         M3, M5
north (head)  628    ``d2d_*``                                   M3, M5
west          178    ``axi_*``, ``cfg_clk_phase``, ``rst_n``,    M4
                     ``cfg_rst_n``, ``slice_id``,
                     ``test_mode``, ``scan_*``
east          0
============  =====  ==========================================  ============

The mesh and d2d pins sit only on the 190.8 um of the head at the west end of
the south and north edges. The rest of those edges has no pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. It is
signed off at SS (0.63 V, 100 C), TT (0.70 V) and FF (0.77 V). The supply
is fed through bumps on M9 over the whole outline. The top grid carries it on
M9 and M8, and M7 straps cross the partitions and feed their grids on M6.
The static IR drop is held to 3% in total, 2% in the top grid and 1% inside
each partition. The 64 SRAMs are counted at 3 mW each (192 mW). The cell
power comes from the activity of the ``workload`` testbench run, and the run
records give it.

The d2d controller
------------------

The slice relies on the controller for the following.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - The controller must
     - Because
   * - deliver the commands for one die in the order in which the slice sent
       them, and the die must execute them in that order
     - a miss sends the write-back and the fill of a frame in one command,
       and later commands to the frame rely on it being done
   * - deliver all responses to commands sent to a die before its
       ``FLUSH`` ahead of that die's ``FLUSH_ACK``
     - the slice takes the eight ``FLUSH_ACK`` flits as the sign that no old
       response is left after a core reset
   * - send the two ``DATA`` flits of a command beat 0 first
     - the slice passes them to the mesh in arrival order
   * - start with no transmit credits given after ``rst_n``, return them by
       pulses on ``d2d_tx_credit``, and send on ``d2d_rx`` only while it
       holds one of the eight receive credits
     - neither side has buffers beyond its credits
   * - reset and release its link logic with ``rst_n``
     - both ends then restart their credit counts together. The slice
       counts every ``d2d_tx_credit`` pulse from the first ``clk`` cycle
       after the release
   * - answer each command within 32 cycles, from its flit on ``d2d_tx``
       to its first response on ``d2d_rx``
     - the 48-entry forwarding table keeps full rate at this round trip,
       with spare entries for write-backs. Longer round trips work at a
       lower rate
   * - turn a returned receive credit into a flit within about five cycles
     - the slice holds a ``DATA`` flit for about three cycles, and eight
       credits must cover the whole loop at one flit per cycle

Responses with ``rsp_type`` 3 are ignored by the slice but still use a
credit.

Hand-off views
--------------

``make handoff`` writes two sets of views under ``build/handoff/``: ``frozen``
from the signed-off layout of both levels, and ``eco`` from the same layout
after the kit-update ECO (see the kit update notes). The ECO keeps the
outline, the pins and every macro where they were, so the two LEFs are
interchangeable, and the ECO set is the one to integrate with the updated
kit. Each folder has a ``sha256.txt`` of its files. ``make signoff`` must
have passed for them to be the signed-off views.

===========  =============================================================
View         Contents
===========  =============================================================
GDS          ``aphidel_hs`` with the eight ``tag_bank`` layouts merged in
LEF          abstract of ``aphidel_hs``: outline, pins, routing obstructions
             on M1 to M7, supply pins on M9
Liberty      timing model of the ports of ``aphidel_hs`` at SS, TT and FF
Netlist      Verilog of both levels, with scan chains and clock tree
SPEF         parasitics of each level for SS, TT and FF. The kit has one
             set of RC rules for every corner, so the three files of a
             level are the same extraction. The ECO set is extracted with
             the updated rules.
SDC          constraints of ``aphidel_hs`` for ``func`` and ``shift``, each
             sourcing the common ``aphidel_hs.sdc`` beside it
===========  =============================================================

Every arc of the Liberty views is taken against ``clk``, the AXI4-Lite
ports' too. Inside the slice those ports are timed on ``cfg_clk``, which is
``clk`` passed by a clock gate every second cycle, and the views are written
with ``clk`` through that gate, so each AXI arc includes the gate's delay. An
AXI path therefore has two ``clk`` cycles for setup and none added for hold,
as the SDC states with ``cfg_clk``. The 28 inputs that nothing reads (AXI
address bits 1:0, write data bits 31:16 and strobes 3:2, and
``mesh_req_addr[5:0]``) and the 16 outputs tied to a constant (``axi_bresp``,
``axi_rresp`` and the 12 bits of ``axi_rdata`` that no register sets) have no
arc. ``make handoff`` stops on any other signal pin without one.

Each Liberty view is written by OpenROAD's ``write_timing_model`` in a
session of its own, with only that corner's libraries loaded, from the
routed database and its extracted parasitics. With several corners loaded
the fast view takes the slow corner's clock-to-output, which would hide hold
misses at the chip level. The views are written from the constraints without
their driving cell, since the model would otherwise count the clock port's
driver into every arc. The top's view at each corner reads the partition's
view of the same corner.

The partition's own views, which the top's flow and sign-off read, are
written the same way at an input edge of 25, 12 and 8 ps at SS, TT and FF,
and every partition input but the clock carries a 25 ps transition limit,
which the top meets with a buffer beside each input. A view's checks are
single values taken at that edge, so a slower edge at a pin would make the
view optimistic.

Known limits
------------

* Full rate (one request per cycle, a line every two cycles each way) needs
  reads and writes to alternate, requests to one bank and set at least seven
  cycles apart, round trips within 32 cycles and few write-backs. A random
  mix of half reads and half writes reaches about 800 requests per thousand
  cycles, and a stream through the lines of one sector issues one line every
  seven cycles.
* The kit has only a typical SRAM model. Slow-corner timing of the SRAM paths
  and the SRAM power are estimates.
* SEC-DED corrects one bit and detects two in a tag entry. A corrected entry
  is written back only when its lookup writes that way, so it is corrected
  again on each read until then.
* ``cfg_clk`` is not defined in scan shift, and AXI transfers cannot be made
  in test mode.
* Figures that the plan marks as estimates are replaced by those in the run
  records as the runs are made. The README lists the measured results
  against the targets.
