// BIST collar of one macro. It registers the controller's bus next to the macro and, while the
// macro is selected, drives every address, data and enable pin from it, so a functional path passes
// the mux alone. Read data is compared with the expected pattern one cycle after each BIST read,
// and a mismatch sets the sticky fail bit.
module bist_collar #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  ce,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] wdata,

  input  logic                  bist_select,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [ADDR_WIDTH-1:0] bist_addr,
  input  logic                  bist_pattern,
  input  logic                  bist_check,
  input  logic                  bist_clear,

  output logic                  ram_ce,
  output logic                  ram_we,
  output logic [ADDR_WIDTH-1:0] ram_addr,
  output logic [DATA_WIDTH-1:0] ram_wdata,
  input  logic [DATA_WIDTH-1:0] ram_rdata,

  output logic                  fail
);

  logic                  selected;
  logic                  test_ce;
  logic                  test_we;
  logic [ADDR_WIDTH-1:0] test_addr;
  logic                  test_pattern;
  logic                  test_check;
  logic                  test_clear;
  logic                  compare;
  logic                  expected;
  logic                  mismatch;

  // bus registers
  always_ff @(posedge clk) begin
    if (reset) begin
      selected <= 1'b0;
      test_ce <= 1'b0;
      test_check <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      selected <= bist_select;
      test_ce <= bist_select && bist_ce;
      test_check <= bist_select && bist_check;
      test_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    test_we <= bist_we;
    test_addr <= bist_addr;
    test_pattern <= bist_pattern;
  end

  // pin mux
  assign ram_ce = selected ? test_ce : ce;
  assign ram_we = selected ? test_we : we;
  assign ram_addr = selected ? test_addr : addr;
  assign ram_wdata = selected ? {DATA_WIDTH{test_pattern}} : wdata;

  // read compare
  always_ff @(posedge clk) begin
    expected <= test_pattern;
  end

  assign mismatch = |(ram_rdata ^ {DATA_WIDTH{expected}});

  always_ff @(posedge clk) begin
    if (reset) begin
      compare <= 1'b0;
      fail <= 1'b0;
    end else begin
      compare <= test_check;
      if (test_clear) begin
        fail <= 1'b0;
      end else if (compare && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
