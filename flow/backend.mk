# Back end of Bismite-TDR: scan stitching, clock trees, routing, fill, GDS and sign-off
# Included after flow/flow.mk, whose build folder, content keys and stage recipe it shares.

BACKEND_SCRIPTS = $(FLOW_SCRIPTS) tools/stage_report.tcl flow/backend.sdc flow/port_buffers.tcl
SIGNOFF_CONFIG ?= signoff/bismite_tdr.toml
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_JOBS ?= 8
# A whole run writes its figures to runs/signoff.csv; SIGNOFF_RECORD= leaves the file alone.
SIGNOFF_RECORD ?= --record
export ECO_ROUNDS ?= 0
export ECO_VT_SWAPS ?= 1
export ECO_ROUTE_KEPT ?= 1
export ECO_ANTENNA_ROUNDS ?= 3
# Margins in ps that the ECO stage's threshold-voltage swaps leave in setup and hold slack at either
# corner. On the routed database of 46df5da, 20 ps of setup took 5 swaps and 8 minutes, and 35 ps
# had not ended its setup swaps after 30 minutes (runs/eco_margins).
export ECO_SETUP_MARGIN ?= 20
export ECO_HOLD_MARGIN ?= 6
export DROUTE_END_ITER ?= 40
export ROUTE_KEEP_VIOLATIONS ?=
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SCAN_FLUSH_BUILD = $(FLOW_BUILD)/scan_flush

.PHONY: stitch cts global-route route eco finish gds layout-image final-timing scan-flush scan-flush-broken signoff
stitch: $(FLOW_BUILD)/4_2_stitch.odb
cts: $(FLOW_BUILD)/5_cts.odb
global-route: $(FLOW_BUILD)/6_1_global_route.odb
route: $(FLOW_BUILD)/6_2_route.odb
eco: $(FLOW_BUILD)/6_3_eco.odb
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
layout-image: $(FLOW_BUILD)/6_final.png

# Scan stitching
$(FLOW_KEYS)/stitch: $(FLOW_BUILD)/4_place.odb flow/stitch.tcl flow/scan_stitch.tcl $(BACKEND_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(call flow_key,$(FLOW_BUILD)/4_place.odb flow/stitch.tcl flow/scan_stitch.tcl $(BACKEND_SCRIPTS) $(FLOW_CONSTRAINTS),)

$(FLOW_BUILD)/4_2_stitch.odb: $(FLOW_KEYS)/stitch
	$(call FLOW_STAGE,stitch,4_2_stitch)

# The stitching writes the chain list and the clock tree stage rewrites it in leaf order. A stage's
# other outputs are grouped targets of its rule (&:), so that make reads their times again after the
# stage has run: as plain targets without a recipe they kept the times that make had read before,
# and a GDS older than a new final DEF was taken as up to date.

# Clock trees
$(FLOW_KEYS)/cts: $(FLOW_BUILD)/4_2_stitch.odb flow/cts.tcl flow/scan_reorder.tcl $(BACKEND_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(call flow_key,$(FLOW_BUILD)/4_2_stitch.odb flow/cts.tcl flow/scan_reorder.tcl $(BACKEND_SCRIPTS) $(FLOW_CONSTRAINTS),)

$(FLOW_BUILD)/5_cts.odb $(FLOW_BUILD)/scan_chains.txt &: $(FLOW_KEYS)/cts
	$(call FLOW_STAGE,cts,5_cts)

# Routing
# Global routing with repair, then detailed routing, each a stage of its own.
$(FLOW_KEYS)/global_route: $(FLOW_BUILD)/5_cts.odb flow/route.tcl $(BACKEND_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(call flow_key,$(FLOW_BUILD)/5_cts.odb flow/route.tcl $(BACKEND_SCRIPTS) $(FLOW_CONSTRAINTS),)

$(FLOW_BUILD)/6_1_global_route.odb: $(FLOW_KEYS)/global_route
	$(call FLOW_STAGE,route,6_1_global_route)

$(FLOW_KEYS)/detail_route: $(FLOW_BUILD)/6_1_global_route.odb flow/detail_route.tcl $(FLOW_SCRIPTS) FORCE
	$(call flow_key,$(FLOW_BUILD)/6_1_global_route.odb flow/detail_route.tcl $(FLOW_SCRIPTS),iterations=$(DROUTE_END_ITER) keep=$(ROUTE_KEEP_VIOLATIONS))

$(FLOW_BUILD)/6_2_route.odb: $(FLOW_KEYS)/detail_route
	$(call FLOW_STAGE,detail_route,6_2_route,$(ROUTE_THREADS))

# Timing ECO on the routed database
$(FLOW_KEYS)/eco: $(FLOW_BUILD)/6_2_route.odb flow/eco.tcl flow/vt_swap.tcl $(BACKEND_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(call flow_key,$(FLOW_BUILD)/6_2_route.odb flow/eco.tcl flow/vt_swap.tcl $(BACKEND_SCRIPTS) $(FLOW_CONSTRAINTS),rounds=$(ECO_ROUNDS) vt=$(ECO_VT_SWAPS) kept=$(ECO_ROUTE_KEPT) antenna=$(ECO_ANTENNA_ROUNDS) margins=$(ECO_SETUP_MARGIN)/$(ECO_HOLD_MARGIN) iterations=$(DROUTE_END_ITER) keep=$(ROUTE_KEEP_VIOLATIONS))

$(FLOW_BUILD)/6_3_eco.odb: $(FLOW_KEYS)/eco
	$(call FLOW_STAGE,eco,6_3_eco,$(ROUTE_THREADS))

# Fill and final views
$(FLOW_KEYS)/finish: $(FLOW_BUILD)/6_3_eco.odb flow/finish.tcl $(BACKEND_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(call flow_key,$(FLOW_BUILD)/6_3_eco.odb flow/finish.tcl $(BACKEND_SCRIPTS) $(FLOW_CONSTRAINTS),)

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: $(FLOW_KEYS)/finish
	$(call FLOW_STAGE,finish,6_final)

# GDS
# The layer tech file names its LEFs relative to the DEF's folder; a DEF read from anywhere else
# loses its vias with only a warning. The macro has no layout (GDS_ALLOW_EMPTY). KLayout takes the
# format from the name's ending, so the stream goes to a .partial.gds first.
$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --reference-dir $(FLOW_BUILD) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bismite_tdr \
	    -rd in_def=$(FLOW_BUILD)/6_final.def \
	    -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/6_gds.log
	@if grep -qi 'error\|warning.*via' $(FLOW_LOGS)/6_gds.log; then echo "gds: errors or via warnings in $(FLOW_LOGS)/6_gds.log"; exit 1; fi
	mv $(@:.gds=.partial.gds) $@

$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.gds tools/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$@ -r tools/layout_image.py

# Scan shift simulation
# The final netlist with cell models from the kit's Liberty, the clock gate's and the macro's
# models, in Icarus. scan-flush-broken ties one SI low in a copy of the netlist and must see that
# chain fail while the others pass.
SCAN_FLUSH_SOURCES = tests/scan_flush/scan_flush_tb.sv $(SCAN_FLUSH_BUILD)/cells.v tb/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeregfile_128x64.sv

$(SCAN_FLUSH_BUILD)/cells.v: tests/scan_flush/cell_models.sh
	tests/scan_flush/cell_models.sh $@

$(SCAN_FLUSH_BUILD)/chains.txt: $(FLOW_BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	grep -v '^#' $< | cut -d' ' -f1-4 > $@

$(SCAN_FLUSH_BUILD)/broken.v: $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/scan_chains.txt tests/scan_flush/break_link.py
	python3 tests/scan_flush/break_link.py $< $(FLOW_BUILD)/scan_chains.txt $@ --chain 3 --position 100

$(SCAN_FLUSH_BUILD)/%.vvp: $(SCAN_FLUSH_SOURCES) $(SCAN_FLUSH_BUILD)/chains.txt
	iverilog -g2012 -s scan_flush_tb -o $@ $(SCAN_FLUSH_SOURCES) $(if $(filter final,$*),$(FLOW_BUILD)/6_final.v,$(SCAN_FLUSH_BUILD)/$*.v)

$(SCAN_FLUSH_BUILD)/final.vvp: $(FLOW_BUILD)/6_final.v
$(SCAN_FLUSH_BUILD)/broken.vvp: $(SCAN_FLUSH_BUILD)/broken.v

scan-flush: $(SCAN_FLUSH_BUILD)/final.vvp
	set -o pipefail; vvp -n $< +chains=$(SCAN_FLUSH_BUILD)/chains.txt | tee $(FLOW_LOGS)/scan_flush.log
	grep -q '^scan flush: PASS' $(FLOW_LOGS)/scan_flush.log

scan-flush-broken: $(SCAN_FLUSH_BUILD)/broken.vvp
	set -o pipefail; vvp -n $< +chains=$(SCAN_FLUSH_BUILD)/chains.txt | tee $(FLOW_LOGS)/scan_flush_broken.log
	@if grep -q '^scan flush: PASS' $(FLOW_LOGS)/scan_flush_broken.log || \
	    ! grep -q '^scan flush: chain 3, .* [1-9][0-9]* wrong' $(FLOW_LOGS)/scan_flush_broken.log; then \
	    echo "scan flush missed the cut link in chain 3"; exit 1; \
	fi
	@echo "scan flush fails on the cut link in chain 3 as it should"

# Sign-off
# Every stage from synthesis, then the sign-off command and the project's own checks (scan flush,
# floorplan, SLVT share, IR at 1.25 times peak, four-state reset). All of them run whatever the
# others give, and the target fails if any of them fails.
signoff: $(SIGNOFF_VIEWS) $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory -k scan-flush floorplan-check own-checks \
	    OWN_FLOW_BUILD=$(FLOW_BUILD) OWN_SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL (see the lines above)"; fi; \
	exit $$status

# Routed timing in each sign-off mode
final-timing: $(FLOW_BUILD)/6_final.odb
	@set -o pipefail; for mode in $(FLOW_MODES); do \
	    REPORT_MODE=$$mode FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	    $(OPENROAD_RUN) flow/final_timing.tcl 2>&1 | tee $(FLOW_LOGS)/6_final_$$mode.log | grep -A3 "^6_final" || exit 1; \
	done
