Aphidel-HS plan
===============

The slice in the system
-----------------------

The processor has eight compute dies, and each of them carries 16 MB of
stacked DRAM used as a cache. The 128 MB cache is shared by all dies. Its
tags are kept in SRAM on the logic side, while the line data stays in the
DRAM, which is the arrangement of a stacked DRAM cache with an SRAM tag array
shown in *Processor Design in 3D Die-Stacking Technologies*, section
"Stacking a shared cache". The use of stacked DRAM as a large memory level
close to simple cores follows the *PicoServer: Using 3D Stacking Technology
To Enable A Compact Energy Efficient Chip Multiprocessor* slides ("PicoServer
and 3D stacking" and "The role of on-chip DRAM").

Addresses are hashed over eight home slices, one on each die. Aphidel-HS is
one slice. It takes line requests from the mesh, looks up their sector in its
tags and sends one command for each lookup to the die whose DRAM holds the
frame, through the die-to-die (d2d) controller. Line data comes back on the
d2d link and is passed to the mesh. Apart from its write buffer and receive
buffer the slice holds no line data. What is seen at the ports and registers
is specified in the interface specification. This document gives the
structure, the rules behind that behaviour, and the floorplan, clocks and
budgets.

The design is one top level, ``aphidel_hs``, with eight copies of one
hardened partition, ``tag_bank`` (instances ``u_bank0`` to ``u_bank7``). All
shared logic sits in a head region at the west end of the top.

=================  =========  ===================================================
Unit               Level      Job
=================  =========  ===================================================
``mesh_ingress``   top        ingress register and skid entry, write buffer of
                              eight line slots filled by id-tagged beats
``hasher``         top        address fold, slice check, bank and set
``issue_stage``    top        one-cycle match against the table and the retry
                              queue, retry decision, resource checks, table
                              reservation, replay priority, same-set window,
                              pending-write mirror
``forward_table``  top        ``FWD_ENTRIES`` entries in flops (48 built, 24 to
                              48 accepted)
``retry_queue``    top        eight waiting requests in arrival order
``result_merge``   top        OR of the eight bank results, result register
``d2d_tx``         top        command queue, flit packing, transmit credits
``d2d_rx``         top        receive buffer of eight flits, receive credits,
                              flush tracking
``mesh_egress``    top        data responses and the acknowledge queue
``cfg_regs``       top        AXI4-Lite slave, registers, ``cfg_clk`` gate,
                              error injection
``tag_bank``       partition  eight tag SRAMs, SEC-DED, compare, pseudo-LRU,
                              victim choice, entry encode, pending-write
                              register, tag sweep after reset
=================  =========  ===================================================

SRAMs, clock gates and reset synchronisers are used only through their
wrappers ``tag_sram``, ``clock_gate`` and ``reset_sync``.

Capacity
--------

The main sizes follow from the 1 KB sector, eight ways and eight slices.

=============================  ===============  ==========================================
Quantity                       Value            Derivation
=============================  ===============  ==========================================
Lines in a sector              16               1 KB / 64 B
Sets in a slice                2,048            8 banks x 256 sets
Sectors in a slice             16,384 (16 MB)   2,048 sets x 8 ways
Frames on one die              16,384 (16 MB)   one for each slice, bank and set,
                                                8 x 8 x 256
Cache                          128 MB           8 dies x 16 MB
Tag store of a slice           128 KB           16,384 entries of 64 bits, in 64 SRAMs of
                                                256 x 64 bits
Pseudo-LRU flops in a bank     1,792            256 sets x 7 bits
=============================  ===============  ==========================================

Address fold
------------

A request addresses a 64-byte line. The line in its sector is ``addr[9:6]``
and the 22-bit tag is ``addr[45:24]``. Slice, bank and set come from the
index bits folded with the tag::

    fold[13:0] = addr[37:24] ^ {6'b0, addr[45:38]}
    hash[13:0] = addr[23:10] ^ fold
    slice      = hash[13:11]
    bank       = hash[10:8]
    set        = hash[7:0]

Because the fold depends only on the tag, the die rebuilds the sector address
from the tag and the hash as ``addr[23:10] = hash ^ fold``. The tag entry
therefore needs no other address bits.

As an example take ``addr = 46'h1234_5678_9AC0``.

===================  ==================  ====================================
Quantity             Value               Note
===================  ==================  ====================================
line                 11                  ``addr[9:6]``
tag                  ``22'h123456``      ``addr[45:24]``
index                ``14'h1E26``        ``addr[23:10]``
fold                 ``14'h341E``        ``14'h3456 ^ 14'h0048``
hash                 ``14'h2A38``        ``14'h1E26 ^ 14'h341E``
slice, bank, set     5, 2, ``8'h38``     ``hash[13:11]``, ``hash[10:8]``,
                                         ``hash[7:0]``
===================  ==================  ====================================

Only slice 5 serves this address. A die that receives ``cmd_tag =
22'h123456`` with slice 5, bank 2 and set ``8'h38`` forms the hash
``14'h2A38``, computes the same fold from the tag, and gets back the index
``14'h2A38 ^ 14'h341E = 14'h1E26``.

Tag entry
---------

Each SRAM word is the entry of one way of one set.

==========  =========  ==========================================================
Bits        Field      Meaning
==========  =========  ==========================================================
21:0        tag        sector tag
37:22       valid      one bit for each line of the sector
53:38       dirty      one bit for each line, set only together with valid
56:54       owner      die that holds the frame, ``way ^ slice_id``
63:57       check      SEC-DED code
==========  =========  ==========================================================

A way holds a sector when its valid field is not zero. After reset the entry
of way ``w`` is tag 0, valid 0, dirty 0, owner ``w ^ slice_id`` and a good
code. The owner is kept in the entry although it follows from the way,
because the code then covers it and the bank reads it from the same word.

SEC-DED code
~~~~~~~~~~~~

The code is an extended Hamming code over the 57 data bits ``d[56:0] =
word[56:0]``. The data bits take the positions from 1 to 63 that are not
powers of two, in increasing order.

=============  ==================  ========================
Data bits      Hamming positions   Fields
=============  ==================  ========================
``d[0]``       3                   tag
``d[3:1]``     5 to 7              tag
``d[10:4]``    9 to 15             tag
``d[25:11]``   17 to 31            tag ``[21:11]``, valid
                                   ``[3:0]``
``d[56:26]``   33 to 63            valid ``[15:4]``, dirty,
                                   owner
=============  ==================  ========================

For example ``d[1]`` is at position 5, ``d[21]`` (tag bit 21) at 27, ``d[22]``
(valid bit 0) at 28, ``d[38]`` (dirty bit 0) at 45 and ``d[56]`` (owner bit 2)
at 63. Check bit ``check[i]``, for ``i`` from 0 to 5, is the XOR of the data
bits whose position has bit ``i`` set. ``check[6]`` is the XOR of all 57 data
bits and ``check[5:0]``, so the whole 64-bit word has even parity.

To decode, the bank recomputes ``check[5:0]`` from the stored data and forms
the syndrome ``s`` as the XOR of the recomputed and the stored ``check[5:0]``.
The parity ``p`` is the XOR of all 64 stored bits and is 0 for a good word.

==================  =====  =============================  ===========================
``s``               ``p``  Meaning                        Action
==================  =====  =============================  ===========================
0                   0      good                           none
0                   1      ``check[6]`` flipped           corrected, data is good
a power of two      1      ``check[log2 s]`` flipped      corrected, data is good
any other value     1      data bit at position ``s``     corrected by flipping it
not 0               0      two bits flipped               uncorrectable
==================  =====  =============================  ===========================

Some examples help when reading waveforms. The reset entry of way 0 on slice
3 has owner 3, so ``d[54]`` and ``d[55]`` (positions 61 and 62) are set and
the word is ``64'h06C0_0000_0000_0000`` with ``check = 7'b0000011``. Error
injection mode 1 flips word bit 0, which is ``d[0]`` at position 3, and the
next read sees ``s = 3`` and ``p = 1``. Mode 2 flips bits 0 and 1 (positions 3
and 5), and the next read sees ``s = 6`` and ``p = 0``.

Owners
------

The owner of way ``w`` in each set of a slice is die ``w ^ slice_id``. It is
written by the sweep after reset and kept by installs, so it does not
change. Each die therefore holds one 1 KB frame for each slice, bank and set,
which is its 16 MB. The XOR with ``slice_id`` spreads the first installs over
the dies, because the victim rule prefers the lowest free way and would
otherwise send the first fills of all slices to die 0.

Because the owner belongs to the position, the victim's dirty lines and the
new line of a miss are on the same die, in the same frame. One command
carries both. The die writes the dirty lines back to memory first and then
fills the line, because it executes its commands in order. A miss with a
dirty victim therefore costs one command on ``d2d_tx``, and a die's frame
always holds the sector named by the tag, or is being brought there by
commands already queued for that die.

Operations
----------

Each request with a good slice field and opcode is looked up in its bank. The
forwarding table keeps one line entry for each ``READ`` or ``FILL`` in flight
and one write-back entry for each victim sector being written back. Each
lookup also reserves a write-back entry at issue, because the victim is known
only in the bank.

.. list-table::
   :header-rows: 1
   :widths: 9 14 18 20 27 12

   * - Request
     - Lookup
     - Command
     - Tag write
     - Table entries
     - Response
   * - read
     - hit, line valid
     - ``READ`` to the owner
     - none
     - line entry (``READ``) until beat 1 is accepted on ``mesh_rsp``.
       Reservation freed in cycle 7
     - two data beats
   * - read
     - hit, line invalid
     - ``FILL`` to the owner
     - line valid bit set
     - line entry (``FILL``, way busy) until beat 1 is accepted. Reservation
       freed in cycle 7
     - two data beats
   * - read
     - miss, victim clean
     - ``FILL`` to the victim's owner
     - new tag, only the line valid, dirty 0, owner kept
     - line entry (``FILL``) as above. Reservation freed in cycle 7
     - two data beats
   * - read
     - miss, victim dirty
     - ``FILL`` with write-back to the victim's owner
     - as above
     - line entry (``FILL``) as above. Reservation becomes the write-back
       entry until ``WB_ACK``
     - two data beats
   * - write
     - hit
     - ``WRITE`` to the owner
     - line valid and dirty bits set
     - reservation freed in cycle 7
     - ``OKAY`` after beat 1 is sent
   * - write
     - miss, victim clean
     - ``WRITE`` to the victim's owner
     - new tag, only the line valid and dirty, owner kept
     - reservation freed in cycle 7
     - ``OKAY`` after beat 1 is sent
   * - write
     - miss, victim dirty
     - ``WRITE`` with write-back to the victim's owner
     - as above
     - reservation becomes the write-back entry until ``WB_ACK``
     - ``OKAY`` after beat 1 is sent
   * - any
     - a way is uncorrectable
     - none
     - lowest bad way written with its reset entry
     - line entry and reservation freed in cycle 7
     - ``TAGERR``
   * - any
     - slice field not ``slice_id``, or opcode 2 or 3
     - no lookup
     - none
     - none
     - ``DECERR`` at issue

A read allocates its line entry at issue, so later requests match it from
the next cycle. The entry learns its kind and way in cycle 7. A write
allocates only the reservation, because writes are posted and nothing comes
back for the write itself. The write's line data waits in its
write-buffer slot until ``d2d_tx`` sends it.

An uncorrectable way makes the lookup a ``TAGERR`` even when another way
hits, because the bad way might have held the sector. Only the lowest bad
way is rewritten. The pseudo-LRU state is left as it was.

Error injection applies to the word that a lookup writes. The first lookup
issued after ``ECC_INJECT`` becomes non-zero carries the mode to its bank in
``req_inject``, and the bank flips word bit 0 (mode 1) or bits 0 and 1 (mode
2) after encoding.

Victim choice and pseudo-LRU
----------------------------

A way is busy while it has a ``FILL`` or write-back entry in the table. The
issue stage sends the busy ways of the set with each lookup (``req_busy``).
On a miss the bank takes the lowest-numbered way that holds no sector and is
not busy. If there is none, it walks the set's pseudo-LRU tree among the ways
that are not busy. Set-full requests do not reach the bank (see below), so at
least one way is not busy, and the bank asserts this. We keep busy ways out of the choice so
that a sector installed by a miss stays in place at least until its data has
arrived, and two misses to one set cannot throw out each other's sector before
either is used.

The tree has seven bits ``p[6:0]`` for each set, held in flops.

========  ===============================================================
Bit       Meaning when 0 (1 selects the other half)
========  ===============================================================
``p[0]``  victim among ways 0 to 3 (1: ways 4 to 7)
``p[1]``  among ways 0 to 3: ways 0 and 1 (1: ways 2 and 3)
``p[2]``  among ways 4 to 7: ways 4 and 5 (1: ways 6 and 7)
``p[3]``  way 0 (1: way 1)
``p[4]``  way 2 (1: way 3)
``p[5]``  way 4 (1: way 5)
``p[6]``  way 6 (1: way 7)
========  ===============================================================

The victim walk starts at ``p[0]`` and follows the bit at each node, except
that when the half it points to has no way that is not busy, it takes the
other half. A lookup that hits or installs way ``w`` touches it by pointing
each node on its path away from it::

    p[0]               = ~w[2]
    p[1 + w[2]]        = ~w[1]
    p[3 + w[2:1]]      = ~w[0]

Reset clears all bits. A ``TAGERR`` lookup does not touch the tree.

For example, in a set whose eight ways all hold sectors and whose bits are
all 0, the walk gives
way 0. Touching way 0 sets ``p[0]``, ``p[1]`` and ``p[3]``, and the next walk
gives way 4. If ways 4 and 5 are busy at that point, ``p[2] = 0`` points to a
pair with no free way, so the walk takes ways 6 and 7 and, with ``p[6] = 0``,
chooses way 6.

Pipeline
--------

Cycle numbers count from the request handshake on the mesh (cycle 0). The
work in each row is registered at the end of its cycle.

=====  =======  ==================================================================
Cycle  Where    Work
=====  =======  ==================================================================
0      top      request registered in the ingress register, fold computed on the
                way in
1      top      issue: table and retry-queue match, same-set window, set-full and
                resource checks, retry decision, table entries reserved,
                registered in the issue register
2      spine    issue register drives the bank request bus, registered in the
                bank input flops
3      bank     SRAM address and enables from the input register, sampled by the
                SRAMs at the end of the cycle
4      bank     SRAM read data and pending-write bypass, SEC-DED correction, tag
                compare of the eight ways
5      bank     hit way, victim, new entry encoded into the pending-write
                register, pseudo-LRU update, result registered at the bank
                outputs
6      spine    OR of the eight bank results, registered in the top result
                register
7      top      command built from the result and the lookup record, table
                updated, command packed into the ``d2d_tx`` flit register when
                the command queue is empty and a credit is held
8      port     command flit valid on ``d2d_tx``
=====  =======  ==================================================================

The bank latency is fixed, so the top matches each result with its request by
time. A record of each lookup (op, ``addr[45:6]``, bank, set, id, slot, table
entries, inject mode) travels in a delay line from cycle 1 to cycle 7, and
the banks carry no request tags. A request on the bank pins in cycle 2 gives
its result on the bank pins in cycle 6, four cycles later.

Data returns in a shorter pipeline.

=====  =======  ==================================================================
Cycle  Where    Work
=====  =======  ==================================================================
0      port     ``DATA`` flit on ``d2d_rx``, registered at the input
1      top      flit decoded and written into the receive buffer
2      top      buffer head, table read of the mesh id by ``rsp_entry``,
                ``mesh_rsp`` register loaded
3      port     beat valid on ``mesh_rsp``
=====  =======  ==================================================================

Partition ports
~~~~~~~~~~~~~~~

Each ``tag_bank`` input is registered at its first flop, and each output
comes from a flop. All result outputs are 0 while ``rsp_valid`` is 0, because
the top ORs the eight banks.

=====================  =====  =====  ========================================================
Port                   Dir    Width  Description
=====================  =====  =====  ========================================================
``clk``                in     1      core clock
``rst``                in     1      synchronous reset, active high, registered again inside
``slice_id``           in     3      static strap
``req_valid``          in     1      lookup for this bank
``req_write``          in     1      0 read, 1 write
``req_set``            in     8      set
``req_tag``            in     22     tag
``req_line``           in     4      line in the sector
``req_busy``           in     8      ways with a ``FILL`` or write-back in flight
``req_inject``         in     2      error injection mode for the written word
``rsp_valid``          out    1      result valid
``rsp_hit``            out    1      sector hit
``rsp_way``            out    3      hit way, victim way, or the bad way on ``TAGERR``
``rsp_line_valid``     out    1      valid bit of the line in the hit way
``rsp_owner``          out    3      owner of ``rsp_way``
``rsp_victim_tag``     out    22     victim's tag on a miss
``rsp_victim_dirty``   out    16     victim's dirty bits on a miss (write-back if not 0)
``rsp_ecc_corrected``  out    1      a way was corrected
``rsp_ecc_fatal``      out    1      a way was uncorrectable
``init_done``          out    1      sweep done, high until ``rst``
``scan_en``            in     1      scan shift enable
``scan_in``            in     4      scan chain inputs (chains stitched in the flow)
``scan_out``           out    4      scan chain outputs
=====================  =====  =====  ========================================================

Stalls and bypasses
-------------------

A request that cannot go on waits in one of two places. It waits in the
ingress register when a resource is short, and it goes to the retry queue
when it meets an earlier request on a line, a sector or a set. The rules
below are the complete list. Each of them is decided in cycle 1 from
registers, so the issue stage needs no information from the banks.

Conflicts and the retry queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request goes to the tail of the retry queue (eight entries) in cycle 1 when
any of these holds:

1. Its sector and line match a ``READ`` or ``FILL`` line entry in the table.
2. Its sector matches a write-back entry.
3. Its sector and line match a request already in the retry queue.
4. Its bank and set match a lookup issued in the last six cycles.
5. All eight ways of its bank and set are busy.

It needs a free retry-queue entry for this. Without one it stays in the
ingress register and ``mesh_req_ready`` falls once the skid entry behind it is
used. A ``DECERR`` request is decided before these checks and does not enter
the queue. A write takes its write-buffer slot with it into the queue.

Only the head of the queue replays. It has priority over the request in the
ingress register, which waits in any cycle in which the head replays. The head
stays at the head while any of conditions 1, 2, 4 or 5 holds for it, and while
a resource it needs is short. Requests behind it keep their order, so the
requests to one line leave the queue in arrival order. A request in the
ingress register that has no conflict may issue while the head waits,
because requests to different lines may complete in any order.

Rule 1 keeps one ``READ`` or ``FILL`` of a line in flight at a time, so a line
entry is unique. With rules 3 and 4 and the in-order dies it makes the
requests to one line take effect in acceptance order. Rule 2 holds
all requests to a sector until the die has acknowledged that sector's
write-back, so memory is never read before it is written. Rule 3 keeps a new
request to a line behind an older one that is already waiting.

Same-set window
~~~~~~~~~~~~~~~

A lookup reaches the table at the end of cycle 7, six cycles after it issued.
The issue stage keeps the bank and set of the lookups issued in the last six
cycles and holds any request to one of them (rule 4). Two lookups of one bank
and set are therefore at least seven cycles apart. This has three
consequences, which together let us drop three mechanisms that an earlier
version of this plan needed (see the design review).

* The bank pipeline holds a set for cycles 3 to 5 only, so a lookup cannot
  find an older lookup of its set in a later bank stage, and the bank needs
  no bypass from its later stages.
* All older lookups of the set have reached the table when a lookup issues.
  The busy mask taken from the table is complete, so the bank needs no history
  of its recent results, and the set-full check (rule 5) counts only table
  entries.
* The sector that a miss evicts is in the same bank and set as the miss.
  A request to that sector is held by the window until the write-back entry
  is in the table, and then by rule 2 until ``WB_ACK``. No lookup of a sector
  can issue while its write-back is in flight, so no ``FILL`` ever has to be
  held back in its table entry.

The cost is that requests to one set are spaced seven cycles apart (see
`Throughput`_).

Resources
~~~~~~~~~

A lookup issues only when each resource below is available. Otherwise the
request waits in the ingress register, or the head of the retry queue waits.
Credits are taken at issue and returned when the command or acknowledge leaves
its port, so queues inside the slice cannot overflow.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Resource
     - Size
     - Taken
     - Returned
   * - Forwarding-table entries
     - ``FWD_ENTRIES``
     - two for a read (line entry and write-back reservation) and one for a
       write, at issue
     - reservation in cycle 7 on a hit, a clean victim or ``TAGERR``,
       otherwise when its ``WB_ACK`` arrives. Line entry when beat 1 is
       accepted on ``mesh_rsp``, or in cycle 7 on ``TAGERR``
   * - Command-queue credit
     - 16
     - one for each lookup at issue
     - when its header leaves on ``d2d_tx``, or in cycle 7 if there is no
       command
   * - Acknowledge-queue credit
     - 16
     - one for each request at issue
     - when its acknowledge leaves on ``mesh_ack``, or in cycle 7 for a read
       without error
   * - Pending-write register
     - one per bank
     - checked at issue through the mirror below
     - drained by the bank
   * - Write-buffer slot
     - 8
     - at the request handshake, in request order
     - after the ``WRITE``'s beat 1 leaves on ``d2d_tx``, or once both beats
       of a ``DECERR`` or ``TAGERR`` write are in

``mesh_req_ready`` is low while no write-buffer slot is free, for a request
of any kind, because it is a flop output set before the opcode is seen. A
write therefore owns its slot before it issues, and a write waiting in the
retry queue does not need a new one. Write data beats may arrive from the cycle
after the handshake, and ``d2d_tx`` waits for both beats only when it packs
the ``WRITE``.

Pending-write register
~~~~~~~~~~~~~~~~~~~~~~

A bank has one SRAM port per way, and a lookup reads all eight ways in cycle
3. The new entry of a lookup is loaded into the bank's pending-write register
at the end of its cycle 5. The register drains, writing one way of one set,
in any cycle in which the bank input register holds no lookup, and it can be
loaded again at the same edge. In cycle 4 a lookup whose set and way match
the register takes the word from the register instead of the SRAM. The
register holds the encoded word, including any injected error, so the bypass
feeds the decoder and the next lookup corrects or rejects the word as it
would from the SRAM. This is the only bypass in the design.

Loading the register while it is occupied and not draining would lose an
entry. The bank asserts that this does not happen, and the top prevents it. For
each bank the top keeps a mirror of the register built from the lookups it
has issued, counting each lookup as one that writes. A lookup is issued to bank
``b`` only if no load that the mirror then expects, for this lookup or an
older one, would find the register occupied and not draining. For example,
with the register empty, lookups that read the bank in cycles ``t`` and
``t+1`` can both store their entries only if the bank does not read in cycle
``t+3``. On average a bank can take one lookup every two cycles, which
spread traffic over eight banks does not approach.

Reset entries, the ``TAGERR`` rewrite and the sweep use the same write path.

Sizes of tables and queues
--------------------------

The forwarding table is sized from the die round trip ``R``, the number of
cycles from a command flit on ``d2d_tx`` to its first response flit on
``d2d_rx``. A read's line entry is held from issue in cycle 1 until beat 1 is
accepted on ``mesh_rsp``, about ``12 + R`` cycles. Each request holds a
write-back reservation from cycle 1 to cycle 7, about 6 cycles, and a read
issues only while two entries are free. At one request per cycle with half
reads, the entries needed come to about::

    entries = 0.5 x (12 + R) + 8.5

The constant is fitted to the rates in the table below. The interface
specification asks for full rate up to ``R = 32``, which needs about 31
entries, and 32 entries carry full rate up to about ``R = 35``. The first
synthesis of both levels came to about 152,000 cells with 32 entries, well
below the 225,000 planned, so we build ``FWD_ENTRIES = 48``, the accepted
value nearest that total. The spare entries carry dirty evictions and longer
round trips.

The slice reaches the rates below with reads and writes alternating, banks in
turn, no bank and set used again within 2,048 requests, no write-backs,
responses always taken, and every command answered after exactly ``R``
cycles.

=================  ==============================================================
``FWD_ENTRIES``    Requests per thousand cycles
=================  ==============================================================
24                 1000 up to ``R = 18``, then 941 at 20, 872 at 25, 750 at 32
48                 1000 up to ``R = 66``, then 976 at 68, 930 at 72, 919 at 73
=================  ==============================================================

A dirty victim keeps its entry for about ``R + 2`` cycles more, until its
``WB_ACK``. By the formula, at ``R = 32`` the seventeen spare entries of the
48-entry table carry about one dirty eviction in every two requests before
the table limits the rate.

=========================  ======  =================  ===================================
Structure                  Size    In use at full     Basis
                                   rate (estimate)
=========================  ======  =================  ===================================
Forwarding table           48      about 31           formula above, ``R = 32``
Command-queue credits      16      about 7            held from cycle 1 until the header
                                                      leaves in cycle 8
Acknowledge-queue credits  16      about 8            6 cycles for a read, about 10 for
                                                      a write
Write-buffer slots         8       about 5            held from cycle 0 until beat 1
                                                      leaves in cycle 9
Retry queue                8       0                  spread traffic has no conflicts
Receive buffer             8       up to 8            credit loop, see the integration
                                                      notes
=========================  ======  =================  ===================================

Latency
-------

Without contention a command is on ``d2d_tx`` in cycle 8, against the
specification's limit of 10 cycles. The response path puts the first beat on
``mesh_rsp`` 3 cycles after its ``DATA`` flit is on ``d2d_rx``, against a
limit of 5. The input register of ``d2d_rx`` costs one of them: the link's
inputs settle 500 ps into the cycle, and their decode in front of the receive
buffer's clock gates did not fit in the rest. The two spare forward cycles are what the timing fallbacks in
`Budgets`_ may use. A capture register after the SRAMs in cycle 4 would make
the forward latency 9, and a register at the middle of the spine in both
directions would make it 10. Only one of the two can be taken.

Throughput
----------

The slice issues one lookup per cycle. A lookup sends one header on
``d2d_tx``, a write adds two data beats, and a read gets two ``DATA`` flits
back. A flit carries a header and a data beat at once, so at one request per
cycle, half reads and half writes, the ports are loaded as follows.

================  ================================  ============
Port              Use per cycle                     Load
================  ================================  ============
``mesh_req``      1 request                         100%
``mesh_wdat``     0.5 writes x 2 beats              100%
``d2d_tx``        1 header and 1 data beat          100%
``d2d_rx``        0.5 reads x 2 ``DATA`` flits      100%
``mesh_rsp``      0.5 reads x 2 beats               100%
``mesh_ack``      0.5 acknowledges                  50%
================  ================================  ============

That is one line every two cycles in each direction, or 500 lines per
thousand cycles. The testbench goals are 990 requests and 495 lines each way
per thousand cycles.

The flits are shared as in this sequence, where ``W`` is a write and ``R`` a
read:

=====  =================  ============
Flit   Header             Data beat
=====  =================  ============
1      ``WRITE`` of W1    W1 beat 0
2      ``WRITE`` of W2    W1 beat 1
3      ``READ`` of R1     W2 beat 0
4      ``FILL`` of R2     W2 beat 1
=====  =================  ============

Commands leave in queue order, and write beats follow the ``WRITE`` headers
in their own order. A ``WRITE`` header waits only while two beats of earlier
writes are still to be sent, so a random mix of half reads and half writes
keeps both fields busy in most cycles. A ``WB_ACK`` also takes a receive
flit, so write-backs lower the return rate below one ``DATA`` flit per cycle.

Conflicts cost throughput as well. A request that meets the same-set window
waits at least until seven cycles after the earlier lookup. In spread traffic
over 2,048 sets this is rare. A stream of requests to the lines of one sector
is the bad case, because all its lines are in one set. Such a stream issues
one line every seven cycles, and after eight of its requests the retry queue
is full and all later requests wait in the ingress until the stream has
drained. The ``collide`` testbench run prints the rate in that case.

Resets
------

Each clock domain has a separate reset, asserted asynchronously and released
through a ``reset_sync`` wrapper. Inside, flops have a synchronous reset
or none.

Core reset
~~~~~~~~~~

``rst_n`` resets the core domain. The synchronised reset is held for one
more edge and registered once at the top (``rst``), once more in a flop for
each bank along the spine, and again inside each bank. The banks thus see
the reset a cycle after the head. A pulse of ``rst_n`` between two edges
leaves the synchroniser asserted at two edges only, and the extra edge keeps
a bank from returning a result for a lookup that the head has already
dropped. While the reset is asserted all requests in flight are dropped and
the table, queues and buffers are cleared. The ports listed in
the interface specification (section Resets) are gated by the synchroniser's
output itself, so they are low from the assertion of ``rst_n``. After the
release:

1. Each bank writes the reset entry into all eight ways of one set per cycle,
   256 cycles in all, clears its pseudo-LRU bits and raises ``init_done``.
2. When all eight ``init_done`` are high (``sweep_done``), ``d2d_tx`` sends
   ``FLUSH`` to dies 0 to 7 as credits allow, and ``d2d_rx`` returns its eight
   receive credits. ``DATA`` and ``WB_ACK`` flits are discarded until a
   ``FLUSH_ACK`` has arrived from each of the eight dies (``flush_done``).
3. ``ready`` (registered ``sweep_done && flush_done``) raises the mesh ready
   signals and ``STATUS.ready``.

The flush is needed because the dies are not reset with the slice. A
response to a command sent before the reset carries a table entry number that
a new request may have been given, and it would complete that request with
the wrong data. A die answers ``FLUSH`` only after all earlier commands to it
have been answered, so once all eight ``FLUSH_ACK`` flits are in, no old
response can arrive.

=================================================  ==========================
Step                                               Cycles (estimate)
=================================================  ==========================
synchroniser and the three reset register stages   about 5
tag sweep                                          256
``sweep_done`` to ``flush_start``                  about 2
eight ``FLUSH`` flits and their acknowledges       at least 8, plus ``R``
``ready``                                          1
=================================================  ==========================

With ``R = 32`` the slice is ready about 300 cycles after ``rst_n`` is
released. The ``reset_core`` testbench run records the actual figure.

Configuration reset
~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` resets only the AXI4-Lite interface flops, which run on
``cfg_clk`` and are released through a ``reset_sync`` clocked by ``cfg_clk``.
The registers that the core uses are in the core domain, so a configuration
reset alone ends AXI transfers and nothing else.

Clocks and modes
----------------

==============  ===========================================  ============  ===================
Clock           Source                                       ``func``      ``shift``
==============  ===========================================  ============  ===================
``clk``         port ``clk``                                 1.0 ns        10 ns (100 MHz)
``cfg_clk``     ``GCLK`` of the ICG in ``u_cfg_regs``        2.0 ns        not defined
                (``u_cfg_clock_gate``), edges 1, 2 and 5
                of ``clk``
==============  ===========================================  ============  ===================

``cfg_clk`` is ``clk`` gated, not divided, so both come from one tree and
all paths between them are timed as ordinary synchronous paths. The gate
enable is ``cfg_clk_phase`` registered on ``clk``. With edges 1, 2 and 5 the
generated clock rises with one ``clk`` edge, falls half a cycle later and
rises again two cycles later, so it is high for 0.5 ns in each 2 ns period.
Any path between ``clk`` and ``cfg_clk`` flops has one ``clk`` period. An AXI
write is held in ``cfg_clk`` flops for two ``clk`` cycles, so the core-domain
register logic must act on it only once.

The modes are ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift``
(both at 1, ``clk`` at 100 MHz). In ``shift`` the ``reset_sync`` wrappers pass
the raw reset ports through, and all clock gates are open through their test
enable on ``scan_en``, so ``cfg_clk`` follows ``clk``.

Scan
~~~~

All flops except the reset synchronisers are scan flops. Each partition has
four chains of about 800 flops (its 1,792 pseudo-LRU flops are more than half),
with the scan pins on its spine edge. The top builds 32 chains. Chain ``k``
starts at ``scan_in[k]``, runs through about 350 of the top's flops in
the head, then through chain ``k % 4`` of bank ``k / 4``
(``scan_in[4b+c]`` of the top to ``scan_in[c]`` of ``u_bank<b>``), and ends at
``scan_out[k]``. A chain is thus about 1,150 flops long, and one load at
100 MHz takes about 11.5 us. All scan ports are on the west edge.

Floorplan
---------

The slice is a 1:5 strip with its long edges horizontal, placed between the
core cluster (south) and the d2d controller (north). The mesh pins are on the
south edge of the head and the d2d pins on its north edge. AXI4-Lite, resets,
``cfg_clk_phase``, the strap and scan are on the west edge, and ``clk``
enters at the south edge of the head. All top units sit in the head, and the
partitions fill the rest of the strip in four columns and two rows. The only
top area east of the head is the spine between the rows, which carries the
request broadcast, the result merge, the clock trunk and the reset and scan
wiring.

::

      x = 0       190.8     374.1     557.4     740.7      920
    184 +---------+---------+---------+---------+----------+
        |         | u_bank4 | u_bank5 | u_bank6 | u_bank7  |  MX, pins face south
     98 |  head   +---------+---------+---------+----------+
        |         |                 spine                  |
     86 |         +---------+---------+---------+----------+
        |         | u_bank0 | u_bank1 | u_bank2 | u_bank3  |  R0, pins face north
      0 +---------+---------+---------+---------+----------+
           south edge of the head: mesh pins and clk
           north edge of the head: d2d pins
           west edge: AXI4-Lite, resets, strap, scan

The outline follows from the partitions. A partition is 179.28 x 86 um (see
below). Two rows and the 12 um spine give a height of 184 um, so the 1:5
strip is 920 um long. Four columns with gaps of 4.032 um (the column pitch
rounded up to the M5 track grid) take 729.2 um, which leaves 190.8 um for the
head. ``flow/aphidel_hs/outline.tcl`` derives these figures from the
partition's LEF, so they follow any change of the partition.

==============  =====================  ============  ===================================
Region          Size (um)              Area (um2)    Contents
==============  =====================  ============  ===================================
Die             920 x 184              169,280
Head            190.8 x 184            35,098        all top units, pins
Partitions      8 of 179.28 x 86       123,345       ``u_bank0`` to ``u_bank7``
Spine           729.2 x 12             8,750         request bus, result OR, clock
                                                     trunk, reset and scan wiring,
                                                     repeaters
Gaps in rows    6 of 4.032 x 86        2,081         no cells
==============  =====================  ============  ===================================

=============  ====================  =============
Instance       Origin (um)           Orientation
=============  ====================  =============
``u_bank0``    (190.752, 0)          R0
``u_bank1``    (374.064, 0)          R0
``u_bank2``    (557.376, 0)          R0
``u_bank3``    (740.688, 0)          R0
``u_bank4``    (190.752, 98)         MX
``u_bank5``    (374.064, 98)         MX
``u_bank6``    (557.376, 98)         MX
``u_bank7``    (740.688, 98)         MX
=============  ====================  =============

The north row is mirrored about x so that both rows have their pin edge on
the spine.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The eight SRAMs (``fakeram_256x64``, 16.72 x 42 um, pins on one short edge on
M4) sit in a row along the south edge of the core, in four pairs. Pair ``k``,
counted from the west, holds ways ``2k`` and ``2k+1``. The west SRAM of each
pair is mirrored (MY) and the east one is not, so the pin edges of a pair face
each other across a logic channel. The SEC-DED and compare logic of the two
ways is placed in that channel. The row starts at the west edge of the core,
neighbouring pairs are apart only by their placement halos, and the channels
take the rest of the width.

====================================  ===========================================
Item                                  um
====================================  ===========================================
core width                            177.1 (1.08 um kept clear at each edge)
eight SRAMs                           133.8
halos between pairs                   6.0 (1 um each side, three places)
four channels                         37.2, about 9.3 each after snapping to
                                      the site grid
SRAM row height                       42, from y = 1.08
north band                            about 42, up to the core edge at 84.78
====================================  ===========================================

The channels are a little narrower than the 10 um that the channel logic was
planned for, because the bank is smaller than planned and the outline
follows the 52% starting utilization.

The band of about 42 um along the north edge holds the input and output
flops, the pseudo-LRU flops, the victim and encode logic and the
pending-write register. The 110 partition pins (56 inputs, 54 outputs) are on
the north edge near its centre on M5. At four M5 tracks apart they take
about 21 um. The farthest SRAM pins are about 150 um of wire from the
centre, about 70 ps at the slow corner.

The SRAMs block M1 to M4. The partition routes on M1 to M6 and crosses the
SRAMs on M5 and M6, with its power grid up to M6. The top routes signals on M1
to M7 and crosses the partitions only on M7. M8 and M9 carry the top power
grid, and the supply feed points are modelled as bumps on M9. Power straps on
M7 cross the partitions and feed their M6 grid.

Pins
~~~~

==================  =====  ==================================================
Edge                Pins   Ports
==================  =====  ==================================================
south, head only    623    ``mesh_req`` (62), ``mesh_wdat`` (271),
                           ``mesh_rsp`` (273), ``mesh_ack`` (16), ``clk``
north, head only    628    ``d2d_tx`` (356), ``d2d_rx`` (272)
west                178    AXI4-Lite (106), ``cfg_clk_phase``, ``rst_n``,
                           ``cfg_rst_n``, ``slice_id`` (3), ``test_mode``,
                           ``scan_en``, ``scan_in`` (32), ``scan_out`` (32)
east                0
==================  =====  ==================================================

North and south pins alternate between the vertical layers M3 and M5, which
offer about 9,200 tracks across the 190.8 um of the head, so the 623 south
pins average one per 15 tracks. Bit ``i`` of the write data and of the read data
share one column of the head, with the matching flit bits straight above on
the north edge, so the two 256-bit data paths cross the head from south to
north without turning. With their headers that is about 700 vertical wires,
about a tenth of the 6,900 vertical tracks of M3, M5 and M7. West pins are on
M4, with the scan ports of the south row at the south end of the edge and
those of the north row at the north end.

East of the head the top's signal wiring runs along the spine on M4 and M6,
because M7 is vertical and M1 to M6 belong to the partitions. The spine
carries about 180 signals at its west end: the request bus (45 shared bits
and 8 valid bits), the reset, ``slice_id``, the 49-bit result OR, 8
``init_done``, ``scan_en``, 64 scan wires and the clock. M4 and M6 give about
430 tracks in 12 um.

Areas and utilisation
~~~~~~~~~~~~~~~~~~~~~

The plan started from estimates of 26,000 cells per bank and 17,000 for the
top's logic. The first synthesis of each level replaced them, with
``FWD_ENTRIES = 48``.

=========================  ==========  ==========  ==========================================
Level                      Planned     Synthesis   Note
=========================  ==========  ==========  ==========================================
``tag_bank``               26,000      15,412      8 SRAMs included. 2,615 flops, of which
                                                   1,792 are pseudo-LRU state
``aphidel_hs`` own logic   17,000      45,704      49,584 mapped, less 3,880 buffers that the
                                                   floorplan removes. 13,385 flops, of which
                                                   4,646 are the write buffer
Slice                      225,000     169,000     8 x 15,412 + 45,704
=========================  ==========  ==========  ==========================================

The bank came out smaller than planned because the correction and compare
logic of a way is about 700 cells, not the 2,000 assumed. The top came out
larger because its buffers are flops: the write buffer (8 lines of 512 bits),
the receive buffer (8 flits), the command queue (16 headers) and the table
(48 entries of about 60 bits). Both are the function as specified, so the
planned sizes are corrected to these figures and nothing is added or cut. Of
the accepted table sizes, 48 entries brings the slice nearest the planned
225,000 cells. Repair and clock-tree buffers add to the placed counts, which
the run records give.

=========================  =============  =========================================
Item                       Area (um2)     Note
=========================  =============  =========================================
SRAMs in a partition       5,618          8 x 16.72 x 42
Cells in a partition       2,098          after synthesis and the scan swap
Partition core             14,825         (5,618 + 2,098) / 0.52
Top cells                  about 7,500    after synthesis
Head                       35,098         190.8 x 184, about 21% filled by the
                                          top's cells before repair
=========================  =============  =========================================

The partition's outline follows from the starting utilization of 52%. Its
height stays 86 um, which holds the 42 um SRAM row and the flop band above it,
and the core width becomes 14,825 / 83.7 = 177.1 um, so the partition is
179.28 x 86 um with 1.08 um kept clear at each side.

Budgets
-------

Each path between the top and a partition runs from a flop to a flop in one
cycle. The partition's port budgets give the partition 300 ps inside and the
top 700 ps for the spine crossing. The figures below are estimates at the
slow corner (SS, 0.63 V, 100 C) until placed timing gives real ones.

Spine
~~~~~

The farthest partition pin, in the middle of ``u_bank3``, is about 640 um
from the issue and result registers at the east edge of the head. Buffered M6
costs about 40 to 45 ps per 100 um at the slow corner, so 640 um costs about
290 ps. The clock tree cannot balance the far partitions against the head
closely, so we allow about 100 ps of skew in either direction.

==================================  =====================  =====================
Item (ps)                           Cycle 2, to the banks  Cycle 6, to the top
==================================  =====================  =====================
clock to output                     50                     in the partition
buffered wire, 640 um               290                    290
taps to 8 partitions, or result OR  50                     60
skew                                100                    100
uncertainty                         30                     30
setup                               in the partition       30
total of the top's 700              520                    510
margin                              180                    190
==================================  =====================  =====================

Hold and edges at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold on every partition input belongs to the top. The top guarantees that no
input changes sooner than 50 ps after the clock at the partition's registers,
at every corner, and buffers its own short paths to meet that. The partition
therefore adds no hold buffers on its inputs, which would cost setup on the
paths that cross the whole spine (four of them, 114 ps at SS, sat on one input
of run T16). In run T16 the inputs of the column next to the head (``u_bank0``
and ``u_bank4``) arrived 82 ps or more after their clock pin at FF, those of
the next column 172 ps or more, so only the first column needs the top's
buffers.

The top drives each partition input from a buffer beside the pin, and each
partition output drives up to 170 um of spine (48 fF) with an edge of at most
100 ps. The partition's timing views are single values taken at one input
edge, so they are written at the edge that the top delivers (25 ps at SS, 12
ps at TT and 8 ps at FF) and their input pins carry a 25 ps limit, which the
top's repair and sign-off hold. Written at 0 ps, the T16 views hid 58 ps of a
partition input path from the top.

If flat timing shows that the spine cannot close, a register stage at the
middle of the spine is the fallback. It adds one cycle in each direction,
which brings the forward latency to the limit of 10 cycles and widens the
same-set window from six to eight cycles.

SRAM to compare
~~~~~~~~~~~~~~~

Cycle 4 runs from the SRAM clock to the registers after the tag compare. The
kit gives only a typical SRAM model, with a clock-to-output of 218 ps. We
derate it by 10% for the slow corner. These figures are estimates.

=========================================  =========
Item                                       ps
=========================================  =========
SRAM clock to output, 218 ps + 10%         240
SRAM pin to channel logic                  10
pending-write bypass mux                   20
syndrome and parity trees, 6 levels        150
syndrome decode and correction, 4 levels   100
tag compare and valid check, 6 levels      150
setup and uncertainty                      60
total                                      730
margin                                     270
=========================================  =========

The margin must also hold about 5% of the period (50 ps) that the partition
keeps in reserve for the kit update (8% more wire capacitance on M1 to M3,
5% on M4 to M7). If the path does not close, a capture register after the
SRAMs is the fallback, at one cycle of forward latency.

The issue match in cycle 1 is the top's hardest path. It compares 40 address
bits against 48 table entries and 8 retry entries, and 11 bank and set bits
against the 6 entries of the window, then decides and reserves. We estimate
about 17 logic levels, about 530 ps with clock to output, setup and
uncertainty. Flags such as "a read can issue" are computed a cycle ahead and
held in flops to keep this path short.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells are held to 25% of the cells at each level. We start with LVT and
RVT everywhere and allow SLVT only on the issue match, the SRAM-to-compare
path and the spine repeaters.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is limited to 3% of the supply on each rail. The drops of the
two levels add, so the limit is shared out.

==============  ==============  ================  ==================================
Level           Share           At 0.63 V         Load counted
==============  ==============  ================  ==================================
``tag_bank``    1%              6.3 mV            8 SRAMs at 3 mW each (24 mW) and
                                                  the cells
``aphidel_hs``  2%              12.6 mV           8 partitions and the top's cells
==============  ==============  ================  ==================================

The SRAMs alone draw 24 mW in a partition, about 38 mA at 0.63 V, and
192 mW in the slice. The cell power comes from the activity of the
``workload`` testbench run and is not estimated here.

Checking
--------

The ordering and replay rules above are checked by two Murphi models run by
``make model``: ``model/messages.m`` (the messages between the slice and the
dies) and ``model/pipeline.m`` (the pipeline cycle by cycle, with its tables
and exactly the stalls and the one bypass listed here). The top-level
testbench is written from the interface specification. The covering test of
each review finding is listed in the design review.
