015 Fan-out cap and clock trim
==============================

This run builds the block with two changes to the flow, each at the cause of a miss that run 014 showed, and
measures the stage margins on it. The RTL and the constraints are unchanged since run 012.

* The fan-out cap (b1efca0): placement splits every signal net of more than 32 loads, but the scan enable's tree,
  into a buffer tree (``PLACE_MAX_FANOUT``, ``place_resize.tcl``). It is the second attempt at the stage margin after
  placement, which run 012 and run 014 missed (77.5% against 90%). On run 014, the paths that placement predicted
  worst ran through nets of 80 and 96 loads, whose routed wire delay placement saw as a third of what it was (see the
  specification's stage margins, "The cause of the miss at placement", and ``runs/014-fanout-slew.csv``).
* The clock trim (2dee4ee): the trim of the tree builder's balance buffers takes a buffer out while the spread of
  arrivals grows by no more than half of what the latest sink gains. Its old rule kept every sink at or after the
  earliest, and so left in the register tree's root delay buffer, which moves nearly every sink alike.

How it ran
----------

A clean clone of b1efca0 with an empty build folder ran ``make final`` from 20:13 on 2026-12-26 at six threads (eight
in the detailed route). Its tree came out with 357.8 ps of insertion delay after the balance (run 014: 346.4 ps),
against the specification's 350 ps, with the same register latest as in run 014 (``u_snoop.head_addr[11]``), whose
leaf buffer stands 121 um from the branch buffer that drives it. The trim stopped there because taking out the root
delay buffer of the register tree would have moved some sink 0.1 ps below the earliest. The run was stopped 25 minutes
into its detailed route, the trim rule was mended, and the same checkout, moved to 2dee4ee, ran ``make final`` again
from 21:51. A comment in the floorplan settings had changed in between, so floorplan and placement ran again; their
detailed placement database is equal byte for byte to the first start's, and to that of the trial of the cap on
run 014's global placement (the same SHA-1 in the flow's log).

Two trials preceded it, each on a copy of a database in a folder of its own and not committed: the cap on run 014's
global placement (the stage's resize and detailed placement only), and the new trim on this run's placement (the
clock tree stage only). A third trial, which moved far leaf buffers to a nearer branch of their tree, found no such
branch for the far leaves of the register tree and was dropped.

Flow against run 014
--------------------

Setup and hold slack at SS and FF are the flow's own reports of each stage; placement reports setup only. Run 014's
figures are equal to run 012's.

.. list-table:: Run 015 against run 014, by stage
   :header-rows: 1

   * - Stage
     - Run 014
     - Run 015
   * - Placement: fan-out cap
     - none (14 buffers in 8 nets from repair_design)
     - 760 buffers in 394 nets; the scan enable's tree of 335 nets kept from the cap
   * - Placement: setup repair to the 54 ps margin
     - 84 cells resized; the worst endpoint at +54.5 ps
     - 1,026 cells resized (788 flavour swaps), 24 buffers; 164 endpoints left under the margin, the worst at
       +33.3 ps (``u_combiner.g_data[1].u_skid.spare_data``, from ``sock1_dat_valid``) in the repair's last report,
       and +27.7 ps (``u_databuf.g_macro[0].data[217]``) after the detailed placement that follows it
   * - Tree: insertion and skew after the balance, placement parasitics
     - 346.4 ps, 52.1 ps
     - 336.6 ps, 50.5 ps (357.8 ps and 50.6 ps in the first start, with the old trim rule)
   * - Tree: setup SS, hold SS and FF after its repair
     - +36.0, +17.8, +2.3 ps
     - +34.9, +24.5, +4.7 ps; 7,543 hold buffers
   * - Global route: overflow; setup SS; hold SS and FF
     - 0; +7.1; +28.3, +4.4 ps
     - 0; +7.8; +24.6, +7.8 ps; 1,591 hold buffers
   * - Global route: clock insertion and skew, with the macros
     - 374.4 ps, 73.8 ps
     - 356.6 ps, 77.9 ps
   * - Detailed route: violations after each pass
     - 32,955, 6,036, 4,580, 191, 1, 0
     - 32,510, 6,422, 4,999, 163, 5, 2, 2, 0; 2 h 21 min at eight threads (from 22:47), with nothing else running
       but short checks
   * - Cell area after the detailed route
     - 17,017 um2 (59%)
     - 17,204 um2 (60%)

The skew at global route, 77.9 ps, lies close to the specification's 80 ps; in run 014 the final extraction read
1.4 ps less than global route, and in run 011 more.

Repair on the extracted route
-----------------------------

The extracted detailed route read setup -8.8 ps at SS and hold -6.4 ps at FF (run 014: -29.8 ps and a hold miss at
FF too), so the step in setup from global route to extraction fell from 36.9 ps to 16.6 ps. The repair then changed
7 cells and took the wires off 14 nets, and the pin access list named 4,997 nets for the repair route (run 014:
4,774), which started at 01:18.

Repair route and the finished block
-----------------------------------

The session that built the run up to here ended in the first pass of the repair route. In the next session the same
checkout ran ``make final`` again from 02:17 on 2026-12-27. No input of an earlier stage had changed, so the flow went
on from the repair on the extracted route, which ran again from the extraction with the same figures as above.

.. list-table:: Run 015, repair and finish
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - extraction and repair (``route_eco.tcl``)
     - 8 min
     - extracted setup -8.8 ps, hold -6.4 ps at FF; 5 pins over the slew and load limits after the swaps, 4 after
       ``repair_design``; 7 cells new, resized or moved, wires taken off 7 of 14 nets
   * - repair route
     - 1 h 31 min at eight threads, 30.1 GB peak
     - the touched nets and the 4,997 nets listed by ``route_access.py``: 26,406 violations after the first pass,
       2,329, 1,512, 43, 5, 5 and 0 after the seventh; 763,030 um, 976,669 vias; no stop on a pin without access
       point
   * - extraction, last swaps
     - 3 min
     - setup +10.0 ps, hold +22.8 ps at SS, +9.2 ps at FF on the extraction, +10.0 ps at FF after the swaps; 4 pins
       over 288 ps of slew, left
   * - fill, final report, GDS
     - 5 min
     - 81,215 standard cells (taps and fillers not counted), 11,091.8 um2 of cells, 59.7% utilization with the
       macros; GDS written at 04:11

The repair route took about as long as run 012's (1 h 36 min), against about as many listed nets.

Own checks on the finished block
--------------------------------

Each was run by its make target in the run's checkout at 2dee4ee after ``make final``, from 04:11:

* ``make final-check``: setup +10.0 ps at SS on the final SPEF, SLVT 12.5% (10,129 of 81,215 cells); clock check
  PASS, insertion 333.0 ps against 350 (latest ``entry_addr[1223]``), skew 71.9 ps against 80 with the macros
  (earliest ``u_hint.g_way[7]``'s macro at 261.2 ps; registers alone 68.8 ps). Run 014: 346.2 ps and 72.4 ps.
* ``make ci-check``: the placed block's gate passes and writes the placement column.
* ``make final-floorplan``: 32 passed, 0 failed.
* ``make scan-shift`` on ``6_final.v``: PASS, 16 chains, 10,203 flops.
* ``make layer-rc``: FAIL, estimated wire capacitance within 10% of OpenRCX's for 66.8% of the nets over 20 um
  against 90% (run 012: 66.6%), the listed miss; the median error is within 5% on every layer.
* ``make stage-margin``, ``make margin-paths`` and ``make fanout-slew``: below.

Stage margins
-------------

``make stage-margin`` with the committed margins (49, 34 and 2 ps, fitted on runs 007, 009 and 010), against the
final check's worst 200 endpoints (10.0 to 35.9 ps), ``runs/015-stage-margins.csv``:

.. list-table:: Run 015 stage margins
   :header-rows: 1

   * - Stage
     - Median excess
     - Within 40 ps
     - Worst miss
   * - After placement
     - 42.4 ps
     - 185 of 200 (92.5%)
     - +173.3 ps (``u_tracker.g_entry[16].u_entry.u_payload_gate.u_icg/ENA``)
   * - After the tree
     - 25.8 ps
     - 200 of 200 (100%)
     - +33.9 ps
   * - Global route
     - -1.7 ps
     - 200 of 200 (100%)
     - +34.8 ps

Every stage meets the specification's target, placement for the first time on a run that repairs to the margins
(run 014: 77.5%). ``make margin-paths`` (``runs/015-margin-paths.csv``) splits the worst 200 into 161 endpoints
whose worst path starts at a register and 39 from ``sock1_dat_valid``; no other port starts one of them (run 014:
44 from ``mesh_rsp_ready``, 24 from ``sock1_dat_valid``, 8 from ``mem_wdat_ready``). At placement the register
paths give 146 of 161 (90.7%, median miss -2.3 ps) and the ``sock1_dat_valid`` paths all 39 (median miss
-19.6 ps), where none of their 24 was within 40 ps in run 014. The 15 misses at placement are register paths: the
enables of six tracker clock gates, with misses from +132.4 to +173.3 ps, and nine data registers of the second data
macro, from +42.7 to +64.0 ps. Placement times the gates' clock pins as ideal, and the tree clocks each gate some
117 ps before the registers (see the trial below). The worst path to ``u_databuf.g_macro[1].data[241]``, read in full
on the extracted detailed route before its repair (``report_checks``, not committed), carries 55 ps of clock: it is
launched behind the skid buffer's head gate at 307.2 ps and captured behind the macro's write gate at 235.5 ps (early
arrival), less 16.4 ps of pessimism removal.

``make fanout-slew`` (``runs/015-fanout-slew.csv``): the load slew after extraction exceeds the placement estimate by
a median of 10.2 ps on nets of 17 to 31 loads and 9.9 ps on 32 to 47 (run 014: 10.6 and 22.7 ps). All 64 nets of
more than 47 loads in the finished block belong to the scan enable's tree, which the cap leaves alone (read on
``6_final.odb`` from the port through buffers and inverters, not committed); their medians are 44.5 and 39.5 ps.

Trial: clock gates in the placement timing
------------------------------------------

Before run 015 finished, a model of the tree's clock gates for placement was tried, as a third attempt in case the
target was missed. It set ideal latency on every clock gate's clock pin at the median arrival of the gates less that
of the registers in run 015's tree (185.5 less 302.9 ps, -117 ps) and 0 on every register and macro clock pin.
Applied to run 015's placed database alone, timing only (``report_checks`` sessions, not committed), it puts 190
of the worst 200 within 40 ps at the 49 ps margin (95.0%, against 185), and the gates' worst miss falls from +173.3 to
+56.3 ps; that is a fit on the run it was read from, and no measure. Applied to run 014's placed database, it moved
the three enables among that run's worst 200 from an excess of about +80 ps to -37 ps, since that run's repairs after
placement had already made those paths faster, so the one value does not carry from run to run. A flow run with the model in the placement
repair (a checkout of its own, to global route) gave the same insertion and skew after the tree as run 015 (336.6 and 50.5 ps) and setup -19.4 ps, insertion 372.0 ps
and skew 93.7 ps at global route, where run 015 read +7.8, 356.6 and 77.9. Since run 015 met the target without it,
the model was not committed.

Hand-off views
--------------

``make handoff`` and ``make handoff-views`` in the run's checkout wrote new Liberty views at SS and FF (committed in
c045112); the LEF abstract and both SDC views are equal to the committed ones.

Whole sign-off
--------------

The checkout was moved to c045112, which commits the new Liberty views, and ``SIGNOFF_RECORD=1 make
signoff-checks`` ran from 04:22 on this build. The flow's stamps reported every stage unchanged. The sign-off,
``signoff run signoff/knapweed_ha.toml -j 8 -D database=6_final.odb --record``, ran in the background beside the
own steps and the CI run of 3bb9b44, from 04:25 to 05:30 (3,934 s), and gave SIGNOFF PASS in both modes, 29 checks
passed and none open::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS knapweed_ha: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its main figures: setup +11.0 ps at SS, +151.9 ps at TT, +215.2 ps at FF, +5,814 ps in shift mode; hold +22.9,
+16.3 and +10.1 ps; worst data slew 288.0 ps at SS, clock slew 43.6 ps at TT; port register skew about the mean
37.6 ps at SS; IR drop 0.69% on VDD and 0.93% on VSS; power 63.5 mW (run 014: 61.2 mW; the fan-out cap's buffers
and the tree's changes are not separated in this figure); 763,030 um of wire; coverage 100% of lines and branches;
mutants 29 of 30 and 20 of 20. The run wrote ``runs/signoff.csv``, which is committed from it.

``make signoff-checks`` ended with 9 steps passed and none failed: hand-off views, four-state, scan shift, the final
check (clock and SLVT targets), the floorplan, the placed block's gate, the stage slack table and the stage margin
table.

Release run
-----------

``signoff run signoff/knapweed_ha.toml --release -j 8 -D database=6_final.odb --out build/signoff/release`` ran at
fab3725 (release 1.2) on this build from 05:48 to 07:07 (about 4,770 s), beside a CI run of fab3725 (12 passed,
0 failed, 1,559 s). fab3725 commits this run's ``runs/signoff.csv``, which the record check compares against;
between c045112 and fab3725 only records, documents, the README and the header line of the fan-out table's
generator changed. It gave SIGNOFF PASS, 30 checks passed
and none open, with the same figures as the sign-off above, and the record check found all 19 main figures within
2%::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS knapweed_ha: 30 passed; not applicable: frozen, antenna, levels, faults

