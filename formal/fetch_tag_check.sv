// The mutant with request[0] inverted as the load condition of fetch_tag would keep its own copy of
// that register, modelled here as mutant_tag. It differs from the design at the ring only when slot 0
// requests while mutant_tag differs from base, which stale_tag rules out. sent_tag checks the tag
// that reaches the ring, and fails on the mutant itself once that state is reached.
module fetch_tag_check (
  input logic       clk,
  input logic [4:0] request,
  input logic [7:0] base,
  input logic       fetch_valid,
  input logic [7:0] fetch_tag
);

  logic [7:0] offset;
  logic [7:0] mutant_tag;
  logic [7:0] requested_tag;
  logic       primed = 1'b0;

  assign offset = request[1] ? 8'd1 : request[2] ? 8'd2 : request[3] ? 8'd3 : request[4] ? 8'd4 : 8'd0;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    if (request[4:1] != '0 || !request[0]) begin
      mutant_tag <= base + offset;
    end
    if (request != '0) begin
      requested_tag <= base + offset;
    end
  end

  always_ff @(posedge clk) begin
    if (request[0]) begin
      stale_tag: assert (mutant_tag == base);
    end
    if (primed && fetch_valid) begin
      sent_tag: assert (fetch_tag == requested_tag);
    end
  end

endmodule

bind readout_sequencer fetch_tag_check u_fetch_tag_check (
  .clk         (clk),
  .request     (request),
  .base        (base),
  .fetch_valid (fetch_valid),
  .fetch_tag   (fetch_tag)
);
