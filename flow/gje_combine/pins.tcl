# Combining partition pins
#
# Every port faces the north band. Lane i and the victim ports of slice i sit over the
# quarter of the width that holds slice i, lane 0 at the west.

lassign [core_box] core_left core_bottom core_right core_top
set quarter [expr {($core_right - $core_left) / 4}]
# clk sits on the M5 track nearest the centre, at the layer's least width
set clock_x [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$die_height - 0.25}]] -pin_size {0.024 0.5}

for {set slice 0} {$slice < 4} {incr slice} {
  set extent [list [expr {$core_left + $slice * $quarter}] [expr {$core_left + ($slice + 1) * $quarter}]]
  set names [concat \
    [bus_bits lane_key [expr {32 * $slice}] 32] \
    [bus_bits lane_measure [expr {32 * $slice}] 32] \
    [bus_bits lane_valid $slice 1] [bus_bits lane_null $slice 1] [bus_bits lane_credit $slice 1] \
    [bus_bits sts_active $slice 1] [bus_bits sts_queued $slice 1] \
    [bus_bits vic_request [expr {4 * $slice}] 4] [bus_bits vic_waiting [expr {12 * $slice}] 12] \
    [bus_bits vic_grant [expr {4 * $slice}] 4] \
    [bus_bits vic_valid $slice 1] [bus_bits vic_data [expr {224 * $slice}] 224]]
  pins_over top $names $extent
}

set_io_pin_constraint -pin_names [get_ports {rst_n scan_en scan_in* scan_out* cfg_*}] -region top:*

place_pins -hor_layers M4 -ver_layers {M5 M3} -corner_avoidance 2 \
  -exclude top:[expr {$clock_x - 1}]-[expr {$clock_x + 1}]
