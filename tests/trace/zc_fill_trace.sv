`timescale 1ns/1ps

// cycle trace of the fill entries, for RTL runs only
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
        if (girvan_zc_tb.dut.u_fill.finished_now[e] && girvan_zc_tb.dut.u_fill.state[e] == ENTRY_OWN)
          line = {line, "/done"};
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
        if (girvan_zc_tb.dut.u_request.s2_complete) line = {line, ":complete"};
        if (girvan_zc_tb.dut.u_request.s2_abort) line = {line, ":abort"};
        if (girvan_zc_tb.dut.u_request.s2_claim_retag) line = {line, ":retag"};
      end
      if (girvan_zc_tb.dut.u_request.bubble_due)
        line = {line, " bubble"};
      if (girvan_zc_tb.dut.u_request.stall)
        line = {line, " stall"};

      // north side
      if (girvan_zc_tb.dut.u_fill.mem_rd_valid)
        line = {line, $sformatf(" RET=%0d.%0d", girvan_zc_tb.dut.u_fill.mem_rd_id, girvan_zc_tb.dut.u_fill.mem_rd_sector)};
      if (girvan_zc_tb.dut.u_fill.return_valid)
        line = {line, $sformatf(" ret=%0d.%0d", girvan_zc_tb.dut.u_fill.return_id, girvan_zc_tb.dut.u_fill.return_sector)};
      for (int p = 0; p < PAIRS; p++)
        if (girvan_zc_tb.dut.u_fill.merge_grant[p])
          line = {line, $sformatf(" mg%0d=%0d", p, girvan_zc_tb.dut.u_fill.merge_entry_q[p])};
      if (girvan_zc_tb.dut.u_fill.issue_valid)
        line = {line, $sformatf(" issue=%0d", girvan_zc_tb.dut.u_fill.issue_entry)};
      if (girvan_zc_tb.dut.u_fill.mem_rd_req_valid && girvan_zc_tb.dut.u_fill.mem_rd_req_ready)
        line = {line, $sformatf(" REQ=%0d", girvan_zc_tb.dut.u_fill.mem_rd_req_id)};
      $display("T %0d%s", cycle, line);
    end
  end

  // turnaround summary
  // each event is an edge, named by the cycle that the edge ends, and step k runs from event k to
  // event k + 1. an event that comes before the one ahead of it is moved up to it, so the steps of a
  // fill always add up to its turnaround
  localparam int STEPS = 10;
  localparam int RETURN = 0;
  localparam int MERGE = 1;
  localparam int FINISH = 2;
  localparam int REPLAY = 3;
  localparam int COMPLETE = 4;
  localparam int FREE = 5;
  localparam int READY = 6;
  localparam int ACCEPT = 7;
  localparam int ALLOCATE = 8;
  localparam int ISSUE = 9;
  localparam int REQUEST = 10;

  string step_names [STEPS] = '{
    "last return to last merge written",
    "to entry finished",
    "to first replay taken into S0",
    "to completion taken into S0",
    "to completion in S2, entry free",
    "to req_ready set with a free entry",
    "to next miss accepted",
    "to S2 allocating the entry",
    "to request register loaded",
    "to request transferred"
  };

  // cycles of each step without a wait
  int step_floor [STEPS] = '{4, 1, 2, 2, 3, 1, 1, 3, 1, 2};
  string step_stages [STEPS] = '{
    "return, fetched, merge choice and grant registers",
    "finished register",
    "op register and S0",
    "op register and S0",
    "S0 to S1, S1 to S2, S2 commit",
    "req_ready register",
    "port transfer",
    "S0 to S1, S1 to S2, S2 commit",
    "request register",
    "output register and transfer"
  };

  // causes of waits
  localparam int CAUSES = 16;
  localparam int PAIR_REFUSED = 0;
  localparam int PAIR_QUEUED = 1;
  localparam int OP_HELD = 2;
  localparam int OP_PRIORITY = 3;
  localparam int WAITERS = 4;
  localparam int SECOND_BEAT = 5;
  localparam int TAG_WRITE = 6;
  localparam int PORT = 7;
  localparam int SKID = 8;
  localparam int STALL = 9;
  localparam int OP_PENDING = 10;
  localparam int ENTRY_COUNT = 11;
  localparam int WAITER_COUNT = 12;
  localparam int HOLD = 13;
  localparam int OTHER_REQUESTS = 14;
  localparam int OP_LAST = 15;
  localparam int READY_SET = CAUSES;

  string cause_names [CAUSES] = '{
    "merge refused by a higher-priority access",
    "merges queued on one pair",
    "op register holds another op",
    "another op chosen first",
    "other reads of the entry replayed first",
    "empty slot for a second beat",
    "empty slot for a tag write",
    "slot given to the port",
    "skid buffer first",
    "bank conflict stall",
    "internal op waiting",
    "free entries not above requests in flight",
    "free waiter slots too few",
    "completion retry or cut-off pause",
    "slots taken by other requests",
    "slot after the last internal op"
  };

  bit     summary = 0;
  longint mark [ENTRIES][STEPS + 1];
  int     waits [ENTRIES][STEPS][CAUSES];
  int     merge_refusals [ENTRIES];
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

  // why req_ready was not set at each edge, kept for the last 1,024 cycles
  localparam int HISTORY = 1024;
  int     port_cause [HISTORY];
  int     bubble_cause = SECOND_BEAT;

  // edge of acceptance and of the rise of req_ready ahead of it, carried with a request to S2
  longint ready_rise = -1;
  bit     ready_before = 0;
  longint accepted_skid, accepted_s0, accepted_s1, accepted_s2;
  longint rise_skid, rise_s0, rise_s1, rise_s2;

  // merges that a pair refuses for a higher-priority access
  logic [PAIRS-1:0] merge_refused;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign merge_refused[p] = girvan_zc_tb.dut.g_pair[p].u_pair.merge_want && !girvan_zc_tb.dut.g_pair[p].u_pair.merge_grant
                           && !girvan_zc_tb.dut.g_pair[p].u_pair.merge_wins;
  end

  initial begin
    summary = $test$plusargs("fill_trace_summary");
    for (int e = 0; e < ENTRIES; e++) begin
      clear_entry(e);
      mark[e][RETURN] = -1;
      requested_before[e] = 0;
    end
    for (int k = 0; k < STEPS; k++) begin
      step_sum[k] = 0;
      step_min[k] = -1;
      step_max[k] = 0;
      for (int c = 0; c < CAUSES; c++)
        wait_sum[k][c] = 0;
    end
  end

  function automatic void clear_entry(int e);
    for (int k = MERGE; k <= REQUEST; k++)
      mark[e][k] = -1;
    for (int k = 0; k < STEPS; k++)
      for (int c = 0; c < CAUSES; c++)
        waits[e][k][c] = 0;
    merge_refusals[e] = 0;
    allocations[e] = 0;
  endfunction

  function automatic bit window_covers(longint at);
    if (enabled)
      return at >= from_cycle && at <= to_cycle;
    return girvan_zc_tb.mem_window;
  endfunction

  // why the op in the register is not taken in this cycle
  function automatic int slot_cause();
    if (girvan_zc_tb.dut.u_request.stall)
      return STALL;
    if (girvan_zc_tb.dut.u_request.bubble_due)
      return bubble_cause;
    if (girvan_zc_tb.dut.u_request.skid_valid)
      return SKID;
    return PORT;
  endfunction

  function automatic bit op_held(int e, op_kind_t kind);
    return girvan_zc_tb.dut.u_fill.op_valid && girvan_zc_tb.dut.u_fill.op_kind == kind
        && girvan_zc_tb.dut.u_fill.op_entry == e;
  endfunction

  function automatic bit op_loads(int e, op_kind_t kind);
    return (!girvan_zc_tb.dut.u_fill.op_valid || girvan_zc_tb.dut.u_request.op_take) && girvan_zc_tb.dut.u_fill.op_pick
        && girvan_zc_tb.dut.u_fill.op_pick_kind == kind && girvan_zc_tb.dut.u_fill.op_pick_entry == e;
  endfunction

  // a fill request of an entry that fetched before closes its turnaround
  function automatic void close_fill(int e, longint at);
    longint ends [STEPS + 1];
    int merge_waits;
    if (!window_covers(at) || !requested_before[e])
      return;
    window_fills++;
    turnaround_sum += at - mark[e][RETURN];
    fetch_sum += mark[e][RETURN] - requested_at[e];
    if (first_fill < 0)
      first_fill = at;
    last_fill = at;

    // a fill whose entry was freed and allocated again without fetching is counted apart
    if (allocations[e] != 1 || mark[e][FREE] < 0 || mark[e][RETURN] < 0) begin
      other_fills++;
      return;
    end
    ends[RETURN] = mark[e][RETURN];
    for (int k = MERGE; k < REQUEST; k++)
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
      for (int c = 0; c < CAUSES; c++)
        wait_sum[k][c] += waits[e][k][c];
    end

    // merge waits beyond the four stages, split by the cycles in which the pair refused one
    merge_waits = int'(ends[MERGE] - ends[RETURN]) - step_floor[0];
    if (merge_waits > 0) begin
      int refused;
      refused = merge_refusals[e] < merge_waits ? merge_refusals[e] : merge_waits;
      wait_sum[0][PAIR_REFUSED] += refused;
      wait_sum[0][PAIR_QUEUED] += merge_waits - refused;
    end

    // port waits between the free entry and the rise of req_ready that took its miss
    for (longint at_edge = ends[FREE] + 1; at_edge < ends[READY]; at_edge++) begin
      int cause;
      cause = at_edge > cycle - HISTORY ? port_cause[at_edge % HISTORY] : OTHER_REQUESTS;
      wait_sum[READY - 1][cause == READY_SET ? OTHER_REQUESTS : cause]++;
    end
    fills++;
  endfunction

  always @(posedge girvan_zc_tb.dut.u_fill.clk) begin
    if (summary && girvan_zc_tb.dut.u_fill.rst_n) begin
      logic stall;
      logic accept;
      logic skid_valid;

      stall = girvan_zc_tb.dut.u_request.stall;
      accept = girvan_zc_tb.dut.u_request.accept;
      skid_valid = girvan_zc_tb.dut.u_request.skid_valid;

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
        open = mark[e][FREE] < 0;

        // returns and merges
        if (girvan_zc_tb.dut.u_fill.mem_rd_valid && girvan_zc_tb.dut.u_fill.mem_rd_id == ID_W'(e)) begin
          mark[e][RETURN] = cycle;
          merge_refusals[e] = 0;
        end
        for (int p = 0; p < PAIRS; p++) begin
          if (girvan_zc_tb.dut.u_fill.merge_entry_q[p] == e && open) begin
            if (girvan_zc_tb.dut.u_fill.merge_grant[p])
              mark[e][MERGE] = cycle;
            if (merge_refused[p])
              merge_refusals[e]++;
          end
        end

        // finished, until a park reopens the entry
        if (girvan_zc_tb.dut.u_fill.state[e] == ENTRY_OWN && open) begin
          if (!girvan_zc_tb.dut.u_fill.finished_now[e])
            mark[e][FINISH] = -1;
          else if (mark[e][FINISH] < 0)
            mark[e][FINISH] = cycle;
        end

        // waits for the replay and the completion
        if (open && mark[e][FINISH] >= 0 && mark[e][FINISH] < cycle && mark[e][COMPLETE] < 0) begin
          int step;
          op_kind_t kind;
          bit replaying;
          replaying = mark[e][REPLAY] < 0 && girvan_zc_tb.dut.u_fill.has_waiters[e];
          step = replaying ? REPLAY - 1 : COMPLETE - 1;
          kind = replaying ? OP_REPLAY : OP_COMPLETE;
          if (op_held(e, kind)) begin
            if (!girvan_zc_tb.dut.u_request.op_take)
              waits[e][step][slot_cause()]++;
          end else if (!op_loads(e, kind)) begin
            if (!replaying && girvan_zc_tb.dut.u_fill.has_waiters[e])
              waits[e][step][WAITERS]++;
            else if (girvan_zc_tb.dut.u_fill.op_valid && !girvan_zc_tb.dut.u_request.op_take)
              waits[e][step][OP_HELD]++;
            else
              waits[e][step][OP_PRIORITY]++;
          end
        end

        // internal ops into S0
        if (girvan_zc_tb.dut.u_request.op_take && girvan_zc_tb.dut.u_fill.op_entry == e && open) begin
          if (girvan_zc_tb.dut.u_fill.op_kind == OP_REPLAY && mark[e][REPLAY] < 0)
            mark[e][REPLAY] = cycle;
          if (girvan_zc_tb.dut.u_fill.op_kind == OP_COMPLETE)
            mark[e][COMPLETE] = cycle;
        end

        // S2 decisions
        if (girvan_zc_tb.dut.u_request.s2_commit && girvan_zc_tb.dut.u_request.s2_entry == e) begin
          if (girvan_zc_tb.dut.u_request.s2_complete)
            mark[e][FREE] = cycle;
          if (girvan_zc_tb.dut.u_request.s2_alloc) begin
            allocations[e]++;
            mark[e][READY] = rise_s2;
            mark[e][ACCEPT] = accepted_s2;
            mark[e][ALLOCATE] = cycle;
          end
        end

        // fill request
        if (!girvan_zc_tb.dut.u_fill.issue_valid && girvan_zc_tb.dut.u_fill.issue_pick
            && girvan_zc_tb.dut.u_fill.issue_pick_entry == e)
          mark[e][ISSUE] = cycle;
        if (girvan_zc_tb.dut.u_fill.mem_rd_req_valid && girvan_zc_tb.dut.u_fill.mem_rd_req_ready
            && girvan_zc_tb.dut.u_fill.mem_rd_req_id == ID_W'(e)) begin
          close_fill(e, cycle);
          clear_entry(e);
          requested_before[e] = 1;
          requested_at[e] = cycle;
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
      if (girvan_zc_tb.dut.u_request.bubble_set)
        bubble_cause = girvan_zc_tb.dut.u_request.enters_two_half ? SECOND_BEAT : TAG_WRITE;
    end

    // a reset empties every fill, so no turnaround runs across it
    if (summary && !girvan_zc_tb.dut.u_fill.rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        clear_entry(e);
        mark[e][RETURN] = -1;
        requested_before[e] = 0;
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
              $display("      wait %s %6.2f", padded(cause_names[c], 48), real'(wait_sum[k][c]) / fills);
          total += real'(step_sum[k]) / fills;
        end
        $display("  %s %6.2f", padded("last return to request transferred", 38), total);
        $display("FILL TRACE turnaround %.2f cycles over all %0d fills of the window, %0d of them counted apart",
                 real'(turnaround_sum) / window_fills, window_fills, other_fills);
        $display("FILL TRACE an entry requested every %.2f cycles, %.2f of them from its request to its last return",
                 real'(turnaround_sum + fetch_sum) / window_fills, real'(fetch_sum) / window_fills);
      end
    end
  end
endmodule

bind zc_fill zc_fill_trace #(.ENTRIES(FILL_ENTRIES)) u_fill_trace ();
