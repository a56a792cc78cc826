const
  -- what a miss waits for before its victim: 0 nothing, 1 older writes, 2 older slots
  MISS_WAIT: 2;

  -- naive rules, 1 shows the counterexample
  MERGE_UNCORRECTABLE: 0;
  WRITEBACK_UNCORRECTABLE: 0;
  SPLIT_REQUEST_CHANNEL: 0;

  -- memory controller serves requests to one line in order
  SAME_LINE_ORDER: 1;

  -- 0 models a set whose other ways are all locked
  ALLOCATE: 1;

  -- 0 drops the rule that ends the traffic, so every finished state reads as
  -- a deadlock and shows that the check is live
  END_RULE: 1;

  -- size
  IDS: 2;
  LINES: 2;
  BEATS: 2;
  REQUESTS: 2;
  UPSETS: 1;
  QUEUE_DEPTH: 2;
  WRITES: IDS * REQUESTS;
  GARBAGE: LINES + WRITES;

  -- channel depths
  R_DEPTH: IDS * REQUESTS * BEATS;
  B_DEPTH: IDS * REQUESTS;
  REQ_DEPTH: 2;
  WDATA_DEPTH: 2;
  PENDING_DEPTH: 3;

type
  id_t: 0..IDS-1;
  line_t: 0..LINES-1;
  beat_t: 0..BEATS-1;
  half_t: 0..1;
  value_t: 0..GARBAGE;
  seq_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  write_t: 0..WRITES-1;
  writes_t: 0..WRITES;
  slots_t: 0..BEATS;

  kind_t: enum { READ, WRITE_LINE, WRITE_PART };
  beat_data_t: array [half_t] of value_t;
  line_data_t: array [beat_t] of beat_data_t;

  request_t: record
    id: id_t;
    seq: seq_t;
    kind: kind_t;
    line: line_t;
    value: value_t;
  end;

  r_beat_t: record
    id: id_t;
    seq: seq_t;
    beat: beat_t;
    data: beat_data_t;
    slverr: boolean;
  end;

  b_resp_t: record
    id: id_t;
    seq: seq_t;
    slverr: boolean;
  end;

  mem_kind_t: enum { FILL, WRITEBACK };

  mem_req_t: record
    kind: mem_kind_t;
    line: line_t;
  end;

  pending_t: record
    kind: mem_kind_t;
    line: line_t;
    has_data: boolean;
    data: line_data_t;
  end;

  miss_phase_t: enum { IDLE, DRAIN, VICTIM, WB_WAIT, FILL_SEND, FILL_WAIT, FILL_WRITE, STORE_WAIT };

var
  -- masters
  reads_issued: array [id_t] of count_t;
  writes_issued: array [id_t] of count_t;
  reads_done: array [id_t] of count_t;
  writes_done: array [id_t] of count_t;
  read_beat: array [id_t] of slots_t;
  read_line: array [id_t] of array [seq_t] of line_t;
  floor: array [id_t] of array [seq_t] of line_data_t;

  -- normal queue
  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: 0..QUEUE_DEPTH;

  -- the one allocatable way of the set
  way_valid: boolean;
  way_line: line_t;
  way_dirty: boolean;
  way_data: line_data_t;
  way_poison: array [beat_t] of boolean;

  -- hit slots of one request
  hit_busy: boolean;
  hit_request: request_t;
  hit_slots: slots_t;
  hit_merged: beat_data_t;
  hit_error: boolean;

  -- miss unit
  miss_phase: miss_phase_t;
  miss_request: request_t;
  miss_slots: slots_t;
  miss_buffer: line_data_t;
  miss_error: boolean;

  -- writeback buffer
  wb_full: boolean;
  wb_line: line_t;
  wb_data: line_data_t;
  wb_request_sent: boolean;
  wb_data_sent: boolean;

  -- AXI response channels
  r_chan: array [0..R_DEPTH-1] of r_beat_t;
  r_count: 0..R_DEPTH;
  b_chan: array [0..B_DEPTH-1] of b_resp_t;
  b_count: 0..B_DEPTH;

  -- memory channels, the fill request channel is used only when split
  req_chan: array [0..REQ_DEPTH-1] of mem_req_t;
  req_count: 0..REQ_DEPTH;
  fill_req_chan: array [0..REQ_DEPTH-1] of mem_req_t;
  fill_req_count: 0..REQ_DEPTH;
  wdata_chan: array [0..WDATA_DEPTH-1] of line_data_t;
  wdata_count: 0..WDATA_DEPTH;
  fill_chan_full: boolean;
  fill_chan: line_data_t;

  -- memory controller
  pending: array [0..PENDING_DEPTH-1] of pending_t;
  pending_count: 0..PENDING_DEPTH;
  memory: array [line_t] of line_data_t;

  -- ghost state
  writes_accepted: writes_t;
  written_line: array [write_t] of line_t;
  committed: array [line_t] of line_data_t;
  latest: array [line_t] of line_data_t;
  lost: array [line_t] of array [beat_t] of array [half_t] of boolean;
  upsets_used: 0..UPSETS;


-- DATA VALUES

function value_of(line: line_t): value_t;
begin
  return line;
end;

function value_belongs(value: value_t; line: line_t): boolean;
begin
  if value = GARBAGE then
    return false;
  elsif value < LINES then
    return value = line;
  else
    return written_line[value - LINES] = line;
  end;
end;

function merge(data: line_data_t; request: request_t): line_data_t;
var result: line_data_t;
begin
  result := data;
  if request.kind = WRITE_LINE then
    for b: beat_t do
      for h: half_t do
        result[b][h] := request.value;
      end;
    end;
  elsif request.kind = WRITE_PART then
    result[0][0] := request.value;
  end;
  return result;
end;

-- halves that a write covers
function covers(request: request_t; b: beat_t; h: half_t): boolean;
begin
  return request.kind = WRITE_LINE | (request.kind = WRITE_PART & b = 0 & h = 0);
end;

procedure commit_latest(request: request_t);
begin
  for b: beat_t do
    for h: half_t do
      if covers(request, b, h) then
        latest[request.line][b][h] := request.value;
        lost[request.line][b][h] := false;
      end;
    end;
  end;
end;


-- RESPONSES

procedure send_r(id: id_t; seq: seq_t; beat: beat_t; data: beat_data_t; slverr: boolean);
begin
  assert r_count < R_DEPTH "R channel overflow";
  r_chan[r_count].id := id;
  r_chan[r_count].seq := seq;
  r_chan[r_count].beat := beat;
  r_chan[r_count].data := data;
  r_chan[r_count].slverr := slverr;
  r_count := r_count + 1;
end;

-- B is counted as sent once it is valid, so the data check is the strict one
procedure send_b(request: request_t; slverr: boolean);
begin
  assert b_count < B_DEPTH "B channel overflow";
  b_chan[b_count].id := request.id;
  b_chan[b_count].seq := request.seq;
  b_chan[b_count].slverr := slverr;
  b_count := b_count + 1;
  if !slverr then
    for b: beat_t do
      for h: half_t do
        if covers(request, b, h) then
          committed[request.line][b][h] := request.value;
        end;
      end;
    end;
  end;
end;

procedure send_line_error(request: request_t);
var blank: beat_data_t;
begin
  for h: half_t do
    blank[h] := GARBAGE;
  end;
  if request.kind = READ then
    for b: beat_t do
      send_r(request.id, request.seq, b, blank, true);
    end;
  else
    send_b(request, true);
  end;
end;

procedure push_request(kind: mem_kind_t; line: line_t);
begin
  if SPLIT_REQUEST_CHANNEL = 1 & kind = FILL then
    fill_req_chan[fill_req_count].kind := kind;
    fill_req_chan[fill_req_count].line := line;
    fill_req_count := fill_req_count + 1;
  else
    req_chan[req_count].kind := kind;
    req_chan[req_count].line := line;
    req_count := req_count + 1;
  end;
end;

function request_room(kind: mem_kind_t): boolean;
begin
  if SPLIT_REQUEST_CHANNEL = 1 & kind = FILL then
    return fill_req_count < REQ_DEPTH;
  else
    return req_count < REQ_DEPTH;
  end;
end;

procedure finish_miss();
begin
  miss_phase := IDLE;
  undefine miss_request;
  undefine miss_buffer;
  miss_slots := 0;
  miss_error := false;
end;

function hit_requests_slot(): boolean;
begin
  return hit_busy & hit_request.kind != WRITE_PART;
end;

function rmw_requests_slot(): boolean;
begin
  return hit_busy & hit_request.kind = WRITE_PART;
end;


-- START

ruleset initial: 0..LINES do
  startstate "cache holds one line, or none"
    for i: id_t do
      reads_issued[i] := 0;
      writes_issued[i] := 0;
      reads_done[i] := 0;
      writes_done[i] := 0;
      read_beat[i] := 0;
    end;
    undefine read_line;
    undefine floor;
    undefine queue;
    queue_count := 0;
    for l: line_t do
      for b: beat_t do
        for h: half_t do
          memory[l][b][h] := value_of(l);
          lost[l][b][h] := false;
        end;
      end;
    end;
    committed := memory;
    latest := memory;
    if initial < LINES & ALLOCATE = 1 then
      way_valid := true;
      way_line := initial;
      way_data := memory[initial];
    else
      way_valid := false;
      undefine way_line;
      undefine way_data;
    end;
    way_dirty := false;
    for b: beat_t do
      way_poison[b] := false;
    end;
    hit_busy := false;
    undefine hit_request;
    hit_slots := 0;
    undefine hit_merged;
    hit_error := false;
    miss_phase := IDLE;
    undefine miss_request;
    miss_slots := 0;
    undefine miss_buffer;
    miss_error := false;
    wb_full := false;
    undefine wb_line;
    undefine wb_data;
    wb_request_sent := false;
    wb_data_sent := false;
    undefine r_chan;
    r_count := 0;
    undefine b_chan;
    b_count := 0;
    undefine req_chan;
    req_count := 0;
    undefine fill_req_chan;
    fill_req_count := 0;
    undefine wdata_chan;
    wdata_count := 0;
    fill_chan_full := false;
    undefine fill_chan;
    undefine pending;
    pending_count := 0;
    writes_accepted := 0;
    undefine written_line;
    upsets_used := 0;
  end;
end;


-- MASTERS

ruleset i: id_t; k: kind_t; l: line_t do
  rule "accept request"
    reads_issued[i] + writes_issued[i] < REQUESTS & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].id := i;
    queue[queue_count].kind := k;
    queue[queue_count].line := l;
    if k = READ then
      queue[queue_count].seq := reads_issued[i];
      read_line[i][reads_issued[i]] := l;
      floor[i][reads_issued[i]] := committed[l];
      reads_issued[i] := reads_issued[i] + 1;
    else
      queue[queue_count].seq := writes_issued[i];
      queue[queue_count].value := LINES + writes_accepted;
      written_line[writes_accepted] := l;
      writes_accepted := writes_accepted + 1;
      writes_issued[i] := writes_issued[i] + 1;
    end;
    queue_count := queue_count + 1;
  end;
end;

rule "R beat taken"
  r_count > 0
==>
var beat: r_beat_t;
begin
  beat := r_chan[0];
  for j: 1..R_DEPTH-1 do
    if j < r_count then
      r_chan[j-1] := r_chan[j];
    end;
  end;
  r_count := r_count - 1;
  undefine r_chan[r_count];

  assert beat.seq = reads_done[beat.id] "R order within an ID";
  assert beat.beat = read_beat[beat.id] "R beats of a burst in order";
  if beat.slverr then
    assert upsets_used > 0 "SLVERR without an error";
  else
    for h: half_t do
      assert value_belongs(beat.data[h], read_line[beat.id][beat.seq]) "read returns another line or rebuilt data";
      assert beat.data[h] >= floor[beat.id][beat.seq][beat.beat][h] "read older than a write whose B came first";
      if floor[beat.id][beat.seq][beat.beat][h] >= LINES then
        cover "read sees a write acknowledged before it" true;
      end;
    end;
  end;
  if beat.beat = BEATS - 1 then
    read_beat[beat.id] := 0;
    reads_done[beat.id] := reads_done[beat.id] + 1;
  else
    read_beat[beat.id] := read_beat[beat.id] + 1;
  end;
end;

rule "B taken"
  b_count > 0
==>
var resp: b_resp_t;
begin
  resp := b_chan[0];
  for j: 1..B_DEPTH-1 do
    if j < b_count then
      b_chan[j-1] := b_chan[j];
    end;
  end;
  b_count := b_count - 1;
  undefine b_chan[b_count];
  assert resp.seq = writes_done[resp.id] "B order within an ID";
  if resp.slverr then
    assert upsets_used > 0 "SLVERR without an error";
  end;
  writes_done[resp.id] := writes_done[resp.id] + 1;
end;


-- ERRORS

ruleset b: beat_t do
  rule "uncorrectable upset"
    upsets_used < UPSETS & way_valid & !way_poison[b]
  ==>
  begin
    way_poison[b] := true;
    upsets_used := upsets_used + 1;
    if way_dirty then
      for h: half_t do
        lost[way_line][b][h] := true;
      end;
    end;
  end;
end;


-- TAG PIPELINE

-- The same-line hazard holds a request while an older one to its line has slots left.
rule "lookup"
  queue_count > 0 & miss_phase = IDLE
  & !(hit_busy & hit_request.line = queue[0].line)
==>
var request: request_t;
begin
  request := queue[0];
  for j: 1..QUEUE_DEPTH-1 do
    if j < queue_count then
      queue[j-1] := queue[j];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  if way_valid & way_line = request.line then
    assert !hit_busy "second hit in flight";
    hit_busy := true;
    hit_request := request;
    hit_slots := 0;
    hit_error := false;
    if request.kind != READ then
      way_dirty := true;
    end;
  else
    miss_phase := DRAIN;
    miss_request := request;
    miss_slots := 0;
    miss_error := false;
  end;
end;


-- MISS UNIT

-- The miss waits for every older request to take its slots. Older writes would
-- otherwise land in the victim's way after the fill, and forwarded fill beats
-- would pass older hit beats on R.
rule "victim choice"
  miss_phase = DRAIN
  & (MISS_WAIT = 0 | !hit_busy | (MISS_WAIT = 1 & hit_request.kind = READ))
  & !wb_full
==>
begin
  if ALLOCATE = 0 then
    miss_phase := FILL_SEND;
  elsif way_valid & way_dirty then
    miss_phase := VICTIM;
    miss_slots := 0;
  else
    way_valid := false;
    way_dirty := false;
    undefine way_line;
    miss_phase := FILL_SEND;
  end;
end;

rule "writeback request sent"
  wb_full & !wb_request_sent & req_count < REQ_DEPTH
==>
begin
  push_request(WRITEBACK, wb_line);
  wb_request_sent := true;
  if wb_data_sent then
    wb_full := false;
    undefine wb_line;
    undefine wb_data;
  end;
end;

rule "writeback data sent"
  wb_full & !wb_data_sent & wdata_count < WDATA_DEPTH
==>
begin
  wdata_chan[wdata_count] := wb_data;
  wdata_count := wdata_count + 1;
  wb_data_sent := true;
  if wb_request_sent then
    wb_full := false;
    undefine wb_line;
    undefine wb_data;
  end;
end;

rule "writeback ordered ahead of fill"
  miss_phase = WB_WAIT & (!wb_full | wb_request_sent)
==>
begin
  miss_phase := FILL_SEND;
end;

rule "fill request sent"
  miss_phase = FILL_SEND & request_room(FILL)
==>
begin
  push_request(FILL, miss_request.line);
  miss_phase := FILL_WAIT;
end;

rule "fill data taken"
  fill_chan_full
  & (miss_phase != FILL_WAIT | ALLOCATE = 1 | miss_request.kind = READ | !wb_full)
==>
begin
  if miss_phase != FILL_WAIT then
    error "fill data not expected";
  end;
  miss_buffer := merge(fill_chan, miss_request);
  fill_chan_full := false;
  undefine fill_chan;

  if miss_request.kind = READ then
    for b: beat_t do
      send_r(miss_request.id, miss_request.seq, b, miss_buffer[b], false);
    end;
  end;

  if ALLOCATE = 1 then
    miss_phase := FILL_WRITE;
    miss_slots := 0;
  elsif miss_request.kind = READ then
    finish_miss();
  else
    -- not allocated, the merged line goes straight back to memory
    commit_latest(miss_request);
    wb_full := true;
    wb_line := miss_request.line;
    wb_data := miss_buffer;
    wb_request_sent := false;
    wb_data_sent := false;
    miss_phase := STORE_WAIT;
  end;
end;

rule "write stored without allocation"
  miss_phase = STORE_WAIT & !wb_full
==>
begin
  send_b(miss_request, false);
  finish_miss();
end;


-- SLOT ARBITER (hit beats, fills, writeback reads, read-modify-writes)

rule "grant hit beat"
  hit_requests_slot()
==>
begin
  if hit_request.kind = READ then
    send_r(hit_request.id, hit_request.seq, hit_slots, way_data[hit_slots], way_poison[hit_slots]);
  else
    for h: half_t do
      way_data[hit_slots][h] := hit_request.value;
      latest[hit_request.line][hit_slots][h] := hit_request.value;
      lost[hit_request.line][hit_slots][h] := false;
    end;
    way_poison[hit_slots] := false;
  end;
  if hit_slots = BEATS - 1 then
    if hit_request.kind != READ then
      send_b(hit_request, false);
    end;
    hit_busy := false;
    undefine hit_request;
    hit_slots := 0;
  else
    hit_slots := hit_slots + 1;
  end;
end;

rule "grant fill"
  !hit_requests_slot() & miss_phase = FILL_WRITE
==>
begin
  way_data[miss_slots] := miss_buffer[miss_slots];
  way_poison[miss_slots] := false;
  way_line := miss_request.line;
  if miss_slots = BEATS - 1 then
    way_valid := true;
    way_dirty := miss_request.kind != READ;
    if miss_request.kind != READ then
      commit_latest(miss_request);
      send_b(miss_request, false);
    end;
    finish_miss();
  else
    miss_slots := miss_slots + 1;
  end;
end;

rule "grant writeback read"
  !hit_requests_slot() & miss_phase = VICTIM
==>
begin
  if way_poison[miss_slots] then
    miss_error := true;
    if WRITEBACK_UNCORRECTABLE = 1 then
      for h: half_t do
        miss_buffer[miss_slots][h] := GARBAGE;
      end;
    end;
  else
    miss_buffer[miss_slots] := way_data[miss_slots];
  end;

  if miss_slots = BEATS - 1 then
    if miss_error & WRITEBACK_UNCORRECTABLE = 0 then
      -- the dirty victim stays in place and the miss ends with SLVERR
      send_line_error(miss_request);
      finish_miss();
    else
      wb_full := true;
      wb_line := way_line;
      wb_data := miss_buffer;
      wb_request_sent := false;
      wb_data_sent := false;
      way_valid := false;
      way_dirty := false;
      undefine way_line;
      undefine miss_buffer;
      miss_slots := 0;
      miss_error := false;
      miss_phase := WB_WAIT;
    end;
  else
    miss_slots := miss_slots + 1;
  end;
end;

rule "grant read-modify-write"
  rmw_requests_slot() & miss_phase != FILL_WRITE & miss_phase != VICTIM
==>
begin
  if hit_slots = 0 then
    hit_error := way_poison[0];
    if way_poison[0] then
      for h: half_t do
        hit_merged[h] := GARBAGE;
      end;
    else
      hit_merged := way_data[0];
    end;
    hit_merged[0] := hit_request.value;
    hit_slots := 1;
  else
    if hit_error & MERGE_UNCORRECTABLE = 0 then
      -- nothing is stored, so later reads still see the error
      send_b(hit_request, true);
    else
      way_data[0] := hit_merged;
      way_poison[0] := false;
      latest[hit_request.line][0][0] := hit_request.value;
      lost[hit_request.line][0][0] := false;
      send_b(hit_request, false);
    end;
    hit_busy := false;
    undefine hit_request;
    undefine hit_merged;
    hit_slots := 0;
    hit_error := false;
  end;
end;


-- MEMORY CONTROLLER

rule "memory takes request"
  req_count > 0 & pending_count < PENDING_DEPTH
==>
begin
  pending[pending_count].kind := req_chan[0].kind;
  pending[pending_count].line := req_chan[0].line;
  pending[pending_count].has_data := false;
  pending_count := pending_count + 1;
  for j: 1..REQ_DEPTH-1 do
    if j < req_count then
      req_chan[j-1] := req_chan[j];
    end;
  end;
  req_count := req_count - 1;
  undefine req_chan[req_count];
end;

rule "memory takes fill request"
  fill_req_count > 0 & pending_count < PENDING_DEPTH
==>
begin
  pending[pending_count].kind := fill_req_chan[0].kind;
  pending[pending_count].line := fill_req_chan[0].line;
  pending[pending_count].has_data := false;
  pending_count := pending_count + 1;
  for j: 1..REQ_DEPTH-1 do
    if j < fill_req_count then
      fill_req_chan[j-1] := fill_req_chan[j];
    end;
  end;
  fill_req_count := fill_req_count - 1;
  undefine fill_req_chan[fill_req_count];
end;

-- Writeback data follow their requests in order and may arrive before them.
rule "memory takes writeback data"
  wdata_count > 0
  & exists j: 0..PENDING_DEPTH-1 do j < pending_count & pending[j].kind = WRITEBACK & !pending[j].has_data endexists
==>
var found: boolean;
begin
  found := false;
  for j: 0..PENDING_DEPTH-1 do
    if !found & j < pending_count then
      if pending[j].kind = WRITEBACK & !pending[j].has_data then
        pending[j].has_data := true;
        pending[j].data := wdata_chan[0];
        found := true;
      end;
    end;
  end;
  for j: 1..WDATA_DEPTH-1 do
    if j < wdata_count then
      wdata_chan[j-1] := wdata_chan[j];
    end;
  end;
  wdata_count := wdata_count - 1;
  undefine wdata_chan[wdata_count];
end;

ruleset p: 0..PENDING_DEPTH-1 do
  rule "memory serves request"
    p < pending_count
    & (SAME_LINE_ORDER = 0 | !exists j: 0..PENDING_DEPTH-1 do j < p & pending[j].line = pending[p].line endexists)
    & (pending[p].kind = FILL -> !fill_chan_full)
    & (pending[p].kind = WRITEBACK -> pending[p].has_data)
  ==>
  begin
    if p > 0 then
      cover "memory serves a younger request first" true;
    end;
    if pending[p].kind = FILL then
      fill_chan := memory[pending[p].line];
      fill_chan_full := true;
    else
      memory[pending[p].line] := pending[p].data;
    end;
    for j: 1..PENDING_DEPTH-1 do
      if j > p & j < pending_count then
        pending[j-1] := pending[j];
      end;
    end;
    pending_count := pending_count - 1;
    undefine pending[pending_count];
  end;
end;


-- END OF TRAFFIC

function all_done(): boolean;
begin
  return (forall i: id_t do
            reads_issued[i] + writes_issued[i] = REQUESTS
            & reads_done[i] = reads_issued[i]
            & writes_done[i] = writes_issued[i]
          endforall)
    & queue_count = 0 & !hit_busy & miss_phase = IDLE & !wb_full
    & r_count = 0 & b_count = 0 & req_count = 0 & fill_req_count = 0
    & wdata_count = 0 & !fill_chan_full & pending_count = 0;
end;

-- Keeps finished states from being taken for deadlocks.
rule "traffic finished"
  END_RULE = 1 & all_done()
==>
begin
end;


-- OWNERSHIP

function writebacks_in_flight(line: line_t): 0..PENDING_DEPTH + REQ_DEPTH + 1;
var count: 0..PENDING_DEPTH + REQ_DEPTH + 1;
begin
  count := 0;
  if wb_full & !wb_request_sent & wb_line = line then
    count := count + 1;
  end;
  for j: 0..REQ_DEPTH-1 do
    if j < req_count then
      if req_chan[j].kind = WRITEBACK & req_chan[j].line = line then
        count := count + 1;
      end;
    end;
  end;
  for j: 0..PENDING_DEPTH-1 do
    if j < pending_count then
      if pending[j].kind = WRITEBACK & pending[j].line = line then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function cache_dirty(line: line_t): boolean;
begin
  return way_valid & way_dirty & way_line = line;
end;

invariant "one dirty copy of a line"
  forall l: line_t do
    (cache_dirty(l) ? 1 : 0) + writebacks_in_flight(l) <= 1
  endforall;

invariant "cached copy holds the latest data"
  way_valid ->
    forall b: beat_t do forall h: half_t do
      (way_poison[b] | lost[way_line][b][h]) | way_data[b][h] = latest[way_line][b][h]
    endforall endforall;

invariant "memory holds the latest data of a line not dirty in the cache"
  forall l: line_t do
    (cache_dirty(l) | writebacks_in_flight(l) > 0) |
    forall b: beat_t do forall h: half_t do
      lost[l][b][h] | memory[l][b][h] = latest[l][b][h]
    endforall endforall
  endforall;


-- REACHED CASES

cover "dirty victim on its way to memory"
  wb_full;

cover "writeback data ahead of their request"
  wb_full & wb_data_sent & !wb_request_sent;

cover "miss waiting for an older read-modify-write"
  ALLOCATE = 0 | (miss_phase = DRAIN & hit_busy & hit_request.kind = WRITE_PART & hit_slots = 1);

cover "uncorrectable beat in a dirty victim"
  ALLOCATE = 0 | (miss_phase = VICTIM & miss_error);

cover "partial write over an uncorrectable beat"
  ALLOCATE = 0 | (hit_busy & hit_error & hit_slots = 1);

cover "read answered with SLVERR"
  ALLOCATE = 0 | (r_count > 0 & r_chan[0].slverr);

cover "write stored without allocation"
  ALLOCATE = 1 | miss_phase = STORE_WAIT;

cover "memory holds a younger request than the one it serves"
  pending_count = PENDING_DEPTH;
