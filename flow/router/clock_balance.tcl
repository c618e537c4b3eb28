# Clock tree balancing

# Map each register clock pin of the ungated and gated trees to its leaf driver, with its arrival in ps
proc clock_leaf_arrivals {} {
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set term [sta::sta_to_db_pin $pin]
    set net [$term getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} continue
    dict lappend leaves [$driver getName] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return $leaves
}

# Tell whether a clock driver also feeds buffers or clock gates, so that delaying it would move other leaves
proc clock_drives_buffers {driver} {
  set output [$driver findITerm Y]
  if {$output eq "NULL"} { set output [$driver findITerm GCLK] }
  foreach term [[$output getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[[$term getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} { return 1 }
  }
  return 0
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Upsize clock buffers that drive more than the given load
proc clock_upsize_loaded {limit_ff master_name} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match BUFx12_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set load [expr {[sta::Net_capacitance [get_nets [$net getName]] [sta::cmd_scene] max] * 1e15}]
    if {$load > $limit_ff} {
      replace_cell [$inst getName] $master_name
      incr count
    }
  }
  return $count
}

# Stage and leaf cells, ordered by the delay they give at a leaf at the slow corner
set clock_stage_cells [lmap cell {BUFx3 BUFx2 BUFx5 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {string cat $cell _ASAP7_75t_ $primary_vt}]
set clock_leaf_cells [lmap cell {BUFx6f BUFx4f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {string cat $cell _ASAP7_75t_ $primary_vt}]

# Move one leaf a step toward the target: the stage for a large error, the leaf driver for a small one
proc clock_trim_step {leaf stage error} {
  global clock_stage_cells clock_leaf_cells
  set block [ord::get_db_block]
  set stage_last [expr {[llength $clock_stage_cells] - 1}]
  set leaf_last [expr {[llength $clock_leaf_cells] - 1}]
  set stage_step [lsearch -exact $clock_stage_cells [[$stage getMaster] getName]]
  set leaf_step [lsearch -exact $clock_leaf_cells [[[$block findInst $leaf] getMaster] getName]]
  if {$stage_step < 0 || $leaf_step < 0} {
    return 0
  }
  if {$error < -6 && $stage_step < $stage_last} {
    replace_cell [$stage getName] [lindex $clock_stage_cells [incr stage_step]]
  } elseif {$error < 0 && $leaf_step < $leaf_last} {
    replace_cell $leaf [lindex $clock_leaf_cells [incr leaf_step]]
  } elseif {$error < 0 && $stage_step < $stage_last} {
    replace_cell [$stage getName] [lindex $clock_stage_cells [incr stage_step]]
  } elseif {$error > 6 && $stage_step > 0} {
    replace_cell [$stage getName] [lindex $clock_stage_cells [incr stage_step -1]]
  } elseif {$error > 0 && $leaf_step > 0} {
    replace_cell $leaf [lindex $clock_leaf_cells [incr leaf_step -1]]
  } elseif {$error > 0 && $stage_step > 0} {
    replace_cell [$stage getName] [lindex $clock_stage_cells [incr stage_step -1]]
  } else {
    return 0
  }
  return 1
}

# Measure the leaves against the target, and report
proc clock_leaf_errors {target_name slack tolerance label} {
  upvar $target_name target
  set means [dict map {leaf values} [clock_leaf_arrivals] { clock_mean $values }]
  if {$target eq ""} { set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - $slack}] }
  set errors [dict map {leaf value} $means { expr {$value - $target} }]
  set off [llength [lmap e [dict values $errors] {if {abs($e) > $tolerance} {set e} continue}]]
  puts [format "clock balance: %s, target %.1f ps, leaf means %.1f to %.1f ps, %d of %d leaves off by more than %.1f ps" \
    $label $target [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $off \
    [dict size $means] $tolerance]
  return $errors
}

# Bring every leaf to the latest leaf's arrival, on placement parasitics
# Each leaf driver first gets a stage of its own in front of it, so that trimming one leaf no longer changes the
# load on the net that its neighbours share. Each pass then measures the leaves again and moves every leaf that is
# off by more than the tolerance one step.
proc clock_balance_leaves {tolerance slack passes} {
  global clock_stage_cells clock_leaf_cells
  set block [ord::get_db_block]
  set index 0
  set stages {}
  estimate_parasitics -placement
  foreach leaf [dict keys [clock_leaf_arrivals]] {
    set driver [$block findInst $leaf]
    if {[clock_drives_buffers $driver]} continue
    if {[lsearch -exact $clock_leaf_cells [[$driver getMaster] getName]] < 0} continue
    dict set stages $leaf [clock_insert_stage $driver [lindex $clock_stage_cells 1] $index]
    incr index
  }
  set target ""
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set errors [clock_leaf_errors target $slack $tolerance "pass $pass"]
    if {$pass == $passes} break
    dict for {leaf error} $errors {
      if {abs($error) > $tolerance && [dict exists $stages $leaf]} {
        clock_trim_step $leaf [dict get $stages $leaf] $error
      }
    }
  }
  return $index
}

# Trim the leaves again on the parasitics that are loaded, by sizing alone
# The stages stay where placement put them, so only the resized cells need legalizing and their nets rerouting.
proc clock_trim_leaves {tolerance slack passes} {
  set block [ord::get_db_block]
  set target ""
  set changed 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set errors [clock_leaf_errors target $slack $tolerance "trim $pass"]
    if {$pass == $passes} break
    dict for {leaf error} $errors {
      if {abs($error) <= $tolerance} continue
      set input [[$block findInst $leaf] findITerm A]
      if {$input eq "NULL"} continue
      set stage ""
      foreach term [[$input getNet] getITerms] {
        if {[$term isOutputSignal] && [string match clock_balance_* [[$term getInst] getName]]} {
          set stage [$term getInst]
        }
      }
      if {$stage ne ""} {
        incr changed [clock_trim_step $leaf $stage $error]
      }
    }
  }
  return $changed
}

# Put one buffer in front of a leaf driver, at its place
proc clock_insert_stage {driver master_name index} {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  if {$input eq "NULL"} { set input [$driver findITerm CLK] }
  set parent [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clock_balance_$index"]
  set net [odb::dbNet_create $block "clock_balance_net_$index"]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}
