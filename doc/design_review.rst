Knapweed-HA design review
=========================

The plan was reviewed before design work against the requirements alone. Concrete cases were worked through it step
by step, its budgets were recomputed, and only faults that could be shown with a failing case were kept. R1 to R12
come from that review. R13 to R16 come from a second reading of the plan, in which the cases were worked by hand and
nothing was run. Each fix is now part of the plan and of the Knapweed-HA interface.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1. Duplicate hint way keeps a stale clear bit
     - Overlapping misses to both lines of a sector take two ways. A remote ``RdShared`` for line 1 rewrites only
       one of them. Once that way is evicted, a local ``RdOwn`` for line 1 hits the other, reads R1 = 0 and
       suppresses ``SnpInv`` while the remote socket holds the line.
     - High
     - The merged word goes into the lowest hit way, and every other hit way is written invalid in the same cycle.
     - ``+test=races``, case ``r1_duplicate_ways``. ``+test=hint_slots`` (the merge written from the second write
       slot). Pipeline model.
   * - R2. Entry closes before its dropped memory data
     - A read whose line was forwarded closes on its acknowledge and hint write. Its ``htid`` is reused, and the late
       memory beats of the old line reach the new requester.
     - High
     - An entry closes only after every snoop response and memory beat that it is owed has arrived.
     - ``+test=races``, case ``r2_late_memory_data``. Message model.
   * - R3. ``WbDirty`` never closes
     - The entry waited for a completion acknowledge that a writeback requester never sends, and every later request
       for the line waited behind it.
     - High
     - A ``WbDirty`` closes when its ``WbAck`` has been sent.
     - ``+test=races``, cases ``r3_writeback_closes`` and ``r3_writeback_flood``. Message model.
   * - R4. Request that matches a closing entry is never woken
     - Entry 9 closes at edge k+1 while a request for its line sits in the intake register in cycle k. The request
       links behind 9 and misses the wake-up that 9 formed from the old links.
     - High
     - An entry that closes in the cycle is left out of the match and the free pick, so the request is allocated
       active.
     - ``+test=races``, case ``r4_ack_meets_request``. Pipeline model.
   * - R5. Registered ready inputs halve every output port
     - With ``mesh_rsp_ready`` registered, the response register cannot load beat 1 until it knows that beat 0 was
       taken, which gives 4 cycles per line against 2.0.
     - High
     - A ready input drives its output register's load enable directly (655 ps left on the mesh ports), and each
       input channel has a two-entry skid buffer behind its registered ready.
     - ``+test=workload`` (``cycles_per_line``). Both ``+test=backpressure`` runs.
   * - R6. Ports accept transfers in reset
     - ``mesh_ack`` and ``mem_wack`` had no ready, and registered readies stayed high for a cycle after the reset
       asserted. An APB read of a counter during a core reset waited for the whole reset.
     - High
     - ``mesh_ack_ready`` and ``mem_wack_ready`` were added, every ready output is forced low by its domain's
       synchronized reset, and a core-register access during a core reset ends at once with ``apb_pslverr``.
     - ``+test=resets``, cases ``core_reset_mid_traffic`` and ``apb_during_core_reset``. ``+test=reset_sweep``.
   * - R7. Late forwarded line overloads the data macros
     - When memory data arrives before the snoop responses, each macro already takes a write and a read per line. A
       late ``RspFwdI`` adds two writes through one shared write register, and one such line in ten gives 2.2 cycles
       per line.
     - High
     - Each macro has its own write register. A late forwarded line goes to the mesh by cut-through from the socket
       skid buffer, and its buffer write takes the cycle that the read would have used.
     - ``+test=workload`` (late forwarded lines). ``+test=races``, cases ``order_data_before_response`` and
       ``order_response_before_data``.
   * - R8. Hint macros have no spare cycle
     - One lookup and one write per request fill every cycle at one request in two. A second lookup for a waiting
       request delays the writes, entries close late and the rate falls to about 2.1.
     - Medium
     - An unchanged word is not written, writes to different ways share a cycle, and a waiting request inherits its
       predecessor's hint result.
     - ``+test=workload`` (``cycles_per_line``). Pipeline model.
   * - R9. Local ``WbDirty`` passes intake
     - A ``WbDirty`` from socket 0 has a defined opcode and good parity, but its pull has no link to go to, so the
       entry hangs.
     - Medium
     - It is rejected and counted like an undefined opcode.
     - ``+test=errors``, case ``local_writeback``. Message model.
   * - R10. Gated registers miss the synchronous reset
     - A counter or configuration register whose gate opens only on an event or a write keeps its old value through
       a reset.
     - Medium
     - The synchronized reset is ORed into every gate enable but that of the APB crossing's holding register, which
       must keep its value through a core reset. Valid and state bits stay outside the gated payloads.
     - The three ``+test=reset_start`` runs. ``+test=resets`` (counters after the core reset). ``make fourstate``.
   * - R11. Late responses after a core reset alone
     - A response for a transaction from before the reset arrives when its ``htid`` is open again for another line.
     - Medium
     - The peers must drain or be reset with the block. A message that no open entry expects is dropped and counted.
     - ``+test=resets``, case ``core_reset_mid_traffic``. ``+test=errors``, cases ``unexpected_*``. Message model.
   * - R12. Clock targets measured by the project's own script
     - The proposal was to bound the sign-off figures ``clock_latency_ns`` and ``clock_skew_ns`` instead. Those
       count the registers alone and leave out the ten macro clock pins that the 350 ps and 80 ps targets include.
     - Low
     - Not adopted. The project's clock script measures the targets as stated and repeats no sign-off check.
     - Clock script on the routed database.
   * - R13. Remote request behind a local one reads stale memory
     - A remote read waits behind a local ``RdOwn`` for the same line. The local agent writes the line in its
       cache. When the remote read activates, it snoops only the remote sockets and returns the old memory data.
     - High
     - A port rule makes the LLC resolve its own copy first and hold a remote request for a line until it has
       received both beats of its own request for that line and resolved its copy. Same-line requests arrive in the
       order sent.
     - Message model.
   * - R14. Local dirty eviction has no ordered way to memory
     - The LLC evicts a dirty line, which it cannot send as ``WbDirty``. A remote read that arrives meanwhile gets
       the old memory data.
     - High
     - A port rule makes the LLC write its dirty evictions to memory by its own path and keep the line, answering
       or holding every request for it, until memory acknowledges the write.
     - Message model.
   * - R15. Inherited hint result clears a sibling's bit
     - A ``WbDirty`` for line 0 looks up R1 = 0. A remote ``RdOwn`` for line 1 comes and goes and writes R1 = 1. A
       request for line 0 waits behind the ``WbDirty``, whose pull finds no data and which writes nothing. The
       waiting request inherits R1 = 0 and writes it, and a later local read of line 1 is suppressed.
     - High
     - The waiting request inherits the word as its predecessor wrote it or would have written it, ORed with the
       predecessor's sibling flag.
     - Message and pipeline models. ``+test=races``, case ``inherited_hint``.
   * - R16. Forwarded data ahead of its ``RspFwdI`` is dropped
     - A socket's data beats arrive before its response. The entry does not expect data yet, drops the beats and
       then waits for data that never comes.
     - High
     - The order of a response and its data is free. An entry accepts data from every socket that it snooped and
       that has not yet answered without data, and keeps it over memory data.
     - ``+test=races``, cases ``order_data_before_response`` (response held back) and
       ``order_response_before_data`` (data held back). Message model.
   * - M3 and P4. Sibling bit formed before the write slot
     - The pipeline model found that a word assembled when the snoops are answered and held until a free write
       cycle writes a stale clear sibling bit if a sibling request arrives in between. The message model found case
       R15 in a shorter form that needs no writeback.
     - High
     - The sibling's bit is the looked-up bit ORed with the sibling flag as it stands in the write cycle, and a
       waiting entry takes its predecessor's flag at the predecessor's close.
     - ``+test=races``, cases ``murphi_m3_inherited_sibling`` and ``murphi_p4_word_at_write``. Both models.
   * - P5. Lookup for a request stalled at intake
     - With the tracker full, a request held at intake that reads the hint macros takes every cycle, so no hint
       write gets a slot, no entry closes and the block deadlocks.
     - High
     - The macros are read only for a request that is allocated in that cycle.
     - ``+test=races``, case ``murphi_p5_full_tracker``. Pipeline model.
   * - M8. An empty pull clears the bit that it passes on
     - A ``WbDirty`` whose pull finds no data passes its line's bit cleared to the entry behind it, which then
       suppresses its snoops while the other remote socket holds the line dirty.
     - High
     - A ``WbDirty`` whose pull found no data passes its looked-up word unchanged.
     - ``+test=races``, case ``murphi_m8_empty_pull``. Message model.

Review of the snoop queues, memory command queue and response path
-------------------------------------------------------------------

The per-link snoop queues, the memory command queue that takes a write only with its pulled line, and the response
path that starts a line only with both beats in the block were reviewed against the requirements, the plan and the
Knapweed-HA interface alone, by working cases by hand. Nothing was run in that review. R17 to R27 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R17. Writeback closes before a late pull answer
     - A pull's two data beats arrive 100 cycles before its ``RspFwdI``. The write goes out, ``WbAck`` follows
       ``mem_wack`` and the ``htid`` is reused by a read, which takes the late ``RspFwdI`` as its own answer.
     - High
     - None needed in the design: ``WbAck`` waits for every answer that the entry expects, the pull's included. The
       interface's ``WbAck`` row now names the pull's answer.
     - Not tested with the answer held back; the bench's writeback cases answer before or with the data.
   * - R18. Two decisions for one decision register
     - A woken entry and a new lookup decide in the same cycle, and a register that takes one decision an edge
       delays one of them past the snoop limit or out of activation order.
     - Medium
     - None needed in the design: the decision register holds both decisions of a cycle, and each link's queue takes
       two pushes, the new lookup first. The plan's Pipeline table says so.
     - ``+test=workload`` and ``+test=races`` meet the case at random. No directed case.
   * - R19. Writes beside reads grow the memory command queue
     - Reads accepted one a cycle while three writebacks' pulled lines complete. A write that joins beside a new
       read makes the queue grow by two items in a cycle, and the fourth read reaches ``mem_req`` at edge 5.
     - Medium
     - A write joins the queue only in a cycle in which no read enters it.
     - ``+test=writeback_queue``, case of reads beside completing writes.
   * - R20. A long stall on one link fills the tracker
     - A socket holds its snoop ready low while 32 local reads broadcast. Every entry then owes it a snoop, no
       request is accepted, and a socket that waits for its own request before it raises the ready deadlocks the
       block.
     - Medium
     - None in the design, since every open entry needs its snoops answered. The interface's row on snoops to one
       socket now says that the tracker stays full once every entry owes that socket a snoop.
     - ``+test=snoop_issue`` (a held link with free entries left).
   * - R21. Late forwarded line through the buffer costs three accesses
     - Memory data is written, and the forwarded line then arrives while an earlier line from the same socket still
       waits in its skid buffer. The line goes through the buffer: two writes and one read per macro.
     - Medium
     - Not changed. A third entry in each socket's data skid buffer would remove the case. The plan's table now
       lists it, and the sustained workload still measures 2.0 cycles per line.
     - ``+test=workload`` (rate only).
   * - R22. Sustained rate condition too loose
     - Peers that answer in 60 cycles plus the block's own 12 give a 72-cycle lifetime, and 32 entries then give
       2.25 cycles per line.
     - Medium
     - The interface now gives the peers' share as the lifetime less the block's own cycles, about 55 cycles at 32
       entries, 53 when a snoop answer comes last.
     - ``+test=workload`` (18-cycle memory latency), ``+test=response_edges`` (memory latency settings 48 and 50).
   * - R23. Write data order against write commands
     - Two writes' commands go out in one order and their data in the other. A controller that pairs data with
       commands by order writes the wrong line.
     - Medium
     - None in the design: every data beat carries its ``htid``. The interface now says that the order between a
       write's command and its data is free, and that the data of several writes may leave in another order than
       their commands.
     - Not tested. The bench's memory model matches data by ``htid``.
   * - R24. Response bound exceeded by a memory beat that waits for its write register
     - A read's last memory beat waits five cycles for its buffer write register while other responses start, and
       the count of responses ahead of it reaches 34 to 35.
     - Low
     - Not changed. The bound of ``TRACKER_DEPTH`` + 2 stands as stated in the interface. The bench saw at most 29
       at 32 entries.
     - ``+test=fairness`` (the count against ``TRACKER_DEPTH`` + 2).
   * - R25. ``WbAck`` after an empty pull waits its turn
     - With 31 ready lines ahead of it, a ``WbAck`` waits about 62 cycles, not a few.
     - Low
     - The plan now says that the ``WbAck`` is ready once the answer is in and takes its turn on ``mesh_rsp``.
     - ``+test=writeback_queue`` (``WbAck`` with ``mem_req_ready`` low), ``+test=fairness``.
   * - R26. Duplicate answer leaves a queue item for a closed entry
     - A duplicate ``RspS`` for a reused ``htid`` is taken as the answer to a snoop that still waits in a stalled
       link's queue. The entry closes and its queue item later goes out for another entry.
     - Low
     - Not changed. A duplicate answer breaks the socket links' port rules, which the block relies on.
     - Not tested.
   * - R27. Core reset in the middle of a write
     - A core reset between a write command and its data beats leaves the memory controller with a write that never
       completes.
     - Low
     - Not changed. The interface already requires every peer to drain or be reset before ``core_rst_n`` is
       released.
     - Not tested.
