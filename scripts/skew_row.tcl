# Row clock arrivals at its registers and router clk pins, one corner
source scripts/timing_common.tcl

set check "skew noc_row $::env(SKEW_CORNER)"
run_check $check {
  quiet_messages
  set corner $::env(SKEW_CORNER)
  read_corner_liberty $check $corner
  if {![file readable $::env(SKEW_ROUTER_LIB)]} {
    verdict $check 0 "cannot read $::env(SKEW_ROUTER_LIB)"
  }
  read_liberty $::env(SKEW_ROUTER_LIB)
  read_layout $check $::env(SKEW_LAYOUT)
  read_parasitics $check $::env(SKEW_SPEF)
  read_checked_sdc $check constraints/noc_row_func.sdc

  # Apply a test case's change to the row's timing
  set case [setting SKEW_ROW_CASE ""]
  if {$case ne ""} {
    puts "$check: applying $case"
    source $case
  }

  # Measure the row's own registers
  # Routers and SRAMs are macros here and are left out of the mean, as for the row's port budgets.
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  if {[dict size $arrivals] == 0} {
    verdict $check 0 "no row register has a propagated clk arrival"
  }
  set total 0.0
  dict for {pin corners} $arrivals {
    set total [expr {$total + [ps [lindex [dict values $corners] 0]]}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  puts [format "%s: %d row registers, mean clk arrival %.1f ps" $check [dict size $arrivals] $mean]

  # Measure each router's clk pin
  set output [open $::env(SKEW_OUT) w]
  puts $output "mean\t$mean"
  for {set k 0} {$k < 8} {incr k} {
    set pin [get_pins -quiet "gen_router\\\[$k\\\].u_router/clk"]
    if {$pin eq ""} {
      close $output
      verdict $check 0 "no clk pin on router $k"
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} {
      close $output
      verdict $check 0 "router $k clk pin has no propagated clk arrival"
    }
    set arrival [ps [lindex [dict values [dict get $times clk]] 0]]
    puts [format "%s: router %d clk pin at %.1f ps" $check $k $arrival]
    puts $output "router_clk\t$k\t$arrival"
  }
  close $output
  session_done $check "arrivals written to $::env(SKEW_OUT)"
}
