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

margin-cases: margin-good-case margin-miss-case margin-input-cases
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
