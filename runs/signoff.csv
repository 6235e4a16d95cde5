name,figure,value
bothwell_array,bench_decision_latency,13
bothwell_array,bench_feed_latency,2
bothwell_array,cell_area_um2,284.048
bothwell_array,core_area_um2,147371
bothwell_array,die_area_um2,149223
bothwell_array,excepted_endpoints,16
bothwell_array,exceptions,5
bothwell_array,feed_latency_spread,0
bothwell_array,hold_slack_ns,0.018436
bothwell_array,max_delays_ns,0.8888
bothwell_array,period_ns,0.8888
bothwell_array,power_mw,313.985
bothwell_array,setup_slack_ns,0.073411
bothwell_array,synth_cells,0
bothwell_array,timed_endpoints,6436
bothwell_array,wire_length_um,40916.6
bothwell_md,bench_cand_cycles_x1000,34039
bothwell_md,bench_decision_latency,13
bothwell_md,bench_feed_latency,2
bothwell_md,cell_area_um2,9588.62
bothwell_md,core_area_um2,32209.9
bothwell_md,die_area_um2,33011.9
bothwell_md,excepted_endpoints,334
bothwell_md,exceptions,13
bothwell_md,feed_latency_spread,0
bothwell_md,hold_slack_ns,0.00229
bothwell_md,max_delays_ns,0.8888
bothwell_md,period_ns,0.8888
bothwell_md,power_mw,78.3405
bothwell_md,setup_slack_ns,0.00722
bothwell_md,synth_cells,64136
bothwell_md,throughput_mcand_per_s,33.0503
bothwell_md,timed_endpoints,36642
bothwell_md,wire_length_um,406493
bothwell_md_decisions,bench_cand_cycles_x1000,34039
bothwell_md_decisions,bench_decision_latency,13
bothwell_md_decisions,bench_feed_latency,2
bothwell_md_decisions,cell_area_um2,9607.93
bothwell_md_decisions,core_area_um2,32209.9
bothwell_md_decisions,die_area_um2,33011.9
bothwell_md_decisions,excepted_endpoints,402
bothwell_md_decisions,exceptions,13
bothwell_md_decisions,feed_latency_spread,0
bothwell_md_decisions,hold_slack_ns,0.001963
bothwell_md_decisions,max_delays_ns,0.8888
bothwell_md_decisions,period_ns,0.8888
bothwell_md_decisions,power_mw,78.3196
bothwell_md_decisions,setup_slack_ns,0.006615
bothwell_md_decisions,synth_cells,64862
bothwell_md_decisions,throughput_mcand_per_s,33.0503
bothwell_md_decisions,timed_endpoints,36708
bothwell_md_decisions,wire_length_um,409633
bothwell_md_regport,bench_cand_cycles_x1000,34039
bothwell_md_regport,bench_decision_latency,13
bothwell_md_regport,bench_feed_latency,2
bothwell_md_regport,cell_area_um2,9608.16
bothwell_md_regport,core_area_um2,32209.9
bothwell_md_regport,die_area_um2,33011.9
bothwell_md_regport,excepted_endpoints,402
bothwell_md_regport,exceptions,13
bothwell_md_regport,feed_latency_spread,0
bothwell_md_regport,hold_slack_ns,0.002391
bothwell_md_regport,max_delays_ns,0.8888
bothwell_md_regport,period_ns,0.8888
bothwell_md_regport,power_mw,78.3199
bothwell_md_regport,setup_slack_ns,0.007872
bothwell_md_regport,synth_cells,64860
bothwell_md_regport,throughput_mcand_per_s,33.0503
bothwell_md_regport,timed_endpoints,36711
bothwell_md_regport,wire_length_um,409639
