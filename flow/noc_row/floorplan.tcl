# Row block floorplan
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow}
read_lef -library $router_lef
read_liberty -corner slow $router_liberty(slow)

read_verilog $build/synth/noc_row.v
link_design noc_row
read_constraints $func_sdc

set block [ord::get_db_block]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Drop the synthesis buffers
# Placement buffers the long nets again, from the real distances along the row.
remove_buffers

# Replace the flops by scan flops
source flow/noc_row/scan_swap.tcl

# Find the routers, west to east
set routers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "router"} {
    if {![regexp {gen_router\\?\[([0-7])\\?\]} [$inst getName] -> column]} {
      error "floorplan: router [$inst getName] has no column in its name"
    }
    dict set routers $column $inst
  }
}
if {[dict size $routers] != 8} {
  error "floorplan: expected 8 routers, found [dict size $routers]"
}
set router_master [[dict get $routers 0] getMaster]
set router_width [microns [$router_master getWidth]]
set router_height [microns [$router_master getHeight]]
puts [format "floorplan: router outline %.3f x %.3f um" $router_width $router_height]

# Lay out the strip from the router outline (um)
# Router origins lie on a 0.432 um grid, a common multiple of the site width (0.054) and the M5 track pitch
# (0.048), and the spine is 24 rows (6.48 um), a multiple of the M4 track pitch, so every router pin stays on a
# track of the block. The channel is the smallest on that grid above 7.2 um, below the 8 um limit.
set site_width 0.054
set row_height 0.270
set router_grid 0.432
set spine_height 6.480
set band_height 2.160
set east_width 4.320
set router_step [expr {ceil(($router_width + 7.2) / $router_grid) * $router_grid}]
set channel [expr {$router_step - $router_width}]
if {$channel > 8.0} {
  error "floorplan: channel of $channel um is over 8 um"
}
set die_height [expr {ceil(($spine_height + $router_height + $band_height) / $row_height) * $row_height}]
set band_height [expr {$die_height - $spine_height - $router_height}]

# Size the top region for the row logic at 40% over the strip height, and no narrower than 30 um
# The row logic is every cell outside the three spines. The region runs below the routers' utilization because
# the west end link crosses it to router 0.
set row_logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(u_config_spine|u_event_spine|u_reset_spine)\.|^router_cfg\[} [$inst getName]]} continue
  set row_logic_area [expr {$row_logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set top_width [expr {max(30.24, ceil($row_logic_area / (0.40 * $die_height) / $router_grid) * $router_grid)}]
set die_width [expr {ceil(($top_width + 7 * $router_step + $router_width + $east_width) / $router_grid) * $router_grid}]
puts [format "floorplan: row logic %.1f um2, top region %.3f um wide" $row_logic_area $top_width]
puts [format "floorplan: strip %.3f x %.3f um, router step %.3f um, channel %.3f um, spine %.3f um, band %.3f um" \
  $die_width $die_height $router_step $channel $spine_height $band_height]

# Make the core the whole die less one row at the north and south edges
# The block has no supply ring, and the pins sit on the die edge beside their port buffers. The row of margin
# keeps the outer rails, and their vias up to M7, inside the die.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the routers in one row, all R0, on the spine
# A halo of 1.08 um east and west and 0.54 um north and south keeps cells off the router edges, so that
# the router pins stay reachable.
set halo_x 1.080
set halo_y 0.540
dict for {column inst} $routers {
  set x [expr {$top_width + $column * $router_step}]
  $inst setOrient R0
  $inst setLocation [units $x] [units $spine_height]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [units $halo_x] [units $halo_y] [units $halo_x] [units $halo_y]
  puts [format "floorplan: %-24s R0 at %8.3f %8.3f" [$inst getName] $x $spine_height]
}

# Map router pins to block ports on each edge
# Router k's north pins local_* and north_* become local<k>_* and north<k>_*, its south pins south_* become
# south<k>_*, router 0's west pins and router 7's east pins keep their names, and router 0's first four chains
# meet scan_in[3:0] and scan_out[3:0] on the west edge.
proc port_for {column pin} {
  if {[regexp {^(local|north|south)_(.*)$} $pin -> port rest]} {
    return $port${column}_$rest
  }
  if {$column == 0 && [regexp {^west_} $pin]} {
    return $pin
  }
  if {$column == 7 && [regexp {^east_} $pin]} {
    return $pin
  }
  if {$column == 0 && [regexp {^scan_in\[([0-3])\]$} $pin -> bit]} {
    return "scan_in\[$bit\]"
  }
  if {$column == 0 && [regexp {^scan_out\[([4-7])\]$} $pin -> bit]} {
    return "scan_out\[[expr {$bit - 4}]\]"
  }
  return ""
}

# Place a block pin on an edge at a position along it
proc place_block_pin {name side along layer} {
  global die_width die_height
  switch $side {
    north {set location [list $along [expr {$die_height - 0.12}]]; set size {0.024 0.240}}
    south {set location [list $along 0.12]; set size {0.024 0.240}}
    west {set location [list 0.12 $along]; set size {0.240 0.024}}
    east {set location [list [expr {$die_width - 0.12}] $along]; set size {0.240 0.024}}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Place each block pin in line with the router pin it feeds
# North and south pins keep the router pin's x and west and east pins its y, on the router pin's layer,
# so that each port buffer sits on a straight wire between the two.
set aligned 0
dict for {column inst} $routers {
  set x0 [microns [[$inst getBBox] xMin]]
  set y0 [microns [[$inst getBBox] yMin]]
  set x1 [microns [[$inst getBBox] xMax]]
  set y1 [microns [[$inst getBBox] yMax]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set port [port_for $column [$mterm getName]]
    if {$port eq ""} continue
    if {[$block findBTerm $port] eq "NULL"} {
      error "floorplan: router $column pin [$mterm getName] has no port $port"
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set center_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set center_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($center_y - $y1) < 0.5} {
      place_block_pin $port north $center_x $layer
    } elseif {abs($center_y - $y0) < 0.5} {
      place_block_pin $port south $center_x $layer
    } elseif {abs($center_x - $x0) < 0.5} {
      place_block_pin $port west $center_y $layer
    } elseif {abs($center_x - $x1) < 0.5} {
      place_block_pin $port east $center_y $layer
    } else {
      error "floorplan: router $column pin [$mterm getName] is not on an edge"
    }
    incr aligned
  }
}
puts "floorplan: placed $aligned pins in line with router pins"

# Place the remaining west edge pins beside the row logic, on M4 tracks
# Clock, core reset, strap and test pins face the spine below router 0's west link; APB pins and its
# clock and reset lie above it.
proc place_west_pins {names start end} {
  set step [expr {($end - $start) / double([llength $names])}]
  if {$step < 0.096} {
    error "floorplan: [llength $names] west pins do not fit between $start and $end um"
  }
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    place_block_pin $name west [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}] M4
    incr index
  }
}
proc bus_bits {name} {
  set bits {}
  set width [llength [get_ports $name\[*\]]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set west_low 1e9
set west_high 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] in {PLACED FIRM LOCKED} && [regexp {^(west_|scan_)} [$term getName]]} {
    set y [microns [[$term getBBox] yCenter]]
    set west_low [expr {min($west_low, $y)}]
    set west_high [expr {max($west_high, $y)}]
  }
}
set spine_pins [concat {clk rst_n} [bus_bits row_id] {scan_en test_mode} [lrange [bus_bits scan_in] 4 7] \
  [lrange [bus_bits scan_out] 4 7]]
set apb_pins [concat {pclk presetn apb_psel apb_penable apb_pwrite} [bus_bits apb_paddr] [bus_bits apb_pwdata] \
  [bus_bits apb_prdata] {apb_pready apb_pslverr}]
place_west_pins $spine_pins 1.0 [expr {$west_low - 1.0}]
place_west_pins $apb_pins [expr {$west_high + 1.0}] [expr {$die_height - 1.0}]

# Check that every pin is placed
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "floorplan: pin [$term getName] has no place"
  }
}

# Insert taps and end caps, with rows cut at the router halos
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# Fix the spine stages beneath their own router
# Each router's configuration stage (with its clock gate) drives its cfg pins, its first event stage takes its event
# pins, and its last reset stage drives rst_n. They are placed in the spine rows just below that router's spine pins
# and fixed, and the placer spreads the rest of each pipeline between them and the row logic.
proc stage_cells {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] isBlock]} continue
    if {[$iterm isInputSignal] == [$other isOutputSignal]} {
      lappend found [$other getInst]
    }
  }
  return $found
}
proc clock_gate_of {cell} {
  set clock [$cell findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach other [[$clock getNet] getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

# List the cells already in a row as occupied spans
proc row_spans {row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend spans [list [$cell xMin] [$cell xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

set site_dbu [units $site_width]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [units [expr {$spine_height - $halo_y}]]} {
    lappend spine_rows [list [$box yMin] $row]
  }
}
set spine_rows [lmap entry [lsort -integer -decreasing -index 0 $spine_rows] {lindex $entry 1}]
array set occupied {}
dict for {column inst} $routers {
  set members {}
  set low 1e12
  foreach iterm [$inst getITerms] {
    if {![regexp {^(cfg|event_flit|event_stall|rst_n)(\[|$)} [[$iterm getMTerm] getName]]} continue
    set low [expr {min($low, [[$iterm getBBox] xMin])}]
    foreach cell [stage_cells $iterm] {
      dict set members [$cell getName] $cell
      set gate [clock_gate_of $cell]
      if {$gate ne ""} {
        dict set members [$gate getName] $gate
      }
    }
  }

  # Pack them west to east from the westmost spine pin, top spine row first, around the taps
  set row_index 0
  set cursor [expr {($low / $site_dbu) * $site_dbu}]
  dict for {name cell} $members {
    set width [[$cell getMaster] getWidth]
    while {1} {
      set row [lindex $spine_rows $row_index]
      set key [$row getName]
      if {![info exists occupied($key)]} {
        set occupied($key) [row_spans $row]
      }
      set clash ""
      foreach span $occupied($key) {
        lassign $span x0 x1
        if {$cursor < $x1 && $cursor + $width > $x0} {
          set clash $x1
          break
        }
      }
      if {$clash eq ""} break
      set cursor [expr {(($clash + $site_dbu - 1) / $site_dbu) * $site_dbu}]
      if {$cursor - $low > [units 24.0]} {
        incr row_index
        set cursor [expr {($low / $site_dbu) * $site_dbu}]
      }
    }
    set orient [expr {[$row getOrient] eq "MX" ? "MX" : "R0"}]
    $cell setOrient $orient
    $cell setLocation $cursor [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    lappend occupied($key) [list $cursor [expr {$cursor + $width}]]
    set occupied($key) [lsort -integer -index 0 $occupied($key)]
    set cursor [expr {$cursor + $width}]
  }
  puts [format "floorplan: fixed %d spine stage cells below router %d from x %.3f um" [dict size $members] $column \
    [microns $low]]
}

report_design_area
write_db $build/floorplan.odb
puts "floorplan: wrote $build/floorplan.odb"
