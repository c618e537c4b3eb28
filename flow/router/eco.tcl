# Router ECO on the routed database
source flow/common/session.tcl
read_libraries {slow fast}

set build build/router
set reports $build/reports
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints constraints/router_func.sdc
source flow/router/test_controls.tcl

set top_routing_layer M6
set routing_adjustment 0.25
source flow/common/layers.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# Read the routed parasitics for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_$corner.spef
}

# Measure the misses on the routed wires
proc misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slew \
    $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0}]
}

# Record every instance's master and place, to find what the repair touched
set block [ord::get_db_block]
proc placement_key {inst} {
  set box [$inst getBBox]
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

if {[misses]} {
  foreach inst [$block getInsts] {
    set before([$inst getName]) [placement_key $inst]
  }

  # Repair on the routed parasitics and legalize
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 10
  # The reroute of the touched nets took 5.0 ps of hold back on the fourth pass (a 3 ps margin ended at -1.8 ps at
  # FF), so the margin is 8 ps; setup keeps over 130 ps at SS.
  repair_timing -hold -hold_margin 8 -max_buffer_percent 10
  detailed_placement

  # Take the wires off every net whose pins were added, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [placement_key $inst]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: rerouting [dict size $touched] nets"

  # Route the changes and fill again
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set fill_cells {}
  foreach vt $vt_flavors {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
} else {
  puts "eco: nothing to repair"
}

write_db $build/final.odb
write_def $build/final.def
puts "eco: wrote $build/final.odb and $build/final.def"

# Extract the final wires for the views and reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast typical} {
  write_spef $build/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
misses
report_tns -digits 1
puts "eco: wrote $build/final_slow.spef, final_fast.spef and final_typical.spef"
