include = "signoff/router.limits.toml"
design = "designs/router.json"

[files]
synth = "build/router/synth/router.v"
odb = "build/router/final.odb"
gds = "build/router/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/router_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/router_scan.sdc"]
