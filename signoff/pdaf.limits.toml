# Tangerine-PDAF sign-off limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Line SRAMs are taken at 5 mW each. Their view already gives about 2.9 mW
# for an ungated clock at 1.06 GHz, so 2.1 mW is added per instance.
[power]
macro_mw = { fakeram_256x128 = 2.1 }

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan shift at 100 MHz, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Sustained input of one lens per cycle, a block every 64 cycles, and a record
# at the east port within 80 cycles of the block's last line SRAM read
[[goal]]
figure = "bench_lens_per_kcycle"
min = 1000

[[goal]]
figure = "bench_block_period_cycles"
max = 64

[[goal]]
figure = "bench_record_latency_cycles"
max = 80

# Outline fixed at RTL freeze: a die of 341.7 x 216.0 um, sized from the macro
# and cell area at the starting utilization of 53%
[[goal]]
figure = "die_area_um2"
min = 73800
max = 73820
