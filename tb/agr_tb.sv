// Self-checking top-level testbench of agr
`timescale 1ns/1ps

package agr_tb_pkg;

  class ahb_transfer;
    bit        write;
    bit [11:0] address;
    bit [2:0]  size = 3'd2;
    bit [31:0] wdata;
    bit        sequential;
    bit        select = 1;
    int        other_waits;
    bit        checked = 1;
    bit        no_wait;
    bit        doorbell;
    int        answer;
    bit        done;
    bit        error;
    bit        aborted;
    bit        first_error;
    bit [31:0] rdata;
    longint    start_cycle;
    longint    start_engine_edges;
    longint    done_cycle;
    longint    done_engine_edges;
    int        wait_states;
  endclass

endpackage

module agr_tb;

  import agr_tb_pkg::*;

  localparam real HclkPeriod = 2.5;
  localparam real HclkOffset = 0.4;

  // Inputs change this long after the clock edge, so a netlist whose flops
  // sit behind a buffered clock tree still samples the previous value.
  localparam real DriveDelay = 0.1;

  localparam bit [3:0] OpPost = 4'h1;

  // Clocks
  real eng_period = 1.25;
  logic eng_clk = 0;
  logic hclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", eng_period));
    forever begin
      #(eng_period / 2.0);
      eng_clk = ~eng_clk;
    end
  end

  initial begin
    #(HclkOffset);
    forever begin
      #(HclkPeriod / 2.0);
      hclk = ~hclk;
    end
  end

  // Pins
  logic         eng_rst_n = 0;
  logic         hresetn = 0;
  logic         scan_en = 0;
  logic         test_mode = 1;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  logic [3:0]   arr_valid = 0;
  wire  [3:0]   arr_ready;
  logic [127:0] arr_data [4];
  logic [3:0]   next_valid = 0;
  logic [127:0] next_data [4];

  wire          req_valid;
  logic         req_ready = 0;
  wire  [255:0] req_data;

  wire          rel_valid;
  logic         rel_ready = 0;
  wire  [31:0]  rel_data;

  logic         hsel = 0;
  logic [11:0]  haddr = 0;
  logic [1:0]   htrans = 0;
  logic         hwrite = 0;
  logic [2:0]   hsize = 0;
  logic [31:0]  hwdata = 0;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;

  initial begin
    for (int p = 0; p < 4; p++) begin
      arr_data[p] = 0;
      next_data[p] = 0;
    end
  end

  agr dut (
    .eng_clk     (eng_clk),
    .eng_rst_n   (eng_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .arr0_valid  (arr_valid[0]),
    .arr0_ready  (arr_ready[0]),
    .arr0_data   (arr_data[0]),
    .arr1_valid  (arr_valid[1]),
    .arr1_ready  (arr_ready[1]),
    .arr1_data   (arr_data[1]),
    .arr2_valid  (arr_valid[2]),
    .arr2_ready  (arr_ready[2]),
    .arr2_data   (arr_data[2]),
    .arr3_valid  (arr_valid[3]),
    .arr3_ready  (arr_ready[3]),
    .arr3_data   (arr_data[3]),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready),
    .rel_data    (rel_data),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  agr_model model ();

  // Run selection
  string test_name = "smoke";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_F491;
  bit failed = 0;
  bit powered = 0;

  function automatic void fail(string message);
    if (!failed && !model.failed) begin
      $display("BENCH FAIL %s: %s (engine cycle %0d, %0t)", test_name, message, cycle, $realtime);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // xorshift32, so runs repeat whatever the simulator's own generator does
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return random32() % 1000 < per_mille;
  endfunction

  // Record format
  function automatic bit [127:0] with_parity(bit [127:0] data);
    data[31] = ^data[30:0];
    data[63] = ^data[62:32];
    data[95] = ^data[94:64];
    data[127] = ^data[126:96];
    return data;
  endfunction

  function automatic bit [127:0] make_record(int peer, bit [14:0] tag, bit [7:0] coll, int bytes);
    bit [127:0] data;
    data = 0;
    data[3:0] = 4'h1;
    data[13:8] = peer[5:0];
    data[30:16] = tag;
    data[39:32] = coll;
    data[48:40] = bytes[8:0];
    return with_parity(data);
  endfunction

  function automatic bit [14:0] make_tag(bit [3:0] gen, int position, int row);
    return model.position_tag(gen, position % model.Positions, row);
  endfunction

  function automatic bit [31:0] descriptor_word3(bit [7:0] coll, int first, bit [3:0] gen);
    int bank;
    int tile;
    bank = first % model.Banks;
    tile = first / model.Banks;
    return {8'b0, gen, 3'b0, tile[5:0], bank[2:0], coll};
  endfunction

  function automatic int home_port(bit [14:0] tag);
    return (tag[1:0] + tag[10:8]) % 4;
  endfunction

  // Engine clock domain

  longint cycle = 0;
  int eng_low_run = 0;
  int eng_high_run = 0;
  bit eng_reset_certain = 0;
  bit eng_active = 0;
  longint last_activity = 0;

  // Arrival sources
  typedef struct {
    bit [127:0] data;
    longint     not_before;
  } queued_record_t;

  queued_record_t port_queue [4][$];
  int  valid_gap_per_mille = 0;
  longint arrivals_total = 0;
  int  ready_low_run [4];
  int  ready_low_longest = 0;

  // Workload feeding
  bit workload_mode = 0;
  bit [127:0] bank_fifo [8][$];
  int rotation [4];

  // Output sinks
  int  rel_ready_per_mille = 1000;
  int  req_ready_per_mille = 1000;
  bit  rel_hold = 0;
  bit  req_hold = 0;
  bit  prev_req_valid = 0;
  bit  prev_req_ready = 0;
  bit [255:0] prev_req_data = 0;
  bit  prev_rel_valid = 0;
  bit  prev_rel_ready = 0;
  bit [31:0] prev_rel_data = 0;
  longint releases_seen = 0;
  longint posts_seen = 0;
  longint rereads_seen = 0;
  longint req_offer_cycle = 0;

  // Latency measurement
  bit     latency_armed = 0;
  bit     latency_waiting = 0;
  longint latency_start = 0;
  int     latency_worst = 0;
  int     latency_samples = 0;

  // Peers
  typedef struct {
    bit respond;
    bit respond_reread;
    int delay_low;
    int delay_high;
    bit random_port;
    int drop_per_mille;
    int duplicate_per_mille;
    int trouble_per_mille;
    int silent_peer;
  } policy_t;

  policy_t slot_policy [64];
  bit [63:0] sent_bits [bit [14:0]];
  longint    post_cycle [bit [14:0]];
  bit [14:0] slot_tags [64][$];
  bit        tag_homed [bit [14:0]];

  typedef struct {
    bit [14:0] tag;
    int        peer;
    longint    at;
  } reread_log_t;

  reread_log_t reread_log [$];

  // Records of a stale gen that keep one bank's read slots busy
  bit [3:0]  flood_ports = 0;
  bit [2:0]  flood_bank = 0;
  int        flood_count = 0;

  // Posts let through before the request port is held
  longint    post_limit = -1;

  // Test mode entry, timed from the transfer of one record
  bit         entry_pending = 0;
  bit [127:0] entry_record = 0;
  longint     entry_cycle = -1;

  function automatic policy_t default_policy();
    policy_t policy;
    policy.respond = 1;
    policy.respond_reread = 1;
    policy.delay_low = 0;
    policy.delay_high = 8;
    policy.random_port = 0;
    policy.drop_per_mille = 0;
    policy.duplicate_per_mille = 0;
    policy.trouble_per_mille = 0;
    policy.silent_peer = -1;
    return policy;
  endfunction

  function automatic void queue_record(int port, bit [127:0] data, int delay);
    queued_record_t entry;
    entry.data = data;
    entry.not_before = cycle + delay;
    port_queue[port].push_back(entry);
  endfunction

  function automatic int pick_port(policy_t policy, bit [14:0] tag);
    return policy.random_port ? random_range(0, 3) : home_port(tag);
  endfunction

  // A homed row gets every record on one port, so the order in which the
  // bank merges them is the pin order and duplicates can be predicted.
  function automatic void peers_answer_post(bit [255:0] data);
    bit [14:0] tag;
    bit [63:0] mask;
    bit [7:0] coll;
    int length;
    int slot;
    policy_t policy;
    int order [$];
    agr_model_pkg::collective_t owner;
    tag = data[26:12];
    coll = data[11:4];
    length = data[72:64];
    mask = data[191:128];
    owner = model.owner_of(tag);
    slot = owner.slot;
    slot_tags[slot].push_back(tag);
    sent_bits[tag] = 0;
    post_cycle[tag] = cycle;
    policy = slot_policy[slot];
    tag_homed[tag] = !policy.random_port;
    if (!policy.respond) begin
      return;
    end
    for (int peer = 0; peer < 64; peer++) begin
      if (mask[peer] && peer != policy.silent_peer) begin
        order.push_back(peer);
      end
    end
    if (workload_mode) begin
      order.shuffle();
      foreach (order[i]) begin
        bank_fifo[tag[10:8]].push_back(make_record(order[i], tag, coll, length));
        sent_bits[tag][order[i]] = 1;
      end
      return;
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) begin
      int port;
      int delay;
      port = pick_port(policy, tag);
      delay = random_range(policy.delay_low, policy.delay_high);
      if (chance(policy.drop_per_mille)) begin
        continue;
      end
      queue_record(port, make_record(order[i], tag, coll, length), delay);
      sent_bits[tag][order[i]] = 1;
      if (tag_homed[tag] && chance(policy.duplicate_per_mille)) begin
        delay = random_range(policy.delay_low, policy.delay_high + 20);
        queue_record(port, make_record(order[i], tag, coll, length), delay);
      end
    end
    if (tag_homed[tag] && chance(policy.trouble_per_mille)) begin
      queue_trouble(home_port(tag), tag, coll, mask);
    end
  endfunction

  // Records that the checks or the bank must drop or count
  function automatic void queue_trouble(int port, bit [14:0] tag, bit [7:0] coll, bit [63:0] mask);
    bit [127:0] data;
    int peer;
    int kind;
    peer = random_range(0, 63);
    data = make_record(peer, tag, coll, random_range(1, 256));
    kind = random_range(0, 5);
    case (kind)
      0: data[random_range(0, 3) * 32 + 31] ^= 1'b1;
      1: data = with_parity({data[127:15], 1'b1, data[13:0]});
      2: data = with_parity({data[127:4], 4'h3});
      3: data = with_parity({data[127:8], 4'h2, data[3:0]});
      4: data = make_record(peer, {tag[14:11] - 4'd1, tag[10:0]}, coll, 256);
      default: begin
        for (int i = 0; i < 64; i++) begin
          if (!mask[(peer + i) % 64]) begin
            data = make_record((peer + i) % 64, tag, coll, 256);
            break;
          end
        end
      end
    endcase
    queue_record(port, data, random_range(0, 40));
  endfunction

  function automatic void peers_answer_reread(bit [255:0] data);
    bit [14:0] tag;
    int peer;
    int slot;
    policy_t policy;
    agr_model_pkg::collective_t owner;
    tag = data[26:12];
    peer = data[85:80];
    owner = model.owner_of(tag);
    slot = owner.slot;
    policy = slot_policy[slot];
    if (!policy.respond_reread || !sent_bits.exists(tag) || sent_bits[tag][peer]) begin
      return;
    end
    sent_bits[tag][peer] = 1;
    queue_record(tag_homed[tag] ? home_port(tag) : random_range(0, 3),
                 make_record(peer, tag, data[11:4], data[72:64]), random_range(0, 10));
  endfunction

  function automatic bit next_record(int port, output bit [127:0] data);
    if (flood_ports[port]) begin
      data = make_record(flood_count % 64, {4'hF, flood_bank, 8'(flood_count)}, 8'h00, 256);
      flood_count++;
      return 1;
    end
    if (workload_mode && port_queue[port].size() == 0) begin
      for (int i = 0; i < model.Banks; i++) begin
        int bank;
        bank = (rotation[port] + port + i) % model.Banks;
        if (bank_fifo[bank].size() != 0) begin
          data = bank_fifo[bank].pop_front();
          rotation[port] = (rotation[port] + i + 1) % model.Banks;
          return 1;
        end
      end
      return 0;
    end
    if (port_queue[port].size() == 0 || port_queue[port][0].not_before > cycle) begin
      return 0;
    end
    if (chance(valid_gap_per_mille)) begin
      return 0;
    end
    data = port_queue[port].pop_front().data;
    return 1;
  endfunction

  // Sample, check, then drive at each engine edge
  always @(posedge eng_clk) begin
    bit transferred [4];
    bit req_transfer;
    bit rel_transfer;
    cycle++;
    model.cycle = cycle;

    // Reset state of the engine as the pins show it
    if (!eng_rst_n) begin
      if (eng_high_run > 0 || cycle == 1) begin
        eng_low_run = 0;
        model.engine_reset();
      end
      link_expected = 0;
      eng_low_run++;
      eng_high_run = 0;
    end else begin
      eng_high_run++;
    end
    // In test mode the pin drives the reset directly, so it ends with the pin
    eng_reset_certain = eng_low_run >= 4 && (!eng_rst_n || (eng_high_run <= 2 && !test_mode));
    eng_active = eng_rst_n && eng_high_run > 4;

    // Outputs held in reset
    if (eng_reset_certain) begin
      if (arr_ready !== 4'b0) begin
        fail($sformatf("arr_ready %b while the engine is in reset", arr_ready));
      end
      if (req_valid !== 1'b0) begin
        fail("req_valid high while the engine is in reset");
      end
      if (rel_valid !== 1'b0) begin
        fail("rel_valid high while the engine is in reset");
      end
    end

    // Holding rule on both output streams
    if (eng_active && eng_high_run > 5) begin
      if (prev_req_valid && !prev_req_ready && (req_valid !== 1'b1 || req_data !== prev_req_data)) begin
        fail("req_valid or req_data changed while waiting for req_ready");
      end
      if (prev_rel_valid && !prev_rel_ready && (rel_valid !== 1'b1 || rel_data !== prev_rel_data)) begin
        fail("rel_valid or rel_data changed while waiting for rel_ready");
      end
      if (req_valid === 1'bx || rel_valid === 1'bx || arr_ready[0] === 1'bx || arr_ready[1] === 1'bx ||
          arr_ready[2] === 1'bx || arr_ready[3] === 1'bx) begin
        fail("handshake output unknown");
      end
    end

    // Latency, counted to the first edge that sees rel_valid
    if (latency_waiting && rel_valid === 1'b1) begin
      latency_waiting = 0;
      latency_samples++;
      if (cycle - latency_start > latency_worst) begin
        latency_worst = int'(cycle - latency_start);
      end
    end

    // Transfers
    if (req_valid === 1'b1 && (!prev_req_valid || prev_req_ready)) begin
      req_offer_cycle = cycle;
    end
    req_transfer = req_valid === 1'b1 && req_ready;
    rel_transfer = rel_valid === 1'b1 && rel_ready;
    if (eng_rst_n) begin
      if (rel_transfer) begin
        if (rel_data[31:28] != 0) begin
          fail($sformatf("release %h has reserved bits set", rel_data));
        end
        model.release_sent(rel_data);
        releases_seen++;
        last_activity = cycle;
      end
      if (req_transfer) begin
        model.request(req_data, req_offer_cycle);
        last_activity = cycle;
        if (req_data[3:0] == OpPost) begin
          posts_seen++;
          peers_answer_post(req_data);
        end else begin
          reread_log.push_back('{req_data[26:12], int'(req_data[85:80]), cycle});
          rereads_seen++;
          peers_answer_reread(req_data);
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      transferred[p] = arr_valid[p] && arr_ready[p] === 1'b1;
      if (transferred[p]) begin
        arrivals_total++;
        last_activity = cycle;
        if (eng_rst_n) begin
          int result;
          result = model.record(arr_data[p]);
          if (entry_pending && arr_data[p] == entry_record) begin
            entry_pending = 0;
            entry_cycle = cycle + 3;
          end
          if (latency_armed && result == model.RecordTileDone) begin
            latency_start = cycle;
            latency_waiting = 1;
          end
        end
      end
      if (arr_ready[p] === 1'b1 || !eng_active) begin
        ready_low_run[p] = 0;
      end else begin
        ready_low_run[p]++;
        if (ready_low_run[p] > ready_low_longest) begin
          ready_low_longest = ready_low_run[p];
        end
      end
    end

    prev_req_valid = req_valid === 1'b1;
    prev_req_ready = req_ready;
    prev_req_data = req_data;
    prev_rel_valid = rel_valid === 1'b1;
    prev_rel_ready = rel_ready;
    prev_rel_data = rel_data;

    // Drive the arrival ports. A delayed assignment to an indexed element
    // would take its index when it fires, so each port is written by name.
    for (int p = 0; p < 4; p++) begin
      if (!arr_valid[p] || transferred[p]) begin
        bit [127:0] data;
        if (next_record(p, data)) begin
          next_valid[p] = 1;
          next_data[p] = data;
        end else begin
          next_valid[p] = 0;
          next_data[p] = with_parity({random32(), random32(), random32(), random32()});
        end
      end
    end
    arr_valid <= #(DriveDelay) next_valid;
    arr_data[0] <= #(DriveDelay) next_data[0];
    arr_data[1] <= #(DriveDelay) next_data[1];
    arr_data[2] <= #(DriveDelay) next_data[2];
    arr_data[3] <= #(DriveDelay) next_data[3];

    // Drive the sink readies
    rel_ready <= #(DriveDelay) !rel_hold && chance(rel_ready_per_mille);
    req_ready <= #(DriveDelay) !req_hold && chance(req_ready_per_mille) &&
                 (post_limit < 0 || posts_seen < post_limit);

    // Test mode rises in the cycle of the timed record's merge
    if (cycle == entry_cycle) begin
      test_mode <= #(DriveDelay) 1'b1;
    end
  end

  // AHB-Lite master

  longint hclk_cycle = 0;
  int fab_low_run = 0;
  int fab_high_run = 0;
  bit fab_reset_certain = 0;
  bit link_expected = 0;

  ahb_transfer ahb_queue [$];
  ahb_transfer address_phase = null;
  ahb_transfer data_phase = null;
  bit data_phase_to_dut = 0;
  bit idle_selected = 0;
  logic other_ready = 1;
  int other_wait_left = 0;
  bit ahb_idle_select = 0;
  longint last_busy_hclk = 0;

  assign hready = data_phase_to_dut ? hreadyout : other_ready;

  // Bus values for the next cycle, driven at the end of the hclk process
  logic        next_hsel = 0;
  logic [11:0] next_haddr = 0;
  logic [1:0]  next_htrans = 0;
  logic        next_hwrite = 0;
  logic [2:0]  next_hsize = 0;
  logic [31:0] next_hwdata = 0;

  function automatic void ahb_drive_address(ahb_transfer access);
    if (access == null) begin
      next_htrans = 2'b00;
      next_hsel = ahb_idle_select && chance(500);
      next_haddr = 12'(random32()) & 12'hFFC;
      next_hwrite = random32() % 2;
      next_hsize = 3'd2;
      return;
    end
    next_hsel = access.select;
    next_haddr = access.address;
    next_htrans = access.sequential ? 2'b11 : 2'b10;
    next_hwrite = access.write;
    next_hsize = access.size;
  endfunction

  function automatic void ahb_abort();
    if (address_phase != null) begin
      address_phase.aborted = 1;
      address_phase.done = 1;
    end
    if (data_phase != null) begin
      data_phase.aborted = 1;
      data_phase.done = 1;
    end
    if (model.tentative_id >= 0) begin
      fail("fabric reset with a doorbell outstanding");
    end
    address_phase = null;
    data_phase = null;
  endfunction

  function automatic void ahb_start_data_phase(ahb_transfer access);
    access.start_cycle = cycle;
    access.start_engine_edges = eng_high_run;
    access.wait_states = 0;
    if (access.write) begin
      next_hwdata = access.wdata;
    end else begin
      next_hwdata = random32();
    end
    if (access.select && access.write && access.address == model.AddrDoorbell && access.size == 3'd2) begin
      access.doorbell = 1;
      access.answer = model.doorbell_begin(access.wdata[5:0]);
    end
  endfunction

  function automatic void ahb_finish(ahb_transfer access, bit error, bit [31:0] rdata);
    access.error = error;
    access.rdata = rdata;
    access.done_cycle = cycle;
    access.done_engine_edges = eng_high_run;
    if (access.doorbell) begin
      if (access.checked) begin
        if (access.answer == model.AnswerOkay && error) begin
          fail($sformatf("doorbell for slot %0d answered ERROR, the model expects OKAY", access.wdata[5:0]));
        end
        if (access.answer == model.AnswerError && !error) begin
          fail($sformatf("doorbell for slot %0d answered OKAY, the model expects ERROR", access.wdata[5:0]));
        end
      end
      model.doorbell_end(!error);
    end else if (access.select && access.write && !error) begin
      model.register_write(access.address, access.wdata);
    end
    if (access.select && access.checked) begin
      check_response(access);
    end
    access.done = 1;
  endfunction

  function automatic void check_response(ahb_transfer access);
    agr_model_pkg::read_expect_t expected;
    bit bad_form;
    bad_form = access.size != 3'd2 || access.address[1:0] != 0;
    if (access.no_wait && access.wait_states != 0) begin
      fail($sformatf("posted write to %h took %0d wait states", access.address, access.wait_states));
    end
    if (access.write) begin
      if (bad_form && !access.error) begin
        fail($sformatf("write to %h with hsize %0d answered OKAY", access.address, access.size));
      end
      if (!bad_form && !access.doorbell && access.error) begin
        fail($sformatf("posted write to %h answered ERROR", access.address));
      end
      return;
    end
    expected = model.register_read(access.address, access.start_cycle);
    if (bad_form) begin
      expected.error = 1;
    end
    if (expected.skip && !bad_form) begin
      return;
    end
    if (expected.error) begin
      if (!access.error) begin
        fail($sformatf("read of %h answered OKAY, expected ERROR", access.address));
      end
      return;
    end
    if (access.error) begin
      fail($sformatf("read of %h answered ERROR", access.address));
      return;
    end
    if (expected.status) begin
      if (access.rdata !== 32'h1) begin
        fail($sformatf("STATUS read %h, expected 1 (link up, engine running)", access.rdata));
      end
      return;
    end
    if (expected.now) begin
      check_now(access);
      return;
    end
    if (expected.counter) begin
      bit [15:0] value;
      value = access.rdata[15:0];
      if (access.rdata[31:16] != 0 || 16'(value - expected.low) > 16'(expected.high - expected.low)) begin
        fail($sformatf("counter %h read %0d, expected %0d to %0d", access.address, access.rdata, expected.low,
                       expected.high));
      end
      return;
    end
    if ((access.rdata & expected.care) !== (expected.value & expected.care)) begin
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", access.address, access.rdata, expected.value,
                     expected.care));
    end
  endfunction

  // NOW counts engine cycles from the end of reset, which the pin shows two
  // or three edges early.
  function automatic void check_now(ahb_transfer access);
    longint low;
    longint span;
    bit [21:0] offset;
    if (access.done_engine_edges < access.start_engine_edges) begin
      return;
    end
    low = access.start_engine_edges - 5;
    span = access.done_engine_edges - access.start_engine_edges + 6;
    offset = access.rdata[21:0] - 22'(low);
    if (access.rdata[31:22] != 0 || offset > span) begin
      fail($sformatf("NOW read %0d, expected %0d to %0d", access.rdata, low, low + span));
    end
  endfunction

  always @(posedge hclk) begin
    bit ready_now;
    hclk_cycle++;

    if (!hresetn) begin
      if (fab_high_run > 0 || hclk_cycle == 1) begin
        fab_low_run = 0;
      end
      link_expected = 0;
      fab_low_run++;
      fab_high_run = 0;
    end else begin
      fab_high_run++;
    end
    fab_reset_certain = fab_low_run >= 4 && !hresetn;

    // Outputs held in reset
    if (fab_reset_certain) begin
      if (hreadyout !== 1'b1) begin
        fail("hreadyout low while the fabric side is in reset");
      end
    end
    if (fab_low_run >= 4 && (!hresetn || fab_high_run <= 2) && irq !== 1'b0) begin
      fail("irq high while the fabric side is in reset");
    end

    // Interrupt level
    if (hresetn && fab_high_run > 24 && link_expected) begin
      if (cycle - model.irq_change_cycle > 48 && irq !== model.irq_level) begin
        fail($sformatf("irq is %b, the model expects %b (IRQ_STATUS %b, IRQ_ENABLE %b)", irq, model.irq_level,
                       model.irq_status, model.irq_enable));
      end
    end

    if (!hresetn) begin
      ahb_abort();
      data_phase_to_dut <= #(DriveDelay) 0;
      other_ready <= #(DriveDelay) 1;
      next_htrans = 2'b00;
      next_hsel = 0;
    end else begin
      ready_now = hready;
      if (data_phase != null) begin
        last_busy_hclk = hclk_cycle;
      end

      // Data phase
      if (data_phase != null) begin
        if (!data_phase.select) begin
          if (ready_now) begin
            ahb_finish(data_phase, 0, 0);
            data_phase = null;
          end
        end else if (hreadyout !== 1'b1) begin
          data_phase.wait_states++;
          if (hresp === 1'b1) begin
            if (data_phase.first_error) begin
              fail("hresp high with hreadyout low for two cycles");
            end
            data_phase.first_error = 1;
          end else if (data_phase.first_error) begin
            fail("ERROR response without its second cycle");
          end
          if (data_phase.wait_states > 4000) begin
            fail($sformatf("AHB access to %h held for 4000 cycles", data_phase.address));
          end
        end else begin
          if (hresp === 1'b1 && !data_phase.first_error) begin
            fail("ERROR response in one cycle");
          end
          if (hresp !== 1'b1 && data_phase.first_error) begin
            fail("ERROR response without its second cycle");
          end
          ahb_finish(data_phase, hresp === 1'b1, hrdata);
          data_phase = null;
        end
      end else if (idle_selected && hresetn && fab_high_run > 3) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail("IDLE transfer not answered OKAY with no wait state");
        end
      end

      // Address phase
      if (ready_now) begin
        data_phase = address_phase;
        address_phase = null;
        idle_selected <= 0;
        if (data_phase != null) begin
          ahb_start_data_phase(data_phase);
          data_phase_to_dut <= #(DriveDelay) data_phase.select;
          other_wait_left = data_phase.select ? 0 : data_phase.other_waits;
          other_ready <= #(DriveDelay) data_phase.select || data_phase.other_waits == 0;
        end else begin
          data_phase_to_dut <= #(DriveDelay) hsel;
          idle_selected <= hsel;
          other_ready <= #(DriveDelay) 1;
        end
        if (ahb_queue.size() != 0 && hresetn) begin
          address_phase = ahb_queue.pop_front();

          // A posted write after a long idle stretch finds the request crossing empty
          if (address_phase.write && address_phase.select && address_phase.checked && address_phase.size == 3'd2 &&
              address_phase.address[1:0] == 0 && address_phase.address != model.AddrDoorbell && link_expected &&
              data_phase == null && hclk_cycle - last_busy_hclk > 16) begin
            address_phase.no_wait = 1;
          end
        end
        ahb_drive_address(address_phase);
      end else if (data_phase != null && !data_phase.select) begin
        other_wait_left--;
        other_ready <= #(DriveDelay) (other_wait_left <= 0);
      end
    end

    hsel <= #(DriveDelay) next_hsel;
    haddr <= #(DriveDelay) next_haddr;
    htrans <= #(DriveDelay) next_htrans;
    hwrite <= #(DriveDelay) next_hwrite;
    hsize <= #(DriveDelay) next_hsize;
    hwdata <= #(DriveDelay) next_hwdata;
  end

  // Every waiting task is expanded at each call, so it stays small and a
  // single process reports the step that timed out.
  string  step = "";
  longint step_deadline = 0;

  always @(posedge eng_clk) begin
    if (step_deadline != 0 && cycle > step_deadline) begin
      fail($sformatf("timed out: %s (%0d posts and %0d releases owed, %0d slots busy, %0d releases seen)", step,
                     model.posts.size(), model.releases_owed, model.active_collectives(), releases_seen));
    end
  end

  function automatic void begin_step(string what, int limit);
    step = what;
    step_deadline = cycle + limit;
  endfunction

  task automatic ahb_run(ahb_transfer access);
    ahb_queue.push_back(access);
    wait_transfer(access);
  endtask

  function automatic ahb_transfer new_transfer(bit write, bit [11:0] address, bit [31:0] data);
    ahb_transfer access;
    access = new;
    access.write = write;
    access.address = address;
    access.wdata = data;
    return access;
  endfunction

  // Queue a transfer without waiting for it
  function automatic ahb_transfer push_transfer(bit write, bit [11:0] address, bit [31:0] data);
    ahb_transfer access;
    access = new_transfer(write, address, data);
    ahb_queue.push_back(access);
    return access;
  endfunction

  task automatic wait_transfer(ahb_transfer access);
    while (!access.done) begin
      @(posedge hclk);
    end
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data);
    ahb_transfer access;
    access = new_transfer(1, address, data);
    ahb_run(access);
  endtask

  task automatic check_reg(bit [11:0] address);
    ahb_run(new_transfer(0, address, 0));
  endtask

  task automatic ring(int slot, output bit okay);
    ahb_transfer access;
    access = new_transfer(1, model.AddrDoorbell, slot);
    ahb_run(access);
    okay = !access.error;
  endtask

  task automatic ring_expect(int slot, bit okay);
    bit answer;
    ring(slot, answer);
    if (answer != okay) begin
      fail($sformatf("doorbell for slot %0d answered %s", slot, answer ? "OKAY" : "ERROR"));
    end
  endtask

  // Test steps

  task automatic wait_engine(int cycles);
    repeat (cycles) begin
      @(posedge eng_clk);
    end
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) begin
      @(posedge hclk);
    end
  endtask

  // Both resets from power-up, with test_mode briefly high while the pins are low
  task automatic power_up();
    eng_rst_n = 0;
    hresetn = 0;
    test_mode = 1;
    wait_engine(6);
    test_mode = 0;
    wait_engine(14);
    #0.37;
    hresetn = 1;
    wait_engine(3);
    #0.21;
    eng_rst_n = 1;
    wait_link();
  endtask

  // The crossings come up at most 16 hclk cycles after the later internal
  // release, which follows its pin by up to three edges.
  realtime reset_rise = 0;

  always @(posedge eng_rst_n or posedge hresetn) begin
    reset_rise = $realtime;
  end

  // Poll STATUS until the crossings are up
  task automatic wait_link();
    ahb_transfer access;
    int polls;
    polls = 0;
    forever begin
      access = new_transfer(0, model.AddrStatus, 0);
      access.checked = 0;
      ahb_run(access);
      if (access.error) begin
        fail("STATUS read answered ERROR");
      end
      if (access.rdata[31:2] != 0) begin
        fail($sformatf("STATUS read %h has unused bits set", access.rdata));
      end
      if (access.rdata[0]) begin
        break;
      end
      polls++;
      if ($realtime - reset_rise > (3 + 16 + 4) * HclkPeriod) begin
        fail($sformatf("crossings still held %0.1f ns after both resets ended", $realtime - reset_rise));
      end

      // While held, any other access is refused
      if (polls == 2) begin
        access = new_transfer(0, model.AddrId, 0);
        access.checked = 0;
        ahb_run(access);
        if (!access.error && !access.aborted) begin
          access = new_transfer(0, model.AddrStatus, 0);
          access.checked = 0;
          ahb_run(access);
          if (!access.rdata[0]) begin
            fail("ID read answered OKAY while the crossings were held");
          end
        end
      end
    end
    if (access.rdata[1]) begin
      fail("STATUS shows the engine in reset with the link up");
    end
    link_expected = 1;
  endtask

  task automatic configure(bit [20:0] timeout, bit [20:0] retry);
    void'(push_transfer(1, model.AddrTimeout, timeout));
    void'(push_transfer(1, model.AddrRetry, retry));
    void'(push_transfer(1, model.AddrIrqEnable, 3));
    void'(push_transfer(1, model.AddrCtrl, 1));
    wait_transfer(push_transfer(0, model.AddrCtrl, 0));
  endtask

  task automatic write_descriptor(int slot, bit [31:0] base, bit [63:0] mask, bit [7:0] coll, int first,
                                  bit [3:0] gen, int tiles, int last_length);
    bit [31:0] word [8];
    word[0] = base;
    word[1] = mask[31:0];
    word[2] = mask[63:32];
    word[3] = descriptor_word3(coll, first, gen);
    word[4] = {8'b0, 8'(last_length - 1), 7'b0, 9'(tiles - 1)};
    word[5] = random32();
    word[6] = random32();
    word[7] = random32();
    push_descriptor(slot, word);
    wait_transfer(push_transfer(0, model.AddrId, 0));
  endtask

  function automatic void push_descriptor(int slot, bit [31:0] word [8]);
    for (int i = 0; i < 8; i++) begin
      void'(push_transfer(1, model.AddrStage + 12'(4 * i), word[i]));
    end
    void'(push_transfer(1, model.AddrCommit, slot));
  endfunction

  task automatic write_descriptor_words(int slot, bit [31:0] base, bit [63:0] mask, bit [31:0] word3,
                                        bit [31:0] word4);
    bit [31:0] word [8];
    word = '{base, mask[31:0], mask[63:32], word3, word4, 0, 0, 0};
    push_descriptor(slot, word);
    wait_transfer(push_transfer(0, model.AddrId, 0));
  endtask

  task automatic start_collective(int slot, bit [31:0] base, bit [63:0] mask, bit [7:0] coll, int first,
                                  bit [3:0] gen, int tiles, int last_length, policy_t policy);
    bit okay;
    slot_policy[slot] = policy;
    slot_tags[slot].delete();
    write_descriptor(slot, base, mask, coll, first, gen, tiles, last_length);
    ring(slot, okay);
    if (!okay) begin
      fail($sformatf("doorbell for slot %0d refused", slot));
    end
  endtask

  task automatic wait_posts(int slot, int count);
    begin_step("posts", 40000);
    while (slot_tags[slot].size() < count) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;
  endtask

  function automatic bit ports_empty();
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() != 0 || arr_valid[p]) begin
        return 0;
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (bank_fifo[b].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_ports_empty(int limit);
    begin_step("records queued at the ports", limit);
    while (!ports_empty()) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;
  endtask

  task automatic wait_quiet(int quiet_cycles, int limit);
    begin_step("quiet ports", limit);
    while (!ports_empty() || cycle - last_activity < quiet_cycles) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;
  endtask

  // Everything posted, released and counted
  function automatic bit drained();
    return ports_empty() && model.posts.size() == 0 && model.releases_owed == 0 && model.active_collectives() == 0 &&
           cycle - last_activity >= model.count_lag + 16;
  endfunction

  task automatic drain(int limit);
    begin_step("drain", limit);
    while (!drained()) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;
  endtask

  // Every register except the staging words
  function automatic ahb_transfer push_reads(bit [11:0] first, int count);
    ahb_transfer access;
    for (int i = 0; i < count; i++) begin
      access = push_transfer(0, first + 12'(4 * i), 0);
    end
    return access;
  endfunction

  task automatic check_all_registers();
    wait_transfer(push_reads(model.AddrId, 17));
  endtask

  task automatic check_counters();
    wait_transfer(push_reads(model.AddrCountCheck, 5));
  endtask

  task automatic clear_irq();
    void'(push_transfer(1, model.AddrIrqStatus, 3));
    wait_transfer(push_transfer(0, model.AddrIrqStatus, 0));
  endtask

  task automatic finish_run();
    drain(200000);
    check_all_registers();
    wait_hclk(40);
    if (failed || model.failed) begin
      $finish;
    end
    note($sformatf("%0d records (%0d check, %0d tag, %0d duplicate), %0d posts, %0d re-reads, %0d releases",
                   arrivals_total, model.count_total[model.CountCheck], model.count_total[model.CountTag],
                   model.count_total[model.CountDuplicate], posts_seen, rereads_seen, releases_seen));
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs

  // Send one member's record and remember it, so a re-read is not answered twice
  task automatic send_member(int port, bit [14:0] tag, int peer, int delay);
    agr_model_pkg::collective_t collective;
    collective = model.owner_of(tag);
    sent_bits[tag][peer] = 1;
    queue_record(port, make_record(peer, tag, collective.coll, 256), delay);
  endtask

  task automatic respond_all(int slot);
    foreach (slot_tags[slot][i]) begin
      bit [14:0] tag;
      agr_model_pkg::collective_t collective;
      tag = slot_tags[slot][i];
      collective = model.owner_of(tag);
      for (int peer = 0; peer < 64; peer++) begin
        if (collective.mask[peer] && !sent_bits[tag][peer]) begin
          send_member(home_port(tag), tag, peer, random_range(0, 4));
        end
      end
    end
  endtask

  function automatic policy_t manual_policy();
    policy_t policy;
    policy = default_policy();
    policy.respond = 0;
    return policy;
  endfunction

  function automatic bit [63:0] peer_mask(int first_peer, int count);
    bit [63:0] mask;
    mask = 0;
    for (int i = 0; i < count; i++) begin
      mask[(first_peer + i) % 64] = 1;
    end
    return mask;
  endfunction

  task automatic wait_releases(longint count, int limit);
    begin_step("releases", limit);
    while (releases_seen < count) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;
  endtask

  // Registers, one small collective, and a second use of its slot
  task automatic run_smoke();
    ahb_transfer access;
    ahb_transfer burst [$];
    policy_t policy;

    // Reset values
    check_all_registers();
    for (int i = 0; i < 8; i++) begin
      check_reg(model.AddrStage + 12'(4 * i));
    end

    // Field widths
    write_reg(model.AddrCtrl, 32'hFFFF_FFFE);
    check_reg(model.AddrCtrl);
    write_reg(model.AddrTimeout, 32'hFFFF_FFFF);
    check_reg(model.AddrTimeout);
    write_reg(model.AddrRetry, 32'hABCD_E123);
    check_reg(model.AddrRetry);
    write_reg(model.AddrIrqEnable, 32'hFFFF_FFFC);
    check_reg(model.AddrIrqEnable);
    write_reg(model.AddrIrqEnable, 32'hFFFF_FFFF);
    check_reg(model.AddrIrqEnable);
    write_reg(model.AddrIrqEnable, 0);
    for (int i = 0; i < 8; i++) begin
      write_reg(model.AddrStage + 12'(4 * i), random32());
    end
    for (int i = 7; i >= 0; i--) begin
      check_reg(model.AddrStage + 12'(4 * i));
    end

    // Read-only and unmapped addresses
    write_reg(model.AddrId, 0);
    write_reg(model.AddrStatus, 32'hFFFF_FFFF);
    write_reg(model.AddrBusyLow, 32'hFFFF_FFFF);
    write_reg(model.AddrCountCheck, 5);
    write_reg(model.AddrCountRelease, 5);
    write_reg(model.AddrNow, 0);
    write_reg(12'h044, 1);
    write_reg(12'h0FC, 1);
    write_reg(12'h120, 1);
    write_reg(12'hFFC, 1);
    check_all_registers();
    check_reg(12'h044);
    check_reg(12'h0FC);
    check_reg(12'h120);
    check_reg(12'h800);
    check_reg(12'hFFC);

    // Sizes and alignment
    access = new_transfer(0, 12'h006, 0);
    ahb_run(access);
    access = new_transfer(0, model.AddrId, 0);
    access.size = 3'd0;
    ahb_run(access);
    access = new_transfer(1, model.AddrCtrl, 1);
    access.size = 3'd1;
    ahb_run(access);
    access = new_transfer(1, model.AddrCtrl, 1);
    access.size = 3'd3;
    ahb_run(access);
    access = new_transfer(1, model.AddrTimeout + 12'h2, 7);
    ahb_run(access);
    check_reg(model.AddrCtrl);
    check_reg(model.AddrTimeout);

    // Transfers to another slave, and a burst with no idle cycles
    access = new_transfer(1, model.AddrCtrl, 1);
    access.select = 0;
    access.other_waits = 3;
    ahb_run(access);
    check_reg(model.AddrCtrl);
    burst.push_back(new_transfer(0, model.AddrId, 0));
    burst.push_back(new_transfer(1, model.AddrStage, 32'hCAFE_0001));
    burst.push_back(new_transfer(1, model.AddrStage + 12'h4, 32'hCAFE_0002));
    burst[2].sequential = 1;
    access = new_transfer(1, model.AddrCtrl, 1);
    access.select = 0;
    access.other_waits = 2;
    burst.push_back(access);
    burst.push_back(new_transfer(0, model.AddrStage + 12'h4, 0));
    burst.push_back(new_transfer(0, model.AddrStage, 0));
    burst[5].sequential = 1;
    burst.push_back(new_transfer(1, model.AddrIrqEnable, 2));
    burst.push_back(new_transfer(0, model.AddrIrqEnable, 0));
    burst.push_back(new_transfer(0, 12'h200, 0));
    burst.push_back(new_transfer(0, model.AddrCtrl, 0));
    foreach (burst[i]) begin
      ahb_queue.push_back(burst[i]);
    end
    ahb_run(new_transfer(0, model.AddrRetry, 0));

    // A long burst of posted writes
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++) begin
        access = push_transfer(1, model.AddrStage + 12'(4 * i), random32());
        access.sequential = i != 0;
      end
      void'(push_transfer(1, model.AddrIrqEnable, round));
    end
    wait_transfer(push_reads(model.AddrStage, 8));
    check_reg(model.AddrIrqEnable);
    ahb_idle_select = 1;
    wait_hclk(20);
    access = new_transfer(1, model.AddrStage + 12'h8, 32'h1234_5678);
    access.no_wait = 1;
    ahb_run(access);
    check_reg(model.AddrStage + 12'h8);
    write_reg(model.AddrIrqEnable, 0);

    // NOW advances with the engine clock
    check_reg(model.AddrNow);
    wait_engine(300);
    check_reg(model.AddrNow);

    // A doorbell while ENABLE is 0
    write_descriptor(3, 32'h1000_0000, peer_mask(1, 3), 8'h5A, 5, 4'd2, 2, 100);
    ring_expect(3, 0);
    check_reg(model.AddrBusyLow);

    // One small collective end to end
    configure(21'h1F_FFFF, 21'h1F_FFFF);
    policy = default_policy();
    policy.random_port = 1;
    start_collective(3, 32'h1000_0000, 64'h0000_0100_0002_0002, 8'h5A, 5, 4'd2, 2, 100, policy);
    check_reg(model.AddrBusyLow);
    drain(20000);
    check_all_registers();
    if (irq !== 1'b1) begin
      fail("irq low after a collective completed with DONE enabled");
    end
    clear_irq();
    wait_hclk(30);

    // The same slot again, with positions and addresses that wrap
    start_collective(3, 32'hFFFF_FE00, 64'h8000_0000_0000_0001, 8'hA5, 382, 4'd3, 3, 256, policy);
    drain(20000);
    check_all_registers();
    clear_irq();
  endtask

  // Steady-state window, while every bank has records waiting
  int     window_state = 0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_arrivals = 0;

  always @(posedge eng_clk) begin
    bit all_busy;
    all_busy = 1;
    for (int b = 0; b < model.Banks; b++) begin
      all_busy &= bank_fifo[b].size() != 0;
    end
    if (window_state == 1 && all_busy && arrivals_total >= 512) begin
      window_state = 2;
      window_start = cycle;
      window_arrivals = arrivals_total;
    end else if (window_state == 2 && !all_busy && model.posts.size() == 0) begin
      window_state = 3;
      window_end = cycle;
      window_arrivals = arrivals_total - window_arrivals;
    end
  end

  // Sustained four-port load over all banks with 64-member groups, and one
  // silent peer whose rows only the forced scans can reach
  task automatic run_workload();
    policy_t policy;
    policy_t silent;
    real rate;

    configure(21'h1F_FFFF, 21'h1F_FFFF);
    workload_mode = 1;
    window_state = 1;
    policy = default_policy();
    for (int c = 0; c < 4; c++) begin
      start_collective(c, 32'h2000_0000 + 32'(c) * 32'h0010_0000, '1, 8'(8'h40 + c), 12 * c, 4'd1, 12, 256,
                       policy);
    end

    // Once every workload row is armed, a short timeout for the silent peer
    begin_step("workload posts", 20000);
    while (model.posts.size() != 0 || window_state != 2) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;
    write_reg(model.AddrTimeout, 300);
    silent = default_policy();
    silent.silent_peer = 1;
    start_collective(4, 32'h2800_0000, peer_mask(0, 2), 8'h44, 66, 4'd1, 1, 256, silent);

    begin_step("workload window", 40000);
    while (window_state != 3) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;
    rate = real'(window_arrivals) / real'(window_end - window_start);
    note($sformatf("workload window: %0d records in %0d cycles", window_arrivals, window_end - window_start));
    $display("FIGURE arrivals_per_cycle %.2f", rate);
    if (reread_log.size() == 0 || reread_log[0].at > window_end) begin
      fail("no re-read of the silent peer while the banks were loaded");
    end
    drain(40000);
    workload_mode = 0;
    if (releases_seen != 49) begin
      fail($sformatf("%0d releases, expected 49", releases_seen));
    end
    if (rate < model.ArrivalGoal) begin
      fail($sformatf("%.2f records per cycle, the specification asks for %.2f", rate, model.ArrivalGoal));
    end
  endtask

  // Record to release without contention, over every slot alignment
  task automatic run_latency();
    policy_t policy;
    int tiles;
    longint start;
    longint target;
    bit [14:0] tag;
    int last_row;
    int port;

    tiles = 128;
    configure(21'h1F_FFFF, 21'h1F_FFFF);
    policy = manual_policy();
    start_collective(9, 32'h0800_0000, 64'h1 << 37, 8'h77, 0, 4'd5, tiles, 200, policy);
    wait_posts(9, 4 * tiles);

    // Three rows of every tile complete, the fourth waits for one record
    for (int k = 0; k < tiles; k++) begin
      last_row = k % 4;
      for (int r = 0; r < 4; r++) begin
        if (r != last_row) begin
          send_member(random_range(0, 3), make_tag(4'd5, k, r), 37, 0);
        end
      end
    end
    wait_quiet(200, 20000);
    if (releases_seen != 0) begin
      fail("release before any tile was complete");
    end

    // The completing record of tile k transfers at start + 37k, which
    // sweeps all 128 alignments modulo 128.
    latency_armed = 1;
    start = cycle + 40;
    for (int k = 0; k < tiles; k++) begin
      target = start + 37 * k;
      while (cycle < target - 4) begin
        @(posedge eng_clk);
      end
      tag = make_tag(4'd5, k, k % 4);
      port = (k / 4) % 4;
      sent_bits[tag][37] = 1;
      queue_record(port, make_record(37, tag, 8'h77, 256), int'(target - 1 - cycle));
      wait_releases(k + 1, 200);
      if (latency_waiting) begin
        fail("release transferred before rel_valid was seen");
      end
    end
    latency_armed = 0;
    if (latency_samples != tiles) begin
      fail($sformatf("%0d latency samples, expected %0d", latency_samples, tiles));
    end
    note($sformatf("latency over %0d alignments: worst %0d cycles", tiles, latency_worst));
    $display("FIGURE release_latency_cycles %0d", latency_worst);
    if (latency_worst > 11) begin
      fail($sformatf("release latency %0d cycles, the specification allows 11", latency_worst));
    end

    forced_scan_phase();
    forced_scan_period_phase();
  endtask

  // First scan of a bank, seen as its first re-read. TIMEOUT is 1, so the
  // scan finds the row expired.
  task automatic first_reread(int bank, output bit [14:0] tag, output longint at);
    begin_step($sformatf("first re-read from bank %0d", bank), 1500);
    forever begin
      foreach (reread_log[i]) begin
        if (reread_log[i].tag[10:8] == bank) begin
          tag = reread_log[i].tag;
          at = reread_log[i].at;
          step_deadline = 0;
          return;
        end
      end
      @(posedge eng_clk);
    end
  endtask

  // Row under the scan pointer of a bank that has scanned nothing since
  // reset, taken from another such bank's first scan. The re-read latency
  // is left out, so the true pointer is a few rows further on.
  function automatic int pointer_row(int reference_row, longint reference_at);
    return int'((longint'(reference_row) + cycle - reference_at + 256 * 64) % 256);
  endfunction

  task automatic wait_pointer(int row, int reference_row, longint reference_at);
    begin_step("scan pointer", 600);
    while (pointer_row(reference_row, reference_at) != row) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;
  endtask

  task automatic ring_pointer_clear(int slot, bit [31:0] base, int position, bit [3:0] gen, policy_t policy,
                                    int reference_row, longint reference_at);
    bit okay;
    slot_policy[slot] = policy;
    slot_tags[slot].delete();
    write_descriptor(slot, base, peer_mask(12, 1), 8'(8'hA0 + slot), position, gen, 1, 256);

    // The pointer has just passed the tile, so the rows are armed long
    // before it comes round again.
    wait_pointer((4 * (position / model.Banks) + 16) % 256, reference_row, reference_at);
    ring(slot, okay);
    if (!okay) begin
      fail($sformatf("doorbell for slot %0d refused", slot));
    end
    wait_posts(slot, 4);
  endtask

  // After an engine reset, bank 2 is kept busy by a stream of stale records
  // from the moment its scan pointer reaches its first armed row. The scan
  // must then wait out 63 arrival slots and take the 64th. Banks 0 and 1
  // scan their first row at once, being idle, and give the pointer's phase.
  task automatic forced_scan_phase();
    policy_t manual;
    bit [14:0] tag;
    bit [14:0] reference_tag;
    longint at;
    longint reference_at;
    int first_row;
    int offset;
    int held;

    @(posedge eng_clk);
    #0.3;
    eng_rst_n = 0;
    wait_engine(8);
    #0.2;
    eng_rst_n = 1;
    wait_link();
    configure(21'd1, 21'h1F_FFFF);
    manual = manual_policy();
    manual.respond_reread = 0;
    reread_log.delete();

    // Rough phase from bank 0, which may meet its own arms
    start_collective(20, 32'hC000_0000, peer_mask(12, 1), 8'hB4, 6 * 10, 4'd2, 1, 256, manual);
    wait_posts(20, 4);
    first_reread(0, reference_tag, reference_at);

    // Exact phase from bank 1, rung while its pointer is clear of the tile
    reread_log.delete();
    ring_pointer_clear(21, 32'hC100_0000, 6 * 20 + 1, 4'd3, manual, reference_tag[7:0], reference_at);
    first_reread(1, tag, at);
    offset = int'((at - reference_at - (longint'(tag[7:0]) - longint'(reference_tag[7:0])) + 256 * 64) % 256);
    if (offset != 0 && offset != 1) begin
      fail($sformatf("scan pointers of banks 0 and 1 differ by %0d rows after reset", offset));
    end
    reference_tag = tag;
    reference_at = at;

    // Bank 2 under the stale records
    reread_log.delete();
    flood_bank = 3'd2;
    flood_ports = 4'b0011;
    first_row = 4 * 40;
    ring_pointer_clear(22, 32'hC200_0000, 6 * 40 + 2, 4'd6, manual, reference_tag[7:0], reference_at);
    first_reread(2, tag, at);
    flood_ports = 0;
    if (tag[7:0] != first_row) begin
      fail($sformatf("first scan of bank 2 found row %0d, expected row %0d", tag[7:0], first_row));
    end

    // Cycles from the pointer reaching the row to the forced scan
    held = int'((at - reference_at - (longint'(first_row) - longint'(reference_tag[7:0])) + 256 * 64) % 256);
    note($sformatf("bank 2 scan held off for %0d cycles after reset", held));
    if (held != 63) begin
      fail($sformatf("bank 2 took its first forced scan after %0d cycles held off, expected 63 (the 64th cycle)",
                     held));
    end

    respond_all(20);
    respond_all(21);
    respond_all(22);
    drain(10000);
  endtask

  // Forced-scan period of each bank. Stale records on two ports want every
  // slot of the bank, so its scan gets only its forced slots. A silent tile
  // in that bank, armed with TIMEOUT at 1, is then found row by row by those
  // forced scans, one re-read each. The re-read path is the same for every
  // row, so two neighbouring rows' re-reads at the request port are spaced
  // as their scans. The pointer may pass the first row before it expires,
  // and that row then comes a sweep later and is left out of the pairs.
  task automatic forced_scan_period_phase();
    policy_t manual;
    longint seen [4];
    longint spacing;
    int position;
    int slot;
    int pairs;

    manual = manual_policy();
    manual.respond_reread = 0;
    configure(21'd1, 21'h1F_FFFF);
    for (int b = 0; b < model.Banks; b++) begin
      slot = 24 + b;
      position = model.Banks * 50 + b;
      reread_log.delete();
      flood_bank = 3'(b);
      flood_ports = 4'b0011;
      start_collective(slot, 32'hC400_0000 + 32'(b) * 32'h0001_0000, peer_mask(12, 1), 8'(8'hB8 + b), position,
                       4'd7, 1, 256, manual);
      wait_posts(slot, 4);

      begin_step($sformatf("forced scans of bank %0d", b), 3000);
      while (reread_log.size() < 4) begin
        @(posedge eng_clk);
      end
      step_deadline = 0;
      flood_ports = 0;

      for (int r = 0; r < 4; r++) begin
        seen[r] = -1;
        foreach (reread_log[i]) begin
          if (reread_log[i].tag == make_tag(4'd7, position, r) && reread_log[i].peer == 12) begin
            seen[r] = reread_log[i].at;
          end
        end
      end
      pairs = 0;
      for (int r = 1; r < 4; r++) begin
        if (seen[r - 1] >= 0 && seen[r] > seen[r - 1]) begin
          spacing = seen[r] - seen[r - 1];
          pairs++;
          note($sformatf("bank %0d forced scans of rows %0d and %0d came %0d cycles apart", b, 200 + r - 1,
                         200 + r, spacing));
          if (spacing != model.ForcedScanPeriod) begin
            fail($sformatf("forced scan period: bank %0d scanned rows %0d and %0d %0d cycles apart under continuous demand, expected %0d",
                           b, 200 + r - 1, 200 + r, spacing, model.ForcedScanPeriod));
          end
        end
      end
      if (pairs < 2) begin
        fail($sformatf("forced scan period: only %0d pairs of neighbouring rows of bank %0d re-read in one sweep",
                       pairs, b));
      end

      respond_all(slot);
      drain(10000);
    end
  endtask

  // Records that meet at one row
  task automatic run_merge();
    policy_t manual;
    policy_t quick;
    bit [14:0] tag;
    bit okay;

    configure(21'd1200, 21'd1000);
    manual = manual_policy();

    // Back to back on one port, across ports, twice, stale, duplicate after completion
    start_collective(1, 32'h3000_0000, peer_mask(0, 8), 8'h31, 8, 4'd1, 1, 256, manual);
    wait_posts(1, 4);
    tag = make_tag(4'd1, 8, 0);
    for (int peer = 0; peer < 8; peer++) begin
      send_member(0, tag, peer, 0);
    end
    tag = make_tag(4'd1, 8, 1);
    for (int peer = 0; peer < 8; peer++) begin
      send_member(peer % 4, tag, peer, 0);
    end
    tag = make_tag(4'd1, 8, 2);
    send_member(1, tag, 0, 0);
    send_member(1, tag, 0, 0);
    queue_record(1, make_record(50, tag, 8'h31, 256), 0);
    for (int peer = 1; peer < 8; peer++) begin
      send_member(1, tag, peer, 0);
    end
    tag = make_tag(4'd1, 8, 3);
    queue_record(2, make_record(3, make_tag(4'd0, 8, 3), 8'h31, 256), 0);
    for (int peer = 0; peer < 8; peer++) begin
      send_member(2, tag, peer, 0);
    end
    send_member(2, tag, 7, 0);
    send_member(2, tag, 2, 0);
    drain(5000);
    check_counters();

    // A record after its row completed
    queue_record(3, make_record(4, tag, 8'h31, 256), 0);
    queue_record(0, make_record(5, make_tag(4'd1, 8, 0), 8'h31, 256), 0);
    wait_quiet(model.count_lag + 16, 5000);
    check_counters();

    // An early record before its row is armed, answered again at the deadline
    tag = make_tag(4'd3, 20, 0);
    queue_record(1, make_record(5, tag, 8'h32, 256), 0);
    wait_quiet(model.count_lag + 16, 5000);
    check_counters();
    start_collective(2, 32'h3100_0000, peer_mask(5, 1) | peer_mask(9, 1), 8'h32, 20, 4'd3, 1, 256, manual);
    wait_posts(2, 4);
    for (int r = 0; r < 4; r++) begin
      tag = make_tag(4'd3, 20, r);
      send_member(home_port(tag), tag, 9, 0);
      if (r != 0) begin
        send_member(home_port(tag), tag, 5, 0);
      end
    end
    drain(10000);
    if (rereads_seen == 0) begin
      fail("the early record was never re-read");
    end
    check_counters();

    // Two rows of one tile completing together, then all four
    start_collective(4, 32'h3200_0000, peer_mask(0, 2), 8'h34, 33, 4'd2, 2, 64, manual);
    wait_posts(4, 8);
    for (int r = 0; r < 4; r++) begin
      send_member(r, make_tag(4'd2, 33, r), 0, 0);
      send_member(r, make_tag(4'd2, 34, r), 0, 0);
      if (r >= 2) begin
        send_member(r, make_tag(4'd2, 33, r), 1, 0);
      end
    end
    wait_quiet(40, 5000);
    send_member(0, make_tag(4'd2, 33, 0), 1, 2);
    send_member(1, make_tag(4'd2, 33, 1), 1, 2);
    wait_quiet(40, 5000);
    for (int r = 0; r < 4; r++) begin
      send_member(r, make_tag(4'd2, 34, r), 1, 2);
    end
    drain(5000);
    check_counters();

    // Re-arm of the last merged row and tile with the same gen, then a new gen
    quick = default_policy();
    quick.delay_low = 0;
    quick.delay_high = 0;
    start_collective(5, 32'h3300_0000, peer_mask(2, 2), 8'h35, 40, 4'd7, 1, 256, manual);
    wait_posts(5, 4);
    start_collective(6, 32'h3400_0000, peer_mask(2, 2), 8'h36, 40, 4'd7, 1, 256, manual);
    for (int r = 1; r < 4; r++) begin
      send_member(0, make_tag(4'd7, 40, r), 2, 0);
      send_member(0, make_tag(4'd7, 40, r), 3, 0);
    end
    send_member(0, make_tag(4'd7, 40, 0), 2, 0);
    wait_quiet(40, 5000);
    slot_policy[6] = quick;
    send_member(0, make_tag(4'd7, 40, 0), 3, 0);
    wait_posts(6, 4);
    wait_releases(releases_seen + 1, 2000);
    drain(5000);
    start_collective(7, 32'h3500_0000, peer_mask(2, 2), 8'h37, 40, 4'd8, 1, 256, manual);
    wait_posts(7, 4);
    start_collective(8, 32'h3600_0000, peer_mask(2, 2), 8'h38, 40, 4'd9, 1, 256, quick);
    for (int r = 1; r < 4; r++) begin
      send_member(0, make_tag(4'd8, 40, r), 2, 0);
      send_member(0, make_tag(4'd8, 40, r), 3, 0);
    end
    send_member(0, make_tag(4'd8, 40, 0), 3, 0);
    wait_quiet(40, 5000);
    send_member(0, make_tag(4'd8, 40, 0), 2, 0);
    wait_posts(8, 1);
    queue_record(1, make_record(2, make_tag(4'd8, 40, 0), 8'h37, 256), 0);
    drain(5000);
    ring(8, okay);
    if (!okay) begin
      fail("doorbell refused for an idle slot");
    end
    drain(5000);

    model.count_lag = 48;
    gen_lifetime_phase();
    duplicate_at_completion_phase();
    scan_at_completion_phase();
    model.count_lag = 400;
  endtask

  // One tile position through all 16 gens, with a member's records of every
  // earlier gen ahead of its current one
  task automatic gen_lifetime_phase();
    policy_t manual;
    bit [14:0] tag;
    longint released;
    int position;

    manual = manual_policy();
    position = 100;
    for (int gen = 0; gen < 16; gen++) begin
      start_collective(24, 32'h3800_0000 + 32'(gen) * 32'h1000, peer_mask(12, 2), 8'(8'hC0 + gen), position,
                       4'(gen), 1, 256, manual);
      wait_posts(24, 4);
      released = releases_seen;
      for (int row = 0; row < 4; row++) begin
        tag = make_tag(4'(gen), position, row);
        send_member(home_port(tag), tag, 12, 0);
        for (int old = 0; old < gen; old++) begin
          queue_record(home_port(tag), make_record(13, make_tag(4'(old), position, row), 8'(8'hC0 + old), 256), 0);
        end
      end
      wait_quiet(model.count_lag + 16, 5000);
      if (releases_seen != released) begin
        fail($sformatf("release in gen %0d before the current record of every member", gen));
      end
      check_counters();
      for (int row = 0; row < 4; row++) begin
        tag = make_tag(4'(gen), position, row);
        send_member(home_port(tag), tag, 13, 0);
      end
      drain(5000);
      if (releases_seen != released + 1) begin
        fail($sformatf("%0d releases in gen %0d, expected 1", releases_seen - released, gen));
      end
    end
    check_counters();
  endtask

  // The completing record and its copy on the next port in the same cycle
  task automatic duplicate_at_completion_phase();
    policy_t manual;
    bit [14:0] tag;
    int port;

    manual = manual_policy();
    start_collective(25, 32'h3900_0000, peer_mask(21, 1), 8'hC8, 140, 4'd5, 6, 256, manual);
    wait_posts(25, 24);
    foreach (slot_tags[25][i]) begin
      tag = slot_tags[25][i];
      port = home_port(tag);
      send_member(port, tag, 21, 0);
      queue_record((port + 1) % 4, make_record(21, tag, 8'hC8, 256), 0);
      wait_ports_empty(200);
    end
    drain(5000);
    check_counters();
  endtask

  // The completing record read one cycle before a scan of its row. With
  // RETRY at 1 every scan pass over an expired row sends a re-read, so the
  // re-reads of row 3 give the pass's period and phase, and its completing
  // record is sent a swept number of cycles ahead of the next pass. Row 2
  // stays missing until then, so a second merge of row 3 shows as an early
  // release.
  task automatic scan_at_completion_phase();
    policy_t manual;
    bit [14:0] tag;
    bit [14:0] watched [6];
    longint last_pass [6];
    longint pass_period [6];
    int passes [6];
    bit sent [6];
    int left;
    int position;
    int lead;
    longint target;
    longint released;

    write_reg(model.AddrTimeout, 100);
    write_reg(model.AddrRetry, 1);
    manual = manual_policy();
    manual.respond_reread = 0;
    for (int round = 0; round < 4; round++) begin
      for (int bank = 0; bank < 6; bank++) begin
        // Tiles 32 rows apart, so the banks' re-reads do not queue together
        position = 6 * (16 + 8 * bank + round) + bank;
        start_collective(48 + bank, 32'h3A00_0000 + 32'(position) * 32'h1000, peer_mask(30, 1), 8'(8'hD0 + bank),
                         position, 4'(round), 1, 256, manual);
        wait_posts(48 + bank, 4);
        for (int row = 0; row < 2; row++) begin
          tag = make_tag(4'(round), position, row);
          send_member(home_port(tag), tag, 30, 0);
        end
        watched[bank] = make_tag(4'(round), position, 3);
        passes[bank] = 0;
        sent[bank] = 0;
      end
      reread_log.delete();
      released = releases_seen;

      left = 6;
      begin_step("scan passes over row 3", 3000);
      while (left != 0) begin
        @(posedge eng_clk);
        foreach (reread_log[i]) begin
          for (int bank = 0; bank < 6; bank++) begin
            if (reread_log[i].tag == watched[bank]) begin
              pass_period[bank] = reread_log[i].at - last_pass[bank];
              last_pass[bank] = reread_log[i].at;
              passes[bank]++;
            end
          end
        end
        reread_log.delete();
        for (int bank = 0; bank < 6; bank++) begin
          if (sent[bank] || passes[bank] < 2) begin
            continue;
          end
          lead = 4 + 6 * round + bank;
          target = last_pass[bank] + pass_period[bank] - lead;
          if (cycle >= target) begin
            send_member(bank % 4, watched[bank], 30, 0);
            sent[bank] = 1;
            left--;
          end
        end
      end
      step_deadline = 0;
      wait_quiet(40, 2000);
      if (releases_seen != released) begin
        fail("tile released with its row 2 still missing");
      end
      for (int bank = 0; bank < 6; bank++) begin
        tag = make_tag(4'(round), 6 * (16 + 8 * bank + round) + bank, 2);
        send_member(home_port(tag), tag, 30, 0);
      end
      drain(5000);
    end
    write_reg(model.AddrTimeout, 1200);
    write_reg(model.AddrRetry, 1000);
    check_counters();
  endtask

  // Re-reads of a slow peer, and a full reissue queue
  task automatic run_timeout();
    policy_t slow;
    bit [14:0] tag;
    longint times [$];
    int found;
    int seen [bit [20:0]];
    longint hold_start;
    longint rereads_before;

    far_tile_reread_phase();
    model.reread_slack = 60;
    configure(21'd400, 21'd250);
    slow = manual_policy();
    slow.respond_reread = 0;
    start_collective(10, 32'h4000_0000, peer_mask(3, 1) | peer_mask(9, 1) | peer_mask(60, 1), 8'h4A, 100, 4'd2,
                     2, 77, slow);
    wait_posts(10, 8);
    foreach (slot_tags[10][i]) begin
      tag = slot_tags[10][i];
      send_member(home_port(tag), tag, 3, 0);
      send_member(home_port(tag), tag, 60, 2);
    end

    // Three intervals, then a commit to the busy slot
    wait_engine(400 + 3 * 250 + 60);
    write_descriptor(10, 32'h5000_0000, peer_mask(0, 4), 8'h5B, 7, 4'd3, 4, 256);
    check_reg(model.AddrIrqStatus);
    wait_hclk(40);
    if (irq !== 1'b1) begin
      fail("irq low after COMMIT_ERROR with its enable set");
    end
    clear_irq();
    wait_engine(2 * 250);

    // The slow peer answers its next re-read
    slot_policy[10].respond_reread = 1;
    drain(10000);

    // One re-read per retry interval, only for the missing peer
    foreach (slot_tags[10][i]) begin
      tag = slot_tags[10][i];
      times.delete();
      foreach (reread_log[j]) begin
        if (reread_log[j].tag == tag) begin
          if (reread_log[j].peer != 9) begin
            fail($sformatf("re-read of tag %h for peer %0d", tag, reread_log[j].peer));
          end
          times.push_back(reread_log[j].at);
        end
      end
      if (times.size() < 5) begin
        fail($sformatf("tag %h was re-read %0d times, expected at least 5", tag, times.size()));
      end
      if (times[0] < post_cycle[tag] + 400 - 16 || times[0] > post_cycle[tag] + 400 + 256 + 32) begin
        fail($sformatf("first re-read of tag %h at %0d cycles after its post, TIMEOUT is 400", tag,
                       times[0] - post_cycle[tag]));
      end
      for (int j = 1; j < times.size(); j++) begin
        if (times[j] - times[j - 1] < 250 - 16 || times[j] - times[j - 1] > 250 + 256 + 32) begin
          fail($sformatf("re-reads of tag %h %0d cycles apart, RETRY is 250", tag, times[j] - times[j - 1]));
        end
      end
    end
    check_counters();

    // A full reissue queue while req_ready is low loses nothing
    write_reg(model.AddrTimeout, 300);
    write_reg(model.AddrRetry, 21'h1F_FFFF);
    check_reg(model.AddrRetry);
    model.reread_slack = 4000;
    reread_log.delete();
    start_collective(11, 32'h4100_0000, '1, 8'h4B, 200, 4'd4, 1, 128, slow);
    wait_posts(11, 4);
    req_hold = 1;
    hold_start = cycle;
    wait_engine(300 + 1700);
    if (req_valid !== 1'b1) begin
      fail("no re-read waiting at the request port");
    end
    rereads_before = rereads_seen;
    req_hold = 0;
    while (rereads_seen - rereads_before < 256) begin
      @(posedge eng_clk);
      if (cycle - hold_start > 6000) begin
        fail($sformatf("%0d of 256 re-reads after the request port was released", rereads_seen - rereads_before));
      end
    end
    wait_engine(600);
    if (rereads_seen - rereads_before != 256) begin
      fail($sformatf("%0d re-reads, expected 256", rereads_seen - rereads_before));
    end
    foreach (reread_log[j]) begin
      bit [20:0] key;
      key = {reread_log[j].tag, 6'(reread_log[j].peer)};
      if (seen.exists(key)) begin
        fail($sformatf("tag %h peer %0d re-read twice", reread_log[j].tag, reread_log[j].peer));
      end
      seen[key] = 1;
    end
    found = seen.num();
    if (found != 256) begin
      fail($sformatf("%0d distinct re-reads, expected 256", found));
    end
    respond_all(11);
    drain(10000);

    stale_reread_phase();
  endtask

  // Re-reads across a collective of 384 tiles, the most a descriptor names.
  // A re-read entry carries only the row's bank, index and row, from which
  // the egress rebuilds the tile's sequence number k, the chunk address and,
  // in row 3 of the last tile, the last length. The single member withholds
  // row k mod 4 of every tile k and answers every other row as it is posted,
  // so each k from 0 to 383 is re-read exactly once, the last tile's row 3
  // among them. The first position is bank 5, index 50, so the index step
  // from the first tile takes every value from 0 to 63 (bit 5 is set from
  // k = 192 on), the indices wrap past 63, and every bank but 5 borrows a
  // tile step. The model checks each re-read's address, length, collective
  // id and peer; this phase checks that exactly the withheld rows were
  // re-read, each once.
  task automatic far_tile_reread_phase();
    localparam int Slot = 12;
    localparam int Member = 33;
    localparam bit [3:0] Gen = 4'd12;
    policy_t quiet;
    bit withheld [bit [14:0]];
    int reread_count [bit [14:0]];
    bit [14:0] tag;
    int first;
    int answered;

    model.reread_slack = 60;
    configure(21'd600, 21'h1F_FFFF);
    first = 6 * 50 + 5;
    for (int k = 0; k < model.Positions; k++) begin
      withheld[make_tag(Gen, first + k, k % 4)] = 1;
    end
    reread_log.delete();
    quiet = manual_policy();
    start_collective(Slot, 32'hD000_0000, peer_mask(Member, 1), 8'hD7, first, Gen, model.Positions, 77, quiet);

    begin_step("posts of 384 tiles", 20000);
    answered = 0;
    while (answered < 4 * model.Positions) begin
      while (answered < slot_tags[Slot].size()) begin
        tag = slot_tags[Slot][answered];
        if (!withheld.exists(tag)) begin
          send_member(home_port(tag), tag, Member, random_range(0, 4));
        end
        answered++;
      end
      @(posedge eng_clk);
    end
    step_deadline = 0;
    drain(30000);

    foreach (reread_log[i]) begin
      tag = reread_log[i].tag;
      if (!withheld.exists(tag)) begin
        fail($sformatf("384 tiles: re-read of tag %h, which was answered when posted", tag));
      end else if (reread_log[i].peer != Member) begin
        fail($sformatf("384 tiles: re-read of tag %h for peer %0d", tag, reread_log[i].peer));
      end
      reread_count[tag] = reread_count.exists(tag) ? reread_count[tag] + 1 : 1;
    end
    foreach (withheld[t]) begin
      if (!reread_count.exists(t)) begin
        fail($sformatf("384 tiles: withheld tag %h was never re-read", t));
      end else if (reread_count[t] != 1) begin
        fail($sformatf("384 tiles: withheld tag %h re-read %0d times", t, reread_count[t]));
      end
    end
    note($sformatf("384 tiles: %0d re-reads of %0d withheld rows", reread_log.size(), withheld.num()));
    reread_log.delete();
    check_counters();
  endtask

  // A re-read queued behind a held request port for a row that then
  // completes. Its slot is committed and rung again with another gen before
  // the port is let go, so the re-read must be dropped.
  task automatic stale_reread_phase();
    policy_t slow;
    policy_t policy;
    bit [14:0] tag;
    bit [14:0] stale;
    longint armed_first;
    longint armed_second;
    longint released;
    bit okay;

    write_reg(model.AddrTimeout, 1000);
    write_reg(model.AddrRetry, 21'h1F_FFFF);
    model.reread_slack = 400;
    slow = manual_policy();
    slow.respond_reread = 0;
    start_collective(30, 32'h4200_0000, peer_mask(1, 2), 8'h4C, 210, 4'd6, 1, 256, slow);
    wait_posts(30, 4);
    armed_first = cycle;
    wait_engine(300);
    start_collective(31, 32'h4300_0000, peer_mask(1, 2), 8'h4D, 216, 4'd6, 1, 256, slow);
    wait_posts(31, 4);
    armed_second = cycle;
    req_hold = 1;
    if (armed_first + 1000 - cycle < 200) begin
      fail("request port held too late for the first deadline");
    end

    // Peer 2 is missing from rows 0 and 1 of slot 30 and row 0 of slot 31
    for (int row = 0; row < 4; row++) begin
      tag = make_tag(4'd6, 210, row);
      send_member(home_port(tag), tag, 1, 0);
      if (row >= 2) begin
        send_member(home_port(tag), tag, 2, 0);
      end
      tag = make_tag(4'd6, 216, row);
      send_member(home_port(tag), tag, 1, 0);
      if (row >= 1) begin
        send_member(home_port(tag), tag, 2, 0);
      end
    end
    stale = make_tag(4'd6, 216, 0);
    wait_engine(int'(armed_second + 1000 + 256 + 100 - cycle));
    if (req_valid !== 1'b1 || req_data[3:0] != 4'h2 || req_data[26:12] == stale) begin
      fail("slot 30's re-read is not the one waiting at the request port");
    end

    // Row 0 of slot 31 completes, and the slot starts again
    released = releases_seen;
    send_member(home_port(stale), stale, 2, 0);
    wait_releases(released + 1, 500);
    wait_engine(model.settle_cycles + 8);
    policy = default_policy();
    slot_tags[31].delete();
    slot_policy[31] = policy;
    write_descriptor(31, 32'h4400_0000, peer_mask(1, 2), 8'h4E, 216, 4'd7, 1, 256);
    ring(31, okay);
    if (!okay) begin
      fail("doorbell refused for slot 31 after its collective completed");
    end
    wait_engine(50);
    req_hold = 0;

    respond_all(30);
    drain(10000);
    foreach (reread_log[i]) begin
      if (reread_log[i].tag == stale) begin
        fail($sformatf("re-read for tag %h sent at cycle %0d, after its row completed", stale, reread_log[i].at));
      end
    end
    check_counters();
  endtask

  // Doorbell answers and the order of commits and doorbells
  task automatic run_doorbell();
    ahb_transfer access;
    ahb_transfer burst [$];
    policy_t manual;
    policy_t policy;
    bit okay;
    int accepted;
    int refused;

    manual = manual_policy();
    policy = default_policy();
    policy.random_port = 1;

    // ENABLE 0, then a doorbell of the wrong size
    write_descriptor(7, 32'h6000_0000, peer_mask(10, 4), 8'h60, 70, 4'd1, 2, 256);
    ring_expect(7, 0);
    configure(21'h1F_FFFF, 21'h1F_FFFF);
    access = new_transfer(1, model.AddrDoorbell, 7);
    access.size = 3'd1;
    ahb_run(access);
    check_reg(model.AddrBusyLow);

    // A commit then a doorbell, back to back
    slot_policy[7] = manual;
    slot_tags[7].delete();
    burst.push_back(new_transfer(1, model.AddrStage, 32'h6100_0000));
    burst.push_back(new_transfer(1, model.AddrStage + 12'h4, 32'h0000_F000));
    burst.push_back(new_transfer(1, model.AddrStage + 12'h8, 32'h0000_0000));
    burst.push_back(new_transfer(1, model.AddrStage + 12'hC, descriptor_word3(8'h61, 72, 4'd2)));
    burst.push_back(new_transfer(1, model.AddrStage + 12'h10, {8'h0, 8'd99, 7'b0, 2}));
    burst.push_back(new_transfer(1, model.AddrCommit, 7));
    burst.push_back(new_transfer(1, model.AddrDoorbell, 7));
    foreach (burst[i]) begin
      ahb_queue.push_back(burst[i]);
    end
    ahb_run(new_transfer(0, model.AddrBusyLow, 0));
    if (burst[6].error) begin
      fail("doorbell after a commit refused");
    end
    wait_posts(7, 12);

    // A busy slot refuses a doorbell and drops a commit
    ring_expect(7, 0);
    write_descriptor(7, 32'h6200_0000, peer_mask(20, 2), 8'h62, 80, 4'd3, 1, 256);
    check_reg(model.AddrIrqStatus);
    wait_hclk(40);
    if (irq !== 1'b1) begin
      fail("irq low after COMMIT_ERROR");
    end
    clear_irq();
    respond_all(7);
    drain(10000);
    check_all_registers();
    clear_irq();

    // Commits of a bad first bank or tile count are dropped as well
    write_descriptor_words(7, 32'h6300_0000, peer_mask(0, 2), {8'h0, 4'd1, 3'b0, 6'd3, 3'd6, 8'h63},
                           {8'h0, 8'd255, 7'b0, 9'd0});
    check_reg(model.AddrIrqStatus);
    clear_irq();
    write_descriptor_words(7, 32'h6300_0000, peer_mask(0, 2), {8'h0, 4'd1, 3'b0, 6'd3, 3'd7, 8'h63},
                           {8'h0, 8'd255, 7'b0, 9'd0});
    check_reg(model.AddrIrqStatus);
    clear_irq();
    write_descriptor_words(7, 32'h6300_0000, peer_mask(0, 2), {8'h0, 4'd1, 3'b0, 6'd3, 3'd1, 8'h63},
                           {8'h0, 8'd255, 7'b0, 9'd384});
    check_reg(model.AddrIrqStatus);
    clear_irq();

    // The dropped commits left the descriptor as it was
    slot_policy[7] = policy;
    slot_tags[7].delete();
    ring_expect(7, 1);
    drain(10000);
    clear_irq();

    // A full doorbell queue behind a held request port
    for (int i = 0; i < 12; i++) begin
      write_descriptor(20 + i, 32'h6400_0000 + 32'(i) * 32'h1000, peer_mask(i, 3), 8'(8'h70 + i), 300 + i,
                       4'd5, 1, 256);
      slot_policy[20 + i] = policy;
      slot_tags[20 + i].delete();
    end
    req_hold = 1;
    accepted = 0;
    refused = 0;
    for (int i = 0; i < 12; i++) begin
      ring(20 + i, okay);
      if (okay) begin
        accepted++;
      end else begin
        refused++;
      end
    end
    note($sformatf("doorbell queue took %0d of 12 with the request port held", accepted));
    if (accepted < 8 || refused == 0) begin
      fail($sformatf("%0d doorbells accepted and %0d refused with the request port held", accepted, refused));
    end
    check_reg(model.AddrStatus);
    check_reg(model.AddrBusyLow);
    check_reg(model.AddrCountRelease);
    req_hold = 0;
    drain(20000);
    check_all_registers();
    clear_irq();

    // Every slot in flight, loaded in both orders
    every_slot_round(1, 4'd10, 0);
    every_slot_round(0, 4'd11, 130);
  endtask

  // All 64 slots busy at once with 1 to 3 tiles each, released one tile at a
  // time in a scrambled order, with BUSY and DONE read after every release
  task automatic every_slot_round(bit descending, bit [3:0] gen, int first_position);
    policy_t manual;
    int first [64];
    int position;
    int slot;
    longint released;
    ahb_transfer access;

    manual = manual_policy();
    position = first_position;
    for (int i = 0; i < 64; i++) begin
      slot = descending ? 63 - i : i;
      first[slot] = position;
      position += slot % 3 + 1;
      start_collective(slot, 32'h6800_0000 + 32'(slot) * 32'h1_0000, peer_mask(slot, 1), 8'(8'h80 + slot),
                       first[slot] % model.Positions, gen, slot % 3 + 1, 256, manual);
    end
    begin_step("posts of every slot", 20000);
    while (model.posts.size() != 0) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;
    check_reg(model.AddrBusyLow);
    check_reg(model.AddrBusyHigh);

    released = releases_seen;
    for (int tile = 0; tile < 3; tile++) begin
      for (int i = 0; i < 64; i++) begin
        slot = (i * 37 + tile * 11) % 64;
        if (slot % 3 + 1 <= tile) begin
          continue;
        end
        for (int row = 0; row < 4; row++) begin
          send_member(row, make_tag(gen, first[slot] + tile, row), slot, 0);
        end
        released++;
        wait_releases(released, 500);
        wait_engine(model.settle_cycles + 8);
        void'(push_transfer(0, model.AddrBusyLow, 0));
        void'(push_transfer(0, model.AddrBusyHigh, 0));
        access = push_transfer(0, model.AddrIrqStatus, 0);
        if (model.irq_status[0]) begin
          access = push_transfer(1, model.AddrIrqStatus, 1);
        end
        wait_transfer(access);
      end
    end
    drain(5000);
    check_all_registers();
  endtask

  // A two-member group at full rate, with backpressure on both output ports
  task automatic small_group_phase(int slot, int first, int tiles, bit hold_release);
    policy_t manual;
    longint released;
    manual = manual_policy();
    start_collective(slot, 32'h7000_0000 + 32'(first) * 32'h400, peer_mask(11, 1) | peer_mask(42, 1), 8'(slot),
                     first, 4'd6, tiles, 256, manual);
    wait_posts(slot, 4 * tiles);
    if (hold_release) begin
      rel_hold = 1;
      ready_low_longest = 0;
      released = releases_seen;
    end
    foreach (slot_tags[slot][i]) begin
      send_member(i % 4, slot_tags[slot][i], 11, 0);
      send_member((i + 1) % 4, slot_tags[slot][i], 42, 0);
    end
    if (hold_release) begin
      wait_engine(1500);
      if (releases_seen != released) begin
        fail("release transferred while rel_ready was low");
      end
      if (ready_low_longest < 200 || ports_empty()) begin
        fail($sformatf("arrivals not held back by the release port (longest ready low %0d cycles)",
                       ready_low_longest));
      end
      rel_hold = 0;
    end
    drain(20000);
  endtask

  task automatic run_small_group();
    longint start;
    longint arrivals;
    configure(21'h1F_FFFF, 21'h1F_FFFF);
    start = cycle;
    arrivals = arrivals_total;
    small_group_phase(12, 200, 128, 0);
    note($sformatf("two-member group: %0d records in %0d cycles", arrivals_total - arrivals, cycle - start));
    rel_ready_per_mille = 600;
    req_ready_per_mille = 500;
    small_group_phase(13, 0, 64, 0);
    rel_ready_per_mille = 1000;
    req_ready_per_mille = 1000;
    small_group_phase(14, 64, 64, 1);
    check_all_registers();
    bank_burst_phase();
  endtask

  // Each port in turn sends 32 records of one row to one bank, for every
  // port and bank. The bank takes one record every two cycles, so the port's
  // credits for it run out and refill many times in each burst.
  task automatic bank_burst_phase();
    policy_t manual;
    bit [14:0] tag;
    int position;
    longint start;
    longint released;
    longint longest;

    manual = manual_policy();
    model.count_lag = 48;
    longest = 0;
    for (int bank = 0; bank < model.Banks; bank++) begin
      position = 6 * 50 + bank;
      start_collective(40 + bank, 32'h7800_0000 + 32'(bank) * 32'h1000, peer_mask(16, 32), 8'(8'hB0 + bank),
                       position, 4'd7, 1, 256, manual);
      wait_posts(40 + bank, 4);
      released = releases_seen;
      for (int port = 0; port < 4; port++) begin
        tag = make_tag(4'd7, position, port);
        start = cycle;
        for (int peer = 16; peer < 48; peer++) begin
          send_member(port, tag, peer, 0);
        end
        begin_step($sformatf("burst from port %0d to bank %0d", port, bank), 2000);
        while (port_queue[port].size() != 0 || arr_valid[port]) begin
          @(posedge eng_clk);
        end
        step_deadline = 0;
        if (cycle - start > 2 * 32 + 24) begin
          fail($sformatf("32 records from port %0d to bank %0d took %0d cycles", port, bank, cycle - start));
        end
        if (cycle - start > longest) begin
          longest = cycle - start;
        end
      end
      wait_releases(released + 1, 500);
      wait_quiet(model.count_lag + 16, 2000);
      if (releases_seen != released + 1) begin
        fail($sformatf("%0d releases for the tile in bank %0d", releases_seen - released, bank));
      end
      check_counters();
    end
    drain(5000);
    model.count_lag = 400;
    note($sformatf("bursts of 32 records into one bank: longest %0d cycles", longest));
  endtask

  // Records the checks drop, then ENABLE 0, then held ports
  function automatic bit [127:0] broken_record(int kind, int peer, bit [14:0] tag);
    bit [127:0] data;
    data = make_record(peer, tag, 8'(random32()), random_range(1, 256));
    case (kind)
      13: data[26:24] = 3'd6;
      14: data[26:24] = 3'd7;
      0, 1, 2, 3: data[32 * kind + 31] ^= 1'b1;
      4: data[random_range(14, 15)] = 1'b1;
      5: data[random_range(49, 62)] = 1'b1;
      6: data[random_range(64, 94)] = 1'b1;
      7: data[random_range(96, 126)] = 1'b1;
      8: data[3:0] = 4'h0;
      9: data[3:0] = 4'h2;
      10: data[3:0] = 4'hF;
      11: data[7:4] = 4'h1;
      default: data[7:4] = 4'h8;
    endcase
    if (kind >= 4) begin
      data = with_parity(data);
    end
    return data;
  endfunction

  task automatic run_checks();
    policy_t manual;
    bit [14:0] tag;
    configure(21'h1F_FFFF, 21'h1F_FFFF);
    manual = manual_policy();

    // Every check drops a record for a real member before its good copy
    start_collective(16, 32'h8000_0000, peer_mask(1, 4), 8'h99, 60, 4'd9, 2, 256, manual);
    wait_posts(16, 8);
    valid_gap_per_mille = 300;
    foreach (slot_tags[16][i]) begin
      tag = slot_tags[16][i];
      for (int kind = 0; kind < 15; kind++) begin
        queue_record(i % 4, broken_record(kind, 1 + (kind + i) % 4, tag), 0);
      end
      for (int peer = 1; peer <= 4; peer++) begin
        sent_bits[tag][peer] = 1;
        queue_record(i % 4, make_record(peer, tag, 8'(random32()), random_range(1, 256)), 0);
      end
    end
    drain(10000);
    check_counters();
    valid_gap_per_mille = 0;

    // ENABLE 0 drops good records
    start_collective(17, 32'h8100_0000, peer_mask(5, 2), 8'h9A, 62, 4'd9, 1, 256, manual);
    wait_posts(17, 4);
    write_reg(model.AddrCtrl, 0);
    check_reg(model.AddrCtrl);
    tag = make_tag(4'd9, 62, 0);
    queue_record(0, make_record(5, tag, 8'h9A, 256), 0);
    queue_record(1, make_record(6, tag, 8'h9A, 256), 0);
    wait_quiet(model.count_lag + 16, 5000);
    check_counters();
    write_reg(model.AddrCtrl, 1);
    check_reg(model.AddrCtrl);
    respond_all(17);
    drain(10000);

    // Each drop counter past twelve bits
    start_collective(19, 32'h8300_0000, '1, 8'h9C, 100, 4'd9, 3, 256, manual);
    wait_posts(19, 12);
    for (int i = 0; i < 4200; i++) begin
      tag = slot_tags[19][i % 12];
      queue_record(i % 4, broken_record(i % 15, i % 64, tag), 0);
      queue_record(i % 4, make_record(i % 64, {tag[14:11] + 4'd3, tag[10:0]}, 8'h9C, 256), 0);
    end
    foreach (slot_tags[19][i]) begin
      send_member(i % 4, slot_tags[19][i], 63, 0);
    end
    wait_ports_empty(20000);
    for (int i = 0; i < 4200; i++) begin
      queue_record(i % 4, make_record(63, slot_tags[19][i % 12], 8'h9C, 256), 0);
    end
    wait_quiet(model.count_lag + 16, 20000);
    check_counters();
    respond_all(19);
    drain(20000);

    // Held release port with broken records queued behind good ones
    start_collective(18, 32'h8200_0000, peer_mask(0, 4), 8'h9B, 64, 4'd9, 32, 256, manual);
    wait_posts(18, 128);
    rel_hold = 1;
    ready_low_longest = 0;
    foreach (slot_tags[18][i]) begin
      tag = slot_tags[18][i];
      for (int peer = 0; peer < 4; peer++) begin
        sent_bits[tag][peer] = 1;
        queue_record(home_port(tag), make_record(peer, tag, 8'h9B, 256), 0);
        if (peer == 2) begin
          queue_record(home_port(tag), broken_record(random_range(0, 14), peer, tag), 0);
        end
      end
    end
    wait_engine(1200);
    if (ready_low_longest < 100) begin
      fail("arrival ports never held back with the release port held");
    end
    rel_hold = 0;
    drain(10000);
    check_all_registers();
  endtask

  // Engine reset alone in mid-traffic
  task automatic run_eng_reset();
    policy_t traffic;
    ahb_transfer pending;
    ahb_transfer access;
    ahb_transfer second;
    longint releases_before;

    configure(21'd6000, 21'd3000);
    traffic = default_policy();
    traffic.random_port = 1;
    traffic.delay_high = 40;
    req_ready_per_mille = 700;
    rel_ready_per_mille = 700;
    start_collective(14, 32'h9000_0000, peer_mask(8, 16), 8'hE1, 0, 4'd1, 32, 256, traffic);
    wait_releases(3, 20000);

    // Posted writes and a read in the request crossing, and more writes
    // arriving while the reset takes hold
    for (int i = 0; i < 4; i++) begin
      access = new_transfer(1, model.AddrStage + 12'(4 * i), random32());
      access.checked = 0;
      ahb_queue.push_back(access);
    end
    pending = new_transfer(0, model.AddrCountRelease, 0);
    pending.checked = 0;
    ahb_queue.push_back(pending);
    for (int i = 0; i < 16; i++) begin
      access = new_transfer(1, model.AddrStage + 12'(4 * (i % 8)), random32());
      access.checked = 0;
      ahb_queue.push_back(access);
    end
    while (data_phase != pending) begin
      @(posedge hclk);
    end
    releases_before = releases_seen;
    #0.3;
    eng_rst_n = 0;
    while (!pending.done) begin
      @(posedge hclk);
    end
    if (!pending.error && pending.rdata[15:0] > releases_before) begin
      fail($sformatf("read waiting at the engine reset gave %h", pending.rdata));
    end
    note($sformatf("read waiting at the engine reset answered %s", pending.error ? "ERROR" : "OKAY"));

    // While the engine is in reset
    wait_hclk(8);
    access = new_transfer(0, model.AddrStatus, 0);
    access.checked = 0;
    ahb_run(access);
    if (access.error || access.rdata !== 32'h2) begin
      fail($sformatf("STATUS in engine reset: %s %h, expected OKAY 2", access.error ? "ERROR" : "OKAY", access.rdata));
    end
    access = new_transfer(0, model.AddrCtrl, 0);
    access.checked = 0;
    ahb_run(access);
    if (!access.error) begin
      fail("CTRL read answered OKAY during the engine reset");
    end
    access = new_transfer(1, model.AddrCtrl, 1);
    access.checked = 0;
    ahb_run(access);
    if (!access.error) begin
      fail("CTRL write answered OKAY during the engine reset");
    end
    access = new_transfer(1, model.AddrDoorbell, 14);
    access.checked = 0;
    ahb_run(access);
    if (!access.error) begin
      fail("doorbell answered OKAY during the engine reset");
    end

    // Accesses in the first cycles after the reset ends
    @(negedge hclk);
    access = new_transfer(1, model.AddrCtrl, 1);
    access.checked = 0;
    second = new_transfer(0, model.AddrStatus, 0);
    second.checked = 0;
    ahb_queue.push_back(access);
    ahb_queue.push_back(second);
    @(posedge hclk);
    #0.5;
    eng_rst_n = 1;
    while (!second.done) begin
      @(posedge hclk);
    end
    if (!access.error) begin
      fail("CTRL write in the first cycle after the engine reset answered OKAY");
    end
    if (second.error || second.rdata[0]) begin
      fail($sformatf("STATUS right after the engine reset: %s %h", second.error ? "ERROR" : "OKAY", second.rdata));
    end

    // Short resets again while the crossings come up
    for (int delay = 2; delay <= 14; delay += 3) begin
      wait_hclk(delay);
      #0.7;
      eng_rst_n = 0;
      wait_engine(6);
      #0.2;
      eng_rst_n = 1;
    end
    wait_link();

    // Reset values, ENABLE 0 drops old records and refuses doorbells
    check_all_registers();
    ring_expect(14, 0);
    wait_ports_empty(40000);
    wait_quiet(model.count_lag + 16, 5000);
    check_all_registers();

    // Old records after ENABLE find no armed row
    req_ready_per_mille = 1000;
    rel_ready_per_mille = 1000;
    configure(21'd6000, 21'd3000);
    for (int i = 0; i < 12; i++) begin
      queue_record(i % 4, make_record(8 + i, make_tag(4'd1, 9'(i), i % 4), 8'hE1, 256), 0);
    end
    wait_quiet(model.count_lag + 16, 5000);
    check_counters();

    // A fresh collective runs end to end
    traffic.delay_high = 8;
    start_collective(15, 32'h9100_0000, peer_mask(30, 5), 8'hE2, 2, 4'd3, 4, 256, traffic);
    drain(20000);

    test_mode_phase();
  endtask

  // Test mode entered in the merge cycle of a record, and tiles completed
  // in test mode, where every SRAM read returns the write data registered
  // in the cycle before. A 33-tile collective with one member starts in
  // bank 2, so tile 31 lies in bank 3 and tile 32, whose sequence has bit 5
  // set, in bank 4 and the second count SRAM.
  task automatic test_mode_phase();
    policy_t manual;
    bit [14:0] tag;
    bit [14:0] entry_tag;
    bit [127:0] stale;
    longint first_post;
    longint released;
    int answered;

    // A short pulse while the engine is idle leaves every bypass register
    // with its bank's last arm. In bank 3 that row lacks five members.
    @(posedge eng_clk);
    #(DriveDelay);
    test_mode = 1;
    wait_engine(4);
    #(DriveDelay);
    test_mode = 0;

    configure(21'h1F_FFFF, 21'h1F_FFFF);
    manual = manual_policy();
    first_post = posts_seen;
    released = releases_seen;

    // Tiles 0 to 30 answered as posted, and the port held after the first
    // two rows of tile 31
    post_limit = first_post + 4 * 31 + 2;
    start_collective(16, 32'hB000_0000, peer_mask(5, 1), 8'hB3, 6 * 20 + 2, 4'd7, 33, 256, manual);
    answered = 0;
    begin_step("tiles 0 to 30", 5000);
    while (releases_seen < released + 31) begin
      while (answered < slot_tags[16].size() && answered < 4 * 31) begin
        send_member(home_port(slot_tags[16][answered]), slot_tags[16][answered], 5, 0);
        answered++;
      end
      @(posedge eng_clk);
    end
    step_deadline = 0;
    if (posts_seen != post_limit) begin
      fail($sformatf("%0d posts past the held request port", posts_seen - post_limit));
    end

    // Row 0 of tile 31 last, so the tile unit's write-back register holds
    // tile 31 and the last row write in bank 3 is a full row
    tag = slot_tags[16][4 * 31];
    send_member(home_port(tag), tag, 5, 0);
    wait_quiet(40, 2000);

    // Row 1 completes in the cycle test_mode rises, on the bypass register
    // loaded by the last functional write, and not on the row left from the
    // pulse. The stale record just ahead of it is read from another row, so
    // the merge does not forward.
    entry_tag = slot_tags[16][4 * 31 + 1];
    stale = make_record(5, {4'd8, entry_tag[10:8], entry_tag[7:0] ^ 8'h80}, 8'hB3, 256);
    entry_record = make_record(5, entry_tag, 8'hB3, 256);
    entry_pending = 1;
    queue_record(2, stale, 0);
    queue_record(2, entry_record, 0);
    sent_bits[entry_tag][5] = 1;
    begin_step("test mode entry", 200);
    while (test_mode !== 1'b1) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;

    // Tile 31 ends on the write-back register, tile 32 reads the count SRAM
    post_limit = -1;
    wait_posts(16, 4 * 33);
    for (int r = 2; r < 4; r++) begin
      tag = slot_tags[16][4 * 31 + r];
      send_member(home_port(tag), tag, 5, 0);
    end
    begin_step("release of tile 31, whose row 1 merged as test mode rose", 2000);
    while (releases_seen < released + 32) begin
      @(posedge eng_clk);
    end
    step_deadline = 0;
    for (int r = 0; r < 4; r++) begin
      tag = slot_tags[16][4 * 32 + r];
      send_member(home_port(tag), tag, 5, 0);
    end
    wait_releases(released + 33, 2000);
    drain(5000);

    // Both resets straight from the pins, then one collective
    @(posedge eng_clk);
    #0.3;
    eng_rst_n = 0;
    hresetn = 0;
    wait_engine(6);
    #0.2;
    eng_rst_n = 1;
    wait_hclk(2);
    #0.3;
    hresetn = 1;
    wait_link();
    check_all_registers();
    configure(21'h1F_FFFF, 21'h1F_FFFF);
    start_collective(17, 32'hB100_0000, peer_mask(40, 1), 8'hB4, 6 * 9 + 4, 4'd2, 1, 256, manual);
    wait_posts(17, 4);
    respond_all(17);
    drain(5000);
  endtask

  // Fabric reset alone in mid-traffic
  task automatic fabric_reset_pulse(int hold_cycles);
    @(posedge hclk);
    #0.3;
    hresetn = 0;
    wait_hclk(hold_cycles);
  endtask

  task automatic first_cycle_access(ahb_transfer access, bit second_edge);
    if (second_edge) begin
      @(posedge hclk);
      #0.6;
      hresetn = 1;
      @(negedge hclk);
      ahb_queue.push_back(access);
    end else begin
      @(negedge hclk);
      ahb_queue.push_back(access);
      @(posedge hclk);
      #0.6;
      hresetn = 1;
    end
    wait_transfer(access);
  endtask

  task automatic run_fab_reset();
    policy_t traffic;
    ahb_transfer pending;
    ahb_transfer access;
    longint releases_before;
    agr_model_pkg::read_expect_t expected;

    configure(21'd20000, 21'd20000);
    traffic = default_policy();
    traffic.random_port = 1;
    traffic.delay_high = 40;
    start_collective(15, 32'hA000_0000, peer_mask(0, 16), 8'hF1, 64, 4'd2, 48, 256, traffic);
    wait_releases(3, 20000);

    // Posted writes and a read in the crossings, then the reset
    access = new_transfer(1, model.AddrIrqEnable, 3);
    access.checked = 0;
    ahb_queue.push_back(access);
    access = new_transfer(1, model.AddrTimeout, 20000);
    access.checked = 0;
    ahb_queue.push_back(access);
    for (int i = 0; i < 4; i++) begin
      access = new_transfer(1, model.AddrStage + 12'(4 * i), random32());
      access.checked = 0;
      ahb_queue.push_back(access);
    end
    pending = new_transfer(0, model.AddrCountRelease, 0);
    pending.checked = 0;
    ahb_queue.push_back(pending);
    while (data_phase != pending) begin
      @(posedge hclk);
    end
    #0.3;
    hresetn = 0;
    releases_before = releases_seen;
    wait_hclk(100);
    if (releases_seen == releases_before) begin
      fail("no release sent while the fabric side was in reset");
    end

    // A write in the first cycle after the reset is OKAY only if it takes effect
    access = new_transfer(1, model.AddrIrqEnable, 1);
    access.checked = 0;
    first_cycle_access(access, 0);
    note($sformatf("IRQ_ENABLE write in the first cycle after reset answered %s", access.error ? "ERROR" : "OKAY"));
    wait_link();
    check_reg(model.AddrIrqEnable);

    // A counter read in the first cycle
    fabric_reset_pulse(10);
    access = new_transfer(0, model.AddrCountRelease, 0);
    access.checked = 0;
    first_cycle_access(access, 0);
    if (!access.error) begin
      expected = model.register_read(access.address, access.start_cycle);
      if (16'(access.rdata[15:0] - expected.low) > 16'(expected.high - expected.low)) begin
        fail($sformatf("CNT_RELEASE read in the first cycle after reset gave %0d", access.rdata));
      end
    end
    wait_link();

    // STATUS in the first cycle, then an access at the second edge
    fabric_reset_pulse(10);
    access = new_transfer(0, model.AddrStatus, 0);
    access.checked = 0;
    first_cycle_access(access, 0);
    if (access.error || access.rdata[31:1] != 0) begin
      fail($sformatf("STATUS in the first cycle after reset: %s %h", access.error ? "ERROR" : "OKAY", access.rdata));
    end
    wait_link();
    fabric_reset_pulse(6);
    access = new_transfer(1, model.AddrIrqEnable, 3);
    access.checked = 0;
    first_cycle_access(access, 1);

    // Short resets again while the crossings come up
    for (int delay = 1; delay <= 13; delay += 3) begin
      wait_hclk(delay);
      #0.9;
      hresetn = 0;
      wait_hclk(3);
      #0.4;
      hresetn = 1;
    end
    wait_link();
    check_reg(model.AddrIrqEnable);
    write_reg(model.AddrIrqEnable, 3);
    check_all_registers();

    // The engine carried on, and a new collective follows the resets
    drain(40000);
    traffic.delay_high = 8;
    start_collective(16, 32'hA100_0000, peer_mask(40, 3), 8'hF2, 200, 4'd4, 3, 256, traffic);
    drain(20000);

    // Reset falling across ERROR responses, one from the front end and one
    // from the engine
    wait_hclk(40);
    if (irq !== 1'b1) begin
      fail("irq low before the reset sweep, with DONE set and enabled");
    end
    for (int trial = 0; trial < 12; trial++) begin
      access = new_transfer(0, model.AddrId, 0);
      access.size = 3'd0;
      access.checked = 0;
      reset_across(access, 0.3 + 0.5 * trial);
    end
    for (int trial = 0; trial < 64; trial++) begin
      access = new_transfer(0, 12'h800, 0);
      access.checked = 0;
      reset_across(access, 0.3 + 0.6 * trial);
    end
  endtask

  // Drop hresetn a given time after the edge that drives the access's
  // address phase
  bit     fab_pulse_watch = 0;
  int     fab_pulse_edges = 0;
  bit     fab_pulse_irq = 0;

  always @(posedge hclk) begin
    if (fab_pulse_watch && !hresetn) begin
      fab_pulse_edges++;

      // irq drops when the reset takes hold, and so do hresp and hreadyout
      if (fab_pulse_edges >= 3 || (fab_pulse_irq && irq === 1'b0)) begin
        if (hresp !== 1'b0 || hreadyout !== 1'b1 || irq !== 1'b0) begin
          fail($sformatf("hresp %b, hreadyout %b, irq %b at edge %0d of a fabric reset", hresp, hreadyout, irq,
                         fab_pulse_edges));
        end
      end
    end
  end

  task automatic reset_across(ahb_transfer access, real delay);
    ahb_queue.push_back(access);
    forever begin
      @(posedge hclk);
      #0.05;
      if (address_phase == access) begin
        break;
      end
    end
    fab_pulse_irq = irq === 1'b1;
    fab_pulse_edges = 0;
    fab_pulse_watch = 1;
    #(delay - 0.05);
    hresetn = 0;
    wait_hclk(6);
    #0.4;
    hresetn = 1;
    fab_pulse_watch = 0;
    wait_link();
  endtask

  // Random collectives, records, faults and bus traffic
  task automatic run_random();
    int total;
    int started;
    int slot;
    int tiles;
    int members;
    int first;
    bit [3:0] gen;
    bit [63:0] mask;
    policy_t policy;
    bit [3:0] position_gen [512];
    bit [11:0] address;
    bit [31:0] data;

    model.reread_slack = 3000;
    model.count_lag = 3000;
    configure(21'(random_range(700, 1500)), 21'(random_range(400, 900)));
    rel_ready_per_mille = random_range(450, 1000);
    req_ready_per_mille = random_range(450, 1000);
    valid_gap_per_mille = random_range(0, 300);
    ahb_idle_select = 1;
    for (int i = 0; i < 512; i++) begin
      position_gen[i] = 0;
    end
    total = 16 + seed % 8;
    started = 0;
    while (started < total) begin

      // A free slot, with room in the doorbell queue
      slot = random_range(32, 63);
      if (model.busy[slot] || cycle - model.busy_clear_cycle[slot] < 100 || model.active_collectives() >= 6) begin
        wait_engine(random_range(20, 200));
        random_bus_access();
        continue;
      end

      tiles = chance(150) ? random_range(9, 24) : random_range(1, 6);
      members = chance(200) ? 64 : random_range(1, 24);
      mask = 0;
      while ($countones(mask) < members) begin
        mask[random_range(0, 63)] = 1;
      end
      first = random_range(0, model.Positions - 1);
      gen = 0;
      for (int k = 0; k < tiles; k++) begin
        if (position_gen[(first + k) % model.Positions] > gen) begin
          gen = position_gen[(first + k) % model.Positions];
        end
      end
      gen = gen + 1;
      for (int k = 0; k < tiles; k++) begin
        position_gen[(first + k) % model.Positions] = gen;
      end
      policy = default_policy();
      policy.random_port = chance(500);
      policy.delay_low = 0;
      policy.delay_high = random_range(0, 40);
      policy.drop_per_mille = 15;
      policy.duplicate_per_mille = 30;
      policy.trouble_per_mille = 60;
      start_collective(slot, random32() & 32'hFFFF_FF00, mask, 8'(random32()), first, gen, tiles,
                       random_range(1, 256), policy);
      started++;
      wait_engine(random_range(10, 300));
      random_bus_access();
      if (chance(300)) begin
        clear_irq();
      end
    end
    drain(400000);
  endtask

  task automatic random_bus_access();
    bit [11:0] address;
    ahb_transfer access;
    case (random_range(0, 9))
      0: address = model.AddrCountCheck;
      1: address = model.AddrCountTag;
      2: address = model.AddrCountDuplicate;
      3: address = model.AddrCountReread;
      4: address = model.AddrCountRelease;
      5: address = model.AddrBusyHigh;
      6: address = model.AddrNow;
      7: address = model.AddrIrqStatus;
      8: address = model.AddrStatus;
      default: address = 12'(random_range(0, 1023) * 4);
    endcase
    access = new_transfer(0, address, 0);
    access.sequential = chance(200);
    ahb_run(access);
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    limit_ns = test_name == "random" ? 150000.0 : test_name == "doorbell" ? 90000.0 : 60000.0;
    #(limit_ns);
    fail("watchdog expired");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int i = 0; i < 64; i++) begin
      slot_policy[i] = default_policy();
    end
    note($sformatf("run %s seed %0d, eng_clk %0.3f ns", test_name, seed, eng_period));
    if (!(test_name inside {"smoke", "workload", "latency", "merge", "timeout", "doorbell", "small_group", "checks",
                            "eng_reset", "fab_reset", "random"})) begin
      fail($sformatf("unknown run %s", test_name));
    end
    power_up();
    powered = 1;
  end

  // One process per run keeps each run's code in its own function
  initial begin
    wait (powered);
    if (test_name == "smoke") begin
      run_smoke();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "merge") begin
      run_merge();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "timeout") begin
      run_timeout();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "doorbell") begin
      run_doorbell();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "small_group") begin
      run_small_group();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "checks") begin
      run_checks();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "eng_reset") begin
      run_eng_reset();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "fab_reset") begin
      run_fab_reset();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "random") begin
      run_random();
      finish_run();
    end
  end

endmodule
