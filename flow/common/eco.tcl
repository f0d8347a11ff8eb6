# Steps that an ECO on a routed database shares between levels

# Master and place of every instance, by name
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Pins of one net, with the master and place of each pin's instance
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return $nets
}

# Cells that the repair added, resized or took out, against a snapshot of eco_cells
proc eco_cell_changes {before} {
  set added 0
  set resized 0
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $seen $name]} {
      incr removed
    }
  }
  return [list $added $resized $removed]
}

# Every placed cell that kept its master and place is locked, so that the legalizer
# moves only the new and resized ones. Returns the locked cells, which the caller
# sets back to PLACED after legalization.
proc eco_lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# The router keeps the wires it finds. The repair takes out the wires of most nets
# that it changes but not of all, so every net whose pins changed or moved loses
# what is left of its wire here. Nets that the repair made have none yet.
proc eco_clear_changed_wires {before} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_net_pins $net]} continue
    odb::dbWire_destroy $wire
    incr cleared
  }
  return $cleared
}

# Markers in a report of the router; a missing report fails
proc eco_router_markers {path} {
  set markers 0
  set report [open $path]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
  return $markers
}

# Start cells go back to their start place, where the repair moved some of them.
# One that it resized keeps its new size only where that fits there: inside its
# row and clear of every other start cell. New cells are left out of the test
# because the legalizer moves them. The others get their start master back.
# Returns the cells moved back or set back.
proc eco_keep_resized_in_place {before} {
  set block [ord::get_db_block]
  set moved_back {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      lappend moved_back $inst
    }
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set resized {}
  set macros {}
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $name]
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  set reverted {}
  foreach inst $resized {
    set name [$inst getName]
    set box [$inst getBBox]
    set fits 0
    if {[dict exists $rows [$box yMin]]} {
      foreach span [dict get $rows [$box yMin]] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
          set fits 1
        }
      }
    }
    foreach other [dict get $occupied [$box yMin]] {
      lassign $other low high other_name
      if {$other_name ne $name && $low < [$box xMax] && $high > [$box xMin]} {
        set fits 0
      }
    }
    foreach macro $macros {
      lassign $macro x_low y_low x_high y_high
      if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
        set fits 0
      }
    }
    if {!$fits} {
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
      lappend reverted $inst
    }
  }
  return [lsort -unique [concat $moved_back $reverted]]
}

# Shift mode times scan_en, whose tree must not reach a flop before that flop's
# clock. Each scan enable end under the margin at either corner gets a delay cell in
# front of its pin, in up to three rounds. The caller reads the shift-mode
# constraints first, with scan_en free, so that no function-mode path is touched.
proc pad_scan_enable_hold {margin} {
  set padded 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach corner {slow fast} {
      foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [get_full_name [get_property $path endpoint]]
      }
    }
    set ends [lsort -unique $ends]
    if {![llength $ends]} {
      break
    }
    foreach pin $ends {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name scan_enable_pad -net_name scan_enable_pad
    }
    incr padded [llength $ends]
    puts "scan_en hold pads, round $round: [llength $ends] ends"
  }
  puts "scan_en hold pads: $padded"
  return $padded
}
