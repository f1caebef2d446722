name,figure,value
pdaf,bench_block_period_cycles,64
pdaf,bench_lens_per_kcycle,1000
pdaf,bench_record_latency_cycles,75
pdaf,cell_area_um2,10553.1
pdaf,core_area_um2,71419.1
pdaf,die_area_um2,73809.8
pdaf,excepted_endpoints,940
pdaf,exceptions,14
pdaf,hold_slack_ns,0.007424
pdaf,max_delays_ns,0.943
pdaf,period_ns,0.943
pdaf,power_mw,110.458
pdaf,setup_slack_ns,0.044341
pdaf,synth_cells,59479
pdaf,timed_endpoints,57590
pdaf,wire_length_um,503130
pdaf_eco,bench_block_period_cycles,64
pdaf_eco,bench_lens_per_kcycle,1000
pdaf_eco,bench_record_latency_cycles,75
pdaf_eco,cell_area_um2,10552.6
pdaf_eco,core_area_um2,71419.1
pdaf_eco,die_area_um2,73809.8
pdaf_eco,excepted_endpoints,940
pdaf_eco,exceptions,14
pdaf_eco,hold_slack_ns,0.008235
pdaf_eco,max_delays_ns,0.943
pdaf_eco,period_ns,0.943
pdaf_eco,power_mw,110.46
pdaf_eco,setup_slack_ns,0.044087
pdaf_eco,synth_cells,59953
pdaf_eco,timed_endpoints,57594
pdaf_eco,wire_length_um,504269
pdaf_meco,bench_block_period_cycles,64
pdaf_meco,bench_lens_per_kcycle,1000
pdaf_meco,bench_record_latency_cycles,75
pdaf_meco,cell_area_um2,10553.1
pdaf_meco,core_area_um2,71419.1
pdaf_meco,die_area_um2,73809.8
pdaf_meco,excepted_endpoints,944
pdaf_meco,exceptions,14
pdaf_meco,hold_slack_ns,0.007425
pdaf_meco,max_delays_ns,0.943
pdaf_meco,period_ns,0.943
pdaf_meco,power_mw,110.46
pdaf_meco,setup_slack_ns,0.044377
pdaf_meco,synth_cells,59987
pdaf_meco,timed_endpoints,57594
pdaf_meco,wire_length_um,504274
