module trigger_matcher (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         scan_en,
  // pins
  input  logic         bx_strobe,
  input  logic         bx_sync,
  input  logic         trig_valid,
  input  logic [7:0]   trig_tag,
  // register file
  input  logic [6:0]   cfg_latency,
  input  logic [1:0]   cfg_window,
  input  logic [4:0]   cfg_parity_inject,
  // banks and ring
  input  logic         link_error,
  // crossing state
  output logic [7:0]   crossing_count,
  output logic         synchronized,
  output logic         accept,
  output logic         flush,
  output logic         sync_error,
  output logic         count_advance,
  output logic [6:0]   latency,
  output logic [6:0]   latency_raised,
  output logic [4:0]   parity_inject,
  // status
  output logic [3:0]   triggers_waiting,
  output logic [31:0]  event_count,
  output logic         trigger_dropped,
  output logic [7:0]   ring_errors,
  // crossing ring
  output logic         fetch_valid,
  output logic [7:0]   fetch_tag,
  input  logic         answer_valid,
  input  logic [7:0]   answer_tag,
  input  logic [1:0]   answer_error,
  input  logic [67:0]  answer_chains,
  input  logic [7:0]   written_tag,
  input  logic [7:0]   expire_tag,
  input  logic [8:0]   expire_age,
  output logic         expire_hold,
  output logic         expire_block,
  output logic         expire_issued,
  input  logic         force_pending,
  input  logic         claim_valid,
  input  logic [7:0]   claim_tag,
  input  logic         claim_forced,
  // banks
  output logic [3:0]   chase_valid,
  output logic [99:0]  chase_desc,
  input  logic [3:0]   chase_ready,
  // frame builder
  output logic         frame_valid,
  output logic [7:0]   frame_trigger_tag,
  output logic [7:0]   frame_count,
  output logic [7:0]   frame_oldest,
  output logic [1:0]   frame_size,
  output logic [31:0]  frame_event,
  output logic [15:0]  frame_chains,
  output logic         frame_truncated,
  output logic         frame_ring_error,
  input  logic         frame_space,
  input  logic         frame_done
);

  localparam int DEPTH = 8;

  // boundary registers
  logic       strobe_in;
  logic       sync_in;
  logic       trigger_in;
  logic [7:0] trigger_tag_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_in <= 1'b0;
      sync_in <= 1'b0;
      trigger_in <= 1'b0;
    end else begin
      strobe_in <= bx_strobe;
      sync_in <= bx_sync;
      trigger_in <= trig_valid;
    end
    trigger_tag_in <= trig_tag;
  end

  // configuration sampled at every edge, so a strobe takes the value from before its own edge
  logic [6:0] latency_floor;
  logic [6:0] sample_latency;
  logic [1:0] sample_window;
  logic [4:0] sample_inject;

  assign latency_floor = 7'(cfg_window) + 7'd18;
  assign latency_raised = cfg_latency < latency_floor ? latency_floor : cfg_latency;

  always_ff @(posedge clk) begin
    sample_latency <= latency_raised;
    sample_window <= cfg_window;
    sample_inject <= cfg_parity_inject;
  end

  logic [1:0] window_size;
  logic       config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset || strobe_in),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    latency <= sample_latency;
    window_size <= sample_window;
    parity_inject <= sample_inject;
  end

  // crossing count
  logic       count_top;
  logic       advance;
  logic       restart;
  logic       link_flush;
  logic       link_pending;
  logic [7:0] count_next;
  logic [6:0] latency_next;
  logic [7:0] window_oldest;
  logic [7:0] window_oldest_next;
  logic       window_shift;
  logic       window_jump;

  assign advance = strobe_in && synchronized && !(sync_in && !count_top);
  assign restart = strobe_in && sync_in && !(synchronized && count_top);
  assign sync_error = strobe_in && sync_in && synchronized && !count_top;
  assign link_flush = strobe_in && synchronized && count_top && link_pending;
  assign flush = sync_error || link_flush;
  assign accept = !reset && (synchronized || (strobe_in && sync_in));
  assign count_advance = advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      crossing_count <= '0;
      count_top <= 1'b0;
      synchronized <= 1'b0;
    end else begin
      if (advance) begin
        crossing_count <= crossing_count + 8'd1;
        count_top <= crossing_count == 8'd254;
      end else if (restart) begin
        crossing_count <= '0;
        count_top <= 1'b0;
      end
      if (strobe_in && sync_in) begin
        synchronized <= 1'b1;
      end
    end
  end

  // A link error flushes at the wrap to 0, where the count 0 that a flush gives every bank agrees
  // with the crossing count, so the other banks keep their crossings until then.
  always_ff @(posedge clk) begin
    if (clear) begin
      link_pending <= 1'b0;
    end else if (link_error) begin
      link_pending <= 1'b1;
    end
  end

  // oldest crossing a trigger would select, kept in step with the count
  assign count_next = reset || restart ? 8'd0 : advance ? crossing_count + 8'd1 : crossing_count;
  assign latency_next = reset || strobe_in ? sample_latency : latency;
  assign window_oldest_next = count_next - {1'b0, latency_next};
  assign window_shift = advance && sample_latency == latency;
  assign window_jump = reset || (strobe_in && sample_latency != latency);

  always_ff @(posedge clk) begin
    window_oldest <= window_oldest_next;
  end

  // After a register write the next strobe moves the window elsewhere, so that window is
  // prefetched instead, ready for a trigger right after the strobe.
  logic [7:0] pending_oldest;
  logic [7:0] track_oldest;

  always_ff @(posedge clk) begin
    pending_oldest <= crossing_count + 8'(synchronized) - {1'b0, latency_raised};
  end

  assign track_oldest = sample_latency != latency ? pending_oldest : window_oldest;

  // Triggers. A readout starts only when its frame is next to leave, so that a forced expiry
  // never waits for a frame that is queued behind another.
  logic       trigger_seen;
  logic       trigger_take;
  logic       fast_start;
  logic       entry_start;
  logic       entry_selected;
  logic [3:0] head;
  logic [3:0] start;
  logic [3:0] tail;

  assign triggers_waiting = tail - head;
  assign trigger_seen = trigger_in && synchronized && !reset;
  assign trigger_take = trigger_seen && triggers_waiting != 4'(DEPTH);
  assign trigger_dropped = trigger_seen && triggers_waiting == 4'(DEPTH);

  // trigger queue
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_started;
  logic [DEPTH-1:0] entry_truncated;
  logic [2:0]       entry_skip [DEPTH];
  logic [DEPTH-1:0] entry_holds;
  logic [DEPTH-1:0] entry_claimed;
  logic [7:0]       entry_tag [DEPTH];
  logic [7:0]       entry_count [DEPTH];
  logic [7:0]       entry_oldest [DEPTH];
  logic [1:0]       entry_size [DEPTH];

  // Leading crossings of a new window that have expired already, which happens after the
  // latency was raised. Window crossing k has age L - k, and every crossing older than the
  // next to expire is gone.
  logic [9:0] expired_lead;
  logic [2:0] expired_first;

  assign expired_lead = 10'(latency) - 10'(expire_age);
  assign expired_first = expired_lead[9] || expired_lead == '0 ? 3'd0 : expired_lead > 10'(window_size) ? 3'(window_size) + 3'd1 : expired_lead[2:0];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       write;
    logic       entry_clk;
    logic [7:0] expire_lead;
    logic [7:0] claim_lead;

    assign write = trigger_take && tail[2:0] == 3'(i);
    assign expire_lead = expire_tag - entry_oldest[i];
    assign claim_lead = claim_tag - entry_oldest[i];
    assign entry_holds[i] = entry_valid[i] && expire_lead <= 8'(entry_size[i]);
    assign entry_claimed[i] = claim_valid && claim_forced && entry_valid[i] && !entry_started[i] && claim_lead <= 8'(entry_size[i]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0] tag;
    logic [7:0] count;
    logic [7:0] oldest;
    logic [1:0] size;

    always_ff @(posedge entry_clk) begin
      tag <= trigger_tag_in;
      count <= crossing_count;
      oldest <= window_oldest;
      size <= window_size;
    end

    assign entry_tag[i] = tag;
    assign entry_count[i] = count;
    assign entry_oldest[i] = oldest;
    assign entry_size[i] = size;

    always_ff @(posedge clk) begin
      if (clear) begin
        entry_valid[i] <= 1'b0;
        entry_started[i] <= 1'b0;
        entry_truncated[i] <= 1'b0;
        entry_skip[i] <= '0;
      end else if (write) begin
        entry_valid[i] <= 1'b1;
        entry_started[i] <= fast_start;
        entry_truncated[i] <= 1'b0;
        entry_skip[i] <= expired_first;
      end else begin
        if (frame_done && head[2:0] == 3'(i)) begin
          entry_valid[i] <= 1'b0;
        end
        if (entry_start && start[2:0] == 3'(i)) begin
          entry_started[i] <= 1'b1;
        end
        // crossings expire in order, so a window loses a leading run of crossings
        if (entry_claimed[i]) begin
          entry_truncated[i] <= 1'b1;
          entry_skip[i] <= claim_lead[2:0] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= '0;
      start <= '0;
      tail <= '0;
      expire_hold <= 1'b0;
      expire_block <= 1'b0;
      expire_issued <= 1'b0;
    end else begin
      if (frame_done) begin
        head <= head + 4'd1;
      end
      if (fast_start || entry_start) begin
        start <= start + 4'd1;
      end
      if (trigger_take) begin
        tail <= tail + 4'd1;
      end
      expire_hold <= entry_holds != '0;
      expire_block <= (entry_holds & entry_started) != '0;
      // past its fetch a frame has its chases issued and can be cut by a forced expiry
      expire_issued <= (entry_holds & entry_started) != '0 && !entry_selected;
    end
  end

  // Event numbers. The low byte of the trigger count counts, and the upper bits take a value
  // plus one prepared in two stages, since a wrap needs 256 triggers. The next frame is numbered
  // by the count less the triggers taken but not yet read out.
  logic        event_clk;
  logic [12:0] event_half;
  logic [11:0] event_high;
  logic [23:0] event_upper_next;
  logic [23:0] event_upper_before;
  logic [3:0]  unissued;
  logic [8:0]  event_low;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (reset || trigger_take),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (reset) begin
      event_count <= '0;
      event_upper_before <= '0;
    end else begin
      event_count[7:0] <= event_count[7:0] + 8'd1;
      if (event_count[7:0] == 8'hff) begin
        event_count[31:8] <= event_upper_next;
        event_upper_before <= event_count[31:8];
      end
    end
    event_half <= {1'b0, event_count[19:8]} + 13'd1;
    event_high <= event_count[31:20];
    event_upper_next <= {event_high + 12'(event_half[12]), event_half[11:0]};
  end

  assign unissued = tail - start + 4'(entry_selected);
  assign event_low = {1'b0, event_count[7:0]} - 9'(unissued);
  assign frame_event = {event_low[8] ? event_upper_before : event_count[31:8], event_low[7:0]};

  // readout
  logic [7:0] frame_ring_errors;

  readout_sequencer u_sequencer (
    .clk                (clk),
    .clear              (clear),
    .scan_en            (scan_en),
    .window_oldest      (window_oldest),
    .window_oldest_next (window_oldest_next),
    .window_size        (window_size),
    .window_shift       (window_shift),
    .window_jump        (window_jump),
    .track_oldest       (track_oldest),
    .trigger_take       (trigger_take),
    .trigger_tag        (trigger_tag_in),
    .trigger_count      (crossing_count),
    .fast_start         (fast_start),
    .queue_empty        (head == tail),
    .entry_valid        (start != tail && start == head),
    .entry_tag          (entry_tag[start[2:0]]),
    .entry_count        (entry_count[start[2:0]]),
    .entry_oldest       (entry_oldest[start[2:0]]),
    .entry_size         (entry_size[start[2:0]]),
    .entry_truncated    (entry_truncated[start[2:0]]),
    .entry_skip         (entry_skip[start[2:0]]),
    .entry_start        (entry_start),
    .entry_selected     (entry_selected),
    .fetch_valid        (fetch_valid),
    .fetch_tag          (fetch_tag),
    .answer_valid       (answer_valid),
    .answer_tag         (answer_tag),
    .answer_error       (answer_error),
    .answer_chains      (answer_chains),
    .written_tag        (written_tag),
    .force_pending      (force_pending),
    .claim_valid        (claim_valid),
    .claim_tag          (claim_tag),
    .chase_valid        (chase_valid),
    .chase_desc         (chase_desc),
    .chase_ready        (chase_ready),
    .frame_valid        (frame_valid),
    .frame_trigger_tag  (frame_trigger_tag),
    .frame_count        (frame_count),
    .frame_oldest       (frame_oldest),
    .frame_size         (frame_size),
    .frame_chains       (frame_chains),
    .frame_truncated    (frame_truncated),
    .frame_ring_errors  (frame_ring_errors),
    .frame_space        (frame_space)
  );

  assign frame_ring_error = frame_ring_errors != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_errors <= '0;
    end else begin
      ring_errors <= frame_valid && !clear ? frame_ring_errors : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!frame_done || head != tail);
      assert (!frame_done || entry_started[head[2:0]]);
    end
  end

endmodule
