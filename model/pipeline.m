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

  bank_op_t : enum { B_NONE, B_LOOKUP, B_HOST, B_RELOC, B_DRAIN, B_CLEAR };
  aged_t : enum { NO_AGE, AGED_HOST, AGED_RELOC, AGED_DRAIN, AGED_CLEAR };

  bank_stage_t : record
    valid : boolean;
    op : bank_op_t;
    wait : boolean;
    data : set_t;
  end;

  -- issued: picked into the operation register, and merged implies issued
  way_state_t : enum { OPEN, ISSUED, MERGED, SKIPPED };

  -- hit is the registered hit flag, written from the vector and the VALID slots of the cycle before
  set_way_t : record
    valid : boolean;
    lpn : lpn_t;
    ppn : ppn_t;
    state : way_state_t;
    equal : equal_t;
    hit : boolean;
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
    hit : boolean;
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
    cancel : boolean;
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
  wait_drained : boolean;
  aged : aged_t;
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
    known : boolean;
    way : array [way_t] of set_way_t;
  end;
  classifier : record
    valid : boolean;
    check : boolean;
    entry : entry_t;
  end;
  check_queue : array [entry_t] of check_entry_t;
  operation : record
    valid : boolean;
    check : boolean;
    index : 0..1;
    slot : slot_t;
  end;
  -- the victim is the one registered in the cycle the miss was taken
  miss : record
    valid : boolean;
    check : boolean;
    index : 0..1;
    lpn : lpn_t;
    equal : equal_t;
    any_tier : boolean;
    victim : 0..SLOTS;
    victim_dirty : boolean;
  end;
  settle : boolean;
  drain_clear : record
    valid : boolean;
    entry : set_t;
  end;
  slots : array [slot_t] of slot_record_t;
  hidden : boolean;
  quiet : 0..REFILL_GAP - 1;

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

  -- cycles without a new input or progress, and progress is left undefined between cycles
  idle : 0..REST_LIMIT;
  progress : boolean;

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

-- functions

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
  case AGED_CLEAR:
    return B_CLEAR;
  else
    return B_NONE;
  endswitch;
end;

function writes(k : bank_op_t) : boolean;
begin
  return k = B_HOST | k = B_RELOC | k = B_CLEAR;
end;

function log_holds() : boolean;
begin
  return exists w : way_t do log[w].valid endexists;
end;

-- bank requests and arbiter

-- the wait count runs only while the request stands, and drops to zero otherwise
function request_stands(k : bank_op_t) : boolean;
begin
  switch k
  case B_CLEAR:
    return clear_register.valid & !in_bank_pipe(B_CLEAR);
  case B_HOST:
    return host_queue.count > 0 & !host_blocked & !in_bank_pipe(B_HOST);
  case B_RELOC:
    return gc_queue.valid & !in_bank_pipe(B_RELOC) & credits > 0
      & !(!gc_queue.word.partner & older_host_queued(gc_queue.word.lpn));
  case B_DRAIN:
    return (drain_wanted | (host_blocked & !wait_drained)) & log_holds()
      & !set_buffer.valid & !in_bank_pipe(B_DRAIN)
      & !clear_register.valid & !in_bank_pipe(B_CLEAR);
  else
    return false;
  endswitch;
end;

-- a lookup announced in this cycle (phase 2) reads in two cycles, when a write started now
-- would land, and while an operation is aged nothing else starts
function bank_start() : bank_op_t;
var k : bank_op_t;
begin
  if lookup.phase = 4 then
    return B_LOOKUP;
  endif;
  if bank_c.valid & writes(bank_c.op) then
    return B_NONE;
  endif;
  if aged != NO_AGE then
    k := aged_op(aged);
    if request_stands(k) & (k = B_DRAIN | lookup.phase != 2) then
      return k;
    endif;
    return B_NONE;
  endif;
  if lookup.phase != 2 then
    if request_stands(B_CLEAR) then
      return B_CLEAR;
    elsif request_stands(B_HOST) then
      return B_HOST;
    elsif request_stands(B_RELOC) then
      return B_RELOC;
    endif;
  endif;
  if request_stands(B_DRAIN) then
    return B_DRAIN;
  endif;
  return B_NONE;
end;

-- the count moves only in a cycle in which the port is newly claimed, by a start other than
-- a lookup's A or by a lookup announced now
function age_counts(k : bank_op_t) : boolean;
var start : bank_op_t;
begin
  start := bank_start();
  return request_stands(k) & start != k
    & ((start != B_NONE & start != B_LOOKUP) | lookup.phase = 2);
end;

-- slots and tag-equality vectors

function slot_tag_is(s : slot_t; x : lpn_t) : boolean;
begin
  if isundefined(slots[s].seg) then
    return false;
  endif;
  return slots[s].seg = x;
end;

-- an INVALID slot keeps its last tag, so its bit may be set too
function equal_of(x : lpn_t) : equal_t;
var e : equal_t;
begin
  for s : slot_t do
    e[s] := slot_tag_is(s, x);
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

function moving(e : equal_t) : boolean;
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

-- busy: an operation on the slot is in the operation register or in the check stages R or C
function busy(s : slot_t) : boolean;
begin
  return (operation.valid & operation.slot = s)
    | (cache_r.valid & cache_r.op = C_CHECK & cache_r.slot = s)
    | (cache_c.valid & cache_c.op = C_CHECK & cache_c.slot = s);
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

function transfer_pending() : boolean;
begin
  return exists s : slot_t do slots[s].state = LOADING | slots[s].state = EVICTING endexists;
end;

function parked_any() : boolean;
begin
  return (exists i : entry_t do check_queue[i].valid & check_queue[i].parked endexists)
    | (set_buffer.valid
       & exists w : way_t do set_buffer.way[w].valid & set_buffer.way[w].parked endexists);
end;

-- victim tiers

function swept(s : slot_t) : boolean;
begin
  return slots[s].sweeps = SWEEPS;
end;

function clean_victim(s : slot_t) : boolean;
begin
  return slots[s].state = VALID & !slots[s].dirty & slots[s].used & !busy(s);
end;

function fresh_victim(s : slot_t) : boolean;
begin
  return slots[s].state = VALID & !slots[s].dirty & !slots[s].used & !busy(s);
end;

function dirty_held(s : slot_t) : boolean;
begin
  return slots[s].state = VALID & slots[s].dirty;
end;

function dirty_victim(s : slot_t) : boolean;
begin
  return dirty_held(s) & !busy(s) & !evicting();
end;

-- tier 1 to 3 in group 0, tier 4 to 6 in group 1, 0 when the slot is in neither
function victim_tier(s : slot_t; group : 0..1) : 0..6;
begin
  if group = 0 then
    if slots[s].state = INVALID then
      return 1;
    elsif !exists o : slot_t do slots[o].state = INVALID endexists then
      if clean_victim(s) & swept(s) then
        return 2;
      elsif !exists o : slot_t do clean_victim(o) & swept(o) endexists
            & dirty_victim(s) & slots[s].used & swept(s) then
        return 3;
      endif;
    endif;
  else
    if clean_victim(s) then
      return 4;
    elsif !exists o : slot_t do clean_victim(o) endexists then
      if exists o : slot_t do dirty_held(o) endexists then
        if dirty_victim(s) then
          return 5;
        endif;
      elsif fresh_victim(s) then
        return 6;
      endif;
    endif;
  endif;
  return 0;
end;

-- round robin within the group, taken here as its first or its last slot
function group_victim(group : 0..1; last : boolean) : 0..SLOTS;
var found : 0..SLOTS;
begin
  found := SLOTS;
  for s : slot_t do
    if victim_tier(s, group) > 0 & (found = SLOTS | last) then
      found := s;
    endif;
  endfor;
  return found;
end;

procedure leave_view();
begin
  hidden := true;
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

-- the after flag: the other entry is older and holds the same LPN
function check_blocked(i : entry_t) : boolean;
begin
  return exists j : entry_t do
    j != i & check_queue[j].valid & check_queue[i].younger
    & check_queue[j].word.lpn = check_queue[i].word.lpn
    & check_queue[j].word.partner = check_queue[i].word.partner
  endexists;
end;

function check_open(i : entry_t) : boolean;
begin
  alias e : check_queue[i] do
    return e.valid & e.known & !e.stale & !e.resolved & !e.claimed;
  endalias;
end;

function check_ready(i : entry_t) : boolean;
begin
  return check_open(i) & check_queue[i].hit & !check_blocked(i) & !check_busy();
end;

function check_candidate(i : entry_t) : boolean;
begin
  alias e : check_queue[i] do
    return check_open(i) & !e.issued & !e.parked & absent(e.equal);
  endalias;
end;

function check_done(i : entry_t) : boolean;
begin
  alias e : check_queue[i] do
    return e.valid & (e.resolved | (e.stale & !e.issued & !e.claimed));
  endalias;
end;

procedure check_leave(i : entry_t);
begin
  completion(check_queue[i].word.id);
  credits := credits + 1;
  undefine check_queue[i];
  check_queue[i].valid := false;
  for j : entry_t do
    if j != i & check_queue[j].valid then
      check_queue[j].younger := false;
    endif;
  endfor;
end;

-- set buffer

function way_open(w : way_t) : boolean;
begin
  alias e : set_buffer.way[w] do
    return set_buffer.valid & set_buffer.known & e.valid & e.state = OPEN & !e.claimed;
  endalias;
end;

function set_merged() : boolean;
begin
  return set_buffer.valid
    & exists w : way_t do set_buffer.way[w].valid & set_buffer.way[w].state = MERGED endexists;
end;

-- a waiting set skips no way until another way has merged
function may_skip() : boolean;
begin
  return !set_buffer.wait | set_merged();
end;

function way_ready(w : way_t) : boolean;
begin
  return way_open(w) & set_buffer.way[w].hit;
end;

-- the other way hits a slot that is not INVALID, and so can merge without a load
function other_way_present(w : way_t) : boolean;
begin
  return exists v : way_t do
    v != w & set_buffer.way[v].valid & (!absent(set_buffer.way[v].equal) | set_buffer.way[v].state = MERGED)
  endexists;
end;

-- a waiting set asks for no load while another way can merge or has merged
function way_candidate(w : way_t) : boolean;
begin
  return way_open(w) & !set_buffer.way[w].parked & absent(set_buffer.way[w].equal)
    & !(set_buffer.wait & other_way_present(w));
end;

-- once another way has merged, a waiting set skips every open way without a VALID slot
function way_skip(w : way_t) : boolean;
begin
  return way_open(w) & may_skip()
    & (moving(set_buffer.way[w].equal)
       | (set_buffer.wait & hit(set_buffer.way[w].equal, VALID) = SLOTS));
end;

function set_complete() : boolean;
begin
  return set_buffer.valid & set_buffer.known
    & forall w : way_t do
        !set_buffer.way[w].valid
        | ((set_buffer.way[w].state = MERGED | set_buffer.way[w].state = SKIPPED)
           & !set_buffer.way[w].claimed)
      endforall;
end;

function miss_possible() : boolean;
begin
  return !miss.valid
    & ((exists i : entry_t do check_candidate(i) endexists)
       | (exists w : way_t do way_candidate(w) endexists));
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

-- one clock cycle: every register takes its next value at the edge that ends it, and every
-- decision of the drain reads the registers as they were at the start of the cycle

procedure clock(host_in : boolean; gc_in : boolean; in_word : word_t;
                lookup_in : boolean; lookup_spare : boolean; lookup_lpn : lpn_t;
                age : aged_t; kick : boolean; evict : boolean; refill : boolean; reload : boolean;
                load_in : boolean; ack_in : boolean; link_slot : slot_t; alt : 0..7);
var start : bank_op_t;
var next_aged : aged_t;
var wait_read : boolean;
var next_pass : boolean;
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
var op_busy : boolean;
var first_valid : boolean;
var was_hidden : boolean;
var may_request : boolean;
var pick_check : boolean;
var select_check : boolean;
var prefer_last : boolean;
var done : 0..CHECK_DEPTH;
var loaded : 0..SLOTS;
var request_slot : 0..SLOTS;
var complete : boolean;
var complete_merges : boolean;
var skip : array [way_t] of boolean;
var way_hit_next : array [way_t] of boolean;
var check_hit_next : array [entry_t] of boolean;
var pick_way : 0..WAYS;
var pick_entry : 0..CHECK_DEPTH;
var ready0 : boolean;
var ready1 : boolean;
var take_check : 0..CHECK_DEPTH;
var take_way : 0..WAYS;
var any_tier : boolean;
var swept_victim : 0..SLOTS;
var other_victim : 0..SLOTS;
var ahead : boolean;
var victim : 0..SLOTS;
var victim_dirty : boolean;
var compare : boolean;
var set_request : boolean;
var check_request : boolean;
var select : boolean;
var choose_check : boolean;
var gone : boolean;
var replace : boolean;
var park : boolean;
var retag : boolean;
var recompare_set : boolean;
var recompare_entry : array [entry_t] of boolean;
var free_entry : entry_t;
var woken : boolean;
begin
  pick_check := alt = 1 | alt = 3 | alt = 5 | alt = 7;
  select_check := alt = 2 | alt = 3 | alt = 6 | alt = 7;
  prefer_last := alt >= 4;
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
  op_busy := operation.valid;
  first_valid := check_queue[0].valid;
  was_hidden := hidden;
  hidden := false;
  may_request := quiet = REFILL_GAP - 1 & !was_hidden;
  woken := false;
  loaded := SLOTS;
  progress := false;

  -- arbiter and wait count
  start := bank_start();
  next_aged := aged;
  if aged != NO_AGE then
    if start = aged_op(aged) | !request_stands(aged_op(aged)) then
      next_aged := NO_AGE;
    endif;
  elsif age != NO_AGE then
    assert age_counts(aged_op(age)) "aged operation that could not count";
    next_aged := age;
  endif;
  wait_read := start = B_DRAIN & host_blocked & !wait_drained;
  next_pass := (start = B_DRAIN & !wait_read) | (!drain_wanted & !host_blocked);

  -- drain decisions

  -- completion, hit flags and skips
  complete := set_complete() & !clear_waiting;
  complete_merges := set_merged();
  for w : way_t do
    skip[w] := way_skip(w);
    way_hit_next[w] := false;
    if set_buffer.valid & set_buffer.known & set_buffer.way[w].valid then
      way_hit_next[w] := hit(set_buffer.way[w].equal, VALID) < SLOTS;
    endif;
  endfor;
  for i : entry_t do
    check_hit_next[i] := false;
    if check_queue[i].valid & check_queue[i].known then
      check_hit_next[i] := hit(check_queue[i].equal, VALID) < SLOTS;
    endif;
  endfor;
  request_slot := SLOTS;
  if may_request then
    for t : slot_t do
      if request_slot = SLOTS & slots[t].state = LOADING & slots[t].link = PENDING then
        request_slot := t;
      endif;
    endfor;
  endif;

  -- pick, none while the miss register is full or in the cycle after a replacement
  pick_way := WAYS;
  pick_entry := CHECK_DEPTH;
  if !miss_full & !settle & !op_busy then
    for w : way_t do
      if pick_way = WAYS & way_ready(w) then
        pick_way := w;
      endif;
    endfor;
    ready0 := check_ready(0);
    ready1 := check_ready(1);
    if ready1 & (!ready0 | check_queue[0].younger) then
      pick_entry := 1;
    elsif ready0 then
      pick_entry := 0;
    endif;
    if pick_way < WAYS & pick_entry < CHECK_DEPTH then
      if pick_check then
        pick_way := WAYS;
      else
        pick_entry := CHECK_DEPTH;
      endif;
    endif;
  endif;

  -- miss candidate and the victims registered with it
  take_check := CHECK_DEPTH;
  take_way := WAYS;
  if !miss_full then
    for i : entry_t do
      if take_check = CHECK_DEPTH & check_candidate(i) then
        take_check := i;
      endif;
    endfor;
    if take_check = CHECK_DEPTH then
      for w : way_t do
        if take_way = WAYS & way_candidate(w) then
          take_way := w;
        endif;
      endfor;
    endif;
  endif;
  victim := SLOTS;
  if take_check < CHECK_DEPTH | take_way < WAYS then
    any_tier := take_check < CHECK_DEPTH | !may_skip();
    swept_victim := group_victim(0, prefer_last);
    other_victim := group_victim(1, prefer_last);
    ahead := loading() < 3 & !parked_any();
    victim_dirty := false;
    if swept_victim < SLOTS then
      if any_tier | ahead then
        victim := swept_victim;
        victim_dirty := victim_tier(swept_victim, 0) = 3;
      endif;
    elsif any_tier & other_victim < SLOTS then
      victim := other_victim;
      victim_dirty := victim_tier(other_victim, 1) = 5;
    endif;
  endif;

  -- select (S) and compare (K), K held while the miss register is full
  compare := classifier.valid & !miss_full;
  set_request := set_buffer.valid & !set_buffer.known & !(classifier.valid & !classifier.check);
  check_request := (exists i : entry_t do check_queue[i].valid & !check_queue[i].known endexists)
    & !(classifier.valid & classifier.check);
  select := (set_request | check_request) & (!classifier.valid | compare);
  choose_check := check_request & (!set_request | select_check);

  -- miss decision (M)
  replace := false;
  retag := false;
  if miss_full then
    gone := absent(miss.equal);
    victim := miss.victim;
    if victim < SLOTS then
      if busy(victim) then
        victim := SLOTS;
      endif;
    endif;
    replace := gone & victim < SLOTS;
    if victim < SLOTS then
      park := gone & miss.victim_dirty;
    else
      park := gone & transfer_pending();
    endif;
    retag := replace & !miss.victim_dirty;
    recompare_set := retag & set_buffer.valid & set_buffer.known
      & exists w : way_t do set_buffer.way[w].valid & absent(set_buffer.way[w].equal) endexists;
    for i : entry_t do
      recompare_entry[i] := retag & check_queue[i].valid & check_queue[i].known
        & absent(check_queue[i].equal);
    endfor;
  endif;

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
          wait_drained := false;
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
      progress := true;
      undefine wait_drained;
    endswitch;
    if wrote then
      normalise_set(next_set);
      log := next_set;
      next_bypass.valid := true;
      next_bypass.data := next_set;
    endif;
  endif;

  -- bank stage A
  if start = B_LOOKUP then
    assert !(bank_c.valid & writes(bank_c.op)) "lookup read collides with a write";
  endif;
  if start != B_NONE then
    next_bank_r.valid := true;
    next_bank_r.op := start;
    next_bank_r.data := log;
    next_bank_r.wait := wait_read;
  endif;
  if wait_read then
    wait_drained := true;
  endif;

  -- cache stage C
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
        match := false;
        if !cache_c.cancel then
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
        progress := true;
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

  -- completions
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

  -- cache stage A: the lookup slot is reserved, and no check op may start in T + 1
  port_busy := cache_c.valid & cache_c.op = C_CHECK;
  port_taken := false;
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
          next_cache_bypass.valid := true;
          next_cache_bypass.slot := operation.slot;
          next_cache_bypass.data := data[operation.slot];
          e.state := MERGED;
        endalias;
        progress := true;
        port_taken := true;
        undefine operation;
        operation.valid := false;
      elsif !(lookup.phase = 3 & lookup.slot_hit) then
        alias e : check_queue[operation.index] do
          assert e.valid & e.issued "check op without an entry";
          assert slots[operation.slot].state = VALID & slots[operation.slot].seg = e.word.lpn
            "check op on a slot that does not hold its segment";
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
          loaded := t;
          port_taken := true;
        endif;
      endfor;
    endif;
  endif;

  -- M: replace the victim, clear its bit and compare the absent sources again
  if miss_full then
    if replace then
      progress := true;
      alias victim_slot : slots[victim] do
        if miss.victim_dirty then
          victim_slot.state := EVICTING;
          victim_slot.link := PENDING;
        else
          if victim_slot.state = VALID then
            leave_view();
          endif;
          victim_slot.state := LOADING;
          victim_slot.seg := miss.lpn;
          victim_slot.dirty := false;
          undefine victim_slot.used;
          undefine victim_slot.sweeps;
          victim_slot.link := PENDING;
        endif;
      endalias;
    endif;
    if retag then
      if set_buffer.valid & set_buffer.known then
        for w : way_t do
          if set_buffer.way[w].valid then
            set_buffer.way[w].equal[victim] := false;
          endif;
        endfor;
      endif;
      for i : entry_t do
        if check_queue[i].valid & check_queue[i].known then
          check_queue[i].equal[victim] := false;
        endif;
      endfor;
      if recompare_set then
        set_buffer.known := false;
        for w : way_t do
          if set_buffer.way[w].valid then
            undefine set_buffer.way[w].equal;
          endif;
        endfor;
      endif;
      for i : entry_t do
        if recompare_entry[i] then
          check_queue[i].known := false;
          undefine check_queue[i].equal;
        endif;
      endfor;
    endif;
    if miss.check then
      alias e : check_queue[miss.index] do
        assert e.valid & e.claimed "miss register names no check entry";
        e.claimed := false;
        e.parked := park;
      endalias;
    else
      alias e : set_buffer.way[miss.index] do
        assert set_buffer.valid & e.valid & e.claimed "miss register names no way";
        e.claimed := false;
        if !miss.any_tier then
          e.state := SKIPPED;
        else
          e.parked := park;
        endif;
      endalias;
    endif;
    undefine miss;
    miss.valid := false;
  endif;
  settle := replace;

  -- K
  if compare then
    if !classifier.check then
      if set_buffer.valid then
        set_buffer.known := true;
        for w : way_t do
          if set_buffer.way[w].valid then
            set_buffer.way[w].equal := equal_of(set_buffer.way[w].lpn);
          endif;
        endfor;
      endif;
    else
      alias e : check_queue[classifier.entry] do
        if e.valid then
          e.known := true;
          e.equal := equal_of(e.word.lpn);
        endif;
      endalias;
    endif;
  endif;

  -- S
  if select then
    classifier.valid := true;
    classifier.check := choose_check;
    if choose_check then
      if check_queue[0].valid & !check_queue[0].known then
        classifier.entry := 0;
      else
        classifier.entry := 1;
      endif;
    else
      undefine classifier.entry;
    endif;
  elsif compare then
    undefine classifier;
    classifier.valid := false;
  endif;

  -- P: operation register, issued flags and skips
  if pick_entry < CHECK_DEPTH then
    alias e : check_queue[pick_entry] do
      e.issued := true;
      operation.valid := true;
      operation.check := true;
      operation.index := pick_entry;
      operation.slot := hit(e.equal, VALID);
    endalias;
  elsif pick_way < WAYS then
    alias e : set_buffer.way[pick_way] do
      e.state := ISSUED;
      operation.valid := true;
      operation.check := false;
      operation.index := pick_way;
      operation.slot := hit(e.equal, VALID);
    endalias;
  endif;
  if operation.valid & !op_busy then
    assert operation.slot < SLOTS "operation issued to a slot that is not valid";
    slots[operation.slot].used := true;
  endif;
  for w : way_t do
    if skip[w] & set_buffer.way[w].state = OPEN then
      set_buffer.way[w].state := SKIPPED;
    endif;
  endfor;

  -- miss register
  if take_check < CHECK_DEPTH then
    check_queue[take_check].claimed := true;
    miss.valid := true;
    miss.check := true;
    miss.index := take_check;
    miss.lpn := check_queue[take_check].word.lpn;
    miss.equal := check_queue[take_check].equal;
  elsif take_way < WAYS then
    set_buffer.way[take_way].claimed := true;
    miss.valid := true;
    miss.check := false;
    miss.index := take_way;
    miss.lpn := set_buffer.way[take_way].lpn;
    miss.equal := set_buffer.way[take_way].equal;
  endif;
  if miss.valid & !miss_full then
    miss.any_tier := any_tier;
    miss.victim := victim;
    if victim < SLOTS then
      miss.victim_dirty := victim_dirty;
    endif;
  endif;

  -- set completion and the clear, A + 1 at the earliest
  if clear_waiting & !bank_clear_full then
    clear_register.valid := true;
    clear_register.entry := drain_clear.entry;
    undefine drain_clear;
    drain_clear.valid := false;
    undefine set_buffer;
    set_buffer.valid := false;
    set_buffer.known := false;
  elsif complete then
    if complete_merges then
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
      set_buffer.known := false;
    endif;
  endif;

  -- one completion a cycle, the older entry first
  if done < CHECK_DEPTH then
    check_leave(done);
    progress := true;
  endif;

  -- slot events: ld_done, wb_done, load requests and dr_pass
  if dr_pass then
    for t : slot_t do
      if slots[t].state = VALID & slots[t].sweeps < SWEEPS then
        slots[t].sweeps := slots[t].sweeps + 1;
        progress := true;
      endif;
    endfor;
  endif;
  if loaded < SLOTS then
    slots[loaded].state := VALID;
    slots[loaded].dirty := false;
    slots[loaded].used := false;
    slots[loaded].sweeps := 0;
    slots[loaded].link := NO_LINK;
    woken := true;
  endif;
  if ack_in then
    assert slots[link_slot].state = EVICTING & slots[link_slot].link = REQUESTED "wb_done without a write-back";
    leave_view();
    slots[link_slot].state := INVALID;
    undefine slots[link_slot].dirty;
    undefine slots[link_slot].used;
    undefine slots[link_slot].sweeps;
    slots[link_slot].link := NO_LINK;
    woken := true;
  endif;
  if load_in then
    assert slots[link_slot].state = LOADING & slots[link_slot].link = REQUESTED "load data without a load";
    slots[link_slot].link := ARRIVED;
  endif;
  if woken then
    unpark();
  endif;
  if request_slot < SLOTS then
    slots[request_slot].link := REQUESTED;
    progress := true;
  endif;
  if was_hidden then
    quiet := 0;
  elsif quiet < REFILL_GAP - 1 then
    quiet := quiet + 1;
  endif;

  -- the count is saturated where it can no longer hold a load back, to keep the states down:
  -- a VALID victim or a wb_done restarts it, so only a waiting load or an INVALID slot reads it
  if !hidden & !exists t : slot_t do
       slots[t].state = INVALID | (slots[t].state = LOADING & slots[t].link = PENDING)
     endexists then
    quiet := REFILL_GAP - 1;
  endif;
  assert !parked_any() | transfer_pending() "entry parked with no load or write-back outstanding";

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
    if first_valid then
      free_entry := 1;
    else
      free_entry := 0;
    endif;
    assert !check_queue[free_entry].valid "check push without a free entry";
    alias e : check_queue[free_entry] do
      e.valid := true;
      e.word := chk_push.word;
      e.known := false;
      undefine e.equal;
      e.hit := false;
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
    set_buffer.known := false;
    for w : way_t do
      alias e : set_buffer.way[w] do
        undefine e;
        e.valid := dr.data[w].valid;
        if e.valid then
          e.lpn := dr.data[w].lpn;
          e.ppn := dr.data[w].ppn;
          e.state := OPEN;
          e.hit := false;
          e.parked := false;
          e.claimed := false;
        endif;
      endalias;
    endfor;
  endif;

  -- hit flags of the next cycle
  if set_buffer.valid then
    for w : way_t do
      if set_buffer.way[w].valid then
        set_buffer.way[w].hit := set_buffer.known & way_hit_next[w];
      endif;
    endfor;
  endif;
  for i : entry_t do
    if check_queue[i].valid then
      check_queue[i].hit := check_queue[i].known & check_hit_next[i];
    endif;
  endfor;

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
    if aged = NO_AGE then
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

  -- wait count, and lk_block is the aged flag itself
  aged := next_aged;

  -- FLUSH holds while entries remain, and dr_pass pulses on every scan read of the one set
  if kick then
    drain_wanted := true;
  elsif !exists w : way_t do log[w].valid endexists then
    drain_wanted := false;
  endif;
  dr_pass := next_pass;

  -- pipeline registers
  hw := next_hw;
  chk_push := next_push;
  bank_c := bank_r;
  bank_r := next_bank_r;
  bypass := next_bypass;
  cache_c := cache_r;
  if cache_c.valid & cache_c.op = C_CHECK then
    cache_c.cancel := check_queue[cache_c.entry].stale;
  endif;
  cache_r := next_cache_r;
  cache_bypass := next_cache_bypass;
end;

-- state at rest, where the log may still hold entries that nobody asked to drain

function quiescent() : boolean;
begin
  return !dispatch.valid & host_queue.count = 0 & !gc_queue.valid
    & !bank_r.valid & !bank_c.valid & !clear_register.valid & !hw.valid & !chk_push.valid
    & !set_buffer.valid & !drain_clear.valid & !operation.valid & !miss.valid
    & !classifier.valid & !settle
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
    undefine wait_drained;
    aged := NO_AGE;
    undefine hw;
    hw.valid := false;
    undefine chk_push;
    chk_push.valid := false;
    undefine set_buffer;
    set_buffer.valid := false;
    set_buffer.known := false;
    undefine classifier;
    classifier.valid := false;
    settle := false;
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
    hidden := false;
    quiet := REFILL_GAP - 1;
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
    undefine progress;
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
               load_in : boolean; ack_in : boolean; link_slot : slot_t; alt : 0..7);
begin
  clock(host_in, gc_in, in_word, lookup_in, lookup_spare, lookup_lpn, age, kick, evict, refill,
        reload, load_in, ack_in, link_slot, alt);
  idle := 0;
  undefine progress;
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

-- a set and a check entry both ready to pick
function pick_contest() : boolean;
begin
  return !miss.valid & !settle & !operation.valid
    & (exists w : way_t do way_ready(w) endexists)
    & (exists i : entry_t do check_ready(i) endexists);
end;

-- the set and the check queue both wait for the select stage
function select_contest() : boolean;
begin
  return set_buffer.valid & !set_buffer.known & !classifier.valid
    & exists i : entry_t do check_queue[i].valid & !check_queue[i].known endexists;
end;

-- without new inputs the block must make progress or come to rest within REST_LIMIT cycles,
-- unless the link owes it data, and the free choices are offered only where they can differ
ruleset alt : 0..7 do
  rule "cycle"
    ((alt = 1 | alt = 3 | alt = 5 | alt = 7) -> pick_contest())
    & ((alt = 2 | alt = 3 | alt = 6 | alt = 7) -> select_contest())
    & (alt >= 4 -> miss_possible())
  ==>
  var none : word_t;
  var x : lpn_t;
  var s : slot_t;
  begin
    undefine none;
    undefine x;
    undefine s;
    clock(false, false, none, false, false, x, NO_AGE, false, false, false, false, false, false, s, alt);
    if quiescent() | link_owes() | progress then
      idle := 0;
    else
      assert idle < REST_LIMIT "no rest or progress within REST_LIMIT cycles without input";
      idle := idle + 1;
    endif;
    undefine progress;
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
  rule "an operation has waited 32 counted cycles"
    ages < AGE_BUDGET & a != NO_AGE & aged = NO_AGE
    & age_counts(aged_op(a))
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

-- release of waiting sets

function segment_in(x : lpn_t; valid_only : boolean) : boolean;
begin
  return exists s : slot_t do
    slot_tag_is(s, x) & slots[s].state != INVALID & (slots[s].state = VALID | !valid_only)
  endexists;
end;

function other_segment_in(w : way_t; valid_only : boolean) : boolean;
begin
  return exists v : way_t do
    v != w & set_buffer.way[v].valid & segment_in(set_buffer.way[v].lpn, valid_only)
  endexists;
end;

invariant "no miss for a waiting set whose other way can merge"
  (miss.valid & !miss.check & set_buffer.valid & set_buffer.wait)
  -> !other_segment_in(miss.index, false);

invariant "no way of a waiting set parked while its other way is VALID"
  (set_buffer.valid & set_buffer.wait)
  -> forall w : way_t do
       !(set_buffer.way[w].valid & set_buffer.way[w].parked & other_segment_in(w, true))
     endforall;

invariant "a waiting set completes only with a merge"
  (set_complete() & set_buffer.wait) -> set_merged();
