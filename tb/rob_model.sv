package rob_model_pkg;

  // REPORTING
  int unsigned errors = 0;
  int unsigned error_prints = 40;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_prints)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    else if (errors == error_prints + 1)
      $display("BENCH FAIL further failures are counted, not printed");
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // SPILL REASONS
  localparam bit [2:0] DUPLICATE = 3'd0;
  localparam bit [2:0] BEYOND_WINDOW = 3'd1;
  localparam bit [2:0] STALE = 3'd2;
  localparam bit [2:0] POOL_DRY = 3'd3;
  localparam bit [2:0] TIMEOUT = 3'd4;
  localparam bit [2:0] LOW_WATER = 3'd5;
  localparam bit [2:0] CLEARED = 3'd6;

  localparam int SEGMENTS = 48;           // segments in each slice's pool
  localparam int ALTERNATIVES_MAX = 256;
  localparam longint RELEASE_LATE = 300;    // without back-pressure a release leaves well within this
  localparam int PENDING_FREE_MAX = 24;  // detached segments that may still wait for their reads
  localparam longint FREE_MARGIN = 32;   // cycles a run's segment still counts as pending after its last release
  localparam longint CONFIG_GRACE = 2000;
  localparam int SACK_TICK_MIN = 16 * 8 * SEGMENTS;   // lowest TICK_CYCLES of rev B
  localparam longint SACK_SLACK = 2000;

  // RANDOM NUMBERS
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct {
    bit [23:0] psn;
    bit [19:0] handle;
    bit [11:0] length;
    bit [2:0] reason;
    bit error;           // uncorrectable copy, data not compared
    bit [1:0] inject;
    int group;           // spills of one eviction leave in PSN order
    longint born;
    longint order;       // place in the flow's sequence of heads, releases only
  } expect_t;

  typedef struct {
    bit valid;
    bit [23:0] psn;
    bit [19:0] handle;
    bit [11:0] length;
    bit [1:0] inject;
  } slot_t;

  typedef struct {
    bit is_release;
    int flow;
    expect_t item;
  } ghost_t;

  // ONE POSSIBLE STATE OF A FLOW
  class flow_state;
    bit [23:0] head;
    bit init;
    bit restart;
    bit segment;
    bit stuck;
    slot_t slots[16];
    longint age;
    longint attached_at;
    int evictions;
    longint head_moves;
    int holds_low;       // held arrivals since the core reset, over the states merged into this one
    int holds_high;
    expect_t releases[$];
    expect_t spills[$];

    function flow_state copy();
      flow_state other = new;
      other.head = head;
      other.init = init;
      other.restart = restart;
      other.segment = segment;
      other.stuck = stuck;
      other.slots = slots;
      other.age = age;
      other.attached_at = attached_at;
      other.evictions = evictions;
      other.head_moves = head_moves;
      other.holds_low = holds_low;
      other.holds_high = holds_high;
      other.releases = releases;
      other.spills = spills;
      return other;
    endfunction

    // SACK view: the head and bit i set when PSN head + i is held
    function bit [39:0] shown();
      bit [15:0] map = 0;
      for (int i = 1; i < 16; i++) begin
        bit [23:0] psn = head + i;
        map[i] = slots[psn[3:0]].valid;
      end
      return {head, map};
    endfunction

    function bit same(flow_state other);
      if (head != other.head || init != other.init || restart != other.restart) return 0;
      if (segment != other.segment || stuck != other.stuck) return 0;
      if (segment && age != other.age) return 0;
      if (releases.size() != other.releases.size() || spills.size() != other.spills.size()) return 0;
      for (int s = 0; s < 16; s++) begin
        if (slots[s].valid != other.slots[s].valid) return 0;
        if (slots[s].valid && slots[s] != other.slots[s]) return 0;
      end
      foreach (releases[i])
        if (!same_item(releases[i], other.releases[i])) return 0;
      foreach (spills[i])
        if (!same_item(spills[i], other.spills[i])) return 0;
      return 1;
    endfunction

    static function bit same_item(expect_t a, expect_t b);
      return a.psn == b.psn && a.handle == b.handle && a.length == b.length && a.reason == b.reason
             && a.error == b.error && a.inject == b.inject;
    endfunction

    function bit held_any();
      for (int s = 0; s < 16; s++)
        if (slots[s].valid) return 1;
      return 0;
    endfunction

    function int pending();
      return releases.size() + spills.size();
    endfunction
  endclass

  // One step of a flow that left it with a segment: every state it may show.
  class sack_step;
    longint made;
    longint ended;       // the flow left these states, 0 while they stand
    bit [39:0] shown[$];

    function bit has(bit [39:0] state);
      foreach (shown[i])
        if (shown[i] == state) return 1;
      return 0;
    endfunction
  endclass

  // A segment detached at a head advance is freed once its busy slots have been read, and the last of those
  // reads is issued before the run's last release leaves the block. A segment detached by an eviction or a
  // clear counts as pending until the next quiet point.
  typedef struct {
    int flow;
    longint order;       // the run's last release, -1 for an eviction or a clear
    longint left;        // cycle that release left, 0 before
  } pending_free_t;

  class flow_entry;
    flow_state alternatives[$];
    bit any_segment;
    bit all_segment;
    sack_step steps[$];  // steps[0] is the one the last record matched
    bit matched;         // a record has matched steps[0]
    longint record_cycle;
    bit last_hold;       // the last step held the arrival in every state
    bit stale;           // the audit has failed the flow since its last record
  endclass

  // SCOREBOARD
  class rob_model;
    flow_entry entries[int];
    bit active[int];
    bit forked[int];
    ghost_t ghosts[$];

    int pool_size[8];
    int attached_min[8];
    int attached_max[8];
    pending_free_t frees_pending[8][$];
    int arriving_flow;
    bit [1:0] inject_mode[8];

    int tick_cycles[8];
    int timeout_ticks[8];
    int low_water[8];
    int evict_wait[8];
    int old_tick_cycles[8];
    int old_timeout_ticks[8];
    int old_low_water[8];
    longint grace_until[8];
    longint config_cycle[8];
    bit strict_timing = 0;

    int group_next = 0;
    bit held_flag;
    int trace_flow = -1;

    // SACK
    bit sack_on = 0;
    longint reset_cycle = 0;
    bit ticks_possible[8];      // a tick may have happened since the core reset
    bit timer_changed[8];
    bit held_all;
    longint sack_audits = 0;    // flows that an audit has judged

    // counts since the last core reset
    longint arrivals[8];
    longint releases[8];
    longint spills[8][7];
    longint ecc_corrected[8];
    longint ecc_fatal[8];

    function new();
      for (int s = 0; s < 8; s++) begin
        attached_min[s] = 0;
        attached_max[s] = 0;
        inject_mode[s] = 0;
        arrivals[s] = 0;
        releases[s] = 0;
        ecc_corrected[s] = 0;
        ecc_fatal[s] = 0;
        grace_until[s] = 0;
        config_cycle[s] = 0;
        for (int r = 0; r < 7; r++) spills[s][r] = 0;
        pool_size[s] = SEGMENTS;
        tick_cycles[s] = 'h2000;
        timeout_ticks[s] = 4;
        low_water[s] = 4;
        evict_wait[s] = 16;
        old_tick_cycles[s] = 'h2000;
        old_timeout_ticks[s] = 4;
        old_low_water[s] = 4;
      end
    endfunction

    // CONFIGURATION SEEN BY THE CORE
    function void set_timer(int slice, int ticks, int timeout, int water, int wait_cycles);
      // a new period may tick at once, wherever the count stands
      if (ticks != tick_cycles[slice] && ticks != 0) timer_changed[slice] = 1;
      old_tick_cycles[slice] = tick_cycles[slice];
      old_timeout_ticks[slice] = timeout_ticks[slice];
      old_low_water[slice] = low_water[slice];
      tick_cycles[slice] = ticks;
      timeout_ticks[slice] = timeout;
      low_water[slice] = water;
      evict_wait[slice] = wait_cycles;
      grace_until[slice] = cycle + CONFIG_GRACE;
      config_cycle[slice] = cycle + CONFIG_GRACE;
    endfunction

    // The core holds the new values from now on.
    function void config_done(int slice);
      grace_until[slice] = cycle + 64;
      config_cycle[slice] = cycle;
    endfunction

    function flow_entry entry(int flow);
      flow_entry found;
      flow_state fresh;
      if (entries.exists(flow)) return entries[flow];
      found = new;
      fresh = new;
      found.alternatives.push_back(fresh);
      entries[flow] = found;
      return found;
    endfunction

    // SEGMENT BOOKKEEPING
    function void refresh(int flow);
      flow_entry found = entries[flow];
      int slice = flow & 7;
      bit any = 0;
      bit all = 1;
      foreach (found.alternatives[i]) begin
        any |= found.alternatives[i].segment;
        all &= found.alternatives[i].segment;
      end
      if (found.alternatives.size() == 0) all = 0;
      attached_max[slice] += int'(any) - int'(found.any_segment);
      attached_min[slice] += int'(all) - int'(found.all_segment);
      found.any_segment = any;
      found.all_segment = all;
      if (any) active[flow] = 1;
      else if (active.exists(flow)) active.delete(flow);
      if (found.alternatives.size() > 1) forked[flow] = 1;
      else if (forked.exists(flow)) forked.delete(flow);
    endfunction

    function int pending_free(int slice);
      forget_frees(slice);
      return (frees_pending[slice].size() < PENDING_FREE_MAX) ? frees_pending[slice].size() : PENDING_FREE_MAX;
    endfunction

    function void release_left(int flow, longint order);
      foreach (frees_pending[flow & 7][i])
        if (frees_pending[flow & 7][i].flow == flow && frees_pending[flow & 7][i].order >= 0
            && frees_pending[flow & 7][i].left == 0 && order >= frees_pending[flow & 7][i].order)
          frees_pending[flow & 7][i].left = cycle;
    endfunction

    function void forget_frees(int slice);
      pending_free_t kept[$];
      foreach (frees_pending[slice][i])
        if (frees_pending[slice][i].left == 0 || cycle - frees_pending[slice][i].left <= FREE_MARGIN)
          kept.push_back(frees_pending[slice][i]);
      frees_pending[slice] = kept;
    endfunction

    // 0 a segment is free, 1 the pool may be dry, 2 it is dry
    function int pool_state(int slice);
      if (attached_min[slice] >= pool_size[slice]) return 2;
      if (pool_size[slice] - attached_max[slice] - pending_free(slice) <= 0) return 1;
      return 0;
    endfunction

    function bit low_water_possible(int slice);
      int water = low_water[slice];
      if (cycle < grace_until[slice] && old_low_water[slice] > water) water = old_low_water[slice];
      return water > 0 && pool_size[slice] - attached_max[slice] - pending_free(slice) < water;
    endfunction

    // 0 no, 1 may have expired, 2 must have expired
    function int timeout_state(flow_state state, int slice);
      int result = 0;
      for (int pass = 0; pass < 2; pass++) begin
        longint ticks = pass ? old_tick_cycles[slice] : tick_cycles[slice];
        longint timeout = pass ? old_timeout_ticks[slice] : timeout_ticks[slice];
        longint early;
        longint late;
        longint start = (state.age > config_cycle[slice]) ? state.age : config_cycle[slice];
        if (pass && cycle >= grace_until[slice]) break;
        if (ticks == 0) continue;
        if (timeout == 0) timeout = 1;
        // An arrival can wait in the input FIFO longer than the one that restarted the age, so the
        // window opens early by the FIFO wait. Without back-pressure the wait is short.
        early = state.age + (timeout - 1) * ticks - (strict_timing ? 16 : 48);
        // a segment aged before the change keeps the expiry bucket of the old setting
        if (state.age < config_cycle[slice] && old_timeout_ticks[slice] > timeout) late = start + old_timeout_ticks[slice] * ticks;
        else late = start + timeout * ticks;
        late += evict_wait[slice] + 64;
        if (!pass && strict_timing && cycle > late && cycle >= grace_until[slice]) return 2;
        if (cycle >= early) result = 1;
      end
      return result;
    endfunction

    // EVENTS OF ONE FLOW
    function void add_release(flow_state state, slot_t data, int index = 0);
      expect_t item;
      item.order = state.head_moves * 32 + index;
      item.psn = data.psn;
      item.handle = data.handle;
      item.length = data.length;
      item.inject = data.inject;
      item.error = (data.inject == 2);
      item.born = cycle;
      state.releases.push_back(item);
    endfunction

    function void add_spill(flow_state state, slot_t data, bit [2:0] reason, int group);
      expect_t item;
      item.psn = data.psn;
      item.handle = data.handle;
      item.length = data.length;
      item.inject = data.inject;
      item.error = (data.inject == 2);
      item.reason = reason;
      item.group = group;
      item.born = cycle;
      state.spills.push_back(item);
    endfunction

    function void detach(flow_state state, int slice, int flow = -1, longint order = -1);
      pending_free_t entry;
      entry.flow = flow;
      entry.order = order;
      entry.left = 0;
      state.segment = 0;
      state.stuck = 0;
      frees_pending[slice].push_back(entry);
    endfunction

    function void evict(flow_state state, int slice, bit [2:0] reason);
      bit [23:0] last;
      bit held = 0;
      int group = ++group_next;
      for (int k = 1; k < 16; k++) begin
        bit [23:0] psn = state.head + k;
        if (state.slots[psn[3:0]].valid) begin
          if (state.slots[psn[3:0]].psn != psn)
            fail($sformatf("model: slot %0d holds PSN %0d, expected %0d", psn[3:0], state.slots[psn[3:0]].psn, psn));
          add_spill(state, state.slots[psn[3:0]], reason, group);
          state.slots[psn[3:0]].valid = 0;
          last = psn;
          held = 1;
        end
      end
      if (held) begin
        state.head = last + 1;
        state.head_moves++;
      end else if (state.stuck) begin
        state.init = 0;
        state.restart = 1;
      end
      state.evictions++;
      detach(state, slice);
    endfunction

    function void eviction_variants(flow_state state, int slice, ref flow_state out[$]);
      int expiry;
      bit water;
      flow_state other;
      if (!state.segment) begin
        out.push_back(state);
        return;
      end
      expiry = timeout_state(state, slice);
      water = low_water_possible(slice);
      if (expiry != 2) out.push_back(state);
      if (expiry != 0) begin
        other = state.copy();
        evict(other, slice, TIMEOUT);
        out.push_back(other);
      end
      if (water) begin
        other = state.copy();
        evict(other, slice, LOW_WATER);
        out.push_back(other);
      end
    endfunction

    function void release_run(flow_state state, slot_t carried, int slice);
      bit [23:0] next = carried.psn + 1;
      int index = 0;
      state.head_moves++;
      add_release(state, carried, index++);
      while (state.slots[next[3:0]].valid && state.slots[next[3:0]].psn == next) begin
        add_release(state, state.slots[next[3:0]], index++);
        state.slots[next[3:0]].valid = 0;
        next++;
      end
      state.head = next;
      if (state.segment) begin
        if (!state.held_any()) detach(state, slice, arriving_flow, state.releases[state.releases.size() - 1].order);
        else state.age = cycle;
      end
    endfunction

    function void hold(flow_state state, slot_t data, int slice);
      data.inject = inject_mode[slice];
      state.slots[data.psn[3:0]] = data;
      state.holds_low++;
      state.holds_high++;
      held_flag = 1;
    endfunction

    function void classify(flow_state state, int slice, slot_t data, ref flow_state out[$]);
      flow_state next = state.copy();
      bit [23:0] offset = data.psn - state.head;
      int dry;
      if (!state.init && !state.restart) begin
        release_run(next, data, slice);
        next.init = 1;
        out.push_back(next);
      end else if (!state.init) begin
        if (!offset[23]) begin
          release_run(next, data, slice);
          next.init = 1;
          next.restart = 0;
        end else
          add_spill(next, data, STALE, 0);
        out.push_back(next);
      end else if (offset == 0) begin
        release_run(next, data, slice);
        out.push_back(next);
      end else if (offset < 16) begin
        if (state.slots[data.psn[3:0]].valid) begin
          add_spill(next, data, DUPLICATE, 0);
          out.push_back(next);
        end else if (state.segment) begin
          hold(next, data, slice);
          out.push_back(next);
        end else begin
          dry = pool_state(slice);
          if (dry != 0) begin
            flow_state spilled = state.copy();
            add_spill(spilled, data, POOL_DRY, 0);
            out.push_back(spilled);
          end
          if (dry != 2) begin
            next.segment = 1;
            next.stuck = 0;
            next.age = cycle;
            next.attached_at = cycle;
            hold(next, data, slice);
            out.push_back(next);
          end
        end
      end else if (!offset[23]) begin
        add_spill(next, data, BEYOND_WINDOW, 0);
        if (!state.segment) begin
          dry = pool_state(slice);
          if (dry != 2) begin
            flow_state stuck = next.copy();
            stuck.segment = 1;
            stuck.stuck = 1;
            stuck.age = cycle;
            stuck.attached_at = cycle;
            out.push_back(stuck);
          end
          if (dry != 0) out.push_back(next);
        end else
          out.push_back(next);
      end else begin
        add_spill(next, data, STALE, 0);
        out.push_back(next);
      end
    endfunction

    function void prune(int flow, ref flow_state states[$]);
      flow_state kept[$];
      foreach (states[i]) begin
        bit twin = 0;
        foreach (kept[j])
          if (kept[j].same(states[i])) begin
            if (states[i].holds_low < kept[j].holds_low) kept[j].holds_low = states[i].holds_low;
            if (states[i].holds_high > kept[j].holds_high) kept[j].holds_high = states[i].holds_high;
            twin = 1;
            break;
          end
        if (!twin) kept.push_back(states[i]);
      end
      if (kept.size() > ALTERNATIVES_MAX) begin
        fail($sformatf("model: flow %0d has %0d possible states, more than the bench follows", flow, kept.size()));
        kept = kept[0:ALTERNATIVES_MAX-1];
      end
      states = kept;
    endfunction

    // ARRIVAL TRANSFER
    function void arrive(int flow, bit [23:0] psn, bit [19:0] handle, bit [11:0] length);
      flow_entry found = entry(flow);
      int slice = flow & 7;
      flow_state prior[$];
      flow_state after[$];
      slot_t data;
      data.valid = 1;
      data.psn = psn;
      data.handle = handle;
      data.length = length;
      data.inject = 0;
      arrivals[slice]++;
      arriving_flow = flow;
      foreach (found.alternatives[i])
        eviction_variants(found.alternatives[i], slice, prior);
      held_flag = 0;
      held_all = 1;
      foreach (prior[i]) begin
        int first = after.size();
        classify(prior[i], slice, data, after);
        for (int k = first; k < after.size(); k++)
          if (after[k].holds_high == prior[i].holds_high) held_all = 0;
      end
      if (held_flag) inject_mode[slice] = 0;
      prune(flow, after);
      found.alternatives = after;
      refresh(flow);
      sack_note(flow, held_all);
      if (flow == trace_flow) trace(flow, $sformatf("arrival PSN %0d", psn));
    endfunction

    function void trace(int flow, string what);
      $display("TRACE cycle %0d flow %0d %s:", cycle, flow, what);
      foreach (entries[flow].alternatives[i])
        $display("TRACE   %0d: %s", i, expected_text(entries[flow].alternatives[i]));
    endfunction

    // CLEAR_FLOW COMMAND
    function void clear(int flow, bit [23:0] psn);
      flow_entry found = entry(flow);
      int slice = flow & 7;
      foreach (found.alternatives[i]) begin
        flow_state state = found.alternatives[i];
        int group = ++group_next;
        for (int k = 1; k < 16; k++) begin
          bit [23:0] held = state.head + k;
          if (state.slots[held[3:0]].valid) begin
            add_spill(state, state.slots[held[3:0]], CLEARED, group);
            state.slots[held[3:0]].valid = 0;
          end
        end
        if (state.segment) detach(state, slice);
        state.head = psn;
        state.head_moves++;
        state.init = 1;
        state.restart = 0;
      end
      prune(flow, found.alternatives);
      refresh(flow);
      sack_note(flow, 0);
    endfunction

    // ECC_INJECT COMMAND
    function void inject(int slice, bit [1:0] mode);
      inject_mode[slice] = mode;
    endfunction

    // TIME PASSES
    function void tick();
      int flows[$];
      for (int s = 0; s < 8; s++)
        if (!ticks_possible[s]) begin
          bit old_running = cycle < grace_until[s] && old_tick_cycles[s] != 0;
          if (tick_cycles[s] != 0 && (timer_changed[s] || cycle - reset_cycle >= tick_cycles[s] - 64)) ticks_possible[s] = 1;
          if (old_running && (timer_changed[s] || cycle - reset_cycle >= old_tick_cycles[s] - 64)) ticks_possible[s] = 1;
        end
      foreach (active[flow]) flows.push_back(flow);
      foreach (forked[flow])
        if (!active.exists(flow)) flows.push_back(flow);
      foreach (flows[n]) begin
        int flow = flows[n];
        flow_entry found = entries[flow];
        flow_state after[$];
        foreach (found.alternatives[i])
          eviction_variants(found.alternatives[i], flow & 7, after);
        if (strict_timing && after.size() > 1) begin
          flow_state timely[$];
          foreach (after[i])
            if (after[i].releases.size() == 0 || cycle - after[i].releases[0].born < RELEASE_LATE)
              timely.push_back(after[i]);
          if (timely.size() > 0) after = timely;
        end
        if (after.size() != found.alternatives.size()) begin
          prune(flow, after);
          found.alternatives = after;
          refresh(flow);
          sack_note(flow, 0);
          if (flow == trace_flow) trace(flow, "time");
        end
      end
    endfunction

    // Applies the evictions that may have happened by now, for an output that no state explains yet.
    function bit expand(int flow);
      flow_entry found = entry(flow);
      flow_state after[$];
      foreach (found.alternatives[i])
        eviction_variants(found.alternatives[i], flow & 7, after);
      if (after.size() == found.alternatives.size()) return 0;
      prune(flow, after);
      found.alternatives = after;
      refresh(flow);
      sack_note(flow, 0);
      return 1;
    endfunction

    // OUTPUTS
    function bit release_matches(expect_t item, bit [23:0] psn, bit [19:0] handle, bit [11:0] length, bit error);
      if (item.error) return error;
      return !error && item.psn == psn && item.handle == handle && item.length == length;
    endfunction

    function int spill_index(flow_state state, bit [23:0] psn, bit [19:0] handle, bit [11:0] length,
                             bit [2:0] reason, bit error);
      foreach (state.spills[i]) begin
        expect_t item = state.spills[i];
        bit hit = (item.reason == reason) && (item.error ? error
                  : (!error && item.psn == psn && item.handle == handle && item.length == length));
        if (hit) begin
          if (item.group != 0)
            for (int j = 0; j < i; j++)
              if (state.spills[j].group == item.group) return -2;
          return i;
        end
      end
      return -1;
    endfunction

    function bit ghost_take(bit is_release, int flow, bit [23:0] psn, bit [19:0] handle, bit [11:0] length,
                            bit [2:0] reason, bit error);
      foreach (ghosts[i]) begin
        ghost_t ghost = ghosts[i];
        if (ghost.is_release != is_release || ghost.flow != flow) continue;
        if (is_release ? release_matches(ghost.item, psn, handle, length, error)
                       : (ghost.item.reason == reason && (ghost.item.error ? error
                          : (!error && ghost.item.psn == psn && ghost.item.handle == handle && ghost.item.length == length)))) begin
          ghosts.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function void count_ecc(int slice, expect_t item);
      if (item.inject == 1) ecc_corrected[slice]++;
      if (item.inject == 2) ecc_fatal[slice]++;
    endfunction

    function string expected_text(flow_state state);
      string text = "";
      if (state.releases.size() > 0)
        text = $sformatf("next release PSN %0d", state.releases[0].psn);
      else
        text = "no release";
      text = {text, $sformatf(", %0d spills pending, head %0d init %0d restart %0d segment %0d held %0b",
                              state.spills.size(), state.head, state.init, state.restart, state.segment, held_map(state))};
      return text;
    endfunction

    function bit [15:0] held_map(flow_state state);
      bit [15:0] map;
      for (int s = 0; s < 16; s++) map[s] = state.slots[s].valid;
      return map;
    endfunction

    // order is the release's place in the flow's sequence of heads, -1 when no state expects it
    function void release_seen(int flow, bit [23:0] psn, bit [19:0] handle, bit [11:0] length, bit error,
                               output longint order, input bit retry = 0);
      flow_entry found = entry(flow);
      flow_state kept[$];
      expect_t matched;
      int slice = flow & 7;
      order = -1;
      foreach (found.alternatives[i]) begin
        flow_state state = found.alternatives[i];
        if (state.releases.size() > 0 && release_matches(state.releases[0], psn, handle, length, error)) begin
          matched = state.releases.pop_front();
          if (order < 0 || matched.order < order) order = matched.order;
          kept.push_back(state);
        end
      end
      if (kept.size() > 0) begin
        releases[slice]++;
        release_left(flow, order);
        count_ecc(slice, matched);
        found.alternatives = kept;
        refresh(flow);
        if (flow == trace_flow) trace(flow, $sformatf("release PSN %0d", psn));
        return;
      end
      if (!retry && expand(flow)) begin
        release_seen(flow, psn, handle, length, error, order, 1);
        return;
      end
      if (ghost_take(1, flow, psn, handle, length, 0, error)) return;
      fail($sformatf("release flow %0d PSN %0d handle %0h length %0d error %0d not expected (%s)",
                     flow, psn, handle, length, error, expected_text(found.alternatives[0])));
    endfunction

    function void spill_seen(int flow, bit [23:0] psn, bit [19:0] handle, bit [11:0] length, bit [2:0] reason, bit error,
                             bit retry = 0);
      flow_entry found = entry(flow);
      flow_state kept[$];
      expect_t matched;
      int slice = flow & 7;
      bit order = 0;
      // an eviction may have happened since the last look
      if (reason == TIMEOUT || reason == LOW_WATER) void'(expand(flow));
      foreach (found.alternatives[i]) begin
        flow_state state = found.alternatives[i];
        int index = spill_index(state, psn, handle, length, reason, error);
        if (index == -2) order = 1;
        if (index >= 0) begin
          matched = state.spills[index];
          state.spills.delete(index);
          kept.push_back(state);
        end
      end
      if (kept.size() > 0) begin
        if (reason < 7) spills[slice][reason]++;
        count_ecc(slice, matched);
        found.alternatives = kept;
        refresh(flow);
        if (flow == trace_flow) trace(flow, $sformatf("spill PSN %0d reason %0d", psn, reason));
        return;
      end
      if (!retry && expand(flow)) begin
        spill_seen(flow, psn, handle, length, reason, error, 1);
        return;
      end
      if (ghost_take(0, flow, psn, handle, length, reason, error)) return;
      fail($sformatf("spill flow %0d PSN %0d handle %0h length %0d reason %0d error %0d not expected%s (%s)",
                     flow, psn, handle, length, reason, error, order ? ", out of PSN order" : "",
                     expected_text(found.alternatives[0])));
    endfunction

    // SACK RECORDS
    // Each event of a flow adds a step with the states that it may show, when one of them has a segment.
    // A record must show a state of a step at or after the one that the flow's last record showed.
    function void sack_note(int flow, bit held);
      flow_entry found;
      sack_step step;
      bit same;
      if (!sack_on) return;
      found = entries[flow];
      found.last_hold = held;
      step = new;
      step.made = cycle;
      foreach (found.alternatives[i])
        if (found.alternatives[i].segment && !step.has(found.alternatives[i].shown()))
          step.shown.push_back(found.alternatives[i].shown());
      if (step.shown.size() == 0) begin
        if (found.steps.size() > 0 && found.steps[$].ended == 0) found.steps[$].ended = cycle;
        return;
      end
      same = found.steps.size() > 0 && found.steps[$].ended == 0 && found.steps[$].shown.size() == step.shown.size();
      if (same)
        foreach (step.shown[i])
          if (!found.steps[$].has(step.shown[i])) same = 0;
      if (same) return;
      if (found.steps.size() > 0 && found.steps[$].ended == 0) found.steps[$].ended = cycle;
      found.steps.push_back(step);
    endfunction

    function string shown_text(bit [39:0] state);
      return $sformatf("head %0d bitmap %04h", state[39:16], state[15:0]);
    endfunction

    function void sack_seen(int flow, bit [23:0] head, bit [15:0] bitmap);
      flow_entry found;
      bit [39:0] state = {head, bitmap};
      int index = -1;
      if (!entries.exists(flow)) begin
        fail($sformatf("SACK record of flow %0d (%s), which has had no arrival since the core reset", flow,
                       shown_text(state)));
        return;
      end
      found = entries[flow];
      foreach (found.steps[i])
        if (found.steps[i].has(state)) begin
          index = i;
          break;
        end
      if (index < 0) begin
        string now = "no segment now";
        if (found.steps.size() > 0 && found.steps[$].ended == 0) now = shown_text(found.steps[$].shown[0]);
        fail($sformatf("SACK record of flow %0d (%s) shows no state of the flow since its last record (%0d steps, %s)",
                       flow, shown_text(state), found.steps.size(), now));
        return;
      end
      for (int i = 0; i < index; i++) void'(found.steps.pop_front());
      found.matched = 1;
      found.stale = 0;
      found.record_cycle = cycle;
    endfunction

    // The last record of an attached flow that has stood for a window must be at most that old and show a
    // state that the flow still had inside the window.
    function void sack_audit(longint ready_since);
      int stale = 0;
      foreach (active[flow]) begin
        flow_entry found = entries[flow];
        int slice = flow & 7;
        longint window = 2 * longint'(tick_cycles[slice]) + SACK_SLACK;
        longint since = cycle - window;
        bit all = 1;
        longint attached = 0;
        if (tick_cycles[slice] < SACK_TICK_MIN || config_cycle[slice] > since || grace_until[slice] > since) continue;
        if (reset_cycle > since || ready_since > since) continue;
        foreach (found.alternatives[i]) begin
          all &= found.alternatives[i].segment;
          if (found.alternatives[i].attached_at > attached) attached = found.alternatives[i].attached_at;
        end
        if (!all || attached > since || found.stale) continue;
        sack_audits++;
        if (!found.matched || found.record_cycle < since || (found.steps[0].ended != 0 && found.steps[0].ended < since)) begin
          if (++stale <= 4)
            fail($sformatf("flow %0d has held a segment since cycle %0d and has no SACK record of a state that it had in the last %0d cycles (last record at %0d)",
                           flow, attached, window, found.matched ? found.record_cycle : 0));
          found.stale = 1;
        end
      end
    endfunction

    // Attached flows whose last step was a hold, and which sack_settled judges
    function int sack_unsettled();
      int count = 0;
      foreach (active[flow]) begin
        flow_entry found = entries[flow];
        bit all = 1;
        foreach (found.alternatives[i]) all &= found.alternatives[i].segment;
        if (all && found.last_hold && found.steps.size() > 0 && found.steps[$].ended == 0) count++;
      end
      return count;
    endfunction

    // Attached flows whose last step was a hold must have a record of that state once the port is quiet.
    function void sack_settled();
      int missing = 0;
      foreach (active[flow]) begin
        flow_entry found = entries[flow];
        bit all = 1;
        foreach (found.alternatives[i]) all &= found.alternatives[i].segment;
        if (!all || !found.last_hold || found.steps.size() == 0 || found.steps[$].ended != 0) continue;
        if (!found.matched || found.steps.size() > 1) begin
          if (++missing <= 4)
            fail($sformatf("flow %0d: its state after its last hold (%s) has not left on the SACK port", flow,
                           shown_text(found.steps[$].shown[0])));
          found.last_hold = 0;
        end
      end
    endfunction

    // steps of the flow after the one that its last record showed, -1 with no step; state is the latest
    function int sack_pending(int flow, output bit [39:0] state);
      flow_entry found;
      state = 0;
      if (!entries.exists(flow)) return -1;
      found = entries[flow];
      if (found.steps.size() == 0) return -1;
      state = found.steps[$].shown[0];
      return found.steps.size() - (found.matched ? 1 : 0);
    endfunction

    function void sack_holds(int slice, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (entries[flow])
        if ((flow & 7) == slice) begin
          int flow_low = entries[flow].alternatives[0].holds_low;
          int flow_high = entries[flow].alternatives[0].holds_high;
          foreach (entries[flow].alternatives[i]) begin
            if (entries[flow].alternatives[i].holds_low < flow_low) flow_low = entries[flow].alternatives[i].holds_low;
            if (entries[flow].alternatives[i].holds_high > flow_high) flow_high = entries[flow].alternatives[i].holds_high;
          end
          low += flow_low;
          high += flow_high;
        end
    endfunction

    // QUIET POINTS
    function int unsettled();
      int count = 0;
      foreach (entries[flow]) begin
        bit done = 0;
        foreach (entries[flow].alternatives[i])
          if (entries[flow].alternatives[i].pending() == 0) done = 1;
        if (!done) count++;
      end
      return count;
    endfunction

    function void settle();
      int flows[$];
      foreach (entries[flow]) flows.push_back(flow);
      foreach (flows[n]) begin
        int flow = flows[n];
        flow_entry found = entries[flow];
        flow_state kept[$];
        foreach (found.alternatives[i])
          if (found.alternatives[i].pending() == 0) kept.push_back(found.alternatives[i]);
        if (kept.size() == 0) begin
          flow_state state = found.alternatives[0];
          if (state.releases.size() > 0)
            fail($sformatf("flow %0d: %0d releases missing, first PSN %0d", flow, state.releases.size(),
                           state.releases[0].psn));
          foreach (state.spills[i])
            fail($sformatf("flow %0d: spill of PSN %0d reason %0d missing", flow, state.spills[i].psn,
                           state.spills[i].reason));
          state.releases.delete();
          state.spills.delete();
          kept.push_back(state);
        end
        prune(flow, kept);
        found.alternatives = kept;
        refresh(flow);
      end
      for (int s = 0; s < 8; s++) frees_pending[s].delete();
    endfunction

    // The state is exact only when every flow has one possible state.
    function int attached(int slice, output bit exact);
      exact = attached_min[slice] == attached_max[slice];
      return attached_min[slice];
    endfunction

    // CORE RESET
    function void core_reset();
      ghost_t ghost;
      foreach (entries[flow])
        foreach (entries[flow].alternatives[i]) begin
          flow_state state = entries[flow].alternatives[i];
          ghost.flow = flow;
          ghost.is_release = 1;
          foreach (state.releases[j]) begin
            ghost.item = state.releases[j];
            ghosts.push_back(ghost);
          end
          ghost.is_release = 0;
          foreach (state.spills[j]) begin
            ghost.item = state.spills[j];
            ghosts.push_back(ghost);
          end
        end
      entries.delete();
      active.delete();
      forked.delete();
      reset_cycle = cycle;
      for (int s = 0; s < 8; s++) begin
        ticks_possible[s] = 0;
        timer_changed[s] = 0;
        attached_min[s] = 0;
        attached_max[s] = 0;
        frees_pending[s].delete();
        inject_mode[s] = 0;
        arrivals[s] = 0;
        releases[s] = 0;
        ecc_corrected[s] = 0;
        ecc_fatal[s] = 0;
        for (int r = 0; r < 7; r++) spills[s][r] = 0;
      end
    endfunction

    function void forget_ghosts();
      ghosts.delete();
    endfunction

    // Once a core reset has ended nothing from before it can leave on the release link. Spill records
    // written before the reset may still be read from host memory.
    function void forget_release_ghosts();
      ghost_t kept[$];
      foreach (ghosts[i])
        if (!ghosts[i].is_release) kept.push_back(ghosts[i]);
      ghosts = kept;
    endfunction
  endclass

endpackage
