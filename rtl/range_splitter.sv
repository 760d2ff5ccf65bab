// The range splitter cuts the head command of each function queue into aligned power-of-two pieces.
// One round-robin pick is made a frame, in phase 0, among the functions that can take a piece or
// whose head command is timed out. The function's cursor is read in phase 1, the piece is cut in
// phase 3 and the cursor is written back in the next phase 0. A new head command is loaded from the
// payload macro in phase 3 and written to its cursor in phase 2, and its function is picked only
// after that write.
module range_splitter
  import ia_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       phase,
  input  logic             bist_active,
  input  logic             take_valid,
  input  logic [7:0]       take_tag,
  input  logic [127:0]     take_word,
  input  logic [63:0]      func_enable,
  input  logic [63:0]      itag_available,
  input  logic [255:0]     timed_out,
  input  logic [63:0]      queue_nonempty,
  input  logic [511:0]     queue_head_tag,
  output logic             pop_valid,
  output logic [5:0]       pop_function,
  output logic             pick_valid,
  output logic [5:0]       pick_function,
  output logic [7:0]       pick_tag,
  output logic             pick_piece,
  output logic             pick_last,
  input  logic [4:0]       reserve_itag,
  output logic             record_valid,
  input  logic             record_ready,
  output logic             record_piece,
  output logic             record_last,
  output logic [5:0]       record_function,
  output logic [7:0]       record_tag,
  output logic [4:0]       record_itag,
  output logic [51:0]      record_page,
  output logic [4:0]       record_size,
  output logic [19:0]      record_pasid,
  output logic             record_pasid_valid,
  output logic             record_global,
  output logic [3:0]       cursor_ce,
  output logic [3:0]       cursor_we,
  output logic [3:0][5:0]  cursor_addr,
  output logic [3:0][27:0] cursor_wdata,
  input  logic [3:0][27:0] cursor_rdata,
  output logic             payload_ce,
  output logic             payload_we,
  output logic [7:0]       payload_addr,
  output logic [127:0]     payload_wdata,
  input  logic [127:0]     payload_rdata,
  output logic             idle
);

  // A piece is the last of its command when the pages left are a power of two and the next page
  // is aligned to them. Only the low 32 bits of the page matter because at most 2^32-1 pages are left.
  function automatic logic final_piece(input logic [31:0] page_low, input logic [31:0] left);
    logic [31:0] below;
    below = left - 32'd1;
    final_piece = (left != 32'd0) & ((left & below) == 32'd0) & ((page_low & below) == 32'd0);
  endfunction

  // The piece is the lower of the page's alignment and the highest power of two in the pages left.
  // A page aligned to 2^31 or more counts as aligned to 2^31, which is never below the pages left.
  function automatic logic [4:0] piece_size_of(input logic [30:0] page_low, input logic [31:0] left);
    logic [4:0] alignment;
    logic [4:0] top;
    alignment = 5'd31;
    for (int position = 30; position >= 0; position--) begin
      if (page_low[position]) begin
        alignment = 5'(position);
      end
    end
    top = 5'd0;
    for (int position = 0; position < 32; position++) begin
      if (left[position]) begin
        top = 5'(position);
      end
    end
    piece_size_of = (alignment <= top) ? alignment : top;
  endfunction

  // per-function state
  logic [63:0] loaded;
  logic [63:0] last_next;
  logic [63:0] head_timed_out;

  // write stage
  // The pages left less one are kept beside the pages left, so the last flag of the written cursor
  // is a plain mask test. The pages left are never zero here.
  logic        write_back_valid;
  logic [5:0]  write_back_function;
  logic [51:0] write_back_page;
  logic [31:0] write_back_left;
  logic [31:0] write_back_below;
  logic [19:0] write_back_pasid;
  logic        write_back_pasid_valid;
  logic        write_back_global;
  logic        write_back_last;

  assign write_back_last = ((write_back_left & write_back_below) == 32'd0) & ((write_back_page[31:0] & write_back_below) == 32'd0);

  // head load stage
  logic        load_busy;
  logic [5:0]  load_function;
  logic [7:0]  load_tag;
  logic [51:0] load_page;
  logic [31:0] load_left;
  logic [19:0] load_pasid;
  logic        load_pasid_valid;
  logic        load_global;
  logic        load_last;
  logic [4:0]  load_size;
  logic        load_write;

  assign load_write = load_busy & (phase == 2'd2);

  // record to the allocator
  logic record_push;
  logic record_pop;

  // eligibility, registered in every cycle and used in phase 0
  // Loads are selected in phase 2 and pops fall in phase 1, so the vectors of phase 3 hold in
  // phase 0. The ITag availability is the one input taken in phase 0 itself, because the allocator
  // updates it from the reservation of the previous pick only then.
  logic [63:0] loading_function;
  logic [63:0] piece_ready;
  logic [63:0] pop_ready;

  assign loading_function = load_busy ? (64'd1 << load_function) : 64'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      piece_ready <= 64'd0;
      pop_ready <= 64'd0;
    end else begin
      piece_ready <= queue_nonempty & func_enable & loaded & ~head_timed_out;
      pop_ready <= queue_nonempty & head_timed_out & ~loading_function;
    end
  end

  // arbitration in phase 0
  // A pick needs the record register free by its record push three cycles later, so the record of
  // the previous pick must leave in this cycle at the latest.
  logic        arbitrate;
  logic [63:0] pick_request;
  logic        grant_any;
  logic        grant_valid;
  logic [63:0] grant;
  logic [5:0]  grant_index;
  logic [5:0]  previous_pick;
  logic [7:0]  grant_tag;
  logic        grant_timed_out;
  logic [63:0] last_vector;
  logic        grant_last;

  assign arbitrate = (phase == 2'd0) & ~bist_active & (~record_valid | record_ready);
  assign pick_request = (piece_ready & itag_available) | pop_ready;

  splitter_round_robin u_pick_arbiter (
    .request     (pick_request),
    .previous    (previous_pick),
    .grant_valid (grant_any),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign grant_valid = grant_any & arbitrate;

  always_comb begin
    grant_tag = 8'd0;
    for (int slot = 0; slot < 64; slot++) begin
      grant_tag = grant_tag | (queue_head_tag[slot*8 +: 8] & {8{grant[slot]}});
    end
  end

  // The previous pick's new cursor is being written in this cycle, so its last flag is taken from
  // the write stage.
  always_comb begin
    last_vector = last_next;
    if (write_back_valid) begin
      last_vector[write_back_function] = write_back_last;
    end
  end

  assign grant_timed_out = |(grant & pop_ready);
  assign grant_last = grant_timed_out | (|(grant & last_vector));

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      previous_pick <= 6'd63;
    end else begin
      pick_valid <= grant_valid;
      if (grant_valid) begin
        previous_pick <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      pick_function <= grant_index;
      pick_tag <= grant_tag;
      pick_piece <= ~grant_timed_out;
      pick_last <= grant_last;
    end
  end

  assign pop_valid = pick_valid & pick_last;
  assign pop_function = pick_function;

  // cursor data and reserved ITag captured at the end of phase 2
  logic        read_valid;
  logic        capture_valid;
  logic [4:0]  capture_itag;
  logic [51:0] capture_page;
  logic [31:0] capture_left;
  logic [19:0] capture_pasid;
  logic        capture_pasid_valid;
  logic        capture_global;
  logic [4:0]  capture_size;
  // The top cursor bit is written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [111:0] cursor_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cursor_read_word = {cursor_rdata[3], cursor_rdata[2], cursor_rdata[1], cursor_rdata[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      capture_itag <= reserve_itag;
      capture_page <= cursor_read_word[51:0];
      capture_left <= cursor_read_word[83:52];
      capture_pasid <= cursor_read_word[103:84];
      capture_pasid_valid <= cursor_read_word[104];
      capture_global <= cursor_read_word[105];
      capture_size <= cursor_read_word[110:106];
    end
  end

  // piece in phase 3
  // Its size was found when the cursor was written, so only the additions are left here.
  logic [31:0] piece;

  assign piece = 32'd1 << capture_size;

  assign record_push = capture_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_back_valid <= 1'b0;
    end else begin
      write_back_valid <= capture_valid & pick_piece & ~pick_last;
    end
  end

  // The write stage is used only in the cycle after the cut, so it loads in every cycle.
  always_ff @(posedge clk) begin
    write_back_function <= pick_function;
    write_back_page <= capture_page + {20'd0, piece};
    write_back_left <= capture_left - piece;
    write_back_below <= capture_left + ~piece;
    write_back_pasid <= capture_pasid;
    write_back_pasid_valid <= capture_pasid_valid;
    write_back_global <= capture_global;
  end

  // head load: select in phase 2, read in phase 3, capture in phase 0, write in phase 2
  logic [63:0] load_candidate;
  logic [63:0] load_request;
  logic        load_select;
  logic        load_grant_valid;
  logic [63:0] load_grant;
  logic [5:0]  load_grant_index;
  logic [5:0]  previous_load;
  logic [7:0]  load_grant_tag;

  assign load_select = (phase == 2'd2) & ~bist_active;
  assign load_request = load_candidate & queue_nonempty & ~head_timed_out & {64{load_select}};

  splitter_round_robin u_load_arbiter (
    .request     (load_request),
    .previous    (previous_load),
    .grant_valid (load_grant_valid),
    .grant       (load_grant),
    .grant_index (load_grant_index)
  );

  always_comb begin
    load_grant_tag = 8'd0;
    for (int slot = 0; slot < 64; slot++) begin
      load_grant_tag = load_grant_tag | (queue_head_tag[slot*8 +: 8] & {8{load_grant[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_busy <= 1'b0;
      previous_load <= 6'd63;
    end else if (load_select | load_write) begin
      load_busy <= load_grant_valid;
      if (load_grant_valid) begin
        previous_load <= load_grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_grant_valid) begin
      load_function <= load_grant_index;
      load_tag <= load_grant_tag;
    end
    if (load_busy & (phase == 2'd0)) begin
      load_page <= payload_rdata[CMD_PAGE_LSB +: 52];
      load_left <= payload_rdata[CMD_COUNT_LSB +: 32];
      load_pasid <= payload_rdata[CMD_PASID_LSB +: 20];
      load_pasid_valid <= payload_rdata[CMD_PASID_VALID_BIT];
      load_global <= payload_rdata[CMD_GLOBAL_BIT];
    end
    if (phase == 2'd1) begin
      load_last <= final_piece(load_page[31:0], load_left);
      load_size <= piece_size_of(load_page[30:0], load_left);
    end
  end

  // per-function flags
  // A pop clears the function's flags; it never meets a load of the same function.
  logic [63:0] pop_mask;
  logic [63:0] load_mask;
  logic [63:0] write_back_mask;

  assign pop_mask = pop_valid ? (64'd1 << pop_function) : 64'd0;
  assign load_mask = load_write ? (64'd1 << load_function) : 64'd0;
  assign write_back_mask = write_back_valid ? (64'd1 << write_back_function) : 64'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 64'd0;
    end else begin
      loaded <= (loaded & ~pop_mask) | load_mask;
    end
  end

  // Load candidates are registered in phase 1 for the select in phase 2. The pop of phase 1 is
  // counted in, and the queue state is applied in phase 2.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_candidate <= 64'd0;
    end else begin
      load_candidate <= (~loaded | pop_mask) & ~loading_function;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (load_mask[slot]) begin
        last_next[slot] <= load_last;
      end else if (write_back_mask[slot]) begin
        last_next[slot] <= write_back_last;
      end
    end
  end

  // timed-out heads
  // One function a cycle is checked, so a marked head is seen within 64 cycles. The flag is cleared
  // when the head leaves, and a check of a head that leaves in the same cycle is dropped.
  logic [5:0] check_function;
  logic [7:0] check_tag;
  logic       check_hit;

  assign check_tag = queue_head_tag[check_function*8 +: 8];
  assign check_hit = queue_nonempty[check_function] & timed_out[check_tag];

  always_ff @(posedge clk) begin
    if (reset) begin
      check_function <= 6'd0;
      head_timed_out <= 64'd0;
    end else begin
      check_function <= check_function + 6'd1;
      head_timed_out <= (head_timed_out | (check_hit ? (64'd1 << check_function) : 64'd0)) & ~pop_mask;
    end
  end

  // cursor macros: write-back in phase 0, pick read in phase 1, head load in phase 2
  logic         cursor_read;
  logic         cursor_write;
  logic [5:0]   cursor_address;
  logic [111:0] cursor_write_word;

  assign cursor_read = pick_valid & pick_piece;
  assign cursor_write = write_back_valid | load_write;
  assign cursor_address = cursor_read ? pick_function : (write_back_valid ? write_back_function : load_function);
  logic [4:0]   write_back_size;

  assign write_back_size = piece_size_of(write_back_page[30:0], write_back_left);
  assign cursor_write_word = write_back_valid
      ? {1'b0, write_back_size, write_back_global, write_back_pasid_valid, write_back_pasid, write_back_left, write_back_page}
      : {1'b0, load_size, load_global, load_pasid_valid, load_pasid, load_left, load_page};

  for (genvar macro = 0; macro < 4; macro++) begin : g_cursor
    assign cursor_ce[macro] = cursor_read | cursor_write;
    assign cursor_we[macro] = cursor_write;
    assign cursor_addr[macro] = cursor_address;
    assign cursor_wdata[macro] = cursor_write_word[macro*28 +: 28];
  end

  // payload macro: written at take, read in phase 3 for the head load
  assign payload_ce = take_valid | (load_busy & (phase == 2'd3));
  assign payload_we = take_valid;
  assign payload_addr = take_valid ? take_tag : load_tag;
  assign payload_wdata = take_word;

  // record to the allocator
  // The pick and capture registers hold until the next pick, which waits for the record to leave.
  assign record_pop = record_valid & record_ready;
  assign record_piece = pick_piece;
  assign record_last = pick_last;
  assign record_function = pick_function;
  assign record_tag = pick_tag;
  assign record_itag = capture_itag;
  assign record_page = capture_page;
  assign record_size = capture_size;
  assign record_pasid = capture_pasid;
  assign record_pasid_valid = capture_pasid_valid;
  assign record_global = capture_global;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else if (record_push) begin
      record_valid <= 1'b1;
    end else if (record_pop) begin
      record_valid <= 1'b0;
    end
  end

  assign idle = ~(|queue_nonempty) & ~pick_valid & ~read_valid & ~capture_valid & ~write_back_valid & ~load_busy & ~record_valid;

  // checks
  logic [31:0] piece_below;

  assign piece_below = piece - 32'd1;

  payload_write_not_in_phase_3 : assert property (@(posedge clk) disable iff (reset !== 1'b0) take_valid |-> phase != 2'd3);
  one_cursor_access : assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0({cursor_read, write_back_valid, load_write}));
  piece_aligned : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (capture_valid & pick_piece) |-> ((capture_page[31:0] & piece_below) == 32'd0) && (piece <= capture_left));
  last_piece_takes_all : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (capture_valid & pick_piece) |-> (pick_last == (piece == capture_left)));
  record_register_free_at_push : assert property (@(posedge clk) disable iff (reset !== 1'b0) record_push |-> ~record_valid);
  piece_from_eligible_function : assert property (@(posedge clk) disable iff (reset !== 1'b0) grant_valid & ~grant_timed_out |-> |(grant & itag_available & queue_nonempty));

endmodule
