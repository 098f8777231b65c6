# Unit bench and trial synthesis of the decode lane, a development aid (run from anywhere)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD := $(ROOT)/build/lane
THREADS := 3

LANE_SOURCES = $(ROOT)/rtl/tdr_pkg.sv $(ROOT)/rtl/tdr_decode_lane.sv
BENCH_SOURCES = $(ROOT)/rtl/tdr_clock_gate.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv $(ROOT)/tests/lane/lane_tb.sv
VECTORS ?= $(ROOT)/tests/cases/etc2_vectors.hex

.PHONY: lint sim selftest synth sta sta-resized clean

# Lint for both lane counts
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tdr_decode_lane -GLANE=13 -GLANE_COUNT=16 $(LANE_SOURCES) $(ROOT)/rtl/tdr_clock_gate.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tdr_decode_lane -GLANE=5 -GLANE_COUNT=8 $(LANE_SOURCES) $(ROOT)/rtl/tdr_clock_gate.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv

# Bench with sixteen lanes and with eight
$(BUILD)/obj/Vlane_tb: $(LANE_SOURCES) $(BENCH_SOURCES)
	@mkdir -p $(BUILD)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0' \
		--top-module lane_tb --Mdir $(BUILD)/obj -o Vlane_tb $(LANE_SOURCES) $(BENCH_SOURCES) > $(BUILD)/build.log 2>&1

sim: $(BUILD)/obj/Vlane_tb
	$(BUILD)/obj/Vlane_tb +vectors=$(VECTORS) | tee $(BUILD)/sim.log
	@grep -q "^PASS" $(BUILD)/sim.log

# Bench on a bad vector file
# The last digit of the first vector, part of texel (3, 3), is changed in a copy, and the bench
# must report it.
selftest: $(BUILD)/obj/Vlane_tb
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); k = next(i for i, l in enumerate(lines) if l[:1] not in ("/", "")); lines[k] = lines[k][:160] + "%x" % ((int(lines[k][160], 16) + 1) % 16) + lines[k][161:]; open(sys.argv[2], "w").write("\n".join(lines))' $(VECTORS) $(BUILD)/bad_vectors.hex
	$(BUILD)/obj/Vlane_tb +vectors=$(BUILD)/bad_vectors.hex > $(BUILD)/selftest.log
	grep -q "^ERROR vector 0: lane" $(BUILD)/selftest.log
	grep -q "^FAIL" $(BUILD)/selftest.log
	@echo "selftest: the bench fails on the changed vector"

# Slow-corner libraries
LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBRARY_NAMES = \
	asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
	asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
	asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
	asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
	asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
	asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
	asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
	asap7sc7p5t_OA_RVT_SS_nldm_211120.lib
LIBRARIES = $(addprefix $(BUILD)/lib/,$(LIBRARY_NAMES))
SEQUENTIAL_LIBRARY = $(BUILD)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(LIBRARY_DIR)/$*.lib.gz ]; then gunzip -c $(LIBRARY_DIR)/$*.lib.gz > $@; else cp $(LIBRARY_DIR)/$*.lib $@; fi

# Trial synthesis of one lane
# The mapping follows the project flow, with its speed script, its cells left out and its driver and
# load for ABC.
DONT_USE = -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*
LANE ?= 5
LANE_COUNT ?= 8
SYNTH = $(BUILD)/synth_lanes$(LANE_COUNT)_lane$(LANE)

$(BUILD)/abc.constr:
	@mkdir -p $(@D)
	printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $@

$(SYNTH)/lane_netlist.v: $(LANE_SOURCES) $(ROOT)/rtl/tdr_clock_gate.sv $(LIBRARIES) $(BUILD)/abc.constr
	@mkdir -p $(SYNTH)
	yosys -q -l $(SYNTH)/synth.log -p " \
		read_liberty -lib $(SEQUENTIAL_LIBRARY); \
		read_slang -G LANE=$(LANE) -G LANE_COUNT=$(LANE_COUNT) --top tdr_decode_lane \
			$(ROOT)/rtl/tdr_pkg.sv $(ROOT)/rtl/tdr_clock_gate.sv $(ROOT)/rtl/tdr_decode_lane.sv; \
		synth -flatten -top tdr_decode_lane; \
		dfflibmap -liberty $(SEQUENTIAL_LIBRARY) $(DONT_USE); \
		abc -script $(FLOW_HOME)/scripts/abc_speed.script -D 937 -constr $(BUILD)/abc.constr \
			$(addprefix -liberty ,$(LIBRARIES)) $(DONT_USE); \
		opt_clean -purge; \
		rename -wire; \
		tee -o $(SYNTH)/cells.txt stat $(addprefix -liberty ,$(LIBRARIES)); \
		write_verilog -noattr -noexpr $@"

synth: $(SYNTH)/lane_netlist.v
	@grep -E "cells$$|Chip area" $(SYNTH)/cells.txt

# Stage timing
# The lane inputs come from the staging read register, which also drives the other lanes, so the
# input delay stands for its clock to output delay and the fan-out to every lane. The second run
# sizes and buffers the netlist in OpenROAD first, without wires.
INPUT_DELAY ?= 150

sta: $(SYNTH)/lane_netlist.v
	NETLIST=$(SYNTH)/lane_netlist.v INPUT_DELAY=$(INPUT_DELAY) LIBRARIES="$(LIBRARIES)" \
		sta -no_init -no_splash -exit $(ROOT)/tests/lane/lane_sta.tcl | tee $(SYNTH)/sta.log

sta-resized: $(SYNTH)/lane_netlist.v
	RESIZE=1 NETLIST=$(SYNTH)/lane_netlist.v INPUT_DELAY=$(INPUT_DELAY) LIBRARIES="$(LIBRARIES)" \
		openroad -no_init -no_splash -threads $(THREADS) -exit $(ROOT)/tests/lane/lane_sta.tcl | tee $(SYNTH)/sta_resized.log

clean:
	rm -rf $(BUILD)
