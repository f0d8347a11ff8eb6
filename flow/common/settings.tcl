# Shared settings of the layout stages

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/$level/config.tcl

# libraries by corner
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc read_technology {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS_LIST) $::env(MACRO_LEFS_LIST)] {
    read_lef $lef
  }
}

# The SDC names its mode, and the flow times the functional one.
# The layout stages of the combining partition after its placement also keep the
# null-skipping patch's measured cost on the selects that it gates
# (flow/gje_combine/nullskip_spares.tcl); views and the ECO read the SDC alone.
proc read_constraints {{mode func}} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  set margins $::level_dir/nullskip_margin.tcl
  if {[info exists ::keep_patch_margin] && $::keep_patch_margin && [file exists $margins]} {
    source $margins
    puts "null-skipping patch margin kept ($margins)"
  }
}

# wires and cells
proc set_layout_defaults {} {
  source $::platform_dir/setRC.tcl
  # Clock nets route on M5 and above, whose 19 ohm/um is far below the platform's
  # estimate of 51, so the tree is sized for M5.
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  # Repair goes on for the ends within reach when a few cannot meet. Without this it
  # sizes the cells of the ends it sets apart for area, port buffers included.
  set_opt_config -close_reachable 1 -keep_port_buffers 1
  set_routing_layers -signal M2-$::max_routing_layer -clock M4-$::max_routing_layer
}

# Hold repair would size an input port's buffer down to a delay cell, which then
# drives the whole wire to its register and costs about 100 ps of setup at SS. The
# port buffers are held while hold is repaired, so that the delay goes in beside the
# register instead.
proc set_port_buffers_held {held} {
  foreach port [get_ports -quiet * -filter "direction == input"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {$held} {
        set_dont_touch $cell
      } else {
        unset_dont_touch $cell
      }
    }
  }
}

proc report_stage {stage} {
  set reports $::level_dir/reports
  file mkdir $reports
  report_worst_slack -max -digits 1 > $reports/${stage}_wns.rpt
  report_tns -digits 1 >> $reports/${stage}_wns.rpt
  report_worst_slack -min -digits 1 >> $reports/${stage}_wns.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
  report_design_area > $reports/${stage}_area.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  # failing endpoints by start point, buses folded
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    regsub -all {\[[0-9]+\]} $start {[*]} start
    dict incr starts $start
  }
  set summary [open $reports/${stage}_starts.rpt w]
  foreach {start count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
    puts $summary "$count $start"
  }
  close $summary
}
