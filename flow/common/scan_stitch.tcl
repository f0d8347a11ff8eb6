# Scan stitching by location
#
# The scan flops are cut into equal chains by x, so that chain i owns a strip of the
# width. Within its strip a chain snakes through narrow columns, south down one and
# north up the next, so that it starts and ends at the north edge where scan_in and
# scan_out lie. SDFH has only QN, so the chains invert at every flop.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width [expr {8.0 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

proc connect_new_net {iterm name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $iterm connect $net
  return $net
}

set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end

  # serpentine order
  set span [expr {[lindex $strip end 1] - [lindex $strip 0 1]}]
  set columns [expr {2 * max(1, round($span / (2.0 * $column_width)))}]
  set order {}
  set size [llength $strip]
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $strip [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 2 $part]
    } else {
      lappend order {*}[lsort -integer -increasing -index 2 $part]
    }
  }

  # chain nets
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [connect_new_net $output "scan_net_[$flop getId]"]
    }
  }

  # The port's driver, the buffer after the tie that held it low, now takes the last
  # flop. A port without such a buffer gets a new one.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer_input {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inputs [lmap pin [[$iterm getInst] getITerms] {
        expr {[$pin isInputSignal] ? $pin : [continue]}
      }]
      if {[llength $inputs] == 1} {
        set buffer_input [lindex $inputs 0]
      } else {
        $iterm disconnect
      }
    }
  }
  if {$buffer_input eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
    set buffer_input [$buffer findITerm A]
    $buffer setLocation {*}[[lindex $order end 0] getLocation]
    $buffer setPlacementStatus PLACED
  }
  set tie_net [$buffer_input getNet]
  $buffer_input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: [llength $order] flops in $columns columns"
}
global_connect
