// A slot 0 request while the mutant's copy of fetch_tag differs from base needs an expiry claim on
// base in the cycle before. This holds for the sequencer alone, given the step of written_tag.
module slot0_claim_check (
  input logic       clk,
  input logic       clear,
  input logic       scan_en,
  input logic [4:0] request,
  input logic [7:0] base,
  input logic       claim_valid,
  input logic [7:0] claim_tag,
  input logic       retarget_fresh,
  input logic [7:0] retarget_base,
  input logic       retarget_shift,
  input logic       retarget_jump,
  input logic       shift,
  input logic       jump,
  input logic [7:0] new_base
);

  logic [7:0] offset;
  logic [7:0] retarget_lead;
  logic [7:0] mutant_tag;
  logic       base_claimed;
  logic       primed = 1'b0;

  assign offset = request[1] ? 8'd1 : request[2] ? 8'd2 : request[3] ? 8'd3 : request[4] ? 8'd4 : 8'd0;

  assign retarget_lead = retarget_base - base;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    if (request[4:1] != '0 || !request[0]) begin
      mutant_tag <= base + offset;
    end
    base_claimed <= claim_valid && claim_tag == base;
  end

  // the block clears the sequencer at reset, and scan is off
  always_ff @(posedge clk) begin
    assume (primed || clear);
    assume (!scan_en);
    if (primed && request[0] && mutant_tag != base) begin
      only_after_claim: assert (base_claimed);
    end
    stale_request: cover (primed && request[0] && mutant_tag != base);
    // helpers for the induction: the base moves only with a shift or a jump
    if (primed && retarget_fresh) begin
      retarget_moves: assert (retarget_shift == (retarget_lead == 8'd1) && retarget_jump == (retarget_lead > 8'd1));
    end
    if (primed) begin
      base_moves: assert (shift || jump || new_base == base);
    end
  end

endmodule

// written_tag moves by at most one a cycle, except at a clear
module written_step_check #(
  parameter bit ASSUME = 1'b0
) (
  input logic       clk,
  input logic       clear,
  input logic [7:0] written_tag
);

  logic [7:0] last_tag;
  logic       last_clear;
  logic       primed = 1'b0;
  logic       step;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    last_tag <= written_tag;
    last_clear <= clear;
  end

  assign step = last_clear || written_tag == last_tag || written_tag == last_tag + 8'd1;

  always_ff @(posedge clk) begin
    if (primed) begin
      if (ASSUME) begin
        assume (step);
      end else begin
        written_step: assert (step);
      end
    end
  end

endmodule
