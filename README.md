# Knapweed-HA

Knapweed-HA is one home-agent slice of a four-socket server processor, built on the ASAP7 PDK at 800 MHz. It tracks
every request for the lines homed in the slice, reads memory speculatively, asks a directory hint cache whether the
three remote sockets must be snooped, combines their answers with memory data in a two-macro data buffer and returns
the line to the requester through the mesh stop. The block is flat (one level, `knapweed_ha`), with 32 tracker
entries, eight 256x34 hint macros and two 64x256 data macros. The repository also holds the flow that the LLC and
mesh-stop blocks are meant to take over: a small Tcl library driven by make, on OpenROAD-flow-scripts.

![Placed design](doc/knapweed_ha_placed.png)

The picture is the placed database of commit df93d40, written by `make layout-picture`. Hint macros stand on the west
side in two rows of two facing pairs, the data macros in the south-east as a facing pair.

The block is not signed off. A clean checkout of 37aabf6 has been taken through `make signoff` to a detailed route
with no violation. Its repair on the extracted route was still routing when these figures were written, so there is
no final database, GDS or whole sign-off run yet.

## Targets and results

Figures are from the run record "006 First routed pass" in `runs/`, at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup
and 8 ps hold uncertainty, from `make signoff` on a clean checkout of 37aabf6 (6 threads, 8 for detailed routing).
Bench, coverage and mutant figures are from `make ci` on a clean checkout of d00f670; no RTL, bench or design.json
file has changed since.

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock, setup | 1.25 ns | WNS -37.0 ps after placement, +8.2 ps after the tree, +5.2 ps at global route, -54.6 ps on the extracted detailed route before its repair | open |
| Hold | 8 ps uncertainty | WNS +2.1 ps at FF after the tree, -18.8 ps at FF at global route, -25.0 ps at FF on the extracted detailed route before its repair | open |
| Clock insertion delay, with macro clock pins | 350 ps | 344.2 ps after the tree, 356.9 ps on the extracted detailed route | missed by 6.9 ps |
| Clock skew, with macro clock pins | 80 ps | 65.1 ps after the tree (52.7 ps over registers), 85.6 ps on the extracted detailed route (82.1 ps) | missed by 5.6 ps |
| Size | about 50,000 cells as placed | 67,246 synthesized, 78,030 standard cells at global route (taps left out) | open, see below |
| Tracker depth | 32 to 48 | 32 | the legal depth nearest the cell target |
| Starting utilization | 53% | 53.2% on the frozen outline | met |
| Outline | 1.4 times taller than wide | die 145.584 x 203.040 um, core 143.424 x 200.880 um (28,811 um2), 1.401 | met, fixed at RTL freeze |
| SLVT share | at most 35% of cells | 16.7% at synthesis, 10.8% at global route | met |
| Scan | 16 chains of at most 1,000 flops, one for `pclk` | 16 chains, longest 677, `pclk` chain 62 | met on the placed block |
| Routing | no overflow, clean DRC | no global route overflow; detailed route with no router violation before the repair stage | open, no DRC deck run |
| Static IR drop | 3% per rail | not measured | needs the routed block |
| cycles per line | at most 2.0 | 2.0 | met |
| cycles per request, peak | at most 1.0 | 1.0 | met |
| Memory latency | at most 4 | 3 | met |
| Snoop latency | at most 5 | 4 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | met |

The size is about 1.35 times the plan's target at the smallest legal depth. Each tracker entry costs about 1,250
cells, and the part that does not scale with depth is about 29,000 cells, so no legal depth reaches 50,000. The depth
trials are in the run record "001 Trial synthesis and tracker depth". At global route, 9,344 of the cells are hold buffers
(named `hold*`).

The block is flat, so flat timing across a hierarchy does not apply to it.

## RTL freeze

The RTL is frozen at commit df93d40 (no file under `rtl/` or `macros/` has changed since). The outline is fixed with
it: `FROZEN_CORE_SIZE` in the floorplan settings holds the core of the run above, 143.424 by 200.880 um. A later RTL
change needs a reason from a report, a review or a failing test.

## What is open

Each miss stands in `signoff/pending` with its figure.

- Detailed routing takes 1 hour 52 minutes with 8 threads. Its first pass left 36,355 violations, most of them on
  M2 and M3, while M7 carried almost no wire. A global route trial with 50% on M2 and 40% on M3 moved wire up with
  no overflow; it has not been routed in detail.
- The repair stage on the extracted route (`route_eco.tcl`) repairs as intended (+5.3 ps setup, +10.0 ps hold on
  the extracted parasitics), but its detailed route walks the whole die again at the pace of the first route. It
  was stopped before its end, so fill, GDS and the final database have not been made.
- The clock balance is tuned on placement parasitics. The extracted route puts insertion at 356.9 ps and skew at
  85.6 ps; the balance step needs to run on routed parasitics, or to leave margin.
- The sign-off's record check compares with `runs/signoff.csv`, which has to be written by a whole run with
  `--record` and committed. `make signoff` runs without it, so its first run will fail that check.
- Not run: the repair stage's detailed route to its end, fill, GDS, the whole sign-off in both modes, IR drop, the insertion and skew
  check on the routed block, the scan shift on the final netlist and the hand-off views.

Known weaknesses:
- One mutant survives (a tracker entry's hint bit stuck at 1). The bit is loaded at allocation and overwritten in
  the next cycle before anything reads it, so no input is known to reach it; this rests on reasoning and a faulty copy
  that passed every run, not on a proof.
- Branch `ha_hint.sv` line 176 (the invalidation of duplicate hint ways from the second write slot) is not covered.
- RTL assertions guarded only by the reset can fire at the first edge from a random start, before the reset
  synchronizer has settled (`reset_start` with Verilator seeds 5 and 6). The configured runs pass.
- The clock balance after the tree (`clock_balance.tcl`) is tuned on placement parasitics and finds the tree
  builder's balance buffers by their `delaybuf_*` names. The extracted route adds about 13 ps to the latest arrival
  and 20 ps to the skew.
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages; each reruns only when its inputs' content changed. `route` runs the detailed route (8 threads), then extracts it and repairs setup, hold and slew on the extracted parasitics in a session of its own (`route_extract.tcl`, `route_eco.tcl`) before the fill cells |
| `make ci-flow` | placement gate: unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers |
| `make scan-shift` | shifts patterns through every chain of a netlist (`NETLIST=`, the final one by default) |
| `make signoff` | rebuilds the block from the committed files to GDS, then runs `signoff run` and the project's own checks |
| `make signoff-checks` | the sign-off part alone: the whole run in both modes, four-state, scan shift, clock and SLVT targets, floorplan |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF abstract and one Liberty view a corner, in build/handoff |
| `make layout-picture`, `make routed-picture` | the pictures in doc/ from the placed or the routed database |
| `make rebuild` | removes build/ results and rebuilds to GDS from the committed files |

`make signoff` takes hours and runs outside CI. Its own checks are: the scan shift simulation on the final netlist,
the four-state simulation, clock insertion and skew with the macro clock pins at SS on the extracted routed block
(`make final-check`, which also holds the SLVT share), and the floorplan and scan targets on the routed block. None of
them has run on a routed block yet.

Build results go to `build/`, which can be a link to a cache folder. Nothing under it is committed.

## Documents

The specification is in `doc/plan.rst`, the port and register contract in `doc/interface.rst`, the protocol model
results in `doc/models.rst`, the review findings in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. Run records are in `runs/`.
