// The register port carries each access from cfg_clk to clk by a four-phase handshake. The cfg side
// holds the host's fields and raises a request level, and the core side runs the access once the
// level has passed its synchronizer, then holds the read data and raises an acknowledge level. Only
// the levels pass through synchronizers, and the fields are stable whenever the other side samples
// them.
module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // cfg side
  logic        host_request;
  logic        request;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack_seen;
  logic        busy_seen;
  logic        host_start;

  // core side
  logic        request_seen;
  logic        core_busy;
  logic        core_ack;
  logic        core_start;
  logic [31:0] read_data;

  // cfg side
  always_ff @(posedge cfg_clk) begin
    host_request <= reg_req;
  end

  sync_cell u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  sync_cell u_busy_sync (
    .clk (cfg_clk),
    .d   (core_busy),
    .q   (busy_seen)
  );

  // A new request waits until the core is out of its last access. After a cfg reset that
  // access can still be running, and its acknowledge must not be taken for the new one.
  assign host_start = !cfg_reset && host_request && !request && !reg_ack && !ack_seen && !busy_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (host_start) begin
      request <= 1'b1;
    end else if (request && ack_seen) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= read_data;
    end else if (reg_ack && !host_request) begin
      reg_ack <= 1'b0;
    end
  end

  // The fields are not reset, so a cfg reset can never change them under a core capture.
  always_ff @(posedge cfg_clk) begin
    if (host_start) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // core side
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign core_start = request_seen && !core_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= core_start;
      if (core_start) begin
        core_busy <= 1'b1;
      end else if (core_busy && !core_ack && access_done) begin
        core_ack <= 1'b1;
      end else if (core_ack && !request_seen) begin
        core_ack <= 1'b0;
        core_busy <= 1'b0;
      end
    end
  end

  // held fields cross here, stable since the request rose
  always_ff @(posedge clk) begin
    if (core_start && !core_reset) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_busy && !core_ack && access_done) begin
      read_data <= access_rdata;
    end
  end

endmodule
