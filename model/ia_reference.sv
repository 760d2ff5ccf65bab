// Reference model of the invalidation agent as seen at its ports and registers
`timescale 1ns/1ps
package ia_reference;

  localparam int FUNCTIONS = 64;
  localparam int TAGS = 256;
  localparam int ITAGS = 32;
  localparam int TICK = 1024;
  localparam int BUCKETS = 1024;
  localparam longint unsigned PAGE_LIMIT = 64'h0010_0000_0000_0000;

  localparam bit [1:0] STATUS_DONE = 2'd0;
  localparam bit [1:0] STATUS_FILTERED = 2'd1;
  localparam bit [1:0] STATUS_TIMED_OUT = 2'd2;
  localparam bit [1:0] STATUS_ERROR = 2'd3;

  typedef enum int {
    FUNCTION_DISABLED,
    FUNCTION_ENABLED,
    FUNCTION_CHANGING
  } function_state_t;

  typedef enum int {
    KIND_QUEUED,
    KIND_FILTERED,
    KIND_EITHER
  } command_kind_t;

  // words at the ports

  function automatic bit [127:0] command_word(bit [7:0] tag, bit [5:0] func, bit [19:0] pasid, bit pasid_valid,
                                              bit global_bit, bit [51:0] page, bit [31:0] count);
    bit [127:0] word;
    word = '0;
    word[7:0] = tag;
    word[13:8] = func;
    word[33:14] = pasid;
    word[34] = pasid_valid;
    word[35] = global_bit;
    word[87:36] = page;
    word[119:88] = count;
    return word;
  endfunction

  function automatic bit [31:0] snoop_word(bit [5:0] func, bit [19:0] pasid, bit pasid_valid);
    bit [31:0] word;
    word = '0;
    word[5:0] = func;
    word[25:6] = pasid;
    word[26] = pasid_valid;
    return word;
  endfunction

  function automatic bit [63:0] root_completion_word(bit [15:0] rid, bit [31:0] vector, bit [2:0] count);
    bit [63:0] word;
    word = '0;
    word[15:0] = rid;
    word[47:16] = vector;
    word[50:48] = count;
    return word;
  endfunction

  function automatic bit [9:0] bucket_of(bit [19:0] pasid, bit pasid_valid);
    if (!pasid_valid)
      return 10'd0;
    return pasid[9:0] ^ pasid[19:10];
  endfunction

  function automatic string status_name(bit [1:0] status);
    case (status)
      STATUS_DONE: return "done";
      STATUS_FILTERED: return "filtered";
      STATUS_TIMED_OUT: return "timed out";
      default: return "error";
    endcase
  endfunction

  // splitting

  // Largest 2^k pages that start at page, are aligned, and do not pass the pages left.
  function automatic int piece_order(longint unsigned page, longint unsigned left);
    int k;
    k = 0;
    while (k < 52 && ((page >> k) & 1) == 0 && (64'd1 << (k + 1)) <= left)
      k++;
    return k;
  endfunction

  function automatic bit [52:0] encode_address(longint unsigned page, int order);
    bit [51:0] address;
    address = page[51:0];
    if (order > 0)
      address = address | ((52'd1 << (order - 1)) - 52'd1);
    return {order > 0, address};
  endfunction

  function automatic void split_range(longint unsigned page, longint unsigned count,
                                      ref longint unsigned piece_page[$], ref int piece_size[$]);
    longint unsigned next;
    longint unsigned left;
    int k;
    piece_page.delete();
    piece_size.delete();
    next = page;
    left = count;
    while (left > 0) begin
      k = piece_order(next, left);
      piece_page.push_back(next);
      piece_size.push_back(k);
      next = next + (64'd1 << k);
      left = left - (64'd1 << k);
    end
  endfunction

  // one command as taken at the port

  class ia_command;
    bit [7:0] tag;
    int func;
    bit [19:0] pasid;
    bit pasid_valid;
    bit global_bit;
    longint unsigned page;
    longint unsigned count;
    command_kind_t kind;
    longint take_cycle;
    longint take_stall;
    longint unsigned piece_page[$];
    int piece_size[$];
    int sent;
    int freed;
    bit pieces_dropped;
    longint last_free_cycle;
    longint last_free_stall;
    longint mark_earliest;
    longint mark_latest;
    bit disabled;
    longint disable_cycle;
    longint disable_stall;
    bit completed;
    bit overdue_reported;
    bit may_error;
    bit [1:0] status;

    function new();
      kind = KIND_QUEUED;
      sent = 0;
      freed = 0;
      pieces_dropped = 0;
      last_free_cycle = -1;
      last_free_stall = 0;
      disabled = 0;
      disable_cycle = 0;
      disable_stall = 0;
      completed = 0;
      overdue_reported = 0;
      may_error = 0;
      status = STATUS_DONE;
    endfunction

    function bit all_freed();
      return kind != KIND_FILTERED && sent == piece_page.size() && freed == piece_page.size();
    endfunction

    function string describe();
      return $sformatf("tag 0x%02h function %0d pasid 0x%05h pv %0d global %0d page 0x%013h count 0x%0h (taken cycle %0d, %0d pieces, %0d sent, %0d freed)",
                       tag, func, pasid, pasid_valid, global_bit, page, count, take_cycle,
                       piece_page.size(), sent, freed);
    endfunction
  endclass

  // model

  class ia_model;
    longint cycle;
    longint stall;
    int errors;
    int max_reports = 40;
    int lowest_free_window = 48;
    longint last_stall_cycle = -1000000;

    // functions
    function_state_t state[FUNCTIONS];
    bit [15:0] rid[FUNCTIONS];
    longint enable_cycle[FUNCTIONS];
    longint disable_end[FUNCTIONS];
    longint enable_begin[FUNCTIONS];
    bit enabling[FUNCTIONS];
    longint timeout_activity[FUNCTIONS];

    // registers
    int unsigned timeout_low;
    int unsigned timeout_high;

    // directory
    bit [BUCKETS-1:0] present[FUNCTIONS];
    bit [BUCKETS-1:0] unsure[FUNCTIONS];
    bit [BUCKETS-1:0] snooped_in_clear[FUNCTIONS];
    bit clearing[FUNCTIONS];

    // commands
    ia_command live[TAGS];
    longint error_take[TAGS][$];
    longint error_stall[TAGS][$];
    ia_command queue[FUNCTIONS][$];

    // ITags
    bit itag_busy[FUNCTIONS][ITAGS];
    int itag_count[FUNCTIONS][ITAGS];
    ia_command itag_command[FUNCTIONS][ITAGS];
    longint itag_free_cycle[FUNCTIONS][ITAGS];
    longint itag_offer_cycle[FUNCTIONS][ITAGS];

    // DROP_COUNT as a range, since some drops may fall either way
    int drop_completions_low;
    int drop_completions_high;
    int drop_bits_low;
    int drop_bits_high;

    // statistics
    int taken_commands;
    int taken_snoops;
    int descriptors;
    int root_completions;
    int completions[4];
    longint longest_done_wait;
    longint longest_quick_wait;

    function new();
      errors = 0;
      deadlines_paused = 0;
      max_reports = 40;
      lowest_free_window = 48;
      last_stall_cycle = -1000000;
      cycle = 0;
      stall = 0;
      taken_commands = 0;
      taken_snoops = 0;
      descriptors = 0;
      root_completions = 0;
      foreach (completions[i])
        completions[i] = 0;
      longest_done_wait = 0;
      longest_quick_wait = 0;
      for (int f = 0; f < FUNCTIONS; f++)
        rid[f] = '0;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_reports)
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
      else if (errors == max_reports + 1)
        $display("BENCH FAIL cycle %0d: further failures not printed", cycle);
    endfunction

    // Registers keep their values through BIST, so only a core reset clears them.
    function void core_reset();
      timeout_low = 32'h4000;
      timeout_high = 32'h4000;
      for (int f = 0; f < FUNCTIONS; f++)
        rid[f] = '0;
      drop_completions_low = 0;
      drop_completions_high = 0;
      drop_bits_low = 0;
      drop_bits_high = 0;
      reinitialize();
    endfunction

    // BIST: commands still in flight keep waiting for their completion, whose deadlines stop
    // until the ports are back.
    bit deadlines_paused;

    function void bist_started();
      ia_command kept[TAGS];
      longint kept_error[TAGS][$];
      for (int t = 0; t < TAGS; t++) begin
        kept[t] = live[t];
        kept_error[t] = error_take[t];
      end
      reinitialize();
      for (int t = 0; t < TAGS; t++) begin
        live[t] = kept[t];
        error_take[t] = kept_error[t];
        foreach (error_take[t][i])
          error_stall[t].push_back(stall);
      end
      deadlines_paused = 1;
    endfunction

    function void bist_ended();
      for (int t = 0; t < TAGS; t++) begin
        foreach (error_take[t][i]) begin
          error_take[t][i] = cycle;
          error_stall[t][i] = stall;
        end
        if (live[t] != null) begin
          live[t].take_cycle = cycle;
          live[t].take_stall = stall;
        end
      end
      deadlines_paused = 0;
    endfunction

    function void reinitialize();
      for (int f = 0; f < FUNCTIONS; f++) begin
        state[f] = FUNCTION_DISABLED;
        enable_cycle[f] = cycle;
        disable_end[f] = cycle;
        enable_begin[f] = cycle;
        enabling[f] = 0;
        timeout_activity[f] = cycle;
        present[f] = '1;
        unsure[f] = '0;
        snooped_in_clear[f] = '0;
        clearing[f] = 0;
        queue[f].delete();
        for (int i = 0; i < ITAGS; i++) begin
          itag_busy[f][i] = 0;
          itag_count[f][i] = 0;
          itag_command[f][i] = null;
          itag_free_cycle[f][i] = cycle;
          itag_offer_cycle[f][i] = cycle;
        end
      end
      for (int t = 0; t < TAGS; t++) begin
        live[t] = null;
        error_take[t].delete();
        error_stall[t].delete();
      end
    endfunction

    function int live_commands();
      int n;
      n = 0;
      for (int t = 0; t < TAGS; t++)
        if (live[t] != null || error_take[t].size() != 0)
          n++;
      return n;
    endfunction

    function int waiting_pieces(output int functions);
      int n;
      n = 0;
      functions = 0;
      for (int f = 0; f < FUNCTIONS; f++) begin
        if (queue[f].size() != 0 && state[f] == FUNCTION_ENABLED)
          functions++;
        foreach (queue[f][i])
          n += queue[f][i].piece_page.size() - queue[f][i].sent;
      end
      return n;
    endfunction

    function int busy_itags(int f);
      int n;
      n = 0;
      for (int i = 0; i < ITAGS; i++)
        n += itag_busy[f][i];
      return n;
    endfunction

    // register writes: begin at the request, end once the write has surely acted

    function void timeout_write_begin(int unsigned value);
      if (value < timeout_low)
        timeout_low = value;
      if (value > timeout_high)
        timeout_high = value;
    endfunction

    function void timeout_write_end(int unsigned value);
      timeout_low = value;
      timeout_high = value;
    endfunction

    // A disable acts somewhere between the request and the acknowledge.
    function void function_write_begin(int f, bit disabling);
      state[f] = FUNCTION_CHANGING;
      if (disabling)
        for (int t = 0; t < TAGS; t++)
          if (live[t] != null && live[t].func == f && !live[t].disabled) begin
            live[t].disabled = 1;
            live[t].disable_cycle = cycle;
            live[t].disable_stall = stall;
          end
    endfunction

    // An enable whose end the bench does not wait for: commands taken meanwhile may end with
    // error or go on, and completions for its requester ID may be dropped either way.
    function void function_enable_begin(int f);
      state[f] = FUNCTION_CHANGING;
      enabling[f] = 1;
      enable_begin[f] = cycle;
    endfunction

    function void function_disabled(int f, bit [15:0] value_rid);
      state[f] = FUNCTION_DISABLED;
      enabling[f] = 0;
      rid[f] = value_rid;
      disable_end[f] = cycle;
    endfunction

    // Enable clears every ITag of the function, so devices must hold none of them.
    // Descriptors offered after the enable write began belong to pieces that the enable left alone.
    function void function_enabled(int f, bit [15:0] value_rid);
      if (!enabling[f])
        enable_begin[f] = cycle;
      state[f] = FUNCTION_ENABLED;
      rid[f] = value_rid;
      enable_cycle[f] = cycle;
      enabling[f] = 0;
      for (int i = 0; i < ITAGS; i++) begin
        if (itag_busy[f][i] && itag_offer_cycle[f][i] >= enable_begin[f])
          continue;
        itag_busy[f][i] = 0;
        itag_count[f][i] = 0;
        itag_command[f][i] = null;
        itag_free_cycle[f][i] = cycle;
      end
    endfunction

    function void clear_begin(int f);
      clearing[f] = 1;
      unsure[f] = '1;
      snooped_in_clear[f] = '0;
    endfunction

    function void clear_end(int f);
      clearing[f] = 0;
      present[f] = '0;
      unsure[f] = snooped_in_clear[f];
      snooped_in_clear[f] = '0;
    endfunction

    function void drop_completion(bit sure);
      if (sure && drop_completions_low < 65535)
        drop_completions_low++;
      if (drop_completions_high < 65535)
        drop_completions_high++;
    endfunction

    function void drop_bit(bit sure);
      if (sure && drop_bits_low < 65535)
        drop_bits_low++;
      if (drop_bits_high < 65535)
        drop_bits_high++;
    endfunction

    function void drop_count_cleared();
      drop_completions_low = 0;
      drop_completions_high = 0;
      drop_bits_low = 0;
      drop_bits_high = 0;
    endfunction

    function void check_drop_count(bit [31:0] value);
      if (value[15:0] < drop_completions_low || value[15:0] > drop_completions_high)
        fail($sformatf("DROP_COUNT completions %0d, expected %0d to %0d", value[15:0], drop_completions_low,
                       drop_completions_high));
      if (value[31:16] < drop_bits_low || value[31:16] > drop_bits_high)
        fail($sformatf("DROP_COUNT vector bits %0d, expected %0d to %0d", value[31:16], drop_bits_low,
                       drop_bits_high));
    endfunction

    // IOMMU ports

    function void on_snoop(bit [31:0] word);
      int f;
      bit [9:0] b;
      f = word[5:0];
      b = bucket_of(word[25:6], word[26]);
      taken_snoops++;
      if (clearing[f])
        snooped_in_clear[f][b] = 1;
      else begin
        present[f][b] = 1;
        unsure[f][b] = 0;
      end
    endfunction

    function ia_command on_command(bit [127:0] word);
      ia_command c;
      bit reject;
      bit [9:0] b;
      c = new();
      c.tag = word[7:0];
      c.func = word[13:8];
      c.pasid = word[33:14];
      c.pasid_valid = word[34];
      c.global_bit = word[35];
      c.page = word[87:36];
      c.count = word[119:88];
      c.take_cycle = cycle;
      c.take_stall = stall;
      c.last_free_cycle = -1;
      c.mark_earliest = cycle + longint'(timeout_low) * TICK;
      c.mark_latest = cycle + (longint'(timeout_high) + 2) * TICK + 64;
      taken_commands++;

      if (state[c.func] == FUNCTION_CHANGING && !enabling[c.func])
        fail($sformatf("bench: command for function %0d taken while its enable bit changes", c.func));

      reject = (state[c.func] != FUNCTION_ENABLED && !enabling[c.func]) || live[c.tag] != null || c.count == 0 ||
               c.page + c.count > PAGE_LIMIT;
      c.may_error = state[c.func] == FUNCTION_CHANGING;
      if (reject) begin
        error_take[c.tag].push_back(cycle);
        error_stall[c.tag].push_back(stall);
        return c;
      end

      b = bucket_of(c.pasid, c.pasid_valid);
      if (c.global_bit)
        c.kind = KIND_QUEUED;
      else if (unsure[c.func][b])
        c.kind = KIND_EITHER;
      else if (present[c.func][b])
        c.kind = KIND_QUEUED;
      else
        c.kind = KIND_FILTERED;

      if (c.kind != KIND_FILTERED) begin
        split_range(c.page, c.count, c.piece_page, c.piece_size);
        queue[c.func].push_back(c);
      end
      live[c.tag] = c;
      return c;
    endfunction

    // A command whose remaining pieces may have been dropped by a timeout or a disable.
    function bit may_skip(ia_command c, longint offer_cycle);
      if (c.kind == KIND_EITHER && c.sent == 0)
        return 1;
      if (c.completed)
        return 1;
      if (c.disabled)
        return 1;
      return offer_cycle >= c.mark_earliest;
    endfunction

    function bit piece_matches(ia_command c, int index, bit [127:0] word);
      bit [52:0] expected;
      expected = encode_address(c.piece_page[index], c.piece_size[index]);
      return word[46:27] == c.pasid && word[47] == c.pasid_valid && word[48] == c.global_bit &&
             word[49] == expected[52] && word[101:50] == expected[51:0];
    endfunction

    function string descriptor_text(bit [127:0] word);
      return $sformatf("rid 0x%04h function %0d itag %0d pasid 0x%05h pv %0d global %0d s %0d addr 0x%013h",
                       word[15:0], word[21:16], word[26:22], word[46:27], word[47], word[48], word[49],
                       word[101:50]);
    endfunction

    function string expected_piece_text(ia_command c, int index);
      bit [52:0] expected;
      expected = encode_address(c.piece_page[index], c.piece_size[index]);
      return $sformatf("piece %0d of %0d: 2^%0d pages at 0x%013h (s %0d addr 0x%013h) of command %s", index,
                       c.piece_page.size(), c.piece_size[index], c.piece_page[index], expected[52],
                       expected[51:0], c.describe());
    endfunction

    // A descriptor that has just appeared on rp_desc. Returns the command it belongs to.
    function ia_command on_descriptor(bit [127:0] word, longint offer_cycle);
      int f;
      int itag;
      ia_command c;
      bit matched;
      f = word[21:16];
      itag = word[26:22];
      descriptors++;

      if (word[127:102] != 0)
        fail($sformatf("descriptor bits 127:102 not zero: %s", descriptor_text(word)));
      if (state[f] == FUNCTION_DISABLED && offer_cycle > disable_end[f] + 8)
        fail($sformatf("descriptor for disabled function %0d: %s", f, descriptor_text(word)));
      if (state[f] != FUNCTION_CHANGING && word[15:0] != rid[f])
        fail($sformatf("descriptor rid 0x%04h, function %0d has rid 0x%04h: %s", word[15:0], f, rid[f],
                       descriptor_text(word)));
      if (itag_busy[f][itag])
        fail($sformatf("descriptor reuses ITag %0d of function %0d, still held since cycle %0d: %s", itag, f,
                       itag_offer_cycle[f][itag], descriptor_text(word)));

      matched = 0;
      c = null;
      while (queue[f].size() != 0 && !matched) begin
        c = queue[f][0];
        if (piece_matches(c, c.sent, word)) begin
          if (c.kind == KIND_EITHER)
            c.kind = KIND_QUEUED;
          matched = 1;
        end else if (may_skip(c, offer_cycle)) begin
          if (c.kind == KIND_EITHER && c.sent == 0)
            c.kind = KIND_FILTERED;
          else
            c.pieces_dropped = 1;
          void'(queue[f].pop_front());
          c = null;
        end else begin
          fail($sformatf("descriptor out of order: %s; expected %s", descriptor_text(word),
                         expected_piece_text(c, c.sent)));
          return null;
        end
      end
      if (!matched) begin
        fail($sformatf("descriptor with no command left to split: %s", descriptor_text(word)));
        return null;
      end

      c.sent++;
      if (c.sent == c.piece_page.size())
        void'(queue[f].pop_front());

      check_lowest_free(f, itag, c, offer_cycle, word);

      itag_busy[f][itag] = 1;
      itag_count[f][itag] = 0;
      itag_command[f][itag] = c;
      itag_offer_cycle[f][itag] = offer_cycle;
      return c;
    endfunction

    // The ITag must be the lowest free one when the piece was picked. The pick is not seen at the
    // ports, so a lower ITag counts as overlooked only when it was free through the whole window
    // before the offer, the command was there and no output port stalled for a while, because
    // pieces reserved during a stall drain slowly.
    function void check_lowest_free(int f, int itag, ia_command c, longint offer_cycle, bit [127:0] word);
      longint window;
      window = lowest_free_window;
      if (timeout_activity[f] + 4 * window >= offer_cycle)
        return;
      foreach (queue[f][i])
        if (queue[f][i].mark_earliest <= offer_cycle || queue[f][i].disabled)
          return;
      if (c.take_cycle + window >= offer_cycle || last_stall_cycle + 8 * window >= offer_cycle ||
          enable_cycle[f] + window >= offer_cycle || state[f] != FUNCTION_ENABLED)
        return;
      for (int j = 0; j < itag; j++)
        if (!itag_busy[f][j] && itag_free_cycle[f][j] + 6 + window < offer_cycle) begin
          fail($sformatf("descriptor takes ITag %0d while ITag %0d of function %0d is free since cycle %0d: %s",
                         itag, j, f, itag_free_cycle[f][j], descriptor_text(word)));
          return;
        end
    endfunction

    function int lookup_function(bit [15:0] completion_rid, output bit sure, output int enabling_function);
      sure = 1;
      enabling_function = -1;
      for (int f = 0; f < FUNCTIONS; f++) begin
        if (state[f] == FUNCTION_CHANGING && rid[f] == completion_rid) begin
          if (enabling[f] && enabling_function < 0)
            enabling_function = f;
          else
            sure = 0;
        end
        if (state[f] == FUNCTION_ENABLED && rid[f] == completion_rid)
          return f;
      end
      return -1;
    endfunction

    function void on_root_completion(bit [63:0] word);
      int f;
      int need;
      bit sure;
      int enabling_function;
      ia_command c;
      root_completions++;
      f = lookup_function(word[15:0], sure, enabling_function);
      if (!sure)
        fail($sformatf("bench: completion for rid 0x%04h while a function with that rid changes", word[15:0]));
      // Pieces sent beside the enable are old ones; their completions count for nothing, and the
      // device no longer holds their ITags.
      if (f < 0 && enabling_function >= 0) begin
        for (int i = 0; i < ITAGS; i++)
          if (word[16 + i] && itag_busy[enabling_function][i] &&
              itag_offer_cycle[enabling_function][i] >= enable_begin[enabling_function]) begin
            itag_busy[enabling_function][i] = 0;
            itag_command[enabling_function][i] = null;
            itag_free_cycle[enabling_function][i] = cycle;
          end
        drop_completion(0);
        for (int i = 0; i < ITAGS; i++)
          if (word[16 + i])
            drop_bit(0);
        return;
      end
      if (f < 0) begin
        drop_completion(1);
        return;
      end
      need = word[50:48] == 0 ? 8 : word[50:48];
      for (int i = 0; i < ITAGS; i++)
        if (word[16 + i]) begin
          if (!itag_busy[f][i]) begin
            drop_bit(1);
            continue;
          end
          itag_count[f][i]++;
          if (itag_count[f][i] < need)
            continue;
          itag_busy[f][i] = 0;
          itag_count[f][i] = 0;
          itag_free_cycle[f][i] = cycle;
          c = itag_command[f][i];
          itag_command[f][i] = null;
          if (c != null && !c.completed) begin
            c.freed++;
            c.last_free_cycle = cycle;
            c.last_free_stall = stall;
          end
        end
    endfunction

    // Which statuses the specification allows for a live command now.
    function bit done_allowed(ia_command c, output string why);
      why = "";
      if (c.kind == KIND_FILTERED) begin
        why = "the command's bucket was clear";
        return 0;
      end
      if (c.pieces_dropped) begin
        why = "pieces of it were never sent";
        return 0;
      end
      if (c.sent != c.piece_page.size() || c.freed != c.piece_page.size()) begin
        why = $sformatf("only %0d of %0d pieces sent and %0d freed", c.sent, c.piece_page.size(), c.freed);
        return 0;
      end
      if (c.last_free_cycle > c.mark_latest) begin
        why = $sformatf("its last ITag was freed at cycle %0d, after the latest timeout mark %0d", c.last_free_cycle,
                        c.mark_latest);
        return 0;
      end
      if (c.disabled && c.last_free_cycle > disable_end[c.func] + 2 * TICK + 64) begin
        why = "its function was disabled before its last ITag was freed";
        return 0;
      end
      return 1;
    endfunction

    function bit timed_out_allowed(ia_command c, output string why);
      why = "";
      if (c.kind == KIND_FILTERED) begin
        why = "the command's bucket was clear";
        return 0;
      end
      if (!c.disabled && cycle < c.mark_earliest) begin
        why = $sformatf("it is earlier than TIMEOUT allows (cycle %0d)", c.mark_earliest);
        return 0;
      end
      if (c.all_freed() && c.last_free_cycle + 32 < c.mark_earliest &&
          !(c.disabled && c.disable_cycle <= c.last_free_cycle + 32)) begin
        why = $sformatf("every ITag of it was freed at cycle %0d, before it could be marked", c.last_free_cycle);
        return 0;
      end
      return 1;
    endfunction

    function void on_iommu_completion(bit [31:0] word);
      bit [7:0] tag;
      bit [1:0] status;
      ia_command c;
      string why;
      bit allowed;
      tag = word[7:0];
      status = word[9:8];
      completions[status]++;
      if (word[31:10] != 0)
        fail($sformatf("completion bits 31:10 not zero: 0x%08h", word));

      if (status == STATUS_ERROR && error_take[tag].size() == 0 && live[tag] != null && live[tag].may_error &&
          live[tag].sent == 0) begin
        c = live[tag];
        for (int i = 0; i < queue[c.func].size(); i++)
          if (queue[c.func][i] == c) begin
            queue[c.func].delete(i);
            break;
          end
        if (cycle - c.take_cycle > longest_quick_wait)
          longest_quick_wait = cycle - c.take_cycle;
        c.completed = 1;
        c.status = status;
        live[tag] = null;
        return;
      end
      if (status == STATUS_ERROR && error_take[tag].size() != 0) begin
        if (cycle - error_take[tag][0] > longest_quick_wait)
          longest_quick_wait = cycle - error_take[tag][0];
        void'(error_take[tag].pop_front());
        void'(error_stall[tag].pop_front());
        return;
      end
      c = live[tag];
      if (c == null) begin
        fail($sformatf("completion for tag 0x%02h (%s) with no command waiting for it", tag, status_name(status)));
        return;
      end

      case (status)
        STATUS_FILTERED: begin
          allowed = c.kind == KIND_FILTERED || (c.kind == KIND_EITHER && c.sent == 0);
          why = "the command was not filtered";
          if (allowed && c.kind == KIND_EITHER)
            for (int i = 0; i < queue[c.func].size(); i++)
              if (queue[c.func][i] == c) begin
                queue[c.func].delete(i);
                break;
              end
        end
        STATUS_DONE: allowed = done_allowed(c, why);
        STATUS_TIMED_OUT: allowed = timed_out_allowed(c, why);
        default: begin
          allowed = 0;
          why = "the command was not rejected";
        end
      endcase
      if (!allowed)
        fail($sformatf("completion %s for %s: %s", status_name(status), c.describe(), why));

      // A command that ends without all its pieces leaves its queue slot to the next one.
      if (status != STATUS_DONE)
        c.pieces_dropped = c.sent != c.piece_page.size();
      if (status == STATUS_TIMED_OUT)
        timeout_activity[c.func] = cycle;
      if (status == STATUS_DONE && cycle - c.last_free_cycle > longest_done_wait)
        longest_done_wait = cycle - c.last_free_cycle;
      if (status == STATUS_FILTERED && cycle - c.take_cycle > longest_quick_wait)
        longest_quick_wait = cycle - c.take_cycle;
      c.completed = 1;
      c.status = status;
      live[tag] = null;
    endfunction

    // Commands overdue for their completion; stalls at the output ports extend every bound.
    function void check_deadlines();
      ia_command c;
      longint bound;
      longint since;
      if (deadlines_paused)
        return;
      for (int t = 0; t < TAGS; t++) begin
        for (int i = 0; i < error_take[t].size(); i++)
          if (cycle - error_take[t][i] - (stall - error_stall[t][i]) > 200) begin
            fail($sformatf("no error completion for tag 0x%02h taken at cycle %0d", t, error_take[t][i]));
            error_take[t][i] = cycle;
            error_stall[t][i] = stall;
          end
        c = live[t];
        if (c == null)
          continue;
        if (c.kind == KIND_FILTERED) begin
          since = c.take_cycle;
          bound = 200 + (stall - c.take_stall);
        end else if (c.all_freed()) begin
          since = c.last_free_cycle;
          bound = 200 + (stall - c.last_free_stall);
        end else if (c.disabled) begin
          since = c.disable_cycle;
          bound = 3 * TICK + 600 + (stall - c.disable_stall);
        end else begin
          since = c.mark_latest;
          bound = 600 + (stall - c.take_stall);
        end
        if (cycle - since > bound && !c.overdue_reported) begin
          fail($sformatf("no completion yet for %s", c.describe()));
          c.overdue_reported = 1;
        end
      end
    endfunction

    function void final_check();
      for (int t = 0; t < TAGS; t++) begin
        if (live[t] != null)
          fail($sformatf("at the end no completion for %s", live[t].describe()));
        if (error_take[t].size() != 0)
          fail($sformatf("at the end no error completion for tag 0x%02h", t));
      end
    endfunction

  endclass

endpackage
