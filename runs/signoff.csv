name,figure,value
vpmc,bench_multicast_cycles,5096
vpmc,bench_multicast_cycles_per_triangle,2.654
vpmc,bench_multicast_port0_idle_cycles,22
vpmc,bench_multicast_port1_idle_cycles,25
vpmc,bench_multicast_port2_idle_cycles,22
vpmc,bench_multicast_port3_idle_cycles,25
vpmc,bench_multicast_rate_pct,39.84
vpmc,bench_multicast_words,20160
vpmc,bench_power_end_ns,14057.5
vpmc,bench_power_start_ns,10627.5
vpmc,bench_rate_pct,105.05
vpmc,bench_review_b1_rate_pct,102.95
vpmc,bench_review_strip33_rate_pct,100.97
vpmc,bench_short_batch_cycles,2824
vpmc,bench_short_batch_cycles_per_port_word,1.009
vpmc,bench_short_batch_port0_idle_cycles,21
vpmc,bench_short_batch_port1_idle_cycles,25
vpmc,bench_short_batch_port2_idle_cycles,21
vpmc,bench_short_batch_port3_idle_cycles,25
vpmc,bench_short_batch_words,11200
vpmc,bench_workload_cycles,10569
vpmc,cell_area_um2,3020.9
vpmc,core_area_um2,57422.6
vpmc,die_area_um2,57422.6
vpmc,excepted_endpoints,546
vpmc,exceptions,26
vpmc,hold_slack_ns,0.008505
vpmc,max_delays_ns,1
vpmc,period_ns,1
vpmc,power_mw,248.748
vpmc,setup_slack_ns,0.047523
vpmc,synth_cells,14882
vpmc,timed_endpoints,27649
vpmc,wire_length_um,205960
vpmc_1100mhz,bench_multicast_cycles,5096
vpmc_1100mhz,bench_multicast_cycles_per_triangle,2.654
vpmc_1100mhz,bench_multicast_port0_idle_cycles,22
vpmc_1100mhz,bench_multicast_port1_idle_cycles,25
vpmc_1100mhz,bench_multicast_port2_idle_cycles,22
vpmc_1100mhz,bench_multicast_port3_idle_cycles,25
vpmc_1100mhz,bench_multicast_rate_pct,39.84
vpmc_1100mhz,bench_multicast_words,20160
vpmc_1100mhz,bench_power_end_ns,12792.3
vpmc_1100mhz,bench_power_start_ns,9671
vpmc_1100mhz,bench_rate_pct,105.05
vpmc_1100mhz,bench_review_b1_rate_pct,102.95
vpmc_1100mhz,bench_review_strip33_rate_pct,100.97
vpmc_1100mhz,bench_short_batch_cycles,2824
vpmc_1100mhz,bench_short_batch_cycles_per_port_word,1.009
vpmc_1100mhz,bench_short_batch_port0_idle_cycles,21
vpmc_1100mhz,bench_short_batch_port1_idle_cycles,25
vpmc_1100mhz,bench_short_batch_port2_idle_cycles,21
vpmc_1100mhz,bench_short_batch_port3_idle_cycles,25
vpmc_1100mhz,bench_short_batch_words,11200
vpmc_1100mhz,bench_workload_cycles,10569
vpmc_1100mhz,cell_area_um2,3048.68
vpmc_1100mhz,core_area_um2,57422.6
vpmc_1100mhz,die_area_um2,57422.6
vpmc_1100mhz,excepted_endpoints,546
vpmc_1100mhz,exceptions,26
vpmc_1100mhz,hold_slack_ns,0.008754
vpmc_1100mhz,max_delays_ns,0.909
vpmc_1100mhz,period_ns,0.909
vpmc_1100mhz,power_mw,272.426
vpmc_1100mhz,setup_slack_ns,0.033345
vpmc_1100mhz,synth_cells,14949
vpmc_1100mhz,timed_endpoints,27657
vpmc_1100mhz,wire_length_um,199703
vpmc_1100mhz_si,bench_multicast_cycles,5096
vpmc_1100mhz_si,bench_multicast_cycles_per_triangle,2.654
vpmc_1100mhz_si,bench_multicast_port0_idle_cycles,22
vpmc_1100mhz_si,bench_multicast_port1_idle_cycles,25
vpmc_1100mhz_si,bench_multicast_port2_idle_cycles,22
vpmc_1100mhz_si,bench_multicast_port3_idle_cycles,25
vpmc_1100mhz_si,bench_multicast_rate_pct,39.84
vpmc_1100mhz_si,bench_multicast_words,20160
vpmc_1100mhz_si,bench_power_end_ns,12792.3
vpmc_1100mhz_si,bench_power_start_ns,9671
vpmc_1100mhz_si,bench_rate_pct,105.05
vpmc_1100mhz_si,bench_review_b1_rate_pct,102.95
vpmc_1100mhz_si,bench_review_strip33_rate_pct,100.97
vpmc_1100mhz_si,bench_short_batch_cycles,2824
vpmc_1100mhz_si,bench_short_batch_cycles_per_port_word,1.009
vpmc_1100mhz_si,bench_short_batch_port0_idle_cycles,21
vpmc_1100mhz_si,bench_short_batch_port1_idle_cycles,25
vpmc_1100mhz_si,bench_short_batch_port2_idle_cycles,21
vpmc_1100mhz_si,bench_short_batch_port3_idle_cycles,25
vpmc_1100mhz_si,bench_short_batch_words,11200
vpmc_1100mhz_si,bench_workload_cycles,10569
vpmc_1100mhz_si,cell_area_um2,3057.05
vpmc_1100mhz_si,core_area_um2,57422.6
vpmc_1100mhz_si,die_area_um2,57422.6
vpmc_1100mhz_si,excepted_endpoints,546
vpmc_1100mhz_si,exceptions,26
vpmc_1100mhz_si,hold_slack_ns,0.008763
vpmc_1100mhz_si,max_delays_ns,0.909
vpmc_1100mhz_si,period_ns,0.909
vpmc_1100mhz_si,power_mw,272.428
vpmc_1100mhz_si,setup_slack_ns,0.044204
vpmc_1100mhz_si,synth_cells,14949
vpmc_1100mhz_si,timed_endpoints,27657
vpmc_1100mhz_si,wire_length_um,199863
vpmc_part,bench_multicast_cycles,5096
vpmc_part,bench_multicast_cycles_per_triangle,2.654
vpmc_part,bench_multicast_port0_idle_cycles,22
vpmc_part,bench_multicast_port1_idle_cycles,25
vpmc_part,bench_multicast_port2_idle_cycles,22
vpmc_part,bench_multicast_port3_idle_cycles,25
vpmc_part,bench_multicast_rate_pct,39.84
vpmc_part,bench_multicast_words,20160
vpmc_part,bench_power_end_ns,14057.5
vpmc_part,bench_power_start_ns,10627.5
vpmc_part,bench_rate_pct,105.05
vpmc_part,bench_review_b1_rate_pct,102.95
vpmc_part,bench_review_strip33_rate_pct,100.97
vpmc_part,bench_workload_cycles,10569
vpmc_part,cell_area_um2,4777.72
vpmc_part,core_area_um2,11479.1
vpmc_part,die_area_um2,11956.2
vpmc_part,excepted_endpoints,0
vpmc_part,exceptions,4
vpmc_part,hold_slack_ns,0.010177
vpmc_part,period_ns,1
vpmc_part,power_mw,58.3026
vpmc_part,setup_slack_ns,0.029109
vpmc_part,synth_cells,22626
vpmc_part,timed_endpoints,32986
vpmc_part,wire_length_um,204841
vpmc_part_1100mhz,bench_multicast_cycles,5096
vpmc_part_1100mhz,bench_multicast_cycles_per_triangle,2.654
vpmc_part_1100mhz,bench_multicast_port0_idle_cycles,22
vpmc_part_1100mhz,bench_multicast_port1_idle_cycles,25
vpmc_part_1100mhz,bench_multicast_port2_idle_cycles,22
vpmc_part_1100mhz,bench_multicast_port3_idle_cycles,25
vpmc_part_1100mhz,bench_multicast_rate_pct,39.84
vpmc_part_1100mhz,bench_multicast_words,20160
vpmc_part_1100mhz,bench_power_end_ns,12792.3
vpmc_part_1100mhz,bench_power_start_ns,9671
vpmc_part_1100mhz,bench_rate_pct,105.05
vpmc_part_1100mhz,bench_review_b1_rate_pct,102.95
vpmc_part_1100mhz,bench_review_strip33_rate_pct,100.97
vpmc_part_1100mhz,bench_workload_cycles,10569
vpmc_part_1100mhz,cell_area_um2,4774.6
vpmc_part_1100mhz,core_area_um2,11479.1
vpmc_part_1100mhz,die_area_um2,11956.2
vpmc_part_1100mhz,excepted_endpoints,0
vpmc_part_1100mhz,exceptions,4
vpmc_part_1100mhz,hold_slack_ns,0.008636
vpmc_part_1100mhz,period_ns,0.909
vpmc_part_1100mhz,power_mw,63.8245
vpmc_part_1100mhz,setup_slack_ns,0.035292
vpmc_part_1100mhz,synth_cells,22572
vpmc_part_1100mhz,timed_endpoints,32986
vpmc_part_1100mhz,wire_length_um,208742
vpmc_part_1100mhz_si,bench_multicast_cycles,5096
vpmc_part_1100mhz_si,bench_multicast_cycles_per_triangle,2.654
vpmc_part_1100mhz_si,bench_multicast_port0_idle_cycles,22
vpmc_part_1100mhz_si,bench_multicast_port1_idle_cycles,25
vpmc_part_1100mhz_si,bench_multicast_port2_idle_cycles,22
vpmc_part_1100mhz_si,bench_multicast_port3_idle_cycles,25
vpmc_part_1100mhz_si,bench_multicast_rate_pct,39.84
vpmc_part_1100mhz_si,bench_multicast_words,20160
vpmc_part_1100mhz_si,bench_power_end_ns,12792.3
vpmc_part_1100mhz_si,bench_power_start_ns,9671
vpmc_part_1100mhz_si,bench_rate_pct,105.05
vpmc_part_1100mhz_si,bench_review_b1_rate_pct,102.95
vpmc_part_1100mhz_si,bench_review_strip33_rate_pct,100.97
vpmc_part_1100mhz_si,bench_workload_cycles,10569
vpmc_part_1100mhz_si,cell_area_um2,4774.88
vpmc_part_1100mhz_si,core_area_um2,11479.1
vpmc_part_1100mhz_si,die_area_um2,11956.2
vpmc_part_1100mhz_si,excepted_endpoints,0
vpmc_part_1100mhz_si,exceptions,4
vpmc_part_1100mhz_si,hold_slack_ns,0.008634
vpmc_part_1100mhz_si,period_ns,0.909
vpmc_part_1100mhz_si,power_mw,63.8249
vpmc_part_1100mhz_si,setup_slack_ns,0.036147
vpmc_part_1100mhz_si,synth_cells,22572
vpmc_part_1100mhz_si,timed_endpoints,32986
vpmc_part_1100mhz_si,wire_length_um,208762
vpmc_part_si,bench_multicast_cycles,5096
vpmc_part_si,bench_multicast_cycles_per_triangle,2.654
vpmc_part_si,bench_multicast_port0_idle_cycles,22
vpmc_part_si,bench_multicast_port1_idle_cycles,25
vpmc_part_si,bench_multicast_port2_idle_cycles,22
vpmc_part_si,bench_multicast_port3_idle_cycles,25
vpmc_part_si,bench_multicast_rate_pct,39.84
vpmc_part_si,bench_multicast_words,20160
vpmc_part_si,bench_power_end_ns,14057.5
vpmc_part_si,bench_power_start_ns,10627.5
vpmc_part_si,bench_rate_pct,105.05
vpmc_part_si,bench_review_b1_rate_pct,102.95
vpmc_part_si,bench_review_strip33_rate_pct,100.97
vpmc_part_si,bench_workload_cycles,10569
vpmc_part_si,cell_area_um2,4777.78
vpmc_part_si,core_area_um2,11479.1
vpmc_part_si,die_area_um2,11956.2
vpmc_part_si,excepted_endpoints,0
vpmc_part_si,exceptions,4
vpmc_part_si,hold_slack_ns,0.010177
vpmc_part_si,period_ns,1
vpmc_part_si,power_mw,58.303
vpmc_part_si,setup_slack_ns,0.029014
vpmc_part_si,synth_cells,22626
vpmc_part_si,timed_endpoints,32986
vpmc_part_si,wire_length_um,204894
vpmc_si,bench_multicast_cycles,5096
vpmc_si,bench_multicast_cycles_per_triangle,2.654
vpmc_si,bench_multicast_port0_idle_cycles,22
vpmc_si,bench_multicast_port1_idle_cycles,25
vpmc_si,bench_multicast_port2_idle_cycles,22
vpmc_si,bench_multicast_port3_idle_cycles,25
vpmc_si,bench_multicast_rate_pct,39.84
vpmc_si,bench_multicast_words,20160
vpmc_si,bench_power_end_ns,14057.5
vpmc_si,bench_power_start_ns,10627.5
vpmc_si,bench_rate_pct,105.05
vpmc_si,bench_review_b1_rate_pct,102.95
vpmc_si,bench_review_strip33_rate_pct,100.97
vpmc_si,bench_short_batch_cycles,2824
vpmc_si,bench_short_batch_cycles_per_port_word,1.009
vpmc_si,bench_short_batch_port0_idle_cycles,21
vpmc_si,bench_short_batch_port1_idle_cycles,25
vpmc_si,bench_short_batch_port2_idle_cycles,21
vpmc_si,bench_short_batch_port3_idle_cycles,25
vpmc_si,bench_short_batch_words,11200
vpmc_si,bench_workload_cycles,10569
vpmc_si,cell_area_um2,3043.27
vpmc_si,core_area_um2,57422.6
vpmc_si,die_area_um2,57422.6
vpmc_si,excepted_endpoints,546
vpmc_si,exceptions,26
vpmc_si,hold_slack_ns,0.011583
vpmc_si,max_delays_ns,1
vpmc_si,period_ns,1
vpmc_si,power_mw,248.78
vpmc_si,setup_slack_ns,0.047677
vpmc_si,synth_cells,14882
vpmc_si,timed_endpoints,27649
vpmc_si,wire_length_um,207727
