Knapweed-HA interface
=====================

Knapweed-HA is one home-agent slice. It receives coherent requests for lines homed in the slice from the mesh stop,
reads memory speculatively, snoops the remote sockets unless the hint cache proves that none of them holds the line,
and returns the line to the requester through the mesh stop. This page is the contract that the testbench and the
reference model check. Behaviour that it leaves free is marked as free, and a checker must accept every allowed outcome.

Clocks and cycles
-----------------

Everything except the APB slave runs on ``core_clk`` (1.25 ns). The APB slave runs on ``pclk`` (10 ns), which has no
phase relation to ``core_clk``. Every port samples and launches on the rising edge of its clock.

A transfer on a valid/ready channel happens at a rising edge at which valid and ready are both high. A valid, once
high, must stay high with its payload unchanged until the transfer. A ready may rise and fall freely. The block obeys
the same rule on its outputs, and never makes a valid depend on a ready in the same cycle.

Edges are numbered from the edge at which a request transfers, which is edge 0. A latency is the number of the edge at
which the receiver samples the valid output that carries the request.

Ports
-----

Every output is driven by a register next to its pin. Every input is registered next to its pin, except a ready input,
which drives the load enable of its output register directly.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Use
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``mesh_req_valid``, ``mesh_req_ready``
     - in, out
     - 1, 1
     - Request channel from the mesh stop
   * - ``mesh_req_flit``
     - in
     - 96
     - Request flit, see below
   * - ``mesh_ack_valid``, ``mesh_ack_ready``
     - in, out
     - 1, 1
     - Completion acknowledge from the requester
   * - ``mesh_ack_htid``
     - in
     - 6
     - Tracker ID being acknowledged
   * - ``mesh_rsp_valid``, ``mesh_rsp_ready``
     - out, in
     - 1, 1
     - Response channel to the mesh stop
   * - ``mesh_rsp_opcode``
     - out
     - 2
     - ``DataS`` 0, ``DataE`` 1, ``DataM`` 2, ``WbAck`` 3
   * - ``mesh_rsp_dst``
     - out
     - 10
     - Source ID of the request
   * - ``mesh_rsp_tag``
     - out
     - 30
     - Requester's tag, unchanged
   * - ``mesh_rsp_htid``
     - out
     - 6
     - Tracker ID that the requester acknowledges
   * - ``mesh_rsp_beat``, ``mesh_rsp_data``
     - out
     - 1, 256
     - Beat number and half line
   * - ``sockK_snp_valid``, ``sockK_snp_ready``
     - out, in
     - 1, 1
     - Snoop to remote socket K+1 (K = 0, 1, 2)
   * - ``sockK_snp_type``
     - out
     - 2
     - ``SnpShared`` 0, ``SnpInv`` 1, ``SnpPull`` 2
   * - ``sockK_snp_addr``, ``sockK_snp_htid``
     - out
     - 40, 6
     - Line address and tracker ID
   * - ``sockK_rsp_valid``, ``sockK_rsp_ready``
     - in, out
     - 1, 1
     - Snoop response from socket K+1
   * - ``sockK_rsp_type``, ``sockK_rsp_htid``
     - in
     - 2, 6
     - ``RspI`` 0, ``RspS`` 1, ``RspFwdI`` 2, ``RspCnflt`` 3
   * - ``sockK_dat_valid``, ``sockK_dat_ready``
     - in, out
     - 1, 1
     - Forwarded dirty data from socket K+1
   * - ``sockK_dat_htid``, ``sockK_dat_beat``, ``sockK_dat_data``
     - in
     - 6, 1, 256
     - Tracker ID, beat number, half line
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - 1, 1
     - Memory command
   * - ``mem_req_write``, ``mem_req_addr``, ``mem_req_htid``
     - out
     - 1, 40, 6
     - 0 read, 1 write; line address; tracker ID
   * - ``mem_rdat_valid``, ``mem_rdat_ready``
     - in, out
     - 1, 1
     - Memory read data
   * - ``mem_rdat_htid``, ``mem_rdat_beat``, ``mem_rdat_data``
     - in
     - 6, 1, 256
     -
   * - ``mem_wdat_valid``, ``mem_wdat_ready``
     - out, in
     - 1, 1
     - Memory write data
   * - ``mem_wdat_htid``, ``mem_wdat_beat``, ``mem_wdat_data``
     - out
     - 6, 1, 256
     -
   * - ``mem_wack_valid``, ``mem_wack_ready``
     - in, out
     - 1, 1
     - Memory write acknowledge
   * - ``mem_wack_htid``
     - in
     - 6
     -
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - APB clock and reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - Byte address (bits 1:0 ignored) and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB completion
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable, test mode (both low in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains; ``scan_out`` is 0 in the RTL and is connected when the chains are stitched

Request flit
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - Line address (64-byte lines)
   * - 43:40
     - Opcode: ``RdShared`` 1, ``RdOwn`` 2, ``WbDirty`` 3; every other value is undefined
   * - 53:44
     - Source ID. Bits 9:8 name the requester's socket: 0 is this socket, 1 to 3 are the sockets behind ``sock0`` to ``sock2``
   * - 83:54
     - Requester's tag
   * - 95:84
     - Parity. Bit 84+i makes the eight bits {flit[84+i], flit[7i+6:7i]} even (an even number of ones), for i = 0 to 11

A flit with a parity error, an undefined opcode, or the opcode ``WbDirty`` with socket 0 in its source ID, is rejected.
It is accepted on the channel like any other flit, allocates nothing, produces no output on any channel, increments
``REJECTED``, and loads the error capture registers. When a flit has several faults, the kind is taken in the order
parity, opcode, local writeback.

Transactions
------------

A request is accepted when ``mesh_req_valid`` and ``mesh_req_ready`` are both high. Each accepted good request
allocates one tracker entry, whose number is its ``htid`` (0 to ``TRACKER_DEPTH`` - 1, which is 31 at the chosen depth of 32).
An entry is active when no older open entry holds the same line, and waits otherwise. A waiting entry does nothing on
any port until the entry that it waits behind has closed.

Once active, the entry works as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Request
     - Memory
     - Snoops
     - Response
   * - ``RdShared``
     - One read command, sent at activation
     - ``SnpShared`` to every remote socket except the requester's, unless suppressed
     - ``DataS``, or ``DataM`` if a socket forwarded dirty data
   * - ``RdOwn``
     - One read command, sent at activation
     - ``SnpInv`` to every remote socket except the requester's, unless suppressed
     - ``DataE``, or ``DataM`` if a socket forwarded dirty data
   * - ``WbDirty``
     - A write command and two write data beats, only if the pull returned data
     - ``SnpPull`` to the requester's own socket only
     - ``WbAck`` after ``mem_wack`` and the pull's answer, or once the pull has answered without data

A read sends two response beats, beat 0 then beat 1, with the same header on both. ``WbAck`` is one transfer with
beat 0 and zero data. ``mesh_rsp_dst`` is the request's source ID, ``mesh_rsp_tag`` its tag and ``mesh_rsp_htid`` its
entry. A read response carries the forwarded line if any socket answered ``RspFwdI``, and the memory line otherwise.
A ``DataM`` response may start before the other snoops are answered. ``DataS`` and ``DataE`` wait for every answer.

Snoop responses mean:

.. list-table::
   :header-rows: 1

   * - Response
     - Meaning
     - Data
   * - ``RspI``
     - No copy kept
     - None
   * - ``RspS``
     - A clean copy kept
     - None
   * - ``RspFwdI``
     - The socket held the line dirty and dropped it
     - Two beats on the socket's data channel
   * - ``RspCnflt``
     - The socket has its own request for the line in flight and holds no copy; taken as ``RspI``
     - None

The response and the data of one snoop travel on separate channels, and their order of arrival is free. The block
accepts data beats from every socket that it has snooped for the entry and that has not yet answered ``RspI``,
``RspS`` or ``RspCnflt``. If a socket answers ``RspFwdI`` and its data is not complete yet, the entry waits for it.
Forwarded data always wins over memory data. Memory data for such an entry is still received and dropped.

Each source sends the two beats of one line in order, beat 0 then beat 1, with no beat of another line between them.
Idle cycles between them are allowed. Lines for different entries may come in any order.

A read closes when all of these have happened: both memory beats received, every snoop answered and every announced
forwarded beat received, both response beats sent, the acknowledge received on ``mesh_ack``, and its hint update
written. A ``WbDirty`` closes when its ``WbAck`` has been sent. The entry's ``htid`` can then be allocated again.

A response, a data beat or an acknowledge whose ``htid`` is not open, or whose entry does not expect it at that time,
is accepted, dropped and counted in ``DROPPED``. Examples are a second response from one socket, a data beat from a
socket that was not snooped, memory read data for a ``WbDirty``, and an acknowledge before both response beats have
been sent.

Latencies
---------

Without contention (free entries, no older entry for the line, all readies high, hint initialization finished), a read
accepted at edge 0 is seen with ``mem_req_valid`` high at edge 3, and its snoops, when it broadcasts, with
``sockK_snp_valid`` high at edge 4. The limits are 4 and 5. A waiting entry's latency is not bounded.

With ``mesh_rsp`` free and no other line ready, the second response beat transfers 3 edges after the last data beat
of its line, memory or forwarded. It transfers 4 edges after it when memory idled between the two beats, and 5 edges
after a snoop answer that completes the line after its data.

The block accepts a request in every cycle while it has free entries and its skid buffer is empty, and sustains one
read and one 64-byte response every two cycles when the time from a read's memory command to the last of its memory
data, snoop answers and forwarded beats, and the requester's acknowledge round trip, together stay within the
tracker's lifetime less the block's own cycles (about 55 of the 64 cycles at 32 entries, 53 when a snoop answer comes
last).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests for one line
     - The later waits behind the earlier, and activates in the cycle after the earlier closes. Same-line requests are
       served strictly in the order of acceptance.
   * - A request for a line whose entry closes in the same cycle
     - The closing entry is left out of the match, so the request is allocated active.
   * - Requests for the two lines of one sector
     - Both are active at once. Each records that its sibling line was requested during its lifetime, and each writes
       the sibling's hint bit as 1.
   * - Requests for one hint set, any lines
     - Lookups are served in order of acceptance. Hint writes use cycles with no new lookup. The order between two
       entries' writes to one set is free, and every possible result keeps every bit that must be set.
   * - A waiting request
     - Takes its predecessor's hint result, as the predecessor last wrote it or would have written it, with the
       sibling's bit ORed with the predecessor's sibling flag at the predecessor's close, instead of a second lookup.
   * - Two entries' data for one buffer macro
     - The order of buffer writes is free. No data is lost, and each line goes only to its own requester.
   * - Two entries ready to respond on ``mesh_rsp``
     - The order between entries is free. The two beats of one line are always adjacent transfers. A line starts on
       ``mesh_rsp`` only when both of its beats are in the block. Lines and ``WbAck`` responses are served
       round-robin by ``htid``, so once a request has every input that its response needs, at most
       ``TRACKER_DEPTH`` + 2 other responses start on ``mesh_rsp`` ahead of it.
   * - Snoops for several entries to one socket
     - Sent in activation order. A stall on one link delays only the snoops to that socket. Once every entry owes
       that socket a snoop, the tracker stays full until the link moves.
   * - Memory commands for several entries
     - Reads are sent in activation order. A write is sent once its pull has returned both data beats, so the order
       between a write and the reads of other lines is free. The order between a write's command and its data is
       free, and the data of several writes may leave in another order than their commands. Each beat carries its
       ``htid``.
   * - An acknowledge and a request for the same line in one cycle
     - The request is accepted and waits behind the entry; the acknowledge then lets the entry close (once its other
       conditions hold), and the request activates in the following cycle.
   * - Data beat and snoop response of one snoop
     - Order free, see above.

Hint cache
----------

The hint cache has 256 sets of eight ways. A sector is two lines: line address bit 0 selects the line, bits 8:1 the
set, and bits 39:9 form the 31-bit tag. Each way holds {tag, valid, R1, R0}. Rn set means that a remote socket may hold
line n of the sector, and Rn clear means that none does.

- A lookup hits when a valid way's tag matches. Several hit ways are merged by OR. A hit with the line's own bit clear
  suppresses the snoops. A miss, or a hit with the bit set, broadcasts. With ``CTRL.HINT_EN`` clear every read
  broadcasts, and the hint is still updated.
- After a read's snoops are answered (or suppressed), the whole word is written. The line's own bit is set if the
  requester is a remote socket or any socket answered ``RspS``, and cleared otherwise. The sibling's bit is the
  looked-up bit ORed with the entry's sibling flag as the flag stands in the write cycle. The flag is set when a good
  request for the sibling line is accepted while the entry is open. A rejected flit sets none. A waiting entry also
  takes its predecessor's flag as it stands when the predecessor closes. A sibling request that arrives after the
  write is covered by its own hint write.
- A miss writes an invalid way, or else the way that the set's round-robin pointer names, with the sibling's bit set.
  The way is chosen at lookup, and a lookup that takes the pointer's way moves the pointer on to the next way. Eight
  such misses in one set therefore replace all eight ways, and two misses in flight together in a full set take
  different ways. Two misses in flight together can also pick the same invalid way, and the later write then
  replaces the earlier one.
- When several ways hit, the merged word goes into the lowest hit way, and every other hit way is written invalid in
  the same cycle.
- A write that would not change the word is skipped.
- The macros are read only for a request that is allocated in that cycle. A request held at intake because the
  tracker is full makes no lookup, since the open entries may all be waiting for a hint write.
- A ``WbDirty`` whose pull returned data writes the line's bit as clear, by the same rules. A ``WbDirty`` whose pull
  found no data writes nothing, and passes its looked-up word to the entry behind it with the line's own bit
  unchanged, because another remote socket may hold the line dirty by then.
- After a core reset the hint walks all 256 sets and writes every way invalid. ``mesh_req_ready`` stays low for
  this walk, 256 cycles plus a few.

A hint that says too much costs a broadcast. A hint that says too little would let a stale line be returned, so the
testbench checks that no snoop is ever suppressed for a line that a remote socket holds.

Port rules for the peers
------------------------

The block cannot snoop its own socket, so its correctness rests on these rules, which the LLC slice and the socket
links must keep.

- The LLC resolves its own copy of a line before it forwards a request from a remote socket for that line, and holds
  a remote request for a line until it has received both beats of its own request for that line and resolved its
  copy. Requests for one line reach the block in the order in which the LLC sent them.
- The LLC writes its dirty evictions to memory by its own path. It keeps the evicted line, and answers or holds every
  request for it, until memory has acknowledged that write. A ``WbDirty`` from socket 0 is rejected.
- A remote socket with a dirty line answers a snoop with ``RspFwdI`` and two data beats. A remote socket sends
  ``WbDirty`` for a dirty line and then answers its ``SnpPull``. If it has given the line away meanwhile, it answers
  the pull with ``RspI``.
- A requester acknowledges a read after it has received both beats. ``WbDirty`` needs no acknowledge.
- Before ``core_rst_n`` is released, every peer must have drained or been reset, because a response for a transaction
  from before the reset cannot be told from one for a reused ``htid``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 40 ns and 16 ``core_clk`` cycles
     - Discards every open transaction, empties every queue and skid buffer, clears the counters and the error
       capture, and restarts the hint initialization. Configuration is kept.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Returns the configuration to its defaults and ends any APB access. The core keeps running.

Both resets are synchronized in their own domain by two flip-flops, so the logic enters reset two or three cycles
after the pin falls and leaves it two or three cycles after the pin rises. The core reset is also synchronized into the
``pclk`` domain so that the APB slave knows that the core is in reset. The 40 ns let that copy assert before the core
leaves reset.

While the logic behind a port is in reset, the port accepts nothing. Every ready output (``mesh_req_ready``,
``mesh_ack_ready``, ``sockK_rsp_ready``, ``sockK_dat_ready``, ``mem_rdat_ready``, ``mem_wack_ready``) is low, and every
valid output is low. After the core reset, ``mesh_ack_ready``, ``sockK_rsp_ready``, ``sockK_dat_ready``,
``mem_rdat_ready`` and ``mem_wack_ready`` rise in the first cycle, and ``mesh_req_ready`` rises when the hint walk
ends. ``apb_pready`` is low while the APB logic is in reset, and the first access after reset completes normally.

In test mode (``test_mode`` high) the synchronized resets are replaced by the pins, so that scan controls them.

APB registers
-------------

APB accesses follow the AMBA APB protocol with wait states. The slave's inputs and outputs are registered at its
pins, so a register in the ``pclk`` domain answers after exactly one wait state (``apb_pready`` high in the second
cycle of the access phase). Registers in the core domain are read through a request and acknowledge crossing and take
a few ``pclk`` cycles. An access to a core-domain register while the core is in reset completes like a ``pclk``-domain
access, after one wait state, with ``apb_pslverr`` high and ``apb_prdata`` zero. An access to an unmapped address, or a write to a read-only
register, completes with ``apb_pslverr`` high and changes nothing. Reads of an unmapped address return zero.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Offset
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x4B48_0001
   * - 0x004
     - ``CTRL``
     - RW
     - pclk
     - Bit 0 ``HINT_EN``, reset 1: a hint hit with a clear bit may suppress snoops. Other bits read 0 and ignore writes
   * - 0x008
     - ``STATUS``
     - RO
     - pclk
     - Bit 0 ``CORE_RESET``: the core is in reset, as seen from ``pclk``
   * - 0x100
     - ``ACCEPTED``
     - RO
     - core
     - Requests that allocated an entry
   * - 0x104
     - ``REJECTED``
     - RO
     - core
     - Rejected flits
   * - 0x108
     - ``BROADCAST``
     - RO
     - core
     - Reads whose snoops were sent
   * - 0x10C
     - ``SUPPRESSED``
     - RO
     - core
     - Reads whose snoops were suppressed
   * - 0x110
     - ``FORWARDED``
     - RO
     - core
     - ``RspFwdI`` responses accepted by an entry, answers to ``SnpPull`` included
   * - 0x114
     - ``CONFLICT``
     - RO
     - core
     - ``RspCnflt`` responses accepted by an entry
   * - 0x118
     - ``DROPPED``
     - RO
     - core
     - Responses, data beats and acknowledges dropped as unexpected
   * - 0x120
     - ``ERR_ADDR_LO``
     - RO
     - core
     - Bits 31:0 of the last rejected flit's address
   * - 0x124
     - ``ERR_INFO``
     - RO
     - core
     - Bit 31 valid; bits 9:8 kind (1 parity, 2 opcode, 3 local writeback); bits 7:0 address bits 39:32

Counters are 32 bits wide, wrap, count from zero after a core reset, and are not writable. A ``WbDirty``'s ``SnpPull``
is counted in neither ``BROADCAST`` nor ``SUPPRESSED``. A dropped response counts in ``DROPPED`` only. ``HINT_EN``
reaches the core through a two-flip-flop synchronizer, so a change takes effect within four ``core_clk`` cycles of
the write.
