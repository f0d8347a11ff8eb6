# Detailed routing

source $::env(FLOW_DIR)/common/settings.tcl

read_libraries
read_db $level_dir/groute.odb
set ::clock_tree_built 1
read_constraints
set_layout_defaults

detailed_route -output_drc $level_dir/reports/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $max_routing_layer -verbose 0
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
file mkdir $level_dir/final
write_db $level_dir/route.odb
write_def $level_dir/final/$level.def
