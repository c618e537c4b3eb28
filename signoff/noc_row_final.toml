include = ["signoff/noc_row.limits.toml", "signoff/noc_row.power.toml"]
design = "designs/noc_row_final.json"

# The row times 31,000 cells with eight router views in two modes; its timing audits ran past the default time-outs
patience = 4

[files]
synth = "build/final/noc_row/synth/noc_row.v"
odb = "$row_database"
gds = "build/final/noc_row/final.gds"

# The final row keeps the base row's outline and pins, with the routers placed again
[frozen]
start = "build/noc_row/final.odb"
keep = ["pins", "pin_order", "outline"]

# Bump feed points, written by flow/noc_row/pdn.tcl and committed
[[rebuilt]]
committed = "signoff/noc_row.power.toml"
built = "build/final/noc_row/power_sources.toml"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/final/src/models/fakeregfile_64x64.sv"]

# The final router's views, written from its own database, and the row's database (others by -D NAME=...)
[vars]
router_views = "build/final/router/views"
row_database = "build/final/noc_row/final.odb"

# The router's own run is the final configuration's
[[macro]]
name = "router"
lef = "$router_views/router.lef"
gds = "build/final/router/final.gds"
lib = { slow = "$router_views/router_slow.lib", fast = "$router_views/router_fast.lib", typical = "$router_views/router_typical.lib" }
report = "build/signoff/router_final/report.json"

[[mode]]
name = "func"
sdc = ["constraints/noc_row_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/noc_row_scan.sdc"]

# Clocks, resets, strap and scan ports in func, which the specification gives no budget;
# the SDC bounds each of them and states its reason
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan is stitched in the layout; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are added after placement; the functional netlist is compared with scan held off"

# Lockup latches that close the row logic's scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each row logic chain ends in a lockup latch ahead of its scan_out port, so the value holds through the next rising edge"

# APB3 inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave tracks the setup and access phases in its own state from apb_psel, so apb_penable carries nothing new"

# Resets, each asserted asynchronously and released through a reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset enters through the row logic's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset enters through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_spine.top_delay[6]"]
modes = ["func"]
reason = "the row logic's reset clears the APB side's core-reset flag at once, and the flag is released through a reset synchronizer on pclk"

# Register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "apb_core_ready"]
reason = "the four-phase request and acknowledge levels and the APB side's core-ready level each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_write_data", "read_data"]
reason = "holding registers, loaded before the request or acknowledge level changes and held until the handshake has completed"

# Straps
[[crossing]]
scheme = "static"
from = ["row_id"]
reason = "the row number is tied at the chip level and never changes while the row runs"

# Scan mode
[[crossing]]
scheme = "other"
from = ["request", "acknowledge", "apb_core_ready", "request_write", "request_address", "request_write_data", "read_data", "rst_n", "presetn", "row_id"]
modes = ["scan"]
reason = "in scan mode the tester shifts clk and pclk together and pulses one of them in each capture cycle, test_mode bypasses the reset synchronizers, and paths between the two clocks are bounded by the scan mode's constraints"
