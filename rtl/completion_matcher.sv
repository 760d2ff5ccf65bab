// The completion matcher applies each root-port completion to the ITag row of its function. The
// requester ID is compared with every enabled function and encoded, and the row is read from all
// four macros in the frame's first row slot, with allocate, orphan and init operations in the
// second. The lanes update the row a cycle later, a second operation on the same function takes the
// registered row, and freed entries push their tags into the retirement FIFO. A completion is
// accepted only while the FIFO has room for 32 entries beyond what earlier completions can still
// push.
module completion_matcher #(
  parameter int MATCH_LANES = 32
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [1:0]        phase,
  input  logic              bist_active,
  input  logic              sweep_busy,
  input  logic              cpl_valid,
  output logic              cpl_ready,
  input  logic [63:0]       cpl_data,
  input  logic [63:0]       func_enable,
  input  logic [1023:0]     func_rid,
  input  logic              row_op_valid,
  output logic              row_op_ready,
  input  logic [1:0]        row_op_kind,
  input  logic [5:0]        row_op_function,
  input  logic [4:0]        row_op_itag,
  input  logic [7:0]        row_op_tag,
  output logic              row_op_written,
  output logic              release_valid,
  output logic [5:0]        release_function,
  output logic [31:0]       release_mask,
  output logic              enable_done,
  output logic [5:0]        enable_done_function,
  output logic              retire_valid,
  input  logic              retire_ready,
  output logic [7:0]        retire_tag,
  output logic              retire_marker,
  output logic              drop_completion,
  output logic [5:0]        drop_bits,
  output logic [3:0]        ram_ce,
  output logic [3:0]        ram_we,
  output logic [3:0][5:0]   ram_addr,
  output logic [3:0][255:0] ram_wdata,
  input  logic [3:0][255:0] ram_rdata,
  output logic              idle
);

  import ia_pkg::*;

  localparam logic [1:0] ROW_COMPLETE = 2'd0;
  localparam logic [1:0] ROW_ALLOCATE = 2'd1;
  localparam logic [1:0] ROW_ORPHAN = 2'd2;
  localparam logic [1:0] ROW_INIT = 2'd3;
  localparam int GROUPS = 3;

  // frame schedule
  //
  // With 32 lanes the frame is the four-cycle phase: read A, read B, write A,
  // write B. With 16 lanes each half row (macros 0-1, then 2-3) takes its own
  // lane cycle, so the frame grows to five cycles (see the table at the macro
  // controls).
  localparam int HALVES = 32 / MATCH_LANES;
  localparam int FRAME = (HALVES == 1) ? 4 : 5;
  localparam logic [2:0] POS_READ_A = 3'd0;
  localparam logic [2:0] POS_READ_B = (HALVES == 1) ? 3'd1 : 3'd2;
  localparam logic [2:0] POS_DECIDE = POS_READ_B - 3'd1;
  localparam logic [2:0] POS_RELEASE = (HALVES == 1) ? 3'd2 : 3'd3;
  localparam logic [2:0] POS_MARKER = 3'(FRAME - 1);
  localparam logic [2:0] POS_BEFORE_WRITTEN = (HALVES == 1) ? 3'd2 : 3'd4;
  localparam int RELEASE_DELAY = FRAME + int'(POS_RELEASE) - int'(POS_READ_B);

  logic [2:0] position;

  generate
    if (HALVES == 1) begin : g_frame_of_four
      assign position = {1'b0, phase};
    end else begin : g_frame_of_five
      logic [2:0] frame_count;

      always_ff @(posedge clk) begin
        if (reset || (frame_count == 3'd4)) begin
          frame_count <= 3'd0;
        end else begin
          frame_count <= frame_count + 3'd1;
        end
      end

      assign position = frame_count;

      // The five-cycle frame runs on its own counter, so phase is not used.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [1:0] unused_phase;
      assign unused_phase = phase;
      /* verilator lint_on UNUSEDSIGNAL */
    end
  endgenerate

  // port register
  logic        accept;
  logic        port_valid;
  logic [15:0] port_rid;
  logic [31:0] port_vector;
  logic [2:0]  port_count;

  assign accept = cpl_valid & cpl_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_rid <= cpl_data[RCPL_REQUESTER_LSB +: 16];
      port_vector <= cpl_data[RCPL_VECTOR_LSB +: 32];
      port_count <= cpl_data[RCPL_COUNT_LSB +: 3];
    end
  end

  // Bits 63:51 of the completion word are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] unused_cpl_data;
  assign unused_cpl_data = cpl_data[63:51];
  /* verilator lint_on UNUSEDSIGNAL */

  // requester ID compare and vector bit count
  logic        lookup_valid;
  logic [63:0] lookup_match;
  logic [31:0] lookup_vector;
  logic [2:0]  lookup_count;
  logic [5:0]  lookup_bits;
  logic [5:0]  port_bits;

  always_comb begin
    port_bits = '0;
    for (int entry = 0; entry < 32; entry++) begin
      port_bits = port_bits + 6'(port_vector[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      for (int slot = 0; slot < FUNCTIONS; slot++) begin
        lookup_match[slot] <= func_enable[slot] & (func_rid[slot * 16 +: 16] == port_rid);
      end
      lookup_vector <= port_vector;
      lookup_count <= port_count;
      lookup_bits <= port_bits;
    end
  end

  // lowest matching slot
  logic [5:0] lowest_match;

  always_comb begin
    lowest_match = '0;
    for (int slot = FUNCTIONS - 1; slot >= 0; slot--) begin
      if (lookup_match[slot]) begin
        lowest_match = 6'(slot);
      end
    end
  end

  logic        slot_valid;
  logic        slot_hit;
  logic [5:0]  slot_function;
  logic [31:0] slot_vector;
  logic [3:0]  slot_limit;
  logic [5:0]  slot_bits;
  logic        slot_go;
  logic        slot_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      slot_hit <= |lookup_match;
      slot_function <= lowest_match;
      slot_vector <= lookup_vector;
      slot_limit <= (lookup_count == 3'd0) ? 4'd8 : {1'b0, lookup_count};
      slot_bits <= lookup_bits;
    end
  end

  // A function disabled since the compare loses its completion here.
  assign slot_go = slot_valid & slot_hit & func_enable[slot_function] & ~bist_active;
  assign slot_drop = slot_valid & ~slot_go;

  // row operation from the allocator
  logic orphan_room;
  logic row_accept;
  logic orphan_accept;

  assign row_op_ready = (position == POS_READ_B) & ~bist_active & ((row_op_kind != ROW_ORPHAN) | orphan_room);
  assign row_accept = row_op_valid & row_op_ready;
  assign orphan_accept = row_accept & (row_op_kind == ROW_ORPHAN);

  // operations of the frame
  logic       op_a_valid;
  logic [5:0] op_a_function;
  logic       op_a_grouped;
  logic       op_b_valid;
  logic [1:0] op_b_kind;
  logic [5:0] op_b_function;
  logic [7:0] op_b_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_a_valid <= 1'b0;
      op_b_valid <= 1'b0;
    end else begin
      if (position == POS_READ_A) begin
        op_a_valid <= slot_go;
      end
      if (position == POS_READ_B) begin
        op_b_valid <= row_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (position == POS_READ_A) begin
      op_a_function <= slot_function;
      op_a_grouped <= (slot_bits != 6'd0);
    end
    if (row_accept) begin
      op_b_kind <= row_op_kind;
      op_b_function <= row_op_function;
      op_b_tag <= row_op_tag;
    end
  end

  // lane parameters, loaded with each read
  logic        lane_valid;
  logic [1:0]  lane_kind;
  logic [31:0] lane_select;
  logic [3:0]  lane_limit;
  logic [7:0]  lane_tag;
  logic        lane_bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else if (position == POS_READ_A) begin
      lane_valid <= slot_go;
    end else if (position == POS_READ_B) begin
      lane_valid <= row_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (position == POS_READ_A) begin
      lane_kind <= ROW_COMPLETE;
      lane_select <= slot_vector;
      lane_limit <= slot_limit;
      lane_bypass <= 1'b0;
    end else if (position == POS_READ_B) begin
      lane_kind <= row_op_kind;
      lane_select <= 32'(1) << row_op_itag;
      lane_tag <= row_op_tag;
      lane_bypass <= op_a_valid & (op_a_function == row_op_function);
    end
  end

  // lane cycle and half
  logic [HALVES-1:0] lane_load;

  generate
    if (HALVES == 1) begin : g_one_half
      assign lane_load = lane_valid & ((position == 3'd1) | (position == 3'd2));
    end else begin : g_two_halves
      logic upper;

      assign upper = (position == 3'd2) | (position == 3'd4);
      assign lane_load = {lane_valid & upper, lane_valid & (position != 3'd0) & ~upper};
    end
  endgenerate

  // lanes
  logic [31:0][13:0] read_entry;
  logic [31:0][13:0] row_entry;
  logic [31:0]       row_freed;
  logic [31:0]       row_pushed;
  logic [31:0]       row_unpushed;
  logic [31:0]       row_dropped;

  // Entry bits 31:14 are spare. They are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][255:0] unused_rdata;
  assign unused_rdata = ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    assign read_entry[entry] = ram_rdata[entry / 8][(entry % 8) * 32 +: 14];
  end

  for (genvar lane = 0; lane < MATCH_LANES; lane++) begin : g_lane
    logic [HALVES-1:0]       select;
    logic [HALVES-1:0][13:0] lane_read;
    logic [HALVES-1:0][13:0] lane_entry;
    logic [HALVES-1:0]       lane_freed;
    logic [HALVES-1:0]       lane_pushed;
    logic [HALVES-1:0]       lane_unpushed;
    logic [HALVES-1:0]       lane_dropped;

    for (genvar half = 0; half < HALVES; half++) begin : g_half
      assign select[half] = lane_select[half * MATCH_LANES + lane];
      assign lane_read[half] = read_entry[half * MATCH_LANES + lane];
      assign row_entry[half * MATCH_LANES + lane] = lane_entry[half];
      assign row_freed[half * MATCH_LANES + lane] = lane_freed[half];
      assign row_pushed[half * MATCH_LANES + lane] = lane_pushed[half];
      assign row_unpushed[half * MATCH_LANES + lane] = lane_unpushed[half];
      assign row_dropped[half * MATCH_LANES + lane] = lane_dropped[half];
    end

    matcher_lane #(
      .ENTRIES (HALVES)
    ) u_lane (
      .clk         (clk),
      .reset       (reset),
      .load        (lane_load),
      .bypass      (lane_bypass),
      .kind        (lane_kind),
      .select      (select),
      .count_limit (lane_limit),
      .tag         (lane_tag),
      .read_entry  (lane_read),
      .entry       (lane_entry),
      .freed       (lane_freed),
      .pushed      (lane_pushed),
      .unpushed    (lane_unpushed),
      .dropped     (lane_dropped)
    );
  end

  // macro controls
  //
  // position   32 lanes           16 lanes, macros 0-1   16 lanes, macros 2-3
  //    0       read A             read A                 write B (last frame)
  //    1       read B             -                      read A
  //    2       write A            read B                 -
  //    3       write B            write A                read B
  //    4                          write B                write A
  localparam logic [1:0] MACRO_IDLE = 2'd0;
  localparam logic [1:0] MACRO_SLOT = 2'd1;
  localparam logic [1:0] MACRO_OP_A = 2'd2;
  localparam logic [1:0] MACRO_OP_B = 2'd3;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic [1:0] action;
    logic       write;

    if (HALVES == 1) begin : g_full_row
      always_comb begin
        write = position[1];
        case (position[1:0])
          2'd0: action = MACRO_SLOT;
          2'd2: action = MACRO_OP_A;
          default: action = MACRO_OP_B;
        endcase
      end
    end else if (macro < 2) begin : g_low_half
      always_comb begin
        write = (position == 3'd3) | (position == 3'd4);
        case (position)
          3'd0: action = MACRO_SLOT;
          3'd2: action = MACRO_OP_B;
          3'd3: action = MACRO_OP_A;
          3'd4: action = MACRO_OP_B;
          default: action = MACRO_IDLE;
        endcase
      end
    end else begin : g_high_half
      always_comb begin
        write = (position == 3'd0) | (position == 3'd4);
        case (position)
          3'd0: action = MACRO_OP_B;
          3'd1: action = MACRO_OP_A;
          3'd3: action = MACRO_OP_B;
          3'd4: action = MACRO_OP_A;
          default: action = MACRO_IDLE;
        endcase
      end
    end

    // The first read of operation B comes straight from the allocator port.
    always_comb begin
      case (action)
        MACRO_SLOT: begin
          ram_ce[macro] = slot_go;
          ram_addr[macro] = slot_function;
        end
        MACRO_OP_A: begin
          ram_ce[macro] = op_a_valid;
          ram_addr[macro] = op_a_function;
        end
        MACRO_OP_B: begin
          if (position == POS_READ_B) begin
            ram_ce[macro] = row_accept;
            ram_addr[macro] = row_op_function;
          end else begin
            ram_ce[macro] = op_b_valid;
            ram_addr[macro] = op_b_function;
          end
        end
        default: begin
          ram_ce[macro] = 1'b0;
          ram_addr[macro] = op_a_function;
        end
      endcase
      ram_we[macro] = write;
    end

    for (genvar word = 0; word < 8; word++) begin : g_word
      assign ram_wdata[macro][word * 32 +: 32] = {18'd0, row_entry[macro * 8 + word]};
    end
  end

  // release and bit counts of the new row
  logic [5:0] drop_count;
  logic [5:0] unpushed_count;
  logic       row_pushes;

  always_comb begin
    drop_count = '0;
    unpushed_count = '0;
    for (int entry = 0; entry < 32; entry++) begin
      drop_count = drop_count + 6'(row_dropped[entry]);
      unpushed_count = unpushed_count + 6'(row_unpushed[entry]);
    end
  end

  assign row_pushes = |row_pushed;

  assign release_function = op_a_function;
  assign release_mask = row_freed;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      drop_completion <= 1'b0;
      drop_bits <= '0;
      row_op_written <= 1'b0;
      enable_done <= 1'b0;
    end else begin
      release_valid <= (position == POS_RELEASE - 3'd1) & op_a_valid;
      drop_completion <= slot_drop;
      drop_bits <= release_valid ? drop_count : 6'd0;
      row_op_written <= (position == POS_BEFORE_WRITTEN) & op_b_valid & (op_b_kind == ROW_ALLOCATE);
      enable_done <= (position == POS_BEFORE_WRITTEN) & op_b_valid & (op_b_kind == ROW_INIT);
    end
  end

  assign enable_done_function = op_b_function;

  // retirement FIFO
  logic             group_row;
  logic             group_marker;
  logic             group_empty;
  logic             group_done;
  logic [31:0][7:0] row_tags;
  logic [6:0]       fifo_count;
  logic             retire_pop;

  for (genvar entry = 0; entry < 32; entry++) begin : g_tag
    assign row_tags[entry] = row_entry[entry][9:2];
  end

  assign group_row = release_valid & row_pushes;
  assign group_empty = release_valid & op_a_grouped & ~row_pushes;
  assign group_marker = (position == POS_MARKER) & op_b_valid & (op_b_kind == ROW_ORPHAN);
  assign retire_pop = retire_valid & retire_ready;

  completion_fifo #(
    .GROUPS (GROUPS)
  ) u_fifo (
    .clk           (clk),
    .reset         (reset),
    .row_valid     (group_row),
    .row_mask      (row_pushed),
    .row_tags      (row_tags),
    .marker_valid  (group_marker),
    .marker_tag    (op_b_tag),
    .group_done    (group_done),
    .retire_valid  (retire_valid),
    .retire_ready  (retire_ready),
    .retire_tag    (retire_tag),
    .retire_marker (retire_marker),
    .count         (fifo_count)
  );

  // FIFO room
  //
  // committed counts the FIFO entries plus every entry that can still come
  // from operations past their room check: the vector's bit count for a
  // completion from the cycle after its requester ID compare until its row is
  // known, then its exact push count, and 1 for an orphan marker. The row's
  // unpushed bits are given back one cycle after the row is registered, so
  // every count enters committed from a register. groups counts the group
  // registers taken or promised the same way, one per completion with a
  // vector bit set and one per orphan marker.
  logic       settle_valid;
  logic [5:0] settle_count;
  logic [6:0] committed;
  logic [1:0] groups;
  logic [7:0] committed_next;
  logic [2:0] groups_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_valid <= 1'b0;
    end else begin
      settle_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      settle_count <= unpushed_count;
    end
  end

  always_comb begin
    committed_next = {1'b0, committed};
    if (lookup_valid) begin
      committed_next = committed_next + 8'(lookup_bits);
    end
    if (orphan_accept) begin
      committed_next = committed_next + 8'd1;
    end
    if (slot_drop) begin
      committed_next = committed_next - 8'(slot_bits);
    end
    if (settle_valid) begin
      committed_next = committed_next - 8'(settle_count);
    end
    if (retire_pop) begin
      committed_next = committed_next - 8'd1;
    end
  end

  always_comb begin
    groups_next = {1'b0, groups};
    groups_next = groups_next + 3'(lookup_valid & (lookup_bits != 6'd0)) + 3'(orphan_accept);
    groups_next = groups_next - 3'(slot_drop & (slot_bits != 6'd0)) - 3'(group_empty) - 3'(group_done);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= '0;
      groups <= '0;
    end else begin
      committed <= committed_next[6:0];
      groups <= groups_next[1:0];
    end
  end

  // Room is decided one cycle ahead of the acceptance cycle, from counts that
  // can only fall until then, because the bit count of the completion before
  // has been added by then. The new completion is taken to push 32 entries. A
  // waiting orphan gets its room first.
  logic orphan_fits;
  logic completion_fits;

  assign orphan_fits = row_op_valid & (row_op_kind == ROW_ORPHAN) & (3'(groups) < 3'(GROUPS)) & (committed < 7'd64);
  assign completion_fits = ((3'(groups) + 3'(orphan_fits)) < 3'(GROUPS))
                         & ((8'(committed) + 8'(orphan_fits) + 8'd32) <= 8'd64);

  // The port is also closed at once when BIST starts and during the directory
  // sweep, so no completion is taken while the logic behind it is reset.
  logic ready_slot;

  assign cpl_ready = ready_slot & ~bist_active & ~sweep_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_slot <= 1'b0;
      orphan_room <= 1'b0;
    end else begin
      ready_slot <= (position == POS_DECIDE) & ~bist_active & completion_fits;
      orphan_room <= (position == POS_DECIDE) & orphan_fits;
    end
  end

  assign idle = ~cpl_valid & ~port_valid & ~lookup_valid & ~slot_valid & ~lane_valid & ~op_a_valid & ~op_b_valid
              & ~release_valid & (committed == 7'd0) & (groups == 2'd0);

  // assertions
  always_ff @(posedge clk) begin
    if (reset === 1'b0) begin
      assert (HALVES * MATCH_LANES == 32 && HALVES <= 2);
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) accept |-> (position == POS_READ_B));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) row_accept |-> (position == POS_READ_B));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) slot_valid |-> (position == POS_READ_A));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) committed_next <= 8'd64);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) groups_next <= 3'(GROUPS));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) fifo_count <= committed);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) orphan_accept |-> orphan_room);

  // Every accepted completion reaches its release cycle RELEASE_DELAY cycles
  // later (the allocator clears the busy bits at the end of it) unless it was
  // dropped at the slot, which with at most six cycles is the free bound.
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(accept, RELEASE_DELAY) |-> (release_valid || $past(slot_drop, RELEASE_DELAY - 3)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) release_valid |-> $past(accept, RELEASE_DELAY));

  always_ff @(posedge clk) begin
    if (reset === 1'b0) begin
      assert (RELEASE_DELAY <= 6);
    end
  end

endmodule
