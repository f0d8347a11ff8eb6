# Top level power grid: rails in the bands, M7 straps onto the partitions' M6 pins,
# and an M8 and M9 mesh under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps centred at 20k + 5 (VDD) and 20k + 15 (VSS), 0.544 um wide as the
# partitions' M6 pins expect. M9 takes the same places, so that every 16 um pad of
# the 40 um bump lattice has a strap of its own net under it. Note that the stripe
# offset counts to the strap's centre.
set strap_width 0.544
set mesh_width 1.6
set pitch 20.0

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch $pitch \
  -offset 5.0 -spacing [expr {10.0 - $strap_width}] -starts_with POWER -extend_to_boundary
# A second pair of M7 straps, VDD at 20k + 10 and VSS at 20k + 20, halves the
# rails' run to a strap in the bands. A rail segment 20 um long between two VDD
# straps dropped 10.9 mV (1.55%) under the south band's output stage, where a
# clock buffer and a row of flops draw their current from its middle. These straps
# meet no partition pin, which lie only at 20k + 5 and 20k + 15.
add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch $pitch \
  -offset 10.0 -spacing [expr {10.0 - $strap_width}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $pitch \
  -offset 5.0 -spacing [expr {10.0 - $mesh_width}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $pitch \
  -offset 5.0 -spacing [expr {10.0 - $mesh_width}] -starts_with POWER -extend_to_boundary

# Via arrays get explicit cut pitches above M6, because the default arrays break
# the kit's via spacing rules there.
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to the 0.544 um M7 straps would take the wide power
# via, whose V6 cuts stand 34 nm apart against the kit's 45 nm (V6.S.1-2-3, 30,512
# markers in the first whole sign-off of the top); a 78 nm cut pitch keeps 46 nm.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, whose only supply pins are M6 spots under the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {gje_bank gje_combine}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
