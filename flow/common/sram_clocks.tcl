# SRAM clock pins onto the register tree

# Routed and extracted, the leads come out 4 to 13 ps shorter than on the placement
# estimate that this script times with, so the aim is 7 ps further ahead.
set sram_lead 40.0
set estimate_gap 7.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# late arrival of a rising clock edge, at the slow corner
proc rise_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    return {}
  }
  return $late
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc distance {location_a location_b} {
  lassign $location_a ax ay
  lassign $location_b bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

# Candidates are the tree's buffer outputs that no clock gate lies ahead of. Inverters
# are left out, because their rising output belongs to the falling edge.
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
  if {![string match BUF* [[$inst getMaster] getName]] || [behind_gate $net]} continue
  set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
  if {$pin eq "" || [rise_arrival $pin] eq ""} continue
  lappend candidates [list $net $pin [$inst getLocation]]
}
puts "SRAM clocks: [llength $candidates] tree nets to choose from"
if {![llength $candidates]} {
  error "no clock tree nets found for the SRAM clocks"
}

# registers that feed each SRAM
# These are the registers in the fan-in of its address, data and enable pins. The
# SRAMs themselves do not count (a read that is written back).
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set macro_names [lmap inst [dict keys $macro_pins] {get_full_name [get_cells [$inst getName]]}]
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
    dict set register_clocks [get_full_name $pin] $pin
  }
}

set feeding {}
dict for {inst pins} $macro_pins {
  set clock_names [lmap iterm $pins {[$iterm getMTerm] getName}]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $clock_names} {
      lappend inputs $pin
    }
  }
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $register_clocks $name]} {
      lappend registers [dict get $register_clocks $name]
    }
  }
  if {![llength $registers]} {
    error "no register feeds [$inst getName]"
  }
  dict set feeding $inst $registers
}

proc register_mean {} {
  mean [lmap pin [dict values $::register_clocks] {rise_arrival $pin}]
}
set tree_mean [register_mean]

# Each SRAM gets two clock buffers of its own. A strong one beside its clock pins
# drives their 50 fF, which at the end of a long wire would cost far more. A small one
# beside the driver of its tap drives the wire between them, so that the tap and the
# levels above it see one small input and no long wire. A choice for one SRAM then
# barely moves the registers and the other SRAMs.
proc place_beside_pins {inst buffer} {
  set box [$inst getBBox]
  set pin_box [[lindex [dict get $::macro_pins $inst] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # beside the pin edge, outside the keep-out
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set edge [expr {$side > 0 ? [$box xMax] : [$box xMin]}]
  set x [expr {$edge + $side * round(1.5 * $::dbu) - ($side < 0 ? [[$buffer getMaster] getWidth] : 0)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set buffers {}
set tap_buffers {}
set index 0
dict for {inst pins} $macro_pins {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] "sram_clock_buffer_$index"]
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  place_beside_pins $inst $buffer

  set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] "sram_clock_tap_buffer_$index"]
  set tap_net [odb::dbNet_create $block "sram_clock_tap_$index"]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net

  dict set buffers $inst $buffer
  dict set tap_buffers $inst $tap_buffer
  incr index
}
global_connect

# tap and buffer choice
# The levels of the tree lie about 40 ps apart, so a tap alone can miss the target by
# half of that. Each SRAM therefore chooses a tap together with the strengths of its
# two buffers. The SRAMs are settled one at a time on fresh arrivals, in three sweeps:
# each tries the choices that its measured delays foretell best, keeps the one that
# came closest, and stops once within the tolerance.
set tap_masters {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set buffer_masters {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# lengths in um, times in ps
set reach 60.0
set nearest_taps 6
set wire_delay_per_um 0.3
set distance_weight_per_um 0.05
set tolerance 2.0
set tries 8
set fastest_pair 60.0

proc sram_arrival {inst} {
  mean [lmap iterm [dict get $::macro_pins $inst] {
    rise_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }]
}

# lead on the mean of the feeding registers, and on the earliest of them
proc sram_leads {inst} {
  set arrivals [lmap pin [dict get $::feeding $inst] {rise_arrival $pin}]
  set arrival [sram_arrival $inst]
  list [expr {[mean $arrivals] - $arrival}] [expr {[tcl::mathfunc::min {*}$arrivals] - $arrival}]
}

# Where one feeding register is far earlier than the rest, the SRAM aims further ahead,
# so that it is behind none of them.
set earliest_margin 5.0
proc lead_error {inst} {
  lassign [sram_leads $inst] lead earliest_lead
  expr {min($lead - $::sram_lead - $::estimate_gap, $earliest_lead - $::earliest_margin)}
}

# A choice is {tap strengths}, with a tap as {net driver_pin location} and the
# strengths of the buffers at the tap and at the pins.
proc connect_choice {inst choice} {
  lassign $choice tap strengths
  lassign $tap net - location
  lassign $strengths tap_master master
  set buffer [dict get $::buffers $inst]
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    place_beside_pins $inst $buffer
  }
  set tap_buffer [dict get $::tap_buffers $inst]
  if {[[$tap_buffer getMaster] getName] ne $tap_master} {
    $tap_buffer swapMaster [[ord::get_db] findMaster $tap_master]
  }
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $tap_buffer setLocation {*}$location
  $tap_buffer setPlacementStatus PLACED
}

proc tap_length {inst tap} {
  distance [lindex $tap 2] [[dict get $::buffers $inst] getLocation]
}

# delay from the tap's driver to the SRAM, and the wire length with it
proc measure_choice {inst choice} {
  lassign $choice tap strengths
  dict set ::delays $inst $strengths [list [expr {[sram_arrival $inst] - [rise_arrival [lindex $tap 1]]}] [tap_length $inst $tap]]
}

# Taps are the candidates early enough for the two buffers, within reach or else the
# nearest few. The foretold arrival of a choice is its tap's arrival, the delay that
# its strengths showed and the difference in wire length.
proc foretold_choice {inst aim tried} {
  set near {}
  foreach tap $::candidates {
    if {[rise_arrival [lindex $tap 1]] < $aim - $::fastest_pair} {
      lappend near [list [tap_length $inst $tap] $tap]
    }
  }
  set best {}
  set best_cost Inf
  set count 0
  foreach entry [lsort -real -index 0 $near] {
    lassign $entry length tap
    if {$length > $::reach && $count >= $::nearest_taps} break
    incr count
    foreach strengths $::strength_pairs {
      set choice [list $tap $strengths]
      if {$choice in $tried} continue
      lassign [dict get $::delays $inst $strengths] delay measured_length
      set expected [expr {[rise_arrival [lindex $tap 1]] + $delay + $::wire_delay_per_um * ($length - $measured_length)}]
      set cost [expr {abs($expected - $aim) + $::distance_weight_per_um * $length}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $choice
      }
    }
  }
  return $best
}

# delay of each pair of strengths, from the nearest tap
set strength_pairs {}
foreach tap_master $tap_masters {
  foreach master $buffer_masters {
    lappend strength_pairs [list $tap_master $master]
  }
}
set delays {}
set choices {}
foreach strengths $strength_pairs {
  dict for {inst buffer} $buffers {
    set nearest [lindex [lsort -real -index 0 [lmap tap $candidates {list [tap_length $inst $tap] $tap}]] 0 1]
    dict set choices $inst [list $nearest $strengths]
    connect_choice $inst [dict get $choices $inst]
  }
  estimate_parasitics -placement
  dict for {inst choice} $choices {
    measure_choice $inst $choice
  }
}

# first choices, all at once
dict for {inst buffer} $buffers {
  set arrivals [lmap pin [dict get $feeding $inst] {rise_arrival $pin}]
  set aim [expr {min([mean $arrivals] - $sram_lead - $estimate_gap, [tcl::mathfunc::min {*}$arrivals] - $earliest_margin)}]
  set choice [foretold_choice $inst $aim {}]
  if {$choice eq ""} {
    error "no clock tap found for [$inst getName]"
  }
  connect_choice $inst $choice
  dict set choices $inst $choice
}
estimate_parasitics -placement

# one SRAM at a time
proc settle {inst} {
  set best [dict get $::choices $inst]
  set best_error [lead_error $inst]
  set error $best_error
  set tried [list $best]
  for {set try 0} {$try < $::tries && abs($best_error) > $::tolerance} {incr try} {
    set choice [foretold_choice $inst [expr {[sram_arrival $inst] + $error}] $tried]
    if {$choice eq ""} break
    connect_choice $inst $choice
    estimate_parasitics -placement
    lappend tried $choice
    measure_choice $inst $choice
    set error [lead_error $inst]
    if {abs($error) < abs($best_error)} {
      set best $choice
      set best_error $error
    }
  }
  if {[lindex $tried end] ne $best} {
    connect_choice $inst $best
    estimate_parasitics -placement
  }
  dict set ::choices $inst $best
  return [expr {[llength $tried] - 1}]
}

for {set sweep 1} {$sweep <= 3} {incr sweep} {
  set count 0
  dict for {inst buffer} $buffers {
    incr count [settle $inst]
  }
  set errors [lmap inst [dict keys $buffers] {lead_error $inst}]
  puts [format "SRAM clocks, sweep %d: %d tries, %.1f to %.1f ps from the aim" $sweep $count \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}

# result by SRAM
set leads {}
set earliest_leads {}
set masters {}
dict for {inst buffer} $buffers {
  lassign [sram_leads $inst] lead earliest_lead
  lappend leads $lead
  lappend earliest_leads $earliest_lead
  set tap_buffer [dict get $tap_buffers $inst]
  dict incr masters [[$buffer getMaster] getName]
  dict incr masters [[$tap_buffer getMaster] getName]
  puts [format "SRAM clock %-60s %6.1f ps, %4d feeding registers, lead %5.1f ps on their mean and %5.1f ps on the earliest, from %s by %s and %s" \
    [$inst getName] [sram_arrival $inst] [llength [dict get $feeding $inst]] $lead $earliest_lead \
    [[[$tap_buffer findITerm A] getNet] getName] [[$tap_buffer getMaster] getName] [[$buffer getMaster] getName]]
}
puts [format "SRAM clocks: %d buffers for %d pins (%s)" \
  [expr {2 * [dict size $buffers]}] [llength $macro_clock_pins] \
  [join [lmap {name count} [lsort -stride 2 $masters] {string cat "$count $name"}] ", "]]
puts [format "SRAM clocks: leads %.1f to %.1f ps on the mean of the feeding registers, at least %.1f ps on the earliest" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::min {*}$earliest_leads]]
puts [format "SRAM clocks: registers' mean %.1f ps, %.1f ps before the SRAM buffers joined the tree" [register_mean] $tree_mean]
