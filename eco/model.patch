diff -ruN a/model/agr_model.sv b/model/agr_model.sv
--- a/model/agr_model.sv
+++ b/model/agr_model.sv
@@ -76,6 +76,8 @@
   localparam bit [11:0] AddrCountReread = 12'h038;
   localparam bit [11:0] AddrCountRelease = 12'h03C;
   localparam bit [11:0] AddrNow = 12'h040;
+  localparam bit [11:0] AddrMaskLow = 12'h044;
+  localparam bit [11:0] AddrMaskHigh = 12'h048;
   localparam bit [11:0] AddrStage = 12'h100;
 
   localparam bit [31:0] IdValue = 32'h41475201;
@@ -116,6 +118,8 @@
   bit        irq_level;
   longint    irq_change_cycle;
   bit [31:0] stage [8];
+  bit [63:0] fail_mask;
+  longint    mask_change_cycle [64];
   bit [63:0] busy;
   longint    busy_clear_cycle [64];
   int        slot_owner [64];
@@ -124,6 +128,8 @@
   // The history array has eight entries for five counters, because an
   // array of queues of any other size loses entries in Verilator 5.046.
   int unsigned count_total [5];
+  int unsigned count_below [5];
+  int unsigned count_above [5];
   longint      count_history [8][$];
 
   // Descriptor store. The interface leaves its contents after an engine
@@ -161,6 +167,9 @@
   int release_expected [bit [31:0]];
   int releases_owed = 0;
 
+  // Tiles released before all their rows were posted
+  bit early_tile [int];
+
   // Errors
   function automatic void fail(string message);
     if (!failed) begin
@@ -182,6 +191,10 @@
     for (int i = 0; i < 8; i++) begin
       stage[i] = 0;
     end
+    fail_mask = 0;
+    for (int i = 0; i < 64; i++) begin
+      mask_change_cycle[i] = cycle;
+    end
     busy = 0;
     for (int i = 0; i < 64; i++) begin
       busy_clear_cycle[i] = -1000000;
@@ -190,6 +203,8 @@
     end
     for (int i = 0; i < 5; i++) begin
       count_total[i] = 0;
+      count_below[i] = 0;
+      count_above[i] = 0;
       count_history[i].delete();
     end
     collectives.delete();
@@ -210,6 +225,7 @@
     end
     release_expected.delete();
     releases_owed = 0;
+    early_tile.delete();
     update_irq();
     irq_change_cycle = cycle;
   endfunction
@@ -318,6 +334,8 @@
         update_irq();
       end
       AddrCommit: commit(data[5:0]);
+      AddrMaskLow: mask_write({fail_mask[63:32], data});
+      AddrMaskHigh: mask_write({data, fail_mask[31:0]});
       default: begin
         if (address >= AddrStage && address <= AddrStage + 12'h01C && address[1:0] == 0) begin
           stage[(address - AddrStage) >> 2] = data;
@@ -337,12 +355,35 @@
     descriptor_written[slot] = 1;
   endfunction
 
+  // Failed-peer mask
+  // A row that waits only for masked peers completes at its next scan in
+  // the design, which is within one sweep. The model completes it when the
+  // write is applied, and so expects software to leave a bit set at least
+  // that long.
+  function automatic void mask_write(bit [63:0] mask);
+    for (int i = 0; i < 64; i++) begin
+      if (mask[i] != fail_mask[i]) begin
+        mask_change_cycle[i] = cycle;
+      end
+    end
+    fail_mask = mask;
+    for (int row = 0; row < 2048; row++) begin
+      if (row_armed[row] && &(row_bits[row] | fail_mask)) begin
+        void'(complete_row(row));
+      end
+    end
+  endfunction
+
+  function automatic bit row_full(int row);
+    return &(row_bits[row] | fail_mask);
+  endfunction
+
   // Register reads: what the answer may be
   function automatic bit mapped(bit [11:0] address);
     if (address[1:0] != 0) begin
       return 0;
     end
-    if (address <= AddrNow) begin
+    if (address <= AddrMaskHigh) begin
       return 1;
     end
     return address >= AddrStage && address <= AddrStage + 12'h01C;
@@ -385,12 +426,14 @@
         end
       end
       AddrNow: expected.now = 1;
+      AddrMaskLow: expected.value = fail_mask[31:0];
+      AddrMaskHigh: expected.value = fail_mask[63:32];
       default: begin
         if (address >= AddrCountCheck && address <= AddrCountRelease) begin
           counter = (address - AddrCountCheck) >> 2;
           expected.counter = 1;
-          expected.low = 16'(count_at(counter, start_cycle - count_lag));
-          expected.high = 16'(count_total[counter]);
+          expected.low = 16'(count_at(counter, start_cycle - count_lag) - count_below[counter]);
+          expected.high = 16'(count_total[counter] + count_above[counter]);
           expected.care = 32'h0000_FFFF;
           expected.value = {16'b0, expected.high};
         end else begin
@@ -533,17 +576,31 @@
     tag = data[30:16];
     peer = data[13:8];
     row = tag[10:0];
+    // A masked peer's record races the row's completing record when the two
+    // come on different ports, and the bank may take either first. It is
+    // then dropped in CNT_TAG or sets its bit, so the count may be one lower
+    // or one higher than the pin order gives.
     if (!row_armed[row] || row_gen[row] != tag[14:11]) begin
+      if (fail_mask[peer] && row_gen[row] == tag[14:11] && row_done_cycle[row] > cycle - settle_cycles) begin
+        count_below[CountTag]++;
+      end
       count(CountTag);
       return RecordTag;
     end
+    if (fail_mask[peer] && !row_bits[row][peer]) begin
+      count_above[CountTag]++;
+    end
+    // A duplicate still completes a row whose last missing peers are masked
     if (row_bits[row][peer]) begin
       count(CountDuplicate);
+      if (row_full(row)) begin
+        void'(complete_row(row));
+      end
       return RecordDuplicate;
     end
     row_bits[row][peer] = 1;
     bit_set_cycle[row][peer] = cycle;
-    if (&row_bits[row]) begin
+    if (row_full(row)) begin
       return complete_row(row) ? RecordTileDone : RecordRowDone;
     end
     return RecordSet;
@@ -562,6 +619,10 @@
       return 0;
     end
     tile_state[tile] = TileDone;
+    if (early_tile.exists(tile)) begin
+      early_tile.delete(tile);
+      return 0;
+    end
     release_expected[tile_word[tile]]++;
     releases_owed++;
     return 1;
@@ -610,6 +671,9 @@
           break;
         end
       end
+      if (collective.releases_left == 0) begin
+        collective_done(entry.id);
+      end
     end
     row = entry.data[22:12];
     tile = tile_of_row(row);
@@ -641,7 +705,7 @@
     for (int i = 0; i < 64; i++) begin
       bit_set_cycle[row][i] = cycle;
     end
-    if (&row_bits[row]) begin
+    if (row_full(row)) begin
       void'(complete_row(row));
     end
   endfunction
@@ -669,7 +733,7 @@
       end
       owner = previous_owner[row];
       collective = collectives[owner];
-      if (collective.releases_left == 0 && collective.done_cycle + settle_cycles < offered_cycle) begin
+      if (done_before(collective, offered_cycle)) begin
         fail($sformatf("re-read for tag %h offered after slot %0d completed", tag, collective.slot));
       end
       if (data[63:32] != chunk_address(collective, previous_chunk[row]) || data[11:4] != collective.coll) begin
@@ -682,7 +746,7 @@
     end
     owner = row_owner[row];
     collective = collectives[owner];
-    if (collective.releases_left == 0 && collective.done_cycle + settle_cycles < offered_cycle) begin
+    if (done_before(collective, offered_cycle)) begin
       fail($sformatf("re-read for tag %h offered at cycle %0d, after slot %0d completed at cycle %0d", tag,
                      offered_cycle, collective.slot, collective.done_cycle));
     end
@@ -703,6 +767,10 @@
       fail($sformatf("re-read of tag %h asks peer %0d, which arrived at cycle %0d", tag, peer,
                      bit_set_cycle[row][peer]));
     end
+    if (fail_mask[peer] && mask_change_cycle[peer] < cycle - reread_slack && row_armed[row]) begin
+      fail($sformatf("re-read of tag %h asks peer %0d, which is masked since cycle %0d", tag, peer,
+                     mask_change_cycle[peer]));
+    end
     if (cycle < collective.accept_cycle + longint'(row_timeout[row])) begin
       fail($sformatf("re-read of tag %h before its deadline (doorbell at cycle %0d, timeout %0d)", tag,
                      collective.accept_cycle, row_timeout[row]));
@@ -711,9 +779,11 @@
 
   // Releases at the pin
   function automatic void release_sent(bit [31:0] word);
-    int slot;
-    int id;
     count(CountRelease);
+    if ((!release_expected.exists(word) || release_expected[word] == 0) && early_release(word)) begin
+      release_counted(word);
+      return;
+    end
     if (!release_expected.exists(word) || release_expected[word] == 0) begin
       fail($sformatf("unexpected release %h (sequence %0d last %0d slot %0d coll %h gen %0d)", word, word[8:0],
                      word[9], word[15:10], word[23:16], word[27:24]));
@@ -724,6 +794,31 @@
       release_expected.delete(word);
     end
     releases_owed--;
+    release_counted(word);
+  endfunction
+
+  // The mask completes the armed rows of a tile whose members are all
+  // masked while its other rows still wait to be posted, so the release can
+  // come before those posts. They then arm rows that complete at once.
+  function automatic bit early_release(bit [31:0] word);
+    int id;
+    int tile;
+    id = slot_owner[word[15:10]];
+    if (id < 0 || !collectives.exists(id) || (collectives[id].mask & ~fail_mask) != 0) begin
+      return 0;
+    end
+    for (tile = 0; tile < 512; tile++) begin
+      if (tile_state[tile] == TileArmed && tile_word[tile] == word && !early_tile.exists(tile)) begin
+        early_tile[tile] = 1;
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic void release_counted(bit [31:0] word);
+    int slot;
+    int id;
     slot = word[15:10];
     id = slot_owner[slot];
     if (id < 0 || !collectives.exists(id)) begin
@@ -731,15 +826,28 @@
       return;
     end
     collectives[id].releases_left--;
-    if (collectives[id].releases_left == 0) begin
-      collectives[id].done_cycle = cycle;
-      busy[slot] = 0;
-      busy_clear_cycle[slot] = cycle;
-      slot_owner[slot] = -1;
-      raise_irq(0);
+    if (collectives[id].releases_left == 0 && collectives[id].posts_seen == collectives[id].posts_total) begin
+      collective_done(id);
     end
   endfunction
 
+  // The slot's busy flag and DONE wait for both the last release and the
+  // last post, which the mask can put in either order.
+  function automatic void collective_done(int id);
+    int slot;
+    slot = collectives[id].slot;
+    collectives[id].done_cycle = cycle;
+    busy[slot] = 0;
+    busy_clear_cycle[slot] = cycle;
+    slot_owner[slot] = -1;
+    raise_irq(0);
+  endfunction
+
+  function automatic bit done_before(collective_t collective, longint at_cycle);
+    return collective.releases_left == 0 && collective.done_cycle >= 0 &&
+           collective.done_cycle + settle_cycles < at_cycle;
+  endfunction
+
   // Queries for the testbench
   function automatic int active_collectives();
     int n;
