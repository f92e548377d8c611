-- SIZES
const
  CLUSTERS: 4;                  -- 2 owns both lines at reset, 3 shares line 1, 0 and 1 start empty
  LINES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 6;
  REQUEST_LIMIT: 2;             -- cluster requests in one run
  STORE_LIMIT: 2;
  PROBE_CREDIT_LIMIT: 2;
  COMPLETION_CREDIT_LIMIT: 2;
  DATA_CREDIT_LIMIT: 2;

-- TYPES
type
  cluster_t: 0..CLUSTERS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  value_t: 0..1;
  order_t: 0..3;
  queue_count_t: 0..QUEUE_DEPTH;
  probe_credit_t: 0..PROBE_CREDIT_LIMIT;
  completion_credit_t: 0..COMPLETION_CREDIT_LIMIT;

  opcode_t: enum {READ_SHARED, READ_UNIQUE, UPGRADE, EVICT, CONFIG};
  probe_t: enum {INV, FWD_SHARED, FWD_UNIQUE};
  response_t: enum {INV_ACK, FWD_DONE, FWD_EVICTED};
  status_t: enum {OK, WB_DONE, ERR_TIMEOUT};
  source_t: enum {SOURCE_NONE, SOURCE_OWNER, SOURCE_BUFFER, SOURCE_MEMORY};
  cache_t: enum {INVALID, SHARED, OWNED, MODIFIED};
  wait_t: enum {NO_REQUEST, WAIT_READ_SHARED, WAIT_READ_UNIQUE, WAIT_UPGRADE, WAIT_EVICT};
  interference_t: enum {UNDISTURBED, INVALIDATED, DOWNGRADED};
  entry_state_t: enum {FREE, CHAINED, ACTIVE, LATE};
  forward_t: enum {NOT_FORWARDED, FORWARDED, OWNER_EVICTED};

  request_t: record
    opcode: opcode_t;
    line: line_t;
    requester: cluster_t;
    owner_valid: boolean;
    owner: cluster_t;
    sharers: array [cluster_t] of boolean;
    probe_limit: 1..PROBE_CREDIT_LIMIT;
  end;

  entry_rec: record
    state: entry_state_t;
    opcode: opcode_t;
    line: line_t;
    requester: cluster_t;
    owner_valid: boolean;
    owner: cluster_t;
    targets: array [cluster_t] of boolean;   -- sharer vector while chained, unsent probes when active
    pending: 0..CLUSTERS;
    forward: forward_t;
    next: entry_t;                           -- undefined at the tail of a chain
    order: order_t;
  end;

  slot_rec: record
    line: line_t;                            -- undefined when the slot is free
    source: cluster_t;
    value: value_t;
    handed: boolean;                         -- a unique forward gave the line to its requester
  end;

  completion_rec: record
    status: status_t;
    source: source_t;
  end;

  cache_rec: record
    state: cache_t;
    value: value_t;
    wait: wait_t;
    interference: interference_t;
    fill: value_t;                           -- data received for the outstanding read
    source: source_t;                        -- completion received for it
  end;

-- STATE
var
  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: queue_count_t;
  entry: array [entry_t] of entry_rec;
  slot: array [slot_t] of slot_rec;
  probe_limit: 1..PROBE_CREDIT_LIMIT;
  probe_credits: probe_credit_t;
  probe_returns: probe_credit_t;
  completion_credits: completion_credit_t;
  config_done: boolean;

  probe: array [entry_t] of array [cluster_t] of probe_t;
  response: array [entry_t] of array [cluster_t] of response_t;
  completion: array [cluster_t] of array [line_t] of completion_rec;
  fill: array [cluster_t] of array [line_t] of value_t;
  line_ready: array [cluster_t] of array [line_t] of value_t;
  line_flight: array [cluster_t] of array [line_t] of value_t;

  cache: array [cluster_t] of array [line_t] of cache_rec;
  directory_owner: array [line_t] of cluster_t;
  directory_sharers: array [line_t] of array [cluster_t] of boolean;
  memory: array [line_t] of value_t;

  last_written: array [line_t] of value_t;
  broken: array [line_t] of boolean;
  issued: array [line_t] of order_t;
  completed: array [line_t] of order_t;
  requests: 0..REQUEST_LIMIT;
  stores: 0..STORE_LIMIT;
  event_used: boolean;                       -- one CONFIG, home reset or timeout per run

-- HELPERS
-- The two lines have different hashes here; the pipeline model has them share one.
function hash(line: line_t): line_t;
begin
  return line;
end;

function entry_busy(e: entry_t): boolean;
begin
  return entry[e].state = CHAINED | entry[e].state = ACTIVE;
end;

function find_slot(line: line_t; source: cluster_t): 0..SLOTS;
begin
  for s: slot_t do
    if !isundefined(slot[s].line) then
      if slot[s].line = line & slot[s].source = source then
        return s;
      end;
    end;
  end;
  return SLOTS;
end;

function free_slots(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if isundefined(slot[s].line) then
      count := count + 1;
    end;
  end;
  return count;
end;

function lines_in_flight(): 0..CLUSTERS*LINES;
var count: 0..CLUSTERS*LINES;
begin
  count := 0;
  for c: cluster_t do
    for l: line_t do
      if !isundefined(line_flight[c][l]) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function probes_in_flight(): 0..ENTRIES*CLUSTERS;
var count: 0..ENTRIES*CLUSTERS;
begin
  count := 0;
  for e: entry_t do
    for c: cluster_t do
      if !isundefined(probe[e][c]) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function completions_in_flight(): 0..CLUSTERS*LINES+1;
var count: 0..CLUSTERS*LINES+1;
begin
  count := 0;
  if config_done then
    count := 1;
  end;
  for c: cluster_t do
    for l: line_t do
      if !isundefined(completion[c][l].status) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function line_source(e: entry_t): cluster_t;
begin
  if entry[e].opcode = EVICT then
    return entry[e].requester;
  end;
  return entry[e].owner;
end;

function needs_line(e: entry_t): boolean;
begin
  return entry[e].opcode = EVICT | entry[e].forward = OWNER_EVICTED;
end;

function unsent(e: entry_t): boolean;
begin
  return exists c: cluster_t do entry[e].targets[c] end;
end;

function probe_kind(e: entry_t; c: cluster_t): probe_t;
begin
  if entry[e].owner_valid & entry[e].opcode != UPGRADE then
    if c = entry[e].owner then
      if entry[e].opcode = READ_SHARED then
        return FWD_SHARED;
      end;
      return FWD_UNIQUE;
    end;
  end;
  return INV;
end;

function owns(c: cluster_t; l: line_t): boolean;
begin
  return cache[c][l].state = OWNED | cache[c][l].state = MODIFIED;
end;

function owners(l: line_t): 0..CLUSTERS;
var count: 0..CLUSTERS;
begin
  count := 0;
  for c: cluster_t do
    if owns(c, l) then
      count := count + 1;
    end;
  end;
  return count;
end;

function copies(l: line_t): 0..CLUSTERS;
var count: 0..CLUSTERS;
begin
  count := 0;
  for c: cluster_t do
    if cache[c][l].state != INVALID then
      count := count + 1;
    end;
  end;
  return count;
end;

function reading(c: cluster_t; l: line_t): boolean;
begin
  return cache[c][l].wait = WAIT_READ_SHARED | cache[c][l].wait = WAIT_READ_UNIQUE | cache[c][l].wait = WAIT_UPGRADE;
end;

function quiescent(): boolean;
begin
  return queue_count = 0
       & (forall e: entry_t do entry[e].state = FREE end)
       & (forall s: slot_t do isundefined(slot[s].line) end)
       & (forall c: cluster_t do forall l: line_t do
            cache[c][l].wait = NO_REQUEST & isundefined(fill[c][l]) & isundefined(completion[c][l].status)
          end end)
       & probe_returns = 0 & !config_done;
end;

-- HOME
procedure push(request: request_t);
begin
  assert queue_count < QUEUE_DEPTH "request queue overflow";
  queue[queue_count] := request;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure activate(e: entry_t);
var count: 0..CLUSTERS;
begin
  entry[e].state := ACTIVE;
  entry[e].forward := NOT_FORWARDED;
  count := 0;
  for c: cluster_t do
    if entry[e].opcode = EVICT | c = entry[e].requester then
      entry[e].targets[c] := false;
    elsif entry[e].owner_valid & entry[e].opcode != UPGRADE & c = entry[e].owner then
      entry[e].targets[c] := true;
    elsif entry[e].owner_valid & c = entry[e].owner then
      entry[e].targets[c] := false;
    end;
    if entry[e].targets[c] then
      count := count + 1;
    end;
  end;
  entry[e].pending := count;
end;

-- An entry leaves its chain here, on completion or on timeout.
procedure retire(e: entry_t; late: boolean);
var successor: entry_t;
begin
  assert entry[e].order = completed[hash(entry[e].line)] "same-hash completions out of arrival order";
  completed[hash(entry[e].line)] := (completed[hash(entry[e].line)] + 1) % 4;
  if completed[hash(entry[e].line)] = issued[hash(entry[e].line)] then
    completed[hash(entry[e].line)] := 0;
    issued[hash(entry[e].line)] := 0;
  end;

  if !isundefined(entry[e].next) then
    successor := entry[e].next;
    assert entry[successor].state = CHAINED "chain link to an entry that is not waiting";
    activate(successor);
  end;

  if late then
    entry[e].state := LATE;
    undefine entry[e].next;
    undefine entry[e].forward;
    undefine entry[e].order;
  else
    undefine entry[e];
    entry[e].state := FREE;
  end;
end;

procedure send_completion(c: cluster_t; l: line_t; status: status_t; source: source_t);
begin
  assert isundefined(completion[c][l].status) "second completion for one request";
  completion[c][l].status := status;
  completion[c][l].source := source;
  completion_credits := completion_credits - 1;
end;

procedure send_fill(c: cluster_t; l: line_t; value: value_t);
begin
  assert isundefined(fill[c][l]) "second line for one request";
  fill[c][l] := value;
end;

-- CLUSTERS
procedure lookup(opcode: opcode_t; l: line_t; c: cluster_t);
var request: request_t;
begin
  undefine request;
  request.opcode := opcode;
  request.line := l;
  request.requester := c;
  request.owner_valid := !isundefined(directory_owner[l]);
  if request.owner_valid then
    request.owner := directory_owner[l];
  end;
  request.sharers := directory_sharers[l];

  -- An UPGRADE from a cluster the directory no longer lists, or past another owner, goes out as READ_UNIQUE.
  if opcode = UPGRADE then
    if !(directory_sharers[l][c] | (request.owner_valid & request.owner = c))
       | (request.owner_valid & request.owner != c) then
      request.opcode := READ_UNIQUE;
    else
      request.owner_valid := false;
      undefine request.owner;
    end;
  end;

  switch request.opcode
  case READ_SHARED:
    -- home invalidates every listed sharer whatever the opcode
    assert !request.owner_valid | request.owner != c "owner reads its own line";
    for k: cluster_t do
      request.sharers[k] := false;
    end;
    directory_sharers[l][c] := true;
  case READ_UNIQUE, UPGRADE:
    directory_owner[l] := c;
    for k: cluster_t do
      directory_sharers[l][k] := false;
    end;
  case EVICT:
    if request.owner_valid then
      if request.owner = c then
        undefine directory_owner[l];
      end;
    end;
    request.owner_valid := false;
    undefine request.owner;
    for k: cluster_t do
      request.sharers[k] := false;
    end;
  end;

  push(request);
  requests := requests + 1;
end;

procedure finish_read(c: cluster_t; l: line_t);
var line: cache_rec;
begin
  line := cache[c][l];
  if line.source != SOURCE_NONE & !isundefined(line.fill) then
    if line.wait = WAIT_READ_SHARED & line.interference = INVALIDATED then
      line.state := INVALID;
      undefine line.value;
    elsif line.wait = WAIT_READ_SHARED then
      line.state := SHARED;
      line.value := line.fill;
    else
      line.state := MODIFIED;
      line.value := line.fill;
    end;
  elsif line.source != SOURCE_NONE then
    -- a broken line ends without data
    line.state := INVALID;
    undefine line.value;
  elsif line.interference = INVALIDATED then
    line.state := INVALID;
    undefine line.value;
  elsif line.interference = DOWNGRADED then
    line.state := OWNED;
  else
    assert line.state != INVALID "upgrade completes without a copy";
    line.state := MODIFIED;
  end;
  line.wait := NO_REQUEST;
  undefine line.interference;
  undefine line.fill;
  undefine line.source;
  cache[c][l] := line;
end;

-- RESET
procedure reset_home();
var owner_found: boolean;
begin
  undefine queue;
  queue_count := 0;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  undefine slot;
  undefine probe;
  undefine response;
  undefine completion;
  undefine fill;
  undefine line_ready;
  undefine line_flight;
  probe_limit := PROBE_CREDIT_LIMIT;
  probe_credits := PROBE_CREDIT_LIMIT;
  probe_returns := 0;
  completion_credits := COMPLETION_CREDIT_LIMIT;
  config_done := false;

  -- The rest of the system drops its requests to home and rebuilds the directory from the caches.
  for l: line_t do
    undefine directory_owner[l];
    owner_found := false;
    for c: cluster_t do
      directory_sharers[l][c] := false;
      if owns(c, l) then
        directory_owner[l] := c;
        last_written[l] := cache[c][l].value;
        owner_found := true;
      end;
    end;
    if !owner_found then
      last_written[l] := memory[l];
    end;
    for c: cluster_t do
      cache[c][l].wait := NO_REQUEST;
      undefine cache[c][l].interference;
      undefine cache[c][l].fill;
      undefine cache[c][l].source;
      if cache[c][l].state = SHARED then
        if cache[c][l].value != last_written[l] then
          cache[c][l].state := INVALID;
          undefine cache[c][l].value;
        else
          directory_sharers[l][c] := true;
        end;
      end;
    end;
    broken[l] := false;
    issued[l] := 0;
    completed[l] := 0;
  end;
end;

-- START
startstate "home up after reset"
begin
  undefine queue;
  queue_count := 0;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  undefine slot;
  probe_limit := PROBE_CREDIT_LIMIT;
  probe_credits := PROBE_CREDIT_LIMIT;
  probe_returns := 0;
  completion_credits := COMPLETION_CREDIT_LIMIT;
  config_done := false;
  undefine probe;
  undefine response;
  undefine completion;
  undefine fill;
  undefine line_ready;
  undefine line_flight;

  for c: cluster_t do
    for l: line_t do
      undefine cache[c][l];
      cache[c][l].state := INVALID;
      cache[c][l].wait := NO_REQUEST;
    end;
  end;
  for l: line_t do
    memory[l] := 0;
    last_written[l] := 0;
    broken[l] := false;
    issued[l] := 0;
    completed[l] := 0;
    undefine directory_owner[l];
    for c: cluster_t do
      directory_sharers[l][c] := false;
    end;
  end;

  -- cluster 2 owns line 0 alone and line 1 with cluster 3 sharing it
  cache[2][0].state := MODIFIED;
  cache[2][0].value := 0;
  directory_owner[0] := 2;
  cache[2][1].state := OWNED;
  cache[2][1].value := 0;
  cache[3][1].state := SHARED;
  cache[3][1].value := 0;
  directory_owner[1] := 2;
  directory_sharers[1][3] := true;

  requests := 0;
  stores := 0;
  event_used := false;
end;

-- CLUSTER REQUESTS
ruleset c: cluster_t; l: line_t do

  rule "read shared"
    c < 2 & requests < REQUEST_LIMIT & !broken[l]
    & cache[c][l].state = INVALID & cache[c][l].wait = NO_REQUEST
  ==>
  begin
    cache[c][l].wait := WAIT_READ_SHARED;
    cache[c][l].interference := UNDISTURBED;
    lookup(READ_SHARED, l, c);
  endrule;

  rule "read unique"
    c < 2 & requests < REQUEST_LIMIT & !broken[l]
    & cache[c][l].state = INVALID & cache[c][l].wait = NO_REQUEST
  ==>
  begin
    cache[c][l].wait := WAIT_READ_UNIQUE;
    cache[c][l].interference := UNDISTURBED;
    lookup(READ_UNIQUE, l, c);
  endrule;

  rule "upgrade"
    requests < REQUEST_LIMIT & !broken[l]
    & (cache[c][l].state = SHARED | cache[c][l].state = OWNED) & cache[c][l].wait = NO_REQUEST
  ==>
  begin
    cache[c][l].wait := WAIT_UPGRADE;
    cache[c][l].interference := UNDISTURBED;
    lookup(UPGRADE, l, c);
  endrule;

  rule "evict"
    requests < REQUEST_LIMIT & !broken[l]
    & owns(c, l) & cache[c][l].wait = NO_REQUEST
  ==>
  begin
    line_ready[c][l] := cache[c][l].value;
    cache[c][l].state := INVALID;
    undefine cache[c][l].value;
    cache[c][l].wait := WAIT_EVICT;
    lookup(EVICT, l, c);
  endrule;

  rule "store"
    cache[c][l].state = MODIFIED & cache[c][l].wait = NO_REQUEST & stores < STORE_LIMIT
  ==>
  begin
    stores := stores + 1;
    cache[c][l].value := 1 - cache[c][l].value;
    last_written[l] := cache[c][l].value;
  endrule;

  rule "drop shared copy"
    cache[c][l].state = SHARED & cache[c][l].wait = NO_REQUEST
  ==>
  begin
    cache[c][l].state := INVALID;
    undefine cache[c][l].value;
  endrule;

  rule "send evicted line"
    !isundefined(line_ready[c][l])
    & lines_in_flight() < DATA_CREDIT_LIMIT & free_slots() > lines_in_flight()
  ==>
  begin
    line_flight[c][l] := line_ready[c][l];
    undefine line_ready[c][l];
  endrule;

-- CLUSTER RECEIVE
  rule "take line"
    !isundefined(fill[c][l])
  ==>
  begin
    if reading(c, l) & isundefined(cache[c][l].fill) then
      cache[c][l].fill := fill[c][l];
      if !isundefined(cache[c][l].source) then
        finish_read(c, l);
      end;
    else
      assert broken[l] "line without a read waiting for it";
    end;
    undefine fill[c][l];
  endrule;

  rule "take completion"
    !isundefined(completion[c][l].status)
  ==>
  begin
    switch completion[c][l].status
    case WB_DONE:
      assert cache[c][l].wait = WAIT_EVICT "WB_DONE without an eviction";
      assert isundefined(line_ready[c][l]) & isundefined(line_flight[c][l]) "WB_DONE before the line reached home";
      cache[c][l].wait := NO_REQUEST;
    case OK:
      assert reading(c, l) & isundefined(cache[c][l].source) "completion without a request";
      cache[c][l].source := completion[c][l].source;
      if cache[c][l].source = SOURCE_NONE | !isundefined(cache[c][l].fill) | broken[l] then
        finish_read(c, l);
      end;
    case ERR_TIMEOUT:
      assert reading(c, l) "timeout without a request";
      cache[c][l].wait := NO_REQUEST;
      cache[c][l].state := INVALID;
      undefine cache[c][l].value;
      undefine cache[c][l].interference;
      undefine cache[c][l].fill;
      undefine cache[c][l].source;
    end;
    undefine completion[c][l];
    completion_credits := completion_credits + 1;
  endrule;


endruleset;

-- PROBES AT THE CLUSTER
ruleset e: entry_t; c: cluster_t do

  -- A read or upgrade without an owned copy holds forwards for its line until it completes.
  rule "take probe"
    !isundefined(probe[e][c])
    & !(probe[e][c] != INV & reading(c, entry[e].line)
        & (cache[c][entry[e].line].state = INVALID | cache[c][entry[e].line].state = SHARED))
  ==>
  var l: line_t;
      requester: cluster_t;
      reply: response_t;
  begin
    l := entry[e].line;
    requester := entry[e].requester;
    assert isundefined(response[e][c]) "second response from one cluster";

    if probe[e][c] = INV then
      assert broken[l] | !owns(c, l) "INV to an owner";
      if cache[c][l].state != INVALID then
        cache[c][l].state := INVALID;
        undefine cache[c][l].value;
      end;
      if reading(c, l) then
        cache[c][l].interference := INVALIDATED;
      end;
      reply := INV_ACK;
    elsif owns(c, l) then
      send_fill(requester, l, cache[c][l].value);
      if probe[e][c] = FWD_SHARED then
        cache[c][l].state := OWNED;
        if cache[c][l].wait = WAIT_UPGRADE & cache[c][l].interference = UNDISTURBED then
          cache[c][l].interference := DOWNGRADED;
        end;
      else
        cache[c][l].state := INVALID;
        undefine cache[c][l].value;
        if cache[c][l].wait = WAIT_UPGRADE then
          cache[c][l].interference := INVALIDATED;
        end;
      end;
      reply := FWD_DONE;
    elsif cache[c][l].wait = WAIT_EVICT then
      reply := FWD_EVICTED;
    else
      assert broken[l] "forward to a cluster that neither owns nor evicts the line";
      reply := FWD_DONE;
    end;

    response[e][c] := reply;
    undefine probe[e][c];
    probe_returns := probe_returns + 1;
  endrule;

-- HOME PROBE AND RESPONSE
  rule "send probe"
    (entry[e].state = ACTIVE | entry[e].state = LATE)
    & entry[e].targets[c] & probe_credits > 0
  ==>
  begin
    assert isundefined(probe[e][c]) "second probe to one cluster";
    probe[e][c] := probe_kind(e, c);
    entry[e].targets[c] := false;
    probe_credits := probe_credits - 1;
  endrule;

  rule "take response"
    !isundefined(response[e][c])
  ==>
  begin
    assert entry[e].state = ACTIVE | entry[e].state = LATE "response to an entry that sent no probe";
    assert entry[e].pending > 0 "response beyond the probe count";
    entry[e].pending := entry[e].pending - 1;

    if entry[e].state = ACTIVE then
      if response[e][c] = INV_ACK then
        assert probe_kind(e, c) = INV "INV_ACK from the owner";
      else
        assert probe_kind(e, c) != INV "forward response from a sharer";
        if response[e][c] = FWD_DONE then
          entry[e].forward := FORWARDED;
        else
          entry[e].forward := OWNER_EVICTED;
        end;
      end;
    elsif entry[e].pending = 0 & !unsent(e) then
      undefine entry[e];
      entry[e].state := FREE;
    end;
    undefine response[e][c];
  endrule;

endruleset;

-- HOME ENTRIES
ruleset e: entry_t do

  rule "finish entry"
    entry[e].state = ACTIVE & entry[e].pending = 0 & completion_credits > 0
    & (!needs_line(e) | find_slot(entry[e].line, line_source(e)) < SLOTS)
  ==>
  var l: line_t;
      requester: cluster_t;
      s: slot_t;
  begin
    l := entry[e].line;
    requester := entry[e].requester;
    if needs_line(e) then
      s := find_slot(l, line_source(e));
    end;

    if entry[e].opcode = EVICT then
      if !slot[s].handed then
        memory[l] := slot[s].value;
      end;
      undefine slot[s];
      send_completion(requester, l, WB_DONE, SOURCE_NONE);
    elsif entry[e].forward = OWNER_EVICTED then
      assert broken[l] | slot[s].value = last_written[l] "buffer forwards a stale line";
      send_fill(requester, l, slot[s].value);
      send_completion(requester, l, OK, SOURCE_BUFFER);
      if entry[e].opcode != READ_SHARED then
        slot[s].handed := true;
      end;
    elsif entry[e].forward = FORWARDED then
      send_completion(requester, l, OK, SOURCE_OWNER);
    elsif entry[e].opcode = UPGRADE then
      send_completion(requester, l, OK, SOURCE_NONE);
    else
      assert broken[l] | memory[l] = last_written[l] "memory read returns a stale line";
      send_fill(requester, l, memory[l]);
      send_completion(requester, l, OK, SOURCE_MEMORY);
    end;
    retire(e, false);
  endrule;

  rule "timeout"
    entry[e].state = ACTIVE & entry[e].pending > 0
    & !event_used & completion_credits > 0
  ==>
  begin
    event_used := true;
    broken[entry[e].line] := true;
    send_completion(entry[e].requester, entry[e].line, ERR_TIMEOUT, SOURCE_NONE);
    retire(e, true);
  endrule;

endruleset;

-- HOME REQUEST INGRESS
rule "accept request"
  queue_count > 0 & queue[0].opcode != CONFIG
  & exists e: entry_t do entry[e].state = FREE end
==>
var e: entry_t;
    tail: 0..ENTRIES;
    request: request_t;
begin
  request := queue[0];
  pop();

  e := 0;
  while entry[e].state != FREE do
    e := e + 1;
  end;
  entry[e].opcode := request.opcode;
  entry[e].line := request.line;
  entry[e].requester := request.requester;
  entry[e].owner_valid := request.owner_valid;
  if request.owner_valid then
    entry[e].owner := request.owner;
  end;
  entry[e].targets := request.sharers;
  entry[e].pending := 0;
  entry[e].order := issued[hash(request.line)];
  issued[hash(request.line)] := (issued[hash(request.line)] + 1) % 4;

  tail := ENTRIES;
  for k: entry_t do
    if k != e & entry_busy(k) & isundefined(entry[k].next) then
      if hash(entry[k].line) = hash(request.line) then
        tail := k;
      end;
    end;
  end;
  if tail < ENTRIES then
    entry[tail].next := e;
    entry[e].state := CHAINED;
  else
    activate(e);
  end;
endrule;

rule "apply config"
  queue_count > 0 & queue[0].opcode = CONFIG
  & (forall e: entry_t do entry[e].state = FREE end)
  & probe_credits = probe_limit & completion_credits = COMPLETION_CREDIT_LIMIT
==>
begin
  probe_limit := queue[0].probe_limit;
  probe_credits := probe_limit;
  pop();
  config_done := true;
  completion_credits := completion_credits - 1;
endrule;

-- CREDITS
rule "return probe credit"
  probe_returns > 0
==>
begin
  probe_returns := probe_returns - 1;
  probe_credits := probe_credits + 1;
endrule;

rule "directory takes CONFIG_DONE"
  config_done
==>
begin
  config_done := false;
  completion_credits := completion_credits + 1;
endrule;

-- LINE ARRIVAL
ruleset c: cluster_t; l: line_t do
  rule "line arrives"
    !isundefined(line_flight[c][l])
  ==>
  var s: slot_t;
  begin
    assert free_slots() > 0 "line arrives at a full buffer";
    assert find_slot(l, c) = SLOTS "two lines of one address from one cluster";
    s := 0;
    while !isundefined(slot[s].line) do
      s := s + 1;
    end;
    slot[s].line := l;
    slot[s].source := c;
    slot[s].value := line_flight[c][l];
    slot[s].handed := false;
    undefine line_flight[c][l];
  endrule;
endruleset;

-- DIRECTORY CONFIG AND HOME RESET
  rule "send CONFIG"
    !event_used
  ==>
  var request: request_t;
  begin
    undefine request;
    request.opcode := CONFIG;
    request.probe_limit := 1;
    push(request);
    event_used := true;
  endrule;

rule "reset home"
  !event_used
==>
begin
  event_used := true;
  reset_home();
endrule;

rule "idle"
  quiescent()
==>
begin
endrule;

-- PROPERTIES
invariant "one owner per line"
  forall l: line_t do
    broken[l] | (owners(l) <= 1 & (copies(l) = 1 | forall c: cluster_t do cache[c][l].state != MODIFIED end))
  end;

invariant "every copy holds the last value written"
  forall l: line_t do forall c: cluster_t do
    broken[l] | cache[c][l].state = INVALID | cache[c][l].value = last_written[l]
  end end;

invariant "probe credits conserved"
  probe_credits + probe_returns + probes_in_flight() = probe_limit;

invariant "completion credits conserved"
  completion_credits + completions_in_flight() = COMPLETION_CREDIT_LIMIT;

invariant "lines in flight have a slot"
  free_slots() >= lines_in_flight();

invariant "a waiting entry has a predecessor"
  forall e: entry_t do
    entry[e].state != CHAINED
    | exists k: entry_t do entry_busy(k) & !isundefined(entry[k].next) & entry[k].next = e end
  end;
