# Top level routing: global route with setup repair on its wires, then detailed route and fill

source $::env(FLOW_DIR)/gje_top/libraries.tcl
source $::env(FLOW_DIR)/common/grade.tcl
source $::env(FLOW_DIR)/common/extraction.tcl
read_db $::env(LEVEL_DIR)/cts.odb

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# global route and setup repair
# Hold is not padded here. On the global routes the top's clock wires read far
# later than once extracted (at FF a crossbar register's clock came at 474 ps here
# against 346 ps on the routed top), so hold repair here put in buffers that the
# routed top does not need, and they cost setup on the paths from u_combine into
# the crossbar registers. The ECO stage repairs hold on the extracted wires.
global_route -congestion_report_file $::env(LEVEL_DIR)/reports/route_congestion.rpt
global_route -start_incremental
estimate_parasitics -global_routing
# with the grade's margin (flow/common/grade.tcl)
set repair_margin [grade_setting top_repair_margin]
if {$repair_margin > 0} {
  repair_timing -setup -skip_pin_swap -setup_margin $repair_margin
} else {
  repair_timing -setup -skip_pin_swap
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# detailed route
detailed_route -output_drc $::env(LEVEL_DIR)/reports/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fillers and decaps of every threshold flavour, because each row segment takes the
# implant of its neighbours.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# supply connections
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The routed DEF stays beside its parasitics: final/ holds the ECO stage's files
# alone, which are not rewritten when the ECO's database comes out the same.
file mkdir $::env(LEVEL_DIR)/extraction
write_db $::env(LEVEL_DIR)/route.odb
write_def $::env(LEVEL_DIR)/extraction/route.def

# figures
extract_def $::env(LEVEL_DIR)/extraction/route.def $::env(LEVEL_DIR)/extraction/route.spef
read_spef $::env(LEVEL_DIR)/extraction/route.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end > $::env(LEVEL_DIR)/reports/route_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(LEVEL_DIR)/reports/route_hold_ends.rpt
report_checks -path_delay max > $::env(LEVEL_DIR)/reports/route_setup_worst.rpt
report_design_area
report_cell_usage

# The stage fails on any marker that the router left, after saving its work for a look.
set markers 0
set report [open $::env(LEVEL_DIR)/reports/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "router violations: $markers"
if {$markers > 0} {
  error "the router left $markers violations, listed in reports/route_drc.rpt"
}
