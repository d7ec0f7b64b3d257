const
  WAYS : 2;
  HOST_DEPTH : 2;
  CHECK_DEPTH : 2;
  REFILL_GAP : 8;
  REST_LIMIT : 32;

  HOST_BUDGET : 2;
  RELOC_BUDGET : 1;
  LOOKUP_BUDGET : 1;
  AGE_BUDGET : 1;
  EVICT_BUDGET : 1;

type
  -- three LPNs of one set, each in a segment of its own that stays resident
  lpn_t : scalarset(3);
  ppn_t : scalarset(2);
  way_t : 0..WAYS-1;
  reloc_t : 1..RELOC_BUDGET + 1;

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
    data : set_t;
  end;

  entry_state_t : enum { EMPTY, WAITING, MERGING, MERGED };

  -- overtaken: a younger host update took effect while the entry waited, and before is the
  -- mapping just ahead of it
  check_entry_t : record
    word : word_t;
    stale : boolean;
    issued : boolean;
    overtaken : boolean;
    before : ppn_t;
  end;

  cache_op_t : enum { C_MERGE, C_CHECK, C_LOOKUP };

  -- the lookup-only segment, whose slot may be given to another segment
  spare_state_t : enum { RESIDENT, GONE, FOREIGN };

  cache_word_t : record
    own : ppn_t;
    partner : ppn_t;
  end;

  cache_stage_t : record
    valid : boolean;
    op : cache_op_t;
    spare : boolean;
    lpn : lpn_t;
    way : way_t;
    data : cache_word_t;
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
    entry : array [way_t] of record
      state : entry_state_t;
      lpn : lpn_t;
      ppn : ppn_t;
    end;
  end;
  check_queue : record
    count : 0..CHECK_DEPTH;
    entry : array [0..CHECK_DEPTH-1] of check_entry_t;
  end;
  result : record
    valid : boolean;
    op : cache_op_t;
    way : way_t;
    match : boolean;
  end;

  -- cache macro, one word per segment
  cache : array [lpn_t] of cache_word_t;
  spare : spare_state_t;
  spare_gap : 0..REFILL_GAP;
  cache_r : cache_stage_t;
  cache_c : cache_stage_t;
  cache_bypass : record
    valid : boolean;
    lpn : lpn_t;
    data : cache_word_t;
  end;

  -- lookup, phase 1 is t + 1 and phase 2 is T
  lookup : record
    phase : lookup_phase_t;
    spare : boolean;
    lpn : lpn_t;
    slot_hit : boolean;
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
  for i : 0..CHECK_DEPTH-1 do
    if i < check_queue.count then
      alias e : check_queue.entry[i] do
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

function check_in_flight() : boolean;
begin
  return (cache_r.valid & cache_r.op = C_CHECK) | (cache_c.valid & cache_c.op = C_CHECK)
    | (result.valid & result.op = C_CHECK);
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
                age : aged_t; kick : boolean; evict : boolean; refill : boolean; reload : boolean);
var start : bank_op_t;
var starting : boolean;
var cur : set_t;
var next_set : set_t;
var wrote : boolean;
var way : 0..WAYS;
var commit : boolean;
var next_hw : record valid : boolean; lpn : lpn_t; end;
var next_push : record valid : boolean; word : word_t; end;
var dr : record valid : boolean; data : set_t; end;
var next_bank_r : bank_stage_t;
var next_bypass : record valid : boolean; data : set_t; end;
var cstart : boolean;
var ckind : cache_op_t;
var cway : way_t;
var clpn : lpn_t;
var next_cache_r : cache_stage_t;
var next_cache_bypass : record valid : boolean; lpn : lpn_t; data : cache_word_t; end;
var next_result : record valid : boolean; op : cache_op_t; way : way_t; match : boolean; end;
var cdata : cache_word_t;
var half : ppn_t;
var cancel : boolean;
var match : boolean;
var port_busy : boolean;
var answer_hit : boolean;
var answer : ppn_t;
var next_dispatch : record valid : boolean; word : word_t; end;
begin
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
  undefine next_result;
  next_result.valid := false;
  undefine next_bank_r;
  next_bank_r.valid := false;
  undefine next_cache_r;
  next_cache_r.valid := false;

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
        if clear_register.valid & !in_bank_pipe(B_CLEAR) & lookup.phase != 2 then
          starting := true;
          start := B_CLEAR;
        endif;
      case AGED_DRAIN:
        if !set_buffer.valid & !in_bank_pipe(B_DRAIN) & !clear_register.valid & !in_bank_pipe(B_CLEAR) then
          starting := true;
          start := B_DRAIN;
        endif;
      endswitch;
      if starting then
        aged := NO_AGE;
      endif;
    endif;
    if !starting & lookup.phase != 2 then
      if clear_register.valid & !in_bank_pipe(B_CLEAR) then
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
       & !clear_register.valid & !in_bank_pipe(B_CLEAR)
       & exists w : way_t do log[w].valid endexists then
      starting := true;
      start := B_DRAIN;
      drain_wanted := false;
    endif;
  endif;
  if starting then
    next_bank_r.valid := true;
    next_bank_r.op := start;
    next_bank_r.data := log;
  endif;

  -- drain takes the set that C presented
  if dr.valid then
    assert !set_buffer.valid "dr_valid while the drain buffer is full";
    set_buffer.valid := true;
    for w : way_t do
      alias e : set_buffer.entry[w] do
        if dr.data[w].valid then
          e.state := WAITING;
          e.lpn := dr.data[w].lpn;
          e.ppn := dr.data[w].ppn;
        else
          e.state := EMPTY;
          undefine e.lpn;
          undefine e.ppn;
        endif;
      endalias;
    endfor;
  endif;

  -- cache stage C
  if cache_c.valid then
    if !cache_c.spare & cache_bypass.valid then
      if cache_bypass.lpn = cache_c.lpn then
        cdata := cache_bypass.data;
      else
        cdata := cache_c.data;
      endif;
    elsif !cache_c.spare then
      cdata := cache_c.data;
    endif;
    switch cache_c.op
    case C_MERGE:
      cdata.own := set_buffer.entry[cache_c.way].ppn;
      cache[cache_c.lpn] := cdata;
      next_cache_bypass.valid := true;
      next_cache_bypass.lpn := cache_c.lpn;
      next_cache_bypass.data := cdata;
      next_result.valid := true;
      next_result.op := C_MERGE;
      next_result.way := cache_c.way;
      next_result.match := true;
    case C_CHECK:
      alias e : check_queue.entry[0] do
        -- chk_cancel covers broadcasts up to the cycle before this one
        cancel := e.stale;
        match := false;
        if !cancel then
          if e.word.partner then
            half := cdata.partner;
          else
            half := cdata.own;
          endif;
          match := half = e.word.expected;
          check_decided(e, match);
          if match then
            if e.word.partner then
              cdata.partner := e.word.ppn;
            else
              cdata.own := e.word.ppn;
            endif;
            cache[cache_c.lpn] := cdata;
            next_cache_bypass.valid := true;
            next_cache_bypass.lpn := cache_c.lpn;
            next_cache_bypass.data := cdata;
          endif;
        endif;
      endalias;
      next_result.valid := true;
      next_result.op := C_CHECK;
      undefine next_result.way;
      next_result.match := match;
    case C_LOOKUP:
      assert lookup.phase = 7 "lookup cache data out of step";
      if lookup.spare then
        assert !lookup.slot_hit | cache_c.owner_ok "lookup reads load data of another segment";
      endif;
      answer_hit := true;
      if lookup.search_hit then
        answer := lookup.search_ppn;
      elsif lookup.log_hit then
        answer := lookup.log_ppn;
      elsif lookup.slot_hit & !lookup.spare then
        answer := cdata.own;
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

  -- cache stage A: the lookup slot is reserved, and no write may start in T + 1
  cstart := false;
  port_busy := cache_c.valid & (cache_c.op = C_MERGE | cache_c.op = C_CHECK);
  if lookup.phase = 5 & lookup.slot_hit then
    assert !port_busy "lookup cache read collides with a write";
    cstart := true;
    ckind := C_LOOKUP;
  elsif !port_busy & !(lookup.phase = 3 & lookup.slot_hit) then
    if check_queue.count > 0 & !check_in_flight() then
      if !check_queue.entry[0].stale & !check_queue.entry[0].issued then
        cstart := true;
        ckind := C_CHECK;
        clpn := check_queue.entry[0].word.lpn;
        check_queue.entry[0].issued := true;
      endif;
    endif;
    if !cstart & set_buffer.valid then
      for w : way_t do
        if !cstart & set_buffer.entry[w].state = WAITING then
          cstart := true;
          ckind := C_MERGE;
          clpn := set_buffer.entry[w].lpn;
          cway := w;
          set_buffer.entry[w].state := MERGING;
        endif;
      endfor;
    endif;
  endif;
  if cstart then
    next_cache_r.valid := true;
    next_cache_r.op := ckind;
    next_cache_r.spare := false;
    if ckind = C_LOOKUP then
      next_cache_r.spare := lookup.spare;
      if lookup.spare then
        next_cache_r.owner_ok := spare != FOREIGN;
      else
        next_cache_r.lpn := lookup.lpn;
        next_cache_r.data := cache[lookup.lpn];
      endif;
    else
      next_cache_r.lpn := clpn;
      next_cache_r.data := cache[clpn];
      if ckind = C_MERGE then
        next_cache_r.way := cway;
      endif;
    endif;
  endif;

  -- the spare slot: load data of another segment at least REFILL_GAP cycles after it left
  if spare = GONE & spare_gap < REFILL_GAP then
    spare_gap := spare_gap + 1;
  endif;
  if refill & !cstart & !port_busy then
    spare := FOREIGN;
    undefine spare_gap;
  endif;
  if reload then
    spare := RESIDENT;
    undefine spare_gap;
  endif;
  if evict then
    spare := GONE;
    spare_gap := 0;
  endif;

  -- drain reacts to the results of the previous cycle
  if result.valid then
    if result.op = C_MERGE then
      assert set_buffer.valid "merge result not expected";
      assert set_buffer.entry[result.way].state = MERGING "merge result not expected";
      set_buffer.entry[result.way].state := MERGED;
    else
      assert check_queue.count > 0 "check result not expected";
      assert check_queue.entry[0].issued "check result not expected";
      completion(check_queue.entry[0].word.id);
      credits := credits + 1;
      for i : 0..CHECK_DEPTH-1 do
        if i + 1 < check_queue.count then
          check_queue.entry[i] := check_queue.entry[i + 1];
        else
          undefine check_queue.entry[i];
        endif;
      endfor;
      check_queue.count := check_queue.count - 1;
    endif;
  endif;

  -- a stale head completes without a cache op
  if check_queue.count > 0 then
    if check_queue.entry[0].stale & !check_queue.entry[0].issued then
      completion(check_queue.entry[0].word.id);
      credits := credits + 1;
      for i : 0..CHECK_DEPTH-1 do
        if i + 1 < check_queue.count then
          check_queue.entry[i] := check_queue.entry[i + 1];
        else
          undefine check_queue.entry[i];
        endif;
      endfor;
      check_queue.count := check_queue.count - 1;
    endif;
  endif;

  -- host write broadcast and check push, both registered after C
  if hw.valid then
    for i : 0..CHECK_DEPTH-1 do
      if i < check_queue.count then
        alias e : check_queue.entry[i] do
          if e.word.lpn = hw.lpn & !e.word.partner then
            e.stale := true;
          endif;
        endalias;
      endif;
    endfor;
  endif;
  if chk_push.valid then
    assert check_queue.count < CHECK_DEPTH "check push without a credit";
    check_queue.entry[check_queue.count].word := chk_push.word;
    check_queue.entry[check_queue.count].stale := false;
    check_queue.entry[check_queue.count].issued := false;
    check_queue.entry[check_queue.count].overtaken := false;
    undefine check_queue.entry[check_queue.count].before;
    check_queue.count := check_queue.count + 1;
  endif;

  -- compare-and-clear once both entries have merged
  if set_buffer.valid & !clear_register.valid
     & forall w : way_t do set_buffer.entry[w].state = EMPTY | set_buffer.entry[w].state = MERGED endforall then
    clear_register.valid := true;
    for w : way_t do
      alias e : set_buffer.entry[w] do
        if e.state = MERGED then
          clear_register.entry[w].valid := true;
          clear_register.entry[w].lpn := e.lpn;
          clear_register.entry[w].ppn := e.ppn;
        else
          clear_register.entry[w].valid := false;
          undefine clear_register.entry[w].lpn;
          undefine clear_register.entry[w].ppn;
        endif;
      endalias;
    endfor;
    undefine set_buffer;
    set_buffer.valid := false;
  endif;

  -- lookup unit, and the spare slot matters only to a lookup in flight
  if lookup.phase = 7 then
    undefine lookup;
    lookup.phase := 0;
    spare := RESIDENT;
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
        lookup.slot_hit := spare = RESIDENT;
      else
        lookup.slot_hit := true;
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
  if kick then
    drain_wanted := true;
  endif;

  -- pipeline registers
  hw := next_hw;
  chk_push := next_push;
  result := next_result;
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
    & !set_buffer.valid & check_queue.count = 0 & !result.valid
    & !cache_r.valid & !cache_c.valid & lookup.phase = 0 & aged = NO_AGE & !host_blocked
    & !(drain_wanted & exists w : way_t do log[w].valid endexists);
end;

function visible(x : lpn_t) : ppn_t;
var way : 0..WAYS;
begin
  way := way_of(log, x);
  if way < WAYS then
    return log[way].ppn;
  endif;
  return cache[x].own;
end;

-- two LPNs fill the set, so that a host update to the third one waits, and their entries
-- differ from what the cache holds
ruleset p : ppn_t do
  startstate "full set"
  var w : 0..WAYS;
  begin
    undefine dispatch;
    dispatch.valid := false;
    undefine host_queue;
    host_queue.count := 0;
    undefine gc_queue;
    gc_queue.valid := false;
    undefine log;
    w := 0;
    for x : lpn_t do
      cache[x].own := p;
      cache[x].partner := p;
      ref[x] := p;
      ref_partner[x] := p;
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
    aged := NO_AGE;
    lk_block := false;
    undefine hw;
    hw.valid := false;
    undefine chk_push;
    chk_push.valid := false;
    undefine set_buffer;
    set_buffer.valid := false;
    undefine check_queue;
    check_queue.count := 0;
    undefine result;
    result.valid := false;
    spare := RESIDENT;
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

-- without new inputs the block must come to rest within REST_LIMIT cycles
rule "cycle"
  true
==>
var none : word_t;
var x : lpn_t;
begin
  undefine none;
  undefine x;
  clock(false, false, none, false, false, x, NO_AGE, false, false, false, false);
  if quiescent() then
    idle := 0;
  else
    assert idle < REST_LIMIT "no rest within REST_LIMIT cycles without input";
    idle := idle + 1;
  endif;
end;

ruleset x : lpn_t; p : ppn_t do
  rule "host word"
    hosts < HOST_BUDGET & !dispatch.valid
  ==>
  var w : word_t;
  begin
    hosts := hosts + 1;
    w.reloc := false;
    w.lpn := x;
    w.partner := false;
    w.ppn := p;
    undefine w.expected;
    undefine w.id;
    undefine w.older;
    clock(true, false, w, false, false, x, NO_AGE, false, false, false, false);
    idle := 0;
  end;
endruleset;

ruleset x : lpn_t; half : boolean; e : ppn_t; p : ppn_t do
  rule "gc word"
    relocs < RELOC_BUDGET & !dispatch.valid
  ==>
  var w : word_t;
  begin
    relocs := relocs + 1;
    w.reloc := true;
    w.lpn := x;
    w.partner := half;
    w.ppn := p;
    w.expected := e;
    w.id := relocs;
    undefine w.older;
    clock(false, true, w, false, false, x, NO_AGE, false, false, false, false);
    idle := 0;
  end;
endruleset;

ruleset x : lpn_t do
  rule "lookup"
    lookups < LOOKUP_BUDGET & lookup.phase = 0
  ==>
  var none : word_t;
  begin
    lookups := lookups + 1;
    undefine none;
    clock(false, false, none, true, false, x, NO_AGE, false, false, false, false);
    idle := 0;
  end;
endruleset;

rule "lookup of the spare segment"
  lookups < LOOKUP_BUDGET & lookup.phase = 0
==>
var none : word_t;
var x : lpn_t;
begin
  lookups := lookups + 1;
  undefine none;
  undefine x;
  clock(false, false, none, true, true, x, NO_AGE, false, false, false, false);
  idle := 0;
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
  begin
    ages := ages + 1;
    undefine none;
    undefine x;
    clock(false, false, none, false, false, x, a, false, false, false, false);
    idle := 0;
  end;
endruleset;

rule "drain wanted"
  !drain_wanted & exists w : way_t do log[w].valid endexists
==>
var none : word_t;
var x : lpn_t;
begin
  undefine none;
  undefine x;
  clock(false, false, none, false, false, x, NO_AGE, true, false, false, false);
  idle := 0;
end;

rule "spare slot given away"
  evictions < EVICT_BUDGET & spare = RESIDENT & lookup.phase > 0 & lookup.spare
==>
var none : word_t;
var x : lpn_t;
begin
  evictions := evictions + 1;
  undefine none;
  undefine x;
  clock(false, false, none, false, false, x, NO_AGE, false, true, false, false);
  idle := 0;
end;

rule "load data of another segment"
  spare = GONE & spare_gap = REFILL_GAP
  & !(cache_c.valid & (cache_c.op = C_MERGE | cache_c.op = C_CHECK))
==>
var none : word_t;
var x : lpn_t;
begin
  undefine none;
  undefine x;
  clock(false, false, none, false, false, x, NO_AGE, false, false, true, false);
  idle := 0;
end;

rule "spare segment loaded again"
  spare = FOREIGN
==>
var none : word_t;
var x : lpn_t;
begin
  undefine none;
  undefine x;
  clock(false, false, none, false, false, x, NO_AGE, false, false, false, true);
  idle := 0;
end;

invariant "mappings at rest equal the serial order"
  quiescent() -> forall x : lpn_t do visible(x) = ref[x] endforall;

invariant "partner mappings at rest equal the serial order"
  quiescent() -> forall x : lpn_t do cache[x].partner = ref_partner[x] endforall;

invariant "every relocation completes"
  quiescent() -> forall q : reloc_t do !open[q] endforall;
