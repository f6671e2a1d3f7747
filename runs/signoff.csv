name,figure,value
mra,bench_apply_lines_per_kcycle,1000
mra,bench_barrier_to_write_cycles,15
mra,bench_completion_to_ack_cycles,7
mra,bench_ingress_lines_per_kcycle,400
mra,cell_area_um2,8310.57
mra,core_area_um2,22168.6
mra,die_area_um2,23619.6
mra,excepted_endpoints,14488
mra,exceptions,58
mra,hold_slack_ns,0.004298
mra,max_delays_ns,11.8889
mra,period_ns,0.888888
mra,power_mw,112.628
mra,setup_slack_ns,0.006123
mra,synth_cells,40261
mra,timed_endpoints,71569
mra,wire_length_um,411835
mra_1250,bench_apply_lines_per_kcycle,1000
mra_1250,bench_barrier_to_write_cycles,16
mra_1250,bench_completion_to_ack_cycles,7
mra_1250,bench_ingress_lines_per_kcycle,400
mra_1250,cell_area_um2,8432.08
mra_1250,core_area_um2,22168.6
mra_1250,die_area_um2,23619.6
mra_1250,excepted_endpoints,14637
mra_1250,exceptions,63
mra_1250,hold_slack_ns,0.004893
mra_1250,max_delays_ns,48.3
mra_1250,period_ns,0.8
mra_1250,power_mw,65.7014
mra_1250,setup_slack_ns,0.002804
mra_1250,synth_cells,40838
mra_1250,timed_endpoints,71539
mra_1250,wire_length_um,418678
mra_eco1,bench_apply_lines_per_kcycle,1000
mra_eco1,bench_barrier_to_write_cycles,15
mra_eco1,bench_completion_to_ack_cycles,7
mra_eco1,bench_ingress_lines_per_kcycle,400
mra_eco1,cell_area_um2,8315.54
mra_eco1,core_area_um2,22168.6
mra_eco1,die_area_um2,23619.6
mra_eco1,excepted_endpoints,14504
mra_eco1,exceptions,58
mra_eco1,hold_slack_ns,0.004287
mra_eco1,max_delays_ns,11.8889
mra_eco1,period_ns,0.888888
mra_eco1,power_mw,112.636
mra_eco1,setup_slack_ns,0.006119
mra_eco1,synth_cells,40498
mra_eco1,timed_endpoints,71593
mra_eco1,wire_length_um,415919
