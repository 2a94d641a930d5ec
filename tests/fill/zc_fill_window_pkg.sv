`timescale 1ns/1ps

// the internal checks count the cycles of each window here, and the cases read the counts. without the
// checks every count stays 0, so every case fails
package zc_fill_window_pkg;

  typedef enum int {
    HAND_OVER,
    S0_MATCH_MOVED,
    S1_HOLDS_HAND_OVER,
    S2_HOLDS_HAND_OVER,
    REPLAY_MEETS_REQUEST,
    COMPLETION_S1_MEETS_REQUEST,
    COMPLETION_S2_MEETS_REQUEST,
    BEHIND_FOLLOWS_TILE,
    CHAIN_BEHIND_SLOT,
    REFETCH_WAITS,
    REFETCH_HANDS_OVER,
    RECOMPRESS_BEHIND_SLOT,
    VICTIM_WRITE_BEFORE_CUT,
    VICTIM_WRITE_AFTER_CUT,
    CLAIM_FAILS_ON_SLOT,
    CLAIM_RETRIED,
    MERGE_FROM_RETURN,
    RETURN_HOLDS_MERGE,
    RETURN_AT_MERGE_GRANT,
    DROPPED_MERGE_LANDS,
    LAST_MERGE_REFUSED_READ,
    LAST_MERGE_REFUSED_WRITEBACK,
    LAST_MERGE_REFUSED_WRITE,
    S2_ISSUE,
    S2_FETCH_PORT_BUSY,
    S2_FETCH_BEHIND_WANTED,
    S2_FETCH_WAITS_WRITEBACK,
    FAST_RETURN,
    RESET_MID_FILL,
    RING_RESET_MID_FILL,
    WINDOWS
  } window_t;

  string window_name [WINDOWS] = '{
    "hand-over",
    "S0 match moved to the slot",
    "S1 request holds the hand-over",
    "S2 request holds the hand-over",
    "replay meets a request of its tile",
    "completion in S1 meets a request of its tile",
    "completion in S2 meets a request of its tile",
    "entry behind follows the tile into the slot",
    "two entries chained behind one slot",
    "refetch waits for the writeback",
    "refetch entry hands over",
    "write behind a slot lowers the code",
    "write to a victim before its cut-off",
    "write to a victim after its cut-off",
    "claim fails on a set pinned by a slot",
    "failed claim retried on the tick",
    "merge chosen from the return register",
    "return holds back the merge of its sector",
    "return at the grant of its sector's merge",
    "merge of a sector dropped by a lower code lands",
    "last merge refused by a hit read",
    "last merge refused by a writeback read",
    "last merge refused by a depth-test write",
    "fill request loaded from S2",
    "S2 fetch waits for the port register",
    "S2 fetch waits behind wanted sectors",
    "S2 fetch waits for a writeback",
    "return in the first cycle after its request",
    "rst_n asserted mid-fill",
    "ring_rst_n asserted mid-fill"
  };

  longint window_cycles [WINDOWS] = '{default: 0};

  // per tile, the first edge at which an entry of the tile was ready to hand over but for a request
  // that names it, and the edge of its last hand-over
  longint ready_edge [bit [40:0]];
  longint hand_edge [bit [40:0]];

  function automatic void count(window_t window);
    window_cycles[window]++;
  endfunction

endpackage
