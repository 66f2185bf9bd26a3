T23: hold margin at the partitions beside the head, and hold by flavour on the routed database
==============================================================================================

The build folder was empty at the start of this run's session, so both levels
were built again from synthesis: the partition with the unchanged flow of P12
(its whole ``signoff run signoff/tag_bank.toml --record -j 3`` gave SIGNOFF
PASS, 28 checks, with the same 17 figures, so ``runs/signoff.csv`` did not
change for it), then its kit-update ECO again (view check passed), then the
top with the flow of T22 up to global routing, and the hold stage of
``0e3aa41``. Figures are the flow's own unless they are said to be sign-off's.

Why the partitions beside the head lost hold after routing
----------------------------------------------------------

T22's routed database read hold at FF at -26.3 ps into ``u_bank0/req_busy[7]``
(and -18.8 ps at ``req_line[0]``, -10.9 ps at ``u_bank4/rst``), with no hold
buffer on the path. T23's global-route database was built from T22's inputs
on the same thread counts (the path's cells carry T22's names; setup read
-75.0 ps at SS at the end of the stage), and read in a session
at FF with global-route parasitics (``estimate_parasitics -global_routing``,
the functional SDC) the same path has +60.4 ps of hold slack, as have the
other two pins (+62.7, +60.7 ps). Set against T22's routed path:

==============================  ============  ============  ==========
Point                           global route  routed (T22)  change
==============================  ============  ============  ==========
launching clock (head leaf)     485.5 ps      450.5 ps      -35.0 ps
``u_bank0/clk``                 413.7 ps      436.3 ps      +22.6 ps
data path, clock to pin         130.8 ps      101.7 ps      -29.1 ps
hold slack                      +60.4 ps      -26.3 ps      -86.7 ps
==============================  ============  ============  ==========

Global routing reads the head's clock tree and the spine's wires (most of the
data path's change is the wire from the ``BUFx16f`` wire buffer to the pin
buffer, 54.9 ps there) slower than extraction does, and the trunk to the
partition's clock faster; on a path from the head into a partition all three
favour hold, so the stage's 30 ps margin on partition pins was far too small.
At global routing only the inputs of ``u_bank0`` and ``u_bank4`` read under
100 ps at FF (94 pins, 54 to 94 ps), and each of them has over 490 ps of setup
slack at SS.

Fix (``cc897eb``, ``0e3aa41``): partition inputs get 100 ps of hold margin at
FF in the hold stage (30 ps at SS, where they read over 150 ps). The first
start stopped in the FF session: the 100 ps search met an output port
(``axi_arready``), which the margin procedure took for a cell pin; ports now
take the common margin.

Hold stage
----------

==========================================  ==========================================================
Session                                     Result
==========================================  ==========================================================
partition outputs, slew repair              as T22: 193 output nets buffered; 446 slew violations,
                                            66 long wires, 135 cells resized, 527 buffers in 370 nets
hold, SS, functional                        6 buffers on 5 pins
hold, FF, functional                        1,429 buffers on 1,151 pins (T22: 1,228); 20
                                            ``u_d2d_rx.flit[*]/D`` pins left for want of setup room,
                                            worst -1.89 ps
hold, SS, shift                             89 buffers on 33 pins
hold, FF, shift                             89 buffers on 45 pins; worst +5.01 ps
inputs and global routing                   143 partition input pins got a buffer beside them (T22:
                                            64, the rest stand after the new hold buffers); routed
                                            again with no overflow
==========================================  ==========================================================

After the stage's global routing, with both corners and the flow SDC: setup
-79.2 ps at SS (TNS -2,533 ps), hold +2.21 ps, and ``u_bank4/scan_in[0]`` at
25.2 ps against its 25 ps (as in T20 to T22). Read again at FF alone with
global-route parasitics, the partition inputs of ``u_bank0`` and ``u_bank4``
are at +86.9 ps or more (``req_tag[17]``), ``u_bank0/req_busy[7]`` at +122.8
ps behind six hold buffers.

Detailed routing and the routed repair
--------------------------------------

Detailed routing ran on ten threads with the partition's ECO finished; its
passes left 16,270, 2,079, 951, 30 and 0 violations, so it ended after its
fifth pass, and the route check passed.

The routed repair of ``0e3aa41`` then read setup at SS at -19.89 ps, swapped
763 drivers to faster flavours (7 kept theirs for hold room) and left setup
at +15.06 ps; hold at FF read -5.10 ps in both modes.

Sign-off of the first final layout (``0e3aa41``)
------------------------------------------------

Whole ``signoff run signoff/aphidel_hs.toml --record -j 11``, 40 minutes::

    SIGNOFF FAIL aphidel_hs (not signed off): 26 passed; failed: clocks, electrical; open: slack

* ``clocks`` and ``electrical`` failed only on their pending rows: nothing
  failed under them. Port skew is 44.2 ps at SS, 44.9 ps at TT and 45.1 ps at
  FF against 50 ps (``u_d2d_rx.flit[250]``, 0 of 1,363 port registers over;
  T21: 57.3 ps at FF), and no pin is over its slew or capacitance limit (the
  worst ``u_bank6/scan_in[0]`` at 24.3 ps against its 25 ps). The two rows
  were taken off.
* ``slack``: setup +15.06 ps at SS in the functional mode
  (``u_d2d_tx.queue_count[4]`` to ``u_d2d_tx.data_flit[33]``), the flow's
  figure to the hundredth of a ps; hold -5.10 ps at FF in both modes on 5
  endpoints, ``u_retry_queue.head_set[5]`` into ``u_issue_stage.issue_set[5]``
  and mesh inputs into ``u_mesh_ingress.skid``; hold at SS +18.8 ps, at TT
  +14.5 ps. No partition input is among the misses.
* ``drc`` passed (258 rules, the GDS's wires and cells equal to the database).

Flat timing on this layout (own check, after the change of ``1e3aa19``, see
below): functional setup +14.2 ps at SS and hold -5.1 ps at FF (the same
head path), shift +86.4 / +35.5 ps at SS and +365.1 / +5.1 ps at FF.

Hold by flavour on the routed database
--------------------------------------

The misses are head paths of a few cells each. The routed hold sessions that
add buffers stay out of the flow (their detailed route passes over the whole
die), so the routed repair now gives a slower flavour to the drivers on paths
under 2 ps of hold slack at FF (SLVT to LVT, LVT to RVT), where the driver
keeps 25 ps of setup slack at SS after the setup swaps; each swap takes 10 ps
from that driver's room (``eco_hold_swap.tcl``, ``0b06945``). Run as the
repair's own sessions on T23's routed database::

    ECO: hold at FAST in func mode before the hold swaps
    worst slack min -5.10
    ECO: 38 cells swapped to a slower flavour for hold at FAST in func mode
    ECO: 2 drivers kept their flavour for setup room: _58479_/Y _58483_/Y
    worst slack min 2.77
    ECO: hold at FAST in shift mode before the hold swaps
    worst slack min 3.09
    ECO: after the hold swaps, at SLOW in func mode
    worst slack max 7.80
    ECO: no cell added or moved, the routing stands

Sign-off of the final layout (``0b06945``)
------------------------------------------

The repair of ``0b06945`` was run as the ``eco`` stage (its sessions gave the
figures above to the hundredth of a ps), then the final stage; both ran by
``make aphidel_hs-final`` in a second checkout of ``0b06945`` on a copy of the
build folder, while the first layout's sign-off read the original, and their
results were copied back, after which ``make aphidel_hs-final`` found every
stage up to date. Then the whole
``signoff run signoff/aphidel_hs.toml --record -j 12`` on that layout, with
the pending rows of ``clocks``, ``electrical`` and ``slack`` taken off,
took 33 minutes::

    PASS  electrical   13 of 13 items passed, 309 s
    PASS  slack        36 of 36 items passed, 311 s
    PASS  clocks       13 of 13 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 1974 s
    SIGNOFF PASS aphidel_hs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ================================================================
Item                        Sign-off's figure
==========================  ================================================================
setup, func, SS             +7.80 ps, ``u_retry_queue.head_set[0]`` to ``u_issue_stage.head_go``
hold, func, FF              +2.77 ps, ``d2d_rx_flit[246]`` to ``u_d2d_rx.flit[246]``
hold, shift, FF             +1.09 ps, ``axi_bready`` to ``u_cfg_regs.axi_awready``
hold at SS and TT           +18.8 and +14.5 ps
port skew, clk              44.2 ps at SS, 44.9 at TT, 45.1 at FF (at most 50)
slew                        0 pins over; worst ``u_bank6/scan_in[0]``, 24.3 ps at SS
                            against its 25 ps
IR drop                     VDD 1.74% (12.2 mV at ``u_bank0``), VSS 1.30%, at most 2%
drc                         258 rules, no marker; the GDS's wires and cells equal the database
power, TT, workload         446.8 mW (estimate: the SRAM model is typical only)
==========================  ================================================================

The partition's whole sign-off in the same session (P12's flow, built anew)
gave SIGNOFF PASS with P12's figures. Both levels are signed off.

Own checks on it
----------------

Run as ``make signoff`` runs them (``scripts/signoff.sh``), on the final
layouts of both levels:

==========================  ================================================================
Check                       Result
==========================  ================================================================
``xcheck_reset``            pass, 668 cycles, 0 unknown or missing, 4 AXI reads
scan shift, partition       pass, 4 chains, 261 bits, 0 wrong
scan shift, top             pass, 32 chains, 2,390 bits, 0 wrong
flat timing, func, SS       pass, setup +7.8 ps, hold +18.8 ps
flat timing, func, FF       pass, setup +170.9 ps, hold +2.7 ps
flat timing, shift, SS      pass, setup +86.4 ps, hold +35.5 ps
flat timing, shift, FF      pass, setup +365.1 ps, hold +5.1 ps
``ir_sum``                  pass, 3.86 + 12.17 mV = 16.03 mV (2.54%), at most 18.9 mV
floorplan                   pass at both levels (17 checks at the top, 14 in the partition)
SLVT share                  pass, 3.6% of 60,811 cells at the top, 1.6% of 18,163 in the
                            partition
==========================  ================================================================

The flat figures agree with the top's sign-off to within 0.1 ps on the head
paths that bind (setup at SS, hold at FF in the functional mode). The paths
into the partitions beside the head, which T21's flat timing failed by
-23.1 ps, are not among the worst ten of any run.

Flat timing and the port budgets
--------------------------------

Flat timing failed T21 by -57.2 ps at SS on ``d2d_rx_valid`` into the
``d2d_rx`` flit registers, 31 ps worse than the top's sign-off on the same
path. The SDC counts each port budget from the register nearest the mean
clock arrival at the registers (``at_mean_arrival``). Timed as sign-off times
the top, with the partitions as their views, those are the top's own
registers; linked flat, the partitions' registers and SRAMs, whose clock comes
later, join the mean and move every budget. The flat check now lets the top
alone (linked with the partition's view of the corner and its own SPEF) choose
the reference registers (``scripts/port_reference.tcl``), then reads a copy of
the constraints in which each ``at_mean_arrival`` names its register; a call
that the mode does not reach becomes an error, so it can never count from the
flat mean unseen. On T23's first final layout, functional setup at SS read
-8.1 ps with the old script and +14.2 ps with the new one (the top's own
sign-off: +15.06 ps). With a missing partition view the check fails::

    FAIL flat_timing shift ff could not run: port reference: FAIL port_reference shift ff: missing /nonexistent/tag_bank_FF.lib

.. image:: images/aphidel_hs_routed_t23.png
   :width: 640
   :alt: routed top of run T23, the head at the left, the eight partitions in two rows with the spine channel between them, no router violation marker

Frozen for the kit-update ECO
-----------------------------

T23's final layout was frozen (``make aphidel_hs-eco-freeze``), and the ECO's
first two stages ran on it. The view stage, which holds the partition's ECO
LEF to the master in the frozen top's database, first failed on its one
clock pin::

    pin clk INPUT CLOCK {{M5 89664 85760 89688 86000}}
    pin clk INPUT SIGNAL {{M5 89664 85760 89688 86000}}
    FAIL check_view 1 of 114 items of tag_bank in .../build/eco/tag_bank/abstract/tag_bank.lef differ from .../build/eco/aphidel_hs/frozen/6_final.odb

The top's database holds that pin as ``CLOCK`` though every LEF it was read
from says ``SIGNAL``; the check now takes signal and clock as one class of use
(``1be4e50``), passed on both views, and still fails a view whose clock pin
shape is moved by 60 nm. The ``before`` stage then timed the frozen top on its
extraction with the scaled rules and the partition's ECO views, one corner and
mode a session (``reports/before.tsv``):

======  =====  ===========  ==================  ===========  ==============
Corner  Mode   Setup (ps)   Setup failing       Hold (ps)    Slew misses
======  =====  ===========  ==================  ===========  ==============
SS      func   -16.0        7 (TNS -53.1 ps)    +20.7        4
SS      shift  +270.8       0                   +20.7        4
TT      func   +117.0       0                   +14.2        0
TT      shift  +393.8       0                   +14.2        0
FF      func   +166.2       0                   +2.7         0
FF      shift  +478.0       0                   +1.3         0
======  =====  ===========  ==================  ===========  ==============

The worst setup path ends at ``u_result_merge.result_victim_tag[16]``, the
spine from the partitions to the result register that the estimate on T16
named (-36.7 ps there).

The swap stage started next (``6_1_swap.log``)::

    ECO: 1950 INVx1_ASAP7_75t_R replaced by INVx2_ASAP7_75t_R
    ECO: 756 AOI21x1_ASAP7_75t_R replaced by AOI22x1_ASAP7_75t_R
    ECO: 930 tie cells added
    ECO: 2933 cells resized, 930 added, 589 of the resized cells moved (at most 1.350 um), 7421 nets to route again

Its detailed route left 9,080 violations after its first pass, which took
20 minutes on ten threads (peak 36 GB), and had not ended its second when the
run was stopped, so the swap has no result. The repair, final and check stages
have not run.

What is left
------------

* The top is signed off with thin hold margins: +1.09 ps in shift mode at FF
  (``axi_bready``) and +2.77 ps in the functional mode (``d2d_rx`` flit
  inputs, which have no setup room for a buffer), and setup +7.8 ps at SS,
  short of the 15 ps reserve that the routed repair aims to keep for the kit
  update; the hold swaps took 7.3 ps of it.
* The partitions beside the head carry about 200 more hold buffers than T22
  (1,429 at FF); their routed slack is no longer among the worst, and how far
  it sits over zero was not read.
* The single ``make signoff`` from a clean checkout has not been run on this
  commit: its steps were run one by one on a build folder that started empty,
  with the flow of ``0b06945`` for every stage that produced the final layout.
* The top's kit-update ECO: from the frozen T23, setup at SS under the
  scaled rules is -16.0 ps and four pins are over their slew limit before
  any repair.
