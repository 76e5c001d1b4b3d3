Knapweed-HA flow
================

The Knapweed-HA flow takes a block from its RTL to a routed, extracted and repaired GDS on the ASAP7 PDK. It runs
OpenROAD-flow-scripts (ORFS) from make, with a small library of Tcl and Python scripts that ORFS calls at its hooks
and that make calls between its steps. The LLC slice and the mesh stop are to take the flow over unchanged. Each block
brings its own block folder and constraints, and shares the library, the technology set-up and the make files.

The flow is spread over four places:

* ``flow/lib``, the flow library, which names no object of any block and reads every block fact from a setting;
* ``flow/<block>``, the block folder, with the block's settings by stage and its floorplan, pin and power grid
  scripts;
* ``flow/tech`` and ``build/tech``, the layer RC set and the technology set-up that is generated from the installed
  kit at build time;
* ``Makefile`` and ``mk/*.mk``, which run the stages, decide what reruns and run the checks.

Every result goes to ``build/``, which is never committed and can be a link to a cache folder. A block's databases
are in ``build/<block>/results/asap7/<block>/base``, and its reports and logs are in ``build/<block>/reports`` and
``logs`` under the same path.

Stages
------

Each stage is one make target, and each writes one database that the next stage reads. A target builds every stage
before it that is out of date.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Target
     - Work
     - Library scripts
     - Database
   * - ``tech``
     - Technology set-up and cell lists from the installed kit
     - ``tech.py``, ``cells.py``
     - ``build/tech/tech.mk``, ``cells.mk``
   * - ``synth``
     - Yosys with ``read_slang``, delay mapping at SS, SLVT share check, timing of the netlist
     - ``synth.tcl``
     - ``1_synth.odb``, netlist ``1_2_yosys.v``
   * - ``floorplan``
     - Scan flop swap, outline, macros and keep-outs, taps, power grid
     - ``floorplan_outline.tcl``, ``scan_swap.tcl``, ``floorplan_taps.tcl``
     - ``2_floorplan.odb``
   * - ``place``
     - Pins, global placement, scan stitching, port buffers, fan-out cap, detailed placement, setup repair, removal
       of repair buffer chains
     - ``scan_stitch.tcl``, ``scan_ports.tcl``, ``place_resize.tcl``, ``place_resize_post.tcl``,
       ``place_finish.tcl``
     - ``3_place.odb``
   * - ``cts``
     - Clock gate sizing, tree, macro clock buffers, leaf split, balance, scan reorder, setup and hold repair
     - ``clock_*.tcl``, ``scan_reorder.tcl``
     - ``4_cts.odb``
   * - ``grt``
     - Global route with repair on its parasitics, clock and timing reports
     - ``route_prepare.tcl``, ``route_report.tcl``
     - ``5_1_grt.odb``
   * - ``route``
     - Detailed route, extraction, repair on the extracted route, repair route, last swaps, fill
     - ``route_*.tcl``, ``route_access.py``
     - ``5_2_drt.odb``, ``5_route.odb``
   * - ``final``
     - Final report, netlist, SPEF and GDS
     -
     - ``6_final.odb``, ``6_final.gds``

Before the flow's repair_design after global placement, ``place_resize.tcl`` caps the fan-out of every signal net
at ``PLACE_MAX_FANOUT``, so that the repair splits each larger net into a buffer tree by location. The scan
enable's tree is first buffered without the cap and kept from it by dont_touch, which ``place_resize_post.tcl`` takes
off again: the scan enable is held constant at sign-off in every mode, and its tree capped at 32 loads took a level
more and left thousands of scan enable pins for the setup repair. The cap is not applied again at later stages.

After its setup repair, ``place_finish.tcl`` removes every chain of four or more repair buffers (``rebuffer*``) in
series, each of which drives only the next, and keeps the chain's first buffer. repair_timing can string such chains,
each buffer isolating the next, and one of 49 on a register's own hold loop missed setup by 27 ps on this block. The
removal finds the repair's buffers by their names.

The route stage runs its repair in sessions of its own, because extraction drops the router's patches from the
database. ``route_extract.tcl`` extracts the detailed route, ``route_eco.tcl`` swaps flavours and then buffers
what the swaps leave, and takes the wires off the nets that it touched. When it has touched any, ``route_access.py``
lists the nets that join a pin away from its access points and ``route_eco_route.tcl`` routes them again. An attempt
that stops on a pin without access point (DRT-1231) is followed by one that routes every signal net again from the
guides. A second extraction and ``route_touchup.tcl``'s last swaps follow before the fill cells. Each session prints
a last line ending in ``done``, and make fails a session that did not reach it.

The placed, extracted and finished blocks are checked by targets of their own:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``ci-flow``
     - Builds to placement and runs ``common_check.tcl`` on the placed block: unconstrained endpoints, constraints
       that match nothing, illegal macros, unconnected supplies and the SLVT share. It also writes every endpoint's
       setup slack for the stage margin table. ``ci-check`` runs the same check without building
   * - ``final-check``
     - Clock insertion and skew with the macro clock pins, and the SLVT share, on the finished block with its
       extracted parasitics at SS. ``final_check.tcl`` writes the arrival of every register and macro clock pin
       (``6_final_clock_arrivals.tsv``) and checks the SLVT share; ``scripts/check_clock.py`` judges insertion and
       skew against the block's limits (``CLOCK_INSERTION_MAX_PS``, ``CLOCK_SKEW_MAX_PS``)
   * - ``own-cases``
     - The bad-input cases of the Liberty order, the technology set-up, the clock check and the floorplan check,
       which CI runs: each
       check must fail with the line that names the fault (``mk/cases.mk``, inputs in ``tests/cases``)
   * - ``check-floorplan``, ``final-floorplan``
     - Floorplan and scan targets on the placed or finished block
   * - ``handoff``
     - GDS, netlist, SPEF, SDC of each mode, LEF abstract and a Liberty view of each corner, each corner in a
       session of its own. Each SDC view is written from the mode's constraints read on the extracted route with
       the tree built, so that every port delay names its reference register, and ``handoff_sdc.tcl`` stops when
       one does not. The macros' derate lines of each SDC (``handoff_sdc.tcl``) and the timing groups of each
       Liberty pin (``liberty_order.py``) are sorted after writing, because the writers order them by session and
       the sign-off compares the committed views with each new build
   * - ``layout-picture``, ``routed-picture``, ``unit-picture``
     - Pictures of the placed or routed block, and of the placed block with its units in colour
   * - ``clock-picture``
     - Picture of the clock gates after the tree, with each gate's registers coloured by how far they spread
       (``clock_gates_image.tcl``). Give ``CLOCK_PICTURE_DB`` to draw another database

``NUM_CORES`` sets the threads of every stage and ``ROUTE_CORES`` those of the detailed route and the repair
sessions. Both are fixed in ``mk/flow.mk`` so that runs repeat. ``make rebuild`` removes the technology set-up and
the block's build folder and builds to GDS again from the committed files.

Reruns
------

A stage reruns when the content of its inputs has changed, not when a file's date has. Before each stage, make
writes a stamp, a JSON file in ``build/<block>/stamps`` that holds a hash of every input of the stage. The stamp is
rewritten only when a hash differs, and make then sees a stamp newer than the database. The stamp script prints
either ``inputs unchanged`` or the inputs that changed.

A stage's inputs are:

* the ORFS variables that ORFS lists for that stage or for every stage, resolved at each make call into
  ``build/<block>/variables.txt``, and the files that they name outside ``build/<block>``;
* the block's own variables (any variable that ORFS does not know), which count for every stage after synthesis
  unless a settings list leaves them out;
* the library and block files that the stage reads, named by the stamp's file list in ``mk/flow.mk``;
* the stamp of the stage before.

The technology set-up has a stamp of its own, ``build/stamps/tech.json``, over ``tech.py``, ``cells.py``, the
layer RC set and the kit files that they read. Since every stage resolves the generated settings, a new set-up
reruns every stage whose settings it changed.

The settings lists in ``mk/flow.mk`` keep an own setting out of the stages that run before it is first read, so
that a change reruns only the stages that can see it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - List
     - Left out of the stamps of
     - Holds
   * - ``SCAN_SETTINGS``
     - floorplan
     - Chain count and length, scan port buses, separate clock, synchronizer pattern
   * - ``PLACE_SETTINGS``
     - floorplan
     - Placement setup margin
   * - ``CLOCK_SETTINGS``
     - floorplan, placement
     - Clock port, macro clock pin, clock cells, split and balance settings, scan reorder step, tree margin,
       insertion and skew limits, the SDC read again after the tree, and ``ROUTE_SETTINGS``
   * - ``ROUTE_SETTINGS``
     - floorplan, placement, clock tree
     - Layer adjustment, global route margin, and ``ECO_SETTINGS``
   * - ``ECO_SETTINGS``
     - everything before the repair on the extracted route
     - Repair margins, swap rounds, slew limits, router window
   * - ``CHECK_SETTINGS``
     - every stage
     - The database and SDC that the placed block's gate reads

When you add a setting, add it to the list of the first stage that reads it. A setting that the floorplan stage
already reads (``SCAN_ENABLE_PORT``, for example) needs no list. Synthesis counts an own setting only when its stamp
names it with ``--also``.

Note that a variable given on make's command line is passed down to ORFS and becomes a stage input. ``make
NUM_CORES=4 route`` therefore reruns every stage. Give such a setting in the environment instead, as ``make
signoff`` does with ``SIGNOFF_RECORD``.

Taking the flow to another block
--------------------------------

Take ``flow/lib``, ``flow/tech``, the make files ``mk/flow.mk``, ``handoff.mk``, ``rc.mk`` and ``margin.mk``, and
the scripts that ``margin.mk`` calls (``scripts/stage_margin.py`` and ``stage_slack.py``) unchanged, and set
``BLOCK``, whose default in ``mk/flow.mk`` is ``knapweed_ha``, to the block's design name. Then write the block
folder ``flow/<block>``, the constraints and the sign-off configuration. The library reads every fact about the
block from the settings below, so nothing in it is edited.

The floorplan and scan check (``scripts/check_floorplan.py``, which ``check.mk`` and ``signoff.mk`` call) holds this
block's own targets, and the simulation, model, scan shift and sign-off scripts belong to each project too.

Block folder
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - Contents
     - Read at
   * - ``config.mk``
     - Design name, sources (from ``design.json``), functional SDC, macro LEF and Liberty, corners and threshold
       flavours, SLVT limit, synthesis settings. It includes the generated ``tech.mk`` and ``cells.mk`` and the two
       files below
     - every stage
   * - ``floorplan.mk``
     - Outline (utilization, aspect, frozen core size, die margin), macro gaps and halos, tap distance, power grid
       straps, pin layers and spacing, scan settings, placement density, slew and load margins, fan-out cap,
       placement setup margin
     - floorplan, placement
   * - ``route.mk``
     - Clock port, macro clock pin, tree clustering, leaf split and balance, scan reorder step, repair margins by
       stage, layer adjustment, global route arguments, repair settings on the extracted route
     - clock tree and after
   * - ``floorplan.tcl``
     - Macro placement and keep-outs, written from the data flow and finding the macros by query
       (``MACRO_PLACEMENT_TCL``)
     - floorplan
   * - ``pdn.tcl``
     - Power grid and macro supply connections (``PDN_TCL``)
     - floorplan
   * - ``io.tcl``
     - Pin placement by interface and edge (``PRE_IO_PLACEMENT_TCL``)
     - placement
   * - ``synth_report.tcl``
     - Timing and constraint check of the synthesized netlist (``POST_SYNTH_TCL``)
     - synthesis
   * - ``stage_margins.csv``
     - The stage margin table
     - ``make stage-margin``
   * - ``units.tcl``
     - The unit table of the unit picture: a pattern that takes a cell's unit from its name, and a GUI highlight
       group for each unit to colour
     - ``make unit-picture``

The constraints stand in ``constraints/``, one SDC for each mode (``func.sdc`` and ``shift.sdc`` here). The flow
times the functional mode, reads ``func.sdc`` again once the tree is built (``BLOCK_SDC``), and gives the shift mode
to the sign-off and the hand-off. The SDC must set the port delays from the mean clock arrival at the registers,
because the port budgets count from there. The sign-off configuration is ``signoff/<block>.toml``.

The library assumes the following of a block, and a new block must keep to it or change the setting named:

* The clock that the tree is built for, balanced and reported on has the name of its port (``CLOCK_PORT``).
* Every macro takes its clock on ``MACRO_CLOCK_PIN`` from that clock.
* The scan ports are the buses ``SCAN_IN_PORT`` and ``SCAN_OUT_PORT``, one bit a chain for ``SCAN_CHAINS`` chains,
  with ``SCAN_OUT_PORT`` tied low in the RTL, and the scan enable is ``SCAN_ENABLE_PORT``.
* The last chain holds the registers of ``SCAN_SEPARATE_CLOCK`` alone, and the other chains share the rest. Chains
  run in bands across the block and start and end at its west edge, so put the scan ports on the west edge.
* Registers whose names match ``SCAN_NO_TAIL_PATTERN`` (synchronizer first stages) never end a chain.
* The analysis corners are named ``slow`` and ``fast``. The clock reports and the repair read the scene ``slow``.
* Until RTL freeze, leave ``FROZEN_CORE_SIZE`` empty, and the outline is sized from the netlist area at
  ``CORE_TARGET_UTILIZATION`` and ``CORE_TARGET_ASPECT``. At freeze, set it to the core that the outline step
  printed.

The settings that the library reads, by stage:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Stage
     - Setting
     - Knapweed-HA
   * - floorplan
     - ``CORE_TARGET_UTILIZATION``, ``CORE_TARGET_ASPECT``, ``FROZEN_CORE_SIZE``, ``DIE_MARGIN``
     - 53, 1.4, 143.424 by 200.880 um, 1.08 um
   * - floorplan
     - ``SCAN_ENABLE_PORT``, ``TAP_DISTANCE``, ``MACRO_HALO``
     - ``scan_en``, 25 um, 1.08 um
   * - placement
     - ``SCAN_IN_PORT``, ``SCAN_OUT_PORT``, ``SCAN_CHAINS``, ``SCAN_CHAIN_LENGTH``, ``SCAN_SEPARATE_CLOCK``,
       ``SCAN_NO_TAIL_PATTERN``
     - ``scan_in``, ``scan_out``, 16, 1,000, ``pclk``, ``sync\.first``
   * - placement
     - ``PLACE_SETUP_MARGIN_PS``, ``PLACE_MAX_FANOUT``
     - 54, 32
   * - clock tree
     - ``CLOCK_PORT``, ``MACRO_CLOCK_PIN``, ``CLOCK_MACRO_SPREAD_UM``, ``BLOCK_SDC``
     - ``core_clk``, ``clk``, 30, ``constraints/func.sdc``
   * - clock tree
     - ``CLOCK_SPLIT_CELL``, ``CLOCK_SPLIT_SPAN_UM``, ``CLOCK_SPLIT_GROUP_UM``, ``CLOCK_SPLIT_SINKS``,
       ``CLOCK_BALANCE_ROUNDS``, ``SCAN_REORDER_STEP_PS``, ``CTS_SETUP_MARGIN_PS``
     - BUFx8 SLVT, 40, 35, 20, 40, 10, 39
   * - global route
     - ``GRT_LAYER_ADJUSTMENT``, ``GRT_SETUP_MARGIN_PS``, ``GLOBAL_ROUTE_ARGS``
     - 0.25 (the kit's), 7, resistance-aware with congestion allowed. ``route_prepare.tcl`` passes both flags to every
       later global route of the session, incremental ones included
   * - route
     - ``ECO_SETUP_MARGIN_PS``, ``ECO_HOLD_MARGIN_PS``, ``ECO_VT_ROUNDS``, ``ECO_MAX_SLEW_PS``,
       ``ECO_SLEW_GUARD_PS``, ``ECO_ROUTE_WINDOW_GCELLS``
     - 10, 10, 20, 288, 256, 7
   * - checks
     - ``CLOCK_INSERTION_MAX_PS``, ``CLOCK_SKEW_MAX_PS``, ``SLVT_MAX_PCT``
     - 350, 80, 35

The reasons for the block's values are given beside them in its settings files. The repair margins of placement,
the tree and global route are each stage's margin plus 5 ps (see `Stage margins`_).

Library and technology set-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The library gives the scripts in the stage table, the checks, the hand-off views and the pictures, and
``common_stamp.py`` for the stamps. ``layer_rc.py`` measures and fits the layer RC set. The technology set-up is
made by ``flow/lib/tech.py`` and ``flow/lib/cells.py`` from the installed kit each time their stamp changes, into
``build/tech``:

* ``build/tech/asap7``, a copy of the kit's platform folder made of links, except for two generated scripts:
  ``setRC.tcl`` with the layer RC set and the resistance of the supply-only layers from the kit's extraction rules,
  and ``fastroute.tcl`` with the routing layers;
* ``tech.mk``, which points ORFS at that copy and sets the routing layers: signals on M2 to M7, clocks on M4 to M7,
  and M8 and M9 for power alone;
* ``cells.mk``, with the cell lists below.

The set-up only tightens the kit. It fails when a generated layer range, layer adjustment or RC value would be looser
than the kit's, so a block cannot route on a layer that the kit leaves out, reserve less of a layer for the detailed
router or estimate a wire lighter than the kit does. The layer adjustment is the block's ``GRT_LAYER_ADJUSTMENT``,
which make reads from the block's ``route.mk`` and passes to the set-up. The set-up writes it into ``fastroute.tcl``,
and every global route, the incremental ones included, sources that script again. ``make tech-cases`` shows the
set-up failing on an adjustment of 0.20 and on a layer capacitance below the kit's.

Cell lists
----------

``cells.py`` reads the kit's Liberty at SS and its cell LEFs for the flavours in ``ASAP7_VT`` (LVT, RVT and SLVT,
primary first) and writes every list into ``cells.mk``. On the installed kit it picks the cells below.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - List
     - Cells
     - Derivation
   * - Don't-use (``DONT_USE_CELLS``)
     - The kit's bars, less the primary delay cells, and nine flip-flops
     - The kit bars its cells of fractional drive, its scan flops and its clock gates. The scan swap and the
       RTL's clock gate wrapper put the last two in, so the bar keeps synthesis and repair off them. The primary
       flavour's hold delay cells are freed (see below). Every flip-flop with no scan twin of the same clock,
       outputs, other inputs, drive and flavour is barred, so that the scan swap reaches every register as full
       scan requires. The list overrides the platform's, which ORFS sets after the block's settings
   * - Clock tree buffers (``CTS_BUF_LIST``, ``CLOCK_BUF_CELL``)
     - SLVT buffers of drive 4 and up, BUFx24 SLVT as the single buffer
     - The tree takes the fastest flavour. LVT buffers with the RVT gates from synthesis missed the insertion limit,
       and the trials that led to SLVT buffers and gates are in the run records "005 Scan chains and clock tree"
       and "006 First routed pass". The largest buffer drives the macro clock pins and the balance pads
   * - Clock gate (``CLOCK_GATE_CELL``)
     - ICGx4 SLVT
     - Synthesis maps every gate to ICGx1, and the tree stage resizes every gate to this cell before the tree is
       built (run record "006 First routed pass")
   * - Hold repair (``HOLD_BUF_CELL``, ``HOLD_DELAY_CELLS``)
     - BUFx2 LVT, and HB1 to HB4 LVT as delay cells
     - The primary flavour's delay cells are freed from the kit's bar, so that hold repair can use them, and are
       kept out of synthesis. ``HOLD_BUF_CELL`` is the smallest plain buffer of the primary flavour that is
       neither barred nor a delay cell, and it buffers the ports and the scan ports. Left free, synthesis took
       HB1xp67 as its cheapest buffer and port buffering took HB3xp67 (run record "005 Scan chains and clock
       tree")
   * - Tie (``TIEHI_CELL_AND_PORT``, ``TIELO_CELL_AND_PORT``)
     - TIEHIx1 and TIELOx1 LVT
     - The narrowest tie cells of the primary flavour
   * - Tap (``TAP_CELL_NAME``)
     - TAPCELL LVT
     - The narrowest well tap of the primary flavour, used as end cap too, so that every row segment beside a macro
       is tapped at both ends
   * - Filler (``FILL_CELLS``)
     - One spacer of each width and flavour
     - Every spacer class cell of the three flavours, with one cell kept where two share a width, since DECAPx2b
       only repeats DECAPx2

The lists are made from the kit alone, so every block on the kit gets the same lists. The flavours come from
``ASAP7_VT`` in ``mk/flow.mk``, which the technology stamp holds.

Layer RC set
------------

Until the routed block is extracted, every estimate of a wire uses the resistance and capacitance per um of each
layer in the layer RC set, ``flow/tech/asap7_layer_rc.tcl``. The set belongs to the kit, and every block reads the
same one. Its fit, its correlation to OpenRCX and the way to refit it are given in "Knapweed-HA layer RC set".

Stage margins
-------------

A stage's margin is the amount by which its setup slack overstates the slack at sign-off. Each block keeps its own
table in ``flow/<block>/stage_margins.csv``, and ``make stage-margin`` holds the block's own stage reports to it.
The derivation, the fit runs and the measurement are given in "Knapweed-HA stage margins". The margins were fitted
on this block, so a new block starts from them and measures its own once it has routed runs.
