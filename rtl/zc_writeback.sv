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
  input  logic [ENTRY_W-1:0]                push_entry,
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

  // events for the evicting fill entry
  output logic                           cut,
  output logic                           accept,
  output logic [ENTRY_W-1:0]                head_entry,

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

  // victim queue
  logic [ENTRY_W-1:0]  queue_entry [FILL_ENTRIES];
  logic [SET_W-1:0] queue_set [FILL_ENTRIES];
  logic [WAY_W-1:0] queue_way [FILL_ENTRIES];
  logic [TAG_W-1:0] queue_tag [FILL_ENTRIES];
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

  // head progress
  typedef enum logic [1:0] {
    WB_IDLE = 2'd0,
    WB_CUT = 2'd1,
    WB_SEND = 2'd2,
    WB_CLEAN = 2'd3
  } wb_state_t;

  wb_state_t        state;
  logic [TAG_W-1:0] head_tag;
  logic [7:0]       remaining;
  logic [2:0]       wait_cycles;
  logic             done;

  // the head victim is copied out of the queue when its turn comes
  always_ff @(posedge clk) begin
    if (state == WB_IDLE) begin
      head_entry <= queue_entry[head];
      line_set <= queue_set[head];
      line_way <= queue_way[head];
      head_tag <= queue_tag[head];
    end
  end

  // a victim left without dirty sectors by a recompression is accepted without a transfer
  assign cut = state == WB_CUT && !guard_busy;
  assign race_wait = state == WB_CUT && guard_busy;
  assign accept = state == WB_CLEAN || done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == QUEUE_W'(FILL_ENTRIES - 1)) ? '0 : tail + 1'b1;
      end
      if (accept) begin
        head <= (head == QUEUE_W'(FILL_ENTRIES - 1)) ? '0 : head + 1'b1;
      end
      count <= count + (QUEUE_W + 1)'(push) - (QUEUE_W + 1)'(accept);
    end
  end

  // held writes to the victim set starve the cut-off, so the port is paused after a while
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cycles <= '0;
      quiet <= 1'b0;
    end else if (race_wait) begin
      wait_cycles <= wait_cycles + 1'b1;
      quiet <= quiet || wait_cycles == 3'd7;
    end else begin
      wait_cycles <= '0;
      quiet <= 1'b0;
    end
  end

  // sector reads: one request open, at most two sectors between grant and port
  logic [2:0]  want_sector;
  logic        want_valid;
  logic        want_last;
  logic        granted;
  logic        arrive;
  logic [1:0]  arrive_pair;
  logic [2:0]  arrive_sector;
  logic        arrive_last;
  logic [7:0]  lowest;
  logic [2:0]  lowest_sector;
  logic        issue;
  logic [2:0]  occupied;

  logic              hold_valid;
  logic [2:0]        hold_sector;
  logic              hold_last;
  logic [SECTOR_W-1:0] hold_data;

  assign granted = want_valid && wb_grant != '0;
  assign lowest = remaining & (~remaining + 1'b1);
  assign occupied = 3'(mem_wr_valid) + 3'(hold_valid) + 3'(arrive) + 3'(want_valid);
  assign issue = state == WB_SEND && remaining != 8'd0 && (!want_valid || granted) && occupied <= 3'd1;

  always_comb begin
    lowest_sector = '0;
    for (int s = 0; s < SECTORS; s++) begin
      if (lowest[s]) begin
        lowest_sector = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WB_IDLE;
      want_valid <= 1'b0;
      arrive <= 1'b0;
      remaining <= '0;
    end else begin
      case (state)
        WB_IDLE: begin
          if (count != '0) begin
            state <= WB_CUT;
          end
        end
        WB_CUT: begin
          if (cut) begin
            remaining <= dirty_mask;
            state <= dirty_mask == 8'd0 ? WB_CLEAN : WB_SEND;
          end
        end
        WB_CLEAN: begin
          state <= WB_IDLE;
        end
        default: begin
          if (issue) begin
            remaining <= remaining & ~lowest;
          end
          if (done) begin
            state <= WB_IDLE;
          end
        end
      endcase
      if (issue) begin
        want_valid <= 1'b1;
      end else if (granted) begin
        want_valid <= 1'b0;
      end
      arrive <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      want_sector <= lowest_sector;
      want_last <= (remaining & ~lowest) == 8'd0;
    end
    if (granted) begin
      arrive_pair <= want_sector[1:0] + line_set[1:0];
      arrive_sector <= want_sector;
      arrive_last <= want_last;
    end
  end

  always_comb begin
    wb_want = '0;
    if (want_valid) begin
      wb_want[want_sector[1:0] + line_set[1:0]] = 1'b1;
    end
  end

  assign wb_row = {line_way, line_set, want_sector[2]};

  // output register loads from the hold register, else straight from the macros
  logic out_load;
  logic to_out;
  logic to_hold;
  logic out_clk;
  logic hold_clk;
  logic [SECTOR_W-1:0] arrive_data;

  assign arrive_data = pair_data[arrive_pair];
  assign out_load = !mem_wr_valid || mem_wr_ready;
  assign to_out = out_load && (hold_valid || arrive);
  assign to_hold = arrive && (hold_valid || !out_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wr_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (out_load) begin
        mem_wr_valid <= hold_valid || arrive;
      end
      if (to_hold) begin
        hold_valid <= 1'b1;
      end else if (to_out) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cut) begin
      mem_wr_tile <= {head_tag, line_set};
    end
    if (to_out) begin
      mem_wr_sector <= hold_valid ? hold_sector : arrive_sector;
      mem_wr_last <= hold_valid ? hold_last : arrive_last;
    end
    if (to_hold) begin
      hold_sector <= arrive_sector;
      hold_last <= arrive_last;
    end
  end

  zc_clock_gate u_out_gate (
    .clk(clk),
    .enable(to_out),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    mem_wr_data <= hold_valid ? hold_data : arrive_data;
  end

  zc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(to_hold),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= arrive_data;
  end

  // acceptance is taken a cycle after the last transfer, so mem_wr_ready only
  // loads the port and hold registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= 1'b0;
      done <= 1'b0;
    end else begin
      transfer <= mem_wr_valid && mem_wr_ready;
      done <= mem_wr_valid && mem_wr_ready && mem_wr_last;
    end
  end

endmodule
