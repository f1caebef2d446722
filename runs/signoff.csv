name,figure,value
pdaf,bench_block_period_cycles,64
pdaf,bench_lens_per_kcycle,1000
pdaf,bench_record_latency_cycles,75
pdaf,cell_area_um2,10277.3
pdaf,core_area_um2,71419.1
pdaf,die_area_um2,73809.8
pdaf,excepted_endpoints,940
pdaf,exceptions,14
pdaf,hold_slack_ns,0.006588
pdaf,max_delays_ns,0.943
pdaf,period_ns,0.943
pdaf,power_mw,110.388
pdaf,setup_slack_ns,0.047918
pdaf,synth_cells,59479
pdaf,timed_endpoints,57590
pdaf,wire_length_um,502278
pdaf_eco,bench_block_period_cycles,64
pdaf_eco,bench_lens_per_kcycle,1000
pdaf_eco,bench_record_latency_cycles,75
pdaf_eco,cell_area_um2,10286.8
pdaf_eco,core_area_um2,71419.1
pdaf_eco,die_area_um2,73809.8
pdaf_eco,excepted_endpoints,940
pdaf_eco,exceptions,14
pdaf_eco,hold_slack_ns,0.006604
pdaf_eco,max_delays_ns,0.943
pdaf_eco,period_ns,0.943
pdaf_eco,power_mw,110.403
pdaf_eco,setup_slack_ns,0.048361
pdaf_eco,synth_cells,59953
pdaf_eco,timed_endpoints,57594
pdaf_eco,wire_length_um,503498
