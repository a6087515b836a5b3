module hit_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        parity_inject,
  input  logic [1:0]  in_valid,
  input  logic [95:0] in_hit,
  input  logic [15:0] in_tag,
  input  logic [15:0] in_arrival,
  input  logic [15:0] in_count,
  output logic [1:0]  in_pop,
  output logic        close_valid,
  input  logic        close_ready,
  output logic [7:0]  close_tag,
  output logic [24:0] close_desc,
  output logic [7:0]  bank_count,
  input  logic        splice_valid,
  input  logic [24:0] splice_desc,
  input  logic        splice_cut,
  output logic        splice_ready,
  input  logic        cut_draining,
  input  logic        chase_valid,
  input  logic [24:0] chase_desc,
  output logic        chase_ready,
  output logic        hit_valid,
  output logic [48:0] hit_data,
  output logic        hit_last,
  output logic        hit_error,
  input  logic        hit_ready,
  output logic [8:0]  free_slots,
  output logic [8:0]  usable_slots,
  output logic        stored,
  output logic        dropped,
  output logic        parity_error,
  output logic        link_error
);

  localparam int AGES = 17;
  localparam int PREFETCH = 16;
  localparam int PREFETCH_BITS = $clog2(PREFETCH);
  localparam int OUTPUT_DEPTH = 4;

  // SRAM halves
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [6:0]  ram_addr [2];
  logic [63:0] ram_wdata [2];
  logic [63:0] ram_rdata [2];

  sram_128x64 u_half0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  sram_128x64 u_half1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // state
  logic [7:0] count;
  logic       round_robin;
  logic       last_half;

  logic        s1_valid;
  logic [47:0] s1_hit;
  logic        s1_port;
  logic [4:0]  s1_age;
  logic        s1_parity;

  logic        behind_valid;
  logic [47:0] behind_hit;
  logic        behind_port;
  logic [4:0]  behind_age;
  logic        behind_parity;

  logic       s2_valid;
  logic [4:0] s2_age;
  logic [7:0] s2_slot;

  logic [7:0] desc_head [AGES];
  logic [7:0] desc_tail [AGES];
  logic [8:0] desc_count [AGES];

  logic [8:0] fresh;
  logic       prefetch_valid [PREFETCH];
  logic [7:0] prefetch_slot [PREFETCH];
  logic [PREFETCH_BITS:0] prefetch_count;
  logic [7:0] free_head;
  logic [8:0] free_length;
  logic       refill_inflight;
  logic [7:0] refill_slot;
  logic       link_failed;

  logic       follow_valid;
  logic       follow_chase;
  logic       follow_half;

  logic       splice_pending;
  logic [7:0] splice_head;
  logic [7:0] splice_tail;
  logic [8:0] splice_count;

  logic        draining;
  logic        held_valid;
  logic [24:0] held_desc;
  logic        hold_splice;
  logic        release_held;
  logic        held_new;
  logic        splice_held;
  logic        refill_hold;

  logic [8:0] chase_left;
  logic [7:0] chase_address;
  logic       pending_valid;
  logic [7:0] pending_head;
  logic [8:0] pending_count;
  logic       land_valid;
  logic       land_half;
  logic       land_last;

  logic [1:0]  eligible;
  logic        chase_running;
  logic        out_room;
  logic        refill_room;
  logic        fill_room;
  logic        free_nonempty;

  logic [50:0] out_entry [OUTPUT_DEPTH];
  logic [2:0]  out_count;
  logic [1:0]  out_read;
  logic [1:0]  out_write;

  // read data of the last edge
  logic [7:0]  link_now;
  logic [63:0] land_word;
  logic        land_parity_ok;
  logic [57:0] refill_word;
  logic [7:0]  refill_link;
  logic        refill_parity_ok;

  assign link_now = follow_half ? ram_rdata[1][56:49] : ram_rdata[0][56:49];
  assign land_word = land_half ? ram_rdata[1] : ram_rdata[0];
  assign land_parity_ok = !(^land_word[57:0]);
  assign refill_word = refill_slot[7] ? ram_rdata[1][57:0] : ram_rdata[0][57:0];
  assign refill_link = refill_word[56:49];
  assign refill_parity_ok = !(^refill_word);

  // The parity of a refill word is too late for the followed read, so the link is followed
  // before the check. When the word fails, the word read from its link is dropped in the next
  // cycle, and no refill starts again until the bank is cleared.
  logic refill_landing;
  logic refill_failed;

  assign refill_landing = refill_inflight && !link_failed;
  assign refill_failed = refill_landing && !refill_parity_ok;

  // A failed word that is not the last ends its chase. A failed last word has nothing left to end,
  // and the next chase may already be reading.
  logic abort;

  assign abort = land_valid && !land_parity_ok && !land_last;

  // chase read
  logic chase_go;
  logic chase_follow;

  assign chase_go = chase_running && out_room;
  assign chase_follow = follow_valid && follow_chase;

  // refill read, from the head register or straight from the link it returns
  logic want_refill;
  logic refill_follow;
  logic refill_register;
  logic refill_any;

  assign want_refill = fresh[8] && free_nonempty && !splice_pending && refill_room && !link_failed && !refill_hold;
  assign refill_follow = want_refill && refill_inflight && follow_valid && !follow_chase;
  assign refill_register = want_refill && !refill_inflight;
  assign refill_any = refill_follow || refill_register;

  // The splice waits while a refill is in flight, so the free-list head has one writer per cycle and
  // the tail links to the head that the refill returned.
  logic splice_ready_now;
  logic splice_half;

  assign splice_ready_now = splice_pending && !refill_inflight;
  assign splice_half = splice_tail[7];

  // prefetch candidates, one per half
  logic       candidate_valid [2];
  logic [PREFETCH_BITS-1:0] candidate_index [2];
  logic [7:0] candidate_slot [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      candidate_valid[h] = 1'b0;
      candidate_index[h] = '0;
      for (int i = PREFETCH - 1; i >= 0; i--) begin
        if (prefetch_valid[i] && prefetch_slot[i][7] == h[0]) begin
          candidate_valid[h] = 1'b1;
          candidate_index[h] = PREFETCH_BITS'(i);
        end
      end
      candidate_slot[h] = prefetch_slot[candidate_index[h]];
    end
  end

  // Half arbitration: a chase read comes first, then a splice write, then a refill read, then the
  // hit write. The refill goes ahead because it can only use the half that the free-list head lies
  // in, while the hit write can use either half that the prefetch set offers. During a chase with
  // no head of the bank's count left, the hit write goes first instead, so the stages drain and
  // the count can advance. A followed link decides its half late in the cycle, so both outcomes
  // are worked out from registers and the link's bit 7 picks one.
  logic       option_chase_on [2][2];
  logic       option_splice_go [2];
  logic       option_hit_go [2];
  logic       option_hit_half [2];
  logic       option_refill_go [2];
  logic       option_refill_half [2];

  logic       refill_first;

  assign refill_first = !chase_go || eligible != 2'b00;

  logic       option_ce [2][2];
  logic       option_we [2][2];
  logic       option_follow [2][2];
  logic [6:0] option_addr [2][2];

  for (genvar a = 0; a < 2; a++) begin : g_option
    logic chase_half;
    logic refill_half;
    logic refill_clear;
    logic blocked [2];
    logic available [2];
    logic preferred;

    assign chase_half = chase_follow ? a[0] : chase_address[7];
    assign refill_half = refill_follow ? a[0] : free_head[7];
    assign option_refill_half[a] = refill_half;

    assign option_chase_on[a][0] = chase_go && !chase_half;
    assign option_chase_on[a][1] = chase_go && chase_half;
    assign option_splice_go[a] = splice_ready_now && !option_chase_on[a][splice_half];
    assign refill_clear = refill_any && !option_chase_on[a][refill_half];

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign blocked[h] = option_chase_on[a][h] || (option_splice_go[a] && splice_half == h[0])
                          || (refill_first && refill_clear && refill_half == h[0]);
      assign available[h] = s1_valid && candidate_valid[h] && !blocked[h];
    end

    assign preferred = refill_any ? !refill_half : !last_half;
    assign option_hit_go[a] = available[0] || available[1];
    assign option_hit_half[a] = available[preferred] ? preferred : !preferred;
    assign option_refill_go[a] = refill_clear && !(option_hit_go[a] && option_hit_half[a] == refill_half);

    // operation on each half; a followed link supplies its own address
    for (genvar h = 0; h < 2; h++) begin : g_control
      logic splice_here;
      logic hit_here;
      logic refill_here;

      assign splice_here = option_splice_go[a] && splice_half == h[0];
      assign hit_here = option_hit_go[a] && option_hit_half[a] == h[0];
      assign refill_here = option_refill_go[a] && refill_half == h[0];

      assign option_ce[a][h] = option_chase_on[a][h] || splice_here || hit_here || refill_here;
      assign option_we[a][h] = !option_chase_on[a][h] && (splice_here || hit_here);
      assign option_follow[a][h] = option_chase_on[a][h] ? chase_follow : !splice_here && !hit_here && refill_follow;

      always_comb begin
        if (option_chase_on[a][h]) begin
          option_addr[a][h] = chase_address[6:0];
        end else if (splice_here) begin
          option_addr[a][h] = splice_tail[6:0];
        end else if (hit_here) begin
          option_addr[a][h] = candidate_slot[h][6:0];
        end else begin
          option_addr[a][h] = free_head[6:0];
        end
      end
    end
  end

  logic late_half;
  logic chase_on [2];
  logic splice_go;
  logic hit_go;
  logic hit_half;
  logic refill_go;
  logic refill_half;

  assign late_half = follow_valid && link_now[7];
  assign chase_on[0] = option_chase_on[late_half][0];
  assign chase_on[1] = option_chase_on[late_half][1];
  assign splice_go = option_splice_go[late_half];
  assign hit_go = option_hit_go[late_half];
  assign hit_half = option_hit_half[late_half];
  assign refill_go = option_refill_go[late_half];
  assign refill_half = option_refill_half[late_half];

  // hit word, prepended to its chain with the link forwarded from stage 2
  logic [7:0]  hit_link;
  logic [7:0]  hit_slot;
  logic [63:0] hit_word;
  logic [63:0] splice_word;

  assign hit_link = s2_valid && s2_age == s1_age ? s2_slot : desc_head[s1_age];
  assign hit_slot = candidate_slot[hit_half];
  assign hit_word = {6'd0, s1_parity ^ (^hit_link) ^ parity_inject, hit_link, s1_port, s1_hit};
  assign splice_word = {6'd0, ^free_head, free_head, 49'd0};

  // SRAM controls
  logic       chase_half_now;
  logic [7:0] refill_target;

  assign chase_half_now = chase_follow ? link_now[7] : chase_address[7];
  assign refill_target = refill_follow ? link_now : free_head;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      ram_ce[h] = option_ce[late_half][h];
      ram_we[h] = option_we[late_half][h];
      ram_addr[h] = option_follow[late_half][h] ? link_now[6:0] : option_addr[late_half][h];
      ram_wdata[h] = splice_ready_now && splice_half == h[0] ? splice_word : hit_word;
    end
  end

  // intake: a head is taken when it arrived at the bank's count and stage 1 has room behind
  logic       pop;
  logic       pick;

  assign eligible[0] = in_valid[0] && in_arrival[7:0] == count;
  assign eligible[1] = in_valid[1] && in_arrival[15:8] == count;

  assign pop = eligible != 2'b00 && !behind_valid;
  assign pick = eligible[round_robin] ? round_robin : !round_robin;
  assign in_pop[0] = pop && !pick;
  assign in_pop[1] = pop && pick;

  logic [47:0] pick_hit;
  logic [7:0]  pick_tag;
  logic [7:0]  pick_age;

  assign pick_hit = pick ? in_hit[95:48] : in_hit[47:0];
  assign pick_tag = pick ? in_tag[15:8] : in_tag[7:0];
  assign pick_age = count - pick_tag;

  // the count advances once neither FIFO can still deliver a hit that arrived at it
  logic shift_go;

  assign shift_go = in_count[7:0] != count && in_count[15:8] != count
                    && eligible == 2'b00 && !s1_valid && !behind_valid && !s2_valid
                    && (!close_valid || close_ready);

  // stage 1 with one hit waiting behind it, and stage 2
  logic        s1_load;
  logic        s1_from_behind;
  logic        s1_leave;
  logic        s1_discard;
  logic        behind_load;
  logic        pick_parity;

  // After a link error the prefetch set is never refilled. Hits taken before the full check
  // saw that may find it empty, and they are discarded so that the count can still advance.
  assign s1_discard = link_failed && s1_valid && prefetch_count == '0;
  assign s1_leave = hit_go || s1_discard;
  assign s1_from_behind = s1_leave && behind_valid;
  assign s1_load = s1_from_behind || (pop && (!s1_valid || s1_leave));
  assign behind_load = pop && s1_valid && (!s1_leave || behind_valid);
  assign pick_parity = ^pick_hit ^ pick;

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
      behind_valid <= 1'b0;
      s2_valid <= 1'b0;
      dropped <= 1'b0;
      round_robin <= 1'b0;
      last_half <= 1'b1;
    end else begin
      if (s1_load) begin
        s1_valid <= 1'b1;
      end else if (s1_leave) begin
        s1_valid <= 1'b0;
      end
      if (behind_load) begin
        behind_valid <= 1'b1;
      end else if (s1_from_behind) begin
        behind_valid <= 1'b0;
      end
      if (pop) begin
        round_robin <= !pick;
      end
      s2_valid <= hit_go;
      dropped <= s1_discard;
      if (hit_go) begin
        last_half <= hit_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_from_behind) begin
      s1_hit <= behind_hit;
      s1_port <= behind_port;
      s1_age <= behind_age;
      s1_parity <= behind_parity;
    end else if (s1_load) begin
      s1_hit <= pick_hit;
      s1_port <= pick;
      s1_age <= pick_age[4:0];
      s1_parity <= pick_parity;
    end
    if (behind_load) begin
      behind_hit <= pick_hit;
      behind_port <= pick;
      behind_age <= pick_age[4:0];
      behind_parity <= pick_parity;
    end
    if (hit_go) begin
      s2_age <= s1_age;
      s2_slot <= hit_slot;
    end
  end

  // open-window descriptors, indexed by age
  for (genvar i = 0; i < AGES; i++) begin : g_desc
    logic       update;
    logic       desc_clk;
    logic [7:0] head;
    logic [7:0] tail;
    logic [8:0] number;

    assign update = s2_valid && s2_age == 5'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || shift_go || update),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    // age 0 opens empty at a shift
    logic [7:0] older_head;
    logic [7:0] older_tail;
    logic [8:0] older_count;

    if (i == 0) begin : g_open
      assign older_head = '0;
      assign older_tail = '0;
      assign older_count = '0;
    end else begin : g_shift
      assign older_head = desc_head[i - 1];
      assign older_tail = desc_tail[i - 1];
      assign older_count = desc_count[i - 1];
    end

    always_ff @(posedge desc_clk) begin
      if (clear) begin
        head <= '0;
        tail <= '0;
        number <= '0;
      end else if (shift_go) begin
        head <= older_head;
        tail <= older_tail;
        number <= older_count;
      end else begin
        head <= s2_slot;
        if (number == 9'd0) begin
          tail <= s2_slot;
        end
        number <= number + 9'd1;
      end
    end

    assign desc_head[i] = head;
    assign desc_tail[i] = tail;
    assign desc_count[i] = number;
  end

  // close and count
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      bank_count <= '0;
      close_valid <= 1'b0;
    end else begin
      if (close_valid && close_ready) begin
        bank_count <= bank_count + 8'd1;
      end
      if (shift_go) begin
        count <= count + 8'd1;
        close_valid <= 1'b1;
      end else if (close_ready) begin
        close_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_go) begin
      close_tag <= count - 8'(AGES - 1);
      close_desc <= {desc_count[AGES-1], desc_tail[AGES-1], desc_head[AGES-1]};
    end
  end

  // allocation
  logic       fill_go;
  logic       insert;
  logic [7:0] insert_slot;
  logic [PREFETCH_BITS-1:0] insert_index;

  assign fill_go = !fresh[8] && fill_room;

  logic [PREFETCH_BITS:0] prefetch_count_next;

  assign prefetch_count_next = prefetch_count + (PREFETCH_BITS+1)'(insert) - (PREFETCH_BITS+1)'(hit_go);
  assign insert = fill_go || refill_landing;
  assign insert_slot = fill_go ? {fresh[0], fresh[7:1]} : refill_slot;

  always_comb begin
    insert_index = '0;
    for (int i = PREFETCH - 1; i >= 0; i--) begin
      if (!prefetch_valid[i]) begin
        insert_index = PREFETCH_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fresh <= '0;
      prefetch_count <= '0;
      refill_room <= 1'b1;
      fill_room <= 1'b1;
      for (int i = 0; i < PREFETCH; i++) begin
        prefetch_valid[i] <= 1'b0;
      end
    end else begin
      if (fill_go) begin
        fresh <= fresh + 9'd1;
      end
      prefetch_count <= prefetch_count_next;
      refill_room <= prefetch_count_next + (PREFETCH_BITS+1)'(refill_go) < (PREFETCH_BITS+1)'(PREFETCH);
      fill_room <= prefetch_count_next < (PREFETCH_BITS+1)'(PREFETCH);
      if (hit_go) begin
        prefetch_valid[candidate_index[hit_half]] <= 1'b0;
      end
      if (insert) begin
        prefetch_valid[insert_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      prefetch_slot[insert_index] <= insert_slot;
    end
  end

  // free list, which takes back the count of a dropped word
  logic [8:0] free_length_next;

  assign free_length_next = free_length - 9'(refill_go) + 9'(refill_inflight && link_failed)
                            + (splice_go ? splice_count : 9'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      free_length <= '0;
      free_nonempty <= 1'b0;
      free_slots <= 9'd256;
      refill_inflight <= 1'b0;
      splice_pending <= 1'b0;
      link_failed <= 1'b0;
      link_error <= 1'b0;
    end else begin
      free_length <= free_length_next;
      free_nonempty <= free_length_next != 9'd0;
      free_slots <= free_slots - 9'(s2_valid) + (splice_go && !splice_held ? splice_count : 9'd0)
                    + (held_new ? held_desc[24:16] : 9'd0);
      refill_inflight <= refill_go;
      if (refill_failed) begin
        link_failed <= 1'b1;
      end
      link_error <= refill_failed;
      if (splice_go) begin
        splice_pending <= 1'b0;
      end else if (splice_valid && !hold_splice || release_held) begin
        splice_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (splice_go) begin
      free_head <= splice_head;
    end else if (refill_landing && refill_parity_ok) begin
      free_head <= refill_link;
    end
    if (refill_go) begin
      refill_slot <= refill_target;
    end
    if (release_held) begin
      splice_head <= held_desc[7:0];
      splice_tail <= held_desc[15:8];
      splice_count <= held_desc[24:16];
    end else if (splice_valid && !splice_pending) begin
      splice_head <= splice_desc[7:0];
      splice_tail <= splice_desc[15:8];
      splice_count <= splice_desc[24:16];
    end
  end

  assign splice_ready = !splice_pending;

  // A chain cut from the frame being sent may still be read while the frame builder drops it, so
  // its splice is held until the drop has ended. Its slots count as free from the start, so that
  // waiting hits are not discarded for want of a slot. A second cut chain meanwhile is spliced at
  // once, and refills then wait for the drop instead, because the free list now leads into it.
  assign hold_splice = splice_valid && !splice_pending && splice_cut && !held_valid;
  assign release_held = held_valid && !draining && !splice_pending && !splice_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      draining <= 1'b0;
      held_valid <= 1'b0;
      held_new <= 1'b0;
      splice_held <= 1'b0;
      refill_hold <= 1'b0;
    end else begin
      draining <= cut_draining;
      held_new <= hold_splice;
      if (hold_splice) begin
        held_valid <= 1'b1;
      end else if (release_held) begin
        held_valid <= 1'b0;
      end
      if (release_held) begin
        splice_held <= 1'b1;
      end else if (splice_go) begin
        splice_held <= 1'b0;
      end
      refill_hold <= draining && (refill_hold || splice_valid && !splice_pending && splice_cut && held_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_splice) begin
      held_desc <= splice_desc;
    end
  end

  // chase
  logic [8:0] left_after;
  logic       start_now;
  logic       accept_chase;

  assign left_after = abort ? 9'd0 : chase_left - 9'(chase_go);
  assign start_now = left_after == 9'd0;
  assign accept_chase = chase_valid && !pending_valid;

  logic [8:0] chase_left_next;

  always_comb begin
    if (start_now && pending_valid) begin
      chase_left_next = pending_count;
    end else if (accept_chase && start_now) begin
      chase_left_next = chase_desc[24:16];
    end else begin
      chase_left_next = left_after;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      chase_left <= '0;
      chase_running <= 1'b0;
      pending_valid <= 1'b0;
      land_valid <= 1'b0;
      follow_valid <= 1'b0;
    end else begin
      chase_left <= chase_left_next;
      chase_running <= chase_left_next != 9'd0;
      if (start_now && pending_valid) begin
        pending_valid <= 1'b0;
      end else if (accept_chase && !start_now) begin
        pending_valid <= 1'b1;
      end
      land_valid <= chase_go && !abort;
      follow_valid <= (chase_go && !start_now) || refill_go;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now && pending_valid) begin
      chase_address <= pending_head;
    end else if (accept_chase && start_now) begin
      chase_address <= chase_desc[7:0];
    end else if (land_valid && !land_last && !chase_go) begin
      chase_address <= land_word[56:49];
    end
    if (accept_chase && !start_now) begin
      pending_head <= chase_desc[7:0];
      pending_count <= chase_desc[24:16];
    end
    land_half <= chase_half_now;
    land_last <= chase_left == 9'd1;
    follow_chase <= chase_go && !start_now;
    follow_half <= chase_go && !start_now ? chase_half_now : refill_half;
  end

  assign chase_ready = !pending_valid;

  // output FIFO, with an error token in place of a failed word
  logic out_push;
  logic out_pop;

  assign out_push = land_valid;
  assign out_pop = hit_valid && hit_ready;

  logic [2:0] out_count_next;

  assign out_count_next = out_count + 3'(out_push) - 3'(out_pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      out_count <= '0;
      out_room <= 1'b1;
      out_read <= '0;
      out_write <= '0;
      parity_error <= 1'b0;
    end else begin
      out_count <= out_count_next;
      out_room <= {1'b0, out_count_next} + 4'(chase_go && !abort) < 4'(OUTPUT_DEPTH);
      if (out_push) begin
        out_write <= out_write + 2'd1;
      end
      if (out_pop) begin
        out_read <= out_read + 2'd1;
      end
      parity_error <= land_valid && !land_parity_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      if (land_parity_ok) begin
        out_entry[out_write] <= {1'b0, land_last, land_word[48:0]};
      end else begin
        out_entry[out_write] <= {1'b1, 1'b1, 49'd0};
      end
    end
  end

  assign hit_valid = out_count != 3'd0;
  assign hit_error = hit_valid && out_entry[out_read][50];
  assign hit_last = hit_valid && out_entry[out_read][49];
  assign hit_data = out_entry[out_read][48:0];

  assign stored = s2_valid;

  // once the free list is in doubt, only the prefetch set can be allocated
  assign usable_slots = link_failed ? 9'(prefetch_count) + 9'(s2_valid) : free_slots;

  // checks
  logic [2:0] half_accesses [2];
  logic [9:0] free_parts;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_accesses[h] = 3'(chase_on[h]) + 3'(splice_go && splice_half == h[0])
                         + 3'(hit_go && hit_half == h[0]) + 3'(refill_go && refill_half == h[0]);
    end
  end

  always_comb begin
    free_parts = 10'd256 - 10'(fresh) + 10'(prefetch_count) + 10'(refill_inflight)
                 + 10'(free_length) + 10'(s2_valid) + (held_valid && !held_new ? 10'(held_desc[24:16]) : 10'd0)
                 + (splice_pending && splice_held ? 10'(splice_count) : 10'd0);
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (half_accesses[0] <= 3'd1 && half_accesses[1] <= 3'd1);
      assert (!(refill_inflight && splice_go));
      assert (free_slots <= 9'd256);
      assert (free_parts == 10'(free_slots));
      assert (!(behind_valid && !s1_valid));
      assert (!(pop && shift_go));
      assert (!pop || pick_age <= 8'd16);
      assert (!(splice_valid && !splice_pending) || splice_desc[24:16] != 9'd0);
      assert (!accept_chase || chase_desc[24:16] != 9'd0);
      assert (!out_push || out_count < 3'(OUTPUT_DEPTH) || out_pop);
      assert (!hit_go || prefetch_count != '0);
      assert (!(link_failed && (refill_go || insert)));
      assert (chase_running == (chase_left != 9'd0));
      assert (out_room == ({1'b0, out_count} + 4'(land_valid) < 4'(OUTPUT_DEPTH)));
      assert (refill_room == (prefetch_count + (PREFETCH_BITS+1)'(refill_inflight) < (PREFETCH_BITS+1)'(PREFETCH)));
      assert (fill_room == (prefetch_count < (PREFETCH_BITS+1)'(PREFETCH)));
      assert (free_nonempty == (free_length != 9'd0));
      assert (!(refill_hold && (refill_go || refill_inflight && !splice_pending)));
    end
  end

endmodule
