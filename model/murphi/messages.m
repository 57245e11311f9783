-- Moquegua-MCT ordering messages

const
  WAVEFRONTS: 2;
  SLOTS: 1;
  LOAD_IDS: 3;
  STORE_IDS: 1;
  EPOCHS: 4;
  PARK_ENTRIES: 2;
  ACCESSES: 4;

  -- Give wavefront 0 a quota of one access and leave wavefront 1 without a limit. A quota
  -- write only changes which of the two a wavefront behaves like.
  LIMITED_WAVEFRONT: 0;

  -- Let other wavefronts issue this many requests before the slot wait timer must expire.
  -- It stands for the 256 cycles of the block, in which no more than 256 requests can issue.
  SLOT_TIMER: 2;

  -- A waiting request may be passed by the timer's worth of requests and by those already
  -- accepted when the intake stops (the intake register and the other park entries).
  BYPASS_LIMIT: 4;

type
  wavefront_t: 0..WAVEFRONTS-1;
  slot_t: 0..SLOTS-1;
  load_id_t: scalarset(LOAD_IDS);
  store_id_t: scalarset(STORE_IDS);
  epoch_t: 0..EPOCHS-1;
  count_t: 0..ACCESSES;
  park_t: 0..PARK_ENTRIES-1;
  ahead_t: 0..PARK_ENTRIES;
  boundary_count_t: 0..EPOCHS;
  bypass_t: 0..BYPASS_LIMIT;
  opcode_t: enum { LOAD, STORE, FENCE, RELEASE, ACQUIRE };
  id_state_t: enum { FREE, OUTSTANDING };

  request_t: record
    valid: boolean;
    opcode: opcode_t;
    wavefront: wavefront_t;
    ahead: ahead_t;
  end;

  map_t: record
    valid: boolean;
    slot: slot_t;
  end;

  slot_state_t: record
    held: boolean;
    reserved: boolean;
    wavefront: wavefront_t;
    count: array [epoch_t] of count_t;
    total: count_t;
    oldest: epoch_t;
    current: epoch_t;
    done: array [epoch_t] of boolean;
    release: array [epoch_t] of boolean;
    hold: boolean;
  end;

  context_t: record
    state: id_state_t;
    wavefront: wavefront_t;
    epoch: epoch_t;
    acquire: boolean;
  end;

  transaction_t: record
    held: boolean;
    wavefront: wavefront_t;
    epoch: epoch_t;
    newer_fences: boundary_count_t;
  end;

  expect_t: record
    acquire_pending: boolean;
    unreported: boundary_count_t;
    release: array [0..EPOCHS-1] of boolean;
  end;

var
  -- block
  intake: request_t;
  park: array [park_t] of request_t;
  slot_map: array [wavefront_t] of map_t;
  slots: array [slot_t] of slot_state_t;
  load_context: array [load_id_t] of context_t;
  store_context: array [store_id_t] of context_t;
  starving: boolean;

  -- coalescer
  stopped: boolean;

  -- fabric
  reads: array [load_id_t] of transaction_t;
  writes: array [store_id_t] of transaction_t;

  -- checker
  expect: array [wavefront_t] of expect_t;
  slot_wait: bypass_t;


-- Request classes

function is_access(opcode: opcode_t): boolean;
begin
  return opcode = LOAD | opcode = STORE | opcode = ACQUIRE;
end;

function is_boundary(opcode: opcode_t): boolean;
begin
  return opcode = FENCE | opcode = RELEASE;
end;

function open_epochs(s: slot_t): 1..EPOCHS;
begin
  return (slots[s].current + EPOCHS - slots[s].oldest) % EPOCHS + 1;
end;


-- Park queue lookups

function parked(w: wavefront_t): boolean;
begin
  return exists p: park_t do park[p].valid & park[p].wavefront = w end;
end;

function older_parked(p: park_t): boolean;
begin
  return exists q: park_t do q < p & park[q].valid & park[q].wavefront = park[p].wavefront end;
end;

function slot_waiter(p: park_t): boolean;
begin
  return park[p].valid & !older_parked(p) & !slot_map[park[p].wavefront].valid;
end;

function any_slot_waiter(): boolean;
begin
  return exists p: park_t do slot_waiter(p) end;
end;

function oldest_slot_waiter(p: park_t): boolean;
begin
  return slot_waiter(p) & !(exists q: park_t do q < p & slot_waiter(q) end);
end;


-- Wait and issue conditions

function slot_free_for(oldest_waiter: boolean): boolean;
begin
  return exists s: slot_t do !slots[s].held & (!slots[s].reserved | oldest_waiter) end;
end;

function must_wait(r: request_t; behind: boolean; oldest_waiter: boolean): boolean;
var s: slot_t;
begin
  if behind then
    return true;
  end;
  if !slot_map[r.wavefront].valid then
    return !slot_free_for(oldest_waiter);
  end;
  s := slot_map[r.wavefront].slot;

  -- A boundary sends nothing to the fabric and drains with the acquire's epoch, so only
  -- accesses wait for the hold.
  if is_access(r.opcode) & slots[s].hold then
    return true;
  end;
  if is_access(r.opcode) & r.wavefront = LIMITED_WAVEFRONT & slots[s].total >= 1 then
    return true;
  end;
  if is_boundary(r.opcode) & (open_epochs(s) = EPOCHS | slots[s].done[slots[s].current]) then
    return true;
  end;
  return false;
end;

function id_available(opcode: opcode_t): boolean;
begin
  if opcode = LOAD | opcode = ACQUIRE then
    return exists i: load_id_t do load_context[i].state = FREE end;
  end;
  if opcode = STORE then
    return exists j: store_id_t do store_context[j].state = FREE end;
  end;
  return true;
end;

-- Stop other wavefronts once the slot wait timer has run out without expiring.
function timer_blocks(w: wavefront_t): boolean;
begin
  return !starving & slot_wait = SLOT_TIMER
         & exists p: park_t do slot_waiter(p) & park[p].wavefront != w end;
end;


function park_ready(p: park_t): boolean;
begin
  return park[p].valid & !must_wait(park[p], older_parked(p), oldest_slot_waiter(p))
         & id_available(park[p].opcode);
end;

function older_park_ready(p: park_t): boolean;
begin
  return exists q: park_t do q < p & park_ready(q) end;
end;

function any_park_ready(): boolean;
begin
  return exists q: park_t do park_ready(q) end;
end;

function intake_ready(): boolean;
begin
  return intake.valid & !any_park_ready()
         & !must_wait(intake, parked(intake.wavefront), false)
         & !timer_blocks(intake.wavefront);
end;

function chosen_park(p: park_t): boolean;
begin
  return park_ready(p) & !older_park_ready(p) & !timer_blocks(park[p].wavefront);
end;

-- Epoch retirement

procedure retire(s: slot_t);
begin
  while slots[s].oldest != slots[s].current & slots[s].count[slots[s].oldest] = 0 do
    assert !slots[s].done[slots[s].oldest] "boundary completed twice";
    slots[s].done[slots[s].oldest] := true;
    slots[s].oldest := (slots[s].oldest + 1) % EPOCHS;
  end;
end;


-- Issue

procedure lower_ahead(w: wavefront_t);
begin
  if intake.valid & intake.wavefront = w & intake.ahead > 0 then
    intake.ahead := intake.ahead - 1;
  end;
  for p: park_t do
    if park[p].valid & park[p].wavefront = w & park[p].ahead > 0 then
      park[p].ahead := park[p].ahead - 1;
    end;
  end;
end;

procedure take_slot(w: wavefront_t);
var taken: boolean;
begin
  taken := false;
  for s: slot_t do
    if !taken & !slots[s].held then
      taken := true;
      slots[s].held := true;
      slots[s].reserved := false;
      slots[s].wavefront := w;
      for e: epoch_t do
        slots[s].count[e] := 0;
        slots[s].done[e] := false;
      end;
      slots[s].total := 0;
      slots[s].oldest := 0;
      slots[s].current := 0;
      slots[s].hold := false;
      slot_map[w].valid := true;
      slot_map[w].slot := s;
    end;
  end;
  assert taken "no slot to take";
end;

procedure begin_issue(r: request_t);
var w: wavefront_t;
begin
  w := r.wavefront;

  -- check order
  assert r.ahead = 0 "request issued ahead of an older request of its wavefront";
  assert !(is_access(r.opcode) & expect[w].acquire_pending)
    "access issued while its wavefront's acquire is outstanding";
  cover "fence issued while its wavefront's acquire is outstanding"
    r.opcode = FENCE & expect[w].acquire_pending;
  cover "release issued while its wavefront's acquire is outstanding"
    r.opcode = RELEASE & expect[w].acquire_pending;
  lower_ahead(w);

  -- count bypasses of the oldest slot waiter
  if exists p: park_t do oldest_slot_waiter(p) & park[p].wavefront != w end then
    assert slot_wait < BYPASS_LIMIT "wavefront without a slot locked out";
    slot_wait := slot_wait + 1;
  elsif exists p: park_t do oldest_slot_waiter(p) end then
    slot_wait := 0;
  end;

  if !slot_map[w].valid then
    take_slot(w);
  end;
end;

procedure count_access(w: wavefront_t);
var s: slot_t;
begin
  s := slot_map[w].slot;
  slots[s].count[slots[s].current] := slots[s].count[slots[s].current] + 1;
  slots[s].total := slots[s].total + 1;
end;

procedure issue_load(r: request_t; i: load_id_t);
var w: wavefront_t;
    s: slot_t;
begin
  begin_issue(r);
  w := r.wavefront;
  s := slot_map[w].slot;

  -- write context
  load_context[i].state := OUTSTANDING;
  load_context[i].wavefront := w;
  load_context[i].epoch := slots[s].current;
  load_context[i].acquire := r.opcode = ACQUIRE;

  -- send AR
  if reads[i].held then
    error "load ID held by two transactions";
  end;
  reads[i].held := true;
  reads[i].wavefront := w;
  reads[i].epoch := slots[s].current;
  reads[i].newer_fences := 0;

  if r.opcode = ACQUIRE then
    slots[s].hold := true;
    expect[w].acquire_pending := true;
  end;
  count_access(w);
end;

procedure issue_store(r: request_t; j: store_id_t);
var w: wavefront_t;
    s: slot_t;
begin
  begin_issue(r);
  w := r.wavefront;
  s := slot_map[w].slot;

  -- write store context
  store_context[j].state := OUTSTANDING;
  store_context[j].wavefront := w;
  store_context[j].epoch := slots[s].current;
  store_context[j].acquire := false;

  -- send AW and W
  if writes[j].held then
    error "store ID held by two transactions";
  end;
  writes[j].held := true;
  writes[j].wavefront := w;
  writes[j].epoch := slots[s].current;
  writes[j].newer_fences := 0;

  count_access(w);
end;

procedure issue_boundary(r: request_t);
var w: wavefront_t;
    s: slot_t;
    e: epoch_t;
begin
  begin_issue(r);
  w := r.wavefront;
  s := slot_map[w].slot;
  e := slots[s].current;

  -- open the next epoch
  assert !slots[s].done[e] "boundary reused before its completion was reported";
  slots[s].release[e] := r.opcode = RELEASE;
  slots[s].current := (e + 1) % EPOCHS;

  -- mark older accesses
  for i: load_id_t do
    if reads[i].held & reads[i].wavefront = w then
      reads[i].newer_fences := reads[i].newer_fences + 1;
    end;
  end;
  for j: store_id_t do
    if writes[j].held & writes[j].wavefront = w then
      writes[j].newer_fences := writes[j].newer_fences + 1;
    end;
  end;
  expect[w].release[expect[w].unreported] := r.opcode = RELEASE;
  expect[w].unreported := expect[w].unreported + 1;

  retire(s);
end;

-- Renumber a slot's epochs so that its oldest open epoch is 0. Only differences of epoch
-- numbers decide anything, and this divides the states by four.
procedure renumber(s: slot_t);
var shift: epoch_t;
    count: array [epoch_t] of count_t;
    done: array [epoch_t] of boolean;
    release: array [epoch_t] of boolean;
    w: wavefront_t;
begin
  if !slots[s].held | slots[s].oldest = 0 then
    return;
  end;
  shift := slots[s].oldest;
  w := slots[s].wavefront;
  for e: epoch_t do
    count[e] := slots[s].count[(e + shift) % EPOCHS];
    done[e] := slots[s].done[(e + shift) % EPOCHS];
    if isundefined(slots[s].release[(e + shift) % EPOCHS]) then
      undefine release[e];
    else
      release[e] := slots[s].release[(e + shift) % EPOCHS];
    end;
  end;
  slots[s].count := count;
  slots[s].done := done;
  slots[s].release := release;
  slots[s].oldest := 0;
  slots[s].current := (slots[s].current + EPOCHS - shift) % EPOCHS;
  for i: load_id_t do
    if load_context[i].state = OUTSTANDING & load_context[i].wavefront = w then
      load_context[i].epoch := (load_context[i].epoch + EPOCHS - shift) % EPOCHS;
    end;
    if reads[i].held & reads[i].wavefront = w then
      reads[i].epoch := (reads[i].epoch + EPOCHS - shift) % EPOCHS;
    end;
  end;
  for j: store_id_t do
    if store_context[j].state = OUTSTANDING & store_context[j].wavefront = w then
      store_context[j].epoch := (store_context[j].epoch + EPOCHS - shift) % EPOCHS;
    end;
    if writes[j].held & writes[j].wavefront = w then
      writes[j].epoch := (writes[j].epoch + EPOCHS - shift) % EPOCHS;
    end;
  end;
end;

procedure renumber_all();
begin
  for s: slot_t do
    renumber(s);
  end;
end;

procedure settle_timer();
begin
  if !any_slot_waiter() then
    slot_wait := 0;
  end;
end;

procedure remove_parked(p: park_t);
begin
  for q: park_t do
    if q >= p & q < PARK_ENTRIES - 1 then
      park[q] := park[q + 1];
    end;
  end;
  undefine park[PARK_ENTRIES - 1];
  park[PARK_ENTRIES - 1].valid := false;
end;


-- Release port

-- Search from the oldest open epoch forward. A completed bit on the current epoch is left
-- from the previous lap and is the oldest, and the others follow the current epoch in age order.
function oldest_completed(s: slot_t): epoch_t;
var found: boolean;
    pick: epoch_t;
    e: epoch_t;
begin
  found := false;
  for j: 0..EPOCHS-1 do
    e := (slots[s].oldest + j) % EPOCHS;
    if !found & slots[s].done[e] then
      pick := e;
      found := true;
    end;
  end;
  return pick;
end;


procedure report(w: wavefront_t; release: boolean);
begin
  assert expect[w].unreported > 0 "release port reports a boundary that was never issued";
  assert expect[w].release[0] = release "release port reports the wrong kind";
  for j: load_id_t do
    assert !(reads[j].held & reads[j].wavefront = w & reads[j].newer_fences = expect[w].unreported)
      "boundary reported before an older load was answered";
  end;
  for j: store_id_t do
    assert !(writes[j].held & writes[j].wavefront = w & writes[j].newer_fences = expect[w].unreported)
      "boundary reported before an older store was answered";
  end;
  for k: 0..EPOCHS-2 do
    if k + 1 < expect[w].unreported then
      expect[w].release[k] := expect[w].release[k + 1];
    end;
  end;
  expect[w].unreported := expect[w].unreported - 1;
  undefine expect[w].release[expect[w].unreported];
end;


-- Let wavefront 0 send fences and wavefront 1 releases. The kind bit only travels with its
-- boundary, and mixing kinds in one wavefront would multiply the states without a new case.
function sends(w: wavefront_t; op: opcode_t): boolean;
begin
  if op = FENCE then
    return w = 0;
  end;
  if op = RELEASE then
    return w = 1;
  end;
  return true;
end;


-- Coalescer

ruleset w: wavefront_t; op: opcode_t do
  rule "coalescer sends request"
    !stopped & !intake.valid & !starving
    & sends(w, op)
  ==>
  var ahead: ahead_t;
  begin
    ahead := 0;
    for p: park_t do
      if park[p].valid & park[p].wavefront = w then
        ahead := ahead + 1;
      end;
    end;
    intake.valid := true;
    intake.opcode := op;
    intake.wavefront := w;
    intake.ahead := ahead;
  end;
end;


-- Register port

-- Issue unit

rule "intake head parks"
  intake.valid & !park[PARK_ENTRIES - 1].valid
  & must_wait(intake, parked(intake.wavefront), false)
==>
var placed: boolean;
begin
  placed := false;
  for p: park_t do
    if !placed & !park[p].valid then
      park[p] := intake;
      placed := true;
    end;
  end;
  undefine intake;
  intake.valid := false;
end;

ruleset i: load_id_t do
  rule "intake head issues load"
    intake_ready() & (intake.opcode = LOAD | intake.opcode = ACQUIRE)
    & load_context[i].state = FREE
  ==>
  begin
    issue_load(intake, i);
    undefine intake;
    intake.valid := false;
    settle_timer();
  end;
end;

ruleset j: store_id_t do
  rule "intake head issues store"
    intake_ready() & intake.opcode = STORE & store_context[j].state = FREE
  ==>
  begin
    issue_store(intake, j);
    undefine intake;
    intake.valid := false;
    settle_timer();
  end;
end;

rule "intake head issues boundary"
  intake_ready() & is_boundary(intake.opcode)
==>
begin
  issue_boundary(intake);
  undefine intake;
  intake.valid := false;
  settle_timer();
  renumber_all();
end;

ruleset p: park_t; i: load_id_t do
  rule "parked load issues"
    chosen_park(p) & (park[p].opcode = LOAD | park[p].opcode = ACQUIRE)
    & load_context[i].state = FREE
  ==>
  begin
    issue_load(park[p], i);
    remove_parked(p);
    settle_timer();
  end;
end;

ruleset p: park_t; j: store_id_t do
  rule "parked store issues"
    chosen_park(p) & park[p].opcode = STORE & store_context[j].state = FREE
  ==>
  begin
    issue_store(park[p], j);
    remove_parked(p);
    settle_timer();
  end;
end;

ruleset p: park_t do
  rule "parked boundary issues"
    chosen_park(p) & is_boundary(park[p].opcode)
  ==>
  begin
    issue_boundary(park[p]);
    remove_parked(p);
    settle_timer();
    renumber_all();
  end;
end;

rule "slot wait timer expires"
  !starving & any_slot_waiter()
==>
begin
  starving := true;
end;

ruleset s: slot_t do
  rule "slot given back"
    slots[s].held & slots[s].total = 0 & slots[s].oldest = slots[s].current
    & !slots[s].hold & !parked(slots[s].wavefront)
    & !(exists e: epoch_t do slots[s].done[e] end)
  ==>
  begin
    slot_map[slots[s].wavefront].valid := false;
    undefine slot_map[slots[s].wavefront].slot;
    undefine slots[s];
    slots[s].held := false;
    slots[s].reserved := starving;
    starving := false;
  end;
end;

ruleset s: slot_t do
  rule "release port reports boundary"
    slots[s].held & (exists e: epoch_t do slots[s].done[e] end)
  ==>
  var e: epoch_t;
  begin
    e := oldest_completed(s);
    report(slots[s].wavefront, slots[s].release[e]);
    slots[s].done[e] := false;
    undefine slots[s].release[e];
  end;
end;


-- Fabric and response unit

ruleset i: load_id_t do
  rule "fabric answers read"
    reads[i].held
  ==>
  var w: wavefront_t;
      e: epoch_t;
      s: slot_t;
  begin
    if load_context[i].state != OUTSTANDING then
      error "read response for a load ID that is not outstanding";
    end;
    w := load_context[i].wavefront;
    e := load_context[i].epoch;
    assert w = reads[i].wavefront & e = reads[i].epoch "read response counted against another access";
    if !slot_map[w].valid then
      error "read response for a wavefront without a slot";
    end;
    s := slot_map[w].slot;
    assert slots[s].count[e] > 0 "epoch counter underflow";
    slots[s].count[e] := slots[s].count[e] - 1;
    slots[s].total := slots[s].total - 1;
    if load_context[i].acquire then
      assert slots[s].hold "acquire response without a hold";
      slots[s].hold := false;
      expect[w].acquire_pending := false;
    end;
    undefine load_context[i];
    load_context[i].state := FREE;
    undefine reads[i];
    reads[i].held := false;
    retire(s);
    renumber(s);
  end;
end;

ruleset i: store_id_t do
  rule "fabric answers write"
    writes[i].held
  ==>
  var w: wavefront_t;
      e: epoch_t;
      s: slot_t;
  begin
    if store_context[i].state != OUTSTANDING then
      error "write response for a store ID that is not outstanding";
    end;
    w := store_context[i].wavefront;
    e := store_context[i].epoch;
    assert w = writes[i].wavefront & e = writes[i].epoch "write response counted against another access";
    if !slot_map[w].valid then
      error "write response for a wavefront without a slot";
    end;
    s := slot_map[w].slot;
    assert slots[s].count[e] > 0 "epoch counter underflow";
    slots[s].count[e] := slots[s].count[e] - 1;
    slots[s].total := slots[s].total - 1;
    undefine store_context[i];
    store_context[i].state := FREE;
    undefine writes[i];
    writes[i].held := false;
    retire(s);
    renumber(s);
  end;
end;

-- Reset

startstate "reset"
begin
  undefine intake;
  intake.valid := false;
  for p: park_t do
    undefine park[p];
    park[p].valid := false;
  end;
  for w: wavefront_t do
    undefine slot_map[w];
    slot_map[w].valid := false;
    undefine expect[w];
    expect[w].acquire_pending := false;
    expect[w].unreported := 0;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].held := false;
    slots[s].reserved := false;
  end;
  for i: load_id_t do
    undefine load_context[i];
    load_context[i].state := FREE;
    undefine reads[i];
    reads[i].held := false;
  end;
  for i: store_id_t do
    undefine store_context[i];
    store_context[i].state := FREE;
    undefine writes[i];
    writes[i].held := false;
  end;
  starving := false;
  stopped := false;
  slot_wait := 0;
end;


-- Ownership

invariant "slot held by two wavefronts"
  forall a: wavefront_t do forall b: wavefront_t do
    a != b & slot_map[a].valid & slot_map[b].valid -> slot_map[a].slot != slot_map[b].slot
  end end;

invariant "slot map and slot owner disagree"
  forall w: wavefront_t do
    slot_map[w].valid -> slots[slot_map[w].slot].held & slots[slot_map[w].slot].wavefront = w
  end;

invariant "load ID outstanding without its transaction"
  forall i: load_id_t do reads[i].held = (load_context[i].state = OUTSTANDING) end;

invariant "store ID outstanding without its transaction"
  forall i: store_id_t do writes[i].held = (store_context[i].state = OUTSTANDING) end;


-- Data

function unanswered(w: wavefront_t; e: epoch_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: load_id_t do
    if reads[i].held & reads[i].wavefront = w & reads[i].epoch = e then
      n := n + 1;
    end;
  end;
  for i: store_id_t do
    if writes[i].held & writes[i].wavefront = w & writes[i].epoch = e then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "epoch counter differs from the unanswered accesses of its epoch"
  forall s: slot_t do
    slots[s].held ->
      forall e: epoch_t do slots[s].count[e] = unanswered(slots[s].wavefront, e) end
  end;

invariant "completed boundary inside the open epochs"
  forall s: slot_t do slots[s].held ->
    forall e: epoch_t do
      slots[s].done[e] & e != slots[s].current ->
        (e + EPOCHS - slots[s].oldest) % EPOCHS > (slots[s].current + EPOCHS - slots[s].oldest) % EPOCHS
    end
  end;


-- Progress

function quiet(): boolean;
begin
  return !intake.valid & !park[0].valid
         & (forall w: wavefront_t do expect[w].unreported = 0 end)
         & (forall i: load_id_t do !reads[i].held end)
         & (forall j: store_id_t do !writes[j].held end);
end;

rule "coalescer stops"
  !stopped
==>
begin
  stopped := true;
end;

-- Keep a drained state enabled, so that the stuck-state check flags only a state that has
-- stopped short of draining.
rule "block drained"
  stopped & quiet()
==>
begin
end;
