`timescale 1ns/1ps

module girvan_zc_tb #(
  parameter int FILL_ENTRIES = 4
);
  import zc_model_pkg::*;

  localparam logic [3:0] NODE_ID = 4'd9;
  localparam real RING_PERIOD_NS = 5.0;

  // clocks and resets
  real period_ns = 0.888889;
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

  // a netlist has no parameters and the sign-off bench may not override the design's, so the entry count
  // reaches the design only in RTL runs that define ZC_RTL_ENTRIES
`ifdef ZC_RTL_ENTRIES
  girvan_zc #(
    .FILL_ENTRIES(FILL_ENTRIES)
  ) dut (
`else
  girvan_zc dut (
`endif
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

  string test_name = "random";
  int seed = 1;
  int seeds = 1;
  int round_trip = 32;
  bit trace = 0;
  zc_random random;
  zc_model model;
  zc_residency residency;

  longint cycle = 0;
  longint ring_cycle = 0;
  int live_edges = 0;
  bit checks_armed = 0;
  bit ring_checks_armed = 0;

  // statistics
  longint accepted_reads = 0;
  longint accepted_writes = 0;
  longint beats = 0;
  longint sure_beats = 0;
  longint late_sure_beats = 0;
  longint returned_sectors = 0;
  longint writeback_transfers = 0;
  longint accepted_writebacks = 0;
  longint fill_requests = 0;

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("round_trip=%d", round_trip));
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    random = new(seed);
    model = new();
    residency = new();
  end

  // clocks
  initial begin
    #0.01;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // west driver state
  typedef struct {
    bit write;
    tile_t tile;
    int code;
    int mask_kind;
    bit [7:0] mask;
    int gap;
  } request_t;

  localparam int MASK_GIVEN = 0;
  localparam int MASK_SOME_LIVE = 1;
  localparam int MASK_ALL_LIVE = 2;

  request_t requests [$];
  bit presenting = 0;
  longint presented_since = 0;
  longint ready_low_due = -1;
  bit touched [tile_t];
  bit ready_seen = 0;
  bit first_ready_took = 0;
  longint sectors_at_reset = 0;
  longint requests_at_reset = 0;

  // sector events and writes per cycle
  int events [4096] = '{default: 0};
  bit write_at [4096] = '{default: 0};

  // tiles that must stay resident, tiles whose next read must fetch, and hits that must not wait
  bit keep_resident [tile_t];
  bit must_fetch [tile_t];
  int steady_left = 0;

  // north observation
  bit writeback_open = 0;
  tile_t writeback_tile = 0;
  longint writeback_first_offer = 0;
  bit [7:0] writeback_sent = 0;
  sector_t writeback_data [8] = '{default: 0};
  int writeback_count = 0;
  bit last_wr_valid = 0;
  bit last_wr_transfer = 0;
  longint writeback_offer_edge = 0;
  realtime sector_times [$];

  // figures
  bit hit_window = 0;
  longint hit_window_sectors = 0;
  bit mem_window = 0;
  longint mem_window_sectors = 0;
  longint mem_window_returns = 0;

  // fill entry timing in the memory window
  longint fill_issued_at [16] = '{default: -1};
  longint last_return_at [16] = '{default: -1};
  longint entry_period_sum = 0;
  longint entry_fetch_sum = 0;
  longint entry_periods = 0;

  typedef struct {
    zc_read entry;
    int half;
    longint beat;
    longint late;
  } late_t;
  late_t late_beats [$];
  late_t judged [$];

  // per-tile records for directed checks
  bit keep_going = 0;
  int review_mark = 0;
  int review_failed = 0;
  bit review_done = 0;
  longint accept_log [$];
  bit [1023:0] write_lanes [tile_t];
  longint write_accepted_at [tile_t];
  bit [1023:0] beat_low [tile_t];
  bit [1023:0] beat_high [tile_t];
  int fill_count [tile_t];
  int fill_entry_of [tile_t];
  int writebacks_of [tile_t];
  bit [7:0] id_outstanding [16] = '{default: 0};
  bit [15:0] ids_used = 0;
  int fetching_peak = 0;

  function automatic void note_event(longint at, int count);
    events[at % 4096] += count;
  endfunction

  function automatic bit write_between(longint first, longint last);
    if (first < 0)
      first = 0;
    for (longint at = first; at <= last; at++)
      if (write_at[at % 4096])
        return 1;
    return 0;
  endfunction

  function automatic int events_between(longint first, longint last);
    int total = 0;
    if (first < 0)
      first = 0;
    for (longint at = first; at <= last; at++)
      total += events[at % 4096];
    return total;
  endfunction

  function automatic void finish_run();
    $display("summary: %0d reads, %0d writes, %0d beats (%0d of sure hits, %0d of them late), %0d fills, %0d sectors returned, %0d writebacks of %0d sectors",
             accepted_reads, accepted_writes, beats, sure_beats, late_sure_beats, fill_requests,
             returned_sectors, accepted_writebacks, writeback_transfers);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    if (review_failed > 0)
      $error("%0d of six review cases failed", review_failed);

    // a failed run must end with a non-zero exit status, so that make stops on it
    if (failures > 0 || review_failed > 0)
      $fatal(1, "bench failed");
    $finish;
  endfunction

  // beat at the east port
  function automatic void take_beat();
    zc_read entry;
    int half;
    string why;
    longint beat = cycle - 1;
    longint due;

    if ($isunknown({rsp_tile, rsp_mask})) begin
      fail("rsp_tile or rsp_mask unknown with rsp_valid");
      return;
    end
    if (rsp_mask[7:4] == 0)
      beat_low[rsp_tile] = rsp_data;
    else
      beat_high[rsp_tile] = rsp_data;
    entry = model.match_beat(rsp_tile, rsp_mask, rsp_data, beat, half, why);
    if (entry == null) begin
      fail(why);
      return;
    end
    if (must_fetch.exists(rsp_tile))
      fail($sformatf("read of tile %h after rst_n answered without a fill request", rsp_tile));
    beats++;
    if (trace)
      $display("%0d beat %h mask %h for read %0d%s", beat, rsp_tile, rsp_mask, entry.serial, entry.sure ? " sure" : "");
    entry.done[half] = 1;
    entry.beat_cycle[half] = beat;
    if (hit_window_covers(entry.accepted))
      hit_window_sectors += count_ones(rsp_mask);

    due = entry.due_cycle(half);
    if (beat < due)
      fail($sformatf("read %0d of tile %h accepted at cycle %0d answers half %0d at cycle %0d, before cycle %0d",
                     entry.serial, entry.tile, entry.accepted, half, beat, due));
    if (entry.sure) begin
      late_t item;
      sure_beats++;
      if (beat > due) begin
        late_sure_beats++;
        item.entry = entry;
        item.half = half;
        item.beat = beat;
        item.late = beat - due;
        late_beats.push_back(item);
      end
    end
    if (entry.finished()) begin
      bit on_time = 1;
      for (int index = 0; index < 2; index++)
        if (entry.named[index] && entry.beat_cycle[index] != entry.due_cycle(index))
          on_time = 0;
      model.retire(entry);
      residency.on_read_done(entry, on_time);
    end
  endfunction

  longint hit_window_from = 0;
  longint hit_window_to = -1;

  function automatic bit hit_window_covers(longint at);
    return at >= hit_window_from && (hit_window_to < 0 || at < hit_window_to) && hit_window;
  endfunction

  // a hit beat is due five cycles after acceptance (the second half six), and only a bank conflict may
  // delay it. That needs a depth-test write ahead of the read, accepted at most four cycles plus the delays
  // before it, and a writeback read or fill merge that refuses the write. So the delay may not exceed the
  // sector events that could compete (sectors offered on mem_wr, returned on mem_rd, or written by writes
  // that may have parked), counted from 256 cycles before acceptance, because merges wait for their line,
  // to 16 cycles after the beat, because a writeback reads a few cycles before it offers.
  function automatic void judge_late_beats();
    while (late_beats.size() > 0 && late_beats[0].beat + 16 <= cycle) begin
      late_t item = late_beats.pop_front();
      int allowed = events_between(item.entry.accepted - 256, item.beat + 16);
      longint held = 2;
      bit write_ahead;

      // a write that was itself held stays in the pipeline longer, as earlier late hits show
      foreach (judged[index])
        if (judged[index].entry.accepted >= item.entry.accepted - 16 && judged[index].late + 2 > held)
          held = judged[index].late + 2;
      write_ahead = write_between(item.entry.accepted - 4 - item.late - held, item.entry.accepted - 1);
      judged.push_back(item);
      while (judged.size() > 0 && judged[0].entry.accepted < item.entry.accepted - 64)
        void'(judged.pop_front());
      if (trace)
        $display("%0d late hit read %0d by %0d, %0d sector events, %0s write ahead", item.beat, item.entry.serial,
                 item.late, allowed, write_ahead ? "a" : "no");
      if (item.late > allowed || !write_ahead)
        fail($sformatf("hit read %0d of tile %h accepted at cycle %0d: half %0d left %0d cycles late with %0d competing sector events and %0s write ahead",
                       item.entry.serial, item.entry.tile, item.entry.accepted, item.half, item.late, allowed,
                       write_ahead ? "a" : "no"));
    end
  endfunction

  // west acceptance
  request_t current = '{default: 0};
  bit [1:0] current_code = 0;
  bit [7:0] current_mask = 0;
  bit [1023:0] current_data = 0;

  function automatic void take_request();
    touched[current.tile] = 1;
    accept_log.push_back(cycle);
    if (steady_left > 0)
      steady_left--;
    if (current.write) begin
      bit [7:0] written = current_mask & live_sectors(current_code);
      bit sure;
      accepted_writes++;
      write_at[cycle % 4096] = 1;
      write_lanes[current.tile] = current_data;
      write_accepted_at[current.tile] = cycle;
      model.write(current.tile, current_code, current_mask, current_data, cycle);
      sure = residency.on_write(current.tile, current_code, written, cycle);
      if (trace)
        $display("%0d write %h code %0d mask %h%s", cycle, current.tile, current_code, current_mask,
                 sure ? " sure" : "");
      if (!sure)
        note_event(cycle, count_ones(written));
      if (hit_window_covers(cycle))
        hit_window_sectors += count_ones(written);
    end else begin
      zc_read entry = model.read(current.tile, current_code, current_mask, cycle);
      accepted_reads++;
      residency.on_read(entry);
      if (trace)
        $display("%0d read %0d %h code %0d mask %h%s", cycle, entry.serial, current.tile, current_code,
                 current_mask, entry.sure ? " sure" : "");
      if (current_mask[3:0] != 0 && current_mask[7:4] != 0)
        ready_low_due = cycle + 1;
    end
  endfunction

  function automatic void choose_fields();
    current_code = current.code < 0 || !current.write ? model.code_of(current.tile) : current.code[1:0];
    current_data = random.lanes();
    current_mask = current.mask;
    if (current.mask_kind != MASK_GIVEN) begin
      bit [7:0] live = live_sectors(current_code);
      if (current.write) begin
        int half = current_code == 3 ? random.below(2) : 0;
        bit [7:0] pick = live & (half == 0 ? 8'h0f : 8'hf0);
        if (current.mask_kind == MASK_SOME_LIVE)
          pick = pick & (random.next() | (8'h01 << (4 * half)));
        current_mask = pick;
      end else if (current.mask_kind == MASK_ALL_LIVE)
        current_mask = live;
      else begin
        bit [7:0] pick = live & random.next();
        current_mask = pick != 0 ? pick : live & (8'h01 << random.below(count_ones(live)));
      end
    end
  endfunction

  // one clk edge
  always @(posedge clk) begin
    cycle++;
    now_cycle = cycle;
    live_edges = rst_n ? live_edges + 1 : 0;

    // synchronizer release
    if (checks_armed && rst_n && live_edges <= 3 && (req_ready || rsp_valid || mem_rd_req_valid || mem_wr_valid))
      fail($sformatf("a valid or ready output is 1 at edge %0d after rst_n rose", live_edges));
    events[(cycle + 2048) % 4096] = 0;
    write_at[(cycle + 2048) % 4096] = 0;

    if (rst_n && checks_armed) begin

      // east
      if ($isunknown(rsp_valid))
        fail("rsp_valid unknown");
      else if (rsp_valid)
        take_beat();

      // north
      if ($isunknown({mem_wr_valid, mem_rd_req_valid, req_ready}))
        fail("a valid or ready output is unknown");
      if (mem_rd_valid && u_memory.return_genuine) begin
        returned_sectors++;
        id_outstanding[mem_rd_id][mem_rd_sector] = 0;
        if (trace)
          $display("%0d return entry %0d sector %0d", cycle, mem_rd_id, mem_rd_sector);
        note_event(cycle, 1);
        sector_times.push_back($realtime);
        last_return_at[mem_rd_id] = cycle;
        if (mem_window) begin
          mem_window_sectors++;
          mem_window_returns++;
        end
      end
      if (mem_rd_req_valid && mem_rd_req_ready) begin
        int fetching;
        fetching = 0;
        fill_requests++;
        fill_count[mem_rd_req_tile] = fill_count.exists(mem_rd_req_tile) ? fill_count[mem_rd_req_tile] + 1 : 1;
        fill_entry_of[mem_rd_req_tile] = mem_rd_req_id;
        id_outstanding[mem_rd_req_id] |= mem_rd_req_mask;
        ids_used[mem_rd_req_id] = 1;
        foreach (id_outstanding[id])
          fetching += id_outstanding[id] != 0;
        if (fetching > fetching_peak)
          fetching_peak = fetching;
        if (mem_window && fill_issued_at[mem_rd_req_id] >= 0) begin
          entry_period_sum += cycle - fill_issued_at[mem_rd_req_id];
          entry_fetch_sum += last_return_at[mem_rd_req_id] - fill_issued_at[mem_rd_req_id];
          entry_periods++;
        end
        fill_issued_at[mem_rd_req_id] = cycle;
        if (trace)
          $display("%0d fill request %h mask %h entry %0d", cycle, mem_rd_req_tile, mem_rd_req_mask, mem_rd_req_id);
        if (!touched.exists(mem_rd_req_tile))
          fail($sformatf("fill request for tile %h, which was not requested since reset", mem_rd_req_tile));
        if (keep_resident.exists(mem_rd_req_tile))
          fail($sformatf("fill request for tile %h, which is among the two most recently used of its set",
                         mem_rd_req_tile));
        must_fetch.delete(mem_rd_req_tile);
      end
      if (mem_wr_valid && (!last_wr_valid || last_wr_transfer)) begin
        note_event(cycle, 1);
        writeback_offer_edge = cycle - 1;
      end
      if (mem_wr_valid && !writeback_open) begin
        writeback_open = 1;
        writeback_tile = mem_wr_tile;
        writeback_first_offer = cycle - 1;
        writeback_sent = 0;
        writeback_count = 0;
      end
      last_wr_valid = mem_wr_valid;
      last_wr_transfer = mem_wr_valid && mem_wr_ready;
      if (mem_wr_valid && mem_wr_ready) begin
        writeback_transfers++;
        writeback_count++;
        sector_times.push_back($realtime);
        if (mem_window)
          mem_window_sectors++;
        if (mem_wr_tile == writeback_tile && !writeback_sent[mem_wr_sector]) begin
          writeback_sent[mem_wr_sector] = 1;
          writeback_data[mem_wr_sector] = mem_wr_data;
        end
        if (trace && mem_wr_last)
          $display("%0d writeback of %h accepted, offered from %0d", cycle, writeback_tile, writeback_first_offer);
        if (mem_wr_last) begin
          string why;
          writebacks_of[writeback_tile] = writebacks_of.exists(writeback_tile) ? writebacks_of[writeback_tile] + 1 : 1;
          why = model.writeback(writeback_tile, writeback_sent, writeback_data, writeback_first_offer,
                                writeback_offer_edge);
          if (why != "")
            fail(why);
          accepted_writebacks++;
          writeback_open = 0;
        end
      end

      // west
      if (ready_low_due == cycle) begin
        if (req_ready)
          fail("req_ready is 1 in the cycle after a read of both halves was accepted");
        ready_low_due = -1;
      end
      if (req_ready && !ready_seen) begin
        ready_seen = 1;
        first_ready_took = presenting;
      end
      if (steady_left > 0 && presenting && !req_ready)
        fail($sformatf("req_ready is 0 in a stream of hits to tile %h that change no code or valid bit",
                       current.tile));
      if (presenting && req_ready) begin
        take_request();
        presenting = 0;
      end
      if (presenting && cycle - presented_since > 4000) begin
        fail($sformatf("request for tile %h offered since cycle %0d and never accepted", current.tile,
                       presented_since));
        if (!keep_going)
          finish_run();
        presenting = 0;
      end

      judge_late_beats();
      if (model.reads.size() > 0 && cycle - model.reads[0].accepted > 1500) begin
        fail($sformatf("read %0d of tile %h accepted at cycle %0d has no answer", model.reads[0].serial,
                       model.reads[0].tile, model.reads[0].accepted));
        model.retire(model.reads[0]);
      end
    end

    // next request
    if (!presenting && requests.size() > 0) begin
      if (requests[0].gap > 0)
        requests[0].gap--;
      else begin
        current = requests.pop_front();
        choose_fields();
        presenting = 1;
        presented_since = cycle;
      end
    end
    req_valid <= presenting;
    if (presenting) begin
      req_write <= current.write;
      req_tile <= current.tile;
      req_code <= current_code;
      req_mask <= current_mask;
      req_wdata <= current_data;
    end else begin
      req_write <= random.chance(50);
      req_tile <= {random.next(), random.next()};
      req_code <= random.below(4);
      req_mask <= random.next();
    end

    if (failures > failure_limit && !keep_going) begin
      $display("too many failures");
      finish_run();
    end
  end

  // writeback payloads, judged at the falling edge after the rising edge that first offers them, so that
  // every write of an earlier edge has been taken and the memory model sees the verdict before the transfer
  typedef struct {
    tile_t tile;
    int sector;
    bit last;
    longint offered;
    bit exception;
  } offer_t;

  bit offer_live = 0;
  bit offer_taken = 0;
  bit offer_open = 0;
  longint offer_first = 0;
  longint offer_previous = -1;
  bit offers_kept = 0;
  offer_t offers [$];

  always @(negedge clk)
    if (rst_n && checks_armed) begin
      if (mem_wr_valid && (!offer_live || offer_taken)) begin
        offer_t item;
        string why;
        if (!offer_open) begin
          offer_open = 1;
          offer_first = cycle;
          offer_previous = -1;
        end
        item.tile = mem_wr_tile;
        item.sector = mem_wr_sector;
        item.last = mem_wr_last;
        item.offered = cycle;
        why = model.offer(mem_wr_tile, mem_wr_sector, mem_wr_last, cycle, offer_first, offer_previous, item.exception);
        if (why != "")
          fail(why);
        u_memory.repeat_allowed = item.exception;
        if (trace)
          $display("%0d writeback offer %h sector %0d%s%s", cycle, mem_wr_tile, mem_wr_sector,
                   mem_wr_last ? " last" : "", item.exception ? " (may end a dropped set)" : "");
        if (offers_kept)
          offers.push_back(item);
        offer_previous = cycle;
        if (mem_wr_last)
          offer_open = 0;
      end
      offer_live = mem_wr_valid;
      offer_taken = mem_wr_valid && mem_wr_ready;
    end else begin
      offer_live = 0;
      offer_taken = 0;
      offer_open = 0;
    end

  // resets of the clk domain
  task automatic check_clk_outputs_low(string when);
    if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || mem_rd_req_valid !== 1'b0 || mem_wr_valid !== 1'b0)
      fail($sformatf("a valid or ready output of the clk domain is not 0 while rst_n is low (%s)", when));
  endtask

  always @(negedge rst_n) begin
    model.reset();
    foreach (id_outstanding[id])
      id_outstanding[id] = 0;
    residency.reset();
    touched.delete();
    late_beats.delete();
    judged.delete();
    writeback_open = 0;
    last_wr_valid = 0;
    last_wr_transfer = 0;
    ready_low_due = -1;
    ready_seen = 0;
    first_ready_took = 0;
    sectors_at_reset = returned_sectors + writeback_transfers;
    requests_at_reset = accepted_reads + accepted_writes;
    sector_times.delete();
    #0.001;
    if (checks_armed)
      check_clk_outputs_low("just after it fell");
  end

  always @(clk)
    if (!rst_n && checks_armed) begin
      #0.001;
      check_clk_outputs_low("at a clock edge");
    end

  // ring
  typedef struct {
    bit [43:0] flit;
    int gap;
  } flit_t;

  typedef struct {
    bit valid;
    bit [43:0] flit;
    bit ours;
    bit data_known;
  } ring_expect_t;

  flit_t ring_queue [$];
  ring_expect_t ring_expected [longint];
  bit [43:0] ring_answers [$];
  bit [3:0] control_shadow = 0;
  int ring_live_edges = 0;
  bit ring_background = 0;
  bit ring_presenting = 0;
  bit [43:0] ring_current = 0;

  function automatic bit [43:0] make_flit(bit [1:0] kind, bit [3:0] node, bit [5:0] index, bit [31:0] data);
    return {kind, node, index, data};
  endfunction

  always @(posedge ring_clk) begin
    ring_expect_t expected;
    ring_cycle++;
    if (ring_rst_n)
      ring_live_edges++;
    else
      ring_live_edges = 0;

    // output check
    expected.valid = 0;
    expected.ours = 0;
    if (ring_expected.exists(ring_cycle)) begin
      expected = ring_expected[ring_cycle];
      ring_expected.delete(ring_cycle);
    end
    if (ring_rst_n && ring_checks_armed) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      else if (ring_out_valid != expected.valid)
        fail($sformatf("ring_out_valid is %0d at ring cycle %0d, expected %0d", ring_out_valid, ring_cycle,
                       expected.valid));
      else if (expected.valid) begin
        bit [43:0] care;
        care = expected.data_known ? {44{1'b1}} : {12'hfff, 32'h0};
        if (((ring_out_flit ^ expected.flit) & care) != 0 || $isunknown(ring_out_flit))
          fail($sformatf("ring flit %h at ring cycle %0d, expected %h", ring_out_flit, ring_cycle, expected.flit));
        else if (expected.ours)
          ring_answers.push_back(ring_out_flit);
      end
    end

    // next flit
    ring_presenting = 0;
    if (ring_queue.size() > 0) begin
      if (ring_queue[0].gap > 0)
        ring_queue[0].gap--;
      else begin
        ring_current = ring_queue.pop_front().flit;
        ring_presenting = 1;
      end
    end else if (ring_background && random.chance(30)) begin
      bit [3:0] node;
      bit [1:0] kind;
      node = random.below(16);
      kind = random.below(4);
      if (node == NODE_ID && kind < 2)
        kind = kind + 2;
      ring_current = make_flit(kind, node, random.below(64), random.next());
      ring_presenting = 1;
    end
    ring_in_valid <= ring_presenting;
    ring_in_flit <= ring_presenting ? ring_current : {random.next(), random.next()};

    // expected output
    if (ring_live_edges >= 2) begin
      ring_expect_t item;
      item.valid = ring_presenting;
      item.flit = ring_current;
      item.ours = 0;
      item.data_known = 1;
      if (ring_presenting && ring_current[43:42] < 2 && ring_current[41:38] == NODE_ID) begin
        bit [5:0] index;
        index = ring_current[37:32];
        item.ours = 1;
        item.flit[43:42] = ring_current[43:42] + 2;
        if (ring_current[43:42] == 1) begin
          if (index == 0)
            control_shadow = ring_current[3:0];
        end else if (index == 0)
          item.flit[31:0] = {28'd0, control_shadow};
        else if (index >= 6)
          item.flit[31:0] = 0;
        else
          item.data_known = 0;
      end
      ring_expected[ring_cycle + 3] = item;
    end
  end

  task automatic check_ring_output_low(string when);
    if (ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is not 0 while ring_rst_n is low (%s)", when));
  endtask

  always @(negedge ring_rst_n) begin
    ring_expected.delete();
    ring_answers.delete();
    control_shadow = 0;
    #0.001;
    if (ring_checks_armed)
      check_ring_output_low("just after it fell");
  end

  always @(ring_clk)
    if (!ring_rst_n && ring_checks_armed) begin
      #0.001;
      check_ring_output_low("at a ring clock edge");
    end

  // test steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic send(bit write, tile_t tile, int code, int mask_kind, bit [7:0] mask, int gap);
    request_t item;
    item.write = write;
    item.tile = tile;
    item.code = code;
    item.mask_kind = mask_kind;
    item.mask = mask;
    item.gap = gap;
    requests.push_back(item);
  endtask

  task automatic read_tile(tile_t tile, bit [7:0] mask, int gap = 0);
    send(0, tile, -1, MASK_GIVEN, mask, gap);
  endtask

  task automatic write_tile(tile_t tile, int code, bit [7:0] mask, int gap = 0);
    send(1, tile, code, MASK_GIVEN, mask, gap);
  endtask

  task automatic wait_sent(int limit = 0);
    int waited = 0;
    while ((requests.size() > 0 || presenting) && (limit == 0 || waited < limit)) begin
      @(negedge clk);
      waited++;
    end
  endtask

  function automatic bit memory_quiet();
    return u_memory.returns.size() == 0 && !mem_wr_valid && !mem_rd_req_valid && !mem_rd_valid;
  endfunction

  // quiet point
  task automatic drain(int limit = 20000);
    int quiet = 0;
    longint start = cycle;
    while (quiet < 48) begin
      @(negedge clk);
      if (requests.size() == 0 && !presenting && model.reads.size() == 0 && memory_quiet())
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d requests queued, %0d reads open, memory %0s",
                       limit, requests.size(), model.reads.size(), memory_quiet() ? "quiet" : "busy"));
        if (!keep_going)
          finish_run();

        // a hung case is left behind a reset, so the next case starts clean
        requests.delete();
        presenting = 0;
        u_memory.hold_returns = 0;
        u_memory.hold_write_ready_low = 0;
        pulse_quiet_reset();
        return;
      end
    end
  endtask

  // short queue, so choices follow the state
  task automatic wait_room();
    while (requests.size() > 1)
      @(negedge clk);
  endtask

  task automatic ring_post(bit [43:0] flit, int gap = 0);
    flit_t item;
    item.flit = flit;
    item.gap = gap;
    ring_queue.push_back(item);
  endtask

  // answers of earlier flits are skipped by kind and index
  task automatic ring_access(bit write, bit [5:0] index, bit [31:0] data, output bit [31:0] answer);
    int waited = 0;
    bit found = 0;
    ring_answers.delete();
    ring_post(make_flit({1'b0, write}, NODE_ID, index, data));
    while (!found) begin
      while (ring_answers.size() > 0 && !found) begin
        bit [43:0] flit = ring_answers.pop_front();
        if (flit[43:42] == {1'b1, write} && flit[37:32] == index) begin
          found = 1;
          answer = flit[31:0];
        end
      end
      if (!found) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 40) begin
          fail($sformatf("no ring answer for register %0d", index));
          answer = 0;
          return;
        end
      end
    end
  endtask

  task automatic ring_read(bit [5:0] index, output bit [31:0] value);
    ring_access(0, index, 0, value);
  endtask

  task automatic ring_write(bit [5:0] index, bit [31:0] value);
    bit [31:0] answer;
    ring_access(1, index, value, answer);
    if (answer != value)
      fail($sformatf("ring write of register %0d echoed %h, expected %h", index, answer, value));
  endtask

  task automatic expect_register(bit [5:0] index, bit [31:0] value);
    bit [31:0] seen;
    ring_read(index, seen);
    if (seen != value)
      fail($sformatf("register %0d reads %h, expected %h", index, seen, value));
  endtask

  // snapshot
  task automatic snapshot(bit clear);
    ring_write(1, {30'd0, clear, 1'b1});
    snapshot_wait();
  endtask

  task automatic snapshot_wait();
    bit [31:0] status;
    int polls = 0;
    do begin
      ring_read(1, status);
      polls++;
    end while (status[0] && polls < 40);
    if (status != 0)
      fail($sformatf("SNAPSHOT reads %h after 40 reads", status));
  endtask

  task automatic read_counters(output bit [31:0] values [4]);
    for (int index = 0; index < 4; index++)
      ring_read(2 + index, values[index]);
  endtask

  function automatic tile_t tile_at(int set, int tag);
    return {mix({32'h7ac3, tag[31:0]})[35:0], set[4:0]};
  endfunction

  // clk reset between edges
  // the reset falls in a cycle in which the chosen output is 1 (0 rsp_valid, 1 mem_wr_valid, 2 req_ready)
  task automatic pulse_rst_n(int length, real phase, int output_high);
    int waited = 0;
    do begin
      @(posedge clk);
      #0.001;
      waited++;
    end while (waited < 3000 && !(output_high == 0 ? rsp_valid : (output_high == 1 ? mem_wr_valid : req_ready)));
    #(period_ns * phase);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(period_ns * (1.0 - phase) * 0.7);
    rst_n = 1;
  endtask

  task automatic start_resets();
    rst_n = 1;
    ring_rst_n = 1;
    #0.2;
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    repeat (2) @(posedge clk);
    checks_armed = 1;
    ring_checks_armed = 1;
    #(period_ns * 0.4);
    rst_n = 1;
    ring_rst_n = 1;
    wait_cycles(4);
    wait_ring_cycles(3);
  endtask

  // random traffic
  tile_t pool [$];
  tile_t hot [$];

  task automatic build_pools();
    pool.delete();
    hot.delete();
    for (int set = 0; set < 32; set++)
      for (int way = 0; way < (set % 3 == 0 ? 2 : 1); way++)
        pool.push_back(tile_at(set, 1000 + 40 * set + way));
    for (int index = 0; index < 18; index++)
      hot.push_back(tile_at(index % 3 == 0 ? 3 : (index % 3 == 1 ? 7 : 21), 5000 + index));
  endtask

  tile_t previous_tile = 0;

  task automatic random_request(int gap_percent);
    tile_t tile;
    int pick = random.below(100);
    int gap = 0;
    if (random.chance(gap_percent))
      gap = random.chance(80) ? random.between(1, 3) : random.between(4, 20);
    if (pick < 25)
      tile = previous_tile;
    else if (pick < 60)
      tile = hot[random.below(hot.size())];
    else
      tile = pool[random.below(pool.size())];
    previous_tile = tile;

    // back-to-back pairs
    if (random.chance(10)) begin
      bit first_write = random.chance(50);
      bit second_write = random.chance(50);
      send(first_write, tile, random.chance(20) ? random.below(4) : -1, MASK_SOME_LIVE, 0, gap);
      send(second_write, tile, random.chance(20) ? random.below(4) : -1, MASK_SOME_LIVE, 0, random.below(3));
      return;
    end

    if (random.chance(50)) begin
      int code = random.chance(25) ? random.below(4) : -1;
      if (random.chance(8))
        send(1, tile, code, MASK_GIVEN, random.chance(50) ? 8'h00 : 8'hf0, gap);
      else
        send(1, tile, code, MASK_SOME_LIVE, 0, gap);
    end else begin
      int kind = random.below(100);
      if (kind < 3)
        read_tile(tile, 8'h00, gap);
      else if (kind < 10)
        read_tile(tile, random.next(), gap);
      else if (kind < 40)
        send(0, tile, -1, MASK_ALL_LIVE, 0, gap);
      else
        send(0, tile, -1, MASK_SOME_LIVE, 0, gap);
    end
  endtask

  task automatic random_traffic(int length, int gap_percent);
    longint stop = cycle + length;
    while (cycle < stop) begin
      wait_room();
      random_request(gap_percent);
    end
  endtask

  task automatic random_memory();
    u_memory.read_ready_percent = random.between(60, 100);
    u_memory.write_ready_percent = random.between(30, 100);
    u_memory.delay_min = random.between(1, 6);
    u_memory.delay_max = u_memory.delay_min + random.between(4, 60);
  endtask

  // known resident tiles
  task automatic settle_tiles(tile_t tiles [$], bit [7:0] mask);
    foreach (tiles[index])
      read_tile(tiles[index], mask);
    drain();
    foreach (tiles[index])
      read_tile(tiles[index], mask, 8);
    drain();
  endtask

  // runs
  task automatic run_random();
    build_pools();
    random_memory();
    for (int phase = 0; phase < 8; phase++) begin
      int hold = random.below(100);
      int length = random.between(40, 160);
      if (hold < 25) begin
        u_memory.hold_write_ready_low = 1;
        fork
          begin
            wait_cycles(length);
            u_memory.hold_write_ready_low = 0;
          end
        join_none
      end else if (hold < 40) begin
        u_memory.read_ready_percent = 0;
        fork
          begin
            wait_cycles(length);
            u_memory.read_ready_percent = 90;
          end
        join_none
      end else if (hold < 55) begin
        u_memory.hold_returns = 1;
        fork
          begin
            wait_cycles(length);
            u_memory.hold_returns = 0;
          end
        join_none
      end
      random_traffic(1400, random.between(5, 60));
      if (phase == 3) begin
        drain();
        random_memory();
      end
    end
    u_memory.hold_write_ready_low = 0;
    u_memory.hold_returns = 0;
    drain();
  endtask

  task automatic run_workload();
    tile_t tiles [$];
    longint start;
    u_memory.read_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    u_memory.delay_min = 20;
    u_memory.delay_max = 40;
    for (int index = 0; index < 128; index++) begin
      tile_t tile = tile_at(index % 32, 200 + index / 32);
      model.set_code(tile, 2);
      tiles.push_back(tile);
    end

    // warm and dirty
    foreach (tiles[index])
      read_tile(tiles[index], 8'h0f);
    drain();
    foreach (tiles[index])
      read_tile(tiles[index], 8'h0f);
    drain();
    foreach (tiles[index])
      write_tile(tiles[index], 2, 8'h0f);
    drain();

    // resident stream
    hit_window_from = cycle + 1;
    hit_window_to = -1;
    hit_window_sectors = 0;
    hit_window = 1;
    $display("FIGURE workload_hit_from_ns %0d", longint'($realtime));
    for (int index = 0; index < 4000; index++) begin
      tile_t tile = tiles[random.below(128)];
      if (index % 2 == 0)
        read_tile(tile, 8'h0f);
      else
        write_tile(tile, 2, 8'h0f);
      if (requests.size() > 8)
        wait_room();
    end
    wait_sent();
    hit_window_to = cycle;
    drain();
    hit_window = 0;
    $display("FIGURE workload_hit_to_ns %0d", longint'($realtime));
    $display("FIGURE hit_sectors_per_kcycle %0d", hit_window_sectors * 1000 / (hit_window_to - hit_window_from));

    // miss stream
    start = cycle;
    mem_window_sectors = 0;
    mem_window = 1;
    u_memory.busy_entry_cycles = 0;
    $display("FIGURE workload_miss_from_ns %0d", longint'($realtime));
    u_memory.delay_min = 16;
    u_memory.delay_max = 32;
    for (int index = 0; index < 240; index++) begin
      tile_t tile = tile_at(random.below(32), 20000 + index);
      model.set_code(tile, 3);
      read_tile(tile, 8'hff);
      write_tile(tile, 3, 8'h0f);
      write_tile(tile, 3, random.chance(80) ? 8'hf0 : 8'h70);
      wait_room();
    end
    wait_sent();
    mem_window = 0;
    $display("FIGURE workload_miss_to_ns %0d", longint'($realtime));
    $display("FIGURE mem_sectors_per_kcycle %0d", mem_window_sectors * 1000 / (cycle - start));
    $display("miss stream: %0d.%02d fill entries fetching on average", u_memory.busy_entry_cycles / (cycle - start),
             u_memory.busy_entry_cycles * 100 / (cycle - start) % 100);
    drain();
  endtask

  // miss streams at a fixed memory round trip
  localparam int STREAM_WARM = 128;
  localparam int STREAM_MEASURED = 256;
  localparam int STREAM_TAIL = 16;

  longint stream_from = 0;
  longint stream_to = 0;

  function automatic tile_t stream_tile(int index);
    return tile_at(index % 32, 30000 + index / 32);
  endfunction

  // the window runs from the acceptance of the first measured read to that of the first read after the
  // measured ones, so every sector moved in it belongs to the steady stream
  task automatic stream_misses(bit with_write);
    longint base = accepted_reads;
    bit fed = 0;
    u_memory.read_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    u_memory.fixed_delay = round_trip;
    fork
      begin
        for (int index = 0; index < STREAM_WARM + STREAM_MEASURED + STREAM_TAIL; index++) begin
          tile_t tile = stream_tile(index);
          model.set_code(tile, 3);
          read_tile(tile, 8'hff);
          if (with_write)
            write_tile(tile, 3, index % 2 == 0 ? 8'h0f : 8'hf0);
          wait_room();
        end
        fed = 1;
      end
    join_none
    while (accepted_reads < base + STREAM_WARM)
      @(negedge clk);
    stream_from = cycle;
    mem_window_sectors = 0;
    mem_window_returns = 0;
    entry_period_sum = 0;
    entry_fetch_sum = 0;
    entry_periods = 0;
    fetching_peak = 0;
    u_memory.busy_entry_cycles = 0;
    mem_window = 1;
    while (accepted_reads < base + STREAM_WARM + STREAM_MEASURED)
      @(negedge clk);
    mem_window = 0;
    stream_to = cycle;
    while (!fed)
      @(negedge clk);
    wait_sent();
    drain();
  endtask

  function automatic string per_kcycle(longint count, longint cycles);
    return $sformatf("%0d.%0d", count * 1000 / cycles, count * 10000 / cycles % 10);
  endfunction

  // sectors of one direction that a window can hold: one per cycle, and no more than the entries keep in
  // flight per round trip, with one round trip more for the edges of the window
  function automatic bit above_bound(longint count, longint window, int per_round_trip);
    return count > window || count * round_trip > per_round_trip * (window + round_trip);
  endfunction

  // every entry fetches an uncompressed tile, and the lines that it evicts are clean
  task automatic run_miss_returns();
    int returns_per_round_trip = 8 * FILL_ENTRIES;
    string bound = per_kcycle(returns_per_round_trip < round_trip ? returns_per_round_trip : round_trip, round_trip);
    longint window;
    stream_misses(0);
    window = stream_to - stream_from;
    $display("miss returns: %0d returns in %0d cycles at a round trip of %0d cycles, bound %s per 1000 cycles",
             mem_window_returns, window, round_trip, bound);
    if (entry_periods > 0)
      $display("miss returns: an entry fetched every %s cycles, %s of them from its request to its last return",
               per_kcycle(entry_period_sum, entry_periods * 1000), per_kcycle(entry_fetch_sum, entry_periods * 1000));
    $display("miss returns: %s fill entries fetching on average, at most %0d",
             per_kcycle(u_memory.busy_entry_cycles, window * 1000), fetching_peak);
    $display("FIGURE miss_returns_per_kcycle %s", per_kcycle(mem_window_returns, window));

    if (above_bound(mem_window_returns, window, returns_per_round_trip))
      fail($sformatf("%0d returns in %0d cycles exceed the bound of %s per 1000 cycles", mem_window_returns, window,
                     bound));
    if (mem_window_sectors != mem_window_returns)
      fail($sformatf("%0d writeback transfers in a stream of clean misses", mem_window_sectors - mem_window_returns));
    if (fetching_peak != FILL_ENTRIES)
      fail($sformatf("at most %0d fill entries fetched at once, not all %0d", fetching_peak, FILL_ENTRIES));
  endtask

  // each tile is read and then written in one half, so the write takes a second entry behind the read, and
  // each tile of the window evicts a line with four dirty sectors
  task automatic run_miss_read_write();
    int tiles_per_round_trip = FILL_ENTRIES / 2;
    int returns_per_round_trip = 8 * tiles_per_round_trip;
    int writebacks_per_round_trip = 4 * tiles_per_round_trip;
    int sector_bound = (returns_per_round_trip < round_trip ? returns_per_round_trip : round_trip) +
                       (writebacks_per_round_trip < round_trip ? writebacks_per_round_trip : round_trip);
    longint window;
    longint writebacks;
    stream_misses(1);
    window = stream_to - stream_from;
    writebacks = mem_window_sectors - mem_window_returns;
    $display("miss read write: %0d tiles, %0d returns and %0d writeback transfers in %0d cycles at a round trip of %0d cycles",
             STREAM_MEASURED, mem_window_returns, writebacks, window, round_trip);
    $display("miss read write: bound %s sectors and %s tiles per 1000 cycles", per_kcycle(sector_bound, round_trip),
             per_kcycle(tiles_per_round_trip, round_trip));
    $display("miss read write: %s fill entries fetching on average, at most %0d",
             per_kcycle(u_memory.busy_entry_cycles, window * 1000), fetching_peak);
    $display("FIGURE miss_read_write_sectors_per_kcycle %s", per_kcycle(mem_window_sectors, window));
    $display("FIGURE miss_read_write_tiles_per_kcycle %s", per_kcycle(STREAM_MEASURED, window));

    if (above_bound(STREAM_MEASURED, window, tiles_per_round_trip))
      fail($sformatf("%0d tiles in %0d cycles exceed the bound of %s per 1000 cycles", STREAM_MEASURED, window,
                     per_kcycle(tiles_per_round_trip, round_trip)));
    if (above_bound(mem_window_returns, window, returns_per_round_trip))
      fail($sformatf("%0d returns in %0d cycles exceed the bound of %0d per round trip", mem_window_returns, window,
                     returns_per_round_trip));
    if (above_bound(writebacks, window, writebacks_per_round_trip))
      fail($sformatf("%0d writeback transfers in %0d cycles exceed the bound of %0d per round trip", writebacks, window,
                     writebacks_per_round_trip));
  endtask

  task automatic run_full_read();
    tile_t tiles [$];
    tile_t short_tiles [$];
    u_memory.delay_min = 3;
    u_memory.delay_max = 25;
    for (int index = 0; index < 8; index++) begin
      tile_t tile = tile_at(16 + index, 300 + index);
      model.set_code(tile, 3);
      tiles.push_back(tile);
    end
    for (int index = 0; index < 4; index++) begin
      tile_t tile = tile_at(8 + index, 400 + index);
      model.set_code(tile, 2);
      short_tiles.push_back(tile);
    end
    settle_tiles(tiles, 8'hff);
    settle_tiles(short_tiles, 8'h0f);

    // eight-sector hits
    for (int index = 0; index < 64; index++)
      read_tile(tiles[index % 8], 8'hff);
    drain();

    // writes and partial masks
    for (int index = 0; index < 200; index++) begin
      tile_t tile = tiles[random.below(8)];
      case (random.below(6))
        0: write_tile(tile, 3, random.chance(50) ? 8'h0f : 8'hf0, random.below(2));
        1: read_tile(tile, 8'h81, random.below(2));
        2: read_tile(tile, 8'hf0, random.below(2));
        3: read_tile(tile, 8'h18, random.below(2));
        default: read_tile(tile, 8'hff, random.below(2));
      endcase
      wait_room();
    end
    drain();

    // upper half not live
    foreach (short_tiles[index]) begin
      read_tile(short_tiles[index], 8'hff);
      read_tile(short_tiles[index], 8'h31);
    end
    drain();

    // misses and dropped halves
    for (int index = 0; index < 6; index++) begin
      tile_t tile = tile_at(24 + index, 600 + index);
      model.set_code(tile, 3);
      read_tile(tile, 8'hff);
      read_tile(tile, 8'hff);
    end
    write_tile(tiles[0], 1, 8'h03);
    write_tile(tiles[0], 3, 8'h0f);
    read_tile(tiles[0], 8'hff);
    read_tile(tiles[1], 8'hff);
    drain();
  endtask

  task automatic run_races();
    tile_t set_five [$];
    tile_t cold [$];
    tile_t hits [$];
    u_memory.delay_min = 4;
    u_memory.delay_max = 30;

    // recompression, then hits
    for (int index = 0; index < 3; index++) begin
      tile_t tile = tile_at(5, 700 + index);
      model.set_code(tile, 2);
      set_five.push_back(tile);
    end
    settle_tiles(set_five, 8'h0f);
    for (int distance = 0; distance < 4; distance++) begin
      write_tile(set_five[0], 3, 8'h0f);
      read_tile(set_five[1], 8'h0f, distance);
      read_tile(set_five[0], 8'h0f);
      read_tile(set_five[2], 8'h0f);
      write_tile(set_five[0], 1, 8'h03, distance);
      read_tile(set_five[0], 8'h03);
      read_tile(set_five[1], 8'h0f, distance);
      read_tile(set_five[0], 8'hff);
      write_tile(set_five[0], 2, 8'h0c);
      read_tile(set_five[2], 8'h0f, distance);
      read_tile(set_five[0], 8'h0c);
      drain();
      read_tile(set_five[0], 8'h0f);
      drain();
    end

    // fill entries used up
    for (int index = 0; index < 4; index++) begin
      tile_t tile = tile_at(index, 800 + index);
      model.set_code(tile, 2);
      hits.push_back(tile);
    end
    settle_tiles(hits, 8'h0f);
    for (int round = 0; round < 2; round++) begin
      cold.delete();
      for (int index = 0; index < 14; index++) begin
        tile_t tile = tile_at(10 + index, 900 + 20 * round + index);
        model.set_code(tile, random.below(4));
        cold.push_back(tile);
      end
      u_memory.hold_returns = 1;
      foreach (cold[index]) begin
        if (round == 0)
          read_tile(cold[index], 8'h01);
        else
          write_tile(cold[index], 0, 8'h01);
        read_tile(hits[index % 4], 8'h0f);
      end
      wait_cycles(300);
      for (int index = 0; index < 8; index++)
        read_tile(hits[index % 4], 8'h0f);
      wait_cycles(40);
      u_memory.hold_returns = 0;
      drain();
    end

    // many requests on one missing tile
    for (int round = 0; round < 3; round++) begin
      tile_t tile = tile_at(13, 1100 + round);
      model.set_code(tile, 2);
      read_tile(tile, 8'h0f);
      write_tile(tile, 2, 8'h05);
      for (int index = 0; index < 12; index++)
        read_tile(tile, index % 3 == 0 ? 8'h0a : 8'h0f);
      write_tile(tile, round == 1 ? 1 : 2, 8'h0a);
      read_tile(tile, 8'h0f);
      read_tile(hits[round], 8'h0f);
      drain();
    end

    // one tile in every order
    for (int order = 0; order < 4; order++)
      for (int state = 0; state < 2; state++) begin
        tile_t tile = tile_at(14, 1200 + 2 * order + state);
        model.set_code(tile, 1);
        if (state == 1) begin
          read_tile(tile, 8'h03);
          drain();
        end
        send(order[1], tile, -1, MASK_SOME_LIVE, 0, 0);
        send(order[0], tile, -1, MASK_SOME_LIVE, 0, 0);
        send(order[0], tile, -1, MASK_ALL_LIVE, 0, 1);
        drain();
      end

    // request as the entry frees
    u_memory.delay_min = 12;
    u_memory.delay_max = 12;
    for (int offset = 8; offset < 30; offset++) begin
      tile_t tile = tile_at(15, 1300 + offset);
      model.set_code(tile, offset % 2 == 0 ? 0 : 1);
      read_tile(tile, 8'h03);
      if (offset % 3 == 0)
        write_tile(tile, 1, 8'h02, offset);
      else
        read_tile(tile, 8'h03, offset);
      drain();
    end
    u_memory.delay_min = 4;
    u_memory.delay_max = 30;

    // fills of several entries merging on the same pairs
    for (int round = 0; round < 3; round++) begin
      tile_t group [$];
      u_memory.hold_returns = 1;
      for (int index = 0; index < 4; index++) begin
        tile_t tile = tile_at(24 + 2 * index + round % 2, 1700 + 10 * round + index);
        model.set_code(tile, 3);
        group.push_back(tile);
        read_tile(tile, 8'hff);
      end
      wait_sent(300);
      wait_cycles(40);
      u_memory.hold_returns = 0;
      for (int index = 0; index < 6 * round; index++)
        read_tile(hits[index % 4], 8'h0f, random.below(3));
      drain();
      foreach (group[index])
        read_tile(group[index], 8'hff);
      drain();
    end

    // code set through a fill entry, while other entries hold reads
    for (int busy = 0; busy < 4; busy++) begin
      tile_t tile = tile_at(6, 1800 + busy);
      u_memory.hold_returns = 1;
      for (int index = 0; index < busy; index++) begin
        tile_t other = tile_at(7 + index, 1810 + 4 * busy + index);
        model.set_code(other, 0);
        read_tile(other, 8'h01);
      end
      write_tile(tile, 1 + busy % 3, busy % 3 == 2 ? 8'hf0 : 8'h03);
      wait_sent(300);
      wait_cycles(60);
      u_memory.hold_returns = 0;
      drain();
      steady_stream(tile, 1 + busy % 3, busy % 3 == 2 ? 8'hf0 : 8'h03, 12);
      drain();
    end

    // read meeting the completion of a parked write while the reads of another fill replay
    u_memory.read_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    u_memory.delay_min = 12;
    u_memory.delay_max = 12;
    u_memory.slow_sectors = 8'h02;
    for (int delay = 8; delay < 20; delay++)
      for (int offset = 14; offset < 26; offset++) begin
        tile_t held = tile_at(17, 1900 + 20 * delay + offset);
        tile_t tile = tile_at(18, 1900 + 20 * delay + offset);
        u_memory.slow_delay = delay;
        model.set_code(held, 1);
        model.set_code(tile, 0);
        read_tile(held, 8'h02);
        read_tile(held, 8'h02);
        write_tile(tile, 0, 8'h01);
        read_tile(tile, 8'h01, offset);
        drain();
      end
    u_memory.slow_sectors = 0;
    u_memory.read_ready_percent = 80;
    u_memory.write_ready_percent = 70;
    u_memory.delay_min = 4;
    u_memory.delay_max = 30;

    // eviction races
    for (int round = 0; round < 10; round++)
      eviction_race(round);
  endtask

  // hits that change no code or valid bit, so req_ready must stay 1
  task automatic steady_stream(tile_t tile, int code, bit [7:0] mask, int length);
    steady_left = length;
    for (int index = 0; index < length; index++)
      if (index % 2 == 0)
        write_tile(tile, code, mask);
      else
        read_tile(tile, mask);
    wait_sent();
    steady_left = 0;
  endtask

  // four dirty tiles fill set 12 and a fifth evicts one, while writes of the victim land around the cut-off
  // or, with mem_wr_ready held low, around the acceptance
  task automatic eviction_race(int round);
    tile_t tiles [$];
    tile_t newcomer = tile_at(12, 1500 + 10 * round + 9);
    tile_t victim;
    int offset = round % 5;
    longint waited;

    for (int index = 0; index < 4; index++) begin
      tile_t tile = tile_at(12, 1500 + 10 * round + index);
      model.set_code(tile, 3);
      tiles.push_back(tile);
      write_tile(tile, 3, 8'h0f);
      write_tile(tile, 3, 8'hf0);
    end
    model.set_code(newcomer, 2);
    drain();
    foreach (tiles[index])
      read_tile(tiles[index], 8'hff);
    drain();

    u_memory.write_ready_percent = 100;
    u_memory.hold_write_ready_low = 1;
    read_tile(newcomer, 8'h0f);
    if (round < 5) begin

      // recompression near the cut-off
      foreach (tiles[index])
        write_tile(tiles[index], index % 2 == 0 ? 1 : 2, index % 2 == 0 ? 8'h01 : 8'h0c, index == 0 ? offset : 0);
    end
    waited = 0;
    while (!mem_wr_valid && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!mem_wr_valid) begin
      fail($sformatf("no writeback within 400 cycles after a miss in a set of four dirty tiles (round %0d)", round));
      u_memory.hold_write_ready_low = 0;
      drain();
      return;
    end
    victim = mem_wr_tile;

    if (round >= 5) begin

      // victim requests after the cut-off
      write_tile(victim, round % 2 == 0 ? 1 : 3, round % 2 == 0 ? 8'h02 : 8'h30);
      read_tile(victim, 8'hff);
      read_tile(newcomer, 8'h0f);
      wait_cycles(60);

      // requests around the acceptance
      u_memory.hold_write_ready_low = 0;
      u_memory.write_budget = 0;
      while (writeback_open && writeback_count < 7) begin
        if (u_memory.write_budget == 0)
          u_memory.write_budget = 1;
        @(negedge clk);
      end
      for (int step = 0; step < 9; step++) begin
        if (step == 4)
          u_memory.write_budget = 8;
        if (step == offset + 2)
          read_tile(victim, 8'hff);
        if (step == offset + 3)
          write_tile(victim, 3, 8'h0f);
        if (step == 6 - offset)
          read_tile(newcomer, 8'h0f);
        @(negedge clk);
      end
      u_memory.write_budget = -1;
    end else begin
      wait_cycles(30 + 10 * offset);
      u_memory.hold_write_ready_low = 0;
    end
    drain();
    read_tile(victim, 8'hff);
    read_tile(newcomer, 8'h0f);
    foreach (tiles[index])
      read_tile(tiles[index], 8'hff);
    drain();
  endtask

  // protocol model cases
  task automatic run_protocol();
    u_memory.read_ready_percent = 100;
    u_memory.write_ready_percent = 100;

    // clean victim retag
    u_memory.delay_min = 8;
    u_memory.delay_max = 8;
    for (int offset = 0; offset < 24; offset++) begin
      tile_t tiles [$];
      tile_t newcomer = tile_at(offset % 8, 3000 + 10 * offset + 9);
      for (int index = 0; index < 4; index++) begin
        tile_t tile = tile_at(offset % 8, 3000 + 10 * offset + index);
        model.set_code(tile, offset % 2 == 0 ? 3 : 2);
        tiles.push_back(tile);
        read_tile(tile, 8'hff);
      end
      model.set_code(newcomer, 1);
      drain();
      if (offset >= 12) begin

        // all ways pinned
        u_memory.hold_returns = 1;
        for (int index = 0; index < 4; index++) begin
          tile_t other = tile_at(offset % 8, 3000 + 10 * offset + 5 + index % 3);
          model.set_code(other, 0);
          read_tile(other, 8'h01);
        end
        read_tile(newcomer, 8'h03);
        wait_sent();
        u_memory.hold_returns = 0;
      end else
        read_tile(newcomer, 8'h03);
      foreach (tiles[index])
        read_tile(tiles[index], 8'hff, index == 0 ? offset % 12 : 0);
      foreach (tiles[index])
        read_tile(tiles[index], 8'h0f, 1);
      drain();
    end

    // victim refetch
    u_memory.delay_min = 4;
    u_memory.delay_max = 20;
    for (int round = 0; round < 4; round++) begin
      tile_t tiles [$];
      tile_t newcomer = tile_at(20 + round, 3500 + 10 * round + 9);
      tile_t victim;
      for (int index = 0; index < 4; index++) begin
        tile_t tile = tile_at(20 + round, 3500 + 10 * round + index);
        model.set_code(tile, 2);
        tiles.push_back(tile);
        write_tile(tile, 2, 8'h0f);
      end
      drain();
      foreach (tiles[index])
        read_tile(tiles[index], 8'h0f);
      drain();
      model.set_code(newcomer, 2);
      u_memory.hold_write_ready_low = 1;
      read_tile(newcomer, 8'h0f);
      while (!mem_wr_valid)
        @(negedge clk);
      victim = mem_wr_tile;
      write_tile(victim, 0, 8'h01);
      read_tile(victim, 8'h03);
      read_tile(victim, 8'h01, 3);
      wait_cycles(40);
      u_memory.hold_write_ready_low = 0;
      u_memory.write_budget = 0;
      while (writeback_open) begin
        u_memory.write_budget = 1;
        wait_cycles(6 + round);
      end
      u_memory.write_budget = -1;
      drain();
      read_tile(victim, 8'h01);
      read_tile(newcomer, 8'h0f);
      foreach (tiles[index])
        read_tile(tiles[index], 8'h0f);
      drain();
    end

    // write at the cut-off
    for (int offset = -2; offset <= 4; offset++) begin
      tile_t tiles [$];
      tile_t newcomer = tile_at(24 + (offset + 2) % 4, 4000 + 10 * offset + 109);
      for (int index = 0; index < 4; index++) begin
        tile_t tile = tile_at(24 + (offset + 2) % 4, 4000 + 10 * offset + 100 + index);
        model.set_code(tile, 3);
        tiles.push_back(tile);
        write_tile(tile, 3, 8'h01);
      end
      drain();
      foreach (tiles[index])
        read_tile(tiles[index], 8'hff);
      drain();
      model.set_code(newcomer, 3);
      if (offset < 0) begin
        foreach (tiles[index])
          write_tile(tiles[index], 3, 8'h10);
        read_tile(newcomer, 8'h01, -offset - 1);
      end else begin
        read_tile(newcomer, 8'h01);
        foreach (tiles[index])
          write_tile(tiles[index], 3, 8'h10, index == 0 ? offset : 0);
      end
      drain();
      foreach (tiles[index])
        read_tile(tiles[index], 8'hff);
      drain();
    end

    // read behind a tag update
    for (int offset = 1; offset <= 3; offset++) begin
      tile_t tile = tile_at(28, 4500 + offset);
      longint returned_at;
      model.set_code(tile, 1);
      u_memory.slow_sectors = 8'h02;
      u_memory.slow_delay = 80;
      read_tile(tile, 8'h01);
      while (!(mem_rd_valid && u_memory.return_genuine))
        @(negedge clk);
      returned_at = cycle;
      wait_cycles(offset);
      read_tile(tile, 8'h03);
      drain();
      u_memory.slow_sectors = 0;
    end

    // five misses in four ways
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 4; index++) begin
        tile_t tile = tile_at(30, 5000 + 20 * round + index);
        model.set_code(tile, 1);
        read_tile(tile, 8'h03);
      end
      drain();
      u_memory.hold_returns = 1;
      for (int index = 0; index < 5; index++) begin
        tile_t tile = tile_at(30, 5000 + 20 * round + 10 + index);
        model.set_code(tile, 0);
        read_tile(tile, 8'h01);
      end
      // a block with fewer than five entries refuses the fifth read until a fill completes,
      // so the returns are let go after a bounded wait
      wait_sent(300);
      wait_cycles(10 + 20 * round);
      u_memory.hold_returns = 0;
      drain();
    end
  endtask

  // replacement after a clk reset that lands in merges and a writeback. Pseudo-LRU leaves the way
  // placement free, but with four ways the two most recently used tiles of a set are never the victim.
  task automatic run_replacement();
    u_memory.read_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    for (int round = 0; round < 12; round++) begin
      int first = round / 3;
      int second = (first + 1 + round % 3) % 4;
      tile_t tiles [32][4];
      tile_t newcomers [32];

      reset_in_traffic(round);
      u_memory.delay_min = 3;
      u_memory.delay_max = 12;
      pulse_quiet_reset();

      // four tiles per set, filled one after another into the empty sets
      for (int set = 0; set < 32; set++) begin
        for (int index = 0; index < 4; index++) begin
          tiles[set][index] = tile_at(set, 6000 + 10 * round + index);
          model.set_code(tiles[set][index], 0);
        end
        newcomers[set] = tile_at(set, 6000 + 10 * round + 9);
        model.set_code(newcomers[set], 0);
      end
      for (int index = 0; index < 4; index++) begin
        for (int set = 0; set < 32; set++)
          read_tile(tiles[set][index], 8'h01);
        drain();
      end

      // two tiles used last, then a miss in every set
      for (int repeat_index = 0; repeat_index < 2; repeat_index++)
        for (int set = 0; set < 32; set++) begin
          read_tile(tiles[set][first], 8'h01);
          read_tile(tiles[set][second], 8'h01);
        end
      for (int set = 0; set < 32; set++)
        read_tile(newcomers[set], 8'h01);
      drain();

      // neither tile used last, nor the newcomer, was evicted
      for (int set = 0; set < 32; set++) begin
        keep_resident[tiles[set][first]] = 1;
        keep_resident[tiles[set][second]] = 1;
        keep_resident[newcomers[set]] = 1;
        read_tile(tiles[set][first], 8'h01);
        read_tile(tiles[set][second], 8'h01);
        read_tile(newcomers[set], 8'h01);
      end
      drain();
      keep_resident.delete();
    end
  endtask

  // five dirty tiles in one set, so a writeback waits, while reads fetch their upper halves
  task automatic reset_in_traffic(int round);
    tile_t tiles [$];
    int set = (7 * round) % 32;
    int waited = 0;
    u_memory.delay_min = 2;
    u_memory.delay_max = 20;
    u_memory.hold_write_ready_low = 1;
    for (int index = 0; index < 5; index++) begin
      tile_t tile = tile_at(set, 7000 + 10 * round + index);
      model.set_code(tile, 3);
      tiles.push_back(tile);
      write_tile(tile, 3, 8'h0f);
    end
    foreach (tiles[index])
      read_tile(tiles[index], 8'hff);
    wait_sent(400);
    while (!(mem_rd_valid && u_memory.return_genuine) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(round % 4);
    if (trace)
      $display("%0d rst_n falls, mem_wr_valid %0d", cycle, mem_wr_valid);

    #(period_ns * 0.1 * (round % 5));
    rst_n = 0;
    requests.delete();
    u_memory.hold_write_ready_low = 0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    while (!ready_seen)
      @(negedge clk);

    // the cache is empty, so every tile is fetched again and shows memory's data
    foreach (tiles[index]) begin
      must_fetch[tiles[index]] = 1;
      read_tile(tiles[index], 8'hff);
    end
    drain();
    must_fetch.delete();
  endtask

  task automatic pulse_quiet_reset();
    @(negedge clk);
    rst_n = 0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    while (!ready_seen)
      @(negedge clk);
  endtask

  // ring runs
  task automatic run_ring();
    bit [31:0] values [4];
    tile_t tiles [$];
    tile_t set_nine [$];
    tile_t newcomer;
    tile_t victim;
    longint sectors_before;
    longint requests_before;
    longint stall_from;
    longint stall_to;
    u_memory.read_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    u_memory.delay_min = 5;
    u_memory.delay_max = 20;
    ring_background = 1;

    // after reset
    for (int index = 0; index < 8; index++)
      expect_register(index, 0);
    expect_register(63, 0);
    expect_register(37, 0);

    // enables and ignored writes
    ring_write(0, 32'hffff_ffff);
    expect_register(0, 32'h0000_000f);
    ring_write(0, 32'h0000_000a);
    expect_register(0, 32'h0000_000a);
    ring_write(0, 32'h0000_0000);
    expect_register(0, 0);
    for (int index = 2; index < 8; index++)
      ring_write(index, 32'h5a5a_0000 + index);
    ring_write(63, 32'h1234_5678);
    for (int index = 2; index < 8; index++)
      expect_register(index, 0);
    expect_register(1, 0);

    // counted traffic
    ring_write(0, 32'h0000_000f);
    wait_ring_cycles(3);
    for (int index = 0; index < 4; index++) begin
      tile_t tile = tile_at(2 * index + 1, 2000 + index);
      model.set_code(tile, 2);
      tiles.push_back(tile);
    end
    sectors_before = returned_sectors + writeback_transfers;
    foreach (tiles[index])
      read_tile(tiles[index], 8'h0f);
    drain();
    foreach (tiles[index])
      read_tile(tiles[index], 8'h07);
    foreach (tiles[index])
      write_tile(tiles[index], 2, 8'h0f);
    drain();
    snapshot(0);
    read_counters(values);
    expect_counters(values, 8, 4, returned_sectors + writeback_transfers - sectors_before, 0);

    // open and held snapshots
    ring_answers.delete();
    ring_post(make_flit(2'd1, NODE_ID, 6'd1, 32'h0000_0001));
    ring_post(make_flit(2'd0, NODE_ID, 6'd2, 32'h0));
    ring_post(make_flit(2'd1, NODE_ID, 6'd1, 32'h0000_0003));
    wait_ring_cycles(8);
    if (ring_answers.size() != 3)
      fail($sformatf("%0d ring answers to three back-to-back flits", ring_answers.size()));
    else if (ring_answers[1][31:0] != 0)
      fail($sformatf("HIT reads %0d while a snapshot is open", ring_answers[1][31:0]));
    snapshot_wait();
    read_counters(values);
    expect_counters(values, 8, 4, returned_sectors + writeback_transfers - sectors_before, 0);
    snapshot(0);
    read_counters(values);
    expect_counters(values, 0, 0, 0, 0);
    sectors_before = returned_sectors + writeback_transfers;
    read_tile(tiles[3], 8'h0f);
    drain();
    snapshot(0);
    read_counters(values);
    expect_counters(values, 1, 0, 0, 0);

    // partial enables and clear
    ring_write(0, 32'h0000_0005);
    wait_ring_cycles(3);
    read_tile(tiles[0], 8'h0f);
    read_tile(tile_at(20, 2100), 8'h0f);
    drain();
    snapshot(1);
    read_counters(values);
    expect_counters(values, 2, 0, returned_sectors + writeback_transfers - sectors_before, 0);
    snapshot(0);
    read_counters(values);
    expect_counters(values, 0, 0, 0, 0);

    // counting after the clear
    ring_write(0, 32'h0000_000f);
    wait_ring_cycles(3);
    sectors_before = returned_sectors + writeback_transfers;
    read_tile(tiles[1], 8'h0f);
    write_tile(tiles[2], 2, 8'h03);
    drain();
    ring_write(1, 32'h0000_0002);
    expect_register(1, 0);
    read_tile(tile_at(22, 2200), 8'h01);
    drain();
    snapshot(0);
    read_counters(values);
    expect_counters(values, 2, 1, returned_sectors + writeback_transfers - sectors_before, 0);

    // race stalls
    snapshot(1);
    sectors_before = returned_sectors + writeback_transfers;
    requests_before = accepted_reads + accepted_writes;
    for (int index = 0; index < 4; index++) begin
      tile_t tile = tile_at(9, 2300 + index);
      model.set_code(tile, 2);
      set_nine.push_back(tile);
      write_tile(tile, 2, 8'h0f);
    end
    drain();
    foreach (set_nine[index])
      read_tile(set_nine[index], 8'h0f);
    drain();
    newcomer = tile_at(9, 2399);
    model.set_code(newcomer, 2);
    u_memory.hold_write_ready_low = 1;
    read_tile(newcomer, 8'h0f);
    while (!mem_wr_valid)
      @(negedge clk);
    victim = mem_wr_tile;
    write_tile(victim, 2, 8'h01);
    wait_sent();
    stall_from = cycle;
    wait_cycles(80);
    stall_to = cycle;
    u_memory.hold_write_ready_low = 0;
    read_tile(victim, 8'h0f);
    drain();
    snapshot(0);
    read_counters(values);
    if (values[2] != returned_sectors + writeback_transfers - sectors_before)
      fail($sformatf("sector counter %0d, expected %0d", values[2], returned_sectors + writeback_transfers - sectors_before));
    if (values[3] < stall_to - stall_from - 8 || values[3] > cycle - stall_from + 40)
      fail($sformatf("race-stall counter %0d, expected about %0d", values[3], stall_to - stall_from));
    if (values[0] + values[1] > accepted_reads + accepted_writes - requests_before)
      fail($sformatf("hit and miss counters %0d and %0d exceed the %0d requests", values[0], values[1],
                     accepted_reads + accepted_writes - requests_before));
    $display("race phase: hit %0d miss %0d sector %0d race-stall %0d", values[0], values[1], values[2], values[3]);
  endtask

  task automatic expect_counters(bit [31:0] values [4], longint hit, longint miss, longint sector, longint race);
    if (values[0] != hit || values[1] != miss || values[2] != sector || values[3] != race)
      fail($sformatf("counters hit %0d miss %0d sector %0d race-stall %0d, expected %0d %0d %0d %0d",
                     values[0], values[1], values[2], values[3], hit, miss, sector, race));
  endtask

  task automatic run_reset_clk();
    bit [31:0] values [4];
    longint sectors_before;
    longint requests_before;
    build_pools();
    random_memory();
    ring_background = 1;
    ring_write(0, 32'h0000_000f);

    for (int round = 0; round < 3; round++) begin
      random_traffic(700, 30);
      u_memory.noise_in_reset = round != 1;
      wait_sent();
      if (round == 0)
        read_tile(pool[1], 8'hff);
      if (round == 1) begin

        // writeback waiting and snapshot open across the reset
        u_memory.hold_write_ready_low = 1;
        while (!mem_wr_valid) begin
          wait_room();
          random_request(30);
        end
        wait_sent();
        ring_post(make_flit(2'd1, NODE_ID, 6'd1, 32'h0000_0001));
        wait_ring_cycles(3);
      end
      fork
        begin
          pulse_rst_n(round == 2 ? 4 : 7, round == 0 ? 0.2 : (round == 1 ? 0.35 : 0.7), round);
        end
        begin
          while (rst_n)
            @(negedge clk);
          read_tile(pool[3 * round + 1], 8'h01);
        end
        begin
          expect_register(0, 32'h0000_000f);
          ring_post(make_flit(2'd0, NODE_ID ^ 4'd3, 6'd1, 32'h0));
        end
      join
      u_memory.noise_in_reset = 0;
      u_memory.hold_write_ready_low = 0;
      sectors_before = sectors_at_reset;
      requests_before = requests_at_reset;

      // first request and cleared counters
      while (!ready_seen)
        @(negedge clk);
      if (!first_ready_took)
        fail("the request offered through rst_n was not taken in the first cycle of req_ready");
      send(0, pool[round], -1, MASK_ALL_LIVE, 0, 0);
      if (round == 1) begin
        snapshot_wait();
        read_counters(values);
        if (values[2] > returned_sectors + writeback_transfers - sectors_before ||
            values[0] + values[1] > accepted_reads + accepted_writes - requests_before || values[3] > cycle)
          fail($sformatf("snapshot open across rst_n gives %0d %0d %0d %0d, more than counted since the reset",
                         values[0], values[1], values[2], values[3]));
      end else begin
        read_counters(values);
        expect_counters(values, 0, 0, 0, 0);
      end
      random_traffic(600, 30);
      drain();
      snapshot(0);
      read_counters(values);
      if (values[2] != returned_sectors + writeback_transfers - sectors_before)
        fail($sformatf("sector counter %0d after a clk reset, expected %0d", values[2],
                       returned_sectors + writeback_transfers - sectors_before));
      if (values[0] + values[1] > accepted_reads + accepted_writes - requests_before)
        fail($sformatf("hit and miss counters %0d and %0d exceed the %0d requests since the reset", values[0],
                       values[1], accepted_reads + accepted_writes - requests_before));
    end
  endtask

  // sectors in a time window
  function automatic longint sectors_within(realtime from, realtime to);
    longint total = 0;
    foreach (sector_times[index])
      if (sector_times[index] >= from && sector_times[index] <= to)
        total++;
    return total;
  endfunction

  bit traffic_running = 0;

  task automatic run_reset_ring();
    bit [31:0] values [4];
    bit [31:0] earlier [4];
    bit [31:0] seen;
    realtime enabled_at;
    realtime reset_at;
    build_pools();
    random_memory();
    ring_background = 1;
    traffic_running = 1;
    fork
      while (traffic_running) begin
        wait_room();
        random_request(30);
      end
    join_none

    for (int round = 0; round < 2; round++) begin
      ring_write(0, 32'h0000_000f);
      enabled_at = $realtime;
      wait_cycles(400);
      snapshot(0);
      if (round == 0)
        snapshot(0);
      read_counters(earlier);

      // reset with flits in flight
      ring_post(make_flit(2'd0, NODE_ID, 6'd0, 32'h0));
      ring_post(make_flit(2'd1, NODE_ID ^ 4'd5, 6'd2, 32'hdead_beef));
      do begin
        @(posedge ring_clk);
        #0.001;
      end while (!ring_out_valid);
      #(RING_PERIOD_NS * 0.35);
      reset_at = $realtime;
      ring_rst_n = 0;
      repeat (3) @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.4);
      ring_queue.delete();
      ring_rst_n = 1;

      // the flit at the second edge is dropped and the one at the third answered
      ring_answers.delete();
      ring_post(make_flit(2'd0, NODE_ID, 6'd0, 32'h0));
      ring_post(make_flit(2'd0, NODE_ID, 6'd0, 32'h0));
      wait_ring_cycles(8);
      if (ring_answers.size() != 1)
        fail($sformatf("%0d answers to reads presented at the second and third ring edges after ring_rst_n",
                       ring_answers.size()));
      else if (ring_answers.pop_front()[31:0] != 0)
        fail("CONTROL is not 0 after ring_rst_n");

      if (round == 0) begin

        // no snapshot left open
        read_counters(values);
        for (int index = 0; index < 4; index++)
          if (values[index] != earlier[index])
            fail($sformatf("counter %0d reads %0d after ring_rst_n, %0d before", index, values[index],
                           earlier[index]));
      end else begin
        int polls = 0;
        do begin
          ring_read(1, seen);
          polls++;
        end while (seen[0] && polls < 20);
        if (seen[0])
          fail("snapshot still open after ring_rst_n");
      end

      // counting stopped
      wait_cycles(200);
      snapshot(0);
      read_counters(values);
      begin
        longint low = sectors_within(enabled_at + 10.0 * period_ns, reset_at);
        longint high = sectors_within(0, reset_at + RING_PERIOD_NS + 8.0 * period_ns);
        if (values[2] < low || values[2] > high)
          fail($sformatf("sector counter %0d after ring_rst_n, expected between %0d and %0d", values[2], low, high));
      end
      expect_register(0, 0);
    end
    traffic_running = 0;
    drain();
  endtask

  // review cases, each from an empty cache and with exact request spacing

  function automatic sector_t lane_of(bit [1023:0] lanes, int sector);
    return lanes[256 * (sector % 4) +: 256];
  endfunction

  task automatic fresh_start();
    drain();
    pulse_quiet_reset();
    beat_low.delete();
    beat_high.delete();
    fill_count.delete();
    fill_entry_of.delete();
    writebacks_of.delete();
    u_memory.slow_sectors = 0;
    u_memory.sector_delay = '{default: 0};
    u_memory.read_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    u_memory.delay_min = 4;
    u_memory.delay_max = 12;
    u_memory.hold_returns = 0;
    u_memory.hold_write_ready_low = 0;
    u_memory.write_budget = -1;
  endtask

  task automatic review_begin();
    review_mark = failures;
    first_failure = "";
  endtask

  task automatic review_end(int number);
    drain();
    if (failures == review_mark)
      $display("review case %0d: pass", number);
    else begin
      string prefix = $sformatf("review case %0d: ", number);
      string reason = first_failure;
      if (reason.substr(0, prefix.len() - 1) == prefix)
        reason = reason.substr(prefix.len(), reason.len() - 1);
      review_failed++;
      $display("review case %0d: FAIL %s", number, reason);
    end
  endtask

  // the bench asks for an offset, the port may refuse an edge, so the offsets taken are reported
  task automatic note_spacing(int number, string what, int base, int wanted [$]);
    string taken = "";
    string asked = "";
    bit exact = accept_log.size() >= base + wanted.size();
    for (int index = 0; index < wanted.size() && base + index < accept_log.size(); index++) begin
      taken = {taken, $sformatf(" %0d", accept_log[base + index] - accept_log[base])};
      asked = {asked, $sformatf(" %0d", wanted[index])};
      if (accept_log[base + index] - accept_log[base] != wanted[index])
        exact = 0;
    end
    if (!exact || trace)
      $display("review note: case %0d %s accepted at edges%s, asked for%s", number, what, taken, asked);
  endtask

  task automatic wait_for_writeback(int limit);
    int waited = 0;
    while (!mem_wr_valid && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // four tiles of a set in ways 0 to 3 and touched in that order, so way 0 (the first tile) is the victim
  task automatic fill_set(int set, int tag, bit dirty, int code, output tile_t tiles [4]);
    for (int index = 0; index < 4; index++) begin
      tiles[index] = tile_at(set, tag + index);
      model.set_code(tiles[index], code);
      if (dirty)
        write_tile(tiles[index], code, 8'h0f & live_sectors(code));
      else
        read_tile(tiles[index], 8'h0f & live_sectors(code));
      drain();
    end
    foreach (tiles[index])
      read_tile(tiles[index], 8'h0f & live_sectors(code));
    drain();
  endtask

  task automatic expect_sector(int number, tile_t tile, int sector, sector_t value, string what);
    bit [1023:0] lanes;
    if (!(sector < 4 ? beat_low.exists(tile) : beat_high.exists(tile))) begin
      fail($sformatf("review case %0d: no beat of tile %h (%s)", number, tile, what));
      return;
    end
    lanes = sector < 4 ? beat_low[tile] : beat_high[tile];
    if (lane_of(lanes, sector) !== value)
      fail($sformatf("review case %0d: %s, sector %0d of tile %h reads %h, expected %h", number, what, sector, tile,
                     lane_of(lanes, sector), value));
  endtask

  // 1: a read of a valid sector behind a parked write of that sector returns the write
  task automatic review_case_1();
    tile_t tiles [4];
    review_begin();
    for (int variant = 0; variant < 6; variant++) begin
      tile_t tile = tile_at(3, 9000 + variant);
      int write_gap = variant % 3;
      int read_gap = variant / 3;
      int base;
      fresh_start();
      model.set_code(tile, 3);
      read_tile(tile, 8'h0f);
      drain();
      u_memory.delay_min = 40;
      u_memory.delay_max = 40;
      base = accept_log.size();
      read_tile(tile, 8'h10);
      write_tile(tile, 3, 8'h01, write_gap);
      read_tile(tile, 8'h01, read_gap);
      wait_sent();
      note_spacing(1, "read of sector 4, write and read of sector 0", base, '{0, 1 + write_gap, 2 + write_gap + read_gap});
      drain();
      expect_sector(1, tile, 0, lane_of(write_lanes[tile], 0), "read behind a parked write");
    end

    // the same after a cut-off, with the write in a new entry and the victim line still valid
    for (int variant = 0; variant < 3; variant++) begin
      tile_t newcomer = tile_at(4, 9190 + variant);
      tile_t victim;
      fresh_start();
      fill_set(4, 9100 + 10 * variant, 1, 3, tiles);
      model.set_code(newcomer, 3);
      u_memory.hold_write_ready_low = 1;
      read_tile(newcomer, 8'h0f);
      wait_for_writeback(300);
      if (!mem_wr_valid) begin
        fail("review case 1: no writeback after a miss in a set of four dirty tiles");
        continue;
      end
      victim = mem_wr_tile;
      if (victim != tiles[0])
        $display("review note: case 1 victim %h is not the first tile of the set", victim);
      write_tile(victim, 3, 8'h01);
      read_tile(victim, 8'h01, variant);
      wait_sent();
      wait_cycles(30);
      u_memory.hold_write_ready_low = 0;
      drain();
      expect_sector(1, victim, 0, lane_of(write_lanes[victim], 0), "read behind a write parked after the cut-off");
    end
    review_end(1);
  endtask

  // 2: a write to a victim line around its cut-off or its retag is never lost
  task automatic review_case_2();
    tile_t first [4];
    tile_t second [4];
    review_begin();

    // the cut-off of a queued victim follows the acceptance of the writeback ahead of it, which the bench
    // times, so the write to sector 1 is swept across the cut-off cycle
    for (int gap = 0; gap < 8; gap++) begin
      tile_t newcomer = tile_at(10, 9290 + gap);
      tile_t other = tile_at(11, 9290 + gap);
      int waited = 0;
      fresh_start();
      fill_set(10, 9200 + 10 * gap, 1, 3, first);
      fill_set(11, 9300 + 10 * gap, 1, 3, second);
      model.set_code(newcomer, 3);
      model.set_code(other, 3);
      u_memory.hold_write_ready_low = 1;
      read_tile(newcomer, 8'h0f);
      wait_for_writeback(300);
      read_tile(other, 8'h0f);
      wait_sent();
      wait_cycles(12);
      u_memory.hold_write_ready_low = 0;
      while (!(mem_wr_valid && mem_wr_ready && mem_wr_last && mem_wr_tile == first[0]) && waited < 300) begin
        @(negedge clk);
        waited++;
      end
      write_tile(second[0], 3, 8'h02, gap);
      wait_sent();
      drain();
      read_tile(second[0], 8'h0f);
      drain();
      expect_sector(2, second[0], 1, lane_of(write_lanes[second[0]], 1),
                    $sformatf("write %0d edges after the last transfer ahead", gap + 2));
      if (!writebacks_of.exists(second[0]) || !fill_count.exists(second[0]))
        fail($sformatf("review case 2: tile %h was not written back and fetched again (gap %0d)", second[0], gap));
    end

    // a victim whose cut-off is taken right after the miss
    for (int gap = 0; gap < 6; gap++) begin
      tile_t newcomer = tile_at(12, 9490 + gap);
      int base;
      fresh_start();
      fill_set(12, 9400 + 10 * gap, 1, 3, first);
      model.set_code(newcomer, 3);
      u_memory.hold_write_ready_low = 1;
      base = accept_log.size();
      read_tile(newcomer, 8'h0f);
      write_tile(first[0], 3, 8'h02, gap);
      wait_sent();
      note_spacing(2, "miss and write to the victim", base, '{0, 1 + gap});
      wait_cycles(30);
      u_memory.hold_write_ready_low = 0;
      drain();
      read_tile(first[0], 8'h0f);
      drain();
      expect_sector(2, first[0], 1, lane_of(write_lanes[first[0]], 1), $sformatf("write %0d edges after the miss", gap + 1));
    end

    // a clean victim, with the write just before or just after the miss that retags its line
    for (int offset = -3; offset <= 3; offset++) begin
      tile_t newcomer = tile_at(13, 9590 + offset + 3);
      int base;
      if (offset == 0)
        continue;
      fresh_start();
      fill_set(13, 9500 + 10 * (offset + 3), 0, 3, first);
      model.set_code(newcomer, 3);
      base = accept_log.size();
      if (offset < 0) begin
        write_tile(first[0], 3, 8'h02);
        read_tile(newcomer, 8'h0f, -offset - 1);
      end else begin
        read_tile(newcomer, 8'h0f);
        write_tile(first[0], 3, 8'h02, offset - 1);
      end
      wait_sent();
      note_spacing(2, "write and miss on a clean victim", base, '{0, offset < 0 ? -offset : offset});
      drain();
      read_tile(first[0], 8'h0f);
      drain();
      expect_sector(2, first[0], 1, lane_of(write_lanes[first[0]], 1),
                    $sformatf("write %0d edges from the miss on a clean victim", offset));
    end
    review_end(2);
  endtask

  // 3: two misses in one set take different ways and both stay
  task automatic review_case_3();
    tile_t lines [4];
    review_begin();
    for (int variant = 0; variant < 24; variant++) begin
      int spacing = variant % 4;
      int kinds = (variant / 4) % 3;
      bit dirty = variant >= 12;
      tile_t a = tile_at(20, 9700 + 10 * variant + 8);
      tile_t b = tile_at(20, 9700 + 10 * variant + 9);
      int fills_before;
      int base;
      fresh_start();
      fill_set(20, 9700 + 10 * variant, dirty, 2, lines);
      model.set_code(a, 0);
      model.set_code(b, 0);
      base = accept_log.size();
      send(kinds != 1, a, 0, MASK_GIVEN, 8'h01, 0);
      send(kinds == 2, b, 0, MASK_GIVEN, 8'h01, spacing);
      wait_sent();
      note_spacing(3, $sformatf("two misses of kinds %0d", kinds), base, '{0, 1 + spacing});
      drain();
      fills_before = fill_requests;
      keep_resident[a] = 1;
      keep_resident[b] = 1;
      read_tile(a, 8'h01);
      read_tile(b, 8'h01);
      drain();
      keep_resident.delete();
      if (fill_requests != fills_before)
        fail($sformatf("review case 3: %0d fill requests for two tiles that must both be resident (variant %0d)",
                       fill_requests - fills_before, variant));
      if (kinds != 1)
        expect_sector(3, a, 0, lane_of(write_lanes[a], 0), "first write miss");
      if (kinds == 2)
        expect_sector(3, b, 0, lane_of(write_lanes[b], 0), "second write miss");
    end
    review_end(3);
  endtask

  // 4: a parked read returns the tile as it was at its acceptance, not a later recompressed write
  task automatic review_case_4();
    review_begin();
    for (int gap = 0; gap < 6; gap++) begin
      tile_t tile = tile_at(8, 9900 + gap);
      int base;
      fresh_start();
      model.set_code(tile, 3);
      u_memory.delay_min = 30;
      u_memory.delay_max = 30;
      base = accept_log.size();
      read_tile(tile, 8'h0f);
      write_tile(tile, 0, 8'h01, gap);
      wait_sent();
      note_spacing(4, "read miss and recompressing write", base, '{0, 1 + gap});
      drain();
      for (int sector = 0; sector < 4; sector++)
        expect_sector(4, tile, sector, memory_value(tile, sector),
                      $sformatf("read parked before a write %0d edges later", gap + 1));
    end

    // the same read in each fill entry and waiter slot
    // the port refuses a write two edges behind a read that takes entry 2 or 3 or slot 6 or 7, because the
    // free entries and slots then no longer cover both, so those placements are left out
    for (int entry = 0; entry < 3; entry++)
      for (int slot = 0; slot < 6; slot++)
        for (int gap = 0; gap < (entry < 2 ? 2 : 1); gap++)
          if (slot >= entry || entry == 1)
            review_case_4_placed(entry, slot, gap);

    // two reads parked in one entry need the same sector, which is fetched once
    for (int entry = 0; entry < 4; entry++) begin
      tile_t tile = tile_at(9, 9990 + entry);
      fresh_start();
      u_memory.sector_delay[7] = 100;
      u_memory.sector_delay[6] = 400;
      model.set_code(tile, 3);
      for (int index = 0; index < entry; index++) begin
        tile_t holder = tile_at(13 + index, 9995 + 10 * entry + index);
        model.set_code(holder, 3);
        read_tile(holder, 8'h80, 2);
      end
      wait_sent();
      wait_cycles(8);
      read_tile(tile, 8'h40);
      read_tile(tile, 8'hc0, 1);
      wait_sent();
      drain();
      if (!fill_entry_of.exists(tile) || fill_entry_of[tile] != entry)
        $display("review note: case 4 reads meant for entry %0d were fetched by entry %0d", entry,
                 fill_entry_of.exists(tile) ? fill_entry_of[tile] : -1);
      if (fill_count.exists(tile) && fill_count[tile] > 2)
        fail($sformatf("review case 4: %0d fill requests for tile %h, read twice in entry %0d", fill_count[tile],
                       tile, entry));
    end
    review_end(4);
  endtask

  // entries and waiter slots are taken lowest first, so slow reads of sector 7 hold the entries below the
  // chosen one and fill the slots below the chosen slot. Extra reads share a holder's entry and need its
  // sector again, which the memory model would see as a second request of an outstanding sector
  task automatic review_case_4_placed(int entry, int slot, int gap);
    tile_t tile = tile_at(8, 9950 + 100 * entry + 10 * slot + gap);
    tile_t holders [$];
    int base;
    fresh_start();
    u_memory.delay_min = 30;
    u_memory.delay_max = 30;
    u_memory.slow_sectors = 8'h80;
    u_memory.slow_delay = 160;
    model.set_code(tile, 3);

    // write miss in entry 0, no slot taken
    if (entry == 1 && slot == 0) begin
      tile_t placeholder = tile_at(12, 9930 + gap);
      model.set_code(placeholder, 3);
      write_tile(placeholder, 3, 8'h01);
      wait_sent();
      wait_cycles(2);
    end

    // entry 0 free again while a holder in entry 1 keeps the slots
    if (entry == 0 && slot > 0) begin
      tile_t placeholder = tile_at(12, 9940 + 10 * slot + gap);
      model.set_code(placeholder, 3);
      write_tile(placeholder, 3, 8'h01);
      wait_sent();
    end
    for (int index = 0; index < (entry == 0 ? (slot > 0) : (slot > 0 ? entry : 0)); index++) begin
      tile_t holder = tile_at(13 + index, 9960 + 100 * entry + 10 * slot + gap);
      model.set_code(holder, 3);
      holders.push_back(holder);
      read_tile(holder, 8'h80, 2);
    end
    for (int index = holders.size(); index < slot; index++)
      read_tile(holders[index % holders.size()], 8'h80, 2);
    wait_sent();
    if (slot > 0)
      wait_cycles(entry == 0 ? 60 : 8);

    base = accept_log.size();
    read_tile(tile, 8'h0f);
    write_tile(tile, 0, 8'h01, gap);
    wait_sent();
    note_spacing(4, $sformatf("read in entry %0d slot %0d and recompressing write", entry, slot), base, '{0, 1 + gap});
    drain();
    if (!fill_entry_of.exists(tile) || fill_entry_of[tile] != entry)
      $display("review note: case 4 read meant for entry %0d was fetched by entry %0d", entry,
               fill_entry_of.exists(tile) ? fill_entry_of[tile] : -1);
    for (int sector = 0; sector < 4; sector++)
      expect_sector(4, tile, sector, memory_value(tile, sector),
                    $sformatf("read in entry %0d slot %0d parked before a write %0d edges later", entry, slot, gap + 1));
  endtask

  // 5: a read two edges behind a write miss of its tile joins the write's entry
  task automatic review_case_5();
    review_begin();
    for (int variant = 0; variant < 8; variant++) begin
      int offset = 1 + variant % 4;
      bit other_miss = variant >= 4;
      tile_t tile = tile_at(16, 10000 + variant);
      tile_t hit = tile_at(9, 10020);
      tile_t neighbour = tile_at(16, 10030 + variant);
      int base;
      fresh_start();
      model.set_code(tile, 1);
      model.set_code(hit, 2);
      model.set_code(neighbour, 0);
      read_tile(hit, 8'h0f);
      drain();
      base = accept_log.size();
      write_tile(tile, 1, 8'h03);
      if (offset >= 2) begin
        read_tile(other_miss ? neighbour : hit, other_miss ? 8'h01 : 8'h0f);
        read_tile(tile, 8'h03, offset - 2);
        wait_sent();
        note_spacing(5, "write, other request and read", base, '{0, 1, offset});
      end else begin
        read_tile(tile, 8'h03);
        wait_sent();
        note_spacing(5, "write and read", base, '{0, 1});
      end
      drain();
      if (fill_count.exists(tile))
        fail($sformatf("review case 5: %0d fill requests for tile %h, which its parked write covers (read %0d edges behind)",
                       fill_count[tile], tile, offset));
      expect_sector(5, tile, 0, lane_of(write_lanes[tile], 0), $sformatf("read %0d edges behind the write", offset));
      expect_sector(5, tile, 1, lane_of(write_lanes[tile], 1), $sformatf("read %0d edges behind the write", offset));
    end
    review_end(5);
  endtask

  // 6: every fill entry can fetch at once, and bursts never overflow the entries or waiter slots
  task automatic review_case_6();
    int used;
    review_begin();
    fresh_start();
    u_memory.delay_min = 400;
    u_memory.delay_max = 400;
    fetching_peak = 0;
    ids_used = 0;
    for (int index = 0; index < 8; index++) begin
      tile_t tile = tile_at(24 + index, 10100 + index);
      model.set_code(tile, 0);
      read_tile(tile, 8'h01, index == 0 ? 0 : 30);
    end
    wait_sent();
    drain();
    used = count_ones(ids_used[7:0]) + count_ones(ids_used[15:8]);
    $display("review note: case 6 at most %0d fill entries fetching at once, %0d entries used", fetching_peak, used);
    if (fetching_peak < 4 || fetching_peak != used)
      fail($sformatf("review case 6: at most %0d fill entries fetched at once, while %0d were used", fetching_peak, used));

    // bursts of misses, each followed by parked reads of its tile
    for (int round = 0; round < 4; round++) begin
      fresh_start();
      u_memory.delay_min = 2;
      u_memory.delay_max = 6 + 20 * round;
      u_memory.hold_returns = round < 2;
      for (int index = 0; index < 8; index++) begin
        tile_t tile = tile_at(index, 10200 + 10 * round + index);
        model.set_code(tile, 2);
        if (round % 2 == 1)
          write_tile(tile, 2, 8'h04);
        read_tile(tile, 8'h0f);
        read_tile(tile, 8'h03);
        read_tile(tile, 8'h0c);
      end
      wait_sent(300);
      wait_cycles(20);
      u_memory.hold_returns = 0;
      wait_sent();
      drain();
    end
    review_end(6);
  endtask

  task automatic run_review();
    keep_going = 1;
    review_case_1();
    review_case_2();
    review_case_3();
    review_case_4();
    review_case_5();
    review_case_6();
    review_done = 1;
  endtask

  // writeback runs
  // sets 28 to 31 keep the same four tiles throughout, for hits and for streamed writes, and the
  // victims come from sets 0 to 27
  localparam int VICTIM_SETS = 28;

  tile_t kept [4][4];
  tile_t set_tiles [32][$];
  tile_t newcomers [$];
  int newcomer_serial = 0;

  bit burst_open = 0;
  bit burst_plain = 0;
  int burst_lasts = 0;
  longint burst_first = -1;
  longint burst_end = -1;
  int burst_transfers = 0;
  int burst_writes = 0;
  int burst_gap = 0;
  int burst_gap_longest = 0;
  int write_wait = 0;
  int write_wait_longest = 0;
  sector_t burst_sent [sector_key_t];
  tile_t burst_victims [$];
  bit track_tiles = 0;
  bit writeback_done = 0;

  function automatic void forget_tile(tile_t tile);
    int set = tile[4:0];
    for (int index = 0; index < set_tiles[set].size(); index++)
      if (set_tiles[set][index] == tile) begin
        set_tiles[set].delete(index);
        return;
      end
  endfunction

  function automatic void remember_tile(tile_t tile);
    int set = tile[4:0];
    for (int index = 0; index < set_tiles[set].size(); index++)
      if (set_tiles[set][index] == tile)
        return;
    set_tiles[set].push_back(tile);
  endfunction

  // sampled between edges, so the handshakes seen here complete at the next edge
  always @(negedge clk)
    if (rst_n && checks_armed) begin
      if (track_tiles && req_valid && req_ready)
        remember_tile(req_tile);
      if (track_tiles && mem_wr_valid && mem_wr_ready && mem_wr_last)
        forget_tile(mem_wr_tile);

      if (req_valid && req_write && !req_ready)
        write_wait++;
      else
        write_wait = 0;

      if (burst_open) begin
        if (burst_first >= 0) begin
          if (req_valid && req_ready && req_write)
            burst_writes++;
          if (write_wait > write_wait_longest)
            write_wait_longest = write_wait;
          if (mem_wr_valid && mem_wr_ready)
            burst_gap = 0;
          else begin
            burst_gap++;
            if (burst_gap > burst_gap_longest)
              burst_gap_longest = burst_gap;
          end
          if (burst_plain && !mem_wr_valid)
            fail("mem_wr_valid is 0 between the first and the last transfer of a burst of queued victims");
        end
        if (mem_wr_valid && mem_wr_ready) begin
          if (burst_first < 0)
            burst_first = cycle;
          burst_transfers++;
          burst_sent[key_of(mem_wr_tile, mem_wr_sector)] = mem_wr_data;
          if (mem_wr_last) begin
            burst_victims.push_back(mem_wr_tile);
            burst_lasts--;
            if (burst_lasts == 0) begin
              burst_end = cycle;
              burst_open = 0;
            end
          end
        end
      end
    end

  // every line dirty in all eight sectors
  task automatic writeback_setup();
    u_memory.read_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    u_memory.delay_min = 4;
    u_memory.delay_max = 12;
    track_tiles = 1;
    for (int way = 0; way < 4; way++)
      for (int set = 0; set < 32; set++) begin
        tile_t tile = tile_at(set, 40000 + way);
        model.set_code(tile, 3);
        write_tile(tile, 3, 8'h0f);
        write_tile(tile, 3, 8'hf0);
        if (set >= VICTIM_SETS)
          kept[set - VICTIM_SETS][way] = tile;
        wait_room();
      end
    drain();
  endtask

  // a write miss per victim, each in its own set, and the upper halves once the burst is over
  task automatic make_victims(int count, int first_set);
    newcomers.delete();
    for (int index = 0; index < count; index++) begin
      tile_t tile = tile_at((first_set + 7 * index) % VICTIM_SETS, 50000 + newcomer_serial);
      newcomer_serial++;
      model.set_code(tile, 3);
      write_tile(tile, 3, 8'h0f);
      newcomers.push_back(tile);
    end
  endtask

  task automatic complete_victims();
    foreach (newcomers[index])
      write_tile(newcomers[index], 3, 8'hf0);
    drain();
  endtask

  task automatic burst_arm(int victims, bit plain);
    burst_open = 1;
    burst_plain = plain;
    burst_lasts = victims;
    burst_first = -1;
    burst_end = -1;
    burst_transfers = 0;
    burst_writes = 0;
    burst_gap = 0;
    burst_gap_longest = 0;
    write_wait_longest = 0;
    burst_sent.delete();
    burst_victims.delete();
  endtask

  task automatic burst_wait(string what, int limit = 3000);
    int waited = 0;
    while (burst_open && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (burst_open) begin
      fail($sformatf("%s: %0d of the burst's victims not written back after %0d cycles", what, burst_lasts, limit));
      burst_open = 0;
    end
  endtask

  // a victim written in its cut-off window comes back dirty in all eight sectors, after a read that checks
  // the refetch when its write parked
  task automatic refill_victim(tile_t tile, bit parked);
    if (parked)
      read_tile(tile, 8'hff);
    write_tile(tile, 3, 8'h0f);
    write_tile(tile, 3, 8'hf0);
    drain();
  endtask

  // victims queued behind mem_wr_ready at 0, then sent with mem_wr_ready held at 1
  task automatic queued_burst(int victims, int first_set, bit plain);
    u_memory.hold_write_ready_low = 1;
    make_victims(victims, first_set);
    wait_sent(2000);
    wait_cycles(64);
    burst_arm(victims, plain);
    u_memory.hold_write_ready_low = 0;
  endtask

  task automatic run_writeback();
    longint window_transfers = 0;
    longint window_cycles = 0;
    longint stream_first;
    longint stream_writes [2];
    longint stream_cycles [2];
    int outcome [16];
    int budgets [6] = '{2, 4, 7, 8, 12, 20};
    int boundary;
    int longest;
    writeback_setup();

    // plain bursts of four eight-sector victims
    for (int burst = 0; burst < 64; burst++) begin
      queued_burst(4, (3 * burst) % VICTIM_SETS, 1);
      burst_wait("plain burst");
      if (burst_transfers != 32)
        fail($sformatf("burst %0d of four eight-sector victims sent %0d sectors", burst, burst_transfers));
      window_transfers += burst_transfers;
      window_cycles += burst_end - burst_first + 1;
      complete_victims();
    end
    $display("FIGURE writeback_sectors_per_kcycle %0d", window_transfers * 1000 / window_cycles);

    // write misses over dirty victims with mem_wr_ready at 1
    burst_arm(48, 0);
    for (int index = 0; index < 48; index++) begin
      tile_t tile = tile_at((5 * index) % VICTIM_SETS, 60000 + index);
      model.set_code(tile, 3);
      write_tile(tile, 3, 8'h0f);
      write_tile(tile, 3, 8'hf0);
      wait_room();
    end
    burst_wait("eviction stream", 20000);
    $display("FIGURE evict_stream_sectors_per_kcycle %0d", burst_transfers * 1000 / (burst_end - burst_first + 1));
    drain();

    // mem_wr_ready low for five cycles after a given transfer
    foreach (budgets[index]) begin
      int budget = budgets[index];
      queued_burst(4, 5 * index, 0);
      u_memory.write_budget = budget;
      while (u_memory.write_budget != 0)
        @(negedge clk);
      wait_cycles(5);
      u_memory.write_budget = -1;
      burst_wait("ready falling in a burst");
      if (burst_transfers != 32)
        fail($sformatf("burst with mem_wr_ready low after transfer %0d sent %0d sectors", budget, burst_transfers));
      complete_victims();
    end

    // cut-off of the second victim against writes to its set, timed from the rise of mem_wr_ready
    boundary = -1;
    for (int offset = 0; offset < 16; offset++) begin
      tile_t targets [$];
      tile_t second;
      int set;
      queued_burst(2, 2 + offset, 0);
      set = newcomers[1][4:0];
      targets = set_tiles[set];
      foreach (targets[index])
        if (targets[index] == newcomers[1])
          targets.delete(index);
      wait_cycles(offset);
      foreach (targets[index])
        write_tile(targets[index], 3, 8'h01);
      burst_wait("cut-off sweep");
      second = burst_victims.size() > 1 ? burst_victims[1] : 0;
      outcome[offset] = 2;
      if (burst_sent.exists(key_of(second, 0)) && write_lanes.exists(second))
        outcome[offset] = burst_sent[key_of(second, 0)] == write_lanes[second][255:0] ? 1 : 0;
      if (trace)
        $display("%0d cut-off sweep offset %0d: second victim %h, write %0s", cycle, offset, second,
                 outcome[offset] == 1 ? "in the writeback" : (outcome[offset] == 0 ? "parked" : "unknown"));
      if (!(second inside {targets}))
        fail($sformatf("cut-off sweep offset %0d: the second victim %h was not written", offset, second));
      complete_victims();
      refill_victim(second, outcome[offset] == 0);
    end
    for (int offset = 0; offset < 16; offset++) begin
      if (outcome[offset] == 2)
        fail($sformatf("cut-off sweep offset %0d: the write to the second victim is not seen", offset));
      if (offset > 0 && outcome[offset] == 1 && outcome[offset - 1] == 0)
        fail($sformatf("cut-off sweep: a write at offset %0d is in the writeback after one at %0d parked", offset,
                       offset - 1));
      if (outcome[offset] == 0 && boundary < 0)
        boundary = offset;
    end
    if (boundary <= 0)
      fail($sformatf("cut-off sweep: the writes %0s", boundary < 0 ? "never parked" : "always parked"));
    $display("cut-off sweep: writes in the writeback up to offset %0d, parked from offset %0d", boundary - 1, boundary);

    // a write after the cut-off of the second victim and before its first read parks and reaches the refetch
    for (int round = 0; round < 4; round++) begin
      tile_t targets [$];
      tile_t second;
      queued_burst(2, 11 + round, 0);
      targets = set_tiles[newcomers[1][4:0]];
      foreach (targets[index])
        if (targets[index] == newcomers[1])
          targets.delete(index);
      u_memory.write_budget = 3;
      while (u_memory.write_budget != 0)
        @(negedge clk);
      wait_cycles(6 + 2 * round);
      foreach (targets[index])
        write_tile(targets[index], 3, 8'h01);
      wait_sent(200);
      wait_cycles(12);
      u_memory.write_budget = -1;
      burst_wait("write between cut-off and first read");
      second = burst_victims.size() > 1 ? burst_victims[1] : 0;
      if (!(second inside {targets}) || !burst_sent.exists(key_of(second, 0)))
        fail($sformatf("write between the cut-off and the first read: second victim %h not seen", second));
      else if (burst_sent[key_of(second, 0)] == write_lanes[second][255:0])
        fail($sformatf("a write to tile %h after its cut-off and before its first read is in its writeback", second));
      complete_victims();
      refill_victim(second, 1);
    end

    // single hit reads on each pair at each offset from the miss that queues the victim
    longest = 0;
    for (int pair = 0; pair < 4; pair++)
      for (int offset = 0; offset < 24; offset++) begin
        burst_arm(1, 0);
        make_victims(1, 4 * pair + offset);
        read_tile(kept[pair][0], 8'h01, offset);
        burst_wait("hit read against a writeback");
        if (burst_transfers != 8)
          fail($sformatf("victim with a hit read at offset %0d on pair %0d sent %0d sectors", offset, pair,
                         burst_transfers));
        if (burst_end - burst_first + 1 > longest)
          longest = burst_end - burst_first + 1;
        complete_victims();
      end
    $display("hit reads against a writeback: eight sectors sent in at most %0d cycles", longest);

    // hit reads every other cycle on one pair hold the writeback while they last
    longest = 0;
    for (int pair = 0; pair < 4; pair++)
      for (int phase = 0; phase < 4; phase++) begin
        burst_arm(1, 0);
        make_victims(1, 9 + pair + phase);
        read_tile(kept[pair][1], 8'h01, 6 + phase);
        for (int index = 0; index < 24; index++)
          read_tile(kept[pair][1], 8'h01, 1);
        burst_wait("hit reads every other cycle against a writeback");
        if (burst_transfers != 8)
          fail($sformatf("victim under hit reads every other cycle on pair %0d sent %0d sectors", pair,
                         burst_transfers));
        if (burst_gap_longest > longest)
          longest = burst_gap_longest;
        complete_victims();
      end
    $display("FIGURE writeback_hit_stream_gap_cycles %0d", longest);

    // depth-test writes of four and of two sectors streamed while a writeback reads
    for (int kind = 0; kind < 2; kind++) begin
      stream_writes[kind] = 0;
      stream_cycles[kind] = 0;
      longest = 0;
      for (int round = 0; round < 16; round++) begin
        burst_arm(1, 0);
        make_victims(1, 3 * round + kind);
        for (int index = 0; index < 40; index++) begin
          bit [7:0] mask = kind == 0 ? (index % 2 == 0 ? 8'h0f : 8'hf0) : (8'h03 << (2 * (index % 4)));
          write_tile(kept[index % 4][(index / 4) % 4], 3, mask);
        end
        burst_wait("write stream against a writeback");
        if (burst_transfers != 8)
          fail($sformatf("victim under a write stream sent %0d sectors", burst_transfers));
        stream_writes[kind] += burst_writes;
        stream_cycles[kind] += burst_end - burst_first + 1;
        if (write_wait_longest > longest)
          longest = write_wait_longest;
        wait_sent();
        complete_victims();
      end
      if (stream_writes[kind] * 4 < stream_cycles[kind])
        fail($sformatf("%0d-sector writes during a writeback: %0d writes in %0d cycles", kind == 0 ? 4 : 2,
                       stream_writes[kind], stream_cycles[kind]));
      if (longest > 6)
        fail($sformatf("%0d-sector writes during a writeback: a write waited %0d cycles at the port",
                       kind == 0 ? 4 : 2, longest));
      $display("FIGURE writeback_stream_writes%0d_per_kcycle %0d", kind == 0 ? 4 : 2,
               stream_writes[kind] * 1000 / stream_cycles[kind]);
      $display("writes of %0d sectors during a writeback: longest wait at the port %0d cycles", kind == 0 ? 4 : 2,
               longest);
    end
    foreach (kept[set, way])
      read_tile(kept[set][way], 8'hff);
    drain();

    // rst_n with every slot full and mem_wr_ready at 0, and a request in the first cycle after it
    queued_burst(4, 1, 0);
    u_memory.hold_write_ready_low = 1;
    burst_open = 0;
    fork
      begin
        @(negedge clk);
        rst_n = 0;
        requests.delete();
        repeat (4) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1;
      end
      begin
        while (rst_n)
          @(negedge clk);
        wait_cycles(2);
        must_fetch[kept[2][2]] = 1;
        read_tile(kept[2][2], 8'h0f);
      end
    join
    u_memory.hold_write_ready_low = 0;
    while (!ready_seen)
      @(negedge clk);
    if (!first_ready_took)
      fail("the request offered through rst_n was not taken in the first cycle of req_ready");
    begin
      longint transfers_before = writeback_transfers;
      drain();
      if (writeback_transfers != transfers_before)
        fail("a writeback transfer follows a reset of clk");
    end
    must_fetch.delete();
    track_tiles = 0;
    writeback_done = 1;
  endtask

  // random ready and hit reads around bursts of one to four victims
  task automatic run_writeback_random();
    writeback_setup();
    for (int burst = 0; burst < 40; burst++) begin
      int victims = random.between(1, 4);
      int mode = random.below(3);
      u_memory.write_ready_percent = mode == 0 ? 50 : random.between(20, 100);
      if (mode == 2) begin
        u_memory.hold_write_ready_low = 1;
        fork
          begin
            wait_cycles(random.between(10, 80));
            u_memory.hold_write_ready_low = 0;
          end
        join_none
      end
      make_victims(victims, random.below(VICTIM_SETS));
      for (int index = 0; index < 24; index++) begin
        int kind = random.below(4);
        if (kind == 0)
          read_tile(kept[random.below(4)][random.below(4)], random.next(), random.below(3));
        else begin
          tile_t choices [$] = set_tiles[newcomers[random.below(newcomers.size())][4:0]];
          if (choices.size() > 0) begin
            tile_t tile = choices[random.below(choices.size())];
            if (kind == 1 && random.chance(30))
              write_tile(tile, 3, random.chance(50) ? 8'h0f : 8'hf0, random.below(3));
            else
              read_tile(tile, random.next(), random.below(3));
          end
        end
      end
      wait_sent();
      drain();
      u_memory.hold_write_ready_low = 0;
      complete_victims();
    end

    // every tile written in the run, resident or refetched
    u_memory.write_ready_percent = 50;
    for (int set = 0; set < 32; set++)
      for (int index = 0; index < set_tiles[set].size(); index++) begin
        read_tile(set_tiles[set][index], 8'hff);
        wait_room();
      end
    drain();
    track_tiles = 0;
  endtask

  // hit reads offered in every cycle and taking all four pairs, against the writeback of a dirty victim and
  // against the merges of a fill. The stream always runs its full length, so a read that it holds back
  // shows as a failed check and not as a hang.
  localparam int HIT_STREAM_CYCLES = 4000;
  localparam int HIT_STREAM_MISS_AT = 20;
  // hit reads hold a writeback read or a merge off its pair for at most 24 cycles (interface, Hits and
  // latency), which bounds the gap between the victim's transfers. The miss waits for eight sector reads and
  // two merges on each pair at that bound, the memory's round trip and the fill's own steps.
  localparam int HIT_HOLD_BOUND = 24;
  localparam int HIT_STREAM_ANSWER_BOUND = 10 * HIT_HOLD_BOUND + 120;
  localparam int HIT_STREAM_GAP_BOUND = HIT_HOLD_BOUND;
  // the port pauses for three cycles at the eighth refusal on a pair since it last served one, and the
  // slots before and during a pause give at most three of those refusals, so two pauses start at least
  // eleven cycles apart, one less where a drop of req_ready for another cause runs into a pause
  localparam int HIT_PAUSE_SPACING = 10;

  tile_t stream_hits [$];
  tile_t stream_miss = 0;
  bit stream_miss_watch = 0;
  int stream_victim_set = -1;
  tile_t stream_victim = 0;
  longint stream_miss_accepted = -1;
  longint stream_miss_answered = -1;
  int stream_miss_beats = 0;
  longint stream_last_accept = -1;
  longint stream_victim_edges [$];
  longint stream_pauses [$];
  int stream_low_run = 0;

  // sampled between edges, so the handshakes seen here complete at the next edge
  always @(negedge clk)
    if (stream_miss_watch && rst_n && checks_armed) begin
      if (req_valid && req_ready) begin
        stream_last_accept = cycle + 1;
        if (!req_write && req_tile == stream_miss && stream_miss_accepted < 0)
          stream_miss_accepted = cycle + 1;
      end
      if (!req_ready) begin
        stream_low_run++;
        if (stream_low_run == 3)
          stream_pauses.push_back(cycle - 2);
      end else
        stream_low_run = 0;
      if (rsp_valid && rsp_tile == stream_miss) begin
        stream_miss_beats++;
        stream_miss_answered = cycle;
      end
      if (mem_wr_valid && mem_wr_ready && int'(mem_wr_tile[4:0]) == stream_victim_set) begin
        stream_victim = mem_wr_tile;
        stream_victim_edges.push_back(cycle + 1);
      end
    end

  // each case reports its own outcome, and the run goes on to the next case as the review run does
  int case_mark = 0;

  task automatic case_begin();
    keep_going = 1;
    case_mark = failures;
    first_failure = "";
  endtask

  task automatic case_end(string what);
    if (failures == case_mark)
      $display("%s: pass", what);
    else
      $display("%s: FAIL %0d failures, the first: %s", what, failures - case_mark, first_failure);
  endtask

  // the four hit tiles share one rotation, so a read of either half takes every pair
  task automatic hit_stream(string what, int tag, bit dirty_victim);
    longint start;
    longint stream_end;
    longint gap = 0;
    int sent = 0;
    int index = 0;
    bit miss_sent = 0;

    fresh_start();
    case_begin();
    u_memory.fixed_delay = round_trip;
    stream_hits.delete();
    for (int way = 0; way < 4; way++) begin
      stream_hits.push_back(tile_at(3 + 8 * way, tag + way));
      model.set_code(stream_hits[way], 3);
    end
    settle_tiles(stream_hits, 8'hff);
    if (dirty_victim) begin
      tile_t lines [4];
      for (int way = 0; way < 4; way++) begin
        lines[way] = tile_at(6, tag + 10 + way);
        model.set_code(lines[way], 3);
        write_tile(lines[way], 3, 8'h0f);
        write_tile(lines[way], 3, 8'hf0);
      end
      drain();
      foreach (lines[way])
        read_tile(lines[way], 8'hff);
      drain();
      stream_victim_set = 6;
      stream_miss = tile_at(6, tag + 19);
    end else begin
      stream_victim_set = -1;
      stream_miss = tile_at(5, tag + 19);
    end
    model.set_code(stream_miss, 3);

    stream_miss_accepted = -1;
    stream_miss_answered = -1;
    stream_miss_beats = 0;
    stream_victim_edges.delete();
    stream_pauses.delete();
    stream_low_run = 0;
    stream_miss_watch = 1;
    start = cycle;
    while (cycle - start < HIT_STREAM_CYCLES) begin
      if (requests.size() == 0) begin
        if (!miss_sent && cycle - start >= HIT_STREAM_MISS_AT) begin
          read_tile(stream_miss, 8'hff);
          miss_sent = 1;
        end else begin
          read_tile(stream_hits[index % 4], index % 2 == 1 ? 8'h0f : 8'hf0);
          index++;
        end
      end
      @(negedge clk);
    end
    wait_sent();
    stream_end = stream_last_accept;
    drain();
    stream_miss_watch = 0;

    // the miss
    if (stream_miss_accepted < 0)
      fail($sformatf("%s: read of tile %h never accepted", what, stream_miss));
    else if (stream_miss_beats < 2 || stream_miss_answered > stream_end)
      fail($sformatf("%s: read of tile %h accepted at edge %0d is not answered while the stream runs (to edge %0d)",
                     what, stream_miss, stream_miss_accepted, stream_end));
    else if (stream_miss_answered - stream_miss_accepted > HIT_STREAM_ANSWER_BOUND)
      fail($sformatf("%s: read of tile %h answered %0d cycles after its acceptance, bound %0d", what, stream_miss,
                     stream_miss_answered - stream_miss_accepted, HIT_STREAM_ANSWER_BOUND));
    $display("%s: read of tile %h accepted at edge %0d, answered at edge %0d, %0d cycles later, stream of %0d reads from edge %0d to %0d",
             what, stream_miss, stream_miss_accepted, stream_miss_answered,
             stream_miss_answered - stream_miss_accepted, index, start + 1, stream_end);

    // the victim's transfers
    if (dirty_victim) begin
      foreach (stream_victim_edges[transfer]) begin
        if (stream_victim_edges[transfer] <= stream_end)
          sent++;
        if (transfer > 0 && stream_victim_edges[transfer] - stream_victim_edges[transfer - 1] > gap)
          gap = stream_victim_edges[transfer] - stream_victim_edges[transfer - 1];
      end
      if (stream_victim_edges.size() == 0)
        $display("%s: no transfer of the victim", what);
      else
        $display("%s: victim %h sent %0d of its 8 sectors while the stream runs, from edge %0d to %0d, longest gap %0d cycles",
                 what, stream_victim, sent, stream_victim_edges[0], stream_victim_edges[stream_victim_edges.size() - 1], gap);
      if (sent != 8)
        fail($sformatf("%s: %0d of the victim's 8 sectors transferred while the stream runs (to edge %0d)", what, sent,
                       stream_end));
      if (gap > HIT_STREAM_GAP_BOUND)
        fail($sformatf("%s: %0d cycles between two transfers of the victim, bound %0d", what, gap, HIT_STREAM_GAP_BOUND));
    end

    // pauses of the port while the miss waits
    begin
      longint window_end = stream_miss_answered;
      longint previous = -1;
      longint closest = -1;
      int pauses = 0;
      if (dirty_victim && stream_victim_edges.size() > 0)
        window_end = stream_victim_edges[stream_victim_edges.size() - 1];
      foreach (stream_pauses[index])
        if (stream_pauses[index] >= stream_miss_accepted && stream_pauses[index] <= window_end) begin
          pauses++;
          if (previous >= 0 && (closest < 0 || stream_pauses[index] - previous < closest))
            closest = stream_pauses[index] - previous;
          previous = stream_pauses[index];
        end
      $display("%s: %0d pauses of req_ready from edge %0d to %0d, the closest two %0d cycles apart", what, pauses,
               stream_miss_accepted, window_end, closest);
      if (closest >= 0 && closest < HIT_PAUSE_SPACING)
        fail($sformatf("%s: two pauses of req_ready %0d cycles apart, at least %0d expected", what, closest,
                       HIT_PAUSE_SPACING));
    end

    // data after the stream
    read_tile(stream_miss, 8'hff);
    foreach (stream_hits[way])
      read_tile(stream_hits[way], 8'hff);
    drain();
    stream_victim_set = -1;
    case_end(what);
  endtask

  task automatic run_hit_stream_writeback();
    hit_stream($sformatf("hit stream against a writeback, %0d entries", FILL_ENTRIES), 80000, 1);
    u_memory.fixed_delay = 0;
  endtask

  task automatic run_hit_stream_fill();
    hit_stream($sformatf("hit stream against a fill, %0d entries", FILL_ENTRIES), 80100, 0);
    u_memory.fixed_delay = 0;
  endtask

  task automatic run_hit_stream();
    run_hit_stream_writeback();
    run_hit_stream_fill();
  endtask

  // a victim recompressed by writes after its cut-off, with mem_wr_ready held at 0 from the miss until
  // cycle 340 and the writes at cycle 40
  localparam int RECOMPRESS_WRITE_AT = 40;
  localparam int RECOMPRESS_READY_AT = 340;

  // four resident tiles of a set, dirty in every sector or in all but sector 0
  task automatic dirty_set(int set, int tag, bit clean_zero, output tile_t tiles [4]);
    for (int way = 0; way < 4; way++) begin
      tiles[way] = tile_at(set, tag + way);
      model.set_code(tiles[way], 3);
      if (clean_zero)
        read_tile(tiles[way], 8'hff);
    end
    drain();
    foreach (tiles[way]) begin
      write_tile(tiles[way], 3, clean_zero ? 8'h0e : 8'h0f);
      write_tile(tiles[way], 3, 8'hf0);
    end
    drain();
    foreach (tiles[way])
      read_tile(tiles[way], 8'hff);
    drain();
  endtask

  function automatic tile_t victim_of(int set);
    foreach (offers[index])
      if (int'(offers[index].tile[4:0]) == set)
        return offers[index].tile;
    return 0;
  endfunction

  // The victim sends the sectors offered by the acceptance of its write, and then the dirty sectors that
  // stay live. When none stays, the lowest dirty sector ends the tile if a transfer was offered by then,
  // and otherwise the victim sends nothing.
  function automatic void judge_victim(string what, tile_t victim, bit [7:0] dirty, int code, longint written_at);
    offer_t own [$];
    bit [7:0] early = 0;
    bit [7:0] sent = 0;
    bit [7:0] rest;
    bit [7:0] expected;
    int expected_count;
    bit lasts_right = 1;
    string order = "";

    foreach (offers[index])
      if (offers[index].tile == victim)
        own.push_back(offers[index]);
    foreach (own[index]) begin
      sent[own[index].sector] = 1;
      if (own[index].offered <= written_at)
        early[own[index].sector] = 1;
      if (own[index].last != (index == own.size() - 1))
        lasts_right = 0;
      order = {order, $sformatf(" %0d%s", own[index].sector, own[index].last ? " (last)" : "")};
    end
    rest = dirty & live_sectors(code) & ~early;
    expected = early | rest;
    expected_count = count_ones(expected);
    if (rest == 0 && early != 0 && (dirty & ~early) != 0) begin
      expected |= dirty & (~dirty + 8'd1);
      expected_count = count_ones(early) + 1;
    end
    $display("%s: victim %h written at edge %0d, offered sectors%s, expected %h in %0d transfers", what, victim,
             written_at, own.size() == 0 ? " none" : order, expected, expected_count);
    if (own.size() == 0 && expected != 0)
      fail($sformatf("%s: no writeback of a victim", what));
    else if (expected == 0 && own.size() != 0)
      fail($sformatf("%s: victim %h sent sectors%s, expected no transfer", what, victim, order));
    else if (sent != expected || own.size() != expected_count || !lasts_right)
      fail($sformatf("%s: victim %h sent sectors%s, expected sectors %h in %0d transfers with mem_wr_last on the final one",
                     what, victim, order, expected, expected_count));
  endfunction

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // one set of four dirty tiles, a miss in it, and a write of the given code to each tile at cycle 40.
  // A budget lets that many transfers through, with mem_wr_ready toggling, before the writes.
  task automatic recompress_victim(string what, int set, int tag, bit clean_zero, int code, int budget);
    tile_t tiles [4];
    tile_t newcomer = tile_at(set, tag + 9);
    tile_t victim;
    longint start;
    int waited = 0;

    fresh_start();
    case_begin();
    dirty_set(set, tag, clean_zero, tiles);
    model.set_code(newcomer, 0);
    offers.delete();
    offers_kept = 1;
    if (budget > 0) begin
      u_memory.write_ready_percent = 50;
      u_memory.write_budget = budget;
    end else
      u_memory.hold_write_ready_low = 1;
    start = cycle;
    read_tile(newcomer, 8'h01);
    wait_until(start + RECOMPRESS_WRITE_AT);
    while (u_memory.write_budget > 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    foreach (tiles[way])
      write_tile(tiles[way], code, 8'h01);
    foreach (tiles[way])
      read_tile(tiles[way], 8'hff);
    wait_until(start + RECOMPRESS_READY_AT);
    u_memory.hold_write_ready_low = 0;
    u_memory.write_budget = -1;
    u_memory.write_ready_percent = 100;
    drain();
    offers_kept = 0;

    victim = victim_of(set);
    judge_victim(what, victim, clean_zero ? 8'hfe : 8'hff, code,
                 write_accepted_at.exists(victim) ? write_accepted_at[victim] : -1);
    foreach (tiles[way])
      read_tile(tiles[way], 8'hff);
    read_tile(newcomer, 8'h01);
    drain();
    case_end(what);
  endtask

  // The first victim has three transfers and then holds the port, after it has read its last sector, so
  // the victim of the second set is cut off within about 20 cycles and offers nothing before its writes.
  // Its set is then empty, and it sends nothing.
  task automatic recompress_queued(string what, int tag);
    tile_t first [4];
    tile_t second [4];
    tile_t victim;
    longint start;

    fresh_start();
    case_begin();
    dirty_set(20, tag, 0, first);
    dirty_set(21, tag + 10, 1, second);
    model.set_code(tile_at(20, tag + 9), 0);
    model.set_code(tile_at(21, tag + 19), 0);
    offers.delete();
    offers_kept = 1;
    u_memory.write_budget = 3;
    start = cycle;
    read_tile(tile_at(20, tag + 9), 8'h01);
    read_tile(tile_at(21, tag + 19), 8'h01);
    wait_until(start + RECOMPRESS_WRITE_AT);
    foreach (second[way])
      write_tile(second[way], 0, 8'h01);
    foreach (second[way])
      read_tile(second[way], 8'hff);
    wait_until(start + RECOMPRESS_READY_AT);
    u_memory.write_budget = -1;
    drain();
    offers_kept = 0;

    // the second set's least recently used tile is its victim. the reads after the writes evict other tiles
    // of that set, which hold only sector 0 by then, so no other sector of the set may leave
    victim = second[0];
    if (offers.size() > 0 && int'(offers[0].tile[4:0]) != 20)
      fail($sformatf("%s: tile %h offered ahead of the first victim", what, offers[0].tile));
    foreach (offers[index])
      if (int'(offers[index].tile[4:0]) == 21 && offers[index].tile != victim && offers[index].sector != 0)
        fail($sformatf("%s: tile %h of the second set sent sector %0d", what, offers[index].tile, offers[index].sector));
    judge_victim($sformatf("%s, first victim", what), victim_of(20), 8'hff, 3, -1);
    judge_victim($sformatf("%s, second victim", what), victim, 8'hfe, 0,
                 write_accepted_at.exists(victim) ? write_accepted_at[victim] : -1);
    foreach (first[way])
      read_tile(first[way], 8'hff);
    foreach (second[way])
      read_tile(second[way], 8'hff);
    drain();
    case_end(what);
  endtask

  task automatic run_recompress();
    recompress_victim("recompress to code 1", 9, 81000, 0, 1, 0);
    recompress_victim("recompress to code 0", 10, 81100, 0, 0, 0);
    for (int budget = 1; budget <= 6; budget++)
      recompress_victim($sformatf("recompress to code %0d after %0d transfers", 2 - budget % 2, budget), 11 + budget,
                        81200 + 20 * budget, 0, 2 - budget % 2, budget);
    recompress_victim("recompress of a victim with sector 0 clean", 18, 81400, 1, 0, 0);
    recompress_queued("recompress of a queued victim with sector 0 clean", 81500);
  endtask

  // writes that narrow a victim's writeback against reads and writes of the same tile or set

  // mem_wr_ready, held at 0, rises this many cycles after the last request is taken or has waited as long
  localparam int NARROW_RELEASE = 40;
  // cycle after the misses at which the requests of the queued cases start
  localparam int NARROW_WRITE_AT = 40;

  int rate_set = -1;
  bit rate_started = 0;
  bit rate_finished = 0;
  tile_t rate_victim = 0;
  longint rate_first = -1;
  longint rate_last = -1;
  int rate_sectors = 0;
  int rate_empty = 0;

  // the victim of the watched set, from its first offer to its transfer with mem_wr_last
  always @(negedge clk)
    if (rate_set >= 0 && rst_n && checks_armed && !rate_finished) begin
      if (!rate_started && mem_wr_valid && int'(mem_wr_tile[4:0]) == rate_set) begin
        rate_started = 1;
        rate_victim = mem_wr_tile;
        rate_first = cycle + 1;
      end
      if (rate_started) begin
        if (mem_wr_ready && !mem_wr_valid)
          rate_empty++;
        if (mem_wr_valid && mem_wr_ready) begin
          rate_sectors++;
          if (mem_wr_last) begin
            rate_finished = 1;
            rate_last = cycle + 1;
          end
        end
      end
    end

  function automatic string offered_sectors(tile_t tile);
    string text = "";
    foreach (offers[index])
      if (offers[index].tile == tile)
        text = {text, $sformatf(" %0d%s", offers[index].sector, offers[index].last ? " (last)" : "")};
    return text == "" ? " none" : text;
  endfunction

  function automatic string accepted_edges(int base, int count);
    string text = "";
    for (int index = 1; index < count && base + index < accept_log.size(); index++)
      text = {text, $sformatf(" +%0d", accept_log[base + index] - accept_log[base])};
    return text;
  endfunction

  // four resident tiles of a set, each written with the given codes and masks in turn, then read in order,
  // so that the first tile is the least recently used
  task automatic written_set(int set, int tag, int codes [$], bit [7:0] masks [$], bit [7:0] read_mask,
                             output tile_t tiles [4]);
    for (int way = 0; way < 4; way++) begin
      tiles[way] = tile_at(set, tag + way);
      model.set_code(tiles[way], codes[0]);
    end
    foreach (tiles[way])
      foreach (masks[index])
        write_tile(tiles[way], codes[index], masks[index]);
    drain();
    foreach (tiles[way])
      read_tile(tiles[way], read_mask);
    drain();
  endtask

  // A miss cuts victim X of a set of four dirty tiles at once. A write of X's upper half then parks on the
  // refetch, a read of all of X parks behind it, and a write of a lower code follows. The read must return
  // the sectors that X held at its acceptance, so they must reach the memory ahead of the refetch.
  task automatic stale_read(string what, int set, int tag, int code, int delay, bit held);
    tile_t tiles [4];
    tile_t newcomer = tile_at(set, tag + 9);
    tile_t victim;
    int base;

    fresh_start();
    case_begin();
    dirty_set(set, tag, 0, tiles);
    model.set_code(newcomer, 0);
    offers.delete();
    offers_kept = 1;
    u_memory.hold_write_ready_low = held;
    base = accept_log.size();
    read_tile(newcomer, 8'h01);
    write_tile(tiles[0], 3, 8'hf0, delay - 1);
    read_tile(tiles[0], 8'hff);
    write_tile(tiles[0], code, 8'h01);
    wait_sent(2000);
    if (held) begin
      wait_cycles(NARROW_RELEASE);
      u_memory.hold_write_ready_low = 0;
    end
    drain();
    offers_kept = 0;

    victim = victim_of(set);
    $display("%s: requests accepted at edges +0%s, victim %h offered sectors%s", what,
             accepted_edges(base, 4), victim, offered_sectors(victim));
    if (victim != tiles[0])
      fail($sformatf("%s: victim %h is not the least recently used tile %h", what, victim, tiles[0]));
    foreach (tiles[way])
      read_tile(tiles[way], 8'hff);
    read_tile(newcomer, 8'h01);
    drain();
    case_end(what);
  endtask

  // Victim A holds the port with its first sector while victim B, cut behind it, offers nothing. Writes
  // that drop sectors 4 to 7 of every tile of B then empty B's set, so B sends nothing.
  task automatic whole_set_dropped(string what, int tag);
    tile_t first [4];
    tile_t second [4];
    tile_t seen [$];
    longint start;
    int base;

    fresh_start();
    case_begin();
    written_set(22, tag, '{1}, '{8'h03}, 8'h03, first);
    written_set(23, tag + 10, '{3}, '{8'hf0}, 8'hf0, second);
    model.set_code(tile_at(22, tag + 9), 0);
    model.set_code(tile_at(23, tag + 19), 0);
    offers.delete();
    offers_kept = 1;
    u_memory.hold_write_ready_low = 1;
    base = accept_log.size();
    read_tile(tile_at(22, tag + 9), 8'h01);
    read_tile(tile_at(23, tag + 19), 8'h01);
    wait_sent(2000);
    start = accept_log[base];
    wait_until(start + NARROW_WRITE_AT);
    foreach (second[way])
      write_tile(second[way], 2, 8'h10);
    wait_sent(NARROW_RELEASE);
    wait_cycles(NARROW_RELEASE);
    u_memory.hold_write_ready_low = 0;
    drain();
    offers_kept = 0;

    foreach (offers[index])
      if (int'(offers[index].tile[4:0]) == 23 && !(offers[index].tile inside {seen}))
        seen.push_back(offers[index].tile);
    $display("%s: requests accepted at edges +0%s, victim %h of the first set offered sectors%s, the second set offered%s",
             what, accepted_edges(base, 6), victim_of(22), offered_sectors(victim_of(22)),
             seen.size() == 0 ? " nothing" : offered_sectors(seen[0]));
    if (offers.size() > 0 && int'(offers[0].tile[4:0]) != 22)
      fail($sformatf("%s: tile %h offered ahead of the first victim", what, offers[0].tile));
    foreach (seen[index])
      fail($sformatf("%s: victim %h sent sectors%s after writes dropped its whole set before any of it was offered, expected no transfer",
                     what, seen[index], offered_sectors(seen[index])));
    foreach (first[way])
      read_tile(first[way], 8'hff);
    foreach (second[way])
      read_tile(second[way], 8'hff);
    read_tile(tile_at(22, tag + 9), 8'h01);
    read_tile(tile_at(23, tag + 19), 8'h01);
    drain();
    case_end(what);
  endtask

  // Victim A with eight sectors holds the queue, so victim B is chosen but not cut. A read of an invalid
  // sector parks on B's refetch and a write of code 2 parks behind it, both before the cut-off, so the
  // write's recompression takes sectors 4 to 7 out of B's set.
  // With whole set, the lines of the second set hold sectors 4 to 7 dirty alone, so the parked write empties
  // the victim's set before its cut-off, and the victim is replaced without a transfer. The refetches then
  // evict the other tiles of the set, and the two that the writes reached must send nothing either.
  task automatic parked_before_cut(string what, int tag, bit whole);
    tile_t first [4];
    tile_t second [4];
    tile_t victim;
    longint start;
    int base;

    fresh_start();
    case_begin();
    dirty_set(24, tag, 0, first);
    if (whole)
      written_set(25, tag + 10, '{3}, '{8'hf0}, 8'hf0, second);
    else
      written_set(25, tag + 10, '{0, 3}, '{8'h01, 8'hf0}, 8'hf1, second);
    model.set_code(tile_at(24, tag + 9), 0);
    model.set_code(tile_at(25, tag + 19), 0);
    offers.delete();
    offers_kept = 1;
    u_memory.hold_write_ready_low = 1;
    base = accept_log.size();
    read_tile(tile_at(24, tag + 9), 8'h01);
    read_tile(tile_at(25, tag + 19), 8'h01);
    wait_sent(2000);
    start = accept_log[base];
    wait_until(start + NARROW_WRITE_AT);
    for (int way = 0; way < 2; way++) begin
      read_tile(second[way], 8'h02);
      write_tile(second[way], 2, 8'h04);
    end
    wait_sent(NARROW_RELEASE);
    wait_cycles(NARROW_RELEASE);
    u_memory.hold_write_ready_low = 0;
    drain();
    offers_kept = 0;

    victim = victim_of(25);
    if (whole)
      $display("%s: requests accepted at edges +0%s, tiles %h and %h offered sectors%s and%s", what,
               accepted_edges(base, 6), second[0], second[1], offered_sectors(second[0]), offered_sectors(second[1]));
    else
      $display("%s: requests accepted at edges +0%s, victim %h offered sectors%s", what, accepted_edges(base, 6),
               victim, offered_sectors(victim));
    if (whole) begin
      for (int way = 0; way < 2; way++)
        if (offered_sectors(second[way]) != " none")
          fail($sformatf("%s: tile %h sent sectors%s, expected no transfer", what, second[way],
                         offered_sectors(second[way])));
    end else begin
      if (victim != second[0] && victim != second[1])
        fail($sformatf("%s: victim %h is not among the two least recently used tiles", what, victim));
      judge_victim(what, victim, 8'hf1, 2, -1);
    end
    foreach (first[way])
      read_tile(first[way], 8'hff);
    foreach (second[way])
      read_tile(second[way], 8'hff);
    drain();
    case_end(what);
  endtask

  // Six victims, each of eight dirty sectors in a set of its own, with a write offered in every cycle from
  // the miss on, either to the two most recently used tiles of the set (code 3, halves in turn) or to the
  // victim itself. No write drops a sector, so each victim must send one sector in every cycle.
  task automatic writes_to_set(string what, string figure, int tag, bit to_victim);
    tile_t tiles [6][4];
    longint sectors = 0;
    longint cycles = 0;
    longint empty = 0;

    fresh_start();
    case_begin();
    for (int round = 0; round < 6; round++) begin
      tile_t set_tiles [4];
      dirty_set(26 + round, tag + 10 * round, 0, set_tiles);
      tiles[round] = set_tiles;
      model.set_code(tile_at(26 + round, tag + 10 * round + 9), 0);
    end
    offers.delete();
    offers_kept = 1;
    for (int round = 0; round < 6; round++) begin
      int index = 0;
      longint start = cycle;
      rate_started = 0;
      rate_finished = 0;
      rate_sectors = 0;
      rate_empty = 0;
      rate_set = 26 + round;
      read_tile(tile_at(26 + round, tag + 10 * round + 9), 8'h01);
      while (!rate_finished && cycle - start < 2000) begin
        while (requests.size() < 2) begin
          tile_t target = to_victim ? tiles[round][0] : tiles[round][2 + index % 2];
          write_tile(target, 3, index % 2 == 0 ? 8'h0f : 8'hf0);
          index++;
        end
        @(negedge clk);
      end
      rate_set = -1;
      wait_sent(2000);
      drain();
      $display("%s: victim %h of set %0d sent %0d sectors from edge %0d to %0d, %0d of those cycles with mem_wr_ready at 1 and nothing offered, %0d writes",
               what, rate_victim, 26 + round, rate_sectors, rate_first, rate_last, rate_empty, index);
      if (!rate_finished)
        fail($sformatf("%s: victim of set %0d not written back within 2000 cycles", what, 26 + round));
      else if (to_victim && rate_victim != tiles[round][0])
        fail($sformatf("%s: victim %h is not the least recently used tile %h", what, rate_victim, tiles[round][0]));
      else if (rate_victim == tiles[round][2] || rate_victim == tiles[round][3])
        fail($sformatf("%s: victim %h is among the two most recently used tiles of set %0d", what, rate_victim,
                       26 + round));
      sectors += rate_sectors;
      cycles += rate_last - rate_first + 1;
      empty += rate_empty;
    end
    offers_kept = 0;
    $display("%s: %0d sectors in %0d cycles, %0d cycles with mem_wr_ready at 1 and nothing offered, expected 0",
             what, sectors, cycles, empty);
    $display("FIGURE %s_empty_cycles %0d", figure, empty);
    $display("FIGURE %s_sectors_per_kcycle %0d", figure, cycles > 0 ? sectors * 1000 / cycles : 0);
    if (sectors != 48)
      fail($sformatf("%s: the six victims sent %0d sectors, expected 48", what, sectors));
    if (empty != 0)
      fail($sformatf("%s: %0d cycles with mem_wr_ready at 1 and no sector offered between a victim's first offer and its last transfer, expected none",
                     what, empty));
    for (int round = 0; round < 6; round++)
      for (int way = 0; way < 4; way++)
        read_tile(tiles[round][way], 8'hff);
    drain();
    case_end(what);
  endtask

  // A miss cuts victim X of a set of four dirty tiles at once, and its first transfer waits on mem_wr_ready.
  // A write of X's upper half parks on the refetch, a read of the lower half parks there too, a write of
  // sector 0 goes behind that read into a second entry, and a read of the upper half parks on the second
  // entry, which finds those sectors in the line that it inherits. A write of code 2 then drops the upper
  // half. No read takes it from the memory, so X sends sectors 0 to 3 alone.
  // With chained twice, a read of sector 1 parks on the second entry, a write of sector 2 goes behind it into
  // a third entry, and the read of the upper half parks there, two lines down the chain from the write
  // that gave those sectors. The write that drops them then takes a fifth entry, so the case needs five.
  task automatic chained_read(string what, int set, int tag, bit twice);
    tile_t tiles [4];
    tile_t newcomer = tile_at(set, tag + 9);
    tile_t victim;
    bit [7:0] sent = 0;
    int base;

    fresh_start();
    case_begin();
    dirty_set(set, tag, 0, tiles);
    model.set_code(newcomer, 0);
    offers.delete();
    offers_kept = 1;
    u_memory.hold_write_ready_low = 1;
    base = accept_log.size();
    read_tile(newcomer, 8'h01);
    write_tile(tiles[0], 3, 8'hf0, 10);
    read_tile(tiles[0], 8'h0f);
    write_tile(tiles[0], 3, 8'h01);
    if (twice) begin
      read_tile(tiles[0], 8'h02);
      write_tile(tiles[0], 3, 8'h04);
    end
    read_tile(tiles[0], 8'hf0);
    write_tile(tiles[0], 2, twice ? 8'h08 : 8'h02);
    wait_sent(2000);
    wait_cycles(NARROW_RELEASE);
    u_memory.hold_write_ready_low = 0;
    drain();
    offers_kept = 0;

    victim = victim_of(set);
    $display("%s: requests accepted at edges +0%s, victim %h offered sectors%s", what,
             accepted_edges(base, twice ? 8 : 6), victim, offered_sectors(victim));
    if (victim != tiles[0])
      fail($sformatf("%s: victim %h is not the least recently used tile %h", what, victim, tiles[0]));
    foreach (offers[index])
      if (offers[index].tile == victim) begin
        sent[offers[index].sector] = 1;
        if (offers[index].sector >= 4)
          fail($sformatf("%s: victim %h sent sector %0d, which the write of code 2 dropped and no read takes from the memory",
                         what, victim, offers[index].sector));
      end
    if (sent[3:0] != 4'hf)
      fail($sformatf("%s: victim %h sent sectors%s, expected sectors 0 to 3", what, victim, offered_sectors(victim)));
    foreach (tiles[way])
      read_tile(tiles[way], 8'hff);
    read_tile(newcomer, 8'h01);
    drain();
    case_end(what);
  endtask

  task automatic run_stale_read();
    int codes [3] = '{1, 0, 2};
    foreach (codes[index])
      for (int delay = 4; delay <= 5; delay++)
        stale_read($sformatf("stale read, third write of code %0d, %0d cycles after the miss", codes[index], delay),
                   12, 82000 + 100 * index + 10 * delay, codes[index], delay, 0);
    for (int delay = 4; delay <= 5; delay++)
      stale_read($sformatf("stale read, third write of code 1, %0d cycles after the miss, mem_wr_ready held at 0", delay),
                 13, 82400 + 10 * delay, 1, delay, 1);
  endtask

  task automatic run_chained_read();
    chained_read("read parked on an entry behind another, upper half dropped", 14, 82460, 0);
    if (FILL_ENTRIES >= 5)
      chained_read("read parked two entries down the chain, upper half dropped", 15, 82480, 1);
    else
      $display("read parked two entries down the chain: not run, it needs five fill entries and the bench has %0d",
               FILL_ENTRIES);
  endtask

  task automatic run_whole_set_dropped();
    whole_set_dropped("whole set dropped before any of it was offered", 82500);
  endtask

  task automatic run_parked_before_cut();
    parked_before_cut("write parked behind a read before the cut-off", 82600, 0);
    parked_before_cut("write parked behind a read before the cut-off, whole set dropped", 82650, 1);
  endtask

  task automatic run_set_writes();
    writes_to_set("writes to other tiles of the victim's set", "set_writes", 82700, 0);
    writes_to_set("writes to the victim tile", "victim_writes", 82800, 1);
  endtask

  task automatic run_narrowing();
    run_stale_read();
    run_chained_read();
    run_whole_set_dropped();
    run_parked_before_cut();
    run_set_writes();
  endtask

  // +seeds=N runs the seeds from +seed on, one after another behind a reset, to keep the run count down
  task automatic next_seed(int index);
    if (index == 0)
      return;
    drain();
    pulse_quiet_reset();
    random = new(seed + index);
    u_memory.reseed(mix(seed + index + 17));
    $display("seed %0d", seed + index);
  endtask

  // top sequence
  initial begin
    #0.001;
    u_memory.reseed(mix(seed + 17));
    start_resets();
    case (test_name)
      "workload": run_workload();
      "random":
        for (int index = 0; index < seeds; index++) begin
          next_seed(index);
          run_random();
        end
      "miss_returns": run_miss_returns();
      "miss_read_write": run_miss_read_write();
      "miss_bandwidth": begin
        run_miss_returns();
        pulse_quiet_reset();
        run_miss_read_write();
      end
      "races": run_races();
      "full_read": run_full_read();
      "protocol": begin
        run_protocol();
        run_review();
      end
      "replacement": run_replacement();
      "ring": run_ring();
      "reset_clk": run_reset_clk();
      "reset_ring": run_reset_ring();
      "review": run_review();
      "hit_stream": run_hit_stream();
      "hit_stream_writeback": run_hit_stream_writeback();
      "hit_stream_fill": run_hit_stream_fill();
      "recompress": run_recompress();
      "narrowing": run_narrowing();
      "stale_read": run_stale_read();
      "chained_read": run_chained_read();
      "whole_set_dropped": run_whole_set_dropped();
      "parked_before_cut": run_parked_before_cut();
      "set_writes": run_set_writes();
      "writeback": run_writeback();
      "writeback_random":
        for (int index = 0; index < seeds; index++) begin
          next_seed(index);
          run_writeback_random();
        end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // the cases of hit streams, of recompressed victims and of narrowed writebacks may follow another test,
    // which keeps the bench within twelve runs
    if ($test$plusargs("hit_stream"))
      run_hit_stream();
    if ($test$plusargs("recompress"))
      run_recompress();
    if ($test$plusargs("narrowing"))
      run_narrowing();
    ring_background = 0;
    wait_ring_cycles(4);
    if (model.reads.size() != 0)
      fail($sformatf("%0d reads never answered", model.reads.size()));
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

  // watchdog
  longint cycle_limit = 200000;

  always @(negedge clk)
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end

endmodule
