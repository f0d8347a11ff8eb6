# Port slacks of one level, mode and corner under its stand-alone SDC

source scripts/handoff_load.tcl

# The stand-alone SDC must not lean on the project's helper procedures.
set file [open $::env(HANDOFF_SDC_OUT)]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival|reference_pin} $text]} {
  error "$::env(HANDOFF_SDC_OUT) is not stand-alone"
}

read_mode_constraints $::env(HANDOFF_SDC_OUT)
write_port_slacks $::env(HANDOFF_CHECK_SLACKS)
