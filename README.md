# Knapweed-HA

Knapweed-HA is one home-agent slice of a four-socket server processor, built on the ASAP7 PDK at 800 MHz. It tracks
every request for the lines homed in the slice, reads memory speculatively, asks a directory hint cache whether the
three remote sockets must be snooped, combines their answers with memory data in a two-macro data buffer and returns
the line to the requester through the mesh stop. The block is flat (one level, `knapweed_ha`), with 32 tracker
entries, eight 256x34 hint macros and two 64x256 data macros. The repository also holds the flow that the LLC and
mesh-stop blocks are meant to take over: a small Tcl library driven by make, on OpenROAD-flow-scripts.

![Routed design](doc/knapweed_ha_routed.png)

The picture is the finished database of run 017, written by the command of `make routed-picture`. Hint macros stand
on the west side in two rows of two facing pairs, the data macros in the south.

The present RTL carries the repairs at the ports since release 1.2. Writebacks no longer hold the memory command
queue, and each socket link has a snoop queue of its own. A line starts on `mesh_rsp` only with both of its beats in
the block, and an idle response engine starts a line in the cycle that completes it, so that its second response beat
leaves 3 edges after its last data beat. Ready responses and the tracker's other picks go round-robin, and a core
reset no longer spoils an APB read in flight. Global route reserves the kit's 25% of each layer, resistance-aware, and
the hand-off SDC views count each port budget from its reference register. Run 017 laid this design out from a clean
checkout (run record "017 Fast response start"), and its whole sign-off, `SIGNOFF_RECORD=1 make signoff-checks` at
21971f3, gave **SIGNOFF PASS** in both modes, 29 checks passed and none open, in 32 minutes. Its figures are in
`runs/signoff.csv`. Of its own steps 8 of 9 passed. The stage margin after placement misses its target (89.0% against
90%), and the layer RC set, measured apart, misses its own (65.0% against 90%). Both stand in `signoff/pending`, so by
the specification's own measures the block is not yet fully signed off. No release run has been made on run 017.

The last release is release 1.2, commit fab3725, on the RTL before the repairs. Run 015 built it, and its whole
sign-off gave **SIGNOFF PASS**, 29 passed, with all 9 own steps passing. The table "Targets and results of release
1.2" below gives its figures. Releases 1.0 and 1.1 came from runs 012 and 014, an earlier flow whose placement margin
missed (77.5%).

## Run 017

Run 017 is a clean clone of ed4e0bc with an empty build folder, moved to 314fa78, d2c0393, 225ead3, 192cafd and
2b0514d as its starts were stopped (run record "017 Fast response start"), built to GDS with `make final`, and moved
to 21971f3 for the sign-off. Its hand-off views are committed in 130f10b. "Sign-off" figures are `signoff run`
on run 017's GDS; the others are the flow's own reports at SS.

| Figure | Limit | Run 017 | Run 016 |
|---|---|---|---|
| Sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 passed, none open | SIGNOFF PASS, 29 passed, none open |
| Setup, sign-off | 1.25 ns | +10.1 ps at SS, +181.0 ps at TT, +256.2 ps at FF; +5,774 ps in shift mode | +9.3, +161.5, +240.7; +5,795 ps |
| Hold, sign-off | 8 ps uncertainty | +29.1 ps at SS, +18.4 ps at TT, +3.8 ps at FF, the same in shift mode | +31.6, +18.0, +8.4 ps |
| Clock insertion, with macro clock pins, final SPEF | 350 ps | 330.2 ps (337.0 ps after the tree, 339.2 ps at global route) | 340.9 ps |
| Clock skew, with macro clock pins, final SPEF | 80 ps | 62.8 ps | 60.4 ps |
| Port register skew about the mean, sign-off, SS | 62.5 ps | 28.2 ps (mean arrival 270.9 ps) | 33.9 ps (284.8 ps) |
| Clock slew and worst data slew, sign-off | 60 ps at TT, 0.32 ns | 24.9 ps, 280.0 ps at SS | 30.4 ps, 286.8 ps |
| Static IR drop, sign-off | 3% per rail | VDD 0.66%, VSS 1.03%, at 62.1 mW | VDD 0.75%, VSS 0.82%, at 60.7 mW |
| Routing | no overflow, clean DRC | global route 0 overflow at 0.25 after 25 extra iterations; 0 router violations after the detailed route (1 h 12 min) and after the repair route of 5,512 nets (58 min); 887,504 um, 1,122,489 vias; sign-off DRC and routing pass | 0; 0, 0; 871,980 um |
| Cells synthesized and finished | about 67,500 and 79,000 planned; ceiling 100,000 | 76,449 (10,899 flip-flops) and 88,502 (11,891.7 um2, 63% with the macros and taps) | 75,894 and 88,248 |
| Starting utilization on the frozen outline | 53% | 56.9%, since the outline stays as frozen | 56.5% |
| SLVT share | 35% | 10.8% | 10.8% |
| Stage margins (49, 34, 2 ps) | 90% of the worst 200 endpoints within 40 ps at each stage | 89.0% after placement (missed, listed), 98.5% after the tree, 100% at global route | 82.0%, 91.5%, 100% |
| Layer RC set | estimated wire capacitance within 10% of OpenRCX for 90% of nets over 20 um | 65.0% (missed, listed) | 61.5% |
| cycles per line, cycles per request at peak, memory latency, snoop latency | 2.0, 1.0, 4, 5 | 2.0, 1.0, 3, 4 (sign-off bench) | the same |
| Second response beat after the last data beat, memory and forwarded lines | 3 edges (rule of the response path) | 3 and 3 (`+test=response_edges`) | 5 and 5 |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 100% of lines (854) and branches (399); 29 of 30, 19 of 20, the one control survivor proven invisible (`make formal`) | 100% (830, 381); 29 of 30, 19 of 20 |
| Scan | 16 chains of at most 1,000 flops | 16 chains, longest 723, shifted on the final netlist | longest 723 |

## Targets and results of release 1.2

These figures are release 1.2's, on the RTL before the repairs. They come from the run record "015 Fan-out cap and
clock trim" in `runs/`: a clean clone of b1efca0, moved to
2dee4ee and built to GDS with `make final` (the session's end stopped the repair route once, and the same build
folder went on from there), the hand-off views committed in c045112 from that build, and the whole sign-off at
c045112 in the same build folder (no commit after 2dee4ee changes a flow stage). Figures are at SS (0.63 V, 100 C)
with 5% OCV, 35 ps setup and 8 ps hold uncertainty unless a row names another corner or run. "Flow" figures are the
flow's own reports; "sign-off" figures are `signoff run` on run 015's GDS.

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock, setup | 1.25 ns | Sign-off reports: worst +11.0 ps at SS, +151.9 ps at TT, +215.2 ps at FF (functional); +5,814 ps in shift mode at SS; no violated path. Flow: +27.7 ps after placement, +34.9 ps after the tree, +7.8 ps at global route, -8.8 ps extracted before repair, +10.0 ps finished and on the final SPEF (final check) | met |
| Hold | 8 ps uncertainty | Sign-off reports: worst +22.9 ps at SS, +16.3 ps at TT, +10.1 ps at FF, the same in shift mode. Flow: +22.8 ps at SS and +10.0 ps at FF finished | met |
| Clock insertion delay, with macro clock pins | 350 ps | 333.0 ps on the final SPEF at SS (`make final-check`); 336.6 ps after the tree, 356.6 ps at global route | met, by 17.0 ps |
| Clock skew, with macro clock pins | 80 ps | 71.9 ps on the final SPEF at SS; 50.5 ps after the tree, 77.9 ps at global route | met |
| Slew | 0.32 ns data, 60 ps clock | Sign-off: electrical 13 of 13 (worst data slew 288.0 ps at SS, 262.1 ps at FF), clock slew 43.6 ps at TT. Flow: 4 data pins over 288 ps at SS after the repair | met |
| Function of the finished netlist | equal to the synthesized netlist and the RTL | Sign-off: equivalence 6 of 6, structure 7 of 7, RTL check 6 of 6 (scan_en at 0, scan outputs not compared), gate-level bench 24 of 24 on the synthesized and final netlists from three random starts and all ones. Scan shift through all 16 chains of the final netlist passes | met |
| Size | about 50,000 cells as placed (first estimate, at depth 40) | corrected plan at depth 32: about 67,500 synthesized and 79,000 finished (the specification's Flip-flops and cells); measured 68,145 synthesized and 81,215 finished (the fan-out cap adds about 800 buffers) | finished 2.8% over the corrected plan's 79,000, under the ceiling of 100,000 |
| Tracker depth | 32 to 48 | 32 | the smallest legal depth |
| Starting utilization | 53% | 53.2% on the frozen outline; 59.7% finished with the macros | met |
| Outline | 1.4 times taller than wide; die area at most 29,560 um2 | die 145.584 x 203.040 um (29,559 um2), core 143.424 x 200.880 um, 1.401 | met, fixed at RTL freeze |
| SLVT share | at most 35% of cells | 16.3% at synthesis, 12.5% finished | met |
| Scan | 16 chains of at most 1,000 flops, one for `pclk` | 16 chains, longest 677, `pclk` chain 62, shifted on the final netlist | met |
| Routing | no overflow, clean DRC | no global route overflow; 0 router violations after the detailed route and after the repair route; 763,030 um of wire, 976,669 vias; sign-off routing 6 of 6 and DRC 3 of 3 (the deck on 63 of 315 windows; markers in 16 rules that stock blocks break too are not judged) | met |
| Repair route | routes only what the repair touched | 14 touched nets and the 4,997 nets that join a pin away from its access points, 1 h 31 min, no stop | met |
| Static IR drop | 3% per rail | VDD 0.69% (4.33 mV), VSS 0.93% (5.83 mV), sign-off at 63.5 mW | met |
| Layer RC set | estimated wire capacitance within 10% of OpenRCX for 90% of nets over 20 um | 66.8% on run 015 (the set was fitted on run 010, where it reads 65.9%; run 012 66.6%); the flow's global route estimate 57.6%; the kit's values 41.3% on run 010 | missed, listed |
| Stage margins (49, 34, 2 ps) | slack less margin within 40 ps of the final check for 90% of the worst 200 endpoints at each stage | 92.5% after placement, 100% after the tree, 100% at global route (run 015; margins fitted on runs 007, 009, 010; run 012: 77.5, 98.0, 93.0%) | met |
| cycles per line | at most 2.0 | 2.0 | met |
| cycles per request, peak | at most 1.0 | 1.0 | met |
| Memory latency | at most 4 | 3 | met |
| Snoop latency | at most 5 | 4 | met |
| Coverage | 90% of lines and branches | 100% of lines (800), 100% of branches (357) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | met |

The throughput and latency rows come from the bench's workload run, in the sign-off of run 015 and in CI. The first
size estimate assumed 40 entries and about 120 bits each; a tracker entry costs about 1,200 cells and the part that
does not scale with depth about 29,000, so no legal depth reaches 50,000, and the specification now plans the size
from the measured parts.

![Placement by unit](doc/knapweed_ha_units.png)

The placed database of run 012 (the same placement as run 011's, from the same netlist), drawn by `make
unit-picture`. Green is intake and tracker, yellow the hint unit and its eight macros, cyan the combiner and the data
buffer with its two macros, red the mesh output, memory interface and snoop issue, grey the rest (APB, counters,
reset synchronizers). A cell takes its unit from its instance name, else from the unit named on the nets at its pins,
else from the unit most of its neighbours hold. The hint unit's logic sits south-west of its macros, and the tracker
fills the channels between them.

The block is flat, so flat timing across a hierarchy does not apply to it.

## RTL freeze

The RTL was frozen at commit df93d40. It has changed once since, in 7ce8eea, for a failing test:
`+test=reset_start` with Verilator seeds 5 and 6 stopped on RTL assertions at the first edge from a random start,
before the first reset. The assertions now start at the first reset, through a flag that only they read. The RTL as
read for synthesis is proven equivalent to df93d40's (Yosys `equiv_make`, `equiv_simple` and `equiv_induct`), and
synthesis keeps the same 10,203 flip-flops, but ABC's mapping moved with the changed source: 68,145 cells in runs 011
and 012 against 67,236 in run 010. A later RTL change needs a reason from a report, a review or a failing test.

After release 1.2 the RTL changed for failing cases at the ports, each with a bench case that fails on the old RTL
and passes now: writebacks that held the memory command queue (`+test=writeback_queue`), snoops that left two in three
cycles, overflowed their shared queue or waited behind another socket's stall (`+test=snoop_issue`), a response that
held `mesh_rsp` while a source idled between its beats (`+test=response_start`), responses of high tracker entries
that starved (`+test=fairness`), and a core-register read that returned zero without an error when the core reset
fell (`+test=core_reset_read`). A review of the changed plan then found reads beside completing writebacks missing
the memory latency limit, mended in 2ad811d (a case in `+test=writeback_queue`). The changes are in 3561c3c,
ebbfd8b, 869e909, d0355b9, 526a61d, 54bd556, 75a6000, 09f7156 and 2ad811d, with the merges 3eb5921 and a1d24d8.

The response path then changed once more, for a case of its own rule: a line whose beats were both in the block left
its second response beat 5 edges after its last data beat, where 3 suffice (`+test=response_edges`, which fails on
2266567). An idle engine with no line ready now takes a line in the cycle that completes it (ed4e0bc, 314fa78,
d2c0393). Run 017's placement and tree then asked for two more changes, each taken from a report: a mesh read of a
slot that a write register still holds is refused for a cycle instead of returned through a multiplexer (225ead3),
and the memory queue's head address no longer depends on the intake's line match, since the head register loads
whenever the head is free and a held write waits in every cycle with a read allocation (225ead3, 192cafd). The
outline stays fixed:
`FROZEN_CORE_SIZE` in the floorplan settings holds the core of run 005, 143.424 by 200.880 um.

## Release 1.2

Release 1.2 is run 015's block, built by a flow that differs from release 1.1's in two places, each aimed at a miss
or a thin margin of run 014 (run record "015 Fan-out cap and clock trim"):

- Placement caps the fan-out of every signal net at 32 loads, but the scan enable's, so that repair_design splits a
  larger net into a buffer tree (`PLACE_MAX_FANOUT`, `flow/lib/place_resize.tcl`). On run 014 the placement estimate
  of a net's load slew fell short of the extracted one by a median of 11 ps at 17 to 31 loads and 44 ps above 63
  (`make fanout-slew`, `runs/014-fanout-slew.csv`), and the worst misses of the stage margin after placement ran
  through nets of 80 and 96 loads. This second attempt at that margin meets the target: 92.5% after placement on run
  015, where run 014 gave 77.5%, and the paths from `sock1_dat_valid` went from 0 of 24 within 40 ps to 39 of 39.
  On nets of 32 to 47 loads the load slew after extraction now exceeds the estimate by a median of 9.9 ps (run 014:
  22.7 ps; `runs/015-fanout-slew.csv`).
- The clock balance's trim takes out a balance buffer while the spread of arrivals grows by no more than half of
  what the latest sink gains (`flow/lib/clock_balance.tcl`). The old rule kept every sink at or after the earliest
  and so left in the register tree's root delay buffer: run 015's first start had 357.8 ps of insertion after the
  tree, against 350, and the new rule gave 336.6 ps on the same placement, with skew 50.5 ps. The finished block
  reads 333.0 ps and 71.9 ps (run 014: 346.2 and 72.4).

Release 1.2 is commit fab3725. Its release run, `signoff run signoff/knapweed_ha.toml --release -j 8 -D
database=6_final.odb` on run 015's build, gave **SIGNOFF PASS** (30 passed, none open) from 05:48 to 07:07 on
2026-12-27, and its record check found all 19 main figures within 2% of `runs/signoff.csv`, which run 015's sign-off
wrote. The layer RC row in `signoff/pending` is the project's own target, which the sign-off does not judge, and
stays open.

Run 015 was a clean clone of b1efca0 with an empty build folder. It was stopped once after its tree to mend the trim
rule, moved to 2dee4ee, and went on; a session's end then stopped its repair route, and the next session's `make
final` in the same checkout went on from the repair. The checkout was moved to c045112, which commits the new Liberty
views that `make handoff` wrote from it (its LEF and SDC views came out equal to the committed ones), and
`SIGNOFF_RECORD=1 make signoff-checks` there gave **SIGNOFF PASS**, 29 passed and none open, in 66 minutes, with the
9 own steps passing, and wrote `runs/signoff.csv`. No commit after 2dee4ee changes a flow stage input, and the
flow's stamps, which hash every stage's inputs, reported each stage unchanged. So the release is `make signoff` but
for its first step and for the stops between starts.

## Release 1.1

Release 1.1 is commit b7b27ad: release 1.0's block and views, built again from a clean checkout in run 014, with the
testbench compiled one test to a function and the own checks run beside the sign-off. Its release run, `signoff run
signoff/knapweed_ha.toml --release -j 8 -D database=6_final.odb` on run 014's build, gave **SIGNOFF PASS** (30
passed, none open) from 18:14 to 19:29, and its record check found all 19 main figures within 2% of
`runs/signoff.csv`, which run 014's sign-off wrote (run record "014 Clean checkout to sign-off"). The own rows in
`signoff/pending` stay open.

## Release 1.0

Release 1.0 is commit 54a8bca. Its release run, `signoff run signoff/knapweed_ha.toml --release -j 8 -D
database=6_final.odb` on run 012's build folder, gave **SIGNOFF PASS** (30 passed, none open) from 08:12 to 11:35,
and its record check found all 19 main figures within 2% of `runs/signoff.csv`, which run 012's sign-off wrote (run
record "013 Release 1.0"). The own rows in `signoff/pending` (layer RC set, placement stage margin) are the
project's own targets, which the sign-off does not judge; both stayed open in releases 1.0 and 1.1.

Run 014 rebuilt the block from a clean checkout with an empty build folder (run record "014 Clean checkout to
sign-off"). Synthesis (but for the checkout's path in source attributes), floorplan, placement and the clock tree came
out equal to run 012's byte for byte; global route holds the same instances, placement and routing guides; the
detailed route's DEF is equal byte for byte; the final netlist, the SPEF (but for its date) and the final check's
slack at every endpoint are equal; and `make handoff` wrote a LEF, two Liberty views and two SDC files equal byte for
byte to the committed ones in `views/`, which the sign-off's `rebuilt` check confirmed (5 of 5). Its whole sign-off,
`SIGNOFF_RECORD=1 make signoff-checks` at ac3f1e3, gave **SIGNOFF PASS** with 29 checks passed and figures equal to
run 012's but for power (61.22 mW, from the testbench's new stimulus), and wrote `runs/signoff.csv` as release 1.1
holds it.

## What is open

Each miss stands in `signoff/pending` with its figure.

- No release run has been made on run 017.
- Run 017 was not `make signoff` in one call: five starts were stopped, four of them for causes in the synthesis,
  placement and tree reports that changed the RTL or the placement step, and its checkout was moved forward each
  time; its first sign-off start was stopped on a constant output that the configuration still listed. No flow stage
  input changed after 2b0514d, and the stamps reported every stage unchanged (run record "017 Fast response start").
- Layer RC set: 65.0% of nets within 10% on run 017 against 90% (run 016: 61.5%, run 015: 66.8%). One value per layer
  cannot follow the share of coupling in a net's capacitance. The kit's values (41.3% on run 010), a fit to the least absolute
  error (committed) and a search for the largest share within 10% (67.6% on run 010, not committed) all stop well
  short.
- Stage margin after placement: 89.0% within 40 ps on run 017 against 90%, two endpoints short (run 016: 82.0%, run
  015: 92.5%). The tree (98.5%) and global route (100%) meet it. The worst miss is a tracker clock gate's enable,
  which placement times with an ideal clock (`runs/017-stage-margins.csv`). The margins were fitted on runs 007, 009
  and 010 and are not fitted again on the repaired RTL.
- Run 015 was not `make signoff` in one call: it was stopped once after its tree to mend the clock trim, and once by
  a session's end in its repair route, and its checkout was moved forward between starts, with no flow stage input
  changed after 2dee4ee (see "Release 1.2"). Runs 012 and 014 were built the same way, each with a caveat of its own
  in its run record.

Known weaknesses:
- The repairs grew the synthesized netlist by 12% (76,449 cells against 68,145), most of it in the three snoop
  queues and the tracker's address reads for them, so the frozen outline now starts at 56.9% utilization against the
  specification's 53%.
- The second response beat leaves 3 edges after the last data beat only where beat 0 is still in a register. A
  memory line whose beats arrive apart reads beat 0 back from its macro (4 edges), and a line that a late snoop
  answer completes goes through the entry's flags and the round-robin pick (5 edges). A line that completes while
  another line is ready or in progress also waits for the pick. The peers' share of the lifetime is therefore about
  55 of 64 cycles at 32 entries, 53 when a snoop answer comes last.
- A fast start chooses among the three socket pairs and the memory head by a fixed order (sockets first), and only
  when no line is ready by its registered flags, so the round-robin bound is unchanged; the bench shows at most 32
  responses ahead of a ready one (`+test=fairness`), against the bound of 34.
- The placement step finds setup repair buffers by their `rebuffer*` names when it removes chains of them, and it
  removes only chains in which every buffer drives just the next one.
- One case of the data macro budget costs two writes and a read per macro: a forwarded line that arrives after its
  memory data while an earlier line from the same socket still waits in that socket's skid buffer (review finding
  R21). The sustained workload still measures 2.0 cycles per line, but no run sets that case up on purpose.
- The bound of `TRACKER_DEPTH` + 2 responses ahead of a ready one is shown by the bench (at most 29 at 32 entries),
  not proven. A memory beat that waits for its buffer write register can add to it (review finding R24).
- A write waits out a burst of reads, since it joins the memory command queue only in a cycle with no woken read and no
  read allocation, active or waiting. The bench's cases bound no write's wait under a read stream that never pauses.
- After a stall, a snoop link takes its snoops from its queue, two cycles slower than the direct path, until its
  traffic pauses. It still carries one snoop in every cycle.
- A core-register read in flight when the core reset falls relies on the reset's minimum length of 40 ns: the
  holding register stays steady for at least 37.5 ns after the reset clears the acknowledge, and the APB side takes
  it within 20 ns. `+test=reset_sweep` accepts zero without an error, and only `+test=core_reset_read` judges that
  case.
- The response path no longer reads an entry's count of buffered memory beats, so `buffer_is_forward` and that count
  only gate a writeback's write. `make formal` proves that holding the flag at 1 changes no output of the entry; the
  logic stays in the RTL.
- Review findings R17, R18, R23, R26 and R27 are settled by the design or by the port rules, but no bench case sets
  them up (see "Knapweed-HA design review").
- In the four-state simulation, Icarus gives `OP_WB_DIRTY` in the memory interface's push port connection in
  `knapweed_ha.sv` an unknown low bit, as it would an undeclared one-bit net (a request with opcode 1 compares
  unknown, one with opcode 2 compares true), so the push of a new read comes out unknown and the memory queue's own
  assertions print 1,715 errors from the first request on. Verilator and Yosys read the package constant. `make
  fourstate` judges only the control outputs after reset and passes, and it does not count assertion errors. The
  memory interface's new `alloc_read` connection reads the same constant. The connections can take a named signal at
  the next RTL change; run 017 was laid out from the present text.
- Hold at FF has little room: +3.8 ps worst at sign-off on run 017, on a scan input inside the block (run 016: +8.4
  ps; release 1.2: +10.1 ps inside the block and
  +10.7 ps on the scan inputs, a minimum input delay of 0 ps). The block keeps no margin for a chip that times it
  flat, where hold inside a block can read a few ps worse (see "Knapweed-HA integration", Port budgets).
- Clock insertion had 17.0 ps of room on release 1.2's finished block (333.0 ps, run 015), but global route read it 23.6 ps
  later (356.6 ps) and the skew at 77.9 ps against 80, so a flow change that moves the clock wires can cross either
  limit before extraction says so. A trial flow run with only placement changed (the model below) read 372.0 ps and
  93.7 ps at global route on the same tree. The latest register sits behind a leaf buffer 121 um from its branch
  buffer, which the tree builder placed across the hint macros, and no nearer branch of the register tree stands
  within half that distance.
- The stage margin after placement met its target on run 015 by 5 endpoints (185 of 200 against 180). The 15
  misses are the enables of six tracker clock gates (+132 to +173 ps), whose clock pins placement times as ideal
  while the tree clocks each gate some 117 ps before the registers, and nine data registers of the second data
  macro (+43 to +64 ps), whose paths cross between gated branches of the tree with some 55 ps of skew. A placement
  clock model for the gates, tried on run 015 and run 014 and not committed, did not carry from one run to the
  other (run record "015 Fan-out cap and clock trim"). A change to the tree or to the gating may break the target.
- Two mutants survive the mutant check on the present RTL (29 of 30 and 19 of 20 in control caught). One holds bit 1
  of a tracker entry's `hint_bits` at 1 on the hold path of the lookup load, and the other holds an entry's
  `buffer_is_forward` at 1. `formal/entry_hint.py` (`make formal`, in CI) proves on one entry, beside a copy with
  each mutant, that every output agrees, with the hint bits compared wherever the tracker reads them. The proofs
  assume the rules by which the intake, tracker, hint, snoop, combiner and mesh units drive an entry, which are read
  from the RTL and not proven, and the sign-off still counts both mutants as survivors.
- The clock balance after the tree (`clock_balance.tcl`) is tuned on placement parasitics and finds the tree
  builder's balance buffers by their `delaybuf_*` names. Each pad buffer also loads the branch above it, so the
  balance stops at 55 ps of skew. On the final SPEF of run 015 the skew was 71.9 ps (run 012: 72.4 ps).
- The hand-off views are compared as text or figure by figure with each new build. Two writers order their output by
  session (`write_sdc` the macros' derate lines, `write_timing_model` a pin's arcs to two clocks), and the flow sorts
  both after writing. Another such order would fail the `rebuilt` check on an unchanged block.
- The repair route's list of pin access nets (`route_access.py`) counts every access point of a master pin that
  falls on an instance's tracks, since the database does not say which access pattern the instance uses. A point
  that the router did not give the instance can hide a window without access point, and the route would then stop
  on DRT-1231 again and fall back to a route of every net from the guides. The window size and offsets of the
  router's passes (7 global route cells; 0, -2 and -5) were read from where the router stopped, not from its
  source.
- The clock tree stage estimates clock wires with the layer RC set's M5 values (19.30 ohm/um), below the kit's
  clock wire value (51.40) and below the 28.97 that OpenRCX gives the block's clock nets per um, vias included; the
  technology set-up's rule that the set only tightens the kit does not reach this line.
- The flavour swaps on the routed block (`route_vt.tcl`) rest on the kit's three flavours of a cell having one
  layout apart from their implant layers; this was read from the LEFs of this kit, not checked by a tool. The GDS of
  each swapped cell comes from its own flavour's GDS at merge.
- In run 007 the functional setup slack at SS was exactly 0.0 ps at sign-off, against +5.1 ps in the flow's own
  last report, so the flow's extraction and the sign-off's timing differ by a few ps. The slew at one pin
  (`_075122_/C`, 418.5 ps) read the same in both.
- The power grid departs from the architecture, which has M7 carry only the via stacks between M6 and M8: M7
  straps now join them, since the stacked vias broke the deck's maximum M7 width (see the specification, Power
  grid). A split-cut via stack that would keep M7 to vias alone has not been tried.
- The scan reorder and its check follow a chain through plain buffers (`BUF*` cells) only. An inverter or a
  delay cell between two chain flops would end the walk early, and the stage then stops on the reorder's check.
- The clock leaf split (`clock_split.tcl`) halves groups at the median, so an outlying register can get a buffer of
  its own; it finds the tree builder's dummy loads by their having no load.
- The repair stage's hold swaps (`route_vt.tcl`) leave a cell whose output net is over 256 ps of slew, but the
  slew is read before the swap, so a swap can take a net from under 256 ps to some way over it; the 288 ps to which
  the repair buffers and the Liberty limit of 320 ps stand above. The last round's leftovers over 288 ps are only
  reported. Setup swaps only speed edges up.
- The bar of 1.4 um between macro pin edges and M5 straps rests on no failure: the detailed route failures that
  first pointed at the straps came from pins off the M4 tracks.


## Using it

You need the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` signs a design off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, SymbiYosys with Yices and Python 3. `make model` also needs the Debian package `rumur`.

The test command is:

    make ci

It runs, from a clean checkout: `signoff lock`; `signoff run signoff/knapweed_ha.toml --only
lock,design,bench,coverage,mutants`; the four-state simulation (`make fourstate`); the scan shift simulation on its
small good and broken netlists (`make scan-shift-cases`); the layer RC check on its good case and on a set with M3's
capacitance cut by 30%, which must fail (`make rc-case rc-case-cut`); the stage margin table, its split by path class and the fan-out table on their good, missing and broken cases
(`make margin-cases`); the proof on the tracker entry's hint bits (`make formal`); the flow through
placement with its constraint, macro and supply gate (`make ci-flow`); `signoff run --early` on the placed database;
the floorplan and scan check (`make check-floorplan`); and the bad-input cases of the hand-off Liberty order, the
technology set-up, the clock insertion and skew check and the floorplan check (`make own-cases`: a shuffled, an
unclosed and an unreadable Liberty file, a global route layer adjustment of 0.20 and a layer capacitance below the
kit's, arrivals written by hand with a late register, an unreadable line and a missing macro pin, and copies
of the placed block with a hint macro turned and the clock pin moved). It prints `N passed, N failed` at the end. On a clean clone
of c3d2dd2, started by `env -i` with only `PATH` and an empty `HOME` (so without `FLOW_HOME` in the environment),
beside run 016's detailed route at eight threads, it gave 12 passed, 0 failed in 13 minutes (785 s); the flow
through placement took most of it (711 s). The same on ef6758f, with the sign-off configuration and views of run 016,
gave 12 passed, 0 failed in 647 s, and on 9f12791, with run 017's, 12 passed, 0 failed in 668 s. Before 24a1097 the testbench compiled
into one C++ function of 128,000 lines, which took half an hour, and CI took 72 minutes.

| Target | What it does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs every run of design.json |
| `make fourstate` | short Icarus run: no control output unknown after reset |
| `make model` | generates, compiles and checks both Murphi models (outside CI, about four minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns only when its inputs' content changed. `route` runs the detailed route (8 threads), extracts it in a session of its own (`route_extract.tcl`), repairs it (`route_eco.tcl`: flavour swaps first, then buffers for what the swaps leave), routes the touched nets in a session of its own (`route_eco_route.tcl`; after a stop on a pin without access point, the whole block again from the guides), extracts again and makes a last round of swaps (`route_touchup.tcl`) before the fill cells. The thread count is a stage input: giving `NUM_CORES` on make's command line reruns every stage |
| `make ci-flow` | placement gate: unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers |
| `make scan-shift` | shifts patterns through every chain of a netlist (`NETLIST=`, the final one by default) |
| `make signoff` | rebuilds the block from the committed files to GDS, then runs `signoff run` and the project's own checks |
| `make signoff-checks` | the sign-off part alone: the whole run in both modes, four-state, scan shift, clock and SLVT targets, floorplan, the placed block's gate and the stage slack table |
| `make handoff` | GDS, netlist, SPEF, the constraints of both modes, LEF abstract and one Liberty view a corner, in build/handoff. Each corner's view is written in a session of its own (`handoff_view.tcl`) from the block's SDC without its driving cells and output loads, which `write_timing_model` would fold into every arc. `make handoff-views` copies the LEF, Liberty and SDC views into `views/` to be committed |
| `make layer-rc`, `make layer-rc-fit` | measures the layer RC set on a routed database against OpenRCX (`ROUTED_DB=`), and fits a new set from the last measurement |
| `make stage-margin` | the stage margin table of a run's reports against the committed margins |
| `make margin-paths` | on a routed build, the stage margin table's worst endpoints split by where their worst path starts (a register or an input port), with each class's clock skew at the final check |
| `make fanout-slew` | on a routed build, the worst slew at the loads of every net of more than 16 loads with the placement estimate and after the final extraction, by band of fan-out |
| `make own-cases` | the bad-input cases of the Liberty order, technology set-up, clock and floorplan checks (`liberty-cases`, `tech-cases`, `clock-cases`, `floorplan-cases`) |
| `make formal` | the proofs that the two surviving mutants cannot be seen at a tracker entry's outputs |
| `make layout-picture`, `make routed-picture`, `make unit-picture`, `make clock-picture` | the pictures in doc/ from the placed, clock tree or routed database; the unit picture colours the main units (`UNIT_DB=`), the clock picture each clock gate's registers by their spread (`CLOCK_PICTURE_DB=`) |
| `make rebuild` | removes build/ results and rebuilds to GDS from the committed files |

`make signoff` takes about six hours and runs outside CI. With `SIGNOFF_RECORD=1` in the environment
(`SIGNOFF_RECORD=1 make signoff`) it also writes `runs/signoff.csv`; given on make's command line instead, the
setting would become a stage input like `NUM_CORES`, and a later make call without it would rebuild every stage. Its own checks are: the scan shift simulation on the
final netlist, the four-state simulation, clock insertion and skew with the macro clock pins at SS on the extracted
routed block (`make final-check`: the flow writes every such pin's arrival, `scripts/check_clock.py` judges them, and the flow also holds the SLVT share), and the floorplan and scan targets on the routed
block, then the placed block's gate, the stage slack table and the stage margin table. It builds the hand-off views
before the sign-off, and runs the own checks while the sign-off runs in the background.

Build results go to `build/`, which can be a link to a cache folder. Nothing under it is committed.

## Documents

The specification is in `doc/plan.rst`, the port and register contract in `doc/interface.rst`, the protocol model
results in `doc/models.rst`, the review findings in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. The flow guide for the blocks that take the flow over is `doc/flow.rst`, with the layer RC set
in `doc/layer_rc.rst` and the stage margins in `doc/stage_margins.rst`. The proof on the tracker entry's hint bits is
described in `formal/entry_hint.rst`. Run records are in `runs/`.
