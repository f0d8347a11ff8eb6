# SLVT recovery
#
# Repair swaps cells to SLVT freely, while the specification allows SLVT on at most a
# quarter of the cells. When the share is over the aim, the SLVT cells with the most
# setup slack go back to the LVT cell of the same function and size, most slack first,
# until the share meets the aim. Taps, endcaps and macros are not counted.

set slvt_aim 0.20
set recovery_slack 20.0
set db [ord::get_db]

set logic_cells 0
set slvt_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isEndCap] || [string match TAPCELL* [$master getName]]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]] && ![$inst isDoNotTouch]} {
    set worst Inf
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [expr {$pin eq "" ? -Inf : [get_property $pin slack_max]}]
      if {![string is double -strict $slack]} {
        set slack -Inf
      }
      set worst [expr {min($worst, $slack)}]
    }
    lappend slvt_cells [list $inst $worst]
  }
}

set excess [expr {[llength $slvt_cells] - int($slvt_aim * $logic_cells)}]
set swapped 0
foreach entry [lsort -real -decreasing -index 1 $slvt_cells] {
  lassign $entry inst slack
  if {$swapped >= $excess || $slack < $recovery_slack} break
  set lvt [$db findMaster [string range [[$inst getMaster] getName] 0 end-2]L]
  if {$lvt eq "NULL"} continue
  $inst swapMaster $lvt
  incr swapped
}
puts [format "SLVT recovery: %d of %d logic cells were SLVT, %d went to LVT" \
  [llength $slvt_cells] $logic_cells $swapped]
