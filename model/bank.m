-- Bank pipeline model

-- Size
const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  QUEUE_DEPTH: 1;
  VALUE_COUNT: 3;
  CREDIT_COUNT: 2;
  REQUEST_DEPTH: 2 * ENTRY_COUNT;

  -- Replays in a turn while another entry is filled, scaled down from eight
  -- so that a queue of two can outlast a turn
  REPLAY_TURN: 1;

  -- A nonzero FAULT breaks one rule on purpose, and the run must then fail.
  -- 1 and 2 give back the admission and victim rules that failed, and 7 and
  -- 8 take away the turn's limit and its pass.
  FAULT: 0;

  -- Bounds on a filled entry's wait for its turn
  TURN_WAIT: ENTRY_COUNT - 1;
  REPLAY_WAIT: (ENTRY_COUNT - 1) * REPLAY_TURN;

type
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Value: 0..VALUE_COUNT-1;
  Credits: 0..CREDIT_COUNT;
  QueueCount: 0..QUEUE_DEPTH;
  QueueSlot: 0..QUEUE_DEPTH-1;
  RequestCount: 0..REQUEST_DEPTH;
  RequestSlot: 0..REQUEST_DEPTH-1;
  FlightCount: 0..8;
  TurnCount: 0..REPLAY_TURN;
  TurnWait: 0..TURN_WAIT + 1;
  ReplayWait: 0..REPLAY_WAIT + 1;

  -- expect is the value the line must hold after the command
  Command: record
    valid: boolean;
    replay: boolean;
    line: Line;
    way: Way;
    expect: Value;
    tag_read: array[Way] of Line;
    data_read: array[Way] of Value;
    operand: Value;
    forward: boolean;
    result: Value;
  end;

  Pipeline: record
    x2: Command;
    a: Command;
    t: Command;
    e: Command;
    w: Command;
    r: Command;
  end;

  EntryState: enum { FREE, WAITING, REQUESTED, OUTSTANDING, FILLED };

  PendingEntry: record
    state: EntryState;
    line: Line;
    way: Way;
    fill_value: Value;
    count: QueueCount;
    queue: array[QueueSlot] of Value;
  end;

  RequestKind: enum { WRITEBACK, FILL_REQUEST };

  Request: record
    kind: RequestKind;
    way: Way;
    read: boolean;
    line: Line;
    value: Value;
    entry: Entry;
  end;

  TagWrite: record
    valid: boolean;
    way: Way;
  end;

  Outcome: enum { IDLE, REPLAY, JOIN, HIT, MISS };

var
  pipe: Pipeline;
  tag_sram: array[Way] of Line;
  data_sram: array[Way] of Value;
  line_valid: array[Way] of boolean;
  line_dirty: array[Way] of boolean;
  lru: Way;
  tag_written: array[0..1] of TagWrite;
  entry: array[Entry] of PendingEntry;
  allocated: array[Entry] of boolean;
  request: array[RequestSlot] of Request;
  request_count: RequestCount;
  memory: array[Line] of Value;
  credits: Credits;
  responses: Credits;
  issued: array[Line] of Value;
  replay_active: boolean;
  replay_entry: Entry;
  replay_turn: TurnCount;
  suspended: array[Entry] of boolean;
  turns_waited: array[Entry] of TurnWait;
  replays_waited: array[Entry] of ReplayWait;

-- Table lookups

function Other(way: Way): Way;
begin
  return (way + 1) % WAY_COUNT;
end;

function Pending(line: Line): boolean;
begin
  for i: Entry do
    if entry[i].state != FREE & entry[i].line = line then
      -- The broken table misses the entry allocated in the previous cycle
      if !(FAULT = 3 & allocated[i]) then
        return true;
      end;
    end;
  end;
  return false;
end;

function PendingIndex(line: Line): Entry;
begin
  for i: Entry do
    if entry[i].state != FREE & entry[i].line = line then
      return i;
    end;
  end;
  error "no entry holds the line";
end;

function FreeEntries(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for i: Entry do
    if entry[i].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function Held(way: Way): boolean;
begin
  for i: Entry do
    if entry[i].state != FREE & entry[i].state != WAITING & entry[i].way = way then
      return true;
    end;
  end;
  return false;
end;

-- A replay in A or T already carries its way, so its write is as certain as
-- one in E or W.
function Writing(way: Way): boolean;
begin
  if pipe.e.valid & pipe.e.way = way then return true; end;
  if pipe.w.valid & pipe.w.way = way then return true; end;
  if FAULT != 2 then
    if pipe.a.valid & pipe.a.replay & pipe.a.way = way then return true; end;
    if pipe.t.valid & pipe.t.replay & pipe.t.way = way then return true; end;
  end;
  return false;
end;

-- Tag seen in T, with the writes of the last two cycles bypassed
function Bypassed(way: Way): boolean;
begin
  return FAULT != 4 &
         ((tag_written[0].valid & tag_written[0].way = way) |
          (tag_written[1].valid & tag_written[1].way = way));
end;

-- A tag that was never written matches nothing
function HitInT(way: Way): boolean;
begin
  if !line_valid[way] then return false; end;
  if Bypassed(way) then return tag_sram[way] = pipe.t.line; end;
  if isundefined(pipe.t.tag_read[way]) then return false; end;
  return pipe.t.tag_read[way] = pipe.t.line;
end;

function OutcomeInT(): Outcome;
begin
  if !pipe.t.valid then return IDLE; end;
  if pipe.t.replay then return REPLAY; end;
  if Pending(pipe.t.line) then return JOIN; end;
  for v: Way do
    if HitInT(v) then return HIT; end;
  end;
  return MISS;
end;

function HitWay(): Way;
begin
  for v: Way do
    if HitInT(v) then return v; end;
  end;
  error "no way hits";
end;

-- Replay turns

function OthersFilled(): boolean;
begin
  for i: Entry do
    if i != replay_entry & entry[i].state = FILLED then return true; end;
  end;
  return false;
end;

function TurnOver(): boolean;
begin
  -- The broken turn has no limit
  if FAULT = 7 then return false; end;
  return replay_active & replay_turn = REPLAY_TURN & OthersFilled();
end;

function ReplayInFlight(): boolean;
begin
  return (pipe.a.valid & pipe.a.replay) | (pipe.t.valid & pipe.t.replay);
end;

-- The turn passes once the last replay of the ended turn has left T
function PassTurn(): boolean;
begin
  -- The broken turn never passes
  if FAULT = 8 then return false; end;
  return TurnOver() & entry[replay_entry].count > 0 & !ReplayInFlight();
end;

-- The entry is freed once its queue is empty and its last replay has left T,
-- unless a command joins it in this cycle
function Retires(): boolean;
begin
  return replay_active & entry[replay_entry].count = 0 & !ReplayInFlight() &
         !(pipe.t.valid & !pipe.t.replay & pipe.t.line = entry[replay_entry].line);
end;

-- First filled entry after the given one, wrapping
function NextFilled(after: Entry): Entry;
var candidate: Entry;
begin
  for step: 1..ENTRY_COUNT do
    candidate := (after + step) % ENTRY_COUNT;
    if entry[candidate].state = FILLED then return candidate; end;
  end;
  error "no entry is filled";
end;

function AnyFilled(): boolean;
begin
  return exists i: Entry do entry[i].state = FILLED end;
end;

procedure GiveTurn(holder: Entry);
begin
  for i: Entry do
    if i != holder & entry[i].state = FILLED then
      turns_waited[i] := turns_waited[i] + 1;
    end;
  end;
  turns_waited[holder] := 0;
  replays_waited[holder] := 0;
  replay_active := true;
  replay_entry := holder;
  replay_turn := 0;
end;

-- Admission from X2

function ReplayReady(): boolean;
begin
  return replay_active & entry[replay_entry].count > 0 & !TurnOver();
end;

function ReplayIssues(): boolean;
begin
  return ReplayReady() & credits >= 1;
end;

function IsNew(stage: Command): boolean;
begin
  return stage.valid & !stage.replay;
end;

function SameLine(line: Line): 0..2;
var count: 0..2;
begin
  count := 0;
  if IsNew(pipe.a) & pipe.a.line = line then count := count + 1; end;
  if IsNew(pipe.t) & pipe.t.line = line then count := count + 1; end;
  return count;
end;

function QueueRoom(line: Line): boolean;
begin
  if Pending(line) then
    return QUEUE_DEPTH - entry[PendingIndex(line)].count - SameLine(line) >= 1;
  end;

  -- A command in A or T can still allocate the line and take a slot
  if FAULT = 1 then return true; end;
  return QUEUE_DEPTH - SameLine(line) >= 1;
end;

function Admits(): boolean;
var busy: 0..2;
begin
  if !pipe.x2.valid | ReplayIssues() | credits < 1 then return false; end;
  busy := 0;
  if IsNew(pipe.a) then busy := busy + 1; end;
  if IsNew(pipe.t) then busy := busy + 1; end;
  return FreeEntries() - busy >= 1 & QueueRoom(pipe.x2.line);
end;

function X2Free(): boolean;
begin
  return !pipe.x2.valid | Admits();
end;

-- Link side

function SendReady(): boolean;
begin
  return request_count > 0 &
         (request[0].kind = FILL_REQUEST | request[0].read);
end;

function UnreadSlot(): RequestSlot;
begin
  for i: RequestSlot do
    if i < request_count then
      if request[i].kind = WRITEBACK & !request[i].read then return i; end;
    end;
  end;
  error "no victim to read";
end;

function HasUnread(): boolean;
begin
  for i: RequestSlot do
    if i < request_count then
      if request[i].kind = WRITEBACK & !request[i].read then return true; end;
    end;
  end;
  return false;
end;

function ReadReady(): boolean;
begin
  return HasUnread() & !Writing(request[UnreadSlot()].way);
end;

function EnvironmentOk(give: boolean; send: boolean; read: boolean): boolean;
begin
  return (!give | responses > 0) & (!send | SendReady()) & (!read | ReadReady());
end;

-- State changes

procedure Push(kind: RequestKind; way: Way; index: Entry);
begin
  assert request_count < REQUEST_DEPTH "request queue overflow";
  undefine request[request_count];
  request[request_count].kind := kind;
  request[request_count].way := way;
  request[request_count].read := kind = FILL_REQUEST;
  if kind = FILL_REQUEST then
    request[request_count].entry := index;
  end;
  request_count := request_count + 1;
end;

procedure Pop();
begin
  for i: RequestSlot do
    if i + 1 < request_count then
      request[i] := request[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request[request_count];
end;

-- Take the way for the entry, queueing the victim's writeback and the fill
procedure Evict(index: Entry; way: Way);
begin
  if line_valid[way] & (line_dirty[way] | Writing(way)) then
    Push(WRITEBACK, way, index);
  end;
  line_valid[way] := false;
  line_dirty[way] := false;
  lru := Other(way);
  Push(FILL_REQUEST, way, index);
  entry[index].state := REQUESTED;
  entry[index].way := way;
end;

-- Operand for the command in T, with results two and three ahead bypassed
procedure Execute(var next: Command; way: Way);
begin
  next := pipe.t;
  next.way := way;
  undefine next.replay;
  undefine next.tag_read;
  undefine next.data_read;
  if isundefined(pipe.t.data_read[way]) then
    undefine next.operand;
  else
    next.operand := pipe.t.data_read[way];
  end;
  if FAULT != 6 then
    if pipe.r.valid & pipe.r.line = pipe.t.line then next.operand := pipe.r.result; end;
    if pipe.w.valid & pipe.w.line = pipe.t.line then next.operand := pipe.w.result; end;
  end;
  next.forward := pipe.e.valid & pipe.e.line = pipe.t.line;
end;

procedure Empty(var stage: Command);
begin
  undefine stage;
  stage.valid := false;
end;

procedure Step(give: boolean; send: boolean; read: boolean; fill: boolean; filled: Entry);
var
  next_a: Command;
  next_t: Command;
  next_e: Command;
  next_w: Command;
  next_r: Command;
  replay: boolean;
  admit: boolean;
  index: Entry;
  outcome: Outcome;
  way: Way;
  claimed: boolean;
  claim_way: Way;
  claim_index: Entry;
  tag_write: TagWrite;
  slot: RequestSlot;
  valid_before: array[Way] of boolean;
  pass: boolean;
  retire: boolean;
begin
  -- Decide from the state at the start of the cycle
  valid_before := line_valid;
  replay := ReplayIssues();
  pass := PassTurn();
  retire := Retires();
  admit := Admits();
  outcome := OutcomeInT();
  if outcome = HIT then way := HitWay(); end;
  for i: Entry do allocated[i] := false; end;

  -- Return a response credit
  if give then
    responses := responses - 1;
    credits := credits + 1;
  end;

  -- Send the oldest request
  if send then
    if request[0].kind = WRITEBACK then
      memory[request[0].line] := request[0].value;
    else
      index := request[0].entry;
      assert entry[index].state = REQUESTED "fill requested twice";
      entry[index].state := OUTSTANDING;
      entry[index].fill_value := memory[entry[index].line];
    end;
    Pop();
  end;

  -- Read the oldest victim
  if read then
    slot := UnreadSlot();
    request[slot].read := true;
    request[slot].line := tag_sram[request[slot].way];
    request[slot].value := data_sram[request[slot].way];
  end;

  -- W: answer and write
  Empty(next_r);
  if pipe.w.valid then
    assert pipe.w.result = pipe.w.expect "response out of order or with a wrong value";
    next_r := pipe.w;
    undefine next_r.replay;
    undefine next_r.way;
    undefine next_r.expect;
    responses := responses + 1;
  end;

  -- E: update, taking the result one ahead when T selected it
  Empty(next_w);
  if pipe.e.valid then
    next_w := pipe.e;
    if pipe.e.forward & FAULT != 5 then
      assert pipe.w.valid & pipe.w.line = pipe.e.line "forward without a source";
      next_w.result := (pipe.w.result + 1) % VALUE_COUNT;
    else
      next_w.result := (pipe.e.operand + 1) % VALUE_COUNT;
    end;
    undefine next_w.operand;
    undefine next_w.forward;
  end;

  -- Issue a replay ahead of X2, counting it against the turn and the
  -- entries that wait
  Empty(next_a);
  if replay then
    index := replay_entry;
    if replay_turn < REPLAY_TURN then replay_turn := replay_turn + 1; end;
    suspended[index] := false;
    for i: Entry do
      if i != index & entry[i].state = FILLED then
        replays_waited[i] := replays_waited[i] + 1;
      end;
    end;
    next_a.valid := true;
    next_a.replay := true;
    next_a.line := entry[index].line;
    next_a.way := entry[index].way;
    next_a.expect := entry[index].queue[0];
    for i: QueueSlot do
      if i + 1 < entry[index].count then
        entry[index].queue[i] := entry[index].queue[i + 1];
      end;
    end;
    entry[index].count := entry[index].count - 1;
    undefine entry[index].queue[entry[index].count];
    credits := credits - 1;
  elsif admit then
    next_a := pipe.x2;
    Empty(pipe.x2);
    credits := credits - 1;
  end;

  -- T: mark the way written by a hit or replay
  Empty(next_e);
  if outcome = REPLAY then
    assert !line_valid[pipe.t.way] | tag_sram[pipe.t.way] = pipe.t.line "replay finds its way refilled";
    Execute(next_e, pipe.t.way);
    if line_valid[pipe.t.way] then
      line_dirty[pipe.t.way] := true;
    end;
    lru := Other(pipe.t.way);
  elsif outcome = HIT then
    assert tag_sram[way] = pipe.t.line "hit on a stale tag";
    Execute(next_e, way);
    line_dirty[way] := true;
    lru := Other(way);
  end;

  -- T: a waiting entry takes a free way ahead of a new miss
  claimed := false;
  for i: Entry do
    if !claimed & entry[i].state = WAITING then
      for v: Way do
        if !claimed & !Held(v) then
          claimed := true;
          claim_index := i;
          claim_way := v;
        end;
      end;
    end;
  end;
  if claimed then
    if !Held(lru) then claim_way := lru; end;
    Evict(claim_index, claim_way);
  end;

  -- T: join the pending line's queue, returning the credit
  if outcome = JOIN then
    index := PendingIndex(pipe.t.line);
    assert entry[index].count < QUEUE_DEPTH "update queue overflow";
    entry[index].queue[entry[index].count] := pipe.t.expect;
    entry[index].count := entry[index].count + 1;
    credits := credits + 1;
  end;

  -- T: allocate on a miss, returning the credit
  if outcome = MISS then
    assert FreeEntries() > 0 "pending-miss table overflow";
    index := 0;
    for i: Entry do
      if entry[ENTRY_COUNT - 1 - i].state = FREE then index := ENTRY_COUNT - 1 - i; end;
    end;
    undefine entry[index];
    entry[index].state := WAITING;
    entry[index].line := pipe.t.line;
    entry[index].count := 1;
    entry[index].queue[0] := pipe.t.expect;
    allocated[index] := FAULT = 3;
    credits := credits + 1;
    if !Held(lru) then
      Evict(index, lru);
    elsif !Held(Other(lru)) then
      Evict(index, Other(lru));
    end;
  end;

  -- A: read tags and data before this cycle's writes land
  Empty(next_t);
  if pipe.a.valid then
    next_t := pipe.a;
    for v: Way do
      if !isundefined(tag_sram[v]) then next_t.tag_read[v] := tag_sram[v]; end;
      if valid_before[v] then next_t.data_read[v] := data_sram[v]; end;
    end;
  end;

  -- Write the hit data
  if pipe.w.valid then
    data_sram[pipe.w.way] := pipe.w.result;
  end;

  -- Complete a fill: data, tag, valid, and the tag bypass
  undefine tag_write;
  tag_write.valid := false;
  if fill then
    way := entry[filled].way;
    assert !(pipe.w.valid & pipe.w.way = way) "fill write meets a hit write";
    assert entry[filled].count > 0 & (entry[filled].fill_value + 1) % VALUE_COUNT = entry[filled].queue[0]
           "fill returns stale data";
    data_sram[way] := entry[filled].fill_value;
    tag_sram[way] := entry[filled].line;
    line_valid[way] := true;
    line_dirty[way] := false;
    entry[filled].state := FILLED;
    undefine entry[filled].fill_value;
    turns_waited[filled] := 0;
    replays_waited[filled] := 0;
    tag_write.valid := true;
    tag_write.way := way;
  end;
  tag_written[1] := tag_written[0];
  tag_written[0] := tag_write;

  -- Free the drained entry, which ends its turn. The broken victim rule
  -- came with freeing the entry in the cycle its last command issues.
  if FAULT = 2 then
    retire := replay_active & entry[replay_entry].count = 0;
  end;
  if retire then
    index := replay_entry;
    undefine entry[index];
    entry[index].state := FREE;
    entry[index].count := 0;
    replay_active := false;
    suspended[index] := false;
    turns_waited[index] := 0;
    replays_waited[index] := 0;
  end;

  -- Pass the turn, or start one, at the next filled entry after the last
  if pass then
    suspended[replay_entry] := true;
    GiveTurn(NextFilled(replay_entry));
  elsif !replay_active & AnyFilled() then
    GiveTurn(NextFilled(replay_entry));
  end;

  -- Forget the last holder once no entry is filled. Fills complete one a
  -- cycle, so the next turn then has one candidate.
  if !replay_active then
    replay_entry := 0;
    replay_turn := 0;
  end;

  -- Clock the stages
  pipe.r := next_r;
  pipe.w := next_w;
  pipe.e := next_e;
  pipe.t := next_t;
  pipe.a := next_a;
end;

procedure Arrive(line: Line);
begin
  assert !pipe.x2.valid "X2 overwritten";
  issued[line] := (issued[line] + 1) % VALUE_COUNT;
  pipe.x2.valid := true;
  pipe.x2.replay := false;
  pipe.x2.line := line;
  pipe.x2.expect := issued[line];
end;

-- Reset
startstate "reset"
begin
  Empty(pipe.x2);
  Empty(pipe.a);
  Empty(pipe.t);
  Empty(pipe.e);
  Empty(pipe.w);
  Empty(pipe.r);
  undefine tag_sram;
  undefine data_sram;
  for v: Way do
    line_valid[v] := false;
    line_dirty[v] := false;
  end;
  undefine tag_written;
  tag_written[0].valid := false;
  tag_written[1].valid := false;
  lru := 0;
  for i: Entry do
    undefine entry[i];
    entry[i].state := FREE;
    entry[i].count := 0;
    allocated[i] := false;
  end;
  undefine request;
  request_count := 0;
  for l: Line do
    memory[l] := 0;
    issued[l] := 0;
  end;
  credits := CREDIT_COUNT;
  responses := 0;
  replay_active := false;
  replay_entry := 0;
  replay_turn := 0;
  for i: Entry do
    suspended[i] := false;
    turns_waited[i] := 0;
    replays_waited[i] := 0;
  end;
end;

-- One clock cycle for each rule. The environment returns a response credit,
-- takes a request on the link, gives a free read slot for a victim, completes
-- a fill and offers a command, each in any cycle where it can.
ruleset give: boolean; send: boolean; read: boolean do
  rule "cycle"
    EnvironmentOk(give, send, read)
  ==>
  begin
    Step(give, send, read, false, 0);
  end;

  ruleset line: Line do
    rule "cycle with a command"
      EnvironmentOk(give, send, read) & X2Free()
    ==>
    begin
      Step(give, send, read, false, 0);
      Arrive(line);
    end;
  end;

  ruleset filled: Entry do
    rule "cycle with a fill"
      EnvironmentOk(give, send, read) & entry[filled].state = OUTSTANDING
    ==>
    begin
      Step(give, send, read, true, filled);
    end;

    ruleset line: Line do
      rule "cycle with a fill and a command"
        EnvironmentOk(give, send, read) & entry[filled].state = OUTSTANDING & X2Free()
      ==>
      begin
        Step(give, send, read, true, filled);
        Arrive(line);
      end;
    end;
  end;
end;

-- Checks

function Idle(): boolean;
begin
  return !pipe.x2.valid & !pipe.a.valid & !pipe.t.valid & !pipe.e.valid &
         !pipe.w.valid & !pipe.r.valid & request_count = 0 & responses = 0 &
         forall i: Entry do entry[i].state = FREE end;
end;

function LineValue(line: Line): Value;
begin
  for v: Way do
    if line_valid[v] & tag_sram[v] = line then return data_sram[v]; end;
  end;
  return memory[line];
end;

function InFlight(line: Line): FlightCount;
var count: FlightCount;
begin
  count := 0;
  if pipe.x2.valid & pipe.x2.line = line then count := count + 1; end;
  if pipe.a.valid & pipe.a.line = line then count := count + 1; end;
  if pipe.t.valid & pipe.t.line = line then count := count + 1; end;
  if pipe.e.valid & pipe.e.line = line then count := count + 1; end;
  if pipe.w.valid & pipe.w.line = line then count := count + 1; end;
  for i: Entry do
    if entry[i].state != FREE & entry[i].line = line then count := count + entry[i].count; end;
  end;
  return count;
end;

function Holders(): Credits;
var count: Credits;
begin
  count := 0;
  if pipe.a.valid then count := count + 1; end;
  if pipe.t.valid then count := count + 1; end;
  if pipe.e.valid then count := count + 1; end;
  if pipe.w.valid then count := count + 1; end;
  return count;
end;

-- Ownership
invariant "a line pending in one entry"
  forall i: Entry do forall j: Entry do
    (i != j & entry[i].state != FREE & entry[j].state != FREE) -> entry[i].line != entry[j].line
  end end;

invariant "a way held by one entry"
  forall i: Entry do forall j: Entry do
    (i != j & entry[i].state != FREE & entry[i].state != WAITING &
     entry[j].state != FREE & entry[j].state != WAITING) -> entry[i].way != entry[j].way
  end end;

invariant "a held way is invalid until its fill"
  forall i: Entry do
    (entry[i].state = REQUESTED | entry[i].state = OUTSTANDING) -> !line_valid[entry[i].way]
  end;

invariant "a filled entry holds its line"
  forall i: Entry do
    entry[i].state = FILLED -> (line_valid[entry[i].way] & tag_sram[entry[i].way] = entry[i].line)
  end;

invariant "a line in one place"
  forall u: Way do forall v: Way do
    (u != v & line_valid[u] & line_valid[v]) -> tag_sram[u] != tag_sram[v]
  end end &
  forall i: Entry do forall v: Way do
    (entry[i].state != FREE & entry[i].state != FILLED & line_valid[v]) -> tag_sram[v] != entry[i].line
  end end;

invariant "dirty only when valid"
  forall v: Way do line_dirty[v] -> line_valid[v] end;

invariant "credits conserved"
  credits + Holders() + responses = CREDIT_COUNT;

invariant "a filled entry holds the turn or waits for it"
  (AnyFilled() -> replay_active) &
  (replay_active -> entry[replay_entry].state = FILLED) &
  forall i: Entry do
    (entry[i].state = FILLED & i != replay_entry) -> entry[i].count > 0
  end;

invariant "a filled entry waits for at most one turn of every other entry"
  forall i: Entry do turns_waited[i] <= TURN_WAIT end;

invariant "a filled entry waits for at most a full turn of every other entry"
  forall i: Entry do replays_waited[i] <= REPLAY_WAIT end;

invariant "commands of a line in flight stay distinguishable"
  VALUE_COUNT = 1 | forall l: Line do InFlight(l) <= VALUE_COUNT end;

-- Data
invariant "every line ends with all its commands applied"
  Idle() -> forall l: Line do LineValue(l) = issued[l] end;

-- Deadlock. Values never steer the pipeline, so the drain is proved on a
-- copy with one value, where the proof is fast.
liveness "the bank drains when commands stop" VALUE_COUNT > 1 | Idle();

-- Paths that must be reached
-- Reached only with a queue of two or more, because a command right behind
-- its line's last replay joins the queue
cover "result forwarded one ahead" QUEUE_DEPTH = 1 | (pipe.e.valid & pipe.e.forward);
cover "result bypassed two ahead"
  (OutcomeInT() = HIT | OutcomeInT() = REPLAY) & pipe.w.valid & pipe.w.line = pipe.t.line;
cover "result bypassed three ahead"
  (OutcomeInT() = HIT | OutcomeInT() = REPLAY) & pipe.r.valid & pipe.r.line = pipe.t.line &
  !(pipe.w.valid & pipe.w.line = pipe.t.line);
cover "tag bypass decides"
  IsNew(pipe.t) & exists v: Way do
    tag_written[0].valid & tag_written[0].way = v & line_valid[v] &
    (isundefined(pipe.t.tag_read[v]) | pipe.t.tag_read[v] != tag_sram[v])
  end;
-- Reached only when the table has more entries than the set has ways
cover "victim still being written"
  ENTRY_COUNT <= WAY_COUNT | (HasUnread() & Writing(request[UnreadSlot()].way));
cover "queue full with X2 waiting on it"
  pipe.x2.valid & Pending(pipe.x2.line) & entry[PendingIndex(pipe.x2.line)].count = QUEUE_DEPTH;
cover "miss behind the writeback of its line"
  exists i: RequestSlot do exists j: RequestSlot do
    i < j & j < request_count & request[i].kind = WRITEBACK & request[i].read &
    request[j].kind = FILL_REQUEST & request[i].line = entry[request[j].entry].line
  end end;
cover "two fills outstanding"
  exists i: Entry do exists j: Entry do
    i < j & entry[i].state = OUTSTANDING & entry[j].state = OUTSTANDING
  end end;
cover "replay followed by a new command to its line"
  pipe.t.valid & pipe.t.replay & IsNew(pipe.a) & pipe.a.line = pipe.t.line;
-- Reached only when the table has more entries than the set has ways
cover "entry waiting for a way"
  ENTRY_COUNT <= WAY_COUNT | exists i: Entry do entry[i].state = WAITING end;
-- Reached only when a queue outlasts a turn
cover "filled entry waiting through a whole turn"
  QUEUE_DEPTH <= REPLAY_TURN | exists i: Entry do replays_waited[i] = REPLAY_TURN end;
cover "turn passing with the queue not empty"
  QUEUE_DEPTH <= REPLAY_TURN | PassTurn();
cover "suspended entry resuming"
  QUEUE_DEPTH <= REPLAY_TURN | (ReplayIssues() & suspended[replay_entry]);
