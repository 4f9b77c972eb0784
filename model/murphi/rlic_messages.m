-- sizes
const
  MEMORIES: 4;
  LANES: 2;
  USERS: 1;
  REGIONS: 2;
  TAGS: 3;
  QUEUE_DEPTH: 2;

type
  memory_t: 0..MEMORIES-1;
  lane_t: scalarset(LANES);
  user_t: scalarset(USERS);
  region_t: scalarset(REGIONS);
  tag_t: scalarset(TAGS);
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  hold_t: 0..TAGS;
  readers_t: 0..LANES;

  slot_state_t: enum { slot_empty, slot_filling, slot_ready };
  kind_t: enum { kind_cancel, kind_reestimate };
  fate_t: enum { fate_issue, fate_refused, fate_fenced };
  phase_t: enum { phase_free, phase_queued, phase_running };
  report_t: enum { report_done, report_fenced, report_not_ready, report_no_symbols, report_estimates };
  unit_state_t: enum { unit_idle, unit_load, unit_run, unit_report };
  owner_kind_t: enum { owner_none, owner_lane, owner_reestimator };
  parser_state_t: enum { parser_idle, parser_write_first, parser_write_second };

  command_t: record
    phase: phase_t;
    kind: kind_t;
    user: user_t;
    memory: memory_t;
    release: boolean;
    fate: fate_t;
    context_stale: boolean;
  end;

  unit_t: record
    state: unit_state_t;
    tag: tag_t;
    memory: memory_t;
    replaced: boolean;
    region: region_t;
    write_pending: boolean;
    report: report_t;
    fence_pending: boolean;
    fence_memory: memory_t;
  end;

  owner_t: record
    kind: owner_kind_t;
    lane: lane_t;
    fenced: boolean;
  end;

  region_entry_t: record
    valid: boolean;
    user: user_t;
    readers: readers_t;
    released: boolean;
  end;

var
  -- ring and slot table
  slot: array [memory_t] of slot_state_t;
  owner: array [memory_t] of owner_t;
  has_filling: boolean;

  -- controller
  offer_valid: boolean;
  offer_user: user_t;
  commands: array [tag_t] of command_t;
  older: array [tag_t] of array [tag_t] of boolean;

  -- parser and per-user hold counts
  parser_state: parser_state_t;
  parser_user: user_t;
  hold: array [user_t] of hold_t;

  -- pass queue
  queue: array [queue_index_t] of tag_t;
  queue_count: queue_count_t;

  -- lanes and re-estimator
  lanes: array [lane_t] of unit_t;
  reestimator: unit_t;

  -- symbol regions
  regions: array [region_t] of region_entry_t;

  -- controller, ingress and decoder have stopped
  quiet: boolean;

-- queries

function unit_runs_earlier(var u: unit_t; t: tag_t; m: memory_t): boolean;
begin
  return u.state != unit_idle & u.tag != t & u.memory = m & older[u.tag][t];
end;

function earlier_pass_on(t: tag_t; m: memory_t): boolean;
begin
  return unit_runs_earlier(reestimator, t, m) | exists l: lane_t do unit_runs_earlier(lanes[l], t, m) endexists;
end;

function lookup(u: user_t; r: region_t): boolean;
begin
  return regions[r].valid & regions[r].user = u & !regions[r].released;
end;

function user_has_symbols(u: user_t): boolean;
begin
  return exists r: region_t do lookup(u, r) endexists;
end;

function fence_in_flight(): boolean;
begin
  return reestimator.fence_pending | exists l: lane_t do lanes[l].fence_pending endexists;
end;

function unloaded_passes(u: user_t): hold_t;
var count: hold_t;
begin
  count := 0;
  for t: tag_t do
    if commands[t].phase != phase_free & commands[t].user = u & !isundefined(commands[t].context_stale) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function region_readers(r: region_t): readers_t;
var count: readers_t;
begin
  count := 0;
  for l: lane_t do
    if (lanes[l].state = unit_load | lanes[l].state = unit_run) & lanes[l].region = r then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function head_is(f: fate_t; k: kind_t): boolean;
begin
  return queue_count > 0 & commands[queue[0]].fate = f & commands[queue[0]].kind = k;
end;

-- symbol regions

procedure free_region_if_unused(r: region_t);
begin
  if regions[r].released & regions[r].readers = 0 then
    regions[r].valid := false;
    undefine regions[r].user;
    regions[r].released := false;
  endif;
end;

procedure release_user_region(u: user_t);
begin
  for r: region_t do
    if lookup(u, r) then
      regions[r].released := true;
      free_region_if_unused(r);
    endif;
  endfor;
end;

-- commands and status

procedure free_command(t: tag_t);
begin
  commands[t].phase := phase_free;
  undefine commands[t].kind;
  undefine commands[t].user;
  undefine commands[t].memory;
  undefine commands[t].release;
  undefine commands[t].fate;
  undefine commands[t].context_stale;
  for other: tag_t do
    older[t][other] := false;
    older[other][t] := false;
  endfor;
end;

procedure final_status(t: tag_t; r: report_t);
begin
  if commands[t].phase = phase_free then
    error "status for a command that is not outstanding";
  endif;
  switch r
  case report_done:
    assert commands[t].kind = kind_cancel "done status for a re-estimate";
  case report_estimates:
    assert commands[t].kind = kind_reestimate "estimates for a cancel";
  case report_no_symbols:
    assert commands[t].kind = kind_cancel "reason 2 for a re-estimate";
  else
  endswitch;
  free_command(t);
end;

procedure loaded(t: tag_t);
begin
  hold[commands[t].user] := hold[commands[t].user] - 1;
  undefine commands[t].context_stale;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    endif;
  endfor;
  queue_count := queue_count - 1;
end;

-- a head that leaves without a pass reports at once, since the dispatcher's own status wait is not modelled
procedure retire_head(r: report_t);
var t: tag_t;
begin
  t := queue[0];
  loaded(t);
  if commands[t].release & r != report_no_symbols then
    release_user_region(commands[t].user);
  endif;
  pop_queue();
  final_status(t, r);
end;

-- units

procedure reset_unit(var u: unit_t);
begin
  u.state := unit_idle;
  undefine u.tag;
  undefine u.memory;
  undefine u.replaced;
  undefine u.region;
  u.write_pending := false;
  undefine u.report;
  u.fence_pending := false;
  undefine u.fence_memory;
end;

procedure start_unit(var u: unit_t; t: tag_t);
var m: memory_t;
begin
  m := commands[t].memory;
  if slot[m] != slot_ready then
    error "pass issued on a memory that is not ready";
  endif;
  if earlier_pass_on(t, m) then
    error "pass issued while an earlier pass on its memory runs";
  endif;
  u.state := unit_load;
  u.tag := t;
  u.memory := m;
  u.replaced := false;
  u.write_pending := false;
  commands[t].phase := phase_running;
  undefine commands[t].fate;
  pop_queue();
end;

procedure load_context(var u: unit_t);
var t: tag_t;
begin
  t := u.tag;
  if commands[t].context_stale then
    error "a pass loaded context written after its command";
  endif;
  if parser_state != parser_idle & parser_user = commands[t].user then
    error "a pass loaded context that is being written";
  endif;
  loaded(t);
  u.state := unit_run;
end;

procedure check_access(var u: unit_t);
var m: memory_t;
begin
  m := u.memory;
  if slot[m] = slot_filling then
    error "a pass reached a filling memory";
  endif;
  if u.replaced then
    error "a pass reached the slot that replaced its own";
  endif;
  if earlier_pass_on(u.tag, m) then
    error "passes on one memory out of command order";
  endif;
end;

procedure end_pass(var u: unit_t; r: report_t; is_lane: boolean);
begin
  u.state := unit_report;
  u.report := r;
  if is_lane then
    regions[u.region].readers := regions[u.region].readers - 1;
    free_region_if_unused(u.region);
  endif;
end;

procedure take_fence(var u: unit_t; is_lane: boolean);
begin
  switch u.state
  case unit_idle:
    error "fence reached an idle unit";
  case unit_load:
    assert u.fence_memory = u.memory "fence for another memory";
    loaded(u.tag);
    end_pass(u, report_fenced, is_lane);
  case unit_run:
    assert u.fence_memory = u.memory "fence for another memory";
    end_pass(u, report_fenced, is_lane);
  case unit_report:
    assert u.fence_memory = u.memory "fence for another memory";
  endswitch;
  u.fence_pending := false;
  undefine u.fence_memory;
end;

procedure take_status(var u: unit_t);
begin
  final_status(u.tag, u.report);
  owner[u.memory].kind := owner_none;
  undefine owner[u.memory].lane;
  owner[u.memory].fenced := false;
  reset_unit(u);
end;

-- ingress

procedure fence_unit(var u: unit_t; m: memory_t);
begin
  u.fence_pending := true;
  u.fence_memory := m;
end;

function earlier(m: memory_t): memory_t;
begin
  return (m + MEMORIES - 1) % MEMORIES;
end;

procedure shift_unit(var u: unit_t);
begin
  if u.state != unit_idle then
    u.memory := earlier(u.memory);
  endif;
  if u.fence_pending then
    u.fence_memory := earlier(u.fence_memory);
  endif;
end;

-- memory indices are kept relative to the filling memory, which is always memory 0, so the ring
-- advances by renumbering every memory one place down
procedure advance_ring();
var first_slot: slot_state_t; first_owner: owner_t;
begin
  slot[0] := slot_ready;
  first_slot := slot[0];
  first_owner := owner[0];
  for m: memory_t do
    if m < MEMORIES - 1 then
      slot[m] := slot[m + 1];
      owner[m] := owner[m + 1];
    endif;
  endfor;
  slot[MEMORIES - 1] := first_slot;
  owner[MEMORIES - 1] := first_owner;
  for t: tag_t do
    if commands[t].phase != phase_free then
      commands[t].memory := earlier(commands[t].memory);
    endif;
  endfor;
  for l: lane_t do
    shift_unit(lanes[l]);
  endfor;
  shift_unit(reestimator);
end;

procedure slot_start();
begin
  if has_filling then
    advance_ring();
  endif;
  has_filling := true;
  slot[0] := slot_filling;

  for l: lane_t do
    if lanes[l].state != unit_idle & lanes[l].memory = 0 then
      lanes[l].replaced := true;
    endif;
  endfor;
  if reestimator.state != unit_idle & reestimator.memory = 0 then
    reestimator.replaced := true;
  endif;

  switch owner[0].kind
  case owner_lane:
    owner[0].fenced := true;
    fence_unit(lanes[owner[0].lane], 0);
  case owner_reestimator:
    owner[0].fenced := true;
    fence_unit(reestimator, 0);
  case owner_none:
  endswitch;

  for i: queue_index_t do
    if i < queue_count then
      if commands[queue[i]].memory = 0 & commands[queue[i]].fate = fate_issue then
        commands[queue[i]].fate := fate_fenced;
      endif;
    endif;
  endfor;
end;

startstate
begin
  for m: memory_t do
    slot[m] := slot_empty;
    owner[m].kind := owner_none;
    undefine owner[m].lane;
    owner[m].fenced := false;
  endfor;
  has_filling := false;

  offer_valid := false;
  undefine offer_user;
  for t: tag_t do
    free_command(t);
  endfor;

  parser_state := parser_idle;
  undefine parser_user;
  for u: user_t do
    hold[u] := 0;
  endfor;

  undefine queue;
  queue_count := 0;

  for l: lane_t do
    reset_unit(lanes[l]);
  endfor;
  reset_unit(reestimator);

  for r: region_t do
    regions[r].valid := false;
    undefine regions[r].user;
    regions[r].readers := 0;
    regions[r].released := false;
  endfor;

  quiet := false;
end;

-- ingress advances the ring; a slot is far longer than any message, so no fence is in flight at a slot start

rule "slot start"
  !quiet & !fence_in_flight()
==>
begin
  slot_start();
endrule;

-- controller offers a command and holds it until it is taken

ruleset u: user_t do
  rule "offer context write"
    !quiet & !offer_valid
  ==>
  begin
    offer_valid := true;
    offer_user := u;
  endrule;
endruleset;

-- parser

rule "parser takes a context write"
  offer_valid & parser_state = parser_idle & hold[offer_user] = 0
==>
begin
  parser_state := parser_write_first;
  parser_user := offer_user;
  offer_valid := false;
  undefine offer_user;
endrule;

rule "parser writes the first context half"
  parser_state = parser_write_first
==>
begin
  for t: tag_t do
    if commands[t].phase != phase_free & commands[t].user = parser_user & !isundefined(commands[t].context_stale) then
      commands[t].context_stale := true;
    endif;
  endfor;
  parser_state := parser_write_second;
endrule;

rule "parser writes the second context half"
  parser_state = parser_write_second
==>
begin
  parser_state := parser_idle;
  undefine parser_user;
endrule;

-- a pass command is taken whenever the queue has room, so it needs no offer
ruleset u: user_t; m: memory_t; t: tag_t; kind: kind_t; release: boolean do
  rule "parser queues a pass command"
    !quiet & !offer_valid & parser_state = parser_idle & queue_count < QUEUE_DEPTH & commands[t].phase = phase_free
    & (kind = kind_cancel | !release)
  ==>
  begin
    for other: tag_t do
      older[other][t] := commands[other].phase != phase_free;
    endfor;
    commands[t].phase := phase_queued;
    commands[t].kind := kind;
    commands[t].user := u;
    commands[t].memory := m;
    commands[t].release := release;
    if slot[m] = slot_ready then
      commands[t].fate := fate_issue;
    else
      commands[t].fate := fate_refused;
    endif;
    commands[t].context_stale := false;
    hold[u] := hold[u] + 1;
    queue[queue_count] := t;
    queue_count := queue_count + 1;
  endrule;
endruleset;

-- dispatcher

rule "dispatcher retires a refused head"
  queue_count > 0 & commands[queue[0]].fate = fate_refused
==>
begin
  retire_head(report_not_ready);
endrule;

rule "dispatcher retires a fenced head"
  queue_count > 0 & commands[queue[0]].fate = fate_fenced
==>
begin
  retire_head(report_fenced);
endrule;

rule "dispatcher refuses a cancel without symbols"
  head_is(fate_issue, kind_cancel) & !user_has_symbols(commands[queue[0]].user)
==>
begin
  retire_head(report_no_symbols);
endrule;

ruleset l: lane_t; r: region_t do
  rule "dispatcher issues a cancel"
    head_is(fate_issue, kind_cancel) & lookup(commands[queue[0]].user, r)
    & lanes[l].state = unit_idle & owner[commands[queue[0]].memory].kind = owner_none
  ==>
  var t: tag_t;
  begin
    t := queue[0];
    owner[commands[t].memory].kind := owner_lane;
    owner[commands[t].memory].lane := l;
    owner[commands[t].memory].fenced := false;
    lanes[l].region := r;
    regions[r].readers := regions[r].readers + 1;
    if commands[t].release then
      regions[r].released := true;
    endif;
    start_unit(lanes[l], t);
  endrule;
endruleset;

rule "dispatcher issues a re-estimate"
  head_is(fate_issue, kind_reestimate) & reestimator.state = unit_idle
  & owner[commands[queue[0]].memory].kind = owner_none
==>
begin
  owner[commands[queue[0]].memory].kind := owner_reestimator;
  owner[commands[queue[0]].memory].fenced := false;
  start_unit(reestimator, queue[0]);
endrule;

-- lanes

ruleset l: lane_t do
  rule "lane loads its context"
    lanes[l].state = unit_load
  ==>
  begin
    load_context(lanes[l]);
  endrule;

  rule "lane sends its write"
    lanes[l].state = unit_run & !lanes[l].write_pending
  ==>
  begin
    lanes[l].write_pending := true;
  endrule;

  rule "arbiter takes a lane write"
    lanes[l].write_pending
  ==>
  var m: memory_t;
  begin
    m := lanes[l].memory;
    if owner[m].kind != owner_lane | owner[m].lane != l then
      error "write from a lane that does not own its memory";
    endif;
    if !owner[m].fenced then
      check_access(lanes[l]);
      if !regions[lanes[l].region].valid | regions[lanes[l].region].user != commands[lanes[l].tag].user then
        error "a lane read a region that was reassigned";
      endif;
      lanes[l].write_pending := false;
      end_pass(lanes[l], report_done, true);
    else
      lanes[l].write_pending := false;
    endif;
  endrule;

  rule "lane takes a fence"
    lanes[l].fence_pending
  ==>
  begin
    take_fence(lanes[l], true);
  endrule;

  rule "controller takes a lane status"
    lanes[l].state = unit_report & !lanes[l].write_pending & !lanes[l].fence_pending
  ==>
  begin
    take_status(lanes[l]);
  endrule;
endruleset;

-- re-estimator

rule "re-estimator loads its context"
  reestimator.state = unit_load
==>
begin
  load_context(reestimator);
endrule;

rule "re-estimator reads and finishes"
  reestimator.state = unit_run & !owner[reestimator.memory].fenced
==>
begin
  check_access(reestimator);
  end_pass(reestimator, report_estimates, false);
endrule;

rule "re-estimator takes a fence"
  reestimator.fence_pending
==>
begin
  take_fence(reestimator, false);
endrule;

rule "controller takes the re-estimator status"
  reestimator.state = unit_report & !reestimator.fence_pending
==>
begin
  take_status(reestimator);
endrule;

-- symbol stream

ruleset u: user_t; r: region_t do
  rule "symbol packet"
    !quiet & !regions[r].valid & !user_has_symbols(u)
  ==>
  begin
    regions[r].valid := true;
    regions[r].user := u;
  endrule;
endruleset;

-- invariants

invariant "two owners never share a memory"
  forall l: lane_t do
    (lanes[l].state != unit_idle -> owner[lanes[l].memory].kind = owner_lane & owner[lanes[l].memory].lane = l)
    & forall k: lane_t do
        (k != l & lanes[l].state != unit_idle & lanes[k].state != unit_idle) -> lanes[l].memory != lanes[k].memory
      endforall
    & ((lanes[l].state != unit_idle & reestimator.state != unit_idle) -> lanes[l].memory != reestimator.memory)
  endforall
  & (reestimator.state != unit_idle -> owner[reestimator.memory].kind = owner_reestimator);

invariant "an unfenced pass owns a ready memory"
  forall l: lane_t do
    (lanes[l].state = unit_load | lanes[l].state = unit_run) & !owner[lanes[l].memory].fenced
    -> slot[lanes[l].memory] = slot_ready
  endforall
  & ((reestimator.state = unit_load | reestimator.state = unit_run) & !owner[reestimator.memory].fenced
    -> slot[reestimator.memory] = slot_ready);

invariant "every outstanding command is in exactly one place"
  forall t: tag_t do
    (commands[t].phase = phase_queued -> exists i: queue_index_t do i < queue_count & queue[i] = t endexists)
    & (commands[t].phase = phase_running ->
        (exists l: lane_t do lanes[l].state != unit_idle & lanes[l].tag = t endexists)
        | (reestimator.state != unit_idle & reestimator.tag = t))
    & (commands[t].phase != phase_queued -> !exists i: queue_index_t do i < queue_count & queue[i] = t endexists)
  endforall;

invariant "hold counts match the passes that have not loaded"
  forall u: user_t do hold[u] = unloaded_passes(u) endforall;

invariant "a region in use stays valid for its user"
  forall r: region_t do
    regions[r].readers = region_readers(r)
    & (regions[r].readers > 0 -> regions[r].valid)
  endforall;

-- with the environment stopped every command must finish, so a state without a way on is a deadlock

rule "environment stops"
  !quiet
==>
begin
  quiet := true;
endrule;

rule "environment resumes"
  quiet & !offer_valid & forall t: tag_t do commands[t].phase = phase_free endforall
==>
begin
  quiet := false;
endrule;

-- situations the run must reach

cover "a running lane is fenced"
  exists l: lane_t do lanes[l].state = unit_run & lanes[l].fence_pending endexists;

cover "a lane write is in flight when its pass is fenced"
  exists l: lane_t do lanes[l].write_pending & owner[lanes[l].memory].fenced endexists;

cover "a fence reaches a pass that has finished"
  exists l: lane_t do lanes[l].state = unit_report & lanes[l].report = report_done & lanes[l].fence_pending endexists;

cover "a running re-estimate is fenced"
  reestimator.state = unit_run & reestimator.fence_pending;

cover "a queued command is fenced"
  exists i: queue_index_t do i < queue_count & commands[queue[i]].fate = fate_fenced endexists;

cover "a command is refused as not ready"
  exists i: queue_index_t do i < queue_count & commands[queue[i]].fate = fate_refused endexists;

cover "a context write waits for an earlier pass to load"
  offer_valid & hold[offer_user] > 0;

cover "the head waits for its memory"
  queue_count > 0 & commands[queue[0]].fate = fate_issue & owner[commands[queue[0]].memory].kind != owner_none;

cover "two lanes and the re-estimator run at once"
  reestimator.state = unit_run & forall l: lane_t do lanes[l].state = unit_run endforall;

cover "a released region is still read"
  exists r: region_t do regions[r].released & regions[r].readers > 0 endexists;

cover "a user holds a released region and a new one"
  exists r: region_t do regions[r].released endexists & exists u: user_t do user_has_symbols(u) endexists;
