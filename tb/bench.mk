# Testbench of bismite_tdr, run from the repository root with make -f tb/bench.mk bench

VERILATOR ?= verilator
BENCH_DIR ?= build/bench
PERIOD_NS ?= 0.937
JOBS ?= 3

DESIGN_FILES ?= rtl/tdr_pkg.sv $(filter-out rtl/tdr_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard rtl/models/*.sv)) $(sort $(wildcard tb/models/*.sv))
BENCH_FILES = tb/tdr_reference_pkg.sv tb/bismite_tdr_tb.sv
BENCH_INCLUDES = tb/bismite_tdr_tests.svh

# One run each, with a colon before each further plusarg
RUNS ?= test=workload test=bank_pattern test=stalls test=errors,late_block test=bad_blocks test=core_reset,scan_reset test=axi_reset \
	test=axi test=vectors test=random:seed=1 test=random:seed=2

BENCH_PROGRAM = $(BENCH_DIR)/obj/bench

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_INCLUDES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique -O1 -j $(JOBS) --top-module bismite_tdr_tb -Itb \
		--Mdir $(BENCH_DIR)/obj -o bench $(DESIGN_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Every run passes only with BENCH PASS as its last line and no failure or error before it
bench: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(RUNS); do \
		name=$$(echo $$run | sed 's/^test=//; s/:seed=/_/; s/[:=,]/_/g'); \
		args=$$(echo "$$run" | sed 's/^/+/; s/:/ +/g'); \
		log=$(BENCH_DIR)/$$name.log; \
		start=$$(date +%s.%N); \
		$(BENCH_PROGRAM) +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $$log | tail -1); \
		if [ $$code -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log || [ "$$last" != "BENCH PASS" ]; then \
			printf '%-24s FAIL  %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL' $$log)"; \
			failed=1; \
		else \
			printf '%-24s pass  %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		fi; \
	done; \
	exit $$failed
