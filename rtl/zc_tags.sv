module zc_tags
  import zc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stall,

  // macro read for the op entering S1
  input  logic              tag_read,
  input  logic [SET_W-1:0]  tag_read_set,

  // S1 op
  input  logic [TILE_W-1:0] s1_tile,
  input  logic [7:0]        s1_mask,
  input  logic [1:0]        s1_code,

  // lookup
  output logic              tag_hit,
  output logic [WAY_W-1:0]  tag_hit_way,
  output logic [7:0]        tag_hit_valid,
  output logic              tag_write_changes,
  output logic              victim_found,
  output logic [WAY_W-1:0]  victim_way,
  output logic              victim_dirty,

  // fill entry installed by a completion in S1
  input  logic [WAY_W-1:0]  entry_way,
  input  logic [7:0]        entry_keep,
  input  logic [7:0]        entry_dirty_keep,
  input  logic [7:0]        entry_written,
  input  logic [7:0]        entry_fetched,
  input  logic              entry_has_code,
  input  logic [1:0]        entry_code,
  input  logic              entry_handoff,

  // S1 commit
  input  logic              s1_commit,
  input  line_update_t      s1_line_update,
  input  logic [WAY_W-1:0]  s1_line_way,

  // evicted tag for the writeback queue
  output logic [TAG_W-1:0]  s2_victim_tag,

  // dirty sectors at the writeback cut-off
  input  logic [SET_W-1:0]  dirty_set,
  input  logic [WAY_W-1:0]  dirty_way,
  output logic [7:0]        dirty_mask
);

  localparam int SETS = 1 << SET_W;

  // flop state per set
  logic [WAYS-1:0]      line_valid [SETS];
  logic [WAYS-1:0]      pinned [SETS];
  logic [WAYS-1:0][7:0] dirty [SETS];
  logic [2:0]           plru [SETS];

  // tag write buffer
  logic              buffer_full;
  logic [SET_W-1:0]  buffer_set;
  logic [WAY_W-1:0]  buffer_way;
  logic [WORD_W-1:0] buffer_word;
  logic              drain;

  assign drain = buffer_full && !tag_read;

  // tag macros, one per way
  logic [WORD_W-1:0] macro_word [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic write;

    assign write = drain && buffer_way == WAY_W'(w);

    zc_tag_ram u_tag_ram (
      .clk(clk),
      .enable(tag_read || write),
      .write(write),
      .address(write ? buffer_set : tag_read_set),
      .write_data(buffer_word),
      .read_data(macro_word[w])
    );
  end

  // S2 line update, held as candidates and chosen when S2 leaves
  line_update_t      s2_update;
  logic [SET_W-1:0]  s2_set;
  logic [WAY_W-1:0]  s2_way;
  logic [TAG_W-1:0]  s2_tag;
  logic [WORD_W-1:0] s2_written_word;
  logic [7:0]        s2_written_dirty;
  logic              s2_changes;
  logic [WORD_W-1:0] s2_installed_word;
  logic [7:0]        s2_installed_dirty;
  logic              s2_handoff;
  logic [WORD_W-1:0] s2_word;
  logic [7:0]        s2_dirty;
  logic              s2_word_write;

  always_comb begin
    case (s2_update)
      LINE_RETAG: begin
        s2_word = {s2_tag, 2'd0, 8'd0};
        s2_dirty = '0;
        s2_word_write = 1'b1;
      end
      LINE_INSTALL: begin
        s2_word = s2_installed_word;
        s2_dirty = s2_installed_dirty;
        s2_word_write = 1'b1;
      end
      default: begin
        s2_word = s2_written_word;
        s2_dirty = s2_written_dirty;
        s2_word_write = s2_update == LINE_WRITE && s2_changes;
      end
    endcase
  end

  // flop state of the set entering S1, read like the macros with the update that leaves S2 at the same edge
  logic                 apply;
  logic [WAYS-1:0]      valid_read;
  logic [WAYS-1:0]      pinned_read;
  logic [WAYS-1:0][7:0] dirty_read;
  logic [WAYS-1:0]      valid_q;
  logic [WAYS-1:0]      pinned_q;
  logic [WAYS-1:0][7:0] dirty_q;
  logic [2:0]           plru_q;

  assign apply = !stall && s2_update != LINE_NONE;

  always_comb begin
    valid_read = line_valid[tag_read_set];
    pinned_read = pinned[tag_read_set];
    dirty_read = dirty[tag_read_set];
    if (apply && s2_set == tag_read_set) begin
      case (s2_update)
        LINE_WRITE: begin
          dirty_read[s2_way] = s2_dirty;
        end
        LINE_PIN, LINE_EVICT: begin
          pinned_read[s2_way] = 1'b1;
        end
        LINE_RETAG: begin
          valid_read[s2_way] = 1'b1;
          pinned_read[s2_way] = 1'b1;
          dirty_read[s2_way] = s2_dirty;
        end
        LINE_INSTALL: begin
          pinned_read[s2_way] = s2_handoff;
          dirty_read[s2_way] = s2_dirty;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      valid_q <= valid_read;
      pinned_q <= pinned_read;
      dirty_q <= dirty_read;
      plru_q <= plru[tag_read_set];
    end
  end

  // set compares for both bypasses, registered one cycle ahead
  logic s2_set_match;
  logic buffer_set_match;

  always_ff @(posedge clk) begin
    if (!stall) begin
      s2_set_match <= s1_set == tag_read_set;
    end
  end

  always_ff @(posedge clk) begin
    if (apply && s2_word_write) begin
      buffer_set_match <= s2_set == tag_read_set;
    end else begin
      buffer_set_match <= buffer_set == tag_read_set;
    end
  end

  // S1 view with both bypasses
  logic [SET_W-1:0]     s1_set;
  logic [TAG_W-1:0]     s1_tag;
  logic [WORD_W-1:0]    word [WAYS];
  logic [WAYS-1:0]      valid_view;
  logic [WAYS-1:0]      pinned_view;
  logic [WAYS-1:0][7:0] dirty_view;
  logic                 s2_same_set;
  logic                 buffer_same_set;

  assign s1_set = s1_tile[SET_W-1:0];
  assign s1_tag = s1_tile[TILE_W-1:SET_W];
  assign s2_same_set = s2_update != LINE_NONE && s2_set_match;
  assign buffer_same_set = buffer_full && buffer_set_match;

  always_comb begin
    valid_view = valid_q;
    pinned_view = pinned_q;
    dirty_view = dirty_q;
    for (int w = 0; w < WAYS; w++) begin
      if (s2_same_set && s2_word_write && s2_way == WAY_W'(w)) begin
        word[w] = s2_word;
      end else if (buffer_same_set && buffer_way == WAY_W'(w)) begin
        word[w] = buffer_word;
      end else begin
        word[w] = macro_word[w];
      end
    end
    if (s2_same_set) begin
      case (s2_update)
        LINE_WRITE: begin
          dirty_view[s2_way] = s2_dirty;
        end
        LINE_PIN, LINE_EVICT: begin
          pinned_view[s2_way] = 1'b1;
        end
        LINE_RETAG: begin
          valid_view[s2_way] = 1'b1;
          pinned_view[s2_way] = 1'b1;
          dirty_view[s2_way] = s2_dirty;
        end
        LINE_INSTALL: begin
          pinned_view[s2_way] = s2_handoff;
          dirty_view[s2_way] = s2_dirty;
        end
        default: begin
        end
      endcase
    end
  end

  // compare
  logic [WAYS-1:0] hit_ways;
  logic [7:0]      s1_need;
  logic [7:0]      s1_live;

  assign s1_live = live_sectors(s1_code);
  assign s1_need = s1_mask & s1_live;

  // the written word is formed for every way and picked by the hit
  logic [WORD_W-1:0] written_word;
  logic [7:0]        written_dirty;

  always_comb begin
    tag_hit = 1'b0;
    tag_hit_way = '0;
    tag_hit_valid = '0;
    tag_write_changes = 1'b0;
    written_word = '0;
    written_dirty = '0;
    for (int w = 0; w < WAYS; w++) begin
      logic [7:0] valid_after;
      valid_after = (word[w][7:0] & s1_live) | s1_need;
      hit_ways[w] = valid_view[w] && word[w][WORD_W-1 -: TAG_W] == s1_tag;
      if (hit_ways[w]) begin
        tag_hit = 1'b1;
        tag_hit_way = WAY_W'(w);
        tag_hit_valid = word[w][7:0];
        tag_write_changes = word[w][9:8] != s1_code || valid_after != word[w][7:0];
        written_word = {word[w][WORD_W-1 -: TAG_W], s1_code, valid_after};
        written_dirty = (dirty_view[w] & s1_live) | s1_need;
      end
    end
  end

  // the installed word comes from the entry's own way
  logic [WORD_W-1:0] install_old;
  logic [7:0]        installed_valid;
  logic [1:0]        installed_code;

  assign install_old = word[entry_way];
  assign installed_valid = ((install_old[7:0] | entry_fetched) & entry_keep) | entry_written;
  assign installed_code = entry_has_code ? entry_code : install_old[9:8];

  // victim: an unpinned invalid way first, else pseudo-LRU among the unpinned
  logic [WAYS-1:0] candidates;
  logic [WAYS-1:0] empty_ways;
  logic [2:0]      tree;
  logic            go_right;
  logic            left_ok;
  logic            right_ok;

  assign candidates = ~pinned_view;
  assign empty_ways = candidates & ~valid_view;
  assign tree = plru_q;
  assign left_ok = candidates[0] || candidates[1];
  assign right_ok = candidates[2] || candidates[3];
  assign go_right = right_ok && (tree[0] || !left_ok);

  always_comb begin
    victim_found = candidates != '0;
    if (empty_ways != '0) begin
      victim_way = '0;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (empty_ways[w]) begin
          victim_way = WAY_W'(w);
        end
      end
    end else if (go_right) begin
      victim_way = (candidates[3] && (tree[2] || !candidates[2])) ? 2'd3 : 2'd2;
    end else begin
      victim_way = (candidates[1] && (tree[1] || !candidates[0])) ? 2'd1 : 2'd0;
    end
    victim_dirty = valid_view[victim_way] && dirty_view[victim_way] != 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_update <= LINE_NONE;
    end else if (!stall) begin
      s2_update <= s1_commit ? s1_line_update : LINE_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s2_set <= s1_set;
      s2_way <= s1_line_way;
      s2_tag <= s1_tag;
      s2_written_word <= written_word;
      s2_written_dirty <= written_dirty;
      s2_changes <= tag_write_changes;
      s2_installed_word <= {install_old[WORD_W-1 -: TAG_W], installed_code, installed_valid};
      s2_installed_dirty <= (dirty_view[entry_way] & entry_dirty_keep) | entry_written;
      s2_handoff <= entry_handoff;
      s2_victim_tag <= word[victim_way][WORD_W-1 -: TAG_W];
    end
  end

  // S2 leaves: flops are written and the tag word goes to the buffer

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else if (apply && s2_word_write) begin
      buffer_full <= 1'b1;
    end else if (drain) begin
      buffer_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (apply && s2_word_write) begin
      buffer_set <= s2_set;
      buffer_way <= s2_way;
      buffer_word <= s2_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (!rst_n) begin
        line_valid[s] <= '0;
        pinned[s] <= '0;
        plru[s] <= '0;
      end else if (apply && s2_set == SET_W'(s)) begin
        case (s2_update)
          LINE_PIN, LINE_EVICT: begin
            pinned[s][s2_way] <= 1'b1;
          end
          LINE_RETAG: begin
            line_valid[s][s2_way] <= 1'b1;
            pinned[s][s2_way] <= 1'b1;
          end
          LINE_INSTALL: begin
            pinned[s][s2_way] <= s2_handoff;
          end
          default: begin
          end
        endcase
        if (s2_update == LINE_TOUCH || s2_update == LINE_WRITE || s2_update == LINE_INSTALL) begin
          if (s2_way[1]) begin
            plru[s][0] <= 1'b0;
            plru[s][2] <= !s2_way[0];
          end else begin
            plru[s][0] <= 1'b1;
            plru[s][1] <= !s2_way[0];
          end
        end
      end
    end
  end

  // dirty bits need no reset, because a line only turns valid through a retag, which clears them
  always_ff @(posedge clk) begin
    if (apply && (s2_update == LINE_WRITE || s2_update == LINE_RETAG || s2_update == LINE_INSTALL)) begin
      dirty[s2_set][s2_way] <= s2_dirty;
    end
  end

  assign dirty_mask = dirty[dirty_set][dirty_way];

  // the slot kept empty behind each tag write drains the buffer in time
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(apply && s2_word_write) || !buffer_full || drain);
    end
  end

endmodule
