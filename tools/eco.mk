# ECO on the routed frozen design: gatesyn, then laypnr

ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_PROJECT := $(abspath $(dir $(ECO_MK))/..)
ECO_HOME := $(ECO_PROJECT)/build/eco
ECO_RTL_DIR := $(ECO_HOME)/src/rtl
ECO_SYNTH_DIR := $(ECO_HOME)/synth
ECO_RESULTS := $(ECO_HOME)/results
ECO_LOGS := $(ECO_HOME)/logs
ECO_REPORTS := $(ECO_HOME)/reports
ECO_STAMPS := $(ECO_HOME)/stamps
ECO_SCRIPTS := $(ECO_PROJECT)/flow/eco

# The frozen layout that the ECO starts from
ECO_START ?= $(RESULTS_DIR)
ECO_THREADS ?= 4

# Read the ORFS settings when only ECO goals are asked for, as tools/flow.mk
# does for its own
ECO_GOALS := eco eco-synth do-eco-synth
ECO_VARIABLES := $(FLOW_VARIABLES) FAST_LIB_FILES RCX_RULES FILL_CELLS TAP_CELL_NAME \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTED_HOLD_SLACK_MARGIN
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
$(shell mkdir -p $(ECO_HOME) && $(FLOW_ORFS) $(addprefix print-,$(ECO_VARIABLES)) 2>&1 \
	| sed -n 's/^\([A-Z0-9_]*\): \(.*\)$$/ORFS_\1 := \2/p' > $(ECO_HOME)/orfs.mk)
include $(ECO_HOME)/orfs.mk
endif

ECO_RTL = $(sort $(wildcard $(ECO_RTL_DIR)/*.v))

# Each step keeps its key in build/eco/stamps and its time in the ECO's
# reports; these stay private, so that the frozen flow's steps keep theirs
ECO_STEP_SETTINGS = H_RANGE=$(H_RANGE) $(notdir $(ECO_RTL)) $(ORFS_SDC_FILE) $(ORFS_SLOW_LIB_FILES) \
	$(ORFS_FAST_LIB_FILES) $(ORFS_DONT_USE_CELLS) $(ORFS_TECH_LEF) $(ORFS_SC_LEF) $(ORFS_ADDITIONAL_LEFS) \
	$(ORFS_SYNTH_KEEP_MODULES) $(ORFS_TIEHI_CELL_AND_PORT) $(ORFS_TIELO_CELL_AND_PORT) $(ORFS_FILL_CELLS)

eco-synth eco: private FLOW_STAMPS = $(ECO_STAMPS)
eco-synth eco: private LOG_DIR = $(ECO_LOGS)
eco-synth eco: private REPORTS_DIR = $(ECO_REPORTS)
eco-synth eco: private FLOW_STEP_SETTINGS = $(ECO_STEP_SETTINGS)

# Synthesis of the patched RTL with the frozen script and settings
ECO_SYNTH_INPUTS = $(ECO_RTL) $(ORFS_SDC_FILE) $(FLOW_PROJECT)/tools/synth.tcl

.PHONY: eco-synth
eco-synth: flow-settings eco-src
	@test -n "$(ECO_RTL)" || { echo "eco: ERROR: no RTL in $(ECO_RTL_DIR)"; exit 1; }
	@mkdir -p $(ECO_REPORTS)
	@$(call flow_step,1_synth,,$(ECO_SYNTH_INPUTS),\
		$(MAKE) --no-print-directory -C $(ECO_PROJECT) do-eco-synth)

.PHONY: do-eco-synth
do-eco-synth:
	mkdir -p $(ECO_SYNTH_DIR) $(ECO_LOGS) $(ECO_REPORTS)
	set -o pipefail; \
	SYNTH_NETLIST_FILES=$(ECO_SYNTH_DIR)/pdaf.v REPORTS_DIR=$(ECO_REPORTS) \
	SYNTH_STAGES_DIR=$(ECO_SYNTH_DIR)/stages SYNTH_REFERENCE=$(ECO_SYNTH_DIR)/reference.v \
	NUM_CORES=$(ECO_THREADS) H_RANGE=$(H_RANGE) DESIGN_NAME=$(ORFS_DESIGN_NAME) \
	VERILOG_FILES="$(ECO_RTL)" SDC_FILE=$(ORFS_SDC_FILE) SDC_READ_DIR=$(SDC_READ_DIR) \
	SYNTH_LIB_FILES="$(ORFS_SLOW_LIB_FILES)" DONT_USE_CELLS="$(ORFS_DONT_USE_CELLS)" \
	TECH_LEF=$(ORFS_TECH_LEF) SC_LEF=$(ORFS_SC_LEF) ADDITIONAL_LEFS="$(ORFS_ADDITIONAL_LEFS)" \
	PLATFORM_DIR=$(ORFS_PLATFORM_DIR) SYNTH_KEEP_MODULES="$(ORFS_SYNTH_KEEP_MODULES)" \
	TIEHI_CELL_AND_PORT="$(ORFS_TIEHI_CELL_AND_PORT)" TIELO_CELL_AND_PORT="$(ORFS_TIELO_CELL_AND_PORT)" \
	$(GATESYN) $(FLOW_PROJECT)/tools/synth.tcl 2>&1 | tee $(ECO_LOGS)/1_synth.log

# Layout steps, each a laypnr session on the database of the step before
ECO_LAYOUT_ENV = RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) \
	ECO_START_ODB=$(ECO_START)/6_final.odb ECO_NETLIST=$(ECO_SYNTH_DIR)/pdaf.v \
	PLATFORM_DIR=$(ORFS_PLATFORM_DIR) SDC_FILE=$(ORFS_SDC_FILE) \
	SLOW_LIB_FILES="$(ORFS_SLOW_LIB_FILES)" FAST_LIB_FILES="$(ORFS_FAST_LIB_FILES)" \
	LAYER_PARASITICS_FILE=$(ORFS_LAYER_PARASITICS_FILE) FASTROUTE_TCL=$(ORFS_FASTROUTE_TCL) \
	MIN_ROUTING_LAYER=$(ORFS_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ORFS_MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(ORFS_MIN_CLK_ROUTING_LAYER) RCX_RULES=$(ORFS_RCX_RULES) \
	FILL_CELLS="$(ORFS_FILL_CELLS)" ROUTED_HOLD_SLACK_MARGIN=$(ORFS_ROUTED_HOLD_SLACK_MARGIN)

# $(1) step, $(2) script in flow/eco
eco_layout = mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) && set -o pipefail && \
	$(ECO_LAYOUT_ENV) $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit $(ECO_SCRIPTS)/$(2) \
	2>&1 | tee $(ECO_LOGS)/$(1).log | { grep --line-buffered -E '^[a-z_]+: ' || true; }

ECO_COMMON = $(ECO_SCRIPTS)/load.tcl

.PHONY: eco
eco: gds eco-synth
	@$(call flow_step,2_patch,1_synth,$(ECO_START)/6_final.odb $(ECO_SYNTH_DIR)/pdaf.v $(ECO_COMMON) \
		$(ECO_SCRIPTS)/netlist.tcl $(ECO_SCRIPTS)/patch.tcl,\
		$(call eco_layout,2_patch,patch.tcl))
	@$(call flow_step,3_place,2_patch,$(ECO_COMMON) $(ECO_SCRIPTS)/place.tcl,\
		$(call eco_layout,3_place,place.tcl))
	@$(call flow_step,4_route,3_place,$(ECO_COMMON) $(ECO_SCRIPTS)/route.tcl,\
		$(call eco_layout,4_route,route.tcl))
	@$(call flow_step,5_1_repair,4_route,$(ECO_COMMON) $(ECO_SCRIPTS)/repair.tcl,\
		$(call eco_layout,5_1_repair,repair.tcl))
	@$(call flow_step,5_2_antenna,5_1_repair,$(ECO_COMMON) $(ECO_SCRIPTS)/antenna.tcl,\
		$(call eco_layout,5_2_antenna,antenna.tcl))
	@$(call flow_step,5_3_fill,5_2_antenna,$(ECO_COMMON) $(ECO_SCRIPTS)/fill.tcl,\
		$(call eco_layout,5_3_fill,fill.tcl))
	@$(call flow_step,6_final,5_3_fill,$(ECO_COMMON) $(ECO_SCRIPTS)/final.tcl $(FLOW_PROJECT)/flow/clock_tree.tcl,\
		$(call eco_layout,6_final,final.tcl))
	@$(call flow_step,6_gds,6_final,,\
		$(FLOW_ORFS) RESULTS_DIR=$(ECO_RESULTS) OBJECTS_DIR=$(ECO_HOME)/objects LOG_DIR=$(ECO_LOGS) \
		REPORTS_DIR=$(ECO_REPORTS) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 && test -s $(ECO_RESULTS)/6_final.gds)

# Equivalence of the ECO's final netlist with the patched RTL, guided by the
# stages of its synthesis
.PHONY: eco-equivalence
eco-equivalence:
	$(MAKE) --no-print-directory -C $(ECO_PROJECT) eqcheck EQCHECK_ODB=$(ECO_RESULTS)/6_final.odb \
		EQCHECK_RTL="$(ECO_RTL)" EQCHECK_STAGES=$(ECO_SYNTH_DIR)/stages EQCHECK_THREADS=$(ECO_THREADS) \
		EQCHECK_DIR=$(realpath $(ECO_PROJECT)/build)/eco/eqcheck

# Floorplan and scan checks on the ECO's final layout
.PHONY: eco-check-layout
eco-check-layout:
	LAYOUT_FILE=$(ECO_RESULTS)/6_final.def FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -exit \
		$(ECO_PROJECT)/scripts/check_layout.tcl
