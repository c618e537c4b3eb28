# Router placement reports
source flow/common/session.tcl
read_libraries {slow fast}

set build build/router
set reports $build/reports
file mkdir $reports
read_db $build/place.odb
read_constraints constraints/router_func.sdc

set top_routing_layer M6
set routing_adjustment 0.25
source flow/common/layers.tcl
estimate_parasitics -placement

# Summarize setup at the slow corner and hold at both corners
proc worst_slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}
proc total_negative_slack {scene side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_slow_ps %.1f" [worst_slack slow max]]
puts $summary [format "setup_tns_slow_ps %.1f" [total_negative_slack slow max]]
puts $summary [format "hold_wns_slow_ps %.1f" [worst_slack slow min]]
puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack fast min]]

# Report the ten worst setup paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew capacitance fanout} -digits 1 > $reports/timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end -digits 1 >> $reports/timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1 > $reports/hold.txt

# Find the fork loop's registers by unit
# The loop starts at the switch-allocation state (input VC queues and offers, the shared priority order and the
# output credits) and ends at every register that the fork updates in the same cycle. Link and flit registers are
# left out, so the worst path found is one of allocation and fork.
proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      error "report: no register matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}
set fork_starts [registers {
  u_input_*.gen_vc* u_input_*.switch_* u_input_*.offer* u_priority_order.* u_output_*.credit_* u_output_*.room*
  u_output_*.free*
}]
set fork_ends [registers {
  u_input_*.gen_vc* u_input_*.switch_* u_input_*.offer* u_priority_order.* u_output_*.credit_count*
  u_output_*.room* u_output_*.free* u_output_*.crossbar_* u_events.event_flit*
}]

# Report the worst fork-loop paths
report_checks -path_delay max -scenes slow -from $fork_starts -to $fork_ends -group_path_count 5 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -fields {slew capacitance fanout} -digits 1 > $reports/fork_loop.txt
set fork_path [lindex [find_timing_paths -path_delay max -scenes slow -from $fork_starts -to $fork_ends] 0]
puts $summary [format "fork_loop_slack_ps %.1f" [sta::time_sta_ui [$fork_path slack]]]

# Report electrical limits and utilization
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

# Draw the placement
set no_supply [list {Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}]
set image_options {}
foreach option $no_supply {
  lappend image_options -display_option $option
}
save_image -width 600 {*}$image_options $reports/router_place.png

# Estimate routing congestion from a global route
utl::teeFileBegin $reports/congestion.txt
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
utl::teeFileEnd
set congestion [exec cat $reports/congestion.txt]
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) / +(\d+) / +(\d+)} $congestion -> \
      resource demand usage horizontal vertical overflow]} {
  error "report: no congestion total in $reports/congestion.txt"
}
puts $summary "route_usage_pct $usage"
puts $summary "route_overflow $overflow"

# Record utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set used 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
puts $summary "placed_cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $summary [format "die_um %.3f x %.3f" [ord::dbu_to_microns [[$block getDieArea] dx]] \
  [ord::dbu_to_microns [[$block getDieArea] dy]]]
puts $summary [format "core_um %.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

close $summary
puts "report: [exec cat $reports/summary.txt]"
