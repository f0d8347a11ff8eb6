# One level of the hand-off for one corner: final netlist and parasitics, with a
# partition read as its timing view

set level $::env(LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

proc need_file {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# libraries of the corner
# The SRAM views are typical only and serve every corner, and a partition's
# Liberty stands for its netlist at the top.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty [need_file $lib]
}

read_verilog [need_file $::env(HANDOFF_NETLIST)]
link_design $level

# An unknown cell would cut every path through it.
set boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes [get_full_name $cell]
  }
}
if {$boxes ne ""} {
  error "[llength $boxes] cells have no Liberty view, first [lindex $boxes 0]"
}

read_spef [need_file $::env(HANDOFF_SPEF)]

# The constraints see the built tree, as in every stage after it.
proc read_mode_constraints {sdc} {
  set ::SIGNOFF_MODE $::mode
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
}

# Worst slack of every port with a delay, setup and hold, in ps. A port that no
# constrained path reaches is written as none.
proc port_paths {port side} {
  if {[get_property $port direction] eq "input"} {
    return [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1
}

proc write_port_slacks {path} {
  set file [open $path w]
  puts $file "# worst port-path slack in ps, $::level mode $::mode corner $::corner"
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    if {$name eq "clk"} {
      continue
    }
    foreach side {max min} {
      set found [port_paths [dict get $ports $name] $side]
      if {$found eq ""} {
        puts $file "$name $side none"
      } else {
        puts $file [format "%s %s %.3f" $name $side [get_property [lindex $found 0] slack]]
      }
    }
  }
  close $file
}
