module fetch_tag_invariants (
  input logic       clk,
  input logic       started,
  // sequencer
  input logic [7:0] base,
  input logic [7:0] new_base,
  input logic       shift,
  input logic       jump,
  input logic       retarget_fresh,
  input logic [7:0] retarget_base,
  input logic       retarget_shift,
  input logic       retarget_jump,
  // trigger queue
  input logic [3:0] head,
  input logic [3:0] start,
  input logic [3:0] tail,
  input logic [7:0] entry_valid,
  input logic [7:0] entry_started,
  input logic [7:0] entry_oldest [8],
  input logic [1:0] entry_size [8],
  input logic [2:0] entry_skip [8],
  input logic [7:0] selected_oldest,
  input logic [1:0] selected_size,
  input logic [2:0] selected_skip,
  // frames in flight
  input logic [1:0] mode,
  input logic       waiting,
  input logic [1:0] frame_state,
  input logic       cut,
  input logic       skid_valid,
  input logic       skid_last,
  input logic       skid_done,
  input logic       out_valid,
  input logic       out_last,
  input logic       out_done,
  input logic       frame_done,
  // expiry
  input logic       clear,
  input logic       count_advance,
  input logic [7:0] crossing_count,
  input logic       count_top,
  input logic       synchronized,
  input logic       strobe_in,
  input logic [4:0] since_strobe,
  input logic [6:0] latency,
  input logic [1:0] window_size,
  input logic [6:0] sample_latency,
  input logic [1:0] sample_window,
  input logic [7:0] window_oldest,
  input logic [7:0] expire_tag,
  input logic [8:0] expire_age,
  input logic       expire_advance,
  input logic [2:0] expiry_state,
  input logic       forcing,
  input logic       settling,
  input logic       read_expiry,
  input logic       claim_valid,
  input logic [7:0] claim_tag,
  input logic       claim_forced
);

  logic [7:0] retarget_lead;
  logic [3:0] queued;
  logic [3:0] begun;

  assign retarget_lead = retarget_base - base;
  assign queued = tail - head;
  assign begun = start - head;

  // every started frame is selected, waiting, being built, or has its trailer on the way out
  logic [3:0] frames;

  assign frames = 4'(mode == 2'd1 || mode == 2'd2) + 4'(waiting) + 4'(frame_state != 2'd0 && !cut) +
                  4'(skid_valid && skid_last && skid_done) + 4'(out_valid && out_last && out_done) + 4'(frame_done);

  // Crossings counted while the age is held at 511 are lost to it. They are kept here, so that the
  // age and the count still agree on the tag of the oldest crossing.
  logic [7:0] age_lost;

  always_ff @(posedge clk) begin
    if (clear) begin
      age_lost <= 8'd0;
    end else if (count_advance && !expire_advance && expire_age == 9'd511) begin
      age_lost <= age_lost + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      // base moves
      if (retarget_fresh) begin
        retarget_moves: assert (retarget_shift == (retarget_lead == 8'd1) && retarget_jump == (retarget_lead > 8'd1));
      end
      if (!shift && !jump) begin
        base_still: assert (new_base == base);
      end

      // queue pointers and frames in flight
      queue_depth: assert (queued <= 4'd8);
      queue_start: assert (begun <= 4'd1 && begun <= queued);
      frames_begun: assert (frames == begun);
      close_cut: assert ((frame_state == 2'd3) == (cut && frame_state != 2'd0));

      // selected window
      if (mode == 2'd1 || mode == 2'd2) begin
        selected_head: assert (begun == 4'd1 && selected_oldest == entry_oldest[head[2:0]] &&
                               selected_size == entry_size[head[2:0]] && selected_skip == entry_skip[head[2:0]]);
      end
      if (mode == 2'd2) begin
        fetch_base: assert (base == selected_oldest);
      end
      if (mode == 2'd3 && begun == 4'd1) begin
        issue_base: assert (base == entry_oldest[head[2:0]]);
      end

      // crossing count and expiry
      if (strobe_in) begin
        strobe_spacing: assert (since_strobe == 5'd1);
      end
      count_wrap: assert (count_top == (crossing_count == 8'd255));
      if (!synchronized) begin
        count_idle: assert (crossing_count == 8'd0 && expire_tag == 8'd240 && expire_age == 9'd16 && expiry_state == 3'd0);
      end
      window_age: assert (window_oldest == crossing_count - {1'b0, latency});
      latency_floor: assert (sample_latency >= 7'(sample_window) + 7'd18);
      if (synchronized) begin
        latency_taken: assert (latency >= 7'(window_size) + 7'd18);
      end
      if (expiry_state == 3'd1 || expiry_state == 3'd5) begin
        forced_path: assert (forcing);
      end
      if (forcing && expiry_state != 3'd0) begin
        forced_age: assert (expire_age >= 9'd144);
      end
      claim_answer: assert (claim_valid == (expiry_state == 3'd3) && read_expiry == claim_valid);
      if (expiry_state == 3'd3 || expiry_state == 3'd4) begin
        claim_current: assert (claim_tag == expire_tag && claim_forced == forcing);
      end
      if (settling) begin
        settling_idle: assert (expiry_state == 3'd0);
      end
      age_count: assert (8'(expire_age) + age_lost == crossing_count - expire_tag);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [2:0] place;

    assign place = 3'(i) - head[2:0];

    always_ff @(posedge clk) begin
      if (started) begin
        entry_in_queue: assert (entry_valid[i] == ({1'b0, place} < queued));
        if (entry_valid[i]) begin
          entry_begun: assert (entry_started[i] == ({1'b0, place} < begun));
          entry_skipped: assert (entry_skip[i] <= 3'(entry_size[i]) + 3'd1);
        end
      end
    end
  end

endmodule
