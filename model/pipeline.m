-- cycle model of one bank set, one wildcard set and the final select

const
  KEYS: 2;
  POSTINGS: 4;
  HEADERS: 4;
  BANK_WAYS: 2;
  WILDCARD_WAYS: 2;
  SELECT_DELAY: 2;
  COMMIT_DELAY: 1;
  CONSUME_DELAY: 1;
  QUEUE_DEPTH: 2;
  POOL_DEPTH: 3;
  FORWARD_WINDOW: 3;
  FORWARD_DEPTH: 4;
  WATCHDOG: 14;

type
  key_t: 0..KEYS-1;
  seq_t: 0..POSTINGS-1;
  seq_count_t: 0..POSTINGS;
  header_t: 0..HEADERS-1;
  header_count_t: 0..HEADERS;
  bank_way_t: 0..BANK_WAYS-1;
  wildcard_way_t: 0..WILDCARD_WAYS-1;
  stage_t: 0..SELECT_DELAY;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  pool_index_t: 0..POOL_DEPTH-1;
  pool_count_t: 0..POOL_DEPTH;
  forward_index_t: 0..FORWARD_DEPTH-1;
  timer_t: 0..WATCHDOG;

  -- input choices: 0 none, 1..KEYS bank posting on key-1, KEYS+1 wildcard posting
  posting_choice_t: 0..KEYS+1;
  header_choice_t: 0..KEYS;

  posting_t: record
    key: key_t;
    wildcard: boolean;
    stored: boolean;
    reference_taken: boolean;
  end;

  sram_word_t: record
    known: boolean;
    seq: seq_t;
  end;

  queue_entry_t: record
    way: bank_way_t;
    seq: seq_t;
  end;

  candidate_t: record
    valid: boolean;
    seq: seq_t;
  end;

  stage_entry_t: record
    valid: boolean;
    header: header_t;
    key: key_t;
    looked_up: boolean;
    bank_hit: boolean;
    bank_way: bank_way_t;
    bank_seq: seq_t;
    wildcard: array [wildcard_way_t] of candidate_t;
  end;

  pool_entry_t: record
    valid: boolean;
    way: bank_way_t;
    seq: seq_t;
  end;

  forward_entry_t: record
    valid: boolean;
    seq: seq_t;
    age: 0..FORWARD_WINDOW;
  end;

  rmw_state_t: enum { RMW_IDLE, RMW_INSERT_WRITE, RMW_SCRUB_WRITE };

  drain_state_t: enum { DRAIN_IDLE, DRAIN_WAIT, DRAIN_SETTLE };

var
  -- stream and reference
  next_seq: seq_count_t;
  next_header: header_count_t;
  postings: array [seq_t] of posting_t;
  reference_verdict: array [header_t] of seq_count_t;
  overflow: boolean;

  -- top: set counts, pool, forwarding, drain
  bank_count: 0..BANK_WAYS;
  wildcard_count: 0..WILDCARD_WAYS;
  pool: array [pool_index_t] of pool_entry_t;
  forward: array [forward_index_t] of forward_entry_t;
  drain: drain_state_t;
  settle: 0..COMMIT_DELAY;
  stages: array [stage_t] of stage_entry_t;

  -- bank: valid and held flip-flops, tag word, pending inserts, read-modify-write unit
  bank_valid: array [bank_way_t] of boolean;
  bank_held: array [bank_way_t] of boolean;
  bank_written: array [bank_way_t] of boolean;
  bank_seq: array [bank_way_t] of seq_t;
  sram: array [bank_way_t] of sram_word_t;
  queue: array [queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;
  rmw: rmw_state_t;
  rmw_word: array [bank_way_t] of sram_word_t;
  rmw_way: bank_way_t;

  -- messages in flight to the bank and to the wildcard table
  commit_pipe: array [0..COMMIT_DELAY-1] of candidate_t;
  commit_way_pipe: array [0..COMMIT_DELAY-1] of bank_way_t;
  release_pipe: array [0..COMMIT_DELAY-1] of array [bank_way_t] of boolean;
  consume_pipe: array [0..CONSUME_DELAY-1] of candidate_t;
  consume_way_pipe: array [0..CONSUME_DELAY-1] of wildcard_way_t;

  -- wildcard table
  wildcard_valid: array [wildcard_way_t] of boolean;
  wildcard_seq: array [wildcard_way_t] of seq_t;

  -- progress
  header_timer: timer_t;
  queue_timer: timer_t;
  admit_timer: timer_t;

function older(a: seq_t; b: seq_t): boolean;
begin
  return a < b;
end;

function matches(s: seq_t; k: key_t): boolean;
begin
  return postings[s].wildcard | postings[s].key = k;
end;

function pool_count(): pool_count_t;
var n: pool_count_t;
begin
  n := 0;
  for p: pool_index_t do
    if pool[p].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function headers_in_flight(): 0..SELECT_DELAY+1;
var n: 0..SELECT_DELAY+1;
begin
  n := 0;
  for s: stage_t do
    if stages[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function forwarded(s: seq_t): boolean;
begin
  for f: forward_index_t do
    if forward[f].valid & forward[f].seq = s then
      return true;
    end;
  end;
  return false;
end;

procedure pool_add(w: bank_way_t; s: seq_t);
var placed: boolean;
begin
  placed := false;
  for p: pool_index_t do
    if !placed & !pool[p].valid then
      pool[p].valid := true;
      pool[p].way := w;
      pool[p].seq := s;
      placed := true;
    end;
  end;
  if !placed then
    error "pool overflow";
  end;
end;

procedure forward_add(s: seq_t);
var placed: boolean;
begin
  placed := false;
  for f: forward_index_t do
    if !placed & !forward[f].valid then
      forward[f].valid := true;
      forward[f].seq := s;
      forward[f].age := 0;
      placed := true;
    end;
  end;
  if !placed then
    error "forwarding list overflow";
  end;
end;

-- reference: the oldest stored, untaken posting ahead of the header that matches it
procedure reference_match(h: header_t; k: key_t);
var best: seq_count_t;
begin
  best := POSTINGS;
  for s: seq_t do
    if s < next_seq & best = POSTINGS then
      if postings[s].stored & !postings[s].reference_taken & matches(s, k) then
        best := s;
      end;
    end;
  end;
  reference_verdict[h] := best;
  if best != POSTINGS then
    postings[best].reference_taken := true;
  end;
end;

-- commits, releases and consumes reach the tables
procedure deliver_messages();
begin
  if commit_pipe[0].valid then
    if !bank_valid[commit_way_pipe[0]] | !bank_held[commit_way_pipe[0]] then
      error "commit of an entry that is not held";
    end;
    bank_valid[commit_way_pipe[0]] := false;
    bank_held[commit_way_pipe[0]] := false;
    bank_count := bank_count - 1;
    undefine bank_seq[commit_way_pipe[0]];
  end;
  for w: bank_way_t do
    if release_pipe[0][w] then
      if !bank_valid[w] | !bank_held[w] then
        error "release of an entry that is not held";
      end;
      bank_held[w] := false;
    end;
  end;
  if consume_pipe[0].valid then
    if !wildcard_valid[consume_way_pipe[0]] then
      error "consume of a free wildcard entry";
    end;
    wildcard_valid[consume_way_pipe[0]] := false;
    wildcard_count := wildcard_count - 1;
    undefine wildcard_seq[consume_way_pipe[0]];
  end;
  for i: 0..COMMIT_DELAY-1 do
    if i < COMMIT_DELAY-1 then
      commit_pipe[i] := commit_pipe[i+1];
      commit_way_pipe[i] := commit_way_pipe[i+1];
      release_pipe[i] := release_pipe[i+1];
    else
      commit_pipe[i].valid := false;
      undefine commit_pipe[i].seq;
      undefine commit_way_pipe[i];
      for w: bank_way_t do
        release_pipe[i][w] := false;
      end;
    end;
  end;
  for i: 0..CONSUME_DELAY-1 do
    if i < CONSUME_DELAY-1 then
      consume_pipe[i] := consume_pipe[i+1];
      consume_way_pipe[i] := consume_way_pipe[i+1];
    else
      consume_pipe[i].valid := false;
      undefine consume_pipe[i].seq;
      undefine consume_way_pipe[i];
    end;
  end;
end;

-- final select on the header that looked up SELECT_DELAY cycles ago
procedure final_select();
var best: seq_count_t;
    source: 0..3;
    best_pool: pool_index_t;
    best_wildcard: wildcard_way_t;
    k: key_t;
begin
  alias e: stages[SELECT_DELAY] do
    if e.valid then
      k := e.key;
      best := POSTINGS;
      source := 0;
      if e.bank_hit then
        best := e.bank_seq;
        source := 1;
      end;
      for p: pool_index_t do
        if pool[p].valid then
          if postings[pool[p].seq].key = k & (best = POSTINGS | older(pool[p].seq, best)) then
            best := pool[p].seq;
            best_pool := p;
            source := 2;
          end;
        end;
      end;
      for w: wildcard_way_t do
        if e.wildcard[w].valid & !forwarded(e.wildcard[w].seq) then
          if best = POSTINGS | older(e.wildcard[w].seq, best) then
            best := e.wildcard[w].seq;
            best_wildcard := w;
            source := 3;
          end;
        end;
      end;

      if best != reference_verdict[e.header] then
        error "final select differs from the reference (order or ownership)";
      end;

      if source = 1 then
        commit_pipe[COMMIT_DELAY-1].valid := true;
        commit_pipe[COMMIT_DELAY-1].seq := best;
        commit_way_pipe[COMMIT_DELAY-1] := e.bank_way;
      elsif source = 2 then
        commit_pipe[COMMIT_DELAY-1].valid := true;
        commit_pipe[COMMIT_DELAY-1].seq := best;
        commit_way_pipe[COMMIT_DELAY-1] := pool[best_pool].way;
        pool[best_pool].valid := false;
        undefine pool[best_pool].way;
        undefine pool[best_pool].seq;
        if e.bank_hit then
          pool_add(e.bank_way, e.bank_seq);
        end;
      elsif source = 3 then
        consume_pipe[CONSUME_DELAY-1].valid := true;
        consume_pipe[CONSUME_DELAY-1].seq := best;
        consume_way_pipe[CONSUME_DELAY-1] := best_wildcard;
        forward_add(best);
        if e.bank_hit then
          pool_add(e.bank_way, e.bank_seq);
        end;
      else
        if e.bank_hit then
          error "bank candidate left without a verdict";
        end;
      end;
    end;
  end;
end;

-- the bank lookup and the wildcard read of the header in stage 0
procedure lookup();
var best: seq_count_t;
    way: bank_way_t;
    s: seq_t;
    known: boolean;
begin
  alias e: stages[0] do
    if e.valid & !e.looked_up then
      best := POSTINGS;
      for w: bank_way_t do
        if bank_valid[w] & !bank_held[w] then
          known := false;
          if bank_written[w] then
            if !sram[w].known then
              error "written entry reads back unknown";
            end;
            s := sram[w].seq;
            known := true;
          else
            for q: queue_index_t do
              if q < queue_count then
                if queue[q].way = w then
                  s := queue[q].seq;
                  known := true;
                end;
              end;
            end;
          end;
          if !known then
            error "valid entry found neither in the tag word nor in the pending queue";
          end;
          if s != bank_seq[w] then
            error "tag word holds another posting (data)";
          end;
          if postings[s].key = e.key & (best = POSTINGS | older(s, best)) then
            best := s;
            way := w;
          end;
        end;
      end;
      e.looked_up := true;
      if best != POSTINGS then
        e.bank_hit := true;
        e.bank_way := way;
        e.bank_seq := best;
        bank_held[way] := true;
      else
        e.bank_hit := false;
      end;
      for w: wildcard_way_t do
        e.wildcard[w].valid := wildcard_valid[w];
        if wildcard_valid[w] then
          e.wildcard[w].seq := wildcard_seq[w];
        end;
      end;
    end;
  end;
end;

procedure queue_pop();
begin
  for q: queue_index_t do
    if q < QUEUE_DEPTH-1 then
      queue[q] := queue[q+1];
    else
      undefine queue[q];
    end;
  end;
  queue_count := queue_count - 1;
end;

-- one SRAM access a cycle: a lookup that may hit, else the read-modify-write unit
procedure sram_cycle(scrub: boolean);
var lookup_reads: boolean;
    other: bank_way_t;
begin
  lookup_reads := false;
  alias e: stages[0] do
    if e.valid then
      for w: bank_way_t do
        if bank_valid[w] & bank_written[w] & postings[bank_seq[w]].key = e.key then
          lookup_reads := true;
        end;
      end;
    end;
  end;
  -- a pending insert whose posting was consumed before its write is dropped, so that
  -- its stale write never marks the way's next owner as written
  if queue_count > 0 & rmw != RMW_INSERT_WRITE then
    if !bank_valid[queue[0].way] | bank_seq[queue[0].way] != queue[0].seq then
      queue_pop();
    end;
  end;
  if !lookup_reads then
    if rmw = RMW_INSERT_WRITE then
      if bank_valid[rmw_way] & bank_seq[rmw_way] = queue[0].seq then
        for w: bank_way_t do
          if w = rmw_way then
            sram[w].known := true;
            sram[w].seq := queue[0].seq;
          else
            sram[w] := rmw_word[w];
          end;
        end;
        bank_written[rmw_way] := true;
      end;
      queue_pop();
      rmw := RMW_IDLE;
      for w: bank_way_t do
        undefine rmw_word[w];
      end;
      undefine rmw_way;
    elsif rmw = RMW_SCRUB_WRITE then
      for w: bank_way_t do
        sram[w] := rmw_word[w];
      end;
      rmw := RMW_IDLE;
      for w: bank_way_t do
        undefine rmw_word[w];
      end;
    elsif queue_count > 0 then
      other := (queue[0].way + 1) % BANK_WAYS;
      if !bank_valid[other] then
        -- the other way is free: write without a read
        sram[queue[0].way].known := true;
        sram[queue[0].way].seq := queue[0].seq;
        sram[other].known := false;
        undefine sram[other].seq;
        bank_written[queue[0].way] := true;
        queue_pop();
      else
        rmw_word := sram;
        rmw_way := queue[0].way;
        rmw := RMW_INSERT_WRITE;
      end;
    elsif scrub then
      rmw_word := sram;
      rmw := RMW_SCRUB_WRITE;
    end;
  end;
end;

procedure age_forwarding();
begin
  for f: forward_index_t do
    if forward[f].valid then
      if forward[f].age = FORWARD_WINDOW then
        forward[f].valid := false;
        undefine forward[f].seq;
        undefine forward[f].age;
      else
        forward[f].age := forward[f].age + 1;
      end;
    end;
  end;
end;

-- drain: stop headers, empty the pipeline, release the pool, let the releases settle
procedure drain_step();
begin
  if drain = DRAIN_IDLE then
    if pool_count() > 0 then
      drain := DRAIN_WAIT;
    end;
  elsif drain = DRAIN_WAIT then
    if headers_in_flight() = 0 then
      for p: pool_index_t do
        if pool[p].valid then
          release_pipe[COMMIT_DELAY-1][pool[p].way] := true;
          pool[p].valid := false;
          undefine pool[p].way;
          undefine pool[p].seq;
        end;
      end;
      drain := DRAIN_SETTLE;
      settle := COMMIT_DELAY;
    end;
  else
    if settle = 0 then
      drain := DRAIN_IDLE;
    else
      settle := settle - 1;
    end;
  end;
end;

procedure admit_posting(choice: posting_choice_t);
var s: seq_t;
    free: bank_way_t;
    found: boolean;
begin
  s := next_seq;
  next_seq := next_seq + 1;
  postings[s].reference_taken := false;
  if choice = KEYS+1 then
    postings[s].wildcard := true;
    postings[s].key := 0;
  else
    postings[s].wildcard := false;
    postings[s].key := choice - 1;
  end;
  postings[s].stored := false;
  if !overflow then
    if postings[s].wildcard then
      if wildcard_count < WILDCARD_WAYS then
        found := false;
        for w: wildcard_way_t do
          if !found & !wildcard_valid[w] then
            wildcard_valid[w] := true;
            wildcard_seq[w] := s;
            found := true;
          end;
        end;
        if !found then
          error "wildcard set count allows an insert but no way is free";
        end;
        wildcard_count := wildcard_count + 1;
        postings[s].stored := true;
      end;
    else
      if bank_count < BANK_WAYS then
        found := false;
        for w: bank_way_t do
          if !found & !bank_valid[w] then
            free := w;
            found := true;
          end;
        end;
        if !found then
          error "bank set count allows an insert but no way is free";
        end;
        bank_valid[free] := true;
        bank_held[free] := false;
        bank_written[free] := false;
        bank_seq[free] := s;
        queue[queue_count].way := free;
        queue[queue_count].seq := s;
        queue_count := queue_count + 1;
        bank_count := bank_count + 1;
        postings[s].stored := true;
      end;
    end;
  end;
  if !postings[s].stored then
    overflow := true;
  end;
end;

procedure admit_header(choice: header_choice_t);
begin
  alias e: stages[0] do
    e.valid := true;
    e.header := next_header;
    e.key := choice - 1;
    e.looked_up := false;
    e.bank_hit := false;
    undefine e.bank_way;
    undefine e.bank_seq;
    for w: wildcard_way_t do
      e.wildcard[w].valid := false;
      undefine e.wildcard[w].seq;
    end;
  end;
  reference_match(next_header, choice - 1);
  next_header := next_header + 1;
end;

procedure shift_stages();
begin
  for i: stage_t do
    if SELECT_DELAY - i > 0 then
      stages[SELECT_DELAY - i] := stages[SELECT_DELAY - i - 1];
    end;
  end;
  stages[0].valid := false;
  undefine stages[0].header;
  undefine stages[0].key;
  undefine stages[0].looked_up;
  undefine stages[0].bank_hit;
  undefine stages[0].bank_way;
  undefine stages[0].bank_seq;
  for w: wildcard_way_t do
    undefine stages[0].wildcard[w];
  end;
end;

function idle(): boolean;
begin
  return headers_in_flight() = 0 & queue_count = 0 & rmw = RMW_IDLE & drain = DRAIN_IDLE;
end;

ruleset post_choice: posting_choice_t; header_choice: header_choice_t; scrub: boolean do
  rule "clock"
    (post_choice = 0 | (next_seq < POSTINGS & queue_count < QUEUE_DEPTH)) &
    (header_choice = 0 | (next_header < HEADERS & drain = DRAIN_IDLE &
                          pool_count() + headers_in_flight() < POOL_DEPTH)) &
    !(post_choice = 0 & header_choice = 0 & !scrub & idle())
  ==>
  begin
    -- messages sent last cycle arrive, then the oldest stage decides
    deliver_messages();
    age_forwarding();
    final_select();
    if stages[SELECT_DELAY].valid then
      header_timer := 0;
    end;

    -- the header admitted last cycle looks up, then the tag SRAM serves one access
    lookup();
    sram_cycle(scrub);
    drain_step();
    shift_stages();

    -- admission: a posting in the same cycle as a header is ordered first
    if post_choice != 0 then
      admit_posting(post_choice);
    end;
    if header_choice != 0 then
      admit_header(header_choice);
    end;

    if headers_in_flight() > 0 then
      if header_timer = WATCHDOG then
        error "a header made no progress (deadlock)";
      end;
      header_timer := header_timer + 1;
    end;
    if next_header < HEADERS & (drain != DRAIN_IDLE | pool_count() + headers_in_flight() >= POOL_DEPTH) then
      if admit_timer = WATCHDOG then
        error "headers are refused for good (deadlock)";
      end;
      admit_timer := admit_timer + 1;
    else
      admit_timer := 0;
    end;
    if queue_count > 0 then
      if queue_timer = WATCHDOG then
        error "a pending insert was never written (starvation)";
      end;
      queue_timer := queue_timer + 1;
    else
      queue_timer := 0;
    end;
  end;
end;

startstate
begin
  next_seq := 0;
  next_header := 0;
  overflow := false;
  bank_count := 0;
  wildcard_count := 0;
  drain := DRAIN_IDLE;
  settle := 0;
  rmw := RMW_IDLE;
  queue_count := 0;
  header_timer := 0;
  queue_timer := 0;
  admit_timer := 0;
  for s: seq_t do
    undefine postings[s];
  end;
  for h: header_t do
    undefine reference_verdict[h];
  end;
  for p: pool_index_t do
    pool[p].valid := false;
  end;
  for f: forward_index_t do
    forward[f].valid := false;
  end;
  for s: stage_t do
    stages[s].valid := false;
  end;
  for w: bank_way_t do
    bank_valid[w] := false;
    bank_held[w] := false;
    bank_written[w] := false;
    sram[w].known := false;
  end;
  for w: wildcard_way_t do
    wildcard_valid[w] := false;
  end;
  for i: 0..COMMIT_DELAY-1 do
    commit_pipe[i].valid := false;
    for w: bank_way_t do
      release_pipe[i][w] := false;
    end;
  end;
  for i: 0..CONSUME_DELAY-1 do
    consume_pipe[i].valid := false;
  end;
end;

invariant "a held entry is a candidate in flight or in the pool"
  forall w: bank_way_t do
    (bank_valid[w] & bank_held[w]) ->
      (exists p: pool_index_t do pool[p].valid & pool[p].way = w endexists |
       exists s: stage_t do stages[s].valid & stages[s].bank_hit & stages[s].bank_way = w endexists |
       exists i: 0..COMMIT_DELAY-1 do (commit_pipe[i].valid & commit_way_pipe[i] = w) | release_pipe[i][w] endexists)
  endforall;

invariant "a posting is consumed at most once"
  forall p: pool_index_t do
    pool[p].valid -> !exists s: stage_t do stages[s].valid & stages[s].bank_hit & stages[s].bank_way = pool[p].way endexists
  endforall;
