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

# Floorplan: the outline followed the netlist until the freeze, sized in
# floorplan.tcl at this utilization and aspect ratio, and is now held at the
# frozen core of 337.392 x 211.680 um (die 341.712 x 216.000 um)
export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT_RATIO = 1.6
export FLOORPLAN_CORE_SIZE = 337.392 211.680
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
# Hold the port flops in strips beside their pins from global placement on,
# because the port paths leave about 300 ps inside the block
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_flops.tcl
# Stitch the scan chains, then add the spare cells (flow/spares.tcl), which
# detailed placement legalizes with the logic
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_placed.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/pdn_check.tcl
export SKIP_REPORT_METRICS = 1

# Repair: keep 5 ps of hold in hand on estimated wires. On release 1.1's
# layout without padding, 25 endpoints at FF that the clock tree stage's
# estimate gave 5 ps or more missed on the routed extraction, and none of
# the line SRAM or flop D endpoints; the routed repair takes those (runs/010).
# The 20 ps kept before padded 5,500 endpoints that met hold. Keep 20 ps of
# setup in hand: with 0, hold padding on the m_axis_tready fan-out took
# setup at SS from +12.5 ps at the clock tree stage to -6.3 ps routed.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 20

# Clock tree: the line SRAMs join the register tree after it is built, each
# through a buffer of its own, ahead of the flops, to cover their 50 ps
# input hold. The lead is aimed at SS, and the FF lead is about half of it:
# 40 ps at SS gave 18 ps at FF, and the SRAM inputs took 4,100 hold buffers,
# so 85 ps at SS aims at about 40 at FF (runs/010). The scan chains are
# ordered again, leaf by leaf, once the tree is built. The stock repair after
# the tree is skipped, because the port budgets must be read again first.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_SDC_FILE = $(SDC_FILE)
export SRAM_CLOCK_LEAD = 85
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# Bound the skew to the 30 ps that the port budgets allow around the mean
# arrival, and aim the clock-pin slew at the slow corner at the 60 ps limit
# that holds at the typical one. Build the tree from buffers of x4 and up:
# in the first sign-off the latest 80 sinks, 35 ps behind the rest, sat
# behind a BUFx2 level.
CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 60 \
    -buf_list {$(CTS_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export OUTPUT_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Designed tree of clk (the plan's Clocking section), on trial for release
# 1.4 and off by default, so that the build stays release 1.3.1's: a trunk
# from the pin to taps in the centre band, groups of at most 192 registers
# with leaves of at most 24, all in LVT. The tree builder then builds only
# ctl_clk. The tree stage pads the groups to within 12 ps of the latest and
# aims the SRAMs 125 ps ahead on estimated wires, which price the long
# channel wires high. The routed trim aims the groups 8 ps below the latest
# and the SRAMs 94 ps ahead, in steps of one 16 ps buffer; the flow's timing
# carries the 5% late derate, so 94 ps there is 89.5 ps underated.
export CLOCK_TRUNK ?= 0
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_GATE = ICGx5_ASAP7_75t_L
export CLOCK_CORR_SPINE = 5
export CLOCK_GROUP_SIZE = 192
export CLOCK_LEAF_SIZE = 24
export CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_PAD_SMALL_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_PAD_STEP = 12
export CLOCK_PAD_LARGE = 30
export SRAM_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_AIM = 125
export SRAM_TRIM_LEAD = 94
export CLOCK_TRIM_STEP = 16
export CLOCK_TRIM_BELOW = 8

# Routing: repair hold once more on the extracted wires, with the port
# budgets read against the routed tree. Repaired at global route only, a port
# path that had kept 20 ps missed hold by 11 ps at sign-off.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export ROUTED_HOLD_SLACK_MARGIN = 5

# Routed figures
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# Drop analysis is left to sign-off, which feeds the grid at the M9 pins
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
