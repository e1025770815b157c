name,figure,value
bobr_ce-base,bench_latency_cycles,44
bobr_ce-base,bench_workload_cycles,47992
bobr_ce-base,bench_workload_samples,5999
bobr_ce-base,cell_area_um2,1.12667e+06
bobr_ce-base,core_area_um2,5.31367e+06
bobr_ce-base,cycles_per_sample,8
bobr_ce-base,die_area_um2,5.41288e+06
bobr_ce-base,excepted_endpoints,518
bobr_ce-base,exceptions,15
bobr_ce-base,hold_slack_ns,0.046382
bobr_ce-base,max_delays_ns,8.138
bobr_ce-base,multicycles,3
bobr_ce-base,period_ns,8.138
bobr_ce-base,power_mw,113.276
bobr_ce-base,setup_slack_ns,-0.544729
bobr_ce-base,synth_cells,96175
bobr_ce-base,timed_endpoints,40616
bobr_ce-base,wire_length_um,4.76432e+06
