# Clock tree, SRAM clocks, and timing repair behind the tree

source $::env(FLOW_DIR)/common/settings.tcl
set ::keep_patch_margin 1

read_libraries
read_db $level_dir/place.odb
read_constraints
set_layout_defaults
estimate_parasitics -placement

# SRAM clock pins leave the clock net while the tree is built, so that the tree
# builder does not balance them with the registers on a macro tree of its own.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 25
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
# Each SRAM's clock pins hang on a tap of the register tree through two buffers, so
# that they lead the mean arrival of the registers that feed that SRAM by about
# 40 ps and are ahead of the earliest of them. The SRAMs' 50 ps hold is then met by
# the tree instead of by delay cells, and their reads start 40 ps earlier.
source $flow_dir/common/sram_clocks.tcl

# timing repair behind the tree
set ::clock_tree_built 1
read_constraints
repair_timing -setup -setup_margin 0
# Hold is repaired in the functional mode only. Its SI checks stand with scan_en held
# low, so the chains are covered, while a shift-mode pass would see no setup and pad
# the functional port paths.
set_port_buffers_held 1
# A margin of 5 ps covers the estimate's gap to sign-off's extraction, which left a
# scan path of the combining partition 0.2 ps short at FF with no margin.
repair_timing -hold -hold_margin 5
set_port_buffers_held 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew > $level_dir/reports/cts_skew.rpt
write_db $level_dir/cts.odb
write_def $level_dir/cts.def
