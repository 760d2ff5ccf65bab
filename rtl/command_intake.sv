// The command intake registers both IOMMU input ports at once and checks each command for rejection
// in the next cycle. A command that passes is taken two cycles after its port transfer, and its
// directory lookup is queued behind any snoop of the same cycle, marked when that snoop is on the
// command's function and bucket. No command is taken at the port in phase 1, so no take falls in
// phase 3.
module command_intake
  import ia_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   phase,
  input  logic         bist_active,
  input  logic         sweep_busy,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic         snoop_valid,
  output logic         snoop_ready,
  input  logic [31:0]  snoop_data,
  input  logic [63:0]  func_enable,
  input  logic [255:0] tag_busy,
  output logic         take_valid,
  output logic [7:0]   take_tag,
  output logic [5:0]   take_function,
  output logic [127:0] take_word,
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [1:0]   lookup_kind,
  output logic [5:0]   lookup_function,
  output logic [9:0]   lookup_bucket,
  output logic [7:0]   lookup_tag,
  output logic         lookup_global,
  output logic         lookup_snooped,
  output logic         idle
);

  localparam logic [1:0] KIND_SNOOP = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_REJECT = 2'd2;
  localparam int QUEUE_DEPTH = 8;
  localparam int ENTRY_BITS = 28;

  // port registers
  logic         command_ready_reg;
  logic         snoop_ready_reg;
  logic         command_held;
  logic         snoop_held;
  logic [127:0] command_word;
  logic [31:0]  snoop_word;
  logic         command_offered;
  logic         snoop_offered;

  assign snoop_ready = snoop_ready_reg & ~bist_active & ~reset;
  assign cmd_ready = command_ready_reg & ~bist_active & ~reset & ~(snoop_valid & ~snoop_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_held <= 1'b0;
      snoop_held <= 1'b0;
      command_offered <= 1'b0;
      snoop_offered <= 1'b0;
    end else begin
      command_held <= cmd_valid & cmd_ready;
      snoop_held <= snoop_valid & snoop_ready;
      command_offered <= cmd_valid;
      snoop_offered <= snoop_valid;
    end
  end

  // The data registers load in every cycle and are used only in the cycle after a transfer, which
  // the held flags mark.
  always_ff @(posedge clk) begin
    command_word <= cmd_data;
    snoop_word <= snoop_data;
  end

  // command fields
  logic [7:0]  check_tag;
  logic [5:0]  check_function;
  logic [19:0] check_pasid;
  logic        check_pasid_valid;
  logic        check_global;
  logic [51:0] check_page;
  logic [31:0] check_count;
  logic [9:0]  check_bucket;

  assign check_tag = command_word[CMD_TAG_LSB +: 8];
  assign check_function = command_word[CMD_FUNCTION_LSB +: 6];
  assign check_pasid = command_word[CMD_PASID_LSB +: 20];
  assign check_pasid_valid = command_word[CMD_PASID_VALID_BIT];
  assign check_global = command_word[CMD_GLOBAL_BIT];
  assign check_page = command_word[CMD_PAGE_LSB +: 52];
  assign check_count = command_word[CMD_COUNT_LSB +: 32];
  assign check_bucket = check_pasid_valid ? (check_pasid[9:0] ^ check_pasid[19:10]) : 10'd0;

  // rejection checks
  logic [52:0] range_end;
  logic        past_last_page;
  logic        tag_in_use;
  logic        reject;

  assign range_end = {1'b0, check_page} + {21'd0, check_count};
  assign past_last_page = range_end[52] & (|range_end[51:0]);

  // The command taken in the previous cycle is not in tag_busy yet, so its tag is compared here.
  assign tag_in_use = tag_busy[check_tag] | (take_valid & (take_tag == check_tag));
  assign reject = tag_in_use | ~func_enable[check_function] | (check_count == 32'd0) | past_last_page;

  // take
  always_ff @(posedge clk) begin
    if (reset) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= command_held & ~reject;
    end
  end

  always_ff @(posedge clk) begin
    take_tag <= check_tag;
    take_function <= check_function;
    take_word <= command_word;
  end

  // snoop fields
  logic [5:0]  snoop_function;
  logic [19:0] snoop_pasid;
  logic        snoop_pasid_valid;
  logic [9:0]  snoop_bucket;

  assign snoop_function = snoop_word[SNOOP_FUNCTION_LSB +: 6];
  assign snoop_pasid = snoop_word[SNOOP_PASID_LSB +: 20];
  assign snoop_pasid_valid = snoop_word[SNOOP_PASID_VALID_BIT];
  assign snoop_bucket = snoop_pasid_valid ? (snoop_pasid[9:0] ^ snoop_pasid[19:10]) : 10'd0;

  // lookup queue entries: snooped, kind, function, bucket, tag, global
  // A command entry is snooped when the snoop of its port cycle, queued right ahead of it, is on its
  // function and bucket. That snoop sets the command's presence bit before the command is looked up,
  // whatever falls between the two lookups, so the directory takes the bit as set.
  logic                  same_cycle_snoop;
  logic [ENTRY_BITS-1:0] snoop_entry;
  logic [ENTRY_BITS-1:0] command_entry;

  assign same_cycle_snoop = snoop_held & (snoop_function == check_function) & (snoop_bucket == check_bucket);
  assign snoop_entry = {1'b0, KIND_SNOOP, snoop_function, snoop_bucket, 8'd0, 1'b0};
  assign command_entry = {same_cycle_snoop, reject ? KIND_REJECT : KIND_COMMAND, check_function, check_bucket,
                          check_tag, check_global};

  logic [ENTRY_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queue_count;
  logic [2:0] command_slot;
  logic       pop;
  logic [1:0] pushes;

  assign command_slot = snoop_held ? write_pointer + 3'd1 : write_pointer;
  assign pushes = {1'b0, snoop_held} + {1'b0, command_held};
  assign lookup_valid = queue_count != 4'd0;
  assign pop = lookup_valid & lookup_ready;

  always_ff @(posedge clk) begin
    if (snoop_held) begin
      queue_entry[write_pointer] <= snoop_entry;
    end
    if (command_held) begin
      queue_entry[command_slot] <= command_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, pushes};
      read_pointer <= read_pointer + {2'd0, pop};
      queue_count <= queue_count + {2'd0, pushes} - {3'd0, pop};
    end
  end

  assign {lookup_snooped, lookup_kind, lookup_function, lookup_bucket, lookup_tag, lookup_global} = queue_entry[read_pointer];

  // port readiness
  // Room is counted without pops: entries queued, both port registers, a transfer in this cycle and
  // one in the next, so whatever the ports accept always finds a slot.
  logic [3:0] committed;
  logic       room;

  assign committed = queue_count + {3'd0, command_held} + {3'd0, snoop_held} + {3'd0, command_ready_reg} + {3'd0, snoop_ready_reg};
  assign room = committed <= 4'(QUEUE_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_ready_reg <= 1'b0;
      snoop_ready_reg <= 1'b0;
    end else begin
      command_ready_reg <= ~sweep_busy & ~bist_active & room & (phase != 2'd0);
      snoop_ready_reg <= ~sweep_busy & ~bist_active & room;
    end
  end

  assign idle = ~command_held & ~snoop_held & ~take_valid & ~command_offered & ~snoop_offered & (queue_count == 4'd0);

  // checks
  take_not_in_phase_3 : assert property (@(posedge clk) disable iff (reset !== 1'b0) take_valid |-> phase != 2'd3);
  queue_never_overflows : assert property (@(posedge clk) disable iff (reset !== 1'b0) queue_count <= 4'(QUEUE_DEPTH));

endmodule
