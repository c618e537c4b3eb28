# Router detailed route
source flow/common/session.tcl
read_libraries {slow fast}

set build build/router
set reports $build/reports
file mkdir $reports
read_db $build/global_route.odb

set top_routing_layer M6
set routing_adjustment 0.25
source flow/common/layers.tcl

# Route on M2 to M6 along the global route's guides
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Keep the routed database before fill
write_db $build/route_before_fill.odb

# Fill the rows in every flavour
# Each flavour has its own implant, so a gap between cells of one flavour takes that flavour's fill. Fill cells
# without metal are used, because decap cells placed after routing can break spacing to wires.
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

write_db $build/route.odb
write_def $build/route.def
puts "route: wrote $build/route.odb and $build/route.def"

# Extract the wires
# The kit has one set of extraction rules, so every corner reads the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast typical} {
  write_spef $build/route_$corner.spef
}
puts "route: wrote $build/route_slow.spef, route_fast.spef and route_typical.spef"
