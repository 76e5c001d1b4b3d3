Knapweed-HA integration
=======================

Knapweed-HA is one home-agent slice, placed 24 times on each socket. Each copy sits between its mesh stop to the
north, the three socket links to the east and the memory controller to the south, with APB, clocks, resets and scan
on the west edge. The port list, encodings and ordering rules are given in the Knapweed-HA interface. These notes
tell you what the chip must provide at that boundary and which views you receive.

Limits are the specification's. The views committed in ``views/`` are those of run 017 ("017 Fast response start"), the
block of the present RTL. A figure marked (run 017) was measured there. A figure marked (run
015) was measured in the run recorded as "015 Fan-out cap and clock trim", the run of release 1.2 on the RTL before
the repairs, by the flow, its sign-off or its hand-off views. A figure marked (run 012) comes from the closing run of
release 1.0 and 1.1; where it is read from the LEF, it held for run 015 too.

Port rules
----------

The block never snoops its own socket, and it cannot check what its peers do. Its coherence therefore rests on the
rules in the Knapweed-HA interface, Port rules for the peers, and every peer must keep the rules that concern it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Peer
     - What it must keep
   * - LLC slice, through the mesh stop
     - It resolves its own copy of a line before it forwards a remote request for that line, and holds a remote
       request for a line until it has received both beats of its own request for that line and resolved its copy.
       Requests for one line reach the block in the order in which the LLC sent them. It writes its dirty evictions
       to memory by its own path and keeps the line, answering or holding every request for it, until memory has
       acknowledged the write. The block rejects a ``WbDirty`` from socket 0.
   * - Mesh stop
     - It keeps the valid and ready rules of the Knapweed-HA interface, Clocks and cycles, on all three channels. The
       requester returns the completion acknowledge with the ``htid`` after it has received both beats.
   * - Socket links
     - A socket with the line dirty answers a snoop with ``RspFwdI`` and two data beats. A socket that sends
       ``WbDirty`` answers its ``SnpPull`` with the data, or with ``RspI`` if the line has gone meanwhile. A snoop
       response and its data may arrive in either order.
   * - Memory controller
     - It returns two read beats for every read command and one write acknowledge for every write, each with the
       command's ``htid``. The two beats of one line arrive in order, beat 0 first, with no beat of another line
       between them.

Every peer may hold a ready low for as long as it likes. The block holds ``mesh_ack_ready`` and ``mem_wack_ready``
low only while the core is in reset. A peer must not make an acknowledge wait for anything else.

Pins
----

The outline is fixed: the die is 145.584 by 203.040 um. Every interface has its pins on one edge, in order within a
span of that edge. The signal pins stand on M4 on the east and west edges and on M5 on the north and south edges,
at least two tracks apart, and at least 1.08 um from each die corner. Spans are measured from the south-west corner,
along x on the north and south edges and along y on the east and west edges. The exact position of every pin is in
the LEF view.

.. list-table:: Pin spans (run 012)
   :header-rows: 1
   :widths: 12 12 30 20 10

   * - Edge
     - Layer
     - Interface
     - Span (um)
     - Pins
   * - North
     - M5
     - ``mesh_req_*``
     - 1.080 to 67.380
     - 98
   * -
     -
     - ``mesh_ack_*``
     - 67.380 to 72.792
     - 8
   * -
     -
     - ``mesh_rsp_*``
     - 72.792 to 144.504
     - 307
   * - East
     - M4
     - ``sock0_dat_*``, ``sock1_dat_*``, ``sock2_dat_*``
     - 1.080 to 101.520, from socket 0 in the south
     - 795
   * -
     -
     - ``sockK_snp_*`` and ``sockK_rsp_*``, from socket 0 in the south
     - 101.520 to 201.960
     - 180
   * - South
     - M5
     - ``mem_req_*``
     - 1.080 to 72.792
     - 49
   * -
     -
     - ``mem_rdat_*``, ``mem_wdat_*``, ``mem_wack_*``
     - 72.792 to 144.504
     - 538
   * - West
     - M4
     - ``pclk``, ``presetn``, ``apb_*``
     - 1.080 to 100.520
     - 83
   * -
     -
     - ``core_clk``
     - 101.020 to 102.020
     - 1
   * -
     -
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 102.520 to 201.960
     - 35

The spans follow from the pin placement script and the frozen outline, and the LEF of run 012 has 1,094 signal
pins on M4 and 1,000 on M5.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Functional mode
     - At the boundary
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - The block's tree adds at most 350 ps of insertion delay with at most 80 ps of skew, macro clock pins
       included. Balance the chip tree so that the block's registers and those of the mesh stop and LLC slice beside
       it see the same mean arrival.
   * - ``pclk``
     - 10 ns (100 MHz)
     - Asynchronous to ``core_clk``. The block synchronizes every signal that crosses.

In scan shift both clocks run at 10 ns. No port of the block uses a divided clock.

The chip balances its tree for ``core_clk`` against the block's clock arrival at its registers, with the mesh stop
and the LLC slice beside it. The figures below count from the ``core_clk`` pin driven by a BUFx8, as the block's
SDC assumes.

.. list-table:: Clock arrival, core_clk
   :header-rows: 1
   :widths: 40 12 24 24

   * - Figure
     - Limit
     - Run 017
     - Run 015
   * - Insertion delay, latest register or macro clock pin, SS
     - 350 ps
     - 330.2 ps
     - 333.0 ps
   * - Earliest register, SS
     -
     - 267.3 ps
     - 264.2 ps
   * - Skew over registers and macro clock pins, SS
     - 80 ps
     - 62.8 ps
     - 71.9 ps
   * - Macro clock pins, SS
     -
     - 269.0 to 330.2 ps
     - 261.2 to 309.3 ps
   * - Mean arrival at the registers, from which the port budgets count
     -
     - 270.9 ps at SS, 215.8 ps at TT, 188.2 ps at FF
     - 270.1 ps at SS, 215.8 ps at TT, 188.9 ps at FF
   * - Skew of the port registers about that mean, SS
     - 62.5 ps
     - 28.2 ps (at TT 23.2 ps, at FF 22.4 ps)
     - 37.6 ps (at TT 32.8 ps, at FF 34.6 ps)

The first four rows are the flow's final check on the extracted block, and the last two the sign-off's clock
check. The ``pclk`` tree's mean arrival is 116.0 ps at SS (run 017, sign-off). The Liberty views carry the
``core_clk`` tree as its minimum and maximum clock tree paths: 224.8 to 321.2 ps in the slow view and 160.3 to
226.2 ps in the fast view (run 017). They are written without the BUFx8 on the clock pin, and so read lower than
the figures above.

Port budgets
------------

Each port's outside delay is the chip's share of the cycle, and it counts from the mean clock arrival at the block's
registers, not from the clock pin. The block's Liberty view carries that arrival, and you time the block's ports
against the clock as it reaches its registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Edge
     - Input delay
     - Output delay
   * - Mesh stop (``mesh_*``)
     - North
     - 560 ps
     - 560 ps
   * - Socket links (``sockK_*``)
     - East
     - 680 ps
     - 680 ps
   * - Memory controller (``mem_*``)
     - South
     - 625 ps
     - 625 ps
   * - APB (``apb_*``)
     - West
     - 4,000 ps
     - 4,000 ps

The budgets assume a BUFx2_ASAP7_75t_R driving each input and 4 fF on each output. Every output and every data
input, APB included, has a register next to its pin. A ready input drives its output register's load enable
directly, and that path has the least time left inside (655 ps on the mesh ports, 535 ps on the socket links and
590 ps on the memory ports). Do not let a ready input arrive later than its budget says, even where the data inputs
have slack to spare.

The scan and test pins have a budget of 625 ps against ``core_clk`` in functional mode, and the ``pclk`` chain's
ports (``scan_in[15]``, ``scan_out[15]``) 625 ps against ``pclk``. The resets are asynchronous and have no budget.
Inside the block each reset pin reaches its synchronizer within 1,250 ps.

At sign-off no port path missed setup or hold at any corner in either mode (run 017). The worst port paths in the
functional mode were these (the sign-off's ``timing/func/*/sta.tsv``):

.. list-table:: Port paths with the least slack (run 017, sign-off)
   :header-rows: 1
   :widths: 28 42 10 20

   * - Check
     - Path
     - Corner
     - Slack
   * - Setup, input
     - ``mesh_rsp_ready`` to ``mesh_rsp_data[169]``
     - SS
     - +10.1 ps
   * - Setup, output
     - ``u_core_reset.released`` to ``sock0_rsp_ready``
     - SS
     - +88.0 ps
   * - Hold, input
     - ``mesh_req_flit[89]`` to ``u_intake.u_skid.spare_data[89]``
     - FF
     - +8.9 ps
   * - Hold, output
     - ``sock0_snp_addr[9]`` to its port
     - FF
     - +32.7 ps

The block's worst setup path (+10.1 ps at SS) is the ``mesh_rsp_ready`` path above, which drives the load enable of
the response register. Its worst hold path (+3.8 ps at FF) lies inside the block, on a scan input, and the worst
port hold path is the request flit input above (+8.9 ps). Both count from the
mean clock arrival, so the chip must keep each within its budget. The block keeps no further hold margin for timing at
the chip: if the chip times the block flat, with its own extraction and clock tree, hold inside the block can read a
few ps worse than the block's own sign-off, and the chip must repair or check it there.

Resets
------

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and released synchronously inside the block.
Both clocks must run during a reset, because the block resets synchronously. The minimum lengths and the behaviour of
each port during and after a reset are given in the Knapweed-HA interface, Resets.

A core reset discards every open transaction. Before you release ``core_rst_n``, you must:

* drain every peer or reset it with the block, so that no response, data beat or acknowledge for a transaction from
  before the reset can arrive afterwards,
* hold ``core_rst_n`` low for at least 40 ns and 16 ``core_clk`` cycles, with ``pclk`` running so that the APB slave
  sees the reset,
* keep ``test_mode`` and ``scan_en`` low.

After the release, ``mesh_req_ready`` stays low for the hint walk, which takes 256 cycles and a few more. The
configuration in ``CTRL`` survives a core reset. An APB reset alone returns ``CTRL`` to its defaults and leaves the
core running.

In test mode (``test_mode`` high) the synchronizers are bypassed and each reset pin resets its domain directly, so
the tester controls both resets.

Power
-----

The supply pins are the block's top two strap layers, VDD and VSS alternating. Connect the chip grid to them along
their whole length.

.. list-table:: Supply straps (first strap from run 012's LEF)
   :header-rows: 1
   :widths: 12 18 14 14 14 28

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - First strap
   * - M9
     - north-south
     - 1.6 um
     - 3.8 um
     - 10.8 um
     - VSS at x 2.28 um
   * - M8
     - east-west
     - 1.6 um
     - 1.1 um
     - 5.4 um
     - VSS at y 0.624 um

Below them the grid has M7 straps that join M6 to M8, M6 and M5 straps, and M1 and M2 rails. The macros take their
supply on M4 from the M5 straps that cross them. Signals route on M1 to M7 only. The LEF of run 012 has 50 VDD and
52 VSS pin shapes, 13 and 14 of them on M9, and the sign-off fed the block at those M9 shapes.

The block's share of the chip's IR-drop budget is 3% of the supply on each rail at SS (18.9 mV at 0.63 V), counted
from its own M9 pins. The drops of the levels add, so the drop of the chip grid and the package up to those pins
comes on top of the block's, and the chip's budget must hold both. Budget the block at its 3%, because that is the
limit to which its sign-off holds it, even though it uses less.

.. list-table:: Static IR drop at SS
   :header-rows: 1
   :widths: 40 30 30

   * - Rail
     - Limit
     - Drop (run 017)
   * - VDD
     - 3%
     - 0.66% (4.15 mV)
   * - VSS
     - 3%
     - 1.03% (6.52 mV)

The analysis used the sign-off workload's activity and added 1.2 mW for each hint macro and 2.5 mW for each data
macro, 14.6 mW in all. The block's power on that workload is 62.1 mW at SS (run 017; run 015: 63.5 mW). Both rest on
the fakeram macros' stated power, so they are estimates.

Test
----

The block has 16 scan chains on ``scan_in`` and ``scan_out``, at most 1,000 flops each (longest 723, run 017). Chain
15 holds the ``pclk`` domain alone (62 flops, run 017), and no chain changes clock, so the chains need no lockup
latch. The clock gates pass the clock through their test enable, which is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pins
     - Functional mode
     - Scan shift
   * - ``test_mode``, ``scan_en``
     - Low
     - High for the whole shift
   * - ``core_rst_n``, ``presetn``
     - Driven by the chip's reset controller
     - High, released before the shift
   * - ``core_clk``, ``pclk``
     - 1.25 ns and 10 ns
     - 10 ns each, driven separately
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 625 ps against ``core_clk``
     - 2,000 ps against each clock
   * - ``scan_in[15]``, ``scan_out[15]``
     - 625 ps against ``pclk``
     - 2,000 ps against each clock

Views
-----

``make handoff`` writes the views from the finished database into ``build/handoff/knapweed_ha/``, and ``make
handoff-views`` copies the LEF, Liberty and SDC views into ``views/`` to be committed. The committed views are run
017's, written by that target. The flow sorts two parts of them after
writing, because their writers order them differently in each session: the macros' derate lines in the SDC views and
the timing groups of each pin in the Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Notes
   * - GDS
     - ``knapweed_ha.gds``
     - Merged with the kit's cells. The fakeram macros stand as empty cells, because the kit has no layout for them
   * - LEF
     - ``knapweed_ha.lef``
     - Abstract with signal pins on M4 and M5 and supply pins on M8 and M9. In run 012's view every layer from M1
       to M9 is obstructed over the whole block, so chip wires go around it
   * - Liberty
     - ``knapweed_ha_slow.lib``, ``knapweed_ha_fast.lib``
     - One file for SS and one for FF, each written in a session with that corner alone, from the block's SDC
       without driving cells and output loads, so that the arcs carry no outside driver
   * - Netlist
     - ``knapweed_ha.v``
     - Final netlist with the scan chains stitched
   * - SPEF
     - ``knapweed_ha.spef``
     - Extracted parasitics. One set of extraction rules serves both corners
   * - SDC
     - ``knapweed_ha_func.sdc``, ``knapweed_ha_shift.sdc``
     - The committed constraints of the two modes, written out on the finished block as sign-off reads them. Each
       port delay counts from the reference register that the constraints pick near the mean clock arrival
       (``-reference_pin``), and the functional view holds ``scan_en`` at 0

Time the block at the chip with one corner loaded at a time. With several corners loaded, a view can take the slow
corner's clock to output at the fast corner, which hides hold misses at the boundary.

What the chip must keep
-----------------------

* The outline, the pins and their layers as the LEF view gives them. The outline was fixed at RTL freeze.
* The port rules of every peer, and every port's outside delay within its budget, the ready inputs above all.
* Input edges no slower than a BUFx2 gives, at most 4 fF on each output, and a strong driver (the SDC assumes a
  BUFx8) on each clock pin.
* The ``core_clk`` tree balanced to the block's mean register arrival, with the mesh stop and the LLC slice beside
  it.
* Both clocks running during a reset, the reset lengths of the Knapweed-HA interface, Resets, and the peers drained
  or reset with the core.
* ``test_mode`` and ``scan_en`` low in functional use.
* The supply connected along every M8 and M9 strap, and the chip's share of the IR drop on top of the block's 3%.
