# Sign-off targets

FINAL_DB = $(RESULTS)/6_final.odb
FINAL_SPEF = $(RESULTS)/6_final.spef
FINAL_NETLIST = $(RESULTS)/6_final.v
SIGNOFF_OUT = $(CURDIR)/build/signoff/$(BLOCK)

.PHONY: signoff signoff-checks final-check final-floorplan

# Rebuild the block from the committed files to GDS, then run the sign-off and the block's own checks
signoff:
	$(MAKE) clean-flow
	$(MAKE) final
	$(MAKE) signoff-checks

signoff-checks: $(RESULTS)/6_final.gds
	bash scripts/signoff.sh

# The block's macro clock pins, each of which the clock check must find: the architecture's ten SRAM macros
BLOCK_MACROS = 10

# Clock insertion and skew with the macros, and the SLVT share, on the routed block at SS
final-check: $(RESULTS)/6_final.gds
	$(ORFS) run RESULTS_ODB=$(FINAL_DB) SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(FINAL_SPEF) CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/final_check.tcl RUN_LOG_NAME_STEM=final_check
	@grep -q "^final: block targets pass" $(LOGS)/final_check.log
	python3 scripts/check_clock.py $(REPORTS)/6_final_clock_arrivals.tsv --vars $(VARIABLES) --macros $(BLOCK_MACROS)

# Floorplan and scan targets on the routed block
final-floorplan: $(RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --db $(FINAL_DB) --start $(RESULTS)/2_1_floorplan.odb --vars $(VARIABLES)
