name,figure,value
vpmc,bench_multicast_rate_pct,32.68
vpmc,bench_power_end_ns,14681.5
vpmc,bench_power_start_ns,10597.5
vpmc,bench_rate_pct,105.35
vpmc,bench_review_b1_rate_pct,103.16
vpmc,bench_review_strip33_rate_pct,101.1
vpmc,bench_workload_cycles,10539
vpmc,cell_area_um2,2726.85
vpmc,core_area_um2,57422.6
vpmc,die_area_um2,57422.6
vpmc,excepted_endpoints,546
vpmc,exceptions,26
vpmc,hold_slack_ns,0.00533
vpmc,max_delays_ns,1
vpmc,period_ns,1
vpmc,power_mw,246.14
vpmc,setup_slack_ns,0.015481
vpmc,synth_cells,12533
vpmc,timed_endpoints,25906
vpmc,wire_length_um,184474
vpmc_1100mhz,bench_multicast_rate_pct,32.68
vpmc_1100mhz,bench_power_end_ns,13360.2
vpmc_1100mhz,bench_power_start_ns,9643.7
vpmc_1100mhz,bench_rate_pct,105.35
vpmc_1100mhz,bench_review_b1_rate_pct,103.16
vpmc_1100mhz,bench_review_strip33_rate_pct,101.1
vpmc_1100mhz,bench_workload_cycles,10539
vpmc_1100mhz,cell_area_um2,2740.21
vpmc_1100mhz,core_area_um2,57422.6
vpmc_1100mhz,die_area_um2,57422.6
vpmc_1100mhz,excepted_endpoints,546
vpmc_1100mhz,exceptions,26
vpmc_1100mhz,hold_slack_ns,0.005172
vpmc_1100mhz,max_delays_ns,0.909
vpmc_1100mhz,period_ns,0.909
vpmc_1100mhz,power_mw,269.415
vpmc_1100mhz,setup_slack_ns,0.07402
vpmc_1100mhz,synth_cells,12729
vpmc_1100mhz,timed_endpoints,25893
vpmc_1100mhz,wire_length_um,185719
vpmc_1100mhz_si,bench_multicast_rate_pct,32.68
vpmc_1100mhz_si,bench_power_end_ns,13360.2
vpmc_1100mhz_si,bench_power_start_ns,9643.7
vpmc_1100mhz_si,bench_rate_pct,105.35
vpmc_1100mhz_si,bench_review_b1_rate_pct,103.16
vpmc_1100mhz_si,bench_review_strip33_rate_pct,101.1
vpmc_1100mhz_si,bench_workload_cycles,10539
vpmc_1100mhz_si,cell_area_um2,2751.33
vpmc_1100mhz_si,core_area_um2,57422.6
vpmc_1100mhz_si,die_area_um2,57422.6
vpmc_1100mhz_si,excepted_endpoints,546
vpmc_1100mhz_si,exceptions,26
vpmc_1100mhz_si,hold_slack_ns,0.008993
vpmc_1100mhz_si,max_delays_ns,0.909
vpmc_1100mhz_si,period_ns,0.909
vpmc_1100mhz_si,power_mw,269.42
vpmc_1100mhz_si,setup_slack_ns,0.045778
vpmc_1100mhz_si,synth_cells,12729
vpmc_1100mhz_si,timed_endpoints,25893
vpmc_1100mhz_si,wire_length_um,186275
vpmc_eco,bench_multicast_rate_pct,32.68
vpmc_eco,bench_power_end_ns,14681.5
vpmc_eco,bench_power_start_ns,10597.5
vpmc_eco,bench_rate_pct,105.35
vpmc_eco,bench_review_b1_rate_pct,103.16
vpmc_eco,bench_review_strip33_rate_pct,101.1
vpmc_eco,bench_workload_cycles,10539
vpmc_eco,cell_area_um2,2793.56
vpmc_eco,core_area_um2,57422.6
vpmc_eco,die_area_um2,57422.6
vpmc_eco,excepted_endpoints,546
vpmc_eco,exceptions,26
vpmc_eco,hold_slack_ns,0.013216
vpmc_eco,max_delays_ns,1
vpmc_eco,period_ns,1
vpmc_eco,power_mw,246.203
vpmc_eco,setup_slack_ns,0.062565
vpmc_eco,synth_cells,12593
vpmc_eco,timed_endpoints,25906
vpmc_eco,wire_length_um,188293
vpmc_part,bench_multicast_rate_pct,32.68
vpmc_part,bench_power_end_ns,14681.5
vpmc_part,bench_power_start_ns,10597.5
vpmc_part,bench_rate_pct,105.35
vpmc_part,bench_review_b1_rate_pct,103.16
vpmc_part,bench_review_strip33_rate_pct,101.1
vpmc_part,bench_workload_cycles,10539
vpmc_part,cell_area_um2,4777.72
vpmc_part,core_area_um2,11479.1
vpmc_part,die_area_um2,11956.2
vpmc_part,excepted_endpoints,0
vpmc_part,exceptions,4
vpmc_part,hold_slack_ns,0.010177
vpmc_part,period_ns,1
vpmc_part,power_mw,57.9327
vpmc_part,setup_slack_ns,0.029109
vpmc_part,synth_cells,22626
vpmc_part,timed_endpoints,32986
vpmc_part,wire_length_um,204841
vpmc_part_1100mhz,bench_multicast_rate_pct,32.68
vpmc_part_1100mhz,bench_power_end_ns,13360.2
vpmc_part_1100mhz,bench_power_start_ns,9643.7
vpmc_part_1100mhz,bench_rate_pct,105.35
vpmc_part_1100mhz,bench_review_b1_rate_pct,103.16
vpmc_part_1100mhz,bench_review_strip33_rate_pct,101.1
vpmc_part_1100mhz,bench_workload_cycles,10539
vpmc_part_1100mhz,cell_area_um2,4774.6
vpmc_part_1100mhz,core_area_um2,11479.1
vpmc_part_1100mhz,die_area_um2,11956.2
vpmc_part_1100mhz,excepted_endpoints,0
vpmc_part_1100mhz,exceptions,4
vpmc_part_1100mhz,hold_slack_ns,0.008636
vpmc_part_1100mhz,period_ns,0.909
vpmc_part_1100mhz,power_mw,63.4123
vpmc_part_1100mhz,setup_slack_ns,0.035292
vpmc_part_1100mhz,synth_cells,22572
vpmc_part_1100mhz,timed_endpoints,32986
vpmc_part_1100mhz,wire_length_um,208742
vpmc_part_1100mhz_si,bench_multicast_rate_pct,32.68
vpmc_part_1100mhz_si,bench_power_end_ns,13360.2
vpmc_part_1100mhz_si,bench_power_start_ns,9643.7
vpmc_part_1100mhz_si,bench_rate_pct,105.35
vpmc_part_1100mhz_si,bench_review_b1_rate_pct,103.16
vpmc_part_1100mhz_si,bench_review_strip33_rate_pct,101.1
vpmc_part_1100mhz_si,bench_workload_cycles,10539
vpmc_part_1100mhz_si,cell_area_um2,4774.88
vpmc_part_1100mhz_si,core_area_um2,11479.1
vpmc_part_1100mhz_si,die_area_um2,11956.2
vpmc_part_1100mhz_si,excepted_endpoints,0
vpmc_part_1100mhz_si,exceptions,4
vpmc_part_1100mhz_si,hold_slack_ns,0.008634
vpmc_part_1100mhz_si,period_ns,0.909
vpmc_part_1100mhz_si,power_mw,63.4126
vpmc_part_1100mhz_si,setup_slack_ns,0.036147
vpmc_part_1100mhz_si,synth_cells,22572
vpmc_part_1100mhz_si,timed_endpoints,32986
vpmc_part_1100mhz_si,wire_length_um,208762
vpmc_part_si,bench_multicast_rate_pct,32.68
vpmc_part_si,bench_power_end_ns,14681.5
vpmc_part_si,bench_power_start_ns,10597.5
vpmc_part_si,bench_rate_pct,105.35
vpmc_part_si,bench_review_b1_rate_pct,103.16
vpmc_part_si,bench_review_strip33_rate_pct,101.1
vpmc_part_si,bench_workload_cycles,10539
vpmc_part_si,cell_area_um2,4777.78
vpmc_part_si,core_area_um2,11479.1
vpmc_part_si,die_area_um2,11956.2
vpmc_part_si,excepted_endpoints,0
vpmc_part_si,exceptions,4
vpmc_part_si,hold_slack_ns,0.010177
vpmc_part_si,period_ns,1
vpmc_part_si,power_mw,57.9331
vpmc_part_si,setup_slack_ns,0.029014
vpmc_part_si,synth_cells,22626
vpmc_part_si,timed_endpoints,32986
vpmc_part_si,wire_length_um,204894
vpmc_si,bench_multicast_rate_pct,32.68
vpmc_si,bench_power_end_ns,14681.5
vpmc_si,bench_power_start_ns,10597.5
vpmc_si,bench_rate_pct,105.35
vpmc_si,bench_review_b1_rate_pct,103.16
vpmc_si,bench_review_strip33_rate_pct,101.1
vpmc_si,bench_workload_cycles,10539
vpmc_si,cell_area_um2,2800.42
vpmc_si,core_area_um2,57422.6
vpmc_si,die_area_um2,57422.6
vpmc_si,excepted_endpoints,546
vpmc_si,exceptions,26
vpmc_si,hold_slack_ns,0.013867
vpmc_si,max_delays_ns,1
vpmc_si,period_ns,1
vpmc_si,power_mw,246.208
vpmc_si,setup_slack_ns,0.064618
vpmc_si,synth_cells,12593
vpmc_si,timed_endpoints,25906
vpmc_si,wire_length_um,188384
