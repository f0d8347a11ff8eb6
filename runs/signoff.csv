name,figure,value
gje_bank,bench_cycles,4738
gje_bank,bench_timed_end_ns,2653.1
gje_bank,bench_timed_start_ns,947.1
gje_bank,bench_tuples_per_cycle,4
gje_bank,bench_tuples_per_cycle_all_miss,3.063
gje_bank,bench_tuples_per_cycle_miss_spread,4
gje_bank,bench_tuples_per_cycle_one_bank,1.036
gje_bank,cell_area_um2,2568.84
gje_bank,core_area_um2,20227.1
gje_bank,die_area_um2,20805.1
gje_bank,excepted_endpoints,0
gje_bank,exceptions,1
gje_bank,hold_slack_ns,0.007956
gje_bank,period_ns,0.833
gje_bank,power_mw,58.4101
gje_bank,setup_slack_ns,0.018705
gje_bank,synth_cells,13746
gje_bank,timed_endpoints,19234
gje_bank,wire_length_um,249734
gje_bank_5600,bench_cycles,4738
gje_bank_5600,bench_timed_end_ns,2274.1
gje_bank_5600,bench_timed_start_ns,811.8
gje_bank_5600,bench_tuples_per_cycle,4
gje_bank_5600,bench_tuples_per_cycle_all_miss,3.063
gje_bank_5600,bench_tuples_per_cycle_miss_spread,4
gje_bank_5600,bench_tuples_per_cycle_one_bank,1.036
gje_bank_5600,cell_area_um2,2579.39
gje_bank_5600,core_area_um2,20227.1
gje_bank_5600,die_area_um2,20805.1
gje_bank_5600,excepted_endpoints,0
gje_bank_5600,exceptions,1
gje_bank_5600,hold_slack_ns,0.007877
gje_bank_5600,period_ns,0.714
gje_bank_5600,power_mw,67.918
gje_bank_5600,setup_slack_ns,0.014796
gje_bank_5600,synth_cells,13330
gje_bank_5600,timed_endpoints,19234
gje_bank_5600,wire_length_um,246574
gje_combine,bench_cycles,4738
gje_combine,bench_timed_end_ns,2653.1
gje_combine,bench_timed_start_ns,947.1
gje_combine,bench_tuples_per_cycle,4
gje_combine,bench_tuples_per_cycle_all_miss,3.063
gje_combine,bench_tuples_per_cycle_miss_spread,4
gje_combine,bench_tuples_per_cycle_one_bank,1.036
gje_combine,cell_area_um2,10385.4
gje_combine,core_area_um2,20105.2
gje_combine,die_area_um2,20684.2
gje_combine,excepted_endpoints,0
gje_combine,exceptions,1
gje_combine,hold_slack_ns,0.004489
gje_combine,period_ns,0.833
gje_combine,power_mw,31.1412
gje_combine,setup_slack_ns,0.017659
gje_combine,synth_cells,44077
gje_combine,timed_endpoints,75624
gje_combine,wire_length_um,407959
gje_combine_5600,bench_cycles,4738
gje_combine_5600,bench_timed_end_ns,2274.1
gje_combine_5600,bench_timed_start_ns,811.8
gje_combine_5600,bench_tuples_per_cycle,4
gje_combine_5600,bench_tuples_per_cycle_all_miss,3.063
gje_combine_5600,bench_tuples_per_cycle_miss_spread,4
gje_combine_5600,bench_tuples_per_cycle_one_bank,1.036
gje_combine_5600,cell_area_um2,10183.4
gje_combine_5600,core_area_um2,20105.2
gje_combine_5600,die_area_um2,20684.2
gje_combine_5600,excepted_endpoints,0
gje_combine_5600,exceptions,1
gje_combine_5600,hold_slack_ns,0.004517
gje_combine_5600,period_ns,0.714
gje_combine_5600,power_mw,36.101
gje_combine_5600,setup_slack_ns,0.016088
gje_combine_5600,synth_cells,43838
gje_combine_5600,timed_endpoints,75624
gje_combine_5600,wire_length_um,413792
gje_combine_eco,bench_cycles,4738
gje_combine_eco,bench_timed_end_ns,2653.1
gje_combine_eco,bench_timed_start_ns,947.1
gje_combine_eco,bench_tuples_per_cycle,4
gje_combine_eco,bench_tuples_per_cycle_all_miss,3.063
gje_combine_eco,bench_tuples_per_cycle_miss_spread,4
gje_combine_eco,bench_tuples_per_cycle_one_bank,1.036
gje_combine_eco,cell_area_um2,10385.4
gje_combine_eco,core_area_um2,20105.2
gje_combine_eco,die_area_um2,20684.2
gje_combine_eco,eco_cells_added_and_moved,0
gje_combine_eco,excepted_endpoints,0
gje_combine_eco,exceptions,1
gje_combine_eco,hold_slack_ns,0.004492
gje_combine_eco,period_ns,0.833
gje_combine_eco,power_mw,31.1423
gje_combine_eco,setup_slack_ns,0.017629
gje_combine_eco,synth_cells,44148
gje_combine_eco,timed_endpoints,75624
gje_combine_eco,wire_length_um,408249
gje_combine_eco_5600,bench_cycles,4738
gje_combine_eco_5600,bench_timed_end_ns,2274.1
gje_combine_eco_5600,bench_timed_start_ns,811.8
gje_combine_eco_5600,bench_tuples_per_cycle,4
gje_combine_eco_5600,bench_tuples_per_cycle_all_miss,3.063
gje_combine_eco_5600,bench_tuples_per_cycle_miss_spread,4
gje_combine_eco_5600,bench_tuples_per_cycle_one_bank,1.036
gje_combine_eco_5600,cell_area_um2,10183.4
gje_combine_eco_5600,core_area_um2,20105.2
gje_combine_eco_5600,die_area_um2,20684.2
gje_combine_eco_5600,eco_cells_added_and_moved,0
gje_combine_eco_5600,excepted_endpoints,0
gje_combine_eco_5600,exceptions,1
gje_combine_eco_5600,hold_slack_ns,0.004513
gje_combine_eco_5600,period_ns,0.714
gje_combine_eco_5600,power_mw,36.1027
gje_combine_eco_5600,setup_slack_ns,0.014906
gje_combine_eco_5600,synth_cells,44088
gje_combine_eco_5600,timed_endpoints,75624
gje_combine_eco_5600,wire_length_um,414021
gje_top,bench_cycles,4738
gje_top,bench_timed_end_ns,2653.1
gje_top,bench_timed_start_ns,947.1
gje_top,bench_tuples_per_cycle,4
gje_top,bench_tuples_per_cycle_all_miss,3.063
gje_top,bench_tuples_per_cycle_miss_spread,4
gje_top,bench_tuples_per_cycle_one_bank,1.036
gje_top,cell_area_um2,7509.85
gje_top,core_area_um2,159190
gje_top,die_area_um2,159195
gje_top,die_aspect,4.99804
gje_top,excepted_endpoints,0
gje_top,exceptions,1
gje_top,hold_slack_ns,0.00457
gje_top,period_ns,0.833
gje_top,power_mw,270.738
gje_top,setup_slack_ns,0
gje_top,synth_cells,27682
gje_top,timed_endpoints,52514
gje_top,wire_length_um,905951
gje_top_5600,bench_cycles,4738
gje_top_5600,bench_timed_end_ns,2274.1
gje_top_5600,bench_timed_start_ns,811.8
gje_top_5600,bench_tuples_per_cycle,4
gje_top_5600,bench_tuples_per_cycle_all_miss,3.063
gje_top_5600,bench_tuples_per_cycle_miss_spread,4
gje_top_5600,bench_tuples_per_cycle_one_bank,1.036
gje_top_5600,cell_area_um2,7800.85
gje_top_5600,core_area_um2,159190
gje_top_5600,die_area_um2,159195
gje_top_5600,die_aspect,4.99804
gje_top_5600,excepted_endpoints,40
gje_top_5600,exceptions,2
gje_top_5600,hold_slack_ns,0.003037
gje_top_5600,period_ns,0.714
gje_top_5600,power_mw,314.936
gje_top_5600,setup_slack_ns,0
gje_top_5600,synth_cells,27382
gje_top_5600,timed_endpoints,52474
gje_top_5600,wire_length_um,910095
gje_top_eco,bench_cycles,4738
gje_top_eco,bench_timed_end_ns,2653.1
gje_top_eco,bench_timed_start_ns,947.1
gje_top_eco,bench_tuples_per_cycle,4
gje_top_eco,bench_tuples_per_cycle_all_miss,3.063
gje_top_eco,bench_tuples_per_cycle_miss_spread,4
gje_top_eco,bench_tuples_per_cycle_one_bank,1.036
gje_top_eco,cell_area_um2,7509.85
gje_top_eco,core_area_um2,159190
gje_top_eco,die_area_um2,159195
gje_top_eco,die_aspect,4.99804
gje_top_eco,excepted_endpoints,0
gje_top_eco,exceptions,1
gje_top_eco,hold_slack_ns,0.00457
gje_top_eco,period_ns,0.833
gje_top_eco,power_mw,270.739
gje_top_eco,setup_slack_ns,0
gje_top_eco,synth_cells,27682
gje_top_eco,timed_endpoints,52514
gje_top_eco,wire_length_um,905951
gje_top_eco_5600,bench_cycles,4738
gje_top_eco_5600,bench_timed_end_ns,2274.1
gje_top_eco_5600,bench_timed_start_ns,811.8
gje_top_eco_5600,bench_tuples_per_cycle,4
gje_top_eco_5600,bench_tuples_per_cycle_all_miss,3.063
gje_top_eco_5600,bench_tuples_per_cycle_miss_spread,4
gje_top_eco_5600,bench_tuples_per_cycle_one_bank,1.036
gje_top_eco_5600,cell_area_um2,7800.85
gje_top_eco_5600,core_area_um2,159190
gje_top_eco_5600,die_area_um2,159195
gje_top_eco_5600,die_aspect,4.99804
gje_top_eco_5600,excepted_endpoints,40
gje_top_eco_5600,exceptions,2
gje_top_eco_5600,hold_slack_ns,0.003037
gje_top_eco_5600,period_ns,0.714
gje_top_eco_5600,power_mw,314.937
gje_top_eco_5600,setup_slack_ns,0
gje_top_eco_5600,synth_cells,27382
gje_top_eco_5600,timed_endpoints,52474
gje_top_eco_5600,wire_length_um,910095
