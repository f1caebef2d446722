# Four-state simulation (Poppy)

BUILD ?= build
FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_LOG := $(FOURSTATE_DIR)/pdaf_fourstate.log
FOURSTATE_LIST ?= tb/fourstate/pdaf_fourstate_tb.f

.PHONY: fourstate

# Run the RTL from unknown state through both resets; an unknown control output fails it
fourstate:
	mkdir -p $(FOURSTATE_DIR)
	poppy sim -f $(FOURSTATE_LIST) --top pdaf_fourstate_tb --seed 1 --threads 1 \
	    2>&1 | tee $(FOURSTATE_LOG)
	! grep -q 'BENCH FAIL' $(FOURSTATE_LOG)
	tail -n 1 $(FOURSTATE_LOG) | grep -qx 'BENCH PASS'
