012 Closing run from a clean checkout
=====================================

This run is ``SIGNOFF_RECORD=1 make signoff`` from a clean clone of e914e81 with an empty build folder, started at
22:04 and through to GDS at 02:17 in one make call. It is the first run with the batched clock balance (c1705e4),
and the first to build the flow library's block settings for the clock and scan ports and the hand-off steps. The
RTL is 7ce8eea's, and synthesis gave the same 68,145 cells as run 011. Slacks are at SS with 5% OCV and 35 ps setup
uncertainty unless a line says FF. Detailed routing used 8 threads, the other flow steps 6.

The sign-off in that make call failed its ``rebuilt`` check and was stopped two minutes in. The committed views were
still run 011's, and two of the views also changed from one build to the next of the same block: ``write_sdc``
lists the macros' derate lines and ``write_timing_model`` lists ``scan_en``'s arcs to ``pclk`` and ``core_clk`` in
an order that differs by session. 7ce0fa1 sorts the derate lines and commits run 012's views, and 3761d13 puts each
pin's timing groups in one order (``liberty_order.py``) and commits the views again. Neither touches a flow stage,
and every stamp read its inputs as unchanged. ``SIGNOFF_RECORD=1 make signoff-checks`` at 3761d13 in the same build
folder then built the views a second time and started the whole sign-off, which the end of a session stopped. It was
started a third time at 02a46a4 in the same build folder and gave SIGNOFF PASS (see `Sign-off`_). The figures below
are of e914e81 up to GDS, of 3761d13 for the committed views and of 02a46a4 for the sign-off.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min (Yosys)
     - 68,145 cells, 16.3% SLVT, 10,203 flip-flops (as run 011)
   * - floorplan and placement
     - 8 min
     - 16 chains (10,141 flops on ``core_clk``, 62 on ``pclk``); setup repair to 54 ps took 18 s (10 buffers, 84
       cells resized); +47.2 ps, no setup miss at placement
   * - clock tree
     - 12 min
     - 225 leaves split with 643 buffers; before the balance 145.5 ps of skew and 384.0 ps of insertion; the balance
       took out 4 delay buffers and then padded 232 gates and leaves in 7 rounds of a 5 ps band each, and stopped at
       52.1 ps; repair with 7,434 hold buffers; setup +36.0 ps, hold +2.3 ps at FF; insertion 346.4 ps, skew 52.1 ps
       (run 011: 35 min, 70.9 ps)
   * - global route
     - 13 min
     - no overflow, 891,249 um; 1,098 hold buffers; setup +7.1 ps, hold +4.4 ps at FF; insertion 374.4 ps, skew
       73.8 ps on global route parasitics
   * - detailed route
     - 1 h 37 min, 30.0 GB peak
     - 0 violations, 755,361 um, 961,823 vias
   * - extraction and repair (``route_eco.tcl``)
     - 4 min
     - extracted setup -29.8 ps, hold -2.7 ps at FF; flavour swaps to setup +12.3 ps and hold +0.2 ps at FF; 52 pins
       over the slew and load limits, 19 after ``repair_design`` (6 buffers); no hold buffer needed
   * - repair route
     - 1 h 36 min, 30.3 GB peak
     - the 12 touched nets and the 4,774 nets listed by ``route_access.py``: 27,144 violations after the first pass,
       2,548, 1,682, 46, 4, 2, 2 and 0 after the eighth; 755,074 um, 959,917 vias; no stop on a pin without access
       point
   * - extraction, last swaps
     - 5 min
     - setup +10.6 ps; hold +21.1 ps at SS and -1.1 ps at FF, +2.5 ps at FF after 19 swaps; 44 pins over 288 ps of
       slew, left
   * - fill, final report, GDS
     - 7 min
     - 79,642 standard cells, 10,905.6 um2 of cells, 59.1% utilization with the macros; GDS written at 02:17

The repair route took as long as the first route (run 011: 1 h 7 min). Its first two passes took 26 and 31 minutes,
against 27,144 and 2,548 violations.

Clock tree
----------

The batched balance pads every early gate or leaf of the lowest 5 ps band in one round and stops at 55 ps of skew.
In the tree stage it took 7 rounds where run 011's one-a-round pad took 80 and stopped at its round limit::

    clock balance: earliest 241.2 ps, latest 346.4 ps, buffers before 1 gates or nets add 23.1 to 23.1 ps
    clock balance: earliest 263.2 ps, latest 346.4 ps, buffers before 8 gates or nets add 21.9 to 23.6 ps
    ...
    clock balance: earliest 289.1 ps, latest 346.4 ps, buffers before 50 gates or nets add 19.5 to 54.0 ps
    clock balance: earliest 294.4 ps, latest 346.4 ps, skew within 55 ps

The own clock check on the final SPEF (``make final-check``) passes both targets::

    clock report: insertion 346.2 ps (u_databuf.g_macro[1].data[44]$_DFF_P_/CLK), earliest 273.8 ps (u_counters.step[8]$_SDFF_PP0_/CLK)
    clock report: skew 72.4 ps over registers and macros, 72.4 ps over registers alone
    clock report: macro clock pins from 276.0 to 335.1 ps
    final: corner slow setup WNS 10.6 ps, TNS 0.0 ps
    final: block targets pass

.. list-table:: core_clk at SS, with the macro clock pins
   :header-rows: 1

   * - Figure
     - Limit
     - Run 010
     - Run 011
     - Run 012
   * - insertion after the tree, placement parasitics
     - \-
     - 350.7 ps
     - 346.4 ps
     - 346.4 ps
   * - skew after the tree
     - \-
     - 85.5 ps
     - 70.9 ps
     - 52.1 ps
   * - skew at global route
     - \-
     - not reported
     - 83.0 ps
     - 73.8 ps
   * - insertion on the final SPEF
     - 350 ps
     - 344.9 ps
     - 337.9 ps
     - 346.2 ps
   * - skew on the final SPEF
     - 80 ps
     - 86.1 ps
     - 84.3 ps
     - 72.4 ps

Insertion passes by 3.8 ps only. The pad lifts the early registers, so the latest register decides insertion, and it
is a data buffer register on the final SPEF (346.2 ps) as after the tree (346.4 ps). Level by level on the final
SPEF (``6_final_clock_levels.txt``)::

    level buffers gates   free  gated macros  free ps         gated ps        macro ps
        8     964     0     37   1070      9  284.6-295.4     285.6-309.1     276.0-309.4
        9     425     0   2245   4584      1  273.8-328.8     280.4-343.5     335.1-335.1
       10       1     0    560   1645      0  290.5-308.6     294.2-346.2

The picture of the clock gates and their registers in the plan (``make clock-picture``) is drawn from this run's
clock tree database.

Layer RC set
------------

Measured with the commands of ``make layer-rc`` on this run's 6_final.odb and 5_1_grt.odb (11,133 nets longer than
20 um), run by hand beside the sign-off::

    layer rc:  group   nets  C within  C p90  C median  R within  R p90  R median global nets  C within  C p90  R within
    layer rc:    all  11133     66.6%  21.2%     -1.5%     62.9%  14.9%     +8.6%       11126     58.2%  23.5%     65.9%
    layer rc:     M2    595     70.9%  16.6%     -2.2%      1.7%  35.6%    +20.6%         595     59.2%  19.8%     39.3%
    layer rc:     M3   4494     77.8%  14.1%     -0.8%     40.7%  15.2%    +10.6%        4490     61.4%  19.8%     64.0%
    layer rc:     M4   1929     73.2%  17.6%     -1.4%     61.8%  13.5%     +9.2%        1929     67.8%  18.6%     56.9%
    layer rc:     M5   2256     48.1%  29.7%     -3.3%     97.2%   7.1%     +3.1%        2255     47.5%  30.3%     74.5%
    layer rc:     M6   1244     55.9%  25.9%     -2.0%     95.7%   7.4%     +1.7%        1242     55.4%  25.7%     72.5%
    layer rc:     M7    615     48.9%  26.3%     -1.1%     95.9%   5.5%     +0.2%         615     48.6%  27.0%     88.9%
    layer rc: FAIL C within 10% for 66.6% of nets, below 90%

The target of 90% is missed as on runs 010 and 011, for the reason given in the layer RC document: the error follows
each net's share of coupling capacitance (14.2% of nets within 10% under 40% of coupling, 35.2% over 70%). Listed.

Stage margins
-------------

From the full endpoint tables of each stage and the final check (``runs/012-stage-margins.csv``,
``runs/012-stage-slack.csv``)::

    stage margin: place, margin 49 ps, 155 of 200 within 40 ps (77.5%), worst miss +157.5 ps at u_hint.g_slot[0].u_slot_gate.u_icg/ENA
    stage margin: cts, margin 34 ps, 196 of 200 within 40 ps (98.0%), worst miss +42.7 ps at mesh_rsp_data[249]$_DFFE_PP_/D
    stage margin: grt, margin 2 ps, 186 of 200 within 40 ps (93.0%), worst miss +53.1 ps at u_combiner.g_data[1].u_skid.spare_data[46]$_DFFE_PP_/D
    stage margin: FAIL place: 77.5% within 40 ps, under 90%

.. list-table:: Share of the worst 200 endpoints predicted within 40 ps
   :header-rows: 1

   * - Stage
     - Margin
     - Run 011
     - Run 012
   * - After placement
     - 49 ps
     - 91.0%
     - 77.5%
   * - After the tree
     - 34 ps
     - 90.0%
     - 98.0%
   * - Global route
     - 2 ps
     - 94.0%
     - 93.0%

The excess at placement (placement slack less final slack) spreads from 20.2 to 127.7 ps over the worst 200, so no
single margin would reach 90% on this run (68 ps would give 89.0%). The tree stage moved the other way, since the
batched balance leaves a tree of 52.1 ps skew, where run 011's left 70.9 ps. The placement miss is listed.

Own checks
----------

Run by hand in the same checkout and build folder while the sign-off ran; ``make signoff-checks`` runs them again
after the sign-off:

- ``make final-check``: pass. Insertion 346.2 ps (limit 350) and skew 72.4 ps (limit 80) with the macro clock pins;
  SLVT 11.7% (9,326 of 79,642 cells); setup +10.6 ps at SS on the final SPEF.
- scan shift through all 16 chains of the final netlist (10,203 flops): pass, 39 s.
- floorplan and scan targets on the finished block: 32 of 32 pass.
- four-state simulation: pass.
- the placed block's gate (``make ci-check``): pass.
- stage slack table (``runs/012-stage-slack.csv``): written, no endpoint missing at any stage.
- stage margin table (``runs/012-stage-margins.csv``): FAIL after placement (above).
- layer RC set: FAIL (above).

The stage slack and margin tables in ``runs/`` are the hand-run copies, labelled with the run and 3761d13.

Sign-off
--------

The first whole sign-off at 3761d13 (started 02:35) was stopped 92 minutes in by the end of a session, with every
group that had reported passed. It was run again on the same build folder, at 02a46a4, whose changes since 3761d13
are records and the clock tree stage's input list (the picture script ``clock_gates_image.tcl`` no longer counts as
a tree input; every stamp read its inputs as unchanged, and no stage ran). ``SIGNOFF_RECORD=1 make signoff-checks``
built the views a third time and ran ``signoff run signoff/knapweed_ha.toml -j 8 -D database=6_final.odb --record``
from 05:24 to 08:08 (9,831 s)::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  crossings    5 of 5 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS knapweed_ha: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` is this run's, committed in 1c4470d.

.. list-table:: Sign-off figures (``report.json``)
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 011
   * - setup, functional, SS / TT / FF
     - +11.5 / +170.7 / +221.3 ps
     - +15.9 / +174.9 / +245.0 ps
   * - hold, functional, SS / TT / FF
     - +25.0 / +12.4 / +2.2 ps
     - +30.0 / +17.5 / +9.9 ps
   * - setup, shift mode, SS
     - +5,786 ps
     - +5,787 ps
   * - worst data slew, SS / FF (limit 320 ps)
     - 302.5 / 300.0 ps
     -
   * - clock slew, TT (limit 60 ps)
     - 38.3 ps
     -
   * - port register skew about the mean arrival, core_clk, SS / TT / FF (limit 62.5 ps)
     - 41.2 / 34.8 / 31.9 ps, about 281.2 / 224.6 / 196.5 ps
     -
   * - static IR drop, VDD / VSS (limit 3%)
     - 1.02% (6.41 mV) / 0.89% (5.61 mV)
     - VDD 1.00% (6.31 mV)
   * - power, workload at SS
     - 61.2 mW
     -
   * - coverage, lines / branches
     - 100% (800 of 800) / 100% (357 of 357)
     -
   * - mutants, all / control
     - 29 of 30 / 20 of 20 (3 more proved equivalent)
     -
   * - DRC
     - 258 rules on 63 of the die's 315 windows, nothing judged; 60,431 markers in 17 rules that stock blocks
       break too, which the check does not judge
     -

The sign-off's notes: the IR drop is static with ideal supplies at the 13 VDD and 14 VSS pin shapes on M9; the
routing check held nets with a non-default rule to the LEF's spacing, not to that rule's; the DRC deck ran on a
sample of windows; the surviving mutant is bit 1 of ``hint_bits`` of a tracker entry held at 1 (see the README);
the RTL check compared the netlist with scan_en at 0 and did not compare the 16 scan outputs.

The long steps are the RTL check (its proof and random cycles ended at 9,820 s), two Verilator builds of the flat
netlist (about half an hour each) and the routing check's tilings.

Own checks after the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/signoff.sh`` then ran the own checks: 7 passed, 2 failed::

    signoff: FAIL signoff (9831 s)
    signoff: pass fourstate (1 s)
    signoff: pass scan-shift (49 s)
    signoff: pass final-check (71 s)
    check_floorplan: 32 passed, 0 failed
    signoff: pass final-floorplan (37 s)
    signoff: pass placed-check
    signoff: pass stage-slack
    stage margin: FAIL make at 02a46a4 place: 77.5% within 40 ps, under 90%
    signoff: FAIL stage-margin (0 s)

The first failure is the script's. It compared the whole verdict line with ``SIGNOFF PASS``, but the line goes on
with the design's name and counts. 54a8bca takes a line that begins with ``SIGNOFF PASS`` as a pass. The second is
the listed placement margin. The final check in this run was the one at 02a46a4, which judged insertion and skew in
``final_check.tcl``. At 0683f13 that judgement moved to ``scripts/check_clock.py``, which read that check's arrivals
of all 10,141 register and 10 macro clock pins of this block: insertion 346.2 ps and skew 72.5 ps, pass. The arrivals
were written to two decimals, and 72.5 is the rounded difference. The report of the Tcl check reads 72.4 ps.

What failed or went unchecked
-----------------------------

- The sign-off script counted the passing whole sign-off as a failed step, because it read the verdict line whole
  (fixed in 54a8bca, not yet run in a ``make signoff``).
- The layer RC set's correlation, 66.6% against 90%, listed.
- The stage margin after placement, 77.5% against 90%, listed.
- The run was not one ``make signoff``: the sign-off ran again at 3761d13 and at 02a46a4 after the committed views
  were replaced and their writers' order fixed. A clean checkout's rebuild of the block and its views, compared
  with the committed views, is recorded in the release record.
- Clock insertion passes by 3.8 ps only.
