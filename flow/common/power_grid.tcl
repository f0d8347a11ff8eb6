# Power grid: M1 and M2 rails, M5 and M6 straps, M5 over the macros' M4 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 5.4 um unless the level's configuration sets m5_strap_pitch
if {![info exists m5_strap_pitch]} {
  set m5_strap_pitch 5.4
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo {0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -dont_add_pins

# supply pins
# The top's M7 straps run north to south at a 20 um pitch, VDD centred 5 um and VSS
# 15 um past each multiple of 20 um. Pins are only the M6 spots under them, so that
# the drop along the M6 straps between two spots is counted in this level.
set strap_width 0.544
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach {net_name offset} {VDD 5.0 VSS 15.0} {
  set net [$block findNet $net_name]
  set term [odb::dbBTerm_create $net $net_name]
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set spots 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6 || [$box isVia]} continue
      for {set x $offset} {$x < $die_width} {set x [expr {$x + 20.0}]} {
        set low [expr {round(($x - $strap_width / 2) * $dbu)}]
        set high [expr {round(($x + $strap_width / 2) * $dbu)}]
        if {$low < [$box xMin] || $high > [$box xMax]} continue
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m6 $low [$box yMin] $high [$box yMax]
        $pin setPlacementStatus FIRM
        incr spots
      }
    }
  }
  puts "$net_name: $spots supply pins on M6"
}
