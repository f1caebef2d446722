# Simulator targets (Poppy)

SIM_TEST ?= workload
SIM_ARGS ?=
SIM_SEED ?= 1
SIM_DIR := $(BUILD)/sim

.PHONY: sim sim-all

# Run one bench run: make sim SIM_TEST=cut
sim:
	mkdir -p $(SIM_DIR)
	poppy sim -f tb/pdaf_tb.f --top pdaf_tb --seed $(SIM_SEED) --threads 4 \
	    +test=$(SIM_TEST) $(SIM_ARGS) +period_ns=0.943 2>&1 | tee $(SIM_DIR)/$(SIM_TEST).log
	tail -n 1 $(SIM_DIR)/$(SIM_TEST).log | grep -qx 'BENCH PASS'

# Run every bench run in turn
sim-all:
	for test in workload backpressure registers reset_core reset_ctl reset_both malformed settings narrow cut short edges commit_wait reset_ack; do \
	    $(MAKE) --no-print-directory sim SIM_TEST=$$test || exit 1; \
	done
