name,figure,value
rem_cluster,bench_cycles,42309
rem_cluster,bench_full_end_ns,40677
rem_cluster,bench_full_start_ns,25224
rem_cluster,bench_idle_end_ns,41788
rem_cluster,bench_idle_start_ns,40788
rem_cluster,bench_report_latency_cycles,11
rem_cluster,bench_throughput_mbps,7998
rem_cluster,cell_area_um2,7665.35
rem_cluster,core_area_um2,12778.1
rem_cluster,die_area_um2,13325.4
rem_cluster,excepted_endpoints,0
rem_cluster,exceptions,2
rem_cluster,hold_slack_ns,0.008409
rem_cluster,period_ns,1
rem_cluster,power_mw,19.1538
rem_cluster,setup_slack_ns,0.00629
rem_cluster,synth_cells,45138
rem_cluster,timed_endpoints,36150
rem_cluster,wire_length_um,286425
rem_cluster_update,bench_cycles,42309
rem_cluster_update,bench_full_end_ns,40677
rem_cluster_update,bench_full_start_ns,25224
rem_cluster_update,bench_idle_end_ns,41788
rem_cluster_update,bench_idle_start_ns,40788
rem_cluster_update,bench_report_latency_cycles,11
rem_cluster_update,bench_throughput_mbps,7998
rem_cluster_update,cell_area_um2,7665.35
rem_cluster_update,core_area_um2,12778.1
rem_cluster_update,die_area_um2,13325.4
rem_cluster_update,excepted_endpoints,0
rem_cluster_update,exceptions,2
rem_cluster_update,hold_slack_ns,0.01001
rem_cluster_update,period_ns,1
rem_cluster_update,power_mw,19.1992
rem_cluster_update,setup_slack_ns,0.01523
rem_cluster_update,synth_cells,45138
rem_cluster_update,timed_endpoints,36150
rem_cluster_update,wire_length_um,286425
rem_slice,bench_cycles,42309
rem_slice,bench_first_group_mbps,8000
rem_slice,bench_full_end_ns,40677
rem_slice,bench_full_start_ns,25224
rem_slice,bench_idle_end_ns,41788
rem_slice,bench_idle_start_ns,40788
rem_slice,bench_last_column_entry_mbps,8000
rem_slice,bench_report_latency_cycles,11
rem_slice,bench_throughput_mbps,7998
rem_slice,cell_area_um2,6280.48
rem_slice,core_area_um2,75831
rem_slice,die_area_um2,80901.6
rem_slice,excepted_endpoints,383
rem_slice,exceptions,15
rem_slice,hold_slack_ns,0.005652
rem_slice,max_delays_ns,1
rem_slice,period_ns,1
rem_slice,power_mw,146.543
rem_slice,setup_slack_ns,0.008924
rem_slice,synth_cells,28924
rem_slice,timed_endpoints,38981
rem_slice,wire_length_um,410895
rem_slice_update,bench_cycles,42309
rem_slice_update,bench_first_group_mbps,8000
rem_slice_update,bench_full_end_ns,40677
rem_slice_update,bench_full_start_ns,25224
rem_slice_update,bench_idle_end_ns,41788
rem_slice_update,bench_idle_start_ns,40788
rem_slice_update,bench_last_column_entry_mbps,8000
rem_slice_update,bench_report_latency_cycles,11
rem_slice_update,bench_throughput_mbps,7998
rem_slice_update,cell_area_um2,6280.8
rem_slice_update,core_area_um2,75831
rem_slice_update,die_area_um2,80901.6
rem_slice_update,excepted_endpoints,383
rem_slice_update,exceptions,15
rem_slice_update,hold_slack_ns,0.006934
rem_slice_update,max_delays_ns,1
rem_slice_update,period_ns,1
rem_slice_update,power_mw,146.807
rem_slice_update,setup_slack_ns,0.019702
rem_slice_update,synth_cells,28924
rem_slice_update,timed_endpoints,38981
rem_slice_update,wire_length_um,410888
