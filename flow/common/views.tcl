# Views of the partition for the top, one corner a session

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/extraction.tcl

set corner $::env(VIEW_CORNER)
set libraries [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
set source $::env(VIEWS_SOURCE)
read_db $level_dir/$source.odb

# The views' SDC leaves out set_driving_cell, because the model would count the driver
# of the clock port into every arc, and leaves scan_en free, so that its arcs are kept.
set ::views_without_driver 1
set ::views_scan_enable 1
set ::clock_tree_built [expr {$source ne "place"}]
read_constraints
set_layout_defaults
# A routed database (route, or the fix stage's, which is route.odb where nothing
# needed a fix) is timed on its extraction, as sign-off times it.
if {$source in {route fix}} {
  set def $level_dir/extraction/views_$corner.def
  file mkdir $level_dir/extraction
  write_def $def
  extract_def $def $level_dir/extraction/views_$corner.spef
  read_spef $level_dir/extraction/views_$corner.spef
} elseif {$source eq "groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set views $level_dir/views
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog $views/$level.v
}
