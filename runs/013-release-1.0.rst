013 Release 1.0
===============

Release 1.0 is run 012's block (see "012 Closing run from a clean checkout"), which ``make signoff`` built from a
clean clone of e914e81 and whose whole sign-off gave SIGNOFF PASS at 02a46a4. This record holds the release run, a
rebuild of the block from a clean checkout, and the two measured results of the specification on the release
database.

Release run
-----------

``signoff run signoff/knapweed_ha.toml --release -j 8 -D database=6_final.odb --out build/signoff/release`` ran at
54a8bca in run 012's checkout and build folder, from 08:12. It compares the run's figures with ``runs/signoff.csv``,
which run 012's sign-off wrote (1c4470d). Between 02a46a4 and 54a8bca no flow stage, view or constraint changed:
the commits add the own checks' bad-input cases, move the clock check's judgement into ``scripts/check_clock.py``,
fix the sign-off script's reading of the verdict line and commit records.

It ended at 11:35 (12,167 s) with SIGNOFF PASS, 30 checks passed and none open::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed
    SIGNOFF PASS knapweed_ha: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found all 19 of the run's main figures within 2% of ``runs/signoff.csv``. The long steps were as in
run 012's sign-off, the RTL check last (12,167 s). The run was slower than run 012's sign-off (9,831 s) because the
clean checkout's rebuild below ran beside it. 54a8bca is release 1.0.

Rebuild from a clean checkout
-----------------------------

To show that a new checkout rebuilds the same block, a clean clone of 0d02696 with an empty build folder ran
``make final``, to be followed by ``make handoff`` and ``signoff run --only rebuilt`` against the committed views.
It ran beside the release run at the lowest priority, with its out-of-memory score raised so that the release run
would be spared. The kernel's out-of-memory killer stopped its detailed route at 08:52, 1 h 36 min in, in the
router's third pass, while the release run's timing checks were loaded. Up to there it matched run 012:

.. list-table:: Clean checkout against run 012
   :header-rows: 1

   * - Stage
     - Comparison
   * - Synthesis (``1_2_yosys.v``)
     - equal but for the checkout's path in the source attributes
   * - Floorplan, placement, clock tree (``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``)
     - equal byte for byte
   * - Global route
     - the endpoint slack and clock insertion reports are equal; the database differs by 260 bytes, which was not
       read further
   * - Detailed route, first two passes
     - equal violation counts (32,955 and 6,036), wire length (757,873 and 755,450 um) and vias (979,520 and
       961,660)

A second start from the global route at 09:54, in the same build folder, was again beside the release run and
reached only the detailed route's third pass by 11:36, when it was stopped to free the machine; it wrote no
database. The repair, the views and their comparison with the committed views did not run, so this rebuild does not show that
a clean checkout's views equal the committed ones. It stays open.

Measured results on the release database
----------------------------------------

The release database is run 012's 6_final.odb, on which both results were measured with the committed set and
margins (see the run 012 record, the Knapweed-HA layer RC set and the Knapweed-HA stage margins). The set was fitted
on run 010 and the margins on runs 007, 009 and 010.

.. list-table::
   :header-rows: 1

   * - Result
     - Target
     - Release database
     - State
   * - Layer RC set: estimated wire capacitance within 10% of OpenRCX's
     - 90% of 11,133 nets over 20 um
     - 66.6% (p90 21.2%; by dominant layer 70.9% M2, 77.8% M3, 73.2% M4, 48.1% M5, 55.9% M6, 48.9% M7); resistance
       62.9% within 10%; the flow's global route estimate 58.2%
     - missed, listed
   * - Stage margins: slack less the margin within 40 ps of the final check
     - 90% of the worst 200 endpoints at each stage
     - placement (49 ps) 77.5%, worst miss +157.5 ps; after the tree (34 ps) 98.0%, worst miss +42.7 ps; global
       route (2 ps) 93.0%, worst miss +53.1 ps
     - missed after placement, listed; met after the tree and at global route

What failed or went unchecked
-----------------------------

- The layer RC set's correlation and the placement stage margin miss their targets and stay in ``signoff/pending``.
- The clean checkout's rebuild stopped in the detailed route; its views were not built or compared.
- ``make signoff`` has not run with the corrected reading of the verdict line (54a8bca).
