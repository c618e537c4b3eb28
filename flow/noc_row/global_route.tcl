# Row block global route
source flow/noc_row/config.tcl
source flow/common/session.tcl
read_libraries {slow fast typical}
read_lef -library $router_lef
foreach corner {slow fast typical} {
  read_liberty -corner $corner $router_liberty($corner)
}
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

set top_routing_layer M7
set routing_adjustment 0.15
source flow/common/layers.tcl
set_dont_use $dont_use

# Read the constraints again once the clock wires have parasitics
# at_mean_arrival picks the port reference register when the SDC is read. Read before any parasitics, it measured
# cell delays alone and picked a spine register 45.0 ps before the row's mean at FF (by placement parasitics), which
# made every block input into a router a hold miss. The first read above sets the loads that the estimate uses.
estimate_parasitics -placement
read_constraints $func_sdc
set_propagated_clock [all_clocks]


# Route globally on M2 to M7
# The hold buffers on the router inputs crowd the north band and the spine, so routing goes on past a little
# overflow and leaves the rest to the detailed router. The congestion report shows where it was.
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 10 -allow_congestion -verbose

# Repair slew and capacitance on global route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_design.rpt

# Repair setup in the functional mode
# Hold was repaired after the tree with the test controls free, and is judged again on the extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_timing.rpt

# Check antennas
# The kit's technology LEF states no antenna rules, so this is expected to find nothing.
check_antennas -report_file $report_dir/global_route_antennas.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build/global_route.odb
puts "global_route: wrote $build/global_route.odb"
