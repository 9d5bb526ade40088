// Two-flop synchronizer for a single-bit level or toggle
module zsf_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so that a local reset never shows a false change of the
  // foreign signal. Both stages follow their source within two edges.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
