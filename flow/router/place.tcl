# Router detailed placement
source flow/common/session.tcl
read_libraries {slow fast}

set build build/router
read_db $build/scan.odb
read_constraints constraints/router_func.sdc
source flow/router/test_controls.tcl

set top_routing_layer M6
set routing_adjustment 0.25
source flow/common/layers.tcl
set_dont_use $dont_use

# Repair slew, capacitance and fanout from placement
estimate_parasitics -placement
repair_design

# Spread the tie cells next to their loads
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]

# Legalize
detailed_placement

# Size, buffer and swap to SLVT the paths that are slow on legal placement
# Paths are repaired to 150 ps of slack, the reserve that the fork loop must keep for the final drop.
estimate_parasitics -placement
repair_timing -setup -setup_margin 150

# Legalize the repaired cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $build/place.odb
puts "place: wrote $build/place.odb"
