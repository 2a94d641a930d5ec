`timescale 1ns/1ps

// Checks on internal state of the block. They name signals inside the design, so this file is compiled only
// into RTL simulations, never into the netlist runs. It binds itself into the fill engine, which gives it the
// entry count.
module zc_peek #(
  parameter int ENTRIES = 4
);
  import zc_model_pkg::*;
  import zc_pkg::*;

  localparam int WAITERS = 2 * ENTRIES;

  // internal names
  logic [2:0]        entry_state [ENTRIES];
  logic [40:0]       entry_tile [ENTRIES];
  logic [1:0]        entry_way [ENTRIES];
  logic              entry_open [ENTRIES];
  logic              entry_has_waiters [ENTRIES];
  logic [7:0]        entry_written [ENTRIES];
  logic              waiter_alloc;
  int                free_waiters;
  logic              return_valid;
  int                return_id;
  int                return_sector;

  logic              s0_port;
  logic [40:0]       s0_tile;
  logic              s1_valid;
  logic [2:0]        s1_kind;
  logic [40:0]       s1_tile;
  logic              s1_commit;
  logic              s1_alloc;
  logic              s1_match;
  logic              s1_tag_hit;
  logic              s1_full_hit;
  logic              s1_line_cut;
  logic              s1_claim_retag;
  logic              s1_claim_evict;
  logic [1:0]        s1_way;
  logic              free_entry;
  logic              s2_valid;
  logic [40:0]       s2_tile;
  logic              s2_alloc;
  logic              s2_park_write;
  logic              s2_claim_retag;
  logic              s2_claim_evict;
  logic              s2_write_line;
  logic [1:0]        s2_way;
  int                s2_entry;
  logic              s2_commit;

  logic [3:0]        line_valid [32];
  logic [35:0]       macro_tag [32][4];
  logic              buffer_full;
  logic [4:0]        buffer_set;
  logic [1:0]        buffer_way;
  logic [35:0]       buffer_tag;

  logic              cut_waiting;
  logic [40:0]       victim_tile;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_state[e] = girvan_zc_tb.dut.u_fill.state[e];
      entry_tile[e] = girvan_zc_tb.dut.u_fill.tile[e];
      entry_way[e] = girvan_zc_tb.dut.u_fill.way[e];
      entry_open[e] = girvan_zc_tb.dut.u_fill.active[e];
      entry_has_waiters[e] = girvan_zc_tb.dut.u_fill.has_waiters[e];
      entry_written[e] = girvan_zc_tb.dut.u_fill.written[e];
    end
    waiter_alloc = girvan_zc_tb.dut.u_fill.waiter_alloc;
    free_waiters = int'(girvan_zc_tb.dut.u_fill.free_waiters);
    return_valid = girvan_zc_tb.dut.u_fill.return_valid;
    return_id = int'(girvan_zc_tb.dut.u_fill.return_id);
    return_sector = int'(girvan_zc_tb.dut.u_fill.return_sector);

    s0_port = girvan_zc_tb.dut.u_request.port_valid;
    s0_tile = girvan_zc_tb.dut.u_request.port_tile;
    s1_valid = girvan_zc_tb.dut.u_request.s1_valid;
    s1_kind = girvan_zc_tb.dut.u_request.s1_kind;
    s1_tile = girvan_zc_tb.dut.u_request.s1_tile;
    s1_commit = girvan_zc_tb.dut.u_request.s1_commit;
    s1_alloc = girvan_zc_tb.dut.u_request.alloc;
    s1_match = girvan_zc_tb.dut.u_request.match_valid;
    s1_tag_hit = girvan_zc_tb.dut.u_request.tag_hit;
    s1_full_hit = girvan_zc_tb.dut.u_request.full_hit;
    s1_line_cut = girvan_zc_tb.dut.u_request.line_cut_hit;
    s1_claim_retag = girvan_zc_tb.dut.u_request.claim_retag;
    s1_claim_evict = girvan_zc_tb.dut.u_request.claim_evict;
    s1_way = girvan_zc_tb.dut.u_request.decided_way;
    free_entry = girvan_zc_tb.dut.u_request.free_valid;
    s2_valid = girvan_zc_tb.dut.u_request.s2_valid;
    s2_tile = girvan_zc_tb.dut.u_request.s2_tile;
    s2_alloc = girvan_zc_tb.dut.u_request.s2_alloc;
    s2_park_write = girvan_zc_tb.dut.u_request.s2_park_write;
    s2_claim_retag = girvan_zc_tb.dut.u_request.s2_claim_retag;
    s2_claim_evict = girvan_zc_tb.dut.u_request.s2_claim_evict;
    s2_write_line = girvan_zc_tb.dut.u_request.s2_write_line;
    s2_way = girvan_zc_tb.dut.u_request.s2_way;
    s2_entry = int'(girvan_zc_tb.dut.u_request.s2_entry);
    s2_commit = girvan_zc_tb.dut.u_request.s2_commit;

    for (int set = 0; set < 32; set++) begin
      line_valid[set] = girvan_zc_tb.dut.u_tags.line_valid[set];
      macro_tag[set][0] = girvan_zc_tb.dut.u_tags.g_way[0].u_tag_ram.u_macro.memory[set][45:10];
      macro_tag[set][1] = girvan_zc_tb.dut.u_tags.g_way[1].u_tag_ram.u_macro.memory[set][45:10];
      macro_tag[set][2] = girvan_zc_tb.dut.u_tags.g_way[2].u_tag_ram.u_macro.memory[set][45:10];
      macro_tag[set][3] = girvan_zc_tb.dut.u_tags.g_way[3].u_tag_ram.u_macro.memory[set][45:10];
    end
    buffer_full = girvan_zc_tb.dut.u_tags.buffer_full;
    buffer_set = girvan_zc_tb.dut.u_tags.buffer_set;
    buffer_way = girvan_zc_tb.dut.u_tags.buffer_way;
    buffer_tag = girvan_zc_tb.dut.u_tags.buffer_word[45:10];

    cut_waiting = girvan_zc_tb.dut.u_writeback.race_wait || girvan_zc_tb.dut.u_writeback.cut;
    victim_tile = {girvan_zc_tb.dut.u_writeback.cut_tag, girvan_zc_tb.dut.u_writeback.line_set};
  end

  // line owners are entries that claimed a way
  function automatic bit owns_line(int e);
    return entry_state[e] == ENTRY_EVICT || entry_state[e] == ENTRY_HANDOVER || entry_state[e] == ENTRY_OWN_WAIT ||
           entry_state[e] == ENTRY_OWN;
  endfunction

  function automatic logic [35:0] tag_of(int set, int way);
    if (buffer_full && buffer_set == set && buffer_way == way)
      return buffer_tag;
    return macro_tag[set][way];
  endfunction

  // hazard cycles seen, for the review run
  string witness_name [10] = '{
    "case 1: read parks behind a parked write although its sectors are valid",
    "case 2: write to the victim line in S1 while the cut-off waits",
    "case 2: write in S1 finds its line past the cut-off",
    "case 2: clean claim in S1 sees a write to its way in S2",
    "case 3: two claims of one set in S1 and S2",
    "case 4: write parks in an entry that holds waiting reads",
    "case 4: return dropped for a sector of a parked write",
    "case 5: request in S0 while S2 allocates the entry of its tile",
    "writeback: write to the next victim's set in S1 as the victim ahead reserves its last read",
    "writeback: write to a victim in S1 after its cut-off and before its first read"
  };
  int witness_count [10] = '{default: 0};
  longint witness_first [10] = '{default: -1};
  logic [3:0] refused_before = 4'd0;
  int busy_entries_peak = 0;
  int busy_waiters_peak = 0;
  longint peek_from = -1;
  longint peek_to = -1;

  initial begin
    void'($value$plusargs("peek_from=%d", peek_from));
    void'($value$plusargs("peek_to=%d", peek_to));
  end

  // the bench's own checks count with its entry count, which a run sets apart from the design's
  initial
    if (girvan_zc_tb.FILL_ENTRIES != ENTRIES)
      fail($sformatf("the bench counts %0d fill entries and the design has %0d", girvan_zc_tb.FILL_ENTRIES, ENTRIES));

  function automatic void witness(int kind);
    witness_count[kind]++;
    if (witness_first[kind] < 0)
      witness_first[kind] = girvan_zc_tb.cycle;
    if (girvan_zc_tb.trace)
      $display("%0d peek: %s", girvan_zc_tb.cycle, witness_name[kind]);
  endfunction

  always @(negedge girvan_zc_tb.clk)
    if (girvan_zc_tb.checks_armed && girvan_zc_tb.rst_n && girvan_zc_tb.live_edges > 4) begin
      int busy;
      busy = 0;

      // one owner per line, one open entry per tile
      for (int first = 0; first < ENTRIES; first++)
        for (int second = first + 1; second < ENTRIES; second++) begin
          if (owns_line(first) && owns_line(second) && entry_way[first] == entry_way[second] &&
              entry_tile[first][4:0] == entry_tile[second][4:0])
            fail($sformatf("fill entries %0d and %0d both own way %0d of set %0d", first, second,
                           entry_way[first], entry_tile[first][4:0]));
          if (entry_open[first] && entry_open[second] && entry_tile[first] == entry_tile[second])
            fail($sformatf("fill entries %0d and %0d are both open for tile %h", first, second, entry_tile[first]));
        end

      // one line per tile
      for (int set = 0; set < 32; set++)
        for (int first = 0; first < 4; first++)
          for (int second = first + 1; second < 4; second++)
            if (line_valid[set][first] && line_valid[set][second] && tag_of(set, first) == tag_of(set, second))
              fail($sformatf("ways %0d and %0d of set %0d are both valid with tag %h", first, second, set,
                             tag_of(set, first)));

      // room at allocation
      if (s1_commit && s1_alloc && !free_entry)
        fail($sformatf("tile %h allocates a fill entry while none is free", s1_tile));
      if (waiter_alloc && free_waiters == 0)
        fail($sformatf("read of tile %h parks while no waiter slot is free", s2_tile));

      // two claims in one set never take one way
      if (s1_valid && s1_commit && (s1_claim_retag || s1_claim_evict) && s2_valid && (s2_claim_retag || s2_claim_evict) &&
          s1_tile[4:0] == s2_tile[4:0]) begin
        witness(4);
        if (s1_way == s2_way)
          fail($sformatf("claims of tiles %h and %h in S2 and S1 both take way %0d", s2_tile, s1_tile, s2_way));
      end

      // hazard cycles
      if (s1_valid && s1_kind == OP_READ && s1_commit && s1_match && s1_full_hit)
        witness(0);
      if (s1_valid && s1_kind == OP_WRITE && cut_waiting && s1_tile == victim_tile)
        witness(1);
      if (s1_valid && s1_kind == OP_WRITE && s1_commit && s1_tag_hit && s1_line_cut)
        witness(2);
      if (s1_valid && s1_commit && s1_claim_evict && s2_valid && s2_write_line && s2_way == s1_way &&
          s2_tile[4:0] == s1_tile[4:0])
        witness(3);
      if (s2_commit && s2_park_write && s2_entry < ENTRIES && entry_has_waiters[s2_entry])
        witness(5);
      if (return_valid && return_id < ENTRIES && entry_written[return_id][return_sector])
        witness(6);
      if (s0_port && s2_valid && s2_alloc && s0_tile == s2_tile)
        witness(7);
      if (girvan_zc_tb.dut.u_writeback.race_wait && girvan_zc_tb.dut.u_writeback.reserve && s1_valid &&
          s1_kind == OP_WRITE && s1_tile[4:0] == girvan_zc_tb.dut.u_writeback.line_set)
        witness(8);
      if (s1_valid && s1_kind == OP_WRITE && s1_commit && s1_tag_hit && s1_line_cut &&
          girvan_zc_tb.dut.u_writeback.remaining == 8'hff &&
          s1_tile == girvan_zc_tb.dut.u_writeback.victim_tile[girvan_zc_tb.dut.u_writeback.read_select])
        witness(9);

      // the writeback never presents to a pair granted to it in the cycle before, so a depth-test write that
      // it refused is granted on its retry
      if ((girvan_zc_tb.dut.wb_want & girvan_zc_tb.dut.wb_grant) != 4'd0)
        fail($sformatf("writeback read presented to pairs %b, granted to it in the cycle before",
                       girvan_zc_tb.dut.wb_want & girvan_zc_tb.dut.wb_grant));
      if ((girvan_zc_tb.dut.pair_refused & refused_before) != 4'd0)
        fail($sformatf("depth-test write refused twice in a row on pairs %b", girvan_zc_tb.dut.pair_refused & refused_before));
      refused_before = girvan_zc_tb.dut.pair_refused;

      for (int e = 0; e < ENTRIES; e++)
        busy += entry_state[e] != ENTRY_FREE;

      // pipeline and writeback view for a cycle window given by +peek_from and +peek_to
      if (girvan_zc_tb.cycle >= peek_from && girvan_zc_tb.cycle <= peek_to)
        $display("%0d peek: S0 %0d %h | S1 %0d kind %0d %h hit %0d cut %0d match %0d | S2 %0d %h way %0d | cut-off waits %0d victim %h guard %0d cut %0d",
                 girvan_zc_tb.cycle, s0_port, s0_tile, s1_valid, s1_kind, s1_tile, s1_tag_hit, s1_line_cut, s1_match,
                 s2_valid, s2_tile, s2_way, cut_waiting, victim_tile, girvan_zc_tb.dut.u_writeback.guard_busy,
                 girvan_zc_tb.dut.u_writeback.cut);
      if (busy > busy_entries_peak)
        busy_entries_peak = busy;
      if (WAITERS - free_waiters > busy_waiters_peak)
        busy_waiters_peak = WAITERS - free_waiters;
    end

  always @(posedge girvan_zc_tb.writeback_done)
    for (int kind = 8; kind < 10; kind++)
      $display("peek: %s: %0d cycles, first at %0d", witness_name[kind], witness_count[kind], witness_first[kind]);

  always @(posedge girvan_zc_tb.review_done) begin
    begin
      for (int kind = 0; kind < 8; kind++)
        $display("peek: %s: %0d cycles, first at %0d", witness_name[kind], witness_count[kind], witness_first[kind]);
      $display("peek: at most %0d of %0d fill entries and %0d of %0d waiter slots in use", busy_entries_peak, ENTRIES,
               busy_waiters_peak, WAITERS);
    end
  end

endmodule

bind zc_fill zc_peek #(.ENTRIES(FILL_ENTRIES)) u_peek ();
