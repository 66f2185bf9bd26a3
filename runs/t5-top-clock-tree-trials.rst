Top T5: first clock tree trials
===============================

T5 took the placed top of T4 into the clock tree stage. None of the trials
gave a tree worth routing, and their flow changes are not part of the
committed flow. This record keeps what they showed.

The stock tree, with the partitions as sinks, roots at ``clk`` on the head's
south edge. It splits the eight partitions and the 194 clock gates (202
"macro" sinks) from 2,209 register clusters and balances the registers to the
partitions' insertion delay from their views (233 and 257 ps):

::

    partition clk pins   414 ps (u_bank0) to 665 ps (u_bank3)
    head flops           up to 978 ps, behind delay chains of 25 buffers
    setup skew           428 ps
    before repair        WNS -686 ps, hold -973 ps

The partitions' clock pins lie up to 740 um of wire from the clock port,
about 450 ps at the slow corner, and the partition adds about 250 ps inside.
Whatever builds the tree, the head's flops must therefore sit near 700 ps of
latency, and the spine paths to the far partitions see the rest as skew.

=======================================================  =============================
Trial                                                    Result
=======================================================  =============================
partitions off the tree (head alone)                     latency 193 to 427 ps, skew
                                                         234 ps from the gate branches
``-no_insertion_delay``                                  skew 327 ps
``-balance_levels``                                      no change
hand-placed spine trunk (BUFx24 every 90 um)             partition pins at about 490
                                                         ps; the tree builder rebuilt
                                                         it, skew 967 ps
=======================================================  =============================

Two faults of the setup were found. Clock tree legalization pushed every new
clock buffer out of the head, because new cells join no region; the fence has
to go once placement is legal. And the hold miss of -973 ps was not real:
with both corners in one session, OpenSTA gives the generated ``cfg_clk`` the
slow corner's source latency at the fast corner too (``clock cfg_clk ...
1448.6 clock source latency`` in a min path at corner fast, against 809 ps).
Repair and reports of the top must therefore run one corner a session, as
sign-off does, rather than leave ``cfg_clk`` untimed.

The scan chains that cross the spine take about 2 ns at the far partitions
(``u_bank3`` ``scan_out`` to ``scan_out[12]``: 1,764 ps with 17 wire
buffers). They carry data only in shift, as the interface specification now
states, so functional mode can leave them out with that as its reason and
shift times them at 10 ns.

Next: a tree whose head sits at the partitions' latency, built and repaired
one corner a session, then global route.
