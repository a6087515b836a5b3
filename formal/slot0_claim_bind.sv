bind readout_sequencer slot0_claim_check u_slot0_claim_check (
  .clk            (clk),
  .clear          (clear),
  .scan_en        (scan_en),
  .request        (request),
  .base           (base),
  .claim_valid    (claim_valid),
  .claim_tag      (claim_tag),
  .retarget_fresh (retarget_fresh),
  .retarget_base  (retarget_base),
  .retarget_shift (retarget_shift),
  .retarget_jump  (retarget_jump),
  .shift          (shift),
  .jump           (jump),
  .new_base       (new_base)
);

bind readout_sequencer written_step_check #(.ASSUME(1'b1)) u_written_step (
  .clk         (clk),
  .clear       (clear),
  .written_tag (written_tag)
);
