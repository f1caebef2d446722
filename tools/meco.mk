# Metal-only fix on spare cells, mapped by gatesyn

MECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
MECO_PROJECT := $(abspath $(dir $(MECO_MK))/..)
ifndef FLOW_MK
include $(MECO_PROJECT)/tools/flow.mk
endif
PYTHON ?= python3

# The layout with spares and the synthesized netlist of the patched RTL
MECO_LAYOUT ?= $(RESULTS_DIR)
MECO_OLD_NETLIST ?= $(MECO_LAYOUT)/6_final.v
MECO_OLD_DEF ?= $(MECO_LAYOUT)/6_final.def
MECO_SCAN_CHAINS ?= $(MECO_LAYOUT)/scan_chains.txt
MECO_NEW_NETLIST ?= $(MECO_PROJECT)/build/meco/synth/pdaf.v
MECO_MAP_DIR ?= $(MECO_PROJECT)/build/meco/map
MECO_THREADS ?= 4

# Largest distance in um from a gate's wanted place to its spare. The spare
# grid keeps one spare of each kind within 30 um of every cell, and the ten
# gates at the m_axis_tdata port buffers need the spares of several clusters.
MECO_REACH ?= 50

# A netlist to compare with the synthesized one, such as the edited layout's;
# for the edited layout, MECO_COMPARE_MAP names the spare map, whose spare
# flops the comparison reads as the registers they implement
MECO_COMPARE_NETLIST ?= $(MECO_OLD_NETLIST)
MECO_COMPARE_MAP ?=

# The combinational spare kinds and the spare flop. Each patch is mapped onto
# all kinds, onto all but AND2 and OR2, and onto the three kinds that a
# cluster holds twice; the spare map takes the one that fits. Synthesis needs
# a buffer among the kinds it may use, so the last set has BUFx2 too.
MECO_SPARE_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R \
	XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
	INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
MECO_SPARE_FLOP := SDFHx1_ASAP7_75t_R
MECO_CELLS_all := $(MECO_SPARE_CELLS)
MECO_CELLS_no_and_or := $(filter-out AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R,$(MECO_SPARE_CELLS))
MECO_CELLS_nand_nor := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
MECO_SETS := all no_and_or nand_nor
MECO_POLARITIES := same flip

# Read the ORFS settings when a metal-only goal is asked for
MECO_GOALS := meco-patch meco-map meco-compare
MECO_VARIABLES := SLOW_LIB_FILES SC_LEF ADDITIONAL_LEFS
ifneq ($(filter $(MECO_GOALS),$(MAKECMDGOALS)),)
$(shell mkdir -p $(MECO_MAP_DIR) && $(FLOW_ORFS) $(addprefix print-,$(MECO_VARIABLES)) 2>&1 \
	| sed -n 's/^\([A-Z0-9_]*\): \(.*\)$$/MECO_ORFS_\1 := \2/p' > $(MECO_MAP_DIR)/orfs.mk)
include $(MECO_MAP_DIR)/orfs.mk
endif

MECO_MAP_ARGS = --old-netlist $(MECO_OLD_NETLIST) --new-netlist $(MECO_NEW_NETLIST) \
	--liberty $(MECO_ORFS_SLOW_LIB_FILES) --def $(MECO_OLD_DEF) \
	--lef $(MECO_ORFS_SC_LEF) $(MECO_ORFS_ADDITIONAL_LEFS) --spare-flop $(MECO_SPARE_FLOP) --out $(MECO_MAP_DIR)
MECO_MAPPED = $(foreach polarity,$(MECO_POLARITIES),$(foreach set,$(MECO_SETS),$(MECO_MAP_DIR)/$(polarity)/mapped_$(set).v))

# $(1) polarity, $(2) cell set
meco_synth = echo "meco: mapping the $(1) patch onto $(2)" && \
	MECO_PATCH=$(MECO_MAP_DIR)/$(1)/patch.v MECO_MAPPED=$(MECO_MAP_DIR)/$(1)/mapped_$(2).v \
	MECO_MODULE=meco_patch MECO_THREADS=$(MECO_THREADS) MECO_LIB_FILES="$(MECO_ORFS_SLOW_LIB_FILES)" \
	MECO_SPARE_CELLS="$(MECO_CELLS_$(2))" $(GATESYN) $(MECO_PROJECT)/tools/meco_patch.tcl \
	> $(MECO_MAP_DIR)/$(1)/mapped_$(2).log 2>&1 && grep -E '^meco_patch:|FLOW-040' $(MECO_MAP_DIR)/$(1)/mapped_$(2).log

# Changed endpoints and the patch in both polarities, each mapped onto each set
.PHONY: meco-patch
meco-patch:
	@test -f $(MECO_NEW_NETLIST) || { echo "meco: ERROR: no synthesized netlist $(MECO_NEW_NETLIST)"; exit 1; }
	@mkdir -p $(MECO_MAP_DIR)
	@set -o pipefail; $(PYTHON) $(MECO_PROJECT)/scripts/meco_map.py extract $(MECO_MAP_ARGS) \
		--polarities $(MECO_POLARITIES) 2>&1 | tee $(MECO_MAP_DIR)/extract.log
	@$(foreach polarity,$(MECO_POLARITIES),$(foreach set,$(MECO_SETS),$(call meco_synth,$(polarity),$(set)) &&)) true

# Spares for the mapped patch, the map and the edit script
.PHONY: meco-map
meco-map: meco-patch
	@set -o pipefail; $(PYTHON) $(MECO_PROJECT)/scripts/meco_map.py assign $(MECO_MAP_ARGS) \
		--mapped $(MECO_MAPPED) --cells $(MECO_SPARE_CELLS) --scan-chains $(MECO_SCAN_CHAINS) \
		--reach $(MECO_REACH) 2>&1 | tee $(MECO_MAP_DIR)/assign.log

# Every endpoint of a netlist against the synthesized netlist
.PHONY: meco-compare
meco-compare:
	@mkdir -p $(MECO_MAP_DIR)
	@$(PYTHON) $(MECO_PROJECT)/scripts/meco_map.py verify --old-netlist $(MECO_COMPARE_NETLIST) \
		--new-netlist $(MECO_NEW_NETLIST) --liberty $(MECO_ORFS_SLOW_LIB_FILES) --out $(MECO_MAP_DIR) \
		$(if $(MECO_COMPARE_MAP),--map $(MECO_COMPARE_MAP))

# The metal-only stage on the signed-off routed layout: gatesyn for the
# patched RTL, the spare map, then laypnr for the connections, the reroute
# of the changed nets (tools/meco_route.mk) and the final database
MECO_HOME := $(MECO_PROJECT)/build/meco
MECO_RTL_DIR := $(MECO_HOME)/src/rtl
MECO_SYNTH_DIR := $(MECO_HOME)/synth
MECO_RESULTS := $(MECO_HOME)/results
MECO_LOGS := $(MECO_HOME)/logs
MECO_REPORTS := $(MECO_HOME)/reports
MECO_STAMPS := $(MECO_HOME)/stamps
MECO_SCRIPTS := $(MECO_PROJECT)/flow/meco
MECO_RTL = $(sort $(wildcard $(MECO_RTL_DIR)/*.v))

MECO_FLOW_GOALS := meco meco-synth do-meco-synth meco-equivalence meco-edit-fault
MECO_FLOW_VARIABLES := $(FLOW_VARIABLES) FAST_LIB_FILES RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	MIN_CLK_ROUTING_LAYER
ifneq ($(filter $(MECO_FLOW_GOALS),$(MAKECMDGOALS)),)
$(shell mkdir -p $(MECO_HOME) && $(FLOW_ORFS) $(addprefix print-,$(MECO_FLOW_VARIABLES)) 2>&1 \
	| sed -n 's/^\([A-Z0-9_]*\): \(.*\)$$/ORFS_\1 := \2/p' > $(MECO_HOME)/orfs.mk)
include $(MECO_HOME)/orfs.mk
endif

MECO_STEP_SETTINGS = H_RANGE=$(H_RANGE) $(notdir $(MECO_RTL)) $(ORFS_SDC_FILE) $(ORFS_SLOW_LIB_FILES) \
	$(ORFS_FAST_LIB_FILES) $(ORFS_DONT_USE_CELLS) $(ORFS_TECH_LEF) $(ORFS_SC_LEF) $(ORFS_ADDITIONAL_LEFS) \
	$(ORFS_SYNTH_KEEP_MODULES) $(ORFS_TIEHI_CELL_AND_PORT) $(ORFS_TIELO_CELL_AND_PORT) MECO_REACH=$(MECO_REACH)

meco-synth meco: private FLOW_STAMPS = $(MECO_STAMPS)
meco-synth meco: private LOG_DIR = $(MECO_LOGS)
meco-synth meco: private REPORTS_DIR = $(MECO_REPORTS)
meco-synth meco: private FLOW_STEP_SETTINGS = $(MECO_STEP_SETTINGS)

# Synthesis of the patched RTL with the frozen script and settings
.PHONY: meco-synth
meco-synth: flow-settings meco-src
	@mkdir -p $(MECO_REPORTS)
	@$(call flow_step,1_synth,,$(MECO_RTL) $(ORFS_SDC_FILE) $(FLOW_PROJECT)/tools/synth.tcl,\
		$(MAKE) --no-print-directory -C $(MECO_PROJECT) do-eco-synth ECO_RTL_DIR=$(MECO_RTL_DIR) \
		ECO_SYNTH_DIR=$(MECO_SYNTH_DIR) ECO_LOGS=$(MECO_LOGS) ECO_REPORTS=$(MECO_REPORTS) ECO_THREADS=$(MECO_THREADS))

# laypnr on the signed-off database, $(1) step, $(2) script in flow/meco
MECO_LAYOUT_ENV = RESULTS_DIR=$(MECO_RESULTS) REPORTS_DIR=$(MECO_REPORTS) LOG_DIR=$(MECO_LOGS) \
	MECO_START_ODB=$(RESULTS_DIR)/6_final.odb MECO_EDIT_TCL=$(MECO_MAP_DIR)/edit.tcl \
	PLATFORM_DIR=$(ORFS_PLATFORM_DIR) SDC_FILE=$(ORFS_SDC_FILE) \
	SLOW_LIB_FILES="$(ORFS_SLOW_LIB_FILES)" FAST_LIB_FILES="$(ORFS_FAST_LIB_FILES)" \
	TECH_LEF=$(ORFS_TECH_LEF) SC_LEF="$(ORFS_SC_LEF)" ADDITIONAL_LEFS="$(ORFS_ADDITIONAL_LEFS)" \
	LAYER_PARASITICS_FILE=$(ORFS_LAYER_PARASITICS_FILE) FASTROUTE_TCL=$(ORFS_FASTROUTE_TCL) \
	MIN_ROUTING_LAYER=$(ORFS_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(ORFS_MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(ORFS_MIN_CLK_ROUTING_LAYER) RCX_RULES=$(ORFS_RCX_RULES)
meco_layout = mkdir -p $(MECO_RESULTS) $(MECO_LOGS) $(MECO_REPORTS) && set -o pipefail && \
	$(MECO_LAYOUT_ENV) $(LAYPNR) -threads $(MECO_THREADS) -no_splash -exit $(MECO_SCRIPTS)/$(2) \
	2>&1 | tee $(MECO_LOGS)/$(1).log | { grep --line-buffered -E '^[a-z_]+: ' || true; }

MECO_ROUTE_VARS = MECO_ROUTE_DIR=$(MECO_HOME)/route MECO_PATCHED_DEF=$(MECO_RESULTS)/2_edit.def \
	MECO_ROUTE_NETS=$(MECO_RESULTS)/2_edit_nets.txt MECO_ROUTE_THREADS=$(MECO_THREADS)

.PHONY: meco
meco: gds meco-synth
	@$(call flow_step,2_map,1_synth,$(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.def \
		$(RESULTS_DIR)/scan_chains.txt $(MECO_PROJECT)/scripts/meco_map.py $(MECO_PROJECT)/tools/meco_patch.tcl,\
		$(MAKE) --no-print-directory -C $(MECO_PROJECT) meco-map MECO_LAYOUT=$(RESULTS_DIR) \
		> $(MECO_LOGS)/2_map.log 2>&1 && grep -E '^(Patch|Wire estimate)' $(MECO_MAP_DIR)/map.txt)
	@$(call flow_step,3_edit,2_map,$(RESULTS_DIR)/6_final.odb $(MECO_MAP_DIR)/edit.tcl \
		$(MECO_SCRIPTS)/edit.tcl $(MECO_PROJECT)/flow/eco/load.tcl,\
		$(call meco_layout,3_edit,edit.tcl))
	@$(call flow_step,4_route,3_edit,$(MECO_PROJECT)/scripts/meco_hold_nets.py $(MECO_PROJECT)/flow/meco_route.tcl,\
		rm -rf $(MECO_HOME)/route && $(MAKE) --no-print-directory -C $(MECO_PROJECT) meco-route $(MECO_ROUTE_VARS) \
		> $(MECO_LOGS)/4_route.log 2>&1 && cp $(MECO_HOME)/route/final.def $(MECO_RESULTS)/3_route.def \
		&& grep -E '^meco_route: ' $(MECO_LOGS)/4_route.log)
	@$(call flow_step,5_final,4_route,$(MECO_SCRIPTS)/final.tcl $(MECO_PROJECT)/flow/clock_tree.tcl,\
		$(call meco_layout,5_final,final.tcl))
	@$(call flow_step,6_gds,5_final,,\
		$(FLOW_ORFS) RESULTS_DIR=$(MECO_RESULTS) OBJECTS_DIR=$(MECO_HOME)/objects LOG_DIR=$(MECO_LOGS) \
		REPORTS_DIR=$(MECO_REPORTS) do-gds > $(MECO_LOGS)/6_gds.log 2>&1 && test -s $(MECO_RESULTS)/6_final.gds)
	@cp $(MECO_MAP_DIR)/scan_chains.txt $(MECO_RESULTS)/scan_chains.txt

# Equivalence of the final netlist with the patched RTL, guided by the
# stages of its synthesis
.PHONY: meco-equivalence
meco-equivalence:
	$(MAKE) --no-print-directory -C $(MECO_PROJECT) eqcheck EQCHECK_ODB=$(MECO_RESULTS)/6_final.odb \
		EQCHECK_RTL="$(MECO_RTL)" EQCHECK_STAGES=$(MECO_SYNTH_DIR)/stages EQCHECK_THREADS=$(MECO_THREADS) \
		EQCHECK_DIR=$(realpath $(MECO_PROJECT)/build)/meco/eqcheck

# A bad input for the edit step's check of masters and places: the map's
# edit script with one spare moved by a site, which the step must refuse
.PHONY: meco-edit-fault
meco-edit-fault:
	@mkdir -p $(MECO_HOME)/edit-fault
	@cp $(MECO_MAP_DIR)/edit.tcl $(MECO_HOME)/edit-fault/edit.tcl
	@echo 'set moved [[ord::get_db_block] findInst spare_c000_nand2_0]; $$moved setLocation [expr {[lindex [$$moved getLocation] 0] + 54}] [lindex [$$moved getLocation] 1]' \
		>> $(MECO_HOME)/edit-fault/edit.tcl
	@$(MECO_LAYOUT_ENV) RESULTS_DIR=$(MECO_HOME)/edit-fault MECO_EDIT_TCL=$(MECO_HOME)/edit-fault/edit.tcl \
		$(LAYPNR) -threads $(MECO_THREADS) -no_splash -exit $(MECO_SCRIPTS)/edit.tcl > $(MECO_HOME)/edit-fault/edit.log 2>&1; \
	code=$$?; grep '^edit: \|^Error' $(MECO_HOME)/edit-fault/edit.log; \
	if [ $$code -ne 0 ] && grep -q 'the cells or their places differ' $(MECO_HOME)/edit-fault/edit.log; then \
		echo "meco-edit-fault: PASS the moved spare was refused"; \
	else \
		echo "meco-edit-fault: FAIL the edit step accepted a moved cell (exit $$code)"; exit 1; \
	fi
