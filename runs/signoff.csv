name,figure,value
pcf_part,bench_latency_16probe_cycles,50
pcf_part,bench_latency_1probe_cycles,35
pcf_part,bench_mbist_window_end_ns,5356.9
pcf_part,bench_mbist_window_start_ns,3607
pcf_part,bench_quad_probes_per_cycle,4
pcf_part,bench_quad_probes_per_cycle_4probe,4
pcf_part,bench_quad_probes_per_cycle_4probe_runs8,4
pcf_part,bench_quad_probes_per_cycle_bursts,1.132
pcf_part,bench_quad_probes_per_cycle_minified,2.055
pcf_part,bench_workload_window_end_ns,2383.2
pcf_part,bench_workload_window_start_ns,2038.8
pcf_part,cell_area_um2,21759.9
pcf_part,core_area_um2,44190.1
pcf_part,die_area_um2,45197.8
pcf_part,excepted_endpoints,53872
pcf_part,exceptions,9
pcf_part,hold_slack_ns,0.00675
pcf_part,period_ns,0.6944
pcf_part,power_mw,164.468
pcf_part,setup_slack_ns,0.012894
pcf_part,synth_cells,144090
pcf_part,timed_endpoints,110107
pcf_part,wire_length_um,991177
pcf_top,bench_latency_16probe_cycles,50
pcf_top,bench_latency_1probe_cycles,35
pcf_top,bench_mbist_window_end_ns,5356.9
pcf_top,bench_mbist_window_start_ns,3607
pcf_top,bench_quad_probes_per_cycle,4
pcf_top,bench_quad_probes_per_cycle_4probe,4
pcf_top,bench_quad_probes_per_cycle_4probe_runs8,4
pcf_top,bench_quad_probes_per_cycle_bursts,1.132
pcf_top,bench_quad_probes_per_cycle_minified,2.055
pcf_top,bench_workload_window_end_ns,2383.2
pcf_top,bench_workload_window_start_ns,2038.8
pcf_top,cell_area_um2,10673.7
pcf_top,core_area_um2,283035
pcf_top,die_area_um2,285595
pcf_top,excepted_endpoints,1997
pcf_top,exceptions,28
pcf_top,hold_slack_ns,0.007646
pcf_top,max_delays_ns,24.6944
pcf_top,period_ns,0.6944
pcf_top,power_mw,779.789
pcf_top,setup_slack_ns,0.000648
pcf_top,synth_cells,32230
pcf_top,timed_endpoints,87895
pcf_top,wire_length_um,1.51504e+06
