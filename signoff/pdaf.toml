# Tangerine-PDAF sign-off configuration
include = "signoff/pdaf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/pdaf/base/1_2_yosys.v"
def = "build/flow/results/asap7/pdaf/base/6_final.def"
gds = "build/flow/results/asap7/pdaf/base/6_final.gds"

# Overwriting model, X on the output in cycles without a read
[[macro]]
name = "fakeram_256x128"
model = ["tb/pdaf_bench_pkg.sv", "tb/fakeram_256x128.v"]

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

# Committed hand-off views, which make signoff builds again before the run
[[rebuilt]]
committed = "views/pdaf/*.lef"
built = "build/views/pdaf/*.lef"

[[rebuilt]]
committed = "views/pdaf/*.lib"
built = "build/views/pdaf/*.lib"

[[rebuilt]]
committed = "views/pdaf/*.sdc"
built = "build/views/pdaf/*.sdc"

[[rebuilt]]
committed = "views/pdaf/*.csv"
built = "build/views/pdaf/*.csv"
