// Scan flush of the stitched netlist: a pseudo-random stream through every chain
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 256;

  logic          clk = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  // Functional outputs, left open
  wire           iommu_cmd_ready;
  wire           iommu_snoop_ready;
  wire           iommu_cpl_valid;
  wire  [31:0]   iommu_cpl_data;
  wire           rp_desc_valid;
  wire  [127:0]  rp_desc_data;
  wire           rp_cpl_ready;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  // Shift mode: test_mode and scan_en high, cfg_clk held low, resets released
  invalidation_agent dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .cfg_clk           (1'b0),
    .cfg_rst_n         (1'b1),
    .iommu_cmd_valid   (1'b0),
    .iommu_cmd_ready   (iommu_cmd_ready),
    .iommu_cmd_data    (128'b0),
    .iommu_snoop_valid (1'b0),
    .iommu_snoop_ready (iommu_snoop_ready),
    .iommu_snoop_data  (32'b0),
    .iommu_cpl_valid   (iommu_cpl_valid),
    .iommu_cpl_ready   (1'b0),
    .iommu_cpl_data    (iommu_cpl_data),
    .rp_desc_valid     (rp_desc_valid),
    .rp_desc_ready     (1'b0),
    .rp_desc_data      (rp_desc_data),
    .rp_cpl_valid      (1'b0),
    .rp_cpl_ready      (rp_cpl_ready),
    .rp_cpl_data       (64'b0),
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          (10'b0),
    .reg_wdata         (32'b0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int          lengths [CHAINS];
  bit          inverted [CHAINS];
  bit          sent [CHAINS][$];
  int unsigned state [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];

  // xorshift32, one stream per chain so that chains swapped between ports show
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    string chains_file;
    real period_ns;
    int file;
    int longest;
    int errors;

    // Chain lengths and inversions from the scan description
    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "SCAN FLUSH FAIL: no +chains=FILE");
    if (!$value$plusargs("period_ns=%f", period_ns)) $fatal(1, "SCAN FLUSH FAIL: no +period_ns=T");
    file = $fopen(chains_file, "r");
    if (file == 0) $fatal(1, "SCAN FLUSH FAIL: cannot read %s", chains_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flip;
      if ($fscanf(file, "%d %d", lengths[chain], flip) != 2 || lengths[chain] < 1) begin
        $fatal(1, "SCAN FLUSH FAIL: line %0d of %s unreadable", chain + 1, chains_file);
      end
      inverted[chain] = flip[0];
      if (lengths[chain] > longest) longest = lengths[chain];
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end
    $fclose(file);

    // Shift
    // scan_in changes half a period before each rising edge. After edge n the last flop of a chain of
    // length L holds the bit sent at edge n - L + 1, and scan_out shows it through the chain's inversions.
    for (int edge_index = 0; edge_index < longest + CHECKED_BITS; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent_at;
        logic expected;
        sent_at = edge_index - lengths[chain] + 1;
        if (sent_at < 0) continue;
        expected = sent[chain][sent_at] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3) begin
            $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, %0s, %0d bits checked, %0d wrong", chain, lengths[chain],
               inverted[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < CHECKED_BITS) errors++;
    end
    if (errors != 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", errors, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
