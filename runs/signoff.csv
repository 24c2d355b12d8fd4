name,figure,value
coquille_rtr,bench_head_latency_cycles,8
coquille_rtr,bench_port_throughput_pct,100
coquille_rtr,cell_area_um2,15025.6
coquille_rtr,core_area_um2,41952.8
coquille_rtr,die_area_um2,42860.4
coquille_rtr,excepted_endpoints,1576
coquille_rtr,exceptions,12
coquille_rtr,hold_slack_ns,-0.007028
coquille_rtr,max_delays_ns,3
coquille_rtr,period_ns,1
coquille_rtr,power_mw,250.177
coquille_rtr,setup_slack_ns,-0.273846
coquille_rtr,synth_cells,85646
coquille_rtr,timed_endpoints,55262
coquille_rtr,wire_length_um,1.02733e+06
