# Libraries for every stage of the top level

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS_LIST) {
  read_lef $lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}

# Liberty by corner, slow for setup and fast for hold. The partitions' views come
# last in each, because the first file sets the units.
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
