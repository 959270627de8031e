name,figure,value
grooming_switch,bench_egress_bytes_per_clock,8
grooming_switch,bench_ingress_bytes_per_clock,8
grooming_switch,bench_latency_sts12c_clocks,432
grooming_switch,bench_latency_sts1_clocks,432
grooming_switch,bench_latency_sts3c_clocks,432
grooming_switch,bench_latency_vt15_clocks,432
grooming_switch,bench_same_bank_lost_bytes,0
grooming_switch,bench_steady_end_ns,121887
grooming_switch,bench_steady_start_ns,66331.9
grooming_switch,cell_area_um2,525314
grooming_switch,core_area_um2,5.57543e+06
grooming_switch,die_area_um2,5.62651e+06
grooming_switch,excepted_endpoints,328
grooming_switch,exceptions,10
grooming_switch,hold_slack_ns,0.054131
grooming_switch,max_delays_ns,12.86
grooming_switch,period_ns,12.86
grooming_switch,power_mw,120.734
grooming_switch,setup_slack_ns,1.61197
grooming_switch,synth_cells,38489
grooming_switch,timed_endpoints,47380
grooming_switch,wire_length_um,5.07975e+06
grooming_switch_eco,bench_egress_bytes_per_clock,8
grooming_switch_eco,bench_ingress_bytes_per_clock,8
grooming_switch_eco,bench_latency_sts12c_clocks,432
grooming_switch_eco,bench_latency_sts1_clocks,432
grooming_switch_eco,bench_latency_sts3c_clocks,432
grooming_switch_eco,bench_latency_vt15_clocks,432
grooming_switch_eco,bench_same_bank_lost_bytes,0
grooming_switch_eco,bench_steady_end_ns,121887
grooming_switch_eco,bench_steady_start_ns,66331.9
grooming_switch_eco,cell_area_um2,533188
grooming_switch_eco,core_area_um2,5.57543e+06
grooming_switch_eco,die_area_um2,5.62651e+06
grooming_switch_eco,excepted_endpoints,328
grooming_switch_eco,exceptions,10
grooming_switch_eco,hold_slack_ns,0.075829
grooming_switch_eco,max_delays_ns,12.86
grooming_switch_eco,period_ns,12.86
grooming_switch_eco,power_mw,121.598
grooming_switch_eco,setup_slack_ns,1.2585
grooming_switch_eco,synth_cells,38380
grooming_switch_eco,timed_endpoints,47378
grooming_switch_eco,wire_length_um,5.02966e+06
