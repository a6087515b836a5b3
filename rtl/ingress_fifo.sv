module ingress_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        accept,
  input  logic [7:0]  crossing_count,
  input  logic        cd_valid,
  input  logic [55:0] cd_data,
  output logic        cd_ready,
  output logic        drop,
  output logic        head_valid,
  output logic [47:0] head_hit,
  output logic [7:0]  head_tag,
  output logic [7:0]  head_arrival,
  input  logic        head_pop,
  output logic [7:0]  arrival_count
);

  // the head register is one of the DEPTH places, the rest are the store
  localparam int STORE = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(STORE - 1);

  // port boundary
  logic        port_valid;
  logic        port_ready;
  logic [55:0] port_data;
  logic        taken;

  always_ff @(posedge clk) begin
    port_valid <= cd_valid;
    port_ready <= cd_ready;
    port_data <= cd_data;
  end

  assign taken = port_valid && port_ready;

  // age check
  logic [7:0]  age;
  logic        age_ok;
  logic        write;
  logic [63:0] incoming;

  assign age = crossing_count - port_data[55:48];
  assign age_ok = age <= 8'd16;
  assign write = taken && age_ok && !clear;
  assign incoming = {crossing_count, port_data};

  always_ff @(posedge clk) begin
    drop <= taken && !age_ok && !clear;
  end

  // steering between head and store
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  store_valid;
  logic                  head_free;
  logic                  load_from_store;
  logic                  load_from_port;
  logic                  head_load;
  logic                  store_write;

  assign store_valid = count > COUNT_BITS'(1);
  assign head_free = !head_valid || head_pop;
  assign load_from_store = head_free && store_valid;
  assign load_from_port = head_free && !store_valid && write;
  assign head_load = load_from_store || load_from_port;
  assign store_write = write && !load_from_port;
  assign count_next = count + COUNT_BITS'(write) - COUNT_BITS'(head_pop);

  // store entries
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [63:0]           entry [STORE];

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= incoming;
    end

    assign entry[i] = word;
  end

  // head register
  logic        head_clk;
  logic [63:0] head_word;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= store_valid ? entry[read_index] : incoming;
  end

  assign head_hit = head_word[47:0];
  assign head_tag = head_word[55:48];
  assign head_arrival = head_word[63:56];

  // occupancy and ready
  logic room_for_one;
  logic room_for_two;

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      head_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      room_for_one <= 1'b1;
      room_for_two <= 1'b1;
    end else begin
      count <= count_next;
      head_valid <= head_load || (head_valid && !head_pop);
      if (store_write) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
      end
      if (load_from_store) begin
        read_index <= read_index == LAST_INDEX ? '0 : read_index + 1'b1;
      end
      room_for_one <= count_next < COUNT_BITS'(DEPTH);
      room_for_two <= count_next < COUNT_BITS'(DEPTH - 1);
    end
  end

  // A hit in the boundary register lands at the next edge, and one taken at that edge lands a cycle
  // later, so with a hit in flight cd_ready needs room for two.
  assign cd_ready = accept && (taken ? room_for_two : room_for_one);

  // A hit taken at edge e is in the FIFO from edge e + 1, so every hit with an older count is
  // already there and no delay is needed.
  assign arrival_count = crossing_count;

  // protocol checks
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (head_valid || !head_pop);
      assert (count < COUNT_BITS'(DEPTH) || head_pop || !write);
    end
  end

endmodule
