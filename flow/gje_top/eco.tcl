# Top level ECO on the routed database: timing repair on extracted wires, then an
# incremental route of the nets that it touched

source $::env(FLOW_DIR)/gje_top/libraries.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/grade.tcl
source $::env(FLOW_DIR)/common/extraction.tcl
read_db $::env(LEVEL_DIR)/route.odb

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Worst setup and hold at each corner in ps, rounded to 0.01, in the log and as a
# dict by corner and side, with the worst ends in reports
proc report_eco_figures {stage} {
  set figures [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set slack [expr {round([sta::worst_slack_scene $scene $side] * 1e14) / 100.0}]
      dict set figures $corner $side $slack
    }
    puts [format "eco %s %s: setup %.2f ps, hold %.2f ps" $stage $corner \
      [dict get $figures $corner max] [dict get $figures $corner min]]
  }
  set reports $::env(LEVEL_DIR)/reports
  report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/eco_${stage}_hold_fast.rpt
  report_checks -path_delay min -corner slow -group_path_count 5 -format end > $reports/eco_${stage}_hold_slow.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/eco_${stage}_setup_slow.rpt
  report_checks -path_delay max -corner fast -group_path_count 5 -format end > $reports/eco_${stage}_setup_fast.rpt
  # The case on scan_en is lifted for these checks, because sign-off also times the
  # shift mode, where the scan enable tree and the scan inputs switch.
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${stage}_electrical.rpt
  set_case_analysis 0 [get_ports scan_en]
  return $figures
}

# timing as routed
set extracted $::env(LEVEL_DIR)/extraction
file mkdir $::env(LEVEL_DIR)/reports $extracted
write_def $extracted/eco_before.def
extract_def $extracted/eco_before.def $extracted/eco_before.spef
read_spef $extracted/eco_before.spef
set before [report_eco_figures before]

# Cells that drive a pin over the slew limit at SS with scan_en's case lifted, as
# sign-off times the shift mode. The stages before this one hold scan_en at 0, so
# their repair never sees the scan enable tree or the scan-only wires. The repair
# takes the limit 20 ps under the library's 320 ps.
proc shift_slew_drivers {limit} {
  unset_case_analysis [get_ports scan_en]
  set_max_transition $limit [current_design]
  set report [sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }]
  set_max_transition 320 [current_design]
  set_case_analysis 0 [get_ports scan_en]
  set drivers {}
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      error "unparsed slew line: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -of_objects [get_ports $name]]
    } else {
      set net [get_nets -of_objects $pin]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      puts "eco shift slew: $name is driven from a port"
      continue
    }
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
  return [lsort -unique $drivers]
}

# Two steps up each drive ladder, in the same threshold flavour
proc size_up {instance} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
  }
  set master [get_property [get_cells $instance] ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> base flavour]} {
    return 0
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $base]
    if {$index < 0} continue
    set stronger [lindex $ladder [expr {min($index + 2, [llength $ladder] - 1)}]]
    if {$stronger eq $base} {
      return 0
    }
    replace_cell $instance ${stronger}_ASAP7_75t_$flavour
    return 1
  }
  return 0
}

# Port paths are repaired for setup with 25 ps more outside, because flat timing
# across the levels counts their budgets from the mean clock arrival over every
# register of the engine, which lay up to 24 ps from the top's own mean on the
# strip. The SDC's own budgets are set back before the figures after repair.
proc set_port_budgets {extra} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set_input_delay {*}$::outside -max [expr {$::input_outside + $extra}] $inputs
  set_output_delay {*}$::outside -max [expr {$::output_outside + $extra}] [all_outputs]
}

# repair
# Only cells are added and resized here. No cell is moved for wire length or supply
# sag, because each move reroutes every net of the cell.
remove_fillers
set cells [eco_cells]
set nets [eco_nets]
global_route -start_incremental
set shift_sized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [shift_slew_drivers 300]
  if {![llength $drivers]} break
  set sized 0
  foreach driver $drivers {
    incr sized [size_up $driver]
  }
  puts "eco shift slew, round $round: [llength $drivers] drivers, $sized sized up"
  incr shift_sized $sized
  if {!$sized} break
}
set_port_budgets 25
repair_timing -setup -skip_pin_swap -skip_cell_moves -few_cells
# The stage extracts as sign-off does. Hold then reads the same in both to 0.1 ps,
# and up to 1.3 ps better here at a port's register, so 3 ps covers what is left.
set hold_margin 3
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# Ends that the repair leaves under the margin (RSZ-0064) get a delay cell in front
# of the pin itself, so that the driver's other loads keep their timing. An end is
# padded only where setup at SS keeps the grade's room (flow/common/grade.tcl).
# Paths from the input ports and to the output ports keep 25 ps: flat timing across
# the levels counts their budgets from the mean clock arrival over every register of
# the engine, which lay up to 24 ps from the top's own mean on the strip. An output
# port gets its delay cell behind the driver of its net.
set pad_cell HB1xp67_ASAP7_75t_R
set port_hold_margin 25
proc pad_hold_ends {hold_margin port_hold_margin pad_cell} {
  set padded 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach corner {fast slow} {
      set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                   -endpoint_path_count 1 -slack_max $hold_margin]
      lappend paths {*}[find_timing_paths -from [all_inputs] -path_delay min -corner $corner \
                          -group_path_count 2000 -endpoint_path_count 1 -slack_max $port_hold_margin]
      lappend paths {*}[find_timing_paths -to [all_outputs] -path_delay min -corner $corner \
                          -group_path_count 2000 -endpoint_path_count 1 -slack_max $port_hold_margin]
      foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_full_name $pin] in [lmap end $ends {get_full_name $end}]} {
          continue
        }
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
        if {$setup > [grade_setting top_pad_setup_room]} {
          lappend ends $pin
        }
      }
    }
    if {![llength $ends]} break
    foreach pin $ends {
      set port [get_ports -quiet [get_full_name $pin]]
      if {$port ne ""} {
        insert_buffer -buffer_cell $pad_cell -net [get_full_name [get_nets -of_objects $port]] \
          -buffer_name hold_pad -net_name hold_pad
      } else {
        insert_buffer -buffer_cell $pad_cell -load_pins [get_full_name $pin] \
          -buffer_name hold_pad -net_name hold_pad
      }
      incr padded
    }
    puts "eco hold pads, round $round: [llength $ends] ends"
  }
  puts "eco hold pads: $padded"
  return $padded
}
pad_hold_ends $hold_margin $port_hold_margin $pad_cell
lassign [eco_cell_changes $cells] added resized removed
puts "eco cells: $added added, $resized resized, $removed removed"

# legal places for the new and resized cells alone
set locked [eco_lock_unchanged $cells]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# incremental route
set cleared [eco_clear_changed_wires $nets]
puts "eco nets: $cleared wires taken out for routing again"
global_route -end_incremental
set drc_report $::env(LEVEL_DIR)/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fillers and decaps of every threshold flavour, as the route stage places them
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

# figures
write_def $extracted/eco_after.def
extract_def $extracted/eco_after.def $extracted/eco_after.spef
read_spef $extracted/eco_after.spef
set_port_budgets 0
set after [report_eco_figures after]

# The incremental route can move a padded scan input back under its margin (a
# result buffer's scan inputs went from +7.6 to -5.7 ps in one layout), so hold is
# padded once more on the routed wires and the new cells routed.
if {[dict get $after fast min] < $hold_margin || [dict get $after slow min] < $hold_margin} {
  remove_fillers
  set cells [eco_cells]
  set nets [eco_nets]
  global_route -start_incremental
  pad_hold_ends $hold_margin $port_hold_margin $pad_cell
  set locked [eco_lock_unchanged $cells]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set cleared [eco_clear_changed_wires $nets]
  puts "eco second round: $cleared wires taken out for routing again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement $fillers
  global_connect
  check_placement -verbose
  write_def $extracted/eco_after.def
  extract_def $extracted/eco_after.def $extracted/eco_after.spef
  read_spef $extracted/eco_after.spef
  set after [report_eco_figures after]
}
report_tns
report_tns -min
report_design_area
report_cell_usage

# The new route can slow a critical net beside the changed ones, which no repair
# sees any more, so a slack that is negative and worse than before fails the stage.
set faults {}
foreach corner {slow fast} {
  foreach side {max min} {
    set was [dict get $before $corner $side]
    set now [dict get $after $corner $side]
    if {$now < 0 && $now < $was} {
      lappend faults "$side slack at $corner from $was to $now ps"
    }
  }
}

# A failed ECO is saved apart, so that eco.odb exists only for a clean one and the
# final files are never written from a failed one.
set slow_drivers [shift_slew_drivers 320]
if {[llength $slow_drivers]} {
  lappend faults "[llength $slow_drivers] cells drive pins over 320 ps slew at SS in shift, such as [lrange $slow_drivers 0 3]"
}
set markers [eco_router_markers $drc_report]
puts "router violations: $markers"
if {$markers > 0} {
  lappend faults "the router left $markers violations, listed in reports/eco_drc.rpt"
}
if {[llength $faults] > 0} {
  write_db $::env(LEVEL_DIR)/eco_failed.odb
  error "ECO failed: [join $faults {; }]"
}
write_db $::env(LEVEL_DIR)/eco.odb
