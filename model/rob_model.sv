package rob_model_pkg;

  localparam int PORTS = 8;
  localparam int BANKS = 4;
  localparam int SLOTS = 256;
  localparam int OLDEST_AGE = 16;
  localparam int FORCED_AGE = 144;

  // A forced expiry reaches the frame builder seven edges after its strobe, so a header sent up to then may
  // precede the cut. A queued header can be held by a strobe that forces a crossing from 12 + W edges before
  // the trailer ahead of it (W of that frame) to 8 edges before the header, and after a frame that such a cut
  // left short.
  localparam int CUT_DELAY = 7;
  localparam int FORCE_BEFORE_TRAILER = 12;
  localparam int FORCE_BEFORE_HEADER = 8;

  // Behind a cut that ends at the trailer, a crossing that no frame selects expires in 5 edges and one that a
  // queued frame selects in 7, plus an edge for each fetch that takes the ring port from its read. A strobe
  // at least 16 j edges after the one that forced the cut crossing takes the j-th of them to the forced age,
  // and forces it only if it comes at most max(2 + 5 j, 6 j - 2) + 2 m edges after the trailer, m being the
  // selected crossings among the j.
  localparam int FORCE_PATH = 2;
  localparam int STROBE_SPACING = 16;
  localparam int QUEUE_DEPTH = 8;
  localparam int HISTORY = 1024;

  // Due crossings expire one at a time, in about 5 edges each. The testbench allows twice that before it
  // takes a crossing behind a backlog as surely expired.
  localparam int EXPIRY_STEP = 10;

  // how the latency check treated the last frame
  localparam int CHECK_NONE = 0;
  localparam int CHECK_FREE = 1;
  localparam int CHECK_SLOW = 2;
  localparam int CHECK_QUEUED = 3;

  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
  localparam logic [6:0] LATENCY_DEFAULT = 7'd64;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // read windows in clk edges
  localparam int EVENT_SLACK = 12;
  localparam int STORE_SLACK = 80;
  localparam int EXPIRY_SLACK = 40;
  localparam int SLOT_WAIT_SLACK = 16;

  typedef struct {
    int          serial;
    int          port;
    logic [47:0] hit;
    logic [7:0]  tag;
    bit          bad;
    int          taken;
  } hit_t;

  typedef struct {
    int edge_taken;
    bit stored;
    int serial;
  } recent_t;

  typedef struct {
    int serial;
    int bank;
    int edge_taken;
    int crossings_taken;
  } slot_wait_t;

  class crossing_record;
    int          number;
    logic [7:0]  tag;
    hit_t        hits[$];
    bit          ring_bad[2];
    bit          ring_unsure[2];
    bit          expiry_unsure;
    bit          late;
    bit          freed_early;
    bit          queued;
    bit          stopped;
    bit          backlog;
    int          sure_edge;

    function new(int number, logic [7:0] tag);
      this.number = number;
      this.tag = tag;
      ring_bad = '{0, 0};
      ring_unsure = '{0, 0};
      expiry_unsure = 0;
      late = 0;
      freed_early = 0;
      queued = 0;
      stopped = 0;
      backlog = 0;
      sure_edge = 0;
    endfunction

    function bit has_bad(int bank);
      foreach (hits[i])
        if (hits[i].port / 2 == bank && hits[i].bad)
          return 1;
      return 0;
    endfunction

    function int in_bank(int bank);
      int total = 0;
      foreach (hits[i])
        if (hits[i].port / 2 == bank)
          total++;
      return total;
    endfunction
  endclass

  class frame_record;
    int          serial;
    logic [63:0] header;
    int          trigger_edge;
    int          first;
    int          window;
    int          ahead;
    int          previous_trailer;
    hit_t        lane[32][$];
    int          expected[16];
    bit          group_bad[16];
    int          bad_reads[16];
    bit          started[16];
    bit          ring_bad[4][2];
    bit          ring_unsure[4][2];
    bit          crossing_unsure[4];
    bit          crossing_sent[4];
    bit          crossing_missing[4];
    bit          behind_backlog[4];
    bit          forced[4];
    logic [7:0]  tags[4];

    int          group;
    int          hits_seen;
    logic [31:0] parity_word;
    bit          receiving;
    bit          omitted_forced;
    bit          omitted_ring;
    bit          cut;
    bit          maybe;
    int          cut_edge;
    bit          cut_after_header;
    int          cut_drops;
    int          force_edge;
    int          header_edge;
    int          first_hit_edge;
    bit          ready_low;
    bit          backlog;
    bit          settling;

    function new();
      foreach (expected[g]) begin
        expected[g] = 0;
        group_bad[g] = 0;
        bad_reads[g] = 0;
        started[g] = 0;
      end
      foreach (forced[w]) begin
        ring_bad[w] = '{0, 0};
        ring_unsure[w] = '{0, 0};
        crossing_unsure[w] = 0;
        crossing_sent[w] = 0;
        crossing_missing[w] = 0;
        behind_backlog[w] = 0;
        forced[w] = 0;
        tags[w] = 0;
      end
      group = 0;
      hits_seen = 0;
      parity_word = 0;
      receiving = 0;
      omitted_forced = 0;
      omitted_ring = 0;
      cut = 0;
      maybe = 0;
      cut_edge = -1;
      cut_after_header = 0;
      cut_drops = 0;
      force_edge = -100000;
      header_edge = -1;
      first_hit_edge = -1;
      ready_low = 0;
      backlog = 0;
      settling = 0;
      ahead = 0;
    endfunction

    function bit holds(int number);
      return !cut && !maybe && number >= first && number < first + window;
    endfunction

    // Reads that failed hit words take (Interface, Triggers and Frames): one for each failed word, and two
    // when older words of its chain follow. Those ahead of the first hit word of their bank, or in a bank
    // that sends no hit word, add one edge each to the header and first-hit bounds; each of them may pause
    // the frame for one cycle.
    function int reads_ahead();
      int reads = 0;
      bit sent;
      for (int bank = 0; bank < BANKS; bank++) begin
        sent = 0;
        for (int w = 0; w < window; w++) begin
          if (!sent && expected[w * BANKS + bank] == 0)
            reads += bad_reads[w * BANKS + bank];
          if (expected[w * BANKS + bank] > 0)
            sent = 1;
        end
      end
      return reads;
    endfunction

    function int reads_failed();
      int reads = 0;
      foreach (bad_reads[g])
        reads += bad_reads[g];
      return reads;
    endfunction
  endclass

  class rob_model;

    // register file
    logic [6:0]  latency_reg;
    logic [1:0]  window_reg;
    logic [4:0]  inject_reg;

    // configuration in force
    int          latency_force;
    int          window_force;
    logic [4:0]  inject_force;

    // crossing count and store
    bit          synced;
    logic [7:0]  count;
    int          now;
    crossing_record store[int];
    frame_record frames[$];
    frame_record left_frame;
    int          event_counter;
    int          frame_serial;
    int          hit_serial;
    bit          flush_now;
    int          last_hit_edge[BANKS];
    recent_t     recent[$];

    // counters since the clk reset
    int          stored_hi, stored_lo, dropped_hi, dropped_lo;
    int          triggers_taken, triggers_dropped, sync_errors;
    int          stored_at_oldest, dropped_just_late;
    int          truncated_seen, truncated_open;
    int          parity_lo, parity_hi;
    bit          parity_unbounded;
    int          added[BANKS], removed_lo[BANKS], removed_hi[BANKS];
    int          taken_total, taken_unsure, age_drops;

    // hits that may be discarded for want of a slot
    slot_wait_t  slot_wait[BANKS][$];
    bit          at_risk[int];
    byte         fate[int];
    int          risk_counted[int];
    int          maybe_discarded[BANKS];
    int          hits_at_risk;
    int          slot_drops_seen;
    int          strobe_edge;
    int          flush_edge;

    // A link error flushes the store at the next strobe that wraps the count to 0. Until then a bank
    // whose links are in doubt may discard any hit.
    bit          link_flush_due;
    int          link_errors_seen;
    bit          link_doubt[BANKS];
    bit          bad_on_free_list[BANKS];
    int          added_at_clear[BANKS];
    bit          ring_link_unsure;

    // history for register reads
    logic [7:0]  h_count[HISTORY];
    bit          h_synced[HISTORY];
    int          h_waiting[HISTORY];
    int          h_stored_lo[HISTORY], h_stored_hi[HISTORY];
    int          h_dropped_lo[HISTORY], h_dropped_hi[HISTORY];
    int          h_taken[HISTORY], h_dropped_triggers[HISTORY], h_sync[HISTORY];
    int          h_trunc_lo[HISTORY], h_trunc_hi[HISTORY];
    int          h_parity_lo[HISTORY], h_parity_hi[HISTORY];
    bit          h_parity_open[HISTORY];
    int          h_added[BANKS][HISTORY], h_removed_lo[BANKS][HISTORY], h_removed_hi[BANKS][HISTORY];
    logic [31:0] h_latency[HISTORY], h_window[HISTORY], h_inject[HISTORY];
    int          clk_reset_edge;
    int          backlog_edge[BANKS];
    int          release_edge;
    int          trailer_edge;
    int          trailer_window;
    bit          trailer_short;
    bit          ready_low_since_trailer;
    int          force_edges[$];
    frame_record long_expiry_frame;
    int          long_expiry_end;
    int          long_expiry_strobe;
    int          long_expiry_crossing;

    // settling time of a latency change
    bit          settle_open;
    int          settle_strobe;

    // edge by which every crossing due so far has surely expired, unless a raise stopped it
    int          expiry_clear;
    int          stop_edge;

    // frame check results
    int          lost_hits;
    int          frames_done;
    int          frames_checked_latency;
    int          frames_queued_checked;
    int          frames_checked_slow;
    int          max_slow_header_latency;
    int          max_queue_gap;
    int          max_header_latency;
    int          max_first_hit_latency;
    int          max_overhead;
    int          frames_cut_after_header;
    int          max_cut_pause;
    int          frames_forced;
    int          frames_forced_short;
    int          frames_overhead;
    int          last_header_delay;
    int          last_frame_hits;
    int          last_check_serial;
    int          last_check_kind;
    int          last_check_header;
    int          last_check_first;
    int          last_check_distance;
    bit          last_check_settling;
    int          backlog_frames;
    int          backlog_sent;
    int          backlog_missing;
    int          queue_idle[64];
    string       notes[$];

    function new();
      latency_reg = LATENCY_DEFAULT;
      window_reg = 0;
      inject_reg = 0;
      latency_force = effective_latency(LATENCY_DEFAULT, 1);
      window_force = 1;
      inject_force = 0;
      event_counter = 0;
      frame_serial = 0;
      hit_serial = 0;
      lost_hits = 0;
      frames_done = 0;
      frames_checked_latency = 0;
      frames_queued_checked = 0;
      frames_checked_slow = 0;
      max_slow_header_latency = 0;
      max_queue_gap = 0;
      max_header_latency = 0;
      max_first_hit_latency = 0;
      max_overhead = 0;
      frames_cut_after_header = 0;
      max_cut_pause = 0;
      frames_forced = 0;
      frames_forced_short = 0;
      frames_overhead = 0;
      release_edge = 0;
      trailer_edge = -100;
      trailer_window = 1;
      trailer_short = 0;
      ready_low_since_trailer = 1;
      force_edges.delete();
      settle_open = 0;
      settle_strobe = -1000;
      backlog_frames = 0;
      backlog_sent = 0;
      backlog_missing = 0;
      last_check_serial = -1;
      last_check_kind = CHECK_NONE;
      foreach (queue_idle[i])
        queue_idle[i] = 0;
      foreach (backlog_edge[b])
        backlog_edge[b] = -100000;
      clear_clk_domain(0);
      for (int i = 0; i < HISTORY; i++)
        snapshot(i);
    endfunction

    static function int effective_latency(int programmed, int window);
      return programmed < window + 17 ? window + 17 : programmed;
    endfunction

    function void clear_clk_domain(int e);
      synced = 0;
      count = 0;
      now = 0;
      store.delete();
      frames.delete();
      left_frame = null;
      recent.delete();
      event_counter = 0;
      flush_now = 0;
      stored_hi = 0;
      stored_lo = 0;
      dropped_hi = 0;
      dropped_lo = 0;
      triggers_taken = 0;
      triggers_dropped = 0;
      stored_at_oldest = 0;
      dropped_just_late = 0;
      sync_errors = 0;
      truncated_seen = 0;
      truncated_open = 0;
      parity_lo = 0;
      parity_hi = 0;
      parity_unbounded = 0;
      taken_total = 0;
      taken_unsure = 0;
      age_drops = 0;
      at_risk.delete();
      fate.delete();
      risk_counted.delete();
      hits_at_risk = 0;
      slot_drops_seen = 0;
      strobe_edge = e;
      flush_edge = -1000;
      foreach (added[b]) begin
        added[b] = 0;
        removed_lo[b] = 0;
        removed_hi[b] = 0;
        last_hit_edge[b] = -1000;
        maybe_discarded[b] = 0;
        slot_wait[b].delete();
        link_doubt[b] = 0;
        bad_on_free_list[b] = 0;
        added_at_clear[b] = 0;
      end
      link_flush_due = 0;
      link_errors_seen = 0;
      ring_link_unsure = 0;
      long_expiry_frame = null;
      long_expiry_end = -100000;
      long_expiry_strobe = -100000;
      long_expiry_crossing = 0;
      expiry_clear = -100000;
      stop_edge = -1;
      clk_reset_edge = e;
    endfunction

    function void clk_reset(int e);
      clear_clk_domain(e);
    endfunction

    function void axi_reset(int e);
      int previous = register_latency();
      latency_reg = LATENCY_DEFAULT;
      window_reg = 0;
      inject_reg = 0;
      latency_written(e, previous);
    endfunction

    function int register_latency();
      return effective_latency(int'(latency_reg), int'(window_reg) + 1);
    endfunction

    // A trigger from the edge that changes the effective latency up to edge S + 4 + W, with S the strobe that
    // takes the value, is in its settling time. A trigger sampled at the edge of the change counts too.
    function void latency_written(int e, int previous);
      stop_backlog(e);
      if (register_latency() == previous)
        return;
      settle_open = 1;
      foreach (frames[i])
        if (frames[i].trigger_edge == e)
          frames[i].settling = 1;
    endfunction

    function bit frame_pending();
      return frames.size() > 0;
    endfunction

    function int waiting();
      return frames.size();
    endfunction

    function int used(int bank);
      return link_doubt[bank] ? SLOTS : added[bank] - removed_lo[bank];
    endfunction

    function void note(string text);
      notes.push_back(text);
    endfunction

    function void edge_begin(int e, bit strobe, bit sync);
      flush_now = synced && strobe && (sync && count != 8'd255 || count == 8'd255 && link_flush_due);
    endfunction

    // A refill word with a link turned by the bench may be counted in PARITY_ERRORS from now on.
    function void link_upset();
      parity_hi++;
    endfunction

    // a failed refill word of a bank (bank 0 to 3), or a failed ring word at its expiry read (bank -1),
    // which is counted already
    function void link_error(int e, int bank);
      if (!synced)
        return;
      if (bank >= 0)
        parity_lo++;
      link_flush_due = 1;
      link_errors_seen++;
      if (bank < 0 || link_doubt[bank])
        return;
      link_doubt[bank] = 1;
      foreach (slot_wait[bank][i])
        if (!at_risk.exists(slot_wait[bank][i].serial))
          mark_risk(slot_wait[bank][i], e);
    endfunction

    function crossing_record get_crossing(int number, logic [7:0] tag);
      if (!store.exists(number))
        store[number] = new(number, tag);
      return store[number];
    endfunction

    function bit hit(int e, int port, logic [55:0] word);
      logic [7:0] tag;
      logic [7:0] age;
      crossing_record record;
      hit_t entry;
      recent_t item;
      slot_wait_t waiter;
      int bank;
      tag = word[55:48];
      age = count - tag;
      bank = port / 2;
      last_hit_edge[bank] = e;
      if (flush_now)
        return 0;
      item.edge_taken = e;
      item.serial = -1;
      taken_total++;
      if (age > OLDEST_AGE) begin
        dropped_just_late += age == OLDEST_AGE + 1;
        dropped_hi++;
        dropped_lo++;
        age_drops++;
        item.stored = 0;
        recent.push_back(item);
        return 0;
      end
      entry.serial = hit_serial++;
      entry.port = port;
      entry.hit = word[47:0];
      entry.tag = tag;
      entry.bad = inject_force[bank];
      entry.taken = e;
      record = get_crossing(now - int'(age), tag);
      record.hits.push_back(entry);
      added[bank]++;
      stored_at_oldest += age == OLDEST_AGE;
      stored_hi++;
      stored_lo++;
      item.stored = 1;
      item.serial = entry.serial;
      recent.push_back(item);
      waiter.serial = entry.serial;
      waiter.bank = bank;
      waiter.edge_taken = e;
      waiter.crossings_taken = now;
      slot_wait[bank].push_back(waiter);
      if (link_doubt[bank])
        mark_risk(waiter, e);
      return 1;
    endfunction

    // A hit may wait for a slot until the count has advanced twice, and may be discarded then only if its
    // bank filled meanwhile. Filled means that the other hits taken, less the latest possible expiries,
    // could hold every slot.
    function void watch_slots(int e);
      int late = older(e, EXPIRY_SLACK) % HISTORY;
      for (int bank = 0; bank < BANKS; bank++) begin
        while (slot_wait[bank].size() > 0 && waited_out(slot_wait[bank][0], e))
          void'(slot_wait[bank].pop_front());
        if (added[bank] - 1 - h_removed_lo[bank][late] < SLOTS)
          continue;
        foreach (slot_wait[bank][i])
          if (!at_risk.exists(slot_wait[bank][i].serial))
            mark_risk(slot_wait[bank][i], e);
      end
    endfunction

    function bit has_room(int bank, int e);
      return !link_doubt[bank] && added[bank] - h_removed_lo[bank][older(e, EXPIRY_SLACK) % HISTORY] < SLOTS;
    endfunction

    function bit waited_out(slot_wait_t waiter, int e);
      return now > waiter.crossings_taken + 2 || (now == waiter.crossings_taken + 2 && e > strobe_edge + SLOT_WAIT_SLACK);
    endfunction

    function void mark_risk(slot_wait_t waiter, int e);
      int first = waiter.edge_taken;
      at_risk[waiter.serial] = 1;
      risk_counted[waiter.serial] = waiter.bank;
      maybe_discarded[waiter.bank]++;
      hits_at_risk++;
      stored_lo--;
      dropped_hi++;

      // register reads since the hit was taken must allow for its discard too
      if (first < e - HISTORY + 1)
        first = e - HISTORY + 1;
      for (int k = first; k < e; k++) begin
        h_stored_lo[k % HISTORY]--;
        h_dropped_hi[k % HISTORY]++;
      end
    endfunction

    function bit may_discard(hit_t entry);
      return at_risk.exists(entry.serial) && !(fate.exists(entry.serial) && fate[entry.serial] == 1);
    endfunction

    // a frame showed whether a hit at risk was stored
    function void settle_fate(hit_t entry, bit shown);
      if (!at_risk.exists(entry.serial) || fate.exists(entry.serial))
        return;
      fate[entry.serial] = shown ? 1 : 2;
      if (shown) begin
        stored_lo++;
        dropped_hi--;
        if (risk_counted.exists(entry.serial)) begin
          maybe_discarded[risk_counted[entry.serial]]--;
          risk_counted.delete(entry.serial);
        end
      end else begin
        dropped_lo++;
        stored_hi--;
        slot_drops_seen++;
      end
    endfunction

    function bit trigger(int e, logic [7:0] tag);
      frame_record frame;
      logic [7:0] oldest;
      if (!synced)
        return 0;

      // The queue entry of a frame leaves one edge after its trailer, so a trigger at the trailer's own
      // edge still finds that frame waiting.
      if (frames.size() + (trailer_edge == e) >= QUEUE_DEPTH) begin
        triggers_dropped++;
        return 0;
      end
      frame = new();
      frame.serial = frame_serial++;
      frame.trigger_edge = e;
      frame.window = window_force;
      frame.first = now - latency_force;
      frame.ahead = frames.size();
      frame.previous_trailer = trailer_edge;
      frame.settling = settle_open || e <= settle_strobe + 4 + window_force;
      oldest = count - 8'(latency_force);
      frame.header = {event_counter[31:0], 6'd0, 2'(window_force - 1), oldest, count, tag};
      for (int w = 0; w < frame.window; w++) begin
        frame.tags[w] = oldest + 8'(w);
        if (store.exists(frame.first + w))
          fill_crossing(frame, w, store[frame.first + w]);
      end
      frames.push_back(frame);
      event_counter++;
      triggers_taken++;
      return 1;
    endfunction

    function void fill_crossing(frame_record frame, int w, crossing_record record);
      hit_t kept[$];
      int last_bad;
      int group;
      frame.crossing_unsure[w] = record.expiry_unsure;
      frame.behind_backlog[w] = record.backlog && record.expiry_unsure;
      for (int k = 0; k < 2; k++) begin
        frame.ring_bad[w][k] = record.ring_bad[k];
        frame.ring_unsure[w][k] = record.ring_unsure[k];
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        group = w * BANKS + bank;
        kept.delete();
        last_bad = -1;
        foreach (record.hits[i])
          if (record.hits[i].port / 2 == bank) begin
            kept.push_back(record.hits[i]);
            if (record.hits[i].bad)
              last_bad = kept.size() - 1;
          end
        frame.group_bad[group] = last_bad >= 0;
        if (record.ring_bad[bank / 2])
          continue;
        if (last_bad >= 0)
          frame.bad_reads[group] = last_bad > 0 ? 2 : 1;

        // the readout runs newest first and stops at the newest failed word
        for (int i = kept.size() - 1; i > last_bad; i--)
          frame.lane[group * 2 + (kept[i].port % 2)].push_back(kept[i]);
        frame.expected[group] = kept.size() - 1 - last_bad;
      end
    endfunction

    function bit held(int number);
      foreach (frames[i])
        if (frames[i].holds(number))
          return 1;
      return 0;
    endfunction

    function void free_early(crossing_record record);
      if (record.freed_early)
        return;
      record.freed_early = 1;
      for (int bank = 0; bank < BANKS; bank++)
        if (!record.ring_bad[bank / 2])
          removed_hi[bank] += record.in_bank(bank);
      foreach (record.hits[i])
        if (risk_counted.exists(record.hits[i].serial)) begin
          maybe_discarded[risk_counted[record.hits[i].serial]]--;
          risk_counted.delete(record.hits[i].serial);
        end
    endfunction

    function void release_crossing(int number);
      crossing_record record = store[number];
      free_early(record);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (!record.ring_bad[bank / 2] && !record.ring_unsure[bank / 2])
          removed_lo[bank] += record.in_bank(bank);
        if (record.has_bad(bank)) begin
          parity_unbounded = 1;
          bad_on_free_list[bank] = 1;
        end
      end

      // a ring word that fails its expiry read is a link error
      if (record.ring_bad[0] || record.ring_bad[1])
        link_error(strobe_edge, -1);
      else if (record.ring_unsure[0] || record.ring_unsure[1])
        ring_link_unsure = 1;
      if (record.ring_bad[0] || record.ring_bad[1] || record.ring_unsure[0] || record.ring_unsure[1])
        parity_hi += 2;
      store.delete(number);
    endfunction

    // A crossing that becomes due late (lowered latency, finished trigger) may expire at any strobe
    // up to the forced age, so its slots count as surely free only at that age.
    function void expire_all();
      int numbers[$];
      int age;
      crossing_record record;
      foreach (store[n])
        numbers.push_back(n);
      foreach (numbers[i]) begin
        record = store[numbers[i]];
        age = now - numbers[i];
        if (record.late) begin
          if (age >= FORCED_AGE) begin
            if (held(numbers[i]))
              force_crossing(numbers[i]);
            release_crossing(numbers[i]);
          end
          continue;
        end
        if (record.queued || age < latency_force + 8)
          continue;
        if (!held(numbers[i])) begin
          if (age == latency_force + 8 && expiry_clear <= strobe_edge) begin
            release_crossing(numbers[i]);
            expiry_clear = strobe_edge + EXPIRY_STEP;
          end else if (age == latency_force + 8) begin
            queue_expiry(record);
          end else begin
            record.late = 1;
            record.expiry_unsure = 1;
            free_early(record);
            expiry_clear = (expiry_clear > strobe_edge ? expiry_clear : strobe_edge) + EXPIRY_STEP;
          end
        end else if (age >= FORCED_AGE) begin
          force_crossing(numbers[i]);
          release_crossing(numbers[i]);
        end else begin
          free_early(record);
        end
      end

      // A held crossing is forced whether or not it holds hits. Behind a long forced expiry the crossing that
      // reaches the forced age is overdue even when no frame holds it.
      if (!store.exists(now - FORCED_AGE) && held(now - FORCED_AGE))
        force_crossing(now - FORCED_AGE);
      if (long_expiry_frame != null || strobe_edge <= long_expiry_end)
        add_force_edge(strobe_edge);
    endfunction

    // A crossing that becomes due while older ones wait for their expiry can expire only after them, and a
    // raise written meanwhile keeps it. Until the backlog has surely passed it, a frame may hold it whole or
    // miss it in full.
    function void queue_expiry(crossing_record record);
      record.queued = 1;
      record.backlog = 1;
      record.stopped = 0;
      record.expiry_unsure = 1;
      record.sure_edge = expiry_clear + EXPIRY_STEP;
      expiry_clear = record.sure_edge;
      free_early(record);
      stop_backlog(strobe_edge);
    endfunction

    // A crossing is due only under both the latency in force and the one written for the next strobe, so a
    // raise stops the backlog, and a write back starts it again later by as long as it was stopped.
    function void stop_backlog(int e);
      bit stop;
      bit any = 0;
      foreach (store[n])
        if (store[n].queued) begin
          stop = now - n < register_latency() + 8;
          any |= stop;
          if (stop && !store[n].stopped) begin
            store[n].stopped = 1;
            if (stop_edge < 0)
              stop_edge = e;
          end else if (!stop && store[n].stopped) begin
            store[n].stopped = 0;
            store[n].sure_edge += e - stop_edge + 2;
          end
        end
      if (!any)
        stop_edge = -1;
    endfunction

    function void release_queued(int e);
      int numbers[$];
      foreach (store[n])
        if (store[n].queued && !store[n].stopped && store[n].sure_edge <= e && !held(n))
          numbers.push_back(n);
      foreach (numbers[i])
        release_crossing(numbers[i]);
    endfunction

    function void add_force_edge(int e);
      if (force_edges.size() == 0 || force_edges[$] != e)
        force_edges.push_back(e);
    endfunction

    // The expiry waits for the chases of the frame at the head of the queue, so it can last until that
    // frame's trailer when hits of the crossing are still to be sent.
    function void force_crossing(int number);
      int w;
      foreach (frames[i])
        if (frames[i].holds(number)) begin
          w = number - frames[i].first;
          frames[i].forced[w] = 1;
          frames[i].cut_after_header |= frames[i].receiving;
          frames[i].force_edge = strobe_edge;
          add_force_edge(strobe_edge);
          if (i == 0)
            for (int lane = w * BANKS * 2; lane < (w + 1) * BANKS * 2; lane++)
              if (frames[0].lane[lane].size() > 0) begin
                if (long_expiry_frame != frames[0]) begin
                  long_expiry_strobe = strobe_edge;
                  long_expiry_crossing = number;
                end
                long_expiry_frame = frames[0];
              end
        end
    endfunction

    function void take_config(int e);
      int old_latency = latency_force;
      if (settle_open) begin
        settle_open = 0;
        settle_strobe = e;
      end
      window_force = int'(window_reg) + 1;
      latency_force = effective_latency(int'(latency_reg), window_force);
      inject_force = inject_reg;

      // The crossing reaching the old expiry age at this strobe may or may not expire.
      if (latency_force > old_latency)
        foreach (store[n])
          if (now - n == old_latency + 8 && !held(n)) begin
            store[n].expiry_unsure = 1;
            free_early(store[n]);
          end

      // queued crossings that the new latency leaves undue are kept, as far as the backlog had not reached them
      foreach (store[n])
        if (store[n].queued && now - n < latency_force + 8) begin
          store[n].queued = 0;
          store[n].stopped = 0;
        end
      stop_backlog(e);
    endfunction

    function void strobe(int e, bit sync);
      logic [4:0] inject_before;
      crossing_record record;
      int closing;
      if (!synced) begin
        if (!sync)
          return;
        strobe_edge = e;
        synced = 1;
        count = 0;
        now++;
        take_config(e);
        return;
      end
      inject_before = inject_force;
      strobe_edge = e;
      if (flush_now) begin
        if (count != 8'd255)
          sync_errors++;
        flush(e);
        count = 0;
      end else begin
        if (count == 8'd255)
          wrap_check();
        count++;
      end
      now++;
      take_config(e);

      for (int bank = 0; bank < BANKS; bank++)
        if (inject_force[bank] != inject_before[bank] && last_hit_edge[bank] > e - 12)
          note($sformatf("a hit of bank %0d was taken %0d edges before the parity injection changed", bank, e - last_hit_edge[bank]));

      closing = now - (OLDEST_AGE + 1);
      if (inject_force[4] || inject_before[4]) begin
        record = get_crossing(closing, count - 8'(OLDEST_AGE + 1));
        for (int k = 0; k < 2; k++) begin
          record.ring_bad[k] = inject_force[4] && inject_before[4];
          record.ring_unsure[k] = inject_force[4] != inject_before[4];
        end
      end
      expire_all();
    endfunction

    // Without a link error seen, a wrap must not meet one that the bench cannot place in time.
    function void wrap_check();
      if (ring_link_unsure)
        note("a ring word of unsure parity expired before a wrap, so the flush there cannot be predicted");
      foreach (bad_on_free_list[b])
        if (bad_on_free_list[b] && added[b] - added_at_clear[b] > SLOTS)
          note($sformatf("a hit word of bank %0d stored with wrong parity may have been refilled before a wrap", b));
    endfunction

    function void flush(int e);
      int numbers[$];
      flush_edge = e;
      long_expiry_frame = null;
      expiry_clear = -100000;
      stop_edge = -1;
      link_flush_due = 0;
      ring_link_unsure = 0;
      foreach (link_doubt[b]) begin
        link_doubt[b] = 0;
        bad_on_free_list[b] = 0;
        added_at_clear[b] = added[b];
      end
      foreach (recent[i])
        if (recent[i].edge_taken > e - STORE_SLACK) begin
          taken_unsure++;
          if (recent[i].stored && !at_risk.exists(recent[i].serial))
            stored_lo--;
          else if (!recent[i].stored)
            dropped_lo--;
        end
      recent.delete();
      risk_counted.delete();
      foreach (store[n])
        numbers.push_back(n);
      foreach (numbers[i])
        store.delete(numbers[i]);
      foreach (added[b]) begin
        removed_lo[b] = added[b];
        removed_hi[b] = added[b];
        maybe_discarded[b] = 0;
        slot_wait[b].delete();
      end
      if (frames.size() > 0) begin
        if (frames[0].receiving) begin
          frames[0].cut = 1;
          frames[0].cut_edge = e;
          while (frames.size() > 1)
            void'(frames.pop_back());
        end else begin
          frames[0].maybe = 1;
          frames[0].cut = 1;
          frames[0].cut_edge = e;
          while (frames.size() > 1)
            void'(frames.pop_back());
        end
      end
    endfunction

    function void drop_unsent();
      if (frames.size() > 0 && frames[0].maybe && !frames[0].receiving)
        void'(frames.pop_front());
    endfunction

    function logic [1:0] write(int e, logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
      logic [31:0] value;
      int previous = register_latency();
      case ({address[11:2], 2'b00})
        12'h004: begin
          value = merge({25'd0, latency_reg}, data, strobes);
          latency_reg = value[6:0];
        end
        12'h008: begin
          value = merge({30'd0, window_reg}, data, strobes);
          window_reg = value[1:0];
        end
        12'h00C: begin
          value = merge({27'd0, inject_reg}, data, strobes);
          inject_reg = value[4:0];
        end
        12'h000, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038: ;
        default: return SLVERR;
      endcase
      latency_written(e, previous);
      return OKAY;
    endfunction

    static function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobes);
      logic [31:0] value = old;
      for (int i = 0; i < 4; i++)
        if (strobes[i])
          value[8 * i +: 8] = data[8 * i +: 8];
      return value;
    endfunction

    function void cycle_info(int e, bit ready, logic [BANKS-1:0] backlog);
      if (!ready)
        ready_low_since_trailer = 1;
      foreach (backlog[b])
        if (backlog[b])
          backlog_edge[b] = e;
      foreach (frames[i]) begin
        if (!ready && (frames[i].first_hit_edge < 0 || frames[i].header_edge < 0))
          frames[i].ready_low = 1;
        if (backlog != 0 && frames[i].first_hit_edge < 0)
          frames[i].backlog = 1;
      end
    endfunction

    function void snapshot(int e);
      int i = e % HISTORY;
      h_count[i] = count;
      h_synced[i] = synced;
      h_waiting[i] = frames.size();
      h_stored_lo[i] = stored_lo;
      h_stored_hi[i] = stored_hi;
      h_dropped_lo[i] = dropped_lo;
      h_dropped_hi[i] = dropped_hi;
      h_taken[i] = triggers_taken;
      h_dropped_triggers[i] = triggers_dropped;
      h_sync[i] = sync_errors;
      h_trunc_lo[i] = truncated_seen;
      h_trunc_hi[i] = truncated_seen + frames.size();
      h_parity_lo[i] = parity_lo;
      h_parity_hi[i] = parity_hi + open_parity();
      h_parity_open[i] = parity_unbounded;
      h_latency[i] = {25'd0, latency_reg};
      h_window[i] = {30'd0, window_reg};
      h_inject[i] = {27'd0, inject_reg};
      foreach (added[b]) begin
        h_added[b][i] = added[b];
        h_removed_lo[b][i] = removed_lo[b];
        h_removed_hi[b][i] = removed_hi[b];
      end
    endfunction

    function int open_parity();
      int total = 0;
      foreach (frames[i])
        for (int g = 0; g < 16; g++)
          total += frames[i].group_bad[g] + (g % 2 == 0 ? frames[i].ring_bad[g / 4][(g % 4) / 2] + frames[i].ring_unsure[g / 4][(g % 4) / 2] : 0);
      return total;
    endfunction

    // A due crossing expires once the last frame that holds it has left, under the latency in force after
    // the edge of its trailer. A later raise of L can make a trigger select it again, and find it empty.
    function void expire_left();
      if (left_frame == null)
        return;
      for (int n = left_frame.first; n < left_frame.first + left_frame.window; n++)
        if (store.exists(n) && !held(n) && now - n >= latency_force + 8 && !store[n].queued) begin
          store[n].expiry_unsure = 1;
          expiry_clear = (expiry_clear > trailer_edge ? expiry_clear : trailer_edge) + EXPIRY_STEP;
        end
      left_frame = null;
    endfunction

    function void end_edge(int e);
      while (recent.size() > 0 && recent[0].edge_taken <= e - STORE_SLACK)
        void'(recent.pop_front());
      expire_left();
      release_queued(e);
      watch_slots(e);
      snapshot(e);
    endfunction

    function string word(int e, logic [63:0] data, bit last);
      frame_record frame;
      string problem;
      if (frames.size() > 0 && !frames[0].receiving)
        while (frames.size() > 0 && frames[0].maybe && frames[0].header != data)
          void'(frames.pop_front());
      if (frames.size() == 0)
        return $sformatf("word %016h (last %0d) with no frame expected", data, last);
      frame = frames[0];
      if (!frame.receiving) begin
        if (last)
          return $sformatf("frame %0d: trailer %016h where the header %016h was expected", frame.serial, data, frame.header);
        if (data != frame.header)
          return $sformatf("frame %0d: header %016h, expected %016h", frame.serial, data, frame.header);
        frame.receiving = 1;
        frame.header_edge = e;
        last_header_delay = e - frame.trigger_edge;
        frame.cut_after_header = e <= frame.force_edge + CUT_DELAY;
        return queue_gap_check(e, frame);
      end
      if (!last)
        return hit_word(e, frame, data);
      problem = trailer(e, frame, data);
      last_frame_hits = frame.hits_seen;
      trailer_edge = e;
      trailer_window = frame.window;
      trailer_short = frame.cut_after_header && frame.cut_drops > 0;
      ready_low_since_trailer = 0;
      if (frame == long_expiry_frame) begin
        long_expiry_frame = null;
        long_expiry_end = overdue_end(e);
      end
      left_frame = frames.pop_front();
      frames_done++;
      return problem;
    endfunction

    // last strobe that can still force a crossing behind the cut, with frames[0] the cut frame at its trailer
    function int overdue_end(int e);
      int selected = 0;
      int margin;
      int last = e + 1;
      for (int j = 1; j <= FORCED_AGE; j++) begin
        for (int i = 1; i < frames.size(); i++)
          if (frames[i].holds(long_expiry_crossing + j)) begin
            selected++;
            break;
          end
        margin = (2 + 5 * j > 6 * j - 2 ? 2 + 5 * j : 6 * j - 2) + FORCE_PATH * selected;
        if (long_expiry_strobe + STROBE_SPACING * j > e + margin)
          break;
        last = e + margin;
      end
      return last;
    endfunction

    function string hit_word(int e, frame_record frame, logic [63:0] data);
      int port = int'(data[50:48]);
      int bank = port / 2;
      int lane;
      int found;
      string problem;
      if (frame.first_hit_edge < 0)
        frame.first_hit_edge = e;
      frame.hits_seen++;
      frame.parity_word ^= data[63:32] ^ data[31:0];
      if (data[55:51] != 0)
        return $sformatf("frame %0d: hit word %016h has bits 55:51 set", frame.serial, data);
      for (int group = frame.group; group < frame.window * BANKS; group++) begin
        if (group % BANKS != bank)
          continue;
        lane = group * 2 + port % 2;
        found = -1;
        foreach (frame.lane[lane][i]) begin
          if (frame.lane[lane][i].hit == data[47:0] && frame.lane[lane][i].tag == data[63:56]) begin
            found = i;
            break;
          end
          if (!may_discard(frame.lane[lane][i]))
            break;
        end
        if (found < 0)
          continue;
        if (fate.exists(frame.lane[lane][found].serial) && fate[frame.lane[lane][found].serial] == 2)
          return $sformatf("frame %0d: hit word %016h was missing from an earlier frame of its crossing", frame.serial, data);
        if (frame.crossing_missing[group / BANKS])
          return $sformatf("frame %0d: hit word %016h of crossing %02h, which was missing in an earlier bank", frame.serial,
                           data, frame.tags[group / BANKS]);
        frame.crossing_sent[group / BANKS] = 1;
        for (int skipped = frame.group; skipped < group; skipped++) begin
          problem = leave(frame, skipped);
          if (problem != "")
            return problem;
        end

        // hits that the bank stored are read newest first, so those passed over were discarded
        for (int i = 0; i < found; i++)
          settle_fate(frame.lane[lane].pop_front(), 0);
        settle_fate(frame.lane[lane].pop_front(), 1);
        frame.started[group] = 1;
        frame.group = group;
        return "";
      end
      return $sformatf("frame %0d: hit word %016h (port %0d, tag %02h) is not the next hit of any remaining group; %s",
                       frame.serial, data, port, data[63:56], next_expected(frame));
    endfunction

    function string next_expected(frame_record frame);
      for (int group = frame.group; group < frame.window * BANKS; group++)
        for (int k = 0; k < 2; k++)
          if (frame.lane[group * 2 + k].size() > 0)
            return $sformatf("next expected %02h_%012h from port %0d", frame.lane[group * 2 + k][0].tag,
                             frame.lane[group * 2 + k][0].hit, frame.lane[group * 2 + k][0].port);
      return "no hit expected";
    endfunction

    function string leave(frame_record frame, int group);
      int w = group / BANKS;
      int bank = group % BANKS;
      int left = 0;
      bit complete = !frame.cut && !frame.forced[w] && !frame.ring_bad[w][bank / 2] && !frame.group_bad[group]
                     && (frame.started[group] || (!frame.crossing_unsure[w] && !frame.ring_unsure[w][bank / 2]));
      for (int k = 0; k < 2; k++)
        foreach (frame.lane[group * 2 + k][i])
          left += !may_discard(frame.lane[group * 2 + k][i]);

      // A cut after the header drops whatever the bank holds of the crossing. That includes hits at risk of a
      // full bank, because the bank may have found slots for any of them.
      if (frame.forced[w] && frame.cut_after_header)
        frame.cut_drops += frame.lane[group * 2].size() + frame.lane[group * 2 + 1].size();
      if (left == 0) begin
        for (int k = 0; k < 2; k++) begin
          if (complete)
            foreach (frame.lane[group * 2 + k][i])
              settle_fate(frame.lane[group * 2 + k][i], 0);
          frame.lane[group * 2 + k].delete();
        end
        return "";
      end

      // A forced expiry stops the reading anywhere, so each port keeps a prefix of its hits.
      if (frame.forced[w]) begin
        frame.omitted_forced = 1;
        frame.lane[group * 2].delete();
        frame.lane[group * 2 + 1].delete();
        return "";
      end
      // an expired crossing is missing in full
      if (!frame.started[group] && (frame.crossing_unsure[w] || frame.ring_unsure[w][bank / 2])) begin
        if (frame.ring_unsure[w][bank / 2])
          frame.omitted_ring = 1;
        else if (frame.crossing_sent[w])
          return $sformatf("frame %0d: %0d hits of crossing %02h bank %0d are missing after hits of its other banks were sent",
                           frame.serial, left, frame.tags[w], bank);
        else
          frame.crossing_missing[w] = 1;
        frame.lane[group * 2].delete();
        frame.lane[group * 2 + 1].delete();
        return "";
      end
      if (frame.cut)
        return "";
      lost_hits += left;
      return $sformatf("frame %0d: %0d hits of crossing %02h bank %0d are missing (%s)", frame.serial, left,
                       frame.tags[w], bank, next_expected(frame));
    endfunction

    function string trailer(int e, frame_record frame, logic [63:0] data);
      string problem;
      int must, may;
      bit trunc_needed, trunc_allowed;
      bit forced = 0;
      int w, bank;
      for (int group = frame.group; group < frame.window * BANKS; group++) begin
        problem = leave(frame, group);
        if (problem != "")
          return problem;
      end
      for (w = 0; w < frame.window; w++)
        if (frame.behind_backlog[w] && (frame.crossing_sent[w] || frame.crossing_missing[w])) begin
          backlog_frames++;
          backlog_sent += frame.crossing_sent[w];
          backlog_missing += frame.crossing_missing[w];
        end
      if (data[31:18] != 0)
        return $sformatf("frame %0d: trailer %016h has bits 31:18 set", frame.serial, data);
      if (int'(data[15:0]) != frame.hits_seen)
        return $sformatf("frame %0d: trailer counts %0d hits, %0d were sent", frame.serial, data[15:0], frame.hits_seen);
      if (data[63:32] != frame.parity_word)
        return $sformatf("frame %0d: trailer parity %08h, expected %08h", frame.serial, data[63:32], frame.parity_word);

      // truncation flag
      for (int i = 0; i < frame.window; i++)
        forced |= frame.forced[i];
      trunc_needed = frame.cut || frame.omitted_forced;
      trunc_allowed = trunc_needed || forced;
      if (data[16] && !trunc_allowed)
        return $sformatf("frame %0d: truncation flag set, but no selected crossing was expired by force", frame.serial);
      if (!data[16] && trunc_needed)
        return $sformatf("frame %0d: truncation flag clear, expected set", frame.serial);
      truncated_seen += data[16];
      frames_forced += forced;
      frames_forced_short += frame.omitted_forced;

      // parity-error flag
      must = 0;
      may = 0;
      for (w = 0; w < frame.window; w++) begin
        for (int k = 0; k < 2; k++) begin
          if (frame.ring_bad[w][k]) begin
            if (frame.forced[w])
              may++;
            else
              must++;
          end
          if (frame.ring_unsure[w][k])
            may++;
        end
        for (bank = 0; bank < BANKS; bank++)
          if (frame.group_bad[w * BANKS + bank] && !frame.ring_bad[w][bank / 2]) begin
            if (!frame.forced[w] && (frame.started[w * BANKS + bank] || (!frame.crossing_unsure[w] && !frame.ring_unsure[w][bank / 2])))
              must++;
            else
              may++;
          end
      end
      if (frame.omitted_ring)
        must++;
      if (frame.cut) begin
        may += must;
        must = 0;
      end
      if (data[17] && must + may == 0)
        return $sformatf("frame %0d: parity-error flag set, but no failed word was read", frame.serial);
      if (!data[17] && must > 0)
        return $sformatf("frame %0d: parity-error flag clear, expected set", frame.serial);
      parity_lo += must;
      parity_hi += must + may;

      if (!frame.cut)
        return latency_check(e, frame);
      return "";
    endfunction

    function string latency_check(int e, frame_record frame);
      int header_latency, first_latency;
      int reads = frame.reads_ahead();
      bit after_trailer, other;
      string reason;
      after_trailer = frame.ahead > 0 || frame.trigger_edge - frame.previous_trailer < 6 + frame.window;
      other = frame.ready_low || frame.backlog || frame.trigger_edge - release_edge < 4;
      foreach (backlog_edge[b])
        if (frame.trigger_edge - backlog_edge[b] < 64)
          other = 1;
      header_latency = frame.header_edge - frame.trigger_edge;
      first_latency = frame.first_hit_edge - frame.trigger_edge;
      last_check_serial = frame.serial;
      last_check_kind = CHECK_NONE;
      last_check_header = header_latency;
      last_check_first = frame.first_hit_edge >= 0 ? first_latency : -1;
      last_check_distance = frame.trigger_edge - frame.previous_trailer;
      last_check_settling = frame.settling;
      if (other)
        return "";
      if (!after_trailer && !frame.settling) begin
        last_check_kind = CHECK_FREE;
        frames_checked_latency++;
        if (header_latency > max_header_latency)
          max_header_latency = header_latency;
        if (frame.first_hit_edge >= 0 && first_latency > max_first_hit_latency)
          max_first_hit_latency = first_latency;
        if (header_latency > 7 + reads)
          return $sformatf("frame %0d: header %0d edges after the trigger, at most %0d without contention", frame.serial,
                           header_latency, 7 + reads);
        if (frame.first_hit_edge >= 0 && first_latency > 10 + reads)
          return $sformatf("frame %0d: first hit %0d edges after the trigger, at most %0d without contention", frame.serial,
                           first_latency, 10 + reads);
        return "";
      end

      // close behind a trailer or in the settling time of a latency change, with no frame left ahead
      if (frame.ahead > 0) begin
        last_check_kind = CHECK_QUEUED;
        return "";
      end
      last_check_kind = CHECK_SLOW;
      frames_checked_slow++;
      if (header_latency > max_slow_header_latency)
        max_slow_header_latency = header_latency;
      if (frame.settling)
        reason = "in the settling time of a latency change";
      else
        reason = "close behind the trailer before it";
      if (header_latency > 13 + frame.window + reads)
        return $sformatf("frame %0d: header %0d edges after the trigger, at most %0d %s", frame.serial, header_latency,
                         13 + frame.window + reads, reason);
      if (frame.first_hit_edge >= 0 && first_latency > 14 + frame.window + reads)
        return $sformatf("frame %0d: first hit %0d edges after the trigger, at most %0d %s", frame.serial, first_latency,
                         14 + frame.window + reads, reason);
      return "";
    endfunction

    // A queued frame follows the trailer before it within 13 + W edges, and one more for each read of a failed
    // hit word ahead of the first hit word of its bank or in a bank that sends no hit word, while fr_ready
    // stays high and no strobe forces a crossing from 12 + W edges before that trailer (W of the frame before)
    // to 8 edges before the header. A frame that a forced expiry cut after its header, with hits of the crossing
    // missing, can send its trailer before that expiry ends. Any other truncated trailer is checked.
    function string queue_gap_check(int e, frame_record frame);
      bit behind = frame.backlog;
      bit forced = 0;
      foreach (backlog_edge[b])
        if (backlog_edge[b] > trailer_edge - 64)
          behind = 1;
      while (force_edges.size() > 0 && force_edges[0] < trailer_edge - FORCE_BEFORE_TRAILER - 4)
        void'(force_edges.pop_front());
      foreach (force_edges[i])
        if (force_edges[i] >= trailer_edge - FORCE_BEFORE_TRAILER - trailer_window && force_edges[i] <= e - FORCE_BEFORE_HEADER)
          forced = 1;
      if (frame.cut || frame.maybe || frame.trigger_edge > trailer_edge || ready_low_since_trailer || behind || forced
          || trailer_short)
        return "";
      frames_queued_checked++;
      queue_idle[e - trailer_edge - 1 < 63 ? e - trailer_edge - 1 : 63]++;
      if (e - trailer_edge > max_queue_gap)
        max_queue_gap = e - trailer_edge;
      if (e - trailer_edge > 13 + frame.window + frame.reads_ahead())
        return $sformatf("frame %0d: header %0d edges after the trailer before it, at most %0d while queued", frame.serial,
                         e - trailer_edge, 13 + frame.window + frame.reads_ahead());
      return "";
    endfunction

    // A frame cut after its header may pause once for each hit that the cut drops, and any frame once for
    // each read of a failed hit word; every other frame is sent without a gap.
    function string overhead_check(int cycles, frame_record frame);
      int hits = frame.hits_seen;
      int overhead = cycles - hits;
      int reads = frame.reads_failed();
      if (frame.cut_after_header) begin
        frames_cut_after_header++;
        if (overhead - 2 > max_cut_pause)
          max_cut_pause = overhead - 2;
        if (overhead < 2 || overhead > 2 + frame.cut_drops + reads)
          return $sformatf("frame %0d of %0d hits, cut after its header with %0d hits dropped, took %0d cycles with fr_ready high, expected %0d to %0d",
                           frame.serial, hits, frame.cut_drops, cycles, hits + 2, hits + 2 + frame.cut_drops + reads);
        return "";
      end
      frames_overhead++;
      if (overhead > max_overhead)
        max_overhead = overhead;
      if (overhead < 2 || overhead > 2 + reads)
        return $sformatf("frame %0d of %0d hits took %0d cycles with fr_ready high, expected %0d to %0d", frame.serial, hits,
                         cycles, hits + 2, hits + 2 + reads);
      return "";
    endfunction

    function int older(int e, int slack);
      int oldest = e - slack;
      if (oldest < clk_reset_edge + 2)
        oldest = clk_reset_edge + 2;
      if (oldest < e - HISTORY + 8)
        oldest = e - HISTORY + 8;
      if (oldest > e)
        oldest = e;
      return oldest;
    endfunction

    function string in_range(string name, longint value, longint low, longint high);
      if (value < low || value > high)
        return $sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high);
      return "";
    endfunction


    function bit backlog_near(int e);
      foreach (backlog_edge[b])
        if (e - backlog_edge[b] < HISTORY - 16)
          return 1;
      return 0;
    endfunction

    function string free_slots(int bank, int value, int e);
      int store_slack = backlog_near(e) ? HISTORY : STORE_SLACK;
      int early = older(e, store_slack) % HISTORY;
      int late = older(e, EXPIRY_SLACK) % HISTORY;
      int i = e % HISTORY;
      int low = SLOTS - (h_added[bank][i] - h_removed_lo[bank][late]);
      int high = SLOTS - (h_added[bank][early] - h_removed_hi[bank][i] - maybe_discarded[bank]);
      if (low < 0)
        low = 0;
      if (high > SLOTS)
        high = SLOTS;
      if (high < low)
        high = low;
      return in_range($sformatf("free slots of bank %0d", bank), value, low, high);
    endfunction

    function string check_read(logic [11:0] address, logic [31:0] data, logic [1:0] response, int e);
      int i = (e - 1) % HISTORY;
      int slack = backlog_near(e) ? HISTORY : STORE_SLACK;
      string problem;
      logic [11:0] word_address = {address[11:2], 2'b00};
      if (response != (mapped(word_address) ? OKAY : SLVERR))
        return $sformatf("read of %03h answers %0d", address, response);

      // Just after a clk reset falls, a read may still return the values from before it.
      if (word_address >= 12'h010 && word_address <= 12'h038 && clk_reset_edge > 1 && e - clk_reset_edge <= EVENT_SLACK)
        return "";
      case (word_address)
        12'h000: problem = data == ID_VALUE ? "" : $sformatf("ID reads %08h", data);
        12'h004: problem = data == h_latency[i] ? "" : $sformatf("LATENCY reads %08h, expected %08h", data, h_latency[i]);
        12'h008: problem = data == h_window[i] ? "" : $sformatf("WINDOW reads %08h, expected %08h", data, h_window[i]);
        12'h00C: problem = data == h_inject[i] ? "" : $sformatf("PARITY_INJECT reads %08h, expected %08h", data, h_inject[i]);
        12'h010: problem = status(data, e);
        12'h014: begin
          problem = data[15:9] != 0 || data[31:25] != 0 ? $sformatf("FREE_SLOTS_01 reads %08h", data) : free_slots(0, data[8:0], e);
          if (problem == "")
            problem = free_slots(1, data[24:16], e);
        end
        12'h018: begin
          problem = data[15:9] != 0 || data[31:25] != 0 ? $sformatf("FREE_SLOTS_23 reads %08h", data) : free_slots(2, data[8:0], e);
          if (problem == "")
            problem = free_slots(3, data[24:16], e);
        end
        12'h020: problem = in_range("HITS_STORED", data, h_stored_lo[older(e, slack) % HISTORY], h_stored_hi[e % HISTORY]);
        12'h024: problem = in_range("HITS_DROPPED", data, h_dropped_lo[older(e, slack) % HISTORY], h_dropped_hi[e % HISTORY]);
        12'h028: problem = in_range("TRIGGERS_ACCEPTED", data, h_taken[older(e, EVENT_SLACK) % HISTORY], h_taken[e % HISTORY]);
        12'h02C: problem = in_range("TRIGGERS_DROPPED", data, h_dropped_triggers[older(e, EVENT_SLACK) % HISTORY], h_dropped_triggers[e % HISTORY]);
        12'h030: problem = in_range("FRAMES_TRUNCATED", data, h_trunc_lo[older(e, EVENT_SLACK) % HISTORY], h_trunc_hi[e % HISTORY]);
        12'h034: begin
          if (h_parity_open[e % HISTORY])
            problem = in_range("PARITY_ERRORS", data, h_parity_lo[older(e, EVENT_SLACK) % HISTORY], 32'h7fff_ffff);
          else
            problem = in_range("PARITY_ERRORS", data, h_parity_lo[older(e, EVENT_SLACK) % HISTORY], h_parity_hi[e % HISTORY]);
        end
        12'h038: problem = in_range("SYNC_ERRORS", data, h_sync[older(e, EVENT_SLACK) % HISTORY], h_sync[e % HISTORY]);
        default: problem = data == 0 ? "" : $sformatf("unmapped address %03h reads %08h", address, data);
      endcase
      return problem;
    endfunction

    function string hit_totals(logic [31:0] stored, logic [31:0] dropped);
      longint total = longint'(stored) + longint'(dropped);
      if (total > taken_total || total < taken_total - taken_unsure)
        return $sformatf("HITS_STORED %0d and HITS_DROPPED %0d add up to %0d, but %0d hits were taken%s", stored, dropped,
                         total, taken_total, taken_unsure > 0 ? $sformatf(" (%0d of them before a flush)", taken_unsure) : "");
      return "";
    endfunction

    static function bit mapped(logic [11:0] word_address);
      case (word_address)
        12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
        12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038: return 1;
        default: return 0;
      endcase
    endfunction

    function string status(logic [31:0] data, int e);
      int oldest = older(e, EVENT_SLACK);
      bit count_seen = 0, sync_seen = 0;
      int fewest = QUEUE_DEPTH, most = 0;
      for (int k = oldest; k <= e; k++) begin
        count_seen |= h_count[k % HISTORY] == data[7:0];
        sync_seen |= h_synced[k % HISTORY] == data[8];
        if (h_waiting[k % HISTORY] < fewest)
          fewest = h_waiting[k % HISTORY];
        if (h_waiting[k % HISTORY] > most)
          most = h_waiting[k % HISTORY];
      end
      if (data[31:13] != 0)
        return $sformatf("STATUS reads %08h, bits 31:13 set", data);
      if (!count_seen)
        return $sformatf("STATUS crossing count %0d, expected %0d", data[7:0], h_count[e % HISTORY]);
      if (!sync_seen)
        return $sformatf("STATUS synchronized bit %0d, expected %0d", data[8], h_synced[e % HISTORY]);
      return in_range("STATUS triggers waiting", data[12:9], fewest > 0 ? fewest - 1 : 0, most);
    endfunction

  endclass

endpackage
