const
  WAYS : 2;
  HOST_DEPTH : 2;
  CHECK_DEPTH : 2;
  SLOTS : 3;
  RESIDENT : 3;
  SWEEPS : 3;
  REFILL_GAP : 8;
  REST_LIMIT : 40;

  HOST_BUDGET : 2;
  RELOC_BUDGET : 1;
  LOOKUP_BUDGET : 1;
  AGE_BUDGET : 1;
  EVICT_BUDGET : 1;

type
  -- three LPNs of one set, each in a segment of its own, RESIDENT of them in a slot at the start
  lpn_t : scalarset(3);
  ppn_t : scalarset(2);
  way_t : 0..WAYS-1;
  entry_t : 0..CHECK_DEPTH-1;
  slot_t : 0..SLOTS-1;
  reloc_t : 1..RELOC_BUDGET + 1;
  equal_t : array [slot_t] of boolean;

  -- a partner is the LPN that shares the cache word of lpn, in the other half, and lies in
  -- another set that no host update of the model touches
  word_t : record
    reloc : boolean;
    lpn : lpn_t;
    partner : boolean;
    ppn : ppn_t;
    expected : ppn_t;
    id : reloc_t;
    -- a host update accepted ahead of the relocation in the GC queue, which holds one
    older : boolean;
  end;

  log_entry_t : record
    valid : boolean;
    lpn : lpn_t;
    ppn : ppn_t;
  end;

  set_t : array [way_t] of log_entry_t;

  bank_op_t : enum { B_LOOKUP, B_HOST, B_RELOC, B_DRAIN, B_CLEAR };
  aged_t : enum { NO_AGE, AGED_HOST, AGED_RELOC, AGED_DRAIN, AGED_CLEAR };

  bank_stage_t : record
    valid : boolean;
    op : bank_op_t;
    wait : boolean;
    data : set_t;
  end;

  -- known: classified, issued: in the operation register
  way_state_t : enum { NEW, KNOWN, ISSUED, MERGED, SKIPPED };

  set_way_t : record
    valid : boolean;
    lpn : lpn_t;
    ppn : ppn_t;
    state : way_state_t;
    equal : equal_t;
    parked : boolean;
    claimed : boolean;
  end;

  -- overtaken: a younger host update took effect while the entry waited, and before is the
  -- mapping just ahead of it
  check_entry_t : record
    valid : boolean;
    word : word_t;
    known : boolean;
    equal : equal_t;
    younger : boolean;
    stale : boolean;
    issued : boolean;
    resolved : boolean;
    commit : boolean;
    parked : boolean;
    claimed : boolean;
    overtaken : boolean;
    before : ppn_t;
  end;

  slot_state_t : enum { INVALID, LOADING, VALID, EVICTING };

  -- a load waits for its request, is on the link, or has data waiting for the port, and a
  -- write-back waits for its read of the slot or for wb_done
  link_t : enum { NO_LINK, PENDING, REQUESTED, ARRIVED };

  slot_record_t : record
    state : slot_state_t;
    seg : lpn_t;
    dirty : boolean;
    used : boolean;
    sweeps : 0..SWEEPS;
    link : link_t;
  end;

  cache_word_t : record
    own : ppn_t;
    partner : ppn_t;
  end;

  -- owner is the segment whose data the word really holds
  slot_data_t : record
    word : cache_word_t;
    owner : lpn_t;
  end;

  cache_op_t : enum { C_CHECK, C_LOOKUP };

  -- the lookup-only segment, whose slot may be given to another segment
  spare_state_t : enum { RESIDENT_SPARE, GONE, FOREIGN };

  cache_stage_t : record
    valid : boolean;
    op : cache_op_t;
    spare : boolean;
    entry : entry_t;
    slot : slot_t;
    data : slot_data_t;
    owner_ok : boolean;
  end;

  lookup_phase_t : 0..7;

var
  -- ingress dispatch register
  dispatch : record
    valid : boolean;
    word : word_t;
  end;

  -- bank
  host_queue : record
    count : 0..HOST_DEPTH;
    entry : array [0..HOST_DEPTH-1] of word_t;
  end;
  gc_queue : record
    valid : boolean;
    word : word_t;
  end;
  log : set_t;
  bank_r : bank_stage_t;
  bank_c : bank_stage_t;
  bypass : record
    valid : boolean;
    data : set_t;
  end;
  clear_register : record
    valid : boolean;
    entry : set_t;
  end;
  credits : 0..CHECK_DEPTH;
  host_blocked : boolean;
  drain_wanted : boolean;
  dr_pass : boolean;
  aged : aged_t;
  lk_block : boolean;
  hw : record
    valid : boolean;
    lpn : lpn_t;
  end;
  chk_push : record
    valid : boolean;
    word : word_t;
  end;

  -- drain
  set_buffer : record
    valid : boolean;
    wait : boolean;
    way : array [way_t] of set_way_t;
  end;
  check_queue : array [entry_t] of check_entry_t;
  operation : record
    valid : boolean;
    check : boolean;
    index : 0..1;
    slot : slot_t;
  end;
  miss : record
    valid : boolean;
    check : boolean;
    index : 0..1;
    lpn : lpn_t;
    equal : equal_t;
  end;
  drain_clear : record
    valid : boolean;
    entry : set_t;
  end;
  slots : array [slot_t] of slot_record_t;
  view_gap : 0..REFILL_GAP;

  -- cache macro, one word per segment
  data : array [slot_t] of slot_data_t;
  flash : array [lpn_t] of cache_word_t;
  spare : spare_state_t;
  spare_gap : 0..REFILL_GAP;
  cache_r : cache_stage_t;
  cache_c : cache_stage_t;
  cache_bypass : record
    valid : boolean;
    slot : slot_t;
    data : slot_data_t;
  end;

  -- lookup, phase 1 is t + 1 and phase 2 is T
  lookup : record
    phase : lookup_phase_t;
    spare : boolean;
    lpn : lpn_t;
    slot_hit : boolean;
    slot : slot_t;
    search_hit : boolean;
    search_ppn : ppn_t;
    log_hit : boolean;
    log_ppn : ppn_t;
    waiting : 0..HOST_DEPTH + 1;
    allowed : array [ppn_t] of boolean;
  end;

  -- cycles without a new input since the block was last at rest
  idle : 0..REST_LIMIT;

  -- budgets
  hosts : 0..HOST_BUDGET;
  relocs : 0..RELOC_BUDGET;
  lookups : 0..LOOKUP_BUDGET;
  ages : 0..AGE_BUDGET;
  evictions : 0..EVICT_BUDGET;

  -- reference order
  ref : array [lpn_t] of ppn_t;
  ref_partner : array [lpn_t] of ppn_t;
  open : array [reloc_t] of boolean;
  older_pending : array [reloc_t] of 0..HOST_DEPTH;

-- reference order

procedure take_effect(x : lpn_t; p : ppn_t);
begin
  ref[x] := p;
  if lookup.phase > 0 & !lookup.spare then
    if lookup.lpn = x & lookup.waiting = 0 then
      lookup.allowed[p] := true;
    endif;
  endif;
end;

procedure completion(q : reloc_t);
begin
  assert open[q] "second completion for one relocation";
  open[q] := false;
  older_pending[q] := 0;
end;

procedure reloc_decided(w : word_t; commit : boolean);
begin
  assert older_pending[w.id] = 0 "relocation decided before an older host update to its LPN";
  if w.partner then
    assert commit = (ref_partner[w.lpn] = w.expected) "relocation outcome differs from the serial order";
    if commit then
      ref_partner[w.lpn] := w.ppn;
    endif;
  else
    assert commit = (ref[w.lpn] = w.expected) "relocation outcome differs from the serial order";
    if commit then
      take_effect(w.lpn, w.ppn);
    endif;
  endif;
end;

-- a check op whose C comes before the broadcast of a younger host update takes its place
-- ahead of that update, whose mapping stays the newest
procedure check_decided(e : check_entry_t; commit : boolean);
begin
  if e.overtaken then
    assert older_pending[e.word.id] = 0 "relocation decided before an older host update to its LPN";
    assert commit = (e.before = e.word.expected) "relocation outcome differs from the serial order";
  else
    reloc_decided(e.word, commit);
  endif;
end;

-- host updates take effect in acceptance order, so the first ones after a relocation's
-- acceptance are those accepted before it
procedure host_effect(x : lpn_t; p : ppn_t);
var previous : ppn_t;
begin
  previous := ref[x];
  if lookup.phase > 0 & !lookup.spare then
    if lookup.lpn = x & lookup.waiting > 0 then
      lookup.waiting := lookup.waiting - 1;
    endif;
  endif;
  take_effect(x, p);
  if gc_queue.valid then
    if gc_queue.word.lpn = x & !gc_queue.word.partner & older_pending[gc_queue.word.id] > 0 then
      older_pending[gc_queue.word.id] := older_pending[gc_queue.word.id] - 1;
    endif;
  endif;
  if dispatch.valid then
    if dispatch.word.reloc & dispatch.word.lpn = x & !dispatch.word.partner
       & older_pending[dispatch.word.id] > 0 then
      older_pending[dispatch.word.id] := older_pending[dispatch.word.id] - 1;
    endif;
  endif;
  for i : entry_t do
    if check_queue[i].valid then
      alias e : check_queue[i] do
        if e.word.lpn = x & !e.word.partner then
          if older_pending[e.word.id] > 0 then
            older_pending[e.word.id] := older_pending[e.word.id] - 1;
          elsif !e.overtaken then
            e.overtaken := true;
            e.before := previous;
          endif;
        endif;
      endalias;
    endif;
  endfor;
end;

-- helpers

function way_of(s : set_t; x : lpn_t) : 0..WAYS;
begin
  for w : way_t do
    if s[w].valid then
      if s[w].lpn = x then
        return w;
      endif;
    endif;
  endfor;
  return WAYS;
end;

function free_of(s : set_t) : 0..WAYS;
begin
  for w : way_t do
    if !s[w].valid then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function older_host_queued(x : lpn_t) : boolean;
begin
  for i : 0..HOST_DEPTH-1 do
    if i < host_queue.count then
      if host_queue.entry[i].lpn = x & !host_queue.entry[i].partner & host_queue.entry[i].older then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function in_bank_pipe(k : bank_op_t) : boolean;
begin
  return (bank_r.valid & bank_r.op = k) | (bank_c.valid & bank_c.op = k);
end;

function aged_op(a : aged_t) : bank_op_t;
begin
  switch a
  case AGED_HOST:
    return B_HOST;
  case AGED_RELOC:
    return B_RELOC;
  case AGED_DRAIN:
    return B_DRAIN;
  else
    return B_CLEAR;
  endswitch;
end;

function writes(k : bank_op_t) : boolean;
begin
  return k = B_HOST | k = B_RELOC | k = B_CLEAR;
end;

-- slots and tag-equality vectors

function equal_of(x : lpn_t) : equal_t;
var e : equal_t;
begin
  for s : slot_t do
    e[s] := false;
    if slots[s].state != INVALID then
      e[s] := slots[s].seg = x;
    endif;
  endfor;
  return e;
end;

function hit(e : equal_t; st : slot_state_t) : 0..SLOTS;
begin
  for s : slot_t do
    if e[s] & slots[s].state = st then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function absent(e : equal_t) : boolean;
begin
  return forall s : slot_t do !e[s] | slots[s].state = INVALID endforall;
end;

function waits_for_slot(e : equal_t) : boolean;
begin
  return hit(e, LOADING) < SLOTS | hit(e, EVICTING) < SLOTS;
end;

function resident(x : lpn_t) : 0..SLOTS;
begin
  for s : slot_t do
    if slots[s].state = VALID | slots[s].state = EVICTING then
      if slots[s].seg = x then
        return s;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

function op_on(s : slot_t) : boolean;
begin
  return (operation.valid & operation.slot = s)
    | (cache_r.valid & cache_r.op = C_CHECK & cache_r.slot = s)
    | (cache_c.valid & cache_c.op = C_CHECK & cache_c.slot = s);
end;

function held(s : slot_t) : boolean;
begin
  return slots[s].state != VALID | op_on(s);
end;

function loading() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state = LOADING then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function evicting() : boolean;
begin
  return exists s : slot_t do slots[s].state = EVICTING endexists;
end;

function dirty_held() : boolean;
begin
  return exists s : slot_t do
    (slots[s].state = VALID & slots[s].dirty & held(s)) | slots[s].state = EVICTING
  endexists;
end;

-- tier of a slot as a victim, 7 when it cannot be one
function victim_tier(s : slot_t) : 1..7;
begin
  alias v : slots[s] do
    if v.state = INVALID then
      return 1;
    elsif held(s) then
      return 7;
    elsif v.sweeps = SWEEPS & !v.dirty & v.used then
      return 2;
    elsif v.sweeps = SWEEPS & !evicting() then
      return 3;
    elsif !v.dirty & v.used then
      return 4;
    elsif v.dirty & !evicting() & !dirty_held() then
      return 5;
    elsif !v.dirty & !v.used & !dirty_held()
          & !exists o : slot_t do slots[o].state = VALID & slots[o].dirty endexists then
      return 6;
    else
      return 7;
    endif;
  endalias;
end;

-- round robin in the best tier, taken here as the first or the last slot of that tier
function victim(limit : 1..6; last : boolean) : 0..SLOTS;
var best : 1..7;
var found : 0..SLOTS;
begin
  best := 7;
  for s : slot_t do
    if victim_tier(s) < best then
      best := victim_tier(s);
    endif;
  endfor;
  found := SLOTS;
  if best <= limit then
    for s : slot_t do
      if victim_tier(s) = best & (found = SLOTS | last) then
        found := s;
      endif;
    endfor;
  endif;
  return found;
end;

procedure leave_view();
begin
  view_gap := 0;
end;

procedure unpark();
begin
  if set_buffer.valid then
    for w : way_t do
      if set_buffer.way[w].valid then
        set_buffer.way[w].parked := false;
      endif;
    endfor;
  endif;
  for i : entry_t do
    if check_queue[i].valid then
      check_queue[i].parked := false;
    endif;
  endfor;
end;

-- check queue

function check_busy() : boolean;
begin
  return (operation.valid & operation.check)
    | (cache_r.valid & cache_r.op = C_CHECK) | (cache_c.valid & cache_c.op = C_CHECK);
end;

function check_blocked(i : entry_t) : boolean;
begin
  return exists j : entry_t do
    j != i & check_queue[j].valid & check_queue[i].younger
    & check_queue[j].word.lpn = check_queue[i].word.lpn
    & check_queue[j].word.partner = check_queue[i].word.partner
  endexists;
end;

function check_ready(i : entry_t) : boolean;
begin
  alias e : check_queue[i] do
    return e.valid & e.known & !e.issued & !e.resolved & !e.stale & !check_blocked(i)
      & hit(e.equal, VALID) < SLOTS;
  endalias;
end;

function check_done(i : entry_t) : boolean;
begin
  alias e : check_queue[i] do
    return e.valid & (e.resolved | (e.stale & !e.issued));
  endalias;
end;

procedure check_leave(i : entry_t);
begin
  completion(check_queue[i].word.id);
  credits := credits + 1;
  undefine check_queue[i];
  check_queue[i].valid := false;
  -- the entry left behind is now the older one, and with its younger flag kept two entries
  -- of one LPN would each wait for the other
  for j : entry_t do
    if j != i & check_queue[j].valid then
      check_queue[j].younger := false;
    endif;
  endfor;
end;

function check_candidate(i : entry_t) : boolean;
begin
  alias e : check_queue[i] do
    return e.valid & e.known & !e.issued & !e.resolved & !e.parked & !e.claimed & absent(e.equal);
  endalias;
end;

function way_ready(w : way_t) : boolean;
begin
  alias e : set_buffer.way[w] do
    return set_buffer.valid & e.valid & e.state = KNOWN & hit(e.equal, VALID) < SLOTS;
  endalias;
end;

function way_candidate(w : way_t) : boolean;
begin
  alias e : set_buffer.way[w] do
    return set_buffer.valid & e.valid & e.state = KNOWN & !e.parked & !e.claimed & absent(e.equal);
  endalias;
end;

function set_merged() : boolean;
begin
  return exists w : way_t do set_buffer.way[w].valid & set_buffer.way[w].state = MERGED endexists;
end;

procedure normalise_set(var s : set_t);
begin
  for w : way_t do
    if !s[w].valid then
      undefine s[w].lpn;
      undefine s[w].ppn;
    endif;
  endfor;
end;

-- one clock cycle: every register takes its next value at the edge that ends it

procedure clock(host_in : boolean; gc_in : boolean; in_word : word_t;
                lookup_in : boolean; lookup_spare : boolean; lookup_lpn : lpn_t;
                age : aged_t; kick : boolean; evict : boolean; refill : boolean; reload : boolean;
                load_in : boolean; ack_in : boolean; link_slot : slot_t; alt : 0..3);
var start : bank_op_t;
var starting : boolean;
var cur : set_t;
var next_set : set_t;
var wrote : boolean;
var way : 0..WAYS;
var commit : boolean;
var next_hw : record valid : boolean; lpn : lpn_t; end;
var next_push : record valid : boolean; word : word_t; end;
var dr : record valid : boolean; wait : boolean; data : set_t; end;
var next_bank_r : bank_stage_t;
var next_bypass : record valid : boolean; data : set_t; end;
var next_cache_r : cache_stage_t;
var next_cache_bypass : record valid : boolean; slot : slot_t; data : slot_data_t; end;
var cdata : slot_data_t;
var half : ppn_t;
var match : boolean;
var port_busy : boolean;
var port_taken : boolean;
var answer_hit : boolean;
var answer : ppn_t;
var next_dispatch : record valid : boolean; word : word_t; end;
var bank_clear_full : boolean;
var miss_full : boolean;
var clear_waiting : boolean;
var result : 0..CHECK_DEPTH;
var result_commit : boolean;
var done : 0..CHECK_DEPTH;
var v : 0..SLOTS;
var s : 0..SLOTS;
var limit : 1..6;
var gone : boolean;
var picked : boolean;
var chosen : 0..WAYS;
var entry : 0..CHECK_DEPTH;
var free_entry : 0..CHECK_DEPTH;
var prefer_check : boolean;
var prefer_last : boolean;
var set_first : boolean;
var requested : boolean;
var was_loaded : boolean;
var op_busy : boolean;
begin
  prefer_check := alt = 1 | alt = 3;
  prefer_last := alt >= 2;
  undefine next_hw;
  next_hw.valid := false;
  undefine next_push;
  next_push.valid := false;
  undefine dr;
  dr.valid := false;
  undefine next_bypass;
  next_bypass.valid := false;
  undefine next_cache_bypass;
  next_cache_bypass.valid := false;
  undefine next_bank_r;
  next_bank_r.valid := false;
  undefine next_cache_r;
  next_cache_r.valid := false;
  bank_clear_full := clear_register.valid;
  miss_full := miss.valid;
  clear_waiting := drain_clear.valid;
  was_loaded := false;
  op_busy := operation.valid;

  -- bank stage C
  if bank_c.valid then
    if bypass.valid then
      cur := bypass.data;
    else
      cur := bank_c.data;
    endif;
    next_set := cur;
    wrote := false;
    switch bank_c.op
    case B_LOOKUP:
      lookup.log_hit := false;
      if !lookup.spare then
        way := way_of(cur, lookup.lpn);
        if way < WAYS then
          lookup.log_hit := true;
          lookup.log_ppn := cur[way].ppn;
        endif;
      endif;
    case B_HOST:
      alias h : host_queue.entry[0] do
        way := way_of(cur, h.lpn);
        if way = WAYS then
          way := free_of(cur);
        endif;
        if way < WAYS then
          next_set[way].valid := true;
          next_set[way].lpn := h.lpn;
          next_set[way].ppn := h.ppn;
          wrote := true;
          next_hw.valid := true;
          next_hw.lpn := h.lpn;
          host_effect(h.lpn, h.ppn);
        else
          host_blocked := true;
        endif;
      endalias;
      if wrote then
        for i : 0..HOST_DEPTH-1 do
          if i + 1 < host_queue.count then
            host_queue.entry[i] := host_queue.entry[i + 1];
          else
            undefine host_queue.entry[i];
          endif;
        endfor;
        host_queue.count := host_queue.count - 1;
      endif;
    case B_RELOC:
      alias r : gc_queue.word do
        if r.partner then
          way := WAYS;
        else
          way := way_of(cur, r.lpn);
        endif;
        if way < WAYS then
          commit := cur[way].ppn = r.expected;
          reloc_decided(r, commit);
          if commit then
            next_set[way].ppn := r.ppn;
            wrote := true;
          endif;
          completion(r.id);
        else
          credits := credits - 1;
          next_push.valid := true;
          next_push.word := r;
        endif;
      endalias;
      undefine gc_queue;
      gc_queue.valid := false;
      for i : 0..HOST_DEPTH-1 do
        if i < host_queue.count then
          undefine host_queue.entry[i].older;
        endif;
      endfor;
    case B_DRAIN:
      if exists w : way_t do cur[w].valid endexists then
        dr.valid := true;
        dr.wait := bank_c.wait;
        dr.data := cur;
      endif;
    case B_CLEAR:
      for w : way_t do
        if clear_register.entry[w].valid & cur[w].valid then
          if cur[w].lpn = clear_register.entry[w].lpn & cur[w].ppn = clear_register.entry[w].ppn then
            next_set[w].valid := false;
            wrote := true;
          endif;
        endif;
      endfor;
      undefine clear_register;
      clear_register.valid := false;
      host_blocked := false;
    endswitch;
    if wrote then
      normalise_set(next_set);
      log := next_set;
      next_bypass.valid := true;
      next_bypass.data := next_set;
    endif;
  endif;

  -- bank stage A, one start per cycle
  starting := false;
  if lookup.phase = 4 then
    assert !(bank_c.valid & writes(bank_c.op)) "lookup read collides with a write";
    starting := true;
    start := B_LOOKUP;
  elsif !(bank_c.valid & writes(bank_c.op)) then
    -- a lookup announced in this cycle reads in two cycles, when a write started now would land
    if aged != NO_AGE then
      switch aged
      case AGED_HOST:
        if host_queue.count > 0 & !in_bank_pipe(B_HOST) & !host_blocked & lookup.phase != 2 then
          starting := true;
          start := B_HOST;
        endif;
      case AGED_RELOC:
        if gc_queue.valid & !in_bank_pipe(B_RELOC) & lookup.phase != 2 & credits > 0
           & !(!gc_queue.word.partner & older_host_queued(gc_queue.word.lpn)) then
          starting := true;
          start := B_RELOC;
        endif;
      case AGED_CLEAR:
        if bank_clear_full & !in_bank_pipe(B_CLEAR) & lookup.phase != 2 then
          starting := true;
          start := B_CLEAR;
        endif;
      case AGED_DRAIN:
        if !set_buffer.valid & !in_bank_pipe(B_DRAIN) & !bank_clear_full & !in_bank_pipe(B_CLEAR) then
          starting := true;
          start := B_DRAIN;
        endif;
      endswitch;
      if starting then
        aged := NO_AGE;
      endif;
    endif;
    if !starting & lookup.phase != 2 then
      if bank_clear_full & !in_bank_pipe(B_CLEAR) then
        starting := true;
        start := B_CLEAR;
      elsif host_queue.count > 0 & !in_bank_pipe(B_HOST) & !host_blocked then
        starting := true;
        start := B_HOST;
      elsif gc_queue.valid & !in_bank_pipe(B_RELOC) & credits > 0
            & !(!gc_queue.word.partner & older_host_queued(gc_queue.word.lpn)) then
        starting := true;
        start := B_RELOC;
      endif;
    endif;
    -- a drain read waits for the compare-and-clear of the previous read
    if !starting & !set_buffer.valid & !in_bank_pipe(B_DRAIN) & (drain_wanted | host_blocked)
       & !bank_clear_full & !in_bank_pipe(B_CLEAR)
       & exists w : way_t do log[w].valid endexists then
      starting := true;
      start := B_DRAIN;
    endif;
  endif;
  if starting then
    next_bank_r.valid := true;
    next_bank_r.op := start;
    next_bank_r.data := log;
    if start = B_DRAIN then
      next_bank_r.wait := host_blocked;
    else
      next_bank_r.wait := false;
    endif;
  endif;

  -- cache stage C
  result := CHECK_DEPTH;
  result_commit := false;
  if cache_c.valid then
    cdata := cache_c.data;
    if !cache_c.spare & cache_bypass.valid then
      if cache_bypass.slot = cache_c.slot then
        cdata := cache_bypass.data;
      endif;
    endif;
    switch cache_c.op
    case C_CHECK:
      alias e : check_queue[cache_c.entry] do
        assert e.valid & e.issued "check result not expected";
        assert cdata.owner = e.word.lpn "check op on data of another segment";
        -- chk_cancel covers broadcasts up to the cycle before this one
        match := false;
        if !e.stale then
          if e.word.partner then
            half := cdata.word.partner;
          else
            half := cdata.word.own;
          endif;
          match := half = e.word.expected;
          check_decided(e, match);
          if match then
            if e.word.partner then
              cdata.word.partner := e.word.ppn;
            else
              cdata.word.own := e.word.ppn;
            endif;
            data[cache_c.slot] := cdata;
            slots[cache_c.slot].dirty := true;
            next_cache_bypass.valid := true;
            next_cache_bypass.slot := cache_c.slot;
            next_cache_bypass.data := cdata;
          endif;
        endif;
        e.issued := false;
        e.resolved := true;
        e.commit := match;
        result := cache_c.entry;
      endalias;
    case C_LOOKUP:
      assert lookup.phase = 7 "lookup cache data out of step";
      if lookup.spare then
        assert !lookup.slot_hit | cache_c.owner_ok "lookup reads load data of another segment";
      else
        assert cdata.owner = lookup.lpn "lookup reads load data of another segment";
      endif;
      answer_hit := true;
      if lookup.search_hit then
        answer := lookup.search_ppn;
      elsif lookup.log_hit then
        answer := lookup.log_ppn;
      elsif lookup.slot_hit & !lookup.spare then
        answer := cdata.word.own;
      else
        answer_hit := false;
      endif;
      if !lookup.search_hit & !lookup.spare then
        assert lookup.waiting = 0 "lookup missed a host update accepted before it";
        if answer_hit then
          assert lookup.allowed[answer] "lookup returned a mapping that no allowed order gives";
        endif;
      endif;
    endswitch;
  endif;

  -- lookups whose slot missed still pass the lookup phase without a cache read
  if lookup.phase = 7 & !(cache_c.valid & cache_c.op = C_LOOKUP) then
    assert !lookup.slot_hit "lookup with a slot hit but no cache read";
    if !lookup.search_hit & !lookup.spare then
      assert lookup.waiting = 0 "lookup missed a host update accepted before it";
      if lookup.log_hit then
        assert lookup.allowed[lookup.log_ppn] "lookup returned a mapping that no allowed order gives";
      endif;
    endif;
  endif;

  -- miss register decides (M), with nothing picked or classified in this cycle
  if miss_full then
    if miss.check | set_buffer.wait then
      limit := 6;
    else
      limit := 3;
    endif;
    gone := absent(miss.equal);
    v := SLOTS;
    if gone then
      v := victim(limit, prefer_last);
    endif;

    -- loads ahead stop at three and while a demand miss is parked
    if limit = 3 then
      if (exists i : entry_t do check_queue[i].valid & check_queue[i].parked endexists)
         | loading() >= 3 then
        v := SLOTS;
      endif;
    endif;
    requested := false;
    if v < SLOTS then
      alias victim_slot : slots[v] do
        if victim_slot.state = INVALID | !victim_slot.dirty then
          if victim_slot.state = VALID then
            leave_view();
          endif;
          victim_slot.state := LOADING;
          victim_slot.seg := miss.lpn;
          victim_slot.dirty := false;
          undefine victim_slot.used;
          undefine victim_slot.sweeps;
          victim_slot.link := PENDING;
          if set_buffer.valid then
            for w : way_t do
              if set_buffer.way[w].valid & set_buffer.way[w].state != NEW then
                set_buffer.way[w].equal[v] := set_buffer.way[w].lpn = miss.lpn;
              endif;
            endfor;
          endif;
          for i : entry_t do
            if check_queue[i].valid & check_queue[i].known then
              check_queue[i].equal[v] := check_queue[i].word.lpn = miss.lpn;
            endif;
          endfor;
          requested := true;
        else
          victim_slot.state := EVICTING;
          victim_slot.link := PENDING;
        endif;
      endalias;
    endif;
    if miss.check then
      if check_queue[miss.index].valid & check_queue[miss.index].claimed then
        check_queue[miss.index].claimed := false;
        check_queue[miss.index].parked := (v = SLOTS & gone
          & exists o : slot_t do slots[o].state = LOADING | slots[o].state = EVICTING endexists)
          | (v < SLOTS & !requested);
      endif;
    else
      alias e : set_buffer.way[miss.index] do
        assert set_buffer.valid & e.valid & e.claimed "miss register names no way";
        e.claimed := false;
        if limit = 3 then
          e.state := SKIPPED;
        else
          e.parked := (v = SLOTS & gone
            & exists o : slot_t do slots[o].state = LOADING | slots[o].state = EVICTING endexists)
            | (v < SLOTS & !requested);
        endif;
      endalias;
    endif;
    undefine miss;
    miss.valid := false;
  endif;

  -- cache stage A: the lookup slot is reserved, and no check op may start in T + 1
  port_busy := cache_c.valid & cache_c.op = C_CHECK;
  port_taken := false;
  s := SLOTS;
  if lookup.phase = 5 & lookup.slot_hit then
    assert !port_busy "lookup cache read collides with a write";
    port_taken := true;
    next_cache_r.valid := true;
    next_cache_r.op := C_LOOKUP;
    next_cache_r.spare := lookup.spare;
    if lookup.spare then
      next_cache_r.owner_ok := spare != FOREIGN;
    else
      next_cache_r.slot := lookup.slot;
      next_cache_r.data := data[lookup.slot];
    endif;
  elsif !port_busy then
    if operation.valid then
      if !operation.check then
        alias e : set_buffer.way[operation.index] do
          assert set_buffer.valid & e.valid & e.state = ISSUED "merge without a way";
          assert slots[operation.slot].state = VALID & slots[operation.slot].seg = e.lpn
            "merge into a slot that does not hold its segment";
          assert data[operation.slot].owner = e.lpn "merge into data of another segment";
          data[operation.slot].word.own := e.ppn;
          slots[operation.slot].dirty := true;
          slots[operation.slot].used := true;
          next_cache_bypass.valid := true;
          next_cache_bypass.slot := operation.slot;
          next_cache_bypass.data := data[operation.slot];
          e.state := MERGED;
        endalias;
        port_taken := true;
        undefine operation;
        operation.valid := false;
      elsif !(lookup.phase = 3 & lookup.slot_hit) then
        alias e : check_queue[operation.index] do
          assert e.valid & e.issued "check op without an entry";
          assert slots[operation.slot].state = VALID & slots[operation.slot].seg = e.word.lpn
            "check op on a slot that does not hold its segment";
          slots[operation.slot].used := true;
        endalias;
        port_taken := true;
        next_cache_r.valid := true;
        next_cache_r.op := C_CHECK;
        next_cache_r.spare := false;
        next_cache_r.entry := operation.index;
        next_cache_r.slot := operation.slot;
        next_cache_r.data := data[operation.slot];
        undefine operation;
        operation.valid := false;
      endif;
    endif;

    -- write-back read, then load data, behind the operation register
    if !port_taken then
      for t : slot_t do
        if !port_taken & slots[t].state = EVICTING & slots[t].link = PENDING then
          assert data[t].owner = slots[t].seg "write-back reads data of another segment";
          flash[slots[t].seg] := data[t].word;
          slots[t].link := REQUESTED;
          port_taken := true;
        endif;
      endfor;
    endif;
    if !port_taken then
      for t : slot_t do
        if !port_taken & slots[t].state = LOADING & slots[t].link = ARRIVED then
          data[t].word := flash[slots[t].seg];
          data[t].owner := slots[t].seg;
          next_cache_bypass.valid := true;
          next_cache_bypass.slot := t;
          next_cache_bypass.data := data[t];
          s := t;
          port_taken := true;
        endif;
      endfor;
    endif;
  endif;

  -- pick (P) and classify (K) while the miss register is empty
  if !miss_full then
    picked := false;
    chosen := WAYS;
    for w : way_t do
      if chosen = WAYS & way_ready(w) then
        chosen := w;
      endif;
    endfor;
    entry := CHECK_DEPTH;
    for i : entry_t do
      if check_ready(i) & (entry = CHECK_DEPTH | prefer_last) then
        entry := i;
      endif;
    endfor;
    if !op_busy then
      if entry < CHECK_DEPTH & !check_busy() & (chosen = WAYS | prefer_check) then
        alias e : check_queue[entry] do
          e.issued := true;
          operation.valid := true;
          operation.check := true;
          operation.index := entry;
          operation.slot := hit(e.equal, VALID);
        endalias;
        picked := true;
      elsif chosen < WAYS then
        alias e : set_buffer.way[chosen] do
          e.state := ISSUED;
          operation.valid := true;
          operation.check := false;
          operation.index := chosen;
          operation.slot := hit(e.equal, VALID);
        endalias;
        picked := true;
      endif;
    endif;

    -- a waiting set skips no way until another way has merged
    if set_buffer.valid & (!set_buffer.wait | set_merged()) then
      for w : way_t do
        alias e : set_buffer.way[w] do
          if e.valid & e.state = KNOWN & !e.claimed & waits_for_slot(e.equal) then
            e.state := SKIPPED;
          endif;
        endalias;
      endfor;
    endif;

    -- one miss candidate: check entries, then ways of waiting sets, then other ways
    entry := CHECK_DEPTH;
    for i : entry_t do
      if entry = CHECK_DEPTH & check_candidate(i) then
        entry := i;
      endif;
    endfor;
    chosen := WAYS;
    for w : way_t do
      if chosen = WAYS & way_candidate(w) then
        chosen := w;
      endif;
    endfor;
    if entry < CHECK_DEPTH then
      check_queue[entry].claimed := true;
      miss.valid := true;
      miss.check := true;
      miss.index := entry;
      miss.lpn := check_queue[entry].word.lpn;
      miss.equal := check_queue[entry].equal;
    elsif chosen < WAYS then
      set_buffer.way[chosen].claimed := true;
      miss.valid := true;
      miss.check := false;
      miss.index := chosen;
      miss.lpn := set_buffer.way[chosen].lpn;
      miss.equal := set_buffer.way[chosen].equal;
    endif;

    -- classify one source
    entry := CHECK_DEPTH;
    for i : entry_t do
      if check_queue[i].valid & !check_queue[i].known & (entry = CHECK_DEPTH | prefer_last) then
        entry := i;
      endif;
    endfor;
    set_first := set_buffer.valid
      & exists w : way_t do set_buffer.way[w].valid & set_buffer.way[w].state = NEW endexists;
    if set_first & (entry = CHECK_DEPTH | !prefer_check) then
      for w : way_t do
        alias e : set_buffer.way[w] do
          if e.valid & e.state = NEW then
            e.state := KNOWN;
            e.equal := equal_of(e.lpn);
          endif;
        endalias;
      endfor;
    elsif entry < CHECK_DEPTH then
      check_queue[entry].known := true;
      check_queue[entry].equal := equal_of(check_queue[entry].word.lpn);
    endif;
  endif;

  -- the bank takes the compare-and-clear loaded in the cycle before (A + 1)
  if clear_waiting & !bank_clear_full then
    clear_register.valid := true;
    clear_register.entry := drain_clear.entry;
    undefine drain_clear;
    drain_clear.valid := false;
    undefine set_buffer;
    set_buffer.valid := false;
  endif;

  -- a set completes once every valid way has merged or was skipped
  if set_buffer.valid & !drain_clear.valid
     & forall w : way_t do
         !set_buffer.way[w].valid
         | ((set_buffer.way[w].state = MERGED | set_buffer.way[w].state = SKIPPED)
            & !set_buffer.way[w].claimed)
       endforall then
    if set_merged() then
      drain_clear.valid := true;
      for w : way_t do
        alias e : set_buffer.way[w] do
          if e.valid & e.state = MERGED then
            drain_clear.entry[w].valid := true;
            drain_clear.entry[w].lpn := e.lpn;
            drain_clear.entry[w].ppn := e.ppn;
          else
            drain_clear.entry[w].valid := false;
            undefine drain_clear.entry[w].lpn;
            undefine drain_clear.entry[w].ppn;
          endif;
        endalias;
      endfor;
    else
      undefine set_buffer;
      set_buffer.valid := false;
    endif;
  endif;

  -- one completion a cycle, the older entry first
  done := CHECK_DEPTH;
  for i : entry_t do
    if check_done(i) then
      if done = CHECK_DEPTH then
        done := i;
      elsif check_queue[done].younger then
        done := i;
      endif;
    endif;
  endfor;
  if done < CHECK_DEPTH then
    check_leave(done);
  endif;

  -- slot events of this cycle: ld_done, wb_done, load requests and dr_pass
  if dr_pass then
    for t : slot_t do
      if slots[t].state = VALID & slots[t].sweeps < SWEEPS then
        slots[t].sweeps := slots[t].sweeps + 1;
      endif;
    endfor;
  endif;
  if s < SLOTS then
    slots[s].state := VALID;
    slots[s].dirty := false;
    slots[s].used := false;
    slots[s].sweeps := 0;
    slots[s].link := NO_LINK;
    was_loaded := true;
  endif;
  if ack_in then
    assert slots[link_slot].state = EVICTING & slots[link_slot].link = REQUESTED "wb_done without a write-back";
    leave_view();
    slots[link_slot].state := INVALID;
    undefine slots[link_slot].dirty;
    undefine slots[link_slot].used;
    undefine slots[link_slot].sweeps;
    slots[link_slot].link := NO_LINK;
    was_loaded := true;
  endif;
  if load_in then
    assert slots[link_slot].state = LOADING & slots[link_slot].link = REQUESTED "load data without a load";
    slots[link_slot].link := ARRIVED;
  endif;
  if was_loaded then
    unpark();
  endif;
  if view_gap < REFILL_GAP then
    view_gap := view_gap + 1;
  else
    requested := false;
    for t : slot_t do
      if !requested & slots[t].state = LOADING & slots[t].link = PENDING then
        slots[t].link := REQUESTED;
        requested := true;
      endif;
    endfor;
  endif;

  -- host write broadcast and check push, both registered after C
  if hw.valid then
    for i : entry_t do
      alias e : check_queue[i] do
        if e.valid then
          if e.word.lpn = hw.lpn & !e.word.partner then
            e.stale := true;
          endif;
        endif;
      endalias;
    endfor;
  endif;
  if chk_push.valid then
    free_entry := CHECK_DEPTH;
    for i : entry_t do
      if free_entry = CHECK_DEPTH & !check_queue[i].valid then
        free_entry := i;
      endif;
    endfor;
    assert free_entry < CHECK_DEPTH "check push without a credit";
    alias e : check_queue[free_entry] do
      e.valid := true;
      e.word := chk_push.word;
      e.known := false;
      undefine e.equal;
      e.younger := exists j : entry_t do j != free_entry & check_queue[j].valid endexists;
      e.stale := false;
      e.issued := false;
      e.resolved := false;
      e.commit := false;
      e.parked := false;
      e.claimed := false;
      e.overtaken := false;
      undefine e.before;
    endalias;
  endif;

  -- drain takes the set that C presented
  if dr.valid then
    assert !set_buffer.valid "dr_valid while the drain buffer is full";
    set_buffer.valid := true;
    set_buffer.wait := dr.wait;
    for w : way_t do
      alias e : set_buffer.way[w] do
        undefine e;
        e.valid := dr.data[w].valid;
        if e.valid then
          e.lpn := dr.data[w].lpn;
          e.ppn := dr.data[w].ppn;
          e.state := NEW;
          e.parked := false;
          e.claimed := false;
        endif;
      endalias;
    endfor;
  endif;

  -- the spare slot: load data of another segment at least REFILL_GAP cycles after it left
  if spare = GONE & spare_gap < REFILL_GAP then
    spare_gap := spare_gap + 1;
  endif;
  if refill & !port_taken & !port_busy then
    spare := FOREIGN;
    undefine spare_gap;
  endif;
  if reload then
    spare := RESIDENT_SPARE;
    undefine spare_gap;
  endif;
  if evict then
    spare := GONE;
    spare_gap := 0;
  endif;

  -- lookup unit, and the spare slot matters only to a lookup in flight
  if lookup.phase = 7 then
    undefine lookup;
    lookup.phase := 0;
    spare := RESIDENT_SPARE;
    undefine spare_gap;
  elsif lookup.phase = 2 then
    -- search of the dispatch register and the host queue, youngest first
    lookup.search_hit := false;
    if !lookup.spare then
      for i : 0..HOST_DEPTH-1 do
        if i < host_queue.count then
          if host_queue.entry[i].lpn = lookup.lpn then
            lookup.search_hit := true;
            lookup.search_ppn := host_queue.entry[i].ppn;
          endif;
        endif;
      endfor;
      if dispatch.valid then
        if !dispatch.word.reloc & dispatch.word.lpn = lookup.lpn then
          lookup.search_hit := true;
          lookup.search_ppn := dispatch.word.ppn;
        endif;
      endif;
    endif;
    lookup.phase := 3;
  elsif lookup.phase = 1 then
    if !lk_block then
      if lookup.spare then
        lookup.slot_hit := spare = RESIDENT_SPARE;
      else
        lookup.slot_hit := resident(lookup.lpn) < SLOTS;
        if lookup.slot_hit then
          lookup.slot := resident(lookup.lpn);
        endif;
      endif;
      lookup.phase := 2;
    endif;
  elsif lookup.phase > 0 then
    lookup.phase := lookup.phase + 1;
  endif;

  if lookup_in then
    lookup.phase := 1;
    lookup.spare := lookup_spare;
    if !lookup_spare then
      lookup.lpn := lookup_lpn;
      lookup.waiting := 0;
      for i : 0..HOST_DEPTH-1 do
        if i < host_queue.count then
          if host_queue.entry[i].lpn = lookup_lpn then
            lookup.waiting := lookup.waiting + 1;
          endif;
        endif;
      endfor;
      if dispatch.valid then
        if !dispatch.word.reloc & dispatch.word.lpn = lookup_lpn then
          lookup.waiting := lookup.waiting + 1;
        endif;
      endif;
      for p : ppn_t do
        lookup.allowed[p] := false;
      endfor;
      if lookup.waiting = 0 then
        lookup.allowed[ref[lookup_lpn]] := true;
      endif;
    endif;
    lookup.log_hit := false;
  endif;

  -- ingress dispatch, then acceptance into the dispatch register
  undefine next_dispatch;
  next_dispatch.valid := false;
  if dispatch.valid then
    if dispatch.word.reloc then
      if !gc_queue.valid then
        gc_queue.valid := true;
        gc_queue.word := dispatch.word;
        for i : 0..HOST_DEPTH-1 do
          if i < host_queue.count then
            host_queue.entry[i].older := true;
          endif;
        endfor;
      else
        next_dispatch := dispatch;
      endif;
    else
      if host_queue.count < HOST_DEPTH then
        host_queue.entry[host_queue.count] := dispatch.word;
        if gc_queue.valid then
          host_queue.entry[host_queue.count].older := false;
        endif;
        host_queue.count := host_queue.count + 1;
      else
        next_dispatch := dispatch;
      endif;
    endif;
  endif;
  if host_in | gc_in then
    assert !next_dispatch.valid "word accepted while the dispatch register is held";
    next_dispatch.valid := true;
    next_dispatch.word := in_word;
    if gc_in then
      open[in_word.id] := true;
      older_pending[in_word.id] := 0;
      for i : 0..HOST_DEPTH-1 do
        if i < host_queue.count then
          if host_queue.entry[i].lpn = in_word.lpn & !in_word.partner then
            older_pending[in_word.id] := older_pending[in_word.id] + 1;
          endif;
        endif;
      endfor;
    endif;
  endif;
  dispatch := next_dispatch;

  -- aging and the registered lookup block
  lk_block := aged != NO_AGE;
  if age != NO_AGE & !(starting & start = aged_op(age)) then
    aged := age;
  endif;

  -- FLUSH holds while entries remain, and dr_pass pulses on every scan read of the one set
  if kick then
    drain_wanted := true;
  elsif !exists w : way_t do log[w].valid endexists then
    drain_wanted := false;
  endif;
  dr_pass := (starting & start = B_DRAIN & !host_blocked) | (!drain_wanted & !host_blocked);

  -- pipeline registers
  hw := next_hw;
  chk_push := next_push;
  bank_c := bank_r;
  bank_r := next_bank_r;
  bypass := next_bypass;
  cache_c := cache_r;
  cache_r := next_cache_r;
  cache_bypass := next_cache_bypass;
end;

-- state at rest, where the log may still hold entries that nobody asked to drain

function quiescent() : boolean;
begin
  return !dispatch.valid & host_queue.count = 0 & !gc_queue.valid
    & !bank_r.valid & !bank_c.valid & !clear_register.valid & !hw.valid & !chk_push.valid
    & !set_buffer.valid & !drain_clear.valid & !operation.valid & !miss.valid
    & (forall i : entry_t do !check_queue[i].valid endforall)
    & !cache_r.valid & !cache_c.valid & lookup.phase = 0 & aged = NO_AGE & !host_blocked
    & !(drain_wanted & exists w : way_t do log[w].valid endexists)
    & forall s : slot_t do slots[s].state = INVALID | slots[s].state = VALID endforall;
end;

-- the link owes load data or an acknowledgement, and the block may wait for it
function link_owes() : boolean;
begin
  return exists s : slot_t do
    slots[s].link = REQUESTED | slots[s].link = ARRIVED
  endexists;
end;

function visible(x : lpn_t) : ppn_t;
var way : 0..WAYS;
begin
  way := way_of(log, x);
  if way < WAYS then
    return log[way].ppn;
  endif;
  if resident(x) < SLOTS then
    return data[resident(x)].word.own;
  endif;
  return flash[x].own;
end;

function visible_partner(x : lpn_t) : ppn_t;
begin
  if resident(x) < SLOTS then
    return data[resident(x)].word.partner;
  endif;
  return flash[x].partner;
end;

-- two LPNs fill the set, so that a host update to the third one waits, and their entries
-- differ from what the cache and flash hold
ruleset p : ppn_t do
  startstate "full set"
  var w : 0..WAYS;
  var n : 0..SLOTS;
  begin
    undefine dispatch;
    dispatch.valid := false;
    undefine host_queue;
    host_queue.count := 0;
    undefine gc_queue;
    gc_queue.valid := false;
    undefine log;
    undefine slots;
    undefine data;
    for s : slot_t do
      slots[s].state := INVALID;
      slots[s].link := NO_LINK;
    endfor;
    w := 0;
    n := 0;
    for x : lpn_t do
      flash[x].own := p;
      flash[x].partner := p;
      ref[x] := p;
      ref_partner[x] := p;
      if n < RESIDENT then
        slots[n].state := VALID;
        slots[n].seg := x;
        slots[n].dirty := false;
        slots[n].used := true;
        slots[n].sweeps := SWEEPS;
        data[n].word := flash[x];
        data[n].owner := x;
        n := n + 1;
      endif;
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
    undefine bank_r;
    bank_r.valid := false;
    undefine bank_c;
    bank_c.valid := false;
    undefine bypass;
    bypass.valid := false;
    undefine clear_register;
    clear_register.valid := false;
    credits := CHECK_DEPTH;
    host_blocked := false;
    drain_wanted := false;
    dr_pass := true;
    aged := NO_AGE;
    lk_block := false;
    undefine hw;
    hw.valid := false;
    undefine chk_push;
    chk_push.valid := false;
    undefine set_buffer;
    set_buffer.valid := false;
    undefine check_queue;
    for i : entry_t do
      check_queue[i].valid := false;
    endfor;
    undefine operation;
    operation.valid := false;
    undefine miss;
    miss.valid := false;
    undefine drain_clear;
    drain_clear.valid := false;
    view_gap := REFILL_GAP;
    spare := RESIDENT_SPARE;
    undefine spare_gap;
    undefine cache_r;
    cache_r.valid := false;
    undefine cache_c;
    cache_c.valid := false;
    undefine cache_bypass;
    cache_bypass.valid := false;
    undefine lookup;
    lookup.phase := 0;
    idle := 0;
    hosts := 0;
    relocs := 0;
    lookups := 0;
    ages := 0;
    evictions := 0;
    for q : reloc_t do
      open[q] := false;
      older_pending[q] := 0;
    endfor;
  end;
endruleset;

-- inputs, at most one new event a cycle

procedure step(host_in : boolean; gc_in : boolean; in_word : word_t;
               lookup_in : boolean; lookup_spare : boolean; lookup_lpn : lpn_t;
               age : aged_t; kick : boolean; evict : boolean; refill : boolean; reload : boolean;
               load_in : boolean; ack_in : boolean; link_slot : slot_t; alt : 0..3);
begin
  clock(host_in, gc_in, in_word, lookup_in, lookup_spare, lookup_lpn, age, kick, evict, refill,
        reload, load_in, ack_in, link_slot, alt);
  idle := 0;
end;

function check_count() : 0..CHECK_DEPTH;
var n : 0..CHECK_DEPTH;
begin
  n := 0;
  for i : entry_t do
    if check_queue[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- without new inputs the block must come to rest within REST_LIMIT cycles, unless the link
-- owes it data, and the free choices are offered only where they can differ
ruleset alt : 0..3 do
  rule "cycle"
    (alt = 1 | alt = 3 -> set_buffer.valid & check_count() > 0)
    & (alt >= 2 -> check_count() = CHECK_DEPTH | miss.valid)
  ==>
  var none : word_t;
  var x : lpn_t;
  var s : slot_t;
  begin
    undefine none;
    undefine x;
    undefine s;
    clock(false, false, none, false, false, x, NO_AGE, false, false, false, false, false, false, s, alt);
    if quiescent() | link_owes() then
      idle := 0;
    else
      assert idle < REST_LIMIT "no rest within REST_LIMIT cycles without input";
      idle := idle + 1;
    endif;
  end;
endruleset;

ruleset x : lpn_t; p : ppn_t do
  rule "host word"
    hosts < HOST_BUDGET & !dispatch.valid
  ==>
  var w : word_t;
  var s : slot_t;
  begin
    hosts := hosts + 1;
    undefine s;
    w.reloc := false;
    w.lpn := x;
    w.partner := false;
    w.ppn := p;
    undefine w.expected;
    undefine w.id;
    undefine w.older;
    step(true, false, w, false, false, x, NO_AGE, false, false, false, false, false, false, s, 0);
  end;
endruleset;

ruleset x : lpn_t; half : boolean; e : ppn_t; p : ppn_t do
  rule "gc word"
    relocs < RELOC_BUDGET & !dispatch.valid
  ==>
  var w : word_t;
  var s : slot_t;
  begin
    relocs := relocs + 1;
    undefine s;
    w.reloc := true;
    w.lpn := x;
    w.partner := half;
    w.ppn := p;
    w.expected := e;
    w.id := relocs;
    undefine w.older;
    step(false, true, w, false, false, x, NO_AGE, false, false, false, false, false, false, s, 0);
  end;
endruleset;

ruleset x : lpn_t do
  rule "lookup"
    lookups < LOOKUP_BUDGET & lookup.phase = 0
  ==>
  var none : word_t;
  var s : slot_t;
  begin
    lookups := lookups + 1;
    undefine none;
    undefine s;
    step(false, false, none, true, false, x, NO_AGE, false, false, false, false, false, false, s, 0);
  end;
endruleset;

rule "lookup of the spare segment"
  lookups < LOOKUP_BUDGET & lookup.phase = 0
==>
var none : word_t;
var x : lpn_t;
var s : slot_t;
begin
  lookups := lookups + 1;
  undefine none;
  undefine x;
  undefine s;
  step(false, false, none, true, true, x, NO_AGE, false, false, false, false, false, false, s, 0);
end;

ruleset a : aged_t do
  rule "an operation has waited 32 cycles"
    ages < AGE_BUDGET & a != NO_AGE & aged = NO_AGE
    & (a = AGED_HOST -> host_queue.count > 0 & !in_bank_pipe(B_HOST))
    & (a = AGED_RELOC -> gc_queue.valid & !in_bank_pipe(B_RELOC))
    & (a = AGED_CLEAR -> clear_register.valid & !in_bank_pipe(B_CLEAR))
    & (a = AGED_DRAIN -> !set_buffer.valid & !in_bank_pipe(B_DRAIN) & exists w : way_t do log[w].valid endexists)
  ==>
  var none : word_t;
  var x : lpn_t;
  var s : slot_t;
  begin
    ages := ages + 1;
    undefine none;
    undefine x;
    undefine s;
    step(false, false, none, false, false, x, a, false, false, false, false, false, false, s, 0);
  end;
endruleset;

rule "drain wanted"
  !drain_wanted & exists w : way_t do log[w].valid endexists
==>
var none : word_t;
var x : lpn_t;
var s : slot_t;
begin
  undefine none;
  undefine x;
  undefine s;
  step(false, false, none, false, false, x, NO_AGE, true, false, false, false, false, false, s, 0);
end;

ruleset s : slot_t do
  rule "load data"
    slots[s].state = LOADING & slots[s].link = REQUESTED
  ==>
  var none : word_t;
  var x : lpn_t;
  begin
    undefine none;
    undefine x;
    step(false, false, none, false, false, x, NO_AGE, false, false, false, false, true, false, s, 0);
  end;

  rule "write-back acknowledged"
    slots[s].state = EVICTING & slots[s].link = REQUESTED
  ==>
  var none : word_t;
  var x : lpn_t;
  begin
    undefine none;
    undefine x;
    step(false, false, none, false, false, x, NO_AGE, false, false, false, false, false, true, s, 0);
  end;
endruleset;

rule "spare slot given away"
  evictions < EVICT_BUDGET & spare = RESIDENT_SPARE & lookup.phase > 0 & lookup.spare
==>
var none : word_t;
var x : lpn_t;
var s : slot_t;
begin
  evictions := evictions + 1;
  undefine none;
  undefine x;
  undefine s;
  step(false, false, none, false, false, x, NO_AGE, false, true, false, false, false, false, s, 0);
end;

rule "load data of another segment"
  spare = GONE & spare_gap = REFILL_GAP & !(cache_c.valid & cache_c.op = C_CHECK)
==>
var none : word_t;
var x : lpn_t;
var s : slot_t;
begin
  undefine none;
  undefine x;
  undefine s;
  step(false, false, none, false, false, x, NO_AGE, false, false, true, false, false, false, s, 0);
end;

rule "spare segment loaded again"
  spare = FOREIGN
==>
var none : word_t;
var x : lpn_t;
var s : slot_t;
begin
  undefine none;
  undefine x;
  undefine s;
  step(false, false, none, false, false, x, NO_AGE, false, false, false, true, false, false, s, 0);
end;

invariant "mappings at rest equal the serial order"
  quiescent() -> forall x : lpn_t do visible(x) = ref[x] endforall;

invariant "partner mappings at rest equal the serial order"
  quiescent() -> forall x : lpn_t do visible_partner(x) = ref_partner[x] endforall;

invariant "every relocation completes"
  quiescent() -> forall q : reloc_t do !open[q] endforall;

invariant "one slot per segment"
  forall a : slot_t do forall b : slot_t do
    (a != b & slots[a].state != INVALID & slots[b].state != INVALID) -> slots[a].seg != slots[b].seg
  endforall endforall;
