Top T3 and T4: placement and its repair
=======================================

T3 placed the top on the partition's pre-tree views. After repair it was
358 ps short at the slow corner, with 3,830 failing endpoints. Three causes
stood out in the paths:

::

    u_bank3/slice_id[0]: wire24990/Y (BUFx24) 130 fF, slew 3147 ps,
      1045 ps of wire to u_bank3                              slack -241 ps
    10,000 of 11,388 failing endpoints before repair: SE pins of scan flops
    u_cfg_regs.decode_count, u_forward_table.entries_in_use: ripple FA/HA
      chains                                                  -276, -226 ps

The spine nets were not buffered at all, because the partition's views carry
no slew limit on their pins and nothing else limits the far-end slew. The
flow SDC now sets the kit's limit of 320 ps on the design. ``scan_en`` was
timed at 1 GHz in the flow, while sign-off holds it at 0 in ``func`` and times
it at 10 ns in ``shift``. In the flow it now gets the shift timing, as a
multicycle of 10 towards ``clk`` and 5 towards ``cfg_clk``. The counters were
mapped as ripple adders, and synthesis now leaves adders to ABC, which made
the netlist 270 cells smaller. Three wide selects (the d2d flit, the receive
buffer head and the issue decision) got chains of 10 to 20 repair buffers.
The first two were since moved to flops in the RTL.

T4 took all three flow fixes and the partition's views from its routed
database. Placement then came within 1 ps of the period.

====================================  ==================  ==================
Figure (SS, ideal clocks)             T3                  T4
====================================  ==================  ==================
setup WNS / TNS                       -358 ps / -428 ns   -1.0 ps / -5.1 ps
failing endpoints, before / after     11,388 / 3,830      1,188 / 2
repair
hold WNS at FF, before the tree       +0.5 ps             +0.45 ps
top cells, of which buffers           52,755 / 7,022      52,596 / 6,903
cell area, share of the head          9,298 um2, 26.5%    9,335 um2, 26.6%
LVT / RVT / SLVT                      39.9 / 57.6 / 2.5%  40.2 / 57.0 / 2.8%
====================================  ==================  ==================

Along the spine, requests reach ``u_bank0`` at 232 ps (+694 ps) and
``u_bank3`` at 712 ps (+215 ps), and results from ``u_bank3`` reach the
result register at 770 to 801 ps (+141 to +172 ps). The partition views are
estimates until the partition's own tree is in them, and the SRAM arcs rest
on the typical-only model. ``signoff run --early`` on the placed database
passed lock, placement (taps), exceptions, constrained and sdc.

T4 was run on the RTL before the ``d2d_tx``, ``d2d_rx`` and ``mesh_ingress``
changes of the same evening, which shorten three of the paths above. The top
has not been placed again since.

Open: the flow-mode multicycle on ``scan_en`` rests on the scan protocol
(``scan_en`` changes only between loads), which no assertion checks yet. The
top has no clock tree or routing.

.. image:: images/aphidel_hs_placed.png
   :width: 640
   :alt: placed top level, partitions in blue, head logic in green and amber
