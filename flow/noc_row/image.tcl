# Row block boxes for the layout picture
source flow/noc_row/config.tcl
read_db $build/place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $report_dir/place_boxes.csv w]
set die [$block getDieArea]
puts $channel "kind,x0,y0,x1,y1"
puts $channel [format "die,%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Sort the instances into routers, fixed spine stages, port buffers, taps and other cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind router
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAP* $name] || [string match PHY_EDGE* $name]} {
    set kind tap
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    set kind spine_stage
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set kind port_buffer
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $channel [format "%s,%.3f,%.3f,%.3f,%.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel
puts "image: wrote $report_dir/place_boxes.csv"
