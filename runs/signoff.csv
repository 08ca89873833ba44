name,figure,value
georgina,bench_cycles,47938
georgina,bench_dump_cycles,5978
georgina,bench_mbist_cycles,6158
georgina,bench_samples_lost,0
georgina,cell_area_um2,1.06774e+06
georgina,core_area_um2,3.61597e+06
georgina,die_area_um2,7.09466e+06
georgina,excepted_endpoints,20613
georgina,exceptions,29
georgina,hold_slack_ns,0.036105
georgina,max_delays_ns,8.333
georgina,period_ns,8.333
georgina,power_mw,75.0068
georgina,setup_slack_ns,-4.68589
georgina,synth_cells,50823
georgina,timed_endpoints,111684
georgina,wire_length_um,4.23526e+06
georgina-revb,bench_cycles,47794
georgina-revb,bench_dump_cycles,5974
georgina-revb,bench_mbist_cycles,6160
georgina-revb,bench_samples_lost,0
georgina-revb,cell_area_um2,980306
georgina-revb,core_area_um2,3.61597e+06
georgina-revb,die_area_um2,7.09466e+06
georgina-revb,excepted_endpoints,19474
georgina-revb,exceptions,29
georgina-revb,hold_slack_ns,0.046384
georgina-revb,max_delays_ns,8.333
georgina-revb,period_ns,8.333
georgina-revb,power_mw,92.9441
georgina-revb,setup_slack_ns,0.069993
georgina-revb,synth_cells,82145
georgina-revb,timed_endpoints,103003
georgina-revb,wire_length_um,3.405e+06
