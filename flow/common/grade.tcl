# Settings that differ by speed grade (GRADE=4800 or 5600, from make)
#
# The 4800 grade keeps the settings of release 1.0, so that its layouts stay the same
# byte for byte. The 5600 grade's settings answer what its first layout showed (run
# record "DDR5-5600 grade"):
# - top_place_setup_margin: the top's repair at placement runs on ideal clocks, but
#   the top's flops are clocked about 600 ps after clk at SS, to match the
#   partitions' flops, and the 5% derates then cost up to 60 ps on paths whose
#   clocks part near the root, such as those from a band's result buffer to the
#   output stage. At 714 ps those paths missed by up to 68 ps after the tree, so the
#   placement repair keeps that much in hand.
# - top_pad_setup_room: a hold pad goes onto an end of the top only where setup at SS
#   keeps this much; at 714 ps the port paths of the output stage have less than the
#   100 ps that 833 ps left them, and a pad of about 30 ps still fits in 50.
# - hold_select_drivers: the combining partition's select decode cells, which the
#   null-skipping ECO gates, are held through every repair; at 714 ps the repair
#   after the clock tree remapped one of them.

set grade 4800
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
set grade_settings {
  4800 {top_place_setup_margin 0 top_pad_setup_room 100 hold_select_drivers 0}
  5600 {top_place_setup_margin 60 top_pad_setup_room 50 hold_select_drivers 1}
}
if {![dict exists $grade_settings $grade]} {
  error "GRADE is 4800 or 5600, not $grade"
}
proc grade_setting {name} {
  return [dict get $::grade_settings $::grade $name]
}
