# Hand-off views

HANDOFF = $(CURDIR)/build/handoff/$(BLOCK)

.PHONY: handoff

# Write GDS, netlist, SPEF and SDC of the routed block, its LEF abstract and one Liberty view a corner.
# Each corner's timing view is written in a session of its own, because with both corners loaded the fast
# view takes the slow clock-to-output and hides hold misses at the level above.
handoff: $(RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(BLOCK).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(BLOCK).v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(BLOCK).spef
	cp $(RESULTS)/6_final.sdc $(HANDOFF)/$(BLOCK).sdc
	cp $(RESULTS)/$(BLOCK).lef $(HANDOFF)/$(BLOCK).lef
	cp $(RESULTS)/$(BLOCK)_slow.lib $(RESULTS)/$(BLOCK)_fast.lib $(HANDOFF)/
	@ls -l $(HANDOFF)
