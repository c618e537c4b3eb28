# Floorplan and scan target checks

set failures 0
set passes 0
proc pass {check detail} {
  global passes
  incr passes
  puts "PASS $check: $detail"
}
proc fail {check detail} {
  global failures
  incr failures
  puts "FAIL $check: $detail"
}
proc finish {} {
  global failures passes
  puts "$passes passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Read one value from a flow script, failing when it is missing or unparsed
proc script_value {file pattern check} {
  if {![file readable $file]} {
    fail $check "cannot read $file"
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value]} {
    fail $check "no line matching '$pattern' in $file"
    return ""
  }
  return $value
}

# Expected edge of a router pin
proc router_pin_side {name} {
  switch -regexp -- $name {
    {^(local|north)_} {return north}
    {^south_} {return south}
    {^west_} {return west}
    {^east_} {return east}
    {^scan_in\[[0-3]\]$} {return west}
    {^scan_out\[[4-7]\]$} {return west}
    {^scan_out\[[0-3]\]$} {return east}
    {^scan_in\[[4-7]\]$} {return east}
    {^(clk|rst_n|cfg|event_flit|event_stall|coord_x|coord_y|scan_en|test_mode)(\[|$)} {return south}
  }
  return ""
}

# Expected edge of a block pin, and the router column it must lie over
proc block_pin_side {name} {
  switch -regexp -- $name {
    {^(local|north)([0-7])_} {return north}
    {^south([0-7])_} {return south}
    {^(west_|apb_|scan_|row_id|clk$|rst_n$|pclk$|presetn$|test_mode$)} {return west}
    {^east_} {return east}
  }
  return ""
}

# Edge of a box inside an outline, or "inside"
proc box_side {box x0 y0 x1 y1} {
  set tolerance 300
  if {[$box yMax] >= $y1 - $tolerance && [$box yMin] >= $y1 - 2 * $tolerance} {return north}
  if {[$box yMin] <= $y0 + $tolerance && [$box yMax] <= $y0 + 2 * $tolerance} {return south}
  if {[$box xMin] <= $x0 + $tolerance && [$box xMax] <= $x0 + 2 * $tolerance} {return west}
  if {[$box xMax] >= $x1 - $tolerance && [$box xMin] >= $x1 - 2 * $tolerance} {return east}
  return inside
}

# Read the block
# BLOCK_DB names the placed database (build/noc_row/place.odb by default), or BLOCK_DEF a DEF read after the
# LEFs in BLOCK_LEFS. A missing input fails the run.
puts "check_floorplan: reading the block"
set block_def [setting BLOCK_DEF ""]
if {$block_def ne ""} {
  foreach lef [setting BLOCK_LEFS ""] {
    if {![file readable $lef]} {
      fail inputs "cannot read $lef"
      finish
    }
    read_lef $lef
  }
  if {![file readable $block_def]} {
    fail inputs "cannot read $block_def"
    finish
  }
  read_def $block_def
  set block_source $block_def
} else {
  set block_source [setting BLOCK_DB build/noc_row/place.odb]
  if {![file readable $block_source]} {
    fail inputs "cannot read $block_source"
    finish
  }
  read_db $block_source
}
set block [ord::get_db_block]
pass inputs "block from $block_source"

# Read the router database
# ROUTER_DB names it, or else the router's latest stage in its build folder is taken.
puts "check_floorplan: reading the router"
set router_source [setting ROUTER_DB ""]
if {$router_source eq ""} {
  foreach stage {final route cts place global_place} {
    if {[file exists build/router/$stage.odb]} {
      set router_source build/router/$stage.odb
      break
    }
  }
}
if {$router_source eq "" || ![file readable $router_source]} {
  fail inputs "no router database found"
  finish
}
set router_db [odb::dbDatabase_create]
odb::read_db $router_db $router_source
set router_block [[$router_db getChip] getBlock]
pass inputs "router from $router_source"

# Find the routers in the block
set routers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "router"} {
    lappend routers [list [[$inst getBBox] xMin] $inst]
  }
}
set routers [lmap entry [lsort -integer -index 0 $routers] {lindex $entry 1}]
if {[llength $routers] == 8} {
  pass routers "8 router instances"
} else {
  fail routers "expected 8 router instances, found [llength $routers]"
  finish
}

# Check that the block was placed with the router's current outline
set router_view [[lindex $routers 0] getMaster]
set router_die [$router_block getDieArea]
set view_size [format "%.3f x %.3f" [microns $block [$router_view getWidth]] [microns $block [$router_view getHeight]]]
set router_size [format "%.3f x %.3f" [microns $router_block [$router_die dx]] [microns $router_block [$router_die dy]]]
if {$view_size eq $router_size} {
  pass router_outline "router view and database both $router_size um"
} else {
  fail router_outline "router view $view_size um, router database $router_size um"
}

# Check the router utilization: about 44%, at most 48%
puts "check_floorplan: router utilization"
set core [$router_block getCoreArea]
set core_area [expr {[microns $router_block [$core dx]] * [microns $router_block [$core dy]]}]
set used 0.0
foreach inst [$router_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP CORE_ANTENNACELL BLOCK ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [$master isBlock]} {
    set used [expr {$used + [microns $router_block [$master getWidth]] * [microns $router_block [$master getHeight]]}]
  }
}
if {$core_area <= 0} {
  fail router_utilization "the router has no core area"
} else {
  set utilization [expr {100.0 * $used / $core_area}]
  set detail [format "%.1f%% of a %.0f um2 core (target about 44%%, at most 48%%)" $utilization $core_area]
  if {$utilization <= 48.0 && $utilization >= 40.0} {
    pass router_utilization $detail
  } else {
    fail router_utilization $detail
  }
}

# Check the keep-outs: every router has a halo, and no standard cell lies in a router or its halo
puts "check_floorplan: keep-outs"
set halo_missing {}
set boxes {}
foreach inst $routers {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend halo_missing [$inst getName]
    set halo_box [list 0 0 0 0]
  } else {
    set halo_box [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  set box [$inst getBBox]
  lassign $halo_box left bottom right top
  lappend boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
if {[llength $halo_missing]} {
  fail router_halos "no halo on [join $halo_missing {, }]"
} else {
  pass router_halos "every router has a halo"
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach keep $boxes {
    lassign $keep x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail router_keepout "$intruders cells lie in a router or its halo"
} else {
  pass router_keepout "no cell in a router or its halo"
}
set sram_intruders 0
set srams {}
foreach inst [$router_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach inst [$router_block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    set margin [expr {[$router_block getDbUnitsPerMicron]}]
    if {[$box xMin] < [$keep xMax] + $margin && [$box xMax] > [$keep xMin] - $margin &&
        [$box yMin] < [$keep yMax] + $margin && [$box yMax] > [$keep yMin] - $margin} {
      incr sram_intruders
      break
    }
  }
}
if {![llength $srams]} {
  fail sram_keepout "the router database holds no SRAM"
} elseif {$sram_intruders} {
  fail sram_keepout "$sram_intruders router cells lie within 1 um of an SRAM"
} else {
  pass sram_keepout "no router cell within 1 um of its [llength $srams] SRAMs"
}

# Check macro orientation: routers R0, SRAMs R0 or MY
puts "check_floorplan: orientation"
set wrong {}
foreach inst $routers {
  if {[$inst getOrient] ne "R0"} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
if {[llength $wrong]} {
  fail router_orientation [join $wrong {, }]
} else {
  pass router_orientation "all 8 routers R0"
}
set wrong {}
foreach sram $srams {
  if {[$sram getOrient] ni {R0 MY}} {
    lappend wrong "[$sram getName] [$sram getOrient]"
  }
}
if {[llength $wrong]} {
  fail sram_orientation [join $wrong {, }]
} elseif {[llength $srams] != 10} {
  fail sram_orientation "expected 10 SRAMs in the router, found [llength $srams]"
} else {
  pass sram_orientation "all 10 SRAMs R0 or MY"
}

# Check the channels between routers and the spine below them
puts "check_floorplan: channels and spine"
set die [$block getDieArea]
set widest 0.0
set row_y [[lindex $routers 0] getBBox]
set misaligned 0
for {set index 0} {$index < 7} {incr index} {
  set this [[lindex $routers $index] getBBox]
  set next [[lindex $routers [expr {$index + 1}]] getBBox]
  set channel [microns $block [expr {[$next xMin] - [$this xMax]}]]
  set widest [expr {max($widest, $channel)}]
  if {$channel <= 0} {
    fail channels "routers $index and [expr {$index + 1}] overlap or abut"
  }
  if {[$next yMin] != [$this yMin]} {
    incr misaligned
  }
}
if {$widest <= 8.0 && $widest > 0} {
  pass channels [format "widest channel between routers %.3f um (at most 8)" $widest]
} else {
  fail channels [format "widest channel between routers %.3f um (at most 8)" $widest]
}
set spine [microns $block [expr {[$row_y yMin] - [$die yMin]}]]
if {$misaligned} {
  fail spine "$misaligned routers are not in line with router 0"
} elseif {$spine <= 8.0 && $spine > 0} {
  pass spine [format "spine %.3f um tall (at most 8)" $spine]
} else {
  fail spine [format "spine %.3f um tall (at most 8)" $spine]
}

# Check the block pins: side by interface, and link pins over their own router
puts "check_floorplan: block pins"
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set misplaced {}
set checked 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set expected [block_pin_side $name]
  if {$expected eq ""} {
    lappend misplaced "$name (no rule)"
    continue
  }
  if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box [$term getBBox]
  set side [box_side $box $x0 $y0 $x1 $y1]
  if {$side ne $expected} {
    lappend misplaced "$name ($side)"
    continue
  }
  if {[regexp {^(local|north|south)([0-7])_} $name -> port column]} {
    set over [[lindex $routers $column] getBBox]
    if {[$box xCenter] < [$over xMin] || [$box xCenter] > [$over xMax]} {
      lappend misplaced "$name (not over router $column)"
      continue
    }
  }
  incr checked
}
if {[llength $misplaced]} {
  fail block_pins "[llength $misplaced] misplaced, first: [join [lrange $misplaced 0 4] {, }]"
} elseif {$checked == 0} {
  fail block_pins "the block has no signal pins"
} else {
  pass block_pins "$checked pins on their edges, link pins over their routers"
}

# Check the router pins: side by interface, spine pins near the middle of the south edge
puts "check_floorplan: router pins"
set width [$router_view getWidth]
set height [$router_view getHeight]
set misplaced {}
set checked 0
foreach mterm [$router_view getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set expected [router_pin_side $name]
  if {$expected eq ""} {
    lappend misplaced "$name (no rule)"
    continue
  }
  set box [$mterm getBBox]
  set side [box_side $box 0 0 $width $height]
  if {$side ne $expected} {
    lappend misplaced "$name ($side)"
    continue
  }
  if {[regexp {^(clk|rst_n|cfg|event_flit|event_stall)(\[|$)} $name]} {
    if {[$box xCenter] < 0.25 * $width || [$box xCenter] > 0.75 * $width} {
      lappend misplaced "$name (not near the middle)"
      continue
    }
  }
  incr checked
}
if {[llength $misplaced]} {
  fail router_pins "[llength $misplaced] misplaced, first: [join [lrange $misplaced 0 4] {, }]"
} elseif {$checked == 0} {
  fail router_pins "the router has no signal pins"
} else {
  pass router_pins "$checked pins on their edges, spine pins near the middle of the south edge"
}

# Check the routing layers: router M1-M6, block signals M1-M7, supplies on M8 and M9 at the top
puts "check_floorplan: routing layers"
set router_layer [script_value flow/router/place.tcl {^\s*set\s+top_routing_layer\s+(M[0-9])\s*$} router_layers]
set block_layer [script_value flow/noc_row/place.tcl {^\s*set\s+top_routing_layer\s+(M[0-9])\s*$} block_layers]
if {$router_layer eq "M6"} {
  pass router_layers "router flow routes up to M6"
} elseif {$router_layer ne ""} {
  fail router_layers "router flow routes up to $router_layer, not M6"
}
if {$block_layer eq "M7"} {
  pass block_layers "block flow routes up to M7"
} elseif {$block_layer ne ""} {
  fail block_layers "block flow routes up to $block_layer, not M7"
}
set high {}
foreach mterm [$router_view getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        lappend high [$mterm getName]
      }
    }
  }
}
foreach box [$router_view getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
    lappend high OBS
  }
}
if {[llength $high]} {
  fail router_abstract "router shapes above M6: [lrange [lsort -unique $high] 0 4]"
} else {
  pass router_abstract "router pins and obstructions on M6 and below"
}
set high {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high [$term getName]
      }
    }
  }
}
if {[llength $high]} {
  fail block_pin_layers "signal pins above M7: [lrange $high 0 4]"
} else {
  pass block_pin_layers "signal pins on M7 and below"
}
foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  if {$dbnet eq "NULL"} {
    fail supply_layers "no $net net"
    continue
  }
  set layers {}
  foreach swire [$dbnet getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set pin_layers {}
  foreach term [$dbnet getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict exists $layers M8] && [dict exists $layers M9] && [dict keys $pin_layers] eq {M9}} {
    pass supply_layers "$net straps on [lsort [dict keys $layers]], pins on M9"
  } else {
    fail supply_layers "$net straps on [lsort [dict keys $layers]], pins on [dict keys $pin_layers]"
  }
}

# Check the scan ports: eight chains a router, four router chains and four row logic chains at the block
puts "check_floorplan: scan ports"
foreach {label owner count} [list router $router_view 8 block $block 8] {
  foreach direction {scan_in scan_out} {
    set found 0
    for {set bit 0} {$bit < 16} {incr bit} {
      if {$owner eq $block} {
        set object [$block findBTerm "$direction\[$bit\]"]
      } else {
        set object [$router_view findMTerm "$direction\[$bit\]"]
      }
      if {$object ne "NULL"} {
        incr found
      }
    }
    if {$found == $count} {
      pass scan_ports "$label has $count $direction bits"
    } else {
      fail scan_ports "$label has $found $direction bits, expected $count"
    }
  }
}


# Check the row logic chains: scan_in[k] through every scan flop and a lockup latch to scan_out[k]
# Each chain is traced through the buffers on its links. Chains 4 to 6 hold clk flops and chain 7 the pclk
# flops, no chain may end on a synchronizer's first stage, and the order must be the one in the chain file.
puts "check_floorplan: row logic chains"
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 12} {incr depth} {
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
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
proc chain_loads {net} {
  set found {}
  set inverted 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst 0]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst 0]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach entry [chain_loads [$output getNet]] {
        lassign $entry type target flips
        lappend found [list $type $target [expr {$flips + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach term [$net getBTerms] {
    if {[$term getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set through [regexp {^BUF} [[$inst getMaster] getName]]
    # Follow the scan_en gate from its data pin
    if {[regexp {^AND2} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set through 1
    }
    if {$through && [[$inst findITerm Y] getNet] ne "NULL"} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

set chain_text ""
set chain_source [setting SCAN_CHAINS build/noc_row/scan_chains.txt]
if {[file readable $chain_source]} {
  set channel [open $chain_source]
  set chain_text [read $channel]
  close $channel
} else {
  fail chain_file "cannot read $chain_source"
}
array set listed {}
foreach line [split $chain_text \n] {
  if {[regexp {^([4-7]) ([0-9]+) (\S+) (\S+) ([01])$} $line -> chain position name clock inverted]} {
    lappend listed($chain) [list $name $clock $inverted]
  }
}
set stitched 0
foreach chain {4 5 6 7} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set problem ""
  set flips 0
  while {$problem eq ""} {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan loads after [llength $order] flops"
      break
    }
    lassign [lindex $next 0] type inst more
    set flips [expr {$flips + $more}]
    if {$type eq "latch"} {
      if {![reaches_port [[$inst findITerm Q] getNet] "scan_out\[$chain\]"]} {
        set problem "lockup latch [$inst getName] does not drive scan_out\[$chain\]"
      }
      break
    }
    lappend order [list [$inst getName] [clock_port_of [$inst findITerm CLK]] [expr {($flips + [llength $order]) % 2 == 0}]]
    set net [[$inst findITerm QN] getNet]
  }
  if {$problem eq "" && ![llength $order]} {
    set problem "no flops"
  }
  set clocks [lsort -unique [lmap entry $order {lindex $entry 1}]]
  set expected [expr {$chain == 7 ? "pclk" : "clk"}]
  if {$problem eq "" && $clocks ne [list $expected]} {
    set problem "clocks $clocks, expected $expected alone"
  }
  if {$problem eq "" && [string match {*sync.stage_first*} [lindex $order end 0]]} {
    set problem "ends on the synchronizer first stage [lindex $order end 0]"
  }
  if {$problem eq "" && (![info exists listed($chain)] || $listed($chain) ne $order)} {
    set problem "order or polarity differs from $chain_source"
  }
  if {$problem eq ""} {
    pass scan_chain "chain $chain: [llength $order] $expected flops, lockup latch, scan_out\[$chain\]"
    incr stitched [llength $order]
  } else {
    fail scan_chain "chain $chain: $problem"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops > 0 && $stitched == $scan_flops} {
  pass scan_coverage "all $scan_flops scan flops are on the four row logic chains"
} else {
  fail scan_coverage "$stitched of $scan_flops scan flops are on the four row logic chains"
}

finish
