# Row block ECO: write the final database and views, then extract them and report the clock arrivals and timing
set ::eco_db build/noc_row/eco_routed.odb
source flow/noc_row/eco_session.tcl

# Write the final database before extraction rewrites its wires (see eco_session.tcl)
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco_final: wrote $build/final.odb, final.def and final.v"

extract_to $build/final.spef
read_parasitics $build/final.spef
puts [format "eco_final: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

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
