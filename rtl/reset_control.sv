// Reset synchronizer and two aligning flops of one clock domain
module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_reset,
  output logic reset,
  output logic hard_reset
);

  logic rst_n_synced;
  logic hard_stage;
  logic reset_stage;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    hard_stage <= !rst_n_synced;
    hard_reset <= hard_stage;
    reset_stage <= !rst_n_synced || soft_reset;
    reset <= reset_stage;
  end

endmodule
