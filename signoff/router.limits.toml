# Router partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Frozen outline: 123.876 x 123.930 um
[[goal]]
figure = "die_area_um2"
max = 15352.0
