# Spares for the null-skipping revision, and the margin that the base keeps for it
#
# The null-skipping change gates each slice's three column selects (measure,
# complement, one) of each of its four columns with select AND NOT (S1 null AND code
# bit 2): one OA21 a select, 48 in all, fed from the QN outputs of the S1 null flop
# and of the column's code bit 2 flop. Those flops already stand at the select cells
# (flow/gje_combine/eco_feeds.tcl). Here each gate gets a spare OA21 beside the cell
# that drives its select, with a tie-low cell of its own, and each slice's null flop a
# spare buffer beside it, because that flop feeds twelve gates across four columns.
# They are SLVT: they lie on the merge paths, the longest of the partition. The
# select drivers stay where the first placement put them (FIRM through the timed
# placement) and are dont_touch, so that each spare stays beside its select.
#
# After the placement's repair a trial patch connects the spares as the change would,
# reads the worst slack through each gated select with and without it, and takes the
# trial out again. The base then keeps that difference, plus an allowance for routing,
# on every path through the select's driver (a set_max_delay of the period less the
# difference, in the layout stages only), so that the patched layout closes by routing
# alone.

set nullskip_gate_master OA21x2_ASAP7_75t_SL
set nullskip_buffer_master BUFx4f_ASAP7_75t_SL
set nullskip_tie_master TIELOx1_ASAP7_75t_L
# Allowance (ps) for what routing and the tree add to the patch's cost beyond the
# placement estimate: the cell-adding ECO of release 1.1 read the gated merge paths
# 10 to 22 ps better by estimate than on the extracted route.
set nullskip_route_allowance 20.0
set nullskip_kinds {measure complement one}
set nullskip_slices 4
set nullskip_columns 4

proc nullskip_find {kind name} {
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [[ord::get_db_block] find$kind $spelling]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "nullskip spares: no [string tolower $kind] $name"
}

proc nullskip_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "nullskip spares: net [$net getName] has no driver"
}

proc nullskip_select_net {slice kind column} {
  return [nullskip_find Net "u_slice$slice.u_operand.select_$kind\[$column\]"]
}

proc nullskip_spare_with_tie {name master_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::nullskip_tie_master] ${name}_tielo]
  set net [odb::dbNet_create $block ${name}_tie_low]
  [$tie findITerm L] connect $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return [list $inst $tie]
}

# Spares beside the select drivers and the null flops; returns them, and sets
# ::nullskip_select_drivers to the drivers, which stay FIRM until the timed
# placement is done.
proc nullskip_spares_insert {} {
  set insts {}
  set ::nullskip_select_drivers {}
  for {set slice 0} {$slice < $::nullskip_slices} {incr slice} {
    for {set column 0} {$column < $::nullskip_columns} {incr column} {
      foreach kind $::nullskip_kinds {
        set driver [[nullskip_driver [nullskip_select_net $slice $kind $column]] getInst]
        lappend ::nullskip_select_drivers $driver
        lappend insts {*}[nullskip_spare_with_tie "spare_nullskip_u_slice${slice}_${kind}_$column" \
          $::nullskip_gate_master {*}[$driver getLocation]]
      }
    }
    set flop [nullskip_find Inst "u_slice$slice.s1_null\$_DFF_P_"]
    lappend insts {*}[nullskip_spare_with_tie "spare_nullskip_u_slice${slice}_feed" \
      $::nullskip_buffer_master {*}[$flop getLocation]]
  }
  set ::nullskip_select_drivers [lsort -unique $::nullskip_select_drivers]
  puts "nullskip spares: [llength $insts] cells beside [llength $::nullskip_select_drivers] select drivers and $::nullskip_slices null flops"
  return $insts
}

proc nullskip_flop_output {name} {
  set net [[nullskip_find Inst $name] findITerm QN]
  if {[$net getNet] eq "NULL"} {
    error "nullskip spares: $name has no output net"
  }
  return [$net getNet]
}

proc nullskip_worst_slack {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {![string is double -strict $slack]} {
    error "nullskip trial: no setup slack at $pin_name"
  }
  return $slack
}

# The trial patch, its cost per select in ps, and the margin file
proc nullskip_trial {margin_file} {
  set block [ord::get_db_block]
  set period [get_property [get_clocks clk] period]
  estimate_parasitics -placement
  set gates {}
  for {set slice 0} {$slice < $::nullskip_slices} {incr slice} {
    for {set column 0} {$column < $::nullskip_columns} {incr column} {
      foreach kind $::nullskip_kinds {
        set net [nullskip_select_net $slice $kind $column]
        set driver [nullskip_driver $net]
        set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        lappend gates [list $slice $column $kind $net $driver_pin [nullskip_worst_slack $driver_pin]]
      }
    }
  }

  # connect; the spares are dont_touch outside the trial
  set trial_cells {}
  for {set slice 0} {$slice < $::nullskip_slices} {incr slice} {
    lappend trial_cells [nullskip_find Inst "spare_nullskip_u_slice${slice}_feed"]
    foreach kind $::nullskip_kinds {
      for {set column 0} {$column < $::nullskip_columns} {incr column} {
        lappend trial_cells [nullskip_find Inst "spare_nullskip_u_slice${slice}_${kind}_$column"]
      }
    }
  }
  foreach inst $trial_cells {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  set undo {}
  set feeds [dict create]
  for {set slice 0} {$slice < $::nullskip_slices} {incr slice} {
    set buffer [nullskip_find Inst "spare_nullskip_u_slice${slice}_feed"]
    set tie [[$buffer findITerm A] getNet]
    set feed [odb::dbNet_create $block "nullskip_trial_feed_$slice"]
    [$buffer findITerm A] connect [nullskip_flop_output "u_slice$slice.s1_null\$_DFF_P_"]
    [$buffer findITerm Y] connect $feed
    dict set feeds $slice $feed
    lappend undo [list $buffer $tie $feed]
  }
  foreach gate $gates {
    lassign $gate slice column kind net
    set spare [nullskip_find Inst "spare_nullskip_u_slice${slice}_${kind}_$column"]
    set tie [[$spare findITerm B] getNet]
    set gated [odb::dbNet_create $block "nullskip_trial_${slice}_${kind}_$column"]
    set loads {}
    # loads that decode another select stay on the ungated net, as in the change
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        lappend loads $iterm
        $iterm disconnect
        $iterm connect $gated
      }
    }
    [$spare findITerm A1] connect [dict get $feeds $slice]
    [$spare findITerm A2] connect [nullskip_flop_output "u_slice$slice.ops\[[expr {3 * $column + 2}]\]\$_DFF_P_"]
    [$spare findITerm B] connect $net
    [$spare findITerm Y] connect $gated
    lappend undo [list $spare $tie $gated $net $loads]
  }
  estimate_parasitics -placement

  # cost
  set costs {}
  set worst_cost 0.0
  foreach gate $gates {
    lassign $gate slice column kind net driver_pin base_slack
    set patched [nullskip_worst_slack "spare_nullskip_u_slice${slice}_${kind}_$column/Y"]
    set cost [expr {max(0.0, $base_slack - $patched)}]
    set worst_cost [expr {max($worst_cost, $cost)}]
    lappend costs [list $driver_pin $cost $base_slack $patched "u_slice$slice $kind $column"]
  }

  # take it out again
  foreach entry [lreverse $undo] {
    if {[llength $entry] == 3} {
      lassign $entry buffer tie feed
      [$buffer findITerm Y] disconnect
      [$buffer findITerm A] connect $tie
      odb::dbNet_destroy $feed
    } else {
      lassign $entry spare tie gated net loads
      [$spare findITerm Y] disconnect
      foreach pin {A1 A2 B} {
        [$spare findITerm $pin] connect $tie
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbNet_destroy $gated
    }
  }
  foreach inst $trial_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  estimate_parasitics -placement

  set handle [open $margin_file w]
  puts $handle "# generated by flow/gje_combine/nullskip_spares.tcl from the trial patch at placement"
  puts $handle "# select driver, trial cost (ps), base and patched slack (ps); then the margin it keeps"
  foreach entry $costs {
    lassign $entry driver_pin cost base patched label
    puts $handle [format "# %s: %s cost %.1f, slack %.1f -> %.1f" $label $driver_pin $cost $base $patched]
  }
  foreach entry $costs {
    lassign $entry driver_pin cost
    set limit [expr {$period - $cost - $::nullskip_route_allowance}]
    puts $handle [format "set_max_delay %.1f -through \[get_pins {%s}\]" $limit $driver_pin]
  }
  close $handle
  puts [format "nullskip trial: 48 gates, worst cost %.1f ps at placement, margin file %s" $worst_cost $margin_file]
}
