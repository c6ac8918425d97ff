name,figure,value
lugger_wdp,bench_ingress_sectors_per_cycle,1
lugger_wdp,bench_ingress_waits,0
lugger_wdp,bench_write_gbps,22.756
lugger_wdp,bench_write_gbps_efficiency,22.756
lugger_wdp,bench_write_gbps_normal,22.756
lugger_wdp,bench_write_latency_bound_checks,2
lugger_wdp,bench_write_latency_conflict_ns,11.551
lugger_wdp,bench_write_latency_isolated_ns,10.489
lugger_wdp,bench_write_latency_max_ns,29.676
lugger_wdp,cell_area_um2,5662.3
lugger_wdp,core_area_um2,23225
lugger_wdp,die_area_um2,24596.9
lugger_wdp,excepted_endpoints,13406
lugger_wdp,exceptions,34
lugger_wdp,hold_slack_ns,0.003663
lugger_wdp,max_delays_ns,6.9375
lugger_wdp,period_ns,1
lugger_wdp,power_mw,67.2937
lugger_wdp,setup_slack_ns,0.024476
lugger_wdp,synth_cells,23836
lugger_wdp,timed_endpoints,62398
lugger_wdp,wire_length_um,360577
