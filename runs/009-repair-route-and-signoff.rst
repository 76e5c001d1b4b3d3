009 Repair route and whole sign-off
===================================

This run took the block of run 008 from its extracted detailed route through the repair stage to GDS and ran the
whole sign-off in both modes. It used run 008's checkout and build folder: the checkout moved from 777277c to
adab7d9, whose only flow change is in the repair stage's route, and then to 23ea6f8, which is 3240661 of the main
line (the same repair route change again) put onto adab7d9 alone (the third attempt below was started by hand with ``make eco-route`` after the eco stamp
was rewritten, and the rest of the route recipe, extraction, last swaps and fill, was run by hand in the recipe's
order), so that the clock leaf split of 2455134 (below)
did not reach this run. Every stage up to the detailed route found its inputs unchanged and was not run again. The
sign-off step ran with ``--record`` (a local change to ``scripts/signoff.sh`` in that checkout, the same as
``SIGNOFF_RECORD=1`` of 37ed1d4). Slacks are at SS with 5% OCV and 35 ps setup uncertainty unless a line says FF.
Detailed routing used 8 threads, the other steps 6; the sign-off ran with ``-j 8``.

Repair route
------------

The repair stage (``route_eco.tcl``) now writes its database once the touched nets are unrouted, and the route of
those nets runs in a session of its own (``route_eco_route.tcl``), which make repeats when the router stops on a pin
without access point (DRT-1231). It repeated run 008's swaps and hold buffers exactly: setup +8.9 ps after 926
swaps, hold -3.0 ps at FF, 173 hold buffers. The incremental global route had already taken the wires off the 346
touched nets. Then:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires taken off
     - Outcome
   * - 1
     - the 346 touched nets (by the repair)
     - stopped 12 minutes in, 30% through the first pass: ``Pin entry_addr\[542\]$_DFFE_PP_/SE does not have
       access point``, as in run 008
   * - 2
     - also that pin's net (``net13971``, 31 scan enable loads)
     - passed that point and ran 45 minutes, into the third pass, then stopped on
       ``u_tracker.g_entry\[31\].u_entry.src\[1\]$_DFFE_PP_/SE``
   * - 3
     - every signal net (79,446), routed again from the repair stage's guides
     - routed clean in 1 h 38 min (0 violations after 20 passes, 28.9 GB peak)

Both pins are scan enable pins of ``SDFHx1`` flops, on nets that the repair did not touch. Why the router finds no
access point there only when it starts from existing wires has not been found; the pin access step itself reported
no pin without access point in either attempt. From 3240661 on, the stage routes the whole block again from the
guides after the first stop, and gives up after the second.

Stages after the repair route
-----------------------------

::

    route extract: 5_2_route corner slow setup WNS -2.5 ps, hold WNS 25.1 ps
    route extract: 5_2_route corner fast setup WNS 204.1 ps, hold WNS 6.1 ps
    route touchup: corner slow setup WNS 13.8 ps, hold WNS 25.1 ps
    route touchup: corner fast setup WNS 204.1 ps, hold WNS 6.1 ps

The last swaps changed 98 cells. The route has 745,289 um of wire and 946,042 vias (run 008 before the repair:
744,925 um, 943,799). The GDS was written at 03:24.

Whole sign-off
--------------

``signoff run signoff/knapweed_ha.toml -j 8 -D database=6_final.odb --record`` took 82 minutes::

    FAIL  structure    5 of 7 items passed
          fail undriven: 16 undriven nets and pins ... hold16879.A, hold21482.A, hold21966.A, hold22088.A,
          hold22112.A and 11 more
          fail drivers: 16 nets with drivers that can fight ...: scan_in[0], scan_in[10], scan_in[11], ...
    FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 2 pins over; worst _106784_/A2 0.3202 ns (at most 0.32)
          fail slew/func/FF: 22 pins over; worst _106784_/A2 0.333 ns (at most 0.32)
          (the same in shift mode)
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 110.44 ps (at most 60), u_tracker.g_entry[13].u_entry.src[2]$_DFFE_PP_/CLK;
          127 of 10203 pins over (the same in shift mode)
    PASS  lock, placement, size, grid, crossings, design, lvs, equiv, macros, parasitics, slack, corners, routing,
          coverage, bench, power, gatesim, drc, ir, mutants, constrained, exceptions, sdc, rtl, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record (17 figures written to runs/signoff.csv)
    SIGNOFF FAIL knapweed_ha (not signed off): 25 passed; failed: structure, electrical; open: clocks

Its figures (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, functional mode (ps)
     - +12.4
     - +162.0
     - +232.9
   * - Hold WNS, functional mode (ps)
     - +28.9
     - +17.8
     - +8.0
   * - Setup WNS, shift mode (ps)
     - +5,752.8
     - +5,818.3
     - +5,855.7
   * - Hold WNS, shift mode (ps)
     - +28.9
     - +17.8
     - +8.0

Setup and hold TNS are 0. Other figures: 78,045 placed cells, cell area 10,491.5 um2, utilization 58.2% with the
macros, 0 router violations, 0 DRC violations, static IR drop 0.87% (5.5 mV), power 58.0 mW (macros 37.8 mW), 29 of
30 mutants and 20 of 20 control mutants killed, 100% of lines and 99.7% of branches.

The structure misses come from the scan port buffers added at placement (``scan_ports.tcl``): the port was moved to
a new net and the buffer's output kept the old net, whose name is the port's. LVS, which reads the layout, passed, but the
written netlist then connects the buffer's output to the input port's own name and leaves the new net, into the
first cell behind the port, undriven. b4067b0 keeps the port on its net; on this run's floorplan database the
written netlist then reads ``scan_in_0_port_buffer (.A(scan_in[0]), .Y(\scan_in[0]_buffered ))``. The RTL check
compared with scan enable low only (its own note).

The data slew miss is one 43-pin net, ``net10746``, a few ps over the limit. It was not traced further.

Own checks
----------

The sign-off step ran from ``make signoff-checks``; the checks after it were run by hand (below):

- Four-state simulation: pass. Scan shift on the final netlist: pass, 16 chains, 10,203 flops.
- ``make final-check``'s script on the final SPEF at SS: insertion 326.6 ps with the macro clock pins
  (``u_hint.g_way[1].u_way.u_macro/clk``), skew 68.8 ps (65.0 ps over registers alone), setup +13.8 ps, 78,045
  standard cells, SLVT 10.7%: block targets pass.
- ``check_floorplan.py`` on the finished block: 32 of 32 pass, with the widest supply M7 shape 0.544 um.
- Stage slack (``runs/009-stage-slack.csv``): worst +19.2 ps placed, +5.8 ps after the tree, +7.4 ps at global
  route, +13.8 ps finished.
- Clock slew at SS on the final SPEF (the project's scratch measure with OpenSTA): 144 register clock pins over
  60 ps, worst 111.8 ps.
- Hand-off views: GDS, netlist, SPEF, SDC, LEF abstract and a Liberty view for each corner, each corner in a session
  of its own, written by the steps of ``make handoff``.

A slip during the sign-off: ``make handoff NUM_CORES=2`` was started in the build folder. The thread count is an
input of every stage's stamp, so make marked every stage stale and rebuilt synthesis, floorplan, placement and the
clock tree with 2 threads before it was stopped in global route (03:29 to 03:48). The finished block's files
(``6_final.*``) were not touched. The sign-off had read the synthesized netlist at 03:24 and written the equivalence
model at 03:25, before synthesis was rewritten. The rebuilt synthesis has the same cell count (67,236); whether it
is the same file was not checked. The clock tree stage's endpoint report in the stage slack table comes from that
rebuild; its worst slack equals run 008's (5.8 ps). ``make final-check`` in the sign-off step would have rebuilt
the whole block for the same reason, so the chain was stopped once it reached it, and the checks after the
sign-off were run without make. The hand-off views were written the same way.


Trial: split clock leaves
-------------------------

On run 008's extracted route, 139 register clock pins read more than 60 ps of clock slew at SS (worst 120.0 ps), all
behind the tracker entries' payload gates. Each of those clock nets has 101 registers; the tree builder clusters
registers only on a net of more than 200 sinks, so it ended its H-tree on eight buffers, and since placement spreads
one entry's payload bits across the tracker, each buffer drove 9 to 21 registers spread up to 90 um (width plus
height, driver included). Every leaf over 60 ps spread over 42 um or more; none within 40 um passed 50 ps.
``clock_split.tcl`` (2455134) cuts each register leaf whose driver and pins spread over 40 um into groups within
35 um and gives each group a ``BUFx8``.

It was tried in a scratch build folder: run 008's placed database, the clock tree and global route stages run by
hand with the flow's own scripts. On that trial, against run 008 at the same stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - With the split
   * - Leaves split, buffers added
     - \-
     - 217, 637
   * - Register clock pins over 35 ps at SS, placement parasitics after the tree
     - 530
     - 2
   * - Worst register clock slew there
     - 104.6 ps
     - 56.2 ps (``u_hint.round_robin[386]``, on an upper tree net, 56.9 ps extracted in run 008)
   * - Setup WNS / hold WNS at FF, global route
     - +7.4 / +7.8 ps
     - +5.1 / +10.0 ps
   * - Clock insertion / skew with macros, global route
     - 346.6 / 75.9 ps
     - 352.9 / 82.5 ps
   * - Global route overflow
     - 0
     - 0

The split was not routed in detail in this run, so its effect on the extracted clock slew is not measured. It adds
a stage in front of the payload registers, which are among the latest sinks: insertion and skew grew by 6 ps.

Not run
-------

- ``make signoff`` from a clean checkout of one commit.
- The clock leaf split and the scan port fix, on a routed block.
- The cause of the pin access stops in the repair route.
