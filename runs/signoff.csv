name,figure,value
eumeces_prs,bench_extractors,4
eumeces_prs,bench_headers_per_cycle,1
eumeces_prs,bench_latency_cycles,12
eumeces_prs,bench_peak_end_ns,31940.6
eumeces_prs,bench_peak_start_ns,28619
eumeces_prs,cell_area_um2,8157.77
eumeces_prs,core_area_um2,18437.1
eumeces_prs,die_area_um2,19030.8
eumeces_prs,die_aspect,1.197
eumeces_prs,excepted_endpoints,324
eumeces_prs,exceptions,26
eumeces_prs,hold_slack_ns,0.00588
eumeces_prs,max_delays_ns,0.833
eumeces_prs,period_ns,0.833
eumeces_prs,power_mw,71.9938
eumeces_prs,setup_slack_ns,0.063482
eumeces_prs,synth_cells,30134
eumeces_prs,throughput_gpps,1.20048
eumeces_prs,timed_endpoints,58964
eumeces_prs,wire_length_um,409800
eumeces_prs_eco1,bench_extractors,4
eumeces_prs_eco1,bench_headers_per_cycle,1
eumeces_prs_eco1,bench_latency_cycles,12
eumeces_prs_eco1,bench_peak_end_ns,31940.6
eumeces_prs_eco1,bench_peak_start_ns,28619
eumeces_prs_eco1,cell_area_um2,8160.98
eumeces_prs_eco1,core_area_um2,18437.1
eumeces_prs_eco1,die_area_um2,19030.8
eumeces_prs_eco1,die_aspect,1.197
eumeces_prs_eco1,excepted_endpoints,324
eumeces_prs_eco1,exceptions,26
eumeces_prs_eco1,hold_slack_ns,0.006882
eumeces_prs_eco1,max_delays_ns,0.833
eumeces_prs_eco1,period_ns,0.833
eumeces_prs_eco1,power_mw,72.1047
eumeces_prs_eco1,setup_slack_ns,0.060379
eumeces_prs_eco1,synth_cells,30134
eumeces_prs_eco1,throughput_gpps,1.20048
eumeces_prs_eco1,timed_endpoints,58964
eumeces_prs_eco1,wire_length_um,409823
eumeces_prs_x6,bench_extractors,6
eumeces_prs_x6,bench_headers_per_cycle,1
eumeces_prs_x6,bench_latency_cycles,12
eumeces_prs_x6,bench_peak_end_ns,37290.1
eumeces_prs_x6,bench_peak_start_ns,33968.5
eumeces_prs_x6,cell_area_um2,8911.65
eumeces_prs_x6,core_area_um2,19071.6
eumeces_prs_x6,die_area_um2,19675.3
eumeces_prs_x6,die_aspect,1.19621
eumeces_prs_x6,excepted_endpoints,324
eumeces_prs_x6,exceptions,26
eumeces_prs_x6,hold_slack_ns,0.005426
eumeces_prs_x6,max_delays_ns,0.833
eumeces_prs_x6,period_ns,0.833
eumeces_prs_x6,power_mw,81.0267
eumeces_prs_x6,setup_slack_ns,0.084052
eumeces_prs_x6,synth_cells,33732
eumeces_prs_x6,throughput_gpps,1.20048
eumeces_prs_x6,timed_endpoints,60920
eumeces_prs_x6,wire_length_um,473971
eumeces_prs_x6_eco2,bench_extractors,6
eumeces_prs_x6_eco2,bench_headers_per_cycle,1
eumeces_prs_x6_eco2,bench_latency_cycles,12
eumeces_prs_x6_eco2,bench_peak_end_ns,37290.1
eumeces_prs_x6_eco2,bench_peak_start_ns,33968.5
eumeces_prs_x6_eco2,cell_area_um2,8911.65
eumeces_prs_x6_eco2,core_area_um2,19071.6
eumeces_prs_x6_eco2,die_area_um2,19675.3
eumeces_prs_x6_eco2,die_aspect,1.19621
eumeces_prs_x6_eco2,excepted_endpoints,324
eumeces_prs_x6_eco2,exceptions,26
eumeces_prs_x6_eco2,hold_slack_ns,0.005426
eumeces_prs_x6_eco2,max_delays_ns,0.833
eumeces_prs_x6_eco2,period_ns,0.833
eumeces_prs_x6_eco2,power_mw,81.0316
eumeces_prs_x6_eco2,setup_slack_ns,0.084052
eumeces_prs_x6_eco2,synth_cells,33758
eumeces_prs_x6_eco2,throughput_gpps,1.20048
eumeces_prs_x6_eco2,timed_endpoints,60920
eumeces_prs_x6_eco2,wire_length_um,474065
eumeces_prs_x6_fast,bench_extractors,6
eumeces_prs_x6_fast,bench_headers_per_cycle,1
eumeces_prs_x6_fast,bench_latency_cycles,12
eumeces_prs_x6_fast,bench_peak_end_ns,36842.4
eumeces_prs_x6_fast,bench_peak_start_ns,33995.3
eumeces_prs_x6_fast,cell_area_um2,8993.41
eumeces_prs_x6_fast,core_area_um2,19071.6
eumeces_prs_x6_fast,die_area_um2,19675.3
eumeces_prs_x6_fast,die_aspect,1.19621
eumeces_prs_x6_fast,excepted_endpoints,324
eumeces_prs_x6_fast,exceptions,26
eumeces_prs_x6_fast,hold_slack_ns,0.010104
eumeces_prs_x6_fast,max_delays_ns,0.714
eumeces_prs_x6_fast,period_ns,0.714
eumeces_prs_x6_fast,power_mw,95.0379
eumeces_prs_x6_fast,setup_slack_ns,0.059091
eumeces_prs_x6_fast,synth_cells,33869
eumeces_prs_x6_fast,throughput_gpps,1.40056
eumeces_prs_x6_fast,timed_endpoints,60914
eumeces_prs_x6_fast,wire_length_um,479195
