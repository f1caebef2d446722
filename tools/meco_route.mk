# Metal-only fix: laypnr routes the changed nets around held wiring

MECO_ROUTE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))

# Run alone (make -f tools/meco_route.mk) as well as from the top Makefile
ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := meco-route
endif
ifeq ($(FLOW_MK),)
include $(dir $(MECO_ROUTE_MK))flow.mk
endif

PYTHON ?= python3

# Inputs: the patched DEF, with the old wiring of the changed nets taken
# out, and the names of the changed nets, one a line
MECO_ROUTE_DIR ?= $(FLOW_PROJECT)/build/meco/route
MECO_PATCHED_DEF ?= $(MECO_ROUTE_DIR)/patched.def
MECO_ROUTE_NETS ?= $(MECO_ROUTE_DIR)/nets.txt
MECO_ROUTE_THREADS ?= 4
MECO_BOTTOM_LAYER ?= M2
MECO_TOP_LAYER ?= M5

# DEF with the old wiring of the changed nets, for the layer table of the check
MECO_ROUTE_ORIGINAL ?=

MECO_ROUTE_SCRATCH := $(MECO_ROUTE_DIR)/scratch.def
MECO_ROUTE_ROUTED := $(MECO_ROUTE_DIR)/routed.def
MECO_ROUTE_FINAL := $(MECO_ROUTE_DIR)/final.def
MECO_ROUTE_LOGS := $(MECO_ROUTE_DIR)/logs
MECO_ROUTE_REPORTS := $(MECO_ROUTE_DIR)/reports

# Read the ORFS settings when only these goals are asked for
MECO_ROUTE_GOALS := meco-route meco-route-check
MECO_ROUTE_VARIABLES := TECH_LEF SC_LEF ADDITIONAL_LEFS MIN_CLK_ROUTING_LAYER
ifneq ($(filter $(MECO_ROUTE_GOALS),$(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))),)
$(shell mkdir -p $(MECO_ROUTE_DIR) && $(FLOW_ORFS) $(addprefix print-,$(MECO_ROUTE_VARIABLES)) 2>&1 \
	| sed -n 's/^\([A-Z0-9_]*\): \(.*\)$$/ORFS_\1 := \2/p' > $(MECO_ROUTE_DIR)/orfs.mk)
include $(MECO_ROUTE_DIR)/orfs.mk
endif

MECO_ROUTE_LEFS = $(ORFS_SC_LEF) $(ORFS_ADDITIONAL_LEFS)
MECO_HOLD = $(PYTHON) $(FLOW_PROJECT)/scripts/meco_hold_nets.py
MECO_CHECK = $(PYTHON) $(FLOW_PROJECT)/scripts/meco_check_route.py
MECO_CHECK_ENV = TECH_LEF=$(ORFS_TECH_LEF) LEF_FILES="$(MECO_ROUTE_LEFS)" MECO_NETS=$(MECO_ROUTE_NETS) \
	MECO_REPORTS=$(MECO_ROUTE_REPORTS)

.PHONY: meco-route meco-route-check
meco-route: $(MECO_ROUTE_FINAL)

# Every net but the changed ones becomes special wiring in the scratch
# layout, and the wires of held nets with a non-default rule become routing
# blockages as wide as that rule's spacing asks
$(MECO_ROUTE_SCRATCH): $(MECO_PATCHED_DEF) $(MECO_ROUTE_NETS) $(FLOW_PROJECT)/scripts/meco_hold_nets.py
	@test -n "$(ORFS_TECH_LEF)" || { echo "meco_route: ERROR no technology LEF from ORFS"; exit 1; }
	$(MECO_HOLD) hold --def $(MECO_PATCHED_DEF) --nets $(MECO_ROUTE_NETS) \
		--tech-lef $(ORFS_TECH_LEF) --bottom-layer $(MECO_BOTTOM_LAYER) --top-layer $(MECO_TOP_LAYER) --out $@

$(MECO_ROUTE_ROUTED): $(MECO_ROUTE_SCRATCH) $(FLOW_PROJECT)/flow/meco_route.tcl
	@mkdir -p $(MECO_ROUTE_LOGS) $(MECO_ROUTE_REPORTS)
	set -o pipefail; \
	TECH_LEF=$(ORFS_TECH_LEF) LEF_FILES="$(MECO_ROUTE_LEFS)" MECO_SCRATCH_DEF=$< MECO_ROUTED_DEF=$@ \
	MECO_NETS=$(MECO_ROUTE_NETS) MECO_REPORTS=$(MECO_ROUTE_REPORTS) MECO_THREADS=$(MECO_ROUTE_THREADS) \
	MECO_BOTTOM_LAYER=$(MECO_BOTTOM_LAYER) MECO_TOP_LAYER=$(MECO_TOP_LAYER) \
	MECO_CLOCK_BOTTOM_LAYER=$(ORFS_MIN_CLK_ROUTING_LAYER) \
	$(LAYPNR) -threads $(MECO_ROUTE_THREADS) -no_splash -exit $(FLOW_PROJECT)/flow/meco_route.tcl \
		2>&1 | tee $(MECO_ROUTE_LOGS)/meco_route.log | { grep --line-buffered -E '^meco_route: |DRT-0199|LPN-0001' || true; }

# The routed wiring of the changed nets goes into the patched DEF, and
# nothing else of the scratch layout does
$(MECO_ROUTE_FINAL): $(MECO_ROUTE_ROUTED) $(MECO_PATCHED_DEF)
	$(MECO_HOLD) splice --def $(MECO_PATCHED_DEF) --routed $< --nets $(MECO_ROUTE_NETS) \
		--tech-lef $(ORFS_TECH_LEF) --top-layer $(MECO_TOP_LAYER) --out $@

# Compare the held nets before and after the router, then the patched and
# the final DEF, then the design rules around the changed nets
meco-route-check: $(MECO_ROUTE_FINAL)
	$(MECO_CHECK) held --before $(MECO_PATCHED_DEF) --after $(MECO_ROUTE_ROUTED) \
		--nets $(MECO_ROUTE_NETS) --tech-lef $(ORFS_TECH_LEF)
	$(MECO_CHECK) final --before $(MECO_PATCHED_DEF) --after $(MECO_ROUTE_FINAL) \
		$(if $(MECO_ROUTE_ORIGINAL),--original $(MECO_ROUTE_ORIGINAL)) --nets $(MECO_ROUTE_NETS) \
		--tech-lef $(ORFS_TECH_LEF) --lef $(MECO_ROUTE_LEFS) \
		--bottom-layer $(MECO_BOTTOM_LAYER) --top-layer $(MECO_TOP_LAYER)
	set -o pipefail; $(MECO_CHECK_ENV) MECO_CHECK_DEF=$(MECO_PATCHED_DEF) MECO_CHECK_TAG=before MECO_BASELINE=1 \
		$(OPENROAD) -no_splash -threads $(MECO_ROUTE_THREADS) -exit $(FLOW_PROJECT)/scripts/meco_check_def.tcl \
		2>&1 | tee $(MECO_ROUTE_LOGS)/check_before.log | { grep --line-buffered '^meco_check_def: ' || true; }
	set -o pipefail; $(MECO_CHECK_ENV) MECO_CHECK_DEF=$(MECO_ROUTE_FINAL) MECO_CHECK_TAG=after \
		MECO_DRC_BASELINE=$(MECO_ROUTE_REPORTS)/before_drc.rpt \
		$(OPENROAD) -no_splash -threads $(MECO_ROUTE_THREADS) -exit $(FLOW_PROJECT)/scripts/meco_check_def.tcl \
		2>&1 | tee $(MECO_ROUTE_LOGS)/check_after.log | { grep --line-buffered '^meco_check_def: ' || true; }
