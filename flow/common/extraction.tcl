# Parasitic extraction of routed layouts
#
# The router's own extractor reads the same rules with a capacitance model of its
# own. On the same layout it put the top's clock trunks in the bands up to 18% below
# sign-off's figure and many short nets 20% to 50% above it, and none of its options
# or older versions brought the trunks closer. So every stage extracts as sign-off does,
# with OpenROAD's extractor on the layout's DEF and the settings below, and the timer
# reads the SPEF back.

set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set extraction_model 0

# Neither the technology LEF nor the rules give a via resistance, so each cut takes
# the platform's setRC.tcl value in ohms, as sign-off does (V9, which the platform
# leaves out, as V8).
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# LEF files that a DEF of this level needs: the partitions' abstracts at the top,
# the SRAMs in a partition
proc extraction_lefs {} {
  set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS_LIST)]
  if {$::env(LEVEL) eq "gje_top"} {
    return [concat $lefs $::env(PARTITION_LEFS)]
  }
  return [concat $lefs $::env(MACRO_LEFS_LIST)]
}

# Extracts DEF into SPEF in a session of its own. It fails on a failed session and
# on a SPEF without a routed net.
proc extract_def {def spef} {
  set log $::env(LEVEL_DIR)/logs/extract_[file rootname [file tail $spef]].log
  file mkdir [file dirname $log] [file dirname $spef]
  file delete -force $spef
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [extraction_lefs]
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit \
                $::env(FLOW_DIR)/common/extract.tcl >& $log} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  set nets 0
  if {[file exists $spef]} {
    set file [open $spef]
    while {[gets $file line] >= 0} {
      if {[string match "\*D_NET *" $line]} {
        incr nets
      }
    }
    close $file
  }
  if {$nets == 0} {
    error "extraction of $def wrote no net into $spef, see $log"
  }
  puts "extraction: $nets nets from $def into $spef"
}
