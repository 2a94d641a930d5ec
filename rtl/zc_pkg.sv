package zc_pkg;

  localparam int TILE_W = 41;
  localparam int TAG_W = 36;
  localparam int SET_W = 5;
  localparam int WAY_W = 2;
  localparam int WAYS = 4;
  localparam int PAIRS = 4;
  localparam int SECTORS = 8;
  localparam int SECTOR_W = 256;
  localparam int HALF_W = 128;
  localparam int ROW_W = 8;
  localparam int WORD_W = 46;
  localparam int ID_W = 4;

  // operations that pass S0 to S2
  typedef enum logic [2:0] {
    OP_READ = 3'd0,
    OP_WRITE = 3'd1,
    OP_REPLAY = 3'd2,
    OP_COMPLETE = 3'd3,
    OP_HANDOVER = 3'd4,
    OP_CLAIM = 3'd5
  } op_kind_t;

  // line updates that S2 applies to the tag state
  typedef enum logic [2:0] {
    LINE_NONE = 3'd0,
    LINE_TOUCH = 3'd1,
    LINE_WRITE = 3'd2,
    LINE_PIN = 3'd3,
    LINE_RETAG = 3'd4,
    LINE_EVICT = 3'd5,
    LINE_INSTALL = 3'd6
  } line_update_t;

  // fill entry states
  typedef enum logic [2:0] {
    ENTRY_FREE = 3'd0,
    ENTRY_NEED_LINE = 3'd1,
    ENTRY_EVICT = 3'd2,
    ENTRY_HANDOVER = 3'd3,
    ENTRY_OWN_WAIT = 3'd4,
    ENTRY_OWN = 3'd5,
    ENTRY_BEHIND = 3'd6
  } entry_state_t;

  function automatic logic [7:0] live_sectors(input logic [1:0] code);
    case (code)
      2'd0: live_sectors = 8'h01;
      2'd1: live_sectors = 8'h03;
      2'd2: live_sectors = 8'h0f;
      default: live_sectors = 8'hff;
    endcase
  endfunction

  // lane k of a half (sector 4h+k) lives in pair (k + set) mod 4
  function automatic logic [3:0] lanes_to_pairs(input logic [3:0] lanes, input logic [1:0] set_low);
    logic [1:0] lane;
    for (int p = 0; p < PAIRS; p++) begin
      lane = 2'(p) - set_low;
      lanes_to_pairs[p] = lanes[lane];
    end
  endfunction

  function automatic int index_width(input int count);
    index_width = 1;
    while ((1 << index_width) < count) begin
      index_width++;
    end
  endfunction

endpackage
