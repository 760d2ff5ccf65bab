// Retirement FIFO of the completion matcher. A freed row arrives as one group of 32 tags with a
// mask of the entries to push, and an orphan marker as a group of one. Group registers keep them in
// order, and the head group pushes its lowest masked entry a cycle into the 64-entry FIFO, whose
// oldest entry waits in an output register.
module completion_fifo #(
  parameter int GROUPS = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             row_valid,
  input  logic [31:0]      row_mask,
  input  logic [31:0][7:0] row_tags,
  input  logic             marker_valid,
  input  logic [7:0]       marker_tag,
  output logic             group_done,
  output logic             retire_valid,
  input  logic             retire_ready,
  output logic [7:0]       retire_tag,
  output logic             retire_marker,
  output logic [6:0]       count
);

  // group registers
  logic [GROUPS-1:0]            group_valid;
  logic [GROUPS-1:0][31:0]      group_mask;
  logic [GROUPS-1:0][31:0][7:0] group_tags;
  logic [GROUPS-1:0]            group_marker;
  logic [1:0]                   group_head;
  logic [1:0]                   group_tail;

  logic        load;
  logic [31:0] load_mask;
  logic [7:0]  load_first_tag;

  assign load = row_valid | marker_valid;
  assign load_mask = marker_valid ? 32'h0000_0001 : row_mask;
  assign load_first_tag = marker_valid ? marker_tag : row_tags[0];

  function automatic logic [1:0] next_group(logic [1:0] index);
    return (index == 2'(GROUPS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // serializer
  logic [31:0] head_mask;
  logic [31:0] lowest;
  logic [31:0] remaining;
  logic [7:0]  push_tag;
  logic        push_marker;
  logic        push;

  assign head_mask = group_mask[group_head];
  assign lowest = head_mask & (~head_mask + 32'd1);
  assign remaining = head_mask & ~lowest;
  assign push = group_valid[group_head];
  assign push_marker = group_marker[group_head];
  assign group_done = push & (remaining == '0);

  always_comb begin
    push_tag = '0;
    for (int index = 0; index < 32; index++) begin
      if (lowest[index]) begin
        push_tag = push_tag | group_tags[group_head][index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= '0;
      group_head <= '0;
      group_tail <= '0;
    end else begin
      if (load) begin
        group_valid[group_tail] <= 1'b1;
        group_tail <= next_group(group_tail);
      end
      if (group_done) begin
        group_valid[group_head] <= 1'b0;
        group_head <= next_group(group_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      group_mask[group_tail] <= load_mask;
      group_marker[group_tail] <= marker_valid;
      group_tags[group_tail][0] <= load_first_tag;
      group_tags[group_tail][31:1] <= row_tags[31:1];
    end
    if (push) begin
      group_mask[group_head] <= remaining;
    end
  end

  // FIFO storage behind the output register
  logic [63:0][7:0] fifo_tag;
  logic [63:0]      fifo_marker;
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [6:0]       stored;
  logic             pop;
  logic             output_load;
  logic             from_storage;
  logic             store;

  assign pop = retire_valid & retire_ready;
  assign output_load = ~retire_valid | pop;
  assign from_storage = output_load & (stored != 7'd0);
  assign store = push & ~(output_load & (stored == 7'd0));

  always_ff @(posedge clk) begin
    if (store) begin
      fifo_tag[write_pointer] <= push_tag;
      fifo_marker[write_pointer] <= push_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      retire_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (from_storage) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + 7'(store) - 7'(from_storage);
      if (output_load) begin
        retire_valid <= (stored != 7'd0) | push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_storage) begin
      retire_tag <= fifo_tag[read_pointer];
      retire_marker <= fifo_marker[read_pointer];
    end else if (output_load && push) begin
      retire_tag <= push_tag;
      retire_marker <= push_marker;
    end
  end

  assign count = stored + 7'(retire_valid);

  // assertions
  assert property (@(posedge clk) disable iff (reset !== 1'b0) store |-> (stored != 7'd64));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) push |-> (count != 7'd64));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) load |-> !group_valid[group_tail]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(row_valid && marker_valid));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) row_valid |-> (row_mask != '0));

endmodule
