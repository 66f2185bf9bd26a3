Top T6: placement on the current RTL and the first clock tree
============================================================

T6 placed the top again on the RTL of ``9fa4bca`` with the flow of
``932f0cf`` and built the clock tree that this flow now uses: the stock tree
for the head alone, a hand-placed trunk of BUFx24 along the spine for the
eight partitions, and a common delay chain ahead of the head's tree that puts
the head's registers at the partitions' latency. The tree stage loads the slow
corner alone, and hold at the fast corner gets a session of its own.

Placement came within half a picosecond of the period with ideal clocks.

====================================  ====================
Figure (SS, ideal clocks)             T6 placement
====================================  ====================
setup WNS / TNS                       -0.4 ps / -0.6 ps
hold WNS at FF, before the tree       +0.6 ps
top cells, of which buffers           48,667 / 6,870
cell area, share of the head          9,198 um2, 26.2%
LVT / RVT / SLVT                      42.7 / 55.7 / 1.6%
====================================  ====================

The tree itself was balanced. Partition clock pins sat at 543 to 546 ps, the
partition adds 241 ps inside (its slow view), and the head's 13,535 registers
lay between 740 and 830 ps after 16 delay buffers of 26 ps, except for the 56
registers behind the ``cfg_clk`` gate:

::

    u_cfg_regs.u_cfg_clock_gate.u_icg      n=  56 mean 1171.3 min 1168.8 max 1173.5
    CLK <- delaybuf_20_clk <- ... <- delaybuf_6_clk <- delaybuf_21_clk <- clkbuf_leaf_48_clk

The tree builder had put 16 delay buffers in front of that gate. A step after
the tree (``gate_delay.tcl``) now takes out one delay buffer for each 26 ps
by which a gate's registers are later than the head's mean; on T6 it took out
14 and left no gate more than 32 ps late.

Before repair, the paths that missed by more than 20 ps fell into a few
groups, of which three need the RTL:

=============================================================  ======  =========
Startpoint to endpoint                                         Count   Worst ps
=============================================================  ======  =========
``d2d_rx_valid`` to the receive buffer's clock gate enables    8       -303
``bank_reset[0]`` to ``u_bank3``/``u_bank7`` ``rst``           2       -224
``mesh_rsp_ready`` to the payload's clock gate enable          1       -179
``d2d_rx_valid`` to the buffer pointers and credits            13      -159
``u_mesh_ingress.beat_last`` to the beat clock gates           14      -93
``cfg_clk`` registers to the error counters                    11      -79
=============================================================  ======  =========

Synthesis had merged the nine copies of the core reset (``rst`` and the eight
``bank_reset`` bits) into one flop, so the far partitions' reset ran through
the head's reset tree and arrived 224 ps late. The two enable paths start at
ports whose budgets leave 500 and 600 ps, and end at clock gates that see
the clock 230 ps before their registers. The RTL of ``157d6ed`` makes the bank
copies library flops, registers every ``d2d_rx`` flit at the port (response
latency 3 cycles, limit 5) and gives the payload register one gate for each
32 bits. The other groups are left to repair.

The first repair attempt ran 1,260 iterations on ``u_bank7/rst`` without
progress and was stopped. Nothing of T6 beyond placement was kept.
