module crossing_ring (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        parity_inject,
  input  logic        count_advance,
  input  logic [6:0]  latency,
  input  logic [6:0]  latency_raised,
  // closing crossings, {bank3, bank2, bank1, bank0}
  input  logic [3:0]  close_valid,
  output logic [3:0]  close_ready,
  input  logic [31:0] close_tag,
  input  logic [99:0] close_desc,
  // expiry splices
  output logic [3:0]  splice_valid,
  output logic [99:0] splice_desc,
  output logic        splice_cut,
  input  logic [3:0]  splice_ready,
  // readout fetch: read at the next edge, answered one edge later
  input  logic        fetch_valid,
  input  logic [7:0]  fetch_tag,
  output logic        answer_valid,
  output logic [7:0]  answer_tag,
  output logic [1:0]  answer_error,
  output logic [67:0] answer_chains,
  // pointers and expiry handshake
  output logic [7:0]  written_tag,
  output logic [7:0]  expire_tag,
  output logic [8:0]  expire_age,
  input  logic        expire_hold,
  input  logic        expire_block,
  input  logic        expire_issued,
  output logic        cut_valid,
  input  logic        cut_busy,
  output logic        force_pending,
  output logic        claim_valid,
  output logic [7:0]  claim_tag,
  output logic        claim_forced,
  output logic [1:0]  parity_error
);

  // After a clear every bank count is 0, so the first crossing to close is 0 - 16.
  localparam logic [7:0] FIRST_TAG = 8'd240;
  localparam logic [8:0] FIRST_AGE = 9'd16;
  localparam logic [8:0] FORCED_AGE = 9'd144;

  typedef enum logic [2:0] {
    EXPIRY_IDLE,
    EXPIRY_FORCE,
    EXPIRY_READ,
    EXPIRY_ANSWER,
    EXPIRY_SPLICE,
    EXPIRY_CUT
  } expiry_state_t;

  expiry_state_t state;
  logic          forcing;
  logic          due;

  // port arbitration: fetch, then expiry read, then close writes
  logic       expiry_read;
  logic       read;
  logic [7:0] read_tag;

  assign expiry_read = state == EXPIRY_READ && !fetch_valid && (forcing || due);
  assign read = fetch_valid || expiry_read;
  assign read_tag = fetch_valid ? fetch_tag : expire_tag;

  // close slots and the next crossing each bank writes, {bank3, bank2, bank1, bank0}
  logic [3:0]  slot_valid;
  logic [7:0]  slot_tag [4];
  logic [24:0] slot_desc [4];
  logic [3:0]  slot_parity;
  logic [3:0]  slot_written;
  logic [7:0]  bank_next [4];

  assign close_ready = ~slot_valid;

  for (genvar b = 0; b < 4; b++) begin : g_slot
    logic take;
    logic slot_clk;

    assign take = close_valid[b] && !slot_valid[b];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [7:0]  tag;
    logic [24:0] desc;
    logic        desc_parity;

    always_ff @(posedge slot_clk) begin
      tag <= close_tag[8*b +: 8];
      desc <= close_desc[25*b +: 25];
      desc_parity <= ^close_desc[25*b +: 25];
    end

    assign slot_tag[b] = tag;
    assign slot_desc[b] = desc;
    assign slot_parity[b] = desc_parity;

    always_ff @(posedge clk) begin
      if (clear) begin
        slot_valid[b] <= 1'b0;
        bank_next[b] <= FIRST_TAG;
      end else if (take) begin
        slot_valid[b] <= 1'b1;
      end else if (slot_written[b]) begin
        slot_valid[b] <= 1'b0;
        bank_next[b] <= bank_next[b] + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!clear && slot_written[b]) begin
        assert (slot_tag[b] == bank_next[b]);
      end
    end
  end

  // Pair words. Each bank writes its own half, so a bank that waits for free slots holds back
  // no other bank. The first of a pair to close a crossing writes the word with an empty half
  // for its partner, and the second reads the word back and merges its half in.
  logic [63:0] ram_rdata [2];
  logic [63:0] ram_wdata [2];
  logic [6:0]  ram_addr [2];
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    localparam int EVEN = 2 * p;
    localparam int ODD = 2 * p + 1;

    logic [7:0]  even_room;
    logic [7:0]  odd_room;
    logic [7:0]  even_behind;
    logic [7:0]  odd_behind;
    logic        even_second;
    logic        odd_second;
    logic        same;
    logic        merge_valid;
    logic        merge_reading;
    logic        merge_odd;
    logic        merge_failed;
    logic [49:0] merge_halves;
    logic [1:0]  merge_parity;
    logic        joint;
    logic        even_first;
    logic        odd_first;
    logic        merge_write;
    logic        write;
    logic        merge_read;
    logic        merge_read_odd;
    logic [57:0] body;
    logic [1:0]  half_parity;
    logic [7:0]  write_tag;

    // an entry is overwritten only once the crossing 128 before it has expired
    assign even_room = slot_tag[EVEN] - expire_tag;
    assign odd_room = slot_tag[ODD] - expire_tag;

    // the partner has written this crossing already
    assign even_behind = bank_next[ODD] - slot_tag[EVEN];
    assign odd_behind = bank_next[EVEN] - slot_tag[ODD];
    assign even_second = even_behind != 8'd0 && even_behind <= 8'd128;
    assign odd_second = odd_behind != 8'd0 && odd_behind <= 8'd128;

    assign same = slot_valid[EVEN] && slot_valid[ODD] && slot_tag[EVEN] == slot_tag[ODD];
    assign merge_write = merge_valid;
    assign joint = same && !even_room[7];
    assign even_first = slot_valid[EVEN] && !same && !even_second && !even_room[7];
    assign odd_first = slot_valid[ODD] && !same && !odd_second && !odd_room[7];
    assign write = !read && (merge_write || joint || even_first || odd_first);
    assign merge_read_odd = !(slot_valid[EVEN] && even_second);
    assign merge_read = !read && !write && !merge_valid && !merge_reading &&
                        (slot_valid[EVEN] && even_second || slot_valid[ODD] && odd_second);

    assign slot_written[EVEN] = write && (merge_write ? !merge_odd : joint || even_first);
    assign slot_written[ODD] = write && (merge_write ? merge_odd : joint || !even_first && odd_first);

    // the parity of each half is kept beside it, so the word parity takes a few gates
    always_comb begin
      if (merge_write) begin
        write_tag = merge_odd ? slot_tag[ODD] : slot_tag[EVEN];
        body = merge_odd ? {slot_tag[ODD], slot_desc[ODD], merge_halves[24:0]} : {slot_tag[EVEN], merge_halves[49:25], slot_desc[EVEN]};
        half_parity = merge_odd ? {slot_parity[ODD], merge_parity[0]} : {merge_parity[1], slot_parity[EVEN]};
      end else if (joint) begin
        write_tag = slot_tag[EVEN];
        body = {slot_tag[EVEN], slot_desc[ODD], slot_desc[EVEN]};
        half_parity = {slot_parity[ODD], slot_parity[EVEN]};
      end else if (even_first) begin
        write_tag = slot_tag[EVEN];
        body = {slot_tag[EVEN], 25'd0, slot_desc[EVEN]};
        half_parity = {1'b0, slot_parity[EVEN]};
      end else begin
        write_tag = slot_tag[ODD];
        body = {slot_tag[ODD], slot_desc[ODD], 25'd0};
        half_parity = {slot_parity[ODD], 1'b0};
      end
    end

    // A merge keeps a parity error that the first half was written with, and injection makes the
    // parity wrong whether or not the first half already carried an error.
    assign ram_wdata[p] = {5'd0, ^write_tag ^ ^half_parity ^ (parity_inject || merge_write && merge_failed), body};
    assign ram_addr[p] = read ? read_tag[6:0] : write ? write_tag[6:0] : merge_read_odd ? slot_tag[ODD][6:0] : slot_tag[EVEN][6:0];
    assign ram_ce[p] = read || write || merge_read;
    assign ram_we[p] = write;

    always_ff @(posedge clk) begin
      if (clear) begin
        merge_valid <= 1'b0;
        merge_reading <= 1'b0;
      end else begin
        merge_reading <= merge_read;
        if (merge_reading) begin
          merge_valid <= 1'b1;
        end else if (merge_write && write) begin
          merge_valid <= 1'b0;
        end
      end
      if (merge_read) begin
        merge_odd <= merge_read_odd;
      end
      if (merge_reading) begin
        merge_halves <= ram_rdata[p][49:0];
        merge_parity <= {^ram_rdata[p][49:25], ^ram_rdata[p][24:0]};
        merge_failed <= ^ram_rdata[p][58:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!clear && merge_reading) begin
        assert (^ram_rdata[p][58:0] || ram_rdata[p][57:50] == (merge_odd ? slot_tag[ODD] : slot_tag[EVEN]));
      end
    end
  end

  sram_128x64 u_ram01 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  sram_128x64 u_ram23 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // valid flags, set once all four banks have written a crossing
  logic [127:0] valid_flags;
  logic         written_advance;

  assign written_advance = bank_next[0] != written_tag && bank_next[1] != written_tag &&
                           bank_next[2] != written_tag && bank_next[3] != written_tag;

  always_ff @(posedge clk) begin
    if (clear) begin
      written_tag <= FIRST_TAG;
      valid_flags <= '0;
    end else begin
      if (written_advance) begin
        written_tag <= written_tag + 8'd1;
        valid_flags[written_tag[6:0]] <= 1'b1;
      end
      if (expiry_read) begin
        valid_flags[expire_tag[6:0]] <= 1'b0;
      end
    end
  end

  // read answer
  logic        read_fetch;
  logic        read_expiry;
  logic        read_found;
  logic [7:0]  read_tag_held;
  logic [1:0]  word_failed;
  logic [1:0]  word_usable;
  logic [24:0] read_desc [4];

  // The flag is sampled with the read, before an expiry read clears it.
  always_ff @(posedge clk) begin
    if (clear) begin
      read_fetch <= 1'b0;
      read_expiry <= 1'b0;
    end else begin
      read_fetch <= fetch_valid;
      read_expiry <= expiry_read;
    end
    read_found <= valid_flags[read_tag[6:0]];
    read_tag_held <= read_tag;
  end

  // a failed word empties the crossing for its own pair of banks only
  for (genvar p = 0; p < 2; p++) begin : g_check
    assign word_failed[p] = read_found && ^ram_rdata[p][58:0];
    assign word_usable[p] = read_found && !(^ram_rdata[p][58:0]) && ram_rdata[p][57:50] == read_tag_held;
  end

  assign read_desc[0] = ram_rdata[0][24:0];
  assign read_desc[1] = ram_rdata[0][49:25];
  assign read_desc[2] = ram_rdata[1][24:0];
  assign read_desc[3] = ram_rdata[1][49:25];

  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (read_fetch),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_tag <= read_tag_held;
    answer_error <= word_failed;
    for (int b = 0; b < 4; b++) begin
      answer_chains[17*b +: 17] <= word_usable[b/2] ? {read_desc[b][24:16], read_desc[b][7:0]} : 17'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= read_fetch;
    end
  end

  // expiry scheduler
  logic [7:0] unwritten_lead;
  logic       overdue;
  logic       settling;
  logic       force_waited;
  logic       cut_taken;
  logic       expire_advance;
  logic [3:0] splice_left;

  assign unwritten_lead = written_tag - expire_tag;
  assign splice_left = splice_valid & ~splice_ready;
  assign expire_advance = state == EXPIRY_SPLICE && splice_left == '0;

  // The age is kept apart from the tags because a forced expiry that waits for a stalled
  // readout can fall more than 255 crossings behind the count. It saturates at 511.
  always_ff @(posedge clk) begin
    if (clear) begin
      expire_age <= FIRST_AGE;
    end else if (count_advance && !expire_advance) begin
      expire_age <= expire_age == '1 ? expire_age : expire_age + 9'd1;
    end else if (expire_advance && !count_advance) begin
      expire_age <= expire_age - 9'd1;
    end
  end

  // Age and hold are both registered, so a decision compares values of one cycle. A raised
  // latency counts from the edge after its write rather than from the strobe that takes it,
  // so that no crossing expires that a trigger after that strobe selects.
  always_ff @(posedge clk) begin
    due <= unwritten_lead != 8'd0 && expire_age >= 9'(latency) + 9'd8 && expire_age >= 9'(latency_raised) + 9'd8;
    overdue <= unwritten_lead != 8'd0 && expire_age >= FORCED_AGE;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= EXPIRY_IDLE;
      expire_tag <= FIRST_TAG;
      settling <= 1'b1;
      forcing <= 1'b0;
      force_waited <= 1'b0;
      cut_taken <= 1'b0;
      splice_valid <= '0;
      claim_valid <= 1'b0;
      parity_error <= '0;
    end else begin
      settling <= 1'b0;
      claim_valid <= expiry_read;
      parity_error <= read_expiry ? word_failed : 2'd0;
      splice_valid <= splice_left;

      case (state)
        EXPIRY_IDLE: begin
          cut_taken <= 1'b0;
          if (!settling && due && !expire_hold) begin
            state <= EXPIRY_READ;
            forcing <= 1'b0;
          end else if (!settling && overdue) begin
            state <= EXPIRY_FORCE;
            forcing <= 1'b1;
            force_waited <= 1'b0;
          end
        end

        // the readout starts nothing new here, so one cycle lets the block settle
        EXPIRY_FORCE: begin
          force_waited <= 1'b1;
          if (force_waited && !expire_block) begin
            state <= EXPIRY_READ;
          end else if (force_waited && expire_issued) begin
            state <= EXPIRY_CUT;
            cut_taken <= 1'b1;
          end
        end

        // The expiry goes on once the frame being sent has marked every chain of the crossing for
        // dropping, without waiting for the drop. The banks keep the slots of a chain that may
        // still be read out of allocation until its drop has ended.
        EXPIRY_CUT: begin
          if (!cut_busy) begin
            state <= EXPIRY_READ;
          end
        end

        // A write taken just before the decision can raise the latency, so the read checks due
        // again and an expiry that is no longer due goes back to waiting.
        EXPIRY_READ: begin
          if (expiry_read) begin
            state <= EXPIRY_ANSWER;
          end else if (!forcing && !due) begin
            state <= EXPIRY_IDLE;
          end
        end

        EXPIRY_ANSWER: begin
          for (int b = 0; b < 4; b++) begin
            splice_valid[b] <= word_usable[b/2] && read_desc[b][24:16] != 9'd0;
          end
          state <= EXPIRY_SPLICE;
        end

        default: begin
          if (expire_advance) begin
            state <= EXPIRY_IDLE;
            expire_tag <= expire_tag + 8'd1;
            settling <= 1'b1;
          end
        end
      endcase
    end
  end

  logic splice_clk;

  clock_gate u_splice_gate (
    .clk         (clk),
    .enable      (read_expiry),
    .test_enable (scan_en),
    .gated_clk   (splice_clk)
  );

  always_ff @(posedge splice_clk) begin
    for (int b = 0; b < 4; b++) begin
      splice_desc[25*b +: 25] <= read_desc[b];
    end
    splice_cut <= cut_taken;
  end

  always_ff @(posedge clk) begin
    if (expiry_read) begin
      claim_tag <= expire_tag;
      claim_forced <= forcing;
    end
  end

  assign cut_valid = state == EXPIRY_CUT;

  // no readout starts while the oldest crossing is overdue, so a backlog drains first
  assign force_pending = overdue || state == EXPIRY_FORCE || (state == EXPIRY_READ && forcing) || (claim_valid && claim_forced);

endmodule
