{
  "top": "engine",
  "files": [
    "build/eco/src/rtl/rre_pkg.sv",
    "build/eco/src/rtl/rre_clock_gate.sv",
    "build/eco/src/rtl/rre_query_table.sv",
    "build/eco/src/rtl/rre_metadata_ram.sv",
    "build/eco/src/rtl/rre_fp32_add.sv",
    "build/eco/src/rtl/lane_return_fifo.sv",
    "build/eco/src/rtl/lane_beat_control.sv",
    "build/eco/src/rtl/lane_byte_decode.sv",
    "build/eco/src/rtl/lane_decode.sv",
    "build/eco/src/rtl/lane_slice.sv",
    "build/eco/src/rtl/lane_accumulate.sv",
    "build/eco/src/rtl/lane_scale_multiply.sv",
    "build/eco/src/rtl/lane_finish.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/rre_sync.sv",
    "build/eco/src/rtl/rre_reset_sync.sv",
    "build/eco/src/rtl/engine_skid_buffer.sv",
    "build/eco/src/rtl/engine_foot.sv",
    "build/eco/src/rtl/engine_intake.sv",
    "build/eco/src/rtl/engine_query_load.sv",
    "build/eco/src/rtl/engine_threshold_table.sv",
    "build/eco/src/rtl/engine_lane_stage.sv",
    "build/eco/src/rtl/engine_survivor_fifo.sv",
    "build/eco/src/rtl/engine_merge.sv",
    "build/eco/src/rtl/engine_key_compare.sv",
    "build/eco/src/rtl/engine_queue_entry.sv",
    "build/eco/src/rtl/engine_sorted_queue.sv",
    "build/eco/src/rtl/engine_output_buffer.sv",
    "build/eco/src/rtl/engine_registers.sv",
    "build/eco/src/rtl/engine_ahb_slave.sv",
    "build/eco/src/rtl/engine.sv"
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
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/bench_ahb_master.sv",
      "build/eco/src/tb/bench_memory.sv",
      "build/eco/src/tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=query_changes +cases=build/eco/src/tests/cases",
      "+test=slot_reuse +cases=build/eco/src/tests/cases",
      "+test=loads +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=ties +cases=build/eco/src/tests/cases",
      "+test=ahb +cases=build/eco/src/tests/cases",
      "+test=thresholds +cases=build/eco/src/tests/cases",
      "+test=full_lanes +cases=build/eco/src/tests/cases",
      "+test=queue_order +cases=build/eco/src/tests/cases",
      "+test=ahb_core_resets +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rre_model.py",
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
