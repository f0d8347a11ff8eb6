# Top level scan stitching, after the first global placement
#
# Chain i runs from scan_in[i] through the top's own flops, then u_combine and
# u_bank0 to u_bank3, to scan_out[i]. The top's flops are cut into eight strips by
# x, and each chain snakes through its strip in columns. A low-transparent lock-up
# latch sits before each partition's scan_in, because the chain crosses between
# clock trees there. SDFH has only QN, so the chains invert at every flop.
#
# u_bank3 gives its scan_out on its north edge about 230 ps after the clock, and the
# port lies on the south edge some 400 um away, which the 420 ps output budget can't
# cover. So each chain ends in a lock-up latch and one more flop of the top, placed
# at the port. That flop inverts too, and adds one bit to every chain.

source $::env(FLOW_DIR)/common/grade.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_chains 8
set column_width [expr {8.0 * $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set stage_master [$db findMaster DFFHQNx1_ASAP7_75t_R]

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Puts a lock-up latch in front of a scan input, just north of the pin.
proc lockup_before {iterm name} {
  set driver_net [$iterm getNet]
  $iterm disconnect
  set latch [odb::dbInst_create [ord::get_db_block] $::latch_master $name]
  [$latch findITerm D] connect $driver_net
  [$latch findITerm CLK] connect $::clock_net
  set output [new_net ${name}_q]
  [$latch findITerm Q] connect $output
  $iterm connect $output
  set box [$iterm getBBox]
  $latch setLocation [$box xMin] [expr {[$box yMax] + 2 * $::dbu}]
  $latch setPlacementStatus PLACED
  lappend ::lockup_places $latch [$latch getLocation]
  return $latch
}

# The timed placement pulls a latch toward the top's flops that feed it, which puts
# the long wire behind the latch, where only the half cycle after it opens is left
# (u_bank2/scan_in[7] missed setup by 92 ps so). Each latch goes back beside the
# pin that it drives before the cells are made legal.
proc lockups_back_to_pins {} {
  foreach {latch location} $::lockup_places {
    $latch setLocation {*}$location
  }
}

# the top's own scan flops, by x
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan stitch: $count scan flops for $scan_chains chains"
}

set ::lockup_places {}
set start 0
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end

  # serpentine order within the strip
  set span [expr {[lindex $strip end 1] - [lindex $strip 0 1]}]
  set columns [expr {2 * max(1, round($span / (2.0 * $column_width)))}]
  set size [llength $strip]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $strip [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 2 $part]
    } else {
      lappend order {*}[lsort -integer -increasing -index 2 $part]
    }
  }

  # The net from scan_in[i], which the RTL runs straight to u_combine, now feeds the
  # first flop instead.
  set combine_in [[$block findInst u_combine] findITerm "scan_in\[$chain\]"]
  set net [$combine_in getNet]
  $combine_in disconnect
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [new_net "scan_net_[$flop getId]"]
      $output connect $net
    }
  }
  $combine_in connect $net

  # lock-up latches where the chain enters each partition
  foreach partition {u_combine u_bank0 u_bank1 u_bank2 u_bank3} {
    set iterm [[$block findInst $partition] findITerm "scan_in\[$chain\]"]
    lockup_before $iterm "scan_lockup_${partition}_$chain"
    incr latches
  }
  # output stage at the port
  set bank_out [[$block findInst u_bank3] findITerm "scan_out\[$chain\]"]
  set port_net [$bank_out getNet]
  $bank_out disconnect
  set bank_net [new_net "scan_bank_out_$chain"]
  $bank_out connect $bank_net
  set stage [odb::dbInst_create $block $stage_master "scan_out_stage_$chain"]
  [$stage findITerm QN] connect $port_net
  [$stage findITerm CLK] connect $clock_net
  [$stage findITerm D] connect $bank_net
  set latch [lockup_before [$stage findITerm D] "scan_lockup_out_$chain"]
  set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  if {[grade_setting exit_lockup_at_port]} {
    # The latch stands beside its output flop at the port, so that the long wire
    # from u_bank3 lies ahead of the latch, where the whole cycle and the latch's
    # borrowing cover it, and the half cycle after the latch opens has a short wire.
    $latch setLocation [$port_box xMin] [expr {[$port_box yMax] + 4 * $dbu}]
  } else {
    set box [$bank_out getBBox]
    $latch setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
  }
  lappend ::lockup_places $latch [$latch getLocation]
  $stage setLocation [$port_box xMin] [expr {[$port_box yMax] + 2 * $dbu}]
  $stage setPlacementStatus PLACED
  incr latches

  puts "scan chain $chain: [llength $order] top flops in $columns columns"
}
puts "scan stitch: $latches lock-up latches"
global_connect
