module zc_request
  import zc_pkg::*;
#(
  parameter int FILL_ENTRIES = 8,
  parameter int WAITER_SLOTS = 2 * FILL_ENTRIES,
  localparam int WAITER_W = index_width(WAITER_SLOTS),
  localparam int ENTRY_W = index_width(FILL_ENTRIES)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_reset_n,
  input  logic                           scan_en,

  // west port
  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic                           req_write,
  input  logic [TILE_W-1:0]              req_tile,
  input  logic [1:0]                     req_code,
  input  logic [7:0]                     req_mask,
  input  logic [PAIRS*SECTOR_W-1:0]      req_wdata,

  // bank conflicts
  input  logic [PAIRS-1:0]               pair_refused,
  output logic                           stall,

  // writeback reads and merges waiting at the pairs
  input  logic [PAIRS-1:0]               pair_wait,
  input  logic [PAIRS-1:0]               pair_served,

  // tag macro read
  output logic                           tag_read,
  output logic [SET_W-1:0]               tag_read_set,

  // S0 and S1 operation
  output logic [TILE_W-1:0]              port_tile,
  output logic                           port_parks,
  output logic [TILE_W-1:0]              s1_tile,
  output logic [7:0]                     s1_mask,
  output logic [1:0]                     s1_code,
  output logic [ENTRY_W-1:0]                s1_entry,
  output logic                           s1_valid,
  output logic                           s1_slot,

  // tag lookup
  input  logic                           tag_hit,
  input  logic [WAY_W-1:0]               tag_hit_way,
  input  logic [7:0]                     tag_hit_valid,
  input  logic                           tag_write_changes,
  input  logic                           victim_found,
  input  logic [WAY_W-1:0]               victim_way,
  input  logic                           victim_dirty,

  // fill lookup
  input  logic                           match_valid,
  input  logic [ENTRY_W-1:0]                match_entry,
  input  logic                           match_slot,
  input  logic                           match_busy,
  input  logic                           free_valid,
  input  logic [ENTRY_W-1:0]                free_entry,
  input  logic [ENTRY_W:0]                  free_entries,
  input  logic [WAITER_W:0]              free_waiters,
  input  logic [WAYS-1:0]                line_victim,
  input  logic [WAYS-1:0]                line_cut,
  input  logic [WAYS-1:0][ENTRY_W-1:0]      line_evictor,
  input  logic [WAY_W-1:0]               entry_way,
  input  logic [7:0]                     tile_need,
  input  logic                           entry_complete_ok,
  input  logic                           entry_handoff,

  // S1 commit
  output logic                           s1_commit,
  output logic                           s1_alloc,
  output logic                           s1_alloc_behind,
  output logic                           s1_free,
  output line_update_t                   s1_line_update,
  output logic [WAY_W-1:0]               s1_line_way,

  // S2 decision
  output logic                           s2_valid,
  output logic                           s2_commit,
  output logic [TILE_W-1:0]              s2_tile,
  output logic [7:0]                     s2_mask,
  output logic [1:0]                     s2_code,
  output logic [WAY_W-1:0]               s2_way,
  output logic [ENTRY_W-1:0]                s2_entry,
  output logic                           s2_alloc,
  output logic                           s2_alloc_present,
  output logic                           s2_alloc_wait,
  output logic [ENTRY_W-1:0]                s2_wait_entry,
  output logic [7:0]                     s2_line_valid,
  output logic                           s2_park_read,
  output logic                           s2_park_write,
  output logic                           s2_narrow,
  output logic [7:0]                     s2_narrow_keep,
  output logic [7:0]                     s2_need,
  output logic [7:0]                     s2_write_mask,
  output logic                           s2_claim,
  output logic                           s2_claim_retag,
  output logic                           s2_claim_evict,
  output logic                           s2_handover,
  output logic                           s2_complete,
  output logic                           s2_abort,
  output logic [PAIRS*SECTOR_W-1:0]      s2_wdata,

  // pair channels
  output logic [PAIRS-1:0]               s2_pair_read,
  output logic [PAIRS-1:0]               s2_pair_write,
  output logic [ROW_W-1:0]               s2_row,

  // read beats
  output logic                           s2_beat,
  output logic [7:0]                     s2_beat_mask,

  // line handed over after E4
  output logic                           line_ready,
  output logic [ENTRY_W-1:0]                line_ready_entry,
  output logic                           line_ready_slot,

  // writeback cut-off guard
  input  logic [SET_W-1:0]               guard_set,
  input  logic [WAY_W-1:0]               guard_way,
  output logic                           guard_busy,
  input  logic                           wb_quiet,
  input  logic [1:0][TILE_W-1:0]         send_tile,
  input  logic [1:0][7:0]                send_open,
  output logic [1:0]                     send_hold,

  // internal ops
  input  logic                           op_valid,
  input  op_kind_t                       op_kind,
  input  logic [ENTRY_W-1:0]                op_entry,
  input  logic [TILE_W-1:0]              op_tile,
  input  logic [7:0]                     op_mask,
  input  logic [1:0]                     op_code,
  output logic                           op_take,
  input  logic                           hold_port,

  // counters
  output logic                           count_hit,
  output logic                           count_miss
);

  assign stall = |pair_refused;

  // S0 port registers at the pins
  logic                      port_valid;
  logic                      port_write;
  logic [1:0]                port_code;
  logic [7:0]                port_mask;
  logic [PAIRS*SECTOR_W-1:0] port_wdata;

  // skid buffer for a request accepted while S0 is held
  logic                      skid_valid;
  logic                      skid_write;
  logic [TILE_W-1:0]         skid_tile;
  logic [1:0]                skid_code;
  logic [7:0]                skid_mask;
  logic [PAIRS*SECTOR_W-1:0] skid_wdata;

  // S0 slot of an internal op
  logic                      inner_valid;
  op_kind_t                  inner_kind;
  logic [ENTRY_W-1:0]           inner_entry;
  logic [TILE_W-1:0]         inner_tile;
  logic [7:0]                inner_mask;
  logic [1:0]                inner_code;

  logic s0_valid;
  logic s0_hold;
  logic [1:0] gap_left;
  logic accept;
  logic bubble_due;

  // S0 keeps its content, even an empty slot, through a stall, so a slot kept
  // empty for a second beat or a tag write is not filled from the port
  assign s0_valid = port_valid || inner_valid;
  assign s0_hold = stall;
  assign accept = req_valid && req_ready;
  assign op_take = op_valid && !req_ready && !skid_valid && !bubble_due && !s0_hold && gap_left == 2'd0;

  // S0 entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      inner_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!s0_hold) begin
      port_valid <= skid_valid || accept;
      inner_valid <= op_take;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!s0_hold) begin
      port_write <= skid_valid ? skid_write : req_write;
      port_tile <= skid_valid ? skid_tile : req_tile;
      port_code <= skid_valid ? skid_code : req_code;
      port_mask <= skid_valid ? skid_mask : req_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_hold && !skid_valid) begin
      skid_write <= req_write;
      skid_tile <= req_tile;
      skid_code <= req_code;
      skid_mask <= req_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (op_take) begin
      inner_kind <= op_kind;
      inner_entry <= op_entry;
      inner_tile <= op_tile;
      inner_mask <= op_mask;
      inner_code <= op_code;
    end
  end

  // write data at the pins and in the skid
  logic port_data_clk;
  logic skid_data_clk;

  zc_clock_gate u_port_data_gate (
    .clk(clk),
    .enable(!s0_hold),
    .test_enable(scan_en),
    .gated_clk(port_data_clk)
  );

  always_ff @(posedge port_data_clk) begin
    port_wdata <= skid_valid ? skid_wdata : req_wdata;
  end

  zc_clock_gate u_skid_data_gate (
    .clk(clk),
    .enable(s0_hold && !skid_valid),
    .test_enable(scan_en),
    .gated_clk(skid_data_clk)
  );

  always_ff @(posedge skid_data_clk) begin
    skid_wdata <= req_wdata;
  end

  // S0 view
  op_kind_t s0_kind;
  logic [TILE_W-1:0] s0_tile;
  logic [7:0] s0_mask;
  logic [1:0] s0_code;
  logic [ENTRY_W-1:0] s0_entry;

  assign s0_kind = port_valid ? (port_write ? OP_WRITE : OP_READ) : inner_kind;
  assign s0_tile = port_valid ? port_tile : inner_tile;
  assign s0_mask = port_valid ? port_mask : inner_mask;
  assign s0_code = port_valid ? port_code : inner_code;
  assign s0_entry = inner_entry;

  // a port request that will park on its tile's entry or go behind it, which a read naming no
  // live sector never does
  assign port_parks = port_valid && (port_write || (port_mask & live_sectors(port_code)) != 8'd0);

  // tag macros read the S0 set, or the S1 set again while S1 is held
  assign tag_read = stall ? s1_valid : s0_valid;
  assign tag_read_set = stall ? s1_tile[SET_W-1:0] : s0_tile[SET_W-1:0];

  // S1 registers
  op_kind_t s1_kind;
  logic     s1_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s1_kind <= s0_kind;
      s1_tile <= s0_tile;
      s1_mask <= s0_mask;
      s1_code <= s0_code;
      s1_entry <= s0_entry;
    end
  end

  assign s1_request = s1_kind == OP_READ || s1_kind == OP_WRITE;
  assign s1_slot = s1_kind == OP_REPLAY || s1_kind == OP_COMPLETE;

  // write crossbar into pair order
  logic [PAIRS*SECTOR_W-1:0] s1_wdata;
  logic                      s1_data_clk;

  zc_clock_gate u_s1_data_gate (
    .clk(clk),
    .enable(!stall && port_valid && port_write),
    .test_enable(scan_en),
    .gated_clk(s1_data_clk)
  );

  always_ff @(posedge s1_data_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [1:0] lane;
      lane = 2'(p) - port_tile[1:0];
      s1_wdata[p*SECTOR_W +: SECTOR_W] <= port_wdata[lane*SECTOR_W +: SECTOR_W];
    end
  end

  // S1 decision
  logic [7:0] s1_need_all;
  logic [7:0] s1_missing;
  logic       s1_need_any;
  logic       s1_read;
  logic       s1_write;
  logic       line_victim_hit;
  logic       line_cut_hit;
  logic       full_hit;

  assign s1_need_all = s1_mask & live_sectors(s1_code);
  assign s1_need_any = s1_need_all != 8'd0;
  assign s1_missing = s1_need_all & ~tag_hit_valid;
  assign s1_read = s1_kind == OP_READ;
  assign s1_write = s1_kind == OP_WRITE;
  assign line_victim_hit = line_victim[tag_hit_way];
  assign line_cut_hit = line_cut[tag_hit_way];
  assign full_hit = tag_hit && s1_missing == 8'd0;

  logic hit_read;
  logic replay;
  logic beats;
  logic park_read;
  logic write_hit;
  logic park_write;
  logic alloc;
  logic alloc_new;
  logic alloc_behind;
  logic alloc_present;
  logic alloc_wait;
  logic claim;
  logic claim_retag;
  logic claim_evict;
  logic handover;
  logic complete;
  logic abort;
  logic token;
  logic tag_write;

  // a read without live sectors needs no data and answers at hit latency, even
  // for a tile with a fill entry
  assign hit_read = s1_read && s1_need_any && !match_valid && full_hit;
  assign replay = s1_kind == OP_REPLAY;
  assign beats = (s1_read && !park_read) || replay;
  assign park_read = s1_read && s1_need_any && (match_valid || !full_hit);
  assign write_hit = s1_write && !match_valid && tag_hit && !line_cut_hit;
  assign park_write = s1_write && (match_valid || (tag_hit && line_cut_hit) || (!tag_hit && s1_need_any));
  // a write behind reads waiting on the tile's entry takes an entry of its own, which
  // inherits the line when the tile ahead completes. a retire slot has no line buffer,
  // so every request to its tile that parks takes an entry behind it. with a match, a read parks
  // exactly when it names a live sector
  assign alloc_behind = match_valid && (s1_write || (s1_read && s1_need_any)) && (match_slot || (s1_write && match_busy));
  assign alloc = (park_read || park_write) && (!match_valid || alloc_behind);
  assign alloc_new = alloc && !match_valid;
  assign alloc_present = alloc_new && s1_read && tag_hit && !line_victim_hit;
  assign alloc_wait = alloc_new && tag_hit && !alloc_present;
  assign claim = (alloc_new && !tag_hit) || s1_kind == OP_CLAIM;
  assign claim_retag = claim && victim_found && !victim_dirty;
  assign claim_evict = claim && victim_found && victim_dirty;
  assign handover = s1_kind == OP_HANDOVER;
  assign complete = s1_kind == OP_COMPLETE && entry_complete_ok;
  assign abort = s1_kind == OP_COMPLETE && !entry_complete_ok;
  assign token = alloc_present || claim_retag || handover || (complete && entry_handoff);

  // a slot two behind every tag write stays empty so the write buffer can drain
  assign tag_write = s1_request ? (!tag_hit || (s1_write && tag_write_changes)) : !replay;

  logic [WAY_W-1:0] decided_way;
  logic [ENTRY_W-1:0]  decided_entry;

  always_comb begin
    if (claim) begin
      decided_way = victim_way;
    end else if (s1_request) begin
      decided_way = tag_hit_way;
    end else begin
      decided_way = entry_way;
    end
  end

  always_comb begin
    if (!s1_request) begin
      decided_entry = s1_entry;
    end else if (match_valid && !alloc_behind) begin
      decided_entry = match_entry;
    end else begin
      decided_entry = free_entry;
    end
  end

  always_comb begin
    if (hit_read || replay) begin
      s1_line_update = LINE_TOUCH;
    end else if (write_hit) begin
      s1_line_update = LINE_WRITE;
    end else if (alloc_present) begin
      s1_line_update = LINE_PIN;
    end else if (claim_retag || handover) begin
      s1_line_update = LINE_RETAG;
    end else if (claim_evict) begin
      s1_line_update = LINE_EVICT;
    end else if (complete) begin
      s1_line_update = LINE_INSTALL;
    end else begin
      s1_line_update = LINE_NONE;
    end
  end

  assign s1_line_way = decided_way;

  // S2 load
  logic s2_second;
  logic beat_reload;

  assign beat_reload = s2_valid && s2_second;
  assign s1_commit = s1_valid && !stall && !beat_reload;
  assign s1_alloc = alloc;
  assign s1_alloc_behind = alloc_behind;
  assign s1_free = complete;
  assign s2_commit = s2_valid && !stall;

  // beats and pair enables
  logic       s1_low_half;
  logic       s1_high_half;
  logic [3:0] s1_read_low;
  logic [3:0] s1_read_high;
  logic [3:0] s1_write_pairs;
  logic       s1_write_half;

  assign s1_low_half = s1_mask[3:0] != 4'd0;
  assign s1_high_half = s1_mask[7:4] != 4'd0;
  assign s1_read_low = lanes_to_pairs(s1_need_all[3:0], s1_tile[1:0]);
  assign s1_read_high = lanes_to_pairs(s1_need_all[7:4], s1_tile[1:0]);
  assign s1_write_half = s1_high_half;
  assign s1_write_pairs = lanes_to_pairs(s1_write_half ? s1_need_all[7:4] : s1_need_all[3:0], s1_tile[1:0]);

  logic       data_read;
  logic       s2_half;
  logic [3:0] s2_second_pairs;
  logic [7:0] s2_second_mask;

  assign data_read = hit_read || replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_second <= 1'b0;
      s2_beat <= 1'b0;
      s2_pair_read <= '0;
      s2_pair_write <= '0;
      s2_alloc <= 1'b0;
      s2_park_read <= 1'b0;
      s2_park_write <= 1'b0;
      s2_narrow <= 1'b0;
      s2_claim <= 1'b0;
      s2_claim_retag <= 1'b0;
      s2_claim_evict <= 1'b0;
      s2_handover <= 1'b0;
      s2_complete <= 1'b0;
      s2_abort <= 1'b0;
    end else if (beat_reload && !stall) begin
      s2_second <= 1'b0;
      s2_pair_read <= s2_second_pairs;
      s2_alloc <= 1'b0;
      s2_park_read <= 1'b0;
      s2_park_write <= 1'b0;
      s2_narrow <= 1'b0;
      s2_claim <= 1'b0;
      s2_claim_retag <= 1'b0;
      s2_claim_evict <= 1'b0;
      s2_handover <= 1'b0;
      s2_complete <= 1'b0;
      s2_abort <= 1'b0;
    end else if (!stall) begin
      s2_valid <= s1_valid;
      s2_second <= s1_valid && beats && s1_low_half && s1_high_half;
      s2_beat <= s1_valid && beats && (s1_low_half || s1_high_half);
      s2_pair_read <= (s1_valid && data_read) ? (s1_low_half ? s1_read_low : s1_read_high) : 4'd0;
      s2_pair_write <= (s1_valid && write_hit) ? s1_write_pairs : 4'd0;
      s2_alloc <= s1_valid && alloc;
      s2_park_read <= s1_valid && park_read;
      s2_park_write <= s1_valid && park_write;
      s2_narrow <= s1_valid && park_write && tag_hit && line_victim_hit;
      s2_claim <= s1_valid && claim;
      s2_claim_retag <= s1_valid && claim_retag;
      s2_claim_evict <= s1_valid && claim_evict;
      s2_handover <= s1_valid && handover;
      s2_complete <= s1_valid && complete;
      s2_abort <= s1_valid && abort;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_reload && !stall) begin
      s2_half <= 1'b1;
      s2_beat_mask <= s2_second_mask;
    end else if (!stall) begin
      s2_tile <= s1_tile;
      s2_mask <= s1_mask;
      s2_code <= s1_code;
      s2_way <= decided_way;
      s2_entry <= decided_entry;
      s2_alloc_present <= alloc_present;
      s2_alloc_wait <= alloc_wait;
      s2_wait_entry <= line_evictor[tag_hit_way];
      s2_line_valid <= tag_hit_valid;
      s2_need <= alloc_present ? s1_missing : s1_need_all;
      s2_write_mask <= s1_need_all;
      s2_narrow_keep <= live_sectors(s1_code) | tile_need;
      s2_half <= beats ? !s1_low_half : s1_write_half;
      s2_beat_mask <= s1_low_half ? {4'd0, s1_need_all[3:0]} : {s1_need_all[7:4], 4'd0};
      s2_second_pairs <= data_read ? s1_read_high : 4'd0;
      s2_second_mask <= {s1_need_all[7:4], 4'd0};
    end
  end

  assign s2_row = {s2_way, s2_tile[SET_W-1:0], s2_half};

  // write data stage S2
  logic s2_data_clk;

  zc_clock_gate u_s2_data_gate (
    .clk(clk),
    .enable(s1_commit && s1_write),
    .test_enable(scan_en),
    .gated_clk(s2_data_clk)
  );

  always_ff @(posedge s2_data_clk) begin
    s2_wdata <= s1_wdata;
  end

  // S3 shadow: retag token and line written at E4
  logic             s3_token;
  logic [ENTRY_W-1:0]  s3_token_entry;
  logic             s3_write;
  logic [SET_W-1:0] s3_set;
  logic [WAY_W-1:0] s3_way;
  logic             s2_token;
  logic             s2_token_slot;
  logic             s3_token_slot;
  logic             s2_write_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_token <= 1'b0;
      s2_token_slot <= 1'b0;
      s2_write_line <= 1'b0;
    end else if (beat_reload && !stall) begin
      s2_token <= 1'b0;
      s2_token_slot <= 1'b0;
      s2_write_line <= 1'b0;
    end else if (!stall) begin
      s2_token <= s1_valid && token;
      s2_token_slot <= s1_valid && complete;
      s2_write_line <= s1_valid && write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_token <= 1'b0;
      s3_write <= 1'b0;
    end else if (!stall) begin
      s3_token <= s2_valid && s2_token;
      s3_write <= s2_pair_write != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s3_token_entry <= s2_entry;
      s3_token_slot <= s2_token_slot;
      s3_set <= s2_tile[SET_W-1:0];
      s3_way <= s2_way;
    end
  end

  assign line_ready = s3_token && !stall;
  assign line_ready_entry = s3_token_entry;
  assign line_ready_slot = s3_token_slot;

  // writes to the victim line between S1 and E4 hold the writeback cut-off
  assign guard_busy = (s1_valid && s1_write && s1_tile[SET_W-1:0] == guard_set)
                   || (s2_valid && s2_write_line && s2_tile[SET_W-1:0] == guard_set && s2_way == guard_way)
                   || (s3_write && s3_set == guard_set && s3_way == guard_way);

  // a write to a tile being written back whose code drops a sector still to be sent holds the tile's
  // next transfer until it has passed S1. the writeback checks S2 against the keep mask itself
  for (genvar v = 0; v < 2; v++) begin : g_send_hold
    logic port_drops;
    logic skid_drops;
    logic s1_drops;

    assign port_drops = (send_open[v] & ~live_sectors(port_code)) != 8'd0;
    assign skid_drops = (send_open[v] & ~live_sectors(skid_code)) != 8'd0;
    assign s1_drops = (send_open[v] & ~live_sectors(s1_code)) != 8'd0;
    assign send_hold[v] = (port_valid && port_write && port_drops && port_tile == send_tile[v])
                       || (skid_valid && skid_write && skid_drops && skid_tile == send_tile[v])
                       || (s1_valid && s1_write && s1_drops && s1_tile == send_tile[v]);
  end

  // hit reads that hold a writeback read or a merge off its pair. at the eighth refusal since the pair
  // last served one, three slots stay empty, so every pair is free for at least two cycles
  logic [PAIRS-1:0] pair_held;
  logic [2:0]       held_count [PAIRS];
  logic [PAIRS-1:0] held_long;
  logic             gap_start;

  assign pair_held = pair_wait & s2_pair_read & {PAIRS{!stall}};
  assign gap_start = held_long != '0 && gap_left == 2'd0;

  for (genvar p = 0; p < PAIRS; p++) begin : g_held
    assign held_long[p] = pair_held[p] && held_count[p] == 3'd7;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_count[p] <= '0;
      end else if (pair_served[p] || gap_start) begin
        held_count[p] <= '0;
      end else if (pair_held[p] && held_count[p] != 3'd7) begin
        held_count[p] <= held_count[p] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_left <= '0;
    end else if (gap_start) begin
      gap_left <= 2'd3;
    end else if (gap_left != 2'd0) begin
      gap_left <= gap_left - 1'b1;
    end
  end

  // port ready
  logic              pin_two_half;
  logic              enters_two_half;
  logic              bubble_set;
  logic [2:0]        requests_in_flight;
  logic              entries_ok;
  logic              waiters_ok;
  logic              ready_next;

  assign pin_two_half = !req_write && req_mask[3:0] != 4'd0 && req_mask[7:4] != 4'd0;

  always_comb begin
    if (s0_hold) begin
      enters_two_half = 1'b0;
    end else if (skid_valid) begin
      enters_two_half = !skid_write && skid_mask[3:0] != 4'd0 && skid_mask[7:4] != 4'd0;
    end else if (accept) begin
      enters_two_half = pin_two_half;
    end else begin
      enters_two_half = op_take && op_kind == OP_REPLAY && op_mask[3:0] != 4'd0 && op_mask[7:4] != 4'd0;
    end
  end

  // one empty slot follows a read of both halves and a tag write two slots ahead
  assign bubble_set = enters_two_half || (s1_commit && tag_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_due <= 1'b0;
    end else begin
      bubble_due <= bubble_set || (bubble_due && stall);
    end
  end

  assign requests_in_flight = 3'(port_valid) + 3'(skid_valid) + 3'(s1_valid && s1_request) + 3'(req_ready);
  assign entries_ok = free_entries > (ENTRY_W + 1)'(requests_in_flight);
  assign waiters_ok = free_waiters > (WAITER_W + 1)'(requests_in_flight) + (WAITER_W + 1)'(s2_valid && s2_park_read);

  assign ready_next = !stall
                   && !bubble_set
                   && !op_valid
                   && entries_ok
                   && waiters_ok
                   && !hold_port
                   && !wb_quiet
                   && !gap_start
                   && !gap_left[1];

  // req_ready resets from the synchronizer itself, an edge ahead of the unit, so
  // it still rises at the third edge after the reset port
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_hit <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      count_hit <= s1_commit && s1_request && !match_valid && full_hit && (s1_read || !line_cut_hit);
      count_miss <= s1_commit && (park_read || park_write);
    end
  end

  // every allocation finds a free entry, and a second beat only replaces an empty S1
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s1_commit && alloc) || free_valid);
      assert (!(beat_reload && !stall) || !s1_valid);
    end
  end

endmodule
