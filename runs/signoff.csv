name,figure,value
trigger_summary,bench_frame_cycles,192
trigger_summary,bench_latency_own_last_cycles,20
trigger_summary,bench_latency_partner_last_cycles,48
trigger_summary,bench_latency_partner_wait_cycles,79
trigger_summary,bench_latency_short_cycles,63
trigger_summary,bench_memory_test_from_ns,41311
trigger_summary,bench_memory_test_to_ns,1.02064e+06
trigger_summary,bench_readout_busy_pct,82.8
trigger_summary,bench_trigger_latency_cycles,48
trigger_summary,bench_workload_from_ns,20771
trigger_summary,bench_workload_to_ns,500288
trigger_summary,cell_area_um2,1.45605e+06
trigger_summary,core_area_um2,5.3767e+06
trigger_summary,die_area_um2,5.58548e+06
trigger_summary,excepted_endpoints,32036
trigger_summary,exceptions,16
trigger_summary,hold_slack_ns,0.043298
trigger_summary,max_delays_ns,48.316
trigger_summary,period_ns,8.316
trigger_summary,power_mw,82.599
trigger_summary,setup_slack_ns,0.508483
trigger_summary,synth_cells,43411
trigger_summary,timed_endpoints,94782
trigger_summary,wire_length_um,5.11251e+06
trigger_summary_compact,bench_frame_cycles,192
trigger_summary_compact,bench_latency_own_last_cycles,20
trigger_summary_compact,bench_latency_partner_last_cycles,48
trigger_summary_compact,bench_latency_partner_wait_cycles,79
trigger_summary_compact,bench_latency_short_cycles,63
trigger_summary_compact,bench_memory_test_from_ns,41311
trigger_summary_compact,bench_memory_test_to_ns,1.02064e+06
trigger_summary_compact,bench_readout_busy_pct,82.8
trigger_summary_compact,bench_trigger_latency_cycles,48
trigger_summary_compact,bench_workload_from_ns,20771
trigger_summary_compact,bench_workload_to_ns,500288
trigger_summary_compact,cell_area_um2,1.45994e+06
trigger_summary_compact,core_area_um2,4.10963e+06
trigger_summary_compact,die_area_um2,4.29239e+06
trigger_summary_compact,excepted_endpoints,32036
trigger_summary_compact,exceptions,16
trigger_summary_compact,hold_slack_ns,0.061692
trigger_summary_compact,max_delays_ns,48.316
trigger_summary_compact,period_ns,8.316
trigger_summary_compact,power_mw,83.4806
trigger_summary_compact,setup_slack_ns,0.699885
trigger_summary_compact,synth_cells,43411
trigger_summary_compact,timed_endpoints,94736
trigger_summary_compact,wire_length_um,4.91096e+06
