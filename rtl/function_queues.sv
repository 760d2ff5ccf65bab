// Command queues of the 64 functions, kept as linked lists over the 256 tags with no fixed depth.
// Each function has a head and a tail tag and every tag a next link. A push and a pop never fall in
// one cycle, so they share one function port, and every link, head and tail register has its own
// clock gate.
module function_queues (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enqueue_valid,
  input  logic [7:0]   enqueue_tag,
  input  logic [5:0]   enqueue_function,
  input  logic         pop_valid,
  input  logic [5:0]   pop_function,
  input  logic [7:0]   pop_tag,
  output logic [63:0]  nonempty,
  output logic [511:0] head_tag
);

  logic [7:0] next_tag [256];
  logic [7:0] head [64];
  logic [7:0] tail [64];

  for (genvar slot = 0; slot < 64; slot++) begin : g_head_tag
    assign head_tag[slot*8 +: 8] = head[slot];
  end

  // shared function port
  logic [5:0] port_function;
  logic [7:0] port_tail;
  logic       port_nonempty;

  assign port_function = pop_valid ? pop_function : enqueue_function;
  assign port_tail = tail[port_function];
  assign port_nonempty = nonempty[port_function];

  // A pop removes the head, which is the tag the splitter picked, so the head needs no selection.
  logic       pop_single;
  logic [7:0] pop_next;
  logic       enqueue_link;
  logic       head_write;
  logic [7:0] head_data;

  assign pop_single = pop_tag == port_tail;
  assign pop_next = next_tag[pop_tag];
  assign enqueue_link = enqueue_valid & port_nonempty;
  assign head_write = (pop_valid & ~pop_single) | (enqueue_valid & ~port_nonempty);
  assign head_data = pop_valid ? pop_next : enqueue_tag;

  // links
  for (genvar tag = 0; tag < 256; tag++) begin : g_link
    logic link_clock;

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (enqueue_link & (port_tail == 8'(tag))),
      .test_enable (scan_en),
      .gated_clk   (link_clock)
    );

    logic [7:0] link;

    always_ff @(posedge link_clock) begin
      link <= enqueue_tag;
    end

    assign next_tag[tag] = link;
  end

  // head, tail and occupancy per function
  for (genvar slot = 0; slot < 64; slot++) begin : g_queue
    logic       selected;
    logic       head_clock;
    logic       tail_clock;
    logic [7:0] head_register;
    logic [7:0] tail_register;

    assign selected = port_function == 6'(slot);

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_write & selected),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (enqueue_valid & selected),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      head_register <= head_data;
    end

    always_ff @(posedge tail_clock) begin
      tail_register <= enqueue_tag;
    end

    assign head[slot] = head_register;
    assign tail[slot] = tail_register;

    always_ff @(posedge clk) begin
      if (reset) begin
        nonempty[slot] <= 1'b0;
      end else if (enqueue_valid & selected) begin
        nonempty[slot] <= 1'b1;
      end else if (pop_valid & pop_single & selected) begin
        nonempty[slot] <= 1'b0;
      end
    end
  end

  // checks
  pop_only_when_nonempty : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      pop_valid |-> nonempty[pop_function]);
  pop_of_head : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      pop_valid |-> pop_tag == head[pop_function]);
  push_apart_from_pop : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      ~(pop_valid & enqueue_valid));

endmodule
