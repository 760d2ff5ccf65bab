// Command retirement keeps the outstanding count of every tag and the completion queue to the
// IOMMU. A count rises at each piece picked and falls at each freed ITag that leaves the retirement
// FIFO. A split command completes as done when its count returns to zero, while a command marked
// timed out completes only through its orphan marker: as done if every piece was picked and every
// ITag freed ahead of the marker, else as timed out. Each completion moves its tag from live to
// queued until the IOMMU takes it.
module command_retirement
  import ia_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         bist_active,
  input  logic         take_valid,
  input  logic [7:0]   take_tag,
  input  logic         verdict_valid,
  output logic         verdict_ready,
  input  logic [1:0]   verdict_kind,
  input  logic [7:0]   verdict_tag,
  input  logic         pick_valid,
  input  logic [7:0]   pick_tag,
  input  logic         pick_piece,
  input  logic         pick_last,
  input  logic         retire_valid,
  output logic         retire_ready,
  input  logic [7:0]   retire_tag,
  input  logic         retire_marker,
  input  logic         mark_set,
  input  logic [7:0]   mark_tag,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,
  output logic [255:0] tag_live,
  output logic [255:0] tag_busy,
  output logic [255:0] timed_out,
  output logic         idle
);

  logic [255:0] split_done;

  localparam logic [1:0] VERDICT_FILTERED = 2'd1;
  localparam logic [1:0] VERDICT_ERROR = 2'd2;
  localparam int QUEUE_DEPTH = 8;

  logic [255:0] live;
  logic [255:0] queued;
  logic [5:0]   count [256];

  // completion queue state, needed for the readies
  logic [3:0] queue_count;

  // The count table has one port, shared by the pick and the retirement FIFO. A pick comes at most
  // once a frame, so the FIFO is held for that cycle. Verdicts are held while the splitter pops,
  // which keeps pushes and pops of the function queues in different cycles.
  logic clearing;

  assign verdict_ready = (queue_count <= 4'(QUEUE_DEPTH - 2)) & ~(pick_valid & pick_last);
  assign retire_ready = (queue_count <= 4'(QUEUE_DEPTH - 2)) & ~pick_valid & ~clearing;

  // events
  logic         increment;
  logic         decrement;
  logic         marker;
  logic [7:0]   clear_tag;
  logic [7:0]   held_tag;
  logic [7:0]   count_tag;
  logic [255:0] count_select;
  logic         count_write;
  logic [5:0]   selected_count;
  logic [5:0]   updated_count;
  logic         marked_now;
  logic         done;
  logic         verdict_completes;
  logic         verdict_taken_command;

  assign increment = pick_valid & pick_piece;
  assign decrement = retire_valid & retire_ready & ~retire_marker;
  assign marker = retire_valid & retire_ready & retire_marker;
  // The count is zeroed by the marker of a timed-out command, whose pieces may still be counted,
  // and by a sweep over all tags after reset, so every take finds it at zero.
  assign held_tag = clearing ? clear_tag : pick_tag;
  assign count_tag = (clearing | pick_valid) ? held_tag : retire_tag;
  assign count_select = 256'd1 << count_tag;
  assign count_write = clearing | increment | decrement | marker;
  assign selected_count = count[count_tag];

  always_comb begin
    if (clearing | marker) begin
      updated_count = 6'd0;
    end else if (pick_valid) begin
      updated_count = selected_count + 6'd1;
    end else begin
      updated_count = selected_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_tag <= 8'd0;
    end else if (clearing) begin
      clear_tag <= clear_tag + 8'd1;
      if (clear_tag == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  // A mark in this cycle wins over the last free, because the allocator will send an orphan
  // marker for it and that marker must be the only completion.
  assign marked_now = mark_set & (mark_tag == retire_tag);
  assign done = decrement & (selected_count == 6'd1) & split_done[retire_tag] & ~timed_out[retire_tag] & ~marked_now & live[retire_tag];

  // A filtered command completes at its verdict even when it was marked, because it has no
  // piece and no orphan marker will follow.
  assign verdict_completes = verdict_valid & verdict_ready & ((verdict_kind == VERDICT_FILTERED) | (verdict_kind == VERDICT_ERROR));
  assign verdict_taken_command = verdict_valid & verdict_ready & (verdict_kind == VERDICT_FILTERED);

  // handshake at the IOMMU completion port, applied one cycle later
  logic       handed_over;
  logic [7:0] handed_over_tag;

  // per-tag state
  logic [255:0] take_hit;
  logic [255:0] split_hit;
  logic [255:0] retire_hit;
  logic [255:0] mark_hit;
  logic [255:0] verdict_hit;
  logic [255:0] handed_over_hit;

  assign take_hit = take_valid ? (256'd1 << take_tag) : 256'd0;
  // A command's split is done when its last piece is picked. The pick that drops the rest of a
  // timed-out command is not a piece and leaves it clear.
  assign split_hit = count_select & {256{pick_valid & pick_last & pick_piece}};
  assign retire_hit = count_select & {256{done | marker}};
  assign mark_hit = mark_set ? (256'd1 << mark_tag) : 256'd0;
  assign verdict_hit = verdict_taken_command ? (256'd1 << verdict_tag) : 256'd0;
  assign handed_over_hit = handed_over ? (256'd1 << handed_over_tag) : 256'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= 256'd0;
      queued <= 256'd0;
    end else begin
      live <= (live & ~retire_hit & ~verdict_hit) | take_hit;
      queued <= (queued & ~handed_over_hit) | retire_hit | verdict_hit;
    end
  end

  always_ff @(posedge clk) begin
    split_done <= (split_done & ~take_hit) | split_hit;
    timed_out <= (timed_out & ~take_hit) | mark_hit;
  end

  for (genvar tag = 0; tag < 256; tag++) begin : g_count
    logic       count_clock;
    logic [5:0] count_register;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_write & count_select[tag]),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      count_register <= updated_count;
    end

    assign count[tag] = count_register;
  end

  assign tag_live = live;
  assign tag_busy = live | queued;

  // completion queue: the verdict and the retirement FIFO may each push one in a cycle
  logic [9:0] queue_entry [QUEUE_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [1:0] pushes;
  logic [2:0] second_slot;
  logic [9:0] verdict_entry;
  logic [9:0] retire_entry;
  logic       pop;

  assign verdict_entry = {(verdict_kind == VERDICT_FILTERED) ? STATUS_FILTERED : STATUS_ERROR, verdict_tag};
  // The frees of a command reach the retirement FIFO in the order they were freed, and its orphan
  // marker follows every free made before the mark. While the completion queue is full the FIFO is
  // held, so a command whose last ITag was freed before the mark can still be marked; its split is
  // then done and its count zero when the marker leaves the FIFO, and the marker completes it as
  // done.
  logic marker_done;

  assign marker_done = (selected_count == 6'd0) & split_done[retire_tag];
  assign retire_entry = {(marker & ~marker_done) ? STATUS_TIMED_OUT : STATUS_DONE, retire_tag};
  assign pushes = {1'b0, verdict_completes} + {1'b0, done | marker};
  assign second_slot = verdict_completes ? write_pointer + 3'd1 : write_pointer;

  always_ff @(posedge clk) begin
    if (verdict_completes) begin
      queue_entry[write_pointer] <= verdict_entry;
    end
    if (done | marker) begin
      queue_entry[second_slot] <= retire_entry;
    end
  end

  // output register
  logic       output_valid;
  logic [9:0] output_entry;

  assign cpl_valid = output_valid & ~bist_active & ~reset;
  assign cpl_data = {22'd0, output_entry};
  assign pop = (queue_count != 4'd0) & (~output_valid | (cpl_valid & cpl_ready));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
      output_valid <= 1'b0;
      handed_over <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, pushes};
      read_pointer <= read_pointer + {2'd0, pop};
      queue_count <= queue_count + {2'd0, pushes} - {3'd0, pop};
      if (pop) begin
        output_valid <= 1'b1;
      end else if (cpl_valid & cpl_ready) begin
        output_valid <= 1'b0;
      end
      handed_over <= cpl_valid & cpl_ready & (output_entry[9:8] != STATUS_ERROR);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      output_entry <= queue_entry[read_pointer];
    end
    handed_over_tag <= output_entry[7:0];
  end

  assign idle = ~(|tag_busy) & (queue_count == 4'd0) & ~output_valid & ~handed_over;

  // checks
  count_never_underflows : assert property (@(posedge clk) disable iff (reset !== 1'b0) decrement |-> selected_count != 6'd0);
  count_never_overflows : assert property (@(posedge clk) disable iff (reset !== 1'b0) increment |-> selected_count != 6'h3f);
  take_of_free_tag : assert property (@(posedge clk) disable iff (reset !== 1'b0) take_valid |-> ~tag_busy[take_tag]);
  free_of_live_command : assert property (@(posedge clk) disable iff (reset !== 1'b0) decrement |-> live[retire_tag]);
  marker_of_timed_out_command : assert property (@(posedge clk) disable iff (reset !== 1'b0) marker |-> live[retire_tag] & timed_out[retire_tag]);
  filtered_of_live_command : assert property (@(posedge clk) disable iff (reset !== 1'b0) verdict_taken_command |-> live[verdict_tag]);
  pick_of_live_command : assert property (@(posedge clk) disable iff (reset !== 1'b0) pick_valid |-> live[pick_tag] & ~split_done[pick_tag]);
  mark_of_live_command : assert property (@(posedge clk) disable iff (reset !== 1'b0) mark_set |-> live[mark_tag] & ~timed_out[mark_tag]);
  count_zero_at_take : assert property (@(posedge clk) disable iff (reset !== 1'b0) take_valid |-> count[take_tag] == 6'd0);
  take_after_clearing : assert property (@(posedge clk) disable iff (reset !== 1'b0) clearing |-> ~take_valid & ~pick_valid);
  completion_queue_never_overflows : assert property (@(posedge clk) disable iff (reset !== 1'b0) queue_count <= 4'(QUEUE_DEPTH));

endmodule
