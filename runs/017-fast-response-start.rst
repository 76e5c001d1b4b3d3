017 Fast response start
=======================

This run lays out the RTL after one change to the response path, with two changes that the layout itself asked for
and one change to the flow's placement step.

* An idle response engine with no line ready by its entries' registered flags takes a line in the cycle that
  completes it and loads its beat 0 into the ``mesh_rsp`` register at once: a forwarded pair whose beat 1 has just
  reached the socket's skid buffer, or a memory line whose beat 1 is at the head of the memory skid buffer while beat
  0 waits in its write register. Beat 1 of a memory line then comes from its write register. The second response
  beat leaves 3 edges after the last data beat, where run 016 took 5.
* A mesh read of a slot that a buffer write register still holds is refused for one cycle, and the write stays in
  the register, so the mesh takes the beat from the register in the next cycle.
* The memory command queue's head address register loads whenever the head is free, and a held write waits in every
  cycle with a read allocation, active or waiting. Both keep the intake's line match out of the head address.
* Placement removes chains of four or more setup repair buffers in series after its repair (``place_finish.tcl``).

The outline stays as frozen. ``+test=response_edges`` times the response against the last data beat (3 edges for
memory and forwarded lines, 4 for memory beats ten cycles apart, 5 after a late snoop answer) and the read rate at
memory latency settings 48 and 50 (2.000 cycles per line at both). On 2266567's RTL it gives 5, 5, 5 and 5 edges and
2.060 cycles per line at 50, and fails.

How it ran
----------

A clone of ed4e0bc with an empty build folder ran ``make cts`` from 18:03 on 2026-12-27 at six threads. Three starts
were stopped for causes in the reports, and the same checkout was moved forward each time. Every start reran
synthesis, because the RTL had changed.

.. list-table:: Starts of run 017
   :header-rows: 1

   * - Commit
     - Stopped at
     - Cause
   * - ed4e0bc
     - synthesis
     - Icarus does not take the loop that the first version used in the tracker (four-state build failure), mended in
       314fa78
   * - 314fa78
     - placement
     - The fast start was a bit in the round-robin pick. Synthesis read -6.4 ps at SS from a socket skid head's htid
       through the pick to the skid buffer's head load, where run 016 read +178.5 ps. d2c0393 chooses a fast start
       by a fixed order, only when no line is ready by its registered flags. Synthesis then read +189.1 ps.
   * - d2c0393
     - the tree
     - 78,254 cells, 57.4% at the start. Setup -7.6 ps after placement and -12.3 ps after the tree's repair, all on
       ``u_mem_if.head_addr`` from ``alloc_addr``; 1,691 endpoints below zero before that repair (run 016: 238); hold
       stuck at -51.8 ps on ``u_databuf.g_macro[0]``'s ``wd_in[75]``. 225ead3 removes the data buffer's read
       multiplexer for held beats and loads the head address whenever the head is free.
   * - 225ead3
     - placement
     - 76,855 cells. Setup -38.7 ps after placement, still on ``u_mem_if.head_addr``: the line match decided
       whether the held write could join the queue, and that chose the queue's next htid and the tracker's address
       multiplexer. 192cafd holds the write back in every cycle with a read allocation.
   * - 192cafd
     - the tree
     - 76,449 cells. Setup -26.9 ps after placement on ``alloc_addr[17]``'s own hold loop, behind 49 ``rebuffer``
       cells in series that the placement repair had strung (79 such cells in the block, run 016 20). 2b0514d
       removes such chains. On that database the worst slack with ideal clocks went from -26.9 to +31.3 ps.
   * - 2b0514d
     - not stopped
     - the run below

The last start ran ``make cts`` from 19:07 (synthesis kept from 192cafd, placement 19:08 to 19:13, tree 19:13 to
19:29), ``make grt`` from 19:32 to 19:50 and ``make final`` from 19:51, eight threads in the detailed route.

.. list-table:: Run 017 against run 016, by stage
   :header-rows: 1

   * - Stage
     - Run 016
     - Run 017
   * - Synthesis: cells, flip-flops
     - 75,894, 10,898 (77 clock gates)
     - 76,449, 10,899 (77 clock gates)
   * - Floorplan: starting utilization on the frozen outline
     - 56.5%
     - 56.9%
   * - Placement: setup repair to the 54 ps margin
     - 1,096 cells resized, 20 buffers; worst +26.9 ps in the repair's last report
     - 1,225 cells resized, 79 buffers; worst +33.4 ps in the repair's last report; 48 buffers of one chain removed
       after it
   * - Tree: insertion and skew after the balance, placement parasitics
     - 354.1 ps, 53.9 ps
     - 337.0 ps, 50.9 ps (latest ``u_hint.g_way[5]``'s macro)
   * - Tree: setup SS, hold SS and FF after its repair
     - +33.0, +16.1, +7.7 ps; 7,904 hold buffers
     - +38.1, +21.8, +5.4 ps; 7,329 hold buffers
   * - Global route: overflow; setup SS; hold
     - 0 after 13 extra iterations; +7.4; +28.9, +8.4 ps; 435 hold buffers
     - 0 after 25 extra iterations (layer use M2 49.1%, M3 59.9%, M4 30.0%, M5 39.3%, M6 31.5%, M7 34.6%); +7.1;
       +10.0 ps; 527 hold buffers
   * - Global route: clock insertion and skew, with the macros
     - 355.7 ps, 56.9 ps
     - 339.2 ps, 54.9 ps
   * - Detailed route: violations after each pass
     - 32,768, 6,170, 4,614, 149, 13, 7, 0; 1 h 13 min at eight threads
     - 31,713, 5,418, 4,222, 249, 55, 1, 1, 0; 1 h 12 min at eight threads (19:51 to 21:03), with a CI run beside
       it for its first 20 minutes
   * - Extracted detailed route: setup SS; hold SS and FF
     - -11.3 ps; +22.3 ps, -1.1 ps
     - -7.9 ps; +16.8 ps, -3.7 ps

Repair on the extracted route and the finished block
----------------------------------------------------

.. list-table:: Run 017, repair and finish
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - extraction and repair (``route_eco.tcl``)
     - 21:03 to 21:05
     - 481 flavour swaps (259 for setup at SS, 222 for hold at FF), after which setup +11.2 ps at SS and hold +7.8 ps
       at FF; 27 slew and load misses after the swaps, 0 after ``repair_design``; 5 cells new, resized or moved,
       wires taken off 4 of 9 nets
   * - repair route
     - 21:05 to 22:03, eight threads
     - the touched nets and the 5,512 nets listed by ``route_access.py``: 26,048 violations after the first pass,
       2,310, 1,424, 60, 5, 2, 2 and 0 after the eighth; 887,503 um of wire, 1,122,489 vias; no stop on a pin without
       access point
   * - extraction, last swaps
     - 22:03 to 22:08
     - setup -27.5 ps at SS and hold +3.5 ps at FF on the extraction, setup +11.8 ps after the swaps (with
       ``scan_en`` free), hold +29.1 ps at SS and +3.5 ps at FF; no pin over 288 ps of slew
   * - fill, final report, GDS
     - 22:08 to 22:10
     - 88,502 standard cells (taps and fillers not counted), 11,891.7 um2 of cells, 63% utilization with the
       macros and taps

The repair route read 27.5 ps less setup on its extraction than the repair before it, and the last swaps took it
back to +11.8 ps. ``make handoff`` wrote the views in three minutes. The SDC views name a reference register for
every port budget (4,180 in the functional view, 4,240 in shift mode), and they are committed in 130f10b.

Own checks on the finished block
--------------------------------

``make final-check``, as a step of the sign-off below: setup +7.5 ps at SS on the final SPEF with ``scan_en`` held
at 0, SLVT 10.8% (9,518 of 88,502 cells); clock check PASS, insertion 330.2 ps against 350 (latest
``u_hint.g_way[5]``'s macro), skew 62.8 ps against 80 with the macros (earliest ``u_hint.round_robin[662]`` at
267.3 ps; macro clock pins from 269.0 to 330.2 ps).

Sign-off
--------

The first start of ``SIGNOFF_RECORD=1 make signoff-checks``, at 130f10b from 22:13, failed the structure check on a
name that the configuration still listed::

    FAIL  structure    6 of 7 items passed, 24 s
            fail listed: 1 [[allow]] names that match no finding: constant_output mesh_rsp_htid[5]

A fast start takes the response's ``htid`` from a skid buffer head, so synthesis no longer ties its top bit. The bit
stays 0 in use, since only an entry below ``TRACKER_DEPTH`` can be expected. That start was stopped, and the same
checkout, moved to 21971f3, which lists only ``mem_wdat_htid[5]``, ran ``SIGNOFF_RECORD=1 make signoff-checks`` again
from 22:27. The whole sign-off took 32 minutes::

    SIGNOFF PASS knapweed_ha: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Run 017 sign-off, against run 016
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 017
   * - Setup, functional, SS, TT, FF
     - +9.3, +161.5, +240.7 ps
     - +10.1, +181.0, +256.2 ps (``mesh_rsp_ready`` to ``mesh_rsp_data[169]`` at SS)
   * - Setup, shift mode, SS
     - +5,795 ps
     - +5,774 ps
   * - Hold, SS, TT, FF (both modes)
     - +31.6, +18.0, +8.4 ps
     - +29.1, +18.4, +3.8 ps (at FF ``u_mem_if.head_addr[1]`` to the scan input of ``entry_addr[895]``)
   * - Mean register clock arrival, SS, TT, FF
     - 284.8, 226.0, 196.4 ps
     - 270.9, 215.8, 188.2 ps
   * - Port register skew about the mean, SS
     - 33.9 ps
     - 28.2 ps
   * - Clock slew, TT
     - 30.4 ps
     - 24.9 ps
   * - Static IR drop, VDD and VSS
     - 0.75%, 0.82%
     - 0.66%, 1.03%
   * - Power
     - 60.7 mW
     - 62.1 mW
   * - Worst data slew, SS
     - 286.8 ps
     - 280.0 ps
   * - Wire, vias
     - 871,980 um, 1,120,810
     - 887,504 um, 1,122,489
   * - Coverage; mutants caught, all and control
     - 100% (830 lines, 381 branches); 29 of 30, 19 of 20
     - 100% (854 lines, 399 branches); 29 of 30, 19 of 20

The own steps of ``make signoff-checks`` gave 8 passed and 1 failed: hand-off, four-state, scan shift through the 16
chains of the final netlist (longest 723), final check, floorplan on the finished block, the placed block's gate and
the stage slack table passed, and the stage margin table failed after placement (below). ``make layer-rc``, run apart
from the main checkout on run 017's databases, failed as listed.

Stage margins and layer RC
--------------------------

.. list-table:: Run 017 stage margins (49, 34 and 2 ps)
   :header-rows: 1

   * - Stage
     - Median excess
     - Within 40 ps
     - Worst miss
   * - After placement
     - 44.1 ps
     - 178 of 200 (89.0%)
     - +196.1 ps (``u_tracker.g_entry[12].u_entry.u_payload_gate.u_icg/ENA``)
   * - After the tree
     - 26.5 ps
     - 197 of 200 (98.5%)
     - +121.1 ps (``u_hint.g_slot[0].mask[5]``)
   * - Global route
     - -0.6 ps
     - 200 of 200 (100%)
     - -30.8 ps

Placement misses the target by two endpoints (run 016: 82.0%) and stays in ``signoff/pending``. The worst miss is a
tracker clock gate's enable, which placement times with an ideal clock. The tables are ``runs/017-stage-margins.csv``
and ``runs/017-stage-slack.csv``. ``make layer-rc`` gave 65.0% of 13,419 nets within 10% (run 016: 61.5%), with
M2 to M4 at 74% to 76% and M5 to M7 at 50% to 59%.

What was not run or failed
--------------------------

* No release run was made on run 017.
* Run 017 was not one ``make signoff`` call: five starts were stopped as listed, the checkout was moved forward
  each time, and its first sign-off start was stopped for the configuration. No flow stage input changed after
  2b0514d, and the stamps reported every stage unchanged at each later start.
* ``make margin-paths`` and ``make fanout-slew`` were not run on run 017.
* The stage margins were not fitted again on the changed RTL.
* The four-state simulation passes on its criterion, but its log holds 1,715 assertion errors of the memory queue,
  from Icarus reading a package constant in two port connections as unknown (see the README's weaknesses).
* The idle-memory and late-answer cases are timed by the bench (4 and 5 edges) and not mended; the first needs beat 0
  in a register, which the block no longer keeps once it is written to its macro.
