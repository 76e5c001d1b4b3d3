011 Closure run with the layer RC set, stage margins and clock balance
======================================================================

This run is ``SIGNOFF_RECORD=1 make signoff`` from a clean clone of 31f6019 with an empty build folder. It is the
first run to carry the layer RC set, the setup repair to each stage's margin (54, 39 and 7 ps after placement, the
tree and global route), the flavour swaps that may move the scan flops (9bebde7), the spread macro clock buffers
and the balance that pads early leaves as well as gates (31f6019), the repair route's list of pin access nets
(ba8b7b2), and the RTL whose assertions start at the first reset (7ce8eea). Slacks are at SS with 5% OCV and 35 ps
setup uncertainty unless a line says FF. Detailed routing used 8 threads, the other flow steps 6.

The run did not go through in one make call. It stopped at the repair stage, after the detailed route, because the
step that lists the pin access nets read the router's window settings from the block settings, which only the
flow's own sessions read, and got none. The repair route's list had also been found meanwhile to miss the router's
later passes (see `Repair route stop (DRT-1231)`_). Commit abe189d, made on 31f6019, carries both fixes and the sign-off step
list of a83b830 and nothing else; the checkout was moved to it and ``make final`` and ``make signoff-checks`` were run
in the same build folder. Every stage's stamp up to the detailed route read its inputs as unchanged, and only the
repair stage and the later ones ran again. The figures below are therefore of 31f6019 up to the detailed route and of
abe189d from the repair stage on.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min (Yosys)
     - 68,145 cells, 16.3% SLVT (run 010: 67,236). The flip-flops are the same 10,203; the assertion-only RTL change
       of 7ce8eea moved ABC's mapping
   * - floorplan and placement
     - 8 min
     - 16 chains (10,141 flops on ``core_clk``, 62 on ``pclk``); setup repair to 54 ps took 20 s (10 buffers, 84
       cells resized, 66 of them to a faster flavour); no setup miss at placement
   * - clock tree
     - 35 min
     - 225 leaves split with 643 buffers; before the balance 145.5 ps of skew and 384.0 ps of insertion; the balance
       took out 4 delay buffers and padded 80 gates and leaves one at a time (its round limit); after repair setup +26.4 ps, hold
       +4.2 ps at FF; insertion 346.4 ps and skew 70.9 ps (over registers; macros 292.2 to 327.5 ps)
   * - global route
     - 11 min
     - no overflow, 890,416 um; setup +7.4 ps, hold +3.2 ps at FF; insertion 362.8 ps, skew 83.0 ps on global route
       parasitics
   * - detailed route
     - 1 h 32 min, 29.5 GB peak
     - 0 violations, 751,000 um, 953,313 vias
   * - extraction
     - 5 min
     - setup -58.1 ps; hold -0.5 ps at SS and -6.9 ps at FF
   * - repair (``route_eco.tcl``)
     - 3 min
     - flavour swaps: setup +10.7 ps, hold at FF -4.1 ps (223 cells swapped); 109 pins over the slew and load limits,
       53 after ``repair_design``; 40 hold buffers; wires taken off 43 of 86 touched nets
   * - repair route
     - 1 h 7 min, 28.7 GB at most (router progress lines)
     - the 86 touched nets and the 4,855 nets listed by ``route_access.py`` (see below): 27,133 violations after the
       first pass, 2,537 and 1,689 after the next two, 0 after the seventh; 750,912 um, 951,920 vias. No stop on a
       pin without access point, and no route of the whole block
   * - extraction, last swaps
     - 8 min
     - setup +7.2 ps, then +12.2 ps after 31 swaps; hold +30.0 ps at SS, +9.1 ps at FF; 18 pins over 288 ps of
       slew, left
   * - fill, final report, GDS
     - 5 min
     - 79,019 standard cells, 10,805 um2 of cells, 59% utilization with the macros; GDS written at 19:33

The hold miss of run 010 (a direct scan hop at FF) did not come back: the swaps of 9bebde7 may move the scan flops
now, and after the repair route no endpoint is under +9.1 ps at FF in the flow. Why neighbouring registers of one
chain saw 36 ps of clock skew in run 010 was not read on this run.

Repair route stop (DRT-1231)
----------------------------

The stop in runs 008 to 010 was read on run 010's repair database (5_2_eco_unrouted.odb) and its first route
(5_2_drt.odb). The routing layers, via settings and ``detailed_route`` arguments are the same in both sessions (the
logs print the same command and layer ranges), and the preferred access point of ``entry_addr[542]``'s scan enable
pin is the same before and after ``pin_access`` in the repair session (M1 at 28.917, 141.399 um). What differs is
the wire: in the first route the router left the scan enable net (``net13971``) joined to the pin by an M2 segment
that runs into the pin's M2 shape from the west, from 27.765 to 27.945 um, overlapping the shape from 27.913 um.
The router works each pass in windows of 7 by 7 global route cells (3.99 um), and in the first pass the windows
start at the die origin, so that one window edge lies at x = 27.930 um. A repair route starts from the routed
wires: the window west of that edge finds the net's wire on the pin, takes the pin into its net, and holds none of
the pin's access points, which all lie east of it. That is ``[ERROR DRT-1231] Pin entry_addr\[542\]$_DFFE_PP_/SE
does not have access point``. The first route never meets it, because its first pass routes from the guides and
its later passes use windows set off by other amounts. The neighbours' masters play no part: the same wire stops
the route whatever was swapped around it, which is why the same pin stopped runs 008, 009 and 010.

``flow/lib/route_access.py`` lists every routed net that joins a pin so. It reads each net's wires and each pin's
shapes from the repair database, and flags the net when a wire overlaps a pin in a window, of any of the router's
passes, that holds none of the pin's access points. The database keeps every access point of a master pin but not
which of them an instance uses, so a point counts where it falls on that instance's tracks. The repair route then
takes those nets' wires off as well.

.. list-table:: Repair route of run 010's repair database, 8 threads
   :header-rows: 1

   * - Nets taken off beside the repair's
     - Rule
     - Result
   * - none (run 010)
     - \-
     - stopped on ``entry_addr[542]/SE`` in the first pass, 8 min in
   * - 6,197
     - wire on the pin in a first-pass window without the preferred access point
     - past the first pass (29,615 violations after it, against 33,911 for a route from the guides); stopped by
       hand in the second pass
   * - 1,695
     - as above, unless 1.5 tracks of the pin lie in that window
     - first pass 13,307 violations, second pass 1,325; the third pass, whose windows are set off by 5 cells,
       stopped on ``entry_addr[476]/SE``, 10 min into it
   * - 4,728
     - every pass (offsets 0, -2 and -5 cells), access points on the instance's tracks
     - both stopping pins listed. On this run's repair database it listed 4,855 nets, and the repair route ran
       through in 1 h 7 min (above)

Clock tree
----------

Run 010's skew miss (86.1 ps against 80 with the macro pins) was read on its placement with the tree stage run
again in scratch sessions of 4 threads, and with a report of the tree level by level (``report_clock_levels``,
now written after the tree, at global route and on the final SPEF). Three causes showed:

- five of the eight hint macros' clock buffers hung on one branch net (``clknet_4_7_0_core_clk_regs``), whose eleven
  leaves then came 25 to 30 ps late (the last leaf's buffer read 65.9 ps from its branch, against about 34);
- the tree builder hangs an odd register on a branch net above the leaves (``u_databuf.writeback_beat``, the
  earliest register), which the balance could not delay, since it padded only clock gates;
- the tracker entries' payload leaves (gated, 101 registers each) came 20 ps early, and the leaf split puts a stage
  on some leaves of a gate only, so that some gates' registers spread 46 ps.

.. list-table:: The tree stage on run 010's placement, SS, placement parasitics, after the stage's repair
   :header-rows: 1

   * - Variant
     - Insertion
     - Skew with macros
     - Skew, registers
   * - run 010 as built
     - 350.7 ps
     - 85.5 ps
     - 74.2 ps
   * - each wide clock gate cloned by location (945 clones, groups within 35 um and 20 registers)
     - 370.9 ps
     - 85.5 ps
     - 74.2 ps
   * - clones merged to 8 registers or more (429 clones), macro buffers spread
     - 362.9 ps
     - 74.8 ps
     - 66.9 ps
   * - no clones, macro buffers spread (each buffer already on a leaf's input net counts 30 um)
     - 342.4 ps
     - 74.8 ps
     - 66.9 ps
   * - the same, then the balance padding gates or, where no gate has room, the registers on the earliest
       register's net (40 rounds, on the stored tree)
     - 340.1 ps
     - 55.8 ps
     - 54.5 ps

Cloning the gates put every gated register at the same depth, but the tree builder built the gates' tree apart from
the free registers' tree and balanced the two with delay buffers at the root, so insertion rose by 12 to 20 ps and
register skew did not fall. The clones were left out, and the spread and the wider pad went into 31f6019.

In this run the tree stage read 145.5 ps of skew before the balance. The balance took out four delay buffers and
padded 80 gates and leaves one a round, which took 25 minutes, and left 70.9 ps and 346.4 ps on placement
parasitics. Global route read 83.0 ps and 362.8 ps, and the final SPEF 84.3 ps and 337.9 ps: the own check passes
insertion and misses skew again. On the final SPEF the free registers lie from 253.7 to 324.1 ps and the gated ones
from 262.5 to 337.9 ps (``6_final_clock_levels.txt``), so the balance on placement parasitics no longer holds once
the clock nets are routed::

    clock core_clk at slow, level by level from the port
    level buffers gates   free  gated macros  free ps         gated ps        macro ps
        7     573     2      0     79      0                  267.8-271.0
        8    1025     0   1399   2201     10  253.7-294.6     262.5-301.7     274.2-308.4
        9      76     0   1443   4802      0  267.2-324.1     271.0-337.9
       10       0     0      0    217      0                  293.0-335.9

Layer RC set
------------

The set was fitted on run 010's routed block. Measured on this run's 6_final.odb with ``make layer-rc``, 11,119 nets
longer than 20 um, estimated capacitance against OpenRCX::

    layer rc:  group   nets  C within  C p90  C median  R within  R p90  R median global nets  C within  C p90  R within
    layer rc:    all  11119     67.2%  21.1%     -1.5%     62.1%  15.0%     +8.7%       11109     58.9%  23.8%     65.8%
    layer rc:     M2    598     76.4%  14.3%     -2.5%      1.7%  35.0%    +20.8%         598     59.0%  17.9%     38.3%
    layer rc:     M3   4494     77.9%  14.6%     -0.7%     40.1%  15.2%    +10.7%        4490     62.4%  21.0%     63.2%
    layer rc:     M4   1923     74.6%  18.3%     -1.2%     60.1%  13.8%     +9.4%        1922     69.1%  19.4%     57.4%
    layer rc:     M5   2260     49.3%  28.9%     -3.0%     96.5%   7.4%     +3.2%        2255     48.2%  29.6%     75.8%
    layer rc:     M6   1252     53.9%  25.5%     -2.1%     95.3%   8.0%     +1.7%        1252     53.6%  25.8%     73.1%
    layer rc:     M7    592     48.3%  26.2%     -2.0%     95.8%   4.7%     +0.2%         592     50.5%  26.3%     86.5%
    layer rc: FAIL C within 10% for 67.2% of nets, below 90%

The median error of every layer is within 5%, but the spread follows the share of coupling in a net's capacitance
(nets under 40% coupling read 29.6% high, nets over 70% read 12.7% low), which one value per layer cannot follow.
The target of 90% is missed (listed).

Stage margins
-------------

The margins (49, 34 and 2 ps) were derived from runs 007, 009 and 010; this is the first run measured against them
(``runs/011-stage-margins.csv``, from the full endpoint tables of each stage and the final check's table)::

    stage margin: place, margin 49 ps, 182 of 200 within 40 ps (91.0%), worst miss +171.0 ps at u_mesh_out.u_out_gate.u_icg/ENA
    stage margin: cts, margin 34 ps, 180 of 200 within 40 ps (90.0%), worst miss +71.7 ps at u_databuf.g_macro[0].data[169]$_DFF_P_/D
    stage margin: grt, margin 2 ps, 188 of 200 within 40 ps (94.0%), worst miss +44.8 ps at u_databuf.g_macro[0].data[29]$_DFF_P_/D
    stage margin: every stage predicts sign-off within 40 ps for at least 90% of the worst 200 endpoints

The sign-off column is the final check's slack on the final SPEF at SS, as the stage margins' document defines it.

Own checks
----------

Run by hand in the same checkout and build folder as soon as the GDS was written, beside the sign-off:

- ``make final-check``: FAIL. Insertion 337.9 ps (limit 350) passes; skew 84.3 ps (limit 80) misses; SLVT 11.4%;
  setup +16.3 ps at SS on the final SPEF.
- scan shift through all 16 chains on the final netlist (10,203 flops): pass, 30 s.
- floorplan and scan targets on the finished block: 32 of 32 pass.
- four-state simulation: pass.
- the placed block's gate (``make ci-check``): pass.
- stage slack table (``runs/011-stage-slack.csv``): written, no endpoint missing at any stage.
- stage margin table: pass (above).
- ``make handoff``: GDS, netlist, SPEF, LEF, Liberty at SS and FF and the constraints of both modes, 98 s. The LEF,
  Liberty and SDC views are committed in ``views/`` with ``[[rebuilt]]`` entries, and ``signoff run --only rebuilt``
  against this build passed 5 of 5.

Sign-off
--------

``make signoff-checks`` at 200c957 (which drops the hold rows and the cell count row from the pending list, since
the flow read hold met) built the hand-off views and started ``signoff run signoff/knapweed_ha.toml -j 8 -D
database=6_final.odb --record`` at 19:38. A first start at abe189d was stopped a minute in to drop those rows,
which would otherwise have failed as rows with nothing under them. When this record was written the run had not
ended. The groups that had reported by then all passed::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed

Read from the timing reports of the same run (``build/signoff/knapweed_ha/timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 010
   * - setup, functional, SS / TT / FF
     - +15.9 / +174.9 / +245.0 ps
     - +4.9 / +146.6 / +210.3 ps
   * - hold, functional, SS / TT / FF
     - +30.0 / +17.5 / +9.9 ps
     - +23.5 / +7.7 / -4.8 ps
   * - setup, shift mode, SS
     - +5,787 ps
     - +5,757 ps
   * - worst data slew
     - 303.2 ps at FF (limit 320)
     - under 320 ps
   * - cells, cell area, utilization with macros
     - 79,019; 10,805 um2; 59%
     - 78,680; 10,604.3 um2; 58.6%

DRC, routing, macros, the gate-level simulation, coverage, mutants and the RTL check had not reported when the
session ended, which stopped the run. In the next session they were run on the same build folder by
``signoff run signoff/knapweed_ha.toml -j 6 -D database=6_final.odb --only
drc,routing,macros,gatesim,coverage,mutants,rtl`` (a partial run, so no verdict), beside run 012's flow. All seven
passed::

    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    SIGNOFF PARTIAL knapweed_ha (not signed off): 7 passed; not run: lock, design, bench, ...

The DRC deck ran on 63 of the die's 315 windows, as every sign-off does, and the mutant that survives is still a
tracker entry's hint bit stuck at 1. Between the two runs every group of the sign-off passed on run 011's GDS, but
run 011 has no whole sign-off and no verdict. The hand-off's ``rebuilt`` check was not in this run's
configuration (the entries came after 200c957); ``signoff run --only rebuilt`` on this build passed separately.

What failed or went unchecked
-----------------------------

- Clock skew with the macro pins, 84.3 ps against 80 (own check), listed.
- The layer RC set's correlation, 67.2% against 90%, listed.
- The run was not one ``make signoff`` from a clean checkout: the repair stage's list step had no window settings,
  and the run went on from the repair stage at abe189d in the same build folder.
- The whole sign-off was stopped before its end, so the run has no verdict and no ``runs/signoff.csv`` of its own.
- Why neighbouring scan flops saw 36 ps of clock skew in run 010 was not read on this run.

Changes after this run
----------------------

- The balance pads every early gate or leaf of a 5 ps band in one round and stops at 55 ps of skew (c1705e4): on run
  010's placement it took 2.5 minutes to 51.3 ps, where this run's one-a-round pad took 25 minutes.
- The window settings of the list step are make variables of ``mk/flow.mk`` (2e94573).
- The flow library names the clock and scan ports through block settings, and the hand-off writes the constraints of
  both modes; the LEF, Liberty and SDC views of this run are committed in ``views/`` with ``[[rebuilt]]`` entries.
