# Row block placement reports
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow}
read_lef -library $router_lef
read_liberty -corner slow $router_liberty(slow)
read_db $build/place.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report [open $report_dir/place_timing.rpt w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
proc worst {args} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max {*}$args] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} {
    return "-"
  }
  return [format "%.1f" [tcl::mathfunc::min {*}$slacks]]
}
proc router_pins {column pattern} {
  return [get_pins "gen_router\\\[$column\\\].u_router/$pattern"]
}

# Summarize setup at the slow corner
say "Row block placement, func mode, slow corner, placement parasitics, ideal clocks (ps)"
say [format "wns %.1f" [sta::worst_slack -max]]
say [format "tns %.1f" [sta::total_negative_slack -max]]
foreach clock {clk pclk} {
  say "worst slack of paths captured by $clock: [worst -to [get_clocks $clock]]"
}

# Check each router-to-router link
# Router k's east outputs meet router k + 1's west inputs, and router k + 1's west outputs meet router k's east
# inputs, each inside the 540 ps budgets of both routers.
say ""
say [format "%-10s %-10s %10s %10s" from to eastbound westbound]
for {set column 0} {$column < 7} {incr column} {
  set next [expr {$column + 1}]
  set eastbound [worst -from [router_pins $column east_out_*] -to [router_pins $next west_in_*]]
  set westbound [worst -from [router_pins $next west_out_*] -to [router_pins $column east_in_*]]
  say [format "%-10s %-10s %10s %10s" router$column router$next $eastbound $westbound]
}

# Check the paths between the row logic and the routers
say ""
say [format "%-8s %10s %10s %10s %10s" router cfg rst_n events coord]
for {set column 0} {$column < 8} {incr column} {
  say [format "%-8s %10s %10s %10s %10s" router$column \
    [worst -to [router_pins $column cfg*]] [worst -to [router_pins $column rst_n]] \
    [worst -from [router_pins $column event_*]] [worst -to [router_pins $column coord_*]]]
}

# Check the block ports by interface
say ""
say [format "%-8s %10s %10s" ports inputs outputs]
foreach group {local north south west_ east_ apb_ scan_} {
  set inputs [get_ports $group* -filter "direction == input"]
  set outputs [get_ports $group* -filter "direction == output"]
  say [format "%-8s %10s %10s" $group [worst -from $inputs] [worst -to $outputs]]
}

# List the worst paths
say ""
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $report_dir/place_timing.rpt
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 >> $report_dir/place_timing.rpt
foreach column {3 4} {
  report_checks -path_delay max -from [router_pins $column east_out_*] -to [router_pins [expr {$column + 1}] west_in_*] \
    -fields {slew cap input_pins} -digits 1 >> $report_dir/place_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_timing.rpt
puts "report: wrote $report_dir/place_timing.rpt"

# Measure where the standard cells sit
# The areas are the row logic region at the west end, the spine, the north band, the channels and the east end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set router_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend router_boxes [$inst getBBox]
  }
}
set first [lindex [lsort -integer -index 0 [lmap box $router_boxes {list [$box xMin] [$box xMax] [$box yMin] [$box yMax]}]] 0]
set last [lindex [lsort -integer -index 0 [lmap box $router_boxes {list [$box xMin] [$box xMax] [$box yMin] [$box yMax]}]] end]
lassign $first west_edge - spine_top band_bottom
set east_edge [lindex $last 1]
foreach area {row_logic spine band channels east_end} {
  set used($area) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  if {$x < $west_edge} {
    set area row_logic
  } elseif {$x >= $east_edge} {
    set area east_end
  } elseif {$y < $spine_top} {
    set area spine
  } elseif {$y >= $band_bottom} {
    set area band
  } else {
    set area channels
  }
  set used($area) [expr {$used($area) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $report_dir/place_timing.rpt a]
say ""
foreach area {row_logic spine band channels east_end} {
  say [format "cell area %-10s %9.1f um2" $area $used($area)]
}
close $report
