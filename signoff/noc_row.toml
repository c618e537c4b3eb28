include = "signoff/noc_row.limits.toml"
design = "designs/noc_row.json"

[files]
synth = "build/noc_row/synth/noc_row.v"
odb = "build/noc_row/final.odb"
gds = "build/noc_row/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "router"
lef = "build/router/views/router.lef"
gds = "build/router/final.gds"
lib = { slow = "build/router/views/router_slow.lib", fast = "build/router/views/router_fast.lib", typical = "build/router/views/router_typical.lib" }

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
