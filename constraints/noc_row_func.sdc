# Row block constraints, functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional operation holds test_mode low, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional operation holds scan_en low, so clock gates follow their enables and flops capture data.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean register clock arrival of each clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

proc set_port_budget {ports outside budget} {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Local tile ports
set_port_budget local* $core_outside 350

# North and south mesh ports
set_port_budget north* $core_outside 500
set_port_budget south* $core_outside 500

# West and east end ports
set_port_budget west_* $core_outside 450
set_port_budget east_* $core_outside 450

# APB
set_port_budget apb_* $apb_outside 4000

# Row strap and scan ports
# These sit on the west edge beside the west end link and take its budget. The scan ports carry nothing in this mode.
set_port_budget {row_id* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} $core_outside 450

# Every chain leaves through a lockup latch that opens on the falling clock edge, so scan_out can use only the
# second half of the cycle. The tester samples it in the scan mode alone, which has its own budget.
set_port_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} $core_outside 250

# Chain 7 holds the pclk flops, so its ports are timed against pclk like the APB.
set_port_budget {scan_in[7] scan_out[7]} $apb_outside 4000

# Router scan outputs
# Each router drives scan_out through an AND with scan_en, so every router scan_out pin is low in this mode, where
# scan_en is held low. The router's timing views keep the arcs to these pins for the scan mode, and cannot show
# the AND, so setup through them is not checked here. Their hold checks stay, as in the scan mode. The scan-shift
# simulation asserts that every scan_out stays low while scan_en is low and scan_in is unknown.
set_false_path -setup -through [get_pins {gen_router[*].u_router/scan_out[*]}]

# row_id must be stable while rst_n is high, and the routers leave reset at least ten clk cycles after rst_n rises
# (synchronizer and spine), so its wires along the row are bounded to five clk periods instead of one. The hold check
# stays.
set_max_delay 5000 -ignore_clock_latency -from [get_ports row_id*]

# Resets
# rst_n clears the core reset synchronizer asynchronously, which clears the spine reset stages and the APB flag in turn,
# and its release passes through the synchronizer. The bound of one clk period keeps its assertion within a cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn asserts the APB reset synchronizer asynchronously and is released through it, so it is bounded to one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Register bridge crossings
# The bridge carries a four-phase request and acknowledge through two-flop synchronizers, and its address, write-data and
# read-data holding registers are stable while the request is up. Each crossing is bounded to one clk period, so that the
# held data settles before the synchronized handshake can sample it. Hold is not checked between the unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
