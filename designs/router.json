{
  "top": "router",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/buffer_sram.sv",
    "rtl/router/branch_bits.sv",
    "rtl/router/config_register.sv",
    "rtl/router/crossbar.sv",
    "rtl/router/event_registers.sv",
    "rtl/router/input_port.sv",
    "rtl/router/input_vc.sv",
    "rtl/router/output_port.sv",
    "rtl/router/priority_order.sv",
    "rtl/router/priority_pick.sv",
    "rtl/router/route_compute.sv",
    "rtl/router/switch_allocator.sv",
    "rtl/router/vc_allocator.sv",
    "rtl/router/router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "noc_row_tb",
    "files": [
      "rtl/lib/synchronizer.sv",
      "rtl/lib/reset_synchronizer.sv",
      "rtl/top/apb_slave.sv",
      "rtl/top/config_spine.sv",
      "rtl/top/event_counter.sv",
      "rtl/top/event_spine.sv",
      "rtl/top/register_bridge.sv",
      "rtl/top/register_file.sv",
      "rtl/top/reset_spine.sv",
      "rtl/top/noc_row.sv",
      "tb/noc_row_tb_pkg.sv",
      "tb/noc_row_tb_if.sv",
      "tb/noc_row_bench_pkg.sv",
      "tb/noc_row_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collision",
      "+test=end_agents",
      "+test=one_class",
      "+test=credits",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=counters"
    ],
    "instance": "dut.gen_router[3].u_router"
  },
  "spec": "doc/specification.rst",
  "model": "model/noc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/router_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
