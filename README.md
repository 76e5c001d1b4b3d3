# Knapweed-HA

Knapweed-HA is one home-agent slice of a four-socket server processor, built on the ASAP7 PDK at 800 MHz. It tracks
every request for the lines homed in the slice, reads memory speculatively, asks a directory hint cache whether the
three remote sockets must be snooped, combines their answers with memory data in a two-macro data buffer and returns
the line to the requester through the mesh stop. The block is flat (one level, `knapweed_ha`), with 32 tracker
entries, eight 256x34 hint macros and two 64x256 data macros. The repository also holds the flow that the LLC and
mesh-stop blocks are meant to take over: a small Tcl library driven by make, on OpenROAD-flow-scripts.

![Routed design](doc/knapweed_ha_routed.png)

The picture is the finished database of run 007 (commit 36ec818), written by `make routed-picture`; run 008 has not
yet reached its own. Hint macros stand on the west side in two rows of two facing pairs, the data macros in the
south-east as a facing pair.

The block is not signed off. Run 008 found the step that changed the block's logic in run 007 (the scan chain
reorder after the clock tree, which rewired a chain's output buffer that also drove functional loads), mended it and
the other misses of run 007's sign-off, and rebuilt the block to the extracted detailed route; its repair stage stops on a pin access error (below).
The equivalence check against the synthesized netlist and the check against the RTL pass on its clock tree
database. What stays open is listed below and in `signoff/pending`, each with its figure.

## Targets and results

Figures are from the run record "008 Logic fix and rebuild" in `runs/` unless a row names run 007, at SS (0.63 V,
100 C) with 5% OCV, 35 ps setup and 8 ps hold uncertainty. Run 008 laid 1c7ecc9 clean and built it to placement,
then moved to c552330 for the clock tree onwards and to 777277c for the repair stage on the extracted route; no stage
found an earlier stage's inputs changed. It reached the extracted detailed route; its repair stage stopped twice on a pin access
error (below), so its GDS and sign-off are not recorded. The
sign-off figures of run 007 describe a netlist whose logic was wrong and are kept only for comparison. Bench,
coverage and mutant figures are from `make ci` on a clean checkout of d00f670; no RTL, bench or design.json file has
changed since.

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock, setup | 1.25 ns | WNS +19.2 ps after placement, +5.8 ps after the tree, +7.4 ps at global route, -50.1 ps on the extracted detailed route, +8.9 ps after the repair stage's flavour swaps | open until the repaired route is extracted and signed off |
| Hold | 8 ps uncertainty | -20.1 ps at FF after the tree, +7.8 ps at FF at global route, -3.0 ps at FF on the extracted route (173 hold buffers then added by the repair stage) | open |
| Clock insertion delay, with macro clock pins | 350 ps | 350.7 ps after the tree, 346.6 ps at global route (run 007: 357.2 ps on the final SPEF) | open |
| Clock skew, with macro clock pins | 80 ps | 85.5 ps after the tree, 75.9 ps at global route (70.0 ps over registers) | open |
| Slew | 0.32 ns data, 60 ps clock | data: none over 0.32 ns at SS on the extracted route before repair (worst 311.0 ps); clock: 139 register clock pins over 60 ps at SS there, worst 120.0 ps | clock slew missed |
| Function of the finished netlist | equal to the synthesized netlist and the RTL | the equivalence check and the RTL check pass on the clock tree database (run 007: 475 and 1,340 registers differed) | met on the clock tree database; final netlist not yet checked |
| Size | about 50,000 cells as placed | 67,236 synthesized, 67,298 placed (run 007: 78,384 finished) | open, see below |
| Tracker depth | 32 to 48 | 32 | the legal depth nearest the cell target |
| Starting utilization | 53% | 53.2% on the frozen outline | met |
| Outline | 1.4 times taller than wide | die 145.584 x 203.040 um, core 143.424 x 200.880 um (28,811 um2), 1.401 | met, fixed at RTL freeze |
| SLVT share | at most 35% of cells | 16.7% at synthesis, 10.3% placed | met |
| Scan | 16 chains of at most 1,000 flops, one for `pclk` | 16 chains, longest 677, `pclk` chain 62, each port with a port buffer | met on the placed block |
| Routing | no overflow, clean DRC | no global route overflow; detailed route with no router violation (1 h 33 min); power grid with no supply M7 shape wider than 0.544 um (run 007: 75 M7.W.2 markers) | sign-off DRC not yet run |
| Static IR drop | 3% per rail | run 007: 0.85% (5.4 mV) static at SS, with 1.2 mW per hint macro and 2.5 mW per data macro and the workload's activity; the grid has gained M7 straps since | not yet run on run 008 |
| cycles per line | at most 2.0 | 2.0 | met |
| cycles per request, peak | at most 1.0 | 1.0 | met |
| Memory latency | at most 4 | 3 | met |
| Snoop latency | at most 5 | 4 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | met |

The size is about 1.35 times the plan's target at the smallest legal depth. Each tracker entry costs about 1,250
cells, and the part that does not scale with depth is about 29,000 cells, so no legal depth reaches 50,000. The depth
trials are in the run record "001 Trial synthesis and tracker depth". In run 006, 9,344 of the cells at global route
were hold buffers (named `hold*`).

The block is flat, so flat timing across a hierarchy does not apply to it.

## RTL freeze

The RTL is frozen at commit df93d40 (no file under `rtl/` or `macros/` has changed since). The outline is fixed with
it: `FROZEN_CORE_SIZE` in the floorplan settings holds the core of the run above, 143.424 by 200.880 um. A later RTL
change needs a reason from a report, a review or a failing test.

## What is open

Each miss stands in `signoff/pending` with its figure.

- Run 008 has not reached GDS. Its repair stage on the extracted route stopped 12 minutes into the route of the
  touched nets with DRT-1231 (pin `entry_addr[542]/SE` without an access point, on a net the repair had not
  touched). Run again with the wires also taken off the nets of the cells beside each new or changed cell (2,255
  nets; 777277c, since taken back), it stopped at the same pin at the same point. So the old wires are not the cause. A probe that stopped the stage after its legalization found no new, moved
  or resized cell within 0.5 um of that flop in its own and the abutting rows, so new cells beside it are not the
  cause either; the flavour swaps made before that point (926 cells) are the next suspect. The repair stage's last good state is the
  extracted detailed route.
- Clock slew: 139 register clock pins exceed 60 ps at SS on run 008's extracted route (worst 120.0 ps), all behind
  the tracker entries' payload gates and the hint slots' gates. Their leaf nets spread over up to 17 um, and the
  detailed router still takes parts of them on M2 and M3 (entry 13's worst leaf: 10.4 um of M3 and 6.6 um of M2),
  although global route now keeps clock nets on M4 to M7. Tighter sink clusters for the gated branches are the next
  step; the tree builder's clusters of 20 within 30 um were chosen for insertion and skew on placement parasitics.
- Clock insertion and skew: 346.6 and 75.9 ps at global route in run 008, against 350 and 80 ps; run 007 gained 13
  and 20 ps from global route to the final SPEF.
- Detailed routing takes 1 hour 33 minutes with 8 threads, and the repair stage's route of the touched nets about
  an hour more, because the router's first pass walks the whole die however few nets changed. A global route with
  more room on M2 and M3 was tried and taken back: it cost 524 ps of setup at global route (run 007).
- `make signoff` has not run end to end from a clean checkout of one commit, and the hand-off views have not been
  written from the finished block.
- `runs/signoff.csv` is written by `signoff run --record`, from a second whole run on the block of run 007, whose
  logic was wrong (verdict SIGNOFF FAIL). It stays until a whole run on the mended block replaces it.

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
- The repair stage's route stops on a pin without an access point (DRT-1231) and has no way round it yet; taking
  the wires off the neighbours' nets (777277c) did not help in run 008 and was taken back (a16a098).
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns only when its inputs' content changed. `route` runs the detailed route (8 threads), extracts it in a session of its own (`route_extract.tcl`), repairs it (`route_eco.tcl`: flavour swaps first, then buffers and a route of the touched nets only for what the swaps leave), extracts again and makes a last round of swaps (`route_touchup.tcl`) before the fill cells |
| `make ci-flow` | placement gate: unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers |
| `make scan-shift` | shifts patterns through every chain of a netlist (`NETLIST=`, the final one by default) |
| `make signoff` | rebuilds the block from the committed files to GDS, then runs `signoff run` and the project's own checks |
| `make signoff-checks` | the sign-off part alone: the whole run in both modes, four-state, scan shift, clock and SLVT targets, floorplan |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF abstract and one Liberty view a corner, in build/handoff |
| `make layout-picture`, `make routed-picture` | the pictures in doc/ from the placed or the routed database |
| `make rebuild` | removes build/ results and rebuilds to GDS from the committed files |

`make signoff` takes about five hours and runs outside CI. Its own checks are: the scan shift simulation on the
final netlist, the four-state simulation, clock insertion and skew with the macro clock pins at SS on the extracted
routed block (`make final-check`, which also holds the SLVT share), and the floorplan and scan targets on the routed
block. In run 007 the scan shift, four-state and floorplan checks passed on the finished block and `make
final-check` failed on the clock targets.

Build results go to `build/`, which can be a link to a cache folder. Nothing under it is committed.

## Documents

The specification is in `doc/plan.rst`, the port and register contract in `doc/interface.rst`, the protocol model
results in `doc/models.rst`, the review findings in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. Run records are in `runs/`.
