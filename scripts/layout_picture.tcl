# Layout picture of a placed or routed level, for the documents
#
# Run as: openroad -no_splash -exit scripts/layout_picture.tcl
# with LEFS (technology LEF first), DEF and PNG in the environment, and WIDTH
# for the picture's width in pixels.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width 1200
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}

# cells, macros and pins, without signal wires, which would hide the floorplan
save_image -width $width \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PNG)
