# Timing fix of a routed partition, on its extracted wires
#
# The repair before routing works on estimated wires. After routing, the extracted
# wires can leave a few ends short: at the DDR5-5600 grade, hold at SS on the bank's
# victim inputs came out 11 ps worse than the estimate (run record "DDR5-5600 grade").
# This stage reads the route stage's extraction and, only where setup or hold at
# either corner is negative, repairs those ends: hold first (delay cells beside the
# register, with the port buffers held), then setup by sizing. Every cell that the
# repair did not add or resize is locked while the new and resized ones are
# legalized, and only the nets whose pins changed are routed again. A layout with no
# negative slack is passed on unchanged, byte for byte.

source $::env(FLOW_DIR)/common/settings.tcl
set ::keep_patch_margin 1
source $::env(FLOW_DIR)/common/extraction.tcl
source $::env(FLOW_DIR)/common/eco.tcl

read_libraries
read_db $level_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_layout_defaults

proc fix_figures {stage} {
  set figures [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set figures $corner $side [expr {round([sta::worst_slack_scene $scene $side] * 1e14) / 100.0}]
    }
    puts [format "fix %s %s: setup %.2f ps, hold %.2f ps" $stage $corner \
      [dict get $figures $corner max] [dict get $figures $corner min]]
  }
  return $figures
}

proc fix_needed {figures} {
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[dict get $figures $corner $side] < 0.0} {
        return 1
      }
    }
  }
  return 0
}

# the route stage's extraction of the same layout
set spef $level_dir/extraction/route.spef
if {![file exists $spef]} {
  error "fix: no extraction of the routed layout at $spef"
}
read_spef $spef
set before [fix_figures before]

if {![fix_needed $before]} {
  file copy -force $level_dir/route.odb $level_dir/fix.odb
  # the copy keeps route.odb's date, older than this stage's stamp; give it this
  # run's date, or every make would run the stage again
  file mtime $level_dir/fix.odb [clock seconds]
  puts "fix: no negative slack; fix.odb is route.odb unchanged"
  report_stage fix
  exit 0
}

remove_fillers
set cells [eco_cells]
set nets [eco_nets]
global_route -start_incremental
set_port_buffers_held 1
# The margin covers the estimate of the new cells' wires against the extraction:
# with 3 ps the bank's victim inputs came out 6 ps short at SS in sign-off.
repair_timing -hold -hold_margin 10 -skip_cell_moves
set_port_buffers_held 0
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_cell_moves
lassign [eco_cell_changes $cells] added resized removed
puts "fix cells: $added added, $resized resized, $removed removed"

set locked [eco_lock_unchanged $cells]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set cleared [eco_clear_changed_wires $nets]
puts "fix nets: $cleared wires taken out for routing again"
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/fix_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $max_routing_layer -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M3 -verbose 1

set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set extracted $level_dir/extraction
write_def $extracted/fix.def
extract_def $extracted/fix.def $extracted/fix.spef
read_spef $extracted/fix.spef
set after [fix_figures after]
report_stage fix

set markers [eco_router_markers $level_dir/reports/fix_drc.rpt]
puts "router violations: $markers"
if {$markers > 0} {
  write_db $level_dir/fix_failed.odb
  error "the router left $markers violations, listed in reports/fix_drc.rpt"
}
write_db $level_dir/fix.odb
