# ORFS synthesis settings of Bismite-TDR (run through flow.mk)
export DESIGN_NAME = bismite_tdr
export DESIGN_NICKNAME = bismite_tdr
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Sources and constraints
# flow.mk passes VERILOG_FILES and MACRO_LIB; the defaults serve a bare ORFS call.
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937

# Staging macro
export MACRO_LIB ?= $(PROJECT_ROOT)/build/flow/views/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Mapping for a 937 ps clock
# Synthesis maps at the slow corner. Flops take the first Vt (LVT), and the stock full-adder map is
# left out because its FAx1 and HAxp5 cells are slow at this clock.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL = 0
