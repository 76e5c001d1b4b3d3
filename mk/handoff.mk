# Hand-off views

HANDOFF = $(CURDIR)/build/handoff/$(BLOCK)
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
VIEWS = $(CURDIR)/views

.PHONY: handoff

# Write GDS, netlist, SPEF and SDC of the routed block, its LEF abstract and one Liberty view a corner.
# Each corner's timing view is written in a session of its own (handoff_view.tcl), from the block's SDC without
# driving cells and output loads. The timing groups of each pin are then put in a fixed order (liberty_order.py).
handoff: $(RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	rm -f $(RESULTS)/$(BLOCK).lef $(foreach c,$(HANDOFF_CORNERS),$(RESULTS)/$(BLOCK)_$(c).lib)
	grep -v -e '^set_driving_cell ' -e '^set_load ' $(RESULTS)/6_final.sdc > $(RESULTS)/6_final_views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  lef=0; [ "$$corner" = "$(firstword $(HANDOFF_CORNERS))" ] && lef=1; \
	  $(ORFS) run CORNERS=$$corner HANDOFF_LEF=$$lef RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_view.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$corner > /dev/null; \
	  grep -q "^handoff view: $$corner done" $(LOGS)/handoff_$$corner.log || \
	    { echo "handoff: the $$corner view did not finish, see $(LOGS)/handoff_$$corner.log"; exit 1; }; \
	  $(PYTHON_EXE) flow/lib/liberty_order.py $(RESULTS)/$(BLOCK)_$$corner.lib || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(BLOCK).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(BLOCK).v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(BLOCK).spef
	@for mode in $(HANDOFF_MODES); do \
	  cp $(CURDIR)/constraints/$$mode.sdc $(RESULTS)/6_final_$${mode}_input.sdc; \
	  $(ORFS) run HANDOFF_SDC_INPUT=6_final_$${mode}_input.sdc HANDOFF_SDC_OUTPUT=$(BLOCK)_$$mode.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode > /dev/null; \
	  grep -q "^handoff sdc: $(BLOCK)_$$mode.sdc done" $(LOGS)/handoff_sdc_$$mode.log || \
	    { echo "handoff: the $$mode SDC did not finish, see $(LOGS)/handoff_sdc_$$mode.log"; exit 1; }; \
	  cp $(RESULTS)/$(BLOCK)_$$mode.sdc $(HANDOFF)/; \
	done
	cp $(RESULTS)/$(BLOCK).lef $(HANDOFF)/$(BLOCK).lef
	cp $(foreach c,$(HANDOFF_CORNERS),$(RESULTS)/$(BLOCK)_$(c).lib) $(HANDOFF)/
	@ls -l $(HANDOFF)

# Copy the views that integration reads into views/, to be committed; sign-off compares them with a new build
.PHONY: handoff-views
handoff-views:
	@test -f $(HANDOFF)/$(BLOCK).lef || { echo "handoff-views: run make handoff first"; exit 1; }
	mkdir -p $(VIEWS)
	cp $(HANDOFF)/$(BLOCK).lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(BLOCK)_$(c).lib) \
	  $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/$(BLOCK)_$(m).sdc) $(VIEWS)/
