// Round-robin pick among 64 requests, from the one after the last grant
module splitter_round_robin (
  input  logic [63:0] request,
  input  logic [5:0]  previous,
  output logic        grant_valid,
  output logic [63:0] grant,
  output logic [5:0]  grant_index
);

  logic [63:0] up_to_previous;
  logic [63:0] above;
  logic [63:0] candidates;

  // bits 0 to previous; all ones when previous is 63
  assign up_to_previous = (64'd2 << previous) - 64'd1;
  assign above = request & ~up_to_previous;
  assign candidates = (|above) ? above : request;

  // lowest candidate, then its index
  assign grant = candidates & (~candidates + 64'd1);
  assign grant_valid = |request;

  always_comb begin
    grant_index = 6'd0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int slot = 0; slot < 64; slot++) begin
        if (((slot >> bit_index) & 1) == 1) begin
          grant_index[bit_index] = grant_index[bit_index] | grant[slot];
        end
      end
    end
  end

endmodule
