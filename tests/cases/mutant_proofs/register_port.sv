// Register port for the mutant proofs: any access in any cycle
// The crossing is cut, so the core side of every access is left free. That covers every
// sequence the real crossing can give, and the proofs do not depend on cfg_clk.
// scan_en is the input that release 1.4's clock gates add; 1.0 leaves it unconnected.
module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  assign reg_ack = 1'b0;
  assign reg_rdata = 32'd0;

endmodule
