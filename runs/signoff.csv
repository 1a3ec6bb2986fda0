name,figure,value
dpd_partition,bench_gsps,1
dpd_partition,bench_latency_cycles,30
dpd_partition,cell_area_um2,1795.08
dpd_partition,core_area_um2,8727.3
dpd_partition,die_area_um2,9553.11
dpd_partition,excepted_endpoints,0
dpd_partition,exceptions,2
dpd_partition,hold_slack_ns,0.008882
dpd_partition,period_ns,1
dpd_partition,power_mw,17.4924
dpd_partition,setup_slack_ns,0.036251
dpd_partition,synth_cells,10824
dpd_partition,timed_endpoints,8912
dpd_partition,wire_length_um,83214.5
dpd_partition_hold_budget,bench_gsps,1
dpd_partition_hold_budget,bench_latency_cycles,30
dpd_partition_hold_budget,cell_area_um2,1754.21
dpd_partition_hold_budget,core_area_um2,8727.3
dpd_partition_hold_budget,die_area_um2,9553.11
dpd_partition_hold_budget,excepted_endpoints,0
dpd_partition_hold_budget,exceptions,2
dpd_partition_hold_budget,hold_slack_ns,0.009173
dpd_partition_hold_budget,period_ns,1
dpd_partition_hold_budget,power_mw,17.4803
dpd_partition_hold_budget,setup_slack_ns,0.032587
dpd_partition_hold_budget,synth_cells,10824
dpd_partition_hold_budget,timed_endpoints,8912
dpd_partition_hold_budget,wire_length_um,82848.1
dpd_partition_low_power,bench_gsps,1
dpd_partition_low_power,bench_latency_cycles,30
dpd_partition_low_power,cell_area_um2,1796.4
dpd_partition_low_power,core_area_um2,8727.3
dpd_partition_low_power,die_area_um2,9553.11
dpd_partition_low_power,excepted_endpoints,0
dpd_partition_low_power,exceptions,2
dpd_partition_low_power,hold_slack_ns,0.008533
dpd_partition_low_power,period_ns,1
dpd_partition_low_power,power_mw,17.8916
dpd_partition_low_power,setup_slack_ns,0.029818
dpd_partition_low_power,synth_cells,10797
dpd_partition_low_power,timed_endpoints,8916
dpd_partition_low_power,wire_length_um,86749.3
dpd_partition_sets32,bench_bank_load_ns,12806
dpd_partition_sets32,bench_gsps,1
dpd_partition_sets32,bench_latency_cycles,30
dpd_partition_sets32,cell_area_um2,1785.13
dpd_partition_sets32,core_area_um2,13416.6
dpd_partition_sets32,die_area_um2,14436
dpd_partition_sets32,excepted_endpoints,0
dpd_partition_sets32,exceptions,2
dpd_partition_sets32,hold_slack_ns,0.008393
dpd_partition_sets32,period_ns,1
dpd_partition_sets32,power_mw,17.4577
dpd_partition_sets32,setup_slack_ns,0.035174
dpd_partition_sets32,synth_cells,10742
dpd_partition_sets32,timed_endpoints,8952
dpd_partition_sets32,wire_length_um,104545
dpd_partition_spares,bench_gsps,1
dpd_partition_spares,bench_latency_cycles,30
dpd_partition_spares,cell_area_um2,1775.23
dpd_partition_spares,core_area_um2,8727.3
dpd_partition_spares,die_area_um2,9553.11
dpd_partition_spares,excepted_endpoints,0
dpd_partition_spares,exceptions,2
dpd_partition_spares,hold_slack_ns,0.008295
dpd_partition_spares,period_ns,1
dpd_partition_spares,power_mw,17.4182
dpd_partition_spares,setup_slack_ns,0.034127
dpd_partition_spares,synth_cells,10824
dpd_partition_spares,timed_endpoints,8912
dpd_partition_spares,wire_length_um,83139.1
dpd_partition_speed_grade,bench_gsps,1.1001
dpd_partition_speed_grade,bench_latency_cycles,30
dpd_partition_speed_grade,cell_area_um2,1837.17
dpd_partition_speed_grade,core_area_um2,8727.3
dpd_partition_speed_grade,die_area_um2,9553.11
dpd_partition_speed_grade,excepted_endpoints,0
dpd_partition_speed_grade,exceptions,2
dpd_partition_speed_grade,hold_slack_ns,0.010304
dpd_partition_speed_grade,period_ns,0.909
dpd_partition_speed_grade,power_mw,18.5952
dpd_partition_speed_grade,setup_slack_ns,0.023227
dpd_partition_speed_grade,synth_cells,11038
dpd_partition_speed_grade,timed_endpoints,8912
dpd_partition_speed_grade,wire_length_um,88227.3
dpd_top,bench_gsps,1
dpd_top,bench_latency_cycles,30
dpd_top,cell_area_um2,1822.79
dpd_top,core_area_um2,100979
dpd_top,die_area_um2,103997
dpd_top,excepted_endpoints,8
dpd_top,exceptions,6
dpd_top,hold_slack_ns,0.003538
dpd_top,max_delays_ns,1
dpd_top,period_ns,1
dpd_top,power_mw,143.571
dpd_top,setup_slack_ns,0.117506
dpd_top,synth_cells,7541
dpd_top,timed_endpoints,14332
dpd_top,wire_length_um,442026
dpd_top_axi_reset,bench_gsps,1
dpd_top_axi_reset,bench_latency_cycles,30
dpd_top_axi_reset,cell_area_um2,1864.94
dpd_top_axi_reset,core_area_um2,100979
dpd_top_axi_reset,die_area_um2,103997
dpd_top_axi_reset,excepted_endpoints,8
dpd_top_axi_reset,exceptions,6
dpd_top_axi_reset,hold_slack_ns,0.004371
dpd_top_axi_reset,max_delays_ns,1
dpd_top_axi_reset,period_ns,1
dpd_top_axi_reset,power_mw,150.61
dpd_top_axi_reset,setup_slack_ns,0.092753
dpd_top_axi_reset,synth_cells,7654
dpd_top_axi_reset,timed_endpoints,14340
dpd_top_axi_reset,wire_length_um,443792
dpd_top_axi_reset_sets32,bench_bank_load_ns,12806
dpd_top_axi_reset_sets32,bench_gsps,1
dpd_top_axi_reset_sets32,bench_latency_cycles,30
dpd_top_axi_reset_sets32,cell_area_um2,1874.68
dpd_top_axi_reset_sets32,core_area_um2,145124
dpd_top_axi_reset_sets32,die_area_um2,148718
dpd_top_axi_reset_sets32,excepted_endpoints,8
dpd_top_axi_reset_sets32,exceptions,6
dpd_top_axi_reset_sets32,hold_slack_ns,0.006469
dpd_top_axi_reset_sets32,max_delays_ns,1
dpd_top_axi_reset_sets32,period_ns,1
dpd_top_axi_reset_sets32,power_mw,143.444
dpd_top_axi_reset_sets32,setup_slack_ns,0.066609
dpd_top_axi_reset_sets32,synth_cells,7649
dpd_top_axi_reset_sets32,timed_endpoints,14500
dpd_top_axi_reset_sets32,wire_length_um,509226
dpd_top_axi_reset_speed_grade,bench_gsps,1.1001
dpd_top_axi_reset_speed_grade,bench_latency_cycles,30
dpd_top_axi_reset_speed_grade,cell_area_um2,1864.94
dpd_top_axi_reset_speed_grade,core_area_um2,100979
dpd_top_axi_reset_speed_grade,die_area_um2,103997
dpd_top_axi_reset_speed_grade,excepted_endpoints,8
dpd_top_axi_reset_speed_grade,exceptions,6
dpd_top_axi_reset_speed_grade,hold_slack_ns,0.004371
dpd_top_axi_reset_speed_grade,max_delays_ns,1.909
dpd_top_axi_reset_speed_grade,period_ns,0.909
dpd_top_axi_reset_speed_grade,power_mw,152.797
dpd_top_axi_reset_speed_grade,setup_slack_ns,0.019817
dpd_top_axi_reset_speed_grade,synth_cells,7654
dpd_top_axi_reset_speed_grade,timed_endpoints,14340
dpd_top_axi_reset_speed_grade,wire_length_um,443792
dpd_top_count_saturate,bench_gsps,1
dpd_top_count_saturate,bench_latency_cycles,30
dpd_top_count_saturate,cell_area_um2,1864.94
dpd_top_count_saturate,core_area_um2,100979
dpd_top_count_saturate,die_area_um2,103997
dpd_top_count_saturate,excepted_endpoints,8
dpd_top_count_saturate,exceptions,6
dpd_top_count_saturate,hold_slack_ns,0.004062
dpd_top_count_saturate,max_delays_ns,1
dpd_top_count_saturate,period_ns,1
dpd_top_count_saturate,power_mw,143.019
dpd_top_count_saturate,setup_slack_ns,0.110877
dpd_top_count_saturate,synth_cells,7572
dpd_top_count_saturate,timed_endpoints,14340
dpd_top_count_saturate,wire_length_um,443655
dpd_top_hold_budget,bench_gsps,1
dpd_top_hold_budget,bench_latency_cycles,30
dpd_top_hold_budget,cell_area_um2,1855.25
dpd_top_hold_budget,core_area_um2,100979
dpd_top_hold_budget,die_area_um2,103997
dpd_top_hold_budget,excepted_endpoints,8
dpd_top_hold_budget,exceptions,6
dpd_top_hold_budget,hold_slack_ns,0.003041
dpd_top_hold_budget,max_delays_ns,1
dpd_top_hold_budget,period_ns,1
dpd_top_hold_budget,power_mw,143.484
dpd_top_hold_budget,setup_slack_ns,0.082845
dpd_top_hold_budget,synth_cells,7552
dpd_top_hold_budget,timed_endpoints,14340
dpd_top_hold_budget,wire_length_um,442639
dpd_top_low_power,bench_gsps,1
dpd_top_low_power,bench_latency_cycles,30
dpd_top_low_power,cell_area_um2,1864.94
dpd_top_low_power,core_area_um2,100979
dpd_top_low_power,die_area_um2,103997
dpd_top_low_power,excepted_endpoints,8
dpd_top_low_power,exceptions,6
dpd_top_low_power,hold_slack_ns,0.004062
dpd_top_low_power,max_delays_ns,1
dpd_top_low_power,period_ns,1
dpd_top_low_power,power_mw,150.608
dpd_top_low_power,setup_slack_ns,0.091707
dpd_top_low_power,synth_cells,7572
dpd_top_low_power,timed_endpoints,14340
dpd_top_low_power,wire_length_um,443655
dpd_top_port_skew,bench_gsps,1
dpd_top_port_skew,bench_latency_cycles,30
dpd_top_port_skew,cell_area_um2,1855.25
dpd_top_port_skew,core_area_um2,100979
dpd_top_port_skew,die_area_um2,103997
dpd_top_port_skew,excepted_endpoints,8
dpd_top_port_skew,exceptions,6
dpd_top_port_skew,hold_slack_ns,0.003041
dpd_top_port_skew,max_delays_ns,1
dpd_top_port_skew,period_ns,1
dpd_top_port_skew,power_mw,143.58
dpd_top_port_skew,setup_slack_ns,0.082845
dpd_top_port_skew,synth_cells,7552
dpd_top_port_skew,timed_endpoints,14340
dpd_top_port_skew,wire_length_um,442639
dpd_top_result_reset,bench_gsps,1
dpd_top_result_reset,bench_latency_cycles,30
dpd_top_result_reset,cell_area_um2,1824.05
dpd_top_result_reset,core_area_um2,100979
dpd_top_result_reset,die_area_um2,103997
dpd_top_result_reset,excepted_endpoints,8
dpd_top_result_reset,exceptions,6
dpd_top_result_reset,hold_slack_ns,0.003776
dpd_top_result_reset,max_delays_ns,1
dpd_top_result_reset,period_ns,1
dpd_top_result_reset,power_mw,143.578
dpd_top_result_reset,setup_slack_ns,0.083054
dpd_top_result_reset,synth_cells,7552
dpd_top_result_reset,timed_endpoints,14340
dpd_top_result_reset,wire_length_um,442295
dpd_top_sets32,bench_bank_load_ns,12806
dpd_top_sets32,bench_gsps,1
dpd_top_sets32,bench_latency_cycles,30
dpd_top_sets32,cell_area_um2,1874.68
dpd_top_sets32,core_area_um2,145124
dpd_top_sets32,die_area_um2,148718
dpd_top_sets32,excepted_endpoints,8
dpd_top_sets32,exceptions,6
dpd_top_sets32,hold_slack_ns,0.006447
dpd_top_sets32,max_delays_ns,1
dpd_top_sets32,period_ns,1
dpd_top_sets32,power_mw,143.443
dpd_top_sets32,setup_slack_ns,0.06657
dpd_top_sets32,synth_cells,7625
dpd_top_sets32,timed_endpoints,14500
dpd_top_sets32,wire_length_um,509025
dpd_top_spares,bench_gsps,1
dpd_top_spares,bench_latency_cycles,30
dpd_top_spares,cell_area_um2,1864.94
dpd_top_spares,core_area_um2,100979
dpd_top_spares,die_area_um2,103997
dpd_top_spares,excepted_endpoints,8
dpd_top_spares,exceptions,6
dpd_top_spares,hold_slack_ns,0.004046
dpd_top_spares,max_delays_ns,1
dpd_top_spares,period_ns,1
dpd_top_spares,power_mw,143.019
dpd_top_spares,setup_slack_ns,0.110877
dpd_top_spares,synth_cells,7572
dpd_top_spares,timed_endpoints,14340
dpd_top_spares,wire_length_um,443586
dpd_top_speed_grade,bench_gsps,1.1001
dpd_top_speed_grade,bench_latency_cycles,30
dpd_top_speed_grade,cell_area_um2,1864.94
dpd_top_speed_grade,core_area_um2,100979
dpd_top_speed_grade,die_area_um2,103997
dpd_top_speed_grade,excepted_endpoints,8
dpd_top_speed_grade,exceptions,6
dpd_top_speed_grade,hold_slack_ns,0.004062
dpd_top_speed_grade,max_delays_ns,1.909
dpd_top_speed_grade,period_ns,0.909
dpd_top_speed_grade,power_mw,152.796
dpd_top_speed_grade,setup_slack_ns,0.019878
dpd_top_speed_grade,synth_cells,7572
dpd_top_speed_grade,timed_endpoints,14340
dpd_top_speed_grade,wire_length_um,443655
