# Knapweed-HA

Knapweed-HA is one home-agent slice of a four-socket server processor, built on the ASAP7 PDK at 800 MHz. It tracks
every request for the lines homed in the slice, reads memory speculatively, asks a directory hint cache whether the
three remote sockets must be snooped, combines their answers with memory data in a two-macro data buffer and returns
the line to the requester through the mesh stop. The block is flat (one level, `knapweed_ha`), with 32 tracker
entries, eight 256x34 hint macros and two 64x256 data macros. The repository also holds the flow that the LLC and
mesh-stop blocks are meant to take over: a small Tcl library driven by make, on OpenROAD-flow-scripts.

![Routed design](doc/knapweed_ha_routed.png)

The picture is the finished database of run 009, written by `make routed-picture`. Hint macros stand on the west
side in two rows of two facing pairs, the data macros in the south.

The block is not signed off. Run 009 took run 008's rebuilt block through the repair stage to GDS and ran the whole
sign-off in both modes: SIGNOFF FAIL, 25 checks passed, with setup and hold met at every corner in both modes, DRC,
LVS, the equivalence check, the RTL check, the gate-level bench and IR drop passing. Three checks miss: clock slew
behind the tracker entries' payload gates (open, listed), the netlist structure at the 16 scan inputs (a flow error
in writing the port buffers, mended since, listed) and data slew on one net (listed). Each miss is in
`signoff/pending` with its figure, and below.

## Targets and results

Figures are from the run record "009 Repair route and whole sign-off" in `runs/`: the sign-off (`signoff run`,
both modes) on run 009's GDS, and the flow's own reports, at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup and 8 ps
hold uncertainty unless a row names another corner. Run 009 used run 008's checkout and build folder, which run 008
had laid clean at 1c7ecc9 and built from c552330 for the clock tree on; run 009 moved it to adab7d9 and 23ea6f8 for
the repair stage's route, and no earlier stage's inputs changed. The flow has changed since (the clock leaf split
of 2455134 and the scan port fix of b4067b0), and `make signoff` has not reproduced these figures from a clean
checkout.

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock, setup | 1.25 ns | sign-off WNS +12.4 ps at SS, +162.0 ps at TT, +232.9 ps at FF (functional mode); +5,753 ps in shift mode at SS; TNS 0. Flow: +19.2 ps after placement, +5.8 ps after the tree, +7.4 ps at global route, +13.8 ps finished | met |
| Hold | 8 ps uncertainty | sign-off WNS +8.0 ps at FF, +17.8 ps at TT, +28.9 ps at SS, the same in shift mode | met |
| Clock insertion delay, with macro clock pins | 350 ps | 326.6 ps on the final SPEF at SS (`make final-check`'s measure); 350.7 ps after the tree, 346.6 ps at global route | met |
| Clock skew, with macro clock pins | 80 ps | 68.8 ps on the final SPEF at SS (65.0 ps over registers alone) | met |
| Slew | 0.32 ns data, 60 ps clock | data: 2 pins over at SS (worst 0.3202 ns) and 22 at FF (worst 0.333 ns), all on one 43-pin net; clock: 127 register clock pins over 60 ps at TT, worst 110.4 ps (144 at SS, worst 111.8 ps) | missed, listed |
| Function of the finished netlist | equal to the synthesized netlist and the RTL | equivalence and RTL checks pass; gate-level bench 24 of 24 runs; scan shift through all 16 chains passes; structure check: 16 scan inputs with two drivers and an undriven cell behind each (a netlist writing error of the flow, mended at b4067b0) | structure missed, listed |
| Size | about 50,000 cells as placed | 67,236 synthesized, 78,045 finished | open, see below |
| Tracker depth | 32 to 48 | 32 | the legal depth nearest the cell target |
| Starting utilization | 53% | 53.2% on the frozen outline; 58.2% finished with the macros | met |
| Outline | 1.4 times taller than wide | die 145.584 x 203.040 um, core 143.424 x 200.880 um (28,811 um2), 1.401 | met, fixed at RTL freeze |
| SLVT share | at most 35% of cells | 16.7% at synthesis, 10.7% finished | met |
| Scan | 16 chains of at most 1,000 flops, one for `pclk` | 16 chains, longest 677, `pclk` chain 62, shifted on the final netlist | met |
| Routing | no overflow, clean DRC | no global route overflow; 0 router violations; sign-off DRC clean; 745,289 um of wire, 946,042 vias | met |
| Static IR drop | 3% per rail | 0.87% (5.5 mV) at SS, with 1.2 mW per hint macro and 2.5 mW per data macro and the workload's activity | met |
| cycles per line | at most 2.0 | 2.0 | met |
| cycles per request, peak | at most 1.0 | 1.0 | met |
| Memory latency | at most 4 | 3 | met |
| Snoop latency | at most 5 | 4 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | met |

The size is about 1.35 times the plan's target at the smallest legal depth. Each tracker entry costs about 1,250
cells, and the part that does not scale with depth is about 29,000 cells, so no legal depth reaches 50,000. The depth
trials are in the run record "001 Trial synthesis and tracker depth". Placement repair, the clock tree and hold
repair take the 67,236 synthesized cells to 78,045.

The block is flat, so flat timing across a hierarchy does not apply to it.

## RTL freeze

The RTL is frozen at commit df93d40 (no file under `rtl/` or `macros/` has changed since). The outline is fixed with
it: `FROZEN_CORE_SIZE` in the floorplan settings holds the core of the run above, 143.424 by 200.880 um. A later RTL
change needs a reason from a report, a review or a failing test.

## What is open

Each miss stands in `signoff/pending` with its figure.

- Clock slew: 127 register clock pins over 60 ps at TT in run 009's sign-off (worst 110.4 ps), all behind the
  tracker entries' payload gates. The tree builder does not cluster a clock net of 200 registers or fewer, so behind
  each payload gate (101 registers) it ends its H-tree on eight buffers, each driving registers spread up to 90 um.
  The flow now splits every register leaf that spreads over 40 um into groups within 35 um with a buffer each
  (`clock_split.tcl`, 2455134). On a trial from run 008's placement it took the register clock pins over 35 ps of
  estimated slew from 530 to 2, and insertion and skew at global route from 346.6 and 75.9 ps to 352.9 and 82.5 ps;
  it has not been routed.
- Structure: in run 009's final netlist the 16 scan inputs have two drivers (the port and its port buffer's output)
  and the cell behind each port is undriven. The flow moved the port to a new net when it added the port buffer,
  and the written netlist then named the buffer's output after the port. The port now keeps its net (b4067b0); not
  yet built.
- Data slew: one 43-pin net (`net10746`) is over 0.32 ns at two pins at SS (0.3202 ns) and 22 at FF (0.333 ns).
  The repair stage's flavour swaps do not check slew; whether they caused this has not been checked.
- The repair stage's route of the touched nets stopped twice on scan enable pins without access point (DRT-1231)
  on nets it had not touched, and was then routed in full from the guides (1 h 38 min). The flow now does that
  after the first stop. The cause is not known.
- `make signoff` has not run end to end from a clean checkout of one commit (about six hours with the full route).
  Run 009's own checks after the sign-off were run by hand, and its hand-off views were written by the steps of
  `make handoff` called without make: a stray `make handoff NUM_CORES=2` in the build folder had marked every stage
  stale (the thread count is a stage input) and rebuilt synthesis to the clock tree before it was stopped; the
  finished block's files were not touched.
- Size: 78,045 cells finished against about 50,000 (see above).
- `runs/signoff.csv` holds run 009's figures, written by its sign-off with `--record`; the record check compares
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
| `make signoff-checks` | the sign-off part alone: the whole run in both modes, four-state, scan shift, clock and SLVT targets, floorplan |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF abstract and one Liberty view a corner, in build/handoff. Each corner's view is written in a session of its own (`handoff_view.tcl`) from the block's SDC without its driving cells and output loads, which `write_timing_model` would fold into every arc |
| `make layout-picture`, `make routed-picture` | the pictures in doc/ from the placed or the routed database |
| `make rebuild` | removes build/ results and rebuilds to GDS from the committed files |

`make signoff` takes about six hours and runs outside CI. With `SIGNOFF_RECORD=1` in the environment
(`SIGNOFF_RECORD=1 make signoff`) it also writes `runs/signoff.csv`; given on make's command line instead, the
setting would become a stage input like `NUM_CORES`, and a later make call without it would rebuild every stage. Its own checks are: the scan shift simulation on the
final netlist, the four-state simulation, clock insertion and skew with the macro clock pins at SS on the extracted
routed block (`make final-check`, which also holds the SLVT share), and the floorplan and scan targets on the routed
block. In run 009 all four passed on the finished block (run by hand after the sign-off, see "What is open").

Build results go to `build/`, which can be a link to a cache folder. Nothing under it is committed.

## Documents

The specification is in `doc/plan.rst`, the port and register contract in `doc/interface.rst`, the protocol model
results in `doc/models.rst`, the review findings in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. Run records are in `runs/`.
