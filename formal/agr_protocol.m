-- All-gather arrival, timeout and reuse protocol for one tile at one receiver

const
  PEERS: 2;

  -- One row to the tile. Two rows run past the five-minute limit.
  ROWS: 1;
  GENS: 4;
  SLOTS: 1;
  DOORBELL_DEPTH: 1;
  FABRIC_SIZE: 2;
  REREAD_SIZE: 2;
  REISSUE_DEPTH: 2;

  -- Uses of the tile are counted modulo twice the gen range, so a record
  -- whose gen matches a later use can still be told apart from that use.
  USES: 8;

  -- Rules the specification states. Each one set to false reproduces a
  -- counterexample listed in the protocol models document.
  GEN_LIFETIME_RULE: true;
  EGRESS_CHECKS_DESCRIPTOR: true;
  REREADS_BEFORE_POSTS: true;

type
  peer_t: 0..PEERS-1;
  row_t: 0..ROWS-1;
  use_t: 0..USES-1;
  slot_t: 0..SLOTS-1;
  fabric_index: scalarset(FABRIC_SIZE);
  reread_index: scalarset(REREAD_SIZE);

  -- the tag's gen is use % GENS
  record_t: record
    peer: peer_t;
    row: row_t;
    use: use_t;
  end;

  fabric_entry: record
    present: boolean;
    item: record_t;
  end;

  reread_entry: record
    present: boolean;
    item: record_t;
  end;

  reissue_entry: record
    item: record_t;
    slot: slot_t;
  end;

  release_entry: record
    slot: slot_t;
    use: use_t;
  end;

  post_phase_t: enum { POST_IDLE, POST_WAIT_TILE, POST_ARM_ROW, POST_CHUNK };

  row_state: record
    valid: boolean;
    use: use_t;
    bits: array [peer_t] of boolean;
    good: array [peer_t] of boolean;
    full_event: boolean;
  end;

var
  -- software and descriptor slots
  next_use: use_t;
  slot_busy: array [slot_t] of boolean;
  slot_use: array [slot_t] of use_t;
  doorbell_count: 0..DOORBELL_DEPTH;
  doorbells: array [0..DOORBELL_DEPTH-1] of slot_t;

  -- post unit
  post_phase: post_phase_t;
  post_slot: slot_t;
  post_use: use_t;
  post_row: row_t;
  posted_use: use_t;

  -- scoreboard rows and tile unit
  rows: array [row_t] of row_state;
  tile_busy: boolean;
  tile_use: use_t;
  tile_slot: slot_t;
  rows_done: 0..ROWS;
  release_waiting: boolean;
  release: release_entry;

  -- reissue queue
  reissue_count: 0..REISSUE_DEPTH;
  reissue: array [0..REISSUE_DEPTH-1] of reissue_entry;

  -- fabric, unordered in both directions
  fabric: array [fabric_index] of fabric_entry;
  rereads: array [reread_index] of reread_entry;

  -- peers
  peer_use: array [peer_t] of use_t;
  peer_posted: array [peer_t] of array [row_t] of boolean;

  -- reference
  release_expected: use_t;

function gen_of(use: use_t): 0..GENS-1;
begin
  return use % GENS;
end;

function uses_behind(later: use_t; earlier: use_t): use_t;
begin
  return (later + USES - earlier) % USES;
end;

function fabric_room(): boolean;
begin
  return exists i: fabric_index do !fabric[i].present end;
end;

function reread_room(): boolean;
begin
  return exists i: reread_index do !rereads[i].present end;
end;

function missing_count(r: row_t): 0..PEERS;
var
  count: 0..PEERS;
begin
  count := 0;
  for p: peer_t do
    if !rows[r].bits[p] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure send_record(item: record_t);
var
  placed: boolean;
begin
  placed := false;
  for i: fabric_index do
    if !placed & !fabric[i].present then
      fabric[i].present := true;
      fabric[i].item := item;
      placed := true;
    end;
  end;
  assert placed "fabric overflow";
end;

-- A record or re-read of an earlier use, in the fabric, whose gen matches
-- the given use.
function alias_in_fabric(use: use_t): boolean;
begin
  return (exists i: fabric_index do
            fabric[i].present
            & fabric[i].item.use != use
            & gen_of(fabric[i].item.use) = gen_of(use) end)
       | (exists i: reread_index do
            rereads[i].present
            & rereads[i].item.use != use
            & gen_of(rereads[i].item.use) = gen_of(use) end);
end;

startstate
begin
  next_use := 0;
  for s: slot_t do
    slot_busy[s] := false;
  end;
  undefine slot_use;
  doorbell_count := 0;
  undefine doorbells;

  post_phase := POST_IDLE;
  undefine post_slot;
  undefine post_use;
  undefine post_row;
  posted_use := USES - 1;

  for r: row_t do
    undefine rows[r];
    rows[r].valid := false;
    rows[r].full_event := false;
  end;
  tile_busy := false;
  undefine tile_use;
  undefine tile_slot;
  undefine rows_done;
  release_waiting := false;
  undefine release;

  reissue_count := 0;
  undefine reissue;
  for i: fabric_index do
    fabric[i].present := false;
    undefine fabric[i].item;
  end;
  for i: reread_index do
    rereads[i].present := false;
    undefine rereads[i].item;
  end;

  -- peers start with a finished use before the first one
  for p: peer_t do
    peer_use[p] := USES - 1;
    for r: row_t do
      peer_posted[p][r] := true;
    end;
  end;

  release_expected := 0;
end;

-- Software allocator

-- Software commits a descriptor with the group's next gen to a free slot and
-- rings its doorbell.
ruleset s: slot_t do
  rule "doorbell"
    !slot_busy[s] & doorbell_count < DOORBELL_DEPTH
  ==>
  begin
    slot_busy[s] := true;
    slot_use[s] := next_use;
    doorbells[doorbell_count] := s;
    doorbell_count := doorbell_count + 1;
    next_use := (next_use + 1) % USES;
  end;
end;

-- Post unit

rule "take doorbell"
  post_phase = POST_IDLE & doorbell_count > 0
==>
begin
  post_slot := doorbells[0];
  post_use := slot_use[doorbells[0]];
  for i: 0..DOORBELL_DEPTH-1 do
    if i + 1 < doorbell_count then
      doorbells[i] := doorbells[i + 1];
    end;
  end;
  doorbell_count := doorbell_count - 1;
  undefine doorbells[doorbell_count];
  post_phase := POST_WAIT_TILE;
end;

rule "arm tile"
  post_phase = POST_WAIT_TILE
  & !tile_busy
  & (!GEN_LIFETIME_RULE | !alias_in_fabric(post_use))
==>
begin
  for r: row_t do
    assert !rows[r].valid & !rows[r].full_event "tile armed over a row in use";
    undefine rows[r];
    rows[r].valid := false;
    rows[r].full_event := false;
  end;
  cover "tile armed after its gen wrapped" post_use >= GENS;
  tile_busy := true;
  tile_use := post_use;
  tile_slot := post_slot;
  rows_done := 0;
  post_row := 0;
  post_phase := POST_ARM_ROW;
end;

rule "arm row"
  post_phase = POST_ARM_ROW
==>
begin
  assert !rows[post_row].valid "row armed while in use";
  rows[post_row].valid := true;
  rows[post_row].use := post_use;
  for p: peer_t do
    rows[post_row].bits[p] := false;
    rows[post_row].good[p] := false;
  end;
  post_phase := POST_CHUNK;
end;

-- The receiver's own chunk goes to the peers. Its delivery is not modelled,
-- a peer only needs to know that it was posted. Posts wait while re-reads are
-- queued, so a queued re-read never outlives more than one use of its row.
rule "post chunk"
  post_phase = POST_CHUNK
  & (reissue_count = 0 | !REREADS_BEFORE_POSTS)
==>
begin
  if post_row = ROWS - 1 then
    posted_use := post_use;
    post_phase := POST_IDLE;
    undefine post_slot;
    undefine post_use;
    undefine post_row;
  else
    post_row := post_row + 1;
    post_phase := POST_ARM_ROW;
  end;
end;

-- Peers

ruleset p: peer_t; r: row_t do
  rule "peer posts chunk"
    !peer_posted[p][r] & fabric_room()
  ==>
  var
    item: record_t;
  begin
    item.peer := p;
    item.row := r;
    item.use := peer_use[p];
    send_record(item);
    peer_posted[p][r] := true;
  end;
end;

-- A peer finishes a use once it has the receiver's chunks of that use, so it
-- is never more than one use ahead of the receiver's posts.
ruleset p: peer_t do
  rule "peer next use"
    (forall r: row_t do peer_posted[p][r] end)
    & peer_use[p] != (posted_use + 1) % USES
  ==>
  begin
    peer_use[p] := (peer_use[p] + 1) % USES;
    for r: row_t do
      peer_posted[p][r] := false;
    end;
  end;
end;

-- A peer answers a re-read with its chunk once it has posted that chunk.
-- Before that it answers with a failed status, which the ingress drops.
ruleset i: reread_index do
  rule "peer answers re-read"
    rereads[i].present & fabric_room()
  ==>
  var
    item: record_t;
    behind: use_t;
  begin
    item := rereads[i].item;
    behind := uses_behind(peer_use[item.peer], item.use);
    if (behind = 0 & peer_posted[item.peer][item.row])
       | (behind > 0 & behind < USES / 2) then
      send_record(item);
    end;
    rereads[i].present := false;
    undefine rereads[i].item;
  end;
end;

-- Fabric

ruleset i: fabric_index do
  rule "record lost"
    fabric[i].present
  ==>
  begin
    fabric[i].present := false;
    undefine fabric[i].item;
  end;

  rule "record arrives"
    fabric[i].present
  ==>
  var
    item: record_t;
  begin
    item := fabric[i].item;
    fabric[i].present := false;
    undefine fabric[i].item;

    -- not armed, stale or early records are dropped, duplicates change nothing
    cover "record for a row not armed" !rows[item.row].valid;
    if rows[item.row].valid then
      cover "stale record" uses_behind(rows[item.row].use, item.use) = 1;
      cover "early record" uses_behind(item.use, rows[item.row].use) = 1;
      if gen_of(rows[item.row].use) = gen_of(item.use) then
        cover "duplicate record" rows[item.row].bits[item.peer];
        if !rows[item.row].bits[item.peer] then
          rows[item.row].bits[item.peer] := true;
          rows[item.row].good[item.peer] := item.use = rows[item.row].use;
          if forall p: peer_t do rows[item.row].bits[p] end then
            assert !rows[item.row].full_event "second row-full event";
            rows[item.row].valid := false;
            rows[item.row].full_event := true;
          end;
        end;
      end;
    end;
  end;
end;

-- Timeout scanner and request egress

ruleset r: row_t do
  -- Time is not modelled, so a scan may find any armed row past its
  -- deadline. The row waits until the reissue queue has room for all its
  -- missing peers, and the restamp changes no modelled state.
  rule "scan finds row expired"
    rows[r].valid
    & reissue_count + missing_count(r) <= REISSUE_DEPTH
  ==>
  begin
    for p: peer_t do
      if !rows[r].bits[p] then
        reissue[reissue_count].item.peer := p;
        reissue[reissue_count].item.row := r;
        reissue[reissue_count].item.use := rows[r].use;
        reissue[reissue_count].slot := tile_slot;
        reissue_count := reissue_count + 1;
      end;
    end;
  end;
end;

rule "egress sends re-read"
  reissue_count > 0 & reread_room()
==>
var
  entry: reissue_entry;
  matches: boolean;
  placed: boolean;
begin
  entry := reissue[0];
  for i: 0..REISSUE_DEPTH-1 do
    if i + 1 < reissue_count then
      reissue[i] := reissue[i + 1];
    end;
  end;
  reissue_count := reissue_count - 1;
  undefine reissue[reissue_count];

  -- The descriptor slot gives address, collective id and length. The slot
  -- may have been released and reused since the row expired.
  matches := slot_busy[entry.slot];
  if matches then
    matches := gen_of(slot_use[entry.slot]) = gen_of(entry.item.use);
  end;

  cover "re-read of a finished collective dropped" !matches;
  if matches | !EGRESS_CHECKS_DESCRIPTOR then
    assert slot_busy[entry.slot] & slot_use[entry.slot] = entry.item.use
      "re-read built from another collective's descriptor";
    placed := false;
    for i: reread_index do
      if !placed & !rereads[i].present then
        rereads[i].present := true;
        rereads[i].item := entry.item;
        placed := true;
      end;
    end;
  end;
end;

-- Tile unit and release port

ruleset r: row_t do
  rule "tile unit takes row-full event"
    rows[r].full_event
    & (rows_done < ROWS - 1 | !release_waiting)
  ==>
  begin
    assert tile_busy & tile_use = rows[r].use "row-full event for a tile not armed";
    rows[r].full_event := false;
    rows_done := rows_done + 1;
    if rows_done = ROWS then
      for q: row_t do
        assert forall p: peer_t do rows[q].good[p] end
          "tile released without every member's chunk";
      end;
      release.slot := tile_slot;
      release.use := tile_use;
      release_waiting := true;
      tile_busy := false;
      undefine tile_use;
      undefine tile_slot;
      undefine rows_done;
      for q: row_t do
        undefine rows[q];
        rows[q].valid := false;
        rows[q].full_event := false;
      end;
    end;
  end;
end;

rule "release sent"
  release_waiting
==>
begin
  assert slot_busy[release.slot] & slot_use[release.slot] = release.use
    "release for a slot that does not wait for it";
  assert release.use = release_expected "release out of order";
  release_expected := (release_expected + 1) % USES;
  slot_busy[release.slot] := false;
  release_waiting := false;
  undefine release;
end;

-- Checks

invariant "a row is used by one collective at a time"
  forall r: row_t do
    rows[r].valid -> (tile_busy & rows[r].use = tile_use)
  end;

invariant "peers stay within one use of the receiver"
  forall p: peer_t do
    uses_behind(peer_use[p], posted_use) <= 1
    | uses_behind(posted_use, peer_use[p]) <= 1
  end;

liveness "every collective completes"
  forall s: slot_t do !slot_busy[s] end;
