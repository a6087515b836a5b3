`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CYCLES = 16;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [15:0] pattern [CYCLES];
  string       pattern_file;
  string       shifted_file;
  int          shifted;

  // functional inputs float, so that a shift path that depends on them turns unknown
  rob_top dut (
    .clk      (clk),
    .axi_clk  (axi_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // both clocks at the shift period, rising together
  always #5 begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("shifted=%s", shifted_file))
      $fatal(1, "scan_shift_tb: +pattern and +shifted are required");
    $readmemb(pattern_file, pattern);
    shifted = $fopen(shifted_file, "w");

    // each new bit is applied at the falling edge and the outputs are read after it
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #1;
      $fdisplay(shifted, "%b", scan_out);
    end
    $fclose(shifted);
    $finish;
  end

endmodule
