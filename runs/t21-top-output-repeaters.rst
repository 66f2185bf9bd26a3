T21: partition outputs with a repeater halfway, and the routed top
===================================================================

T21 starts from T20's global-route database (the stages up to global routing
did not change) with the hold stage of commit ``a1314d4`` and the routed
repair of ``6bbfa13``. Figures in this record are the flow's own, with the
parasitics named, unless they are said to be sign-off's.

First start: the 150 um rule alone
----------------------------------

The first start ran the hold stage of ``04dd1e2``, in which a partition
output gets a BUFx4f beside its pin when a load reads over 240 ps or the net
spans more than 150 um. It buffered 188 of the output nets, and after the
stage's last global routing six cell pins still read over the 320 ps limit
(``_47665_/A`` 385.6 ps, ``_47609_/A`` 378.3 ps, ``_47677_/A`` 346.4 ps,
``_54889_/A`` 337.1 ps, ``_47626_/C`` 326.1 ps, ``_47612_/C`` 324.5 ps), with
setup at -73.8 ps at SS. Each is an OR4 or OR5 input that placement put in the spine channel between
the rows of partitions (y = 89 to 95 um), at the end of a net from one of
those buffers, about 170 to 185 um long.

The route guides of those nets show the cause: global routing ran the worst
about 186 um on M2 (``out_u_bank4_rsp_victim_dirty_0_net``: M2 188 um,
``out_u_bank2_rsp_victim_tag_19_net``: M2 170 um), while nets of the same span
that it put on M6 read 155 ps or less. On the stage's slow-corner parasitics,
swapping the driver for a larger buffer took ``_47677_/A`` only from 375 ps
(``BUFx4f_L``) to 339 ps (``BUFx16f_SL``): the wire's own resistance sets the
edge. Detailed routing of the first start was stopped in its first pass.

The fix: a repeater halfway
---------------------------

An output net that spans more than 150 um now also gets a second BUFx4f
halfway between the first and the centre of its loads, moved out of any
partition that the point falls in (``midpoint`` in
``flow/aphidel_hs/partition_buffers.tcl``). Each half of the wire then
carries a quarter of the whole wire's delay.

Hold stage, by session
----------------------

Each line is the flow's own figure with global-route parasitics, one corner a
session with the sign-off SDCs (``5_1_hold_*.log``).

==========================================  ==========================================================
Session                                     Result
==========================================  ==========================================================
partition outputs (``partition_outputs``)   188 output nets buffered, 187 of them with a repeater
                                            halfway (``FLW-0911``); legalized within 3.6 um
slew repair (``hold_parasitics``)           445 pins over the limit with the 30% margin (T20: 559);
                                            134 cells resized, 472 buffers in 318 nets; afterwards
                                            setup -105.1 ps, two cell pins over 320 ps
                                            (``u_d2d_tx.d2d_tx_flit[353]/SI`` 406.5 ps,
                                            ``u_result_merge.result_victim_tag[0]/D`` 364.3 ps) and
                                            partition inputs up to 34.9 ps against their 25 ps
hold, SS, functional                        5 buffers on 5 pins
hold, FF, functional                        1,122 buffers on 1,015 pins, 235 of them on a branch pin;
                                            13 pins left under the 5 ps margin, worst +1.14 ps
hold, SS, shift                             70 buffers on 33 pins
hold, FF, shift                             38 buffers on 34 pins
inputs and global routing (``hold_route``)  65 partition input pins got a buffer beside them
                                            (``FLW-0912``); ``u_d2d_rx.buffer[1007]`` moved 0.702 um
                                            clear of the grid's via stacks; routed again with no
                                            overflow
==========================================  ==========================================================

After the stage's global routing, with its parasitics: setup -76.8 ps at SS
(TNS -4,005 ps), hold +4.07 ps at FF, no cell pin over 320 ps, and two
partition inputs just over their limit (``u_bank4/scan_in[0]`` 25.3 ps,
``u_bank5/scan_in[0]`` 25.2 ps, as in T20). The routed repair now gives the
driver of any data pin over its slew limit the SLVT flavour, which moves no
wire (``6bbfa13``).

Detailed routing
----------------

Detailed routing ran on ten threads. Its first pass took 42 minutes and left
16,508 violations (T20: 16,190; peak 34.0 GB). For part of that pass the
partition's kit-update ECO routed on two threads beside it, at the lowest
priority.
Its five passes (iterations 0 to 4) left 16,508, 1,729, 866, 28 and 0
violations in 2 hours 12 minutes (peak 37.5 GB): T21 is the second top run
whose detailed routing ended clean (after T16), and ``do-route-check``
passed.

Routed repair
-------------

The routed repair times the routed database as sign-off does (SS alone, the
functional SDC, the extracted parasitics, ``6_1_eco_eco.log``)::

    ECO: setup at SLOW in func mode before repair
    tns max -744.78
    worst slack max -65.73
    worst slack min 10.28
    ECO: 706 cells swapped to a faster flavour
    ECO: 2 drivers of pins over their slew limit swapped to SLVT
    ECO: no cell added or moved, the routing stands

Extraction read setup 11 ps better than the hold stage's global routing
(-65.7 against -76.8 ps), where earlier runs gained 20 to 45 ps. The Vt swaps
took setup to -26.65 ps (``u_d2d_rx.flit[7]/D``) and stopped there: every
cell of that path after the input buffer was already SLVT. One slew pin was
left, ``wire24988/A`` at 338.9 ps.

Sign-off
--------

``signoff run signoff/aphidel_hs.toml --record -j 12`` on the final layout
(1 hour 6 minutes) ended::

    SIGNOFF FAIL aphidel_hs (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Layout checks passed: ``routing``, ``drc`` (the deck on 350 of the 1,748
windows), ``lvs``, ``grid``, ``placement``, ``macros``, and ``ir`` (1.74%,
12.2 mV, on VDD); so did function (``bench``, ``gatesim``, ``coverage``,
``mutants``, ``rtl``, ``equiv``, ``crossings``), ``power`` (446.7 mW, an
estimate resting on the SRAM model) and ``goals``. ``clocks`` failed on port
skew, a class that T16 met and that had no pending row, so it has one now:

* ``clocks``, 10 of 13 items: the ``clk`` port registers spread 52.1 ps at
  SS against 50 ps (28 of 1,363 over), 54.6 ps at TT (68) and 57.3 ps at FF
  (79); the latest is ``u_mesh_ingress.request_bank[0]`` at 779.6 ps against
  a mean of 727.5 ps at SS. The leaf behind it has not been read yet.

Two classes stand open on their pending rows:

* ``slack``, 32 of 36 items: setup in func at SS -26.6 ps (24 of 28,226
  endpoints, TNS -301.6 ps), ``d2d_rx_valid`` to ``u_d2d_rx.flit[7]/D``. The
  port's input delay counts 500 ps from the reference register
  (``u_forward_table.g_entry[10].tag[21]``, clock arrival 777 ps), and the
  ``flit`` registers are clocked at 681 ps, 96 ps before it; the data path is
  the enable tree of ``d2d_rx_valid`` (fanouts of 25 and 27 on BUFx16f and
  BUFx24 SLVT). Hold at FF in func -13.4 ps (19 endpoints, TNS -133.6 ps),
  ``u_issue_stage.issue_line[0]`` into ``u_bank4``'s and ``u_bank0``'s
  ``req_line`` inputs, the two partitions next to the head. Shift-mode hold
  -10.3 ps at TT (6 endpoints) and -14.9 ps at FF (56, TNS -341.2 ps), the
  worst ``axi_awvalid`` into ``u_cfg_regs.w_held``. T16 had hold at -16.6 ps
  on 231 endpoints and setup met.
* ``electrical``, 7 of 13 items: one pin over the 320 ps slew limit in every
  mode and corner, ``wire24988/A`` at 338.9 ps at SS (336 ps at TT and FF).
  Its net joins two BUFx16f wire buffers that global routing's repair put
  193 um apart (``wire24989`` at (172, 160) um, ``wire24988`` at (302, 96)
  um); a slew that hardly changes with the corner is set by the wire. No
  partition output net is over the limit any more (T16: 8 pins, worst 406
  ps).

Own checks
----------

Run on T21's final netlists and SPEFs, as ``make signoff`` runs them:

==========================  ================================================================
Check                       Result
==========================  ================================================================
``xcheck_reset``            pass
``scan_shift aphidel_hs``   pass
flat timing, func, SS       FAIL: setup -57.2 ps (TNS -1,816 ps), d2d_rx_valid into
                            ``u_d2d_rx.flit[*]``, as at sign-off but 31 ps worse; hold +10.3 ps
flat timing, func, FF       FAIL: hold -23.1 ps, ``u_issue_stage.issue_line[0]`` into
                            ``u_bank4/in_line[0]``, the class of sign-off's -13.4 ps, read
                            through the partition's input buffer to its register; setup
                            +52.4 ps
flat timing, shift, SS      pass: setup +128.0 ps, hold +37.0 ps
flat timing, shift, FF      FAIL: hold -23.1 ps, the same path as in func; setup +376.0 ps
``ir_sum``                  pass: P12's 3.86 mV and T21's 12.17 mV, 16.03 mV (2.54%) against
                            18.9 mV
floorplan                   pass, 17 checks, 32 of 32 scan outputs driven by a chain
SLVT share                  pass, 3.8% of 60,286 cells (T16: 2.9%)
==========================  ================================================================

.. image:: images/aphidel_hs_routed_t21.png
   :width: 640
   :alt: routed top of run T21, the head at the left, the eight partitions in two rows with the spine channel between them, no router violation marker

What is left, by cause
----------------------

* The ``d2d_rx`` input registers: the port budget counts from a reference
  register that is clocked about 96 ps after them. Their clock, or the
  reference, is the next fix; flavour swaps have nothing left on the path.
* Hold from ``u_issue_stage`` into the two partitions next to the head, and
  from AXI inputs into ``u_cfg_regs`` in shift mode: the hold stage's margins
  (5 ps at global routing) did not cover what routing changed on these pins,
  and the routed hold sessions stay out of the flow.
* One wire-buffer net of 193 um from the slow global-route repair.
* Port skew of the ``clk`` port registers, 2 to 7 ps over its 50 ps.

These need the hold stage or the clock tree again, and a run of about four
hours from the hold stage, which did not fit in the session after T21's
sign-off.
