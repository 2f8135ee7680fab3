name,figure,value
pewter_vd,bench_early_latency_cycles,8
pewter_vd,bench_throughput_gbps,1.7007
pewter_vd,cell_area_um2,6858.04
pewter_vd,core_area_um2,16632.1
pewter_vd,die_area_um2,18024.8
pewter_vd,early_latency_spread_cycles,0
pewter_vd,excepted_endpoints,0
pewter_vd,exceptions,1
pewter_vd,hold_slack_ns,0.008122
pewter_vd,period_ns,1.176
pewter_vd,power_mw,39.4331
pewter_vd,setup_slack_ns,0.054655
pewter_vd,synth_cells,53447
pewter_vd,timed_endpoints,19818
pewter_vd,wire_length_um,277359
pewter_vd_1g,bench_early_latency_cycles,8
pewter_vd_1g,bench_throughput_gbps,2
pewter_vd_1g,cell_area_um2,7014.38
pewter_vd_1g,core_area_um2,16632.1
pewter_vd_1g,die_area_um2,18024.8
pewter_vd_1g,early_latency_spread_cycles,0
pewter_vd_1g,excepted_endpoints,0
pewter_vd_1g,exceptions,1
pewter_vd_1g,hold_slack_ns,0.011704
pewter_vd_1g,period_ns,1
pewter_vd_1g,power_mw,45.3376
pewter_vd_1g,setup_slack_ns,0.037607
pewter_vd_1g,synth_cells,53429
pewter_vd_1g,timed_endpoints,19818
pewter_vd_1g,wire_length_um,276069
pewter_vd_c8,bench_early_latency_cycles,8
pewter_vd_c8,bench_throughput_gbps,1.7007
pewter_vd_c8,cell_area_um2,8136.06
pewter_vd_c8,core_area_um2,19106.1
pewter_vd_c8,die_area_um2,20596.7
pewter_vd_c8,early_latency_spread_cycles,0
pewter_vd_c8,excepted_endpoints,0
pewter_vd_c8,exceptions,1
pewter_vd_c8,hold_slack_ns,0.009376
pewter_vd_c8,period_ns,1.176
pewter_vd_c8,power_mw,42.614
pewter_vd_c8,setup_slack_ns,0.045476
pewter_vd_c8,synth_cells,63159
pewter_vd_c8,timed_endpoints,23358
pewter_vd_c8,wire_length_um,319082
pewter_vd_id,bench_early_latency_cycles,8
pewter_vd_id,bench_throughput_gbps,1.7007
pewter_vd_id,cell_area_um2,6858.04
pewter_vd_id,core_area_um2,16632.1
pewter_vd_id,die_area_um2,18024.8
pewter_vd_id,early_latency_spread_cycles,0
pewter_vd_id,excepted_endpoints,0
pewter_vd_id,exceptions,1
pewter_vd_id,hold_slack_ns,0.008031
pewter_vd_id,period_ns,1.176
pewter_vd_id,power_mw,39.44
pewter_vd_id,setup_slack_ns,0.054633
pewter_vd_id,synth_cells,53426
pewter_vd_id,timed_endpoints,19818
pewter_vd_id,wire_length_um,278867
