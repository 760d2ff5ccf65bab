// The message builder turns each allocated piece into an Invalidate Request descriptor and offers
// it on the root-port descriptor port through a two-entry skid buffer. The requester ID is taken
// from the function table when the piece arrives, and the range is encoded into the address with
// the PCIe size bit.
module message_builder (
  input  logic          clk,
  input  logic          reset,
  input  logic          bist_active,
  input  logic [1023:0] func_rid,
  input  logic          message_valid,
  output logic          message_ready,
  input  logic [5:0]    message_function,
  input  logic [4:0]    message_itag,
  input  logic [51:0]   message_page,
  input  logic [4:0]    message_size,
  input  logic [19:0]   message_pasid,
  input  logic          message_pasid_valid,
  input  logic          message_global,
  output logic          desc_valid,
  input  logic          desc_ready,
  output logic [127:0]  desc_data,
  output logic [1:0]    held_valid,
  output logic [11:0]   held_function,
  output logic          idle
);

  import ia_pkg::*;

  // address with the size encoded: bits k-2 to 0 set for 2^k pages
  logic [51:0] range_mask;
  logic [51:0] address;
  logic        size_bit;

  always_comb begin
    for (int bit_index = 0; bit_index < 52; bit_index++) begin
      range_mask[bit_index] = (32'(message_size) > (bit_index + 1));
    end
  end

  assign address = message_page | range_mask;
  assign size_bit = (message_size != 5'd0);

  // descriptor word
  logic [127:0] built;

  always_comb begin
    built = '0;
    built[DESC_REQUESTER_LSB +: 16] = func_rid[message_function * 16 +: 16];
    built[DESC_FUNCTION_LSB +: 6] = message_function;
    built[DESC_ITAG_LSB +: 5] = message_itag;
    built[DESC_PASID_LSB +: 20] = message_pasid;
    built[DESC_PASID_VALID_BIT] = message_pasid_valid;
    built[DESC_GLOBAL_BIT] = message_global;
    built[DESC_SIZE_BIT] = size_bit;
    built[DESC_ADDRESS_LSB +: 52] = address;
  end

  // skid buffer
  logic         accept;
  logic         take;
  logic         skid_valid;
  logic [127:0] skid_data;

  assign accept = message_valid & message_ready;
  assign take = desc_valid & desc_ready;
  assign message_ready = ~skid_valid;

  // BIST starts only while the agent is idle, so clearing the buffer there
  // loses nothing and keeps the port valid low.
  always_ff @(posedge clk) begin
    if (reset || bist_active) begin
      desc_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!desc_valid || take) begin
      desc_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!desc_valid || take) begin
      if (skid_valid) begin
        desc_data <= skid_data;
      end else if (accept) begin
        desc_data <= built;
      end
    end
    if (accept && desc_valid && !take) begin
      skid_data <= built;
    end
  end

  // functions of the pieces held, for the enable
  assign held_valid = {skid_valid, desc_valid};
  assign held_function = {skid_data[DESC_FUNCTION_LSB +: 6], desc_data[DESC_FUNCTION_LSB +: 6]};

  assign idle = ~desc_valid & ~skid_valid;

  // assertions
  assert property (@(posedge clk) disable iff (reset !== 1'b0) accept |-> !skid_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) bist_active |=> !desc_valid);

endmodule
