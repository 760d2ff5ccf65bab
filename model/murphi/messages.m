-- Invalidation agent: messages between IOMMU, agent, root port and device

const
  FUNCTIONS: 1;
  TAGS: 2;
  ITAGS: 2;
  PIECES: 2;
  ALLOC_DEPTH: 1;
  ORPHAN_DEPTH: 1;
  RETIRE_DEPTH: 3;
  CPL_DEPTH: 1;
  RESETS: 1;
  SNOOPED: 0;
  SWITCHED: 0;

type
  function_t: 0..FUNCTIONS-1;
  tag_t: scalarset(TAGS);
  itag_t: 0..ITAGS-1;
  pieces_t: 0..PIECES;
  cc_t: 1..2;
  vector_t: 1..3;
  mode_t: enum { ORDERING, NORMAL, FAULTS };
  status_t: enum { DONE, FILTERED, TIMED_OUT, REJECTED };
  verdict_t: enum { COMMAND, REJECT };

  record_t: record
    piece: boolean;
    last: boolean;
    func: function_t;
    tag: tag_t;
    itag: itag_t;
    stale: boolean;
  end;

  entry_t: record
    valid: boolean;
    orphan: boolean;
    tag: tag_t;
    count: 0..1;
  end;

  request_t: record
    valid: boolean;
    tag: tag_t;
    cc: cc_t;
    sent: 0..1;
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

  completion_t: record
    tag: tag_t;
    status: status_t;
    owned: boolean;
  end;

var
  -- environment, mode fixed at the start
  mode: mode_t;
  timeouts_on: boolean;
  faults_on: boolean;
  device_dead: boolean;
  desc_stuck: boolean;
  resets: 0..RESETS;
  draining: boolean;

  -- IOMMU
  cmd_valid: boolean;
  cmd_tag: tag_t;
  cmd_func: function_t;
  cmd_global: boolean;
  cmd_pieces: pieces_t;
  snoop_valid: boolean;
  snoop_func: function_t;
  issued: array [tag_t] of 0..1;

  -- intake and directory
  snooped: array [function_t] of boolean;
  presence: array [function_t] of boolean;

  -- register file
  enabled: array [function_t] of boolean;
  enabling: array [function_t] of boolean;

  -- retirement
  live: array [tag_t] of boolean;
  split_done: array [tag_t] of boolean;
  timed_out: array [tag_t] of boolean;
  alloc_done: array [tag_t] of boolean;
  outstanding: array [tag_t] of pieces_t;
  tag_func: array [tag_t] of function_t;
  payload: array [tag_t] of pieces_t;

  -- splitter
  queue: array [function_t] of array [0..TAGS-1] of tag_t;
  queue_count: array [function_t] of 0..TAGS;
  cursor: array [function_t] of pieces_t;

  -- allocator
  busy: array [function_t] of array [itag_t] of boolean;
  alloc: array [0..ALLOC_DEPTH-1] of record_t;
  alloc_count: 0..ALLOC_DEPTH;
  orphans: array [0..ORPHAN_DEPTH-1] of orphan_t;
  orphan_count: 0..ORPHAN_DEPTH;
  builder_valid: boolean;
  builder: record_t;

  -- matcher
  entries: array [function_t] of array [itag_t] of entry_t;
  retire: array [0..RETIRE_DEPTH-1] of retire_t;
  retire_count: 0..RETIRE_DEPTH;
  cpl: array [0..CPL_DEPTH-1] of completion_t;
  cpl_count: 0..CPL_DEPTH;

  -- device and root port
  pending: array [function_t] of array [itag_t] of request_t;
  rp_valid: boolean;
  rp_func: function_t;
  rp_vector: vector_t;
  rp_cc: cc_t;

-- helpers

function bit(vector: vector_t; i: itag_t): boolean;
begin
  return (i = 0 & (vector = 1 | vector = 3)) | (i = 1 & vector >= 2);
end;

function tag_busy(t: tag_t): boolean;
begin
  if live[t] then
    return true;
  end;
  for k: 0..CPL_DEPTH-1 do
    if k < cpl_count & cpl[k].owned & cpl[k].tag = t then
      return true;
    end;
  end;
  return false;
end;

function itag_available(f: function_t): boolean;
begin
  return exists i: itag_t do !busy[f][i] end;
end;

function lowest_free(f: function_t): itag_t;
begin
  for i: itag_t do
    if !busy[f][i] then
      return i;
    end;
  end;
  error "no free ITag";
end;

procedure push_completion(t: tag_t; status: status_t; owned: boolean);
begin
  assert cpl_count < CPL_DEPTH "completion queue overflow";
  if owned then
    assert live[t] "completion for a tag that is not live";
    live[t] := false;
    split_done[t] := false;
    timed_out[t] := false;
    alloc_done[t] := false;
    outstanding[t] := 0;
    undefine tag_func[t];
    undefine payload[t];
  end;
  cpl[cpl_count].tag := t;
  cpl[cpl_count].status := status;
  cpl[cpl_count].owned := owned;
  cpl_count := cpl_count + 1;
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

procedure load_head(f: function_t);
begin
  if queue_count[f] > 0 then
    cursor[f] := payload[queue[f][0]];
  else
    cursor[f] := 0;
  end;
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
end;

procedure clear_request(f: function_t; i: itag_t);
begin
  undefine pending[f][i];
  pending[f][i].valid := false;
end;

procedure clear_entry(f: function_t; i: itag_t);
begin
  undefine entries[f][i];
  entries[f][i].valid := false;
end;

-- a piece of tag t that is not stale is still held somewhere
function piece_open(t: tag_t): boolean;
begin
  for k: 0..ALLOC_DEPTH-1 do
    if k < alloc_count & alloc[k].piece & alloc[k].tag = t & !alloc[k].stale then
      return true;
    end;
  end;
  if builder_valid & builder.tag = t & !builder.stale then
    return true;
  end;
  return exists f: function_t do exists i: itag_t do
    pending[f][i].valid & pending[f][i].tag = t & !pending[f][i].stale end end;
end;

procedure make_stale(t: tag_t);
begin
  for k: 0..ALLOC_DEPTH-1 do
    if k < alloc_count & alloc[k].tag = t then
      alloc[k].stale := true;
    end;
  end;
  if builder_valid & builder.tag = t then
    builder.stale := true;
  end;
  for f: function_t do
    for i: itag_t do
      if pending[f][i].valid & pending[f][i].tag = t then
        pending[f][i].stale := true;
      end;
    end;
  end;
end;

procedure reset_agent();
begin
  for f: function_t do
    presence[f] := true;
    snooped[f] := false;
    enabled[f] := false;
    enabling[f] := false;
    undefine queue[f];
    queue_count[f] := 0;
    cursor[f] := 0;
    for i: itag_t do
      busy[f][i] := false;
      clear_entry(f, i);
    end;
  end;
  for t: tag_t do
    live[t] := false;
    split_done[t] := false;
    timed_out[t] := false;
    alloc_done[t] := false;
    outstanding[t] := 0;
    undefine tag_func[t];
    undefine payload[t];
  end;
  undefine alloc;
  alloc_count := 0;
  undefine orphans;
  orphan_count := 0;
  builder_valid := false;
  undefine builder;
  undefine retire;
  retire_count := 0;
  undefine cpl;
  cpl_count := 0;
end;

ruleset start_mode: mode_t do
startstate "start"
begin
  mode := start_mode;
  timeouts_on := start_mode = FAULTS;
  faults_on := start_mode = FAULTS;
  device_dead := false;
  desc_stuck := false;
  resets := 0;
  draining := false;
  cmd_valid := false;
  snoop_valid := false;
  for t: tag_t do
    issued[t] := 0;
    undefine payload[t];
  end;
  reset_agent();
  for f: function_t do
    enabled[f] := true;
    for i: itag_t do
      clear_request(f, i);
    end;
  end;
  rp_valid := false;
end;
end;

-- IOMMU

ruleset t: tag_t; f: function_t; global: boolean; pieces: 1..PIECES do
  rule "iommu offers command"
    !draining & !cmd_valid & issued[t] = 0
    & (f = SNOOPED | !global)
    & (mode = ORDERING | !global)
    & (f = SWITCHED | pieces = 1)
  ==>
  begin
    cmd_valid := true;
    cmd_tag := t;
    cmd_func := f;
    cmd_global := global;
    cmd_pieces := pieces;
    issued[t] := issued[t] + 1;
  end;
end;

rule "iommu offers snoop"
  !draining & !snoop_valid & mode = ORDERING
==>
begin
  snoop_valid := true;
  snoop_func := SNOOPED;
end;

rule "iommu takes completion"
  cpl_count > 0
==>
begin
  assert issued[cpl[0].tag] > 0 "completion for a tag with no command";
  issued[cpl[0].tag] := issued[cpl[0].tag] - 1;
  for k: 0..CPL_DEPTH-1 do
    if k + 1 < cpl_count then
      cpl[k] := cpl[k+1];
    end;
  end;
  undefine cpl[cpl_count-1];
  cpl_count := cpl_count - 1;
end;

-- intake and directory: one port cycle, a same-cycle snoop goes first

procedure directory(kind: verdict_t; f: function_t; t: tag_t; global: boolean; must_see: boolean);
begin
  switch kind
  case REJECT:
    push_completion(t, REJECTED, false);
  case COMMAND:
    if !global & !presence[f] then
      assert !must_see "command filtered although a snoop was taken no later";
      push_completion(t, FILTERED, true);
    else
      queue[f][queue_count[f]] := t;
      queue_count[f] := queue_count[f] + 1;
      if queue_count[f] = 1 then
        load_head(f);
      end;
    end;
  end;
end;

ruleset take_snoop: boolean; take_cmd: boolean do
  rule "port cycle"
    (take_snoop | take_cmd)
    & (!take_snoop | snoop_valid)
    & (!take_cmd | (cmd_valid & (!snoop_valid | take_snoop) & cpl_count < CPL_DEPTH))
  ==>
  var
    t: tag_t;
    f: function_t;
    seen_now: boolean;
  begin
    seen_now := take_snoop & take_cmd & snoop_func = cmd_func;

    if take_snoop then
      snooped[snoop_func] := true;
      presence[snoop_func] := true;
      snoop_valid := false;
      undefine snoop_func;
    end;

    if take_cmd then
      t := cmd_tag;
      f := cmd_func;
      if !enabled[f] | tag_busy(t) then
        directory(REJECT, f, t, false, false);
      else
        live[t] := true;
        split_done[t] := false;
        timed_out[t] := false;
        alloc_done[t] := false;
        outstanding[t] := 0;
        tag_func[t] := f;
        payload[t] := cmd_pieces;
        directory(COMMAND, f, t, cmd_global, snooped[f] | seen_now);
      end;
      cmd_valid := false;
      undefine cmd_tag;
      undefine cmd_func;
      undefine cmd_global;
      undefine cmd_pieces;
    end;
  end;
end;

rule "register clears directory row"
  !draining & mode = ORDERING
==>
begin
  snooped[SNOOPED] := false;
  presence[SNOOPED] := false;
end;

-- splitter

ruleset f: function_t do
  rule "pick piece"
    queue_count[f] > 0 & !timed_out[queue[f][0]]
    & enabled[f] & itag_available(f) & cursor[f] > 0
    & alloc_count < ALLOC_DEPTH
  ==>
  var
    t: tag_t;
    i: itag_t;
  begin
    t := queue[f][0];
    i := lowest_free(f);
    busy[f][i] := true;
    outstanding[t] := outstanding[t] + 1;
    cursor[f] := cursor[f] - 1;
    alloc[alloc_count].piece := true;
    alloc[alloc_count].last := cursor[f] = 0;
    alloc[alloc_count].func := f;
    alloc[alloc_count].tag := t;
    alloc[alloc_count].itag := i;
    alloc[alloc_count].stale := false;
    alloc_count := alloc_count + 1;
    if cursor[f] = 0 then
      split_done[t] := true;
      pop_queue(f);
      load_head(f);
    end;
  end;

  rule "pop timed-out head"
    queue_count[f] > 0 & timed_out[queue[f][0]]
    & alloc_count < ALLOC_DEPTH
  ==>
  var
    t: tag_t;
  begin
    t := queue[f][0];
    alloc[alloc_count].piece := false;
    alloc[alloc_count].last := true;
    alloc[alloc_count].func := f;
    alloc[alloc_count].tag := t;
    undefine alloc[alloc_count].itag;
    alloc[alloc_count].stale := false;
    alloc_count := alloc_count + 1;
    split_done[t] := true;
    pop_queue(f);
    load_head(f);
  end;
end;

-- allocator queue head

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

rule "allocator head, timed out"
  alloc_count > 0 & timed_out[alloc[0].tag]
  & (!alloc[0].last | orphan_count < ORPHAN_DEPTH)
==>
var
  head: record_t;
begin
  head := alloc[0];
  pop_alloc();
  if head.piece then
    busy[head.func][head.itag] := false;
  end;
  if head.last then
    push_orphan(head.func, head.tag);
    alloc_done[head.tag] := true;
  end;
end;

-- A piece of a disabled function is dropped like a timed-out one, so that its
-- ITag is not sent after the disable. Its command is marked later.
rule "allocator head, function disabled"
  alloc_count > 0 & !timed_out[alloc[0].tag] & !enabled[alloc[0].func]
==>
var
  head: record_t;
begin
  head := alloc[0];
  assert head.piece "pop record of a command that is not timed out";
  pop_alloc();
  busy[head.func][head.itag] := false;
  if head.last then
    alloc_done[head.tag] := true;
  end;
end;

rule "allocator head, allocate"
  alloc_count > 0 & !timed_out[alloc[0].tag] & enabled[alloc[0].func] & !builder_valid
==>
var
  head: record_t;
begin
  head := alloc[0];
  assert head.piece "pop record of a command that is not timed out";
  pop_alloc();
  assert !entries[head.func][head.itag].valid "allocate over a valid ITag entry";
  entries[head.func][head.itag].valid := true;
  entries[head.func][head.itag].orphan := false;
  entries[head.func][head.itag].tag := head.tag;
  entries[head.func][head.itag].count := 0;
  builder_valid := true;
  builder := head;
  if head.last then
    alloc_done[head.tag] := true;
  end;
end;

-- timeout scan

ruleset t: tag_t do
  rule "scan marks"
    live[t] & !timed_out[t]
    & (timeouts_on | !enabled[tag_func[t]])
    & orphan_count < ORPHAN_DEPTH
  ==>
  begin
    timed_out[t] := true;
    if alloc_done[t] then
      push_orphan(tag_func[t], t);
    end;
  end;
end;

-- row operations other than allocate

rule "orphan operation"
  orphan_count > 0 & retire_count < RETIRE_DEPTH
==>
var
  o: orphan_t;
begin
  o := orphans[0];
  for k: 0..ORPHAN_DEPTH-1 do
    if k + 1 < orphan_count then
      orphans[k] := orphans[k+1];
    end;
  end;
  undefine orphans[orphan_count-1];
  orphan_count := orphan_count - 1;
  for i: itag_t do
    if entries[o.func][i].valid & entries[o.func][i].tag = o.tag then
      entries[o.func][i].orphan := true;
    end;
  end;
  push_retire(o.tag, true);
end;

rule "software enables function"
  !draining & !enabled[SWITCHED] & !enabling[SWITCHED]
  & forall i: itag_t do !pending[SWITCHED][i].valid end
  & !(rp_valid & rp_func = SWITCHED)
==>
begin
  enabling[SWITCHED] := true;
end;

-- The init waits until no piece of the function is between its pick and the
-- root port, because clearing the busy row would free the ITags those pieces
-- hold. Software keeps the device free of the function's ITags until then.
rule "init operation"
  enabling[SWITCHED]
  & !exists k: 0..ALLOC_DEPTH-1 do k < alloc_count & alloc[k].piece & alloc[k].func = SWITCHED end
  & !(builder_valid & builder.func = SWITCHED)
  & forall i: itag_t do !pending[SWITCHED][i].valid end
  & !(rp_valid & rp_func = SWITCHED)
==>
begin
  for i: itag_t do
    busy[SWITCHED][i] := false;
    clear_entry(SWITCHED, i);
  end;
  enabling[SWITCHED] := false;
  enabled[SWITCHED] := true;
end;

rule "software disables function"
  !draining & enabled[SWITCHED] & timeouts_on
==>
begin
  enabled[SWITCHED] := false;
end;

rule "device resets function"
  !draining & !enabled[SWITCHED] & !device_dead
==>
begin
  for i: itag_t do
    clear_request(SWITCHED, i);
  end;
end;

-- message builder to the root port and the device

ruleset cc: cc_t do
  rule "root port takes descriptor"
    builder_valid & !desc_stuck
  ==>
  begin
    assert !pending[builder.func][builder.itag].valid "ITag sent while the device holds it";
    pending[builder.func][builder.itag].valid := true;
    pending[builder.func][builder.itag].tag := builder.tag;
    pending[builder.func][builder.itag].cc := cc;
    pending[builder.func][builder.itag].sent := 0;
    pending[builder.func][builder.itag].stale := builder.stale;
    builder_valid := false;
    undefine builder;
  end;
end;

ruleset f: function_t; vector: vector_t; cc: cc_t do
  rule "device sends completion"
    !device_dead & !rp_valid
    & forall i: itag_t do
        !bit(vector, i) | (pending[f][i].valid & pending[f][i].cc = cc) end
  ==>
  begin
    for i: itag_t do
      if bit(vector, i) then
        if pending[f][i].sent + 1 = cc then
          clear_request(f, i);
        else
          pending[f][i].sent := pending[f][i].sent + 1;
        end;
      end;
    end;
    rp_valid := true;
    rp_func := f;
    rp_vector := vector;
    rp_cc := cc;
  end;
end;

rule "matcher takes completion"
  rp_valid & RETIRE_DEPTH - retire_count >= ITAGS
==>
var
  f: function_t;
begin
  f := rp_func;
  if enabled[f] then
    for i: itag_t do
      if bit(rp_vector, i) & entries[f][i].valid then
        if entries[f][i].count + 1 = rp_cc then
          busy[f][i] := false;
          if !entries[f][i].orphan then
            push_retire(entries[f][i].tag, false);
          end;
          clear_entry(f, i);
        else
          entries[f][i].count := entries[f][i].count + 1;
        end;
      end;
    end;
  end;
  rp_valid := false;
  undefine rp_func;
  undefine rp_vector;
  undefine rp_cc;
end;

-- retirement

rule "retire"
  retire_count > 0 & cpl_count < CPL_DEPTH
==>
var
  r: retire_t;
  t: tag_t;
begin
  r := retire[0];
  t := r.tag;
  for k: 0..RETIRE_DEPTH-1 do
    if k + 1 < retire_count then
      retire[k] := retire[k+1];
    end;
  end;
  undefine retire[retire_count-1];
  retire_count := retire_count - 1;

  if r.marker then
    assert live[t] & timed_out[t] "marker for a tag that is not timed out";
    assert !exists i: itag_t do
      entries[tag_func[t]][i].valid & entries[tag_func[t]][i].tag = t
      & !entries[tag_func[t]][i].orphan end
      "timed-out completion while a piece can still be counted";
    make_stale(t);
    push_completion(t, TIMED_OUT, true);
  else
    assert live[t] & outstanding[t] > 0 "free for a tag with nothing outstanding";
    outstanding[t] := outstanding[t] - 1;
    if split_done[t] & outstanding[t] = 0 & !timed_out[t] then
      assert !piece_open(t) "done before every request was completed by the device";
      push_completion(t, DONE, true);
    end;
  end;
end;

-- faults and resets

rule "device dies"
  !draining & faults_on & !device_dead
==>
begin
  device_dead := true;
end;

rule "descriptor port stuck"
  !draining & faults_on & !desc_stuck
==>
begin
  desc_stuck := true;
end;

rule "core reset"
  !draining & resets < RESETS & faults_on
==>
begin
  resets := resets + 1;
  for t: tag_t do
    make_stale(t);
    issued[t] := 0;
  end;
  if cmd_valid then
    issued[cmd_tag] := 1;
  end;
  reset_agent();
end;

-- drain: the IOMMU, software and the faults stop, and the agent must finish

rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & forall t: tag_t do issued[t] = 0 end
==>
begin
end;

-- checks

invariant "an ITag has at most one holder, and it is busy"
  forall f: function_t do forall i: itag_t do
    (pending[f][i].valid ? 1 : 0)
    + (builder_valid & builder.func = f & builder.itag = i ? 1 : 0)
    + (exists k: 0..ALLOC_DEPTH-1 do
         k < alloc_count & alloc[k].piece & alloc[k].func = f & alloc[k].itag = i end ? 1 : 0)
    <= 1
    & ((builder_valid & builder.func = f & builder.itag = i) -> busy[f][i])
    & ((exists k: 0..ALLOC_DEPTH-1 do
         k < alloc_count & alloc[k].piece & alloc[k].func = f & alloc[k].itag = i end) -> busy[f][i])
    & (entries[f][i].valid -> busy[f][i])
  end end;

invariant "a tag belongs to one command"
  forall t: tag_t do
    !(live[t] & exists k: 0..CPL_DEPTH-1 do k < cpl_count & cpl[k].owned & cpl[k].tag = t end)
    & (forall f: function_t do forall k: 0..TAGS-1 do
         (k < queue_count[f] & queue[f][k] = t) -> (live[t] & tag_func[t] = f) end end)
  end;
