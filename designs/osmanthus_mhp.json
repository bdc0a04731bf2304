{
  "top": "osmanthus_mhp",
  "files": [
    "rtl/mhp_sync.sv",
    "rtl/mhp_reset_sync.sv",
    "rtl/mhp_clock_gate.sv",
    "rtl/mhp_tpl_ram.sv",
    "rtl/mhp_buf_ram.sv",
    "rtl/mhp_desc_fifo.sv",
    "rtl/mhp_tpl_queue.sv",
    "rtl/mhp_tpl_stats.sv",
    "rtl/mhp_param_solver.sv",
    "rtl/mhp_param_dist.sv",
    "rtl/mhp_lane.sv",
    "rtl/mhp_blend_slice.sv",
    "rtl/mhp_blend.sv",
    "rtl/mhp_ibuf.sv",
    "rtl/mhp_sched.sv",
    "rtl/mhp_out_fifo.sv",
    "rtl/mhp_regs.sv",
    "rtl/mhp_ahb_slave.sv",
    "rtl/mhp_reg_bridge.sv",
    "rtl/osmanthus_mhp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "osmanthus_mhp_tb",
    "files": [
      "tb/osmanthus_mhp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=extremes",
      "+test=short",
      "+test=tpl_ahead",
      "+test=malformed",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=regs",
      "+test=latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mhp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
