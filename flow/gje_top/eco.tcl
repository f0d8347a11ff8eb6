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

# Two steps up each drive ladder, in the same threshold flavour. A hold buffer that
# the repair put into a tree steps up to a plain buffer, by the grade's setting.
proc size_up {instance} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {INVxp67 INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
    {HB1xp67 HB2xp67 BUFx4 BUFx6f}
  }
  set master [get_property [get_cells $instance] ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> base flavour]} {
    return 0
  }
  if {![grade_setting top_size_hold_buffers]} {
    set ladders [lrange $ladders 0 end-1]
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

# Port paths are repaired and padded for hold with 25 ps more outside, because
# flat timing across the levels counts their budgets from the mean clock arrival
# over every register of the engine, which lay up to 24 ps from the top's own mean
# on the strip. The SDC's own budgets are set back before the figures after repair.
set port_setup_keep 25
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
# Hold pads are sized the same way once they are in, because a pad on a port's
# net stands at the driver and drives the port's wire: at 833 ps one on
# scan_out[4] stood in the 9 um channel east of u_combine and gave the port 347 ps.
proc size_shift_slew_drivers {} {
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    set drivers [shift_slew_drivers 300]
    if {![llength $drivers]} break
    set sized 0
    foreach driver $drivers {
      incr sized [size_up $driver]
    }
    puts "eco shift slew, round $round: [llength $drivers] drivers, $sized sized up"
    incr total $sized
    if {!$sized} break
  }
  return $total
}
size_shift_slew_drivers
set_port_budgets $port_setup_keep
# The repair sizes logic, but leaves registers and clock gates as they are. Where
# setup at SS is negative, the flop that starts the path and a clock gate whose
# enable ends it take the SLVT flavour of the same cell, in place: a flop of the
# crossbar matcher took 115 ps from clock to output in LVT, and a clock gate's
# enable needed 94 ps of setup in LVT at SS (a DC gate; ICGx5 needs 40 in SLVT).
# A layout with no negative setup is left as it is.
proc fast_registers_on_failing_paths {} {
  set swapped 0
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
                  -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path slack] >= 0} continue
    set cells {}
    set start [get_property $path startpoint]
    if {[get_property $start is_port] == 0} {
      lappend cells [get_cells -of_objects $start]
    }
    set end [get_property $path endpoint]
    if {[get_property $end is_port] == 0} {
      set cell [get_cells -of_objects $end]
      if {[string match ICG* [get_property $cell ref_name]]} {
        lappend cells $cell
      }
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [get_property $cell ref_name]
      if {[string first / $name] >= 0} continue
      # The DC clock gates, which the tree's sizing picks for their drive, need about
      # 60 to 70 ps of enable setup at SS in SLVT, and ICGx5 about 40.
      if {[regexp {^ICG\w*DC_ASAP7_75t_(R|L|SL)$} $master]} {
        replace_cell $name ICGx5_ASAP7_75t_SL
        incr swapped
        continue
      }
      if {![regexp {^((SDFH|DFFHQN|ICG)\w*)_ASAP7_75t_(R|L)$} $master -> base]} continue
      replace_cell $name ${base}_ASAP7_75t_SL
      incr swapped
    }
  }
  return $swapped
}
# At 4800 the first round runs as in release 1.0, without this step.
if {[grade_setting top_fast_registers]} {
  puts "eco registers to SLVT on failing paths: [fast_registers_on_failing_paths]"
}
repair_timing -setup -skip_pin_swap -skip_cell_moves -few_cells
# The stage extracts as sign-off does. Hold then reads the same in both to 0.1 ps,
# and up to 1.3 ps better here at a port's register, so 3 ps covers what is left.
set hold_margin 3
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# Ends that the repair leaves under the margin (RSZ-0064) get a delay cell in front
# of the pin itself, so that the driver's other loads keep their timing. An end is
# padded only where setup at SS keeps the grade's room (flow/common/grade.tcl).
# Paths from the input ports keep 25 ps, and those to the output ports the grade's
# margin (flow/common/grade.tcl): flat timing across the levels counts their budgets
# from the mean clock arrival over every register of the engine, which lay up to
# 24 ps from the top's own mean on the strip at 833 ps and up to 67 ps at 714 ps. An
# output port gets its delay cell behind the driver of its net.
set pad_cell HB1xp67_ASAP7_75t_R
set port_hold_margin 25
# With the spares of release 1.2 the register that flat timing takes as the mean's
# reference moved. At 833 ps the outputs then missed hold by up to 0.8 ps with the
# grade's margin, so the 4800 grade keeps 15 ps more. At 714 ps the grade's margin
# stays: 10 and 5 ps less left outputs short of setup in flat timing by up to 11 and
# 13 ps, because that reference jumps by up to 25 ps at SS between layouts and
# between revisions (run record of release 1.2). This lies here and not in
# flow/common/grade.tcl, which every stage of every level hashes, so that a change of
# the top's ECO alone does not make the partitions again.
set output_hold_allowance [dict get {4800 15 5600 0} $grade]
# A pad goes onto a port path only where setup keeps the ports' 25 ps after it. At
# 714 ps the rounds after the first padded the output paths with the SDC's own
# budgets, and m_axis_tdata[17] ended 0.9 ps short in the hand-off timing and
# 10.8 ps short in flat timing of the null-skipping revision.
proc pad_hold_ends {hold_margin port_hold_margin pad_cell} {
  set_port_budgets $::port_setup_keep
  set output_hold_margin [expr {[grade_setting top_output_hold_margin] + $::output_hold_allowance}]
  set padded 0
  set cells [dict create]
  set port_pads {}
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach corner {fast slow} {
      set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                   -endpoint_path_count 1 -slack_max $hold_margin]
      lappend paths {*}[find_timing_paths -from [all_inputs] -path_delay min -corner $corner \
                          -group_path_count 2000 -endpoint_path_count 1 -slack_max $port_hold_margin]
      lappend paths {*}[find_timing_paths -to [all_outputs] -path_delay min -corner $corner \
                          -group_path_count 2000 -endpoint_path_count 1 -slack_max $output_hold_margin]
      foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_full_name $pin] in [lmap end $ends {get_full_name $end}]} {
          continue
        }
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
        if {$setup > [grade_setting top_pad_setup_room]} {
          lappend ends $pin
          dict set cells [get_full_name $pin] $pad_cell
        } elseif {$setup > [grade_setting top_small_pad_setup_room]} {
          # a buffer of about half the delay where a whole pad would not fit
          lappend ends $pin
          dict set cells [get_full_name $pin] BUFx2_ASAP7_75t_R
        } elseif {[grade_setting top_pad_at_port]} {
          # An end without setup room whose hold path starts at an input port gets
          # the pad on that port's net instead, where the port's own paths keep the
          # room: the lane presence bits, an AND of eight tkeep bits each, miss hold
          # from one bit and setup from another.
          set start [get_property $path startpoint]
          if {[get_property $start is_port] && [get_full_name $start] ne "clk"} {
            set port_setup [get_property [lindex [find_timing_paths -from $start -path_delay max -corner slow] 0] slack]
            if {$port_setup > [grade_setting top_pad_setup_room] && [get_property $path slack] < 0} {
              set port_name [get_full_name $start]
              if {![dict exists $cells port:$port_name]} {
                dict set cells port:$port_name 1
                lappend port_pads $port_name
              }
            }
          }
        }
      }
    }
    foreach port_name $port_pads {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [get_ports $port_name]]] \
        -buffer_name hold_pad -net_name hold_pad
      incr padded
    }
    if {[llength $port_pads]} {
      puts "eco hold pads at input ports, round $round: [llength $port_pads]"
    }
    set port_pads {}
    if {![llength $ends]} break
    foreach pin $ends {
      set cell [dict get $cells [get_full_name $pin]]
      set port [get_ports -quiet [get_full_name $pin]]
      if {$port ne ""} {
        insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $port]] \
          -buffer_name hold_pad -net_name hold_pad
      } else {
        insert_buffer -buffer_cell $cell -load_pins [get_full_name $pin] \
          -buffer_name hold_pad -net_name hold_pad
      }
      incr padded
    }
    puts "eco hold pads, round $round: [llength $ends] ends"
  }
  puts "eco hold pads: $padded"
  set_port_budgets 0
  return $padded
}
pad_hold_ends $hold_margin $port_hold_margin $pad_cell
# Shift mode times scan_en, whose hold ends are padded with the shift-mode
# constraints read alone (flow/common/eco.tcl). They are input port paths, so they
# keep the ports' margin: with 3 ps one missed by 1.6 ps at SS in flat timing, whose
# reference register lies elsewhere. The function-mode constraints and the port
# budgets of the repair then come back.
set ::SIGNOFF_MODE shift
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
pad_scan_enable_hold $port_hold_margin
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
size_shift_slew_drivers
set_port_budgets $port_setup_keep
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
proc hold_round {label} {
  global hold_margin port_hold_margin pad_cell drc_report fillers extracted
  remove_fillers
  set cells [eco_cells]
  set nets [eco_nets]
  global_route -start_incremental
  pad_hold_ends $hold_margin $port_hold_margin $pad_cell
  size_shift_slew_drivers
  set locked [eco_lock_unchanged $cells]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set cleared [eco_clear_changed_wires $nets]
  puts "eco $label: $cleared wires taken out for routing again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement $fillers
  global_connect
  check_placement -verbose
  write_def $extracted/eco_after.def
  extract_def $extracted/eco_after.def $extracted/eco_after.spef
  read_spef $extracted/eco_after.spef
  return [report_eco_figures after]
}
if {[dict get $after fast min] < $hold_margin || [dict get $after slow min] < $hold_margin} {
  set after [hold_round "second round"]
}

# Setup rounds on the routed wires, while setup at SS is negative: the registers on
# the failing paths take the SLVT flavour or, once SLVT, the next size, the repair
# sizes the logic with the port budgets of the first round, and hold is padded
# again. A layout with no negative setup after the first round has none.
proc size_up_register {name} {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(SDFH|DFFHQN)x(\d)_ASAP7_75t_SL$} $master -> base size]} {
    return 0
  }
  set next [dict get {1 2 2 3 3 4 4 4} $size]
  if {$next == $size || [get_lib_cells -quiet */${base}x${next}_ASAP7_75t_SL] eq ""} {
    return 0
  }
  replace_cell $name ${base}x${next}_ASAP7_75t_SL
  return 1
}
# A clock gate whose enable misses setup, most often one fed from a port, stands
# high in the tree, some 200 ps ahead of the flops that it gates, and needs up to
# 94 ps of setup at SS. Where the paths that start at its flops keep enough setup,
# its clock takes one buffer (useful skew): the enable gains the buffer's delay,
# and so do the gated flops' inputs, while the paths from them lose it.
proc gated_flops {icg} {
  set flops {}
  set nets [list [[[ord::get_db_block] findInst $icg] findITerm GCLK]]
  set nets [list [[lindex $nets 0] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [$inst getName]
      }
    }
  }
  return $flops
}
proc lag_failing_clock_gates {} {
  set lagged 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set end [get_property $path endpoint]
    if {$slack >= 0 || [get_property $end is_port]} continue
    set cell [get_cells -of_objects $end]
    if {![string match ICG* [get_property $cell ref_name]]} continue
    set icg [get_full_name $cell]
    set flops [gated_flops $icg]
    if {![llength $flops]} continue
    set from [find_timing_paths -from [get_cells $flops] -path_delay max -corner slow]
    set room [expr {[llength $from] ? [get_property [lindex $from 0] slack] : 1e9}]
    # the buffer's delay at SS is about 25 ps; the paths from the flops keep 15 more
    if {$room < 40.0} {
      puts "eco clock gate $icg: enable [format %.1f $slack] ps, paths from its flops keep [format %.1f $room] ps, left as it is"
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $icg/CLK \
      -buffer_name clock_lag -net_name clock_lag
    puts "eco clock gate $icg: enable [format %.1f $slack] ps, one clock buffer ahead of it ([llength $flops] flops keep [format %.1f $room] ps)"
    incr lagged
  }
  return $lagged
}

for {set round 1} {$round <= 3 && [dict get $after slow max] < 0} {incr round} {
  remove_fillers
  set cells [eco_cells]
  set nets [eco_nets]
  global_route -start_incremental
  set_port_budgets $port_setup_keep
  set upsized 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path slack] >= 0} continue
    set start [get_property $path startpoint]
    if {[get_property $start is_port] == 0} {
      set name [get_full_name [get_cells -of_objects $start]]
      if {[string first / $name] < 0} {
        incr upsized [size_up_register $name]
      }
    }
  }
  set swapped [fast_registers_on_failing_paths]
  set lagged [lag_failing_clock_gates]
  repair_timing -setup -skip_pin_swap -skip_cell_moves
  set_port_budgets 0
  pad_hold_ends $hold_margin $port_hold_margin $pad_cell
  size_shift_slew_drivers
  lassign [eco_cell_changes $cells] added resized removed
  puts "eco setup round $round: $swapped registers to SLVT, $upsized sized up, $lagged clock gates lagged, $added cells added, $resized resized"
  set locked [eco_lock_unchanged $cells]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set cleared [eco_clear_changed_wires $nets]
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

# The setup rounds pad hold only for the ends that they see; what their routes
# leave under the margin gets one more round of pads.
if {$round > 1 && ([dict get $after fast min] < $hold_margin || [dict get $after slow min] < $hold_margin)} {
  set after [hold_round "hold round after the setup rounds"]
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
