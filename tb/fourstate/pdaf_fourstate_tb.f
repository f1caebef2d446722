rtl/pdaf.v
rtl/pdaf_in.v
rtl/pdaf_linebuf.v
rtl/pdaf_sram_slice.v
rtl/pdaf_sram.v
rtl/pdaf_rotate.v
rtl/pdaf_seq.v
rtl/pdaf_corr.v
rtl/pdaf_sad_lane.v
rtl/pdaf_minsearch.v
rtl/pdaf_tensor.v
rtl/pdaf_solve.v
rtl/pdaf_mul.v
rtl/pdaf_div.v
rtl/pdaf_fmt.v
rtl/pdaf_regs.v
rtl/pdaf_reg_port.v
rtl/pdaf_sync.v
rtl/pdaf_rst_sync.v
rtl/pdaf_clkgate.v
tb/pdaf_bench_pkg.sv
tb/fakeram_256x128.v
tb/asap7_cells.v
tb/fourstate/pdaf_fourstate_tb.sv
