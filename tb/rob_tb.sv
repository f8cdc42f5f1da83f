`timescale 1ns/1ps

module rob_tb;
  import rob_model_pkg::*;
  import rob_bench_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.1;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RESET_NS = 48.0;

  // The same files build both revisions, and ROB_SACK_EXPORT 1 selects rev B in the RTL and here.
`ifndef ROB_SACK_EXPORT
`define ROB_SACK_EXPORT 0
`endif
  localparam bit REV_B = `ROB_SACK_EXPORT;


  // DUT PORTS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  wire [4:0] scan_out;

  logic arr_valid = 0;
  wire arr_ready;
  logic [11:0] arr_flow = 0;
  logic [23:0] arr_psn = 0;
  logic [19:0] arr_handle = 0;
  logic [11:0] arr_length = 0;

  wire rel_valid;
  logic rel_ready = 0;
  wire [11:0] rel_flow;
  wire [23:0] rel_psn;
  wire [19:0] rel_handle;
  wire [11:0] rel_length;
  wire rel_error;

  wire sack_valid;
  logic sack_ready = 1;
  wire [11:0] sack_flow;
  wire [23:0] sack_head_psn;
  wire [15:0] sack_bitmap;

  wire axi_awvalid;
  logic axi_awready = 0;
  wire [63:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire axi_wvalid;
  logic axi_wready = 0;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  logic axi_bvalid = 0;
  wire axi_bready;
  logic [1:0] axi_bresp = 0;

  logic ring_in_valid = 0;
  logic ring_in_write = 0;
  logic ring_in_ack = 0;
  logic [3:0] ring_in_hop = 0;
  logic [7:0] ring_in_addr = 0;
  logic [31:0] ring_in_data = 0;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [3:0] ring_out_hop;
  wire [7:0] ring_out_addr;
  wire [31:0] ring_out_data;

  rob_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'b0),
    .scan_out(scan_out),
    .arr_valid(arr_valid),
    .arr_ready(arr_ready),
    .arr_flow(arr_flow),
    .arr_psn(arr_psn),
    .arr_handle(arr_handle),
    .arr_length(arr_length),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_flow(rel_flow),
    .rel_psn(rel_psn),
    .rel_handle(rel_handle),
    .rel_length(rel_length),
    .rel_error(rel_error),
    .sack_valid(sack_valid),
    .sack_ready(sack_ready),
    .sack_flow(sack_flow),
    .sack_head_psn(sack_head_psn),
    .sack_bitmap(sack_bitmap),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  rob_model model;
  random_source rng;
  rob_bench bench;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  real ring_phase_ns;

  initial begin
    #(0.1);
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // CORE RESET TRACKING
  bit judge = 0;                // outputs are judged once the first reset has acted
  bit ring_judge = 0;
  longint spill_block_cycle = 0;

  always @(negedge rst_n) begin
    model.core_reset();
    core_reset_counts();
    bench.sack_clean = 1;
    bench.spill_allowed = 0;
    spill_block_cycle = cycle + 16;
  end

  always @(posedge rst_n) model.forget_release_ghosts();

  // Edges counted at the clock avoid a race with a reset that changes on the same edge.
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge clk) begin
    bench.arr_ready_now = arr_ready;
    -> bench.core_edge;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    core_run_edges = rst_n ? core_run_edges + 1 : 0;
  end

  always @(negedge ring_rst_n) begin
    bench.spill_allowed = 0;
    spill_block_cycle = cycle + 100;
  end

  always @(posedge ring_rst_n) begin
    if (model != null)
      for (int s = 0; s < 8; s++) model.set_timer(s, 'h2000, 4, 4, 16);
  end

  function automatic bit in_core_reset();
    return !rst_n || core_run_edges < 2;
  endfunction

  // OBSERVED COUNTS SINCE THE LAST CORE RESET

  function automatic void core_reset_counts();
    bench.top_releases = 0;
    bench.records_written = 0;
    bench.bursts_done = 0;
    bench.write_errors = 0;
    bench.producer_expected = 0;
    bench.last_release_psn.delete();
    bench.last_release_order.delete();
    bench.sack_records = 0;
    for (int s = 0; s < 8; s++) bench.sack_slice_records[s] = 0;
    sack_waiting = 0;
    sack_owed_since = 0;
    arrival_cycle.delete();
  endfunction



  // ARRIVAL SOURCE

  longint arrival_cycle[bit [35:0]];
  bit latency_probe = 0;
  longint latency_worst = 0;
  longint latency_count = 0;
  bit measuring = 0;
  longint window_cycles = 0;
  longint window_offered = 0;
  longint window_accepted = 0;
  longint window_released = 0;
  bit stream_on = 0;

  // workload stream state
  int stream_flows[$];
  bit [23:0] stream_next_psn[int];
  arrival_t stream_window[$];
  int stream_age[$];
  int stream_depth = 16;
  int stream_max_age = 12;
  bit stream_reorder = 0;


  function automatic void stream_refill();
    while (stream_window.size() < stream_depth) begin
      int flow = stream_flows[rng.below(stream_flows.size())];
      stream_window.push_back(bench.make_arrival(flow, stream_next_psn[flow]));
      stream_age.push_back(0);
      stream_next_psn[flow]++;
    end
  endfunction

  // Pick the oldest entry once it reaches the age limit, so a PSN is never more than 15 behind its flow.
  // Without stream_reorder a flow's own PSNs leave in order.
  function automatic arrival_t stream_pick();
    int index = 0;
    arrival_t item;
    stream_refill();
    foreach (stream_age[i])
      if (stream_age[i] > stream_age[index]) index = i;
    if (stream_age[index] < stream_max_age) index = rng.below(stream_window.size());
    for (int i = 0; i < index; i++)
      if (!stream_reorder && stream_window[i].flow == stream_window[index].flow) index = i;
    item = stream_window[index];
    stream_window.delete(index);
    stream_age.delete(index);
    foreach (stream_age[i]) stream_age[i]++;
    return item;
  endfunction

  // goal workload traffic
  int traffic_flows[$];
  bit [23:0] traffic_lowest[int];      // lowest unsent PSN
  bit [15:0] traffic_sent[int];        // bit i: PSN traffic_lowest + i sent
  int traffic_span = 4;                // PSNs a flow picks from, from its lowest unsent one
  bit traffic_on = 0;

  function automatic arrival_t traffic_pick();
    int flow = traffic_flows[rng.below(traffic_flows.size())];
    int choices[$];
    int offset;
    arrival_t item;
    for (int i = 0; i < traffic_span; i++)
      if (!traffic_sent[flow][i]) choices.push_back(i);
    offset = choices[rng.below(choices.size())];
    item = bench.make_arrival(flow, traffic_lowest[flow] + offset);
    traffic_sent[flow][offset] = 1;
    while (traffic_sent[flow][0]) begin
      traffic_sent[flow] >>= 1;
      traffic_lowest[flow]++;
    end
    return item;
  endfunction

  // Edges are counted in the arrival block itself, so the count and the handshake see the same edge.
  longint core_rise_cycle = 0;
  bit accept_log = 0;
  longint accept_edge[bit [35:0]];   // edge of the handshake, 1 for the first edge with rst_n high

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) core_rise_cycle = 0;
    else if (core_rise_cycle == 0) core_rise_cycle = cycle;

    if (arr_valid && arr_ready) begin
      if (rst_n && bench.arrival_queue.size() > 0) begin
        model.arrive(arr_flow, arr_psn, arr_handle, arr_length);
        if (REV_B && sack_owed_check && model.held_all && sack_owed_since == 0) sack_owed_since = cycle;
        if (latency_probe) arrival_cycle[{arr_flow, arr_psn}] = cycle;
        if (accept_log) accept_edge[{arr_flow, arr_psn}] = cycle - core_rise_cycle + 1;
      end
      if (bench.arrival_queue.size() > 0) void'(bench.arrival_queue.pop_front());
    end

    if (measuring) begin
      window_cycles++;
      if (arr_valid) window_offered++;
      if (arr_valid && arr_ready) window_accepted++;
      if (rel_valid && rel_ready) window_released++;
    end

    // arr_ready during reset and sweep
    if (judge && core_reset_edges > 8 && arr_ready)
      fail("arr_ready high during core reset");
    if (judge && rst_n && core_run_edges < 128 && arr_ready)
      fail($sformatf("arr_ready high %0d cycles after the core reset ended, before the context sweep is done",
                     core_run_edges));

    while (stream_on && bench.arrival_queue.size() < 4) bench.arrival_queue.push_back(stream_pick());
    while (traffic_on && bench.arrival_queue.size() < 4) bench.arrival_queue.push_back(traffic_pick());

    if (!rst_n) begin
      arr_valid <= 0;
    end else begin
      // a gap entry is one cycle with arr_valid low
      if (bench.arrival_queue.size() > 0 && bench.arrival_queue[0].gap && !(arr_valid && !arr_ready)) begin
        void'(bench.arrival_queue.pop_front());
        arr_valid <= 0;
      end else if (bench.arrival_queue.size() > 0 && !bench.arrival_queue[0].gap) begin
        arr_valid <= 1;
        arr_flow <= bench.arrival_queue[0].flow;
        arr_psn <= bench.arrival_queue[0].psn;
        arr_handle <= bench.arrival_queue[0].handle;
        arr_length <= bench.arrival_queue[0].length;
      end else
        arr_valid <= 0;
    end
  end

  // RELEASE SINK
  int rel_ready_percent = 100;
  bit rel_hold = 0;              // release link held off by the test
  int rel_stall_left = 0;
  int rel_stall_percent = 0;     // chance per cycle of a long stall
  bit release_waiting = 0;
  logic [68:0] release_held;

  always @(posedge clk) begin
    if (rel_valid && rel_ready && judge) begin
      automatic int flow = rel_flow;
      automatic longint order;
      model.release_seen(flow, rel_psn, rel_handle, rel_length, rel_error, order);
      if (rst_n) bench.top_releases++;
      bench.flow_releases[flow] = bench.releases_of(flow) + 1;
      bench.last_output_cycle = cycle;
      // Order follows the model's sequence of heads, since two releases can lie 2^23 or more apart.
      if (rst_n && order >= 0 && bench.last_release_order.exists(flow) && order <= bench.last_release_order[flow])
        fail($sformatf("flow %0d released PSN %0d after PSN %0d, which does not come before it in the flow's sequence of heads",
                       flow, rel_psn, bench.last_release_psn[flow]));
      if (order >= 0) begin
        bench.last_release_order[flow] = order;
        bench.last_release_psn[flow] = rel_psn;
      end
      if (latency_probe && arrival_cycle.exists({rel_flow, rel_psn})) begin
        automatic longint latency = cycle - arrival_cycle[{rel_flow, rel_psn}];
        arrival_cycle.delete({rel_flow, rel_psn});
        if (latency > latency_worst) latency_worst = latency;
        latency_count++;
      end
    end

    if (judge && rst_n && !in_core_reset() && release_waiting) begin
      if (!rel_valid)
        fail("rel_valid dropped while rel_ready was low");
      else if ({rel_flow, rel_psn, rel_handle, rel_length, rel_error} != release_held)
        fail("release outputs changed while rel_ready was low");
    end
    release_waiting = rel_valid && !rel_ready;
    release_held = {rel_flow, rel_psn, rel_handle, rel_length, rel_error};

    if (judge && core_reset_edges > 8 && rel_valid)
      fail("rel_valid high during core reset");
    if (judge && (sack_valid !== 0 || sack_flow !== 0 || sack_head_psn !== 0 || sack_bitmap !== 0) && !bench.rev_b)
      fail("SACK outputs not low in rev A");

    if (rel_stall_left > 0) rel_stall_left--;
    else if (rel_stall_percent > 0 && rng.below(1000) < rel_stall_percent) rel_stall_left = 20 + rng.below(200);
    rel_ready <= !rel_hold && rel_stall_left == 0 && (rel_ready_percent >= 100 || rng.below(100) < rel_ready_percent);
  end

  // SACK SINK
  int sack_ready_percent = 100;
  int sack_every = 0;            // sack_ready high in one cycle of every sack_every
  bit sack_hold = 0;             // sack_ready held low by the test
  longint sack_phase = 0;
  random_source sack_rng;
  bit sack_waiting = 0;
  logic [51:0] sack_held;
  logic [54:0] sack_mid;
  realtime sack_mid_time = 0;
  realtime core_reset_time = 0;
  longint sack_ready_since = 0;  // sack_ready high at every edge since
  longint sack_owed_since = 0;   // a held arrival whose record is not offered yet
  bit sack_owed_check = 0;
  localparam int SACK_OFFER_CYCLES = 40;

  always @(rst_n) core_reset_time = $realtime;

  // H5: the gate on sack_valid is combinational from the reset pin.
  always @(negedge rst_n) begin
    #(0.01);
    if (REV_B && judge && sack_valid) fail("sack_valid still high after rst_n fell");
  end

  // sack_ready changes between edges, so an output that it reaches without a flop changes before the next edge.
  always @(negedge clk) begin
    sack_mid = {sack_valid, sack_flow, sack_head_psn, sack_bitmap, arr_ready, rel_valid};
    sack_mid_time = $realtime;
    sack_phase++;
    if (bench != null && bench.sack_force) sack_ready <= 1;
    else if (sack_hold) sack_ready <= 0;
    else if (sack_every > 0) sack_ready <= sack_phase % sack_every == 0;
    else sack_ready <= sack_ready_percent >= 100 || sack_rng.below(100) < sack_ready_percent;
  end

  function automatic void sack_moved(logic [51:0] record);
    automatic int flow = record[51:40];
    if (record[0]) fail($sformatf("SACK record of flow %0d has sack_bitmap[0] set", flow));
    if (flow == model.trace_flow) note($sformatf("SACK record of flow %0d: %s", flow, model.shown_text(record[39:0])));
    model.sack_seen(flow, record[39:16], record[15:0]);
    bench.sack_records++;
    bench.sack_slice_records[flow & 7]++;
    bench.sack_last_move = cycle;
    if (bench.sack_logging) begin
      sack_entry_t entry;
      entry.cycle = cycle;
      entry.flow = flow;
      entry.state = record[39:0];
      bench.sack_log.push_back(entry);
    end
  endfunction

  always @(posedge clk) begin
    if (REV_B && judge) begin
      automatic logic [51:0] record = {sack_flow, sack_head_psn, sack_bitmap};
      if (!rst_n) begin
        if (sack_valid) fail("sack_valid high during a core reset");
        sack_waiting = 0;
        sack_owed_since = 0;
      end else if (!in_core_reset()) begin
        if (sack_waiting) begin
          if (!sack_valid) fail("sack_valid fell before its record moved");
          else if (record != sack_held) fail("SACK record changed before it moved");
        end
        if (sack_mid_time > core_reset_time && {sack_valid, record, arr_ready, rel_valid} != sack_mid)
          fail("SACK or handshake outputs changed between clock edges, after sack_ready changed");
        if (sack_valid && sack_ready) sack_moved(record);
        if (sack_valid) sack_owed_since = 0;
        else if (sack_owed_since != 0 && cycle - sack_owed_since > SACK_OFFER_CYCLES) begin
          fail($sformatf("no SACK record offered %0d cycles after the hold at cycle %0d, with sack_ready %0d",
                         cycle - sack_owed_since, sack_owed_since, sack_ready));
          sack_owed_since = 0;
        end
        sack_waiting = sack_valid && !sack_ready;
        sack_held = record;
      end
      if (!sack_ready || !rst_n) sack_ready_since = cycle;
      if (!sack_ready && !in_core_reset()) bench.sack_clean = 0;
      if (rst_n && cycle % 256 == 0) model.sack_audit(sack_ready_since);
    end
  end

  // AXI4 SLAVE AND HOST MEMORY
  typedef struct {
    longint address;
    int length;
    int beat;
  } burst_t;

  typedef struct {
    longint due;
    bit [1:0] response;
  } response_t;

  burst_t bursts_open[$];
  response_t responses[$];
  int outstanding = 0;
  longint bursts_started = 0;
  int awready_percent = 100;
  int wready_percent = 100;
  int b_delay_max = 2;
  int b_error_percent = 0;
  bit wready_always = 0;         // beats taken ahead of their address, as AXI4 allows
  logic [288:0] beats_ahead[$];  // last, strobes, data
  bit aw_waiting = 0;
  logic [71:0] aw_held;
  bit w_waiting = 0;
  logic [288:0] w_held;
  int w_orphan_cycles = 0;



  // One beat of the oldest open burst.
  function automatic void take_beat(logic [255:0] data, logic [31:0] strobes, logic last_flag);
    automatic longint beat_address = bursts_open[0].address + 32 * bursts_open[0].beat;
    automatic bit last = bursts_open[0].beat == bursts_open[0].length - 1;
    if (last_flag != last) fail($sformatf("WLAST %0d on beat %0d of %0d", last_flag, bursts_open[0].beat, bursts_open[0].length));
    if (strobes != 32'hFFFF_FFFF && strobes != 32'h0000_FFFF && strobes != 32'hFFFF_0000)
      fail($sformatf("write strobes %08h", strobes));
    if (strobes[0]) record_written(beat_address, data[127:0]);
    if (strobes[16]) record_written(beat_address + 16, data[255:128]);
    bursts_open[0].beat++;
    if (last) begin
      response_t response;
      void'(bursts_open.pop_front());
      response.due = cycle + rng.below(b_delay_max + 1);
      response.response = (b_error_percent > 0 && rng.below(100) < b_error_percent) ? 2'b10 : 2'b00;
      responses.push_back(response);
    end
  endfunction

  function automatic void record_written(longint address, logic [127:0] record);
    longint index = bench.producer_expected;
    longint expected_address = bench.host_base + 16 * (index % bench.host_size());
    if (!bench.spill_allowed && cycle > spill_block_cycle)
      fail($sformatf("spill record written at %0h while the spill ring is not enabled", address));
    if (address != expected_address)
      fail($sformatf("record %0d written at %0h, expected %0h", index, address, expected_address));
    if (record[127] != index[bench.host_size_log2])
      fail($sformatf("record %0d has phase %0d", index, record[127]));
    if (record[126:72] != 0)
      fail($sformatf("record %0d has bits [126:72] set", index));
    if (index - bench.consumer_issued >= bench.host_size())
      fail($sformatf("record %0d written while the ring was full (consumer %0d)", index, bench.consumer_issued));
    bench.memory[address] = record;
    bench.producer_expected++;
    bench.records_written++;
  endfunction

  int spill_order[$];            // flows of the records the host reads, while logging
  bit spill_order_log = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      bursts_open.delete();
      beats_ahead.delete();
      responses.delete();
      outstanding = 0;
      aw_waiting = 0;
      w_waiting = 0;
      axi_awready <= 0;
      axi_wready <= 0;
      axi_bvalid <= 0;
      if (judge && core_reset_edges > 8 && (axi_awvalid || axi_wvalid))
        fail("AXI4 valid high during core reset");
    end else if (judge) begin
      // address channel
      if (aw_waiting && !in_core_reset() && (!axi_awvalid || {axi_awaddr, axi_awlen} != aw_held))
        fail("AW request changed before it was accepted");
      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        automatic longint first = axi_awaddr - bench.host_base;
        burst.address = axi_awaddr;
        burst.length = axi_awlen + 1;
        burst.beat = 0;
        if (axi_awaddr[4:0] != 0) fail($sformatf("burst address %0h not 32-byte aligned", axi_awaddr));
        if (axi_awlen > 7) fail($sformatf("burst of %0d beats", burst.length));
        if (axi_awaddr[7:0] + burst.length * 32 > 256) fail($sformatf("burst at %0h crosses 256 bytes", axi_awaddr));
        if (axi_awaddr < bench.host_base || first + burst.length * 32 > bench.host_size() * 16)
          fail($sformatf("burst at %0h of %0d beats is outside the ring", axi_awaddr, burst.length));
        if (!bench.spill_allowed && cycle > spill_block_cycle)
          fail("burst started while the spill ring is not enabled");
        bursts_open.push_back(burst);
        bursts_started++;
        outstanding++;
        if (outstanding > 8) fail("more than 8 bursts wait for their response");
        while (beats_ahead.size() > 0 && bursts_open.size() > 0) begin
          automatic logic [288:0] beat = beats_ahead.pop_front();
          take_beat(beat[255:0], beat[287:256], beat[288]);
        end
      end
      aw_waiting = axi_awvalid && !axi_awready;
      aw_held = {axi_awaddr, axi_awlen};

      // write data channel
      if (w_waiting && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_held))
        fail("write beat changed before it was accepted");
      if (axi_wvalid && axi_wready) begin
        if (bursts_open.size() > 0) take_beat(axi_wdata, axi_wstrb, axi_wlast);
        else if (wready_always) beats_ahead.push_back({axi_wlast, axi_wstrb, axi_wdata});
        else fail("write beat with no burst open");
      end
      w_waiting = axi_wvalid && !axi_wready;
      w_held = {axi_wdata, axi_wstrb, axi_wlast};
      w_orphan_cycles = (axi_wvalid && bursts_open.size() == 0 && !axi_awvalid) ? w_orphan_cycles + 1 : 0;
      if (w_orphan_cycles == 32) fail("write data offered with no burst address");

      // write response channel
      if (axi_bvalid && axi_bready) begin
        outstanding--;
        bench.bursts_done++;
        if (axi_bresp != 0) bench.write_errors++;
      end
      if (!axi_bvalid || axi_bready) begin
        if (responses.size() > 0 && responses[0].due <= cycle) begin
          axi_bvalid <= 1;
          axi_bresp <= responses[0].response;
          void'(responses.pop_front());
        end else
          axi_bvalid <= 0;
      end

      axi_awready <= awready_percent >= 100 || rng.below(100) < awready_percent;
      axi_wready <= (bursts_open.size() > 0 || wready_always) && (wready_percent >= 100 || rng.below(100) < wready_percent);
    end

    // host reads the ring
    if (bench.host_polling)
      for (int k = 0; k < 2; k++) begin
        automatic longint address = bench.host_base + 16 * (bench.host_consumer % bench.host_size());
        automatic bit phase = bench.host_consumer[bench.host_size_log2];
        if (bench.memory.exists(address) && bench.memory[address][127] == phase) begin
          automatic logic [127:0] record = bench.memory[address];
          automatic int flow = record[11:0];
          model.spill_seen(flow, record[35:12], record[55:36], record[67:56], record[70:68], record[71]);
          bench.flow_spills[flow * 8 + record[70:68]] = bench.spills_of(flow, record[70:68]) + 1;
          if (!bench.spill_cycle.exists(flow * 8 + record[70:68])) bench.spill_cycle[flow * 8 + record[70:68]] = cycle;
          if (record[70:68] == LOW_WATER && first_low_water_flow < 0) first_low_water_flow = flow;
          if (spill_order_log) spill_order.push_back(flow);
          bench.last_output_cycle = cycle;
          bench.host_consumer++;
        end
      end
  end

  int first_low_water_flow = -1;

  // consumer index updates
  initial begin
    forever begin
      repeat (24) @(posedge clk);
      if (bench.host_polling && bench.host_auto && bench.host_consumer != bench.consumer_issued && ring_rst_n && ring_judge) begin
        bench.consumer_issued = bench.host_consumer;
        bench.ring_write(0, SPILL_CONSUMER, bench.consumer_issued[20:0]);
      end
    end
  end

  // RING CONTROLLER


  int ring_reset_cycles = 0;
  int ring_up_edges = 0;
  // the ring takes words from the sixth ring_clk edge after ring_rst_n rises
  localparam int RING_START_EDGES = 5;
  bit ring_trace = 0;

  function automatic bit register_exists(int hop, int address);
    if (hop == 0) return address <= 'h08 || (address >= 'h10 && address <= (REV_B ? 'h15 : 'h14));
    if (hop <= 8) return address <= 'h09 || (address >= 'h10 && address <= (REV_B ? 'h1E : 'h1C));
    return 0;
  endfunction

  // value a write leaves in a read-write register, -1 where it is not checked
  function automatic longint write_echo(int hop, int address, bit [31:0] data);
    if (hop == 0)
      case (address)
        SPILL_BASE_LO: return data & 32'hFFFF_FF00;
        SPILL_BASE_HI: return data;
        SPILL_CONSUMER: return data & 32'h001F_FFFF;
        SPILL_ENABLE: return data & 1;
        FLUSH_CYCLES: return data & 32'hFF;
        default: return -1;
      endcase
    if (hop <= 8)
      case (address)
        TICK_CYCLES: return data & 32'hFFFF;
        TIMEOUT_TICKS: return data & 32'hF;
        LOW_WATER_REG: return data & 32'h7F;
        EVICT_WAIT: return data & 32'hFF;
        CLEAR_PSN: return data & 32'hFF_FFFF;
        default: return -1;
      endcase
    return -1;
  endfunction

  function automatic bit same_word(ring_word_t word);
    return ring_out_hop == word.hop - 4'd9 && ring_out_write == word.write && ring_out_addr == word.address;
  endfunction

  always @(posedge ring_clk) begin
    -> bench.ring_edge;
    if (!ring_rst_n) begin
      ring_reset_cycles++;
      ring_up_edges = 0;
      foreach (bench.ring_in_flight[i]) begin
        bench.ring_results[bench.ring_in_flight[i].tag].done = 1;
        bench.ring_results[bench.ring_in_flight[i].tag].dropped = 1;
        bench.ring_dropped.push_back(bench.ring_in_flight[i]);
      end
      bench.ring_in_flight.delete();
      ring_in_valid <= 0;
      if (ring_judge && ring_reset_cycles > 8 && ring_out_valid)
        fail("ring_out_valid high during ring reset");
    end else begin
      ring_reset_cycles = 0;
      if (ring_up_edges < RING_START_EDGES) ring_up_edges++;
      if (ring_out_valid && ring_judge) begin
        automatic int found = -1;
        if (ring_trace)
          note($sformatf("ring out hop %0d address %0h write %0d ack %0d data %0h, %0d in flight, next hop %0d",
                         ring_out_hop, ring_out_addr, ring_out_write, ring_out_ack, ring_out_data, bench.ring_in_flight.size(),
                         bench.ring_in_flight.size() ? bench.ring_in_flight[0].hop : -1));
        foreach (bench.ring_in_flight[i])
          if (found < 0 && same_word(bench.ring_in_flight[i])) found = i;
        // words ahead of the one that came back are lost
        if (found > 0 && !(bench.ring_dropped.size() > 0 && same_word(bench.ring_dropped[0])))
          for (int i = 0; i < found; i++) begin
            automatic ring_word_t lost = bench.ring_in_flight.pop_front();
            fail($sformatf("ring word to hop %0d address %0h was lost", lost.hop, lost.address));
            bench.ring_results[lost.tag].done = 1;
            bench.ring_results[lost.tag].dropped = 1;
            bench.ring_lost++;
          end
        if (bench.ring_dropped.size() > 0 && (bench.ring_in_flight.size() == 0 || !same_word(bench.ring_in_flight[0]))
            && same_word(bench.ring_dropped[0])) begin
          void'(bench.ring_dropped.pop_front());
        end else if (bench.ring_in_flight.size() == 0) begin
          fail($sformatf("ring word hop %0d address %0h returned that was not sent", ring_out_hop, ring_out_addr));
        end else begin
          automatic ring_word_t word = bench.ring_in_flight.pop_front();
          automatic longint echo = write_echo(word.hop, word.address, word.data);
          automatic bit known = register_exists(word.hop, word.address);
          bench.ring_dropped.delete();
          if (!same_word(word))
            fail($sformatf("ring word returned as hop %0d address %0h write %0d, sent hop %0d address %0h write %0d",
                           ring_out_hop, ring_out_addr, ring_out_write, word.hop, word.address, word.write));
          if (ring_out_ack != known)
            fail($sformatf("ring ack %0d for hop %0d address %0h", ring_out_ack, word.hop, word.address));
          if (!known && ring_out_data != word.data)
            fail($sformatf("ring data changed by an unknown address, hop %0d address %0h", word.hop, word.address));
          if (known && word.write && echo >= 0 && ring_out_data != echo)
            fail($sformatf("write of %0h to hop %0d address %0h returned %0h, expected %0h", word.data, word.hop,
                           word.address, ring_out_data, echo));
          if (word.hop == 0 && word.address == SPILL_SIZE_LOG2 && word.write) begin
            automatic int clamped = word.data[4:0] < 4 ? 4 : word.data[4:0] > 20 ? 20 : word.data[4:0];
            if (ring_out_data != word.data[4:0] && ring_out_data != clamped)
              fail($sformatf("SPILL_SIZE_LOG2 write of %0d returned %0d", word.data[4:0], ring_out_data));
          end
          bench.ring_results[word.tag].done = 1;
          bench.ring_results[word.tag].ack = ring_out_ack;
          bench.ring_results[word.tag].data = ring_out_data;
        end
      end
      if (bench.ring_to_send.size() > 0 && ring_up_edges >= RING_START_EDGES) begin
        automatic ring_word_t word = bench.ring_to_send.pop_front();
        ring_in_valid <= 1;
        ring_in_write <= word.write;
        ring_in_ack <= 0;
        ring_in_hop <= word.hop;
        ring_in_addr <= word.address;
        ring_in_data <= word.data;
        bench.ring_in_flight.push_back(word);
        if (ring_trace)
          note($sformatf("ring in hop %0d address %0h write %0d data %0h", word.hop, word.address, word.write, word.data));
      end else begin
        ring_in_valid <= 0;
        ring_in_write <= 0;
        ring_in_hop <= 0;
        ring_in_addr <= 0;
        ring_in_data <= 0;
      end
    end
  end







  // CORE CONFIGURATION


  // ARRIVAL HELPERS





  int tick_counter = 0;

  always @(posedge clk) begin
    if (errors > 300) begin
      $display("BENCH FAIL more than 300 failures, the run stops");
      $finish;
    end
    if (++tick_counter == 16) begin
      tick_counter = 0;
      if (model != null) model.tick();
    end
  end



  // COUNTERS



  // START OF A RUN
  task automatic start_run(bit short_reset = 0, bit spill_ring = 1);
    real length = short_reset ? RESET_NS : 60.0;
    // Both clocks run from a random state before the first reset, so it has its full length of edges.
    #(20.0);
    rst_n = 0;
    ring_rst_n = 0;
    #(length);
    rst_n = 1;
    ring_rst_n = 1;
    bench.cycles(4);
    judge = 1;
    ring_judge = 1;
    rel_ready_percent = 100;
    bench.wait_ready(600);
    bench.check_ids();
    bench.read_pool_sizes();
    if (spill_ring) bench.enable_spill_ring(64'h0000_0040_0001_0000, 10);
  endtask



  // TESTS
  `include "rob_tb_tests.svh"

  function automatic void new_scoreboard();
    int trace_flow = model == null ? -1 : model.trace_flow;
    model = new;
    model.sack_on = REV_B;
    model.trace_flow = trace_flow;
    bench = new;
    bench.model = model;
    bench.rng = rng;
    bench.rev_b = REV_B;
  endfunction

  // Settings of the module that a test may leave changed, back to their start values for the next test of a list.
  task automatic bench_defaults();
    latency_probe = 0;
    latency_worst = 0;
    latency_count = 0;
    measuring = 0;
    window_cycles = 0;
    window_offered = 0;
    window_accepted = 0;
    window_released = 0;
    stream_on = 0;
    stream_reorder = 0;
    stream_flows.delete();
    stream_next_psn.delete();
    stream_window.delete();
    stream_age.delete();
    traffic_on = 0;
    traffic_flows.delete();
    traffic_lowest.delete();
    traffic_sent.delete();
    traffic_span = 4;
    accept_log = 0;
    accept_edge.delete();
    rel_ready_percent = 100;
    rel_hold = 0;
    rel_stall_percent = 0;
    awready_percent = 100;
    wready_percent = 100;
    b_delay_max = 2;
    b_error_percent = 0;
    wready_always = 0;
    spill_order.delete();
    spill_order_log = 0;
    first_low_water_flow = -1;
    filler_psn.delete();
    sweep_flow = 0;
    sack_ready_percent = 100;
    sack_every = 0;
    sack_hold = 0;
    sack_owed_check = 0;
    new_scoreboard();
  endtask

  initial begin
    longint limit_ns = 0;
    string tests[$];
    int start = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_ns=%d", limit_ns));
    rng = new(seed);
    sack_rng = new(seed + 1000);
    new_scoreboard();
    void'($value$plusargs("trace_flow=%d", model.trace_flow));
    ring_trace = $test$plusargs("ring_trace");
    ring_phase_ns = (rng.below(4000)) / 1000.0;

    // A comma-separated list runs its tests one after another, each from its own reset.
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    if (limit_ns == 0) limit_ns = 400_000 * tests.size();
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    foreach (tests[i]) begin
      if (i > 0) begin
        if (model.unsettled() != 0) bench.drain();
        bench_defaults();
      end
      run_test(tests[i]);
    end
    bench.finish_run();
  end

endmodule
