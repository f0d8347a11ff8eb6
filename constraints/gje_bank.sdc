# Join bank partition, modes func and shift (times in ps, loads in fF)

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
# The speed grade sets the functional period: 833 ps for DDR5-4800 (1.2 GHz) and
# 714 ps for DDR5-5600 (1.4 GHz). Shift stays at 100 MHz in both.
set grade 4800
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
set period [dict get [dict get {4800 {func 833 shift 10000} 5600 {func 714 shift 10000}} $grade] $mode]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable is held low for function and at-speed capture. Shift mode leaves it
# free, so that it is timed as an input at the shift period within its budget, which
# also times its fall after the last shift edge, ahead of the first capture edge.
# Timing views leave it free in func mode too, so that they carry its arcs.
if {$mode eq "func" && !([info exists ::views_scan_enable] && $::views_scan_enable)} {
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files and the key RAM have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# port electrical
set inputs [get_ports {clk rst_n scan_en scan_in* vic_valid vic_build vic_data* cfg_* res_credit}]
set outputs [all_outputs]
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 3.0 $outputs

# Port budgets count from the mean clock arrival at the registers: 70% of the period
# outside for inputs (65% at the DDR5-5600 grade) and 60% for outputs. At 80% an input register kept 167 ps, which
# the uncertainty, the derate on the tree and a scan flop's setup at SS used up, so
# every input missed by about 20 ps after routing. The minimum outside is 20 ps,
# below the clock-to-output of the top's flops and latches at FF, because every
# input is driven by one of them; with 0 the hold delay at FF took the same 20 ps.
# Flat timing across the levels checks both ends of each path.
# The time inside an input path (port buffer and wire, the scan flop's setup, the
# uncertainty and the derate on the tree) does not shrink with the clock, so the
# DDR5-5600 grade keeps the 250 ps inside that 70% of 833 ps leaves: 65% of 714 ps
# outside. At 70% the bank's victim inputs had no setup left at SS after routing
# and no room for the hold delay that the same inputs need at SS.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_outside [expr {[dict get {4800 0.7 5600 0.65} $grade] * $period}]
set input_outside_min 20
set output_outside [expr {0.6 * $period}]

# reset and scan
set_input_delay {*}$outside -max $input_outside [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min $input_outside_min [get_ports {rst_n scan_in*}]
# scan_en comes from the top's buffer tree, not from a register, so its minimum
# outside is 0 and the partition closes the hold of its own scan enable tree.
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max $output_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# victims and build keys from the north band
set_input_delay {*}$outside -max $input_outside [get_ports {vic_valid vic_build vic_data*}]
set_input_delay {*}$outside -min $input_outside_min [get_ports {vic_valid vic_build vic_data*}]
set_output_delay {*}$outside -max $output_outside [get_ports vic_credit]
set_output_delay {*}$outside -min 0 [get_ports vic_credit]

# configuration and status
set_input_delay {*}$outside -max $input_outside [get_ports cfg_*]
set_input_delay {*}$outside -min $input_outside_min [get_ports cfg_*]
set_output_delay {*}$outside -max $output_outside [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# results to the south band
set_input_delay {*}$outside -max $input_outside [get_ports res_credit]
set_input_delay {*}$outside -min $input_outside_min [get_ports res_credit]
set_output_delay {*}$outside -max $output_outside [get_ports {res_valid res_summary res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_summary res_data*}]
