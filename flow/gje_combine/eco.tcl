# Null-skipping ECO on the routed combining partition

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/extraction.tcl

read_libraries
read_db $::env(ECO_BASE_DIR)/fix.odb
set ::clock_tree_built 1
read_constraints
set_layout_defaults
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $level_dir/reports
set extracted $level_dir/extraction
file mkdir $reports $extracted

# Worst setup and hold at each corner in ps, as a dict by corner and side
proc report_eco_figures {stage} {
  set figures [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set figures $corner $side [expr {round([sta::worst_slack_scene $scene $side] * 1e14) / 100.0}]
    }
    puts [format "eco %s %s: setup %.2f ps, hold %.2f ps" $stage $corner \
      [dict get $figures $corner max] [dict get $figures $corner min]]
  }
  report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::reports/eco_${stage}_setup_slow.rpt
  report_checks -path_delay max -corner fast -group_path_count 5 -format end > $::reports/eco_${stage}_setup_fast.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::reports/eco_${stage}_hold_fast.rpt
  report_checks -path_delay min -corner slow -group_path_count 5 -format end > $::reports/eco_${stage}_hold_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/eco_${stage}_electrical.rpt
  return $figures
}

proc extract_and_read {name} {
  write_def $::extracted/$name.def
  extract_def $::extracted/$name.def $::extracted/$name.spef
  read_spef $::extracted/$name.spef
}

# Object by its name in the netlist. The database keeps the brackets of flat
# names escaped, so both spellings are tried.
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $spelling]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no [string tolower $kind] $name"
}

# One gate of the patch: its inputs on existing nets, its output on a new net that
# takes over the given load pins. It is placed at the middle of those loads, and
# the legalizer moves it to the nearest free site.
proc eco_gate {name master_name pins output loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_find Net $net_name]
  }
  set net [odb::dbNet_create $block $output]
  [$inst findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load load_name pin
    set load_inst [eco_find Inst $load_name]
    set iterm [$load_inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    set box [$load_inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr ::eco_moved_pins
  }
  set count [llength $loads]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  lappend ::eco_gates $inst
}

# Legal places for new cells alone, then a route of the nets whose pins changed.
# Every start cell is locked, resized or not, so none moves.
proc eco_place_and_route {start nets round} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set cleared [eco_clear_changed_wires $nets]
  puts "eco round $round: $cleared wires taken out for routing again"
  global_route -end_incremental
  set drc_report $::reports/eco_drc_$round.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $::max_routing_layer \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M3 -verbose 1
  return [eco_router_markers $drc_report]
}

# timing as routed
extract_and_read eco_before
report_eco_figures before

# patch
remove_fillers
set cells [eco_cells]
set nets [eco_nets]
set ::eco_gates {}
set ::eco_moved_pins 0
# The global route of the changed nets is held to M2 to M4. The detailed router
# still takes long ones up to M6 (the code feeds run on M5 and M6), so the grid
# is compared separately by make eco-grid-check.
set_routing_layers -signal M2-M4
global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco patch: [llength $::eco_gates] gates, $::eco_moved_pins load pins moved to gated nets"

# feed buffers
# The null and code flops drove only their scan neighbour before, and they stand
# away from the operand logic. Each now feeds its gates through a buffer placed
# at the flop, which then drives a short wire instead of some 20 fF.
set feeds [dict create]
foreach inst $::eco_gates {
  foreach pin {A1 A2} {
    set iterm [$inst findITerm $pin]
    dict lappend feeds [[$iterm getNet] getName] $iterm
  }
}
set feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set feed_count 0
set repeater_count 0
set repeater_distance 100
dict for {net_name iterms} $feeds {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "eco: net $net_name has no driver"
  }
  set buffer [odb::dbInst_create $block $feed_master eco_feed_$feed_count]
  set feed_net [odb::dbNet_create $block eco_feed_${feed_count}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed_net
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::eco_gates $buffer

  # The code flops of columns 2 and 3 stand up to 180 um from their slice's gates.
  # Such a wire reached the gates about 40 ps late with a 120 ps slope, so a feed
  # longer than repeater_distance gets a second buffer halfway to its gates.
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  lassign [$driver getLocation] driver_x driver_y
  set loads_x [expr {$sum_x / $count}]
  set loads_y [expr {$sum_y / $count}]
  set distance [expr {abs($loads_x - $driver_x) + abs($loads_y - $driver_y)}]
  if {$distance > $repeater_distance * 1000} {
    set repeater [odb::dbInst_create $block $feed_master eco_repeater_$feed_count]
    set repeater_net [odb::dbNet_create $block eco_repeater_${feed_count}_net]
    [$repeater findITerm A] connect $feed_net
    [$repeater findITerm Y] connect $repeater_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $repeater_net
    }
    $repeater setLocation [expr {($driver_x + $loads_x) / 2}] [expr {($driver_y + $loads_y) / 2}]
    $repeater setPlacementStatus PLACED
    lappend ::eco_gates $repeater
    incr repeater_count
  }
  incr feed_count
}
global_connect
puts "eco feed buffers: $feed_count, repeaters: $repeater_count"
set markers [eco_place_and_route $cells $nets 1]
extract_and_read eco_patched
set figures [report_eco_figures patched]

# size and buffer
# Only the new cells, the nets on their pins, the other cells on those nets and
# the cells on failing paths may change, so every other cell and net is held
# while the repair runs.
# The repair times the new wires by estimate, which read 10 to 22 ps better than
# the extracted route on the gated merge paths, so setup is repaired with a margin.
# Each pass that gives start cells their size back is followed by another, up to
# six. A margin of 30 ps moved cells and ended worse (-8.4 ps at SS).
set setup_margin 20
set hold_margin 3
set failing 0
dict for {corner sides} $figures {
  dict for {side slack} $sides {
    if {$slack < 0} {
      set failing 1
    }
  }
}
if {$failing} {
  set free_cells $::eco_gates
  set free_nets {}
  foreach inst $::eco_gates {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pin [[$iterm getMTerm] getName]
      lappend free_nets $net
      foreach other [$net getITerms] {
        lappend free_cells [$other getInst]
      }
    }
  }
  set free_cells [lsort -unique $free_cells]
  set free_nets [lsort -unique $free_nets]
  set repaired_nets [eco_nets]
  set held_sizes {}
  global_route -start_incremental
  for {set pass 1} {$pass <= 6} {incr pass} {
    # Cells on the failing paths may be sized too, in place only, because the
    # cells on the new nets alone could not bring back the last few ps.
    set margin_ns [expr {$setup_margin * 1e-12}]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin_ns -corner slow] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne ""} {
          lappend free_cells [sta::sta_to_db_inst $inst]
        }
      }
    }
    set free_cells [lsort -unique $free_cells]
    foreach inst [$block getInsts] {
      if {[lsearch -exact -sorted $free_cells $inst] < 0 || [lsearch -exact $held_sizes $inst] >= 0} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && [lsearch -exact -sorted $free_nets $net] < 0} {
        $net setDoNotTouch 1
      }
    }
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    foreach inst [$block getInsts] {
      $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
      $net setDoNotTouch 0
    }

    # A start cell that the repair moved, or grew past its neighbours, gets its
    # place and size back and is held in the next pass.
    set reverted [eco_keep_resized_in_place $cells]
    puts "eco repair pass $pass: [llength $reverted] start cells moved back or given their size back"
    if {[llength $reverted] == 0} break
    lappend held_sizes {*}$reverted
  }
  set markers [eco_place_and_route $cells $repaired_nets 2]
  extract_and_read eco_repaired
  set figures [report_eco_figures repaired]
}

# counts against the base
lassign [eco_cell_changes $cells] added resized removed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    incr moved
    puts "eco moved: $name [[$inst getMaster] getName] from [lindex [dict get $cells $name] 1] to [$inst getLocation]"
  }
}
puts "eco cells: $added added, $moved moved, $resized resized, $removed removed"
puts "eco cells added and moved: [expr {$added + $moved}]"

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
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# A failed ECO is saved apart, so that route.odb exists only for a layout with no
# router marker and no negative slack at either corner.
set faults {}
dict for {corner sides} $figures {
  dict for {side slack} $sides {
    if {$slack < 0} {
      lappend faults "$side slack $slack ps at $corner"
    }
  }
}
puts "router violations: $markers"
if {$markers > 0} {
  lappend faults "the router left $markers violations, listed in reports/eco_drc_*.rpt"
}
if {[llength $faults] > 0} {
  write_db $level_dir/eco_failed.odb
  error "ECO failed: [join $faults {; }]"
}
write_db $level_dir/route.odb
write_def $level_dir/route.def
