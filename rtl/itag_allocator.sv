// The ITag allocator keeps the busy map of every function's 32 ITags and reserves the lowest free
// one for each picked piece. At the head of its record queue a piece is written into the ITag row
// and handed to the message builder, or discarded when its command has timed out or its function is
// disabled. It also sends the orphan operation of each timed-out command and the init operation of
// each function enable, and the busy map takes one row update a cycle.
module itag_allocator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         pick_valid,
  input  logic [5:0]   pick_function,
  input  logic         pick_piece,
  output logic [4:0]   reserve_itag,
  output logic [63:0]  itag_available,
  input  logic         record_valid,
  output logic         record_ready,
  input  logic         record_piece,
  input  logic         record_last,
  input  logic [5:0]   record_function,
  input  logic [7:0]   record_tag,
  input  logic [4:0]   record_itag,
  input  logic [51:0]  record_page,
  input  logic [4:0]   record_size,
  input  logic [19:0]  record_pasid,
  input  logic         record_pasid_valid,
  input  logic         record_global,
  input  logic         take_valid,
  input  logic [7:0]   take_tag,
  input  logic [255:0] timed_out,
  input  logic         mark_valid,
  output logic         mark_ready,
  input  logic [7:0]   mark_tag,
  input  logic [5:0]   mark_function,
  input  logic         enable_req_valid,
  output logic         enable_req_ready,
  input  logic [5:0]   enable_req_function,
  input  logic [63:0]  func_enable,
  input  logic [1:0]   builder_held_valid,
  input  logic [11:0]  builder_held_function,
  output logic         row_op_valid,
  input  logic         row_op_ready,
  output logic [1:0]   row_op_kind,
  output logic [5:0]   row_op_function,
  output logic [4:0]   row_op_itag,
  output logic [7:0]   row_op_tag,
  input  logic         row_op_written,
  input  logic         release_valid,
  input  logic [5:0]   release_function,
  input  logic [31:0]  release_mask,
  output logic         message_valid,
  input  logic         message_ready,
  output logic [5:0]   message_function,
  output logic [4:0]   message_itag,
  output logic [51:0]  message_page,
  output logic [4:0]   message_size,
  output logic [19:0]  message_pasid,
  output logic         message_pasid_valid,
  output logic         message_global,
  output logic         idle
);

  import ia_pkg::*;

  localparam logic [1:0] ROW_ALLOCATE = 2'd1;
  localparam logic [1:0] ROW_ORPHAN = 2'd2;
  localparam logic [1:0] ROW_INIT = 2'd3;
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_INDEX = $clog2(QUEUE_DEPTH);
  localparam int ORPHAN_DEPTH = 4;

  typedef struct packed {
    logic        last;
    logic [5:0]  func;
    logic [7:0]  tag;
    logic [4:0]  itag;
    logic [51:0] page;
    logic [4:0]  size;
    logic [19:0] pasid;
    logic        pasid_valid;
    logic        global_invalidate;
  } record_t;

  // reservation, one cycle after the pick
  logic              pick_held;
  logic [5:0]        pick_held_function;
  logic [63:0][31:0] busy;
  logic              pending_valid;
  logic [5:0]        pending_function;
  logic [31:0]       pending_select;
  logic [31:0]       reserve_row;
  logic [31:0]       reserve_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_held <= 1'b0;
    end else begin
      pick_held <= pick_valid & pick_piece;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      pick_held_function <= pick_function;
    end
  end

  // A reservation that lost the row port to a release waits in the pending
  // register, so the row is read with the pending bit set.
  always_comb begin
    reserve_row = busy[pick_held_function];
    if (pending_valid && (pending_function == pick_held_function)) begin
      reserve_row = reserve_row | pending_select;
    end
  end

  always_comb begin
    logic below;
    below = 1'b0;
    for (int itag = 0; itag < ITAGS; itag++) begin
      reserve_select[itag] = ~reserve_row[itag] & ~below;
      below = below | ~reserve_row[itag];
    end
  end

  always_comb begin
    reserve_itag = '0;
    for (int itag = 0; itag < ITAGS; itag++) begin
      if (reserve_select[itag]) begin
        reserve_itag = reserve_itag | 5'(itag);
      end
    end
  end

  // record queue
  record_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0]    queue_valid;
  logic [QUEUE_DEPTH-1:0]    queue_piece;
  logic [QUEUE_INDEX-1:0]    queue_head;
  logic [QUEUE_INDEX-1:0]    queue_tail;
  logic [2:0]                queue_count;
  logic                      record_push;
  record_t                   record_in;

  assign record_push = record_valid & record_ready;
  assign record_in = '{
    last:              record_last,
    func:              record_function,
    tag:               record_tag,
    itag:              record_itag,
    page:              record_page,
    size:              record_size,
    pasid:             record_pasid,
    pasid_valid:       record_pasid_valid,
    global_invalidate: record_global
  };

  // queue head
  record_t head;
  logic    head_valid;
  logic    head_piece;
  logic    mark_accept;
  logic    mark_push;
  logic    head_timed_out;
  logic    head_timed_out_early;
  logic    head_disabled_early;
  logic    head_dropped_early;
  logic    alloc_issued;
  logic    discard_wanted;
  logic    written_now;
  logic    discard;
  logic    piece_finished;
  logic    head_free;
  logic    needs_orphan;
  logic    orphan_space;
  logic    head_pop;
  logic    head_orphan_push;
  logic    alloc_done_set;
  logic    piece_clear;

  logic [255:0]                 alloc_done;
  logic [ORPHAN_DEPTH-1:0][5:0] orphan_function;
  logic [ORPHAN_DEPTH-1:0][7:0] orphan_tag;
  logic [1:0]                   orphan_head;
  logic [1:0]                   orphan_tail;
  logic [2:0]                   orphan_count;

  assign head = queue[queue_head];
  assign head_valid = queue_valid[queue_head];
  assign head_piece = queue_piece[queue_head];

  // The head sees a mark of its own tag in the cycle it is made, and a mark
  // pushes an orphan operation only once the last record has left the head.
  assign mark_accept = mark_valid & mark_ready;
  assign mark_push = mark_accept & alloc_done[mark_tag];
  assign head_timed_out = head_timed_out_early | (mark_accept & (mark_tag == head.tag));

  // A piece of a timed-out command or of a disabled function gives its ITag
  // back through the busy map port, after releases and reservations. The
  // discard goes by the early lookups alone, so a mark of this cycle only
  // stops the allocate and the discard follows a cycle later. A disable is
  // seen a cycle late, which is harmless because the init of the next enable
  // waits for any allocate issued meanwhile.
  assign written_now = alloc_issued & row_op_written;
  assign head_dropped_early = head_timed_out_early | head_disabled_early;
  assign discard_wanted = head_valid & head_piece & ~alloc_issued & head_dropped_early;
  assign discard = discard_wanted & ~release_valid & ~pending_valid & ~pick_held;
  assign piece_finished = written_now | discard;
  assign head_free = head_valid & (~head_piece | piece_finished);
  assign needs_orphan = head.last & head_timed_out;
  assign orphan_space = (4'(orphan_count) + 4'(mark_push)) < 4'(ORPHAN_DEPTH);
  assign head_pop = head_free & (~needs_orphan | orphan_space);
  assign head_orphan_push = head_pop & needs_orphan;
  assign alloc_done_set = head_pop & head.last & ~head_timed_out;
  assign piece_clear = piece_finished & ~head_pop;

  // row operation register
  logic row_op_free;
  logic enable_blocked;
  logic init_load;
  logic orphan_load;
  logic issue_allocate;

  assign row_op_free = ~row_op_valid | row_op_ready;

  // The init waits until no piece of the function holds an ITag between the
  // pick and the descriptor port. Otherwise the row it clears could hand an
  // ITag to a new piece while an old piece with the same ITag is still on its
  // way to the device. Allocates in flight keep their queue entry until the
  // builder takes them.
  always_comb begin
    enable_blocked = record_valid & record_piece & (record_function == enable_req_function);
    for (int entry = 0; entry < 2; entry++) begin
      if (builder_held_valid[entry] && (builder_held_function[entry*6 +: 6] == enable_req_function)) begin
        enable_blocked = 1'b1;
      end
    end
    enable_blocked = enable_blocked | (pick_held & (pick_held_function == enable_req_function));
    enable_blocked = enable_blocked | (pick_valid & pick_piece & (pick_function == enable_req_function));
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_valid[index] && queue_piece[index] && (queue[index].func == enable_req_function)) begin
        enable_blocked = 1'b1;
      end
    end
  end

  assign enable_req_ready = ~sweeping & row_op_free & ~release_valid & ~pending_valid & ~pick_held & ~discard_wanted & ~enable_blocked;
  assign init_load = enable_req_valid & enable_req_ready;
  assign orphan_load = (orphan_count != 3'd0) & row_op_free & ~init_load;
  assign issue_allocate = head_valid & head_piece & ~alloc_issued & ~head_timed_out & ~head_disabled_early & message_ready
                        & row_op_free & ~init_load & (orphan_count == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_op_valid <= 1'b0;
      row_op_kind <= ROW_ALLOCATE;
    end else if (row_op_free) begin
      row_op_valid <= init_load | orphan_load | issue_allocate;
      if (init_load) begin
        row_op_kind <= ROW_INIT;
      end else if (orphan_load) begin
        row_op_kind <= ROW_ORPHAN;
      end else if (issue_allocate) begin
        row_op_kind <= ROW_ALLOCATE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_load) begin
      row_op_function <= enable_req_function;
    end else if (orphan_load) begin
      row_op_function <= orphan_function[orphan_head];
      row_op_tag <= orphan_tag[orphan_head];
    end else if (issue_allocate) begin
      row_op_function <= head.func;
      row_op_itag <= head.itag;
      row_op_tag <= head.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_issued <= 1'b0;
    end else if (issue_allocate) begin
      alloc_issued <= 1'b1;
    end else if (row_op_written) begin
      alloc_issued <= 1'b0;
    end
  end

  // queue pointers and storage
  logic [2:0] queue_count_next;

  assign queue_count_next = queue_count + 3'(record_push) - 3'(head_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      record_ready <= 1'b0;
    end else begin
      if (record_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + QUEUE_INDEX'(1);
      end
      if (head_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + QUEUE_INDEX'(1);
      end
      queue_count <= queue_count_next;
      record_ready <= (queue_count_next < 3'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      queue[queue_tail] <= record_in;
      queue_piece[queue_tail] <= record_piece;
    end
    if (piece_clear) begin
      queue_piece[queue_head] <= 1'b0;
    end
  end

  // The timed-out and disabled bits of the next head are looked up a cycle
  // early, so the discard starts from registers. A head that stays keeps its
  // own timed-out bit with this cycle's mark added and looks its function up
  // again. A new head is the entry behind the present one, or the record
  // coming in when there is none, and its bits are looked up before the pop
  // is known.
  logic [QUEUE_INDEX-1:0] behind_head;
  logic [7:0] behind_tag;
  logic [5:0] behind_function;
  logic       behind_timed_out;

  assign behind_head = queue_head + QUEUE_INDEX'(1);
  assign behind_tag = queue_valid[behind_head] ? queue[behind_head].tag : record_tag;
  assign behind_function = queue_valid[behind_head] ? queue[behind_head].func : record_function;
  assign behind_timed_out = timed_out[behind_tag] | (mark_accept & (mark_tag == behind_tag));

  always_ff @(posedge clk) begin
    if (head_valid && !head_pop) begin
      head_timed_out_early <= head_timed_out;
      head_disabled_early <= ~func_enable[head.func];
    end else begin
      head_timed_out_early <= behind_timed_out;
      head_disabled_early <= ~func_enable[behind_function];
    end
  end

  // orphan operation queue
  logic [1:0] head_orphan_slot;
  logic [2:0] orphan_count_next;

  assign head_orphan_slot = orphan_tail + 2'(mark_push);
  assign orphan_count_next = orphan_count + 3'(mark_push) + 3'(head_orphan_push) - 3'(orphan_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      orphan_head <= '0;
      orphan_tail <= '0;
      orphan_count <= '0;
      mark_ready <= 1'b0;
    end else begin
      orphan_tail <= orphan_tail + 2'(mark_push) + 2'(head_orphan_push);
      if (orphan_load) begin
        orphan_head <= orphan_head + 2'd1;
      end
      orphan_count <= orphan_count_next;
      mark_ready <= (orphan_count_next < 3'(ORPHAN_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (mark_push) begin
      orphan_function[orphan_tail] <= mark_function;
      orphan_tag[orphan_tail] <= mark_tag;
    end
    if (head_orphan_push) begin
      orphan_function[head_orphan_slot] <= head.func;
      orphan_tag[head_orphan_slot] <= head.tag;
    end
  end

  // allocation done per tag
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (reset || (take_valid && (take_tag == 8'(tag)))) begin
        alloc_done[tag] <= 1'b0;
      end else if (alloc_done_set && (head.tag == 8'(tag))) begin
        alloc_done[tag] <= 1'b1;
      end
    end
  end

  // busy map port
  //
  // One row is written a cycle: a release first, then a waiting or new
  // reservation, then a discard or an init. A reservation on the row being
  // written goes in with it, any other waits one cycle in the pending register.
  // Releases come at most once a frame, so one pending entry is enough.
  //
  // After a reset the port clears one row a cycle. No function can be enabled
  // before the sweep ends, so nothing else uses the port meanwhile, and the
  // rows need no reset of their own.
  logic [6:0]  sweep_row;
  logic        sweeping;
  logic        write_valid;
  logic [5:0]  write_function;
  logic [31:0] write_clear;
  logic [31:0] write_set;
  logic        pending_applied;
  logic        reserve_applied;

  assign sweeping = ~sweep_row[6];

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 7'd1;
    end
  end

  always_comb begin
    write_valid = 1'b1;
    write_clear = '0;
    if (sweeping) begin
      write_function = sweep_row[5:0];
      write_clear = '1;
    end else if (release_valid) begin
      write_function = release_function;
      write_clear = release_mask;
    end else if (pending_valid) begin
      write_function = pending_function;
    end else if (pick_held) begin
      write_function = pick_held_function;
    end else if (discard) begin
      write_function = head.func;
      write_clear = 32'd1 << head.itag;
    end else begin
      write_valid = init_load;
      write_function = enable_req_function;
      write_clear = '1;
    end
  end

  assign pending_applied = pending_valid & ~sweeping & (pending_function == write_function);
  assign reserve_applied = pick_held & ~sweeping & (pick_held_function == write_function);

  always_comb begin
    write_set = '0;
    if (pending_applied) begin
      write_set = write_set | pending_select;
    end
    if (reserve_applied) begin
      write_set = write_set | reserve_select;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (pick_held && !reserve_applied) begin
      pending_valid <= 1'b1;
    end else if (pending_applied) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_held && !reserve_applied) begin
      pending_function <= pick_held_function;
      pending_select <= reserve_select;
    end
  end

  // Each row is a 32-bit register behind its own clock gate. The written row
  // is read, updated once and loaded into its flops, so a bit needs no gate of
  // its own. The rows hold the free bits, so the kit's inverting flop gives
  // the busy bit. A flag beside each row tells whether any bit is free.
  logic [63:0] row_enable;
  logic [63:0] row_has_free;
  logic [31:0] write_row;
  logic [31:0] write_free;

  assign write_row = busy[write_function];
  assign write_free = ~((write_row & ~write_clear) | write_set);

  for (genvar slot = 0; slot < FUNCTIONS; slot++) begin : g_busy_row
    logic        row_clock;
    logic [31:0] free;
    logic        any_free;

    assign row_enable[slot] = write_valid & (write_function == 6'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      free <= write_free;
      any_free <= |write_free;
    end

    assign busy[slot] = ~free;
    assign row_has_free[slot] = any_free;
  end

  // Availability is taken from the registered map alone. A function is held
  // unavailable from its pick until its reservation is in the map, so two
  // picks never count on one free ITag.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < FUNCTIONS; slot++) begin
      if (reset || sweeping) begin
        itag_available[slot] <= 1'b0;
      end else begin
        itag_available[slot] <= row_has_free[slot]
                              & ~(pick_valid & pick_piece & (pick_function == 6'(slot)))
                              & ~(pick_held & (pick_held_function == 6'(slot)))
                              & ~(pending_valid & (pending_function == 6'(slot)));
      end
    end
  end

  // piece to the message builder
  assign message_valid = written_now;
  assign message_function = head.func;
  assign message_itag = head.itag;
  assign message_page = head.page;
  assign message_size = head.size;
  assign message_pasid = head.pasid;
  assign message_pasid_valid = head.pasid_valid;
  assign message_global = head.global_invalidate;

  assign idle = ~|queue_valid & ~row_op_valid & ~alloc_issued & (orphan_count == 3'd0) & ~pick_held & ~pending_valid & ~sweeping;

  // assertions
  logic [31:0] head_row;

  assign head_row = busy[head.func] | ((pending_valid && (pending_function == head.func)) ? pending_select : '0);

  // no ITag reserved or allocated while busy
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pick_held |-> (reserve_select != '0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pick_held |-> !reserve_row[reserve_itag]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) issue_allocate |-> head_row[head.itag]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) discard |-> head_row[head.itag]);

  // released ITags are free at the end of the release cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    release_valid |=> ((busy[$past(release_function)] & $past(release_mask)) == 32'd0));

  // nothing but the sweep uses the busy map port after a reset
  assert property (@(posedge clk) disable iff (reset !== 1'b0) sweeping |-> !(release_valid || pick_held || discard_wanted));

  // a reservation never waits beside another
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pick_held && !reserve_applied && pending_valid && !pending_applied));

  assert property (@(posedge clk) disable iff (reset !== 1'b0) record_push |-> (queue_count < 3'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) record_push && !record_piece |-> record_last);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) orphan_count_next <= 3'(ORPHAN_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) message_valid |-> message_ready);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) row_op_written |-> alloc_issued);

endmodule
