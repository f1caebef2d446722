# Metal-only fix simulator targets (Poppy)

MECO_SIM_DIR ?= $(BUILD)/meco-bench/sim
MECO_CASE_DIR := $(CURDIR)/tests/cases

# Runs of the metal-only fix bench, as test list and plusargs joined by a colon
MECO_SIM_RUNS := workload backpressure:+seed=1 registers reset_core,reset_ack:+seed=2 reset_ctl:+seed=3 \
	reset_both:+seed=4 malformed settings,commit_wait narrow,edges,descriptors cut,short invalid_sticky,invalid_race,invalid_reset \
	invalid_race:+seed=6

.PHONY: meco-sim meco-sim-all meco-sim-run

# Run one run of the patched bench: make meco-sim SIM_TEST=invalid_race SIM_ARGS=+seed=6
meco-sim: meco-src
	$(MAKE) --no-print-directory meco-sim-run

# Run every run of the patched bench in turn
meco-sim-all: meco-src
	for run in $(MECO_SIM_RUNS); do \
	    args=; \
	    case $$run in *:*) args=$${run#*:};; esac; \
	    $(MAKE) --no-print-directory meco-sim-run SIM_TEST=$${run%%:*} SIM_ARGS="$$args" || exit 1; \
	done

# Run the bench from the patched copy, with the cases of this checkout
meco-sim-run:
	mkdir -p $(MECO_SIM_DIR)
	cd $(MECO_SRC) && poppy sim -f tb/pdaf_tb.f --top pdaf_tb --seed $(SIM_SEED) --threads 4 \
	    +test=$(SIM_TEST) $(SIM_ARGS) +case_dir=$(MECO_CASE_DIR) +meco_dir=$(MECO_CASE_DIR)/meco \
	    +period_ns=0.943 2>&1 | tee $(abspath $(MECO_SIM_DIR))/$(SIM_TEST).log
	tail -n 1 $(MECO_SIM_DIR)/$(SIM_TEST).log | grep -qx 'BENCH PASS'
