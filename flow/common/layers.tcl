# Routing layers and wire parasitics

# Route signals from M2 and clocks from M4 up to the level's top layer
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# Take layer and via resistance and capacitance from the kit's correlation
source $platform_dir/setRC.tcl

# Estimate clock wires on M5
# The kit's figure for clock wires (51 ohm/um) is far above the M5 that the tree is routed on (19 ohm/um).
set_wire_rc -clock -layer M5
