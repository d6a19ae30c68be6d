-- SIZES
-- Two ways of two entries and three keys. Keys 0 and 2 share both candidates and
-- key 1 has a spare one in way 1, so a walk can end in a free place, and with one
-- move allowed it can also end with a resident. Lookups use the macros in at most
-- two cycles of three, standing for the idle slot in every 16 cycles.
const
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  KEY_COUNT: 3;
  SLOT_COUNT: 3;
  RESIDENTS_MAX: 1;
  MOVES_MAX: 1;
  AP_COUNT: 2;
  AGE_MAX: 1;
  BUSY_RUN_MAX: 2;
  RELEASE_DELAY: 5;     -- edges from the LRN port to the write with no wait, plus one

-- DESIGN RULES
-- Each rule can be switched off to show that the property it protects fails.
  SLOT_FREED_ON_ACK: true;
  AGE_WRITE_DROPPED: true;

type
  way_t: 0..WAY_COUNT-1;
  key_t: 0..KEY_COUNT-1;
  index_t: 0..ENTRY_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  ap_t: 0..AP_COUNT-1;
  age_t: 0..AGE_MAX;
  moves_t: 0..MOVES_MAX;

  entry_t: record
    valid: boolean;
    index: index_t;
    key: key_t;
    ap: ap_t;
    age: age_t;
  end;

  slot_entry_t: record
    valid: boolean;
    resident: boolean;
    held: boolean;
    key: key_t;
    ap: ap_t;
    age: age_t;
  end;

  op_t: enum { PROBE, WRITE };

  command_t: record
    valid: boolean;
    op: op_t;
    way: way_t;
    index: index_t;
    key: key_t;
    ap: ap_t;
    age: age_t;
    commit: boolean;
  end;

  response_t: record
    valid: boolean;
    done: boolean;
    match: boolean;
    entry: entry_t;
  end;

  phase_t: enum { IDLE, LEARN_PROBE, LEARN_WRITE, WALK_WRITE, WALK_PROBE, WALK_PLACE };

var
  -- update bus: LRN port, hub, WAY port
  up_lrn: command_t;
  up_hub: command_t;
  up_way: command_t;
  held: array [way_t] of command_t;

  -- read-back bus: WAY port, hub, LRN port
  rb_way: array [way_t] of response_t;
  rb_hub: array [way_t] of response_t;
  rb_lrn: array [way_t] of response_t;

  entry: array [way_t] of array [index_t] of entry_t;
  age_pending: array [way_t] of boolean;
  age_entry: array [way_t] of entry_t;
  sweep: array [way_t] of index_t;
  busy_run: 0..BUSY_RUN_MAX;

  stash: array [slot_t] of slot_entry_t;
  phase: phase_t;
  op_key: key_t;
  op_ap: ap_t;
  waiting: array [way_t] of boolean;
  answer: array [way_t] of response_t;
  moves: moves_t;
  from_way: way_t;
  from_known: boolean;
  victim_slot: slot_t;
  release_on_ack: boolean;
  release_slot_id: slot_t;
  release_timer: 0..RELEASE_DELAY;
  walk_counter: way_t;
  event_valid: boolean;   -- head of the event FIFO
  event_key: key_t;
  event_ap: ap_t;

  ref_present: array [key_t] of boolean;
  ref_ap: array [key_t] of ap_t;

-- HELPERS
function hash(w: way_t; k: key_t): index_t;
begin
  if w = 1 & k = 1 then return 1; endif;
  return 0;
end;

function slot_free_count(): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if !stash[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function resident_count(): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if stash[s].valid & stash[s].resident then n := n + 1; endif;
  endfor;
  return n;
end;

function copies(k: key_t): 0..SLOT_COUNT+WAY_COUNT;
var n: 0..SLOT_COUNT+WAY_COUNT;
begin
  n := 0;
  for s: slot_t do
    if stash[s].valid & stash[s].key = k then n := n + 1; endif;
  endfor;
  for w: way_t do
    for i: index_t do
      if entry[w][i].valid & entry[w][i].key = k then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function held_count(): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if stash[s].valid & stash[s].held then n := n + 1; endif;
  endfor;
  return n;
end;

function first_free_slot(): slot_t;
begin
  for s: slot_t do
    if !stash[s].valid then return s; endif;
  endfor;
  error "no free stash slot";
end;

procedure release_slot(s: slot_t);
begin
  undefine stash[s];
  stash[s].valid := false;
end;

procedure clear_context();
begin
  phase := IDLE;
  undefine op_key;
  undefine op_ap;
  undefine from_way;
  undefine victim_slot;
  moves := 0;
  from_known := false;
end;

-- The sequencer loads the LRN port register at this edge.
procedure issue(op: op_t; w: way_t; i: index_t; k: key_t; ap: ap_t; age: age_t; commit: boolean);
begin
  undefine up_lrn;
  up_lrn.valid := true;
  up_lrn.op := op;
  up_lrn.key := k;
  up_lrn.commit := commit;
  if op = WRITE then
    up_lrn.way := w;
    up_lrn.index := i;
    up_lrn.ap := ap;
    up_lrn.age := age;
    waiting[w] := true;
  else
    for v: way_t do waiting[v] := true; endfor;
  endif;
end;

procedure displace(w: way_t; k: key_t; ap: ap_t; age: age_t; commit: boolean);
var s: slot_t;
begin
  s := first_free_slot();
  stash[s].valid := true;
  stash[s].resident := false;
  stash[s].held := true;
  stash[s].key := answer[w].entry.key;
  stash[s].ap := answer[w].entry.ap;
  stash[s].age := answer[w].entry.age;
  issue(WRITE, w, answer[w].entry.index, k, ap, age, commit);
  if !commit then
    release_on_ack := true;
    release_slot_id := victim_slot;
  endif;
  victim_slot := s;
  from_way := w;
  from_known := true;
  moves := moves + 1;
  phase := WALK_WRITE;
end;

procedure place_victim(hit: boolean);
var found: boolean;
var chosen: way_t;
var age: age_t;
begin
  found := false;
  for w: way_t do
    if answer[w].match then
      error "probe of a victim found a second copy";
    endif;
    if !found & !answer[w].done & (!from_known | w != from_way) then
      found := true;
      chosen := w;
    endif;
  endfor;
  age := stash[victim_slot].age;
  if hit then age := AGE_MAX; endif;
  if found then
    issue(WRITE, chosen, hash(chosen, stash[victim_slot].key), stash[victim_slot].key,
          stash[victim_slot].ap, age, false);
    if !SLOT_FREED_ON_ACK then
      release_timer := RELEASE_DELAY;
    endif;
    phase := WALK_PLACE;
  elsif moves < MOVES_MAX then
    if from_known then
      chosen := (from_way + 1) % WAY_COUNT;
    else
      chosen := walk_counter;
      walk_counter := (walk_counter + 1) % WAY_COUNT;
    endif;
    displace(chosen, stash[victim_slot].key, stash[victim_slot].ap, age, false);
  else
    stash[victim_slot].resident := true;
    stash[victim_slot].held := false;
    clear_context();
  endif;
end;

function all_answered(): boolean;
begin
  for w: way_t do
    if waiting[w] then return false; endif;
  endfor;
  return true;
end;

-- SEQUENCER, ONE CYCLE
-- Acts on the answers already registered, so an answer is used one cycle after
-- it reaches the LRN port.
procedure sequencer(hit: boolean; retry: boolean);
var found: boolean;
var chosen: way_t;
var k: key_t;
var ap: ap_t;
begin
  undefine up_lrn;
  up_lrn.valid := false;

  if !SLOT_FREED_ON_ACK & release_timer > 0 then
    release_timer := release_timer - 1;
    if release_timer = 0 then
      release_slot(victim_slot);
      clear_context();
    endif;
  endif;

  if phase = IDLE & event_valid then
    k := event_key;
    ap := event_ap;
    event_valid := false;
    undefine event_key;
    undefine event_ap;
    op_key := k;
    op_ap := ap;
    found := false;
    for s: slot_t do
      if stash[s].valid & stash[s].key = k then
        found := true;
        stash[s].ap := ap;
        stash[s].age := AGE_MAX;
        ref_ap[k] := ap;
      endif;
    endfor;
    if found then
      clear_context();
    else
      issue(PROBE, 0, 0, k, 0, 0, false);
      phase := LEARN_PROBE;
    endif;

  elsif retry & phase = IDLE & resident_count() > 0 & slot_free_count() >= 1 then
    for s: slot_t do
      if phase = IDLE & stash[s].valid & stash[s].resident then
        stash[s].resident := false;
        stash[s].held := true;
        victim_slot := s;
        issue(PROBE, 0, 0, stash[s].key, 0, 0, false);
        phase := WALK_PROBE;
      endif;
    endfor;

  elsif phase != IDLE & all_answered() & release_timer = 0 then
    switch phase
    case LEARN_PROBE:
      found := false;
      for w: way_t do
        if !found & answer[w].match then
          found := true;
          chosen := w;
        endif;
      endfor;
      for w: way_t do
        if !found & !answer[w].done then
          found := true;
          chosen := w;
        endif;
      endfor;
      if found then
        issue(WRITE, chosen, hash(chosen, op_key), op_key, op_ap, AGE_MAX, true);
        phase := LEARN_WRITE;
      elsif slot_free_count() >= 2 & resident_count() < RESIDENTS_MAX then
        chosen := walk_counter;
        walk_counter := (walk_counter + 1) % WAY_COUNT;
        displace(chosen, op_key, op_ap, AGE_MAX, true);
      else
        clear_context();
      endif;

    case LEARN_WRITE:
      clear_context();

    case WALK_WRITE:
      if release_on_ack then
        release_slot(release_slot_id);
        release_on_ack := false;
        undefine release_slot_id;
      endif;
      issue(PROBE, 0, 0, stash[victim_slot].key, 0, 0, false);
      phase := WALK_PROBE;

    case WALK_PROBE:
      place_victim(hit);

    case WALK_PLACE:
      if SLOT_FREED_ON_ACK then
        release_slot(victim_slot);
        clear_context();
      endif;
    endswitch;
    for w: way_t do
      if !waiting[w] then undefine answer[w]; endif;
    endfor;
  endif;

  for w: way_t do
    if rb_lrn[w].valid then
      if !waiting[w] then
        error "read-back that no command asked for";
      endif;
      waiting[w] := false;
      answer[w] := rb_lrn[w];
    endif;
  endfor;
end;

-- WAY, ONE CYCLE
-- A command or an age step uses the macro only in a cycle that no lookup reads.
procedure way_cycle(w: way_t; busy: boolean; age_go: boolean; hit: boolean;
                    var response: response_t);
var c: command_t;
var i: index_t;
begin
  undefine response;
  response.valid := false;

  if held[w].valid & !busy then
    c := held[w];
    undefine held[w];
    held[w].valid := false;
    if c.op = PROBE then
      i := hash(w, c.key);
    else
      i := c.index;
    endif;
    response.valid := true;
    response.match := false;
    response.done := entry[w][i].valid;
    if c.op = PROBE then
      if entry[w][i].valid then
        response.match := entry[w][i].key = c.key;
        response.entry := entry[w][i];
      endif;
    else
      entry[w][i].valid := true;
      entry[w][i].key := c.key;
      entry[w][i].ap := c.ap;
      entry[w][i].age := c.age;
      response.done := true;
      if c.commit then
        ref_present[c.key] := true;
        ref_ap[c.key] := c.ap;
      endif;
      if AGE_WRITE_DROPPED & age_pending[w] & age_entry[w].index = i then
        age_pending[w] := false;
        undefine age_entry[w];
      endif;
    endif;

  elsif age_go & !busy & age_pending[w] then
    i := age_entry[w].index;
    if entry[w][i].valid then
      entry[w][i].key := age_entry[w].key;
      entry[w][i].ap := age_entry[w].ap;
      entry[w][i].age := age_entry[w].age;
    endif;
    age_pending[w] := false;
    undefine age_entry[w];

  elsif age_go & !busy then
    i := sweep[w];
    sweep[w] := (sweep[w] + 1) % ENTRY_COUNT;
    if entry[w][i].valid & hit then
      age_pending[w] := true;
      age_entry[w] := entry[w][i];
      age_entry[w].age := AGE_MAX;
    elsif entry[w][i].valid & entry[w][i].age > 0 then
      age_pending[w] := true;
      age_entry[w] := entry[w][i];
      age_entry[w].age := entry[w][i].age - 1;
    endif;
  endif;

  if up_way.valid & (up_way.op = PROBE | up_way.way = w) then
    if held[w].valid then
      error "command reached a WAY that holds one";
    endif;
    held[w] := up_way;
  endif;
end;

-- The walk counter starts at either way, so that both a walk that ends in a free
-- place and one that ends with a resident are reached without deletes.
ruleset first_way: way_t do
startstate
begin
  undefine up_lrn;
  up_lrn.valid := false;
  undefine up_hub;
  up_hub.valid := false;
  undefine up_way;
  up_way.valid := false;
  for w: way_t do
    undefine held[w];
    held[w].valid := false;
    undefine rb_way[w];
    rb_way[w].valid := false;
    undefine rb_hub[w];
    rb_hub[w].valid := false;
    undefine rb_lrn[w];
    rb_lrn[w].valid := false;
    for i: index_t do
      undefine entry[w][i];
      entry[w][i].valid := false;
      entry[w][i].index := i;
    endfor;
    sweep[w] := 0;
    age_pending[w] := false;
    undefine age_entry[w];
    waiting[w] := false;
    undefine answer[w];
  endfor;
  busy_run := 0;
  for s: slot_t do
    undefine stash[s];
    stash[s].valid := false;
  endfor;
  clear_context();
  release_on_ack := false;
  undefine release_slot_id;
  release_timer := 0;
  walk_counter := first_way;
  event_valid := false;
  undefine event_key;
  undefine event_ap;
  for k: key_t do
    ref_present[k] := false;
    undefine ref_ap[k];
  endfor;
end;
end;

-- CLOCK EDGE
-- busy: a lookup reads the macros in this cycle (both lookups hash to them).
-- age: the sweeps take a step. Both WAYs start on the same tick and see the same
-- free cycles, so they step together. hit: value of a hit bit read now.
-- retry: a resident retry is owed. The model holds no removals, which owe one, so
-- it may start a retry in any idle cycle without an event.
ruleset busy: boolean; age: boolean; hit: boolean; retry: boolean do
  rule "clock"
    (!busy | busy_run < BUSY_RUN_MAX)
    & (!retry | (phase = IDLE & !event_valid & resident_count() > 0))
  ==>
  var next_rb: array [way_t] of response_t;
  var response: response_t;
  begin
    if busy then busy_run := busy_run + 1; else busy_run := 0; endif;

    -- read-back registers
    for w: way_t do
      rb_lrn[w] := rb_hub[w];
      rb_hub[w] := rb_way[w];
    endfor;

    -- WAYs
    for w: way_t do
      way_cycle(w, busy, age, hit, response);
      next_rb[w] := response;
    endfor;

    -- update registers
    up_way := up_hub;
    up_hub := up_lrn;

    sequencer(hit, retry);

    for w: way_t do
      rb_way[w] := next_rb[w];
    endfor;
  end;
end;

-- EVENTS
ruleset k: key_t; ap: ap_t do
  rule "snoop event"
    !event_valid & phase = IDLE
  ==>
  begin
    event_valid := true;
    event_key := k;
    event_ap := ap;
  end;
end;

-- STASH AGING
ruleset s: slot_t; hit: boolean do
  rule "stash age step"
    stash[s].valid & stash[s].resident
  ==>
  begin
    if hit then
      stash[s].age := AGE_MAX;
    elsif stash[s].age > 0 then
      stash[s].age := stash[s].age - 1;
    else
      ref_present[stash[s].key] := false;
      undefine ref_ap[stash[s].key];
      release_slot(s);
    endif;
  end;
end;

-- PROPERTIES
-- Every state is a clock edge, and a lookup compares the stash and reads the
-- valid bits and the macros at the same edge, so these hold for every lookup.
invariant "present key is visible with its binding"
  forall k: key_t do
    ref_present[k] ->
      (exists s: slot_t do stash[s].valid & stash[s].key = k & stash[s].ap = ref_ap[k] endexists
       | exists w: way_t do exists i: index_t do
           entry[w][i].valid & entry[w][i].key = k & entry[w][i].ap = ref_ap[k] endexists endexists)
  endforall;

invariant "no stale copy"
  forall k: key_t do
    (forall s: slot_t do (stash[s].valid & stash[s].key = k) ->
       (ref_present[k] & stash[s].ap = ref_ap[k]) endforall)
    & (forall w: way_t do forall i: index_t do (entry[w][i].valid & entry[w][i].key = k) ->
       (ref_present[k] & entry[w][i].ap = ref_ap[k]) endforall endforall)
  endforall;

invariant "one live copy"
  forall k: key_t do
    copies(k) <= 1
    | (copies(k) = 2 & exists s: slot_t do
         stash[s].valid & stash[s].held & stash[s].key = k endexists)
  endforall;

invariant "resident limit"
  resident_count() <= RESIDENTS_MAX;

invariant "walk holds at most two slots"
  held_count() <= 2;

liveness "sequencer returns to idle"
  phase = IDLE;
