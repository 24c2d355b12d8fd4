name,figure,value
coquille_rtr,bench_head_latency_cycles,8
coquille_rtr,bench_port_throughput_pct,100
coquille_rtr,cell_area_um2,15454.9
coquille_rtr,core_area_um2,41952.8
coquille_rtr,die_area_um2,42860.4
coquille_rtr,excepted_endpoints,1444
coquille_rtr,exceptions,12
coquille_rtr,hold_slack_ns,-0.003886
coquille_rtr,max_delays_ns,3
coquille_rtr,period_ns,1
coquille_rtr,power_mw,247.584
coquille_rtr,setup_slack_ns,-0.334209
coquille_rtr,synth_cells,85571
coquille_rtr,timed_endpoints,56154
coquille_rtr,wire_length_um,1.06948e+06
coquille_rtr_eco,bench_head_latency_cycles,8
coquille_rtr_eco,bench_port_throughput_pct,100
coquille_rtr_eco,cell_area_um2,15057.1
coquille_rtr_eco,core_area_um2,41952.8
coquille_rtr_eco,die_area_um2,42860.4
coquille_rtr_eco,excepted_endpoints,1614
coquille_rtr_eco,exceptions,12
coquille_rtr_eco,hold_slack_ns,-0.038284
coquille_rtr_eco,max_delays_ns,3
coquille_rtr_eco,period_ns,1
coquille_rtr_eco,power_mw,250.149
coquille_rtr_eco,setup_slack_ns,-0.879119
coquille_rtr_eco,synth_cells,85105
coquille_rtr_eco,timed_endpoints,55358
coquille_rtr_eco,wire_length_um,1.03731e+06
