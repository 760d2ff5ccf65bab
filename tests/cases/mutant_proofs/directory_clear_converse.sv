// Self-test of directory_clear_active: the converse, that a clear is active whenever it is
// requested, is false (a request waits for the lookups in flight), so this proof must fail.
`ifndef FORMAL
(* blackbox *)
module directory_clear_converse_check (
  input logic clk,
  input logic armed,
  input logic reset,
  input logic clear_active,
  input logic clear_valid
);
endmodule

bind mutant_proof_harness directory_clear_converse_check u_check (
  .clk          (clk),
  .armed        (age[2]),
  .reset        (dut.core_reset),
  .clear_active (dut.u_presence_directory.clear_active),
  .clear_valid  (dut.u_presence_directory.clear_valid)
);
`else
module directory_clear_converse_check (
  input clk,
  input armed,
  input reset,
  input clear_active,
  input clear_valid
);

  always @* begin
    if (armed && !reset && clear_valid) assert (clear_active);
  end

endmodule
`endif
