// Mutant: the directory's lookup_ready term ~clear_active stuck at 1
// lookup_ready also holds ~clear_valid, the register file's DIR_CLEAR request. A clear starts only
// while that request is high, and the request falls at the edge at which the clear's last step ends
// it, so the request is high in every cycle in which a clear is active out of reset: the term
// ~clear_active never decides lookup_ready. Both aligning flops of the core reset are taken to capture
// the same edge, as in the model; the one-cycle skew that the plan allows lies within a core reset.
`ifndef FORMAL
(* blackbox *)
module directory_clear_check (
  input logic clk,
  input logic armed,
  input logic reset,
  input logic clear_active,
  input logic clear_valid
);
endmodule

bind mutant_proof_harness directory_clear_check u_check (
  .clk          (clk),
  .armed        (age[2]),
  .reset        (dut.core_reset),
  .clear_active (dut.u_presence_directory.clear_active),
  .clear_valid  (dut.u_presence_directory.clear_valid)
);
`else
module directory_clear_check (
  input clk,
  input armed,
  input reset,
  input clear_active,
  input clear_valid
);

  always @* begin
    if (armed && !reset && clear_active) assert (clear_valid);
  end

endmodule
`endif
