# SRAM clock pins onto the register tree

set sram_lead 40.0
set distance_weight 0.3
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc rise_arrival {pin_name} {
  set text [with_output_to_variable report_arrival -digits 3 [get_pins $pin_name]]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# register latency
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  set arrival [rise_arrival [get_full_name $pin]]
  if {$arrival ne ""} {
    lappend latencies $arrival
  }
}
set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$register_latency - $sram_lead}]
puts [format "register clock latency %.1f ps, SRAM clock target %.1f ps" $register_latency $target]

# tree nets and their drivers' arrivals
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$driver getMaster] getName]]} continue
    set arrival [rise_arrival "[$driver getName]/[[$iterm getMTerm] getName]"]
    if {$arrival eq ""} continue
    lappend candidates [list $net $arrival {*}[$driver getLocation]]
  }
}
if {![llength $candidates]} {
  error "no clock tree nets found for the SRAM clocks"
}

foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set best {}
  set best_cost Inf
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {[string match ICG* [[[lindex [lmap i [$net getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] getInst] getMaster] getName]]} continue
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax])) / double($dbu)}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax])) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $distance_weight * ($dx + $dy)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  $iterm connect $best
}
puts "SRAM clocks: [llength $macro_clock_pins] pins joined the tree"
