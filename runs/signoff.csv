name,figure,value
zojila_sf,bench_idle_latency_cycles,6
zojila_sf,bench_lookups_per_cycle,1.9277
zojila_sf,bench_workload_end_ns,16991.3
zojila_sf,bench_workload_start_ns,5471.4
zojila_sf,cell_area_um2,954222
zojila_sf,core_area_um2,3.72704e+06
zojila_sf,die_area_um2,3.79487e+06
zojila_sf,excepted_endpoints,2692
zojila_sf,exceptions,12
zojila_sf,hold_slack_ns,0.027195
zojila_sf,max_delays_ns,7.5
zojila_sf,period_ns,7.5
zojila_sf,power_mw,81.718
zojila_sf,setup_slack_ns,0.028736
zojila_sf,synth_cells,41504
zojila_sf,timed_endpoints,27650
zojila_sf,wire_length_um,4.37408e+06
zojila_sf_eco,bench_idle_latency_cycles,6
zojila_sf_eco,bench_lookups_per_cycle,1.9277
zojila_sf_eco,bench_workload_end_ns,16991.3
zojila_sf_eco,bench_workload_start_ns,5471.4
zojila_sf_eco,cell_area_um2,958219
zojila_sf_eco,core_area_um2,3.72704e+06
zojila_sf_eco,die_area_um2,3.79487e+06
zojila_sf_eco,eco_touched_cells_pct,0.665984
zojila_sf_eco,excepted_endpoints,2692
zojila_sf_eco,exceptions,12
zojila_sf_eco,hold_slack_ns,0.039556
zojila_sf_eco,max_delays_ns,7.5
zojila_sf_eco,period_ns,7.5
zojila_sf_eco,power_mw,81.7592
zojila_sf_eco,setup_slack_ns,0.039781
zojila_sf_eco,synth_cells,41504
zojila_sf_eco,timed_endpoints,27650
zojila_sf_eco,wire_length_um,4.37647e+06
