include = "signoff/router.limits.toml"
design = "designs/router_final.json"

[files]
synth = "build/final/router/synth/router.v"
odb = "build/final/router/final.odb"
gds = "build/final/router/final.gds"

# The final drop is placed and routed again inside the base's outline and pins
[frozen]
start = "build/router/final.odb"
keep = ["pins", "pin_order", "outline"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/final/src/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/router_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/router_scan.sdc"]

# Router port budgets: the block's budget plus 40 ps of port buffer and wire and 10 ps of clock offset
[[timing.port]]
name = "local*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "north*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "south*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# West and east halves of one router-to-router period
[[timing.port]]
name = "west*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "east*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan chains run router to router across the west and east edges
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Configuration, events, reset, straps and test mode from the spine
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan is stitched in the layout; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are added after placement; the functional netlist is compared with scan held off"

# Lockup latches at the chain ends
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the router through a lockup latch, open while clk is low, so that the next router's first flop holds for half a cycle"

# Inputs that the final router does not read
[[allow]]
what = "unread_input"
names = ["cfg[5]", "cfg[6]", "cfg[7]", "cfg[8]", "cfg[9]", "cfg[10]", "cfg[11]", "cfg[12]", "cfg[13]", "cfg[14]", "cfg[15]", "cfg[24]", "cfg[25]", "cfg[26]", "cfg[27]", "cfg[28]", "cfg[29]", "cfg[30]", "cfg[31]", "*_in_head", "test_mode"]
reason = "cfg bits 15:5 and 31:24 are reserved (23:16 is the anti-starvation threshold, read by the final drop), the router takes the flit after each tail as the next head and does not read the head bit, and the router has no reset synchronizer or clock mux for test_mode to bypass"
