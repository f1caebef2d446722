tb/pdaf_bench_pkg.sv
tb/fakeram_256x128.v
tb/scan/pdaf_scan_tb.sv
