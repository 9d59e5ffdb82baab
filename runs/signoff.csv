name,figure,value
ingress-base,bench_apb_reset_okay_max_clk_cycles,3.3
ingress-base,bench_cycles,2590
ingress-base,bench_dirty_streams_cycles_per_line,11.66
ingress-base,bench_downstream_lines,352
ingress-base,bench_idle_end_ns,2950
ingress-base,bench_idle_start_ns,950
ingress-base,bench_register_write_cycles,56
ingress-base,bench_reset_cut_writes_landed_after_reset,0
ingress-base,bench_reset_cut_writes_refused,38
ingress-base,bench_small_write_cycles_per_write,4
ingress-base,bench_snoop_to_aw_behind_two_lines,0
ingress-base,bench_snoop_to_aw_cd_before_cr_lines,39
ingress-base,bench_snoop_to_aw_dirty_lines,37
ingress-base,bench_snoop_to_aw_gross_max_cycles,5
ingress-base,bench_snoop_to_aw_lines,305
ingress-base,bench_snoop_to_aw_max_cycles,4
ingress-base,bench_snoop_to_aw_pairs,25
ingress-base,bench_snoop_to_aw_stalled_lines,74
ingress-base,bench_sustained_beats_per_cycle,1
ingress-base,bench_sustained_downstream_beats_per_cycle,1
ingress-base,bench_sustained_end_ns,2305
ingress-base,bench_sustained_start_ns,1345
ingress-base,cell_area_um2,3587.28
ingress-base,core_area_um2,7307.61
ingress-base,die_area_um2,7575.07
ingress-base,excepted_endpoints,0
ingress-base,exceptions,4
ingress-base,hold_slack_ns,0.009605
ingress-base,period_ns,1.25
ingress-base,power_mw,4.78389
ingress-base,setup_slack_ns,0.04808
ingress-base,synth_cells,19284
ingress-base,timed_endpoints,21242
ingress-base,wire_length_um,101494
ingress-final,bench_apb_reset_okay_max_clk_cycles,3.3
ingress-final,bench_cycles,2590
ingress-final,bench_dirty_streams_cycles_per_line,11.66
ingress-final,bench_downstream_lines,352
ingress-final,bench_idle_end_ns,2950
ingress-final,bench_idle_start_ns,950
ingress-final,bench_register_write_cycles,56
ingress-final,bench_regulator_green_bytes_per_cycle,0.981
ingress-final,bench_regulator_group0_committed_rate,4
ingress-final,bench_regulator_group0_excess_rate,1
ingress-final,bench_regulator_group0_green_bytes,4800
ingress-final,bench_regulator_group0_green_bytes_per_cycle,4
ingress-final,bench_regulator_group0_yellow_bytes_per_cycle,1.0133
ingress-final,bench_regulator_group1_committed_rate,3
ingress-final,bench_regulator_group1_excess_rate,1.5
ingress-final,bench_regulator_group1_green_bytes,3584
ingress-final,bench_regulator_group1_green_bytes_per_cycle,2.9867
ingress-final,bench_regulator_group1_yellow_bytes_per_cycle,1.4933
ingress-final,bench_regulator_group2_committed_rate,2
ingress-final,bench_regulator_group2_excess_rate,2
ingress-final,bench_regulator_group2_green_bytes,2368
ingress-final,bench_regulator_group2_green_bytes_per_cycle,1.9733
ingress-final,bench_regulator_group2_yellow_bytes_per_cycle,2.0267
ingress-final,bench_regulator_group3_committed_rate,1.5
ingress-final,bench_regulator_group3_excess_rate,2.5
ingress-final,bench_regulator_group3_green_bytes,1792
ingress-final,bench_regulator_group3_green_bytes_per_cycle,1.4933
ingress-final,bench_regulator_group3_yellow_bytes_per_cycle,2.5067
ingress-final,bench_regulator_over_rate_bytes,0
ingress-final,bench_regulator_rate_window_cycles,1200
ingress-final,bench_regulator_yellow_bytes_per_cycle,0.491
ingress-final,bench_reset_cut_writes_landed_after_reset,0
ingress-final,bench_reset_cut_writes_refused,38
ingress-final,bench_small_write_cycles_per_write,4
ingress-final,bench_snoop_to_aw_behind_two_lines,0
ingress-final,bench_snoop_to_aw_cd_before_cr_lines,39
ingress-final,bench_snoop_to_aw_dirty_lines,37
ingress-final,bench_snoop_to_aw_gross_max_cycles,5
ingress-final,bench_snoop_to_aw_lines,305
ingress-final,bench_snoop_to_aw_max_cycles,4
ingress-final,bench_snoop_to_aw_pairs,25
ingress-final,bench_snoop_to_aw_stalled_lines,74
ingress-final,bench_sustained_beats_per_cycle,1
ingress-final,bench_sustained_downstream_beats_per_cycle,1
ingress-final,bench_sustained_end_ns,2305
ingress-final,bench_sustained_start_ns,1345
ingress-final,cell_area_um2,4042.28
ingress-final,core_area_um2,7307.61
ingress-final,die_area_um2,7575.07
ingress-final,excepted_endpoints,0
ingress-final,exceptions,4
ingress-final,hold_slack_ns,0.007822
ingress-final,period_ns,1.25
ingress-final,power_mw,5.02834
ingress-final,regulator_group0_green_rate_error,0
ingress-final,regulator_group0_yellow_rate_error,0.0133
ingress-final,regulator_group1_green_rate_error,-0.0133
ingress-final,regulator_group1_yellow_rate_error,-0.0067
ingress-final,regulator_group2_green_rate_error,-0.0267
ingress-final,regulator_group2_yellow_rate_error,0.0267
ingress-final,regulator_group3_green_rate_error,-0.0067
ingress-final,regulator_group3_yellow_rate_error,0.0067
ingress-final,setup_slack_ns,0.02224
ingress-final,synth_cells,21876
ingress-final,timed_endpoints,23137
ingress-final,wire_length_um,123061
iocb_top-base,bench_apb_reset_okay_max_clk_cycles,3.3
iocb_top-base,bench_cycles,2590
iocb_top-base,bench_dirty_streams_cycles_per_line,11.66
iocb_top-base,bench_downstream_lines,352
iocb_top-base,bench_idle_end_ns,2950
iocb_top-base,bench_idle_start_ns,950
iocb_top-base,bench_register_write_cycles,56
iocb_top-base,bench_reset_cut_writes_landed_after_reset,0
iocb_top-base,bench_reset_cut_writes_refused,38
iocb_top-base,bench_small_write_cycles_per_write,4
iocb_top-base,bench_snoop_to_aw_behind_two_lines,0
iocb_top-base,bench_snoop_to_aw_cd_before_cr_lines,39
iocb_top-base,bench_snoop_to_aw_dirty_lines,37
iocb_top-base,bench_snoop_to_aw_gross_max_cycles,5
iocb_top-base,bench_snoop_to_aw_lines,305
iocb_top-base,bench_snoop_to_aw_max_cycles,4
iocb_top-base,bench_snoop_to_aw_pairs,25
iocb_top-base,bench_snoop_to_aw_stalled_lines,74
iocb_top-base,bench_sustained_beats_per_cycle,1
iocb_top-base,bench_sustained_downstream_beats_per_cycle,1
iocb_top-base,bench_sustained_end_ns,2305
iocb_top-base,bench_sustained_start_ns,1345
iocb_top-base,cell_area_um2,4278.38
iocb_top-base,core_area_um2,56143.7
iocb_top-base,die_area_um2,57070.6
iocb_top-base,excepted_endpoints,376
iocb_top-base,exceptions,12
iocb_top-base,hold_slack_ns,0.009734
iocb_top-base,max_delays_ns,1.25
iocb_top-base,period_ns,1.25
iocb_top-base,power_mw,41.2116
iocb_top-base,setup_slack_ns,0.033736
iocb_top-base,synth_cells,14178
iocb_top-base,timed_endpoints,27239
iocb_top-base,wire_length_um,378920
iocb_top-dry_run,bench_cycles,2590
iocb_top-dry_run,bench_dirty_streams_cycles_per_line,11.66
iocb_top-dry_run,bench_downstream_lines,352
iocb_top-dry_run,bench_idle_end_ns,2950
iocb_top-dry_run,bench_idle_start_ns,950
iocb_top-dry_run,bench_register_write_cycles,56
iocb_top-dry_run,bench_reset_cut_writes_landed_after_reset,0
iocb_top-dry_run,bench_reset_cut_writes_refused,23
iocb_top-dry_run,bench_small_write_cycles_per_write,4
iocb_top-dry_run,bench_snoop_to_aw_cd_before_cr_lines,39
iocb_top-dry_run,bench_snoop_to_aw_dirty_lines,37
iocb_top-dry_run,bench_snoop_to_aw_lines,305
iocb_top-dry_run,bench_snoop_to_aw_max_cycles,4
iocb_top-dry_run,bench_snoop_to_aw_pairs,24
iocb_top-dry_run,bench_snoop_to_aw_queued_lines,0
iocb_top-dry_run,bench_snoop_to_aw_stalled_lines,74
iocb_top-dry_run,bench_sustained_beats_per_cycle,1
iocb_top-dry_run,bench_sustained_downstream_beats_per_cycle,1
iocb_top-dry_run,bench_sustained_end_ns,2305
iocb_top-dry_run,bench_sustained_start_ns,1345
iocb_top-dry_run,cell_area_um2,4125.69
iocb_top-dry_run,core_area_um2,56143.7
iocb_top-dry_run,die_area_um2,57070.6
iocb_top-dry_run,excepted_endpoints,384
iocb_top-dry_run,exceptions,12
iocb_top-dry_run,hold_slack_ns,0.007465
iocb_top-dry_run,max_delays_ns,1.25
iocb_top-dry_run,period_ns,1.25
iocb_top-dry_run,setup_slack_ns,0.046194
iocb_top-dry_run,synth_cells,13566
iocb_top-dry_run,timed_endpoints,26376
iocb_top-dry_run,wire_length_um,351828
iocb_top-final,bench_apb_reset_okay_max_clk_cycles,3.3
iocb_top-final,bench_cycles,2590
iocb_top-final,bench_dirty_streams_cycles_per_line,11.66
iocb_top-final,bench_downstream_lines,352
iocb_top-final,bench_idle_end_ns,2950
iocb_top-final,bench_idle_start_ns,950
iocb_top-final,bench_register_write_cycles,56
iocb_top-final,bench_regulator_green_bytes_per_cycle,0.981
iocb_top-final,bench_regulator_group0_committed_rate,4
iocb_top-final,bench_regulator_group0_excess_rate,1
iocb_top-final,bench_regulator_group0_green_bytes,4800
iocb_top-final,bench_regulator_group0_green_bytes_per_cycle,4
iocb_top-final,bench_regulator_group0_yellow_bytes_per_cycle,1.0133
iocb_top-final,bench_regulator_group1_committed_rate,3
iocb_top-final,bench_regulator_group1_excess_rate,1.5
iocb_top-final,bench_regulator_group1_green_bytes,3584
iocb_top-final,bench_regulator_group1_green_bytes_per_cycle,2.9867
iocb_top-final,bench_regulator_group1_yellow_bytes_per_cycle,1.4933
iocb_top-final,bench_regulator_group2_committed_rate,2
iocb_top-final,bench_regulator_group2_excess_rate,2
iocb_top-final,bench_regulator_group2_green_bytes,2368
iocb_top-final,bench_regulator_group2_green_bytes_per_cycle,1.9733
iocb_top-final,bench_regulator_group2_yellow_bytes_per_cycle,2.0267
iocb_top-final,bench_regulator_group3_committed_rate,1.5
iocb_top-final,bench_regulator_group3_excess_rate,2.5
iocb_top-final,bench_regulator_group3_green_bytes,1792
iocb_top-final,bench_regulator_group3_green_bytes_per_cycle,1.4933
iocb_top-final,bench_regulator_group3_yellow_bytes_per_cycle,2.5067
iocb_top-final,bench_regulator_over_rate_bytes,0
iocb_top-final,bench_regulator_rate_window_cycles,1200
iocb_top-final,bench_regulator_yellow_bytes_per_cycle,0.491
iocb_top-final,bench_reset_cut_writes_landed_after_reset,0
iocb_top-final,bench_reset_cut_writes_refused,38
iocb_top-final,bench_small_write_cycles_per_write,4
iocb_top-final,bench_snoop_to_aw_behind_two_lines,0
iocb_top-final,bench_snoop_to_aw_cd_before_cr_lines,39
iocb_top-final,bench_snoop_to_aw_dirty_lines,37
iocb_top-final,bench_snoop_to_aw_gross_max_cycles,5
iocb_top-final,bench_snoop_to_aw_lines,305
iocb_top-final,bench_snoop_to_aw_max_cycles,4
iocb_top-final,bench_snoop_to_aw_pairs,25
iocb_top-final,bench_snoop_to_aw_stalled_lines,74
iocb_top-final,bench_sustained_beats_per_cycle,1
iocb_top-final,bench_sustained_downstream_beats_per_cycle,1
iocb_top-final,bench_sustained_end_ns,2305
iocb_top-final,bench_sustained_start_ns,1345
iocb_top-final,cell_area_um2,4230.23
iocb_top-final,core_area_um2,56143.7
iocb_top-final,die_area_um2,57070.6
iocb_top-final,excepted_endpoints,376
iocb_top-final,exceptions,12
iocb_top-final,hold_slack_ns,0.007037
iocb_top-final,max_delays_ns,1.25
iocb_top-final,period_ns,1.25
iocb_top-final,power_mw,41.2488
iocb_top-final,regulator_group0_green_rate_error,0
iocb_top-final,regulator_group0_yellow_rate_error,0.0133
iocb_top-final,regulator_group1_green_rate_error,-0.0133
iocb_top-final,regulator_group1_yellow_rate_error,-0.0067
iocb_top-final,regulator_group2_green_rate_error,-0.0267
iocb_top-final,regulator_group2_yellow_rate_error,0.0267
iocb_top-final,regulator_group3_green_rate_error,-0.0067
iocb_top-final,regulator_group3_yellow_rate_error,0.0067
iocb_top-final,setup_slack_ns,0.041909
iocb_top-final,synth_cells,14242
iocb_top-final,timed_endpoints,27281
iocb_top-final,wire_length_um,366363
merge_bank,bench_apb_reset_okay_max_clk_cycles,3.3
merge_bank,bench_cycles,2590
merge_bank,bench_dirty_streams_cycles_per_line,11.66
merge_bank,bench_downstream_lines,352
merge_bank,bench_idle_end_ns,2950
merge_bank,bench_idle_start_ns,950
merge_bank,bench_register_write_cycles,56
merge_bank,bench_reset_cut_writes_landed_after_reset,0
merge_bank,bench_reset_cut_writes_refused,38
merge_bank,bench_small_write_cycles_per_write,4
merge_bank,bench_snoop_to_aw_behind_two_lines,0
merge_bank,bench_snoop_to_aw_cd_before_cr_lines,39
merge_bank,bench_snoop_to_aw_dirty_lines,37
merge_bank,bench_snoop_to_aw_gross_max_cycles,5
merge_bank,bench_snoop_to_aw_lines,305
merge_bank,bench_snoop_to_aw_max_cycles,4
merge_bank,bench_snoop_to_aw_pairs,25
merge_bank,bench_snoop_to_aw_stalled_lines,74
merge_bank,bench_sustained_beats_per_cycle,1
merge_bank,bench_sustained_downstream_beats_per_cycle,1
merge_bank,bench_sustained_end_ns,2305
merge_bank,bench_sustained_start_ns,1345
merge_bank,cell_area_um2,4042.2
merge_bank,core_area_um2,8706.94
merge_bank,die_area_um2,8995.39
merge_bank,excepted_endpoints,0
merge_bank,exceptions,4
merge_bank,hold_slack_ns,0.00916
merge_bank,period_ns,1.25
merge_bank,power_mw,8.09529
merge_bank,setup_slack_ns,0.045266
merge_bank,synth_cells,18972
merge_bank,timed_endpoints,24585
merge_bank,wire_length_um,141345
