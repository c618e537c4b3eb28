# Row block power grid
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow}
read_lef -library $router_lef
read_db $build/floorplan.odb

set block [ord::get_db_block]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the block grid: rails on M1 and M2, straps on M7, M8 and M9, block pins on M9
# M7 straps run north and south across every router at a 10.8 um pitch for each net, so that each router's M6
# supply straps are fed every 10.8 um along the row. M8 and M9 carry the current from the bumps. The standard cell
# rails reach M7 through via stacks, since M5 and M6 are the routers' own layers.
set strap_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] -pitch $strap_pitch \
  -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] -pitch $strap_pitch \
  -offset 1.6 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] -pitch $strap_pitch \
  -offset 2.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# The kit's deck wants V6 cuts 45 nm apart. Without a cut pitch, pdngen packed the V6 cuts of the M2-to-M7 stacks
# 34 nm apart, and the third pass's deck run found 25,499 V6 spacings on them. A pitch of 78 nm leaves 46 nm between cuts, and it thins
# the V2 to V5 cuts of each stack from up to 15 to 7 on the M2 rail, where the single V5 cut was already the
# narrowest point of the stack.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The kit's deck wants M8-to-M9 cuts further apart than the via rule places them.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each router's M6 supply straps to the M7 straps that cross it
# The via rule packs V6 cuts 34 nm apart, and the kit's deck wants 45 nm, so the cut pitch is given.
# The halo keeps the core grid's stacks off the routers. At 0.54 um above and below, it also reached the rails that
# run 0.54 um outside each router's edge (y = 5.94 and 130.95 um), which then had stacks only in the channels, about
# 131 um apart, and the fifth pass's signoff read 5.11% of VSS drop along the upper one. At 0.27 um they get a stack
# at every M7 strap of their net, as every other rail does.
define_pdn_grid -name router -voltage_domains CORE -macro -cells router -orient R0 -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid router -layers {M6 M7} -cut_pitch 0.078

pdngen

# Keep the supply pins on M9 alone
# Rails and straps that reach the die edge become pin shapes too, but the chip feeds the block from above on M9.
foreach net {VDD VSS} {
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          odb::dbBox_destroy $box
        }
      }
      if {![llength [$pin getBoxes]]} {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Leave out the stacks beside port pins
# Where a port pin stands within a spacing of a rail stack's pad, the detailed router cannot mend it, and every
# pass so far left two M5 spacings at north1_in_credit_valid and north4_out_credit_valid. A stack from M2 to M7
# whose cuts come within 0.1 um of a pin is taken out whole; its rail and strap meet at other stacks.
proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}
proc gap {a b} {
  set x [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set y [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {max($x, $y)}]
}
set cell [expr {2 * [$block getDbUnitsPerMicron]}]
set pin_boxes [dict create]
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in {M3 M4 M5 M6}} {
        dict lappend pin_boxes [list [expr {[$box xMin] / $cell}] [expr {[$box yMin] / $cell}]] $box
      }
    }
  }
}
proc near_pin {box} {
  global pin_boxes cell reach
  set column [expr {[$box xMin] / $cell}]
  set row [expr {[$box yMin] / $cell}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![dict exists $pin_boxes $key]} continue
      foreach pin_box [dict get $pin_boxes $key] {
        if {[gap $box $pin_box] <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}
set reach [expr {round(0.1 * [$block getDbUnitsPerMicron])}]

# Leave out the stacks at the spine's entrance too
# Every signal between the row logic and the routers, and the clock trunk's root, pass through the spine band
# (below the routers) at the row logic's east edge. The two revisions of the seventh pass left shorts and spacings
# with the VSS stacks of the M7 straps there (x = 45.6 to 56.6 um): the stacks block M3 to M6 in the busiest 13 um
# of the band. Stacks whose cuts lie below the routers and within 13 um east of router 0's west edge are taken out
# whole; the rails there meet the straps at the stacks on either side.
set router_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "router"} continue
  $inst getBBox
}]
if {[llength $router_boxes] != 8} {
  error "pdn: found [llength $router_boxes] routers, not 8"
}
set router0 [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $router_boxes] 0]
set entrance [list [$router0 xMin] [expr {[$router0 xMin] + round(13.0 * [$block getDbUnitsPerMicron])}] [$router0 yMin]]
proc at_entrance {box} {
  global entrance
  lassign $entrance x_low x_high y_high
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x >= $x_low && $x <= $x_high && $y < $y_high}]
}
set removed 0
set entrance_stacks 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set stacks {}
    set cuts {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_bottom $box] ni {M2 M3 M4 M5 M6}} continue
      lappend cuts $box
      if {[at_entrance $box]} {
        incr entrance_stacks
      }
      if {[near_pin $box] || [at_entrance $box]} {
        lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {![llength $stacks]} continue
    foreach box [$swire getWires] {
      if {![$box isVia] && ([[$box getTechLayer] getName] ni {M3 M4 M5 M6}
          || [$box getDX] > $cell || [$box getDY] > $cell)} continue
      if {[$box isVia] && $box ni $cuts} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach stack $stacks {
        if {abs($x - [lindex $stack 0]) <= $reach && abs($y - [lindex $stack 1]) <= $reach} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: took $removed cuts and pads of stacks out beside port pins and at the spine's entrance"
if {!$entrance_stacks} {
  error "pdn: found no stack at the spine's entrance (x [microns [lindex $entrance 0]] to [microns [lindex $entrance 1]] um)"
}
puts "pdn: $entrance_stacks cuts of stacks at the spine's entrance taken out"

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the bump feed points for the static drop analysis
# Bumps lie every 25 um along the row in two rows 50 um apart, VDD and VSS in turn, so each rail has a bump every
# 50 um. The array is centred on the strip with every 16 um pad inside the die. Under each pad, the rail's M9
# straps take feed points 4 um apart along their length.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set bump_step 25.0
set pad_size 16.0
set row_low [expr {$die_height / 2 - 2 * $bump_step / 2}]
set row_high [expr {$die_height / 2 + 2 * $bump_step / 2}]
set bump_count [expr {int(floor(($die_width - $pad_size) / $bump_step)) + 1}]
set first_bump [expr {($die_width - $bump_step * ($bump_count - 1)) / 2}]
set bumps {}
for {set index 0} {$index < $bump_count} {incr index} {
  set net [expr {$index % 2 ? "VSS" : "VDD"}]
  set x [expr {$first_bump + $index * $bump_step}]
  foreach y [list $row_low $row_high] {
    lappend bumps [list $net $x $y]
  }
}
proc m9_straps {net} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  return $straps
}
set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]
set sources(VDD) {}
set sources(VSS) {}
set bump_report [open $report_dir/bumps.txt w]
puts $bump_report [format "%-4s %9s %9s %s" net x_um y_um feed_points]
foreach bump $bumps {
  lassign $bump net x y
  set points 0
  foreach strap $straps($net) {
    lassign $strap low high
    set center [expr {($low + $high) / 2}]
    if {abs($center - $x) > $pad_size / 2} continue
    foreach offset {-6 -2 2 6} {
      lappend sources($net) [format {["M9", %.3f, %.3f]} $center [expr {$y + $offset}]]
      incr points
    }
  }
  if {$points == 0} {
    error "pdn: the $net bump at $x $y has no M9 strap under its pad"
  }
  puts $bump_report [format "%-4s %9.3f %9.3f %d" $net $x $y $points]
}
close $bump_report

set source_file $build/power_sources.toml
set channel [open $source_file w]
puts $channel "# Written by flow/noc_row/pdn.tcl: M9 feed points under the power bumps of noc_row"
puts $channel "\[power\]"
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[\n  [join $sources($net) ",\n  "]\n\]"
}
close $channel
puts "pdn: [llength $bumps] bumps, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS feed points in $source_file"

write_db $build/pdn.odb
puts "pdn: wrote $build/pdn.odb"
