# Row block constraints, scan shift and capture

# Clocks
# The tester drives clk and pclk from one timing generator at 100 MHz, so paths between them are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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

# Scan chains
set_port_budget {scan_in* scan_out*} $core_outside 4000

# Resets
# With test_mode high the reset synchronizers are bypassed, so the tester drives rst_n and presetn like any other input.
set_port_budget rst_n $core_outside 4000
set_port_budget presetn $apb_outside 4000
