# Settings that differ by speed grade (GRADE=4800 or 5600, from make)
#
# The 4800 grade kept the settings of release 1.0 until release 1.2, whose spares
# change every layout; the two null-skipping settings below now hold at both
# grades, and from release 1.3 the sizing of hold buffers in the scan enable tree
# too. The 5600 grade's settings answer what its first layout showed (run record
# "DDR5-5600 grade"):
# - top_place_setup_margin: the top's repair at placement runs on ideal clocks, but
#   the top's flops are clocked about 600 ps after clk at SS, to match the
#   partitions' flops, and the 5% derates then cost up to 60 ps on paths whose
#   clocks part near the root, such as those from a band's result buffer to the
#   output stage. At 714 ps those paths missed by up to 68 ps after the tree, so the
#   placement repair keeps that much in hand.
# - top_repair_margin: the top's setup repair after the tree and at global route
#   keeps this much in hand, for what detailed routing and the hold pads take; at
#   714 ps the crossbar matcher's grant paths and port paths came out of routing
#   20 ps short with none.
# - top_pad_setup_room: a hold pad goes onto an end of the top only where setup at SS
#   keeps this much; at 714 ps the port paths of the output stage have less than the
#   100 ps that 833 ps left them, and a pad of about 30 ps at SS still fits in 50.
# - top_small_pad_setup_room: below that room and above this one, the pad is a
#   small buffer of about 15 ps at SS instead (none at 4800).
# - top_fast_registers: the top's ECO gives the registers and clock gates on
#   failing paths the SLVT flavour before its first repair, with the port budgets
#   of that repair (none at 4800, where those budgets alone would make it act).
# - top_size_hold_buffers: a hold buffer that drives a shift-mode slew over the limit
#   steps up to a plain buffer; at 714 ps one stood in the scan enable tree at 325
#   ps. From release 1.3, whose scan_en has a port buffer at the top, two stood
#   there at 359 and 346 ps at 833 ps too, so both grades size them.
# - top_pad_at_port: an end that misses hold with no setup room at all gets its pad
#   on the input port where the failing hold path starts, if that port keeps room.
# - exit_lockup_at_port: each scan chain leaves u_bank3 through a lock-up latch and a
#   flop at the scan_out port, some 400 um away. With the latch beside u_bank3's pin,
#   the wire lies in the half cycle after the latch opens, which missed by 75 ps at
#   714 ps after the tree; beside the port flop the wire lies ahead of the latch.
# - eco_feeds_at_selects: the S1 null flop and the code bit 2 flops of each slice,
#   which only the null-skipping ECO reads, are placed at the select cells that the
#   ECO gates (flow/gje_combine/eco_feeds.tcl); at 714 ps the patched merge paths
#   missed by 180 ps with those flops where the placer had left them. From release
#   1.2 both grades do so, since the null-skipping revision is a metal-only change
#   whose spares stand beside the same select cells.
# - partition_dense_straps: the bank's M5 and M6 straps every 2.7 um instead of 5.4
#   (flow/gje_bank/config.tcl); at 714 ps its drop reached 1.24% of VDD. The
#   combining partition has them at both grades (flow/gje_combine/config.tcl).
# - hold_select_drivers: the combining partition's select decode cells, which the
#   null-skipping ECO gates, are held through every repair; at 714 ps the repair
#   after the clock tree remapped one of them. From release 1.2 at both grades, for
#   the spare gates that stand beside them.
# - top_output_hold_margin: hold margin in ps that the top's ECO keeps on the paths
#   to the output ports. Flat timing across the levels counts the port budgets from
#   the mean clock arrival over every register of the engine, which lay up to 24 ps
#   from the top's own mean at 833 ps, and 34 ps at FF and 67 ps at SS from it on the
#   first 714 ps layout, where the m_axis_tdata outputs then missed hold by up to
#   13.9 ps at SS and 8.7 ps at FF in flat timing.

set grade 4800
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
set grade_settings {
  4800 {top_place_setup_margin 0 top_repair_margin 0 top_pad_setup_room 100 top_small_pad_setup_room 1e9 top_pad_at_port 0 top_fast_registers 0 top_size_hold_buffers 1 hold_select_drivers 1 exit_lockup_at_port 0 eco_feeds_at_selects 1 partition_dense_straps 0 top_output_hold_margin 25}
  5600 {top_place_setup_margin 60 top_repair_margin 20 top_pad_setup_room 50 top_small_pad_setup_room 35 top_pad_at_port 1 top_fast_registers 1 top_size_hold_buffers 1 hold_select_drivers 1 exit_lockup_at_port 1 eco_feeds_at_selects 1 partition_dense_straps 1 top_output_hold_margin 45}
}
if {![dict exists $grade_settings $grade]} {
  error "GRADE is 4800 or 5600, not $grade"
}
proc grade_setting {name} {
  return [dict get $::grade_settings $::grade $name]
}
