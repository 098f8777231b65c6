# Murphi models of the slot protocol and of the ingress to release pipeline

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS ?= 2
MURPHI_SECONDS ?= 300

# Each run copies a model into the build folder with some constants changed,
# then builds and runs its verifier. A run that doesn't finish in time fails.
# Arguments: run name, model, constants as NAME=VALUE, expected result (pass or
# the start of the failing assertion's message).
define murphi_run
	@mkdir -p $(MURPHI_BUILD)
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	@cp $(MURPHI_DIR)/$(2).m $(MURPHI_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MURPHI_BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(MURPHI_BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	done
	@rumur --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MURPHI_BUILD)/$(1).log); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, no result within $(MURPHI_SECONDS) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MURPHI_BUILD)/$(1).log; then \
	    echo "$(1): pass, $$states, $$seconds s"; \
	  else \
	    echo "$(1): FAIL, see $(MURPHI_BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q "$(4)" $(MURPHI_BUILD)/$(1).log; then \
	    echo "$(1): fails as expected ($(4)), $$states, $$seconds s"; \
	  else \
	    echo "$(1): FAIL, expected \"$(4)\", see $(MURPHI_BUILD)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

# The pipeline model is run in three cut-down configurations, because all of
# its inputs together run far past the time limit at two slots already.
model:
	$(call murphi_run,slots,tdr_slots,,pass)
	$(call murphi_run,pipeline_returns,tdr_pipeline,FILTER_STALLS=false,pass)
	$(call murphi_run,pipeline_stalls,tdr_pipeline,BAD_BLOCKS=false,pass)
	$(call murphi_run,pipeline_queues,tdr_pipeline,SLOTS=3 DEPTH=2 LANE_STAGES=1 BAD_BLOCKS=false FILTER_STALLS=false TIMEOUT_ON=false DRAIN_CHECK=false,pass)

# Each design rule switched off must give its counterexample.
model-faults:
	$(call murphi_run,fault_timeout_off,tdr_slots,TIMEOUT_ON=false,deadlock)
	$(call murphi_run,fault_same_beat,tdr_slots,SAME_BEAT_CHECK=false,a bad block was stored)
	$(call murphi_run,fault_close,tdr_pipeline,CLOSE_AT_TIMEOUT=false DRAIN_CHECK=false,read and write of one block address)
	$(call murphi_run,fault_close_no_read,tdr_pipeline,CLOSE_AT_TIMEOUT=false ZERO_QUAD_READ=false DRAIN_CHECK=false,an arrival bit was set)
	$(call murphi_run,fault_wait_ingress,tdr_pipeline,WAIT_FOR_INGRESS=false DRAIN_CHECK=false,read and write of one block address)
	$(call murphi_run,fault_replay,tdr_pipeline,REPLAY_ON_STALL=false DRAIN_CHECK=false,a quad was decoded from data)
	$(call murphi_run,fault_free_early,tdr_pipeline,FREE_AT_READ_REGISTER=false DRAIN_CHECK=false,a quad was decoded from data)
	$(call murphi_run,fault_reuse_edge,tdr_pipeline,RETURN_ON_REUSE_EDGE=true DRAIN_CHECK=false,the tag check passed a bad block)
	$(call murphi_run,fault_depth_one,tdr_pipeline,SLOTS=4 LANE_STAGES=1 BAD_BLOCKS=false FILTER_STALLS=false TIMEOUT_ON=false DRAIN_CHECK=false,write queue overflow)
	$(call murphi_run,fault_no_timeout,tdr_pipeline,TIMEOUT_ON=false LOSSY=true BAD_BLOCKS=false FILTER_STALLS=false,the pipeline does not drain)

.PHONY: model model-faults
