name,figure,value
rsl_port,bench_full_end_ns,2852
rsl_port,bench_full_start_ns,1252
rsl_port,bench_idle_end_ns,4452
rsl_port,bench_rx_flits_per_kcycle,1000
rsl_port,cell_area_um2,10274.6
rsl_port,core_area_um2,18838
rsl_port,die_area_um2,19471.6
rsl_port,excepted_endpoints,386
rsl_port,exceptions,18
rsl_port,hold_slack_ns,0.001657
rsl_port,max_delays_ns,7.43391
rsl_port,period_ns,0.67797
rsl_port,power_mw,72.8097
rsl_port,setup_slack_ns,0.005288
rsl_port,synth_cells,53564
rsl_port,timed_endpoints,101667
rsl_port,wire_length_um,443892
rsl_top,bench_full_end_ns,2852
rsl_top,bench_full_start_ns,1252
rsl_top,bench_idle_end_ns,4452
rsl_top,bench_rx_flits_per_kcycle,1000
rsl_top,cell_area_um2,16111.6
rsl_top,core_area_um2,138746
rsl_top,die_area_um2,140445
rsl_top,excepted_endpoints,35870
rsl_top,exceptions,19
rsl_top,hold_slack_ns,0.001411
rsl_top,max_delays_ns,15.0339
rsl_top,period_ns,0.67797
rsl_top,power_mw,436.901
rsl_top,setup_slack_ns,0.003323
rsl_top,synth_cells,64151
rsl_top,timed_endpoints,138039
rsl_top,wire_length_um,2.39624e+06
