// Two-flop synchronizer for one level
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The kit's flops have only an inverted output. They are chained QN to D so that nothing
  // stands between the stages; the two inversions cancel.
  logic stage_n;

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage_n),
    .QN  (q)
  );

endmodule
