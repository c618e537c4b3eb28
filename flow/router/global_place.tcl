# Router global placement
source flow/common/session.tcl
read_libraries {slow}

set build build/router
read_db $build/pdn.odb
read_constraints constraints/router_func.sdc

set top_routing_layer M6
set routing_adjustment 0.25
source flow/common/layers.tcl
set_dont_use $dont_use

# Buffer every port
# The buffers that synthesis placed on high-fanout nets are kept, because placed timing was better with them.
buffer_ports -inputs -outputs

# Keep the crossbar's middle at partial density while the cells spread
# The 640 read-data and 640 output bits cross the middle between the SRAMs, so cells there are thinned to leave
# them tracks. The legalizer treats a partial blockage as a full one, so it is removed after this step.
set block [ord::get_db_block]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    dict set sram_boxes [$inst getName] [$inst getBBox]
  }
}
set dbu [$block getDbUnitsPerMicron]
set middle_x0 [expr {[[dict get $sram_boxes u_input_west.u_sram_low.u_macro] xMax] / double($dbu) + 6}]
set middle_x1 [expr {[[dict get $sram_boxes u_input_east.u_sram_low.u_macro] xMin] / double($dbu) - 6}]
set middle_y0 [expr {[[dict get $sram_boxes u_input_south.u_sram_low.u_macro] yMax] / double($dbu) + 4}]
set middle_y1 [expr {[[dict get $sram_boxes u_input_north.u_sram_low.u_macro] yMin] / double($dbu) - 4}]
set crossbar_density 50
set crossbar_blockage [create_blockage -region [list $middle_x0 $middle_y0 $middle_x1 $middle_y1] \
  -max_density $crossbar_density]
puts [format "global_place: crossbar blockage %.1f %.1f %.1f %.1f at %d%%" $middle_x0 $middle_y0 $middle_x1 \
  $middle_y1 $crossbar_density]

# Spread the cells, driven by timing and routing demand
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $crossbar_blockage

# Connect the supplies of the port buffers and of the buffers that timing-driven placement added
global_connect

# Estimate timing from placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/global_place.odb
puts "global_place: wrote $build/global_place.odb"
