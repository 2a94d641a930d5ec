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

  -- each false is a deliberate fault that the checks must catch
  MOVE_S0_MATCH: true;
  HANDOVER_AFTER_MERGE: true;

  -- match values: entries, then retire slots, then none
  NO_MATCH: 2 * ENTRIES;

type
  tile_t: 0..TILES-1;
  sector_t: 0..SECTORS-1;
  entry_t: 0..ENTRIES-1;
  match_t: 0..2*ENTRIES;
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

  line_state_t: enum {line_free, line_valid, line_fill, line_retiring,
                      victim_before_cut, victim_cut, victim_sending, victim_done};

  -- owner is an entry, or a retire slot while the line is retiring
  line_t: record
    state: line_state_t;
    dirty: flags_t;
    data: versions_t;
    owner: entry_t;
    send: flags_t;
    sent_data: versions_t;
  end;

  entry_state_t: enum {entry_free, wait_writeback, wait_line, wait_victim, handover_sent, handover,
                       merging, behind};

  entry_rec_t: record
    state: entry_state_t;
    tile: tile_t;
    code: code_t;
    own_line: boolean;
    closed: boolean;
    ahead: entry_t;
    ahead_slot: boolean;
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

  slot_rec_t: record
    busy: boolean;
    closed: boolean;
    sent: boolean;
    tile: tile_t;
    code: code_t;
    own_line: boolean;
    dropped: flags_t;
    merged: flags_t;
    merged_dirty: flags_t;
  end;

  -- a retired waiter belongs to the retire slot of its entry
  waiter_rec_t: record
    busy: boolean;
    retired: boolean;
    entry: entry_t;
    tile: tile_t;
    mask: flags_t;
    code: code_t;
    floor: versions_t;
  end;

  -- merge register of the pair, which serves both sectors of the model's tile
  merge_rec_t: record
    valid: boolean;
    armed: boolean;
    entry: entry_t;
    sector: sector_t;
    tile: tile_t;
  end;

  op_kind_t: enum {op_none, op_read, op_write, op_replay, op_drain, op_handover, op_complete};
  action_t: enum {act_none, act_hit_read, act_hit_write, act_park_read, act_park_write, act_retag,
                  act_replay, act_complete, act_complete_handoff};

  op_t: record
    kind: op_kind_t;
    tile: tile_t;
    mask: flags_t;
    code: code_t;
    data: versions_t;
    floor: versions_t;
    entry: entry_t;
    match: match_t;
    ahead: match_t;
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
  completion_retry: boolean;

  tag_macro: word_t;
  tag_buffer_full: boolean;
  tag_buffer: word_t;
  drains_owed: 0..3;

  tag: word_t;
  line: line_t;
  entries: array[entry_t] of entry_rec_t;
  slots: array[entry_t] of slot_rec_t;
  waiters: array[waiter_t] of waiter_rec_t;
  merge: merge_rec_t;
  fresh_waiter: 0..WAITERS;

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

-- open entries and open retire slots take part in the tile match
function owner_of(t: tile_t): match_t;
begin
  for e: entry_t do
    if entries[e].state != entry_free & !entries[e].closed & entries[e].tile = t then
      return e;
    endif;
  endfor;
  for x: entry_t do
    if slots[x].busy & !slots[x].closed & slots[x].tile = t then
      return ENTRIES + x;
    endif;
  endfor;
  return NO_MATCH;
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

function entry_waiting_reads(e: entry_t): boolean;
begin
  return exists i: waiter_t do waiters[i].busy & !waiters[i].retired & waiters[i].entry = e endexists;
end;

function slot_waiting_reads(x: entry_t): boolean;
begin
  return exists i: waiter_t do waiters[i].busy & waiters[i].retired & waiters[i].entry = x endexists;
end;

function bubble(): op_t;
var op: op_t;
begin
  undefine op;
  op.kind := op_none;
  op.action := act_none;
  op.tag_write := false;
  op.ahead := NO_MATCH;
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

-- a line held by an entry or a retire slot is pinned
function line_takeable(): boolean;
begin
  return line.state = line_free | line.state = line_valid;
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

procedure clear_entry(e: entry_t; t: tile_t; code: code_t);
begin
  undefine entries[e];
  entries[e].tile := t;
  entries[e].code := code;
  entries[e].own_line := false;
  entries[e].closed := false;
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
end;

procedure allocate(e: entry_t; t: tile_t; code: code_t);
begin
  clear_entry(e, t, code);
  assert !(resident(t) & line.state = line_retiring) "new entry for a tile that a retire slot holds";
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

-- the matched entry or slot is closed, and later requests match the new entry
procedure allocate_behind(e: entry_t; t: tile_t; code: code_t; ahead: match_t);
begin
  clear_entry(e, t, code);
  entries[e].state := behind;
  if ahead < ENTRIES then
    entries[e].ahead := ahead;
    entries[e].ahead_slot := false;
    entries[ahead].closed := true;
    cover entries[ahead].state = behind "entry placed behind an entry that waits behind another";
  else
    entries[e].ahead := ahead - ENTRIES;
    entries[e].ahead_slot := true;
    slots[ahead - ENTRIES].closed := true;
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

-- S1 view of the tag word and tile match, with both bypasses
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

-- a closed slot no longer matches, so its completion leaves the match of the entry behind it
function view_match(op: op_t): match_t;
begin
  if (s2.action = act_park_read | s2.action = act_park_write) & s2.tile = op.tile then
    return s2.entry;
  elsif s2.action = act_complete & s2.tile = op.tile then
    return NO_MATCH;
  else
    return op.match;
  endif;
end;

-- a request or operation in S1 or S2 that names the entry holds its hand-over
function named(e: entry_t): boolean;
begin
  return ((s1.kind = op_read | s1.kind = op_write) & view_match(s1) = e)
         | ((s2.action = act_park_read | s2.action = act_park_write) & s2.entry = e)
         | (s2.ahead = e);
end;

function word_hits(word: word_t; t: tile_t; mask: flags_t; code: code_t): boolean;
begin
  if !word.valid | word.tag != t then
    return false;
  endif;
  for s: sector_t do
    if mask[s] & live(code, s) & !word.sector_valid[s] then
      return false;
    endif;
  endfor;
  return true;
end;

function entry_behind(x: entry_t): entry_t;
begin
  for y: entry_t do
    if entries[y].state = behind & entries[y].ahead_slot & entries[y].ahead = x then
      return y;
    endif;
  endfor;
  error "closed retire slot without an entry behind it";
end;

-- S1 to S2, architectural tables change here
procedure decide(var op: op_t);
var word: word_t;
    match: match_t;
    e: entry_t;
    x: entry_t;
    i: waiter_t;
begin
  op.action := act_none;
  op.tag_write := false;
  op.ahead := NO_MATCH;
  if op.kind = op_none | op.kind = op_drain then
    return;
  endif;

  if op.kind = op_read | op.kind = op_write then
    word := view_word(op);
    match := view_match(op);
    assert word = tag "S1 tag view differs from the tag state";
    assert match = owner_of(op.tile) "S1 tile match differs from the entries and retire slots";
  endif;

  switch op.kind
  case op_read:
    if match = NO_MATCH & word_hits(word, op.tile, op.mask, op.code) then
      op.action := act_hit_read;
      op.word := word;
    else
      if match = NO_MATCH then
        e := first_free_entry();
        allocate(e, op.tile, op.code);
      elsif match >= ENTRIES then
        e := first_free_entry();
        allocate_behind(e, op.tile, op.code, match);
        op.ahead := match;
        cover true "read placed behind a retire slot";
      else
        e := match;
      endif;
      i := first_free_waiter();
      op.action := act_park_read;
      op.entry := e;
      fresh_waiter := i;
      waiters[i].busy := true;
      waiters[i].retired := false;
      waiters[i].entry := e;
      waiters[i].tile := op.tile;
      waiters[i].mask := op.mask;
      waiters[i].code := op.code;
      waiters[i].floor := op.floor;
      add_needs(e, op.mask, op.code);
    endif;

  -- no tag check, the slot's line is read directly
  case op_replay:
    x := op.entry;
    assert slots[x].busy & slots[x].tile = op.tile "replay after its retire slot completed";
    op.action := act_replay;
    op.word.valid := true;
    op.word.tag := op.tile;
    op.word.code := slots[x].code;

  case op_write:
    if match = NO_MATCH & word.valid & word.tag = op.tile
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
      if match = NO_MATCH then
        e := first_free_entry();
        allocate(e, op.tile, op.code);
      elsif match >= ENTRIES | entry_waiting_reads(match) then
        e := first_free_entry();
        allocate_behind(e, op.tile, op.code, match);
        op.ahead := match;
        cover match >= ENTRIES "write placed behind a retire slot";
        cover match < ENTRIES "write placed behind waiting reads";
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

  case op_complete:
    x := op.entry;
    assert slots[x].busy & slots[x].sent & line.state = line_retiring & line.owner = x
           "completion not expected";
    if slot_waiting_reads(x) | s2.action = act_park_read | s2.action = act_park_write then
      slots[x].sent := false;
      completion_retry := true;
      cover !slot_waiting_reads(x) "completion aborted by a park in S2";
      return;
    endif;
    completion_retry := false;
    tag.code := slots[x].code;
    for s: sector_t do
      if live(slots[x].code, s)
         & (slots[x].merged[s] | (slots[x].own_line & tag.sector_valid[s] & !slots[x].dropped[s])) then
        tag.sector_valid[s] := true;
        line.dirty[s] := slots[x].merged_dirty[s] | (slots[x].own_line & line.dirty[s] & !slots[x].dropped[s]);
      else
        tag.sector_valid[s] := false;
        line.dirty[s] := false;
        undefine line.data[s];
      endif;
    endfor;

    -- a closed slot keeps the line pinned for the entry behind, which drops what is now valid
    if slots[x].closed then
      e := entry_behind(x);
      line.state := line_fill;
      line.owner := e;
      entries[e].state := handover;
      entries[e].own_line := true;
      for s: sector_t do
        if tag.sector_valid[s] then entries[e].to_request[s] := false; endif;
      endfor;
      op.action := act_complete_handoff;
      op.entry := e;
      cover true "completion hands the line to the entry behind";
    else
      line.state := line_valid;
      undefine line.owner;
      op.action := act_complete;
    endif;
    undefine slots[x];
    slots[x].busy := false;
  endswitch;

  if op.kind = op_handover | op.kind = op_complete then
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
  if op.action = act_replay then
    cover line.state = line_fill "replay after its line went to the entry behind";
    assert tag.valid & !(line.state = line_retiring & line.owner != op.entry)
           "replay read another line than its retire slot's";
  endif;
  if op.mask[s] & live(op.code, s) & !isundefined(op.floor[s])
     & (op.action = act_hit_read | live(op.word.code, s)) then
    assert line.data[s] = op.floor[s] "read returned other writes than those accepted before it";
  endif;
end;

-- the entry of a pending merge keeps its tile and line buffer until the merge is written
procedure fill_buffer_check(e: entry_t; t: tile_t);
begin
  assert !(merge.valid & merge.entry = e & merge.tile != t)
         "line buffer written by a new tile while a merge of the old tile is pending";
end;

procedure land_write(op: op_t);
var e: entry_t;
begin
  e := op.entry;
  assert entries[e].state != entry_free & entries[e].tile = op.tile "parked write for a freed entry";
  fill_buffer_check(e, op.tile);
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
end;

procedure bank_access(op: op_t);
begin
  switch op.action
  case act_hit_read, act_replay:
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

  case act_retag, act_complete_handoff:
    assert entries[op.entry].state = handover "retag passed E4 for an entry that is not waiting";
    entries[op.entry].state := merging;
  else
  endswitch;
end;

-- judged before the edge, with the merge that is written at this edge counted as done
function hand_over_due(e: entry_t): boolean;
begin
  if entries[e].state != merging then
    return false;
  endif;
  if HANDOVER_AFTER_MERGE & merge.valid & !merge.armed & merge.entry = e then
    return false;
  endif;
  return forall j: sector_t do
           !entries[e].outstanding[j] & !entries[e].to_request[j]
           & (!entries[e].buffer_valid[j]
              | (merge.valid & (merge.armed | !HANDOVER_AFTER_MERGE) & merge.entry = e & merge.sector = j))
         endforall;
end;

-- tile, install masks and waiting reads go to the retire slot
procedure hand_over(e: entry_t);
begin
  assert line.state = line_fill & line.owner = e "hand-over of an entry that does not hold its line";
  assert !HANDOVER_AFTER_MERGE
         | forall j: sector_t do
             !entries[e].buffer_valid[j] & !entries[e].outstanding[j] & !entries[e].to_request[j]
           endforall
         "hand-over of an entry with work left";
  undefine slots[e];
  slots[e].busy := true;
  slots[e].closed := entries[e].closed;
  slots[e].sent := false;
  slots[e].tile := entries[e].tile;
  slots[e].code := entries[e].code;
  slots[e].own_line := entries[e].own_line;
  slots[e].dropped := entries[e].dropped;
  slots[e].merged := entries[e].merged;
  slots[e].merged_dirty := entries[e].merged_dirty;
  line.state := line_retiring;

  -- a read that parks at this edge was decided on the entry, so it is not moved
  for i: waiter_t do
    if waiters[i].busy & !waiters[i].retired & waiters[i].entry = e & i != fresh_waiter then
      waiters[i].retired := true;
    endif;
  endfor;
  for y: entry_t do
    if entries[y].state = behind & !entries[y].ahead_slot & entries[y].ahead = e then
      entries[y].ahead_slot := true;
    endif;
  endfor;
  undefine entries[e];
  entries[e].state := entry_free;
end;

function handover_ready(e: entry_t): boolean;
begin
  return entries[e].state = wait_victim & line.state = victim_done & line.owner = e;
end;

function completion_ready(x: entry_t): boolean;
begin
  return slots[x].busy & !slots[x].sent & !slot_waiting_reads(x);
end;

function internal_work(): boolean;
begin
  return drains_owed > 0
         | exists e: entry_t do handover_ready(e) | completion_ready(e) endexists
         | exists i: waiter_t do waiters[i].busy & waiters[i].retired endexists;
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
    if handover_ready(e) then
      op.kind := op_handover;
      op.entry := e;
      op.tile := entries[e].tile;
      entries[e].state := handover_sent;
      return op;
    endif;
  endfor;

  -- a replay frees its waiter slot when it is taken
  for i: waiter_t do
    if waiters[i].busy & waiters[i].retired then
      op.kind := op_replay;
      op.entry := waiters[i].entry;
      op.tile := waiters[i].tile;
      op.mask := waiters[i].mask;
      op.code := waiters[i].code;
      op.floor := waiters[i].floor;
      undefine waiters[i];
      waiters[i].busy := false;
      return op;
    endif;
  endfor;
  for x: entry_t do
    if completion_ready(x) then
      op.kind := op_complete;
      op.entry := x;
      op.tile := slots[x].tile;
      slots[x].sent := true;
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
         & second_beat.kind = op_none & !tag_buffer_full & drains_owed = 0 & !merge.valid
         & !completion_retry
         & forall e: entry_t do entries[e].state = entry_free & !slots[e].busy endforall
         & forall i: waiter_t do !waiters[i].busy endforall
         & (line.state = line_free | line.state = line_valid);
end;

function line_holders(t: tile_t): 0..2*ENTRIES;
var n: 0..2*ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != entry_free & entries[e].state != behind & entries[e].tile = t then n := n + 1; endif;
    if slots[e].busy & slots[e].tile = t then n := n + 1; endif;
  endfor;
  return n;
end;

function open_owners(t: tile_t): 0..2*ENTRIES;
var n: 0..2*ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != entry_free & !entries[e].closed & entries[e].tile = t then n := n + 1; endif;
    if slots[e].busy & !slots[e].closed & slots[e].tile = t then n := n + 1; endif;
  endfor;
  return n;
end;

startstate
begin
  s0 := bubble();
  s1 := bubble();
  s2 := bubble();
  s3 := bubble();
  second_beat := bubble();
  req_ready := true;
  completion_retry := false;
  undefine tag_macro;
  tag_macro.valid := false;
  tag_buffer_full := false;
  undefine tag_buffer;
  drains_owed := 0;
  undefine tag;
  tag.valid := false;
  undefine line;
  line.state := line_free;
  undefine merge;
  merge.valid := false;
  fresh_waiter := WAITERS;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := entry_free;
    undefine slots[e];
    slots[e].busy := false;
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
      due: array[entry_t] of boolean;
      wrote: 0..ENTRIES;
      handed: array[entry_t] of boolean;
  begin
    owed := drains_owed;

    -- everything below is computed from the state before the edge
    window := write_in_window();
    for x: entry_t do
      due[x] := hand_over_due(x);
      handed[x] := due[x] & !slots[x].busy & !named(x);
      cover due[x] & !slots[x].busy & named(x) "hand-over held by a request in S1 or S2";
    endfor;
    entering := s0;
    if entering.kind = op_read | entering.kind = op_write then
      entering.match := owner_of(entering.tile);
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
    if (leaving.action = act_hit_read | leaving.action = act_replay) & leaving.mask[1] then
      if leaving.mask[0] then
        second_beat := leaving;
      else
        check_read(leaving, 1);
      endif;
    endif;

    -- parked writes enter the line buffer as they leave S2
    if s2.action = act_park_write then
      land_write(s2);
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

    -- merge written two edges after its choice, behind the pipeline's own access
    wrote := ENTRIES;
    if merge.valid & merge.armed then
      wrote := merge.entry;
      e := merge.entry;
      s := merge.sector;
      assert entries[e].state = merging & entries[e].tile = merge.tile "merge written after its entry handed over";
      assert line.state = line_fill & line.owner = e
             & !((s2.action = act_hit_read | s2.action = act_hit_write | s2.action = act_replay)
                 & s2.tile != merge.tile)
             & !(second_beat.kind != op_none & second_beat.tile != merge.tile)
             "merge into a line still in use by its old tile";
      if entries[e].buffer_valid[s] then
        line.data[s] := entries[e].buffer[s];
        entries[e].merged[s] := true;
        entries[e].merged_dirty[s] := entries[e].buffer_write[s];
        entries[e].buffer_valid[s] := false;
        entries[e].buffer_write[s] := false;
        undefine entries[e].buffer[s];
      else
        undefine line.data[s];
      endif;
      undefine merge;
      merge.valid := false;
    elsif merge.valid then
      merge.armed := true;
    endif;

    -- return from memory
    if ret != 0 then
      e := (ret-1) / SECTORS;
      s := (ret-1) % SECTORS;
      fetch_pending[e][s] := false;
      if entries[e].state = entry_free | entries[e].tile != fetch_tile[e] | !entries[e].outstanding[s] then
        error "unexpected fill return";
      endif;
      fill_buffer_check(e, fetch_tile[e]);
      cover slots[e].busy & slots[e].tile != fetch_tile[e] "return into a line buffer whose old tile is retiring";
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

    -- merge choice, which also sees the sector that the return brought in at this edge
    if !merge.valid then
      for x: entry_t do
        if !merge.valid & entries[x].state = merging then
          for j: sector_t do
            if !merge.valid & entries[x].buffer_valid[j] then
              merge.valid := true;
              merge.armed := false;
              merge.entry := x;
              merge.sector := j;
              merge.tile := entries[x].tile;
              cover ret != 0 & (ret-1) / SECTORS = x & (ret-1) % SECTORS = j "merge chosen at the edge of its return";
            endif;
          endfor;
        endif;
      endfor;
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
        if handed[x] then
          cover wrote = x "hand-over at the edge of the last merge";
          cover wrote != x "hand-over at an edge without a merge";
          hand_over(x);
        endif;
      else
      endswitch;
      if entries[x].state != entry_free & entries[x].state != wait_writeback & entries[x].state != behind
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

    -- a request that compared with an entry at S0 follows the tile into its retire slot
    if MOVE_S0_MATCH & (entering.kind = op_read | entering.kind = op_write) then
      if entering.match < ENTRIES then
        if handed[entering.match] then
          entering.match := ENTRIES + entering.match;
          cover true "request at S0 follows its entry into the retire slot";
        endif;
      endif;
    endif;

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

    -- registered ready for the next edge. an entry that handed over at this edge is free here,
    -- as the port counts it
    cover (exists x: entry_t do handed[x] endexists) & free_entries() = 1 + undecided(op_read) + undecided(op_write)
          "port ready only by an entry handed over at this edge";
    req_ready := !internal_work() & !completion_retry
                 & free_entries() >= 1 + undecided(op_read) + undecided(op_write)
                 & free_waiters() >= 1 + undecided(op_read)
                 & !(s0.kind = op_read & s0.mask[0] & s0.mask[1]);

    fresh_waiter := WAITERS;

    if requests_made = REQUEST_BUDGET & !drained() then
      assert drain_cycles < DRAIN_LIMIT "no progress after the last request";
      drain_cycles := drain_cycles + 1;
    endif;
  end;
endruleset;

invariant "one line holder per tile"
  forall t: tile_t do line_holders(t) <= 1 endforall;

invariant "one open owner per tile among entries and retire slots"
  forall t: tile_t do open_owners(t) <= 1 endforall;

invariant "an open retire slot's tile has no fill entry"
  forall x: entry_t do forall e: entry_t do
    !slots[x].busy | slots[x].closed | entries[e].state = entry_free | entries[e].tile != slots[x].tile
  endforall endforall;

invariant "a closed entry or retire slot has exactly one entry behind it"
  forall x: entry_t do
    ((entries[x].state = entry_free | !entries[x].closed)
     | exists y: entry_t do entries[y].state = behind & !entries[y].ahead_slot & entries[y].ahead = x endexists)
    & ((!slots[x].busy | !slots[x].closed)
       | exists y: entry_t do entries[y].state = behind & entries[y].ahead_slot & entries[y].ahead = x endexists)
    & forall d: entry_t do forall e: entry_t do
        d = e | entries[d].state != behind | entries[e].state != behind
        | entries[d].ahead != entries[e].ahead | entries[d].ahead_slot != entries[e].ahead_slot
      endforall endforall
  endforall;

invariant "no line buffer of a new tile under a pending merge"
  !merge.valid | (entries[merge.entry].state = merging & entries[merge.entry].tile = merge.tile);

invariant "clean line matches memory"
  forall s: sector_t do
    line.state != line_valid | !tag.sector_valid[s] | line.dirty[s] | line.data[s] = memory[tag.tag][s]
  endforall;
