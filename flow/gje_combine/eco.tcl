# Null-skipping ECO on the routed combining partition

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/eco.tcl

read_libraries
read_db $::env(ECO_BASE_DIR)/route.odb
set ::clock_tree_built 1
read_constraints
set_layout_defaults
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $level_dir/reports

# New cell beside its anchor, which is the first gate that it drives
proc eco_cell {name master pins anchor} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  dict for {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  set near [$block findInst $anchor]
  if {$near eq "NULL"} {
    error "eco: no anchor $anchor for $name"
  }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend ::eco_new $inst
}

# Load pin moved from its net to a new one
proc eco_rewire {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name for $inst_name/$pin"
  }
  $iterm disconnect
  $iterm connect $net
  incr ::eco_rewired
}

# patch
remove_fillers
set cells [eco_cells]
set nets [eco_nets]
set ::eco_new {}
set ::eco_rewired 0
global_route -start_incremental
source $::env(ECO_PATCH)
global_connect
puts "eco patch: [llength $::eco_new] cells added, $::eco_rewired pins moved to new nets"

# Every cell of the frozen layout is locked, so that only the new cells move.
set locked [eco_lock_unchanged $cells]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [eco_cell_changes $cells] added resized removed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco cells: $added added, $moved moved, $resized resized, $removed removed"

# incremental route
set cleared [eco_clear_changed_wires $nets]
puts "eco nets: $cleared wires taken out for routing again"
global_route -end_incremental
set drc_report $level_dir/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M3 -verbose 1

# fill
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# figures
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "eco %s: setup %.2f ps, hold %.2f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $level_dir/reports/eco_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $level_dir/reports/eco_hold_fast.rpt

# A layout with router markers is saved apart, so that route.odb exists only for a
# clean one.
set markers [eco_router_markers $drc_report]
puts "router violations: $markers"
if {$markers > 0} {
  write_db $level_dir/eco_failed.odb
  error "ECO failed: the router left $markers violations, listed in reports/eco_drc.rpt"
}
write_db $level_dir/route.odb
write_def $level_dir/route.def
