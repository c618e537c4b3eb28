# Router global route
source flow/common/session.tcl
read_libraries {slow fast}

set build build/router
set reports $build/reports
file mkdir $reports
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints constraints/router_func.sdc
source flow/router/test_controls.tcl

set top_routing_layer M6
set routing_adjustment 0.25
source flow/common/layers.tcl
set_dont_use $dont_use

# Route globally and report congestion
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Repair timing on global-route parasitics
# Repair is incremental, so the route of every net that it touches is redone. Setup keeps the fork loop's
# 150 ps reserve here too, since the routed wires cost the loop 35 ps after a repair at 50 ps.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 150 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt
global_connect

# Repair antennas by the technology's rules
# The kit's technology LEF has no antenna rules and its library no diode cell, so the repair can find nothing to
# do. It is still run, so that a kit with rules gets it, and its refusal is logged.
if {[catch {repair_antennas -iterations 3} message]} {
  puts "global_route: repair_antennas did not run: $message"
}
check_antennas
check_placement -verbose

# Report timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/global_route.odb
puts "global_route: wrote $build/global_route.odb"
