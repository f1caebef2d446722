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

# Clock arrivals of a final layout on its extracted parasitics, at SS and FF
# in the functional mode and at SS in the shift mode, with each line SRAM's
# lead on the register mean. At SS in the functional mode the clk insertion
# delay must be at most 300 ps and its skew at most 35 ps, every line SRAM
# must lead by 75 to 100 ps, and the clock gates' enables must meet setup.
# Release 1.3.1 has 383.7 ps, 35.8 ps and leads of 33.2 to 103.3 ps.
CLOCKS_NAME ?= pdaf
CLOCKS_LAYOUT ?= $(RESULTS_DIR)/6_final.def
CLOCKS_SPEF ?= $(RESULTS_DIR)/6_final.spef
CLOCKS_OUT ?= $(BUILD)/clocks
CLOCKS_INSERTION_LIMIT ?= 300
CLOCKS_SKEW_LIMIT ?= 35
CLOCKS_SRAM_LEAD_MIN ?= 75
CLOCKS_SRAM_LEAD_MAX ?= 100
CLOCKS_GATE_SLACK_MIN ?= 0
CLOCKS_SESSIONS := ss:func ff:func ss:shift
CLOCKS_ORFS_VARIABLES := WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS TECH_LEF SC_LEF ADDITIONAL_LEFS \
	SRAM_CLOCK_LEAD
CLOCKS_WORK = $(CLOCKS_OUT)/$(CLOCKS_NAME)

# A bad input for check-clocks to fail on: spef cuts the SPEF before the
# first net past its middle line, so that it still parses, missing names a
# SPEF that does not exist, and stop adds a cut Liberty file, on which each
# session stops with a syntax error before its verdict
CLOCKS_FAULT ?=
CLOCKS_PENDING ?= signoff/pending

.PHONY: check-clocks
check-clocks:
	@mkdir -p $(CLOCKS_WORK)
	@rm -f $(CLOCKS_WORK)/*.log $(CLOCKS_WORK)/*.spef $(CLOCKS_OUT)/$(CLOCKS_NAME).csv
	@$(FLOW_ORFS) $(addprefix print-,$(CLOCKS_ORFS_VARIABLES)) 2>&1 \
		| sed -n 's/^\([A-Z0-9_]*\): \(.*\)$$/\1="\2"/p' > $(CLOCKS_WORK)/orfs.sh
	@spef=$(CLOCKS_SPEF); cut_library=; \
	case "$(CLOCKS_FAULT)" in \
		spef) spef=$(CLOCKS_WORK)/truncated.spef; \
			awk -v half=$$(( $$(wc -l < $(CLOCKS_SPEF)) / 2 )) 'NR > half && /^\*D_NET/ { exit } { print }' \
				$(CLOCKS_SPEF) > $$spef;; \
		missing) spef=$(CLOCKS_WORK)/missing.spef;; \
		stop) cut_library=$(CLOCKS_WORK)/cut.lib;; \
	esac; \
	. $(CLOCKS_WORK)/orfs.sh; \
	status=0; \
	for session in $(CLOCKS_SESSIONS); do \
		corner=$${session%:*}; mode=$${session#*:}; \
		case $$corner in ss) libraries="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS";; ff) libraries="$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS";; esac; \
		if [ -n "$$cut_library" ]; then \
			set -- $$libraries; head -c 3000 $$1 > $$cut_library; libraries="$$libraries $$cut_library"; \
		fi; \
		log=$(CLOCKS_WORK)/$${corner}_$$mode.log; \
		CLOCKS_NAME=$(CLOCKS_NAME) CLOCKS_CORNER=$$corner CLOCKS_MODE=$$mode SIGNOFF_MODE=$$mode \
			CLOCKS_LAYOUT=$(CLOCKS_LAYOUT) CLOCKS_SPEF=$$spef CLOCKS_SDC=$(CURDIR)/flow/pdaf_$$mode.sdc \
			CLOCKS_LIBRARIES="$$libraries" CLOCKS_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
			CLOCKS_SRAM_LEAD="$$SRAM_CLOCK_LEAD" CLOCKS_OUT=$(CLOCKS_OUT) \
			CLOCKS_INSERTION_LIMIT="$(CLOCKS_INSERTION_LIMIT)" CLOCKS_SKEW_LIMIT="$(CLOCKS_SKEW_LIMIT)" \
			CLOCKS_SRAM_LEAD_MIN="$(CLOCKS_SRAM_LEAD_MIN)" CLOCKS_SRAM_LEAD_MAX="$(CLOCKS_SRAM_LEAD_MAX)" \
			CLOCKS_GATE_SLACK_MIN="$(CLOCKS_GATE_SLACK_MIN)" \
			openroad -no_splash -threads 4 -exit scripts/check_clocks.tcl > $$log 2>&1; \
		code=$$?; \
		grep '^check_clocks:' $$log; \
		if [ $$code -ne 0 ] || [ "$$(tail -n 1 $$log)" != "check_clocks: PASS" ]; then \
			grep -q '^check_clocks: FAIL' $$log || { tail -n 20 $$log; \
				echo "check_clocks: FAIL $(CLOCKS_NAME) $$corner $$mode: session stopped, log $$log"; }; \
			status=1; \
		fi; \
	done; \
	rm -f $(CLOCKS_WORK)/truncated.spef $(CLOCKS_WORK)/cut.lib; \
	case "$(CLOCKS_FAULT)" in spef|missing) ;; *) \
		if [ $$status -ne 0 ]; then \
			$(PYTHON) scripts/pending_misses.py --check check_clocks --design $(CLOCKS_NAME) --pending $(CLOCKS_PENDING) \
				--log $(CLOCKS_WORK)/*.log && status=0; \
		fi;; \
	esac; \
	exit $$status

# check-clocks on a run that stops before its verdict, with every bound on
# a pending list of its own: it must fail
CLOCKS_STOP_OUT = $(BUILD)/clocks-stop-fault

.PHONY: check-clocks-stop-fault
check-clocks-stop-fault:
	@mkdir -p $(CLOCKS_STOP_OUT)
	@printf '%s every design, for this fault case\n' '*/check-clocks/insertion_delay' '*/check-clocks/skew' \
		'*/check-clocks/sram_lead' '*/check-clocks/gate_enable' > $(CLOCKS_STOP_OUT)/pending
	@$(MAKE) --no-print-directory check-clocks CLOCKS_FAULT=stop CLOCKS_OUT=$(CLOCKS_STOP_OUT) \
		CLOCKS_PENDING=$(CLOCKS_STOP_OUT)/pending > $(CLOCKS_STOP_OUT)/make.log 2>&1; \
	code=$$?; \
	grep '^pending_misses:' $(CLOCKS_STOP_OUT)/make.log; \
	if [ $$code -ne 0 ] && grep -q '^pending_misses: FAIL .*stopped without a verdict' $(CLOCKS_STOP_OUT)/make.log; then \
		echo "check-clocks-stop-fault: PASS check-clocks failed on the stopped sessions"; \
	else \
		tail -n 20 $(CLOCKS_STOP_OUT)/make.log; \
		echo "check-clocks-stop-fault: FAIL check-clocks exited $$code without failing on the stopped sessions"; exit 1; \
	fi

# Hold buffers of a final netlist by the class of the endpoint that they
# pad: at most 1,200 in all and 400 on line SRAM pins, where release 1.3.1
# has 2,005 and 1,261
HOLD_BUFFERS_NAME ?= pdaf
HOLD_BUFFERS_NETLIST ?= $(RESULTS_DIR)/6_final.v
HOLD_BUFFERS_LIMIT ?= 1200
HOLD_BUFFERS_SRAM_LIMIT ?= 400
HOLD_BUFFERS_OUT ?= $(BUILD)/hold-buffers
HOLD_BUFFERS_PENDING ?= signoff/pending

# A bad input for check-hold-buffers to fail on: stop adds a cut LEF file,
# on which the run stops with a syntax error before its verdict
HOLD_BUFFERS_FAULT ?=
HOLD_BUFFERS_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef)

.PHONY: check-hold-buffers
check-hold-buffers:
	@mkdir -p $(HOLD_BUFFERS_OUT)
	@lef_files="$(HOLD_BUFFERS_LEFS)"; \
	if [ "$(HOLD_BUFFERS_FAULT)" = stop ]; then \
		head -c 3000 $(word 2,$(HOLD_BUFFERS_LEFS)) > $(HOLD_BUFFERS_OUT)/cut.lef; lef_files="$$lef_files $(HOLD_BUFFERS_OUT)/cut.lef"; \
	fi; \
	NETLIST=$(HOLD_BUFFERS_NETLIST) LEF_FILES="$$lef_files" HOLD_BUFFERS_NAME=$(HOLD_BUFFERS_NAME) \
		HOLD_BUFFERS_LIMIT="$(HOLD_BUFFERS_LIMIT)" HOLD_BUFFERS_SRAM_LIMIT="$(HOLD_BUFFERS_SRAM_LIMIT)" \
		HOLD_BUFFERS_CSV=$(HOLD_BUFFERS_OUT)/$(HOLD_BUFFERS_NAME).csv \
		openroad -no_splash -exit scripts/count_hold_buffers.tcl > $(HOLD_BUFFERS_OUT)/$(HOLD_BUFFERS_NAME).log 2>&1; \
	code=$$?; \
	grep '^count_hold_buffers:' $(HOLD_BUFFERS_OUT)/$(HOLD_BUFFERS_NAME).log; \
	if [ $$code -ne 0 ] || [ "$$(tail -n 1 $(HOLD_BUFFERS_OUT)/$(HOLD_BUFFERS_NAME).log)" != "count_hold_buffers: PASS" ]; then \
		grep -q '^count_hold_buffers: FAIL' $(HOLD_BUFFERS_OUT)/$(HOLD_BUFFERS_NAME).log || { tail -n 20 $(HOLD_BUFFERS_OUT)/$(HOLD_BUFFERS_NAME).log; \
			echo "count_hold_buffers: FAIL $(HOLD_BUFFERS_NAME): session stopped"; }; \
		$(PYTHON) scripts/pending_misses.py --check count_hold_buffers --design $(HOLD_BUFFERS_NAME) \
			--pending $(HOLD_BUFFERS_PENDING) --log $(HOLD_BUFFERS_OUT)/$(HOLD_BUFFERS_NAME).log || exit 1; \
	fi

# check-hold-buffers on a run that stops before its verdict, with both
# limits on a pending list of its own: it must fail
HOLD_BUFFERS_STOP_OUT = $(BUILD)/hold-buffers-stop-fault

.PHONY: check-hold-buffers-stop-fault
check-hold-buffers-stop-fault:
	@mkdir -p $(HOLD_BUFFERS_STOP_OUT)
	@printf '%s every design, for this fault case\n' '*/check-hold-buffers/total' '*/check-hold-buffers/sram' \
		> $(HOLD_BUFFERS_STOP_OUT)/pending
	@$(MAKE) --no-print-directory check-hold-buffers HOLD_BUFFERS_FAULT=stop HOLD_BUFFERS_OUT=$(HOLD_BUFFERS_STOP_OUT) \
		HOLD_BUFFERS_PENDING=$(HOLD_BUFFERS_STOP_OUT)/pending > $(HOLD_BUFFERS_STOP_OUT)/make.log 2>&1; \
	code=$$?; \
	grep '^pending_misses:' $(HOLD_BUFFERS_STOP_OUT)/make.log; \
	if [ $$code -ne 0 ] && grep -q '^pending_misses: FAIL .*stopped without a verdict' $(HOLD_BUFFERS_STOP_OUT)/make.log; then \
		echo "check-hold-buffers-stop-fault: PASS check-hold-buffers failed on the stopped run"; \
	else \
		tail -n 20 $(HOLD_BUFFERS_STOP_OUT)/make.log; \
		echo "check-hold-buffers-stop-fault: FAIL check-hold-buffers exited $$code without failing on the stopped run"; exit 1; \
	fi

# Hold slack of the endpoints near a miss, by class, at one corner in the
# functional mode: on a layout's extracted parasitics, or with HOLD_SPEF =
# estimate on wires estimated from placement as the clock tree stage does
HOLD_LAYOUT ?= $(RESULTS_DIR)/6_final.def
HOLD_SPEF ?= $(RESULTS_DIR)/6_final.spef
HOLD_CORNER ?= ff
HOLD_CSV ?= $(HOLD_BUFFERS_OUT)/slack_$(HOLD_CORNER).csv

.PHONY: hold-by-class
hold-by-class:
	@mkdir -p $(dir $(HOLD_CSV))
	@$(FLOW_ORFS) print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-TECH_LEF \
		print-SC_LEF print-ADDITIONAL_LEFS print-PLATFORM_DIR 2>&1 \
		| sed -n 's/^\([A-Z0-9_]*\): \(.*\)$$/\1="\2"/p' > $(HOLD_CSV).orfs.sh
	@. $(HOLD_CSV).orfs.sh; \
	case $(HOLD_CORNER) in ss) libraries="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS";; \
		ff) libraries="$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS";; *) echo "hold_by_class: FAIL corner $(HOLD_CORNER)"; exit 1;; esac; \
	HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_SPEF=$(HOLD_SPEF) HOLD_CORNER=$(HOLD_CORNER) HOLD_CSV=$(HOLD_CSV) \
		HOLD_SDC=$(CURDIR)/flow/pdaf_func.sdc HOLD_LIBRARIES="$$libraries" HOLD_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
		PLATFORM_DIR=$$PLATFORM_DIR openroad -no_splash -threads 4 -exit scripts/hold_by_class.tcl > $(HOLD_CSV:.csv=.log) 2>&1; \
	code=$$?; \
	grep '^hold_by_class:' $(HOLD_CSV:.csv=.log); \
	[ $$code -eq 0 ] && [ "$$(tail -n 1 $(HOLD_CSV:.csv=.log))" = "hold_by_class: PASS" ]

# Worst port paths of a final layout at SS and FF, for the run records
PORTS_NETLIST ?= $(RESULTS_DIR)/6_final.v
PORTS_SPEF ?= $(RESULTS_DIR)/6_final.spef

PORTS_WORK = $(BUILD)/port-paths

.PHONY: port-paths
port-paths:
	@mkdir -p $(PORTS_WORK)
	@$(FLOW_ORFS) print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS 2>&1 \
		| sed -n 's/^\([A-Z0-9_]*\): \(.*\)$$/\1="\2"/p' > $(PORTS_WORK)/orfs.sh
	@. $(PORTS_WORK)/orfs.sh; \
	for corner in ss ff; do \
		case $$corner in ss) libraries="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS";; ff) libraries="$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS";; esac; \
		PORTS_NETLIST=$(PORTS_NETLIST) PORTS_SPEF=$(PORTS_SPEF) PORTS_CORNER=$$corner PORTS_LIBRARIES="$$libraries" \
			sta -no_splash -threads 4 -exit scripts/report_port_paths.tcl > $(PORTS_WORK)/$$corner.log 2>&1; \
		code=$$?; \
		grep '^report_port_paths:' $(PORTS_WORK)/$$corner.log; \
		[ $$code -eq 0 ] && ! grep -q '^report_port_paths: FAIL' $(PORTS_WORK)/$$corner.log || exit 1; \
	done

# The three levels to GDS and their views, then for each level the whole
# sign-off and the project's own checks on its final layout; a miss of any
# of them fails the target, unless signoff/pending lists that bound of the
# own clock and hold-buffer checks. The metal-only fix's sign-off comes
# last, after its own checks.
SIGNOFF_ARGS ?=
ECO_RESULTS_DIR := $(BUILD)/eco/results
MECO_RESULTS_DIR := $(BUILD)/meco/results

signoff: gds
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory check-eco-except
	$(MAKE) --no-print-directory meco
	$(MAKE) --no-print-directory check-meco-except check-meco-nets-rerouted
	$(MAKE) --no-print-directory views VIEW_DESIGNS="pdaf pdaf_eco pdaf_meco"
	signoff run signoff/pdaf.toml --out $(BUILD)/signoff/full -j $(NUM_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory check-targets TARGETS_LAYOUT=$(RESULTS_DIR)/6_final.def TARGETS_POST_CTS=1
	$(MAKE) --no-print-directory check-hold-buffers HOLD_BUFFERS_NAME=pdaf HOLD_BUFFERS_NETLIST=$(RESULTS_DIR)/6_final.v
	$(MAKE) --no-print-directory check-clocks CLOCKS_NAME=pdaf CLOCKS_LAYOUT=$(RESULTS_DIR)/6_final.def \
		CLOCKS_SPEF=$(RESULTS_DIR)/6_final.spef
	$(MAKE) --no-print-directory check-layout-final
	$(MAKE) --no-print-directory check-layout-spares-fault SPARES_FAULT_LAYOUT=$(RESULTS_DIR)/6_final.def
	$(MAKE) --no-print-directory check-views VIEW_DESIGNS="pdaf pdaf_eco pdaf_meco"
	signoff run signoff/pdaf_eco.toml --out $(BUILD)/signoff/eco -j $(NUM_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-fourstate
	$(MAKE) --no-print-directory scan-sim SCAN_RESULTS=$(abspath $(ECO_RESULTS_DIR)) SCAN_DIR=$(BUILD)/eco/scan
	$(MAKE) --no-print-directory check-targets TARGETS_LAYOUT=$(ECO_RESULTS_DIR)/6_final.def TARGETS_POST_CTS=1
	$(MAKE) --no-print-directory check-hold-buffers HOLD_BUFFERS_NAME=pdaf_eco HOLD_BUFFERS_NETLIST=$(ECO_RESULTS_DIR)/6_final.v
	$(MAKE) --no-print-directory check-clocks CLOCKS_NAME=pdaf_eco CLOCKS_LAYOUT=$(ECO_RESULTS_DIR)/6_final.def \
		CLOCKS_SPEF=$(ECO_RESULTS_DIR)/6_final.spef
	$(MAKE) --no-print-directory eco-check-layout
	$(MAKE) --no-print-directory meco-fourstate
	$(MAKE) --no-print-directory scan-sim SCAN_RESULTS=$(abspath $(MECO_RESULTS_DIR)) SCAN_DIR=$(BUILD)/meco/scan
	$(MAKE) --no-print-directory check-targets TARGETS_LAYOUT=$(MECO_RESULTS_DIR)/6_final.def TARGETS_POST_CTS=1
	$(MAKE) --no-print-directory check-hold-buffers HOLD_BUFFERS_NAME=pdaf_meco HOLD_BUFFERS_NETLIST=$(MECO_RESULTS_DIR)/6_final.v
	$(MAKE) --no-print-directory check-clocks CLOCKS_NAME=pdaf_meco CLOCKS_LAYOUT=$(MECO_RESULTS_DIR)/6_final.def \
		CLOCKS_SPEF=$(MECO_RESULTS_DIR)/6_final.spef
	LAYOUT_FILE=$(MECO_RESULTS_DIR)/6_final.def SPARE_MAP=$(BUILD)/meco/map/map.csv FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -exit scripts/check_layout.tcl
	$(MAKE) --no-print-directory check-masks MASKS_FINAL=$(MECO_RESULTS_DIR)/6_final.def
	$(MAKE) --no-print-directory check-masks-fault
	$(MAKE) --no-print-directory check-frozen-lists-fault
	$(MAKE) --no-print-directory check-clock-spacing
	$(MAKE) --no-print-directory check-clock-spacing-fault
	$(MAKE) --no-print-directory check-clocks-stop-fault
	$(MAKE) --no-print-directory check-hold-buffers-stop-fault
	$(MAKE) --no-print-directory meco-edit-fault
	signoff run signoff/pdaf_meco.toml --out $(BUILD)/signoff/meco -j $(NUM_CORES) $(SIGNOFF_ARGS)

# Picture of the designed clk tree over the floorplan, from the final layout
# of a CLOCK_TRUNK=1 build, for the plan's Clocking section; it fails on a
# layout without the designed tree
CLOCK_PICTURE_DEF ?= $(RESULTS_DIR)/6_final.def
CLOCK_PICTURE ?= doc/images/clock_tree.svg

.PHONY: clock-picture
clock-picture:
	@$(PYTHON) scripts/clock_picture.py --def $(CLOCK_PICTURE_DEF) --out $(CLOCK_PICTURE) \
		--lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
		asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# Hold padding on each line SRAM's inputs beside that SRAM's clock latency
# at SS, from a final netlist and the table that make check-clocks wrote for
# the same design (a report; it fails only on input that it cannot read)
SRAM_HOLD_NAME ?= pdaf
SRAM_HOLD_NETLIST ?= $(RESULTS_DIR)/6_final.v

.PHONY: report-sram-hold
report-sram-hold:
	@mkdir -p $(HOLD_BUFFERS_OUT)
	python3 scripts/sram_hold_table.py $(SRAM_HOLD_NETLIST) $(CLOCKS_OUT)/$(SRAM_HOLD_NAME).csv \
		--csv $(HOLD_BUFFERS_OUT)/$(SRAM_HOLD_NAME)_sram.csv

# Floorplan and scan targets on the frozen design's final layout
.PHONY: check-layout-final
check-layout-final:
	LAYOUT_FILE=$(RESULTS_DIR)/6_final.def FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/check_layout.tcl

# The spare rule of the layout check, seen failing: a copy of a layout
# without one spare cluster must fail check_layout.tcl on that rule, and
# this target fails if it passes. By default the cluster is the one at the
# core's south-west corner, whose corner cells have no other cluster within
# reach; one inside the grid may be missed within the rule, as the grid
# keeps legalization's allowance in hand. SPARES_FAULT_CLUSTER may name
# another cluster by number.
SPARES_FAULT_LAYOUT ?= $(PLACED_DEF)
SPARES_FAULT_CLUSTER ?= corner
SPARES_FAULT_DIR ?= $(WORK_HOME)/spares-fault

.PHONY: check-layout-spares-fault
check-layout-spares-fault:
	@test -f "$(SPARES_FAULT_LAYOUT)" || { echo "check-layout-spares-fault: FAIL no layout $(SPARES_FAULT_LAYOUT)"; exit 1; }
	@mkdir -p $(SPARES_FAULT_DIR)
	@$(PYTHON) scripts/drop_spare_cluster.py $(SPARES_FAULT_LAYOUT) $(SPARES_FAULT_DIR)/fault.def $(SPARES_FAULT_CLUSTER)
	@LAYOUT_FILE=$(SPARES_FAULT_DIR)/fault.def FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/check_layout.tcl \
		> $(SPARES_FAULT_DIR)/check_layout.log 2>&1; \
	code=$$?; \
	grep -e '^check_layout: spares' -e '^check_layout: MISS' -e '^check_layout: FAIL' -e '^check_layout: PASS' \
		$(SPARES_FAULT_DIR)/check_layout.log; \
	if [ $$code -eq 0 ]; then \
		echo "check-layout-spares-fault: FAIL the check passed on the layout without one spare cluster (SPARES_FAULT_CLUSTER=$(SPARES_FAULT_CLUSTER))"; exit 1; \
	fi; \
	if ! grep -q '^check_layout: MISS .* from a spare ' $(SPARES_FAULT_DIR)/check_layout.log; then \
		tail -n 20 $(SPARES_FAULT_DIR)/check_layout.log; \
		echo "check-layout-spares-fault: FAIL the check failed, but not on the spare rule"; exit 1; \
	fi; \
	rm -f $(SPARES_FAULT_DIR)/fault.def; \
	echo "check-layout-spares-fault: PASS the check failed on the layout without one spare cluster (SPARES_FAULT_CLUSTER=$(SPARES_FAULT_CLUSTER))"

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

# Metal-only fix sources: copies of the frozen RTL, bench and reference
# model with the patches in meco/ applied in name order
MECO_DIR := $(BUILD)/meco
MECO_SRC := $(MECO_DIR)/src

.PHONY: meco-src
meco-src:
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	cp -r rtl tb model $(MECO_SRC)/
	for patch in $(sort $(wildcard meco/*.patch)); do \
		echo "meco: applying $$patch"; \
		patch --no-backup-if-mismatch -s -p1 -d $(MECO_SRC) < $$patch || exit 1; \
	done

# Metal-only fix cases in tests/cases/meco, written and checked by the
# patched reference model
.PHONY: meco-model
meco-model: meco-src
	$(PYTHON) $(MECO_SRC)/model/gen_cases.py --h-range $(H_RANGE) --meco --out tests/cases
	$(PYTHON) $(MECO_SRC)/model/pdaf_model.py --selftest --cases tests/cases

# Four-state simulation of the metal-only fix RTL through both resets
.PHONY: meco-fourstate
meco-fourstate: meco-src
	sed -e 's#^rtl/#$(MECO_SRC)/rtl/#' -e 's#^tb/#$(MECO_SRC)/tb/#' tb/fourstate/pdaf_fourstate_tb.f > $(MECO_DIR)/fourstate.f
	$(MAKE) --no-print-directory fourstate FOURSTATE_LIST=$(MECO_DIR)/fourstate.f

# Sign-off groups of the metal-only fix that CI runs on every landing
.PHONY: ci-signoff-meco
ci-signoff-meco: meco-src
	signoff run signoff/pdaf_meco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-meco

# Four-state simulation of the patched RTL through both resets
.PHONY: eco-fourstate
eco-fourstate: eco-src
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' tb/fourstate/pdaf_fourstate_tb.f > $(ECO_DIR)/fourstate.f
	$(MAKE) --no-print-directory fourstate FOURSTATE_LIST=$(ECO_DIR)/fourstate.f

# Sign-off groups of the ECO level that CI runs on every landing
.PHONY: ci-signoff-eco
ci-signoff-eco: eco-src
	signoff run signoff/pdaf_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-eco

# The scan chains' second order applied to the placed database: proved
# equal to the RTL, and every chain flushed in the order it writes
.PHONY: check-restitch
check-restitch: equivalence-restitch
	$(MAKE) --no-print-directory scan-sim SCAN_LAYOUT=$(BUILD)/restitch/restitched.odb \
		SCAN_CHAINS=$(BUILD)/restitch/scan_chains.txt SCAN_DIR=$(BUILD)/restitch/scan

# Masks of a changed layout against the layout it started from, layer by
# layer. A metal-only fix keeps M6 to M9 and V5 to V9 as built
MASKS_START ?= $(RESULTS_DIR)/6_final.def
MASKS_FINAL ?=
MASKS_HOLD ?= M6,M7,M8,M9,V5,V6,V7,V8,V9
MASKS_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
MASKS_OUT ?= $(BUILD)/masks
MASKS_COMPARE = $(PYTHON) scripts/compare_def_layers.py --lef $(MASKS_LEF) --hold $(MASKS_HOLD)

.PHONY: check-masks check-masks-fault
check-masks:
	@test -n "$(MASKS_FINAL)" || { echo "check_masks: FAIL MASKS_FINAL names no layout"; exit 1; }
	@$(MASKS_COMPARE) $(MASKS_START) $(MASKS_FINAL)

# A bad input for check-masks: a copy of the start with one M6 wire moved by
# 4 database units, which the comparison must report as a held mask changed
check-masks-fault:
	@mkdir -p $(MASKS_OUT)
	@awk -v layer=M6 -v shift=4 -f tests/move_def_wire.awk $(MASKS_START) > $(MASKS_OUT)/moved_m6.def
	@set -o pipefail; $(MASKS_COMPARE) $(MASKS_START) $(MASKS_OUT)/moved_m6.def 2>&1 | tee $(MASKS_OUT)/fault.log; \
	code=$$?; \
	rm -f $(MASKS_OUT)/moved_m6.def; \
	if [ $$code -eq 1 ] && grep -q '^compare_def_layers: held mask M6 changed' $(MASKS_OUT)/fault.log; then \
		echo "check_masks_fault: PASS the moved M6 wire was caught"; \
	else \
		echo "check_masks_fault: FAIL the comparison exited $$code without naming M6 as changed"; \
		exit 1; \
	fi

# The clock rule around the nets that the metal-only fix rerouted: no wire
# or via pad of a rerouted net comes closer than a non-default rule's
# spacing to a clock wire or via pad with that rule, and a rerouted clock
# net keeps its start rule, width and spacing
CLOCK_SPACING_DEF ?= $(MECO_RESULTS_DIR)/6_final.def
CLOCK_SPACING_NETS ?= $(MECO_RESULTS_DIR)/2_edit_nets.txt
CLOCK_SPACING_START ?= $(RESULTS_DIR)/6_final.def
CLOCK_SPACING_OUT ?= $(BUILD)/clock-spacing
CLOCK_SPACING = $(PYTHON) scripts/check_clock_spacing.py

.PHONY: check-clock-spacing check-clock-spacing-fault
check-clock-spacing:
	@mkdir -p $(CLOCK_SPACING_OUT)
	@$(CLOCK_SPACING) check --def $(CLOCK_SPACING_DEF) --nets $(CLOCK_SPACING_NETS) --tech-lef $(MASKS_LEF) \
		--start $(CLOCK_SPACING_START) --report $(CLOCK_SPACING_OUT)/report.txt

# Bad inputs for check-clock-spacing: a copy of the final layout with one
# rerouted wire put one track beside a clock wire of the rule (beside), one
# with a via alone of a rerouted net put there (pad), and one with the
# rerouted clock net given that rule (rule); the check must fail each with
# a finding of that kind
check-clock-spacing-fault:
	@mkdir -p $(CLOCK_SPACING_OUT)
	@status=0; for kind in beside pad rule; do \
		case $$kind in beside) finding=SPACING;; pad) finding=PAD;; rule) finding=RULE;; esac; \
		$(CLOCK_SPACING) fault --kind $$kind --def $(CLOCK_SPACING_DEF) --nets $(CLOCK_SPACING_NETS) \
			--tech-lef $(MASKS_LEF) --out $(CLOCK_SPACING_OUT)/fault_$$kind.def || { status=1; continue; }; \
		$(CLOCK_SPACING) check --def $(CLOCK_SPACING_OUT)/fault_$$kind.def --nets $(CLOCK_SPACING_NETS) \
			--tech-lef $(MASKS_LEF) --start $(CLOCK_SPACING_START) --report $(CLOCK_SPACING_OUT)/fault_$$kind.txt \
			> $(CLOCK_SPACING_OUT)/fault_$$kind.log 2>&1; \
		code=$$?; \
		grep -m 3 "FIND $$finding" $(CLOCK_SPACING_OUT)/fault_$$kind.log; \
		rm -f $(CLOCK_SPACING_OUT)/fault_$$kind.def; \
		if [ $$code -eq 1 ] && grep -q "FIND $$finding" $(CLOCK_SPACING_OUT)/fault_$$kind.log; then \
			echo "check-clock-spacing-fault: PASS the $$kind fault was caught"; \
		else \
			echo "check-clock-spacing-fault: FAIL the check exited $$code on the $$kind fault without a $$finding finding"; \
			status=1; \
		fi; \
	done; exit $$status

# Frozen-check entries that follow the layout: the ECO's except list from its
# patch report and log, and the metal-only fix's except list and rerouted-net
# bound from its spare map. Each target rewrites its entry in place, and each
# check target fails when the committed entry differs.
FROZEN_LISTS = $(PYTHON) scripts/frozen_lists.py
FROZEN_ECO_TOML ?= signoff/pdaf_eco.toml
FROZEN_MECO_TOML ?= signoff/pdaf_meco.toml
FROZEN_PATCH_REPORT ?= $(ECO_DIR)/reports/2_patch.txt
FROZEN_PATCH_LOG ?= $(ECO_DIR)/logs/2_patch.log
FROZEN_MAP_DIR ?= $(MECO_DIR)/map
FROZEN_FAULT_DIR ?= $(BUILD)/frozen-lists-fault
FROZEN_ECO_ARGS = eco-except --report $(FROZEN_PATCH_REPORT) --log $(FROZEN_PATCH_LOG)

.PHONY: eco-except check-eco-except meco-except check-meco-except meco-nets-rerouted check-meco-nets-rerouted \
	check-frozen-lists check-frozen-lists-fault
eco-except:
	@$(FROZEN_LISTS) $(FROZEN_ECO_ARGS) --toml $(FROZEN_ECO_TOML)

check-eco-except:
	@$(FROZEN_LISTS) $(FROZEN_ECO_ARGS) --toml $(FROZEN_ECO_TOML) --check

meco-except:
	@$(FROZEN_LISTS) meco-except --map-dir $(FROZEN_MAP_DIR) --toml $(FROZEN_MECO_TOML)

check-meco-except:
	@$(FROZEN_LISTS) meco-except --map-dir $(FROZEN_MAP_DIR) --toml $(FROZEN_MECO_TOML) --check

meco-nets-rerouted:
	@$(FROZEN_LISTS) meco-nets --map-dir $(FROZEN_MAP_DIR) --toml $(FROZEN_MECO_TOML)

check-meco-nets-rerouted:
	@$(FROZEN_LISTS) meco-nets --map-dir $(FROZEN_MAP_DIR) --toml $(FROZEN_MECO_TOML) --check

check-frozen-lists: check-eco-except check-meco-except check-meco-nets-rerouted

# Bad inputs for the three checks, each of which must fail with its own
# message: configurations with one except name dropped or the bound lowered
# by one, a patch report that removes a register, one with a line of an
# unknown kind, and a missing report and spare map
check-frozen-lists-fault:
	@rm -rf $(FROZEN_FAULT_DIR) && mkdir -p $(FROZEN_FAULT_DIR)/empty
	@$(FROZEN_LISTS) fault --kind drop --toml $(FROZEN_ECO_TOML) --out $(FROZEN_FAULT_DIR)/eco_drop.toml > /dev/null
	@$(FROZEN_LISTS) fault --kind drop --toml $(FROZEN_MECO_TOML) --out $(FROZEN_FAULT_DIR)/meco_drop.toml > /dev/null
	@$(FROZEN_LISTS) fault --kind bound --toml $(FROZEN_MECO_TOML) --out $(FROZEN_FAULT_DIR)/meco_bound.toml > /dev/null
	@cp $(FROZEN_PATCH_REPORT) $(FROZEN_FAULT_DIR)/register.txt
	@echo 'removed u_regs.status[0]$$_SDFF_PP0_ SDFHx1_ASAP7_75t_R' >> $(FROZEN_FAULT_DIR)/register.txt
	@cp $(FROZEN_PATCH_REPORT) $(FROZEN_FAULT_DIR)/unknown.txt
	@echo 'moved hold1 BUFx2_ASAP7_75t_R' >> $(FROZEN_FAULT_DIR)/unknown.txt
	@status=0; for kind in eco_drop meco_drop meco_bound register unknown missing_report missing_map; do \
		case $$kind in \
			eco_drop) args="$(FROZEN_ECO_ARGS) --toml $(FROZEN_FAULT_DIR)/eco_drop.toml"; says='except differs';; \
			meco_drop) args="meco-except --map-dir $(FROZEN_MAP_DIR) --toml $(FROZEN_FAULT_DIR)/meco_drop.toml"; \
				says='except differs';; \
			meco_bound) args="meco-nets --map-dir $(FROZEN_MAP_DIR) --toml $(FROZEN_FAULT_DIR)/meco_bound.toml"; \
				says='nets_rerouted max';; \
			register) args="eco-except --report $(FROZEN_FAULT_DIR)/register.txt --log $(FROZEN_PATCH_LOG) \
				--toml $(FROZEN_ECO_TOML)"; says='not a hold or slew repair buffer';; \
			unknown) args="eco-except --report $(FROZEN_FAULT_DIR)/unknown.txt --log $(FROZEN_PATCH_LOG) \
				--toml $(FROZEN_ECO_TOML)"; says='unparsed line';; \
			missing_report) args="eco-except --report $(FROZEN_FAULT_DIR)/empty/2_patch.txt --log $(FROZEN_PATCH_LOG) \
				--toml $(FROZEN_ECO_TOML)"; says='cannot read patch report';; \
			missing_map) args="meco-nets --map-dir $(FROZEN_FAULT_DIR)/empty --toml $(FROZEN_MECO_TOML)"; \
				says='cannot read spare map';; \
		esac; \
		$(FROZEN_LISTS) $$args --check > $(FROZEN_FAULT_DIR)/$$kind.log 2>&1; \
		code=$$?; \
		grep 'FAIL' $(FROZEN_FAULT_DIR)/$$kind.log | cut -c 1-200; \
		if [ $$code -eq 1 ] && grep -q "FAIL.*$$says" $(FROZEN_FAULT_DIR)/$$kind.log; then \
			echo "check-frozen-lists-fault: PASS the $$kind fault was caught"; \
		else \
			echo "check-frozen-lists-fault: FAIL the check exited $$code on the $$kind fault without '$$says'"; \
			status=1; \
		fi; \
	done; exit $$status

# Everything CI runs on a landing
ci: ci-signoff ci-signoff-eco ci-signoff-meco fourstate place equivalence check-restitch check-layout \
	check-layout-spares-fault scan-sim early

include tools/sim.mk
include tools/flow.mk
include tools/eqcheck.mk
include tools/fourstate.mk
include tools/scan.mk
-include tools/eco.mk
-include tools/eco_sim.mk
-include tools/meco_sim.mk
-include tools/views.mk
-include tools/meco.mk
-include tools/meco_route.mk
