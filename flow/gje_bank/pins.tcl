# Join bank pins
#
# Victims, configuration, status, reset and scan enter from the north band, results
# leave to the south band. Each column's partial bits and result bits sit over that
# column's register files, and the key bits over the key RAM.

# clk sits on the M5 track nearest the centre, at the layer's least width
set clock_x [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$die_height - 0.25}]] -pin_size {0.024 0.5}

set key_extent [x_extent [find_macros $key_pattern]]
pins_over top [bus_bits vic_data 0 32] $key_extent
pins_over bottom [bus_bits res_data 0 32] $key_extent
for {set column 0} {$column < 4} {incr column} {
  set extent [x_extent [find_macros "column\\\[$column\\\].*"]]
  pins_over top [bus_bits vic_data [expr {32 + 48 * $column}] 48] $extent
  pins_over bottom [bus_bits res_data [expr {32 + 64 * $column}] 64] $extent
}

set north_control [get_ports {rst_n scan_en scan_in* scan_out* vic_valid vic_build vic_credit cfg_* sts_*}]
set_io_pin_constraint -pin_names $north_control -region top:*
set_io_pin_constraint -pin_names [get_ports {res_valid res_summary res_credit}] -region bottom:*

place_pins -hor_layers M4 -ver_layers {M5 M3} -corner_avoidance 2 \
  -exclude top:[expr {$clock_x - 1}]-[expr {$clock_x + 1}]
