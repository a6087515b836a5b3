module axi_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  // AXI4-Lite slave, handshake outputs before the reset gate
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         write_ready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  // configuration
  output logic [6:0]   latency,
  output logic [1:0]   window,
  output logic [4:0]   parity_inject,
  // status, kept in the clk domain and read as synchronous data
  input  logic [7:0]   crossing_count,
  input  logic         synchronized,
  input  logic [3:0]   triggers_waiting,
  input  logic [35:0]  free_slots,
  input  logic [31:0]  hits_stored,
  input  logic [31:0]  hits_dropped,
  input  logic [31:0]  triggers_accepted,
  input  logic [31:0]  triggers_dropped,
  input  logic [31:0]  frames_truncated,
  input  logic [31:0]  parity_errors,
  input  logic [31:0]  sync_errors
);

  localparam logic [31:0] IDENTIFIER = 32'h524F4201;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // 0x000 to 0x018 and 0x020 to 0x038
  function automatic logic mapped(input logic [11:0] address);
    mapped = address[11:6] == 6'd0 && address[4:2] != 3'd7;
  endfunction

  // write address and data are taken together
  logic write_take;

  assign write_take = write_ready && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid;
      if (write_take) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_bresp <= OKAY;
    end else if (write_take) begin
      s_axi_bresp <= mapped(s_axi_awaddr) ? OKAY : SLVERR;
    end
  end

  // configuration registers
  logic config_write;
  logic config_clk;

  assign config_write = write_take && s_axi_wstrb[0] && s_axi_awaddr[11:4] == 8'd0 && s_axi_awaddr[3:2] != 2'd0;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset || config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      latency <= 7'd64;
      window <= 2'd0;
      parity_inject <= 5'd0;
    end else begin
      case (s_axi_awaddr[3:2])
        2'd1: latency <= s_axi_wdata[6:0];
        2'd2: window <= s_axi_wdata[1:0];
        default: parity_inject <= s_axi_wdata[4:0];
      endcase
    end
  end

  // read channel
  logic        read_take;
  logic [31:0] read_data;

  assign read_take = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_arready <= 1'b1;
      s_axi_rvalid <= 1'b0;
    end else if (read_take) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rvalid && s_axi_rready) begin
      s_axi_arready <= 1'b1;
      s_axi_rvalid <= 1'b0;
    end
  end

  always_comb begin
    read_data = '0;
    if (mapped(s_axi_araddr)) begin
      case (s_axi_araddr[5:2])
        4'd0: read_data = IDENTIFIER;
        4'd1: read_data = {25'd0, latency};
        4'd2: read_data = {30'd0, window};
        4'd3: read_data = {27'd0, parity_inject};
        4'd4: read_data = {19'd0, triggers_waiting, synchronized, crossing_count};
        4'd5: read_data = {7'd0, free_slots[17:9], 7'd0, free_slots[8:0]};
        4'd6: read_data = {7'd0, free_slots[35:27], 7'd0, free_slots[26:18]};
        4'd8: read_data = hits_stored;
        4'd9: read_data = hits_dropped;
        4'd10: read_data = triggers_accepted;
        4'd11: read_data = triggers_dropped;
        4'd12: read_data = frames_truncated;
        4'd13: read_data = parity_errors;
        4'd14: read_data = sync_errors;
        default: read_data = '0;
      endcase
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset || read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= mapped(s_axi_araddr) ? OKAY : SLVERR;
    end
  end

endmodule
