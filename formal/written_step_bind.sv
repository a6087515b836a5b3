bind crossing_ring written_step_check #(.ASSUME(1'b0)) u_written_step (
  .clk         (clk),
  .clear       (clear),
  .written_tag (written_tag)
);
