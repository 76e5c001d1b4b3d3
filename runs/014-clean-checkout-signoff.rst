014 Clean checkout to sign-off
==============================

This run rebuilds release 1.0's block from a clean checkout, builds its hand-off views, and runs the whole sign-off
and the own checks on it, as ``make signoff`` does. It closes what run 013 left open: that a clean checkout's views
equal the committed ones, and that ``make signoff-checks`` runs whole with the corrected reading of the verdict line.
The whole sign-off gave SIGNOFF PASS (29 passed), and the own checks passed but for the listed stage margin.

How it ran
----------

A clean clone of 0d02696 with an empty build folder ran ``make final`` on 2026-12-26 from 06:25 (run 013). Its
detailed route was stopped twice, by the out-of-memory killer at 08:52 and by hand at 11:36, and no detailed route
database was written. From 12:49 the same checkout, fast-forwarded to 905023a, ran ``make final`` again. Every stage
up to global route was kept, because its inputs' content had not changed (the commits between them change records,
the README and ``scripts/signoff.sh``), and the flow went on from the detailed route. The checkout was then
fast-forwarded to ac3f1e3 while the route ran: those commits change the testbench's process structure, add the
stage margin split by path class and run the own checks beside the sign-off, and none of them is an input of a flow
stage. ``SIGNOFF_RECORD=1 make signoff-checks`` then ran at ac3f1e3.

This is ``make signoff`` without its first step, ``make clean-flow``, which would only have emptied a build folder
that began empty; the checkout moved between the starts, as above.

Flow against run 012
--------------------

The build reproduces run 012's block:

.. list-table:: Clean checkout against run 012
   :header-rows: 1

   * - Stage
     - Comparison
   * - Synthesis (``1_2_yosys.v``)
     - equal but for the checkout's path in the source attributes (run 013)
   * - Floorplan, placement, clock tree
     - databases equal byte for byte (run 013)
   * - Global route (``5_1_grt.odb``)
     - the database files differ in the order of some internal lists; every instance's master, location and
       orientation, every net's name, type, pins and routing guides are equal (a dump of both through OpenROAD's
       Python interface, compared as text)
   * - Detailed route (``5_2_drt.odb``)
     - the same violation count after every pass (32,955, 6,036, 4,580, 191, 1, 0); the DEF written from both
       databases is equal byte for byte
   * - Repair (``5_2_eco.log``) and repair route
     - the same repair log but for times and paths; 4,774 pin access nets listed, as in run 012; the repair route's
       violation counts after every pass equal run 012's (27,144 to 0)
   * - Finished block
     - the final netlist (``6_final.v``) equal; the SPEF equal but for its date line; the final check's endpoint
       slack report equal at all 22,183 endpoints; every clock pin's arrival equal (the file now prints four
       decimals where run 012's printed two)
   * - Stage slack
     - the placement, tree and global route endpoint slack reports equal at all 32,459 endpoints

The detailed route took 2 h 19 min and the repair route 1 h 11 min (15:15 to 16:26), at eight threads; the first was slower than in
run 012 (1 h 41 min) because a testbench build and a CI run shared the machine at the lowest priority.

Hand-off views
--------------

``make handoff`` wrote the LEF abstract, the Liberty views at SS and FF (each in a session of its own) and the SDC of
both modes. All five are equal byte for byte to the committed views in ``views/``, and the sign-off's ``rebuilt``
check passed 5 of 5 items.

Own checks
----------

``scripts/signoff.sh`` now starts the whole sign-off in the background after the views and runs the own checks
beside it. The first start, at 0aa5819, failed to start the sign-off: the background run wrote its summary into a
folder that did not exist yet, and the stage slack table failed for the same reason. ac3f1e3 makes the folder first.
The second start, at ac3f1e3 from 16:48:

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - Hand-off views
     - pass (118 s)
   * - Four-state simulation
     - pass
   * - Scan shift through all 16 chains of the final netlist
     - pass
   * - Clock insertion and skew with the macro clock pins at SS on the final SPEF (``make final-check``)
     - pass: as run 012, insertion 346.2 ps against 350, skew 72.4 ps against 80
   * - Floorplan and scan targets on the routed block
     - pass
   * - Placed block's gate
     - pass
   * - Stage slack table
     - pass
   * - Stage margin table
     - fails, as listed: placement 77.5% (155 of 200), the tree 98.0%, global route 93.0%, the same as run 012

By path class (``flow/lib/margin_paths.tcl`` and ``scripts/margin_paths.py``, the commands of ``make margin-paths``
run by hand so as not to start a second make in the checkout during the sign-off; ``runs/014-margin-paths.csv``), the split is the same as run
012's in every row: the 124 register paths 94.4% within 40 ps after placement, ``sock1_dat_valid`` 0 of 24.

Sign-off
--------

``signoff run signoff/knapweed_ha.toml -j 8 -D database=6_final.odb --record`` ran from 16:50 to 18:05 (4,461 s)
and gave SIGNOFF PASS in both modes, 29 checks passed and none open::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS knapweed_ha: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal run 012's (setup +11.5 ps at SS, +170.7 ps at TT, +221.3 ps at FF; hold +25.0, +12.4 and +2.2 ps;
IR drop 1.02% on VDD; 755,074 um of wire; coverage 100% of lines and branches; mutants 29 of 30 and 20 of 20) but
for power, 61.22 mW against 61.20 mW, since the testbench's new process structure (24a1097) gives each seed other
stimulus and so other switching activity. The run wrote ``runs/signoff.csv``, which is committed from it.

The whole sign-off took 74 minutes against run 012's 164 minutes (9,831 s). The gate-level benches ended after
1,300 s against 6,615 s, as the testbench no longer compiles into one C++ function of 128,000 lines, and the RTL check
(the longest group, 4,454 s against 9,820 s) ran without a detailed route or a second sign-off beside it.

``make signoff-checks`` ended with 8 steps passed and 1 failed, the stage margin table, which is listed.

Release run
-----------

``signoff run signoff/knapweed_ha.toml --release -j 8 -D database=6_final.odb --out build/signoff/release`` ran at
b7b27ad on this build from 18:14 to 19:29 (4,532 s), with nothing else on the machine. b7b27ad commits this run's
``runs/signoff.csv``, which the record check compares against; between ac3f1e3 and b7b27ad only records and the
README changed. It gave SIGNOFF PASS, 30 checks passed and none open, and the record check found all 19 main
figures within 2%::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed
    SIGNOFF PASS knapweed_ha: 30 passed; not applicable: frozen, antenna, levels, faults

b7b27ad is release 1.1: release 1.0's block and views, built from a clean checkout, with the testbench compiled one
test to a function and the own checks run beside the sign-off.

What failed or went unchecked
-----------------------------

- The stage margin after placement and the layer RC set miss their targets, as in run 012, and stay listed.
- The first start of the own checks at 0aa5819 failed, as described above.
