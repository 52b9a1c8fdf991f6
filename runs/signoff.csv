name,figure,value
cordoba_chip,bench_load_end_ns,495105
cordoba_chip,bench_load_start_ns,44305
cordoba_chip,bench_lost_events,0
cordoba_chip,bench_mevents_per_s,100
cordoba_chip,bench_trigger_latency_cycles,23
cordoba_chip,bench_unmerged_neighbors,0
cordoba_chip,cell_area_um2,741396
cordoba_chip,core_area_um2,2.94118e+06
cordoba_chip,die_area_um2,6.241e+06
cordoba_chip,excepted_endpoints,510
cordoba_chip,exceptions,12
cordoba_chip,hold_slack_ns,0.043637
cordoba_chip,max_delays_ns,8.695
cordoba_chip,period_ns,8.695
cordoba_chip,power_mw,24.7769
cordoba_chip,setup_slack_ns,0
cordoba_chip,synth_cells,44704
cordoba_chip,timed_endpoints,39262
cordoba_chip,wire_length_um,2.51852e+06
cordoba_chip_eco,bench_load_end_ns,495105
cordoba_chip_eco,bench_load_start_ns,44305
cordoba_chip_eco,bench_lost_events,0
cordoba_chip_eco,bench_mevents_per_s,100
cordoba_chip_eco,bench_trigger_latency_cycles,23
cordoba_chip_eco,bench_unmerged_neighbors,0
cordoba_chip_eco,cell_area_um2,753343
cordoba_chip_eco,core_area_um2,2.94118e+06
cordoba_chip_eco,die_area_um2,6.241e+06
cordoba_chip_eco,excepted_endpoints,518
cordoba_chip_eco,exceptions,12
cordoba_chip_eco,hold_slack_ns,0.051374
cordoba_chip_eco,max_delays_ns,8.695
cordoba_chip_eco,period_ns,8.695
cordoba_chip_eco,power_mw,24.8995
cordoba_chip_eco,setup_slack_ns,0
cordoba_chip_eco,synth_cells,44504
cordoba_chip_eco,timed_endpoints,39246
cordoba_chip_eco,wire_length_um,2.52518e+06
