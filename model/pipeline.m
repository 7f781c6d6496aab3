-- L1 data cache pipeline model

const
  -- sizes
  WAY_COUNT: 2;
  LINE_COUNT: 3;
  SECTOR_COUNT: 2;
  BYTE_COUNT: 2;
  MISS_COUNT: 3;
  STORE_DEPTH: 2;
  QUEUE_DEPTH: 2;
  REQUEST_CREDITS: 2;
  FILL_CREDITS: 2;
  COUNTER_MAX: 3;
  OP_LIMIT: 3;
  PARITY_ERROR_LIMIT: 1;

  -- Each rule can be switched off to show the failure that it prevents.
  SAME_LINE_WAIT: true;
  WATCH_OLDER_ENTRIES_ONLY: true;
  COUNT_STAGED_LOADS: true;
  TAG_BYPASS: true;
  TAG_BYPASS_PREVIOUS: true;
  UPDATE_PER_SECTOR: true;
  SKIP_PENDING_WAYS: true;
  FILL_CHECKS_WAY: true;
  REGULAR_INSTALL_CLEARS_CLASS: true;
  PARITY_MISS_PER_WAY: true;

  -- derived sizes
  OUTBOUND_DEPTH: MISS_COUNT + STORE_DEPTH;
  L2_FILL_DEPTH: MISS_COUNT * SECTOR_COUNT;
  NO_WAY: WAY_COUNT;

type
  Way: 0..WAY_COUNT - 1;
  WayChoice: 0..WAY_COUNT;
  Line: scalarset(LINE_COUNT);
  Sector: 0..SECTOR_COUNT - 1;
  Byte: 0..BYTE_COUNT - 1;
  SectorSet: array[Sector] of boolean;
  ByteMask: array[Sector] of array[Byte] of boolean;
  Value: 0..OP_LIMIT;
  SectorData: array[Byte] of Value;
  LineData: array[Sector] of SectorData;
  Gen: 0..OP_LIMIT;
  Op: 1..OP_LIMIT;
  Miss: scalarset(MISS_COUNT);
  Entry: scalarset(STORE_DEPTH);
  Scope: enum { AGENT, SYSTEM };
  SlotKind: enum { LOAD, STORE, UPDATE, FILL, ACQUIRE, RELEASE };
  Event: enum { NO_EVENT, FILL_BEAT, ACK };
  UpdateState: enum { NO_UPDATE, READING, READY, UPDATING };

  -- Ghost fields (expect, gen_*, known_*) record what a load may return.
  Request: record
    kind: SlotKind;
    constant: boolean;
    line: Line;
    sectors: SectorSet;
    bytes: ByteMask;
    scope: Scope;
    op: Op;
    entry: Entry;
    watch: array[Entry] of boolean;
    expect: LineData;
    gen_agent: Gen;
    gen_system: Gen;
  end;

  StoreEntry: record
    busy: boolean;
    line: Line;
    bytes: ByteMask;
    value: Value;
    slotted: boolean;
    beats_sent: boolean;
    update: UpdateState;
    merge: SectorSet;
    merged: LineData;
  end;

  MissRegister: record
    busy: boolean;
    line: Line;
    sectors: SectorSet;
    constant: boolean;
    install: boolean;
    stale: boolean;
    way: Way;
    expect: LineData;
    read_agent: Gen;
    read_system: Gen;
  end;

  Slot: record
    busy: boolean;
    kind: SlotKind;
    constant: boolean;
    line: Line;
    sectors: SectorSet;
    bytes: ByteMask;
    value: Value;
    scope: Scope;
    entry: Entry;
    miss: Miss;
    sector: Sector;
    last: boolean;
    beat: SectorData;
    expect: LineData;
    gen_agent: Gen;
    gen_system: Gen;
    tags: array[Way] of Line;
    hit: boolean;
    way: Way;
    install: boolean;
    write: SectorSet;
    read: SectorSet;
    merged: LineData;
    data: LineData;
    known_constant: SectorSet;
    known_agent: array[Sector] of Gen;
    known_system: array[Sector] of Gen;
  end;

  Outbound: record
    read: boolean;
    miss: Miss;
    entry: Entry;
    sent: SectorSet;
    started: boolean;
  end;

  FillBeat: record
    miss: Miss;
    sector: Sector;
    data: SectorData;
  end;

var
  -- request stage and store buffer
  queue: array[0..QUEUE_DEPTH - 1] of Request;
  queue_count: 0..QUEUE_DEPTH;
  store_buffer: array[Entry] of StoreEntry;
  agent_count: 0..COUNTER_MAX;

  -- pipeline stages after edges 1, 2 and 3, and the return
  stage: array[1..3] of Slot;
  return_busy: boolean;
  skid_busy: boolean;
  stall: boolean;
  fill_beats_left: 0..SECTOR_COUNT;

  -- tables of the one set
  tags: array[Way] of Line;
  valid: array[Way] of SectorSet;
  class: array[Way] of boolean;
  lru: Way;
  data: array[Way] of LineData;
  fill_register: array[Sector] of SectorData;
  misses: array[Miss] of MissRegister;

  -- tag write registers, the pending one and the one before it
  write_valid: boolean;
  write_way: Way;
  write_tag: Line;
  previous_valid: boolean;
  previous_way: Way;
  previous_tag: Line;

  -- L2 link
  outbound: array[0..OUTBOUND_DEPTH - 1] of Outbound;
  outbound_count: 0..OUTBOUND_DEPTH;
  request_credits: 0..REQUEST_CREDITS;
  fill_fifo: array[0..FILL_CREDITS - 1] of FillBeat;
  fill_fifo_count: 0..FILL_CREDITS;

  -- L2
  memory: array[Line] of LineData;
  l2_fills: array[0..L2_FILL_DEPTH - 1] of FillBeat;
  l2_fill_count: 0..L2_FILL_DEPTH;
  l2_fill_credits: 0..FILL_CREDITS;
  l2_credits_owed: 0..REQUEST_CREDITS;
  l2_acks: 0..COUNTER_MAX;

  -- program order and what each cached sector holds
  shadow: array[Line] of LineData;
  ops_issued: 0..OP_LIMIT;
  accepted_agent: Gen;
  accepted_system: Gen;
  applied_agent: Gen;
  applied_system: Gen;
  sector_constant: array[Way] of SectorSet;
  sector_agent: array[Way] of array[Sector] of Gen;
  sector_system: array[Way] of array[Sector] of Gen;
  parity_errors: 0..PARITY_ERROR_LIMIT;
  presented: Request;
  presented_valid: boolean;
  finished: boolean;

-- small helpers

function Other(w: Way): Way;
begin
  return WAY_COUNT - 1 - w;
end;

function AnySector(sectors: SectorSet): boolean;
begin
  return exists s: Sector do sectors[s] end;
end;

function FullSector(bytes: ByteMask; s: Sector): boolean;
begin
  return forall b: Byte do bytes[s][b] end;
end;

function Touched(bytes: ByteMask): SectorSet;
var sectors: SectorSet;
begin
  for s: Sector do
    sectors[s] := exists b: Byte do bytes[s][b] end;
  end;
  return sectors;
end;

function HasValid(w: Way): boolean;
begin
  return exists s: Sector do valid[w][s] end;
end;

function SectorCount(sectors: SectorSet): 0..SECTOR_COUNT;
var count: 0..SECTOR_COUNT;
begin
  count := 0;
  for s: Sector do
    if sectors[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeMisses(): 0..MISS_COUNT;
var count: 0..MISS_COUNT;
begin
  count := 0;
  for m: Miss do
    if !misses[m].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A lookup takes the pending tag write, then the one written at the edge of its read.
function TagMatches(slot: Slot; w: Way; line: Line): boolean;
begin
  if TAG_BYPASS & write_valid & write_way = w then
    return write_tag = line;
  end;
  if TAG_BYPASS & TAG_BYPASS_PREVIOUS & previous_valid & previous_way = w then
    return previous_tag = line;
  end;
  if isundefined(slot.tags[w]) then
    return false;
  end;
  return slot.tags[w] = line;
end;

function Pending(w: Way): boolean;
begin
  return exists m: Miss do
    misses[m].busy & misses[m].install & !misses[m].stale & misses[m].way = w
  end;
end;

function LineMissing(line: Line): boolean;
begin
  return exists m: Miss do misses[m].busy & misses[m].line = line end;
end;

function Watching(request: Request): boolean;
begin
  if !SAME_LINE_WAIT then
    return false;
  end;
  if WATCH_OLDER_ENTRIES_ONLY then
    return exists e: Entry do
      request.watch[e] & store_buffer[e].busy & store_buffer[e].line = request.line
    end;
  else
    return exists e: Entry do
      store_buffer[e].busy & store_buffer[e].line = request.line
      & !(request.kind = STORE & request.entry = e)
    end;
  end;
end;

procedure ClearWay(w: Way);
begin
  for s: Sector do
    valid[w][s] := false;
    undefine data[w][s];
    undefine sector_constant[w][s];
    undefine sector_agent[w][s];
    undefine sector_system[w][s];
  end;
end;

procedure ClearSlot(var slot: Slot);
begin
  undefine slot;
  slot.busy := false;
end;

-- data checks at the return

procedure CheckReturn(slot: Slot; sectors: SectorSet; returned: LineData);
begin
  for s: Sector do
    if sectors[s] then
      for b: Byte do
        assert returned[s][b] = slot.expect[s][b] "load returns wrong data";
      end;
      if slot.known_constant[s] then
        assert slot.known_system[s] >= slot.gen_system
          "load returns constant data fetched before a system acquire";
      else
        assert slot.known_agent[s] >= slot.gen_agent
          "load returns data fetched before an acquire";
      end;
    end;
  end;
end;

-- quiet block

function Quiet(): boolean;
begin
  return queue_count = 0
       & !presented_valid
       & (forall i: 1..3 do !stage[i].busy end)
       & !return_busy & !skid_busy
       & (forall m: Miss do !misses[m].busy end)
       & (forall e: Entry do !store_buffer[e].busy end)
       & outbound_count = 0
       & fill_fifo_count = 0
       & l2_fill_count = 0
       & l2_acks = 0
       & l2_credits_owed = 0
       & agent_count = 0;
end;

-- start states: a cold set or a warm one

procedure Start(warm: 0..1);
begin
  undefine queue;
  queue_count := 0;
  for e: Entry do
    undefine store_buffer[e];
    store_buffer[e].busy := false;
  end;
  agent_count := 0;
  for i: 1..3 do
    ClearSlot(stage[i]);
  end;
  return_busy := false;
  skid_busy := false;
  stall := false;
  fill_beats_left := 0;

  undefine tags;
  for w: Way do
    ClearWay(w);
    class[w] := false;
  end;
  lru := 0;
  write_valid := false;
  undefine write_way;
  undefine write_tag;
  previous_valid := false;
  undefine previous_way;
  undefine previous_tag;
  undefine fill_register;
  for m: Miss do
    undefine misses[m];
    misses[m].busy := false;
  end;

  undefine outbound;
  outbound_count := 0;
  request_credits := REQUEST_CREDITS;
  undefine fill_fifo;
  fill_fifo_count := 0;

  for l: Line do
    for s: Sector do
      for b: Byte do
        memory[l][s][b] := 0;
        shadow[l][s][b] := 0;
      end;
    end;
  end;
  undefine l2_fills;
  l2_fill_count := 0;
  l2_fill_credits := FILL_CREDITS;
  l2_credits_owed := 0;
  l2_acks := 0;

  ops_issued := 0;
  accepted_agent := 0;
  accepted_system := 0;
  applied_agent := 0;
  applied_system := 0;
  parity_errors := 0;
  undefine presented;
  presented_valid := false;
  finished := false;

  -- Warm way 0 with sector 0 of a constant line, and way 1 with the whole of
  -- a regular line.
  if warm != 0 then
    for l: Line do
      if isundefined(tags[0]) then
        tags[0] := l;
      elsif isundefined(tags[1]) then
        tags[1] := l;
      end;
    end;
    class[0] := true;
    class[1] := false;
    for w: Way do
      for s: Sector do
        if w = 1 | s = 0 then
          valid[w][s] := true;
          for b: Byte do
            data[w][s][b] := 0;
          end;
          sector_constant[w][s] := class[w];
          sector_agent[w][s] := 0;
          sector_system[w][s] := 0;
        end;
      end;
    end;
  end;
end;

ruleset warm: 0..1 do
  startstate "start"
  begin
    Start(warm);
  end;
end;

-- edge 2: lookup, tables and miss registers

procedure Lookup(var slot: Slot; error_way: WayChoice; var tag_write: boolean;
                 var tag_way: Way; var tag_line: Line);
var match: WayChoice;
    victim: WayChoice;
    chosen: Miss;
    item: Outbound;
    any_error: boolean;
begin
  any_error := (error_way != NO_WAY);
  if any_error then
    ClearWay(error_way);
  end;

  -- compare every way but one that reads bad parity
  match := NO_WAY;
  if slot.kind = LOAD | slot.kind = STORE | slot.kind = UPDATE then
    if !(slot.kind = LOAD & !AnySector(slot.sectors)) then
      for w: Way do
        if w != error_way & TagMatches(slot, w, slot.line) then
          match := w;
        end;
      end;
    end;
  end;
  if !PARITY_MISS_PER_WAY & any_error then
    match := NO_WAY;
  end;

  switch slot.kind
  case LOAD:
    if !AnySector(slot.sectors) then
      slot.hit := true;
    elsif match != NO_WAY & (forall s: Sector do !slot.sectors[s] | valid[match][s] end) then
      slot.hit := true;
      slot.way := match;
      lru := Other(match);
    else
      slot.hit := false;
      assert FreeMisses() > 0 "no free miss register for a missing load";
      for m: Miss do
        if !misses[m].busy then
          chosen := m;
        end;
      end;
      misses[chosen].install := false;
      if LineMissing(slot.line) then
        -- a return-only fill behind another miss to the line
      elsif match != NO_WAY then
        misses[chosen].install := true;
        misses[chosen].way := match;
      else
        victim := NO_WAY;
        if any_error & !(SKIP_PENDING_WAYS & Pending(error_way)) then
          victim := error_way;
        end;
        for w: Way do
          if victim = NO_WAY & !HasValid(w) & !(SKIP_PENDING_WAYS & Pending(w)) then
            victim := w;
          end;
        end;
        if victim = NO_WAY then
          if !(SKIP_PENDING_WAYS & Pending(lru)) then
            victim := lru;
          elsif !(SKIP_PENDING_WAYS & Pending(Other(lru))) then
            victim := Other(lru);
          end;
        end;
        if victim != NO_WAY then
          class[victim] := slot.constant;
          ClearWay(victim);
          lru := Other(victim);
          tag_write := true;
          tag_way := victim;
          tag_line := slot.line;
          misses[chosen].install := true;
          misses[chosen].way := victim;
        end;
      end;
      misses[chosen].busy := true;
      misses[chosen].line := slot.line;
      misses[chosen].sectors := slot.sectors;
      misses[chosen].constant := slot.constant;
      misses[chosen].stale := false;
      misses[chosen].expect := slot.expect;
      misses[chosen].read_agent := applied_agent;
      misses[chosen].read_system := applied_system;
      undefine item;
      item.read := true;
      item.miss := chosen;
      assert outbound_count < OUTBOUND_DEPTH "outbound queue overflows";
      outbound[outbound_count] := item;
      outbound_count := outbound_count + 1;
    end;

  case STORE:
    for s: Sector do
      slot.write[s] := false;
      slot.read[s] := false;
      if match != NO_WAY & slot.sectors[s] then
        if valid[match][s] then
          if FullSector(slot.bytes, s) then
            slot.write[s] := true;
          else
            slot.read[s] := true;
          end;
        end;
      end;
    end;
    if match != NO_WAY then
      slot.way := match;
    end;
    alias entry: store_buffer[slot.entry] do
      entry.slotted := true;
      entry.merge := slot.read;
      if AnySector(slot.read) then
        entry.update := READING;
      else
        entry.update := NO_UPDATE;
      end;
    end;
    for m: Miss do
      if misses[m].busy & misses[m].line = slot.line then
        misses[m].stale := true;
      end;
    end;
    undefine item;
    item.read := false;
    item.entry := slot.entry;
    item.started := false;
    for s: Sector do
      item.sent[s] := !slot.sectors[s];
    end;
    assert outbound_count < OUTBOUND_DEPTH "outbound queue overflows";
    outbound[outbound_count] := item;
    outbound_count := outbound_count + 1;

  -- Write each merged sector that is still valid.
  case UPDATE:
    for s: Sector do
      slot.write[s] := match != NO_WAY & slot.read[s];
      if slot.write[s] then
        slot.write[s] := valid[match][s];
      end;
    end;
    if !UPDATE_PER_SECTOR & match != NO_WAY then
      if !(forall s: Sector do !slot.sectors[s] | valid[match][s] end) then
        for s: Sector do
          slot.write[s] := false;
        end;
      end;
    end;
    if match != NO_WAY then
      slot.way := match;
    end;
    store_buffer[slot.entry].update := NO_UPDATE;
    undefine store_buffer[slot.entry].merge;
    undefine store_buffer[slot.entry].merged;

  case FILL:
    alias miss: misses[slot.miss] do
      slot.install := miss.install & !miss.stale;
      if slot.install & FILL_CHECKS_WAY then
        slot.install := TagMatches(slot, miss.way, miss.line);
      end;
      if slot.install then
        slot.way := miss.way;
      end;
      if slot.last then
        if slot.install then
          for s: Sector do
            if miss.sectors[s] then
              valid[miss.way][s] := true;
              sector_constant[miss.way][s] := miss.constant;
              sector_agent[miss.way][s] := miss.read_agent;
              sector_system[miss.way][s] := miss.read_system;
            end;
          end;
          if !miss.constant & REGULAR_INSTALL_CLEARS_CLASS then
            class[miss.way] := false;
          end;
        end;
        slot.line := miss.line;
        slot.sectors := miss.sectors;
        slot.expect := miss.expect;
        slot.gen_agent := 0;
        slot.gen_system := 0;
        for s: Sector do
          slot.known_constant[s] := false;
          slot.known_agent[s] := miss.read_agent;
          slot.known_system[s] := miss.read_system;
        end;
        undefine misses[slot.miss];
        misses[slot.miss].busy := false;
      end;
    end;

  case ACQUIRE:
    for w: Way do
      if slot.scope = SYSTEM | !class[w] then
        ClearWay(w);
      end;
    end;
    for m: Miss do
      if misses[m].busy & (slot.scope = SYSTEM | !misses[m].constant) then
        misses[m].stale := true;
      end;
    end;
    applied_agent := applied_agent + 1;
    if slot.scope = SYSTEM then
      applied_system := applied_system + 1;
    end;

  case RELEASE:
  end;

  undefine slot.tags;
end;

-- A slot with nothing left to do after edge 2 becomes a bubble.
function LaterWork(slot: Slot): boolean;
begin
  switch slot.kind
  case LOAD:
    return slot.hit;
  case STORE:
    return AnySector(slot.write) | AnySector(slot.read);
  case UPDATE:
    return AnySector(slot.write);
  case FILL:
    return true;
  else
    return false;
  end;
end;

-- edge 3: data SRAMs and fill registers

procedure Access(var slot: Slot);
begin
  switch slot.kind
  case LOAD:
    if slot.hit & AnySector(slot.sectors) then
      for s: Sector do
        if slot.sectors[s] then
          slot.data[s] := data[slot.way][s];
          slot.known_constant[s] := sector_constant[slot.way][s];
          slot.known_agent[s] := sector_agent[slot.way][s];
          slot.known_system[s] := sector_system[slot.way][s];
        end;
      end;
    end;

  case STORE:
    for s: Sector do
      if slot.write[s] then
        for b: Byte do
          data[slot.way][s][b] := slot.value;
        end;
      end;
      if slot.read[s] then
        for b: Byte do
          if slot.bytes[s][b] then
            store_buffer[slot.entry].merged[s][b] := slot.value;
          else
            store_buffer[slot.entry].merged[s][b] := data[slot.way][s][b];
          end;
        end;
      end;
    end;
    if AnySector(slot.read) then
      store_buffer[slot.entry].update := READY;
    end;

  case UPDATE:
    for s: Sector do
      if slot.write[s] then
        data[slot.way][s] := slot.merged[s];
      end;
    end;

  case FILL:
    fill_register[slot.sector] := slot.beat;
    if slot.install then
      data[slot.way][slot.sector] := slot.beat;
    end;

  else
  end;
  undefine slot.bytes;
  undefine slot.value;
  undefine slot.entry;
  undefine slot.beat;
  undefine slot.way;
  undefine slot.install;
  undefine slot.write;
  undefine slot.read;
  undefine slot.merged;
end;

-- edge 4: return register and skid entry

procedure Deliver(slot: Slot);
var returned: LineData;
begin
  if slot.kind = LOAD then
    if !slot.hit then
      return;
    end;
    if AnySector(slot.sectors) then
      CheckReturn(slot, slot.sectors, slot.data);
    end;
  elsif slot.kind = FILL & slot.last then
    for s: Sector do
      if slot.sectors[s] then
        returned[s] := fill_register[s];
      end;
    end;
    CheckReturn(slot, slot.sectors, returned);
    undefine fill_register;
  else
    return;
  end;
  if !return_busy then
    return_busy := true;
  else
    assert !skid_busy "return overflows its skid entry";
    skid_busy := true;
  end;
end;

-- outbound queue: one request a cycle, in slot order

procedure SendOutbound();
var beat: FillBeat;
    sector: Sector;
    found: boolean;
begin
  if outbound_count = 0 then
    return;
  end;
  alias item: outbound[0] do
    if item.read then
      if request_credits = 0 then
        return;
      end;
      request_credits := request_credits - 1;
      l2_credits_owed := l2_credits_owed + 1;
      alias miss: misses[item.miss] do
        for s: Sector do
          if miss.sectors[s] then
            assert l2_fill_count < L2_FILL_DEPTH "L2 fill queue overflows";
            beat.miss := item.miss;
            beat.sector := s;
            beat.data := memory[miss.line][s];
            l2_fills[l2_fill_count] := beat;
            l2_fill_count := l2_fill_count + 1;
          end;
        end;
      end;
    else
      -- A store's beats go back to back once credits cover all of them.
      if !item.started then
        if request_credits < SECTOR_COUNT - SectorCount(item.sent) then
          return;
        end;
        item.started := true;
      end;
      found := false;
      for s: Sector do
        if !item.sent[s] & !found then
          sector := s;
          found := true;
        end;
      end;
      alias entry: store_buffer[item.entry] do
        for b: Byte do
          if entry.bytes[sector][b] then
            memory[entry.line][sector][b] := entry.value;
          end;
        end;
      end;
      item.sent[sector] := true;
      request_credits := request_credits - 1;
      l2_credits_owed := l2_credits_owed + 1;
      if exists s: Sector do !item.sent[s] end then
        return;
      end;
      store_buffer[item.entry].beats_sent := true;
      assert l2_acks < COUNTER_MAX "L2 acknowledgments overflow";
      l2_acks := l2_acks + 1;
    end;
  end;
  for i := 0 to OUTBOUND_DEPTH - 2 do
    outbound[i] := outbound[i + 1];
  end;
  undefine outbound[OUTBOUND_DEPTH - 1];
  outbound_count := outbound_count - 1;
end;

-- arbiter: fill beat, then store update, then the head of the queue

procedure PopFifo();
begin
  for i := 0 to FILL_CREDITS - 2 do
    fill_fifo[i] := fill_fifo[i + 1];
  end;
  undefine fill_fifo[FILL_CREDITS - 1];
  fill_fifo_count := fill_fifo_count - 1;
  l2_fill_credits := l2_fill_credits + 1;
end;

procedure PopQueue();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

function FillReady(): boolean;
begin
  if fill_beats_left > 0 then
    return true;
  end;
  if fill_fifo_count = 0 then
    return false;
  end;
  return fill_fifo_count >= SectorCount(misses[fill_fifo[0].miss].sectors);
end;

function UpdateReady(): boolean;
begin
  return exists e: Entry do store_buffer[e].busy & store_buffer[e].update = READY end;
end;

function HeadReady(): boolean;
var staged: 0..1;
begin
  if queue_count = 0 then
    return false;
  end;
  alias request: queue[0] do
    switch request.kind
    case LOAD:
      if Watching(request) then
        return false;
      end;
      if !AnySector(request.sectors) then
        return true;
      end;
      staged := 0;
      if COUNT_STAGED_LOADS & stage[1].busy then
        if stage[1].kind = LOAD then
          if AnySector(stage[1].sectors) then
            staged := 1;
          end;
        end;
      end;
      return FreeMisses() > staged;
    case STORE:
      return !Watching(request);
    case RELEASE:
      return agent_count = 0;
    else
      return true;
    end;
  end;
end;

procedure Arbitrate(var slot: Slot);
var beats: 0..SECTOR_COUNT;
    chosen: Entry;
begin
  ClearSlot(slot);
  if FillReady() then
    slot.busy := true;
    slot.kind := FILL;
    slot.miss := fill_fifo[0].miss;
    slot.sector := fill_fifo[0].sector;
    slot.beat := fill_fifo[0].data;
    if fill_beats_left = 0 then
      beats := SectorCount(misses[slot.miss].sectors);
      fill_beats_left := beats - 1;
    else
      assert fill_fifo[0].miss = stage[1].miss "another fill between the beats of one fill";
      fill_beats_left := fill_beats_left - 1;
    end;
    slot.last := (fill_beats_left = 0);
    PopFifo();
  elsif UpdateReady() then
    for e: Entry do
      if store_buffer[e].busy & store_buffer[e].update = READY then
        chosen := e;
      end;
    end;
    slot.busy := true;
    slot.kind := UPDATE;
    slot.entry := chosen;
    slot.line := store_buffer[chosen].line;
    slot.sectors := Touched(store_buffer[chosen].bytes);
    slot.read := store_buffer[chosen].merge;
    slot.merged := store_buffer[chosen].merged;
    store_buffer[chosen].update := UPDATING;
  elsif HeadReady() then
    alias request: queue[0] do
      slot.busy := true;
      slot.kind := request.kind;
      switch request.kind
      case LOAD:
        slot.constant := request.constant;
        slot.line := request.line;
        slot.sectors := request.sectors;
        slot.expect := request.expect;
        slot.gen_agent := request.gen_agent;
        slot.gen_system := request.gen_system;
      case STORE:
        slot.line := request.line;
        slot.sectors := request.sectors;
        slot.bytes := request.bytes;
        slot.entry := request.entry;
        slot.value := store_buffer[request.entry].value;
        assert agent_count < COUNTER_MAX "agent counter wraps";
        agent_count := agent_count + 1;
      case ACQUIRE:
        slot.scope := request.scope;
      else
      end;
    end;
    PopQueue();
  end;
  if slot.busy then
    slot.tags := tags;
  end;
end;

-- LSU request accepted at edge 0

function CanAccept(store: boolean): boolean;
begin
  return queue_count < QUEUE_DEPTH
       & agent_count + QUEUE_DEPTH <= COUNTER_MAX
       & (!store | exists e: Entry do !store_buffer[e].busy end);
end;

procedure Accept(request: Request);
var item: Request;
    chosen: Entry;
begin
  item := request;
  for e: Entry do
    item.watch[e] := store_buffer[e].busy;
  end;
  switch request.kind
  case LOAD:
    item.expect := shadow[request.line];
    item.gen_agent := accepted_agent;
    item.gen_system := accepted_system;
  case STORE:
    for e: Entry do
      if !store_buffer[e].busy then
        chosen := e;
      end;
    end;
    item.entry := chosen;
    alias entry: store_buffer[chosen] do
      undefine entry;
      entry.busy := true;
      entry.line := request.line;
      entry.bytes := request.bytes;
      entry.value := request.op;
      entry.slotted := false;
      entry.beats_sent := false;
      entry.update := NO_UPDATE;
    end;
    for s: Sector do
      for b: Byte do
        if request.bytes[s][b] then
          shadow[request.line][s][b] := request.op;
        end;
      end;
    end;
  case ACQUIRE:
    undefine item.watch;
    accepted_agent := accepted_agent + 1;
    if request.scope = SYSTEM then
      accepted_system := accepted_system + 1;
    end;
  case RELEASE:
    undefine item.watch;
  end;
  undefine item.op;
  queue[queue_count] := item;
  queue_count := queue_count + 1;
end;

-- one clock cycle

procedure Cycle(ready: boolean; event: Event; error_way: WayChoice);
var advance: boolean;
    accept: boolean;
    beat: FillBeat;
    next: Slot;
    tag_write: boolean;
    tag_way: Way;
    tag_line: Line;
begin
  tag_write := false;
  -- Credits for the requests of the last cycle come back now.
  request_credits := request_credits + l2_credits_owed;
  l2_credits_owed := 0;

  advance := !stall;
  accept := presented_valid;
  if accept then
    accept := CanAccept(presented.kind = STORE);
  end;

  SendOutbound();

  -- drain the return register
  if return_busy & ready then
    return_busy := skid_busy;
    skid_busy := false;
  end;

  if advance then
    -- edge 1 samples the tag SRAM before the edge-2 write
    Arbitrate(next);

    -- edge 4
    if stage[3].busy then
      Deliver(stage[3]);
    end;

    -- edge 3
    stage[3] := stage[2];
    if stage[3].busy then
      Access(stage[3]);
      if !(stage[3].kind = LOAD | (stage[3].kind = FILL & stage[3].last)) then
        ClearSlot(stage[3]);
      end;
    end;

    -- edge 2
    stage[2] := stage[1];
    if error_way != NO_WAY then
      parity_errors := parity_errors + 1;
    end;
    if stage[2].busy then
      Lookup(stage[2], error_way, tag_write, tag_way, tag_line);
      if !LaterWork(stage[2]) then
        ClearSlot(stage[2]);
      end;
    end;
    stage[1] := next;
  else
    -- A stalled slot reads its tags again and changes no state.
    if stage[1].busy then
      stage[1].tags := tags;
    end;
  end;

  -- Write the tag registered at the last edge 2, after this edge's read, even in a stall.
  if write_valid then
    tags[write_way] := write_tag;
  end;
  previous_valid := write_valid;
  if write_valid then
    previous_way := write_way;
    previous_tag := write_tag;
  else
    undefine previous_way;
    undefine previous_tag;
  end;

  -- register this edge's tag write
  write_valid := tag_write;
  if tag_write then
    write_way := tag_way;
    write_tag := tag_line;
  else
    undefine write_way;
    undefine write_tag;
  end;
  stall := skid_busy;

  -- L2 events
  switch event
  case FILL_BEAT:
    beat := l2_fills[0];
    assert misses[beat.miss].busy "fill for an idle miss register";
    assert misses[beat.miss].sectors[beat.sector] "fill beat for a sector not asked";
    assert fill_fifo_count < FILL_CREDITS "fill FIFO overflows";
    fill_fifo[fill_fifo_count] := beat;
    fill_fifo_count := fill_fifo_count + 1;
    l2_fill_credits := l2_fill_credits - 1;
    for i := 0 to L2_FILL_DEPTH - 2 do
      l2_fills[i] := l2_fills[i + 1];
    end;
    undefine l2_fills[L2_FILL_DEPTH - 1];
    l2_fill_count := l2_fill_count - 1;
  case ACK:
    assert agent_count > 0 "acknowledgment with the agent counter at zero";
    agent_count := agent_count - 1;
    l2_acks := l2_acks - 1;
  else
  end;

  if accept then
    Accept(presented);
    undefine presented;
    presented_valid := false;
  end;

  -- Retire finished store entries, and drop them from every watch list.
  for e: Entry do
    alias entry: store_buffer[e] do
      if entry.busy then
        if entry.slotted & entry.beats_sent & entry.update = NO_UPDATE then
          undefine entry;
          entry.busy := false;
          for i := 0 to QUEUE_DEPTH - 1 do
            if i < queue_count then
              if queue[i].kind = LOAD | queue[i].kind = STORE then
                queue[i].watch[e] := false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- LSU requests, held on the port until accepted

function Presentable(): boolean;
begin
  return !presented_valid & ops_issued < OP_LIMIT;
end;

procedure Present(request: Request);
begin
  ops_issued := ops_issued + 1;
  presented := request;
  presented.op := ops_issued;
  presented_valid := true;
end;

-- Loads touch both bytes of each sector in the mask, and mask 3 is empty.
ruleset line: Line; mask: 0..3; constant: boolean do
  rule "present load"
    Presentable() & !(constant & mask != 0)
  ==>
  var request: Request;
  begin
    undefine request;
    request.kind := LOAD;
    request.constant := constant;
    request.line := line;
    for s: Sector do
      request.sectors[s] := (mask = 2 | mask = s);
    end;
    Present(request);
  end;
end;

-- Store shapes: 0 byte 0 of sector 0, 1 byte 0 of sector 0 with sector 1 full.
ruleset line: Line; shape: 0..1 do
  rule "present store"
    Presentable()
  ==>
  var request: Request;
  begin
    undefine request;
    request.kind := STORE;
    request.line := line;
    for s: Sector do
      for b: Byte do
        request.bytes[s][b] := (s = 0 & b = 0) | (s = 1 & shape = 1);
      end;
    end;
    request.sectors := Touched(request.bytes);
    Present(request);
  end;
end;

ruleset scope: Scope do
  rule "present acquire"
    Presentable()
  ==>
  var request: Request;
  begin
    undefine request;
    request.kind := ACQUIRE;
    request.scope := scope;
    Present(request);
  end;
end;

rule "present release"
  Presentable()
==>
var request: Request;
begin
  undefine request;
  request.kind := RELEASE;
  Present(request);
end;

-- one clock cycle, with the VRF ready and at most one L2 event

function EventAllowed(event: Event): boolean;
begin
  switch event
  case FILL_BEAT:
    return l2_fill_count > 0 & l2_fill_credits > 0;
  case ACK:
    return l2_acks > 0;
  else
    return true;
  end;
end;

-- A lookup may read bad parity from a way that holds a valid sector.
function ErrorAllowed(error_way: WayChoice): boolean;
begin
  if error_way = NO_WAY then
    return true;
  end;
  if stall | !stage[1].busy | parity_errors >= PARITY_ERROR_LIMIT then
    return false;
  end;
  if stage[1].kind = LOAD then
    if !AnySector(stage[1].sectors) then
      return false;
    end;
  elsif stage[1].kind != STORE & stage[1].kind != UPDATE then
    return false;
  end;
  return HasValid(error_way);
end;

ruleset ready: boolean; event: Event; error_way: WayChoice do
  rule "cycle"
    (ready | return_busy) & EventAllowed(event) & ErrorAllowed(error_way)
  ==>
  begin
    Cycle(ready, event, error_way);
  end;
end;

-- Only a quiet block may stand still, which the checker's stutter search enforces.
rule "quiet"
  Quiet()
==>
begin
  finished := !finished;
end;

-- properties

-- A way holds the tag that is registered for it, ahead of the macro write.
function HoldsLine(w: Way; line: Line): boolean;
begin
  if write_valid & write_way = w then
    return write_tag = line;
  end;
  if isundefined(tags[w]) then
    return false;
  end;
  return tags[w] = line;
end;

invariant "a line lives in one way"
  forall w: Way do
    forall l: Line do
      (w != Other(w) & HasValid(w) & HasValid(Other(w)))
        -> !(HoldsLine(w, l) & HoldsLine(Other(w), l))
    end
  end;

invariant "an installing miss register owns its way"
  forall m: Miss do
    (misses[m].busy & misses[m].install & !misses[m].stale)
      -> HoldsLine(misses[m].way, misses[m].line)
  end;
