-- L1 data cache message model

const
  -- sizes
  LINE_COUNT: 1;
  HALF_COUNT: 2;
  MISS_COUNT: 2;
  STORE_DEPTH: 2;
  QUEUE_DEPTH: 2;
  REQUEST_CREDITS: 2;
  FILL_CREDITS: 2;
  COUNTER_MAX: 3;
  OP_LIMIT: 4;
  OUTSIDE_WRITE_LIMIT: 1;
  RESET_LIMIT: 1;

  -- Each decided rule can be switched off to show the failure that it prevents.
  COUNT_AT_ACCEPT: false;
  SYSTEM_RELEASE_WAITS_FOR_AGENT: true;
  LINK_DROPS_OLD_RESPONSES: true;
  STORE_MARKS_FILL_STALE: true;
  ACQUIRE_MARKS_FILL_STALE: true;

  -- derived sizes
  VALUE_MAX: OP_LIMIT + OUTSIDE_WRITE_LIMIT;
  OUTBOUND_DEPTH: MISS_COUNT + STORE_DEPTH;
  L2_INPUT_DEPTH: 2 * REQUEST_CREDITS;
  FILL_QUEUE_DEPTH: 2 * MISS_COUNT * HALF_COUNT;
  ACK_QUEUE_DEPTH: 2 * COUNTER_MAX;

type
  Line: scalarset(LINE_COUNT);
  Half: 0..HALF_COUNT - 1;
  HalfSet: array[Half] of boolean;
  Value: 0..VALUE_MAX;
  Data: array[Half] of Value;
  Position: 0..VALUE_MAX + 2;
  Op: 1..OP_LIMIT;
  Miss: scalarset(MISS_COUNT);
  Entry: scalarset(STORE_DEPTH);
  Epoch: 0..RESET_LIMIT;
  Counter: 0..COUNTER_MAX;
  Scope: enum { AGENT, SYSTEM };
  Kind: enum { LOAD, STORE, ACQUIRE, RELEASE };

  Request: record
    kind: Kind;
    line: Line;
    halves: HalfSet;
    scope: Scope;
    op: Op;
    entry: Entry;
    watch: array[Entry] of boolean;
    floor: Data;
  end;

  StoreEntry: record
    busy: boolean;
    line: Line;
    halves: HalfSet;
    scope: Scope;
    value: Value;
    op: Op;
  end;

  MissRegister: record
    busy: boolean;
    line: Line;
    halves: HalfSet;
    install: boolean;
    stale: boolean;
    floor: Data;
  end;

  Outbound: record
    read: boolean;
    miss: Miss;
    entry: Entry;
  end;

  L2Request: record
    read: boolean;
    line: Line;
    halves: HalfSet;
    miss: Miss;
    half: Half;
    last: boolean;
    scope: Scope;
    value: Value;
    op: Op;
    epoch: Epoch;
  end;

  FillBeat: record
    miss: Miss;
    half: Half;
    value: Value;
    epoch: Epoch;
  end;

  Ack: record
    scope: Scope;
    epoch: Epoch;
  end;

  CacheLine: record
    valid: HalfSet;
    data: Data;
  end;

var
  -- request stage
  queue: array[0..QUEUE_DEPTH - 1] of Request;
  queue_count: 0..QUEUE_DEPTH;
  store_buffer: array[Entry] of StoreEntry;

  -- tag pipeline and cache
  misses: array[Miss] of MissRegister;
  cache: array[Line] of CacheLine;

  -- scope unit
  agent_count: Counter;
  system_count: Counter;

  -- L2 link, block side
  outbound: array[0..OUTBOUND_DEPTH - 1] of Outbound;
  outbound_count: 0..OUTBOUND_DEPTH;
  request_credits: 0..REQUEST_CREDITS;
  fill_fifo: array[0..FILL_CREDITS - 1] of FillBeat;
  fill_fifo_count: 0..FILL_CREDITS;
  link_up: boolean;
  epoch: Epoch;

  -- L2 side
  l2_input: array[0..L2_INPUT_DEPTH - 1] of L2Request;
  l2_input_count: 0..L2_INPUT_DEPTH;
  l2_fill_credits: 0..FILL_CREDITS;
  l2_fills: array[0..FILL_QUEUE_DEPTH - 1] of FillBeat;
  l2_fill_count: 0..FILL_QUEUE_DEPTH;
  l2_acks: array[0..ACK_QUEUE_DEPTH - 1] of Ack;
  l2_ack_count: 0..ACK_QUEUE_DEPTH;
  memory: array[Line] of Data;

  -- program and history
  ops_issued: 0..OP_LIMIT;
  outside_writes: 0..OUTSIDE_WRITE_LIMIT;
  resets: 0..RESET_LIMIT;
  floor: array[Line] of Data;
  position: array[Line] of array[Half] of array[Value] of Position;
  next_position: array[Line] of array[Half] of Position;
  store_unlanded: array[Op] of boolean;
  last_store_op: 0..OP_LIMIT;

-- half set helpers
function MaskHalves(mask: 0..3): HalfSet;
var halves: HalfSet;
begin
  halves[0] := (mask % 2 = 1);
  halves[1] := (mask / 2 = 1);
  return halves;
end;

function HalfCount(halves: HalfSet): 0..HALF_COUNT;
var count: 0..HALF_COUNT;
begin
  count := 0;
  for h: Half do
    if halves[h] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- history
procedure Land(line: Line; h: Half; value: Value);
begin
  memory[line][h] := value;
  position[line][h][value] := next_position[line][h];
  next_position[line][h] := next_position[line][h] + 1;
end;

-- Accept the value when it is the floor or landed after the floor in the L2 order of that half.
procedure CheckLoad(line: Line; halves: HalfSet; data: Data; load_floor: Data);
begin
  for h: Half do
    if halves[h] then
      assert (data[h] = load_floor[h]
              | (position[line][h][load_floor[h]] != 0
                 & position[line][h][data[h]] > position[line][h][load_floor[h]]))
        "load returns an older value than the newest permitted";
    end;
  end;
end;

-- request queue
procedure PopQueue();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

function LiveEntries(): array[Entry] of boolean;
var watch: array[Entry] of boolean;
begin
  for e: Entry do
    watch[e] := store_buffer[e].busy;
  end;
  return watch;
end;

function WatchHolds(request: Request): boolean;
begin
  return exists e: Entry do
    request.watch[e] & store_buffer[e].busy & store_buffer[e].line = request.line
  end;
end;

procedure RetireEntry(e: Entry);
begin
  undefine store_buffer[e];
  store_buffer[e].busy := false;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].kind != ACQUIRE & queue[i].kind != RELEASE then
        queue[i].watch[e] := false;
      end;
    end;
  end;
end;

-- scope counters
procedure CountStore(scope: Scope);
begin
  assert agent_count < COUNTER_MAX "agent counter wraps";
  agent_count := agent_count + 1;
  if scope = SYSTEM then
    system_count := system_count + 1;
  end;
end;

procedure ReceiveAck(ack: Ack);
begin
  assert ack.epoch = epoch "acknowledgment for a store from before the link fell";
  assert agent_count > 0 "acknowledgment with the agent counter at zero";
  agent_count := agent_count - 1;
  if ack.scope = SYSTEM then
    assert system_count > 0 "acknowledgment with the system counter at zero";
    system_count := system_count - 1;
  end;
end;

-- miss registers
function FreeMiss(): boolean;
begin
  return exists m: Miss do !misses[m].busy end;
end;

function LoadHits(request: Request): boolean;
begin
  return forall h: Half do
    !request.halves[h] | cache[request.line].valid[h]
  end;
end;

function LineMissing(line: Line): boolean;
begin
  return exists m: Miss do misses[m].busy & misses[m].line = line end;
end;

-- outbound and L2 input queues
procedure PushOutbound(item: Outbound);
begin
  assert outbound_count < OUTBOUND_DEPTH "outbound queue overflows";
  outbound[outbound_count] := item;
  outbound_count := outbound_count + 1;
end;

procedure PopOutbound();
begin
  for i := 0 to OUTBOUND_DEPTH - 2 do
    outbound[i] := outbound[i + 1];
  end;
  undefine outbound[OUTBOUND_DEPTH - 1];
  outbound_count := outbound_count - 1;
end;

procedure PushL2(item: L2Request);
begin
  assert l2_input_count < L2_INPUT_DEPTH "L2 input overflows";
  l2_input[l2_input_count] := item;
  l2_input_count := l2_input_count + 1;
end;

function CurrentL2Requests(): 0..L2_INPUT_DEPTH;
var count: 0..L2_INPUT_DEPTH;
begin
  count := 0;
  for i := 0 to L2_INPUT_DEPTH - 1 do
    if i < l2_input_count then
      if l2_input[i].epoch = epoch then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function EntryOwners(e: Entry): 0..QUEUE_DEPTH + OUTBOUND_DEPTH;
var count: 0..QUEUE_DEPTH + OUTBOUND_DEPTH;
begin
  count := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].kind = STORE then
        if queue[i].entry = e then
          count := count + 1;
        end;
      end;
    end;
  end;
  for i := 0 to OUTBOUND_DEPTH - 1 do
    if i < outbound_count then
      if !outbound[i].read then
        if outbound[i].entry = e then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- quiescence
function Quiet(): boolean;
begin
  return queue_count = 0
       & outbound_count = 0
       & fill_fifo_count = 0
       & l2_input_count = 0
       & l2_fill_count = 0
       & l2_ack_count = 0
       & (forall m: Miss do !misses[m].busy end)
       & (forall e: Entry do !store_buffer[e].busy end)
       & link_up
       & request_credits = REQUEST_CREDITS
       & l2_fill_credits = FILL_CREDITS
       & agent_count = 0
       & system_count = 0;
end;

-- Start from a link that is up with every credit home, and a cache that is cold or warm.
ruleset warm: 0..3 do
startstate "start"
begin
  undefine queue;
  queue_count := 0;
  for e: Entry do
    undefine store_buffer[e];
    store_buffer[e].busy := false;
  end;
  for m: Miss do
    undefine misses[m];
    misses[m].busy := false;
  end;
  for l: Line do
    undefine cache[l];
    cache[l].valid := MaskHalves(warm);
    for h: Half do
      if cache[l].valid[h] then
        cache[l].data[h] := 0;
      end;
      memory[l][h] := 0;
      floor[l][h] := 0;
      for v: Value do
        position[l][h][v] := 0;
      end;
      position[l][h][0] := 1;
      next_position[l][h] := 2;
    end;
  end;
  agent_count := 0;
  system_count := 0;
  undefine outbound;
  outbound_count := 0;
  request_credits := REQUEST_CREDITS;
  undefine fill_fifo;
  fill_fifo_count := 0;
  link_up := true;
  epoch := 0;
  undefine l2_input;
  l2_input_count := 0;
  l2_fill_credits := FILL_CREDITS;
  undefine l2_fills;
  l2_fill_count := 0;
  undefine l2_acks;
  l2_ack_count := 0;
  ops_issued := 0;
  outside_writes := 0;
  resets := 0;
  for o: Op do
    store_unlanded[o] := false;
  end;
  last_store_op := 0;
end;
end;

-- LSU requests

function CanAccept(): boolean;
begin
  return queue_count < QUEUE_DEPTH
       & ops_issued < OP_LIMIT
       & agent_count + QUEUE_DEPTH <= COUNTER_MAX;
end;

ruleset line: Line; mask: 0..3 do
  rule "accept load"
    CanAccept()
  ==>
  var request: Request;
  begin
    ops_issued := ops_issued + 1;
    request.kind := LOAD;
    request.line := line;
    request.halves := MaskHalves(mask);
    request.op := ops_issued;
    request.watch := LiveEntries();
    request.floor := floor[line];
    queue[queue_count] := request;
    queue_count := queue_count + 1;
  end;
end;

ruleset line: Line; mask: 0..3; scope: Scope do
  rule "accept store"
    CanAccept() & (exists e: Entry do !store_buffer[e].busy end)
  ==>
  var request: Request;
      chosen: Entry;
  begin
    ops_issued := ops_issued + 1;
    for e: Entry do
      if !store_buffer[e].busy then
        chosen := e;
      end;
    end;
    request.kind := STORE;
    request.line := line;
    request.halves := MaskHalves(mask);
    request.scope := scope;
    request.op := ops_issued;
    request.entry := chosen;
    request.watch := LiveEntries();

    store_buffer[chosen].busy := true;
    store_buffer[chosen].line := line;
    store_buffer[chosen].halves := request.halves;
    store_buffer[chosen].scope := scope;
    store_buffer[chosen].value := ops_issued;
    store_buffer[chosen].op := ops_issued;

    for h: Half do
      if request.halves[h] then
        floor[line][h] := ops_issued;
      end;
    end;
    if mask != 0 then
      store_unlanded[ops_issued] := true;
      if COUNT_AT_ACCEPT then
        CountStore(scope);
      end;
    end;

    queue[queue_count] := request;
    queue_count := queue_count + 1;
  end;
end;

-- An acquire makes every value that has landed so far the floor of later loads.
ruleset scope: Scope do
  rule "accept acquire"
    CanAccept()
  ==>
  begin
    ops_issued := ops_issued + 1;
    for l: Line do
      for h: Half do
        if position[l][h][floor[l][h]] != 0 then
          floor[l][h] := memory[l][h];
        end;
      end;
    end;
    undefine queue[queue_count];
    queue[queue_count].kind := ACQUIRE;
    queue[queue_count].scope := scope;
    queue[queue_count].op := ops_issued;
    queue_count := queue_count + 1;
  end;

  rule "accept release"
    CanAccept()
  ==>
  begin
    ops_issued := ops_issued + 1;
    undefine queue[queue_count];
    queue[queue_count].kind := RELEASE;
    queue[queue_count].scope := scope;
    queue[queue_count].op := ops_issued;
    queue_count := queue_count + 1;
  end;
end;

-- head of the request queue

rule "issue load"
  queue_count > 0
  & queue[0].kind = LOAD
  & !WatchHolds(queue[0])
  & (HalfCount(queue[0].halves) = 0 | LoadHits(queue[0]) | FreeMiss())
==>
var chosen: Miss;
    item: Outbound;
begin
  alias request: queue[0] do
    if HalfCount(request.halves) = 0 then
      -- empty mask returns at once with no data
    elsif LoadHits(request) then
      CheckLoad(request.line, request.halves, cache[request.line].data, request.floor);
    else
      for m: Miss do
        if !misses[m].busy then
          chosen := m;
        end;
      end;
      misses[chosen].install := !LineMissing(request.line);
      misses[chosen].busy := true;
      misses[chosen].line := request.line;
      misses[chosen].halves := request.halves;
      misses[chosen].stale := false;
      misses[chosen].floor := request.floor;
      undefine item;
      item.read := true;
      item.miss := chosen;
      PushOutbound(item);
    end;
  end;
  PopQueue();
end;

rule "issue store"
  queue_count > 0
  & queue[0].kind = STORE
  & !WatchHolds(queue[0])
==>
var item: Outbound;
begin
  alias request: queue[0] do
    for h: Half do
      if request.halves[h] & cache[request.line].valid[h] then
        cache[request.line].data[h] := store_buffer[request.entry].value;
      end;
    end;
    if STORE_MARKS_FILL_STALE then
      for m: Miss do
        if misses[m].busy & misses[m].line = request.line then
          misses[m].stale := true;
        end;
      end;
    end;
    if HalfCount(request.halves) = 0 then
      RetireEntry(request.entry);
    else
      if !COUNT_AT_ACCEPT then
        CountStore(request.scope);
      end;
      undefine item;
      item.read := false;
      item.entry := request.entry;
      PushOutbound(item);
    end;
  end;
  PopQueue();
end;

rule "issue acquire"
  queue_count > 0 & queue[0].kind = ACQUIRE
==>
begin
  for l: Line do
    undefine cache[l];
    for h: Half do
      cache[l].valid[h] := false;
    end;
  end;
  if ACQUIRE_MARKS_FILL_STALE then
    for m: Miss do
      if misses[m].busy then
        misses[m].stale := true;
      end;
    end;
  end;
  PopQueue();
end;

-- Both scopes order every older store, so the check is on all of them.
rule "grant release"
  queue_count > 0
  & queue[0].kind = RELEASE
  & (queue[0].scope = AGENT | SYSTEM_RELEASE_WAITS_FOR_AGENT -> agent_count = 0)
  & (queue[0].scope = SYSTEM & !SYSTEM_RELEASE_WAITS_FOR_AGENT -> system_count = 0)
==>
begin
  for o: Op do
    if o < queue[0].op then
      assert !store_unlanded[o] "release passes an older store";
    end;
  end;
  PopQueue();
end;

-- outbound queue in slot order

rule "send read"
  outbound_count > 0 & outbound[0].read & request_credits >= 1
==>
var item: L2Request;
begin
  alias miss: misses[outbound[0].miss] do
    undefine item;
    item.read := true;
    item.line := miss.line;
    item.halves := miss.halves;
    item.miss := outbound[0].miss;
    item.epoch := epoch;
    PushL2(item);
  end;
  request_credits := request_credits - 1;
  PopOutbound();
end;

-- A store's beats go back to back once the credits for all of them are held.
rule "send store"
  outbound_count > 0
  & !outbound[0].read
  & request_credits >= HalfCount(store_buffer[outbound[0].entry].halves)
==>
var item: L2Request;
    remaining: 0..HALF_COUNT;
begin
  alias entry: store_buffer[outbound[0].entry] do
    remaining := HalfCount(entry.halves);
    for h: Half do
      if entry.halves[h] then
        remaining := remaining - 1;
        undefine item;
        item.read := false;
        item.line := entry.line;
        item.half := h;
        item.last := (remaining = 0);
        item.scope := entry.scope;
        item.value := entry.value;
        item.op := entry.op;
        item.epoch := epoch;
        PushL2(item);
        request_credits := request_credits - 1;
      end;
    end;
  end;
  RetireEntry(outbound[0].entry);
  PopOutbound();
end;

-- L2

rule "L2 serves request"
  l2_input_count > 0
==>
var beat: FillBeat;
    ack: Ack;
    respond: boolean;
begin
  alias item: l2_input[0] do
    respond := (item.epoch = epoch) | !LINK_DROPS_OLD_RESPONSES;
    if item.epoch = epoch then
      assert request_credits < REQUEST_CREDITS "request credit beyond the grant";
      request_credits := request_credits + 1;
    end;
    if item.read then
      for h: Half do
        if item.halves[h] & respond then
          assert l2_fill_count < FILL_QUEUE_DEPTH "L2 fill queue overflows";
          beat.miss := item.miss;
          beat.half := h;
          beat.value := memory[item.line][h];
          beat.epoch := item.epoch;
          l2_fills[l2_fill_count] := beat;
          l2_fill_count := l2_fill_count + 1;
        end;
      end;
    else
      assert item.op >= last_store_op "stores reach the L2 out of order";
      last_store_op := item.op;
      Land(item.line, item.half, item.value);
      if item.last then
        store_unlanded[item.op] := false;
        ack.scope := item.scope;
        ack.epoch := item.epoch;
        if respond & link_up then
          ReceiveAck(ack);
        elsif respond then
          assert l2_ack_count < ACK_QUEUE_DEPTH "L2 acknowledgment queue overflows";
          l2_acks[l2_ack_count] := ack;
          l2_ack_count := l2_ack_count + 1;
        end;
      end;
    end;
  end;
  for i := 0 to L2_INPUT_DEPTH - 2 do
    l2_input[i] := l2_input[i + 1];
  end;
  undefine l2_input[L2_INPUT_DEPTH - 1];
  l2_input_count := l2_input_count - 1;
end;

ruleset line: Line; h: Half do
  rule "outside write"
    outside_writes < OUTSIDE_WRITE_LIMIT
  ==>
  begin
    outside_writes := outside_writes + 1;
    Land(line, h, OP_LIMIT + outside_writes);
  end;
end;

-- A beat that no miss register waits for is an error.
rule "L2 sends fill beat"
  link_up & l2_fill_credits > 0 & l2_fill_count > 0
==>
begin
  alias beat: l2_fills[0] do
    assert beat.epoch = epoch "fill for a request from before the link fell";
    assert misses[beat.miss].busy "fill for an idle miss register";
    assert misses[beat.miss].halves[beat.half] "fill beat for a half not asked";
    for i := 0 to FILL_CREDITS - 1 do
      if i < fill_fifo_count then
        assert !(fill_fifo[i].miss = beat.miss & fill_fifo[i].half = beat.half)
          "fill beat repeated";
      end;
    end;
    assert fill_fifo_count < FILL_CREDITS "fill FIFO overflows";
    fill_fifo[fill_fifo_count] := beat;
    fill_fifo_count := fill_fifo_count + 1;
  end;
  l2_fill_credits := l2_fill_credits - 1;
  for i := 0 to FILL_QUEUE_DEPTH - 2 do
    l2_fills[i] := l2_fills[i + 1];
  end;
  undefine l2_fills[FILL_QUEUE_DEPTH - 1];
  l2_fill_count := l2_fill_count - 1;
end;

rule "L2 sends held acknowledgment"
  link_up & l2_ack_count > 0
==>
begin
  ReceiveAck(l2_acks[0]);
  for i := 0 to ACK_QUEUE_DEPTH - 2 do
    l2_acks[i] := l2_acks[i + 1];
  end;
  undefine l2_acks[ACK_QUEUE_DEPTH - 1];
  l2_ack_count := l2_ack_count - 1;
end;

-- fill slot, taken once every beat of the fill is in the FIFO
rule "fill slot"
  fill_fifo_count > 0
  & fill_fifo_count >= HalfCount(misses[fill_fifo[0].miss].halves)
==>
var data: Data;
    beats: 0..HALF_COUNT;
    m: Miss;
begin
  m := fill_fifo[0].miss;
  beats := HalfCount(misses[m].halves);
  undefine data;
  for i := 0 to HALF_COUNT - 1 do
    if i < beats then
      assert fill_fifo[i].miss = m "another fill between the beats of one fill";
      data[fill_fifo[i].half] := fill_fifo[i].value;
    end;
  end;
  for i := 0 to FILL_CREDITS - 1 do
    if i + beats < FILL_CREDITS then
      fill_fifo[i] := fill_fifo[i + beats];
    else
      undefine fill_fifo[i];
    end;
  end;
  fill_fifo_count := fill_fifo_count - beats;
  assert l2_fill_credits + beats <= FILL_CREDITS "fill credit beyond the FIFO depth";
  l2_fill_credits := l2_fill_credits + beats;

  alias miss: misses[m] do
    if miss.install & !miss.stale then
      for h: Half do
        if miss.halves[h] then
          cache[miss.line].valid[h] := true;
          cache[miss.line].data[h] := data[h];
        end;
      end;
    end;
    CheckLoad(miss.line, miss.halves, data, miss.floor);
  end;
  undefine misses[m];
  misses[m].busy := false;
end;

-- core reset and link

rule "core reset"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  epoch := epoch + 1;
  link_up := false;

  undefine queue;
  queue_count := 0;
  for e: Entry do
    undefine store_buffer[e];
    store_buffer[e].busy := false;
  end;
  for m: Miss do
    undefine misses[m];
    misses[m].busy := false;
  end;
  for l: Line do
    undefine cache[l];
    for h: Half do
      cache[l].valid[h] := false;
    end;
  end;
  agent_count := 0;
  system_count := 0;
  undefine outbound;
  outbound_count := 0;
  request_credits := 0;
  undefine fill_fifo;
  fill_fifo_count := 0;

  -- L2 side of the link contract
  l2_fill_credits := 0;
  if LINK_DROPS_OLD_RESPONSES then
    undefine l2_fills;
    l2_fill_count := 0;
    undefine l2_acks;
    l2_ack_count := 0;
  end;

  -- Forget lost stores, so later loads may see anything that has landed.
  for l: Line do
    for h: Half do
      floor[l][h] := memory[l][h];
    end;
  end;
  for o: Op do
    store_unlanded[o] := false;
  end;
end;

-- Give up the remaining resets, so a reset cannot hide a deadlock.
rule "no further reset"
  resets < RESET_LIMIT
==>
begin
  resets := RESET_LIMIT;
end;

rule "link up"
  !link_up
==>
begin
  link_up := true;
  request_credits := REQUEST_CREDITS;
  l2_fill_credits := FILL_CREDITS;
end;

-- properties

invariant "request credits conserved"
  link_up -> request_credits + CurrentL2Requests() = REQUEST_CREDITS;

invariant "fill credits conserved"
  link_up -> l2_fill_credits + fill_fifo_count = FILL_CREDITS;

invariant "one installing miss register per line"
  forall m1: Miss do forall m2: Miss do
    (m1 != m2 & misses[m1].busy & misses[m2].busy & misses[m1].line = misses[m2].line)
      -> !(misses[m1].install & misses[m2].install)
  end end;

invariant "every busy store entry has one owner"
  forall e: Entry do
    store_buffer[e].busy -> EntryOwners(e) = 1
  end;

invariant "system count within agent count"
  system_count <= agent_count;

-- Only a quiet block may have nothing to do, which the checker's stuck-state search enforces.
rule "quiet"
  Quiet()
==>
begin
end;
