006 First routed pass
=====================

This run took the frozen RTL of df93d40 through detailed routing and into the repair on the extracted route, with
``make signoff`` on a clean checkout of 37aabf6. It was stopped in the repair stage's detailed route, so fill, GDS
and the sign-off did not run. Slacks are at SS with 5% OCV and 35 ps setup uncertainty unless a line says FF.
Detailed routing and the repair stage used 8 threads, the other stages 6.

Pin access at the hint macros
-----------------------------

The trial detailed route of run 005 stopped on DRT-0255 in its first pass. All 12 failures lay in one 4 um column
of routing workers, along the pin edge of hint ways 1 and 5::

    [ERROR DRT-0255] Maze Route cannot find path of net u_hint.g_compare\[5\].word\[14\] in worker of routeBox
    ( 31920 79800 ) ( 35910 83790 ).

Ways 1 and 5 were then the only macros with a pair of M5 supply straps next to their pin edge (42 nm away), so the
first fix moved the straps away from the pins: a hint channel of 10.8 um (commit fdd863e), and then each macro
stepped by sites until its pin edge is 1.4 um clear of the straps (commit 0282f46, checked by FLW-0923 after
placement). Both routes stopped on DRT-0255 again at 20% of the first pass, the second one at ways 0, 3, 4 and 7,
whose pin edges were 1.4 to 3.2 um from any strap. The straps were not the cause.

Each failed route also warned on every one of the 632 hint macro pins, and on no data macro pin::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_hint.g_way\[0\].u_way.u_macro/rd_out[0]

The hint pins are 24 nm squares on M4 at a 528 nm pitch, 60 nm above the macro origin. With the rows at 72.90 and
120.42 um their centres lay 36 nm off the M4 tracks (12 nm plus a multiple of 48 nm), so the router reached them
only off track, and where the channel was busy not at all. The data macros stand at 15.12 um, which is on the
grid. The floorplan now steps a macro up by whole rows until every signal pin centre lies on a track of its layer
(commit 37aabf6). The hint rows moved to 73.44 and 120.96 um, the next rows on the common 2.16 um grid of rows and
M4 tracks.

A probe confirmed this before the full run: the globally routed database of 0282f46, with only the eight hint
macros moved up by 0.54 um, gave no DRT-0419 and passed the point where the earlier routes stopped without a
DRT-0255 (first pass of the detailed router alone, 8 threads).

The strap clearance stays in the floorplan, since it costs nothing, but it rests on no failure.

Clock tree
----------

The tree of run 005 missed both targets (470.9 ps of insertion and 143.6 ps of skew at SS with the macro clock
pins). Trial trees on its placed database, with placement parasitics, traced the delay to the balance buffers: the
tree builder pads the ungated registers up to the slowest gated branch, and synthesis maps every clock gate to the
RVT ICGx1, which took 35 to 40 ps to drive its subtree. Each step below was kept:

.. list-table::
   :header-rows: 1

   * - Trial on the placed database of run 005
     - Insertion (ps)
     - Skew, registers and macros (ps)
   * - Tree of run 005
     - 470.9
     - 143.6
   * - Leaf clusters of 20 within 30 um (was 10 within 20)
     - 451.2
     - 127.8
   * - and SLVT clock buffers
     - 396.5
     - 107.5
   * - and a BUFx24 of its own for each macro clock pin, beside the nearest ungated leaf driver
     - 388.6
     - 99.7
   * - and the clock gates resized to ICGx4 SLVT before the tree
     - 346.2
     - 107.1
   * - and the trim and pad step after the tree
     - 315.7
     - 68.8

The trim and pad step (``clock_balance.tcl``) takes out a balance buffer above the latest sinks while no sink drops
below the earliest, and puts a BUFx24 in front of the clock gate of the earliest register while that gate's latest
register stays under the latest sink. The step relies on the tree builder's ``delaybuf_*`` names. On the trial
database, hold repair then needed 5,794 buffers against 9,152.

In this run the tree gave, at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Insertion (ps)
     - Skew, registers and macros (ps)
     - Skew, registers alone (ps)
   * - After the tree, before the trim and pad step
     - 344.2
     - 77.6
     - 61.2
   * - After the tree and its repair (placement parasitics)
     - 344.2
     - 65.1
     - 52.7
   * - At global route, after its repair
     - 384.5
     - 97.5
     - 77.1

Global route parasitics add about 40 ps to the latest arrival and 30 ps to the skew, and the extracted detailed
route about 13 ps and 20 ps (356.9 ps and 85.6 ps), so the balance that is tuned on placement parasitics does not
hold once the clock wires are routed.

Hold repair after the tree reported 8,101 inserted buffers (RSZ-0032), against 8,898 in the run of 0282f46 with the
tree of run 005. At global route the database holds 9,344 cells named ``hold*``.

Global route
------------

With the macros on the tracks, global route took 4 minutes of pin access and 4 minutes of routing, and ended with no
overflow at a 20% layer adjustment (920,341 um of wire). Repair on its parasitics is on again: it inserted 164
buffers on 93 nets with slew misses, resized 239 cells and inserted 12 hold buffers, in about 11 minutes. The
earlier run without this repair (fdd863e) read -293.5 ps of setup at global route, most of it from slew on long
nets into the response registers; repair_design alone took that to -46.5 ps.

::

    route report: corner slow setup WNS 5.2 ps, hold WNS 15.2 ps
    route report: corner fast setup WNS 169.0 ps, hold WNS -18.8 ps

Detailed route
--------------

Detailed routing (8 threads, 31 GB) passed pin access with no DRT-0419 and its first pass with no DRT-0255. The
first pass took 22 minutes and left 36,355 violations:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1935      0    723      0    272      0     32      0      7      0      1
    Metal Spacing      200    901      0   2765      0    470      0    210      0     22      0      3
    Short                0   3778    188   1409     28    502     55    259      0     51      0     28
    eolKeepOut           0  10329      0   2367      0   1319      0    159      0     24      0      3

Most violations are on M2 and M3, and M7 carried only 1,076 um of the 776,474 um of wire. The second pass took
about 25 minutes and left 7,927 violations, the third 6,508, the fourth 459. The route ended with no violation after
1 hour 52 minutes (33 GB peak).

Extracted, the detailed route read (``route_extract.tcl``, both corners from one SPEF)::

    route extract: 5_2_drt corner slow setup WNS -54.6 ps, hold WNS 3.5 ps
    route extract: 5_2_drt corner fast setup WNS 145.8 ps, hold WNS -25.0 ps

and the tree 356.9 ps of insertion and 85.6 ps of skew with the macro clock pins (82.1 ps over registers alone),
nearer the targets than the global route estimate (384.5 and 97.5 ps).

A global route trial on the tree-built database of this run (4 threads, no repair) moved wire off M2 and M3 with
adjustments of 50% on M2, 40% on M3 and 15% above, for 4.6% more wire and still no overflow. M7 stayed nearly empty
in both, so the vertical demand goes to M3 and M5:

.. list-table::
   :header-rows: 1

   * - Global route demand
     - 20% on every layer (this run)
     - 50% M2, 40% M3, 15% above
   * - M2
     - 277,789
     - 202,589
   * - M3
     - 459,397
     - 382,536
   * - M4
     - 194,325
     - 273,826
   * - M5
     - 258,696
     - 351,597
   * - M6
     - 118,709
     - 154,767
   * - M7
     - 1,865
     - 3,223
   * - Wire (um)
     - 911,399
     - 953,452

The trial has not been taken through detailed routing, so its effect on the router's time is not known.

Repair on the extracted route
-----------------------------

``route_extract.tcl`` extracts the detailed route in a session that writes no database, since extraction drops the
router's patches. ``route_eco.tcl`` then reads that SPEF at each corner, routes globally again, repairs slew, setup
and hold, legalizes, takes the wires off every net whose pins changed or whose cells moved, routes those nets
globally and in detail, and writes the database that the fill step reads. In this run it inserted 32 buffers on 39
nets with slew misses, resized 134 cells for setup and inserted 489 hold buffers, which ended at +5.3 ps of setup and
+10.0 ps of hold (the margins) on the extracted parasitics of the unchanged nets. 2,918 cells were new, resized or
moved, and the wires came off 4,439 nets for the incremental route.

Its detailed route did not stay local. After 4 minutes of pin access, the router's first pass again walked every
worker of the die, at the pace of the first route (30% after about 9 minutes, 5,050 violations). The run was
stopped there for the hand-off of this record, so the repaired block has not been routed to the end. The stage
restarts from the saved detailed route (``5_2_drt.odb``), since its inputs have not changed. Limiting its detailed
route to the touched nets, or leaving the stage out where the extracted route is within a few picoseconds, is the
next decision.

Not run
-------

The repair stage's detailed route to its end, fill, GDS, the whole sign-off in both modes, IR drop, the scan
shift on the final netlist, the insertion and skew check on the routed block and the hand-off views. ``make ci`` was
not run on 37aabf6. On its placed database, ``make ci-check``, ``signoff run --early`` (PARTIAL, 4 of 4 passed, the
lock not applicable outside the project folder) and the floorplan check (32 of 32) passed.
