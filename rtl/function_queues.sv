// Per-function command queues as linked lists over tags.
// Each function keeps a head and a tail tag and every tag a next link, so the 64 queues share the
// 256 tags without a fixed depth. A push and a pop on one function may meet in the same cycle,
// also when the queue holds a single command.
module function_queues (
  input  logic         clk,
  input  logic         reset,
  input  logic         enqueue_valid,
  input  logic [7:0]   enqueue_tag,
  input  logic [5:0]   enqueue_function,
  input  logic         pop_valid,
  input  logic [5:0]   pop_function,
  output logic [63:0]  nonempty,
  output logic [511:0] head_tag
);

  logic [7:0] next_tag [256];
  logic [7:0] head [64];
  logic [7:0] tail [64];

  for (genvar slot = 0; slot < 64; slot++) begin : g_head
    assign head_tag[slot*8 +: 8] = head[slot];
  end

  // pop side
  logic [7:0] pop_head;
  logic [7:0] pop_tail;
  logic       pop_single;
  logic [7:0] pop_next;

  assign pop_head = head[pop_function];
  assign pop_tail = tail[pop_function];
  assign pop_single = pop_head == pop_tail;
  assign pop_next = next_tag[pop_head];

  // push side
  // A push onto a queue whose only command leaves in this cycle starts the queue afresh.
  logic [7:0] enqueue_tail;
  logic       emptied;
  logic       enqueue_link;

  assign enqueue_tail = tail[enqueue_function];
  assign emptied = pop_valid & pop_single & (pop_function == enqueue_function);
  assign enqueue_link = enqueue_valid & nonempty[enqueue_function] & ~emptied;

  always_ff @(posedge clk) begin
    if (enqueue_link) begin
      next_tag[enqueue_tail] <= enqueue_tag;
    end
  end

  for (genvar slot = 0; slot < 64; slot++) begin : g_queue
    logic push_here;
    logic pop_here;

    assign push_here = enqueue_valid & (enqueue_function == 6'(slot));
    assign pop_here = pop_valid & (pop_function == 6'(slot));

    always_ff @(posedge clk) begin
      if (reset) begin
        nonempty[slot] <= 1'b0;
      end else if (push_here) begin
        nonempty[slot] <= 1'b1;
      end else if (pop_here & pop_single) begin
        nonempty[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push_here & ~enqueue_link) begin
        head[slot] <= enqueue_tag;
      end else if (pop_here & ~pop_single) begin
        head[slot] <= pop_next;
      end
      if (push_here) begin
        tail[slot] <= enqueue_tag;
      end
    end
  end

  // checks
  pop_only_when_nonempty : assert property (@(posedge clk) disable iff (reset) pop_valid |-> nonempty[pop_function]);

endmodule
