// ITag allocator. It keeps the busy map of the 32 ITags of every function,
// reserves the lowest free ITag for each picked piece, and runs the queue of
// the splitter's records. The head piece is written into the ITag row by an
// allocate operation and then handed to the message builder, or discarded
// when its command has timed out, and the last record of a timed-out command
// queues the command's orphan operation. Marks that come after the last
// record queue their orphan operation directly, and a function enable sends
// the init operation that clears the row.
module itag_allocator (
  input  logic         clk,
  input  logic         reset,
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
  localparam int QUEUE_DEPTH = 4;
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
  logic [31:0]       reserve_row;
  logic [31:0]       reserve_onehot;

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

  assign reserve_row = busy[pick_held_function];

  always_comb begin
    reserve_itag = '0;
    for (int itag = ITAGS - 1; itag >= 0; itag--) begin
      if (!reserve_row[itag]) begin
        reserve_itag = 5'(itag);
      end
    end
  end

  assign reserve_onehot = pick_held ? (32'd1 << reserve_itag) : 32'd0;

  // record queue
  record_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0]    queue_valid;
  logic [QUEUE_DEPTH-1:0]    queue_piece;
  logic [1:0]                queue_head;
  logic [1:0]                queue_tail;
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
  logic    alloc_issued;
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
  assign head_timed_out = timed_out[head.tag] | (mark_accept & (mark_tag == head.tag));

  // A timed-out piece gives its ITag back through the clear port, which a
  // release of the row pipeline takes first.
  assign written_now = alloc_issued & row_op_written;
  assign discard = head_valid & head_piece & ~alloc_issued & head_timed_out & ~release_valid;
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

  // The enable waits until no piece of the function is left that holds a
  // reservation, so the busy row it clears can't be set again by an old piece.
  always_comb begin
    enable_blocked = record_valid & record_piece & (record_function == enable_req_function);
    enable_blocked = enable_blocked | (pick_held & (pick_held_function == enable_req_function));
    enable_blocked = enable_blocked | (pick_valid & pick_piece & (pick_function == enable_req_function));
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_valid[index] && queue_piece[index] && (queue[index].func == enable_req_function)) begin
        enable_blocked = 1'b1;
      end
    end
  end

  assign enable_req_ready = row_op_free & ~release_valid & ~discard & ~enable_blocked;
  assign init_load = enable_req_valid & enable_req_ready;
  assign orphan_load = (orphan_count != 3'd0) & row_op_free & ~init_load;
  assign issue_allocate = head_valid & head_piece & ~alloc_issued & ~head_timed_out & message_ready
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
        queue_tail <= queue_tail + 2'd1;
      end
      if (head_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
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

  // busy map: one clear (release, discard or enable) and one reservation a cycle
  logic [5:0]        clear_function;
  logic [31:0]       clear_mask;
  logic              clear_active;
  logic [63:0][31:0] clear_term;

  always_comb begin
    if (release_valid) begin
      clear_function = release_function;
      clear_mask = release_mask;
    end else if (discard) begin
      clear_function = head.func;
      clear_mask = 32'd1 << head.itag;
    end else begin
      clear_function = enable_req_function;
      clear_mask = '1;
    end
  end

  assign clear_active = release_valid | discard | init_load;

  always_comb begin
    for (int slot = 0; slot < FUNCTIONS; slot++) begin
      clear_term[slot] = (clear_active && (clear_function == 6'(slot))) ? clear_mask : 32'd0;
    end
  end

  // A function is shown unavailable in the cycle of its pick and the cycle of
  // its reservation, so a second pick can't count on the same free ITag.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < FUNCTIONS; slot++) begin
      if (reset) begin
        busy[slot] <= '0;
        itag_available[slot] <= 1'b0;
      end else begin
        if (pick_held && (pick_held_function == 6'(slot))) begin
          busy[slot] <= (busy[slot] & ~clear_term[slot]) | reserve_onehot;
        end else begin
          busy[slot] <= busy[slot] & ~clear_term[slot];
        end
        itag_available[slot] <= ~&(busy[slot] & ~clear_term[slot])
                              & ~(pick_valid & pick_piece & (pick_function == 6'(slot)))
                              & ~(pick_held & (pick_held_function == 6'(slot)));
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

  assign idle = ~|queue_valid & ~row_op_valid & ~alloc_issued & (orphan_count == 3'd0) & ~pick_held;

  // assertions
  // no ITag reserved or allocated while busy
  assert property (@(posedge clk) disable iff (reset) pick_held |-> !reserve_row[reserve_itag]);
  assert property (@(posedge clk) disable iff (reset) issue_allocate |-> busy[head.func][head.itag]);
  assert property (@(posedge clk) disable iff (reset) discard |-> busy[head.func][head.itag]);

  // released ITags are free at the end of the release cycle
  assert property (@(posedge clk) disable iff (reset)
    release_valid |=> ((busy[$past(release_function)] & $past(release_mask)) == 32'd0));

  assert property (@(posedge clk) disable iff (reset) record_push |-> (queue_count < 3'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (reset) record_push && !record_piece |-> record_last);
  assert property (@(posedge clk) disable iff (reset) orphan_count_next <= 3'(ORPHAN_DEPTH));
  assert property (@(posedge clk) disable iff (reset) message_valid |-> message_ready);
  assert property (@(posedge clk) disable iff (reset) row_op_written |-> alloc_issued);

endmodule
