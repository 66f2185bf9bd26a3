Top T13: slew repair after the hold buffers, three passes of detailed routing
=============================================================================

T13 starts from T12's repaired global route, with the flow of ``7cce8d3``:
the global-route stage's reroute moved into ``reroute.tcl`` (the same
database came out, byte for byte), and the hold stage repairs slew after
its reroute and routes again. Detailed routing is bounded at twelve passes
(``f3a9982``). It was stopped during the fourth pass, to leave the session
time to land, so it has no routed database; its figures are the flow's.

Why
---

T12's whole sign-off run found 117 pins over the SDC's 320 ps of slew at SS,
worst ``u_bank3/scan_in[3]`` and ``u_bank7/rst`` at 753 ps, on one net 230
um from its last buffer (the bank-7 reset copy, also the end of a top scan
chain), and flat timing put -65.3 ps of setup on the path into
``u_bank7/rst_q``. With global-route parasitics, T12's hold-stage database
already had 77 pins over the limit, 15 of them partition inputs at up to
517 ps (``u_bank3/req_line[0]``): the hold stage routes every net again
after its buffers, and no repair looked at those routes.

Hold stage
----------

The hold sessions gave what T12's did (965 buffers at FF on 521 pins, 47
pins held back; 51 at SS). Then, from ``5_1_hold_hold_route.log``:

==========================  ==================  ==================
Figure (both corners)       after the reroute   after slew repair
                                                and a second reroute
==========================  ==================  ==================
pins over 320 ps            77                  0
setup WNS                   -51.6 ps            -47.2 ps
setup TNS                   -1,161 ps           -4,118 ps
hold WNS                    -16.3 ps            -20.0 ps
wirelength                  779,342 um          780,349 um
overflow                    0                   0
==========================  ==================  ==================

``repair_design -slew_margin 30`` found 311 slew violations, resized 127
cells and put 360 buffers on 189 nets. Hold with both corners loaded
includes the false ``cfg_clk`` figure at the fast corner.

Detailed route
--------------

Ten threads, as T12. A first try of this stage on T12's own hold-stage
database, with the twelve-pass bound, was killed by the machine's memory
limit during its second pass (the router at 33 GB beside other sign-off
work); its first pass matched T12's, 24,154 violations.

==========  ========  ========  ==========
Pass        T12       T13       T13 time
==========  ========  ========  ==========
1           24,154    23,954    40 minutes
2           3,753     3,922     47 minutes
3           --        3,243     30 minutes
==========  ========  ========  ==========

The third pass took away only a sixth of what was left (peak 34 GB on ten
threads). After it, by layer:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    100      0     88      0      5      0      2
    EOL                  0    176      0     64      0     58      0     21      0      0      0
    Metal Spacing       22     72      0    232      0     43      0     18      0      0      0
    Recheck              7    225      0    162      0     22      0      2      0      0      0
    Short                0    220      9    119      4    106      2     30      1      9      0
    eolKeepOut           0    789      0    204      0    326      0    102      0      3      0

At that rate the nine passes left would not end in a session, and the
square of the head that holds most of T12's violations (``t12-top-route.rst``,
``t12-top-signoff.rst``) would still be there. The bound is three passes from
the commit of this record, until placement and the tree leave that square
less crowded.

Next
----

Route T13 to the end and sign it off whole; spread the forwarding table's
match and select logic and lighten its entry-clock trees (the routing
hotspot); mend the remaining hold misses and the IR drop at the
partitions.
