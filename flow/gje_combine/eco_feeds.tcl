# Places of the null-skipping ECO's feeds in the base layout
#
# The ECO gates each column's three operand selects with the S1 null flag and the
# column's code bit 2 (u_sliceN.s1_null and u_sliceN.ops[3c+2]). The base reads
# neither, so the placer leaves those flops by their scan neighbours: at the 5600
# grade up to 120 um from the select cells. After the first global placement each
# of them moves to the middle of the select cells that it will feed and is held
# there (FIRM) through the timed placement, so that the scan chains, stitched after
# this, take it where it stands. Each becomes the strong SLVT scan flop: the ECO
# found a small RVT one 160 ps from clock to output behind 12 fF. The base's timing
# does not read these flops.

set block [ord::get_db_block]
proc eco_feed_find {kind name} {
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [[ord::get_db_block] find$kind $spelling]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco feeds: no [string tolower $kind] $name"
}

proc eco_feed_driver {net_name} {
  foreach iterm [[eco_feed_find Net $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco feeds: net $net_name has no driver"
}

proc eco_feed_move {flop drivers} {
  set sum_x 0
  set sum_y 0
  foreach inst $drivers {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $drivers]
  $flop setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $flop swapMaster [[ord::get_db] findMaster SDFHx3_ASAP7_75t_SL]
  $flop setPlacementStatus FIRM
  lappend ::eco_feeds $flop
}

set moved 0
for {set slice 0} {$slice < 4} {incr slice} {
  set slice_drivers {}
  for {set column 0} {$column < 4} {incr column} {
    set drivers {}
    foreach kind {measure complement one} {
      lappend drivers [eco_feed_driver "u_slice$slice.u_operand.select_$kind\[$column\]"]
    }
    set drivers [lsort -unique $drivers]
    lappend slice_drivers {*}$drivers
    eco_feed_move [eco_feed_find Inst "u_slice$slice.ops\[[expr {3 * $column + 2}]\]\$_DFF_P_"] $drivers
    incr moved
  }
  eco_feed_move [eco_feed_find Inst "u_slice$slice.s1_null\$_DFF_P_"] [lsort -unique $slice_drivers]
  incr moved
}
puts "eco feeds: $moved flops moved to their select cells"
