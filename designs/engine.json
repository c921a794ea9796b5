{
  "top": "engine",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_query_table.sv",
    "rtl/rre_metadata_ram.sv",
    "rtl/rre_fp32_add.sv",
    "rtl/lane_return_fifo.sv",
    "rtl/lane_beat_control.sv",
    "rtl/lane_byte_decode.sv",
    "rtl/lane_decode.sv",
    "rtl/lane_slice.sv",
    "rtl/lane_accumulate.sv",
    "rtl/lane_scale_multiply.sv",
    "rtl/lane_finish.sv",
    "rtl/lane.sv",
    "rtl/rre_sync.sv",
    "rtl/rre_reset_sync.sv",
    "rtl/engine_skid_buffer.sv",
    "rtl/engine_foot.sv",
    "rtl/engine_intake.sv",
    "rtl/engine_query_load.sv",
    "rtl/engine_threshold_table.sv",
    "rtl/engine_lane_stage.sv",
    "rtl/engine_survivor_fifo.sv",
    "rtl/engine_merge.sv",
    "rtl/engine_key_compare.sv",
    "rtl/engine_queue_entry.sv",
    "rtl/engine_sorted_queue.sv",
    "rtl/engine_output_buffer.sv",
    "rtl/engine_registers.sv",
    "rtl/engine_ahb_slave.sv",
    "rtl/engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "engine_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/bench_ahb_master.sv",
      "tb/bench_memory.sv",
      "tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=query_changes",
      "+test=slot_reuse",
      "+test=loads",
      "+test=resets",
      "+test=backpressure",
      "+test=ties",
      "+test=ahb",
      "+test=thresholds",
      "+test=full_lanes",
      "+test=queue_order",
      "+test=ahb_core_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rre_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
