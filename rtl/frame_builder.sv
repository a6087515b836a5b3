module frame_builder (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,
  input  logic         scan_en,
  // frames from the readout sequencer
  input  logic         frame_valid,
  input  logic [7:0]   frame_trigger_tag,
  input  logic [7:0]   frame_count,
  input  logic [7:0]   frame_oldest,
  input  logic [1:0]   frame_size,
  input  logic [31:0]  frame_event,
  input  logic [15:0]  frame_chains,
  input  logic         frame_truncated,
  input  logic         frame_ring_error,
  output logic         frame_space,
  output logic         frame_done,
  output logic         truncated_sent,
  // forced expiry of a crossing that a frame may still read
  input  logic         cut_valid,
  input  logic [7:0]   cut_tag,
  output logic         cut_busy,
  output logic [3:0]   cut_draining,
  // chase streams, {bank3, bank2, bank1, bank0}
  input  logic [3:0]   hit_valid,
  input  logic [195:0] hit_data,
  input  logic [3:0]   hit_last,
  input  logic [3:0]   hit_error,
  output logic [3:0]   hit_ready,
  // frame port
  output logic [63:0]  fr_data,
  output logic         fr_valid,
  output logic         fr_last,
  input  logic         fr_ready
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    CHAIN,
    CLOSE
  } state_t;

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    lowest = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
  endfunction

  // output register and skid buffer
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_done;
  logic        out_done;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        push_done;
  logic        room;
  logic        out_load;

  assign room = !skid_valid && !flush;
  assign out_load = !fr_valid || fr_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fr_valid <= 1'b0;
      fr_last <= 1'b0;
      skid_valid <= 1'b0;
      out_done <= 1'b0;
      skid_done <= 1'b0;
    end else begin
      if (out_load) begin
        fr_valid <= skid_valid || push;
        skid_valid <= 1'b0;
        if (skid_valid) begin
          fr_data <= skid_data;
          fr_last <= skid_last;
          out_done <= skid_done;
        end else if (push) begin
          fr_data <= push_data;
          fr_last <= push_last;
          out_done <= push_done;
        end
      end else if (push) begin
        skid_data <= push_data;
        skid_last <= push_last;
        skid_done <= push_done;
        skid_valid <= 1'b1;
      end
      // the queue is emptied by a flush, so no trailer already built may retire a trigger
      if (flush) begin
        out_done <= 1'b0;
        skid_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= fr_valid && fr_ready && fr_last && out_done && !flush;
    end
  end

  // waiting frame
  logic        waiting;
  logic [63:0] waiting_header;
  logic [15:0] waiting_chains;
  logic [7:0]  waiting_oldest;
  logic        waiting_truncated;
  logic        waiting_error;
  logic        waiting_clk;
  logic        load;

  assign frame_space = !waiting;

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (frame_valid),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_header <= {frame_event, 6'd0, frame_size, frame_oldest, frame_count, frame_trigger_tag};
    waiting_chains <= frame_chains;
    waiting_oldest <= frame_oldest;
    waiting_truncated <= frame_truncated;
    waiting_error <= frame_ring_error;
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      waiting <= 1'b0;
    end else if (frame_valid) begin
      waiting <= 1'b1;
    end else if (load) begin
      waiting <= 1'b0;
    end
  end

  // current frame
  state_t      state;
  logic [63:0] header;
  logic [7:0]  oldest;
  logic [15:0] remaining;
  logic        truncated;
  logic        failed;
  logic        cut;
  logic [15:0] hits;
  logic [7:0]  hits_upper_next;
  logic [31:0] parity;
  logic        current_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    header <= waiting_header;
    oldest <= waiting_oldest;
  end

  // Crossings cut by a forced expiry. The rest of their chains is read from the banks and
  // dropped, so the chases end and the chains can be spliced while fr_ready is low.
  logic [3:0]  cutting;
  logic [15:0] cut_chains;
  logic [7:0]  cut_lead;
  logic [15:0] cut_mask;
  logic [7:0]  waiting_lead;
  logic [15:0] waiting_mask;
  logic        cut_start;
  logic        cut_new;

  assign cut_lead = cut_tag - oldest;
  assign cut_mask = cut_lead < 8'd4 ? 16'hf << {cut_lead[1:0], 2'b00} : 16'd0;
  assign waiting_lead = cut_tag - waiting_oldest;
  assign waiting_mask = waiting_lead < 8'd4 ? 16'hf << {waiting_lead[1:0], 2'b00} : 16'd0;
  assign cut_start = cut_valid && (state == OPEN || state == CHAIN) && cut_lead < 8'd4;
  assign cut_new = cut_start && !cutting[cut_lead[1:0]];

  for (genvar k = 0; k < 4; k++) begin : g_cut
    assign cut_chains[4*k +: 4] = cutting[k] ? remaining[4*k +: 4] : 4'd0;
  end

  // Front buffers hold the next two words of each bank. A word that failed its parity carries
  // no hit, so it is dropped in the cycle in which a hit is sent, and the frame keeps no gap.
  logic [1:0]  front_valid [4];
  logic [50:0] front_word [4][2];
  logic [3:0]  front_error [2];
  logic [1:0]  first [4];
  logic [1:0]  second [4];
  logic [3:0]  has_first;
  logic [3:0]  has_second;
  logic [15:0] skippable;
  logic [3:0]  blocked;
  logic [3:0]  cut_drop;
  logic [15:0] cut_ended;

  for (genvar b = 0; b < 4; b++) begin : g_order
    logic [3:0] column;
    logic [3:0] later;

    for (genvar k = 0; k < 4; k++) begin : g_column
      assign column[k] = remaining[4*k+b];
    end

    assign first[b] = lowest(column);
    assign has_first[b] = column != '0;
    assign later = column & ~(4'd1 << first[b]);
    assign second[b] = lowest(later);
    assign has_second[b] = later != '0;
    assign front_error[0][b] = front_valid[b][0] && front_word[b][0][50];
    assign front_error[1][b] = front_valid[b][1] && front_word[b][1][50];

    // a bank whose front belongs to a cut chain drops one word per cycle and sends none
    assign blocked[b] = (state == OPEN || state == CHAIN) && has_first[b] && cutting[first[b]];
    assign cut_drop[b] = blocked[b] && front_valid[b][0];
  end

  always_comb begin
    cut_ended = '0;
    for (int b = 0; b < 4; b++) begin
      if (cut_drop[b] && front_word[b][0][49]) begin
        cut_ended[4*first[b]+b] = 1'b1;
      end
    end
  end

  always_comb begin
    skippable = '0;
    for (int b = 0; b < 4; b++) begin
      if (has_first[b] && front_error[0][b]) begin
        skippable[4*first[b]+b] = 1'b1;
      end
      if (has_second[b] && front_error[0][b] && front_error[1][b]) begin
        skippable[4*second[b]+b] = 1'b1;
      end
    end
    skippable = skippable & ~cut_chains;
  end

  // next chain with a hit to send, crossing order then bank order
  logic [15:0] open_chains;
  logic [3:0]  pick;
  logic        found;
  logic [15:0] skipped;
  logic [1:0]  pick_bank;
  logic [1:0]  pick_crossing;
  logic        pick_first;
  logic        source_valid;
  logic [50:0] source;
  logic        arriving;

  assign open_chains = remaining & ~skippable & ~cut_chains;
  assign found = open_chains != '0;

  always_comb begin
    pick = '0;
    for (int i = 15; i >= 0; i--) begin
      if (open_chains[i]) begin
        pick = 4'(i);
      end
    end
  end

  // a chain that fails at its first word sends nothing, so it ends wherever it stands in the order
  assign skipped = state == CHAIN && room ? remaining & skippable : 16'd0;
  assign pick_bank = pick[1:0];
  assign pick_crossing = pick[3:2];
  assign pick_first = pick_crossing == first[pick_bank];
  assign source_valid = !blocked[pick_bank] && (pick_first ? front_valid[pick_bank][0] : front_valid[pick_bank][1]);
  assign source = pick_first ? front_word[pick_bank][0] : front_word[pick_bank][1];
  // a first word still in the bank register moves to the front buffer with the header
  assign arriving = pick_first && hit_valid[pick_bank] && !hit_error[pick_bank];

  // word selection
  logic        send_header;
  logic        send_hit;
  logic        send_trailer;
  logic        absorb;
  logic        chain_done;
  logic [7:0]  tag;
  logic [63:0] hit_word;

  // the header waits for a new cut and for the chains it drops, so that a frame cut before its
  // header still leaves without a gap while fr_ready is high
  assign send_header = state == OPEN && room && !cut_new && cut_chains == '0 && (!found || source_valid || arriving);
  assign send_hit = state == CHAIN && room && found && source_valid;
  assign send_trailer = room && (state == CLOSE || (state == CHAIN && !found && cut_chains == '0));
  assign absorb = send_hit && pick_first && !source[49] && front_error[1][pick_bank];
  assign chain_done = source[49] || absorb;
  assign tag = oldest + 8'(pick_crossing);
  assign hit_word = {tag, 5'd0, pick_bank, source[48:0]};
  assign load = waiting && !flush && (state == IDLE || send_trailer);
  assign truncated_sent = send_trailer && truncated;

  assign push = send_header || send_hit || send_trailer;
  assign push_last = send_trailer;
  assign push_done = !cut;

  always_comb begin
    if (send_header) begin
      push_data = header;
    end else if (send_trailer) begin
      push_data = {parity, 14'd0, failed || skipped != '0, truncated, hits};
    end else begin
      push_data = hit_word;
    end
  end

  // front buffer moves
  logic [1:0] removed [4];

  for (genvar b = 0; b < 4; b++) begin : g_front
    logic skip_first;
    logic skip_second;
    logic taken;
    logic dropped;

    assign skip_first = has_first[b] && skipped[4*first[b]+b];
    assign skip_second = has_second[b] && skipped[4*second[b]+b];
    assign taken = send_hit && pick_bank == 2'(b);
    assign dropped = absorb && pick_bank == 2'(b);
    assign removed[b] = 2'(skip_first) + 2'(skip_second) + 2'(taken) + 2'(dropped) + 2'(cut_drop[b]);
    assign hit_ready[b] = !front_valid[b][1] || removed[b] != 2'd0;

    logic [1:0]  kept;
    logic [50:0] incoming;
    logic [1:0]  valid_q;
    logic [50:0] word_q [2];

    assign kept = valid_q >> removed[b];
    assign incoming = {hit_error[b], hit_last[b], hit_data[49*b +: 49]};

    always_ff @(posedge clk) begin
      if (reset || flush) begin
        valid_q <= '0;
      end else begin
        valid_q <= kept;
        if (hit_valid[b] && hit_ready[b]) begin
          valid_q[kept[0]] <= 1'b1;
        end
      end
      if (removed[b] == 2'd1) begin
        word_q[0] <= word_q[1];
      end
      if (hit_valid[b] && hit_ready[b]) begin
        word_q[kept[0]] <= incoming;
      end
    end

    assign front_valid[b] = valid_q;
    assign front_word[b][0] = word_q[0];
    assign front_word[b][1] = word_q[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      remaining <= '0;
      cut <= 1'b0;
      cutting <= '0;
    end else if (flush) begin
      // a frame whose header is out ends at once with a truncated trailer
      if (state == CHAIN || state == CLOSE) begin
        state <= CLOSE;
        truncated <= 1'b1;
        cut <= 1'b1;
      end else begin
        state <= IDLE;
      end
    end else begin
      if (load) begin
        state <= OPEN;
        remaining <= waiting_chains;
        truncated <= waiting_truncated;
        failed <= waiting_error;
        cut <= 1'b0;
        cutting <= '0;
        hits <= '0;
        parity <= '0;
      end else if (send_trailer) begin
        state <= IDLE;
      end else if (send_header) begin
        state <= CHAIN;
      end

      if (state == CHAIN && room && !load) begin
        remaining <= remaining & ~skipped & ~cut_ended & ~(send_hit && chain_done ? 16'd1 << pick : 16'd0);
        if (skipped != '0 || absorb) begin
          failed <= 1'b1;
        end
      end else if (!load) begin
        remaining <= remaining & ~cut_ended;
      end

      if (cut_start && !load) begin
        cutting[cut_lead[1:0]] <= 1'b1;
        if ((remaining & cut_mask) != '0) begin
          truncated <= 1'b1;
        end
      end

      if (send_hit) begin
        hits[7:0] <= hits[7:0] + 8'd1;
        if (hits[7:0] == 8'hff) begin
          hits[15:8] <= hits_upper_next;
        end
        parity <= parity ^ hit_word[63:32] ^ hit_word[31:0];
      end
    end
  end

  // A cut is busy while a chain of the crossing is not yet marked for dropping. The banks keep
  // the slots of a dropped chain from allocation while it drains.
  logic [15:0] marked;

  for (genvar k = 0; k < 4; k++) begin : g_marked
    assign marked[4*k +: 4] = cutting[k] || cut_start && !load && cut_lead[1:0] == 2'(k) ? 4'hf : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cut_busy <= 1'b0;
      cut_draining <= '0;
    end else begin
      cut_busy <= (state != IDLE && (remaining & cut_mask & ~marked) != '0) || (waiting && (waiting_chains & waiting_mask) != '0);
      for (int b = 0; b < 4; b++) begin
        cut_draining[b] <= (state == OPEN || state == CHAIN) && (cut_chains[b] || cut_chains[4+b] || cut_chains[8+b] || cut_chains[12+b]);
      end
    end
  end

  // the low byte wraps after 256 hits, long after this is ready
  always_ff @(posedge clk) begin
    hits_upper_next <= hits[15:8] + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!frame_valid || !waiting);
      assert (!push || !skid_valid);
      for (int b = 0; b < 4; b++) begin
        assert (removed[b] <= 2'(front_valid[b][0]) + 2'(front_valid[b][1]));
      end
    end
  end

endmodule
