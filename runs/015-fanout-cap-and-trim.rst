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
       +33.3 ps (``u_combiner.g_data[1].u_skid.spare_data``, from ``sock1_dat_valid``)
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

What was not reached
--------------------

The repair route was still in its first pass when this record was written (01:48), and the session's time for runs
ended before it could finish. The finished block, its own checks, the stage margins, the split by path class, the
fan-out table of run 015 and the whole sign-off are therefore not measured. The build folder holds every stage up
to the detailed route (``5_2_drt.odb``), and ``make final`` in the same checkout goes on from the repair on the
extracted route, since no input of the earlier stages has changed.

As a rough preview only, and not the target's measure: against the extracted detailed route before its repair
(``5_2_drt_endpoint_slack.tsv``), placement slack less its 49 ps margin falls within 40 ps for 87.0% of the worst
200 endpoints, with a median miss of -8.5 ps, where run 014 gives 90.5% and +15.4 ps on the same comparison but
77.5% against its final check. The cap has moved placement slack closer to the route, and the 49 ps margin, fitted
on runs before the cap, may now be too large; the margins are to be measured again on the run that uses them, as
the specification says.
