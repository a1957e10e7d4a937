name,figure,value
ottawa_stk,bench_cells_after_phase_restart,215
ottawa_stk,bench_drain_cycles_per_cell,1.001
ottawa_stk,bench_latency_checked,59
ottawa_stk,bench_latency_worst_ns,13.391
ottawa_stk,bench_overtaking_cells,20
ottawa_stk,bench_rx_cycles_per_cell,4.454
ottawa_stk,bench_single_rx_cycles_per_cell,4.444
ottawa_stk,bench_single_tx_cycles_per_cell,4.458
ottawa_stk,bench_tx_cycles_per_cell,4.454
ottawa_stk,cell_area_um2,22038.4
ottawa_stk,core_area_um2,69448
ottawa_stk,die_area_um2,70622.6
ottawa_stk,excepted_endpoints,1570
ottawa_stk,exceptions,32
ottawa_stk,hold_slack_ns,0.005193
ottawa_stk,max_delays_ns,3.8
ottawa_stk,period_ns,0.6779
ottawa_stk,power_mw,139.333
ottawa_stk,setup_slack_ns,0.005868
ottawa_stk,synth_cells,116715
ottawa_stk,timed_endpoints,135982
ottawa_stk,wire_length_um,1.225e+06
