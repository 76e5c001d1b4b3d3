Knapweed-HA plan
================

Knapweed-HA is one of the 24 home-agent slices on each socket of a four-socket server processor. It tracks every
request for the lines homed in the slice, reads memory speculatively, asks its directory hint cache whether the three
remote sockets must be snooped, combines their answers with the memory data and returns the line to the requester
through the mesh stop. The block is implemented flat as one level, ``knapweed_ha``, in the ASAP7 PDK at 800 MHz, with
about 50,000 placed cells and ten SRAM macros.

The ports, encodings, ordering rules and registers are given in the Knapweed-HA interface, and this plan does not
repeat them. It tells you how the block meets that contract, and why it is sized as it is. Figures
marked (estimate) rest on a hand count or on the SRAMs' typical-only timing view. They are recomputed from the first
synthesis, and the outline is then fixed at RTL freeze.

Units
-----

Every unit is one module in its own file. Kit cells and macros are reached only through the wrappers
``ha_sram_hint`` (fakeram7_256x34), ``ha_sram_data`` (fakeram7_64x256), ``ha_clock_gate`` (ICGx1),
``ha_sync`` (two-flop synchronizer) and ``ha_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - ``ha_intake``
     - Request skid buffer, parity and opcode check, line and sector match against every open entry, free-entry
       pick, allocation
   * - ``ha_tracker``
     - ``TRACKER_DEPTH`` entries, each with its request, its state, its link to the entry that it waits behind, its
       sibling flag and its hint result
   * - ``ha_hint``
     - Eight ways of 256 sets, lookup and tag compare, merge of hit ways, write queue, round-robin pointers,
       initialization walk
   * - ``ha_snoop``
     - Decision register, and for each socket link a snoop queue of ``TRACKER_DEPTH`` items, a skid register and the
       snoop register
   * - ``ha_combiner``
     - Data skid buffers for memory and the three sockets, snoop response skid buffers, choice of forwarded over
       memory data, buffer write registers
   * - ``ha_databuf``
     - Two data macros (beat 0 in macro 0, beat 1 in macro 1, word address ``htid``) and the read multiplexer
   * - ``ha_mesh_out``
     - Response register to the mesh stop, round-robin line selection from the buffer or a socket's skid buffer,
       acknowledge skid buffer
   * - ``ha_mem_if``
     - Memory command queue and register, one-write holding register, write data register, read data and write
       acknowledge channels
   * - ``ha_apb``
     - APB slave, ``CTRL`` and ``STATUS`` (``pclk`` domain), crossing to the core-domain registers
   * - ``ha_counters``
     - Event counters and error capture (``core_clk`` domain)

Every output is driven by a register next to its pin, and every input other than a ready is captured by a register
next to its pin. The two entries of each input skid buffer are those registers. A ready input goes straight to the
load enable of its own output register, so that a channel can carry a beat in every cycle.

The APB inputs are registered at the pins like the others, so a ``pclk`` register answers after one wait state.

Pipeline
--------

Cycle n is the interval after rising edge n of ``core_clk``. The request transfers on ``mesh_req`` at edge 0, and a
latency is the number of the edge at which the receiver samples the valid that carries the request. The table shows a
read that meets no contention: free entries, no older entry for its line, every ready high and the hint walk finished.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Loaded at the next edge
   * - 0
     - The flit is at the head of the request skid buffer. Parity and opcode are checked. The 40-bit line and the
       39-bit sector are compared with every open entry, a free entry is picked, and the request is allocated active
       or linked behind the youngest entry of its line. The set index is presented to all eight hint macros.
     - Tracker entry, hint macro address
   * - 1
     - The eight words leave the macros. Eight tag compares, the OR of the hit ways and the broadcast or suppress
       decision follow. The memory command queue picks its oldest due entry.
     - Hint result in the entry, memory command register
   * - 2
     - ``mem_req_valid`` is high. The decision register holds the decision. A link with no older snoop waiting takes
       it straight into its snoop register, and a link with snoops waiting queues it behind them.
     - Snoop registers
   * - 3
     - ``sockK_snp_valid`` is high.
     -

The memory controller samples ``mem_req_valid`` at edge 3, against a limit of 4. The sockets sample
``sockK_snp_valid`` at edge 4, against a limit of 5. A suppressed read makes its decision at edge 2. Each latency
keeps one cycle in hand. Keep that cycle for the intake match or the tag compare, which are the paths most likely to
need an extra stage if timing is missed.

An entry that closes in cycle 0 is left out of both the match and the free pick. A request for its line is then
allocated active and sees none of the closing entry's state. An entry that waits does no lookup of its own. It takes
its predecessor's hint result when the predecessor closes and activates in the next cycle, and its latencies are not
bounded.

Lookups of newly accepted requests always win the hint macros. Hint writes are queued and use the cycles without a
new lookup.

Protocol
--------

Requests come through the mesh stop from this socket's LLC slice, on behalf of a local agent or of a remote socket.
Because the LLC resolves its own copies first, the block snoops only the remote sockets. The
rules that make this safe are in the Knapweed-HA interface, Port rules for the peers. The block cannot check them,
and its coherence rests on them.

An active ``RdShared`` or ``RdOwn`` sends one speculative read to memory and, unless the hint suppresses it, one
snoop to each remote socket other than the requester's own. A local read therefore snoops three sockets and a remote
read two. The entry collects one response from each snooped socket and two beats from memory. If a socket answers
``RspFwdI``, its two data beats replace the memory line in the response, which is then ``DataM``. The memory beats
are still received and dropped. An active ``WbDirty`` sends ``SnpPull`` to the writing socket alone. If the pull
returns data, the entry writes the line to memory and sends ``WbAck`` once ``mem_wack`` has arrived. If the pull is
answered without data, ``WbAck`` is sent at once.

Snoops to one socket leave in activation order from a queue of that link's own, so a stall on one link delays
only the snoops to that socket. A link's queue holds only the decisions that target it, and a suppressed read joins
none. Every item in it belongs to an open entry that owes the link a snoop, and an entry cannot close before that
snoop is answered, so the ``TRACKER_DEPTH`` items of each queue always suffice. A ready link carries a snoop in every
cycle, because its queue moves on registered state and the link's ready input reaches only its snoop register and
skid register.

Reads enter the memory command queue as they activate and leave in activation order. A write enters it only once both
pulled beats are in the data buffer, behind every read queued by then, so a read never waits for an older writeback's
pull. Such writes are taken in turn by htid into a holding register for one write, which joins the queue in a cycle
with no woken read and no read allocation, active or waiting. A pull answered without data puts nothing in the queue,
and its ``WbAck`` is ready as soon as the answer is in, whatever ``mem_req`` is doing, and takes its turn on
``mesh_rsp``. Each open entry has at most one item in the queue and stays open until it has left, so the queue of
``TRACKER_DEPTH`` items cannot overflow. A write's data is released once its command is in the command register, so
the data may leave before the command has transferred on ``mem_req``. The write data register takes writes in turn.

A snoop response and its data travel on separate channels, and either can arrive first. The entry therefore accepts
data beats from every socket that it snooped and that has not yet answered without data, and keeps forwarded data in
place of memory data whichever comes first.

Each entry records, in flags outside its gated payload, which snoop responses, memory beats, forwarded beats,
response beats, acknowledge and hint write it still expects. It closes when none is left. A read waits for both
memory beats even when they are dropped, because a late beat would otherwise land in the data slot of the next
request that reuses the ``htid``. A read also waits for its acknowledge, which closes the race in which a later
snoop reaches the requester's socket ahead of the data. A ``WbDirty`` closes when its ``WbAck`` has been sent. The
exact close conditions are given in the Knapweed-HA interface, Transactions.

Races
~~~~~

Requests for one line are served one at a time in the order of acceptance. A later request links to the youngest
open entry of its line and activates in the cycle after that entry closes. Every other meeting of requests on one
line, set, macro or port, with its outcome or the freedom that the checker must allow, is listed in the
Knapweed-HA interface, Requests that meet.

The writeback race is resolved by whichever entry comes first. A remote socket that has begun a dirty eviction and
then receives an earlier request's snoop answers ``RspFwdI`` with the data and drops the line. When its ``WbDirty``
becomes active behind that entry, the ``SnpPull`` finds nothing and is answered ``RspI``. The writeback then
completes with ``WbAck`` and does neither a memory write nor a hint write.

The conflict race arises when a snooped socket has its own request for the line in flight. That request is younger
than the active entry, since an older one would be active itself. The socket answers ``RspCnflt`` and holds no copy.
The entry takes the answer as ``RspI`` and counts it in ``CONFLICT``, and the socket's request is served after the
entry closes.

A response, data beat or acknowledge that no open entry expects is dropped and counted in ``DROPPED``. This covers
late messages after a core reset (see `Resets`_), which is why the peers must still drain or be reset with the
block.

Hint cache
----------

The hint cache holds, for each two-line sector, whether any remote socket may hold each line. It has eight ways of
256 sets, one fakeram7_256x34 macro for each way. The word layout, the index and the tag, and every lookup and write
rule, are given in the Knapweed-HA interface, Hint cache.

Every rule serves one invariant. A line's bit is clear only if no remote socket can hold that line. A hint that says
too much costs one broadcast, while one that says too little returns stale data. The implementation keeps the
invariant as follows.

* A miss broadcasts, and several hit ways are ORed. A lookup therefore reports at least what any way holds.
* The whole word is written, because the macros have no bit mask. The sibling's bit is rewritten from the lookup,
  and it is forced to 1 whenever a request for the sibling line was open at any time during the entry's lifetime.
  The sector match at intake sets that sibling flag on the new entry and on every open entry of the sibling line.
* When several ways hit, the merged word goes into the lowest hit way and the others are written invalid in the same
  cycle. A duplicate way with a stale clear bit could otherwise outlive its partner's eviction.
* A waiting request inherits the word that its predecessor wrote, or would have written if it skipped the write,
  ORed with the predecessor's sibling flag. A ``WbDirty`` whose pull found no data writes nothing, and without the OR
  its successor would clear the bit of a sibling line that a remote socket took meanwhile.
* The two lines of one sector may write the same set in either order. Both writes carry the sibling's bit as 1, so
  either result keeps every bit that must be set.

Hint writes wait in a queue in ``ha_hint`` for a cycle with no new lookup. Writes to different ways share a cycle,
and a write that would not change the word is dropped from the queue. An entry closes only after its write has left
the queue.

After a core reset the hint walks the 256 sets and writes every way invalid, one set per cycle with all eight macros
written together. ``mesh_req_ready`` stays low until the walk ends.

Throughput
----------

At peak the block accepts one request in every cycle while it has free entries and its request skid buffer is empty.
Each request then needs one lookup cycle on the hint macros, one slot on ``mem_req`` and at most one slot on each
snoop link. No resource other than the free entries limits a burst. Hint writes wait until the burst ends.

The sustained rate is one read and one 64-byte line every two cycles. Two ports are then busy in every cycle:
``mesh_rsp`` carries the two response beats of each line, and ``mem_rdat`` carries the two memory beats of each read,
including the beats that are dropped. The forwarded data arrives on the socket links, which have capacity to spare.

Each data macro is single-ported and so gives exactly two accesses per line at this rate. The budget is one write and
one read per line and macro, and every case but the last row of the table stays within it. That case needs a
forwarded line to arrive after its memory data while an earlier line from the same socket still waits in that
socket's skid buffer, and it costs one write per macro more. A third entry in each socket's skid buffer would remove
it. The testbench's sustained workload, which includes lines with late forwarded data, measures 2.0 cycles per line.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Line
     - Writes per macro
     - Reads per macro
   * - Memory data
     - 1
     - 1
   * - Forwarded data before the memory data (both beats wait in the socket's skid buffer)
     - 0 (memory data dropped unwritten)
     - 0
   * - Forwarded data after the memory data is in the buffer (both beats wait in the socket's skid buffer)
     - 1
     - 0
   * - Forwarded data before the memory data, whose beat 0 finds another beat in its skid buffer's second entry
     - 1
     - 1
   * - Forwarded data after the memory data, whose beat 0 finds another beat in its skid buffer's second entry
     - 2
     - 1
   * - ``WbDirty`` with pulled data
     - 1
     - 1

Each macro has its own write register, and a write to one macro does not wait for a write to the other. A line
starts on ``mesh_rsp`` only when both of its beats are in the block. The ``mesh_rsp`` register takes a beat from a
socket's skid buffer head, from a buffer write register or from the buffer read multiplexer, and the two beats of a
line are always adjacent transfers. A mesh read of a slot whose beat still waits in its write register is refused,
and the write stays in the register for that cycle, so the mesh takes the beat from the register in the next.

Ready lines and ``WbAck`` responses are picked round-robin by htid from the entries' registered flags, starting
after the one that started last, so a ready response waits for one round at most. An idle engine with no line ready
also takes a line in the cycle that completes it and loads its beat 0 at once: a forwarded pair whose beat 1 has just
reached the socket's skid buffer, or a memory line whose beat 1 is at the head of the memory skid buffer while beat 0
waits in its write register (sockets first, then memory). Beat 1 of a memory line then comes from its write register.
The second response beat of such a line transfers 3 edges after the last data beat. A memory line whose beats
arrive apart reads beat 0 back from its macro, which adds one edge, and a line completed by a late snoop answer
goes through the flags and the pick, 5 edges from the answer to the second response beat.

The hint macros are busy in the same way. Each request costs one lookup cycle and at most one write cycle, which
fills every cycle at one request in two. Three measures free cycles for the writes, and no other stall or bypass is
planned: an unchanged word is not written, writes to different ways share a cycle, and a waiting request inherits
its predecessor's result instead of a second lookup.

The testbench measures ``cycles_per_line`` on a sustained workload that includes lines whose memory data arrives
before their snoop responses and lines with late forwarded data, and ``cycles_per_request_peak`` on a burst into
free entries. The limits are 2.0 and 1.0.

Resets
------

Each clock domain has its own reset, ``core_rst_n`` and ``presetn``. Both are asserted asynchronously from outside,
synchronized by ``ha_reset_sync`` in their own domain, and used as synchronous resets, because no scan flip-flop in
the kit has an asynchronous reset. In test mode the synchronized reset is replaced by the pin, so that scan controls
it.

A core reset alone discards every open transaction, empties every queue and skid buffer, clears the counters and the
error capture, and restarts the hint walk. The configuration in the ``pclk`` domain is kept. While the core is in
reset, an APB access to a core-domain register completes at once with ``apb_pslverr``. An access in flight when the
core reset begins completes either with the register's value from before the reset or with ``apb_pslverr``. You must
drain or reset the peers before you release ``core_rst_n``, because a response for a transaction from before the reset
cannot be told from one for a reused ``htid``.

An APB reset alone returns ``CTRL`` to its defaults and ends any APB access. The core keeps running and the counters
keep counting. ``HINT_EN`` returns to 1 and reaches the core within four ``core_clk`` cycles.

The minimum lengths are given in the Knapweed-HA interface, Resets. They follow from these counts:

* ``presetn`` needs 4 ``pclk`` cycles. The synchronizer asserts the internal reset after at most three edges, and the
  fourth edge clears every ``pclk`` register, the gated configuration register included.
* ``core_rst_n`` needs 16 ``core_clk`` cycles. The synchronizer takes at most three edges, the next edge clears every
  core register, and the two-flop synchronizers that carry ``HINT_EN`` and the APB request into the core need two
  more edges to pass the ``pclk`` side's present value. That makes six edges, and 16 leaves margin. At 1.25 ns the
  40 ns term binds instead, at 32 cycles.
* ``core_rst_n`` also needs 40 ns. The core reset is synchronized into ``pclk`` as well, which takes at most three
  ``pclk`` edges (30 ns). One more edge lets the APB slave end a core-register access in flight with
  ``apb_pslverr`` and drop its request before the core leaves reset. The same length keeps the crossing's holding
  register steady until the APB slave has taken it after an acknowledge that the reset has cleared. The slave takes
  it within two ``pclk`` edges (20 ns) of the last edge that can sample the acknowledge. The core copies the next
  value only when it leaves reset, at least 37.5 ns after the acknowledge fell, since the two or three edges that
  each end of the reset takes through the synchronizer can shorten the 40 ns by up to two ``core_clk`` cycles.

Every register behind a clock gate except the APB crossing's holding register is reset, since the synchronized reset
is ORed into its gate enable. The holding register must keep its value through a core reset, as described below.
Valid and state bits stay outside the gated payloads, so that a gate that opens only on a write or an event cannot
hold stale control state through a reset.

While the logic behind a port is in reset, the port accepts nothing. Every ready output is forced low by its domain's
synchronized reset, and every valid output register is reset. Which readies rise at the end of each reset, and when,
is given in the Knapweed-HA interface, Resets.

The APB crossing to the core-domain registers is a four-phase request and acknowledge. It stays correct through
either reset because of three rules. The ``pclk`` side raises a new request only while the synchronized acknowledge
is low. A late acknowledge from before an APB reset therefore cannot complete a new access. The core copies a
register into the holding register only outside reset, and the core reset clears the acknowledge but leaves the
holding register as it is. An acknowledge that reaches ``pclk`` ahead of the core reset therefore completes the access
with the value copied with it, and an access still waiting when the core reset arrives completes with
``apb_pslverr``. Reads of core registers have no side effect, and a request that the core sees again just after its
reset costs nothing.

Registers
---------

The register map, access types, reset values and error responses are given in the Knapweed-HA interface, APB
registers. ``ID``, ``CTRL`` and ``STATUS`` live in the ``pclk`` domain. The counters and the error capture live in
the core domain, where ``ha_counters`` holds them. A read of a core register raises the
request, which ``ha_sync`` carries into the core. The core copies the register into a holding register and raises
the acknowledge, which is synchronized back into ``pclk``. The access then completes with the holding register's
value, a few ``pclk`` cycles after it began.

Floorplan
---------

The data flows from the north (requests) through the tracker to the south (memory) and east (snoops), and the lines
come back from the east and south to the north. The floorplan follows that flow.

Outline
~~~~~~~

The core is a rectangle 1.4 times taller than wide at 53% starting utilization of cell and macro area. The flow
computes it from the synthesized netlist, and the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells as placed (estimate)
     - 7,400 um2
   * - Hint macros, 8 of 8.93 x 42.0 um
     - 3,000 um2
   * - Data macros, 2 of 33.25 x 46.8 um
     - 3,112 um2
   * - Core area at 53%, (7,400 + 6,113) / 0.53
     - 25,500 um2 (estimate)
   * - Width, the square root of 25,500 / 1.4
     - 135 um (estimate)
   * - Height, 1.4 times the width
     - 189 um (estimate)

The cell area counts about 9,000 scan flip-flops at 0.36 um2 (SDFHx1) and about 41,000 other cells at an average of
0.10 um2 (estimate). See `Sizes and margins`_.

Macros
~~~~~~

The fakeram macros have every signal pin on their left edge as drawn (the long edge), on M4, and block M1 to M4
over their whole area. M5 and above can cross them.

The eight hint macros stand on the west side in two rows. Each row holds two facing pairs, with the left macro of a
pair mirrored so that both face a shared channel of about 10 um. The channel holds the tag compare, which is the
start of cycle 1 and must be short. With the two pairs of a row back to back, the hint block is about 56 um wide and
84 um tall, and the merge and decision logic on its east side stays within about 60 um of every macro. The block
stands at least 14 um off the west edge, so that the APB, clock, reset and scan pins there keep a way in and the APB
slave and reset synchronizers have room. It sits above the data macros, next to the clock entry.

The two data macros stand in the south-east as a facing pair across a channel of about 25 um, which makes the pair
91.5 um wide. The channel holds the two write registers and the read multiplexer. It opens north towards the mesh
response pins and south towards the memory data pins. The pair stands at least 14 um off the south and east edges,
because those edges carry 538 memory data pins and 795 socket data pins, which cannot all enter through the channel
mouth (at most 520 pins fit in 25 um even at the 48 nm pin pitch). The strip along the east edge holds the socket
data skid buffers, and the strip along the south edge holds the memory read-data skid buffer and the write data
register.

Every macro is placed on the placement grid with a halo, either flush with the core edge or at least 14 um from it,
since a row narrower than that beside a macro gets no tap cell. The fakeram inputs need about 50 ps of hold at every
corner, and the channels must leave room for a few delay buffers on each input.

Pins
~~~~

Every interface has its pins on one edge. The counts below assume the first outline and two pin-pitch tracks of
48 nm (M4 on the east and west edges, M5 on the north and south edges).

.. list-table::
   :header-rows: 1
   :widths: 14 48 12 26

   * - Edge
     - Interfaces
     - Pins
     - Slots used
   * - North
     - Requests and acknowledges (west half, 106), responses (east half, 307)
     - 413
     - 29% (responses 44% of their half)
   * - East
     - Snoops and snoop responses (north part, 180), snoop data (south part, 795)
     - 975
     - 50%
   * - South
     - Memory commands (west half, 49), memory data and write acknowledges (east half, 538)
     - 587
     - 42% (data 77% of its half)
   * - West
     - APB (83), ``core_clk`` at the middle, resets, ``scan_en``, ``test_mode``, scan chains (36)
     - 119
     - 6%

Channels and blockages
~~~~~~~~~~~~~~~~~~~~~~

Four 256-bit data sources (memory and three sockets) converge on the data macro channel, and two 256-bit buses
leave it (to the mesh stop and to memory). Soft blockages keep logic out of the north and south mouths of that
channel, where these buses turn, and out of the mouths of the two hint channels. The intake and tracker fill the
north-west and the centre, next to the mesh request pins. The snoop issue and response logic lies along the north
part of the east edge.

Clocking
--------

``core_clk`` runs at 1.25 ns and ``pclk`` at 10 ns, with no phase relation between them. In scan shift both run at
10 ns. No port runs on a divided clock. Every crossing goes through ``ha_sync`` or ``ha_reset_sync``, or through the
APB request and acknowledge crossing whose data is held stable while it is read.

``core_clk`` enters at the middle of the west edge. Its tree must reach every flip-flop and all ten macro clock pins
with at most 350 ps of insertion delay and within 80 ps of skew at SS, so that it balances with the mesh stop and
the LLC slice beside the block. The project's own clock script measures both on the routed database, macro pins
included, because the sign-off figures count registers alone.

The farthest sinks lie about 230 um from the clock pin. With the clock wires estimated on M5 and large clock
buffers, a tree of this size is expected at about 300 ps (estimate), which leaves about 50 ps under the cap. Hang the
macro clock pins on the register tree rather than on a separate macro tree. A separate macro tree tends to arrive
well before the flip-flops, which breaks a skew window that includes the macro pins. The tag compare has setup slack
for a macro clock anywhere in the window (see `Sizes and margins`_).

Port registers must be clocked near the mean arrival, because every port budget counts from that mean.

Clock gates are placed by hand in the RTL through ``ha_clock_gate``, whose test enable is ``scan_en``. Every wide
register whose load is not needed in every cycle has a gate of its own, and the domain's synchronized reset is ORed
into every gate enable except that of the APB crossing's holding register (see `Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Gated registers
     - Gates
     - Enable
   * - Payload of each tracker entry
     - One per entry
     - Allocation
   * - Entries of the input skid buffers (requests, memory data, socket data and the other input channels)
     - Two per channel
     - Load of the entry
   * - Memory command, write data, snoop and mesh response registers
     - One per register
     - Load
   * - Data buffer write registers
     - One per macro
     - Load
   * - Hint write queue slots
     - One per slot
     - Load
   * - Counters, error capture and the crossing's holding register (core)
     - One per register
     - Event or capture
   * - Configuration and read data (``pclk``)
     - One
     - Write to ``CTRL`` or end of an access

Check the skew at the gated tracker payloads first, because the tree builder balances gated and free branches
coarsely.

.. image:: knapweed_ha_clock_gates.png
   :width: 480

The picture shows every gate on ``core_clk`` with the registers that it clocks, in run 012 after the clock tree, and
``make clock-picture`` writes it. A gate's registers are green when the box around them measures at most 40 um in
width plus height, yellow up to 120 um and red beyond. A cyan cross marks each gate, and registers without a gate
stay grey. Of the 71 gates, 41 are red. Each tracker entry's payload is spread over most of the tracker, while the 32
payload gates sit together in the channel between hint ways 2 and 3 and just north of it.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails along the rows, M5 and M6
straps, and M8 and M9 straps. The M8 and M9 straps are the block's supply pins. The architecture has M7 carry only
the via stacks between M6 and M8. This block departs from that: M6 and M8 both run east-west with M8 over M6, so
the stacked vias left an M7 pad as long as the core on every M6 strap, against the deck's maximum M7 width of
0.64 um (M7.W.2, 75 markers in run 007). Narrow M7 straps (0.544 um wide, 10.8 um pitch, under the M9 straps) now
join M6 to M8, and take about 10% of the M7 tracks. A split-cut via stack that would keep M7 to vias alone has not
been tried. The macros connect on their M4 supply stripes through the M5 straps that cross them. Keep the M5
pitch at 5.4 um or less, so that every hint macro (8.93 um wide) is crossed by at least one VDD and one VSS strap.
The via arrays between M6 and M7, M7 and M8, and M8 and M9 need a cut pitch that the kit's deck accepts.

Static IR drop must stay within 3% of the supply on each rail (VDD and VSS) at SS, which is 18.9 mV at 0.63 V. The
analysis uses the workload's cell power and adds 1.2 mW for each hint macro and 2.5 mW for each data macro, 14.6 mW
in all for the macros.

The 3% is the block's own share, counted from its M9 pins, which is where the chip grid delivers the supply and
where the sign-off analysis feeds the block. The drops of the levels of a hierarchy add. The drop in the chip grid
and the package comes on top of the block's, and the chip's total budget must hold both. Inside the block, split
the 3% as follows when you size the straps: about 1% for the rails and the vias up to M5, 1% for the M5 and M6
straps, 0.5% for M8 and M9, and 0.5% in reserve. The sign-off check judges only the total.

Test
----

The block has full scan in 16 chains of at most 1,000 flip-flops. One chain holds the ``pclk`` domain alone. No
chain changes clock, and no lockup latch is needed. The other 15 hold the core domain at about 600 flip-flops each
(estimate). The limit leaves room for the deepest tracker.

The scan ports (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``) stand in the RTL, with ``scan_out`` tied low.
The flow swaps the flip-flops for scan flip-flops and stitches the chains by location, after global placement. A
chain may invert between cells, since the kit's SDFHx1 has only an inverted output. No chain ends on the first stage
of a synchronizer. In shift mode ``scan_en`` and ``test_mode`` are held high by case analysis, the clock gates pass the
clock through their test enable, and the synchronized resets are replaced by the pins.

Sizes and margins
-----------------

Tracker depth and lifetime
~~~~~~~~~~~~~~~~~~~~~~~~~~

At one request every two cycles, an entry is reused every ``2 x TRACKER_DEPTH`` cycles. The planned 40 entries
therefore cover a transaction lifetime of 80 cycles (100 ns), and the accepted range of 32 to 48 covers 64 to 96
cycles. The block itself spends nine of those cycles: three up to the memory command, three from the last memory
beat to the second response beat, and three from the acknowledge to the entry's next allocation. The memory read
latency and the requester's acknowledge round trip share the remaining 71 cycles, or 55 at 32 entries. A snoop answer
that completes a line after its data costs two cycles more.

The depth moves the size more than anything else, so it was left to the first synthesis: the legal depth nearest
the first estimate of about 50,000 placed cells. The trial synthesis (run record 001) gave 67,199 cells at a depth of
32, 77,610 at 40 and 86,453 at 48, so the depth is set to 32, the smallest that the range allows, and the planned
size is corrected to about 67,500 cells synthesized and 79,000 finished (see `Flip-flops and cells`_, which also
gives the size of the present RTL). The lifetime
is then 64 cycles (80 ns) at the sustained rate, and the workload run still measures 2.0 cycles per line.

Tracker ID
~~~~~~~~~~

``htid`` is 6 bits wide, which covers the 48 entries of the deepest tracker. It is also the word address of the two
64-word data macros, and every entry owns one buffer slot. At a depth of 32, the values 32 to 63 are never open, and a
message that carries one is dropped and counted.

Flip-flops and cells
~~~~~~~~~~~~~~~~~~~~

The first estimate was made before the RTL, for the planned depth of 40, from a count of registers: about 9,000
flip-flops, 4,800 of them in the tracker, which gave about 40,000 cells synthesized and about 50,000 as placed.
Synthesis gives about 7 cells per flip-flop in this block, against the 4.4 that the estimate assumed, and that ratio
makes most of the shortfall. The plan takes its size from synthesis at the chosen depth of 32.

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate, depth 40
     - Corrected plan, depth 32
     - Measured, run 010
     - Measured, run 017
   * - Flip-flops
     - about 9,000
     - about 10,000
     - 10,203
     - 10,899
   * - Cells synthesized
     - about 40,000
     - about 67,500
     - 67,236
     - 76,449
   * - Cells with clock tree and hold buffers
     - about 50,000 as placed
     - about 79,000
     - 78,680 finished
     - 88,502 finished

The corrected plan rests on the trial synthesis at three depths (run record 001). A straight line through its counts
gives about 1,200 cells and 159 flip-flops for each tracker entry, over a part that does not scale with the depth of
about 29,000 cells and 4,950 flip-flops, and at a depth of 32 it gives 67,460 cells and 10,032 flip-flops. The RTL of
run 010 met that plan. The RTL of run 017 adds a queue, a skid register and an address read from the tracker for each
snoop link, the memory queue's write holding register, the round-robin picks and the fast response start, and
synthesizes 14% larger. Its finished block holds 1.16 times its synthesized netlist. If you change the depth, plan about 1,550 cells
synthesized or 1,800 finished for each entry (see `Cells by unit`_). The ceiling of 100,000 cells, set at twice the
first estimate, is unchanged, and run 017 stays 11,498 cells under it finished.

Cells by unit
^^^^^^^^^^^^^

The count by unit comes from a synthesis that keeps the units apart. It runs the flow's synthesis script and
settings on the RTL of commit 192cafd with two changes: ``--keep-hierarchy`` is given to ``read_slang``, and
``SYNTH_ARGS`` is ``-noabc`` without ``-flatten``, so that ABC maps each module alone. Yosys ``stat -top
knapweed_ha`` counts every module, and each unit's count below includes its submodules. The counts are of standard
cells, so the ten macros are not in them. It was run at depths of 32 and 48, and the difference divided by 16 gives
each unit's cells per entry. The same script with ``-flatten`` and without ``--keep-hierarchy`` gives the flow's
netlist of that commit again, 76,439 cells (76,449 with the ten macros).

.. list-table::
   :header-rows: 1
   :widths: 16 42 12 15 15

   * - Unit
     - Contents
     - Flip-flops
     - Cells, depth 32
     - Cells per entry
   * - ``ha_tracker``
     - 32 entries (``ha_entry``, 139 flip-flops and 727 cells each), round-robin close selection, the
       entry selects that the other units read
     - 4,492
     - 40,437
     - 1,249
   * - ``ha_combiner``
     - Skid buffers for four 263-bit data channels and three response channels, the hold of a
       forwarded line in its socket's skid buffer, buffer write arbitration
     - 2,166
     - 14,194
     - 37
   * - ``ha_hint``
     - Round-robin pointers (256 sets of 3 bits), lookup register, two write slots and their
       round-robin pick, eight 256x34 macros
     - 1,043
     - 7,835
     - 5
   * - ``ha_snoop``
     - Decision register and, for each socket link, a snoop queue of ``TRACKER_DEPTH`` entries, a
       skid register and the port register
     - 1,202
     - 7,679
     - 172
   * - ``ha_mesh_out``
     - Response register (306 bits), round-robin line selection from the data buffer or a socket's
       skid buffer, the start of a line in the cycle that completes it, a beat taken from a buffer write
       register, acknowledge skid buffer
     - 333
     - 4,865
     - 12
   * - ``ha_mem_if``
     - Memory command queue of ``TRACKER_DEPTH`` entries, a holding register for one write, command
       and write data registers, acknowledge skid buffer
     - 594
     - 3,946
     - 59
   * - ``ha_intake``
     - Request skid buffer (two 96-bit entries), free entry pick, address match against every open entry
     - 194
     - 3,388
     - 70
   * - ``ha_counters``
     - Seven 32-bit counters, error capture, read holding register
     - 316
     - 1,409
     - 0
   * - ``ha_databuf``
     - Write registers, one per macro, a mesh read refused for a slot that a register still
       holds, and two 64x256 macros
     - 530
     - 1,160
     - 0
   * - ``ha_apb``
     - Registers, holding register, synchronizers
     - 60
     - 221
     - 0
   * - Top level
     - Reset and hint enable synchronizers
     - 6
     - 39
     - 0
   * - Total
     -
     - 10,936
     - 85,173
     - 1,604

The tracker carries most of the cost per entry, mainly its address match and the address reads of the memory queue and
the three snoop links. The snoop unit's three queues and the memory command queue carry the rest. The combiner has no
depth parameter, and its netlist before ABC is the same at both depths, but ABC maps it to 592 more cells at a depth
of 48. Its 37 cells per entry are therefore the spread of the mapping, and without them the units take 1,567 cells per
entry. The part that does not scale is mainly the combiner's data skid buffers, the hint unit and the 306-bit mesh
response with its three beat sources.

The units add up to 85,173 cells, against 76,439 for the flat synthesis of the same RTL. Flip-flops (10,936 against
10,899) and clock gates (77 in both) agree, and logic gates (53,763 against 52,535) within 3%. The difference lies
mostly in buffers and inverters, 20,389 against 12,927. Mapped one module at a time, ABC takes every module port for a
primary input or output with its assumed driver and load, and flat synthesis also merges and removes buffers and
inverters across the units. Read the unit counts as shares, therefore, and not as cells that the flat netlist holds.

Growth to the finished block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The finished block of run 010 holds 78,680 cells, taps and fillers not counted. They were sorted by the names that
each step of the flow gives the cells that it adds, on run 010's databases.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells
     - Count
     - Total
   * - Synthesized netlist
     -
     - 67,236
   * - Synthesis buffers removed in global placement
     - -6,454
     - 60,782
   * - Port buffers (1,217 input, 807 output) and scan port buffers (32)
     - +2,056
     - 62,838
   * - Timing and slew repair buffers, from placement to the route repair
     - +4,614
     - 67,452
   * - Tie cells
     - +2
     - 67,454
   * - Clock tree buffers (1,005), leaf split buffers (637), dummy loads (271), macro clock buffers (10) and one
       balance buffer
     - +1,924
     - 69,378
   * - Hold buffers (8,462 at the clock tree stage, 459 at global route, 381 in the route repair)
     - +9,302
     - 78,680

Placement takes out about as many synthesis buffers as it and the later repairs put back, and the placed block held
67,298 cells. The growth of 17% therefore comes from the clock tree and, mostly, from hold repair. Of the hold
buffers, about 1,800 lie on paths into the macros, about 2,700 on scan shift paths and about 4,800 on other paths,
read by following each buffer's fanout to the first cell that is not a buffer. The first estimate had put most of the
growth at the 880 macro inputs, at about five buffers each for the fakeram's 50 ps hold.

Wire estimates
~~~~~~~~~~~~~~

Until the block is extracted, the flow estimates every wire from one layer RC set: a resistance and a capacitance
per um of each routing layer and a resistance per via cut, fitted to OpenRCX on a routed database of this block. The
target is that the estimate lie within 10% of the extracted capacitance for 90% of the nets longer than 20 um of
routed wire. The estimate compared is the net's routed length on each layer and its vias times the set, which tests
the values per layer directly. Ground and coupling capacitance count alike, and pin capacitance is left out. The
flow's own global route estimate of the same nets is reported beside it. The set is fitted on one run and measured
on a later one. The technology set-up only tightens the kit, so no value of the set lies below the kit's, and the
fit keeps the kit's value where its own falls below. The values, the fit and the measurement are given in the
Knapweed-HA layer RC set.

Stage margins
~~~~~~~~~~~~~

Setup slack after placement, after the clock tree and at global route overstates the slack at sign-off, because
those stages time estimated wires. The margin of a stage is that overstatement. Derived from runs 007, 009 and 010,
the margins are 49 ps after placement, 34 ps after the tree and 2 ps at global route, and each stage's setup repair
aims at its margin plus 5 ps (54, 39 and 7 ps). The target is that, at each of the three stages, slack less its
margin lie within 40 ps of the sign-off slack for at least 90% of the 200 endpoints with the least setup slack at
sign-off, measured on a run after the fit. The derivation is given in the Knapweed-HA stage margins.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers. The time left inside the block is the period
less the outside delay and the 35 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Outside delay
     - Left inside
     - Deepest path
   * - Mesh stop (north)
     - 560 ps
     - 655 ps
     - ``mesh_rsp_ready`` to the 306-bit response register
   * - Socket links (east)
     - 680 ps
     - 535 ps
     - ``sockK_snp_ready`` to the 49-bit snoop register
   * - Memory (south)
     - 625 ps
     - 590 ps
     - ``mem_wdat_ready`` to the 264-bit write data register
   * - APB (west)
     - 4,000 ps
     - 5,965 ps
     - Each ``apb_*`` input to its register at the pin, and ``apb_pready`` through the reset gate from its register

Data inputs and outputs use only a buffer and the wire to the register next to the pin. The deep paths are the ready
inputs, each of which drives the load enable of its output register and the pop of the stage in front. For the mesh
response that is an input buffer, the OR with the register's empty state, three levels of fanout to 306 bits and the
data select, about seven gate levels or 315 ps at about 45 ps a level (estimate). That leaves about 340 ps for the
pop and for the port register's spread about the mean. Keep every ready out of any arbitration, so that the pop is
the only logic behind it.

Intake match
~~~~~~~~~~~~

The intake match is planned as the longest path in the block. The intake register's 40 address bits fan out to
every entry's comparator, and the match vector must select the link and state of the new entry in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Delay (estimate)
   * - Clock to output of the intake register
     - 60 ps
   * - Fanout of the address to 40 entries across the tracker
     - 150 ps
   * - 40-bit equality compare
     - 180 ps
   * - Qualify with open, not closing and youngest of its line
     - 45 ps
   * - Encode the match vector into the link
     - 135 ps
   * - Write enable and select into the new entry
     - 180 ps
   * - Setup
     - 50 ps
   * - Total, against 1,215 ps
     - 800 ps

The free pick and the closing vector are computed in parallel from registered state and join only at the last step.

Tag compare
~~~~~~~~~~~

The tag compare starts at the macro clock and must decide broadcast or suppression within cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Delay (estimate)
   * - Macro clock to output, 218 ps typical with a 10% derate
     - 240 ps
   * - Wire from the macro pins into the channel
     - 25 ps
   * - 31-bit tag compare with the valid bit
     - 225 ps
   * - Hit vector, subtotal
     - 490 ps
   * - OR of the hit ways, line bit select, ``HINT_EN``
     - 135 ps
   * - Setup of the decision register
     - 50 ps
   * - Total, against 1,215 ps
     - 675 ps

This budget is an estimate, because the macro clock to output comes from a typical-only view. Its margin of about
540 ps also covers a macro clock that arrives late within the skew window.
