# Combining partition outline, macros, pins and routing

# outline
# 171 um is 180 - 9, so that the next partition starts 9 um further on a multiple of
# 20 um. All partitions share the height, which the bank's stacks and 62% utilization set.
set die_width 171.0
set die_height 120.96
set core_margin_x 0.864
set core_margin_y 1.08

# macros
set macro_halo 1.08
set macro_masters {fakeregfile_64x64}
set partial_pattern {u_slice*.u_sram*.u_macro}

# pins
set pin_edges {
  top {clk rst_n scan_en scan_in scan_out lane_ cfg_ sts_ vic_}
  bottom {}
}

# power grid
# M6 straps of each rail every 5.4 um; the combining partition's drop stays within
# its 1.0% share with them (runs/2026-12-23-signoff.rst).
set m6_strap_pitch 5.4
# At the DDR5-5600 grade the SRAM power and the clock power rise with the clock, and
# the drop reached 1.03% of VDD and 1.37% of VSS at an SRAM clock buffer with straps
# every 5.4 um; M5 and M6 straps every 2.7 um halve the rail and strap runs. With the
# victim stores the drop at 833 ps reached 1.20% of VDD at the north end of a slice's
# channel between its register files, so the partition takes them at both grades.
set m5_strap_pitch 2.7
set m6_strap_pitch 2.7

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
# The channels between the register files are 9.8 and 12.4 um wide inside the halos,
# so a register at the wider channel's wall lies 6.2 um across from its column of
# clusters, and about 10 um along it is left: a cluster every 20 um.
set spare_channel_pitch 20.0
# The open half north of the register files is 60 um tall: rows of clusters every
# 24 um along, staggered, put the outer rows 4 um in from its edges and the others
# 20 um apart.
set spare_pitch 24.0
