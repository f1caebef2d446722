# Tangerine-PDAF metal-only fix sign-off configuration
include = "signoff/pdaf.limits.toml"
design = "design_meco.json"
patience = 3

# Netlist and layout that the metal-only stage writes
[files]
synth = "build/meco/synth/pdaf.v"
def = "build/meco/results/6_final.def"
gds = "build/meco/results/6_final.gds"

# Overwriting model, X on the output in cycles without a read
[[macro]]
name = "fakeram_256x128"
model = ["build/meco/src/tb/pdaf_bench_pkg.sv", "build/meco/src/tb/fakeram_256x128.v"]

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

# Metal-only fix on the routed layout of pdaf: no cell added, removed or
# moved, and the nine masks M6 to M9 and V5 to V9 as built. The spare flop
# spare_c099_sdff keeps its instance name, implements the register
# u_regs.status[4] (the spare map gives it), and joins the clock tree as a
# new sink on the leaf net of a nearby register.
[frozen]
start = "build/flow/results/asap7/pdaf/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_c099_sdff"]
reason = "the fix takes the spare flop spare_c099_sdff for the register u_regs.status[4] and clocks it from the leaf net of u_regs.cfg_bx[5], so the clock tree gains it as a new sink"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets whose pins the spare map changes: the 28 nets it creates and the 46
# layout nets that gain or lose a pin, the spare clusters' tie nets among
# them
[[goal]]
figure = "nets_rerouted"
max = 74

# Committed hand-off views, which make signoff builds again before the run
[[rebuilt]]
committed = "views/pdaf_meco/*.lef"
built = "build/views/pdaf_meco/*.lef"

[[rebuilt]]
committed = "views/pdaf_meco/*.lib"
built = "build/views/pdaf_meco/*.lib"

[[rebuilt]]
committed = "views/pdaf_meco/*.sdc"
built = "build/views/pdaf_meco/*.sdc"

[[rebuilt]]
committed = "views/pdaf_meco/*.csv"
built = "build/views/pdaf_meco/*.csv"
