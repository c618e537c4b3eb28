# Router functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM timing from its one typical view
# The kit gives fakeregfile_64x64 no slow or fast view, so its arcs carry a 10% derate instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Hold the test controls off in functional operation
set_case_analysis 0 [get_ports test_mode]
# Scan shift is never enabled in functional operation, so the scan inputs and clock-gate test enables are inactive
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Local tile port
set local_inputs [get_ports -filter "direction == input" local_*]
set local_outputs [get_ports -filter "direction == output" local_*]
set_input_delay {*}$outside -max 400 $local_inputs
set_input_delay {*}$outside -min 0 $local_inputs
set_output_delay {*}$outside -max 400 $local_outputs
set_output_delay {*}$outside -min 0 $local_outputs

# North and south mesh ports
set mesh_inputs [get_ports -filter "direction == input" {north_* south_*}]
set mesh_outputs [get_ports -filter "direction == output" {north_* south_*}]
set_input_delay {*}$outside -max 550 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 550 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# West and east ports, router to router or to an edge agent
set row_inputs [get_ports -filter "direction == input" {west_* east_*}]
set row_outputs [get_ports -filter "direction == output" {west_* east_*}]
set_input_delay {*}$outside -max 540 $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs
set_output_delay {*}$outside -max 540 $row_outputs
set_output_delay {*}$outside -min 0 $row_outputs

# Configuration, events and reset from the spine
set spine_inputs [get_ports {cfg[*] rst_n}]
set spine_outputs [get_ports {event_flit[*] event_stall[*]}]
set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Coordinate straps
# coord_x and coord_y are tied differently for each router instance and only need to be stable while rst_n is high,
# so they are timed as ordinary spine inputs rather than held by case analysis or cut by a false path.
set strap_inputs [get_ports {coord_x[*] coord_y[*]}]
set_input_delay {*}$outside -max 500 $strap_inputs
set_input_delay {*}$outside -min 0 $strap_inputs

# Scan ports, chained router to router across the west and east edges
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 540 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 540 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
