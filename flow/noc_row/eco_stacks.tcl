# Row block ECO: take out the rail via stacks that the detailed router left too close to a signal wire
# Under every M7 strap, pdn.tcl joins each rail of the same supply to the strap by a stack of vias from M2 to
# M7, one every 0.54 um along the strap. A signal wire that passes between two stacks of that comb can end too
# close to one of them on M3, and on the eighth pass the whole reroute of the ECO round left two such M3
# spacings in each row (VSS stacks beside net10353 and net10361 in the base row). The router reports them in its
# check of the whole reroute (ECO_DRC_REPORT); this session takes the stack next to each marker out, from M2 to
# M7, which leaves the signal wire where it is, clear of the supply. The rail keeps its stacks under the other
# straps and at the other rows, so the drop at the rail changes by the share of one stack.
# In the second ECO round, it reads the first round's rerouted row (route.odb there) and writes eco_stacked.odb.
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow}
read_lef -library $router_lef
read_db $build/route.odb

if {![info exists ::env(ECO_DRC_REPORT)]} {
  error "eco_stacks: ECO_DRC_REPORT must name the detailed router's report of the routed row"
}
set report_file $::env(ECO_DRC_REPORT)
if {![file exists $report_file]} {
  error "eco_stacks: $report_file is missing"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Read the markers: a type line, a sources line and a box line each
# Only metal spacings between a supply and one signal net on M3, where the stacks' pads are, are taken.
set markers {}
set channel [open $report_file]
set lines [split [read $channel] \n]
close $channel
set count 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {![regexp {^violation type: (.*)$} $line -> type]} continue
  incr count
  set sources [lindex $lines [expr {$index + 1}]]
  set box [lindex $lines [expr {$index + 2}]]
  if {![regexp {^\s*srcs:(.*)$} $sources -> names]
      || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $box -> x0 y0 x1 y1 layer]} {
    error "eco_stacks: marker $count of $report_file cannot be read: $line / $sources / $box"
  }
  if {[string trim $type] ne "Metal Spacing" || $layer ne "M3"} continue
  set supply ""
  set signal ""
  foreach source [split [string trim $names]] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_stacks: net $name of marker $count is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      set supply $net
    } else {
      set signal $net
    }
  }
  if {$supply eq "" || $signal eq ""} continue
  lappend markers [list $supply $signal \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
puts "eco_stacks: $count markers in $report_file, [llength $markers] M3 spacings between a supply and a signal net"

# Does a via of the supply's grid reach the layer?
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed 0
set near [expr {round(0.1 * $dbu)}]
foreach marker $markers {
  lassign $marker supply signal x0 y0 x1 y1
  # Find the stack: a via of the supply's stripes with an M3 side within 0.1 um of the marker
  set centre {}
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getWireShapeType] ne "STRIPE" || "M3" ni [via_layers $box]} continue
      if {[$box xMin] - $near <= $x1 && [$box xMax] + $near >= $x0 && [$box yMin] - $near <= $y1 && [$box yMax] + $near >= $y0} {
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
    if {[llength $centre]} break
  }
  if {![llength $centre]} {
    error [format "eco_stacks: no stack of %s next to the marker at %.3f %.3f um beside %s" \
      [$supply getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [$signal getName]]
  } else {
    # Take out every stripe via and fill shape of the supply through the stack's centre
    # The rails (followpin wires and their vias) and the straps (stripe wires) stay.
    lassign $centre x y
    set doomed {}
    foreach wire [$supply getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMin] > $x || [$box xMax] < $x || [$box yMin] > $y || [$box yMax] < $y} continue
        set shape [$box getWireShapeType]
        if {([$box isVia] && $shape eq "STRIPE") || (![$box isVia] && $shape eq "DRCFILL")} {
          lappend doomed $box
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
    incr removed
    puts [format "eco_stacks: took out the %s stack at %.3f %.3f um (%d shapes) beside %s" [$supply getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $doomed] [$signal getName]]
  }
}
write_db $build/eco_stacked.odb
puts "eco_stacks: took out $removed stacks, wrote $build/eco_stacked.odb"
