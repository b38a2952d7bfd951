name,figure,value
trigger_summary,bench_frame_cycles,192
trigger_summary,bench_latency_own_last_cycles,20
trigger_summary,bench_latency_partner_last_cycles,48
trigger_summary,bench_latency_partner_wait_cycles,79
trigger_summary,bench_latency_short_cycles,63
trigger_summary,bench_readout_busy_pct,82.8
trigger_summary,bench_trigger_latency_cycles,48
trigger_summary,bench_workload_from_ns,13768
trigger_summary,bench_workload_to_ns,493286
trigger_summary,cell_area_um2,1.37106e+06
trigger_summary,core_area_um2,5.3767e+06
trigger_summary,die_area_um2,5.58548e+06
trigger_summary,excepted_endpoints,29708
trigger_summary,exceptions,16
trigger_summary,hold_slack_ns,0.067123
trigger_summary,max_delays_ns,48.316
trigger_summary,period_ns,8.316
trigger_summary,power_mw,82.7827
trigger_summary,setup_slack_ns,0.363944
trigger_summary,synth_cells,40661
trigger_summary,timed_endpoints,89394
trigger_summary,wire_length_um,4.79272e+06
trigger_summary_compact,bench_frame_cycles,192
trigger_summary_compact,bench_latency_own_last_cycles,20
trigger_summary_compact,bench_latency_partner_last_cycles,48
trigger_summary_compact,bench_latency_partner_wait_cycles,79
trigger_summary_compact,bench_latency_short_cycles,63
trigger_summary_compact,bench_readout_busy_pct,82.8
trigger_summary_compact,bench_trigger_latency_cycles,48
trigger_summary_compact,bench_workload_from_ns,13768
trigger_summary_compact,bench_workload_to_ns,493286
trigger_summary_compact,cell_area_um2,1.38327e+06
trigger_summary_compact,core_area_um2,4.10963e+06
trigger_summary_compact,die_area_um2,4.29239e+06
trigger_summary_compact,excepted_endpoints,29712
trigger_summary_compact,exceptions,16
trigger_summary_compact,hold_slack_ns,0.103357
trigger_summary_compact,max_delays_ns,48.316
trigger_summary_compact,period_ns,8.316
trigger_summary_compact,power_mw,82.0257
trigger_summary_compact,setup_slack_ns,0.667898
trigger_summary_compact,synth_cells,40661
trigger_summary_compact,timed_endpoints,89350
trigger_summary_compact,wire_length_um,4.65154e+06
