module zc_writeback
  import zc_pkg::*;
#(
  parameter int FILL_ENTRIES = 8,
  localparam int ENTRY_W = index_width(FILL_ENTRIES)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // victims chosen in S2
  input  logic                           push,
  input  logic [ENTRY_W-1:0]             push_entry,
  input  logic [SET_W-1:0]               push_set,
  input  logic [WAY_W-1:0]               push_way,
  input  logic [TAG_W-1:0]               push_tag,

  // cut-off against writes between S1 and E4
  output logic [SET_W-1:0]               line_set,
  output logic [WAY_W-1:0]               line_way,
  input  logic                           guard_busy,
  input  logic [7:0]                     dirty_mask,
  output logic                           quiet,
  output logic                           race_wait,

  // parked writes to a victim, and writes in flight to the tiles being sent
  input  logic                           narrow_valid,
  input  logic [SET_W-1:0]               narrow_set,
  input  logic [WAY_W-1:0]               narrow_way,
  input  logic [7:0]                     narrow_keep,
  output logic [1:0][TILE_W-1:0]         send_tile,
  output logic [1:0][7:0]                send_open,
  input  logic [1:0]                     send_hold,

  // events for the evicting fill entries
  output logic                           cut,
  output logic [ENTRY_W-1:0]             cut_entry,
  output logic                           accept,
  output logic [ENTRY_W-1:0]             accept_entry,

  // sector reads through the pair arbiters
  output logic [PAIRS-1:0]               wb_want,
  output logic [ROW_W-1:0]               wb_row,
  input  logic [PAIRS-1:0]               wb_grant,
  input  logic [PAIRS-1:0][SECTOR_W-1:0] pair_data,

  // north port
  output logic                           mem_wr_valid,
  input  logic                           mem_wr_ready,
  output logic [TILE_W-1:0]              mem_wr_tile,
  output logic [2:0]                     mem_wr_sector,
  output logic                           mem_wr_last,
  output logic [SECTOR_W-1:0]            mem_wr_data,
  output logic                           transfer
);

  localparam int QUEUE_W = index_width(FILL_ENTRIES);
  localparam int SLOTS = 4;

  // victim queue
  logic [ENTRY_W-1:0] queue_entry [FILL_ENTRIES];
  logic [SET_W-1:0]   queue_set [FILL_ENTRIES];
  logic [WAY_W-1:0]   queue_way [FILL_ENTRIES];
  logic [TAG_W-1:0]   queue_tag [FILL_ENTRIES];
  logic [QUEUE_W-1:0] head;
  logic [QUEUE_W-1:0] tail;
  logic [QUEUE_W:0]   count;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[tail] <= push_entry;
      queue_set[tail] <= push_set;
      queue_way[tail] <= push_way;
      queue_tag[tail] <= push_tag;
    end
  end

  // sectors that parked writes leave in a queued victim's set
  logic [7:0] queue_keep [FILL_ENTRIES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < FILL_ENTRIES; i++) begin
      if (push && tail == QUEUE_W'(i)) begin
        queue_keep[i] <= '1;
      end else if (narrow_valid && queue_set[i] == narrow_set && queue_way[i] == narrow_way) begin
        queue_keep[i] <= queue_keep[i] & narrow_keep;
      end
    end
  end

  // cut stage: the next victim, copied from the queue head
  logic             cut_loaded;
  logic [TAG_W-1:0] cut_tag;

  always_ff @(posedge clk) begin
    if (!cut_loaded) begin
      cut_entry <= queue_entry[head];
      line_set <= queue_set[head];
      line_way <= queue_way[head];
      cut_tag <= queue_tag[head];
    end
  end

  // read stage and sector slots
  logic [SET_W-1:0]    read_set;
  logic [WAY_W-1:0]    read_way;
  logic                read_select;
  logic [7:0]          remaining;
  logic [TILE_W-1:0]   victim_tile [2];
  logic [WAY_W-1:0]    victim_way [2];
  logic [ENTRY_W-1:0]  victim_entry [2];

  logic                request_valid;
  logic [1:0]          request_slot;
  logic [1:0]          request_pair;
  logic [ROW_W-1:0]    request_row;
  logic                asked_valid;
  logic [1:0]          asked_slot;
  logic [1:0]          asked_pair;
  logic [ROW_W-1:0]    asked_row;
  logic                arrive_valid;
  logic [1:0]          arrive_slot;
  logic [1:0]          arrive_pair;

  logic [2:0]          reserved;
  logic [2:0]          sent;
  logic [2:0]          skipped;
  logic [SLOTS-1:0]    slot_full;
  logic [SLOTS-1:0]    slot_select;
  logic [SLOTS-1:0]    slot_drop;
  logic [2:0]          slot_sector [SLOTS];
  logic [SECTOR_W-1:0] slot_data [SLOTS];

  logic                clean_pending;
  logic [ENTRY_W-1:0]  clean_entry;
  logic [ENTRY_W-1:0]  port_entry;
  logic [ENTRY_W-1:0]  done_entry;
  logic                done;
  logic [2:0]          wait_cycles;

  // slot accounting, from registers only
  logic [2:0] loads;
  logic [2:0] occupancy;
  logic [1:0] head_slot;
  logic       granted;
  logic       refused;

  assign loads = sent + skipped + 3'(transfer) + 3'(mem_wr_valid);
  assign occupancy = reserved - loads;
  assign head_slot = loads[1:0];
  assign granted = asked_valid && wb_grant[asked_pair];
  assign refused = asked_valid && !wb_grant[asked_pair];

  // slots in sending order, and the sectors that each victim still has to send
  logic [1:0][7:0]  open_now;
  logic [SLOTS-1:0] slot_kept;
  logic [1:0]       fresh;
  logic [1:0]       final_remaining;
  logic [1:0]       has_kept;
  logic [1:0][1:0]  youngest_kept;
  logic             head_more;

  for (genvar v = 0; v < 2; v++) begin : g_open
    assign final_remaining[v] = read_select == 1'(v) && remaining != 8'd0;
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_kept
    logic [1:0] offset;

    assign offset = 2'(j) - head_slot;
    assign slot_kept[j] = {1'b0, offset} < occupancy && !slot_drop[j];
  end

  always_comb begin
    open_now[0] = final_remaining[0] ? remaining : 8'd0;
    open_now[1] = final_remaining[1] ? remaining : 8'd0;
    has_kept = '0;
    youngest_kept = '0;
    head_more = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [1:0] j;
      j = head_slot + 2'(k);
      if (slot_kept[j]) begin
        open_now[slot_select[j]][slot_sector[j]] = 1'b1;
        has_kept[slot_select[j]] = 1'b1;
        youngest_kept[slot_select[j]] = j;
        if (k != 0 && slot_select[j] == slot_select[head_slot]) begin
          head_more = 1'b1;
        end
      end
    end
  end

  // the transfer holds read these sectors a cycle late, which only widens them, because a victim only
  // loses sectors after its cut-off and offers none within three cycles of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_open <= '0;
    end else begin
      send_open <= open_now;
    end
  end

  // read choice
  // the arbiter refuses a pair granted to the writeback in the cycle before, so the sectors of the pair
  // being presented now are skipped
  logic [1:0] busy_lane;
  logic [7:0] busy_sectors;
  logic [7:0] remaining_lowest;
  logic [7:0] held_back;
  logic [7:0] candidates;
  logic [7:0] lowest;
  logic [2:0] chosen_sector;
  logic       chosen_last;
  logic       reserve;
  logic       read_free;

  assign busy_lane = request_pair - read_set[1:0];
  assign busy_sectors = request_valid ? (8'h11 << busy_lane) : 8'h00;
  // the lowest sector of the set is read last, and a later write never drops it, so a transfer
  // already offered without mem_wr_last always has one to follow it
  assign remaining_lowest = remaining & (~remaining + 1'b1);
  assign held_back = (remaining == remaining_lowest) ? 8'd0 : remaining_lowest;
  assign candidates = remaining & ~busy_sectors & ~held_back;
  assign lowest = candidates & (~candidates + 1'b1);
  assign chosen_last = (remaining & ~lowest) == 8'd0;
  assign reserve = !refused && !occupancy[2] && candidates != 8'd0;
  assign read_free = remaining == 8'd0 || (reserve && chosen_last);

  always_comb begin
    chosen_sector = '0;
    for (int s = 0; s < SECTORS; s++) begin
      if (lowest[s]) begin
        chosen_sector = 3'(s);
      end
    end
  end

  // writes after the cut-off
  // a parked write drops the sectors outside its keep mask from what is still to be read, and marks the
  // reserved slots that hold them, which the port then skips. once a victim has offered a transfer, the
  // sector that will carry mem_wr_last stays: the held-back lowest one, or else its youngest kept slot
  logic [1:0]       narrow_hit;
  logic [7:0]       keep_remaining;
  logic [SLOTS-1:0] slot_final;

  for (genvar v = 0; v < 2; v++) begin : g_narrow
    assign send_tile[v] = victim_tile[v];
    assign narrow_hit[v] = narrow_valid && victim_tile[v][SET_W-1:0] == narrow_set && victim_way[v] == narrow_way;
  end

  assign keep_remaining = narrow_keep | (fresh[read_select] ? 8'd0 : remaining_lowest);

  for (genvar j = 0; j < SLOTS; j++) begin : g_final
    assign slot_final[j] = !fresh[slot_select[j]] && !final_remaining[slot_select[j]]
                        && has_kept[slot_select[j]] && youngest_kept[slot_select[j]] == 2'(j);
  end

  // cut-off
  // a victim is cut once the one ahead has reserved its last read and the tile register it will take has
  // left the slots
  logic       register_free;
  logic       cut_ready;
  logic       narrow_head;
  logic [7:0] cut_mask;
  logic       dirty_cut;

  assign register_free = (occupancy == 3'd0 || slot_select[head_slot] == read_select) && !fresh[!read_select];
  assign cut_ready = cut_loaded && read_free && !clean_pending && register_free;
  assign cut = cut_ready && !guard_busy;
  assign race_wait = cut_ready && guard_busy;
  assign narrow_head = narrow_valid && line_set == narrow_set && line_way == narrow_way;
  assign cut_mask = dirty_mask & queue_keep[head] & (narrow_head ? narrow_keep : 8'hff);
  assign dirty_cut = cut && cut_mask != 8'd0;

  // a victim whose whole set was dropped before it offered a transfer is accepted without one. it gains no
  // sector after its cut-off, so it stays empty, and the acceptance is taken from a register
  logic [1:0]         empty;
  logic [1:0]         empty_seen;
  logic               empty_fire;
  logic               empty_select;
  logic               empty_pending;
  logic [ENTRY_W-1:0] empty_entry;

  for (genvar v = 0; v < 2; v++) begin : g_empty
    assign empty[v] = fresh[v] && !final_remaining[v] && !has_kept[v];
  end

  assign empty_fire = empty_seen != 2'd0 && !empty_pending;
  assign empty_select = !empty_seen[0];

  // acceptance
  assign accept = done || clean_pending || empty_pending;
  assign accept_entry = done ? done_entry : (clean_pending ? clean_entry : empty_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      cut_loaded <= 1'b0;
      remaining <= '0;
      read_select <= 1'b0;
      clean_pending <= 1'b0;
      request_valid <= 1'b0;
      asked_valid <= 1'b0;
      arrive_valid <= 1'b0;
      reserved <= '0;
      sent <= '0;
      skipped <= '0;
      slot_full <= '0;
      slot_drop <= '0;
      empty_pending <= 1'b0;
      empty_seen <= '0;
      fresh <= '0;
    end else begin
      if (push) begin
        tail <= (tail == QUEUE_W'(FILL_ENTRIES - 1)) ? '0 : tail + 1'b1;
      end
      if (cut) begin
        head <= (head == QUEUE_W'(FILL_ENTRIES - 1)) ? '0 : head + 1'b1;
      end
      count <= count + (QUEUE_W + 1)'(push) - (QUEUE_W + 1)'(cut);
      cut_loaded <= cut_loaded ? !cut : count != '0;

      if (cut) begin
        remaining <= cut_mask;
      end else if (narrow_hit[read_select]) begin
        remaining <= remaining & ~(reserve ? lowest : 8'd0) & keep_remaining;
      end else if (reserve) begin
        remaining <= remaining & ~lowest;
      end
      if (dirty_cut) begin
        read_select <= !read_select;
      end
      if (cut) begin
        clean_pending <= cut_mask == 8'd0;
      end else if (!done) begin
        clean_pending <= 1'b0;
      end
      if (empty_fire) begin
        empty_pending <= 1'b1;
      end else if (!done && !clean_pending) begin
        empty_pending <= 1'b0;
      end
      for (int v = 0; v < 2; v++) begin
        empty_seen[v] <= empty[v] && !(empty_fire && empty_select == 1'(v));
      end
      for (int v = 0; v < 2; v++) begin
        if (dirty_cut && read_select != 1'(v)) begin
          fresh[v] <= 1'b1;
        end else if ((to_out && head_select == 1'(v)) || (empty_fire && empty_select == 1'(v))) begin
          fresh[v] <= 1'b0;
        end
      end

      request_valid <= refused || reserve;
      asked_valid <= request_valid;
      arrive_valid <= granted;
      reserved <= reserved + 3'(reserve);
      sent <= sent + 3'(transfer);
      skipped <= skipped + 3'(skip);
      for (int j = 0; j < SLOTS; j++) begin
        if (narrow_hit[slot_select[j]] && !slot_final[j] && !narrow_keep[slot_sector[j]]) begin
          slot_drop[j] <= 1'b1;
        end
      end
      if (reserve) begin
        slot_full[reserved[1:0]] <= 1'b0;
        slot_drop[reserved[1:0]] <= narrow_hit[read_select] && !keep_remaining[chosen_sector];
      end
      if (arrive_valid) begin
        slot_full[arrive_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dirty_cut) begin
      read_set <= line_set;
      read_way <= line_way;
      victim_tile[!read_select] <= {cut_tag, line_set};
      victim_way[!read_select] <= line_way;
      victim_entry[!read_select] <= cut_entry;
    end
    if (cut) begin
      clean_entry <= cut_entry;
    end
    if (empty_fire) begin
      empty_entry <= victim_entry[empty_select];
    end

    // a refused read is presented again at once, with its own slot
    if (refused) begin
      request_slot <= asked_slot;
      request_pair <= asked_pair;
      request_row <= asked_row;
    end else if (reserve) begin
      request_slot <= reserved[1:0];
      request_pair <= chosen_sector[1:0] + read_set[1:0];
      request_row <= {read_way, read_set, chosen_sector[2]};
    end
    asked_slot <= request_slot;
    asked_pair <= request_pair;
    asked_row <= request_row;
    arrive_slot <= asked_slot;
    arrive_pair <= asked_pair;

    if (reserve) begin
      slot_select[reserved[1:0]] <= read_select;
      slot_sector[reserved[1:0]] <= chosen_sector;
    end
  end

  always_comb begin
    wb_want = '0;
    if (request_valid) begin
      wb_want[request_pair] = 1'b1;
    end
  end

  // the pair takes the macro address in its grant cycle, one cycle after the read was presented
  assign wb_row = asked_row;

  // sector data into the slots
  logic [SECTOR_W-1:0] arrive_data;
  logic [SLOTS-1:0]    slot_clk;

  assign arrive_data = pair_data[arrive_pair];

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    zc_clock_gate u_slot_gate (
      .clk(clk),
      .enable(arrive_valid && arrive_slot == 2'(j)),
      .test_enable(scan_en),
      .gated_clk(slot_clk[j])
    );

    logic [SECTOR_W-1:0] data;

    always_ff @(posedge slot_clk[j]) begin
      data <= arrive_data;
    end

    assign slot_data[j] = data;
  end

  // port register loads the oldest reserved slot, or its data straight from the macros as it arrives
  logic head_ready;
  logic head_select;
  logic head_drop;
  logic head_held;
  logic skip;
  logic out_load;
  logic to_out;
  logic out_clk;

  // a write to the tile's set that is still on its way to S3 may drop the head sector, so the port
  // waits for it. a dropped slot is skipped once its data is in
  assign head_ready = occupancy != 3'd0 && (slot_full[head_slot] || (arrive_valid && arrive_slot == head_slot));
  assign head_select = slot_select[head_slot];
  assign head_drop = slot_drop[head_slot];
  assign head_held = send_hold[head_select] || (narrow_hit[head_select] && (send_open[head_select] & ~narrow_keep) != 8'd0);
  assign skip = head_ready && head_drop;
  assign out_load = !mem_wr_valid || mem_wr_ready;
  assign to_out = out_load && head_ready && !head_drop && !head_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wr_valid <= 1'b0;
      mem_wr_last <= 1'b0;
    end else begin
      if (out_load) begin
        mem_wr_valid <= to_out;
      end
      if (to_out) begin
        mem_wr_last <= !head_more && !final_remaining[head_select];
      end
    end
  end

  zc_clock_gate u_out_gate (
    .clk(clk),
    .enable(to_out),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    mem_wr_data <= slot_full[head_slot] ? slot_data[head_slot] : arrive_data;
    mem_wr_sector <= slot_sector[head_slot];
    mem_wr_tile <= victim_tile[head_select];
    port_entry <= victim_entry[head_select];
  end

  // acceptance is taken a cycle after the last transfer, so mem_wr_ready only loads the port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= 1'b0;
      done <= 1'b0;
    end else begin
      transfer <= mem_wr_valid && mem_wr_ready;
      done <= mem_wr_valid && mem_wr_ready && mem_wr_last;
    end
  end

  always_ff @(posedge clk) begin
    done_entry <= port_entry;
  end

  // held writes to the victim set starve the cut-off, and writes to the set of the tile being sent
  // its next transfer, so the port is paused after a while
  logic       race_quiet;
  logic       send_wait;
  logic [2:0] send_cycles;
  logic       send_quiet;

  assign send_wait = out_load && head_ready && !head_drop && head_held;
  assign quiet = race_quiet || send_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cycles <= '0;
      race_quiet <= 1'b0;
    end else if (race_wait) begin
      wait_cycles <= wait_cycles + 1'b1;
      race_quiet <= race_quiet || wait_cycles == 3'd7;
    end else begin
      wait_cycles <= '0;
      race_quiet <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_cycles <= '0;
      send_quiet <= 1'b0;
    end else if (send_wait) begin
      send_cycles <= send_cycles + 1'b1;
      send_quiet <= send_quiet || send_cycles == 3'd7;
    end else begin
      send_cycles <= '0;
      send_quiet <= 1'b0;
    end
  end

endmodule
