Partition P6: setup reserve, scan output buffers and the whole sign-off run
===========================================================================

The whole ``signoff run`` of P5 passed 25 checks and failed three. The
mutants check was short of its bar at the partition level (24 of 30), which
better testbench runs answered. The record check had no row yet. The
electrical check found the scan outputs driven straight from flops:

::

    fail port_buffers: 4 ports meet logic with no buffer or pad between:
      scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Port buffering passes a port that the RTL ties low, and the scan stitch then
connected the last flop of each chain straight to it. The stitch now puts a
buffer of the same kind as the other port buffers at the chain's end. P6 also
repairs setup to 50 ps from the clock tree on, the share of the period that
the plan keeps for the kit update. That took 69 threshold-voltage swaps and
18 buffers after the tree.

=====================  =========  ========  ==========  ==================  =====
Stage                  WNS (ps)   TNS (ps)  Hold (ps)   Overflow / DRC      SLVT
=====================  =========  ========  ==========  ==================  =====
place (ideal clocks)   -0.4       -0.4      --          --                  --
clock tree             +50.2      0         +15.0       --                  --
global route           +50.8      0         +14.8       0 (19.0% used)      --
routed, extracted      +55.8      0         +11.2       0 DRC               1.6%
final                  +55.8      0         +10.8       0 DRC               1.6%
=====================  =========  ========  ==========  ==================  =====

The router cleared ``5037 / 554 / 239 / 5 / 0`` violations in 44 minutes. The
final partition has 18,396 cells and 2,112 taps, 8,313 um2 with the SRAMs.

The ECO stage mends misses on the routed database by threshold-voltage swaps
alone, which keep every footprint and wire: a faster flavour on failing setup
paths, a slower one on failing hold paths where setup stays above 50 ps. It
had nothing to do on P6. Tried on a copy of the P5 database with targets of
30 ps setup and 15 ps hold, it swapped 116 cells faster and 106 slower, and a
fresh session read +31.3 ps setup and +15.0 ps hold. The resizer's own repair
can't be used on the routed database here: with incremental global routing
it stops with ``RSZ-0074 Failed to build tree from global routes``, and
without it it crashed.

The whole sign-off run of P6 (``signoff run signoff/tag_bank.toml``):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: ... power_mw=51.474 setup_slack_ns=0.055816 hold_slack_ns=0.011176
    SIGNOFF FAIL tag_bank (not signed off): 27 passed; failed: record

Every check but the record passed. The record needs ``runs/signoff.csv``,
which a run with ``--record`` writes. That run was made next, on the same
database with the RTL of commit ``6323b33``, and signed the partition off:

::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tag_bank: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

The SRAM timing and power rest on the typical-only model, so those figures
are estimates. Static IR drop is 0.48% of the supply on VDD and 0.45% on VSS,
against the partition's share of 1%. Power on the workload run is 51.5 mW.

.. image:: images/tag_bank_routed.png
   :width: 640
   :alt: routed partition
