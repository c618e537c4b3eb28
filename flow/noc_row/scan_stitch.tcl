# Scan chain stitching
# Sourced by place.tcl after global placement, so that the chains follow the cell locations.

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through the clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
  }
  return ""
}

# Order flops in columns 4 um wide, west to east, running north and south in turn
proc snake_order {flops} {
  global scan_dbu
  set entries {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int($x / (4.0 * $scan_dbu))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend entries [list $column $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]
}

# Sort the scan flops by clock and region
# Flops east of the top region are the spine stages along the row.
set row_start 1e12
foreach inst [$scan_block getInsts] {
  if {[[$inst getMaster] getName] eq "router"} {
    set row_start [expr {min($row_start, [[$inst getBBox] xMin])}]
  }
}
set top_flops {}
set row_flops {}
set pclk_flops {}
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  switch $root {
    clk {
      if {[lindex [$inst getLocation] 0] < $row_start} {
        lappend top_flops $inst
      } else {
        lappend row_flops [list [lindex [$inst getLocation] 0] $inst]
      }
    }
    pclk {
      lappend pclk_flops $inst
    }
    default {
      error "scan: [$inst getName] is clocked from '$root', neither clk nor pclk"
    }
  }
}

# Run the spine flops east along the row and back west
# Every other flop is taken on the way east and the rest on the way back, so that the chain ends near the
# west edge with short links between neighbours.
set row_flops [lmap entry [lsort -integer -index 0 $row_flops] {lindex $entry 1}]
set eastward {}
set westward {}
foreach {first second} $row_flops {
  lappend eastward $first
  if {$second ne ""} {
    lappend westward $second
  }
}
set row_order [concat $eastward [lreverse $westward]]

# Split the clk flops into three chains of equal length
# Chains 4 and 5 take the western part of the top region, and chain 6 the eastern part and then the spine.
set clk_order [concat [snake_order $top_flops] $row_order]
set total [llength $clk_order]
set share [expr {($total + 2) / 3}]
set chains [dict create \
  4 [lrange $clk_order 0 [expr {$share - 1}]] \
  5 [lrange $clk_order $share [expr {2 * $share - 1}]] \
  6 [lrange $clk_order [expr {2 * $share}] end] \
  7 [snake_order $pclk_flops]]

# Put a port buffer beside a scan pin
# The buffer takes over the pin's loads for an input, or its driver for an output, and sits at the pin.
proc add_port_buffer {name net direction} {
  global scan_block port_driver
  set buffer [odb::dbInst_create $scan_block [[ord::get_db] findMaster $port_driver] $name]
  set inner [odb::dbNet_create $scan_block ${name}_net]
  foreach iterm [$net getITerms] {
    if {($direction eq "input") != [$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $inner
    }
  }
  if {$direction eq "input"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin [[lindex [$net getBTerms] 0] getBBox]
  $buffer setLocation [expr {max([$pin xMin], 1000)}] [$pin yMin]
  $buffer setPlacementStatus PLACED
}

# Keep synchronizer first stages away from the chain ends
# The flop before scan_out must not be the first stage of a synchronizer, because its value can go metastable
# in capture. When it is, the nearest flop before it that is no first stage moves to the end.
proc first_stage {inst} {
  return [string match {*sync.stage_first*} [$inst getName]]
}
dict for {chain flops} $chains {
  if {![llength $flops]} {
    error "scan: chain $chain has no flops"
  }
  if {[first_stage [lindex $flops end]]} {
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [first_stage [lindex $flops $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    dict set chains $chain $flops
  }
}

# Stitch each chain from its scan_in port through its flops and a lockup latch to its scan_out port
# The latch is transparent while the clock is low and takes the last flop's clock, so the value leaving the
# chain holds through the next rising edge wherever the tester samples it.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$primary_vt]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_$primary_vt]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# Written by flow/noc_row/scan_stitch.tcl: scan chains of noc_row"
puts $chain_file "# Each SDFH flop drives only QN, so every flop inverts the bit that it shifts. qn_inverted is 1 where"
puts $chain_file "# the flop's QN holds the inverse of the bit that entered at the chain's scan_in. The lockup latch"
puts $chain_file "# passes its D unchanged, through an AND with scan_en, to the scan_out port."
puts $chain_file "# chain position instance clock qn_inverted"
dict for {chain flops} $chains {
  set input_net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
  set output_term [$scan_block findBTerm "scan_out\[$chain\]"]

  # Take the output off the constant that holds it low until it is stitched
  # The constant may reach the pin through the port buffer, which then drives nothing and is removed.
  set tied_net [$output_term getNet]
  set driver ""
  foreach iterm [$tied_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(TIELO|BUF)} [[$driver getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not held by a tie cell"
  }
  $output_term disconnect
  set output_net [odb::dbNet_create $scan_block scan_out${chain}_stitched]
  $output_term connect $output_net
  if {[string match BUF* [[$driver getMaster] getName]] && [llength [$tied_net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied_net
  }

  # Link each flop's SI to the previous QN
  set previous $input_net
  set position 0
  set clock [clock_root [[lindex $flops 0] findITerm CLK]]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $scan_block "scan_chain${chain}_$position"]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file [format "%d %d %s %s %d" $chain $position [$flop getName] $clock [expr {$position % 2 == 0}]]
    incr position
  }

  # Close the chain with its lockup latch beside the last flop
  set last [lindex $flops end]
  set latch [odb::dbInst_create $scan_block $latch_master "scan_lockup_$chain"]
  set latch_net [odb::dbNet_create $scan_block scan_lockup_${chain}_out]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_net
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  # Gate scan_out with scan_en, as the routers do
  # The port then stays low in functional operation instead of following the latch every falling edge.
  set gate [odb::dbInst_create $scan_block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $latch_net
  [$gate findITerm B] connect [[$last findITerm SE] getNet]
  [$gate findITerm Y] connect $output_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts $chain_file [format "# chain %d: %d flops, %s clock, scan_out %s" $chain $position $clock \
    [expr {$position % 2 ? "inverted" : "not inverted"}]]
  puts "scan: chain $chain has $position flops on $clock, lockup latch [$latch getName]"

  # Buffer both ports like the others
  add_port_buffer scan_in${chain}_port_buffer $input_net input
  add_port_buffer scan_out${chain}_port_buffer $output_net output
}

# Record the router chains that the block joins by its own wiring
# Chains 0 to 3 enter router 0, pass east through every router, turn at router 7 and return west through the
# router chains 4 to 7. Each router's own order and polarity are in the router's chain file.
puts $chain_file "# Router chains 0 to 3 (positions are router chains, in the order the bit passes them):"
puts $chain_file "# chain segment router router_chain"
for {set chain 0} {$chain < 4} {incr chain} {
  set segment 0
  for {set column 0} {$column < 8} {incr column} {
    puts $chain_file [format "router %d %d gen_router\[%d\].u_router %d" $chain $segment $column $chain]
    incr segment
  }
  for {set column 7} {$column >= 0} {incr column -1} {
    puts $chain_file [format "router %d %d gen_router\[%d\].u_router %d" $chain $segment $column [expr {$chain + 4}]]
    incr segment
  }
}
close $chain_file
global_connect
puts "scan: wrote $build/scan_chains.txt"
