// Reference model of agr at the transaction level
`timescale 1ns/1ps

package agr_model_pkg;

  typedef struct {
    int        slot;
    bit [31:0] base;
    bit [63:0] mask;
    bit [7:0]  coll;
    int        first;
    bit [3:0]  gen;
    int        tiles;
    int        last_length;
    int        posts_total;
    int        posts_seen;
    int        releases_left;
    bit        confirmed;
    longint    accept_cycle;
    longint    done_cycle;
  } collective_t;

  typedef struct {
    bit [255:0] data;
    int         id;
    int         tile;
    int         row;
  } post_t;

  typedef struct {
    bit        error;
    bit        skip;
    bit        counter;
    bit        now;
    bit        status;
    bit [31:0] value;
    bit [31:0] care;
    bit [15:0] low;
    bit [15:0] high;
  } read_expect_t;

endpackage

module agr_model;

  import agr_model_pkg::*;

  // Outcome of an arrival record
  localparam int RecordCheck = 0;
  localparam int RecordTag = 1;
  localparam int RecordDuplicate = 2;
  localparam int RecordSet = 3;
  localparam int RecordRowDone = 4;
  localparam int RecordTileDone = 5;

  // Expected answer to a doorbell
  localparam int AnswerOkay = 0;
  localparam int AnswerError = 1;
  localparam int AnswerEither = 2;

  // Register offsets
  localparam bit [11:0] AddrId = 12'h000;
  localparam bit [11:0] AddrCtrl = 12'h004;
  localparam bit [11:0] AddrStatus = 12'h008;
  localparam bit [11:0] AddrTimeout = 12'h00C;
  localparam bit [11:0] AddrRetry = 12'h010;
  localparam bit [11:0] AddrDoorbell = 12'h014;
  localparam bit [11:0] AddrCommit = 12'h018;
  localparam bit [11:0] AddrIrqStatus = 12'h01C;
  localparam bit [11:0] AddrIrqEnable = 12'h020;
  localparam bit [11:0] AddrBusyLow = 12'h024;
  localparam bit [11:0] AddrBusyHigh = 12'h028;
  localparam bit [11:0] AddrCountCheck = 12'h02C;
  localparam bit [11:0] AddrCountTag = 12'h030;
  localparam bit [11:0] AddrCountDuplicate = 12'h034;
  localparam bit [11:0] AddrCountReread = 12'h038;
  localparam bit [11:0] AddrCountRelease = 12'h03C;
  localparam bit [11:0] AddrNow = 12'h040;
  localparam bit [11:0] AddrStage = 12'h100;

  localparam bit [31:0] IdValue = 32'h41475201;
  localparam int Banks = 6;
  localparam int Positions = 64 * Banks;
  localparam real ArrivalGoal = 2.85;
  localparam int ForcedScanPeriod = 64;
  localparam bit [20:0] TimeoutReset = 21'h1000;
  localparam bit [20:0] RetryReset = 21'h1000;
  localparam int DoorbellQueueDepth = 8;

  // Counter indexes
  localparam int CountCheck = 0;
  localparam int CountTag = 1;
  localparam int CountDuplicate = 2;
  localparam int CountReread = 3;
  localparam int CountRelease = 4;

  // Tile states
  localparam int TileFree = 0;
  localparam int TileArmed = 1;
  localparam int TileDone = 2;

  // Time and tolerances, set by the testbench
  longint cycle = 0;
  int settle_cycles = 24;
  int reread_slack = 400;
  int count_lag = 400;
  bit failed = 0;

  // Registers
  bit        enable;
  bit [20:0] timeout_cycles;
  bit [20:0] retry_cycles;
  bit [1:0]  irq_status;
  bit [1:0]  irq_enable;
  longint    irq_event_cycle [2];
  bit        irq_level;
  longint    irq_change_cycle;
  bit [31:0] stage [8];
  bit [63:0] busy;
  longint    busy_clear_cycle [64];
  int        slot_owner [64];

  // Counters
  // The history array has eight entries for five counters, because an
  // array of queues of any other size loses entries in Verilator 5.046.
  int unsigned count_total [5];
  longint      count_history [8][$];

  // Descriptor store. The interface leaves its contents after an engine
  // reset open, so the model forgets them and runs commit again.
  bit [31:0] descriptor [64][8];
  bit        descriptor_written [64];

  // Collectives and posts
  collective_t collectives [int];
  int          next_id = 0;
  int          tentative_id = -1;
  int          pending_ids [$];
  post_t       posts [$];

  // Scoreboard rows, indexed by {bank, index}
  bit        row_armed [2048];
  bit [3:0]  row_gen [2048];
  bit [63:0] row_bits [2048];
  int        row_owner [2048];
  int        row_chunk [2048];
  longint    row_done_cycle [2048];
  bit [20:0] row_timeout [2048];
  int        previous_owner [2048];
  bit [3:0]  previous_gen [2048];
  int        previous_chunk [2048];
  longint    previous_done_cycle [2048];
  longint    bit_set_cycle [2048][64];

  // Tiles, indexed by tile number {bank, index[7:2]}
  int        tile_state [512];
  bit [31:0] tile_word [512];
  int        tile_rows [512];

  // Releases still owed, by word
  int release_expected [bit [31:0]];
  int releases_owed = 0;

  // Errors
  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL model: %s (engine cycle %0d)", message, cycle);
    end
    failed = 1;
    $finish;
  endfunction

  // Reset of the engine
  function automatic void engine_reset();
    enable = 0;
    timeout_cycles = TimeoutReset;
    retry_cycles = RetryReset;
    irq_status = 0;
    irq_enable = 0;
    irq_event_cycle[0] = cycle;
    irq_event_cycle[1] = cycle;
    for (int i = 0; i < 8; i++) begin
      stage[i] = 0;
    end
    busy = 0;
    for (int i = 0; i < 64; i++) begin
      busy_clear_cycle[i] = -1000000;
      slot_owner[i] = -1;
      descriptor_written[i] = 0;
    end
    for (int i = 0; i < 5; i++) begin
      count_total[i] = 0;
      count_history[i].delete();
    end
    collectives.delete();
    tentative_id = -1;
    pending_ids.delete();
    posts.delete();
    for (int row = 0; row < 2048; row++) begin
      row_armed[row] = 0;
      row_gen[row] = 0;
      row_bits[row] = 0;
      row_owner[row] = -1;
      row_done_cycle[row] = -1000000;
      previous_owner[row] = -1;
    end
    for (int tile = 0; tile < 512; tile++) begin
      tile_state[tile] = TileFree;
      tile_rows[tile] = 0;
    end
    release_expected.delete();
    releases_owed = 0;
    update_irq();
    irq_change_cycle = cycle;
  endfunction

  // Interrupt level
  function automatic void update_irq();
    bit level;
    level = |(irq_status & irq_enable);
    if (level != irq_level) begin
      irq_change_cycle = cycle;
    end
    irq_level = level;
  endfunction

  function automatic void raise_irq(int cause);
    if (!irq_status[cause]) begin
      irq_event_cycle[cause] = cycle;
    end
    irq_status[cause] = 1;
    update_irq();
  endfunction

  // Counters
  function automatic void count(int counter);
    count_total[counter]++;
    count_history[counter].push_back(cycle);
    if (count_history[counter].size() > 8192) begin
      void'(count_history[counter].pop_front());
    end
  endfunction

  function automatic int unsigned count_at(int counter, longint at_cycle);
    int unsigned later;
    later = 0;
    for (int i = count_history[counter].size() - 1; i >= 0; i--) begin
      if (count_history[counter][i] <= at_cycle) begin
        break;
      end
      later++;
    end
    return count_total[counter] - later;
  endfunction

  // Field formats
  function automatic int tile_of_row(int row);
    return {row[10:8], row[7:2]};
  endfunction

  // Tile positions count with the bank fastest
  function automatic bit [14:0] position_tag(bit [3:0] gen, int position, int row);
    int bank;
    int tile;
    bank = position % Banks;
    tile = position / Banks;
    return {gen, bank[2:0], tile[5:0], row[1:0]};
  endfunction

  function automatic int chunk_length(collective_t collective, int chunk);
    if (chunk == 4 * collective.tiles + 3) begin
      return collective.last_length;
    end
    return 256;
  endfunction

  function automatic bit [31:0] chunk_address(collective_t collective, int chunk);
    return collective.base + 32'(256 * chunk);
  endfunction

  function automatic bit [31:0] release_word(collective_t collective, int k);
    bit [31:0] word;
    word = 0;
    word[8:0] = k[8:0];
    word[9] = (k == collective.tiles);
    word[15:10] = collective.slot[5:0];
    word[23:16] = collective.coll;
    word[27:24] = collective.gen;
    return word;
  endfunction

  function automatic bit [255:0] post_data(collective_t collective, bit [14:0] tag, int chunk);
    bit [255:0] data;
    int length;
    data = 0;
    length = chunk_length(collective, chunk);
    data[3:0] = 4'h1;
    data[11:4] = collective.coll;
    data[26:12] = tag;
    data[63:32] = chunk_address(collective, chunk);
    data[72:64] = length[8:0];
    data[191:128] = collective.mask;
    return data;
  endfunction

  // Register writes, applied in bus order
  function automatic void register_write(bit [11:0] address, bit [31:0] data);
    case (address)
      AddrCtrl: enable = data[0];
      AddrTimeout: timeout_cycles = data[20:0];
      AddrRetry: retry_cycles = data[20:0];
      AddrIrqStatus: begin
        irq_status = irq_status & ~data[1:0];
        update_irq();
      end
      AddrIrqEnable: begin
        irq_enable = data[1:0];
        update_irq();
      end
      AddrCommit: commit(data[5:0]);
      default: begin
        if (address >= AddrStage && address <= AddrStage + 12'h01C && address[1:0] == 0) begin
          stage[(address - AddrStage) >> 2] = data;
        end
      end
    endcase
  endfunction

  function automatic void commit(int slot);
    if (busy[slot] || stage[3][10:8] >= Banks || stage[4][8:0] >= Positions) begin
      raise_irq(1);
      return;
    end
    for (int i = 0; i < 8; i++) begin
      descriptor[slot][i] = stage[i];
    end
    descriptor_written[slot] = 1;
  endfunction

  // Register reads: what the answer may be
  function automatic bit mapped(bit [11:0] address);
    if (address[1:0] != 0) begin
      return 0;
    end
    if (address <= AddrNow) begin
      return 1;
    end
    return address >= AddrStage && address <= AddrStage + 12'h01C;
  endfunction

  function automatic read_expect_t register_read(bit [11:0] address, longint start_cycle);
    read_expect_t expected;
    int counter;
    expected = '{default: 0};
    expected.care = 32'hFFFF_FFFF;
    if (!mapped(address)) begin
      expected.error = 1;
      return expected;
    end
    case (address)
      AddrId: expected.value = IdValue;
      AddrCtrl: expected.value = {31'b0, enable};
      AddrStatus: expected.status = 1;
      AddrTimeout: expected.value = {11'b0, timeout_cycles};
      AddrRetry: expected.value = {11'b0, retry_cycles};
      AddrDoorbell: expected.skip = 1;
      AddrCommit: expected.skip = 1;
      AddrIrqStatus: begin
        expected.value = {30'b0, irq_status};
        for (int i = 0; i < 2; i++) begin
          if (irq_event_cycle[i] > start_cycle - settle_cycles) begin
            expected.care[i] = 0;
          end
        end
      end
      AddrIrqEnable: expected.value = {30'b0, irq_enable};
      AddrBusyLow, AddrBusyHigh: begin
        for (int i = 0; i < 32; i++) begin
          int slot;
          slot = (address == AddrBusyHigh) ? i + 32 : i;
          expected.value[i] = busy[slot];
          if (busy_clear_cycle[slot] > start_cycle - settle_cycles) begin
            expected.care[i] = 0;
          end
        end
      end
      AddrNow: expected.now = 1;
      default: begin
        if (address >= AddrCountCheck && address <= AddrCountRelease) begin
          counter = (address - AddrCountCheck) >> 2;
          expected.counter = 1;
          expected.low = 16'(count_at(counter, start_cycle - count_lag));
          expected.high = 16'(count_total[counter]);
          expected.care = 32'h0000_FFFF;
          expected.value = {16'b0, expected.high};
        end else begin
          expected.value = stage[(address - AddrStage) >> 2];
        end
      end
    endcase
    return expected;
  endfunction

  // Doorbells
  function automatic int unposted_count();
    int n;
    n = 0;
    foreach (pending_ids[i]) begin
      if (collectives[pending_ids[i]].confirmed) begin
        n++;
      end
    end
    return n;
  endfunction

  // The post unit may hold up to two doorbells outside the queue (one being
  // armed, one with its last post waiting at the egress), so the queue is
  // certainly full only two entries later. A doorbell is tentative from its
  // data phase until its answer, because its posts can reach the request
  // port before the OKAY reaches the bus.
  function automatic int doorbell_begin(int slot);
    int answer;
    int queued;
    collective_t collective;
    if (!enable || busy[slot]) begin
      return AnswerError;
    end
    if (!descriptor_written[slot]) begin
      fail($sformatf("testbench rang slot %0d with no descriptor", slot));
    end
    answer = AnswerOkay;
    if (busy_clear_cycle[slot] > cycle - settle_cycles) begin
      answer = AnswerEither;
    end
    queued = unposted_count();
    if (queued - 2 >= DoorbellQueueDepth) begin
      return AnswerError;
    end
    if (queued >= DoorbellQueueDepth) begin
      answer = AnswerEither;
    end
    collective.slot = slot;
    collective.base = descriptor[slot][0];
    collective.mask = {descriptor[slot][2], descriptor[slot][1]};
    collective.coll = descriptor[slot][3][7:0];
    collective.first = descriptor[slot][3][16:11] * Banks + descriptor[slot][3][10:8];
    collective.gen = descriptor[slot][3][23:20];
    collective.tiles = descriptor[slot][4][8:0];
    collective.last_length = descriptor[slot][4][23:16] + 1;
    collective.posts_total = 4 * (collective.tiles + 1);
    collective.posts_seen = 0;
    collective.releases_left = collective.tiles + 1;
    collective.confirmed = 0;
    collective.accept_cycle = cycle;
    collective.done_cycle = -1;
    collectives[next_id] = collective;
    tentative_id = next_id;
    slot_owner[slot] = next_id;
    pending_ids.push_back(next_id);
    for (int k = 0; k <= collective.tiles; k++) begin
      int position;
      position = (collective.first + k) % Positions;
      for (int r = 0; r < 4; r++) begin
        post_t entry;
        bit [14:0] tag;
        tag = position_tag(collective.gen, position, r);
        entry.data = post_data(collective, tag, 4 * k + r);
        entry.id = next_id;
        entry.tile = k;
        entry.row = r;
        posts.push_back(entry);
      end
    end
    next_id++;
    return answer;
  endfunction

  function automatic void doorbell_end(bit okay);
    int id;
    if (tentative_id < 0) begin
      return;
    end
    id = tentative_id;
    tentative_id = -1;
    if (okay) begin
      collectives[id].confirmed = 1;
      busy[collectives[id].slot] = 1;
      return;
    end
    slot_owner[collectives[id].slot] = -1;
    if (collectives[id].posts_seen != 0) begin
      fail($sformatf("doorbell for slot %0d refused after its chunks were posted", collectives[id].slot));
    end
    for (int i = posts.size() - 1; i >= 0; i--) begin
      if (posts[i].id == id) begin
        posts.delete(i);
      end
    end
    foreach (pending_ids[i]) begin
      if (pending_ids[i] == id) begin
        pending_ids.delete(i);
        break;
      end
    end
    collectives.delete(id);
  endfunction

  // Arrival records at the pin
  function automatic bit record_passes_checks(bit [127:0] data);
    if (!enable) begin
      return 0;
    end
    if (^data[31:0] || ^data[63:32] || ^data[95:64] || ^data[127:96]) begin
      return 0;
    end
    if (data[3:0] != 4'h1 || data[7:4] != 0) begin
      return 0;
    end
    if (data[15:14] != 0 || data[62:49] != 0 || data[94:64] != 0 || data[126:96] != 0) begin
      return 0;
    end
    return data[26:24] < Banks;
  endfunction

  function automatic int record(bit [127:0] data);
    bit [14:0] tag;
    int row;
    int peer;
    if (!record_passes_checks(data)) begin
      count(CountCheck);
      return RecordCheck;
    end
    tag = data[30:16];
    peer = data[13:8];
    row = tag[10:0];
    if (!row_armed[row] || row_gen[row] != tag[14:11]) begin
      count(CountTag);
      return RecordTag;
    end
    if (row_bits[row][peer]) begin
      count(CountDuplicate);
      return RecordDuplicate;
    end
    row_bits[row][peer] = 1;
    bit_set_cycle[row][peer] = cycle;
    if (&row_bits[row]) begin
      return complete_row(row) ? RecordTileDone : RecordRowDone;
    end
    return RecordSet;
  endfunction

  function automatic bit complete_row(int row);
    int tile;
    row_armed[row] = 0;
    row_done_cycle[row] = cycle;
    tile = tile_of_row(row);
    if (tile_state[tile] != TileArmed) begin
      fail($sformatf("row %0d completed with its tile %0d not armed", row, tile));
    end
    tile_rows[tile]++;
    if (tile_rows[tile] < 4) begin
      return 0;
    end
    tile_state[tile] = TileDone;
    release_expected[tile_word[tile]]++;
    releases_owed++;
    return 1;
  endfunction

  // Requests at the pin
  function automatic string diff_post(bit [255:0] got, bit [255:0] want);
    string text;
    text = $sformatf("opcode %h/%h coll %h/%h tag %h/%h address %h/%h length %0d/%0d peer %0d/%0d mask %h/%h",
                     got[3:0], want[3:0], got[11:4], want[11:4], got[26:12], want[26:12],
                     got[63:32], want[63:32], got[72:64], want[72:64], got[85:80], want[85:80],
                     got[191:128], want[191:128]);
    if (got[31:27] != 0 || got[79:73] != 0 || got[127:86] != 0 || got[255:192] != 0) begin
      text = {text, " reserved bits set"};
    end
    return text;
  endfunction

  function automatic void request(bit [255:0] data, longint offered_cycle);
    case (data[3:0])
      4'h1: post(data);
      4'h2: reread(data, offered_cycle);
      default: fail($sformatf("request with opcode %h", data[3:0]));
    endcase
  endfunction

  function automatic void post(bit [255:0] data);
    post_t entry;
    collective_t collective;
    int row;
    int tile;
    if (posts.size() == 0) begin
      fail($sformatf("post with no doorbell outstanding: %s", diff_post(data, 0)));
      return;
    end
    entry = posts.pop_front();
    if (data != entry.data) begin
      fail($sformatf("post differs (got/expected): %s", diff_post(data, entry.data)));
    end
    collectives[entry.id].posts_seen++;
    collective = collectives[entry.id];
    if (collective.posts_seen == collective.posts_total) begin
      foreach (pending_ids[i]) begin
        if (pending_ids[i] == entry.id) begin
          pending_ids.delete(i);
          break;
        end
      end
    end
    row = entry.data[22:12];
    tile = tile_of_row(row);

    // Tile arm comes ahead of its first row
    if (entry.row == 0) begin
      if (tile_state[tile] == TileArmed) begin
        fail($sformatf("tile %0d re-armed before its previous use completed", tile));
      end
      tile_state[tile] = TileArmed;
      tile_rows[tile] = 0;
      tile_word[tile] = release_word(collective, entry.tile);
    end

    // Row arm
    if (row_armed[row]) begin
      fail($sformatf("row %0d re-armed before its previous use completed", row));
    end
    previous_owner[row] = row_owner[row];
    previous_gen[row] = row_gen[row];
    previous_chunk[row] = row_chunk[row];
    previous_done_cycle[row] = row_done_cycle[row];
    row_armed[row] = 1;
    row_gen[row] = collective.gen;
    row_bits[row] = ~collective.mask;
    row_owner[row] = entry.id;
    row_chunk[row] = 4 * entry.tile + entry.row;
    row_timeout[row] = timeout_cycles;
    for (int i = 0; i < 64; i++) begin
      bit_set_cycle[row][i] = cycle;
    end
    if (&row_bits[row]) begin
      void'(complete_row(row));
    end
  endfunction

  // The egress drops a re-read whose collective has completed, unless the
  // re-read was already offered at the port.
  function automatic void reread(bit [255:0] data, longint offered_cycle);
    bit [14:0] tag;
    int row;
    int peer;
    int owner;
    collective_t collective;
    bit [255:0] want;
    tag = data[26:12];
    row = tag[10:0];
    peer = data[85:80];
    count(CountReread);

    // A re-read queued before the row completed may meet the row's next use
    if (row_owner[row] < 0 || row_gen[row] != tag[14:11]) begin
      if (previous_owner[row] < 0 || previous_gen[row] != tag[14:11] ||
          previous_done_cycle[row] < cycle - reread_slack) begin
        fail($sformatf("re-read for tag %h, whose row is not armed with that gen", tag));
        return;
      end
      owner = previous_owner[row];
      collective = collectives[owner];
      if (collective.releases_left == 0 && collective.done_cycle + settle_cycles < offered_cycle) begin
        fail($sformatf("re-read for tag %h offered after slot %0d completed", tag, collective.slot));
      end
      if (data[63:32] != chunk_address(collective, previous_chunk[row]) || data[11:4] != collective.coll) begin
        fail($sformatf("re-read differs (got/expected): %s", diff_post(data, 0)));
      end
      return;
    end
    if (!row_armed[row] && row_done_cycle[row] < cycle - reread_slack) begin
      fail($sformatf("re-read for tag %h, whose row completed at cycle %0d", tag, row_done_cycle[row]));
    end
    owner = row_owner[row];
    collective = collectives[owner];
    if (collective.releases_left == 0 && collective.done_cycle + settle_cycles < offered_cycle) begin
      fail($sformatf("re-read for tag %h offered at cycle %0d, after slot %0d completed at cycle %0d", tag,
                     offered_cycle, collective.slot, collective.done_cycle));
    end
    want = 0;
    want[3:0] = 4'h2;
    want[11:4] = collective.coll;
    want[26:12] = tag;
    want[63:32] = chunk_address(collective, row_chunk[row]);
    want[72:64] = 9'(chunk_length(collective, row_chunk[row]));
    want[85:80] = peer[5:0];
    if (data != want) begin
      fail($sformatf("re-read differs (got/expected): %s", diff_post(data, want)));
    end
    if (!collective.mask[peer]) begin
      fail($sformatf("re-read of tag %h asks peer %0d, which is not a member", tag, peer));
    end
    if (row_bits[row][peer] && bit_set_cycle[row][peer] < cycle - reread_slack) begin
      fail($sformatf("re-read of tag %h asks peer %0d, which arrived at cycle %0d", tag, peer,
                     bit_set_cycle[row][peer]));
    end
    if (cycle < collective.accept_cycle + longint'(row_timeout[row])) begin
      fail($sformatf("re-read of tag %h before its deadline (doorbell at cycle %0d, timeout %0d)", tag,
                     collective.accept_cycle, row_timeout[row]));
    end
  endfunction

  // Releases at the pin
  function automatic void release_sent(bit [31:0] word);
    int slot;
    int id;
    count(CountRelease);
    if (!release_expected.exists(word) || release_expected[word] == 0) begin
      fail($sformatf("unexpected release %h (sequence %0d last %0d slot %0d coll %h gen %0d)", word, word[8:0],
                     word[9], word[15:10], word[23:16], word[27:24]));
      return;
    end
    release_expected[word]--;
    if (release_expected[word] == 0) begin
      release_expected.delete(word);
    end
    releases_owed--;
    slot = word[15:10];
    id = slot_owner[slot];
    if (id < 0 || !collectives.exists(id)) begin
      fail($sformatf("release %h for slot %0d, which is not busy", word, slot));
      return;
    end
    collectives[id].releases_left--;
    if (collectives[id].releases_left == 0) begin
      collectives[id].done_cycle = cycle;
      busy[slot] = 0;
      busy_clear_cycle[slot] = cycle;
      slot_owner[slot] = -1;
      raise_irq(0);
    end
  endfunction

  // Queries for the testbench
  function automatic int active_collectives();
    int n;
    n = 0;
    for (int i = 0; i < 64; i++) begin
      n += busy[i];
    end
    return n;
  endfunction

  function automatic collective_t owner_of(bit [14:0] tag);
    return collectives[row_owner[tag[10:0]]];
  endfunction

  initial begin
    irq_level = 0;
    engine_reset();
  end

endmodule
