name,figure,value
vpmc,bench_fourfold_mask_000f_cycles,2018
vpmc,bench_fourfold_mask_0846_cycles,2019
vpmc,bench_fourfold_mask_2222_cycles,2019
vpmc,bench_fourfold_mask_41a0_cycles,2019
vpmc,bench_fourfold_mask_80c4_cycles,2019
vpmc,bench_multicast_cycles,5091
vpmc,bench_multicast_cycles_per_triangle,2.652
vpmc,bench_multicast_port0_idle_cycles,20
vpmc,bench_multicast_port1_idle_cycles,20
vpmc,bench_multicast_port2_idle_cycles,19
vpmc,bench_multicast_port3_idle_cycles,19
vpmc,bench_multicast_rate_pct,39.28
vpmc,bench_multicast_words,20160
vpmc,bench_power_end_ns,14107.5
vpmc,bench_power_start_ns,10592.5
vpmc,bench_rate_pct,105.4
vpmc,bench_review_b1_rate_pct,103.21
vpmc,bench_review_strip33_rate_pct,101.6
vpmc,bench_short_batch_cycles,2844
vpmc,bench_short_batch_cycles_per_port_word,1.016
vpmc,bench_short_batch_port0_idle_cycles,38
vpmc,bench_short_batch_port1_idle_cycles,44
vpmc,bench_short_batch_port2_idle_cycles,39
vpmc,bench_short_batch_port3_idle_cycles,40
vpmc,bench_short_batch_words,11200
vpmc,bench_single_viewport_eight_triangles_cycles,2723
vpmc,bench_single_viewport_one_triangle_cycles,917
vpmc,bench_single_viewport_short_mask_0003_cycles,723
vpmc,bench_single_viewport_short_mask_000f_cycles,719
vpmc,bench_single_viewport_short_mask_1111_cycles,719
vpmc,bench_workload_cycles,10534
vpmc,cell_area_um2,2807.41
vpmc,core_area_um2,57422.6
vpmc,die_area_um2,57422.6
vpmc,excepted_endpoints,546
vpmc,exceptions,26
vpmc,hold_slack_ns,0.004311
vpmc,max_delays_ns,1
vpmc,period_ns,1
vpmc,power_mw,248.626
vpmc,setup_slack_ns,0.039459
vpmc,synth_cells,16026
vpmc,timed_endpoints,19874
vpmc,wire_length_um,215103
vpmc_1100mhz,bench_fourfold_mask_000f_cycles,2018
vpmc_1100mhz,bench_fourfold_mask_0846_cycles,2019
vpmc_1100mhz,bench_fourfold_mask_2222_cycles,2019
vpmc_1100mhz,bench_fourfold_mask_41a0_cycles,2019
vpmc_1100mhz,bench_fourfold_mask_80c4_cycles,2019
vpmc_1100mhz,bench_multicast_cycles,5091
vpmc_1100mhz,bench_multicast_cycles_per_triangle,2.652
vpmc_1100mhz,bench_multicast_port0_idle_cycles,20
vpmc_1100mhz,bench_multicast_port1_idle_cycles,20
vpmc_1100mhz,bench_multicast_port2_idle_cycles,19
vpmc_1100mhz,bench_multicast_port3_idle_cycles,19
vpmc_1100mhz,bench_multicast_rate_pct,39.28
vpmc_1100mhz,bench_multicast_words,20160
vpmc_1100mhz,bench_power_end_ns,12837.8
vpmc_1100mhz,bench_power_start_ns,9639.2
vpmc_1100mhz,bench_rate_pct,105.4
vpmc_1100mhz,bench_review_b1_rate_pct,103.21
vpmc_1100mhz,bench_review_strip33_rate_pct,101.6
vpmc_1100mhz,bench_short_batch_cycles,2844
vpmc_1100mhz,bench_short_batch_cycles_per_port_word,1.016
vpmc_1100mhz,bench_short_batch_port0_idle_cycles,38
vpmc_1100mhz,bench_short_batch_port1_idle_cycles,44
vpmc_1100mhz,bench_short_batch_port2_idle_cycles,39
vpmc_1100mhz,bench_short_batch_port3_idle_cycles,40
vpmc_1100mhz,bench_short_batch_words,11200
vpmc_1100mhz,bench_single_viewport_eight_triangles_cycles,2723
vpmc_1100mhz,bench_single_viewport_one_triangle_cycles,917
vpmc_1100mhz,bench_single_viewport_short_mask_0003_cycles,723
vpmc_1100mhz,bench_single_viewport_short_mask_000f_cycles,719
vpmc_1100mhz,bench_single_viewport_short_mask_1111_cycles,719
vpmc_1100mhz,bench_workload_cycles,10534
vpmc_1100mhz,cell_area_um2,2844.08
vpmc_1100mhz,core_area_um2,57422.6
vpmc_1100mhz,die_area_um2,57422.6
vpmc_1100mhz,excepted_endpoints,546
vpmc_1100mhz,exceptions,26
vpmc_1100mhz,hold_slack_ns,0.009157
vpmc_1100mhz,max_delays_ns,0.909
vpmc_1100mhz,period_ns,0.909
vpmc_1100mhz,power_mw,272.838
vpmc_1100mhz,setup_slack_ns,0.027711
vpmc_1100mhz,synth_cells,16099
vpmc_1100mhz,timed_endpoints,19876
vpmc_1100mhz,wire_length_um,216996
vpmc_1100mhz_si,bench_fourfold_mask_000f_cycles,2018
vpmc_1100mhz_si,bench_fourfold_mask_0846_cycles,2019
vpmc_1100mhz_si,bench_fourfold_mask_2222_cycles,2019
vpmc_1100mhz_si,bench_fourfold_mask_41a0_cycles,2019
vpmc_1100mhz_si,bench_fourfold_mask_80c4_cycles,2019
vpmc_1100mhz_si,bench_multicast_cycles,5091
vpmc_1100mhz_si,bench_multicast_cycles_per_triangle,2.652
vpmc_1100mhz_si,bench_multicast_port0_idle_cycles,20
vpmc_1100mhz_si,bench_multicast_port1_idle_cycles,20
vpmc_1100mhz_si,bench_multicast_port2_idle_cycles,19
vpmc_1100mhz_si,bench_multicast_port3_idle_cycles,19
vpmc_1100mhz_si,bench_multicast_rate_pct,39.28
vpmc_1100mhz_si,bench_multicast_words,20160
vpmc_1100mhz_si,bench_power_end_ns,12837.8
vpmc_1100mhz_si,bench_power_start_ns,9639.2
vpmc_1100mhz_si,bench_rate_pct,105.4
vpmc_1100mhz_si,bench_review_b1_rate_pct,103.21
vpmc_1100mhz_si,bench_review_strip33_rate_pct,101.6
vpmc_1100mhz_si,bench_short_batch_cycles,2844
vpmc_1100mhz_si,bench_short_batch_cycles_per_port_word,1.016
vpmc_1100mhz_si,bench_short_batch_port0_idle_cycles,38
vpmc_1100mhz_si,bench_short_batch_port1_idle_cycles,44
vpmc_1100mhz_si,bench_short_batch_port2_idle_cycles,39
vpmc_1100mhz_si,bench_short_batch_port3_idle_cycles,40
vpmc_1100mhz_si,bench_short_batch_words,11200
vpmc_1100mhz_si,bench_single_viewport_eight_triangles_cycles,2723
vpmc_1100mhz_si,bench_single_viewport_one_triangle_cycles,917
vpmc_1100mhz_si,bench_single_viewport_short_mask_0003_cycles,723
vpmc_1100mhz_si,bench_single_viewport_short_mask_000f_cycles,719
vpmc_1100mhz_si,bench_single_viewport_short_mask_1111_cycles,719
vpmc_1100mhz_si,bench_workload_cycles,10534
vpmc_1100mhz_si,cell_area_um2,2856.57
vpmc_1100mhz_si,core_area_um2,57422.6
vpmc_1100mhz_si,die_area_um2,57422.6
vpmc_1100mhz_si,excepted_endpoints,546
vpmc_1100mhz_si,exceptions,26
vpmc_1100mhz_si,hold_slack_ns,0.009362
vpmc_1100mhz_si,max_delays_ns,0.909
vpmc_1100mhz_si,period_ns,0.909
vpmc_1100mhz_si,power_mw,272.852
vpmc_1100mhz_si,setup_slack_ns,0.033224
vpmc_1100mhz_si,synth_cells,16099
vpmc_1100mhz_si,timed_endpoints,19876
vpmc_1100mhz_si,wire_length_um,220917
vpmc_part,bench_multicast_cycles,5091
vpmc_part,bench_multicast_cycles_per_triangle,2.652
vpmc_part,bench_multicast_port0_idle_cycles,20
vpmc_part,bench_multicast_port1_idle_cycles,20
vpmc_part,bench_multicast_port2_idle_cycles,19
vpmc_part,bench_multicast_port3_idle_cycles,19
vpmc_part,bench_multicast_rate_pct,39.28
vpmc_part,bench_multicast_words,20160
vpmc_part,bench_power_end_ns,14107.5
vpmc_part,bench_power_start_ns,10592.5
vpmc_part,bench_rate_pct,105.4
vpmc_part,bench_review_b1_rate_pct,103.21
vpmc_part,bench_review_strip33_rate_pct,101.6
vpmc_part,bench_workload_cycles,10534
vpmc_part,cell_area_um2,4820.86
vpmc_part,core_area_um2,11479.1
vpmc_part,die_area_um2,11956.2
vpmc_part,excepted_endpoints,0
vpmc_part,exceptions,4
vpmc_part,hold_slack_ns,0.010747
vpmc_part,period_ns,1
vpmc_part,power_mw,58.5288
vpmc_part,setup_slack_ns,0.025542
vpmc_part,synth_cells,22750
vpmc_part,timed_endpoints,33010
vpmc_part,wire_length_um,209199
vpmc_part_1100mhz,bench_multicast_cycles,5091
vpmc_part_1100mhz,bench_multicast_cycles_per_triangle,2.652
vpmc_part_1100mhz,bench_multicast_port0_idle_cycles,20
vpmc_part_1100mhz,bench_multicast_port1_idle_cycles,20
vpmc_part_1100mhz,bench_multicast_port2_idle_cycles,19
vpmc_part_1100mhz,bench_multicast_port3_idle_cycles,19
vpmc_part_1100mhz,bench_multicast_rate_pct,39.28
vpmc_part_1100mhz,bench_multicast_words,20160
vpmc_part_1100mhz,bench_power_end_ns,12837.8
vpmc_part_1100mhz,bench_power_start_ns,9639.2
vpmc_part_1100mhz,bench_rate_pct,105.4
vpmc_part_1100mhz,bench_review_b1_rate_pct,103.21
vpmc_part_1100mhz,bench_review_strip33_rate_pct,101.6
vpmc_part_1100mhz,bench_workload_cycles,10534
vpmc_part_1100mhz,cell_area_um2,4835.38
vpmc_part_1100mhz,core_area_um2,11479.1
vpmc_part_1100mhz,die_area_um2,11956.2
vpmc_part_1100mhz,excepted_endpoints,0
vpmc_part_1100mhz,exceptions,4
vpmc_part_1100mhz,hold_slack_ns,0.008889
vpmc_part_1100mhz,period_ns,0.909
vpmc_part_1100mhz,power_mw,64.1734
vpmc_part_1100mhz,setup_slack_ns,0.023331
vpmc_part_1100mhz,synth_cells,22825
vpmc_part_1100mhz,timed_endpoints,33010
vpmc_part_1100mhz,wire_length_um,212475
vpmc_part_1100mhz_si,bench_multicast_cycles,5091
vpmc_part_1100mhz_si,bench_multicast_cycles_per_triangle,2.652
vpmc_part_1100mhz_si,bench_multicast_port0_idle_cycles,20
vpmc_part_1100mhz_si,bench_multicast_port1_idle_cycles,20
vpmc_part_1100mhz_si,bench_multicast_port2_idle_cycles,19
vpmc_part_1100mhz_si,bench_multicast_port3_idle_cycles,19
vpmc_part_1100mhz_si,bench_multicast_rate_pct,39.28
vpmc_part_1100mhz_si,bench_multicast_words,20160
vpmc_part_1100mhz_si,bench_power_end_ns,12837.8
vpmc_part_1100mhz_si,bench_power_start_ns,9639.2
vpmc_part_1100mhz_si,bench_rate_pct,105.4
vpmc_part_1100mhz_si,bench_review_b1_rate_pct,103.21
vpmc_part_1100mhz_si,bench_review_strip33_rate_pct,101.6
vpmc_part_1100mhz_si,bench_workload_cycles,10534
vpmc_part_1100mhz_si,cell_area_um2,4835.4
vpmc_part_1100mhz_si,core_area_um2,11479.1
vpmc_part_1100mhz_si,die_area_um2,11956.2
vpmc_part_1100mhz_si,excepted_endpoints,0
vpmc_part_1100mhz_si,exceptions,4
vpmc_part_1100mhz_si,hold_slack_ns,0.009444
vpmc_part_1100mhz_si,period_ns,0.909
vpmc_part_1100mhz_si,power_mw,64.1735
vpmc_part_1100mhz_si,setup_slack_ns,0.022547
vpmc_part_1100mhz_si,synth_cells,22825
vpmc_part_1100mhz_si,timed_endpoints,33010
vpmc_part_1100mhz_si,wire_length_um,212508
vpmc_part_si,bench_multicast_cycles,5091
vpmc_part_si,bench_multicast_cycles_per_triangle,2.652
vpmc_part_si,bench_multicast_port0_idle_cycles,20
vpmc_part_si,bench_multicast_port1_idle_cycles,20
vpmc_part_si,bench_multicast_port2_idle_cycles,19
vpmc_part_si,bench_multicast_port3_idle_cycles,19
vpmc_part_si,bench_multicast_rate_pct,39.28
vpmc_part_si,bench_multicast_words,20160
vpmc_part_si,bench_power_end_ns,14107.5
vpmc_part_si,bench_power_start_ns,10592.5
vpmc_part_si,bench_rate_pct,105.4
vpmc_part_si,bench_review_b1_rate_pct,103.21
vpmc_part_si,bench_review_strip33_rate_pct,101.6
vpmc_part_si,bench_workload_cycles,10534
vpmc_part_si,cell_area_um2,4822.32
vpmc_part_si,core_area_um2,11479.1
vpmc_part_si,die_area_um2,11956.2
vpmc_part_si,excepted_endpoints,0
vpmc_part_si,exceptions,4
vpmc_part_si,hold_slack_ns,0.010751
vpmc_part_si,period_ns,1
vpmc_part_si,power_mw,58.531
vpmc_part_si,setup_slack_ns,0.025496
vpmc_part_si,synth_cells,22750
vpmc_part_si,timed_endpoints,33010
vpmc_part_si,wire_length_um,209266
vpmc_si,bench_fourfold_mask_000f_cycles,2018
vpmc_si,bench_fourfold_mask_0846_cycles,2019
vpmc_si,bench_fourfold_mask_2222_cycles,2019
vpmc_si,bench_fourfold_mask_41a0_cycles,2019
vpmc_si,bench_fourfold_mask_80c4_cycles,2019
vpmc_si,bench_multicast_cycles,5091
vpmc_si,bench_multicast_cycles_per_triangle,2.652
vpmc_si,bench_multicast_port0_idle_cycles,20
vpmc_si,bench_multicast_port1_idle_cycles,20
vpmc_si,bench_multicast_port2_idle_cycles,19
vpmc_si,bench_multicast_port3_idle_cycles,19
vpmc_si,bench_multicast_rate_pct,39.28
vpmc_si,bench_multicast_words,20160
vpmc_si,bench_power_end_ns,14107.5
vpmc_si,bench_power_start_ns,10592.5
vpmc_si,bench_rate_pct,105.4
vpmc_si,bench_review_b1_rate_pct,103.21
vpmc_si,bench_review_strip33_rate_pct,101.6
vpmc_si,bench_short_batch_cycles,2844
vpmc_si,bench_short_batch_cycles_per_port_word,1.016
vpmc_si,bench_short_batch_port0_idle_cycles,38
vpmc_si,bench_short_batch_port1_idle_cycles,44
vpmc_si,bench_short_batch_port2_idle_cycles,39
vpmc_si,bench_short_batch_port3_idle_cycles,40
vpmc_si,bench_short_batch_words,11200
vpmc_si,bench_single_viewport_eight_triangles_cycles,2723
vpmc_si,bench_single_viewport_one_triangle_cycles,917
vpmc_si,bench_single_viewport_short_mask_0003_cycles,723
vpmc_si,bench_single_viewport_short_mask_000f_cycles,719
vpmc_si,bench_single_viewport_short_mask_1111_cycles,719
vpmc_si,bench_workload_cycles,10534
vpmc_si,cell_area_um2,2823.93
vpmc_si,core_area_um2,57422.6
vpmc_si,die_area_um2,57422.6
vpmc_si,excepted_endpoints,546
vpmc_si,exceptions,26
vpmc_si,hold_slack_ns,0.012033
vpmc_si,max_delays_ns,1
vpmc_si,period_ns,1
vpmc_si,power_mw,248.651
vpmc_si,setup_slack_ns,0.049058
vpmc_si,synth_cells,16026
vpmc_si,timed_endpoints,19874
vpmc_si,wire_length_um,219025
