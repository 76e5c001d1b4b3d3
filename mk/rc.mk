# Layer RC set

PYTHON_EXE ?= python3
LAYER_RC = $(PYTHON_EXE) flow/lib/layer_rc.py
LAYER_RC_SET = flow/tech/asap7_layer_rc.tcl
LAYER_RC_CASE = tests/cases/rc_nets.csv
LAYER_RC_CUT = tests/cases/rc_cut_m3.tcl
LAYER_RC_DIR = $(CURDIR)/build/layer_rc
ROUTED_DB ?= $(RESULTS)/6_final.odb
GLOBAL_DB ?= $(RESULTS)/5_1_grt.odb
LAYER_RC_LABEL ?=

.PHONY: rc-case rc-case-cut layer-rc layer-rc-fit

# Check the committed set on the sample of run 010's nets
rc-case:
	$(LAYER_RC) check --table $(LAYER_RC_CASE) --rc-set $(LAYER_RC_SET) --centring-only

# Check a set with M3 capacitance cut by 30%, which must fail on M3's centring
rc-case-cut:
	@out=$$($(LAYER_RC) check --table $(LAYER_RC_CASE) --rc-set $(LAYER_RC_CUT) --centring-only 2>&1); status=$$?; \
	  echo "$$out"; \
	  expected="^layer rc: FAIL median C error beyond [0-9]+% on (.*, )?M3 -[0-9.]+%"; \
	  if [ $$status -ne 0 ] && echo "$$out" | grep -qE "$$expected"; \
	  then echo "rc-case-cut: pass, the check failed on M3"; \
	  else echo "rc-case-cut: FAIL, the check did not fail on M3 (exit $$status)"; exit 1; fi

# Measure a routed block: its nets extracted, and the global route estimate of the same nets
layer-rc:
	@mkdir -p $(LAYER_RC_DIR)
	$(LAYER_RC) routed --db $(ROUTED_DB) --out $(LAYER_RC_DIR)/nets.csv
	$(LAYER_RC) global --db $(GLOBAL_DB) --rc-set $(LAYER_RC_SET) --out $(LAYER_RC_DIR)/global.csv
	$(LAYER_RC) check --table $(LAYER_RC_DIR)/nets.csv --rc-set $(LAYER_RC_SET) \
	  --global-estimate $(LAYER_RC_DIR)/global.csv

# Fit the set again from the last measured block
layer-rc-fit:
	@test -n "$(LAYER_RC_LABEL)" || { echo "layer-rc-fit: give LAYER_RC_LABEL, the run and database measured"; exit 1; }
	$(LAYER_RC) fit --table $(LAYER_RC_DIR)/nets.csv --label "$(LAYER_RC_LABEL)" --out $(LAYER_RC_SET)
