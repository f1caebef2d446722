# Tangerine-PDAF layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = pdaf
export DESIGN_NICKNAME = pdaf
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE ?= $(FLOW_DIR)/pdaf_func.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v

# Units kept apart in synthesis, so that cell names tell their unit
export SYNTH_KEEP_MODULES = pdaf_in pdaf_regs pdaf_reg_port pdaf_seq pdaf_linebuf \
    pdaf_rotate pdaf_corr pdaf_tensor pdaf_solve pdaf_fmt

# Libraries: LVT first, RVT and SLVT for repair, line SRAM views at both corners
SRAM_CELL = fakeram_256x128
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/$(SRAM_CELL).lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/$(SRAM_CELL).lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flops without a scan twin stay out, so that the scan swap finds an SDFH cell
# for every flop. The platform sets this list after the design, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*

# Floorplan: the outline follows the netlist, sized in floorplan.tcl
export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT_RATIO = 1.6
export SRAM_CHANNEL = 16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Keep the rows in the 16 um channels over 14 um long, so that they get taps
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Routing layers: M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/pdn_check.tcl
export SKIP_REPORT_METRICS = 1

# Repair: keep 20 ps of hold in hand, since the line SRAM inputs need 50 ps
# and wires are only estimated until routing
export HOLD_SLACK_MARGIN = 20
