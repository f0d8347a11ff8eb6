# Routed level with its partitions, parasitics and constraints, for one corner and mode

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set load_notes {}

# LEVEL_DIRS (LEVEL=FOLDER ...) takes a level's final files from another folder of
# the build, such as the null-skipping revision's combining partition.
set level_dirs {}
if {[info exists ::env(LEVEL_DIRS)]} {
  foreach entry $::env(LEVEL_DIRS) {
    lassign [split $entry =] name folder
    dict set level_dirs $name $folder
  }
}

proc final_file {level suffix} {
  set folder $level
  if {[dict exists $::level_dirs $level]} {
    set folder [dict get $::level_dirs $level]
  }
  set path $::build/$folder/final/$level.$suffix
  if {![file exists $path]} {
    error "missing $path: run the final stage of $level first"
  }
  return $path
}

# libraries of one corner
# The SRAM views are typical only and serve every corner.
foreach lib $::env(TIMING_LIBS) {
  if {![file exists $lib]} {
    error "missing Liberty file $lib"
  }
  read_liberty $lib
}

# netlists
read_verilog [final_file $level v]
set partition_levels {}
foreach partition_level $::env(PARTITION_LEVELS) {
  read_verilog [final_file $partition_level v]
  lappend partition_levels $partition_level
}
link_design $level

# A cell or module that no Liberty or netlist defines becomes an empty box, which
# would cut every path through it.
set boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes [get_full_name $cell]
  }
}
if {$boxes ne ""} {
  error "[llength $boxes] cells have no Liberty view, first [lindex $boxes 0]"
}

# partition copies
set partitions {}
foreach partition_level $partition_levels {
  foreach instance [get_cells -quiet -filter "ref_name == $partition_level" *] {
    dict set partitions [get_full_name $instance] $partition_level
  }
}
if {$level eq "gje_top" && [dict size $partitions] != 5} {
  error "gje_top holds [dict size $partitions] partition copies, expected u_combine and u_bank0 to u_bank3"
}

# parasitics
proc spef_net_count {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [regexp -all -line {^\*D_NET } $text]
}

set spef [final_file $level spef]
read_spef $spef
set spef_nets [spef_net_count $spef]
lappend load_notes [format "%-12s %7d nets  %s" $level $spef_nets $spef]
set spef_counts [dict create $spef $spef_nets]
dict for {instance partition_level} $partitions {
  set spef [final_file $partition_level spef]
  read_spef -path $instance $spef
  if {![dict exists $spef_counts $spef]} {
    dict set spef_counts $spef [spef_net_count $spef]
  }
  set nets [dict get $spef_counts $spef]
  incr spef_nets $nets
  lappend load_notes [format "%-12s %7d nets  %s" $instance $nets $spef]
}
set design_nets [llength [get_nets -hierarchical *]]
lappend load_notes "nets in the design: $design_nets, in the parasitics: $spef_nets"

# Drivers without parasitics. Those on a net without loads (an unused SRAM output
# bit, the unused carry of an adder) time nothing and are only counted. A few
# loaded ones are tolerated and listed, because a net that the extraction missed
# is then timed without wire; more than that means a netlist and parasitics that do
# not belong together.
set unannotated_limit 5
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set reported {}
set listed {}
set unloaded 0
set unannotated {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set reported $section $count
    dict set listed $section 0
  } elseif {$reported ne "" && [set pin [get_pins -quiet $line]] ne ""} {
    dict incr listed $section
    set net [get_nets -quiet -of_objects $pin]
    if {$section eq "unannotated" && ($net eq ""
        || ([get_pins -quiet -of_objects $net -filter "direction == input"] eq ""
            && [get_ports -quiet -of_objects $net] eq ""))} {
      incr unloaded
    } else {
      lappend unannotated "[get_full_name $pin] ($section)"
    }
  } elseif {$reported ne "" && [set port [get_ports -quiet $line]] ne ""} {
    # An input port that nothing reads (s_axis_tlast) drives a net that the
    # extraction leaves out.
    dict incr listed $section
    set net [get_nets -quiet -of_objects $port]
    if {$section eq "unannotated" && ($net eq ""
        || [get_pins -quiet -of_objects $net -filter "direction == input"] eq "")} {
      incr unloaded
    } else {
      lappend unannotated "[get_full_name $port] ($section)"
    }
  } else {
    error "unread line in the parasitic annotation report: $line"
  }
}
if {[dict size $reported] != 2 || $reported ne $listed} {
  error "parasitic annotation report not read: drivers reported $reported, listed $listed"
}
lappend load_notes "drivers without parasitics: $unloaded on nets without loads, [llength $unannotated] with loads (limit $unannotated_limit)"
foreach item $unannotated {
  lappend load_notes "  $item"
}
if {[llength $unannotated] > $unannotated_limit} {
  puts [join $load_notes \n]
  error "[llength $unannotated] loaded drivers without parasitics, more than $unannotated_limit"
}

# constraints of the mode, with the tree built
# TIMING_SDC, if set, replaces the level's own, to try a change or a bad input.
set sdc constraints/$level.sdc
if {[info exists ::env(TIMING_SDC)] && $::env(TIMING_SDC) ne ""} {
  set sdc $::env(TIMING_SDC)
}
if {![file exists $sdc]} {
  error "missing constraints $sdc"
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
lappend load_notes "constraints: $sdc"
set_propagated_clock [all_clocks]

# The top's constraints leave the SRAMs' 10% to the partitions' timing views, and a
# flat read sees the SRAMs' own typical Liberty, so the derate is set here for every
# level alike.
set srams [get_lib_cells -quiet {*/fakeregfile_* */fakeram_*}]
if {$srams ne ""} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}
