name,figure,value
lugger_wdp,bench_full_buffer_reads,8
lugger_wdp,bench_ingress_sectors_per_cycle,1
lugger_wdp,bench_ingress_waits,0
lugger_wdp,bench_write_gbps,22.756
lugger_wdp,bench_write_gbps_efficiency,22.756
lugger_wdp,bench_write_gbps_normal,22.76
lugger_wdp,bench_write_latency_bound_checks,2
lugger_wdp,bench_write_latency_conflict_ns,12.614
lugger_wdp,bench_write_latency_isolated_ns,11.551
lugger_wdp,bench_write_latency_max_ns,32.489
lugger_wdp,cell_area_um2,5950.13
lugger_wdp,cell_power_mw,14.9747
lugger_wdp,core_area_um2,23225
lugger_wdp,die_area_um2,24596.9
lugger_wdp,excepted_endpoints,12272
lugger_wdp,exceptions,34
lugger_wdp,hold_slack_ns,0.005627
lugger_wdp,max_delays_ns,6.9375
lugger_wdp,period_ns,1
lugger_wdp,power_mw,67.7306
lugger_wdp,setup_slack_ns,0.197632
lugger_wdp,synth_cells,24561
lugger_wdp,timed_endpoints,66739
lugger_wdp,wire_length_um,344374
lugger_wdp_10667,bench_full_buffer_reads,8
lugger_wdp_10667,bench_ingress_sectors_per_cycle,1
lugger_wdp_10667,bench_ingress_waits,0
lugger_wdp_10667,bench_write_gbps,28.444
lugger_wdp_10667,bench_write_gbps_efficiency,28.444
lugger_wdp_10667,bench_write_gbps_normal,28.444
lugger_wdp_10667,bench_write_latency_bound_checks,1
lugger_wdp_10667,bench_write_latency_conflict_ns,10.242
lugger_wdp_10667,bench_write_latency_isolated_ns,9.252
lugger_wdp_10667,bench_write_latency_max_ns,25.824
lugger_wdp_10667,cell_area_um2,5950.13
lugger_wdp_10667,cell_power_mw,18.2972
lugger_wdp_10667,core_area_um2,23225
lugger_wdp_10667,die_area_um2,24596.9
lugger_wdp_10667,excepted_endpoints,12272
lugger_wdp_10667,exceptions,34
lugger_wdp_10667,hold_slack_ns,0.005627
lugger_wdp_10667,max_delays_ns,6.5833
lugger_wdp_10667,period_ns,0.8333
lugger_wdp_10667,power_mw,82.8845
lugger_wdp_10667,setup_slack_ns,0.030932
lugger_wdp_10667,synth_cells,24561
lugger_wdp_10667,timed_endpoints,66739
lugger_wdp_10667,wire_length_um,344374
lugger_wdp_1200,bench_full_buffer_reads,8
lugger_wdp_1200,bench_ingress_sectors_per_cycle,1
lugger_wdp_1200,bench_ingress_waits,0
lugger_wdp_1200,bench_write_gbps,22.756
lugger_wdp_1200,bench_write_gbps_efficiency,22.756
lugger_wdp_1200,bench_write_gbps_normal,22.756
lugger_wdp_1200,bench_write_latency_bound_checks,1
lugger_wdp_1200,bench_write_latency_conflict_ns,11.404
lugger_wdp_1200,bench_write_latency_isolated_ns,10.567
lugger_wdp_1200,bench_write_latency_max_ns,33.325
lugger_wdp_1200,cell_area_um2,5950.13
lugger_wdp_1200,cell_power_mw,15.9058
lugger_wdp_1200,core_area_um2,23225
lugger_wdp_1200,die_area_um2,24596.9
lugger_wdp_1200,excepted_endpoints,12272
lugger_wdp_1200,exceptions,34
lugger_wdp_1200,hold_slack_ns,0.005627
lugger_wdp_1200,max_delays_ns,6.7708
lugger_wdp_1200,period_ns,0.8333
lugger_wdp_1200,power_mw,78.9526
lugger_wdp_1200,setup_slack_ns,0.030932
lugger_wdp_1200,synth_cells,24561
lugger_wdp_1200,timed_endpoints,66739
lugger_wdp_1200,wire_length_um,344374
lugger_wdp_square,bench_full_buffer_reads,8
lugger_wdp_square,bench_ingress_sectors_per_cycle,1
lugger_wdp_square,bench_ingress_waits,0
lugger_wdp_square,bench_write_gbps,22.756
lugger_wdp_square,bench_write_gbps_efficiency,22.756
lugger_wdp_square,bench_write_gbps_normal,22.76
lugger_wdp_square,bench_write_latency_bound_checks,2
lugger_wdp_square,bench_write_latency_conflict_ns,12.614
lugger_wdp_square,bench_write_latency_isolated_ns,11.551
lugger_wdp_square,bench_write_latency_max_ns,32.489
lugger_wdp_square,cell_area_um2,5896.47
lugger_wdp_square,cell_power_mw,14.2007
lugger_wdp_square,core_area_um2,23205.6
lugger_wdp_square,die_area_um2,24540.5
lugger_wdp_square,excepted_endpoints,12272
lugger_wdp_square,exceptions,34
lugger_wdp_square,hold_slack_ns,0.011446
lugger_wdp_square,max_delays_ns,6.9375
lugger_wdp_square,period_ns,1
lugger_wdp_square,power_mw,66.887
lugger_wdp_square,setup_slack_ns,0.120892
lugger_wdp_square,synth_cells,24780
lugger_wdp_square,timed_endpoints,66739
lugger_wdp_square,wire_length_um,305897
lugger_wdp_square_1200,bench_full_buffer_reads,8
lugger_wdp_square_1200,bench_ingress_sectors_per_cycle,1
lugger_wdp_square_1200,bench_ingress_waits,0
lugger_wdp_square_1200,bench_write_gbps,22.756
lugger_wdp_square_1200,bench_write_gbps_efficiency,22.756
lugger_wdp_square_1200,bench_write_gbps_normal,22.756
lugger_wdp_square_1200,bench_write_latency_bound_checks,1
lugger_wdp_square_1200,bench_write_latency_conflict_ns,11.404
lugger_wdp_square_1200,bench_write_latency_isolated_ns,10.567
lugger_wdp_square_1200,bench_write_latency_max_ns,33.325
lugger_wdp_square_1200,cell_area_um2,5896.47
lugger_wdp_square_1200,cell_power_mw,15.1268
lugger_wdp_square_1200,core_area_um2,23205.6
lugger_wdp_square_1200,die_area_um2,24540.5
lugger_wdp_square_1200,excepted_endpoints,12272
lugger_wdp_square_1200,exceptions,34
lugger_wdp_square_1200,hold_slack_ns,0.011446
lugger_wdp_square_1200,max_delays_ns,6.7708
lugger_wdp_square_1200,period_ns,0.8333
lugger_wdp_square_1200,power_mw,78.1023
lugger_wdp_square_1200,setup_slack_ns,0.036506
lugger_wdp_square_1200,synth_cells,24780
lugger_wdp_square_1200,timed_endpoints,66739
lugger_wdp_square_1200,wire_length_um,305897
