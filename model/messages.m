-- message model: host, top, one bank set and the wildcard table, with returns, the unexpected
-- count, the flush and the overflow clear

const
  KEYS: 2;
  RECEIVES: 3;
  HEADERS: 3;
  RETURNS: 9;
  BANK_WAYS: 1;
  WILDCARD_WAYS: 1;
  CHANNEL_DEPTH: 3;
  HOST_DEPTH: 4;
  POOL_DEPTH: 2;
  AGING: true;
  ECC: true;
  UNEXPECTED_COUNT_CHECK: true;
  COMPARE_WILDCARDS: true;
  CLEAR_COUNT_CHECK: true;
  CLEAR_REFUSED_IN_FLUSH: true;
  FLUSH_STOPS_CONSUME: true;
  SCRUB_FLUSHES: true;
  HOST_SETTLES: true;
  HOST_BLOCKS: true;
  HOST_WAITS_FOR_END: true;

type
  key_t: scalarset(KEYS);
  receive_t: 0..RECEIVES-1;
  receive_count_t: 0..RECEIVES;
  return_count_t: 0..RETURNS;
  header_t: 0..HEADERS-1;
  header_count_t: 0..HEADERS;
  bank_way_t: 0..BANK_WAYS-1;
  wildcard_way_t: 0..WILDCARD_WAYS-1;

  -- a receive is matched by the host at once (LOCAL) or posted; a posting is stored, returned
  -- to the host (RETURNING until the host takes it, ARRIVED until the host has every return,
  -- then HELD) or TAKEN by a header
  receive_state_t: enum { LOCAL, STORED, RETURNING, ARRIVED, HELD, TAKEN };
  header_host_t: enum { NOT_SEEN, WAITING, LISTED, DONE };

  to_bank_kind_t: enum { INSERT, LOOKUP, COMMIT, RELEASE, FLUSH };
  from_bank_kind_t: enum { ANSWER, BANK_RETURN, DONE_FLUSH };
  to_host_kind_t: enum { MATCHED, UNEXPECTED, RETURNED, FLUSH_END };
  flush_phase_t: enum { IDLE, DRAIN, WALK };

  receive_rec_t: record
    key: key_t;
    wildcard: boolean;
    state: receive_state_t;
    count: header_count_t;
    ahead: header_count_t;
    reference_header: header_count_t;
    host_open: boolean;
    host_count: header_count_t;
    reposted: boolean;
  end;

  header_rec_t: record
    key: key_t;
    position: receive_count_t;
    reference_receive: receive_count_t;
    paired: boolean;
    host: header_host_t;
    index: header_count_t;
    number: header_count_t;
  end;

  to_bank_t: record
    kind: to_bank_kind_t;
    receive: receive_t;
    way: bank_way_t;
    key: key_t;
    header: header_t;
  end;

  from_bank_t: record
    kind: from_bank_kind_t;
    header: header_t;
    hit: boolean;
    fault: boolean;
    way: bank_way_t;
    receive: receive_t;
  end;

  to_host_t: record
    kind: to_host_kind_t;
    receive: receive_t;
    header: header_t;
    flush: boolean;
  end;

  lookup_entry_t: record
    header: header_t;
    key: key_t;
    wildcard_hit: boolean;
    wildcard_fault: boolean;
    wildcard_way: wildcard_way_t;
    wildcard_receive: receive_t;
  end;

  pool_entry_t: record
    valid: boolean;
    way: bank_way_t;
    receive: receive_t;
  end;

var
  -- stream and reference
  receives: array [receive_t] of receive_rec_t;
  headers: array [header_t] of header_rec_t;
  next_receive: receive_count_t;
  next_header: header_count_t;

  -- top
  overflow: boolean;
  flush_overflow: boolean;
  flush_phase: flush_phase_t;
  bank_done: boolean;
  returned_count: return_count_t;
  unexpected_count: header_count_t;
  decided: header_count_t;
  bank_count: 0..BANK_WAYS;
  wildcard_count: 0..WILDCARD_WAYS;
  wildcard_valid: array [wildcard_way_t] of boolean;
  wildcard_broken: array [wildcard_way_t] of boolean;
  wildcard_returning: array [wildcard_way_t] of boolean;
  wildcard_receive: array [wildcard_way_t] of receive_t;
  wildcard_request: boolean;
  outstanding: array [0..CHANNEL_DEPTH-1] of lookup_entry_t;
  outstanding_count: 0..CHANNEL_DEPTH;
  pool: array [0..POOL_DEPTH-1] of pool_entry_t;
  clear_pending: boolean;
  clear_count_equal: boolean;
  fault_used: boolean;

  -- bank
  bank_valid: array [bank_way_t] of boolean;
  bank_held: array [bank_way_t] of boolean;
  bank_broken: array [bank_way_t] of boolean;
  bank_receive: array [bank_way_t] of receive_t;
  bank_request: boolean;

  -- channels
  to_bank: array [0..CHANNEL_DEPTH-1] of to_bank_t;
  to_bank_count: 0..CHANNEL_DEPTH;
  from_bank: array [0..CHANNEL_DEPTH-1] of from_bank_t;
  from_bank_count: 0..CHANNEL_DEPTH;
  to_host: array [0..HOST_DEPTH-1] of to_host_t;
  to_host_count: 0..HOST_DEPTH;

  -- host
  host_unexpected: header_count_t;
  host_received: return_count_t;
  host_ended: boolean;
  host_wants_end: boolean;
  clear_accepted: boolean;
  status_flushing: boolean;
  status_returned: return_count_t;

function matches(r: receive_t; k: key_t): boolean;
begin
  return receives[r].wildcard | receives[r].key = k;
end;

function flushing(): boolean;
begin
  return flush_phase != IDLE;
end;

procedure send_bank(kind: to_bank_kind_t; r: receive_t; w: bank_way_t);
begin
  if to_bank_count = CHANNEL_DEPTH then
    error "bank channel overflow";
  end;
  alias m: to_bank[to_bank_count] do
    m.kind := kind;
    m.receive := r;
    m.way := w;
    undefine m.key;
    undefine m.header;
    if kind = FLUSH then
      undefine m.receive;
      undefine m.way;
    end;
  end;
  to_bank_count := to_bank_count + 1;
end;

procedure send_lookup(k: key_t; h: header_t);
begin
  if to_bank_count = CHANNEL_DEPTH then
    error "bank channel overflow";
  end;
  alias m: to_bank[to_bank_count] do
    m.kind := LOOKUP;
    undefine m.receive;
    undefine m.way;
    m.key := k;
    m.header := h;
  end;
  to_bank_count := to_bank_count + 1;
end;

procedure send_host(kind: to_host_kind_t; r: receive_t; h: header_t; flush: boolean);
begin
  if to_host_count = HOST_DEPTH then
    error "completion stream overflow";
  end;
  alias m: to_host[to_host_count] do
    m.kind := kind;
    m.receive := r;
    m.header := h;
    m.flush := flush;
    if kind = UNEXPECTED then
      undefine m.receive;
    else
      undefine m.flush;
    end;
    if kind = RETURNED | kind = FLUSH_END then
      undefine m.header;
    end;
    if kind = FLUSH_END then
      undefine m.receive;
    end;
  end;
  to_host_count := to_host_count + 1;
end;

procedure send_from_bank(kind: from_bank_kind_t; h: header_t; hit: boolean; fault: boolean;
                         w: bank_way_t; r: receive_t);
begin
  if from_bank_count = CHANNEL_DEPTH then
    error "bank answer channel overflow";
  end;
  alias m: from_bank[from_bank_count] do
    m.kind := kind;
    m.header := h;
    m.hit := hit;
    m.fault := fault;
    m.way := w;
    m.receive := r;
    if kind != ANSWER then
      undefine m.header;
      undefine m.hit;
      undefine m.fault;
      undefine m.way;
    elsif !hit then
      undefine m.way;
      undefine m.receive;
    end;
    if kind = DONE_FLUSH then
      undefine m.receive;
    end;
  end;
  from_bank_count := from_bank_count + 1;
end;

-- reference: the order in which the host made its receives and headers were admitted, each
-- header taking the oldest free receive made before it, each receive the oldest waiting header
procedure reference_header(h: header_t);
var best: receive_count_t;
begin
  best := RECEIVES;
  for r: receive_t do
    if r < next_receive & best = RECEIVES then
      if receives[r].reference_header = HEADERS & matches(r, headers[h].key) then
        best := r;
      end;
    end;
  end;
  headers[h].reference_receive := best;
  if best != RECEIVES then
    receives[best].reference_header := h;
  end;
end;

procedure reference_receive(r: receive_t);
var best: header_count_t;
begin
  best := HEADERS;
  for h: header_t do
    if h < next_header & best = HEADERS then
      if headers[h].reference_receive = RECEIVES & matches(r, headers[h].key) then
        best := h;
      end;
    end;
  end;
  receives[r].reference_header := best;
  if best != HEADERS then
    headers[best].reference_receive := r;
  end;
end;

-- every pairing, by the engine or the host, is held against the reference
procedure pair(h: header_t; r: receive_t);
begin
  if headers[h].reference_receive != r then
    error "a header is matched with another receive than the stream order gives";
  end;
  if headers[h].paired then
    error "a header is matched twice";
  end;
  headers[h].paired := true;
  receives[r].state := TAKEN;
end;

-- top: a header's place among the unexpected verdicts is kept only while a posting waiting
-- for its compare, or a later one, can have missed it
procedure forget_numbers();
begin
  for h: header_t do
    if h < next_header then
      if !isundefined(headers[h].number) then
        if headers[h].number < host_unexpected &
           !exists r: receive_t do
             r < next_receive & !isundefined(receives[r].count) & receives[r].count <= headers[h].number
           endexists then
          undefine headers[h].number;
        end;
      end;
    end;
  end;
end;

-- top: the flush point
procedure start_flush();
begin
  flush_phase := DRAIN;
  overflow := true;
  flush_overflow := true;
  for p: 0..POOL_DEPTH-1 do
    undefine pool[p];
    pool[p].valid := false;
  end;
  for r: receive_t do
    if r < next_receive then
      if receives[r].state = STORED then
        undefine receives[r].ahead;
        undefine receives[r].count;
      end;
    end;
  end;
  forget_numbers();
end;

-- top: the posting against the keys of the unexpected headers its count missed; at this
-- size d never exceeds 16
function missed_match(r: receive_t): boolean;
begin
  for h: header_t do
    if h < next_header then
      if !isundefined(headers[h].number) then
        if headers[h].number >= receives[r].count then
          if COMPARE_WILDCARDS & matches(r, headers[h].key) then
            return true;
          end;
          if !COMPARE_WILDCARDS & receives[r].key = headers[h].key then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;


-- top: every stored posting whose headers ahead all have verdicts has its count compared
procedure check_counts();
begin
  for r: receive_t do
    if r < next_receive then
      if receives[r].state = STORED then
        if !isundefined(receives[r].ahead) then
          if receives[r].ahead = decided then
            if UNEXPECTED_COUNT_CHECK & !flushing() & receives[r].count != unexpected_count then
              if missed_match(r) then
                cover "a posting's count starts a flush" true;
                start_flush();
              else
                cover "a posting that missed only headers it does not match stays stored" true;
              end;
            end;
            undefine receives[r].ahead;
            undefine receives[r].count;
          end;
        end;
      end;
    end;
  end;
  forget_numbers();
end;

-- a return decided while an OVF_CLEAR is on its way makes the clear's count short; the
-- absolute counts are kept only for the variant that reads RETURNED
procedure count_return();
begin
  if clear_pending then
    clear_count_equal := false;
  end;
  if !HOST_WAITS_FOR_END then
    returned_count := returned_count + 1;
  end;
end;

procedure return_at_admission(r: receive_t);
begin
  receives[r].state := RETURNING;
  count_return();
  overflow := true;
  send_host(RETURNED, r, 0, false);
end;

-- host: no notification with bit 124 waits for the status 6 completion; the variant without
-- it reads STATUS.flushing and RETURNED from a status bundle that may be late
function host_can_settle(): boolean;
begin
  if !HOST_SETTLES then
    return true;
  end;
  if !HOST_WAITS_FOR_END then
    return !status_flushing & host_received = status_returned;
  end;
  return !host_wants_end;
end;

-- host: a notification that came after the host made a posting still in the engine, which
-- could match it, may be ahead of that posting in the stream; the flush that the posting's
-- count starts will return it
function host_blocked(h: header_t): boolean;
begin
  if !HOST_BLOCKS then
    return false;
  end;
  for r: receive_t do
    if r < next_receive then
      if receives[r].host_open then
        if receives[r].host_count <= headers[h].index & matches(r, headers[h].key) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- host: returned postings in sequence order against waiting notifications in arrival order
procedure host_settle();
var best: receive_count_t;
    stop: boolean;
begin
  stop := false;
  for r: receive_t do
    if r < next_receive then
      if receives[r].state = ARRIVED then
        receives[r].state := HELD;
      end;
    end;
  end;
  for h: header_t do
    if h < next_header then
      if headers[h].host = WAITING & host_blocked(h) then
        stop := true;
      end;
      if headers[h].host = LISTED | (headers[h].host = WAITING & !stop) then
        best := RECEIVES;
        for r: receive_t do
          if r < next_receive & best = RECEIVES then
            if receives[r].state = HELD & matches(r, headers[h].key) then
              best := r;
            end;
          end;
        end;
        if best != RECEIVES then
          cover "the host pairs a waiting notification with a returned posting older than its header"
            headers[h].host = WAITING & best < headers[h].position;
          pair(h, best);
          headers[h].host := DONE;
        else
          headers[h].host := LISTED;
        end;
        undefine headers[h].index;
      end;
    end;
  end;
end;

function host_unsettled(): boolean;
begin
  for r: receive_t do
    if r < next_receive then
      if receives[r].state = ARRIVED then
        return true;
      end;
    end;
  end;
  for h: header_t do
    if h < next_header then
      if headers[h].host = WAITING then
        return true;
      end;
    end;
  end;
  return false;
end;

function host_settle_progress(): boolean;
begin
  for r: receive_t do
    if r < next_receive then
      if receives[r].state = ARRIVED then
        return true;
      end;
    end;
  end;
  for h: header_t do
    if h < next_header then
      if headers[h].host = WAITING then
        return !host_blocked(h);
      end;
    end;
  end;
  return false;
end;

-- top: admission of a posting, stored or returned
procedure admit(r: receive_t);
var placed: boolean;
begin
  receives[r].host_open := true;
  receives[r].host_count := host_unexpected;
  if overflow |
     (receives[r].wildcard & wildcard_count = WILDCARD_WAYS) |
     (!receives[r].wildcard & bank_count = BANK_WAYS) then
    return_at_admission(r);
  else
    receives[r].state := STORED;
    receives[r].count := host_unexpected;
    receives[r].ahead := next_header;
    if receives[r].wildcard then
      placed := false;
      for w: wildcard_way_t do
        if !placed & !wildcard_valid[w] then
          wildcard_valid[w] := true;
          wildcard_broken[w] := false;
          wildcard_receive[w] := r;
          placed := true;
        end;
      end;
      wildcard_count := wildcard_count + 1;
    else
      bank_count := bank_count + 1;
      send_bank(INSERT, r, 0);
    end;
    check_counts();
  end;
end;

function host_holds(): boolean;
begin
  return exists r: receive_t do r < next_receive & receives[r].state = HELD endexists;
end;

function held_count(): receive_count_t;
var n: receive_count_t;
begin
  n := 0;
  for r: receive_t do
    if r < next_receive then
      if receives[r].state = HELD then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function oldest_held(): receive_count_t;
begin
  for r: receive_t do
    if r < next_receive then
      if receives[r].state = HELD then
        return r;
      end;
    end;
  end;
  return RECEIVES;
end;

-- host: a receive that a waiting notification could match is not posted
function host_waits_for(k: key_t; wildcard: boolean): boolean;
begin
  return exists h: header_t do
    h < next_header & headers[h].host = WAITING & (wildcard | headers[h].key = k)
  endexists;
end;

-- host: a receive, matched against the host's unexpected list or posted with its count
ruleset k: key_t; wildcard: boolean do
  rule "host makes a receive"
    next_receive < RECEIVES & to_bank_count < CHANNEL_DEPTH & to_host_count < HOST_DEPTH &
    !(clear_accepted & host_holds()) & !host_waits_for(k, wildcard)
  ==>
  var r: receive_t;
      local: header_count_t;
  begin
    if host_can_settle() then
      host_settle();
    end;
    clear_accepted := false;

    r := next_receive;
    next_receive := next_receive + 1;
    receives[r].key := k;
    receives[r].wildcard := wildcard;
    reference_receive(r);

    local := HEADERS;
    for h: header_t do
      if h < next_header & local = HEADERS then
        if headers[h].host = LISTED & matches(r, headers[h].key) then
          local := h;
        end;
      end;
    end;
    if local != HEADERS then
      cover "the host matches a receive against its unexpected list" true;
      pair(local, r);
      receives[r].state := LOCAL;
      receives[r].host_open := false;
      headers[local].host := DONE;
    else
      receives[r].reposted := false;
      admit(r);
    end;
  end;
end;

-- host: after an accepted OVF_CLEAR, the returned postings it still holds go out again, oldest
-- first and back to back, ahead of any new receive; one that a waiting notification could
-- match stops the rest
rule "host posts its returned postings again"
  clear_accepted & host_holds() & to_bank_count + held_count() <= CHANNEL_DEPTH &
  to_host_count + held_count() <= HOST_DEPTH &
  !host_waits_for(receives[oldest_held()].key, receives[oldest_held()].wildcard)
==>
var stop: boolean;
begin
  cover "the host posts a returned posting again" true;
  stop := false;
  for r: receive_t do
    if r < next_receive & !stop then
      if receives[r].state = HELD then
        if host_waits_for(receives[r].key, receives[r].wildcard) then
          stop := true;
        else
          receives[r].reposted := true;
          admit(r);
        end;
      end;
    end;
  end;
  clear_accepted := stop;
end;

-- a header; hdr_ready is 0 during a flush; the wildcard set is read at admission, the bank
-- answers later
ruleset k: key_t do
  rule "a header arrives"
    next_header < HEADERS & !flushing() & to_bank_count < CHANNEL_DEPTH &
    outstanding_count < CHANNEL_DEPTH
  ==>
  var h: header_t;
  begin
    h := next_header;
    next_header := next_header + 1;
    headers[h].key := k;
    headers[h].position := next_receive;
    headers[h].paired := false;
    headers[h].host := NOT_SEEN;
    reference_header(h);
    alias o: outstanding[outstanding_count] do
      o.header := h;
      o.key := k;
      o.wildcard_hit := false;
      o.wildcard_fault := false;
      undefine o.wildcard_way;
      undefine o.wildcard_receive;
      for w: wildcard_way_t do
        if wildcard_valid[w] & matches(wildcard_receive[w], k) then
          if wildcard_broken[w] then
            o.wildcard_fault := true;
          elsif !o.wildcard_hit then
            o.wildcard_hit := true;
            o.wildcard_way := w;
            o.wildcard_receive := wildcard_receive[w];
          elsif wildcard_receive[w] < o.wildcard_receive then
            o.wildcard_way := w;
            o.wildcard_receive := wildcard_receive[w];
          end;
        end;
      end;
    end;
    outstanding_count := outstanding_count + 1;
    send_lookup(k, h);
  end;
end;

-- bank: messages in order; a flush returns every valid way, held or not
rule "bank takes a message"
  to_bank_count > 0 &
  (to_bank[0].kind = LOOKUP -> from_bank_count < CHANNEL_DEPTH) &
  (to_bank[0].kind = FLUSH -> from_bank_count + BANK_WAYS < CHANNEL_DEPTH)
==>
var best: receive_count_t;
    way: bank_way_t;
    fault: boolean;
    placed: boolean;
begin
  alias m: to_bank[0] do
    switch m.kind
    case INSERT:
      placed := false;
      for w: bank_way_t do
        if !placed & !bank_valid[w] then
          bank_valid[w] := true;
          bank_held[w] := false;
          bank_broken[w] := false;
          bank_receive[w] := m.receive;
          placed := true;
        end;
      end;
      if !placed then
        error "insert into a full bank set";
      end;
    case LOOKUP:
      best := RECEIVES;
      fault := false;
      for w: bank_way_t do
        if bank_valid[w] & !bank_held[w] & receives[bank_receive[w]].key = m.key then
          if bank_broken[w] then
            fault := true;
          elsif best = RECEIVES | bank_receive[w] < best then
            best := bank_receive[w];
            way := w;
          end;
        end;
      end;
      if best = RECEIVES then
        send_from_bank(ANSWER, m.header, false, fault, 0, 0);
      else
        bank_held[way] := true;
        send_from_bank(ANSWER, m.header, true, fault, way, best);
      end;
    case COMMIT:
      if !bank_valid[m.way] | !bank_held[m.way] | bank_receive[m.way] != m.receive then
        error "bank: commit of an entry it does not hold";
      end;
      bank_valid[m.way] := false;
      bank_held[m.way] := false;
      undefine bank_receive[m.way];
      undefine bank_broken[m.way];
    case RELEASE:
      if !bank_valid[m.way] | !bank_held[m.way] | bank_receive[m.way] != m.receive then
        error "bank: release of an entry it does not hold";
      end;
      bank_held[m.way] := false;
    case FLUSH:
      for w: bank_way_t do
        cover "a flush returns a held bank entry" bank_valid[w] & bank_held[w];
        if bank_valid[w] then
          send_from_bank(BANK_RETURN, 0, false, false, 0, bank_receive[w]);
        end;
        bank_valid[w] := false;
        bank_held[w] := false;
        undefine bank_receive[w];
        undefine bank_broken[w];
      end;
      bank_request := false;
      send_from_bank(DONE_FLUSH, 0, false, false, 0, 0);
    end;
  end;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < CHANNEL_DEPTH-1 then
      to_bank[i] := to_bank[i+1];
    else
      undefine to_bank[i];
    end;
  end;
  to_bank_count := to_bank_count - 1;
end;

-- top: final select on the oldest outstanding header, when its bank answer is in; a flush
-- request or a lookup fault puts the flush point ahead of this header
rule "top final select"
  from_bank_count > 0 & to_bank_count < CHANNEL_DEPTH - 1 & to_host_count < HOST_DEPTH &
  from_bank[0].kind = ANSWER
==>
var best: receive_count_t;
    source: 0..3;
    best_pool: 0..POOL_DEPTH-1;
    placed: boolean;
begin
  if outstanding_count = 0 then
    error "top: a bank answer without a lookup";
  end;
  alias r: from_bank[0] do
  alias o: outstanding[0] do
    if r.header != o.header then
      error "top: a bank answer out of order";
    end;
    if !flushing() & (bank_request | wildcard_request | r.fault | o.wildcard_fault) then
      -- reached at once in the runs without uncorrectable errors
      cover "a lookup fault starts a flush" r.fault | o.wildcard_fault | !ECC;
      start_flush();
    end;

    best := RECEIVES;
    source := 0;
    if !flushing() | !FLUSH_STOPS_CONSUME then
      if r.hit then
        best := r.receive;
        source := 1;
      end;
      for p: 0..POOL_DEPTH-1 do
        if pool[p].valid then
          if receives[pool[p].receive].key = o.key & (best = RECEIVES | pool[p].receive < best) then
            best := pool[p].receive;
            best_pool := p;
            source := 2;
          end;
        end;
      end;
      -- the wildcard entry read at admission may have been taken by a header ahead
      if o.wildcard_hit then
        if wildcard_valid[o.wildcard_way] & wildcard_receive[o.wildcard_way] = o.wildcard_receive then
          if best = RECEIVES | o.wildcard_receive < best then
            best := o.wildcard_receive;
            source := 3;
          end;
        end;
      end;
    end;

    if source = 1 then
      send_bank(COMMIT, best, r.way);
      bank_count := bank_count - 1;
    elsif source = 2 then
      send_bank(COMMIT, best, pool[best_pool].way);
      bank_count := bank_count - 1;
      undefine pool[best_pool];
      pool[best_pool].valid := false;
    elsif source = 3 then
      wildcard_valid[o.wildcard_way] := false;
      undefine wildcard_receive[o.wildcard_way];
      undefine wildcard_broken[o.wildcard_way];
      wildcard_count := wildcard_count - 1;
    end;
    if (source = 2 | source = 3) & r.hit then
      placed := false;
      for p: 0..POOL_DEPTH-1 do
        if !placed & !pool[p].valid then
          pool[p].valid := true;
          pool[p].way := r.way;
          pool[p].receive := r.receive;
          placed := true;
        end;
      end;
      if !placed then
        error "pool overflow";
      end;
    end;

    if best = RECEIVES then
      if !flushing() & headers[o.header].reference_receive < headers[o.header].position then
        if receives[headers[o.header].reference_receive].state = STORED &
           !receives[headers[o.header].reference_receive].reposted then
          error "engine missed a stored posting";
        end;
      end;
      cover "a header in flight at the flush point leaves unexpected" flushing() & r.hit;
      headers[o.header].number := unexpected_count;
      unexpected_count := unexpected_count + 1;
      send_host(UNEXPECTED, 0, o.header, flushing() | flush_overflow);
    else
      if receives[best].state != STORED then
        error "engine consumed a posting it does not store";
      end;
      pair(o.header, best);
      send_host(MATCHED, best, o.header, false);
    end;
  end;
  end;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < CHANNEL_DEPTH-1 then
      from_bank[i] := from_bank[i+1];
      outstanding[i] := outstanding[i+1];
    else
      undefine from_bank[i];
      undefine outstanding[i];
    end;
  end;
  from_bank_count := from_bank_count - 1;
  outstanding_count := outstanding_count - 1;
  decided := decided + 1;
  check_counts();
end;

-- top: the pool is released only while no lookup is outstanding
rule "top releases the pool"
  outstanding_count = 0 & to_bank_count < CHANNEL_DEPTH - POOL_DEPTH + 1 &
  exists p: 0..POOL_DEPTH-1 do pool[p].valid endexists
==>
begin
  for p: 0..POOL_DEPTH-1 do
    if pool[p].valid then
      send_bank(RELEASE, pool[p].receive, pool[p].way);
      undefine pool[p];
      pool[p].valid := false;
    end;
  end;
end;

-- flush: a request with no header to decide starts it at once
rule "top starts a flush on a request"
  !flushing() & (bank_request | wildcard_request)
==>
begin
  cover "a scrubber request starts a flush" true;
  start_flush();
end;

-- flush step 2: no header in flight, every insert sent ahead of the request
rule "top sends the flush request"
  flush_phase = DRAIN & outstanding_count = 0 & from_bank_count = 0 & to_bank_count < CHANNEL_DEPTH
==>
begin
  send_bank(FLUSH, 0, 0);
  for w: wildcard_way_t do
    if wildcard_valid[w] then
      wildcard_returning[w] := true;
    end;
    wildcard_valid[w] := false;
    undefine wildcard_broken[w];
  end;
  wildcard_request := false;
  flush_phase := WALK;
end;

-- flush steps 3 and 4: returns merged into the verdict stream in any order
rule "top sends a bank return"
  from_bank_count > 0 & from_bank[0].kind != ANSWER & to_host_count < HOST_DEPTH
==>
begin
  if flush_phase != WALK then
    error "top: a bank return outside a flush";
  end;
  alias m: from_bank[0] do
    if m.kind = BANK_RETURN then
      if receives[m.receive].state != STORED then
        error "bank returned a posting that is not stored";
      end;
      receives[m.receive].state := RETURNING;
      count_return();
      bank_count := bank_count - 1;
      send_host(RETURNED, m.receive, 0, false);
    else
      bank_done := true;
    end;
  end;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < CHANNEL_DEPTH-1 then
      from_bank[i] := from_bank[i+1];
    else
      undefine from_bank[i];
    end;
  end;
  from_bank_count := from_bank_count - 1;
end;

ruleset w: wildcard_way_t do
  rule "top sends a wildcard return"
    wildcard_returning[w] & to_host_count < HOST_DEPTH
  ==>
  begin
    if receives[wildcard_receive[w]].state != STORED then
      error "wildcard unit returned a posting that is not stored";
    end;
    receives[wildcard_receive[w]].state := RETURNING;
    count_return();
    wildcard_count := wildcard_count - 1;
    send_host(RETURNED, wildcard_receive[w], 0, false);
    wildcard_returning[w] := false;
    undefine wildcard_receive[w];
  end;
end;

-- flush step 4: the status 6 completion after every return of the flush
rule "top ends the flush"
  flush_phase = WALK & bank_done & to_host_count < HOST_DEPTH &
  !exists w: wildcard_way_t do wildcard_returning[w] endexists
==>
begin
  flush_phase := IDLE;
  bank_done := false;
  send_host(FLUSH_END, 0, 0, false);
end;

-- faults: at most one aged entry or uncorrectable error in a run; entries held by a header in
-- flight are neither aged nor scrubbed
ruleset w: bank_way_t do
  rule "scrubber finds an aged bank entry"
    AGING & !fault_used & bank_valid[w] & !bank_held[w] & to_host_count < HOST_DEPTH
  ==>
  begin
    fault_used := true;
    if SCRUB_FLUSHES then
      bank_request := true;
    else
      receives[bank_receive[w]].state := RETURNING;
      send_host(RETURNED, bank_receive[w], 0, false);
      count_return();
      overflow := true;
      bank_valid[w] := false;
      undefine bank_receive[w];
      undefine bank_broken[w];
      bank_count := bank_count - 1;
    end;
  end;

  rule "a bank entry takes an uncorrectable error"
    ECC & !fault_used & bank_valid[w] & !bank_held[w]
  ==>
  begin
    fault_used := true;
    bank_broken[w] := true;
  end;

  rule "scrubber finds a broken bank entry"
    bank_valid[w] & !bank_held[w] & bank_broken[w] & !bank_request
  ==>
  begin
    bank_request := true;
  end;
end;

ruleset w: wildcard_way_t do
  rule "scrubber finds an aged wildcard entry"
    AGING & !fault_used & wildcard_valid[w]
  ==>
  begin
    fault_used := true;
    wildcard_request := true;
  end;

  rule "a wildcard entry takes an uncorrectable error"
    ECC & !fault_used & wildcard_valid[w]
  ==>
  begin
    fault_used := true;
    wildcard_broken[w] := true;
  end;

  rule "scrubber finds a broken wildcard entry"
    wildcard_valid[w] & wildcard_broken[w] & !wildcard_request
  ==>
  begin
    wildcard_request := true;
  end;
end;

-- host: completions, notifications and returns in stream order
rule "host takes a record"
  to_host_count > 0
==>
var best: receive_count_t;
begin
  alias m: to_host[0] do
    switch m.kind
    case MATCHED:
      if receives[m.receive].state != TAKEN then
        error "host: completion for a posting that was not taken";
      end;
      receives[m.receive].host_open := false;
      undefine receives[m.receive].host_count;
    case UNEXPECTED:
      headers[m.header].index := host_unexpected;
      host_unexpected := host_unexpected + 1;
      forget_numbers();
      headers[m.header].host := WAITING;
      if !m.flush then
        host_ended := false;
      elsif HOST_WAITS_FOR_END & !host_ended then
        cover "a notification with bit 124 waits for the status 6 completion" true;
        host_wants_end := true;
      end;
      cover "a notification waits for a posting that the host made before it" host_blocked(m.header);
      -- a notification without bit 124 is matched at once against the returned postings that
      -- the host has, unless one ahead of it still waits
      if !m.flush & !host_blocked(m.header) &
         !exists h: header_t do h < m.header & headers[h].host = WAITING endexists then
        best := RECEIVES;
        for r: receive_t do
          if r < next_receive & best = RECEIVES then
            if (receives[r].state = HELD | receives[r].state = ARRIVED) &
               matches(r, headers[m.header].key) then
              best := r;
            end;
          end;
        end;
        if best != RECEIVES then
          pair(m.header, best);
          headers[m.header].host := DONE;
        else
          headers[m.header].host := LISTED;
        end;
        undefine headers[m.header].index;
      end;
    case RETURNED:
      if receives[m.receive].state != RETURNING then
        error "host: return of a posting that is not being returned";
      end;
      if !HOST_WAITS_FOR_END then
        host_received := host_received + 1;
      end;
      clear_accepted := false;
      receives[m.receive].state := ARRIVED;
      receives[m.receive].host_open := false;
      undefine receives[m.receive].host_count;
    case FLUSH_END:
      host_ended := true;
      host_wants_end := false;
    end;
  end;
  for i: 0..HOST_DEPTH-1 do
    if i < HOST_DEPTH-1 then
      to_host[i] := to_host[i+1];
    else
      undefine to_host[i];
    end;
  end;
  to_host_count := to_host_count - 1;
end;

rule "host settles"
  host_can_settle() & host_settle_progress()
==>
begin
  host_settle();
end;

-- host: clears the overflow state with its count once it has matched what it can, also while
-- it holds returned postings
rule "host writes OVF_CLEAR"
  !clear_pending & overflow & host_can_settle() & !host_unsettled()
==>
begin
  clear_pending := true;
  clear_count_equal := !exists i: 0..HOST_DEPTH-1 do
    i < to_host_count & to_host[i].kind = RETURNED
  endexists;
  clear_accepted := false;
end;

-- the status bundle, late by any number of steps, for the variant that reads it
rule "status bundle reaches the host"
  !HOST_WAITS_FOR_END &
  (status_flushing != flushing() | status_returned != returned_count)
==>
begin
  status_flushing := flushing();
  status_returned := returned_count;
end;

rule "top takes OVF_CLEAR"
  clear_pending
==>
begin
  cover "OVF_CLEAR with the right count during a flush" flushing() & clear_count_equal;
  if (!CLEAR_REFUSED_IN_FLUSH | !flushing()) & (!CLEAR_COUNT_CHECK | clear_count_equal) then
    cover "OVF_CLEAR outside a flush is accepted while the host holds a returned posting"
      !flush_overflow & host_holds();
    overflow := false;
    flush_overflow := false;
    clear_accepted := true;
  end;
  clear_pending := false;
  undefine clear_count_equal;
end;

-- the end of a run: every header that the stream order pairs is paired
rule "every request has its outcome"
  next_receive = RECEIVES & next_header = HEADERS & to_bank_count = 0 & from_bank_count = 0 &
  to_host_count = 0 & outstanding_count = 0 & !flushing() & !bank_request & !wildcard_request &
  !clear_pending & !host_unsettled() &
  !exists p: 0..POOL_DEPTH-1 do pool[p].valid endexists
==>
begin
  for h: header_t do
    if headers[h].reference_receive != RECEIVES & !headers[h].paired then
      error "a header's receive was lost";
    end;
  end;
end;

startstate
begin
  next_receive := 0;
  next_header := 0;
  overflow := false;
  flush_overflow := false;
  flush_phase := IDLE;
  bank_done := false;
  returned_count := 0;
  unexpected_count := 0;
  decided := 0;
  bank_count := 0;
  wildcard_count := 0;
  wildcard_request := false;
  outstanding_count := 0;
  clear_pending := false;
  fault_used := false;
  bank_request := false;
  to_bank_count := 0;
  from_bank_count := 0;
  to_host_count := 0;
  host_unexpected := 0;
  host_received := 0;
  host_ended := false;
  host_wants_end := false;
  clear_accepted := false;
  status_flushing := false;
  status_returned := 0;
  for r: receive_t do
    undefine receives[r];
  end;
  for h: header_t do
    undefine headers[h];
  end;
  for w: wildcard_way_t do
    wildcard_valid[w] := false;
    wildcard_returning[w] := false;
  end;
  for w: bank_way_t do
    bank_valid[w] := false;
    bank_held[w] := false;
  end;
  for p: 0..POOL_DEPTH-1 do
    pool[p].valid := false;
  end;
end;

invariant "postings held by the host are younger than every stored posting"
  flush_phase = IDLE ->
  forall a: receive_t do forall b: receive_t do
    (a < next_receive & b < next_receive & receives[a].state = STORED &
     (receives[b].state = HELD | receives[b].state = ARRIVED | receives[b].state = RETURNING)) -> a < b
  endforall endforall;
