// Mutant: the intake's idle term for a command offered at the port removed
// The intake's idle feeds only STATUS.idle, which also holds an offer in the current cycle, so
// the mutant shows only if an offer of the previous cycle was neither taken nor is still offered.
// Under the port rule (valid held until the transfer) that never happens.
`ifndef FORMAL
(* blackbox *)
module intake_offer_check (
  input logic clk,
  input logic armed,
  input logic cmd_valid,
  input logic cmd_ready,
  input logic command_held,
  input logic command_offered
);
endmodule

bind mutant_proof_harness intake_offer_check u_check (
  .clk             (clk),
  .armed           (age[2]),
  .cmd_valid       (iommu_cmd_valid),
  .cmd_ready       (iommu_cmd_ready),
  .command_held    (dut.u_command_intake.command_held),
  .command_offered (dut.u_command_intake.command_offered)
);
`else
module intake_offer_check (
  input clk,
  input armed,
  input cmd_valid,
  input cmd_ready,
  input command_held,
  input command_offered
);

  // port rule
  reg waiting = 1'b0;

  always @(posedge clk) begin
    waiting <= cmd_valid && !cmd_ready;
  end

  always @* begin
    if (waiting) assume (cmd_valid);
    if (armed && command_offered) assert (command_held || cmd_valid);
  end

endmodule
`endif
