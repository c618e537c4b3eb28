# Row block constraints, scan shift and capture

# Clocks
# The tester shifts clk and pclk together at 100 MHz, and the chains never cross between them (chain 7 holds the
# pclk flops alone).
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Paths between the clocks
# A capture cycle pulses clk or pclk, never both, so no path between the two clocks is captured. Such paths are
# bounded to one period, and their hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan holds test_mode high, which bypasses the reset synchronizers; scan_en stays free so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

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

# Link ports
set_port_budget {local* north* south* west_* east_*} $core_outside 4000

# APB
set_port_budget apb_* $apb_outside 4000

# Strap and test controls
set_port_budget {row_id* test_mode scan_en} $core_outside 4000
# scan_en also reaches the pclk flops and clock gates, so it has a budget against pclk as well.
set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# Scan chains
# Chain 7 holds the pclk flops, so its ports are timed against pclk.
set_port_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} $core_outside 4000
set_port_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} $core_outside 4000
set_port_budget {scan_in[7] scan_out[7]} $apb_outside 4000

# Resets
# With test_mode high the reset synchronizers are bypassed, so the tester drives rst_n and presetn like any other input.
set_port_budget rst_n $core_outside 4000
set_port_budget presetn $apb_outside 4000
