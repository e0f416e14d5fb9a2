-- SIZES
const
  TXNS: 2;
  RESPONDERS: 2;
  USES: 2;
  SLOTS: 1;
  LANES: 2;
  HASHES: 2;
  MAX_EXPECTED: 2;
  LANE_DEPTH: 2;
  QUEUE_DEPTH: 2;
  REQUESTS: 1;

-- TYPES
type
  txn_t: 0..TXNS-1;
  responder_t: 0..RESPONDERS-1;
  use_t: 0..USES-1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  hash_t: 0..HASHES-1;
  snoop_t: 0..1;
  expected_t: 1..MAX_EXPECTED;
  count_t: 0..MAX_EXPECTED;
  received_t: 0..RESPONDERS;
  lane_fill_t: 0..LANE_DEPTH;
  queue_fill_t: 0..QUEUE_DEPTH;

  status_t: enum { UNSENT, ACCEPTED, DELIVERED };
  kind_t: enum { COMPLETE, EARLY };
  cause_t: enum { NONE, TIMEOUT, REQUEST, UNTRACKED };
  request_state_t: enum { REQ_IDLE, REQ_PASSING, REQ_WAITING };

  -- one response of one use of an ID, for the checker only
  instance_t: 0..USES*RESPONDERS-1;
  carried_t: array [instance_t] of boolean;

  response_t: record
    marker: boolean;
    txn: txn_t;
    responder: responder_t;
    snoop: snoop_t;
    expected: expected_t;
    use: use_t;
  end;

  entry_t: record
    snoop: snoop_t;
    owner: responder_t;
    received: received_t;
    mask: array [responder_t] of boolean;
    carried: carried_t;
  end;

  message_t: record
    marker: boolean;
    txn: txn_t;
    kind: kind_t;
    cause: cause_t;
    data: entry_t;
  end;

  lane_fifo_t: record
    fill: lane_fill_t;
    item: array [0..LANE_DEPTH-1] of response_t;
  end;

  queue_fifo_t: record
    fill: queue_fill_t;
    item: array [0..QUEUE_DEPTH-1] of message_t;
  end;

  slot_state_t: record
    valid: boolean;
    txn: txn_t;
  end;

-- STATE
var
  lane: array [lane_t] of lane_fifo_t;
  queue: array [lane_t] of queue_fifo_t;
  slot: array [slot_t] of slot_state_t;
  row: array [txn_t] of entry_t;
  count: array [txn_t] of count_t;

  request_state: request_state_t;
  request_hash: hash_t;
  marker_sent: array [lane_t] of boolean;
  requests_left: 0..REQUESTS;

  -- agents and checker
  current_use: array [txn_t] of use_t;
  expected_of: array [txn_t] of array [use_t] of expected_t;
  snoop_of: array [txn_t] of array [use_t] of array [responder_t] of snoop_t;
  status: array [txn_t] of array [instance_t] of status_t;
  after_request: array [txn_t] of array [instance_t] of boolean;

-- HOME AND HASH
function hash_of(t: txn_t): hash_t;
begin
  return t % HASHES;
end;

function last_use(t: txn_t): use_t;
begin
  return (t = 0 ? USES - 1 : 0);
end;

-- both IDs share lane 0
function lane_of(t: txn_t): lane_t;
begin
  return 0;
end;

-- AGENT BOOKKEEPING
function instance(u: use_t; r: responder_t): instance_t;
begin
  return u * RESPONDERS + r;
end;

function responders_accepted(t: txn_t; u: use_t): received_t;
var n: received_t;
begin
  n := 0;
  for r: responder_t do
    if status[t][instance(u, r)] != UNSENT then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function use_outstanding(t: txn_t; u: use_t): boolean;
begin
  return exists r: responder_t do status[t][instance(u, r)] = ACCEPTED endexists;
end;

-- FIFOS
procedure lane_push(l: lane_t; x: response_t);
begin
  lane[l].item[lane[l].fill] := x;
  lane[l].fill := lane[l].fill + 1;
end;

procedure lane_pop(l: lane_t);
begin
  for i := 0 to LANE_DEPTH - 2 do
    lane[l].item[i] := lane[l].item[i + 1];
  endfor;
  undefine lane[l].item[LANE_DEPTH - 1];
  lane[l].fill := lane[l].fill - 1;
end;

procedure queue_push(l: lane_t; m: message_t);
begin
  assert queue[l].fill < QUEUE_DEPTH "output queue overflow";
  queue[l].item[queue[l].fill] := m;
  queue[l].fill := queue[l].fill + 1;
end;

procedure queue_pop(l: lane_t);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[l].item[i] := queue[l].item[i + 1];
  endfor;
  undefine queue[l].item[QUEUE_DEPTH - 1];
  queue[l].fill := queue[l].fill - 1;
end;

-- PARTIAL ENTRIES
procedure entry_start(var e: entry_t; x: response_t);
begin
  undefine e;
  e.snoop := x.snoop;
  e.owner := x.responder;
  e.received := 1;
  for r: responder_t do
    e.mask[r] := (r = x.responder);
  endfor;
  for i: instance_t do
    e.carried[i] := false;
  endfor;
  e.carried[instance(x.use, x.responder)] := true;
end;

procedure entry_merge(var e: entry_t; x: response_t);
begin
  if x.snoop > e.snoop | (x.snoop = e.snoop & x.responder < e.owner) then
    e.snoop := x.snoop;
    e.owner := x.responder;
  endif;
  e.received := e.received + 1;
  e.mask[x.responder] := true;
  e.carried[instance(x.use, x.responder)] := true;
end;

-- TRACKER
function slot_of(t: txn_t): slot_t;
begin
  for s: slot_t do
    if slot[s].valid & slot[s].txn = t then
      return s;
    endif;
  endfor;
  error "no slot holds the transaction";
end;

function tracked(t: txn_t): boolean;
begin
  return exists s: slot_t do slot[s].valid & slot[s].txn = t endexists;
end;

function slot_free(): boolean;
begin
  return exists s: slot_t do !slot[s].valid endexists;
end;

procedure slot_allocate(t: txn_t);
var done: boolean;
begin
  done := false;
  for s: slot_t do
    if !done & !slot[s].valid then
      slot[s].valid := true;
      slot[s].txn := t;
      done := true;
    endif;
  endfor;
end;

procedure slot_release(s: slot_t);
begin
  undefine row[slot[s].txn];
  slot[s].valid := false;
  undefine slot[s].txn;
end;

procedure close_early(s: slot_t; why: cause_t);
var m: message_t;
begin
  m.marker := false;
  m.txn := slot[s].txn;
  m.kind := EARLY;
  m.cause := why;
  m.data := row[slot[s].txn];
  queue_push(lane_of(slot[s].txn), m);
  slot_release(s);
end;

function snapshot_size(l: lane_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].valid & lane_of(slot[s].txn) = l & hash_of(slot[s].txn) = request_hash then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- CHECKER AT THE LINK
procedure receive_message(m: message_t);
var
  strongest: snoop_t;
  carried_count: received_t;
  any_after: boolean;
  use_seen: use_t;
  one_use: boolean;
begin
  strongest := 0;
  carried_count := 0;
  any_after := false;
  one_use := true;
  undefine use_seen;

  for u: use_t do for r: responder_t do
    if m.data.carried[instance(u, r)] then
      if status[m.txn][instance(u, r)] != ACCEPTED then
        error "response delivered twice or never accepted";
      endif;
      status[m.txn][instance(u, r)] := DELIVERED;
      carried_count := carried_count + 1;
      if snoop_of[m.txn][u][r] > strongest then
        strongest := snoop_of[m.txn][u][r];
      endif;
      if !isundefined(after_request[m.txn][instance(u, r)]) then
        any_after := true;
      endif;
      if isundefined(use_seen) then
        use_seen := u;
      elsif use_seen != u then
        one_use := false;
      endif;
    endif;
  endfor endfor;

  -- KIND AND CAUSE
  if carried_count = 0 then
    error "message without a response";
  endif;
  if m.kind = COMPLETE & m.cause != NONE then
    error "complete message with a cause";
  endif;
  if m.kind = EARLY & m.cause = NONE then
    error "early message without a cause";
  endif;
  if m.cause = UNTRACKED & m.data.received != 1 then
    error "untracked message with more than one response";
  endif;

  -- DATA
  if m.data.received != carried_count then
    error "received count differs from the merged responses";
  endif;
  for r: responder_t do
    if m.data.mask[r] != (exists u: use_t do m.data.carried[instance(u, r)] endexists) then
      error "responder mask differs from the merged responses";
    endif;
  endfor;
  if m.data.snoop != strongest then
    error "merged state is not the strongest";
  endif;
  if !(exists u: use_t do m.data.carried[instance(u, m.data.owner)] & snoop_of[m.txn][u][m.data.owner] = strongest endexists) then
    error "owner does not hold the merged state";
  endif;

  -- ORDER AGAINST THE REQUEST
  if m.cause = REQUEST then
    if request_state = REQ_IDLE then
      error "request close without a request";
    elsif hash_of(m.txn) != request_hash then
      error "request closes a partial on another hash";
    endif;
  endif;
  if request_state != REQ_IDLE & any_after then
    error "response accepted after the request leaves ahead of it";
  endif;

  -- OWNER AND COMPLETION
  if !one_use then
    error "message mixes two uses of one ID";
  endif;
  if exists r: responder_t do
       m.data.mask[r] & snoop_of[m.txn][use_seen][r] = strongest & r < m.data.owner endexists then
    error "owner is not the lowest responder of the merged state";
  endif;
  if m.kind = COMPLETE then
    if responders_accepted(m.txn, use_seen) != expected_of[m.txn][use_seen] then
      error "complete message before the last expected response";
    endif;
    if use_outstanding(m.txn, use_seen) then
      error "response of a completed transaction still in flight";
    endif;
  endif;
end;

procedure receive_request();
begin
  for t: txn_t do for i: instance_t do
    if status[t][i] = ACCEPTED & isundefined(after_request[t][i]) & hash_of(t) = request_hash then
      error "request leaves ahead of an earlier response on its hash";
    endif;
  endfor endfor;

  undefine after_request;
end;

-- BANK
procedure bank_response(l: lane_t; x: response_t);
var
  t: txn_t;
  fill_needed: expected_t;
  m: message_t;
  s: slot_t;
begin
  t := x.txn;
  fill_needed := x.expected;

  -- fill
  if count[t] + 1 >= fill_needed then
    m.marker := false;
    m.txn := t;
    m.kind := COMPLETE;
    m.cause := NONE;
    if tracked(t) then
      s := slot_of(t);
      m.data := row[t];
      entry_merge(m.data, x);
      slot_release(s);
    else
      entry_start(m.data, x);
    endif;
    count[t] := 0;
    queue_push(l, m);
    return;
  endif;

  -- merge, open or untracked
  count[t] := count[t] + 1;
  if tracked(t) then
    entry_merge(row[t], x);
  elsif slot_free() then
    slot_allocate(t);
    entry_start(row[t], x);
  else
    m.marker := false;
    m.txn := t;
    m.kind := EARLY;
    m.cause := UNTRACKED;
    entry_start(m.data, x);
    queue_push(l, m);
  endif;
end;

procedure bank_marker(l: lane_t);
var m: message_t;
begin
  for s: slot_t do
    if slot[s].valid then
      if lane_of(slot[s].txn) = l & hash_of(slot[s].txn) = request_hash then
        close_early(s, REQUEST);
      endif;
    endif;
  endfor;
  undefine m;
  m.marker := true;
  queue_push(l, m);
end;

-- START
startstate "reset"
begin
  undefine lane;
  undefine queue;
  for l: lane_t do
    lane[l].fill := 0;
    queue[l].fill := 0;
    marker_sent[l] := false;
  endfor;
  for s: slot_t do
    slot[s].valid := false;
    undefine slot[s].txn;
  endfor;
  undefine row;
  for t: txn_t do
    count[t] := 0;
    current_use[t] := 0;
  endfor;
  request_state := REQ_IDLE;
  undefine request_hash;
  requests_left := REQUESTS;
  undefine expected_of;
  undefine snoop_of;
  undefine after_request;
  for t: txn_t do for i: instance_t do
    status[t][i] := UNSENT;
  endfor endfor;
end;

-- AGENTS
ruleset t: txn_t; e: expected_t do
  rule "open transaction"
    isundefined(expected_of[t][current_use[t]])
  ==>
  begin
    expected_of[t][current_use[t]] := e;
  end;
endruleset;

ruleset t: txn_t do
  rule "reuse transaction ID"
    current_use[t] < last_use(t)
    & !isundefined(expected_of[t][current_use[t]])
    & responders_accepted(t, current_use[t]) = expected_of[t][current_use[t]]
  ==>
  begin
    current_use[t] := current_use[t] + 1;
  end;
endruleset;

ruleset t: txn_t; r: responder_t; v: snoop_t do
  rule "response"
    !isundefined(expected_of[t][current_use[t]])
    & status[t][instance(current_use[t], r)] = UNSENT
    & responders_accepted(t, current_use[t]) < expected_of[t][current_use[t]]
    & request_state != REQ_PASSING
    & lane[lane_of(t)].fill < LANE_DEPTH
  ==>
  var
    x: response_t;
    u: use_t;
  begin
    u := current_use[t];
    x.marker := false;
    x.txn := t;
    x.responder := r;
    x.snoop := v;
    x.expected := expected_of[t][u];
    x.use := u;
    lane_push(lane_of(t), x);
    status[t][instance(u, r)] := ACCEPTED;
    if request_state = REQ_WAITING then
      after_request[t][instance(u, r)] := true;
    endif;
    snoop_of[t][u][r] := v;
  end;
endruleset;

-- REQUEST UNIT
ruleset h: hash_t do
  rule "request"
    request_state = REQ_IDLE & requests_left > 0
  ==>
  begin
    request_state := REQ_PASSING;
    request_hash := h;
    requests_left := requests_left - 1;
    for l: lane_t do
      marker_sent[l] := false;
    endfor;
  end;
endruleset;

ruleset l: lane_t do
  rule "marker into lane"
    request_state = REQ_PASSING & !marker_sent[l] & lane[l].fill < LANE_DEPTH
  ==>
  var x: response_t;
  begin
    undefine x;
    x.marker := true;
    lane_push(l, x);
    marker_sent[l] := true;
    if forall k: lane_t do marker_sent[k] endforall then
      request_state := REQ_WAITING;
      for k: lane_t do
        marker_sent[k] := false;
      endfor;
    endif;
  end;
endruleset;

-- SLICE
ruleset l: lane_t do
  rule "bank takes response"
    lane[l].fill > 0 & !lane[l].item[0].marker
    & queue[l].fill < QUEUE_DEPTH
  ==>
  begin
    bank_response(l, lane[l].item[0]);
    lane_pop(l);
  end;

  rule "bank takes marker"
    lane[l].fill > 0 & lane[l].item[0].marker
    & queue[l].fill + snapshot_size(l) < QUEUE_DEPTH
  ==>
  begin
    bank_marker(l);
    lane_pop(l);
  end;
endruleset;

ruleset s: slot_t do
  rule "timeout"
    slot[s].valid
    & queue[lane_of(slot[s].txn)].fill < QUEUE_DEPTH
  ==>
  begin
    close_early(s, TIMEOUT);
  end;
endruleset;

-- PACKER AND LINK
ruleset l: lane_t do
  rule "packer sends message"
    queue[l].fill > 0 & !queue[l].item[0].marker
  ==>
  begin
    receive_message(queue[l].item[0]);
    queue_pop(l);
  end;
endruleset;

rule "packer sends request"
  request_state = REQ_WAITING
  & forall l: lane_t do queue[l].fill > 0 & queue[l].item[0].marker endforall
==>
begin
  receive_request();
  for l: lane_t do
    queue_pop(l);
  endfor;
  request_state := REQ_IDLE;
  undefine request_hash;
end;

-- QUIET
function drained(): boolean;
begin
  return request_state = REQ_IDLE
    & forall l: lane_t do lane[l].fill = 0 & queue[l].fill = 0 endforall;
end;

rule "idle"
  drained()
==>
begin
end;

-- INVARIANTS
invariant "marker only while a request is in flight"
  request_state != REQ_IDLE
  | forall l: lane_t do
      (forall i: 0..LANE_DEPTH-1 do i >= lane[l].fill | !lane[l].item[i].marker endforall)
      & (forall i: 0..QUEUE_DEPTH-1 do i >= queue[l].fill | !queue[l].item[i].marker endforall)
    endforall;

invariant "count matches the open responses"
  forall t: txn_t do
    (exists l: lane_t do exists i: 0..LANE_DEPTH-1 do
         i < lane[l].fill & !lane[l].item[i].marker & lane[l].item[i].txn = t
       endexists endexists)
    | (isundefined(expected_of[t][current_use[t]]) & count[t] = 0 & !tracked(t))
    | (!isundefined(expected_of[t][current_use[t]])
       & count[t] = responders_accepted(t, current_use[t]) % expected_of[t][current_use[t]]
       & (count[t] = 0 -> !tracked(t)))
  endforall;

invariant "open partial is in the tracker"
  forall t: txn_t do isundefined(row[t].received) = !tracked(t) endforall;
