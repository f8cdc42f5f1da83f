{
 "top": "rob_top",
 "files": [
  "rtl/common/rob_clock_gate.v",
  "rtl/common/rob_regfile_128x64.v",
  "rtl/common/rob_reset_sync.v",
  "rtl/common/rob_sram_256x64.v",
  "rtl/common/rob_sync.v",
  "rtl/ring/rob_ring_config_crossing.v",
  "rtl/ring/rob_ring_node_slice.v",
  "rtl/ring/rob_ring_node_top.v",
  "rtl/slice/rob_secded_decode.v",
  "rtl/slice/rob_secded_encode.v",
  "rtl/slice/rob_slice.v",
  "rtl/slice/rob_slice_back.v",
  "rtl/slice/rob_slice_bank.v",
  "rtl/slice/rob_slice_banks.v",
  "rtl/slice/rob_slice_classify.v",
  "rtl/slice/rob_slice_command.v",
  "rtl/slice/rob_slice_context.v",
  "rtl/slice/rob_slice_counters.v",
  "rtl/slice/rob_slice_input.v",
  "rtl/slice/rob_slice_job_queue.v",
  "rtl/slice/rob_slice_jobs.v",
  "rtl/slice/rob_slice_lowest.v",
  "rtl/slice/rob_slice_order_queue.v",
  "rtl/slice/rob_slice_output.v",
  "rtl/slice/rob_slice_pool.v",
  "rtl/slice/rob_slice_release.v",
  "rtl/slice/rob_slice_spill.v",
  "rtl/slice/rob_slice_timer.v",
  "rtl/top/rob_top.v",
  "rtl/top/rob_top_arrival.v",
  "rtl/top/rob_top_axi_master.v",
  "rtl/top/rob_top_credit_fifo.v",
  "rtl/top/rob_top_merge_half.v",
  "rtl/top/rob_top_port_stage.v",
  "rtl/top/rob_top_release_port.v",
  "rtl/top/rob_top_reset.v",
  "rtl/top/rob_top_ring_return.v",
  "rtl/top/rob_top_skid.v",
  "rtl/top/rob_top_spill_packer.v"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.1,
   "target_ns": 1.1
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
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
 "defines": {
  "ROB_SACK_EXPORT": 1
 },
 "bench": {
  "top": "rob_tb",
  "files": [
   "tb/rob_model.sv",
   "tb/rob_bench_pkg.sv",
   "tb/rob_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +tick_cycles=6144",
   "+test=workload +seed=20",
   "+test=latency,spill_ring",
   "+test=reorder",
   "+test=timeout,ecc",
   "+test=backpressure +seed=3",
   "+test=core_reset +seed=5",
   "+test=ring_reset,ring_reset_word +seed=6",
   "+test=reset_config,reset_snapshot +verilator+rand+reset+2",
   "+test=random +seed=11",
   "+test=sack_backpressure +seed=7",
   "+test=sack_tick_full"
  ]
 },
 "flow": {
  "config": "flow/rob_top/config.mk",
  "sdc": [
   "constraints/rob_top_func.sdc"
  ]
 },
 "inc": [],
 "spec": "doc/spec.rst",
 "model": "tb/rob_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "rob_slice"
 ],
 "platform": "asap7",
 "goal": {
  "figure": "bench_release_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}