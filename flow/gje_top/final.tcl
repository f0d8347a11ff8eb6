# Final files of the top: the same steps as a partition's

source $::env(FLOW_DIR)/common/final.tcl
