diff -ruN a/formal/agr_bank_pipeline.m b/formal/agr_bank_pipeline.m
--- a/formal/agr_bank_pipeline.m
+++ b/formal/agr_bank_pipeline.m
@@ -1,9 +1,11 @@
--- Scoreboard bank, one rule firing per engine cycle
+-- Scoreboard bank with the failed-peer mask, one rule firing per engine cycle
 
 const
   ROWS: 2;
   PEERS: 2;
-  GENS: 4;
+  -- Three gens, the fewest at which records of the previous, current and
+  -- next use differ. With the mask, four gens take about 285 s.
+  GENS: 3;
   QUEUE_DEPTH: 2;
 
   -- Forced scan once in this many cycles (64 in the RTL). Below 8 the forced
@@ -18,10 +20,19 @@
   VALID_CHECKED_AT_MERGE: true;
   QUEUE_ROOM_FOR_READS_IN_FLIGHT: true;
 
+  -- Failed-peer mask: the bank's hold flop starts no read in the cycle before
+  -- a mask load. False lets a merge end on the edge after the load.
+  MASK_HOLD: true;
+
+  -- Peers that the mask may name, counted from the last one. One keeps the
+  -- run within five minutes, so every member masked at once is left out.
+  MASK_PEERS: 1;
+
 type
   row_t: 0..ROWS-1;
   peer_t: 0..PEERS-1;
   gen_t: 0..GENS-1;
+  word_t: 0..(1 << MASK_PEERS) - 1;
   bitmap_t: array [peer_t] of boolean;
   kind_t: enum { ARRIVAL, SCAN };
 
@@ -62,6 +73,10 @@
   scan_pointer: row_t;
   scan_wait: 0..SCAN_PERIOD-1;
 
+  -- failed-peer mask, and its load at the next edge
+  mask: bitmap_t;
+  mask_due: boolean;
+
   -- inputs waiting at the bank
   arrival_waiting: boolean;
   arrival: arrival_t;
@@ -91,6 +106,24 @@
   return row_ram[r][p];
 end;
 
+function masked(bits: bitmap_t): bitmap_t;
+var
+  counted: bitmap_t;
+begin
+  for p: peer_t do
+    counted[p] := bits[p] | mask[p];
+  end;
+  return counted;
+end;
+
+function word_bit(word: word_t; p: peer_t): boolean;
+begin
+  if p + MASK_PEERS < PEERS then
+    return false;
+  end;
+  return ((word >> (p + MASK_PEERS - PEERS)) & 1) = 1;
+end;
+
 function read_room(): boolean;
 var
   in_flight: 0..1;
@@ -130,6 +163,10 @@
   scan_wait := 0;
   arrival_waiting := false;
   arm_waiting := false;
+  for p: peer_t do
+    mask[p] := false;
+  end;
+  mask_due := false;
 end;
 
 -- Environment
@@ -161,11 +198,22 @@
   end;
 end;
 
+-- The register block's two cycles ahead of a load are left out. The bank sees
+-- its hold flop set in the cycle before each load, and here that can happen
+-- in any cycle, even right after a load, which covers the three-cycle spacing
+-- of the register block. The word is chosen when it loads.
+rule "mask write"
+  !mask_due
+==>
+begin
+  mask_due := true;
+end;
+
 -- One engine cycle
 
-ruleset pop: boolean do
+ruleset pop: boolean; word: word_t do
   rule "cycle"
-    true
+    mask_due | word = 0
   ==>
   var
     next_read: read_t;
@@ -184,6 +232,7 @@
     armed: boolean;
     scanned: boolean;
     valid_flops: array [row_t] of boolean;
+    bank_hold: boolean;
   begin
     valid_flops := row_valid;
     undefine next_read;
@@ -194,6 +243,8 @@
     load_writeback := false;
     armed := false;
 
+    bank_hold := MASK_HOLD & mask_due;
+
     -- merge of last cycle's read
     if read_busy then
       forward := false;
@@ -232,8 +283,10 @@
           accepted[read_stage.row][read_stage.peer] := true;
         end;
 
-        if all_set(merged) then
-          assert all_set(accepted[read_stage.row]) "row full without every member";
+        if all_set(masked(merged)) then
+          assert all_set(masked(accepted[read_stage.row])) "row full without every member";
+          cover "row completed by the mask at a scan"
+            read_stage.kind = SCAN & !all_set(merged);
           assert events[read_stage.row] = 0 "second row-full event for one use";
           events[read_stage.row] := events[read_stage.row] + 1;
           row_valid[read_stage.row] := false;
@@ -249,18 +302,18 @@
     end;
 
     -- slot: write-back, arm write, arrival read, scan read
-    scan_ready := valid_flops[scan_pointer] & read_room();
+    scan_ready := valid_flops[scan_pointer] & read_room() & !bank_hold;
     forced := scan_ready & scan_wait = SCAN_PERIOD - 1;
     if write_due then
       row_ram[writeback.row] := writeback.bits;
       word_ram[writeback.row] := writeback.gen;
     elsif arm_waiting then
       armed := true;
-    elsif forced | (scan_ready & !(arrival_waiting & read_room())) then
+    elsif forced | (scan_ready & !(arrival_waiting & read_room() & !bank_hold)) then
       start_read := true;
       next_read.kind := SCAN;
       next_read.row := scan_pointer;
-    elsif arrival_waiting & read_room() then
+    elsif arrival_waiting & read_room() & !bank_hold then
       start_read := true;
       next_read.kind := ARRIVAL;
       next_read.row := arrival.row;
@@ -348,6 +401,18 @@
       end;
     end;
 
+    -- mask sequence
+    -- A read started now would merge on the edge after the load, while the
+    -- new word may still be on its way to the full detect.
+    if mask_due then
+      assert !start_read "merge on the edge after a mask load";
+      cover "mask load with a merge ending on the load edge" read_busy;
+      for p: peer_t do
+        mask[p] := word_bit(word, p);
+      end;
+      mask_due := false;
+    end;
+
     -- read stage
     read_busy := start_read;
     if start_read then
