-- Reorder engine lookup pipeline, cycle by cycle: arbiter, L1 to L5 and their tables

const
  LINK_COUNT: 3;
  KEY_COUNT: 2;
  FRAME_COUNT: 2;
  SN_SPACE: 16;
  HALF_SPACE: 8;
  WINDOW: 2;
  ROW_SIZE: 2;
  ROWS: WINDOW / ROW_SIZE;
  TRAFFIC: 5;

  -- A skip while a frame is owed loses one of the two. The owed one is lost
  -- unless this is set, and then the skipped one is.
  OWED_KEPT: false;
  PARK_DEPTH: 6;
  FLUSH_ENTRIES: 4;

  -- the bypasses of L3 and L4
  FORWARD_L4_LOOP: true;
  FORWARD_L5: true;
  FORWARD_HISTORY: 2;

  -- Rules of the plan before the models. Setting one true brings back the
  -- fault that the models found.
  PLAN_FLUSH_CREDIT: false;
  PLAN_FRAME_TABLE_AT_L5: false;
  PLAN_WINDOW_MOVE_HOLDS_AT_L4: false;

  -- the L4 loop matching a crossing drain's write by the row of its descriptor
  PLAN_LOOP_BY_OWN_ROW: false;

  -- a crossing drain that does not look at the next row's second position
  PLAN_CROSSING_WITHOUT_SECOND: false;

  -- the next row's first and second bits at L4 take the write in L5
  FORWARD_COPIES_L5: true;

  -- runs that the drain read queue holds, counting one at L5
  DRAIN_RUNS: 1;

  -- A frame group freed by a row drain is not allocated while a drain read of
  -- it is pending. Setting this false brings back the fault that it closes.
  DRAIN_FRAME_QUARANTINE: true;

type
  Link: 0..LINK_COUNT-1;
  LinkRef: 0..LINK_COUNT;
  Key: scalarset(KEY_COUNT);
  Frame: 0..FRAME_COUNT-1;
  FrameRef: -1..FRAME_COUNT-1;
  Sn: 0..SN_SPACE-1;
  SnCount: 0..SN_SPACE;
  Position: 0..WINDOW-1;
  RowIndex: 0..ROWS-1;
  Bit: 0..ROW_SIZE-1;
  CopyBit: 0..1;
  Held: 0..WINDOW;
  ParkIndex: 0..PARK_DEPTH-1;
  ParkCount: 0..PARK_DEPTH;
  Stage: 1..4;
  Age: 0..1;
  QueueIndex: 0..TRAFFIC-1;
  QueueCount: 0..TRAFFIC;

  Status: enum {IN_ORDER, AFTER_GAP, WINDOW_MOVED, LATE, DUPLICATE, NO_BUFFER};
  Choice: enum {SEND_NEXT, SEND_SKIP, SEND_OWED};

  Row: array [Bit] of boolean;
  Bitmap: array [Position] of boolean;
  Copy: array [CopyBit] of boolean;

  Context: record
    start: Sn;
    held: Held;
    group_valid: boolean;
    group: Frame;
  end;

  -- a bitmap row as one stage sees it
  RowView: record
    valid: boolean;
    frame: Frame;
    row: RowIndex;
    bits: Row;
  end;

  OpKind: enum {OP_DATA, OP_TAKE, OP_DONE};

  Op: record
    valid: boolean;
    kind: OpKind;
    key: Key;
    sn: Sn;
    replay: boolean;
  end;

  ReadStage: record
    op: Op;
    context: Context;
    row: RowView;
  end;

  LookupStage: record
    op: Op;
    loop: boolean;
    context: Context;
    row: RowView;
  end;

  -- L4 output, with what L5 does with it
  WriteStage: record
    op: Op;
    context: Context;
    row: RowView;
    context_write: boolean;
    row_write: boolean;
    slot_write: boolean;
    slot_frame: Frame;
    slot_position: Position;
    release: boolean;
    release_status: Status;
    frame_allocate: boolean;
    frame_free: boolean;
    frame: Frame;
    job_start: boolean;
    drain: boolean;
    drain_first: Sn;
    drain_count: Held;
    drain_frame: Frame;
    crossing: boolean;
  end;

  CompletedWrite: record
    valid: boolean;
    key: Key;
    context_write: boolean;
    context: Context;
    row_write: boolean;
    row: RowView;
  end;

  LockState: enum {UNLOCKED, FLUSHING, WAITING, REPLAYING};

  ParkList: record
    sn: array [ParkIndex] of Sn;
    length: ParkCount;
    cursor: ParkCount;
  end;

  JobKind: enum {JOB_DRAIN, JOB_WINDOW_MOVE};
  JobPhase: enum {JOB_IDLE, JOB_NEW, JOB_WAITING, JOB_TAKE_REQUEST, JOB_TAKE_IN_FLIGHT,
                  JOB_RESULT, JOB_DONE_REQUEST, JOB_DONE_IN_FLIGHT};

  Job: record
    phase: JobPhase;
    kind: JobKind;
    first: Sn;
    flush_end: Sn;
    frame: Frame;
    taken: array [Position] of boolean;
    taken_sn: array [Position] of Sn;
    taken_range: array [Position] of boolean;
    taken_count: Held;
    new_start: Sn;
    cursor: Sn;
    range_left: Held;
    walked: boolean;
  end;

  Head: record
    valid: boolean;
    key: Key;
  end;

  Sender: record
    next: SnCount;
    owed: boolean;
    owed_sn: Sn;
  end;

  -- release FIFO entry; a row drain's frame waits for its slot read
  FifoEntry: record
    key: Key;
    sn: Sn;
    status: Status;
    waiting: boolean;
  end;

  -- slot read of a row drain, not yet granted
  DrainRead: record
    key: Key;
    sn: Sn;
    frame: Frame;
    position: Position;
  end;

var
  -- pipeline registers
  l1: Op;
  l2: ReadStage;
  l3: ReadStage;
  l4: LookupStage;
  l5: WriteStage;
  history: array [Age] of CompletedWrite;

  -- one set whose ways hold both keys, bitmap rows, frame table and slots
  way_ram: array [Key] of Context;
  bitmap_ram: array [Frame] of Bitmap;
  copies: array [Frame] of array [RowIndex] of Copy;
  frame_owner: array [Frame] of Head;
  bank: array [Frame] of array [Position] of Sn;
  bank_key: array [Frame] of array [Position] of Key;

  -- arbiter, park lists and walker
  lock: array [Key] of LockState;
  flush_list: array [Key] of boolean;
  park: array [Key] of ParkList;
  job: array [Key] of Job;
  head: array [Link] of Head;
  next_link: Link;

  -- release FIFO in release order, and the drain read queue in read order
  fifo: array [QueueIndex] of FifoEntry;
  fifo_length: QueueCount;
  reads: array [QueueIndex] of DrainRead;
  reads_length: QueueCount;

  -- traffic and what the engine released
  emitted: 0..TRAFFIC;
  sender: array [Key] of Sender;
  sent: array [Key] of array [Sn] of boolean;
  released: array [Key] of array [Sn] of boolean;
  next_in_order: array [Key] of SnCount;

  -- every key's context and rows as all grants up to L4 wrote them
  golden: array [Key] of Context;
  golden_row: array [Frame] of Bitmap;

-- sequence arithmetic and small functions

function Distance(s: Sn; start: Sn): Sn;
begin
  return (s + SN_SPACE - start) % SN_SPACE;
end;

function ClearRow(): Row;
var row: Row;
begin
  for b: Bit do
    row[b] := false;
  end;
  return row;
end;

function ClearBitmap(): Bitmap;
var bits: Bitmap;
begin
  for p: Position do
    bits[p] := false;
  end;
  return bits;
end;

function RowOf(p: Position): RowIndex;
begin
  return p / ROW_SIZE;
end;

function PositionOf(r: RowIndex; b: Bit): Position;
begin
  return r * ROW_SIZE + b;
end;

-- the bitmap row that an operation reads: its own sequence number's, or the
-- one that a bitmap take walks
function RowNeeded(op: Op): RowIndex;
begin
  switch op.kind
  case OP_DATA:
    return RowOf(op.sn % WINDOW);
  case OP_TAKE:
    return RowOf(job[op.key].cursor % WINDOW);
  else
    return 0;
  end;
end;

function InFlight(): 0..4;
var count: 0..4;
begin
  count := 0;
  if l1.valid then count := count + 1; end;
  if l2.op.valid then count := count + 1; end;
  if l3.op.valid then count := count + 1; end;
  if l4.op.valid then count := count + 1; end;
  return count;
end;

function FlushEntriesUsed(): 0..KEY_COUNT;
var count: 0..KEY_COUNT;
begin
  count := 0;
  for k: Key do
    if lock[k] = FLUSHING | (lock[k] = REPLAYING & job[k].phase != JOB_IDLE) then
      count := count + 1;
    end;
  end;
  return count;
end;

function GoldenFrameFree(f: Frame): boolean;
begin
  for k: Key do
    if golden[k].group_valid then
      if golden[k].group = f then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure Release(k: Key; s: Sn; status: Status);
begin
  assert sent[k][s] "release of a frame that never arrived";
  assert !released[k][s] "frame released twice";
  released[k][s] := true;
  if status = IN_ORDER | status = AFTER_GAP | status = WINDOW_MOVED then
    assert s >= next_in_order[k] "per-key release order";
    next_in_order[k] := s + 1;
  end;
end;

procedure Push(k: Key; s: Sn; status: Status; waiting: boolean);
begin
  assert fifo_length < TRAFFIC "release FIFO overflow";
  fifo[fifo_length].key := k;
  fifo[fifo_length].sn := s;
  fifo[fifo_length].status := status;
  fifo[fifo_length].waiting := waiting;
  fifo_length := fifo_length + 1;
end;

-- a slot with a drain read not yet granted: the reads queued, and the run at L5
function ReadPending(f: Frame; p: Position): boolean;
begin
  for i: QueueIndex do
    if i < reads_length then
      if reads[i].frame = f & reads[i].position = p then
        return true;
      end;
    end;
  end;
  if l5.op.valid then
    if l5.drain & l5.drain_frame = f then
      for i: Position do
        if i < l5.drain_count & (l5.drain_first + i) % WINDOW = p then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- the compare of a hold that takes back its own group: key and position
function KeyReadPending(k: Key; p: Position): boolean;
begin
  for i: QueueIndex do
    if i < reads_length then
      if reads[i].key = k & reads[i].position = p then
        return true;
      end;
    end;
  end;
  if l5.op.valid then
    if l5.drain & l5.op.key = k then
      for i: Position do
        if i < l5.drain_count & (l5.drain_first + i) % WINDOW = p then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- a group whose pending reads are all of one key
function FramePendingOnly(f: Frame; k: Key): boolean;
begin
  for i: QueueIndex do
    if i < reads_length then
      if reads[i].frame = f & reads[i].key != k then
        return false;
      end;
    end;
  end;
  if l5.op.valid then
    if l5.drain & l5.drain_frame = f & l5.op.key != k then
      return false;
    end;
  end;
  return true;
end;

function FramePending(f: Frame): boolean;
begin
  for p: Position do
    if ReadPending(f, p) then
      return true;
    end;
  end;
  return false;
end;

function ReplayInFlight(): boolean;
begin
  if l1.valid then
    if l1.replay then
      return true;
    end;
  end;
  if l2.op.valid then
    if l2.op.replay then
      return true;
    end;
  end;
  if l3.op.valid then
    if l3.op.replay then
      return true;
    end;
  end;
  if l4.op.valid then
    if l4.op.replay then
      return true;
    end;
  end;
  return false;
end;

procedure ClearOp(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

procedure ClearJob(k: Key);
begin
  undefine job[k];
  job[k].phase := JOB_IDLE;
end;

procedure StartJob(k: Key; kind: JobKind; first: Sn; flush_end: Sn);
begin
  assert job[k].phase = JOB_IDLE "second job on a key";
  lock[k] := FLUSHING;
  park[k].cursor := 0;
  job[k].phase := JOB_NEW;
  job[k].kind := kind;
  job[k].first := first;
  job[k].flush_end := flush_end;
  job[k].cursor := first;
  if Distance(flush_end, first) < WINDOW then
    job[k].range_left := Distance(flush_end, first);
  else
    job[k].range_left := WINDOW;
  end;
  job[k].walked := false;
  job[k].taken_count := 0;
  for p: Position do
    job[k].taken[p] := false;
    job[k].taken_range[p] := false;
  end;
  flush_list[k] := true;
end;

-- L3 forwarding, youngest first, where the tag always matches because each key has its own way
procedure Forward(stage: ReadStage; var result: LookupStage);
var k: Key;
var found: boolean;
var f: Frame;
var r: RowIndex;
begin
  result.op := stage.op;
  result.context := stage.context;
  result.row := stage.row;
  result.loop := false;
  k := stage.op.key;
  r := RowNeeded(stage.op);

  -- L4 loop, which L4 resolves against the row that its predecessor wrote
  if FORWARD_L4_LOOP & l4.op.valid then
    if l4.op.key = k then
      cover "L4 hands its context to the next L4" true;
      result.loop := true;
    end;
  end;

  -- context and frame group
  found := false;
  if FORWARD_L5 & l5.op.valid then
    if l5.context_write & l5.op.key = k then
      cover "L3 forwards the context from L5" true;
      result.context := l5.context;
      found := true;
    end;
  end;
  for a: Age do
    if !found & a < FORWARD_HISTORY & history[a].valid then
      if history[a].context_write & history[a].key = k then
        cover "L3 forwards the context from a completed write" true;
        cover "L3 forwards the context from the older completed write" a = 1;
        result.context := history[a].context;
        found := true;
      end;
    end;
  end;

  -- bitmap row of that group, by row address
  if !result.context.group_valid then
    undefine result.row;
    result.row.valid := false;
    return;
  end;
  f := result.context.group;
  found := false;
  if FORWARD_L5 & l5.op.valid then
    if l5.row_write & l5.row.frame = f & l5.row.row = r then
      cover "L3 forwards the bitmap row from L5" true;
      result.row := l5.row;
      found := true;
    end;
  end;
  for a: Age do
    if !found & a < FORWARD_HISTORY & history[a].valid then
      if history[a].row_write & history[a].row.frame = f & history[a].row.row = r then
        cover "L3 forwards the bitmap row from a completed write" true;
        result.row := history[a].row;
        found := true;
      end;
    end;
  end;
  if !found then
    if !(stage.row.valid & stage.row.frame = f) then
      -- a group allocated since L1, whose writes are all in flight
      result.row.valid := true;
      result.row.frame := f;
      result.row.row := r;
      result.row.bits := ClearRow();
    end;
  end;
end;

-- L4 inputs against every earlier grant's writes
procedure CheckInputs(k: Key; context: Context; row: RowView; needs_row: boolean; r: RowIndex);
begin
  assert context.start = golden[k].start "L4 sees a stale start";
  assert context.held = golden[k].held "L4 sees a stale held count";
  assert context.group_valid = golden[k].group_valid "L4 sees a stale frame group";
  if context.group_valid then
    assert context.group = golden[k].group "L4 sees another frame group";
    if needs_row then
      assert row.valid & row.frame = context.group & row.row = r "L4 has no bitmap row";
      for b: Bit do
        assert !isundefined(row.bits[b]) "L4 has no bitmap row";
        assert row.bits[b] = golden_row[context.group][PositionOf(row.row, b)] "L4 sees a stale bitmap row";
      end;
    end;
  end;
end;

procedure Hold(k: Key; s: Sn; var out: WriteStage; var blocked: boolean);
var f: FrameRef;
var p: Position;
var back: boolean;
begin
  p := s % WINDOW;
  blocked := false;
  back := false;

  -- a slot whose drain read is still pending must not be written yet
  if out.context.group_valid then
    if ReadPending(out.context.group, p) then
      cover "a hold waits for the drain read of its slot" true;
      blocked := true;
      return;
    end;
  end;

  if !out.context.group_valid then
    f := -1;
    for i: Frame do
      if f < 0 & !frame_owner[i].valid & !(DRAIN_FRAME_QUARANTINE & FramePending(i)) then
        f := i;
      end;
    end;

    -- with no clear group free, the key takes back a group that its own row
    -- drain freed, and waits if its slot still has a read pending
    for i: Frame do
      if f < 0 & DRAIN_FRAME_QUARANTINE & !frame_owner[i].valid & FramePendingOnly(i, k) then
        f := i;
        back := true;
      end;
    end;
    if back then
      cover "a key takes back the group that its row drain freed" true;
      if KeyReadPending(k, p) then
        cover "a hold in a group taken back waits for a drain read" true;
        blocked := true;
        return;
      end;
    end;

    if f < 0 then
      cover "a hold finds no frame group free" true;
      out.release := true;
      out.release_status := NO_BUFFER;
      out.context.start := (s + 1) % SN_SPACE;
      out.context_write := true;
      return;
    end;
    assert GoldenFrameFree(f) "frame group allocated twice";
    cover "a frame group is allocated while another is held" !GoldenFrameFree((f + 1) % FRAME_COUNT);
    for i: Position do
      assert !golden_row[f][i] "frame group allocated with held bits";
    end;
    out.context.group_valid := true;
    out.context.group := f;
    out.row.valid := true;
    out.row.frame := f;
    out.row.row := RowOf(p);
    out.row.bits := ClearRow();
    out.frame_allocate := true;
    out.frame := f;
    if !PLAN_FRAME_TABLE_AT_L5 then
      frame_owner[f].valid := true;
      frame_owner[f].key := k;
    end;
  end;
  out.row.bits[p % ROW_SIZE] := true;
  out.row_write := true;
  out.context.held := out.context.held + 1;
  out.context_write := true;
  out.slot_write := true;
  out.slot_frame := out.context.group;
  out.slot_position := p;
end;

-- window rules for a descriptor that L4 acts on
-- An in-order descriptor takes the run that follows it in its bitmap row. A
-- window of one row, as a window of 64 is in the design, goes on past the
-- row's last position to its first. In a window of several rows, a run that
-- reaches its row's end looks at the copies of the next row's first and
-- second bits. A descriptor at the row's last position drains a lone frame at
-- the next row's first position, and any other run that goes on is left to
-- the walker, as is a run that finds the drain read queue full.
function RunsPending(): QueueCount;
begin
  if l5.op.valid then
    if l5.drain then
      return reads_length + 1;
    end;
  end;
  return reads_length;
end;

-- first and second bits of a row, from the copies and the write in L5
procedure ReadCopy(f: Frame; r: RowIndex; var copy: Copy);
begin
  copy := copies[f][r];
  if FORWARD_COPIES_L5 & l5.op.valid then
    if l5.row_write & l5.row.frame = f & l5.row.row = r then
      cover "L4 takes the next row's copy from L5" true;
      for b: CopyBit do
        copy[b] := l5.row.bits[b];
      end;
    end;
  end;
  for b: CopyBit do
    assert copy[b] = golden_row[f][PositionOf(r, b)] "L4 sees a stale copy of the next row";
  end;
end;

procedure RowDrain(k: Key; s: Sn; op: Op; var out: WriteStage);
var p: Position;
var n: Held;
var more: boolean;
var next: RowIndex;
var copy: Copy;
var crossing: boolean;
var group: Frame;
begin
  p := s % WINDOW;
  group := out.context.group;
  n := 0;
  crossing := false;
  if ROWS = 1 then
    while n < WINDOW - 1 & out.row.bits[(p + 1 + n) % WINDOW] do
      n := n + 1;
    end;
  else
    more := true;
    while more do
      if p % ROW_SIZE + 1 + n >= ROW_SIZE then
        more := false;
      elsif out.row.bits[p % ROW_SIZE + 1 + n] then
        n := n + 1;
      else
        more := false;
      end;
    end;

    -- a run that reaches its row's end
    if p % ROW_SIZE + 1 + n = ROW_SIZE then
      next := (RowOf(p) + 1) % ROWS;
      ReadCopy(group, next, copy);
      if copy[0] then
        if n = 0 & (PLAN_CROSSING_WITHOUT_SECOND | !copy[1]) & RunsPending() < DRAIN_RUNS then
          crossing := true;
          n := 1;
        else
          cover "a crossing run finds the next row's second position held" n = 0 & copy[1];
          cover "a run into the next row finds the drain read queue full" n = 0 & !copy[1];
          cover "a run that goes on into the next row goes to the walker" n > 0;
          StartJob(k, JOB_DRAIN, out.context.start, out.context.start);
          out.job_start := true;
          return;
        end;
      end;
    end;
  end;
  if n = 0 then
    return;
  end;
  if RunsPending() >= DRAIN_RUNS then
    StartJob(k, JOB_DRAIN, out.context.start, out.context.start);
    cover "a replay starts a walker drain" op.replay;
    cover "a row drain finds the drain read queue full" true;
    out.job_start := true;
    return;
  end;

  cover "a row drain" true;
  cover "a replay starts a row drain" op.replay;
  if crossing then
    -- one write to the next row, whose first position is cleared
    cover "a row drain crosses into the next row" true;
    cover "a replay drains into the next row" op.replay;
    out.row.valid := true;
    out.row.frame := group;
    out.row.row := next;
    for b: Bit do
      if b = 0 then
        out.row.bits[b] := false;
      elsif b = 1 then
        out.row.bits[b] := copy[1];
      else
        undefine out.row.bits[b];
      end;
    end;
    out.crossing := true;
  else
    cover "a row drain wraps to the first position of its row" (p + n) >= WINDOW;
    for i: Position do
      if i >= 1 & i <= n then
        out.row.bits[((p + i) % WINDOW) % ROW_SIZE] := false;
      end;
    end;
  end;
  out.row_write := true;
  out.drain := true;
  out.drain_first := (s + 1) % SN_SPACE;
  out.drain_count := n;
  out.drain_frame := group;
  out.context.start := (s + 1 + n) % SN_SPACE;
  out.context.held := out.context.held - n;
  if out.context.held = 0 then
    cover "a row drain frees its frame group" true;
    out.frame_free := true;
    out.frame := group;
    if !PLAN_FRAME_TABLE_AT_L5 then
      frame_owner[group].valid := false;
      undefine frame_owner[group].key;
    end;
    out.context.group_valid := false;
    undefine out.context.group;
  end;
end;

procedure Window(op: Op; var out: WriteStage; var parked: boolean; var blocked: boolean);
var k: Key;
var d: Sn;
var new_start: Sn;
begin
  k := op.key;
  parked := false;
  blocked := false;
  d := Distance(op.sn, out.context.start);
  if d = 0 then
    out.release := true;
    out.release_status := IN_ORDER;
    out.context.start := (op.sn + 1) % SN_SPACE;
    out.context_write := true;
    if out.context.held > 0 then
      RowDrain(k, op.sn, op, out);
    end;
  elsif d < WINDOW then
    if out.context.group_valid & out.row.bits[(op.sn % WINDOW) % ROW_SIZE] then
      out.release := true;
      out.release_status := DUPLICATE;
    else
      Hold(k, op.sn, out, blocked);
    end;
  elsif d < HALF_SPACE then
    new_start := (op.sn + SN_SPACE - WINDOW + 1) % SN_SPACE;
    if out.context.held = 0 then
      out.context.start := new_start;
      out.context_write := true;
      Hold(k, op.sn, out, blocked);
    else
      StartJob(k, JOB_WINDOW_MOVE, out.context.start, new_start);
      out.job_start := true;
      out.context.start := new_start;
      out.context_write := true;
      if PLAN_WINDOW_MOVE_HOLDS_AT_L4 then
        Hold(k, op.sn, out, blocked);
        assert !blocked "window move over held frames waits for a drain read";
      else
        parked := true;
      end;
    end;
  else
    cover "a late frame" true;
    out.release := true;
    out.release_status := LATE;
  end;
end;

procedure DataAtL4(op: Op; var out: WriteStage);
var k: Key;
var parked: boolean;
var blocked: boolean;
var entry: Context;
begin
  k := op.key;

  -- a pending key parks the descriptor behind its flush, or behind a replay
  -- that waits for a drain read
  if op.replay & (lock[k] = FLUSHING | lock[k] = WAITING) then
    cover "a replay stays parked" true;
    park[k].cursor := 0;
    return;
  end;
  -- A link lookup in flight behind a hold that waits on a lock of its own can
  -- meet that lock replaying, and joins the tail of its list as well.
  if !op.replay & lock[k] != UNLOCKED then
    cover "a link descriptor joins a replaying list" lock[k] = REPLAYING;
    assert park[k].length < PARK_DEPTH "park list overflow";
    park[k].sn[park[k].length] := op.sn;
    park[k].length := park[k].length + 1;
    return;
  end;
  if op.replay then
    assert lock[k] = REPLAYING & park[k].cursor > 0 "replay that was not granted";
    assert park[k].sn[0] = op.sn "replay out of order";
  end;

  CheckInputs(k, out.context, out.row, out.context.group_valid, RowNeeded(op));
  entry := out.context;
  Window(op, out, parked, blocked);

  -- A hold into a slot with a pending drain read takes no effect. A link
  -- descriptor waits on a lock of its own, and a replay stays at the head of
  -- its list, which replays again once no replay is in flight.
  if blocked & op.replay then
    cover "a replay from a flush entry's list meets a pending drain read" flush_list[k];
    out.context := entry;
    out.context_write := false;
    out.row_write := false;
    lock[k] := WAITING;
    park[k].cursor := 0;
    return;
  end;
  if blocked then
    assert park[k].length = 0 "blocked hold behind parked descriptors";
    out.context := entry;
    out.context_write := false;
    out.row_write := false;
    lock[k] := WAITING;
    flush_list[k] := false;
    park[k].sn[0] := op.sn;
    park[k].length := 1;
    park[k].cursor := 0;
    return;
  end;

  if parked then
    cover "a window move parks its descriptor" true;
    if !op.replay then
      assert park[k].length = 0 "window move behind parked descriptors";
      park[k].sn[0] := op.sn;
      park[k].length := 1;
    end;
    park[k].cursor := 0;
  elsif op.replay then
    for i: ParkIndex do
      if i + 1 < park[k].length then
        park[k].sn[i] := park[k].sn[i + 1];
      end;
    end;
    park[k].length := park[k].length - 1;
    undefine park[k].sn[park[k].length];
    if lock[k] = REPLAYING then
      park[k].cursor := park[k].cursor - 1;
      if park[k].length = 0 then
        lock[k] := UNLOCKED;
        flush_list[k] := false;
        park[k].cursor := 0;
      end;
    end;
  end;
end;

-- A bitmap take walks one row, from the job's cursor on. The range part
-- takes the held frames before the new start and the run part the consecutive
-- held frames from it. A walk that leaves the row goes on with the next take.
procedure TakeAtL4(op: Op; var out: WriteStage);
var k: Key;
var s: Sn;
var p: Position;
var r: RowIndex;
var more: boolean;
begin
  k := op.key;
  if job[k].phase != JOB_TAKE_IN_FLIGHT then
    error "bitmap take for a job that is not in flight";
  end;
  r := RowNeeded(op);
  CheckInputs(k, out.context, out.row, true, r);
  assert out.context.group_valid "take on a window without frames";
  if job[k].taken_count > 0 then
    assert job[k].frame = out.context.group "walk over two frame groups";
  end;
  job[k].frame := out.context.group;
  s := job[k].cursor;
  more := true;
  while more do
    p := s % WINDOW;
    if RowOf(p) != r then
      more := false;
    elsif job[k].range_left > 0 then
      if out.row.bits[p % ROW_SIZE] then
        cover "a window move flushes a frame before the new start" true;
        out.row.bits[p % ROW_SIZE] := false;
        job[k].taken[p] := true;
        job[k].taken_sn[p] := s;
        job[k].taken_range[p] := true;
        job[k].taken_count := job[k].taken_count + 1;
      end;
      job[k].range_left := job[k].range_left - 1;
      if job[k].range_left = 0 then
        s := job[k].flush_end;
      else
        s := (s + 1) % SN_SPACE;
      end;
    elsif out.row.bits[p % ROW_SIZE] then
      out.row.bits[p % ROW_SIZE] := false;
      job[k].taken[p] := true;
      job[k].taken_sn[p] := s;
      job[k].taken_count := job[k].taken_count + 1;
      s := (s + 1) % SN_SPACE;
    else
      more := false;
      job[k].walked := true;
    end;
  end;
  cover "a walker take goes on into the next row" !job[k].walked;
  job[k].cursor := s;
  if job[k].walked then
    job[k].new_start := s;
  end;
  out.row_write := true;
end;

procedure DoneAtL4(op: Op; var out: WriteStage);
var k: Key;
begin
  k := op.key;
  if job[k].phase != JOB_DONE_IN_FLIGHT then
    error "walk done for a job that is not in flight";
  end;
  CheckInputs(k, out.context, out.row, false, 0);
  out.context.start := job[k].new_start;
  out.context.held := out.context.held - job[k].taken_count;
  out.context_write := true;
  if out.context.held = 0 then
    cover "a frame group is freed" true;
    out.frame_free := true;
    out.frame := out.context.group;
    if !PLAN_FRAME_TABLE_AT_L5 then
      frame_owner[out.context.group].valid := false;
      undefine frame_owner[out.context.group].key;
    end;
    out.context.group_valid := false;
    undefine out.context.group;
    undefine out.row;
    out.row.valid := false;
  end;
  ClearJob(k);
  if park[k].length > 0 then
    lock[k] := REPLAYING;
    park[k].cursor := 0;
  else
    lock[k] := UNLOCKED;
    flush_list[k] := false;
  end;
end;

-- one core clock cycle

ruleset choice: Choice; refill: LinkRef; refill_key: Key do
  rule "core clock"
    refill = LINK_COUNT | (!head[refill].valid & emitted < TRAFFIC)
  ==>
  var captured: ReadStage;
  var forwarded: LookupStage;
  var out: WriteStage;
  var grant: Op;
  var k: Key;
  var s: Sn;
  var used: 0..KEY_COUNT;
  var flight: 0..4;
  var granted: boolean;
  var candidate: boolean;
  var link: Link;
  var sent_choice: Choice;
  var waiting_index: QueueCount;
  var queued_reads: QueueCount;
  var read_go: boolean;
  var r: RowIndex;
  var written_row: RowIndex;
  var matched: boolean;
  var p: Position;
  begin
    used := FlushEntriesUsed();
    queued_reads := reads_length;
    flight := InFlight();

    -- L1 reads, taken at the end of L1 before this cycle's L5 writes
    undefine captured;
    captured.op := l1;
    if l1.valid then
      k := l1.key;
      captured.context := way_ram[k];
      captured.row.valid := false;
      for f: Frame do
        if frame_owner[f].valid then
          if frame_owner[f].key = k then
            captured.row.valid := true;
            captured.row.frame := f;
            captured.row.row := RowNeeded(l1);
            for b: Bit do
              captured.row.bits[b] := bitmap_ram[f][PositionOf(captured.row.row, b)];
            end;
          end;
        end;
      end;
      if !captured.row.valid then
        undefine captured.row;
        captured.row.valid := false;
      end;
    end;

    -- L3 forwarding into L4
    undefine forwarded;
    if l3.op.valid then
      Forward(l3, forwarded);
    else
      forwarded.op := l3.op;
    end;

    -- L4 window update and action
    undefine out;
    out.op := l4.op;
    if l4.op.valid then
      k := l4.op.key;
      if l4.loop then
        -- The predecessor's row is taken when it wrote the row that this
        -- operation needs. Otherwise L3's row stands, unless the group is one
        -- that the predecessor allocated.
        assert l5.op.valid & l5.op.key = k "loop without a predecessor";
        out.context := l5.context;
        if out.context.group_valid then
          r := RowNeeded(l4.op);
          matched := false;
          if l5.row_write then
            written_row := l5.row.row;
            if PLAN_LOOP_BY_OWN_ROW & l5.crossing then
              written_row := RowOf(l5.op.sn % WINDOW);
            end;
            matched := l5.row.frame = out.context.group & written_row = r;
          end;
          if matched then
            cover "the descriptor after a crossing drain sees the next row's write through the L4 loop" l5.crossing;
            out.row := l5.row;
            out.row.row := r;
          elsif l4.row.valid & l4.row.frame = out.context.group then
            out.row := l4.row;
          else
            undefine out.row;
            out.row.valid := true;
            out.row.frame := out.context.group;
            out.row.row := r;
            out.row.bits := ClearRow();
          end;
        else
          undefine out.row;
          out.row.valid := false;
        end;
      else
        out.context := l4.context;
        out.row := l4.row;
      end;
      out.context_write := false;
      out.row_write := false;
      out.slot_write := false;
      out.release := false;
      out.frame_allocate := false;
      out.frame_free := false;
      out.job_start := false;
      out.drain := false;
      out.crossing := false;
      switch l4.op.kind
      case OP_DATA:
        DataAtL4(l4.op, out);
      case OP_TAKE:
        TakeAtL4(l4.op, out);
      case OP_DONE:
        DoneAtL4(l4.op, out);
      end;
      if out.context_write then
        golden[k] := out.context;
      end;
      if out.row_write then
        for b: Bit do
          if !isundefined(out.row.bits[b]) then
            golden_row[out.row.frame][PositionOf(out.row.row, b)] := out.row.bits[b];
          end;
        end;
      end;
      assert golden[k].group_valid = (golden[k].held > 0) "frame group without held frames";
    end;

    -- L5 writes, landing at the end of the cycle
    history[1] := history[0];
    undefine history[0];
    history[0].valid := false;
    if l5.op.valid then
      k := l5.op.key;
      if l5.context_write then
        way_ram[k] := l5.context;
      end;
      if l5.row_write then
        for b: Bit do
          if !isundefined(l5.row.bits[b]) then
            bitmap_ram[l5.row.frame][PositionOf(l5.row.row, b)] := l5.row.bits[b];
          end;
        end;
        for b: CopyBit do
          copies[l5.row.frame][l5.row.row][b] := l5.row.bits[b];
        end;
      end;
      if l5.slot_write then
        bank[l5.slot_frame][l5.slot_position] := l5.op.sn;
        bank_key[l5.slot_frame][l5.slot_position] := k;
      end;
      if PLAN_FRAME_TABLE_AT_L5 & l5.frame_allocate then
        frame_owner[l5.frame].valid := true;
        frame_owner[l5.frame].key := k;
      end;
      if PLAN_FRAME_TABLE_AT_L5 & l5.frame_free then
        frame_owner[l5.frame].valid := false;
        undefine frame_owner[l5.frame].key;
      end;
      if l5.release then
        Push(k, l5.op.sn, l5.release_status, false);
      end;
      if l5.drain then
        for i: Position do
          if i < l5.drain_count then
            Push(k, (l5.drain_first + i) % SN_SPACE, AFTER_GAP, true);
            assert reads_length < TRAFFIC "drain read queue overflow";
            reads[reads_length].key := k;
            reads[reads_length].sn := (l5.drain_first + i) % SN_SPACE;
            reads[reads_length].frame := l5.drain_frame;
            reads[reads_length].position := (l5.drain_first + i) % WINDOW;
            reads_length := reads_length + 1;
          end;
        end;
      end;
      if l5.job_start then
        assert job[k].phase = JOB_NEW "job handed over twice";
        job[k].phase := JOB_WAITING;
      end;
      if l5.op.kind = OP_TAKE then
        assert job[k].phase = JOB_TAKE_IN_FLIGHT "take result for a job not in flight";
        if job[k].walked then
          job[k].phase := JOB_RESULT;
        else
          job[k].phase := JOB_TAKE_REQUEST;
        end;
      end;
      if l5.context_write | l5.row_write then
        history[0].valid := true;
        history[0].key := k;
        history[0].context_write := l5.context_write;
        history[0].row_write := l5.row_write;
        if l5.context_write then
          history[0].context := l5.context;
        end;
        if l5.row_write then
          history[0].row := l5.row;
        end;
      end;
    end;

    -- A grants engine operations, then replays, then the links in round robin
    ClearOp(grant);
    granted := false;
    for j: Key do
      if !granted & (job[j].phase = JOB_TAKE_REQUEST | job[j].phase = JOB_DONE_REQUEST) then
        granted := true;
        grant.valid := true;
        grant.key := j;
        grant.replay := false;
        if job[j].phase = JOB_TAKE_REQUEST then
          grant.kind := OP_TAKE;
          job[j].phase := JOB_TAKE_IN_FLIGHT;
        else
          grant.kind := OP_DONE;
          job[j].phase := JOB_DONE_IN_FLIGHT;
        end;
      end;
    end;
    for j: Key do
      if !granted & lock[j] = REPLAYING & park[j].cursor < park[j].length then
        granted := true;
        grant.valid := true;
        grant.kind := OP_DATA;
        grant.key := j;
        grant.sn := park[j].sn[park[j].cursor];
        grant.replay := true;
        park[j].cursor := park[j].cursor + 1;
      end;
    end;
    candidate := false;
    for i: Link do
      if head[i].valid then
        if lock[head[i].key] = UNLOCKED then
          candidate := true;
        end;
      end;
    end;
    -- the plan's flush credit, which the design dropped
    if PLAN_FLUSH_CREDIT & !granted & candidate & FLUSH_ENTRIES - used < flight + 1 then
      assert used > 0 "link grant lost to the flush credit with no flush pending";
    end;
    if !granted & candidate & (!PLAN_FLUSH_CREDIT | FLUSH_ENTRIES - used >= flight + 1) then
      for n: Link do
        link := (next_link + n) % LINK_COUNT;
        if !granted & head[link].valid then
          if lock[head[link].key] = UNLOCKED then
            granted := true;
            k := head[link].key;
            head[link].valid := false;
            undefine head[link].key;
            next_link := (link + 1) % LINK_COUNT;

            -- the sequence number this link carries
            sent_choice := choice;
            if sent_choice = SEND_OWED & !sender[k].owed then
              sent_choice := SEND_NEXT;
            end;
            if sent_choice = SEND_SKIP & sender[k].next + 1 >= SN_SPACE then
              sent_choice := SEND_NEXT;
            end;
            if sent_choice = SEND_NEXT & sender[k].next >= SN_SPACE then
              sent_choice := SEND_OWED;
            end;
            switch sent_choice
            case SEND_NEXT:
              s := sender[k].next;
              sender[k].next := sender[k].next + 1;
            case SEND_SKIP:
              s := sender[k].next + 1;
              if !(OWED_KEPT & sender[k].owed) then
                sender[k].owed := true;
                sender[k].owed_sn := sender[k].next;
              end;
              sender[k].next := sender[k].next + 2;
            case SEND_OWED:
              assert sender[k].owed "no sequence number left";
              s := sender[k].owed_sn;
              sender[k].owed := false;
              undefine sender[k].owed_sn;
            end;
            sent[k][s] := true;
            grant.valid := true;
            grant.kind := OP_DATA;
            grant.key := k;
            grant.sn := s;
            grant.replay := false;
          end;
        end;
      end;
    end;

    -- The first drain read queued before this cycle is granted, unless this
    -- cycle's L5 slot write takes its bank. Slot position stands for the bank.
    read_go := queued_reads > 0;
    if read_go & l5.op.valid then
      if l5.slot_write & l5.slot_position = reads[0].position then
        cover "a drain read loses its bank to a slot write" true;
        read_go := false;
      end;
    end;
    if read_go then
      cover "a drain read is granted" true;
      assert bank[reads[0].frame][reads[0].position] = reads[0].sn
             & bank_key[reads[0].frame][reads[0].position] = reads[0].key "slot holds another frame";
      waiting_index := TRAFFIC;
      for i: QueueIndex do
        if waiting_index = TRAFFIC & i < fifo_length then
          if fifo[i].waiting then
            waiting_index := i;
          end;
        end;
      end;
      assert waiting_index < TRAFFIC "drain read without a FIFO entry";
      assert fifo[waiting_index].key = reads[0].key & fifo[waiting_index].sn = reads[0].sn
        "drain reads out of FIFO order";
      fifo[waiting_index].waiting := false;
      for i: QueueIndex do
        if i + 1 < reads_length then
          reads[i] := reads[i + 1];
        end;
      end;
      reads_length := reads_length - 1;
      undefine reads[reads_length];
    end;

    -- a key whose hold or replay waited for a drain read replays
    for j: Key do
      if lock[j] = WAITING & !ReplayInFlight() then
        lock[j] := REPLAYING;
        park[j].cursor := 0;
      end;
    end;

    -- Walker, one step a cycle, without the bank read latency. It reads only
    -- while no drain read was queued before this cycle, and then walk done
    -- follows, whatever drain reads a run at L5 has just queued.
    for j: Key do
      switch job[j].phase
      case JOB_WAITING:
        job[j].phase := JOB_TAKE_REQUEST;
      case JOB_RESULT:
        if queued_reads = 0 then
          -- the range part and then the run part, each in sequence order
          for i: Position do
            p := (job[j].first + i) % WINDOW;
            if job[j].taken[p] & job[j].taken_range[p] then
              assert bank[job[j].frame][p] = job[j].taken_sn[p] & bank_key[job[j].frame][p] = j
                     "slot holds another frame";
              Push(j, bank[job[j].frame][p], WINDOW_MOVED, false);
            end;
          end;
          for i: Position do
            p := (job[j].flush_end + i) % WINDOW;
            if job[j].taken[p] & !job[j].taken_range[p] then
              assert bank[job[j].frame][p] = job[j].taken_sn[p] & bank_key[job[j].frame][p] = j
                     "slot holds another frame";
              Push(j, bank[job[j].frame][p], AFTER_GAP, false);
            end;
          end;
          job[j].phase := JOB_DONE_REQUEST;
        end;
      else
      end;
    end;

    -- the release port takes every entry at the FIFO head whose data is there
    while fifo_length > 0 & !fifo[0].waiting do
      Release(fifo[0].key, fifo[0].sn, fifo[0].status);
      for i: QueueIndex do
        if i + 1 < fifo_length then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fifo_length := fifo_length - 1;
      undefine fifo[fifo_length];
    end;

    -- a new descriptor at a link head
    if refill < LINK_COUNT then
      head[refill].valid := true;
      head[refill].key := refill_key;
      emitted := emitted + 1;
    end;

    -- shift the pipeline
    l5 := out;
    if !l5.op.valid then
      undefine l5;
      l5.op.valid := false;
    end;
    l4 := forwarded;
    if !l4.op.valid then
      undefine l4;
      l4.op.valid := false;
    end;
    l3 := l2;
    l2 := captured;
    if !l2.op.valid then
      undefine l2;
      l2.op.valid := false;
    end;
    l1 := grant;
  end;
end;

-- the end of the traffic

function Drained(): boolean;
begin
  for i: Link do
    if head[i].valid then
      return false;
    end;
  end;
  for k: Key do
    if lock[k] != UNLOCKED | job[k].phase != JOB_IDLE then
      return false;
    end;
  end;
  return emitted = TRAFFIC & !l1.valid & !l2.op.valid & !l3.op.valid
       & !l4.op.valid & !l5.op.valid & fifo_length = 0 & reads_length = 0;
end;

-- Every frame that arrived was released, or is still held in its window with
-- its slot intact.
invariant "every frame released or held"
  Drained() ->
  forall k: Key do
    forall s: Sn do
      (sent[k][s] & !released[k][s]) ->
        (golden[k].group_valid
         & Distance(s, golden[k].start) < WINDOW
         & golden_row[golden[k].group][s % WINDOW]
         & bank[golden[k].group][s % WINDOW] = s
         & bank_key[golden[k].group][s % WINDOW] = k)
    end
  end;

invariant "no held frame at the start of an unlocked window"
  forall k: Key do
    (lock[k] = UNLOCKED & golden[k].group_valid)
      -> !golden_row[golden[k].group][golden[k].start % WINDOW]
  end;

invariant "tables agree once the pipeline is empty"
  (!l1.valid & !l2.op.valid & !l3.op.valid & !l4.op.valid & !l5.op.valid) ->
  forall k: Key do
    way_ram[k].start = golden[k].start
    & way_ram[k].held = golden[k].held
    & way_ram[k].group_valid = golden[k].group_valid
    & (golden[k].group_valid -> way_ram[k].group = golden[k].group)
  end;

liveness "traffic can always drain"
  Drained();

startstate
begin
  ClearOp(l1);
  undefine l2;
  l2.op.valid := false;
  undefine l3;
  l3.op.valid := false;
  undefine l4;
  l4.op.valid := false;
  undefine l5;
  l5.op.valid := false;
  for a: Age do
    undefine history[a];
    history[a].valid := false;
  end;
  undefine bank;
  undefine bank_key;
  for f: Frame do
    bitmap_ram[f] := ClearBitmap();
    golden_row[f] := ClearBitmap();
    for r: RowIndex do
      for b: CopyBit do
        copies[f][r][b] := false;
      end;
    end;
    undefine frame_owner[f];
    frame_owner[f].valid := false;
  end;
  for k: Key do
    way_ram[k].start := 0;
    way_ram[k].held := 0;
    way_ram[k].group_valid := false;
    undefine way_ram[k].group;
    golden[k] := way_ram[k];
    lock[k] := UNLOCKED;
    flush_list[k] := false;
    undefine park[k];
    park[k].length := 0;
    park[k].cursor := 0;
    ClearJob(k);
    sender[k].next := 0;
    sender[k].owed := false;
    undefine sender[k].owed_sn;
    for s: Sn do
      sent[k][s] := false;
      released[k][s] := false;
    end;
    next_in_order[k] := 0;
  end;
  for i: Link do
    undefine head[i];
    head[i].valid := false;
  end;
  next_link := 0;
  emitted := 0;
  undefine fifo;
  fifo_length := 0;
  undefine reads;
  reads_length := 0;
end;
