# Flat timing of the engine across its levels, one mode and corner a session

source scripts/load_routed.tcl

set out $build/flat
if {[info exists ::env(FLAT_OUT)] && $::env(FLAT_OUT) ne ""} {
  set out $::env(FLAT_OUT)
}
file mkdir $out
set name ${mode}_$corner

# The level of a pin is its partition copy, or the level itself.
proc level_of {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $::partitions $first]} {
    return $first
  }
  return $::level
}

# Lock-up latches borrow time and show zero setup slack, so their ends are kept
# apart from the flip-flops' in the table by level.
set latch_cells {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latch_cells [get_full_name $cell] 1
}

proc ps {value} {
  format %+.1f $value
}

# worst path of every endpoint, by the levels it starts and ends in
set summary {}
set pair_lines {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set worst ""
  set tns 0.0
  set failing 0
  set pairs {}
  set flop_worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    set pair "[level_of [get_property $path startpoint]] -> [level_of $endpoint]"
    if {[dict exists $latch_cells [get_full_name [get_cells -quiet -of_objects $endpoint]]]} {
      append pair " (latch)"
    } elseif {$flop_worst eq "" || $slack < $flop_worst} {
      set flop_worst $slack
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    if {![dict exists $pairs $pair] || $slack < [dict get $pairs $pair worst]} {
      dict set pairs $pair worst $slack
    }
    dict set pairs $pair count [expr {[dict exists $pairs $pair count] ? [dict get $pairs $pair count] + 1 : 1}]
  }
  if {$worst eq ""} {
    error "no constrained $check endpoint in mode $mode"
  }
  if {$flop_worst eq ""} {
    error "no $check endpoint at a flip-flop or port in mode $mode"
  }
  dict set summary $check [list $worst $tns $failing]
  dict set flop_summary $check $flop_worst
  foreach pair [lsort [dict keys $pairs]] {
    lappend pair_lines [format "%-6s %-36s %8d %10s" $check $pair \
      [dict get $pairs $pair count] [ps [dict get $pairs $pair worst]]]
  }
}

# scan_en is timed in shift mode, into every scan flop's SE pin and every clock
# gate's test enable, so it must start constrained setup and hold paths there.
set scan_enable_note ""
if {$mode eq "shift"} {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set worst ""
    set ends 0
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side \
                    -group_path_count 10000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      incr ends
    }
    if {$worst eq ""} {
      error "no constrained $check path from scan_en in mode $mode"
    }
    append scan_enable_note [format "  scan_en %s %s ps (%d ends)" $check [ps $worst] $ends]
  }
}

# Negative slack fails unless signoff/pending lists a flat_timing row: flat_timing
# for either grade, flat_timing_5600 for the DDR5-5600 grade alone.
set grade 4800
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^(flat_timing(_\d+)?)(\s|:|$)} $line -> key suffix] &&
        ($suffix eq "" || $suffix eq "_$grade")} {
      lappend pending $key
    }
  }
  close $file
}

# verdict
lassign [dict get $summary setup] setup_worst setup_tns setup_failing
lassign [dict get $summary hold] hold_worst hold_tns hold_failing
set verdict PASS
if {$setup_failing + $hold_failing > 0} {
  set verdict [expr {$pending eq "" ? "FAIL" : "OPEN (pending [join $pending ,])"}]
}
set line [format "flat %-5s %-4s setup %s ps (%s without latches, TNS %s, %d ends)  hold %s ps (TNS %s, %d ends)%s  %s" \
  $mode $corner [ps $setup_worst] [ps [dict get $flop_summary setup]] [ps $setup_tns] $setup_failing \
  [ps $hold_worst] [ps $hold_tns] $hold_failing $scan_enable_note $verdict]

# report
set report [open $out/$name.rpt w]
puts $report "Flat timing of $level, mode $mode, corner $corner (times in ps)"
puts $report ""
puts $report "Parasitics"
foreach note $load_notes {
  puts $report "  $note"
}
puts $report ""
puts $report [format "%-6s %8s %10s %10s" check worst TNS failing]
foreach check {setup hold} {
  lassign [dict get $summary $check] worst tns failing
  puts $report [format "%-6s %8s %10s %10d" $check [ps $worst] [ps $tns] $failing]
}
puts $report ""
puts $report "Worst slack by start and end level"
puts $report [format "%-6s %-36s %8s %10s" check "levels" endpoints worst]
foreach pair_line $pair_lines {
  puts $report $pair_line
}
puts $report ""
with_output_to_variable text {report_checks -path_delay max -group_path_count 10 -format end -digits 1}
puts $report $text
with_output_to_variable text {report_checks -path_delay min -group_path_count 10 -format end -digits 1}
puts $report $text
with_output_to_variable text {report_checks -path_delay max -format full_clock_expanded -digits 1}
puts $report $text
with_output_to_variable text {report_checks -path_delay min -format full_clock_expanded -digits 1}
puts $report $text
puts $report $line
close $report

set summary_file [open $out/$name.txt w]
puts $summary_file $line
close $summary_file
puts $line
if {$verdict eq "FAIL"} {
  exit 1
}
