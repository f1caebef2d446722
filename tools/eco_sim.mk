# ECO simulator targets (Poppy)

ECO_SIM_DIR ?= $(BUILD)/eco-bench/sim
ECO_CASE_DIR := $(CURDIR)/tests/cases

# Runs of the ECO bench, as test list and plusargs joined by a colon
ECO_SIM_RUNS := workload backpressure:+seed=1 registers reset_core,reset_ack:+seed=2 reset_ctl:+seed=3 \
	reset_both:+seed=4 malformed settings,commit_wait narrow,edges,threshold cut,short parity,original reset_frame:+seed=5

.PHONY: eco-sim eco-sim-all eco-sim-run

# Run one run of the patched bench: make eco-sim SIM_TEST=parity,original
eco-sim: eco-src
	$(MAKE) --no-print-directory eco-sim-run

# Run every run of the patched bench in turn
eco-sim-all: eco-src
	for run in $(ECO_SIM_RUNS); do \
	    args=; \
	    case $$run in *:*) args=$${run#*:};; esac; \
	    $(MAKE) --no-print-directory eco-sim-run SIM_TEST=$${run%%:*} SIM_ARGS="$$args" || exit 1; \
	done

# Run the bench from the patched copy, with the cases of this checkout
eco-sim-run:
	mkdir -p $(ECO_SIM_DIR)
	cd $(ECO_SRC) && poppy sim -f tb/pdaf_tb.f --top pdaf_tb --seed $(SIM_SEED) --threads 4 \
	    +test=$(SIM_TEST) $(SIM_ARGS) +case_dir=$(ECO_CASE_DIR) +eco_dir=$(ECO_CASE_DIR)/eco \
	    +period_ns=0.943 2>&1 | tee $(abspath $(ECO_SIM_DIR))/$(SIM_TEST).log
	tail -n 1 $(ECO_SIM_DIR)/$(SIM_TEST).log | grep -qx 'BENCH PASS'
