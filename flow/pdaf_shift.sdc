# Tangerine-PDAF scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Control clock
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the line SRAMs because their only view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable
# Shift mode holds scan_en high, so every flop loads its SI.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set control_ref [at_mean_arrival ctl_clk]

# Ports on the core clock
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_ref -max 4000 $core_in
set_input_delay {*}$core_ref -min 0 $core_in
set_output_delay {*}$core_ref -max 4000 $core_out
set_output_delay {*}$core_ref -min 0 $core_out

# Ports on the control clock
set control_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set control_out [get_ports {reg_rdata[*] reg_ack scan_out[15]}]
set_input_delay {*}$control_ref -max 4000 $control_in
set_input_delay {*}$control_ref -min 0 $control_in
set_output_delay {*}$control_ref -max 4000 $control_out
set_output_delay {*}$control_ref -min 0 $control_out

# scan_en reaches flops of both clocks
set_input_delay {*}$core_ref -max 4000 [get_ports scan_en]
set_input_delay {*}$core_ref -min 0 [get_ports scan_en]
set_input_delay {*}$control_ref -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$control_ref -min 0 -add_delay [get_ports scan_en]

# Resets
set_input_delay {*}$core_ref 0 [get_ports rst_n]
set_input_delay {*}$control_ref 0 [get_ports ctl_rst_n]

# The reset pins are asynchronous in every mode and feed only the first stage
# of their synchronizers. Bound the wire to one core period and drop the hold
# check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# Clock domain crossings
# Every path between clk and ctl_clk is a synchronizer input or data that the
# handshake holds while it is sampled. Bound each to one core period and drop
# the hold check, which means nothing between unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
