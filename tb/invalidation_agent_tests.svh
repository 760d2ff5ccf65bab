// Test programs, one per run, included in the bench module

  task automatic wait_held(int func, int count, int limit, string what);
    longint start;
    start = cycle;
    while (device_held(func) < count && cycle < start + limit)
      tick();
    if (device_held(func) < count)
      fail($sformatf("%s: device of function %0d holds %0d requests, expected %0d", what, func, device_held(func),
                     count));
  endtask

  function automatic int find_completion(bit [7:0] tag, longint after);
    for (int i = 0; i < completion_log_word.size(); i++)
      if (completion_log_word[i][7:0] == tag && completion_log_cycle[i] >= after)
        return i;
    return -1;
  endfunction

  function automatic int count_completions(bit [7:0] tag, longint after);
    int n;
    n = 0;
    for (int i = 0; i < completion_log_word.size(); i++)
      if (completion_log_word[i][7:0] == tag && completion_log_cycle[i] >= after)
        n++;
    return n;
  endfunction

  task automatic expect_status(bit [7:0] tag, longint after, bit [1:0] status, string what);
    int index;
    index = find_completion(tag, after);
    if (index < 0)
      fail($sformatf("%s: no completion for tag 0x%02h since cycle %0d", what, tag, after));
    else if (completion_log_word[index][9:8] != status)
      fail($sformatf("%s: tag 0x%02h completed %s, expected %s", what, tag,
                     status_name(completion_log_word[index][9:8]), status_name(status)));
  endtask

  task automatic expect_no_completion(bit [7:0] tag, longint after, string what);
    if (find_completion(tag, after) >= 0)
      fail($sformatf("%s: tag 0x%02h completed early", what, tag));
  endtask

  task automatic wait_descriptors(longint count, int limit, string what);
    longint start;
    start = cycle;
    while (descriptor_count < count && cycle < start + limit)
      tick();
    if (descriptor_count < count)
      fail($sformatf("%s: %0d descriptors, expected %0d", what, descriptor_count, count));
  endtask

  // Background traffic until the flag falls.
  bit traffic_on;

  task automatic traffic(traffic_t mix, int backlog);
    while (traffic_on) begin
      if (command_queue.size() < 3 && model.live_commands() < backlog)
        void'(random_command(mix));
      tick();
    end
  endtask

  task automatic enable_range(int first, int last, inout traffic_t mix);
    for (int f = first; f <= last; f++) begin
      enable_function(f);
      mix.functions.push_back(f);
    end
  endtask

  function automatic traffic_t default_mix();
    traffic_t mix;
    mix.error_percent = 4;
    mix.global_percent = 5;
    mix.snoop_percent = 20;
    mix.pasids = 6;
    mix.max_pieces_scale = 2;
    return mix;
  endfunction

  // -------------------------------------------------------------------------------------------
  // workload: sustained mixed traffic over 40 functions, throughput figures

  task automatic test_workload();
    traffic_t mix;
    int warm;
    int target;
    int first;
    int last;
    int best_first;
    int best_length;
    int run_first;
    real message_rate;
    real completion_rate;
    int window_completions;
    int fewest_pieces;
    int fewest_functions;
    int window_cycles;
    int idle_descriptor_cycles;
    int busy_completion_cycles;

    warm = 400;
    target = 2400;
    fewest_pieces = 1 << 30;
    fewest_functions = 64;
    window_cycles = 0;
    idle_descriptor_cycles = 0;
    busy_completion_cycles = 0;
    mix = default_mix();
    mix.error_percent = 3;
    mix.snoop_percent = 25;
    enable_range(0, 39, mix);
    for (int f = 32; f < 40; f++)
      directory_clear(f);
    device_delay_min = 4;
    device_delay_max = 40;
    log_completions = 1'b0;
    descriptor_count = 0;
    desc_times.delete();
    root_cpl_times.delete();
    root_cpl_gapless.delete();

    traffic_on = 1'b1;
    fork
      while (traffic_on) begin
        int functions;
        if (command_queue.size() < 3 && model.waiting_pieces(functions) < 160)
          void'(random_command(mix));
        tick();
      end
      while (traffic_on) begin
        int f;
        if ($urandom_range(15, 0) == 0) begin
          f = $urandom_range(39, 0);
          push_snoop(f, traffic_pasid(f, $urandom_range(mix.pasids - 1, 0)), 1'b1);
        end
        tick();
      end
    join_none

    // Completions are held back until 32 are due, so the completion port sees a steady queue.
    while (descriptor_count < warm / 2)
      tick();
    device_delay_min = 6;
    device_delay_max = 10;
    device_backlog = 32;
    while (descriptor_count < target + 64) begin
      if (descriptor_count >= warm && descriptor_count < target) begin
        int pieces;
        int functions;
        pieces = model.waiting_pieces(functions);
        window_cycles++;
        if (pieces < fewest_pieces)
          fewest_pieces = pieces;
        if (functions < fewest_functions)
          fewest_functions = functions;
        if (rp_desc_valid !== 1'b1)
          idle_descriptor_cycles++;
        if (rp_cpl_ready !== 1'b1)
          busy_completion_cycles++;
      end
      tick();
    end
    traffic_on = 1'b0;
    device_backlog = 0;
    device_delay_min = 4;
    device_delay_max = 40;
    wait_quiet(20000, "workload drain");

    message_rate = real'(desc_times[target] - desc_times[warm]) / real'(target - warm);

    // longest stretch of completions offered back to back inside the window
    best_first = 0;
    best_length = 0;
    run_first = -1;
    window_completions = 0;
    first = -1;
    last = -1;
    for (int i = 0; i < root_cpl_times.size(); i++) begin
      if (root_cpl_times[i] < desc_times[warm] || root_cpl_times[i] > desc_times[target]) begin
        run_first = -1;
        continue;
      end
      window_completions++;
      if (first < 0)
        first = i;
      last = i;
      if (!root_cpl_gapless[i] || run_first < 0)
        run_first = i;
      if (i - run_first + 1 > best_length) begin
        best_length = i - run_first + 1;
        best_first = run_first;
      end
    end
    if (best_length >= 200) begin
      completion_rate = real'(root_cpl_times[best_first + best_length - 1] - root_cpl_times[best_first]) /
                        real'(best_length - 1);
      $display("completions offered back to back: %0d in a row", best_length);
    end else begin
      completion_rate = real'(root_cpl_times[last] - root_cpl_times[first]) / real'(last - first);
      $display("completions never queued for long (longest run %0d), rate over the window", best_length);
    end
    $display("window: descriptors %0d to %0d, cycles %0d to %0d, %0d completions", warm, target, desc_times[warm],
             desc_times[target], window_completions);
    $display("window: at least %0d pieces over %0d functions waiting; rp_desc_valid low %0d and rp_cpl_ready low %0d of %0d cycles",
             fewest_pieces, fewest_functions, idle_descriptor_cycles, busy_completion_cycles, window_cycles);
    $display("FIGURE cycles_per_message %0.3f", message_rate);
    $display("FIGURE cycles_per_completion %0.3f", completion_rate);
    check_drop_count("workload");
    check_idle(1'b1, "workload end");
  endtask

  // -------------------------------------------------------------------------------------------
  // range splitting

  task automatic test_ranges();
    traffic_t mix;
    longint unsigned page;
    longint unsigned count;
    longint unsigned expected_page[$];
    int expected_size[$];
    bit [52:0] encoded;
    longint start_count;
    longint released;
    int tag;
    int pieces;

    mix = default_mix();
    enable_range(0, 9, mix);
    device_delay_min = 2;
    device_delay_max = 12;

    // size encoding: one command for every piece size, at aligned pages with random high bits
    for (int k = 0; k < 32; k++) begin
      page = (random_page(52) >> k) << k;
      if (page + (64'd1 << k) > PAGE_LIMIT)
        page = PAGE_LIMIT - (64'd1 << k);
      push_command(8'(k), 0, 20'(k * 4099), 1'b1, 1'b0, page, 64'd1 << k);
    end
    wait_quiet(4000, "size encoding");

    // every address, PASID and tag bit both ways
    push_command(8'hff, 1, 20'hfffff, 1'b1, 1'b1, 64'h000f_ffff_ffff_ffff, 1);
    push_command(8'h00, 1, 20'h00000, 1'b1, 1'b0, 64'h0, 1);
    push_command(8'haa, 1, 20'haaaaa, 1'b1, 1'b0, 64'h000a_aaaa_aaaa_aaaa, 2);
    push_command(8'h55, 1, 20'h55555, 1'b0, 1'b1, 64'h0005_5555_5555_5555, 3);
    push_command(8'hf0, 1, 20'h0f0f0, 1'b1, 1'b0, 64'h000f_0f0f_0f0f_0f0f, 32'hffff_ffff - 64'h0f0f_0f0f);
    push_command(8'h0f, 1, 20'hf0f0f, 1'b1, 1'b0, 64'h0000_f0f0_f0f0_f0f0, 32'h0f0f_0f0f);
    wait_quiet(4000, "address bits");

    // unaligned ranges of every magnitude
    for (int i = 0; i < 120; i++) begin
      tag = free_tag();
      count = ({$urandom(), $urandom()} >> $urandom_range(63, 32)) | 64'd1;
      count = count & 64'hffff_ffff;
      if (count == 0)
        count = 1;
      page = random_page($urandom_range(52, 8));
      if (page + count > PAGE_LIMIT)
        page = PAGE_LIMIT - count;
      push_command(8'(tag), 2 + i % 3, 20'($urandom()), $urandom_range(1, 0), $urandom_range(7, 0) == 0, page, count);
      while (command_queue.size() > 6)
        tick();
    end
    wait_quiet(20000, "unaligned ranges");

    // the largest count, checked piece by piece at its ends
    log_descriptors = 1'b1;
    descriptor_log.delete();
    push_command(8'h10, 5, 20'h12345, 1'b1, 1'b0, 64'h0, 32'hffff_ffff);
    wait_quiet(4000, "largest count at page 0");
    split_range(64'h0, 64'hffff_ffff, expected_page, expected_size);
    if (descriptor_log.size() != 32 || expected_page.size() != 32)
      fail($sformatf("count 2^32-1 at page 0: %0d descriptors, expected 32", descriptor_log.size()));
    else begin
      encoded = encode_address(64'h0, 31);
      if (descriptor_log[0][49] !== 1'b1 || descriptor_log[0][101:50] !== 52'h0_0000_3fff_ffff || encoded[51:0] != 52'h0_0000_3fff_ffff)
        fail($sformatf("first piece of count 2^32-1: s %0d addr 0x%013h, expected s 1 addr 0x00003fffffff",
                       descriptor_log[0][49], descriptor_log[0][101:50]));
      if (descriptor_log[31][49] !== 1'b0 || descriptor_log[31][101:50] !== 52'h0_0000_ffff_fffe)
        fail($sformatf("last piece of count 2^32-1: s %0d addr 0x%013h, expected s 0 addr 0x0000fffffffe",
                       descriptor_log[31][49], descriptor_log[31][101:50]));
    end

    // 62 pieces, more than the ITags of a function, and the range that ends on the last page
    descriptor_log.delete();
    push_command(8'h11, 5, 20'h54321, 1'b1, 1'b0, 64'h1, 32'hffff_fffe);
    push_command(8'h12, 5, 20'h00001, 1'b1, 1'b0, PAGE_LIMIT - 64'hffff_ffff, 32'hffff_ffff);
    wait_quiet(8000, "largest counts");
    split_range(64'h1, 64'hffff_fffe, expected_page, expected_size);
    pieces = expected_page.size();
    split_range(PAGE_LIMIT - 64'hffff_ffff, 64'hffff_ffff, expected_page, expected_size);
    $display("[%0d] largest counts: %0d and %0d pieces expected, %0d descriptors", cycle, pieces,
             expected_page.size(), descriptor_log.size());
    if (pieces != 62 || descriptor_log.size() != pieces + expected_page.size())
      fail($sformatf("largest counts: %0d descriptors, expected %0d", descriptor_log.size(),
                     pieces + expected_page.size()));
    else begin
      encoded = encode_address(expected_page[expected_page.size() - 1], expected_size[expected_size.size() - 1]);
      if (expected_page[expected_page.size() - 1] + (64'd1 << expected_size[expected_size.size() - 1]) != PAGE_LIMIT)
        fail("bench: the last piece does not end on page 2^52-1");
      if ({descriptor_log[descriptor_log.size() - 1][49], descriptor_log[descriptor_log.size() - 1][101:50]} !== encoded)
        fail($sformatf("range ending on page 2^52-1: last piece s %0d addr 0x%013h, expected s %0d addr 0x%013h",
                       descriptor_log[descriptor_log.size() - 1][49], descriptor_log[descriptor_log.size() - 1][101:50],
                       encoded[52], encoded[51:0]));
      encoded = encode_address(64'h1, 0);
      if ({descriptor_log[0][49], descriptor_log[0][101:50]} !== encoded)
        fail("count 2^32-2 at page 1: first piece is not one page at page 1");
      encoded = encode_address(64'h1_0000_0000 - 64'h2, 0);
      if ({descriptor_log[pieces - 1][49], descriptor_log[pieces - 1][101:50]} !== encoded)
        fail("count 2^32-2 at page 1: last piece is not one page at 0xfffffffe");
    end
    log_descriptors = 1'b0;

    // R7: back-to-back one-page commands to one function, each with its own PASID and page
    for (int i = 0; i < 24; i++)
      push_command(8'(8'h20 + i), 6, 20'(i * 7777 + 1), i % 5 != 0, 1'b0, 64'h0_1000 + i * 64'h0_0137, 1 + (i % 3 == 2));
    wait_quiet(4000, "R7 back-to-back one-page commands");

    // R6: a long range behind a slow device beside a second function
    device_mode[7] = DEVICE_HOLD;
    push_command(8'h40, 7, 20'h77777, 1'b1, 1'b0, 64'h1, 32'hffff_fffe);
    wait_held(7, 32, 2000, "R6 long range");
    ticks(50);
    if (device_held(7) != 32)
      fail($sformatf("R6: function 7 has %0d requests out with 32 ITags", device_held(7)));
    for (int i = 0; i < 30; i++)
      push_command(8'(8'h41 + i), 8, 20'(i), 1'b1, 1'b0, 64'h2000 + 3 * i, 5);
    start_count = cycle;
    while (pending_total > 1 && cycle < start_count + 3000)
      tick();
    if (pending_total > 1)
      fail("R6: function 8 is held up behind the long range of function 7");
    device_delay_min = 60;
    device_delay_max = 160;
    device_release(7);
    wait_quiet(20000, "R6 long range");
    device_delay_min = 2;
    device_delay_max = 12;

    // a freed ITag goes to the next piece of its function, lowest first
    device_mode[9] = DEVICE_HOLD;
    for (int i = 0; i < 36; i++)
      push_command(8'(8'h80 + i), 9, 20'(i), 1'b1, 1'b0, 64'h9000 + i, 1);
    wait_held(9, 32, 2000, "ITag reuse");
    ticks(40);
    start_count = descriptor_count;
    foreach (requests[i])
      if (requests[i].func == 9 && requests[i].itag == 7)
        requests[i].hold = 0;
    foreach (requests[i])
      if (requests[i].func == 9 && requests[i].itag == 7)
        requests[i].ready = cycle;
    released = cycle;
    wait_descriptors(start_count + 1, 400, "ITag reuse");
    $display("[%0d] ITag reuse: freeing completion to descriptor taken in %0d cycles", cycle, cycle - released);
    if (last_descriptor[26:22] != 7)
      fail($sformatf("freed ITag 7 not reused: next descriptor has ITag %0d", last_descriptor[26:22]));
    inject(model.rid[9], (32'd1 << 3) | (32'd1 << 20), 1, 1'b1);
    wait_descriptors(start_count + 2, 400, "ITag reuse");
    if (last_descriptor[26:22] != 3)
      fail($sformatf("freed ITags 3 and 20: next descriptor has ITag %0d, expected 3", last_descriptor[26:22]));
    wait_descriptors(start_count + 3, 400, "ITag reuse");
    if (last_descriptor[26:22] != 20)
      fail($sformatf("freed ITags 3 and 20: second descriptor has ITag %0d, expected 20", last_descriptor[26:22]));
    device_release(9);
    wait_quiet(4000, "ITag reuse");

    head_loads_take_turns();
    pieces_on_every_function();

    // random traffic over every function in use
    traffic_on = 1'b1;
    fork
      traffic(mix, 32);
    join_none
    ticks(3000);
    traffic_on = 1'b0;
    wait_quiet(8000, "ranges traffic");
    check_drop_count("ranges");
  endtask

  // Three functions stream one-page commands, so each needs a head load for every piece and the
  // loads alone keep the descriptor port busy. A command to a fourth function, of a higher slot,
  // must still get its turn within a few descriptors.
  task automatic head_loads_take_turns();
    int tag;
    int streamed;
    longint probe_count;
    longint waited;
    bit seen;

    streamed = 0;
    seen = 1'b0;
    probe_count = -1;
    fork
      while (streamed < 240) begin
        if (command_queue.size() < 6) begin
          tag = free_tag();
          if (tag >= 0 && tag != 8'h9f) begin
            push_command(8'(tag), streamed % 3, 20'(streamed), 1'b1, 1'b0, 64'h5_0000 + streamed, 1);
            streamed++;
          end
        end
        tick();
      end
    join_none
    while (streamed < 60)
      tick();
    push_command(8'h9f, 9, 20'h9f, 1'b1, 1'b0, 64'h9f00, 1);
    while (model.live[8'h9f] == null)
      tick();
    probe_count = descriptor_count;
    while (!seen && descriptor_count < probe_count + 200) begin
      tick();
      if (last_descriptor[21:16] == 6'd9 && descriptor_count > probe_count)
        seen = 1'b1;
    end
    waited = descriptor_count - probe_count - 1;
    $display("[%0d] head loads: the higher function waited %0d descriptors of three streaming functions", cycle, waited);
    if (!seen || waited > 12)
      fail($sformatf("head loads: a command of function 9 waited %0d descriptors behind three streaming functions", waited));
    while (streamed < 240)
      tick();
    wait_quiet(4000, "head loads take turns");
  endtask

  // One command of several pieces on every function, all at once, so each function is picked
  // again only after the others and its next-piece state is read back from its own slot.
  task automatic pieces_on_every_function();
    for (int f = 10; f < FUNCTIONS; f++)
      enable_function(f);
    for (int round = 0; round < 2; round++) begin
      for (int f = 0; f < FUNCTIONS; f++)
        push_command(8'(round * 64 + f), f, 20'(f), 1'b1, 1'b0, round == 0 ? 64'h1 : 64'h3 + 64'h100 * f,
                     round == 0 ? 4 : 13);
      wait_quiet(6000, "pieces on every function");
    end
    for (int f = 10; f < FUNCTIONS; f++)
      disable_function(f);
  endtask

  // -------------------------------------------------------------------------------------------
  // filtering

  task automatic test_filter();
    traffic_t mix;
    longint start;
    bit [19:0] pasid;
    bit [19:0] partner;
    bit [31:0] status;
    int filtered_before;

    mix = default_mix();
    mix.error_percent = 0;
    mix.snoop_percent = 0;
    mix.global_percent = 0;
    enable_range(0, 7, mix);

    // R1: after the reset sweep no command is filtered without a snoop
    filtered_before = model.completions[STATUS_FILTERED];
    for (int i = 0; i < 60; i++)
      void'(random_command(mix));
    wait_quiet(6000, "R1 commands after the reset sweep");
    if (model.completions[STATUS_FILTERED] != filtered_before)
      fail("R1: commands filtered after the reset sweep with no snoop");

    directory_clear(1);
    directory_clear(2);

    // a cleared bucket filters, a global command is never filtered, other functions keep their bits
    start = cycle;
    push_command(8'h01, 1, 20'h0abcd, 1'b1, 1'b0, 64'h100, 4);
    push_command(8'h02, 1, 20'h0abcd, 1'b1, 1'b1, 64'h100, 4);
    push_command(8'h03, 0, 20'h0abcd, 1'b1, 1'b0, 64'h100, 4);
    push_command(8'h04, 1, 20'h0abcd, 1'b0, 1'b0, 64'h100, 4);
    wait_quiet(2000, "filter basics");
    expect_status(8'h01, start, STATUS_FILTERED, "cleared bucket");
    expect_status(8'h02, start, STATUS_DONE, "global command");
    expect_status(8'h03, start, STATUS_DONE, "other function");
    expect_status(8'h04, start, STATUS_FILTERED, "cleared bucket 0");

    // R1, R5: snoop then command one cycle apart, and in the same cycle
    for (int i = 0; i < 8; i++) begin
      pasid = 20'h10000 + 20'(i * 313);
      start = cycle + 4;
      push_snoop(1, pasid, 1'b1, start);
      push_command(8'(8'h10 + i), 1, pasid, 1'b1, 1'b0, 64'h200 + i, 1, start + (i % 2));
      ticks(12);
    end
    wait_quiet(2000, "R1 snoop then command");
    for (int i = 0; i < 8; i++)
      expect_status(8'(8'h10 + i), 0, STATUS_DONE, "R1/R5 snoop no later than the command");

    // a snoop after the command is not seen by it
    pasid = 20'h20000;
    start = cycle + 4;
    push_command(8'h20, 2, pasid, 1'b1, 1'b0, 64'h300, 1, start);
    push_snoop(2, pasid, 1'b1, start + 6);
    wait_quiet(2000, "snoop after command");

    // bucket collision and requests without a PASID
    pasid = 20'h12345;
    partner = pasid ^ 20'h3fcff;
    push_snoop(2, pasid, 1'b1);
    ticks(8);
    start = cycle;
    push_command(8'h21, 2, partner, 1'b1, 1'b0, 64'h400, 1);
    push_snoop(2, 20'h54321, 1'b0);
    ticks(8);
    push_command(8'h22, 2, 20'h77777, 1'b0, 1'b0, 64'h500, 2);
    push_command(8'h23, 2, 20'h00401, 1'b1, 1'b0, 64'h600, 2);
    wait_quiet(2000, "bucket collision");
    expect_status(8'h21, start, STATUS_DONE, "bucket shared by two PASIDs");
    expect_status(8'h22, start, STATUS_DONE, "no PASID after a snoop without PASID");
    expect_status(8'h23, start, STATUS_DONE, "PASID hashing to bucket 0");

    // R5: a snoop flood with commands offered beside it and a clear of another function
    directory_clear(3);
    snoop_wait_cycles = 0;
    snoop_wait_command_offered = 0;
    for (int i = 0; i < 300; i++) begin
      push_snoop(3, 20'(i * 37), 1'b1);
      if (i % 3 == 0)
        push_command(8'(8'h30 + i / 3), 3, 20'(i * 37), 1'b1, 1'b0, 64'h1000 + i, 1);
      if (i == 150)
        fork
          directory_clear(4);
        join_none
      tick();
    end
    wait_quiet(6000, "R5 snoop flood");
    $display("[%0d] R5: snoop waited %0d cycles, %0d of them with a command offered", cycle, snoop_wait_cycles,
             snoop_wait_command_offered);

    // a clear beside snoops: near the clear either outcome
    for (int i = 0; i < 40; i++)
      push_snoop(5, 20'(i * 91), 1'b1, cycle + 4 + i * 3);
    ticks(30);
    directory_clear(5);
    ticks(120);
    for (int i = 0; i < 40; i++)
      push_command(8'(8'h80 + i), 5, 20'(i * 91), 1'b1, 1'b0, 64'h2000 + i, 1);
    wait_quiet(4000, "clear beside snoops");

    // the reset sweep sets every bit again, also for cleared functions
    fork
      begin
        ticks(20);
        reg_read(STATUS_ADDRESS, status);
        $display("[%0d] STATUS read across the core reset: 0x%08h", cycle, status);
        if (status[STATUS_SWEEP] && status[STATUS_IDLE])
          fail("STATUS shows idle while the sweep runs");
      end
    join_none
    core_reset_pulse(30);
    ticks(400);
    mix.functions.delete();
    enable_range(0, 5, mix);
    filtered_before = model.completions[STATUS_FILTERED];
    for (int i = 0; i < 60; i++)
      void'(random_command(mix));
    wait_quiet(6000, "R1 commands after the second reset sweep");
    if (model.completions[STATUS_FILTERED] != filtered_before)
      fail("R1: commands filtered after the reset sweep with no snoop");

    // random traffic with snoops and clears
    mix.snoop_percent = 40;
    mix.global_percent = 5;
    mix.error_percent = 3;
    traffic_on = 1'b1;
    fork
      traffic(mix, 24);
    join_none
    ticks(1500);
    traffic_on = 1'b0;
    wait_quiet(6000, "filter traffic");
    check_drop_count("filter");
  endtask

  // -------------------------------------------------------------------------------------------
  // backpressure on every output

  task automatic test_backpressure();
    traffic_t mix;
    longint start;

    mix = default_mix();
    enable_range(0, 7, mix);
    device_delay_min = 2;
    device_delay_max = 30;
    traffic_on = 1'b1;
    fork
      traffic(mix, 40);
    join_none
    desc_ready_percent = 30;
    cpl_ready_percent = 40;
    ticks(1200);
    desc_ready_percent = 0;
    cpl_ready_percent = 100;
    ticks(600);
    desc_ready_percent = 100;
    cpl_ready_percent = 0;
    ticks(600);
    desc_ready_percent = 0;
    ticks(400);
    desc_ready_percent = 50;
    cpl_ready_percent = 20;
    command_gap_percent = 30;
    ticks(1000);
    traffic_on = 1'b0;
    wait_commands(12000, "backpressure drain");
    desc_ready_percent = 100;
    cpl_ready_percent = 100;
    command_gap_percent = 0;
    wait_quiet(6000, "backpressure drain");

    // R8: two-piece command, descriptor port stopped after the first piece, whose completion returns
    start = cycle;
    desc_ready_off_after = descriptor_count + 1;
    push_command(8'h5a, 3, 20'h0c0de, 1'b1, 1'b0, 64'h1, 2);
    wait_descriptors(desc_ready_off_after, 500, "R8 first piece");
    ticks(400);
    expect_no_completion(8'h5a, start, "R8: command with its second piece still waiting");
    if (requests.size() != 0)
      fail("R8: the first piece was not answered");
    desc_ready_percent = 100;
    wait_quiet(2000, "R8");
    expect_status(8'h5a, start, STATUS_DONE, "R8");
    check_drop_count("backpressure");
  endtask

  // -------------------------------------------------------------------------------------------
  // errors and dropped completions

  // C2: the IOMMU holds its completions, so the retirement FIFO fills with the frees of two full
  // vectors. A completion for one ITag of a function with a piece waiting must then either wait at
  // the port or, once taken, have its ITag reused at once.
  localparam int REUSE_BOUND = 40;

  task automatic completions_short_of_room(int busy, int other);
    longint start;
    longint offered;
    longint taken;
    longint reused;
    bit [63:0] word;
    int held_low;

    device_mode[busy] = DEVICE_HOLD;
    device_mode[other] = DEVICE_HOLD;
    start = cycle;
    for (int i = 0; i < 32; i++)
      push_command(8'(8'h60 + i), other, 20'(i), 1'b1, 1'b0, 64'h6_0000 + i, 1);
    for (int i = 0; i < 65; i++)
      push_command(8'(8'h80 + i), busy, 20'(i), 1'b1, 1'b0, 64'h7_0000 + i, 1);
    wait_held(other, 32, 2000, "C2");
    wait_held(busy, 32, 2000, "C2");
    ticks(20);
    cpl_ready_percent = 0;
    device_flush(other);
    device_flush(busy);
    inject(model.rid[other], 32'hffff_ffff, 1, 1'b0);
    inject(model.rid[busy], 32'hffff_ffff, 1, 1'b0);
    wait_held(busy, 32, 2000, "C2 second round");
    ticks(20);

    // ITag 5 of the busy function, with one of its pieces still waiting for an ITag
    device_flush(busy);
    for (int i = 0; i < ITAGS; i++)
      if (!model.itag_busy[busy][i])
        fail($sformatf("C2: ITag %0d of function %0d free before the single completion", i, busy));
    word = root_completion_word(model.rid[busy], 32'h20, 3'd1);
    inject(model.rid[busy], 32'h20, 1, 1'b0);
    while (!(rp_cpl_valid && rp_cpl_data == word))
      tick();
    offered = cycle;
    taken = -1;
    reused = -1;
    held_low = 0;
    while (cycle < offered + 400) begin
      if (taken < 0 && rp_cpl_valid && rp_cpl_data == word && rp_cpl_ready === 1'b1)
        taken = cycle;
      if (taken < 0 && rp_cpl_ready !== 1'b1)
        held_low++;
      if (taken >= 0 && reused < 0 && model.itag_busy[busy][5] && model.itag_offer_cycle[busy][5] > taken)
        reused = model.itag_offer_cycle[busy][5];
      if (taken >= 0 && reused < 0 && cycle > taken + REUSE_BOUND) begin
        fail($sformatf("C2: ITag 5 freed by a completion taken at cycle %0d is not reused by cycle %0d", taken,
                       cycle));
        reused = cycle;
      end
      tick();
    end
    $display("[%0d] C2: IOMMU holding completions; single completion offered at %0d, taken at %0d, rp_cpl_ready low for %0d cycles, ITag reused at %0d",
             cycle, offered, taken, held_low, reused);
    cpl_ready_percent = 100;
    while (reused < 0 && cycle < offered + 2000) begin
      if (taken < 0 && rp_cpl_valid && rp_cpl_data == word && rp_cpl_ready === 1'b1)
        taken = cycle;
      if (taken >= 0 && model.itag_busy[busy][5] && model.itag_offer_cycle[busy][5] > taken)
        reused = model.itag_offer_cycle[busy][5];
      tick();
    end
    $display("[%0d] C2: port opened; single completion taken at %0d, ITag 5 reused at %0d", cycle, taken, reused);
    if (taken < 0 || reused < 0 || reused > taken + REUSE_BOUND)
      fail($sformatf("C2: single completion taken at cycle %0d, ITag 5 reused at cycle %0d", taken, reused));
    device_flush(busy);
    inject(model.rid[busy], 32'hffff_ffff, 1, 1'b0);
    device_release(busy);
    device_release(other);
    wait_quiet(4000, "C2");
    for (int i = 0; i < 32; i++)
      expect_status(8'(8'h60 + i), start, STATUS_DONE, "C2");
    for (int i = 0; i < 65; i++)
      expect_status(8'(8'h80 + i), start, STATUS_DONE, "C2");
  endtask

  task automatic test_errors();
    traffic_t mix;
    longint start;
    bit [31:0] value;
    bit [15:0] shared_rid;

    mix = default_mix();
    enable_range(0, 9, mix);

    read_expect(AGENT_ID_ADDRESS, 32'h4941_0100, '1, "AGENT_ID");
    read_expect(10'h007, 0, '1, "unmapped 0x007");
    read_expect(10'h03f, 0, '1, "unmapped 0x03f");
    read_expect(10'h080, 0, '1, "unmapped 0x080");
    reg_write_word(10'h3ff, 32'hffff_ffff);
    read_expect(10'h3ff, 0, '1, "unmapped 0x3ff after a write");
    check_idle(1'b1, "idle after enables");

    // rejected commands
    start = cycle;
    push_command(8'h01, 50, 20'h1, 1'b1, 1'b0, 64'h100, 1);
    push_command(8'h02, 0, 20'h1, 1'b1, 1'b0, 64'h100, 0);
    push_command(8'h03, 0, 20'h1, 1'b1, 1'b0, PAGE_LIMIT - 4, 5);
    push_command(8'h04, 0, 20'h1, 1'b1, 1'b0, PAGE_LIMIT - 4, 4);
    push_command(8'h05, 0, 20'h1, 1'b1, 1'b0, PAGE_LIMIT - 64'hffff_ffff, 32'hffff_ffff);
    push_command(8'h06, 1, 20'h1, 1'b1, 1'b0, PAGE_LIMIT - 64'hffff_fffe, 32'hffff_ffff);
    push_command(8'h07, 1, 20'h1, 1'b1, 1'b0, PAGE_LIMIT - 1, 1);
    push_command(8'h08, 1, 20'h1, 1'b1, 1'b0, PAGE_LIMIT - 1, 2);
    wait_quiet(4000, "rejected commands");
    expect_status(8'h01, start, STATUS_ERROR, "disabled function");
    expect_status(8'h02, start, STATUS_ERROR, "count 0");
    expect_status(8'h03, start, STATUS_ERROR, "range past page 2^52-1");
    expect_status(8'h04, start, STATUS_DONE, "range ending on page 2^52-1");
    expect_status(8'h05, start, STATUS_DONE, "count 2^32-1 ending on page 2^52-1");
    expect_status(8'h06, start, STATUS_ERROR, "count 2^32-1 past page 2^52-1");
    expect_status(8'h07, start, STATUS_DONE, "last page");
    expect_status(8'h08, start, STATUS_ERROR, "two pages from the last page");

    // live tag: the second command is rejected and the first goes on
    log_completions = 1'b1;
    start = cycle;
    device_mode[1] = DEVICE_HOLD;
    push_command(8'h77, 1, 20'h00077, 1'b1, 1'b0, 64'h700, 3);
    wait_held(1, 2, 500, "live tag");
    push_command(8'h77, 2, 20'h00077, 1'b1, 1'b0, 64'h700, 3);
    ticks(150);
    if (count_completions(8'h77, start) != 1)
      fail("live tag: expected only the error completion of the second command");
    expect_status(8'h77, start, STATUS_ERROR, "second command with a live tag");
    start = cycle;
    device_release(1);
    while (tag_pending[8'h77] != 0 && cycle < start + 1000)
      tick();
    expect_status(8'h77, start, STATUS_DONE, "first command with the live tag");
    // the tag is free again at once
    push_command(8'h77, 3, 20'h00077, 1'b1, 1'b0, 64'h800, 1, cycle + 1);

    // two commands with one tag back to back
    push_command(8'h78, 1, 20'h00078, 1'b1, 1'b0, 64'h900, 1);
    push_command(8'h78, 2, 20'h00078, 1'b1, 1'b0, 64'h900, 1);
    wait_quiet(2000, "back-to-back tags");
    check_drop_count("after rejections");

    // spurious, unknown and duplicate completions
    inject(model.rid[0], 32'hf0f0_f0f0, 1, 1'b0);
    inject(16'hdead, 32'h1, 1, 1'b0);
    inject(16'hbeef, 32'hffff_ffff, 0, 1'b0);
    device_mode[3] = DEVICE_HOLD;
    push_command(8'h33, 3, 20'h00033, 1'b1, 1'b0, 64'h3300, 1);
    wait_held(3, 1, 500, "duplicate completion");
    device_release(3);
    wait_quiet(2000, "duplicate completion");
    inject(model.rid[3], 32'h1, 1, 1'b0);
    inject(model.rid[3], 32'h1, 1, 1'b0);
    ticks(40);
    check_drop_count("spurious and duplicate completions");

    // a new requester ID written while enabled is used from the next completion on
    shared_rid = model.rid[0];
    enable_function(0, 16'h7a5c);
    start = cycle;
    push_command(8'h3c, 0, 20'h0003c, 1'b1, 1'b0, 64'h3c00, 2);
    wait_quiet(1000, "requester ID changed");
    expect_status(8'h3c, start, STATUS_DONE, "command after a requester ID change");
    inject(shared_rid, 32'h1, 1, 1'b0);
    enable_function(0, shared_rid);
    check_drop_count("requester ID changed");

    // completion counts of 2 and 8 (sent as 0)
    device_count[4] = 2;
    device_count[5] = 8;
    for (int i = 0; i < 12; i++) begin
      push_command(8'(8'h90 + i), 4, 20'(i), 1'b1, 1'b0, 64'h4000 + 5 * i, 3);
      push_command(8'(8'ha0 + i), 5, 20'(i), 1'b1, 1'b0, 64'h5000 + 7 * i, 2);
    end
    wait_quiet(6000, "completion counts");
    device_count[4] = 1;
    device_count[5] = 1;

    // a completion that reaches its count only with the second message
    device_mode[6] = DEVICE_HOLD;
    start = cycle;
    push_command(8'h66, 6, 20'h00066, 1'b1, 1'b0, 64'h6600, 1);
    wait_held(6, 1, 500, "count 3");
    device_flush(6);
    inject(model.rid[6], 32'h1, 3, 1'b0);
    inject(model.rid[6], 32'h1, 3, 1'b0);
    ticks(200);
    expect_no_completion(8'h66, start, "two of three completions");
    inject(model.rid[6], 32'h1, 3, 1'b0);
    wait_quiet(1000, "count 3");
    expect_status(8'h66, start, STATUS_DONE, "three of three completions");

    // the lowest slot wins when two functions share a requester ID
    shared_rid = model.rid[8];
    enable_function(14, shared_rid);
    start = cycle;
    push_command(8'h44, 14, 20'h00044, 1'b1, 1'b0, 64'h4400, 1);
    wait_held(14, 1, 500, "shared requester ID");
    wait_device_idle(500);
    ticks(200);
    expect_no_completion(8'h44, start, "completion looked up to the lower slot");
    disable_function(14);
    wait_commands(3 * 1024 + 800, "disabled function with a live command");
    expect_status(8'h44, start, STATUS_TIMED_OUT, "function disabled with a live command");
    check_drop_count("shared requester ID");

    // R9: back-to-back completions with full vectors on two functions
    device_mode[6] = DEVICE_HOLD;
    device_mode[7] = DEVICE_HOLD;
    start = cycle;
    for (int i = 0; i < 32; i++) begin
      push_command(8'(8'h00 + i), 6, 20'(i), 1'b1, 1'b0, 64'h1_0000 + i, 1);
      push_command(8'(8'h20 + i), 7, 20'(i), 1'b1, 1'b0, 64'h2_0000 + i, 1);
    end
    wait_held(6, 32, 2000, "R9");
    wait_held(7, 32, 2000, "R9");
    ticks(20);
    inject(model.rid[6], 32'hffff_ffff, 1, 1'b1);
    inject(model.rid[7], 32'hffff_ffff, 1, 1'b1);
    wait_commands(2000, "R9 full vectors on two functions");
    for (int i = 0; i < 32; i++) begin
      expect_status(8'(8'h00 + i), start, STATUS_DONE, "R9");
      expect_status(8'(8'h20 + i), start, STATUS_DONE, "R9");
    end

    // R9: back-to-back full vectors with count 2 on one function
    start = cycle;
    for (int i = 0; i < 32; i++)
      push_command(8'(8'h40 + i), 6, 20'(i), 1'b1, 1'b0, 64'h3_0000 + 2 * i, 2);
    wait_held(6, 32, 2000, "R9 one function");
    ticks(20);
    device_flush(6);
    inject(model.rid[6], 32'hffff_ffff, 2, 1'b0);
    inject(model.rid[6], 32'hffff_ffff, 2, 1'b0);
    wait_commands(2000, "R9 full vectors on one function");
    device_release(6);
    device_release(7);
    wait_quiet(2000, "R9");

    completions_short_of_room(8, 9);

    // DROP_COUNT clears on a write and saturates
    check_drop_count("before clear");
    clear_drop_count();
    check_drop_count("after clear");
    for (int i = 0; i < 2080; i++)
      inject(model.rid[0], 32'hffff_ffff, 1, 1'b0);
    inject(16'hdead, 32'h0, 1, 1'b0);
    wait_device_idle(20000);
    check_drop_count("saturated vector bits");
    reg_read(DROP_COUNT_ADDRESS, value);
    if (value[31:16] != 16'hffff)
      fail($sformatf("DROP_COUNT vector bits 0x%04h, expected saturation at 0xffff", value[31:16]));
    clear_drop_count();

    // random traffic with errors
    mix.error_percent = 15;
    traffic_on = 1'b1;
    fork
      traffic(mix, 32);
    join_none
    ticks(1500);
    traffic_on = 1'b0;
    wait_quiet(6000, "error traffic");
    check_drop_count("errors");
    check_idle(1'b1, "errors end");
  endtask

  // -------------------------------------------------------------------------------------------
  // timeouts

  // C3: with TIMEOUT at one tick, 64 commands to two dead devices are marked one after another
  // while the IOMMU holds its completions and full-vector completions fill the retirement FIFO, so
  // orphan operations meet a FIFO short of room. Every command must end exactly once.
  task automatic marks_beside_full_vectors();
    longint start;
    longint filled;
    int tag;
    int timed_out_before;

    for (int f = 31; f < 38; f++)
      enable_function(f);
    for (int f = 31; f < 38; f++)
      device_mode[f] = DEVICE_HOLD;
    start = cycle;
    timed_out_before = model.completions[STATUS_TIMED_OUT];
    for (int i = 0; i < 64; i++)
      push_command(8'(4 * i), 31 + i % 2, 20'(i), 1'b1, 1'b0, 64'h3_0000 + i, 1);
    wait_held(31, 32, 2000, "C3 dead devices");
    wait_held(32, 32, 2000, "C3 dead devices");
    while (model.completions[STATUS_TIMED_OUT] == timed_out_before && cycle < start + 4 * 1024)
      tick();

    // the marks have begun: fill the FIFO behind a held IOMMU completion port
    cpl_ready_percent = 0;
    filled = cycle;
    tag = 0;
    for (int i = 0; i < 72; i++) begin
      tag++;
      if (tag % 4 == 0)
        tag++;
      push_command(8'(tag), i < 32 ? 35 : (i < 40 ? 36 : 37), 20'(i), 1'b1, 1'b0, 64'h4_0000 + i, 1);
    end
    wait_held(35, 32, 1000, "C3 full vectors");
    wait_held(36, 8, 1000, "C3 full vectors");
    wait_held(37, 32, 1000, "C3 full vectors");
    for (int f = 35; f < 38; f++)
      device_flush(f);
    inject(model.rid[35], 32'hffff_ffff, 1, 1'b0);
    inject(model.rid[36], 32'h0000_00ff, 1, 1'b0);
    inject(model.rid[37], 32'hffff_ffff, 1, 1'b0);
    wait_until(filled + 700);
    $display("[%0d] C3: %0d timed-out completions while the IOMMU held its port from cycle %0d", cycle,
             model.completions[STATUS_TIMED_OUT] - timed_out_before, filled);
    cpl_ready_percent = 100;
    wait_commands(4 * 1024, "C3 marks beside full vectors");
    for (int i = 0; i < 64; i++)
      if (count_completions(8'(4 * i), start) != 1)
        fail($sformatf("C3: tag 0x%02h has %0d completions", 4 * i, count_completions(8'(4 * i), start)));
    for (int f = 31; f < 33; f++) begin
      device_flush(f);
      disable_function(f);
    end
    for (int f = 35; f < 38; f++)
      device_mode[f] = DEVICE_NORMAL;
    wait_quiet(1000, "C3");
  endtask

  // Reads FUNCTION[f] until the enable has ended, at most reads times.
  task automatic poll_enabled(int func, int reads, output bit enabled);
    bit [31:0] value;
    enabled = 1'b0;
    for (int i = 0; i < reads && !enabled; i++) begin
      reg_read(FUNCTION_ADDRESS + 10'(func), value);
      enabled = value[16] === 1'b1 && value[17] === 1'b0;
    end
  endtask

  // C1: a two-piece command waits with its first descriptor on rp_desc while its function is
  // disabled and enabled again, and a new command follows. The old request and the new one must
  // never be out with one ITag, and the old completion must not complete the new command.
  task automatic disable_enable_with_descriptor_waiting(int func);
    longint start;
    longint opened;
    bit enabled;
    bit new_sent;
    bit [15:0] rid;

    enable_function(func);
    rid = model.rid[func];
    device_mode[func] = DEVICE_HOLD;
    desc_ready_percent = 0;
    start = cycle;
    push_command(8'hd1, func, 20'h000d1, 1'b1, 1'b0, 64'h1, 2);
    while (command_queue.size() != 0 || rp_desc_valid !== 1'b1)
      tick();
    ticks(40);
    disable_function(func);
    model.function_enable_begin(func);
    reg_write_word(FUNCTION_ADDRESS + 10'(func), {15'd0, 1'b1, rid});
    poll_enabled(func, 3, enabled);
    if (enabled)
      model.function_enabled(func, rid);
    if (enabled)
      $display("[%0d] C1: enable ended while the old descriptor waits", cycle);
    else
      $display("[%0d] C1: enable still running while the old descriptor waits", cycle);
    push_command(8'hd2, func, 20'h000d2, 1'b1, 1'b0, 64'h40, 1);
    while (command_queue.size() != 0)
      tick();
    ticks(20);

    // The device answers the old requests 20 cycles after they arrive and holds the new one.
    desc_ready_percent = 100;
    opened = cycle;
    new_sent = 1'b0;
    while (cycle < opened + 300) begin
      foreach (requests[i])
        if (requests[i].func == func && requests[i].hold) begin
          if (requests[i].word[101:50] == 52'h40)
            new_sent = 1'b1;
          else begin
            requests[i].hold = 1'b0;
            requests[i].ready = cycle + 20;
          end
        end
      tick();
    end
    if (new_sent && find_completion(8'hd2, start) >= 0)
      fail("C1: the new command completed while the device still holds its request");
    if (!enabled) begin
      poll_enabled(func, 20, enabled);
      if (!enabled)
        fail($sformatf("C1: FUNCTION[%0d] not enabled after the descriptor port opened", func));
      model.function_enabled(func, rid);
    end
    device_release(func);
    wait_commands(4 * 1024, "C1 disable and enable with a descriptor waiting");
    expect_status(8'hd1, start, STATUS_TIMED_OUT, "C1 command of the disabled function");
    if (!new_sent) begin
      wait_device_idle(500);
      start = cycle;
      push_command(8'hd3, func, 20'h000d3, 1'b1, 1'b0, 64'h80, 1);
      wait_quiet(1000, "C1 command after the enable");
      expect_status(8'hd3, start, STATUS_DONE, "C1 command after the enable");
    end
    wait_quiet(1000, "C1");

    // An enable held back by a waiting descriptor and then a disable: the function stays disabled.
    device_mode[func] = DEVICE_HOLD;
    desc_ready_percent = 0;
    start = cycle;
    push_command(8'hd4, func, 20'h000d4, 1'b1, 1'b0, 64'h1, 2);
    while (command_queue.size() != 0 || rp_desc_valid !== 1'b1)
      tick();
    ticks(40);
    disable_function(func);
    model.function_enable_begin(func);
    reg_write_word(FUNCTION_ADDRESS + 10'(func), {15'd0, 1'b1, rid});
    disable_function(func);
    desc_ready_percent = 100;
    ticks(200);
    read_expect(FUNCTION_ADDRESS + 10'(func), {16'd0, rid}, '1, "C1 enable overtaken by a disable");
    push_command(8'hd5, func, 20'h000d5, 1'b1, 1'b0, 64'h80, 1);
    device_release(func);
    wait_commands(3 * 1024, "C1 enable overtaken by a disable");
    expect_status(8'hd4, start, STATUS_TIMED_OUT, "C1 command of the function disabled again");
    expect_status(8'hd5, start, STATUS_ERROR, "C1 command after the enable was overtaken by a disable");
    enable_function(func);
    start = cycle;
    push_command(8'hd6, func, 20'h000d6, 1'b1, 1'b0, 64'h80, 1);
    wait_quiet(1000, "C1 enable after the overtaken one");
    expect_status(8'hd6, start, STATUS_DONE, "C1 enable after the overtaken one");
  endtask

  task automatic test_timeouts();
    longint start;
    longint take[8];
    int tag;

    read_expect(TIMEOUT_ADDRESS, 32'h0000_4000, 32'h00ff_ffff, "TIMEOUT after reset");
    reg_write_word(TIMEOUT_ADDRESS, 32'hffff_ffff);
    read_expect(TIMEOUT_ADDRESS, 32'h00ff_ffff, 32'h00ff_ffff, "TIMEOUT all ones");
    reg_write_word(TIMEOUT_ADDRESS, 32'h00ab_cdef);
    read_expect(TIMEOUT_ADDRESS, 32'h00ab_cdef, 32'h00ff_ffff, "TIMEOUT pattern");
    set_timeout(32'h4000);
    for (int f = 20; f < 30; f++)
      enable_function(f);

    // a function disabled in mid-traffic times out its live commands within two ticks
    log_completions = 1'b1;
    device_mode[20] = DEVICE_HOLD;
    start = cycle;
    for (int i = 0; i < 4; i++)
      push_command(8'(8'hc0 + i), 20, 20'(i), 1'b1, 1'b0, 64'h100 * i + 3, 9);
    wait_held(20, 8, 1000, "disable in mid-traffic");
    disable_function(20);
    push_command(8'hc8, 20, 20'h0, 1'b1, 1'b0, 64'h0, 1);
    device_release(20);
    wait_commands(2 * 1024 + 600, "disable in mid-traffic");
    for (int i = 0; i < 4; i++)
      expect_status(8'(8'hc0 + i), start, STATUS_TIMED_OUT, "disabled in mid-traffic");
    expect_status(8'hc8, start, STATUS_ERROR, "command for a disabled function");
    wait_device_idle(500);
    check_drop_count("disable in mid-traffic");
    enable_function(20);
    push_command(8'hc9, 20, 20'h0, 1'b1, 1'b0, 64'h0, 1);
    wait_quiet(1000, "enable after disable");

    disable_enable_with_descriptor_waiting(30);

    set_timeout(1);

    // R4: 40 commands to a function whose device never answers
    device_mode[21] = DEVICE_HOLD;
    start = cycle;
    for (int i = 0; i < 40; i++)
      push_command(8'(8'h00 + i), 21, 20'(i), 1'b1, 1'b0, 64'h2100 + i, 1);
    wait_commands(6 * 1024, "R4 dead device");
    for (int i = 0; i < 40; i++)
      expect_status(8'(8'h00 + i), start, STATUS_TIMED_OUT, "R4 dead device");
    if (device_held(21) != 32)
      fail($sformatf("R4: dead device holds %0d requests, expected 32", device_held(21)));
    check_idle(1'b1, "ITags held by a dead device only");
    start = cycle;
    push_command(8'h28, 21, 20'h28, 1'b1, 1'b0, 64'h2800, 1);
    wait_commands(5 * 1024, "R4 function with every ITag held");
    expect_status(8'h28, start, STATUS_TIMED_OUT, "R4 function with every ITag held");
    device_flush(21);
    disable_function(21);
    enable_function(21);
    start = cycle;
    push_command(8'h29, 21, 20'h29, 1'b1, 1'b0, 64'h2900, 1);
    wait_quiet(1000, "R4 after enable");
    expect_status(8'h29, start, STATUS_DONE, "R4 after enable");

    // R3: the same tag timed out twice, then the first request's completion
    device_mode[22] = DEVICE_HOLD;
    start = cycle;
    push_command(8'h09, 22, 20'h9, 1'b1, 1'b0, 64'h0900, 1);
    wait_commands(5 * 1024, "R3 first timeout");
    expect_status(8'h09, start, STATUS_TIMED_OUT, "R3 first command");
    start = cycle;
    push_command(8'h09, 22, 20'h9, 1'b1, 1'b0, 64'h0901, 1);
    wait_commands(5 * 1024, "R3 second timeout");
    expect_status(8'h09, start, STATUS_TIMED_OUT, "R3 second command");
    start = cycle;
    push_command(8'h09, 22, 20'h9, 1'b1, 1'b0, 64'h0902, 1);
    wait_held(22, 3, 500, "R3 third command");
    device_release_itag(22, 0, 0);
    ticks(150);
    expect_no_completion(8'h09, start, "R3: late completion of the first command");
    device_release_itag(22, 2, 0);
    wait_commands(1000, "R3 third command");
    expect_status(8'h09, start, STATUS_DONE, "R3 third command");
    device_release(22);
    wait_quiet(1000, "R3");

    // R3: timeout beside a late completion; completions arrive around the mark, then the tags
    // are used again
    device_mode[23] = DEVICE_HOLD;
    for (int i = 0; i < 8; i++)
      push_command(8'(8'h40 + i), 23, 20'(i), 1'b1, 1'b0, 64'h4000 + i, 1);
    wait_held(23, 8, 500, "timeout beside a late completion");
    for (int i = 0; i < 8; i++)
      take[i] = model.live[8'h40 + i] != null ? model.live[8'h40 + i].take_cycle : cycle;
    for (int i = 0; i < 8; i++) begin
      wait_until(take[i] + 1024 - 200 + i * 400);
      foreach (requests[r])
        if (requests[r].func == 23 && requests[r].itag == i) begin
          requests[r].hold = 1'b0;
          requests[r].ready = cycle;
        end
    end
    wait_commands(4 * 1024, "timeout beside a late completion");
    for (int i = 0; i < 8; i++)
      if (count_completions(8'(8'h40 + i), take[i]) != 1)
        fail($sformatf("late completion at the mark: tag 0x%02h has %0d completions", 8'h40 + i, count_completions(8'(8'h40 + i), take[i])));
    start = cycle;
    for (int i = 0; i < 8; i++)
      push_command(8'(8'h40 + i), 24, 20'(i), 1'b1, 1'b0, 64'h4800 + i, 2);
    wait_quiet(1000, "tags used again after timeouts");
    for (int i = 0; i < 8; i++)
      expect_status(8'(8'h40 + i), start, STATUS_DONE, "tag used again after a timeout");
    device_release(23);
    wait_quiet(1000, "late completion at the mark");

    // R4: timeouts while the descriptor port is held low
    desc_ready_percent = 0;
    start = cycle;
    for (int i = 0; i < 12; i++)
      push_command(8'(8'h60 + i), 25 + i % 3, 20'(i), 1'b1, 1'b0, 64'h6000 + 3 * i + 1, 7);
    wait_commands(6 * 1024, "timeouts with rp_desc_ready low");
    for (int i = 0; i < 12; i++)
      expect_status(8'(8'h60 + i), start, STATUS_TIMED_OUT, "rp_desc_ready held low");
    desc_ready_percent = 100;
    ticks(100);
    wait_quiet(1000, "timeouts, after the port opens");

    marks_beside_full_vectors();

    // R11: a stream of filtered commands beside a command that times out
    directory_clear(29);
    device_mode[28] = DEVICE_HOLD;
    start = cycle;
    push_command(8'hf0, 28, 20'hf0, 1'b1, 1'b0, 64'hf000, 1);
    wait_held(28, 1, 500, "R11");
    while (cycle < start + 4 * 1024) begin
      if (command_queue.size() < 4) begin
        tag = free_tag();
        if (tag >= 0 && tag != 8'hf0)
          push_command(8'(tag), 29, 20'h0dead, 1'b1, 1'b0, 64'h100, 1);
      end
      tick();
    end
    wait_commands(2000, "R11");
    expect_status(8'hf0, start, STATUS_TIMED_OUT, "R11 timed-out command beside filtered commands");
    device_release(28);
    wait_quiet(1000, "R11");

    set_timeout(32'h4000);
    check_drop_count("timeouts");
  endtask

  // -------------------------------------------------------------------------------------------
  // resets

  task automatic test_resets();
    traffic_t mix;
    longint start;
    bit [31:0] value;
    bit [15:0] old_rid;

    mix = default_mix();
    enable_range(0, 5, mix);
    set_timeout(32'h2345);
    traffic_on = 1'b1;
    fork
      traffic(mix, 24);
    join_none
    ticks(800);
    traffic_on = 1'b0;

    // core reset alone in mid-traffic, with a register read waiting through it and a command,
    // a snoop and a completion offered from before its end
    start = NEVER;
    fork
      begin
        ticks(12);
        reg_read(TIMEOUT_ADDRESS, value);
        if (value[23:0] != 24'h004000)
          fail($sformatf("TIMEOUT read through a core reset: 0x%08h, expected 0x00004000", value));
        if (rst_n !== 1'b1 || reg_ack_cycle < start)
          fail("register access acknowledged while the core is in reset");
      end
    join_none
    fork
      core_reset_pulse(60);
      begin
        while (rst_n !== 1'b0)
          tick();
        ticks(8);
        push_command(8'h01, 0, 20'h1, 1'b1, 1'b0, 64'h10, 1);
        push_snoop(1, 20'h1, 1'b1);
        inject(default_rid(0), 32'h1, 1, 1'b0);
        while (rst_n !== 1'b1)
          tick();
        start = cycle;
      end
    join
    ticks(200);
    expect_status(8'h01, start, STATUS_ERROR, "command in the first ready cycle after the core reset");
    read_expect(TIMEOUT_ADDRESS, 32'h4000, '1, "TIMEOUT after core reset");
    for (int f = 0; f < 6; f++)
      read_expect(FUNCTION_ADDRESS + 10'(f), 32'h0, '1, "FUNCTION after core reset");
    check_drop_count("after core reset");
    check_idle(1'b1, "after core reset");

    // R2: core reset with requests out, a late completion and a new command to the function
    enable_function(10);
    device_mode[10] = DEVICE_HOLD;
    push_command(8'h30, 10, 20'h30, 1'b1, 1'b0, 64'h41, 3);
    wait_held(10, 2, 500, "R2");
    old_rid = model.rid[10];
    core_reset_pulse(20);
    start = cycle;
    inject(old_rid, 32'h1, 1, 1'b0);
    push_command(8'h31, 10, 20'h31, 1'b1, 1'b0, 64'h80, 1);
    wait_quiet(500, "R2 while disabled");
    expect_status(8'h31, start, STATUS_ERROR, "R2 command for the function disabled by the reset");
    enable_function(10, old_rid);
    inject(old_rid, 32'h2, 1, 1'b0);
    ticks(40);
    start = cycle;
    device_mode[10] = DEVICE_HOLD;
    push_command(8'h30, 10, 20'h30, 1'b1, 1'b0, 64'h80, 1);
    wait_held(10, 1, 500, "R2 new command");
    if (last_descriptor[26:22] != 0)
      fail($sformatf("R2: new command got ITag %0d, expected 0", last_descriptor[26:22]));
    ticks(100);
    expect_no_completion(8'h30, start, "R2 new command before its completion");
    device_release(10);
    wait_quiet(500, "R2");
    expect_status(8'h30, start, STATUS_DONE, "R2 new command");
    check_drop_count("R2");

    // R2: stale ITag entry of function 3 for tag 0x20 across a core reset, then tag 0x20 on function 7
    enable_function(3);
    enable_function(7);
    device_mode[3] = DEVICE_HOLD;
    for (int i = 0; i < 5; i++)
      push_command(8'(8'h1b + i), 3, 20'(i), 1'b1, 1'b0, 64'h300 + i, 1);
    push_command(8'h20, 3, 20'h20, 1'b1, 1'b0, 64'h320, 1);
    wait_held(3, 6, 500, "stale ITag: requests of function 3");
    if (!device_holds_itag(3, 5) || last_descriptor[26:22] != 5)
      fail("stale ITag: tag 0x20 did not get ITag 5 of function 3");
    old_rid = model.rid[3];
    core_reset_pulse(20);
    enable_function(7);
    device_mode[7] = DEVICE_HOLD;
    start = cycle;
    push_command(8'h20, 7, 20'h20, 1'b1, 1'b0, 64'h720, 1);
    wait_held(7, 1, 500, "stale ITag: command of function 7");
    inject(old_rid, 32'h20, 1, 1'b0);
    ticks(100);
    expect_no_completion(8'h20, start, "stale ITag: function 3 disabled, bit 5 from its device");
    enable_function(3, old_rid);
    inject(old_rid, 32'h20, 1, 1'b0);
    inject(old_rid, 32'h21, 1, 1'b0);
    ticks(100);
    expect_no_completion(8'h20, start, "stale ITag: function 3 enabled again, bit 5 from its device");
    device_release(7);
    wait_quiet(500, "stale ITag");
    expect_status(8'h20, start, STATUS_DONE, "stale ITag: command of function 7");
    check_drop_count("stale ITag");

    // register port reset alone in mid-traffic
    mix.functions.delete();
    for (int f = 0; f < 6; f++) begin
      if (f != 3)
        enable_function(f);
      if (f != 3)
        mix.functions.push_back(f);
    end
    traffic_on = 1'b1;
    fork
      traffic(mix, 24);
    join_none
    ticks(300);

    // reset during the request: the access may or may not be done by the core
    while (reg_lock)
      @(negedge cfg_clk);
    reg_lock = 1'b1;
    @(negedge cfg_clk);
    model.timeout_write_begin(32'h2222);
    reg_write = 1'b1;
    reg_addr = TIMEOUT_ADDRESS;
    reg_wdata = 32'h2222;
    reg_req = 1'b1;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    reg_write = 1'b0;
    reg_addr = AGENT_ID_ADDRESS;
    repeat (4) @(negedge cfg_clk);
    for (int i = 0; i < 8; i++) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack high during the register port reset");
      @(negedge cfg_clk);
    end
    cfg_rst_n = 1'b1;
    for (int i = 0; i < 60 && reg_ack !== 1'b1; i++)
      @(negedge cfg_clk);
    if (reg_ack !== 1'b1)
      fail("reg_req held through the register port reset starts no access");
    else if (reg_rdata !== 32'h4941_0100)
      fail($sformatf("access started by reg_req held through the reset reads 0x%08h, expected AGENT_ID", reg_rdata));
    reg_req = 1'b0;
    for (int i = 0; i < 60 && reg_ack !== 1'b0; i++)
      @(negedge cfg_clk);
    reg_lock = 1'b0;
    reg_read(TIMEOUT_ADDRESS, value);
    if (value[23:0] != 24'h002222 && value[23:0] != 24'h004000)
      fail($sformatf("TIMEOUT 0x%08h after a write cut by the register port reset", value));
    model.timeout_write_end(value[23:0]);

    // reset while reg_ack is high
    while (reg_lock)
      @(negedge cfg_clk);
    reg_lock = 1'b1;
    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr = STATUS_ADDRESS;
    reg_req = 1'b1;
    for (int i = 0; i < 60 && reg_ack !== 1'b1; i++)
      @(negedge cfg_clk);
    if (reg_ack !== 1'b1)
      fail("no reg_ack before the second register port reset");
    #1.3;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    for (int i = 0; i < 4; i++)
      @(posedge cfg_clk);
    #0.1;
    if (reg_ack !== 1'b0)
      fail("reg_ack still high four cfg_clk edges after the register port reset");
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);
    reg_lock = 1'b0;
    read_expect(AGENT_ID_ADDRESS, 32'h4941_0100, '1, "AGENT_ID after the register port reset");
    for (int f = 0; f < 6; f++)
      if (f != 3)
        read_expect(FUNCTION_ADDRESS + 10'(f), {15'd0, 1'b1, default_rid(f)}, '1, "FUNCTION after register port reset");

    ticks(300);
    traffic_on = 1'b0;
    wait_quiet(6000, "register port reset traffic");
    register_reset_beside_waiting_clear();
    check_drop_count("resets");
  endtask

  // The directory sweep after a core reset holds a clear back, so a second DIR_CLEAR waits in the
  // core. The register port is reset under it, and the read that reg_req starts at the release must
  // return its own data, not the acknowledge of the clear. test_mode is raised while rst_n is low,
  // where it changes nothing.
  task automatic register_reset_beside_waiting_clear();
    bit [31:0] unused;
    bit read_ok;

    read_ok = 1'b0;
    fork
      begin
        while (rst_n !== 1'b0)
          tick();
        ticks(2);
        test_mode = 1'b1;
        ticks(8);
        test_mode = 1'b0;
      end
      core_reset_pulse(20);
      begin
        while (rst_n !== 1'b0)
          tick();
        while (rst_n !== 1'b1)
          tick();
        model.clear_begin(44);
        model.clear_begin(45);
        reg_write_word(DIR_CLEAR_ADDRESS, 32'd44);
        while (reg_lock)
          @(negedge cfg_clk);
        reg_lock = 1'b1;
        @(negedge cfg_clk);
        reg_write = 1'b1;
        reg_addr = DIR_CLEAR_ADDRESS;
        reg_wdata = 32'd45;
        reg_req = 1'b1;
        repeat (3) @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        reg_write = 1'b0;
        reg_addr = AGENT_ID_ADDRESS;
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        for (int i = 0; i < 400 && reg_ack !== 1'b1; i++)
          @(negedge cfg_clk);
        if (reg_ack !== 1'b1)
          fail("read started at the register port reset release never acknowledged");
        else if (reg_rdata !== 32'h4941_0100)
          fail($sformatf("read started at the register port reset release returns 0x%08h, expected AGENT_ID", reg_rdata));
        else
          read_ok = 1'b1;
        if (rst_n === 1'b1 && iommu_snoop_ready !== 1'b1 && reg_ack === 1'b1)
          $display("[%0d] register port reset beside a waiting clear: read done during the sweep", cycle);
        reg_req = 1'b0;
        for (int i = 0; i < 60 && reg_ack !== 1'b0; i++)
          @(negedge cfg_clk);
        reg_lock = 1'b0;
      end
    join
    wait_cycles(400);
    model.clear_end(44);
    model.clear_end(45);
    read_expect(AGENT_ID_ADDRESS, 32'h4941_0100, '1, "AGENT_ID after the register port reset beside a clear");
  endtask

  // -------------------------------------------------------------------------------------------
  // memory BIST

  function automatic int macro_bit(string name);
    string prefixes[3];
    int bases[3];
    prefixes[0] = "g_dir_ram[";
    prefixes[1] = "g_itag_ram[";
    prefixes[2] = "g_cursor_ram[";
    bases[0] = 0;
    bases[1] = 4;
    bases[2] = 8;
    for (int p = 0; p < 3; p++)
      for (int i = 0; i + prefixes[p].len() < name.len(); i++)
        if (name.substr(i, i + prefixes[p].len() - 1) == prefixes[p])
          return bases[p] + (name.getc(i + prefixes[p].len()) - 8'h30);
    for (int i = 0; i + 11 <= name.len(); i++) begin
      if (name.substr(i, i + 10) == "u_state_ram")
        return 12;
    end
    for (int i = 0; i + 13 <= name.len(); i++) begin
      if (name.substr(i, i + 12) == "u_payload_ram")
        return 13;
    end
    return -1;
  endfunction

  longint bist_port_low_cycle;
  longint bist_port_high_cycle;
  longint bist_port_active_cycle;
  bit bist_watch;
  bit bist_done_seen;

  // The stretch of iommu_snoop_ready low that ends after BIST is done is the BIST and its sweep.
  // Once it has begun, no other ready or valid output may rise in it.
  task automatic watch_bist_ports(longint after);
    longint stretch_start;
    longint stretch_active;
    bist_port_low_cycle = -1;
    bist_port_high_cycle = -1;
    bist_port_active_cycle = -1;
    stretch_start = -1;
    stretch_active = -1;
    while (bist_watch) begin
      if (cycle > after && iommu_snoop_ready === 1'b0) begin
        if (stretch_start < 0) begin
          stretch_start = cycle;
          stretch_active = -1;
        end
        if (stretch_active < 0 && cycle > stretch_start + 1 &&
            {iommu_cmd_ready, iommu_cpl_valid, rp_desc_valid} !== 3'b000)
          stretch_active = cycle;
      end else if (stretch_start >= 0) begin
        if (bist_done_seen && bist_port_high_cycle < 0) begin
          bist_port_low_cycle = stretch_start;
          bist_port_high_cycle = cycle;
          bist_port_active_cycle = stretch_active;
        end
        stretch_start = -1;
      end
      tick();
    end
  endtask

  task automatic offer_after_request(int offset);
    fork
      begin
        while (reg_req !== 1'b1)
          tick();
        ticks(offset);
        push_command(8'hbe, 60, 20'hbe, 1'b1, 1'b0, 64'hbe0, 1);
      end
    join_none
  endtask

  task automatic run_bist(int fault_bit, bit offer_during);
    longint write_ack;
    longint done_ack;
    longint done_issue;
    longint bist_cycles;
    longint limit;
    bit [31:0] status;
    bit [31:0] fail_bits;
    bit refused_written;
    bit accepted;
    int last_busy;

    bist_watch = 1'b1;
    bist_done_seen = 1'b0;
    fork
      watch_bist_ports(cycle);
    join_none
    ticks(2);

    // The start is written with a command to a disabled function offered right at the cycle the
    // core takes the write. That cycle is found first with STATUS reads: a command offered X
    // cycles after reg_req rises makes the read see a busy agent only when it is in flight at the
    // read, so the last such X is the cycle before the read. The command beside an accepted start
    // must still get its completion.
    last_busy = -1;
    for (int offset = 0; offset < 60 && (last_busy < 0 || offset <= last_busy + 3); offset++) begin
      offer_after_request(offset);
      reg_read(STATUS_ADDRESS, status);
      if (!status[STATUS_IDLE])
        last_busy = offset;
      wait_quiet(1000, "BIST start: register slot");
    end
    accepted = 1'b0;
    for (int offset = last_busy + 1; offset < last_busy + 8 && !accepted; offset++) begin
      offer_after_request(offset);
      reg_write_word(BIST_CONTROL_ADDRESS, 32'h1);
      write_ack = reg_ack_cycle;
      reg_read(STATUS_ADDRESS, status);
      accepted = status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE];
      if (!accepted) begin
        if (!status[STATUS_BIST_REFUSED])
          fail($sformatf("STATUS 0x%08h after a BIST start: neither running nor refused", status));
        wait_quiet(1000, "BIST start beside a command");
      end else
        $display("[%0d] BIST start accepted with a command offered %0d cycles after reg_req (last busy read at %0d), %0s",
                 cycle, offset, last_busy, tag_pending[8'hbe] != 0 ? "command still waiting" : "command answered");
    end
    if (!accepted) begin
      fail("no BIST start accepted");
      return;
    end
    model.bist_started();
    requests.delete();
    quiet_from = write_ack;
    quiet_until = NEVER;
    quiet_reported = 1'b0;
    protocol_exempt = 1'b1;

    if (offer_during) begin
      push_command(8'hbb, 1, 20'hb, 1'b1, 1'b0, 64'hb00, 1);
      push_snoop(2, 20'hb, 1'b1);
      inject(model.rid[1], 32'h1, 1, 1'b0);
    end

    refused_written = 1'b0;
    done_ack = -1;
    limit = cycle + 40000;
    while (done_ack < 0 && cycle < limit) begin
      reg_read(STATUS_ADDRESS, status);
      if (status[STATUS_BIST_DONE]) begin
        done_ack = reg_ack_cycle;
        done_issue = reg_issue_cycle;
      end else begin
        if (!status[STATUS_BIST_BUSY])
          fail($sformatf("STATUS 0x%08h during BIST: busy bit clear", status));
        if (status[STATUS_IDLE] && command_offered && iommu_cmd_valid === 1'b1)
          fail($sformatf("STATUS 0x%08h during BIST: idle while a command waits at the port", status));
        if (!refused_written) begin
          if (status[STATUS_BIST_REFUSED])
            fail($sformatf("STATUS 0x%08h: the accepted start did not clear the refused bit", status));
          reg_write_word(BIST_CONTROL_ADDRESS, 32'h1);
          reg_read(STATUS_ADDRESS, status);
          if (!status[STATUS_BIST_REFUSED])
            fail($sformatf("STATUS 0x%08h: a start written while BIST runs is not refused", status));
          refused_written = 1'b1;
        end
      end
    end
    if (done_ack < 0) begin
      fail("BIST did not finish within 40,000 cycles");
      return;
    end

    // The core reinitializes after BIST, so the ports stay low until its sweep ends.
    bist_done_seen = 1'b1;
    quiet_until = done_ack;
    close_quiet_window();
    limit = cycle + 2000;
    while (bist_port_high_cycle < 0 && cycle < limit)
      tick();
    bist_watch = 1'b0;
    protocol_exempt = 1'b0;
    model.bist_ended();
    if (bist_port_active_cycle >= 0)
      fail($sformatf("an output of the clk ports is active at cycle %0d while BIST runs (ports low from %0d)",
                     bist_port_active_cycle, bist_port_low_cycle));
    if (bist_port_high_cycle < 0)
      fail("ports not ready after BIST");
    if (bist_port_low_cycle < 0)
      fail("the ports never went low for BIST");
    else begin
      bist_cycles = done_ack;
      if (bist_port_high_cycle - 256 < bist_cycles)
        bist_cycles = bist_port_high_cycle - 256;
      bist_cycles = bist_cycles - bist_port_low_cycle;
      $display("[%0d] BIST: ports low at %0d, done seen at %0d (read issued at %0d), ports ready at %0d", cycle,
               bist_port_low_cycle, done_ack, done_issue, bist_port_high_cycle);
      $display("FIGURE bist_cycles %0d", bist_cycles);
    end

    reg_read(BIST_FAIL_ADDRESS, fail_bits);
    $display("[%0d] BIST_FAIL 0x%04h", cycle, fail_bits[13:0]);
    if (fail_bits[13:0] != (fault_bit < 0 ? 14'd0 : 14'd1 << fault_bit))
      fail($sformatf("BIST_FAIL 0x%04h, expected 0x%04h", fail_bits[13:0],
                     fault_bit < 0 ? 14'd0 : 14'd1 << fault_bit));
    reg_read(STATUS_ADDRESS, status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY] || !status[STATUS_BIST_REFUSED])
      fail($sformatf("STATUS 0x%08h after BIST, expected done and refused set, busy clear", status));
  endtask

  task automatic test_bist();
    traffic_t mix;
    string fault;
    int fault_bit;
    longint start;
    bit [31:0] status;

    fault_bit = -1;
    if ($value$plusargs("fault_macro=%s", fault)) begin
      fault_bit = macro_bit(fault);
      $display("fault planted in %s, BIST_FAIL bit %0d expected", fault, fault_bit);
      if (fault_bit < 0)
        fail($sformatf("unknown macro %s", fault));
    end

    mix = default_mix();
    enable_range(1, 4, mix);
    set_timeout(32'h1234);
    directory_clear(2);

    // a start while commands are live is refused and changes nothing else
    log_completions = 1'b1;
    device_mode[1] = DEVICE_HOLD;
    start = cycle;
    push_command(8'h11, 1, 20'h11, 1'b1, 1'b0, 64'h1100, 4);
    wait_held(1, 1, 500, "BIST refused");
    check_idle(1'b0, "live command");
    reg_write_word(BIST_CONTROL_ADDRESS, 32'h1);
    reg_read(STATUS_ADDRESS, status);
    if (!status[STATUS_BIST_REFUSED] || status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])
      fail($sformatf("STATUS 0x%08h after a start while busy, expected refused only", status));
    push_command(8'h12, 3, 20'h12, 1'b1, 1'b0, 64'h1200, 3);
    ticks(100);
    device_release(1);
    wait_quiet(1000, "BIST refused");
    expect_status(8'h11, start, STATUS_DONE, "command live during a refused BIST start");
    expect_status(8'h12, start, STATUS_DONE, "command after a refused BIST start");
    check_idle(1'b1, "before BIST");

    run_bist(fault_bit, 1'b1);
    wait_quiet(1000, "after BIST");
    expect_status(8'hbb, start, STATUS_ERROR, "command offered during BIST");
    read_expect(TIMEOUT_ADDRESS, 32'h1234, '1, "TIMEOUT kept through BIST");
    for (int f = 1; f < 5; f++)
      read_expect(FUNCTION_ADDRESS + 10'(f), {16'd0, default_rid(f)}, '1, "FUNCTION after BIST");
    if (fault_bit >= 0)
      return;

    // the block works again once its functions are enabled
    for (int f = 1; f < 5; f++)
      enable_function(f);
    start = cycle;
    push_command(8'h21, 2, 20'h0dead, 1'b1, 1'b0, 64'h2100, 5);
    wait_quiet(1000, "after BIST");
    expect_status(8'h21, start, STATUS_DONE, "command with no snoop after BIST");
    traffic_on = 1'b1;
    fork
      traffic(mix, 24);
    join_none
    ticks(1500);
    traffic_on = 1'b0;
    wait_quiet(6000, "traffic after BIST");
    check_drop_count("bist");
    check_idle(1'b1, "bist end");
  endtask

  // -------------------------------------------------------------------------------------------
  // random stress: slow devices around a short timeout, changing backpressure, clears and snoops

  task automatic test_stress();
    traffic_t mix;
    int percents[5];

    mix = default_mix();
    mix.error_percent = 5;
    mix.snoop_percent = 30;
    mix.pasids = 4;
    enable_range(0, 15, mix);
    for (int f = 12; f < 16; f++)
      directory_clear(f);
    set_timeout(2);
    device_delay_min = 2;
    device_delay_max = 60;
    device_extra[3] = 4000;
    device_extra[7] = 2500;
    device_count[9] = 2;
    device_count[10] = 8;
    percents[0] = 100;
    percents[1] = 100;
    percents[2] = 70;
    percents[3] = 30;
    percents[4] = 0;

    traffic_on = 1'b1;
    fork
      traffic(mix, 48);
    join_none
    for (int phase = 0; phase < 24; phase++) begin
      desc_ready_percent = percents[$urandom_range(4, 0)];
      cpl_ready_percent = percents[$urandom_range(4, 0)];
      command_gap_percent = $urandom_range(1, 0) * 40;
      if (phase % 6 == 5)
        fork
          directory_clear(12 + $urandom_range(3, 0));
        join_none
      ticks(desc_ready_percent == 0 || cpl_ready_percent == 0 ? 150 : 500);
    end
    traffic_on = 1'b0;
    desc_ready_percent = 100;
    cpl_ready_percent = 100;
    command_gap_percent = 0;
    wait_commands(12000, "stress drain");
    wait_quiet(8000, "stress drain");
    check_drop_count("stress");
    check_idle(1'b1, "stress end");
  endtask

  // -------------------------------------------------------------------------------------------
  // races: the last free of a command beside its timeout mark while the completion port is held,
  // a snoop and a command of one port cycle beside a directory clear, and register writes while
  // BIST runs. +part=N runs one part alone.

  // Part 1: a command whose last ITag is freed while the completion queue is full is done, also
  // when it is marked before the free leaves the retirement FIFO, by age or by a disable.
  task automatic last_free_behind_full_queue(bit by_disable);
    longint start;
    longint held_until;
    bit [7:0] tag;
    int func;
    int filtered;
    string what;

    what = by_disable ? "last free behind a full completion queue, then a disable"
                      : "last free behind a full completion queue, then the timeout";
    func = by_disable ? 14 : 13;
    tag = by_disable ? 8'h71 : 8'h70;
    set_timeout(by_disable ? 32'h40 : 32'h1);
    enable_function(func);
    directory_clear(func);
    device_delay_min = 100;
    device_delay_max = 100;
    cpl_ready_percent = 0;
    // Thirty filtered commands fill the completion queue; with a disable to come, only twelve, all
    // of them taken before the write.
    filtered = by_disable ? 12 : 30;
    start = cycle;
    push_command(tag, func, 20'h0c0de, 1'b1, 1'b1, 64'h7000, 1);
    for (int i = 0; i < filtered; i++)
      push_command(8'(8'h80 + i), func, 20'h0dead, 1'b1, 1'b0, 64'h100 + i, 1);
    wait_held(func, 1, 300, what);
    while (device_held(func) != 0 && cycle < start + 600)
      tick();
    if (device_held(func) != 0)
      fail($sformatf("%s: the device did not answer", what));
    ticks(100);
    if (by_disable && command_queue.size() != 0)
      fail($sformatf("%s: %0d commands not taken before the disable", what, command_queue.size()));
    if (by_disable) begin
      // The disable comes long after the free and before any mark by age (64 ticks).
      disable_function(func);
      held_until = cycle + 3 * 1024;
    end else
      held_until = start + 4 * 1024;
    wait_until(held_until);
    expect_no_completion(tag, start, what);
    cpl_ready_percent = 100;
    wait_commands(2000, what);
    expect_status(tag, start, STATUS_DONE, what);
    for (int i = 0; i < filtered; i++)
      expect_status(8'(8'h80 + i), start, STATUS_FILTERED, what);
    device_delay_min = 2;
    device_delay_max = 24;
    if (by_disable)
      enable_function(func);
    wait_quiet(1000, what);
  endtask

  // Part 2: a snoop and a command taken in the same cycle, swept across the cycle at which a
  // directory clear of their function reaches the core; the command is never filtered. The sweep
  // runs four times, the write starting one more register-port cycle later each time, so that the
  // write falls in every frame phase that the two clocks allow.
  task automatic pairs_across_a_clear();
    longint start;
    bit [19:0] pasid;
    bit [7:0] tag;
    int paired;
    int index;

    enable_function(45);
    pasid = 20'h2d2d5;
    push_snoop(45, pasid, 1'b1);
    ticks(20);
    paired = 0;
    for (int sweep = 0; sweep < 4; sweep++)
    for (int offset = 8; offset < 48; offset++) begin
      tag = 8'(8'h40 + offset);
      repeat (sweep) @(posedge cfg_clk);
      tick();
      fork
        directory_clear(45);
      join_none
      while (reg_req !== 1'b1)
        tick();
      ticks(offset);
      start = cycle;
      push_snoop(45, pasid, 1'b1, cycle + 1);
      push_command(tag, 45, pasid, 1'b1, 1'b0, 64'h4500 + offset, 1, cycle + 1);
      while ((snoop_queue.size() != 0 || command_queue.size() != 0) && cycle < start + 200)
        tick();
      if (last_snoop_take == last_command_take) begin
        paired++;
        wait_quiet(2000, "snoop and command of one cycle beside a clear");
        index = find_completion(tag, start);
        if (index < 0)
          fail($sformatf("sweep %0d, pair %0d cycles after reg_req: no completion for tag 0x%02h", sweep, offset, tag));
        else if (completion_log_word[index][9:8] != STATUS_DONE)
          fail($sformatf("sweep %0d, pair %0d cycles after reg_req: the command of a snoop taken in its cycle completed %s",
                         sweep, offset, status_name(completion_log_word[index][9:8])));
      end
      wait_quiet(2000, "snoop and command beside a clear");
      while (reg_lock)
        tick();
      ticks(60);
    end
    $display("[%0d] pairs across a clear: %0d of 160 taken in one cycle", cycle, paired);
    if (paired < 80)
      fail($sformatf("pairs across a clear: only %0d of 160 snoop and command pairs taken in one cycle", paired));
  endtask

  // Part 3: directory clears written throughout a BIST run. The grid budget's assertion counts the
  // chip enables of all 14 macros in every cycle; the clears have no effect.
  task automatic clears_during_bist();
    longint write_ack;
    longint done_ack;
    longint limit;
    longint start;
    bit [31:0] status;
    bit [31:0] fail_bits;
    int writes;

    check_idle(1'b1, "before BIST");
    reg_write_word(BIST_CONTROL_ADDRESS, 32'h1);
    write_ack = reg_ack_cycle;
    reg_read(STATUS_ADDRESS, status);
    if (!status[STATUS_BIST_BUSY] && !status[STATUS_BIST_DONE]) begin
      fail($sformatf("STATUS 0x%08h: BIST start not accepted", status));
      return;
    end
    model.bist_started();
    requests.delete();
    quiet_from = write_ack;
    quiet_until = NEVER;
    quiet_reported = 1'b0;
    protocol_exempt = 1'b1;
    done_ack = -1;
    writes = 0;
    limit = cycle + 40000;
    // Clears are written over the first 5,600 cycles, through all four groups and well before the
    // end of BIST (about 6,150 cycles), then STATUS is read until BIST is done.
    while (done_ack < 0 && cycle < limit) begin
      if (cycle < write_ack + 5600) begin
        reg_write_word(DIR_CLEAR_ADDRESS, 32'(20 + writes % 8));
        writes++;
      end
      reg_read(STATUS_ADDRESS, status);
      if (status[STATUS_BIST_DONE])
        done_ack = reg_ack_cycle;
      else if (!status[STATUS_BIST_BUSY])
        fail($sformatf("STATUS 0x%08h during BIST with clears written: busy bit clear", status));
    end
    if (done_ack < 0) begin
      fail("BIST with clears written did not finish within 40,000 cycles");
      return;
    end
    quiet_until = done_ack;
    close_quiet_window();
    limit = cycle + 2000;
    while (iommu_snoop_ready !== 1'b1 && cycle < limit)
      tick();
    if (iommu_snoop_ready !== 1'b1)
      fail("ports not ready after BIST with clears written");
    protocol_exempt = 1'b0;
    model.bist_ended();
    $display("[%0d] BIST with %0d directory clears written while it ran", cycle, writes);
    reg_read(BIST_FAIL_ADDRESS, fail_bits);
    if (fail_bits[13:0] != 14'd0)
      fail($sformatf("BIST_FAIL 0x%04h after BIST with clears written", fail_bits[13:0]));

    // The clears had no effect: after BIST a command on an unsnooped bucket is not filtered.
    for (int f = 20; f < 28; f++)
      enable_function(f);
    start = cycle;
    for (int f = 20; f < 28; f++)
      push_command(8'(8'hd0 + f - 20), f, 20'h5eed0 + 20'(f), 1'b1, 1'b0, 64'hd000 + f, 1);
    wait_quiet(2000, "commands after BIST with clears written");
    for (int f = 20; f < 28; f++)
      expect_status(8'(8'hd0 + f - 20), start, STATUS_DONE, "command after a clear written during BIST");
  endtask

  task automatic test_races();
    int part;

    part = 0;
    void'($value$plusargs("part=%d", part));
    log_completions = 1'b1;
    if (part == 0 || part == 1) begin
      last_free_behind_full_queue(1'b0);
      last_free_behind_full_queue(1'b1);
    end
    if (part == 0 || part == 2)
      pairs_across_a_clear();
    if (part == 0 || part == 3)
      clears_during_bist();
    set_timeout(32'h4000);
    check_drop_count("races");
    check_idle(1'b1, "races end");
  endtask
