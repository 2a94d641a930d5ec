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
  input  logic [TILE_W-1:0]               s1_tile,
  input  logic [ENTRY_W-1:0]                 s1_entry,
  input  logic                            s1_commit,
  input  logic                            s1_alloc,
  input  logic                            s1_free,
  input  logic                            s1_alloc_behind,
  output logic                            s1_match_valid,
  output logic [ENTRY_W-1:0]                 s1_match_entry,
  output logic                            s1_match_busy,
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
  logic [TILE_W-1:0]         tile [FILL_ENTRIES];
  logic [WAY_W-1:0]          way [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0]   wait_valid;
  logic [ENTRY_W-1:0]           wait_entry [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0]   cut;
  logic [FILL_ENTRIES-1:0]   inflight;
  logic [FILL_ENTRIES-1:0]   backoff;
  logic [FILL_ENTRIES-1:0]   retry_hold;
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

  // waiter slots, replayed oldest first
  logic [WAITER_SLOTS-1:0]   waiter_valid;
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
  logic [FILL_ENTRIES-1:0]   finished_now;
  logic [FILL_ENTRIES-1:0]   finished;
  logic [FILL_ENTRIES-1:0]   has_waiters;
  logic [FILL_ENTRIES-1:0]   waits_fetch;
  logic [FILL_ENTRIES-1:0]   waits_claim;
  logic [FILL_ENTRIES-1:0]   fetch_ok;
  logic [FILL_ENTRIES-1:0]   s2_parks_on;
  logic [FILL_ENTRIES-1:0]   merge_held;

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      merge_pending[e] = (written[e] | fetched[e]) & ~merged[e];
      finished_now[e] = wanted[e] == 8'd0 && requested[e] == 8'd0 && merge_pending[e] == 8'd0 && !merge_held[e];
      waits_fetch[e] = wait_valid[e] && state[wait_entry[e]] == ENTRY_EVICT;
      waits_claim[e] = wait_valid[e] && (state[wait_entry[e]] == ENTRY_EVICT || state[wait_entry[e]] == ENTRY_HANDOVER);
      fetch_ok[e] = state[e] != ENTRY_FREE && state[e] != ENTRY_BEHIND && !waits_fetch[e];
      s2_parks_on[e] = s2_valid && (s2_park_read || s2_park_write) && s2_entry == ENTRY_W'(e);
      has_waiters[e] = 1'b0;
      for (int w = 0; w < WAITER_SLOTS; w++) begin
        if (waiter_valid[w] && waiter_entry[w] == ENTRY_W'(e)) begin
          has_waiters[e] = 1'b1;
        end
      end
    end
  end

  assign race_wait = |waits_fetch;
  assign hold_port = |retry_hold;

  // port tile match, registered into S1 (internal ops do not use it)
  logic [FILL_ENTRIES-1:0] s0_match;
  logic [FILL_ENTRIES-1:0] s1_match_q;

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      s0_match[e] = active[e] && tile[e] == port_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_match_q <= '0;
    end else if (!stall) begin
      s1_match_q <= s0_match;
    end
  end

  // bypass of the entry that S2 allocates or frees. a closed entry no longer
  // matches, so its completion leaves the match of its successor alone
  logic              shadow_alloc;
  logic              shadow_free;
  logic              shadow_behind;
  logic [TILE_W-1:0] shadow_tile;
  logic [ENTRY_W-1:0]   shadow_entry;
  logic [ENTRY_W-1:0]   shadow_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_alloc <= 1'b0;
      shadow_free <= 1'b0;
      shadow_behind <= 1'b0;
    end else if (!stall) begin
      shadow_alloc <= s1_commit && s1_alloc;
      shadow_free <= s1_commit && s1_free && !closed[s1_entry];
      shadow_behind <= s1_commit && s1_alloc_behind;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      shadow_tile <= s1_tile;
      shadow_entry <= s1_alloc ? free_entry : s1_entry;
      shadow_ahead <= s1_match_entry;
    end
  end

  logic shadow_alloc_hit;
  logic shadow_free_hit;
  logic registered_hit;
  logic [ENTRY_W-1:0] registered_entry;

  always_comb begin
    registered_hit = 1'b0;
    registered_entry = '0;
    for (int e = FILL_ENTRIES - 1; e >= 0; e--) begin
      if (s1_match_q[e]) begin
        registered_hit = 1'b1;
        registered_entry = ENTRY_W'(e);
      end
    end
  end

  assign shadow_alloc_hit = shadow_alloc && shadow_tile == s1_tile;
  assign shadow_free_hit = shadow_free && shadow_tile == s1_tile;
  assign s1_match_valid = shadow_alloc_hit || (registered_hit && !shadow_free_hit);
  assign s1_match_entry = shadow_alloc_hit ? shadow_entry : registered_entry;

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

  // entry of the internal op in S1
  assign s1_entry_way = way[s1_entry];
  assign s1_entry_complete_ok = state[s1_entry] == ENTRY_OWN && finished_now[s1_entry] && !has_waiters[s1_entry] && !s2_parks_on[s1_entry];
  assign s1_entry_handoff = closed[s1_entry];
  assign s1_entry_keep = keep[s1_entry];
  assign s1_entry_dirty_keep = dirty_keep[s1_entry];
  assign s1_entry_written = written[s1_entry];
  assign s1_entry_fetched = fetched[s1_entry];
  assign s1_entry_has_code = has_code[s1_entry];
  assign s1_entry_code = code[s1_entry];

  // retry pace for claims that found every way pinned
  logic [2:0] backoff_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backoff_tick <= '0;
    end else begin
      backoff_tick <= backoff_tick + 1'b1;
    end
  end

  // fill request issue
  logic              issue_valid;
  logic [ENTRY_W-1:0]   issue_entry;
  logic [7:0]        issue_mask;
  logic              issue_pick;
  logic [ENTRY_W-1:0]   issue_pick_entry;
  logic              issue_move;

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

  assign issue_move = issue_valid && (!mem_rd_req_valid || mem_rd_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (!issue_valid) begin
      issue_valid <= issue_pick;
    end else if (issue_move) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_valid) begin
      issue_entry <= issue_pick_entry;
      issue_mask <= wanted[issue_pick_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rd_req_valid <= 1'b0;
    end else if (!mem_rd_req_valid || mem_rd_req_ready) begin
      mem_rd_req_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_move) begin
      mem_rd_req_tile <= tile[issue_entry];
      mem_rd_req_mask <= issue_mask;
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
          if (state[e] == ENTRY_OWN && merge_pending[e][sector] && !granted_now) begin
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

  // a recompression can drop the sector of a merge already chosen. the entry is
  // kept until that merge is written, so it never lands in a line the entry no
  // longer owns
  always_comb begin
    merge_held = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (merge_valid_q[p]) begin
        merge_held[merge_entry_q[p]] = 1'b1;
      end
    end
  end

  // line buffers, one gated sector register per entry, pair and half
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
          data <= park_write ? s2_wdata[p*SECTOR_W +: SECTOR_W] : return_data;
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

  // the op register reloads in the cycle its op is taken, so the taken op is left out
  always_comb begin
    for (int w = 0; w < WAITER_SLOTS; w++) begin
      replay_ready[w] = waiter_valid[w] && !waiter_new[w] && state[waiter_entry[w]] == ENTRY_OWN && finished[waiter_entry[w]]
                     && !(waiter_release && op_waiter == WAITER_W'(w));
    end
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      taken_entry[e] = op_take && op_kind != OP_REPLAY && op_entry == ENTRY_W'(e);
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
      if (state[e] == ENTRY_OWN && finished[e] && !has_waiters[e] && !inflight[e] && !taken_entry[e]) begin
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

  assign op_tile = tile[op_entry];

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

  // reads waiting on an entry, parked or replaying from S0. a write behind them
  // takes a new entry, so that they never return it. a read parking in S2 is
  // found by its tile, which keeps the S2 entry index off the S1 path
  logic                    s0_replay;
  logic [ENTRY_W-1:0]      s0_replay_entry;
  logic [FILL_ENTRIES-1:0] reads_waiting;
  logic [FILL_ENTRIES-1:0] reads_waiting_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_replay <= 1'b0;
    end else if (!stall) begin
      s0_replay <= op_take && op_kind == OP_REPLAY;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s0_replay_entry <= op_entry;
    end
  end

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!stall) begin
        reads_waiting_next[e] = op_take && op_kind == OP_REPLAY && op_entry == ENTRY_W'(e);
      end else begin
        reads_waiting_next[e] = s0_replay && s0_replay_entry == ENTRY_W'(e);
      end
      for (int w = 0; w < WAITER_SLOTS; w++) begin
        if (waiter_alloc && waiter_free == WAITER_W'(w)) begin
          reads_waiting_next[e] = reads_waiting_next[e] || s2_entry == ENTRY_W'(e);
        end else if (waiter_valid[w] && !(waiter_release && op_waiter == WAITER_W'(w))) begin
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

  // tile match and address, set and cleared in the cycle S1 commits. a write
  // behind waiting reads closes the matched entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!rst_n) begin
        active[e] <= 1'b0;
      end else if (s1_commit && s1_alloc && free_entry == ENTRY_W'(e)) begin
        active[e] <= 1'b1;
      end else if (s1_commit && s1_alloc_behind && s1_match_entry == ENTRY_W'(e)) begin
        active[e] <= 1'b0;
      end else if (s1_commit && s1_free && s1_entry == ENTRY_W'(e)) begin
        active[e] <= 1'b0;
      end
    end
  end

  // cleared by the completion in S2, which keeps the late allocation out of its input
  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!rst_n) begin
        closed[e] <= 1'b0;
      end else if (s1_commit && s1_alloc_behind && s1_match_entry == ENTRY_W'(e)) begin
        closed[e] <= 1'b1;
      end else if (s2_commit && s2_complete && s2_entry == ENTRY_W'(e)) begin
        closed[e] <= 1'b0;
      end
    end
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
  logic [ENTRY_W-1:0]         wait_entry_next [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0] cut_next;
  logic [FILL_ENTRIES-1:0] inflight_next;
  logic [FILL_ENTRIES-1:0] backoff_next;
  logic [FILL_ENTRIES-1:0] retry_hold_next;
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

  logic [7:0] s2_live;
  logic [7:0] installed [FILL_ENTRIES];

  assign s2_live = live_sectors(s2_code);

  // valid bits that a completing entry installs, the same as the tag update
  // computes, because the pinned line cannot change while its tile has an entry
  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      installed[e] = ((line_valid[e] | fetched[e]) & keep[e]) | written[e];
    end
  end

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
      cut_next[e] = cut[e];
      inflight_next[e] = inflight[e];
      backoff_next[e] = backoff[e];
      retry_hold_next[e] = retry_hold[e];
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

      // allocation. an entry behind another keeps the index of the one ahead in wait_entry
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
        cut_next[e] = 1'b0;
        inflight_next[e] = 1'b0;
        backoff_next[e] = 1'b0;
        retry_hold_next[e] = 1'b0;
        has_code_next[e] = 1'b0;
        wanted_next[e] = '0;
        requested_next[e] = '0;
        fetched_next[e] = '0;
        written_next[e] = '0;
        keep_next[e] = '1;
        dirty_keep_next[e] = '1;
        merged_next[e] = '0;
        line_valid_next[e] = s2_alloc_present ? s2_line_valid : 8'd0;
      end

      // fill request taken into the issue register
      if (!issue_valid && issue_pick && issue_pick_entry == ENTRY_W'(e)) begin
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
      // is the completion of the entry ahead, after all its replays
      if (line_ready && state[e] == ENTRY_OWN_WAIT && line_ready_entry == (behind[e] ? wait_entry[e] : ENTRY_W'(e))) begin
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
      if (op_valid && op_take && op_entry == ENTRY_W'(e) && op_kind != OP_REPLAY) begin
        inflight_next[e] = 1'b1;
      end

      // parked read
      if (own_commit && s2_park_read) begin
        covered = written_next[e] | fetched_next[e] | requested_next[e] | wanted_next[e] | (line_valid_next[e] & keep_next[e]);
        wanted_next[e] = wanted_next[e] | (s2_need & ~covered);
        keep_next[e] = keep_next[e] | s2_need;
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

      // the completion of the entry ahead hands its line over, still pinned. its
      // sectors are not fetched again
      if (s2_commit && s2_complete && state[e] == ENTRY_BEHIND && wait_entry[e] == s2_entry) begin
        state_next[e] = ENTRY_OWN_WAIT;
        way_next[e] = way[wait_entry[e]];
        line_valid_next[e] = installed[wait_entry[e]];
        wanted_next[e] = wanted_next[e] & ~installed[wait_entry[e]];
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

      // handover and completion
      if (own_commit && s2_handover) begin
        inflight_next[e] = 1'b0;
        state_next[e] = ENTRY_OWN_WAIT;
      end
      if (own_commit && s2_complete) begin
        inflight_next[e] = 1'b0;
        retry_hold_next[e] = 1'b0;
        state_next[e] = ENTRY_FREE;
      end
      if (own_commit && s2_abort) begin
        inflight_next[e] = 1'b0;
        retry_hold_next[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!rst_n) begin
        state[e] <= ENTRY_FREE;
        wait_valid[e] <= 1'b0;
        behind[e] <= 1'b0;
        cut[e] <= 1'b0;
        inflight[e] <= 1'b0;
        backoff[e] <= 1'b0;
        retry_hold[e] <= 1'b0;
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
        cut[e] <= cut_next[e];
        inflight[e] <= inflight_next[e];
        backoff[e] <= backoff_next[e];
        retry_hold[e] <= retry_hold_next[e];
        has_code[e] <= has_code_next[e];
        wanted[e] <= wanted_next[e];
        requested[e] <= requested_next[e];
        fetched[e] <= fetched_next[e];
        written[e] <= written_next[e];
        merged[e] <= merged_next[e];
      end
    end
  end

  // the op choice reads finished a cycle late, which only a read parked in that
  // cycle could notice, so a new waiter waits one cycle before it may replay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '1;
    end else begin
      finished <= finished_now;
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
    end
  end

endmodule
