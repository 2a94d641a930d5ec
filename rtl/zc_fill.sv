module zc_fill
  import zc_pkg::*;
#(
  parameter int FILL_ENTRIES = 8,
  parameter int WAITER_SLOTS = 2 * FILL_ENTRIES,
  localparam int WAITER_W = index_width(WAITER_SLOTS),
  localparam int ENTRY_W = index_width(FILL_ENTRIES)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            stall,

  // tile match
  input  logic [TILE_W-1:0]               port_tile,
  input  logic                            port_parks,
  input  logic [TILE_W-1:0]               s1_tile,
  input  logic [ENTRY_W-1:0]                 s1_entry,
  input  logic                            s1_valid,
  input  logic                            s1_slot,
  input  logic                            s1_commit,
  input  logic                            s1_alloc,
  input  logic                            s1_free,
  input  logic                            s1_alloc_behind,
  output logic                            s1_match_valid,
  output logic [ENTRY_W-1:0]                 s1_match_entry,
  output logic                            s1_match_slot,
  output logic                            s1_match_busy,
  output logic [7:0]                      s1_tile_need,
  output logic                            free_valid,
  output logic [ENTRY_W-1:0]                 free_entry,
  output logic [ENTRY_W:0]                   free_entries,
  output logic [WAITER_W:0]               free_waiters,

  // lines under eviction in the S1 set
  output logic [WAYS-1:0]                 s1_line_victim,
  output logic [WAYS-1:0]                 s1_line_cut,
  output logic [WAYS-1:0][ENTRY_W-1:0]       s1_line_evictor,

  // entry of the internal op in S1
  output logic [WAY_W-1:0]                s1_entry_way,
  output logic                            s1_entry_complete_ok,
  output logic                            s1_entry_handoff,
  output logic [7:0]                      s1_entry_keep,
  output logic [7:0]                      s1_entry_dirty_keep,
  output logic [7:0]                      s1_entry_written,
  output logic [7:0]                      s1_entry_fetched,
  output logic                            s1_entry_has_code,
  output logic [1:0]                      s1_entry_code,

  // S2 decision
  input  logic                            s2_valid,
  input  logic                            s2_commit,
  input  logic [SET_W-1:0]                s2_set,
  input  logic [7:0]                      s2_mask,
  input  logic [1:0]                      s2_code,
  input  logic [WAY_W-1:0]                s2_way,
  input  logic [ENTRY_W-1:0]                 s2_entry,
  input  logic                            s2_alloc,
  input  logic                            s2_alloc_present,
  input  logic                            s2_alloc_wait,
  input  logic [ENTRY_W-1:0]                 s2_wait_entry,
  input  logic [7:0]                      s2_line_valid,
  input  logic                            s2_park_read,
  input  logic                            s2_park_write,
  input  logic [7:0]                      s2_need,
  input  logic [7:0]                      s2_write_mask,
  input  logic                            s2_claim,
  input  logic                            s2_claim_retag,
  input  logic                            s2_claim_evict,
  input  logic                            s2_handover,
  input  logic                            s2_complete,
  input  logic                            s2_abort,
  input  logic [PAIRS*SECTOR_W-1:0]       s2_wdata,

  // line handed to its entry once the retagging op has passed E4
  input  logic                            line_ready,
  input  logic [ENTRY_W-1:0]                 line_ready_entry,
  input  logic                            line_ready_slot,

  // writeback events
  input  logic                            wb_cut,
  input  logic [ENTRY_W-1:0]                 wb_cut_entry,
  input  logic                            wb_accept,
  input  logic [ENTRY_W-1:0]                 wb_accept_entry,

  // internal ops
  output logic                            op_valid,
  output op_kind_t                        op_kind,
  output logic [ENTRY_W-1:0]                 op_entry,
  output logic [TILE_W-1:0]               op_tile,
  output logic [7:0]                      op_mask,
  output logic [1:0]                      op_code,
  input  logic                            op_take,
  output logic                            hold_port,
  output logic                            race_wait,

  // merges into the pairs
  output logic [PAIRS-1:0]                merge_want,
  output logic [PAIRS-1:0][ROW_W-1:0]     merge_row,
  output logic [PAIRS-1:0][SECTOR_W-1:0]  merge_data,
  output logic [PAIRS-1:0]                merge_forward,
  input  logic [PAIRS-1:0]                merge_open,
  input  logic [PAIRS-1:0]                merge_grant,

  // north port
  output logic                            mem_rd_req_valid,
  input  logic                            mem_rd_req_ready,
  output logic [TILE_W-1:0]               mem_rd_req_tile,
  output logic [7:0]                      mem_rd_req_mask,
  output logic [ID_W-1:0]                 mem_rd_req_id,
  input  logic                            mem_rd_valid,
  input  logic [ID_W-1:0]                 mem_rd_id,
  input  logic [2:0]                      mem_rd_sector,
  input  logic [SECTOR_W-1:0]             mem_rd_data,
  output logic                            return_valid
);

  // entry registers
  entry_state_t              state [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0]   active;
  logic [FILL_ENTRIES-1:0]   closed;
  logic [FILL_ENTRIES-1:0]   behind;
  logic [FILL_ENTRIES-1:0]   wait_slot;
  logic [TILE_W-1:0]         tile [FILL_ENTRIES];
  logic [WAY_W-1:0]          way [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0]   wait_valid;
  logic [ENTRY_W-1:0]           wait_entry [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0]   cut;
  logic [FILL_ENTRIES-1:0]   inflight;
  logic [FILL_ENTRIES-1:0]   backoff;
  logic [FILL_ENTRIES-1:0]   has_code;
  logic [1:0]                code [FILL_ENTRIES];
  logic [7:0]                wanted [FILL_ENTRIES];
  logic [7:0]                requested [FILL_ENTRIES];
  logic [7:0]                fetched [FILL_ENTRIES];
  logic [7:0]                written [FILL_ENTRIES];
  logic [7:0]                keep [FILL_ENTRIES];
  logic [7:0]                dirty_keep [FILL_ENTRIES];
  logic [7:0]                merged [FILL_ENTRIES];
  logic [7:0]                line_valid [FILL_ENTRIES];
  // line that an entry behind another inherits: the valid bits that the tile ahead installs
  logic [7:0]                inherit [FILL_ENTRIES];
  logic [7:0]                will_install [FILL_ENTRIES];
  logic [7:0]                ahead_line;

  // valid bits that a tile installs at its completion
  logic [7:0]                installed [FILL_ENTRIES];

  // retire slots, one per entry, which finish a tile after its line buffer is merged
  logic [FILL_ENTRIES-1:0]   slot_busy;
  logic [FILL_ENTRIES-1:0]   slot_open;
  logic [FILL_ENTRIES-1:0]   slot_closed;
  logic [FILL_ENTRIES-1:0]   slot_inflight;
  logic [FILL_ENTRIES-1:0]   slot_retry_hold;
  logic [TILE_W-1:0]         slot_tile [FILL_ENTRIES];
  logic [WAY_W-1:0]          slot_way [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0]   slot_has_code;
  logic [1:0]                slot_code [FILL_ENTRIES];
  logic [7:0]                slot_dirty_keep [FILL_ENTRIES];
  logic [7:0]                slot_written [FILL_ENTRIES];
  logic [7:0]                slot_installed [FILL_ENTRIES];

  // waiter slots, replayed oldest first
  logic [WAITER_SLOTS-1:0]   waiter_valid;
  logic [WAITER_SLOTS-1:0]   waiter_retired;
  logic [WAITER_SLOTS-1:0]   waiter_new;
  logic [WAITER_SLOTS-1:0]   waiter_older [WAITER_SLOTS];
  logic [ENTRY_W-1:0]           waiter_entry [WAITER_SLOTS];
  logic [7:0]                waiter_mask [WAITER_SLOTS];
  logic [1:0]                waiter_code [WAITER_SLOTS];

  // return registers at the pins
  logic [ID_W-1:0]           return_id;
  logic [2:0]                return_sector;
  logic [SECTOR_W-1:0]       return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= mem_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_id <= mem_rd_id;
    return_sector <= mem_rd_sector;
    return_data <= mem_rd_data;
  end

  // entry conditions
  logic [7:0]                merge_pending [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0]   has_waiters;
  logic [FILL_ENTRIES-1:0]   slot_waiters;
  logic [FILL_ENTRIES-1:0]   waits_fetch;
  logic [FILL_ENTRIES-1:0]   waits_claim;
  logic [FILL_ENTRIES-1:0]   fetch_ok;
  logic [FILL_ENTRIES-1:0]   s2_parks_on;

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      merge_pending[e] = (written[e] | fetched[e]) & ~merged[e];
      waits_fetch[e] = wait_valid[e] && state[wait_entry[e]] == ENTRY_EVICT;
      waits_claim[e] = wait_valid[e] && (state[wait_entry[e]] == ENTRY_EVICT || state[wait_entry[e]] == ENTRY_HANDOVER);
      fetch_ok[e] = state[e] != ENTRY_FREE && state[e] != ENTRY_BEHIND && !waits_fetch[e];
      s2_parks_on[e] = s2_valid && (s2_park_read || s2_park_write) && s2_entry == ENTRY_W'(e);
      has_waiters[e] = 1'b0;
      slot_waiters[e] = 1'b0;
      for (int w = 0; w < WAITER_SLOTS; w++) begin
        if (waiter_valid[w] && waiter_entry[w] == ENTRY_W'(e)) begin
          has_waiters[e] = has_waiters[e] || !waiter_retired[w];
          slot_waiters[e] = slot_waiters[e] || waiter_retired[w];
        end
      end
    end
  end

  assign race_wait = |waits_fetch;
  assign hold_port = |slot_retry_hold;

  // port tile match over entries and retire slots, registered into S1 (internal ops do not use it).
  // an entry that hands its tile to its slot at this edge passes the match on to the slot
  logic [FILL_ENTRIES-1:0] hand_over;
  logic [FILL_ENTRIES-1:0] s0_match;
  logic [FILL_ENTRIES-1:0] s0_slot_match;
  logic [FILL_ENTRIES-1:0] s1_match_q;
  logic [FILL_ENTRIES-1:0] s1_slot_match_q;
  logic                    s1_parks_q;

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      s0_match[e] = active[e] && tile[e] == port_tile;
      s0_slot_match[e] = slot_open[e] && slot_tile[e] == port_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_match_q <= '0;
      s1_slot_match_q <= '0;
      s1_parks_q <= 1'b0;
    end else if (!stall) begin
      s1_match_q <= s0_match & ~hand_over;
      s1_slot_match_q <= s0_slot_match | (s0_match & hand_over);
      s1_parks_q <= port_parks;
    end
  end

  // bypass of the entry that S2 allocates or the slot that it frees. a closed slot no
  // longer matches, so its completion leaves the match of its successor alone
  logic              shadow_alloc;
  logic              shadow_free;
  logic              shadow_behind;
  logic [TILE_W-1:0] shadow_tile;
  logic [ENTRY_W-1:0]   shadow_entry;
  logic [ENTRY_W-1:0]   shadow_ahead;
  logic              shadow_ahead_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_alloc <= 1'b0;
      shadow_free <= 1'b0;
      shadow_behind <= 1'b0;
    end else if (!stall) begin
      shadow_alloc <= s1_commit && s1_alloc;
      shadow_free <= s1_commit && s1_free && !slot_closed[s1_entry];
      shadow_behind <= s1_commit && s1_alloc_behind;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      shadow_tile <= s1_tile;
      shadow_entry <= s1_alloc ? free_entry : s1_entry;
      shadow_ahead <= s1_match_entry;
      shadow_ahead_slot <= s1_match_slot;
    end
  end

  logic shadow_alloc_hit;
  logic shadow_free_hit;
  logic registered_hit;
  logic registered_slot;
  logic [ENTRY_W-1:0] registered_entry;

  always_comb begin
    registered_hit = 1'b0;
    registered_slot = 1'b0;
    registered_entry = '0;
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (s1_match_q[e] || s1_slot_match_q[e]) begin
        registered_hit = 1'b1;
        registered_slot = s1_slot_match_q[e];
        registered_entry = ENTRY_W'(e);
      end
    end
  end

  assign shadow_alloc_hit = shadow_alloc && shadow_tile == s1_tile;
  assign shadow_free_hit = shadow_free && shadow_tile == s1_tile;
  assign s1_match_valid = shadow_alloc_hit || (registered_hit && !shadow_free_hit);
  assign s1_match_entry = shadow_alloc_hit ? shadow_entry : registered_entry;
  assign s1_match_slot = !shadow_alloc_hit && registered_slot;

  // free entries and waiter slots
  logic [FILL_ENTRIES-1:0] entry_free;

  always_comb begin
    free_valid = 1'b0;
    free_entry = '0;
    free_entries = '0;
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      entry_free[e] = state[e] == ENTRY_FREE && !active[e];
      if (entry_free[e]) begin
        free_valid = 1'b1;
        free_entry = ENTRY_W'(e);
      end
      if (entry_free[e] || hand_over[e]) begin
        free_entries = free_entries + 1'b1;
      end
    end
  end

  logic [WAITER_W-1:0] waiter_free;

  always_comb begin
    waiter_free = '0;
    free_waiters = '0;
    for (int w = WAITER_SLOTS - 1; w >= 0; w--) begin
      if (!waiter_valid[w]) begin
        waiter_free = WAITER_W'(w);
        free_waiters = free_waiters + 1'b1;
      end
    end
  end

  // lines under eviction in the S1 set
  always_comb begin
    s1_line_victim = '0;
    s1_line_cut = '0;
    s1_line_evictor = '0;
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if ((state[e] == ENTRY_EVICT || state[e] == ENTRY_HANDOVER) && tile[e][SET_W-1:0] == s1_tile[SET_W-1:0]) begin
        s1_line_victim[way[e]] = 1'b1;
        s1_line_cut[way[e]] = cut[e];
        s1_line_evictor[way[e]] = ENTRY_W'(e);
      end
    end
    if (s2_valid && s2_claim_evict && s2_set == s1_tile[SET_W-1:0]) begin
      s1_line_victim[s2_way] = 1'b1;
      s1_line_evictor[s2_way] = s2_entry;
    end
  end

  // entry or retire slot of the internal op in S1. replays and completions run from slots
  assign s1_entry_way = s1_slot ? slot_way[s1_entry] : way[s1_entry];
  assign s1_entry_complete_ok = slot_busy[s1_entry] && !slot_waiters[s1_entry];
  assign s1_entry_handoff = slot_closed[s1_entry];
  // the slot keeps the valid bits that its tile installs, which stand for both the fetched
  // and the kept sectors in the tag unit's update, because the pinned line has not changed
  assign s1_entry_keep = slot_installed[s1_entry];
  assign s1_entry_dirty_keep = slot_dirty_keep[s1_entry];
  assign s1_entry_written = slot_written[s1_entry];
  assign s1_entry_fetched = slot_installed[s1_entry];
  assign s1_entry_has_code = slot_has_code[s1_entry];
  assign s1_entry_code = slot_code[s1_entry];

  // retry pace for claims that found every way pinned
  logic [2:0] backoff_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backoff_tick <= '0;
    end else begin
      backoff_tick <= backoff_tick + 1'b1;
    end
  end

  // fill requests go straight into the port register, from the lowest entry with wanted
  // sectors, or else from a read that S2 allocates an entry for that may fetch at once
  logic              issue_pick;
  logic [ENTRY_W-1:0]   issue_pick_entry;
  logic              issue_load;
  logic [7:0]        s2_fetch_mask;
  logic              s2_fetch;
  logic              s2_issue;

  always_comb begin
    issue_pick = 1'b0;
    issue_pick_entry = '0;
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (fetch_ok[e] && wanted[e] != 8'd0) begin
        issue_pick = 1'b1;
        issue_pick_entry = ENTRY_W'(e);
      end
    end
  end

  // the port register loads only while empty, so mem_rd_req_ready feeds its valid flop alone
  assign issue_load = !mem_rd_req_valid;
  assign s2_fetch_mask = s2_need & ~(s2_alloc_present ? s2_line_valid : 8'd0);
  assign s2_fetch = s2_commit && s2_alloc && s2_park_read && !shadow_behind && !s2_alloc_wait && s2_fetch_mask != 8'd0;
  assign s2_issue = issue_load && !issue_pick && s2_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rd_req_valid <= 1'b0;
    end else if (issue_load) begin
      mem_rd_req_valid <= issue_pick || s2_fetch;
    end else if (mem_rd_req_ready) begin
      mem_rd_req_valid <= 1'b0;
    end
  end

  // the entry that S2 allocates took the S1 tile at the edge before, so its tile register
  // holds the request's tile
  logic [ENTRY_W-1:0] issue_entry;

  assign issue_entry = issue_pick ? issue_pick_entry : s2_entry;

  always_ff @(posedge clk) begin
    if (issue_load && (issue_pick || s2_fetch)) begin
      mem_rd_req_tile <= tile[issue_entry];
      mem_rd_req_mask <= issue_pick ? wanted[issue_pick_entry] : s2_fetch_mask;
      mem_rd_req_id <= ID_W'(issue_entry);
    end
  end

  // merge choice per pair
  logic [PAIRS-1:0]        merge_valid_q;
  logic [ENTRY_W-1:0]         merge_entry_q [PAIRS];
  logic [PAIRS-1:0]        merge_half_q;
  logic [PAIRS-1:0]        merge_pick;
  logic [ENTRY_W-1:0]         merge_pick_entry [PAIRS];
  logic [PAIRS-1:0]        merge_pick_half;
  logic [2:0]              merge_sector [PAIRS];
  logic [7:0]              merge_ready [FILL_ENTRIES];

  // the sector in the return register enters the line buffer at this edge, so it may be
  // chosen for its merge now
  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      merge_ready[e] = merge_pending[e];
      if (return_valid && return_id == ID_W'(e) && !written[e][return_sector]) begin
        merge_ready[e][return_sector] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      merge_pick[p] = 1'b0;
      merge_pick_entry[p] = '0;
      merge_pick_half[p] = 1'b0;
      for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
        for (int h = 1; h >= 0; h--) begin
          logic [2:0] sector;
          logic granted_now;
          sector = {1'(h), 2'(p) - tile[e][1:0]};
          granted_now = merge_grant[p] && merge_entry_q[p] == ENTRY_W'(e) && merge_half_q[p] == 1'(h);
          if (state[e] == ENTRY_OWN && merge_ready[e][sector] && !granted_now) begin
            merge_pick[p] = 1'b1;
            merge_pick_entry[p] = ENTRY_W'(e);
            merge_pick_half[p] = 1'(h);
          end
        end
      end
      merge_sector[p] = {merge_half_q[p], 2'(p) - tile[merge_entry_q[p]][1:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (!rst_n) begin
        merge_valid_q[p] <= 1'b0;
      end else if (!merge_valid_q[p] || merge_grant[p]) begin
        merge_valid_q[p] <= merge_pick[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (!merge_valid_q[p] || merge_grant[p]) begin
        merge_entry_q[p] <= merge_pick_entry[p];
        merge_half_q[p] <= merge_pick_half[p];
      end
    end
  end

  // the same choice by entry, pair and half, which keeps the hand-over's decode off the
  // choice registers that select the merge data
  logic [1:0] merge_chosen [FILL_ENTRIES][PAIRS];

  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (!rst_n) begin
          merge_chosen[e][p] <= '0;
        end else if (!merge_valid_q[p] || merge_grant[p]) begin
          for (int h = 0; h < 2; h++) begin
            merge_chosen[e][p][h] <= merge_pick[p] && merge_pick_entry[p] == ENTRY_W'(e) && merge_pick_half[p] == 1'(h);
          end
        end
      end
    end
  end

  // an entry hands its tile to its retire slot at the edge at which its last merge wins
  // its pair, once no request or op in S1 or S2 refers to it. the pair has then taken the
  // merge data into its own register, and the merge row holds until the entry is taken
  // again at S2. every pending sector must sit in its pair's choice register, granted or
  // winning now, and no chosen merge of the entry may wait, which also covers a chosen
  // merge of a sector that a lower code has dropped. with nothing requested no return holds
  // a merge of the entry back, so an open pair means that its merge wins
  logic [FILL_ENTRIES-1:0] merge_unplaced;
  logic [FILL_ENTRIES-1:0] merge_waiting;
  logic [FILL_ENTRIES-1:0] referenced;

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      merge_unplaced[e] = 1'b0;
      merge_waiting[e] = 1'b0;
      for (int p = 0; p < PAIRS; p++) begin
        logic going;
        going = merge_grant[p] || merge_open[p];
        merge_waiting[e] = merge_waiting[e] || (merge_chosen[e][p] != 2'd0 && !going);
        for (int h = 0; h < 2; h++) begin
          logic [2:0] sector;
          sector = {1'(h), 2'(p) - tile[e][1:0]};
          if (merge_pending[e][sector] && !(going && merge_chosen[e][p][h])) begin
            merge_unplaced[e] = 1'b1;
          end
        end
      end
      // a read naming no live sector leaves the entry alone, so a stream of them cannot hold
      // the hand-over back
      referenced[e] = (s1_valid && s1_parks_q && s1_match_q[e])
                   || s2_parks_on[e]
                   || (s2_valid && s2_alloc && shadow_behind && !shadow_ahead_slot && shadow_ahead == ENTRY_W'(e));
      hand_over[e] = state[e] == ENTRY_OWN && wanted[e] == 8'd0 && requested[e] == 8'd0
                  && !merge_unplaced[e] && !merge_waiting[e] && !slot_busy[e] && !referenced[e];
    end
  end

  // line buffers, one gated sector register per entry, pair and half. the data select needs
  // only the entry of a parked write: an entry fetches only for waiting reads, and a write
  // never parks in an entry on which reads wait, so no return meets a parked write of its entry
  logic [FILL_ENTRIES-1:0] park_to_entry;

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      park_to_entry[e] = s2_valid && s2_park_write && s2_entry == ENTRY_W'(e);
    end
  end

  logic [SECTOR_W-1:0] buffer_data [FILL_ENTRIES][PAIRS][2];

  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_entry
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic [2:0]          sector;
        logic                park_write;
        logic                return_write;
        logic                gated_clk;
        logic [SECTOR_W-1:0] data;

        assign sector = {1'(h), 2'(p) - tile[e][1:0]};
        // a held S2 writes the same data again, so the stall is left out of the enable
        assign park_write = s2_valid && s2_park_write && s2_entry == ENTRY_W'(e) && s2_write_mask[sector];
        assign return_write = return_valid && return_id == ID_W'(e) && return_sector == sector && !written[e][sector];

        zc_clock_gate u_gate (
          .clk(clk),
          .enable(park_write || return_write),
          .test_enable(scan_en),
          .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          data <= park_to_entry[e] ? s2_wdata[p*SECTOR_W +: SECTOR_W] : return_data;
        end

        assign buffer_data[e][p][h] = data;
      end
    end
  end

  // merge data and rows
  logic [PAIRS-1:0] merge_return_write;

  // the pair registers the merge data a cycle ahead of the macro write. a parked
  // write into the chosen sector at the winning edge is forwarded through the
  // pair's S3 register, and a return into it holds the merge back a cycle
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      merge_forward[p] = s2_valid && s2_park_write && s2_entry == merge_entry_q[p] && s2_write_mask[merge_sector[p]];
      merge_return_write[p] = return_valid && return_id == ID_W'(merge_entry_q[p]) && return_sector == merge_sector[p]
                           && !written[merge_entry_q[p]][merge_sector[p]];
      merge_want[p] = merge_valid_q[p] && !merge_return_write[p];
      merge_row[p] = {way[merge_entry_q[p]], tile[merge_entry_q[p]][SET_W-1:0], merge_half_q[p]};
      merge_data[p] = '0;
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        for (int h = 0; h < 2; h++) begin
          if (merge_entry_q[p] == ENTRY_W'(e) && merge_half_q[p] == 1'(h)) begin
            merge_data[p] = merge_data[p] | buffer_data[e][p][h];
          end
        end
      end
    end
  end

  // internal op choice
  logic [WAITER_W-1:0]     op_waiter;
  logic                    waiter_alloc;
  logic                    waiter_release;
  logic [WAITER_SLOTS-1:0] replay_ready;

  assign waiter_alloc = s2_commit && s2_park_read;
  assign waiter_release = op_take && op_kind == OP_REPLAY;

  logic [FILL_ENTRIES-1:0] taken_entry;
  logic [FILL_ENTRIES-1:0] taken_slot;

  // the op register reloads in the cycle its op is taken, so the taken op is left out
  always_comb begin
    for (int w = 0; w < WAITER_SLOTS; w++) begin
      replay_ready[w] = waiter_valid[w] && waiter_retired[w] && !waiter_new[w]
                     && !(waiter_release && op_waiter == WAITER_W'(w));
    end
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      taken_entry[e] = op_take && (op_kind == OP_CLAIM || op_kind == OP_HANDOVER) && op_entry == ENTRY_W'(e);
      taken_slot[e] = op_take && op_kind == OP_COMPLETE && op_entry == ENTRY_W'(e);
    end
  end

  logic                op_pick;
  op_kind_t            op_pick_kind;
  logic [ENTRY_W-1:0]     op_pick_entry;
  logic [7:0]          op_pick_mask;
  logic [1:0]          op_pick_code;
  logic [WAITER_W-1:0] op_pick_waiter;

  always_comb begin
    op_pick = 1'b0;
    op_pick_kind = OP_CLAIM;
    op_pick_entry = '0;
    op_pick_mask = '0;
    op_pick_code = '0;
    op_pick_waiter = '0;

    // later loops win: handover, replay, completion, claim
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == ENTRY_NEED_LINE && !inflight[e] && !taken_entry[e] && !backoff[e] && !wait_valid[e]) begin
        op_pick = 1'b1;
        op_pick_kind = OP_CLAIM;
        op_pick_entry = ENTRY_W'(e);
      end
    end
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (slot_busy[e] && !slot_waiters[e] && !slot_inflight[e] && !taken_slot[e]) begin
        op_pick = 1'b1;
        op_pick_kind = OP_COMPLETE;
        op_pick_entry = ENTRY_W'(e);
      end
    end
    for (int w = WAITER_SLOTS - 1; w >= 0; w--) begin
      if (replay_ready[w] && (replay_ready & waiter_older[w]) == '0) begin
        op_pick = 1'b1;
        op_pick_kind = OP_REPLAY;
        op_pick_entry = waiter_entry[w];
        op_pick_mask = waiter_mask[w];
        op_pick_code = waiter_code[w];
        op_pick_waiter = WAITER_W'(w);
      end
    end
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == ENTRY_HANDOVER && !inflight[e] && !taken_entry[e]) begin
        op_pick = 1'b1;
        op_pick_kind = OP_HANDOVER;
        op_pick_entry = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (!op_valid || op_take) begin
      op_valid <= op_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!op_valid || op_take) begin
      op_kind <= op_pick_kind;
      op_entry <= op_pick_entry;
      op_mask <= op_pick_mask;
      op_code <= op_pick_code;
      op_waiter <= op_pick_waiter;
    end
  end

  assign op_tile = (op_kind == OP_REPLAY || op_kind == OP_COMPLETE) ? slot_tile[op_entry] : tile[op_entry];

  // waiter slots
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAITER_SLOTS; w++) begin
      if (!rst_n) begin
        waiter_valid[w] <= 1'b0;
      end else if (waiter_alloc && waiter_free == WAITER_W'(w)) begin
        waiter_valid[w] <= 1'b1;
      end else if (waiter_release && op_waiter == WAITER_W'(w)) begin
        waiter_valid[w] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAITER_SLOTS; w++) begin
      waiter_new[w] <= waiter_alloc && waiter_free == WAITER_W'(w);
    end
  end

  // waiters follow their entry's tile into its retire slot
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAITER_SLOTS; w++) begin
      if (!rst_n) begin
        waiter_retired[w] <= 1'b0;
      end else if (waiter_alloc && waiter_free == WAITER_W'(w)) begin
        waiter_retired[w] <= 1'b0;
      end else if (waiter_valid[w] && hand_over[waiter_entry[w]]) begin
        waiter_retired[w] <= 1'b1;
      end
    end
  end

  // a new waiter is younger than every waiter still parked
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAITER_SLOTS; w++) begin
      for (int j = 0; j < WAITER_SLOTS; j++) begin
        if (waiter_alloc && waiter_free == WAITER_W'(w)) begin
          waiter_older[w][j] <= waiter_valid[j] && !(waiter_release && op_waiter == WAITER_W'(j));
        end else if (waiter_alloc && waiter_free == WAITER_W'(j)) begin
          waiter_older[w][j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAITER_SLOTS; w++) begin
      if (s2_commit && s2_park_read && waiter_free == WAITER_W'(w)) begin
        waiter_entry[w] <= s2_entry;
        waiter_mask[w] <= s2_mask;
        waiter_code[w] <= s2_code;
      end
    end
  end

  // reads waiting on an entry. a write behind them takes a new entry, so that they never
  // return it. replays run from retire slots, which take every request behind them, so
  // only the entry's own waiters count. a read parking in S2 is found by its tile, which
  // keeps the S2 entry index off the S1 path
  logic [FILL_ENTRIES-1:0] reads_waiting;
  logic [FILL_ENTRIES-1:0] reads_waiting_next;

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      reads_waiting_next[e] = 1'b0;
      for (int w = 0; w < WAITER_SLOTS; w++) begin
        if (waiter_alloc && waiter_free == WAITER_W'(w)) begin
          reads_waiting_next[e] = reads_waiting_next[e] || s2_entry == ENTRY_W'(e);
        end else if (waiter_valid[w] && !waiter_retired[w] && !hand_over[e]) begin
          reads_waiting_next[e] = reads_waiting_next[e] || waiter_entry[w] == ENTRY_W'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_waiting <= '0;
    end else begin
      reads_waiting <= reads_waiting_next;
    end
  end

  assign s1_match_busy = (s2_valid && s2_park_read && shadow_tile == s1_tile)
                      || (!shadow_alloc_hit && (s1_match_q & reads_waiting) != '0);

  // sectors that reads parked on the S1 tile, in any of its entries or in S2, still take from the memory.
  // a free entry wants nothing, so the tile compare needs no state
  logic [FILL_ENTRIES-1:0] s1_tile_q;

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        s1_tile_q[e] <= tile[e] == port_tile;
      end
    end
  end

  // an entry behind another takes from the memory only the wanted sectors that the line it inherits
  // lacks. a read parking in S2 adds what its entry will not hold otherwise
  logic [7:0] entry_need [FILL_ENTRIES];
  logic [7:0] entry_cover [FILL_ENTRIES];
  logic [7:0] s2_read_cover;

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (state[e] == ENTRY_BEHIND) begin
        entry_need[e] = wanted[e] & ~(inherit[e] & dirty_keep[e]);
        entry_cover[e] = written[e] | (inherit[e] & dirty_keep[e]);
      end else begin
        entry_need[e] = wanted[e] | requested[e];
        entry_cover[e] = written[e] | fetched[e] | (line_valid[e] & keep[e]);
      end
    end
  end

  always_comb begin
    if (s2_alloc && shadow_behind) begin
      s2_read_cover = ahead_line;
    end else if (s2_alloc) begin
      s2_read_cover = s2_alloc_present ? s2_line_valid : 8'd0;
    end else begin
      s2_read_cover = entry_cover[s2_entry];
    end
  end

  always_comb begin
    s1_tile_need = (s2_valid && s2_park_read && shadow_tile == s1_tile) ? s2_need & ~s2_read_cover : 8'd0;
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (s1_tile_q[e]) begin
        s1_tile_need = s1_tile_need | entry_need[e];
      end
    end
  end

  // tile match and address, set and cleared in the cycle S1 commits. a write
  // behind waiting reads closes the matched entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!rst_n) begin
        active[e] <= 1'b0;
      end else if (s1_commit && s1_alloc && free_entry == ENTRY_W'(e)) begin
        active[e] <= 1'b1;
      end else if (s1_commit && s1_alloc_behind && !s1_match_slot && s1_match_entry == ENTRY_W'(e)) begin
        active[e] <= 1'b0;
      end else if (hand_over[e]) begin
        active[e] <= 1'b0;
      end
    end
  end

  // an entry's closed flag goes with its tile into the retire slot
  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!rst_n) begin
        closed[e] <= 1'b0;
      end else if (s1_commit && s1_alloc_behind && !s1_match_slot && s1_match_entry == ENTRY_W'(e)) begin
        closed[e] <= 1'b1;
      end else if (hand_over[e]) begin
        closed[e] <= 1'b0;
      end
    end
  end

  // retire slots. the completion ends the slot's match at S1 and frees it at S2
  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!rst_n) begin
        slot_busy[e] <= 1'b0;
        slot_open[e] <= 1'b0;
        slot_closed[e] <= 1'b0;
        slot_inflight[e] <= 1'b0;
        slot_retry_hold[e] <= 1'b0;
      end else if (hand_over[e]) begin
        slot_busy[e] <= 1'b1;
        slot_open[e] <= active[e];
        slot_closed[e] <= closed[e];
        slot_inflight[e] <= 1'b0;
        slot_retry_hold[e] <= 1'b0;
      end else begin
        if (s1_commit && s1_alloc_behind && s1_match_slot && s1_match_entry == ENTRY_W'(e)) begin
          slot_open[e] <= 1'b0;
          slot_closed[e] <= 1'b1;
        end else if (s1_commit && s1_free && s1_entry == ENTRY_W'(e)) begin
          slot_open[e] <= 1'b0;
        end
        if (taken_slot[e]) begin
          slot_inflight[e] <= 1'b1;
        end
        if (s2_commit && s2_complete && s2_entry == ENTRY_W'(e)) begin
          slot_busy[e] <= 1'b0;
          slot_closed[e] <= 1'b0;
          slot_inflight[e] <= 1'b0;
          slot_retry_hold[e] <= 1'b0;
        end else if (s2_commit && s2_abort && s2_entry == ENTRY_W'(e)) begin
          slot_inflight[e] <= 1'b0;
          slot_retry_hold[e] <= 1'b1;
        end
      end
    end
  end

  // the registers stand in each slot's own block, so that the gated clocks drive plain flops
  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_slot
    logic              slot_clk;
    logic [TILE_W-1:0] held_tile;
    logic [WAY_W-1:0]  held_way;
    logic              held_has_code;
    logic [1:0]        held_code;
    logic [7:0]        held_dirty_keep;
    logic [7:0]        held_written;
    logic [7:0]        held_installed;

    zc_clock_gate u_gate (
      .clk(clk),
      .enable(hand_over[e]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held_tile <= tile[e];
      held_way <= way[e];
      held_has_code <= has_code[e];
      held_code <= code[e];
      held_dirty_keep <= dirty_keep[e];
      held_written <= written[e];
      held_installed <= installed[e];
    end

    assign slot_tile[e] = held_tile;
    assign slot_way[e] = held_way;
    assign slot_has_code[e] = held_has_code;
    assign slot_code[e] = held_code;
    assign slot_dirty_keep[e] = held_dirty_keep;
    assign slot_written[e] = held_written;
    assign slot_installed[e] = held_installed;
  end

  // the free entry takes every S1 tile, so its load does not wait for the decision
  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!stall && entry_free[e] && free_entry == ENTRY_W'(e)) begin
        tile[e] <= s1_tile;
      end
    end
  end

  // entry next state
  entry_state_t            state_next [FILL_ENTRIES];
  logic [WAY_W-1:0]        way_next [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0] wait_valid_next;
  logic [FILL_ENTRIES-1:0] behind_next;
  logic [FILL_ENTRIES-1:0] wait_slot_next;
  logic [ENTRY_W-1:0]         wait_entry_next [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0] cut_next;
  logic [FILL_ENTRIES-1:0] inflight_next;
  logic [FILL_ENTRIES-1:0] backoff_next;
  logic [FILL_ENTRIES-1:0] has_code_next;
  logic [1:0]              code_next [FILL_ENTRIES];
  logic [7:0]              wanted_next [FILL_ENTRIES];
  logic [7:0]              requested_next [FILL_ENTRIES];
  logic [7:0]              fetched_next [FILL_ENTRIES];
  logic [7:0]              written_next [FILL_ENTRIES];
  logic [7:0]              keep_next [FILL_ENTRIES];
  logic [7:0]              dirty_keep_next [FILL_ENTRIES];
  logic [7:0]              merged_next [FILL_ENTRIES];
  logic [7:0]              line_valid_next [FILL_ENTRIES];
  logic [7:0]              inherit_next [FILL_ENTRIES];

  logic [7:0] s2_live;

  assign s2_live = live_sectors(s2_code);

  // valid bits that a completing entry installs, the same as the tag update
  // computes, because the pinned line cannot change while its tile has an entry
  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      installed[e] = ((line_valid[e] | fetched[e]) & keep[e]) | written[e];
    end
  end

  // valid bits that an entry will install, fixed once a request behind it has closed it: its
  // wanted and requested sectors are fetched, and an entry still behind another inherits its line.
  // the line of a request that S2 allocates behind a tile is the slot's, or the entry's will
  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      will_install[e] = ((line_valid[e] | fetched[e] | requested[e] | wanted[e]) & keep[e]) | written[e];
      if (state[e] == ENTRY_BEHIND) begin
        will_install[e] = will_install[e] | (inherit[e] & dirty_keep[e]);
      end
    end
  end

  assign ahead_line = shadow_ahead_slot ? slot_installed[shadow_ahead] : will_install[shadow_ahead];

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      logic       own_commit;
      logic [7:0] covered;

      own_commit = s2_commit && s2_entry == ENTRY_W'(e);
      covered = '0;

      state_next[e] = state[e];
      way_next[e] = way[e];
      wait_valid_next[e] = wait_valid[e];
      wait_entry_next[e] = wait_entry[e];
      behind_next[e] = behind[e];
      wait_slot_next[e] = wait_slot[e];
      cut_next[e] = cut[e];
      inflight_next[e] = inflight[e];
      backoff_next[e] = backoff[e];
      has_code_next[e] = has_code[e];
      code_next[e] = code[e];
      wanted_next[e] = wanted[e];
      requested_next[e] = requested[e];
      fetched_next[e] = fetched[e];
      written_next[e] = written[e];
      keep_next[e] = keep[e];
      dirty_keep_next[e] = dirty_keep[e];
      merged_next[e] = merged[e];
      line_valid_next[e] = line_valid[e];
      inherit_next[e] = inherit[e];

      // allocation. an entry behind another keeps the index of the one ahead in wait_entry,
      // and wait_slot once the tile ahead is in its retire slot
      if (own_commit && s2_alloc) begin
        if (shadow_behind) begin
          state_next[e] = ENTRY_BEHIND;
        end else if (s2_alloc_present) begin
          state_next[e] = ENTRY_OWN_WAIT;
        end else begin
          state_next[e] = ENTRY_NEED_LINE;
        end
        way_next[e] = s2_way;
        wait_valid_next[e] = s2_alloc_wait;
        wait_entry_next[e] = shadow_behind ? shadow_ahead : s2_wait_entry;
        behind_next[e] = shadow_behind;
        wait_slot_next[e] = shadow_behind && shadow_ahead_slot;
        cut_next[e] = 1'b0;
        inflight_next[e] = 1'b0;
        backoff_next[e] = 1'b0;
        has_code_next[e] = 1'b0;
        wanted_next[e] = '0;
        requested_next[e] = '0;
        fetched_next[e] = '0;
        written_next[e] = '0;
        keep_next[e] = '1;
        dirty_keep_next[e] = '1;
        merged_next[e] = '0;
        line_valid_next[e] = s2_alloc_present ? s2_line_valid : 8'd0;
        inherit_next[e] = ahead_line;
      end

      // fill request loaded into the port register
      if (issue_load && issue_pick && issue_pick_entry == ENTRY_W'(e)) begin
        requested_next[e] = requested_next[e] | wanted[e];
        wanted_next[e] = '0;
      end

      // merges written at this edge
      for (int p = 0; p < PAIRS; p++) begin
        if (merge_grant[p] && merge_entry_q[p] == ENTRY_W'(e)) begin
          merged_next[e][merge_sector[p]] = 1'b1;
        end
      end

      // returned sector, dropped where a parked write holds the sector. a return at
      // the edge that writes a merge of its sector clears merged again, because that
      // merge took the older data
      if (return_valid && return_id == ID_W'(e)) begin
        requested_next[e][return_sector] = 1'b0;
        if (!written[e][return_sector]) begin
          fetched_next[e][return_sector] = 1'b1;
          merged_next[e][return_sector] = 1'b0;
        end
      end

      // line owned once the retagging op has passed E4. for a handed line that op
      // is the completion of the retire slot ahead, after all its replays
      if (line_ready && state[e] == ENTRY_OWN_WAIT && line_ready_slot == behind[e]
          && line_ready_entry == (behind[e] ? wait_entry[e] : ENTRY_W'(e))) begin
        state_next[e] = ENTRY_OWN;
        behind_next[e] = 1'b0;
      end

      // writeback progress of the victim line
      if (wb_cut && wb_cut_entry == ENTRY_W'(e)) begin
        cut_next[e] = 1'b1;
      end
      if (wb_accept && wb_accept_entry == ENTRY_W'(e)) begin
        state_next[e] = ENTRY_HANDOVER;
      end

      // waits on the writeback of this tile's previous line
      if (wait_valid[e] && !waits_claim[e]) begin
        wait_valid_next[e] = 1'b0;
      end
      if (backoff_tick == 3'd0) begin
        backoff_next[e] = 1'b0;
      end
      if (taken_entry[e]) begin
        inflight_next[e] = 1'b1;
      end

      // parked read
      if (own_commit && s2_park_read) begin
        covered = written_next[e] | fetched_next[e] | requested_next[e] | wanted_next[e] | (line_valid_next[e] & keep_next[e]);
        wanted_next[e] = wanted_next[e] | (s2_need & ~covered);
        keep_next[e] = keep_next[e] | s2_need;
      end

      // fill request loaded from S2 for the read that allocates this entry
      if (s2_issue && s2_entry == ENTRY_W'(e)) begin
        requested_next[e] = requested_next[e] | wanted_next[e];
        wanted_next[e] = '0;
      end

      // parked write, which also drops sectors above its live count
      if (own_commit && s2_park_write) begin
        keep_next[e] = keep_next[e] & s2_live;
        dirty_keep_next[e] = dirty_keep_next[e] & s2_live;
        written_next[e] = (written_next[e] & s2_live) | s2_write_mask;
        fetched_next[e] = fetched_next[e] & ~s2_write_mask;
        merged_next[e] = merged_next[e] & ~s2_write_mask;
        wanted_next[e] = wanted_next[e] & ~s2_write_mask;
        has_code_next[e] = 1'b1;
        code_next[e] = s2_code;
      end

      // the entry ahead hands its tile to its retire slot, whose completion then hands the
      // line over, still pinned. its sectors are not fetched again, except those that a
      // lower code parked here has dropped, which hold what the memory returns
      if (state[e] == ENTRY_BEHIND && !wait_slot[e] && hand_over[wait_entry[e]]) begin
        wait_slot_next[e] = 1'b1;
      end
      if (s2_commit && s2_complete && state[e] == ENTRY_BEHIND && wait_slot[e] && wait_entry[e] == s2_entry) begin
        state_next[e] = ENTRY_OWN_WAIT;
        way_next[e] = slot_way[wait_entry[e]];
        line_valid_next[e] = slot_installed[wait_entry[e]] & dirty_keep[e];
        wanted_next[e] = wanted_next[e] & ~(slot_installed[wait_entry[e]] & dirty_keep[e]);
      end

      // outcome of a claim
      if (own_commit && s2_claim) begin
        inflight_next[e] = 1'b0;
        if (s2_claim_retag) begin
          state_next[e] = ENTRY_OWN_WAIT;
          way_next[e] = s2_way;
        end else if (s2_claim_evict) begin
          state_next[e] = ENTRY_EVICT;
          way_next[e] = s2_way;
        end else begin
          state_next[e] = ENTRY_NEED_LINE;
          backoff_next[e] = 1'b1;
        end
      end

      // handover of a dirty victim's line
      if (own_commit && s2_handover) begin
        inflight_next[e] = 1'b0;
        state_next[e] = ENTRY_OWN_WAIT;
      end

      // tile handed to the retire slot
      if (hand_over[e]) begin
        state_next[e] = ENTRY_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!rst_n) begin
        state[e] <= ENTRY_FREE;
        wait_valid[e] <= 1'b0;
        behind[e] <= 1'b0;
        wait_slot[e] <= 1'b0;
        cut[e] <= 1'b0;
        inflight[e] <= 1'b0;
        backoff[e] <= 1'b0;
        has_code[e] <= 1'b0;
        wanted[e] <= '0;
        requested[e] <= '0;
        fetched[e] <= '0;
        written[e] <= '0;
        merged[e] <= '0;
      end else begin
        state[e] <= state_next[e];
        wait_valid[e] <= wait_valid_next[e];
        behind[e] <= behind_next[e];
        wait_slot[e] <= wait_slot_next[e];
        cut[e] <= cut_next[e];
        inflight[e] <= inflight_next[e];
        backoff[e] <= backoff_next[e];
        has_code[e] <= has_code_next[e];
        wanted[e] <= wanted_next[e];
        requested[e] <= requested_next[e];
        fetched[e] <= fetched_next[e];
        written[e] <= written_next[e];
        merged[e] <= merged_next[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      way[e] <= way_next[e];
      wait_entry[e] <= wait_entry_next[e];
      code[e] <= code_next[e];
      keep[e] <= keep_next[e];
      dirty_keep[e] <= dirty_keep_next[e];
      line_valid[e] <= line_valid_next[e];
      inherit[e] <= inherit_next[e];
    end
  end

endmodule
