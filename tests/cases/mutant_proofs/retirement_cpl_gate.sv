// Mutant: the BIST gate on iommu_cpl_valid removed
// The mutated valid must equal the original in every state reached from reset, so no completion
// may wait in the output register while BIST runs. A completion enters the queue from a verdict,
// or from the retirement FIFO for a live command. We take the retirement's own assertions on the
// FIFO's output as given (the bench checks them in every run), cut the matcher, allocator,
// splitter, timeout scan and message builder, and prove that while BIST runs no command is live
// and the intake, the directory's verdicts and the completion queue stay empty.
// cut: dut.retire_valid dut.retire_tag dut.retire_marker dut.pick_valid dut.pick_tag dut.pick_piece
// cut: dut.pick_last dut.mark_valid dut.mark_tag dut.splitter_idle dut.allocator_idle dut.builder_idle
// cut: dut.matcher_idle dut.enable_done dut.enable_done_function dut.disable_settling dut.func_enable
`ifndef FORMAL
(* blackbox *)
module retirement_gate_check (
  input logic         armed,
  input logic         reset,
  input logic         bist_active,
  input logic         output_valid,
  input logic [3:0]   completion_count,
  input logic [255:0] live,
  input logic [255:0] timed_out,
  input logic         retire_valid,
  input logic         retire_ready,
  input logic         retire_marker,
  input logic [7:0]   retire_tag,
  input logic [2:0]   intake_busy,
  input logic [3:0]   lookup_count,
  input logic         compare_valid,
  input logic [2:0]   verdict_count
);
endmodule

bind mutant_proof_harness retirement_gate_check u_check (
  .armed            (age[2]),
  .reset            (dut.core_reset),
  .bist_active      (dut.bist_active),
  .output_valid     (dut.u_command_retirement.output_valid),
  .completion_count (dut.u_command_retirement.queue_count),
  .live             (dut.u_command_retirement.live),
  .timed_out        (dut.u_command_retirement.timed_out),
  .retire_valid     (dut.retire_valid),
  .retire_ready     (dut.retire_ready),
  .retire_marker    (dut.retire_marker),
  .retire_tag       (dut.retire_tag),
  .intake_busy      ({dut.u_command_intake.command_held, dut.u_command_intake.snoop_held, dut.take_valid}),
  .lookup_count     (dut.u_command_intake.queue_count),
  .compare_valid    (dut.u_presence_directory.compare_valid),
  .verdict_count    (dut.u_presence_directory.verdict_count)
);
`else
module retirement_gate_check (
  input         armed,
  input         reset,
  input         bist_active,
  input         output_valid,
  input [3:0]   completion_count,
  input [255:0] live,
  input [255:0] timed_out,
  input         retire_valid,
  input         retire_ready,
  input         retire_marker,
  input [7:0]   retire_tag,
  input [2:0]   intake_busy,
  input [3:0]   lookup_count,
  input         compare_valid,
  input [2:0]   verdict_count
);

  // free_of_live_command and marker_of_timed_out_command of the retirement
  always @* begin
    if (!reset && retire_valid && retire_ready && !retire_marker) assume (live[retire_tag]);
    if (!reset && retire_valid && retire_ready && retire_marker) assume (live[retire_tag] && timed_out[retire_tag]);
  end

  wire quiet = !output_valid && completion_count == 4'd0 && live == 256'd0 && intake_busy == 3'd0
             && lookup_count == 4'd0 && !compare_valid && verdict_count == 3'd0;
  wire original_valid = output_valid & ~bist_active & ~reset;
  wire mutated_valid = output_valid & ~reset;

  always @* begin
    if (armed) assert (!bist_active || quiet);
    if (armed) assert (mutated_valid == original_valid);
  end

endmodule
`endif
