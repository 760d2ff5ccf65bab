// Free-running frame phase, 0 to 3
module frame_counter (
  input  logic       clk,
  input  logic       reset,
  output logic [1:0] phase
);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

endmodule
