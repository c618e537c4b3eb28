# Flat timing of the row and its eight routers, one mode and corner
source scripts/timing_common.tcl

# Latest data arrival at a leaf pin, over both edges
proc worst_arrival {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path ne "NULL" && $path ne ""} {
      set arrival [$path arrival]
      if {$worst eq "" || $arrival > $worst} {
        set worst $arrival
      }
    }
  }
  return $worst
}

# Leaf pins on the far side of a router pin: the loads inside for an input, the loads outside for an output
# Every path through the router pin passes exactly one of them.
proc far_leaves {router_pin} {
  set prefix "[sta::get_full_name [$router_pin instance]]/"
  set inbound [expr {[sta::pin_direction $router_pin] eq "input"}]
  set leaves {}
  set net [$router_pin net]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || ![$pin is_load]} continue
    set inside [string equal -length [string length $prefix] $prefix [sta::get_full_name $pin]]
    if {$inside == $inbound} {
      lappend leaves $pin
    }
  }
  $pins finish
  return $leaves
}

# Worst slack of the paths through a set of router pins, in ps, or "none"
proc worst_slack {side router_pins} {
  set worst ""
  foreach router_pin $router_pins {
    foreach pin [far_leaves $router_pin] {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e9} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Router pins by glob pattern
# A hierarchical pin's bus bit does not match an escaped bracket, so its brackets match any character here.
proc router_pins {k pattern} {
  return [get_pins -quiet "gen_router\\\[$k\\\].u_router/[string map {[ ? ] ?} $pattern]"]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check "flat $mode $corner"
run_check $check {
  quiet_messages
  set output [open $::env(FLAT_OUT) w]
  proc emit {args} {
    puts $::output [join $args \t]
  }

  # Read the netlists of both levels and link the row
  read_corner_liberty $check $corner
  foreach netlist [list $::env(FLAT_ROUTER_NETLIST) $::env(FLAT_ROW_NETLIST)] {
    if {![file readable $netlist]} {
      verdict $check 0 "cannot read $netlist"
    }
    puts "$check: reading $netlist"
    read_verilog $netlist
  }
  if {![link_design noc_row]} {
    verdict $check 0 "noc_row does not link"
  }

  # Read the parasitics, each router copy's under its own instance
  for {set k 0} {$k < 8} {incr k} {
    if {[get_cells -quiet "gen_router\\\[$k\\\].u_router"] eq ""} {
      verdict $check 0 "no instance gen_router\[$k\].u_router"
    }
    puts "$check: parasitics of gen_router\[$k\].u_router"
    read_parasitics $check $::env(FLAT_ROUTER_SPEF) "gen_router\[$k\].u_router"
  }
  puts "$check: parasitics of noc_row"
  read_parasitics $check $::env(FLAT_ROW_SPEF)

  # Time the row's port budgets from the row's own registers
  # The row SDC takes its reference from the mean of all registers, which here would include the routers'. The
  # helper is loaded once with router registers left out, and the SDC's own source of it is skipped, so that the
  # reference is the one of the row's own sign-off.
  source /opt/signoff/sdc.tcl
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![string match {gen_router\[*} [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  rename ::source ::flat_source
  proc ::source {args} {
    if {[file normalize [lindex $args end]] eq "/opt/signoff/sdc.tcl"} {
      return
    }
    uplevel 1 [list ::flat_source {*}$args]
  }
  set sdc constraints/noc_row_$mode.sdc
  set failed [catch {read_checked_sdc $check $sdc} message]
  rename ::source {}
  rename ::flat_source ::source
  if {$failed} {
    verdict $check 0 $message
  }
  if {![string match *all_latencies* [info body ::clock_arrival::latencies]]} {
    verdict $check 0 "$sdc reloaded the clock arrival helper, so its reference includes router registers"
  }

  # Derate the SRAMs as the router's own constraints do
  # The kit gives fakeregfile_64x64 a typical view only, so its arcs carry 10% instead of 5%.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

  # Apply a test case's change to the flat timing
  set case [setting FLAT_CASE ""]
  if {$case ne ""} {
    puts "$check: applying $case"
    source $case
  }

  # Report the overall slack
  set setup [ps [sta::worst_slack_cmd max]]
  set hold [ps [sta::worst_slack_cmd min]]
  puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $check $setup $hold]
  emit overall setup $setup
  emit overall hold $hold

  # Report each inter-router link group
  # The link from router k east to router k + 1 west is every path through router k + 1's west_in pins, its
  # flits and their credit return, and the link back every path through router k's east_in pins.
  for {set k 0} {$k < 7} {incr k} {
    set next [expr {$k + 1}]
    foreach {direction pins} [list eastbound [router_pins $next west_in_*] westbound [router_pins $k east_in_*]] {
      if {![llength $pins]} {
        verdict $check 0 "no link pins between routers $k and $next"
      }
      set setup [worst_slack max $pins]
      set hold [worst_slack min $pins]
      puts "$check: link $k-$next $direction setup $setup hold $hold ps"
      emit link $k $direction $setup $hold
    }
  }

  # Report the paths between the routers and the row logic
  foreach {group pattern} {cfg cfg[*] events event_* reset rst_n} {
    for {set k 0} {$k < 8} {incr k} {
      set pins [router_pins $k $pattern]
      if {![llength $pins]} {
        verdict $check 0 "router $k has no $pattern pins"
      }
      set setup [worst_slack max $pins]
      set hold [worst_slack min $pins]
      puts "$check: spine $group router $k setup $setup hold $hold ps"
      emit spine $group $k $setup $hold
    }
  }

  # Measure each router's mean register arrival and the row's
  set means {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::all_latencies] clk] {
    set name [sta::get_full_name $pin]
    set owner row
    regexp {^gen_router\[([0-7])\]\.u_router/} $name -> owner
    if {$owner ne "row" && [[[$pin instance] cell] name] eq "fakeregfile_64x64"} continue
    if {![dict exists $means $owner]} {
      dict set means $owner 0.0
    }
    dict set means $owner [expr {[dict get $means $owner] + [ps [lindex [dict values $corners] 0]]}]
    dict incr counts $owner
  }
  foreach owner {row 0 1 2 3 4 5 6 7} {
    if {![dict exists $counts $owner]} {
      verdict $check 0 "no clocked register in [expr {$owner eq "row" ? "the row" : "router $owner"}]"
    }
    set mean [expr {[dict get $means $owner] / [dict get $counts $owner]}]
    puts [format "%s: mean clk arrival %s %.1f ps over %d registers" $check $owner $mean [dict get $counts $owner]]
    emit mean $owner $mean
  }

  # Measure the port buffer and wire between each block port and its router pin
  # The delay runs from the block port to the router's first cell, or from the router's last cell to the block
  # port, so it also holds the short wire inside the router, which the router's own timing already counts.
  if {$mode eq "func"} {
    foreach port [get_ports -quiet {local* north* south* west_* east_*}] {
      set name [get_full_name $port]
      if {![regexp {^(local|north|south)([0-7])_((?:in|out)_.*)$} $name -> class k signal]} {
        if {![regexp {^(west|east)_((?:in|out)_.*)$} $name -> class signal]} {
          verdict $check 0 "port $name has no router pin rule"
        }
        set k [expr {$class eq "west" ? 0 : 7}]
      }
      set direction [expr {[sta::pin_direction [sta::get_port_pin $port]] eq "input" ? "in" : "out"}]
      set router_name "gen_router\[$k\].u_router/${class}_$signal"
      set router_pin {}
      foreach pin [router_pins $k "${class}_$signal"] {
        if {[get_full_name $pin] eq $router_name} {
          set router_pin $pin
        }
      }
      if {$router_pin eq ""} {
        verdict $check 0 "no router pin $router_name for port $name"
      }
      set leaves {}
      set net [$router_pin net]
      set pin_iterator [$net connected_pin_iterator]
      while {[$pin_iterator has_next]} {
        set pin [$pin_iterator next]
        if {![$pin is_leaf] || ![string match "gen_router\\\[$k\\\].u_router/*" [sta::get_full_name $pin]]} continue
        if {($direction eq "in" && [$pin is_load]) || ($direction eq "out" && [$pin is_driver])} {
          lappend leaves $pin
        }
      }
      $pin_iterator finish
      set port_arrival [worst_arrival [sta::get_port_pin $port]]
      set router_arrival ""
      foreach pin $leaves {
        set arrival [worst_arrival $pin]
        if {$arrival ne "" && ($router_arrival eq "" || $arrival > $router_arrival)} {
          set router_arrival $arrival
        }
      }
      if {$port_arrival eq "" || $router_arrival eq ""} {
        # A bit held constant or never read leaves no timed path, and needs no budget
        emit untimed $class $direction $k $name
        continue
      }
      set delay [expr {$direction eq "in" ? $router_arrival - $port_arrival : $port_arrival - $router_arrival}]
      emit port $class $direction $k $name [ps $delay]
    }
  }
  close $output
  session_done $check "figures written to $::env(FLAT_OUT)"
}
