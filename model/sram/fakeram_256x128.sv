// Simulation model of the fakeram_256x128 macro: one read or one write per cycle
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic [127:0] stuck_at_one;

  // With +fault_macro=TEXT, the instance whose path contains TEXT reads bit 0 as 1.
  string path;
  string text;

  initial begin
    stuck_at_one = '0;
    path = $sformatf("%m");
    if ($value$plusargs("fault_macro=%s", text) && text.len() > 0) begin
      for (int start = 0; start + text.len() <= path.len(); start++) begin
        if (path.substr(start, start + text.len() - 1) == text) begin
          stuck_at_one[0] = 1'b1;
        end
      end
      if (stuck_at_one[0]) begin
        $display("%m: bit 0 stuck at 1");
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in] | stuck_at_one;
    end
  end

endmodule
