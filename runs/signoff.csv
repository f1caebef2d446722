name,figure,value
pdaf,bench_block_period_cycles,64
pdaf,bench_lens_per_kcycle,1000
pdaf,bench_record_latency_cycles,75
pdaf,cell_area_um2,10922.6
pdaf,core_area_um2,71419.1
pdaf,die_area_um2,73809.8
pdaf,excepted_endpoints,940
pdaf,exceptions,14
pdaf,hold_slack_ns,0.016444
pdaf,max_delays_ns,0.943
pdaf,period_ns,0.943
pdaf,power_mw,110.682
pdaf,setup_slack_ns,0.019011
pdaf,synth_cells,59479
pdaf,timed_endpoints,57590
pdaf,wire_length_um,531255
