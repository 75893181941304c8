{
  "top": "dcc_writeback",
  "files": [
    "rtl/dcc_pkg.sv",
    "rtl/dcc_skid.sv",
    "rtl/dcc_cfg_node.sv",
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_sram_256x64.sv",
    "rtl/dcc_sram_64x256.sv",
    "rtl/dcc_wb_buffer.sv",
    "rtl/dcc_wb_cleaner.sv",
    "rtl/dcc_wb_link_arbiter.sv",
    "rtl/dcc_wb_queue.sv",
    "rtl/dcc_wb_registers.sv",
    "rtl/dcc_wb_response_arbiter.sv",
    "rtl/dcc_wb_tracker.sv",
    "rtl/dcc_wb_utilization.sv",
    "rtl/dcc_wb_write_engine.sv",
    "rtl/dcc_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcc_writeback_tb",
    "files": [
      "tb/writeback/dcc_wb_tb_pkg.sv",
      "tb/writeback/dcc_wb_tb_slice.sv",
      "tb/writeback/dcc_wb_tb_far_memory.sv",
      "tb/writeback/dcc_writeback_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=partial",
      "+test=partial +seed=2",
      "+test=reset",
      "+test=ring_order",
      "+test=cleaning",
      "+test=tracker_set",
      "+test=parked_read"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcc_writeback/config.mk",
    "sdc": [
      "constraints/dcc_writeback.func.sdc",
      "constraints/dcc_writeback.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
