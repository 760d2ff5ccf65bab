// Device-TLB invalidation agent, top level
module invalidation_agent #(
  parameter int MATCH_LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         iommu_cmd_valid,
  output logic         iommu_cmd_ready,
  input  logic [127:0] iommu_cmd_data,
  input  logic         iommu_snoop_valid,
  output logic         iommu_snoop_ready,
  input  logic [31:0]  iommu_snoop_data,
  output logic         iommu_cpl_valid,
  input  logic         iommu_cpl_ready,
  output logic [31:0]  iommu_cpl_data,

  output logic         rp_desc_valid,
  input  logic         rp_desc_ready,
  output logic [127:0] rp_desc_data,
  input  logic         rp_cpl_valid,
  output logic         rp_cpl_ready,
  input  logic [63:0]  rp_cpl_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement, so the ports stand here unused.
  assign scan_out = 16'h0000;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_inputs_unused;
  assign scan_inputs_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // clocks and resets
  logic core_reset;
  logic core_hard_reset;
  logic cfg_reset;
  logic cfg_clk_muxed;
  logic soft_reset;

  clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (cfg_clk_muxed)
  );

  reset_control u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .soft_reset  (soft_reset),
    .reset       (core_reset),
    .hard_reset  (core_hard_reset)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_control u_cfg_reset (
    .clk         (cfg_clk_muxed),
    .rst_n       (cfg_rst_n),
    .test_mode   (test_mode),
    .soft_reset  (1'b0),
    .reset       (cfg_reset),
    .hard_reset  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [1:0] phase;

  frame_counter u_frame_counter (
    .clk   (clk),
    .reset (core_reset),
    .phase (phase)
  );

  // register file outputs
  logic [63:0]   func_enable;
  logic [1023:0] func_rid;
  logic [23:0]   timeout_ticks;
  logic          dir_clear_valid;
  logic          dir_clear_ready;
  logic [5:0]    dir_clear_function;
  logic          enable_req_valid;
  logic          enable_req_ready;
  logic [5:0]    enable_req_function;
  logic          enable_done;
  logic [5:0]    enable_done_function;
  logic          bist_start;
  logic          bist_busy;
  logic          bist_done;
  logic [13:0]   bist_fail;
  logic          agent_idle;
  logic          port_offered;
  logic [63:0]   disable_settling;
  logic          sweep_busy;
  logic          drop_completion;
  logic [5:0]    drop_bits;

  // register port crossing
  logic          access_valid;
  logic          access_write;
  logic [9:0]    access_addr;
  logic [31:0]   access_wdata;
  logic          access_done;
  logic [31:0]   access_rdata;

  register_port u_register_port (
    .cfg_clk      (cfg_clk_muxed),
    .cfg_reset    (cfg_reset),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .core_reset   (core_hard_reset),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  register_file u_register_file (
    .clk                  (clk),
    .reset                (core_hard_reset),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .func_enable          (func_enable),
    .func_rid             (func_rid),
    .timeout_ticks        (timeout_ticks),
    .dir_clear_valid      (dir_clear_valid),
    .dir_clear_ready      (dir_clear_ready),
    .dir_clear_function   (dir_clear_function),
    .enable_req_valid     (enable_req_valid),
    .enable_req_ready     (enable_req_ready),
    .enable_req_function  (enable_req_function),
    .enable_done          (enable_done),
    .enable_done_function (enable_done_function),
    .soft_reset           (soft_reset),
    .agent_idle           (agent_idle),
    .port_offered         (port_offered),
    .disable_settling     (disable_settling),
    .sweep_busy           (sweep_busy),
    .drop_completion      (drop_completion),
    .drop_bits            (drop_bits),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  // BIST controller and the bus to the collars
  logic          bist_active;
  // The active register keeps every functional chip enable off while BIST runs, so only the group
  // under test draws current, and holds the mbist mode's case analysis.
  logic          bist_running;
  logic [13:0]   bist_select;
  logic          bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic          bist_pattern;
  logic          bist_check;
  logic          bist_clear;

  bist_controller u_bist_controller (
    .clk          (clk),
    .reset        (core_hard_reset),
    .start        (bist_start),
    .busy         (bist_busy),
    .done         (bist_done),
    .reinit       (soft_reset),
    .active       (bist_running),
    .ports_closed (bist_active),
    .select       (bist_select),
    .ram_ce       (bist_ce),
    .ram_we       (bist_we),
    .ram_addr     (bist_addr),
    .ram_pattern  (bist_pattern),
    .ram_check    (bist_check),
    .ram_clear    (bist_clear)
  );

  // chip enables of the 14 macros, for the grid budget's check
  logic [13:0]      macro_active;

  // directory macros
  logic [3:0]       dir_ce;
  logic [3:0]       dir_we;
  logic [3:0][7:0]  dir_addr;
  logic [3:0][63:0] dir_wdata;
  logic [3:0][63:0] dir_rdata;

  // ITag table macros
  logic [3:0]        itag_ce;
  logic [3:0]        itag_we;
  logic [3:0][5:0]   itag_addr;
  logic [3:0][255:0] itag_wdata;
  logic [3:0][255:0] itag_rdata;

  // range cursor macros
  logic [3:0]       cursor_ce;
  logic [3:0]       cursor_we;
  logic [3:0][5:0]  cursor_addr;
  logic [3:0][27:0] cursor_wdata;
  logic [3:0][27:0] cursor_rdata;

  // command state and payload macros
  logic         state_ce;
  logic         state_we;
  logic [7:0]   state_addr;
  logic [31:0]  state_wdata;
  logic [31:0]  state_rdata;
  logic         payload_ce;
  logic         payload_we;
  logic [7:0]   payload_addr;
  logic [127:0] payload_wdata;
  logic [127:0] payload_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_dir_ram
    sram_directory u_ram (
      .clk          (clk),
      .reset        (core_hard_reset),
      .ce           (dir_ce[bank] & ~bist_running),
      .we           (dir_we[bank]),
      .addr         (dir_addr[bank]),
      .wdata        (dir_wdata[bank]),
      .rdata        (dir_rdata[bank]),
      .bist_select  (bist_select[ia_pkg::MACRO_DIRECTORY + bank]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .fail         (bist_fail[ia_pkg::MACRO_DIRECTORY + bank]),
      .active       (macro_active[ia_pkg::MACRO_DIRECTORY + bank])
    );
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_itag_ram
    sram_itag u_ram (
      .clk          (clk),
      .reset        (core_hard_reset),
      .ce           (itag_ce[macro] & ~bist_running),
      .we           (itag_we[macro]),
      .addr         (itag_addr[macro]),
      .wdata        (itag_wdata[macro]),
      .rdata        (itag_rdata[macro]),
      .bist_select  (bist_select[ia_pkg::MACRO_ITAG + macro]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr[5:0]),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .fail         (bist_fail[ia_pkg::MACRO_ITAG + macro]),
      .active       (macro_active[ia_pkg::MACRO_ITAG + macro])
    );
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_cursor_ram
    sram_cursor u_ram (
      .clk          (clk),
      .reset        (core_hard_reset),
      .ce           (cursor_ce[macro] & ~bist_running),
      .we           (cursor_we[macro]),
      .addr         (cursor_addr[macro]),
      .wdata        (cursor_wdata[macro]),
      .rdata        (cursor_rdata[macro]),
      .bist_select  (bist_select[ia_pkg::MACRO_CURSOR + macro]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr[5:0]),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .fail         (bist_fail[ia_pkg::MACRO_CURSOR + macro]),
      .active       (macro_active[ia_pkg::MACRO_CURSOR + macro])
    );
  end

  sram_command_state u_state_ram (
    .clk          (clk),
    .reset        (core_hard_reset),
    .ce           (state_ce & ~bist_running),
    .we           (state_we),
    .addr         (state_addr),
    .wdata        (state_wdata),
    .rdata        (state_rdata),
    .bist_select  (bist_select[ia_pkg::MACRO_COMMAND_STATE]),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .fail         (bist_fail[ia_pkg::MACRO_COMMAND_STATE]),
    .active       (macro_active[ia_pkg::MACRO_COMMAND_STATE])
  );

  sram_payload u_payload_ram (
    .clk          (clk),
    .reset        (core_hard_reset),
    .ce           (payload_ce & ~bist_running),
    .we           (payload_we),
    .addr         (payload_addr),
    .wdata        (payload_wdata),
    .rdata        (payload_rdata),
    .bist_select  (bist_select[ia_pkg::MACRO_PAYLOAD]),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .fail         (bist_fail[ia_pkg::MACRO_PAYLOAD]),
    .active       (macro_active[ia_pkg::MACRO_PAYLOAD])
  );

  // ---------------------------------------------------------------------
  // intake and directory

  // accepted command, one cycle after the port register
  logic         take_valid;
  logic [7:0]   take_tag;
  logic [5:0]   take_function;
  logic [127:0] take_word;

  // lookup from intake into the directory pipeline
  logic         lookup_valid;
  logic         lookup_ready;
  logic [1:0]   lookup_kind;
  logic [5:0]   lookup_function;
  logic [9:0]   lookup_bucket;
  logic [7:0]   lookup_tag;
  logic         lookup_global;
  logic         lookup_snooped;

  // verdict on each command
  logic         verdict_valid;
  logic         verdict_ready;
  logic [1:0]   verdict_kind;
  logic [7:0]   verdict_tag;
  logic [5:0]   verdict_function;

  logic [255:0] tag_busy;
  logic         intake_idle;
  logic         directory_idle;

  command_intake u_command_intake (
    .clk                (clk),
    .reset              (core_reset),
    .phase              (phase),
    .bist_active        (bist_active),
    .sweep_busy         (sweep_busy),
    .cmd_valid          (iommu_cmd_valid),
    .cmd_ready          (iommu_cmd_ready),
    .cmd_data           (iommu_cmd_data),
    .snoop_valid        (iommu_snoop_valid),
    .snoop_ready        (iommu_snoop_ready),
    .snoop_data         (iommu_snoop_data),
    .func_enable        (func_enable),
    .tag_busy           (tag_busy),
    .take_valid         (take_valid),
    .take_tag           (take_tag),
    .take_function      (take_function),
    .take_word          (take_word),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_kind        (lookup_kind),
    .lookup_function    (lookup_function),
    .lookup_bucket      (lookup_bucket),
    .lookup_tag         (lookup_tag),
    .lookup_global      (lookup_global),
    .lookup_snooped     (lookup_snooped),
    .idle               (intake_idle)
  );

  presence_directory u_presence_directory (
    .clk                (clk),
    .reset              (core_reset),
    .sweep_busy         (sweep_busy),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_kind        (lookup_kind),
    .lookup_function    (lookup_function),
    .lookup_bucket      (lookup_bucket),
    .lookup_tag         (lookup_tag),
    .lookup_global      (lookup_global),
    .lookup_snooped     (lookup_snooped),
    .clear_valid        (dir_clear_valid),
    .clear_ready        (dir_clear_ready),
    .clear_function     (dir_clear_function),
    .verdict_valid      (verdict_valid),
    .verdict_ready      (verdict_ready),
    .verdict_kind       (verdict_kind),
    .verdict_tag        (verdict_tag),
    .verdict_function   (verdict_function),
    .ram_ce             (dir_ce),
    .ram_we             (dir_we),
    .ram_addr           (dir_addr),
    .ram_wdata          (dir_wdata),
    .ram_rdata          (dir_rdata),
    .idle               (directory_idle)
  );

  // ---------------------------------------------------------------------
  // range splitter and function queues

  logic         enqueue_valid;
  logic [7:0]   enqueue_tag;
  logic [5:0]   enqueue_function;

  logic [63:0]  queue_nonempty;
  logic [511:0] queue_head_tag;
  logic         pop_valid;
  logic [5:0]   pop_function;

  // pick: one piece, or a timed-out head popped without a piece
  logic         pick_valid;
  logic [5:0]   pick_function;
  logic [7:0]   pick_tag;
  logic         pick_piece;
  logic         pick_last;

  // reserved ITag for the pick, one cycle later
  logic [4:0]   reserve_itag;

  // record from the splitter to the allocator queue
  logic         record_valid;
  logic         record_ready;
  logic         record_piece;
  logic         record_last;
  logic [5:0]   record_function;
  logic [7:0]   record_tag;
  logic [4:0]   record_itag;
  logic [51:0]  record_page;
  logic [4:0]   record_size;
  logic [19:0]  record_pasid;
  logic         record_pasid_valid;
  logic         record_global;

  logic [63:0]  itag_available;
  logic [255:0] timed_out;
  logic         splitter_idle;

  assign enqueue_valid = verdict_valid & verdict_ready & (verdict_kind == 2'd0);
  assign enqueue_tag = verdict_tag;
  assign enqueue_function = verdict_function;

  function_queues u_function_queues (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .enqueue_valid    (enqueue_valid),
    .enqueue_tag      (enqueue_tag),
    .enqueue_function (enqueue_function),
    .pop_valid        (pop_valid),
    .pop_function     (pop_function),
    .pop_tag          (pick_tag),
    .nonempty         (queue_nonempty),
    .head_tag         (queue_head_tag)
  );

  range_splitter u_range_splitter (
    .clk                (clk),
    .reset              (core_reset),
    .phase              (phase),
    .bist_active        (bist_active),
    .take_valid         (take_valid),
    .take_tag           (take_tag),
    .take_word          (take_word),
    .func_enable        (func_enable),
    .itag_available     (itag_available),
    .timed_out          (timed_out),
    .queue_nonempty     (queue_nonempty),
    .queue_head_tag     (queue_head_tag),
    .pop_valid          (pop_valid),
    .pop_function       (pop_function),
    .pick_valid         (pick_valid),
    .pick_function      (pick_function),
    .pick_tag           (pick_tag),
    .pick_piece         (pick_piece),
    .pick_last          (pick_last),
    .reserve_itag       (reserve_itag),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_piece       (record_piece),
    .record_last        (record_last),
    .record_function    (record_function),
    .record_tag         (record_tag),
    .record_itag        (record_itag),
    .record_page        (record_page),
    .record_size        (record_size),
    .record_pasid       (record_pasid),
    .record_pasid_valid (record_pasid_valid),
    .record_global      (record_global),
    .cursor_ce          (cursor_ce),
    .cursor_we          (cursor_we),
    .cursor_addr        (cursor_addr),
    .cursor_wdata       (cursor_wdata),
    .cursor_rdata       (cursor_rdata),
    .payload_ce         (payload_ce),
    .payload_we         (payload_we),
    .payload_addr       (payload_addr),
    .payload_wdata      (payload_wdata),
    .payload_rdata      (payload_rdata),
    .idle               (splitter_idle)
  );

  // ---------------------------------------------------------------------
  // ITag allocation, message build and completion matcher

  // marks from the timeout scan
  logic         mark_valid;
  logic         mark_ready;
  logic [7:0]   mark_tag;
  logic [5:0]   mark_function;

  // row operations from the allocator into the row pipeline
  logic         row_op_valid;
  logic         row_op_ready;
  logic [1:0]   row_op_kind;
  logic [5:0]   row_op_function;
  logic [4:0]   row_op_itag;
  logic [7:0]   row_op_tag;
  logic         row_op_written;

  // ITags released by the row pipeline
  logic         release_valid;
  logic [5:0]   release_function;
  logic [31:0]  release_mask;

  // piece handed to the message builder once its entry is written
  logic         message_valid;
  logic         message_ready;
  logic [5:0]   message_function;
  logic [4:0]   message_itag;
  logic [51:0]  message_page;
  logic [4:0]   message_size;
  logic [19:0]  message_pasid;
  logic         message_pasid_valid;
  logic         message_global;

  // retirement FIFO output
  logic         retire_valid;
  logic         retire_ready;
  logic [7:0]   retire_tag;
  logic         retire_marker;

  // pieces held in the message builder
  logic [1:0]   builder_held_valid;
  logic [11:0]  builder_held_function;

  logic         allocator_idle;
  logic         builder_idle;
  logic         matcher_idle;

  itag_allocator u_itag_allocator (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .pick_valid          (pick_valid),
    .pick_function       (pick_function),
    .pick_piece          (pick_piece),
    .reserve_itag        (reserve_itag),
    .itag_available      (itag_available),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_piece        (record_piece),
    .record_last         (record_last),
    .record_function     (record_function),
    .record_tag          (record_tag),
    .record_itag         (record_itag),
    .record_page         (record_page),
    .record_size         (record_size),
    .record_pasid        (record_pasid),
    .record_pasid_valid  (record_pasid_valid),
    .record_global       (record_global),
    .take_valid          (take_valid),
    .take_tag            (take_tag),
    .timed_out           (timed_out),
    .mark_valid          (mark_valid),
    .mark_ready          (mark_ready),
    .mark_tag            (mark_tag),
    .mark_function       (mark_function),
    .enable_req_valid    (enable_req_valid),
    .enable_req_ready    (enable_req_ready),
    .enable_req_function (enable_req_function),
    .func_enable         (func_enable),
    .builder_held_valid    (builder_held_valid),
    .builder_held_function (builder_held_function),
    .row_op_valid        (row_op_valid),
    .row_op_ready        (row_op_ready),
    .row_op_kind         (row_op_kind),
    .row_op_function     (row_op_function),
    .row_op_itag         (row_op_itag),
    .row_op_tag          (row_op_tag),
    .row_op_written      (row_op_written),
    .release_valid       (release_valid),
    .release_function    (release_function),
    .release_mask        (release_mask),
    .message_valid       (message_valid),
    .message_ready       (message_ready),
    .message_function    (message_function),
    .message_itag        (message_itag),
    .message_page        (message_page),
    .message_size        (message_size),
    .message_pasid       (message_pasid),
    .message_pasid_valid (message_pasid_valid),
    .message_global      (message_global),
    .idle                (allocator_idle)
  );

  message_builder u_message_builder (
    .clk                 (clk),
    .reset               (core_reset),
    .bist_active         (bist_active),
    .func_rid            (func_rid),
    .message_valid       (message_valid),
    .message_ready       (message_ready),
    .message_function    (message_function),
    .message_itag        (message_itag),
    .message_page        (message_page),
    .message_size        (message_size),
    .message_pasid       (message_pasid),
    .message_pasid_valid (message_pasid_valid),
    .message_global      (message_global),
    .desc_valid          (rp_desc_valid),
    .desc_ready          (rp_desc_ready),
    .desc_data           (rp_desc_data),
    .held_valid          (builder_held_valid),
    .held_function       (builder_held_function),
    .idle                (builder_idle)
  );

  completion_matcher #(
    .MATCH_LANES (MATCH_LANES)
  ) u_completion_matcher (
    .clk                  (clk),
    .reset                (core_reset),
    .phase                (phase),
    .bist_active          (bist_active),
    .sweep_busy           (sweep_busy),
    .cpl_valid            (rp_cpl_valid),
    .cpl_ready            (rp_cpl_ready),
    .cpl_data             (rp_cpl_data),
    .func_enable          (func_enable),
    .func_rid             (func_rid),
    .row_op_valid         (row_op_valid),
    .row_op_ready         (row_op_ready),
    .row_op_kind          (row_op_kind),
    .row_op_function      (row_op_function),
    .row_op_itag          (row_op_itag),
    .row_op_tag           (row_op_tag),
    .row_op_written       (row_op_written),
    .release_valid        (release_valid),
    .release_function     (release_function),
    .release_mask         (release_mask),
    .enable_done          (enable_done),
    .enable_done_function (enable_done_function),
    .retire_valid         (retire_valid),
    .retire_ready         (retire_ready),
    .retire_tag           (retire_tag),
    .retire_marker        (retire_marker),
    .drop_completion      (drop_completion),
    .drop_bits            (drop_bits),
    .ram_ce               (itag_ce),
    .ram_we               (itag_we),
    .ram_addr             (itag_addr),
    .ram_wdata            (itag_wdata),
    .ram_rdata            (itag_rdata),
    .idle                 (matcher_idle)
  );

  // ---------------------------------------------------------------------
  // retirement and timeout

  logic retirement_idle;
  logic [255:0] tag_live;

  command_retirement u_command_retirement (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .take_valid       (take_valid),
    .take_tag         (take_tag),
    .verdict_valid    (verdict_valid),
    .verdict_ready    (verdict_ready),
    .verdict_kind     (verdict_kind),
    .verdict_tag      (verdict_tag),
    .pick_valid       (pick_valid),
    .pick_tag         (pick_tag),
    .pick_piece       (pick_piece),
    .pick_last        (pick_last),
    .retire_valid     (retire_valid),
    .retire_ready     (retire_ready),
    .retire_tag       (retire_tag),
    .retire_marker    (retire_marker),
    .mark_set         (mark_valid & mark_ready),
    .mark_tag         (mark_tag),
    .cpl_valid        (iommu_cpl_valid),
    .cpl_ready        (iommu_cpl_ready),
    .cpl_data         (iommu_cpl_data),
    .tag_live         (tag_live),
    .tag_busy         (tag_busy),
    .timed_out        (timed_out),
    .idle             (retirement_idle)
  );

  timeout_scan u_timeout_scan (
    .clk             (clk),
    .reset           (core_reset),
    .phase           (phase),
    .bist_active     (bist_active),
    .timeout_ticks   (timeout_ticks),
    .func_enable     (func_enable),
    .disable_settling(disable_settling),
    .take_valid      (take_valid),
    .take_tag        (take_tag),
    .take_function   (take_function),
    .tag_live        (tag_live),
    .timed_out       (timed_out),
    .mark_valid      (mark_valid),
    .mark_ready      (mark_ready),
    .mark_tag        (mark_tag),
    .mark_function   (mark_function),
    .ram_ce          (state_ce),
    .ram_we          (state_we),
    .ram_addr        (state_addr),
    .ram_wdata       (state_wdata),
    .ram_rdata       (state_rdata)
  );

  assign port_offered = iommu_cmd_valid | iommu_snoop_valid | rp_cpl_valid;

  assign agent_idle = intake_idle & directory_idle & splitter_idle & allocator_idle & builder_idle & matcher_idle & retirement_idle;

  // The grid budget: at most four of the 14 macros have their chip enable high in any cycle of a BIST
  // run, from the cycle its start is decided to its end.
  macros_active_at_most_four : assert property (@(posedge clk) disable iff (core_hard_reset !== 1'b0)
    bist_active |-> $countones(macro_active) <= 4);

endmodule
