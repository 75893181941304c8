{
  "top": "kelson_dcc",
  "files": [
    "rtl/dcc_pkg.sv",
    "rtl/dcc_skid.sv",
    "rtl/dcc_secded_enc.sv",
    "rtl/dcc_secded_dec.sv",
    "rtl/dcc_cfg_node.sv",
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_sram_256x128.sv",
    "rtl/dcc_sram_64x256.sv",
    "rtl/dcc_sram_256x64.sv",
    "rtl/dcc_slice_dc_link.sv",
    "rtl/dcc_slice_fifo.sv",
    "rtl/dcc_slice_fill_buffer.sv",
    "rtl/dcc_slice_lookup.sv",
    "rtl/dcc_slice_mshr.sv",
    "rtl/dcc_slice_regs.sv",
    "rtl/dcc_slice_response.sv",
    "rtl/dcc_slice_sampler.sv",
    "rtl/dcc_slice_tag_array.sv",
    "rtl/dcc_slice_wb_link.sv",
    "rtl/dcc_slice_wdata.sv",
    "rtl/dcc_wb_buffer.sv",
    "rtl/dcc_wb_cleaner.sv",
    "rtl/dcc_wb_link_arbiter.sv",
    "rtl/dcc_wb_queue.sv",
    "rtl/dcc_wb_registers.sv",
    "rtl/dcc_wb_response_arbiter.sv",
    "rtl/dcc_wb_tracker.sv",
    "rtl/dcc_wb_utilization.sv",
    "rtl/dcc_wb_write_engine.sv",
    "rtl/dcc_top_decode.sv",
    "rtl/dcc_top_far_memory.sv",
    "rtl/dcc_top_id_table.sv",
    "rtl/dcc_top_local_read.sv",
    "rtl/dcc_top_local_write.sv",
    "rtl/dcc_top_pair_buffer.sv",
    "rtl/dcc_top_read_return.sv",
    "rtl/dcc_top_request_arbiter.sv",
    "rtl/dcc_top_response_buffer.sv",
    "rtl/dcc_top_ring_master.sv",
    "rtl/dcc_top_upstream.sv",
    "rtl/dcc_top_write_return.sv",
    "rtl/dcc_slice.sv",
    "rtl/dcc_writeback.sv",
    "rtl/kelson_dcc.sv"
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
    "top": "kelson_dcc_tb",
    "files": [
      "tb/dcc_tb_pkg.sv",
      "tb/dcc_tb_channel.sv",
      "tb/dcc_tb_far_memory.sv",
      "tb/dcc_tb_upstream.sv",
      "tb/kelson_dcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order,mshr_all,mshr_merged,mshr_clean,busy_cleaner",
      "+test=stride,read_hits,read_hits_random,write_hits,read_hits_misses,read_hits_slow_cache",
      "+test=reset",
      "+test=hazard",
      "+test=ecc,lost_set",
      "+test=errors,failed_fill,failed_write_fill,failed_fill_victim",
      "+test=latency,read_hit_tree,write_hit_tree,answer_starve",
      "+test=config,partial_writes,write_errors,region_order",
      "+test=reset_tag_reads,failed_fill_sweep,ring_order,partial_read_wait,four_cleans"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "dcc_slice",
    "dcc_writeback",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kelson_dcc/config.mk",
    "sdc": [
      "constraints/kelson_dcc.func.sdc",
      "constraints/kelson_dcc.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_lines_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
