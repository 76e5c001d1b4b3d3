# Knapweed-HA floorplan and placement settings

FLOORPLAN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_LIBRARY := $(abspath $(FLOORPLAN_HOME)/../lib)

# Analysis corners
export CORNERS ?= slow fast
export SLOW_LIB_FILES ?= $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES ?= $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline
# The core was sized from the netlist area until RTL freeze, and is now fixed at the size that run 005 printed.
export CORE_TARGET_UTILIZATION = 53
export CORE_TARGET_ASPECT = 1.4
export FROZEN_CORE_SIZE ?= 143.424 200.880
# The die margin leaves room outside the core for the pins, clear of the macros and the M5 straps.
export DIE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_LIBRARY)/floorplan_outline.tcl

# Macros, keep-outs and taps
# The macro placer still runs after MACRO_PLACEMENT_TCL and stops on fixed taps,
# so taps go in at the tap stage.
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_HOME)/floorplan.tcl
export HINT_MACRO = fakeram7_256x34
export DATA_MACRO = fakeram7_64x256
export MACRO_HALO = 1.08
export HINT_CHANNEL_WIDTH = 10.8
export HINT_WEST_GAP = 14
export HINT_ROW_GAP = 5.4
export DATA_HINT_CLEARANCE = 10.8
export DATA_CHANNEL_WIDTH = 25
export DATA_SOUTH_GAP = 14
export DATA_EAST_GAP = 16.2
export CHANNEL_MOUTH_DEPTH = 6
export MIN_EDGE_GAP = 14
export TAP_DISTANCE = 25
export TAPCELL_TCL = $(FLOW_LIBRARY)/floorplan_taps.tcl

# Power grid
# The M5 straps are set here, because the macros are placed clear of them.
export PDN_TCL = $(FLOORPLAN_HOME)/pdn.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 0.3
export MACRO_PIN_STRAP_CLEARANCE = 1.4

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_HOME)/io.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export IO_MIN_DISTANCE = 2
export PLACE_PINS_ARGS = -min_distance $(IO_MIN_DISTANCE) -min_distance_in_tracks -corner_avoidance $(DIE_MARGIN)

# Scan chains
# Chains are stitched by location after global placement, so that they do not pull the logic apart.
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 16
export SCAN_CHAIN_LENGTH = 1000
export SCAN_SEPARATE_CLOCK = pclk
export SCAN_NO_TAIL_PATTERN = sync\.first
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIBRARY)/scan_stitch.tcl

# Placement
# Buffer the ports with the smallest plain buffer. Left to choose, the placer took HB3xp67 delay cells.
export BUFFER_PORTS_ARGS = -buffer_cell $(HOLD_BUF_CELL)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# Repair slew to 80% of the Liberty limit and capacitance to 90%. Repaired to the limit itself, 22 pins came
# out of the final extraction up to 0.42 ns at SS, against 0.32 (run 007).
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
# Split every signal net of more than 32 loads, but the scan enable's, into a buffer tree at placement
# (place_resize.tcl). On run 014, the worst slew at a net's loads after the final extraction exceeded the placement
# estimate by a median of 11 ps on nets of 17 to 31 loads, 23 ps on 32 to 47, 37 ps on 48 to 63 and 44 ps above
# (make fanout-slew, runs/014-fanout-slew.csv); the 96-load net behind sock1_dat_valid took 21 ps of wire delay at
# placement and 74 ps routed (see the specification's stage margins).
export PRE_RESIZE_TCL = $(FLOW_LIBRARY)/place_resize.tcl
export POST_RESIZE_TCL = $(FLOW_LIBRARY)/place_resize_post.tcl
export PLACE_MAX_FANOUT = 32
export POST_DETAIL_PLACE_TCL = $(FLOW_LIBRARY)/place_finish.tcl
# Setup repair after placement aims at the stage margin plus 5 ps (see the specification's stage margins)
export PLACE_SETUP_MARGIN_PS = 54
