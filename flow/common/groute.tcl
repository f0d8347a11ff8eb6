# Global routing and repair on routed estimates

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/eco.tcl
set ::keep_patch_margin 1

read_libraries
read_db $level_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_layout_defaults

# Crowded M2 and M3 next to the pins of the register files get less of their
# capacity, so that the router spreads across the channels instead of filling them.
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4-$max_routing_layer 0.2
global_route -congestion_report_file $level_dir/reports/groute_congestion.rpt

estimate_parasitics -global_routing
# The flow times function mode, whose case analysis on scan_en hides its slew from
# the timer, yet it switches in test. Its tree is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
read_constraints
repair_timing -setup -setup_margin 0
source $flow_dir/common/vt_recovery.tcl
estimate_parasitics -global_routing
# Hold is repaired in the functional mode only. Its SI checks stand with scan_en held
# low, so the chains are covered, while a shift-mode pass would see no setup and pad
# the functional port paths.
set_port_buffers_held 1
# A margin of 5 ps covers the estimate's gap to sign-off's extraction, which left a
# scan path of the combining partition 0.2 ps short at FF with no margin.
repair_timing -hold -hold_margin 5
# Shift mode times scan_en, whose tree must not reach a flop before its clock.
read_constraints shift
unset_case_analysis [get_ports scan_en]
pad_scan_enable_hold 5
read_constraints
set_port_buffers_held 0
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $level_dir/reports/groute_congestion_final.rpt

estimate_parasitics -global_routing
report_stage groute
write_db $level_dir/groute.odb
write_def $level_dir/groute.def
