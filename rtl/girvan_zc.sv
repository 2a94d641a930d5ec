module girvan_zc
  import zc_pkg::*;
#(
  parameter int FILL_ENTRIES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  // scan_in has no load until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out,

  // west
  input  logic          req_valid,
  output logic          req_ready,
  input  logic          req_write,
  input  logic [40:0]   req_tile,
  input  logic [1:0]    req_code,
  input  logic [7:0]    req_mask,
  input  logic [1023:0] req_wdata,

  // east
  output logic          rsp_valid,
  output logic [40:0]   rsp_tile,
  output logic [7:0]    rsp_mask,
  output logic [1023:0] rsp_data,

  // north
  output logic          mem_rd_req_valid,
  input  logic          mem_rd_req_ready,
  output logic [40:0]   mem_rd_req_tile,
  output logic [7:0]    mem_rd_req_mask,
  output logic [3:0]    mem_rd_req_id,
  input  logic          mem_rd_valid,
  input  logic [3:0]    mem_rd_id,
  input  logic [2:0]    mem_rd_sector,
  input  logic [255:0]  mem_rd_data,
  output logic          mem_wr_valid,
  input  logic          mem_wr_ready,
  output logic [40:0]   mem_wr_tile,
  output logic [2:0]    mem_wr_sector,
  output logic          mem_wr_last,
  output logic [255:0]  mem_wr_data,

  // south
  input  logic          ring_in_valid,
  input  logic [43:0]   ring_in_flit,
  output logic          ring_out_valid,
  output logic [43:0]   ring_out_flit,
  input  logic [3:0]    ring_node_id
);

  localparam int WAITER_SLOTS = 2 * FILL_ENTRIES;
  localparam int WAITER_W = index_width(WAITER_SLOTS);
  localparam int ENTRY_W = index_width(FILL_ENTRIES);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic reset_n;
  logic ring_reset_n;

  zc_reset_sync u_rst_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_n_sync(reset_n)
  );

  zc_reset_sync u_ring_rst_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .reset_n_sync(ring_reset_n)
  );

  // each unit resets from its own register, so the synchronizer drives only the
  // port gates, req_ready and these copies
  logic                   request_reset_n;
  logic                   tags_reset_n;
  logic                   fill_reset_n;
  logic [PAIRS-1:0]       pair_reset_n;
  logic                   xbar_reset_n;
  logic                   writeback_reset_n;
  logic                   counters_reset_n;

  always_ff @(posedge clk) begin
    request_reset_n <= reset_n;
    tags_reset_n <= reset_n;
    fill_reset_n <= reset_n;
    pair_reset_n <= {PAIRS{reset_n}};
    xbar_reset_n <= reset_n;
    writeback_reset_n <= reset_n;
    counters_reset_n <= reset_n;
  end

  // request pipeline
  logic                           ready_q;
  logic [PAIRS-1:0]               pair_refused;
  logic                           stall;
  logic                           tag_read;
  logic [SET_W-1:0]               tag_read_set;
  logic [TILE_W-1:0]              port_tile;
  logic                           port_parks;
  logic [TILE_W-1:0]              s1_tile;
  logic [7:0]                     s1_mask;
  logic [1:0]                     s1_code;
  logic [ENTRY_W-1:0]                s1_entry;
  logic                           tag_hit;
  logic [WAY_W-1:0]               tag_hit_way;
  logic [7:0]                     tag_hit_valid;
  logic                           tag_write_changes;
  logic                           victim_found;
  logic [WAY_W-1:0]               victim_way;
  logic                           victim_dirty;
  logic                           match_valid;
  logic [ENTRY_W-1:0]                match_entry;
  logic                           match_slot;
  logic                           match_busy;
  logic                           s1_valid;
  logic                           s1_slot;
  logic                           line_ready_slot;
  logic                           free_valid;
  logic [ENTRY_W-1:0]                free_entry;
  logic [ENTRY_W:0]                  free_entries;
  logic [WAITER_W:0]              free_waiters;
  logic [WAYS-1:0]                line_victim;
  logic [WAYS-1:0]                line_cut;
  logic [WAYS-1:0][ENTRY_W-1:0]      line_evictor;
  logic [WAY_W-1:0]               entry_way;
  logic                           entry_complete_ok;
  logic                           entry_handoff;
  logic [7:0]                     entry_keep;
  logic [7:0]                     entry_dirty_keep;
  logic [7:0]                     entry_written;
  logic [7:0]                     entry_fetched;
  logic                           entry_has_code;
  logic [1:0]                     entry_code;
  logic                           s1_commit;
  logic                           s1_alloc;
  logic                           s1_alloc_behind;
  logic                           s1_free;
  line_update_t                   s1_line_update;
  logic [WAY_W-1:0]               s1_line_way;
  logic                           s2_valid;
  logic                           s2_commit;
  logic [TILE_W-1:0]              s2_tile;
  logic [7:0]                     s2_mask;
  logic [1:0]                     s2_code;
  logic [WAY_W-1:0]               s2_way;
  logic [ENTRY_W-1:0]                s2_entry;
  logic                           s2_alloc;
  logic                           s2_alloc_present;
  logic                           s2_alloc_wait;
  logic [ENTRY_W-1:0]                s2_wait_entry;
  logic [7:0]                     s2_line_valid;
  logic                           s2_park_read;
  logic                           s2_park_write;
  logic                           s2_narrow;
  logic [7:0]                     s2_need;
  logic [7:0]                     s2_write_mask;
  logic                           s2_claim;
  logic                           s2_claim_retag;
  logic                           s2_claim_evict;
  logic                           s2_handover;
  logic                           s2_complete;
  logic                           s2_abort;
  logic [PAIRS*SECTOR_W-1:0]      s2_wdata;
  logic [PAIRS-1:0]               s2_pair_read;
  logic [PAIRS-1:0]               s2_pair_write;
  logic [ROW_W-1:0]               s2_row;
  logic                           s2_beat;
  logic [7:0]                     s2_beat_mask;
  logic                           line_ready;
  logic [ENTRY_W-1:0]                line_ready_entry;
  logic [SET_W-1:0]               wb_line_set;
  logic [WAY_W-1:0]               wb_line_way;
  logic                           guard_busy;
  logic                           wb_quiet;
  logic [1:0][TILE_W-1:0]         wb_send_tile;
  logic [1:0][7:0]                wb_send_open;
  logic [7:0]                     tile_need;
  logic [7:0]                     s2_narrow_keep;
  logic [1:0]                     wb_send_hold;
  logic [PAIRS-1:0]               pair_wait;
  logic [PAIRS-1:0]               pair_served;
  logic                           op_valid;
  op_kind_t                       op_kind;
  logic [ENTRY_W-1:0]                op_entry;
  logic [TILE_W-1:0]              op_tile;
  logic [7:0]                     op_mask;
  logic [1:0]                     op_code;
  logic                           op_take;
  logic                           hold_port;
  logic                           count_hit;
  logic                           count_miss;

  zc_request #(
    .FILL_ENTRIES(FILL_ENTRIES),
    .WAITER_SLOTS(WAITER_SLOTS)
  ) u_request (
    .clk(clk),
    .rst_n(request_reset_n),
    .port_reset_n(reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(ready_q),
    .req_write(req_write),
    .req_tile(req_tile),
    .req_code(req_code),
    .req_mask(req_mask),
    .req_wdata(req_wdata),
    .pair_refused(pair_refused),
    .pair_wait(pair_wait),
    .pair_served(pair_served),
    .stall(stall),
    .tag_read(tag_read),
    .tag_read_set(tag_read_set),
    .port_tile(port_tile),
    .port_parks(port_parks),
    .s1_tile(s1_tile),
    .s1_mask(s1_mask),
    .s1_code(s1_code),
    .s1_entry(s1_entry),
    .s1_valid(s1_valid),
    .s1_slot(s1_slot),
    .tag_hit(tag_hit),
    .tag_hit_way(tag_hit_way),
    .tag_hit_valid(tag_hit_valid),
    .tag_write_changes(tag_write_changes),
    .victim_found(victim_found),
    .victim_way(victim_way),
    .victim_dirty(victim_dirty),
    .match_valid(match_valid),
    .match_entry(match_entry),
    .match_slot(match_slot),
    .match_busy(match_busy),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .free_entries(free_entries),
    .free_waiters(free_waiters),
    .line_victim(line_victim),
    .line_cut(line_cut),
    .line_evictor(line_evictor),
    .entry_way(entry_way),
    .tile_need(tile_need),
    .entry_complete_ok(entry_complete_ok),
    .entry_handoff(entry_handoff),
    .s1_commit(s1_commit),
    .s1_alloc(s1_alloc),
    .s1_alloc_behind(s1_alloc_behind),
    .s1_free(s1_free),
    .s1_line_update(s1_line_update),
    .s1_line_way(s1_line_way),
    .s2_valid(s2_valid),
    .s2_commit(s2_commit),
    .s2_tile(s2_tile),
    .s2_mask(s2_mask),
    .s2_code(s2_code),
    .s2_way(s2_way),
    .s2_entry(s2_entry),
    .s2_alloc(s2_alloc),
    .s2_alloc_present(s2_alloc_present),
    .s2_alloc_wait(s2_alloc_wait),
    .s2_wait_entry(s2_wait_entry),
    .s2_line_valid(s2_line_valid),
    .s2_park_read(s2_park_read),
    .s2_park_write(s2_park_write),
    .s2_narrow(s2_narrow),
    .s2_narrow_keep(s2_narrow_keep),
    .s2_need(s2_need),
    .s2_write_mask(s2_write_mask),
    .s2_claim(s2_claim),
    .s2_claim_retag(s2_claim_retag),
    .s2_claim_evict(s2_claim_evict),
    .s2_handover(s2_handover),
    .s2_complete(s2_complete),
    .s2_abort(s2_abort),
    .s2_wdata(s2_wdata),
    .s2_pair_read(s2_pair_read),
    .s2_pair_write(s2_pair_write),
    .s2_row(s2_row),
    .s2_beat(s2_beat),
    .s2_beat_mask(s2_beat_mask),
    .line_ready(line_ready),
    .line_ready_entry(line_ready_entry),
    .line_ready_slot(line_ready_slot),
    .guard_set(wb_line_set),
    .guard_way(wb_line_way),
    .guard_busy(guard_busy),
    .wb_quiet(wb_quiet),
    .send_tile(wb_send_tile),
    .send_open(wb_send_open),
    .send_hold(wb_send_hold),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_entry(op_entry),
    .op_tile(op_tile),
    .op_mask(op_mask),
    .op_code(op_code),
    .op_take(op_take),
    .hold_port(hold_port),
    .count_hit(count_hit),
    .count_miss(count_miss)
  );

  // tags
  logic [TAG_W-1:0] s2_victim_tag;
  logic [7:0]       wb_dirty_mask;

  zc_tags u_tags (
    .clk(clk),
    .rst_n(tags_reset_n),
    .stall(stall),
    .tag_read(tag_read),
    .tag_read_set(tag_read_set),
    .s1_tile(s1_tile),
    .s1_mask(s1_mask),
    .s1_code(s1_code),
    .tag_hit(tag_hit),
    .tag_hit_way(tag_hit_way),
    .tag_hit_valid(tag_hit_valid),
    .tag_write_changes(tag_write_changes),
    .victim_found(victim_found),
    .victim_way(victim_way),
    .victim_dirty(victim_dirty),
    .entry_way(entry_way),
    .entry_keep(entry_keep),
    .entry_dirty_keep(entry_dirty_keep),
    .entry_written(entry_written),
    .entry_fetched(entry_fetched),
    .entry_has_code(entry_has_code),
    .entry_code(entry_code),
    .entry_handoff(entry_handoff),
    .s1_commit(s1_commit),
    .s1_line_update(s1_line_update),
    .s1_line_way(s1_line_way),
    .s2_victim_tag(s2_victim_tag),
    .dirty_set(wb_line_set),
    .dirty_way(wb_line_way),
    .dirty_mask(wb_dirty_mask)
  );

  // fill engine
  logic                          wb_cut;
  logic [ENTRY_W-1:0]            wb_cut_entry;
  logic                          wb_accept;
  logic [ENTRY_W-1:0]            wb_accept_entry;
  logic [PAIRS-1:0]              merge_want;
  logic [PAIRS-1:0][ROW_W-1:0]   merge_row;
  logic [PAIRS-1:0][SECTOR_W-1:0] merge_data;
  logic [PAIRS-1:0]              merge_forward;
  logic [PAIRS-1:0]              merge_open;
  logic [PAIRS-1:0]              merge_grant;
  logic                          rd_req_valid_q;
  logic                          fill_race_wait;
  logic                          return_valid;

  zc_fill #(
    .FILL_ENTRIES(FILL_ENTRIES),
    .WAITER_SLOTS(WAITER_SLOTS)
  ) u_fill (
    .clk(clk),
    .rst_n(fill_reset_n),
    .scan_en(scan_en),
    .stall(stall),
    .port_tile(port_tile),
    .port_parks(port_parks),
    .s1_tile(s1_tile),
    .s1_entry(s1_entry),
    .s1_valid(s1_valid),
    .s1_slot(s1_slot),
    .s1_commit(s1_commit),
    .s1_alloc(s1_alloc),
    .s1_alloc_behind(s1_alloc_behind),
    .s1_free(s1_free),
    .s1_match_valid(match_valid),
    .s1_match_entry(match_entry),
    .s1_match_slot(match_slot),
    .s1_match_busy(match_busy),
    .s1_tile_need(tile_need),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .free_entries(free_entries),
    .free_waiters(free_waiters),
    .s1_line_victim(line_victim),
    .s1_line_cut(line_cut),
    .s1_line_evictor(line_evictor),
    .s1_entry_way(entry_way),
    .s1_entry_complete_ok(entry_complete_ok),
    .s1_entry_handoff(entry_handoff),
    .s1_entry_keep(entry_keep),
    .s1_entry_dirty_keep(entry_dirty_keep),
    .s1_entry_written(entry_written),
    .s1_entry_fetched(entry_fetched),
    .s1_entry_has_code(entry_has_code),
    .s1_entry_code(entry_code),
    .s2_valid(s2_valid),
    .s2_commit(s2_commit),
    .s2_set(s2_tile[SET_W-1:0]),
    .s2_mask(s2_mask),
    .s2_code(s2_code),
    .s2_way(s2_way),
    .s2_entry(s2_entry),
    .s2_alloc(s2_alloc),
    .s2_alloc_present(s2_alloc_present),
    .s2_alloc_wait(s2_alloc_wait),
    .s2_wait_entry(s2_wait_entry),
    .s2_line_valid(s2_line_valid),
    .s2_park_read(s2_park_read),
    .s2_park_write(s2_park_write),
    .s2_need(s2_need),
    .s2_write_mask(s2_write_mask),
    .s2_claim(s2_claim),
    .s2_claim_retag(s2_claim_retag),
    .s2_claim_evict(s2_claim_evict),
    .s2_handover(s2_handover),
    .s2_complete(s2_complete),
    .s2_abort(s2_abort),
    .s2_wdata(s2_wdata),
    .line_ready(line_ready),
    .line_ready_entry(line_ready_entry),
    .line_ready_slot(line_ready_slot),
    .wb_cut(wb_cut),
    .wb_cut_entry(wb_cut_entry),
    .wb_accept(wb_accept),
    .wb_accept_entry(wb_accept_entry),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_entry(op_entry),
    .op_tile(op_tile),
    .op_mask(op_mask),
    .op_code(op_code),
    .op_take(op_take),
    .hold_port(hold_port),
    .race_wait(fill_race_wait),
    .merge_want(merge_want),
    .merge_row(merge_row),
    .merge_data(merge_data),
    .merge_forward(merge_forward),
    .merge_open(merge_open),
    .merge_grant(merge_grant),
    .mem_rd_req_valid(rd_req_valid_q),
    .mem_rd_req_ready(mem_rd_req_ready),
    .mem_rd_req_tile(mem_rd_req_tile),
    .mem_rd_req_mask(mem_rd_req_mask),
    .mem_rd_req_id(mem_rd_req_id),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_id(mem_rd_id),
    .mem_rd_sector(mem_rd_sector),
    .mem_rd_data(mem_rd_data),
    .return_valid(return_valid)
  );

  // bank pairs
  logic [PAIRS-1:0]               wb_want;
  logic [ROW_W-1:0]               wb_row;
  logic [PAIRS-1:0]               wb_grant;
  logic [PAIRS-1:0][SECTOR_W-1:0] pair_data;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    zc_bank_pair u_pair (
      .clk(clk),
      .rst_n(pair_reset_n[p]),
      .scan_en(scan_en),
      .stall(stall),
      .s2_read(s2_pair_read[p]),
      .s2_write(s2_pair_write[p]),
      .s2_row(s2_row),
      .s2_wdata(s2_wdata[p*SECTOR_W +: SECTOR_W]),
      .wb_want(wb_want[p]),
      .wb_row(wb_row),
      .wb_grant(wb_grant[p]),
      .merge_want(merge_want[p]),
      .merge_row(merge_row[p]),
      .merge_data(merge_data[p]),
      .merge_forward(merge_forward[p]),
      .merge_open(merge_open[p]),
      .merge_grant(merge_grant[p]),
      .refused(pair_refused[p]),
      .read_data(pair_data[p])
    );
  end

  // writeback reads and merges that the pairs have not yet served
  assign pair_wait = wb_want | (merge_want & ~merge_grant);
  assign pair_served = wb_grant | merge_grant;

  // read crossbar and east port
  logic rsp_valid_q;

  zc_read_xbar u_read_xbar (
    .clk(clk),
    .rst_n(xbar_reset_n),
    .scan_en(scan_en),
    .stall(stall),
    .s2_beat(s2_beat),
    .s2_tile(s2_tile),
    .s2_beat_mask(s2_beat_mask),
    .pair_data(pair_data),
    .rsp_valid(rsp_valid_q),
    .rsp_tile(rsp_tile),
    .rsp_mask(rsp_mask),
    .rsp_data(rsp_data)
  );

  // writeback
  logic wr_valid_q;
  logic wb_race_wait;
  logic wb_transfer;

  zc_writeback #(
    .FILL_ENTRIES(FILL_ENTRIES)
  ) u_writeback (
    .clk(clk),
    .rst_n(writeback_reset_n),
    .scan_en(scan_en),
    .push(s2_commit && s2_claim_evict),
    .push_entry(s2_entry),
    .push_set(s2_tile[SET_W-1:0]),
    .push_way(s2_way),
    .push_tag(s2_victim_tag),
    .line_set(wb_line_set),
    .line_way(wb_line_way),
    .guard_busy(guard_busy),
    .dirty_mask(wb_dirty_mask),
    .quiet(wb_quiet),
    .race_wait(wb_race_wait),
    .narrow_valid(s2_valid && s2_narrow),
    .narrow_set(s2_tile[SET_W-1:0]),
    .narrow_way(s2_way),
    .narrow_keep(s2_narrow_keep),
    .send_tile(wb_send_tile),
    .send_open(wb_send_open),
    .send_hold(wb_send_hold),
    .cut(wb_cut),
    .cut_entry(wb_cut_entry),
    .accept(wb_accept),
    .accept_entry(wb_accept_entry),
    .wb_want(wb_want),
    .wb_row(wb_row),
    .wb_grant(wb_grant),
    .pair_data(pair_data),
    .mem_wr_valid(wr_valid_q),
    .mem_wr_ready(mem_wr_ready),
    .mem_wr_tile(mem_wr_tile),
    .mem_wr_sector(mem_wr_sector),
    .mem_wr_last(mem_wr_last),
    .mem_wr_data(mem_wr_data),
    .transfer(wb_transfer)
  );

  // handshake outputs drop with the reset, without waiting for a clock
  logic ring_valid_q;

  assign req_ready = ready_q && reset_n;
  assign rsp_valid = rsp_valid_q && reset_n;
  assign mem_rd_req_valid = rd_req_valid_q && reset_n;
  assign mem_wr_valid = wr_valid_q && reset_n;
  assign ring_out_valid = ring_valid_q && ring_reset_n;

  // counters and ring node
  logic [3:0]   counter_enable;
  logic         snapshot_request;
  logic         snapshot_clear;
  logic         snapshot_ack;
  logic [127:0] snapshot_data;

  zc_counters u_counters (
    .clk(clk),
    .reset_n(counters_reset_n),
    .count_hit(count_hit),
    .count_miss(count_miss),
    .count_sector(2'(return_valid) + 2'(wb_transfer)),
    .count_race_stall(fill_race_wait || wb_race_wait),
    .enable_ring(counter_enable),
    .snapshot_request_ring(snapshot_request),
    .snapshot_clear_ring(snapshot_clear),
    .snapshot_ack(snapshot_ack),
    .snapshot_data(snapshot_data)
  );

  zc_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .reset_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_flit(ring_in_flit),
    .ring_node_id(ring_node_id),
    .ring_out_valid(ring_valid_q),
    .ring_out_flit(ring_out_flit),
    .counter_enable(counter_enable),
    .snapshot_request(snapshot_request),
    .snapshot_clear(snapshot_clear),
    .snapshot_ack(snapshot_ack),
    .snapshot_data(snapshot_data)
  );

endmodule
