# Knapweed-HA build

.DEFAULT_GOAL := help

-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/check.mk
-include mk/scan.mk
-include mk/signoff.mk
-include mk/handoff.mk
-include mk/rc.mk
-include mk/margin.mk
-include mk/cases.mk

help:
	@echo "targets: ci sim fourstate formal model synth floorplan place cts grt route final ci-flow check-floorplan signoff-early"
	@echo "         signoff signoff-checks final-check final-floorplan scan-shift handoff layout-picture routed-picture clock-picture"
	@echo "         rebuild rc-case rc-case-cut layer-rc layer-rc-fit stage-margin margin-cases own-cases"
.PHONY: help

ci:
	bash scripts/ci.sh
.PHONY: ci
