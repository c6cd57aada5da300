name,figure,value
mwf_engine,bench_cycles,153301
mwf_engine,bench_frame_cycles,25556
mwf_engine,bench_memtest_cycles,10253
mwf_engine,bench_weight_latency_cycles,25556
mwf_engine,cell_area_um2,933451
mwf_engine,core_area_um2,3.84766e+06
mwf_engine,die_area_um2,3.88186e+06
mwf_engine,excepted_endpoints,3417
mwf_engine,exceptions,9
mwf_engine,hold_slack_ns,0.080691
mwf_engine,max_delays_ns,48.695
mwf_engine,period_ns,8.695
mwf_engine,power_mw,19.1091
mwf_engine,setup_slack_ns,1.05265
mwf_engine,synth_cells,48701
mwf_engine,timed_endpoints,31518
mwf_engine,wire_length_um,3.65293e+06
mwf_engine_eco1,bench_cycles,153301
mwf_engine_eco1,bench_frame_cycles,25556
mwf_engine_eco1,bench_weight_latency_cycles,25556
mwf_engine_eco1,cell_area_um2,891658
mwf_engine_eco1,core_area_um2,3.84766e+06
mwf_engine_eco1,die_area_um2,3.88186e+06
mwf_engine_eco1,excepted_endpoints,3031
mwf_engine_eco1,exceptions,9
mwf_engine_eco1,hold_slack_ns,0.065832
mwf_engine_eco1,max_delays_ns,48.695
mwf_engine_eco1,period_ns,8.695
mwf_engine_eco1,power_mw,19.4209
mwf_engine_eco1,setup_slack_ns,0.627788
mwf_engine_eco1,synth_cells,47433
mwf_engine_eco1,timed_endpoints,30318
mwf_engine_eco1,wire_length_um,3.43211e+06
