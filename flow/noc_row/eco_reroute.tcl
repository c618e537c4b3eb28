# Row block ECO, second round: reroute the changed nets among the kept wires, every net keeping its guides
# The second round changes few nets (eco_reroute.txt, whose wires eco.tcl and eco_stacks.tcl took off). The
# partial attempt of eco_route.tcl clears the guides of every kept net, so that the detailed router cannot move
# them: on the eighth pass's final revision row, its 182 changed nets stood at 968 and 483 violations after the
# first two iterations, and then a pin lost its access (DRT-1231). Here every net keeps its guides, and the router
# reads the kept wires as their initial routing, so that it can also move a kept wire where a changed net needs
# the room. A pin that loses every access point is handled as in eco_route.tcl: its cell's nets are written to
# eco_access.txt, their wires are taken off in the next attempt, and the session exits with code 2.
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow}
read_lef -library $router_lef
read_liberty -corner slow $router_liberty(slow)
read_db $build/eco_repaired.odb

set top_routing_layer M7
set routing_adjustment 0.25
source flow/common/layers.tcl

set route_iterations 8
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
set block [ord::get_db_block]
set names {}
foreach file [list $build/eco_reroute.txt $build/eco_access.txt] {
  if {![file exists $file]} continue
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $channel
}
set names [lsort -unique $names]
if {![llength $names]} {
  puts "eco_reroute: no net changed; the routed database passes through"
  write_db $build/eco_routed.odb
  exit 0
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_reroute: net $name not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getGuides]]} {
    error "eco_reroute: net $name has no guides to be routed on"
  }
}
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"
      && ![llength [$net getGuides]]} {
    incr unguided
  }
}
puts "eco_reroute: [llength $names] nets to route; $unguided kept nets have no guides and stay as they are"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations \
  -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    error "eco_reroute: detailed route failed: $message"
  }
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_reroute: pin $pin lost access, and its cell is not found"
  }
  set channel [open $build/eco_access.txt a]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $channel [$net getName]
    }
  }
  close $channel
  puts "eco_reroute: pin $pin lost access; its cell's nets go to the next attempt"
  exit 2
}

filler_placement [list FILLER_ASAP7_75t_$primary_vt FILLERxp5_ASAP7_75t_$primary_vt]
global_connect
check_placement -verbose
write_db $build/eco_routed.odb
puts "eco_reroute: wrote $build/eco_routed.odb"
