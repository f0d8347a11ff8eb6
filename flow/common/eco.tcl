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
