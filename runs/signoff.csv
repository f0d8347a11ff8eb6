name,figure,value
gje_bank,bench_cycles,4729
gje_bank,bench_timed_end_ns,2653.1
gje_bank,bench_timed_start_ns,947.1
gje_bank,bench_tuples_per_cycle,4
gje_bank,bench_tuples_per_cycle_all_miss,3.413
gje_bank,bench_tuples_per_cycle_miss_spread,4
gje_bank,bench_tuples_per_cycle_one_bank,1.037
gje_bank,cell_area_um2,2564.64
gje_bank,core_area_um2,20227.1
gje_bank,die_area_um2,20805.1
gje_bank,excepted_endpoints,0
gje_bank,exceptions,1
gje_bank,hold_slack_ns,0.003395
gje_bank,period_ns,0.833
gje_bank,power_mw,58.3374
gje_bank,setup_slack_ns,0.012579
gje_bank,synth_cells,13746
gje_bank,timed_endpoints,22580
gje_bank,wire_length_um,248950
gje_bank_5600,bench_cycles,4729
gje_bank_5600,bench_timed_end_ns,2274.1
gje_bank_5600,bench_timed_start_ns,811.8
gje_bank_5600,bench_tuples_per_cycle,4
gje_bank_5600,bench_tuples_per_cycle_all_miss,3.413
gje_bank_5600,bench_tuples_per_cycle_miss_spread,4
gje_bank_5600,bench_tuples_per_cycle_one_bank,1.037
gje_bank_5600,cell_area_um2,2637.39
gje_bank_5600,core_area_um2,20227.1
gje_bank_5600,die_area_um2,20805.1
gje_bank_5600,excepted_endpoints,0
gje_bank_5600,exceptions,1
gje_bank_5600,hold_slack_ns,0.012393
gje_bank_5600,period_ns,0.714
gje_bank_5600,power_mw,67.931
gje_bank_5600,setup_slack_ns,0.003804
gje_bank_5600,synth_cells,13330
gje_bank_5600,timed_endpoints,22580
gje_bank_5600,wire_length_um,247567
gje_combine,bench_cycles,4729
gje_combine,bench_timed_end_ns,2653.1
gje_combine,bench_timed_start_ns,947.1
gje_combine,bench_tuples_per_cycle,4
gje_combine,bench_tuples_per_cycle_all_miss,3.413
gje_combine,bench_tuples_per_cycle_miss_spread,4
gje_combine,bench_tuples_per_cycle_one_bank,1.037
gje_combine,cell_area_um2,9952.47
gje_combine,core_area_um2,20105.2
gje_combine,die_area_um2,20684.2
gje_combine,excepted_endpoints,0
gje_combine,exceptions,1
gje_combine,hold_slack_ns,0.004415
gje_combine,period_ns,0.833
gje_combine,power_mw,31.0024
gje_combine,setup_slack_ns,0.023041
gje_combine,synth_cells,44644
gje_combine,timed_endpoints,91323
gje_combine,wire_length_um,409676
gje_combine_5600,bench_cycles,4729
gje_combine_5600,bench_timed_end_ns,2274.1
gje_combine_5600,bench_timed_start_ns,811.8
gje_combine_5600,bench_tuples_per_cycle,4
gje_combine_5600,bench_tuples_per_cycle_all_miss,3.413
gje_combine_5600,bench_tuples_per_cycle_miss_spread,4
gje_combine_5600,bench_tuples_per_cycle_one_bank,1.037
gje_combine_5600,cell_area_um2,10128.8
gje_combine_5600,core_area_um2,20105.2
gje_combine_5600,die_area_um2,20684.2
gje_combine_5600,excepted_endpoints,0
gje_combine_5600,exceptions,1
gje_combine_5600,hold_slack_ns,0.003354
gje_combine_5600,period_ns,0.714
gje_combine_5600,power_mw,37.0521
gje_combine_5600,setup_slack_ns,0.033052
gje_combine_5600,synth_cells,44392
gje_combine_5600,timed_endpoints,91323
gje_combine_5600,wire_length_um,413223
gje_combine_eco,bench_cycles,4729
gje_combine_eco,bench_timed_end_ns,2653.1
gje_combine_eco,bench_timed_start_ns,947.1
gje_combine_eco,bench_tuples_per_cycle,4
gje_combine_eco,bench_tuples_per_cycle_all_miss,3.413
gje_combine_eco,bench_tuples_per_cycle_miss_spread,4
gje_combine_eco,bench_tuples_per_cycle_one_bank,1.037
gje_combine_eco,cell_area_um2,9952.47
gje_combine_eco,core_area_um2,20105.2
gje_combine_eco,die_area_um2,20684.2
gje_combine_eco,eco_cells_added_and_moved,0
gje_combine_eco,excepted_endpoints,0
gje_combine_eco,exceptions,1
gje_combine_eco,hold_slack_ns,0.004415
gje_combine_eco,period_ns,0.833
gje_combine_eco,power_mw,31.0032
gje_combine_eco,setup_slack_ns,0.021934
gje_combine_eco,synth_cells,44016
gje_combine_eco,timed_endpoints,91323
gje_combine_eco,wire_length_um,409883
gje_combine_eco_5600,bench_cycles,4729
gje_combine_eco_5600,bench_timed_end_ns,2274.1
gje_combine_eco_5600,bench_timed_start_ns,811.8
gje_combine_eco_5600,bench_tuples_per_cycle,4
gje_combine_eco_5600,bench_tuples_per_cycle_all_miss,3.413
gje_combine_eco_5600,bench_tuples_per_cycle_miss_spread,4
gje_combine_eco_5600,bench_tuples_per_cycle_one_bank,1.037
gje_combine_eco_5600,cell_area_um2,10128.8
gje_combine_eco_5600,core_area_um2,20105.2
gje_combine_eco_5600,die_area_um2,20684.2
gje_combine_eco_5600,eco_cells_added_and_moved,0
gje_combine_eco_5600,excepted_endpoints,0
gje_combine_eco_5600,exceptions,1
gje_combine_eco_5600,hold_slack_ns,0.003431
gje_combine_eco_5600,period_ns,0.714
gje_combine_eco_5600,power_mw,37.0536
gje_combine_eco_5600,setup_slack_ns,0.034552
gje_combine_eco_5600,synth_cells,45190
gje_combine_eco_5600,timed_endpoints,91323
gje_combine_eco_5600,wire_length_um,413432
gje_top,bench_cycles,4729
gje_top,bench_timed_end_ns,2653.1
gje_top,bench_timed_start_ns,947.1
gje_top,bench_tuples_per_cycle,4
gje_top,bench_tuples_per_cycle_all_miss,3.413
gje_top,bench_tuples_per_cycle_miss_spread,4
gje_top,bench_tuples_per_cycle_one_bank,1.037
gje_top,cell_area_um2,7668.95
gje_top,core_area_um2,159190
gje_top,die_area_um2,159195
gje_top,die_aspect,4.99804
gje_top,excepted_endpoints,0
gje_top,exceptions,1
gje_top,hold_slack_ns,0.00747
gje_top,period_ns,0.833
gje_top,power_mw,270.409
gje_top,setup_slack_ns,0
gje_top,synth_cells,27280
gje_top,timed_endpoints,64989
gje_top,wire_length_um,919398
gje_top_5600,bench_cycles,4729
gje_top_5600,bench_timed_end_ns,2274.1
gje_top_5600,bench_timed_start_ns,811.8
gje_top_5600,bench_tuples_per_cycle,4
gje_top_5600,bench_tuples_per_cycle_all_miss,3.413
gje_top_5600,bench_tuples_per_cycle_miss_spread,4
gje_top_5600,bench_tuples_per_cycle_one_bank,1.037
gje_top_5600,cell_area_um2,7743.16
gje_top_5600,core_area_um2,159190
gje_top_5600,die_area_um2,159195
gje_top_5600,die_aspect,4.99804
gje_top_5600,excepted_endpoints,40
gje_top_5600,exceptions,2
gje_top_5600,hold_slack_ns,0.002852
gje_top_5600,period_ns,0.714
gje_top_5600,power_mw,315.869
gje_top_5600,setup_slack_ns,0
gje_top_5600,synth_cells,27412
gje_top_5600,timed_endpoints,64949
gje_top_5600,wire_length_um,911963
gje_top_eco,bench_cycles,4729
gje_top_eco,bench_timed_end_ns,2653.1
gje_top_eco,bench_timed_start_ns,947.1
gje_top_eco,bench_tuples_per_cycle,4
gje_top_eco,bench_tuples_per_cycle_all_miss,3.413
gje_top_eco,bench_tuples_per_cycle_miss_spread,4
gje_top_eco,bench_tuples_per_cycle_one_bank,1.037
gje_top_eco,cell_area_um2,7668.95
gje_top_eco,core_area_um2,159190
gje_top_eco,die_area_um2,159195
gje_top_eco,die_aspect,4.99804
gje_top_eco,excepted_endpoints,0
gje_top_eco,exceptions,1
gje_top_eco,hold_slack_ns,0.00747
gje_top_eco,period_ns,0.833
gje_top_eco,power_mw,270.41
gje_top_eco,setup_slack_ns,0
gje_top_eco,synth_cells,27280
gje_top_eco,timed_endpoints,64989
gje_top_eco,wire_length_um,919398
gje_top_eco_5600,bench_cycles,4729
gje_top_eco_5600,bench_timed_end_ns,2274.1
gje_top_eco_5600,bench_timed_start_ns,811.8
gje_top_eco_5600,bench_tuples_per_cycle,4
gje_top_eco_5600,bench_tuples_per_cycle_all_miss,3.413
gje_top_eco_5600,bench_tuples_per_cycle_miss_spread,4
gje_top_eco_5600,bench_tuples_per_cycle_one_bank,1.037
gje_top_eco_5600,cell_area_um2,7743.16
gje_top_eco_5600,core_area_um2,159190
gje_top_eco_5600,die_area_um2,159195
gje_top_eco_5600,die_aspect,4.99804
gje_top_eco_5600,excepted_endpoints,40
gje_top_eco_5600,exceptions,2
gje_top_eco_5600,hold_slack_ns,0.002852
gje_top_eco_5600,period_ns,0.714
gje_top_eco_5600,power_mw,315.87
gje_top_eco_5600,setup_slack_ns,0
gje_top_eco_5600,synth_cells,27412
gje_top_eco_5600,timed_endpoints,64949
gje_top_eco_5600,wire_length_um,911963
