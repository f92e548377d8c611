-- SIZES
const
  ENTRIES: 2;
  SLOTS: 2;
  LINES: 2;                     -- both lines share one hash
  REQUEST_LIMIT: 4;
  MAX_PROBES: 4;
  DRAIN_LIMIT: 24;              -- cycles allowed to empty the slice once inputs stop

-- TYPES
type
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  count_t: 0..MAX_PROBES;
  order_t: 0..3;
  opcode_t: enum {READ, EVICT};
  entry_state_t: enum {FREE, CHAINED, ACTIVE};
  eviction_t: enum {NO_EVICTION, EVICTING, EVICTED};

  request_t: record
    opcode: opcode_t;
    line: line_t;
    probes: count_t;
    owner_evicted: boolean;     -- the owner will answer FWD_EVICTED
    entry: entry_t;             -- from cycle 2 on
    predecessor: entry_t;       -- undefined when the line has no entry in flight
    order: order_t;
  end;

  entry_rec: record
    state: entry_state_t;
    opcode: opcode_t;
    line: line_t;
    pending: count_t;           -- ack counter
    unanswered: count_t;        -- probes whose responses have not reached the capture stage
    owner_evicted: boolean;
    forward_evicted: boolean;   -- set when the counter reaches zero on a FWD_EVICTED entry
    search: boolean;            -- slot-header search in this cycle
    waiting: boolean;           -- waiting for the arrival match
    slot: slot_t;
    next: entry_t;
    order: order_t;
  end;

  response_rec: record
    entry: entry_t;
    count: 1..MAX_PROBES;
  end;

  header_rec: record
    line: line_t;               -- undefined when the slot is free
  end;

  header_write_rec: record
    slot: slot_t;
    line: line_t;
  end;

-- STATE
var
  request_hash: request_t;      -- cycle 1: tag match and allocation
  request_write: request_t;     -- cycle 2: entry and link write
  response_decode: response_rec;
  response_update: response_rec;
  arrival: line_t;              -- line in the ingress register
  header_write: header_write_rec;
  entry: array [entry_t] of entry_rec;
  header: array [slot_t] of header_rec;
  completed_last: entry_t;      -- entry that completed in the previous cycle

  eviction: array [line_t] of eviction_t;
  evict_sent: array [line_t] of boolean;
  line_sent: array [line_t] of boolean;
  requests: 0..REQUEST_LIMIT;
  issued: order_t;
  completed: order_t;
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

-- HELPERS
function busy(e: entry_t): boolean;
begin
  return entry[e].state != FREE;
end;

function done(e: entry_t): boolean;
begin
  return entry[e].state = ACTIVE & entry[e].pending = 0 & !entry[e].search & !entry[e].waiting
       & (entry[e].opcode = READ & !entry[e].forward_evicted | !isundefined(entry[e].slot));
end;

function header_hit(l: line_t): 0..SLOTS;
begin
  for s: slot_t do
    if !isundefined(header[s].line) then
      if header[s].line = l then
        return s;
      end;
    end;
  end;
  return SLOTS;
end;

function slot_free(s: slot_t): boolean;
begin
  if !isundefined(header[s].line) then
    return false;
  end;
  if !isundefined(header_write.slot) then
    if header_write.slot = s then
      return false;
    end;
  end;
  return true;
end;

function quiescent(): boolean;
begin
  return isundefined(request_hash.opcode) & isundefined(request_write.opcode)
       & isundefined(response_decode.entry) & isundefined(response_update.entry)
       & isundefined(arrival) & isundefined(header_write.slot)
       & (forall e: entry_t do !busy(e) end)
       & (forall s: slot_t do isundefined(header[s].line) end)
       & (forall l: line_t do eviction[l] != EVICTING end);
end;

function due_evict(): 0..LINES;
begin
  for l: line_t do
    if eviction[l] = EVICTING & !evict_sent[l] then
      return l;
    end;
  end;
  return LINES;
end;

function due_line(): 0..LINES;
begin
  for l: line_t do
    if eviction[l] = EVICTING & !line_sent[l] then
      return l;
    end;
  end;
  return LINES;
end;

function due_response(): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].state = ACTIVE & entry[e].unanswered > 0 then
      return e;
    end;
  end;
  return ENTRIES;
end;

procedure activate(e: entry_t);
begin
  entry[e].state := ACTIVE;
  if entry[e].opcode = EVICT then
    entry[e].search := true;
  end;
end;

-- ENVIRONMENT CHOICES
-- new_opcode 0 none, 1 READ, 2 EVICT, and new_probes 0, 1 or 4
ruleset
  new_opcode: 0..2; new_line: line_t; new_probes: 0..2; new_evicted: boolean;
  arrive: 0..LINES; respond_entry: entry_t; respond_count: 0..MAX_PROBES
do
rule "clock"
  (new_opcode = 0 -> new_line = 0 & new_probes = 0 & !new_evicted)
  & (new_opcode = 2 -> new_probes = 0 & !new_evicted)
  & (new_opcode = 1 & new_evicted -> new_probes != 0 & eviction[new_line] = EVICTING & !evict_sent[new_line])
  & (new_opcode = 2 -> eviction[new_line] = EVICTING & !evict_sent[new_line])
  & (new_opcode = 1 -> requests < REQUEST_LIMIT)
  & (arrive < LINES -> eviction[arrive] = EVICTING & !line_sent[arrive])
  & (respond_count = 0 -> respond_entry = 0)
  & (respond_count > 0 -> entry[respond_entry].state = ACTIVE & respond_count <= entry[respond_entry].unanswered)
  -- once inputs stop, every obligation is met at once
  & (draining -> !quiescent() & new_opcode != 1 & new_evicted = false
       & (due_evict() < LINES -> new_opcode = 2 & new_line = due_evict())
       & (due_evict() = LINES -> new_opcode = 0)
       & arrive = due_line()
       & (due_response() < ENTRIES -> respond_entry = due_response()
            & respond_count = entry[due_response()].unanswered)
       & (due_response() = ENTRIES -> respond_count = 0))
==>
var
  finishing: 0..ENTRIES;        -- entry completing in this cycle
  stall: boolean;
  free: 0..ENTRIES;
  tail: 0..ENTRIES;
  s: 0..SLOTS;
  next_completed: 0..ENTRIES;
  arrival_slot: 0..SLOTS;
  searching: array [entry_t] of boolean;
begin
  if draining & drain_cycles < DRAIN_LIMIT then
    drain_cycles := drain_cycles + 1;
  end;

  -- REQUEST CYCLE 1: TAG MATCH AND ALLOCATION
  -- The tags are read before this cycle's completion, so a tail that completes now still matches.
  stall := false;
  if !isundefined(request_hash.opcode) then
    free := ENTRIES;
    for e: entry_t do
      if free = ENTRIES & entry[e].state = FREE then
        if isundefined(request_write.entry) | request_write.entry != e then
          free := e;
        end;
      end;
    end;
    if free = ENTRIES then
      stall := true;
    else
      tail := ENTRIES;
      if !isundefined(request_write.opcode) then
        tail := request_write.entry;
      else
        for e: entry_t do
          if busy(e) & isundefined(entry[e].next) then
            tail := e;
          end;
        end;
      end;
      request_hash.entry := free;
      if tail < ENTRIES then
        request_hash.predecessor := tail;
      end;
    end;
  end;

  -- COMPLETION PICK
  finishing := ENTRIES;
  for e: entry_t do
    if finishing = ENTRIES & done(e) then
      finishing := e;
    end;
  end;

  -- SLOT-HEADER SEARCH AND ARRIVAL MATCH
  for e: entry_t do
    searching[e] := entry[e].search;
  end;
  arrival_slot := SLOTS;
  if !isundefined(arrival) then
    for k: slot_t do
      if arrival_slot = SLOTS & slot_free(k) then
        arrival_slot := k;
      end;
    end;
    assert arrival_slot < SLOTS "line arrives at a full buffer";
  end;

  for e: entry_t do
    if searching[e] then
      entry[e].search := false;
      s := header_hit(entry[e].line);
      if s = SLOTS & !isundefined(header_write.slot) then
        if header_write.line = entry[e].line then
          s := header_write.slot;
        end;
      end;
      if s = SLOTS & !isundefined(arrival) then
        if arrival = entry[e].line then
          s := arrival_slot;
        end;
      end;
      if s < SLOTS then
        entry[e].slot := s;
      else
        entry[e].waiting := true;
      end;
    end;
  end;

  if !isundefined(arrival) then
    for e: entry_t do
      if entry[e].waiting & !searching[e] then
        if entry[e].line = arrival then
          entry[e].waiting := false;
          entry[e].slot := arrival_slot;
        end;
      end;
    end;
  end;

  -- HEADER WRITE
  -- A header lands one cycle after its arrival match, so the search above also compares the pending write.
  if !isundefined(header_write.slot) then
    header[header_write.slot].line := header_write.line;
  end;
  undefine header_write;
  if !isundefined(arrival) then
    header_write.slot := arrival_slot;
    header_write.line := arrival;
  end;
  undefine arrival;

  -- COUNTER UPDATE
  if !isundefined(response_update.entry) then
    alias target: entry[response_update.entry] do
      assert target.state = ACTIVE "response to an idle entry";
      assert target.pending >= response_update.count "ack counter underflow";
      target.pending := target.pending - response_update.count;
      if target.pending = 0 & target.owner_evicted then
        target.forward_evicted := true;
        target.search := true;
      end;
    end;
  end;
  response_update := response_decode;
  undefine response_decode;

  -- COMPLETION
  next_completed := ENTRIES;
  if finishing < ENTRIES then
    alias leaving: entry[finishing] do
      assert leaving.unanswered = 0 "entry done with responses outstanding";
      assert isundefined(response_update.entry) | response_update.entry != finishing "entry done with responses in the pipeline";
      assert leaving.order = completed "same-hash completions out of arrival order";
      completed := (completed + 1) % 4;
      if leaving.opcode = EVICT then
        assert header[leaving.slot].line = leaving.line "EVICT drains another line";
        undefine header[leaving.slot];
      elsif leaving.forward_evicted then
        assert header[leaving.slot].line = leaving.line "forward reads another line";
      end;
      if !isundefined(leaving.next) then
        assert entry[leaving.next].state = CHAINED "link to an entry that is not waiting";
        activate(leaving.next);
      end;
      undefine entry[finishing];
      entry[finishing].state := FREE;
      entry[finishing].search := false;
      entry[finishing].waiting := false;
      next_completed := finishing;
    end;
  end;

  -- REQUEST CYCLE 2: ENTRY AND LINK WRITE
  if !isundefined(request_write.opcode) then
    alias written: entry[request_write.entry] do
      written.opcode := request_write.opcode;
      written.line := request_write.line;
      written.pending := request_write.probes;
      written.unanswered := request_write.probes;
      written.owner_evicted := request_write.owner_evicted;
      written.forward_evicted := false;
      written.order := request_write.order;
      if isundefined(request_write.predecessor) then
        activate(request_write.entry);
      elsif request_write.predecessor = finishing
          | (!isundefined(completed_last) & request_write.predecessor = completed_last) then
        -- the predecessor completes now or did one cycle ago, so its link would be lost
        activate(request_write.entry);
      else
        assert busy(request_write.predecessor) "link behind a free entry";
        entry[request_write.predecessor].next := request_write.entry;
        written.state := CHAINED;
      end;
    end;
  end;

  -- REQUEST CYCLE 1 RESULT
  if stall then
    undefine request_write;
  else
    request_write := request_hash;
    undefine request_hash;
  end;
  if next_completed = ENTRIES then
    undefine completed_last;
  else
    completed_last := next_completed;
  end;

  -- INPUTS
  if respond_count > 0 then
    entry[respond_entry].unanswered := entry[respond_entry].unanswered - respond_count;
    response_decode.entry := respond_entry;
    response_decode.count := respond_count;
  end;
  if arrive < LINES then
    arrival := arrive;
    line_sent[arrive] := true;
  end;
  if new_opcode != 0 & !stall then
    undefine request_hash;
    if new_opcode = 1 then
      request_hash.opcode := READ;
    else
      request_hash.opcode := EVICT;
      evict_sent[new_line] := true;
    end;
    request_hash.line := new_line;
    request_hash.probes := (new_probes = 2 ? MAX_PROBES : new_probes);
    request_hash.owner_evicted := new_evicted;
    request_hash.order := issued;
    issued := (issued + 1) % 4;
    if new_opcode = 1 then
      requests := requests + 1;
    end;
  end;

  -- eviction bookkeeping
  for l: line_t do
    if eviction[l] = EVICTING & evict_sent[l] & line_sent[l] then
      if !exists e: entry_t do busy(e) & entry[e].opcode = EVICT & entry[e].line = l end
         & (isundefined(request_hash.opcode) | request_hash.opcode != EVICT | request_hash.line != l)
         & (isundefined(request_write.opcode) | request_write.opcode != EVICT | request_write.line != l) then
        eviction[l] := EVICTED;
      end;
    end;
  end;
endrule;
endruleset;

ruleset l: line_t do
  rule "owner starts eviction"
    eviction[l] = NO_EVICTION & requests < REQUEST_LIMIT & !draining
  ==>
  begin
    eviction[l] := EVICTING;
    requests := requests + 1;
  endrule;
endruleset;

-- START
startstate "reset"
begin
  undefine request_hash;
  undefine request_write;
  undefine response_decode;
  undefine response_update;
  undefine arrival;
  undefine header_write;
  undefine header;
  undefine completed_last;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    entry[e].search := false;
    entry[e].waiting := false;
  end;
  for l: line_t do
    eviction[l] := NO_EVICTION;
    evict_sent[l] := false;
    line_sent[l] := false;
  end;
  requests := 0;
  issued := 0;
  completed := 0;
  draining := false;
  drain_cycles := 0;
end;

rule "inputs stop"
  !draining
==>
begin
  draining := true;
end;

rule "idle"
  draining & quiescent()
==>
begin
end;

-- PROPERTIES
invariant "a waiting entry has a predecessor"
  forall e: entry_t do
    entry[e].state != CHAINED
    | exists k: entry_t do busy(k) & !isundefined(entry[k].next) & entry[k].next = e end
  end;

invariant "one EVICT claims a slot"
  forall e: entry_t do forall k: entry_t do
    e = k | isundefined(entry[e].slot) | isundefined(entry[k].slot)
    | entry[e].slot != entry[k].slot | entry[e].opcode != EVICT | entry[k].opcode != EVICT
  end end;

invariant "the slice empties once inputs stop"
  drain_cycles < DRAIN_LIMIT;
