# Reference model targets, included from the top-level Makefile

MODEL_PYTHON ?= python3
MODEL_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

.PHONY: model-test vectors traffic

model-test:
	cd $(MODEL_REPO) && $(MODEL_PYTHON) -m unittest discover -s model/tests -t . -v

vectors:
	cd $(MODEL_REPO) && $(MODEL_PYTHON) -m model.vectors tests/cases/etc2_vectors.hex

traffic:
	cd $(MODEL_REPO) && $(MODEL_PYTHON) -m model.traffic
