# Detailed routing

source $::env(FLOW_DIR)/common/settings.tcl
set ::keep_patch_margin 1
source $::env(FLOW_DIR)/common/extraction.tcl

read_libraries
read_db $level_dir/groute.odb
set ::clock_tree_built 1
read_constraints
set_layout_defaults

# The SRAM pins are 24 nm wide on M4, beside the macros' own M4 supply pins. A via
# on such a pin puts its M4 landing too close to those supplies and stacks every pin
# of the column onto one M5 track, so M5 and V4 are blocked over the pin strip and
# the pins are entered along M4 from the channel.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {round(0.15 * $dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set low [expr {[$box xMax] - $strip}]
    set high [$box xMax]
  } else {
    set low [$box xMin]
    set high [expr {[$box xMin] + $strip}]
  }
  foreach layer {V4 M5} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      $low [$box yMin] $high [$box yMax]
  }
}
detailed_route -output_drc $level_dir/reports/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $max_routing_layer -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M3 -verbose 1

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

# The routed DEF stays beside its parasitics: final/ holds the final stage's files
# alone, which are not rewritten when the fix stage's database comes out the same.
file mkdir $level_dir/extraction
write_db $level_dir/route.odb
write_def $level_dir/extraction/route.def

extract_def $level_dir/extraction/route.def $level_dir/extraction/route.spef
read_spef $level_dir/extraction/route.spef
report_stage route

# The stage fails on any marker that the router left, after saving its work for a look.
set markers 0
set report [open $level_dir/reports/route_drc.rpt]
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
