# Row block timing views
source flow/noc_row/config.tcl
# The row's second ECO round swaps some cells for their RVT and SLVT twins, so all three flavours are read
set ::env(VT_FLAVORS) {L R SL}
source flow/common/platform.tcl
source flow/common/session.tcl
set work $::env(HANDOFF_WORK)
file mkdir $work

# Pick the corner of this session
# Each corner is written in a session of its own, because with several corners loaded every view gets the slow
# corner's clock-to-output delays.
set corner $::env(CORNER)
if {$corner ni {slow fast typical}} {
  error "noc_row_model: CORNER must be slow, fast or typical, not $corner"
}
read_libraries [list $corner]

# Read the routed row with its routers as macros
read_lef -library $router_lef
read_liberty -corner $corner $router_liberty($corner)
set database $build/final.odb
read_db $database
puts "noc_row_model: $corner views from $database with the routers of $router_views"

# Read the functional constraints without their input drivers and the scan_out exception
# write_timing_model would count the driving cell into every arc of the view, and the chip drives the row's pins
# with its own cells. The setup false path through the routers' scan_out pins holds only while scan_en is low,
# which this view releases below. Kept, it leaves the row's scan_out arcs with their early delays alone.
set sdc_text [read [set channel [open $func_sdc]]]
close $channel
set view_sdc $work/noc_row_views.sdc
set channel [open $view_sdc w]
puts $channel "# Written by flow/handoff/noc_row_model.tcl from $func_sdc, without set_driving_cell and the scan_out false path"
set skipped 0
foreach line [split $sdc_text \n] {
  set command [string trim $line]
  if {[string match "set_driving_cell*" $command]} {
    continue
  }
  if {[string match "set_false_path -setup -through*u_router/scan_out*" $command]} {
    incr skipped
    continue
  }
  puts $channel $line
}
close $channel
if {$skipped != 1} {
  error "noc_row_model: expected one setup false path through the router scan_out pins in $func_sdc, found $skipped"
}
read_constraints $view_sdc

# Keep the scan arcs in the view
# One view serves both modes at the chip, so the test controls that the functional SDC holds low are released.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Read the extracted parasitics and time the built tree from the pin
read_spef $build/final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view
set liberty_file $work/noc_row_$corner.lib
write_timing_model -library_name noc_row_$corner -cell_name noc_row $liberty_file
puts "noc_row_model: wrote $liberty_file"

# Give the clock tree paths the routers' own insertion
# write_timing_model picks the earliest and latest clock sinks counting a router's internal insertion, but writes
# only the delay to the sink's pin. Where a router clk pin is the extreme sink the view then lacks the router's
# insertion, and at the fast corner the latest insertion came out below the earliest. The model is timed without
# derates, so the latencies that report_clock_latency gives without them, internal latency included, are written
# in place of the model's.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc clock_latencies {clock file} {
  report_clock_latency -clocks $clock -include_internal_latency -digits 5 > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set latencies {}
  foreach line $lines {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
      dict set latencies $edge [list $early $late]
    }
  }
  if {![dict exists $latencies rise] || ![dict exists $latencies fall]} {
    error "noc_row_model: no rise and fall latency of $clock in $file"
  }
  return $latencies
}
set channel [open $liberty_file]
set text [read $channel]
close $channel
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set latencies [clock_latencies $clock $work/${clock}_latency_$corner.txt]
  set start [string first "pin(\"$clock\") \{" $text]
  set end [string first "\n    \}" $text $start]
  if {$start < 0 || $end < 0} {
    error "noc_row_model: no pin $clock in $liberty_file"
  }
  set block [string range $text $start $end]
  foreach side {min max} index {0 1} {
    set rise [format %.5f [lindex [dict get $latencies rise] $index]]
    set fall [format %.5f [lindex [dict get $latencies fall] $index]]
    set pattern {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+}
    append pattern {("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
    set pattern [string map [list SIDE $side] $pattern]
    if {[regsub $pattern $block "\\1$rise\\2$fall" block] != 1} {
      error "noc_row_model: expected one ${side}_clock_tree_path on $clock in $liberty_file"
    }
    puts "noc_row_model: $clock $side clock tree path rise $rise ps, fall $fall ps"
  }
  set text [string replace $text $start $end $block]
}
set channel [open $liberty_file w]
puts -nonewline $channel $text
close $channel

# Write the LEF once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/noc_row.lef
  puts "noc_row_model: wrote $work/noc_row.lef"
}
