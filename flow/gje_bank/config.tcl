# Join bank outline, macros, pins and routing

# outline
# 172 um is 180 - 8, so that the next partition starts 8 um further on a multiple of
# 20 um. All partitions share the height, which the bank's stacks and 62% utilization set.
set die_width 172.0
set die_height 120.96
set core_margin_x 0.864
set core_margin_y 1.08

# macros
set macro_halo 1.08
set macro_masters {fakeregfile_128x64 fakeram_256x128}
set accumulator_pattern {column\[*\].u_column.way\[*\].half\[*\].u_accumulator.u_macro}
set key_pattern {u_key_sram.u_macro}

# pins
set pin_edges {
  top {clk rst_n scan_en scan_in scan_out vic_valid vic_build vic_data vic_credit cfg_ sts_}
  bottom {res_valid res_summary res_data res_credit}
}

# power grid
# M6 straps of each rail every 5.4 um. The register files at the west edge draw
# their VSS current from the supply pins 10 um east, which binds the bank's drop
# (runs/2026-12-23-signoff.rst).
set m6_strap_pitch 5.4
# At the DDR5-5600 grade the bank's clock power rises with the clock, and its drop
# reached 1.24% of VDD at the root clock buffer with straps every 5.4 um; M5 and M6
# straps every 2.7 um halve the rail and strap runs (flow/common/grade.tcl).
source $::env(FLOW_DIR)/common/grade.tcl
if {[grade_setting partition_dense_straps]} {
  set m5_strap_pitch 2.7
  set m6_strap_pitch 2.7
}

# placement
set place_density 0.72

# routing and scan
set max_routing_layer M6
set scan_chains 8
set utilization_target 62.0

# spares (flow/common/spares.tcl)
# Every register lies within 20 um of a whole cluster. A cluster takes about 1.9 um of
# that reach and legalization up to 2 more, which leaves 16 um from its centre.
set spare_reach 20.0
# The channels between the SRAM stacks are 8.1 um wide inside the halos, so a register
# at a channel's wall lies 4 um across from its column of clusters, and 12 um along
# it is left: a cluster every 24 um.
set spare_channel_pitch 24.0
# The strips north and south of the stacks (7.6 and 8.5 um) get one row each; a
# cluster every 24 um along it leaves 12 um along and 4 um across.
set spare_pitch 24.0
