The plan was reviewed before design work began, by reviewers who had no part
in it and worked from the targets and the plan alone. Each finding is a case
that they worked through the plan and showed to fail, and every finding was
accepted. Rows 1 to 14 are that review. Rows 15 to 19 are a second review of
the changed plan. The fix for row 15 changed the architecture, and row 20
records that change and its cost.

Each row names the test that covers it: a testbench run (``+test=NAME``), a
model run by ``make model``, or a project check.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At one request a cycle, half reads and half writes, a single mesh
       response port would carry 1.0 data beat and 0.5 write acknowledges a
       cycle. It carries one, so the best mix reached 750 requests and a line
       every four cycles.
     - high
     - Writes and errors are acknowledged on a separate channel,
       ``mesh_ack``.
     - ``+test=workload``: at least 990 requests and 495 lines each way per
       thousand cycles
   * - 2
     - All eight ways of a set have fills in flight. A write W to sector S
       issues, and a read R to S issues a cycle later. W learns in the bank
       that no way is free and joins the retry queue late, while R installs S
       and reads memory, so R misses W's data. In other orders the late
       request finds the queue full, or waits behind the request that follows
       it.
     - high
     - The set-full check is made at issue from the busy ways in the table,
       and nothing enters the retry queue after issue.
     - ``model/pipeline.m``, ``+test=collide`` (full set, then a write and a
       read of one line)
   * - 3
     - A core reads the 16 lines of one present sector. With fill entries
       matched on the sector alone, lines 1 to 8 fill the retry queue behind
       line 0, and requests to all banks stall for several round trips
       (about 19 to 45 requests per thousand cycles).
     - high
     - ``READ`` and ``FILL`` entries match sector and line, and write-back
       entries match the sector. Only a request that matches needs the retry
       queue. Such a stream is still spaced by the same-set window (row 20).
     - ``+test=collide`` (one sector streamed amid spread traffic, rate
       printed)
   * - 4
     - Keeping the bank's SRAM port free for the write of each lookup blocks
       a request to a bank that was looked up three cycles earlier. In hashed
       bank order that is one request in eight, and issue falls to 8/9 of the
       cycles.
     - medium
     - Each bank has a pending-write register that drains in a cycle without
       a read and feeds a bypass, and the top keeps a mirror of it.
     - ``+test=workload`` (hashed bank order), bank assertion on overflow
   * - 5
     - Ways 1 to 7 of a set have fills in flight. Read O installs in way 0 in
       cycle 5, but the table shows it only from cycle 7. Read Y of the same
       set, issued four or five cycles after O, gets a busy mask without way
       0 and evicts O's sector while its fill is in flight.
     - medium
     - First fixed by a history of recent results in the bank, now by the
       same-set window, which holds Y until O is in the table.
     - ``model/pipeline.m``, ``+test=evict`` (misses in quick succession into
       a nearly busy set)
   * - 6
     - Read X evicts sector S, whose line L is dirty on die A. Read R of S:L,
       a cycle behind X, misses, installs S on die C and fills L from memory
       while A's write-back is still on its way, so R returns stale data.
     - high
     - A write-back keeps a table entry for the victim sector until the die
       acknowledges it, and requests to that sector wait in the retry queue.
       Until the entry is in the table the same-set window holds them.
     - ``model/messages.m``, ``+test=evict`` (late ``WB_ACK``, then a read of
       the evicted line)
   * - 7
     - With the owner set to the requesting die, die 2 alone could take
       32 MB of sectors, so 32,768 entries would name a die that has 16,384
       frames.
     - high
     - The owner belongs to the tag position (way ``w`` lives on die ``w ^
       slice_id``). The sweep writes it and installs keep it.
     - testbench check of the owner on each install, ``+test=random``
   * - 8
     - With ``d2d_tx`` credits stopped and ``mesh_rsp_ready`` low, six write
       hits wait in the command queue with no room reserved for their
       acknowledges, error acknowledges fill the queue, and five write
       acknowledges have nowhere to go when the credits return.
     - high
     - Each command and each acknowledge takes its queue credit at issue and
       returns it when it leaves the port.
     - ``+test=backpressure``
   * - 9
     - ``rst_n`` is asserted between the two data beats of a write. After the
       sweep the slice takes the stray second beat as the first beat of the
       next write, and every later write is one beat off.
     - high
     - Beats carry ``mesh_wdat_id`` and ``mesh_wdat_last`` and follow their
       request. A beat that matches no waiting write is dropped and counted.
     - ``+test=reset_core``
   * - 10
     - A double-bit error in way 2 of a set is never rewritten, so each later
       lookup of the set fails, and the set can neither hit nor install until
       a full reset.
     - high
     - The failing lookup writes the bad way invalid with a good code, logs
       and counts it, and answers ``TAGERR``.
     - ``+test=errors`` (injected double-bit error, then traffic to the other
       ways of the set)
   * - 11
     - A ``slice_id`` register cleared by ``rst_n`` makes the slice reject
       all requests after a core reset until software writes it again.
     - medium
     - ``slice_id`` is a static strap input.
     - ``+test=reset_core`` (a request in the first cycle after ready)
   * - 12
     - Top logic in an 81 um region between the partition columns leaves a
       gap between partitions far over the 12 um limit.
     - high
     - All top units sit in a head region at the west end, the partitions are
       packed 4 um apart, and requests reach them along the spine.
     - floorplan check in CI, flat timing of the spine
   * - 13
     - If a write issues only once both data beats are in, a write miss
       reaches ``d2d_tx`` in cycle 11 or 12, past the limit of 10.
     - medium
     - A write issues once it holds a write-buffer slot, and ``d2d_tx`` waits
       for the beats when it packs the ``WRITE``.
     - ``+test=latency`` (write hits and misses)
   * - 14
     - Eight partitions with four chains each give 32 partition chains, which
       cannot be joined into 24 top chains of at most 1,500 flops when a bank
       has about 3,000 flops.
     - medium
     - The top has 32 chains, each one partition chain and about 350 top
       flops.
     - scan shift simulation of all chains
   * - 15
     - A read R1 that reinstalls a sector whose write-back is in flight holds
       its ``FILL``. A read R2 of another line of that sector, issued behind
       R1, hits the new install, sends its ``FILL`` at once and reads memory
       ahead of the write-back.
     - high
     - The same-set window (row 20) together with the sector match on
       write-back entries. No lookup of a sector issues while its write-back
       is in flight, so no ``FILL`` is held.
     - ``model/pipeline.m``, ``+test=evict``
   * - 16
     - ``DATA`` flits for commands sent before a core reset arrive after the
       sweep and complete new requests that were given the same table
       entries.
     - high
     - After the sweep the slice sends ``FLUSH`` to each of the eight dies and
       discards ``DATA`` and ``WB_ACK`` flits until all eight ``FLUSH_ACK``
       flits are in.
     - ``model/messages.m``, ``+test=reset_core`` (reset with reads in
       flight)
   * - 17
     - A write that has to retry cannot issue without a write-buffer slot,
       while the writes that hold the slots wait behind it in the retry
       queue. The slice deadlocks.
     - high
     - Slots are allocated at the request handshake in request order, and a
       retried write keeps its slot.
     - ``model/pipeline.m``, ``+test=backpressure``
   * - 18
     - A mesh that presents a write's first data beat in the cycle of the
       request handshake has the beat dropped, because beats are matched only
       against writes already accepted.
     - medium
     - The interface specification states that beats come from the cycle
       after the handshake, and a testbench assertion checks it.
     - testbench assertion in all runs, ``+test=latency`` (beat 0 in the
       first allowed cycle)
   * - 19
     - The full request rate depends on how fast the dies answer, which was
       not stated, so the table size could not be checked.
     - medium
     - The interface specification states 32 cycles as the largest round trip
       at full rate, and the forwarding table is sized from it (about 31
       entries needed, 48 built).
     - ``+test=workload`` (dies answering after 32 cycles)
   * - 20
     - The same-set window replaces the bypass from the bank's later stages,
       the bank's history of recent results and the ``FILL`` held for a
       write-back. A request waits in the retry queue while a lookup of its
       bank and set issued in the last six cycles has not reached the table.
       The cases to check are two lookups of one set in the bank pipeline
       together, and a busy mask that misses a way. The cost is that a stream
       into one sector issues one line every seven cycles and, after eight
       requests, holds other traffic in the ingress.
     - medium
     - No fix. The window makes the busy mask exact and leaves one bypass (the
       pending-write register). The cost falls only on requests to one set
       within seven cycles, and the ``collide`` run records it.
     - ``model/pipeline.m``, ``+test=collide``, ``+test=evict``
   * - 21
     - With the same-set window in place, the pending-write bypass is never
       taken. Two lookups of one set are at least seven cycles apart, and the
       write mirror lets a bank read in at most two cycles in a row, so the
       register has drained before the next lookup of its set. A fault in the
       bypass word is invisible at the ports, and the mux serves no case.
     - low
     - Proved unreachable and kept. After a lookup loads the pending-write
       register in cycle t, the mirror never lets the bank read in all of
       t+1 to t+3, so the word has drained by t+3, and the window puts the
       next lookup of that set in cycle 4 no earlier than t+6. The pipeline
       model checks that the bypass is never selected for a lookup; it holds,
       and fails once the window is cut to three or four cycles. The mux
       stays as a guard should the window or the mirror change, since taking
       it out would rebuild and sign off the partition again for no change at
       the ports. Mutants in the bypass word stay undetectable.
     - ``model/pipeline.m`` (invariant and two window runs that must fail);
       testbench probe of the bypass select (rises only in reset)
   * - 22
     - Found by the message model. Two core resets leave two ``FLUSH_ACK``
       flits queued at each die. The slice counts the older pair, becomes
       ready and sends a read to die 0, whose ``DATA`` queues behind the newer
       ``FLUSH_ACK``. A third reset follows, the newer pair completes its
       flush before its ``FLUSH`` is sent, and the old ``DATA`` is taken as the
       answer to a new request.
     - medium
     - The interface specification forbids asserting ``rst_n`` while a flush
       is under way (from the end of the sweep until ``STATUS.ready``), so
       at most one flush is ever in flight. A flush number carried in
       ``FLUSH`` and ``FLUSH_ACK`` would lift the rule and is the fix to make
       if the system cannot keep it.
     - ``model/messages.m``; ``+test=reset_core`` resets only after the
       slice is ready
