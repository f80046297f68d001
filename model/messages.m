-- Reorder engine messages: arbiter, pipeline, miss table, park queue, walker, AXI

const
  KEY_COUNT: 2;
  WAY_COUNT: 1;
  MISS_ENTRIES: 2;
  FLUSH_ENTRIES: 1;
  PARK_SLOTS: 2;
  FLIGHT_DEPTH: 3;
  SN_COUNT: 4;
  WINDOW: 2;
  FILL_ERRORS: true;

  -- Software's hold command, once a run. The run that sets it has three
  -- sequence numbers, no fill errors and every record with an agreement
  -- from the start, which the hold can then end or keep.
  HOLD_COMMAND: false;
  AGREEMENT_SETUP: true;

  -- Rules of the plan before its second review. Setting one of them true
  -- brings back the fault that the review found.
  PLAN_REPLAY_PARK_CHECK: false;
  PLAN_CACHE_WITHOUT_AGREEMENT: false;
  PLAN_WINDOW_MOVE_WITHOUT_RUN: false;

  -- A hold command that puts the key on hold at its eviction, before the
  -- write responses, lets software's new record be overwritten.
  HOLD_WITHOUT_WRITE_WAIT: false;

type
  Key: scalarset(KEY_COUNT);
  Way: 0..WAY_COUNT-1;
  WayRef: -1..WAY_COUNT-1;
  MissId: 0..MISS_ENTRIES-1;
  MissRef: -1..MISS_ENTRIES-1;
  FlushId: 0..FLUSH_ENTRIES-1;
  FlushRef: -1..FLUSH_ENTRIES-1;
  Slot: 0..PARK_SLOTS-1;
  SlotCount: 0..PARK_SLOTS;
  Sn: 0..SN_COUNT-1;
  Start: 0..SN_COUNT;
  HeldCount: 0..SN_COUNT;
  Position: 0..FLIGHT_DEPTH-1;
  Depth: 0..FLIGHT_DEPTH;

  Status: enum {IN_ORDER, AFTER_GAP, WINDOW_MOVED, TIMEOUT_FLUSH, EVICTION_FLUSH,
                LATE, DUPLICATE, NO_AGREEMENT, FILL_ERROR, ON_HOLD};

  ParkList: record
    sn: array [Slot] of Sn;
    length: SlotCount;
    cursor: SlotCount;
  end;

  Context: record
    valid: boolean;
    key: Key;
    start: Start;
    held: HeldCount;
    dirty: boolean;
    agreement: boolean;
  end;

  MissState: enum {MISS_FREE, MISS_READING, MISS_FILLED, MISS_INSTALLING, MISS_REPLAYING,
                   MISS_WAITING_FLUSH};
  Outcome: enum {INSTALLED, NOT_INSTALLED_NO_AGREEMENT, NOT_INSTALLED_ERROR};

  MissEntry: record
    state: MissState;
    key: Key;
    list: ParkList;
    fill_start: Start;
    fill_agreement: boolean;
    fill_error: boolean;
    outcome: Outcome;
  end;

  JobKind: enum {JOB_DRAIN, JOB_WINDOW_MOVE, JOB_TIMEOUT, JOB_EVICTION};
  WalkPhase: enum {WALK_TAKE, WALK_TAKE_WAIT, WALK_RELEASE, WALK_SPILL, WALK_SPILL_WAIT,
                   WALK_RECORD_WAIT, WALK_DONE, WALK_DONE_WAIT};
  FlushState: enum {FLUSH_FREE, FLUSH_WALKING, FLUSH_REPLAYING};

  FlushEntry: record
    state: FlushState;
    kind: JobKind;
    key: Key;
    list: ParkList;
    phase: WalkPhase;
    first: Start;
    flush_end: Start;
    taken: array [Sn] of boolean;
    spilled: array [Sn] of boolean;
    taken_count: HeldCount;
    new_start: Start;
    dirty: boolean;
    agreement: boolean;
  end;

  OpKind: enum {OP_LINK, OP_REPLAY_MISS, OP_REPLAY_FLUSH, OP_FILL, OP_TAKE, OP_DONE,
                OP_TIMEOUT, OP_SWEEP, OP_HOLD};

  HoldState: enum {HOLD_IDLE, HOLD_EVICTING, HOLD_WAITING, HOLD_ON};

  Op: record
    kind: OpKind;
    key: Key;
    sn: Sn;
    miss: MissId;
    flush: FlushId;
    way: Way;
  end;

  ReadRequest: record
    valid: boolean;
    key: Key;
  end;

  ReadData: record
    valid: boolean;
    start: Start;
    agreement: boolean;
    failed: boolean;
  end;

  WriteRequest: record
    valid: boolean;
    record_write: boolean;
    flush: FlushId;
    key: Key;
    start: Start;
    agreement: boolean;
  end;

  WriteResponse: record
    valid: boolean;
    record_write: boolean;
    flush: FlushId;
  end;

  HostRecord: record
    start: Start;
    agreement: boolean;
  end;

var
  -- engine state
  way: array [Way] of Context;
  bitmap: array [Key] of array [Sn] of boolean;
  miss: array [MissId] of MissEntry;
  flush: array [FlushId] of FlushEntry;
  flight: array [Position] of Op;
  flight_count: Depth;

  -- messages on AXI
  read_request: array [MissId] of ReadRequest;
  read_data: array [MissId] of ReadData;
  write_request: WriteRequest;
  write_response: WriteResponse;

  -- hold command, once a run
  hold_state: HoldState;
  hold_key: Key;
  hold_in_flight: boolean;
  hold_taken: boolean;

  -- host memory
  host: array [Key] of HostRecord;

  -- what the links sent and the engine released
  sent: array [Key] of array [Sn] of boolean;
  released: array [Key] of array [Sn] of boolean;
  next_in_order: array [Key] of Start;
  truth: array [Key] of Start;

-- counts and lookups

function FreeMissEntries(): 0..MISS_ENTRIES;
var count: 0..MISS_ENTRIES;
begin
  count := 0;
  for m: MissId do
    if miss[m].state = MISS_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeFlushEntries(): 0..FLUSH_ENTRIES;
var count: 0..FLUSH_ENTRIES;
begin
  count := 0;
  for f: FlushId do
    if flush[f].state = FLUSH_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function ParkUsed(): 0..(MISS_ENTRIES + FLUSH_ENTRIES) * PARK_SLOTS;
var count: 0..(MISS_ENTRIES + FLUSH_ENTRIES) * PARK_SLOTS;
begin
  count := 0;
  for m: MissId do
    if miss[m].state != MISS_FREE then
      count := count + miss[m].list.length;
    end;
  end;
  for f: FlushId do
    if flush[f].state != FLUSH_FREE then
      count := count + flush[f].list.length;
    end;
  end;
  return count;
end;

-- Credit check at grant, with room for every operation in flight plus this
-- one. There is no flush credit, because a lookup that needs a flush entry
-- when none is free waits on a miss entry of its own.
function Room(): boolean;
begin
  return FreeMissEntries() >= flight_count + 1
       & PARK_SLOTS - ParkUsed() >= flight_count + 1;
end;

function WayOf(k: Key): WayRef;
begin
  for w: Way do
    if way[w].valid then
      if way[w].key = k then
        return w;
      end;
    end;
  end;
  return -1;
end;

function MissOf(k: Key): MissRef;
begin
  for m: MissId do
    if miss[m].state != MISS_FREE then
      if miss[m].key = k then
        return m;
      end;
    end;
  end;
  return -1;
end;

function WalkingFlushOf(k: Key): FlushRef;
begin
  for f: FlushId do
    if flush[f].state = FLUSH_WALKING then
      if flush[f].key = k then
        return f;
      end;
    end;
  end;
  return -1;
end;

function HasFlushEntry(k: Key): boolean;
begin
  for f: FlushId do
    if flush[f].state != FLUSH_FREE then
      if flush[f].key = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function Locked(k: Key): boolean;
begin
  return MissOf(k) >= 0 | HasFlushEntry(k);
end;

function Evicting(k: Key): boolean;
begin
  for f: FlushId do
    if flush[f].state = FLUSH_WALKING then
      if flush[f].key = k & flush[f].kind = JOB_EVICTION then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the link descriptors of the hold's key wait at the arbiter while it is evicted
function HoldBlocks(k: Key): boolean;
begin
  return (hold_state = HOLD_EVICTING | hold_state = HOLD_WAITING) & hold_key = k;
end;

function OnHold(k: Key): boolean;
begin
  return hold_state = HOLD_ON & hold_key = k;
end;

function NamedInFlight(k: Key): boolean;
begin
  for i: Position do
    if i < flight_count then
      if flight[i].kind = OP_LINK | flight[i].kind = OP_REPLAY_MISS
         | flight[i].kind = OP_REPLAY_FLUSH | flight[i].kind = OP_TIMEOUT then
        if flight[i].key = k then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function ReplayInFlight(m: MissId): boolean;
begin
  for i: Position do
    if i < flight_count then
      if flight[i].kind = OP_REPLAY_MISS then
        if flight[i].miss = m then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function HeldFrames(k: Key): HeldCount;
var count: HeldCount;
begin
  count := 0;
  for s: Sn do
    if bitmap[k][s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function Victim(w: Way): boolean;
begin
  return way[w].valid & !Locked(way[w].key) & !NamedInFlight(way[w].key);
end;

function NeedsWriteBack(w: Way): boolean;
begin
  return way[w].dirty | way[w].held > 0;
end;

-- a fill can install in a free way, or over a victim with a flush entry if it needs one
function WayAvailable(): boolean;
begin
  for w: Way do
    if !way[w].valid then
      return true;
    end;
  end;
  for w: Way do
    if Victim(w) then
      if !NeedsWriteBack(w) | FreeFlushEntries() > 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

function FreeFlushEntry(): FlushRef;
begin
  for f: FlushId do
    if flush[f].state = FLUSH_FREE then
      return f;
    end;
  end;
  return -1;
end;

-- park lists

procedure Append(var list: ParkList; s: Sn);
begin
  assert ParkUsed() < PARK_SLOTS "park queue overflow";
  list.sn[list.length] := s;
  list.length := list.length + 1;
end;

procedure RemoveHead(var list: ParkList);
begin
  for i: Slot do
    if i + 1 < list.length then
      list.sn[i] := list.sn[i + 1];
    end;
  end;
  list.length := list.length - 1;
  undefine list.sn[list.length];
end;

procedure ClearList(var list: ParkList);
begin
  undefine list.sn;
  list.length := 0;
  list.cursor := 0;
end;

-- releases to the release port and the spill ring

procedure Release(k: Key; s: Sn; status: Status);
begin
  assert sent[k][s] "release of a frame that never arrived";
  assert !released[k][s] "frame released twice";
  released[k][s] := true;
  if status = IN_ORDER | status = AFTER_GAP | status = WINDOW_MOVED
     | status = TIMEOUT_FLUSH | status = EVICTION_FLUSH then
    assert s >= next_in_order[k] "per-key release order";
    next_in_order[k] := s + 1;
  end;
end;

-- pipeline

procedure Push(op: Op);
begin
  assert flight_count < FLIGHT_DEPTH "pipeline overrun";
  flight[flight_count] := op;
  flight_count := flight_count + 1;
end;

procedure FreeFlush(f: FlushId);
begin
  flush[f].state := FLUSH_FREE;
  undefine flush[f].kind;
  undefine flush[f].key;
  ClearList(flush[f].list);
  undefine flush[f].phase;
  undefine flush[f].first;
  undefine flush[f].flush_end;
  undefine flush[f].taken;
  undefine flush[f].spilled;
  undefine flush[f].taken_count;
  undefine flush[f].new_start;
  undefine flush[f].dirty;
  undefine flush[f].agreement;
end;

procedure FreeMiss(m: MissId);
begin
  miss[m].state := MISS_FREE;
  undefine miss[m].key;
  ClearList(miss[m].list);
  undefine miss[m].fill_start;
  undefine miss[m].fill_agreement;
  undefine miss[m].fill_error;
  undefine miss[m].outcome;
end;

-- A job takes a free flush entry, or reuses the entry of the replay that
-- started it, which then stops replaying until its own walk is done.
procedure StartJob(k: Key; kind: JobKind; first: Start; flush_end: Start; reuse: FlushRef);
var f: FlushRef;
begin
  if reuse >= 0 then
    f := reuse;
    cover "a replay reuses its flush entry" true;
    flush[f].list.cursor := 0;
  else
    f := FreeFlushEntry();
    assert f >= 0 "flush table overflow";
    flush[f].key := k;
    ClearList(flush[f].list);
  end;
  flush[f].state := FLUSH_WALKING;
  flush[f].kind := kind;
  flush[f].phase := WALK_TAKE;
  flush[f].first := first;
  flush[f].flush_end := flush_end;
  for s: Sn do
    flush[f].taken[s] := false;
    flush[f].spilled[s] := false;
  end;
  flush[f].taken_count := 0;
  undefine flush[f].new_start;
  undefine flush[f].dirty;
  undefine flush[f].agreement;
end;

procedure Evict(w: Way);
var f: FlushRef;
var v: Key;
begin
  v := way[w].key;
  if NeedsWriteBack(w) then
    f := FreeFlushEntry();
    assert f >= 0 "flush table overflow on eviction";
    StartJob(v, JOB_EVICTION, way[w].start, way[w].start, -1);
    cover "an eviction spills held frames" way[w].held > 0;
    f := WalkingFlushOf(v);
    flush[f].dirty := way[w].dirty;
    flush[f].agreement := way[w].agreement;
  else
    assert host[v].start = truth[v] "clean context dropped over a stale record";
  end;
  way[w].valid := false;
  undefine way[w].key;
  undefine way[w].start;
  undefine way[w].held;
  undefine way[w].dirty;
  undefine way[w].agreement;
end;

-- a descriptor that would start a drain or a window move needs a flush entry
function NeedsFlush(k: Key; s: Sn; w: Way): boolean;
begin
  return way[w].agreement & s >= way[w].start & way[w].held > 0
       & (s = way[w].start | s - way[w].start >= WINDOW);
end;

-- Window rules at L4 for a data descriptor of a cached key. A window move
-- over held frames parks the moving descriptor on its own flush, because its
-- slot may still hold the frame at SN - W that the flush must read first.
-- It is classified again when it replays.
procedure Window(k: Key; s: Sn; w: Way; reuse: FlushRef; var parked: boolean);
var old_start: Start;
begin
  parked := false;
  if !way[w].agreement then
    Release(k, s, NO_AGREEMENT);
  elsif s < way[w].start then
    Release(k, s, LATE);
  elsif s = way[w].start then
    Release(k, s, IN_ORDER);
    way[w].start := s + 1;
    way[w].dirty := true;
    truth[k] := s + 1;
    if way[w].held > 0 then
      StartJob(k, JOB_DRAIN, s + 1, s + 1, reuse);
      cover "a drain starts" true;
    end;
  elsif s - way[w].start < WINDOW then
    if bitmap[k][s] then
      Release(k, s, DUPLICATE);
    else
      bitmap[k][s] := true;
      way[w].held := way[w].held + 1;
    end;
  else
    old_start := way[w].start;
    way[w].start := s - WINDOW + 1;
    way[w].dirty := true;
    if way[w].held = 0 then
      truth[k] := s - WINDOW + 1;
      bitmap[k][s] := true;
      way[w].held := 1;
    else
      StartJob(k, JOB_WINDOW_MOVE, old_start, s - WINDOW + 1, reuse);
      parked := true;
      cover "a window move parks its descriptor" true;
    end;
  end;
end;

-- a miss entry of its own holds the key until a flush entry is free
procedure WaitForFlush(k: Key; s: Sn);
var m: MissRef;
begin
  m := -1;
  for i: MissId do
    if m < 0 & miss[i].state = MISS_FREE then
      m := i;
    end;
  end;
  assert m >= 0 "miss table overflow";
  miss[m].state := MISS_WAITING_FLUSH;
  cover "a lookup waits for a flush entry" true;
  miss[m].key := k;
  miss[m].outcome := INSTALLED;
  ClearList(miss[m].list);
  Append(miss[m].list, s);
end;

procedure LinkAtL4(op: Op);
var parked: boolean;
var k: Key;
var m: MissRef;
var f: FlushRef;
var w: WayRef;
begin
  k := op.key;
  if OnHold(k) then
    cover "a key on hold releases a descriptor" true;
    Release(k, op.sn, ON_HOLD);
    return;
  end;
  assert !Evicting(k) "descriptor in flight meets an evicting key";
  f := WalkingFlushOf(k);
  m := MissOf(k);
  if f >= 0 then
    Append(flush[f].list, op.sn);
  elsif m >= 0 then
    assert miss[m].state != MISS_REPLAYING "link descriptor meets a replaying miss entry";
    Append(miss[m].list, op.sn);
  else
    assert !HasFlushEntry(k) "link descriptor meets a replaying flush entry";
    w := WayOf(k);
    if w >= 0 then
      if NeedsFlush(k, op.sn, w) & FreeFlushEntries() = 0 then
        WaitForFlush(k, op.sn);
      else
        Window(k, op.sn, w, -1, parked);
        if parked then
          Append(flush[WalkingFlushOf(k)].list, op.sn);
        end;
      end;
    else
      m := -1;
      for i: MissId do
        if m < 0 & miss[i].state = MISS_FREE then
          m := i;
        end;
      end;
      assert m >= 0 "miss table overflow";
      assert !(write_request.valid & write_request.record_write & write_request.key = k)
        "miss read issued before the record write-back is answered";
      miss[m].state := MISS_READING;
      miss[m].key := k;
      ClearList(miss[m].list);
      Append(miss[m].list, op.sn);
      read_request[m].valid := true;
      read_request[m].key := k;
    end;
  end;
end;

-- A replay is acted on only while its own entry is replaying and the key is
-- not flushing again. Otherwise it keeps its slot and stays parked in its own
-- list or in the flush entry that took the rest of that list.
procedure MissReplayAtL4(op: Op);
var m: MissId;
var k: Key;
var w: WayRef;
var f: FlushRef;
var parked: boolean;
begin
  m := op.miss;
  k := op.key;
  if miss[m].state = MISS_FREE | miss[m].key != k then
    f := WalkingFlushOf(k);
    assert f >= 0 "replay lost its list";
    cover "a replay stays parked in a handed-over list" true;
    return;
  end;
  assert miss[m].state = MISS_REPLAYING | miss[m].state = MISS_WAITING_FLUSH
    "replay from a miss entry that is not replaying";
  assert miss[m].list.cursor > 0 | miss[m].state = MISS_WAITING_FLUSH "replay that was not granted";
  if miss[m].state = MISS_WAITING_FLUSH | WalkingFlushOf(k) >= 0 then
    miss[m].list.cursor := 0;
    return;
  end;
  assert miss[m].list.sn[0] = op.sn "replay out of order";
  parked := false;
  switch miss[m].outcome
  case NOT_INSTALLED_ERROR:
    Release(k, op.sn, FILL_ERROR);
    cover "a fill error releases a parked descriptor" true;
  case NOT_INSTALLED_NO_AGREEMENT:
    Release(k, op.sn, NO_AGREEMENT);
    cover "a record without agreement releases a parked descriptor" true;
  case INSTALLED:
    w := WayOf(k);
    assert w >= 0 "replayed key is not in its way";
    if NeedsFlush(k, op.sn, w) & FreeFlushEntries() = 0 then
      miss[m].state := MISS_WAITING_FLUSH;
      cover "a replay waits for a flush entry" true;
      miss[m].list.cursor := 0;
      return;
    end;
    Window(k, op.sn, w, -1, parked);
  end;
  if !parked then
    RemoveHead(miss[m].list);
    miss[m].list.cursor := miss[m].list.cursor - 1;
  end;
  f := WalkingFlushOf(k);
  if f >= 0 then
    -- the new flush entry takes the rest of the list and the miss entry ends
    cover "a replay hands its list to a flush entry" flush[f].list.length + miss[m].list.length > 0;
    flush[f].list := miss[m].list;
    flush[f].list.cursor := 0;
    FreeMiss(m);
  elsif miss[m].list.length = 0 then
    FreeMiss(m);
  end;
end;

procedure FlushReplayAtL4(op: Op);
var f: FlushId;
var k: Key;
var w: WayRef;
var parked: boolean;
begin
  f := op.flush;
  k := op.key;
  assert flush[f].state != FLUSH_FREE & flush[f].key = k "replay from a free flush entry";
  assert flush[f].list.cursor > 0 "replay that was not granted";
  if flush[f].state = FLUSH_WALKING then
    flush[f].list.cursor := 0;
    return;
  end;
  assert flush[f].list.sn[0] = op.sn "replay out of order";
  w := WayOf(k);
  assert w >= 0 "replayed key is not in its way";
  Window(k, op.sn, w, f, parked);
  if !parked then
    RemoveHead(flush[f].list);
    if flush[f].state = FLUSH_REPLAYING then
      flush[f].list.cursor := flush[f].list.cursor - 1;
      if flush[f].list.length = 0 then
        FreeFlush(f);
      end;
    end;
  end;
end;

procedure FillAtL4(op: Op);
var m: MissId;
var k: Key;
var target: WayRef;
begin
  m := op.miss;
  if miss[m].state != MISS_INSTALLING then
    error "fill install for an entry that is not installing";
  end;
  k := miss[m].key;
  assert WayOf(k) < 0 "fill for a key that is cached";
  if miss[m].fill_error then
    miss[m].outcome := NOT_INSTALLED_ERROR;
  elsif !miss[m].fill_agreement & !PLAN_CACHE_WITHOUT_AGREEMENT then
    miss[m].outcome := NOT_INSTALLED_NO_AGREEMENT;
  else
    target := -1;
    for w: Way do
      if target < 0 & !way[w].valid then
        target := w;
      end;
    end;
    for w: Way do
      if target < 0 & Victim(w) then
        if !NeedsWriteBack(w) | FreeFlushEntries() > 0 then
          target := w;
        end;
      end;
    end;
    if target < 0 then
      -- no way qualifies, so the fill waits in its miss entry
      cover "a fill waits for a way" true;
      miss[m].state := MISS_FILLED;
      return;
    end;
    if way[target].valid then
      Evict(target);
      cover "a fill evicts a victim" true;
    end;
    way[target].valid := true;
    way[target].key := k;
    way[target].start := miss[m].fill_start;
    way[target].held := 0;
    way[target].dirty := false;
    way[target].agreement := miss[m].fill_agreement;
    miss[m].outcome := INSTALLED;
  end;
  miss[m].state := MISS_REPLAYING;
  miss[m].list.cursor := 0;
  undefine miss[m].fill_start;
  undefine miss[m].fill_agreement;
  undefine miss[m].fill_error;
end;

procedure TakeAtL4(op: Op);
var f: FlushId;
var k: Key;
var p: Start;
var last: Start;
begin
  f := op.flush;
  if flush[f].state != FLUSH_WALKING | flush[f].phase != WALK_TAKE_WAIT then
    error "bitmap take for a job that is not waiting";
  end;
  k := flush[f].key;
  switch flush[f].kind
  case JOB_DRAIN, JOB_WINDOW_MOVE:
    for s: Sn do
      if s < flush[f].flush_end & bitmap[k][s] then
        flush[f].taken[s] := true;
      end;
    end;
    p := flush[f].flush_end;
    while !(PLAN_WINDOW_MOVE_WITHOUT_RUN & flush[f].kind = JOB_WINDOW_MOVE)
          & p < SN_COUNT & bitmap[k][p] do
      flush[f].taken[p] := true;
      p := p + 1;
    end;
    flush[f].new_start := p;
  case JOB_TIMEOUT, JOB_EVICTION:
    last := flush[f].first;
    for s: Sn do
      if bitmap[k][s] then
        flush[f].taken[s] := true;
        last := s + 1;
      end;
    end;
    flush[f].new_start := last;
  end;
  for s: Sn do
    if flush[f].taken[s] then
      bitmap[k][s] := false;
      flush[f].taken_count := flush[f].taken_count + 1;
    end;
  end;
  if flush[f].kind = JOB_EVICTION then
    truth[k] := flush[f].new_start;
    flush[f].phase := WALK_SPILL;
  else
    flush[f].phase := WALK_RELEASE;
  end;
end;

procedure DoneAtL4(op: Op);
var f: FlushId;
var k: Key;
var w: WayRef;
begin
  f := op.flush;
  if flush[f].state != FLUSH_WALKING | flush[f].phase != WALK_DONE_WAIT then
    error "walk done for a job that is not waiting";
  end;
  k := flush[f].key;
  if flush[f].kind = JOB_EVICTION then
    assert WayOf(k) < 0 "evicted key still cached";
    assert host[k].start = truth[k] "record written back with a stale start";
    FreeFlush(f);
    if hold_state = HOLD_WAITING & hold_key = k then
      cover "a hold waits for its write responses" true;
      hold_state := HOLD_ON;
    end;
  else
    w := WayOf(k);
    assert w >= 0 "flushed key is not in its way";
    way[w].start := flush[f].new_start;
    truth[k] := flush[f].new_start;
    way[w].held := way[w].held - flush[f].taken_count;
    way[w].dirty := true;
    assert way[w].held = HeldFrames(k) "held count differs from the bitmap";
    if flush[f].list.length = 0 then
      FreeFlush(f);
    else
      flush[f].state := FLUSH_REPLAYING;
      flush[f].list.cursor := 0;
      undefine flush[f].kind;
      undefine flush[f].phase;
      undefine flush[f].first;
      undefine flush[f].flush_end;
      undefine flush[f].taken;
      undefine flush[f].spilled;
      undefine flush[f].taken_count;
      undefine flush[f].new_start;
    end;
  end;
end;

procedure TimeoutAtL4(op: Op);
var k: Key;
var w: WayRef;
begin
  k := op.key;
  w := WayOf(k);
  if w >= 0 then
    if !Locked(k) & way[w].held > 0 & FreeFlushEntries() > 0 then
      cover "a timeout flushes" true;
      StartJob(k, JOB_TIMEOUT, way[w].start, way[w].start, -1);
    end;
  end;
end;

procedure SweepAtL4(op: Op);
begin
  if Victim(op.way) then
    if !NeedsWriteBack(op.way) | FreeFlushEntries() > 0 then
      cover "the sweep evicts" true;
      Evict(op.way);
    end;
  end;
end;

-- The hold eviction acts only on a key with no miss or flush entry. It
-- evicts a cached key as the sweep does and waits for the write responses,
-- or puts an absent key on hold at once.
procedure HoldAtL4(op: Op);
var k: Key;
var w: WayRef;
begin
  k := op.key;
  hold_in_flight := false;
  assert hold_state = HOLD_EVICTING & hold_key = k "hold eviction outside its command";
  if Locked(k) then
    cover "a hold eviction waits for a lock" true;
    return;
  end;
  w := WayOf(k);
  if w < 0 then
    cover "a hold finds its key absent" true;
    hold_state := HOLD_ON;
  elsif !NeedsWriteBack(w) then
    cover "a hold drops a clean context" true;
    Evict(w);
    hold_state := HOLD_ON;
  elsif FreeFlushEntries() > 0 then
    cover "a hold evicts with a write-back" true;
    Evict(w);
    if HOLD_WITHOUT_WRITE_WAIT then
      hold_state := HOLD_ON;
    else
      hold_state := HOLD_WAITING;
    end;
  else
    cover "a hold eviction waits for a flush entry" true;
  end;
end;

-- the arbiter

ruleset k: Key; s: Sn do
  rule "link descriptor granted"
    !sent[k][s] & flight_count < FLIGHT_DEPTH & !Locked(k) & !HoldBlocks(k) & Room()
  ==>
  var op: Op;
  begin
    sent[k][s] := true;
    undefine op;
    op.kind := OP_LINK;
    op.key := k;
    op.sn := s;
    Push(op);
  end;
end;

ruleset m: MissId do
  rule "miss replay granted"
    miss[m].state = MISS_REPLAYING
    & miss[m].list.cursor < miss[m].list.length
    & flight_count < FLIGHT_DEPTH
    & WalkingFlushOf(miss[m].key) < 0
    & (!PLAN_REPLAY_PARK_CHECK | PARK_SLOTS - ParkUsed() >= flight_count + 1)
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := OP_REPLAY_MISS;
    op.key := miss[m].key;
    op.sn := miss[m].list.sn[miss[m].list.cursor];
    op.miss := m;
    miss[m].list.cursor := miss[m].list.cursor + 1;
    Push(op);
  end;

  rule "flush entry free for a waiting key"
    miss[m].state = MISS_WAITING_FLUSH & FreeFlushEntries() > 0 & !ReplayInFlight(m)
  ==>
  begin
    miss[m].state := MISS_REPLAYING;
    miss[m].list.cursor := 0;
  end;

  rule "fill install granted"
    miss[m].state = MISS_FILLED & flight_count < FLIGHT_DEPTH
    & (miss[m].fill_error | (!miss[m].fill_agreement & !PLAN_CACHE_WITHOUT_AGREEMENT)
       | WayAvailable())
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := OP_FILL;
    op.miss := m;
    miss[m].state := MISS_INSTALLING;
    Push(op);
  end;
end;

ruleset f: FlushId do
  rule "flush replay granted"
    flush[f].state = FLUSH_REPLAYING
    & flush[f].list.cursor < flush[f].list.length
    & flight_count < FLIGHT_DEPTH
    & (!PLAN_REPLAY_PARK_CHECK | PARK_SLOTS - ParkUsed() >= flight_count + 1)
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := OP_REPLAY_FLUSH;
    op.key := flush[f].key;
    op.sn := flush[f].list.sn[flush[f].list.cursor];
    op.flush := f;
    flush[f].list.cursor := flush[f].list.cursor + 1;
    Push(op);
  end;

  rule "bitmap take granted"
    flush[f].state = FLUSH_WALKING & flush[f].phase = WALK_TAKE & flight_count < FLIGHT_DEPTH
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := OP_TAKE;
    op.flush := f;
    flush[f].phase := WALK_TAKE_WAIT;
    Push(op);
  end;

  rule "walk done granted"
    flush[f].state = FLUSH_WALKING & flush[f].phase = WALK_DONE & flight_count < FLIGHT_DEPTH
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := OP_DONE;
    op.flush := f;
    flush[f].phase := WALK_DONE_WAIT;
    Push(op);
  end;
end;

ruleset k: Key do
  rule "timeout granted"
    WayOf(k) >= 0 & !Locked(k) & HeldFrames(k) > 0 & flight_count < FLIGHT_DEPTH
    & FreeFlushEntries() > 0
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := OP_TIMEOUT;
    op.key := k;
    Push(op);
  end;
end;

rule "hold eviction granted"
  hold_state = HOLD_EVICTING & !hold_in_flight & flight_count < FLIGHT_DEPTH
==>
var op: Op;
begin
  undefine op;
  op.kind := OP_HOLD;
  op.key := hold_key;
  hold_in_flight := true;
  Push(op);
end;

ruleset w: Way do
  rule "sweep granted"
    way[w].valid & !Locked(way[w].key) & flight_count < FLIGHT_DEPTH
    & (!NeedsWriteBack(w) | FreeFlushEntries() > 0)
  ==>
  var op: Op;
  begin
    undefine op;
    op.kind := OP_SWEEP;
    op.way := w;
    Push(op);
  end;
end;

-- L4 takes the oldest operation in flight

rule "L4"
  flight_count > 0
==>
var op: Op;
begin
  op := flight[0];
  for i: Position do
    if i + 1 < flight_count then
      flight[i] := flight[i + 1];
    end;
  end;
  flight_count := flight_count - 1;
  undefine flight[flight_count];

  switch op.kind
  case OP_LINK:
    LinkAtL4(op);
  case OP_REPLAY_MISS:
    MissReplayAtL4(op);
  case OP_REPLAY_FLUSH:
    FlushReplayAtL4(op);
  case OP_FILL:
    FillAtL4(op);
  case OP_TAKE:
    TakeAtL4(op);
  case OP_DONE:
    DoneAtL4(op);
  case OP_TIMEOUT:
    TimeoutAtL4(op);
  case OP_SWEEP:
    SweepAtL4(op);
  case OP_HOLD:
    HoldAtL4(op);
  end;
end;

-- the walker

ruleset f: FlushId do
  rule "walker releases the taken frames"
    flush[f].state = FLUSH_WALKING & flush[f].phase = WALK_RELEASE
  ==>
  var k: Key;
  begin
    k := flush[f].key;
    for s: Sn do
      if flush[f].taken[s] then
        switch flush[f].kind
        case JOB_DRAIN:
          Release(k, s, AFTER_GAP);
        case JOB_WINDOW_MOVE:
          if s < flush[f].flush_end then
            Release(k, s, WINDOW_MOVED);
          else
            Release(k, s, AFTER_GAP);
          end;
        case JOB_TIMEOUT:
          Release(k, s, TIMEOUT_FLUSH);
        else
          error "walker release for an eviction";
        end;
      end;
    end;
    flush[f].phase := WALK_DONE;
  end;

  rule "spill engine writes a frame or the record"
    flush[f].state = FLUSH_WALKING
    & flush[f].phase = WALK_SPILL
    & !write_request.valid
  ==>
  var k: Key;
  var next: -1..SN_COUNT-1;
  begin
    k := flush[f].key;
    next := -1;
    for s: Sn do
      if next < 0 & flush[f].taken[s] & !flush[f].spilled[s] then
        next := s;
      end;
    end;
    if flush[f].phase = WALK_SPILL & next >= 0 then
      cover "a spill entry is written" true;
      flush[f].spilled[next] := true;
      Release(k, next, EVICTION_FLUSH);
      write_request.valid := true;
      write_request.record_write := false;
      write_request.flush := f;
      write_request.key := k;
      undefine write_request.start;
      undefine write_request.agreement;
      flush[f].phase := WALK_SPILL_WAIT;
    elsif flush[f].dirty | flush[f].taken_count > 0 then
      write_request.valid := true;
      write_request.record_write := true;
      cover "a record is written back" true;
      write_request.flush := f;
      write_request.key := k;
      write_request.start := flush[f].new_start;
      write_request.agreement := flush[f].agreement;
      flush[f].phase := WALK_RECORD_WAIT;
    else
      flush[f].phase := WALK_DONE;
    end;
  end;
end;

rule "write response arrives"
  write_response.valid
==>
var f: FlushId;
begin
  f := write_response.flush;
  if flush[f].state != FLUSH_WALKING then
    error "write response for a free flush entry";
  elsif write_response.record_write & flush[f].phase = WALK_RECORD_WAIT then
    flush[f].phase := WALK_DONE;
  elsif !write_response.record_write & flush[f].phase = WALK_SPILL_WAIT then
    flush[f].phase := WALK_SPILL;
  else
    error "write response that the spill engine does not expect";
  end;
  undefine write_response;
  write_response.valid := false;
end;

ruleset m: MissId do
  rule "fill arrives"
    read_data[m].valid
  ==>
  begin
    if miss[m].state != MISS_READING then
      error "fill for an entry that is not reading";
    end;
    miss[m].state := MISS_FILLED;
    miss[m].fill_start := read_data[m].start;
    miss[m].fill_agreement := read_data[m].agreement;
    miss[m].fill_error := read_data[m].failed;
    undefine read_data[m];
    read_data[m].valid := false;
  end;
end;

-- host memory and software

ruleset m: MissId; failed: boolean do
  rule "host memory answers a read"
    read_request[m].valid & !read_data[m].valid & (FILL_ERRORS | !failed)
  ==>
  var k: Key;
  begin
    k := read_request[m].key;
    if !failed then
      assert host[k].start = truth[k] "record read before its write-back";
    end;
    read_data[m].valid := true;
    read_data[m].start := host[k].start;
    read_data[m].agreement := host[k].agreement;
    read_data[m].failed := failed;
    undefine read_request[m];
    read_request[m].valid := false;
  end;
end;

rule "host memory takes a write"
  write_request.valid & !write_response.valid
==>
begin
  assert !(write_request.record_write & OnHold(write_request.key)) "record written while its key is on hold";
  if write_request.record_write then
    host[write_request.key].start := write_request.start;
    host[write_request.key].agreement := write_request.agreement;
  end;
  write_response.valid := true;
  write_response.record_write := write_request.record_write;
  write_response.flush := write_request.flush;
  undefine write_request;
  write_request.valid := false;
end;

ruleset k: Key do
  rule "software sets up an agreement"
    AGREEMENT_SETUP & !host[k].agreement
  ==>
  begin
    host[k].agreement := true;
  end;
end;

ruleset k: Key do
  rule "software puts a key on hold"
    hold_state = HOLD_IDLE & !hold_taken
  ==>
  begin
    hold_state := HOLD_EVICTING;
    hold_key := k;
    hold_taken := true;
  end;
end;

-- Software writes the new record of the key on hold and releases it. The
-- engine neither reads nor writes that record meanwhile, so the two steps
-- are one rule. The new start is the one the engine wrote or the next.
ruleset agreement: boolean; step: 0..1 do
  rule "software rewrites the record on hold and releases the key"
    hold_state = HOLD_ON & truth[hold_key] + step <= SN_COUNT
  ==>
  begin
    host[hold_key].agreement := agreement;
    host[hold_key].start := truth[hold_key] + step;
    truth[hold_key] := truth[hold_key] + step;
    hold_state := HOLD_IDLE;
    undefine hold_key;
  end;
end;

-- the end of the traffic

function Quiescent(): boolean;
begin
  for k: Key do
    for s: Sn do
      if !sent[k][s] | bitmap[k][s] then
        return false;
      end;
    end;
  end;
  return flight_count = 0
       & FreeMissEntries() = MISS_ENTRIES
       & FreeFlushEntries() = FLUSH_ENTRIES
       & !write_request.valid & !write_response.valid;
end;

rule "traffic drained"
  Quiescent()
==>
begin
  for k: Key do
    for s: Sn do
      assert released[k][s] "frame never released";
    end;
  end;
end;

startstate
begin
  undefine way;
  for w: Way do
    way[w].valid := false;
  end;
  for k: Key do
    for s: Sn do
      bitmap[k][s] := false;
      sent[k][s] := false;
      released[k][s] := false;
    end;
    next_in_order[k] := 0;
    truth[k] := 0;
    host[k].start := 0;
    host[k].agreement := !AGREEMENT_SETUP;
  end;
  undefine miss;
  for m: MissId do
    FreeMiss(m);
    undefine read_request[m];
    read_request[m].valid := false;
    undefine read_data[m];
    read_data[m].valid := false;
  end;
  undefine flush;
  for f: FlushId do
    FreeFlush(f);
  end;
  undefine flight;
  flight_count := 0;
  undefine write_request;
  write_request.valid := false;
  undefine write_response;
  write_response.valid := false;
  hold_state := HOLD_IDLE;
  undefine hold_key;
  hold_in_flight := false;
  hold_taken := !HOLD_COMMAND;
end;

-- ownership of each key: absent, cached, missing, evicting or flushing

invariant "one owner per key"
  forall k: Key do
    (WayOf(k) >= 0 -> !Evicting(k))
    & (MissOf(k) >= 0 -> (miss[MissOf(k)].state = MISS_REPLAYING
                          | (miss[MissOf(k)].state = MISS_WAITING_FLUSH & WayOf(k) >= 0)
                          | (WayOf(k) < 0 & !HasFlushEntry(k))))
    & (Evicting(k) -> MissOf(k) < 0)
    & ((HasFlushEntry(k) & !Evicting(k)) -> WayOf(k) >= 0)
  end;

invariant "one way per key"
  forall v: Way do
    forall w: Way do
      (v != w & way[v].valid & way[w].valid) -> way[v].key != way[w].key
    end
  end;

invariant "one miss entry per key"
  forall m: MissId do
    forall n: MissId do
      (m != n & miss[m].state != MISS_FREE & miss[n].state != MISS_FREE)
        -> miss[m].key != miss[n].key
    end
  end;

invariant "one walking flush entry per key"
  forall f: FlushId do
    forall g: FlushId do
      (f != g & flush[f].state = FLUSH_WALKING & flush[g].state = FLUSH_WALKING)
        -> flush[f].key != flush[g].key
    end
  end;

invariant "held frames belong to a cached or evicting key"
  forall k: Key do
    HeldFrames(k) > 0 -> (WayOf(k) >= 0 | Evicting(k))
  end;

invariant "cached contexts carry the record's agreement"
  forall w: Way do
    way[w].valid -> way[w].agreement = host[way[w].key].agreement
  end;

invariant "no held frame at the start of an unlocked window"
  forall w: Way do
    (way[w].valid & !Locked(way[w].key) & way[w].start < SN_COUNT)
      -> !bitmap[way[w].key][way[w].start]
  end;

invariant "a key on hold is neither cached nor locked"
  forall k: Key do
    OnHold(k) -> (WayOf(k) < 0 & !Locked(k) & HeldFrames(k) = 0)
  end;

invariant "park queue within its slots"
  ParkUsed() <= PARK_SLOTS;
