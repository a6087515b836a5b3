module rob_top #(
  parameter int FIFO_DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic [7:0]   cd_valid,
  input  logic [447:0] cd_data,
  output logic [7:0]   cd_ready,
  input  logic [191:0] fo_in,
  output logic [191:0] fo_out,
  output logic [63:0]  fr_data,
  output logic         fr_valid,
  output logic         fr_last,
  input  logic         fr_ready,
  input  logic         trig_valid,
  input  logic [7:0]   trig_tag,
  input  logic         bx_strobe,
  input  logic         bx_sync,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // the flow stitches the scan chains
  assign scan_out = '0;

  // resets
  logic reset;
  logic axi_reset;
  logic flush;
  logic sync_error;
  logic clear;

  reset_sync u_clk_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  reset_sync u_axi_reset (
    .clk     (axi_clk),
    .reset_n (axi_rst_n),
    .reset   (axi_reset)
  );

  assign clear = reset || flush;

  fastor_pipe u_fastor (
    .clk    (clk),
    .fo_in  (fo_in),
    .fo_out (fo_out)
  );

  // ingress
  logic         accept;
  logic [7:0]   crossing_count;
  logic [7:0]   fifo_ready;
  logic [7:0]   hit_dropped;
  logic [7:0]   head_valid;
  logic [383:0] head_hit;
  logic [63:0]  head_tag;
  logic [63:0]  head_arrival;
  logic [7:0]   head_pop;
  logic [63:0]  arrival_count;

  assign cd_ready = fifo_ready & {8{!reset}};

  ingress_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo0 (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .accept         (accept),
    .crossing_count (crossing_count),
    .cd_valid       (cd_valid[0]),
    .cd_data        (cd_data[55:0]),
    .cd_ready       (fifo_ready[0]),
    .drop           (hit_dropped[0]),
    .head_valid     (head_valid[0]),
    .head_hit       (head_hit[47:0]),
    .head_tag       (head_tag[7:0]),
    .head_arrival   (head_arrival[7:0]),
    .head_pop       (head_pop[0]),
    .arrival_count  (arrival_count[7:0])
  );

  ingress_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo1 (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .accept         (accept),
    .crossing_count (crossing_count),
    .cd_valid       (cd_valid[1]),
    .cd_data        (cd_data[111:56]),
    .cd_ready       (fifo_ready[1]),
    .drop           (hit_dropped[1]),
    .head_valid     (head_valid[1]),
    .head_hit       (head_hit[95:48]),
    .head_tag       (head_tag[15:8]),
    .head_arrival   (head_arrival[15:8]),
    .head_pop       (head_pop[1]),
    .arrival_count  (arrival_count[15:8])
  );

  ingress_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo2 (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .accept         (accept),
    .crossing_count (crossing_count),
    .cd_valid       (cd_valid[2]),
    .cd_data        (cd_data[167:112]),
    .cd_ready       (fifo_ready[2]),
    .drop           (hit_dropped[2]),
    .head_valid     (head_valid[2]),
    .head_hit       (head_hit[143:96]),
    .head_tag       (head_tag[23:16]),
    .head_arrival   (head_arrival[23:16]),
    .head_pop       (head_pop[2]),
    .arrival_count  (arrival_count[23:16])
  );

  ingress_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo3 (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .accept         (accept),
    .crossing_count (crossing_count),
    .cd_valid       (cd_valid[3]),
    .cd_data        (cd_data[223:168]),
    .cd_ready       (fifo_ready[3]),
    .drop           (hit_dropped[3]),
    .head_valid     (head_valid[3]),
    .head_hit       (head_hit[191:144]),
    .head_tag       (head_tag[31:24]),
    .head_arrival   (head_arrival[31:24]),
    .head_pop       (head_pop[3]),
    .arrival_count  (arrival_count[31:24])
  );

  ingress_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo4 (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .accept         (accept),
    .crossing_count (crossing_count),
    .cd_valid       (cd_valid[4]),
    .cd_data        (cd_data[279:224]),
    .cd_ready       (fifo_ready[4]),
    .drop           (hit_dropped[4]),
    .head_valid     (head_valid[4]),
    .head_hit       (head_hit[239:192]),
    .head_tag       (head_tag[39:32]),
    .head_arrival   (head_arrival[39:32]),
    .head_pop       (head_pop[4]),
    .arrival_count  (arrival_count[39:32])
  );

  ingress_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo5 (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .accept         (accept),
    .crossing_count (crossing_count),
    .cd_valid       (cd_valid[5]),
    .cd_data        (cd_data[335:280]),
    .cd_ready       (fifo_ready[5]),
    .drop           (hit_dropped[5]),
    .head_valid     (head_valid[5]),
    .head_hit       (head_hit[287:240]),
    .head_tag       (head_tag[47:40]),
    .head_arrival   (head_arrival[47:40]),
    .head_pop       (head_pop[5]),
    .arrival_count  (arrival_count[47:40])
  );

  ingress_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo6 (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .accept         (accept),
    .crossing_count (crossing_count),
    .cd_valid       (cd_valid[6]),
    .cd_data        (cd_data[391:336]),
    .cd_ready       (fifo_ready[6]),
    .drop           (hit_dropped[6]),
    .head_valid     (head_valid[6]),
    .head_hit       (head_hit[335:288]),
    .head_tag       (head_tag[55:48]),
    .head_arrival   (head_arrival[55:48]),
    .head_pop       (head_pop[6]),
    .arrival_count  (arrival_count[55:48])
  );

  ingress_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo7 (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .accept         (accept),
    .crossing_count (crossing_count),
    .cd_valid       (cd_valid[7]),
    .cd_data        (cd_data[447:392]),
    .cd_ready       (fifo_ready[7]),
    .drop           (hit_dropped[7]),
    .head_valid     (head_valid[7]),
    .head_hit       (head_hit[383:336]),
    .head_tag       (head_tag[63:56]),
    .head_arrival   (head_arrival[63:56]),
    .head_pop       (head_pop[7]),
    .arrival_count  (arrival_count[63:56])
  );

  // hit store
  logic [4:0]   parity_inject;
  logic [3:0]   close_valid;
  logic [3:0]   close_ready;
  logic [31:0]  close_tag;
  logic [99:0]  close_desc;
  logic [3:0]   splice_valid;
  logic [99:0]  splice_desc;
  logic [3:0]   splice_ready;
  logic         splice_cut;
  logic [3:0]   cut_draining;
  logic [3:0]   chase_valid;
  logic [99:0]  chase_desc;
  logic [3:0]   chase_ready;
  logic [3:0]   hit_valid;
  logic [195:0] hit_data;
  logic [3:0]   hit_last;
  logic [3:0]   hit_error;
  logic [3:0]   hit_ready;
  logic [35:0]  free_slots;
  logic [35:0]  usable_slots;
  logic [3:0]   hit_stored;
  logic [3:0]   bank_dropped;
  logic [3:0]   bank_parity_error;
  logic [3:0]   bank_link_error;
  logic [7:0]   offer_valid;
  logic [63:0]  offer_count;
  logic [7:0]   bank_pop;
  logic [7:0]   slot_dropped;
  logic [3:0]   bank_full;

  // Full banks. A pair offers its heads to the bank only while a slot is left for one more hit
  // beyond those popped and not yet stored. A head held back shows its own arrival as the FIFO's
  // count, so the bank keeps its count and the crossing stays open. The head is discarded once
  // the count has advanced twice since it arrived, because the bank cannot close the crossing,
  // and so cannot free a slot by expiry, while the hit waits.
  for (genvar b = 0; b < 4; b++) begin : g_full
    logic [2:0] unstored;
    logic [2:0] popped;

    assign popped = 3'(bank_pop[2*b]) + 3'(bank_pop[2*b+1]);

    always_ff @(posedge clk) begin
      if (clear) begin
        unstored <= '0;
        bank_full[b] <= 1'b0;
      end else begin
        unstored <= unstored + popped - 3'(hit_stored[b]) - 3'(bank_dropped[b]);
        bank_full[b] <= usable_slots[9*b +: 9] <= 9'(unstored + popped);
      end
    end

    always_ff @(posedge clk) begin
      if (!clear) begin
        assert (!bank_full[b] || popped == 3'd0);
        assert (unstored <= 3'd3);
        assert (free_slots[9*b +: 9] >= 9'(unstored));
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_offer
    logic       held;
    logic [7:0] waited;

    assign held = bank_full[p/2] && head_valid[p];
    assign waited = crossing_count - head_arrival[8*p +: 8];
    assign offer_valid[p] = head_valid[p] && !bank_full[p/2];
    assign offer_count[8*p +: 8] = held ? head_arrival[8*p +: 8] : arrival_count[8*p +: 8];
    assign slot_dropped[p] = held && waited >= 8'd2;
    assign head_pop[p] = bank_pop[p] || slot_dropped[p];
  end

  hit_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .parity_inject (parity_inject[0]),
    .in_valid      (offer_valid[1:0]),
    .in_hit        (head_hit[95:0]),
    .in_tag        (head_tag[15:0]),
    .in_arrival    (head_arrival[15:0]),
    .in_count      (offer_count[15:0]),
    .in_pop        (bank_pop[1:0]),
    .close_valid   (close_valid[0]),
    .close_ready   (close_ready[0]),
    .close_tag     (close_tag[7:0]),
    .close_desc    (close_desc[24:0]),
    .bank_count    (),
    .splice_valid  (splice_valid[0]),
    .splice_desc   (splice_desc[24:0]),
    .splice_cut    (splice_cut),
    .splice_ready  (splice_ready[0]),
    .cut_draining  (cut_draining[0]),
    .chase_valid   (chase_valid[0]),
    .chase_desc    (chase_desc[24:0]),
    .chase_ready   (chase_ready[0]),
    .hit_valid     (hit_valid[0]),
    .hit_data      (hit_data[48:0]),
    .hit_last      (hit_last[0]),
    .hit_error     (hit_error[0]),
    .hit_ready     (hit_ready[0]),
    .free_slots    (free_slots[8:0]),
    .usable_slots  (usable_slots[8:0]),
    .stored        (hit_stored[0]),
    .dropped       (bank_dropped[0]),
    .parity_error  (bank_parity_error[0]),
    .link_error    (bank_link_error[0])
  );

  hit_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .parity_inject (parity_inject[1]),
    .in_valid      (offer_valid[3:2]),
    .in_hit        (head_hit[191:96]),
    .in_tag        (head_tag[31:16]),
    .in_arrival    (head_arrival[31:16]),
    .in_count      (offer_count[31:16]),
    .in_pop        (bank_pop[3:2]),
    .close_valid   (close_valid[1]),
    .close_ready   (close_ready[1]),
    .close_tag     (close_tag[15:8]),
    .close_desc    (close_desc[49:25]),
    .bank_count    (),
    .splice_valid  (splice_valid[1]),
    .splice_desc   (splice_desc[49:25]),
    .splice_cut    (splice_cut),
    .splice_ready  (splice_ready[1]),
    .cut_draining  (cut_draining[1]),
    .chase_valid   (chase_valid[1]),
    .chase_desc    (chase_desc[49:25]),
    .chase_ready   (chase_ready[1]),
    .hit_valid     (hit_valid[1]),
    .hit_data      (hit_data[97:49]),
    .hit_last      (hit_last[1]),
    .hit_error     (hit_error[1]),
    .hit_ready     (hit_ready[1]),
    .free_slots    (free_slots[17:9]),
    .usable_slots  (usable_slots[17:9]),
    .stored        (hit_stored[1]),
    .dropped       (bank_dropped[1]),
    .parity_error  (bank_parity_error[1]),
    .link_error    (bank_link_error[1])
  );

  hit_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .parity_inject (parity_inject[2]),
    .in_valid      (offer_valid[5:4]),
    .in_hit        (head_hit[287:192]),
    .in_tag        (head_tag[47:32]),
    .in_arrival    (head_arrival[47:32]),
    .in_count      (offer_count[47:32]),
    .in_pop        (bank_pop[5:4]),
    .close_valid   (close_valid[2]),
    .close_ready   (close_ready[2]),
    .close_tag     (close_tag[23:16]),
    .close_desc    (close_desc[74:50]),
    .bank_count    (),
    .splice_valid  (splice_valid[2]),
    .splice_desc   (splice_desc[74:50]),
    .splice_cut    (splice_cut),
    .splice_ready  (splice_ready[2]),
    .cut_draining  (cut_draining[2]),
    .chase_valid   (chase_valid[2]),
    .chase_desc    (chase_desc[74:50]),
    .chase_ready   (chase_ready[2]),
    .hit_valid     (hit_valid[2]),
    .hit_data      (hit_data[146:98]),
    .hit_last      (hit_last[2]),
    .hit_error     (hit_error[2]),
    .hit_ready     (hit_ready[2]),
    .free_slots    (free_slots[26:18]),
    .usable_slots  (usable_slots[26:18]),
    .stored        (hit_stored[2]),
    .dropped       (bank_dropped[2]),
    .parity_error  (bank_parity_error[2]),
    .link_error    (bank_link_error[2])
  );

  hit_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .parity_inject (parity_inject[3]),
    .in_valid      (offer_valid[7:6]),
    .in_hit        (head_hit[383:288]),
    .in_tag        (head_tag[63:48]),
    .in_arrival    (head_arrival[63:48]),
    .in_count      (offer_count[63:48]),
    .in_pop        (bank_pop[7:6]),
    .close_valid   (close_valid[3]),
    .close_ready   (close_ready[3]),
    .close_tag     (close_tag[31:24]),
    .close_desc    (close_desc[99:75]),
    .bank_count    (),
    .splice_valid  (splice_valid[3]),
    .splice_desc   (splice_desc[99:75]),
    .splice_cut    (splice_cut),
    .splice_ready  (splice_ready[3]),
    .cut_draining  (cut_draining[3]),
    .chase_valid   (chase_valid[3]),
    .chase_desc    (chase_desc[99:75]),
    .chase_ready   (chase_ready[3]),
    .hit_valid     (hit_valid[3]),
    .hit_data      (hit_data[195:147]),
    .hit_last      (hit_last[3]),
    .hit_error     (hit_error[3]),
    .hit_ready     (hit_ready[3]),
    .free_slots    (free_slots[35:27]),
    .usable_slots  (usable_slots[35:27]),
    .stored        (hit_stored[3]),
    .dropped       (bank_dropped[3]),
    .parity_error  (bank_parity_error[3]),
    .link_error    (bank_link_error[3])
  );

  // crossing ring
  logic [6:0]   latency;
  logic [6:0]   latency_raised;
  logic         fetch_valid;
  logic [7:0]   fetch_tag;
  logic         answer_valid;
  logic [7:0]   answer_tag;
  logic [1:0]   answer_error;
  logic [67:0]  answer_chains;
  logic [7:0]   written_tag;
  logic [7:0]   expire_tag;
  logic [8:0]   expire_age;
  logic         count_advance;
  logic         expire_hold;
  logic         expire_block;
  logic         expire_issued;
  logic         cut_valid;
  logic         cut_busy;
  logic         force_pending;
  logic         claim_valid;
  logic [7:0]   claim_tag;
  logic         claim_forced;
  logic [1:0]   ring_parity_error;

  crossing_ring u_ring (
    .clk            (clk),
    .clear          (clear),
    .scan_en        (scan_en),
    .parity_inject  (parity_inject[4]),
    .count_advance  (count_advance),
    .latency        (latency),
    .latency_raised (latency_raised),
    .close_valid    (close_valid),
    .close_ready    (close_ready),
    .close_tag      (close_tag),
    .close_desc     (close_desc),
    .splice_valid   (splice_valid),
    .splice_desc    (splice_desc),
    .splice_cut     (splice_cut),
    .splice_ready   (splice_ready),
    .fetch_valid    (fetch_valid),
    .fetch_tag      (fetch_tag),
    .answer_valid   (answer_valid),
    .answer_tag     (answer_tag),
    .answer_error   (answer_error),
    .answer_chains  (answer_chains),
    .written_tag    (written_tag),
    .expire_tag     (expire_tag),
    .expire_age     (expire_age),
    .expire_hold    (expire_hold),
    .expire_block   (expire_block),
    .expire_issued  (expire_issued),
    .cut_valid      (cut_valid),
    .cut_busy       (cut_busy),
    .force_pending  (force_pending),
    .claim_valid    (claim_valid),
    .claim_tag      (claim_tag),
    .claim_forced   (claim_forced),
    .parity_error   (ring_parity_error)
  );

  // a failed refill word, or a ring word that fails at its expiry read, leaves a free list in doubt
  logic         link_error;

  assign link_error = bank_link_error != '0 || ring_parity_error != '0;

  // trigger matcher
  logic [6:0]   cfg_latency;
  logic [1:0]   cfg_window;
  logic [4:0]   cfg_parity_inject;
  logic         synchronized;
  logic [3:0]   triggers_waiting;
  logic [31:0]  triggers_accepted;
  logic         trigger_dropped;
  logic [7:0]   ring_errors;
  logic         frame_valid;
  logic [7:0]   frame_trigger_tag;
  logic [7:0]   frame_count;
  logic [7:0]   frame_oldest;
  logic [1:0]   frame_size;
  logic [31:0]  frame_event;
  logic [15:0]  frame_chains;
  logic         frame_truncated;
  logic         frame_ring_error;
  logic         frame_space;
  logic         frame_done;

  trigger_matcher u_matcher (
    .clk               (clk),
    .reset             (reset),
    .clear             (clear),
    .scan_en           (scan_en),
    .bx_strobe         (bx_strobe),
    .bx_sync           (bx_sync),
    .trig_valid        (trig_valid),
    .trig_tag          (trig_tag),
    .cfg_latency       (cfg_latency),
    .cfg_window        (cfg_window),
    .cfg_parity_inject (cfg_parity_inject),
    .crossing_count    (crossing_count),
    .synchronized      (synchronized),
    .accept            (accept),
    .link_error        (link_error),
    .flush             (flush),
    .sync_error        (sync_error),
    .count_advance     (count_advance),
    .latency           (latency),
    .latency_raised    (latency_raised),
    .parity_inject     (parity_inject),
    .triggers_waiting  (triggers_waiting),
    .event_count       (triggers_accepted),
    .trigger_dropped   (trigger_dropped),
    .ring_errors       (ring_errors),
    .fetch_valid       (fetch_valid),
    .fetch_tag         (fetch_tag),
    .answer_valid      (answer_valid),
    .answer_tag        (answer_tag),
    .answer_error      (answer_error),
    .answer_chains     (answer_chains),
    .written_tag       (written_tag),
    .expire_tag        (expire_tag),
    .expire_age        (expire_age),
    .expire_hold       (expire_hold),
    .expire_block      (expire_block),
    .expire_issued     (expire_issued),
    .force_pending     (force_pending),
    .claim_valid       (claim_valid),
    .claim_tag         (claim_tag),
    .claim_forced      (claim_forced),
    .chase_valid       (chase_valid),
    .chase_desc        (chase_desc),
    .chase_ready       (chase_ready),
    .frame_valid       (frame_valid),
    .frame_trigger_tag (frame_trigger_tag),
    .frame_count       (frame_count),
    .frame_oldest      (frame_oldest),
    .frame_size        (frame_size),
    .frame_event       (frame_event),
    .frame_chains      (frame_chains),
    .frame_truncated   (frame_truncated),
    .frame_ring_error  (frame_ring_error),
    .frame_space       (frame_space),
    .frame_done        (frame_done)
  );

  // frame builder
  logic         frame_valid_out;
  logic         truncated_sent;

  frame_builder u_frame (
    .clk               (clk),
    .reset             (reset),
    .flush             (flush),
    .scan_en           (scan_en),
    .frame_valid       (frame_valid),
    .frame_trigger_tag (frame_trigger_tag),
    .frame_count       (frame_count),
    .frame_oldest      (frame_oldest),
    .frame_size        (frame_size),
    .frame_event       (frame_event),
    .frame_chains      (frame_chains),
    .frame_truncated   (frame_truncated),
    .frame_ring_error  (frame_ring_error),
    .frame_space       (frame_space),
    .frame_done        (frame_done),
    .truncated_sent    (truncated_sent),
    .cut_valid         (cut_valid),
    .cut_tag           (expire_tag),
    .cut_busy          (cut_busy),
    .cut_draining      (cut_draining),
    .hit_valid         (hit_valid),
    .hit_data          (hit_data),
    .hit_last          (hit_last),
    .hit_error         (hit_error),
    .hit_ready         (hit_ready),
    .fr_data           (fr_data),
    .fr_valid          (frame_valid_out),
    .fr_last           (fr_last),
    .fr_ready          (fr_ready)
  );

  assign fr_valid = frame_valid_out && !reset;

  // status counters, cleared by the clk reset alone
  logic [31:0]  hits_stored;
  logic [31:0]  hits_dropped;
  logic [31:0]  triggers_dropped;
  logic [31:0]  frames_truncated;
  logic [31:0]  parity_errors;
  logic [31:0]  sync_errors;

  status_counter #(
    .EVENTS (4)
  ) u_hits_stored (
    .clk     (clk),
    .clear   (reset),
    .scan_en (scan_en),
    .events  (hit_stored),
    .value   (hits_stored)
  );

  status_counter #(
    .EVENTS (20)
  ) u_hits_dropped (
    .clk     (clk),
    .clear   (reset),
    .scan_en (scan_en),
    .events  ({bank_dropped, slot_dropped, hit_dropped}),
    .value   (hits_dropped)
  );

  status_counter u_triggers_dropped (
    .clk     (clk),
    .clear   (reset),
    .scan_en (scan_en),
    .events  (trigger_dropped),
    .value   (triggers_dropped)
  );

  status_counter u_frames_truncated (
    .clk     (clk),
    .clear   (reset),
    .scan_en (scan_en),
    .events  (truncated_sent),
    .value   (frames_truncated)
  );

  status_counter #(
    .EVENTS (18)
  ) u_parity_errors (
    .clk     (clk),
    .clear   (reset),
    .scan_en (scan_en),
    .events  ({ring_errors, ring_parity_error, bank_link_error, bank_parity_error}),
    .value   (parity_errors)
  );

  status_counter u_sync_errors (
    .clk     (clk),
    .clear   (reset),
    .scan_en (scan_en),
    .events  (sync_error),
    .value   (sync_errors)
  );

  // register file
  logic         write_ready;
  logic         bvalid;
  logic         arready;
  logic         rvalid;

  axi_regs u_regs (
    .clk               (axi_clk),
    .reset             (axi_reset),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .write_ready       (write_ready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (rvalid),
    .s_axi_rready      (s_axi_rready),
    .latency           (cfg_latency),
    .window            (cfg_window),
    .parity_inject     (cfg_parity_inject),
    .crossing_count    (crossing_count),
    .synchronized      (synchronized),
    .triggers_waiting  (triggers_waiting),
    .free_slots        (free_slots),
    .hits_stored       (hits_stored),
    .hits_dropped      (hits_dropped),
    .triggers_accepted (triggers_accepted),
    .triggers_dropped  (triggers_dropped),
    .frames_truncated  (frames_truncated),
    .parity_errors     (parity_errors),
    .sync_errors       (sync_errors)
  );

  assign s_axi_awready = write_ready && !axi_reset;
  assign s_axi_wready = write_ready && !axi_reset;
  assign s_axi_bvalid = bvalid && !axi_reset;
  assign s_axi_arready = arready && !axi_reset;
  assign s_axi_rvalid = rvalid && !axi_reset;

endmodule
