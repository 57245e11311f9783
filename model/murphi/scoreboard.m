-- Moquegua-MCT scoreboard pipeline

const
  WAVEFRONTS: 2;
  SLOTS: 1;
  EPOCHS: 4;
  LOADS: 2;
  STORES: 1;
  ACCESSES: 3;

  -- An ID is freed when its response is accepted, three edges before its decrement reaches
  -- the counter, so a counter can also hold the six responses in the pipelines.
  COUNTER_MAX: 9;

  LIMITED_WAVEFRONT: 0;
  STALL_LIMIT: 2;

type
  wavefront_t: 0..WAVEFRONTS-1;
  slot_t: 0..SLOTS-1;
  epoch_t: 0..EPOCHS-1;
  count_t: 0..COUNTER_MAX;
  load_t: 0..LOADS-1;
  store_t: 0..STORES-1;
  load_pick_t: 0..LOADS;
  store_pick_t: 0..STORES;
  slot_pick_t: 0..SLOTS;
  fences_t: 0..EPOCHS;
  deadline_t: 1..4;
  opcode_t: enum { IDLE, LOAD, STORE, ACQUIRE, FENCE, RELEASE };
  token_kind_t: enum { ACCESS, FENCE_TOKEN, RELEASE_TOKEN };

  token_t: record
    valid: boolean;
    slot: slot_t;
    kind: token_kind_t;
    epoch: epoch_t;
    acquire: boolean;
    allocate: boolean;
    wavefront: wavefront_t;
  end;

  access_t: record
    valid: boolean;
    wavefront: wavefront_t;
    epoch: epoch_t;
    acquire: boolean;
    newer_fences: fences_t;
  end;

  response_t: record
    valid: boolean;
    wavefront: wavefront_t;
    epoch: epoch_t;
    acquire: boolean;
  end;

  decrement_t: record
    valid: boolean;
    slot: slot_t;
    epoch: epoch_t;
    acquire: boolean;
  end;

  counters_t: record
    count: array [epoch_t] of count_t;
    total: count_t;
    oldest: epoch_t;
    current: epoch_t;
    done: array [epoch_t] of boolean;
    release: array [epoch_t] of boolean;
    wavefront: wavefront_t;
  end;

  issue_slot_t: record
    held: boolean;
    current: epoch_t;
    hold: boolean;
  end;

  map_t: record
    valid: boolean;
    slot: slot_t;
  end;

  report_t: record
    valid: boolean;
    wavefront: wavefront_t;
    release: boolean;
  end;

  expect_t: record
    acquire_pending: boolean;
    unreported: fences_t;
    release: array [0..EPOCHS-1] of boolean;
    deadline: deadline_t;
    contended: boolean;
  end;

var
  -- issue unit
  slot_map: array [wavefront_t] of map_t;
  issue_slots: array [slot_t] of issue_slot_t;
  token: token_t;

  -- response unit
  read_input: response_t;
  read_context: response_t;
  read_token: decrement_t;
  write_input: response_t;
  write_context: response_t;
  write_token: decrement_t;

  -- scoreboard
  counters: array [slot_t] of counters_t;
  release_out: report_t;
  last_served: slot_t;

  -- fabric
  reads: array [load_t] of access_t;
  writes: array [store_t] of access_t;

  -- checker
  expect: array [wavefront_t] of expect_t;
  stopped: boolean;
  stall_edges: 0..STALL_LIMIT;


-- Requests

-- Give wavefront 0, which has the quota, the acquires, and let both wavefronts mix fences
-- and releases, so that a boundary can issue behind an unanswered acquire. Wavefront 0 still
-- takes the slot over from wavefront 1, which is where the slot state is at risk.
function sends(w: wavefront_t; op: opcode_t): boolean;
begin
  if op = ACQUIRE then
    return w = 0;
  end;
  return true;
end;

function is_access(op: opcode_t): boolean;
begin
  return op = LOAD | op = STORE | op = ACQUIRE;
end;

function is_boundary(op: opcode_t): boolean;
begin
  return op = FENCE | op = RELEASE;
end;


-- Issue side lookups

function owner(s: slot_t): wavefront_t;
var found: wavefront_t;
begin
  for w: wavefront_t do
    if slot_map[w].valid & slot_map[w].slot = s then
      found := w;
    end;
  end;
  return found;
end;

function free_slot(): slot_pick_t;
var pick: slot_pick_t;
begin
  pick := SLOTS;
  for s: slot_t do
    if pick = SLOTS & !issue_slots[s].held then
      pick := s;
    end;
  end;
  return pick;
end;

function target_slot(w: wavefront_t): slot_pick_t;
begin
  if slot_map[w].valid then
    return slot_map[w].slot;
  end;
  return free_slot();
end;

function token_on(s: slot_t): boolean;
begin
  return token.valid & token.slot = s;
end;

function open_epochs(s: slot_t): 1..EPOCHS;
begin
  return (issue_slots[s].current + EPOCHS - counters[s].oldest) % EPOCHS + 1;
end;

function free_read(): boolean;
begin
  return exists i: load_t do !reads[i].valid end;
end;

function free_write(): boolean;
begin
  return exists j: store_t do !writes[j].valid end;
end;

function may_issue(w: wavefront_t; op: opcode_t): boolean;
var s: slot_pick_t;
begin
  if op = IDLE then
    return true;
  end;
  if stopped | !sends(w, op) then
    return false;
  end;
  s := target_slot(w);
  if s = SLOTS then
    return false;
  end;

  -- A boundary sends nothing to the fabric and drains with the acquire's epoch, so only
  -- accesses wait for the hold.
  if is_access(op) & issue_slots[s].hold then
    return false;
  end;
  if (op = LOAD | op = ACQUIRE) & !free_read() then
    return false;
  end;
  if op = STORE & !free_write() then
    return false;
  end;

  -- quota, counting the access token still in flight
  if is_access(op) & w = LIMITED_WAVEFRONT then
    if counters[s].total + (token_on(s) & token.kind = ACCESS ? 1 : 0) >= 1 then
      return false;
    end;
  end;

  -- fifth epoch, busy boundary, fence in flight
  if is_boundary(op) then
    if open_epochs(s) = EPOCHS | counters[s].done[issue_slots[s].current] then
      return false;
    end;
    if token_on(s) & token.kind != ACCESS then
      return false;
    end;
  end;
  return true;
end;

function idle(s: slot_t): boolean;
begin
  return counters[s].total = 0 & counters[s].oldest = counters[s].current
         & !(exists e: epoch_t do counters[s].done[e] end);
end;

function may_give_back(s: slot_t; w: wavefront_t; op: opcode_t): boolean;
begin
  return issue_slots[s].held & idle(s) & !issue_slots[s].hold & !token_on(s)
         & !(op != IDLE & slot_map[w].valid & slot_map[w].slot = s);
end;

function any_give_back(w: wavefront_t; op: opcode_t): boolean;
begin
  return exists s: slot_t do may_give_back(s, w, op) end;
end;


-- Fabric lookups

function older_unanswered(w: wavefront_t): boolean;
begin
  return (exists i: load_t do
            reads[i].valid & reads[i].wavefront = w & reads[i].newer_fences = expect[w].unreported
          end)
       | (exists j: store_t do
            writes[j].valid & writes[j].wavefront = w & writes[j].newer_fences = expect[w].unreported
          end);
end;

function outstanding(w: wavefront_t): boolean;
begin
  return (exists i: load_t do reads[i].valid & reads[i].wavefront = w end)
       | (exists j: store_t do writes[j].valid & writes[j].wavefront = w end);
end;


-- Edge legality

function legal(w: wavefront_t; op: opcode_t; read_pick: load_pick_t; write_pick: store_pick_t;
               give_pick: slot_pick_t; port_busy: boolean): boolean;
begin
  if op = IDLE & w != 0 then
    return false;
  end;
  if !may_issue(w, op) then
    return false;
  end;
  if read_pick != LOADS then
    if !reads[read_pick].valid then
      return false;
    end;
  end;
  if write_pick != STORES then
    if !writes[write_pick].valid then
      return false;
    end;
  end;
  if give_pick != SLOTS then
    if !may_give_back(give_pick, w, op) then
      return false;
    end;
  end;

  -- Make the fabric, the release port and the slot give-back act at once after the coalescer stops.
  if stopped then
    if port_busy then
      return false;
    end;
    if read_pick = LOADS & (exists i: load_t do reads[i].valid end) then
      return false;
    end;
    if write_pick = STORES & (exists j: store_t do writes[j].valid end) then
      return false;
    end;
    if give_pick = SLOTS & any_give_back(w, op) then
      return false;
    end;
  end;
  return true;
end;


-- Checker

procedure report(w: wavefront_t; release: boolean);
begin
  assert expect[w].unreported > 0 "release port reports a boundary that was never issued";
  assert release = expect[w].release[0] "release port reports another kind or out of order";
  assert !older_unanswered(w) "boundary reported before an older access was answered";
  for k: 0..EPOCHS-2 do
    if k + 1 < expect[w].unreported then
      expect[w].release[k] := expect[w].release[k + 1];
    end;
  end;
  expect[w].unreported := expect[w].unreported - 1;
  undefine expect[w].release[expect[w].unreported];
end;

procedure mark_older(w: wavefront_t);
begin
  for i: load_t do
    if reads[i].valid & reads[i].wavefront = w then
      reads[i].newer_fences := reads[i].newer_fences + 1;
    end;
  end;
  for j: store_t do
    if writes[j].valid & writes[j].wavefront = w then
      writes[j].newer_fences := writes[j].newer_fences + 1;
    end;
  end;
end;

function stage_deadline(w: wavefront_t; floor: deadline_t): deadline_t;
var d: deadline_t;
begin
  d := floor;
  if read_token.valid & slot_map[w].valid & read_token.slot = slot_map[w].slot & d < 2 then
    d := 2;
  end;
  if write_token.valid & slot_map[w].valid & write_token.slot = slot_map[w].slot & d < 2 then
    d := 2;
  end;
  if (read_context.valid & read_context.wavefront = w)
     | (write_context.valid & write_context.wavefront = w) then
    if d < 3 then
      d := 3;
    end;
  end;
  if (read_input.valid & read_input.wavefront = w)
     | (write_input.valid & write_input.wavefront = w) then
    d := 4;
  end;
  return d;
end;


-- Epoch renumbering

-- Renumber a slot's epochs so that its oldest open epoch is 0. Only differences of epoch
-- numbers decide anything, and this divides the states by four for each slot.
function rotated(e: epoch_t; shift: epoch_t): epoch_t;
begin
  return (e + EPOCHS - shift) % EPOCHS;
end;

procedure renumber(s: slot_t);
var shift: epoch_t;
    old: counters_t;
    w: wavefront_t;
    mapped: boolean;
begin
  shift := counters[s].oldest;
  if shift = 0 then
    return;
  end;
  old := counters[s];
  for e: epoch_t do
    counters[s].count[e] := old.count[(e + shift) % EPOCHS];
    counters[s].done[e] := old.done[(e + shift) % EPOCHS];
    if isundefined(old.release[(e + shift) % EPOCHS]) then
      undefine counters[s].release[e];
    else
      counters[s].release[e] := old.release[(e + shift) % EPOCHS];
    end;
  end;
  counters[s].oldest := 0;
  counters[s].current := rotated(old.current, shift);
  issue_slots[s].current := rotated(issue_slots[s].current, shift);
  if token.valid & token.slot = s then
    token.epoch := rotated(token.epoch, shift);
  end;
  if read_token.valid & read_token.slot = s then
    read_token.epoch := rotated(read_token.epoch, shift);
  end;
  if write_token.valid & write_token.slot = s then
    write_token.epoch := rotated(write_token.epoch, shift);
  end;

  mapped := false;
  for v: wavefront_t do
    if slot_map[v].valid & slot_map[v].slot = s then
      w := v;
      mapped := true;
    end;
  end;
  if !mapped then
    return;
  end;
  for i: load_t do
    if reads[i].valid & reads[i].wavefront = w then
      reads[i].epoch := rotated(reads[i].epoch, shift);
    end;
  end;
  for j: store_t do
    if writes[j].valid & writes[j].wavefront = w then
      writes[j].epoch := rotated(writes[j].epoch, shift);
    end;
  end;
  if read_input.valid & read_input.wavefront = w then
    read_input.epoch := rotated(read_input.epoch, shift);
  end;
  if read_context.valid & read_context.wavefront = w then
    read_context.epoch := rotated(read_context.epoch, shift);
  end;
  if write_input.valid & write_input.wavefront = w then
    write_input.epoch := rotated(write_input.epoch, shift);
  end;
  if write_context.valid & write_context.wavefront = w then
    write_context.epoch := rotated(write_context.epoch, shift);
  end;
end;


-- Completed boundaries

function completed(s: slot_t): boolean;
begin
  return exists e: epoch_t do counters[s].done[e] end;
end;

-- Search from the oldest open epoch forward. A completed bit on the current epoch is left
-- from the previous lap and is the oldest, and the others follow the current epoch in age order.
function oldest_completed(s: slot_t): epoch_t;
var found: boolean;
    pick: epoch_t;
    e: epoch_t;
begin
  found := false;
  for j: 0..EPOCHS-1 do
    e := (counters[s].oldest + j) % EPOCHS;
    if !found & counters[s].done[e] then
      pick := e;
      found := true;
    end;
  end;
  return pick;
end;


-- Edge steps

procedure add_access(w: wavefront_t; e: epoch_t; op: opcode_t);
var placed: boolean;
begin
  placed := false;
  if op = STORE then
    for j: store_t do
      if !placed & !writes[j].valid then
        writes[j].valid := true;
        writes[j].wavefront := w;
        writes[j].epoch := e;
        writes[j].acquire := false;
        writes[j].newer_fences := 0;
        placed := true;
      end;
    end;
  else
    for i: load_t do
      if !placed & !reads[i].valid then
        reads[i].valid := true;
        reads[i].wavefront := w;
        reads[i].epoch := e;
        reads[i].acquire := op = ACQUIRE;
        reads[i].newer_fences := 0;
        placed := true;
      end;
    end;
  end;
  assert placed "no ID free";
end;

procedure decrement(d: decrement_t);
begin
  if d.valid then
    assert counters[d.slot].count[d.epoch] > 0 "epoch counter underflow";
    assert counters[d.slot].total > 0 "total counter underflow";
    counters[d.slot].count[d.epoch] := counters[d.slot].count[d.epoch] - 1;
    counters[d.slot].total := counters[d.slot].total - 1;
  end;
end;

procedure retire(s: slot_t);
begin
  while counters[s].oldest != counters[s].current & counters[s].count[counters[s].oldest] = 0 do
    assert !counters[s].done[counters[s].oldest] "boundary completed twice";
    counters[s].done[counters[s].oldest] := true;
    counters[s].oldest := (counters[s].oldest + 1) % EPOCHS;
  end;
end;

function looked_up(r: response_t): decrement_t;
var d: decrement_t;
begin
  undefine d;
  d.valid := r.valid;
  if r.valid then
    assert slot_map[r.wavefront].valid "response for a wavefront without a slot";
    d.slot := slot_map[r.wavefront].slot;
    d.epoch := r.epoch;
    d.acquire := r.acquire;
  end;
  return d;
end;

function accepted(a: access_t): response_t;
var r: response_t;
begin
  r.valid := true;
  r.wavefront := a.wavefront;
  r.epoch := a.epoch;
  r.acquire := a.acquire;
  return r;
end;

function quiet(): boolean;
begin
  return !token.valid & !read_input.valid & !read_context.valid & !read_token.valid
         & !write_input.valid & !write_context.valid & !write_token.valid
         & (forall i: load_t do !reads[i].valid end)
         & (forall j: store_t do !writes[j].valid end)
         & (forall v: wavefront_t do expect[v].unreported = 0 end)
         & (forall s: slot_t do !issue_slots[s].held end);
end;


-- Clock edge

ruleset w: wavefront_t; op: opcode_t; read_pick: load_pick_t; write_pick: store_pick_t;
        give_pick: slot_pick_t; port_busy: boolean do
  rule "clock edge"
    legal(w, op, read_pick, write_pick, give_pick, port_busy)
  ==>
  var applied: token_t;
      read_decrement: decrement_t;
      write_decrement: decrement_t;
      s: slot_t;
      e: epoch_t;
      pick: slot_pick_t;
      holder: wavefront_t;
      fence_oldest: boolean;
      progress: boolean;
      reported: array [wavefront_t] of boolean;
      waiting: array [wavefront_t] of boolean;
      answered: array [wavefront_t] of boolean;
  begin
    applied := token;
    read_decrement := read_token;
    write_decrement := write_token;
    progress := token.valid | read_input.valid | read_context.valid | read_token.valid
                | write_input.valid | write_context.valid | write_token.valid
                | op != IDLE | give_pick != SLOTS;
    for v: wavefront_t do
      reported[v] := false;
      answered[v] := false;
      waiting[v] := slot_map[v].valid & completed(slot_map[v].slot);
    end;

    -- give back slot
    if give_pick != SLOTS then
      s := give_pick;
      holder := owner(s);
      slot_map[holder].valid := false;
      undefine slot_map[holder].slot;
      issue_slots[s].held := false;
      undefine counters[s].wavefront;
    end;

    -- clear acquire hold
    if read_decrement.valid & read_decrement.acquire then
      assert issue_slots[read_decrement.slot].hold "acquire answered without a hold";
      issue_slots[read_decrement.slot].hold := false;
    end;

    -- issue decision
    undefine token;
    token.valid := false;
    fence_oldest := false;
    if op != IDLE then
      assert !(is_access(op) & expect[w].acquire_pending)
        "access issued before its wavefront's acquire was answered";
      cover "fence issued before its wavefront's acquire was answered"
        op = FENCE & expect[w].acquire_pending;
      cover "release issued before its wavefront's acquire was answered"
        op = RELEASE & expect[w].acquire_pending;
      token.valid := true;
      token.allocate := !slot_map[w].valid;
      if !slot_map[w].valid then
        s := free_slot();
        slot_map[w].valid := true;
        slot_map[w].slot := s;
        issue_slots[s].held := true;
        issue_slots[s].hold := false;
      end;
      s := slot_map[w].slot;
      token.slot := s;
      token.wavefront := w;
      token.epoch := issue_slots[s].current;
      token.acquire := op = ACQUIRE;
      if is_access(op) then
        assert !(w = LIMITED_WAVEFRONT & outstanding(w)) "quota exceeded";
        token.kind := ACCESS;
        add_access(w, issue_slots[s].current, op);
      else
        if op = RELEASE then
          token.kind := RELEASE_TOKEN;
        else
          token.kind := FENCE_TOKEN;
        end;
        issue_slots[s].current := (issue_slots[s].current + 1) % EPOCHS;
        fence_oldest := expect[w].unreported = 0;
        mark_older(w);
        expect[w].release[expect[w].unreported] := op = RELEASE;
        expect[w].unreported := expect[w].unreported + 1;
      end;
      if op = ACQUIRE then
        issue_slots[s].hold := true;
        expect[w].acquire_pending := true;
      end;
    end;

    -- load release output register
    undefine release_out;
    release_out.valid := false;
    if !port_busy then
      pick := SLOTS;
      for k: 1..SLOTS do
        s := (last_served + k) % SLOTS;
        if pick = SLOTS & completed(s) then
          pick := s;
        end;
      end;
      if pick != SLOTS then
        s := pick;
        e := oldest_completed(s);
        release_out.valid := true;
        release_out.wavefront := counters[s].wavefront;
        release_out.release := counters[s].release[e];
        report(release_out.wavefront, release_out.release);
        reported[release_out.wavefront] := true;
        counters[s].done[e] := false;
        undefine counters[s].release[e];
        last_served := s;
      end;
    end;

    -- apply issue token
    if applied.valid then
      s := applied.slot;
      if applied.allocate then
        counters[s].wavefront := applied.wavefront;
      end;
      assert applied.epoch = counters[s].current "token applied to another epoch";
      if applied.kind = ACCESS then
        counters[s].count[applied.epoch] := counters[s].count[applied.epoch] + 1;
        counters[s].total := counters[s].total + 1;
      else
        assert !counters[s].done[applied.epoch] "boundary reused before its completion was reported";
        counters[s].release[applied.epoch] := applied.kind = RELEASE_TOKEN;
        counters[s].current := (applied.epoch + 1) % EPOCHS;
      end;
    end;

    -- apply decrement tokens and retire drained epochs
    decrement(read_decrement);
    decrement(write_decrement);
    for r: slot_t do
      retire(r);
    end;

    -- shift response pipelines
    read_token := looked_up(read_context);
    write_token := looked_up(write_context);
    read_context := read_input;
    write_context := write_input;
    undefine read_input;
    read_input.valid := false;
    if read_pick != LOADS then
      read_input := accepted(reads[read_pick]);
      answered[reads[read_pick].wavefront] :=
        expect[reads[read_pick].wavefront].unreported > 0
        & reads[read_pick].newer_fences = expect[reads[read_pick].wavefront].unreported;
      if reads[read_pick].acquire then
        expect[reads[read_pick].wavefront].acquire_pending := false;
      end;
      undefine reads[read_pick];
      reads[read_pick].valid := false;
    end;
    undefine write_input;
    write_input.valid := false;
    if write_pick != STORES then
      write_input := accepted(writes[write_pick]);
      if expect[writes[write_pick].wavefront].unreported > 0
         & writes[write_pick].newer_fences = expect[writes[write_pick].wavefront].unreported then
        answered[writes[write_pick].wavefront] := true;
      end;
      undefine writes[write_pick];
      writes[write_pick].valid := false;
    end;

    -- run release deadlines
    for v: wavefront_t do
      if !isundefined(expect[v].deadline) then
        if reported[v] then
          undefine expect[v].deadline;
          undefine expect[v].contended;
        else
          if waiting[v] then
            expect[v].contended := true;
          end;
          if expect[v].deadline = 1 then
            assert expect[v].contended "release later than five cycles after the last response";
            undefine expect[v].deadline;
            undefine expect[v].contended;
          else
            expect[v].deadline := expect[v].deadline - 1;
          end;
        end;
      end;
    end;

    -- start release deadlines
    for v: wavefront_t do
      if isundefined(expect[v].deadline) & expect[v].unreported > 0 & !older_unanswered(v) then
        if answered[v] then
          expect[v].deadline := 4;
          expect[v].contended := false;
        elsif fence_oldest & v = w then
          expect[v].deadline := stage_deadline(v, 2);
          expect[v].contended := false;
        end;
      end;
    end;

    -- check drain
    progress := progress | release_out.valid | read_pick != LOADS | write_pick != STORES;
    if stopped & !quiet() & !progress then
      assert stall_edges < STALL_LIMIT "drain stalls";
      stall_edges := stall_edges + 1;
    else
      stall_edges := 0;
    end;

    for r: slot_t do
      renumber(r);
    end;
  end;
end;

rule "coalescer stops"
  !stopped
==>
begin
  stopped := true;
end;


-- Reset

startstate "reset"
begin
  for v: wavefront_t do
    undefine slot_map[v];
    slot_map[v].valid := false;
    undefine expect[v];
    expect[v].acquire_pending := false;
    expect[v].unreported := 0;
  end;
  for s: slot_t do
    issue_slots[s].held := false;
    issue_slots[s].current := 0;
    issue_slots[s].hold := false;
    undefine counters[s];
    for e: epoch_t do
      counters[s].count[e] := 0;
      counters[s].done[e] := false;
    end;
    counters[s].total := 0;
    counters[s].oldest := 0;
    counters[s].current := 0;
  end;
  undefine token;
  token.valid := false;
  undefine read_input;
  read_input.valid := false;
  undefine read_context;
  read_context.valid := false;
  undefine read_token;
  read_token.valid := false;
  undefine write_input;
  write_input.valid := false;
  undefine write_context;
  write_context.valid := false;
  undefine write_token;
  write_token.valid := false;
  undefine release_out;
  release_out.valid := false;
  last_served := 0;
  for i: load_t do
    undefine reads[i];
    reads[i].valid := false;
  end;
  for j: store_t do
    undefine writes[j];
    writes[j].valid := false;
  end;
  stopped := false;
  stall_edges := 0;
end;


-- Ownership

invariant "slot held by two wavefronts"
  forall a: wavefront_t do forall b: wavefront_t do
    a != b & slot_map[a].valid & slot_map[b].valid -> slot_map[a].slot != slot_map[b].slot
  end end;

invariant "slot map and held slots disagree"
  forall s: slot_t do
    issue_slots[s].held = (exists v: wavefront_t do slot_map[v].valid & slot_map[v].slot = s end)
  end;


-- Counters

function in_flight(s: slot_t; e: epoch_t): count_t;
var n: 0..COUNTER_MAX + 1;
    w: wavefront_t;
begin
  n := 0;
  if read_token.valid & read_token.slot = s & read_token.epoch = e then
    n := n + 1;
  end;
  if write_token.valid & write_token.slot = s & write_token.epoch = e then
    n := n + 1;
  end;
  if issue_slots[s].held then
    w := owner(s);
    for i: load_t do
      if reads[i].valid & reads[i].wavefront = w & reads[i].epoch = e then
        n := n + 1;
      end;
    end;
    for j: store_t do
      if writes[j].valid & writes[j].wavefront = w & writes[j].epoch = e then
        n := n + 1;
      end;
    end;
    if read_input.valid & read_input.wavefront = w & read_input.epoch = e then
      n := n + 1;
    end;
    if read_context.valid & read_context.wavefront = w & read_context.epoch = e then
      n := n + 1;
    end;
    if write_input.valid & write_input.wavefront = w & write_input.epoch = e then
      n := n + 1;
    end;
    if write_context.valid & write_context.wavefront = w & write_context.epoch = e then
      n := n + 1;
    end;
  end;
  if token_on(s) & token.kind = ACCESS & token.epoch = e then
    n := n - 1;
  end;
  return n;
end;

invariant "epoch counter differs from the accesses of its epoch"
  forall s: slot_t do forall e: epoch_t do counters[s].count[e] = in_flight(s, e) end end;

invariant "total differs from the epoch counters"
  forall s: slot_t do
    counters[s].total = counters[s].count[0] + counters[s].count[1]
                        + counters[s].count[2] + counters[s].count[3]
  end;

invariant "issue and scoreboard current epochs disagree"
  forall s: slot_t do
    issue_slots[s].current =
      (counters[s].current + (token_on(s) & token.kind != ACCESS ? 1 : 0)) % EPOCHS
  end;

invariant "completed boundary inside the open epochs"
  forall s: slot_t do forall e: epoch_t do
    counters[s].done[e] & e != counters[s].current ->
      (e + EPOCHS - counters[s].oldest) % EPOCHS > (counters[s].current + EPOCHS - counters[s].oldest) % EPOCHS
  end end;
