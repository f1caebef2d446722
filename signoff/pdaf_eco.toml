# Tangerine-PDAF ECO sign-off configuration
include = "signoff/pdaf_eco.limits.toml"
design = "design_eco.json"
patience = 3

# Netlist and layout that the ECO stage writes
[files]
synth = "build/eco/synth/pdaf.v"
def = "build/eco/results/6_final.def"
gds = "build/eco/results/6_final.gds"

# Overwriting model, X on the output in cycles without a read
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/pdaf_bench_pkg.sv", "build/eco/src/tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["flow/pdaf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pdaf_shift.sdc"]

# Scan ports in functional mode, half a period of their chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.471]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.471]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# No register has a writable bit above 27, so the port's flops for these bits
# have no reader and synthesis removes them
[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 31 to 28 of every register are unlisted and ignore writes, as the interface's register table gives"

# Clock domain crossings, as the plan's sections on resets and registers give them
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
reason = "each reset pin feeds only the first stage of its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xreq*", "u_regs.xack*"]
reason = "request and acknowledge of the register handshake, each sampled by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xwrite*", "u_reg_port.xaddr*", "u_reg_port.xwdata*", "u_regs.xrdata*"]
reason = "held stable by the handshake; the core reads them only on the synchronized request, and the port captures xrdata only on the synchronized acknowledge"

[power]
workload = "test=workload"

# Layout kept from the frozen design. The patch removes 4 hold buffers,
# whose paths into u_linebuf.stage_data now start at the new swap
# multiplexers, and adds the parity flop u_in.wr_odd as a new sink of the
# clock tree, on the leaf net of a nearby flop.
[frozen]
start = "build/flow/results/asap7/pdaf/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "hold13113", "hold12607", "hold12606", "hold11818", "u_in.wr_odd$_DFF_P_",
]
reason = "the ECO patches the routed frozen layout in place: the swap multiplexers take the place of 4 hold buffers on the old staging paths, and the parity flop u_in.wr_odd joins the clock tree as a new sink"

# Size of the patch: 64 swap multiplexers, the parity flop, its AND gate
# and two inverters on the select, then the cells of timing repair, most of
# them hold padding on the new staging paths (about 70 on release 1.1, 29
# on release 1.2)
[[goal]]
figure = "cells_added"
min = 68
max = 150

# Cells removed: the hold buffers that fed only the replaced staging inputs.
# Their number follows the frozen layout's hold repair (16 on release 1.0,
# 52 on release 1.1, 4 on release 1.2), so the bound leaves room for a later
# frozen layout.
[[goal]]
figure = "cells_removed"
max = 60

# Committed hand-off views, which make signoff builds again before the run
[[rebuilt]]
committed = "views/pdaf_eco/*.lef"
built = "build/views/pdaf_eco/*.lef"

[[rebuilt]]
committed = "views/pdaf_eco/*.lib"
built = "build/views/pdaf_eco/*.lib"

[[rebuilt]]
committed = "views/pdaf_eco/*.sdc"
built = "build/views/pdaf_eco/*.sdc"

[[rebuilt]]
committed = "views/pdaf_eco/*.csv"
built = "build/views/pdaf_eco/*.csv"
