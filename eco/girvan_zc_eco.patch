diff --git a/design.json b/design.json
index 4743b87..b250ded 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=reset_ring",
       "+test=ring",
       "+test=races",
-      "+test=full_read",
+      "+test=full_read +arbiter",
       "+test=protocol",
       "+test=replacement",
       "+test=writeback +narrowing",
diff --git a/rtl/zc_bank_pair.sv b/rtl/zc_bank_pair.sv
index 9f22c2d..f198a3d 100644
--- a/rtl/zc_bank_pair.sv
+++ b/rtl/zc_bank_pair.sv
@@ -52,18 +52,38 @@ module zc_bank_pair
     end
   end
 
-  // arbitration for the next macro edge: hit read, writeback read, depth-test write, fill merge
+  // arbitration for the next macro edge: hit read, writeback read, merge refused twice, depth-test write,
+  // fill merge
   logic next_read;
   logic next_write;
   logic wb_wins;
   logic merge_wins;
   logic grant_read;
   logic grant_write;
+  logic [1:0] merge_refusals;
+  logic merge_urgent;
+  logic write_taken;
 
   assign next_read = stall ? 1'b0 : s2_read;
   assign next_write = stall ? s3_write && refused : s2_write;
   assign wb_wins = wb_want && !wb_grant && !next_read;
-  assign merge_wins = merge_want && !merge_grant && !next_read && !next_write && !wb_wins;
+  // an urgent merge whose data is forwarded through S3 leaves the write alone, because in a stall that
+  // register still holds the refused write
+  assign merge_wins = merge_want && !merge_grant && !next_read && !wb_wins
+                   && (!next_write || (merge_urgent && !merge_forward));
+  assign merge_urgent = merge_refusals == 2'd2;
+  assign write_taken = next_write && merge_wins;
+
+  // consecutive refusals of the waiting merge, held at two
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      merge_refusals <= 2'd0;
+    end else if (merge_want && !merge_grant && !merge_wins) begin
+      merge_refusals <= merge_urgent ? 2'd2 : merge_refusals + 2'd1;
+    end else begin
+      merge_refusals <= 2'd0;
+    end
+  end
 
   // merge data, registered in the channel while a merge waits and held through its
   // grant. a write parking into the merged sector at the winning edge puts its data
@@ -104,10 +124,10 @@ module zc_bank_pair
       refused <= 1'b0;
     end else begin
       grant_read <= next_read;
-      grant_write <= next_write && !wb_wins;
+      grant_write <= next_write && !wb_wins && !write_taken;
       wb_grant <= wb_wins;
       merge_grant <= merge_wins;
-      refused <= next_write && wb_wins;
+      refused <= next_write && (wb_wins || write_taken);
     end
   end
 
diff --git a/tb/girvan_zc_tb.sv b/tb/girvan_zc_tb.sv
index a429b87..d1ed0a8 100644
--- a/tb/girvan_zc_tb.sv
+++ b/tb/girvan_zc_tb.sv
@@ -3905,6 +3905,216 @@ module girvan_zc_tb #(
     $display("seed %0d", seed + index);
   endtask
 
+  // revised pair arbiter, whose fill merge refused twice in a row takes the pair ahead of a write
+  bit arbiter_done = 0;
+  string arbiter_cases [$];
+  bit stream_watch = 0;
+  longint stream_return = -1;
+  longint stream_answer = -1;
+  longint stream_end = -1;
+  longint stream_late = 0;
+  int stream_pattern [$];
+  tile_t stream_tiles [$];
+  tile_t reader_tile;
+  tile_t fill_tile;
+
+  // the fill's return and answer, and the last request taken, as seen at the ports
+  always @(negedge clk)
+    if (stream_watch && rst_n && checks_armed) begin
+      if (mem_rd_valid && u_memory.return_genuine && stream_return < 0)
+        stream_return = cycle + 1;
+      if (rsp_valid && rsp_tile == fill_tile && stream_answer < 0)
+        stream_answer = cycle;
+      if (presenting && req_ready)
+        stream_end = cycle + 1;
+    end
+
+  // resident tiles whose writes take all four pairs, a resident tile of eight sectors whose reads
+  // fill the slot behind them, and a missing one-sector tile, which merges on pair 0
+  task automatic arbiter_setup(int round, int writes, bit after_reset);
+    if (!after_reset)
+      fresh_start();
+    u_memory.delay_min = 6;
+    u_memory.delay_max = 6;
+    stream_tiles.delete();
+    for (int index = 0; index < writes; index++) begin
+      tile_t tile = tile_at(8 + index % 24, 9100 + 50 * round + index);
+      model.set_code(tile, 2);
+      stream_tiles.push_back(tile);
+    end
+    reader_tile = tile_at(1, 9000 + 50 * round);
+    fill_tile = tile_at(4, 9001 + 50 * round);
+    if (pair_of(fill_tile, 0) != 0)
+      fail($sformatf("arbiter setup: tile %h merges on pair %0d", fill_tile, pair_of(fill_tile, 0)));
+    model.set_code(reader_tile, 3);
+    model.set_code(fill_tile, 0);
+    settle_tiles(stream_tiles, 8'h0f);
+    settle_tiles('{reader_tile}, 8'hff);
+
+    // the first write after a fill rewrites the tag word, and the drain of that write leaves a slot empty
+    foreach (stream_tiles[index])
+      write_tile(stream_tiles[index], 2, 8'h0f);
+    drain();
+  endtask
+
+  // The fill's read parks and its return is held until the stream has run for lead cycles. Writes
+  // and reads of both halves then keep pair 0 busy in every cycle, so only the revised rule lets
+  // the merge in. Pattern items are 0 for a write and 1 for a read.
+  task automatic arbiter_stream(int length, int lead);
+    int written = 0;
+    stream_return = -1;
+    stream_answer = -1;
+    stream_end = -1;
+    u_memory.hold_returns = 1;
+    read_tile(fill_tile, 8'h01);
+    wait_sent();
+    wait_cycles(40);
+    stream_late = late_sure_beats;
+    stream_watch = 1;
+    for (int index = 0; index < length; index++)
+      if (stream_pattern[index % stream_pattern.size()] == 0) begin
+        write_tile(stream_tiles[written % stream_tiles.size()], 2, 8'h0f);
+        written++;
+      end else
+        read_tile(reader_tile, 8'hff);
+    wait_cycles(lead);
+    u_memory.hold_returns = 0;
+  endtask
+
+  // the parked read must be answered while the stream still runs, and every tile then holds its
+  // last write
+  task automatic arbiter_stream_end(string what);
+    wait_sent();
+    stream_watch = 0;
+    if (stream_return < 0)
+      fail($sformatf("%s: no return for tile %h during the stream", what, fill_tile));
+    else if (stream_answer < 0 || stream_answer > stream_end || stream_answer - stream_return > 40)
+      fail($sformatf("%s: read of tile %h, returned at cycle %0d, answered at cycle %0d, stream taken until cycle %0d",
+                     what, fill_tile, stream_return, stream_answer, stream_end));
+    drain();
+    stream_late = late_sure_beats - stream_late;
+    foreach (stream_tiles[index])
+      read_tile(stream_tiles[index], 8'h0f);
+    read_tile(fill_tile, 8'h01);
+    drain();
+  endtask
+
+  // two refusals, then the merge takes the pair from a write; each lead starts the merge in another
+  // place of the pattern
+  task automatic run_merge_over_write();
+    stream_pattern = '{0, 0, 1};
+    arbiter_cases.push_back("merge_over_write");
+    for (int round = 0; round < 4; round++) begin
+      arbiter_setup(round, 1, 0);
+      arbiter_stream(90, 10 + round);
+      arbiter_stream_end("merge over write");
+    end
+  endtask
+
+  // a hit read in the cycle after two refusals still wins, and the merge takes the next write
+  task automatic run_merge_behind_read();
+    stream_pattern = '{0, 1};
+    arbiter_cases.push_back("merge_behind_read");
+    for (int round = 0; round < 3; round++) begin
+      arbiter_setup(round, 1, 0);
+      arbiter_stream(90, 10 + round);
+      arbiter_stream_end("merge behind read");
+    end
+  endtask
+
+  // rst_n falls at six offsets after the return, before, while and after the merge counts. From the
+  // empty cache that follows, a new merge needs two refusals again.
+  task automatic run_merge_reset();
+    stream_pattern = '{0, 0, 1};
+    arbiter_cases.push_back("merge_reset");
+    for (int round = 0; round < 6; round++) begin
+      int waited = 0;
+      arbiter_setup(round, 1, 0);
+      arbiter_stream(90, 10);
+      while (!(mem_rd_valid && u_memory.return_genuine) && waited < 200) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (waited == 200)
+        fail($sformatf("merge reset: no return for tile %h during the stream", fill_tile));
+      wait_cycles(round);
+      #(period_ns * 0.1);
+      rst_n = 0;
+      requests.delete();
+      stream_watch = 0;
+      repeat (4) @(posedge clk);
+      #(period_ns * 0.3);
+      rst_n = 1;
+      while (!ready_seen)
+        @(negedge clk);
+      if (!first_ready_took)
+        fail("merge reset: the request offered through rst_n was not taken in the first cycle of req_ready");
+      arbiter_setup(10 + round, 1, 1);
+      arbiter_stream(90, 10 + round % 3);
+      arbiter_stream_end("merge after rst_n");
+    end
+  endtask
+
+  // The write that the merge takes is held in S3 and retried, and the reads behind it leave late.
+  // Every write goes to its own tile, so a lost or changed held write shows.
+  task automatic run_merge_held_write();
+    stream_pattern = '{0, 0, 1};
+    arbiter_cases.push_back("merge_held_write");
+    for (int round = 0; round < 4; round++) begin
+      arbiter_setup(round, 40, 0);
+      arbiter_stream(60, 10 + round);
+      arbiter_stream_end("held write");
+      if (stream_late == 0)
+        fail($sformatf("held write: no hit read of the stream was held back by the merge (lead %0d)", 10 + round));
+    end
+  endtask
+
+  // A writeback read refuses a write on pair 0 while the fill's merge there is urgent, and a write to
+  // the fill tile follows it, to wait in S2 through the stall and write the merged sector. Hit reads
+  // of pair 0 alone refuse the merge and the victim's reads of pair 0 until the write, and odd rounds
+  // add a one-beat read, which moves the write against the retries of the writeback read.
+  task automatic run_merge_forward();
+    arbiter_cases.push_back("merge_forward");
+    for (int round = 0; round < 4; round++) begin
+      tile_t victims [4];
+      tile_t newcomer;
+      arbiter_setup(round, 1, 0);
+      for (int way = 0; way < 4; way++) begin
+        victims[way] = tile_at(12, 9200 + 50 * round + way);
+        model.set_code(victims[way], 3);
+        write_tile(victims[way], 3, 8'hff);
+        drain();
+      end
+      foreach (victims[way])
+        read_tile(victims[way], 8'h0f);
+      drain();
+      newcomer = tile_at(12, 9204 + 50 * round);
+      model.set_code(newcomer, 3);
+
+      write_tile(newcomer, 3, 8'h0f);
+      write_tile(fill_tile, 0, 8'h01);
+      for (int index = 0; index < 24; index++)
+        read_tile(reader_tile, 8'h88);
+      if (round % 2 == 1)
+        read_tile(reader_tile, 8'h08);
+      write_tile(stream_tiles[0], 2, 8'h0f);
+      write_tile(fill_tile, 0, 8'h01);
+      drain();
+
+      read_tile(stream_tiles[0], 8'h0f);
+      read_tile(fill_tile, 8'h01);
+      read_tile(newcomer, 8'h0f);
+      drain();
+    end
+  endtask
+
+  task automatic run_arbiter();
+    run_merge_over_write();
+    run_merge_behind_read();
+    run_merge_reset();
+    run_merge_held_write();
+  endtask
+
   // top sequence
   initial begin
     #0.001;
@@ -3950,6 +4160,12 @@ module girvan_zc_tb #(
           next_seed(index);
           run_writeback_random();
         end
+      "merge_over_write": run_merge_over_write();
+      "merge_behind_read": run_merge_behind_read();
+      "merge_reset": run_merge_reset();
+      "merge_held_write": run_merge_held_write();
+      "merge_forward": run_merge_forward();
+      "arbiter": run_arbiter();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -3961,7 +4177,12 @@ module girvan_zc_tb #(
       run_recompress();
     if ($test$plusargs("narrowing"))
       run_narrowing();
+
+    // the arbiter cases may follow another test, which keeps the revision within twelve bench runs
+    if ($test$plusargs("arbiter"))
+      run_arbiter();
     ring_background = 0;
+    arbiter_done = 1;
     wait_ring_cycles(4);
     if (model.reads.size() != 0)
       fail($sformatf("%0d reads never answered", model.reads.size()));
diff --git a/tb/zc_arbiter_peek.sv b/tb/zc_arbiter_peek.sv
new file mode 100644
index 0000000..dd784da
--- /dev/null
+++ b/tb/zc_arbiter_peek.sv
@@ -0,0 +1,207 @@
+`timescale 1ns/1ps
+
+// Checks of the revised pair arbiter against its rule, cycle by cycle. They name signals inside the
+// pairs, so this file is compiled only into RTL simulations of the second revision.
+package zc_arbiter_peek_pkg;
+
+  localparam int KINDS = 6;
+
+  string witness_name [KINDS] = '{
+    "urgent merge takes the pair from a depth-test write",
+    "hit read wins over an urgent merge, which stays urgent",
+    "urgent merge wins in the first cycle after a hit read",
+    "taken write held in S3 and written in a later cycle",
+    "rst_n asserted while a merge count is not 0",
+    "urgent merge yields to a held write while its data is forwarded"
+  };
+  int witness_count [KINDS] = '{default: 0};
+  longint witness_first [KINDS] = '{default: -1};
+
+endpackage
+
+module zc_arbiter_peek
+  import zc_model_pkg::*;
+  import zc_arbiter_peek_pkg::*;
+(
+  input logic         clk,
+  input logic         rst_n,
+  input logic         stall,
+  input logic         s2_read,
+  input logic         s2_write,
+  input logic         wb_want,
+  input logic         wb_grant,
+  input logic         merge_want,
+  input logic         merge_forward,
+  input logic         merge_grant,
+  input logic         refused,
+  input logic         s3_write,
+  input logic [255:0] s3_wdata,
+  input logic         grant_read,
+  input logic         grant_write,
+  input logic [1:0]   merge_refusals,
+  input logic         merge_wins
+);
+
+  // rule, recomputed from the pair's inputs
+  int  count = 0;
+  bit  next_read;
+  bit  next_write;
+  bit  wb_wins;
+  bit  waiting;
+  bit  urgent;
+  bit  wins;
+  bit  taken;
+
+  // state at the last falling edge
+  bit     seen = 0;
+  bit     was_reset = 0;
+  bit     expect_read;
+  bit     expect_write;
+  bit     expect_wb;
+  bit     expect_merge;
+  bit     expect_refused;
+  bit     read_over_urgent = 0;
+  bit     held_taken = 0;
+  bit     held = 0;
+  logic [255:0] held_data;
+
+  function automatic void witness(int kind);
+    witness_count[kind]++;
+    if (witness_first[kind] < 0)
+      witness_first[kind] = girvan_zc_tb.cycle;
+    if (girvan_zc_tb.trace)
+      $display("%0d arbiter peek %m: %s", girvan_zc_tb.cycle, witness_name[kind]);
+  endfunction
+
+  always @(negedge clk) begin
+    if (girvan_zc_tb.checks_armed && !rst_n) begin
+      if (count != 0)
+        witness(4);
+      if (was_reset && merge_refusals !== 2'd0)
+        fail($sformatf("%m: merge count %0d in reset", merge_refusals));
+      count = 0;
+      seen = 1;
+      was_reset = 1;
+      held = 0;
+      held_taken = 0;
+      read_over_urgent = 0;
+    end else if (girvan_zc_tb.checks_armed) begin
+
+      // registers against the decision of the last cycle
+      if (seen && !was_reset) begin
+        if (grant_read !== expect_read || grant_write !== expect_write || wb_grant !== expect_wb ||
+            merge_grant !== expect_merge || refused !== expect_refused)
+          fail($sformatf("%m: grants read %0d write %0d writeback %0d merge %0d refused %0d, rule gives %0d %0d %0d %0d %0d",
+                         grant_read, grant_write, wb_grant, merge_grant, refused, expect_read, expect_write,
+                         expect_wb, expect_merge, expect_refused));
+        if (held && s3_wdata !== held_data)
+          fail($sformatf("%m: S3 write data changed while its write was held"));
+        if (held_taken && grant_write)
+          witness(3);
+      end
+      if (seen && merge_refusals !== 2'(count))
+        fail($sformatf("%m: merge count %0d, rule gives %0d", merge_refusals, count));
+
+      // this cycle's decision
+      next_read = stall ? 1'b0 : s2_read;
+      next_write = stall ? s3_write && refused : s2_write;
+      wb_wins = wb_want && !wb_grant && !next_read;
+      waiting = merge_want && !merge_grant;
+      urgent = count == 2;
+      wins = waiting && !next_read && !wb_wins && (!next_write || (urgent && !merge_forward));
+      taken = next_write && wins;
+      if (merge_wins !== wins)
+        fail($sformatf("%m: merge wins %0d, rule gives %0d", merge_wins, wins));
+
+      if (taken)
+        witness(0);
+      if (waiting && urgent && next_read)
+        witness(1);
+      if (read_over_urgent && wins)
+        witness(2);
+      if (waiting && urgent && next_write && merge_forward && !wb_wins && !next_read)
+        witness(5);
+
+      expect_read = next_read;
+      expect_write = next_write && !wb_wins && !taken;
+      expect_wb = wb_wins;
+      expect_merge = wins;
+      expect_refused = next_write && (wb_wins || taken);
+      read_over_urgent = waiting && urgent && next_read;
+      held_taken = taken || (held_taken && stall && s3_write && refused);
+      held = stall && s3_write && refused;
+      held_data = s3_wdata;
+      was_reset = 0;
+      if (waiting && !wins)
+        count = urgent ? 2 : count + 1;
+      else
+        count = 0;
+      seen = 1;
+    end else begin
+      seen = 0;
+      count = 0;
+      held = 0;
+      held_taken = 0;
+      read_over_urgent = 0;
+    end
+  end
+
+endmodule
+
+// witnesses each arbiter run must show, judged when the run ends
+module zc_arbiter_judge;
+  import zc_model_pkg::*;
+  import zc_arbiter_peek_pkg::*;
+
+  function automatic void need(int kind);
+    if (witness_count[kind] == 0)
+      fail($sformatf("arbiter peek: %s never seen", witness_name[kind]));
+  endfunction
+
+  always @(posedge girvan_zc_tb.arbiter_done) begin
+    for (int kind = 0; kind < KINDS; kind++)
+      $display("arbiter peek: %s: %0d cycles, first at %0d", witness_name[kind], witness_count[kind],
+               witness_first[kind]);
+    foreach (girvan_zc_tb.arbiter_cases[index])
+      case (girvan_zc_tb.arbiter_cases[index])
+        "merge_over_write": need(0);
+        "merge_behind_read": begin
+          need(1);
+          need(2);
+        end
+        "merge_reset": begin
+          need(0);
+          need(4);
+        end
+        "merge_held_write": begin
+          need(0);
+          need(3);
+        end
+        "merge_forward": need(5);
+        default: ;
+      endcase
+  end
+
+endmodule
+
+bind zc_bank_pair zc_arbiter_peek u_arbiter_peek (
+  .clk(clk),
+  .rst_n(rst_n),
+  .stall(stall),
+  .s2_read(s2_read),
+  .s2_write(s2_write),
+  .wb_want(wb_want),
+  .wb_grant(wb_grant),
+  .merge_want(merge_want),
+  .merge_forward(merge_forward),
+  .merge_grant(merge_grant),
+  .refused(refused),
+  .s3_write(s3_write),
+  .s3_wdata(s3_wdata),
+  .grant_read(grant_read),
+  .grant_write(grant_write),
+  .merge_refusals(merge_refusals),
+  .merge_wins(merge_wins)
+);
+
+bind girvan_zc zc_arbiter_judge u_arbiter_judge ();
diff --git a/tb/zc_model.sv b/tb/zc_model.sv
index c9ef4d6..35b9b82 100644
--- a/tb/zc_model.sv
+++ b/tb/zc_model.sv
@@ -48,6 +48,11 @@ package zc_model_pkg;
     return {tile, sector[2:0]};
   endfunction
 
+  // bank pair that holds a sector, rotated by the set
+  function automatic int pair_of(tile_t tile, int sector);
+    return (sector + int'(tile[4:0])) % 4;
+  endfunction
+
   // memory contents
   sector_t memory_store [sector_key_t];
 
diff --git a/tb/zc_peek.sv b/tb/zc_peek.sv
index 84d53cd..8ad906e 100644
--- a/tb/zc_peek.sv
+++ b/tb/zc_peek.sv
@@ -144,7 +144,7 @@ module zc_peek #(
   };
   int witness_count [10] = '{default: 0};
   longint witness_first [10] = '{default: -1};
-  logic [3:0] refused_before = 4'd0;
+  int refused_run [4] = '{default: 0};
   int busy_entries_peak = 0;
   int busy_waiters_peak = 0;
   longint peek_from = -1;
@@ -230,14 +230,16 @@ module zc_peek #(
           s1_tile == girvan_zc_tb.dut.u_writeback.victim_tile[girvan_zc_tb.dut.u_writeback.read_select])
         witness(9);
 
-      // the writeback never presents to a pair granted to it in the cycle before, so a depth-test write that
-      // it refused is granted on its retry
+      // the writeback never presents to a pair granted to it in the cycle before. an urgent merge may take a
+      // write between two writeback refusals, so a write is held at most three cycles in a row
       if ((girvan_zc_tb.dut.wb_want & girvan_zc_tb.dut.wb_grant) != 4'd0)
         fail($sformatf("writeback read presented to pairs %b, granted to it in the cycle before",
                        girvan_zc_tb.dut.wb_want & girvan_zc_tb.dut.wb_grant));
-      if ((girvan_zc_tb.dut.pair_refused & refused_before) != 4'd0)
-        fail($sformatf("depth-test write refused twice in a row on pairs %b", girvan_zc_tb.dut.pair_refused & refused_before));
-      refused_before = girvan_zc_tb.dut.pair_refused;
+      for (int pair = 0; pair < 4; pair++) begin
+        refused_run[pair] = girvan_zc_tb.dut.pair_refused[pair] ? refused_run[pair] + 1 : 0;
+        if (refused_run[pair] > 3)
+          fail($sformatf("depth-test write refused %0d cycles in a row on pair %0d", refused_run[pair], pair));
+      end
 
       for (int e = 0; e < ENTRIES; e++)
         busy += entry_state[e] != ENTRY_FREE;
