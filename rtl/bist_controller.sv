// After a start, the memory BIST controller runs March C- over the four macro groups in turn. It
// issues one operation a cycle on a bus shared by every collar, with only the current group
// selected. Once the last read is compared, it pulses reinit to reinitialize the core and then sets
// done.
module bist_controller (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        reinit,
  output logic        active,
  output logic        ports_closed,
  output logic [13:0] select,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic        ram_pattern,
  output logic        ram_check,
  output logic        ram_clear
);

  import ia_pkg::*;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_MARCH,
    STEP_DRAIN,
    STEP_REINIT
  } step_t;

  // Three cycles cover the collar register, the macro read and the compare.
  localparam logic [1:0] DRAIN_LAST = 2'd2;
  localparam logic [1:0] REINIT_LAST = 2'd3;

  localparam logic [1:0] GROUP_DIRECTORY = 2'd0;
  localparam logic [1:0] GROUP_ITAG = 2'd1;
  localparam logic [1:0] GROUP_CURSOR = 2'd2;
  localparam logic [1:0] GROUP_STATE = 2'd3;

  step_t       step;
  logic [1:0]  group;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic [1:0]  count;

  logic        two_ops;
  logic        descending;
  logic [7:0]  last_address;
  logic        element_end;
  logic        op_write;
  logic        op_pattern;
  logic [13:0] group_select;
  logic        march_end;

  // current operation
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = (group == GROUP_ITAG || group == GROUP_CURSOR) ? 8'd63 : 8'd255;
  assign element_end = descending ? (address == 8'd0) : (address == last_address);
  assign op_write = (element == 3'd0) || (two_ops && second);
  assign march_end = element_end && (element == 3'd5) && (group == GROUP_STATE);

  always_comb begin
    if (op_write) begin
      op_pattern = (element == 3'd1) || (element == 3'd3);
    end else begin
      op_pattern = (element == 3'd2) || (element == 3'd4);
    end
  end

  always_comb begin
    group_select = '0;
    case (group)
      GROUP_DIRECTORY: group_select[MACRO_DIRECTORY +: 4] = 4'hf;
      GROUP_ITAG: group_select[MACRO_ITAG +: 4] = 4'hf;
      GROUP_CURSOR: group_select[MACRO_CURSOR +: 4] = 4'hf;
      default: begin
        group_select[MACRO_COMMAND_STATE] = 1'b1;
        group_select[MACRO_PAYLOAD] = 1'b1;
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_IDLE;
      done <= 1'b0;
      reinit <= 1'b0;
      active <= 1'b0;
      select <= '0;
      ram_ce <= 1'b0;
      ram_check <= 1'b0;
      ram_clear <= 1'b0;
    end else begin
      ram_clear <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_MARCH;
            done <= 1'b0;
            active <= 1'b1;
            ram_clear <= 1'b1;
          end
        end

        STEP_MARCH: begin
          select <= group_select;
          ram_ce <= 1'b1;
          ram_check <= !op_write;
          if (march_end) begin
            step <= STEP_DRAIN;
          end
        end

        STEP_DRAIN: begin
          select <= '0;
          ram_ce <= 1'b0;
          ram_check <= 1'b0;
          if (count == DRAIN_LAST) begin
            step <= STEP_REINIT;
            reinit <= 1'b1;
          end
        end

        default: begin
          if (count == REINIT_LAST) begin
            step <= STEP_IDLE;
            reinit <= 1'b0;
            active <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // The mbist mode's case analysis is set on the active register, so busy must not be a second
  // flop that synthesis could merge with it.
  assign busy = active;

  // The ports close in the cycle after the start is decided, one cycle ahead of the active register,
  // so that nothing is taken in the cycle between the decision and the march.
  assign ports_closed = active | start;

  always_ff @(posedge clk) begin
    ram_we <= op_write;
    ram_addr <= address;
    ram_pattern <= op_pattern;
  end

  // march counters
  always_ff @(posedge clk) begin
    if (reset || step == STEP_IDLE) begin
      group <= GROUP_DIRECTORY;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (step == STEP_MARCH) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!element_end) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
        end else begin
          group <= group + 2'd1;
          element <= 3'd0;
          address <= 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || step == STEP_IDLE || step == STEP_MARCH) begin
      count <= 2'd0;
    end else if (step == STEP_DRAIN && count == DRAIN_LAST) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  // The grid budget allows four macros active at once.
  a_select_at_most_four: assert property (@(posedge clk) disable iff (reset) $countones(select) <= 4);

endmodule
