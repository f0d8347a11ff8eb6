# Layout picture of a placed or routed level, for the documents
#
# Run as: openroad -no_splash -exit scripts/layout_picture.tcl
# with LEFS (technology LEF first), DEF and PNG in the environment, WIDTH for
# the picture's width in pixels, and optionally AREA and WIRES.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width 1200
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}

# AREA (x1 y1 x2 y2 in um) crops the picture, and WIRES=1 draws the signal and
# clock wires over the cells.
set area {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set area [list -area $::env(AREA)]
}
set wires false
if {[info exists ::env(WIRES)] && $::env(WIRES) eq "1"} {
  set wires true
}

# cells, macros and pins; signal wires only when asked, since they hide the floorplan
save_image -width $width {*}$area \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PNG)
