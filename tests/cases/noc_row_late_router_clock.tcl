# Late clock on router 5, a case that check_skew must reject
# The wire into router 5's clk pin is annotated with 100 ps, which puts it more than 40 ps after routers 4 and 6.
set late_pin [get_pins {gen_router[5].u_router/clk}]
set late_driver [lindex [sta::net_driver_pins [$late_pin net]] 0]
set_assigned_delay -net -from $late_driver -to $late_pin 100
