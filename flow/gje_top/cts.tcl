# Top level clock tree, with the partitions' insertion delay from their views, and repair

source $::env(FLOW_DIR)/gje_top/libraries.tcl
source $::env(FLOW_DIR)/common/grade.tcl
read_db $::env(LEVEL_DIR)/place.odb

set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# The trunks run along the bands on M5 and above, whose 19 ohm/um is far below the
# platform's estimate of 51, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# clock tree
# Each partition's clk pin carries its own tree's latency in its view, so the tree
# balances the top's flops against the partitions' flops, not against their pins.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R
set_propagated_clock [all_clocks]

# The port budgets follow the tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# repair
# Setup only. The placement estimate reads the top's long clock wires late, so hold
# is left to the ECO stage, which times the routed top on extracted wires.
# with the grade's margin (flow/common/grade.tcl)
set repair_margin [grade_setting top_repair_margin]
if {$repair_margin > 0} {
  repair_timing -setup -skip_pin_swap -setup_margin $repair_margin
} else {
  repair_timing -setup -skip_pin_swap
}
detailed_placement
check_placement -verbose

# supply connections
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# figures
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end > $::env(LEVEL_DIR)/reports/cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(LEVEL_DIR)/reports/cts_hold_ends.rpt
report_checks -path_delay max > $::env(LEVEL_DIR)/reports/cts_setup_worst.rpt
report_checks -path_delay min > $::env(LEVEL_DIR)/reports/cts_hold_worst.rpt
report_design_area
report_cell_usage

write_db $::env(LEVEL_DIR)/cts.odb
write_def $::env(LEVEL_DIR)/cts.def
