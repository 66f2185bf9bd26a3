Top T9 and T10: layer adjustment for detailed routing
=====================================================

T8's detailed route ended its first pass with 32,591 violations, nearly all
on M2 and M3, which carried 69% of the wire, and was stopped. T9 ran global
routing again from T7's tree (flow of ``7640937``) with 0.6 of M2, 0.5 of M3
and 0.35 of M4 reserved over the whole die, in place of the platform's 0.25.

Global route
------------

The wire moved up as intended, and global routing again had no overflow:

=====  ==================  ==================
Layer  T8 usage            T9 usage
=====  ==================  ==================
M2     354,542 (27.6%)     218,177 (34.5%)
M3     447,690 (27.1%)     376,743 (34.3%)
M4     184,731 (14.5%)     254,991 (25.0%)
M5     70,295 (5.8%)       145,083 (11.9%)
M6     25,788 (3.3%)       93,885 (11.9%)
M7     3,907 (0.5%)        15,790 (2.0%)
=====  ==================  ==================

Setup repair after global routing reached +0.04 ps (144 buffers inserted, 49
removed, 331 cells resized). Once the repaired nets were routed again,
though, the flow read -1,576 ps of setup and -577 ps of hold. Timed at SS
alone, the partitions' clock pins had moved from about 545 ps to 1,294 ps:

::

    Endpoint: u_bank4 (rising edge-triggered flip-flop clocked by clk)
    1294.07 1294.07   clock network delay (propagated)
            1302.07 ^ u_bank4/clk (tag_bank)
            -529.92   slack (VIOLATED)

The trunk's route was not traced. The likely cause is that legalizing
after repair moved cells next to the spine's hand-placed trunk, the
incremental routing then routed the touched trunk nets again, and with less
of M2 to M4 left in the narrow spine channel they took a long detour. T8,
with the same repair and the platform's adjustment, kept the partitions'
clock where the tree put it. Detailed routing had started and was stopped.

T10
---

T10 (flow of ``5839bfc``) meant to keep the adjustment over the head, where
the dense logic is, with ``set_global_routing_region_adjustment`` on the
head's box (0 to 190.75 um), and to leave the spine at the platform's 0.25.
The router's resource table showed that it did not: M2 lost 61% of its
resources, against 28% in T8 and 64.5% in T9, although the head is a fifth
of the die.

==========  ==========  ==========  ==========
Reduction   T8          T9          T10
==========  ==========  ==========  ==========
M2          28.0%       64.5%       61.1%
M3          25.7%       50.7%       53.6%
M4          25.8%       40.8%       49.7%
==========  ==========  ==========  ==========

T10 was stopped in global routing. A short check on T7's tree database,
with only the M2 setting and the platform's 0.25 elsewhere, showed the same:
over the head's box M2 lost 61.1% of its resources (28.0% without the
setting), and over a box of 20 x 20 um in the die's corner 28.4%. The small
box took about 7,300 resources, while it holds about 4,200 (0.24% of the
die). The region setting takes far more than its box, for a reason that
was not found, so it can't confine the reserve to the head. Ways on that keep the spine's trunk out of harm:
the trunk's buffers and nets left untouched by legalizing and incremental
routing, or the head's congestion eased by a lower placement density (the
placement trial of T8 at 0.5 met timing).

The flow is back at T8's global routing (the platform's adjustment) until
the trunk is protected or the head's density lowered, since T9's setting
breaks the clock and T10's does not do what was meant.
