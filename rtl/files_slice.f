rtl/common/rob_clock_gate.v
rtl/common/rob_regfile_128x64.v
rtl/common/rob_reset_sync.v
rtl/common/rob_sram_256x64.v
rtl/common/rob_sync.v
rtl/ring/rob_ring_config_crossing.v
rtl/ring/rob_ring_node_slice.v
rtl/ring/rob_ring_node_top.v
rtl/slice/rob_secded_decode.v
rtl/slice/rob_secded_encode.v
rtl/slice/rob_slice.v
rtl/slice/rob_slice_back.v
rtl/slice/rob_slice_bank.v
rtl/slice/rob_slice_banks.v
rtl/slice/rob_slice_classify.v
rtl/slice/rob_slice_command.v
rtl/slice/rob_slice_context.v
rtl/slice/rob_slice_counters.v
rtl/slice/rob_slice_input.v
rtl/slice/rob_slice_job_queue.v
rtl/slice/rob_slice_jobs.v
rtl/slice/rob_slice_lowest.v
rtl/slice/rob_slice_order_queue.v
rtl/slice/rob_slice_output.v
rtl/slice/rob_slice_pool.v
rtl/slice/rob_slice_release.v
rtl/slice/rob_slice_spill.v
rtl/slice/rob_slice_timer.v
