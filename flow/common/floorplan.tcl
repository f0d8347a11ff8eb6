# Floorplan: outline, macros, taps, power grid, pins and scan flops

source $::env(FLOW_DIR)/common/settings.tcl
source $flow_dir/common/macros.tcl

read_technology
read_libraries
read_verilog $level_dir/synth/$level.v
link_design $level
read_constraints

# The null-skipping ECO gates each slice's column selects (u_sliceN.u_operand.select_*),
# so their drivers are held through every repair of the base layout. At the 5600
# grade the repair after the clock tree remapped one column's select decode, which
# left that select on no net of its own (flow/common/grade.tcl).
source $flow_dir/common/grade.tcl
if {$level eq "gje_combine" && [grade_setting hold_select_drivers]} {
  set held 0
  foreach net [get_nets -quiet u_slice*.u_operand.select_*] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set_dont_touch [get_cells -of_objects $pin]
      incr held
    }
  }
  puts "select drivers held: $held"
  if {$held != 48} {
    error "expected 48 select drivers in $level, found $held"
  }
}

# outline
set core_area [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_layout_defaults

# macros
source $flow_dir/$level/macros.tcl

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source $flow_dir/common/power_grid.tcl

# scan flops
source $flow_dir/common/scan_swap.tcl
global_connect

# utilization: cells, taps and macros over the core
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "utilization %.2f%% (%.1f um2 of %.1f um2 core)" \
  [expr {100 * $used / $dbu / $dbu / $core_area_um2}] [expr {$used / $dbu / $dbu}] $core_area_um2]

write_db $level_dir/floorplan.odb
write_def $level_dir/floorplan.def
