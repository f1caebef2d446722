name,figure,value
pdaf,bench_block_period_cycles,64
pdaf,bench_lens_per_kcycle,1000
pdaf,bench_record_latency_cycles,75
pdaf,cell_area_um2,10707.4
pdaf,core_area_um2,71419.1
pdaf,die_area_um2,73809.8
pdaf,excepted_endpoints,940
pdaf,exceptions,14
pdaf,hold_slack_ns,0.00876
pdaf,max_delays_ns,0.943
pdaf,period_ns,0.943
pdaf,power_mw,110.903
pdaf,setup_slack_ns,0.023799
pdaf,synth_cells,60134
pdaf,timed_endpoints,58526
pdaf,wire_length_um,522226
pdaf_eco,bench_block_period_cycles,64
pdaf_eco,bench_lens_per_kcycle,1000
pdaf_eco,bench_record_latency_cycles,75
pdaf_eco,cell_area_um2,10715.7
pdaf_eco,core_area_um2,71419.1
pdaf_eco,die_area_um2,73809.8
pdaf_eco,excepted_endpoints,940
pdaf_eco,exceptions,14
pdaf_eco,hold_slack_ns,0.008761
pdaf_eco,max_delays_ns,0.943
pdaf_eco,period_ns,0.943
pdaf_eco,power_mw,110.937
pdaf_eco,setup_slack_ns,0.022503
pdaf_eco,synth_cells,60507
pdaf_eco,timed_endpoints,58530
pdaf_eco,wire_length_um,526726
pdaf_meco,bench_block_period_cycles,64
pdaf_meco,bench_lens_per_kcycle,1000
pdaf_meco,bench_record_latency_cycles,75
pdaf_meco,cell_area_um2,10707.4
pdaf_meco,core_area_um2,71419.1
pdaf_meco,die_area_um2,73809.8
pdaf_meco,excepted_endpoints,944
pdaf_meco,exceptions,14
pdaf_meco,hold_slack_ns,0.00876
pdaf_meco,max_delays_ns,0.943
pdaf_meco,period_ns,0.943
pdaf_meco,power_mw,110.906
pdaf_meco,setup_slack_ns,0.020248
pdaf_meco,synth_cells,60581
pdaf_meco,timed_endpoints,58530
pdaf_meco,wire_length_um,522959
