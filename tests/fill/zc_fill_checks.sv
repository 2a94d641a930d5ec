`timescale 1ns/1ps

// internal checks and window counts of the fill bench. they name signals inside the design, so this file
// goes only into RTL runs. it binds itself into the fill engine, which gives it the entry count
module zc_fill_checks #(
  parameter int ENTRIES = 4
);
  import zc_model_pkg::*;
  import zc_pkg::*;
  import zc_fill_window_pkg::*;

  localparam int NONE = 7;

  // fill engine
  logic [2:0]  state [ENTRIES];
  logic [40:0] tile [ENTRIES];
  logic [1:0]  way [ENTRIES];
  logic        active [ENTRIES];
  logic        wait_slot [ENTRIES];
  int          wait_entry [ENTRIES];
  logic        wait_valid [ENTRIES];
  logic        waits_fetch [ENTRIES];
  logic [7:0]  wanted [ENTRIES];
  logic [7:0]  requested [ENTRIES];
  logic [7:0]  written [ENTRIES];
  logic [7:0]  fetched [ENTRIES];
  logic [7:0]  merged [ENTRIES];
  logic        slot_busy [ENTRIES];
  logic        slot_open [ENTRIES];
  logic        slot_closed [ENTRIES];
  logic [40:0] slot_tile [ENTRIES];
  logic [1:0]  slot_way [ENTRIES];
  logic        hand_over [ENTRIES];
  logic        s0_match [ENTRIES];

  logic        merge_valid [PAIRS];
  int          merge_entry [PAIRS];
  logic [2:0]  merge_sector [PAIRS];
  logic        merge_want [PAIRS];
  logic        merge_win [PAIRS];
  logic        merge_grant [PAIRS];
  logic        merge_pick [PAIRS];
  int          merge_pick_entry [PAIRS];
  logic        merge_pick_half [PAIRS];
  logic        merge_return_write [PAIRS];
  logic        pair_read [PAIRS];
  logic        pair_write [PAIRS];
  logic        pair_writeback [PAIRS];

  logic        return_valid;
  int          return_id;
  logic [2:0]  return_sector;
  logic        issue_load;
  logic        issue_pick;
  int          issue_pick_entry;
  logic        s2_issue;
  logic [7:0]  s2_fetch_mask;
  logic        shadow_behind;
  int          shadow_ahead;
  logic        shadow_ahead_slot;
  logic        fill_reset_n;

  // request pipeline
  logic        stall;
  logic        beat_reload;
  logic        port_valid;
  logic [40:0] port_tile;
  logic        s1_valid;
  logic [2:0]  s1_kind;
  logic [40:0] s1_tile;
  int          s1_entry;
  logic        s1_commit;
  logic        s1_match_valid;
  logic        s1_parks;
  logic        s1_match_slot;
  int          s1_match_entry;
  logic        s1_write_hit;
  logic        s1_tag_hit;
  logic        s1_victim_hit;
  logic        s1_cut_hit;
  logic        s2_valid;
  logic        s2_commit;
  logic [40:0] s2_tile;
  int          s2_entry;
  logic        s2_alloc;
  logic        s2_alloc_wait;
  logic        s2_park_read;
  logic        s2_park_write;
  logic        s2_claim;
  logic        s2_claim_retag;
  logic        s2_claim_evict;
  logic        s2_complete;

  // tags
  logic [3:0]  line_valid [32];
  logic [3:0]  pinned [32];
  logic [35:0] macro_tag [32][4];
  logic [1:0]  macro_code [32][4];
  logic        buffer_full;
  logic [4:0]  buffer_set;
  logic [1:0]  buffer_way;
  logic [35:0] buffer_tag;
  logic [1:0]  buffer_code;
  logic        slot_has_code [ENTRIES];
  logic [1:0]  slot_code [ENTRIES];
  logic [1:0]  s2_code;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      state[e] = zc_fill_tb.dut.u_fill.state[e];
      tile[e] = zc_fill_tb.dut.u_fill.tile[e];
      way[e] = zc_fill_tb.dut.u_fill.way[e];
      active[e] = zc_fill_tb.dut.u_fill.active[e];
      wait_slot[e] = zc_fill_tb.dut.u_fill.wait_slot[e];
      wait_entry[e] = int'(zc_fill_tb.dut.u_fill.wait_entry[e]);
      wait_valid[e] = zc_fill_tb.dut.u_fill.wait_valid[e];
      waits_fetch[e] = zc_fill_tb.dut.u_fill.waits_fetch[e];
      wanted[e] = zc_fill_tb.dut.u_fill.wanted[e];
      requested[e] = zc_fill_tb.dut.u_fill.requested[e];
      written[e] = zc_fill_tb.dut.u_fill.written[e];
      fetched[e] = zc_fill_tb.dut.u_fill.fetched[e];
      merged[e] = zc_fill_tb.dut.u_fill.merged[e];
      slot_busy[e] = zc_fill_tb.dut.u_fill.slot_busy[e];
      slot_open[e] = zc_fill_tb.dut.u_fill.slot_open[e];
      slot_closed[e] = zc_fill_tb.dut.u_fill.slot_closed[e];
      slot_tile[e] = zc_fill_tb.dut.u_fill.slot_tile[e];
      slot_way[e] = zc_fill_tb.dut.u_fill.slot_way[e];
      hand_over[e] = zc_fill_tb.dut.u_fill.hand_over[e];
      s0_match[e] = zc_fill_tb.dut.u_fill.s0_match[e];
    end
    for (int p = 0; p < PAIRS; p++) begin
      merge_valid[p] = zc_fill_tb.dut.u_fill.merge_valid_q[p];
      merge_entry[p] = int'(zc_fill_tb.dut.u_fill.merge_entry_q[p]);
      merge_sector[p] = zc_fill_tb.dut.u_fill.merge_sector[p];
      merge_want[p] = zc_fill_tb.dut.u_fill.merge_want[p];
      // the pair grants a waiting merge at the next edge when it is open to it
      merge_win[p] = zc_fill_tb.dut.u_fill.merge_want[p] && zc_fill_tb.dut.u_fill.merge_open[p];
      merge_grant[p] = zc_fill_tb.dut.u_fill.merge_grant[p];
      merge_pick[p] = zc_fill_tb.dut.u_fill.merge_pick[p];
      merge_pick_entry[p] = int'(zc_fill_tb.dut.u_fill.merge_pick_entry[p]);
      merge_pick_half[p] = zc_fill_tb.dut.u_fill.merge_pick_half[p];
      merge_return_write[p] = zc_fill_tb.dut.u_fill.merge_return_write[p];
    end
    pair_read[0] = zc_fill_tb.dut.g_pair[0].u_pair.next_read;
    pair_read[1] = zc_fill_tb.dut.g_pair[1].u_pair.next_read;
    pair_read[2] = zc_fill_tb.dut.g_pair[2].u_pair.next_read;
    pair_read[3] = zc_fill_tb.dut.g_pair[3].u_pair.next_read;
    pair_write[0] = zc_fill_tb.dut.g_pair[0].u_pair.next_write;
    pair_write[1] = zc_fill_tb.dut.g_pair[1].u_pair.next_write;
    pair_write[2] = zc_fill_tb.dut.g_pair[2].u_pair.next_write;
    pair_write[3] = zc_fill_tb.dut.g_pair[3].u_pair.next_write;
    pair_writeback[0] = zc_fill_tb.dut.g_pair[0].u_pair.wb_wins;
    pair_writeback[1] = zc_fill_tb.dut.g_pair[1].u_pair.wb_wins;
    pair_writeback[2] = zc_fill_tb.dut.g_pair[2].u_pair.wb_wins;
    pair_writeback[3] = zc_fill_tb.dut.g_pair[3].u_pair.wb_wins;

    return_valid = zc_fill_tb.dut.u_fill.return_valid;
    return_id = int'(zc_fill_tb.dut.u_fill.return_id);
    return_sector = zc_fill_tb.dut.u_fill.return_sector;
    issue_load = zc_fill_tb.dut.u_fill.issue_load;
    issue_pick = zc_fill_tb.dut.u_fill.issue_pick;
    issue_pick_entry = int'(zc_fill_tb.dut.u_fill.issue_pick_entry);
    s2_issue = zc_fill_tb.dut.u_fill.s2_issue;
    s2_fetch_mask = zc_fill_tb.dut.u_fill.s2_fetch_mask;
    shadow_behind = zc_fill_tb.dut.u_fill.shadow_behind;
    shadow_ahead = int'(zc_fill_tb.dut.u_fill.shadow_ahead);
    shadow_ahead_slot = zc_fill_tb.dut.u_fill.shadow_ahead_slot;
    fill_reset_n = zc_fill_tb.dut.u_fill.rst_n;

    stall = zc_fill_tb.dut.u_request.stall;
    beat_reload = zc_fill_tb.dut.u_request.beat_reload;
    port_valid = zc_fill_tb.dut.u_request.port_valid;
    port_tile = zc_fill_tb.dut.u_request.port_tile;
    s1_valid = zc_fill_tb.dut.u_request.s1_valid;
    s1_kind = zc_fill_tb.dut.u_request.s1_kind;
    s1_tile = zc_fill_tb.dut.u_request.s1_tile;
    s1_entry = int'(zc_fill_tb.dut.u_request.s1_entry);
    s1_commit = zc_fill_tb.dut.u_request.s1_commit;
    s1_match_valid = zc_fill_tb.dut.u_request.match_valid;
    s1_parks = zc_fill_tb.dut.u_request.s1_write || (zc_fill_tb.dut.u_request.s1_read && zc_fill_tb.dut.u_request.s1_need_any);
    s1_match_slot = zc_fill_tb.dut.u_request.match_slot;
    s1_match_entry = int'(zc_fill_tb.dut.u_request.match_entry);
    s1_write_hit = zc_fill_tb.dut.u_request.write_hit;
    s1_tag_hit = zc_fill_tb.dut.u_request.tag_hit;
    s1_victim_hit = zc_fill_tb.dut.u_request.line_victim_hit;
    s1_cut_hit = zc_fill_tb.dut.u_request.line_cut_hit;
    s2_valid = zc_fill_tb.dut.u_request.s2_valid;
    s2_commit = zc_fill_tb.dut.u_request.s2_commit;
    s2_tile = zc_fill_tb.dut.u_request.s2_tile;
    s2_entry = int'(zc_fill_tb.dut.u_request.s2_entry);
    s2_alloc = zc_fill_tb.dut.u_request.s2_alloc;
    s2_alloc_wait = zc_fill_tb.dut.u_request.s2_alloc_wait;
    s2_park_read = zc_fill_tb.dut.u_request.s2_park_read;
    s2_park_write = zc_fill_tb.dut.u_request.s2_park_write;
    s2_claim = zc_fill_tb.dut.u_request.s2_claim;
    s2_claim_retag = zc_fill_tb.dut.u_request.s2_claim_retag;
    s2_claim_evict = zc_fill_tb.dut.u_request.s2_claim_evict;
    s2_complete = zc_fill_tb.dut.u_request.s2_complete;

    for (int set = 0; set < 32; set++) begin
      line_valid[set] = zc_fill_tb.dut.u_tags.line_valid[set];
      pinned[set] = zc_fill_tb.dut.u_tags.pinned[set];
      macro_tag[set][0] = zc_fill_tb.dut.u_tags.g_way[0].u_tag_ram.u_macro.memory[set][45:10];
      macro_tag[set][1] = zc_fill_tb.dut.u_tags.g_way[1].u_tag_ram.u_macro.memory[set][45:10];
      macro_tag[set][2] = zc_fill_tb.dut.u_tags.g_way[2].u_tag_ram.u_macro.memory[set][45:10];
      macro_tag[set][3] = zc_fill_tb.dut.u_tags.g_way[3].u_tag_ram.u_macro.memory[set][45:10];
      macro_code[set][0] = zc_fill_tb.dut.u_tags.g_way[0].u_tag_ram.u_macro.memory[set][9:8];
      macro_code[set][1] = zc_fill_tb.dut.u_tags.g_way[1].u_tag_ram.u_macro.memory[set][9:8];
      macro_code[set][2] = zc_fill_tb.dut.u_tags.g_way[2].u_tag_ram.u_macro.memory[set][9:8];
      macro_code[set][3] = zc_fill_tb.dut.u_tags.g_way[3].u_tag_ram.u_macro.memory[set][9:8];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      slot_has_code[e] = zc_fill_tb.dut.u_fill.slot_has_code[e];
      slot_code[e] = zc_fill_tb.dut.u_fill.slot_code[e];
    end
    s2_code = zc_fill_tb.dut.u_request.s2_code;
    buffer_full = zc_fill_tb.dut.u_tags.buffer_full;
    buffer_set = zc_fill_tb.dut.u_tags.buffer_set;
    buffer_way = zc_fill_tb.dut.u_tags.buffer_way;
    buffer_tag = zc_fill_tb.dut.u_tags.buffer_word[45:10];
    buffer_code = zc_fill_tb.dut.u_tags.buffer_word[9:8];
  end

  function automatic logic [1:0] code_of(int set, int way_index);
    if (buffer_full && buffer_set == set && buffer_way == way_index)
      return buffer_code;
    return macro_code[set][way_index];
  endfunction

  // code that a retire slot's completion installs
  function automatic logic [1:0] slot_install_code(int s);
    return slot_has_code[s] ? slot_code[s] : code_of(slot_tile[s][4:0], slot_way[s]);
  endfunction

  function automatic logic [35:0] tag_of(int set, int way_index);
    if (buffer_full && buffer_set == set && buffer_way == way_index)
      return buffer_tag;
    return macro_tag[set][way_index];
  endfunction

  function automatic bit owns_line(int e);
    return state[e] == ENTRY_EVICT || state[e] == ENTRY_HANDOVER || state[e] == ENTRY_OWN_WAIT ||
           state[e] == ENTRY_OWN;
  endfunction

  function automatic bit is_request(logic [2:0] kind);
    return kind == OP_READ || kind == OP_WRITE;
  endfunction

  // kind of the op in S2, followed from S1 because S2 keeps only its decisions
  int s2_kind = NONE;

  always @(posedge zc_fill_tb.clk)
    if (!fill_reset_n)
      s2_kind <= NONE;
    else if (!stall && !beat_reload)
      s2_kind <= s1_valid ? int'(s1_kind) : NONE;

  // allocations of each entry and of the merge in each pair register, so that a merge can be told from
  // a merge of the tile that the entry held before
  int  generation [ENTRIES] = '{default: 0};
  int  merge_generation [PAIRS] = '{default: 0};
  logic [40:0] merge_tile [PAIRS];
  bit  waited [ENTRIES] = '{default: 0};
  bit  claim_failed [ENTRIES] = '{default: 0};
  longint transfer_edge [16] = '{default: -10};
  bit  fill_was_busy = 0;
  bit  rst_was_high = 1;
  bit  ring_rst_was_high = 1;

  always @(posedge zc_fill_tb.clk) begin
    for (int p = 0; p < PAIRS; p++)
      if ((!merge_valid[p] || merge_grant[p]) && merge_pick[p]) begin
        merge_generation[p] <= generation[merge_pick_entry[p]];
        merge_tile[p] <= tile[merge_pick_entry[p]];
      end
  end

  function automatic bit fill_busy();
    for (int e = 0; e < ENTRIES; e++)
      if (state[e] != ENTRY_FREE || slot_busy[e])
        return 1;
    return 0;
  endfunction

  // ready to hand over but for a request that names the entry, worked out apart from the RTL's own term
  function automatic bit ready_but_reference(int e);
    bit [7:0] landing = 0;
    bit waiting = 0;
    for (int p = 0; p < PAIRS; p++)
      if (merge_valid[p] && merge_entry[p] == e) begin
        if (merge_win[p] || merge_grant[p])
          landing[merge_sector[p]] = 1;
        else
          waiting = 1;
      end
    return state[e] == ENTRY_OWN && wanted[e] == 0 && requested[e] == 0 && !slot_busy[e] && !waiting &&
           (((written[e] | fetched[e]) & ~merged[e]) & ~landing) == 0;
  endfunction

  // a request names the entry when it will park on it or go behind it, which a read naming no live
  // sector never does
  function automatic bit named_in_s1(int e);
    return s1_valid && s1_parks && s1_match_valid && !s1_match_slot && s1_match_entry == e;
  endfunction

  function automatic bit named_in_s2(int e);
    return (s2_valid && (s2_park_read || s2_park_write) && s2_entry == e) ||
           (s2_valid && s2_alloc && shadow_behind && !shadow_ahead_slot && shadow_ahead == e);
  endfunction

  // everything but its last merges, which wait at their pairs
  function automatic bit waits_for_last_merge(int e);
    bit [7:0] held = 0;
    bit waiting = 0;
    for (int p = 0; p < PAIRS; p++)
      if (merge_valid[p] && merge_entry[p] == e) begin
        held[merge_sector[p]] = 1;
        if (!merge_win[p] && !merge_grant[p])
          waiting = 1;
      end
    return state[e] == ENTRY_OWN && wanted[e] == 0 && requested[e] == 0 && !slot_busy[e] && waiting &&
           (((written[e] | fetched[e]) & ~merged[e]) & ~held) == 0;
  endfunction

  function automatic bit request_of_tile_in(int stage, logic [40:0] of_tile);
    case (stage)
      0: return port_valid && port_tile == of_tile;
      1: return s1_valid && is_request(s1_kind) && s1_tile == of_tile;
      default: return s2_valid && is_request(3'(s2_kind)) && s2_tile == of_tile;
    endcase
  endfunction

  always @(negedge zc_fill_tb.clk)
    sample(zc_fill_tb.cycle);

  task automatic sample(longint now);
    bit busy = fill_busy();
    bit allocates = s2_commit && s2_alloc && s2_entry < ENTRIES;

    if (allocates) begin
      waited[s2_entry] = 0;
      claim_failed[s2_entry] = 0;
    end

    // resets
    if (!zc_fill_tb.rst_n && rst_was_high && fill_was_busy)
      count(RESET_MID_FILL);
    if (!zc_fill_tb.ring_rst_n && ring_rst_was_high && busy)
      count(RING_RESET_MID_FILL);
    rst_was_high = zc_fill_tb.rst_n;
    ring_rst_was_high = zc_fill_tb.ring_rst_n;
    fill_was_busy = busy && fill_reset_n;

    if (zc_fill_tb.checks_armed && fill_reset_n && zc_fill_tb.rst_n) begin

      // one open holder per tile, and a busy slot shares its tile only with entries behind it
      for (int e = 0; e < ENTRIES; e++) begin
        int holders = 0;
        if (active[e]) begin
          for (int other = 0; other < ENTRIES; other++) begin
            holders += active[other] && tile[other] == tile[e];
            holders += slot_open[other] && slot_tile[other] == tile[e];
          end
          if (holders > 1)
            fail($sformatf("tile %h has %0d open holders among entries and slots", tile[e], holders));
        end
        if (slot_open[e] && !slot_busy[e])
          fail($sformatf("retire slot %0d is open while idle", e));
        if (slot_busy[e])
          for (int other = 0; other < ENTRIES; other++)
            if (active[other] && tile[other] == slot_tile[e] && (slot_open[e] || !slot_closed[e]))
              fail($sformatf("tile %h of retire slot %0d is open in entry %0d while the slot is %0s", slot_tile[e],
                             e, other, slot_open[e] ? "open" : "not closed"));
      end

      // the line buffer's data select takes a parked write for its whole entry, so no return may meet
      // a write parking in the same entry
      if (return_valid && zc_fill_tb.dut.u_fill.s2_valid && zc_fill_tb.dut.u_fill.s2_park_write &&
          int'(zc_fill_tb.dut.u_fill.s2_entry) == return_id)
        fail($sformatf("return of entry %0d sector %0d meets a write parking in the same entry", return_id,
                       return_sector));

      // a closed slot has exactly one entry behind it, or one that S2 places there in this cycle
      for (int e = 0; e < ENTRIES; e++)
        if (slot_busy[e] && slot_closed[e]) begin
          int followers = 0;
          for (int other = 0; other < ENTRIES; other++)
            followers += state[other] == ENTRY_BEHIND && wait_slot[other] && wait_entry[other] == e;
          followers += s2_valid && s2_alloc && shadow_behind && shadow_ahead_slot && shadow_ahead == e;
          if (followers != 1)
            fail($sformatf("retire slot %0d of tile %h is closed with %0d entries behind it", e, slot_tile[e],
                           followers));
        end

      // an entry behind a retire slot takes over the line that it was to inherit, on which the sectors it
      // counts as taken from the memory rest
      if (s2_commit && s2_complete)
        for (int e = 0; e < ENTRIES; e++)
          if (state[e] == ENTRY_BEHIND && wait_slot[e] && wait_entry[e] == s2_entry &&
              zc_fill_tb.dut.u_fill.inherit[e] != zc_fill_tb.dut.u_fill.slot_installed[s2_entry])
            fail($sformatf("entry %0d behind retire slot %0d of tile %h takes over sectors %h, expected to inherit %h",
                           e, s2_entry, slot_tile[s2_entry], zc_fill_tb.dut.u_fill.slot_installed[s2_entry],
                           zc_fill_tb.dut.u_fill.inherit[e]));

      // one owner per line among entries and slots
      for (int first = 0; first < 2 * ENTRIES; first++)
        for (int second = first + 1; second < 2 * ENTRIES; second++) begin
          bit first_owns = first < ENTRIES ? owns_line(first) : slot_busy[first - ENTRIES];
          bit second_owns = second < ENTRIES ? owns_line(second) : slot_busy[second - ENTRIES];
          logic [4:0] first_set = first < ENTRIES ? tile[first][4:0] : slot_tile[first - ENTRIES][4:0];
          logic [4:0] second_set = second < ENTRIES ? tile[second][4:0] : slot_tile[second - ENTRIES][4:0];
          logic [1:0] first_way = first < ENTRIES ? way[first] : slot_way[first - ENTRIES];
          logic [1:0] second_way = second < ENTRIES ? way[second] : slot_way[second - ENTRIES];
          if (first_owns && second_owns && first_set == second_set && first_way == second_way)
            fail($sformatf("%0s %0d and %0s %0d both own way %0d of set %0d", first < ENTRIES ? "entry" : "slot",
                           first % ENTRIES, second < ENTRIES ? "entry" : "slot", second % ENTRIES, first_way,
                           first_set));
        end

      // one line per tile
      for (int set = 0; set < 32; set++)
        for (int first = 0; first < 4; first++)
          for (int second = first + 1; second < 4; second++)
            if (line_valid[set][first] && line_valid[set][second] && tag_of(set, first) == tag_of(set, second))
              fail($sformatf("ways %0d and %0d of set %0d are both valid with tag %h", first, second, set,
                             tag_of(set, first)));

      // hand-over only with every merge landed and nothing in S1 or S2 naming the entry
      for (int e = 0; e < ENTRIES; e++) begin
        if (hand_over[e]) begin
          for (int p = 0; p < PAIRS; p++)
            if (merge_valid[p] && merge_entry[p] == e && !merge_win[p] && !merge_grant[p])
              fail($sformatf("entry %0d hands over tile %h while its merge of sector %0d waits at pair %0d", e,
                             tile[e], merge_sector[p], p));
          if (!ready_but_reference(e))
            fail($sformatf("entry %0d hands over tile %h with sectors %h unmerged, wanted %h, requested %h", e,
                           tile[e], (written[e] | fetched[e]) & ~merged[e], wanted[e], requested[e]));
          if (return_valid && return_id == e)
            fail($sformatf("entry %0d hands over tile %h while the return register holds its sector %0d", e, tile[e],
                           return_sector));
          if (zc_fill_tb.dut.u_fill.mem_rd_req_valid && int'(zc_fill_tb.dut.u_fill.mem_rd_req_id) == e)
            fail($sformatf("entry %0d hands over tile %h while its fill request waits in the request register", e,
                           tile[e]));
          if (named_in_s1(e) || named_in_s2(e))
            fail($sformatf("entry %0d hands over tile %h while a request in %0s names it", e, tile[e],
                           named_in_s1(e) ? "S1" : "S2"));
        end
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (merge_win[p] && state[merge_entry[p]] == ENTRY_FREE)
          fail($sformatf("a merge of free entry %0d wins pair %0d", merge_entry[p], p));
        if (merge_grant[p] && merge_tile[p] != tile[merge_entry[p]])
          fail($sformatf("the merge of tile %h in pair %0d is written with the row of tile %h", merge_tile[p], p,
                         tile[merge_entry[p]]));
      end

      // a fill request goes only to an entry whose line buffer holds no unmerged sector of an earlier tile,
      // and never names a sector that the buffer holds
      if (issue_load && (issue_pick || s2_issue)) begin
        int e = issue_pick ? issue_pick_entry : s2_entry;
        int current = issue_pick ? generation[e] : generation[e] + 1;
        if (issue_pick && (wanted[e] & (written[e] | fetched[e])) != 0)
          fail($sformatf("fill request of entry %0d names sectors %h that its line buffer holds", e,
                         wanted[e] & (written[e] | fetched[e])));
        for (int p = 0; p < PAIRS; p++)
          if (merge_valid[p] && merge_entry[p] == e && !merge_grant[p] && merge_generation[p] != current)
            fail($sformatf("fill request of entry %0d while pair %0d still holds a merge of its tile %h", e, p,
                           merge_tile[p]));
      end
      if (return_valid && return_id < ENTRIES && !written[return_id][return_sector])
        for (int p = 0; p < PAIRS; p++)
          if (merge_valid[p] && merge_entry[p] == return_id && !merge_grant[p] &&
              merge_generation[p] != generation[return_id])
            fail($sformatf("return into entry %0d while pair %0d still holds a merge of its tile %h", return_id, p,
                           merge_tile[p]));

      // windows
      for (int e = 0; e < ENTRIES; e++) begin
        bit ready = ready_but_reference(e);
        if (ready && !ready_edge.exists(tile[e]))
          ready_edge[tile[e]] = now + 1;
        if (hand_over[e]) begin
          count(HAND_OVER);
          hand_edge[tile[e]] = now + 1;
          if (!stall && port_valid && s0_match[e])
            count(S0_MATCH_MOVED);
          if (waited[e])
            count(REFETCH_HANDS_OVER);
        end
        if (ready && !hand_over[e] && named_in_s1(e) && is_request(s1_kind))
          count(S1_HOLDS_HAND_OVER);
        if (ready && !hand_over[e] && named_in_s2(e))
          count(S2_HOLDS_HAND_OVER);
        if (state[e] == ENTRY_BEHIND && !wait_slot[e] && hand_over[wait_entry[e]])
          count(BEHIND_FOLLOWS_TILE);
        if (state[e] == ENTRY_BEHIND && wait_slot[e] && slot_busy[wait_entry[e]])
          for (int other = 0; other < ENTRIES; other++)
            if (state[other] == ENTRY_BEHIND && !wait_slot[other] && wait_entry[other] == e)
              count(CHAIN_BEHIND_SLOT);
        if (waits_fetch[e]) begin
          count(REFETCH_WAITS);
          waited[e] = 1;
        end
        if (waits_for_last_merge(e))
          for (int p = 0; p < PAIRS; p++)
            if (merge_valid[p] && merge_entry[p] == e && merge_want[p] && !merge_win[p]) begin
              if (pair_read[p])
                count(LAST_MERGE_REFUSED_READ);
              else if (pair_writeback[p])
                count(LAST_MERGE_REFUSED_WRITEBACK);
              else if (pair_write[p])
                count(LAST_MERGE_REFUSED_WRITE);
            end
      end

      for (int s = 0; s < ENTRIES; s++) begin
        if (!slot_busy[s])
          continue;
        if ((s1_valid && s1_kind == OP_REPLAY && s1_entry == s && (request_of_tile_in(0, slot_tile[s]) ||
             request_of_tile_in(2, slot_tile[s]))) ||
            (s2_valid && s2_kind == OP_REPLAY && s2_entry == s && (request_of_tile_in(0, slot_tile[s]) ||
             request_of_tile_in(1, slot_tile[s]))))
          count(REPLAY_MEETS_REQUEST);
        if (s1_valid && s1_kind == OP_COMPLETE && s1_entry == s &&
            (request_of_tile_in(0, slot_tile[s]) || request_of_tile_in(2, slot_tile[s])))
          count(COMPLETION_S1_MEETS_REQUEST);
        if (s2_valid && s2_kind == OP_COMPLETE && s2_complete && s2_entry == s &&
            (request_of_tile_in(0, slot_tile[s]) || request_of_tile_in(1, slot_tile[s])))
          count(COMPLETION_S2_MEETS_REQUEST);
      end

      if (s2_commit && s2_park_write && s2_alloc && shadow_behind && shadow_ahead_slot && shadow_ahead < ENTRIES &&
          s2_code < slot_install_code(shadow_ahead))
        count(RECOMPRESS_BEHIND_SLOT);
      if (s1_commit && s1_write_hit && s1_victim_hit && !s1_cut_hit)
        count(VICTIM_WRITE_BEFORE_CUT);
      if (s1_commit && s1_valid && s1_kind == OP_WRITE && s1_tag_hit && s1_cut_hit)
        count(VICTIM_WRITE_AFTER_CUT);
      if (s2_commit && s2_claim && !s2_claim_retag && !s2_claim_evict && s2_entry < ENTRIES) begin
        if (pinned[s2_tile[4:0]] != 4'hf)
          fail($sformatf("claim of tile %h fails while set %0d has unpinned ways %b", s2_tile, s2_tile[4:0],
                         ~pinned[s2_tile[4:0]]));
        for (int s = 0; s < ENTRIES; s++)
          if (slot_busy[s] && slot_tile[s][4:0] == s2_tile[4:0]) begin
            count(CLAIM_FAILS_ON_SLOT);
            break;
          end
        claim_failed[s2_entry] = 1;
      end
      if (s2_commit && s2_claim && (s2_claim_retag || s2_claim_evict) && s2_entry < ENTRIES &&
          claim_failed[s2_entry])
        count(CLAIM_RETRIED);

      for (int p = 0; p < PAIRS; p++) begin
        int e = merge_pick_entry[p];
        logic [2:0] sector = {merge_pick_half[p], 2'(p) - tile[e][1:0]};
        if ((!merge_valid[p] || merge_grant[p]) && merge_pick[p] && return_valid && return_id == e &&
            return_sector == sector && !written[e][sector] && !fetched[e][sector])
          count(MERGE_FROM_RETURN);
        if (merge_valid[p] && merge_return_write[p])
          count(RETURN_HOLDS_MERGE);
        if (merge_grant[p] && return_valid && return_id == merge_entry[p] && return_sector == merge_sector[p] &&
            !written[merge_entry[p]][merge_sector[p]])
          count(RETURN_AT_MERGE_GRANT);
        if (merge_grant[p] && merge_entry[p] < ENTRIES && state[merge_entry[p]] != ENTRY_FREE &&
            !written[merge_entry[p]][merge_sector[p]] && !fetched[merge_entry[p]][merge_sector[p]])
          count(DROPPED_MERGE_LANDS);
      end

      if (s2_commit && s2_alloc && s2_park_read && !shadow_behind && s2_fetch_mask != 0) begin
        if (s2_issue)
          count(S2_ISSUE);
        else if (s2_alloc_wait)
          count(S2_FETCH_WAITS_WRITEBACK);
        else if (issue_pick)
          count(S2_FETCH_BEHIND_WANTED);
        else if (!issue_load)
          count(S2_FETCH_PORT_BUSY);
      end

      if (zc_fill_tb.mem_rd_valid && zc_fill_tb.mem_rd_id < 16 && transfer_edge[zc_fill_tb.mem_rd_id] == now)
        count(FAST_RETURN);
      if (zc_fill_tb.mem_rd_req_valid && zc_fill_tb.mem_rd_req_ready)
        transfer_edge[zc_fill_tb.mem_rd_req_id] = now + 1;
    end

    if (allocates)
      generation[s2_entry]++;

    if (zc_fill_tb.trace_from >= 0 && now >= zc_fill_tb.trace_from && now <= zc_fill_tb.trace_to)
      show(now);
  endtask

  // cycle trace for +trace_from and +trace_to
  string state_names [8] = '{"FREE", "NEED_LINE", "EVICT", "HANDOVER", "OWN_WAIT", "OWN", "BEHIND", "?"};
  string kind_names [8] = '{"read", "write", "replay", "complete", "handover", "claim", "?", "-"};

  task automatic show(longint now);
    string line = "";
    for (int e = 0; e < ENTRIES; e++) begin
      line = {line, $sformatf(" e%0d=%s", e, state_names[state[e]])};
      if (state[e] != ENTRY_FREE)
        line = {line, $sformatf(":%h", tile[e][15:0])};
      if (wanted[e] != 0)
        line = {line, $sformatf("/w%h", wanted[e])};
      if (requested[e] != 0)
        line = {line, $sformatf("/q%h", requested[e])};
      if (((written[e] | fetched[e]) & ~merged[e]) != 0)
        line = {line, $sformatf("/m%h", (written[e] | fetched[e]) & ~merged[e])};
      if (hand_over[e])
        line = {line, "/hand"};
      if (slot_busy[e])
        line = {line, $sformatf("[slot %h%0s%0s]", slot_tile[e][15:0], slot_open[e] ? " open" : "",
                                slot_closed[e] ? " closed" : "")};
    end
    line = {line, $sformatf(" | S0 %0s S1 %0s S2 %0s", port_valid ? $sformatf("%h", port_tile[15:0]) : "-",
                            s1_valid ? kind_names[s1_kind] : "-", s2_valid ? kind_names[s2_kind] : "-")};
    for (int p = 0; p < PAIRS; p++)
      if (merge_valid[p])
        line = {line, $sformatf(" m%0d=%0d.%0d%0s%0s", p, merge_entry[p], merge_sector[p], merge_win[p] ? "w" : "",
                                merge_grant[p] ? "g" : "")};
    if (return_valid)
      line = {line, $sformatf(" ret=%0d.%0d", return_id, return_sector)};
    if (stall)
      line = {line, " stall"};
    $display("%0d fill:%0s", now, line);
  endtask

endmodule

bind zc_fill zc_fill_checks #(.ENTRIES(FILL_ENTRIES)) u_fill_checks ();
