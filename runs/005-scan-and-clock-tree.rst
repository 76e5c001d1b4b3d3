005 Scan chains and clock tree
==============================

This run took the RTL of df93d40 through scan stitching, clock tree synthesis and global routing, in several steps.
The first steps used the netlist of the flow before d00f670; the last full pass, from synthesis, used d00f670 and the
global route settings of the commits after it. Each step below changed one thing and was judged after the stage that
it affects. All slacks are at SS with 5% OCV and 35 ps setup uncertainty. Runs used 6 threads, except the trial
trees (2 threads each).

Scan stitching
--------------

The first stitch ran in the hook after the placement without pins, so that global placement would see the chain
wires. The chains were ordered on that early placement, and the real placement then pulled flops towards their
chain neighbours:

.. list-table::
   :header-rows: 1

   * - Stitched
     - Setup WNS after detailed placement (ps)
     - TNS (ps)
   * - Before global placement
     - -63.5
     - -1,914
   * - After global placement
     - -7.3
     - -9.9

The worst path of the first placement ran from ``mem_req_ready`` on the south edge to the queue logic near the
intake and back to ``u_mem_if.head_addr``. Stitching after global placement left the logic where timing put it, so
the chains are now stitched there (``scan_stitch.tcl`` in ``POST_GLOBAL_PLACE_TCL``). The 16 chains hold 677 flops
each in chains 0 to 13, 663 in chain 14 and the 62 ``pclk`` flops in chain 15.

Clock tree
----------

The tree builder puts the 71 clock gates on a tree of their own, as it does with macros, and builds the ungated
registers a second tree. It then delays the register tree with four BUFx24 (about 113 ps) to match the gated
branches. The first tree had 494 ps of insertion and 114 ps of skew at SS. Trial trees on the placed database of
this run (same netlist, clock tree synthesis only, with placement parasitics) gave:

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion (ps)
     - Skew, registers and macros (ps)
   * - First tree, BUFx2 driving the clock pin
     - 494.3
     - 114.2
   * - BUFx8 driving the clock pin
     - 431.6
     - 110.7
   * - and ``-balance_levels``
     - 431.6
     - 110.7
   * - and BUFx12 only
     - 458.4
     - 152.8
   * - and ``-no_insertion_delay``
     - 501.5
     - 284.5
   * - and ``-sink_buffer_max_cap_derate 0.5``
     - 564.5
     - 198.9
   * - and gate clusters of 4 within 15 um
     - 432.1
     - 102.1
   * - and leaf clusters of 10 within 20 um, gate clusters of 4 within 15 um
     - 439.6
     - 96.6
   * - and macros hung one level above their leaf
     - 522.6
     - 180.3

The BUFx8 clock driver and the tight clusters were kept. With a BUFx2 at the pin, as for data inputs, the pin
alone took 75 ps and 151 ps of slew. The macros stay on the nearest ungated leaf, because the 25 fF of a macro clock
pin one level up slowed the whole branch.

Neither target is met: insertion is 440 ps against 350 and skew 91 ps over the registers against 80 on this
netlist, and 470.9 ps and 134.5 ps on the netlist of the last pass below. The register
tree is seven levels of BUFx24 below the four delay buffers, and the gated branches are three levels to the clock
gate and two or three below it. A shallower tree (SLVT clock buffers, larger leaf clusters) or an own trunk is the
next step.

Hold repair
-----------

Hold repair after the tree inserted 12,849 BUFx2 cells in the first full run (6,353 endpoints at FF, most of them
shift paths, data paths between gated and ungated branches and SRAM inputs, which need 50 ps of hold). Two changes
followed:

- The chains are now reordered by clock arrival after the tree is built (``scan_reorder.tcl``), from the latest
  clocked flop to the earliest in 10 ps steps. On the same database this cut the shift endpoints with hold misses
  at FF from 1,571 to 624.
- The platform's bar on its ``*xp*`` cells also barred the HB delay cells that the hold list names. The cell lists
  now leave the LVT HB cells free. This had two effects that were not wanted: synthesis took 4,345 HB1xp67 as
  buffers (placement removed them again), and port buffering took HB3xp67 for 1,737 port buffers, which cost the
  placement 34 ps (WNS -40.9 against -7.3). Hold repair still chose BUFx2 of RVT and inserted 9,152 of them, not
  the HB cells.

Global route of the first tree (12,849 hold buffers) needed a second round of 30 congestion iterations, with the
tree's non-default rules dropped, and then read -83 ps of setup and -254 ps of hold at ``mem_wdat_beat``. That run
was stopped in favour of the second.

Last pass and global route
--------------------------

The last pass rebuilt from synthesis with the freed delay cells and the chain reorder:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Last pass (d00f670)
   * - Cells synthesized
     - 67,254
     - 67,244
   * - Core (um)
     - 143.748 x 201.420
     - 143.424 x 200.880
   * - Setup WNS after detailed placement (ps)
     - -7.3
     - -40.9
   * - Insertion, skew after the tree (ps)
     - 440.4, 98.0
     - 470.9, 143.6
   * - Hold buffers after the tree
     - 12,849
     - 9,152
   * - Setup WNS after repair at the tree, SS (ps)
     - +5.0
     - -4.9
   * - Hold WNS after repair at the tree, SS and FF (ps)
     - +12.5, +5.2
     - +18.5, +6.3
   * - Global route overflows
     - 0, after 60 iterations
     - 14, then 11 at a 20% layer adjustment

The overflows of the last pass sit in two global route cells at the top edge of the east data macro (x 126 to 129 um,
y 61 um), on M5 and M7::

    [INFO GRT-0096] Final congestion report:
    M5              668347        254509           38.08%             0 /  2 /  4
    M7              495795          1011            0.20%             0 /  2 /  7
    Total          3771576       1455567           38.59%             0 /  4 / 11
    [ERROR GRT-0116] Global routing finished with congestion.

Three flow faults followed once the overflows were handed on with ``-allow_congestion``: the flow's incremental route
after power recovery does not take that flag (GRT-0116 again), and its antenna repair, which has no rules to work on
here, dropped the routes that the parasitics estimate needs (EST-0005). ``route_prepare.tcl`` passes the flag to the
incremental routes, and antenna repair is off. Global route then finished, but its parasitics read a setup WNS of
-692.2 ps and a hold WNS of -103.4 ps, and the tree 576.7 ps of insertion and 219.1 ps of skew::

    route report: corner slow setup WNS -692.2 ps, hold WNS -99.2 ps
    route report: corner fast setup WNS -111.1 ps, hold WNS -103.4 ps

The worst 500 endpoints are all hint macro inputs. On the worst path, an AND3x4 with 38.5 fF of load takes 607 ps,
which points at long detoured wires rather than logic. Only 12 of the worst 500 endpoints are the same at placement,
after the tree and at global route, so these reports cannot yet give the stage margins.

A detailed route of this database, started with 14 threads by the flow's own target to see how much of the global
route estimate is real, stopped after 8 minutes (26 GB peak) on a net that it could not route::

    [ERROR DRT-0255] Maze Route cannot find path of net net16169 in worker of routeBox ( 31920 159600 ) ( 35910 163590 ).

The net runs from a hold buffer at (33.7, 163.6) um to ``ce_in`` of hint way 1, whose pins face the 10 um channel
between ways 0 and 1. The pin lies just below the macro's top edge, where the channel's mouth is also crowded. Pin
access at the hint macros has to be checked before the next route.

Commit 237f533 then kept the delay cells out of synthesis and named BUFx2 as the port buffer. Taken through placement
from a clean clone (``make ci-flow``, ``make check-floorplan`` and the early sign-off, all passing), it placed 1,217
input and 808 output buffers as BUFx2, no HB cell came out of synthesis, and setup WNS after detailed placement was
-30.9 ps (TNS -794.5 ps). It has not been taken through the clock tree.

Not run: detailed route to completion, fill, GDS, the whole sign-off, IR drop, ``make signoff``, the hand-off views.
