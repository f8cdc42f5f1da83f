package rob_bench_pkg;
  import rob_model_pkg::*;

  // Register addresses
  localparam int ID = 'h00;
  localparam int TICK_CYCLES = 'h01;
  localparam int TIMEOUT_TICKS = 'h02;
  localparam int LOW_WATER_REG = 'h03;
  localparam int EVICT_WAIT = 'h04;
  localparam int CLEAR_FLOW = 'h05;
  localparam int CLEAR_PSN = 'h06;
  localparam int ECC_INJECT = 'h07;
  localparam int SLICE_SNAPSHOT = 'h08;
  localparam int SLICE_STATUS = 'h09;
  localparam int ARRIVALS = 'h10;
  localparam int RELEASES = 'h11;
  localparam int SPILL_COUNT = 'h12;
  localparam int EVICTIONS = 'h19;
  localparam int ECC_CORRECTED = 'h1A;
  localparam int ECC_FATAL = 'h1B;
  localparam int FREE_SEGMENTS = 'h1C;
  localparam int SACK_DROPPED = 'h1D;
  localparam int SACK_MERGED = 'h1E;
  localparam int SPILL_BASE_LO = 'h01;
  localparam int SPILL_BASE_HI = 'h02;
  localparam int SPILL_SIZE_LOG2 = 'h03;
  localparam int SPILL_CONSUMER = 'h04;
  localparam int SPILL_ENABLE = 'h05;
  localparam int FLUSH_CYCLES = 'h06;
  localparam int TOP_SNAPSHOT = 'h07;
  localparam int TOP_STATUS = 'h08;
  localparam int SPILL_PRODUCER = 'h10;
  localparam int RECORDS = 'h11;
  localparam int BURSTS = 'h12;
  localparam int WRITE_ERRORS = 'h13;
  localparam int TOP_RELEASES = 'h14;
  localparam int SACK_RECORDS = 'h15;

  typedef struct {
    bit gap;
    bit [11:0] flow;
    bit [23:0] psn;
    bit [19:0] handle;
    bit [11:0] length;
  } arrival_t;

  typedef struct {
    bit write;
    bit [3:0] hop;
    bit [7:0] address;
    bit [31:0] data;
    int tag;
  } ring_word_t;

  typedef struct {
    bit done;
    bit dropped;
    bit ack;
    bit [31:0] data;
  } ring_result_t;

  typedef struct {
    longint cycle;
    int flow;
    bit [39:0] state;    // head and bitmap
  } sack_entry_t;

  // Module tasks are inlined at every call by the simulator, so the steps that the runs share are
  // class methods, which are compiled once.
  class rob_bench;
    rob_model model;
    random_source rng;
    event core_edge;
    event ring_edge;
    bit arr_ready_now;

    bit spill_allowed = 0;
    longint top_releases = 0;
    longint records_written = 0;
    longint bursts_done = 0;
    longint write_errors = 0;
    longint producer_expected = 0;    // records since SPILL_ENABLE was written
    int flow_releases[int];
    int flow_spills[int];         // key: flow * 8 + reason
    longint spill_cycle[int];     // first record seen, same key
    bit [23:0] last_release_psn[int];
    longint last_release_order[int];
    longint last_output_cycle = 0;
    arrival_t arrival_queue[$];
    logic [127:0] memory[longint];
    longint host_base = 0;
    int host_size_log2 = 4;
    longint host_consumer = 0;
    longint consumer_issued = 0;
    bit host_polling = 0;
    bit host_auto = 1;
    ring_word_t ring_to_send[$];
    ring_word_t ring_in_flight[$];
    ring_word_t ring_dropped[$];
    ring_result_t ring_results[int];
    int ring_tag = 0;
    int ring_lost = 0;
    bit rev_b = 0;
    int quiet_cycles = 200;

    // SACK port, counted since the last core reset
    longint sack_records = 0;
    longint sack_slice_records[8];
    longint sack_last_move = 0;
    bit sack_force = 0;           // sack_ready held high by the bench itself
    bit sack_settle = 1;          // drain waits for the SACK port and checks that held states left
    bit sack_logging = 0;
    sack_entry_t sack_log[$];
    bit sack_clean = 1;           // sack_ready has been high at every edge since the core reset
    longint sack_dropped[8];      // last counter values read
    longint sack_merged[8];

    function int spills_of(int flow, int reason);
      int key = flow * 8 + reason;
      return flow_spills.exists(key) ? flow_spills[key] : 0;
    endfunction

    function int releases_of(int flow);
      return flow_releases.exists(flow) ? flow_releases[flow] : 0;
    endfunction

    function arrival_t make_arrival(int flow, bit [23:0] psn);
      arrival_t item;
      item.gap = 0;
      item.flow = flow;
      item.psn = psn;
      item.handle = rng.next();
      item.length = rng.next();
      return item;
    endfunction

    function longint host_size();
      return longint'(1) << host_size_log2;
    endfunction

    task ring_issue(bit write, int hop, int address, bit [31:0] data, output int tag);
      ring_word_t word;
      ring_result_t blank;
      tag = ++ring_tag;
      word.write = write;
      word.hop = hop;
      word.address = address;
      word.data = data;
      word.tag = tag;
      ring_results[tag] = blank;
      ring_to_send.push_back(word);
    endtask

    task ring_collect(int tag, output bit [31:0] data, output bit dropped);
      int waited = 0;
      while (!ring_results[tag].done) begin
        @(ring_edge);
        if (++waited > 100) begin
          fail($sformatf("ring word %0d did not return", tag));
          ring_results[tag].dropped = 1;
          foreach (ring_in_flight[i])
            if (ring_in_flight[i].tag == tag) begin
              ring_in_flight.delete(i);
              break;
            end
          foreach (ring_to_send[i])
            if (ring_to_send[i].tag == tag) begin
              ring_to_send.delete(i);
              break;
            end
          ring_lost++;
          break;
        end
      end
      if (ring_lost > 40) begin
        fail("the ring loses words, the run stops");
        finish_run();
      end
      data = ring_results[tag].data;
      dropped = ring_results[tag].dropped;
      ring_results.delete(tag);
    endtask

    task ring_read(int hop, int address, output bit [31:0] data);
      int tag;
      bit dropped;
      ring_issue(0, hop, address, 0, tag);
      ring_collect(tag, data, dropped);
      if (dropped) fail($sformatf("ring read of hop %0d address %0h was dropped", hop, address));
    endtask

    task ring_write(int hop, int address, bit [31:0] data);
      int tag;
      bit dropped;
      bit [31:0] echo;
      ring_issue(1, hop, address, data, tag);
      ring_collect(tag, echo, dropped);
    endtask

    // all slices at once
    task slices_write(int address, bit [31:0] data);
      int tags[8];
      bit [31:0] echo;
      bit dropped;
      for (int s = 0; s < 8; s++) ring_issue(1, s + 1, address, data, tags[s]);
      for (int s = 0; s < 8; s++) ring_collect(tags[s], echo, dropped);
    endtask

    task wait_status_clear(int hop, int mask, int limit = 300);
      bit [31:0] status;
      for (int n = 0; n < limit; n++) begin
        ring_read(hop, hop == 0 ? TOP_STATUS : SLICE_STATUS, status);
        if ((status & mask) == 0) return;
      end
      fail($sformatf("STATUS of hop %0d stays %0h", hop, status));
    endtask

    task configure_slices(int ticks, int timeout, int water, int wait_cycles);
      for (int s = 0; s < 8; s++) model.set_timer(s, ticks, timeout, water, wait_cycles);
      slices_write(TICK_CYCLES, ticks);
      slices_write(TIMEOUT_TICKS, timeout);
      slices_write(LOW_WATER_REG, water);
      slices_write(EVICT_WAIT, wait_cycles);
      for (int s = 0; s < 8; s++) wait_status_clear(s + 1, 1);
      for (int s = 0; s < 8; s++) model.config_done(s);
      cycles(80);
    endtask

    task enable_spill_ring(longint base, int size_log2, int flush = 16);
      int tags[5];
      bit [31:0] echo;
      bit dropped;
      int old_records = 0;
      host_polling = 0;
      host_base = base;
      host_size_log2 = size_log2;
      for (longint i = 0; i < host_size(); i++) memory[base + 16 * i] = {1'b1, 127'b0};
      host_consumer = 0;
      consumer_issued = 0;
      producer_expected = 0;
      ring_issue(1, 0, SPILL_BASE_LO, base[31:0], tags[0]);
      ring_issue(1, 0, SPILL_BASE_HI, base[63:32], tags[1]);
      ring_issue(1, 0, SPILL_SIZE_LOG2, size_log2, tags[2]);
      ring_issue(1, 0, FLUSH_CYCLES, flush, tags[3]);
      ring_issue(1, 0, SPILL_CONSUMER, 0, tags[4]);
      for (int i = 0; i < 5; i++) ring_collect(tags[i], echo, dropped);
      spill_allowed = 1;
      host_polling = 1;
      ring_write(0, SPILL_ENABLE, 1);
      wait_status_clear(0, 1);
    endtask

    function int flow_of(int slice, int local_flow);
      return (local_flow << 3) | slice;
    endfunction

    task send(int flow, bit [23:0] psn);
      arrival_queue.push_back(make_arrival(flow, psn));
    endtask

    task idle(int cycles);
      arrival_t item;
      item.gap = 1;
      for (int i = 0; i < cycles; i++) arrival_queue.push_back(item);
    endtask

    task wait_sent(int limit = 20000);
      int waited = 0;
      while (arrival_queue.size() > 0) begin
        @(core_edge);
        if (++waited > limit) begin
          fail($sformatf("arrivals not accepted for %0d cycles, %0d waiting", limit, arrival_queue.size()));
          arrival_queue.delete();
          break;
        end
      end
      @(core_edge);
    endtask

    task cycles(int count);
      repeat (count) @(core_edge);
    endtask

    // Waits until every flow has a possible state with no output outstanding and the outputs have been quiet.
    task drain(int limit = 8000);
      int waited = 0;
      wait_sent(limit);
      forever begin
        cycles(16);
        waited += 16;
        if (model.unsettled() == 0 && cycle - last_output_cycle > quiet_cycles) break;
        if (waited > limit) begin
          fail($sformatf("%0d flows still wait for outputs after %0d cycles", model.unsettled(), limit));
          break;
        end
      end
      model.settle();
      if (rev_b && sack_settle && model.sack_unsettled() > 0) begin
        bit quiet;
        sack_quiet(quiet, 300);
        if (quiet) model.sack_settled();
      end
    endtask

    // With sack_ready high, waits until no record has moved for a while.
    task sack_quiet(output bit quiet, input int limit);
      int waited = 0;
      quiet = 1;
      if (!rev_b) return;
      sack_force = 1;
      cycles(2);
      while (cycle - sack_last_move < 48 && waited < limit) begin
        cycles(8);
        waited += 8;
      end
      quiet = cycle - sack_last_move >= 48;
      sack_force = 0;
    endtask

    task check_counters(bit slices_only = 0);
      int tags[9];
      bit [31:0] value;
      bit dropped;
      longint records_before;
      longint records_after;
      longint slice_records[8];
      if (rev_b) begin
        bit quiet;
        sack_quiet(quiet, 600);
        sack_force = 1;
      end
      records_before = sack_records;
      slice_records = sack_slice_records;
      for (int hop = 0; hop < 9; hop++) ring_issue(1, hop, hop == 0 ? TOP_SNAPSHOT : SLICE_SNAPSHOT, 1, tags[hop]);
      for (int hop = 0; hop < 9; hop++) ring_collect(tags[hop], value, dropped);
      for (int hop = 0; hop < 9; hop++) wait_status_clear(hop, 2);
      records_after = sack_records;
      sack_force = 0;
      if (rev_b) check_sack_counters(slice_records, records_before, records_after, slices_only);
      for (int s = 0; s < 8; s++) begin
        longint expected[13];
        int rtag[13];
        bit exact;
        int used = model.attached(s, exact);
        expected[0] = model.arrivals[s];
        expected[1] = model.releases[s];
        for (int r = 0; r < 7; r++) expected[2 + r] = model.spills[s][r];
        expected[9] = -1;
        expected[10] = model.ecc_corrected[s];
        expected[11] = model.ecc_fatal[s];
        expected[12] = exact ? model.pool_size[s] - used : -1;
        for (int i = 0; i < 13; i++) ring_issue(0, s + 1, ARRIVALS + i, 0, rtag[i]);
        for (int i = 0; i < 13; i++) begin
          ring_collect(rtag[i], value, dropped);
          if (expected[i] >= 0 && value != expected[i][31:0]) begin
            int seen = 0;
            if (i >= 2 && i < 9)
              foreach (flow_spills[key])
                if (key % 8 == i - 2 && (key / 8) % 8 == s) seen += flow_spills[key];
            fail($sformatf("slice %0d counter %0h reads %0d, expected %0d (records seen %0d)", s, ARRIVALS + i, value,
                           expected[i], seen));
          end
        end
      end
      if (!slices_only) begin
        longint expected[5];
        int rtag[5];
        expected[0] = producer_expected & 'h1F_FFFF;
        expected[1] = records_written;
        expected[2] = bursts_done;
        expected[3] = write_errors;
        expected[4] = top_releases;
        for (int i = 0; i < 5; i++) ring_issue(0, 0, SPILL_PRODUCER + i, 0, rtag[i]);
        for (int i = 0; i < 5; i++) begin
          ring_collect(rtag[i], value, dropped);
          if (value != expected[i][31:0])
            fail($sformatf("top counter %0h reads %0d, expected %0d", SPILL_PRODUCER + i, value, expected[i]));
        end
      end
    endtask

    // The rules between holds, records and the slice counters (interface specification, SACK records, O3).
    task check_sack_counters(longint slice_records[8], longint records_before, longint records_after, bit slices_only);
      bit [31:0] value;
      for (int s = 0; s < 8; s++) begin
        longint low;
        longint high;
        longint records = slice_records[s];
        model.sack_holds(s, low, high);
        ring_read(s + 1, SACK_DROPPED, value);
        sack_dropped[s] = value;
        ring_read(s + 1, SACK_MERGED, value);
        sack_merged[s] = value;
        if (sack_dropped[s] > high)
          fail($sformatf("slice %0d SACK_DROPPED reads %0d, more than its %0d holds", s, sack_dropped[s], high));
        if (records + sack_dropped[s] < low)
          fail($sformatf("slice %0d: %0d holds, but %0d SACK records and SACK_DROPPED %0d", s, low, records, sack_dropped[s]));
        if (!model.ticks_possible[s]) begin
          if (sack_merged[s] != 0)
            fail($sformatf("slice %0d SACK_MERGED reads %0d with no tick since the core reset", s, sack_merged[s]));
          if (records > high)
            fail($sformatf("slice %0d: %0d SACK records with no tick since the core reset, from %0d holds", s, records, high));
          if (sack_dropped[s] == 0 && records != low && low == high)
            fail($sformatf("slice %0d: %0d SACK records of %0d holds, none dropped and no tick since the core reset",
                           s, records, low));
        end
        if (sack_clean && sack_dropped[s] != 0)
          fail($sformatf("slice %0d SACK_DROPPED reads %0d, with sack_ready high since the core reset", s, sack_dropped[s]));
      end
      if (!slices_only) begin
        ring_read(0, SACK_RECORDS, value);
        if (value < records_before[31:0] || value > records_after[31:0])
          fail($sformatf("SACK_RECORDS reads %0d, %0d to %0d records moved at the snapshot", value, records_before,
                         records_after));
      end
    endtask

    task read_pool_sizes();
      bit [31:0] value;
      slices_write(SLICE_SNAPSHOT, 1);
      for (int s = 0; s < 8; s++) wait_status_clear(s + 1, 2);
      for (int s = 0; s < 8; s++) begin
        ring_read(s + 1, FREE_SEGMENTS, value);
        if (value < 48 || value > 96) fail($sformatf("slice %0d reports %0d free segments after reset", s, value));
        else model.pool_size[s] = value;
      end
    endtask

    task check_ids();
      bit [31:0] value;
      ring_read(0, ID, value);
      if (value != ('h5242_0200 | rev_b)) fail($sformatf("top ID reads %08h, rev %s built", value, rev_b ? "B" : "A"));
      for (int s = 0; s < 8; s++) begin
        ring_read(s + 1, ID, value);
        if (value != ('h5242_0100 | rev_b)) fail($sformatf("slice %0d ID reads %08h", s, value));
      end
      // no register there, and no node at hop 9: ack low, data unchanged
      begin
        int tags[4];
        bit dropped;
        ring_issue(0, 1, 'h0A, 32'h1234_5678, tags[0]);
        ring_issue(1, 9, ID, 32'h0BAD_F00D, tags[1]);
        // the SACK counters answer in rev B only
        ring_issue(0, 1, SACK_MERGED, 32'h0000_5A5A, tags[2]);
        ring_issue(0, 0, SACK_RECORDS, 32'h0000_A5A5, tags[3]);
        for (int i = 0; i < 4; i++) ring_collect(tags[i], value, dropped);
      end
    endtask

    task wait_ready(int limit);
      int waited = 0;
      while (!arr_ready_now) begin
        @(core_edge);
        if (++waited > limit) begin
          fail("arr_ready did not rise after the core reset");
          break;
        end
      end
    endtask

    task finish_run();
      if (model.unsettled() != 0) drain();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d checks failed", errors);
      $finish;
    endtask

    task clear_flow(int flow, bit [23:0] psn);
      int hop = (flow & 7) + 1;
      ring_write(hop, CLEAR_PSN, psn);
      wait_status_clear(hop, 1);
      // The flow is quiet, so the command takes its place in the flow's order as it is written.
      model.clear(flow, psn);
      last_release_psn.delete(flow);
      ring_write(hop, CLEAR_FLOW, flow >> 3);
      wait_status_clear(hop, 1);
      cycles(60);
    endtask

    task inject_ecc(int slice, int mode);
      ring_write(slice + 1, ECC_INJECT, mode);
      wait_status_clear(slice + 1, 1);
      cycles(20);
      model.inject(slice, mode);
    endtask

    task expect_count(string what, int seen, int expected);
      if (seen != expected) fail($sformatf("%s: %0d seen, %0d expected", what, seen, expected));
    endtask
  endclass

endpackage
