# Combining partition macros
#
# Each slice takes one quarter of the width, lane 0 at the west. Its four register files
# form two facing pairs at the south edge: files 0 and 2 at MY with their pins east, files
# 1 and 3 at R0 with their pins west, and the channel between them holds the merge unit.

lassign [macro_size [lindex [find_macros $partial_pattern] 0]] file_width file_height
lassign [core_box] core_left core_bottom core_right core_top
set quarter [expr {($core_right - $core_left) / 4}]
set channel 12.0
set file_pitch [expr {ceil($file_height / $macro_grid_y) * $macro_grid_y}]
set pair_bottom $macro_grid_y

for {set slice 0} {$slice < 4} {incr slice} {
  set files [find_macros "u_slice$slice.u_sram*.u_macro"]
  if {[llength $files] != 4} {
    error "slice $slice has [llength $files] register files, expected 4"
  }
  set west [expr {$core_left + $slice * $quarter + ($quarter - 2 * $file_width - $channel) / 2}]
  set east [expr {$west + $file_width + $channel}]
  foreach file $files orient {MY R0 MY R0} x [list $west $east $west $east] row {1 1 0 0} {
    place_upright $file $x [expr {$pair_bottom + $row * $file_pitch}] $orient
  }
}
