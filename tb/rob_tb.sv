module rob_tb;
  import rob_model_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LATENCY = 12'h004;
  localparam logic [11:0] ADDR_WINDOW = 12'h008;
  localparam logic [11:0] ADDR_INJECT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_FREE_01 = 12'h014;
  localparam logic [11:0] ADDR_FREE_23 = 12'h018;
  localparam logic [11:0] ADDR_HITS_STORED = 12'h020;
  localparam logic [11:0] ADDR_HITS_DROPPED = 12'h024;
  localparam logic [11:0] ADDR_TRIGGERS_ACCEPTED = 12'h028;
  localparam logic [11:0] ADDR_TRIGGERS_DROPPED = 12'h02C;
  localparam logic [11:0] ADDR_FRAMES_TRUNCATED = 12'h030;
  localparam logic [11:0] ADDR_PARITY_ERRORS = 12'h034;
  localparam logic [11:0] ADDR_SYNC_ERRORS = 12'h038;

  localparam int MAX_ERRORS = 10;
  localparam int STALL_LIMIT = 4000;
  localparam int INTAKE_GAP = 4;

  logic         clk = 0;
  logic         axi_clk = 0;
  logic         rst_n = 0;
  logic         axi_rst_n = 0;
  logic [7:0]   cd_valid = 0;
  logic [447:0] cd_data = 0;
  wire  [7:0]   cd_ready;
  logic [191:0] fo_in = 0;
  wire  [191:0] fo_out;
  wire  [63:0]  fr_data;
  wire          fr_valid;
  wire          fr_last;
  logic         fr_ready = 0;
  logic         trig_valid = 0;
  logic [7:0]   trig_tag = 0;
  logic         bx_strobe = 0;
  logic         bx_sync = 0;
  logic [11:0]  s_axi_awaddr = 0;
  logic         s_axi_awvalid = 0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = 0;
  logic [3:0]   s_axi_wstrb = 0;
  logic         s_axi_wvalid = 0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 0;
  logic [11:0]  s_axi_araddr = 0;
  logic         s_axi_arvalid = 0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  rob_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .cd_valid      (cd_valid),
    .cd_data       (cd_data),
    .cd_ready      (cd_ready),
    .fo_in         (fo_in),
    .fo_out        (fo_out),
    .fr_data       (fr_data),
    .fr_valid      (fr_valid),
    .fr_last       (fr_last),
    .fr_ready      (fr_ready),
    .trig_valid    (trig_valid),
    .trig_tag      (trig_tag),
    .bx_strobe     (bx_strobe),
    .bx_sync       (bx_sync),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  string        test_name = "workload";
  real          period_ns = 1.087;
  rob_model     model = new();
  event         stepped;
  int           errors = 0;
  logic [63:0]  random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return limit <= 1 ? 0 : int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int numerator, int denominator);
    return below(denominator) < numerator;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns (edge %0d): %s", $realtime, edge_count, text);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // axi_clk toggles at every rising edge of clk
  initial begin
    int total_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0);
    high_ns = real'(total_ps / 2) / 1000.0;
    low_ns = real'(total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1;
      axi_clk = !axi_clk;
      #(high_ns);
      clk = 0;
    end
  end

  // edge bookkeeping, edge 1 is the first rising edge
  int           edge_count = 1;
  bit           clk_pin = 0;
  bit           axi_pin = 0;
  bit           clk_in_reset = 1;
  int           clk_fall = 1;
  int           clk_rise = -1;
  bit           axi_in_reset = 1;
  int           axi_fall = 1;
  int           axi_rise = -1;
  int           sync_edge = -1;

  // strobes
  bit           strobes_on = 0;
  int           strobe_period = 23;
  int           next_strobe = 0;
  int           last_strobe = -1000;
  int           strobe_number = 0;
  bit           sync_next = 0;
  bit           sync_at_wrap = 0;
  int           sync_alone_edge = -1;
  bit           strobe_now = 0;
  bit           sync_now = 0;

  // triggers
  int           trigger_rate = 0;
  int           trigger_after = 0;
  int           trigger_every = 1;
  int           trigger_limit = 7;
  int           trigger_edges[$];
  int           triggers_suppressed = 0;

  // column-drain ports
  typedef struct {
    int          due;
    bit          by_age;
    logic [7:0]  value;
    int          gap;
    bit          counted;
  } offer_t;

  offer_t       pending_offers[PORTS][$];
  bit           offering[PORTS];
  logic [55:0]  offer_word[PORTS];
  int           last_start[PORTS];
  int           last_take[PORTS];
  int           offer_since[PORTS];
  int           ready_low_cycles[PORTS];
  int           held_cycles[BANKS];
  int           load_hits[PORTS];
  int           load_crossings[PORTS];
  int           load_strobes = 0;
  bit           load_on = 0;
  int           age_low = 0;
  int           age_high = 16;
  bit           mid_crossing_only = 0;
  int           offers_counted = 0;
  int           load_crossings_seen = 0;
  int           hits_serial = 0;
  bit           planted[int];
  bit           planted_bank3[int];
  bit           planted_drain[int];

  // overdue_behind_cut, changed by plusargs for a sweep
  int           overdue_window = 1;
  int           overdue_latency = 127;
  int           overdue_drop = 60;
  int           overdue_selected = 0;
  int           overdue_from = 36;
  int           overdue_step = 3;
  int           overdue_rounds = 20;

  // frame stream
  int           ready_percent = 100;
  bit           hold_pending = 0;
  logic [63:0]  hold_data = 0;
  bit           hold_last = 0;
  bit           tracking = 0;
  bit           track_ready = 0;
  int           track_start = 0;
  int           stall_cycles = 0;
  int           words_seen = 0;
  int           frames_seen = 0;
  int           trailers_truncated = 0;
  int           trailers_parity = 0;
  int           stored_by_tag[256];
  int           sent_by_tag[256];

  // filled by the hierarchical probes
  int           behind_at_trigger = 0;
  bit           watch_on = 0;
  logic [7:0]   watch_tag = 0;
  int           close_edge[2] = '{-1, -1};
  int           bank0_stored = 0;
  int           bank0_first_word = -1;
  int           bank0_last_word = -1;
  int           bank0_stored_first = 0;
  int           bank0_stored_last = 0;
  bit           watch_fifo = 0;
  int           fifo_held[2] = '{-1, -1};
  bit           watch_expiry = 0;
  int           watch_strobe = 0;

  // frame words and taken hits (in hit-word format) while logging, and the edges at which intake_bank takes a hit
  bit           logging = 0;
  logic [63:0]  frame_log[$];
  logic [63:0]  hit_log[$];
  int           intake_bank = -1;
  int           intake_edges[$];

  // fast-OR history
  logic [191:0] fo_sent[4];

  // outputs seen this cycle
  logic [7:0]   seen_cd_ready;
  bit           seen_fr_valid;
  logic [63:0]  seen_fr_data;
  bit           seen_fr_last;

  // AXI4-Lite master
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    bit          with_write;
    int          id;
  } axi_op_t;

  axi_op_t      write_queue[$];
  axi_op_t      read_queue[$];
  logic [31:0]  results[int];
  logic [1:0]   responses[int];
  int           finished_at[int];
  bit           finished[int];
  int           op_number = 0;
  bit           write_busy = 0;
  axi_op_t      write_op;
  int           write_cycles = 0;
  bit           aw_on = 0;
  bit           w_on = 0;
  bit           aw_was = 0;
  bit           w_was = 0;
  bit           write_taken_last = 0;
  int           both_valid_cycles = 0;
  bit           response_due = 0;
  bit           response_first = 0;
  bit           response_seen = 0;
  logic [1:0]   response_expected = 0;
  int           response_wait = 0;
  bit           read_busy = 0;
  axi_op_t      read_op;
  int           read_cycles = 0;
  bit           ar_on = 0;
  bit           data_due = 0;
  bit           data_first = 0;
  bit           data_seen = 0;
  int           data_edge = 0;
  int           data_wait = 0;
  bit           last_bvalid = 0;
  logic [1:0]   last_bresp = 0;
  bit           last_bready = 0;
  bit           last_rvalid = 0;
  logic [31:0]  last_rdata = 0;
  logic [1:0]   last_rresp = 0;
  bit           last_rready = 0;
  bit           axi_background = 0;
  int           axi_response_jitter = 0;
  int           first_read_after_reset = -1;
  int           first_write_after_reset = -1;
  int           last_write_edge = -1;
  bit           strobe_with_write = 0;

  initial begin
    foreach (offering[p]) begin
      offering[p] = 0;
      offer_word[p] = 0;
      last_start[p] = -100;
      last_take[p] = 0;
      offer_since[p] = 0;
      ready_low_cycles[p] = 0;
      load_hits[p] = 0;
      load_crossings[p] = 1;
    end
    foreach (fo_sent[i])
      fo_sent[i] = 0;
  end

  function automatic bit clk_gated(int k);
    return k >= clk_fall + 1 && (clk_in_reset || k <= clk_rise);
  endfunction

  function automatic bit clk_discarded(int e);
    return e >= clk_fall && (clk_in_reset || e <= clk_rise + 1);
  endfunction

  function automatic bit axi_gated(int k);
    return k >= axi_fall + 2 && (axi_in_reset || k <= axi_rise);
  endfunction

  function automatic bit axi_discarded(int e);
    return e >= axi_fall && (axi_in_reset || e <= axi_rise + 2);
  endfunction

  always @(negedge clk) begin
    step();
    -> stepped;
  end

  function automatic void step();
    int e;
    bit axi_edge;
    edge_count++;
    e = edge_count;
    axi_edge = axi_clk == 0;
    observe(e - 1);
    if (axi_edge)
      observe_axi(e - 2);
    drive(e);
    if (axi_edge)
      drive_axi(e);
    transfer(e, axi_edge);
  endfunction

  function automatic void observe(int k);
    bit gated = clk_gated(k);
    seen_cd_ready = cd_ready;
    seen_fr_valid = fr_valid === 1'b1;
    seen_fr_data = fr_data;
    seen_fr_last = fr_last;
    // With two register stages, fo_in sampled at edge k - 1 shows on fo_out after edge k.
    if (k >= 4 && fo_out !== fo_sent[(k - 1) % 4])
      fail($sformatf("fo_out %h, expected fo_in of edge %0d, %h", fo_out, k - 1, fo_sent[(k - 1) % 4]));
    if (k < 2)
      return;
    if ($isunknown({cd_ready, fr_valid}))
      fail($sformatf("cd_ready %b or fr_valid %b unknown after reset", cd_ready, fr_valid));
    if (gated) begin
      if (cd_ready != 0 || fr_valid)
        fail($sformatf("cd_ready %b, fr_valid %b while the clk domain is in reset", cd_ready, fr_valid));
      hold_pending = 0;
      return;
    end
    if (k != clk_fall && !model.synced && cd_ready != 0)
      fail($sformatf("cd_ready %b while unsynchronized", cd_ready));
    if (seen_fr_valid && k != clk_fall && !model.frame_pending())
      fail($sformatf("fr_valid with %016h while no frame is expected", fr_data));
    if (seen_fr_valid && $isunknown({fr_data, fr_last}))
      fail("fr_data or fr_last unknown while fr_valid is high");
    if (hold_pending && (!seen_fr_valid || fr_data !== hold_data || fr_last !== hold_last))
      fail($sformatf("stalled word %016h (last %0d) changed to %016h (last %0d, valid %0d)", hold_data, hold_last,
                     fr_data, fr_last, fr_valid));
    if (model.synced && k - sync_edge > 8)
      foreach (cd_ready[p]) begin
        if (!cd_ready[p])
          ready_low_cycles[p]++;
        if (!cd_ready[p] && k - last_take[p] > 64 && k - sync_edge > 64 && model.used(p / 2) < 200) begin
          fail($sformatf("cd_ready[%0d] low although the port took nothing for 64 cycles and bank %0d has room", p, p / 2));
          last_take[p] = k;
        end
      end
  endfunction

  function automatic void drive(int e);
    bit want;
    bit flush_edge;
    rst_n = clk_pin;

    strobe_now = 0;
    if (strobes_on && e >= next_strobe) begin
      strobe_now = 1;
      next_strobe = e + strobe_period;
      last_strobe = e;
      strobe_number++;
    end
    sync_now = strobe_now && (sync_next || (sync_at_wrap && model.synced && model.count == 8'hFF));
    if (strobe_now)
      sync_next = 0;
    if (e == sync_alone_edge && !strobe_now)
      sync_now = 1;
    bx_strobe = strobe_now;
    bx_sync = sync_now;
    if (strobe_now && e >= axi_fall - 1 && e <= axi_fall + 6 && axi_fall > 1)
      model.note("a strobe fell within the register reset of the axi_clk domain");
    flush_edge = strobe_now && model.synced && (sync_now && model.count != 8'hFF || model.count == 8'hFF && model.link_flush_due);

    want = 0;
    while (trigger_edges.size() > 0 && trigger_edges[0] <= e) begin
      void'(trigger_edges.pop_front());
      want = 1;
    end
    if (trigger_after > 0 && e - last_strobe == trigger_after && strobe_number % trigger_every == 0)
      want = 1;
    if (trigger_rate > 0 && chance(trigger_rate, 1 << 20))
      want = 1;
    if (want && (model.waiting() >= trigger_limit || flush_edge)) begin
      want = 0;
      triggers_suppressed++;
    end
    trig_valid = want;
    trig_tag = 8'(random64());

    for (int p = 0; p < PORTS; p++)
      drive_port(p, e);

    fr_ready = ready_percent >= 100 ? 1'b1 : ready_percent <= 0 ? 1'b0 : chance(ready_percent, 100);
    fo_in = {random64(), random64(), random64()};
    fo_sent[e % 4] = fo_in;
    scan_in = 16'(random64());
  endfunction

  function automatic void drive_port(int p, int e);
    offer_t offer;
    logic [7:0] tag;
    logic [47:0] hit;
    if (!offering[p] && pending_offers[p].size() > 0) begin
      offer = pending_offers[p][0];
      if (offer.due <= e && e - last_start[p] >= offer.gap
          && !(mid_crossing_only && (next_strobe - e < 12 || e - last_strobe < 2))) begin
        void'(pending_offers[p].pop_front());
        tag = offer.by_age ? model.count - offer.value : offer.value;
        hit = {28'(random64()), 20'(hits_serial)};
        hits_serial++;
        offer_word[p] = {tag, hit};
        offering[p] = 1;
        offer_since[p] = e;
        last_start[p] = e;
        if (offer.counted)
          offers_counted++;
      end
    end
    cd_valid[p] = offering[p];
    cd_data[56 * p +: 56] = offering[p] ? offer_word[p] : 56'(random64());
    if (offering[p] && e - offer_since[p] > STALL_LIMIT) begin
      fail($sformatf("port %0d has offered a hit for %0d cycles", p, e - offer_since[p]));
      offer_since[p] = e;
    end
  endfunction

  function automatic void transfer(int e, bit axi_edge);
    bit discard;
    bit was_synced;
    logic [BANKS-1:0] backlog;

    if (!rst_n && !clk_in_reset) begin
      clk_in_reset = 1;
      clk_fall = e;
      clk_rise = -1;
      model.clk_reset(e);
      tracking = 0;
    end else if (rst_n && clk_in_reset) begin
      clk_in_reset = 0;
      clk_rise = e;
      model.release_edge = e;
    end
    discard = clk_discarded(e);

    if (seen_fr_valid && fr_ready && !discard)
      frame_word(e);
    if (tracking && !fr_ready)
      track_ready = 0;
    if (model.frame_pending() && fr_ready && !(seen_fr_valid && fr_ready))
      stall_cycles++;
    else
      stall_cycles = 0;
    if (stall_cycles > STALL_LIMIT) begin
      fail($sformatf("no frame word for %0d cycles with fr_ready high", stall_cycles));
      stall_cycles = 0;
    end
    if (model.frames.size() > 0 && model.frames[0].maybe && !model.frames[0].receiving
        && e - model.frames[0].cut_edge > 16 && !seen_fr_valid)
      model.drop_unsent();

    backlog = 0;
    for (int p = 0; p < PORTS; p++)
      if (offering[p] && !seen_cd_ready[p])
        backlog[p / 2] = 1;

    // A bank with hits waiting and a free slot stores at least one every two cycles, one cycle in a crossing
    // interval goes to a splice and cd_ready is registered, so a pair is never held back for more than four.
    for (int b = 0; b < BANKS; b++) begin
      if (offering[2 * b] && !seen_cd_ready[2 * b] && offering[2 * b + 1] && !seen_cd_ready[2 * b + 1] && !discard
          && model.synced && e - sync_edge > 8 && e - model.flush_edge > 16 && model.has_room(b, e))
        held_cycles[b]++;
      else
        held_cycles[b] = 0;
      if (held_cycles[b] == INTAKE_GAP + 1)
        fail($sformatf("ports %0d and %0d both held back for %0d cycles while bank %0d had free slots", 2 * b, 2 * b + 1,
                       held_cycles[b], b));
    end

    was_synced = model.synced;
    if (!discard)
      model.edge_begin(e, strobe_now, sync_now);
    for (int p = 0; p < PORTS; p++)
      if (offering[p] && seen_cd_ready[p]) begin
        offering[p] = 0;
        last_take[p] = e;
        if (logging && !discard)
          hit_log.push_back({offer_word[p][55:48], 5'd0, 3'(p), offer_word[p][47:0]});
        if (p / 2 == intake_bank && !discard)
          intake_edges.push_back(e);
        if (!discard && model.hit(e, p, offer_word[p]))
          stored_by_tag[offer_word[p][55:48]]++;
      end
    if (!discard) begin
      if (trig_valid)
        void'(model.trigger(e, trig_tag));
      if (strobe_now)
        model.strobe(e, sync_now);
      if (model.synced && !was_synced)
        sync_edge = e;
      if (strobe_now && model.synced)
        new_crossing(e);
    end

    if (axi_edge)
      transfer_axi(e);

    model.cycle_info(e, fr_ready, backlog);
    model.end_edge(e);
    hold_pending = seen_fr_valid && !fr_ready;
    hold_data = seen_fr_data;
    hold_last = seen_fr_last;
  endfunction

  function automatic void frame_word(int e);
    frame_record head;
    bit was_receiving;
    bit was_cut;
    string problem;
    head = model.frames.size() > 0 ? model.frames[0] : null;
    was_receiving = head != null && head.receiving;
    was_cut = head != null && head.cut;
    words_seen++;
    if (logging)
      frame_log.push_back(seen_fr_data);
    problem = model.word(e, seen_fr_data, seen_fr_last);
    if (problem != "") begin
      fail(problem);
      return;
    end
    if (!was_receiving && model.frames.size() > 0 && model.frames[0].receiving) begin
      tracking = 1;
      track_ready = 1;
      track_start = e;
    end
    if (!seen_fr_last && was_receiving) begin
      sent_by_tag[seen_fr_data[63:56]]++;
      if (seen_fr_data[50:49] == 2'd0) begin
        if (bank0_first_word < 0) begin
          bank0_first_word = e;
          bank0_stored_first = bank0_stored;
        end
        bank0_last_word = e;
        bank0_stored_last = bank0_stored;
      end
    end
    if (seen_fr_last && was_receiving) begin
      frames_seen++;
      trailers_truncated += seen_fr_data[16];
      trailers_parity += seen_fr_data[17];
      if (tracking && track_ready && !was_cut) begin
        problem = model.overhead_check(e - track_start + 1, head);
        if (problem != "")
          fail(problem);
      end
      tracking = 0;
    end
  endfunction

  // column-drain load
  function automatic void new_crossing(int e);
    if (planted.exists(model.now))
      plant(e);
    if (planted_bank3.exists(model.now))
      plant_bank3(e);
    if (planted_drain.exists(model.now))
      plant_drain(e);
    load_crossing(e);
  endfunction

  // a planted crossing gets two hits on port 0 and one each on ports 1 and 2
  function automatic void plant(int e);
    planted.delete(model.now);
    offer(0, e + 1, 1, 8'd0);
    offer(0, e + 3, 1, 8'd0);
    offer(1, e + 2, 1, 8'd0);
    offer(2, e + 2, 1, 8'd0);
  endfunction

  // 30 hits on ports 6 and 7, all tagged with the new crossing
  function automatic void plant_bank3(int e);
    planted_bank3.delete(model.now);
    for (int i = 0; i < 30; i++)
      offer(6 + i % 2, e + 1, 0, model.count);
  endfunction

  // 60 hits (overdue_drop) on ports 6 and 7 at one per edge, all tagged with the new crossing. A larger drop
  // comes at one hit every six edges on each port, because bank 3 takes it from a free list that short
  // latencies leave in runs of one half (see the intake_rate probe).
  function automatic void plant_drain(int e);
    planted_drain.delete(model.now);
    for (int i = 0; i < overdue_drop; i++)
      offer(6 + i % 2, e + 1, 0, model.count, overdue_drop > 60 ? 6 : 1);
  endfunction

  function automatic void load_crossing(int e);
    int block;
    int due[$];
    offer_t offer;
    if (!load_on)
      return;
    load_crossings_seen++;
    for (int p = 0; p < PORTS; p++) begin
      if (load_hits[p] == 0 || load_strobes % load_crossings[p] != 0)
        continue;
      block = load_crossings[p] * strobe_period;
      due.delete();
      for (int i = 0; i < load_hits[p]; i++)
        due.push_back(e + below(block));
      due.sort();
      foreach (due[i]) begin
        offer.due = due[i];
        offer.by_age = 1;
        offer.value = 8'(age_low + below(age_high - age_low + 1));
        offer.gap = 2;
        offer.counted = 1;
        insert_offer(p, offer);
      end
    end
    load_strobes++;
  endfunction

  function automatic void observe_axi(int k);
    bit gated = axi_gated(k);
    bit active = k >= 2 && !gated && k != axi_fall && !axi_in_reset && (axi_rise < 0 || k >= axi_rise + 2);
    if (k < 2)
      return;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("an AXI4-Lite handshake output is unknown after reset");
    if (gated) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("AXI4-Lite handshake outputs %b%b%b%b%b while the axi_clk domain is in reset", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      return;
    end
    if (!active)
      return;
    if (s_axi_awready != s_axi_wready)
      fail($sformatf("awready %0d and wready %0d differ", s_axi_awready, s_axi_wready));
    if (s_axi_awready && !(aw_was && w_was && !write_taken_last && !s_axi_bvalid))
      fail("awready high without both valids pending, or with a write response waiting");
    if (s_axi_arready != !s_axi_rvalid)
      fail($sformatf("arready %0d with rvalid %0d", s_axi_arready, s_axi_rvalid));
    if (s_axi_bvalid && !response_due)
      fail("bvalid with no write response due");
    if (s_axi_rvalid && !data_due)
      fail("rvalid with no read response due");
    if (response_first && !s_axi_bvalid)
      fail("no bvalid in the cycle after the write was taken");
    if (data_first && !s_axi_rvalid)
      fail("no rvalid in the cycle after the read was taken");
    if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp))
      fail("write response changed before it was taken");
    if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp))
      fail("read response changed before it was taken");
    if (s_axi_bvalid && response_due && !response_seen) begin
      response_seen = 1;
      if (s_axi_bresp !== response_expected)
        fail($sformatf("write of %03h answered %b, expected %b", write_op.address, s_axi_bresp, response_expected));
      responses[write_op.id] = s_axi_bresp;
    end
    if (s_axi_rvalid && data_due && !data_seen) begin
      string problem;
      data_seen = 1;
      problem = model.check_read(read_op.address, s_axi_rdata, s_axi_rresp, data_edge);
      if (problem != "")
        fail(problem);
      results[read_op.id] = s_axi_rdata;
      responses[read_op.id] = s_axi_rresp;
    end
    if (aw_on && w_on && !s_axi_awready)
      both_valid_cycles++;
    else
      both_valid_cycles = 0;
    if (both_valid_cycles > 4 && !s_axi_bvalid)
      fail("both write valids high for four cycles without the readies");
  endfunction

  function automatic void drive_axi(int e);
    axi_op_t op;
    axi_pin_apply(e);
    response_first = 0;
    data_first = 0;
    if (axi_background && read_queue.size() == 0 && !read_busy)
      queue_background(e);

    if (!write_busy && write_queue.size() > 0) begin
      write_op = write_queue.pop_front();
      write_busy = 1;
      write_cycles = 0;
    end
    if (write_busy && !response_due) begin
      aw_on |= write_cycles >= write_op.address_delay;
      w_on |= write_cycles >= write_op.data_delay;
      write_cycles++;
    end
    s_axi_awvalid = aw_on;
    s_axi_awaddr = aw_on ? write_op.address : 12'(random64());
    s_axi_wvalid = w_on;
    s_axi_wdata = w_on ? write_op.data : 32'(random64());
    s_axi_wstrb = w_on ? write_op.strobes : 4'(random64());
    if (response_due && s_axi_bvalid)
      response_wait++;
    s_axi_bready = response_due && s_axi_bvalid && response_wait > write_op.response_delay;

    if (!read_busy && read_queue.size() > 0) begin
      read_op = read_queue.pop_front();
      read_busy = 1;
      read_cycles = 0;
    end
    if (read_busy && !data_due && !ar_on) begin
      if (read_op.with_write)
        ar_on = aw_on && w_on && s_axi_awready && s_axi_wready;
      else
        ar_on = read_cycles >= read_op.address_delay;
      read_cycles++;
    end
    s_axi_arvalid = ar_on;
    s_axi_araddr = ar_on ? read_op.address : 12'(random64());
    if (data_due && s_axi_rvalid)
      data_wait++;
    s_axi_rready = data_due && s_axi_rvalid && data_wait > read_op.response_delay;
  endfunction

  function automatic void axi_pin_apply(int e);
    axi_rst_n = axi_pin;
    if (!axi_rst_n && !axi_in_reset) begin
      axi_in_reset = 1;
      axi_fall = e;
      axi_rise = -1;
      model.axi_reset(e);
      first_read_after_reset = -1;
      first_write_after_reset = -1;
      if (response_due) begin
        finish_write(e);
      end
      if (data_due)
        finish_read(e);
    end else if (axi_rst_n && axi_in_reset) begin
      axi_in_reset = 0;
      axi_rise = e;
    end
  endfunction

  function automatic void finish_write(int e);
    finished[write_op.id] = 1;
    finished_at[write_op.id] = e;
    write_busy = 0;
    response_due = 0;
    response_seen = 0;
    aw_on = 0;
    w_on = 0;
  endfunction

  function automatic void finish_read(int e);
    finished[read_op.id] = 1;
    finished_at[read_op.id] = e;
    read_busy = 0;
    data_due = 0;
    data_seen = 0;
    ar_on = 0;
  endfunction

  function automatic void transfer_axi(int e);
    bit discard = axi_discarded(e);
    bit wrote = aw_on && w_on && s_axi_awready && s_axi_wready;
    bit read = ar_on && s_axi_arready;
    aw_was = aw_on;
    w_was = w_on;
    write_taken_last = wrote;
    last_bvalid = s_axi_bvalid;
    last_bresp = s_axi_bresp;
    last_bready = s_axi_bready;
    last_rvalid = s_axi_rvalid;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
    last_rready = s_axi_rready;

    if (response_due && s_axi_bvalid && s_axi_bready)
      finish_write(e);
    if (data_due && s_axi_rvalid && s_axi_rready)
      finish_read(e);

    if (wrote) begin
      aw_on = 0;
      w_on = 0;
      last_write_edge = e;
      if (discard) begin
        finish_write(e);
      end else begin
        if (first_write_after_reset < 0)
          first_write_after_reset = e;
        response_expected = model.write(e, write_op.address, write_op.data, write_op.strobes);
        response_due = 1;
        response_first = 1;
        response_seen = 0;
        response_wait = 0;
      end
    end
    if (read) begin
      ar_on = 0;
      if (discard) begin
        finish_read(e);
      end else begin
        if (first_read_after_reset < 0)
          first_read_after_reset = e;
        data_due = 1;
        data_first = 1;
        data_seen = 0;
        data_edge = e;
        data_wait = 0;
      end
    end
  endfunction

  function automatic void queue_background(int e);
    logic [11:0] mapped[] = '{ADDR_ID, ADDR_LATENCY, ADDR_WINDOW, ADDR_INJECT, ADDR_STATUS, ADDR_FREE_01, ADDR_FREE_23,
                              ADDR_HITS_STORED, ADDR_HITS_DROPPED, ADDR_TRIGGERS_ACCEPTED, ADDR_TRIGGERS_DROPPED,
                              ADDR_SYNC_ERRORS};
    void'(queue_read(mapped[below(mapped.size())], 0, 0));
    if (write_queue.size() == 0 && !write_busy && chance(1, 4))
      void'(queue_write(ADDR_INJECT, 0, 4'hF, 0, 0));
  endfunction

  function automatic int queue_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes, int address_delay,
                                     int data_delay);
    axi_op_t op;
    op.address = address;
    op.data = data;
    op.strobes = strobes;
    op.address_delay = address_delay;
    op.data_delay = data_delay;
    op.response_delay = below(axi_response_jitter + 1);
    op.with_write = 0;
    op.id = op_number++;
    write_queue.push_back(op);
    return op.id;
  endfunction

  function automatic int queue_read(logic [11:0] address, int address_delay, bit with_write);
    axi_op_t op;
    op.address = address;
    op.data = 0;
    op.strobes = 0;
    op.address_delay = address_delay;
    op.data_delay = 0;
    op.response_delay = below(axi_response_jitter + 1);
    op.with_write = with_write;
    op.id = op_number++;
    read_queue.push_back(op);
    return op.id;
  endfunction

  // sequencing
  task automatic cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_op(int id);
    int limit = 2000;
    while (!finished.exists(id) && limit > 0) begin
      @(stepped);
      limit--;
    end
    if (!finished.exists(id))
      fail($sformatf("AXI4-Lite operation %0d did not complete", id));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF,
                                int address_delay = 0, int data_delay = 0);
    wait_op(queue_write(address, data, strobes, address_delay, data_delay));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int id = queue_read(address, 0, 0);
    wait_op(id);
    data = results.exists(id) ? results[id] : 32'hx;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h reads %08h, the test expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic wait_strobes(int count);
    int target = strobe_number + count;
    while (strobe_number < target)
      @(stepped);
  endtask

  task automatic wait_count(logic [7:0] count);
    int limit = 300;
    do begin
      wait_strobes(1);
      limit--;
    end while (model.count != count && limit > 0);
    if (limit == 0)
      fail($sformatf("the crossing count never reached %0d", count));
  endtask

  function automatic void offer(int p, int due, bit by_age, logic [7:0] value, int gap = 2, bit counted = 0);
    offer_t item;
    item.due = due;
    item.by_age = by_age;
    item.value = value;
    item.gap = gap;
    item.counted = counted;
    insert_offer(p, item);
  endfunction

  // offers leave each port in the order of their due edges
  function automatic void insert_offer(int p, offer_t item);
    int i = pending_offers[p].size();
    while (i > 0 && pending_offers[p][i - 1].due > item.due)
      i--;
    pending_offers[p].insert(i, item);
  endfunction

  function automatic void burst(int p, int due, int hits, int gap, int young, int old);
    for (int i = 0; i < hits; i++)
      offer(p, due, 1, 8'(young + below(old - young + 1)), gap);
  endfunction

  function automatic void load(int hits, int crossings);
    foreach (load_hits[p]) begin
      load_hits[p] = hits;
      load_crossings[p] = crossings;
    end
    load_strobes = 0;
    load_on = 1;
  endfunction

  function automatic bit ports_idle();
    foreach (offering[p])
      if (offering[p] || pending_offers[p].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic drain_ports();
    int limit = 20000;
    while (!ports_idle() && limit > 0) begin
      @(stepped);
      limit--;
    end
    if (limit == 0)
      fail("the column-drain offers did not drain");
  endtask

  task automatic drain_frames();
    int limit = 20000;
    while (model.frame_pending() && limit > 0) begin
      @(stepped);
      limit--;
    end
    if (limit == 0)
      fail("the expected frames did not all arrive");
  endtask

  task automatic start(int latency, int window, int period);
    cycles(6);
    clk_pin = 1;
    axi_pin = 1;
    cycles(8);
    if (latency >= 0)
      write_register(ADDR_LATENCY, latency);
    if (window > 0)
      write_register(ADDR_WINDOW, window - 1);
    strobe_period = period;
    next_strobe = edge_count + 3;
    sync_next = 1;
    strobes_on = 1;
    wait_strobes(1);
  endtask

  // reset of the clk domain between chained tests, with the bench back at its defaults
  task automatic restart();
    strobes_on = 0;
    sync_next = 0;
    sync_at_wrap = 0;
    load_on = 0;
    trigger_rate = 0;
    trigger_after = 0;
    trigger_every = 1;
    trigger_limit = 7;
    trigger_edges.delete();
    ready_percent = 100;
    age_low = 0;
    age_high = 16;
    mid_crossing_only = 0;
    logging = 0;
    frame_log.delete();
    hit_log.delete();
    intake_bank = -1;
    intake_edges.delete();
    planted.delete();
    planted_bank3.delete();
    planted_drain.delete();
    foreach (pending_offers[p]) begin
      pending_offers[p].delete();
      load_hits[p] = 0;
      load_crossings[p] = 1;
    end
    foreach (stored_by_tag[t]) begin
      stored_by_tag[t] = 0;
      sent_by_tag[t] = 0;
    end
    clk_pin = 0;
    cycles(2);
    foreach (offering[p])
      offering[p] = 0;
    cycles(6);
  endtask

  // quiet end of a test
  task automatic settle(bit expect_all_free = 0);
    load_on = 0;
    trigger_rate = 0;
    trigger_after = 0;
    trigger_edges.delete();
    drain_ports();
    ready_percent = 100;
    drain_frames();
    wait_strobes(model.latency_force + 8 + OLDEST_AGE + 3);
    cycles(40);
    read_all();
    check_totals();
    if (expect_all_free) begin
      expect_register(ADDR_FREE_01, 32'h0100_0100);
      expect_register(ADDR_FREE_23, 32'h0100_0100);
    end
  endtask

  task automatic check_totals();
    logic [31:0] stored;
    logic [31:0] dropped;
    string problem;
    read_register(ADDR_HITS_STORED, stored);
    read_register(ADDR_HITS_DROPPED, dropped);
    problem = model.hit_totals(stored, dropped);
    if (problem != "")
      fail(problem);
    $display("hits taken %0d, stored %0d, dropped %0d (%0d for their age, %0d at risk of a full bank, %0d shown discarded)",
             model.taken_total, stored, dropped, model.age_drops, model.hits_at_risk, model.slot_drops_seen);
  endtask

  // average occupancy never discards a hit for want of a slot
  task automatic expect_no_slot_drops();
    expect_register(ADDR_HITS_DROPPED, model.age_drops);
    if (model.slot_drops_seen > 0)
      fail($sformatf("%0d hits were discarded for want of a slot at average occupancy", model.slot_drops_seen));
  endtask

  task automatic read_all();
    logic [31:0] data;
    logic [11:0] addresses[] = '{ADDR_ID, ADDR_LATENCY, ADDR_WINDOW, ADDR_INJECT, ADDR_STATUS, ADDR_FREE_01,
                                 ADDR_FREE_23, ADDR_HITS_STORED, ADDR_HITS_DROPPED, ADDR_TRIGGERS_ACCEPTED,
                                 ADDR_TRIGGERS_DROPPED, ADDR_FRAMES_TRUNCATED, ADDR_PARITY_ERRORS, ADDR_SYNC_ERRORS};
    foreach (addresses[i])
      read_register(addresses[i], data);
  endtask

  function automatic void trigger_at(int e);
    trigger_edges.push_back(e);
  endfunction

  // tests

  task automatic test_workload();
    int blocks = 250;
    start(-1, 0, 23);
    load(3, 4);
    trigger_rate = (1 << 20) / (20 * 23);
    wait_strobes(4 * blocks);
    load_on = 0;
    settle(1);
    expect_no_slot_drops();
    if (model.frames_checked_latency == 0)
      fail("no frame without contention was seen");
    $display("FIGURE lost_hits %0d", model.lost_hits);
    $display("FIGURE header_latency_cycles %0d", model.max_header_latency);
    $display("FIGURE first_hit_latency_cycles %0d", model.max_first_hit_latency);
    $display("FIGURE frame_overhead_cycles %0d", model.max_overhead);
    $display("FIGURE hits_per_port_crossing %0.3f", real'(offers_counted) / real'(PORTS * 4 * blocks));
  endtask

  task automatic test_burst();
    logic [7:0] first;
    int low_before[PORTS];
    start(40, 2, 23);

    // every slot is used once, so the bursts below take their slots from the free lists
    for (int p = 0; p < PORTS; p++)
      burst(p, edge_count + 1, SLOTS / 2, 2, 0, 0);
    drain_ports();
    wait_strobes(model.latency_force + 8 + OLDEST_AGE + 2);
    load(1, 4);
    trigger_rate = (1 << 20) / (40 * 23);
    for (int bank = 0; bank < BANKS; bank++) begin
      // peak rate into an idle bank
      trigger_rate = 0;
      drain_frames();
      wait_strobes(1);
      first = model.count;
      foreach (low_before[p])
        low_before[p] = ready_low_cycles[p];
      burst(2 * bank, edge_count + 2, 20, 2, 0, 0);
      burst(2 * bank + 1, edge_count + 3, 20, 2, 0, 0);
      cycles(50);
      if (ready_low_cycles[2 * bank] != low_before[2 * bank] || ready_low_cycles[2 * bank + 1] != low_before[2 * bank + 1])
        fail($sformatf("cd_ready fell on ports %0d and %0d at the peak rate while bank %0d was not read out", 2 * bank,
                       2 * bank + 1, bank));
      trigger_rate = (1 << 20) / (40 * 23);
      wait_count(first + 8'd40);
      trigger_at(edge_count + 1);
      ready_percent = 50;
      foreach (low_before[p])
        low_before[p] = ready_low_cycles[p];
      burst(2 * bank, edge_count + 6, 30, 2, 0, 2);
      burst(2 * bank + 1, edge_count + 6, 30, 2, 0, 2);
      cycles(150);
      ready_percent = 100;
      $display("burst on bank %0d during its readout: cd_ready low for %0d and %0d cycles on ports %0d and %0d", bank,
               ready_low_cycles[2 * bank] - low_before[2 * bank], ready_low_cycles[2 * bank + 1] - low_before[2 * bank + 1],
               2 * bank, 2 * bank + 1);
      wait_strobes(42);
      trigger_at(edge_count + 2);
      wait_strobes(2);
      trigger_at(edge_count + 2);
    end
    settle(1);
  endtask

  task automatic test_ages();
    logic [7:0] first;
    int strobe_edge;
    start(30, 1, 23);
    load(1, 4);
    trigger_after = 2;
    trigger_every = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_strobes(1);
      first = model.count;
      burst(2 * bank, edge_count + 1, 20, 1, 0, 0);
      burst(2 * bank + 1, edge_count + 1, 20, 1, 0, 0);
      wait_count(first + 8'd30);
      ready_percent = 60;

      // ages 16, 17 and future during readout
      strobe_edge = next_strobe;
      for (int d = -3; d <= 2; d++) begin
        offer(2 * bank, strobe_edge + d, 1, 8'd16, 1);
        offer(2 * bank + 1, strobe_edge + d, 1, d < 0 ? 8'd17 : 8'd255, 1);
      end
      offer(2 * bank, strobe_edge + 3, 1, 8'd240, 1);
      offer(2 * bank + 1, strobe_edge + 3, 1, 8'd16, 1);
      wait_strobes(1);
      ready_percent = 100;

      // back-to-back pair across a strobe
      wait_strobes(1);
      strobe_edge = next_strobe;
      for (int d = -4; d <= 4; d++) begin
        offer(2 * bank, strobe_edge + d, 0, model.count, 1);
        offer(2 * bank + 1, strobe_edge + d, 0, model.count, 1);
      end
      for (int d = -2; d <= 1; d++) begin
        offer(2 * ((bank + 1) % BANKS), strobe_edge + d, 0, model.count - 8'd15, 1);
        offer(2 * ((bank + 1) % BANKS) + 1, strobe_edge + d, 0, model.count - 8'd16, 1);
      end
      wait_strobes(2);
    end
    wait_strobes(34);
    $display("ages: %0d hits stored at age 16, %0d dropped at age 17", model.stored_at_oldest, model.dropped_just_late);
    if (model.stored_at_oldest < 4 * BANKS || model.dropped_just_late < 2 * BANKS)
      fail("too few hits were taken at ages 16 and 17");
    settle(1);
  endtask

  task automatic test_window();
    start(127, 4, 16);
    load(3, 4);
    trigger_after = 1;
    trigger_every = 4;
    wait_strobes(150);
    for (int window = 1; window <= 4; window++) begin
      write_register(ADDR_WINDOW, window - 1);
      write_register(ADDR_LATENCY, window + 17);
      trigger_every = 2;
      trigger_after = 1 + window % 2;
      wait_strobes(24);
      write_register(ADDR_LATENCY, 127);
      wait_strobes(20);
      write_register(ADDR_LATENCY, window + 2);
      wait_strobes(20);
    end
    trigger_after = 2;
    write_register(ADDR_WINDOW, 0);
    write_register(ADDR_LATENCY, 127);
    wait_strobes(30);
    settle();
  endtask

  task automatic test_queue();
    logic [7:0] first;
    logic [31:0] data;
    int frames_before;
    int forced_before;
    int rounds;
    start(20, 1, 16);
    load(3, 4);
    trigger_limit = 100;

    // ninth and tenth trigger
    wait_strobes(1);
    first = model.count;
    for (int p = 0; p < PORTS; p++)
      burst(p, edge_count + 1, 4, 2, 0, 0);
    wait_count(first + 8'd20);
    ready_percent = 0;
    for (int i = 0; i < 10; i++) begin
      trigger_at(edge_count + 1);
      wait_strobes(1);
    end
    read_register(ADDR_STATUS, data);
    if (data[12:9] != 8)
      fail($sformatf("STATUS shows %0d triggers waiting, expected 8", data[12:9]));
    expect_register(ADDR_TRIGGERS_DROPPED, 2);
    wait_strobes(40);
    ready_percent = 100;
    drain_frames();

    // forced expiry of the frame being sent and of queued frames
    write_register(ADDR_WINDOW, 1);
    wait_strobes(1);
    first = model.count;
    for (int p = 0; p < PORTS; p++)
      burst(p, edge_count + 1, 4, 2, 0, 0);
    wait_count(first + 8'd20);
    ready_percent = 0;
    for (int i = 0; i < 4; i++) begin
      trigger_at(edge_count + 1);
      wait_strobes(1);
    end
    ready_percent = 100;
    while (!(model.frames.size() > 0 && model.frames[0].receiving && model.frames[0].hits_seen >= 5))
      @(stepped);
    ready_percent = 0;
    wait_count(first + 8'(FORCED_AGE + 6));
    ready_percent = 30;
    drain_frames();
    ready_percent = 100;
    $display("forced expiry: %0d frames selected a forced crossing, %0d of them short, %0d with the truncation flag",
             model.frames_forced, model.frames_forced_short, model.truncated_seen);
    if (model.frames_forced < 4)
      fail($sformatf("only %0d of the four held frames selected a forced crossing", model.frames_forced));
    expect_register(ADDR_FRAMES_TRUNCATED, model.truncated_seen);

    // A frame started from the queue behind a complete one is cut, then a queued frame loses its window.
    // Three triggers a round move the cut frame through every queue entry.
    write_register(ADDR_LATENCY, 127);
    write_register(ADDR_WINDOW, 3);
    wait_strobes(128);
    forced_before = model.frames_forced;
    for (int round = 0; round < QUEUE_DEPTH; round++) begin
      frames_before = model.frames_done;
      ready_percent = 100;
      first = model.count;
      trigger_at(edge_count + 1);
      trigger_at(edge_count + 2);
      trigger_at(edge_count + 3);
      while (!(model.frames_done > frames_before && model.frames.size() > 0 && model.frames[0].receiving
               && model.frames[0].hits_seen >= 5))
        @(stepped);
      ready_percent = 0;
      wait_count(first + 8'(FORCED_AGE - 127 + 5));
      ready_percent = 30;
      drain_frames();
    end
    ready_percent = 100;
    $display("queue rounds: %0d frames selected a forced crossing", model.frames_forced - forced_before);
    if (model.frames_forced - forced_before < 2 * QUEUE_DEPTH)
      fail($sformatf("%0d frames of the queue rounds selected a forced crossing, expected at least %0d",
                     model.frames_forced - forced_before, 2 * QUEUE_DEPTH));
    expect_register(ADDR_FRAMES_TRUNCATED, model.truncated_seen);

    // FRAMES_TRUNCATED past its low byte, eight held frames a round
    write_register(ADDR_WINDOW, 0);
    wait_strobes(2);
    for (rounds = 0; model.truncated_seen < 300 && rounds < 100; rounds++) begin
      ready_percent = 0;
      wait_strobes(1);
      for (int i = 0; i < QUEUE_DEPTH; i++)
        trigger_at(edge_count + 2 + i);
      wait_strobes(FORCED_AGE - 127 + 1);
      cycles(4);
      ready_percent = 100;
      drain_frames();
    end
    cycles(20);
    if (model.truncated_seen <= 255)
      fail($sformatf("only %0d frames came with the truncation flag after %0d rounds of eight held frames",
                     model.truncated_seen, rounds));
    expect_register(ADDR_FRAMES_TRUNCATED, model.truncated_seen);
    trigger_limit = 7;
    settle(1);
  endtask

  task automatic test_store_full();
    logic [31:0] data;
    logic [31:0] dropped_before;
    int fewest = 256;
    int low_before[2];
    int drops_before;
    int risk_before;
    int frames_before;
    start(40, 2, 23);
    load(3, 4);
    load_hits[0] = 4;
    load_crossings[0] = 1;
    load_hits[1] = 4;
    load_crossings[1] = 1;
    age_high = 3;
    trigger_after = 3;
    trigger_every = 2;
    for (int i = 0; i < 45; i++) begin
      wait_strobes(2);
      read_register(ADDR_FREE_01, data);
      if (data[8:0] < fewest)
        fewest = data[8:0];
    end

    // the peak rate into the full bank 0 fills its FIFOs
    foreach (low_before[p])
      low_before[p] = ready_low_cycles[p];
    burst(0, edge_count + 1, 40, 2, 0, 3);
    burst(1, edge_count + 2, 40, 2, 0, 3);
    wait_strobes(8);
    $display("full store: bank 0 showed at least %0d free slots, cd_ready low for %0d and %0d cycles on ports 0 and 1", fewest,
             ready_low_cycles[0] - low_before[0], ready_low_cycles[1] - low_before[1]);
    if (fewest > 8)
      fail($sformatf("bank 0 never filled: at least %0d free slots", fewest));
    if (ready_low_cycles[0] == low_before[0] || ready_low_cycles[1] == low_before[1])
      fail("cd_ready never fell on ports 0 and 1 with bank 0 full");
    age_high = 16;
    load(3, 4);

    // a splash at the peak rate fills the empty bank 2 within a few crossings
    load_hits[4] = 0;
    load_hits[5] = 0;
    wait_strobes(model.latency_force + 8 + OLDEST_AGE + 2);
    drops_before = model.slot_drops_seen;
    burst(4, edge_count + 1, 140, 2, 0, 0);
    burst(5, edge_count + 2, 140, 2, 0, 0);
    wait_strobes(model.latency_force + 8 + OLDEST_AGE + 6);
    if (offering[4] || offering[5] || pending_offers[4].size() > 0 || pending_offers[5].size() > 0) begin
      read_register(ADDR_FREE_23, data);
      fail($sformatf("bank 2 did not recover from a full store: %0d free slots, %0d and %0d hits still waiting at ports 4 and 5",
                     data[8:0], pending_offers[4].size() + offering[4], pending_offers[5].size() + offering[5]));
      return;
    end
    settle(1);

    // 280 hits into 256 slots within a dozen crossings, every crossing selected by a trigger
    $display("full store: %0d hits of the splash on bank 2 were discarded", model.slot_drops_seen - drops_before);
    if (model.slot_drops_seen - drops_before < 24)
      fail($sformatf("only %0d hits of the splash on bank 2 were discarded, expected at least 24",
                     model.slot_drops_seen - drops_before));

    // 252 hits, then single hits three crossings apart: four take the last slots, the fifth is discarded
    trigger_after = 3;
    trigger_every = 2;
    wait_strobes(1);
    burst(4, edge_count + 1, 126, 2, 0, 0);
    burst(5, edge_count + 2, 126, 2, 0, 0);
    drain_ports();
    drops_before = model.slot_drops_seen;
    for (int i = 0; i < 5; i++) begin
      wait_strobes(3);
      offer(4 + i % 2, edge_count + 1, 1, 8'd0);
      drain_ports();
      cycles(20);
      read_register(ADDR_FREE_23, data);
      if (data[8:0] != (i < 4 ? 3 - i : 0))
        fail($sformatf("bank 2 shows %0d free slots after %0d hits, expected %0d", data[8:0], 253 + i, i < 4 ? 3 - i : 0));
    end
    wait_strobes(model.latency_force + 4);
    settle(1);
    if (model.slot_drops_seen - drops_before != 1)
      fail($sformatf("%0d of the hits offered to the full bank 2 were discarded, expected 1",
                     model.slot_drops_seen - drops_before));

    // the empty bank 0 filled at the peak rate within the open window, with bank 1 read beside it
    trigger_after = 3;
    trigger_every = 2;
    load(1, 2);
    for (int p = 0; p < PORTS; p++)
      if (p / 2 != 1)
        load_hits[p] = 0;
    drops_before = model.slot_drops_seen;
    read_register(ADDR_HITS_DROPPED, dropped_before);
    burst(0, edge_count + 1, 140, 2, 0, 0);
    burst(1, edge_count + 2, 140, 2, 0, 0);
    wait_strobes(model.latency_force + 8 + OLDEST_AGE + 6);
    if (offering[0] || offering[1] || pending_offers[0].size() > 0 || pending_offers[1].size() > 0) begin
      read_register(ADDR_FREE_01, data);
      fail($sformatf("bank 0 did not recover from a full store: %0d free slots, %0d and %0d hits still waiting at ports 0 and 1",
                     data[8:0], pending_offers[0].size() + offering[0], pending_offers[1].size() + offering[1]));
      return;
    end
    read_register(ADDR_HITS_DROPPED, data);
    $display("full store: %0d hits of the splash on bank 0 were discarded, HITS_DROPPED rose by %0d",
             model.slot_drops_seen - drops_before, data - dropped_before);
    if (model.slot_drops_seen - drops_before < 24 || data - dropped_before < 24)
      fail($sformatf("the splash of 280 hits on bank 0 discarded %0d in the frames and %0d in HITS_DROPPED, expected at least 24",
                     model.slot_drops_seen - drops_before, data - dropped_before));
    read_register(ADDR_FREE_01, data);
    if (data[8:0] != 9'd256)
      fail($sformatf("bank 0 shows %0d free slots once the splash has expired, expected 256", data[8:0]));

    // new hits of banks 0 and 1 after the splash, every one read back
    risk_before = model.hits_at_risk;
    drops_before = model.slot_drops_seen;
    frames_before = frames_seen;
    for (int p = 0; p < 4; p++)
      burst(p, edge_count + 1, 30, 2, 0, 3);
    drain_ports();
    wait_strobes(model.latency_force + 6);
    settle(1);
    $display("full store: %0d frames after the splash on bank 0, %0d hits at risk and %0d discarded since",
             frames_seen - frames_before, model.hits_at_risk - risk_before, model.slot_drops_seen - drops_before);
    if (model.hits_at_risk != risk_before || model.slot_drops_seen != drops_before)
      fail("hits of banks 0 and 1 were at risk of a discard after bank 0 had recovered");
  endtask

  task automatic test_sync();
    logic [7:0] first;
    start(30, 2, 16);
    load(3, 4);
    trigger_after = 2;
    trigger_every = 3;

    // bx_sync alone and at the wrap
    wait_count(8'd100);
    sync_alone_edge = next_strobe + 5;
    wait_count(8'd250);
    sync_at_wrap = 1;
    wait_count(8'd2);
    sync_at_wrap = 0;
    expect_register(ADDR_SYNC_ERRORS, 0);

    // misplaced bx_sync during a frame
    wait_count(8'd40);
    first = model.count;
    burst(4, edge_count + 1, 20, 2, 0, 0);
    burst(5, edge_count + 1, 20, 2, 0, 0);
    wait_count(first + 8'd30);
    trigger_after = 1;
    trigger_every = 1;
    ready_percent = 50;
    wait_strobes(1);
    trigger_after = 0;
    while (!(model.frames.size() > 0 && model.frames[0].receiving && model.frames[0].hits_seen > 4))
      @(stepped);
    sync_next = 1;
    for (int p = 0; p < PORTS; p++)
      offer(p, next_strobe, 1, 8'd3, 1);
    wait_strobes(1);
    ready_percent = 100;
    trigger_after = 1;
    trigger_every = 2;
    wait_strobes(6);
    expect_register(ADDR_SYNC_ERRORS, 1);
    expect_register(ADDR_STATUS, 32'd6, 32'hFF);
    wait_strobes(40);

    // misplaced bx_sync while idle
    trigger_after = 0;
    drain_frames();
    sync_next = 1;
    wait_strobes(3);
    expect_register(ADDR_SYNC_ERRORS, 2);
    trigger_after = 2;
    wait_strobes(40);
    settle(1);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    int id;
    int write_id;
    int strobe_hits = 0;
    start(30, 1, 23);
    load(1, 4);
    axi_response_jitter = 3;
    trigger_after = 1;

    expect_register(ADDR_ID, ID_VALUE);
    expect_register(12'h01C, 0);
    expect_register(12'h03C, 0);
    expect_register(12'h040, 0);
    expect_register(12'h800, 0);
    expect_register(12'hFFF, 0);
    expect_register(12'h005, 30);
    expect_register(12'h013, 32'h100, 32'h100);

    // write responses and byte strobes
    write_register(12'h01C, 32'hFFFF_FFFF);
    write_register(12'hFFC, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 0);
    write_register(ADDR_HITS_STORED, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_LATENCY, 32'hFFFF_FF2A, 4'b0001);
    expect_register(ADDR_LATENCY, 42);
    write_register(ADDR_LATENCY, 0, 4'b1110);
    write_register(ADDR_LATENCY, 55, 4'b0000);
    expect_register(ADDR_LATENCY, 42);
    write_register(ADDR_WINDOW, 32'h0000_0303, 4'b0010);
    expect_register(ADDR_WINDOW, 0);
    write_register(ADDR_LATENCY, 36, 4'hF, 0, 3);
    expect_register(ADDR_LATENCY, 36);
    write_register(ADDR_LATENCY, 33, 4'hF, 4, 0);
    expect_register(ADDR_LATENCY, 33);
    write_register(ADDR_LATENCY, 32'hFFFF_FFFF);
    expect_register(ADDR_LATENCY, 127);
    write_register(ADDR_LATENCY, 30);

    // write and read at one edge
    write_id = queue_write(ADDR_LATENCY, 45, 4'hF, 0, 0);
    id = queue_read(ADDR_LATENCY, 0, 1);
    wait_op(write_id);
    wait_op(id);
    if (results.exists(id) && results[id] != 30)
      fail($sformatf("a read at the edge of the write returned %0d, expected the old 30", results[id]));

    // write at the edge of a strobe
    for (int attempt = 0; attempt < 8 && strobe_hits == 0; attempt++) begin
      wait_strobes(1);
      while ((next_strobe - edge_count) % 2 == 0 || next_strobe - edge_count < 8)
        @(stepped);
      cycles(next_strobe - edge_count - 3 - attempt % 3);
      write_register(ADDR_LATENCY, 30 + 2 * (attempt % 2));
      if (last_write_edge == last_strobe)
        strobe_hits++;
    end
    $display("register writes at the edge of a strobe: %0d", strobe_hits);
    if (strobe_hits == 0)
      fail("no register write could be placed at the edge of a strobe");
    wait_strobes(3);

    // events on consecutive clk edges
    trigger_after = 0;
    wait_strobes(1);
    for (int i = 0; i < 12; i++) begin
      offer(0, edge_count + 2, 1, 8'd255, 1);
      offer(1, edge_count + 2, 1, 8'd200, 1);
    end
    for (int i = 0; i < 6; i++)
      offer(2, edge_count + 2, 1, 8'd17, 1);
    trigger_at(edge_count + 3);
    trigger_at(edge_count + 4);
    trigger_at(edge_count + 5);
    drain_ports();
    cycles(60);
    read_register(ADDR_HITS_DROPPED, data);
    if (data != model.dropped_hi)
      fail($sformatf("HITS_DROPPED reads %0d after drops on consecutive edges, expected %0d", data, model.dropped_hi));
    read_register(ADDR_TRIGGERS_ACCEPTED, data);
    if (data != model.triggers_taken)
      fail($sformatf("TRIGGERS_ACCEPTED reads %0d, expected %0d", data, model.triggers_taken));
    axi_response_jitter = 0;
    settle(1);
    axi_resets();
  endtask

  task automatic test_clk_reset();
    start(30, 2, 23);
    load(3, 4);
    trigger_after = 2;
    trigger_every = 2;
    ready_percent = 75;
    axi_background = 1;
    wait_strobes(60);

    // reset during a frame
    while (!(model.frames.size() > 0 && model.frames[0].receiving && model.frames[0].hits_seen > 1))
      @(stepped);
    trigger_rate = (1 << 20) / 8;
    clk_pin = 0;
    cycles(12);
    while (edge_count - last_strobe < 14 || next_strobe <= edge_count + 3)
      @(stepped);
    trigger_rate = 0;
    clk_pin = 1;
    @(stepped);
    next_strobe = clk_rise + 2;
    sync_next = 1;
    offer(0, clk_rise + 2, 1, 8'd0, 1);
    trigger_at(clk_rise + 2);
    trigger_at(clk_rise + 3);
    wait_strobes(1);
    expect_register(ADDR_LATENCY, 30);
    read_all();

    // early triggers, then L raised
    wait_strobes(50);
    write_register(ADDR_LATENCY, 60);
    wait_strobes(90);

    // strobes without bx_sync after a reset
    clk_pin = 0;
    cycles(10);
    while (edge_count - last_strobe < 4)
      @(stepped);
    clk_pin = 1;
    for (int p = 0; p < PORTS; p++)
      offer(p, edge_count + 3, 1, 8'd0, 1);
    wait_strobes(3);
    trigger_at(edge_count + 1);
    expect_register(ADDR_STATUS, 0, 32'h1FF);
    read_all();
    sync_next = 1;
    wait_strobes(1);
    expect_register(ADDR_STATUS, 32'h100, 32'h100);
    wait_strobes(70);
    axi_background = 0;
    ready_percent = 100;
    settle(1);
  endtask

  // three axi_clk resets in mid-traffic, each with a write just before it
  task automatic axi_resets();
    write_register(ADDR_LATENCY, 40);
    write_register(ADDR_WINDOW, 1);
    load(3, 4);
    trigger_after = 2;
    trigger_every = 2;
    axi_background = 1;
    for (int round = 0; round < 3; round++) begin
      wait_strobes(8);
      write_register(ADDR_LATENCY, 40 + round);
      write_register(ADDR_WINDOW, 1 + round % 3);
      wait_strobes(2);
      while (edge_count - last_strobe != 2 + round)
        @(stepped);
      void'(queue_write(ADDR_WINDOW, 3, 4'hF, round, 0));
      axi_pin = 0;
      cycles(6 + 2 * round);
      axi_pin = 1;
      while (axi_in_reset)
        @(stepped);
      cycles(12);
      if (first_read_after_reset != axi_rise + 4)
        fail($sformatf("the first read after the axi_clk reset ended at edge %0d was taken at edge %0d, expected %0d",
                       axi_rise, first_read_after_reset, axi_rise + 4));
      wait_strobes(1);
    end
    axi_background = 0;
    wait_strobes(20);
    settle(1);
  endtask

  task automatic test_parity();
    logic [31:0] data;
    logic [31:0] free_23;
    logic [31:0] parity_before;
    start(40, 2, 23);
    load(1, 2);
    mid_crossing_only = 1;
    trigger_after = 2;
    trigger_every = 1;
    wait_strobes(6);

    // hit parity
    age_high = 2;
    wait_strobes(1);
    write_register(ADDR_INJECT, 5'h05);
    wait_strobes(3);
    write_register(ADDR_INJECT, 5'h0A);
    wait_strobes(2);
    write_register(ADDR_INJECT, 0);
    wait_strobes(2);
    age_high = 16;
    wait_strobes(39);
    read_register(ADDR_PARITY_ERRORS, data);
    $display("parity errors after hit injection: %0d (model %0d to %0d)", data, model.parity_lo, model.parity_hi);
    if (data == 0)
      fail("no parity error was counted after hit injection");

    // ring parity
    write_register(ADDR_INJECT, 5'h10);
    wait_strobes(3);
    write_register(ADDR_INJECT, 0);
    wait_strobes(60);
    mid_crossing_only = 0;
    settle();
    if (trailers_parity == 0)
      fail("no frame carried the parity-error flag");

    // The ring words that failed at their expiry read left slots outside the free lists, and the flush at
    // the next wrap of the count returns them.
    $display("parity: %0d ring words failed at their expiry read before count %0d", model.link_errors_seen, model.count);
    if (model.link_errors_seen == 0)
      fail("no ring word with wrong parity reached its expiry read");
    load(1, 2);
    trigger_after = 2;
    wait_count(8'd250);
    load_on = 0;
    read_register(ADDR_FREE_01, data);
    read_register(ADDR_FREE_23, free_23);
    $display("parity: free slots %0d, %0d, %0d and %0d before the wrap", data[8:0], data[24:16], free_23[8:0], free_23[24:16]);
    wait_count(8'd2);
    expect_register(ADDR_SYNC_ERRORS, 0);
    settle(1);

    // A hit word stored with wrong parity fails again when its slot is refilled after its expiry. Crossing c
    // is the last of bank 0 to expire, so its chain heads the free list when the fresh slots run out.
    wait_strobes(1);
    burst(0, edge_count + 1, 100, 2, 0, 0);
    burst(1, edge_count + 2, 100, 2, 0, 0);
    drain_ports();
    write_register(ADDR_INJECT, 5'h01);
    wait_strobes(1);
    offer(0, edge_count + 2, 1, 8'd0, 2);
    offer(0, edge_count + 2, 1, 8'd0, 2);
    offer(1, edge_count + 3, 1, 8'd0, 2);
    offer(1, edge_count + 3, 1, 8'd0, 2);
    drain_ports();
    write_register(ADDR_INJECT, 0);
    wait_strobes(model.latency_force + 8 + 2);
    read_register(ADDR_PARITY_ERRORS, parity_before);
    burst(0, edge_count + 1, 40, 2, 0, 0);
    burst(1, edge_count + 2, 40, 2, 0, 0);
    data = parity_before;
    for (int i = 0; i < 60 && data == parity_before; i++)
      read_register(ADDR_PARITY_ERRORS, data);
    if (data == parity_before) begin
      fail("PARITY_ERRORS did not rise when the refill of bank 0 reached a slot stored with wrong parity");
    end else begin
      $display("parity: PARITY_ERRORS rose from %0d to %0d at count %0d, when bank 0 refilled a slot stored with wrong parity",
               parity_before, data, model.count);
      model.link_error(data_edge, 0);
      if (data != parity_before + 1)
        fail($sformatf("PARITY_ERRORS rose by %0d for one failed refill word", data - parity_before));
    end
    load(1, 2);
    trigger_after = 2;
    wait_count(8'd250);
    load_on = 0;
    drain_ports();
    wait_count(8'd2);
    expect_register(ADDR_SYNC_ERRORS, 0);
    settle(1);
  endtask

  task automatic test_occupancy();
    logic [31:0] data;
    start(127, 4, 16);
    load(4, 5);
    trigger_after = 1;
    trigger_every = 4;
    for (int i = 0; i < 125; i++) begin
      wait_strobes(20);
      read_register(ADDR_FREE_01, data);
      read_register(ADDR_FREE_23, data);
    end
    settle(1);
    expect_no_slot_drops();
  endtask

  // At W = 1 and L = 127 a crossing is forced 17 crossings after the trigger that selects it. F0 and F1 select
  // crossing t and wait behind a low fr_ready, which rises 1 to 16 edges before the strobe that forces t, so that
  // in some rounds F0 leaves just before that strobe and F1 is set up across it. F1b waits behind F1, and F2
  // follows the cut.
  task automatic test_forced_cut();
    int round_start;
    int rise;
    int offsets[] = '{0, 16, 19};
    int truncated_before;
    int cut_rounds = 0;
    start(127, 1, 16);
    round_start = model.now + 130;
    for (int d = 0; d < 16; d++)
      foreach (offsets[i])
        planted[round_start + 21 * d - 127 + offsets[i]] = 1;

    for (int d = 0; d < 16; d++) begin
      while (model.now != round_start + 21 * d)
        wait_strobes(1);
      truncated_before = model.truncated_seen;
      ready_percent = 0;
      trigger_at(edge_count + 2);
      trigger_at(edge_count + 4);
      wait_strobes(16);
      trigger_at(edge_count + 2);
      while (edge_count < next_strobe - d - 1)
        @(stepped);
      ready_percent = 100;
      rise = edge_count + 1;

      // Every selected crossing has closed, so nothing but fr_ready can hold these three short frames.
      while (model.frame_pending() && edge_count - rise < 15 * strobe_period)
        @(stepped);
      if (model.frame_pending()) begin
        fail($sformatf("the frame stream stopped: fr_ready high since edge %0d, %0d edges before the forced strobe, and %0d frames still expected",
                       rise, d + 1, model.waiting()));
        return;
      end
      $display("forced cut with fr_ready rising %0d edges before the strobe: %0d of three frames truncated", d + 1,
               model.truncated_seen - truncated_before);
      cut_rounds += model.truncated_seen > truncated_before;

      // a complete frame after the cut
      while (model.now != round_start + 21 * d + 19)
        wait_strobes(1);
      trigger_at(edge_count + 2);
      cycles(4);
      drain_frames();
    end
    if (cut_rounds < 4)
      fail($sformatf("only %0d of 16 rounds gave a truncated frame", cut_rounds));
    expect_register(ADDR_TRIGGERS_DROPPED, 0);
    settle(1);
  endtask

  // At W = 1 and L = 127, F0 holds 30 hits of crossing t in bank 3 and F1 waits behind it for t + 4. fr_ready
  // rises one edge before the strobe that forces t, so the cut drops most of F0's chain and F0's trailer
  // waits for it, 30 edges after that strobe. The strobe after it comes 60 edges later, so no other strobe
  // falls near the trailer. The expiry of t ends three edges after the trailer and holds F1's start, so F1's
  // header may come 3 edges past the bound of 14, and F0's trailer must carry the truncation flag.
  task automatic test_forced_drain();
    int t;
    int forced;
    int trailer;
    int f1;
    int truncated_before;
    start(127, 1, 23);
    t = model.now + 4;
    planted[t + 4] = 1;
    while (model.now != t)
      wait_strobes(1);
    for (int i = 0; i < 30; i++)
      offer(6 + i % 2, edge_count + 1, 0, model.count);
    while (model.now != t + 127)
      wait_strobes(1);
    ready_percent = 0;
    trigger_at(edge_count + 2);
    wait_strobes(4);
    trigger_at(edge_count + 2);
    cycles(3);
    f1 = model.frame_serial - 1;
    truncated_before = model.truncated_seen;
    while (model.now != t + 143)
      wait_strobes(1);
    strobe_period = 60;
    forced = next_strobe;
    while (edge_count < forced - 2)
      @(stepped);
    ready_percent = 100;
    while (!(model.frames.size() > 0 && model.frames[0].serial == f1 && model.frames[0].receiving)
           && edge_count - forced < 120)
      @(stepped);
    strobe_period = 23;
    if (!(model.frames.size() > 0 && model.frames[0].serial == f1 && model.frames[0].receiving)) begin
      fail($sformatf("no header of F1 (frame %0d) within 120 edges of the forcing strobe", f1));
      return;
    end
    trailer = model.trailer_edge;
    $display("forced drain: F0's trailer %0d edges after the forcing strobe, F1's header %0d edges after that trailer",
             trailer - forced, model.frames[0].header_edge - trailer);
    if (trailer - forced <= 12 + 1)
      fail($sformatf("F0's trailer came %0d edges after the forcing strobe, so the drop did not hold it", trailer - forced));
    if (model.truncated_seen != truncated_before + 1)
      fail("F0's trailer after the cut did not carry the truncation flag");
    if (model.frames[0].header_edge - trailer > 14 + 3)
      fail($sformatf("F1's header %0d edges after F0's trailer, at most 17 after a cut that ends at the trailer",
                     model.frames[0].header_edge - trailer));
    drain_frames();
    settle(1);
  endtask

  // At W = 2 and L = 127, F0 selects the empty crossing t and crossing t + 1, which holds 30 hits in bank 3, and
  // F1 selects t + 1 and t + 2 one strobe later, so that it must fetch its window. fr_ready is low until 40 to 22
  // edges before the strobe that forces t, so F0 is still being sent at that strobe and its trailer falls from
  // about 9 edges before it to 9 edges after it. The strobe after it comes 80 edges later, so F0 and F1 have
  // left before t + 1 reaches the forced age.
  task automatic test_forced_empty();
    int round_start;
    int t;
    int forced;
    int f1;
    int gap;
    int late_rounds = 0;
    start(127, 2, 16);
    round_start = model.now + 4;
    for (int k = 0; k < 19; k++)
      planted_bank3[round_start + 21 * k + 1] = 1;
    for (int k = 0; k < 19; k++) begin
      t = round_start + 21 * k;
      while (model.now != t + 127)
        wait_strobes(1);
      ready_percent = 0;
      trigger_at(edge_count + 2);
      wait_strobes(1);
      trigger_at(edge_count + 2);
      cycles(4);
      f1 = model.frame_serial - 1;
      while (model.now != t + 141)
        wait_strobes(1);
      forced = last_strobe + 3 * strobe_period;
      while (edge_count < forced - 41 + k)
        @(stepped);
      ready_percent = 100;
      while (model.now != t + 143)
        wait_strobes(1);
      strobe_period = 80;
      while (!(model.frames.size() > 0 && model.frames[0].serial == f1 && model.frames[0].receiving)
             && edge_count - forced < 120)
        @(stepped);
      strobe_period = 16;
      if (!(model.frames.size() > 0 && model.frames[0].serial == f1 && model.frames[0].receiving)) begin
        fail($sformatf("no header of F1 (frame %0d) within 120 edges of the forcing strobe", f1));
        return;
      end
      gap = model.frames[0].header_edge - model.trailer_edge;
      $display("forced empty crossing: F0's trailer %0d edges after the forcing strobe, F1's header %0d edges after that trailer",
               model.trailer_edge - forced, gap);
      late_rounds += gap > 13 + 2;
      if (gap > 20 + 2)
        fail($sformatf("F1's header %0d edges after F0's trailer, at most 22 with the strobe %0d edges from that trailer",
                       gap, forced - model.trailer_edge));
      drain_frames();
    end
    if (late_rounds == 0)
      fail("no round put F1's header past the bound of 15, so no forcing strobe fell inside the window");
    expect_register(ADDR_TRIGGERS_DROPPED, 0);
    settle(1);
  endtask

  // At L = 127, F0 (W = 1) selects the empty crossing t - 1, F1 (W = 2) selects t and t + 1, and F2 (W = 2)
  // selects t + 1 and t + 2, all behind a low fr_ready that rises 4 edges after the strobe that forces t. F1 is
  // still queued then, so it loses t with its four hits and ends with the truncation flag, although no cut
  // dropped a word of it. The strobe after that one comes 60 edges later, so nothing exempts F2's header from
  // the bound of 15 after F1's trailer.
  task automatic test_queued_loss();
    int t;
    int forced;
    int f1;
    int f2;
    int checked_before;
    int truncated_before;
    start(127, 1, 23);
    t = model.now + 4;
    for (int c = 0; c < 3; c++)
      planted[t + c] = 1;
    while (model.now != t + 126)
      wait_strobes(1);
    ready_percent = 0;
    trigger_at(edge_count + 2);
    write_register(ADDR_WINDOW, 1);
    wait_strobes(1);
    trigger_at(edge_count + 2);
    wait_strobes(1);
    trigger_at(edge_count + 2);
    cycles(4);
    f2 = model.frame_serial - 1;
    f1 = f2 - 1;
    while (model.now != t + 143)
      wait_strobes(1);
    strobe_period = 60;
    forced = next_strobe;
    while (edge_count < forced + 3)
      @(stepped);
    ready_percent = 100;
    while (!(model.frames.size() > 0 && model.frames[0].serial == f1 && model.frames[0].receiving)
           && edge_count - forced < 120)
      @(stepped);
    truncated_before = model.truncated_seen;
    checked_before = model.frames_queued_checked;
    while (!(model.frames.size() > 0 && model.frames[0].serial == f2 && model.frames[0].receiving)
           && edge_count - forced < 160)
      @(stepped);
    strobe_period = 23;
    if (!(model.frames.size() > 0 && model.frames[0].serial == f2 && model.frames[0].receiving)) begin
      fail($sformatf("no header of F2 (frame %0d) within 160 edges of the forcing strobe", f2));
      return;
    end
    $display("queued loss: F1's trailer %0d edges after the forcing strobe, F2's header %0d edges after that trailer",
             model.trailer_edge - forced, model.frames[0].header_edge - model.trailer_edge);
    if (model.truncated_seen != truncated_before + 1)
      fail("F1 lost t while queued, but its trailer did not carry the truncation flag");
    if (model.frames_queued_checked != checked_before + 1)
      fail($sformatf("F2's header %0d edges after F1's truncated trailer was not checked against the bound of 15",
                     model.frames[0].header_edge - model.trailer_edge));
    drain_frames();
    settle(1);
  endtask

  // At W = 2 and L = 30, F0 holds about 40 hits in banks 2 and 3. Once it has sent a few of them, fr_ready falls
  // and a misplaced bx_sync flushes the store, so F0 ends with a truncated trailer that waits for fr_ready.
  // F1 and F2 are sampled after the flush and queue behind that trailer, and fr_ready rises 2, 8 or 20 edges
  // later. The truncation comes from the flush, not from a forced expiry, so F1's header is held to the
  // bound of 13 + W after F0's trailer.
  task automatic test_flush_queue();
    int hold[] = '{2, 8, 20};
    int first;
    int f1;
    int checked_before;
    int truncated_before;
    int gap;
    start(30, 2, 23);
    wait_strobes(2);
    foreach (hold[r]) begin
      first = model.now;
      burst(4, edge_count + 1, 20, 2, 0, 0);
      burst(6, edge_count + 1, 20, 2, 0, 0);
      while (model.now != first + model.latency_force)
        wait_strobes(1);
      trigger_at(edge_count + 2);
      while (!(model.frames.size() > 0 && model.frames[0].receiving && model.frames[0].hits_seen > 4))
        @(stepped);
      ready_percent = 0;
      truncated_before = model.truncated_seen;
      checked_before = model.frames_queued_checked;
      sync_next = 1;
      wait_strobes(1);
      trigger_at(edge_count + 2);
      trigger_at(edge_count + 4);
      cycles(4 + hold[r]);
      f1 = model.frame_serial - 2;
      ready_percent = 100;
      while (!(model.frames.size() > 0 && model.frames[0].serial == f1 && model.frames[0].receiving)
             && model.frames.size() > 0)
        @(stepped);
      if (!(model.frames.size() > 0 && model.frames[0].serial == f1)) begin
        fail($sformatf("no header of F1 (frame %0d) after the flush", f1));
        return;
      end
      gap = model.frames[0].header_edge - model.trailer_edge;
      $display("flush and queue: fr_ready up %0d edges after F2, F1's header %0d edges after F0's truncated trailer",
               hold[r], gap);
      if (model.truncated_seen != truncated_before + 1)
        fail("F0's trailer after the flush did not carry the truncation flag");
      if (model.frames_queued_checked != checked_before + 1)
        fail($sformatf("F1's header %0d edges after F0's truncated trailer was not checked against the bound of 15", gap));
      drain_frames();
      wait_strobes(2);
    end
    expect_register(ADDR_SYNC_ERRORS, 3);
    settle(1);
  endtask

  // At W = 1 and L = 127, F0 holds 60 hits of crossing t in bank 3, and F1 and F2 wait behind it for the empty
  // crossings t + 12 and t + 13, so that t + 1 to t + 11 are selected by no frame. fr_ready rises one edge
  // before the strobe that forces t, and the cut of F0 runs for about 60 edges. The strobes after it come
  // every 16 edges, each taking the next unexpired crossing to the forced age, up to a last strobe that is
  // moved by 3 edges a round from well inside F0 to past 30 edges after F0's trailer. The strobe after that
  // one comes 80 edges later. Rounds are 52 crossings apart, so that bank 3 never holds more than three of
  // the planted crossings. At 28 (overdue_dense) it runs out of slots, so F0 may hold only part of its 60
  // hits and the cut drops only what the bank stored.
  //
  // Plusargs change the case for a sweep: +overdue_window, +overdue_latency, +overdue_drop (hits of t), and
  // +overdue_selected, which moves F1 to the window that starts one crossing after F0's, so that its crossings
  // take the force path, with F2 at t + 12. +overdue_from, +overdue_step and +overdue_rounds place the last strobe.
  function automatic void overdue_options();
    void'($value$plusargs("overdue_window=%d", overdue_window));
    void'($value$plusargs("overdue_latency=%d", overdue_latency));
    void'($value$plusargs("overdue_drop=%d", overdue_drop));
    void'($value$plusargs("overdue_selected=%d", overdue_selected));
    void'($value$plusargs("overdue_from=%d", overdue_from));
    void'($value$plusargs("overdue_step=%d", overdue_step));
    void'($value$plusargs("overdue_rounds=%d", overdue_rounds));
  endfunction

  // crossings between rounds, so that a round starts after the one before has ended and bank 3 keeps room
  // for the planted crossings
  function automatic int overdue_spacing();
    int spacing = 52;
    if (150 - overdue_latency > spacing)
      spacing = 150 - overdue_latency;
    if (overdue_drop > 60 && spacing < 100)
      spacing = 100;
    return spacing;
  endfunction

  task automatic test_overdue_behind_cut(int dense_spacing = 0);
    int round_start;
    int spacing;
    int t;
    int forced;
    int last;
    int f0;
    int f2;
    int first_f1;
    int first_f2;
    int trailer [3];
    int header [3];
    int worst;
    int forcing_last;
    int forcing_held;
    int forcing_strobes[$];
    int pending_last;
    int allowance;
    overdue_options();
    spacing = dense_spacing ? dense_spacing : overdue_spacing();
    first_f1 = overdue_selected ? overdue_window + 1 : 12;
    first_f2 = overdue_selected ? 12 : 13;
    start(overdue_latency, overdue_window, 23);
    round_start = model.now + 4;
    for (int k = 0; k < overdue_rounds; k++)
      planted_drain[round_start + spacing * k] = 1;

    for (int k = 0; k < overdue_rounds; k++) begin
      t = round_start + spacing * k;
      while (model.now != t + model.latency_force)
        wait_strobes(1);
      ready_percent = 0;
      trigger_at(edge_count + 2);
      while (model.now != t + model.latency_force + first_f1)
        wait_strobes(1);
      trigger_at(edge_count + 2);
      while (model.now != t + model.latency_force + first_f2)
        wait_strobes(1);
      trigger_at(edge_count + 2);
      cycles(4);
      f2 = model.frame_serial - 1;
      f0 = f2 - 2;
      while (model.now != t + 143)
        wait_strobes(1);
      forced = next_strobe;
      last = forced + overdue_from + overdue_step * k;
      while (edge_count < forced - 2)
        @(stepped);
      ready_percent = 100;

      // strobes every 16 edges up to the last one, which may follow the one before by up to 31 edges
      foreach (header[f])
        header[f] = -1;
      forcing_last = forced;
      forcing_held = forced;
      forcing_strobes.delete();
      pending_last = forced;
      allowance = 0;
      while (header[2] < 0 && edge_count - forced < 400) begin
        if (last_strobe >= forced) begin
          if (last_strobe >= last)
            next_strobe = last_strobe + 80;
          else if (last - last_strobe < 32)
            next_strobe = last;
          else
            next_strobe = last_strobe + 16;
        end
        @(stepped);
`ifdef ROB_PROBES
        // the oldest unexpired crossing past 144 means the one that the last strobe took to 144 is unexpired too
        if (edge_count >= last_strobe + 2 && dut.u_ring.expire_age >= 144 && forcing_last != last_strobe) begin
          forcing_last = last_strobe;
          forcing_strobes.push_back(last_strobe);
        end
        if (dut.force_pending)
          pending_last = edge_count;
`endif
        for (int f = 1; f < 3; f++)
          if (header[f] < 0 && model.frames.size() > 0 && model.frames[0].serial == f0 + f && model.frames[0].receiving) begin
            header[f] = model.frames[0].header_edge;
            trailer[f - 1] = model.trailer_edge;
            if (f == 1)
              allowance = model.long_expiry_end - trailer[0];
          end
      end
      strobe_period = 23;
      next_strobe = last_strobe + 23;
      if (header[2] < 0) begin
        fail($sformatf("no header of F2 (frame %0d) within 400 edges of the forcing strobe", f2));
        return;
      end
      worst = header[2] - trailer[1] > header[1] - trailer[0] ? header[2] - trailer[1] : header[1] - trailer[0];
      $display("overdue behind a cut: F0's trailer %0d edges after the forcing strobe, last strobe %0d edges from that trailer, F1's header %0d edges after it, F2's header %0d edges after F1's trailer, largest %0d",
               trailer[0] - forced, last - trailer[0], header[1] - trailer[0], header[2] - trailer[1], worst);
`ifdef ROB_PROBES
      $display("overdue behind a cut: last strobe to force a crossing %0d edges from F0's trailer, force_pending last high %0d edges after it",
               forcing_last - trailer[0], pending_last - trailer[0]);
      // strobes up to F1's header minus 8 are the ones that can hold that header
      foreach (forcing_strobes[i])
        if (forcing_strobes[i] <= header[1] - 8)
          forcing_held = forcing_strobes[i];
      $display("overdue point W %0d L %0d drop %0d selected %0d: trailer %0d after S, last %0d, forcing %0d, forcing before F1 %0d, allowance %0d, F1 %0d, F2 %0d",
               overdue_window, model.latency_force, overdue_drop, overdue_selected, trailer[0] - forced, last - trailer[0],
               forcing_last - trailer[0], forcing_held - trailer[0], allowance, header[1] - trailer[0],
               header[2] - trailer[1]);
      if (forcing_held - trailer[0] > allowance)
        fail($sformatf("a strobe %0d edges after F0's trailer forced a crossing before F1's header, past the allowance of %0d",
                       forcing_held - trailer[0], allowance));
`endif
      if (trailer[0] - forced <= 12 + 1)
        fail($sformatf("F0's trailer came %0d edges after the forcing strobe, so the drop did not hold it", trailer[0] - forced));
      drain_frames();
    end
    expect_register(ADDR_TRIGGERS_DROPPED, 0);
    settle(1);
  endtask

  // overdue_behind_cut at W = 3 with F1 on t + 4 to t + 6, so that crossings behind the cut that a queued
  // frame selects take the force path. The last strobe moves from 24 edges before F0's trailer to 57 after it.
  task automatic test_overdue_selected();
    overdue_window = 3;
    overdue_selected = 1;
    overdue_rounds = 28;
    test_overdue_behind_cut();
  endtask

  // Bank 0 at count 5: the FIFO of port 0 still holds hits that arrived at count 5 when the strobe to 6
  // comes, while the hit of crossing 6 on port 1 finds its FIFO empty. Bank 1 has the ports the other
  // way round.
  task automatic test_strobe_order();
    int strobe_edge;
    start(20, 2, 23);
    load(1, 4);
    for (int p = 0; p < 4; p++)
      load_hits[p] = 0;
    watch_fifo = 1;
    wait_count(8'd5);
    strobe_edge = next_strobe;
    for (int i = 0; i < 4; i++) begin
      offer(1, strobe_edge - 14 + i, 0, 8'd5, 1);
      offer(2, strobe_edge - 14 + i, 0, 8'd5, 1);
    end
    for (int i = 0; i <= 14; i++) begin
      offer(0, strobe_edge - 14 + i, 0, 8'd5, 1);
      offer(3, strobe_edge - 14 + i, 0, 8'd5, 1);
    end
    offer(1, strobe_edge + 1, 0, 8'd6, 1);
    offer(2, strobe_edge + 1, 0, 8'd6, 1);
    for (int i = 0; i < 4; i++) begin
      offer(0, strobe_edge + 8, 0, 8'd6, 2);
      offer(3, strobe_edge + 8, 0, 8'd6, 2);
    end
    drain_ports();
`ifdef ROB_PROBES
    $display("strobe order: the FIFOs of ports 0 and 1 held %0d and %0d hits when the count became 6", fifo_held[0],
             fifo_held[1]);
    if (fifo_held[0] < 3 || fifo_held[1] != 0)
      fail("the FIFO of port 0 did not hold three hits of count 5 with the FIFO of port 1 empty at the strobe");
`endif

    // one frame selects crossings 5 and 6
    wait_count(8'd25);
    cycles(4);
    trigger_at(edge_count + 1);
    cycles(2);
    drain_frames();
    $display("strobe order: crossing 5 sent %0d of %0d hits, crossing 6 sent %0d of %0d", sent_by_tag[5],
             stored_by_tag[5], sent_by_tag[6], stored_by_tag[6]);
    if (sent_by_tag[5] != stored_by_tag[5] || sent_by_tag[6] != stored_by_tag[6] || stored_by_tag[6] < 10)
      fail("the frame for crossings 5 and 6 does not hold exactly the hits stored for them");
    settle(1);
  endtask

  // At L = 100 a trigger at count 50 selects crossing 206, which no bank has written since the sync.
  task automatic test_empty_window();
    int trigger_edge;
    int done_before;
    start(100, 1, 23);
    load(1, 4);
    wait_count(8'd50);
    cycles(8);
    done_before = model.frames_done;
    trigger_edge = edge_count + 1;
    trigger_at(trigger_edge);
    while (model.frames_done == done_before && edge_count < trigger_edge + 40)
      @(stepped);
    if (model.frames_done == done_before) begin
      fail($sformatf("no frame for crossing 206 within 40 edges of the trigger at count 50"));
    end else begin
      $display("empty window: crossing 206 at count 50, header %0d edges after the trigger, %0d hits",
               model.last_header_delay, model.last_frame_hits);
      if (model.last_header_delay > 7 || model.last_frame_hits != 0)
        fail($sformatf("the frame for crossing 206 came %0d edges after the trigger with %0d hits, expected at most 7 and none",
                       model.last_header_delay, model.last_frame_hits));
    end
    settle(1);
  endtask

  // At L = 18 the trigger 2 edges after each strobe selects the crossing that bank 0 closes last, while
  // both ports of bank 0 offer a hit in every cycle around the strobes.
  task automatic test_late_bank();
    int waited = 0;
    int done_before;
    start(18, 1, 16);
    behind_at_trigger = 0;
    load(1, 4);
    load_hits[0] = 0;
    load_hits[1] = 0;
    trigger_after = 2;
    trigger_every = 1;
    wait_strobes(2);
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 5; k++) begin
        burst(0, next_strobe - 12, 22, 1, 12, 16);
        burst(1, next_strobe - 12, 22, 1, 12, 16);
        done_before = model.frames_done;
        wait_strobes(1);
        while (model.frames_done == done_before && edge_count < last_strobe + 40)
          @(stepped);
        waited += model.frames_done > done_before && model.last_header_delay > 7;
      end
      drain_ports();
      wait_strobes(30);
    end
    $display("late bank: %0d of 15 frames came later than 7 edges after their trigger", waited);
    if (waited == 0)
      fail("no frame had to wait for bank 0");
`ifdef ROB_PROBES
    $display("late bank: %0d triggers found bank 0 two crossings behind the count", behind_at_trigger);
    if (behind_at_trigger == 0)
      fail("no trigger found bank 0 two crossings behind the count");
`endif
    settle(1);
  endtask

  // Bank 0 reads out a crossing of 160 hits while both its ports offer a hit in every cycle, so it closes x
  // after bank 1 has closed x + 1.
  task automatic test_bank_behind();
    logic [7:0] z;
    logic [7:0] x;
    start(40, 2, 23);
    burst(0, edge_count + 1, SLOTS / 2, 2, 0, 0);
    burst(1, edge_count + 2, SLOTS / 2, 2, 0, 0);
    drain_ports();
    wait_strobes(model.latency_force + 8 + OLDEST_AGE + 2);
    load(1, 4);
    for (int p = 0; p < 4; p++)
      load_hits[p] = 0;

    // crossing z
    wait_strobes(1);
    z = model.count;
    for (int i = 0; i < 80; i++) begin
      offer(0, edge_count + 1, 0, z, 2);
      offer(1, edge_count + 2, 0, z, 2);
    end
    drain_ports();

    // readout of z from the strobe to z + 40, while bank 0 falls two crossings behind by the close of x = z + 25
    x = z + 8'd25;
    watch_tag = x;
    watch_on = 1;
    wait_count(z + 8'd40);
    trigger_at(edge_count + 2);
    for (int i = 0; i < 3; i++) begin
      offer(2, edge_count + 1, 0, x, 1);
      offer(3, edge_count + 1, 0, x + 8'd1, 1);
    end
    for (int i = 0; i < 30; i++) begin
      offer(0, edge_count + 1, 0, x, 1);
      offer(1, edge_count + 1, 0, x, 1);
    end
    for (int i = 0; i < 20; i++) begin
      offer(0, edge_count + 1, 0, x + 8'd1, 1);
      offer(1, edge_count + 1, 0, x + 8'd1, 1);
    end
    drain_ports();
    drain_frames();
`ifdef ROB_PROBES
    if (close_edge[0] <= close_edge[1])
      fail($sformatf("bank 0 closed x at edge %0d, not after bank 1 closed x + 1 at edge %0d", close_edge[0], close_edge[1]));
`endif

    // frames that select x and x + 1
    wait_count(x + 8'd40);
    cycles(4);
    trigger_at(edge_count + 1);
    cycles(2);
    drain_frames();
    $display("bank behind: crossing x sent %0d of %0d hits, x + 1 sent %0d of %0d", sent_by_tag[x], stored_by_tag[x],
             sent_by_tag[x + 8'd1], stored_by_tag[x + 8'd1]);
    if (close_edge[0] >= 0)
      $display("bank behind: bank 0 closed x at edge %0d, bank 1 closed x + 1 at edge %0d", close_edge[0], close_edge[1]);
    if (sent_by_tag[x] != stored_by_tag[x] || sent_by_tag[x + 8'd1] != stored_by_tag[x + 8'd1])
      fail("the frames that select x and x + 1 do not hold exactly the hits stored for them");
    settle(1);
  endtask

  // between steps axi_clk is low ahead of an axi_clk edge
  function automatic bit axi_edge_at(int x);
    return ((x - edge_count) % 2 == 0) == (axi_clk == 0);
  endfunction

  // The slave raises its readies one axi_clk edge after it sees both valids, so a write queued now is
  // taken at the second axi_clk edge from here.
  task automatic write_at(logic [11:0] address, logic [31:0] data, int target);
    while (edge_count + (axi_clk == 0 ? 4 : 3) < target)
      @(stepped);
    write_register(address, data);
    if (last_write_edge != target)
      fail($sformatf("a write meant for edge %0d was taken at edge %0d", target, last_write_edge));
  endtask

  function automatic string edges_text(int edges);
    return edges < 0 ? "none, no hit" : $sformatf("at most %0d", edges);
  endfunction

  task automatic wait_frames(int done, int limit = 400);
    int end_edge = edge_count + limit;
    while (model.frames_done < done && edge_count < end_edge)
      @(stepped);
  endtask

  // At W = 4 F0 and F1 select the same empty window at crossing n. F0 is held by fr_ready across q strobes
  // with F1 queued behind it, and F2 is sampled d edges after F1's trailer at E. The crossings that F2 can
  // select beyond F1's window carry planted hits.
  task automatic test_after_queue();
    int queued[] = '{2, 5};
    int phases[] = '{2, 9, 16};
    int window = 4;
    int spacing = 12;
    int first_round;
    int round;
    int n;
    int q;
    int f1;
    int trailer;
    int strobe_before;
    int strobe_after;
    int done;
    int expected;
    int checked[2] = '{0, 0};
    int worst_header[2] = '{0, 0};
    int worst_first[2] = '{0, 0};
    string headers;
    string firsts;
    start(30, window, 23);
    first_round = model.now + model.latency_force + 4;
    for (int i = 0; i < queued.size() * phases.size() * 16; i++) begin
      q = queued[i / (phases.size() * 16)];
      n = first_round + spacing * i;
      for (int c = (q > 4 ? q : 4); c <= q + 4; c++)
        planted[n - model.latency_force + c] = 1;
    end

    round = 0;
    foreach (queued[qi])
      foreach (phases[pi]) begin
        q = queued[qi];
        headers = "";
        firsts = "";
        for (int d = 0; d < 16; d++) begin
          n = first_round + spacing * round;
          round++;
          while (model.now != n)
            wait_strobes(1);
          ready_percent = 0;
          trigger_at(edge_count + 2);
          trigger_at(edge_count + 3);
          cycles(3);
          f1 = model.frame_serial - 1;
          if (model.waiting() != 2)
            fail($sformatf("%0d frames wait after F0 and F1 of round %0d, expected 2", model.waiting(), round));
          wait_strobes(q);
          cycles(phases[pi]);
          ready_percent = 100;
          done = model.frames_done;

          // F1 has no hit, so its trailer follows its header at once
          while (!(model.frames.size() > 0 && model.frames[0].serial == f1 && model.frames[0].receiving)
                 && edge_count - last_strobe < 60)
            @(stepped);
          if (!(model.frames.size() > 0 && model.frames[0].serial == f1 && model.frames[0].receiving)) begin
            fail($sformatf("no header of F1 (frame %0d) within 60 edges of the strobe", f1));
            return;
          end
          trailer = model.frames[0].header_edge + 1;
          strobe_before = last_strobe - trailer;
          strobe_after = next_strobe - trailer;
          trigger_at(trailer + d);
          wait_frames(done + 3);
          if (model.frames_done < done + 3) begin
            fail($sformatf("F2 of round %0d did not arrive", round));
            return;
          end

          expected = d >= 6 + window ? CHECK_FREE : CHECK_SLOW;
          if (model.last_check_serial != f1 + 1 || model.last_check_kind != expected || model.last_check_distance != d)
            fail($sformatf("F2 (frame %0d), %0d edges after F1's trailer, was checked as kind %0d at distance %0d, expected kind %0d",
                           f1 + 1, d, model.last_check_kind, model.last_check_distance, expected));
          else begin
            checked[expected - 1]++;
            if (model.last_check_header > worst_header[expected - 1])
              worst_header[expected - 1] = model.last_check_header;
            if (model.last_check_first > worst_first[expected - 1])
              worst_first[expected - 1] = model.last_check_first;
          end
          if (model.last_check_first < 0)
            fail($sformatf("F2 (frame %0d) carried no hit", f1 + 1));
          headers = {headers, $sformatf(" %0d", model.last_check_header)};
          firsts = {firsts, $sformatf(" %0d", model.last_check_first)};
        end
        $display("after queue: W = %0d, F1 queued across %0d strobes, fr_ready up %0d edges after the strobe, strobes at E%0d and E+%0d",
                 window, q, phases[pi], strobe_before, strobe_after);
        $display("after queue:   trigger at E + 0 to 15, header at edge%s", headers);
        $display("after queue:   trigger at E + 0 to 15, first hit at edge%s", firsts);
      end
    $display("after queue: %0d triggers at E + 0 to E + 9, header at most %0d edges (bound 17), first hit at most %0d (bound 18)",
             checked[1], worst_header[1], worst_first[1]);
    $display("after queue: %0d triggers at E + 10 to E + 15, header at most %0d edges (bound 7), first hit at most %0d (bound 10)",
             checked[0], worst_header[0], worst_first[0]);
    if (checked[0] + checked[1] != 16 * queued.size() * phases.size())
      fail($sformatf("only %0d of %0d triggers after a queued frame were checked", checked[0] + checked[1],
                     16 * queued.size() * phases.size()));
    settle(1);
  endtask

  // The write to LATENCY is taken k edges before a strobe, and the strobe that takes it is S (the following
  // one for k = 0). One trigger a round is sampled at an offset from S, from the write to 8 + W edges after
  // S, and each round moves L once between low and high.
  task automatic settle_pass(int window, int low, int high);
    int take;
    int strobe;
    int trigger_edge;
    int offsets[$];
    int done;
    int serial;
    int latency;
    bit raise;
    bit expect_settling;
    int worst[2][2][2];
    int count[2][2];
    write_register(ADDR_LATENCY, low);
    wait_strobes(4);
    latency = low;
    for (int k = 0; k <= 4; k++) begin
      offsets.delete();
      if (k == 0)
        offsets = '{-strobe_period, -strobe_period + 1, -strobe_period + 2, -2, -1};
      else
        for (int t = -k; t < 0; t++)
          offsets.push_back(t);
      for (int t = 0; t <= 8 + window; t++)
        offsets.push_back(t);
      foreach (worst[s, r, i])
        worst[s][r][i] = -1;
      foreach (count[s, r])
        count[s][r] = 0;
      foreach (offsets[i])
        for (int turn = 0; turn < 2; turn++) begin
          raise = latency == low;
          wait_strobes(1);
          strobe = last_strobe + strobe_period;
          if (!axi_edge_at(strobe - k))
            strobe++;
          next_strobe = strobe;
          take = k == 0 ? strobe + strobe_period : strobe;
          trigger_edge = take + offsets[i];
          expect_settling = trigger_edge <= take + 4 + window;
          done = model.frames_done;
          serial = model.frame_serial;
          trigger_at(trigger_edge);
          latency = raise ? high : low;
          write_at(ADDR_LATENCY, latency, strobe - k);
          wait_frames(done + 1);
          if (model.frames_done <= done) begin
            fail($sformatf("no frame for the trigger at edge %0d", trigger_edge));
            return;
          end
          if (model.last_check_serial != serial
              || model.last_check_kind != (expect_settling ? CHECK_SLOW : CHECK_FREE)
              || model.last_check_settling != expect_settling) begin
            fail($sformatf("W = %0d, L %0d to %0d taken %0d edges before the strobe, trigger at %0d from it: checked as kind %0d, settling %0d, expected settling %0d",
                           window, raise ? low : high, latency, k, offsets[i], model.last_check_kind,
                           model.last_check_settling, expect_settling));
            continue;
          end
          count[expect_settling][raise]++;
          if (model.last_check_header > worst[expect_settling][raise][0])
            worst[expect_settling][raise][0] = model.last_check_header;
          if (model.last_check_first > worst[expect_settling][raise][1])
            worst[expect_settling][raise][1] = model.last_check_first;
        end
      for (int r = 1; r >= 0; r--)
        $display("latency change: W = %0d, L %0d to %0d taken %0d edges before the strobe: %0d triggers in the settling time, header at most %0d and first hit %s (bounds %0d and %0d), %0d after it, header at most %0d and first hit %s (bounds 7 and 10)",
                 window, r ? low : high, r ? high : low, k, count[1][r], worst[1][r][0], edges_text(worst[1][r][1]),
                 13 + window, 14 + window, count[0][r], worst[0][r][0], edges_text(worst[0][r][1]));
      if (count[1][0] + count[1][1] + count[0][0] + count[0][1] != 2 * offsets.size())
        fail($sformatf("only %0d of %0d triggers around a latency write %0d edges before the strobe were checked",
                       count[1][0] + count[1][1] + count[0][0] + count[0][1], 2 * offsets.size(), k));
    end
  endtask

  task automatic test_latency_settle();
    start(30, 1, 23);
    load(2, 4);
    wait_strobes(40);
    settle_pass(1, 30, 36);
    write_register(ADDR_WINDOW, 3);
    wait_strobes(4);
    settle_pass(4, 30, 36);
    settle_pass(4, 21, 64);
    settle(1);
  endtask

  // Six triggers two edges apart fill the queue, then one follows every interval edges. A rate under the
  // derived one must leave TRIGGERS_DROPPED at 0, and what a rate over it drops is only reported.
  task automatic rate_phase(int window, int interval, int triggers, bit under);
    logic [31:0] dropped_before;
    logic [31:0] dropped;
    int first;
    int most = 0;
    int queued_before = model.frames_queued_checked;
    int taken_before = model.triggers_taken;
    string side = under ? "under" : "over";
    string idle = "";
    read_register(ADDR_TRIGGERS_DROPPED, dropped_before);
    foreach (model.queue_idle[i])
      model.queue_idle[i] = 0;
    first = edge_count + 2;
    for (int i = 0; i < 6; i++)
      trigger_at(first + 2 * i);
    for (int i = 0; i < triggers; i++)
      trigger_at(first + 12 + interval * (i + 1));
    while (trigger_edges.size() > 0) begin
      @(stepped);
      if (model.waiting() > most)
        most = model.waiting();
    end
    drain_frames();
    cycles(8);
    read_register(ADDR_TRIGGERS_DROPPED, dropped);
    foreach (model.queue_idle[i])
      if (model.queue_idle[i] > 0)
        idle = {idle, idle == "" ? "" : ",", $sformatf(" %0d at %0d", model.queue_idle[i], i)};
    $display("trigger rate: W = %0d, one trigger every %0d edges (%0.3f per crossing, %s the derived %0.2f): %0d taken, %0d dropped, at most %0d waiting",
             window, interval, 23.0 / real'(interval), side, window == 1 ? 1.10 : 0.55,
             model.triggers_taken - taken_before, dropped - dropped_before, most);
    $display("trigger rate: W = %0d, %0d queued headers, idle cycles from the trailer before them:%s (bound %0d)", window,
             model.frames_queued_checked - queued_before, idle, 12 + window);
    if (under && dropped != dropped_before)
      fail($sformatf("%0d triggers dropped at %0.3f triggers per crossing and W = %0d, under the derived %0.2f",
                     dropped - dropped_before, 23.0 / real'(interval), window, window == 1 ? 1.10 : 0.55));
    if (model.frames_queued_checked - queued_before < 20)
      fail($sformatf("only %0d queued headers were checked at W = %0d", model.frames_queued_checked - queued_before,
                     window));
  endtask

  task automatic test_trigger_rate();
    start(30, 1, 23);
    load(3, 4);
    trigger_limit = 2 * QUEUE_DEPTH;
    wait_strobes(40);
    rate_phase(1, 22, 400, 1);
    rate_phase(1, 20, 300, 0);
    write_register(ADDR_WINDOW, 3);
    wait_strobes(4);
    rate_phase(4, 44, 300, 1);
    rate_phase(4, 40, 200, 0);
    trigger_limit = 7;
    settle(1);
    expect_no_slot_drops();
  endtask

  // At W = 4 and L = 21, with strobes 32 edges apart, the one hit of bank b in crossing x and the one in x + 1
  // are stored with wrong parity, and the one hit of x + 2 with good parity. A trigger selects x to x + 3, so
  // two failed words stand ahead of the good one in the bank's stream. The frame must carry the hit of x + 2
  // alone, with the parity-error flag, and PARITY_ERRORS must count both failed words. Each failed word takes
  // one read of the bank, so the model allows the header 7 + 2 edges and the first hit 10 + 2.
  task automatic test_parity_pair();
    logic [7:0]  x;
    logic [31:0] parity_before;
    logic [31:0] parity_after;
    int done;
    start(21, 4, 32);
    wait_strobes(2);
    logging = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      hit_log.delete();
      write_register(ADDR_INJECT, 32'(1 << bank));
      wait_strobes(1);
      x = model.count;
      offer(2 * bank, last_strobe + 8, 0, x, 1);
      wait_strobes(1);
      offer(2 * bank, last_strobe + 8, 0, x + 8'd1, 1);
      cycles(10);
      write_register(ADDR_INJECT, 0);
      wait_strobes(1);
      offer(2 * bank, last_strobe + 8, 0, x + 8'd2, 1);
      wait_count(x + 8'd20);
      read_register(ADDR_PARITY_ERRORS, parity_before);
      wait_count(x + 8'd21);

      frame_log.delete();
      done = model.frames_done;
      trigger_at(last_strobe + 4);
      wait_frames(done + 1, 200);
      read_register(ADDR_PARITY_ERRORS, parity_after);
      if (model.frames_done <= done || frame_log.size() < 2 || hit_log.size() != 3) begin
        fail($sformatf("bank %0d, x = %02h: %0d hits taken and %0d frame words, expected 3 hits and one frame", bank, x,
                       hit_log.size(), frame_log.size()));
        continue;
      end
      $display("parity pair: bank %0d, x = %02h: %0d hit words, trailer %016h, PARITY_ERRORS rose by %0d", bank, x,
               frame_log.size() - 2, frame_log[frame_log.size() - 1], parity_after - parity_before);
      if (frame_log.size() != 3 || frame_log[1] !== hit_log[2])
        fail($sformatf("the frame for x = %02h to %02h held %0d hit words, expected the hit of x + 2 (%016h) alone", x,
                       x + 8'd3, frame_log.size() - 2, hit_log[2]));
      if (!frame_log[frame_log.size() - 1][17])
        fail($sformatf("the frame for x = %02h read two failed hit words, but its parity-error flag is clear", x));
      if (parity_after - parity_before != 2)
        fail($sformatf("PARITY_ERRORS rose by %0d over the frame for x = %02h, expected 2", parity_after - parity_before, x));
    end
    logging = 0;
    settle(1);
  endtask

  // At W = 4 and L = 21, with strobes 32 edges apart, the one hit of bank b in crossing x is stored with wrong
  // parity and the one hit of x + 1 with good parity, and a trigger on an idle stream selects x to x + 3. The
  // failed word takes one read of the bank ahead of its first hit word, so the model holds the frame to the
  // contention-free bounds plus one edge and to n + 2 cycles plus one. Then the ports carry random traffic
  // while PARITY_INJECT changes at strobes, and triggers come in bursts of three, so that most frames wait
  // behind another, at W = 2 and at W = 4.
  task automatic test_parity_gap();
    logic [7:0] x;
    int serial;
    int done;
    int lengths_before;
    int queued_before;
    int free_before;
    int flags_before;
    int errors_before;
    int trigger_edge;
    start(21, 4, 32);
    wait_strobes(2);
    for (int bank = 0; bank < BANKS; bank++) begin
      write_register(ADDR_INJECT, 32'(1 << bank));
      wait_strobes(1);
      x = model.count;
      offer(2 * bank, last_strobe + 8, 0, x, 1);
      cycles(10);
      write_register(ADDR_INJECT, 0);
      wait_strobes(1);
      offer(2 * bank, last_strobe + 8, 0, x + 8'd1, 1);
      wait_count(x + 8'd21);

      done = model.frames_done;
      serial = model.frame_serial;
      lengths_before = model.frames_overhead;
      errors_before = errors;
      trigger_at(last_strobe + 4);
      wait_frames(done + 1, 200);
      $display("parity gap: bank %0d, x = %02h: header %0d edges and first hit %0d edges after the trigger", bank, x,
               model.last_check_header, model.last_check_first);
      if (model.frames_done <= done || model.last_check_serial != serial || model.last_check_kind != CHECK_FREE
          || model.last_check_first < 0)
        fail($sformatf("the frame for x = %02h was not checked as a contention-free frame with a hit", x));
      if (errors == errors_before && model.frames_overhead != lengths_before + 1)
        fail($sformatf("the length of the frame for x = %02h was not checked", x));
    end

    // random traffic, injection changed at strobes, bursts of triggers
    strobe_period = 23;
    write_register(ADDR_LATENCY, 30);
    mid_crossing_only = 1;
    load(1, 2);
    free_before = model.frames_checked_latency;
    queued_before = model.frames_queued_checked;
    lengths_before = model.frames_overhead;
    flags_before = trailers_parity;
    for (int window = 2; window <= 4; window += 2) begin
      write_register(ADDR_WINDOW, window - 1);
      wait_strobes(2);
      for (int i = 0; i < 60; i++) begin
        wait_strobes(1);
        if (i % 3 == 0) begin
          trigger_edge = last_strobe + 2 + below(8);
          for (int k = 0; k < 3; k++) begin
            trigger_at(trigger_edge);
            trigger_edge += 1 + below(3);
          end
        end
        if (chance(1, 2))
          write_register(ADDR_INJECT, 32'(4'(random64() & random64())));
      end
    end
    load_on = 0;
    write_register(ADDR_INJECT, 0);
    drain_ports();
    drain_frames();
    mid_crossing_only = 0;
    $display("parity gap: %0d frames with the parity-error flag, %0d free of contention, %0d queued headers (at most %0d edges after the trailer before them), %0d lengths checked",
             trailers_parity - flags_before, model.frames_checked_latency - free_before,
             model.frames_queued_checked - queued_before, model.max_queue_gap, model.frames_overhead - lengths_before);
    if (trailers_parity - flags_before < 10)
      fail($sformatf("only %0d frames of the random traffic read a failed word", trailers_parity - flags_before));
    if (model.frames_queued_checked - queued_before < 40)
      fail($sformatf("only %0d queued headers of the random traffic were checked", model.frames_queued_checked - queued_before));
    settle(1);
  endtask

  // At W = 1 and L = 25, with strobes 24 edges apart, crossing x holds one hit on each of ports 0, 2, 4 and 6.
  // PARITY_INJECT bit 4 is in force from the strobe to x + 16 to the strobe to x + 20, so the ring words of x to
  // x + 3 are stored with wrong parity. In the 10 edges before the strobe that closes x, every port offers a hit
  // of the current crossing with a chance of one half, which delays the close of x in some banks. A trigger then
  // selects x alone. Four rounds run between two wraps of the count, so the slots of every x stay out of the
  // free lists until the flush at the wrap, and a crossing stored before the wrap and selected after it must
  // come empty. Two such periods make eight rounds.
  task automatic test_inject_merge();
    int starts[] = '{20, 76, 132, 188};
    logic [7:0] flushed = 8'd244;
    int held[BANKS];
    logic [7:0]  x;
    logic [31:0] parity_before;
    logic [31:0] parity_after;
    int done;
    start(25, 1, 24);
    logging = 1;
    for (int period = 0; period < 2; period++) begin
      foreach (held[b])
        held[b] = 0;
      foreach (starts[r]) begin
        x = 8'(starts[r]);
        wait_count(x);
        for (int p = 0; p < PORTS; p += 2) begin
          offer(p, last_strobe + 6, 0, x, 1);
          held[p / 2]++;
        end
        wait_count(x + 8'd14);
        read_register(ADDR_PARITY_ERRORS, parity_before);
        wait_count(x + 8'd15);
        write_register(ADDR_INJECT, 32'h10);
        wait_count(x + 8'd16);
        for (int p = 0; p < PORTS; p++)
          for (int d = 10; d >= 1; d--)
            if (chance(1, 2))
              offer(p, next_strobe - d, 0, x + 8'd16, 1);
        wait_count(x + 8'd20);
        write_register(ADDR_INJECT, 0);
        wait_count(x + 8'd25);

        done = model.frames_done;
        frame_log.delete();
        trigger_at(last_strobe + 3);
        wait_frames(done + 1, 200);
        read_register(ADDR_PARITY_ERRORS, parity_after);
        if (model.frames_done <= done || frame_log.size() < 2) begin
          fail($sformatf("no frame for the trigger that selects x = %02h", x));
          continue;
        end
        $display("inject merge: x = %02h, %0d hit words, trailer %016h, PARITY_ERRORS rose by %0d", x, frame_log.size() - 2,
                 frame_log[frame_log.size() - 1], parity_after - parity_before);
        if (frame_log.size() != 2)
          fail($sformatf("the frame for x = %02h carried %0d hits, although its ring words were stored with wrong parity", x,
                         frame_log.size() - 2));
        if (!frame_log[frame_log.size() - 1][17])
          fail($sformatf("the frame for x = %02h came without the parity-error flag", x));
        if (parity_after == parity_before)
          fail($sformatf("PARITY_ERRORS did not count the failed ring words of x = %02h", x));

        // x has expired at x + 33 and kept its slots, the hits of x + 16 are back at x + 49
        wait_count(x + 8'd52);
        expect_register(ADDR_FREE_01, {7'd0, 9'(SLOTS - held[1]), 7'd0, 9'(SLOTS - held[0])});
        expect_register(ADDR_FREE_23, {7'd0, 9'(SLOTS - held[3]), 7'd0, 9'(SLOTS - held[2])});
      end

      // flush at the wrap
      planted[model.now + int'(8'(flushed - model.count))] = 1;
      wait_count(8'd2);
      expect_register(ADDR_FREE_01, 32'h0100_0100);
      expect_register(ADDR_FREE_23, 32'h0100_0100);
      expect_register(ADDR_SYNC_ERRORS, 0);
      wait_count(flushed + 8'd25);
      done = model.frames_done;
      frame_log.delete();
      trigger_at(last_strobe + 3);
      wait_frames(done + 1, 200);
      if (frame_log.size() != 2)
        fail($sformatf("the frame for crossing %02h after the wrap held %0d words, expected a header and a trailer, because the flush emptied the store",
                       flushed, frame_log.size()));
    end
    logging = 0;
    settle(1);
  endtask

  // At W = 1 and L = 127, with strobes 16 edges apart, ports 0 and 1 deliver 200 hits of crossing x. Its frame
  // sends a few dozen of them and stalls behind fr_ready, which rises again at the strobe that forces x, so that
  // the cut drops most of the chain. From that strobe on, ports 4 and 5 offer a hit in every cycle. Bank 2, which
  // no frame reads at the time, must store at least one hit every two cycles in every 40-edge window while they
  // offer, and the frames that select its crossings later must carry every hit.
  task automatic test_cut_intake();
    int window = 40;
    logic [7:0] x;
    logic [7:0] first_tag;
    int last_tag = 0;
    int forced;
    int last;
    int taken;
    int next;
    int fewest = window;
    int fewest_at = -1;
    int stored = 0;
    int sent = 0;
    start(127, 1, 16);
    wait_strobes(2);
    x = model.count;
    for (int i = 0; i < 100; i++) begin
      offer(0, edge_count + 1, 0, x, 2);
      offer(1, edge_count + 2, 0, x, 2);
    end
    wait_count(x + 8'd127);
    trigger_at(edge_count + 1);
    cycles(23);
    ready_percent = 0;
    wait_count(x + 8'd143);
    forced = next_strobe;
    while (edge_count < forced - 1)
      @(stepped);
    ready_percent = 100;
    intake_bank = 2;
    intake_edges.delete();
    for (int i = 0; i < 120; i++) begin
      offer(4, forced, 1, 8'd0, 1);
      offer(5, forced, 1, 8'd0, 1);
    end
    drain_ports();
    drain_frames();
    intake_bank = -1;

    // hits taken on ports 4 and 5 in every 40-edge window up to the last one
    last = intake_edges[intake_edges.size() - 1];
    next = 0;
    for (int edge_from = forced; edge_from + window <= last + 1; edge_from++) begin
      while (next < intake_edges.size() && intake_edges[next] < edge_from)
        next++;
      taken = 0;
      for (int i = next; i < intake_edges.size() && intake_edges[i] < edge_from + window; i++)
        taken++;
      if (taken < fewest) begin
        fewest = taken;
        fewest_at = edge_from - forced;
      end
    end
    $display("cut intake: %0d hits taken on ports 4 and 5 in %0d edges after the forcing strobe, at least %0d in every %0d-edge window (fewest from edge %0d)",
             intake_edges.size(), last - forced + 1, fewest, window, fewest_at);
    if (fewest * 2 < window)
      fail($sformatf("bank 2 took only %0d hits in the %0d edges from %0d edges after the forcing strobe, under one every two cycles",
                     fewest, window, fewest_at));

    // frames for the crossings of bank 2
    first_tag = x + 8'd143;
    for (int k = 0; k < 64; k++)
      if (stored_by_tag[first_tag + 8'(k)] > 0)
        last_tag = k;
    wait_count(first_tag + 8'd127);
    strobe_period = 48;
    trigger_after = 2;
    wait_strobes(last_tag);
    cycles(3);
    trigger_after = 0;
    drain_frames();
    strobe_period = 16;
    for (int k = 0; k <= last_tag; k++) begin
      stored += stored_by_tag[first_tag + 8'(k)];
      sent += sent_by_tag[first_tag + 8'(k)];
    end
    $display("cut intake: crossings %02h to %02h sent %0d of the %0d hits of bank 2", first_tag, first_tag + 8'(last_tag),
             sent, stored);
    if (sent != stored || stored != intake_edges.size())
      fail($sformatf("%0d hits were taken on ports 4 and 5, %0d stored and %0d sent", intake_edges.size(), stored, sent));
    expect_register(ADDR_HITS_DROPPED, 0);
    settle(1);
  endtask

  // Hierarchical probes of the banks, built only with ROB_PROBES because the sign-off bench must not
  // reach inside the design.
`ifdef ROB_PROBES
  // every hit that a bank takes arrived at the bank's own count
  function automatic void check_pop(int bank, logic [1:0] pop, logic [15:0] arrival, logic [7:0] count, logic clear);
    for (int k = 0; k < 2; k++)
      assert (clear || !pop[k] || arrival[8 * k +: 8] == count)
      else fail($sformatf("bank %0d takes the head of port %0d, which arrived at count %0d, at its own count %0d", bank,
                          2 * bank + k, arrival[8 * k +: 8], count));
  endfunction

  always @(negedge clk) begin
    check_pop(0, dut.u_bank0.in_pop, dut.u_bank0.in_arrival, dut.u_bank0.count, dut.u_bank0.clear);
    check_pop(1, dut.u_bank1.in_pop, dut.u_bank1.in_arrival, dut.u_bank1.count, dut.u_bank1.clear);
    check_pop(2, dut.u_bank2.in_pop, dut.u_bank2.in_arrival, dut.u_bank2.count, dut.u_bank2.clear);
    check_pop(3, dut.u_bank3.in_pop, dut.u_bank3.in_arrival, dut.u_bank3.count, dut.u_bank3.clear);
  end

  // bank 0 behind the crossing count at a trigger, its stored hits, the closes of watched crossings, and
  // the FIFOs of bank 0 when their arrival count first becomes 6
  always @(posedge clk) begin
    if (watch_fifo && fifo_held[0] < 0 && dut.u_fifo0.arrival_count == 8'd6) begin
      fifo_held[0] = int'(dut.u_fifo0.count) + int'(dut.u_fifo0.head_valid);
      fifo_held[1] = int'(dut.u_fifo1.count) + int'(dut.u_fifo1.head_valid);
    end
    if (trig_valid && model.synced && 8'(dut.u_matcher.crossing_count - dut.u_bank0.count) >= 8'd2)
      behind_at_trigger++;
    if (dut.u_bank0.stored)
      bank0_stored++;
    if (watch_on && close_edge[0] < 0 && dut.u_bank0.close_valid && dut.u_bank0.close_ready
        && dut.u_bank0.close_tag == watch_tag)
      close_edge[0] = edge_count;
    if (watch_on && close_edge[1] < 0 && dut.u_bank1.close_valid && dut.u_bank1.close_ready
        && dut.u_bank1.close_tag == watch_tag + 8'd1)
      close_edge[1] = edge_count;
  end

  // expiry decisions and trigger entries near a latency write, in edges from the strobe that takes it
  function automatic string from_strobe(int e);
    return e < watch_strobe ? $sformatf("S - %0d", watch_strobe - e) : $sformatf("S + %0d", e - watch_strobe);
  endfunction

  always @(posedge clk) begin
    if (watch_expiry && dut.u_ring.state == 3'd0 && !dut.u_ring.settling && dut.u_ring.due && !dut.u_ring.expire_hold)
      $display("- expiry of %02h decided at %s, latency %0d in the ring, age %0d", dut.u_ring.expire_tag,
               from_strobe(edge_count), dut.u_ring.latency, dut.u_ring.expire_age);
    if (watch_expiry && dut.u_ring.expiry_read)
      $display("- expiry read of %02h at %s", dut.u_ring.expire_tag, from_strobe(edge_count));
    if (watch_expiry && dut.u_ring.state == 3'd2 && !dut.u_ring.expiry_read && !dut.u_ring.forcing && !dut.u_ring.due)
      $display("- expiry of %02h no longer due at %s, back to waiting", dut.u_ring.expire_tag, from_strobe(edge_count));
    if (watch_expiry && dut.u_matcher.trigger_take)
      $display("- trigger entry at %s selects %02h, skipping %0d", from_strobe(edge_count),
               dut.u_matcher.window_oldest, dut.u_matcher.expired_first);
  end
`endif

  // Once more than 256 hits have passed through bank 0, one link bit of a word on its free list is turned
  // without its parity, so that the link names a slot in a live chain. A burst then brings the refill to
  // the word, and traffic runs past the next wrap of the count.
  task automatic test_link_upset();
`ifdef ROB_PROBES
    logic [31:0] data;
    logic [7:0]  slot;
    logic [7:0]  link;
    logic [7:0]  upset_slot;
    logic [63:0] word;
    bit          taken_slot[256];
    int          turned = -1;
    int          upset_edge;
    int          truncated_before;
    int          frames_before;
    start(30, 1, 23);
    load(2, 1);
    for (int p = 2; p < PORTS; p++) begin
      load_hits[p] = 1;
      load_crossings[p] = 4;
    end
    trigger_after = 2;
    trigger_every = 1;
    for (int i = 0; i < 200 && !dut.u_bank0.fresh[8]; i++)
      wait_strobes(1);
    wait_strobes(4);

    // the free list in the middle of a crossing, and the slots that are not in a chain
    while (edge_count - last_strobe != 10)
      @(stepped);
    foreach (taken_slot[i])
      taken_slot[i] = 0;
    slot = dut.u_bank0.free_head;
    for (int i = 0; i < int'(dut.u_bank0.free_length); i++) begin
      taken_slot[slot] = 1;
      word = slot[7] ? dut.u_bank0.u_half1.u_ram.memory[slot[6:0]] : dut.u_bank0.u_half0.u_ram.memory[slot[6:0]];
      if (i == 6)
        upset_slot = slot;
      slot = word[56:49];
    end
    for (int i = 0; i < 16; i++)
      if (dut.u_bank0.prefetch_valid[i])
        taken_slot[dut.u_bank0.prefetch_slot[i]] = 1;
    taken_slot[dut.u_bank0.refill_slot] = 1;
    word = upset_slot[7] ? dut.u_bank0.u_half1.u_ram.memory[upset_slot[6:0]]
                         : dut.u_bank0.u_half0.u_ram.memory[upset_slot[6:0]];
    link = word[56:49];
    for (int k = 0; k < 8 && turned < 0; k++)
      if (!taken_slot[link ^ 8'(1 << k)])
        turned = k;
    if (dut.u_bank0.free_length < 12 || turned < 0) begin
      fail($sformatf("no word on the free list of bank 0 could be turned to a live slot (%0d free)", dut.u_bank0.free_length));
      return;
    end
    word[49 + turned] = !word[49 + turned];
    if (upset_slot[7])
      dut.u_bank0.u_half1.u_ram.memory[upset_slot[6:0]] = word;
    else
      dut.u_bank0.u_half0.u_ram.memory[upset_slot[6:0]] = word;
    upset_edge = edge_count;
    model.link_upset();
    $display("link upset: slot %02h on the free list of bank 0 links to %02h instead of %02h, count %0d", upset_slot,
             link ^ 8'(1 << turned), link, model.count);

    // a burst takes the slots ahead of it, so the refill reads the word
    burst(0, edge_count + 1, 20, 2, 0, 0);
    burst(1, edge_count + 2, 20, 2, 0, 0);
    data = 0;
    for (int i = 0; i < 60 && data == 0; i++)
      read_register(ADDR_PARITY_ERRORS, data);
    if (data == 0) begin
      fail("PARITY_ERRORS did not rise after the refill of bank 0 passed the upset word");
    end else begin
      $display("link upset: PARITY_ERRORS reads %0d at edge %0d, %0d edges after the upset", data, data_edge,
               data_edge - upset_edge);
      model.link_error(data_edge, 0);
      if (data != 1)
        fail($sformatf("PARITY_ERRORS reads %0d after one failed refill word", data));
    end

    // a frame of crossing 225 is being sent at the wrap, and the ports are quiet around it
    wait_count(8'd226);
    for (int p = 2; p < PORTS; p++)
      for (int i = 0; i < 8; i++)
        offer(p, edge_count + 1, 0, 8'd225, 2);
    wait_count(8'd252);
    load_on = 0;
    drain_ports();
    wait_count(8'd255);
    truncated_before = trailers_truncated;
    ready_percent = 30;
    wait_strobes(1);
    ready_percent = 100;
    drain_frames();
    if (trailers_truncated != truncated_before + 1)
      fail($sformatf("%0d frames ended truncated at the wrap after the link error, expected 1",
                     trailers_truncated - truncated_before));
    wait_strobes(3);
    expect_register(ADDR_FREE_01, 32'h0100_0100);
    expect_register(ADDR_FREE_23, 32'h0100_0100);
    expect_register(ADDR_SYNC_ERRORS, 0);
    expect_register(ADDR_PARITY_ERRORS, 1);

    // exact frames after the flush
    frames_before = frames_seen;
    load(2, 1);
    wait_strobes(60);
    $display("link upset: %0d frames after the flush, %0d link errors seen", frames_seen - frames_before,
             model.link_errors_seen);
    settle(1);
    expect_register(ADDR_PARITY_ERRORS, 1);
`else
    fail("link_upset writes into the SRAM model of bank 0 and needs a build with ROB_PROBES");
`endif
  endtask

  // Bank 0 intake from a free list that starts with a run of slots in one half. Ports 0 and 1 store
  // crossings x and x + 1 alternately, so that each chain tends to one half, and x expires at a strobe
  // after which the next one is 400 edges away. The hits stored then form one crossing, whose readout
  // gives the second figure.
  task automatic test_intake_rate();
`ifdef ROB_PROBES
    logic [7:0] x;
    logic [7:0] long_tag;
    logic [7:0] slot;
    logic [63:0] word;
    int same_half = 0;
    int run_length;
    int stored_start;
    real idle_rate;
    real readout_rate;
    int idle_stored;
    int idle_window = 100;
    start(40, 1, 23);
    burst(0, edge_count + 1, SLOTS / 2, 2, 0, 0);
    burst(1, edge_count + 2, SLOTS / 2, 2, 0, 0);
    drain_ports();
    wait_strobes(model.latency_force + 8 + OLDEST_AGE + 2);

    // x on port 0 and x + 1 on port 1, taken alternately
    wait_strobes(1);
    x = model.count - 8'd1;
    for (int i = 0; i < 60; i++) begin
      offer(0, edge_count + 1, 0, x, 2);
      offer(1, edge_count + 2, 0, x + 8'd1, 2);
    end
    drain_ports();

    // x expires at the strobe to x + L + 8, and the next strobe is 400 edges later
    wait_count(x + 8'(model.latency_force + 7));
    strobe_period = 400;
    wait_strobes(1);
    cycles(12);
    strobe_period = 23;
    run_length = int'(dut.u_bank0.free_length) < 60 ? int'(dut.u_bank0.free_length) : 60;
    slot = dut.u_bank0.free_head;
    for (int i = 0; i < run_length; i++) begin
      same_half += slot[7] == dut.u_bank0.free_head[7];
      word = slot[7] ? dut.u_bank0.u_half1.u_ram.memory[slot[6:0]] : dut.u_bank0.u_half0.u_ram.memory[slot[6:0]];
      slot = word[56:49];
    end
    $display("intake rate: the first %0d slots of the free list of bank 0 hold %0d in the half of its head", run_length,
             same_half);

    // both ports at their peak, no readout and no strobe
    long_tag = model.count;
    burst(0, edge_count + 1, 75, 2, 0, 0);
    burst(1, edge_count + 2, 75, 2, 0, 0);
    cycles(20);
    stored_start = bank0_stored;
    cycles(idle_window);
    idle_stored = bank0_stored - stored_start;
    idle_rate = real'(idle_stored) / real'(idle_window);
    drain_ports();

    // both ports at their peak during the readout of the crossing just stored
    wait_count(long_tag + 8'(model.latency_force));
    bank0_first_word = -1;
    bank0_last_word = -1;
    trigger_at(edge_count + 2);
    burst(0, edge_count + 1, 100, 2, 0, 0);
    burst(1, edge_count + 2, 100, 2, 0, 0);
    cycles(4);
    drain_frames();
    readout_rate = real'(bank0_stored_last - bank0_stored_first) / real'(bank0_last_word - bank0_first_word);
    $display("intake rate: %0.2f hits per cycle with no readout (%0d in %0d cycles), %0.2f during the readout of %0d hits of bank 0 (%0d in %0d cycles)",
             idle_rate, idle_stored, idle_window, readout_rate, stored_by_tag[long_tag],
             bank0_stored_last - bank0_stored_first, bank0_last_word - bank0_first_word);
    // two hits of slack for where the window falls in the pipeline
    if (idle_stored < idle_window - 2)
      fail($sformatf("bank 0 stored %0.2f hits per cycle from a one-half free list with no readout, below one per cycle",
                     idle_rate));
    if (readout_rate < 0.5)
      fail($sformatf("bank 0 stored %0.2f hits per cycle during its own readout, below one every two cycles", readout_rate));
    settle(1);
`else
    fail("intake_rate counts the stored pulses of bank 0 and needs a build with ROB_PROBES");
`endif
  endtask

  // F0 is held by fr_ready across twelve strobes, so the expiry of its oldest crossing x waits although x
  // is due at L = 30. The write that raises L to the age x will have after strobe S is taken three edges
  // before S, fr_ready rises f edges before S, and F1 is sampled d edges after S, so F1 selects x as its
  // oldest crossing. The expiry of x checks the raised latency at its read, so it no longer reads x after
  // F1 has fetched it, and no round makes F1 fetch x again. Each round checks that F1 arrives.
  task automatic test_expiry_refetch();
    int strobe;
    int done;
    logic [7:0] oldest;
    start(30, 4, 23);
    wait_strobes(4);
    for (int f = 2; f <= 4; f++)
      for (int d = 0; d <= 2; d++) begin
        wait_strobes(1);
        ready_percent = 0;
        done = model.frames_done;
        trigger_at(edge_count + 2);
        cycles(3);
        oldest = model.count - 8'(model.latency_force);
        wait_strobes(12);

        strobe = last_strobe + strobe_period;
        if (!axi_edge_at(strobe - 3))
          strobe++;
        next_strobe = strobe;
        trigger_at(strobe + d);
        fork
          begin
            while (edge_count < strobe - f)
              @(stepped);
            ready_percent = 100;
          end
        join_none
        write_at(ADDR_LATENCY, model.count + 8'd1 - oldest, strobe - 3);

        wait_frames(done + 2);
        if (model.frames_done < done + 2) begin
          fail($sformatf("F1 with fr_ready rising %0d edges before the strobe and sampled %0d edges after it did not arrive",
                         f, d));
          return;
        end
        write_register(ADDR_LATENCY, 30);
        wait_strobes(3);
      end
    settle(1);
  endtask

  // The rounds of expiry_refetch with four hits planted in x + 1, fr_ready rising 2 to 14 edges before S and
  // F1 sampled one edge after S. Once F0 has left, x to x + 3 are due under L = 30 and expire one at a time.
  // Under the raised latency x + 1 has age L - 1 in F1's window, so F1 must hold its hits unless its ring
  // word was read before F1 was sampled.
  task automatic latency_raise_rounds(int low, int high, output int lost);
    int spacing = 24;
    int first_round;
    int n;
    int strobe;
    int done;
    int sent_before;
    int sent;
    logic [7:0] oldest;
    lost = 0;
    start(30, 4, 23);
    first_round = model.now + model.latency_force + 4;
    for (int f = low; f <= high; f++)
      planted[first_round + spacing * (f - low) - model.latency_force + 1] = 1;

    for (int f = low; f <= high; f++) begin
      n = first_round + spacing * (f - low);
      while (model.now != n)
        wait_strobes(1);
      ready_percent = 0;
      done = model.frames_done;
      trigger_at(edge_count + 2);
      cycles(3);
      oldest = model.count - 8'(model.latency_force);
      sent_before = sent_by_tag[oldest + 8'd1];
      wait_strobes(12);

      strobe = last_strobe + strobe_period;
      if (!axi_edge_at(strobe - 3))
        strobe++;
      next_strobe = strobe;
      watch_strobe = strobe;
      watch_expiry = 1;
      trigger_at(strobe + 1);
      fork
        begin
          while (edge_count < strobe - f)
            @(stepped);
          ready_percent = 100;
        end
      join_none
      write_at(ADDR_LATENCY, model.count + 8'd1 - oldest, strobe - 3);

      wait_frames(done + 2);
      watch_expiry = 0;
      if (model.frames_done < done + 2) begin
        fail($sformatf("F1 with fr_ready rising %0d edges before the strobe did not arrive", f));
        return;
      end
      sent = sent_by_tag[oldest + 8'd1] - sent_before;
      $display("latency raise: fr_ready up %0d edges before S, x = %02h, F0 and F1 sent %0d of the 2 x %0d hits of x + 1",
               f, oldest, sent, stored_by_tag[oldest + 8'd1]);
      lost += sent < 2 * stored_by_tag[oldest + 8'd1];
      write_register(ADDR_LATENCY, 30);
      wait_strobes(3);
    end
    $display("latency raise: F1 lost hits of x + 1 in %0d of %0d rounds", lost, high - low + 1);
    settle(1);
  endtask

  task automatic test_latency_raise_expiry();
    int lost;
    latency_raise_rounds(2, 14, lost);
  endtask

  // The rounds of latency_raise_expiry with fr_ready rising 10 to 12 edges before S. With 11 the expiry of x
  // is decided under L = 30 and finds x no longer due at its read, one edge before S, so the scheduler goes
  // back to waiting. F1 must carry every hit of x + 1.
  task automatic test_expiry_recheck();
    int lost;
    latency_raise_rounds(10, 12, lost);
    if (lost > 0)
      fail($sformatf("F1 lost hits of x + 1 in %0d of 3 rounds after a raise of L", lost));
  endtask

  // The rounds of latency_raise_expiry with fr_ready rising 15 to 22 edges before S. F0 leaves after the
  // strobe before S and before the write, so x to x + 3 have expired under L = 30 when S takes the raise,
  // and F1 may carry the hits of x + 1 or omit them.
  task automatic test_expiry_before_raise();
    int spacing = 24;
    int first_round;
    int n;
    int strobe;
    int done;
    int stored;
    int sent_before;
    int sent;
    int previous;
    int left_edge;
    int carried = 0;
    string outcome;
    logic [7:0] oldest;
    start(30, 4, 23);
    first_round = model.now + model.latency_force + 4;
    for (int f = 15; f <= 22; f++)
      planted[first_round + spacing * (f - 15) - model.latency_force + 1] = 1;

    for (int f = 15; f <= 22; f++) begin
      n = first_round + spacing * (f - 15);
      while (model.now != n)
        wait_strobes(1);
      ready_percent = 0;
      done = model.frames_done;
      trigger_at(edge_count + 2);
      cycles(3);
      oldest = model.count - 8'(model.latency_force);
      sent_before = sent_by_tag[oldest + 8'd1];
      wait_strobes(12);

      previous = last_strobe;
      strobe = previous + strobe_period;
      if (!axi_edge_at(strobe - 3))
        strobe++;
      next_strobe = strobe;
      watch_strobe = strobe;
      watch_expiry = 1;
      left_edge = -1;
      trigger_at(strobe + 1);
      fork
        begin
          while (edge_count < strobe - f)
            @(stepped);
          ready_percent = 100;
          while (model.frames_done == done)
            @(stepped);
          left_edge = model.trailer_edge;
        end
      join_none
      write_at(ADDR_LATENCY, model.count + 8'd1 - oldest, strobe - 3);

      wait_frames(done + 2);
      watch_expiry = 0;
      if (model.frames_done < done + 2) begin
        fail($sformatf("F1 with fr_ready rising %0d edges before the strobe did not arrive", f));
        return;
      end
      if (left_edge <= previous || left_edge >= last_write_edge)
        fail($sformatf("F0 left at edge %0d, not between the strobe at %0d and the write at %0d", left_edge, previous,
                       last_write_edge));
      stored = stored_by_tag[oldest + 8'd1];
      sent = sent_by_tag[oldest + 8'd1] - sent_before - stored;
      outcome = sent == stored ? "carried" : sent == 0 ? "omitted" : "cut short";
      $display("expiry before raise: fr_ready up at S - %0d, F0 trailer at S - %0d, write at S - %0d, S at edge %0d, F1 trailer at S + %0d, x + 1 = %02h: F1 %s its hits (%0d of %0d)",
               f, strobe - left_edge, strobe - last_write_edge, strobe, model.trailer_edge - strobe, oldest + 8'd1,
               outcome, sent, stored);
      carried += sent == stored;
      write_register(ADDR_LATENCY, 30);
      wait_strobes(3);
    end
    $display("expiry before raise: F1 carried the hits of x + 1 in %0d of 8 rounds", carried);
    settle(1);
  endtask

  // LATENCY is lowered by four at strobe S0, so expiries are still due when it is raised at R, lead edges
  // after S0. The raise is written back at B, gap edges after R, and the next strobe S comes after edges
  // later, so it takes the raise only when after is 0. One trigger a round is sampled after S.
  task automatic writeback_round(int low, int high, int lead, int gap, int after, int offset);
    int lowered;
    int raise;
    int back;
    int strobe;
    int done;
    write_register(ADDR_LATENCY, low + 4);
    wait_strobes(7);
    write_register(ADDR_LATENCY, low);
    lowered = last_strobe + 16;
    if (lowered < edge_count + 8)
      lowered = edge_count + 8;
    if (!axi_edge_at(lowered + lead))
      lowered++;
    raise = lowered + lead;
    back = raise + gap;
    strobe = back + after;
    next_strobe = lowered;
    strobe_period = strobe - lowered;
    done = model.frames_done;
    trigger_at(strobe + offset);
    write_at(ADDR_LATENCY, high, raise);
    strobe_period = 16;
    write_at(ADDR_LATENCY, low, back);
    wait_frames(done + 1);
    if (last_strobe < strobe || model.frames_done <= done)
      fail($sformatf("L %0d raised to %0d at edge %0d and written back at %0d, strobe at %0d: no frame for the trigger at %0d",
                     low, high, raise, back, strobe, strobe + offset));
  endtask

  task automatic test_latency_writeback();
    int window = 4;
    int low = 21;
    int gaps[] = '{6, 10};
    int rounds = 0;
    int backlog_frames = model.backlog_frames;
    int backlog_sent = model.backlog_sent;
    int backlog_missing = model.backlog_missing;
    start(low, window, 16);
    load(1, 2);
    wait_strobes(30);
    for (int high = low + 8; high <= low + 12; high++)
      foreach (gaps[g])
        for (int after = 0; after <= 6; after++) begin
          int shortest = 16 - gaps[g] - after < 4 ? 4 : 16 - gaps[g] - after;
          for (int lead = shortest; lead <= shortest + 6; lead += 2) begin
            writeback_round(low, high, lead, gaps[g], after, 1 + rounds % (9 + window));
            rounds++;
          end
        end
    $display("latency write-back: W = %0d, L = %0d raised to %0d to %0d and written back in %0d rounds", window, low,
             low + 8, low + 12, rounds);
    $display("latency write-back: a crossing due behind the backlog was selected in %0d frames, sent whole in %0d and missing in full in %0d",
             model.backlog_frames - backlog_frames, model.backlog_sent - backlog_sent,
             model.backlog_missing - backlog_missing);
    settle(1);
  endtask

  // the latency check that the model made on the frame of the last change_round
  int round_check;
  int round_header;

  // LATENCY goes from previous to present at strobe S0, so that expiries may still be due when first is written
  // at R, lead edges after S0. With back at 0 or more, back is written at B, gap edges after R. The next
  // strobe S comes after edges after the last write, so S takes first only when nothing is written back or
  // after is 0. One trigger is sampled at S + offset.
  task automatic change_round(int previous, int present, int first, int back, int lead, int gap, int after, int offset);
    int lowered;
    int raise;
    int last_write;
    int strobe;
    int done;
    int serial;
    write_register(ADDR_LATENCY, previous);
    wait_strobes(7);
    write_register(ADDR_LATENCY, present);
    lowered = last_strobe + 16;
    if (lowered < edge_count + 8)
      lowered = edge_count + 8;
    if (!axi_edge_at(lowered + lead))
      lowered++;
    raise = lowered + lead;
    last_write = back >= 0 ? raise + gap : raise;
    strobe = last_write + after;
    next_strobe = lowered;
    strobe_period = strobe - lowered;
    done = model.frames_done;
    serial = model.frame_serial;
    trigger_at(strobe + offset);
    write_at(ADDR_LATENCY, first, raise);
    strobe_period = 16;
    if (back >= 0)
      write_at(ADDR_LATENCY, back, last_write);
    wait_frames(done + 1);
    round_check = model.last_check_serial == serial ? model.last_check_kind : CHECK_NONE;
    round_header = model.last_check_header;
    if (last_strobe < strobe || model.frames_done <= done)
      fail($sformatf("L %0d written at edge %0d%s, strobe at %0d: no frame for the trigger at %0d", first, raise,
                     back >= 0 ? $sformatf(" and %0d at %0d", back, last_write) : "", strobe, strobe + offset));
  endtask

  // One point of the latency sweep: +sweep_window, +sweep_latency (0 for the floor W + 17), +sweep_change
  // (lower, raise, raise_back or lower_back) and +sweep_after, the edges from the last write to the strobe.
  // Steps of 8, 9 and 12 with 14 leads make 42 rounds. At the floor L is first lowered to it by 4, so that
  // five crossings are due at once and a raise of 9 or more can select the last of them at W = 1 and 4.
  task automatic test_latency_sweep();
    int window = 4;
    int present = 0;
    string change = "raise_back";
    int after = 0;
    int steps[] = '{8, 9, 12};
    int gaps[$];
    int lead_step;
    int previous;
    int first;
    int back;
    int shortest;
    int rounds = 0;
    int checked[2] = '{0, 0};
    int worst[2] = '{-1, -1};
    int unchecked = 0;
    int backlog_frames;
    int backlog_sent;
    int backlog_missing;
    void'($value$plusargs("sweep_window=%d", window));
    void'($value$plusargs("sweep_latency=%d", present));
    void'($value$plusargs("sweep_change=%s", change));
    void'($value$plusargs("sweep_after=%d", after));
    if (present < window + 17)
      present = window + 17;
    previous = present + 4 > 127 ? present : present + 4;
    if (change == "raise_back" || change == "lower_back") begin
      gaps = '{6, 10};
      lead_step = 4;
    end else begin
      gaps = '{0};
      lead_step = 2;
    end
    start(previous, window, 16);
    load(1, 2);
    wait_strobes(30);
    backlog_frames = model.backlog_frames;
    backlog_sent = model.backlog_sent;
    backlog_missing = model.backlog_missing;
    foreach (steps[s])
      foreach (gaps[g]) begin
        shortest = 16 - gaps[g] - after < 4 ? 4 : 16 - gaps[g] - after;
        for (int lead = shortest; lead < shortest + 28; lead += lead_step) begin
          case (change)
            "lower": begin first = present - steps[s]; back = -1; end
            "raise": begin first = present + steps[s]; back = -1; end
            "raise_back": begin first = present + steps[s]; back = present; end
            "lower_back": begin first = present - steps[s]; back = present; end
            default: begin
              fail($sformatf("unknown latency change %s", change));
              return;
            end
          endcase
          if (first > 127 || first < 0) begin
            fail($sformatf("L %0d cannot be written %s by %0d", present, change, steps[s]));
            return;
          end
          change_round(previous, present, first, back, lead, gaps[g], after, 1 + rounds % (9 + window));
          rounds++;
          if (round_check == CHECK_FREE || round_check == CHECK_SLOW) begin
            checked[round_check - 1]++;
            if (round_header > worst[round_check - 1])
              worst[round_check - 1] = round_header;
          end else
            unchecked++;
        end
      end
    $display("latency sweep: W = %0d, L = %0d, %s, last write %0d edges before the strobe: %0d rounds, %0d triggers free of contention with the header at most %0d edges after the trigger (bound 7), %0d in the settling time with the header at most %0d (bound %0d), %0d not checked",
             window, present, change, after, rounds, checked[0], worst[0], checked[1], worst[1], 13 + window, unchecked);
    $display("latency sweep: a crossing due behind the backlog was selected in %0d frames, sent whole in %0d and missing in full in %0d",
             model.backlog_frames - backlog_frames, model.backlog_sent - backlog_sent, model.backlog_missing - backlog_missing);
    settle(1);
  endtask

  // A run may chain tests, as in +test=ages,strobe_order. Each test after the first starts from a reset of
  // the clk domain and is seeded by its own name, so it behaves as it does alone.
  typedef string names_t[$];

  function automatic names_t split_tests(string text);
    names_t names;
    int first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    return names;
  endfunction

  function automatic void seed_test(string name, int seed);
    random_state = 64'h2545_F491_4F6C_DD1D;
    foreach (name[i])
      random_state = random_state * 64'd1099511628211 ^ 64'(name[i]);
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int test_cycles(string name);
    case (name)
      "workload":     return 80000;
      "queue":        return 40000;
      "after_queue":  return 40000;
      "latency_settle": return 50000;
      "trigger_rate": return 60000;
      "occupancy":    return 130000;
      "overdue_behind_cut": begin
        overdue_options();
        return 25000 + overdue_rounds * overdue_spacing() * 24;
      end
      "overdue_selected": return 60000;
      "overdue_dense": return 40000;
      "latency_writeback": return 80000;
      "latency_sweep": return 40000;
      "inject_merge": return 40000;
      "burst", "window", "sync", "clk_reset", "parity", "bank_behind", "intake_rate": return 30000;
      default:        return 20000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "burst":        test_burst();
      "ages":         test_ages();
      "window":       test_window();
      "queue":        test_queue();
      "store_full":   test_store_full();
      "sync":         test_sync();
      "axi":          test_axi();
      "clk_reset":    test_clk_reset();
      "parity":       test_parity();
      "occupancy":    test_occupancy();
      "forced_cut":   test_forced_cut();
      "forced_drain": test_forced_drain();
      "forced_empty": test_forced_empty();
      "queued_loss":  test_queued_loss();
      "overdue_behind_cut": test_overdue_behind_cut();
      "overdue_selected": test_overdue_selected();
      "overdue_dense": test_overdue_behind_cut(28);
      "strobe_order": test_strobe_order();
      "empty_window": test_empty_window();
      "late_bank":    test_late_bank();
      "bank_behind":  test_bank_behind();
      "link_upset":   test_link_upset();
      "intake_rate":  test_intake_rate();
      "after_queue":  test_after_queue();
      "latency_settle": test_latency_settle();
      "trigger_rate": test_trigger_rate();
      "expiry_refetch": test_expiry_refetch();
      "latency_raise_expiry": test_latency_raise_expiry();
      "expiry_before_raise": test_expiry_before_raise();
      "expiry_recheck": test_expiry_recheck();
      "flush_queue":  test_flush_queue();
      "latency_writeback": test_latency_writeback();
      "latency_sweep": test_latency_sweep();
      "parity_pair":  test_parity_pair();
      "parity_gap":   test_parity_gap();
      "inject_merge": test_inject_merge();
      "cut_intake":   test_cut_intake();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int seed = 1;
    names_t test_list;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_list = split_tests(test_name);
    foreach (test_list[i]) begin
      if (i > 0)
        restart();
      seed_test(test_list[i], seed);
      run_test(test_list[i]);
    end
    foreach (model.notes[i])
      fail($sformatf("bench: %s", model.notes[i]));
    $display("latency checks: %0d frames without contention (header at most %0d edges), %0d close behind a trailer or a latency change (at most %0d), %0d queued frames (header at most %0d edges after the trailer before it)",
             model.frames_checked_latency, model.max_header_latency, model.frames_checked_slow, model.max_slow_header_latency,
             model.frames_queued_checked, model.max_queue_gap);
    $display("frames cut after their header: %0d, at most %0d idle cycles between words", model.frames_cut_after_header,
             model.max_cut_pause);
    $display("test %s: %0d edges, %0d frames, %0d words, %0d truncated, %0d with a parity error, %0d hits stored, %0d dropped, %0d triggers suppressed",
             test_name, edge_count, frames_seen, words_seen, trailers_truncated, trailers_parity, model.stored_hi,
             model.dropped_hi, triggers_suppressed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

  // watchdog
  initial begin
    real period = 1.087;
    string names = "workload";
    int limit = 0;
    names_t test_list;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("test=%s", names));
    test_list = split_tests(names);
    foreach (test_list[i])
      limit += test_cycles(test_list[i]);
    #(period * limit);
    $display("BENCH FAIL watchdog expired in test %s at edge %0d", names, edge_count);
    $finish;
  end

endmodule
