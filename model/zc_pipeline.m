-- one way, so that a second tile evicts the first, and one sector in each half
const
  TILES: 2;
  SECTORS: 2;
  ENTRIES: 2;
  WAITERS: 3;
  VERSION_MAX: 2;
  REQUEST_BUDGET: 4;
  DRAIN_LIMIT: 48;

  -- false gives the cut-off window of S2 to E4 as first planned
  CUTOFF_WATCHES_S1: true;

type
  tile_t: 0..TILES-1;
  sector_t: 0..SECTORS-1;
  entry_t: 0..ENTRIES-1;
  entry_or_none_t: 0..ENTRIES;
  waiter_t: 0..WAITERS-1;
  version_t: 0..VERSION_MAX;
  code_t: 0..SECTORS-1;
  flags_t: array[sector_t] of boolean;
  versions_t: array[sector_t] of version_t;

  word_t: record
    valid: boolean;
    tag: tile_t;
    code: code_t;
    sector_valid: flags_t;
  end;

  line_state_t: enum {line_free, line_valid, line_fill, victim_before_cut, victim_cut, victim_sending, victim_done};

  line_t: record
    state: line_state_t;
    dirty: flags_t;
    data: versions_t;
    owner: entry_t;
    send: flags_t;
    sent_data: versions_t;
  end;

  entry_state_t: enum {entry_free, wait_writeback, wait_line, wait_victim, handover_sent, handover,
                       merging, updating, update_sent};

  entry_rec_t: record
    state: entry_state_t;
    tile: tile_t;
    code: code_t;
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
    issued: boolean;
    pinning: boolean;
    entry: entry_t;
    tile: tile_t;
    mask: flags_t;
    code: code_t;
    floor: versions_t;
  end;

  op_kind_t: enum {op_none, op_read, op_write, op_replay, op_drain, op_handover, op_update};
  action_t: enum {act_none, act_hit_read, act_hit_write, act_park_read, act_park_write, act_retag, act_tag_update};

  op_t: record
    kind: op_kind_t;
    tile: tile_t;
    mask: flags_t;
    code: code_t;
    data: versions_t;
    floor: versions_t;
    slot: waiter_t;
    entry: entry_t;
    match: entry_or_none_t;
    read_word: word_t;
    action: action_t;
    tag_write: boolean;
    word: word_t;
  end;

var
  s0: op_t;
  s1: op_t;
  s2: op_t;
  s3: op_t;
  second_beat: op_t;
  req_ready: boolean;

  tag_macro: word_t;
  tag_buffer_full: boolean;
  tag_buffer: word_t;
  drains_owed: 0..3;

  tag: word_t;
  line: line_t;
  entries: array[entry_t] of entry_rec_t;
  waiters: array[waiter_t] of waiter_rec_t;

  memory: array[tile_t] of versions_t;
  fetch_pending: array[entry_t] of flags_t;
  fetch_tile: array[entry_t] of tile_t;
  requests_made: 0..REQUEST_BUDGET;
  drain_cycles: 0..DRAIN_LIMIT;

  truth: array[tile_t] of versions_t;
  truth_defined: array[tile_t] of flags_t;
  truth_code: array[tile_t] of code_t;

function live(code: code_t; s: sector_t): boolean;
begin
  return s <= code;
end;

function entry_of(t: tile_t): entry_or_none_t;
begin
  for e: entry_t do
    if entries[e].state != entry_free & entries[e].tile = t then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function resident(t: tile_t): boolean;
begin
  return tag.valid & tag.tag = t;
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

function first_free_waiter(): waiter_t;
begin
  for i: waiter_t do
    if !waiters[i].busy then return i; endif;
  endfor;
  error "no free waiter slot at S2";
end;

function first_free_entry(): entry_t;
begin
  for e: entry_t do
    if entries[e].state = entry_free then return e; endif;
  endfor;
  error "no free fill entry at S2";
end;

function is_port_op(op: op_t): boolean;
begin
  return op.kind = op_read | op.kind = op_write;
end;

function bubble(): op_t;
var op: op_t;
begin
  undefine op;
  op.kind := op_none;
  op.action := act_none;
  op.tag_write := false;
  return op;
end;

function writeback_open(t: tile_t): boolean;
begin
  return (line.state = victim_before_cut | line.state = victim_cut | line.state = victim_sending) & tag.tag = t;
end;

function old_copy(t: tile_t): boolean;
begin
  return line.state = victim_done & tag.valid & tag.tag = t;
end;

-- a write to the line inside the cut-off window
function write_in_window(): boolean;
begin
  if CUTOFF_WATCHES_S1 & s1.kind = op_write & tag.valid & s1.tile = tag.tag then
    return true;
  endif;
  return (s2.kind = op_write & s2.action = act_hit_write) | (s3.kind = op_write & s3.action = act_hit_write);
end;

-- a filled line stays pinned until the reads it released have replayed
function line_takeable(): boolean;
begin
  return line.state = line_free
         | (line.state = line_valid & forall i: waiter_t do !(waiters[i].busy & waiters[i].pinning) endforall);
end;

-- a free line is taken like a clean victim, so every retag is a handover
procedure take_line(e: entry_t);
begin
  line.owner := e;
  if line.state = line_valid & exists s: sector_t do line.dirty[s] endexists then
    line.state := victim_before_cut;
  else
    line.state := victim_done;
  endif;
  entries[e].state := wait_victim;
end;

procedure allocate(e: entry_t; t: tile_t; code: code_t);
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
  if writeback_open(t) | old_copy(t) then
    entries[e].state := wait_writeback;
  elsif resident(t) & line.state = line_valid then
    entries[e].state := merging;
    entries[e].own_line := true;
    line.state := line_fill;
    line.owner := e;
  elsif line_takeable() then
    take_line(e);
  else
    entries[e].state := wait_line;
  endif;
end;

procedure add_needs(e: entry_t; mask: flags_t; code: code_t);
var covered: boolean;
begin
  for s: sector_t do
    if mask[s] & live(code, s) & live(entries[e].code, s) then
      covered := entries[e].buffer_valid[s] | entries[e].written[s] | entries[e].merged[s]
                 | entries[e].outstanding[s] | entries[e].to_request[s];
      if entries[e].own_line then
        covered := covered | (tag.sector_valid[s] & !entries[e].dropped[s]);
      endif;
      if !covered then
        entries[e].to_request[s] := true;
      endif;
    endif;
  endfor;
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

-- S1 view of the tag word and fill-entry match, with both bypasses
function view_word(op: op_t): word_t;
begin
  if s2.kind != op_none & s2.tag_write then
    return s2.word;
  elsif tag_buffer_full then
    return tag_buffer;
  else
    return op.read_word;
  endif;
end;

function view_match(op: op_t): entry_or_none_t;
begin
  if s2.kind != op_none & (s2.action = act_park_read | s2.action = act_park_write) & s2.tile = op.tile then
    return s2.entry;
  elsif s2.kind = op_update & s2.tile = op.tile then
    return ENTRIES;
  else
    return op.match;
  endif;
end;

-- a replay skips sectors that a later write has dropped
function word_hits(word: word_t; t: tile_t; mask: flags_t; code: code_t; replay: boolean): boolean;
begin
  if !word.valid | word.tag != t then
    return false;
  endif;
  for s: sector_t do
    if mask[s] & live(code, s) & (!replay | live(word.code, s)) & !word.sector_valid[s] then
      return false;
    endif;
  endfor;
  return true;
end;

-- requests that parked while the update was on its way keep the entry open
function entry_complete(e: entry_t): boolean;
begin
  return !(s2.action = act_park_write & s2.entry = e) & !(s3.action = act_park_write & s3.entry = e)
         & forall j: sector_t do
             !entries[e].buffer_valid[j] & !entries[e].outstanding[j] & !entries[e].to_request[j]
           endforall;
end;

-- S1 to S2, architectural tables change here
procedure decide(var op: op_t);
var word: word_t;
    match: entry_or_none_t;
    e: entry_t;
    i: waiter_t;
begin
  op.action := act_none;
  op.tag_write := false;
  if op.kind = op_none | op.kind = op_drain then
    return;
  endif;

  word := view_word(op);
  match := view_match(op);
  if op.kind != op_handover & op.kind != op_update then
    assert word = tag "S1 tag view differs from the tag state";
    assert match = entry_of(op.tile) "S1 fill-entry match differs from the entry table";
  endif;

  switch op.kind
  case op_read, op_replay:
    if match = ENTRIES & word_hits(word, op.tile, op.mask, op.code, op.kind = op_replay) then
      op.action := act_hit_read;
      op.word := word;
      if op.kind = op_replay then
        undefine waiters[op.slot];
        waiters[op.slot].busy := false;
      endif;
    else
      if match = ENTRIES then
        e := first_free_entry();
        allocate(e, op.tile, op.code);
      else
        e := match;
      endif;
      if op.kind = op_replay then
        i := op.slot;
      else
        i := first_free_waiter();
      endif;
      op.action := act_park_read;
      op.entry := e;
      waiters[i].busy := true;
      waiters[i].ready := false;
      waiters[i].issued := false;
      waiters[i].pinning := false;
      waiters[i].entry := e;
      waiters[i].tile := op.tile;
      waiters[i].mask := op.mask;
      waiters[i].code := op.code;
      waiters[i].floor := op.floor;
      add_needs(e, op.mask, op.code);
    endif;

  case op_write:
    if match = ENTRIES & word.valid & word.tag = op.tile
       & (line.state = line_valid | line.state = victim_before_cut) then
      op.action := act_hit_write;
      tag.code := op.code;
      for s: sector_t do
        if op.mask[s] then
          tag.sector_valid[s] := true;
          line.dirty[s] := true;
        elsif !live(op.code, s) then
          tag.sector_valid[s] := false;
          line.dirty[s] := false;
        endif;
      endfor;
      op.tag_write := tag != word;
    else
      if match = ENTRIES then
        e := first_free_entry();
        allocate(e, op.tile, op.code);
      else
        e := match;
      endif;
      op.action := act_park_write;
      op.entry := e;
      entries[e].code := op.code;
      for s: sector_t do
        if op.mask[s] then
          entries[e].written[s] := true;
          entries[e].dropped[s] := false;
        elsif !live(op.code, s) then
          entries[e].written[s] := false;
          entries[e].dropped[s] := true;
          entries[e].merged[s] := false;
          entries[e].merged_dirty[s] := false;
          entries[e].to_request[s] := false;
        endif;
      endfor;
    endif;

  case op_handover:
    e := op.entry;
    assert entries[e].state = handover_sent & line.state = victim_done & line.owner = e "handover not expected";
    op.action := act_retag;
    tag.valid := true;
    tag.tag := entries[e].tile;
    tag.code := entries[e].code;
    for s: sector_t do
      tag.sector_valid[s] := false;
      line.dirty[s] := false;
    endfor;
    line.state := line_fill;
    entries[e].state := handover;

  case op_update:
    e := op.entry;
    assert entries[e].state = update_sent "tag update not expected";
    if !entry_complete(e) then
      entries[e].state := merging;
      return;
    endif;
    op.action := act_tag_update;
    tag.code := entries[e].code;
    for s: sector_t do
      if live(entries[e].code, s)
         & (entries[e].merged[s] | (entries[e].own_line & tag.sector_valid[s] & !entries[e].dropped[s])) then
        tag.sector_valid[s] := true;
        line.dirty[s] := entries[e].merged_dirty[s] | (entries[e].own_line & line.dirty[s] & !entries[e].dropped[s]);
      else
        tag.sector_valid[s] := false;
        line.dirty[s] := false;
        undefine line.data[s];
      endif;
    endfor;
    line.state := line_valid;
    undefine line.owner;
    for i: waiter_t do
      if waiters[i].busy & !waiters[i].ready & waiters[i].entry = e then
        waiters[i].ready := true;
        waiters[i].pinning := true;
        undefine waiters[i].entry;
      endif;
    endfor;
    undefine entries[e];
    entries[e].state := entry_free;
  endswitch;

  if op.kind = op_handover | op.kind = op_update then
    op.tag_write := true;
  endif;
  if op.tag_write then
    op.word := tag;
    drains_owed := drains_owed + 1;
  endif;
end;

-- E4 for the operation leaving S3, and the second beat of a two-half read
procedure check_read(op: op_t; s: sector_t);
begin
  assert line.state != line_free "read of a freed line";
  assert tag.tag = op.tile | (line.state = line_fill & entries[line.owner].state = handover)
         "read of a line whose new tile has started merging";
  if op.mask[s] & live(op.code, s) & !isundefined(op.floor[s]) & (op.kind = op_read | live(op.word.code, s)) then
    if op.kind = op_read then
      assert line.data[s] = op.floor[s] "hit read lost a write accepted before it";
    else
      assert line.data[s] >= op.floor[s] "replayed read lost a write accepted before it";
    endif;
  endif;
end;

procedure bank_access(op: op_t);
var e: entry_t;
begin
  switch op.action
  case act_hit_read:
    check_read(op, 0);

  case act_hit_write:
    if exists s: sector_t do op.mask[s] endexists then
      assert tag.valid & tag.tag = op.tile "write into a retagged line";
      assert line.state != victim_cut & line.state != victim_sending & line.state != victim_done
             "write into a line past its cut-off";
    endif;
    for s: sector_t do
      if op.mask[s] then line.data[s] := op.data[s]; endif;
    endfor;

  case act_park_write:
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

  case act_retag:
    entries[op.entry].state := merging;
  else
  endswitch;
end;

function parks_in_flight(e: entry_t): boolean;
begin
  return (s1.kind = op_write & s1.tile = entries[e].tile)
         | (s2.action = act_park_write & s2.entry = e)
         | (s3.action = act_park_write & s3.entry = e);
end;

function internal_work(): boolean;
begin
  return drains_owed > 0
         | exists e: entry_t do
             (entries[e].state = wait_victim & line.state = victim_done & line.owner = e)
             | entries[e].state = updating
           endexists
         | exists i: waiter_t do waiters[i].busy & waiters[i].ready & !waiters[i].issued endexists;
end;

-- drains owed before this edge, a tag write decided at this edge cannot drain yet
function internal_op(owed: 0..3): op_t;
var op: op_t;
begin
  undefine op;
  if owed > 0 then
    op.kind := op_drain;
    drains_owed := drains_owed - 1;
    return op;
  endif;
  for e: entry_t do
    if entries[e].state = updating then
      op.kind := op_update;
      op.entry := e;
      op.tile := entries[e].tile;
      entries[e].state := update_sent;
      return op;
    endif;
  endfor;
  for e: entry_t do
    if entries[e].state = wait_victim & line.state = victim_done & line.owner = e then
      op.kind := op_handover;
      op.entry := e;
      op.tile := entries[e].tile;
      entries[e].state := handover_sent;
      return op;
    endif;
  endfor;
  for i: waiter_t do
    if waiters[i].busy & waiters[i].ready & !waiters[i].issued then
      waiters[i].issued := true;
      op.kind := op_replay;
      op.slot := i;
      op.tile := waiters[i].tile;
      op.mask := waiters[i].mask;
      op.code := waiters[i].code;
      op.floor := waiters[i].floor;
      return op;
    endif;
  endfor;
  op.kind := op_none;
  return op;
end;

function undecided(kind: op_kind_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if s0.kind = kind then n := n + 1; endif;
  if s1.kind = kind then n := n + 1; endif;
  return n;
end;

function drained(): boolean;
begin
  return s0.kind = op_none & s1.kind = op_none & s2.kind = op_none & s3.kind = op_none
         & second_beat.kind = op_none & !tag_buffer_full & drains_owed = 0
         & forall e: entry_t do entries[e].state = entry_free endforall
         & forall i: waiter_t do !waiters[i].busy endforall
         & (line.state = line_free | line.state = line_valid);
end;

startstate
begin
  s0 := bubble();
  s1 := bubble();
  s2 := bubble();
  s3 := bubble();
  second_beat := bubble();
  req_ready := true;
  undefine tag_macro;
  tag_macro.valid := false;
  tag_buffer_full := false;
  undefine tag_buffer;
  drains_owed := 0;
  undefine tag;
  tag.valid := false;
  undefine line;
  line.state := line_free;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := entry_free;
    for s: sector_t do fetch_pending[e][s] := false; endfor;
    undefine fetch_tile[e];
  endfor;
  for i: waiter_t do
    undefine waiters[i];
    waiters[i].busy := false;
  endfor;
  requests_made := 0;
  drain_cycles := 0;
  for t: tile_t do
    truth_code[t] := SECTORS - 1;
    for s: sector_t do
      memory[t][s] := 0;
      truth[t][s] := 0;
      truth_defined[t][s] := true;
    endfor;
  endfor;
end;

-- port: 0 idle, 1 to 3 read with mask 1 to 3, 4 to 7 write of sector (p-4)/2 with code (p-4)%2
ruleset port: 0..7; t: tile_t; ret: 0..ENTRIES*SECTORS; wr_ready: boolean do
  rule "clock edge"
    (port = 0 | (requests_made < REQUEST_BUDGET & req_ready))
    & (port != 0 | t = 0)
    & (ret = 0 | fetch_pending[(ret-1) / SECTORS][(ret-1) % SECTORS])
    & (port < 4 | truth[t][(port-4) / 2] < VERSION_MAX)
    & (requests_made < REQUEST_BUDGET
       | (wr_ready & (ret != 0 | forall e: entry_t do forall s: sector_t do !fetch_pending[e][s] endforall endforall)))
  ==>
  var op: op_t;
      leaving: op_t;
      e: entry_t;
      s: sector_t;
      k: sector_t;
      moved: boolean;
      owed: 0..3;
      window: boolean;
      entering: op_t;
      decided: op_t;
  begin
    owed := drains_owed;

    -- everything below is computed from the state before the edge
    window := write_in_window();
    entering := s0;
    if entering.kind != op_none & entering.kind != op_drain then
      entering.match := entry_of(entering.tile);
      entering.read_word := tag_macro;
    endif;
    decided := s1;
    decide(decided);

    -- E4 and the second beat
    if second_beat.kind != op_none then
      check_read(second_beat, 1);
      second_beat := bubble();
    endif;
    leaving := s3;
    bank_access(leaving);
    if leaving.action = act_hit_read & leaving.mask[1] then
      if leaving.mask[0] then
        second_beat := leaving;
      else
        check_read(leaving, 1);
      endif;
    endif;

    -- writeback cut-off, then the sector reads after any delay
    if line.state = victim_before_cut & !window then
      for j: sector_t do
        line.send[j] := line.dirty[j] & live(tag.code, j);
      endfor;
      if exists j: sector_t do line.send[j] endexists then
        line.state := victim_cut;
      else
        undefine line.send;
        line.state := victim_done;
      endif;
    elsif line.state = victim_cut & wr_ready then
      for j: sector_t do
        if line.send[j] then line.sent_data[j] := line.data[j]; endif;
      endfor;
      line.state := victim_sending;
    elsif line.state = victim_sending & wr_ready then
      moved := false;
      for j: sector_t do
        if !moved & line.send[j] then
          memory[tag.tag][j] := line.sent_data[j];
          line.send[j] := false;
          moved := true;
        endif;
      endfor;
      if forall j: sector_t do !line.send[j] endforall then
        undefine line.send;
        undefine line.sent_data;
        line.state := victim_done;
      endif;
    endif;

    -- merges, one sector an edge, behind the pipeline's own access
    for x: entry_t do
      moved := false;
      if entries[x].state = merging then
        for j: sector_t do
          if !moved & entries[x].buffer_valid[j] then
            assert !((s2.action = act_hit_read | s2.action = act_hit_write) & s2.tile != entries[x].tile)
                   & !(second_beat.kind != op_none & second_beat.tile != entries[x].tile)
                   "merge into a line still in use by its old tile";
            line.data[j] := entries[x].buffer[j];
            entries[x].merged[j] := true;
            entries[x].merged_dirty[j] := entries[x].buffer_write[j];
            entries[x].buffer_valid[j] := false;
            entries[x].buffer_write[j] := false;
            undefine entries[x].buffer[j];
            moved := true;
          endif;
        endfor;
      endif;
    endfor;

    -- return from memory
    if ret != 0 then
      e := (ret-1) / SECTORS;
      s := (ret-1) % SECTORS;
      fetch_pending[e][s] := false;
      if entries[e].state = entry_free | entries[e].tile != fetch_tile[e] | !entries[e].outstanding[s] then
        error "unexpected fill return";
      endif;
      entries[e].outstanding[s] := false;
      if live(entries[e].code, s) & !entries[e].written[s] then
        entries[e].buffer[s] := memory[fetch_tile[e]][s];
        entries[e].buffer_valid[s] := true;
        entries[e].buffer_write[s] := false;
      endif;
      if forall j: sector_t do !fetch_pending[e][j] endforall then
        undefine fetch_tile[e];
      endif;
    endif;

    -- entries move on
    for x: entry_t do
      switch entries[x].state
      case wait_writeback:
        if !writeback_open(entries[x].tile) & !old_copy(entries[x].tile) then
          entries[x].state := wait_line;
        endif;
      case wait_line:
        if line_takeable() then
          take_line(x);
        endif;
      case merging:
        if !parks_in_flight(x)
           & forall j: sector_t do
               !entries[x].buffer_valid[j] & !entries[x].outstanding[j] & !entries[x].to_request[j]
             endforall then
          entries[x].state := updating;
        endif;
      else
      endswitch;
      if entries[x].state != entry_free & entries[x].state != wait_writeback
         & exists j: sector_t do entries[x].to_request[j] endexists then
        assert !writeback_open(entries[x].tile) "refetch before the writeback was accepted";
        fetch_tile[x] := entries[x].tile;
        for j: sector_t do
          if entries[x].to_request[j] then
            assert !fetch_pending[x][j] "sector requested twice";
            fetch_pending[x][j] := true;
            entries[x].outstanding[j] := true;
            entries[x].to_request[j] := false;
          endif;
        endfor;
      endif;
    endfor;

    -- tag macro write from the buffer in a refused slot
    if s0.kind = op_drain then
      assert tag_buffer_full "drain slot with an empty tag write buffer";
      tag_macro := tag_buffer;
      tag_buffer_full := false;
      undefine tag_buffer;
    endif;

    -- S2 to S3
    if s2.tag_write then
      assert !tag_buffer_full "tag write buffer overflow";
      tag_buffer_full := true;
      tag_buffer := s2.word;
    endif;
    s3 := s2;

    s2 := decided;
    s1 := entering;

    -- port or internal slot into S0
    if port != 0 & req_ready then
      requests_made := requests_made + 1;
      undefine op;
      op.tile := t;
      undefine op.floor;
      undefine op.data;
      if port <= 3 then
        op.kind := op_read;
        op.code := truth_code[t];
        for j: sector_t do
          op.mask[j] := (j = 0 & port != 2) | (j = 1 & port >= 2);
          if op.mask[j] & live(op.code, j) & truth_defined[t][j] then
            op.floor[j] := truth[t][j];
          endif;
        endfor;
      else
        op.kind := op_write;
        op.code := (port-4) % 2;
        k := (port-4) / 2;
        for j: sector_t do
          op.mask[j] := j = k & live(op.code, j);
          if op.mask[j] then
            truth[t][j] := truth[t][j] + 1;
            truth_defined[t][j] := true;
            op.data[j] := truth[t][j];
          elsif !live(op.code, j) then
            truth_defined[t][j] := false;
          endif;
        endfor;
        truth_code[t] := op.code;
        drop_floors(t, op.code);
      endif;
      s0 := op;
    elsif !req_ready then
      s0 := internal_op(owed);
    else
      s0 := bubble();
    endif;

    -- registered ready for the next edge
    req_ready := !internal_work()
                 & free_entries() >= 1 + undecided(op_read) + undecided(op_write)
                 & free_waiters() >= 1 + undecided(op_read)
                 & !(s0.kind = op_read & s0.mask[0] & s0.mask[1]);

    if requests_made = REQUEST_BUDGET & !drained() then
      assert drain_cycles < DRAIN_LIMIT "no progress after the last request";
      drain_cycles := drain_cycles + 1;
    endif;
  end;
endruleset;

invariant "one fill entry per tile"
  forall d: entry_t do forall e: entry_t do
    d = e | entries[d].state = entry_free | entries[e].state = entry_free | entries[d].tile != entries[e].tile
  endforall endforall;

invariant "clean line matches memory"
  forall s: sector_t do
    line.state != line_valid | !tag.sector_valid[s] | line.dirty[s] | line.data[s] = memory[tag.tag][s]
  endforall;
