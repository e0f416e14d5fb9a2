-- SIZES
const
  TXNS: 2;
  RESPONDERS: 2;
  COPIES: 2;
  SLOTS: 2;
  HASHES: 2;
  MAX_EXPECTED: 2;
  LANE_DEPTH: 2;
  OUT_DEPTH: 2;
  DUPLICATES: 1;
  MARKERS: 1;
  DRAIN_CYCLES: 24;

-- TYPES
type
  txn_t: 0..TXNS-1;
  responder_t: 0..RESPONDERS-1;
  copy_t: 0..COPIES-1;
  slot_t: 0..SLOTS-1;
  expire_t: 0..SLOTS;
  hash_t: 0..HASHES-1;
  snoop_t: 0..1;
  expected_t: 1..MAX_EXPECTED;
  count_t: 0..MAX_EXPECTED-1;
  received_t: 0..RESPONDERS;
  lane_fill_t: 0..LANE_DEPTH;
  out_fill_t: 0..OUT_DEPTH;

  status_t: enum { UNSENT, ACCEPTED, DELIVERED, DROPPED };
  stage_t: enum { S1_IDLE, S1_CLOSE, S1_MARKER, S1_FILL, S1_MERGE, S1_ALLOC, S1_SINGLE, S1_UNTRACKED };
  kind_t: enum { COMPLETE, EARLY };
  cause_t: enum { NONE, TIMEOUT, REQUEST, UNTRACKED };

  -- responses that an entry holds, for the checker only
  carried_t: array [responder_t] of array [copy_t] of boolean;

  beat_t: record
    marker: boolean;
    hash: hash_t;
    txn: txn_t;
    responder: responder_t;
    snoop: snoop_t;
    expected: expected_t;
    copy: copy_t;
  end;

  entry_t: record
    known: boolean;
    snoop: snoop_t;
    owner: responder_t;
    received: received_t;
    mask: array [responder_t] of boolean;
    err_duplicate: boolean;
    carried: carried_t;
  end;

  message_t: record
    marker: boolean;
    txn: txn_t;
    kind: kind_t;
    cause: cause_t;
    data: entry_t;
  end;

  slot_state_t: record
    valid: boolean;
    other_bank: boolean;
    txn: txn_t;
    pending: boolean;
    expired: boolean;
  end;

  s1_state_t: record
    stage: stage_t;
    request_cause: boolean;
    row: txn_t;
    slot: slot_t;
    count_old: count_t;
    count_new: count_t;
    beat: beat_t;
  end;

-- STATE
var
  -- input FIFO with its head
  lane_fill: lane_fill_t;
  lane: array [0..LANE_DEPTH-1] of beat_t;
  marker_phase: boolean;

  -- tracker, counts and row store
  slot: array [slot_t] of slot_state_t;
  count: array [txn_t] of count_t;
  ram: array [txn_t] of entry_t;
  read_data: entry_t;
  bypass_valid: boolean;
  bypass_row: txn_t;
  bypass_entry: entry_t;

  -- merge stage
  s1: s1_state_t;

  -- output FIFO and reservation
  out_fill: out_fill_t;
  out: array [0..OUT_DEPTH-1] of message_t;
  space: out_fill_t;

  -- agents and checker
  expected_of: array [txn_t] of expected_t;
  hash_of: array [txn_t] of hash_t;
  snoop_of: array [txn_t] of array [responder_t] of snoop_t;
  status: array [txn_t] of array [responder_t] of array [copy_t] of status_t;
  after_marker: array [txn_t] of array [responder_t] of array [copy_t] of boolean;
  duplicates_left: 0..DUPLICATES;
  duplicated: array [txn_t] of boolean;
  markers_left: 0..MARKERS;
  marker_hash: hash_t;
  marker_inside: boolean;

-- AGENT BOOKKEEPING
function responders_accepted(t: txn_t): received_t;
var n: received_t;
begin
  n := 0;
  for r: responder_t do
    if status[t][r][0] != UNSENT then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_flight(t: txn_t): boolean;
begin
  return (exists i: 0..LANE_DEPTH-1 do i < lane_fill & !lane[i].marker & lane[i].txn = t endexists)
    | (s1.stage != S1_IDLE & s1.stage != S1_CLOSE & s1.stage != S1_MARKER & s1.row = t);
end;

-- ENTRIES
procedure entry_fresh(var e: entry_t; b: beat_t);
begin
  e.known := true;
  e.snoop := b.snoop;
  e.owner := b.responder;
  e.received := 1;
  for r: responder_t do
    e.mask[r] := (r = b.responder);
    for c: copy_t do
      e.carried[r][c] := false;
    endfor;
  endfor;
  e.err_duplicate := false;
  e.carried[b.responder][b.copy] := true;
end;

procedure entry_merge(var e: entry_t; b: beat_t);
begin
  if b.snoop > e.snoop | (b.snoop = e.snoop & b.responder < e.owner) then
    e.snoop := b.snoop;
    e.owner := b.responder;
  endif;
  e.received := e.received + 1;
  e.mask[b.responder] := true;
  e.carried[b.responder][b.copy] := true;
end;

-- CHECKER AT THE BANK OUTPUT
procedure receive_message(m: message_t);
var
  strongest: snoop_t;
  carried_count: received_t;
begin
  strongest := 0;
  carried_count := 0;

  for r: responder_t do for c: copy_t do
    if m.data.carried[r][c] then
      if status[m.txn][r][c] != ACCEPTED then
        error "response delivered twice or never accepted";
      endif;
      status[m.txn][r][c] := DELIVERED;
      carried_count := carried_count + 1;
      if snoop_of[m.txn][r] > strongest then
        strongest := snoop_of[m.txn][r];
      endif;
      if marker_inside & !isundefined(after_marker[m.txn][r][c]) then
        error "response accepted after the marker leaves ahead of it";
      endif;
    endif;
  endfor endfor;

  -- KIND AND CAUSE
  if carried_count = 0 then
    error "message without a response";
  endif;
  if m.cause = UNTRACKED & carried_count != 1 then
    error "untracked message with more than one response";
  endif;
  if m.cause = REQUEST then
    if !marker_inside then
      error "request close without a request";
    elsif hash_of[m.txn] != marker_hash then
      error "request closes a partial on another hash";
    endif;
  endif;

  -- DATA
  if m.data.received != carried_count then
    error "received count differs from the merged responses";
  endif;
  for r: responder_t do
    if m.data.mask[r] != (exists c: copy_t do m.data.carried[r][c] endexists) then
      error "responder mask differs from the merged responses";
    endif;
  endfor;
  if m.data.snoop != strongest then
    error "merged state is not the strongest";
  endif;
  if !(exists c: copy_t do m.data.carried[m.data.owner][c] endexists)
     | snoop_of[m.txn][m.data.owner] != strongest then
    error "owner does not hold the merged state";
  endif;

  if exists r: responder_t do
       m.data.mask[r] & snoop_of[m.txn][r] = strongest & r < m.data.owner endexists then
    error "owner is not the lowest responder of the merged state";
  endif;

  -- TRANSACTIONS WITHOUT DUPLICATES
  if !duplicated[m.txn] then
    if m.data.err_duplicate then
      error "duplicate flag without a duplicate";
    endif;
    if m.kind = COMPLETE then
      if responders_accepted(m.txn) != expected_of[m.txn] then
        error "complete message before the last expected response";
      endif;
      if exists r: responder_t do status[m.txn][r][0] = ACCEPTED endexists then
        error "response of a completed transaction still in flight";
      endif;
    endif;
  endif;
end;

procedure receive_marker();
begin
  if !marker_inside then
    error "marker without a request";
  endif;
  for t: txn_t do for r: responder_t do for c: copy_t do
    if status[t][r][c] = ACCEPTED & isundefined(after_marker[t][r][c]) & hash_of[t] = marker_hash then
      error "marker leaves ahead of an earlier response on its hash";
    endif;
  endfor endfor endfor;
  undefine after_marker;
  marker_inside := false;
  undefine marker_hash;
end;

-- ONE CLOCK CYCLE
procedure cycle(has_beat: boolean; beat: beat_t; credit: boolean; expire: expire_t);
var
  -- S1
  s1_arrival: boolean;
  reads_entry: boolean;
  entry: entry_t;
  duplicate: boolean;
  write_enable: boolean;
  next_entry: entry_t;
  message_valid: boolean;
  message: message_t;
  fill_free: boolean;

  -- S0
  head_valid: boolean;
  head: beat_t;
  excluded: boolean;
  close_request: boolean;
  close_valid: boolean;
  close_slot: slot_t;
  pending_any: boolean;
  can_issue: boolean;
  close_take: boolean;
  arrival_go: boolean;
  snapshot: boolean;
  marker_go: boolean;
  hit: boolean;
  hit_slot: slot_t;
  same_row: boolean;
  count_now: count_t;
  hit_now: boolean;
  fill_now: boolean;
  open_new: boolean;
  avail: boolean;
  alloc: boolean;
  alloc_slot: slot_t;
  read_enable: boolean;
  read_row: txn_t;
  next_s1: s1_state_t;
  sent: boolean;
begin
  -- S1 ENTRY AND DUPLICATE CHECK
  s1_arrival := s1.stage = S1_FILL | s1.stage = S1_MERGE | s1.stage = S1_ALLOC
              | s1.stage = S1_SINGLE | s1.stage = S1_UNTRACKED;
  reads_entry := s1.stage = S1_CLOSE | s1.stage = S1_FILL | s1.stage = S1_MERGE;
  undefine entry;
  duplicate := false;
  if reads_entry then
    if bypass_valid & bypass_row = s1.row then
      entry := bypass_entry;
    else
      entry := read_data;
    endif;
    if isundefined(entry.known) then
      error "row read without an open partial";
    endif;
    if !entry.known then
      error "read of a row written at the same edge";
    endif;
    if s1.stage != S1_CLOSE then
      duplicate := entry.mask[s1.beat.responder];
    endif;
  endif;

  -- S0 CLOSE PICK
  head_valid := lane_fill > 0;
  undefine head;
  if head_valid then
    head := lane[0];
  endif;
  close_request := false;
  close_valid := false;
  pending_any := false;
  undefine close_slot;
  for k: slot_t do
    excluded := s1.stage = S1_FILL & s1.slot = k;
    if slot[k].valid & !slot[k].other_bank then
      if slot[k].pending then
        pending_any := true;
        if !excluded & !close_request then
          close_request := true;
          close_slot := k;
        endif;
      endif;
    endif;
  endfor;
  if close_request then
    close_valid := true;
  else
    for k: slot_t do
      excluded := s1.stage = S1_FILL & s1.slot = k;
      if !close_valid & slot[k].valid & !slot[k].other_bank & slot[k].expired & !excluded then
        close_valid := true;
        close_slot := k;
      endif;
    endfor;
  endif;

  -- S0 ISSUE
  can_issue := space > 0;
  close_take := close_valid & can_issue;
  arrival_go := head_valid & !close_valid & can_issue;
  if arrival_go then
    arrival_go := !head.marker;
  endif;
  snapshot := false;
  marker_go := false;
  if head_valid then
    if head.marker then
      snapshot := !marker_phase;
      marker_go := marker_phase & !pending_any & !close_valid & can_issue;
    endif;
  endif;

  -- S0 LOOKUP AND FILL TEST
  hit := false;
  undefine hit_slot;
  fill_now := false;
  hit_now := false;
  alloc := false;
  open_new := false;
  avail := false;
  undefine count_now;
  undefine alloc_slot;
  if arrival_go then
    for k: slot_t do
      if slot[k].valid & !slot[k].other_bank & slot[k].txn = head.txn then
        hit := true;
        hit_slot := k;
      endif;
    endfor;
    same_row := s1_arrival & s1.row = head.txn;
    if !same_row then
      count_now := count[head.txn];
      hit_now := hit;
    elsif duplicate then
      count_now := s1.count_old;
      hit_now := hit;
    else
      count_now := s1.count_new;
      hit_now := hit & s1.stage != S1_FILL;
    endif;
    fill_now := count_now + 1 >= head.expected;
    open_new := !hit_now & !fill_now;
    for k: slot_t do
      if !avail & !slot[k].valid then
        avail := true;
        alloc_slot := k;
      endif;
    endfor;
    alloc := open_new & avail;
  endif;

  read_enable := close_take | (arrival_go & hit);
  undefine read_row;
  if close_take then
    read_row := slot[close_slot].txn;
  elsif read_enable then
    read_row := head.txn;
  endif;

  -- S1 WRITE DATA
  write_enable := s1.stage = S1_FILL | s1.stage = S1_MERGE | s1.stage = S1_ALLOC;
  undefine next_entry;
  if s1.stage = S1_ALLOC then
    entry_fresh(next_entry, s1.beat);
  elsif write_enable then
    next_entry := entry;
    if duplicate then
      next_entry.err_duplicate := true;
    else
      entry_merge(next_entry, s1.beat);
    endif;
  endif;
  fill_free := s1.stage = S1_FILL & !duplicate;

  -- S1 MESSAGE
  message_valid := false;
  undefine message;
  switch s1.stage
  case S1_CLOSE:
    message_valid := true;
    message.marker := false;
    message.txn := s1.row;
    message.kind := EARLY;
    message.cause := s1.request_cause ? REQUEST : TIMEOUT;
    message.data := entry;
  case S1_MARKER:
    message_valid := true;
    message.marker := true;
  case S1_FILL:
    if !duplicate then
      message_valid := true;
      message.marker := false;
      message.txn := s1.row;
      message.kind := COMPLETE;
      message.cause := NONE;
      message.data := next_entry;
    endif;
  case S1_SINGLE:
    message_valid := true;
    message.marker := false;
    message.txn := s1.row;
    message.kind := COMPLETE;
    message.cause := NONE;
    entry_fresh(message.data, s1.beat);
  case S1_UNTRACKED:
    message_valid := true;
    message.marker := false;
    message.txn := s1.row;
    message.kind := EARLY;
    message.cause := UNTRACKED;
    entry_fresh(message.data, s1.beat);
  endswitch;

  -- NEXT S1
  undefine next_s1;
  next_s1.stage := S1_IDLE;
  if close_take then
    next_s1.stage := S1_CLOSE;
    next_s1.request_cause := close_request;
    next_s1.row := slot[close_slot].txn;
  elsif marker_go then
    next_s1.stage := S1_MARKER;
  elsif arrival_go then
    if fill_now & hit_now then
      next_s1.stage := S1_FILL;
      next_s1.slot := hit_slot;
    elsif fill_now then
      next_s1.stage := S1_SINGLE;
    elsif hit_now then
      next_s1.stage := S1_MERGE;
      next_s1.slot := hit_slot;
    elsif alloc then
      next_s1.stage := S1_ALLOC;
    else
      next_s1.stage := S1_UNTRACKED;
    endif;
    next_s1.row := head.txn;
    next_s1.count_old := count_now;
    if fill_now then
      next_s1.count_new := 0;
    else
      next_s1.count_new := count_now + 1;
    endif;
    next_s1.beat := head;
  endif;

  -- EDGE: RAM READ BEFORE WRITE
  if read_enable then
    if write_enable & s1.row = read_row then
      read_data.known := false;
    else
      read_data := ram[read_row];
    endif;
  else
    undefine read_data;
  endif;

  -- EDGE: RAM WRITE AND BYPASS
  if write_enable then
    ram[s1.row] := next_entry;
    bypass_valid := true;
    bypass_row := s1.row;
    bypass_entry := next_entry;
  else
    bypass_valid := false;
    undefine bypass_row;
    undefine bypass_entry;
  endif;
  if fill_free then
    undefine ram[s1.row];
  endif;

  -- EDGE: COUNTS
  if s1_arrival then
    if duplicate then
      count[s1.row] := s1.count_old;
    else
      count[s1.row] := s1.count_new;
    endif;
  endif;

  -- EDGE: DROPPED DUPLICATE
  if duplicate then
    status[s1.row][s1.beat.responder][s1.beat.copy] := DROPPED;
  endif;

  -- EDGE: TRACKER
  for k: slot_t do
    if slot[k].valid & !slot[k].other_bank then
      if (close_take & close_slot = k) | (fill_free & s1.slot = k) then
        if close_take & close_slot = k then
          undefine ram[slot[k].txn];
        endif;
        slot[k].valid := false;
        undefine slot[k].txn;
        undefine slot[k].pending;
        undefine slot[k].expired;
      else
        if snapshot & hash_of[slot[k].txn] = head.hash then
          slot[k].pending := true;
        endif;
        if expire = k then
          slot[k].expired := true;
        endif;
      endif;
    endif;
  endfor;
  if alloc then
    slot[alloc_slot].valid := true;
    slot[alloc_slot].txn := head.txn;
    slot[alloc_slot].pending := false;
    slot[alloc_slot].expired := false;
  endif;

  -- EDGE: MARKER PHASE
  if snapshot then
    marker_phase := true;
  elsif marker_go then
    marker_phase := false;
  endif;

  -- EDGE: OUTPUT FIFO AND CREDIT
  if message_valid then
    if out_fill = OUT_DEPTH then
      error "output FIFO overflow";
    endif;
    out[out_fill] := message;
    out_fill := out_fill + 1;
  endif;
  sent := credit & out_fill > 0;
  if sent then
    if out[0].marker then
      receive_marker();
    else
      receive_message(out[0]);
    endif;
    for i := 0 to OUT_DEPTH - 2 do
      out[i] := out[i + 1];
    endfor;
    undefine out[OUT_DEPTH - 1];
    out_fill := out_fill - 1;
  endif;
  space := space - (close_take | marker_go | arrival_go ? 1 : 0)
         + (s1_arrival & !message_valid ? 1 : 0)
         + (sent ? 1 : 0);

  -- EDGE: INPUT FIFO
  if arrival_go | marker_go then
    for i := 0 to LANE_DEPTH - 2 do
      lane[i] := lane[i + 1];
    endfor;
    undefine lane[LANE_DEPTH - 1];
    lane_fill := lane_fill - 1;
  endif;
  if has_beat then
    lane[lane_fill] := beat;
    lane_fill := lane_fill + 1;
  endif;

  s1 := next_s1;
end;

-- START
ruleset e0: expected_t; e1: expected_t; h1: hash_t; shared: boolean do
  startstate "reset"
  begin
    lane_fill := 0;
    undefine lane;
    marker_phase := false;
    for k: slot_t do
      undefine slot[k];
      slot[k].valid := false;
      slot[k].other_bank := false;
    endfor;
    if shared then
      slot[SLOTS - 1].valid := true;
      slot[SLOTS - 1].other_bank := true;
    endif;
    for t: txn_t do
      count[t] := 0;
      duplicated[t] := false;
    endfor;
    undefine ram;
    undefine read_data;
    bypass_valid := false;
    undefine bypass_row;
    undefine bypass_entry;
    undefine s1;
    s1.stage := S1_IDLE;
    out_fill := 0;
    undefine out;
    space := OUT_DEPTH;

    expected_of[0] := e0;
    expected_of[1] := e1;
    hash_of[0] := 0;
    hash_of[1] := h1;
    undefine snoop_of;
    for t: txn_t do for r: responder_t do for c: copy_t do
      status[t][r][c] := UNSENT;
    endfor endfor endfor;
    undefine after_marker;
    duplicates_left := DUPLICATES;
    markers_left := MARKERS;
    undefine marker_hash;
    marker_inside := false;
  end;
endruleset;

-- CYCLES
ruleset credit: boolean; expire: expire_t do
  rule "cycle"
    true
  ==>
  var none: beat_t;
  begin
    undefine none;
    cycle(false, none, credit, expire);
  end;
endruleset;

ruleset t: txn_t; r: responder_t; v: snoop_t; credit: boolean; expire: expire_t do
  rule "cycle with response"
    status[t][r][0] = UNSENT
    & responders_accepted(t) < expected_of[t]
    & lane_fill < LANE_DEPTH
  ==>
  var b: beat_t;
  begin
    undefine b;
    b.marker := false;
    b.txn := t;
    b.responder := r;
    b.snoop := v;
    b.expected := expected_of[t];
    b.copy := 0;
    status[t][r][0] := ACCEPTED;
    snoop_of[t][r] := v;
    if marker_inside then
      after_marker[t][r][0] := true;
    endif;
    cycle(true, b, credit, expire);
  end;
endruleset;

ruleset t: txn_t; r: responder_t; credit: boolean; expire: expire_t do
  rule "cycle with duplicate"
    duplicates_left > 0
    & status[t][r][0] != UNSENT
    & status[t][r][1] = UNSENT
    & responders_accepted(t) < expected_of[t]
    & lane_fill < LANE_DEPTH
  ==>
  var b: beat_t;
  begin
    undefine b;
    b.marker := false;
    b.txn := t;
    b.responder := r;
    b.snoop := snoop_of[t][r];
    b.expected := expected_of[t];
    b.copy := 1;
    status[t][r][1] := ACCEPTED;
    if marker_inside then
      after_marker[t][r][1] := true;
    endif;
    duplicates_left := duplicates_left - 1;
    duplicated[t] := true;
    cycle(true, b, credit, expire);
  end;
endruleset;

ruleset h: hash_t; credit: boolean; expire: expire_t do
  rule "cycle with marker"
    markers_left > 0 & !marker_inside & lane_fill < LANE_DEPTH
  ==>
  var b: beat_t;
  begin
    undefine b;
    b.marker := true;
    b.hash := h;
    markers_left := markers_left - 1;
    marker_inside := true;
    marker_hash := h;
    cycle(true, b, credit, expire);
  end;
endruleset;

-- DRAIN
-- Every reachable state must drain without new input. The cycles run here
-- are ordinary transitions, so the rule adds no state.
function drained(): boolean;
begin
  return lane_fill = 0 & s1.stage = S1_IDLE & out_fill = 0 & !marker_inside
    & forall k: slot_t do !slot[k].valid | slot[k].other_bank endforall;
end;

rule "drain"
  !drained()
==>
var none: beat_t;
begin
  undefine none;
  for i := 1 to DRAIN_CYCLES do
    if !drained() then
      cycle(false, none, true, i % (SLOTS + 1));
    endif;
  endfor;
  assert drained() "pipeline does not drain";
end;

-- INVARIANTS
invariant "output reservation covers the FIFO and S1"
  space + out_fill + (s1.stage = S1_IDLE ? 0 : 1) = OUT_DEPTH;

invariant "count matches the responses taken"
  forall t: txn_t do
    duplicated[t] | in_flight(t)
    | (count[t] = responders_accepted(t) % expected_of[t]
       & (count[t] = 0 -> !exists k: slot_t do slot[k].valid & !slot[k].other_bank & slot[k].txn = t endexists))
  endforall;

invariant "one slot for each transaction"
  forall t: txn_t do
    forall j: slot_t do forall k: slot_t do
      j = k | !(slot[j].valid & !slot[j].other_bank & slot[j].txn = t
                & slot[k].valid & !slot[k].other_bank & slot[k].txn = t)
    endforall endforall
  endforall;
