-- a third tile is what makes a miss evict with two ways
const
  TILES: 3;
  WAYS: 2;
  SECTORS: 2;
  ENTRIES: 2;
  WAITERS: 2;
  PIPE_DEPTH: 2;
  VERSION_MAX: 2;
  REQUEST_BUDGET: 4;

  -- each is the fix of a finding, false gives the rule as first planned
  CLEAN_VICTIM_HANDOVER: true;
  REFETCH_WAITS_FOR_RETAG: true;

type
  tile_t: scalarset(TILES);
  way_t: scalarset(WAYS);
  sector_t: 0..SECTORS-1;
  entry_t: scalarset(ENTRIES);
  waiter_t: scalarset(WAITERS);
  version_t: 0..VERSION_MAX;
  code_t: 0..SECTORS-1;
  mask_t: 1..3;
  flags_t: array[sector_t] of boolean;
  versions_t: array[sector_t] of version_t;

  line_state_t: enum {line_free, line_valid, line_fill, victim_before_cut, victim_sending, victim_done};

  line_t: record
    state: line_state_t;
    tag: tile_t;
    code: code_t;
    sector_valid: flags_t;
    dirty: flags_t;
    data: versions_t;
    owner: entry_t;
    send: flags_t;
    sent_data: versions_t;
  end;

  entry_state_t: enum {entry_free, wait_writeback, wait_line, wait_victim, handover, merging};

  entry_rec_t: record
    state: entry_state_t;
    tile: tile_t;
    code: code_t;
    way: way_t;
    own_line: boolean;
    to_request: flags_t;
    outstanding: flags_t;
    written: flags_t;
    dropped: flags_t;
    buffer_valid: flags_t;
    buffer_write: flags_t;
    buffer: versions_t;
    merged: flags_t;
    merged_dirty: flags_t;
  end;

  waiter_rec_t: record
    busy: boolean;
    ready: boolean;
    pinning: boolean;
    entry: entry_t;
    tile: tile_t;
    mask: flags_t;
    code: code_t;
    floor: versions_t;
  end;

  op_kind_t: enum {op_read, op_write, op_park, op_handover};

  op_t: record
    kind: op_kind_t;
    way: way_t;
    entry: entry_t;
    tile: tile_t;
    mask: flags_t;
    code: code_t;
    data: versions_t;
    floor: versions_t;
    exact: boolean;
  end;

  fetch_t: record
    busy: boolean;
    tile: tile_t;
    pending: flags_t;
  end;

var
  lines: array[way_t] of line_t;
  entries: array[entry_t] of entry_rec_t;
  waiters: array[waiter_t] of waiter_rec_t;
  pipe: array[0..PIPE_DEPTH-1] of op_t;
  pipe_count: 0..PIPE_DEPTH;

  memory: array[tile_t] of versions_t;
  fetches: array[entry_t] of fetch_t;
  requests_made: 0..REQUEST_BUDGET;

  truth: array[tile_t] of versions_t;
  truth_defined: array[tile_t] of flags_t;
  truth_code: array[tile_t] of code_t;

function live(code: code_t; s: sector_t): boolean;
begin
  return s <= code;
end;

function in_mask(mask: mask_t; s: sector_t): boolean;
begin
  return (s = 0 & (mask = 1 | mask = 3)) | (s = 1 & mask >= 2);
end;

function has_entry(t: tile_t): boolean;
begin
  return exists e: entry_t do entries[e].state != entry_free & entries[e].tile = t endexists;
end;

function entry_for(t: tile_t): entry_t;
begin
  for e: entry_t do
    if entries[e].state != entry_free & entries[e].tile = t then
      return e;
    endif;
  endfor;
  error "tile has no fill entry";
end;

function has_line(t: tile_t): boolean;
begin
  return exists w: way_t do lines[w].state != line_free & lines[w].tag = t endexists;
end;

function line_for(t: tile_t): way_t;
begin
  for w: way_t do
    if lines[w].state != line_free & lines[w].tag = t then
      return w;
    endif;
  endfor;
  error "tile has no line";
end;

function resident_in(t: tile_t; state: line_state_t): boolean;
begin
  return exists w: way_t do lines[w].state = state & lines[w].tag = t endexists;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = entry_free then n := n + 1; endif;
  endfor;
  return n;
end;

function free_waiters(): 0..WAITERS;
var n: 0..WAITERS;
begin
  n := 0;
  for i: waiter_t do
    if !waiters[i].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function writes_in_pipe(w: way_t): boolean;
begin
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].kind = op_write & pipe[i].way = w then
      return true;
    endif;
  endfor;
  return false;
end;

function parks_in_pipe(e: entry_t): boolean;
begin
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count & pipe[i].kind = op_park & pipe[i].entry = e then
      return true;
    endif;
  endfor;
  return false;
end;

function writeback_open(t: tile_t): boolean;
begin
  for w: way_t do
    if (lines[w].state = victim_before_cut | lines[w].state = victim_sending) & lines[w].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

function old_copy(t: tile_t): boolean;
begin
  for w: way_t do
    if lines[w].state = victim_done & lines[w].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

procedure push(op: op_t);
begin
  assert pipe_count < PIPE_DEPTH "pipe overflow";
  pipe[pipe_count] := op;
  pipe_count := pipe_count + 1;
end;

procedure clear_line(w: way_t);
begin
  undefine lines[w];
  lines[w].state := line_free;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := entry_free;
end;

-- a fresh entry takes its own tile's line at once when that line is resident
procedure allocate(e: entry_t; t: tile_t; code: code_t);
var w: way_t;
begin
  undefine entries[e];
  entries[e].tile := t;
  entries[e].code := code;
  entries[e].own_line := false;
  for s: sector_t do
    entries[e].to_request[s] := false;
    entries[e].outstanding[s] := false;
    entries[e].written[s] := false;
    entries[e].dropped[s] := false;
    entries[e].buffer_valid[s] := false;
    entries[e].buffer_write[s] := false;
    entries[e].merged[s] := false;
    entries[e].merged_dirty[s] := false;
  endfor;
  if writeback_open(t) then
    entries[e].state := wait_writeback;
  elsif resident_in(t, line_valid) then
    w := line_for(t);
    entries[e].state := merging;
    entries[e].way := w;
    entries[e].own_line := true;
    lines[w].state := line_fill;
    lines[w].owner := e;
  elsif REFETCH_WAITS_FOR_RETAG & old_copy(t) then
    entries[e].state := wait_writeback;
  else
    entries[e].state := wait_line;
  endif;
end;

-- sectors a parked read needs that nothing in the entry covers yet
procedure add_needs(e: entry_t; mask: flags_t; code: code_t);
var covered: boolean;
begin
  for s: sector_t do
    if mask[s] & live(code, s) & live(entries[e].code, s) then
      covered := entries[e].buffer_valid[s] | entries[e].written[s] | entries[e].merged[s]
                 | entries[e].outstanding[s] | entries[e].to_request[s];
      if entries[e].own_line & entries[e].state = merging then
        covered := covered | (lines[entries[e].way].sector_valid[s] & !entries[e].dropped[s]);
      endif;
      if !covered then
        entries[e].to_request[s] := true;
      endif;
    endif;
  endfor;
end;

procedure park_read(i: waiter_t; e: entry_t; t: tile_t; mask: flags_t; code: code_t; floor: versions_t);
begin
  waiters[i].busy := true;
  waiters[i].ready := false;
  waiters[i].pinning := false;
  waiters[i].entry := e;
  waiters[i].tile := t;
  waiters[i].mask := mask;
  waiters[i].code := code;
  waiters[i].floor := floor;
  add_needs(e, mask, code);
end;

function first_free_waiter(): waiter_t;
begin
  for i: waiter_t do
    if !waiters[i].busy then return i; endif;
  endfor;
  error "no free waiter slot";
end;

function first_free_entry(): entry_t;
begin
  for e: entry_t do
    if entries[e].state = entry_free then return e; endif;
  endfor;
  error "no free fill entry";
end;

function read_hits(t: tile_t; mask: flags_t; code: code_t; replay: boolean): boolean;
var w: way_t;
begin
  if has_entry(t) | !has_line(t) then
    return false;
  endif;
  w := line_for(t);
  for s: sector_t do
    if mask[s] & live(code, s) & (!replay | live(lines[w].code, s)) & !lines[w].sector_valid[s] then
      return false;
    endif;
  endfor;
  return true;
end;

-- read lookup at S2, shared by port reads and replays
procedure decide_read(t: tile_t; mask: flags_t; code: code_t; floor: versions_t; exact: boolean;
                      replay: boolean; slot: waiter_t);
var e: entry_t;
    w: way_t;
    op: op_t;
begin
  if !has_entry(t) & has_line(t) then
    assert lines[line_for(t)].state != line_fill "filling line without an entry";
  endif;

  if read_hits(t, mask, code, replay) then
    w := line_for(t);
    undefine op;
    op.kind := op_read;
    op.way := w;
    op.tile := t;
    op.mask := mask;
    op.code := code;
    op.floor := floor;
    op.exact := exact;
    for s: sector_t do
      if !live(lines[w].code, s) then
        assert isundefined(floor[s]) "a sector the read must see was dropped";
      endif;
    endfor;
    push(op);
    if replay then
      undefine waiters[slot];
      waiters[slot].busy := false;
    endif;
  else
    if has_entry(t) then
      e := entry_for(t);
    else
      e := first_free_entry();
      allocate(e, t, code);
    endif;
    park_read(slot, e, t, mask, code, floor);
  endif;
end;

procedure drop_floors(t: tile_t; code: code_t);
begin
  for i: waiter_t do
    if waiters[i].busy & waiters[i].tile = t then
      for s: sector_t do
        if !live(code, s) then
          undefine waiters[i].floor[s];
        endif;
      endfor;
    endif;
  endfor;
end;

startstate
begin
  for w: way_t do
    clear_line(w);
  endfor;
  for e: entry_t do
    clear_entry(e);
    undefine fetches[e];
    fetches[e].busy := false;
  endfor;
  for i: waiter_t do
    undefine waiters[i];
    waiters[i].busy := false;
  endfor;
  undefine pipe;
  pipe_count := 0;
  requests_made := 0;
  for t: tile_t do
    truth_code[t] := SECTORS - 1;
    for s: sector_t do
      memory[t][s] := 0;
      truth[t][s] := 0;
      truth_defined[t][s] := true;
    endfor;
  endfor;
end;

-- port reads
ruleset t: tile_t; m: mask_t do
  rule "read request"
    requests_made < REQUEST_BUDGET & pipe_count < PIPE_DEPTH
    & free_entries() >= 1 & free_waiters() >= 1
  ==>
  var mask: flags_t;
      floor: versions_t;
  begin
    requests_made := requests_made + 1;
    undefine floor;
    for s: sector_t do
      mask[s] := in_mask(m, s);
      if mask[s] & live(truth_code[t], s) & truth_defined[t][s] then
        floor[s] := truth[t][s];
      endif;
    endfor;
    decide_read(t, mask, truth_code[t], floor, true, false, first_free_waiter());
  end;
endruleset;

-- port writes, each may recompress the tile
ruleset t: tile_t; m: mask_t; c: code_t do
  rule "write request"
    (c = 1 | m <= 2) & requests_made < REQUEST_BUDGET & pipe_count < PIPE_DEPTH
    & free_entries() >= 1 & free_waiters() >= 1
    & forall s: sector_t do !(in_mask(m, s) & live(c, s)) | truth[t][s] < VERSION_MAX endforall
  ==>
  var mask: flags_t;
      data: versions_t;
      e: entry_t;
      w: way_t;
      hit: boolean;
      op: op_t;
  begin
    requests_made := requests_made + 1;
    undefine data;
    for s: sector_t do
      mask[s] := in_mask(m, s) & live(c, s);
      if mask[s] then
        truth[t][s] := truth[t][s] + 1;
        truth_defined[t][s] := true;
        data[s] := truth[t][s];
      elsif !live(c, s) then
        truth_defined[t][s] := false;
      endif;
    endfor;
    truth_code[t] := c;
    drop_floors(t, c);

    hit := false;
    if !has_entry(t) & has_line(t) then
      w := line_for(t);
      hit := lines[w].state = line_valid | lines[w].state = victim_before_cut;
    endif;
    undefine op;
    op.tile := t;
    op.mask := mask;
    op.code := c;
    op.data := data;

    if hit then
      op.kind := op_write;
      op.way := w;
      lines[w].code := c;
      for s: sector_t do
        if mask[s] then
          lines[w].sector_valid[s] := true;
          lines[w].dirty[s] := true;
        elsif !live(c, s) then
          lines[w].sector_valid[s] := false;
          lines[w].dirty[s] := false;
        endif;
      endfor;
    else
      if has_entry(t) then
        e := entry_for(t);
      else
        e := first_free_entry();
        allocate(e, t, c);
      endif;
      op.kind := op_park;
      op.entry := e;
      entries[e].code := c;
      for s: sector_t do
        if mask[s] then
          entries[e].written[s] := true;
          entries[e].dropped[s] := false;
        elsif !live(c, s) then
          entries[e].written[s] := false;
          entries[e].dropped[s] := true;
          entries[e].merged[s] := false;
          entries[e].merged_dirty[s] := false;
          entries[e].to_request[s] := false;
        endif;
      endfor;
    endif;
    push(op);
  end;
endruleset;

-- E4, oldest operation first
rule "bank access"
  pipe_count > 0
==>
var op: op_t;
    w: way_t;
    e: entry_t;
begin
  op := pipe[0];
  for i := 0 to PIPE_DEPTH-2 do
    pipe[i] := pipe[i+1];
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;

  switch op.kind
  case op_read:
    w := op.way;
    assert lines[w].state != line_free "read of a freed line";
    assert lines[w].tag = op.tile
           | (lines[w].state = line_fill & entries[lines[w].owner].state = handover)
           "read of a line whose new tile has started merging";
    for s: sector_t do
      if op.mask[s] & live(op.code, s) & !isundefined(op.floor[s]) then
        if op.exact then
          assert lines[w].data[s] = op.floor[s] "hit read lost a write accepted before it";
        else
          assert lines[w].data[s] >= op.floor[s] "replayed read lost a write accepted before it";
        endif;
      endif;
    endfor;

  case op_write:
    w := op.way;
    if exists s: sector_t do op.mask[s] endexists then
      assert lines[w].state != line_free & lines[w].tag = op.tile "write into a retagged line";
      assert lines[w].state != victim_sending "write into a line past its cut-off";
      for s: sector_t do
        assert !op.mask[s] | lines[w].state != victim_done | !lines[w].sector_valid[s]
               "write into a line handed over";
      endfor;
    endif;
    for s: sector_t do
      if op.mask[s] then
        lines[w].data[s] := op.data[s];
      endif;
    endfor;

  case op_park:
    e := op.entry;
    assert entries[e].state != entry_free & entries[e].tile = op.tile "parked write for a freed entry";
    for s: sector_t do
      if op.mask[s] then
        entries[e].buffer[s] := op.data[s];
        entries[e].buffer_valid[s] := true;
        entries[e].buffer_write[s] := true;
      elsif !live(op.code, s) then
        undefine entries[e].buffer[s];
        entries[e].buffer_valid[s] := false;
        entries[e].buffer_write[s] := false;
      endif;
    endfor;

  case op_handover:
    e := op.entry;
    assert entries[e].state = handover & entries[e].way = op.way "handover not expected";
    entries[e].state := merging;
  endswitch;
end;

-- fill request handshake
ruleset e: entry_t do
  rule "fill request"
    entries[e].state != entry_free & entries[e].state != wait_writeback
    & exists s: sector_t do entries[e].to_request[s] endexists
  ==>
  begin
    assert !writeback_open(entries[e].tile) "refetch before the writeback was accepted";
    if fetches[e].busy then
      assert fetches[e].tile = entries[e].tile "fill request under another tile's id";
    else
      fetches[e].busy := true;
      fetches[e].tile := entries[e].tile;
      for s: sector_t do fetches[e].pending[s] := false; endfor;
    endif;
    for s: sector_t do
      if entries[e].to_request[s] then
        assert !fetches[e].pending[s] "sector requested twice";
        fetches[e].pending[s] := true;
        entries[e].outstanding[s] := true;
        entries[e].to_request[s] := false;
      endif;
    endfor;
  end;
endruleset;

-- returns in any order
ruleset e: entry_t; s: sector_t do
  rule "fill return"
    fetches[e].busy & fetches[e].pending[s]
  ==>
  var t: tile_t;
  begin
    t := fetches[e].tile;
    fetches[e].pending[s] := false;
    if forall k: sector_t do !fetches[e].pending[k] endforall then
      undefine fetches[e];
      fetches[e].busy := false;
    endif;

    if entries[e].state = entry_free | entries[e].tile != t | !entries[e].outstanding[s] then
      error "unexpected fill return";
    endif;
    entries[e].outstanding[s] := false;
    if live(entries[e].code, s) & !entries[e].written[s] then
      entries[e].buffer[s] := memory[t][s];
      entries[e].buffer_valid[s] := true;
      entries[e].buffer_write[s] := false;
    endif;
  end;
endruleset;

-- a filled line stays pinned until the reads it released have replayed
function pinned_by_replays(w: way_t): boolean;
begin
  return exists i: waiter_t do waiters[i].busy & waiters[i].pinning & waiters[i].tile = lines[w].tag endexists;
end;

-- victim choice, a free way first, else any way nobody pins
ruleset e: entry_t; w: way_t do
  rule "take line"
    entries[e].state = wait_line
    & (lines[w].state = line_free
       | (lines[w].state = line_valid & !pinned_by_replays(w)
          & forall v: way_t do lines[v].state != line_free endforall))
  ==>
  var dirty: boolean;
  begin
    entries[e].way := w;
    if lines[w].state = line_free then
      lines[w].state := line_fill;
      lines[w].tag := entries[e].tile;
      lines[w].code := entries[e].code;
      lines[w].owner := e;
      for s: sector_t do
        lines[w].sector_valid[s] := false;
        lines[w].dirty[s] := false;
      endfor;
      entries[e].state := merging;
    else
      dirty := exists s: sector_t do lines[w].dirty[s] endexists;
      lines[w].owner := e;
      if dirty then
        lines[w].state := victim_before_cut;
        entries[e].state := wait_victim;
      elsif CLEAN_VICTIM_HANDOVER then
        lines[w].state := victim_done;
        entries[e].state := wait_victim;
      else
        lines[w].state := line_fill;
        lines[w].tag := entries[e].tile;
        lines[w].code := entries[e].code;
        for s: sector_t do
          lines[w].sector_valid[s] := false;
          lines[w].dirty[s] := false;
        endfor;
        undefine lines[w].data;
        entries[e].state := merging;
      endif;
    endif;
  end;
endruleset;

-- the first sector read of the writeback is the cut-off
ruleset w: way_t do
  rule "writeback cut-off"
    lines[w].state = victim_before_cut & !writes_in_pipe(w)
  ==>
  var any: boolean;
  begin
    any := false;
    for s: sector_t do
      lines[w].send[s] := lines[w].dirty[s] & live(lines[w].code, s);
      if lines[w].send[s] then
        lines[w].sent_data[s] := lines[w].data[s];
        any := true;
      endif;
    endfor;
    if any then
      lines[w].state := victim_sending;
    else
      undefine lines[w].send;
      undefine lines[w].sent_data;
      lines[w].state := victim_done;
    endif;
  end;
endruleset;

-- one sector a transfer, the last one is the acceptance
ruleset w: way_t; s: sector_t do
  rule "writeback transfer"
    lines[w].state = victim_sending & lines[w].send[s]
    & forall k: sector_t do k >= s | !lines[w].send[k] endforall
  ==>
  var t: tile_t;
  begin
    t := lines[w].tag;
    memory[t][s] := lines[w].sent_data[s];
    lines[w].send[s] := false;
    undefine lines[w].sent_data[s];
    if forall k: sector_t do !lines[w].send[k] endforall then
      undefine lines[w].send;
      undefine lines[w].sent_data;
      lines[w].state := victim_done;
    endif;
  end;
endruleset;

ruleset e: entry_t do
  rule "writeback accepted"
    entries[e].state = wait_writeback & !writeback_open(entries[e].tile)
    & (!REFETCH_WAITS_FOR_RETAG | !old_copy(entries[e].tile))
  ==>
  begin
    entries[e].state := wait_line;
  end;
endruleset;

-- handover, the retag at S2 and merges after it passes E4
ruleset e: entry_t do
  rule "handover"
    entries[e].state = wait_victim & pipe_count < PIPE_DEPTH
    & lines[entries[e].way].state = victim_done
  ==>
  var w: way_t;
      op: op_t;
  begin
    w := entries[e].way;
    if lines[w].owner != e then
      error "handover for a line the entry does not own";
    endif;
    lines[w].state := line_fill;
    lines[w].tag := entries[e].tile;
    lines[w].code := entries[e].code;
    for s: sector_t do
      lines[w].sector_valid[s] := false;
      lines[w].dirty[s] := false;
    endfor;
    undefine op;
    op.kind := op_handover;
    op.way := w;
    op.entry := e;
    op.tile := entries[e].tile;
    push(op);
    entries[e].state := handover;
  end;
endruleset;

ruleset e: entry_t; s: sector_t do
  rule "merge"
    entries[e].state = merging & entries[e].buffer_valid[s]
  ==>
  var w: way_t;
  begin
    w := entries[e].way;
    for i := 0 to PIPE_DEPTH-1 do
      if i < pipe_count & pipe[i].kind != op_park & pipe[i].kind != op_handover then
        assert pipe[i].way != w | pipe[i].tile = entries[e].tile "merge into a line still in use by its old tile";
      endif;
    endfor;
    lines[w].data[s] := entries[e].buffer[s];
    entries[e].merged[s] := true;
    entries[e].merged_dirty[s] := entries[e].buffer_write[s];
    entries[e].buffer_valid[s] := false;
    entries[e].buffer_write[s] := false;
    undefine entries[e].buffer[s];
  end;
endruleset;

-- tag update through the write buffer, then the waiters replay
ruleset e: entry_t do
  rule "fill complete"
    entries[e].state = merging & !parks_in_pipe(e)
    & forall s: sector_t do
        !entries[e].buffer_valid[s] & !entries[e].outstanding[s] & !entries[e].to_request[s]
      endforall
  ==>
  var w: way_t;
      valid: boolean;
  begin
    w := entries[e].way;
    lines[w].state := line_valid;
    lines[w].code := entries[e].code;
    for s: sector_t do
      valid := entries[e].merged[s] | (entries[e].own_line & lines[w].sector_valid[s] & !entries[e].dropped[s]);
      if valid & live(entries[e].code, s) then
        lines[w].sector_valid[s] := true;
        lines[w].dirty[s] := entries[e].merged_dirty[s] | (entries[e].own_line & lines[w].dirty[s] & !entries[e].dropped[s]);
      else
        lines[w].sector_valid[s] := false;
        lines[w].dirty[s] := false;
        undefine lines[w].data[s];
      endif;
    endfor;
    undefine lines[w].owner;
    for i: waiter_t do
      if waiters[i].busy & !waiters[i].ready & waiters[i].entry = e then
        waiters[i].ready := true;
        waiters[i].pinning := true;
        undefine waiters[i].entry;
      endif;
    endfor;
    clear_entry(e);
  end;
endruleset;

-- replays enter in refused slots, a replay that misses parks again
ruleset i: waiter_t do
  rule "replay"
    waiters[i].busy & waiters[i].ready & pipe_count < PIPE_DEPTH
    & (has_entry(waiters[i].tile) | free_entries() >= 1
       | read_hits(waiters[i].tile, waiters[i].mask, waiters[i].code, true))
  ==>
  begin
    decide_read(waiters[i].tile, waiters[i].mask, waiters[i].code, waiters[i].floor, false, true, i);
  end;
endruleset;

invariant "one line per tile"
  forall v: way_t do forall w: way_t do
    v = w | lines[v].state = line_free | lines[w].state = line_free | lines[v].tag != lines[w].tag
  endforall endforall;

invariant "one fill entry per tile"
  forall d: entry_t do forall e: entry_t do
    d = e | entries[d].state = entry_free | entries[e].state = entry_free | entries[d].tile != entries[e].tile
  endforall endforall;

invariant "one owner per line"
  forall d: entry_t do forall e: entry_t do
    d = e | entries[d].state = entry_free | entries[e].state = entry_free
    | entries[d].state = wait_writeback | entries[d].state = wait_line
    | entries[e].state = wait_writeback | entries[e].state = wait_line
    | entries[d].way != entries[e].way
  endforall endforall;

invariant "clean line matches memory"
  forall w: way_t do forall s: sector_t do
    lines[w].state != line_valid | !lines[w].sector_valid[s] | lines[w].dirty[s]
    | lines[w].data[s] = memory[lines[w].tag][s]
  endforall endforall;

-- with the request budget spent, a state with no rule enabled is a deadlock unless drained
rule "drained"
  requests_made = REQUEST_BUDGET & pipe_count = 0
  & forall e: entry_t do entries[e].state = entry_free endforall
  & forall i: waiter_t do !waiters[i].busy endforall
==>
begin
end;
