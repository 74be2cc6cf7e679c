diff -ruN a/tb/agr_tb.sv b/tb/agr_tb.sv
--- a/tb/agr_tb.sv
+++ b/tb/agr_tb.sv
@@ -262,6 +262,13 @@
   longint rereads_seen = 0;
   longint req_offer_cycle = 0;
 
+  // One timed record and the first rel_valid after it
+  bit [127:0] probe_record = 0;
+  bit         probe_pending = 0;
+  longint     probe_cycle = -1;
+  bit         release_watch = 0;
+  longint     release_seen_cycle = -1;
+
   // Latency measurement
   bit     latency_armed = 0;
   bit     latency_waiting = 0;
@@ -524,6 +531,11 @@
       end
     end
 
+    if (release_watch && rel_valid === 1'b1) begin
+      release_watch = 0;
+      release_seen_cycle = cycle;
+    end
+
     // Latency, counted to the first edge that sees rel_valid
     if (latency_waiting && rel_valid === 1'b1) begin
       latency_waiting = 0;
@@ -569,6 +581,10 @@
         if (eng_rst_n) begin
           int result;
           result = model.record(arr_data[p]);
+          if (probe_pending && arr_data[p] == probe_record) begin
+            probe_pending = 0;
+            probe_cycle = cycle;
+          end
           if (entry_pending && arr_data[p] == entry_record) begin
             entry_pending = 0;
             entry_cycle = cycle + 3;
@@ -1187,7 +1203,7 @@
   endfunction
 
   task automatic check_all_registers();
-    wait_transfer(push_reads(model.AddrId, 17));
+    wait_transfer(push_reads(model.AddrId, 19));
   endtask
 
   task automatic check_counters();
@@ -1299,17 +1315,32 @@
     write_reg(model.AddrCountCheck, 5);
     write_reg(model.AddrCountRelease, 5);
     write_reg(model.AddrNow, 0);
-    write_reg(12'h044, 1);
+    write_reg(12'h04C, 1);
     write_reg(12'h0FC, 1);
     write_reg(12'h120, 1);
     write_reg(12'hFFC, 1);
     check_all_registers();
-    check_reg(12'h044);
+    check_reg(12'h04C);
     check_reg(12'h0FC);
     check_reg(12'h120);
     check_reg(12'h800);
     check_reg(12'hFFC);
 
+    // Failed-peer mask words, each on its own
+    write_reg(model.AddrMaskLow, 32'hFFFF_FFFF);
+    check_reg(model.AddrMaskLow);
+    check_reg(model.AddrMaskHigh);
+    write_reg(model.AddrMaskHigh, 32'h8000_0001);
+    check_reg(model.AddrMaskHigh);
+    check_reg(model.AddrMaskLow);
+    void'(push_transfer(1, model.AddrMaskLow, 32'h0F0F_5AA5));
+    void'(push_transfer(1, model.AddrMaskHigh, 32'hF0F0_A55A));
+    void'(push_transfer(0, model.AddrMaskLow, 0));
+    wait_transfer(push_transfer(0, model.AddrMaskHigh, 0));
+    write_reg(model.AddrMaskLow, 0);
+    write_reg(model.AddrMaskHigh, 0);
+    check_all_registers();
+
     // Sizes and alignment
     access = new_transfer(0, 12'h006, 0);
     ahb_run(access);
@@ -1459,15 +1490,16 @@
     step_deadline = 0;
     rate = real'(window_arrivals) / real'(window_end - window_start);
     note($sformatf("workload window: %0d records in %0d cycles", window_arrivals, window_end - window_start));
-    $display("FIGURE arrivals_per_cycle %.2f", rate);
     if (reread_log.size() == 0 || reread_log[0].at > window_end) begin
       fail("no re-read of the silent peer while the banks were loaded");
     end
     drain(40000);
-    workload_mode = 0;
     if (releases_seen != 49) begin
       fail($sformatf("%0d releases, expected 49", releases_seen));
     end
+    mask_workload_phase(rate);
+    workload_mode = 0;
+    $display("FIGURE arrivals_per_cycle %.2f", rate);
     if (rate < model.ArrivalGoal) begin
       fail($sformatf("%.2f records per cycle, the specification asks for %.2f", rate, model.ArrivalGoal));
     end
@@ -1526,11 +1558,16 @@
       fail($sformatf("%0d latency samples, expected %0d", latency_samples, tiles));
     end
     note($sformatf("latency over %0d alignments: worst %0d cycles", tiles, latency_worst));
+    mask_hold_phase();
+    if (mask_latency_worst > latency_worst) begin
+      latency_worst = mask_latency_worst;
+    end
     $display("FIGURE release_latency_cycles %0d", latency_worst);
     if (latency_worst > 11) begin
       fail($sformatf("release latency %0d cycles, the specification allows 11", latency_worst));
     end
 
+    mask_after_commit_phase();
     forced_scan_phase();
     forced_scan_period_phase();
   endtask
@@ -1843,6 +1880,8 @@
     gen_lifetime_phase();
     duplicate_at_completion_phase();
     scan_at_completion_phase();
+    mask_late_record_phase();
+    mask_all_members_phase();
     model.count_lag = 400;
   endtask
 
@@ -2098,6 +2137,8 @@
     drain(10000);
 
     stale_reread_phase();
+    mask_clear_phase();
+    mask_reread_bound_phase();
   endtask
 
   // Re-reads across a collective of 384 tiles, the most a descriptor names.
@@ -2456,6 +2497,7 @@
     small_group_phase(14, 64, 64, 1);
     check_all_registers();
     bank_burst_phase();
+    mask_flood_phase();
   endtask
 
   // Each port in turn sends 32 records of one row to one bank, for every
@@ -2631,6 +2673,8 @@
     rel_ready_per_mille = 700;
     start_collective(14, 32'h9000_0000, peer_mask(8, 16), 8'hE1, 0, 4'd1, 32, 256, traffic);
     wait_releases(3, 20000);
+    write_mask(64'h8000_0001_0000_00F0);
+    check_reg(model.AddrMaskLow);
 
     // Posted writes and a read in the request crossing, and more writes
     // arriving while the reset takes hold
@@ -2742,6 +2786,7 @@
     start_collective(15, 32'h9100_0000, peer_mask(30, 5), 8'hE2, 2, 4'd3, 4, 256, traffic);
     drain(20000);
 
+    mask_engine_reset_phase();
     test_mode_phase();
   endtask
 
@@ -2878,6 +2923,8 @@
     wait_transfer(access);
   endtask
 
+  ahb_transfer mask_in_flight;
+
   task automatic run_fab_reset();
     policy_t traffic;
     ahb_transfer pending;
@@ -2891,11 +2938,16 @@
     traffic.delay_high = 40;
     start_collective(15, 32'hA000_0000, peer_mask(0, 16), 8'hF1, 64, 4'd2, 48, 256, traffic);
     wait_releases(3, 20000);
+    write_mask(64'h0000_0400_0001_0000);
+    check_reg(model.AddrMaskHigh);
 
     // Posted writes and a read in the crossings, then the reset
     access = new_transfer(1, model.AddrIrqEnable, 3);
     access.checked = 0;
     ahb_queue.push_back(access);
+    mask_in_flight = new_transfer(1, model.AddrMaskHigh, 32'h0000_0C00);
+    mask_in_flight.checked = 0;
+    ahb_queue.push_back(mask_in_flight);
     access = new_transfer(1, model.AddrTimeout, 20000);
     access.checked = 0;
     ahb_queue.push_back(access);
@@ -2925,6 +2977,7 @@
     note($sformatf("IRQ_ENABLE write in the first cycle after reset answered %s", access.error ? "ERROR" : "OKAY"));
     wait_link();
     check_reg(model.AddrIrqEnable);
+    mask_after_fabric_reset();
 
     // A counter read in the first cycle
     fabric_reset_pulse(10);
@@ -2967,11 +3020,17 @@
     write_reg(model.AddrIrqEnable, 3);
     check_all_registers();
 
-    // The engine carried on, and a new collective follows the resets
+    // The engine carried on, and a new collective follows the resets. Peer
+    // 42 stays silent and is never re-read, so its rows complete only by the
+    // mask kept through the resets.
     drain(40000);
     traffic.delay_high = 8;
+    traffic.silent_peer = 42;
+    traffic.respond_reread = 0;
     start_collective(16, 32'hA100_0000, peer_mask(40, 3), 8'hF2, 200, 4'd4, 3, 256, traffic);
     drain(20000);
+    traffic.silent_peer = -1;
+    traffic.respond_reread = 1;
 
     // Reset falling across ERROR responses, one from the front end and one
     // from the engine
@@ -3033,6 +3092,871 @@
     wait_link();
   endtask
 
+  // Failed-peer mask
+
+  task automatic write_mask(bit [63:0] mask);
+    void'(push_transfer(1, model.AddrMaskLow, mask[31:0]));
+    wait_transfer(push_transfer(1, model.AddrMaskHigh, mask[63:32]));
+  endtask
+
+  // The same four-port load with peer 63 silent, masked once the window has
+  // started. Rows that had all their other records before the load complete
+  // by scan, and the others at their last record.
+  task automatic mask_workload_phase(inout real rate);
+    policy_t silent;
+    real masked_rate;
+    longint releases_before;
+
+    drain(40000);
+    releases_before = releases_seen;
+    write_reg(model.AddrTimeout, 21'h1F_FFFF);
+    silent = default_policy();
+    silent.silent_peer = 63;
+    silent.respond_reread = 0;
+    window_state = 1;
+    for (int c = 0; c < 4; c++) begin
+      start_collective(c, 32'h2400_0000 + 32'(c) * 32'h0010_0000, '1, 8'(8'h50 + c), 12 * c, 4'd2, 12, 256,
+                       silent);
+    end
+    begin_step("masked workload window start", 20000);
+    while (window_state != 2) begin
+      @(posedge eng_clk);
+    end
+    step_deadline = 0;
+    write_reg(model.AddrMaskHigh, 32'h8000_0000);
+    begin_step("masked workload window", 40000);
+    while (window_state != 3) begin
+      @(posedge eng_clk);
+    end
+    step_deadline = 0;
+    masked_rate = real'(window_arrivals) / real'(window_end - window_start);
+    note($sformatf("workload window with peer 63 masked: %0d records in %0d cycles, %.2f per cycle", window_arrivals,
+                   window_end - window_start, masked_rate));
+    drain(40000);
+    if (releases_seen - releases_before != 48) begin
+      fail($sformatf("%0d releases with peer 63 masked, expected 48", releases_seen - releases_before));
+    end
+    check_reg(model.AddrMaskHigh);
+    if (masked_rate < model.ArrivalGoal) begin
+      fail($sformatf("%.2f records per cycle with the mask set, the specification asks for %.2f", masked_rate,
+                     model.ArrivalGoal));
+    end
+    if (masked_rate < rate) begin
+      rate = masked_rate;
+    end
+  endtask
+
+  // Each trial sets peer 38's bit while the last record of a tile, from
+  // peer 37, reaches the pins at a chosen edge after the write. The tile's
+  // last row waits for peers 37 and 38, so the record completes it at once
+  // only if its merge uses the new word, and the release then shows the
+  // edge on which the completing merge ended (release seen 3 edges after
+  // it). In this bench the first engine edge follows H by 0.225 ns, so the
+  // word loads on edge 6 after H, no merge may end on edge 7, and merges
+  // from edge 8 on use the new word. Without the bank hold the record sent
+  // on edge 3 merges on edge 7 and completes the tile. Records sent from
+  // edge 8 on, with the mask steady, give the latency with bits set.
+  int mask_latency_worst = 0;
+
+  task automatic mask_hold_phase();
+    int offsets [4];
+    int trials;
+    int first;
+    int bank;
+    int lead;
+    int latency;
+    int merge_edge;
+    int record_edge;
+    longint start;
+    longint target;
+    longint released;
+    bit [14:0] tag;
+    bit [127:0] record;
+    bit [5:0] covered;
+    ahb_transfer access;
+    policy_t manual;
+
+    offsets = '{3, 2, 4, 30};
+    trials = 24;
+    first = 130;
+    covered = 0;
+    lead = -1;
+    manual = manual_policy();
+    start_collective(10, 32'h0C00_0000, peer_mask(37, 2), 8'h78, first, 4'd7, trials, 256, manual);
+    wait_posts(10, 4 * trials);
+    for (int k = 0; k < trials; k++) begin
+      for (int r = 0; r < 3; r++) begin
+        send_member(random_range(0, 3), make_tag(4'd7, first + k, r), 37, 0);
+        send_member(random_range(0, 3), make_tag(4'd7, first + k, r), 38, 0);
+      end
+    end
+    wait_quiet(300, 20000);
+    released = releases_seen;
+
+    for (int trial = 0; trial < trials; trial++) begin
+      bank = (first + trial) % model.Banks;
+
+      // Clear the bit, which also gives the lead from the push to H
+      wait_engine(20);
+      @(negedge hclk);
+      start = cycle;
+      access = push_transfer(1, model.AddrMaskHigh, 0);
+      wait_transfer(access);
+      lead = int'(access.done_cycle - start);
+      wait_engine(20);
+
+      // Set it with the record timed against the predicted H
+      @(negedge hclk);
+      start = cycle;
+      access = push_transfer(1, model.AddrMaskHigh, 32'h0000_0040);
+      tag = make_tag(4'd7, first + trial, 3);
+      record = make_record(37, tag, 8'h78, 256);
+      sent_bits[tag][37] = 1;
+      target = start + lead + offsets[trial / model.Banks];
+      probe_record = record;
+      probe_pending = 1;
+      probe_cycle = -1;
+      release_watch = 1;
+      queue_record(trial % 4, record, int'(target - 1 - cycle));
+      wait_transfer(access);
+      wait_releases(released + trial + 1, 2000);
+      if (probe_pending) begin
+        fail("timed record not transferred before its tile was released");
+      end
+      latency = int'(release_seen_cycle - probe_cycle);
+      record_edge = int'(probe_cycle - access.done_cycle);
+      if (record_edge == 3) begin
+        covered[bank] = 1;
+      end
+      note($sformatf("mask trial %0d: bank %0d, record on edge %0d after H, release after %0d cycles", trial, bank,
+                     record_edge, latency));
+      if (latency <= 10) begin
+        merge_edge = record_edge + latency - 3;
+        if (merge_edge == 7) begin
+          fail($sformatf("bank %0d merge ended on edge 7 after the mask write, the edge after the load", bank));
+        end
+        if (merge_edge < 7) begin
+          fail($sformatf("bank %0d merge on edge %0d after the mask write used the new word", bank, merge_edge));
+        end
+        if (record_edge >= 8 && latency > mask_latency_worst) begin
+          mask_latency_worst = latency;
+        end
+      end else if (record_edge + 4 >= 8) begin
+        fail($sformatf("bank %0d record on edge %0d after the mask write did not complete its tile (%0d cycles)",
+                       bank, record_edge, latency));
+      end
+    end
+    if (covered != 6'h3F) begin
+      fail($sformatf("mask hold sweep reached edge 3 in banks %b only", covered));
+    end
+    write_reg(model.AddrMaskHigh, 0);
+    drain(5000);
+    note($sformatf("mask hold sweep: %0d trials, worst latency with the mask steady %0d cycles", trials,
+                   mask_latency_worst));
+    if (mask_latency_worst > 11) begin
+      fail($sformatf("release latency %0d cycles with the mask set, the specification allows 11",
+                     mask_latency_worst));
+    end
+  endtask
+
+  // A masked peer's records: one for a row not yet complete sets its bit,
+  // and a late one for a row that the mask completed counts in CNT_TAG and
+  // not in CNT_DUP
+  task automatic mask_late_record_phase();
+    policy_t manual;
+    bit [14:0] tag;
+
+    manual = manual_policy();
+    start_collective(2, 32'h3200_0000, peer_mask(44, 3), 8'h32, 20, 4'd2, 1, 256, manual);
+    wait_posts(2, 4);
+    for (int r = 0; r < 2; r++) begin
+      send_member(r, make_tag(4'd2, 20, r), 44, 0);
+      send_member(r, make_tag(4'd2, 20, r), 45, 0);
+    end
+    tag = make_tag(4'd2, 20, 2);
+    send_member(2, tag, 44, 0);
+    send_member(2, tag, 45, 0);
+    send_member(2, tag, 46, 0);
+    send_member(3, make_tag(4'd2, 20, 3), 44, 0);
+    wait_quiet(100, 5000);
+    check_counters();
+
+    // Rows 0 and 1 complete at their next scan
+    write_reg(model.AddrMaskHigh, 32'h0000_4000);
+    check_reg(model.AddrMaskHigh);
+    wait_quiet(600, 5000);
+    check_counters();
+
+    // Late record for row 0, then a record of the masked peer for row 3
+    send_member(0, make_tag(4'd2, 20, 0), 46, 0);
+    wait_quiet(100, 5000);
+    check_counters();
+    send_member(3, make_tag(4'd2, 20, 3), 46, 0);
+    wait_quiet(100, 5000);
+    if (model.releases_owed != 0 || model.active_collectives() == 0) begin
+      fail("tile completed before its last unmasked peer arrived");
+    end
+    send_member(3, make_tag(4'd2, 20, 3), 45, 0);
+    drain(5000);
+    check_counters();
+    write_reg(model.AddrMaskHigh, 0);
+  endtask
+
+  // All 1,536 rows wait for peer 21 alone when software masks it, with the
+  // release port held for 20,000 cycles. Stale records behind the held
+  // banks must wait at the pins. Once rel_ready rises, the 384 releases
+  // leave within 2,900 cycles, inside the specification's 3,200.
+  task automatic mask_flood_phase();
+    policy_t waiting;
+    longint released;
+    longint start;
+
+    write_reg(model.AddrTimeout, 21'h1F_FFFF);
+    waiting = default_policy();
+    waiting.silent_peer = 21;
+    waiting.respond_reread = 0;
+    waiting.delay_high = 4;
+    released = releases_seen;
+    start_collective(20, 32'h4000_0000, peer_mask(20, 2), 8'hF0, 0, 4'd9, model.Positions, 256, waiting);
+    wait_posts(20, 4 * model.Positions);
+    wait_quiet(300, 40000);
+    if (releases_seen != released || model.releases_owed != 0) begin
+      fail("release before peer 21 was masked");
+    end
+
+    rel_hold = 1;
+    ready_low_longest = 0;
+    write_reg(model.AddrMaskLow, 32'h0020_0000);
+    check_reg(model.AddrMaskLow);
+    if (model.releases_owed != model.Positions) begin
+      fail($sformatf("model owes %0d releases after the mask, expected %0d", model.releases_owed, model.Positions));
+    end
+    for (int i = 0; i < 96; i++) begin
+      queue_record(i % 4, make_record(20, make_tag(4'd8, i * 5, i % 4), 8'hF0, 256), 0);
+    end
+    wait_engine(20000);
+    if (releases_seen != released) begin
+      fail("release transferred while rel_ready was low");
+    end
+    if (ready_low_longest < 1000 || ports_empty()) begin
+      fail($sformatf("arrivals not held back in the flood (longest ready low %0d cycles)", ready_low_longest));
+    end
+
+    start = cycle;
+    rel_hold = 0;
+    wait_releases(released + model.Positions, 2900);
+    note($sformatf("flood: %0d releases in %0d cycles after rel_ready rose", model.Positions, cycle - start));
+    drain(20000);
+    if (releases_seen - released != model.Positions) begin
+      fail($sformatf("%0d releases in the flood, expected %0d", releases_seen - released, model.Positions));
+    end
+    check_counters();
+    write_reg(model.AddrMaskLow, 0);
+  endtask
+
+  // Engine reset alone with the mask set clears it. A mask write in the
+  // first cycle after the reset ends is refused and not carried out.
+  task automatic mask_engine_reset_phase();
+    ahb_transfer access;
+    ahb_transfer second;
+
+    write_mask(64'hDEAD_BEEF_0123_4567);
+    check_reg(model.AddrMaskLow);
+    check_reg(model.AddrMaskHigh);
+    wait_hclk(4);
+    #0.3;
+    eng_rst_n = 0;
+    wait_hclk(12);
+    @(negedge hclk);
+    access = new_transfer(1, model.AddrMaskLow, 32'hFFFF_FFFF);
+    access.checked = 0;
+    second = new_transfer(0, model.AddrMaskHigh, 0);
+    second.checked = 0;
+    ahb_queue.push_back(access);
+    ahb_queue.push_back(second);
+    @(posedge hclk);
+    #0.5;
+    eng_rst_n = 1;
+    while (!second.done) begin
+      @(posedge hclk);
+    end
+    if (!access.error) begin
+      fail("FAIL_MASK_LO write in the first cycle after the engine reset answered OKAY");
+    end
+    if (!second.error) begin
+      fail("FAIL_MASK_HI read right after the engine reset answered OKAY");
+    end
+    wait_link();
+    if (model.fail_mask != 0) begin
+      fail("model kept the mask through an engine reset");
+    end
+    check_reg(model.AddrMaskLow);
+    check_reg(model.AddrMaskHigh);
+    configure(21'd6000, 21'd3000);
+  endtask
+
+  // After the first fabric reset the mask holds the value from before or
+  // the write that was in the crossing, and a mask write in the first cycle
+  // after the next fabric reset is carried out only if answered OKAY.
+  task automatic mask_after_fabric_reset();
+    ahb_transfer access;
+
+    access = new_transfer(0, model.AddrMaskHigh, 0);
+    access.checked = 0;
+    ahb_run(access);
+    if (access.error || (access.rdata != 32'h0000_0400 && access.rdata != 32'h0000_0C00)) begin
+      fail($sformatf("FAIL_MASK_HI after a fabric reset with a write in the crossing: %s %h",
+                     access.error ? "ERROR" : "OKAY", access.rdata));
+    end
+    note($sformatf("mask write in the crossing at the fabric reset was %s",
+                   access.rdata == 32'h0000_0C00 ? "carried out" : "lost"));
+    model.register_write(model.AddrMaskHigh, access.rdata);
+    check_reg(model.AddrMaskLow);
+
+    fabric_reset_pulse(10);
+    access = new_transfer(1, model.AddrMaskLow, 32'h0F00_0000);
+    access.checked = 0;
+    first_cycle_access(access, 0);
+    note($sformatf("FAIL_MASK_LO write in the first cycle after reset answered %s", access.error ? "ERROR" : "OKAY"));
+    wait_link();
+    check_reg(model.AddrMaskLow);
+    check_reg(model.AddrMaskHigh);
+    write_reg(model.AddrMaskLow, 32'h0001_0000);
+  endtask
+
+  // A one-tile collective whose members are all masked, with the request
+  // port held after its first post. The tile is released at the rows' first
+  // scans, but the slot stays busy and DONE waits for the last post.
+  task automatic mask_all_members_phase();
+    policy_t manual;
+    longint released;
+
+    manual = manual_policy();
+    clear_irq();
+    write_reg(model.AddrMaskHigh, 32'h0030_0000);
+    check_reg(model.AddrMaskHigh);
+    released = releases_seen;
+    post_limit = posts_seen + 1;
+    start_collective(5, 32'h3500_0000, peer_mask(52, 2), 8'h35, 40, 4'd3, 1, 200, manual);
+    wait_releases(released + 1, 2000);
+    wait_engine(100);
+    if (posts_seen != post_limit) begin
+      fail("posts transferred while the request port was held");
+    end
+    check_reg(model.AddrBusyLow);
+    check_reg(model.AddrIrqStatus);
+    post_limit = -1;
+    drain(5000);
+    wait_hclk(30);
+    check_reg(model.AddrBusyLow);
+    check_reg(model.AddrIrqStatus);
+    write_reg(model.AddrMaskHigh, 0);
+    clear_irq();
+  endtask
+
+  // Each trial commits a descriptor to idle slot 60 and writes FAIL_MASK_HI
+  // in the next hclk cycle, while re-reads from bank 3 and the posts of a
+  // doorbell rung just ahead of the commit use the descriptor SRAM. The
+  // record of peer 37 is timed from the start of the mask write's data
+  // phase, one hclk cycle before H, and its release is read as in
+  // mask_hold_phase. A commit must not delay the mask, so the word loads on
+  // edge 6 after H: a record sent on edge 2 merges with the old word, one
+  // sent on edge 3 is held to edge 8 and completes its tile with the new
+  // word, and later ones complete at once.
+  task automatic mask_after_commit_phase();
+    int offsets [5];
+    int trials;
+    int first;
+    int port;
+    int latency;
+    int merge_edge;
+    int record_edge;
+    int posts_after;
+    int rereads_near;
+    longint released;
+    bit [14:0] tag;
+    bit [127:0] record;
+    bit [2:0] covered;
+    bit [31:0] words [8];
+    ahb_transfer commit;
+    ahb_transfer access;
+    policy_t manual;
+
+    offsets = '{3, 2, 4, 3, 5};
+    trials = 5;
+    first = 6 * 40 + 4;
+    covered = 0;
+    model.reread_slack = 3000;
+    manual = manual_policy();
+    manual.respond_reread = 0;
+
+    // Probe tiles in banks 4, 5, 0, 1 and 2, with rows 0 to 2 complete
+    start_collective(11, 32'h0D00_0000, peer_mask(37, 2), 8'h79, first, 4'd8, trials, 256, manual);
+    wait_posts(11, 4 * trials);
+    for (int k = 0; k < trials; k++) begin
+      for (int r = 0; r < 3; r++) begin
+        send_member(random_range(0, 3), make_tag(4'd8, first + k, r), 37, 0);
+        send_member(random_range(0, 3), make_tag(4'd8, first + k, r), 38, 0);
+      end
+    end
+    wait_quiet(300, 20000);
+    released = releases_seen;
+
+    // Re-reads from a silent 32-member tile in bank 3, every retry interval
+    write_reg(model.AddrTimeout, 50);
+    write_reg(model.AddrRetry, 600);
+    start_collective(13, 32'h0E00_0000, peer_mask(0, 32), 8'h7A, 6 * 45 + 3, 4'd8, 1, 256, manual);
+    wait_posts(13, 4);
+    write_reg(model.AddrTimeout, 21'h1F_FFFF);
+    begin_step("re-reads from bank 3", 2000);
+    while (reread_log.size() == 0) begin
+      @(posedge eng_clk);
+    end
+    step_deadline = 0;
+
+    // One-tile collectives in bank 3 for the doorbells
+    for (int k = 0; k < trials; k++) begin
+      write_descriptor(14 + k, 32'h0F00_0000 + 32'(k) * 32'h1000, peer_mask(12, 1), 8'(8'h7B + k),
+                       6 * (46 + k) + 3, 4'd8, 1, 256);
+      slot_policy[14 + k] = manual;
+      slot_tags[14 + k].delete();
+    end
+    words = '{32'h0F80_0000, 32'h0000_00FF, 32'h0, descriptor_word3(8'h7F, 6 * 60 + 1, 4'd8), 32'h00FF_0000,
+              32'h0, 32'h0, 32'h0};
+    req_ready_per_mille = 500;
+
+    for (int trial = 0; trial < trials; trial++) begin
+      wait_engine(20);
+      write_reg(model.AddrMaskHigh, 0);
+      wait_engine(20);
+
+      // Staging words, doorbell, commit and mask write back to back
+      @(negedge hclk);
+      for (int i = 0; i < 8; i++) begin
+        void'(push_transfer(1, model.AddrStage + 12'(4 * i), words[i]));
+      end
+      void'(push_transfer(1, model.AddrDoorbell, 14 + trial));
+      commit = push_transfer(1, model.AddrCommit, 60);
+      access = push_transfer(1, model.AddrMaskHigh, 32'h0000_0040);
+      tag = make_tag(4'd8, first + trial, 3);
+      record = make_record(37, tag, 8'h79, 256);
+      sent_bits[tag][37] = 1;
+      port = trial % 4;
+
+      // H follows the start of the data phase by one hclk cycle
+      while (access.start_cycle == 0) begin
+        @(negedge eng_clk);
+      end
+      probe_record = record;
+      probe_pending = 1;
+      probe_cycle = -1;
+      release_watch = 1;
+      queue_record(port, record, offsets[trial]);
+      wait_transfer(access);
+      wait_releases(released + trial + 1, 2000);
+      if (probe_pending) begin
+        fail("timed record not transferred before its tile was released");
+      end
+      if (commit.done_cycle + 2 != access.done_cycle) begin
+        fail($sformatf("commit ended at cycle %0d and the mask write at %0d, not in consecutive hclk cycles",
+                       commit.done_cycle, access.done_cycle));
+      end
+
+      // Traffic at the descriptor SRAM around the commit
+      posts_after = 0;
+      foreach (slot_tags[14 + trial][i]) begin
+        if (post_cycle[slot_tags[14 + trial][i]] >= commit.done_cycle) begin
+          posts_after++;
+        end
+      end
+      rereads_near = 0;
+      foreach (reread_log[i]) begin
+        if (reread_log[i].at >= commit.done_cycle - 6 && reread_log[i].at <= access.done_cycle + 6) begin
+          rereads_near++;
+        end
+      end
+      if (posts_after == 0 || rereads_near == 0) begin
+        fail($sformatf("commit met %0d posts after it and %0d re-reads near it, expected both", posts_after,
+                       rereads_near));
+      end
+
+      latency = int'(release_seen_cycle - probe_cycle);
+      record_edge = int'(probe_cycle - access.done_cycle);
+      if (record_edge >= 2 && record_edge <= 4) begin
+        covered[record_edge - 2] = 1;
+      end
+      note($sformatf("mask after commit %0d: bank %0d, record on edge %0d after H, release after %0d cycles",
+                     trial, (first + trial) % model.Banks, record_edge, latency));
+      note($sformatf("mask after commit %0d: %0d posts after the commit, %0d re-reads around it", trial,
+                     posts_after, rereads_near));
+      if (latency <= 10) begin
+        merge_edge = record_edge + latency - 3;
+        if (merge_edge == 7) begin
+          fail("merge ended on edge 7 after a mask write behind a commit, the edge after the load");
+        end
+        if (merge_edge < 7) begin
+          fail($sformatf("merge on edge %0d after a mask write behind a commit used the new word", merge_edge));
+        end
+      end else if (record_edge >= 3) begin
+        fail($sformatf("mask write behind a commit loaded after edge 6: record on edge %0d left its tile waiting (%0d cycles)",
+                       record_edge, latency));
+      end
+    end
+    if (covered != 3'b111) begin
+      fail($sformatf("mask after commit reached edges 2 to 4 as %b only", covered));
+    end
+
+    write_reg(model.AddrMaskHigh, 0);
+    req_ready_per_mille = 1000;
+    respond_all(13);
+    for (int k = 0; k < trials; k++) begin
+      respond_all(14 + k);
+    end
+    drain(20000);
+    model.reread_slack = 400;
+  endtask
+
+  // Peer 50 is masked while tile 0 of a two-tile collective waits for it
+  // alone, and so do rows 0 and 1 of tile 1. Rows 2 and 3 of tile 1 also
+  // wait for peer 51, and get peer 52's record once the bit is set. The
+  // release port is held, so tile 0's release still waits at the port when
+  // the bit is cleared. Tile 0 is then released once, peer 50's late records
+  // count in CNT_TAG, and rows 2 and 3, which get peer 51's record after the
+  // clear, wait for peer 50 again. Peer 50 is asked at their next expiry,
+  // one retry interval after the re-read of peer 51 that restamped them.
+  task automatic mask_clear_phase();
+    policy_t manual;
+    bit [14:0] tag;
+    longint released;
+    longint cleared;
+    longint restamped [4];
+    longint asked [4];
+
+    write_reg(model.AddrTimeout, 600);
+    write_reg(model.AddrRetry, 500);
+    model.reread_slack = 60;
+    manual = manual_policy();
+    manual.respond_reread = 0;
+    start_collective(12, 32'h4500_0000, peer_mask(50, 3), 8'h4F, 300, 4'd5, 2, 256, manual);
+    wait_posts(12, 8);
+    released = releases_seen;
+    for (int r = 0; r < 4; r++) begin
+      tag = make_tag(4'd5, 300, r);
+      send_member(home_port(tag), tag, 51, 0);
+      send_member(home_port(tag), tag, 52, 0);
+      if (r < 2) begin
+        tag = make_tag(4'd5, 301, r);
+        send_member(home_port(tag), tag, 51, 0);
+        send_member(home_port(tag), tag, 52, 0);
+      end
+      restamped[r] = -1;
+      asked[r] = -1;
+    end
+    wait_quiet(40, 2000);
+    if (releases_seen != released) begin
+      fail("release before peer 50 was masked");
+    end
+
+    // Bit set with the release port held
+    rel_hold = 1;
+    reread_log.delete();
+    write_reg(model.AddrMaskHigh, 32'h0004_0000);
+    check_reg(model.AddrMaskHigh);
+    for (int r = 2; r < 4; r++) begin
+      tag = make_tag(4'd5, 301, r);
+      send_member(home_port(tag), tag, 52, 0);
+    end
+
+    // Rows 2 and 3 expire, and only peer 51 is re-read
+    begin_step("re-reads of peer 51 while peer 50 is masked", 2000);
+    while (restamped[2] < 0 || restamped[3] < 0) begin
+      @(posedge eng_clk);
+      foreach (reread_log[i]) begin
+        for (int r = 2; r < 4; r++) begin
+          if (reread_log[i].tag == make_tag(4'd5, 301, r) && reread_log[i].peer == 51 && restamped[r] < 0) begin
+            restamped[r] = reread_log[i].at;
+          end
+        end
+      end
+    end
+    step_deadline = 0;
+    foreach (reread_log[i]) begin
+      if (reread_log[i].peer == 50) begin
+        fail($sformatf("re-read of tag %h for peer 50 at cycle %0d, while its bit was set", reread_log[i].tag,
+                       reread_log[i].at));
+      end
+    end
+    if (rel_valid !== 1'b1 || releases_seen != released) begin
+      fail("tile 0 not completed by the mask before its bit was cleared");
+    end
+
+    // Bit cleared, then the held release
+    write_reg(model.AddrMaskHigh, 0);
+    cleared = cycle;
+    rel_hold = 0;
+    wait_releases(released + 1, 500);
+
+    // Late records of peer 50, and peer 51 for rows 2 and 3 of tile 1
+    for (int r = 0; r < 4; r++) begin
+      tag = make_tag(4'd5, 300, r);
+      send_member(home_port(tag), tag, 50, 0);
+      tag = make_tag(4'd5, 301, r);
+      send_member(home_port(tag), tag, r < 2 ? 50 : 51, 0);
+    end
+    wait_ports_empty(500);
+
+    // Peer 50 asked again at the next expiry of rows 2 and 3
+    begin_step("re-reads of peer 50 after its bit was cleared", 2000);
+    while (asked[2] < 0 || asked[3] < 0) begin
+      @(posedge eng_clk);
+      foreach (reread_log[i]) begin
+        for (int r = 2; r < 4; r++) begin
+          if (reread_log[i].tag == make_tag(4'd5, 301, r) && reread_log[i].peer == 50 && asked[r] < 0) begin
+            asked[r] = reread_log[i].at;
+          end
+        end
+      end
+    end
+    step_deadline = 0;
+    for (int r = 2; r < 4; r++) begin
+      note($sformatf("row %0d of tile 1: peer 51 re-read at %0d, bit cleared at %0d, peer 50 re-read at %0d", r,
+                     restamped[r], cleared, asked[r]));
+      if (asked[r] - restamped[r] < 500 - 16 || asked[r] - restamped[r] > 500 + 256 + 32) begin
+        fail($sformatf("peer 50 re-read for row %0d of tile 1 %0d cycles after its last expiry, RETRY is 500", r,
+                       asked[r] - restamped[r]));
+      end
+    end
+    foreach (reread_log[i]) begin
+      if (reread_log[i].peer == 50 && reread_log[i].at < cleared) begin
+        fail($sformatf("re-read of tag %h for peer 50 at cycle %0d, before its bit was cleared", reread_log[i].tag,
+                       reread_log[i].at));
+      end
+    end
+    if (releases_seen != released + 1) begin
+      fail("tile 1 released after the bit was cleared without peer 50");
+    end
+    check_counters();
+
+    // Peer 50 answers
+    for (int r = 2; r < 4; r++) begin
+      tag = make_tag(4'd5, 301, r);
+      send_member(home_port(tag), tag, 50, 0);
+    end
+    drain(5000);
+    if (releases_seen != released + 2) begin
+      fail($sformatf("%0d releases for the two tiles, expected 2", releases_seen - released));
+    end
+    check_counters();
+  endtask
+
+  // Every place that holds a re-read is filled with re-reads of peer 20
+  // behind a held request port: 192 rows of a one-member collective expire,
+  // 32 in each bank. Masking the peer then completes no row while the port
+  // is held, because a bank scans only while its expired register is free.
+  // Once the port is let go, exactly 141 re-reads of the peer are sent,
+  // each once. The release port is held meanwhile, so the slot stays busy
+  // and the egress drops none. The rows then complete by scan.
+  task automatic mask_reread_bound_phase();
+    policy_t silent;
+    longint released;
+    longint resumed;
+    longint last_sent;
+    int sent;
+    bit asked [bit [14:0]];
+
+    write_reg(model.AddrTimeout, 2000);
+    write_reg(model.AddrRetry, 21'h1F_FFFF);
+    model.reread_slack = 8000;
+    silent = manual_policy();
+    silent.respond_reread = 0;
+    released = releases_seen;
+    start_collective(13, 32'h4600_0000, peer_mask(20, 1), 8'h50, 240, 4'd3, 48, 256, silent);
+    wait_posts(13, 192);
+    req_hold = 1;
+    wait_engine(2000 + 1500);
+    if (req_valid !== 1'b1 || req_data[3:0] != 4'h2) begin
+      fail("no re-read waiting at the held request port");
+    end
+
+    // Masked while the port is held
+    write_reg(model.AddrMaskLow, 32'h0010_0000);
+    check_reg(model.AddrMaskLow);
+    wait_engine(2000);
+    if (releases_seen != released) begin
+      fail("row completed by the mask while every bank's expired register waited at the held request port");
+    end
+
+    // Port let go with the release port held
+    rel_hold = 1;
+    reread_log.delete();
+    resumed = cycle;
+    req_hold = 0;
+    begin_step("re-reads queued before the mask", 4000);
+    last_sent = resumed;
+    while (cycle - resumed < 600 || cycle - last_sent < 400) begin
+      @(posedge eng_clk);
+      if (reread_log.size() != 0) begin
+        last_sent = reread_log[reread_log.size() - 1].at;
+      end
+    end
+    step_deadline = 0;
+    sent = reread_log.size();
+    foreach (reread_log[i]) begin
+      if (reread_log[i].peer != 20) begin
+        fail($sformatf("re-read of tag %h for peer %0d, not a member", reread_log[i].tag, reread_log[i].peer));
+      end
+      if (asked.exists(reread_log[i].tag)) begin
+        fail($sformatf("tag %h re-read twice for the masked peer", reread_log[i].tag));
+      end
+      asked[reread_log[i].tag] = 1;
+    end
+    note($sformatf("%0d re-reads of masked peer 20 sent after the port was let go, the last after %0d cycles", sent,
+                   last_sent - resumed));
+    if (sent != 141) begin
+      fail($sformatf("%0d re-reads of the masked peer sent from a full request path, the specification gives 141",
+                     sent));
+    end
+
+    // The rows complete once the release port moves
+    rel_hold = 0;
+    wait_releases(released + 48, 2900);
+    wait_quiet(model.count_lag + 16, 5000);
+    if (reread_log.size() != sent) begin
+      fail($sformatf("%0d more re-reads of the masked peer after the rows completed", reread_log.size() - sent));
+    end
+    write_reg(model.AddrMaskLow, 0);
+    check_counters();
+    drain(10000);
+  endtask
+
+  // Deadline wrap with a masked peer. A filler tile in bank 2 fills the
+  // reissue queue behind a held request port, so bank 2 stops scanning. Two
+  // tiles of peers 40 and 41 in that bank then pass their deadline
+  // unscanned, and peer 40 is masked. W1 has peer 41's records and waits for
+  // peer 40 alone, W2 waits for both. The port is held until 2^21 cycles
+  // past their deadline. W1 then completes at its next scan. W2's rows read
+  // as not expired until NOW wraps past the deadline again, 2^22 cycles
+  // after it, and then only peer 41 is re-read. The run is too long for the
+  // sign-off bench, so it runs on its own.
+  task automatic run_deadline_wrap();
+    policy_t silent;
+    bit [14:0] tag;
+    longint deadline [4];
+    longint last_deadline;
+    longint released;
+    longint resumed;
+    longint asked [4];
+    longint half_cycles;
+    longint wrap_cycles;
+    longint quiet_end;
+
+    half_cycles = longint'(1) << 21;
+    wrap_cycles = longint'(1) << 22;
+    configure(21'h1F_FFFF, 21'h1F_FFFF);
+    model.reread_slack = 3000;
+    silent = manual_policy();
+    silent.respond_reread = 0;
+
+    write_reg(model.AddrTimeout, 2000);
+    start_collective(1, 32'hD000_0000, peer_mask(40, 2), 8'hD1, 6 * 10 + 2, 4'd1, 1, 256, silent);
+    wait_posts(1, 4);
+    start_collective(2, 32'hD100_0000, peer_mask(40, 2), 8'hD2, 6 * 11 + 2, 4'd1, 1, 256, silent);
+    wait_posts(2, 4);
+    last_deadline = 0;
+    for (int r = 0; r < 4; r++) begin
+      tag = make_tag(4'd1, 6 * 10 + 2, r);
+      send_member(home_port(tag), tag, 41, 0);
+      tag = make_tag(4'd1, 6 * 11 + 2, r);
+      deadline[r] = post_cycle[tag] + 2000;
+      if (deadline[r] > last_deadline) begin
+        last_deadline = deadline[r];
+      end
+      asked[r] = -1;
+    end
+    wait_ports_empty(500);
+
+    // Filler with 62 members, which stops bank 2 once the queue is full
+    write_reg(model.AddrTimeout, 50);
+    start_collective(3, 32'hD200_0000, ~peer_mask(40, 2), 8'hD3, 6 * 12 + 2, 4'd1, 1, 256, silent);
+    wait_posts(3, 4);
+    req_hold = 1;
+    wait_engine(1500);
+    if (req_valid !== 1'b1 || req_data[3:0] != 4'h2) begin
+      fail("no re-read waiting at the held request port");
+    end
+    write_reg(model.AddrMaskHigh, 32'h0000_0100);
+    check_reg(model.AddrMaskHigh);
+    released = releases_seen;
+
+    // Held until 2^21 cycles past the deadline
+    while (cycle < last_deadline + half_cycles + 5000) begin
+      wait_engine(1000);
+    end
+    if (releases_seen != released) begin
+      fail("W1 completed by the mask while the request port held bank 2's expired register");
+    end
+    note($sformatf("request port held for %0d cycles past the deadline", cycle - last_deadline));
+
+    // Port let go, and the filler answered
+    reread_log.delete();
+    resumed = cycle;
+    req_hold = 0;
+    respond_all(3);
+    wait_releases(released + 2, 20000);
+    note($sformatf("filler and W1 released %0d cycles after the port was let go", cycle - resumed));
+
+    // W2 waits unasked until NOW wraps past its deadline
+    quiet_end = deadline[0] + wrap_cycles - 32;
+    while (cycle < quiet_end) begin
+      wait_engine(quiet_end - cycle < 1000 ? int'(quiet_end - cycle) : 1000);
+      foreach (reread_log[i]) begin
+        if (reread_log[i].tag[10:8] == 2 && reread_log[i].tag[7:2] == 11) begin
+          fail($sformatf("W2 re-read for peer %0d at cycle %0d, %0d cycles past its deadline, before NOW wrapped",
+                         reread_log[i].peer, reread_log[i].at, reread_log[i].at - deadline[0]));
+        end
+      end
+      reread_log.delete();
+    end
+    if (releases_seen != released + 2) begin
+      fail("W2 released without peer 41");
+    end
+
+    // Only peer 41 is re-read, one sweep after the wrap at most
+    begin_step("W2 re-reads after the wrap", 2000);
+    while (asked[0] < 0 || asked[1] < 0 || asked[2] < 0 || asked[3] < 0) begin
+      @(posedge eng_clk);
+      foreach (reread_log[i]) begin
+        for (int r = 0; r < 4; r++) begin
+          if (reread_log[i].tag == make_tag(4'd1, 6 * 11 + 2, r)) begin
+            if (reread_log[i].peer != 41) begin
+              fail($sformatf("W2 row %0d re-read for peer %0d after the wrap", r, reread_log[i].peer));
+            end
+            if (asked[r] < 0) begin
+              asked[r] = reread_log[i].at;
+            end
+          end
+        end
+      end
+    end
+    step_deadline = 0;
+    for (int r = 0; r < 4; r++) begin
+      note($sformatf("W2 row %0d re-read %0d cycles after its deadline", r, asked[r] - deadline[r]));
+      if (asked[r] < deadline[r] + wrap_cycles - 16 || asked[r] > deadline[r] + wrap_cycles + 256 + 64) begin
+        fail($sformatf("W2 row %0d re-read %0d cycles after its deadline, expected one sweep after 2^22", r,
+                       asked[r] - deadline[r]));
+      end
+    end
+
+    // Peer 41 answers
+    for (int r = 0; r < 4; r++) begin
+      tag = make_tag(4'd1, 6 * 11 + 2, r);
+      send_member(home_port(tag), tag, 41, 0);
+    end
+    wait_releases(released + 3, 2000);
+    write_reg(model.AddrMaskHigh, 0);
+    check_counters();
+  endtask
+
   // Random collectives, records, faults and bus traffic
   task automatic run_random();
     int total;
@@ -3131,6 +4055,9 @@
     real limit_ns;
     void'($value$plusargs("test=%s", test_name));
     limit_ns = test_name == "random" ? 150000.0 : test_name == "doorbell" ? 90000.0 : 60000.0;
+    if (test_name == "deadline_wrap") begin
+      limit_ns = 5600000.0;
+    end
     #(limit_ns);
     fail("watchdog expired");
   end
@@ -3147,7 +4074,7 @@
     end
     note($sformatf("run %s seed %0d, eng_clk %0.3f ns", test_name, seed, eng_period));
     if (!(test_name inside {"smoke", "workload", "latency", "merge", "timeout", "doorbell", "small_group", "checks",
-                            "eng_reset", "fab_reset", "random"})) begin
+                            "eng_reset", "fab_reset", "random", "deadline_wrap"})) begin
       fail($sformatf("unknown run %s", test_name));
     end
     power_up();
@@ -3242,5 +4169,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (powered);
+    if (test_name == "deadline_wrap") begin
+      run_deadline_wrap();
+      finish_run();
+    end
+  end
 
 endmodule
