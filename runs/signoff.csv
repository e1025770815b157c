name,figure,value
bobr_ce-base,bench_latency_cycles,44
bobr_ce-base,bench_workload_cycles,47992
bobr_ce-base,bench_workload_samples,5999
bobr_ce-base,cell_area_um2,1.11518e+06
bobr_ce-base,core_area_um2,5.31367e+06
bobr_ce-base,cycles_per_sample,8
bobr_ce-base,die_area_um2,5.41288e+06
bobr_ce-base,excepted_endpoints,522
bobr_ce-base,exceptions,15
bobr_ce-base,hold_slack_ns,0.042797
bobr_ce-base,max_delays_ns,8.138
bobr_ce-base,multicycles,3
bobr_ce-base,period_ns,8.138
bobr_ce-base,power_mw,109.208
bobr_ce-base,setup_slack_ns,-0.623245
bobr_ce-base,synth_cells,99718
bobr_ce-base,timed_endpoints,40616
bobr_ce-base,wire_length_um,4.66278e+06
