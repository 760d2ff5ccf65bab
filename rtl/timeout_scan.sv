// The timeout scan marks live commands that are too old or whose function is disabled. Each take
// writes the function and the current tick into the command state word of its tag, and in every
// phase 3 the scan reads the word of one tag, so every tag is visited once a tick. A take of the
// same tag in the two cycles after the read cancels the mark, because the word read belongs to the
// tag's previous command.
module timeout_scan
  import ia_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   phase,
  input  logic         bist_active,
  input  logic [23:0]  timeout_ticks,
  input  logic [63:0]  func_enable,
  output logic [63:0]  disable_settling,
  input  logic         take_valid,
  input  logic [7:0]   take_tag,
  input  logic [5:0]   take_function,
  input  logic [255:0] tag_live,
  input  logic [255:0] timed_out,
  output logic         mark_valid,
  input  logic         mark_ready,
  output logic [7:0]   mark_tag,
  output logic [5:0]   mark_function,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [31:0]  ram_wdata,
  // bits 31:30 of the state word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ram_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // tick counter
  logic [9:0]  cycle_count;
  logic [23:0] now;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= 10'd0;
      now <= 24'd0;
    end else begin
      cycle_count <= cycle_count + 10'd1;
      if (cycle_count == 10'h3ff) begin
        now <= now + 24'd1;
      end
    end
  end

  // scan read in phase 3
  // A word that reaches the test while an earlier mark still waits for the allocator is dropped and
  // the pointer goes back to its tag, so that tag is read again in the next frame.
  logic       candidate_valid;
  logic [7:0] scan_pointer;
  logic       scan_read;
  logic       read_valid;
  logic [7:0] read_tag;
  logic       age_valid;
  logic       cancel;
  logic       rewind;

  assign scan_read = (phase == 2'd3) & ~bist_active;
  assign rewind = age_valid & candidate_valid & ~cancel;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_pointer <= 8'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= scan_read;
      if (scan_read) begin
        scan_pointer <= scan_pointer + 8'd1;
      end else if (rewind) begin
        scan_pointer <= read_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      read_tag <= scan_pointer;
    end
  end

  // The read word is registered in phase 0, which keeps the macro output off the age compare. A
  // take of the tag in any cycle up to the test cancels the mark.
  logic        word_valid;
  logic [29:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid & ~(take_valid & (take_tag == read_tag));
    end
  end

  always_ff @(posedge clk) begin
    word <= ram_rdata[29:0];
  end

  // age in phase 1, registered, and tested in phase 2
  // The subtraction and the compare are a cycle apart, since together they did not fit the period.
  logic [5:0]  read_function;
  logic [23:0] read_stamp;
  logic [23:0] age;
  logic        age_enabled;
  logic        expired;
  logic        retaken;

  assign read_function = word[5:0];
  assign read_stamp = word[29:6];
  assign retaken = take_valid & (take_tag == read_tag);

  always_ff @(posedge clk) begin
    if (reset) begin
      age_valid <= 1'b0;
    end else begin
      age_valid <= word_valid & ~retaken;
    end
  end

  always_ff @(posedge clk) begin
    age <= now - read_stamp;
    age_enabled <= func_enable[read_function] & ~disable_settling[read_function];
  end

  // disables seen by a whole pass
  // A function disabled while commands are live stays disabled for the test until a whole pass of the
  // scan has ended after the disable, even if it is enabled again meanwhile. Tags are tested in order,
  // each once a pass, so a pass ends when the test of tag 255 is not rewound. With no tag live there
  // is nothing left to mark, and no command of a disabled function can be taken, so the flags clear.
  logic [63:0] enable_before;
  logic [63:0] disabled_this_pass;
  logic [63:0] disabled_last_pass;
  logic [63:0] falling;
  logic        pass_end;
  logic        none_live;

  assign falling = enable_before & ~func_enable;
  assign pass_end = age_valid & ~rewind & (read_tag == 8'hff);
  assign none_live = (tag_live == '0);
  assign disable_settling = disabled_this_pass | disabled_last_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_before <= '0;
      disabled_this_pass <= '0;
      disabled_last_pass <= '0;
    end else begin
      enable_before <= func_enable;
      if (none_live) begin
        disabled_this_pass <= '0;
        disabled_last_pass <= '0;
      end else if (pass_end) begin
        disabled_last_pass <= disabled_this_pass;
        disabled_this_pass <= falling;
      end else begin
        disabled_this_pass <= disabled_this_pass | falling;
      end
    end
  end

  assign expired = (age > timeout_ticks) | ~age_enabled;

  // mark
  logic still_markable;
  logic load;

  assign still_markable = tag_live[mark_tag] & ~timed_out[mark_tag];
  assign mark_valid = candidate_valid & still_markable & ~bist_active;
  assign cancel = ~still_markable | (mark_valid & mark_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else if (load) begin
      candidate_valid <= expired & ~retaken;
    end else if (cancel) begin
      candidate_valid <= 1'b0;
    end
  end

  logic [5:0] age_function;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      age_function <= read_function;
    end
  end

  assign load = age_valid & (~candidate_valid | cancel);

  always_ff @(posedge clk) begin
    if (load) begin
      mark_tag <= read_tag;
      mark_function <= age_function;
    end
  end

  // command state macro: written at take, read by the scan in phase 3
  assign ram_ce = take_valid | scan_read;
  assign ram_we = take_valid;
  assign ram_addr = take_valid ? take_tag : scan_pointer;
  assign ram_wdata = {2'd0, now, take_function};

  // checks
  state_write_not_in_phase_3 : assert property (@(posedge clk) disable iff (reset !== 1'b0) take_valid |-> phase != 2'd3);
  mark_of_live_command : assert property (@(posedge clk) disable iff (reset !== 1'b0) mark_valid |-> tag_live[mark_tag] & ~timed_out[mark_tag]);

endmodule
