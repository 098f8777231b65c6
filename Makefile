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

-include model/model.mk
-include model/murphi/murphi.mk
-include tb/bench.mk
-include flow/flow.mk

# Sign-off command, checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out build/signoff/function

# Early sign-off of the database that CI places
signoff-early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_1_global_place.odb --out build/signoff/early

# CI
# The function checks and the flow run side by side, then the early sign-off of the placed database.
ci:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory floorplan-check-cases
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-function signoff-early

.PHONY: help signoff-function signoff-early ci
