# Scan shift simulation

NETLIST ?= $(RESULTS)/6_final.v
FLOW_HOME ?= /opt/orfs/flow
SCAN_PYTHON ?= python3
SCAN_SIMULATOR ?= icarus
SCAN_OUT ?= build/scan_shift
SCAN_EXPECTED ?=
SCAN_ARGS = --simulator $(SCAN_SIMULATOR) --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --threads 4

.PHONY: scan-shift scan-shift-cases

# Shift patterns through every chain of the netlist
scan-shift:
	$(SCAN_PYTHON) scripts/scan_shift.py $(NETLIST) $(SCAN_ARGS) --out $(SCAN_OUT) \
	  $(if $(SCAN_EXPECTED),--expected $(SCAN_EXPECTED))

# Run the small good and broken netlists
scan-shift-cases:
	$(SCAN_PYTHON) scripts/scan_shift.py --cases $(SCAN_ARGS) --out $(SCAN_OUT)/cases
