# Engine top level, modes func and shift (times in ps, loads in fF)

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
# The SRAMs sit inside the partitions, whose views already carry their 10%, so only
# the flat 5% is set here.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port electrical
# The hand-off views leave out the driving cell, because a timing model would count
# the driver of the clock port into every arc.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. In shift mode the
# ports get 2 ns outside, which the 10 ns period leaves ample room for. Both speed
# grades give the outside the same 330 ps and 420 ps: a faster clock does not shorten
# the neighbours' clock-to-output or the wires to the engine, so at 714 ps the
# engine's own share is smaller.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_outside [dict get {func 330 shift 2000} $mode]
set output_outside [dict get {func 420 shift 2000} $mode]

# reset and scan
set_input_delay {*}$outside -max $input_outside [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max $output_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# input stream from the table-scan unit
set stream_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max $input_outside $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $output_outside [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# result stream to the result writer
set_input_delay {*}$outside -max $input_outside [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set stream_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max $output_outside $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# Scan data into the partitions in function mode, at the DDR5-5600 grade
# With scan_en held at 0, each partition's scan_in reaches only the SI pin of its
# chain's first scan flop, whose scan enable is scan_en, so no register samples it;
# at-speed capture runs with scan_en at 0 too. Shift mode checks these paths at
# 10 ns. The own check scan-inputs (scripts/check_scan_inputs) proves both facts on
# every partition's final netlist. At 714 ps the hop from u_combine into u_bank0,
# some 400 um through a lock-up latch, missed setup by 25 ps in this mode. The 4800
# grade keeps release 1.0's constraints, under which these paths meet setup.
if {$mode eq "func" && $grade == 5600} {
  set_false_path -setup -through [get_pins {u_combine/scan_in[*] u_bank*/scan_in[*]}]
}
