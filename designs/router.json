{
  "top": "router",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "noc_row_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.gen_router[3].u_router",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/noc_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/router/config.tcl", "sdc": ["constraints/router_func.sdc"]},
  "goal": {"figure": "bench_port_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
