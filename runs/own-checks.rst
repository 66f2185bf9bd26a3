Own checks and the bad inputs they failed on
============================================

Every check that the project writes was run once on an input that it must
reject. The bad inputs were made outside the repository, except the patch and
the reports kept in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Check
     - Bad input
     - Result
   * - ``flow/common/flow_check.tcl``
     - the partition's global placement before the supplies of inserted buffers were connected
     - ``FAIL``: the supply pins of the buffers that placement inserted are on no supply net
   * - ``scripts/check_floorplan.tcl``
     - P0, the 200 x 86 um partition
     - ``FAIL utilization: 48.7% after placement, started at 52%``
   * - ``scripts/check_floorplan.tcl``
     - a global placement saved under a legalized stage's name
     - ``FAIL keepouts/cells: 107 cells within an SRAM's halo``
   * - ``scripts/check_slvt.tcl``
     - the placed partition with 30% of its cells moved to SLVT
     - ``FAIL SLVT share 30.6% of 16176 cells, at most 25%``
   * - ``scripts/xcheck_reset.sh``
     - the RTL with the reset of the flop behind ``mesh_ack_valid`` removed (patch in ``tests/cases``)
     - ``FAIL``, 661 unknown or missing control values
   * - the assertions in ``mesh_ingress``, ``mesh_egress``, ``d2d_tx`` and
       ``d2d_rx`` that the port flops are low when the core reset
       synchronizer lets go
     - ``mesh_ingress`` with ``request_ready`` set instead of cleared by
       ``rst``, in a short Verilator harness that releases the reset
     - ``Assertion failed`` at the release; the unchanged module passes
   * - ``scripts/scan_shift.sh``
     - the partition netlist with two scan connections swapped
     - ``FAIL``, 245 flops on no chain
   * - ``scripts/scan_shift.sh``
     - the partition netlist with one scan enable tied low
     - ``FAIL``, 66 bits wrong
   * - ``scripts/flat_timing.tcl``
     - both levels before the clock tree, without parasitics
     - ``FAIL`` on negative setup and hold slack
   * - ``scripts/flat_timing.tcl``
     - run T12 with the top's SPEF given as the partition's
     - ``FAIL ... could not run: 108209 drivers with partial parasitics``
   * - ``scripts/flat_timing.tcl`` with ``scripts/port_reference.tcl``
     - run T23 with the partition's view named at a path that does not exist
     - ``FAIL flat_timing shift ff could not run: port reference: FAIL port_reference shift ff: missing ...``
   * - the endpoint check of ``scripts/flat_timing.tcl``
       (``check_endpoints`` in ``scripts/flat_libraries.tcl``)
     - a scan flop behind an ICG with ``scan_en`` held at 1, as the shift SDC
       holds it, and a flop on a clock that no constraint defines
       (``tests/flat_timing``), both with positive worst slack
     - ``FAIL held: 6 untimed, first scan_out (setup), scan_out (hold),
       u_gated/D (setup) ...`` and ``FAIL stray: 6 untimed, first stray_q
       (setup) ...``; with ``scan_en`` left free, as shift mode now times
       it, the gated flop has a slack and the case passes
   * - ``scripts/ir_sum.py``
     - two reports whose drops add to 20.1 mV (``tests/cases``)
     - ``FAIL ir_sum ... 20.10 mV (3.19% of 0.63 V)``
   * - ``make model``
     - five rules broken by hand (``model/README.rst``)
     - each caught
   * - ``do-route-check`` (``flow/common/orfs_sessions.mk``)
     - a router log whose last pass left 22 violations, and one with no count
     - ``route check: FAIL``, the database set aside as ``*_unfinished.odb``
   * - the chain walk at the end of ``flow/aphidel_hs/scan_order.tcl``
     - T16's tree with one scan input disconnected after the new order
     - ``scan order: chain from net ... ends nowhere``, the stage stops
   * - the input limit of ``flow/common/abstract.tcl``
     - a view with no signal input pin
     - ``no input pin found ... to limit``, the session stops
   * - ``scripts/check_liberty_arcs.py`` in ``scripts/handoff.sh``
     - the top's views written from its placed database with ``cfg_clk``
       generated at the clock gate, as the flow SDC has it; a good view with
       the arcs of ``axi_awvalid`` removed; a netlist in which
       ``axi_wdata[31]``, which nothing loads, drives ``axi_bresp[1]``
     - ``FAIL ... 71 of 1428 signal pins without a setup or hold check
       (input) or clock-to-output arc (output): axi_arvalid axi_awvalid ...``
       at each corner, ``1 of 1428 ... axi_awvalid`` and ``2 of 1428 ...
       axi_bresp[1] axi_wdata[31]``; ``scripts/handoff.sh`` stops. The views
       written with ``clk`` through the gate pass (1,384 pins with their
       arcs, 28 inputs without a load, 16 outputs on tie cells)
   * - the testbench's ``ecc_sweep``, ``reset_core`` pulse and the scan bench's
       ``scan_en`` check
     - decoders and a reset copy changed by hand, ``scan_en`` moved late or
       clocked too fast (``tb/plan.rst``)
     - each fails its run
   * - the bypass assertion of ``rtl/tag_bank_checks.sv``
     - a copy with the same-set window cut to ignore its three youngest entries
     - fires in ``collide`` and ``random_hot``
   * - the kit-update scripts (``eco/``)
     - an empty Liberty list, a truncated Liberty file, an AOI-named cell with
       another function, an unknown layer, a short rules table
       (``runs/kit-update-estimate.rst``)
     - each stops with its reason
   * - the routing of the kit-update ECO after DRT-1231
       (``eco_detailed_route`` in ``eco/place_route.tcl``, and
       ``eco/route_retry.sh``)
     - a stand-in router on the frozen partition that stops on DRT-1231
       naming a pin not in the design, one that stops on another error, and
       a stand-in session that stops on DRT-1231 every time
     - ``DRT-1231 names no_such_cell/SE, which is no connected pin of the
       design``; ``detailed routing stopped: DRT-9999``; ``route_retry:
       w_always stopped on DRT-1231 in each of 3 runs`` (exit 1). A stand-in
       that stops once passes on its second run, and a real pin's net goes
       to the file and loses its wires in the next run

The flow check failed on a clean checkout's global placement and the SLVT
check on a copy of the placed partition. The others were run on the same day
on copies in the build folder.

What the checks have passed on so far:

=============================  ==============================================
Check                          Passed on
=============================  ==============================================
flow check                     the partition's global placement in CI
floorplan check                P6 final partition (14 checks), T4 placed top
                               (17 checks), T14 and T16 final top (17 checks)
SLVT check                     P6 (1.6%), T4 (2.8%), T14 final (2.8%), T16
                               final (2.9%)
four-state check               the RTL (668 cycles, no unknown control output)
scan shift simulation          the placed partition (4 chains of 653 or 654
                               flops); the top's final netlist of run T14,
                               linked with the partition's final netlist (32
                               chains of 1,084 to 1,086 flops, each from its
                               port through a partition's chain and the top's
                               flops, 34,730 scan flops, 2,102 bits checked);
                               T16's final netlists in ``make signoff`` (the
                               partition's 4 chains with 261 bits, the top's 32 chains with
                               2,102 bits, 0 wrong)
flat timing                    shift at SS on T16 (setup +60.8 ps, hold +2.0
                               ps); not yet in the other three runs: func setup
                               -44.5 ps at SS and hold -16.6 ps at FF in both
                               modes on T16 (``signoff/pending``), after
                               ``03fb247`` cut the functional paths to the
                               partitions' scan inputs through their pins as
                               the SDC cuts them. On run T14 it had read
                               setup -91.1 ps at SS (func) and hold -19.5 ps
                               at FF in both modes; shift at SS passed.
                               Until commit ``da47b78`` it read every
                               SPEF with ``-corner``, which kept only the last
                               file's parasitics; its T12 figures from before
                               that were without parasitics and are void
summed IR drop                 partition 3.33 mV (P10) and top 12.14 mV (T16)
                               add to 15.48 mV, 2.46% of 0.63 V (at most 3%);
                               on T14 the two added to 7.01%
=============================  ==============================================
