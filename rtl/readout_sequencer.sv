module readout_sequencer (
  input  logic         clk,
  input  logic         clear,
  input  logic         scan_en,
  // window of a trigger sampled now, and the value it takes at this edge
  input  logic [7:0]   window_oldest,
  input  logic [7:0]   window_oldest_next,
  input  logic [1:0]   window_size,
  input  logic         window_shift,
  input  logic         window_jump,
  // window to prefetch: the current one, or the one a pending latency selects after the next strobe
  input  logic [7:0]   track_oldest,
  // trigger taken in this cycle
  input  logic         trigger_take,
  input  logic [7:0]   trigger_tag,
  input  logic [7:0]   trigger_count,
  output logic         fast_start,
  // no trigger waits, so a new one can start at once
  input  logic         queue_empty,
  // the oldest queued trigger, once every earlier frame has left
  input  logic         entry_valid,
  input  logic [7:0]   entry_tag,
  input  logic [7:0]   entry_count,
  input  logic [7:0]   entry_oldest,
  input  logic [1:0]   entry_size,
  input  logic         entry_truncated,
  input  logic [2:0]   entry_skip,
  output logic         entry_start,
  output logic         entry_selected,
  // crossing ring
  output logic         fetch_valid,
  output logic [7:0]   fetch_tag,
  input  logic         answer_valid,
  input  logic [7:0]   answer_tag,
  input  logic [1:0]   answer_error,
  input  logic [67:0]  answer_chains,
  input  logic [7:0]   written_tag,
  input  logic         force_pending,
  input  logic         claim_valid,
  input  logic [7:0]   claim_tag,
  // chases, {bank3, bank2, bank1, bank0}
  output logic [3:0]   chase_valid,
  output logic [99:0]  chase_desc,
  input  logic [3:0]   chase_ready,
  // frame builder
  output logic         frame_valid,
  output logic [7:0]   frame_trigger_tag,
  output logic [7:0]   frame_count,
  output logic [7:0]   frame_oldest,
  output logic [1:0]   frame_size,
  output logic [15:0]  frame_chains,
  output logic         frame_truncated,
  output logic [7:0]   frame_ring_errors,
  input  logic         frame_space
);

  // Five slots cover a window of four crossings and the crossing that joins it at the next strobe.
  localparam int SLOTS = 5;

  typedef enum logic [1:0] {
    TRACK,
    ALIGN,
    FETCH,
    ISSUE
  } mode_t;

  // slots 0 to size
  function automatic logic [3:0] size_mask(input logic [1:0] size);
    size_mask = 4'b1111 >> (2'd3 - size);
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    lowest = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
  endfunction

  mode_t mode;

  // selected frame
  logic [7:0] selected_tag;
  logic [7:0] selected_count;
  logic [7:0] selected_oldest;
  logic [1:0] selected_size;
  logic       selected_truncated;
  logic [2:0] selected_skip;
  logic [3:0] selected_mask;

  // window buffer: slot k holds crossing base + k
  logic [7:0]       base;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] pending;
  logic [1:0]       failed [SLOTS];
  logic [3:0]       nonzero [SLOTS];
  logic [67:0]      chains [SLOTS];

  // base moves
  logic       shift;
  logic       jump;
  logic [7:0] new_base;
  logic [7:0] align_lead;
  logic       aligned;

  assign align_lead = selected_oldest - base;
  assign aligned = base == window_oldest;

  // Retargeting is decided a cycle ahead from registered values, and used only if neither the
  // base nor the window moved in between.
  logic [7:0] track_lead;
  logic [7:0] retarget_base;
  logic       retarget_shift;
  logic       retarget_jump;
  logic       retarget_fresh;

  assign track_lead = track_oldest - base;

  always_ff @(posedge clk) begin
    retarget_base <= track_oldest;
    retarget_shift <= track_lead == 8'd1;
    retarget_jump <= track_lead > 8'd1;
    retarget_fresh <= mode == TRACK && !shift && !jump && !window_shift && !window_jump && !clear;
  end

  always_comb begin
    shift = 1'b0;
    jump = 1'b0;
    new_base = base;
    case (mode)
      TRACK: begin
        // A window prefetched for a pending latency is kept when the strobe takes that latency. A base
        // left elsewhere, by a pending latency written back or by a readout, follows the strobe at once.
        if (!fast_start && (window_shift || window_jump)) begin
          shift = window_shift && aligned;
          jump = window_jump && base != track_oldest || window_shift && !aligned && base != window_oldest_next;
          new_base = shift || jump ? window_oldest_next : base;
        end else if (!fast_start && retarget_fresh) begin
          shift = retarget_shift;
          jump = retarget_jump;
          new_base = retarget_base;
        end
      end
      ALIGN: begin
        shift = align_lead == 8'd1;
        jump = align_lead > 8'd1;
        new_base = selected_oldest;
      end
      default: begin
      end
    endcase
    if (clear) begin
      jump = 1'b1;
      new_base = window_oldest_next;
    end
  end

  // fetch requests
  logic [7:0]       written_lead;
  logic             base_moved;
  logic [SLOTS-1:0] span;
  logic [SLOTS-1:0] slot_written;
  logic [SLOTS-1:0] wanted;
  logic [SLOTS-1:0] request;
  logic             fetch_allowed;

  // the lead is one cycle old, so no request is made just after the base moves
  always_ff @(posedge clk) begin
    written_lead <= written_tag - base;
    base_moved <= shift || jump;
  end

  assign span = mode == TRACK ? 5'b11111 : {1'b0, selected_mask};
  // a tracking fetch waits out a forced expiry, whose backlog may alias the ring tags
  assign fetch_allowed = (mode == TRACK && !force_pending || mode == FETCH) && !base_moved && !shift && !jump;

  for (genvar k = 0; k < SLOTS; k++) begin : g_written
    logic [7:0] lead;
    assign lead = written_lead - 8'(k);
    assign slot_written[k] = lead != 8'd0 && lead <= 8'd128;
  end

  assign wanted = span & ~ready & ~pending & slot_written;

  always_comb begin
    request = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (wanted[k]) begin
        request = '0;
        request[k] = fetch_allowed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= request != '0;
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (request[k]) begin
        fetch_tag <= base + 8'(k);
      end
    end
  end

  // answers and expiry claims
  logic [7:0]       answer_index;
  logic [7:0]       claim_index;
  logic [SLOTS-1:0] answer_hit;
  logic [SLOTS-1:0] claim_hit;
  logic [3:0]       answer_nonzero;

  assign answer_index = answer_tag - base;
  assign claim_index = claim_tag - base;

  for (genvar b = 0; b < 4; b++) begin : g_answer
    assign answer_nonzero[b] = answer_chains[17*b+8 +: 9] != 9'd0;
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic slot_clk;
    logic load_answer;
    logic load_next;

    assign answer_hit[k] = answer_valid && answer_index == 8'(k);
    assign claim_hit[k] = claim_valid && claim_index == 8'(k);

    if (k == SLOTS - 1) begin : g_top
      assign load_next = 1'b0;
      assign load_answer = answer_hit[k] && !shift;
    end else begin : g_lower
      assign load_next = shift && !answer_hit[k+1];
      assign load_answer = shift ? answer_hit[k+1] : answer_hit[k];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_next || load_answer),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [67:0] slot_chains;
    logic [3:0]  slot_nonzero;
    logic [1:0]  slot_failed;

    always_ff @(posedge slot_clk) begin
      if (load_answer) begin
        slot_chains <= answer_chains;
        slot_nonzero <= answer_nonzero;
        slot_failed <= answer_error;
      end else begin
        slot_chains <= chains[(k+1) % SLOTS];
        slot_nonzero <= nonzero[(k+1) % SLOTS];
        slot_failed <= failed[(k+1) % SLOTS];
      end
    end

    assign chains[k] = slot_chains;
    assign nonzero[k] = slot_nonzero;
    assign failed[k] = slot_failed;

    // A claim that meets an answer wins, because that answer was read before the expiry.
    always_ff @(posedge clk) begin
      if (jump) begin
        ready[k] <= 1'b0;
        pending[k] <= 1'b0;
      end else if (shift) begin
        if (k == SLOTS - 1) begin
          ready[k] <= 1'b0;
          pending[k] <= 1'b0;
        end else begin
          ready[k] <= (ready[(k+1) % SLOTS] || answer_hit[(k+1) % SLOTS]) && !claim_hit[(k+1) % SLOTS];
          pending[k] <= pending[(k+1) % SLOTS] && !answer_hit[(k+1) % SLOTS];
        end
      end else begin
        ready[k] <= (ready[k] || answer_hit[k]) && !claim_hit[k];
        pending[k] <= (pending[k] || request[k]) && !answer_hit[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    base <= new_base;
  end

  // start decisions
  logic [3:0] window_mask;
  logic       window_ready;
  logic       selected_ready;
  logic       issue_from_fetch;
  logic       issue;
  logic [3:0] issue_mask;
  logic [3:0] remaining [4];
  logic       issue_done;

  assign window_mask = size_mask(window_size);
  // expired crossings of a queued window are neither fetched nor chased
  assign selected_mask = size_mask(selected_size) & ~(4'b1111 >> (3'd4 - selected_skip));
  assign window_ready = (ready[3:0] | ~window_mask) == 4'hf;
  assign selected_ready = (ready[3:0] | ~selected_mask) == 4'hf;

  assign fast_start = trigger_take && mode == TRACK && aligned && queue_empty && !force_pending && frame_space && window_ready;
  assign issue_from_fetch = mode == FETCH && selected_ready && frame_space;
  assign issue = fast_start || issue_from_fetch;
  assign issue_mask = fast_start ? window_mask : selected_mask;
  assign issue_done = mode == ISSUE && remaining[0] == '0 && remaining[1] == '0 && remaining[2] == '0 && remaining[3] == '0;
  assign entry_start = entry_valid && !force_pending && (mode == TRACK || issue_done);
  assign entry_selected = mode == ALIGN || mode == FETCH;

  always_ff @(posedge clk) begin
    if (clear) begin
      mode <= TRACK;
    end else begin
      case (mode)
        TRACK: begin
          if (fast_start) begin
            mode <= ISSUE;
          end else if (entry_start) begin
            mode <= ALIGN;
          end
        end
        ALIGN: mode <= FETCH;
        FETCH: begin
          if (issue_from_fetch) begin
            mode <= ISSUE;
          end
        end
        default: begin
          if (entry_start) begin
            mode <= ALIGN;
          end else if (issue_done) begin
            mode <= TRACK;
          end
        end
      endcase
    end
  end

  logic selected_clk;

  clock_gate u_selected_gate (
    .clk         (clk),
    .enable      (entry_start),
    .test_enable (scan_en),
    .gated_clk   (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    selected_tag <= entry_tag;
    selected_count <= entry_count;
    selected_oldest <= entry_oldest;
    selected_size <= entry_size;
    selected_truncated <= entry_truncated;
    selected_skip <= entry_skip;
  end

  // chase issue, each bank in crossing order
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] column;
    logic [3:0] source;
    logic [1:0] slot;
    logic       load;
    logic       desc_clk;

    for (genvar k = 0; k < 4; k++) begin : g_column
      assign column[k] = nonzero[k][b];
    end

    assign source = issue ? column & issue_mask : remaining[b];
    assign slot = lowest(source);
    assign load = source != '0 && (!chase_valid[b] || chase_ready[b]);

    always_ff @(posedge clk) begin
      if (clear) begin
        remaining[b] <= '0;
        chase_valid[b] <= 1'b0;
      end else begin
        remaining[b] <= load ? source & ~(4'd1 << slot) : source;
        chase_valid[b] <= load || (chase_valid[b] && !chase_ready[b]);
      end
    end

    clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    logic [24:0] desc;

    always_ff @(posedge desc_clk) begin
      desc <= {chains[3'(slot)][17*b+8 +: 9], 8'd0, chains[3'(slot)][17*b +: 8]};
    end

    assign chase_desc[25*b +: 25] = desc;
  end

  // frame description, valid with frame_valid
  assign frame_valid = issue;
  assign frame_trigger_tag = fast_start ? trigger_tag : selected_tag;
  assign frame_count = fast_start ? trigger_count : selected_count;
  assign frame_oldest = fast_start ? window_oldest : selected_oldest;
  assign frame_size = fast_start ? window_size : selected_size;
  assign frame_truncated = !fast_start && selected_truncated;
  for (genvar k = 0; k < 4; k++) begin : g_frame
    assign frame_chains[4*k +: 4] = issue_mask[k] ? nonzero[k] : 4'd0;
    assign frame_ring_errors[2*k +: 2] = issue_mask[k] ? failed[k] : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!issue || frame_space);
    end
  end

endmodule
