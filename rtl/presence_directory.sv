// The PASID presence directory holds a bit for each function and bucket in four single-port banks.
// A lookup reads its word when accepted, tests the bit a cycle later, and a snoop that found its
// bit clear writes the word back in the cycle after that. A lookup whose word has that write
// pending takes the pending word. Clears and the reset sweep write whole words, and only while no
// lookup is in flight. A command whose own-cycle snoop was on its function and bucket finds its bit
// set, also when a clear fell between the two lookups.
module presence_directory
  import ia_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  output logic             sweep_busy,
  input  logic             lookup_valid,
  output logic             lookup_ready,
  input  logic [1:0]       lookup_kind,
  input  logic [5:0]       lookup_function,
  input  logic [9:0]       lookup_bucket,
  input  logic [7:0]       lookup_tag,
  input  logic             lookup_global,
  input  logic             lookup_snooped,
  input  logic             clear_valid,
  output logic             clear_ready,
  input  logic [5:0]       clear_function,
  output logic             verdict_valid,
  input  logic             verdict_ready,
  output logic [1:0]       verdict_kind,
  output logic [7:0]       verdict_tag,
  output logic [5:0]       verdict_function,
  output logic [3:0]       ram_ce,
  output logic [3:0]       ram_we,
  output logic [3:0][7:0]  ram_addr,
  output logic [3:0][63:0] ram_wdata,
  input  logic [3:0][63:0] ram_rdata,
  output logic             idle
);

  localparam logic [1:0] KIND_SNOOP = 2'd0;
  localparam logic [1:0] KIND_REJECT = 2'd2;
  localparam logic [1:0] VERDICT_QUEUE = 2'd0;
  localparam logic [1:0] VERDICT_FILTERED = 2'd1;
  localparam logic [1:0] VERDICT_ERROR = 2'd2;
  localparam int VERDICT_DEPTH = 4;

  // reset sweep
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_busy <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hff) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // compare and write stage registers
  logic       compare_valid;
  logic [1:0] compare_kind;
  logic [5:0] compare_function;
  logic [9:0] compare_bucket;
  logic [7:0] compare_tag;
  logic       compare_global;
  logic       compare_snooped;
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [7:0]  write_word;
  logic [63:0] write_data;

  // clear sequence
  logic       clear_active;
  logic [1:0] clear_step;
  logic       clear_start;

  assign clear_start = clear_valid & ~clear_active & ~compare_valid & ~write_valid & ~sweep_busy;
  assign clear_ready = clear_active & (clear_step == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b0;
      clear_step <= 2'd0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_step <= 2'd0;
    end else if (clear_active) begin
      clear_step <= clear_step + 2'd1;
      if (clear_step == 2'd3) begin
        clear_active <= 1'b0;
      end
    end
  end

  // verdict queue
  logic [15:0] verdict_entry [VERDICT_DEPTH];
  logic [2:0]  verdict_count;
  logic        verdict_push;
  logic        verdict_pop;
  logic [15:0] verdict_new;

  // lookup acceptance
  // A lookup stalls on a write-back to its bank in this cycle, while a clear waits or runs, and
  // unless the verdict queue has room for it and for the lookup in the compare stage.
  logic [1:0] lookup_bank;
  logic [7:0] lookup_word;
  logic       lookup_reads;
  logic       bank_conflict;
  logic       verdict_room;
  logic       accept;

  assign lookup_bank = lookup_bucket[9:8];
  assign lookup_word = {lookup_function, lookup_bucket[7:6]};
  assign lookup_reads = lookup_kind != KIND_REJECT;
  assign bank_conflict = lookup_reads & write_valid & (write_bank == lookup_bank);
  assign verdict_room = ({1'b0, verdict_count} + {3'd0, compare_valid}) <= 4'(VERDICT_DEPTH - 1);
  assign lookup_ready = ~reset & ~sweep_busy & ~clear_valid & ~clear_active & ~bank_conflict & verdict_room;
  assign accept = lookup_valid & lookup_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      compare_kind <= lookup_kind;
      compare_function <= lookup_function;
      compare_bucket <= lookup_bucket;
      compare_tag <= lookup_tag;
      compare_global <= lookup_global;
      compare_snooped <= lookup_snooped;
    end
  end

  // bit test with the pending-write bypass
  logic [1:0]  compare_bank;
  logic [7:0]  compare_word;
  logic        bypass;
  logic [63:0] current_word;
  logic        present;
  logic        snoop_sets;

  assign compare_bank = compare_bucket[9:8];
  assign compare_word = {compare_function, compare_bucket[7:6]};
  assign bypass = write_valid & (write_bank == compare_bank) & (write_word == compare_word);
  assign current_word = bypass ? write_data : ram_rdata[compare_bank];
  assign present = current_word[compare_bucket[5:0]];
  assign snoop_sets = compare_valid & (compare_kind == KIND_SNOOP) & ~present;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= snoop_sets;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_sets) begin
      write_bank <= compare_bank;
      write_word <= compare_word;
      write_data <= current_word | (64'd1 << compare_bucket[5:0]);
    end
  end

  // verdict
  logic [1:0] verdict_new_kind;

  always_comb begin
    if (compare_kind == KIND_REJECT) begin
      verdict_new_kind = VERDICT_ERROR;
    end else if (~compare_global & ~present & ~compare_snooped) begin
      verdict_new_kind = VERDICT_FILTERED;
    end else begin
      verdict_new_kind = VERDICT_QUEUE;
    end
  end

  assign verdict_push = compare_valid & (compare_kind != KIND_SNOOP);
  assign verdict_new = {verdict_new_kind, compare_tag, compare_function};
  assign verdict_valid = verdict_count != 3'd0;
  assign verdict_pop = verdict_valid & verdict_ready;

  // The queue shifts towards entry 0 on a pop, so the verdict port is driven straight from flops and
  // the enqueue decode in the function queues starts at a register.
  assign {verdict_kind, verdict_tag, verdict_function} = verdict_entry[0];

  for (genvar slot = 0; slot < VERDICT_DEPTH; slot++) begin : g_verdict
    logic [15:0] shifted;
    logic        fill;

    if (slot == VERDICT_DEPTH - 1) begin : g_last
      assign shifted = verdict_entry[slot];
    end else begin : g_inner
      assign shifted = verdict_entry[slot + 1];
    end
    assign fill = verdict_push & ((verdict_count - {2'd0, verdict_pop}) == 3'(slot));

    always_ff @(posedge clk) begin
      if (fill) begin
        verdict_entry[slot] <= verdict_new;
      end else if (verdict_pop) begin
        verdict_entry[slot] <= shifted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_count <= 3'd0;
    end else begin
      verdict_count <= verdict_count + {2'd0, verdict_push} - {2'd0, verdict_pop};
    end
  end

  // macro drive
  logic sweep_write;
  logic block_write;

  assign sweep_write = sweep_busy & ~reset;
  assign block_write = sweep_write | clear_active;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid & (write_bank == 2'(bank));
    assign bank_read = accept & lookup_reads & (lookup_bank == 2'(bank));
    assign ram_ce[bank] = block_write | bank_write | bank_read;
    assign ram_we[bank] = block_write | bank_write;

    always_comb begin
      if (sweep_busy) begin
        ram_addr[bank] = sweep_address;
      end else if (clear_active) begin
        ram_addr[bank] = {clear_function, clear_step};
      end else if (bank_write) begin
        ram_addr[bank] = write_word;
      end else begin
        ram_addr[bank] = lookup_word;
      end
    end

    assign ram_wdata[bank] = sweep_busy ? {64{1'b1}} : (clear_active ? 64'd0 : write_data);
  end

  assign idle = ~sweep_busy & ~clear_active & ~compare_valid & ~write_valid & (verdict_count == 3'd0);

  // checks
  verdict_queue_never_overflows : assert property (@(posedge clk) disable iff (reset !== 1'b0) verdict_count <= 3'(VERDICT_DEPTH));
  no_lookup_during_block_write : assert property (@(posedge clk) disable iff (reset !== 1'b0) accept |-> ~block_write);

endmodule
