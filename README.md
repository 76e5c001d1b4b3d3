# Knapweed-HA

Knapweed-HA is one home-agent slice of a four-socket server processor, built on the ASAP7 PDK at 800 MHz. It tracks
every request for the lines homed in the slice, reads memory speculatively, asks a directory hint cache whether the
three remote sockets must be snooped, combines their answers with memory data in a two-macro data buffer and returns
the line to the requester through the mesh stop. The block is flat (one level, `knapweed_ha`), with 32 tracker
entries, eight 256x34 hint macros and two 64x256 data macros. The repository also holds the flow that the LLC and
mesh-stop blocks are meant to take over: a small Tcl library driven by make, on OpenROAD-flow-scripts.

![Routed design](doc/knapweed_ha_routed.png)

The picture is the finished database of run 010, written by `make routed-picture`. Hint macros stand on the west
side in two rows of two facing pairs, the data macros in the south.

The block is not signed off. Run 010 was `make signoff` from a clean checkout of 725ca35: it built the block from the
committed files to GDS and ran the whole sign-off in both modes and the project's own checks. SIGNOFF FAIL, 24
checks passed: hold misses at FF by 4.8 ps at one endpoint of 21,351, in both modes (listed, mended in the flow
since, not yet built); the other three failing checks fail only on pending rows that nothing fails under any more
(netlist structure, data slew and clock slew, all cleared by this run and since removed). Setup is met at every
corner in both modes; DRC, LVS, the equivalence check, the RTL check, the gate-level bench and IR drop pass. Of the
project's own checks, clock skew with the macro pins misses (86.1 ps against 80, listed). Each miss is in
`signoff/pending` with its figure, and below.

## Targets and results

Figures are from the run record "010 Clean rebuild and whole sign-off" in `runs/`: `make signoff` from a clean
checkout of 725ca35 (with `SIGNOFF_RECORD=1`), that is the sign-off (`signoff run`, both modes) on run 010's GDS
and the flow's own reports, at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup and 8 ps hold uncertainty unless a row
names another corner. The flow has changed since in the flavour swaps (9bebde7) and the sign-off step list, not yet
built.

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock, setup | 1.25 ns | sign-off WNS +4.9 ps at SS, +146.6 ps at TT, +210.3 ps at FF (functional mode); +5,757 ps in shift mode at SS; TNS 0. Flow: +19.2 ps after placement, +6.4 ps after the tree, +5.1 ps at global route, -31.7 ps extracted before repair, +13.2 ps finished | met |
| Hold | 8 ps uncertainty | sign-off WNS -4.8 ps at FF (1 of 21,351 endpoints, a scan path between two flops), +7.7 ps at TT, +23.5 ps at SS, the same in shift mode | missed, listed |
| Clock insertion delay, with macro clock pins | 350 ps | 344.9 ps on the final SPEF at SS (`make final-check`'s measure); 350.7 ps after the tree, 352.9 ps at global route | met |
| Clock skew, with macro clock pins | 80 ps | 86.1 ps on the final SPEF at SS, over registers alone too; sign-off's port register skew 34.0 ps (limit 62.5) | missed, listed |
| Slew | 0.32 ns data, 60 ps clock | data: no pin over at any corner; clock: worst register clock pin 55.0 ps at TT | met |
| Function of the finished netlist | equal to the synthesized netlist and the RTL | equivalence, RTL and structure checks pass; gate-level bench 24 of 24 runs; scan shift through all 16 chains passes | met |
| Size | about 50,000 cells as placed | 67,236 synthesized, 78,680 finished | open, see below |
| Tracker depth | 32 to 48 | 32 | the legal depth nearest the cell target |
| Starting utilization | 53% | 53.2% on the frozen outline; 58.6% finished with the macros | met |
| Outline | 1.4 times taller than wide | die 145.584 x 203.040 um, core 143.424 x 200.880 um (28,811 um2), 1.401 | met, fixed at RTL freeze |
| SLVT share | at most 35% of cells | 16.7% at synthesis, 11.4% finished | met |
| Scan | 16 chains of at most 1,000 flops, one for `pclk` | 16 chains, longest 677, `pclk` chain 62, shifted on the final netlist | met |
| Routing | no overflow, clean DRC | no global route overflow; 0 router violations; sign-off DRC clean; 755,609 um of wire, 955,077 vias | met |
| Static IR drop | 3% per rail | 0.86% (5.4 mV, VSS) and 0.72% (VDD) at SS, with 1.2 mW per hint macro and 2.5 mW per data macro and the workload's activity | met |
| cycles per line | at most 2.0 | 2.0 | met |
| cycles per request, peak | at most 1.0 | 1.0 | met |
| Memory latency | at most 4 | 3 | met |
| Snoop latency | at most 5 | 4 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | met |

The size is about 1.35 times the plan's target at the smallest legal depth. Each tracker entry costs about 1,250
cells, and the part that does not scale with depth is about 29,000 cells, so no legal depth reaches 50,000. The depth
trials are in the run record "001 Trial synthesis and tracker depth". Placement repair, the clock tree and hold
repair take the 67,236 synthesized cells to 78,680 (run 010).

The block is flat, so flat timing across a hierarchy does not apply to it.

## RTL freeze

The RTL is frozen at commit df93d40 (no file under `rtl/` or `macros/` has changed since). The outline is fixed with
it: `FROZEN_CORE_SIZE` in the floorplan settings holds the core of the run above, 143.424 by 200.880 um. A later RTL
change needs a reason from a report, a review or a failing test.

## What is open

Each miss stands in `signoff/pending` with its figure.

- Hold at FF: -4.8 ps at one endpoint in both modes (run 010), the scan path from
  `u_tracker.g_entry[14].u_entry.close_select` straight to `u_tracker.g_entry[12].u_entry.op[1]`'s scan input. The
  capturing flop is clocked 36 ps later, through its entry's payload gate and a leaf split buffer. The repair
  route had rerouted every net, and the last flavour swaps could not slow the launching flop, since
  `DONT_USE_CELLS` (which keeps synthesis and repair off the scan flops) barred its other flavours. The swaps may
  now move such cells (9bebde7); read by hand on run 010's block, that flop as RVT gives +5.7 ps with 91 ps of setup
  left. Not yet built.
- Clock skew with the macro pins: 86.1 ps at SS on the final SPEF (`make final-check`, limit 80; run 009: 68.8 ps).
  The leaf split (`clock_split.tcl`) that cleared the clock slew miss put the latest register (`entry_addr[687]`,
  344.9 ps) behind one of its buffers. The clock balance runs after the split, but it can only take out the tree
  builder's delay buffers or pad clock gates, and the earliest register (`u_databuf.writeback_beat`, 258.8 ps) is
  behind no clock gate. Not yet mended.
- The repair stage's route of the touched nets stops on `entry_addr[542]`'s scan enable pin without access point
  (DRT-1231) in every run (008, 009 and 010), on a net it did not touch and a flop whose neighbours did not move,
  and the flow then routes every net again from the guides (1 h 49 min in run 010). The cause is not known.
- Size: 78,680 cells finished against about 50,000 (see above).
- `make signoff` in run 010 stopped at the stage slack table, since the placed block's gate that writes its
  placement column had not run; it was run by hand after, and the sign-off step list now includes it.
- `runs/signoff.csv` holds run 010's figures, written by its sign-off with `--record`; the record check compares
  later runs with them.

Known weaknesses:
- One mutant survives (a tracker entry's hint bit stuck at 1). The bit is loaded at allocation and overwritten in
  the next cycle before anything reads it, so no input is known to reach it; this rests on reasoning and a faulty copy
  that passed every run, not on a proof.
- Branch `ha_hint.sv` line 176 (the invalidation of duplicate hint ways from the second write slot) is not covered.
- RTL assertions guarded only by the reset can fire at the first edge from a random start, before the reset
  synchronizer has settled (`reset_start` with Verilator seeds 5 and 6). The configured runs pass.
- The clock balance after the tree (`clock_balance.tcl`) is tuned on placement parasitics and finds the tree
  builder's balance buffers by their `delaybuf_*` names.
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
Verilog, KLayout and Python 3. `make model` also needs the Debian package `rumur`.

The test command is:

    make ci

It runs, from a clean checkout: `signoff lock`; `signoff run signoff/knapweed_ha.toml --only
lock,design,bench,coverage,mutants`; the four-state simulation (`make fourstate`); the scan shift simulation on its
small good and broken netlists (`make scan-shift-cases`); the flow through placement with its constraint, macro and
supply gate (`make ci-flow`); `signoff run --early` on the placed database; and the floorplan and scan check
(`make check-floorplan`). It prints `N passed, N failed` at the end and took about 35 minutes on 15 cores from a clean
clone of d00f670, most of it in the mutant check.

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
| `make handoff` | GDS, netlist, SPEF, SDC, LEF abstract and one Liberty view a corner, in build/handoff. Each corner's view is written in a session of its own (`handoff_view.tcl`) from the block's SDC without its driving cells and output loads, which `write_timing_model` would fold into every arc |
| `make layout-picture`, `make routed-picture` | the pictures in doc/ from the placed or the routed database |
| `make rebuild` | removes build/ results and rebuilds to GDS from the committed files |

`make signoff` takes about six hours and runs outside CI. With `SIGNOFF_RECORD=1` in the environment
(`SIGNOFF_RECORD=1 make signoff`) it also writes `runs/signoff.csv`; given on make's command line instead, the
setting would become a stage input like `NUM_CORES`, and a later make call without it would rebuild every stage. Its own checks are: the scan shift simulation on the
final netlist, the four-state simulation, clock insertion and skew with the macro clock pins at SS on the extracted
routed block (`make final-check`, which also holds the SLVT share), and the floorplan and scan targets on the routed
block, then the placed block's gate and the stage slack table. In run 010 the four-state and scan shift
simulations and the floorplan check passed, and the clock check missed skew (see "What is open").

Build results go to `build/`, which can be a link to a cache folder. Nothing under it is committed.

## Documents

The specification is in `doc/plan.rst`, the port and register contract in `doc/interface.rst`, the protocol model
results in `doc/models.rst`, the review findings in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. Run records are in `runs/`.
