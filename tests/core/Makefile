# Smoke bench of the control core, a development aid (run from anywhere)
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD := $(ROOT)/build/core
SOURCES := $(ROOT)/rtl/tdr_pkg.sv $(filter-out $(ROOT)/rtl/tdr_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)) \
           $(wildcard $(ROOT)/rtl/models/*.sv) $(wildcard $(ROOT)/tb/models/*.sv)
TESTS := latency random full bank_pattern errors timeout same_edge
THREADS ?= 4

build: $(BUILD)/obj/Vcore_tb

all: $(addprefix run-,$(TESTS)) run-stalls run-random-errors

$(BUILD)/obj/Vcore_tb: $(SOURCES) $(ROOT)/tests/core/core_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module core_tb -Mdir $(BUILD)/obj $(SOURCES) $(ROOT)/tests/core/core_tb.sv > $(BUILD)/build.log 2>&1

run-%: $(BUILD)/obj/Vcore_tb
	cd $(ROOT) && $(BUILD)/obj/Vcore_tb +test=$* | tee $(BUILD)/$*.log | grep -E "CORE|FIGURE|core |Assert|Error"
	grep -q "CORE PASS" $(BUILD)/$*.log

run-stalls: $(BUILD)/obj/Vcore_tb
	cd $(ROOT) && $(BUILD)/obj/Vcore_tb +test=random +stalls | tee $(BUILD)/stalls.log | grep -E "CORE|FIGURE|core |Assert|Error"
	grep -q "CORE PASS" $(BUILD)/stalls.log



run-random-errors: $(BUILD)/obj/Vcore_tb
	cd $(ROOT) && $(BUILD)/obj/Vcore_tb +test=random +stalls +errors | tee $(BUILD)/random_errors.log | grep -E "CORE|FIGURE|core |Assert|Error"
	grep -q "CORE PASS" $(BUILD)/random_errors.log
.PHONY: all build
