// Self-test of the mutant proofs: the intake check without the port rule, which must fail
// Without the rule, an offer withdrawn untaken breaks the check.
`ifndef FORMAL
(* blackbox *)
module intake_offer_check_no_rule (
  input logic armed,
  input logic cmd_valid,
  input logic command_held,
  input logic command_offered
);
endmodule

bind mutant_proof_harness intake_offer_check_no_rule u_check (
  .armed           (age[2]),
  .cmd_valid       (iommu_cmd_valid),
  .command_held    (dut.u_command_intake.command_held),
  .command_offered (dut.u_command_intake.command_offered)
);
`else
module intake_offer_check_no_rule (
  input armed,
  input cmd_valid,
  input command_held,
  input command_offered
);

  always @* begin
    if (armed && command_offered) assert (command_held || cmd_valid);
  end

endmodule
`endif
