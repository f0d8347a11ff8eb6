# Timing report of one hand-off level, mode and corner on its final files, its port
# slacks, and its stand-alone SDC

source scripts/handoff_load.tcl

set project_sdc $::env(HANDOFF_PROJECT_SDC)
read_mode_constraints $project_sdc

proc ps {value} {
  format %+.1f $value
}

# summary
set lines {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set worst ""
  set tns 0.0
  set failing 0
  set ends 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    incr ends
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    error "no constrained $check endpoint in $level mode $mode corner $corner"
  }
  lappend lines [format "%-6s %9s %10s %8d %8d" $check [ps $worst] [ps $tns] $failing $ends]
}

set report [open $::env(HANDOFF_REPORT) w]
puts $report "Timing of $level, mode $mode, corner $corner (times in ps)"
puts $report "netlist $::env(HANDOFF_NETLIST)"
puts $report "parasitics $::env(HANDOFF_SPEF)"
puts $report "constraints $project_sdc"
puts $report "libraries [join $::env(HANDOFF_LIBS) {, }]"
puts $report ""
puts $report [format "%-6s %9s %10s %8s %8s" check worst TNS failing ends]
puts $report [join $lines \n]
puts $report ""
foreach side {max min} {
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 20 -format end -digits 1}
  puts $report $text
}
foreach side {max min} {
  with_output_to_variable text {report_checks -path_delay $side -format full_clock_expanded -digits 1}
  puts $report $text
}
close $report
puts "handoff timing: $level $mode $corner [join $lines { | }]"

write_port_slacks $::env(HANDOFF_SLACKS)
source scripts/handoff_sdc.tcl
