{
  "top": "gpc_top",
  "files": [
    "rtl/gpc_pkg.sv",
    "rtl/gpc_slice*.sv",
    "rtl/gpc_walker*.sv",
    "rtl/gpc_sram_256x64.sv",
    "rtl/gpc_sram_128x64.sv",
    "rtl/gpc_clock_gate.sv",
    "rtl/gpc_sync.sv",
    "rtl/gpc_reset.sv",
    "rtl/gpc_miss_arbiter.sv",
    "rtl/gpc_broadcast.sv",
    "rtl/gpc_inv_engine.sv",
    "rtl/gpc_ring_node.sv",
    "rtl/gpc_regs.sv",
    "rtl/gpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gpc_tb",
    "files": [
      "tb/gpc_tb_pkg.sv",
      "tb/gpc_tb_axi_mem.sv",
      "tb/gpc_tb_check_port.sv",
      "tb/gpc_tb_inv_port.sv",
      "tb/gpc_tb_ring.sv",
      "tb/gpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/random.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=backpressure",
      "+test=inv",
      "+test=axi",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "gpc_slice",
    "gpc_walker",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "flow/sdc/gpc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
