-- Scoreboard bank, one rule firing per engine cycle

const
  ROWS: 2;
  PEERS: 2;
  GENS: 4;
  QUEUE_DEPTH: 2;

  -- Forced scan once in this many cycles (64 in the RTL). Below 8 the forced
  -- scan always splits two arrival reads, and back-to-back forwarding is never
  -- reached.
  SCAN_PERIOD: 8;

  -- Plan rules. Each one set to false reproduces a counterexample listed in
  -- the protocol models document.
  ARM_UPDATES_WRITEBACK: true;
  FORWARD_COMPARES_GEN: true;
  VALID_CHECKED_AT_MERGE: true;
  QUEUE_ROOM_FOR_READS_IN_FLIGHT: true;

type
  row_t: 0..ROWS-1;
  peer_t: 0..PEERS-1;
  gen_t: 0..GENS-1;
  bitmap_t: array [peer_t] of boolean;
  kind_t: enum { ARRIVAL, SCAN };

  read_t: record
    kind: kind_t;
    row: row_t;
    peer: peer_t;
    gen: gen_t;
    data_bits: bitmap_t;
    data_gen: gen_t;
    valid_at_read: boolean;
  end;

  writeback_t: record
    row: row_t;
    gen: gen_t;
    bits: bitmap_t;
  end;

  arrival_t: record
    row: row_t;
    peer: peer_t;
    gen: gen_t;
  end;

var
  -- bank state
  row_ram: array [row_t] of bitmap_t;
  word_ram: array [row_t] of gen_t;
  row_valid: array [row_t] of boolean;
  read_busy: boolean;
  read_stage: read_t;
  write_due: boolean;
  writeback_held: boolean;
  writeback: writeback_t;
  full_count: 0..QUEUE_DEPTH;
  full_queue: array [0..QUEUE_DEPTH-1] of row_t;
  scan_pointer: row_t;
  scan_wait: 0..SCAN_PERIOD-1;

  -- inputs waiting at the bank
  arrival_waiting: boolean;
  arrival: arrival_t;
  arm_waiting: boolean;
  arm_row: row_t;

  -- reference state
  armed_gen: array [row_t] of gen_t;
  used: array [row_t] of boolean;
  accepted: array [row_t] of bitmap_t;
  events: array [row_t] of 0..2;
  row_free: array [row_t] of boolean;
  writeback_stale: boolean;

function all_set(bits: bitmap_t): boolean;
begin
  return forall p: peer_t do bits[p] end;
end;

function current_bit(r: row_t; p: peer_t): boolean;
begin
  if writeback_held then
    if writeback.row = r & writeback.gen = word_ram[r] then
      return writeback.bits[p];
    end;
  end;
  return row_ram[r][p];
end;

function read_room(): boolean;
var
  in_flight: 0..1;
begin
  in_flight := 0;
  if read_busy & QUEUE_ROOM_FOR_READS_IN_FLIGHT then
    in_flight := 1;
  end;
  return full_count + in_flight < QUEUE_DEPTH;
end;

startstate
begin
  undefine read_stage;
  undefine writeback;
  undefine full_queue;
  undefine arrival;
  undefine arm_row;
  for r: row_t do
    for p: peer_t do
      row_ram[r][p] := false;
      accepted[r][p] := false;
    end;
    word_ram[r] := 0;
    row_valid[r] := false;
    armed_gen[r] := 0;
    used[r] := false;
    events[r] := 0;
    row_free[r] := true;
  end;
  read_busy := false;
  write_due := false;
  writeback_held := false;
  writeback_stale := false;
  full_count := 0;
  scan_pointer := 0;
  scan_wait := 0;
  arrival_waiting := false;
  arm_waiting := false;
end;

-- Environment

-- A record reaches the bank for the row's current use, the one before or the
-- one after. Records two uses away are excluded by the generation lifetime
-- rule that the message model checks.
ruleset r: row_t; p: peer_t; offset: 0..2 do
  rule "arrival"
    !arrival_waiting
  ==>
  begin
    arrival.row := r;
    arrival.peer := p;
    arrival.gen := (armed_gen[r] + offset + GENS - 1) % GENS;
    arrival_waiting := true;
  end;
end;

-- The post unit arms a row only after the tile unit has taken its row-full
-- event.
ruleset r: row_t do
  rule "arm request"
    !arm_waiting & !row_valid[r] & row_free[r]
  ==>
  begin
    arm_row := r;
    arm_waiting := true;
  end;
end;

-- One engine cycle

ruleset pop: boolean do
  rule "cycle"
    true
  ==>
  var
    next_read: read_t;
    start_read: boolean;
    scan_ready: boolean;
    forced: boolean;
    source_bits: bitmap_t;
    merged: bitmap_t;
    keep: boolean;
    forward: boolean;
    new_count: 0..QUEUE_DEPTH;
    push_row: row_t;
    push: boolean;
    load_writeback: boolean;
    new_writeback: writeback_t;
    armed: boolean;
    scanned: boolean;
    valid_flops: array [row_t] of boolean;
  begin
    valid_flops := row_valid;
    undefine next_read;
    undefine push_row;
    undefine new_writeback;
    start_read := false;
    push := false;
    load_writeback := false;
    armed := false;

    -- merge of last cycle's read
    if read_busy then
      forward := false;
      if writeback_held then
        forward := writeback.row = read_stage.row
                   & (!FORWARD_COMPARES_GEN | writeback.gen = read_stage.data_gen);
      end;
      if forward then
        assert !writeback_stale "forwarded a previous use after re-arm";
        cover "arrival forwarded from the write-back register"
          read_stage.kind = ARRIVAL & write_due;
        source_bits := writeback.bits;
      else
        source_bits := read_stage.data_bits;
      end;

      if VALID_CHECKED_AT_MERGE then
        keep := row_valid[read_stage.row];
      else
        keep := read_stage.valid_at_read;
      end;
      if read_stage.kind = ARRIVAL then
        if read_stage.gen != read_stage.data_gen then
          keep := false;
        end;
      end;

      cover "read of a row completed in the cycle before"
        !row_valid[read_stage.row] & read_stage.valid_at_read;

      if keep then
        assert row_valid[read_stage.row] "merged a row whose valid flop is clear";
        merged := source_bits;
        if read_stage.kind = ARRIVAL then
          merged[read_stage.peer] := true;
          accepted[read_stage.row][read_stage.peer] := true;
        end;

        if all_set(merged) then
          assert all_set(accepted[read_stage.row]) "row full without every member";
          assert events[read_stage.row] = 0 "second row-full event for one use";
          events[read_stage.row] := events[read_stage.row] + 1;
          row_valid[read_stage.row] := false;
          push := true;
          push_row := read_stage.row;
        end;

        load_writeback := true;
        new_writeback.row := read_stage.row;
        new_writeback.gen := read_stage.data_gen;
        new_writeback.bits := merged;
      end;
    end;

    -- slot: write-back, arm write, arrival read, scan read
    scan_ready := valid_flops[scan_pointer] & read_room();
    forced := scan_ready & scan_wait = SCAN_PERIOD - 1;
    if write_due then
      row_ram[writeback.row] := writeback.bits;
      word_ram[writeback.row] := writeback.gen;
    elsif arm_waiting then
      armed := true;
    elsif forced | (scan_ready & !(arrival_waiting & read_room())) then
      start_read := true;
      next_read.kind := SCAN;
      next_read.row := scan_pointer;
    elsif arrival_waiting & read_room() then
      start_read := true;
      next_read.kind := ARRIVAL;
      next_read.row := arrival.row;
      next_read.peer := arrival.peer;
      next_read.gen := arrival.gen;
      arrival_waiting := false;
      undefine arrival;
    end;

    if start_read then
      next_read.data_bits := row_ram[next_read.row];
      next_read.data_gen := word_ram[next_read.row];
      next_read.valid_at_read := valid_flops[next_read.row];
    end;

    -- scan pointer
    scanned := false;
    if start_read then
      scanned := next_read.kind = SCAN;
    end;
    if scanned then
      scan_pointer := (scan_pointer + 1) % ROWS;
      scan_wait := 0;
    elsif !valid_flops[scan_pointer] then
      scan_pointer := (scan_pointer + 1) % ROWS;
      scan_wait := 0;
    elsif scan_wait < SCAN_PERIOD - 1 then
      scan_wait := scan_wait + 1;
    end;

    -- arm write, with the write-back register update
    if armed then
      armed_gen[arm_row] := (armed_gen[arm_row] + 1) % GENS;
      for p: peer_t do
        row_ram[arm_row][p] := false;
        accepted[arm_row][p] := false;
      end;
      word_ram[arm_row] := armed_gen[arm_row];
      row_valid[arm_row] := true;
      used[arm_row] := true;
      events[arm_row] := 0;
      row_free[arm_row] := false;
      if writeback_held & writeback.row = arm_row then
        cover "arm of the row held in the write-back register" true;
        if ARM_UPDATES_WRITEBACK then
          writeback.gen := armed_gen[arm_row];
          writeback.bits := row_ram[arm_row];
        else
          writeback_stale := true;
        end;
      end;
      arm_waiting := false;
      undefine arm_row;
    end;

    -- write-back register
    write_due := load_writeback;
    if load_writeback then
      writeback_held := true;
      writeback := new_writeback;
      writeback_stale := false;
    end;

    -- row-full queue
    new_count := full_count;
    if pop & full_count > 0 then
      row_free[full_queue[0]] := true;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < full_count then
          full_queue[i] := full_queue[i + 1];
        end;
      end;
      new_count := new_count - 1;
    end;
    if push then
      cover "row-full queue filled" new_count = QUEUE_DEPTH - 1;
      assert new_count < QUEUE_DEPTH "row-full event lost at a full queue";
      full_queue[new_count] := push_row;
      new_count := new_count + 1;
    end;
    full_count := new_count;
    for i: 0..QUEUE_DEPTH-1 do
      if i >= full_count then
        undefine full_queue[i];
      end;
    end;

    -- read stage
    read_busy := start_read;
    if start_read then
      read_stage := next_read;
    else
      undefine read_stage;
    end;
  end;
end;

-- Checks

invariant "no lost bit"
  forall r: row_t do
    row_valid[r] ->
      forall p: peer_t do current_bit(r, p) = accepted[r][p] end
  end;

invariant "a complete use leaves the valid flop clear"
  forall r: row_t do
    row_valid[r] -> !all_set(accepted[r])
  end;

invariant "exactly one row-full event per completed use"
  forall r: row_t do
    (row_valid[r] -> events[r] = 0)
    & (!row_valid[r] & used[r] -> events[r] = 1)
  end;

liveness "arrivals drain"
  !arrival_waiting & !arm_waiting & !read_busy;
