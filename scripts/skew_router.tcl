# Router clock arrivals at its port registers, one corner
source scripts/timing_common.tcl

# Registers joined to ports through wires and logic alone
proc cone_registers {ports registers} {
  set found {}
  foreach {direction step iterator} {input to out_edge_iterator output from in_edge_iterator} {
    set waiting {}
    set seen {}
    foreach port $ports {
      if {[sta::pin_direction [sta::get_port_pin $port]] eq $direction} {
        lappend waiting {*}[[sta::get_port_pin $port] vertices]
      }
    }
    while {[llength $waiting]} {
      set vertex [lindex $waiting end]
      set waiting [lrange $waiting 0 end-1]
      if {[dict exists $seen $vertex]} continue
      dict set seen $vertex 1
      set pin [$vertex pin]
      if {![$pin is_top_level_port]} {
        set instance [sta::get_full_name [$pin instance]]
        if {[dict exists $registers $instance] && [sta::pin_direction $pin] eq $direction} {
          dict set found $instance 1
          continue
        }
      }
      set edges [$vertex $iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational}} {
          lappend waiting [$edge $step]
        }
      }
      $edges finish
    }
  }
  return [dict keys $found]
}

set check "skew router $::env(SKEW_CORNER)"
run_check $check {
  quiet_messages
  set corner $::env(SKEW_CORNER)
  set layout $::env(SKEW_LAYOUT)
  read_corner_liberty $check $corner
  read_layout $check $layout {} router
  read_parasitics $check $::env(SKEW_SPEF)
  read_checked_sdc $check constraints/router_func.sdc

  # Measure each register's clock arrival
  # The arrival is taken midway between early and late, and SRAMs are left out, as for the port budgets' mean.
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set registers [sta::get_full_name [$pin instance]] [ps [lindex [dict values $corners] 0]]
  }
  if {[dict size $registers] == 0} {
    verdict $check 0 "no register has a propagated clk arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  puts [format "%s: %d registers, mean clk arrival %.1f ps" $check [dict size $registers] $mean]

  # Measure the clk port itself
  # Its arrival is the driving cell's delay, which the row replaces by its own tree, so the row's check subtracts it.
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin [get_ports clk]] vertices] 0] rise]
  if {![dict exists $times clk]} {
    verdict $check 0 "the clk port has no clk arrival"
  }
  set port_arrival [ps [lindex [dict values [dict get $times clk]] 0]]
  puts [format "%s: clk port at %.1f ps" $check $port_arrival]

  # Find the port registers of each port group
  # A register belongs to a port when a path of logic alone joins its D or Q to the port. clk, scan_en and
  # test_mode are left out, because the last two are held by case analysis and reach every scan flop.
  set groups {local north south west east cfg event rst_n coord scan}
  set group_registers {}
  foreach group $groups {
    set ports {}
    foreach port [get_ports * -filter "direction == input || direction == output"] {
      set name [get_full_name $port]
      if {$name in {clk scan_en test_mode}} continue
      if {[string match ${group}* $name]} {
        lappend ports $port
      }
    }
    if {![llength $ports]} {
      verdict $check 0 "no port of group $group"
    }
    dict set group_registers $group [cone_registers $ports $registers]
  }
  # Write the arrivals for the row's check
  set output [open $::env(SKEW_OUT) w]
  puts $output "mean\t$mean"
  puts $output "port_arrival\t$port_arrival"
  dict for {group instances} $group_registers {
    foreach instance $instances {
      puts $output "port_register\t$group\t$instance\t[dict get $registers $instance]"
    }
  }
  close $output

  # Report each group's spread against the mean
  foreach group $groups {
    set instances [dict get $group_registers $group]
    if {![llength $instances]} {
      puts "$check: $group has no port register"
      continue
    }
    set offsets [lmap instance $instances {expr {[dict get $registers $instance] - $mean}}]
    puts [format "%s: %-6s %5d registers, %+6.1f to %+6.1f ps from the mean" $check $group [llength $instances] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  session_done $check "arrivals written to $::env(SKEW_OUT)"
}
