# Row block timing ECO on the routed database
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow fast typical}
read_lef -library $router_lef
foreach corner {slow fast typical} {
  read_liberty -corner $corner $router_liberty($corner)
}
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

set top_routing_layer M7
set routing_adjustment 0.25
source flow/common/layers.tcl
set_dont_use $dont_use


# Extract the routed wires and read them at every corner
# The kit has one set of extraction rules, so the three corners share one SPEF.
define_process_corner -ext_model_index 0 X
proc extract_all {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}
extract_all $build/route.spef

# Read the constraints again on the extracted wires, so that at_mean_arrival picks the port reference register
# from the routed clock tree (see global_route.tcl), then the wires again, since a load that the SDC sets after
# them is timed wrongly until they are read again
read_constraints $func_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/route.spef
}

# Mend the misses left after routing
# A round removes the fillers, repairs slew and setup in the functional mode and hold with the test controls
# free, legalizes, reroutes the changed nets and fills again. It runs only when one of these misses, so a clean
# routed block passes through as it is.
proc test_controls {state} {
  foreach port {test_mode scan_en} {
    if {$state eq "free"} {
      unset_case_analysis [get_ports $port]
    } else {
      set_case_analysis 0 [get_ports $port]
    }
  }
}
set setup_slack [sta::worst_slack -max]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
test_controls free
set hold_slack [sta::worst_slack -min]
test_controls held
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup_slack $hold_slack $slew_misses $capacitance_misses]
# Allow the repair round to be left out by ECO_ROUNDS=0, for a first pass that only needs the routed database
# written as final; such a run must say so in its record.
set eco_rounds 1
if {[info exists ::env(ECO_ROUNDS)]} {
  set eco_rounds $::env(ECO_ROUNDS)
}
if {!$eco_rounds} {
  puts "eco: repair round left out (ECO_ROUNDS=0)"
} elseif {$setup_slack < 0 || $hold_slack < 0 || $slew_misses || $capacitance_misses} {
  # Record every instance's master and place, to find what the repair touches
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set before([$inst getName]) [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  test_controls free
  # Repair stops with an error once it reaches its buffer limit; what is left is reported below.
  if {[catch {repair_timing -hold -hold_margin 2 -max_buffer_percent 20} message]} {
    puts "eco: hold repair stopped: $message"
  }
  test_controls held
  set_dont_use $dont_use
  detailed_placement

  # Take the wires off every net whose pins were added, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} continue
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
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 6 -verbose 1
  filler_placement [list FILLER_ASAP7_75t_$primary_vt FILLERxp5_ASAP7_75t_$primary_vt]
  global_connect
  extract_all $build/eco.spef
  puts [format "eco: after the round setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  puts "eco: nothing to mend"
}

# Report the final clock arrivals and timing at each corner
set block [ord::get_db_block]
source flow/noc_row/clock_report.tcl
write_clock_report $report_dir/final_clock.rpt "Row block clock arrivals, routed and extracted (ps)"
set report [open $report_dir/final_timing.rpt w]
foreach corner {slow fast typical} {
  set setup [sta::worst_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  test_controls free
  set shift_hold [sta::worst_slack -corner $corner -min]
  test_controls held
  puts $report [format "%-8s setup %8.1f ps  hold %8.1f ps  hold with scan_en free %8.1f ps" $corner $setup $hold \
    $shift_hold]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco: wrote $build/final.odb, final.def and final.v"
