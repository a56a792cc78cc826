const
  -- ARREADY hold after a locked read of N beats: 0 N-1 cycles, 1 N-1 granted beats
  LOCKED_HOLD: 0;
  -- locked reads accepted and not yet fully granted, held in order at the grant
  GRANT_QUEUE: 2;
  -- 1 holds ARREADY while GRANT_QUEUE of them are in flight, 0 lets a new one
  -- take the place of the last
  GRANT_CREDIT: 1;

  -- naive rules, 1 shows the counterexample
  ONE_R_FIFO: 0;
  SWEEP_AT_DISABLE: 0;
  IDS_AT_ONCE: 0;
  STALE_LOOKUP: 0;
  B_AT_LOOKUP: 0;

  -- 1 lets the window be disabled only once every accepted locked read has
  -- read the lock map, to show the sweep's other failure
  DISABLE_WHEN_MAPPED: 0;

  -- when six cycles are owed: 0 RREADY high from the acceptance cycle on and
  -- ever since every older outstanding locked read was accepted, or from E5
  -- on with no older locked read outstanding; 1 RREADY high from E5 on;
  -- 2 RREADY high from E1 on
  SIX_RULE: 0;

  -- size
  DISABLES: 1;
  IDS_CHANGES: 0;
  LOCKED_READS: 2;
  NORMAL_REQUESTS: 2;
  QUEUE_DEPTH: 2;
  NORMAL_ENTRIES: 2;
  RESERVE: 1;
  ENTRIES: NORMAL_ENTRIES + RESERVE;
  WAYS: 2;
  LINES: 3;
  BEATS: 2;
  LATENCY: 6;
  STALL_LIMIT: 4;

  NORMAL_ID: 0;
  LOCKED_ID: 1;
  LINE_A: 0;       -- the window's line, locked in way 0
  LINE_B: 1;
  LINE_X: 2;       -- only ever in way 1 at the start
  OUTSTANDING: (LOCKED_READS > NORMAL_REQUESTS ? LOCKED_READS : NORMAL_REQUESTS);
  VALUES: LINES + NORMAL_REQUESTS;

type
  id_t: 0..1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  beat_t: 0..BEATS-1;
  beats_t: 0..BEATS;
  value_t: 0..VALUES-1;
  seq_t: 0..OUTSTANDING-1;
  count_t: 0..OUTSTANDING;
  age_t: 0..LATENCY+1;

  -- what the interconnect presents
  offer_t: enum { NONE, L_READ_A1, L_READ_A2, L_READ_B1, N_READ_A, N_READ_B, N_WRITE_A, N_WRITE_B };

  request_t: record
    id: id_t;
    seq: seq_t;
    write: boolean;
    line: line_t;
    beats: beats_t;
    value: value_t;
  end;

  lookup_t: record
    request: request_t;
    hit: boolean;
    way: way_t;
  end;

  locked_t: record
    seq: seq_t;
    beats: beats_t;
    granted: beats_t;
    way: way_t;
  end;

  r_entry_t: record
    id: id_t;
    seq: seq_t;
    beat: beat_t;
    value: value_t;
    locked: boolean;
  end;

  read_t: record
    seq: seq_t;
    line: line_t;
    beats: beats_t;
    done: beats_t;
    floor: array [beat_t] of value_t;
    locked: boolean;
    counted: boolean;
    age: age_t;
    rready_all: boolean;
    rready_late: boolean;
    alone: boolean;
    clean: boolean;         -- RREADY high in every cycle since acceptance
    older_clean: boolean;
  end;

  window_t: enum { ACTIVE, DRAINING, SWEPT };
  miss_phase_t: enum { IDLE, DRAIN, CHOOSE, WB_READ, FILL };

var
  -- interconnect and masters
  offer: offer_t;
  reads_issued: array [id_t] of count_t;
  writes_issued: count_t;
  writes_done: count_t;
  reads: array [id_t] of array [0..OUTSTANDING-1] of read_t;
  read_count: array [id_t] of count_t;

  -- front end
  arready: boolean;
  awready: boolean;
  hold: beats_t;
  hold_seq: seq_t;
  locked_set_reads: count_t;      -- normal reads counted at acceptance
  ids_core: boolean;              -- locked ID in the core's set
  ids_config: boolean;
  ids_changes: 0..IDS_CHANGES;
  window: window_t;
  disables: 0..DISABLES;

  -- locked path
  stage1_valid: boolean;
  stage1: locked_t;
  stage2_valid: boolean;
  stage2: locked_t;
  grant_queue: array [0..GRANT_QUEUE-1] of locked_t;
  grant_count: 0..GRANT_QUEUE;

  -- normal queue and tag pipeline
  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  tag_read_valid: boolean;
  tag_read: lookup_t;
  compare_valid: boolean;
  compare: lookup_t;
  hit_valid: boolean;
  hit: lookup_t;
  hit_granted: beats_t;

  -- miss unit
  miss_phase: miss_phase_t;
  miss: request_t;
  victim: way_t;
  victim_line: line_t;
  wb_granted: beats_t;
  fill_arrived: beats_t;
  fill_written: beats_t;
  fill_data: array [beat_t] of value_t;

  -- tags and banks
  tag_valid: array [way_t] of boolean;
  tag_line: array [way_t] of line_t;
  tag_dirty: array [way_t] of boolean;
  tag_locked: array [way_t] of boolean;
  bank: array [way_t] of array [beat_t] of value_t;
  memory: array [line_t] of array [beat_t] of value_t;

  -- bank read pipeline and R return buffer
  read1_valid: boolean;
  read1: r_entry_t;
  read2_valid: boolean;
  read2: r_entry_t;
  r_valid: boolean;
  r_beat: r_entry_t;
  locked_beats: array [0..ENTRIES-1] of r_entry_t;
  locked_count: 0..ENTRIES;
  normal_beats: array [0..ENTRIES-1] of r_entry_t;
  normal_count: 0..ENTRIES;

  -- ghost state
  committed: array [line_t] of array [beat_t] of value_t;
  written_line: array [0..NORMAL_REQUESTS-1] of line_t;
  stall: 0..STALL_LIMIT;          -- cooperative cycles without progress


-- DATA VALUES

function value_belongs(value: value_t; line: line_t): boolean;
begin
  if value < LINES then
    return value = line;
  else
    return written_line[value - LINES] = line;
  end;
end;


-- FIFOS

procedure push_beat(var fifo: array [0..ENTRIES-1] of r_entry_t; var count: 0..ENTRIES; beat: r_entry_t);
begin
  assert count < ENTRIES "R return buffer overflow";
  fifo[count] := beat;
  count := count + 1;
end;

procedure pop_beat(var fifo: array [0..ENTRIES-1] of r_entry_t; var count: 0..ENTRIES; var beat: r_entry_t);
begin
  beat := fifo[0];
  for j: 1..ENTRIES-1 do
    if j < count then
      fifo[j-1] := fifo[j];
    end;
  end;
  count := count - 1;
  undefine fifo[count];
end;


-- MASTERS

function outstanding_reads(): count_t;
begin
  return read_count[NORMAL_ID] + read_count[LOCKED_ID];
end;

function offer_id(o: offer_t): id_t;
begin
  if o = L_READ_A1 | o = L_READ_A2 | o = L_READ_B1 then
    return LOCKED_ID;
  else
    return NORMAL_ID;
  end;
end;

function offer_write(o: offer_t): boolean;
begin
  return o = N_WRITE_A | o = N_WRITE_B;
end;

-- The request presented now counts, because a new one is chosen only as it is taken.
function offer_allowed(o: offer_t): boolean;
var locked_reads: 0..LOCKED_READS + 1;
    normal_requests: 0..NORMAL_REQUESTS + 1;
begin
  if o = NONE then
    return true;
  end;
  locked_reads := reads_issued[LOCKED_ID];
  normal_requests := reads_issued[NORMAL_ID] + writes_issued;
  if offer != NONE then
    if offer_id(offer) = LOCKED_ID then
      locked_reads := locked_reads + 1;
    else
      normal_requests := normal_requests + 1;
    end;
  end;
  if offer_id(o) = LOCKED_ID then
    return locked_reads < LOCKED_READS;
  else
    return normal_requests < NORMAL_REQUESTS;
  end;
end;

function offer_request(o: offer_t): request_t;
var r: request_t;
begin
  r.id := offer_id(o);
  r.write := offer_write(o);
  switch o
    case L_READ_A1: r.line := LINE_A; r.beats := 1;
    case L_READ_A2: r.line := LINE_A; r.beats := 2;
    case L_READ_B1: r.line := LINE_B; r.beats := 1;
    case N_READ_A: r.line := LINE_A; r.beats := 2;
    case N_READ_B: r.line := LINE_B; r.beats := 2;
    case N_WRITE_A: r.line := LINE_A; r.beats := 1;
    case N_WRITE_B: r.line := LINE_B; r.beats := 1;
  end;
  if r.write then
    r.seq := writes_issued;
    r.value := LINES + reads_issued[NORMAL_ID] + writes_issued;
  else
    r.seq := reads_issued[r.id];
  end;
  return r;
end;

function six_owed(read: read_t): boolean;
begin
  if SIX_RULE = 0 then
    return (read.rready_all & read.older_clean) | (read.rready_late & read.alone);
  elsif SIX_RULE = 1 then
    return read.rready_late;
  else
    return read.rready_all;
  end;
end;

-- A beat taken on R is checked against the oldest read of its ID.
procedure take_beat(beat: r_entry_t);
var id: id_t;
begin
  id := beat.id;
  assert read_count[id] > 0 "R beat with no read outstanding";
  alias read: reads[id][0] do
    assert beat.seq = read.seq "R order within an ID";
    assert beat.beat = read.done "R beats of a burst in order";
    assert value_belongs(beat.value, read.line) "read returns another line";
    assert beat.value >= read.floor[beat.beat] "read older than a write whose B came first";
    if read.done = 0 & read.locked then
      assert read.age >= LATENCY "locked beat before its sixth cycle";
      if six_owed(read) then
        cover "locked read owed six cycles and served" true;
        assert read.age = LATENCY "locked read not served in six cycles with RREADY high";
      end;
    end;
    read.done := read.done + 1;
    if read.done = read.beats then
      if read.counted then
        locked_set_reads := locked_set_reads - 1;
      end;
      for j: 1..OUTSTANDING-1 do
        if j < read_count[id] then
          reads[id][j-1] := reads[id][j];
        end;
      end;
      read_count[id] := read_count[id] - 1;
      undefine reads[id][read_count[id]];
    end;
  end;
end;

procedure send_b(request: request_t);
begin
  assert request.seq = writes_done "B order";
  writes_done := writes_done + 1;
  committed[request.line][0] := request.value;
end;


-- CREDITS

function reads_in_flight(normal_only: boolean): 0..2;
var count: 0..2;
begin
  count := 0;
  if read1_valid then
    if !(normal_only & read1.locked) then
      count := count + 1;
    end;
  end;
  if read2_valid then
    if !(normal_only & read2.locked) then
      count := count + 1;
    end;
  end;
  return count;
end;

function entries_used(): 0..ENTRIES + 2;
begin
  return locked_count + normal_count + reads_in_flight(false);
end;

function normal_entries_used(): 0..ENTRIES + 2;
var count: 0..ENTRIES + 2;
begin
  count := reads_in_flight(true);
  for j: 0..ENTRIES-1 do
    if j < normal_count then
      if !normal_beats[j].locked then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;


-- START

ruleset way1: 0..2; ids: 0..IDS_CHANGES do
  startstate "way 0 holds the locked line, way 1 another line or nothing"
    offer := NONE;
    for i: id_t do
      reads_issued[i] := 0;
      read_count[i] := 0;
    end;
    writes_issued := 0;
    writes_done := 0;
    undefine reads;
    arready := true;
    awready := true;
    hold := 0;
    undefine hold_seq;
    locked_set_reads := 0;
    ids_core := ids = 0;
    ids_config := ids = 0;
    ids_changes := IDS_CHANGES;
    window := ACTIVE;
    disables := DISABLES;
    stage1_valid := false;
    undefine stage1;
    stage2_valid := false;
    undefine stage2;
    undefine grant_queue;
    grant_count := 0;
    undefine queue;
    queue_count := 0;
    tag_read_valid := false;
    undefine tag_read;
    compare_valid := false;
    undefine compare;
    hit_valid := false;
    undefine hit;
    hit_granted := 0;
    miss_phase := IDLE;
    undefine miss;
    undefine victim;
    undefine victim_line;
    wb_granted := 0;
    fill_arrived := 0;
    fill_written := 0;
    undefine fill_data;
    for l: line_t do
      for b: beat_t do
        memory[l][b] := l;
      end;
    end;
    committed := memory;
    undefine written_line;
    stall := 0;
    tag_valid[0] := true;
    tag_line[0] := LINE_A;
    tag_dirty[0] := false;
    tag_locked[0] := true;
    bank[0] := memory[LINE_A];
    tag_locked[1] := false;
    tag_dirty[1] := false;
    if way1 = 0 then
      tag_valid[1] := false;
      undefine tag_line[1];
      undefine bank[1];
    else
      tag_valid[1] := true;
      tag_line[1] := (way1 = 1 ? LINE_B : LINE_X);
      bank[1] := memory[tag_line[1]];
    end;
    read1_valid := false;
    undefine read1;
    read2_valid := false;
    undefine read2;
    r_valid := false;
    undefine r_beat;
    undefine locked_beats;
    locked_count := 0;
    undefine normal_beats;
    normal_count := 0;
  end;
end;


-- LOOKUP

function hit_way(line: line_t; var way: way_t): boolean;
begin
  for w: way_t do
    if tag_valid[w] & tag_line[w] = line then
      way := w;
      return true;
    end;
  end;
  return false;
end;

function lookup(request: request_t): lookup_t;
var result: lookup_t;
    way: way_t;
begin
  result.request := request;
  result.hit := hit_way(request.line, way);
  if result.hit then
    result.way := way;
  end;
  return result;
end;

function victim_choice_open(): boolean;
begin
  return miss_phase = CHOOSE
    & forall w: way_t do tag_valid[w] & !tag_locked[w] endforall;
end;

function locked_in_flight(): 0..GRANT_QUEUE + 2;
begin
  return grant_count + (stage1_valid ? 1 : 0) + (stage2_valid ? 1 : 0);
end;

-- no locked read is accepted or waits for its lock-map read
function all_mapped(): boolean;
begin
  return !stage1_valid & !stage2_valid
    & !(arready & (offer = L_READ_A1 | offer = L_READ_A2));
end;

function quiescent(): boolean;
begin
  return offer = NONE & outstanding_reads() = 0 & writes_done = writes_issued
    & queue_count = 0 & !tag_read_valid & !compare_valid & !hit_valid & miss_phase = IDLE
    & !stage1_valid & !stage2_valid & grant_count = 0
    & !read1_valid & !read2_valid & !r_valid & locked_count = 0 & normal_count = 0;
end;


-- CLOCK
-- One rule firing is one clock edge. Its parameters are the inputs of the
-- cycle that ends there: the request that the interconnect presents next,
-- RREADY, a fill beat from memory, a window disable, a LOCK_IDS write and
-- the pseudo-LRU choice, which is left free.

ruleset next_offer: offer_t; rready: boolean; fill: boolean; disable: boolean;
        ids_write: boolean; choice: way_t do
  rule "clock"
    (choice = 0 | victim_choice_open())
    & (!disable | (disables > 0 & (DISABLE_WHEN_MAPPED = 0 | all_mapped())))
    & (!ids_write | ids_changes > 0)
    & (!fill | (miss_phase = FILL & fill_arrived < BEATS))
    & (next_offer = NONE | ((offer = NONE | (offer_write(offer) ? awready : arready)) & offer_allowed(next_offer)))
  ==>
  var ar_handshake: boolean;
      aw_handshake: boolean;
      request: request_t;
      locked: boolean;
      locked_request: boolean;
      locked_grant: boolean;
      hit_request: boolean;
      hit_grant: boolean;
      hit_read_grant: boolean;
      fill_request: boolean;
      fill_grant: boolean;
      wb_request: boolean;
      wb_grant: boolean;
      locked_waits: boolean;
      forward: boolean;
      fill_in: boolean;
      fill_value: value_t;
      beat: r_entry_t;
      entry: locked_t;
      found: boolean;
      next: lookup_t;
      moved: boolean;
      cooperative: boolean;
      used: 0..ENTRIES + 2;
      used_normal: 0..ENTRIES + 2;
  begin
    used := entries_used();
    used_normal := normal_entries_used();
    cooperative := rready & (fill | !(miss_phase = FILL & fill_arrived < BEATS));
    ar_handshake := offer != NONE & !offer_write(offer) & arready;
    aw_handshake := offer != NONE & offer_write(offer) & awready;

    -- AGE OF LOCKED READS
    for i: id_t do
      for j: 0..OUTSTANDING-1 do
        if j < read_count[i] then
          if reads[i][j].locked & !rready then
            reads[i][j].clean := false;
          end;
          if reads[i][j].locked & reads[i][j].done = 0 then
            if reads[i][j].age <= LATENCY then
              reads[i][j].age := reads[i][j].age + 1;
            end;
            if !rready & reads[i][j].age <= LATENCY then
              reads[i][j].rready_all := false;
              if reads[i][j].age >= LATENCY - 1 then
                reads[i][j].rready_late := false;
              end;
            end;
          end;
        end;
      end;
    end;

    -- SLOT ARBITER
    locked_request := grant_count > 0;
    locked_grant := locked_request & used < ENTRIES;
    hit_request := hit_valid
      & (hit.request.write | (used_normal < NORMAL_ENTRIES & used < ENTRIES));
    fill_request := miss_phase = FILL & fill_written < fill_arrived;
    wb_request := miss_phase = WB_READ;
    hit_grant := hit_request & !locked_grant;
    fill_grant := fill_request & !locked_grant & !hit_request;
    wb_grant := wb_request & !locked_grant & !hit_request & !fill_request;
    hit_read_grant := hit_grant & !hit.request.write;
    assert (locked_grant ? 1 : 0) + (hit_grant ? 1 : 0) + (fill_grant ? 1 : 0) + (wb_grant ? 1 : 0) <= 1
      "two grants in one cycle";
    locked_waits := locked_request & !locked_grant;
    moved := ar_handshake | aw_handshake | (r_valid & rready) | read1_valid | read2_valid
      | locked_grant | hit_grant | fill_grant | wb_grant | stage1_valid | stage2_valid;
    if locked_waits then
      assert used >= ENTRIES "locked request refused while the buffer has room";
    end;

    -- FILL BEAT FROM MEMORY
    -- A forwarded beat needs a normal entry, counting the read slot granted now.
    forward := false;
    fill_in := false;
    if fill then
      forward := !miss.write & fill_arrived < miss.beats;
      fill_in := !forward
        | (used_normal + (hit_read_grant ? 1 : 0) < NORMAL_ENTRIES
           & used + (hit_read_grant | locked_grant ? 1 : 0) < ENTRIES);
    end;

    -- R CHANNEL
    if r_valid & rready then
      take_beat(r_beat);
      r_valid := false;
      undefine r_beat;
    end;

    if read2_valid then
      if read2.locked & ONE_R_FIFO = 0 then
        push_beat(locked_beats, locked_count, read2);
      else
        push_beat(normal_beats, normal_count, read2);
      end;
    end;

    if fill_in then
      fill_value := memory[miss.line][fill_arrived];
      if miss.write & fill_arrived = 0 then
        fill_value := miss.value;
      end;
      if forward then
        beat.id := miss.id;
        beat.seq := miss.seq;
        beat.beat := fill_arrived;
        beat.value := fill_value;
        beat.locked := false;
        push_beat(normal_beats, normal_count, beat);
      end;
    end;

    if !r_valid then
      if locked_count > 0 then
        pop_beat(locked_beats, locked_count, r_beat);
        r_valid := true;
      elsif normal_count > 0 then
        pop_beat(normal_beats, normal_count, r_beat);
        r_valid := true;
      end;
    end;

    -- BANK READ PIPELINE
    read2_valid := read1_valid;
    if read1_valid then
      read2 := read1;
    else
      undefine read2;
    end;
    read1_valid := false;
    undefine read1;

    -- BANK SLOT
    if locked_grant then
      alias head: grant_queue[0] do
        read1.id := LOCKED_ID;
        read1.seq := head.seq;
        read1.beat := head.granted;
        read1.value := bank[head.way][head.granted];
        read1.locked := true;
        read1_valid := true;
        if LOCKED_HOLD = 1 & hold > 0 & hold_seq = head.seq then
          hold := hold - 1;
        end;
        head.granted := head.granted + 1;
      end;
      if grant_queue[0].granted = grant_queue[0].beats then
        for j: 0..GRANT_QUEUE-1 do
          if j > 0 & j < grant_count then
            grant_queue[j-1] := grant_queue[j];
          end;
        end;
        grant_count := grant_count - 1;
        undefine grant_queue[grant_count];
      end;
    elsif hit_grant then
      if hit.request.write then
        bank[hit.way][0] := hit.request.value;
        if B_AT_LOOKUP = 0 then
          send_b(hit.request);
        end;
      else
        read1.id := hit.request.id;
        read1.seq := hit.request.seq;
        read1.beat := hit_granted;
        read1.value := bank[hit.way][hit_granted];
        read1.locked := false;
        read1_valid := true;
      end;
      hit_granted := hit_granted + 1;
      if hit_granted = hit.request.beats then
        hit_valid := false;
        undefine hit;
        hit_granted := 0;
      end;
    elsif fill_grant then
      bank[victim][fill_written] := fill_data[fill_written];
      fill_written := fill_written + 1;
      if fill_written = BEATS then
        tag_valid[victim] := true;
        tag_line[victim] := miss.line;
        tag_dirty[victim] := miss.write;
        tag_locked[victim] := false;
        if miss.write then
          send_b(miss);
        end;
        miss_phase := IDLE;
        undefine miss;
        undefine victim;
        undefine fill_data;
        fill_arrived := 0;
        fill_written := 0;
      end;
    elsif wb_grant then
      memory[victim_line][wb_granted] := bank[victim][wb_granted];
      wb_granted := wb_granted + 1;
      if wb_granted = BEATS then
        tag_valid[victim] := false;
        tag_dirty[victim] := false;
        undefine tag_line[victim];
        undefine victim_line;
        wb_granted := 0;
        miss_phase := FILL;
      end;
    end;

    if fill_in then
      moved := true;
      fill_data[fill_arrived] := fill_value;
      fill_arrived := fill_arrived + 1;
    end;

    -- LOCKED PATH
    -- The lock map is read in cycle 2, so the way is known when the request
    -- reaches the grant in cycle 3.
    if stage2_valid then
      entry := stage2;
      found := false;
      for w: way_t do
        if !found & tag_locked[w] then
          entry.way := w;
          found := true;
        end;
      end;
      assert found "locked read finds no locked way";
      if grant_count < GRANT_QUEUE then
        grant_queue[grant_count] := entry;
        grant_count := grant_count + 1;
      elsif GRANT_CREDIT = 0 then
        -- the new request takes the place of the last
        grant_queue[grant_count - 1] := entry;
      else
        error "locked grant queue overflow";
      end;
    end;
    stage2_valid := stage1_valid;
    if stage1_valid then
      stage2 := stage1;
    else
      undefine stage2;
    end;
    stage1_valid := false;
    undefine stage1;

    -- MISS UNIT
    -- A miss waits until every older hit has taken its slots.
    if miss_phase = CHOOSE then
      moved := true;
      if !tag_valid[0] & !tag_locked[0] then
        victim := 0;
      elsif !tag_valid[1] & !tag_locked[1] then
        victim := 1;
      elsif !tag_locked[0] & !tag_locked[1] then
        victim := choice;
      elsif !tag_locked[0] then
        victim := 0;
      elsif !tag_locked[1] then
        victim := 1;
      else
        error "no way to allocate";
      end;
      if tag_valid[victim] & tag_dirty[victim] then
        victim_line := tag_line[victim];
        wb_granted := 0;
        miss_phase := WB_READ;
      else
        tag_valid[victim] := false;
        tag_dirty[victim] := false;
        undefine tag_line[victim];
        miss_phase := FILL;
      end;
    elsif miss_phase = DRAIN & !hit_valid then
      miss_phase := CHOOSE;
      moved := true;
    end;

    -- TAG PIPELINE
    -- The normal path blocks behind a miss. The compare is redone from the
    -- tags as they are when the request leaves, so a lookup that waited
    -- behind a miss sees the fill.
    if compare_valid & miss_phase = IDLE then
      moved := true;
      if STALE_LOOKUP = 1 then
        next := compare;
      else
        next := lookup(compare.request);
      end;
      if next.hit then
        if !hit_valid then
          hit := next;
          hit_valid := true;
          hit_granted := 0;
          compare_valid := false;
          undefine compare;
          if next.request.write then
            tag_dirty[next.way] := true;
            if B_AT_LOOKUP = 1 then
              send_b(next.request);
            end;
          end;
        end;
      else
        miss := next.request;
        miss_phase := DRAIN;
        compare_valid := false;
        undefine compare;
      end;
    end;
    if tag_read_valid & !compare_valid then
      moved := true;
      compare := tag_read;
      compare_valid := true;
      tag_read_valid := false;
      undefine tag_read;
    end;
    if queue_count > 0 & !tag_read_valid then
      moved := true;
      tag_read := lookup(queue[0]);
      tag_read_valid := true;
      for j: 1..QUEUE_DEPTH-1 do
        if j < queue_count then
          queue[j-1] := queue[j];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    -- FRONT END
    if LOCKED_HOLD = 0 & hold > 0 then
      hold := hold - 1;
    end;
    if ar_handshake then
      request := offer_request(offer);
      locked := request.id = LOCKED_ID & ids_core & window = ACTIVE & request.line = LINE_A;
      reads_issued[request.id] := reads_issued[request.id] + 1;
      alias read: reads[request.id][read_count[request.id]] do
        read.seq := request.seq;
        read.line := request.line;
        read.beats := request.beats;
        read.done := 0;
        for b: beat_t do
          read.floor[b] := committed[request.line][b];
        end;
        read.locked := locked;
        read.counted := !locked & request.id = LOCKED_ID & ids_core;
        if locked then
          read.age := 0;
          read.rready_all := SIX_RULE = 2 | rready;
          read.rready_late := true;
          read.alone := forall j: 0..OUTSTANDING-1 do
              j >= read_count[LOCKED_ID] | !reads[LOCKED_ID][j].locked endforall;
          read.clean := rready;
          read.older_clean := forall j: 0..OUTSTANDING-1 do
              j >= read_count[LOCKED_ID] | !reads[LOCKED_ID][j].locked
              | reads[LOCKED_ID][j].clean endforall;
        end;
        if read.counted then
          locked_set_reads := locked_set_reads + 1;
        end;
      end;
      read_count[request.id] := read_count[request.id] + 1;
      if locked then
        stage1.seq := request.seq;
        stage1.beats := request.beats;
        stage1.granted := 0;
        stage1_valid := true;
        hold := request.beats - 1;
        hold_seq := request.seq;
      else
        assert queue_count < QUEUE_DEPTH "normal queue overflow";
        queue[queue_count] := request;
        queue_count := queue_count + 1;
      end;
    end;
    if aw_handshake then
      request := offer_request(offer);
      writes_issued := writes_issued + 1;
      written_line[request.value - LINES] := request.line;
      assert queue_count < QUEUE_DEPTH "normal queue overflow";
      queue[queue_count] := request;
      queue_count := queue_count + 1;
    end;
    if offer = NONE | ar_handshake | aw_handshake then
      offer := next_offer;
    end;

    -- WINDOW
    -- The sweep waits for every locked read accepted before the disable to
    -- take its last slot.
    if disable then
      window := DRAINING;
      disables := disables - 1;
    end;
    if window = DRAINING
       & (SWEEP_AT_DISABLE = 1 | (!stage1_valid & !stage2_valid & grant_count = 0)) then
      tag_locked[0] := false;
      window := SWEPT;
      moved := true;
    end;

    -- LOCK_IDS
    if ids_write then
      ids_config := !ids_config;
      ids_changes := ids_changes - 1;
    end;
    if ids_config != ids_core & (IDS_AT_ONCE = 1 | outstanding_reads() = 0) then
      ids_core := ids_config;
      moved := true;
    end;

    -- READY FOR THE NEXT CYCLE
    arready := hold = 0 & locked_set_reads = 0 & queue_count < QUEUE_DEPTH
      & ids_config = ids_core
      & !(GRANT_CREDIT = 1 & locked_in_flight() >= GRANT_QUEUE);
    awready := queue_count < QUEUE_DEPTH & ids_config = ids_core;

    -- DEADLOCK
    -- Work that makes no progress for STALL_LIMIT cycles of RREADY high and
    -- a willing memory counts as a deadlock.
    if quiescent() | moved then
      stall := 0;
    elsif cooperative then
      stall := stall + 1;
      assert stall < STALL_LIMIT "no progress with RREADY high and memory answering";
    end;

    -- SIX CYCLES
    for i: id_t do
      for j: 0..OUTSTANDING-1 do
        if j < read_count[i] then
          if reads[i][j].locked & reads[i][j].done = 0 & reads[i][j].age >= LATENCY then
            assert !six_owed(reads[i][j]) "locked read not served in six cycles with RREADY high";
          end;
        end;
      end;
    end;
  end;
end;


-- PROPERTIES

cover "locked read waiting at the grant"
  grant_count > 0 & entries_used() >= ENTRIES;

cover "locked beat ahead of a buffered normal beat"
  locked_count > 0 & normal_count > 0;

cover "window swept while traffic goes on"
  DISABLES = 0 | window = SWEPT & outstanding_reads() > 0;

cover "line evicted from the unlocked way 0"
  DISABLES = 0 | tag_valid[0] & tag_line[0] != LINE_A;

cover "normal read of the locked ID outstanding"
  locked_set_reads > 0;

cover "new LOCK_IDS taken"
  ids_changes = 0 & ids_config = ids_core;

cover "ARREADY held by the grant queue"
  LOCKED_READS <= GRANT_QUEUE | (locked_in_flight() >= GRANT_QUEUE & offer != NONE & !arready);

cover "two locked reads in flight"
  grant_count + (stage1_valid ? 1 : 0) + (stage2_valid ? 1 : 0) >= 2;

cover "fill beat forwarded beside a locked beat"
  miss_phase = FILL & fill_arrived > 0 & locked_count + normal_count > 0;
