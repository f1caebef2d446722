# Equivalence check with eqcheck

EQCHECK_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
EQCHECK_HOME := $(dir $(EQCHECK_MK))eqcheck
EQCHECK_PROJECT := $(abspath $(dir $(EQCHECK_MK))..)
FLOW_HOME ?= /opt/orfs/flow

EQCHECK_TOP ?= pdaf
EQCHECK_RTL ?= $(sort $(wildcard $(EQCHECK_PROJECT)/rtl/*.v))
EQCHECK_PARAMETERS ?= $(if $(H_RANGE),H_RANGE=$(H_RANGE))
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600

# The last database of the layout flow
EQCHECK_ODB ?= $(firstword $(wildcard $(addprefix $(RESULTS_DIR)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

# Synthesis stages guide the search when they exist
EQCHECK_STAGES ?= $(wildcard $(or $(WORK_HOME),$(EQCHECK_PROJECT)/build/flow)/synth/stages)

# Typical views of every flavor, and the line SRAM as a box
EQCHECK_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS ?= $(filter-out %FAKE.lib,$(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_*VT_TT_nldm_*.lib*)) \
	$(EQCHECK_LIB_DIR)/fakeram_256x128.lib

EQCHECK_EMPTY :=
EQCHECK_COMMA := ,
EQCHECK_LIB_LIST = $(subst $(EQCHECK_EMPTY) ,$(EQCHECK_COMMA) ,$(patsubst %,'%',$(strip $(EQCHECK_LIBS))))

# eqcheck refuses a path through a link, so resolve build/ first
EQCHECK_DIR ?= $(realpath $(EQCHECK_PROJECT)/build)/eqcheck

.PHONY: eqcheck
eqcheck:
	@test -n "$(EQCHECK_ODB)" -a -f "$(EQCHECK_ODB)" || { echo "eqcheck: no layout database (EQCHECK_ODB='$(EQCHECK_ODB)')"; exit 1; }
	@test -n "$(realpath $(EQCHECK_PROJECT)/build)" || { echo "eqcheck: build/ does not exist"; exit 1; }
	@test "$(EQCHECK_DIR)" = "$$(realpath -m $(EQCHECK_DIR))" || { echo "eqcheck: $(EQCHECK_DIR) is not a real path"; exit 1; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: netlist of $(EQCHECK_ODB)"
	ODB_FILE=$(EQCHECK_ODB) NETLIST_FILE=$(EQCHECK_DIR)/in/layout.v \
		laypnr -no_splash -exit $(EQCHECK_HOME)/write_netlist.tcl > $(EQCHECK_DIR)/write_netlist.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/write_netlist.log; exit 1; }
	python3 $(EQCHECK_HOME)/drop_ports.py $(EQCHECK_DIR)/in/layout.v $(EQCHECK_DIR)/in/net.v $(EQCHECK_TOP) scan_out
	@echo "eqcheck: reference from $(words $(EQCHECK_RTL)) RTL files"
	gatesyn ref --top $(EQCHECK_TOP) $(addprefix -G ,$(EQCHECK_PARAMETERS)) $(addprefix --lib ,$(EQCHECK_LIBS)) \
		--remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(EQCHECK_RTL) \
		> $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	$(if $(EQCHECK_STAGES),cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/in/stages)
	@sed -e "s|@TOP@|$(EQCHECK_TOP)|" \
		-e "s|@LIBERTY@|$(EQCHECK_LIB_LIST)|" \
		-e "s|@HINTS@|$(if $(EQCHECK_STAGES),'in/stages')|" \
		-e "s|@WALL@|$(EQCHECK_WALL_S)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
		$(EQCHECK_HOME)/job.yaml > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: proving $(notdir $(EQCHECK_ODB)) against the RTL in $(EQCHECK_DIR)"
	@cd $(EQCHECK_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep 'Verdict' run.log; \
		if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status), see $(EQCHECK_DIR)/run.log"; exit 1; fi
	@echo "eqcheck: PASS"

# Tool-neutral name used by the top Makefile
.PHONY: equivalence
equivalence: eqcheck

# The scan chains' second order (flow/scan_restitch.tcl, which the flow runs
# after the clock tree) applied to the placed database, since CI stops
# before the tree, then proved equal to the RTL. On a placed database the
# leaves are the clock gates' nets and the root net, so the order differs
# from the flow's; the rewiring is the same. The top Makefile's
# check-restitch also flushes the chains of this database.
RESTITCH_DIR = $(realpath $(EQCHECK_PROJECT)/build)/restitch

.PHONY: restitch-placed equivalence-restitch
restitch-placed: place
	@test -n "$(realpath $(EQCHECK_PROJECT)/build)" || { echo "eqcheck: build/ does not exist"; exit 1; }
	rm -rf $(RESTITCH_DIR) && mkdir -p $(RESTITCH_DIR)
	ODB_FILE=$(RESULTS_DIR)/3_place.odb OUT_ODB=$(RESTITCH_DIR)/restitched.odb \
		SCAN_CHAIN_FILE=$(RESTITCH_DIR)/scan_chains.txt \
		laypnr -no_splash -exit $(EQCHECK_HOME)/restitch.tcl > $(RESTITCH_DIR)/restitch.log 2>&1 \
		|| { tail -20 $(RESTITCH_DIR)/restitch.log; exit 1; }
	@grep '^scan_restitch: [0-9l]' $(RESTITCH_DIR)/restitch.log

equivalence-restitch: restitch-placed
	$(MAKE) --no-print-directory eqcheck EQCHECK_ODB=$(RESTITCH_DIR)/restitched.odb \
		EQCHECK_DIR=$(realpath $(EQCHECK_PROJECT)/build)/eqcheck-restitch
