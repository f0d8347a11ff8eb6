# gatesyn script for one level: gatesyn tools/synth.tcl (settings from tools/flow.mk)

set level $::env(LEVEL)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
# SS corner, RVT first so that flops and clock buffers come from it, LVT and SLVT as
# speed steps. The macros' views come last, because the first file sets the units.
# DFFHQx4 is barred because it has no scan twin, and the scan flops themselves are
# swapped in after the floorplan.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)

# registers
# Registers keep their names and are never joined or inverted, so that the netlist pairs
# one to one with the RTL in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# design
read_rtl -top $level {*}$::env(RTL_FILES)

# constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# synthesis
synthesize -effort high -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat $out/$level.v
write_register_record $out/registers.txt
