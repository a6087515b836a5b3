module fastor_pipe (
  input  logic         clk,
  input  logic [191:0] fo_in,
  output logic [191:0] fo_out
);

  logic [191:0] stage1;

  always_ff @(posedge clk) begin
    stage1 <= fo_in;
    fo_out <= stage1;
  end

endmodule
