const
  WAYS : 2;
  SLOTS : 2;
  HOST_DEPTH : 2;
  GC_DEPTH : 1;
  CHECK_DEPTH : 2;
  OP_DEPTH : 1;
  REQUEST_DEPTH : 3;
  STREAM_DEPTH : 2;
  ACK_DEPTH : 2;

  REST_CHECK : 1;

  WORD_BUDGET : 3;
  HOST_BUDGET : 3;
  RELOC_BUDGET : 2;
  LOOKUP_BUDGET : 1;
  CLEAN_BUDGET : 1;
  CORE_RESET_BUDGET : 1;
  DMA_RESET_BUDGET : 1;

type
  -- three LPNs of one set, each in a segment of its own
  lpn_t : scalarset(3);
  ppn_t : scalarset(2);
  way_t : 0..WAYS-1;
  slot_t : scalarset(SLOTS);
  reloc_t : 1..RELOC_BUDGET + 1;

  word_t : record
    lpn : lpn_t;
    ppn : ppn_t;
    expected : ppn_t;
    id : reloc_t;
    -- a host update accepted ahead of the relocation in the GC queue, which holds one
    older : boolean;
  end;

  host_queue_t : record
    count : 0..HOST_DEPTH;
    entry : array [0..HOST_DEPTH-1] of word_t;
  end;

  gc_queue_t : record
    count : 0..GC_DEPTH;
    entry : array [0..GC_DEPTH-1] of word_t;
  end;

  log_entry_t : record
    valid : boolean;
    lpn : lpn_t;
    ppn : ppn_t;
  end;

  entry_state_t : enum { EMPTY, WAITING, MERGING, MERGED, SKIPPED };

  -- younger: the other entry of the bank is older
  check_entry_t : record
    valid : boolean;
    word : word_t;
    younger : boolean;
    stale : boolean;
    issued : boolean;
  end;

  check_index_t : scalarset(CHECK_DEPTH);

  slot_state_t : enum { INVALID, LOADING, VALID, EVICTING };

  slot_record_t : record
    state : slot_state_t;
    seg : lpn_t;
    dirty : boolean;
    ops : 0..OP_DEPTH;
    writebacks : 0..REQUEST_DEPTH;
  end;

  -- owner is the segment whose data the word really holds
  cache_word_t : record
    ppn : ppn_t;
    owner : lpn_t;
  end;

  op_t : record
    check : boolean;
    slot : slot_t;
    way : way_t;
    entry : check_index_t;
    lpn : lpn_t;
    ppn : ppn_t;
  end;

  request_t : record
    load : boolean;
    seg : lpn_t;
    slot : slot_t;
    sent : boolean;
  end;

  packet_t : record
    load : boolean;
    seg : lpn_t;
    ppn : ppn_t;
    owner : lpn_t;
  end;

  source_t : enum { NONE, LOG, CACHE };
  phase_t : enum { IDLE, READING_CACHE };

var
  -- bank
  host_queue : host_queue_t;
  gc_queue : gc_queue_t;
  log : array [way_t] of log_entry_t;
  credits : 0..CHECK_DEPTH;
  clear_register : record
    valid : boolean;
    entry : array [way_t] of log_entry_t;
  end;

  -- drain and cache
  set_buffer : record
    valid : boolean;
    wait : boolean;
    entry : array [way_t] of record
      state : entry_state_t;
      lpn : lpn_t;
      ppn : ppn_t;
    end;
  end;
  check_queue : array [check_index_t] of check_entry_t;
  slots : array [slot_t] of slot_record_t;
  cache : array [slot_t] of cache_word_t;
  ops : record
    count : 0..OP_DEPTH;
    entry : array [0..OP_DEPTH-1] of op_t;
  end;

  -- segment engine, core side, in acceptance order
  requests : record
    count : 0..REQUEST_DEPTH;
    entry : array [0..REQUEST_DEPTH-1] of request_t;
  end;

  -- stream, DMA side and the DMA
  -- load requests and write-backs on their way, and load requests that the DMA holds
  stream : record
    count : 0..STREAM_DEPTH;
    entry : array [0..STREAM_DEPTH-1] of packet_t;
  end;
  acks : 0..ACK_DEPTH;
  loads_outstanding : 0..STREAM_DEPTH;
  discard : 0..STREAM_DEPTH;
  flash : array [lpn_t] of ppn_t;
  dma_down : boolean;
  core_reset_pending : boolean;

  -- lookup that missed the queues
  lookup : record
    phase : phase_t;
    lpn : lpn_t;
    allowed : array [ppn_t] of boolean;
    source : source_t;
    ppn : ppn_t;
  end;

  -- budgets
  hosts : 0..HOST_BUDGET;
  relocs : 0..RELOC_BUDGET;
  lookups : 0..LOOKUP_BUDGET;
  cleans : 0..CLEAN_BUDGET;
  core_resets : 0..CORE_RESET_BUDGET;
  dma_resets : 0..DMA_RESET_BUDGET;

  -- reference order
  ref : array [lpn_t] of ppn_t;
  open : array [reloc_t] of boolean;
  older_pending : array [reloc_t] of 0..HOST_DEPTH;
  seg_latest : array [lpn_t] of ppn_t;

-- queues

procedure host_pop();
begin
  for i : 0..HOST_DEPTH-1 do
    if i + 1 < host_queue.count then
      host_queue.entry[i] := host_queue.entry[i + 1];
    else
      undefine host_queue.entry[i];
    endif;
  endfor;
  host_queue.count := host_queue.count - 1;
end;

procedure gc_pop();
begin
  for i : 0..GC_DEPTH-1 do
    if i + 1 < gc_queue.count then
      gc_queue.entry[i] := gc_queue.entry[i + 1];
    else
      undefine gc_queue.entry[i];
    endif;
  endfor;
  gc_queue.count := gc_queue.count - 1;
  for i : 0..HOST_DEPTH-1 do
    if i < host_queue.count then
      undefine host_queue.entry[i].older;
    endif;
  endfor;
end;

procedure check_leave(i : check_index_t);
begin
  undefine check_queue[i];
  check_queue[i].valid := false;
  -- the entry left behind is now the older one, and with its younger flag kept two entries
  -- of one LPN would each wait for the other
  for j : check_index_t do
    if j != i & check_queue[j].valid then
      check_queue[j].younger := false;
    endif;
  endfor;
end;

function check_empty() : boolean;
begin
  return forall i : check_index_t do !check_queue[i].valid endforall;
end;

-- an entry waits while the older entry of its bank holds the same LPN
function check_blocked(i : check_index_t) : boolean;
begin
  return exists j : check_index_t do
    j != i & check_queue[j].valid & check_queue[i].younger & check_queue[j].word.lpn = check_queue[i].word.lpn
  endexists;
end;

function check_in_flight() : boolean;
begin
  return exists i : check_index_t do check_queue[i].valid & check_queue[i].issued endexists;
end;

procedure op_pop();
begin
  for i : 0..OP_DEPTH-1 do
    if i + 1 < ops.count then
      ops.entry[i] := ops.entry[i + 1];
    else
      undefine ops.entry[i];
    endif;
  endfor;
  ops.count := ops.count - 1;
end;

procedure request_push(load : boolean; seg : lpn_t; s : slot_t);
begin
  alias r : requests.entry[requests.count] do
    r.load := load;
    r.seg := seg;
    r.slot := s;
    r.sent := false;
  endalias;
  requests.count := requests.count + 1;
end;

procedure request_remove(index : 0..REQUEST_DEPTH-1);
begin
  for i : 0..REQUEST_DEPTH-1 do
    if i >= index then
      if i + 1 < requests.count then
        requests.entry[i] := requests.entry[i + 1];
      else
        undefine requests.entry[i];
      endif;
    endif;
  endfor;
  requests.count := requests.count - 1;
end;

procedure stream_pop();
begin
  for i : 0..STREAM_DEPTH-1 do
    if i + 1 < stream.count then
      stream.entry[i] := stream.entry[i + 1];
    else
      undefine stream.entry[i];
    endif;
  endfor;
  stream.count := stream.count - 1;
end;

-- reference order

function older_host_queued(x : lpn_t) : boolean;
begin
  for i : 0..HOST_DEPTH-1 do
    if i < host_queue.count then
      if host_queue.entry[i].lpn = x & host_queue.entry[i].older then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure take_effect(x : lpn_t; p : ppn_t);
begin
  ref[x] := p;
  if lookup.phase != IDLE then
    if lookup.lpn = x then
      lookup.allowed[p] := true;
    endif;
  endif;
end;

procedure completion(s : reloc_t);
begin
  assert open[s] "second completion for one relocation";
  open[s] := false;
  older_pending[s] := 0;
end;

procedure reloc_decided(w : word_t; commit : boolean);
begin
  assert older_pending[w.id] = 0 "relocation decided before an older host update to its LPN";
  assert commit = (ref[w.lpn] = w.expected) "relocation outcome differs from the serial order";
  if commit then
    take_effect(w.lpn, w.ppn);
  endif;
end;

-- host updates take effect in acceptance order, so the first ones after a relocation's
-- acceptance are those accepted before it
procedure host_effect(x : lpn_t; p : ppn_t);
begin
  take_effect(x, p);
  for i : 0..GC_DEPTH-1 do
    if i < gc_queue.count then
      if gc_queue.entry[i].lpn = x & older_pending[gc_queue.entry[i].id] > 0 then
        older_pending[gc_queue.entry[i].id] := older_pending[gc_queue.entry[i].id] - 1;
      endif;
    endif;
  endfor;

  -- the broadcast makes relocations in the check queue STALE, which a younger host update may
  -- do whatever the PPNs, and an older one only where both orders agree
  for i : check_index_t do
    if check_queue[i].valid then
      alias e : check_queue[i] do
        if e.word.lpn = x then
          if older_pending[e.word.id] > 0 then
            older_pending[e.word.id] := older_pending[e.word.id] - 1;
            if !e.stale then
              assert p != e.word.expected "relocation made STALE by an older host update to its expected PPN";
            endif;
          endif;
          e.stale := true;
        endif;
      endalias;
    endif;
  endfor;
end;

-- slots

function holds(s : slot_t; x : lpn_t) : boolean;
begin
  if slots[s].state = INVALID then
    return false;
  endif;
  return slots[s].seg = x;
end;

function in_cache(x : lpn_t) : boolean;
begin
  return exists s : slot_t do holds(s, x) endexists;
end;

function valid_in_cache(x : lpn_t) : boolean;
begin
  return exists s : slot_t do holds(s, x) & slots[s].state = VALID endexists;
end;

function evicting() : boolean;
begin
  return exists s : slot_t do slots[s].state = EVICTING endexists;
end;

-- the swept count and the use since the load are not kept, so any slot that some tier could
-- give is taken, an INVALID one first, and a slot with a write-back outstanding never
function victim_ok(s : slot_t) : boolean;
begin
  alias v : slots[s] do
    if v.state = INVALID then
      return true;
    elsif v.state != VALID | v.ops > 0 | v.writebacks > 0 then
      return false;
    elsif exists o : slot_t do slots[o].state = INVALID endexists then
      return false;
    else
      return !v.dirty | !evicting();
    endif;
  endalias;
end;

-- the data stays readable while a write-back of the slot is outstanding
procedure forget_slot(s : slot_t);
begin
  slots[s].state := INVALID;
  undefine slots[s].seg;
  undefine slots[s].dirty;
  if slots[s].writebacks = 0 then
    undefine cache[s];
  endif;
end;

-- segment engine, core side

function oldest_sent(load : boolean) : 0..REQUEST_DEPTH;
begin
  for i : 0..REQUEST_DEPTH-1 do
    if i < requests.count then
      if requests.entry[i].sent & requests.entry[i].load = load then
        return i;
      endif;
    endif;
  endfor;
  return REQUEST_DEPTH;
end;

-- requests enter the stream in order as soon as it has room, and a load header counts as
-- outstanding from the cycle that it reaches the port register
procedure send_ready();
begin
  for i : 0..REQUEST_DEPTH-1 do
    if !dma_down & !core_reset_pending & stream.count < STREAM_DEPTH & i < requests.count then
      alias r : requests.entry[i] do
        if !r.sent then
          alias p : stream.entry[stream.count] do
            p.load := r.load;
            p.seg := r.seg;
            if r.load then
              undefine p.ppn;
              undefine p.owner;
              loads_outstanding := loads_outstanding + 1;
            else
              assert cache[r.slot].owner = r.seg "write-back reads data of another segment";
              p.ppn := cache[r.slot].ppn;
              p.owner := cache[r.slot].owner;
            endif;
          endalias;
          stream.count := stream.count + 1;
          r.sent := true;
        endif;
      endalias;
    endif;
  endfor;
end;

procedure request_load(x : lpn_t; s : slot_t);
begin
  alias v : slots[s] do
    if v.state = VALID & v.dirty then
      v.state := EVICTING;
      v.writebacks := v.writebacks + 1;
      request_push(false, v.seg, s);
      send_ready();
    else
      if v.state = VALID then
        forget_slot(s);
      endif;
      v.state := LOADING;
      v.seg := x;
      v.dirty := false;
      request_push(true, x, s);
      send_ready();
    endif;
  endalias;
end;

-- bank

function log_way(x : lpn_t) : 0..WAYS;
begin
  for w : way_t do
    if log[w].valid then
      if log[w].lpn = x then
        return w;
      endif;
    endif;
  endfor;
  return WAYS;
end;

function free_way() : 0..WAYS;
begin
  for w : way_t do
    if !log[w].valid then
      return w;
    endif;
  endfor;
  return WAYS;
end;

-- state at rest

function quiescent() : boolean;
begin
  return host_queue.count = 0 & gc_queue.count = 0
    & !clear_register.valid & !set_buffer.valid
    & check_empty() & ops.count = 0
    & requests.count = 0 & stream.count = 0
    & acks = 0 & !dma_down & !core_reset_pending
    & lookup.phase = IDLE
    & forall w : way_t do !log[w].valid endforall;
end;

function visible(x : lpn_t) : ppn_t;
begin
  for w : way_t do
    if log[w].valid then
      if log[w].lpn = x then
        return log[w].ppn;
      endif;
    endif;
  endfor;
  for s : slot_t do
    if holds(s, x) then
      return cache[s].ppn;
    endif;
  endfor;
  return flash[x];
end;

procedure clear_core();
begin
  undefine host_queue;
  host_queue.count := 0;
  undefine gc_queue;
  gc_queue.count := 0;
  for w : way_t do
    log[w].valid := false;
    undefine log[w].lpn;
    undefine log[w].ppn;
  endfor;
  credits := CHECK_DEPTH;
  undefine clear_register;
  clear_register.valid := false;
  undefine set_buffer;
  set_buffer.valid := false;
  undefine check_queue;
  for i : check_index_t do
    check_queue[i].valid := false;
  endfor;
  for s : slot_t do
    undefine slots[s];
    slots[s].state := INVALID;
    slots[s].ops := 0;
    slots[s].writebacks := 0;
  endfor;
  undefine cache;
  undefine ops;
  ops.count := 0;
  undefine requests;
  requests.count := 0;
  undefine lookup;
  lookup.phase := IDLE;
  for q : reloc_t do
    open[q] := false;
    older_pending[q] := 0;
  endfor;
end;

procedure initialise(p : ppn_t);
begin
  clear_core();
  undefine stream;
  stream.count := 0;
  acks := 0;
  loads_outstanding := 0;
  discard := 0;
  for x : lpn_t do
    flash[x] := p;
    ref[x] := p;
    seg_latest[x] := p;
  endfor;
  dma_down := false;
  core_reset_pending := false;
  hosts := 0;
  relocs := 0;
  lookups := 0;
  cleans := 0;
  core_resets := 0;
  dma_resets := 0;
end;

-- two LPNs fill the set, so that a host update to the third one waits, and their entries
-- differ from what flash holds
ruleset p : ppn_t do
  startstate "full set"
  var w : 0..WAYS;
  begin
    initialise(p);
    w := 0;
    for x : lpn_t do
      if w < WAYS then
        log[w].valid := true;
        log[w].lpn := x;
        for q : ppn_t do
          if q != p then
            log[w].ppn := q;
            ref[x] := q;
          endif;
        endfor;
        w := w + 1;
      endif;
    endfor;
  end;
endruleset;

-- host and GC words, in acceptance order into the bank queues

ruleset x : lpn_t; p : ppn_t do
  rule "host update accepted"
    hosts < HOST_BUDGET & hosts + relocs < WORD_BUDGET & host_queue.count < HOST_DEPTH
    & !core_reset_pending
  ==>
  begin
    hosts := hosts + 1;
    alias w : host_queue.entry[host_queue.count] do
      w.lpn := x;
      w.ppn := p;
      undefine w.expected;
      undefine w.id;
      if gc_queue.count > 0 then
        w.older := false;
      else
        undefine w.older;
      endif;
    endalias;
    host_queue.count := host_queue.count + 1;
  end;
endruleset;

ruleset x : lpn_t; e : ppn_t; p : ppn_t do
  rule "relocation accepted"
    relocs < RELOC_BUDGET & hosts + relocs < WORD_BUDGET & gc_queue.count < GC_DEPTH
    & !core_reset_pending
  ==>
  begin
    relocs := relocs + 1;
    alias w : gc_queue.entry[gc_queue.count] do
      w.lpn := x;
      w.ppn := p;
      w.expected := e;
      w.id := relocs;
      undefine w.older;
    endalias;
    gc_queue.count := gc_queue.count + 1;
    open[relocs] := true;
    older_pending[relocs] := 0;
    for i : 0..HOST_DEPTH-1 do
      if i < host_queue.count then
        host_queue.entry[i].older := true;
        if host_queue.entry[i].lpn = x then
          older_pending[relocs] := older_pending[relocs] + 1;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- bank operations, each one pass through A, R and C

-- a full set holds the update at the head of the host queue until the drain frees a way
rule "bank host update"
  host_queue.count > 0
  & (log_way(host_queue.entry[0].lpn) < WAYS | free_way() < WAYS)
==>
var way : 0..WAYS;
begin
  alias h : host_queue.entry[0] do
    way := log_way(h.lpn);
    if way = WAYS then
      way := free_way();
    endif;
    log[way].valid := true;
    log[way].lpn := h.lpn;
    log[way].ppn := h.ppn;
    host_effect(h.lpn, h.ppn);
  endalias;
  host_pop();
end;

-- a push may take either free entry, which covers entry 0 first
ruleset i : check_index_t do
rule "bank relocation"
  gc_queue.count > 0 & credits > 0 & !check_queue[i].valid
  & !older_host_queued(gc_queue.entry[0].lpn)
==>
var way : 0..WAYS;
var commit : boolean;
begin
  alias r : gc_queue.entry[0] do
    way := log_way(r.lpn);
    if way < WAYS then
      commit := log[way].ppn = r.expected;
      reloc_decided(r, commit);
      if commit then
        log[way].ppn := r.ppn;
      endif;
      completion(r.id);
    else
      credits := credits - 1;
      alias e : check_queue[i] do
        e.valid := true;
        e.word := r;
        e.younger := exists j : check_index_t do j != i & check_queue[j].valid endexists;
        e.stale := false;
        e.issued := false;
      endalias;
    endif;
  endalias;
  gc_pop();
end;
endruleset;

-- a drain read waits for the compare-and-clear of the previous read, because a host update that
-- overtakes that clear and restores the drained PPN would otherwise be cleared without a merge
function host_waits() : boolean;
begin
  return host_queue.count > 0 & log_way(host_queue.entry[0].lpn) = WAYS & free_way() = WAYS;
end;


rule "bank drain read"
  !set_buffer.valid & !clear_register.valid & exists w : way_t do log[w].valid endexists
==>
begin
  set_buffer.valid := true;
  set_buffer.wait := host_waits();
  for w : way_t do
    alias e : set_buffer.entry[w] do
      if log[w].valid then
        e.state := WAITING;
        e.lpn := log[w].lpn;
        e.ppn := log[w].ppn;
      else
        e.state := EMPTY;
        undefine e.lpn;
        undefine e.ppn;
      endif;
    endalias;
  endfor;
end;

rule "bank compare and clear"
  clear_register.valid
==>
begin
  for w : way_t do
    alias c : clear_register.entry[w] do
      if c.valid & log[w].valid then
        if log[w].lpn = c.lpn & log[w].ppn = c.ppn then
          log[w].valid := false;
          undefine log[w].lpn;
          undefine log[w].ppn;
        endif;
      endif;
    endalias;
  endfor;
  undefine clear_register;
  clear_register.valid := false;
end;

-- drain

ruleset w : way_t do
  ruleset s : slot_t do
  rule "drain merge"
    set_buffer.valid & ops.count < OP_DEPTH
    & set_buffer.entry[w].state = WAITING
    & holds(s, set_buffer.entry[w].lpn) & slots[s].state = VALID
  ==>
  begin
    alias e : set_buffer.entry[w] do
      alias o : ops.entry[ops.count] do
        o.check := false;
        o.slot := s;
        o.way := w;
        undefine o.entry;
        o.lpn := e.lpn;
        o.ppn := e.ppn;
      endalias;
      ops.count := ops.count + 1;
      slots[s].ops := slots[s].ops + 1;
      e.state := MERGING;
    endalias;
  end;
  endruleset;

  -- a waiting set skips no way until another way has merged
  rule "drain skips a way"
    set_buffer.valid & set_buffer.entry[w].state = WAITING
    & !valid_in_cache(set_buffer.entry[w].lpn)
    & (set_buffer.wait -> in_cache(set_buffer.entry[w].lpn)
                          & exists o : way_t do set_buffer.entry[o].state = MERGED endexists)
  ==>
  begin
    set_buffer.entry[w].state := SKIPPED;
  end;

  ruleset s : slot_t do
    rule "drain load for a set"
      set_buffer.valid & requests.count < REQUEST_DEPTH
      & set_buffer.entry[w].state = WAITING
      & !in_cache(set_buffer.entry[w].lpn)
      & victim_ok(s)
    ==>
    begin
      request_load(set_buffer.entry[w].lpn, s);
      if !set_buffer.wait then
        set_buffer.entry[w].state := SKIPPED;
      endif;
    end;
  endruleset;
endruleset;

rule "drain completes a set"
  set_buffer.valid
  & forall w : way_t do
      set_buffer.entry[w].state = EMPTY | set_buffer.entry[w].state = MERGED
      | set_buffer.entry[w].state = SKIPPED
    endforall
  & (!clear_register.valid | !exists w : way_t do set_buffer.entry[w].state = MERGED endexists)
==>
begin
  if exists w : way_t do set_buffer.entry[w].state = MERGED endexists then
    clear_register.valid := true;
  endif;
  for w : way_t do
    alias e : set_buffer.entry[w] do
      if e.state = MERGED then
        clear_register.entry[w].valid := true;
        clear_register.entry[w].lpn := e.lpn;
        clear_register.entry[w].ppn := e.ppn;
      elsif clear_register.valid then
        clear_register.entry[w].valid := false;
      endif;
    endalias;
  endfor;
  undefine set_buffer;
  set_buffer.valid := false;
end;

ruleset i : check_index_t do
ruleset s : slot_t do
rule "drain check op"
  check_queue[i].valid & ops.count < OP_DEPTH & !check_in_flight()
  & !check_queue[i].stale & !check_blocked(i)
  & holds(s, check_queue[i].word.lpn) & slots[s].state = VALID
==>
begin
  alias e : check_queue[i] do
    alias o : ops.entry[ops.count] do
      o.check := true;
      o.slot := s;
      undefine o.way;
      o.entry := i;
      o.lpn := e.word.lpn;
      o.ppn := e.word.ppn;
    endalias;
    ops.count := ops.count + 1;
    slots[s].ops := slots[s].ops + 1;
    e.issued := true;
  endalias;
end;

  rule "drain load for a check"
    check_queue[i].valid & requests.count < REQUEST_DEPTH
    & !check_queue[i].stale & !check_queue[i].issued
    & !in_cache(check_queue[i].word.lpn) & victim_ok(s)
  ==>
  begin
    request_load(check_queue[i].word.lpn, s);
  end;
endruleset;

rule "drain stale without a cache op"
  check_queue[i].valid & check_queue[i].stale & !check_queue[i].issued
==>
begin
  completion(check_queue[i].word.id);
  credits := credits + 1;
  check_leave(i);
end;
endruleset;

-- cache, one read-modify-write at a time

rule "cache op"
  ops.count > 0
==>
var match : boolean;
begin
  alias o : ops.entry[0] do
  alias v : slots[o.slot] do
    assert v.state = VALID & v.seg = o.lpn "cache op on a slot that does not hold its segment";
    assert cache[o.slot].owner = o.lpn "cache op on data of another segment";
    v.ops := v.ops - 1;
    if !o.check then
      assert set_buffer.valid "merge result not expected";
      assert set_buffer.entry[o.way].state = MERGING "merge result not expected";
      cache[o.slot].ppn := o.ppn;
      seg_latest[o.lpn] := o.ppn;
      v.dirty := true;
      set_buffer.entry[o.way].state := MERGED;
    else
      assert check_queue[o.entry].valid "check result not expected";
      assert check_queue[o.entry].issued "check result not expected";
      assert check_queue[o.entry].word.lpn = o.lpn "check result not expected";
      alias e : check_queue[o.entry] do
        -- chk_cancel
        if !e.stale then
          match := cache[o.slot].ppn = e.word.expected;
          reloc_decided(e.word, match);
          if match then
            cache[o.slot].ppn := e.word.ppn;
            seg_latest[o.lpn] := e.word.ppn;
            v.dirty := true;
          endif;
        endif;
        completion(e.word.id);
        credits := credits + 1;
      endalias;
      check_leave(o.entry);
    endif;
  endalias;
  endalias;
  op_pop();
end;

rule "clean"
  cleans < CLEAN_BUDGET & !core_reset_pending & requests.count + SLOTS <= REQUEST_DEPTH
==>
begin
  cleans := cleans + 1;
  for s : slot_t do
    if slots[s].state = VALID then
      if slots[s].dirty then
        slots[s].dirty := false;
        slots[s].writebacks := slots[s].writebacks + 1;
        request_push(false, slots[s].seg, s);
      endif;
    endif;
  endfor;
  send_ready();
end;

rule "write-back acknowledged"
  !dma_down & !core_reset_pending & acks > 0
==>
var i : 0..REQUEST_DEPTH;
var s : slot_t;
begin
  acks := acks - 1;
  i := oldest_sent(false);
  assert i < REQUEST_DEPTH "acknowledgement without a write-back";
  s := requests.entry[i].slot;
  assert slots[s].writebacks > 0 "wb_done for a slot without a write-back";
  slots[s].writebacks := slots[s].writebacks - 1;
  if slots[s].writebacks = 0 then
    if slots[s].state = EVICTING then
      forget_slot(s);
    elsif slots[s].state = INVALID then
      undefine cache[s];
    endif;
  endif;
  request_remove(i);
  send_ready();
end;

-- DMA side and the DMA

-- the DMA side has seen TLAST accepted
rule "write-back complete"
  !dma_down & stream.count > 0 & !stream.entry[0].load & acks < ACK_DEPTH
==>
begin
  flash[stream.entry[0].seg] := stream.entry[0].ppn;
  acks := acks + 1;
  stream_pop();
  send_ready();
end;

-- load data that arrives while the core is in reset stays in the FIFO that the DMA side clears
rule "dma returns a segment"
  !dma_down & stream.count > 0 & stream.entry[0].load
==>
var i : 0..REQUEST_DEPTH;
begin
  loads_outstanding := loads_outstanding - 1;
  if discard > 0 then
    discard := discard - 1;
  elsif !core_reset_pending then
    i := oldest_sent(true);
    assert i < REQUEST_DEPTH "load data without a load";
    alias r : requests.entry[i] do
    alias d : stream.entry[0] do
      assert d.seg = r.seg "load data of another segment";
      assert flash[d.seg] = seg_latest[r.seg] "load returned data older than the cache held";
      assert slots[r.slot].state = LOADING "ld_done for a slot that is not loading";
      assert slots[r.slot].seg = r.seg "ld_done for a slot that is not loading";
      cache[r.slot].ppn := flash[d.seg];
      cache[r.slot].owner := d.seg;
      slots[r.slot].state := VALID;
    endalias;
    endalias;
    request_remove(i);
  endif;
  stream_pop();
  send_ready();
end;

-- resets

rule "core reset"
  core_resets < CORE_RESET_BUDGET
==>
begin
  core_resets := core_resets + 1;
  core_reset_pending := true;
  clear_core();
end;

-- the log sweep keeps every core port closed far longer than the crossing takes, so nothing is
-- accepted before the DMA side has taken the reset
rule "dma side takes the core reset"
  core_reset_pending
==>
var kept : array [0..STREAM_DEPTH-1] of packet_t;
var n : 0..STREAM_DEPTH;
begin
  core_reset_pending := false;

  -- a cut write-back closes with the abort flag, and the DMA drops it
  n := 0;
  for i : 0..STREAM_DEPTH-1 do
    if i < stream.count then
      if stream.entry[i].load then
        kept[n] := stream.entry[i];
        n := n + 1;
      endif;
    endif;
  endfor;
  undefine stream;
  stream.count := n;
  for i : 0..STREAM_DEPTH-1 do
    if i < n then
      stream.entry[i] := kept[i];
    endif;
  endfor;

  discard := loads_outstanding;
  acks := 0;
  for x : lpn_t do
    ref[x] := flash[x];
    seg_latest[x] := flash[x];
  endfor;
end;

rule "dma reset"
  dma_resets < DMA_RESET_BUDGET & !dma_down
==>
var order : array [0..REQUEST_DEPTH-1] of request_t;
var n : 0..REQUEST_DEPTH;
begin
  dma_resets := dma_resets + 1;
  dma_down := true;
  undefine stream;
  stream.count := 0;
  acks := 0;
  loads_outstanding := 0;
  discard := 0;

  -- unacknowledged write-backs again, then unfinished loads, then new requests
  undefine order;
  n := 0;
  for i : 0..REQUEST_DEPTH-1 do
    if i < requests.count then
      if requests.entry[i].sent & !requests.entry[i].load then
        order[n] := requests.entry[i];
        order[n].sent := false;
        n := n + 1;
      endif;
    endif;
  endfor;
  for i : 0..REQUEST_DEPTH-1 do
    if i < requests.count then
      if requests.entry[i].sent & requests.entry[i].load then
        order[n] := requests.entry[i];
        order[n].sent := false;
        n := n + 1;
      endif;
    endif;
  endfor;
  for i : 0..REQUEST_DEPTH-1 do
    if i < requests.count then
      if !requests.entry[i].sent then
        order[n] := requests.entry[i];
        n := n + 1;
      endif;
    endif;
  endfor;
  for i : 0..REQUEST_DEPTH-1 do
    if i < n then
      requests.entry[i] := order[i];
    endif;
  endfor;
end;

rule "dma up"
  dma_down
==>
begin
  dma_down := false;
  send_ready();
end;

-- lookups

-- a lookup that finds the LPN in the host queue answers from there, so only a miss goes on,
-- and its log read is taken in the cycle of acceptance
ruleset x : lpn_t do
  rule "lookup accepted"
    lookups < LOOKUP_BUDGET & lookup.phase = IDLE & !core_reset_pending
    & !exists i : 0..HOST_DEPTH-1 do i < host_queue.count & host_queue.entry[i].lpn = x endexists
  ==>
  var way : 0..WAYS;
  begin
    lookups := lookups + 1;
    lookup.phase := READING_CACHE;
    lookup.lpn := x;
    for p : ppn_t do
      lookup.allowed[p] := false;
    endfor;
    lookup.allowed[ref[x]] := true;
    way := log_way(x);
    if way < WAYS then
      lookup.source := LOG;
      lookup.ppn := log[way].ppn;
    else
      lookup.source := NONE;
    endif;
  end;
endruleset;

-- a miss is right here, since the log missed and the segment is not resident
rule "lookup cache read"
  lookup.phase = READING_CACHE
==>
begin
  for s : slot_t do
    if lookup.source = NONE & holds(s, lookup.lpn) then
      if slots[s].state = VALID | slots[s].state = EVICTING then
        assert cache[s].owner = lookup.lpn "lookup reads data of another segment";
        lookup.source := CACHE;
        lookup.ppn := cache[s].ppn;
      endif;
    endif;
  endfor;
  if lookup.source != NONE then
    assert lookup.allowed[lookup.ppn] "lookup returned a mapping that no allowed order gives";
  endif;
  undefine lookup;
  lookup.phase := IDLE;
end;

rule "at rest"
  quiescent()
==>
begin
end;

invariant "mappings at rest equal the serial order"
  quiescent() -> forall x : lpn_t do visible(x) = ref[x] endforall;

invariant "every relocation completes"
  quiescent() -> forall q : reloc_t do !open[q] endforall;

invariant "one slot per segment"
  forall a : slot_t do forall b : slot_t do
    (a != b & slots[a].state != INVALID & slots[b].state != INVALID) -> slots[a].seg != slots[b].seg
  endforall endforall;

-- REST_CHECK 0 leaves the property to the runs that can afford it, and a state from which
-- no rule moves is still reported as a deadlock
liveness "the block can always come to rest"
  REST_CHECK = 0 | quiescent();
