# Stage margin table and its checks

PYTHON_EXE ?= python3
MARGIN_FILE = flow/$(BLOCK)/stage_margins.csv
MARGIN_GOOD = tests/cases/margin_good
MARGIN_MISS = tests/cases/margin_miss
MARGIN_WORK = build/margin_cases
MARGIN_TABLE = $(PYTHON_EXE) scripts/stage_margin.py --count 10 --out $(MARGIN_WORK)/table.csv
SLACK_TABLE = $(PYTHON_EXE) scripts/stage_slack.py --count 10 --run case --out $(MARGIN_WORK)/slack.csv

.PHONY: stage-margin margin-cases margin-good-case margin-miss-case margin-input-cases

# Hold the block's own stage reports to the committed margins
stage-margin:
	$(PYTHON_EXE) scripts/stage_margin.py --margins $(MARGIN_FILE) --run "make at $$(git rev-parse --short HEAD)" \
	  $(REPORTS) --out build/signoff/stage_margin.csv

margin-cases: margin-good-case margin-miss-case margin-input-cases margin-paths-cases fanout-slew-cases
	@echo "margin cases: pass"

# Pass on tables that meet the target
margin-good-case:
	@mkdir -p $(MARGIN_WORK)
	$(MARGIN_TABLE) --margins $(MARGIN_GOOD)/stage_margins.csv --run good $(MARGIN_GOOD)
	$(SLACK_TABLE) --reports $(MARGIN_GOOD)
	@echo "margin cases: good case passes"

# Fail where the tree stage predicts only 8 of 10 endpoints
margin-miss-case:
	@mkdir -p $(MARGIN_WORK)
	$(call expect_failure,miss cts: 80.0% within 40 ps,$(MARGIN_TABLE) --margins $(MARGIN_MISS)/stage_margins.csv \
	  --run miss $(MARGIN_MISS))

# Fail on inputs that cannot be read whole, each made from the good case
margin-input-cases:
	@rm -rf $(MARGIN_WORK)/dropped $(MARGIN_WORK)/unparsed $(MARGIN_WORK)/missing
	@mkdir -p $(MARGIN_WORK)
	@cp -r $(MARGIN_GOOD) $(MARGIN_WORK)/dropped
	@sed -i '/^head_data\[298\]/d' $(MARGIN_WORK)/dropped/4_cts_endpoint_slack.tsv
	$(call expect_failure,lacks 1 of the worst 10,$(MARGIN_TABLE) --margins $(MARGIN_GOOD)/stage_margins.csv \
	  --run dropped $(MARGIN_WORK)/dropped)
	$(call expect_failure,cts lacks 1 of the worst 10,$(SLACK_TABLE) --reports $(MARGIN_WORK)/dropped)
	@cp -r $(MARGIN_GOOD) $(MARGIN_WORK)/unparsed
	@sed -i 's/\t14\.0$$/\tfourteen/' $(MARGIN_WORK)/unparsed/5_1_grt_endpoint_slack.tsv
	$(call expect_failure,is not an endpoint and a slack,$(MARGIN_TABLE) --margins $(MARGIN_GOOD)/stage_margins.csv \
	  --run unparsed $(MARGIN_WORK)/unparsed)
	@cp -r $(MARGIN_GOOD) $(MARGIN_WORK)/missing
	@rm $(MARGIN_WORK)/missing/3_place_endpoint_slack.tsv
	$(call expect_failure,missing $(MARGIN_WORK)/missing/3_place,$(MARGIN_TABLE) \
	  --margins $(MARGIN_GOOD)/stage_margins.csv --run missing $(MARGIN_WORK)/missing)
	@grep -v '^grt' $(MARGIN_GOOD)/stage_margins.csv > $(MARGIN_WORK)/two_margins.csv
	$(call expect_failure,must give exactly the stages,$(MARGIN_TABLE) --margins $(MARGIN_WORK)/two_margins.csv \
	  --run good $(MARGIN_GOOD))
	$(call expect_failure,fewer than 20,$(MARGIN_TABLE) --margins $(MARGIN_GOOD)/stage_margins.csv --count 20 \
	  --run good $(MARGIN_GOOD))

# Run a check that must stop with status 1 and print the line that names the fault. Python also stops with status 1
# on a crash, so the status alone would not do.
define expect_failure
@echo "margin cases: expect a failure with '$(1)'"
@$(2) > $(MARGIN_WORK)/last.log 2>&1; status=$$?; cat $(MARGIN_WORK)/last.log; \
  if [ $$status -ne 1 ]; then echo "margin cases: FAIL, status $$status instead of 1"; exit 1; fi; \
  grep -qF -- "$(1)" $(MARGIN_WORK)/last.log || { echo "margin cases: FAIL, no line with '$(1)'"; exit 1; }
endef

# The stage margin table's worst endpoints split by where their worst path starts (a register or an input port), on
# a routed build: the worst paths at the final check at SS (flow/lib/margin_paths.tcl), then the share within the
# window by class and stage (scripts/margin_paths.py)
MARGIN_PATHS_COUNT = 200

.PHONY: margin-paths margin-paths-cases
margin-paths: $(RESULTS)/6_final.gds
	$(ORFS) run RESULTS_ODB=$(FINAL_DB) SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(FINAL_SPEF) CORNERS=slow \
	  MARGIN_PATHS_COUNT=$(MARGIN_PATHS_COUNT) RUN_SCRIPT=$(CURDIR)/flow/lib/margin_paths.tcl \
	  RUN_LOG_NAME_STEM=margin_paths
	@grep -q "^margin paths: $(MARGIN_PATHS_COUNT) paths written" $(LOGS)/margin_paths.log
	$(PYTHON_EXE) scripts/margin_paths.py --margins $(MARGIN_FILE) --reports $(REPORTS) \
	  --paths $(REPORTS)/6_final_worst_paths.tsv --count $(MARGIN_PATHS_COUNT) \
	  --run "make at $$(git rev-parse --short HEAD)" --out build/signoff/margin_paths.csv

# The breakdown on the good case, and on paths that cannot be read whole
MARGIN_PATHS = $(PYTHON_EXE) scripts/margin_paths.py --count 10 --out $(MARGIN_WORK)/paths.csv \
  --margins $(MARGIN_GOOD)/stage_margins.csv --reports $(MARGIN_GOOD) --run case
margin-paths-cases:
	@mkdir -p $(MARGIN_WORK)
	$(MARGIN_PATHS) --paths $(MARGIN_GOOD)/6_final_worst_paths.tsv
	@sed 's/\t288\.7\t/\tlate\t/' $(MARGIN_GOOD)/6_final_worst_paths.tsv > $(MARGIN_WORK)/paths_unparsed.tsv
	$(call expect_failure,paths_unparsed.tsv:4 is not an endpoint,$(MARGIN_PATHS) \
	  --paths $(MARGIN_WORK)/paths_unparsed.tsv)
	@sed '/^head_data\[274\]/d' $(MARGIN_GOOD)/6_final_worst_paths.tsv > $(MARGIN_WORK)/paths_dropped.tsv
	$(call expect_failure,lacks 1 of the worst 10,$(MARGIN_PATHS) --paths $(MARGIN_WORK)/paths_dropped.tsv)
	@sed 's/\t281\.0\t/\t\t/' $(MARGIN_GOOD)/6_final_worst_paths.tsv > $(MARGIN_WORK)/paths_nolaunch.tsv
	$(call expect_failure,paths_nolaunch.tsv:6 is not an endpoint,$(MARGIN_PATHS) \
	  --paths $(MARGIN_WORK)/paths_nolaunch.tsv)
	@echo "margin paths cases: pass"

# The fan-out table on a routed build: the worst slew at the loads of every net of more than 16 loads, with the
# placement estimate on the placed block and with the extraction on the finished block, by band of fan-out
# (flow/lib/fanout_slew.tcl, scripts/fanout_slew.py)
FANOUT_SLEW = $(PYTHON_EXE) scripts/fanout_slew.py
FANOUT_CASES = tests/cases/fanout_slew

.PHONY: fanout-slew fanout-slew-cases
fanout-slew: $(RESULTS)/6_final.gds
	$(ORFS) run RESULTS_ODB=$(PLACED_DB) SDC_FILE=$(FUNC_SDC) CORNERS=slow FANOUT_SLEW_STAGE=3_place \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/fanout_slew.tcl RUN_LOG_NAME_STEM=fanout_slew_place
	@grep -q "^fanout slew: [0-9]* nets written" $(LOGS)/fanout_slew_place.log
	$(ORFS) run RESULTS_ODB=$(FINAL_DB) SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(FINAL_SPEF) CORNERS=slow \
	  FANOUT_SLEW_STAGE=6_final RUN_SCRIPT=$(CURDIR)/flow/lib/fanout_slew.tcl RUN_LOG_NAME_STEM=fanout_slew_final
	@grep -q "^fanout slew: [0-9]* nets written" $(LOGS)/fanout_slew_final.log
	@mkdir -p build/signoff
	$(FANOUT_SLEW) --placed $(REPORTS)/3_place_fanout_slew.tsv --final $(REPORTS)/6_final_fanout_slew.tsv \
	  --run "make at $$(git rev-parse --short HEAD)" --out build/signoff/fanout_slew.csv

# The table on a small case, and on tables that cannot be read or have no net in common
fanout-slew-cases:
	@mkdir -p $(MARGIN_WORK)
	$(FANOUT_SLEW) --placed $(FANOUT_CASES)/3_place_fanout_slew.tsv --final $(FANOUT_CASES)/6_final_fanout_slew.tsv \
	  --run case --out $(MARGIN_WORK)/fanout.csv
	@grep -q '^case,17-31,2,6.0,10.0,1.06$$' $(MARGIN_WORK)/fanout.csv || \
	  { echo "fanout slew cases: FAIL, the 17 to 31 band is not 2 nets with a median rise of 6.0 ps"; exit 1; }
	@sed 's/\t150\.0$$/\tslow/' $(FANOUT_CASES)/6_final_fanout_slew.tsv > $(MARGIN_WORK)/fanout_unparsed.tsv
	$(call expect_failure,fanout_unparsed.tsv:4 is not a net,$(FANOUT_SLEW) \
	  --placed $(FANOUT_CASES)/3_place_fanout_slew.tsv --final $(MARGIN_WORK)/fanout_unparsed.tsv \
	  --run case --out $(MARGIN_WORK)/fanout.csv)
	@sed 's/^net_/other_/' $(FANOUT_CASES)/6_final_fanout_slew.tsv > $(MARGIN_WORK)/fanout_other.tsv
	$(call expect_failure,no net of more than 16 loads is in both,$(FANOUT_SLEW) \
	  --placed $(FANOUT_CASES)/3_place_fanout_slew.tsv --final $(MARGIN_WORK)/fanout_other.tsv \
	  --run case --out $(MARGIN_WORK)/fanout.csv)
	$(call expect_failure,cannot read $(MARGIN_WORK)/none.tsv,$(FANOUT_SLEW) \
	  --placed $(MARGIN_WORK)/none.tsv --final $(FANOUT_CASES)/6_final_fanout_slew.tsv \
	  --run case --out $(MARGIN_WORK)/fanout.csv)
	@echo "fanout slew cases: pass"
