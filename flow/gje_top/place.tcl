# Top level placement with the partitions as fixed blocks, then repair and a global route

source $::env(FLOW_DIR)/gje_top/libraries.tcl
source $::env(FLOW_DIR)/common/grade.tcl
read_db $::env(LEVEL_DIR)/floorplan.odb

set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The top routes signals up to M7. Over the partitions, whose views block M1 to M6,
# only M7 is left, and it runs north to south.
set_routing_layers -signal M2-M7 -clock M2-M7

# Every input gets a buffer of its own, so that no port drives logic straight.
# buffer_ports passes by an input under case analysis, so scan_en's is lifted here.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs
set_case_analysis 0 [get_ports scan_en]

# global placement
# The bands hold little logic for their area, so a moderate density keeps each
# group of cells near the partition pins that it serves. The chains are stitched
# by the places of a first pass, and the timed pass goes on from there.
global_placement -density 0.6 -random_seed 1

# spares, legal and FIXED before the chains are stitched (flow/common/spares.tcl)
source $::env(FLOW_DIR)/common/spares.tcl
# Every register of the top lies within 30 um of a whole cluster, which leaves 26 um
# from its centre once the cluster's size and legalization are allowed for.
set spare_reach 30.0
# The bands are 26.46 and 31.05 um tall. Two staggered rows in each stand 8 um in
# from the band's edges, so a cluster every 36 um along a row leaves a register at
# the edge 8 um across and 18 um along from the nearest.
set spare_pitch 36.0
# The channels between the partitions are 5 and 8 um wide: a register at a wall lies
# at most 4 um across from the channel's column, and 22 um along is left.
set spare_channel_pitch 40.0
set spares [spares_insert $spare_reach $spare_pitch $spare_channel_pitch 0.0]
spares_fix $spares

source $::env(FLOW_DIR)/gje_top/scan_stitch.tcl
global_placement -timing_driven -density 0.6 -random_seed 1 -incremental
lockups_back_to_pins

# electrical repair and legal places
# The SDC holds scan_en by case analysis, under which repair leaves its net alone,
# so it is repaired with the case lifted and then held low again as in func mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# setup repair with ideal clocks, with the grade's margin for the derates on the tree
# (flow/common/grade.tcl)
estimate_parasitics -placement
set place_setup_margin [grade_setting top_place_setup_margin]
if {$place_setup_margin > 0} {
  repair_timing -setup -skip_pin_swap -setup_margin $place_setup_margin
} else {
  repair_timing -setup -skip_pin_swap
}
detailed_placement
improve_placement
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
report_checks -path_delay max -group_path_count 5 -format end > $::env(LEVEL_DIR)/reports/place_setup_ends.rpt
report_checks -path_delay max > $::env(LEVEL_DIR)/reports/place_setup_worst.rpt
report_design_area
report_cell_usage

write_db $::env(LEVEL_DIR)/place.odb
write_def $::env(LEVEL_DIR)/place.def

# global route for congestion only; the database above is the stage's result
global_route -verbose -allow_congestion -congestion_report_file $::env(LEVEL_DIR)/reports/place_congestion.rpt
