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
    flush_edge = strobe_now && sync_now && model.synced && model.count != 8'hFF;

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
        if (!discard)
          void'(model.hit(e, p, offer_word[p]));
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
    int fewest = 256;
    int low_before[2];
    int drops_before;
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

  initial begin
    int seed = 1;
    int limit_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    foreach (test_name[i])
      random_state = random_state * 64'd1099511628211 ^ 64'(test_name[i]);
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    case (test_name)
      "workload":   test_workload();
      "burst":      test_burst();
      "ages":       test_ages();
      "window":     test_window();
      "queue":      test_queue();
      "store_full": test_store_full();
      "sync":       test_sync();
      "axi":        test_axi();
      "clk_reset":  test_clk_reset();
      "parity":     test_parity();
      "occupancy":  test_occupancy();
      "forced_cut": test_forced_cut();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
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
    string name = "workload";
    int limit;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload":   limit = 80000;
      "queue":      limit = 40000;
      "occupancy":  limit = 130000;
      "burst", "window", "sync", "clk_reset": limit = 30000;
      default:      limit = 20000;
    endcase
    #(period * limit);
    $display("BENCH FAIL watchdog expired in test %s at edge %0d", name, edge_count);
    $finish;
  end

endmodule
