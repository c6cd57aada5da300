name,figure,value
mwf_engine,bench_cycles,153290
mwf_engine,bench_frame_cycles,25554
mwf_engine,bench_weight_latency_cycles,25554
mwf_engine,cell_area_um2,890673
mwf_engine,core_area_um2,3.84766e+06
mwf_engine,die_area_um2,3.88186e+06
mwf_engine,excepted_endpoints,3021
mwf_engine,exceptions,9
mwf_engine,hold_slack_ns,0.057378
mwf_engine,max_delays_ns,48.695
mwf_engine,period_ns,8.695
mwf_engine,power_mw,19.5913
mwf_engine,setup_slack_ns,1.32191
mwf_engine,synth_cells,47081
mwf_engine,timed_endpoints,30343
mwf_engine,wire_length_um,3.37546e+06
