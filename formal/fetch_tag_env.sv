// The matcher, ring and frame builder are connected as in the block. The bank, pin and register
// inputs are left free, and the ring SRAMs return free words.
module fetch_tag_env (
  input  logic         clk,
  input  logic         reset,
  input  logic         bx_strobe,
  input  logic         bx_sync,
  input  logic         trig_valid,
  input  logic [7:0]   trig_tag,
  input  logic [6:0]   cfg_latency,
  input  logic [1:0]   cfg_window,
  input  logic [4:0]   cfg_parity_inject,
  input  logic         bank_link_error,
  input  logic [3:0]   close_valid,
  input  logic [31:0]  close_tag,
  input  logic [99:0]  close_desc,
  input  logic [3:0]   splice_ready,
  input  logic [3:0]   chase_ready,
  input  logic [3:0]   hit_valid,
  input  logic [195:0] hit_data,
  input  logic [3:0]   hit_last,
  input  logic [3:0]   hit_error,
  input  logic         fr_ready
);

  // pins and reset
  logic [4:0] since_strobe;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (bx_strobe) begin
      since_strobe <= 5'd1;
    end else if (since_strobe != 5'd16) begin
      since_strobe <= since_strobe + 5'd1;
    end
  end

  // strobes at least 16 edges apart, and a reset first
  always_ff @(posedge clk) begin
    assume (!bx_strobe || since_strobe == 5'd16);
    assume (started || reset);
  end

  logic        scan_en;
  logic        clear;
  logic        flush;
  logic        link_error;

  assign scan_en = 1'b0;
  assign clear = reset || flush;

  // matcher, ring and frame builder
  logic [3:0]  close_ready;
  logic [3:0]  splice_valid;
  logic [99:0] splice_desc;
  logic        fetch_valid;
  logic [7:0]  fetch_tag;
  logic        answer_valid;
  logic [7:0]  answer_tag;
  logic [1:0]  answer_error;
  logic [67:0] answer_chains;
  logic [7:0]  written_tag;
  logic [7:0]  expire_tag;
  logic [8:0]  expire_age;
  logic        count_advance;
  logic        expire_hold;
  logic        expire_block;
  logic        expire_issued;
  logic        cut_valid;
  logic        cut_busy;
  logic        force_pending;
  logic        claim_valid;
  logic [7:0]  claim_tag;
  logic        claim_forced;
  logic [1:0]  ring_parity_error;
  logic [6:0]  latency;
  logic [6:0]  latency_raised;
  logic [4:0]  parity_inject;
  logic [3:0]  chase_valid;
  logic [99:0] chase_desc;
  logic [3:0]  hit_ready;

  assign link_error = bank_link_error || ring_parity_error != '0;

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

  logic [7:0]  crossing_count;
  logic        synchronized;
  logic        accept;
  logic        sync_error;
  logic [3:0]  triggers_waiting;
  logic [31:0] triggers_accepted;
  logic        trigger_dropped;
  logic [7:0]  ring_errors;
  logic        frame_valid;
  logic [7:0]  frame_trigger_tag;
  logic [7:0]  frame_count;
  logic [7:0]  frame_oldest;
  logic [1:0]  frame_size;
  logic [31:0] frame_event;
  logic [15:0] frame_chains;
  logic        frame_truncated;
  logic        frame_ring_error;
  logic        frame_space;
  logic        frame_done;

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

  logic [63:0] fr_data;
  logic        fr_valid;
  logic        fr_last;
  logic        truncated_sent;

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
    .hit_valid         (hit_valid),
    .hit_data          (hit_data),
    .hit_last          (hit_last),
    .hit_error         (hit_error),
    .hit_ready         (hit_ready),
    .fr_data           (fr_data),
    .fr_valid          (fr_valid),
    .fr_last           (fr_last),
    .fr_ready          (fr_ready)
  );

  // invariants of the units together, asserted beside the claim
  fetch_tag_invariants u_invariants (
    .clk             (clk),
    .started         (started),
    .base            (u_matcher.u_sequencer.base),
    .new_base        (u_matcher.u_sequencer.new_base),
    .shift           (u_matcher.u_sequencer.shift),
    .jump            (u_matcher.u_sequencer.jump),
    .retarget_fresh  (u_matcher.u_sequencer.retarget_fresh),
    .retarget_base   (u_matcher.u_sequencer.retarget_base),
    .retarget_shift  (u_matcher.u_sequencer.retarget_shift),
    .retarget_jump   (u_matcher.u_sequencer.retarget_jump),
    .head            (u_matcher.head),
    .start           (u_matcher.start),
    .tail            (u_matcher.tail),
    .entry_valid     (u_matcher.entry_valid),
    .entry_started   (u_matcher.entry_started),
    .entry_oldest    (u_matcher.entry_oldest),
    .entry_size      (u_matcher.entry_size),
    .entry_skip      (u_matcher.entry_skip),
    .selected_oldest (u_matcher.u_sequencer.selected_oldest),
    .selected_size   (u_matcher.u_sequencer.selected_size),
    .selected_skip   (u_matcher.u_sequencer.selected_skip),
    .mode            (u_matcher.u_sequencer.mode),
    .waiting         (u_frame.waiting),
    .frame_state     (u_frame.state),
    .cut             (u_frame.cut),
    .skid_valid      (u_frame.skid_valid),
    .skid_last       (u_frame.skid_last),
    .skid_done       (u_frame.skid_done),
    .out_valid       (fr_valid),
    .out_last        (fr_last),
    .out_done        (u_frame.out_done),
    .frame_done      (frame_done),
    .clear           (clear),
    .count_advance   (count_advance),
    .crossing_count  (crossing_count),
    .count_top       (u_matcher.count_top),
    .synchronized    (synchronized),
    .strobe_in       (u_matcher.strobe_in),
    .since_strobe    (since_strobe),
    .latency         (latency),
    .window_size     (u_matcher.window_size),
    .sample_latency  (u_matcher.sample_latency),
    .sample_window   (u_matcher.sample_window),
    .window_oldest   (u_matcher.window_oldest),
    .expire_tag      (expire_tag),
    .expire_age      (expire_age),
    .expire_advance  (u_ring.expire_advance),
    .expiry_state    (u_ring.state),
    .forcing         (u_ring.forcing),
    .settling        (u_ring.settling),
    .read_expiry     (u_ring.read_expiry),
    .claim_valid     (claim_valid),
    .claim_tag       (claim_tag),
    .claim_forced    (claim_forced)
  );

endmodule
