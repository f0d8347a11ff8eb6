# SRAM clock pins onto the register tree

set sram_advance 40.0
set buffer_delay 60.0
set distance_weight 0.3
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# late arrival of a rising clock edge, at the slow corner
proc rise_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    return {}
  }
  return $late
}

# register latency
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    lappend latencies $arrival
  }
}
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$register_latency - $sram_advance - $buffer_delay}]
puts [format "register clock latency %.1f ps, SRAM buffer input target %.1f ps" $register_latency $target]

# Candidates are the tree's buffer outputs that no clock gate lies ahead of.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc behind_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [behind_gate $net]} continue
  set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} continue
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} continue
  lappend candidates [list $net $arrival {*}[$inst getLocation]]
}
puts "SRAM clocks: [llength $candidates] tree nets to choose from"
if {![llength $candidates]} {
  error "no clock tree nets found for the SRAM clocks"
}

# Each SRAM gets a clock buffer of its own beside its clock pins, because its two clock
# pins load a tree net with 50 fF.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
proc closest_tree_net {x y target} {
  set best {}
  set best_cost Inf
  foreach candidate $::candidates {
    lassign $candidate net arrival driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
    set cost [expr {abs($arrival - $target) + $::distance_weight * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

set index 0
set buffers {}
dict for {inst pins} $macro_pins {
  set box [$inst getBBox]
  set pin_box [[lindex $pins 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best [closest_tree_net $x $y $target]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  # beside the pin edge, outside the keep-out
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set edge [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
  set buffer_x [expr {$edge + $side * round(1.5 * $dbu) - ($side < 0 ? [[$buffer getMaster] getWidth] : 0)}]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $x $y]
  incr index
}
global_connect

# A second choice goes by each buffer's own delay, now that it drives its SRAM.
estimate_parasitics -placement
foreach entry $buffers {
  lassign $entry buffer x y
  set name [$buffer getName]
  set delay [expr {[rise_arrival [get_pins $name/Y]] - [rise_arrival [get_pins $name/A]]}]
  set best [closest_tree_net $x $y [expr {$register_latency - $sram_advance - $delay}]]
  [$buffer findITerm A] connect $best
}
estimate_parasitics -placement
set arrivals [lmap entry $buffers {rise_arrival [get_pins [[lindex $entry 0] getName]/Y]}]
puts [format "SRAM clocks: %.1f to %.1f ps at the SRAMs, registers at %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $register_latency]
puts "SRAM clocks: $index buffers for [llength $macro_clock_pins] pins"
