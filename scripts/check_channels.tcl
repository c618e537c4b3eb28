# Channel width check between the row's routers
source scripts/check_common.tcl

run_check channels {
  set source [setting NOC_ROW_LAYOUT build/noc_row/final.odb]
  set block [read_layout channels $source [setting CHANNEL_LEFS ""]]

  # Find the routers, west to east
  set routers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "router"} {
      lappend routers [list [[$inst getBBox] xMin] $inst]
    }
  }
  set routers [lmap entry [lsort -integer -index 0 $routers] {lindex $entry 1}]
  if {[llength $routers] != 8} {
    verdict channels 0 "expected 8 router instances in $source, found [llength $routers]"
  }
  foreach inst $routers {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      verdict channels 0 "[$inst getName] is [$inst getPlacementStatus]"
    }
  }

  # Measure the gap between each pair of neighbours
  # Routers must also overlap in y, or the gap is no channel of the row.
  set limit [setting CHANNEL_LIMIT_UM 8.0]
  set widest 0.0
  set faults {}
  for {set k 0} {$k < 7} {incr k} {
    set west [lindex $routers $k]
    set east [lindex $routers [expr {$k + 1}]]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set west_name [string map {\\ ""} [$west getName]]
    set east_name [string map {\\ ""} [$east getName]]
    set gap [microns $block [expr {[$east_box xMin] - [$west_box xMax]}]]
    set overlap [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
    puts [format "channels: %s to %s %.3f um" $west_name $east_name $gap]
    if {$overlap <= 0} {
      lappend faults "$west_name and $east_name are not side by side"
    } elseif {$gap <= 0} {
      lappend faults [format "%s and %s overlap or abut (%.3f um)" $west_name $east_name $gap]
    } elseif {$gap > $limit} {
      lappend faults [format "%s to %s is %.3f um" $west_name $east_name $gap]
    }
    set widest [expr {max($widest, $gap)}]
  }

  # State the other regions of the strip
  # The specification sets no limit on these, so they are reported and not judged.
  set die [$block getDieArea]
  set first [[lindex $routers 0] getBBox]
  set last [[lindex $routers 7] getBBox]
  set lowest [tcl::mathfunc::min {*}[lmap inst $routers {[$inst getBBox] yMin}]]
  set highest [tcl::mathfunc::max {*}[lmap inst $routers {[$inst getBBox] yMax}]]
  puts [format "channels: top region %.3f um wide, spine %.3f um tall, north band %.3f um, east band %.3f um (not judged)" \
    [microns $block [expr {[$first xMin] - [$die xMin]}]] [microns $block [expr {$lowest - [$die yMin]}]] \
    [microns $block [expr {[$die yMax] - $highest}]] [microns $block [expr {[$die xMax] - [$last xMax]}]]]

  if {[llength $faults]} {
    verdict channels 0 "[join $faults {; }] (limit $limit um) on $source"
  }
  verdict channels 1 [format "widest channel %.3f um on %s (limit %.0f um)" $widest $source $limit]
}
