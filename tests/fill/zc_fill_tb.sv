`timescale 1ns/1ps

module zc_fill_tb;
  import zc_model_pkg::*;
  import zc_fill_window_pkg::*;

  localparam logic [3:0] NODE_ID = 4'd6;
  localparam real PERIOD_NS = 0.888889;
  localparam real RING_PERIOD_NS = 5.0;

  // clocks and resets
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;

  // west
  logic req_valid = 0;
  logic req_ready;
  logic req_write = 0;
  logic [40:0] req_tile = 0;
  logic [1:0] req_code = 0;
  logic [7:0] req_mask = 0;
  logic [1023:0] req_wdata = 0;

  // east
  logic rsp_valid;
  logic [40:0] rsp_tile;
  logic [7:0] rsp_mask;
  logic [1023:0] rsp_data;

  // north
  logic mem_rd_req_valid;
  logic mem_rd_req_ready;
  logic [40:0] mem_rd_req_tile;
  logic [7:0] mem_rd_req_mask;
  logic [3:0] mem_rd_req_id;
  logic mem_rd_valid;
  logic [3:0] mem_rd_id;
  logic [2:0] mem_rd_sector;
  logic [255:0] mem_rd_data;
  logic mem_wr_valid;
  logic mem_wr_ready;
  logic [40:0] mem_wr_tile;
  logic [2:0] mem_wr_sector;
  logic mem_wr_last;
  logic [255:0] mem_wr_data;

  // south
  logic ring_in_valid = 0;
  logic [43:0] ring_in_flit = 0;
  logic ring_out_valid;
  logic [43:0] ring_out_flit;
  logic [31:0] scan_out;

  girvan_zc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (32'd0),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_write        (req_write),
    .req_tile         (req_tile),
    .req_code         (req_code),
    .req_mask         (req_mask),
    .req_wdata        (req_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_tile         (rsp_tile),
    .rsp_mask         (rsp_mask),
    .rsp_data         (rsp_data),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_tile  (mem_rd_req_tile),
    .mem_rd_req_mask  (mem_rd_req_mask),
    .mem_rd_req_id    (mem_rd_req_id),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_id        (mem_rd_id),
    .mem_rd_sector    (mem_rd_sector),
    .mem_rd_data      (mem_rd_data),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_ready     (mem_wr_ready),
    .mem_wr_tile      (mem_wr_tile),
    .mem_wr_sector    (mem_wr_sector),
    .mem_wr_last      (mem_wr_last),
    .mem_wr_data      (mem_wr_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_flit     (ring_in_flit),
    .ring_out_valid   (ring_out_valid),
    .ring_out_flit    (ring_out_flit),
    .ring_node_id     (NODE_ID)
  );

  zc_memory u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_req_valid (mem_rd_req_valid),
    .rd_req_ready (mem_rd_req_ready),
    .rd_req_tile  (mem_rd_req_tile),
    .rd_req_mask  (mem_rd_req_mask),
    .rd_req_id    (mem_rd_req_id),
    .rd_valid     (mem_rd_valid),
    .rd_id        (mem_rd_id),
    .rd_sector    (mem_rd_sector),
    .rd_data      (mem_rd_data),
    .wr_valid     (mem_wr_valid),
    .wr_ready     (mem_wr_ready),
    .wr_tile      (mem_wr_tile),
    .wr_sector    (mem_wr_sector),
    .wr_last      (mem_wr_last),
    .wr_data      (mem_wr_data)
  );

  string test_name = "";
  int seed = 1;
  bit trace = 0;
  longint trace_from = -1;
  longint trace_to = -1;
  longint cycle_limit = 40000;
  zc_random random;
  zc_model model;

  longint cycle = 0;
  int live_edges = 0;
  bit checks_armed = 0;
  int tag_serial = 0;

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_from=%d", trace_from));
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 300;
    random = new(seed);
    model = new();
  end

  initial begin
    #0.01;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // a request is offered from the edge before its earliest acceptance edge on
  class fill_request;
    bit write;
    tile_t tile;
    bit [1:0] code;
    bit [7:0] mask;
    bit [1023:0] lanes;
    longint at;
    longint offered = -1;
    longint accepted = -1;
    int edge_after_reset;
    zc_read read;
  endclass

  fill_request queue [$];
  fill_request current = null;

  // beats by read serial, for checks beyond the reference model
  bit [1023:0] low_beats [int];
  bit [1023:0] high_beats [int];

  // writeback seen on the north port
  bit writeback_open = 0;
  tile_t writeback_tile = 0;
  longint writeback_first_offer = 0;
  bit [7:0] writeback_sent = 0;
  sector_t writeback_data [8] = '{default: 0};
  longint accepted_writebacks = 0;
  longint fill_requests = 0;
  longint answered_beats = 0;

  function automatic tile_t tile_at(int set, int tag);
    return {mix({32'h51f0, tag[31:0]})[35:0], set[4:0]};
  endfunction

  function automatic tile_t new_tile(int set, int code);
    tile_t tile = tile_at(set, 20000 + tag_serial++);
    model.set_code(tile, code[1:0]);
    return tile;
  endfunction

  function automatic sector_t lane_of(bit [1023:0] lanes, int sector);
    return lanes[256 * (sector % 4) +: 256];
  endfunction

  function automatic void take_beat();
    zc_read entry;
    int half;
    string why;
    longint beat = cycle - 1;

    if ($isunknown({rsp_tile, rsp_mask})) begin
      fail("rsp_tile or rsp_mask unknown with rsp_valid");
      return;
    end
    entry = model.match_beat(rsp_tile, rsp_mask, rsp_data, beat, half, why);
    if (entry == null) begin
      fail(why);
      return;
    end
    answered_beats++;
    if (trace)
      $display("%0d beat %h mask %h for read %0d", beat, rsp_tile, rsp_mask, entry.serial);
    if (half == 0)
      low_beats[entry.serial] = rsp_data;
    else
      high_beats[entry.serial] = rsp_data;
    entry.done[half] = 1;
    entry.beat_cycle[half] = beat;
    if (beat < entry.due_cycle(half))
      fail($sformatf("read %0d of tile %h accepted at cycle %0d answers half %0d at cycle %0d, before cycle %0d",
                     entry.serial, entry.tile, entry.accepted, half, beat, entry.due_cycle(half)));
    if (entry.finished())
      model.retire(entry);
  endfunction

  function automatic void take_request();
    current.accepted = cycle;
    current.edge_after_reset = live_edges;
    if (current.write) begin
      model.write(current.tile, current.code, current.mask, current.lanes, cycle);
      if (trace)
        $display("%0d write %h code %0d mask %h", cycle, current.tile, current.code, current.mask);
    end else begin
      current.read = model.read(current.tile, current.code, current.mask, cycle);
      if (trace)
        $display("%0d read %0d %h code %0d mask %h", cycle, current.read.serial, current.tile, current.code,
                 current.mask);
    end
    current = null;
  endfunction

  function automatic void watch_north();
    if (mem_rd_req_valid && mem_rd_req_ready) begin
      fill_requests++;
      if (trace)
        $display("%0d fill request %h mask %h entry %0d", cycle, mem_rd_req_tile, mem_rd_req_mask, mem_rd_req_id);
    end
    if (mem_wr_valid && !writeback_open) begin
      writeback_open = 1;
      writeback_tile = mem_wr_tile;
      writeback_first_offer = cycle - 1;
      writeback_sent = 0;
    end
    if (mem_wr_valid && mem_wr_ready) begin
      if (mem_wr_tile == writeback_tile && !writeback_sent[mem_wr_sector]) begin
        writeback_sent[mem_wr_sector] = 1;
        writeback_data[mem_wr_sector] = mem_wr_data;
      end
      if (mem_wr_last) begin
        string why = model.writeback(writeback_tile, writeback_sent, writeback_data, writeback_first_offer);
        if (why != "")
          fail(why);
        if (trace)
          $display("%0d writeback of %h accepted, sectors %h", cycle, writeback_tile, writeback_sent);
        accepted_writebacks++;
        writeback_open = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    now_cycle = cycle;
    live_edges = rst_n ? live_edges + 1 : 0;

    if (checks_armed && rst_n) begin
      if ($isunknown({req_ready, rsp_valid, mem_rd_req_valid, mem_wr_valid}))
        fail("a valid or ready output is unknown");
      else if (live_edges <= 3 && (req_ready || rsp_valid || mem_rd_req_valid || mem_wr_valid))
        fail($sformatf("a valid or ready output is 1 at edge %0d after rst_n rose", live_edges));
      if (rsp_valid)
        take_beat();
      watch_north();
      if (current != null && req_ready)
        take_request();
      if (model.reads.size() > 0 && cycle - model.reads[0].accepted > 3000) begin
        fail($sformatf("read %0d of tile %h accepted at cycle %0d has no answer", model.reads[0].serial,
                       model.reads[0].tile, model.reads[0].accepted));
        model.retire(model.reads[0]);
      end
    end

    if (current == null && queue.size() > 0 && cycle + 1 >= queue[0].at) begin
      current = queue.pop_front();
      current.offered = cycle + 1;
    end
    req_valid <= current != null;
    if (current != null) begin
      req_write <= current.write;
      req_tile <= current.tile;
      req_code <= current.code;
      req_mask <= current.mask;
      req_wdata <= current.lanes;
    end else begin
      req_write <= random.chance(50);
      req_tile <= {random.next(), random.next()};
      req_code <= random.below(4);
      req_mask <= random.next();
      req_wdata <= random.lanes();
    end

    if (failures > failure_limit)
      finish_run();
  end

  // no valid or ready output while its reset is low
  task automatic check_outputs_low(string when);
    if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || mem_rd_req_valid !== 1'b0 || mem_wr_valid !== 1'b0)
      fail($sformatf("a valid or ready output of the clk domain is not 0 while rst_n is low (%s)", when));
  endtask

  always @(negedge rst_n) begin
    model.reset();
    writeback_open = 0;
    #0.001;
    if (checks_armed)
      check_outputs_low("just after it fell");
  end

  always @(clk)
    if (!rst_n && checks_armed) begin
      #0.001;
      check_outputs_low("at a clock edge");
    end

  always @(negedge ring_rst_n) begin
    #0.001;
    if (checks_armed && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not 0 just after ring_rst_n fell");
  end

  always @(ring_clk)
    if (!ring_rst_n && checks_armed) begin
      #0.001;
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is not 0 while ring_rst_n is low");
    end

  // requests
  function automatic fill_request send(bit write, tile_t tile, int code, bit [7:0] mask, longint at);
    fill_request item = new();
    item.write = write;
    item.tile = tile;
    item.code = code < 0 ? model.code_of(tile) : code[1:0];
    item.mask = mask;
    item.lanes = random.lanes();
    item.at = at;
    queue.push_back(item);
    return item;
  endfunction

  function automatic fill_request read(tile_t tile, bit [7:0] mask, longint at = 0);
    return send(0, tile, -1, mask, at);
  endfunction

  function automatic fill_request write(tile_t tile, int code, bit [7:0] mask, longint at = 0);
    return send(1, tile, code, mask, at);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_accepted(fill_request item, int limit = 3000);
    int waited = 0;
    while (item.accepted < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (item.accepted < 0)
      fail($sformatf("%0s of tile %h never accepted", item.write ? "write" : "read", item.tile));
  endtask

  function automatic bit memory_quiet();
    return u_memory.returns.size() == 0 && !mem_wr_valid && !mem_rd_req_valid && !mem_rd_valid;
  endfunction

  task automatic drain(int limit = 6000);
    int quiet = 0;
    longint start = cycle;
    while (quiet < 40) begin
      @(negedge clk);
      if (queue.size() == 0 && current == null && model.reads.size() == 0 && memory_quiet())
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d requests queued, %0d reads open, memory %0s", limit,
                       queue.size() + (current != null), model.reads.size(), memory_quiet() ? "quiet" : "busy"));
        finish_run();
      end
    end
  endtask

  // an empty cache and default memory behaviour
  task automatic fresh_start();
    drain();
    @(negedge clk);
    rst_n = 0;
    repeat (4) @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1;
    wait_cycles(6);
    u_memory.read_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    u_memory.fixed_delay = 8;
    u_memory.sector_delay = '{default: 0};
    u_memory.hold_returns = 0;
    u_memory.hold_write_ready_low = 0;
  endtask

  task automatic start_resets();
    #0.2;
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    repeat (2) @(posedge clk);
    checks_armed = 1;
    #(PERIOD_NS * 0.4);
    rst_n = 1;
    ring_rst_n = 1;
    wait_cycles(6);
    repeat (3) @(negedge ring_clk);
  endtask

  // windows of a case
  longint window_mark [WINDOWS];
  string case_name = "";
  int case_failures = 0;

  task automatic case_begin(string name);
    case_name = name;
    case_failures = failures;
    foreach (window_mark[window])
      window_mark[window] = window_cycles[window];
    $display("case %0s", name);
  endtask

  task automatic case_end(window_t required [$]);
    drain();
    foreach (window_mark[window])
      if (window_cycles[window] != window_mark[window])
        $display("case %0s: window %0s: %0d cycles", case_name, window_name[window],
                 window_cycles[window] - window_mark[window]);
    foreach (required[index])
      if (window_cycles[required[index]] == window_mark[required[index]])
        fail($sformatf("case %0s never reached the window: %0s", case_name, window_name[required[index]]));
    $display("case %0s: %0s", case_name, failures == case_failures ? "pass" : "FAIL");
  endtask

  // edges at which accesses were first offered and then taken, counted from the first edge at which the
  // entry of their tile could hand over. the port refuses the edges of the slot's internal ops, so the
  // offers are held to the range and the edges taken are reported
  int offered_at [int];
  int taken_at [int];

  function automatic void note_offset(fill_request item, tile_t tile);
    if (!ready_edge.exists(tile) || item.accepted < 0)
      return;
    offered_at[item.offered - ready_edge[tile]]++;
    taken_at[item.accepted - ready_edge[tile]]++;
  endfunction

  task automatic expect_offsets(int first, int last);
    string offers = "";
    string takes = "";
    foreach (offered_at[offset])
      offers = {offers, $sformatf(" %0d:%0d", offset, offered_at[offset])};
    foreach (taken_at[offset])
      takes = {takes, $sformatf(" %0d:%0d", offset, taken_at[offset])};
    $display("case %0s: accesses offered by edge from the hand-over%0s", case_name, offers);
    $display("case %0s: accesses taken by edge from the hand-over%0s", case_name, takes);
    for (int offset = first; offset <= last; offset++)
      if (!offered_at.exists(offset))
        fail($sformatf("case %0s offers no access at edge %0d from the hand-over", case_name, offset));
    offered_at.delete();
    taken_at.delete();
  endtask

  // a read that must return the memory's own value of a sector
  task automatic expect_memory(fill_request item, int sector, sector_t value);
    bit [1023:0] lanes;
    int serial = item.read.serial;
    if (!(sector < 4 ? low_beats.exists(serial) : high_beats.exists(serial))) begin
      fail($sformatf("read %0d of tile %h has no beat", serial, item.tile));
      return;
    end
    lanes = sector < 4 ? low_beats[serial] : high_beats[serial];
    if (lane_of(lanes, sector) !== value)
      fail($sformatf("read %0d of tile %h: sector %0d is %h, the memory returned %h", serial, item.tile, sector,
                     lane_of(lanes, sector), value));
  endtask

  // accesses around the hand-over, in a tile with a line and in one without
  task automatic run_hand_over(int kind);
    fill_request first;
    fill_request access;
    string names [3] = '{"hand_over_read_valid", "hand_over_read_missing", "hand_over_write"};
    case_begin(names[kind]);
    for (int present = 0; present < 2; present++) begin
      fresh_start();
      for (int gap = 0; gap < 31; gap++) begin
        tile_t tile = new_tile(gap, 3);
        if (present) begin
          void'(read(tile, 8'h03));
          drain();
          ready_edge.delete(tile);
        end
        first = read(tile, 8'h0c);
        wait_accepted(first);
        case (kind)
          0: access = read(tile, present ? 8'h03 : 8'h0c, first.accepted + gap);
          1: access = read(tile, 8'h30, first.accepted + gap);
          default: access = write(tile, 3, 8'h06, first.accepted + gap);
        endcase
        wait_accepted(access);
        drain();
        note_offset(access, tile);
        void'(read(tile, 8'hff));
        drain();
      end
    end
    expect_offsets(-2, 4);
    case_end('{HAND_OVER, S0_MATCH_MOVED, S1_HOLDS_HAND_OVER, S2_HOLDS_HAND_OVER, REPLAY_MEETS_REQUEST,
               COMPLETION_S1_MEETS_REQUEST, COMPLETION_S2_MEETS_REQUEST});
  endtask

  // a write behind waiting reads, and chains of entries behind one slot
  task automatic run_behind_follow();
    fill_request first;
    case_begin("behind_follow");
    fresh_start();
    for (int gap = 0; gap < 24; gap++) begin
      tile_t tile = new_tile(gap, 3);
      first = read(tile, 8'h0f);
      wait_accepted(first);
      void'(write(tile, 3, 8'h30, first.accepted + gap));
      void'(read(tile, 8'hff));
      drain();
      void'(read(tile, 8'hff));
      drain();
    end
    case_end('{BEHIND_FOLLOWS_TILE, HAND_OVER});
  endtask

  task automatic run_behind_chain();
    fill_request first;
    case_begin("behind_chain");
    fresh_start();
    for (int gap = 0; gap < 24; gap++) begin
      tile_t tile = new_tile(gap, 3);
      first = read(tile, 8'h03);
      wait_accepted(first);
      void'(read(tile, 8'h0c, first.accepted + gap));
      void'(write(tile, 3, 8'h30));
      void'(read(tile, 8'hc0));
      void'(write(tile, 3, 8'hc0));
      void'(read(tile, 8'hff));
      drain();
      void'(read(tile, 8'hff));
      drain();
    end
    case_end('{CHAIN_BEHIND_SLOT, BEHIND_FOLLOWS_TILE});
  endtask

  // four tiles of a set in ways 0 to 3, touched in that order, so way 0 is the next victim
  task automatic fill_set(int set, bit dirty, bit [7:0] mask, output tile_t tiles [4]);
    for (int index = 0; index < 4; index++) begin
      tiles[index] = new_tile(set, 3);
      if (dirty)
        void'(write(tiles[index], 3, mask));
      else
        void'(read(tiles[index], mask));
      drain();
    end
    foreach (tiles[index])
      void'(read(tiles[index], mask));
    drain();
  endtask

  task automatic wait_writeback_of(tile_t tile);
    int waited = 0;
    while (!mem_wr_valid && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!mem_wr_valid || mem_wr_tile != tile)
      fail($sformatf("case %0s: the writeback of tile %h did not start", case_name, tile));
  endtask

  // refetch during the writeback, recompression around a slot and a victim, a set pinned by slots
  task automatic run_refetch();
    tile_t tiles [4];
    fill_request evict;
    case_begin("refetch");
    fresh_start();
    for (int round = 0; round < 8; round++) begin
      fill_set(8 + round, 1, 8'h0f, tiles);
      u_memory.hold_write_ready_low = 1;
      evict = read(new_tile(8 + round, 3), 8'h0f);
      wait_writeback_of(tiles[0]);
      void'(read(tiles[0], 8'hf0));
      void'(read(tiles[0], 8'h0f, cycle + 1 + round % 3));
      if (round % 2 == 1)
        void'(write(tiles[0], 3, 8'h30));
      wait_cycles(6 + 3 * round);
      u_memory.hold_write_ready_low = 0;
      drain();
      void'(read(tiles[0], 8'hff));
      drain();
    end
    case_end('{REFETCH_WAITS, REFETCH_HANDS_OVER, S2_FETCH_WAITS_WRITEBACK});
  endtask

  task automatic run_recompress_slot();
    fill_request first;
    fill_request access;
    tile_t used [$];
    case_begin("recompress_slot");
    for (int present = 0; present < 2; present++) begin
      fresh_start();
      used.delete();
      for (int gap = 0; gap < 31; gap++) begin
        tile_t tile = new_tile(gap, 3);
        used.push_back(tile);
        if (present) begin
          void'(write(tile, 3, 8'h0f));
          drain();
          ready_edge.delete(tile);
        end
        first = read(tile, 8'hf0);
        wait_accepted(first);
        access = write(tile, 1, 8'h02, first.accepted + gap);
        void'(read(tile, 8'h03));
        wait_accepted(access);
        drain();
        note_offset(access, tile);
        void'(read(tile, 8'hff));
        drain();
      end

      // evictions send the dirty live sectors of the new code alone
      for (int set = 0; set < 31; set++)
        for (int index = 0; index < 4; index++)
          void'(read(new_tile(set, 2), 8'h0f));
      drain();
    end
    expect_offsets(-2, 4);
    case_end('{RECOMPRESS_BEHIND_SLOT, S0_MATCH_MOVED});
  endtask

  task automatic run_recompress_victim();
    tile_t tiles [4];
    fill_request evict;
    case_begin("recompress_victim");
    fresh_start();
    for (int offset = 0; offset < 14; offset++) begin
      int set = 2 * offset;
      fill_set(set, 1, 8'h0f, tiles);
      evict = read(new_tile(set, 3), 8'h0f);
      wait_accepted(evict);
      void'(write(tiles[0], 1, 8'h01, evict.accepted + offset));
      void'(read(tiles[0], 8'h03));
      drain();
      void'(read(tiles[0], 8'h03));
      drain();
    end
    case_end('{VICTIM_WRITE_BEFORE_CUT, VICTIM_WRITE_AFTER_CUT});
  endtask

  // three ways pinned by entries whose returns are late, the fourth by a slot
  task automatic run_pinned_set();
    tile_t tiles [4];
    fill_request last;
    fill_request newcomer;
    case_begin("pinned_set");
    fresh_start();
    for (int round = 0; round < 8; round++) begin
      int set = 3 + round;
      for (int index = 0; index < 4; index++) begin
        tiles[index] = new_tile(set, 3);
        void'(read(tiles[index], index < 3 ? 8'h0f : 8'h03));
        drain();
      end
      u_memory.sector_delay = '{default: 0};
      for (int sector = 4; sector < 8; sector++)
        u_memory.sector_delay[sector] = 200;
      u_memory.sector_delay[2] = 6 + round;
      u_memory.sector_delay[3] = 6 + round;
      for (int index = 0; index < 3; index++)
        void'(read(tiles[index], 8'hf0));
      last = read(tiles[3], 8'h0c);
      newcomer = read(new_tile(set, 3), 8'h03);
      wait_accepted(newcomer, 400);

      // every entry is busy, so the port counts the hand-over as the free entry and takes the waiting
      // miss at the next edge
      if (!hand_edge.exists(tiles[3]) || newcomer.accepted != hand_edge[tiles[3]] + 1)
        fail($sformatf("the miss waiting for an entry was taken at edge %0d, the hand-over that freed one was at %0d",
                       newcomer.accepted, hand_edge.exists(tiles[3]) ? hand_edge[tiles[3]] : -1));
      drain();
      u_memory.sector_delay = '{default: 0};
      foreach (tiles[index])
        void'(read(tiles[index], 8'hff));
      void'(read(newcomer.tile, 8'h03));
      drain();
    end
    case_end('{CLAIM_FAILS_ON_SLOT, CLAIM_RETRIED});
  endtask

  // a lower code behind a retire slot drops a sector that the slot installs, and a read then fetches
  // it again. it must return the memory's value, not the dropped data
  task automatic run_dropped_sector_refetch();
    fill_request fetch;
    case_begin("dropped_sector_refetch");
    fresh_start();
    for (int gap = 0; gap < 16; gap++) begin
      tile_t tile = new_tile(gap, 3);
      fill_request first = write(tile, 3, 8'h10);
      wait_accepted(first);
      void'(write(tile, 0, 8'h00, first.accepted + gap));
      fetch = send(0, tile, 3, 8'h10, 0);
      drain();
      expect_memory(fetch, 4, memory_value(tile, 4));
      void'(send(0, tile, 3, 8'h10, 0));
      drain();
    end
    case_end('{RECOMPRESS_BEHIND_SLOT, DROPPED_MERGE_LANDS, MERGE_FROM_RETURN});
  endtask

  // the last merge refused in the hand-over cycle
  task automatic run_last_merge_refused();
    tile_t resident;
    tile_t tiles [4];
    fill_request first;
    case_begin("last_merge_refused");
    fresh_start();
    resident = new_tile(30, 2);
    void'(read(resident, 8'h0f));
    drain();
    fill_set(29, 1, 8'h0f, tiles);
    for (int kind = 0; kind < 3; kind++)
      for (int gap = 1; gap < 20; gap++) begin
        tile_t tile = new_tile(gap % 28, 0);
        first = read(tile, 8'h01);
        wait_accepted(first);
        case (kind)
          0: void'(read(resident, 8'h0f, first.accepted + gap));
          1: void'(write(resident, 2, 8'h0f, first.accepted + gap));
          default: void'(write(new_tile(29, 3), 3, 8'h0f, first.accepted + gap - 6));
        endcase
        drain();
        void'(read(tile, 8'h01));
        drain();
      end
    void'(read(resident, 8'h0f));
    case_end('{LAST_MERGE_REFUSED_READ, LAST_MERGE_REFUSED_WRITEBACK, LAST_MERGE_REFUSED_WRITE,
               MERGE_FROM_RETURN});
  endtask

  // fill requests from S2 against a busy port, wanted sectors and a writeback, and quick returns
  task automatic run_request_from_s2();
    tile_t tiles [4];
    tile_t pool [$];
    case_begin("request_from_s2");
    fresh_start();

    // port held
    for (int round = 0; round < 4; round++) begin
      u_memory.read_ready_percent = 0;
      for (int index = 0; index < 3; index++)
        void'(read(new_tile(4 * round + index, 3), 8'h0f));
      wait_cycles(12 + 5 * round);
      u_memory.read_ready_percent = 100;
      drain();
    end

    // a victim's missing sectors during its writeback
    for (int round = 0; round < 3; round++) begin
      fill_set(20 + round, 1, 8'h0f, tiles);
      u_memory.hold_write_ready_low = 1;
      void'(read(new_tile(20 + round, 3), 8'h0f));
      wait_writeback_of(tiles[0]);
      void'(read(tiles[0], 8'hf0));
      wait_cycles(20);
      u_memory.hold_write_ready_low = 0;
      drain();
      void'(read(tiles[0], 8'hff));
      drain();
    end

    // returns in the first cycle after the request, with the port ready at random
    u_memory.fixed_delay = 1;
    for (int index = 0; index < 12; index++)
      pool.push_back(new_tile(24 + index % 4, random.below(4)));
    for (int round = 0; round < 3; round++) begin
      u_memory.read_ready_percent = round == 0 ? 100 : 50;
      for (int index = 0; index < 120; index++) begin
        tile_t tile = pool[random.below(pool.size())];
        if (random.chance(40))
          void'(write(tile, random.chance(80) ? model.code_of(tile) : random.below(4),
                      random.chance(50) ? 8'h0f : 8'hf0));
        else
          void'(read(tile, random.next()));
        while (queue.size() > 2)
          @(negedge clk);
      end
      drain();
    end
    case_end('{S2_ISSUE, S2_FETCH_PORT_BUSY, S2_FETCH_BEHIND_WANTED, S2_FETCH_WAITS_WRITEBACK, FAST_RETURN});
  endtask

  // a reset of each domain in the middle of a fill
  task automatic run_reset_clk();
    fill_request first;
    fill_request first_access;
    tile_t tile;
    case_begin("reset_clk");
    fresh_start();
    for (int round = 0; round < 8; round++) begin
      tile = new_tile(round, 3);
      first = read(tile, 8'hff);
      void'(write(tile, 3, 8'h0f));
      void'(read(new_tile(round + 8, 2), 8'h0f));
      wait_accepted(first);
      while (!ready_edge.exists(tile) && cycle - first.accepted < 200)
        @(negedge clk);
      wait_cycles(round);
      #(PERIOD_NS * (0.1 + 0.1 * (round % 4)));
      rst_n = 0;
      queue.delete();
      current = null;
      first_access = read(tile, 8'hff);
      repeat (3 + round % 2) @(posedge clk);
      #(PERIOD_NS * 0.3);
      rst_n = 1;
      wait_accepted(first_access, 40);
      if (first_access.edge_after_reset != 4)
        fail($sformatf("the read offered through rst_n was accepted at edge %0d after it rose, not at the fourth",
                       first_access.edge_after_reset));
      drain();
      if (u_memory.returns.size() != 0)
        fail("returns from before rst_n are still queued");
    end
    case_end('{RESET_MID_FILL});
  endtask

  // ring access without other traffic on the ring
  bit [43:0] ring_answers [$];

  always @(posedge ring_clk)
    if (ring_rst_n && ring_out_valid && ring_out_flit[43:42] >= 2 && ring_out_flit[41:38] == NODE_ID)
      ring_answers.push_back(ring_out_flit);

  task automatic ring_post(bit [1:0] kind, bit [5:0] index, bit [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_flit = {kind, NODE_ID, index, data};
    @(negedge ring_clk);
    ring_in_valid = 0;
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_expect(bit [1:0] kind, bit [5:0] index, bit [31:0] data);
    int waited = 0;
    while (ring_answers.size() == 0 && waited < 8) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_answers.size() == 0)
      fail($sformatf("no ring answer for register %0d", index));
    else if (ring_answers[0] != {kind, NODE_ID, index, data})
      fail($sformatf("ring answer %h, expected %h", ring_answers[0], {kind, NODE_ID, index, data}));
    ring_answers.delete();
  endtask

  task automatic run_reset_ring();
    fill_request first;
    tile_t tile;
    case_begin("reset_ring");
    fresh_start();
    for (int round = 0; round < 4; round++) begin
      ring_answers.delete();
      ring_post(2'd1, 6'd0, 32'h0000_000f);
      ring_expect(2'd3, 6'd0, 32'h0000_000f);
      tile = new_tile(round, 3);
      first = read(tile, 8'hff);
      void'(write(tile, 3, 8'hf0));
      void'(read(tile, 8'h0f));
      wait_accepted(first);
      while (!ready_edge.exists(tile) && cycle - first.accepted < 200)
        @(negedge clk);
      wait_cycles(round);
      #(PERIOD_NS * 0.3);
      ring_rst_n = 0;
      void'(read(tile, 8'hff));
      repeat (3) @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.4);
      ring_rst_n = 1;

      // of flits at the second and third ring edges after the release only the second is answered
      ring_answers.delete();
      @(posedge ring_clk);
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_flit = {2'd0, NODE_ID, 6'd0, 32'h0};
      @(negedge ring_clk);
      ring_in_flit = {2'd0, NODE_ID, 6'd1, 32'h0};
      @(negedge ring_clk);
      ring_in_valid = 0;
      wait_ring_cycles(6);
      if (ring_answers.size() != 1)
        fail($sformatf("%0d answers to the flits at the second and third ring edges after ring_rst_n",
                       ring_answers.size()));
      else if (ring_answers[0] != {2'd2, NODE_ID, 6'd1, 32'h0})
        fail($sformatf("ring answer %h after ring_rst_n, expected %h", ring_answers[0], {2'd2, NODE_ID, 6'd1, 32'h0}));
      ring_answers.delete();
      ring_post(2'd0, 6'd0, 32'h0);
      ring_expect(2'd2, 6'd0, 32'h0);
      drain();
      void'(read(tile, 8'hff));
      drain();
    end
    case_end('{RING_RESET_MID_FILL});
  endtask

  // random traffic on few tiles, for the internal checks
  task automatic run_random();
    tile_t pool [$];
    case_begin("fill_random");
    fresh_start();
    for (int index = 0; index < 14; index++)
      pool.push_back(new_tile(index % 3 == 0 ? 5 : (index % 3 == 1 ? 9 : 13), random.below(4)));
    for (int phase = 0; phase < 6; phase++) begin
      u_memory.fixed_delay = phase % 2 == 0 ? 0 : random.between(1, 4);
      u_memory.delay_min = 1;
      u_memory.delay_max = random.between(4, 30);
      u_memory.read_ready_percent = random.between(40, 100);
      u_memory.write_ready_percent = random.between(30, 100);
      for (int index = 0; index < 300; index++) begin
        tile_t tile = pool[random.below(pool.size())];
        int pick = random.below(100);
        if (pick < 40)
          void'(write(tile, random.chance(75) ? model.code_of(tile) : random.below(4),
                      random.chance(50) ? (8'h0f & random.next()) | 8'h01 : (8'hf0 & random.next()) | 8'h10));
        else
          void'(read(tile, random.next(), random.chance(30) ? cycle + random.below(4) : 0));
        while (queue.size() > 1)
          @(negedge clk);
      end
      drain();
    end
    case_end('{HAND_OVER, S0_MATCH_MOVED, BEHIND_FOLLOWS_TILE});
  endtask

  function automatic void finish_run();
    $display("summary: %0d beats, %0d fill requests, %0d writebacks, %0d cycles", answered_beats, fill_requests,
             accepted_writebacks, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    if (failures > 0)
      $fatal(1, "bench failed");
    $finish;
  endfunction

  // reads that name no live sector never park, so a stream of them on a tile whose entry is finished
  // must not hold its hand-over back, and the read waiting on that entry is answered within the stream
  task automatic run_no_live_stream();
    case_begin("no_live_stream");
    fresh_start();
    for (int round = 0; round < 4; round++) begin
      tile_t tile = new_tile(5 + round, 3);
      fill_request first;

      // the tile is resident, so the stream hits the tag and leaves no empty slot for a tag write
      void'(write(tile, 3, 8'h01));
      drain();
      first = read(tile, 8'h10);
      for (int index = 0; index < 200; index++)
        void'(send(0, tile, 0, 8'h02, 0));
      wait_accepted(first);
      while (!first.read.finished() && queue.size() > 0)
        @(negedge clk);
      if (!first.read.finished())
        fail($sformatf("read of tile %h parked on its fill was not answered while 200 reads naming no live sector passed",
                       tile));
      drain();
    end
    case_end('{HAND_OVER});
  endtask

  // a lower code drops sectors whose merges are already chosen, while the sectors it keeps still wait
  // for their choice, so the entry must not hand over on a count of chosen merges
  task automatic run_drop_chosen();
    fill_request first;
    case_begin("drop_chosen");
    fresh_start();
    for (int gap = 0; gap < 31; gap++) begin
      tile_t tile = new_tile(gap, 3);
      first = write(tile, 3, 8'hf0);
      wait_accepted(first);
      void'(write(tile, 2, 8'h0f, first.accepted + gap));
      drain();
      void'(read(tile, 8'hff));
      drain();
    end
    case_end('{});
  endtask

  initial begin
    #0.001;
    u_memory.reseed(mix(seed + 29));
    start_resets();
    case (test_name)
      "hand_over_read_valid": run_hand_over(0);
      "hand_over_read_missing": run_hand_over(1);
      "hand_over_write": run_hand_over(2);
      "behind_follow": run_behind_follow();
      "behind_chain": run_behind_chain();
      "refetch": run_refetch();
      "recompress_slot": run_recompress_slot();
      "recompress_victim": run_recompress_victim();
      "pinned_set": run_pinned_set();
      "dropped_sector_refetch": run_dropped_sector_refetch();
      "last_merge_refused": run_last_merge_refused();
      "request_from_s2": run_request_from_s2();
      "reset_clk": run_reset_clk();
      "reset_ring": run_reset_ring();
      "drop_chosen": run_drop_chosen();
      "no_live_stream": run_no_live_stream();
      "fill_random": run_random();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    if (model.reads.size() != 0)
      fail($sformatf("%0d reads never answered", model.reads.size()));
    finish_run();
  end

  // watchdog
  always @(negedge clk)
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end

endmodule
