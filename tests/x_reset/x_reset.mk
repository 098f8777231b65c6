# Four-state reset simulation of the RTL with Icarus, run from the repository root

IVERILOG ?= iverilog
VVP ?= vvp
X_RESET_DIR ?= build/x_reset

X_RESET_RTL = rtl/tdr_pkg.sv $(filter-out rtl/tdr_pkg.sv rtl/tdr_decode_lane.sv,$(sort $(wildcard rtl/*.sv)))
X_RESET_MODELS = $(sort $(wildcard rtl/models/*.sv)) $(sort $(wildcard tb/models/*.sv))
X_RESET_BENCH = tests/x_reset/x_reset_tb.sv

# Icarus 13 reads no array-valued parameter ("sorry: unpacked array parameters are not supported yet"), so the
# lane's three decode tables become constant variables in a build copy. They feed tex_data only.
X_RESET_LANE = $(X_RESET_DIR)/tdr_decode_lane.sv

$(X_RESET_LANE): rtl/tdr_decode_lane.sv tests/x_reset/x_reset.mk
	mkdir -p $(X_RESET_DIR)
	sed -E '/(MODIFIERS|DISTANCES|ALPHA_SIZES) \[/ s/localparam logic/logic/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 3 || { echo "x-reset: the decode tables were not found in $<"; exit 1; }

# Compile and run in directory $(1) with RTL files $(2), leaving the log in $(1)/sim.log
define x_reset_run
	mkdir -p $(1)
	$(IVERILOG) -g2012 -o $(1)/x_reset.vvp -s x_reset_tb $(2) $(X_RESET_MODELS) $(X_RESET_BENCH) > $(1)/compile.log 2>&1 \
		|| { grep -v -e 'sorry: constant selects' -e 'cannot be synthesized' -e 'must have a constant initial' $(1)/compile.log; exit 1; }
	$(VVP) -n $(1)/x_reset.vvp > $(1)/sim.log 2>&1 || true
endef

# Passes only with the pass line, no failure line and no failed assertion
x-reset: $(X_RESET_LANE)
	$(call x_reset_run,$(X_RESET_DIR),$(X_RESET_RTL) $(X_RESET_LANE))
	@grep -e '^X-RESET' -e '^ERROR' $(X_RESET_DIR)/sim.log | head -20
	@grep -q '^X-RESET PASS' $(X_RESET_DIR)/sim.log && ! grep -q -e '^X-RESET FAIL' -e '^ERROR' $(X_RESET_DIR)/sim.log

# The same on a copy whose slot occupancy count has lost its reset, so desc_ready is X. Passes only when the
# check fails there and names desc_ready.
X_RESET_BAD_DIR = $(X_RESET_DIR)/bad

x-reset-bad: $(X_RESET_LANE)
	mkdir -p $(X_RESET_BAD_DIR)
	sed "s/occupancy <= '0;/occupancy <= occupancy;/" rtl/tdr_desc_intake.sv > $(X_RESET_BAD_DIR)/tdr_desc_intake.sv
	! cmp -s rtl/tdr_desc_intake.sv $(X_RESET_BAD_DIR)/tdr_desc_intake.sv
	$(call x_reset_run,$(X_RESET_BAD_DIR),$(filter-out rtl/tdr_desc_intake.sv,$(X_RESET_RTL)) \
		$(X_RESET_BAD_DIR)/tdr_desc_intake.sv $(X_RESET_LANE))
	@grep -e '^X-RESET' $(X_RESET_BAD_DIR)/sim.log | head -4
	@grep -q '^X-RESET FAIL .*desc_ready is X or Z' $(X_RESET_BAD_DIR)/sim.log

.PHONY: x-reset x-reset-bad
