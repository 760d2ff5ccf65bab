// Mutant: the head-load condition of the splitter inverted for the PASID valid bit
// The mutated register is kept beside the original and loads whenever the original does not.
// It must equal the original whenever the head load writes the cursor, the one place it is read.
// That holds because the payload read data changes only after a read, and a BIST read never
// falls while a head load waits, which the last four assertions carry through the induction.
// The splitter's inputs from other units are cut, and so are their idle flags, which leaves
// STATUS.idle implying only the splitter's own idle.
// cut: dut.take_valid dut.take_tag dut.func_enable dut.itag_available dut.timed_out
// cut: dut.queue_nonempty dut.queue_head_tag dut.record_ready dut.reserve_itag dut.sweep_busy
// cut: dut.intake_idle dut.directory_idle dut.allocator_idle dut.builder_idle dut.matcher_idle
// cut: dut.retirement_idle
`ifndef FORMAL
(* blackbox *)
module splitter_pasid_check (
  input logic        clk,
  input logic        armed,
  input logic        load_busy,
  input logic [1:0]  phase,
  input logic        read_pasid_valid,
  input logic        load_pasid_valid,
  input logic        load_write,
  input logic        write_back_valid,
  input logic        bist_active,
  input logic        bist_running,
  input logic [1:0]  bist_step,
  input logic [13:0] bist_select,
  input logic        payload_selected
);
endmodule

bind mutant_proof_harness splitter_pasid_check u_check (
  .clk              (clk),
  .armed            (age[2]),
  .load_busy        (dut.u_range_splitter.load_busy),
  .phase            (dut.u_range_splitter.phase),
  .read_pasid_valid (dut.u_range_splitter.payload_rdata[ia_pkg::CMD_PASID_VALID_BIT]),
  .load_pasid_valid (dut.u_range_splitter.load_pasid_valid),
  .load_write       (dut.u_range_splitter.load_write),
  .write_back_valid (dut.u_range_splitter.write_back_valid),
  .bist_active      (dut.bist_active),
  .bist_running     (dut.u_bist_controller.active),
  .bist_step        (dut.u_bist_controller.step),
  .bist_select      (dut.u_bist_controller.select),
  .payload_selected (dut.u_payload_ram.u_collar.selected)
);
`else
module splitter_pasid_check (
  input        clk,
  input        armed,
  input        load_busy,
  input [1:0]  phase,
  input        read_pasid_valid,
  input        load_pasid_valid,
  input        load_write,
  input        write_back_valid,
  input        bist_active,
  input        bist_running,
  input [1:0]  bist_step,
  input [13:0] bist_select,
  input        payload_selected
);

  // mutated register
  reg mutated_pasid_valid;

  always @(posedge clk) begin
    if (!(load_busy && phase == 2'd0)) mutated_pasid_valid <= read_pasid_valid;
  end

  always @* begin
    if (armed && load_write && !write_back_valid) assert (mutated_pasid_valid == load_pasid_valid);
    if (armed) assert (bist_running == (bist_step != 2'd0));
    if (armed && (bist_step == 2'd0 || bist_step == 2'd3)) assert (bist_select == 14'd0);
    if (armed && payload_selected) assert (bist_running);
    if (armed && bist_active) assert (!load_busy);
  end

endmodule
`endif
