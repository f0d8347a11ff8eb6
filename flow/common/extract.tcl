# Extraction session of extract_def: one DEF into one SPEF

source [file dirname [info script]]/extraction.tcl

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
dict for {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index $extraction_model X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
