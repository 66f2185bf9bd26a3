README history
==============

The README became short with the kit-update ECO of the top. What it said
before, from its status to its list of weaknesses, stands here as it was at
commit ``bb6a37b``; its figures are those of run T23 and the partition's ECO
on P12, and the runs it names have their records in this folder. Headings
are one level down.

Status
~~~~~~

Both levels are signed off. The partition: run P12, rebuilt from its
floorplan with the new boundary constraints (``p12-partition-boundary.rst``),
gave SIGNOFF PASS in a whole ``signoff run --record`` (28 checks) on the flow
of ``7952163``, the RTL of ``ce08e62`` and the bench of ``b75b513``, and again
with the same figures each time it was built anew (``t20-top-frozen.rst``,
``t23-top-partition-hold.rst``). Its kit-update ECO on a frozen copy
of P12 gave SIGNOFF PASS in a whole ``signoff run
signoff/tag_bank_eco.toml --record`` (29 checks, setup +46.6 ps, hold +10.6
ps on the scaled rules; ``kit-update-eco-partition.rst``).

The top: run T23 (``t23-top-partition-hold.rst``), built from synthesis
on an empty build folder with the flow of ``0b06945``, gave SIGNOFF PASS in a
whole ``signoff run signoff/aphidel_hs.toml --record`` (29 checks): setup
+7.8 ps at SS, hold +1.1 ps (FF, shift mode) and +2.8 ps (FF, functional
mode), port skew 45.1 ps at FF against 50 ps, no slew or capacitance miss,
IR drop 1.74%, DRC clean. Every own check passes on both levels: flat timing
at SS and FF in both modes, scan shift through every chain, the four-state
reset check, summed IR drop (2.54%), floorplan and SLVT (3.6%). Two fixes made
it: partition inputs get 100 ps of hold margin at FF before routing, since
T22's routed layout lost 71 to 87 ps of hold against global routing on paths
from the head into the partitions beside it; and the routed repair gives a
slower flavour to drivers on the few head paths left under 2 ps of hold at
FF, which moves no wire. Flat timing now counts the port budgets from the
registers that the top alone chooses, as its sign-off does. The single
``make signoff`` from a clean checkout has not yet been run on this commit:
its steps were run one by one (the record names each). T23's final layout is the
frozen design for the kit-update ECO, whose top-level run has not been done.
The README's figures come from commit ``0b06945`` (flow) and the runs
recorded with it.

.. image:: images/aphidel_hs_routed_t23.png
   :width: 640
   :alt: routed top level of run T23, with no detailed-router violation marker

RTL freeze is declared at commit ``157d6ed``. From then on an RTL change names
its reason in its commit: ``9f26104`` and ``ce08e62`` (runs T12), and
``e11df2a``, which adds a simulation-only assertion that the pending-write
bypass never serves a lookup.

==============================  =======================  ==============================  ========================
Target                          Limit                    Measured                        Run
==============================  =======================  ==============================  ========================
Requests accepted               at least 990 per kcycle  1000                            bench ``+test=workload``
Lines mesh to d2d               at least 495 per kcycle  500                             bench ``+test=workload``
Lines d2d to mesh               at least 495 per kcycle  500                             bench ``+test=workload``
Forward latency                 at most 10 cycles        8                               bench ``+test=latency``
Response latency                at most 5 cycles         3                               bench ``+test=latency``
Mutants caught, all modules     85% of 30                top 100%, partition 97%         sign-off ``mutants``
Mutants caught, control logic   70% of 20                top 95%, partition 100%         sign-off ``mutants``
Coverage, lines and branches    90% (from RTL freeze)    top 100% / 100%, partition      sign-off ``coverage``
                                                         100% / 100%
Partition setup at SS, 1.0 GHz  slack at least 0         +60.4 ps, extracted             P12 sign-off run
Partition hold                  slack at least 0         +9.6 ps, extracted              P12 sign-off run
Top setup, routed               slack at least 0         +7.8 ps at SS, func (T21:       T23 sign-off run
                                                         -26.6 ps)
Top hold, routed                slack at least 0         +1.1 ps at FF, shift; +2.8 ps   T23 sign-off run
                                                         at FF, func (T21: -14.9 ps)
Top slew, routed                at most 320 ps (SDC),    0 pins over; worst 24.3 ps      T23 sign-off run
                                25 ps at partition       at ``u_bank6/scan_in[0]``
                                inputs
Flat timing, both levels        slack at least 0         func setup +7.8 ps at SS, hold  T23 ``flat_timing``
                                                         +2.7 ps at FF; shift +86.4 /
                                                         +5.1 ps
Top detailed routing            no violation             0 after five passes             T16, T21, T23
Partition ECO, sign-off         SIGNOFF PASS             PASS, setup +46.6 ps, hold      P12E sign-off run
                                                         +10.6 ps (scaled rules)
Partition starting utilization  52%                      52.0%                           P1
Channels between partitions     at most 12 um            4.03 um                         T2
Outline                         1:5, 4.95 to 5.05        920 x 184 um, 5.00              T2
Outline area                    169,200 to 169,300 um2   920 x 184 um, 169,280 um2       T23 and P12 sign-off
                                (top), 15,400 to 15,430  (top); 15,418 um2               runs
                                (partition)              (partition)
SLVT share, partition           at most 25%              1.6%                            P6
SLVT share, top                 at most 25%              3.6%                            T23
Routing layers, partition       M1 to M6                 M1 to M6, grid to M6            P12 sign-off run
Static IR drop, partition       1% of the 3%             0.55% (3.86 mV)                 P12 sign-off run
Static IR drop, top             2% of the 3%             1.74% (12.2 mV)                 T23 sign-off run
Static IR drop, levels added    at most 3%               2.54% (3.86 + 12.17 mV)         P12, T23 ``ir_sum``
DRC and LVS, partition          clean                    clean                           P12 sign-off run
Top port skew, clk              at most 50 ps            45.1 ps at FF, 44.2 ps at SS    T23 sign-off run
                                                         (T21: 57.3 ps)
DRC and LVS, top                clean                    clean                           T23 sign-off run
Cells, slice                    about 225,000            about 217,000 (8 x 18,396 +     P6, T16
                                                         70,133 placed)
==============================  =======================  ==============================  ========================

The bench figures come from the sign-off command's bench, coverage and
mutants runs on the bench of ``b75b513``, whose SRAM model places bit errors
in stored words (``tb/plan.rst``): the partition's in P12's whole run, the
top's in T23's whole run. Timing rests on the
typical-only SRAM model, derated by 10% for the slow corner, so the SRAM paths
are estimates. The top's power on the workload is 446.8 mW at TT, an estimate since it
rests on the SRAM model (T23). Flat timing and the summed IR drop are the
project's own checks, run on T23 as ``make signoff`` runs them.

Issues
~~~~~~

Closed: the trial netlist; the second review of the plan; the first full
pass (run T16: both levels routed, a GDS, whole sign-off runs, ``make
signoff`` and ``make handoff`` end to end).

Open:

* Closure, SIGNOFF PASS at both levels. Done: every class that sign-off and
  the own checks measure is met on T23 at both levels (whole ``signoff run
  --record`` of each level, and every own check), with the fixes listed in
  its record and those before it (the partition's boundary, scan chains by
  clock leaf, hold before routing on global-route parasitics with margins by
  class, slew repaired ahead of hold, partition output repeaters, the port
  registers near the mean clock arrival, a routed repair timed as sign-off
  times it, hold by flavour on the routed database, the route check, and the
  SRAM-fault, reset-pulse, ``scan_en`` and bypass checks). Not done: the
  single ``make signoff`` from a clean checkout of the commit, which now also
  runs the kit-update ECO; the steps it runs for both levels were run one by
  one on a build folder that started empty.
* Kit-update ECO and release 1.0. Done: the banned cells found by function
  in the kit's Liberty, scaled RC copies (``eco/``), an estimate on T16 (top
  setup -36.7 ps at SS under the scaled RC, ``kit-update-estimate.rst``),
  the ECO stages, tried on P11 and run on P12 to SIGNOFF PASS of the
  partition's ECO with its own checks (scan shift, floorplan, SLVT), a
  reroute that gives new guides to nets that earlier sessions changed, ECO
  sign-off configurations of both levels, ``make signoff`` and ``make
  handoff`` extended to the ECO, and T23's final layout frozen as the top's
  start and timed under the scaled rules (setup -16.0 ps at SS in the
  functional mode, 4 pins over their slew limit, hold met); the top's swap
  stage was started (2,933 cells resized, 930 tie cells added, 7,421 nets to
  route again) and stopped during its detailed route. Not done: the top's ECO, its sign-off and own checks, the hand-off
  from the signed-off databases, and the release.

Known weaknesses:

* The hold stage puts a buffer on the short branch back along the path where
  an input register of ``mesh_ingress`` or ``d2d_rx`` has no setup room at
  its pin (235 of T21's 1,122 buffers at FF), and left 13 pins at FF under
  its 5 ps margin (worst +1.1 ps with global-route parasitics).
* The routed hold repair (hold sessions on the routed database, with every
  other cell locked while the new buffers are legalized) is out of the flow:
  on T16's database it put in 463 buffers and would have routed 840 nets
  again, but its detailed route starts with a pass over the whole die. The
  routed repair that stands mends setup, slew and hold by flavour only (T23:
  763 drivers faster for setup, 38 slower for hold), and cannot split a wire
  or add a buffer.
* The top's routed repair (``flow/aphidel_hs/eco_route.tcl``), when cells
  are added, reroutes without first making their nets anew, which the
  partition ECO's reroute needed (``eco/reroute.tcl``); the path is not taken
  in the flow today, since the repair adds no cell.
* The kit update costs the top setup on the spine from the partitions to
  the result register: -16.0 ps at SS on the frozen T23 under the scaled
  rules (T16's estimate: -36.7 ps); the routed repair aims at a 15 ps
  reserve, and T23 signed off with 7.8 ps, the hold swaps having taken
  7.3 ps of it.
* T23's hold margins at sign-off are thin: +1.1 ps at FF in shift mode
  (``axi_bready`` into ``u_cfg_regs``) and +2.8 ps in the functional mode
  (``d2d_rx`` flit inputs).
* The 100 ps hold margin on partition inputs at FF before routing rests on
  one run's comparison (T22: 71 to 87 ps lost between global routing and the
  routed layout); a path that lost more would miss after routing.
* The ``rtl`` check's proof leaves 6 of 42,624 compare points
  (``u_forward_table.entries_in_use`` and others) to 20,000 random cycles.
* The partition's pending-register and bypass assertions are checked only in
  the top's simulations, and the mutant runs leave assertions out, so the
  partition's bypass mutant survives.
* The cycle at which each bank leaves reset in the functional mode is not
  checked; the reset-copy mutant is caught only through a test-mode pulse.
* The ``d2d_rx`` flit registers have no setup room for a hold buffer at
  their pins or on the data branch: T22's and T23's hold stages left 20 of
  them under the margin at FF in the functional mode (worst -1.9 ps with
  global-route parasitics); T23's sign-off read them at +2.8 ps.
* ``flow/aphidel_hs/port_clock.tcl`` gives a parent's late leaves to a copy of
  it, and leaves the parent's other leaves early (T22: -37.1 ps at
  ``u_d2d_rx.data_status[0]`` before the register moves); its header comment
  names its window and radius as if they were settings, where they are set in
  the script (15 ps, 40 um).
* The input registers swing between setup and hold: the port budgets count
  from a reference register about 800 ps deep, with no reconvergence credit,
  so the 5% derates cost about 80 ps a path at each corner.
* A second core reset during the flush is forbidden by the interface
  (review row 22), not prevented by the design.
