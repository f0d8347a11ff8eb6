# Spare cells for metal-only changes
#
# Sourced after the first global placement and before the scan stitch. Every level
# gets clusters of spare cells, each with a tie-high and a tie-low cell of its own
# that hold every spare input; combinational outputs stay open. A cluster holds the
# functions below in LVT: a change at 714 ps needs speed, and LVT adds nothing to the
# SLVT share. The scan flop is an ordinary SDFH: it joins a chain in the stitch that
# follows (SE on scan_en, SI from the chain), its D is tied low and its clock pin is
# a sink of the level's clock net, so that a change that uses it touches no chain
# and no tree.
#
# Reach, not a share of cells, sets the count: every register must lie within
# spare_reach um (Manhattan) of every cell of some cluster. The places follow from
# the level's geometry, read from the database:
# - channels: x gaps between macros (or between a macro and the core edge) narrower
#   than twice the reach, each with a column of clusters at its middle, every
#   spare_channel_pitch um along it;
# - bands: y spans with no macro over the whole width, each with rows of clusters
#   every spare_pitch um, staggered by half a pitch from row to row;
# - what these leave farther than the reach gets a cluster of its own, worst place
#   first.
# The clusters are legalized with the rest of the cells, then FIXED; the
# combinational spares and the tie cells are dont_touch. Spare flops are left free,
# because the clock tree builder stops on a dont_touch sink.

# function, master, inputs tied high (the others are tied low)
set spare_cluster_cells {
  inv_0   INVx2_ASAP7_75t_L    {}
  inv_1   INVx2_ASAP7_75t_L    {}
  buf_0   BUFx4f_ASAP7_75t_L   {}
  buf_1   BUFx12f_ASAP7_75t_L  {}
  nand2_0 NAND2x1_ASAP7_75t_L  {A B}
  nand2_1 NAND2x1_ASAP7_75t_L  {A B}
  nor2_0  NOR2x1_ASAP7_75t_L   {}
  nor2_1  NOR2x1_ASAP7_75t_L   {}
  nand3   NAND3x1_ASAP7_75t_L  {A B C}
  nor3    NOR3x1_ASAP7_75t_L   {}
  aoi22   AOI22x1_ASAP7_75t_L  {A1 A2 B1 B2}
  oai22   OAI22x1_ASAP7_75t_L  {}
  ao21    AO21x1_ASAP7_75t_L   {A1 A2 B}
  oa21    OA21x2_ASAP7_75t_L   {}
  xor2    XOR2x1_ASAP7_75t_L   {}
  sdfh    SDFHx1_ASAP7_75t_L   {}
}
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
# a cluster is laid in this many rows before legalization
set spare_cluster_rows 4
# legalization moves a cell by up to about this much (um), which the places allow for
set spare_legal_allowance 2.0

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# cluster box (um): half width and half height of its cells laid in rows
proc spare_cluster_half {} {
  set width 0.0
  foreach {function master_name tied_high} $::spare_cluster_cells {
    set width [expr {$width + [[spare_master $master_name] getWidth]}]
  }
  set width [expr {$width + [[spare_master $::spare_tie_high] getWidth] + [[spare_master $::spare_tie_low] getWidth]}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [expr {[[spare_master $::spare_tie_low] getHeight] / double($dbu)}]
  set half_x [expr {$width / $dbu / $::spare_cluster_rows / 2.0 + 0.3}]
  set half_y [expr {$::spare_cluster_rows * $row_height / 2.0}]
  return [list $half_x $half_y]
}

# macro boxes in um, grown by the halo
proc spare_blocked_boxes {halo} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
  return $boxes
}

proc spare_point_free {x y boxes core {grow_x 0} {grow_y 0}} {
  lassign $core cx0 cy0 cx1 cy1
  if {$x - $grow_x < $cx0 || $x + $grow_x > $cx1 || $y - $grow_y < $cy0 || $y + $grow_y > $cy1} {
    return 0
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $grow_x > $x0 && $x - $grow_x < $x1 && $y + $grow_y > $y0 && $y - $grow_y < $y1} {
      return 0
    }
  }
  return 1
}

# merged intervals of a list of {low high}
proc spare_merge {intervals} {
  set merged {}
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1] + 1e-6} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Cluster centres (um) from the level's geometry; returns {centres channels bands}
proc spare_centres {reach pitch channel_pitch halo} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_box [[ord::get_db_block] getCoreArea]
  set core [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
    [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
  lassign $core cx0 cy0 cx1 cy1
  lassign [spare_cluster_half] half_x half_y
  set inner [expr {$reach - $half_x - $half_y - $::spare_legal_allowance}]
  if {$inner <= 0} {
    error "spares: a reach of $reach um leaves nothing beyond the cluster's own size"
  }
  set boxes [spare_blocked_boxes $halo]
  set centres {}

  # channels between macros, and between a macro and the core edge
  set channels {}
  if {[llength $boxes]} {
    set columns [spare_merge [lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]
    set edges [list [list $cx0 $cx0] {*}$columns [list $cx1 $cx1]]
    for {set i 1} {$i < [llength $edges]} {incr i} {
      set x0 [lindex $edges [expr {$i - 1}] 1]
      set x1 [lindex $edges $i 0]
      if {$x1 - $x0 < 2 * $half_x + 0.5 || $x1 - $x0 >= 2 * $reach} continue
      # the y span of the macros on either side
      set y0 Inf
      set y1 -Inf
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {abs($bx1 - $x0) < 1e-3 || abs($bx0 - $x1) < 1e-3} {
          set y0 [expr {min($y0, $by0)}]
          set y1 [expr {max($y1, $by1)}]
        }
      }
      set y0 [expr {max($y0, $cy0)}]
      set y1 [expr {min($y1, $cy1)}]
      if {$y1 <= $y0} continue
      set count [expr {max(1, int(ceil(($y1 - $y0) / $channel_pitch)))}]
      set x [expr {($x0 + $x1) / 2.0}]
      for {set k 0} {$k < $count} {incr k} {
        lappend centres [list $x [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / $count}] channel]
      }
      lappend channels [list $x0 $x1 $y0 $y1 $count]
    }
  }

  # bands with no macro over the whole width
  set rows_taken [spare_merge [lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]
  set edges [list [list $cy0 $cy0] {*}$rows_taken [list $cy1 $cy1]]
  set bands {}
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set y0 [expr {max($cy0, [lindex $edges [expr {$i - 1}] 1])}]
    set y1 [expr {min($cy1, [lindex $edges $i 0])}]
    if {$y1 - $y0 < 2 * $half_y} continue
    # The outer rows stand where a point at the band's edge is in reach across half a
    # pitch, and the rows between are close enough for the point midway between two
    # of them, a quarter pitch from the nearest cluster of either.
    set edge [expr {min(($y1 - $y0) / 2.0, max($half_y, $inner - $pitch / 2.0))}]
    set spacing [expr {2.0 * ($inner - $pitch / 4.0)}]
    set span [expr {$y1 - $y0 - 2 * $edge}]
    set intervals [expr {$span > 1e-6 ? int(ceil($span / $spacing)) : 0}]
    # even rows from edge to edge at a pitch of at most spare_pitch, odd rows halfway
    set width [expr {$cx1 - $cx0 - 2 * $half_x}]
    set count [expr {int(ceil($width / $pitch)) + 1}]
    set step [expr {$width / ($count - 1)}]
    for {set row 0} {$row <= $intervals} {incr row} {
      set y [expr {$intervals ? $y0 + $edge + $row * $span / $intervals : ($y0 + $y1) / 2.0}]
      set offset [expr {($row % 2) * $step / 2.0}]
      for {set k 0} {$k < $count - ($row % 2)} {incr k} {
        set x [expr {$cx0 + $half_x + $offset + $k * $step}]
        if {[spare_point_free $x $y $boxes $core $half_x $half_y]} {
          lappend centres [list $x $y band]
        }
      }
    }
    lappend bands [list $y0 $y1 [expr {$intervals + 1}]]
  }

  # what is left out of reach, worst place first
  set step [expr {max(1.0, $inner / 8.0)}]
  set samples {}
  for {set y [expr {$cy0 + $step / 2}]} {$y < $cy1} {set y [expr {$y + $step}]} {
    for {set x [expr {$cx0 + $step / 2}]} {$x < $cx1} {set x [expr {$x + $step}]} {
      if {[spare_point_free $x $y $boxes $core]} {
        lappend samples [list $x $y]
      }
    }
  }
  set distances {}
  foreach sample $samples {
    lassign $sample x y
    set best Inf
    foreach centre $centres {
      set best [expr {min($best, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    lappend distances $best
  }
  set added 0
  while 1 {
    set worst -1
    set worst_distance $inner
    set index 0
    foreach distance $distances {
      if {$distance > $worst_distance} {
        set worst $index
        set worst_distance $distance
      }
      incr index
    }
    if {$worst < 0} break
    lassign [lindex $samples $worst] x y
    # the nearest free place for a whole cluster
    set placed 0
    foreach shift {0 1 2 3 4 5 6} {
      foreach {dx dy} [list 0 0 $shift 0 -$shift 0 0 $shift 0 -$shift $shift $shift -$shift -$shift $shift -$shift -$shift $shift] {
        if {[spare_point_free [expr {$x + $dx}] [expr {$y + $dy}] $boxes $core $half_x $half_y]} {
          set x [expr {$x + $dx}]
          set y [expr {$y + $dy}]
          set placed 1
          break
        }
      }
      if {$placed} break
    }
    if {!$placed} {
      error "spares: no room for a cluster near ($x, $y)"
    }
    lappend centres [list $x $y fill]
    incr added
    set index 0
    foreach sample $samples {
      set distance [expr {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y)}]
      if {$distance < [lindex $distances $index]} {
        lset distances $index $distance
      }
      incr index
    }
  }
  return [list $centres $channels $bands $inner]
}

# One cluster at (x, y) um, named spare_cNNN_*; returns its instances
proc spare_cluster {number x y clock_net scan_enable_net} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set prefix [format "spare_c%03d" $number]
  set high [odb::dbInst_create $block [spare_master $::spare_tie_high] ${prefix}_tiehi]
  set low [odb::dbInst_create $block [spare_master $::spare_tie_low] ${prefix}_tielo]
  set high_net [odb::dbNet_create $block ${prefix}_tie_high]
  set low_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  set insts [list $high $low]
  foreach {function master_name tied_high} $::spare_cluster_cells {
    set inst [odb::dbInst_create $block [spare_master $master_name] ${prefix}_$function]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$function eq "sdfh"} {
        switch $pin {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_enable_net}
          D {$iterm connect $low_net}
          SI {}
          default {error "spares: unknown scan flop pin $pin"}
        }
      } elseif {[lsearch -exact $tied_high $pin] >= 0} {
        $iterm connect $high_net
      } else {
        $iterm connect $low_net
      }
    }
    lappend insts $inst
  }
  # rows of about equal width around the centre
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / $::spare_cluster_rows + 1}]
  set row_height [[$low getMaster] getHeight]
  set x0 [expr {round(($x - double($row_width) / 2 / $dbu) * $dbu)}]
  set y0 [expr {round($y * $dbu) - $::spare_cluster_rows * $row_height / 2}]
  set row 0
  set used 0
  foreach inst $insts {
    set w [[$inst getMaster] getWidth]
    if {$used + $w > $row_width && $used > 0} {
      incr row
      set used 0
    }
    $inst setLocation [expr {$x0 + $used}] [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr used $w
  }
  return $insts
}

# The clock net of the level's ordinary flops: that of the clk port if it reaches a
# flop's clock pin straight, else the one that most scan flops share.
proc spare_clock_net {} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr counts [$net getName]
    }
  }
  set port [$block findBTerm clk]
  if {$port ne "NULL" && [$port getNet] ne "NULL" && [dict exists $counts [[$port getNet] getName]]} {
    return [$port getNet]
  }
  if {[dict size $counts] == 0} {
    error "spares: no scan flop with a clock net"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [$block findNet $best]
}

proc spare_scan_enable_net {} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict incr counts [$net getName]
    }
  }
  if {[dict size $counts] == 0} {
    error "spares: no scan flop with a scan enable"
  }
  return [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
}

# Insert the level's clusters; returns the spare instances
proc spares_insert {reach pitch channel_pitch halo} {
  lassign [spare_centres $reach $pitch $channel_pitch $halo] centres channels bands inner
  set clock_net [spare_clock_net]
  set scan_enable_net [spare_scan_enable_net]
  set insts {}
  set number 0
  set kinds [dict create channel 0 band 0 fill 0]
  foreach centre $centres {
    lassign $centre x y kind
    lappend insts {*}[spare_cluster $number $x $y $clock_net $scan_enable_net]
    dict incr kinds $kind
    incr number
  }
  puts [format "spares: %d clusters (%d in %d channels, %d in %d bands, %d for the rest) of %d cells, reach %.1f um with %.1f um inside the cluster and legalization" \
    $number [dict get $kinds channel] [llength $channels] [dict get $kinds band] [llength $bands] \
    [dict get $kinds fill] [llength $insts] $reach [expr {$reach - $inner}]]
  foreach channel $channels {
    puts [format "spares: channel x %.2f-%.2f, y %.2f-%.2f um: %d clusters" {*}$channel]
  }
  foreach band $bands {
    puts [format "spares: band y %.2f-%.2f um: %d rows" {*}$band]
  }
  foreach centre $centres {
    if {[lindex $centre 2] eq "fill"} {
      puts [format "spares: cluster for the rest at (%.2f, %.2f) um" {*}[lrange $centre 0 1]]
    }
  }
  puts "spares: clock [$clock_net getName], scan enable [$scan_enable_net getName]"
  return $insts
}

# Legal, FIXED places for the spares; combinational spares and tie cells dont_touch,
# and so are their tie nets.
proc spares_fix {insts} {
  detailed_placement
  foreach inst $insts {
    # FIRM is what the database calls DEF's FIXED
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}
