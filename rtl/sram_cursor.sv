// Range cursor macro behind its BIST collar
module sram_cursor (
  input  logic        clk,
  input  logic        reset,

  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,

  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        fail,
  // the macro's chip enable, counted by the grid budget's check
  output logic        active
);

  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;

  bist_collar #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (28)
  ) u_collar (
    .clk          (clk),
    .reset        (reset),
    .ce           (ce),
    .we           (we),
    .addr         (addr),
    .wdata        (wdata),
    .bist_select  (bist_select),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .ram_ce       (macro_ce),
    .ram_we       (macro_we),
    .ram_addr     (macro_addr),
    .ram_wdata    (macro_wdata),
    .ram_rdata    (rdata),
    .fail         (fail)
  );

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  assign active = macro_ce;

endmodule
