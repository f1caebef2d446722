# Tangerine-PDAF build

H_RANGE ?= $(shell sed -n 's/.*parameter H_RANGE *= *\([0-9]*\).*/\1/p' rtl/pdaf.v)
NUM_CORES ?= 8
BUILD := build
PYTHON ?= python3

.PHONY: all model synth floorplan place picture equivalence check-layout early ci-signoff ci signoff

all: place

# Reference model and generated cases
model:
	$(PYTHON) model/gen_cases.py --h-range $(H_RANGE)
	$(PYTHON) model/pdaf_model.py --selftest

# Sign-off groups that CI runs on every landing
ci-signoff:
	signoff run signoff/pdaf.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

# Constraints and taps of the placed design, before routing
early: place
	signoff run signoff/pdaf.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Floorplan and scan targets of the placed design
check-layout: place
	LAYOUT_FILE=$(PLACED_DEF) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/check_layout.tcl

# Equivalence of the placed netlist with the RTL
equivalence: place

# Targets that sign-off does not measure, on the placed design as it stands
TARGETS_LAYOUT ?= $(PLACED_DEF)
TARGETS_FLOORPLAN ?= $(RESULTS_DIR)/2_floorplan.def
TARGETS_POST_CTS ?= 0

.PHONY: check-targets
check-targets:
	LAYOUT_FILE=$(TARGETS_LAYOUT) FLOORPLAN_FILE=$(TARGETS_FLOORPLAN) POST_CTS=$(TARGETS_POST_CTS) \
		FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads 4 -exit scripts/check_targets.tcl

# Both levels to GDS and their views, then for each level the whole
# sign-off and the project's own checks on its final layout; a miss of any
# of them fails the target
SIGNOFF_ARGS ?=
ECO_RESULTS_DIR := $(BUILD)/eco/results

signoff: gds
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory views VIEW_DESIGNS="pdaf pdaf_eco"
	signoff run signoff/pdaf.toml --out $(BUILD)/signoff/full -j $(NUM_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory check-targets TARGETS_LAYOUT=$(RESULTS_DIR)/6_final.def TARGETS_POST_CTS=1
	$(MAKE) --no-print-directory check-layout-final
	$(MAKE) --no-print-directory check-views VIEW_DESIGNS="pdaf pdaf_eco"
	signoff run signoff/pdaf_eco.toml --out $(BUILD)/signoff/eco -j $(NUM_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-fourstate
	$(MAKE) --no-print-directory scan-sim SCAN_RESULTS=$(abspath $(ECO_RESULTS_DIR)) SCAN_DIR=$(BUILD)/eco/scan
	$(MAKE) --no-print-directory check-targets TARGETS_LAYOUT=$(ECO_RESULTS_DIR)/6_final.def TARGETS_POST_CTS=1
	$(MAKE) --no-print-directory eco-check-layout

# Floorplan and scan targets on the frozen design's final layout
.PHONY: check-layout-final
check-layout-final:
	LAYOUT_FILE=$(RESULTS_DIR)/6_final.def FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/check_layout.tcl

# ECO sources: copies of the frozen RTL and bench with the patches in eco/
# applied in name order
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(sort $(wildcard eco/*.patch)); do \
		echo "eco: applying $$patch"; \
		patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done

# Four-state simulation of the patched RTL through both resets
.PHONY: eco-fourstate
eco-fourstate: eco-src
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' tb/fourstate/pdaf_fourstate_tb.f > $(ECO_DIR)/fourstate.f
	$(MAKE) --no-print-directory fourstate FOURSTATE_LIST=$(ECO_DIR)/fourstate.f

# Sign-off groups of the ECO level that CI runs on every landing
.PHONY: ci-signoff-eco
ci-signoff-eco: eco-src
	signoff run signoff/pdaf_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-eco

# Everything CI runs on a landing
ci: ci-signoff ci-signoff-eco fourstate place equivalence check-layout scan-sim early

include tools/sim.mk
include tools/flow.mk
include tools/eqcheck.mk
include tools/fourstate.mk
include tools/scan.mk
-include tools/eco.mk
-include tools/eco_sim.mk
-include tools/views.mk
