// Self-checking top-level testbench of the invalidation agent
`timescale 1ns/1ps

module invalidation_agent_tb;
  import ia_reference::*;

  // ports
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         iommu_cmd_valid;
  logic         iommu_cmd_ready;
  logic [127:0] iommu_cmd_data;
  logic         iommu_snoop_valid;
  logic         iommu_snoop_ready;
  logic [31:0]  iommu_snoop_data;
  logic         iommu_cpl_valid;
  logic         iommu_cpl_ready;
  logic [31:0]  iommu_cpl_data;
  logic         rp_desc_valid;
  logic         rp_desc_ready;
  logic [127:0] rp_desc_data;
  logic         rp_cpl_valid;
  logic         rp_cpl_ready;
  logic [63:0]  rp_cpl_data;
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  invalidation_agent dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .iommu_cmd_valid   (iommu_cmd_valid),
    .iommu_cmd_ready   (iommu_cmd_ready),
    .iommu_cmd_data    (iommu_cmd_data),
    .iommu_snoop_valid (iommu_snoop_valid),
    .iommu_snoop_ready (iommu_snoop_ready),
    .iommu_snoop_data  (iommu_snoop_data),
    .iommu_cpl_valid   (iommu_cpl_valid),
    .iommu_cpl_ready   (iommu_cpl_ready),
    .iommu_cpl_data    (iommu_cpl_data),
    .rp_desc_valid     (rp_desc_valid),
    .rp_desc_ready     (rp_desc_ready),
    .rp_desc_data      (rp_desc_data),
    .rp_cpl_valid      (rp_cpl_valid),
    .rp_cpl_ready      (rp_cpl_ready),
    .rp_cpl_data       (rp_cpl_data),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // register map
  localparam bit [9:0] AGENT_ID_ADDRESS = 10'h000;
  localparam bit [9:0] STATUS_ADDRESS = 10'h001;
  localparam bit [9:0] TIMEOUT_ADDRESS = 10'h002;
  localparam bit [9:0] BIST_CONTROL_ADDRESS = 10'h003;
  localparam bit [9:0] BIST_FAIL_ADDRESS = 10'h004;
  localparam bit [9:0] DIR_CLEAR_ADDRESS = 10'h005;
  localparam bit [9:0] DROP_COUNT_ADDRESS = 10'h006;
  localparam bit [9:0] FUNCTION_ADDRESS = 10'h040;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_SWEEP = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_REFUSED = 4;

  localparam int DEVICE_NORMAL = 0;
  localparam int DEVICE_HOLD = 1;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // run settings
  string test;
  real period_ns;
  int unsigned seed;
  longint max_cycles;
  ia_model model;
  longint cycle;

  // quiet window: every ready and valid output of the clk ports low
  longint quiet_from;
  longint quiet_until;
  bit quiet_reported;
  int quiet_violations;
  longint quiet_first_violation;
  longint quiet_last_violation;
  bit [4:0] quiet_signals;
  bit trace;
  bit protocol_exempt;
  longint reset_model_at;
  bit checking;

  // clocks
  initial begin
    clk = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock runs at 10 ns with an odd offset, so its edges wander against clk.
  initial begin
    cfg_clk = 1'b0;
    #3.37;
    forever begin
      #5.0;
      cfg_clk = ~cfg_clk;
    end
  end

  // -------------------------------------------------------------------------------------------
  // stimulus queues

  typedef struct {
    bit [127:0] word;
    longint earliest;
  } command_item_t;

  typedef struct {
    bit [31:0] word;
    longint earliest;
  } snoop_item_t;

  command_item_t command_queue[$];
  snoop_item_t snoop_queue[$];
  bit command_offered;
  bit snoop_offered;
  int command_gap_percent;
  int snoop_gap_percent;
  int desc_ready_percent;
  int cpl_ready_percent;

  int tag_pending[256];
  int pending_total;

  // -------------------------------------------------------------------------------------------
  // device model behind the root port

  typedef struct {
    int func;
    bit [15:0] rid;
    int itag;
    longint ready;
    int count;
    int left;
    bit hold;
    bit [127:0] word;
  } request_t;

  request_t requests[$];
  int device_mode[FUNCTIONS];
  int device_count[FUNCTIONS];
  int device_extra[FUNCTIONS];
  int device_delay_min;
  int device_delay_max;
  int device_backlog;

  bit [63:0] raw_queue[$];
  longint raw_earliest[$];
  bit raw_consume[$];

  bit root_cpl_offered;
  bit root_cpl_raw;
  bit root_cpl_consume;
  request_t root_cpl_request;

  // port monitors
  bit desc_previous_valid;
  bit desc_previous_taken;
  bit [127:0] desc_previous_data;
  bit cpl_previous_valid;
  bit cpl_previous_taken;
  bit [31:0] cpl_previous_data;
  bit [3:0] command_take_history;
  bit [3:0] command_ready_history;
  logic [163:0] outputs_at_edge;
  int snoop_wait_cycles;
  int snoop_wait_command_offered;

  // throughput record
  longint desc_times[$];
  longint root_cpl_times[$];
  bit root_cpl_gapless[$];
  bit root_cpl_gap;

  // last transfers, for directed checks
  bit [127:0] last_descriptor;
  longint descriptor_count;
  bit [31:0] completion_log_word[$];
  longint completion_log_cycle[$];
  bit log_completions;
  bit [127:0] descriptor_log[$];
  bit log_descriptors;
  longint last_snoop_take;
  longint last_command_take;
  longint desc_ready_off_after;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic void expect_true(bit condition, string text);
    if (!condition)
      model.fail(text);
  endfunction

  function automatic void close_quiet_window();
    if (quiet_violations != 0)
      $display("  quiet window %0d to %0d: %0d cycles with outputs active (cmd_ready, snoop_ready, cpl_valid, desc_valid, rp_cpl_ready = %b), first %0d, last %0d",
               quiet_from, quiet_until, quiet_violations, quiet_signals, quiet_first_violation, quiet_last_violation);
    quiet_violations = 0;
    quiet_signals = '0;
  endfunction

  function automatic bit ports_quiet_now();
    return cycle >= quiet_from && cycle <= quiet_until;
  endfunction

  // -------------------------------------------------------------------------------------------
  // clk domain: inputs change at the falling edge, outputs are sampled a quarter period later

  function automatic void device_offer();
    int best;
    int ready_count;
    bit [31:0] vector;
    if (root_cpl_offered)
      return;
    if (raw_queue.size() != 0 && raw_earliest[0] <= cycle) begin
      rp_cpl_valid = 1'b1;
      rp_cpl_data = raw_queue.pop_front();
      void'(raw_earliest.pop_front());
      root_cpl_consume = raw_consume.pop_front();
      root_cpl_raw = 1'b1;
      root_cpl_offered = 1'b1;
      return;
    end
    best = -1;
    ready_count = 0;
    foreach (requests[i])
      if (!requests[i].hold && requests[i].ready <= cycle) begin
        ready_count++;
        if (best < 0 || requests[i].ready < requests[best].ready)
          best = i;
      end
    if (best >= 0 && ready_count >= device_backlog) begin
      root_cpl_request = requests[best];
      requests.delete(best);
      vector = 32'd1 << root_cpl_request.itag;
      rp_cpl_valid = 1'b1;
      rp_cpl_data = root_completion_word(root_cpl_request.rid, vector, root_cpl_request.count[2:0]);
      root_cpl_raw = 1'b0;
      root_cpl_offered = 1'b1;
      return;
    end
    rp_cpl_valid = 1'b0;
    rp_cpl_data = {$urandom(), $urandom()};
  endfunction

  function automatic void device_receive(bit [127:0] word);
    request_t request;
    request.func = word[21:16];
    request.rid = word[15:0];
    request.itag = word[26:22];
    request.word = word;
    // C1: one (function, ITag) is never out twice
    foreach (requests[i])
      if (requests[i].func == request.func && requests[i].itag == request.itag)
        fail($sformatf("two outstanding descriptors with function %0d ITag %0d: %s", request.func, request.itag,
                       model.descriptor_text(word)));
    request.count = device_count[request.func];
    request.left = request.count;
    request.hold = device_mode[request.func] == DEVICE_HOLD;
    request.ready = cycle + $urandom_range(device_delay_max, device_delay_min);
    if (device_extra[request.func] > 0)
      request.ready += $urandom_range(device_extra[request.func], 0);
    requests.push_back(request);
  endfunction

  function automatic void device_consume(bit [63:0] word);
    for (int i = 0; i < 32; i++)
      if (word[16 + i])
        foreach (requests[r])
          if (requests[r].rid == word[15:0] && requests[r].itag == i) begin
            requests[r].left--;
            if (requests[r].left == 0)
              requests.delete(r);
            break;
          end
  endfunction

  function automatic void device_taken();
    request_t request;
    if (root_cpl_raw) begin
      if (root_cpl_consume)
        device_consume(rp_cpl_data);
    end else begin
      request = root_cpl_request;
      request.left--;
      if (request.left > 0) begin
        request.ready = cycle + $urandom_range(4, 1);
        requests.push_back(request);
      end
    end
    root_cpl_offered = 1'b0;
  endfunction

  function automatic void drive_clk_ports();
    if (!command_offered) begin
      if (command_queue.size() != 0 && command_queue[0].earliest <= cycle &&
          $urandom_range(99, 0) >= command_gap_percent) begin
        iommu_cmd_valid = 1'b1;
        iommu_cmd_data = command_queue[0].word;
        command_offered = 1'b1;
      end else begin
        iommu_cmd_valid = 1'b0;
        iommu_cmd_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    end
    if (!snoop_offered) begin
      if (snoop_queue.size() != 0 && snoop_queue[0].earliest <= cycle &&
          $urandom_range(99, 0) >= snoop_gap_percent) begin
        iommu_snoop_valid = 1'b1;
        iommu_snoop_data = snoop_queue[0].word;
        snoop_offered = 1'b1;
      end else begin
        iommu_snoop_valid = 1'b0;
        iommu_snoop_data = $urandom();
      end
    end
    rp_desc_ready = $urandom_range(99, 0) < desc_ready_percent;
    iommu_cpl_ready = $urandom_range(99, 0) < cpl_ready_percent;
    device_offer();
  endfunction

  function automatic void clear_port_history();
    desc_previous_valid = 1'b0;
    desc_previous_taken = 1'b0;
    cpl_previous_valid = 1'b0;
    cpl_previous_taken = 1'b0;
    command_take_history = '0;
    command_ready_history = '0;
  endfunction

  function automatic void reset_bookkeeping();
    foreach (tag_pending[t])
      tag_pending[t] = 0;
    pending_total = 0;
    foreach (command_queue[i]) begin
      tag_pending[command_queue[i].word[7:0]]++;
      pending_total++;
    end
    requests.delete();
    clear_port_history();
  endfunction

  function automatic void sample_clk_ports();
    bit snoop_take;
    bit command_take;
    bit desc_take;
    bit cpl_take;
    bit root_take;
    bit new_offer;
    ia_command c;

    model.cycle = cycle;
    if (cycle == reset_model_at) begin
      model.core_reset();
      reset_bookkeeping();
    end

    if (checking) begin
      if ($isunknown({iommu_cmd_ready, iommu_snoop_ready, iommu_cpl_valid, rp_desc_valid, rp_cpl_ready}))
        fail($sformatf("unknown control output: cmd_ready %b snoop_ready %b cpl_valid %b desc_valid %b rp_cpl_ready %b",
                       iommu_cmd_ready, iommu_snoop_ready, iommu_cpl_valid, rp_desc_valid, rp_cpl_ready));
      if (iommu_cpl_valid === 1'b1 && $isunknown(iommu_cpl_data))
        fail($sformatf("unknown iommu_cpl_data while valid: %h", iommu_cpl_data));
      if (rp_desc_valid === 1'b1 && $isunknown(rp_desc_data))
        fail($sformatf("unknown rp_desc_data while valid: %h", rp_desc_data));
      if (ports_quiet_now() && {iommu_cmd_ready, iommu_snoop_ready, iommu_cpl_valid, rp_desc_valid,
                                rp_cpl_ready} !== 5'b00000) begin
        if (!quiet_reported)
          fail($sformatf("port active in reset or BIST: cmd_ready %b snoop_ready %b cpl_valid %b desc_valid %b rp_cpl_ready %b",
                         iommu_cmd_ready, iommu_snoop_ready, iommu_cpl_valid, rp_desc_valid, rp_cpl_ready));
        if (!quiet_reported)
          quiet_first_violation = cycle;
        quiet_reported = 1'b1;
        quiet_violations++;
        quiet_last_violation = cycle;
        quiet_signals = quiet_signals | {iommu_cmd_ready, iommu_snoop_ready, iommu_cpl_valid, rp_desc_valid,
                                         rp_cpl_ready};
      end
      if (cycle == quiet_until + 1)
        close_quiet_window();
    end

    snoop_take = checking && iommu_snoop_valid && iommu_snoop_ready === 1'b1;
    command_take = checking && iommu_cmd_valid && iommu_cmd_ready === 1'b1;
    desc_take = checking && rp_desc_valid === 1'b1 && rp_desc_ready;
    cpl_take = checking && iommu_cpl_valid === 1'b1 && iommu_cpl_ready;
    root_take = checking && rp_cpl_valid && rp_cpl_ready === 1'b1;

    if (checking && !ports_quiet_now()) begin
      if (iommu_snoop_valid && iommu_snoop_ready === 1'b0) begin
        snoop_wait_cycles++;
        if (iommu_cmd_valid)
          snoop_wait_command_offered++;
        if (iommu_cmd_ready !== 1'b0)
          fail("iommu_cmd_ready high while a snoop is offered and not taken");
      end
      command_take_history = {command_take_history[2:0], command_take};
      if (command_take_history == 4'b1111)
        fail("four commands taken in four cycles");
      command_ready_history = {command_ready_history[2:0], iommu_cmd_ready === 1'b1};
      if (command_ready_history == 4'b1111)
        fail("iommu_cmd_ready high in four cycles in a row");
      if (outputs_at_edge !== {iommu_snoop_ready, iommu_cpl_valid, iommu_cpl_data, rp_desc_valid, rp_desc_data,
                               rp_cpl_ready})
        fail($sformatf("an output other than iommu_cmd_ready follows the inputs within the cycle: %h now %h",
                       outputs_at_edge, {iommu_snoop_ready, iommu_cpl_valid, iommu_cpl_data, rp_desc_valid, rp_desc_data,
                                         rp_cpl_ready}));
    end

    // snoops enter ahead of a command taken in the same cycle
    if (trace) begin
      if (cycle % 16 == 0)
        $display("[%0d] ports: cmd %b/%b snoop %b/%b cpl %b/%b desc %b/%b root %b/%b", cycle, iommu_cmd_valid,
                 iommu_cmd_ready, iommu_snoop_valid, iommu_snoop_ready, iommu_cpl_valid, iommu_cpl_ready,
                 rp_desc_valid, rp_desc_ready, rp_cpl_valid, rp_cpl_ready);
      if (snoop_take)
        $display("[%0d] snoop 0x%08h", cycle, iommu_snoop_data);
      if (command_take)
        $display("[%0d] command tag 0x%02h function %0d pasid 0x%05h pv %0d global %0d page 0x%013h count 0x%0h", cycle,
                 iommu_cmd_data[7:0], iommu_cmd_data[13:8], iommu_cmd_data[33:14], iommu_cmd_data[34],
                 iommu_cmd_data[35], iommu_cmd_data[87:36], iommu_cmd_data[119:88]);
      if (desc_take)
        $display("[%0d] descriptor %s", cycle, model.descriptor_text(rp_desc_data));
      if (cpl_take)
        $display("[%0d] completion tag 0x%02h %s", cycle, iommu_cpl_data[7:0], status_name(iommu_cpl_data[9:8]));
      if (root_take)
        $display("[%0d] root completion rid 0x%04h vector 0x%08h cc %0d", cycle, rp_cpl_data[15:0],
                 rp_cpl_data[47:16], rp_cpl_data[50:48]);
    end
    if (snoop_take) begin
      last_snoop_take = cycle;
      model.on_snoop(iommu_snoop_data);
      void'(snoop_queue.pop_front());
      snoop_offered = 1'b0;
    end
    if (command_take) begin
      last_command_take = cycle;
      c = model.on_command(iommu_cmd_data);
      void'(command_queue.pop_front());
      command_offered = 1'b0;
    end

    // descriptors
    if (checking && !protocol_exempt && desc_previous_valid && !desc_previous_taken) begin
      if (rp_desc_valid !== 1'b1)
        fail("rp_desc_valid fell before its descriptor was taken");
      else if (rp_desc_data !== desc_previous_data)
        fail("rp_desc_data changed before its descriptor was taken");
    end
    new_offer = checking && rp_desc_valid === 1'b1 && !(desc_previous_valid && !desc_previous_taken);
    if (new_offer) begin
      void'(model.on_descriptor(rp_desc_data, cycle));
    end
    if (desc_take) begin
      device_receive(rp_desc_data);
      desc_times.push_back(cycle);
      last_descriptor = rp_desc_data;
      descriptor_count++;
      if (descriptor_count == desc_ready_off_after)
        desc_ready_percent = 0;
      if (log_descriptors)
        descriptor_log.push_back(rp_desc_data);
    end
    desc_previous_valid = checking && rp_desc_valid === 1'b1;
    desc_previous_taken = desc_take;
    desc_previous_data = rp_desc_data;

    // IOMMU completions
    if (checking && !protocol_exempt && cpl_previous_valid && !cpl_previous_taken) begin
      if (iommu_cpl_valid !== 1'b1)
        fail("iommu_cpl_valid fell before its completion was taken");
      else if (iommu_cpl_data !== cpl_previous_data)
        fail("iommu_cpl_data changed before its completion was taken");
    end
    if (cpl_take) begin
      model.on_iommu_completion(iommu_cpl_data);
      if (tag_pending[iommu_cpl_data[7:0]] > 0) begin
        tag_pending[iommu_cpl_data[7:0]]--;
        pending_total--;
      end
      if (log_completions) begin
        completion_log_word.push_back(iommu_cpl_data);
        completion_log_cycle.push_back(cycle);
      end
    end
    cpl_previous_valid = checking && iommu_cpl_valid === 1'b1;
    cpl_previous_taken = cpl_take;
    cpl_previous_data = iommu_cpl_data;

    // root-port completions; a gap is a cycle in which the device had nothing to offer
    if (!rp_cpl_valid)
      root_cpl_gap = 1'b1;
    if (root_take) begin
      model.on_root_completion(rp_cpl_data);
      root_cpl_times.push_back(cycle);
      root_cpl_gapless.push_back(!root_cpl_gap);
      root_cpl_gap = 1'b0;
      device_taken();
    end

    if ((rp_desc_valid === 1'b1 && !rp_desc_ready) || (iommu_cpl_valid === 1'b1 && !iommu_cpl_ready)) begin
      model.stall++;
      model.last_stall_cycle = cycle;
    end
    if (checking && cycle % 64 == 0)
      model.check_deadlines();
  endfunction

  initial begin : clk_domain
    forever begin
      @(negedge clk);
      cycle++;
      outputs_at_edge = {iommu_snoop_ready, iommu_cpl_valid, iommu_cpl_data, rp_desc_valid, rp_desc_data,
                         rp_cpl_ready};
      drive_clk_ports();
      #(period_ns / 4.0);
      sample_clk_ports();
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
        finish_run();
      end
    end
  end

  // -------------------------------------------------------------------------------------------
  // register port

  // reg_ack is known from the fourth cfg_clk edge of the first register port reset on
  int cfg_reset_edges;

  initial begin : cfg_domain
    cfg_reset_edges = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n === 1'b0 && cfg_reset_edges < 4)
        cfg_reset_edges++;
      #1;
      if (cfg_reset_edges >= 4) begin
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
          fail($sformatf("reg_ack unknown: %b", reg_ack));
        else if (reg_ack === 1'b1 && $isunknown(reg_rdata))
          fail($sformatf("reg_rdata unknown while reg_ack is high: %h", reg_rdata));
      end
    end
  end

  bit reg_lock;
  longint reg_issue_cycle;
  longint reg_ack_cycle;

  task automatic reg_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    int wait_count;
    while (reg_lock)
      @(negedge cfg_clk);
    reg_lock = 1'b1;
    @(negedge cfg_clk);
    wait_count = 0;
    while (reg_ack !== 1'b0 && wait_count < 2000) begin
      @(negedge cfg_clk);
      wait_count++;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_issue_cycle = cycle;
    wait_count = 0;
    while (reg_ack !== 1'b1 && wait_count < 4000) begin
      @(negedge cfg_clk);
      wait_count++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of address 0x%03h", write ? "write" : "read", address));
    read_data = reg_rdata;
    reg_ack_cycle = cycle;
    reg_req = 1'b0;
    reg_write = $urandom();
    reg_addr = $urandom();
    reg_wdata = $urandom();
    wait_count = 0;
    while (reg_ack !== 1'b0 && wait_count < 2000) begin
      @(negedge cfg_clk);
      wait_count++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high after reg_req fell");
    reg_lock = 1'b0;
  endtask

  task automatic reg_read(input bit [9:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_write_word(input bit [9:0] address, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic read_expect(input bit [9:0] address, input bit [31:0] expected, input bit [31:0] mask,
                             input string name);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, value, expected, mask));
  endtask

  // -------------------------------------------------------------------------------------------
  // helpers for the tests

  // Test steps run an eighth of a period after the falling edge: after the inputs of the
  // cycle are driven and before its outputs are sampled.
  task automatic tick();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic wait_cycles(int count);
    ticks(count);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      tick();
  endtask

  function automatic void push_command(bit [7:0] tag, int func, bit [19:0] pasid, bit pasid_valid, bit global_bit,
                                       longint unsigned page, longint unsigned count, longint earliest = 0);
    command_item_t item;
    item.word = command_word(tag, func[5:0], pasid, pasid_valid, global_bit, page[51:0], count[31:0]);
    item.earliest = earliest;
    command_queue.push_back(item);
    tag_pending[tag]++;
    pending_total++;
  endfunction

  function automatic void push_snoop(int func, bit [19:0] pasid, bit pasid_valid, longint earliest = 0);
    snoop_item_t item;
    item.word = snoop_word(func[5:0], pasid, pasid_valid);
    item.earliest = earliest;
    snoop_queue.push_back(item);
  endfunction

  function automatic int free_tag();
    int start;
    int tag;
    start = $urandom_range(255, 0);
    for (int i = 0; i < 256; i++) begin
      tag = (start + i) % 256;
      if (tag_pending[tag] == 0)
        return tag;
    end
    return -1;
  endfunction

  function automatic void inject(bit [15:0] rid, bit [31:0] vector, int count, bit consume, longint earliest = 0);
    raw_queue.push_back(root_completion_word(rid, vector, count[2:0]));
    raw_earliest.push_back(earliest);
    raw_consume.push_back(consume);
  endfunction

  function automatic int device_held(int func);
    int n;
    n = 0;
    foreach (requests[i])
      if (requests[i].func == func)
        n++;
    return n;
  endfunction

  function automatic bit device_holds_itag(int func, int itag);
    foreach (requests[i])
      if (requests[i].func == func && requests[i].itag == itag)
        return 1;
    return 0;
  endfunction

  function automatic void device_release(int func);
    foreach (requests[i])
      if (requests[i].func == func) begin
        requests[i].hold = 1'b0;
        requests[i].ready = cycle + $urandom_range(device_delay_max, device_delay_min);
      end
    device_mode[func] = DEVICE_NORMAL;
  endfunction

  function automatic void device_release_itag(int func, int itag, int delay = 0);
    foreach (requests[i])
      if (requests[i].func == func && requests[i].itag == itag) begin
        requests[i].hold = 1'b0;
        requests[i].ready = cycle + delay;
      end
  endfunction

  function automatic void device_flush(int func);
    for (int i = requests.size() - 1; i >= 0; i--)
      if (requests[i].func == func)
        requests.delete(i);
  endfunction

  function automatic bit [15:0] default_rid(int func);
    return 16'h0100 + 16'(func) * 16'h0011;
  endfunction

  task automatic set_timeout(int unsigned ticks);
    model.timeout_write_begin(ticks);
    reg_write_word(TIMEOUT_ADDRESS, ticks);
    model.timeout_write_end(ticks);
  endtask

  task automatic enable_function(int func, int rid_value = -1);
    bit [31:0] value;
    bit [15:0] rid;
    rid = rid_value < 0 ? default_rid(func) : 16'(rid_value);
    device_flush(func);
    device_mode[func] = DEVICE_NORMAL;
    model.function_write_begin(func, 1'b0);
    reg_write_word(FUNCTION_ADDRESS + 10'(func), {15'd0, 1'b1, rid});
    for (int i = 0; i < 20; i++) begin
      reg_read(FUNCTION_ADDRESS + 10'(func), value);
      if (value[16] || !value[17])
        break;
    end
    if (value[16] !== 1'b1 || value[17] !== 1'b0 || value[15:0] !== rid)
      fail($sformatf("FUNCTION[%0d] reads 0x%08h after enable, expected 0x%08h", func, value, {15'd0, 1'b1, rid}));
    model.function_enabled(func, rid);
  endtask

  task automatic disable_function(int func);
    model.function_write_begin(func, 1'b1);
    reg_write_word(FUNCTION_ADDRESS + 10'(func), {16'd0, model.rid[func]});
    model.function_disabled(func, model.rid[func]);
  endtask

  // The clear may still be writing the directory when the acknowledge returns.
  task automatic directory_clear(int func);
    model.clear_begin(func);
    reg_write_word(DIR_CLEAR_ADDRESS, 32'(func));
    wait_cycles(40);
    model.clear_end(func);
  endtask

  task automatic wait_commands(int limit, string what);
    longint start;
    start = cycle;
    while ((pending_total != 0 || command_queue.size() != 0) && cycle < start + limit)
      tick();
    if (pending_total != 0 || command_queue.size() != 0) begin
      fail($sformatf("%s: %0d commands still without completion after %0d cycles", what, pending_total, limit));
      for (int t = 0; t < 256; t++)
        if (model.live[t] != null)
          $display("  waiting: %s", model.live[t].describe());
    end
  endtask

  task automatic wait_device_idle(int limit);
    longint start;
    start = cycle;
    while ((requests.size() != 0 || root_cpl_offered || raw_queue.size() != 0) && cycle < start + limit)
      tick();
  endtask

  task automatic wait_quiet(int limit, string what);
    wait_commands(limit, what);
    wait_device_idle(limit);
    wait_cycles(16);
  endtask

  task automatic check_drop_count(string what);
    bit [31:0] value;
    wait_cycles(16);
    reg_read(DROP_COUNT_ADDRESS, value);
    $display("[%0d] %s: DROP_COUNT completions %0d bits %0d", cycle, what, value[15:0], value[31:16]);
    model.check_drop_count(value);
  endtask

  task automatic clear_drop_count();
    reg_write_word(DROP_COUNT_ADDRESS, 32'd0);
    model.drop_count_cleared();
  endtask

  task automatic check_idle(bit expected, string what);
    bit [31:0] value;
    reg_read(STATUS_ADDRESS, value);
    if (value[STATUS_IDLE] !== expected)
      fail($sformatf("%s: STATUS 0x%08h, idle expected %0d", what, value, expected));
  endtask

  // Core reset: assertion acts within four edges, the sweep holds the ports for 256 cycles.
  task automatic core_reset_pulse(int length);
    longint release_cycle;
    longint limit;
    tick();
    rst_n = 1'b0;
    protocol_exempt = 1'b1;
    quiet_from = cycle + 5;
    quiet_until = NEVER;
    quiet_reported = 1'b0;
    reset_model_at = cycle + 5;
    ticks(length);
    rst_n = 1'b1;
    release_cycle = cycle;
    quiet_until = release_cycle + 256;
    limit = release_cycle + 320;
    while (!(iommu_snoop_ready === 1'b1 && rp_cpl_ready === 1'b1 && cycle > quiet_until) && cycle < limit)
      tick();
    if (!(iommu_snoop_ready === 1'b1 && rp_cpl_ready === 1'b1))
      fail($sformatf("ports not ready %0d cycles after the core reset ended", limit - release_cycle));
    else
      $display("[%0d] core reset: ports ready %0d cycles after release", cycle, cycle - release_cycle);
    protocol_exempt = 1'b0;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    quiet_from = 6;
    quiet_until = NEVER;
    reset_model_at = 6;
    protocol_exempt = 1'b1;
    ticks(5);
    checking = 1'b1;
    ticks(20);
    while (cfg_reset_edges < 4)
      tick();
    cfg_rst_n = 1'b1;
    ticks(10);
    rst_n = 1'b1;
    quiet_until = cycle + 256;
    while (!(iommu_snoop_ready === 1'b1 && cycle > quiet_until) && cycle < quiet_until + 80)
      tick();
    if (iommu_snoop_ready !== 1'b1)
      fail("ports not ready after the first reset");
    protocol_exempt = 1'b0;
  endtask

  // -------------------------------------------------------------------------------------------
  // random traffic

  typedef struct {
    int functions[$];
    int error_percent;
    int global_percent;
    int snoop_percent;
    int pasids;
    int max_pieces_scale;
  } traffic_t;

  function automatic longint unsigned random_page(int bits);
    longint unsigned page;
    page = {$urandom(), $urandom()};
    page = page & ((64'd1 << 52) - 1);
    if (bits < 52)
      page = page & ((64'd1 << bits) - 1);
    return page;
  endfunction

  function automatic longint unsigned random_count(int scale);
    int roll;
    roll = $urandom_range(99, 0);
    if (roll < 40 || scale == 0)
      return $urandom_range(8, 1);
    if (roll < 85 || scale == 1)
      return $urandom_range(64, 9);
    return $urandom_range(5000, 65);
  endfunction

  function automatic bit [19:0] traffic_pasid(int func, int index);
    return 20'(func * 7919 + index * 104729) & 20'hfffff;
  endfunction

  // One random command of the mix; returns 0 when no tag is free.
  function automatic bit random_command(traffic_t mix, longint earliest = 0);
    int tag;
    int func;
    bit [19:0] pasid;
    bit pasid_valid;
    bit global_bit;
    longint unsigned page;
    longint unsigned count;
    tag = free_tag();
    if (tag < 0)
      return 0;
    func = mix.functions[$urandom_range(mix.functions.size() - 1, 0)];
    pasid = traffic_pasid(func, $urandom_range(mix.pasids - 1, 0));
    pasid_valid = $urandom_range(9, 0) != 0;
    global_bit = $urandom_range(99, 0) < mix.global_percent;
    count = random_count(mix.max_pieces_scale);
    page = random_page($urandom_range(1, 0) ? 52 : 20);
    if (page + count > PAGE_LIMIT)
      page = PAGE_LIMIT - count;
    if ($urandom_range(99, 0) < mix.error_percent) begin
      case ($urandom_range(2, 0))
        0: count = 0;
        1: begin
          if (count < 2)
            count = 2;
          page = PAGE_LIMIT - count + 1;
        end
        default: func = 48 + $urandom_range(15, 0);
      endcase
    end
    push_command(tag[7:0], func, pasid, pasid_valid, global_bit, page, count, earliest);
    if ($urandom_range(99, 0) < mix.snoop_percent)
      push_snoop(func, pasid, pasid_valid, earliest);
    return 1;
  endfunction

  // -------------------------------------------------------------------------------------------
  // end of a run

  function automatic void finish_run();
    model.final_check();
    $display("summary: %0d commands, %0d snoops, %0d descriptors, %0d root completions; completions done %0d filtered %0d timed out %0d error %0d",
             model.taken_commands, model.taken_snoops, model.descriptors, model.root_completions,
             model.completions[0], model.completions[1], model.completions[2], model.completions[3]);
    $display("longest waits: %0d cycles from the last ITag freed to done, %0d from a take to filtered or error",
             model.longest_done_wait, model.longest_quick_wait);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", model.errors);
    $finish;
  endfunction

  `include "invalidation_agent_tests.svh"

  initial begin : main
    model = new();
    void'($value$plusargs("lowest_free_window=%d", model.lowest_free_window));
    cycle = 0;
    command_offered = 1'b0;
    snoop_offered = 1'b0;
    root_cpl_offered = 1'b0;
    root_cpl_raw = 1'b0;
    root_cpl_consume = 1'b0;
    root_cpl_gap = 1'b1;
    desc_previous_valid = 1'b0;
    desc_previous_taken = 1'b0;
    desc_previous_data = '0;
    cpl_previous_valid = 1'b0;
    cpl_previous_taken = 1'b0;
    cpl_previous_data = '0;
    command_take_history = '0;
    command_ready_history = '0;
    outputs_at_edge = '0;
    snoop_wait_cycles = 0;
    snoop_wait_command_offered = 0;
    last_descriptor = '0;
    descriptor_count = 0;
    last_snoop_take = -1;
    last_command_take = -2;
    quiet_reported = 1'b0;
    quiet_first_violation = 0;
    quiet_last_violation = 0;
    protocol_exempt = 1'b1;
    reg_lock = 1'b0;
    reg_issue_cycle = 0;
    reg_ack_cycle = 0;
    traffic_on = 1'b0;
    bist_watch = 1'b0;
    bist_port_low_cycle = -1;
    bist_port_high_cycle = -1;
    checking = 1'b0;
    reset_model_at = -1;
    quiet_from = NEVER;
    quiet_until = NEVER;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    iommu_cmd_valid = 1'b0;
    iommu_cmd_data = '0;
    iommu_snoop_valid = 1'b0;
    iommu_snoop_data = '0;
    iommu_cpl_ready = 1'b0;
    rp_desc_ready = 1'b0;
    rp_cpl_valid = 1'b0;
    rp_cpl_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    command_gap_percent = 0;
    snoop_gap_percent = 0;
    desc_ready_percent = 100;
    cpl_ready_percent = 100;
    device_delay_min = 2;
    device_delay_max = 24;
    device_backlog = 0;
    desc_ready_off_after = -1;
    log_completions = 1'b1;
    log_descriptors = 1'b0;
    foreach (device_mode[f]) begin
      device_mode[f] = DEVICE_NORMAL;
      device_count[f] = 1;
      device_extra[f] = 0;
    end
    foreach (tag_pending[t])
      tag_pending[t] = 0;
    pending_total = 0;

    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    quiet_violations = 0;
    quiet_signals = '0;
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    start_up();
    case (test)
      "workload": test_workload();
      "ranges": test_ranges();
      "filter": test_filter();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "timeouts": test_timeouts();
      "resets": test_resets();
      "bist": test_bist();
      "stress": test_stress();
      "races": test_races();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
