Partition P5: detailed route and final views
============================================

P5 routed the P4 database. The detailed router took 59 minutes on 8 threads
and cleared every violation in seven iterations:

::

    Number of violations = 4937 / 612 / 317 / 6 / 1 / 1 / 0
    wire length 155 mm, most of it on M2 and M3

The ECO stage reads the routed database with parasitics extracted in a
session of its own, because extraction drops the router's patches from the
database it works on. It found nothing to repair, so the routed database with
fillers went to the final stage unchanged.

=======================  =========  ========  ==========  =====  ==========
Stage                    WNS (ps)   TNS (ps)  Hold (ps)   DRC    SLVT
=======================  =========  ========  ==========  =====  ==========
global route (P4)        +0.5       0         +15.0       --     0.9%
routed, extracted        +14.9      0         +9.0        0      --
final, extracted         +14.9      0         +8.0        0      1.3%
=======================  =========  ========  ==========  =====  ==========

The final partition has 18,361 cells and 2,112 taps in 2,693 um2, 8,311 um2
with the SRAMs, which fills 56.1% of the core. The partition's views for the
top (LEF and one Liberty file a corner, each corner in its own session) are
now written from this database. The clock-to-output of ``rsp_valid`` is 326 ps
at SS and 196 ps at FF, including the partition's own clock latency of about
250 ps at SS. These views rest on the typical-only SRAM model, derated by 10%,
so their SRAM arcs are estimates.

The final stage reported both corners from one session. The whole sign-off
run judges each corner on its own.

.. image:: images/tag_bank_routed.png
   :width: 640
   :alt: routed partition

The picture is of the routed partition of P6, which differs from P5 only by
the scan output buffers and the setup reserve.
