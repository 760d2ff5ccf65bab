// Control outputs known after reset, simulated from X in four states
`timescale 1ns/1ps

module fourstate_tb;

  localparam int IDLE_CYCLES = 400;
  localparam int ACK_TIMEOUT = 200;

  real clk_period = 1.111;
  real cfg_period = 10.0;

  logic          clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [9:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;

  wire           iommu_cmd_ready;
  wire           iommu_snoop_ready;
  wire           iommu_cpl_valid;
  wire  [31:0]   iommu_cpl_data;
  wire           rp_desc_valid;
  wire  [127:0]  rp_desc_data;
  wire           rp_cpl_ready;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire  [15:0]   scan_out;

  // Every valid low and every ready high, so that nothing but the reset decides the controls
  invalidation_agent dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .iommu_cmd_valid   (1'b0),
    .iommu_cmd_ready   (iommu_cmd_ready),
    .iommu_cmd_data    (128'b0),
    .iommu_snoop_valid (1'b0),
    .iommu_snoop_ready (iommu_snoop_ready),
    .iommu_snoop_data  (32'b0),
    .iommu_cpl_valid   (iommu_cpl_valid),
    .iommu_cpl_ready   (1'b1),
    .iommu_cpl_data    (iommu_cpl_data),
    .rp_desc_valid     (rp_desc_valid),
    .rp_desc_ready     (1'b1),
    .rp_desc_data      (rp_desc_data),
    .rp_cpl_valid      (1'b0),
    .rp_cpl_ready      (rp_cpl_ready),
    .rp_cpl_data       (64'b0),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'b0),
    .scan_out          (scan_out)
  );

  // Clocks, cfg_clk offset so that the edges of the two never line up
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(cfg_period / 2) cfg_clk = ~cfg_clk;
  end

  // Controls, and data while its valid is high, at every falling edge of either clock
  bit checking = 1'b0;
  int unknown_count = 0;
  int errors = 0;

  task automatic check_outputs(string clock_name);
    logic [5:0] controls;
    controls = {iommu_cmd_ready, iommu_snoop_ready, iommu_cpl_valid, rp_desc_valid, rp_cpl_ready, reg_ack};
    if ($isunknown(controls) || (iommu_cpl_valid === 1'b1 && $isunknown(iommu_cpl_data)) ||
        (rp_desc_valid === 1'b1 && $isunknown(rp_desc_data)) || (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
      if (unknown_count < 5) begin
        $display("%t %s: unknown control output: cmd_ready %b snoop_ready %b cpl_valid %b desc_valid %b rp_cpl_ready %b reg_ack %b",
                 $realtime, clock_name, controls[5], controls[4], controls[3], controls[2], controls[1], controls[0]);
      end
      unknown_count++;
    end
  endtask

  always @(negedge clk) if (checking) check_outputs("clk");
  always @(negedge cfg_clk) if (checking) check_outputs("cfg_clk");

  // Four-phase register access
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("no reg_ack for address %h", address);
      errors++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  initial begin
    logic [31:0] read_data;

    // Both resets from time zero, for four cfg_clk periods, released on falling edges
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // Idle past the directory sweep, then one read, one write and its read back
    repeat (IDLE_CYCLES) @(negedge clk);
    access(1'b0, 10'h000, 32'h0, read_data);
    if (read_data !== 32'h4941_0100) begin
      $display("AGENT_ID reads %h", read_data);
      errors++;
    end
    access(1'b1, 10'h002, 32'h0000_1234, read_data);
    access(1'b0, 10'h002, 32'h0, read_data);
    if (read_data !== 32'h0000_1234) begin
      $display("TIMEOUT reads %h after a write of 00001234", read_data);
      errors++;
    end
    repeat (20) @(negedge clk);

    if (unknown_count != 0 || errors != 0) begin
      $error("FOURSTATE FAIL: %0d unknown samples, %0d other errors", unknown_count, errors);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
