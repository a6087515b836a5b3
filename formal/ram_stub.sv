// the ring words are left free
module sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  (* anyseq *) logic [63:0] word;

  assign rdata = word;

endmodule
