# Physical flow of Bismite-TDR: ORFS synthesis, then our own stages in OpenROAD

# LANES=8 builds a trial with that lane count under build/flow/lanes8.
FLOW_THREADS := 8
# Detailed routing and the ECO's routing run alone (two routers at once need more memory than the
# machine's 47 GB), so they take 14 threads and leave one core free. Each stage's thread count is
# fixed, since the router's result depends on it.
ROUTE_THREADS := 14
FLOW_BUILD ?= build/flow$(if $(LANES),/lanes$(LANES))
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_KEYS = $(FLOW_BUILD)/keys
FLOW_SCRIPTS = flow/common.tcl flow/targets.tcl flow/scan_swap.tcl
FLOW_CONSTRAINTS = $(wildcard constraints/*.sdc)
# Fixed addresses and environment
# Each OpenROAD run goes through flow/openroad_fixed.sh, which turns address-space layout
# randomization off, gives OpenROAD only the variables that the project's scripts read, and runs it
# with the checkout and the build folder mounted at fixed paths, since the clock tree stage's
# database followed the addresses, the environment and both paths (runs/fixed_addresses.rst).
OPENROAD_RUN = flow/openroad_fixed.sh -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_RUN_THREADS = flow/openroad_fixed.sh -no_init -no_splash -threads $(1) -exit
FLOW_MODES = func scan_shift scan_capture

# Sources
# design.json lists the RTL; without it the package comes first, then the rest of rtl/.
FLOW_SOURCES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/tdr_pkg.sv $(filter-out rtl/tdr_pkg.sv,$(wildcard rtl/*.sv)))
FLOW_PACKAGE = $(filter %/tdr_pkg.sv,$(FLOW_SOURCES))
ifneq ($(LANES),)
FLOW_SYNTH_SOURCES = $(patsubst $(FLOW_PACKAGE),$(FLOW_BUILD)/rtl/tdr_pkg.sv,$(FLOW_SOURCES))
else
FLOW_SYNTH_SOURCES = $(FLOW_SOURCES)
endif

# The platform resets DONT_USE_CELLS, so ours goes on ORFS's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD))/orfs NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(abspath $(FLOW_SYNTH_SOURCES))" MACRO_LIB=$(abspath $(FLOW_BUILD))/views/fakeregfile_128x64.lib \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOW_ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/bismite_tdr/base
FLOW_ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/bismite_tdr/base

# Content keys
# A key file is rewritten only when the hash of its inputs and settings changes, so a stage reruns
# on a changed file content and never on a bare change of date.
define flow_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: synth floorplan pdn place place-timing flow-ci $(CI_CHECKS) floorplan-check floorplan-check-cases flow-clean FORCE
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

# Staging macro Liberty without power groups
$(FLOW_BUILD)/views/fakeregfile_128x64.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib flow/strip_liberty_power.py
	@mkdir -p $(@D)
	python3 flow/strip_liberty_power.py $< $@

# Package with another lane count
$(FLOW_BUILD)/rtl/tdr_pkg.sv: $(FLOW_PACKAGE) FORCE
	@mkdir -p $(@D)
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$(LANES);/' $< > $@.new
	grep -q 'localparam int LANES = $(LANES);' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(FLOW_KEYS)/synth: $(FLOW_SYNTH_SOURCES) flow/config.mk $(FLOW_BUILD)/views/fakeregfile_128x64.lib FORCE
	$(call flow_key,$(FLOW_SYNTH_SOURCES) flow/config.mk $(FLOW_BUILD)/views/fakeregfile_128x64.lib,$(FLOW_DONT_USE) $(FLOW_SYNTH_SOURCES))

$(FLOW_BUILD)/1_synth.v: $(FLOW_KEYS)/synth
	@mkdir -p $(FLOW_LOGS)
	rm -rf $(FLOW_BUILD)/orfs
	set -o pipefail; $(FLOW_ORFS) $(abspath $(FLOW_ORFS_RESULTS))/1_2_yosys.v 2>&1 | tee $(FLOW_LOGS)/1_synth.log
	cp $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

# Our own stages
# Each saves its database under $(FLOW_BUILD) and its log under $(FLOW_LOGS).
FLOW_STAGE = @set -o pipefail; mkdir -p $(FLOW_LOGS) && FLOW_BUILD=$(FLOW_BUILD) SCAN_STITCH_TCL=$(SCAN_STITCH_TCL) \
	FLOW_QUICK_PLACE=$(FLOW_QUICK_PLACE) \
	$(call OPENROAD_RUN_THREADS,$(or $(3),$(FLOW_THREADS))) flow/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(2).log

$(FLOW_KEYS)/floorplan: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SCRIPTS) FORCE
	$(call flow_key,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SCRIPTS),)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_KEYS)/floorplan
	$(call FLOW_STAGE,floorplan,2_floorplan)

$(FLOW_KEYS)/pdn: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS) FORCE
	$(call flow_key,$(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS),)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_KEYS)/pdn
	$(call FLOW_STAGE,pdn,3_pdn)

$(FLOW_KEYS)/global_place: $(FLOW_BUILD)/3_pdn.odb flow/global_place.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(SCAN_STITCH_TCL) FORCE
	$(call flow_key,$(FLOW_BUILD)/3_pdn.odb flow/global_place.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(SCAN_STITCH_TCL),$(SCAN_STITCH_TCL) quick=$(FLOW_QUICK_PLACE))

$(FLOW_BUILD)/4_1_global_place.odb: $(FLOW_KEYS)/global_place
	$(call FLOW_STAGE,global_place,4_1_global_place)

$(FLOW_KEYS)/place: $(FLOW_BUILD)/4_1_global_place.odb flow/place.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(call flow_key,$(FLOW_BUILD)/4_1_global_place.odb flow/place.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS),)

$(FLOW_BUILD)/4_place.odb: $(FLOW_KEYS)/place
	$(call FLOW_STAGE,place,4_place)

# Timing of the placed design in each sign-off mode
place-timing: $(FLOW_BUILD)/4_place.odb
	@set -o pipefail; for mode in $(FLOW_MODES); do \
	    REPORT_STAGE=4_place REPORT_MODE=$$mode FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	    $(OPENROAD_RUN) flow/report_timing.tcl 2>&1 | tee $(FLOW_LOGS)/4_place_$$mode.log | grep "^4_place" || exit 1; \
	done

# CI: through global placement, then the checks
# The flow's SDC with the placement, macro and supply checks, each mode's SDC on its own (the three
# side by side, one thread each) and the floorplan check. They read the same database and run side
# by side under make -j.
CI_CHECKS = ci-check-flow ci-check-modes ci-floorplan-check
flow-ci: $(CI_CHECKS)

ci-check-flow: $(FLOW_BUILD)/4_1_global_place.odb
	$(call FLOW_STAGE,ci_check,ci_check)

ci-check-modes: $(FLOW_BUILD)/4_1_global_place.odb
	@mkdir -p $(FLOW_LOGS); status=0; for mode in $(FLOW_MODES); do \
	    CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	    flow/openroad_fixed.sh -no_init -no_splash -threads 1 -exit flow/ci_check.tcl > $(FLOW_LOGS)/ci_check_$$mode.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(foreach mode,$(FLOW_MODES),$(FLOW_LOGS)/ci_check_$(mode).log) | grep -E "^(FAIL|note|[a-z_]+\.sdc:)"; \
	exit $$status

ci-floorplan-check: $(FLOW_BUILD)/4_1_global_place.odb
	$(MAKE) --no-print-directory floorplan-check PLACED_DB=$(abspath $(FLOW_BUILD))/4_1_global_place.odb

# Floorplan and scan targets
# floorplan-check-cases shows the check passing on a correct pin excerpt and failing on a wrong one.
floorplan-check: $(FLOW_BUILD)/2_floorplan.odb $(if $(PLACED_DB),,$(FLOW_BUILD)/4_place.odb)
	@set -o pipefail; for database in $(abspath $(FLOW_BUILD))/2_floorplan.odb $(or $(PLACED_DB),$(abspath $(FLOW_BUILD))/4_place.odb); do \
	    CHECK_DB=$$database $(OPENROAD_RUN) tests/floorplan_check/check.tcl 2>&1 | tee $(FLOW_LOGS)/floorplan_check_$$(basename $$database .odb).log || exit 1; \
	done

floorplan-check-cases:
	CHECK_DEF=tests/cases/pins_on_their_edges.def $(OPENROAD_RUN) tests/floorplan_check/check.tcl
	@output=$$(CHECK_DEF=tests/cases/pin_on_wrong_edge.def $(OPENROAD_RUN) tests/floorplan_check/check.tcl 2>&1); \
	echo "$$output"; \
	if echo "$$output" | grep -q 'FAIL pins: tex_valid on the west edge, expected south'; then \
	    echo "floorplan check fails on pin_on_wrong_edge.def as it should"; \
	else \
	    echo "floorplan check missed the wrong edge in pin_on_wrong_edge.def"; exit 1; \
	fi

flow-clean:
	rm -rf $(FLOW_BUILD)

# Hand-off views of the final database
# Each corner's Liberty model comes from a session of its own, in each sign-off mode. The constraints
# are the sign-off run's own for each mode and corner: its sessions pick the registers that the port
# budgets count from one corner at a time, and a flow session with both corners loaded picked others
# (runs/handoff_views.rst).
HANDOFF_MODES = func scan_shift scan_capture
HANDOFF_MODEL = $(FLOW_BUILD)/handoff/bismite_tdr$(if $(filter-out func,$(1)),_$(1))_$(2).lib
.PHONY: handoff
handoff: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
	rm -rf $(FLOW_BUILD)/handoff
	$(call FLOW_STAGE,handoff,handoff)
	@for mode in $(HANDOFF_MODES); do for corner in SS TT FF; do \
	    sdc=$(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc; \
	    test -f $$sdc || { echo "handoff: no $$sdc (make signoff writes it)"; exit 1; }; \
	    { echo "# Bismite-TDR, $$mode mode, $$corner corner: the constraints as the sign-off run read them (ns, fF)."; \
	      echo "# Copied by make handoff from that run's effective.sdc."; \
	      cat $$sdc; } > $(FLOW_BUILD)/handoff/bismite_tdr_$${mode}_$$corner.sdc; \
	done; done
	@set -o pipefail; for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	    $(OPENROAD_RUN) flow/handoff.tcl 2>&1 | tee $(FLOW_LOGS)/handoff_$${mode}_$$corner.log || exit 1; \
	done; done
	cp $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/handoff/bismite_tdr.gds
	cp $(FLOW_BUILD)/bumps.txt $(FLOW_BUILD)/handoff/bismite_tdr.bumps.txt
	cp $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/handoff/bismite_tdr.scan_chains.txt
	$(PYTHON_EXE) tools/notch_clear.py $(FLOW_BUILD)/handoff/bismite_tdr.gds $(FLOW_BUILD)/handoff/bismite_tdr.outline.txt
	python3 tools/liberty_arcs.py $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(call HANDOFF_MODEL,$(mode),$(corner)))) \
	    | tee $(FLOW_BUILD)/handoff/bismite_tdr.arcs.txt
	$(MAKE) --no-print-directory handoff-check

# The timing models against the block's flat timing at its own port budgets, one corner and mode a
# session. A top that reads the models and sets the block's derates on them must keep these margins
# at the block's pins (tools/model_compare.py). The resets' bound of one core period, which ignores
# clock latency, is not carried by a model.
HANDOFF_SETUP_MARGIN = 35
HANDOFF_HOLD_MARGIN = 40
.PHONY: handoff-check
handoff-check:
	python3 tools/model_top.py $(FLOW_BUILD)/handoff/bismite_tdr.v $(FLOW_BUILD)/handoff/bismite_tdr_top.v
	@set -o pipefail; for mode in $(HANDOFF_MODES); do for corner in slow fast; do for check in flat model; do \
	    log=$(FLOW_LOGS)/handoff_check_$${check}_$${mode}_$$corner.log; \
	    HANDOFF_CHECK=$$check HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	    $(OPENROAD_RUN) flow/handoff_check.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done; done; done
	@set -o pipefail; python3 tools/model_compare.py --setup-margin $(HANDOFF_SETUP_MARGIN) --hold-margin $(HANDOFF_HOLD_MARGIN) \
	    --not-carried rst_n --not-carried axi_rst_n \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(FLOW_BUILD)/handoff/check_flat_$(mode)_$(corner).txt $(FLOW_BUILD)/handoff/check_model_$(mode)_$(corner).txt)) \
	    | tee $(FLOW_BUILD)/handoff/bismite_tdr.model_check.txt
