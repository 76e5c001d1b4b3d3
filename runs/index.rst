Knapweed-HA runs
================

Each row is one run that decided something. Slacks are at SS with 5% OCV and 35 ps setup uncertainty, in ps. Area is
the standard-cell area in um2. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 001 trial synthesis
     - depth 32, 40, 48 of the first complete RTL
     - synthesis
     - -28 (depth 32)
     - not recorded
     - -17.9
     - \-
     - \-
     - 8,408 to 10,805
   * - 002 floorplan layouts
     - depth 40, before commit d3bb56b
     - detailed placement
     - -55.6 to -155.3
     - -1,762 to -16,401
     - clean at FF
     - \-
     - \-
     - about 10,500
   * - 003 trial placement
     - d3bb56b, 87dfccc
     - detailed placement
     - -124.8
     - -12,537
     - -15.8
     - \-
     - \-
     - 9,529
   * - 004 placement after the ready fix
     - df93d40, df93d40
     - detailed placement
     - +8.2
     - 0
     - -16.3
     - \-
     - \-
     - 9,472
   * - 005 scan chains and clock tree
     - df93d40, d00f670 and later route settings
     - global route
     - -4.9 after the tree; -692.2 at global route
     - not recorded
     - +6.3 at FF after the tree; -103.4 at global route
     - 11
     - \-
     - 11,042 after the tree (first pass)
   * - 006 first routed pass
     - df93d40, 37aabf6
     - detailed route; repair stage stopped in its route
     - -37.0 after placement; +8.2 after the tree; +5.2 at global route; -54.6 extracted
     - not recorded
     - -25.0 at FF extracted
     - 0
     - 0 at the end of detailed routing
     - 10,504 at global route

   * - 007 swap repair and first whole sign-off
     - df93d40, 37aabf6 to the detailed route, 06b61fc from the repair stage
     - GDS and the whole sign-off in both modes
     - -54.6 extracted before repair; +5.1 after repair; 0.0 at sign-off
     - 0 at sign-off
     - +4.5 at FF in the flow; -21.0 in shift mode at sign-off
     - 0
     - 75 markers (M7.W.2) in 63 of 315 windows
     - 10,504 at global route in run 006

   * - 008 logic fix and rebuild
     - df93d40, 1c7ecc9 to 777277c
     - extracted detailed route; the repair stage stopped twice on DRT-1231
     - +19.2 placed; +5.8 after the tree; +7.4 at global route; -50.1 extracted
     - not recorded
     - -20.1 at FF after the tree; +7.8 at global route; -3.0 extracted
     - 0
     - not run
     - not recorded

   * - 009 repair route and whole sign-off
     - df93d40, run 008's build moved to adab7d9 and 23ea6f8
     - GDS and whole sign-off (SIGNOFF FAIL: structure, data slew; clock slew open)
     - +19.2 placed; +5.8 after the tree; +7.4 at global route; +13.8 finished; +12.4 at sign-off
     - 0
     - +8.0 at FF at sign-off
     - 0
     - 0
     - 10,491

   * - 010 clean rebuild and whole sign-off
     - df93d40, 725ca35 from a clean checkout (``make signoff``)
     - GDS and whole sign-off (SIGNOFF FAIL: hold at FF by 4.8 ps at one endpoint; stale pending rows)
     - +19.2 placed; +6.4 after the tree; +5.1 at global route; -31.7 extracted; +13.2 finished; +4.9 at sign-off
     - 0
     - -4.8 at FF at sign-off
     - 0
     - 0
     - 10,604
   * - 011 closure run with the layer RC set, stage margins and clock balance
     - 7ce8eea RTL; 31f6019 to the detailed route, abe189d from the repair stage, same build folder
     - GDS and whole sign-off, stopped before its end; every group passed between it and a partial run of the rest,
       no verdict
     - +47.2 placed; +26.4 after the tree; +7.4 at global route; -58.1 extracted; +12.2 finished; +15.9 at sign-off
     - 0
     - +9.1 at FF finished; +9.9 at FF at sign-off
     - 0
     - 0 (partial run)
     - 10,805

   * - 012 closing run from a clean checkout
     - 7ce8eea RTL; e914e81 from a clean checkout to GDS (``make signoff``), views at 3761d13, sign-off at 02a46a4,
       same build folder
     - GDS and whole sign-off: SIGNOFF PASS, 29 passed (the first start at 3761d13 was stopped by a session's end)
     - +47.2 placed; +36.0 after the tree; +7.1 at global route; -29.8 extracted; +10.6 finished; +11.5 at sign-off
     - 0
     - +2.5 at FF finished; +2.2 at FF at sign-off
     - 0
     - 0 judged (258 rules on 63 of 315 windows)
     - 10,906
   * - 013 release 1.0
     - run 012's block; release run at 54a8bca in run 012's build folder; a clean checkout of 0d02696 rebuilt to the
       detailed route
     - release run: SIGNOFF PASS, 30 passed, record 19 of 19; the rebuild equal to run 012 through the tree byte for byte and through
       the detailed route's first two passes, then stopped by the out-of-memory killer
     - as run 012
     - 0
     - as run 012
     - 0
     - as run 012
     - 10,906
   * - 014 clean checkout to sign-off
     - a clean checkout of 0d02696, moved to 905023a and ac3f1e3 between starts (no flow stage input changed); the
       flow from the detailed route on, views, own checks and whole sign-off at ac3f1e3
     - finished block equal to run 012's (netlist, SPEF, endpoint slack); views equal to the committed ones; whole
       sign-off: SIGNOFF PASS, 29 passed, in 74 minutes; own checks 8 of 9, the listed stage margin failing; release
       run at b7b27ad (release 1.1): SIGNOFF PASS, 30 passed, record 19 of 19
     - as run 012
     - 0
     - as run 012
     - 0
     - as run 012
     - 10,906
   * - 015 fan-out cap and clock trim
     - a clean checkout of b1efca0 (fan-out cap at placement), moved to 2dee4ee (clock trim rule) after its first
       start's tree, and to c045112 (its own Liberty views) for the sign-off; RTL and constraints as run 012
     - finished block; stage margins met at every stage (92.5%, 100%, 100%); whole sign-off at c045112: SIGNOFF
       PASS, 29 passed, in 66 minutes; own checks 9 of 9; release run at fab3725 (release 1.2): SIGNOFF PASS, 30 passed, record 19 of 19
     - +10.0 finished
     - 0
     - +10.0 at FF finished
     - 0
     - 0 router violations after the detailed route and after the repair route
     - 11,092 finished
   * - 016 repairs and the kit's layer adjustment
     - a clean checkout of a1d24d8 (the repaired RTL), moved to 2ad811d (write joins the memory queue only without
       a read) and cf6b8ce (resistance-aware global route at the kit's adjustment of 0.25) before its global route
     - finished block; whole sign-off at c3c7598: SIGNOFF PASS, 29 passed, in 32 minutes; own checks 8 of 9, the
       stage margin after placement missed (82.0%); clock insertion 340.9 ps and skew 60.4 ps
     - +10.9 finished
     - 0
     - +8.8 at FF finished
     - 0 at 0.25
     - 0 router violations after the detailed route and after the repair route
     - 11,754 finished
   * - 017 fast response start
     - a clean checkout of ed4e0bc (the fast response start), moved to 314fa78, d2c0393, 225ead3, 192cafd (RTL changes
       from its synthesis, placement and tree reports) and 2b0514d (removal of repair buffer chains at placement)
     - finished block; whole sign-off at 21971f3: SIGNOFF PASS, 29 passed, in 32 minutes; own checks 8 of 9, the
       stage margin after placement missed (89.0%); clock insertion 330.2 ps and skew 62.8 ps
     - +7.5 finished
     - 0
     - +3.5 at FF finished
     - 0 at 0.25
     - 0 router violations after the detailed route and after the repair route
     - 11,892 finished

Each run has a record of its own in this folder, titled with the run's number and name.
