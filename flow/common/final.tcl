# Final files of a routed level: the netlist without physical cells, the parasitics
# and the DEF, all from one saved database (FINAL_SOURCE: route, or eco once an ECO
# stage has run).

source $::env(FLOW_DIR)/common/extraction.tcl

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set source $::env(FINAL_SOURCE)
read_db $level_dir/$source.odb

# Fillers, decaps and taps have no function and no Liberty timing; the netlist for
# simulation, equivalence and the top's timing leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set name [$master getName]
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* $name]
        || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      lappend physical $name
    }
  }
}
set final $level_dir/final
file mkdir $final
write_verilog -remove_cells $physical $final/$level.v
write_def $final/$level.def

# One extraction model; the timing of each corner reads it with that corner's Liberty.
extract_def $final/$level.def $final/$level.spef
puts "final: $final/$level.v, $final/$level.def and $final/$level.spef from $source.odb"
