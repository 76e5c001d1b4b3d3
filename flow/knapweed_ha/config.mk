# Knapweed-HA flow settings

export BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)
export TECH_DIR ?= $(PROJECT_DIR)/build/tech

export DESIGN_NAME = knapweed_ha
export DESIGN_NICKNAME = knapweed_ha
export PLATFORM = asap7

# Technology and cell lists
include $(TECH_DIR)/tech.mk
include $(TECH_DIR)/cells.mk

# Sources and constraints
PYTHON_EXE ?= python3
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corner and threshold flavours
# LVT comes first, so flops are LVT; the clock tree takes the SLVT buffers of the cell lists. SLVT is allowed, and
# synthesis fails above 35% of cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_MAX_PCT = 35

# Synthesis
# Leave out the kit's adder map and the generic ABC pass, because both give slower logic at this size than
# one ABC delay mapping of the whole netlist.
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/lib/synth.tcl
export SYNTH_ARGS = -flatten -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250
ifneq ($(TRACKER_DEPTH),)
export VERILOG_TOP_PARAMS = TRACKER_DEPTH $(TRACKER_DEPTH)
endif
export POST_SYNTH_TCL = $(BLOCK_DIR)/synth_report.tcl

# Floorplan, pins, macros, power grid and placement
include $(BLOCK_DIR)/floorplan.mk

# Clock tree, routing and finishing
include $(BLOCK_DIR)/route.mk
