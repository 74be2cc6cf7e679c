diff -ruN a/rtl/agr.v b/rtl/agr.v
--- a/rtl/agr.v
+++ b/rtl/agr.v
@@ -191,6 +191,9 @@
   wire [NUM_BANKS-1:0] ev_dup;
   wire                 reread_sent;
   wire [63:0]          slot_busy;
+  wire                 post_open;
+  wire [63:0]          fail_mask;
+  wire                 mask_hold;
 
   // Releases are counted as they leave the pins
   wire release_fire = rel_valid & rel_ready;
@@ -225,6 +228,10 @@
     .tiles_count    (tiles_count),
     .release_fire   (release_fire),
     .release_slot   (rel_data[15:10]),
+    .post_open      (post_open),
+    .post_slot      (tiles_slot),
+    .fail_mask      (fail_mask),
+    .mask_hold      (mask_hold),
     .ev_check       (ev_check),
     .ev_tag         (ev_tag),
     .ev_dup         (ev_dup),
@@ -280,6 +287,10 @@
   wire [8:0]   post_length;
   wire [63:0]  post_mask;
 
+  // A post waiting at the request port (opcode 1)
+  wire         egress_valid;
+  wire         post_held = egress_valid & ~req_data[1];
+
   agr_post #(
     .NUM_BANKS (NUM_BANKS)
   ) u_post (
@@ -313,14 +324,15 @@
     .post_tag       (post_tag),
     .post_address   (post_address),
     .post_length    (post_length),
-    .post_mask      (post_mask)
+    .post_mask      (post_mask),
+    .post_held      (post_held),
+    .post_open      (post_open)
   );
 
   // Request egress
   wire        reissue_valid;
   wire        reissue_ready;
   wire [26:0] reissue_entry;
-  wire        egress_valid;
 
   agr_egress #(
     .NUM_BANKS (NUM_BANKS)
@@ -366,6 +378,8 @@
     .enable         (enable),
     .now            (now),
     .retry_interval (retry_interval),
+    .fail_mask      (fail_mask),
+    .mask_hold      (mask_hold),
     .arm_row_valid  (arm_row_valid),
     .arm_row_ready  (arm_row_ready),
     .arm_row_tag    (arm_row_tag),
diff -ruN a/rtl/agr_bank.v b/rtl/agr_bank.v
--- a/rtl/agr_bank.v
+++ b/rtl/agr_bank.v
@@ -7,7 +7,8 @@
 // the result for the write two cycles after the read. A merge that completes a
 // row queues one row-full event and clears the row's valid flop, and a scan
 // that finds a row past its deadline hands the missing peers to the timeout
-// scanner and restamps the deadline.
+// scanner and restamps the deadline. The failed-peer mask counts its peers as
+// arrived in the full detect and the missing set, and is never written back.
 module agr_bank #(
   parameter BANK = 0
 ) (
@@ -29,6 +30,9 @@
   input  wire [21:0] now,
   input  wire [21:0] restamp,
 
+  input  wire [63:0] fail_mask,
+  input  wire        mask_hold,
+
   output wire        full_valid,
   output wire [5:0]  full_tile,
   input  wire        full_pop,
@@ -87,6 +91,19 @@
 
   wire [2:0] event_count;
 
+  // Mask hold
+  // Starting no read in the cycle after the hold keeps every merge off the
+  // edge after a mask load, which is timed as a two-cycle path.
+  reg hold_q;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      hold_q <= 1'b0;
+    end else begin
+      hold_q <= mask_hold;
+    end
+  end
+
   // Slot arbitration
   wire write_slot = write_row_q | write_deadline_q;
 
@@ -98,7 +115,9 @@
 
   // A read that could complete a row needs room in the row-full queue for
   // itself and for the read still being merged, so no event is ever dropped.
-  wire event_room = ({1'b0, event_count} + {3'b000, merge_valid_q}) < EVENT_DEPTH;
+  // The mask hold takes the room away for one cycle.
+  wire queue_room = ({1'b0, event_count} + {3'b000, merge_valid_q}) < EVENT_DEPTH;
+  wire event_room = queue_room & ~hold_q;
 
   wire scan_row_cleared = clear_pending_q & (clear_row_q == scan_pointer_q);
   wire scan_candidate   = row_valid_q[scan_pointer_q] & ~scan_row_cleared;
@@ -182,7 +201,8 @@
   wire [31:0] data_word   = merge_forward_q ? wb_word_q : deadline_rdata;
 
   wire [63:0] peer_bit = {{63{1'b0}}, ~merge_scan_q} << merge_peer_q;
-  wire [63:0] merged   = data_bitmap | peer_bit;
+  wire [63:0] counted  = data_bitmap | fail_mask;
+  wire [63:0] merged   = counted | peer_bit;
   wire        row_full = &merged;
   wire        already  = |(data_bitmap & peer_bit);
 
@@ -334,7 +354,7 @@
   always @(posedge expired_clk) begin
     expired_tag_q     <= {data_word[31:28], bank_number, merge_row_q};
     expired_slot_q    <= data_word[27:22];
-    expired_missing_q <= ~data_bitmap;
+    expired_missing_q <= ~counted;
   end
 
   assign expired_valid = expired_valid_q;
diff -ruN a/rtl/agr_post.v b/rtl/agr_post.v
--- a/rtl/agr_post.v
+++ b/rtl/agr_post.v
@@ -6,7 +6,8 @@
 // and a two-entry queue hands each armed row's chunk to the request egress.
 // With the request port ready, one chunk is posted per cycle. Tile positions
 // advance with the bank counting fastest, so consecutive tiles land in
-// consecutive banks.
+// consecutive banks. The next descriptor is read only once the request
+// port holds no post, so the posts still owed belong to the current slot.
 module agr_post #(
   parameter NUM_BANKS = 6
 ) (
@@ -47,7 +48,10 @@
   output wire [14:0]  post_tag,
   output wire [31:0]  post_address,
   output wire [8:0]   post_length,
-  output wire [63:0]  post_mask
+  output wire [63:0]  post_mask,
+
+  input  wire         post_held,
+  output wire         post_open
 );
 
   localparam IDLE = 2'd0;
@@ -84,7 +88,7 @@
     last_q  <= desc_data[151:144];
   end
 
-  assign desc_request = (state_q == IDLE) & doorbell_valid;
+  assign desc_request = (state_q == IDLE) & doorbell_valid & ~post_held;
   assign desc_slot    = doorbell_slot;
   assign doorbell_pop = desc_request & desc_grant;
 
@@ -321,4 +325,7 @@
   assign post_length  = post_head[55:47];
   assign post_mask    = mask_q;
 
+  // Posts of slot_q not yet transferred at the request port
+  assign post_open = (state_q != IDLE) | post_held;
+
 endmodule
diff -ruN a/rtl/agr_regs.v b/rtl/agr_regs.v
--- a/rtl/agr_regs.v
+++ b/rtl/agr_regs.v
@@ -4,7 +4,10 @@
 // back: each is registered, then carried out in the next cycle. Reads and
 // doorbells push their answer into the response crossing in that cycle. The
 // block also keeps the slot busy flags with a remaining-tile count per slot,
-// which releases count down, and the event counters and interrupt causes.
+// which releases count down, and the event counters and interrupt causes. A
+// write of the failed-peer mask stays in the command register for three
+// cycles, so that every bank can be held off for one cycle before the word
+// loads.
 module agr_regs #(
   parameter NUM_BANKS = 6
 ) (
@@ -43,6 +46,12 @@
   input  wire                 release_fire,
   input  wire [5:0]           release_slot,
 
+  input  wire                 post_open,
+  input  wire [5:0]           post_slot,
+
+  output wire [63:0]          fail_mask,
+  output wire                 mask_hold,
+
   input  wire [3:0]           ev_check,
   input  wire [NUM_BANKS-1:0] ev_tag,
   input  wire [NUM_BANKS-1:0] ev_dup,
@@ -67,6 +76,8 @@
   localparam [9:0] CNT_REREAD_WORD  = 10'h00E;
   localparam [9:0] CNT_RELEASE_WORD = 10'h00F;
   localparam [9:0] NOW_WORD         = 10'h010;
+  localparam [9:0] MASK_LO_WORD     = 10'h011;
+  localparam [9:0] MASK_HI_WORD     = 10'h012;
 
   localparam [31:0] BLOCK_ID      = 32'h41475201;
   localparam [20:0] TIMEOUT_RESET = 21'h001000;
@@ -78,10 +89,13 @@
   reg [31:0] command_data_q;
 
   wire command_clk;
+  wire command_hold;
+
+  assign command_pop = command_valid & ~command_hold;
 
   agr_clock_gate u_command_gate (
     .clk     (clk),
-    .enable  (command_valid),
+    .enable  (command_pop),
     .scan_en (scan_en),
     .gclk    (command_clk)
   );
@@ -96,12 +110,10 @@
     if (rst) begin
       command_valid_q <= 1'b0;
     end else begin
-      command_valid_q <= command_valid;
+      command_valid_q <= command_pop | command_hold;
     end
   end
 
-  assign command_pop = command_valid;
-
   wire write_command = command_valid_q & command_write_q;
   wire read_command  = command_valid_q & ~command_write_q;
   wire stage_hit     = command_word_q[9:3] == 7'b0001000;
@@ -114,6 +126,8 @@
   wire write_irq_status = write_command & (command_word_q == IRQ_STATUS_WORD);
   wire write_irq_enable = write_command & (command_word_q == IRQ_ENABLE_WORD);
   wire write_stage      = write_command & stage_hit;
+  wire write_mask_lo    = write_command & (command_word_q == MASK_LO_WORD);
+  wire write_mask_hi    = write_command & (command_word_q == MASK_HI_WORD);
 
   wire [5:0] command_slot = command_data_q[5:0];
 
@@ -173,6 +187,56 @@
     end
   end
 
+  // Failed-peer mask
+  // The word reaches the far banks' full detect in two cycles, not one. So
+  // the write holds the command register while the hold pulse goes out,
+  // each bank starts no read in the cycle before the load, and no merge ends
+  // on the edge after it, where the new word may still be settling.
+  reg  mask_hold_q;
+  reg  mask_load_q;
+  wire mask_write = write_mask_lo | write_mask_hi;
+  wire mask_start = mask_write & ~mask_hold_q & ~mask_load_q;
+
+  assign command_hold = mask_write & ~mask_load_q;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      mask_hold_q <= 1'b0;
+      mask_load_q <= 1'b0;
+    end else begin
+      mask_hold_q <= mask_start;
+      mask_load_q <= mask_hold_q;
+    end
+  end
+
+  // Four gates of 16 flops, two per word
+  genvar quarter;
+  generate
+    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_mask
+      wire mask_clk;
+      wire word_hit = (quarter < 2) ? write_mask_lo : write_mask_hi;
+
+      agr_clock_gate u_mask_gate (
+        .clk     (clk),
+        .enable  (rst | (word_hit & mask_load_q)),
+        .scan_en (scan_en),
+        .gclk    (mask_clk)
+      );
+
+      reg [15:0] mask_q;
+
+      always @(posedge mask_clk) begin
+        if (rst) begin
+          mask_q <= 16'd0;
+        end else begin
+          mask_q <= command_data_q[16 * (quarter % 2) +: 16];
+        end
+      end
+
+      assign fail_mask[16 * quarter +: 16] = mask_q;
+    end
+  endgenerate
+
   // Engine time and the deadline of a row armed now
   reg  [21:0] now_q;
   reg  [21:0] deadline_q;
@@ -294,14 +358,45 @@
     done_slot_q    <= release_slot_q;
   end
 
+  // Collective released before its last post
+  // The mask can complete rows whose posts still wait at the request port.
+  // The slot then stays busy, and DONE waits, until the post unit no longer
+  // holds posts of that slot. Posts leave in doorbell order, so this can
+  // happen to one collective at a time.
+  reg       early_valid_q;
+  reg [5:0] early_slot_q;
+
+  wire done_early  = done_valid_q & post_open & (post_slot == done_slot_q);
+  wire done_now    = done_valid_q & ~done_early;
+  wire early_clear = early_valid_q & ~(post_open & (post_slot == early_slot_q));
+
+  always @(posedge clk) begin
+    if (rst) begin
+      early_valid_q <= 1'b0;
+    end else if (done_early) begin
+      early_valid_q <= 1'b1;
+    end else if (early_clear) begin
+      early_valid_q <= 1'b0;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (done_early) begin
+      early_slot_q <= done_slot_q;
+    end
+  end
+
   // Busy flags
   always @(posedge clk) begin
     if (rst) begin
       busy_q <= 64'd0;
     end else begin
-      if (done_valid_q) begin
+      if (done_now) begin
         busy_q[done_slot_q] <= 1'b0;
       end
+      if (early_clear) begin
+        busy_q[early_slot_q] <= 1'b0;
+      end
       if (doorbell_accept) begin
         busy_q[command_slot] <= 1'b1;
       end
@@ -309,7 +404,7 @@
   end
 
   // Interrupt causes, a new cause wins over a clear in the same cycle
-  wire [1:0] irq_set   = {commit_refuse, done_valid_q};
+  wire [1:0] irq_set   = {commit_refuse, done_now | early_clear};
   wire [1:0] irq_clear = write_irq_status ? command_data_q[1:0] : 2'b00;
 
   always @(posedge clk) begin
@@ -405,6 +500,8 @@
       CNT_REREAD_WORD:  read_data = {16'd0, reread_count_q};
       CNT_RELEASE_WORD: read_data = {16'd0, release_count_q};
       NOW_WORD:         read_data = {10'd0, now_q};
+      MASK_LO_WORD:     read_data = fail_mask[31:0];
+      MASK_HI_WORD:     read_data = fail_mask[63:32];
       default: begin
         if (stage_hit) begin
           read_data = stage_words[32 * command_word_q[2:0] +: 32];
@@ -424,5 +521,6 @@
   assign deadline       = deadline_q;
   assign retry_interval = retry_q;
   assign slot_busy      = busy_q;
+  assign mask_hold      = mask_hold_q;
 
 endmodule
diff -ruN a/rtl/agr_scoreboard.v b/rtl/agr_scoreboard.v
--- a/rtl/agr_scoreboard.v
+++ b/rtl/agr_scoreboard.v
@@ -21,6 +21,9 @@
   input  wire [21:0]          now,
   input  wire [20:0]          retry_interval,
 
+  input  wire [63:0]          fail_mask,
+  input  wire                 mask_hold,
+
   input  wire                 arm_row_valid,
   output wire                 arm_row_ready,
   input  wire [14:0]          arm_row_tag,
@@ -195,6 +198,8 @@
         .arm_pending   (arm_pending[bank]),
         .now           (now_q),
         .restamp       (restamp_q),
+        .fail_mask     (fail_mask),
+        .mask_hold     (mask_hold),
         .full_valid    (full_valid[bank]),
         .full_tile     (full_tile[6*bank+5:6*bank]),
         .full_pop      (full_pop[bank]),
