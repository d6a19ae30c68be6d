-- SIZES
-- Two ways of one entry each and three keys that all hash to that entry, so every
-- third key walks and fails. A stash of three slots with one resident keeps the
-- walk rule (two free slots to start) and the resident rule both reachable. Every
-- entry is a candidate of every key, so every removal from a way frees a candidate
-- of every resident.
const
  WAY_COUNT: 2;
  KEY_COUNT: 3;
  SLOT_COUNT: 3;
  RESIDENTS_MAX: 1;
  MOVES_MAX: 2;
  AP_COUNT: 2;
  AGE_MAX: 1;           -- stands for age 3
  NOTIFY_DEPTH: 2;
  RESPONSE_DEPTH: 2;

-- DESIGN RULES
-- Each rule can be switched off to show that the property it protects fails.
  AGE_DELETE_CHECKS_AGE: true;
  AGE_WRITE_DROPPED: true;
  SLOT_FREED_ON_ACK: true;
  ROOM_CHECKED_AT_START: true;
  REMOVAL_OWES_RETRY: true;

type
  way_t: 0..WAY_COUNT-1;
  key_t: scalarset(KEY_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  ap_t: 0..AP_COUNT-1;
  age_t: 0..AGE_MAX;
  moves_t: 0..MOVES_MAX;

  entry_t: record
    valid: boolean;
    key: key_t;
    ap: ap_t;
    age: age_t;
  end;

  slot_entry_t: record
    valid: boolean;
    resident: boolean;
    held: boolean;      -- owned by the operation in progress
    key: key_t;
    ap: ap_t;
    age: age_t;
  end;

  op_t: enum { PROBE, WRITE, DELETE, AGE_DELETE };

  command_t: record
    full: boolean;
    op: op_t;
    key: key_t;
    ap: ap_t;
    age: age_t;
    commit: boolean;    -- ghost: this write publishes a new binding
  end;

  message_kind_t: enum { RESPONSE, REPORT };

  message_t: record
    kind: message_kind_t;
    op: op_t;
    done: boolean;
    match: boolean;
    entry: entry_t;
    key: key_t;
  end;

  channel_t: record
    count: 0..RESPONSE_DEPTH;
    item: array [0..RESPONSE_DEPTH-1] of message_t;
  end;

  way_state_t: record
    entry: entry_t;
    age_pending: boolean;  -- age step read done, write outstanding
    age_entry: entry_t;    -- corrected entry that the step writes back
    report: boolean;       -- ao_valid
    report_key: key_t;
    report_fresh: boolean; -- ghost: key not renewed since the report
  end;

  phase_t: enum { IDLE, LEARN_PROBE, LEARN_WRITE, WALK_WRITE, WALK_PROBE,
                  WALK_PLACE, DELETE_PROBE, DELETE_WAY, AGE_WAIT };

  kind_t: enum { LEARN, RETRY, CPU_DELETE, AGE_OUT };

  cpu_t: enum { CPU_IDLE, CPU_WAIT };

var
  way: array [way_t] of way_state_t;
  up: array [way_t] of command_t;
  rb: array [way_t] of channel_t;

  stash: array [slot_t] of slot_entry_t;
  report_seen: array [way_t] of boolean;
  report_key: array [way_t] of key_t;

  phase: phase_t;
  kind: kind_t;
  op_key: key_t;
  op_ap: ap_t;
  waiting: array [way_t] of boolean;
  answer: array [way_t] of message_t;
  moves: moves_t;
  from_way: way_t;
  from_known: boolean;
  victim_slot: slot_t;
  release_on_ack: boolean;
  release_slot_id: slot_t;
  target_way: way_t;
  old_ap: ap_t;
  walk_counter: way_t;
  retries_left: 0..RESIDENTS_MAX;   -- retries owed since a candidate was freed

  notify_count: 0..NOTIFY_DEPTH;
  cpu: cpu_t;

  ref_present: array [key_t] of boolean;
  ref_ap: array [key_t] of ap_t;

-- HELPERS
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

function copies(k: key_t): 0..SLOT_COUNT+WAY_COUNT;
var n: 0..SLOT_COUNT+WAY_COUNT;
begin
  n := 0;
  for s: slot_t do
    if stash[s].valid & stash[s].key = k then n := n + 1; endif;
  endfor;
  for w: way_t do
    if way[w].entry.valid & way[w].entry.key = k then n := n + 1; endif;
  endfor;
  return n;
end;

function room(): 0..NOTIFY_DEPTH;
begin
  return NOTIFY_DEPTH - notify_count;
end;

procedure renew(k: key_t);
begin
  for w: way_t do
    if way[w].report & way[w].report_key = k then
      way[w].report_fresh := false;
    endif;
  endfor;
end;

procedure notify();
begin
  if notify_count = NOTIFY_DEPTH then
    error "notification FIFO overflow";
  endif;
  notify_count := notify_count + 1;
end;

procedure send(w: way_t; op: op_t; k: key_t; ap: ap_t; age: age_t; commit: boolean);
begin
  if up[w].full then
    error "command sent to a WAY that holds one";
  endif;
  up[w].full := true;
  up[w].op := op;
  up[w].key := k;
  up[w].commit := commit;
  if op = WRITE then
    up[w].ap := ap;
    up[w].age := age;
  endif;
  waiting[w] := true;
  undefine answer[w];
end;

procedure broadcast_probe(k: key_t);
begin
  for w: way_t do
    send(w, PROBE, k, 0, 0, false);
  endfor;
end;

procedure post(w: way_t; m: message_t);
begin
  if rb[w].count = RESPONSE_DEPTH then
    error "read-back channel overflow";
  endif;
  rb[w].item[rb[w].count] := m;
  rb[w].count := rb[w].count + 1;
end;

procedure clear_context();
begin
  phase := IDLE;
  undefine kind;
  undefine op_key;
  undefine op_ap;
  undefine answer;
  undefine from_way;
  undefine victim_slot;
  release_on_ack := false;
  undefine release_slot_id;
  undefine target_way;
  undefine old_ap;
  moves := 0;
  from_known := false;
end;

procedure finish_cpu();
begin
  cpu := CPU_IDLE;
end;

procedure release_slot(s: slot_t);
begin
  undefine stash[s];
  stash[s].valid := false;
end;

-- Move the victim of way w into a new slot, then write the walking key over it.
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
  send(w, WRITE, k, ap, age, commit);
  if !commit then
    if SLOT_FREED_ON_ACK then
      release_on_ack := true;
      release_slot_id := victim_slot;
    else
      release_slot(victim_slot);
    endif;
  endif;
  victim_slot := s;
  from_way := w;
  from_known := true;
  moves := moves + 1;
  phase := WALK_WRITE;
end;

-- Age carried by a moved victim: refreshed if a copy was hit during the move.
function victim_age(s: slot_t; hit: boolean): age_t;
begin
  if hit then return AGE_MAX; endif;
  return stash[s].age;
end;

-- Place the victim of the walk (stash slot victim_slot) after its probe.
procedure place_victim(hit: boolean);
var found: boolean;
var chosen: way_t;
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
  if found then
    send(chosen, WRITE, stash[victim_slot].key, stash[victim_slot].ap,
         victim_age(victim_slot, hit), false);
    phase := WALK_PLACE;
  elsif moves < MOVES_MAX then
    if from_known then
      chosen := (from_way + 1) % WAY_COUNT;
    else
      chosen := walk_counter;
      walk_counter := (walk_counter + 1) % WAY_COUNT;
    endif;
    displace(chosen, stash[victim_slot].key, stash[victim_slot].ap,
             victim_age(victim_slot, hit), false);
  else
    stash[victim_slot].resident := true;
    stash[victim_slot].held := false;
    clear_context();
  endif;
end;

startstate
begin
  for w: way_t do
    undefine way[w];
    way[w].entry.valid := false;
    way[w].age_pending := false;
    way[w].report := false;
    undefine up[w];
    up[w].full := false;
    undefine rb[w];
    rb[w].count := 0;
    report_seen[w] := false;
    undefine report_key[w];
    waiting[w] := false;
  endfor;
  for s: slot_t do
    undefine stash[s];
    stash[s].valid := false;
  endfor;
  clear_context();
  walk_counter := 0;
  retries_left := 0;
  notify_count := 0;
  cpu := CPU_IDLE;
  for k: key_t do
    ref_present[k] := false;
    undefine ref_ap[k];
  endfor;
end;

-- ENVIRONMENT
-- Events and the key of a CPU delete are chosen when the sequencer takes them,
-- which covers every arrival order without holding them in the state.
rule "cpu issues a delete"
  cpu = CPU_IDLE
==>
begin
  cpu := CPU_WAIT;
end;

-- The CPU drains notifications only between its own table commands.
rule "cpu drains a notification"
  cpu = CPU_IDLE & notify_count > 0
==>
begin
  notify_count := notify_count - 1;
end;

-- WAY AGING
-- Hit bits are not held in the state. A lookup can hit any present key in any
-- cycle, so each place that reads a hit bit takes either value.
ruleset w: way_t; hit: boolean do
  rule "age step read"
    way[w].entry.valid & !way[w].age_pending & !way[w].report
  ==>
  var m: message_t;
  begin
    if hit then
      way[w].age_pending := true;
      way[w].age_entry := way[w].entry;
      way[w].age_entry.age := AGE_MAX;
    elsif way[w].entry.age > 0 then
      way[w].age_pending := true;
      way[w].age_entry := way[w].entry;
      way[w].age_entry.age := way[w].entry.age - 1;
    else
      way[w].report := true;
      way[w].report_key := way[w].entry.key;
      way[w].report_fresh := true;
      undefine m;
      m.kind := REPORT;
      m.key := way[w].entry.key;
      post(w, m);
    endif;
  end;

  rule "age step write"
    !hit & way[w].age_pending
  ==>
  begin
    if way[w].entry.valid then
      way[w].entry.key := way[w].age_entry.key;
      way[w].entry.ap := way[w].age_entry.ap;
      way[w].entry.age := way[w].age_entry.age;
    endif;
    way[w].age_pending := false;
    undefine way[w].age_entry;
  end;
end;

-- WAY COMMANDS
ruleset w: way_t; hit: boolean do
  rule "way executes a command"
    up[w].full & (!hit | up[w].op = AGE_DELETE)
  ==>
  var m: message_t;
  var c: command_t;
  begin
    c := up[w];
    undefine up[w];
    up[w].full := false;
    undefine m;
    m.kind := RESPONSE;
    m.op := c.op;
    m.match := false;
    m.done := false;

    switch c.op
    case PROBE:
      m.done := way[w].entry.valid;
      if way[w].entry.valid then
        m.match := way[w].entry.key = c.key;
        m.entry := way[w].entry;
      endif;

    case WRITE:
      way[w].entry.valid := true;
      way[w].entry.key := c.key;
      way[w].entry.ap := c.ap;
      way[w].entry.age := c.age;
      if AGE_WRITE_DROPPED then
        way[w].age_pending := false;
        undefine way[w].age_entry;
      endif;
      if c.commit then
        ref_present[c.key] := true;
        ref_ap[c.key] := c.ap;
        renew(c.key);
      endif;
      m.done := true;

    case DELETE:
      if way[w].entry.valid & way[w].entry.key = c.key then
        undefine way[w].entry;
        way[w].entry.valid := false;
        if AGE_WRITE_DROPPED then
          way[w].age_pending := false;
          undefine way[w].age_entry;
        endif;
        ref_present[c.key] := false;
        undefine ref_ap[c.key];
        m.done := true;
      endif;

    case AGE_DELETE:
      if !way[w].report | way[w].report_key != c.key then
        error "age delete without a matching report";
      endif;
      if way[w].entry.valid & way[w].entry.key = c.key
         & (!AGE_DELETE_CHECKS_AGE | (way[w].entry.age = 0 & !hit)) then
        undefine way[w].entry;
        way[w].entry.valid := false;
        if AGE_WRITE_DROPPED then
          way[w].age_pending := false;
          undefine way[w].age_entry;
        endif;
        assert way[w].report_fresh "age-out removed a binding renewed after its report";
        ref_present[c.key] := false;
        undefine ref_ap[c.key];
        m.done := true;
      endif;
      way[w].report := false;
      undefine way[w].report_key;
      undefine way[w].report_fresh;
    endswitch;

    post(w, m);
  end;
end;

-- SEQUENCER RECEIVE
ruleset w: way_t do
  rule "sequencer receives"
    rb[w].count > 0
  ==>
  var m: message_t;
  begin
    m := rb[w].item[0];
    for i: 0..RESPONSE_DEPTH-2 do
      rb[w].item[i] := rb[w].item[i+1];
    endfor;
    undefine rb[w].item[RESPONSE_DEPTH-1];
    rb[w].count := rb[w].count - 1;

    if m.kind = REPORT then
      if report_seen[w] then
        error "second age-out report before the acknowledge";
      endif;
      report_seen[w] := true;
      report_key[w] := m.key;
    else
      if !waiting[w] then
        error "response that no command asked for";
      endif;
      if m.op = AGE_DELETE then
        report_seen[w] := false;
        undefine report_key[w];
      endif;
      waiting[w] := false;
      answer[w] := m;
    endif;
  end;
end;

-- SEQUENCER START
-- Priority: age-out reports, CPU command, event, resident retry.
function report_ready(): boolean;
begin
  for w: way_t do
    if report_seen[w] then return true; endif;
  endfor;
  return false;
end;

function start_allowed(): boolean;
begin
  return !ROOM_CHECKED_AT_START | room() >= 1;
end;

-- Without the start rule the sequencer stalls in mid-operation on a full FIFO.
function step_allowed(): boolean;
begin
  return ROOM_CHECKED_AT_START | room() >= 1;
end;

rule "start age-out"
  phase = IDLE & report_ready() & start_allowed()
==>
begin
  for w: way_t do
    if phase = IDLE & report_seen[w] then
      kind := AGE_OUT;
      op_key := report_key[w];
      send(w, AGE_DELETE, report_key[w], 0, 0, false);
      target_way := w;
      phase := AGE_WAIT;
    endif;
  endfor;
end;

ruleset k: key_t do
rule "start cpu delete"
  phase = IDLE & cpu = CPU_WAIT & !(report_ready() & start_allowed())
==>
var found: boolean;
begin
  found := false;
  for s: slot_t do
    if stash[s].valid & stash[s].key = k then
      release_slot(s);
      ref_present[k] := false;
      undefine ref_ap[k];
      found := true;
    endif;
  endfor;
  if found then
    finish_cpu();
  else
    kind := CPU_DELETE;
    op_key := k;
    broadcast_probe(k);
    phase := DELETE_PROBE;
  endif;
end;
end;

ruleset k: key_t; a: ap_t do
rule "start learn"
  phase = IDLE & cpu = CPU_IDLE & start_allowed() & !report_ready()
==>
var found: boolean;
begin
  kind := LEARN;
  op_key := k;
  op_ap := a;
  found := false;
  for s: slot_t do
    if stash[s].valid & stash[s].key = op_key then
      found := true;
      if stash[s].ap != op_ap then notify(); endif;
      stash[s].ap := op_ap;
      stash[s].age := AGE_MAX;
      ref_ap[op_key] := op_ap;
      renew(op_key);
    endif;
  endfor;
  if found then
    clear_context();
  else
    broadcast_probe(op_key);
    phase := LEARN_PROBE;
  endif;
end;
end;

-- A resident is walked again only when a retry is owed, one for each resident held
-- when a removal freed one of its candidates, and again after a retry that placed
-- its entry.
procedure owe_retries();
begin
  retries_left := resident_count();
end;

rule "start resident retry"
  phase = IDLE & cpu = CPU_IDLE & start_allowed()
  & !report_ready() & resident_count() > 0 & slot_free_count() >= 1
  & retries_left > 0
==>
begin
  retries_left := retries_left - 1;
  for s: slot_t do
    if phase = IDLE & stash[s].valid & stash[s].resident then
      kind := RETRY;
      stash[s].resident := false;
      stash[s].held := true;
      victim_slot := s;
      from_known := false;
      moves := 0;
      broadcast_probe(stash[s].key);
      phase := WALK_PROBE;
    endif;
  endfor;
end;

-- SEQUENCER STEPS
function all_answered(): boolean;
begin
  for w: way_t do
    if waiting[w] then return false; endif;
  endfor;
  return true;
end;

ruleset hit: boolean do
rule "sequencer step"
  phase != IDLE & all_answered() & step_allowed()
  & (!hit | phase = WALK_PROBE)
==>
var found: boolean;
var chosen: way_t;
begin
  switch phase
  case LEARN_PROBE:
    found := false;
    for w: way_t do
      if !found & answer[w].match then
        found := true;
        chosen := w;
        old_ap := answer[w].entry.ap;
      endif;
    endfor;
    if !found then
      for w: way_t do
        if !found & !answer[w].done then
          found := true;
          chosen := w;
        endif;
      endfor;
    endif;
    if found then
      send(chosen, WRITE, op_key, op_ap, AGE_MAX, true);
      phase := LEARN_WRITE;
    elsif slot_free_count() >= 2 & resident_count() < RESIDENTS_MAX then
      chosen := walk_counter;
      walk_counter := (walk_counter + 1) % WAY_COUNT;
      displace(chosen, op_key, op_ap, AGE_MAX, true);
    else
      notify();
      clear_context();
    endif;

  case LEARN_WRITE:
    if isundefined(old_ap) | old_ap != op_ap then
      notify();
    endif;
    clear_context();

  case WALK_WRITE:
    if release_on_ack then
      release_slot(release_slot_id);
      release_on_ack := false;
      undefine release_slot_id;
    endif;
    if kind = LEARN & moves = 1 then
      notify();
    endif;
    broadcast_probe(stash[victim_slot].key);
    phase := WALK_PROBE;

  case WALK_PROBE:
    place_victim(hit);

  case WALK_PLACE:
    release_slot(victim_slot);
    if kind = RETRY then
      owe_retries();
    endif;
    clear_context();

  case DELETE_PROBE:
    found := false;
    for w: way_t do
      if !found & answer[w].match then
        found := true;
        chosen := w;
      endif;
    endfor;
    if found then
      send(chosen, DELETE, op_key, 0, 0, false);
      target_way := chosen;
      phase := DELETE_WAY;
    else
      finish_cpu();
      clear_context();
    endif;

  case DELETE_WAY:
    if REMOVAL_OWES_RETRY & answer[target_way].done then
      owe_retries();
    endif;
    finish_cpu();
    clear_context();

  case AGE_WAIT:
    if answer[target_way].done then
      notify();
      if REMOVAL_OWES_RETRY then
        owe_retries();
      endif;
    endif;
    clear_context();
  endswitch;

  for w: way_t do
    if !waiting[w] then undefine answer[w]; endif;
  endfor;
end;
end;

-- STASH AGING
ruleset s: slot_t; hit: boolean do
  rule "stash age step"
    phase = IDLE & stash[s].valid & stash[s].resident
    & (hit | stash[s].age > 0 | room() >= 1)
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
      notify();
    endif;
  end;
end;

-- PROPERTIES
invariant "present key is visible with its binding"
  forall k: key_t do
    ref_present[k] ->
      (exists s: slot_t do stash[s].valid & stash[s].key = k & stash[s].ap = ref_ap[k] endexists
       | exists w: way_t do way[w].entry.valid & way[w].entry.key = k
                            & way[w].entry.ap = ref_ap[k] endexists)
  endforall;

invariant "no stale copy"
  forall k: key_t do
    (forall s: slot_t do (stash[s].valid & stash[s].key = k) ->
       (ref_present[k] & stash[s].ap = ref_ap[k]) endforall)
    & (forall w: way_t do (way[w].entry.valid & way[w].entry.key = k) ->
       (ref_present[k] & way[w].entry.ap = ref_ap[k]) endforall)
  endforall;

-- Two copies only while a walk holds the stash copy of a victim.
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

-- A resident that settled found every candidate taken, and only a removal frees one.
invariant "free candidate owes a retry"
  (phase = IDLE & retries_left = 0 & resident_count() > 0)
  -> forall w: way_t do way[w].entry.valid endforall;

liveness "cpu command completes"
  cpu = CPU_IDLE;

liveness "sequencer returns to idle"
  phase = IDLE;
