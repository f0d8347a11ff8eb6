# Placement: first placement, scan stitching, timing-driven placement and repair

source $::env(FLOW_DIR)/common/settings.tcl

read_libraries
read_db $level_dir/floorplan.odb
read_constraints
set_layout_defaults

# first placement, for the spares, the chain order and the pins
global_placement -skip_io -density $place_density
# flops that only the null-skipping ECO reads go to the cells that it gates, by the
# grade's setting, and stay there through the timed placement
source $flow_dir/common/grade.tcl
set eco_feeds {}
if {$level eq "gje_combine" && [grade_setting eco_feeds_at_selects]} {
  source $flow_dir/gje_combine/eco_feeds.tcl
}

# spares, legal and FIXED before the chains are stitched, so that the spare flops
# join them; in the combining partition also the null-skipping change's own
set held $eco_feeds
source $flow_dir/common/spares.tcl
set spares [spares_insert $spare_reach $spare_pitch $spare_channel_pitch $macro_halo]
if {$level eq "gje_combine"} {
  source $flow_dir/gje_combine/nullskip_spares.tcl
  lappend spares {*}[nullskip_spares_insert]
  lappend held {*}$nullskip_select_drivers
}
foreach inst $eco_feeds {
  $inst setPlacementStatus PLACED
}
spares_fix $spares
foreach inst $held {
  $inst setPlacementStatus FIRM
}

source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/macros.tcl
source $flow_dir/$level/pins.tcl

# placement
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_stage place_global


# repair
# Port buffers are a strong LVT cell, because repair keeps the port buffers as they
# are, and the default smallest buffer is a weak delay cell here.
# The flow times function mode, whose case analysis on scan_en hides the port from
# buffer_ports and its slew from the timer, yet it switches in test. It gets its
# port buffer and its tree is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_L
repair_design -case_ports
read_constraints
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement

# The null-skipping patch's cost, read by a trial on the spares, stays in hand on the
# selects that it gates from here on (flow/gje_combine/nullskip_spares.tcl).
if {$level eq "gje_combine"} {
  nullskip_trial $level_dir/nullskip_margin.tcl
  set ::keep_patch_margin 1
  read_constraints
  repair_timing -setup -setup_margin 0
  detailed_placement
  improve_placement
}
check_placement -verbose

estimate_parasitics -placement
report_stage place
write_db $level_dir/place.odb
write_def $level_dir/place.def
