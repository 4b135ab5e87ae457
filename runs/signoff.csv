name,figure,value
pcf_part,bench_latency_16probe_cycles,51
pcf_part,bench_latency_1probe_cycles,36
pcf_part,bench_mbist_window_end_ns,4376.9
pcf_part,bench_mbist_window_start_ns,2627
pcf_part,bench_quad_probes_per_cycle,4
pcf_part,bench_quad_probes_per_cycle_4probe,4
pcf_part,bench_quad_probes_per_cycle_bursts,1.101
pcf_part,bench_quad_probes_per_cycle_minified,2.542
pcf_part,bench_workload_window_end_ns,2387.3
pcf_part,bench_workload_window_start_ns,2042.9
pcf_part,cell_area_um2,23683.2
pcf_part,core_area_um2,44190.1
pcf_part,die_area_um2,45197.8
pcf_part,excepted_endpoints,52656
pcf_part,exceptions,9
pcf_part,hold_slack_ns,0.009733
pcf_part,period_ns,0.6944
pcf_part,power_mw,169.869
pcf_part,setup_slack_ns,0.005488
pcf_part,synth_cells,135163
pcf_part,timed_endpoints,107687
pcf_part,wire_length_um,1.0183e+06
pcf_top,bench_latency_16probe_cycles,51
pcf_top,bench_latency_1probe_cycles,36
pcf_top,bench_mbist_window_end_ns,4376.9
pcf_top,bench_mbist_window_start_ns,2627
pcf_top,bench_quad_probes_per_cycle,4
pcf_top,bench_quad_probes_per_cycle_4probe,4
pcf_top,bench_quad_probes_per_cycle_bursts,1.101
pcf_top,bench_quad_probes_per_cycle_minified,2.542
pcf_top,bench_workload_window_end_ns,2387.3
pcf_top,bench_workload_window_start_ns,2042.9
pcf_top,cell_area_um2,11149.3
pcf_top,core_area_um2,283035
pcf_top,die_area_um2,285595
pcf_top,excepted_endpoints,2009
pcf_top,exceptions,30
pcf_top,hold_slack_ns,0.007554
pcf_top,max_delays_ns,25.9444
pcf_top,period_ns,0.6944
pcf_top,power_mw,802.232
pcf_top,setup_slack_ns,0.000141
pcf_top,synth_cells,32204
pcf_top,timed_endpoints,87877
pcf_top,wire_length_um,1.54109e+06
