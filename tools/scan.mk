# Scan shift simulation (laypnr writes the netlist, Poppy runs it)

SCAN_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
SCAN_PROJECT := $(abspath $(dir $(SCAN_MK))..)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
SHELL := /bin/bash

# Layout and chain order; the newest database of the flow by default
SCAN_RESULTS ?= $(or $(RESULTS_DIR),$(SCAN_PROJECT)/build/flow/results/asap7/pdaf/base)
SCAN_LAYOUT ?= $(firstword $(wildcard $(addprefix $(SCAN_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt

# A netlist given here is simulated as it is, and SCAN_LAYOUT is not read
SCAN_NETLIST ?=

SCAN_DIR ?= $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS := $(addprefix $(SCAN_CELLS)/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

.PHONY: scan-sim

scan-sim:
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@test -n "$(SCAN_NETLIST)$(SCAN_LAYOUT)" || { echo "scan: FAIL no layout database (SCAN_LAYOUT) or netlist (SCAN_NETLIST)"; exit 1; }
	@test -f "$(SCAN_CHAINS)" || { echo "scan: FAIL chain file '$(SCAN_CHAINS)' is missing"; exit 1; }
	@# Copy the inputs first, since a running flow rewrites them
	cp $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.txt
	$(if $(SCAN_NETLIST),cp $(SCAN_NETLIST) $(SCAN_DIR)/layout.v,\
		cp $(SCAN_LAYOUT) $(SCAN_DIR)/layout$(suffix $(SCAN_LAYOUT)) && \
		LAYOUT_FILE=$(SCAN_DIR)/layout$(suffix $(SCAN_LAYOUT)) NETLIST_FILE=$(SCAN_DIR)/layout.v FLOW_HOME=$(FLOW_HOME) \
		laypnr -no_splash -exit $(SCAN_PROJECT)/tb/scan/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; })
	@# The kit models only the RVT cells, and LVT and SLVT cells share their logic
	sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t)_(L|SL) /\1_R /' $(SCAN_DIR)/layout.v > $(SCAN_DIR)/netlist.v
	tclsh $(SCAN_PROJECT)/scripts/scan_chain_table.tcl $(SCAN_DIR)/scan_chains.txt $(SCAN_DIR)/chains.hex
	set -o pipefail; cd $(SCAN_PROJECT) && poppy sim -nospecify --timescale 1ns/1ps $(addprefix -v ,$(SCAN_CELL_MODELS)) \
		$(abspath $(SCAN_DIR))/netlist.v -f tb/scan/pdaf_scan_tb.f --top pdaf_scan_tb --seed 1 --threads $(SCAN_THREADS) \
		+chain_table=$(abspath $(SCAN_DIR))/chains.hex 2>&1 | tee $(abspath $(SCAN_DIR))/scan.log
	@! grep -q 'BENCH FAIL' $(SCAN_DIR)/scan.log
	@tail -n 1 $(SCAN_DIR)/scan.log | grep -qx 'BENCH PASS'
