# Router scan chains
source flow/common/session.tcl
read_libraries {slow}

set build build/router
read_db $build/global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Collect the scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} continue
  if {[string match -nocase *synchron* [$inst getName]]} {
    error "scan: [$inst getName] is a synchronizer stage and must not be chained"
  }
  set box [$inst getBBox]
  lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: only $flop_count scan flops found"
}
puts "scan: $flop_count scan flops in $chain_count chains"

# Find the scan enable net at the clock gates
# The clock gates' test enables come from scan_en in the RTL, so their net is the one for every SE pin.
set enable_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      error "scan: [$inst getName]/SE is not on the scan_en net"
    }
  }
}

# Split the flops into eight bands from south to north
# Bands alternate between eastbound and westbound chains, so that each chain runs once across the router and
# its scan_in and scan_out pins lie at the edges it starts and ends at.
set band_chains {0 4 1 5 2 6 3 7}
set by_height [lsort -real -index 2 $flops]
for {set band 0} {$band < $chain_count} {incr band} {
  set first [expr {$band * $flop_count / $chain_count}]
  set last [expr {($band + 1) * $flop_count / $chain_count - 1}]
  set members($band) [lrange $by_height $first $last]
}

# Order each band as a serpentine of narrow columns in the chain's direction
set column_width 3.0
for {set band 0} {$band < $chain_count} {incr band} {
  set chain [lindex $band_chains $band]
  set eastbound [expr {$chain < 4}]
  set columns {}
  foreach flop $members($band) {
    set column [expr {int(floor([lindex $flop 1] / $column_width))}]
    if {!$eastbound} {
      set column [expr {-$column}]
    }
    dict lappend columns $column $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  set chains($chain) $order
}

# Place a new cell near a point
proc place_near {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Return the net on an output pin, creating one if the pin is open
proc output_net {inst pin} {
  global block
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

set database [ord::get_db]
set buffer_master [$database findMaster BUFx2_ASAP7_75t_$primary_vt]
set latch_master [$database findMaster DLLx1_ASAP7_75t_$primary_vt]
set gate_master [$database findMaster AND2x2_ASAP7_75t_$primary_vt]
set tie_net ""

set report [open $build/scan_chains.txt w]
puts $report "# Written by flow/router/scan.tcl from $build/global_place.odb"
puts $report "# SDFH has only QN, so every flop inverts the chain. inverted is 1 where the flop's QN, after shifting,"
puts $report "# holds the complement of the bit that entered at scan_in. The last line of a chain is its scan_out pin."
puts $report "# Instance names are the netlist's, without escapes."
puts $report "# chain position instance inverted"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order $chains($chain)

  # Buffer scan_in and drive the first flop
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first [$block findInst [lindex $order 0 0]]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set in_buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $in_buffered
  set in_pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  set pin_box [$in_pin getBBox]
  place_near $in_buffer [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]
  [$first findITerm SI] connect $in_buffered

  # Chain the flops and enable their scan inputs
  set previous ""
  set position 0
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    if {$previous ne ""} {
      [$inst findITerm SI] connect [output_net $previous QN]
    }
    [$inst findITerm SE] connect $enable_net
    puts $report "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position % 2 == 0}]"
    set previous $inst
    incr position
  }

  # End the chain in a lockup latch on the last flop's clock
  # The latch is open while the clock is low, so the next chain segment, on another tree branch, takes the bit
  # half a cycle after the last flop launched it.
  set last_box [$previous getBBox]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  set latch_net [odb::dbNet_create $block "scan_lockup_q_$chain"]
  [$latch findITerm D] connect [output_net $previous QN]
  [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_net
  place_near $latch [expr {[$last_box xMin] / double($dbu)}] [expr {[$last_box yMin] / double($dbu)}]

  # Gate scan_out with scan_en, in place of the RTL's tie
  # scan_out then stays low in functional operation, as in the RTL, and the latch's half-cycle path to the pin
  # is timed only in scan mode at the shift clock.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_driver ""
  foreach term [$out_net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      set out_driver [$term getInst]
    }
  }
  if {$out_driver eq "" || ![string match BUF* [[$out_driver getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  set tie_term [$out_driver findITerm A]
  set tie_net [$tie_term getNet]
  $tie_term disconnect
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $latch_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gate_net
  $tie_term connect $gate_net
  set out_box [$out_driver getBBox]
  place_near $gate [expr {[$out_box xMin] / double($dbu)}] [expr {[$out_box yMin] / double($dbu)}]
  puts $report "$chain $position scan_out\[$chain\] [expr {$position % 2 == 1}]"

  set last [lindex $order end]
  puts [format "scan: chain %d, %d flops, from %s (%.1f, %.1f) to %s (%.1f, %.1f)" $chain [llength $order] \
    [lindex $order 0 0] [lindex $order 0 1] [lindex $order 0 2] [lindex $last 0] [lindex $last 1] [lindex $last 2]]
}
close $report

# Remove the RTL's scan_out tie if nothing else reads it
if {$tie_net ne "" && [llength [$tie_net getITerms]] == 1} {
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  puts "scan: removed [$tie getName], the scan_out tie"
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

# Check that every scan flop is chained and enabled
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] ne $enable_net} {
    error "scan: [$inst getName] is not stitched"
  }
}

global_connect
write_db $build/scan.odb
puts "scan: wrote $build/scan.odb and $build/scan_chains.txt"
