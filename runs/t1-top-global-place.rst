Top T1 and T2: global placement with a head fence
=================================================

The top's cells are fenced into the head region at the west end, and the
spine region east of it holds only the 97 cells of the result merge. T1 was
the first global placement of the top on the partition's placed abstract. The
spine region would not converge:

::

    region 'Top-level': 1,481 movable cells (97 expected)
    overflow 0.33 after 1,290 iterations, penalty 8.7e+10

The extra 1,384 cells were the port buffers that the flow inserts before
global placement. New cells join no group, so the placer pushed them out of
the head while their pins sit on the head's edges. Buffering the ports before
placement does not survive either, because timing-driven placement removes
buffers first, and marking them as untouchable makes its virtual repair fail
(``RSZ-3006 Failed to insert buffer before loads``).

T2 leaves the ports unbuffered during global placement
(``DONT_BUFFER_PORTS = 1``). ``flow/aphidel_hs/global_place.tcl`` buffers them
afterwards and puts the 1,384 buffers into the head's group before the scan
chains are stitched. The head region then converged at iteration 318, with
8,638 um2 of cells in 35,098 um2 (25%), and the spine region kept its 97
merge cells. T2 took 15.5 minutes on 6 threads.

The 32 top chains hold 418 or 419 top flops each, and chain ``k`` continues
into chain ``k mod 4`` of ``u_bank(k/4)``. Their flop-to-flop wire is 343 to
2,447 um, longest in the two outer bands of the head.

Timing after global placement means little here (-62 ns in the stage report):
``scan_en`` drives 13,381 scan enables and stays unbuffered until the repair
that follows. Not yet checked: legal placement, timing after repair, routing.
