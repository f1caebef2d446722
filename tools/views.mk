# Hand-off views: laypnr writes them from each design's final database, and
# OpenROAD's timer checks them

VIEWS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEWS_PROJECT := $(abspath $(dir $(VIEWS_MK))..)
VIEWS_SCRIPTS := $(VIEWS_PROJECT)/flow/views
LAYPNR ?= laypnr
OPENROAD ?= openroad
STA ?= sta
SHELL := /bin/bash

# Folder of each design's final database (6_final.odb and 6_final.gds)
VIEWS_SOURCE_pdaf ?= $(or $(RESULTS_DIR),$(VIEWS_PROJECT)/build/flow/results/asap7/pdaf/base)
VIEWS_SOURCE_pdaf_eco ?= $(VIEWS_PROJECT)/build/eco/results
VIEWS_SOURCE_pdaf_meco ?= $(VIEWS_PROJECT)/build/meco/results

# Every design whose database exists; the frozen design always
VIEW_DESIGNS ?= pdaf $(if $(wildcard $(VIEWS_SOURCE_pdaf_eco)/6_final.odb),pdaf_eco) \
	$(if $(wildcard $(VIEWS_SOURCE_pdaf_meco)/6_final.odb),pdaf_meco)

VIEWS_DIR ?= $(VIEWS_PROJECT)/build/views
VIEWS_WORK ?= $(VIEWS_PROJECT)/build/views-work
VIEWS_COMMITTED ?= $(VIEWS_PROJECT)/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_SDC_func ?= $(VIEWS_PROJECT)/flow/pdaf_func.sdc
VIEWS_SDC_shift ?= $(VIEWS_PROJECT)/flow/pdaf_shift.sdc
VIEWS_THREADS := 4

# Ports whose case analysis each mode's model lifts to write their own arcs
VIEWS_LIFT_func :=
VIEWS_LIFT_shift := scan_en

# A damaged copy for check-views to fail on: lef drops a pin of the
# abstract, arc and shift-arc turn a setup check of the functional or the
# shift model into a hold check
VIEWS_FAULT ?=
VIEWS_FAULT_PIN ?= s_axis_tvalid
VIEWS_FAULT_SHIFT_PIN ?= scan_in[0]

# Cell libraries and extraction rules of the layout flow
VIEWS_GOALS := views views-update check-views $(foreach design,pdaf pdaf_eco pdaf_meco,views-$(design) check-views-$(design))
VIEWS_ORFS_VARIABLES := WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS \
	RCX_RULES TECH_LEF
ifneq ($(filter $(VIEWS_GOALS),$(MAKECMDGOALS)),)
$(shell mkdir -p $(VIEWS_WORK) && $(FLOW_ORFS) $(addprefix print-,$(VIEWS_ORFS_VARIABLES)) 2>&1 \
	| sed -n 's/^\([A-Z0-9_]*\): \(.*\)$$/VIEWS_ORFS_\1 := \2/p' > $(VIEWS_WORK)/orfs.mk)
include $(VIEWS_WORK)/orfs.mk
endif
VIEWS_LIBS_SS = $(strip $(VIEWS_ORFS_WC_NLDM_LIB_FILES) $(VIEWS_ORFS_ADDITIONAL_LIBS))
VIEWS_LIBS_TT = $(strip $(VIEWS_ORFS_TC_NLDM_LIB_FILES) $(VIEWS_ORFS_ADDITIONAL_LIBS))
VIEWS_LIBS_FF = $(strip $(VIEWS_ORFS_BC_NLDM_LIB_FILES) $(VIEWS_ORFS_ADDITIONAL_LIBS))

# Run one laypnr session: $(1) design, $(2) log name, $(3) script, $(4) settings
views_laypnr = @echo "views: $(1) $(2)"; \
	mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1); \
	VIEWS_NAME=$(1) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_WORK=$(VIEWS_WORK)/$(1) \
	VIEWS_DATABASE=$(VIEWS_WORK)/$(1)/6_final.odb VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	VIEWS_LIBS_SS="$(VIEWS_LIBS_SS)" VIEWS_LIBS_TT="$(VIEWS_LIBS_TT)" VIEWS_LIBS_FF="$(VIEWS_LIBS_FF)" \
	VIEWS_RULES=$(VIEWS_ORFS_RCX_RULES) $(4) \
	$(LAYPNR) -threads $(VIEWS_THREADS) -no_splash -exit $(VIEWS_SCRIPTS)/$(3) \
	> $(VIEWS_WORK)/$(1)/$(2).log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/$(1)/$(2).log; echo "views: ERROR $(1) $(2) failed, log $(VIEWS_WORK)/$(1)/$(2).log"; exit 1; }

# Damage the copy of $(1)'s views in folder $(2) as VIEWS_FAULT asks
views_comma := ,
views_pattern = $(subst ],\],$(subst [,\[,$(1)))
views_damage = $(if $(filter lef,$(VIEWS_FAULT)),sed -i '/^  PIN $(VIEWS_FAULT_PIN)$$/$(views_comma)/^  END $(VIEWS_FAULT_PIN)$$/d' $(2)/$(1).lef) \
	$(if $(filter arc,$(VIEWS_FAULT)),sed -i '/pin("$(call views_pattern,$(VIEWS_FAULT_PIN))")/$(views_comma)/^    }/s/setup_rising/hold_rising/' \
		$(foreach corner,$(VIEWS_CORNERS),$(2)/$(1)_$(corner).lib)) \
	$(if $(filter shift-arc,$(VIEWS_FAULT)),sed -i '/pin("$(call views_pattern,$(VIEWS_FAULT_SHIFT_PIN))")/$(views_comma)/^    }/s/setup_rising/hold_rising/' \
		$(foreach corner,$(VIEWS_CORNERS),$(2)/$(1)_shift_$(corner).lib))

# Stop when VIEWS_FAULT changed none of the copies
views_damage_check = $(if $(VIEWS_FAULT),@for file in $(notdir $(VIEWS_TEXT_$(1))); do \
		cmp -s $(2)/$$file $(VIEWS_DIR)/$(1)/$$file || exit 0; done; \
	echo "check_views: FAIL VIEWS_FAULT=$(VIEWS_FAULT) changed no view of $(1)"; exit 1)

# Model file of design $(1), mode $(2) and corner $(3)
views_lib = $(1)_$(if $(filter func,$(2)),,$(2)_)$(3).lib

# Check mode $(2) of $(1) at corner $(3): OpenSTA times the routed netlist,
# then OpenROAD compares the views and times the model
views_check_folder = $(VIEWS_WORK)/$(1)/check
views_check_settings = VIEWS_NAME=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_CHECK_WORK=$(views_check_folder) \
	VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(3).spef \
	VIEWS_SDC=$(views_check_folder)/$(1)_$(2).sdc VIEWS_LEF=$(views_check_folder)/$(1).lef \
	VIEWS_SDCS="$(foreach mode,$(VIEWS_MODES),$(views_check_folder)/$(1)_$(mode).sdc)" \
	VIEWS_LIB=$(views_check_folder)/$(call views_lib,$(1),$(2),$(3)) VIEWS_PINS=$(views_check_folder)/$(1)_pins.csv \
	VIEWS_LIFT="$(VIEWS_LIFT_$(2))" VIEWS_TECH_LEF=$(VIEWS_ORFS_TECH_LEF)
views_check_corner = ( \
	case $(3) in ss) libraries="$(VIEWS_LIBS_SS)";; tt) libraries="$(VIEWS_LIBS_TT)";; ff) libraries="$(VIEWS_LIBS_FF)";; esac; \
	env $(views_check_settings) VIEWS_LIBRARIES="$$libraries" VIEWS_CHECK_SIDE=netlist \
		$(STA) -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_PROJECT)/scripts/check_views.tcl \
		> $(views_check_folder)/netlist_$(2)_$(3).log 2>&1 \
		|| { tail -20 $(views_check_folder)/netlist_$(2)_$(3).log; echo "check_views: FAIL $(1) $(2) $(3): netlist timing stopped"; exit 1; }; \
	grep '^check_views:' $(views_check_folder)/netlist_$(2)_$(3).log; \
	env $(views_check_settings) VIEWS_CHECK_SIDE=model \
		$(OPENROAD) -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_PROJECT)/scripts/check_views.tcl \
		> $(views_check_folder)/model_$(2)_$(3).log 2>&1; \
	grep '^check_views:' $(views_check_folder)/model_$(2)_$(3).log \
		|| { tail -20 $(views_check_folder)/model_$(2)_$(3).log; echo "check_views: FAIL $(1) $(2) $(3): model check stopped"; }; \
	grep -qx "check_views: $(1) $(2) $(3): PASS" $(views_check_folder)/model_$(2)_$(3).log )

define views_design
VIEWS_OUT_$(1) := $(VIEWS_DIR)/$(1)
VIEWS_TEXT_$(1) := $$(VIEWS_OUT_$(1))/$(1).lef $$(VIEWS_OUT_$(1))/$(1)_pins.csv \
	$$(foreach mode,$(VIEWS_MODES),$$(foreach corner,$(VIEWS_CORNERS),$$(VIEWS_OUT_$(1))/$$(call views_lib,$(1),$$(mode),$$(corner)))) \
	$$(foreach mode,$(VIEWS_MODES),$$(VIEWS_OUT_$(1))/$(1)_$$(mode).sdc)
VIEWS_ALL_$(1) := $$(VIEWS_TEXT_$(1)) $$(VIEWS_OUT_$(1))/$(1).gds \
	$$(VIEWS_OUT_$(1))/$(1).v $$(VIEWS_OUT_$(1))/$(1)_pg.v \
	$$(foreach corner,$(VIEWS_CORNERS),$$(VIEWS_OUT_$(1))/$(1)_$$(corner).spef)

.PHONY: views-$(1) check-views-$(1)
views-$(1): $$(VIEWS_ALL_$(1))

$(VIEWS_SOURCE_$(1))/6_final.odb $(VIEWS_SOURCE_$(1))/6_final.gds:
	@echo "views: ERROR $(1) has no $$@ (set VIEWS_SOURCE_$(1), or leave $(1) out of VIEW_DESIGNS)"; exit 1

# Copy the database first, since a running flow rewrites it
$(VIEWS_WORK)/$(1)/6_final.odb: $(VIEWS_SOURCE_$(1))/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$$(VIEWS_OUT_$(1))/$(1).gds: $(VIEWS_SOURCE_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(VIEWS_OUT_$(1))/$(1).lef $$(VIEWS_OUT_$(1))/$(1).v $$(VIEWS_OUT_$(1))/$(1)_pg.v \
		$$(VIEWS_OUT_$(1))/$(1)_pins.csv &: $(VIEWS_WORK)/$(1)/6_final.odb \
		$(VIEWS_SCRIPTS)/abstract.tcl $(VIEWS_SCRIPTS)/common.tcl
	$$(call views_laypnr,$(1),abstract,abstract.tcl,)

$$(foreach corner,$(VIEWS_CORNERS),$$(VIEWS_OUT_$(1))/$(1)_$$(corner).spef) &: \
		$(VIEWS_WORK)/$(1)/6_final.odb $(VIEWS_SCRIPTS)/parasitics.tcl
	$$(call views_laypnr,$(1),parasitics,parasitics.tcl,)

$$(VIEWS_OUT_$(1))/$(1)_%.sdc: $(VIEWS_WORK)/$(1)/6_final.odb $$(VIEWS_OUT_$(1))/$(1)_ss.spef \
		$(VIEWS_SCRIPTS)/constraints.tcl $(VIEWS_SCRIPTS)/common.tcl $(VIEWS_SDC_func) $(VIEWS_SDC_shift)
	$$(call views_laypnr,$(1),constraints_$$*,constraints.tcl,VIEWS_MODE=$$* SIGNOFF_MODE=$$* \
		VIEWS_SDC=$$(VIEWS_SDC_$$*) VIEWS_SPEF=$$(VIEWS_OUT_$(1))/$(1)_ss.spef)

$$(foreach corner,$(VIEWS_CORNERS),$$(VIEWS_OUT_$(1))/$(1)_$$(corner).lib): $$(VIEWS_OUT_$(1))/$(1)_%.lib: \
		$(VIEWS_WORK)/$(1)/6_final.odb $$(VIEWS_OUT_$(1))/$(1)_%.spef \
		$$(VIEWS_OUT_$(1))/$(1)_func.sdc $(VIEWS_SCRIPTS)/timing_model.tcl $(VIEWS_SCRIPTS)/common.tcl
	$$(call views_laypnr,$(1),timing_model_$$*,timing_model.tcl,VIEWS_CORNER=$$* VIEWS_MODE=func \
		VIEWS_SDC=$$(VIEWS_OUT_$(1))/$(1)_func.sdc VIEWS_SPEF=$$(VIEWS_OUT_$(1))/$(1)_$$*.spef)

# The shift models lift the case analysis of scan_en for its own arcs only
$$(foreach corner,$(VIEWS_CORNERS),$$(VIEWS_OUT_$(1))/$(1)_shift_$$(corner).lib): $$(VIEWS_OUT_$(1))/$(1)_shift_%.lib: \
		$(VIEWS_WORK)/$(1)/6_final.odb $$(VIEWS_OUT_$(1))/$(1)_%.spef \
		$$(VIEWS_OUT_$(1))/$(1)_shift.sdc $(VIEWS_SCRIPTS)/timing_model.tcl $(VIEWS_SCRIPTS)/common.tcl
	$$(call views_laypnr,$(1),timing_model_shift_$$*,timing_model.tcl,VIEWS_CORNER=$$* VIEWS_MODE=shift \
		VIEWS_LIFT="$(VIEWS_LIFT_shift)" VIEWS_SDC=$$(VIEWS_OUT_$(1))/$(1)_shift.sdc VIEWS_SPEF=$$(VIEWS_OUT_$(1))/$(1)_$$*.spef)

# Check each mode's and corner's model against the routed netlist, on a
# damaged copy when VIEWS_FAULT names one
check-views-$(1): views-$(1)
	@rm -rf $(VIEWS_WORK)/$(1)/check
	@mkdir -p $(VIEWS_WORK)/$(1)/check
	@cp $$(VIEWS_TEXT_$(1)) $(VIEWS_WORK)/$(1)/check/
	$$(call views_damage,$(1),$(VIEWS_WORK)/$(1)/check)
	$$(call views_damage_check,$(1),$(VIEWS_WORK)/$(1)/check)
	@status=0; $$(foreach mode,$(VIEWS_MODES),$$(foreach corner,$(VIEWS_CORNERS),\
		$$(call views_check_corner,$(1),$$(mode),$$(corner)) || status=1;)) exit $$$$status
endef

$(foreach design,$(VIEW_DESIGNS),$(eval $(call views_design,$(design))))

.PHONY: views views-update check-views

views: $(addprefix views-,$(VIEW_DESIGNS))
	@$(if $(filter pdaf_eco,$(VIEW_DESIGNS))$(wildcard $(VIEWS_SOURCE_pdaf_eco)/6_final.odb),,echo "views: pdaf_eco left out, $(VIEWS_SOURCE_pdaf_eco)/6_final.odb does not exist yet")

# Copy the small text views into views/ for committing
views-update: views
	@for design in $(VIEW_DESIGNS); do \
		mkdir -p $(VIEWS_COMMITTED)/$$design; \
		cp $(VIEWS_DIR)/$$design/$$design.lef $(VIEWS_DIR)/$$design/$${design}_pins.csv \
			$(VIEWS_DIR)/$$design/$${design}_*.lib $(VIEWS_DIR)/$$design/$${design}_*.sdc $(VIEWS_COMMITTED)/$$design/; \
		echo "views: copied the text views of $$design into views/$$design"; \
	done

check-views: $(addprefix check-views-,$(VIEW_DESIGNS))
