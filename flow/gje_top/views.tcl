# Views of the top for chip integration, one corner a session: the timing model of
# the corner, and at the slow corner the abstract LEF, from the last saved database
# (VIEWS_SOURCE: eco once the ECO stage has run)

source $::env(FLOW_DIR)/common/extraction.tcl

set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/$::env(VIEWS_SOURCE).odb

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::views_without_driver 1
set ::views_scan_enable 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set def $::env(LEVEL_DIR)/extraction/views_$corner.def
file mkdir [file dirname $def]
write_def $def
extract_def $def $::env(LEVEL_DIR)/extraction/views_$corner.spef
read_spef $::env(LEVEL_DIR)/extraction/views_$corner.spef

set views $::env(LEVEL_DIR)/views
file mkdir $views
write_timing_model -library_name gje_top_$corner $views/gje_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/gje_top.lef
}
