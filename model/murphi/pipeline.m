-- Invalidation agent: ITag row pipeline and its neighbours, one rule per clock

const
  FUNCTIONS: 1;
  TAGS: 2;
  ITAGS: 2;
  PIECES: 2;
  ALLOC_DEPTH: 1;
  ORPHAN_DEPTH: 2;
  RETIRE_DEPTH: 4;
  BUILDER_DEPTH: 1;
  CPL_SLOT: 0;
  OP_SLOT: 1;
  LOAD_PHASE: 3;
  TAKE_PHASE: 2;
  DRAIN: false;
  CC_MAX: 2;
  FREE_CYCLES: 6;

type
  function_t: 0..FUNCTIONS-1;
  tag_t: 0..TAGS-1;
  itag_t: 0..ITAGS-1;
  pieces_t: 0..PIECES;
  cc_t: 1..CC_MAX;
  vector_t: 1..3;
  age_t: 0..7;
  op_kind_t: enum { COMPLETE, ALLOCATE, ORPHAN };
  load_t: enum { LOADED, WAITING, READING, WRITING };

  entry_t: record
    valid: boolean;
    orphan: boolean;
    tag: tag_t;
    count: 0..1;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    func: function_t;
    itag: itag_t;
    tag: tag_t;
    vector: vector_t;
    cc: cc_t;
    age: age_t;
  end;

  row_t: record
    valid: boolean;
    op: op_t;
    entries: array [itag_t] of entry_t;
    freed: array [itag_t] of boolean;
    push: array [itag_t] of boolean;
    push_tag: array [itag_t] of tag_t;
  end;

  record_t: record
    piece: boolean;
    last: boolean;
    func: function_t;
    tag: tag_t;
    itag: itag_t;
  end;

  piece_t: record
    func: function_t;
    tag: tag_t;
    itag: itag_t;
    stale: boolean;
  end;

  orphan_t: record
    func: function_t;
    tag: tag_t;
  end;

  retire_t: record
    tag: tag_t;
    marker: boolean;
  end;

  request_t: record
    valid: boolean;
    tag: tag_t;
    cc: cc_t;
    sent: 0..1;
    stale: boolean;
  end;

var
  phase: 0..3;
  draining: boolean;
  device_dead: boolean;
  desc_stuck: boolean;

  -- retirement
  live: array [tag_t] of boolean;
  split_done: array [tag_t] of boolean;
  timed_out: array [tag_t] of boolean;
  alloc_done: array [tag_t] of boolean;
  outstanding: array [tag_t] of pieces_t;
  tag_func: array [tag_t] of function_t;
  payload: array [tag_t] of pieces_t;

  -- function queues and cursors
  queue: array [function_t] of array [0..TAGS-1] of tag_t;
  queue_count: array [function_t] of 0..TAGS;
  load: array [function_t] of load_t;
  load_tag: array [function_t] of tag_t;
  cursor_tag: array [function_t] of tag_t;
  cursor_left: array [function_t] of pieces_t;

  -- verdict into the queues and mark from the scan, held until taken
  verdict_valid: boolean;
  verdict: orphan_t;
  mark_valid: boolean;
  mark_tag: tag_t;

  -- allocator
  busy: array [function_t] of array [itag_t] of boolean;
  alloc: array [0..ALLOC_DEPTH-1] of record_t;
  alloc_count: 0..ALLOC_DEPTH;
  orphans: array [0..ORPHAN_DEPTH-1] of orphan_t;
  orphan_count: 0..ORPHAN_DEPTH;
  builder: array [0..BUILDER_DEPTH-1] of piece_t;
  builder_count: 0..BUILDER_DEPTH;

  -- matcher
  cpl_valid: boolean;
  cpl: op_t;
  read: op_t;
  row: row_t;
  table: array [function_t] of array [itag_t] of entry_t;
  retire: array [0..RETIRE_DEPTH-1] of retire_t;
  retire_count: 0..RETIRE_DEPTH;

  -- device and its completion port
  pending: array [function_t] of array [itag_t] of request_t;
  offer_valid: boolean;
  offer: op_t;

-- helpers

function bit(vector: vector_t; i: itag_t): boolean;
begin
  return (i = 0 & (vector = 1 | vector = 3)) | (i = 1 & vector >= 2);
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_request(f: function_t; i: itag_t);
begin
  undefine pending[f][i];
  pending[f][i].valid := false;
end;

procedure clear_row();
begin
  undefine row;
  row.valid := false;
end;

-- completions that have taken a row slot and not yet pushed
function in_flight(): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if read.valid & read.kind = COMPLETE then
    n := n + 1;
  end;
  if row.valid & row.op.kind = COMPLETE then
    n := n + 1;
  end;
  return n;
end;

-- orphan operations that have taken a row slot and not yet pushed their marker
function markers_in_flight(): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if read.valid & read.kind = ORPHAN then
    n := n + 1;
  end;
  if row.valid & row.op.kind = ORPHAN then
    n := n + 1;
  end;
  return n;
end;

function pieces_in_builder(): 0..BUILDER_DEPTH+2;
var
  n: 0..BUILDER_DEPTH+2;
begin
  n := builder_count;
  if read.valid & read.kind = ALLOCATE then
    n := n + 1;
  end;
  if row.valid & row.op.kind = ALLOCATE then
    n := n + 1;
  end;
  return n;
end;

function piece_open(t: tag_t): boolean;
begin
  for k: 0..ALLOC_DEPTH-1 do
    if k < alloc_count & alloc[k].piece & alloc[k].tag = t then
      return true;
    end;
  end;
  for k: 0..BUILDER_DEPTH-1 do
    if k < builder_count & builder[k].tag = t & !builder[k].stale then
      return true;
    end;
  end;
  if (read.valid & read.kind = ALLOCATE & read.tag = t)
     | (row.valid & row.op.kind = ALLOCATE & row.op.tag = t) then
    return true;
  end;
  return exists f: function_t do exists i: itag_t do
    pending[f][i].valid & pending[f][i].tag = t & !pending[f][i].stale end end;
end;

procedure complete(t: tag_t);
begin
  assert live[t] "completion for a tag that is not live";
  live[t] := false;
  split_done[t] := false;
  timed_out[t] := false;
  alloc_done[t] := false;
  outstanding[t] := 0;
  undefine tag_func[t];
  undefine payload[t];
  for k: 0..BUILDER_DEPTH-1 do
    if k < builder_count & builder[k].tag = t then
      builder[k].stale := true;
    end;
  end;
  for f: function_t do
    for i: itag_t do
      if pending[f][i].valid & pending[f][i].tag = t then
        pending[f][i].stale := true;
      end;
    end;
  end;
end;

function eligible(f: function_t): boolean;
begin
  if queue_count[f] = 0 then
    return false;
  end;
  if timed_out[queue[f][0]] then
    return true;
  end;
  return (load[f] = LOADED | load[f] = WRITING)
         & exists i: itag_t do !busy[f][i] end;
end;

startstate "start"
begin
  phase := 0;
  draining := false;
  device_dead := false;
  desc_stuck := false;
  for t: tag_t do
    live[t] := false;
    split_done[t] := false;
    timed_out[t] := false;
    alloc_done[t] := false;
    outstanding[t] := 0;
    undefine tag_func[t];
    undefine payload[t];
  end;
  for f: function_t do
    undefine queue[f];
    queue_count[f] := 0;
    load[f] := LOADED;
    undefine load_tag[f];
    undefine cursor_tag[f];
    cursor_left[f] := 0;
    for i: itag_t do
      busy[f][i] := false;
      clear_entry(table[f][i]);
      clear_request(f, i);
    end;
  end;
  verdict_valid := false;
  undefine verdict;
  mark_valid := false;
  undefine mark_tag;
  undefine alloc;
  alloc_count := 0;
  undefine orphans;
  orphan_count := 0;
  undefine builder;
  builder_count := 0;
  cpl_valid := false;
  clear_op(cpl);
  clear_op(read);
  clear_row();
  undefine retire;
  retire_count := 0;
  offer_valid := false;
  clear_op(offer);
end;

procedure push_retire(t: tag_t; marker: boolean);
begin
  assert retire_count < RETIRE_DEPTH "retirement FIFO overflow";
  retire[retire_count].tag := t;
  retire[retire_count].marker := marker;
  retire_count := retire_count + 1;
end;

procedure push_orphan(f: function_t; t: tag_t);
begin
  assert orphan_count < ORPHAN_DEPTH "orphan queue overflow";
  orphans[orphan_count].func := f;
  orphans[orphan_count].tag := t;
  orphan_count := orphan_count + 1;
end;

procedure pop_orphan();
begin
  for k: 0..ORPHAN_DEPTH-1 do
    if k + 1 < orphan_count then
      orphans[k] := orphans[k+1];
    end;
  end;
  undefine orphans[orphan_count-1];
  orphan_count := orphan_count - 1;
end;

procedure pop_alloc();
begin
  for k: 0..ALLOC_DEPTH-1 do
    if k + 1 < alloc_count then
      alloc[k] := alloc[k+1];
    end;
  end;
  undefine alloc[alloc_count-1];
  alloc_count := alloc_count - 1;
end;

procedure pop_queue(f: function_t);
begin
  for k: 0..TAGS-1 do
    if k + 1 < queue_count[f] then
      queue[f][k] := queue[f][k+1];
    end;
  end;
  undefine queue[f][queue_count[f]-1];
  queue_count[f] := queue_count[f] - 1;
  if queue_count[f] > 0 then
    load[f] := WAITING;
  else
    load[f] := LOADED;
    undefine cursor_tag[f];
    cursor_left[f] := 0;
  end;
  undefine load_tag[f];
end;

-- environment

ruleset t: tag_t; f: function_t; pieces: 1..PIECES do
  rule "command taken"
    !draining & !verdict_valid & !live[t] & phase = TAKE_PHASE
  ==>
  begin
    live[t] := true;
    split_done[t] := false;
    timed_out[t] := false;
    alloc_done[t] := false;
    outstanding[t] := 0;
    tag_func[t] := f;
    payload[t] := pieces;
    verdict_valid := true;
    verdict.func := f;
    verdict.tag := t;
  end;
end;

ruleset t: tag_t do
  rule "scan marks"
    !draining & !mark_valid & live[t] & !timed_out[t] & phase = LOAD_PHASE
  ==>
  begin
    mark_valid := true;
    mark_tag := t;
  end;
end;

ruleset f: function_t; vector: vector_t; cc: cc_t do
  rule "device sends completion"
    !draining & !device_dead & !offer_valid
    & forall i: itag_t do !bit(vector, i)
        | (pending[f][i].valid & (pending[f][i].sent = 0 | pending[f][i].cc = cc)) end
  ==>
  begin
    for i: itag_t do
      if bit(vector, i) then
        if pending[f][i].sent + 1 = cc then
          clear_request(f, i);
        else
          pending[f][i].cc := cc;
          pending[f][i].sent := pending[f][i].sent + 1;
        end;
      end;
    end;
    offer_valid := true;
    offer.valid := true;
    offer.kind := COMPLETE;
    offer.func := f;
    offer.vector := vector;
    offer.cc := cc;
    offer.age := 0;
  end;
end;

rule "device dies"
  !draining & !device_dead
==>
begin
  device_dead := true;
end;

rule "descriptor port stuck"
  !draining & !desc_stuck
==>
begin
  desc_stuck := true;
end;

rule "drain"
  DRAIN & !draining
==>
begin
  draining := true;
end;

-- one clock edge

ruleset desc_ready: boolean; retire_ready: boolean; choice: function_t do
  rule "clock"
    (!desc_stuck | !desc_ready)
    & (!draining | (retire_ready & desc_ready = !desc_stuck))
    & (eligible(choice) | (choice = 0 & !exists f: function_t do eligible(f) end))
  ==>
  var
    new_row: row_t;
    new_read: op_t;
    accepted: 0..3;
    markers: 0..3;
    free_entries: 0..RETIRE_DEPTH;
    pick_itag: itag_t;
    pick_timed_out: boolean;
    eligible_before: boolean;
    alloc_room: boolean;
    done_before: boolean;
    b: piece_t;
    source: array [itag_t] of entry_t;
    head: record_t;
    head_timed_out: boolean;
    mark_now: boolean;
    issued: boolean;
    r: retire_t;
    t: tag_t;
    i: itag_t;
    f: function_t;
    loading: boolean;
  begin
    -- FIFO room, counted for every accepted completion and every marker not yet pushed
    free_entries := RETIRE_DEPTH - retire_count;
    accepted := in_flight() + (cpl_valid ? 1 : 0);
    markers := markers_in_flight();
    alloc_room := alloc_count < ALLOC_DEPTH;
    eligible_before := eligible(choice);
    if queue_count[choice] > 0 then
      pick_timed_out := timed_out[queue[choice][0]];
      for j: itag_t do
        if !busy[choice][ITAGS-1-j] then
          pick_itag := ITAGS-1-j;
        end;
      end;
    end;

    -- eager scan and device while draining
    if draining & !mark_valid & (device_dead | desc_stuck) then
      for u: tag_t do
        if !mark_valid & live[u] & !timed_out[u] then
          mark_valid := true;
          mark_tag := u;
        end;
      end;
    end;
    if draining & !offer_valid & !device_dead then
      for g: function_t do
        for j: itag_t do
          if !offer_valid & pending[g][j].valid then
            if pending[g][j].sent = 0 then
              pending[g][j].cc := 1;
            end;
            offer_valid := true;
            offer.valid := true;
            offer.kind := COMPLETE;
            offer.func := g;
            offer.vector := j = 0 ? 1 : 2;
            offer.cc := pending[g][j].cc;
            offer.age := 0;
            if pending[g][j].sent + 1 = pending[g][j].cc then
              clear_request(g, j);
            else
              pending[g][j].sent := pending[g][j].sent + 1;
            end;
          end;
        end;
      end;
    end;

    -- lanes: the read of the last edge, with the row of the slot before it bypassed
    undefine new_row;
    new_row.valid := false;
    if read.valid then
      f := read.func;
      if row.valid & row.op.func = f then
        source := row.entries;
      else
        source := table[f];
      end;
      new_row.valid := true;
      new_row.op := read;
      new_row.entries := source;
      for j: itag_t do
        new_row.freed[j] := false;
        new_row.push[j] := false;
      end;
      switch read.kind
      case COMPLETE:
        for j: itag_t do
          if bit(read.vector, j) & source[j].valid then
            if source[j].count + 1 = read.cc then
              new_row.freed[j] := true;
              new_row.push[j] := !source[j].orphan;
              new_row.push_tag[j] := source[j].tag;
              clear_entry(new_row.entries[j]);
            else
              new_row.entries[j].count := source[j].count + 1;
            end;
          end;
        end;
      case ALLOCATE:
        assert !source[read.itag].valid "allocate over a valid ITag entry";
        new_row.entries[read.itag].valid := true;
        new_row.entries[read.itag].orphan := false;
        new_row.entries[read.itag].tag := read.tag;
        new_row.entries[read.itag].count := 0;
      case ORPHAN:
        for j: itag_t do
          if source[j].valid & source[j].tag = read.tag then
            new_row.entries[j].orphan := true;
          end;
        end;
      end;
    end;

    -- retirement FIFO output
    if retire_ready & retire_count > 0 then
      r := retire[0];
      for k: 0..RETIRE_DEPTH-1 do
        if k + 1 < retire_count then
          retire[k] := retire[k+1];
        end;
      end;
      undefine retire[retire_count-1];
      retire_count := retire_count - 1;
      t := r.tag;
      if r.marker then
        assert live[t] & timed_out[t] "marker for a tag that is not timed out";
        assert !exists j: itag_t do
          (row.valid & row.op.func = tag_func[t]
             ? (row.entries[j].valid & row.entries[j].tag = t & !row.entries[j].orphan)
             : (table[tag_func[t]][j].valid & table[tag_func[t]][j].tag = t
                & !table[tag_func[t]][j].orphan)) end
          "timed-out completion while a piece can still be counted";
        complete(t);
      else
        assert live[t] & outstanding[t] > 0 "free for a tag with nothing outstanding";
        outstanding[t] := outstanding[t] - 1;
        if split_done[t] & outstanding[t] = 0 & !timed_out[t] then
          assert !piece_open(t) "done before every request was completed by the device";
          complete(t);
        end;
      end;
    end;

    -- descriptor port
    if desc_ready & builder_count > 0 then
      b := builder[0];
      for k: 0..BUILDER_DEPTH-1 do
        if k + 1 < builder_count then
          builder[k] := builder[k+1];
        end;
      end;
      undefine builder[builder_count-1];
      builder_count := builder_count - 1;
      assert !pending[b.func][b.itag].valid "ITag sent while the device holds it";
      pending[b.func][b.itag].valid := true;
      pending[b.func][b.itag].tag := b.tag;
      pending[b.func][b.itag].cc := 1;
      pending[b.func][b.itag].sent := 0;
      pending[b.func][b.itag].stale := b.stale;
    end;

    -- row write, release of freed ITags, FIFO pushes, written piece to the builder
    if row.valid then
      f := row.op.func;
      table[f] := row.entries;
      for j: itag_t do
        if row.freed[j] then
          busy[f][j] := false;
          assert row.op.age + 1 <= FREE_CYCLES "ITag freed more than six cycles after acceptance";
        end;
        if row.push[j] then
          push_retire(row.push_tag[j], false);
        end;
      end;
      if row.op.kind = ORPHAN then
        push_retire(row.op.tag, true);
      end;
      if row.op.kind = ALLOCATE then
        assert builder_count < BUILDER_DEPTH "message builder overflow";
        builder[builder_count].func := f;
        builder[builder_count].tag := row.op.tag;
        builder[builder_count].itag := row.op.itag;
        builder[builder_count].stale := false;
        builder_count := builder_count + 1;
      end;
    end;
    row := new_row;

    -- read slots
    clear_op(new_read);
    if phase = CPL_SLOT & cpl_valid then
      new_read := cpl;
      cpl_valid := false;
      clear_op(cpl);
    end;
    issued := false;
    -- An orphan operation pushes a marker, so it needs one entry beyond those
    -- already promised to taken completions.
    if phase = OP_SLOT & orphan_count > 0
       & free_entries >= ITAGS * accepted + markers + 1 then
      new_read.valid := true;
      new_read.kind := ORPHAN;
      new_read.func := orphans[0].func;
      new_read.tag := orphans[0].tag;
      new_read.age := 0;
      pop_orphan();
      issued := true;
      markers := markers + 1;
    end;

    -- allocator head
    mark_now := mark_valid & orphan_count = 0;
    if mark_now & !live[mark_tag] then
      mark_now := false;
      mark_valid := false;
      undefine mark_tag;
    end;
    if mark_now then
      done_before := alloc_done[mark_tag];
    end;
    if alloc_count > 0 then
      head := alloc[0];
      head_timed_out := timed_out[head.tag] | (mark_now & mark_tag = head.tag);
      if head_timed_out then
        if !head.last | orphan_count < ORPHAN_DEPTH then
          pop_alloc();
          if head.piece then
            busy[head.func][head.itag] := false;
          end;
          if head.last then
            push_orphan(head.func, head.tag);
            alloc_done[head.tag] := true;
          end;
        end;
      elsif phase = OP_SLOT & !issued & pieces_in_builder() < BUILDER_DEPTH then
        assert head.piece "pop record of a command that is not timed out";
        pop_alloc();
        new_read.valid := true;
        new_read.kind := ALLOCATE;
        new_read.func := head.func;
        new_read.itag := head.itag;
        new_read.tag := head.tag;
        new_read.age := 0;
        if head.last then
          alloc_done[head.tag] := true;
        end;
      end;
    end;
    read := new_read;

    -- mark
    if mark_now then
      timed_out[mark_tag] := true;
      if done_before then
        push_orphan(tag_func[mark_tag], mark_tag);
      end;
      mark_valid := false;
      undefine mark_tag;
    end;

    -- cursor head loads, one payload read a frame
    loading := false;
    for g: function_t do
      switch load[g]
      case WRITING:
        load[g] := LOADED;
      case READING:
        load[g] := WRITING;
        cursor_tag[g] := load_tag[g];
        cursor_left[g] := payload[load_tag[g]];
        undefine load_tag[g];
      case WAITING:
        if phase = LOAD_PHASE & !loading then
          loading := true;
          load[g] := READING;
          load_tag[g] := queue[g][0];
        end;
      else
      end;
    end;

    -- pick
    if eligible_before & alloc_room then
      f := choice;
      t := queue[f][0];
      if pick_timed_out then
        alloc[alloc_count].piece := false;
        alloc[alloc_count].last := true;
        alloc[alloc_count].func := f;
        alloc[alloc_count].tag := t;
        undefine alloc[alloc_count].itag;
        alloc_count := alloc_count + 1;
        split_done[t] := true;
        pop_queue(f);
      else
        assert cursor_tag[f] = t & cursor_left[f] > 0 "piece cut from another command's range";
        assert !busy[f][pick_itag] "ITag reserved while busy";
        busy[f][pick_itag] := true;
        outstanding[t] := outstanding[t] + 1;
        cursor_left[f] := cursor_left[f] - 1;
        alloc[alloc_count].piece := true;
        alloc[alloc_count].last := cursor_left[f] = 0;
        alloc[alloc_count].func := f;
        alloc[alloc_count].tag := t;
        alloc[alloc_count].itag := pick_itag;
        alloc_count := alloc_count + 1;
        if cursor_left[f] = 0 then
          split_done[t] := true;
          pop_queue(f);
        end;
      end;
    end;

    -- verdict joins its function queue
    if verdict_valid then
      f := verdict.func;
      queue[f][queue_count[f]] := verdict.tag;
      queue_count[f] := queue_count[f] + 1;
      if queue_count[f] = 1 then
        load[f] := WAITING;
      end;
      verdict_valid := false;
      undefine verdict;
    end;

    -- root-port completion register
    -- The room check is made here rather than at the row slot, so that a taken
    -- completion never waits past its slot and frees its ITags within six cycles.
    if offer_valid & !cpl_valid & free_entries >= ITAGS * (accepted + 1) + markers then
      cpl := offer;
      cpl.age := 0;
      cpl_valid := true;
      offer_valid := false;
      clear_op(offer);
    elsif cpl_valid & cpl.age < 7 then
      cpl.age := cpl.age + 1;
    end;
    if read.valid & read.kind = COMPLETE & read.age < 7 then
      read.age := read.age + 1;
    end;
    if row.valid & row.op.kind = COMPLETE & row.op.age < 7 then
      row.op.age := row.op.age + 1;
    end;

    phase := (phase + 1) % 4;
  end;
end;

-- checks

invariant "an ITag has at most one holder, and it is busy"
  forall f: function_t do forall i: itag_t do
    (pending[f][i].valid ? 1 : 0)
    + (exists k: 0..BUILDER_DEPTH-1 do k < builder_count & builder[k].func = f & builder[k].itag = i end ? 1 : 0)
    + (exists k: 0..ALLOC_DEPTH-1 do
         k < alloc_count & alloc[k].piece & alloc[k].func = f & alloc[k].itag = i end ? 1 : 0)
    + (read.valid & read.kind = ALLOCATE & read.func = f & read.itag = i ? 1 : 0)
    + (row.valid & row.op.kind = ALLOCATE & row.op.func = f & row.op.itag = i ? 1 : 0)
    <= 1
    & ((exists k: 0..ALLOC_DEPTH-1 do
         k < alloc_count & alloc[k].piece & alloc[k].func = f & alloc[k].itag = i end) -> busy[f][i])
    & ((exists k: 0..BUILDER_DEPTH-1 do k < builder_count & builder[k].func = f & builder[k].itag = i end)
       -> busy[f][i])
    & (table[f][i].valid -> busy[f][i])
  end end;

invariant "a tag belongs to one command"
  forall t: tag_t do
    forall f: function_t do forall k: 0..TAGS-1 do
      (k < queue_count[f] & queue[f][k] = t) -> (live[t] & tag_func[t] = f) end end
  end;

liveness "every command completes once the inputs stop"
  !draining | forall t: tag_t do !live[t] end;
