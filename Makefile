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

# sign-off command, checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

.PHONY: help signoff-function
