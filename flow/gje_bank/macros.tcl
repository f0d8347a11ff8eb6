# Join bank macros
#
# The 32 accumulator register files stand in 11 stacks of three (the last holds two),
# west to east in column order. Stacks pair back to back, so that the pin edges of the
# stacks on either side of a channel face each other: MY, channel, R0, MY, channel, R0
# and so on. The key RAM closes the row at the east edge, north-aligned, with its pins
# in the last channel. Each column's eight files face at most two adjacent channels.

set accumulators [find_macros $accumulator_pattern]
set key_sram [find_macros $key_pattern]
if {[llength $accumulators] != 32 || [llength $key_sram] != 1} {
  error "expected 32 accumulator files and one key RAM, found [llength $accumulators] and [llength $key_sram]"
}

lassign [macro_size [lindex $accumulators 0]] file_width file_height
lassign [macro_size $key_sram] key_width key_height
lassign [core_box] core_left core_bottom core_right core_top

# channel width
set stacks 11
set channels 6
set channel [expr {($core_right - $core_left - $stacks * $file_width - $key_width) / $channels}]
puts "bank channel width [format %.2f $channel] um"

# stacks
set file_pitch [expr {ceil($file_height / $macro_grid_y) * $macro_grid_y}]
set stack_height [expr {2 * $file_pitch + $file_height}]
set stack_bottom [expr {$core_bottom + ($core_top - $core_bottom - $stack_height) / 2}]
set stack_bottom [snap $stack_bottom $macro_grid_y 0]

set x $core_left
for {set stack 0} {$stack < $stacks} {incr stack} {
  set orient [expr {$stack % 2 ? "R0" : "MY"}]
  for {set tier 0} {$tier < 3} {incr tier} {
    set index [expr {3 * $stack + $tier}]
    if {$index >= [llength $accumulators]} break
    set y [expr {$stack_bottom + (2 - $tier) * $file_pitch}]
    place_upright [lindex $accumulators $index] $x $y $orient
  }
  set x [expr {$x + $file_width}]
  if {$stack % 2 == 0} {
    set x [expr {$x + $channel}]
  }
}

# key RAM
set stack_top [expr {$stack_bottom + $stack_height}]
set key_x [expr {$core_right - $key_width}]
set key_y [expr {floor(($stack_top - $key_height) / $macro_grid_y) * $macro_grid_y}]
place_upright $key_sram $key_x $key_y R0
