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

  // Front buffers hold the next two good words of each bank. An error token is taken as it arrives,
  // even into a full buffer, and ends its chain at once. It marks the word ahead of it as the last
  // of the chain, or clears its chain from remaining when that word has left or ends a chain itself.
  logic [1:0]  front_valid [4];
  logic [48:0] front_word [4];
  logic [1:0]  front_last [4];
  logic [1:0]  first [4];
  logic [3:0]  has_first;
  logic [3:0]  token;
  logic [3:0]  last_now;
  logic [15:0] token_ended;
  logic [15:0] arrival;
  logic [3:0]  blocked;
  logic [3:0]  cut_drop;
  logic [15:0] cut_ended;

  for (genvar b = 0; b < 4; b++) begin : g_order
    logic [3:0] column;
    logic [3:0] after_first;
    logic [3:0] after_second;
    logic [3:0] chain_one_hot [3];
    logic [1:0] ends;
    logic       tail;

    for (genvar k = 0; k < 4; k++) begin : g_column
      assign column[k] = remaining[4*k+b];
    end

    assign first[b] = lowest(column);
    assign has_first[b] = column != '0;

    // first, second and third remaining chain of the bank
    assign chain_one_hot[0] = column & -column;
    assign after_first = column & ~chain_one_hot[0];
    assign chain_one_hot[1] = after_first & -after_first;
    assign after_second = after_first & ~chain_one_hot[1];
    assign chain_one_hot[2] = after_second & -after_second;

    // the next word from the bank belongs to the chain after those that end in the front buffer
    assign ends = 2'(front_valid[b][0] && front_last[b][0]) + 2'(front_valid[b][1] && front_last[b][1]);

    for (genvar k = 0; k < 4; k++) begin : g_arrival
      assign arrival[4*k+b] = ends == 2'd0 ? chain_one_hot[0][k] : ends == 2'd1 ? chain_one_hot[1][k] : chain_one_hot[2][k];
    end

    assign token[b] = hit_valid[b] && hit_error[b];
    assign tail = token[b] && front_valid[b][0] && !(front_valid[b][1] ? front_last[b][1] : front_last[b][0]);
    assign last_now[b] = front_last[b][0] || (token[b] && !front_valid[b][1]);

    for (genvar k = 0; k < 4; k++) begin : g_token
      assign token_ended[4*k+b] = token[b] && !tail && arrival[4*k+b];
    end

    // a bank whose front belongs to a cut chain drops one word per cycle and sends none
    assign blocked[b] = (state == OPEN || state == CHAIN) && has_first[b] && cutting[first[b]];
    assign cut_drop[b] = blocked[b] && front_valid[b][0];
  end

  always_comb begin
    cut_ended = '0;
    for (int b = 0; b < 4; b++) begin
      if (cut_drop[b] && last_now[b]) begin
        cut_ended[4*first[b]+b] = 1'b1;
      end
    end
  end

  // next chain with a hit to send, crossing order then bank order
  logic [15:0] open_chains;
  logic [3:0]  pick;
  logic        found;
  logic [1:0]  pick_bank;
  logic [1:0]  pick_crossing;
  logic        source_valid;
  logic [48:0] source;
  logic        arriving;

  // a chain that a token ends in this cycle is passed over at once
  assign open_chains = remaining & ~cut_chains & ~token_ended;
  assign found = open_chains != '0;

  always_comb begin
    pick = '0;
    for (int i = 15; i >= 0; i--) begin
      if (open_chains[i]) begin
        pick = 4'(i);
      end
    end
  end

  // a picked chain with a word to send is the first one left in its bank, so the word is front word 0
  assign pick_bank = pick[1:0];
  assign pick_crossing = pick[3:2];
  assign source_valid = !blocked[pick_bank] && front_valid[pick_bank][0];
  assign source = front_word[pick_bank];
  // a first word still in the bank register moves to the front buffer with the header
  assign arriving = hit_valid[pick_bank] && !hit_error[pick_bank];

  // word selection
  logic        send_header;
  logic        send_hit;
  logic        send_trailer;
  logic        chain_done;
  logic [7:0]  tag;
  logic [63:0] hit_word;

  // the header waits for a new cut and for the chains it drops, so that a frame cut before its
  // header still leaves without a gap while fr_ready is high
  assign send_header = state == OPEN && room && !cut_new && cut_chains == '0 && (!found || source_valid || arriving);
  assign send_hit = state == CHAIN && room && found && source_valid;
  assign send_trailer = room && (state == CLOSE || (state == CHAIN && !found && cut_chains == '0));
  assign chain_done = last_now[pick_bank];
  assign tag = oldest + 8'(pick_crossing);
  assign hit_word = {tag, 5'd0, pick_bank, source};
  assign load = waiting && !flush && (state == IDLE || send_trailer);
  assign truncated_sent = send_trailer && truncated;

  assign push = send_header || send_hit || send_trailer;
  assign push_last = send_trailer;
  assign push_done = !cut;

  always_comb begin
    if (send_header) begin
      push_data = header;
    end else if (send_trailer) begin
      push_data = {parity, 14'd0, failed || token != '0, truncated, hits};
    end else begin
      push_data = hit_word;
    end
  end

  // front buffer moves
  logic [3:0] removed;

  for (genvar b = 0; b < 4; b++) begin : g_front
    logic        accept;
    logic        last_behind;
    logic [1:0]  kept;
    logic [1:0]  valid_q;
    logic [1:0]  last_q;
    logic [48:0] word_q [2];

    assign removed[b] = (send_hit && pick_bank == 2'(b)) || cut_drop[b];
    // a token needs no slot, so it is taken from a full front buffer as well
    assign hit_ready[b] = !valid_q[1] || removed[b] || hit_error[b];
    assign accept = hit_valid[b] && hit_ready[b] && !hit_error[b];
    assign kept = removed[b] ? {1'b0, valid_q[1]} : valid_q;
    assign last_behind = last_q[1] || token[b];

    always_ff @(posedge clk) begin
      if (reset || flush) begin
        valid_q <= '0;
      end else begin
        valid_q <= kept;
        if (accept) begin
          valid_q[kept[0]] <= 1'b1;
        end
      end
      if (removed[b]) begin
        word_q[0] <= word_q[1];
        last_q[0] <= last_behind;
      end else begin
        last_q[0] <= last_now[b];
      end
      last_q[1] <= last_behind;
      if (accept) begin
        word_q[kept[0]] <= hit_data[49*b +: 49];
        last_q[kept[0]] <= hit_last[b];
      end
    end

    assign front_valid[b] = valid_q;
    assign front_word[b] = word_q[0];
    assign front_last[b] = last_q;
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

      if (!load) begin
        remaining <= remaining & ~cut_ended & ~token_ended & ~(send_hit && chain_done ? 16'd1 << pick : 16'd0);
        if (token != '0) begin
          failed <= 1'b1;
        end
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
      assert (!send_hit || pick_crossing == first[pick_bank]);
      for (int b = 0; b < 4; b++) begin
        assert (!removed[b] || front_valid[b][0]);
        // every word and token taken from a bank belongs to a chain of the frame
        assert (!(hit_valid[b] && hit_ready[b]) || flush || (arrival & (16'h1111 << b)) != '0);
      end
    end
  end

endmodule
