`timescale 1ns/1ps

// cycle trace of the fill entries and their retire slots, for RTL runs only
module zc_fill_trace #(
  parameter int ENTRIES = 4
);
  import zc_pkg::*;

  // cycles are counted as the bench counts them, so cycle c ends at the edge that the bench calls c
  longint cycle = 0;
  bit  enabled = 0;
  longint from_cycle = 0;
  longint to_cycle = 0;
  string names [8] = '{"FREE", "NEED_LINE", "EVICT", "HANDOVER", "OWN_WAIT", "OWN", "BEHIND", "?"};
  string kinds [8] = '{"read", "write", "replay", "complete", "handover", "claim", "?", "?"};

  // pair arbitration of the merges
  logic [PAIRS-1:0] pair_read;
  logic [PAIRS-1:0] pair_writeback;
  logic [PAIRS-1:0] pair_write;
  logic [PAIRS-1:0] pair_wins;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign pair_read[p] = girvan_zc_tb.dut.g_pair[p].u_pair.next_read;
    assign pair_writeback[p] = girvan_zc_tb.dut.g_pair[p].u_pair.wb_wins;
    assign pair_write[p] = girvan_zc_tb.dut.g_pair[p].u_pair.next_write;
    assign pair_wins[p] = girvan_zc_tb.dut.g_pair[p].u_pair.merge_wins;
  end

  initial begin
    enabled = $value$plusargs("fill_trace_from=%d", from_cycle);
    if (!$value$plusargs("fill_trace_to=%d", to_cycle))
      to_cycle = from_cycle + 400;
  end

  always @(posedge girvan_zc_tb.dut.u_fill.clk) begin
    string line;
    cycle++;
    if (enabled && cycle >= from_cycle && cycle <= to_cycle) begin
      line = "";

      // entries
      for (int e = 0; e < ENTRIES; e++) begin
        line = {line, $sformatf(" e%0d=%s", e, names[girvan_zc_tb.dut.u_fill.state[e]])};
        if (girvan_zc_tb.dut.u_fill.wanted[e] != 0)
          line = {line, $sformatf("/w%h", girvan_zc_tb.dut.u_fill.wanted[e])};
        if (girvan_zc_tb.dut.u_fill.requested[e] != 0)
          line = {line, $sformatf("/q%h", girvan_zc_tb.dut.u_fill.requested[e])};
        if (girvan_zc_tb.dut.u_fill.merge_pending[e] != 0)
          line = {line, $sformatf("/m%h", girvan_zc_tb.dut.u_fill.merge_pending[e])};
        if (girvan_zc_tb.dut.u_fill.has_waiters[e])
          line = {line, "/wait"};
        if (girvan_zc_tb.dut.u_fill.behind[e])
          line = {line, $sformatf("/behind%0d%s", girvan_zc_tb.dut.u_fill.wait_entry[e],
                                  girvan_zc_tb.dut.u_fill.wait_slot[e] ? "s" : "")};
        if (girvan_zc_tb.dut.u_fill.hand_over[e])
          line = {line, "/hand"};
      end

      // retire slots
      for (int e = 0; e < ENTRIES; e++) begin
        if (girvan_zc_tb.dut.u_fill.slot_busy[e]) begin
          line = {line, $sformatf(" s%0d", e)};
          if (girvan_zc_tb.dut.u_fill.slot_open[e]) line = {line, "/open"};
          if (girvan_zc_tb.dut.u_fill.slot_closed[e]) line = {line, "/closed"};
          if (girvan_zc_tb.dut.u_fill.slot_waiters[e]) line = {line, "/wait"};
          if (girvan_zc_tb.dut.u_fill.slot_inflight[e]) line = {line, "/complete"};
          if (girvan_zc_tb.dut.u_fill.slot_retry_hold[e]) line = {line, "/retry"};
        end
      end

      // port and pipeline
      line = {line, $sformatf(" | ready=%0d free=%0d", girvan_zc_tb.dut.u_request.req_ready,
                              girvan_zc_tb.dut.u_fill.free_entries)};
      if (girvan_zc_tb.dut.u_request.accept)
        line = {line, " accept"};
      if (girvan_zc_tb.dut.u_fill.op_valid)
        line = {line, $sformatf(" op=%s.%0d%s", kinds[girvan_zc_tb.dut.u_fill.op_kind], girvan_zc_tb.dut.u_fill.op_entry,
                                girvan_zc_tb.dut.u_request.op_take ? "+" : "")};
      if (girvan_zc_tb.dut.u_request.s1_valid)
        line = {line, $sformatf(" s1=%s", kinds[girvan_zc_tb.dut.u_request.s1_kind])};
      if (girvan_zc_tb.dut.u_request.s2_valid) begin
        line = {line, $sformatf(" s2.%0d", girvan_zc_tb.dut.u_request.s2_entry)};
        if (girvan_zc_tb.dut.u_request.s2_alloc) line = {line, ":alloc"};
        if (girvan_zc_tb.dut.u_request.s2_park_read) line = {line, ":park"};
        if (girvan_zc_tb.dut.u_request.s2_park_write) line = {line, ":parkw"};
        if (girvan_zc_tb.dut.u_request.s2_complete) line = {line, ":complete"};
        if (girvan_zc_tb.dut.u_request.s2_abort) line = {line, ":abort"};
        if (girvan_zc_tb.dut.u_request.s2_claim_retag) line = {line, ":retag"};
        if (girvan_zc_tb.dut.u_request.s2_claim_evict) line = {line, ":evict"};
        if (girvan_zc_tb.dut.u_request.s2_handover) line = {line, ":handover"};
      end
      if (girvan_zc_tb.dut.u_request.bubble_due)
        line = {line, " bubble"};
      if (girvan_zc_tb.dut.u_request.stall)
        line = {line, " stall"};

      // north side and merges
      if (girvan_zc_tb.dut.u_fill.mem_rd_valid)
        line = {line, $sformatf(" RET=%0d.%0d", girvan_zc_tb.dut.u_fill.mem_rd_id, girvan_zc_tb.dut.u_fill.mem_rd_sector)};
      if (girvan_zc_tb.dut.u_fill.return_valid)
        line = {line, $sformatf(" ret=%0d.%0d", girvan_zc_tb.dut.u_fill.return_id, girvan_zc_tb.dut.u_fill.return_sector)};
      for (int p = 0; p < PAIRS; p++) begin
        if (girvan_zc_tb.dut.u_fill.merge_valid_q[p]) begin
          line = {line, $sformatf(" mc%0d=%0d.%0d", p, girvan_zc_tb.dut.u_fill.merge_entry_q[p],
                                  girvan_zc_tb.dut.u_fill.merge_sector[p])};
          if (girvan_zc_tb.dut.u_fill.merge_grant[p])
            line = {line, ":write"};
          else if (pair_wins[p])
            line = {line, ":wins"};
          else if (!girvan_zc_tb.dut.u_fill.merge_want[p])
            line = {line, ":held"};
          else if (pair_read[p])
            line = {line, ":refused-read"};
          else if (pair_writeback[p])
            line = {line, ":refused-writeback"};
          else
            line = {line, ":refused-write"};
        end
      end
      if (girvan_zc_tb.dut.u_fill.mem_rd_req_valid)
        line = {line, $sformatf(" req=%0d%s", girvan_zc_tb.dut.u_fill.mem_rd_req_id,
                                girvan_zc_tb.dut.u_fill.mem_rd_req_ready ? "+" : "")};
      $display("T %0d%s", cycle, line);
    end
  end

  // turnaround summary
  // each event is an edge, named by the cycle that the edge ends, and step k runs from event k to
  // event k + 1. an event that comes before the one ahead of it is moved up to it, so the steps of a
  // fill always add up to its turnaround
  localparam int STEPS = 7;
  localparam int RETURN = 0;
  localparam int CHOSEN = 1;
  localparam int HANDOVER = 2;
  localparam int READY = 3;
  localparam int ACCEPT = 4;
  localparam int ALLOCATE = 5;
  localparam int LOAD = 6;
  localparam int REQUEST = 7;

  string step_names [STEPS] = '{
    "last return to last merge chosen",
    "to last merge winning, hand-over",
    "to req_ready set with a free entry",
    "to next miss accepted",
    "to S2 allocating the entry",
    "to request register loaded",
    "to request transferred"
  };

  // cycles of each step without a wait
  int step_floor [STEPS] = '{1, 1, 0, 1, 3, 0, 1};
  string step_stages [STEPS] = '{
    "return register",
    "merge choice register",
    "decided at the hand-over edge",
    "req_ready register",
    "S0, S1 and S2",
    "loaded at the allocating edge",
    "request register"
  };

  // causes of waits
  localparam int CAUSES = 23;
  localparam int PAIR_READ = 0;
  localparam int PAIR_WRITEBACK = 1;
  localparam int PAIR_WRITE = 2;
  localparam int PAIR_QUEUED = 3;
  localparam int PAIR_OTHER = 4;
  localparam int RETURN_HOLD = 5;
  localparam int REFERENCED = 6;
  localparam int SLOT_BUSY = 7;
  localparam int SECOND_BEAT = 8;
  localparam int TAG_WRITE = 9;
  localparam int STALL = 10;
  localparam int OP_PENDING = 11;
  localparam int OP_LAST = 12;
  localparam int ENTRY_COUNT = 13;
  localparam int WAITER_COUNT = 14;
  localparam int HOLD = 15;
  localparam int OTHER_REQUESTS = 16;
  localparam int NO_REQUEST = 17;
  localparam int REQUEST_BUSY = 18;
  localparam int REQUEST_OTHER = 19;
  localparam int NOT_READY = 20;
  localparam int UNKNOWN = 21;
  localparam int OLD = 22;
  localparam int NONE = CAUSES;
  localparam int READY_SET = CAUSES + 1;

  string cause_names [CAUSES] = '{
    "merge refused for a hit read or replay",
    "merge refused for a writeback read",
    "merge refused for a depth-test write",
    "behind another merge of its pair",
    "another merge of its pair chosen first",
    "return into the chosen sector",
    "request or op in S1 or S2 names the entry",
    "retire slot still holds the tile before",
    "empty slot for a second beat",
    "empty slot for a tag write",
    "bank conflict stall",
    "internal op in the op register",
    "slot after the last internal op",
    "free entries not above requests in flight",
    "free waiter slots too few",
    "completion retry or cut-off pause",
    "slots taken by other misses",
    "no request at the port",
    "request register holds another request",
    "another entry's request loaded first",
    "mem_rd_req_ready low",
    "not classified",
    "before the history of 1,024 cycles"
  };

  bit     summary = 0;
  longint mark [ENTRIES][STEPS + 1];
  int     allocations [ENTRIES];
  bit     requested_before [ENTRIES];
  longint requested_at [ENTRIES];
  longint step_sum [STEPS];
  longint step_min [STEPS];
  longint step_max [STEPS];
  longint wait_sum [STEPS][CAUSES];
  longint fills = 0;
  longint other_fills = 0;
  longint turnaround_sum = 0;
  longint fetch_sum = 0;
  longint window_fills = 0;
  longint first_fill = -1;
  longint last_fill = -1;
  longint ready_early = 0;
  longint accept_early = 0;

  // per edge, kept for the last 1,024 cycles: why req_ready was not set, whether S0 to S2 stalled, and
  // why each entry made no progress on its merges or its request
  localparam int HISTORY = 1024;
  int     port_cause [HISTORY];
  bit     stalled [HISTORY];
  bit     accepted [HISTORY];
  int     entry_cause [ENTRIES][HISTORY];

  // edge of acceptance and of the rise of req_ready ahead of it, carried with a request to S2
  longint ready_rise = -1;
  bit     ready_before = 0;
  longint accepted_skid, accepted_s0, accepted_s1, accepted_s2;
  longint rise_skid, rise_s0, rise_s1, rise_s2;

  // retire slot of each entry, from the hand-over to the completion at S2
  localparam int SLOT_STEPS = 3;
  localparam int SLOT_REPLAY = 0;
  localparam int SLOT_COMPLETE = 1;
  localparam int SLOT_FREE = 2;

  string slot_step_names [SLOT_STEPS] = '{
    "hand-over to first replay into S0",
    "to completion into S0",
    "to completion in S2, slot free"
  };

  longint slot_start [ENTRIES];
  longint slot_mark [ENTRIES][SLOT_STEPS];
  int     slot_replays [ENTRIES];
  int     slot_aborts [ENTRIES];
  longint slot_tiles [2] = '{0, 0};
  longint slot_sum [2][SLOT_STEPS];
  longint slot_replay_sum = 0;
  longint slot_abort_sum = 0;

  initial begin
    summary = $test$plusargs("fill_trace_summary");
    for (int e = 0; e < ENTRIES; e++) begin
      clear_entry(e);
      mark[e][RETURN] = -1;
      requested_before[e] = 0;
      clear_slot(e);
    end
    for (int k = 0; k < STEPS; k++) begin
      step_sum[k] = 0;
      step_min[k] = -1;
      step_max[k] = 0;
      for (int c = 0; c < CAUSES; c++)
        wait_sum[k][c] = 0;
    end
    for (int k = 0; k < SLOT_STEPS; k++) begin
      slot_sum[0][k] = 0;
      slot_sum[1][k] = 0;
    end
  end

  function automatic void clear_entry(int e);
    for (int k = CHOSEN; k <= REQUEST; k++)
      mark[e][k] = -1;
    allocations[e] = 0;
  endfunction

  function automatic void clear_slot(int e);
    slot_start[e] = -1;
    for (int k = 0; k < SLOT_STEPS; k++)
      slot_mark[e][k] = -1;
    slot_replays[e] = 0;
    slot_aborts[e] = 0;
  endfunction

  function automatic bit window_covers(longint at);
    if (enabled)
      return at >= from_cycle && at <= to_cycle;
    return girvan_zc_tb.mem_window;
  endfunction

  // why a chosen merge of the pair does not win in this cycle
  function automatic int pair_refusal(int p);
    if (!girvan_zc_tb.dut.u_fill.merge_want[p])
      return RETURN_HOLD;
    if (pair_read[p])
      return PAIR_READ;
    if (pair_writeback[p])
      return PAIR_WRITEBACK;
    if (pair_write[p])
      return PAIR_WRITE;
    return NONE;
  endfunction

  // why a merge-ready sector of the entry is not taken into its pair's choice register at this edge
  function automatic int choice_cause(int e);
    for (int p = 0; p < PAIRS; p++) begin
      for (int h = 0; h < 2; h++) begin
        logic [2:0] sector;
        bit held;
        bit loads;
        sector = {1'(h), 2'(p) - girvan_zc_tb.dut.u_fill.tile[e][1:0]};
        held = girvan_zc_tb.dut.u_fill.merge_valid_q[p] && girvan_zc_tb.dut.u_fill.merge_entry_q[p] == e
            && girvan_zc_tb.dut.u_fill.merge_half_q[p] == 1'(h);
        loads = (!girvan_zc_tb.dut.u_fill.merge_valid_q[p] || girvan_zc_tb.dut.u_fill.merge_grant[p])
             && girvan_zc_tb.dut.u_fill.merge_pick[p] && girvan_zc_tb.dut.u_fill.merge_pick_entry[p] == e
             && girvan_zc_tb.dut.u_fill.merge_pick_half[p] == 1'(h);
        if (girvan_zc_tb.dut.u_fill.merge_ready[e][sector] && !held && !loads) begin
          int refusal;
          if (!girvan_zc_tb.dut.u_fill.merge_valid_q[p] || girvan_zc_tb.dut.u_fill.merge_grant[p])
            return PAIR_OTHER;
          refusal = pair_refusal(p);
          return refusal == NONE ? PAIR_QUEUED : refusal;
        end
      end
    end
    return NONE;
  endfunction

  // why the entry does not hand its tile over at this edge
  function automatic int hand_over_cause(int e);
    if (girvan_zc_tb.dut.u_fill.slot_busy[e])
      return SLOT_BUSY;
    if (girvan_zc_tb.dut.u_fill.referenced[e])
      return REFERENCED;
    for (int p = 0; p < PAIRS; p++) begin
      if (girvan_zc_tb.dut.u_fill.merge_valid_q[p] && girvan_zc_tb.dut.u_fill.merge_entry_q[p] == e
          && !girvan_zc_tb.dut.u_fill.merge_grant[p] && !girvan_zc_tb.dut.u_fill.merge_open[p]) begin
        int refusal;
        refusal = pair_refusal(p);
        return refusal == NONE ? UNKNOWN : refusal;
      end
    end
    if (girvan_zc_tb.dut.u_fill.merge_unplaced[e])
      return choice_cause(e) == NONE ? PAIR_QUEUED : choice_cause(e);
    return UNKNOWN;
  endfunction

  // why the request register does not load the entry's request at this edge
  function automatic int load_cause(int e);
    if (girvan_zc_tb.dut.u_fill.mem_rd_req_valid)
      return REQUEST_BUSY;
    if (girvan_zc_tb.dut.u_fill.issue_pick)
      return REQUEST_OTHER;
    return UNKNOWN;
  endfunction

  // waits of edges first to last, by the causes kept in a history
  function automatic void add_waits(int step, longint first, longint last, int e);
    for (longint at_edge = first; at_edge <= last; at_edge++) begin
      int cause;
      if (at_edge <= cycle - HISTORY)
        cause = OLD;
      else if (e < 0)
        cause = port_cause[at_edge % HISTORY];
      else
        cause = entry_cause[e][at_edge % HISTORY];
      if (cause == READY_SET)
        cause = OTHER_REQUESTS;
      else if (cause >= CAUSES)
        cause = UNKNOWN;
      wait_sum[step][cause]++;
    end
  endfunction

  // a fill request of an entry that fetched before closes its turnaround
  function automatic void close_fill(int e, longint at);
    longint ends [STEPS + 1];
    if (!window_covers(at) || !requested_before[e])
      return;
    window_fills++;
    turnaround_sum += at - mark[e][RETURN];
    fetch_sum += mark[e][RETURN] - requested_at[e];
    if (first_fill < 0)
      first_fill = at;
    last_fill = at;

    // a fill whose entry held another tile without fetching in between is counted apart
    if (allocations[e] != 1 || mark[e][HANDOVER] < 0 || mark[e][CHOSEN] < 0 || mark[e][LOAD] < 0) begin
      other_fills++;
      return;
    end
    if (mark[e][READY] < mark[e][HANDOVER])
      ready_early++;
    if (mark[e][ACCEPT] < mark[e][HANDOVER])
      accept_early++;
    ends[RETURN] = mark[e][RETURN];
    for (int k = CHOSEN; k < REQUEST; k++)
      ends[k] = mark[e][k] > ends[k - 1] ? mark[e][k] : ends[k - 1];
    ends[REQUEST] = at;
    for (int k = 0; k < STEPS; k++) begin
      longint length;
      length = ends[k + 1] - ends[k];
      step_sum[k] += length;
      if (step_min[k] < 0 || length < step_min[k])
        step_min[k] = length;
      if (length > step_max[k])
        step_max[k] = length;
    end

    // the edges of a step beyond its register stages, each with the cause kept for it
    add_waits(0, ends[RETURN] + step_floor[0], ends[CHOSEN] - 1, e);
    add_waits(1, ends[CHOSEN] + step_floor[1], ends[HANDOVER] - 1, e);
    add_waits(2, ends[HANDOVER], ends[READY] - 1, -1);
    for (longint at_edge = ends[READY] + 1; at_edge < ends[ACCEPT]; at_edge++)
      wait_sum[3][at_edge <= cycle - HISTORY ? OLD : (accepted[at_edge % HISTORY] ? OTHER_REQUESTS : NO_REQUEST)]++;
    begin
      longint stalls;
      longint extra;
      stalls = 0;
      for (longint at_edge = ends[ACCEPT]; at_edge < ends[ALLOCATE]; at_edge++)
        if (at_edge > cycle - HISTORY && stalled[at_edge % HISTORY])
          stalls++;
      extra = ends[ALLOCATE] - ends[ACCEPT] - step_floor[4];
      if (extra > 0) begin
        wait_sum[4][STALL] += stalls < extra ? stalls : extra;
        wait_sum[4][UNKNOWN] += stalls < extra ? extra - stalls : 0;
      end
    end
    add_waits(5, ends[ALLOCATE], ends[LOAD] - 1, e);
    for (longint at_edge = ends[LOAD] + 1; at_edge < ends[REQUEST]; at_edge++)
      wait_sum[6][NOT_READY]++;
    fills++;
  endfunction

  // the completion of a retire slot closes its side line, kept apart for tiles with and without replays
  function automatic void close_slot(int e, longint at);
    int replayed;
    longint from;
    if (!window_covers(at) || slot_start[e] < 0)
      return;
    replayed = slot_replays[e] > 0;
    slot_tiles[replayed]++;
    slot_replay_sum += slot_replays[e];
    slot_abort_sum += slot_aborts[e];
    from = slot_start[e];
    if (replayed) begin
      slot_sum[1][SLOT_REPLAY] += slot_mark[e][SLOT_REPLAY] - from;
      from = slot_mark[e][SLOT_REPLAY];
    end
    slot_sum[replayed][SLOT_COMPLETE] += slot_mark[e][SLOT_COMPLETE] - from;
    slot_sum[replayed][SLOT_FREE] += at - slot_mark[e][SLOT_COMPLETE];
  endfunction

  always @(posedge girvan_zc_tb.dut.u_fill.clk) begin
    if (summary && girvan_zc_tb.dut.u_fill.rst_n) begin
      logic stall;
      logic accept;
      logic skid_valid;

      stall = girvan_zc_tb.dut.u_request.stall;
      accept = girvan_zc_tb.dut.u_request.accept;
      skid_valid = girvan_zc_tb.dut.u_request.skid_valid;
      stalled[cycle % HISTORY] = stall;
      accepted[cycle % HISTORY] = accept;

      // req_ready seen in this cycle was set at the edge before
      if (girvan_zc_tb.dut.u_request.req_ready && !ready_before)
        ready_rise = cycle - 1;
      ready_before = girvan_zc_tb.dut.u_request.req_ready;

      // the first condition that keeps req_ready low at this edge
      if (girvan_zc_tb.dut.u_request.ready_next)
        port_cause[cycle % HISTORY] = READY_SET;
      else if (stall)
        port_cause[cycle % HISTORY] = STALL;
      else if (girvan_zc_tb.dut.u_request.bubble_set)
        port_cause[cycle % HISTORY] = girvan_zc_tb.dut.u_request.enters_two_half ? SECOND_BEAT : TAG_WRITE;
      else if (girvan_zc_tb.dut.u_fill.op_valid && girvan_zc_tb.dut.u_request.op_take && !girvan_zc_tb.dut.u_fill.op_pick
               && girvan_zc_tb.dut.u_request.entries_ok && girvan_zc_tb.dut.u_request.waiters_ok
               && !girvan_zc_tb.dut.u_request.hold_port && !girvan_zc_tb.dut.u_request.wb_quiet)
        port_cause[cycle % HISTORY] = OP_LAST;
      else if (girvan_zc_tb.dut.u_fill.op_valid)
        port_cause[cycle % HISTORY] = OP_PENDING;
      else if (!girvan_zc_tb.dut.u_request.entries_ok)
        port_cause[cycle % HISTORY] = ENTRY_COUNT;
      else if (!girvan_zc_tb.dut.u_request.waiters_ok)
        port_cause[cycle % HISTORY] = WAITER_COUNT;
      else
        port_cause[cycle % HISTORY] = HOLD;

      for (int e = 0; e < ENTRIES; e++) begin
        bit open;
        logic [7:0] returning;
        open = mark[e][HANDOVER] < 0;
        returning = '0;
        if (girvan_zc_tb.dut.u_fill.return_valid && girvan_zc_tb.dut.u_fill.return_id == ID_W'(e))
          returning[girvan_zc_tb.dut.u_fill.return_sector] = 1'b1;
        entry_cause[e][cycle % HISTORY] = NONE;

        // returns, merge choices and the hand-over
        if (girvan_zc_tb.dut.u_fill.mem_rd_valid && girvan_zc_tb.dut.u_fill.mem_rd_id == ID_W'(e))
          mark[e][RETURN] = cycle;
        if (open && girvan_zc_tb.dut.u_fill.state[e] == ENTRY_OWN) begin
          for (int p = 0; p < PAIRS; p++)
            if ((!girvan_zc_tb.dut.u_fill.merge_valid_q[p] || girvan_zc_tb.dut.u_fill.merge_grant[p])
                && girvan_zc_tb.dut.u_fill.merge_pick[p] && girvan_zc_tb.dut.u_fill.merge_pick_entry[p] == e)
              mark[e][CHOSEN] = cycle;
          if (girvan_zc_tb.dut.u_fill.hand_over[e])
            mark[e][HANDOVER] = cycle;
          else if (girvan_zc_tb.dut.u_fill.wanted[e] == 0 && (girvan_zc_tb.dut.u_fill.requested[e] & ~returning) == 0) begin
            int cause;
            cause = choice_cause(e);
            entry_cause[e][cycle % HISTORY] = cause == NONE ? hand_over_cause(e) : cause;
          end
        end

        // S2 allocation, which takes the stamps of its request
        if (girvan_zc_tb.dut.u_request.s2_commit && girvan_zc_tb.dut.u_request.s2_alloc
            && girvan_zc_tb.dut.u_request.s2_entry == e && !open) begin
          allocations[e]++;
          mark[e][READY] = rise_s2;
          mark[e][ACCEPT] = accepted_s2;
          mark[e][ALLOCATE] = cycle;
        end

        // request register, and why it does not load the entry's request
        if (girvan_zc_tb.dut.u_fill.issue_load && girvan_zc_tb.dut.u_fill.issue_pick
            && girvan_zc_tb.dut.u_fill.issue_pick_entry == e && !open)
          mark[e][LOAD] = cycle;
        else if (girvan_zc_tb.dut.u_fill.s2_issue && girvan_zc_tb.dut.u_request.s2_entry == e && !open)
          mark[e][LOAD] = cycle;
        else if (!open && mark[e][LOAD] < 0 && (girvan_zc_tb.dut.u_fill.wanted[e] != 0
                 || (girvan_zc_tb.dut.u_fill.s2_fetch && girvan_zc_tb.dut.u_request.s2_entry == e)))
          entry_cause[e][cycle % HISTORY] = load_cause(e);

        if (girvan_zc_tb.dut.u_fill.mem_rd_req_valid && girvan_zc_tb.dut.u_fill.mem_rd_req_ready
            && girvan_zc_tb.dut.u_fill.mem_rd_req_id == ID_W'(e)) begin
          close_fill(e, cycle);
          clear_entry(e);
          requested_before[e] = 1;
          requested_at[e] = cycle;
        end

        // retire slot side line
        if (girvan_zc_tb.dut.u_fill.hand_over[e]) begin
          clear_slot(e);
          slot_start[e] = cycle;
        end
        if (slot_start[e] >= 0 && slot_start[e] < cycle) begin
          if (girvan_zc_tb.dut.u_request.op_take && girvan_zc_tb.dut.u_fill.op_entry == e) begin
            if (girvan_zc_tb.dut.u_fill.op_kind == OP_REPLAY) begin
              slot_replays[e]++;
              if (slot_mark[e][SLOT_REPLAY] < 0)
                slot_mark[e][SLOT_REPLAY] = cycle;
            end
            if (girvan_zc_tb.dut.u_fill.op_kind == OP_COMPLETE)
              slot_mark[e][SLOT_COMPLETE] = cycle;
          end
          if (girvan_zc_tb.dut.u_request.s2_commit && girvan_zc_tb.dut.u_request.s2_entry == e) begin
            if (girvan_zc_tb.dut.u_request.s2_abort)
              slot_aborts[e]++;
            if (girvan_zc_tb.dut.u_request.s2_complete) begin
              close_slot(e, cycle);
              clear_slot(e);
            end
          end
        end
      end

      // request stamps follow S0, the skid buffer, S1 and S2 as the pipeline moves
      if (!stall && !girvan_zc_tb.dut.u_request.beat_reload) begin
        accepted_s2 = accepted_s1;
        rise_s2 = rise_s1;
      end
      if (!stall) begin
        accepted_s1 = accepted_s0;
        rise_s1 = rise_s0;
        accepted_s0 = skid_valid ? accepted_skid : cycle;
        rise_s0 = skid_valid ? rise_skid : ready_rise;
      end else if (accept && !skid_valid) begin
        accepted_skid = cycle;
        rise_skid = ready_rise;
      end
    end

    // a reset empties every fill and slot, so no turnaround runs across it
    if (summary && !girvan_zc_tb.dut.u_fill.rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        clear_entry(e);
        mark[e][RETURN] = -1;
        requested_before[e] = 0;
        clear_slot(e);
      end
    end
  end

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string slot_mean(int replayed, int step);
    if (slot_tiles[replayed] == 0 || (step == SLOT_REPLAY && !replayed))
      return "-";
    return $sformatf("%.2f", real'(slot_sum[replayed][step]) / slot_tiles[replayed]);
  endfunction

  final begin
    if (summary) begin
      if (fills == 0) begin
        $display("FILL TRACE no fill request closed a turnaround in the window");
      end else begin
        real total;
        total = 0.0;
        $display("FILL TRACE SUMMARY %0d fills with requests from cycle %0d to %0d%s", fills, first_fill, last_fill,
                 enabled ? "" : ", the bench's window");
        $display("  %s   mean  min  max stages  register stages", padded("step", 38));
        for (int k = 0; k < STEPS; k++) begin
          $display("  %s %6.2f %4d %4d %6d  %s", padded(step_names[k], 38), real'(step_sum[k]) / fills, step_min[k],
                   step_max[k], step_floor[k], step_stages[k]);
          for (int c = 0; c < CAUSES; c++)
            if (wait_sum[k][c] > 0)
              $display("      wait %s %6.2f %5d", padded(cause_names[c], 48), real'(wait_sum[k][c]) / fills,
                       wait_sum[k][c]);
          total += real'(step_sum[k]) / fills;
        end
        $display("  %s %6.2f", padded("last return to request transferred", 38), total);
        $display("  req_ready set before the hand-over in %0d fills, and the miss accepted before it in %0d",
                 ready_early, accept_early);
        if (slot_tiles[0] + slot_tiles[1] > 0) begin
          $display("FILL TRACE SLOTS %0d tiles completed, %0d of them with replays, %0d replays and %0d aborted completions",
                   slot_tiles[0] + slot_tiles[1], slot_tiles[1], slot_replay_sum, slot_abort_sum);
          $display("  %s with replays  without", padded("step", 38));
          for (int k = 0; k < SLOT_STEPS; k++)
            $display("  %s %12s %8s", padded(slot_step_names[k], 38), slot_mean(1, k), slot_mean(0, k));
        end
        $display("FILL TRACE turnaround %.2f cycles over all %0d fills of the window, %0d of them counted apart",
                 real'(turnaround_sum) / window_fills, window_fills, other_fills);
        $display("FILL TRACE an entry requested every %.2f cycles, %.2f of them from its request to its last return",
                 real'(turnaround_sum + fetch_sum) / window_fills, real'(fetch_sum) / window_fills);
      end
    end
  end
endmodule

bind zc_fill zc_fill_trace #(.ENTRIES(FILL_ENTRIES)) u_fill_trace ();
