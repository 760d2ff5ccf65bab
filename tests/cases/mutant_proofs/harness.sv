// Top of the mutant proofs: the agent with every input free after a forced reset
module mutant_proof_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         iommu_cmd_valid,
  input  logic [127:0] iommu_cmd_data,
  input  logic         iommu_snoop_valid,
  input  logic [31:0]  iommu_snoop_data,
  input  logic         iommu_cpl_ready,
  input  logic         rp_desc_ready,
  input  logic         rp_cpl_valid,
  input  logic [63:0]  rp_cpl_data,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  // The core reset is held for the first four cycles from any start state. The checks are
  // bound here and judge only from age[2] on, so they start from the reset state.
  logic [2:0] age = 3'd0;
  logic       iommu_cmd_ready;

  always_ff @(posedge clk) begin
    if (!age[2]) begin
      age <= age + 3'd1;
    end
  end

  invalidation_agent dut (
    .clk               (clk),
    .rst_n             (rst_n & age[2]),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .iommu_cmd_valid   (iommu_cmd_valid),
    .iommu_cmd_ready   (iommu_cmd_ready),
    .iommu_cmd_data    (iommu_cmd_data),
    .iommu_snoop_valid (iommu_snoop_valid),
    .iommu_snoop_ready (),
    .iommu_snoop_data  (iommu_snoop_data),
    .iommu_cpl_valid   (),
    .iommu_cpl_ready   (iommu_cpl_ready),
    .iommu_cpl_data    (),
    .rp_desc_valid     (),
    .rp_desc_ready     (rp_desc_ready),
    .rp_desc_data      (),
    .rp_cpl_valid      (rp_cpl_valid),
    .rp_cpl_ready      (),
    .rp_cpl_data       (rp_cpl_data),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (),
    .reg_rdata         (),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          ()
  );

endmodule
