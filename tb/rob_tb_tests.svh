  // COMMAND HELPERS



  task automatic start_stream(int flow_count, int depth, int max_age);
    stream_flows.delete();
    stream_window.delete();
    stream_age.delete();
    stream_depth = depth;
    stream_max_age = max_age;
    for (int i = 0; i < flow_count; i++) begin
      int flow;
      do flow = bench.flow_of(i % 8, rng.below(512));
      while (stream_next_psn.exists(flow));
      stream_flows.push_back(flow);
      stream_next_psn[flow] = rng.next();
      bench.send(flow, stream_next_psn[flow]);
      stream_next_psn[flow]++;
    end
    stream_on = 1;
  endtask

  // Sends what the reorder window still holds, oldest first.
  task automatic stop_stream();
    stream_on = 0;
    while (stream_window.size() > 0) begin
      int index = 0;
      foreach (stream_age[i])
        if (stream_age[i] > stream_age[index]) index = i;
      for (int i = 0; i < index; i++)
        if (stream_window[i].flow == stream_window[index].flow) index = i;
      bench.arrival_queue.push_back(stream_window[index]);
      stream_window.delete(index);
      stream_age.delete(index);
    end
  endtask

  // A late copy of an earlier PSN of a stream flow.
  task automatic send_late_copy();
    int flow = stream_flows[rng.below(stream_flows.size())];
    bench.send(flow, stream_next_psn[flow] - 1 - rng.below(40));
  endtask

  // WORKLOAD
  task automatic test_workload();
    int ticks = 0;
    if ($value$plusargs("tick_cycles=%d", ticks)) sustained_workload(ticks);
    else goal_workload();
  endtask

  // The slices keep their reset configuration and every sink is ready. An arrival is offered in every cycle,
  // from a flow picked at random among 256 with random indices, so the flows fall unevenly on the slices.
  // The flow sends one of its unsent PSNs among the four from its lowest unsent one, so a PSN is at most
  // three places out of order and none is lost or repeated. The figures are taken over 60,000 cycles after
  // 3,000. +flows, +slice (every flow on that slice) and +reorder_places change the traffic, and a run with
  // any of them prints its figures as notes and does not judge them.
  task automatic goal_workload();
    int window = 60000;
    int flow_count = 256;
    int places = 3;
    int slice = -1;
    bit reference = 0;
    longint spilled[7] = '{default: 0};
    real arrival_pct;
    real release_pct;
    void'($value$plusargs("cycles=%d", window));
    if ($value$plusargs("flows=%d", flow_count)) reference = 1;
    if ($value$plusargs("reorder_places=%d", places)) reference = 1;
    if ($value$plusargs("slice=%d", slice)) reference = 1;
    start_run();
    b_delay_max = 3;
    wready_always = 1;
    for (int i = 0; i < flow_count; i++) begin
      int flow;
      bit [23:0] first = rng.next();
      do flow = slice < 0 ? rng.below(4096) : bench.flow_of(slice, rng.below(512));
      while (traffic_lowest.exists(flow));
      traffic_flows.push_back(flow);
      // The first arrival sets the head, so each flow opens with its lowest PSN.
      bench.send(flow, first);
      traffic_lowest[flow] = first + 1;
      traffic_sent[flow] = 0;
    end
    traffic_span = places + 1;
    traffic_on = 1;
    bench.cycles(3000);
    measuring = 1;
    bench.cycles(window);
    measuring = 0;
    traffic_on = 0;

    // close every gap
    foreach (traffic_flows[i]) begin
      int flow = traffic_flows[i];
      for (int k = 0; k < traffic_span; k++)
        if (!traffic_sent[flow][k]) bench.send(flow, traffic_lowest[flow] + k);
    end

    arrival_pct = 100.0 * window_accepted / window_offered;
    release_pct = 100.0 * window_released / window_cycles;
    note($sformatf("workload: %0d flows, PSNs up to %0d places out of order, window %0d cycles, %0d offered, %0d accepted, %0d released",
                   flow_count, places, window_cycles, window_offered, window_accepted, window_released));
    if (reference)
      note($sformatf("workload of other traffic, not judged: arrivals %0.3f%%, releases in %0.3f%% of the cycles",
                     arrival_pct, release_pct));
    else begin
      $display("FIGURE arrival_pct %0.3f", arrival_pct);
      $display("FIGURE release_pct %0.3f", release_pct);
      if (window_accepted * 1000 < window_offered * 999)
        fail($sformatf("workload: %0.3f%% of the offered arrivals accepted, at least 99.9%% required", arrival_pct));
      if (window_released * 1000 < window_cycles * 995)
        fail($sformatf("workload: releases in %0.3f%% of the cycles, at least 99.5%% required", release_pct));
    end
    bench.drain();
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 7; r++) spilled[r] += model.spills[s][r];
    note($sformatf("workload: spills by reason (duplicate, beyond, stale, pool dry, timeout, low water, cleared) %p", spilled));
    bench.check_counters();
  endtask

  // The wheel runs at the period of +tick_cycles, which at 6,144 is the lowest that rev B allows. The stream
  // reorders within each flow, and six flows of every slice keep a segment open behind a lost PSN for the
  // whole run, so every tick has segments to report. After the stream the run adds one flow at 15 holds in
  // 16 arrivals and the light-load latency probes at the same period.
  task automatic sustained_workload(int ticks);
    int window = 16000;
    int open_flows[$];
    real arrival_pct;
    real release_pct;
    void'($value$plusargs("cycles=%d", window));
    start_run();
    bench.configure_slices(ticks, 15, 4, 16);
    stream_reorder = 1;
    for (int k = 0; k < 6; k++)
      for (int s = 0; s < 8; s++) begin
        int flow = bench.flow_of(s, 480 + k);
        open_flows.push_back(flow);
        stream_next_psn[flow] = 0;
        bench.send(flow, 0);
        for (int psn = 2; psn < 2 + (k + s) % 14; psn++) bench.send(flow, psn);
        bench.send(flow, 20);
      end
    bench.wait_sent();
    start_stream(64, 32, 40);
    bench.cycles(400);
    measuring = 1;
    bench.cycles(window);
    measuring = 0;
    stop_stream();
    arrival_pct = 100.0 * window_accepted / window_offered;
    release_pct = 100.0 * window_released / window_cycles;
    $display("FIGURE sustained_arrival_pct %0.3f", arrival_pct);
    $display("FIGURE sustained_release_pct %0.3f", release_pct);
    note($sformatf("sustained workload window %0d cycles, %0d offered, %0d accepted, %0d released", window_cycles,
                   window_offered, window_accepted, window_released));
    if (window_accepted * 1000 < window_offered * 999)
      fail($sformatf("sustained workload: %0.3f%% of the offered arrivals accepted, at least 99.9%% required", arrival_pct));
    if (window_released * 1000 < window_cycles * 995)
      fail($sformatf("sustained workload: releases in %0.3f%% of the cycles, at least 99.5%% required", release_pct));
    bench.wait_sent();
    holds_fifteen_in_sixteen(bench.flow_of(5, 77), 4000);
    bench.drain();
    latency_probes(48);
    $display("FIGURE inorder_latency_cycles %0d", latency_worst);
    foreach (open_flows[i]) bench.send(open_flows[i], 1);
    bench.drain();
    bench.check_counters();
    if (bench.rev_b) begin
      longint low;
      longint high;
      longint holds = 0;
      for (int s = 0; s < 8; s++) begin
        model.sack_holds(s, low, high);
        holds += low;
      end
      note($sformatf("sustained workload: %0d holds, %0d SACK records, %0d audits of a standing segment", holds,
                     bench.sack_records, model.sack_audits));
      for (int s = 0; s < 8; s++)
        if (bench.sack_merged[s] != 0)
          fail($sformatf("slice %0d SACK_MERGED reads %0d after the sustained workload with sack_ready high", s,
                         bench.sack_merged[s]));
    end
  endtask

  // One flow alone sends 15 holds and then the in-order PSN, an arrival every cycle. Its slice makes 15 SACK
  // records in every 16 cycles, and none may be dropped with sack_ready high.
  task automatic holds_fifteen_in_sixteen(int flow, int arrivals);
    bit [23:0] base = rng.next();
    bench.send(flow, base);
    bench.wait_sent();
    base++;
    window_cycles = 0;
    window_offered = 0;
    window_accepted = 0;
    window_released = 0;
    measuring = 1;
    for (int i = 0; i < arrivals / 16; i++) begin
      for (int k = 1; k < 16; k++) bench.send(flow, base + k);
      bench.send(flow, base);
      base += 16;
    end
    bench.wait_sent();
    measuring = 0;
    note($sformatf("15 holds in 16: %0d cycles, %0d offered, %0d accepted", window_cycles, window_offered,
                   window_accepted));
    if (window_accepted != arrivals / 16 * 16) fail("15 holds in 16: arrivals lost");
    if (window_accepted < 0.95 * window_cycles)
      fail($sformatf("15 holds in 16: %0d arrivals took %0d cycles", window_accepted, window_cycles));
  endtask

  // LATENCY
  task automatic latency_probes(int count);
    latency_probe = 1;
    latency_worst = 0;
    latency_count = 0;
    for (int i = 0; i < count; i++) begin
      int local_flow = 100 + i;
      int flow;
      bit [23:0] psn;
      // clear of the flows that a stream used
      while (stream_next_psn.exists(bench.flow_of(i % 8, local_flow))) local_flow += 48;
      flow = bench.flow_of(i % 8, local_flow);
      psn = rng.next();
      bench.send(flow, psn);
      bench.wait_sent();
      bench.cycles(20);
      bench.send(flow, psn + 1);
      bench.wait_sent();
      bench.cycles(20);
    end
    bench.drain();
    latency_probe = 0;
    if (latency_count != 2 * count) fail($sformatf("%0d of %0d latency probes released", latency_count, 2 * count));
  endtask

  task automatic test_latency();
    start_run();
    latency_probes(48);
    $display("FIGURE inorder_latency_cycles %0d", latency_worst);
    bench.check_counters();
  endtask

  // REORDER CASES
  // Head 100, 101 to 103 and 105 held; 100 advances to 104 while rel_ready is low, then 119 reuses the slot of 103.
  task automatic case_slot_reuse(int slice);
    int flow = bench.flow_of(slice, 11);
    bench.send(flow, 99);
    bench.wait_sent();
    rel_hold = 1;
    bench.send(flow, 101);
    bench.send(flow, 102);
    bench.send(flow, 103);
    bench.send(flow, 105);
    bench.send(flow, 100);
    bench.send(flow, 119);
    bench.cycles(60);
    rel_hold = 0;
    bench.send(flow, 104);
    for (int psn = 106; psn <= 118; psn++) bench.send(flow, psn);
    bench.drain();
    bench.expect_count("slot reuse: releases", bench.releases_of(flow), 21);
  endtask

  // One slot is held, released, held again and released again while the release link is stalled.
  task automatic case_job_order(int slice, int blockers, int local_flow);
    int blocker = bench.flow_of(slice, local_flow);
    int flow = bench.flow_of(slice, local_flow + 1);
    bench.send(blocker, 0);
    bench.send(flow, 0);
    bench.wait_sent();
    rel_hold = 1;
    for (int i = 1; i <= blockers; i++) bench.send(blocker, i);
    bench.send(flow, 2);
    bench.send(flow, 6);
    bench.send(flow, 1);
    bench.send(flow, 18);
    bench.send(flow, 3);
    bench.send(flow, 4);
    bench.send(flow, 5);
    for (int psn = 7; psn <= 17; psn++) bench.send(flow, psn);
    bench.send(flow, 34);
    for (int psn = 19; psn <= 33; psn++) bench.send(flow, psn);
    bench.cycles(80);
    rel_hold = 0;
    bench.drain();
    bench.expect_count($sformatf("job order with %0d blockers: releases", blockers), bench.releases_of(flow), 35);
  endtask

  // Slot writes wait in a bank's write buffer behind release reads that the held release link stops. In each
  // pass one release job of the main flow reads seven slots and the next reads one. Three slots of the first
  // job are held again, two in bank 1 and one in bank 3, and then the slot of the second, in bank 1 behind
  // the other two. A hold of another flow queues behind them in bank 1 and is read by its own release while
  // it still waits, so that read takes the buffered word. The reads resume with the link, and passes of 15
  // reads each give the read counts both parities. In the first pass a hold of a third flow waits in bank 3
  // while that flow is cleared, so its spill read takes the buffered word as well.
  task automatic case_buffered_writes(int slice);
    int main = bench.flow_of(slice, 230);
    int plug = bench.flow_of(slice, 231);
    int reader = bench.flow_of(slice, 232);
    int victim = bench.flow_of(slice, 233);
    bit [23:0] base = 1000;
    bit [23:0] read_base = 2000;
    bit [23:0] plug_psn = 0;
    int main_releases = 1;
    int reader_releases = 1;
    int quiet = bench.quiet_cycles;
    bench.quiet_cycles = 60;
    bench.send(main, base - 1);
    bench.send(reader, read_base - 1);
    bench.send(victim, 2999);
    bench.send(plug, plug_psn++);
    bench.drain();
    for (int pass = 0; pass < 4; pass++) begin
      for (int psn = 1; psn <= 7; psn++) bench.send(main, base + psn);
      bench.send(main, base + 9);
      bench.send(main, base + 12);
      bench.drain();

      // writes queued behind stopped reads
      rel_hold = 1;
      for (int i = 0; i < 20; i++) bench.send(plug, plug_psn++);
      bench.send(main, base);
      bench.send(main, base + 17);
      bench.send(main, base + 21);
      bench.send(main, base + 23);
      bench.send(main, base + 8);
      bench.send(main, base + 25);
      bench.send(reader, read_base + 1);
      bench.send(reader, read_base);
      if (pass == 0) bench.send(victim, 3003);
      bench.wait_sent();
      bench.cycles(40);
      if (pass == 0) bench.clear_flow(victim, 5000);
      rel_hold = 0;

      // close the run and open the next pass
      bench.send(main, base + 10);
      bench.send(main, base + 11);
      bench.send(main, base + 14);
      for (int psn = 13; psn <= 24; psn++)
        if (psn != 14 && psn != 17 && psn != 21 && psn != 23) bench.send(main, base + psn);
      base += 28;
      read_base += 4;
      bench.send(main, base - 2);
      bench.send(main, base - 1);
      bench.send(reader, read_base - 2);
      bench.send(reader, read_base - 1);
      bench.drain();
      main_releases += 28;
      reader_releases += 4;
    end
    bench.quiet_cycles = quiet;
    bench.expect_count("buffered writes: releases of the main flow", bench.releases_of(main), main_releases);
    bench.expect_count("buffered writes: releases of the reading flow", bench.releases_of(reader), reader_releases);
    bench.expect_count("buffered writes: cleared spills", bench.spills_of(victim, CLEARED), 1);
  endtask

  // Same-flow arrivals at a gap of 1 to 5 bench.cycles, filled by other flows of the slice or left bench.idle.
  int filler_psn[int];

  task automatic fill(int slice, int count, bit idle_fill);
    for (int i = 0; i < count; i++) begin
      if (idle_fill) bench.idle(1);
      else begin
        int filler = bench.flow_of(slice, 400 + i);
        if (!filler_psn.exists(filler)) filler_psn[filler] = 0;
        bench.send(filler, filler_psn[filler]);
        filler_psn[filler]++;
      end
    end
  endtask

  task automatic case_gaps(int slice, int gap, int pattern, bit idle_fill, int local_flow);
    int flow = bench.flow_of(slice, local_flow);
    bench.send(flow, 0);
    bench.idle(12);
    case (pattern)
      0: begin
        bench.send(flow, 3);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 4);
        bench.idle(8);
        bench.send(flow, 1);
        bench.send(flow, 2);
      end
      1: begin
        bench.send(flow, 3);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 3);
        bench.idle(8);
        bench.send(flow, 1);
        bench.send(flow, 2);
      end
      2: begin
        bench.send(flow, 2);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 1);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 3);
      end
      3: begin
        bench.send(flow, 1);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 2);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 4);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 3);
      end
      default: begin
        bench.send(flow, 2);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 1);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 4);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 3);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 20);
        fill(slice, gap - 1, idle_fill);
        bench.send(flow, 5);
      end
    endcase
    bench.idle(12);
  endtask

  // Evicted flow with 101 to 105 held and head 100; late 100 and 98 are stale, 106 on are released.
  task automatic case_late_after_eviction(int slice);
    int flow = bench.flow_of(slice, 21);
    bench.send(flow, 99);
    for (int psn = 101; psn <= 105; psn++) bench.send(flow, psn);
    bench.wait_sent();
    bench.cycles(250);
    bench.send(flow, 100);
    bench.send(flow, 98);
    for (int psn = 106; psn <= 120; psn++) bench.send(flow, psn);
    bench.drain();
    bench.expect_count("late after eviction: timeout spills", bench.spills_of(flow, TIMEOUT), 5);
    bench.expect_count("late after eviction: stale spills", bench.spills_of(flow, STALE), 2);
    bench.expect_count("late after eviction: releases", bench.releases_of(flow), 16);
  endtask

  // Head 1, PSN 2 to 16 held, 17 to 41 beyond the window, 1 releases up to 16 and 17 has already left.
  task automatic case_beyond_burst(int slice);
    int flow = bench.flow_of(slice, 31);
    int earlier;
    longint start;
    bench.send(flow, 0);
    for (int psn = 2; psn <= 41; psn++) bench.send(flow, psn);
    bench.send(flow, 1);
    bench.wait_sent();
    bench.cycles(60);
    earlier = bench.releases_of(flow);
    start = cycle;
    for (int psn = 42; psn < 92; psn++) begin
      bench.send(flow, psn);
      bench.idle(7);
    end
    bench.wait_sent();
    bench.drain();
    bench.expect_count("beyond burst: releases before recovery", earlier, 17);
    if (bench.releases_of(flow) - earlier < 30)
      fail($sformatf("beyond burst: flow recovered with only %0d of 50 released", bench.releases_of(flow) - earlier));
  endtask

  // A PSN that never arrives: the held run times out and the flow goes on past it.
  task automatic case_lost_psn(int slice);
    int flow = bench.flow_of(slice, 41);
    bench.send(flow, 0);
    for (int psn = 3; psn <= 10; psn++) bench.send(flow, psn);
    bench.wait_sent();
    bench.cycles(250);
    bench.send(flow, 11);
    bench.send(flow, 12);
    bench.send(flow, 2);
    bench.drain();
    bench.expect_count("lost PSN: timeout spills", bench.spills_of(flow, TIMEOUT), 8);
    bench.expect_count("lost PSN: releases", bench.releases_of(flow), 3);
  endtask

  // Swapped pairs for longer than the timeout never expire.
  task automatic case_swapped_pairs(int slice);
    int flow = bench.flow_of(slice, 51);
    bench.send(flow, 9);
    for (int i = 0; i < 60; i++) begin
      bench.send(flow, 11 + 2 * i);
      bench.idle(1);
      bench.send(flow, 10 + 2 * i);
      bench.idle(2);
    end
    bench.drain();
    bench.expect_count("swapped pairs: timeout spills", bench.spills_of(flow, TIMEOUT), 0);
    bench.expect_count("swapped pairs: releases", bench.releases_of(flow), 121);
  endtask

  // An eviction and an arrival of its flow meet at S1 at every distance.
  task automatic case_eviction_race(int distance);
    int flow = bench.flow_of(distance % 8, 200 + distance);
    int other = bench.flow_of(distance % 8, 250 + distance);
    bench.send(flow, 0);
    bench.send(other, 0);
    bench.idle(6);
    bench.send(flow, 3);
    bench.send(other, 2);
    bench.send(other, 3);
    bench.idle(distance);
    bench.send(flow, 2);
    bench.idle(distance % 4);
    bench.send(flow, 1);
    bench.send(other, 1);
    bench.idle(4);
  endtask

  // Fill one slice's pool, then an out-of-order arrival finds none free.
  task automatic case_pool_dry(int slice);
    int size = model.pool_size[slice];
    int first = 300;
    int dry = bench.flow_of(slice, first + size);
    int beyond = bench.flow_of(slice, first + size + 1);
    for (int i = 0; i < size; i++) begin
      bench.send(bench.flow_of(slice, first + i), 0);
      bench.send(bench.flow_of(slice, first + i), 2);
    end
    bench.drain();
    bench.send(dry, 0);
    bench.send(dry, 2);
    bench.send(beyond, 0);
    bench.send(beyond, 40);
    bench.drain();
    bench.expect_count("pool dry: pool_dry spills", bench.spills_of(dry, POOL_DRY), 1);
    bench.expect_count("pool dry: beyond spills", bench.spills_of(beyond, BEYOND_WINDOW), 1);
    bench.check_counters(1);
    bench.send(bench.flow_of(slice, first), 1);
    bench.drain();
    bench.send(dry, 3);
    bench.send(beyond, 1);
    bench.drain();
    bench.check_counters(1);
    bench.send(dry, 1);
    bench.send(dry, 2);
    for (int i = 1; i < size; i++) bench.send(bench.flow_of(slice, first + i), 1);
    bench.drain();
    bench.expect_count("pool dry: releases of the dry flow", bench.releases_of(dry), 4);
    bench.check_counters(1);
  endtask

  // CLEAR_FLOW with a segment held, then a new connection starting at 0 arrives as 1, 0.
  task automatic case_clear(int slice);
    int flow = bench.flow_of(slice, 61);
    int distant = bench.flow_of(slice, 62);
    bench.send(flow, 0);
    bench.send(flow, 3);
    bench.send(flow, 4);
    bench.send(distant, 5);
    bench.send(distant, 24'h90_0000);
    bench.drain();
    bench.clear_flow(flow, 0);
    bench.clear_flow(distant, 24'h90_0000);
    bench.send(flow, 1);
    bench.send(flow, 0);
    bench.send(distant, 24'h90_0001);
    bench.send(distant, 24'h90_0000);
    bench.drain();
    bench.expect_count("clear: cleared spills", bench.spills_of(flow, CLEARED), 2);
    bench.expect_count("clear: releases", bench.releases_of(flow), 3);
    bench.expect_count("clear of a distant connection: stale spills", bench.spills_of(distant, STALE), 1);
    bench.expect_count("clear of a distant connection: releases", bench.releases_of(distant), 3);
  endtask

  // Clears of three flows of every slice, each after traffic on the flows cleared before it. The
  // commands find the input FIFO empty, so each must act at once, before the slice's next arrivals,
  // which follow its clear. EVICT_WAIT 255 is longer than that distance.
  task automatic case_clear_sequence();
    bench.configure_slices(0, 4, 0, 255);
    for (int step = 0; step < 3; step++) begin
      for (int s = 0; s < 8; s++) begin
        bench.clear_flow(bench.flow_of(s, 170 + step), 1000 * (step + 1));
        for (int earlier = 0; earlier <= step; earlier++) begin
          int flow = bench.flow_of(s, 170 + earlier);
          bench.send(flow, 1000 * (earlier + 1) + step - earlier);
        end
      end
      bench.drain();
    end
    for (int s = 0; s < 8; s++)
      for (int earlier = 0; earlier < 3; earlier++)
        bench.expect_count($sformatf("clear sequence: releases of flow %0d", bench.flow_of(s, 170 + earlier)),
                           bench.releases_of(bench.flow_of(s, 170 + earlier)), 3 - earlier);
    bench.configure_slices(0, 4, 0, 16);
  endtask

  // Release reads and spill reads want one bank in the same cycles. Each release job reads one slot of
  // the bank, and the cleared segment holds only slots of that bank, so its reads follow back to back.
  task automatic case_bank_race(int slice, int bank);
    int releasers = 40;
    int first = bank == 2 ? 2 : bank == 3 ? 3 : bank == 0 ? 4 : 5;
    int spiller = bench.flow_of(slice, 460);
    int hop = slice + 1;
    for (int r = 0; r < releasers; r++) begin
      int flow = bench.flow_of(slice, 420 + r);
      for (int psn = 0; psn < first - 1; psn++) bench.send(flow, psn);
      bench.send(flow, first);
    end
    bench.send(spiller, 0);
    for (int psn = 2; psn <= 16; psn++)
      if (psn % 4 == bank) bench.send(spiller, psn);
    bench.drain();
    bench.ring_write(hop, CLEAR_PSN, 5000);
    bench.wait_status_clear(hop, 1);
    for (int r = 0; r < releasers; r++) begin
      bench.send(bench.flow_of(slice, 420 + r), first - 1);
      bench.idle(2);
    end
    bench.cycles(10);
    model.clear(spiller, 5000);
    bench.ring_write(hop, CLEAR_FLOW, spiller >> 3);
    bench.wait_status_clear(hop, 1);
    bench.drain();
    bench.expect_count($sformatf("bank %0d race: cleared spills", bank), bench.spills_of(spiller, CLEARED), bank == 1 ? 3 : 4);
  endtask

  // Writes fill every bank's buffer behind the reads of a cleared segment. Each pass adds 15 spill reads,
  // so the read positions that the buffered writes wait for differ from pass to pass.
  task automatic case_deep_writes(int slice);
    int hop = slice + 1;
    int tag;
    bit [31:0] echo;
    bit dropped;
    for (int pass = 0; pass < 9; pass++) begin
      int spiller = bench.flow_of(slice, 470 + pass);
      bench.send(spiller, 0);
      for (int psn = 2; psn <= 16; psn++) bench.send(spiller, psn);
      for (int h = 0; h < 25; h++) bench.send(bench.flow_of(slice, 480 + h), 10 * pass);
      bench.drain();
      bench.ring_write(hop, CLEAR_PSN, 7000);
      bench.wait_status_clear(hop, 1);
      // The clear lands among the writes, and a slow AXI4 port keeps its reads waiting for credits.
      awready_percent = 10;
      model.clear(spiller, 7000);
      bench.ring_issue(1, hop, CLEAR_FLOW, spiller >> 3, tag);
      for (int psn = 2; psn <= 5; psn++)
        for (int h = 0; h < 25; h++) bench.send(bench.flow_of(slice, 480 + h), 10 * pass + psn);
      bench.ring_collect(tag, echo, dropped);
      bench.wait_status_clear(hop, 1);
      bench.wait_sent();
      awready_percent = 100;
      for (int h = 0; h < 25; h++) bench.send(bench.flow_of(slice, 480 + h), 10 * pass + 1);
      for (int psn = 6; psn < 10; psn++)
        for (int h = 0; h < 25; h++) bench.send(bench.flow_of(slice, 480 + h), 10 * pass + psn);
      bench.drain();
      bench.expect_count($sformatf("deep writes pass %0d: cleared spills", pass), bench.spills_of(spiller, CLEARED), 15);
    end
  endtask

  // Every segment of every slice holds fifteen PSNs at once, then one arrival releases the run of
  // sixteen. A flow's arrivals come about 8 x 48 cycles apart, far beyond the bypass, so each slot write
  // follows a read of the segment's bitmap from the pool. An idle cycle after every other step keeps the
  // reads from all falling at the same distance from the write before them.
  task automatic every_slot_every_segment();
    int flows[$];
    for (int step = 0; step <= 16; step++) begin
      int psn = step == 0 ? 0 : step == 16 ? 1 : step + 1;
      for (int k = 0; k < 50; k++)
        for (int slice = 0; slice < 8; slice++)
          if (k < model.pool_size[slice]) begin
            int flow = bench.flow_of(slice, 350 + k);
            if (step == 0) flows.push_back(flow);
            bench.send(flow, psn);
          end
      if (step % 2) bench.idle(1);
    end
    bench.drain(20000);
    foreach (flows[i])
      bench.expect_count($sformatf("every slot: releases of flow %0d", flows[i]), bench.releases_of(flows[i]), 17);
  endtask

  task automatic test_reorder();
    start_run();
    model.strict_timing = 1;
    bench.configure_slices(0, 4, 0, 16);
    case_slot_reuse(0);
    for (int blockers = 0; blockers <= 24; blockers += 3) case_job_order(blockers % 8, blockers, 60 + 2 * blockers);
    case_buffered_writes(0);
    for (int gap = 1; gap <= 5; gap++)
      for (int pattern = 0; pattern < 5; pattern++)
        for (int idle_fill = 0; idle_fill < 2; idle_fill++)
          case_gaps((gap + pattern) % 8, gap, pattern, idle_fill, 100 + gap * 10 + pattern * 2 + idle_fill);
    bench.drain();
    case_pool_dry(1);
    case_clear(2);
    bench.configure_slices(32, 1, 0, 16);
    case_late_after_eviction(3);
    case_lost_psn(4);
    bench.configure_slices(8, 1, 0, 16);
    for (int distance = 0; distance < 24; distance++) case_eviction_race(distance);
    bench.drain();
    bench.configure_slices(64, 2, 0, 16);
    case_beyond_burst(5);
    bench.configure_slices(16, 3, 0, 16);
    case_swapped_pairs(6);
    bench.drain();
    bench.configure_slices(0, 4, 0, 16);
    case_clear_sequence();
    for (int bank = 0; bank < 4; bank++) case_bank_race(4 + bank, bank);
    case_deep_writes(3);
    every_slot_every_segment();
    bench.check_counters();
  endtask

  // TIMEOUTS AND LOW WATER
  task automatic test_timeout();
    int flow;
    start_run();
    model.strict_timing = 1;
    bench.configure_slices(32, 2, 0, 16);

    // single and multiple held, age restart by head advance
    flow = bench.flow_of(0, 1);
    bench.send(flow, 0);
    bench.send(flow, 2);
    flow = bench.flow_of(1, 2);
    bench.send(flow, 0);
    bench.send(flow, 2);
    bench.send(flow, 3);
    bench.send(flow, 5);
    bench.idle(10);
    bench.send(flow, 1);
    bench.wait_sent();
    bench.cycles(200);
    bench.send(flow, 4);
    bench.send(flow, 6);
    bench.drain();
    bench.expect_count("timeout: single held", bench.spills_of(bench.flow_of(0, 1), TIMEOUT), 1);
    bench.expect_count("timeout: after age restart", bench.spills_of(flow, TIMEOUT), 1);
    bench.expect_count("timeout: late PSN after eviction", bench.spills_of(flow, STALE), 1);

    // TIMEOUT_TICKS 0 acts as 1
    bench.configure_slices(32, 0, 0, 16);
    flow = bench.flow_of(2, 3);
    bench.send(flow, 0);
    bench.send(flow, 5);
    bench.drain();
    bench.expect_count("timeout ticks 0", bench.spills_of(flow, TIMEOUT), 1);

    // TICK_CYCLES 0 stops the wheel
    bench.configure_slices(0, 1, 0, 16);
    flow = bench.flow_of(3, 4);
    bench.send(flow, 0);
    bench.send(flow, 5);
    bench.wait_sent();
    bench.cycles(600);
    bench.expect_count("stopped wheel", bench.spills_of(flow, TIMEOUT), 0);
    bench.configure_slices(16, 1, 0, 16);
    bench.drain();
    bench.expect_count("wheel restarted", bench.spills_of(flow, TIMEOUT), 1);

    // stuck segment: an eviction that held nothing restarts the flow
    bench.configure_slices(32, 1, 0, 16);
    flow = bench.flow_of(4, 5);
    bench.send(flow, 0);
    bench.send(flow, 100);
    bench.wait_sent();
    bench.cycles(200);
    // the kept head is 1, so PSN 0 is behind it and stale although the flow restarts
    bench.send(flow, 0);
    bench.idle(6);
    bench.send(flow, 101);
    bench.send(flow, 50);
    bench.send(flow, 102);
    bench.drain();
    bench.expect_count("stuck segment: beyond spills", bench.spills_of(flow, BEYOND_WINDOW), 1);
    bench.expect_count("stuck segment: releases after restart", bench.releases_of(flow), 3);
    bench.expect_count("stuck segment: stale after restart", bench.spills_of(flow, STALE), 2);
    restart_far(bench.flow_of(6, 7));

    // low water evicts the oldest segment
    begin
      int slice = 2;
      int size = model.pool_size[slice];
      int water = 8;
      int oldest = bench.flow_of(slice, 100);
      int others = 0;
      bench.configure_slices(64, 15, water, 16);
      bench.send(oldest, 0);
      bench.send(oldest, 2);
      bench.wait_sent();
      bench.cycles(150);
      first_low_water_flow = -1;
      for (int i = 1; i <= size - water; i++) begin
        bench.send(bench.flow_of(slice, 100 + i), 0);
        bench.send(bench.flow_of(slice, 100 + i), 2);
      end
      bench.wait_sent();
      bench.cycles(100);
      if (first_low_water_flow != oldest)
        fail($sformatf("low water evicted flow %0d first, the oldest segment is flow %0d", first_low_water_flow, oldest));
      bench.expect_count("low water: spills of the oldest flow", bench.spills_of(oldest, LOW_WATER), 1);
      for (int i = 1; i <= size - water; i++) others += bench.spills_of(bench.flow_of(slice, 100 + i), LOW_WATER);
      bench.expect_count("low water: spills of younger flows", others, 0);
      // Three more allocations take the pool below the mark again. One eviction is in flight at a time,
      // and each returns one segment, so exactly three follow.
      for (int i = 1; i <= 3; i++) begin
        bench.send(bench.flow_of(slice, 200 + i), 0);
        bench.send(bench.flow_of(slice, 200 + i), 2);
      end
      bench.drain();
      others = 0;
      for (int i = 1; i <= size - water; i++) others += bench.spills_of(bench.flow_of(slice, 100 + i), LOW_WATER);
      for (int i = 1; i <= 3; i++) others += bench.spills_of(bench.flow_of(slice, 200 + i), LOW_WATER);
      bench.expect_count("low water: evictions after the pool fell below the mark again", others, 3);
      bench.configure_slices(16, 1, 0, 16);
      bench.drain();
      bench.check_counters();
    end

    low_water_restart(0);
    stuck_every_segment();
    for (int slice = 0; slice < 8; slice++) restart_meets_timeout(slice);
    expiry_every_segment();
    bench.check_counters();
  endtask

  // The pool falls below LOW_WATER and the oldest segment is picked. Its eviction waits behind a stream of
  // arrivals (EVICT_WAIT 255), and meanwhile an in-order arrival restarts the segment's age without emptying
  // it. A low-water eviction in flight is not cancelled by an age restart, so that segment is still the one
  // evicted.
  bit filler_on = 0;

  task automatic low_water_restart(int slice);
    int size = model.pool_size[slice];
    int water = 8;
    int oldest = bench.flow_of(slice, 150);
    int others = 0;
    bench.configure_slices(64, 15, 0, 255);
    bench.send(oldest, 0);
    bench.send(oldest, 2);
    bench.send(oldest, 3);
    bench.send(oldest, 5);
    bench.wait_sent();
    bench.cycles(150);
    for (int i = 1; i <= size - water; i++) begin
      bench.send(bench.flow_of(slice, 150 + i), 0);
      bench.send(bench.flow_of(slice, 150 + i), 2);
    end
    bench.wait_sent();
    first_low_water_flow = -1;
    filler_on = 1;
    fork
      for (int i = 0; filler_on; i++) begin
        int filler = bench.flow_of(slice, 20 + i % 8);
        if (!filler_psn.exists(filler)) filler_psn[filler] = 0;
        bench.send(filler, filler_psn[filler]++);
        while (bench.arrival_queue.size() > 2) @(posedge clk);
      end
    join_none
    bench.cycles(20);
    model.set_timer(slice, 64, 15, water, 255);
    bench.ring_write(slice + 1, LOW_WATER_REG, water);
    bench.wait_status_clear(slice + 1, 1);
    model.config_done(slice);
    bench.cycles(40);
    bench.send(oldest, 1);
    bench.cycles(400);
    filler_on = 0;
    bench.wait_sent();
    bench.cycles(200);
    if (first_low_water_flow != oldest)
      fail($sformatf("low water with an age restart: flow %0d evicted first, the picked segment is flow %0d",
                     first_low_water_flow, oldest));
    bench.expect_count("low water with an age restart: spills of the picked flow", bench.spills_of(oldest, LOW_WATER), 1);
    bench.configure_slices(0, 4, 0, 16);
    for (int i = 1; i <= size - water; i++) bench.send(bench.flow_of(slice, 150 + i), 1);
    bench.drain();
    for (int i = 1; i <= size - water; i++) others += bench.spills_of(bench.flow_of(slice, 150 + i), LOW_WATER);
    bench.expect_count("low water with an age restart: spills of the younger flows", others, 0);
    bench.configure_slices(16, 1, 0, 16);
    bench.drain();
  endtask

  // After an empty stuck segment is evicted, an arrival at offset 2^23 - 1 restarts the flow, so the head moves
  // by 2^23 and the two releases on either side of it lie 2^23 apart. A hold after it gives a SACK record whose
  // head is 2^23 + 1 beyond the stuck segment's tick records. The wheel must run (TICK_CYCLES 32, TIMEOUT_TICKS 1).
  task automatic restart_far(int flow);
    bench.send(flow, 0);
    bench.send(flow, 100);
    bench.wait_sent();
    bench.cycles(250);
    bench.send(flow, 24'h80_0000);
    bench.idle(6);
    bench.send(flow, 24'h80_0002);
    bench.send(flow, 24'h80_0001);
    bench.drain();
    bench.expect_count("restart at offset 2^23 - 1: releases", bench.releases_of(flow), 4);
    bench.expect_count("restart at offset 2^23 - 1: beyond spills", bench.spills_of(flow, BEYOND_WINDOW), 1);
  endtask

  // Every segment of every slice is held twice with TIMEOUT_TICKS 15, its expiry bucket in one half of
  // the wheel the first time and in the other half the second time. Segments are allocated at a fixed
  // pace and the second round starts 40 ticks after the first, so each segment's bucket moves by 8. The
  // long timeout keeps the whole pool attached until the last allocation, and a wrong bucket expires
  // the segment early, which the strict model does not allow.
  task automatic expiry_every_segment();
    int ticks = 64;
    int flows[$];
    longint start = 0;
    bench.configure_slices(ticks, 15, 0, 16);
    for (int round = 0; round < 2; round++) begin
      if (round == 0) start = cycle;
      else while (cycle < start + 40 * ticks) @(posedge clk);
      for (int k = 0; k < 48; k++)
        for (int slice = 0; slice < 8; slice++)
          if (k < model.pool_size[slice]) begin
            int flow = bench.flow_of(slice, 448 + k);
            if (round == 0) flows.push_back(flow);
            bench.send(flow, 3 * round);
            bench.send(flow, 3 * round + 2);
          end
      bench.wait_sent();
    end
    bench.drain();
    foreach (flows[i]) begin
      bench.expect_count($sformatf("expiry of every segment: releases of flow %0d", flows[i]),
                         bench.releases_of(flows[i]), 2);
      bench.expect_count($sformatf("expiry of every segment: timeout spills of flow %0d", flows[i]),
                         bench.spills_of(flows[i], TIMEOUT), 2);
    end
    bench.configure_slices(16, 1, 0, 16);
  endtask

  // Every segment of every slice is given once to a stuck flow and once to a flow that holds two PSNs,
  // then the wheel evicts them all. Only the stuck flows restart.
  task automatic stuck_every_segment();
    for (int round = 0; round < 2; round++) begin
      bench.configure_slices(0, 1, 0, 16);
      for (int k = 0; k < 96; k++)
        for (int slice = 0; slice < 8; slice++)
          if (k < model.pool_size[slice]) begin
            int flow = bench.flow_of(slice, 300 + 100 * round + k);
            bench.send(flow, 0);
            if ((k + round) % 2) begin
              bench.send(flow, 2);
              bench.send(flow, 15);
            end else
              bench.send(flow, 100);
          end
      bench.drain();
      bench.configure_slices(16, 1, 0, 16);
      bench.drain();
      for (int slice = 0; slice < 8; slice++)
        for (int k = 0; k < model.pool_size[slice]; k++) begin
          int flow = bench.flow_of(slice, 300 + 100 * round + k);
          if ((k + round) % 2) bench.send(flow, 16);
          else begin
            bench.send(flow, 0);
            bench.send(flow, 200);
          end
        end
      bench.drain();
      for (int slice = 0; slice < 8; slice++)
        for (int k = 0; k < model.pool_size[slice]; k++) begin
          int flow = bench.flow_of(slice, 300 + 100 * round + k);
          string what = $sformatf("slice %0d segment %0d of round %0d", slice, k, round);
          bench.expect_count({what, ": releases"}, bench.releases_of(flow), 2);
          if ((k + round) % 2)
            bench.expect_count({what, ": timeout spills"}, bench.spills_of(flow, TIMEOUT), 2);
          else
            bench.expect_count({what, ": stale spills after the restart"}, bench.spills_of(flow, STALE), 1);
        end
    end
  endtask

  // A queued timeout waits behind a stream of arrivals, and the flow's head advances in the cycles around
  // the one in which the eviction takes S1. An age restart seen before the command is taken cancels it.
  task automatic restart_meets_timeout(int slice);
    int ticks = 128;
    int flow = bench.flow_of(slice, 14);
    longint stream_end;

    // behind an endless stream the eviction takes S1 after EVICT_WAIT cycles
    bench.configure_slices(ticks, 2, 0, 16);
    bench.send(flow, 0);
    bench.send(flow, 2);
    for (int i = 0; i < 2 * ticks + 200; i++) begin
      int filler = bench.flow_of(slice, 20 + i % 8);
      if (!filler_psn.exists(filler)) filler_psn[filler] = 0;
      bench.send(filler, filler_psn[filler]++);
    end
    bench.wait_sent();
    stream_end = cycle;
    bench.drain();
    if (!bench.spill_cycle.exists(flow * 8 + TIMEOUT) || bench.spill_cycle[flow * 8 + TIMEOUT] > stream_end)
      fail($sformatf("slice %0d: a timeout waited for the end of a stream of arrivals, EVICT_WAIT 16", slice));

    bench.configure_slices(ticks, 2, 0, 255);
    for (int trailing = 1; trailing < 4; trailing++) begin
      flow = bench.flow_of(slice, 10 + trailing);
      bench.send(flow, 0);
      bench.send(flow, 2);
      bench.send(flow, 4);
      for (int i = 0; i < 2 * ticks + 40; i++) begin
        int filler = bench.flow_of(slice, 20 + i % 8);
        if (!filler_psn.exists(filler)) filler_psn[filler] = 0;
        bench.send(filler, filler_psn[filler]++);
      end
      bench.send(flow, 1);
      for (int i = 0; i < trailing; i++) begin
        int filler = bench.flow_of(slice, 20 + i % 8);
        bench.send(filler, filler_psn[filler]++);
      end
      bench.wait_sent();
      bench.cycles(ticks / 2);
      bench.expect_count($sformatf("restart %0d arrivals before the queued timeout: timeout spills", trailing),
                         bench.spills_of(flow, TIMEOUT), 0);
      bench.drain();
    end
    bench.configure_slices(16, 1, 0, 16);
    bench.drain();
  endtask

  // BACK-PRESSURE
  // Eight in-order arrivals of two flows, interleaved, while the release link is held off. A plug of
  // in-order arrivals of a third flow first takes the release credits and the top's buffers, so from pass
  // to pass the eight meet the release job queue at another fill and job_accept_ok falls at another point
  // of the burst. The first passes let the plug settle, the last ones send it straight ahead of the eight.
  task automatic case_release_margin(int slice);
    int flows[3];
    bit [23:0] next_psn[3];
    int sent[3];
    int quiet = bench.quiet_cycles;
    bench.quiet_cycles = 60;
    for (int i = 0; i < 3; i++) begin
      flows[i] = bench.flow_of(slice, 80 + i);
      next_psn[i] = rng.next();
      sent[i] = bench.releases_of(flows[i]);
    end
    for (int pass = 0; pass < 19; pass++) begin
      int plug = pass < 13 ? pass + 8 : 4 * (pass - 13);
      rel_hold = 1;
      for (int i = 0; i < plug; i++) bench.send(flows[2], next_psn[2]++);
      if (pass < 13) bench.idle(40);
      for (int i = 0; i < 8; i++) bench.send(flows[i % 2], next_psn[i % 2]++);
      sent[2] += plug;
      sent[0] += 4;
      sent[1] += 4;
      bench.cycles(plug + 120);
      rel_hold = 0;
      bench.drain();
      for (int i = 0; i < 3; i++)
        bench.expect_count($sformatf("release margin pass %0d: releases of flow %0d", pass, flows[i]),
                           bench.releases_of(flows[i]), sent[i]);
    end
    bench.quiet_cycles = quiet;
  endtask

  // A flow index of the slice, from local_flow on, that has carried no traffic in this run.
  function automatic int unused_flow(int slice, inout int local_flow);
    int flow;
    do flow = bench.flow_of(slice, local_flow++ % 512);
    while (stream_next_psn.exists(flow) || traffic_lowest.exists(flow) || bench.releases_of(flow) > 0);
    return flow;
  endfunction

  // Two in-order flows on each busy slice offer an arrival in every cycle while rel_ready is high in half the
  // cycles, so the top's buffers of the busy slices stay nearly full. At cycle 2,000 one descriptor of a new
  // flow arrives on the lone slice, which releases it at once into its own buffer, where it is the only entry.
  //
  // The slice's output register writes it into that buffer on the 8th edge after its arrival handshake. At
  // that edge up to three entries of its own half wait beyond the buffers (half register and root skid), and
  // two more wait in the port register and its spare. Its half serves it within four grants, and the root
  // takes at most one entry of the other half before each entry of this half, so it must leave within
  // 2 + 2 * (3 + 3 + 1) = 16 releases after that edge, its own included.
  task automatic case_lone_release(int lone_slice, bit [7:0] busy);
    int local_flow = 300;
    int lone = unused_flow(lone_slice, local_flow);
    bit [23:0] lone_psn = rng.next();
    bit accepted = 0;
    bit left = 0;
    int edges = 0;              // since its arrival handshake
    int releases_after = 0;     // from the 9th edge on, its own included
    bench.configure_slices(0, 4, 0, 16);

    // busy flows
    for (int s = 0; s < 8; s++)
      if (busy[s])
        for (int i = 0; i < 2; i++) begin
          int flow = unused_flow(s, local_flow);
          bit [23:0] first = rng.next();
          traffic_flows.push_back(flow);
          bench.send(flow, first);
          traffic_lowest[flow] = first + 1;
          traffic_sent[flow] = 0;
        end
    traffic_span = 1;
    rel_ready_percent = 50;
    traffic_on = 1;

    // Traffic stops at cycle 6,000, and on a late release the watch goes on while the backlog drains.
    for (int n = 0; n < 9000; n++) begin
      if (n == 2000) bench.send(lone, lone_psn);
      if (n == 6000) begin
        traffic_on = 0;
        rel_ready_percent = 100;
      end
      if (n >= 6000 && left) break;
      @(posedge clk);
      if (accepted && !left) edges++;
      if (accepted && !left && edges > 8 && rel_valid && rel_ready) begin
        releases_after++;
        left = rel_flow == lone[11:0] && rel_psn == lone_psn;
      end
      if (!accepted && arr_valid && arr_ready && arr_flow == lone[11:0] && arr_psn == lone_psn) accepted = 1;
    end
    bench.drain();
    traffic_flows.delete();
    traffic_lowest.delete();
    traffic_sent.delete();
    traffic_span = 4;

    if (!accepted)
      fail($sformatf("lone release: the descriptor of slice %0d was not accepted", lone_slice));
    else if (!left)
      fail($sformatf("lone release: the descriptor of slice %0d still waits after %0d releases, %0d cycles after its arrival",
                     lone_slice, releases_after, edges));
    else if (releases_after > 16)
      fail($sformatf("lone release: the descriptor of slice %0d left as release %0d after it reached the top's buffer, %0d cycles after its arrival, 16 at most",
                     lone_slice, releases_after, edges));
    else
      note($sformatf("lone release: the descriptor of slice %0d left as release %0d after it reached the top's buffer, %0d cycles after its arrival",
                     lone_slice, releases_after, edges));
  endtask

  // Every slice builds a backlog of in-order arrivals while rel_ready is low, offered to the slices in turn
  // until arr_ready falls, and the link then takes a release in every cycle with no new arrivals. Slices 1
  // and 2 get an arrival in every other round only, so their supply runs out while the other buffers are
  // still kept full, and their last entries must not wait behind those buffers. Until the first slice has
  // released all it was sent, each half serves its waiting buffers in turn and the root alternates between
  // the halves, so each slice must get one eighth of those releases. One release less is allowed, because
  // the eight entries between the buffers and the pin when the link restarts were picked while the buffers
  // filled.
  task automatic case_backlog_shares();
    int local_flow = 340;
    int flows[8][2];
    bit [23:0] next_psn[8][2];
    int sent[8] = '{default: 0};
    int seen[8] = '{default: 0};
    int total = 0;
    int turn = 0;
    int low_cycles = 0;
    int waited = 0;
    bit emptied = 0;
    bench.configure_slices(0, 4, 0, 16);
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 2; i++) begin
        flows[s][i] = unused_flow(s, local_flow);
        next_psn[s][i] = rng.next();
      end

    // backlog
    rel_hold = 1;
    while (low_cycles < 16 && waited < 2000) begin
      if (bench.arrival_queue.size() < 2) begin
        int slice = turn % 8;
        int round = turn / 8;
        if (round % 2 == 0 || (slice != 1 && slice != 2)) begin
          bench.send(flows[slice][round % 2], next_psn[slice][round % 2]++);
          sent[slice]++;
        end
        turn++;
      end
      bench.cycles(1);
      waited++;
      low_cycles = bench.arr_ready_now ? 0 : low_cycles + 1;
    end
    if (low_cycles < 16) fail("backlog shares: arr_ready stays high with the release link held off");

    // drain at full rate
    rel_hold = 0;
    waited = 0;
    while (!emptied && waited < 2000) begin
      bench.cycles(1);
      waited++;
      total = 0;
      for (int s = 0; s < 8; s++) begin
        seen[s] = bench.releases_of(flows[s][0]) + bench.releases_of(flows[s][1]);
        total += seen[s];
        if (seen[s] == sent[s]) emptied = 1;
      end
    end
    bench.drain();

    if (!emptied) fail($sformatf("backlog shares: no slice had released its backlog after %0d cycles", waited));
    for (int s = 0; s < 8; s++)
      if (seen[s] < total / 8 - 1)
        fail($sformatf("backlog shares: slice %0d got %0d of the %0d releases made while every slice had releases waiting, at least %0d expected",
                       s, seen[s], total, total / 8 - 1));
    note($sformatf("backlog shares: %0d sent, %0d releases while every slice had releases waiting, by slice %0d %0d %0d %0d %0d %0d %0d %0d",
                   sent.sum(), total, seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6], seen[7]));
  endtask

  // Each filled gap makes a release job that detaches its segment until the job's reads issue. The release
  // and detached queues each take 29 jobs before arrivals are held back, and the top takes 9 more into the
  // slice's 8 input credits and its port register, so all 38 must be taken with the link held off.
  task automatic case_detached_queue(int slice);
    int local_flow = 400;
    int flows[38];
    bit [23:0] heads[38];
    int taken;
    bench.configure_slices(0, 4, 0, 16);
    foreach (flows[i]) begin
      flows[i] = unused_flow(slice, local_flow);
      heads[i] = rng.next();
    end

    // open the flows
    foreach (flows[i]) bench.send(flows[i], heads[i]);
    bench.drain();

    // two held PSNs behind each gap
    foreach (flows[i]) begin
      bench.send(flows[i], heads[i] + 2);
      bench.send(flows[i], heads[i] + 3);
    end
    bench.wait_sent();
    bench.cycles(60);

    // fill the gaps with the release link held off
    rel_hold = 1;
    bench.cycles(4);
    foreach (flows[i]) bench.send(flows[i], heads[i] + 1);
    bench.cycles(500);
    taken = $size(flows) - bench.arrival_queue.size();
    rel_hold = 0;
    bench.drain();

    bench.expect_count("detached queue: gaps filled with the release link held off", taken, $size(flows));
    foreach (flows[i])
      bench.expect_count($sformatf("detached queue: releases of flow %0d", flows[i]), bench.releases_of(flows[i]), 4);
  endtask

  task automatic test_backpressure();
    start_run();
    bench.enable_spill_ring(64'h0000_0000_0800_0000, 6, 8);
    rel_ready_percent = 60;
    rel_stall_percent = 3;
    awready_percent = 40;
    wready_percent = 50;
    b_delay_max = 60;
    b_error_percent = 10;
    sack_ready_percent = 70;
    start_stream(48, 16, 12);
    for (int i = 0; i < 6000; i++) begin
      @(posedge clk);
      if (rng.below(100) < 3) send_late_copy();
    end
    stop_stream();
    bench.wait_sent();
    rel_ready_percent = 100;
    rel_stall_percent = 0;
    sack_ready_percent = 100;
    bench.drain();
    awready_percent = 100;
    wready_percent = 100;
    b_delay_max = 2;
    bench.cycles(200);
    case_release_margin(5);
    case_detached_queue(6);
    case_lone_release(7, 8'b0111_1111);
    case_lone_release(3, 8'b1111_0111);
    case_lone_release(1, 8'b1111_0000);
    case_backlog_shares();
    bench.check_counters();
  endtask

  // SPILL COUNTERS BY REASON
  // Two spills of each reason in every slice, one reason after another, so a counter that takes another
  // reason's count is off by at least one at the snapshot.
  task automatic spill_every_reason();
    for (int s = 0; s < 8; s++) begin
      bench.send(bench.flow_of(s, 200), 0);
      bench.send(bench.flow_of(s, 200), 2);
      bench.send(bench.flow_of(s, 200), 2);
      bench.send(bench.flow_of(s, 200), 2);
    end
    bench.drain();
    for (int s = 0; s < 8; s++) begin
      bench.send(bench.flow_of(s, 201), 0);
      bench.send(bench.flow_of(s, 201), 40);
      bench.send(bench.flow_of(s, 201), 41);
    end
    bench.drain();
    for (int s = 0; s < 8; s++) begin
      bench.send(bench.flow_of(s, 202), 1000);
      bench.send(bench.flow_of(s, 202), 999);
      bench.send(bench.flow_of(s, 202), 998);
    end
    bench.drain();

    // pool dry
    for (int k = 0; k < 98; k++)
      for (int s = 0; s < 8; s++)
        if (k < model.pool_size[s] + 2) begin
          bench.send(bench.flow_of(s, 300 + k), 0);
          bench.send(bench.flow_of(s, 300 + k), 2);
        end
    bench.drain();
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < model.pool_size[s]; k++) bench.send(bench.flow_of(s, 300 + k), 1);
    bench.drain();

    // timeout
    bench.configure_slices(16, 1, 0, 16);
    for (int s = 0; s < 8; s++) begin
      bench.send(bench.flow_of(s, 203), 0);
      bench.send(bench.flow_of(s, 203), 2);
      bench.send(bench.flow_of(s, 203), 3);
    end
    bench.drain();

    // low water
    bench.configure_slices(64, 15, 8, 16);
    for (int s = 0; s < 8; s++) begin
      bench.send(bench.flow_of(s, 204), 0);
      bench.send(bench.flow_of(s, 204), 2);
      bench.send(bench.flow_of(s, 204), 3);
    end
    bench.wait_sent();
    bench.cycles(150);
    for (int k = 1; k <= 88; k++)
      for (int s = 0; s < 8; s++)
        if (k <= model.pool_size[s] - 8) begin
          bench.send(bench.flow_of(s, 400 + k), 0);
          bench.send(bench.flow_of(s, 400 + k), 2);
        end
    bench.wait_sent();
    bench.cycles(100);
    bench.configure_slices(0, 4, 0, 16);
    for (int s = 0; s < 8; s++)
      for (int k = 1; k <= model.pool_size[s] - 8; k++) bench.send(bench.flow_of(s, 400 + k), 1);
    bench.drain();

    // cleared
    for (int s = 0; s < 8; s++) begin
      bench.send(bench.flow_of(s, 205), 0);
      bench.send(bench.flow_of(s, 205), 2);
      bench.send(bench.flow_of(s, 205), 3);
    end
    bench.drain();
    for (int s = 0; s < 8; s++) bench.clear_flow(bench.flow_of(s, 205), 500);
    bench.drain();

    for (int s = 0; s < 8; s++) begin
      bench.expect_count($sformatf("slice %0d pool dry spills", s),
                         bench.spills_of(bench.flow_of(s, 300 + model.pool_size[s]), POOL_DRY) +
                         bench.spills_of(bench.flow_of(s, 301 + model.pool_size[s]), POOL_DRY), 2);
      bench.expect_count($sformatf("slice %0d duplicate spills", s), bench.spills_of(bench.flow_of(s, 200), DUPLICATE), 2);
      bench.expect_count($sformatf("slice %0d beyond spills", s), bench.spills_of(bench.flow_of(s, 201), BEYOND_WINDOW), 2);
      bench.expect_count($sformatf("slice %0d stale spills", s), bench.spills_of(bench.flow_of(s, 202), STALE), 2);
      bench.expect_count($sformatf("slice %0d timeout spills", s), bench.spills_of(bench.flow_of(s, 203), TIMEOUT), 2);
      bench.expect_count($sformatf("slice %0d low water spills", s), bench.spills_of(bench.flow_of(s, 204), LOW_WATER), 2);
      bench.expect_count($sformatf("slice %0d cleared spills", s), bench.spills_of(bench.flow_of(s, 205), CLEARED), 2);
    end
    bench.check_counters(1);
  endtask

  // CONFIGURATION WRITES
  // Distinct values go to every configuration register of every slice while a flow that was cleared holds
  // two PSNs. Each write is one transfer to the core, and none may repeat the clear.
  task automatic config_after_clear();
    bit [31:0] value;
    for (int s = 0; s < 8; s++) begin
      int flow = bench.flow_of(s, 210);
      bench.clear_flow(flow, 6000);
      bench.send(flow, 6000);
      bench.send(flow, 6002);
      bench.send(flow, 6003);
    end
    bench.drain();
    for (int round = 0; round < 4; round++)
      for (int s = 0; s < 8; s++) begin
        int written[4];
        written[0] = 'h3000 + 16 * round + s;
        written[1] = 12 + round % 4;
        written[2] = 1 + s % 4 + round;
        written[3] = 20 + 8 * round + s;
        model.set_timer(s, written[0], written[1], written[2], written[3]);
        for (int i = 0; i < 4; i++) begin
          bench.ring_write(s + 1, TICK_CYCLES + i, written[i]);
          bench.wait_status_clear(s + 1, 1);
        end
        model.config_done(s);
        for (int i = 0; i < 4; i++) begin
          bench.ring_read(s + 1, TICK_CYCLES + i, value);
          if (value != written[i])
            fail($sformatf("slice %0d register %0h reads %0h, %0h was written", s, TICK_CYCLES + i, value, written[i]));
        end
      end
    bench.configure_slices(0, 4, 0, 16);
    for (int s = 0; s < 8; s++) bench.send(bench.flow_of(s, 210), 6001);
    bench.drain();
    for (int s = 0; s < 8; s++) begin
      bench.expect_count($sformatf("slice %0d configuration after a clear: releases", s),
                         bench.releases_of(bench.flow_of(s, 210)), 4);
      bench.expect_count($sformatf("slice %0d configuration after a clear: cleared spills", s),
                         bench.spills_of(bench.flow_of(s, 210), CLEARED), 0);
    end
  endtask

  // ECC
  task automatic test_ecc();
    start_run();
    bench.configure_slices(0, 4, 0, 16);
    spill_every_reason();
    config_after_clear();
    for (int slice = 0; slice < 8; slice++) begin
      int flow = bench.flow_of(slice, 70);
      int other = bench.flow_of(slice, 71);
      bench.send(flow, 0);
      bench.send(other, 0);
      bench.wait_sent();
      // one bit: the next held descriptor of the slice, not the in-order one before it
      bench.inject_ecc(slice, 1);
      bench.send(other, 1);
      bench.send(flow, 5);
      bench.send(flow, 2);
      bench.send(flow, 3);
      bench.send(flow, 4);
      bench.send(flow, 1);
      bench.drain();
      // two bits: released with rel_error
      bench.inject_ecc(slice, 2);
      bench.send(flow, 8);
      bench.send(flow, 7);
      bench.send(flow, 6);
      bench.drain();
      // two bits: spilled with the error bit
      bench.inject_ecc(slice, 2);
      bench.send(flow, 11);
      bench.send(flow, 10);
      bench.drain();
      bench.clear_flow(flow, 100);
      bench.send(flow, 100);
      bench.drain();
      bench.expect_count($sformatf("ECC slice %0d releases", slice), bench.releases_of(flow), 10);
      bench.expect_count($sformatf("ECC slice %0d cleared spills", slice), bench.spills_of(flow, CLEARED), 2);
    end
    bench.check_counters();
  endtask

  // CORE RESET
  task automatic core_reset(real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic ring_reset(real length_ns);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  task automatic check_enable_cleared();
    bit [31:0] value;
    bench.ring_read(0, SPILL_ENABLE, value);
    if (value != 0) fail($sformatf("SPILL_ENABLE reads %0d after a reset", value));
    bench.ring_read(0, TOP_STATUS, value);
    if (value[2]) fail("STATUS shows the spill ring enabled in the core after a reset");
  endtask

  // The spill ring is held off until the host enables it again, then starts at index 0.
  task automatic spills_wait_for_enable(int flow_base);
    longint written = bench.records_written;
    for (int i = 0; i < 6; i++) bench.send(bench.flow_of(i, flow_base), 0);
    for (int i = 0; i < 6; i++) bench.send(bench.flow_of(i, flow_base), 0);
    bench.wait_sent();
    bench.cycles(300);
    if (bench.records_written != written) fail("spill records written before SPILL_ENABLE was written again");
    check_enable_cleared();
    bench.enable_spill_ring(64'h0000_0000_0001_0000, 8);
    bench.drain();
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    start_run();
    bench.enable_spill_ring(64'h0000_0000_0001_0000, 8, 32);

    // mid-traffic, ring reads carry on during the reset, and sack_ready changes throughout
    sack_ready_percent = 50;
    start_stream(48, 16, 12);
    for (int i = 0; i < 800; i++) begin
      @(posedge clk);
      if (rng.below(100) < 4) send_late_copy();
    end
    fork
      core_reset(200.0);
      begin
        #(40.0);
        bench.ring_read(1, SLICE_STATUS, value);
        if (!value[2]) fail("slice STATUS does not show the core in reset");
        bench.ring_read(0, ID, value);
      end
    join
    // the stream keeps offering from the first cycle after the reset
    bench.wait_ready(600);
    bench.ring_read(1, SLICE_STATUS, value);
    if (value[2]) fail("slice STATUS shows the core in reset after it ended");
    check_enable_cleared();
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (rng.below(100) < 4) send_late_copy();
    end
    stop_stream();
    sack_ready_percent = 100;
    spills_wait_for_enable(300);
    bench.check_counters();

    // reset with a burst in its address, data and response phases
    for (int phase = 0; phase < 3; phase++) begin
      awready_percent = phase == 0 ? 0 : 100;
      wready_percent = phase == 1 ? 0 : 100;
      b_delay_max = phase == 2 ? 2000 : 2;
      for (int i = 0; i < 20; i++) bench.send(bench.flow_of(i % 8, 310 + phase), 0);
      bench.wait_sent();
      bench.cycles(120);
      core_reset(RESET_NS + 12.0);
      awready_percent = 100;
      wready_percent = 100;
      b_delay_max = 2;
      bench.wait_ready(600);
      spills_wait_for_enable(320 + phase);
      bench.check_counters();
    end

    // an arrival in the first cycle after the reset ends
    bench.send(bench.flow_of(3, 330), 7);
    core_reset(RESET_NS);
    bench.wait_sent();
    bench.drain();
    bench.expect_count("arrival offered in the first cycle after reset: releases", bench.releases_of(bench.flow_of(3, 330)), 1);
    bench.check_counters();

    reset_with_full_buffers();

    tick_phase_after_reset();
  endtask

  // A core reset while the release link and the SACK port are held off, so the top's release buffers and its
  // SACK buffers and stages are full. Nothing from before the reset may leave after it, and every credit is
  // back: each slice then releases at full rate and, in rev B, keeps 14 SACK records across a stall.
  task automatic reset_with_full_buffers();
    longint dropped[2][8];
    longint merged[2][8];
    rel_hold = 1;
    sack_hold = 1;
    for (int k = 0; k < 10; k++)
      for (int s = 0; s < 8; s++) begin
        int flow = bench.flow_of(s, 340 + k);
        bench.send(flow, 0);
        if (k >= 8)
          for (int psn = 2; psn < 12; psn++) bench.send(flow, psn);
      end
    bench.wait_sent();
    bench.cycles(100);
    core_reset(RESET_NS);
    rel_hold = 0;
    sack_hold = 0;
    bench.wait_ready(600);
    spills_wait_for_enable(350);
    for (int s = 0; s < 8; s++) begin
      int flow = bench.flow_of(s, 360);
      for (int psn = 0; psn < 40; psn++) bench.send(flow, psn);
    end
    bench.drain();
    for (int s = 0; s < 8; s++)
      bench.expect_count("releases after a reset with full buffers", bench.releases_of(bench.flow_of(s, 360)), 40);
    if (bench.rev_b) begin
      for (int k = 0; k < 2; k++)
        for (int s = 0; s < 8; s++) bench.send(bench.flow_of(s, 361 + k), 0);
      bench.wait_sent();
      sack_counters(dropped[0], merged[0]);
      sack_hold = 1;
      for (int psn = 2; psn <= 15; psn++)
        for (int k = 0; k < 2; k++)
          for (int s = 0; s < 8; s++) bench.send(bench.flow_of(s, 361 + k), psn);
      bench.wait_sent();
      bench.cycles(100);
      sack_counters(dropped[1], merged[1]);
      sack_hold = 0;
      for (int s = 0; s < 8; s++)
        if (28 - (dropped[1][s] - dropped[0][s]) < 14)
          fail($sformatf("slice %0d after a reset with full buffers: %0d of 28 held arrivals kept their record across a stall, at least 14 expected",
                         s, 28 - (dropped[1][s] - dropped[0][s])));
      for (int k = 0; k < 2; k++)
        for (int s = 0; s < 8; s++) bench.send(bench.flow_of(s, 361 + k), 1);
      bench.drain();
    end
    bench.check_counters();
  endtask

  // The wheel counts core cycles from the first one after a core reset. Probes are held one a cycle
  // around the first tick: those held before it expire on it, the rest one period later.
  task automatic tick_phase_after_reset();
    int ticks = 400;
    int probes = 24;
    int flows[$];
    bench.configure_slices(ticks, 1, 0, 16);
    core_reset(RESET_NS);
    fork
      bench.enable_spill_ring(64'h0000_0000_0001_0000, 8, 16);
    join_none
    bench.wait_ready(600);
    accept_log = 1;
    for (int i = 0; i < probes; i++) begin
      flows.push_back(bench.flow_of(i % 8, 420 + i / 8));
      bench.send(flows[i], 0);
    end
    while (cycle - core_rise_cycle + 1 < ticks - 14) @(posedge clk);
    foreach (flows[i]) bench.send(flows[i], 2);
    bench.wait_sent();
    while (cycle - core_rise_cycle + 1 < 3 * ticks + 300) @(posedge clk);
    // The bucket advances on edge ticks + 6, and a probe accepted on edge e is in S4 on edge e + 4, so the
    // probe accepted on edge ticks + 1 meets the advance and may expire on either tick.
    foreach (flows[i]) begin
      longint held = accept_edge[{flows[i][11:0], 24'd2}];
      longint key = flows[i] * 8 + TIMEOUT;
      longint seen = bench.spill_cycle.exists(key) ? bench.spill_cycle[key] - core_rise_cycle + 1 : 0;
      bit early = seen != 0 && seen < ticks + 6 + ticks / 2;
      if (seen == 0 || seen > held + ticks + 150)
        fail($sformatf("tick phase: probe held on edge %0d after the core reset, TICK_CYCLES %0d, TIMEOUT_TICKS 1, has no timeout spill by edge %0d",
                       held, ticks, held + ticks + 150));
      else if (held <= ticks && !early)
        fail($sformatf("tick phase: probe held on edge %0d expired on the second tick, the first is on edge %0d", held, ticks + 6));
      else if (held >= ticks + 2 && early)
        fail($sformatf("tick phase: probe held on edge %0d expired on the first tick, which is on edge %0d", held, ticks + 6));
    end
    accept_log = 0;
    bench.drain();
  endtask

  // RING RESET
  task automatic check_ring_defaults();
    bit [31:0] value;
    int expected[5] = '{'h2000, 4, 4, 16, 0};
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 5; i++) begin
        int address = i == 4 ? CLEAR_PSN : TICK_CYCLES + i;
        bench.ring_read(s + 1, address, value);
        if (value != expected[i]) fail($sformatf("slice %0d register %0h reads %0h after a ring reset", s, address, value));
      end
    bench.ring_read(0, SPILL_SIZE_LOG2, value);
    if (value != 4) fail($sformatf("SPILL_SIZE_LOG2 reads %0d after a ring reset", value));
    bench.ring_read(0, FLUSH_CYCLES, value);
    if (value != 64) fail($sformatf("FLUSH_CYCLES reads %0d after a ring reset", value));
    bench.ring_read(0, SPILL_BASE_LO, value);
    if (value != 0) fail($sformatf("SPILL_BASE_LO reads %0h after a ring reset", value));
    bench.ring_read(1, ARRIVALS, value);
    if (value != 0) fail($sformatf("counter copy reads %0d after a ring reset", value));
  endtask

  task automatic test_ring_reset();
    int tags[6];
    bit [31:0] value;
    bit dropped;
    int cleared[8];
    int injected[8];
    start_run();
    bench.configure_slices('h3000, 5, 3, 20);

    // The last transfer to each core before the ring reset carries a command: a clear on even slices,
    // an injection on odd ones. Neither may act again when the ring reset ends.
    for (int s = 0; s < 8; s++) begin
      cleared[s] = bench.flow_of(s, 450);
      injected[s] = bench.flow_of(s, 451);
      stream_next_psn[cleared[s]] = 0;
      stream_next_psn[injected[s]] = 0;
      bench.send(injected[s], 0);
    end
    bench.drain();
    for (int s = 0; s < 8; s++)
      if (s % 2 == 0) begin
        bench.clear_flow(cleared[s], 5000);
        for (int psn = 5000; psn < 5004; psn++) bench.send(cleared[s], psn);
      end else begin
        bench.inject_ecc(s, 2);
        bench.send(injected[s], 2);
        bench.send(injected[s], 1);
      end
    bench.drain();
    sack_ready_percent = 80;
    start_stream(48, 16, 12);
    bench.cycles(300);
    bench.slices_write(SLICE_SNAPSHOT, 1);

    // words in flight are dropped, the first word after the reset is served
    for (int i = 0; i < 4; i++) bench.ring_issue(0, 2 * i + 1, ID, 0, tags[i]);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_rst_n = 0;
    #(60.0);
    bench.ring_issue(0, 0, ID, 0, tags[4]);
    bench.ring_issue(0, 8, ID, 0, tags[5]);
    ring_rst_n = 1;
    for (int i = 0; i < 4; i++) bench.ring_collect(tags[i], value, dropped);
    bench.ring_collect(tags[4], value, dropped);
    if (dropped || value[31:8] != 'h52_4202) fail($sformatf("first ring read after the reset returned %08h", value));
    bench.ring_collect(tags[5], value, dropped);
    if (dropped || value[31:8] != 'h52_4201) fail($sformatf("second ring read after the reset returned %08h", value));

    // core traffic goes on
    for (int i = 0; i < 600; i++) begin
      @(posedge clk);
      if (rng.below(100) < 2) send_late_copy();
    end
    check_ring_defaults();
    check_enable_cleared();
    stop_stream();
    sack_ready_percent = 100;
    spills_wait_for_enable(340);
    for (int s = 0; s < 8; s++)
      if (s % 2 == 0) bench.send(cleared[s], 5004);
      else begin
        bench.send(injected[s], 4);
        bench.send(injected[s], 3);
      end
    bench.drain();
    for (int s = 0; s < 8; s++)
      if (s % 2 == 0) bench.expect_count("clear before a ring reset: releases", bench.releases_of(cleared[s]), 5);
      else bench.expect_count("injection before a ring reset: releases", bench.releases_of(injected[s]), 5);
    slow_core_clears();
    bench.check_counters();
  endtask

  // The configuration image stays as sent until the core has loaded it. With clk at 2.1 ns the core loads
  // it after the next ring_clk edge, so a clear of one flow in every slice and a plain write after it are
  // sent at that ratio of the clocks.
  task automatic slow_core_clears();
    int flows[8];
    int tags[8];
    bit [31:0] echo;
    bit lost;
    real nominal_ns = period_ns;
    period_ns = 2.1;
    bench.cycles(4);
    for (int s = 0; s < 8; s++) begin
      int local_flow = 452;
      while (stream_next_psn.exists(bench.flow_of(s, local_flow))) local_flow++;
      flows[s] = bench.flow_of(s, local_flow);
      bench.send(flows[s], 0);
      bench.send(flows[s], 2);
      bench.send(flows[s], 3);
    end
    bench.drain();
    bench.slices_write(CLEAR_PSN, 700);
    for (int s = 0; s < 8; s++) bench.wait_status_clear(s + 1, 1);
    for (int s = 0; s < 8; s++) begin
      model.clear(flows[s], 700);
      bench.ring_issue(1, s + 1, CLEAR_FLOW, flows[s] >> 3, tags[s]);
    end
    for (int s = 0; s < 8; s++) bench.ring_collect(tags[s], echo, lost);
    for (int s = 0; s < 8; s++) bench.wait_status_clear(s + 1, 1);
    bench.cycles(60);
    for (int s = 0; s < 8; s++) bench.send(flows[s], 702);
    bench.wait_sent();
    // A write that carries no command must not repeat the clear.
    bench.slices_write(EVICT_WAIT, 16);
    for (int s = 0; s < 8; s++) bench.wait_status_clear(s + 1, 1);
    bench.cycles(60);
    for (int s = 0; s < 8; s++) begin
      bench.send(flows[s], 700);
      bench.send(flows[s], 701);
    end
    bench.drain();
    period_ns = nominal_ns;
    bench.cycles(4);
    for (int s = 0; s < 8; s++) begin
      bench.expect_count("clear with a slow core clock: cleared spills", bench.spills_of(flows[s], CLEARED), 2);
      bench.expect_count("clear with a slow core clock: releases", bench.releases_of(flows[s]), 4);
    end
  endtask

  // The ring is programmed but never enabled, FLUSH_CYCLES 0, and six stale spill records wait in the block.
  // A write of 1 to SPILL_ENABLE goes onto ring_in after a ring_clk edge and the ring reset starts 100 ps
  // later, so the word reaches the first edge of the reset. It must be dropped, and no record may be
  // written until the host enables the ring after the reset.
  task automatic test_ring_reset_word();
    longint base = 64'h0000_0000_0002_0000;
    int size_log2 = 6;
    int tags[4];
    int tag;
    bit [31:0] echo;
    bit dropped;
    int stale = 0;
    longint bursts;
    start_run(0, 0);
    bursts = bursts_started;
    bench.host_base = base;
    bench.host_size_log2 = size_log2;
    for (longint i = 0; i < bench.host_size(); i++) bench.memory[base + 16 * i] = {1'b1, 127'b0};
    bench.ring_issue(1, 0, SPILL_BASE_LO, base[31:0], tags[0]);
    bench.ring_issue(1, 0, SPILL_BASE_HI, base[63:32], tags[1]);
    bench.ring_issue(1, 0, SPILL_SIZE_LOG2, size_log2, tags[2]);
    bench.ring_issue(1, 0, FLUSH_CYCLES, 0, tags[3]);
    for (int i = 0; i < 4; i++) bench.ring_collect(tags[i], echo, dropped);
    for (int s = 0; s < 6; s++) begin
      bench.send(bench.flow_of(s, 95), 0);
      bench.send(bench.flow_of(s, 95), 0);
    end
    bench.wait_sent();
    bench.cycles(200);
    if (bursts_started != bursts) fail("ring reset word: bursts started before SPILL_ENABLE was written");

    // the word on ring_in as the ring reset starts
    bench.ring_issue(1, 0, SPILL_ENABLE, 1, tag);
    wait (ring_in_valid === 1'b1);
    #(0.1);
    ring_rst_n = 0;
    #(RESET_NS);
    ring_rst_n = 1;
    bench.ring_collect(tag, echo, dropped);
    bench.cycles(300);
    check_enable_cleared();
    if (bursts_started != bursts || bench.records_written != 0)
      fail($sformatf("ring reset word: %0d bursts and %0d spill records written after a SPILL_ENABLE write that reached the first ring_clk edge of a ring reset",
                     bursts_started - bursts, bench.records_written));

    bench.enable_spill_ring(base, size_log2, 0);
    bench.drain();
    for (int s = 0; s < 6; s++) stale += bench.spills_of(bench.flow_of(s, 95), STALE);
    bench.expect_count("ring reset word: stale spills read after the enable", stale, 6);
    bench.check_counters();
  endtask

  // RESETS AT MINIMUM LENGTH ACROSS THE HANDSHAKES
  int sweep_flow = 0;

  task automatic sweep_reset(int kind);
    if (kind == 0) rst_n = 0;
    if (kind == 1) ring_rst_n = 0;
    if (kind == 2) begin
      rst_n = 0;
      ring_rst_n = 0;
    end
    #(RESET_NS);
    rst_n = 1;
    ring_rst_n = 1;
  endtask

  // Only slice 0 carries traffic in the sweep.
  task automatic reconfigure_after(int kind, int ticks, bit snapshot);
    if (kind != 1) bench.wait_ready(600);
    if (snapshot) return;
    if (kind != 0) begin
      int tags[3];
      bit [31:0] echo;
      bit dropped;
      bench.ring_issue(1, 1, TIMEOUT_TICKS, 1, tags[0]);
      bench.ring_issue(1, 1, LOW_WATER_REG, 0, tags[1]);
      bench.ring_issue(1, 1, TICK_CYCLES, ticks, tags[2]);
      for (int i = 0; i < 3; i++) bench.ring_collect(tags[i], echo, dropped);
      bench.wait_status_clear(1, 1);
    end
    bench.enable_spill_ring(64'h0000_0000_0001_0000, 6, 8);
  endtask

  task automatic check_slice0_counters();
    bit [31:0] value;
    bench.ring_write(1, SLICE_SNAPSHOT, 1);
    bench.wait_status_clear(1, 2);
    bench.ring_read(1, ARRIVALS, value);
    if (value != model.arrivals[0]) fail($sformatf("slice 0 ARRIVALS reads %0d, expected %0d", value, model.arrivals[0]));
    bench.ring_read(1, RELEASES, value);
    if (value != model.releases[0]) fail($sformatf("slice 0 RELEASES reads %0d, expected %0d", value, model.releases[0]));
  endtask

  task automatic timer_behaviour(int ticks);
    int flow = bench.flow_of(0, 1 + (sweep_flow++ % 500));
    model.set_timer(0, ticks, 1, 0, 16);
    for (int s = 1; s < 8; s++) model.set_timer(s, 0, 1, 0, 16);
    model.config_done(0);
    model.grace_until[0] = 0;
    bench.send(flow, 0);
    bench.send(flow, 2);
    bench.wait_sent();
    bench.cycles(120);
    bench.send(flow, 1);
    bench.drain();
    bench.expect_count($sformatf("timer behaviour with TICK_CYCLES %0d", ticks), bench.spills_of(flow, TIMEOUT),
                 (ticks != 0 && ticks < 60) ? 1 : 0);
  endtask

  // STATUS of slice 0 is read in every ring cycle behind one SNAPSHOT, or behind two with a read
  // between them. The second is written while the first is in progress, so it is followed by one more
  // snapshot and STATUS[1] stays set for a second handshake.
  task automatic snapshot_busy(bit twice, output int busy);
    int tags[$];
    int tag;
    bit [31:0] value;
    bit dropped;
    busy = 0;
    bench.ring_issue(1, 1, SLICE_SNAPSHOT, 1, tag);
    tags.push_back(tag);
    bench.ring_issue(twice, 1, twice ? SLICE_SNAPSHOT : SLICE_STATUS, twice, tag);
    tags.push_back(tag);
    for (int i = 0; i < 40; i++) begin
      bench.ring_issue(0, 1, SLICE_STATUS, 0, tag);
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      bench.ring_collect(tags[i], value, dropped);
      if (i >= 2 && value[1]) busy++;
    end
    if (busy == 0 || busy >= 40) fail($sformatf("STATUS[1] set in %0d of 40 reads after a SNAPSHOT", busy));
  endtask

  task automatic snapshot_twice();
    int single;
    int double;
    snapshot_busy(0, single);
    snapshot_busy(1, double);
    if (double < single + 3)
      fail($sformatf("STATUS[1] set for %0d ring cycles after a SNAPSHOT written during another, %0d after one alone",
                     double, single));
    check_slice0_counters();
  endtask

  task automatic test_reset_sweep(bit snapshot);
    int points = 32;
    real step_ns = 1.1;
    bit [31:0] value;
    int ticks = 0;
    void'($value$plusargs("points=%d", points));
    start_run(1);
    model.strict_timing = 1;
    bench.quiet_cycles = 60;
    bench.configure_slices(0, 1, 0, 16);
    bench.enable_spill_ring(64'h0000_0000_0001_0000, 6, 8);

    // an even number of writes, then a core reset alone
    if (!snapshot) begin
      bench.ring_write(1, TICK_CYCLES, 24);
      bench.ring_write(1, TICK_CYCLES, 0);
      bench.ring_write(1, TICK_CYCLES, 24);
      bench.ring_write(1, TICK_CYCLES, 0);
      bench.ring_write(1, TICK_CYCLES, 24);
      bench.wait_status_clear(1, 1);
      sweep_reset(0);
      reconfigure_after(0, 24, 0);
      bench.ring_read(1, TICK_CYCLES, value);
      if (value != 24) fail($sformatf("TICK_CYCLES reads %0d after a core reset", value));
      timer_behaviour(value);
      ticks = value;
    end

    for (int k = 0; k < 3 * points; k++) begin
      int kind = k % 3;
      real delay = (k / 3) * step_ns + 0.25;
      int written = (k % 2) ? 24 : 0;
      int tag;
      bit dropped;
      @(posedge ring_clk);
      bench.ring_issue(1, 1, snapshot ? SLICE_SNAPSHOT : TICK_CYCLES, snapshot ? 1 : written, tag);
      @(posedge ring_clk);
      #(delay);
      sweep_reset(kind);
      bench.ring_collect(tag, value, dropped);
      // the access in the first cycle after a ring reset is the ring_reset run's case
      if (kind != 0) repeat (16) @(posedge ring_clk);
      if (kind != 0) begin
        bench.ring_read(1, TICK_CYCLES, value);
        if (value != 'h2000) fail($sformatf("TICK_CYCLES reads %0h after a ring reset", value));
      end
      reconfigure_after(kind, kind == 0 ? written : 0, snapshot);
      if (!snapshot) begin
        bench.ring_read(1, TICK_CYCLES, value);
        if (kind == 0 && value != written)
          fail($sformatf("TICK_CYCLES reads %0d after a core reset, %0d was written", value, written));
        timer_behaviour(value);
      end else begin
        bench.wait_status_clear(1, 2);
        if (kind != 0) begin
          bench.ring_read(1, ARRIVALS, value);
          if (value != 0) fail($sformatf("counter copy reads %0d after a ring reset", value));
        end
        for (int i = 0; i < 3; i++) bench.send(bench.flow_of(0, 1 + (sweep_flow++ % 500)), i);
        bench.drain();
        check_slice0_counters();
      end
    end
    if (snapshot) snapshot_twice();
    bench.check_counters();
  endtask

  // SPILL RING
  task automatic stale_spills(int count, int local_flow);
    int flow = bench.flow_of(local_flow % 8, local_flow);
    bench.send(flow, 1000);
    for (int i = 0; i < count; i++) bench.send(flow, 999 - i);
  endtask

  // Both halves hold spill records while the AXI4 port is stalled. The first half's 28 records fill the
  // store and the two beats of the W port register (20 records) and leave 8 behind, the other half's 12
  // follow. When the port resumes the root alternates between the halves, so the first record of the
  // second half is at most the 22nd.
  task automatic case_root_alternation(int first_slice, int second_slice, int local_flow);
    int first = bench.flow_of(first_slice, local_flow);
    int second = bench.flow_of(second_slice, local_flow + 1);
    int position = 0;
    bench.enable_spill_ring(64'h0000_0000_0003_0000, 8, 8);
    awready_percent = 0;
    spill_order.delete();
    spill_order_log = 1;
    bench.send(first, 1000);
    for (int i = 0; i < 28; i++) bench.send(first, 999 - i);
    bench.cycles(60);
    bench.send(second, 1000);
    for (int i = 0; i < 12; i++) bench.send(second, 999 - i);
    bench.wait_sent();
    bench.cycles(100);
    awready_percent = 100;
    bench.drain();
    spill_order_log = 0;
    bench.expect_count("root alternation: records seen", spill_order.size(), 40);
    foreach (spill_order[i])
      if (position == 0 && spill_order[i] == second) position = i + 1;
    if (position == 0 || position > 22)
      fail($sformatf("root alternation: the first record from slice %0d is record %0d after a stall, slice %0d filled the store",
                     second_slice, position, first_slice));
  endtask

  // A detached segment goes back to the pool only after its spill reads (Job order). Flow `early` takes
  // the lowest free segment of a pool with no segment attached, and three other flows the next ones,
  // each holding 15 slots. With the AXI4 port stalled the three are cleared first: their 45 spill records
  // fill the slice's 4 spill credits and the half's store, so the 15 reads of the last clear, of `early`,
  // cannot issue. Four new flows then take segments and hold 15 slots each. The pool chose the first of
  // them before the clears, and each later one is the lowest free segment, so were the segment of `early`
  // freed before its reads, a new flow would write the words that its cleared records are read from.
  task automatic case_free_after_spill_reads(int slice, int local_flow);
    int early = bench.flow_of(slice, local_flow);
    int blockers[3];
    int fresh[4];
    foreach (blockers[i]) blockers[i] = bench.flow_of(slice, local_flow + 1 + i);
    foreach (fresh[i]) fresh[i] = bench.flow_of(slice, local_flow + 4 + i);
    bench.send(early, 0);
    for (int psn = 2; psn <= 16; psn++) bench.send(early, psn);
    foreach (blockers[i]) begin
      bench.send(blockers[i], 0);
      for (int psn = 2; psn <= 16; psn++) bench.send(blockers[i], psn);
    end
    bench.wait_sent();
    bench.cycles(60);
    awready_percent = 0;
    foreach (blockers[i]) bench.clear_flow(blockers[i], 100);
    bench.clear_flow(early, 100);
    foreach (fresh[i]) begin
      bench.send(fresh[i], 0);
      for (int psn = 2; psn <= 16; psn++) bench.send(fresh[i], psn);
    end
    bench.wait_sent();
    bench.cycles(100);
    awready_percent = 100;
    foreach (fresh[i]) bench.send(fresh[i], 1);
    bench.drain();
    bench.expect_count("free after spill reads: cleared spills", bench.spills_of(early, CLEARED), 15);
    foreach (blockers[i])
      bench.expect_count("free after spill reads: cleared spills of a blocker", bench.spills_of(blockers[i], CLEARED), 15);
    foreach (fresh[i])
      bench.expect_count("free after spill reads: releases of a new flow", bench.releases_of(fresh[i]), 17);
  endtask

  task automatic test_spill_ring();
    bit [31:0] value;
    longint start;
    start_run();
    bench.configure_slices(0, 4, 0, 16);

    // wrap and phase
    bench.enable_spill_ring(64'h0000_0012_3456_7800, 4, 8);
    for (int i = 0; i < 10; i++) stale_spills(10, 20 + i);
    bench.drain();
    if (bench.producer_expected != 100) fail($sformatf("%0d of 100 spill records written", bench.producer_expected));

    // a full ring holds spills until the consumer moves
    bench.host_auto = 0;
    bench.cycles(100);
    if (bench.consumer_issued != bench.host_consumer) begin
      bench.consumer_issued = bench.host_consumer;
      bench.ring_write(0, SPILL_CONSUMER, bench.consumer_issued[20:0]);
    end
    bench.cycles(100);
    stale_spills(40, 40);
    bench.cycles(600);
    if (bench.producer_expected != bench.consumer_issued + 16)
      fail($sformatf("full ring: producer %0d, consumer %0d", bench.producer_expected, bench.consumer_issued));
    bench.host_auto = 1;
    bench.drain();
    if (bench.producer_expected != 140) fail($sformatf("%0d of 140 spill records written", bench.producer_expected));

    // one record waits at most FLUSH_CYCLES
    start = cycle;
    bench.send(bench.flow_of(1, 50), 5);
    bench.send(bench.flow_of(1, 50), 4);
    bench.drain();
    if (bench.flow_spills.exists(bench.flow_of(1, 50) * 8 + STALE) == 0) fail("flushed record not seen");

    // sixteen waiting records start a burst without the flush wait, from a 256-byte boundary
    if (bench.producer_expected % 16 != 0) begin
      stale_spills(16 - bench.producer_expected % 16, 52);
      bench.drain();
    end
    bench.ring_write(0, FLUSH_CYCLES, 255);
    start = cycle;
    stale_spills(16, 51);
    bench.wait_sent();
    while (bench.spills_of(bench.flow_of(51 % 8, 51), STALE) < 16 && cycle - start < 250) @(posedge clk);
    if (bench.spills_of(bench.flow_of(51 % 8, 51), STALE) < 16) fail("sixteen waiting records did not start a burst");
    bench.drain();

    // ring size below the range acts as 16 records
    bench.enable_spill_ring(64'h0000_0000_0000_2000, 2, 8);
    bench.host_size_log2 = 4;
    for (int i = 0; i < 16; i++) bench.memory[bench.host_base + 16 * i] = {1'b1, 127'b0};
    stale_spills(40, 60);
    bench.drain();
    bench.ring_write(0, SPILL_SIZE_LOG2, 25);
    bench.ring_read(0, SPILL_SIZE_LOG2, value);

    // the root alternates between the halves, whichever filled the store
    case_root_alternation(1, 6, 88);
    case_root_alternation(5, 2, 90);

    // a detached segment waits for its spill reads
    case_free_after_spill_reads(2, 100);

    // either reset clears the enable, the host enables again and records start at index 0
    ring_reset(RESET_NS);
    bench.cycles(40);
    spills_wait_for_enable(70);
    core_reset(RESET_NS);
    bench.wait_ready(600);
    spills_wait_for_enable(80);
    bench.ring_read(0, SPILL_PRODUCER, value);
    bench.check_counters();
  endtask

  // RANDOM MIX
  task automatic test_random();
    int ticks_choice[4] = '{0, 64, 96, 128};
    int flows[$];
    bit [23:0] next_psn[int];
    int quiet[int];
    start_run();
    model.strict_timing = 1;
    bench.configure_slices(ticks_choice[rng.below(4)], 2 + rng.below(2), rng.below(3) * 2, 4 + rng.below(40));
    bench.enable_spill_ring(64'h0000_0000_0004_0000, 4 + rng.below(4), 4 + rng.below(40));
    rel_ready_percent = 80 + rng.below(21);
    sack_ready_percent = 60 + sack_rng.below(41);
    awready_percent = 50 + rng.below(51);
    wready_percent = 50 + rng.below(51);
    b_delay_max = rng.below(40);
    for (int i = 0; i < 32; i++) begin
      int flow = bench.flow_of(i % 8, 500 + i);
      flows.push_back(flow);
      next_psn[flow] = rng.next();
      bench.send(flow, next_psn[flow]);
      next_psn[flow]++;
    end
    for (int step = 0; step < 16000; step++) begin
      int flow = flows[rng.below(flows.size())];
      int roll = rng.below(1000);
      @(posedge clk);
      if (bench.arrival_queue.size() > 6) continue;
      if (quiet.exists(flow)) begin
        if (--quiet[flow] == 0) quiet.delete(flow);
        continue;
      end
      if (roll < 30) next_psn[flow]++;
      else if (roll < 50) bench.send(flow, next_psn[flow] - 1 - rng.below(20));
      else if (roll < 55) bench.send(flow, next_psn[flow] - 5000);
      else if (roll < 58) next_psn[flow] += 20 + rng.below(40);
      else if (roll < 160) begin
        bench.send(flow, next_psn[flow] + 1);
        bench.send(flow, next_psn[flow]);
        next_psn[flow] += 2;
      end else if (roll < 190) begin
        bench.send(flow, next_psn[flow] + 2);
        bench.send(flow, next_psn[flow]);
        bench.send(flow, next_psn[flow] + 1);
        next_psn[flow] += 3;
      end else if (roll < 192 && step % 500 == 0) begin
        quiet[flow] = 600;
        fork
          begin
            bench.cycles(100);
            bench.clear_flow(flow, next_psn[flow] + 1000);
            next_psn[flow] += 1000;
          end
        join_none
      end else begin
        bench.send(flow, next_psn[flow]);
        next_psn[flow]++;
      end
    end
    bench.wait_sent();
    rel_ready_percent = 100;
    rel_stall_percent = 0;
    sack_ready_percent = 100;
    awready_percent = 100;
    wready_percent = 100;
    bench.cycles(400);
    bench.drain();
    bench.check_counters();
  endtask

  // SACK HELPERS
  task automatic sack_counters(output longint dropped[8], output longint merged[8]);
    int tags[16];
    bit [31:0] value;
    bit lost;
    bench.slices_write(SLICE_SNAPSHOT, 1);
    for (int s = 0; s < 8; s++) bench.wait_status_clear(s + 1, 2);
    for (int s = 0; s < 8; s++) begin
      bench.ring_issue(0, s + 1, SACK_DROPPED, 0, tags[2 * s]);
      bench.ring_issue(0, s + 1, SACK_MERGED, 0, tags[2 * s + 1]);
    end
    for (int s = 0; s < 8; s++) begin
      bench.ring_collect(tags[2 * s], value, lost);
      dropped[s] = value;
      bench.ring_collect(tags[2 * s + 1], value, lost);
      merged[s] = value;
    end
  endtask

  // records of one flow logged in a window of cycles, and the state that the last one showed
  function automatic int sack_logged(int flow, longint from, longint to, output bit [39:0] last);
    int count = 0;
    last = 0;
    foreach (bench.sack_log[i])
      if (bench.sack_log[i].flow == flow && bench.sack_log[i].cycle >= from && bench.sack_log[i].cycle <= to) begin
        count++;
        last = bench.sack_log[i].state;
      end
    return count;
  endfunction

  function automatic longint sack_first(int flow, longint from);
    foreach (bench.sack_log[i])
      if (bench.sack_log[i].flow == flow && bench.sack_log[i].cycle >= from) return bench.sack_log[i].cycle;
    return -1;
  endfunction

  // head and bitmap of a flow that holds PSNs first to last_psn
  function automatic bit [39:0] shown_of(bit [23:0] head, int first, int last_psn);
    bit [15:0] map = 0;
    for (int psn = first; psn <= last_psn; psn++) map[psn - head] = 1;
    return {head, map};
  endfunction

  // The last record of the flow shows its state now.
  task automatic sack_expect_current(int flow, string what);
    bit [39:0] state;
    int pending = model.sack_pending(flow, state);
    if (pending != 0)
      fail($sformatf("%s: flow %0d has %0d states since its last SACK record, now %s", what, flow, pending,
                     model.shown_text(state)));
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // SACK, EVERY SEGMENT AT ONE TICK
  // Every segment of every slice is open at once. A stuck probe in each slice makes only tick records and
  // shows when each tick is served. The holds of the other 47 flows of each slice come one a cycle across
  // the first tick, so some allocate on the tick's own edge: those allocated up to that edge give an arrival
  // record and a tick record, the later ones the arrival record only. At the second tick all 384 segments
  // are open, and slice 0 takes a burst of holds while the others' marks are served.
  task automatic test_sack_tick_full();
    int ticks = SACK_TICK_MIN;
    int flows[$];
    int probes[8];
    longint first_tick;
    longint second_tick;
    longint two_last = -1;
    longint one_first = -1;
    longint dropped[3][8];
    longint merged[3][8];
    int burst = 0;
    start_run();
    if (!bench.rev_b) begin
      fail("sack_tick_full needs rev B");
      return;
    end
    bench.configure_slices(ticks, 15, 0, 16);
    core_reset(RESET_NS);
    bench.wait_ready(600);
    bench.enable_spill_ring(64'h0000_0000_0001_0000, 8, 16);
    bench.sack_logging = 1;
    accept_log = 1;
    // The wheel counts from the core reset, and the bucket advances on edge TICK_CYCLES + 6 after it.
    first_tick = core_rise_cycle + ticks + 5;
    second_tick = first_tick + ticks;

    for (int s = 0; s < 8; s++) begin
      probes[s] = bench.flow_of(s, 40);
      bench.send(probes[s], 0);
      bench.send(probes[s], 100);
    end
    for (int k = 0; k < 95; k++)
      for (int s = 0; s < 8; s++)
        if (k < model.pool_size[s] - 1) begin
          int flow = bench.flow_of(s, 41 + k);
          flows.push_back(flow);
          bench.send(flow, 0);
        end
    bench.wait_sent();
    sack_counters(dropped[0], merged[0]);
    wait_until(first_tick - flows.size() / 2 - 2);
    foreach (flows[i]) bench.send(flows[i], 2);
    bench.wait_sent();
    wait_until(first_tick + 2500);
    sack_counters(dropped[1], merged[1]);
    for (int s = 0; s < 8; s++)
      if (dropped[1][s] != dropped[0][s] || merged[1][s] != merged[0][s])
        fail($sformatf("slice %0d: SACK_DROPPED rose by %0d and SACK_MERGED by %0d across the first tick, 0 expected", s,
                       dropped[1][s] - dropped[0][s], merged[1][s] - merged[0][s]));

    // allocation around the first tick
    foreach (flows[i]) begin
      bit [39:0] state;
      int count = sack_logged(flows[i], first_tick - 600, first_tick + 2500, state);
      longint held = accept_edge[{flows[i][11:0], 24'd2}];
      if (count == 2 && held > two_last) two_last = held;
      else if (count == 1 && (one_first < 0 || held < one_first)) one_first = held;
      else if (count != 1 && count != 2)
        fail($sformatf("flow %0d held on edge %0d has %0d SACK records around the first tick, 1 or 2 expected",
                       flows[i], held, count));
    end
    note($sformatf("first tick: holds accepted up to edge %0d reported by it, from edge %0d not (tick on edge %0d)",
                   two_last, one_first, ticks + 6));
    if (two_last < 0 || one_first < 0) fail("the holds did not fall on both sides of the first tick");
    else if (two_last >= one_first)
      fail($sformatf("a segment held on edge %0d was reported by the first tick, one held on edge %0d was not",
                     two_last, one_first));
    else if (two_last < ticks - 6 || one_first > ticks + 10)
      fail($sformatf("the first tick marked segments held up to edge %0d, the tick is on edge %0d", two_last, ticks + 6));
    foreach (probes[s]) begin
      bit [39:0] state;
      int count = sack_logged(probes[s], first_tick - 600, first_tick + 2500, state);
      if (count != 1) fail($sformatf("stuck probe of slice %0d has %0d records at the first tick", s, count));
      else note($sformatf("slice %0d: first tick record of its probe at cycle %0d, %0d after the tick", s,
                          sack_first(probes[s], first_tick - 600), sack_first(probes[s], first_tick - 600) - first_tick));
    end

    // every segment open at the second tick, a burst of holds in slice 0 during its sweep
    wait_until(second_tick + 20);
    for (int psn = 3; psn <= 16; psn++)
      foreach (flows[i])
        if (flows[i] % 8 == 0) begin
          bench.send(flows[i], psn);
          burst++;
        end
    bench.wait_sent();
    wait_until(second_tick + 3000);
    begin
      int short_flows = 0;
      int short_first = -1;
      int fewest = 15;
      foreach (flows[i]) begin
        bit [39:0] state;
        int count = sack_logged(flows[i], second_tick - 200, second_tick + 3000, state);
        if (flows[i] % 8 != 0 && count != 1)
          fail($sformatf("flow %0d has %0d SACK records after the second tick, 1 expected", flows[i], count));
        if (flows[i] % 8 == 0 && (count < 14 || count > 15)) begin
          if (short_first < 0) short_first = flows[i];
          if (count < fewest) fewest = count;
          short_flows++;
        end
        // An arrival record made after the tick clears the mark, so no record of the burst repeats the one before.
        if (flows[i] % 8 == 0) begin
          bit [39:0] previous = 0;
          foreach (bench.sack_log[k])
            if (bench.sack_log[k].flow == flows[i] && bench.sack_log[k].cycle >= second_tick) begin
              if (bench.sack_log[k].state == previous)
                fail($sformatf("flow %0d: a tick record at cycle %0d repeats its arrival record after the second tick",
                               flows[i], bench.sack_log[k].cycle));
              previous = bench.sack_log[k].state;
            end
        end
        sack_expect_current(flows[i], "second tick");
      end
      if (short_flows > 0) begin
        longint lost_edge = -1;
        int lost_flow = -1;
        int lost_psn = -1;
        foreach (flows[i])
          if (flows[i] % 8 == 0)
            for (int psn = 3; psn <= 16; psn++) begin
              bit found = 0;
              foreach (bench.sack_log[k])
                if (bench.sack_log[k].flow == flows[i] && bench.sack_log[k].state == shown_of(1, 2, psn)) found = 1;
              if (!found && (lost_edge < 0 || accept_edge[{flows[i][11:0], psn[23:0]}] < lost_edge)) begin
                lost_edge = accept_edge[{flows[i][11:0], psn[23:0]}];
                lost_flow = flows[i];
                lost_psn = psn;
              end
            end
        fail($sformatf("%0d flows of the burst in slice 0 have fewer than their 14 arrival records after the second tick (%0d the fewest); the first state not reported follows the hold of flow %0d PSN %0d at cycle %0d",
                       short_flows, fewest, lost_flow, lost_psn, lost_edge + core_rise_cycle - 1));
      end
    end
    foreach (probes[s]) begin
      bit [39:0] state;
      if (sack_logged(probes[s], second_tick - 200, second_tick + 3000, state) != 1)
        fail($sformatf("stuck probe of slice %0d: no single record after the second tick", s));
      sack_expect_current(probes[s], "second tick");
    end
    note($sformatf("second tick: %0d segments open, %0d holds in slice 0 during the sweep, %0d audits of a standing segment",
                   flows.size() + 8, burst, model.sack_audits));
    sack_counters(dropped[2], merged[2]);
    for (int s = 0; s < 8; s++)
      if (dropped[2][s] != dropped[1][s] || merged[2][s] != merged[1][s])
        fail($sformatf("slice %0d: SACK_DROPPED rose by %0d and SACK_MERGED by %0d across the second tick, 0 expected",
                       s, dropped[2][s] - dropped[1][s], merged[2][s] - merged[1][s]));

    accept_log = 0;
    bench.sack_logging = 0;
    foreach (probes[s]) bench.send(probes[s], 1);
    foreach (flows[i]) bench.send(flows[i], 1);
    bench.drain();
    foreach (flows[i])
      bench.expect_count($sformatf("full tick: releases of flow %0d", flows[i]), bench.releases_of(flows[i]),
                         flows[i] % 8 == 0 ? 17 : 3);
    bench.check_counters();
  endtask

  // SACK BACK-PRESSURE
  // A stream with sack_ready held low for thousands of cycles, then high in 1 of 2 and 1 of 7 cycles and at
  // random. The wheel is stopped, so records come from holds and from the marks that drops leave.
  task automatic sack_ready_phase(string name, int cycles, int hold, int every, int percent);
    longint records;
    sack_hold = hold;
    sack_every = every;
    sack_ready_percent = percent;
    window_cycles = 0;
    window_offered = 0;
    window_accepted = 0;
    window_released = 0;
    records = bench.sack_records;
    measuring = 1;
    bench.cycles(cycles);
    measuring = 0;
    note($sformatf("sack_ready %s: %0d cycles, arrivals %0.3f%%, releases in %0.3f%% of the cycles, %0d SACK records",
                   name, window_cycles, 100.0 * window_accepted / window_offered, 100.0 * window_released / window_cycles,
                   bench.sack_records - records));
    if (100.0 * window_accepted / window_offered < 99.9 || 100.0 * window_released / window_cycles < 99.5)
      fail($sformatf("sack_ready %s held back arrivals or releases", name));
  endtask

  // Records and counters of one slice over a stall, against the expected count of tick records.
  task automatic sack_window_counts(int slice, longint from, longint to, int holds, int tick_records, int low_drops,
                                    longint dropped_before, longint dropped_after, string what);
    int records = 0;
    longint drops = dropped_after - dropped_before;
    foreach (bench.sack_log[i])
      if (bench.sack_log[i].flow % 8 == slice && bench.sack_log[i].cycle >= from && bench.sack_log[i].cycle <= to)
        records++;
    if (records != holds - drops + tick_records)
      fail($sformatf("%s, slice %0d: %0d records, %0d holds, %0d dropped and %0d tick records expected", what, slice,
                     records, holds, drops, tick_records));
    if (drops < low_drops)
      fail($sformatf("%s, slice %0d: SACK_DROPPED rose by %0d, at least %0d expected", what, slice, drops, low_drops));
    // the slice's queue (8) and its buffer in the top (6) hold 14 arrival records, whatever the other slices hold
    if (holds - drops < 14)
      fail($sformatf("%s, slice %0d: %0d of %0d held arrivals kept their record across the stall, at least 14 expected",
                     what, slice, holds - drops, holds));
  endtask

  task automatic expect_records(int flow, longint from, longint to, int count, bit [39:0] state, string what);
    bit [39:0] last;
    int seen = sack_logged(flow, from, to, last);
    if (seen != count)
      fail($sformatf("%s: flow %0d has %0d SACK records, %0d expected", what, flow, seen, count));
    else if (count > 0 && last != state)
      fail($sformatf("%s: the last record of flow %0d shows %s, expected %s", what, flow, model.shown_text(last),
                     model.shown_text(state)));
  endtask

  task automatic test_sack_backpressure();
    int ticks = 2048;
    int probe[8];
    int fill[8][3];
    int a_flow[8];
    int b_flow[8];
    int c_flow[8];
    int d_flow[8];
    longint dropped[3][8];
    longint merged[3][8];
    longint tick_seen;
    longint stall;
    longint resume;
    longint window_end;
    int tags[8];
    bit [31:0] echo;
    bit lost;
    start_run();
    if (!bench.rev_b) begin
      fail("sack_backpressure needs rev B");
      return;
    end

    // stream with the wheel stopped
    bench.configure_slices(0, 4, 0, 16);
    sack_owed_check = 1;
    stream_reorder = 1;
    start_stream(48, 32, 40);
    bench.cycles(300);
    sack_ready_phase("held low", 2500, 1, 0, 100);
    sack_ready_phase("high 1 in 2", 1200, 0, 2, 100);
    sack_ready_phase("held low again", 2000, 1, 0, 100);
    sack_ready_phase("high 1 in 7", 1200, 0, 7, 100);
    sack_ready_phase("random 40%", 1200, 0, 0, 40);
    sack_ready_phase("random 85%", 1000, 0, 0, 85);
    sack_ready_phase("high", 300, 0, 0, 100);
    stop_stream();
    sack_owed_check = 0;
    bench.drain();
    bench.check_counters();
    for (int s = 0; s < 8; s++) begin
      longint low;
      longint high;
      model.sack_holds(s, low, high);
      note($sformatf("slice %0d after the stalls: %0d holds, %0d SACK records, SACK_DROPPED %0d", s, low,
                     bench.sack_slice_records[s], bench.sack_dropped[s]));
      if (bench.sack_dropped[s] == 0) fail($sformatf("slice %0d dropped no SACK record in the stalls", s));
    end

    // Directed stalls across ticks. The stuck probes show the ticks, which the core reset aligns in every slice.
    bench.configure_slices(ticks, 15, 0, 16);
    core_reset(RESET_NS);
    bench.wait_ready(600);
    bench.enable_spill_ring(64'h0000_0000_0001_0000, 8, 16);
    bench.sack_logging = 1;
    bench.sack_settle = 0;
    for (int s = 0; s < 8; s++) begin
      probe[s] = bench.flow_of(s, 30);
      for (int i = 0; i < 3; i++) fill[s][i] = bench.flow_of(s, 31 + i);
      a_flow[s] = bench.flow_of(s, 34);
      b_flow[s] = bench.flow_of(s, 35);
      c_flow[s] = bench.flow_of(s, 36);
      d_flow[s] = bench.flow_of(s, 37);
      bench.send(probe[s], 0);
      bench.send(probe[s], 100);
      for (int i = 0; i < 3; i++) bench.send(fill[s][i], 0);
      bench.send(a_flow[s], 0);
      bench.send(a_flow[s], 2);
      bench.send(b_flow[s], 0);
      bench.send(b_flow[s], 2);
      bench.send(c_flow[s], 0);
      bench.send(c_flow[s], 2);
      bench.send(d_flow[s], 0);
      bench.send(d_flow[s], 2);
      bench.send(d_flow[s], 3);
    end
    bench.wait_sent();
    tick_seen = -1;
    while (tick_seen < 0 && cycle < core_rise_cycle + 2 * ticks) begin
      bench.cycles(8);
      tick_seen = sack_first(probe[0], core_rise_cycle);
    end
    if (tick_seen < 0) begin
      fail("no tick record of the stuck probe in slice 0");
      return;
    end
    bench.cycles(300);
    for (int s = 0; s < 8; s++) begin
      longint seen = sack_first(probe[s], core_rise_cycle);
      if (seen < 0 || seen > tick_seen + 64)
        fail($sformatf("slice %0d: its probe's first tick record at cycle %0d, slice 0's at %0d", s, seen, tick_seen));
    end
    // ticks k = 1, 2, ... are seen near tick_seen + (k - 1) * ticks
    sack_counters(dropped[0], merged[0]);

    // stall 1 across tick 2: queued records, a fill past the queue, drops before and after the tick, a clear
    wait_until(tick_seen + 400);
    stall = cycle;
    sack_hold = 1;
    for (int s = 0; s < 8; s++) begin
      bench.send(c_flow[s], 3);
      bench.send(d_flow[s], 4);
    end
    bench.idle(20);
    for (int psn = 2; psn <= 15; psn++)
      for (int i = 0; i < 3; i++)
        for (int s = 0; s < 8; s++) bench.send(fill[s][i], psn);
    bench.wait_sent();
    wait_until(stall + 700);
    for (int s = 0; s < 8; s++) begin
      bench.send(a_flow[s], 3);
      for (int i = 0; i < 3; i++) bench.send(fill[s][i], 16);
    end
    bench.wait_sent();
    wait_until(tick_seen + ticks + 100);
    for (int s = 0; s < 8; s++) bench.send(b_flow[s], 3);
    bench.slices_write(CLEAR_PSN, 5000);
    for (int s = 0; s < 8; s++) bench.wait_status_clear(s + 1, 1);
    for (int s = 0; s < 8; s++) begin
      model.clear(d_flow[s], 5000);
      bench.ring_issue(1, s + 1, CLEAR_FLOW, d_flow[s] >> 3, tags[s]);
    end
    for (int s = 0; s < 8; s++) bench.ring_collect(tags[s], echo, lost);
    for (int s = 0; s < 8; s++) bench.wait_status_clear(s + 1, 1);
    if (cycle > tick_seen + ticks + 1150) fail("stall 1: the clears took too long for the tick schedule");
    wait_until(tick_seen + ticks + 1200);
    sack_hold = 0;
    resume = cycle;
    window_end = tick_seen + 2 * ticks - 150;
    wait_until(window_end);
    sack_counters(dropped[1], merged[1]);
    for (int s = 0; s < 8; s++) begin
      string what = "stall across one tick";
      // holds: C and D before the fill, 42 fill holds, A and the fill's last three before the tick, B after it
      sack_window_counts(s, stall, window_end, 49, 7, 5, dropped[0][s], dropped[1][s], what);
      if (merged[1][s] - merged[0][s] != 4)
        fail($sformatf("%s, slice %0d: SACK_MERGED rose by %0d, 4 expected (a drop then the tick on A and the fill)", what,
                       s, merged[1][s] - merged[0][s]));
      expect_records(probe[s], stall, window_end, 1, shown_of(1, 1, 0), {what, ", stuck probe"});
      expect_records(a_flow[s], stall, window_end, 1, shown_of(1, 2, 3), {what, ", drop then tick"});
      expect_records(b_flow[s], stall, window_end, 1, shown_of(1, 2, 3), {what, ", tick then drop"});
      expect_records(c_flow[s], stall, window_end, 2, shown_of(1, 2, 3), {what, ", record queued before the tick"});
      expect_records(d_flow[s], stall, window_end, 1, shown_of(1, 2, 4), {what, ", cleared after the tick"});
      for (int i = 0; i < 3; i++) begin
        bit [39:0] last;
        if (sack_logged(fill[s][i], stall, window_end, last) == 0 || last != shown_of(1, 2, 16))
          fail($sformatf("%s, slice %0d: the fill flow %0d does not end on its full state", what, s, fill[s][i]));
      end
    end

    // stall 2 across ticks 4 and 5 with nothing held: the second tick merges every mark not yet served
    wait_until(tick_seen + 2 * ticks + 500);
    stall = cycle;
    sack_hold = 1;
    wait_until(tick_seen + 4 * ticks + 300);
    sack_hold = 0;
    window_end = tick_seen + 5 * ticks - 150;
    wait_until(window_end);
    sack_counters(dropped[2], merged[2]);
    for (int s = 0; s < 8; s++) begin
      int flows[7] = '{probe[s], a_flow[s], b_flow[s], c_flow[s], fill[s][0], fill[s][1], fill[s][2]};
      int records = 0;
      foreach (flows[i]) begin
        bit [39:0] last;
        int count = sack_logged(flows[i], stall, window_end, last);
        records += count;
        if (count < 1 || count > 2)
          fail($sformatf("stall across two ticks, slice %0d: flow %0d has %0d records, 1 or 2 expected", s, flows[i], count));
        sack_expect_current(flows[i], "stall across two ticks");
      end
      if (merged[2][s] - merged[1][s] + records != 14)
        fail($sformatf("stall across two ticks, slice %0d: SACK_MERGED rose by %0d with %0d records, together 14 expected",
                       s, merged[2][s] - merged[1][s], records));
      if (dropped[2][s] != dropped[1][s]) fail($sformatf("stall across two ticks, slice %0d: records dropped", s));
    end

    // close the flows
    bench.sack_logging = 0;
    bench.sack_settle = 1;
    for (int s = 0; s < 8; s++) begin
      bench.send(probe[s], 1);
      bench.send(a_flow[s], 1);
      bench.send(b_flow[s], 1);
      bench.send(c_flow[s], 1);
      for (int i = 0; i < 3; i++) bench.send(fill[s][i], 1);
    end
    bench.drain();
    for (int s = 0; s < 8; s++) begin
      bench.expect_count("back-pressure: releases of a fill flow", bench.releases_of(fill[s][0]), 17);
      bench.expect_count("back-pressure: cleared spills", bench.spills_of(d_flow[s], CLEARED), 3);
    end

    // a restart at offset 2^23 - 1 between the records of one flow
    bench.configure_slices(32, 1, 0, 16);
    restart_far(bench.flow_of(2, 90));
    bench.check_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "reorder": test_reorder();
      "timeout": test_timeout();
      "backpressure": test_backpressure();
      "ecc": test_ecc();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_reset_word": test_ring_reset_word();
      "reset_config": test_reset_sweep(0);
      "reset_snapshot": test_reset_sweep(1);
      "spill_ring": test_spill_ring();
      "random": test_random();
      "sack_backpressure": test_sack_backpressure();
      "sack_tick_full": test_sack_tick_full();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
