Aphidel-HS interface
====================

Aphidel-HS is one home slice of the stacked DRAM cache. It receives line
requests from the mesh, looks their sector up in its tags, and sends one
command for each lookup to the die that holds the frame. Data comes back on
the die-to-die (d2d) link and is returned to the mesh. This page gives what
is seen at the ports and registers, fully enough to build a testbench from.
Internal structure and timing budgets are in the plan (``plan.rst``).

Every port is synchronous to the rising edge of ``clk``, except the AXI4-Lite
ports, which are timed on ``cfg_clk`` (every second rising edge of ``clk``,
see `Configuration clock`_), and the two resets.

Addresses
---------

A request carries a 46-bit byte address. The slice works on 64-byte lines
grouped into 1 KB sectors.

============  ==========  =============================================
Field         Bits        Meaning
============  ==========  =============================================
byte          5:0         ignored, every request moves a whole line
line          9:6         line in the sector
index         23:10       folded into slice, bank and set (below)
tag           45:24       22-bit sector tag
============  ==========  =============================================

The index is folded with the tag so that neighbouring sectors spread over the
slices and banks::

    fold[13:0]  = addr[37:24] ^ {6'b0, addr[45:38]}
    hash[13:0]  = addr[23:10] ^ fold
    slice       = hash[13:11]
    bank        = hash[10:8]
    set         = hash[7:0]

Tag and hash together give back the sector address (``addr[23:10] = hash ^
fold``), so the tag store needs no other address bits. For example, address
``46'h0000_0100_0400`` has tag ``22'h000001``, fold ``14'h0001`` and index
``14'h0001``, so its hash is ``14'h0000``: slice 0, bank 0, set 0.

The slice serves only addresses whose slice field equals the ``slice_id``
strap. Each slice, bank and set has eight ways. Way ``w`` of every set always
lives on die ``w ^ slice_id`` (its owner), so each die holds exactly one frame
of 1 KB for each slice, bank and set.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ===================================================
Port                Dir    Width  Description
==================  =====  =====  ===================================================
``clk``             in     1      core clock, 1.0 GHz
``cfg_clk_phase``   in     1      phase of the system's 500 MHz configuration clock,
                                  high in every second ``clk`` cycle
``rst_n``           in     1      core reset, active low, asserted asynchronously
``cfg_rst_n``       in     1      configuration reset, active low, asserted
                                  asynchronously
``slice_id``        in     3      strap, static after power-up
``test_mode``       in     1      0 in functional mode, 1 in scan shift
``scan_en``         in     1      scan shift enable
``scan_in``         in     32     scan chain inputs
``scan_out``        out    32     scan chain outputs
==================  =====  =====  ===================================================

Mesh requests
~~~~~~~~~~~~~

==================  =====  =====  ===================================================
Port                Dir    Width  Description
==================  =====  =====  ===================================================
``mesh_req_valid``  in     1      request valid
``mesh_req_ready``  out    1      slice can take a request (a flop output, held low
                                  by the core reset)
``mesh_req_op``     in     2      0 read, 1 write, 2 and 3 are not defined
``mesh_req_addr``   in     46     byte address
``mesh_req_id``     in     12     requester's id, returned with the response
==================  =====  =====  ===================================================

A request is accepted in a cycle in which ``mesh_req_valid`` and
``mesh_req_ready`` are both high. The mesh must hold a request until it is
accepted. A write's id must differ from that of every other write that has
been accepted and has not yet had both data beats accepted.

Mesh write data
~~~~~~~~~~~~~~~

===================  =====  =====  ===================================================
Port                 Dir    Width  Description
===================  =====  =====  ===================================================
``mesh_wdat_valid``  in     1      data beat valid
``mesh_wdat_ready``  out    1      slice can take a beat (a flop output, held low by
                                   the core reset)
``mesh_wdat_id``     in     12     id of the write that the beat belongs to
``mesh_wdat_last``   in     1      0 on the first beat (bytes 31:0 of the line), 1 on
                                   the second (bytes 63:32)
``mesh_wdat_data``   in     256    data
===================  =====  =====  ===================================================

Every write has exactly two beats. They may be presented from the cycle after
the write request was accepted, never earlier, and the beats of different
writes come in the order in which the writes were accepted. Beats of one
write need not be back to back. The slice compares each accepted beat with the
oldest write still waiting for data: a beat is stored if its id equals that
write's id and its ``mesh_wdat_last`` equals the beat that the write expects
next. Any other beat is dropped and counted in ``DROPPED_BEATS``. A beat that
arrives after a core reset for a write accepted before it is dropped this way,
so later writes stay aligned with their data.

Mesh responses
~~~~~~~~~~~~~~

===================  =====  =====  ===================================================
Port                 Dir    Width  Description
===================  =====  =====  ===================================================
``mesh_rsp_valid``   out    1      data beat valid
``mesh_rsp_ready``   in     1      mesh can take the beat
``mesh_rsp_id``      out    12     id of the read
``mesh_rsp_status``  out    2      status from the die that supplied the data
                                   (0 good, other values as the die reports them)
``mesh_rsp_beat``    out    1      0 for bytes 31:0, 1 for bytes 63:32
``mesh_rsp_data``    out    256    data
===================  =====  =====  ===================================================

Every read that is not answered with an error on the acknowledge channel gets
exactly two beats here, beat 0 first. Beats of different reads may
interleave, and reads to different lines may complete in any order. A beat is
transferred when valid and ready are both high, and the slice holds it until
then.

Mesh acknowledges
~~~~~~~~~~~~~~~~~

===================  =====  =====  ===================================================
Port                 Dir    Width  Description
===================  =====  =====  ===================================================
``mesh_ack_valid``   out    1      acknowledge valid
``mesh_ack_ready``   in     1      mesh can take the acknowledge
``mesh_ack_id``      out    12     id of the request
``mesh_ack_status``  out    2      see the table below
===================  =====  =====  ===================================================

======  ==============  ==========================================================
Status  Name            Meaning
======  ==============  ==========================================================
0       ``OKAY``        write done: its command and both data beats have been sent
                        on ``d2d_tx``
1       ``DECERR``      the slice field is not ``slice_id``, or the opcode is 2 or
                        3; nothing was forwarded
2       ``TAGERR``      the lookup found a tag entry it could not correct; nothing
                        was forwarded and the bad entry was invalidated
======  ==============  ==========================================================

Every request gets exactly one acknowledge or two data beats, never both.
A read gets an acknowledge only with status ``DECERR`` or ``TAGERR``. A write
always gets one acknowledge.

D2D transmit
~~~~~~~~~~~~

==================  =====  =====  ===================================================
Port                Dir    Width  Description
==================  =====  =====  ===================================================
``d2d_tx_valid``    out    1      a flit is sent this cycle
``d2d_tx_flit``     out    354    command header and data beat, below
``d2d_tx_credit``   in     1      one flit credit for each cycle in which it is high
==================  =====  =====  ===================================================

The slice sends a flit only while it holds a credit, and every flit sent uses
one. It holds no credit after ``rst_n``. The controller, reset and released
with ``rst_n``, returns credits by pulses and may start in the first ``clk``
cycle after the release, and every pulse from that cycle on is counted. The
slice holds at most 255 credits, so the controller must never have given more
than 255 that the slice has not yet used. A flit carries a command header and
a data beat, each with its own valid bit.

==========  ==================  ==================================================
Bits        Field               Meaning
==========  ==================  ==================================================
255:0       ``data``            write data beat
256         ``data_valid``      ``data`` holds a beat
257         ``cmd_valid``       the header fields below hold a command
259:258     ``cmd_op``          0 ``READ``, 1 ``FILL``, 2 ``WRITE``, 3 ``FLUSH``
262:260     ``cmd_die``         die that executes the command (the owner)
268:263     ``cmd_entry``       forwarding-table entry of a ``READ`` or ``FILL``,
                                returned with its data
269         ``cmd_writeback``   the frame's dirty lines are written back first
275:270     ``cmd_wb_entry``    entry returned with the write-back's acknowledge
278:276     ``cmd_slice``       ``slice_id`` in every command, ``FLUSH`` included
281:279     ``cmd_bank``        bank of the frame
289:282     ``cmd_set``         set of the frame
293:290     ``cmd_line``        line in the sector
315:294     ``cmd_tag``         tag of the requested sector
337:316     ``cmd_victim_tag``  tag of the sector written back
353:338     ``cmd_dirty``       dirty lines of the sector written back
==========  ==================  ==================================================

Fields that a command does not use are 0. The die executes the commands that
it receives in the order in which the slice sent them:

=========  ==========================================================================
Command    What the die does
=========  ==========================================================================
``READ``   returns the line from its frame, two ``DATA`` flits with ``cmd_entry``
``FILL``   if ``cmd_writeback``: writes the dirty lines of the frame to memory at
           the victim's sector address and acknowledges with ``WB_ACK`` and
           ``cmd_wb_entry``; then reads the line from memory into the frame and
           returns it as for ``READ``
``WRITE``  if ``cmd_writeback``: as for ``FILL``; then writes the two beats into
           the frame's line. Nothing is returned for the write itself
``FLUSH``  discards any ``WRITE`` still waiting for its beats, then answers
           with ``FLUSH_ACK`` once every earlier command to this die has been
           answered
=========  ==========================================================================

The memory address of a sector is rebuilt from ``cmd_tag`` (or
``cmd_victim_tag``), ``cmd_slice``, ``cmd_bank`` and ``cmd_set`` by the fold
above. Write data travels in the data field of the flits in the order of the
``WRITE`` headers, two beats for each ``WRITE``, beat 0 first. A ``WRITE``'s
beat 0 is in its own flit or a later one, and the slice sends a ``WRITE``
header only while at most one beat of earlier writes is still to be sent, so
every beat follows its header within two flits. For example, two writes W1 and
W2 followed by a read R can go out as the flits (W1, W1 beat 0), (W2, W1 beat
1), (R, W2 beat 0), (no header, W2 beat 1). The die takes the beats in that
order and executes a ``WRITE`` once both of its beats have arrived, still in
command order. A core reset can stop the flits after a ``WRITE`` header and
before its beats. No beat for that ``WRITE`` comes later, and the ``FLUSH``
that follows the reset tells the die to drop it.

D2D receive
~~~~~~~~~~~

==================  =====  =====  ===================================================
Port                Dir    Width  Description
==================  =====  =====  ===================================================
``d2d_rx_valid``    in     1      a flit is received this cycle
``d2d_rx_flit``     in     270    response, below
``d2d_rx_credit``   out    1      one credit returned for each cycle in which it is
                                  high
==================  =====  =====  ===================================================

==========  ===============  =====================================================
Bits        Field            Meaning
==========  ===============  =====================================================
255:0       ``data``         data beat of a ``DATA`` flit
257:256     ``rsp_type``     0 ``DATA``, 1 ``WB_ACK``, 2 ``FLUSH_ACK``, 3 is ignored
263:258     ``rsp_entry``    entry from the command
264         ``rsp_beat``     beat of a ``DATA`` flit
267:265     ``rsp_die``      die that answers
269:268     ``rsp_status``   status of a ``DATA`` flit, passed to ``mesh_rsp_status``
==========  ===============  =====================================================

The slice has a receive buffer of eight flits and gives the controller eight
credits after a core reset. Every flit uses one credit. The credit of a
``DATA`` flit is returned when its beat leaves the buffer for the ``mesh_rsp``
output register, and that of any other flit (an acknowledge, a ``DATA`` or
``WB_ACK`` flit discarded during the flush, or a flit of ``rsp_type`` 3)
within three cycles of its arrival. At most one credit is returned per cycle,
so owed credits are returned one a cycle, in no set order, with no idle cycle
while any is owed. An acknowledge's credit can therefore come a few cycles
late while beats are leaving. The controller may send a flit only while it
holds a credit. The two ``DATA`` flits of one command come beat 0 first.

Largest die round trip
~~~~~~~~~~~~~~~~~~~~~~

With the 48 forwarding-table entries built, the slice keeps the full request
rate while every command is answered within 32 cycles, counted from the cycle
in which its flit is on ``d2d_tx`` to the cycle in which its first response
flit (``DATA`` or ``WB_ACK``) is on ``d2d_rx``. This needs at least about 31
entries. The smaller accepted tables keep full rate up to about 35 cycles
(32 entries) and 18 cycles (24 entries). Longer round trips are served
correctly at a lower rate, because the table then runs out of entries.

AXI4-Lite
~~~~~~~~~

A standard AXI4-Lite slave with 12-bit addresses and 32-bit data, timed on
``cfg_clk``: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The slice takes one write at a
time (address and data may come in either order) and one read at a time.
Address bits 1:0 are ignored, so every access decodes by word. Addresses not
in the register map read 0 and ignore writes, with response
``OKAY``. Byte strobes are honoured for writable fields. Protection bits are
not used and have no ports.

Configuration clock
~~~~~~~~~~~~~~~~~~~

``cfg_clk`` is ``clk`` gated inside the slice. The slice registers
``cfg_clk_phase`` and opens the gate for the cycle after each cycle in which
it was high, so ``cfg_clk`` rises at the end of that following cycle. For
example, with ``cfg_clk_phase`` high in cycles 0, 2 and 4, ``cfg_clk`` is
high in the first half of cycles 2, 4 and 6 and rises at the start of each.
The system drives ``cfg_clk_phase`` so that these edges line up with its own
500 MHz configuration clock. AXI inputs are sampled and AXI outputs change
only on ``cfg_clk`` edges. In scan shift the gate is open.

Registers
---------

============  ===================  ====  ===========================================
Offset        Name                 Type  Fields
============  ===================  ====  ===========================================
``0x000``     ``ID``               RO    ``0x4148_5301``
``0x004``     ``STATUS``           RO    [0] ``ready``: sweep and flush done;
                                         [1] ``sweep_done``; [15:8] entries in use
``0x008``     ``CONFIG``           RO    [2:0] ``slice_id``; [13:8] number of
                                         forwarding-table entries
``0x010``     ``ECC_CORRECTED``    RW1C  [15:0] lookups that corrected a single-bit
                                         error, saturating
``0x014``     ``ECC_FATAL``        RW1C  [15:0] lookups that found an uncorrectable
                                         entry, saturating
``0x018``     ``ECC_LOG``          RW1C  [0] ``valid``; [3:1] bank; [11:4] set;
                                         [14:12] way of the first uncorrectable entry
                                         since the log was cleared
``0x01C``     ``DROPPED_BEATS``    RW1C  [15:0] write beats dropped, saturating
``0x020``     ``DECODE_ERRORS``    RW1C  [15:0] requests answered ``DECERR``,
                                         saturating
``0x030``     ``ECC_INJECT``       RW    [1:0] 0 and 3 off, 1 flip one bit, 2 flip
                                         two bits; see below
============  ===================  ====  ===========================================

RW1C: a write clears each bit whose written value is 1, within the bytes
that the strobes enable. Writing ``0xFFFF`` clears a counter. Writing 1 to
bit 0 of ``ECC_LOG`` clears ``valid``, so that the next uncorrectable entry is
recorded. Bank, set and way keep their values unless their bits are written
with 1, and they mean nothing while ``valid`` is 0. All registers except
``ID`` and ``CONFIG`` are in the core domain and are cleared by ``rst_n``.

``ECC_INJECT`` arms an error for the next tag write. The first lookup issued
after the register is set to 1 or 2 carries the mode to its bank and clears
the register. If that lookup writes its tag entry, the entry is stored with
bit 0 (mode 1) or bits 0 and 1 (mode 2) inverted. Bits 0 and 1 are tag bits,
so the next lookup of that set corrects the entry (mode 1) or finds it
uncorrectable (mode 2). A lookup that writes nothing uses up the request. A
value of 3 arms nothing, reads back 3 and is not cleared by a lookup.

Normal operation
----------------

Each accepted request with a good slice field and opcode is looked up in its
bank. The outcome, the command sent and the mesh response are:

==========  ======================  ==================================  ==========================
Request     Lookup                  Command on ``d2d_tx``               Mesh response
==========  ======================  ==================================  ==========================
read        sector hit, line valid  ``READ`` to the owner               two data beats
read        sector hit, line        ``FILL`` to the owner               two data beats
            invalid
read        sector miss             ``FILL`` to the victim way's owner  two data beats
                                    with write-back if the victim has
                                    dirty lines
write       sector hit              ``WRITE`` to the owner              ``OKAY`` once sent
write       sector miss             ``WRITE`` to the victim way's       ``OKAY`` once sent
                                    owner, with write-back as above
any         uncorrectable entry     none                                ``TAGERR``
==========  ======================  ==================================  ==========================

A sector is present in a way when the way's tag matches and at least one of
its valid bits is set. On a miss the victim is the lowest-numbered way with
no valid line and no ``FILL`` or write-back in flight; if there is none, it is
the way that the set's pseudo-LRU tree points to among the ways with no
``FILL`` or write-back in flight (see the plan for the tree). A miss installs
the new tag in the victim way with only the requested line valid (and dirty
for a write). A write hit sets
the line's valid and dirty bits. A read of an invalid line in a present
sector sets the line's valid bit. A die's frame therefore always holds the
sector that the tag names, and the write-back always goes to the same die as
the command that replaces the sector.

Latency without contention: a command is on ``d2d_tx`` 8 cycles after the
cycle in which its request was accepted (limit 10), as long as a write's two
beats are accepted within 5 cycles of the request. The first data beat is
valid on ``mesh_rsp`` 3 cycles after its ``DATA`` flit is on ``d2d_rx``
(limit 5), while ``mesh_rsp_ready`` is high.

Throughput: the slice accepts one request per cycle while requests to one
bank and set are at least 7 cycles apart, and moves one line every two cycles
in each direction. Headers and write data use separate fields of a flit, so
a mix of half reads and half writes in any order fills both fields in most
cycles.

When requests meet
------------------

Each case states what is seen at the ports. The order of requests that do not
meet on a line is free.

================================  ==============================================================
Case                              Outcome
================================  ==============================================================
same line                         Requests to one line take effect in the order in which they
                                  were accepted: a read returns the data of the last write to
                                  that line accepted before it. A later request waits in the
                                  retry queue while an earlier ``READ`` or ``FILL`` of the line
                                  is in flight.
same sector, other line           Free order. A request to a sector whose write-back is in
                                  flight waits in the retry queue until the die acknowledges
                                  the write-back, so memory is never read before it is written.
same set                          A request waits in the retry queue while an earlier lookup of
                                  the same bank and set has not yet reached the forwarding
                                  table (6 cycles after it issued). A set whose eight ways all
                                  have a fill or write-back in flight holds new requests to it
                                  in the retry queue.
same bank                         One lookup per cycle per slice. A lookup waits in the ingress
                                  while its bank's pending tag write could not be stored; this
                                  happens only when the bank is read in most cycles.
retry queue full                  A request that must wait in the retry queue while it is full
                                  stays in the ingress, and ``mesh_req_ready`` stays low.
                                  Replays leave the queue in arrival order, with priority over
                                  new requests.
forwarding table full             A read needs two free entries and a write one; otherwise the
                                  request stays in the ingress.
write buffer full                 ``mesh_req_ready`` is low while no write-buffer slot is free.
d2d credits exhausted             Commands queue inside the slice. When the command queue is
                                  full, requests stay in the ingress.
mesh responses held off           Data stays in the receive buffer and credits are not
                                  returned; acknowledges stay in their queue, and requests
                                  stop once it is full.
errors                            ``DECERR`` and ``TAGERR`` are on the acknowledge channel.
                                  A ``DECERR`` write's data beats are still taken and then
                                  discarded.
================================  ==============================================================

Resets
------

Either reset may be asserted and released at any time, as a pulse of any
width, with the one limit on ``rst_n`` during the flush given below.

``rst_n`` alone resets the core domain. From its assertion,
``mesh_req_ready``, ``mesh_wdat_ready``, ``mesh_rsp_valid``,
``mesh_ack_valid``, ``d2d_tx_valid``, ``d2d_rx_credit``, ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low, and no request, write beat or AXI
transfer is taken. They are held low by the core reset synchroniser, which
is asserted with ``rst_n`` and released with the second rising edge of
``clk`` after the release of ``rst_n``. Every request in flight is dropped
without a response. After the release the slice:

1. clears every tag entry to invalid with a valid code and clears the
   pseudo-LRU state (256 cycles);
2. sends ``FLUSH`` to each of the eight dies as credits allow, returns its
   eight receive credits, and discards every ``DATA`` and ``WB_ACK`` flit
   until ``FLUSH_ACK`` has come from all eight dies;
3. raises ``mesh_req_ready`` and ``mesh_wdat_ready``, and sets
   ``STATUS.ready``.

From the release until the slice is ready, the mesh ready and valid outputs
stay low and d2d carries only this flush traffic (the eight ``FLUSH`` flits
and the receive credits). The core-domain registers read their reset values
from the first AXI transfer after the release.

Responses to commands sent before the reset therefore never complete new
requests. A ``FLUSH_ACK`` carries nothing that tells one flush from another,
so ``rst_n`` must not be asserted again while a flush is under way, that is
from the end of the sweep until ``STATUS.ready`` is set. A second reset in
that window can leave a ``FLUSH_ACK`` of the interrupted flush in flight,
which the next flush would count, and the slice could become ready before an
old ``DATA`` flit has arrived.

``cfg_rst_n`` alone resets only the AXI4-Lite interface. From its assertion
the AXI ready and valid outputs are low, and a transfer in progress is
abandoned without a response. Traffic on the mesh and d2d ports goes on, and
the core-domain registers keep their values. ``axi_awready`` and
``axi_arready`` rise with the fourth rising edge of ``cfg_clk`` after the
release, and no transfer is taken before that edge. They stay high until the
first transfer, which is served normally.

The slice drives no output to an unknown value after either reset.

Modes
-----

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift both are
1 and ``clk`` runs at 100 MHz. Each scan chain runs from ``scan_in[k]`` to
``scan_out[k]``, and every flop except the reset synchronisers is on a chain.
Clock gates are open while ``scan_en`` is high. ``scan_in`` is ignored and
``scan_out`` carries no meaning while ``scan_en`` is low. Every flop then takes
its functional input, so the chain wiring carries no data in functional mode
and is timed only in scan shift.
