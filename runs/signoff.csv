name,figure,value
lane,bench_credit_latency_cycles,6
lane,bench_power_end_ns,341787
lane,bench_power_start_ns,276891
lane,cell_area_um2,5861.54
lane,core_area_um2,21674
lane,die_area_um2,22965.9
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.00096
lane,period_ns,0.93
lane,power_mw,45.6075
lane,setup_slack_ns,0.004166
lane,synth_cells,45255
lane,timed_endpoints,15802
lane,wire_length_um,242585
lane-eco,bench_credit_latency_cycles,6
lane-eco,bench_power_end_ns,339553
lane-eco,bench_power_start_ns,276891
lane-eco,cell_area_um2,5862.85
lane-eco,core_area_um2,21674
lane-eco,die_area_um2,22965.9
lane-eco,excepted_endpoints,0
lane-eco,exceptions,4
lane-eco,hold_slack_ns,0.001448
lane-eco,period_ns,0.897
lane-eco,power_mw,46.5395
lane-eco,setup_slack_ns,0.002227
lane-eco,synth_cells,45255
lane-eco,timed_endpoints,15802
lane-eco,wire_length_um,242653
lane-eco860,bench_credit_latency_cycles,6
lane-eco860,bench_power_end_ns,336893
lane-eco860,bench_power_start_ns,276881
lane-eco860,cell_area_um2,5866.37
lane-eco860,core_area_um2,21674
lane-eco860,die_area_um2,22965.9
lane-eco860,excepted_endpoints,0
lane-eco860,exceptions,4
lane-eco860,hold_slack_ns,0.00051
lane-eco860,period_ns,0.86
lane-eco860,power_mw,47.762
lane-eco860,setup_slack_ns,0.002391
lane-eco860,synth_cells,45255
lane-eco860,timed_endpoints,15802
lane-eco860,wire_length_um,242891
silverfish,bench_credit_latency_cycles,6
silverfish,bench_power_end_ns,341787
silverfish,bench_power_start_ns,276891
silverfish,bench_snapshot_cycles,65536
silverfish,bench_workload_end_ns,646530
silverfish,bench_workload_start_ns,276891
silverfish,cell_area_um2,2357.92
silverfish,core_area_um2,223477
silverfish,die_area_um2,225649
silverfish,excepted_endpoints,403
silverfish,exceptions,18
silverfish,hold_slack_ns,0.003188
silverfish,max_delays_ns,0.93
silverfish,period_ns,0.93
silverfish,power_mw,374.976
silverfish,setup_slack_ns,0.002108
silverfish,synth_cells,8025
silverfish,timed_endpoints,13797
silverfish,wire_length_um,382550
silverfish-eco,bench_credit_latency_cycles,6
silverfish-eco,bench_power_end_ns,339553
silverfish-eco,bench_power_start_ns,276891
silverfish-eco,bench_snapshot_cycles,65536
silverfish-eco,bench_workload_end_ns,633807
silverfish-eco,bench_workload_start_ns,276891
silverfish-eco,cell_area_um2,2357.91
silverfish-eco,core_area_um2,223477
silverfish-eco,die_area_um2,225649
silverfish-eco,excepted_endpoints,403
silverfish-eco,exceptions,18
silverfish-eco,hold_slack_ns,0.001211
silverfish-eco,max_delays_ns,0.897
silverfish-eco,period_ns,0.897
silverfish-eco,power_mw,382.767
silverfish-eco,setup_slack_ns,0.004642
silverfish-eco,synth_cells,8025
silverfish-eco,timed_endpoints,13797
silverfish-eco,wire_length_um,382647
