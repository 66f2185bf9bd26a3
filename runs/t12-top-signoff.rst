Top T12: the whole sign-off run
===============================

The top's first whole ``signoff run``, on run T12's layout (record
``t12-top-route.rst``), after the partition's whole run on the same RTL:

::

    signoff run signoff/tag_bank.toml -j 4 --record      (P7, 31 minutes)
    signoff run signoff/aphidel_hs.toml -j 12 --record   (75 minutes)

Both ran on the RTL of ``9f26104``, the bench of ``c044c59`` and the top's
sign-off configuration of ``6a66bfb``. The layout, netlists and partition
views are T12's, unchanged: the RTL change of ``9f26104`` touches only an
assertion, and the partition's synthesised netlist came out byte-identical
from it (synthesis rerun and compared).

The partition gave SIGNOFF PASS (27 checks pass, 7 not applicable), as P6
did. The top's run gave SIGNOFF FAIL: 16 checks pass, 9 are open on their
pending rows, and 5 failed only because their pending rows had nothing left
to hold (gatesim, power, levels, goals, record: every other item of those
checks passed). Those rows are gone from ``signoff/pending`` since
``1e5ef70``.

Changes since the grouped checks of T12
---------------------------------------

* gatesim: every test had failed from the random starts at the first clock
  edge. Two causes, both before the reset had acted. The bench took a
  ``d2d_tx`` flit of the power-up state within the reset grace for traffic
  (``flit on d2d_tx without a credit``); it now judges the link from the
  reset grace on, before the first release (``c044c59``). The partition's
  assertion that the top never loads an occupied pending register fired on
  the partition's power-up state; it moved into ``rtl/tag_bank_checks.sv``,
  bound to ``tag_bank`` and started by the first reset (``9f26104``). A
  local run of the 11 tests on the synthesised netlist passed from three
  random starts and from all ones (44 runs), and a checker made to fire on
  any load without a drain failed the RTL bench at 335 ns.
* structure and crossings: the 16 constant and 28 unread ports are listed
  under ``[[allow]]`` with the interface's reasons, and the ``slice_id``
  strap is a static crossing (``6a66bfb``).

The checks
----------

============  =======  ===========================================================
Check         Verdict  Figure or reason
============  =======  ===========================================================
lock          PASS     2 of 2 items
design        PASS     14 of 14 items
bench         PASS     1000 requests per kcycle, forward latency 8, response 3
coverage      PASS     lines 100%, branches 99.7%
mutants       PASS     86.7% caught (control logic 95.0%); five survivors noted
gatesim       FAIL     22 of 22 items pass; the stale pending row failed
size          PASS     46,566 synthesised cells (42,900 logic)
structure     PASS     16 constant outputs and 28 unread inputs listed
crossings     PASS     40 crossings; the strap listed, not verified
equiv         OPEN     32 partition scan_in pins differ (stitched after synthesis)
rtl           OPEN     30 registers of ``u_mesh_ingress``'s wait lists, and the
                       32 scan_in pins
placement     PASS     4 of 4 items
macros        PASS     7 of 7 items
grid          PASS     7 of 7 items
routing       OPEN     2,997 rule violations, 31 of 35 items fail
power         FAIL     443.8 mW at TT on the workload (partitions 411.3 mW);
                       the stale pending row failed
ir            OPEN     5.84% on VDD, 5.78% on VSS (40.9 mV), at the partitions
drc           OPEN     266 violations in 350 of 1,748 windows
lvs           OPEN     132 shorts, one of them VDD to VSS
corners       PASS     11 of 11 items
parasitics    PASS     3 of 3 items
slack         OPEN     setup met in every mode and corner (+0.4 ps at SS);
                       hold func -7.3 ps SS, -23.4 ps FF; shift -55.1 ps SS
clocks        OPEN     clock-pin slew 63.6 ps at TT on 4 pins; skew 81 ps;
                       port registers within 35.6 ps of the mean
electrical    OPEN     117 pins over 320 ps at SS, worst 753 ps
sdc           PASS     20 of 20 items
constrained   PASS     19 of 19 items
exceptions    PASS     3 of 3 items
levels        FAIL     the partition's run says PASS (156,372 cells at both
                       levels); the stale pending row failed
goals         FAIL     die aspect 5.00 and the bench goals met; the stale
                       pending row failed
record        FAIL     19 figures written to ``runs/signoff.csv``; the stale
                       pending row failed
============  =======  ===========================================================

Not applicable: frozen, antenna (the kit has none), rebuilt, faults.

Excerpts
--------

drc (the deck ran on a sample of 350 of the die's 1,748 windows; 184,404
markers in 16 rules that stock blocks break too are not judged):

::

    fail rule/M4.S.2: 106 of 'Min. horizontal spacing between M4 : 40nm' at (137.19, 67.55) ...
    fail rule/V4.S.1-2-3: 44 of 'Min. spacing between V4 : 33nm' at (134.03, 64.79) ...
    fail rule/M5.S.2: 36 of 'Min. vertical spacing between M5 : 40nm' at (138.01, 65.02) ...
    fail rule/M4.S.1: 32 of 'Min. vertical spacing between M4 : 24nm' at (136.69, 62.40) ...
    fail rule/M4.AUX.3: 28 of 'M4 may not bend' at (131.05, 66.41) ...

186 of the 266 markers lie in the 20 x 20 um square of the head where
detailed routing stopped with most of its violations (x 120 to 140 um, y 60
to 80 um); the other 80, most of them V4 spacing, are spread between x 47
and 382 um.

ir (static, ideal supplies on the 148 M9 pin shapes of each net):

::

    fail drop/VDD: 5.8363 % (at most 2), 40.9 mV at u_bank3 (830.328, 42.477)
    fail drop/VSS: 5.7789 % (at most 2), 40.5 mV at u_bank2 (647.016, 42.093)

The voltage report lists each partition as one node, at its centre, and the
power check counts each with the 51.4 mW of its own run. The worst of the top's own cells is 18.6 mV down (2.7%), in
the spine beside ``u_bank0`` (``clk_tap_0``). Why the partitions' nodes drop
twice as far has not been traced; the partition's own drop is 3.33 mV
(0.48%, P7).

rtl: synthesis mapped ``u_mesh_ingress``'s ``wait_id`` (8 words of 12 bits)
and ``wait_slot`` (8 of 3) as memories, into registers named after words 0
and 1 (``wait_id[0][0]`` to ``wait_id[0][47]``, ``wait_id[1][0]`` to
``wait_id[1][47]``), so the check pairs their bits with the wrong words. It
proved all 686 outputs and the clocks and resets of all 13,818 matched
registers; the 30 registers are not proved either way.

Own checks on the same layout
-----------------------------

* Flat timing, corrected (``da47b78``): the script had read each SPEF with
  ``-corner``, which kept only the last file's parasitics, so its earlier T12
  figures ran on pin capacitances alone. With all nine files read and every
  loaded driver checked for parasitics (2,033 drivers have none, none of
  them with a load):

  =====  ======  =========  ========
  Mode   Corner  Setup ps   Hold ps
  =====  ======  =========  ========
  func   SS      -65.3      +5.0
  func   FF      +138.3     -19.3
  shift  SS      +55.3      +17.4
  shift  FF      +340.7     -16.8
  =====  ======  =========  ========

  The setup misses run from the bank-7 reset copy into ``u_bank7/rst_q``
  and from ``u_issue_stage`` into the partitions' input registers, over the
  nets that the electrical check finds slow; the hold misses at FF run from
  top registers into partition registers, which sign-off, timing the
  partitions by their views, does not see.
* Summed IR drop (``scripts/ir_sum.py``): 3.33 + 40.85 = 44.19 mV, 7.01% of
  0.63 V against 3%. The script had read only plain numbers and found none in
  this report's check figures; it reads both since ``1e5ef70``.

Picture of the layout: ``images/aphidel_hs_routed_t12.png`` (record
``t12-top-route.rst``).

Next
----

The slew misses come from routes that no repair saw: the hold stage routes
every net again after its buffers. From ``7cce8d3`` that stage repairs slew
with a 30% margin and routes again; on T12's repaired global route (run
T13, before detailed routing) it put 360 buffers on 189 nets and left no pin
over the limit with global-route parasitics, with setup -47.2 ps (TNS
-4,118 ps) against -51.6 ps (-1,161 ps), both corners loaded.
