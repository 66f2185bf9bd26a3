T24 to T26: the top laid out again for the ports around the resets
=====================================================================

The ports of the top now follow both resets from their assertion: the mesh
and d2d readies and valids are gated by the core reset synchronizer's
output, the AXI readies and valids by the configuration synchronizer's and
by a synchronizer of ``rst_n`` on ``cfg_clk``, and the transmit credits are
counted from the first cycle after the release of ``rst_n``. The partition's
RTL did not change. The build machine was new, so both levels were built
from an empty build folder.

Partition
---------

``make tag_bank-abstract`` rebuilt P12 in 40 minutes (four threads, eight
for detailed routing and fill). Its own checks passed on the rebuilt layout
with P12's figures::

    pass scan_shift tag_bank 4 chains, 261 bits checked, 0 wrong
    14 checks, 0 failed
    pass SLVT share 1.6% of 18163 cells, at most 25%

Its whole ``signoff run signoff/tag_bank.toml --record -j 3``, with the
testbench of ``cf42349``, took 34 minutes::

    SIGNOFF PASS tag_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with P12's figures (setup +60.4 ps, hold +9.6 ps); only the power on the
workload moved, from 51.53 to 51.52 mW, with the new testbench's activity.

T24: the reset gates at the port budgets
----------------------------------------

The first layout of the gated ports, in the form that ``49fa17e`` then
changed (the AXI readies gated by the head's synchronizer, no SDC lines),
stopped in placement repair at -237.9 ps on ``axi_awready``. Two
paths met there, read on the global placement with placement parasitics::

    Startpoint: rst_n (input port)          Endpoint: axi_awready
      1000.00   max_delay
      -900.00   output external delay          slack -467.61 (VIOLATED)
    Startpoint: u_reset_sync.u_second       Endpoint: axi_awready (cfg_clk)
      1131.30 v u_reset_sync.u_second/QN       slack -640.77 (VIOLATED)

The reset ports' bound of one core cycle counted the port's own output
budget (900 ps for AXI), which left 100 ps for the assertion to cross the
die. The release of the head's synchronizer is a clk path into a cfg_clk
port budget of 100 ps as well. The fix, in the same commit: the bound to
the gated ports counts after their budget, the AXI readies take a
synchronizer of their own on ``cfg_clk`` beside the ports, and the head's
synchronizer release to the mesh and d2d gates is cut, with assertions in
the RTL that the flops behind the gates are low at every release (seen to
fail on a bad input, ``runs/own-checks.rst``). On the same placement the
mesh and d2d gates then met with 299 and 222 ps to spare.

T25: a reset shorter than a cycle
---------------------------------

T25 ran on ``e26144a`` through its hold stage, with no overflow after the
stage's global routing and the flow's hold at +1.8 ps, and was stopped in
detailed routing when the bench's new reset cases failed the RTL's own
assertion that the banks' results follow the head's record. A pulse of
``rst_n`` with no rising edge inside leaves the synchronizer asserted at two
edges only, and a bank, which takes the reset a cycle after the head, then
returns a result for a lookup that the head has dropped. The older RTL does
the same. ``cf42349`` holds every copy of the core reset one edge longer.

T25's placement and global routing also stood at -257 ps and -587 ps on
``axi_awready`` from ``test_mode`` through the reset bypass. ``test_mode``
is held by case analysis in both sign-off modes, so the path is timed in
neither; the flow leaves it free for hold repair, and ``cf42349`` cuts its
setup to the gated ports in the flow SDC alone.

T26
---

T26 lays out ``cf42349`` from synthesis on eight threads (ten for detailed
routing). Placement repair ended at +0.13 ps with the flow SDC. After the
hold stage (1,433 hold buffers on 936 pins at FF in the functional mode
and 845 on 671 pins in shift, 192 partition output nets with a repeater,
144 partition inputs with a buffer beside them), its global routing had no
overflow, and the
flow read setup -186.4 ps (TNS -6,604 ps) and hold +5.8 ps over both
corners. Timed in the functional mode alone at SS on that database with
global-route parasitics, the worst path is the spine to ``u_bank7``'s
``req_set[0]`` at -87.8 ps. T23 stood at -79.2 ps at the same stage and met
setup after routing and its routed repair. Detailed routing started 1 hour
30 minutes after synthesis.

Detailed routing took 1 hour 2 minutes on ten threads (peak 37.6 GB) and
ended clean on its fifth pass (15,963, 1,983, 1,002, 11 and 0 violations).
The routed repair read setup -31.6 ps at SS in the functional mode on the
extracted parasitics, swapped 478 cells to a faster flavour and no cell for
hold, and left the routing as it stood (setup +15.7 ps, hold +3.3 ps at FF).
The whole run from synthesis to GDS took 2 hours 49 minutes.

Sign-off
~~~~~~~~

``signoff run signoff/aphidel_hs.toml --record -j 10``, 43 minutes::

    setup/func/SS  0.015731 ns, u_bank3/rsp_victim_tag[20] to u_result_merge.result_victim_tag[20]$_DFF_P_/D
    hold/func/FF   0.003319 ns, u_mesh_ingress.g_slot[0].g_beat[0].stored[0]$_DFF_P_/QN to
                   u_mesh_ingress.g_slot[6].g_beat[1].stored[32]$_DFF_P_/SI
    port_skew/func/SS/clk 0.020515 ns (at most 0.05); 0 of 1364 port registers over
    drop/VDD 1.7394 % (at most 2)
    SIGNOFF PASS aphidel_hs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on the same layout, two threads each, beside the sign-off run:

=========================  ==================================================
Check                      Result
=========================  ==================================================
four-state                 670 cycles, no unknown control output
scan shift                 32 chains, 2,357 bits checked, 0 wrong
flat timing, func          SS setup +10.7 ps, hold +13.3 ps; FF hold +3.3 ps;
                           75,239 endpoints, none untimed
flat timing, shift         SS setup +88.9 ps, hold +13.3 ps; FF hold +3.3 ps;
                           110,300 endpoints, none untimed
floorplan                  17 checks, 0 failed
SLVT                       3.4% of 60,341 cells
summed IR drop             partition 3.88 mV + top 12.18 mV = 16.06 mV (2.55%)
=========================  ==================================================

The top's Liberty views, written from T26's final database with the views
SDC of ``d74af34``, pass the hand-off's arc check at SS, TT and FF (1,384
signal pins with their arcs, 28 unread inputs and 16 tied outputs without).
``make handoff`` itself was not run, since it also waits for the kit-update
ECO of the top.

========================  ==================  ===============
Figure                    T23 (RTL before)    T26
========================  ==================  ===============
setup at SS               +7.8 ps             +15.7 ps
hold, worst corner        +1.1 ps             +3.3 ps
port skew, clk            45.1 ps             20.5 ps
top cell area             10,914 um2          10,889 um2
power on the workload     446.8 mW            446.3 mW
========================  ==================  ===============

Not done on T26: the kit-update ECO of either level, and ``make signoff``
as one command (its steps were run one by one on this build folder).

