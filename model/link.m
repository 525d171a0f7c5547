-- Memory link model

-- Size
const
  BANK_COUNT: 2;
  ENTRY_COUNT: 2;
  LINE_COUNT: 2;
  VALUE_COUNT: 3;
  RESET_CYCLES: 3;
  REQUEST_DEPTH: 3;

  -- A nonzero FAULT breaks one rule on purpose, and the run must then fail
  FAULT: 0;

type
  Bank: scalarset(BANK_COUNT);
  Line: scalarset(LINE_COUNT);
  Entry: 0..ENTRY_COUNT-1;
  Value: 0..VALUE_COUNT-1;
  ResetCount: 0..RESET_CYCLES;

  -- Each bank has one set of one way, so its lines collide
  CacheWay: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    value: Value;
  end;

  EntryState: enum { FREE, WAITING, QUEUED, SENT, FILLING };

  PendingEntry: record
    state: EntryState;
    line: Line;
  end;

  RequestKind: enum { WRITEBACK, FILL_REQUEST };

  Request: record
    kind: RequestKind;
    line: Line;
    value: Value;
    entry: Entry;
  end;

  BankSide: record
    way: CacheWay;
    entry: array[Entry] of PendingEntry;
    request: array[0..REQUEST_DEPTH-1] of Request;
    count: 0..REQUEST_DEPTH;
    second_beat: boolean;
  end;

  BufferState: enum { EMPTY, HALF, FULL };

  FillBuffer: record
    state: BufferState;
    bank: Bank;
    entry: Entry;
    value: Value;
  end;

  FillState: enum { NONE, PENDING, SENDING };

  -- line is a ghost field: the link carries only the ID
  ControllerFill: record
    state: FillState;
    line: Line;
    value: Value;
  end;

  HalfWriteback: record
    open: boolean;
    bank: Bank;
    entry: Entry;
    line: Line;
    value: Value;
  end;

var
  -- block
  side: array[Bank] of BankSide;
  locked: boolean;
  lock_bank: Bank;
  buffer: FillBuffer;

  -- controller
  fill: array[Bank] of array[Entry] of ControllerFill;
  sending: boolean;
  writeback: HalfWriteback;
  memory: array[Bank] of array[Line] of Value;

  -- rst_n at the pins, its two retiming registers, and the cycles it has been low
  rst_pin: boolean;
  rst_first: boolean;
  rst_second: boolean;
  low_cycles: ResetCount;
  resets_left: 0..1;

  -- ghosts
  truth: array[Bank] of array[Line] of Value;
  stale: array[Bank] of array[Entry] of boolean;

-- Conditions

function Resetting(): boolean;
begin
  return !(rst_pin & rst_first & rst_second);
end;

-- The logic runs only outside reset. The port registers still drive the
-- pins while the first retiming register is high.
function LogicRuns(): boolean;
begin
  return rst_first & rst_second;
end;

function PortsOpen(): boolean;
begin
  return rst_first;
end;

function Held(b: Bank): boolean;
begin
  for e: Entry do
    if side[b].entry[e].state = QUEUED | side[b].entry[e].state = SENT |
       side[b].entry[e].state = FILLING then
      return true;
    end;
  end;
  return false;
end;

function Pending(b: Bank; l: Line): boolean;
begin
  for e: Entry do
    if side[b].entry[e].state != FREE & side[b].entry[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function HasFree(b: Bank): boolean;
begin
  return exists e: Entry do side[b].entry[e].state = FREE end;
end;

function Waiting(b: Bank): boolean;
begin
  return exists e: Entry do side[b].entry[e].state = WAITING end;
end;

-- Block side

procedure Push(b: Bank; kind: RequestKind; l: Line; e: Entry);
begin
  assert side[b].count < REQUEST_DEPTH "bank request queue overflow";
  undefine side[b].request[side[b].count];
  side[b].request[side[b].count].kind := kind;
  side[b].request[side[b].count].line := l;
  side[b].request[side[b].count].entry := e;
  if kind = WRITEBACK then
    side[b].request[side[b].count].value := side[b].way.value;
  end;
  side[b].count := side[b].count + 1;
end;

-- Take the way: queue the victim's writeback, then the fill request
procedure Claim(b: Bank; e: Entry);
begin
  if side[b].way.valid & side[b].way.dirty then
    Push(b, WRITEBACK, side[b].way.line, e);
  end;
  Push(b, FILL_REQUEST, side[b].entry[e].line, e);
  undefine side[b].way;
  side[b].way.valid := false;
  side[b].entry[e].state := QUEUED;
end;

procedure ResetBlock();
begin
  for b: Bank do
    undefine side[b];
    side[b].way.valid := false;
    for e: Entry do
      side[b].entry[e].state := FREE;
    end;
    side[b].count := 0;
    side[b].second_beat := false;
  end;
  locked := false;
  undefine lock_bank;
  undefine buffer;
  buffer.state := EMPTY;

  -- Lines not written back lose their updates
  truth := memory;
end;

-- Controller side

procedure ResetController();
begin
  for b: Bank do
    for e: Entry do
      if fill[b][e].state != NONE then
        stale[b][e] := true;
      end;
      if FAULT != 2 then
        undefine fill[b][e];
        fill[b][e].state := NONE;
      end;
    end;
  end;
  if FAULT != 2 then
    sending := false;
  end;
  undefine writeback;
  writeback.open := false;
end;

-- The controller takes one request beat
procedure Take(write: boolean; last: boolean; b: Bank; e: Entry; l: Line; value: Value);
begin
  if writeback.open then
    assert write & last "request beat where the second writeback beat was due";
    assert writeback.bank = b & writeback.entry = e & writeback.line = l
           "second writeback beat of another request";
    memory[b][l] := writeback.value;
    undefine writeback;
    writeback.open := false;
  elsif write & !last then
    writeback.open := true;
    writeback.bank := b;
    writeback.entry := e;
    writeback.line := l;
    writeback.value := value;
  elsif !write & last then
    assert fill[b][e].state = NONE "second fill outstanding for one ID";
    fill[b][e].state := PENDING;
    fill[b][e].line := l;
    fill[b][e].value := memory[b][l];
  elsif write then
    error "second writeback beat without a first";
  else
    error "fill request without its last flag";
  end;
end;

-- Reset
startstate "power on"
begin
  for b: Bank do
    for l: Line do
      memory[b][l] := 0;
      truth[b][l] := 0;
    end;
    for e: Entry do
      stale[b][e] := false;
    end;
  end;
  undefine fill;
  for b: Bank do
    for e: Entry do
      fill[b][e].state := NONE;
    end;
  end;
  sending := false;
  ResetController();
  ResetBlock();
  rst_pin := true;
  rst_first := true;
  rst_second := true;
  low_cycles := 0;
  resets_left := 1;
end;

-- Commands in a bank
ruleset b: Bank; l: Line do
  rule "command hits"
    LogicRuns() & side[b].way.valid & side[b].way.line = l
  ==>
  begin
    side[b].way.value := (side[b].way.value + 1) % VALUE_COUNT;
    side[b].way.dirty := true;
    truth[b][l] := (truth[b][l] + 1) % VALUE_COUNT;
  end;

  rule "command misses"
    LogicRuns() & !(side[b].way.valid & side[b].way.line = l) &
    !Pending(b, l) & HasFree(b)
  ==>
  var e: Entry;
  begin
    e := 0;
    for i: Entry do
      if side[b].entry[ENTRY_COUNT - 1 - i].state = FREE then e := ENTRY_COUNT - 1 - i; end;
    end;
    side[b].entry[e].line := l;
    if Held(b) | Waiting(b) then
      side[b].entry[e].state := WAITING;
    else
      Claim(b, e);
    end;
  end;
end;

ruleset b: Bank; e: Entry do
  rule "waiting entry takes the freed way"
    LogicRuns() & side[b].entry[e].state = WAITING & !Held(b) &
    forall i: Entry do i < e -> side[b].entry[i].state != WAITING end
  ==>
  begin
    Claim(b, e);
  end;
end;

-- Request beats. The arbiter stays on a bank from the first beat of a
-- writeback to its second.
-- The broken bank lets a fill request overtake a writeback not yet started
function NextRequest(b: Bank): 0..REQUEST_DEPTH-1;
begin
  if FAULT = 4 & !side[b].second_beat then
    for i: 0..REQUEST_DEPTH-1 do
      if i < side[b].count then
        if side[b].request[i].kind = FILL_REQUEST then return i; end;
      end;
    end;
  end;
  return 0;
end;

ruleset b: Bank do
  rule "request beat"
    PortsOpen() & side[b].count > 0 & (!locked | lock_bank = b | FAULT = 3)
  ==>
  var head: Request; next: 0..REQUEST_DEPTH-1;
  begin
    next := NextRequest(b);
    head := side[b].request[next];
    if head.kind = WRITEBACK & !side[b].second_beat then
      Take(true, false, b, head.entry, head.line, head.value);
      side[b].second_beat := true;
      locked := true;
      lock_bank := b;
    else
      if head.kind = WRITEBACK then
        Take(true, true, b, head.entry, head.line, head.value);
        side[b].second_beat := false;
        locked := false;
        undefine lock_bank;
      else
        Take(false, true, b, head.entry, head.line, 0);
        assert side[b].entry[head.entry].state = QUEUED "fill request for an entry not waiting to send";
        side[b].entry[head.entry].state := SENT;
      end;
      for i: 0..REQUEST_DEPTH-2 do
        if i >= next then
          side[b].request[i] := side[b].request[i + 1];
        end;
      end;
      undefine side[b].request[REQUEST_DEPTH - 1];
      side[b].count := side[b].count - 1;
    end;
  end;
end;

-- Fill beats, returned in any order between IDs
ruleset b: Bank; e: Entry do
  rule "first fill beat"
    PortsOpen() & buffer.state != FULL & !sending & fill[b][e].state = PENDING
  ==>
  begin
    assert buffer.state = EMPTY "first fill beat while another fill is half taken";
    assert side[b].entry[e].state = SENT "fill for an ID with no fill outstanding";
    assert side[b].entry[e].line = fill[b][e].line "fill answers another line";
    buffer.state := HALF;
    buffer.bank := b;
    buffer.entry := e;
    buffer.value := fill[b][e].value;
    side[b].entry[e].state := FILLING;
    fill[b][e].state := SENDING;
    sending := true;
  end;

  rule "second fill beat"
    PortsOpen() & buffer.state != FULL & sending & fill[b][e].state = SENDING
  ==>
  begin
    assert buffer.state = HALF & buffer.bank = b & buffer.entry = e "second fill beat without its first";
    buffer.state := FULL;
    undefine fill[b][e];
    fill[b][e].state := NONE;
    stale[b][e] := false;
    sending := false;
  end;
end;

-- Write the fill and replay the command that missed, which frees the entry
rule "fill written"
  LogicRuns() & buffer.state = FULL
==>
var b: Bank; e: Entry; l: Line;
begin
  b := buffer.bank;
  e := buffer.entry;
  l := side[b].entry[e].line;
  assert buffer.value = truth[b][l] "fill returns stale data";
  side[b].way.valid := true;
  side[b].way.line := l;
  side[b].way.dirty := true;
  side[b].way.value := (buffer.value + 1) % VALUE_COUNT;
  truth[b][l] := side[b].way.value;
  undefine side[b].entry[e];
  side[b].entry[e].state := FREE;
  undefine buffer;
  buffer.state := EMPTY;
end;

-- Reset. The controller sees rst_n at the pins, and the block's logic sees it
-- two registers later.
rule "rst_n falls"
  !Resetting() & resets_left > 0
==>
begin
  rst_pin := false;
  low_cycles := 0;
  resets_left := resets_left - 1;
end;

ruleset release: boolean do
  rule "clock edge in reset"
    Resetting() & (!release | (!rst_pin & low_cycles + 1 >= RESET_CYCLES))
  ==>
  begin
    if !rst_pin then
      ResetController();
      if low_cycles < RESET_CYCLES then low_cycles := low_cycles + 1; end;
    end;
    if !rst_second then
      ResetBlock();
    end;
    rst_second := rst_first;
    rst_first := rst_pin;
    if release then
      rst_pin := true;
      low_cycles := 0;
    end;
  end;
end;

-- Checks

function Idle(): boolean;
begin
  return !Resetting() & !locked & buffer.state = EMPTY & !sending & !writeback.open &
         forall b: Bank do
           side[b].count = 0 &
           forall e: Entry do
             side[b].entry[e].state = FREE & fill[b][e].state = NONE
           end
         end;
end;

function Queued(b: Bank; l: Line): boolean;
begin
  for i: 0..REQUEST_DEPTH-1 do
    if i < side[b].count then
      if side[b].request[i].kind = WRITEBACK & side[b].request[i].line = l then return true; end;
    end;
  end;
  return false;
end;

-- Ownership
invariant "a line pending in one entry"
  forall b: Bank do forall i: Entry do forall j: Entry do
    (i != j & side[b].entry[i].state != FREE & side[b].entry[j].state != FREE) ->
      side[b].entry[i].line != side[b].entry[j].line
  end end end;

invariant "a fill the controller holds belongs to the entry of its ID"
  Resetting() | forall b: Bank do forall e: Entry do
    fill[b][e].state != NONE ->
      ((side[b].entry[e].state = SENT | side[b].entry[e].state = FILLING) &
       side[b].entry[e].line = fill[b][e].line)
  end end;

-- Data
invariant "a cached line holds its latest value"
  forall b: Bank do
    side[b].way.valid -> side[b].way.value = truth[b][side[b].way.line]
  end;

invariant "memory holds the latest value of every line not held in the block"
  Resetting() | forall b: Bank do forall l: Line do
    (!(side[b].way.valid & side[b].way.line = l & side[b].way.dirty) & !Queued(b, l) &
     !(writeback.open & writeback.bank = b & writeback.line = l)) ->
      memory[b][l] = truth[b][l]
  end end;

-- Deadlock. After the one reset of a run, the link must drain without it.
liveness "the link drains when commands stop" VALUE_COUNT > 1 | Idle();

-- Paths that must be reached
cover "reset between the beats of a writeback" writeback.open & !rst_pin;
cover "reset with a fill half taken" buffer.state = HALF & !rst_first;
cover "reset with fills outstanding at the controller"
  !rst_pin & exists b: Bank do exists e: Entry do fill[b][e].state = PENDING end end;
cover "ID reused after a reset"
  !Resetting() & exists b: Bank do exists e: Entry do
    stale[b][e] & side[b].entry[e].state = SENT
  end end;
cover "two fills outstanding"
  exists b: Bank do exists c: Bank do exists e: Entry do exists f: Entry do
    (b != c | e != f) & fill[b][e].state = PENDING & fill[c][f].state = PENDING
  end end end end;
cover "writeback holds the link against another bank"
  locked & exists b: Bank do b != lock_bank & side[b].count > 0 end;
cover "miss waits for the way"
  exists b: Bank do Waiting(b) end;
cover "refetch of a line after its writeback"
  VALUE_COUNT = 1 | exists b: Bank do exists e: Entry do
    fill[b][e].state = PENDING & memory[b][fill[b][e].line] != 0
  end end;
