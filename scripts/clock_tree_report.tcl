# Clock arrivals at the registers, SRAMs and partition pins of one level, one corner a session

source scripts/load_routed.tcl

set out $build/$level/clock
file mkdir $out

# Limits in ps, optional. Without one a figure is reported and not judged.
set limits {}
foreach {variable name} {CLOCK_SKEW_LIMIT skew CLOCK_INSERTION_LIMIT insertion SRAM_LEAD_LIMIT sram_lead} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {![string is double -strict $::env($variable)]} {
      error "$variable is not a number: $::env($variable)"
    }
    dict set limits $name $::env($variable)
  }
}

# An arrival is the middle of the early and the late one, as the port budgets in
# the constraints take it, counted from the clock edge at the clk port. A pin that
# no clock reaches reads as empty or as an infinite time.
set missing {}
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    dict set ::missing [get_full_name $pin] 1
    return ""
  }
  expr {($early + $late) / 2.0}
}

# {count min mean max skew} of the pins that have an arrival
proc spread {pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {$times eq ""} {
    return {0 0 0 0 0}
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]
}

proc spread_line {label figures} {
  lassign $figures count least mean most skew
  format "%-34s %7d %8.1f %8.1f %8.1f %8.1f" $label $count $least $mean $most $skew
}

# The level that owns a pin is its partition copy, or the level itself.
proc owner_of {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $::partitions $first]} {
    return $first
  }
  return $::level
}

# register and SRAM clock pins by owner
set sram_cells [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *]
set sram_names {}
foreach cell $sram_cells {
  dict set sram_names [get_full_name $cell] 1
}
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![dict exists $sram_names [get_full_name [get_cells -of_objects $pin]]]} {
    dict lappend registers [owner_of $pin] $pin
  }
}
set sram_pins {}
foreach cell $sram_cells {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    dict lappend sram_pins [owner_of $pin] $pin
  }
}
set latches [all_registers -clock_pins -level_sensitive]
if {![dict exists $registers $level]} {
  error "no register clock pin found in $level"
}

set lines {}
set result {}
lappend lines [format "%-34s %7s %8s %8s %8s %8s" group pins min mean max skew]

# the level's own registers
set own [spread [dict get $registers $level]]
lappend lines [spread_line "$level registers" $own]
lassign $own own_count own_min own_mean own_max own_skew
lappend result [format "%d registers %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
  $own_count $own_min $own_max $own_mean $own_skew]
if {[dict exists $sram_pins $level]} {
  lappend lines [spread_line "$level SRAM clock pins" [spread [dict get $sram_pins $level]]]
}
if {$latches ne ""} {
  lappend lines [spread_line "$level lock-up latches" [spread $latches]]
}

# port registers of the top
# scan_en reaches every scan flop and clock gate, and clk is the clock itself, so
# neither marks a port register.
if {$partitions ne ""} {
  set clock_pin_of {}
  foreach pin [dict get $registers $level] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set port_registers {}
  set inputs [get_ports -filter "direction == input" *]
  set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(clk|scan_en)$}]
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    set cell [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $clock_pin_of $cell]} {
      dict set port_registers $cell [dict get $clock_pin_of $cell]
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set cell [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $clock_pin_of $cell]} {
      dict set port_registers $cell [dict get $clock_pin_of $cell]
    }
  }
  if {$port_registers eq ""} {
    error "no port register found in $level"
  }
  set ports [spread [dict values $port_registers]]
  lappend lines [spread_line "$level port registers" $ports]
  lassign $ports port_count port_min port_mean port_max port_skew
  lappend result [format "%d port registers %.1f to %.1f ps" $port_count $port_min $port_max]
}

# partitions
# The top is read flat, so the partitions' registers are timed through the top's
# tree and compared with the top's own.
set partition_lines {}
if {$partitions ne ""} {
  lappend partition_lines [format "%-12s %10s %10s %10s %10s %10s" partition "clk pin" "registers" "skew" "inside" "from top"]
  set every {}
  foreach instance [dict keys $partitions] {
    set clock_pin [get_pins -quiet $instance/clk]
    if {$clock_pin eq ""} {
      error "$instance has no clk pin"
    }
    set pin_time [arrival $clock_pin]
    if {![dict exists $registers $instance]} {
      error "no register clock pin found in $instance"
    }
    set figures [spread [dict get $registers $instance]]
    lappend lines [spread_line "$instance registers" $figures]
    if {[dict exists $sram_pins $instance]} {
      lappend lines [spread_line "$instance SRAM clock pins" [spread [dict get $sram_pins $instance]]]
    }
    if {$pin_time eq ""} {
      continue
    }
    lassign $figures count least mean most skew
    lappend partition_lines [format "%-12s %10.1f %10.1f %10.1f %+10.1f %+10.1f" \
      $instance $pin_time $mean $skew [expr {$mean - $pin_time}] [expr {$mean - $own_mean}]]
    lappend every [format "%s %+.1f" $instance [expr {$mean - $own_mean}]]
  }
  set all_registers [concat {*}[dict values $registers]]
  lassign [spread $all_registers] all_count all_min all_mean all_max all_skew
  lappend result "partitions' registers from the top's mean: [join $every {, }]"
}

# SRAM clock pins against the flip-flops that feed them
# An SRAM's arrival is the mean of its clock pins, which share one net. A feeding
# flip-flop is any flip-flop that starts a path to one of its other inputs; the
# SRAMs themselves (a read that is written back) do not count.
set sram_lines {}
set leads {}
set earliest_leads {}
if {$partitions eq ""} {
  set flop_names {}
  foreach pin [dict get $registers $level] {
    dict set flop_names [get_full_name $pin] 1
  }
  lappend sram_lines [format "%-62s %8s %6s %10s %10s" SRAM arrival flops "lead mean" "lead least"]
  foreach cell $sram_cells {
    lassign [spread [get_pins -of_objects $cell -filter "is_clock"]] clock_count - clock_time
    if {$clock_count == 0} {
      lappend sram_lines [format "%-62s %8s" [get_full_name $cell] "no clock"]
      continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
    set feeding {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[dict exists $flop_names [get_full_name $pin]]} {
        lappend feeding $pin
      }
    }
    if {$feeding eq ""} {
      error "no flip-flop feeds [get_full_name $cell]"
    }
    lassign [spread $feeding] count least mean
    set lead [expr {$mean - $clock_time}]
    set earliest_lead [expr {$least - $clock_time}]
    lappend leads $lead
    lappend earliest_leads $earliest_lead
    lappend sram_lines [format "%-62s %8.1f %6d %+10.1f %+10.1f" \
      [get_full_name $cell] $clock_time $count $lead $earliest_lead]
  }
  if {$leads ne ""} {
    set leads [lsort -real $leads]
    set earliest_leads [lsort -real $earliest_leads]
    lappend result [format "SRAMs lead their flops by %.1f to %.1f ps (mean), least %.1f ps (earliest flop)" \
      [lindex $leads 0] [lindex $leads end] [lindex $earliest_leads 0]]
  }
}

# judgement
set failures {}
if {$missing ne ""} {
  lappend failures "[dict size $missing] clock pins without an arrival, first [lindex [dict keys $missing] 0]"
}
if {[dict exists $limits skew] && $own_skew > [dict get $limits skew]} {
  lappend failures [format "skew %.1f ps over %s ps" $own_skew [dict get $limits skew]]
}
if {[dict exists $limits insertion] && $own_max > [dict get $limits insertion]} {
  lappend failures [format "insertion delay %.1f ps over %s ps" $own_max [dict get $limits insertion]]
}
if {[dict exists $limits sram_lead] && $earliest_leads ne ""
    && [lindex $earliest_leads 0] < [dict get $limits sram_lead]} {
  lappend failures [format "SRAM lead %.1f ps under %s ps" [lindex $earliest_leads 0] [dict get $limits sram_lead]]
}
if {$failures eq ""} {
  set verdict PASS
  if {$limits eq ""} {
    set verdict "PASS (no limit given)"
  }
} else {
  set verdict "FAIL: [join $failures {; }]"
}
set line "clock $level $corner: [join $result {; }]; $verdict"

# report
set report [open $out/$corner.rpt w]
puts $report "Clock arrivals of $level, mode $mode, corner $corner (times in ps from the clk port)"
puts $report ""
puts $report "Parasitics"
foreach note $load_notes {
  puts $report "  $note"
}
puts $report ""
puts $report "Limits: [expr {$limits eq "" ? "none given" : $limits}]"
puts $report ""
foreach text $lines {
  puts $report $text
}
if {$partition_lines ne ""} {
  puts $report ""
  puts $report "Partitions in the flat tree (inside: registers' mean from the clk pin; from top: from the mean of $level's registers)"
  foreach text $partition_lines {
    puts $report $text
  }
  puts $report ""
  puts $report [format "Mean of the registers of every level: %.1f (%s alone: %.1f). Read flat, the port budgets count from the former." \
    $all_mean $level $own_mean]
}
if {$sram_lines ne ""} {
  puts $report ""
  puts $report "SRAM clock pins against the flip-flops that feed them (lead: flops' arrival less the SRAM's)"
  foreach text $sram_lines {
    puts $report $text
  }
}
if {$missing ne ""} {
  puts $report ""
  puts $report "Clock pins without an arrival"
  foreach name [dict keys $missing] {
    puts $report "  $name"
  }
}
puts $report ""
puts $report $line
close $report

set summary [open $out/$corner.txt w]
puts $summary $line
close $summary
puts $line
if {$failures ne ""} {
  exit 1
}
