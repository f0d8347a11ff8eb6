# Null-skipping ECO on the routed combining partition, in metal only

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

# One gate of the patch, laid on the spare that stands for it beside its select
# (flow/gje_combine/nullskip_spares.tcl): its inputs leave their tie for the
# patch's nets, and its output takes over the given load pins on a new net.
proc eco_gate {name master_name pins output loads} {
  set block [ord::get_db_block]
  if {![regsub {^eco_skip_} $name spare_nullskip_ spare_name]} {
    error "eco: gate $name has no spare"
  }
  set spare [eco_find Inst $spare_name]
  regsub {_ASAP7_75t_.*$} $master_name {} function
  if {![string match ${function}_ASAP7_75t_* [[$spare getMaster] getName]]} {
    error "eco: spare $spare_name is [[$spare getMaster] getName], not a $function"
  }
  eco_spare_connect $spare $pins
  set net [odb::dbNet_create $block $output]
  [$spare findITerm Y] connect $net
  foreach load $loads {
    lassign $load load_name pin
    eco_move_pin [[eco_find Inst $load_name] findITerm $pin] $net
  }
  $spare setDoNotTouch 1
  lappend ::eco_used $spare
}

# Inputs of a spare from its tie to the given nets; the spare and its tie net are
# dont_touch, which is lifted for the change and set again by the caller.
proc eco_spare_connect {spare pins} {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
    }
  }
  dict for {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect [eco_find Net $net_name]
  }
}

proc eco_move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  incr ::eco_moved_pins
}

# timing as routed
extract_and_read eco_before
report_eco_figures before

# patch on the spares
# Nothing is added, moved, removed or resized, and the fill stays: only the changed
# nets lose their wires and are routed again.
set cells [eco_cells]
set nets [eco_nets]
set ::eco_used {}
set ::eco_moved_pins 0
global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco patch: [llength $::eco_used] gates on spares, $::eco_moved_pins load pins moved to gated nets"

# Each slice's null flop feeds twelve gates across four columns, through the spare
# buffer beside it.
set feeds 0
foreach feed [$block getInsts] {
  if {![regexp {^spare_nullskip_(u_slice\d+)_feed$} [$feed getName] -> slice]} continue
  set null_net [[eco_find Inst "$slice.s1_null\$_DFF_P_"] findITerm QN]
  set null_net [$null_net getNet]
  set gate_pins {}
  foreach iterm [$null_net getITerms] {
    if {[lsearch -exact $::eco_used [$iterm getInst]] >= 0} {
      lappend gate_pins $iterm
    }
  }
  if {[llength $gate_pins] == 0} {
    error "eco: no gate of $slice reads its null flop"
  }
  eco_spare_connect $feed [list A [$null_net getName]]
  set feed_net [odb::dbNet_create $block "eco_feed_${slice}_net"]
  [$feed findITerm Y] connect $feed_net
  foreach iterm $gate_pins {
    eco_move_pin $iterm $feed_net
  }
  $feed setDoNotTouch 1
  lappend ::eco_used $feed
  incr feeds
}
puts "eco feed buffers on spares: $feeds"

set cleared [eco_clear_changed_wires $nets]
set new_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
    incr new_nets
  }
}
puts "eco nets routed again: $cleared changed and $new_nets new"
global_route -end_incremental
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $::max_routing_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M3 -verbose 1
set markers [eco_router_markers $drc_report]
extract_and_read eco_patched
set figures [report_eco_figures patched]

# counts against the base
lassign [eco_cell_changes $cells] added resized removed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lrange [dict get $cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco moved: $name [[$inst getMaster] getName] from [lindex [dict get $cells $name] 1] to [$inst getLocation]"
  }
}
puts "eco cells: $added added, $moved moved, $resized resized, $removed removed"
puts "eco spares used: [llength $::eco_used]"
set report [open $reports/eco_spares.rpt w]
foreach inst $::eco_used {
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report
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
  lappend faults "the router left $markers violations, listed in reports/eco_drc.rpt"
}
if {$added + $moved + $resized + $removed > 0} {
  lappend faults "the change is not in metal only: $added added, $moved moved, $resized resized, $removed removed"
}
if {[llength $faults] > 0} {
  write_db $level_dir/eco_failed.odb
  error "ECO failed: [join $faults {; }]"
}
write_db $level_dir/route.odb
write_def $level_dir/route.def
