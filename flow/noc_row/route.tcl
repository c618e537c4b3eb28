# Row block detailed route
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow}
read_lef -library $router_lef
read_liberty -corner slow $router_liberty(slow)
read_db $build/global_route.odb

set top_routing_layer M7
set routing_adjustment 0.25
source flow/common/layers.tcl

# Route on the global route's guides
# The repair iterations end at ROUTE_ITERATIONS (default 8; 0 is the first pass alone), so that the row reaches a
# database and a GDS in bounded time. On the third pass the violations fell from 11,904 after the first pass to
# 1,834, 1,306, 59, 22 and 16 by the fifth iteration and stayed at 16 through the seventh, every one a spacing
# to a supply via stack, at about five minutes an iteration at 7 threads; the router's default of 64 would have
# run for hours more on them. What is left stands in the DRC report and the routing check.
set route_iterations 8
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1

# Fill the empty sites
# Only plain fillers go in after routing, because decap cells carry metal that can break spacing to the wires.
filler_placement [list FILLER_ASAP7_75t_$primary_vt FILLERxp5_ASAP7_75t_$primary_vt]
global_connect
check_placement -verbose

write_db $build/route.odb
puts "route: wrote $build/route.odb"
