# Libraries for every stage of the top level

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS_LIST) {
  read_lef $lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}

# The partitions' slow views come last, because the first file sets the units.
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty $lib
}
