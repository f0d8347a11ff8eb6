# Top level floorplan: one row of partitions between the north and south bands

source $::env(FLOW_DIR)/gje_top/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design gje_top

set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# partition sizes
set bank [$db findMaster gje_bank]
set combine [$db findMaster gje_combine]
set partition_height [microns [$bank getHeight]]
if {[microns [$combine getHeight]] != $partition_height} {
  error "gje_bank and gje_combine differ in height"
}

# Partitions stand west to east with their origins on a 20 um grid, so that the
# M7 straps at 20k + 5 and 20k + 15 land on every partition's M6 supply pins. The
# channel is what the grid leaves after each partition and may not pass 12 um.
set origin_grid 20.0
set channel_limit 12.0
# Bands are sized by their widest cut of horizontal wires, as counted on the routed
# layout of the 40 and 30 um bands: 1,210 wires above u_combine's centre in the
# north band and 1,058 at u_combine's west edge in the south band. M2, M4 and M6
# offer 45.8 tracks a micron after the global router's adjustments (0.4 on M2,
# 0.2 above), so the cuts need 26.4 and 23.1 um. Bands of 31.05 and 26.46 um fill
# 85% and 87% of that, and make the strip 892 x 178.47 um, 5.0:1.
set south_band [expr {98 * $row_height}]
set north_band [expr {115 * $row_height}]
set x 0.0
set east 0.0
foreach name {u_bank0 u_bank1 u_combine u_bank2 u_bank3} {
  set inst [$block findInst $name]
  set width [microns [[$inst getMaster] getWidth]]
  dict set origins $name $x
  set east [expr {$x + $width}]
  set x [expr {ceil($east / $origin_grid - 1e-9) * $origin_grid}]
  if {$name ne "u_bank3" && $x - $east > $channel_limit} {
    error "channel east of $name is [expr {$x - $east}] um, over $channel_limit"
  }
}
set die_width $east
set die_height [expr {$south_band + $partition_height + $north_band}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f um high" $die_width $die_height $partition_height]

# die and rows
# The core is the die, so that the bumps' M9 straps span the full height.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions
# Set by database rather than by the macro placer, which would snap the origins off
# the 20 um grid onto the cells' site grid.
dict for {name x} $origins {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $south_band]
  $inst setPlacementStatus FIRM
}

# tracks for the partitions' pins
# An origin that is not a whole number of track pitches puts a partition's pins off
# the top's M3 and M5 tracks, where the router can't reach them, so every other
# phase that an origin gives gets a track set of its own.
foreach {layer offset pitch} {M3 0.009 0.036 M5 0.012 0.048} {
  set phases {}
  dict for {name x} $origins {
    set phase [expr {round(fmod($x, $pitch) * 1000) / 1000.0}]
    if {$phase > 0 && $phase < $pitch && $phase ni $phases} {
      lappend phases $phase
      make_tracks $layer -x_offset [expr {$offset + $phase}] -x_pitch $pitch \
        -y_offset $offset -y_pitch $pitch
    }
  }
}

# taps
# Rows are cut 0.27 um clear of every partition. The channels' short rows get
# their taps from the same command, which check_floorplan counts.
cut_rows -halo_width_x 0.54 -halo_width_y 0.27
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}

set combine_west [dict get $origins u_combine]
set combine_east [expr {$combine_west + [microns [$combine getWidth]]}]
set centre [expr {$die_width / 2}]

# clk on the M5 track nearest the centre, the stream inputs above u_combine and the
# results below it
set clock_x [expr {0.012 + 0.048 * round(($centre - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.3}
set_io_pin_constraint -region top:$combine_west-$combine_east \
  -pin_names [concat [port_names s_axis_*] [port_names {rst_n scan_en scan_in*}]]
set_io_pin_constraint -region bottom:$combine_west-$combine_east \
  -pin_names [concat [port_names m_axis_*] [port_names scan_out*]]

# Pins keep 1 um clear of the supply straps, whose via stacks at the edge rows would
# shut an M5 pin in.
set clear {}
for {set x 5.0} {$x < $die_width} {set x [expr {$x + 5.0}]} {
  foreach edge {top bottom} {
    lappend clear -exclude $edge:[expr {$x - 1.0}]-[expr {$x + 1.0}]
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 {*}$clear

# scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

# power grid
source $::env(FLOW_DIR)/gje_top/power_grid.tcl

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(LEVEL_DIR)/floorplan.odb
write_def $::env(LEVEL_DIR)/floorplan.def
