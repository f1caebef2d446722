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

[power]
workload = "test=workload"
