// One lane of the ITag row update. Each cycle it updates the entry whose load bit is set, from the
// macro read data or, for the second operation of a frame on the same function, from its own
// registered entry. An entry holds valid (bit 0), orphan (bit 1), the command tag (9:2) and the
// completions counted (13:10).
module matcher_lane #(
  parameter int ENTRIES = 1
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic [ENTRIES-1:0]       load,
  input  logic                     bypass,
  input  logic [1:0]               kind,
  input  logic [ENTRIES-1:0]       select,
  input  logic [3:0]               count_limit,
  input  logic [7:0]               tag,
  input  logic [ENTRIES-1:0][13:0] read_entry,
  output logic [ENTRIES-1:0][13:0] entry,
  output logic [ENTRIES-1:0]       freed,
  output logic [ENTRIES-1:0]       pushed,
  output logic [ENTRIES-1:0]       unpushed,
  output logic [ENTRIES-1:0]       dropped
);

  localparam logic [1:0] ROW_COMPLETE = 2'd0;
  localparam logic [1:0] ROW_ALLOCATE = 2'd1;
  localparam logic [1:0] ROW_ORPHAN = 2'd2;

  // entry taken this cycle
  logic [13:0] current;
  logic        selected;

  always_comb begin
    current = '0;
    selected = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (load[index]) begin
        current = current | (bypass ? entry[index] : read_entry[index]);
        selected = selected | select[index];
      end
    end
  end

  logic       entry_valid;
  logic       entry_orphan;
  logic [7:0] entry_tag;
  logic [3:0] entry_count;
  logic [3:0] next_count;
  logic       hit;
  logic       done;

  assign entry_valid = current[0];
  assign entry_orphan = current[1];
  assign entry_tag = current[9:2];
  assign entry_count = current[13:10];
  assign next_count = entry_count + 4'd1;
  assign hit = selected & entry_valid;
  assign done = hit & (next_count >= count_limit);

  // update by operation kind
  logic [13:0] updated;
  logic        free_now;
  logic        push_now;
  logic        unpushed_now;
  logic        drop_now;

  // A freed entry keeps its tag so that the retirement push can take it
  // from the row register. A vector bit that pushes nothing is flagged, so
  // the FIFO room held for it can be given back.
  always_comb begin
    updated = current;
    free_now = 1'b0;
    push_now = 1'b0;
    unpushed_now = 1'b0;
    drop_now = 1'b0;
    case (kind)
      ROW_COMPLETE: begin
        drop_now = selected & ~entry_valid;
        if (done) begin
          updated = {4'd0, entry_tag, 2'b00};
          free_now = 1'b1;
          push_now = ~entry_orphan;
        end else if (hit) begin
          updated[13:10] = next_count;
        end
        unpushed_now = selected & ~push_now;
      end
      ROW_ALLOCATE: begin
        if (selected) begin
          updated = {4'd0, tag, 2'b01};
        end
      end
      ROW_ORPHAN: begin
        if (entry_valid && (entry_tag == tag)) begin
          updated[1] = 1'b1;
        end
      end
      default: begin
        updated = '0;
      end
    endcase
  end

  // entry and flag registers
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (load[index]) begin
        entry[index] <= updated;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (reset) begin
        freed[index] <= 1'b0;
        pushed[index] <= 1'b0;
        unpushed[index] <= 1'b0;
        dropped[index] <= 1'b0;
      end else if (load[index]) begin
        freed[index] <= free_now;
        pushed[index] <= push_now;
        unpushed[index] <= unpushed_now;
        dropped[index] <= drop_now;
      end
    end
  end

endmodule
