name,figure,value
vpmc,bench_fourfold_mask_000f_cycles,2018
vpmc,bench_fourfold_mask_0846_cycles,2019
vpmc,bench_fourfold_mask_2222_cycles,2019
vpmc,bench_fourfold_mask_41a0_cycles,2019
vpmc,bench_fourfold_mask_80c4_cycles,2019
vpmc,bench_mixed_strips_cycles,2121
vpmc,bench_multicast_cycles,5090
vpmc,bench_multicast_cycles_per_triangle,2.651
vpmc,bench_multicast_port0_idle_cycles,19
vpmc,bench_multicast_port1_idle_cycles,19
vpmc,bench_multicast_port2_idle_cycles,18
vpmc,bench_multicast_port3_idle_cycles,18
vpmc,bench_multicast_rate_pct,39.37
vpmc,bench_multicast_words,20160
vpmc,bench_power_end_ns,13982.5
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
vpmc,bench_stalled_port_cycles,1045
vpmc,bench_stalled_port_strips_cycles,2724
vpmc,bench_workload_cycles,10534
vpmc,cell_area_um2,2754
vpmc,core_area_um2,57422.6
vpmc,die_area_um2,57422.6
vpmc,excepted_endpoints,546
vpmc,exceptions,26
vpmc,hold_slack_ns,-0.003953
vpmc,max_delays_ns,1
vpmc,period_ns,1
vpmc,power_mw,248.808
vpmc,setup_slack_ns,0.032366
vpmc,synth_cells,15770
vpmc,timed_endpoints,19883
vpmc,wire_length_um,217946
vpmc_1100mhz,bench_fourfold_mask_000f_cycles,2018
vpmc_1100mhz,bench_fourfold_mask_0846_cycles,2019
vpmc_1100mhz,bench_fourfold_mask_2222_cycles,2019
vpmc_1100mhz,bench_fourfold_mask_41a0_cycles,2019
vpmc_1100mhz,bench_fourfold_mask_80c4_cycles,2019
vpmc_1100mhz,bench_mixed_strips_cycles,2121
vpmc_1100mhz,bench_multicast_cycles,5090
vpmc_1100mhz,bench_multicast_cycles_per_triangle,2.651
vpmc_1100mhz,bench_multicast_port0_idle_cycles,19
vpmc_1100mhz,bench_multicast_port1_idle_cycles,19
vpmc_1100mhz,bench_multicast_port2_idle_cycles,18
vpmc_1100mhz,bench_multicast_port3_idle_cycles,18
vpmc_1100mhz,bench_multicast_rate_pct,39.37
vpmc_1100mhz,bench_multicast_words,20160
vpmc_1100mhz,bench_power_end_ns,12724.1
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
vpmc_1100mhz,bench_stalled_port_cycles,1045
vpmc_1100mhz,bench_stalled_port_strips_cycles,2724
vpmc_1100mhz,bench_workload_cycles,10534
vpmc_1100mhz,cell_area_um2,2847.96
vpmc_1100mhz,core_area_um2,57422.6
vpmc_1100mhz,die_area_um2,57422.6
vpmc_1100mhz,excepted_endpoints,546
vpmc_1100mhz,exceptions,26
vpmc_1100mhz,hold_slack_ns,0.006384
vpmc_1100mhz,max_delays_ns,0.909
vpmc_1100mhz,period_ns,0.909
vpmc_1100mhz,power_mw,272.872
vpmc_1100mhz,setup_slack_ns,0.027979
vpmc_1100mhz,synth_cells,15742
vpmc_1100mhz,timed_endpoints,19872
vpmc_1100mhz,wire_length_um,216313
vpmc_1100mhz_si,bench_fourfold_mask_000f_cycles,2018
vpmc_1100mhz_si,bench_fourfold_mask_0846_cycles,2019
vpmc_1100mhz_si,bench_fourfold_mask_2222_cycles,2019
vpmc_1100mhz_si,bench_fourfold_mask_41a0_cycles,2019
vpmc_1100mhz_si,bench_fourfold_mask_80c4_cycles,2019
vpmc_1100mhz_si,bench_mixed_strips_cycles,2121
vpmc_1100mhz_si,bench_multicast_cycles,5090
vpmc_1100mhz_si,bench_multicast_cycles_per_triangle,2.651
vpmc_1100mhz_si,bench_multicast_port0_idle_cycles,19
vpmc_1100mhz_si,bench_multicast_port1_idle_cycles,19
vpmc_1100mhz_si,bench_multicast_port2_idle_cycles,18
vpmc_1100mhz_si,bench_multicast_port3_idle_cycles,18
vpmc_1100mhz_si,bench_multicast_rate_pct,39.37
vpmc_1100mhz_si,bench_multicast_words,20160
vpmc_1100mhz_si,bench_power_end_ns,12724.1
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
vpmc_1100mhz_si,bench_stalled_port_cycles,1045
vpmc_1100mhz_si,bench_stalled_port_strips_cycles,2724
vpmc_1100mhz_si,bench_workload_cycles,10534
vpmc_1100mhz_si,cell_area_um2,2985.56
vpmc_1100mhz_si,core_area_um2,57422.6
vpmc_1100mhz_si,die_area_um2,57422.6
vpmc_1100mhz_si,excepted_endpoints,546
vpmc_1100mhz_si,exceptions,26
vpmc_1100mhz_si,hold_slack_ns,0.00735
vpmc_1100mhz_si,max_delays_ns,0.909
vpmc_1100mhz_si,period_ns,0.909
vpmc_1100mhz_si,power_mw,273.024
vpmc_1100mhz_si,setup_slack_ns,0.03349
vpmc_1100mhz_si,synth_cells,15742
vpmc_1100mhz_si,timed_endpoints,19872
vpmc_1100mhz_si,wire_length_um,221626
vpmc_part,bench_multicast_cycles,5090
vpmc_part,bench_multicast_cycles_per_triangle,2.651
vpmc_part,bench_multicast_port0_idle_cycles,19
vpmc_part,bench_multicast_port1_idle_cycles,19
vpmc_part,bench_multicast_port2_idle_cycles,18
vpmc_part,bench_multicast_port3_idle_cycles,18
vpmc_part,bench_multicast_rate_pct,39.37
vpmc_part,bench_multicast_words,20160
vpmc_part,bench_power_end_ns,13982.5
vpmc_part,bench_power_start_ns,10592.5
vpmc_part,bench_rate_pct,105.4
vpmc_part,bench_review_b1_rate_pct,103.21
vpmc_part,bench_review_strip33_rate_pct,101.6
vpmc_part,bench_workload_cycles,10534
vpmc_part,cell_area_um2,4833.91
vpmc_part,core_area_um2,11479.1
vpmc_part,die_area_um2,11956.2
vpmc_part,excepted_endpoints,0
vpmc_part,exceptions,4
vpmc_part,hold_slack_ns,0.010366
vpmc_part,period_ns,1
vpmc_part,power_mw,58.5534
vpmc_part,setup_slack_ns,0.024649
vpmc_part,synth_cells,22750
vpmc_part,timed_endpoints,33010
vpmc_part,wire_length_um,209315
vpmc_part_1100mhz,bench_multicast_cycles,5090
vpmc_part_1100mhz,bench_multicast_cycles_per_triangle,2.651
vpmc_part_1100mhz,bench_multicast_port0_idle_cycles,19
vpmc_part_1100mhz,bench_multicast_port1_idle_cycles,19
vpmc_part_1100mhz,bench_multicast_port2_idle_cycles,18
vpmc_part_1100mhz,bench_multicast_port3_idle_cycles,18
vpmc_part_1100mhz,bench_multicast_rate_pct,39.37
vpmc_part_1100mhz,bench_multicast_words,20160
vpmc_part_1100mhz,bench_power_end_ns,12724.1
vpmc_part_1100mhz,bench_power_start_ns,9639.2
vpmc_part_1100mhz,bench_rate_pct,105.4
vpmc_part_1100mhz,bench_review_b1_rate_pct,103.21
vpmc_part_1100mhz,bench_review_strip33_rate_pct,101.6
vpmc_part_1100mhz,bench_workload_cycles,10534
vpmc_part_1100mhz,cell_area_um2,4833.11
vpmc_part_1100mhz,core_area_um2,11479.1
vpmc_part_1100mhz,die_area_um2,11956.2
vpmc_part_1100mhz,excepted_endpoints,0
vpmc_part_1100mhz,exceptions,4
vpmc_part_1100mhz,hold_slack_ns,0.010161
vpmc_part_1100mhz,period_ns,0.909
vpmc_part_1100mhz,power_mw,64.1788
vpmc_part_1100mhz,setup_slack_ns,0.025889
vpmc_part_1100mhz,synth_cells,22825
vpmc_part_1100mhz,timed_endpoints,33010
vpmc_part_1100mhz,wire_length_um,210492
vpmc_part_1100mhz_si,bench_multicast_cycles,5090
vpmc_part_1100mhz_si,bench_multicast_cycles_per_triangle,2.651
vpmc_part_1100mhz_si,bench_multicast_port0_idle_cycles,19
vpmc_part_1100mhz_si,bench_multicast_port1_idle_cycles,19
vpmc_part_1100mhz_si,bench_multicast_port2_idle_cycles,18
vpmc_part_1100mhz_si,bench_multicast_port3_idle_cycles,18
vpmc_part_1100mhz_si,bench_multicast_rate_pct,39.37
vpmc_part_1100mhz_si,bench_multicast_words,20160
vpmc_part_1100mhz_si,bench_power_end_ns,12724.1
vpmc_part_1100mhz_si,bench_power_start_ns,9639.2
vpmc_part_1100mhz_si,bench_rate_pct,105.4
vpmc_part_1100mhz_si,bench_review_b1_rate_pct,103.21
vpmc_part_1100mhz_si,bench_review_strip33_rate_pct,101.6
vpmc_part_1100mhz_si,bench_workload_cycles,10534
vpmc_part_1100mhz_si,cell_area_um2,4833.77
vpmc_part_1100mhz_si,core_area_um2,11479.1
vpmc_part_1100mhz_si,die_area_um2,11956.2
vpmc_part_1100mhz_si,excepted_endpoints,0
vpmc_part_1100mhz_si,exceptions,4
vpmc_part_1100mhz_si,hold_slack_ns,0.010162
vpmc_part_1100mhz_si,period_ns,0.909
vpmc_part_1100mhz_si,power_mw,64.1799
vpmc_part_1100mhz_si,setup_slack_ns,0.02599
vpmc_part_1100mhz_si,synth_cells,22825
vpmc_part_1100mhz_si,timed_endpoints,33010
vpmc_part_1100mhz_si,wire_length_um,210582
vpmc_part_si,bench_multicast_cycles,5090
vpmc_part_si,bench_multicast_cycles_per_triangle,2.651
vpmc_part_si,bench_multicast_port0_idle_cycles,19
vpmc_part_si,bench_multicast_port1_idle_cycles,19
vpmc_part_si,bench_multicast_port2_idle_cycles,18
vpmc_part_si,bench_multicast_port3_idle_cycles,18
vpmc_part_si,bench_multicast_rate_pct,39.37
vpmc_part_si,bench_multicast_words,20160
vpmc_part_si,bench_power_end_ns,13982.5
vpmc_part_si,bench_power_start_ns,10592.5
vpmc_part_si,bench_rate_pct,105.4
vpmc_part_si,bench_review_b1_rate_pct,103.21
vpmc_part_si,bench_review_strip33_rate_pct,101.6
vpmc_part_si,bench_workload_cycles,10534
vpmc_part_si,cell_area_um2,4834.9
vpmc_part_si,core_area_um2,11479.1
vpmc_part_si,die_area_um2,11956.2
vpmc_part_si,excepted_endpoints,0
vpmc_part_si,exceptions,4
vpmc_part_si,hold_slack_ns,0.010369
vpmc_part_si,period_ns,1
vpmc_part_si,power_mw,58.5544
vpmc_part_si,setup_slack_ns,0.024379
vpmc_part_si,synth_cells,22750
vpmc_part_si,timed_endpoints,33010
vpmc_part_si,wire_length_um,209346
vpmc_si,bench_fourfold_mask_000f_cycles,2018
vpmc_si,bench_fourfold_mask_0846_cycles,2019
vpmc_si,bench_fourfold_mask_2222_cycles,2019
vpmc_si,bench_fourfold_mask_41a0_cycles,2019
vpmc_si,bench_fourfold_mask_80c4_cycles,2019
vpmc_si,bench_mixed_strips_cycles,2121
vpmc_si,bench_multicast_cycles,5090
vpmc_si,bench_multicast_cycles_per_triangle,2.651
vpmc_si,bench_multicast_port0_idle_cycles,19
vpmc_si,bench_multicast_port1_idle_cycles,19
vpmc_si,bench_multicast_port2_idle_cycles,18
vpmc_si,bench_multicast_port3_idle_cycles,18
vpmc_si,bench_multicast_rate_pct,39.37
vpmc_si,bench_multicast_words,20160
vpmc_si,bench_power_end_ns,13982.5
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
vpmc_si,bench_stalled_port_cycles,1045
vpmc_si,bench_stalled_port_strips_cycles,2724
vpmc_si,bench_workload_cycles,10534
vpmc_si,cell_area_um2,2772.12
vpmc_si,core_area_um2,57422.6
vpmc_si,die_area_um2,57422.6
vpmc_si,excepted_endpoints,546
vpmc_si,exceptions,26
vpmc_si,hold_slack_ns,0.011436
vpmc_si,max_delays_ns,1
vpmc_si,period_ns,1
vpmc_si,power_mw,248.836
vpmc_si,setup_slack_ns,0.052323
vpmc_si,synth_cells,15770
vpmc_si,timed_endpoints,19883
vpmc_si,wire_length_um,219323
