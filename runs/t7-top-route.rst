Top T7: clock tree, routing and the first whole sign-off run
============================================================

T7 placed the top on the RTL of ``157d6ed`` (bank reset copies, the
``d2d_rx`` input register, payload gates by slice) and took it through the
clock tree, routing and GDS with the flow of ``6460329``.

Placement
---------

====================================  ====================
Figure (SS, ideal clocks)             T7 placement
====================================  ====================
setup WNS / TNS                       +0.3 ps / 0
top cells, of which buffers           49,823 / 6,922
cell area, share of the head          9,383 um2, 26.7%
LVT / RVT / SLVT                      44.3 / 54.2 / 1.5%
====================================  ====================

Clock tree
----------

The partitions hang on the spine trunk (13 BUFx24 and 4 taps), whose pins sat
at 543 to 546 ps. With the partition's 241 ps inside, their registers see the
clock at 788 ps, and 15 buffers of 26 ps ahead of the head's tree put the
head's registers there too. ``gate_delay.tcl`` took 14 of the tree builder's
16 delay buffers out from in front of the ``cfg_clk`` gate.

Three ways of repairing after the tree were tried on the same tree:

=====================================  ==========================================
Repair                                 Result
=====================================  ==========================================
slow corner alone, then hold in a      setup -6.1 ps before the hold pass; 7,177
session with the fast corner alone     hold buffers then left the input registers
                                       270 ps short at the slow corner, since that
                                       session has no setup check
both corners, every path               hold repair spent 40 minutes on false
                                       misses into and out of ``cfg_clk``
                                       registers (-323 and -255 ps), whose latency
                                       OpenSTA takes from the slow corner at the
                                       fast one; stopped
both corners, hold into and out of     setup -3.7 ps, hold -36 ps after 1,283
``cfg_clk`` left to sign-off           hold buffers
=====================================  ==========================================

The last is the flow now. Its remaining hold misses are on the mesh write
data inputs, where repair stopped (RSZ-0064) with 276 ps of setup slack
still free:

::

    mesh_wdat_data[8] -> u_mesh_ingress.beat_data[8]/D   fast  -35.1 ps
      input delay from u_d2d_tx.head_command[91]/CLK at 430 ps,
      captured at 537 ps; the same path has +276.5 ps of setup at SS

The reference register of the port budgets and ``beat_data`` are 107 ps
apart at the fast corner and 66 ps the other way at the slow one, since one
branch runs through a clock gate and the other through the tree builder's
delay cells. (These two figures came from a session with both corners loaded.
Timed one corner a session in run T8, every port register lies within -20 to
+46 ps of the mean at both corners.)

Global route
------------

Global routing ended without overflow on any layer (755 mm of wire, 67,073
nets; M2 and M3 at 28% and 27% of their capacity, M7 at 0.5%). With global
route parasitics the input registers of ``d2d_rx`` and ``mesh_ingress``
came out up to 112 ps short at the slow corner, and repair brought setup to
+0.08 ps with no failing endpoint, taking out 115 buffers on the way. Hold
repair then started from 1,384 endpoints and reached -23.0 ps (TNS -56 ps),
all on input registers, after which it kept resizing the same cells without
progress:

::

    final |     115 |     526 |      196 |     23 |    43 |    +0.0% |    0.076 |   -44944.1 |        0.0 |      0
    RSZ-0046 Found 1384 endpoints with hold violations.
      860 |       0 |      76 |            0 |    +0.1% | -22.952 | -56.132 | u_d2d_rx.flit[242]$_DFFE_PP_/D

The session ended with this repair still running, so there is no global-route
database, no detailed routing, no GDS and no whole sign-off run of the top.

Next
----

* Bound the repair after global routing (``repair_timing -max_iterations``
  in a global-route hook with the stock repair skipped) and route in detail.
* The input registers swing between setup and hold: the port budgets count
  from a reference register whose latency is about 800 ps, and without
  reconvergence credit between that register and the capturing one the 5%
  derates cost about 80 ps at each corner. Balancing the head's gated and
  ungated branches at both corners, or a shorter head latency, would give
  the inputs that margin back.
* Hold into and out of ``cfg_clk`` is left to sign-off in the flow; the first
  whole run will show what it needs.

.. image:: images/aphidel_hs_placed.png
   :width: 640
   :alt: placed top level of T7, partitions in blue, head logic in amber and green, spine buffers in red
