010 Clean rebuild and whole sign-off
====================================

This run is ``make signoff`` from a clean clone of 725ca35, with ``SIGNOFF_RECORD=1`` in the environment and an
empty build folder: it built the block from the committed files to GDS in one make call and then ran the sign-off
and the project's own checks. It is the first run to carry the clock leaf split (2455134), the scan port fix
(b4067b0), the slew repair against 288 ps and the slew guard on hold swaps (725ca35). A first start at 80a28f4 was
stopped nine minutes in, during synthesis, and its build folder emptied, so that the slew changes could join the run.
``make handoff`` then ran in the same checkout and build folder. Slacks are at SS with 5% OCV and 35 ps setup
uncertainty unless a line says FF. Detailed routing used 8 threads, the other flow steps 6, the sign-off ``-j 8``.
The run started at 06:13 and wrote the GDS at 10:47.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min (Yosys)
     - 67,236 cells, 16.7% SLVT, as in runs 008 and 009 (the RTL is unchanged since the freeze)
   * - floorplan and placement
     - 10 min
     - 16 chains (10,141 flops on ``core_clk``, 62 on ``pclk``), no setup miss at placement
   * - clock tree
     - 9 min
     - the leaf split took 217 wide leaves into groups with 637 buffers; setup +6.4 ps, hold +0.9 ps at FF;
       insertion 350.7 ps and skew 85.5 ps with the macros (74.2 ps over registers) on placement parasitics
   * - global route
     - 10 min
     - no overflow, 894,658 um; setup +5.1 ps, hold +10.0 ps at FF; insertion 352.9 ps, skew 82.5 ps
   * - detailed route
     - 1 h 48 min, 30.1 GB peak
     - 0 violations, 754,478 um, 952,667 vias
   * - extraction
     - ended 08:36
     - setup -31.7 ps; hold -10.1 ps at SS and -15.0 ps at FF
   * - repair (``route_eco.tcl``)
     - ended 08:37
     - 1,038 flavour swaps (setup +10.4 ps, hold -8.0 ps at FF; the slew guard held none back); 114 pins over
       288 ps of slew, to 14 after 12 buffers on 12 nets; 381 hold buffers; wires taken off 391 of 784 touched nets
   * - repair route, attempt 1
     - 8 min
     - stopped on ``entry_addr\[542\]$_DFFE_PP_/SE`` without access point (DRT-1231), the same pin as in runs 008
       and 009
   * - repair route, attempt 2
     - 1 h 49 min, 29.4 GB peak
     - every signal net from the guides: 0 violations after 14 passes, 755,608 um, 955,077 vias
   * - extraction, last swaps
     - ended 10:43
     - setup +2.1 ps, then +13.2 ps after 107 swaps; hold +23.5 ps at SS, -4.8 ps at FF (one endpoint, below);
       14 pins over 288 ps of slew, left
   * - fill, final report, GDS
     - 4 min
     - GDS written at 10:47

The pin that stops the repair route's first attempt is the same in all three runs, on a flop whose neighbours did
not change: the cells within 1 um of it and their positions are the same in the routed and the repaired database
of this run. The route then costs as much as the first detailed route. Taking off the wires of the scan enable nets
ahead of the first attempt has not been tried.

Hold at FF after the last swaps
-------------------------------

One endpoint misses hold at FF in the flow, by 4.8 ps: the scan path from
``u_tracker.g_entry[14].u_entry.close_select$_SDFF_PP0_/QN`` to ``u_tracker.g_entry[12].u_entry.op[1]$_DFFE_PP_/SI``,
a direct wire between two flops (data 44.3 ps). The launching flop's clock arrives at 171.3 ps through the
register tree; the capturing flop's at 207.7 ps, through entry 12's payload gate, its tree and the leaf split
buffer ``clksplit_14725`` (16.4 ps). The last swaps found no cell on the path that they could slow, and the stage
adds no buffer. Whether the repair stage had seen this path before the repair route rerouted every net was not
read. Read from ``report_checks -path_delay min -corner fast`` on the extracted repaired route.

Whole sign-off
--------------

``signoff run signoff/knapweed_ha.toml -j 8 -D database=6_final.odb --record`` (the step of ``scripts/signoff.sh``)
took 72 minutes::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.004783 ns (at least 0), u_tracker.g_entry[14].u_entry.close_select$_SDFF_PP0_/QN
          to u_tracker.g_entry[12].u_entry.op[1]$_DFFE_PP_/SI; 1 of 21351 endpoints miss
          fail hold/shift/FF: the same
    FAIL  structure, electrical, clocks: only their pending rows, since nothing fails under them any more
          (fail pending/undriven, pending/drivers, electrical pending/slew/*, clocks pending/slew/*: remove the row)
    PASS  lock, placement, size, grid, design, equiv, parasitics, crossings, corners, lvs, macros, power, coverage,
          routing, bench, ir, gatesim, drc, mutants, constrained, exceptions, sdc, rtl, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record (17 figures written to runs/signoff.csv)
    SIGNOFF FAIL knapweed_ha (not signed off): 24 passed; failed: structure, slack, clocks, electrical

So the scan port fix, the leaf split and the slew repair each cleared their miss: the netlist has no undriven pin
and no net with two drivers, the worst register clock slew is 55.0 ps at TT (limit 60; run 009: 110.4 ps), and no
data pin is over 0.32 ns at any corner. The sign-off's main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 009
   * - setup WNS, functional, SS / TT / FF
     - +4.9 / +146.6 / +210.3 ps
     - +12.4 / +162.0 / +232.9 ps
   * - hold WNS, functional, SS / TT / FF
     - +23.5 / +7.7 / -4.8 ps
     - +28.9 / +17.8 / +8.0 ps
   * - setup WNS, shift mode, SS
     - +5,757 ps
     - +5,753 ps
   * - register clock slew, worst at TT
     - 55.0 ps
     - 110.4 ps
   * - port register skew, core_clk, SS
     - 34.0 ps (limit 62.5)
     - not recorded here
   * - cells placed, cell area, utilization with macros
     - 78,680; 10,604.3 um2; 58.6%
     - 78,045; 10,491.5 um2; 58.2%
   * - wire, vias, router violations, DRC
     - 755,609 um; 955,077; 0; 0
     - 745,289 um; 946,042; 0; 0
   * - power (workload, SS) and IR drop
     - 58.4 mW; 0.86% (5.4 mV, VSS)
     - 58.0 mW; 0.87%
   * - coverage, mutants
     - 100% lines, 99.7% branches; 29 of 30, 20 of 20
     - the same

Own checks
----------

The steps of ``scripts/signoff.sh`` after the sign-off:

- four-state simulation: pass.
- scan shift through all 16 chains on the final netlist: pass (35 s).
- ``make final-check`` on the final SPEF at SS: FAIL. Insertion 344.9 ps (limit 350) passes; skew 86.1 ps over
  registers and macros (limit 80) misses. The latest register, ``entry_addr[687]$_DFFE_PP_`` at 344.9 ps, is clocked
  through the leaf split buffer ``clksplit_14613``; the earliest is ``u_databuf.writeback_beat$_SDFFE_PP0P_`` at
  258.8 ps; macro clock pins lie from 293.5 to 328.9 ps. The clock balance runs after the leaf split in the clock
  tree stage, but it can only take out the tree builder's delay buffers or pad clock gates: its log says the
  earliest register is behind no clock gate and no balance buffer is left to take out (74.2 ps over registers on
  placement parasitics after it). SLVT share 11.4% (limit 35%) passes. Setup WNS +16.3 ps.
- floorplan and scan targets on the finished block: 32 of 32 pass.
- stage slack table: FAIL, since ``3_place_endpoint_slack.tsv`` was missing. Only the placed block's gate
  (``make ci-check``) writes it, and ``make signoff`` had not run that gate. ``make ci-check`` and the table's script
  were then run by hand in the same checkout and build folder (``runs/010-stage-slack.csv``), and the gate now runs
  inside the sign-off step list.

``make signoff`` therefore ended with ``signoff: 3 passed, 3 failed`` (sign-off, final-check, stage-slack) and exit
status 2, as its misses require.

Hand-off views
--------------

``make handoff`` in the same checkout and build folder, with no variable on the command line, found every stage's
inputs unchanged and wrote GDS, netlist, SPEF, SDC, the LEF abstract and the slow and fast Liberty views, each
corner in its own session, from the SDC without driving cells and output loads.

Changes after this run
----------------------

- 9bebde7 lets the flavour swaps move the scan flops too, which ``DONT_USE_CELLS`` had barred: with the launching
  flop of the hold miss as RVT, the finished block reads +5.7 ps of hold at FF there and 91 ps of setup at its
  output. The swaps of 9bebde7 (``vt_close`` with the flow's margins), run by hand on the finished block and its
  final SPEF without writing it back, made 24 swaps: hold +5.7 ps at FF and +31.4 ps at SS, setup +13.2 ps at SS
  unchanged. Not built in a run, and no sign-off has read it.
- ``scripts/signoff.sh`` runs the placed block's gate before the stage slack table.
- Not yet mended: the clock balance cannot delay an early register that is behind no clock gate, and the repair
  route's first attempt stops on the same pin in every run.
