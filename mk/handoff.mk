# Hand-off views

HANDOFF = $(CURDIR)/build/handoff/$(BLOCK)
HANDOFF_CORNERS = slow fast

.PHONY: handoff

# Write GDS, netlist, SPEF and SDC of the routed block, its LEF abstract and one Liberty view a corner.
# Each corner's timing view is written in a session of its own (handoff_view.tcl), from the block's SDC without
# driving cells and output loads.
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
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(BLOCK).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(BLOCK).v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(BLOCK).spef
	cp $(RESULTS)/6_final.sdc $(HANDOFF)/$(BLOCK).sdc
	cp $(RESULTS)/$(BLOCK).lef $(HANDOFF)/$(BLOCK).lef
	cp $(foreach c,$(HANDOFF_CORNERS),$(RESULTS)/$(BLOCK)_$(c).lib) $(HANDOFF)/
	@ls -l $(HANDOFF)
