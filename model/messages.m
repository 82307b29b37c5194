-- message model: host, top, one bank set and the wildcard table, with returns and the overflow clear

const
  KEYS: 2;
  POSTINGS: 4;
  HEADERS: 3;
  BANK_WAYS: 1;
  WILDCARD_WAYS: 1;
  CHANNEL_DEPTH: 3;
  HOST_DEPTH: 4;
  POOL_DEPTH: 2;
  COUNT_CHECK: true;
  AGING: false;

type
  key_t: 0..KEYS-1;
  seq_t: 0..POSTINGS-1;
  seq_count_t: 0..POSTINGS;
  header_t: 0..HEADERS-1;
  header_count_t: 0..HEADERS;
  bank_way_t: 0..BANK_WAYS-1;
  wildcard_way_t: 0..WILDCARD_WAYS-1;
  return_count_t: 0..POSTINGS;

  to_bank_kind_t: enum { INSERT, LOOKUP, COMMIT, RELEASE };
  to_host_kind_t: enum { MATCHED, UNEXPECTED, RETURNED };
  posting_state_t: enum { NEW, STORED, RETURNING, HOST_HELD, TAKEN };

  posting_t: record
    key: key_t;
    wildcard: boolean;
    state: posting_state_t;
    reference_taken: boolean;
  end;

  to_bank_t: record
    kind: to_bank_kind_t;
    seq: seq_t;
    way: bank_way_t;
    key: key_t;
    header: header_t;
  end;

  from_bank_t: record
    header: header_t;
    hit: boolean;
    way: bank_way_t;
    seq: seq_t;
  end;

  to_host_t: record
    kind: to_host_kind_t;
    seq: seq_t;
    header: header_t;
  end;

  lookup_entry_t: record
    header: header_t;
    key: key_t;
    wildcard_hit: boolean;
    wildcard_way: wildcard_way_t;
    wildcard_seq: seq_t;
  end;

  pool_entry_t: record
    valid: boolean;
    way: bank_way_t;
    seq: seq_t;
  end;

var
  postings: array [seq_t] of posting_t;
  next_seq: seq_count_t;
  next_header: header_count_t;
  reference_verdict: array [header_t] of seq_count_t;
  header_key: array [header_t] of key_t;
  header_position: array [header_t] of seq_count_t;

  -- top
  overflow: boolean;
  returned_count: return_count_t;
  bank_count: 0..BANK_WAYS;
  wildcard_count: 0..WILDCARD_WAYS;
  wildcard_valid: array [wildcard_way_t] of boolean;
  wildcard_seq: array [wildcard_way_t] of seq_t;
  outstanding: array [0..CHANNEL_DEPTH-1] of lookup_entry_t;
  outstanding_count: 0..CHANNEL_DEPTH;
  pool: array [0..POOL_DEPTH-1] of pool_entry_t;
  clear_pending: boolean;
  clear_count: return_count_t;

  -- bank
  bank_valid: array [bank_way_t] of boolean;
  bank_held: array [bank_way_t] of boolean;
  bank_seq: array [bank_way_t] of seq_t;

  -- channels
  to_bank: array [0..CHANNEL_DEPTH-1] of to_bank_t;
  to_bank_count: 0..CHANNEL_DEPTH;
  from_bank: array [0..CHANNEL_DEPTH-1] of from_bank_t;
  from_bank_count: 0..CHANNEL_DEPTH;
  to_host: array [0..HOST_DEPTH-1] of to_host_t;
  to_host_count: 0..HOST_DEPTH;

  -- host
  host_processed: return_count_t;
  host_unexpected: array [header_t] of boolean;

function matches(s: seq_t; k: key_t): boolean;
begin
  return postings[s].wildcard | postings[s].key = k;
end;

procedure send_bank(kind: to_bank_kind_t; s: seq_t; w: bank_way_t; k: key_t; h: header_t);
begin
  if to_bank_count = CHANNEL_DEPTH then
    error "bank channel overflow";
  end;
  to_bank[to_bank_count].kind := kind;
  to_bank[to_bank_count].seq := s;
  to_bank[to_bank_count].way := w;
  to_bank[to_bank_count].key := k;
  to_bank[to_bank_count].header := h;
  to_bank_count := to_bank_count + 1;
end;

procedure send_host(kind: to_host_kind_t; s: seq_t; h: header_t);
begin
  if to_host_count = HOST_DEPTH then
    error "completion stream overflow";
  end;
  to_host[to_host_count].kind := kind;
  to_host[to_host_count].seq := s;
  to_host[to_host_count].header := h;
  to_host_count := to_host_count + 1;
end;

procedure return_posting(s: seq_t);
begin
  postings[s].state := RETURNING;
  returned_count := returned_count + 1;
  overflow := true;
  send_host(RETURNED, s, 0);
end;

-- the stream order, engine and host together: oldest untaken posting ahead of the header
procedure reference_match(h: header_t; k: key_t);
var best: seq_count_t;
begin
  best := POSTINGS;
  for s: seq_t do
    if s < next_seq & best = POSTINGS then
      if !postings[s].reference_taken & matches(s, k) then
        best := s;
      end;
    end;
  end;
  reference_verdict[h] := best;
  if best != POSTINGS then
    postings[best].reference_taken := true;
  end;
end;

-- host: a posting
ruleset k: key_t; wildcard: boolean do
  rule "host posts"
    next_seq < POSTINGS & to_bank_count < CHANNEL_DEPTH & to_host_count < HOST_DEPTH
  ==>
  var s: seq_t;
      placed: boolean;
  begin
    s := next_seq;
    next_seq := next_seq + 1;
    postings[s].key := k;
    postings[s].wildcard := wildcard;
    postings[s].reference_taken := false;
    postings[s].state := NEW;
    if overflow then
      return_posting(s);
    elsif wildcard then
      if wildcard_count = WILDCARD_WAYS then
        return_posting(s);
      else
        placed := false;
        for w: wildcard_way_t do
          if !placed & !wildcard_valid[w] then
            wildcard_valid[w] := true;
            wildcard_seq[w] := s;
            placed := true;
          end;
        end;
        wildcard_count := wildcard_count + 1;
        postings[s].state := STORED;
      end;
    else
      if bank_count = BANK_WAYS then
        return_posting(s);
      else
        bank_count := bank_count + 1;
        postings[s].state := STORED;
        send_bank(INSERT, s, 0, k, 0);
      end;
    end;
  end;
end;

-- host: a header; the wildcard table is read at admission, the bank answers later
ruleset k: key_t do
  rule "host sends a header"
    next_header < HEADERS & to_bank_count < CHANNEL_DEPTH & outstanding_count < CHANNEL_DEPTH
  ==>
  var h: header_t;
  begin
    h := next_header;
    next_header := next_header + 1;
    header_key[h] := k;
    header_position[h] := next_seq;
    reference_match(h, k);
    alias o: outstanding[outstanding_count] do
      o.header := h;
      o.key := k;
      o.wildcard_hit := false;
      undefine o.wildcard_way;
      undefine o.wildcard_seq;
      for w: wildcard_way_t do
        if wildcard_valid[w] & matches(wildcard_seq[w], k) then
          if !o.wildcard_hit then
            o.wildcard_hit := true;
            o.wildcard_way := w;
            o.wildcard_seq := wildcard_seq[w];
          elsif wildcard_seq[w] < o.wildcard_seq then
            o.wildcard_way := w;
            o.wildcard_seq := wildcard_seq[w];
          end;
        end;
      end;
    end;
    outstanding_count := outstanding_count + 1;
    send_bank(LOOKUP, 0, 0, k, h);
  end;
end;

-- bank: messages in order
rule "bank takes a message"
  to_bank_count > 0 & from_bank_count < CHANNEL_DEPTH
==>
var best: seq_count_t;
    way: bank_way_t;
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
          bank_seq[w] := m.seq;
          placed := true;
        end;
      end;
      if !placed then
        error "insert into a full bank set";
      end;
    case LOOKUP:
      best := POSTINGS;
      for w: bank_way_t do
        if bank_valid[w] & !bank_held[w] & postings[bank_seq[w]].key = m.key then
          if best = POSTINGS | bank_seq[w] < best then
            best := bank_seq[w];
            way := w;
          end;
        end;
      end;
      from_bank[from_bank_count].header := m.header;
      if best = POSTINGS then
        from_bank[from_bank_count].hit := false;
        undefine from_bank[from_bank_count].way;
        undefine from_bank[from_bank_count].seq;
      else
        bank_held[way] := true;
        from_bank[from_bank_count].hit := true;
        from_bank[from_bank_count].way := way;
        from_bank[from_bank_count].seq := best;
      end;
      from_bank_count := from_bank_count + 1;
    case COMMIT:
      if !bank_valid[m.way] | !bank_held[m.way] | bank_seq[m.way] != m.seq then
        error "bank: commit of an entry it does not hold";
      end;
      bank_valid[m.way] := false;
      bank_held[m.way] := false;
      undefine bank_seq[m.way];
    case RELEASE:
      if !bank_valid[m.way] | !bank_held[m.way] | bank_seq[m.way] != m.seq then
        error "bank: release of an entry it does not hold";
      end;
      bank_held[m.way] := false;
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

-- top: final select on the oldest outstanding header, when its bank answer is in
rule "top final select"
  from_bank_count > 0 & to_bank_count < CHANNEL_DEPTH - 1 & to_host_count < HOST_DEPTH
==>
var best: seq_count_t;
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
    best := POSTINGS;
    source := 0;
    if r.hit then
      best := r.seq;
      source := 1;
    end;
    for p: 0..POOL_DEPTH-1 do
      if pool[p].valid then
        if postings[pool[p].seq].key = o.key & (best = POSTINGS | pool[p].seq < best) then
          best := pool[p].seq;
          best_pool := p;
          source := 2;
        end;
      end;
    end;
    -- the wildcard entry read at admission may have been taken by a header ahead
    if o.wildcard_hit then
      if wildcard_valid[o.wildcard_way] & wildcard_seq[o.wildcard_way] = o.wildcard_seq then
        if best = POSTINGS | o.wildcard_seq < best then
          best := o.wildcard_seq;
          source := 3;
        end;
      end;
    end;

    if best != reference_verdict[o.header] & best != POSTINGS then
      error "engine matched another posting than the stream order gives";
    end;
    if best = POSTINGS & reference_verdict[o.header] != POSTINGS then
      if postings[reference_verdict[o.header]].state = STORED then
        error "engine missed a stored posting";
      end;
    end;

    if source = 1 then
      send_bank(COMMIT, best, r.way, 0, 0);
      bank_count := bank_count - 1;
    elsif source = 2 then
      send_bank(COMMIT, best, pool[best_pool].way, 0, 0);
      bank_count := bank_count - 1;
      pool[best_pool].valid := false;
      undefine pool[best_pool].way;
      undefine pool[best_pool].seq;
    elsif source = 3 then
      wildcard_valid[o.wildcard_way] := false;
      undefine wildcard_seq[o.wildcard_way];
      wildcard_count := wildcard_count - 1;
    end;
    if (source = 2 | source = 3) & r.hit then
      placed := false;
      for p: 0..POOL_DEPTH-1 do
        if !placed & !pool[p].valid then
          pool[p].valid := true;
          pool[p].way := r.way;
          pool[p].seq := r.seq;
          placed := true;
        end;
      end;
      if !placed then
        error "pool overflow";
      end;
    end;
    if best = POSTINGS then
      send_host(UNEXPECTED, 0, o.header);
    else
      if postings[best].state != STORED then
        error "engine consumed a posting it does not store";
      end;
      postings[best].state := TAKEN;
      send_host(MATCHED, best, o.header);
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
end;

-- top: the pool is released only while no lookup is outstanding
rule "top releases the pool"
  outstanding_count = 0 & to_bank_count < CHANNEL_DEPTH - POOL_DEPTH + 1 &
  exists p: 0..POOL_DEPTH-1 do pool[p].valid endexists
==>
begin
  for p: 0..POOL_DEPTH-1 do
    if pool[p].valid then
      send_bank(RELEASE, pool[p].seq, pool[p].way, 0, 0);
      pool[p].valid := false;
      undefine pool[p].way;
      undefine pool[p].seq;
    end;
  end;
end;

-- bank: the scrubber returns an aged entry (only with AGING)
ruleset w: bank_way_t do
  rule "bank returns an aged entry"
    AGING & bank_valid[w] & !bank_held[w] & to_host_count < HOST_DEPTH
  ==>
  begin
    postings[bank_seq[w]].state := RETURNING;
    send_host(RETURNED, bank_seq[w], 0);
    returned_count := returned_count + 1;
    overflow := true;
    bank_valid[w] := false;
    undefine bank_seq[w];
    bank_count := bank_count - 1;
  end;
end;

-- host: completions, notifications and returns in order; an unexpected header looks for the
-- oldest posting the host holds, a returned posting for the oldest unexpected header it can take
rule "host takes a completion"
  to_host_count > 0
==>
var best: seq_count_t;
    taken: boolean;
begin
  alias m: to_host[0] do
    switch m.kind
    case MATCHED:
      if postings[m.seq].state != TAKEN then
        error "host: completion for a posting that was not taken";
      end;
    case UNEXPECTED:
      best := POSTINGS;
      for s: seq_t do
        if best = POSTINGS & s < header_position[m.header] & postings[s].state = HOST_HELD then
          if matches(s, header_key[m.header]) then
            best := s;
          end;
        end;
      end;
      if best != POSTINGS then
        if best != reference_verdict[m.header] then
          error "host list gives another posting than the stream order";
        end;
        postings[best].state := TAKEN;
      else
        host_unexpected[m.header] := true;
      end;
    case RETURNED:
      if postings[m.seq].state != RETURNING then
        error "host: return of a posting that is not being returned";
      end;
      host_processed := host_processed + 1;
      taken := false;
      for h: header_t do
        if !taken & host_unexpected[h] & m.seq < header_position[h] & matches(m.seq, header_key[h]) then
          if reference_verdict[h] != m.seq then
            error "a returned posting meets another header than the stream order gives";
          end;
          host_unexpected[h] := false;
          taken := true;
        end;
      end;
      if taken then
        postings[m.seq].state := TAKEN;
      else
        postings[m.seq].state := HOST_HELD;
      end;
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

-- host: clears the overflow state once its list is empty, with its count
rule "host clears the overflow state"
  !clear_pending & overflow &
  !exists s: seq_t do s < next_seq & postings[s].state = HOST_HELD endexists
==>
begin
  clear_pending := true;
  clear_count := host_processed;
end;

rule "top takes the clear"
  clear_pending
==>
begin
  if !COUNT_CHECK | clear_count = returned_count then
    overflow := false;
  end;
  clear_pending := false;
  undefine clear_count;
end;

startstate
begin
  next_seq := 0;
  next_header := 0;
  overflow := false;
  returned_count := 0;
  bank_count := 0;
  wildcard_count := 0;
  outstanding_count := 0;
  clear_pending := false;
  to_bank_count := 0;
  from_bank_count := 0;
  to_host_count := 0;
  host_processed := 0;
  for s: seq_t do
    undefine postings[s];
  end;
  for h: header_t do
    undefine reference_verdict[h];
    undefine header_key[h];
    undefine header_position[h];
    host_unexpected[h] := false;
  end;
  for w: wildcard_way_t do
    wildcard_valid[w] := false;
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
  forall a: seq_t do forall b: seq_t do
    (a < next_seq & b < next_seq & postings[a].state = STORED &
     (postings[b].state = HOST_HELD | postings[b].state = RETURNING)) -> a < b
  endforall endforall;
