# Slow link from router 3 to router 4, a case that check_flat_timing must reject
# The valid wire into router 4's west port is annotated with 1.5 ns, which leaves negative setup slack on that link.
set slow_pin [get_pins {gen_router[4].u_router/west_in_valid}]
set slow_net [$slow_pin net]
set slow_driver [lindex [sta::net_driver_pins $slow_net] 0]
foreach slow_load [sta::net_load_pins $slow_net] {
  set_assigned_delay -net -from $slow_driver -to $slow_load 1500
}
