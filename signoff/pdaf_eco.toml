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

# Layout kept from the frozen design. The patch removes 129 hold buffers,
# whose paths into u_linebuf.stage_data now start at the new swap
# multiplexers, and adds the parity flop u_in.wr_odd as a new sink of the
# clock tree, on the leaf net of a nearby flop. The list is the patch
# report's (build/eco/reports/2_patch.txt) on release 1.3's frozen layout.
[frozen]
start = "build/flow/results/asap7/pdaf/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "hold13012", "hold13013", "hold13017", "hold13018", "hold13019", "hold13020", "hold13024",
    "hold13028", "hold13033", "hold13037", "hold13040", "hold13323", "hold13325", "hold13330",
    "hold13331", "hold13336", "hold13342", "hold13344", "hold13351", "hold13355", "hold13356",
    "hold13357", "hold13358", "hold13360", "hold13362", "hold13365", "hold13369", "hold13370",
    "hold13372", "hold13373", "hold13374", "hold13376", "hold13377", "hold13378", "hold13383",
    "hold13384", "hold13388", "hold13395", "hold13397", "hold13399", "hold13404", "hold13408",
    "hold13410", "hold13412", "hold11874", "hold11872", "hold11880", "hold11878", "hold12890",
    "hold11876", "hold12895", "hold12896", "hold11675", "hold11599", "hold11627", "hold11671",
    "hold11701", "hold12907", "hold12914", "hold12910", "hold12915", "hold12918", "hold12919",
    "hold12968", "hold12920", "hold12922", "hold12921", "hold12924", "hold12932", "hold12930",
    "hold12928", "hold12934", "hold12927", "hold12987", "hold12989", "hold12933", "hold12986",
    "hold12936", "hold12952", "hold12939", "hold12938", "hold12944", "hold12942", "hold12946",
    "hold12948", "hold12951", "hold11873", "hold11871", "hold11879", "hold11877", "hold11888",
    "hold11875", "hold11890", "hold11893", "hold11674", "hold11598", "hold11626", "hold11670",
    "hold11700", "hold11895", "hold11799", "hold11748", "hold11761", "hold11899", "hold11759",
    "hold11791", "hold11753", "hold11774", "hold11741", "hold11773", "hold11752", "hold11764",
    "hold11776", "hold11782", "hold11771", "hold11721", "hold11699", "hold11763", "hold11755",
    "hold11789", "hold11788", "hold11760", "hold11765", "hold11778", "hold11786", "hold11783",
    "hold11780", "hold11720", "hold11698", "u_in.wr_odd$_DFF_P_",
]
reason = "the ECO patches the routed frozen layout in place: the swap multiplexers take the place of 129 hold buffers on the old staging paths, and the parity flop u_in.wr_odd joins the clock tree as a new sink"

[[goal]]
figure = "cells_added"
min = 68
max = 150

# Cells removed: the hold buffers that fed only the replaced staging inputs.
# Their number follows the frozen layout's hold repair (16 on release 1.0,
# 52 on release 1.1, 4 on release 1.2, 129 on release 1.3), so the bound
# leaves room for a later frozen layout.
[[goal]]
figure = "cells_removed"
max = 200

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
