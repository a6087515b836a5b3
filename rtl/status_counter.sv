module status_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              clear,
  input  logic              scan_en,
  input  logic [EVENTS-1:0] events,
  output logic [31:0]       value
);

  localparam int AMOUNT_BITS = $clog2(EVENTS + 1);

  // event sum
  logic [AMOUNT_BITS-1:0] amount;

  // a single event is registered first, a sum is registered after the adder tree
  if (EVENTS == 1) begin : g_single
    always_ff @(posedge clk) begin
      if (clear) begin
        amount <= '0;
      end else begin
        amount <= events;
      end
    end
  end else begin : g_sum
    logic [AMOUNT_BITS-1:0] sum;

    always_comb begin
      sum = '0;
      for (int i = 0; i < EVENTS; i++) begin
        sum = sum + AMOUNT_BITS'(events[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        amount <= '0;
      end else begin
        amount <= sum;
      end
    end
  end

  // The low byte adds the amount. A wrap takes at least 256 / EVENTS counting cycles, so the upper
  // bits take a value plus one that is prepared in two stages, and no carry runs through all 32 bits.
  logic [8:0]  low_sum;
  logic [23:0] upper_next;
  logic [12:0] half_next;
  logic [11:0] upper_high;
  logic        count_clk;

  assign low_sum = {1'b0, value[7:0]} + 9'(amount);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clear || amount != '0),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (clear) begin
      value <= '0;
    end else begin
      value[7:0] <= low_sum[7:0];
      if (low_sum[8]) begin
        value[31:8] <= upper_next;
      end
    end
  end

  // the stages need two counting cycles after a wrap, so they may share the gated clock
  always_ff @(posedge count_clk) begin
    half_next <= {1'b0, value[19:8]} + 13'd1;
    upper_high <= value[31:20];
    upper_next <= {upper_high + 12'(half_next[12]), half_next[11:0]};
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!low_sum[8] || upper_next == value[31:8] + 24'd1);
    end
  end

endmodule
