# Bismite-TDR build and check targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/bismite_tdr.toml

help:
	@echo "make ci         the checks that CI runs (bench, mutants, flow through placement, early sign-off)"
	@echo "make bench      the top-level testbench on the RTL"
	@echo "make model      the Murphi models (needs rumur, outside CI)"
	@echo "make model-test the reference model's own tests"
	@echo "make place      synthesis, floorplan and placement"
	@echo "make signoff    every stage from a clean checkout, then the sign-off command"
	@echo "make handoff    the hand-off views of the final database, the notch check and the model check"

-include model/model.mk
-include model/murphi/murphi.mk
-include tb/bench.mk

# Run-time view of the macro for the sign-off command, without its power groups. It stands
# ahead of the included makefiles, whose rules name it as a prerequisite.
SIGNOFF_VIEWS = build/views/fakeregfile_128x64.lib
-include flow/flow.mk
-include flow/backend.mk
-include tests/x_reset/x_reset.mk
-include tests/own_checks.mk

# Its recipe
build/views/fakeregfile_128x64.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib flow/strip_liberty_power.py
	@mkdir -p $(@D)
	python3 flow/strip_liberty_power.py $< $@

# Sign-off command, checks that need only the sources (coverage joins at RTL freeze); the planted
# faults of tests/faults need only the bench
signoff-function: $(SIGNOFF_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j 4 --out build/signoff/function

# CI's flow through global placement, in a folder of its own, placed without the timing and
# routability passes; then the flow's checks and the early sign-off of that database, side by side
CI_FLOW_BUILD = build/ci
signoff-early: $(SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory flow-ci ci-early FLOW_BUILD=$(CI_FLOW_BUILD) FLOW_QUICK_PLACE=1

ci-early: $(FLOW_BUILD)/4_1_global_place.odb $(SIGNOFF_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_1_global_place.odb --out build/signoff/early

# CI
# The function checks and the flow run side by side; once the flow has placed the design, its checks
# and the early sign-off share make's job slots.
ci:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory vt-share-case ir-scaled-case model-check-cases floorplan-check-cases
	$(MAKE) --no-print-directory -j 6 --output-sync=target signoff-function signoff-early

.PHONY: help signoff-function signoff-early ci-early ci
