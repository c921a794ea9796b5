sim/fakeram7_64x256.sv
sim/fakeregfile_64x64.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/rre_pkg.sv
rtl/rre_clock_gate.sv
rtl/rre_query_table.sv
rtl/rre_metadata_ram.sv
rtl/rre_fp32_add.sv
rtl/lane_return_fifo.sv
rtl/lane_beat_control.sv
rtl/lane_byte_decode.sv
rtl/lane_decode.sv
rtl/lane_slice.sv
rtl/lane_accumulate.sv
rtl/lane_scale_multiply.sv
rtl/lane_finish.sv
rtl/lane.sv
rtl/rre_sync.sv
rtl/rre_reset_sync.sv
rtl/engine_skid_buffer.sv
rtl/engine_foot.sv
rtl/engine_intake.sv
rtl/engine_query_load.sv
rtl/engine_threshold_table.sv
rtl/engine_lane_stage.sv
rtl/engine_survivor_fifo.sv
rtl/engine_merge.sv
rtl/engine_key_compare.sv
rtl/engine_queue_entry.sv
rtl/engine_sorted_queue.sv
rtl/engine_output_buffer.sv
rtl/engine_registers.sv
rtl/engine_ahb_slave.sv
rtl/engine.sv
tb/bench_pkg.sv
tb/bench_ahb_master.sv
tb/bench_memory.sv
tb/engine_tb.sv
