name,figure,value
cordoba_chip,bench_load_end_ns,495105
cordoba_chip,bench_load_start_ns,44305
cordoba_chip,bench_lost_events,0
cordoba_chip,bench_mevents_per_s,100
cordoba_chip,bench_trigger_latency_cycles,23
cordoba_chip,cell_area_um2,699299
cordoba_chip,core_area_um2,2.94118e+06
cordoba_chip,die_area_um2,6.241e+06
cordoba_chip,excepted_endpoints,510
cordoba_chip,exceptions,12
cordoba_chip,hold_slack_ns,0.049704
cordoba_chip,max_delays_ns,8.695
cordoba_chip,period_ns,8.695
cordoba_chip,power_mw,23.809
cordoba_chip,setup_slack_ns,0
cordoba_chip,synth_cells,41563
cordoba_chip,timed_endpoints,37796
cordoba_chip,wire_length_um,2.3173e+06
