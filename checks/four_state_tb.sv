`timescale 1ns / 1ps

module four_state_tb;

  parameter int FIFO_DEPTH = 8;

  localparam int RESET_CYCLES = 16;
  localparam int STROBE_SPACING = 16;
  localparam int CYCLES = 700;
  localparam int LATENCY = 18;
  localparam int TRIGGER_COUNT = 20;

  logic          clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic [7:0]    cd_valid = '0;
  logic [447:0]  cd_data = '0;
  logic [7:0]    cd_ready;
  logic [191:0]  fo_in = {6{32'h5A3C_96E1}};
  logic [191:0]  fo_out;
  logic [63:0]   fr_data;
  logic          fr_valid;
  logic          fr_last;
  logic          fr_ready = 1'b1;
  logic          trig_valid = 1'b0;
  logic [7:0]    trig_tag = '0;
  logic          bx_strobe = 1'b0;
  logic          bx_sync = 1'b0;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  rob_top #(.FIFO_DEPTH(FIFO_DEPTH)) dut (.*);

  // axi_clk toggles in the same step as every rising edge of clk, so their edges stay aligned
  initial begin
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.544;
      clk = 1'b0;
      #0.543;
    end
  end

  // unknown values after reset
  localparam int ITEMS = 12;
  logic   item_unknown [ITEMS];
  int     item_cycles [ITEMS];
  real    item_first [ITEMS];
  logic   checking = 1'b0;

  always_comb begin
    item_unknown[0] = $isunknown(cd_ready);
    item_unknown[1] = $isunknown(fr_valid);
    item_unknown[2] = $isunknown(fr_last);
    item_unknown[3] = fr_valid !== 1'b0 && $isunknown(fr_data);
    item_unknown[4] = $isunknown(s_axi_awready);
    item_unknown[5] = $isunknown(s_axi_wready);
    item_unknown[6] = $isunknown(s_axi_bvalid);
    item_unknown[7] = s_axi_bvalid !== 1'b0 && $isunknown(s_axi_bresp);
    item_unknown[8] = $isunknown(s_axi_arready);
    item_unknown[9] = $isunknown(s_axi_rvalid);
    item_unknown[10] = s_axi_rvalid !== 1'b0 && ($isunknown(s_axi_rdata) || $isunknown(s_axi_rresp));
    item_unknown[11] = $isunknown(scan_out);
  end

  function automatic string item_name(input int item);
    case (item)
      0: return "cd_ready";
      1: return "fr_valid";
      2: return "fr_last";
      3: return "fr_data";
      4: return "s_axi_awready";
      5: return "s_axi_wready";
      6: return "s_axi_bvalid";
      7: return "s_axi_bresp";
      8: return "s_axi_arready";
      9: return "s_axi_rvalid";
      10: return "s_axi_rdata";
      default: return "scan_out";
    endcase
  endfunction

  initial begin
    for (int i = 0; i < ITEMS; i++)
      item_cycles[i] = 0;
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < ITEMS; i++) begin
        if (item_unknown[i]) begin
          if (item_cycles[i] == 0)
            item_first[i] = $realtime;
          item_cycles[i]++;
        end
      end
    end
  end

  // crossing strobes
  int  count = -1;
  bit  synchronized = 1'b0;

  task automatic clk_cycles(input int number);
    repeat (number) @(negedge clk);
  endtask

  task automatic strobe(input bit sync);
    bx_strobe = 1'b1;
    bx_sync = sync;
    @(negedge clk);
    bx_strobe = 1'b0;
    bx_sync = 1'b0;
    count = sync ? 0 : count + 1;
  endtask

  initial begin
    wait (synchronized);
    strobe(1'b1);
    forever begin
      clk_cycles(STROBE_SPACING - 1);
      strobe(1'b0);
    end
  end

  // column drain
  task automatic offer_hit(input int port, input int tag, input logic [47:0] hit);
    cd_data[56 * port +: 56] = {8'(tag), hit};
    cd_valid[port] = 1'b1;
    do @(posedge clk); while (cd_ready[port] !== 1'b1);
    @(negedge clk);
    cd_valid[port] = 1'b0;
  endtask

  // axi4-lite master
  bit write_answered = 1'b0;
  bit read_answered = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(posedge axi_clk); while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    write_answered = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    read_answered = 1'b1;
  endtask

  // frames
  int frames = 0;

  always @(posedge clk) begin
    if (fr_valid === 1'b1 && fr_ready && fr_last === 1'b1)
      frames++;
  end

  // traffic
  initial begin
    clk_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;

    clk_cycles(4);
    axi_write(12'h004, LATENCY);
    axi_read(12'h000);
    clk_cycles(2);
    synchronized = 1'b1;

    wait (count == 2);
    clk_cycles(6);
    offer_hit(0, 2, 48'h0123_4567_89ab);
    offer_hit(3, 2, 48'h0000_ffff_0001);
    wait (count == 3);
    clk_cycles(6);
    offer_hit(5, 2, 48'h7777_0000_1234);
    offer_hit(6, 3, 48'h0f0f_f0f0_5555);

    wait (count == TRIGGER_COUNT);
    clk_cycles(6);
    trig_tag = 8'h5a;
    trig_valid = 1'b1;
    @(negedge clk);
    trig_valid = 1'b0;

    // one short stall of the aggregator while the frame is out
    wait (fr_valid === 1'b1);
    clk_cycles(1);
    fr_ready = 1'b0;
    clk_cycles(2);
    fr_ready = 1'b1;
  end

  initial begin
    clk_cycles(CYCLES);
    report();
  end

  task automatic report();
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    for (int i = 0; i < ITEMS; i++) begin
      if (item_cycles[i] == 0) begin
        passed++;
        $display("PASS %s", item_name(i));
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d cycles, first at %.3f ns", item_name(i), item_cycles[i],
                 item_first[i]);
      end
    end

    // the check means little unless the traffic went through
    if (write_answered && read_answered) begin
      passed++;
      $display("PASS axi write and read answered");
    end else begin
      failed++;
      $display("FAIL axi write answered %0d, read answered %0d", write_answered, read_answered);
    end
    if (frames > 0) begin
      passed++;
      $display("PASS frame sent");
    end else begin
      failed++;
      $display("FAIL no frame sent, crossing count %0d", count);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "four-state check failed");
    $finish;
  endtask

endmodule
