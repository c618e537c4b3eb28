{
  "top": "noc_row",
  "files": [
    "build/final/src/rtl/lib/synchronizer.sv",
    "build/final/src/rtl/lib/reset_synchronizer.sv",
    "build/final/src/rtl/lib/clock_gate.sv",
    "build/final/src/rtl/lib/buffer_sram.sv",
    "build/final/src/rtl/router/branch_bits.sv",
    "build/final/src/rtl/router/config_register.sv",
    "build/final/src/rtl/router/crossbar.sv",
    "build/final/src/rtl/router/event_registers.sv",
    "build/final/src/rtl/router/input_port.sv",
    "build/final/src/rtl/router/input_vc.sv",
    "build/final/src/rtl/router/output_port.sv",
    "build/final/src/rtl/router/priority_order.sv",
    "build/final/src/rtl/router/priority_pick.sv",
    "build/final/src/rtl/router/reservation.sv",
    "build/final/src/rtl/router/route_compute.sv",
    "build/final/src/rtl/router/switch_allocator.sv",
    "build/final/src/rtl/router/vc_allocator.sv",
    "build/final/src/rtl/router/router.sv",
    "build/final/src/rtl/top/apb_slave.sv",
    "build/final/src/rtl/top/config_spine.sv",
    "build/final/src/rtl/top/event_counter.sv",
    "build/final/src/rtl/top/event_spine.sv",
    "build/final/src/rtl/top/register_bridge.sv",
    "build/final/src/rtl/top/register_file.sv",
    "build/final/src/rtl/top/reset_spine.sv",
    "build/final/src/rtl/top/noc_row.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noc_row_tb",
    "files": [
      "build/final/src/tb/noc_row_tb_pkg.sv",
      "build/final/src/tb/noc_row_tb_if.sv",
      "build/final/src/tb/noc_row_bench_pkg.sv",
      "build/final/src/tb/noc_row_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+tests=random,end_agents,one_class",
      "+tests=random,counters,credits +seed=2",
      "+tests=collision,reservation_crossed,reservation_rank",
      "+tests=core_reset,config",
      "+test=apb_reset",
      "+test=starvation +thresholds=16,1,255,0",
      "+tests=reservation_classes,reservation_exit,reservation_config,reservation_reset",
      "+tests=reservation_sweep,rotation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/noc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "router"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/noc_row/config.tcl",
    "sdc": [
      "constraints/noc_row_func.sdc"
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
