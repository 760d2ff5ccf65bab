// SRAM macros for the mutant proofs
// Read data is a free value taken at each read and held until the next, as the macro holds it,
// so a proof holds for every content of every memory.

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Left undriven: the proof script makes it free in every cycle.
  logic [63:0] read_value;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_value;
    end
  end

endmodule

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  // Left undriven: the proof script makes it free in every cycle.
  logic [255:0] read_value;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_value;
    end
  end

endmodule

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  // Left undriven: the proof script makes it free in every cycle.
  logic [27:0] read_value;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_value;
    end
  end

endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  // Left undriven: the proof script makes it free in every cycle.
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_value;
    end
  end

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Left undriven: the proof script makes it free in every cycle.
  logic [127:0] read_value;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_value;
    end
  end

endmodule
