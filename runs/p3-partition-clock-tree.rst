Partition P3 and P4: the SRAM clock branch
==========================================

P3 built the partition's clock tree with the stock settings. Setup fell to
-152 ps before repair and hold to -51 ps. The tree builder treats the eight
SRAM clock pins and the sixteen pseudo-LRU clock gates as macro sinks:

::

    Clock net "clk" for macros has 24 sinks
    SRAM clock 298 ps against 242 ps at select_match[6]        cycle 4: -49 ps
    scan_en -> u_plru.g_group[3].u_gate.u_icg/SE               -155 ps

It balanced the SRAMs against the registers with four delay buffers in front
of each SRAM, which took 56 ps from cycle 4, the SRAM-to-compare path. The
late SRAM clock is the wrong way round for this design: cycle 4 starts at the
SRAM clock, while the cycle before it ends at the SRAM inputs, which have
slack to spare.

P4 takes the SRAM clock pins off the tree (``flow/tag_bank/clock.tcl``) and
drives them from the clock port through a root buffer and one buffer per
channel (``flow/tag_bank/cts.tcl``). At the slow corner the SRAMs see the
clock at 139 ps, the registers at 251 ps and the pseudo-LRU flops at 265 ps,
so cycle 4 gains about 112 ps. 1,657 hold buffers went in after the tree,
mostly on scan paths at the 15 ps hold margin.

=====  ==============  =========  =========  ==========  ========
Run    Stage           WNS (ps)   TNS (ps)   Hold (ps)   Overflow
=====  ==============  =========  =========  ==========  ========
P3     clock tree      -152       -83,801    -51         n/a
P4     clock tree      +9.1       0          +11.8       n/a
P4     global route    +0.5       0          +15.0       0
=====  ==============  =========  =========  ==========  ========

Global route used 19% of the resources with no overflow:
``Total 1392783 264682 19.00% 0 / 0 / 0``. Its repair took -49.5 ps
(``select_plru_victim[0]``) to +0.5 ps with 80 resizes and 3 buffers.

Open: ``scan_en`` is given the shift period in the flow constraints, which is
a multicycle inside one clock and needs a proof or an assertion, or to be
replaced by the constant value that sign-off holds.
