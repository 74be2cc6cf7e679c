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
@@ -1526,6 +1558,10 @@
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
@@ -1843,6 +1879,8 @@
     gen_lifetime_phase();
     duplicate_at_completion_phase();
     scan_at_completion_phase();
+    mask_late_record_phase();
+    mask_all_members_phase();
     model.count_lag = 400;
   endtask
 
@@ -2386,6 +2424,7 @@
     small_group_phase(14, 64, 64, 1);
     check_all_registers();
     bank_burst_phase();
+    mask_flood_phase();
   endtask
 
   // Each port in turn sends 32 records of one row to one bank, for every
@@ -2561,6 +2600,8 @@
     rel_ready_per_mille = 700;
     start_collective(14, 32'h9000_0000, peer_mask(8, 16), 8'hE1, 0, 4'd1, 32, 256, traffic);
     wait_releases(3, 20000);
+    write_mask(64'h8000_0001_0000_00F0);
+    check_reg(model.AddrMaskLow);
 
     // Posted writes and a read in the request crossing, and more writes
     // arriving while the reset takes hold
@@ -2672,6 +2713,7 @@
     start_collective(15, 32'h9100_0000, peer_mask(30, 5), 8'hE2, 2, 4'd3, 4, 256, traffic);
     drain(20000);
 
+    mask_engine_reset_phase();
     test_mode_phase();
   endtask
 
@@ -2808,6 +2850,8 @@
     wait_transfer(access);
   endtask
 
+  ahb_transfer mask_in_flight;
+
   task automatic run_fab_reset();
     policy_t traffic;
     ahb_transfer pending;
@@ -2821,11 +2865,16 @@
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
@@ -2855,6 +2904,7 @@
     note($sformatf("IRQ_ENABLE write in the first cycle after reset answered %s", access.error ? "ERROR" : "OKAY"));
     wait_link();
     check_reg(model.AddrIrqEnable);
+    mask_after_fabric_reset();
 
     // A counter read in the first cycle
     fabric_reset_pulse(10);
@@ -2897,11 +2947,17 @@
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
@@ -2963,6 +3019,368 @@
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
+  // leave within the specification's 2,900 cycles.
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
   // Random collectives, records, faults and bus traffic
   task automatic run_random();
     int total;
