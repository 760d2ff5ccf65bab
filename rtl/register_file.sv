// The register file holds the software registers and performs each access from the register port,
// which completes a cycle later, or once a pending directory clear has been taken. Function enables
// are handed to the allocator one at a time, and a function reads as enabled only when the
// allocator reports its row cleared.
module register_file (
  input  logic          clk,
  input  logic          reset,

  input  logic          access_valid,
  input  logic          access_write,
  input  logic [9:0]    access_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]   access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic          access_done,
  output logic [31:0]   access_rdata,

  output logic [63:0]   func_enable,
  output logic [1023:0] func_rid,
  output logic [23:0]   timeout_ticks,

  output logic          dir_clear_valid,
  input  logic          dir_clear_ready,
  output logic [5:0]    dir_clear_function,

  output logic          enable_req_valid,
  input  logic          enable_req_ready,
  output logic [5:0]    enable_req_function,
  input  logic          enable_done,
  input  logic [5:0]    enable_done_function,

  input  logic          soft_reset,
  input  logic          agent_idle,
  input  logic          port_offered,
  input  logic [63:0]   disable_settling,
  input  logic          sweep_busy,
  input  logic          drop_completion,
  input  logic [5:0]    drop_bits,

  output logic          bist_start,
  input  logic          bist_busy,
  input  logic          bist_done,
  input  logic [13:0]   bist_fail
);

  import ia_pkg::*;

  logic        waiting;
  logic        request;
  logic        blocked;
  logic        perform;
  logic        write;
  logic        is_function;
  logic [5:0]  function_index;

  logic [63:0] enabled;
  logic [63:0] pending;
  logic [63:0] requested;
  logic [63:0] enabled_next;
  logic [63:0] pending_next;
  logic [63:0] requested_next;
  logic [63:0] needed;
  logic [5:0]  needed_first;

  logic [15:0] rid [64];
  logic        start_refused;
  logic [15:0] dropped_completions;
  logic [15:0] dropped_bits;
  logic        status_idle;
  logic [31:0] read_value;

  // access
  assign request = access_valid || waiting;
  assign is_function = (access_addr[9:6] == 4'd1);
  assign function_index = access_addr[5:0];
  assign blocked = access_write && (access_addr == REG_DIR_CLEAR) && dir_clear_valid && !dir_clear_ready;
  assign perform = request && !blocked;
  assign write = perform && access_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      access_done <= 1'b0;
    end else begin
      waiting <= request && blocked;
      access_done <= perform;
    end
  end

  // read
  // A command, snoop or completion offered at a port counts as work, so a BIST start is refused in the
  // cycle that could also take it.
  assign status_idle = agent_idle && !port_offered && !sweep_busy && (pending == '0) && !dir_clear_valid;

  always_comb begin
    read_value = '0;
    if (is_function) begin
      read_value = {14'd0, pending[function_index], enabled[function_index], rid[function_index]};
    end else begin
      case (access_addr)
        REG_AGENT_ID: read_value = AGENT_ID;
        REG_STATUS: read_value = {27'd0, start_refused, bist_done, bist_busy, sweep_busy, status_idle};
        REG_TIMEOUT: read_value = {8'd0, timeout_ticks};
        REG_BIST_FAIL: read_value = {18'd0, bist_fail};
        REG_DROP_COUNT: read_value = {dropped_bits, dropped_completions};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (perform && !access_write) begin
      access_rdata <= read_value;
    end else begin
      access_rdata <= '0;
    end
  end

  // timeout
  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_ticks <= TIMEOUT_RESET;
    end else if (write && access_addr == REG_TIMEOUT) begin
      timeout_ticks <= access_wdata[23:0];
    end
  end

  // BIST start, taken only when the agent is idle and BIST is not running
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_start <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (write && access_addr == REG_BIST_CONTROL && access_wdata[0]) begin
        if (status_idle && !bist_busy) begin
          bist_start <= 1'b1;
          start_refused <= 1'b0;
        end else begin
          start_refused <= 1'b1;
        end
      end
    end
  end

  // directory clear
  // A clear written while BIST runs is dropped, since the directory is written anew after BIST.
  always_ff @(posedge clk) begin
    if (reset) begin
      dir_clear_valid <= 1'b0;
    end else if (write && access_addr == REG_DIR_CLEAR && !bist_busy) begin
      dir_clear_valid <= 1'b1;
    end else if (dir_clear_ready) begin
      dir_clear_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write && access_addr == REG_DIR_CLEAR) begin
      dir_clear_function <= access_wdata[5:0];
    end
  end

  // dropped completions and vector bits, saturating
  always_ff @(posedge clk) begin
    if (reset || (write && access_addr == REG_DROP_COUNT)) begin
      dropped_completions <= '0;
      dropped_bits <= '0;
    end else begin
      if (drop_completion && dropped_completions != 16'hffff) begin
        dropped_completions <= dropped_completions + 16'd1;
      end
      if ({1'b0, dropped_bits} + {11'd0, drop_bits} > 17'h0ffff) begin
        dropped_bits <= 16'hffff;
      end else begin
        dropped_bits <= dropped_bits + {10'd0, drop_bits};
      end
    end
  end

  // requester IDs
  always_ff @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      if (reset) begin
        rid[index] <= '0;
      end else if (write && is_function && function_index == 6'(index)) begin
        rid[index] <= access_wdata[15:0];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      func_rid[index * 16 +: 16] = rid[index];
    end
  end

  // function enables
  always_comb begin
    enabled_next = enabled;
    pending_next = pending;
    requested_next = requested;

    if (enable_done) begin
      requested_next[enable_done_function] = 1'b0;
      if (pending[enable_done_function]) begin
        enabled_next[enable_done_function] = 1'b1;
        pending_next[enable_done_function] = 1'b0;
      end
    end

    if (enable_req_valid && enable_req_ready) begin
      requested_next[enable_req_function] = 1'b1;
    end

    // Disabling takes effect at once. An enable already sent runs on, and its done is ignored.
    if (write && is_function) begin
      if (!access_wdata[16]) begin
        enabled_next[function_index] = 1'b0;
        pending_next[function_index] = 1'b0;
      end else if (!enabled[function_index] && !pending[function_index]) begin
        pending_next[function_index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || soft_reset) begin
      enabled <= '0;
      pending <= '0;
      requested <= '0;
    end else begin
      enabled <= enabled_next;
      pending <= pending_next;
      requested <= requested_next;
    end
  end

  assign func_enable = enabled;

  // enable requests to the allocator, lowest function first
  // An enable that follows a disable waits until the timeout scan has visited every tag with the
  // function seen as disabled, so that commands live across the disable are marked timed out.
  assign needed = pending & ~requested & ~disable_settling;

  always_comb begin
    needed_first = '0;
    for (int index = 63; index >= 0; index--) begin
      if (needed[index]) begin
        needed_first = 6'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || soft_reset) begin
      enable_req_valid <= 1'b0;
    end else if (!enable_req_valid || enable_req_ready) begin
      enable_req_valid <= 1'b0;
      if (needed != '0 && !(enable_req_valid && enable_req_function == needed_first)) begin
        enable_req_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!enable_req_valid || enable_req_ready) begin
      enable_req_function <= needed_first;
    end
  end

endmodule
