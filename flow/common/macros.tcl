# Macro queries and placement

# The database keeps the escapes of bus brackets in instance names, so names are
# matched with the escapes taken out.
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

# In y, macros go on the row grid (0.27 um) where it meets the M4 track grid (0.048 um),
# at multiples of 2.16 um. In x they stay on the manufacturing grid only, because the
# 8.36 um files are no whole number of sites and back-to-back pairs must abut.
set macro_grid_y 2.16

proc snap {value step origin} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc place_upright {inst x y orient} {
  if {$orient ni {R0 MY}} {
    error "macro [$inst getName] must stand upright, not $orient"
  }
  set x [format %.3f $x]
  set y [format %.3f [snap $y $::macro_grid_y 0]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# core box in microns, as the rows made it
proc core_box {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# x extent in microns of placed instances
proc x_extent {insts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend low [expr {double([$box xMin]) / $dbu}]
    lappend high [expr {double([$box xMax]) / $dbu}]
  }
  list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

# pin lists
proc bus_bits {port low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

proc pins_over {edge names extent} {
  lassign $extent low high
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $low $high]
}
