# Router floorplan
source flow/common/session.tcl
read_libraries {slow}

set build build/router
read_verilog $build/synth/router.v
link_design router
read_constraints constraints/router_func.sdc

# Swap the flops for scan flops before the core is sized
source flow/router/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Measure the synthesized cells and SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]

# Size a square core for 44% utilization after the clock tree and hold repair
# The final drop adds about 8% of logic to a limit of 48%, so the base is sized near 44%. Port buffers, the
# tree, timing repair and hold buffers add about 10% to the scan netlist's cell area.
set utilization 0.44
set growth 1.10
set site_width 0.054
set row_height 0.270
set side [expr {sqrt(($growth * $cell_area + $macro_area) / $utilization)}]
puts [format "floorplan: %.3f um square would hold this netlist at %.0f%%" $side [expr {100 * $utilization}]]

# Keep the outline frozen at RTL freeze
# The row places the router on its pitch and the final drop keeps every pin, so the core stays at the frozen
# 121.716 x 121.770 um (2,254 sites by 451 rows) whatever the netlist's area.
set core_width [expr {2254 * $site_width}]
set core_height [expr {451 * $row_height}]

# Leave a margin for the pins and row end caps
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Make routing tracks
source $platform_dir/openRoad/make_tracks.tcl

# Find the SRAMs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    dict set macros [$inst getName] $inst
  }
}
set ports {local north south west east}
foreach port $ports {
  foreach half {low high} {
    set name u_input_$port.u_sram_$half.u_macro
    if {![dict exists $macros $name]} {
      error "floorplan: SRAM $name not found"
    }
  }
}
if {[dict size $macros] != 10} {
  error "floorplan: expected 10 SRAMs, found [dict size $macros]"
}
set macro_master [[dict get $macros u_input_local.u_sram_low.u_macro] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]

# Place an SRAM at a core position
# x is snapped to the site grid. y is snapped to a row edge where the SRAM's M4 pins (0.096 um apart from 0.108 um)
# also lie on M4 tracks (0.048 um apart from 0.012 um), which holds every eighth row from the fourth.
proc place_sram {name x y orientation} {
  global macros margin site_width row_height dbu
  set column [expr {round($x / $site_width)}]
  set row [expr {8 * round(($y / $row_height - 4) / 8.0) + 4}]
  set inst [dict get $macros $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round(($margin + $column * $site_width) * $dbu)}] \
    [expr {round(($margin + $row * $row_height) * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Place the local and north pairs in one row along the north edge, the south pair near the south edge
# The pairs of a port face their pins across a channel that holds the port's write and read logic, and the two
# pairs on the north edge stand back to back. The band between the SRAMs and the edge holds the link and output
# registers next to their pins.
set band 6.0
set channel 8.0
set north_y [expr {$core_height - $band - $macro_height}]
set north_x [expr {($core_width - 4 * $macro_width - 2 * $channel) / 2}]
place_sram u_input_local.u_sram_low.u_macro $north_x $north_y MY
place_sram u_input_local.u_sram_high.u_macro [expr {$north_x + $macro_width + $channel}] $north_y R0
place_sram u_input_north.u_sram_low.u_macro [expr {$north_x + 2 * $macro_width + $channel}] $north_y MY
place_sram u_input_north.u_sram_high.u_macro [expr {$north_x + 3 * $macro_width + 2 * $channel}] $north_y R0
set south_x [expr {0.62 * $core_width - $macro_width - $channel / 2}]
place_sram u_input_south.u_sram_low.u_macro $south_x $band MY
place_sram u_input_south.u_sram_high.u_macro [expr {$south_x + $macro_width + $channel}] $band R0

# Stack the west and east pairs at their edges, pins facing the crossbar
set stack_gap 2.16
set stack_centre [expr {0.50 * $core_height}]
set low_y [expr {$stack_centre - $stack_gap / 2 - $macro_height}]
set high_y [expr {$stack_centre + $stack_gap / 2}]
place_sram u_input_west.u_sram_low.u_macro $band $low_y MY
place_sram u_input_west.u_sram_high.u_macro $band $high_y MY
set east_x [expr {$core_width - $band - $macro_width}]
place_sram u_input_east.u_sram_low.u_macro $east_x $low_y R0
place_sram u_input_east.u_sram_high.u_macro $east_x $high_y R0

# Check that no SRAM overlaps another
set names [lsort [dict keys $macros]]
foreach name $names {
  set box [[dict get $macros $name] getBBox]
  puts [format "floorplan: %-32s %-2s at %8.3f %8.3f" $name [[dict get $macros $name] getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
  foreach other $names {
    if {[string compare $other $name] <= 0} continue
    set other_box [[dict get $macros $other] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: $name overlaps $other"
    }
  }
}

# Place a group of pins evenly along one edge, each on a track of its layer
# Edges are named by compass side, positions are microns along the edge from the lower or left corner.
proc place_edge_pins {names side start end layer} {
  global die_width die_height
  set tech [ord::get_db_tech]
  set pitch [microns [[$tech findLayer $layer] getPitch]]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  if {$side in {north south}} {
    set offset [microns [lindex [$grid getGridX] 0]]
  } else {
    set offset [microns [lindex [$grid getGridY] 0]]
  }
  set count [llength $names]
  set step [expr {($end - $start) / double($count)}]
  if {$step < 2 * $pitch} {
    error "floorplan: [llength $names] pins do not fit on $side between $start and $end um"
  }
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      north {set location [list $along [expr {$die_height - 0.12}]]; set size {0.024 0.240}}
      south {set location [list $along 0.12]; set size {0.024 0.240}}
      west {set location [list 0.12 $along]; set size {0.240 0.024}}
      east {set location [list [expr {$die_width - 0.12}] $along]; set size {0.240 0.024}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# List a link's pins in one fixed order
# West inputs and east outputs share an order and their positions, so that router k's east link meets router
# k + 1's west link straight across the channel. North and south links are kept in line the same way.
proc link_pins {port side} {
  set names [list ${port}_${side}_valid ${port}_${side}_head ${port}_${side}_tail]
  foreach pattern [list ${port}_${side}_vc ${port}_${side}_flit ${port}_${side}_credit_vc] {
    set width [llength [get_ports $pattern\[*\]]]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$pattern\[$bit\]"
    }
  }
  lappend names ${port}_${side}_credit_valid
  return $names
}

proc bus_pins {name} {
  set names {}
  set width [llength [get_ports $name\[*\]]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Give a stretch of an edge as fractions of its length
proc span {side low high} {
  global die_width die_height
  set length [expr {$side in {north south} ? $die_width : $die_height}]
  return [list $side [expr {$low * $length}] [expr {$high * $length}]]
}

# Place the north edge pins: local and north links
place_edge_pins [link_pins local out] {*}[span north 0.04 0.25] M5
place_edge_pins [link_pins local in] {*}[span north 0.26 0.47] M5
place_edge_pins [link_pins north in] {*}[span north 0.53 0.74] M5
place_edge_pins [link_pins north out] {*}[span north 0.75 0.96] M5

# Place the south edge pins: south link in line with the north link, clock and spine signals in the middle
place_edge_pins [link_pins south out] {*}[span south 0.53 0.74] M5
place_edge_pins [link_pins south in] {*}[span south 0.75 0.96] M5
set spine_pins [concat [bus_pins cfg] {rst_n clk scan_en test_mode} [bus_pins coord_x] [bus_pins coord_y] \
  [bus_pins event_flit] [bus_pins event_stall]]
place_edge_pins $spine_pins {*}[span south 0.38 0.52] M5

# Place the west and east edge pins: west link in line with the east link, then the scan chains
place_edge_pins [link_pins west in] {*}[span west 0.30 0.52] M4
place_edge_pins [link_pins west out] {*}[span west 0.52 0.74] M4
place_edge_pins [link_pins east out] {*}[span east 0.30 0.52] M4
place_edge_pins [link_pins east in] {*}[span east 0.52 0.74] M4
set west_scan [concat [lrange [bus_pins scan_in] 0 3] [lrange [bus_pins scan_out] 4 7]]
set east_scan [concat [lrange [bus_pins scan_out] 0 3] [lrange [bus_pins scan_in] 4 7]]
place_edge_pins $west_scan {*}[span west 0.24 0.28] M4
place_edge_pins $east_scan {*}[span east 0.24 0.28] M4

# Check that every pin is placed
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    error "floorplan: pin [$term getName] has no place"
  }
}

# Insert taps and end caps, with rows cut 2 um around the SRAMs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $build/floorplan.odb
puts "floorplan: wrote $build/floorplan.odb"
