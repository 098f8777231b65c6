# The project's own checks of targets that the sign-off command doesn't measure
# Each has a case target that runs it on a bad input and passes only when the check fails there.

OWN_FLOW_BUILD ?= build/flow
OWN_SIGNOFF_OUT ?= build/signoff/full

.PHONY: vt-share vt-share-case ir-scaled ir-scaled-case model-check-cases own-checks own-check-cases

# SLVT share of the final netlist
vt-share:
	python3 tests/vt_share/vt_share.py $(OWN_FLOW_BUILD)/6_final.v

vt-share-case:
	@if python3 tests/vt_share/vt_share.py tests/cases/vt_share_too_many_slvt.v; then \
	    echo "vt_share passed a netlist with 33% SLVT"; exit 1; \
	else \
	    echo "vt_share fails on vt_share_too_many_slvt.v as it should"; \
	fi

# IR drop per rail at 1.25 times the workload's power, from the sign-off run's report
ir-scaled:
	python3 tests/ir_scaled/ir_scaled.py $(OWN_SIGNOFF_OUT)/report.json

ir-scaled-case:
	@if python3 tests/ir_scaled/ir_scaled.py tests/cases/ir_report_over.json; then \
	    echo "ir_scaled passed a VSS drop of 2.5% at peak"; exit 1; \
	else \
	    echo "ir_scaled fails on ir_report_over.json as it should"; \
	fi

# The hand-off models' check (tools/model_compare.py, run by make handoff) on hand-written cases:
# one within the margins, one 0.1 ps over the hold margin and one with a port missing.
MODEL_CHECK = python3 tools/model_compare.py --setup-margin 35 --hold-margin 40 --not-carried rst_n \
	tests/cases/model_check_flat_slow.txt
model-check-cases:
	@$(MODEL_CHECK) tests/cases/model_check_model_slow.txt > /dev/null || \
	    { echo "model_compare failed a case within its margins"; exit 1; }
	@for case in over missing; do \
	    if $(MODEL_CHECK) tests/cases/model_check_model_slow_$$case.txt > /dev/null; then \
	        echo "model_compare passed model_check_model_slow_$$case.txt"; exit 1; \
	    fi; \
	done
	@echo "model_compare passes its good case and fails model_check_model_slow_over.txt and _missing.txt as it should"

own-checks: vt-share ir-scaled x-reset

own-check-cases: vt-share-case ir-scaled-case model-check-cases x-reset-bad floorplan-check-cases
