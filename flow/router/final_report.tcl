# Router final reports
source flow/common/session.tcl
read_libraries {slow fast}

set build build/router
set reports $build/reports/final
file mkdir $reports
read_db $build/final.odb

# Time the built tree with the extracted parasitics
set ::clock_tree_built 1
read_constraints constraints/router_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}

# Summarize setup at the slow corner and hold at both corners
proc worst_slack {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_slow_ps %.1f" [worst_slack slow max]]
puts $summary [format "hold_wns_slow_ps %.1f" [worst_slack slow min]]
puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack fast min]]

# Find the fork loop's registers by unit, as at placement
proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      error "final_report: no register matches $pattern"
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

# Report the ten worst setup paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end -digits 1 > $reports/timing.txt
close $summary
puts "final_report: [exec cat $reports/summary.txt]"

# Draw the routed router without its supply nets
set image_options {}
foreach option {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}} {
  lappend image_options -display_option $option
}
save_image -width 600 {*}$image_options $reports/router_final.png
