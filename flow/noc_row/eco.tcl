# Row block timing ECO on the routed database: repair, legalize and mark the nets to reroute
# The stage runs in four sessions: eco_extract.tcl writes the routed row's SPEF; this one reads it, repairs and
# writes eco_repaired.odb with the list of nets to reroute; eco_route.tcl reroutes them (again with more nets if
# a pin loses its access); and eco_final.tcl writes the final database, then extracts it and reports.
set ::eco_db build/noc_row/route.odb
source flow/noc_row/eco_session.tcl

read_parasitics $build/route.spef

# Time scan_en for hold as the scan SDC does
# The functional SDC holds scan_en low and gives it no budget, but the scan SDC times it from the mean register
# arrival of clk and of pclk with a minimum delay of 0, to the SE pins and through the scan_out gates. The same
# minimum delays are set here; they count only while the test controls are free, so the hold figures and the hold
# repair below cover both modes (the third pass, repaired in the functional SDC alone, missed scan-mode hold from
# scan_en by 131.7 ps). This session writes no constraints, and the final stage reads the SDC files again.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay [get_ports scan_en]

# Time the resets for hold as the scan SDC does
# The functional SDC cuts the resets' hold paths, because each is released through its reset synchronizer. With
# test_mode high the tester drives the flops' resets directly, and the scan SDC times rst_n from clk's and presetn
# from pclk's mean register arrival with a minimum delay of 0 (removal missed by 30.8 ps from presetn on the fifth
# pass, and by 12.8 ps from rst_n on the sixth, once presetn was timed here).
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]

# Measure the routers' clock on the extracted wires
# The tree stage balances the routers against the row's registers on placement estimates, and on the fifth and
# sixth passes the routed trunk clocked some routers 40 to 60 ps later than that, which turned their block inputs
# into hold misses. Each router's delay chain ahead of its leaf buffer is trimmed here by whole stages to the
# offset that routing left, centred over the corners, before any repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/noc_row/clock_report.tcl
write_clock_report $report_dir/routed_clock.rpt "Row block clock arrivals, routed and extracted, before the ECO round (ps)"
proc pin_arrival {name corner} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12}]
}
proc leaf_chain {index} {
  global block
  set chain {}
  set leaf [$block findInst clock_trunk_leaf_$index]
  set net [[$leaf findITerm A] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_trunk_leaf_${index}_delay_* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}
set trims {}
set pin_offsets [lmap corner {slow fast typical} {
  set arrivals [router_pin_arrivals $corner]
  set mean [mean_clock_arrival clk $corner]
  lmap arrival $arrivals {expr {$arrival + $insertion($corner) - $mean}}
}]
for {set index 0} {$index < [llength $routers]} {incr index} {
  set chain [leaf_chain $index]
  set values [lmap offsets $pin_offsets {lindex $offsets $index}]
  set offset [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
  # Take the stage delay from this router's own chain, centred over the corners
  set stage 15.0
  if {[llength $chain] >= 2} {
    set first [lindex $chain end]
    set last [lindex $chain 0]
    set delays [lmap corner {slow fast typical} {
      expr {([pin_arrival [$last getName]/Y $corner] - [pin_arrival [$first getName]/Y $corner]) / ([llength $chain] - 1)}
    }]
    set stage [expr {([tcl::mathfunc::max {*}$delays] + [tcl::mathfunc::min {*}$delays]) / 2}]
  }
  set count [expr {int(round($offset / $stage))}]
  if {$count > [llength $chain]} {
    puts [format "eco: router %d needs %d stages fewer, but its chain has %d" $index $count [llength $chain]]
    set count [llength $chain]
  }
  puts [format "eco: router %d registers %+.1f ps from the row's mean (%s), chain of %d stages of %.1f ps, trim %+d" \
    $index $offset [join [lmap value $values {format %+.1f $value}] /] [llength $chain] $stage [expr {-$count}]]
  if {$count != 0} {
    dict set trims $index $count
  }
}

# Mend the misses left after routing
# A round removes the fillers, repairs slew and setup in the functional mode and hold with the test controls
# free (with scan_en and the resets timed as in the scan SDC), and legalizes the new and resized cells. It runs only
# when one of these misses, so a clean routed block passes through as it is.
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
set reroute {}
set block [ord::get_db_block]
if {!$eco_rounds} {
  puts "eco: repair round left out (ECO_ROUNDS=0)"
} elseif {[dict size $trims] || $setup_slack < 0 || $hold_slack < 0 || $slew_misses || $capacitance_misses} {
  # Record every instance's master, place and placement status, to find what the repair touches
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set before([$inst getName]) [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    set status([$inst getName]) [$inst getPlacementStatus]
  }

  remove_fillers
  global_route -start_incremental

  # Trim the router leaves' delay chains
  # A late router loses the stages next to its leaf buffer, whose input then joins the stage before; an early
  # one gets new stages there.
  set trimmed {}
  dict for {index count} $trims {
    set leaf [$block findInst clock_trunk_leaf_$index]
    if {$count < 0} {
      delay_input $leaf [expr {-$count}]
      continue
    }
    foreach stage [lrange [leaf_chain $index] 0 [expr {$count - 1}]] {
      set output [[$stage findITerm Y] getNet]
      set input [[$stage findITerm A] getNet]
      foreach term [$output getITerms] {
        if {[$term getInst] ne $stage} {
          $term disconnect
          $term connect $input
        }
      }
      odb::dbInst_destroy $stage
      if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
      }
      odb::dbNet_destroy $output
      lappend trimmed [$input getName]
    }
  }
  if {[dict size $trims]} {
    write_clock_report $report_dir/trimmed_clock.rpt "Row block clock arrivals after the trim, routed wires with the changed nets unextracted (ps)"
  }
  # The whole reroute that follows changes every wire, and the third pass's left 4 pins up to 11.2 ps over the
  # 320 ps slew limit, so slew is repaired here with a margin. On the seventh pass a margin of 10% still left the
  # base row 2 pins up to 11.6 ps over, so the margin is 20%.
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 5
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  test_controls free

  # Keep the scan-mode budget from scan_en while hold is repaired
  # The functional SDC gives scan_en no maximum delay and cuts setup through the routers' scan_out pins, so the
  # repair saw no setup cost on the scan_en nets. On the seventh pass it put about 430 ps of hold buffers on the
  # shared scan_en net ahead of the routers, and the final revision's row then missed scan-mode setup from scan_en
  # to scan_out[3] by 142.9 ps. The scan SDC gives scan_en and scan_out 4,000 ps each of a 10,000 ps period, both
  # from the mean register arrival. At the 1,000 ps period the same room for every path from scan_en is an input
  # delay 9,000 ps lower, -5,000 ps, with scan_out's 4,000 ps; -4,970 ps keeps 30 ps of it for the whole reroute
  # (1,940 ps from scan_en to scan_out). At -970 ps, the eighth pass's round timed the routers' scan_en and scan_in
  # pins as if at 1 GHz, their setup missed by up to 2.2 ns already, and the repair then took the scan_out budget.
  # The maximum delay goes on scan_en's own input delay (same clock and reference pin), so its minimum of 0 and
  # every hold figure stay as they are. scan_out[7] belongs to pclk, and the scan SDC bounds paths from clk to pclk
  # to a period, so setup from scan_en to it is not timed here. The paths from the routers' clocks through their
  # scan_out pins stay cut (the functional SDC's reason holds). These constraints stay in this session; the final
  # stage reads the SDC files again.
  set scan_out_budget 1940
  set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set free_hold [sta::worst_slack -min]
  unset_path_exceptions -setup -through [get_pins {gen_router[*].u_router/scan_out[*]}]
  set_false_path -setup -from [get_pins {gen_router[*].u_router/clk}] -through [get_pins {gen_router[*].u_router/scan_out[*]}]
  set reference [at_mean_arrival clk]
  set_input_delay {*}$reference -min 0 [get_ports scan_en]
  set_input_delay {*}$reference -max [expr {4000 - 9000 + 30}] -add_delay [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay [get_ports scan_en]
  set_output_delay {*}$reference -max 4000 -add_delay $scan_outputs
  set_false_path -setup -from [get_ports scan_en] -to [get_ports {scan_out[7]}]
  # Stop if the budget moved the hold figures
  # A maximum input delay of its own, without the reference pin, once timed scan_en's hold paths from the clock's
  # edge instead of the register arrival, about 900 ps early.
  set budget_hold [sta::worst_slack -min]
  puts [format "eco: hold with the test controls free %.1f ps, %.1f ps with the scan budget" $free_hold $budget_hold]
  if {abs($budget_hold - $free_hold) > 10} {
    error "eco: the scan budget moved the worst hold slack from $free_hold to $budget_hold ps"
  }
  set scan_paths [find_timing_paths -path_delay max -from [get_ports scan_en] -to $scan_outputs -group_path_count 1]
  if {![llength $scan_paths]} {
    error "eco: no timed path from scan_en to scan_out"
  }
  set scan_slack [get_property [lindex $scan_paths 0] slack]
  puts [format "eco: scan_en to scan_out before hold repair %.1f ps of %d ps (slack %.1f ps)" \
    [expr {$scan_out_budget - $scan_slack}] $scan_out_budget $scan_slack]
  puts [format "eco: worst setup slack with the test controls free %.1f ps" [sta::worst_slack -max]]
  report_checks -path_delay max -group_path_count 5 -format end

  # Measure the router inputs' hold before the repair
  # The eighth pass gave them 12 ps more hold uncertainty for the whole reroute. The repair then put 1,012 and 1,840
  # hold buffers into the band over the routers, the whole reroute ended with 481 and 1,690 violations (M6 shorts
  # over the routers), and its detours missed setup by 3.2 ns. The router inputs keep the clock's own uncertainty.
  set router_inputs [get_pins {gen_router[*].u_router/*_in_*}]
  proc router_input_hold {pins} {
    set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1]
    if {![llength $ends]} {
      error "eco: no hold path to the router inputs"
    }
    return [get_property [lindex $ends 0] slack]
  }
  puts [format "eco: router input hold %.1f ps" [router_input_hold $router_inputs]]
  # Repair stops with an error once it reaches its buffer limit; what is left is reported below.
  # The whole reroute took about 3.5 ps of hold back on the third pass (a 2 ps margin ended at -1.6 ps), so the
  # margin is 6 ps.
  if {[catch {repair_timing -hold -hold_margin 6 -max_buffer_percent 20} message]} {
    puts "eco: hold repair stopped: $message"
  }
  set scan_slack [get_property [lindex [find_timing_paths -path_delay max -from [get_ports scan_en] \
    -to $scan_outputs -group_path_count 1] 0] slack]
  puts [format "eco: scan_en to scan_out after hold repair %.1f ps of %d ps (slack %.1f ps)" \
    [expr {$scan_out_budget - $scan_slack}] $scan_out_budget $scan_slack]
  puts [format "eco: router input hold after repair %.1f ps" [router_input_hold $router_inputs]]
  test_controls held
  set_dont_use $dont_use

  # Legalize only the new and resized cells
  # Every cell that the repair left as it was is locked while the placer runs, so that its wires stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && $status($name) eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: legalized with [llength $locked] cells locked"

  # List every net whose pins were added, resized or moved, and take its wires off
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name $trimmed {
    if {[$block findNet $name] ne "NULL"} {
      dict set touched $name 1
    }
  }
  set reroute [dict keys $touched]
  foreach name $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Give the changed nets new guides
  global_route -end_incremental -allow_congestion
  puts "eco: [llength $reroute] nets to reroute"
} else {
  puts "eco: nothing to mend"
}

set nets [open $build/eco_reroute.txt w]
foreach name $reroute {
  puts $nets $name
}
close $nets
write_db $build/eco_repaired.odb
puts "eco: wrote $build/eco_repaired.odb and $build/eco_reroute.txt"
