// Reset synchronizer, asserted at once and released after two clk edges
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  // Kit flops chained QN to D with nothing between them. The first is cleared and the second
  // set by rst_n, so both outputs hold the reset until two edges after its release.
  logic stage_n;
  logic synced;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (synced)
  );

  // In scan test the tester drives the reset directly.
  assign rst_n_out = test_mode ? rst_n : synced;

endmodule
