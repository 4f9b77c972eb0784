-- sizes
const
  MEMORIES: 4;
  LANES: 2;
  UNITS: 3;
  REGIONS: 2;
  QUEUE_DEPTH: 2;
  COMMANDS: 3;
  NAMED_MEMORIES: 3;
  PUSH_CHOICES: 10;
  ACT_CHOICES: 8;

type
  memory_t: 0..MEMORIES-1;
  unit_index_t: 0..UNITS-1;
  region_t: 0..REGIONS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  hold_t: 0..QUEUE_DEPTH+UNITS;
  push_t: 0..PUSH_CHOICES;
  act_t: 0..ACT_CHOICES-1;

  slot_state_t: enum { slot_empty, slot_filling, slot_ready };
  kind_t: enum { kind_cancel, kind_reestimate };
  fate_t: enum { fate_issue, fate_refused, fate_fenced };
  unit_state_t: enum { unit_idle, unit_load_first, unit_load_second, unit_run, unit_report };
  report_t: enum { report_done, report_fenced, report_estimates };
  parser_state_t: enum { parser_idle, parser_offered, parser_write_first, parser_write_second };

  entry_t: record
    kind: kind_t;
    memory: memory_t;
    release: boolean;
    fate: fate_t;
  end;

  unit_t: record
    state: unit_state_t;
    memory: memory_t;
    region: region_t;
    request: boolean;
    fence: boolean;
    report: report_t;
  end;

  owner_t: record
    valid: boolean;
    unit: unit_index_t;
    fenced: boolean;
  end;

  region_entry_t: record
    valid: boolean;
    released: boolean;
  end;

var
  -- arbiter: slot table and ownership
  slot: array [memory_t] of slot_state_t;
  owner: array [memory_t] of owner_t;
  has_filling: boolean;

  -- parser: pass queue, hold count, context writes
  queue: array [queue_index_t] of entry_t;
  queue_count: queue_count_t;
  hold: hold_t;
  parser_state: parser_state_t;

  -- lanes 0 and 1, re-estimator 2
  units: array [unit_index_t] of unit_t;

  -- symbol stage region table, one user
  regions: array [region_t] of region_entry_t;

  -- commands accepted and not yet given a final status
  outstanding: hold_t;

  -- controller, ingress and decoder stopped
  quiet: boolean;

-- queries on the state at the start of a cycle

function is_lane(u: unit_index_t): boolean;
begin
  return u < LANES;
end;

function busy(u: unit_index_t): boolean;
begin
  return units[u].state != unit_idle;
end;

function loading(u: unit_index_t): boolean;
begin
  return units[u].state = unit_load_first | units[u].state = unit_load_second;
end;

function reads_region(u: unit_index_t; r: region_t): boolean;
begin
  return is_lane(u) & (loading(u) | units[u].state = unit_run) & units[u].region = r;
end;

function region_in_use(r: region_t): boolean;
begin
  return exists u: unit_index_t do reads_region(u, r) endexists;
end;

function symbols_valid(): boolean;
begin
  return exists r: region_t do regions[r].valid & !regions[r].released endexists;
end;

function blocked(u: unit_index_t): boolean;
begin
  return owner[units[u].memory].fenced | slot[units[u].memory] = slot_filling;
end;

function unloaded(): hold_t;
var count: hold_t;
begin
  count := queue_count;
  for u: unit_index_t do
    if loading(u) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function commands_held(): hold_t;
var count: hold_t;
begin
  count := queue_count;
  for u: unit_index_t do
    if busy(u) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function finished(): boolean;
begin
  return outstanding = 0 & parser_state = parser_idle;
end;

-- an input that cannot change anything in this state is held low, so that no cycle is explored twice
function applicable(u: unit_index_t): boolean;
begin
  switch units[u].state
  case unit_run:
    return is_lane(u) & !units[u].request;
  case unit_report:
    return true;
  else
    return false;
  endswitch;
end;

function acting(acts: act_t; u: unit_index_t): boolean;
var rest: act_t;
begin
  rest := acts;
  for v: unit_index_t do
    if v < u then
      rest := rest / 2;
    endif;
  endfor;
  return rest % 2 = 1;
end;

function packet_possible(): boolean;
begin
  return !symbols_valid() & exists r: region_t do !regions[r].valid endexists;
end;

function earlier(m: memory_t): memory_t;
begin
  return (m + MEMORIES - 1) % MEMORIES;
end;

-- memory indices are kept relative to the filling memory, which is always memory 0, so a slot start
-- renumbers every memory one place down
procedure advance_ring();
var first_slot: slot_state_t; first_owner: owner_t;
begin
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
  for i: queue_index_t do
    if i < queue_count then
      queue[i].memory := earlier(queue[i].memory);
    endif;
  endfor;
  for u: unit_index_t do
    if busy(u) then
      units[u].memory := earlier(units[u].memory);
    endif;
  endfor;
end;

procedure idle_unit(u: unit_index_t);
begin
  units[u].state := unit_idle;
  undefine units[u].memory;
  undefine units[u].region;
  units[u].request := false;
  undefine units[u].report;
end;

procedure end_pass(var v: unit_t; r: report_t);
begin
  v.state := unit_report;
  v.report := r;
  v.request := false;
  undefine v.region;
end;

procedure clear_entry(i: queue_index_t);
begin
  undefine queue[i];
end;

startstate
begin
  for m: memory_t do
    slot[m] := slot_empty;
    owner[m].valid := false;
    undefine owner[m].unit;
    owner[m].fenced := false;
  endfor;
  has_filling := false;
  for i: queue_index_t do
    clear_entry(i);
  endfor;
  queue_count := 0;
  hold := 0;
  parser_state := parser_idle;
  for u: unit_index_t do
    idle_unit(u);
    units[u].fence := false;
  endfor;
  for r: region_t do
    regions[r].valid := false;
    regions[r].released := false;
  endfor;
  outstanding := 0;
  quiet := false;
end;

-- One rule firing is one clock cycle. Its parameters are the cycle's inputs: a slot start from the ingress,
-- a header from the link (0 none, 1 to 6 a cancel of memory (k-1)/2 with release bit (k-1)%2, 7 to 9 a
-- re-estimate of memory k-7, 10 a context write), a finished symbol packet, and one bit for each unit that
-- sends a lane's write or takes a status word in this cycle. Every decision reads the state as it was at the
-- start of the cycle, and every update lands at its end.

ruleset start: boolean; push: push_t; packet: boolean; acts: act_t do
  rule "cycle"
    (!quiet | (!finished() & !start & push = 0 & !packet))
    & forall u: unit_index_t do
        (acting(acts, u) -> applicable(u)) & (quiet -> acting(acts, u) = applicable(u))
      endforall
    & acts < ACT_CHOICES
    & (packet -> packet_possible())
    & (push = 0 | (push < PUSH_CHOICES & queue_count < QUEUE_DEPTH & outstanding < COMMANDS & parser_state = parser_idle)
       | (push = PUSH_CHOICES & parser_state = parser_idle))
  ==>
  var
    act: array [unit_index_t] of boolean;
    next: memory_t;
    port_unit: unit_index_t;
    port_taken: boolean;
    loaded_count: hold_t;
    pushed: boolean;
    entry: entry_t;
    pop: boolean;
    retired: boolean;
    issued: boolean;
    issue_unit: unit_index_t;
    issue_region: region_t;
    release_marked: boolean;
    fence_target: boolean;
    fence_unit: unit_index_t;
    header_taken: boolean;
    parser_writes: boolean;
    new_units: array [unit_index_t] of unit_t;
    was_busy: array [unit_index_t] of boolean;
    offer: boolean;
    finals: hold_t;
    free_region: array [region_t] of boolean;
    packet_region: region_t;
    packet_taken: boolean;
  begin
    for u: unit_index_t do
      act[u] := acting(acts, u);
      was_busy[u] := busy(u);
    endfor;
    finals := 0;
    loaded_count := 0;

    -- the memory that this cycle's slot start makes filling, in the current numbering
    if has_filling then
      next := 1;
    else
      next := 0;
    endif;

    -- context memory port: loading units first, lane 0 first, the parser's write last
    port_taken := false;
    undefine port_unit;
    for u: unit_index_t do
      if !port_taken & loading(u) & !units[u].fence then
        port_taken := true;
        port_unit := u;
      endif;
    endfor;
    parser_writes := !port_taken & (parser_state = parser_write_first | parser_state = parser_write_second);
    header_taken := parser_state = parser_offered & hold = 0;

    -- pass command entering the queue
    offer := push = PUSH_CHOICES;
    pushed := push > 0 & !offer;
    if pushed then
      if push <= 2 * NAMED_MEMORIES then
        entry.kind := kind_cancel;
        entry.memory := (push - 1) / 2;
        entry.release := (push - 1) % 2 = 1;
      else
        entry.kind := kind_reestimate;
        entry.memory := push - 2 * NAMED_MEMORIES - 1;
        entry.release := false;
      endif;
      if slot[entry.memory] = slot_ready then
        entry.fate := fate_issue;
      else
        entry.fate := fate_refused;
      endif;
      if start & entry.memory = next & entry.fate = fate_issue then
        entry.fate := fate_fenced;
      endif;
    else
      undefine entry;
    endif;

    -- dispatcher: one head action a cycle
    pop := false;
    retired := false;
    issued := false;
    release_marked := false;
    undefine issue_unit;
    undefine issue_region;
    if queue_count > 0 then
      if queue[0].fate != fate_issue | (start & queue[0].memory = next) then
        retired := true;
        release_marked := queue[0].release;
      elsif queue[0].kind = kind_cancel & !symbols_valid() then
        retired := true;
      elsif !owner[queue[0].memory].valid then
        if queue[0].kind = kind_cancel then
          for u: unit_index_t do
            if !issued & is_lane(u) & !busy(u) then
              issued := true;
              issue_unit := u;
            endif;
          endfor;
          if issued then
            for r: region_t do
              if regions[r].valid & !regions[r].released then
                issue_region := r;
              endif;
            endfor;
            release_marked := queue[0].release;
          endif;
        elsif !busy(LANES) then
          issued := true;
          issue_unit := LANES;
        endif;
      endif;
      pop := retired | issued;
    endif;
    if retired then
      finals := finals + 1;
      loaded_count := loaded_count + 1;
    endif;

    -- fence: the owner of the memory that starts filling, if its unit is still busy
    fence_target := false;
    undefine fence_unit;
    if start & owner[next].valid then
      if busy(owner[next].unit) then
        fence_target := true;
        fence_unit := owner[next].unit;
      endif;
    endif;

    -- units
    for u: unit_index_t do
      new_units[u] := units[u];
      switch units[u].state
      case unit_idle:
      case unit_load_first, unit_load_second:
        if units[u].fence & !owner[units[u].memory].fenced then
          error "a fence for another memory reached a loading unit";
        endif;
        if units[u].fence then
          loaded_count := loaded_count + 1;
          end_pass(new_units[u], report_fenced);
        elsif port_taken & port_unit = u then
          if parser_state = parser_write_first | parser_state = parser_write_second then
            error "a pass loaded context that is being written";
          endif;
          if units[u].state = unit_load_first then
            new_units[u].state := unit_load_second;
          else
            loaded_count := loaded_count + 1;
            new_units[u].state := unit_run;
          endif;
        endif;
      case unit_run:
        if units[u].fence & !owner[units[u].memory].fenced then
          error "a fence for another memory reached a running unit";
        endif;
        if units[u].fence then
          end_pass(new_units[u], report_fenced);
        elsif is_lane(u) then
          if units[u].request then
            if blocked(u) then
              error "a lane write was refused in a cycle without its fence";
            endif;
            if !regions[units[u].region].valid then
              error "a lane read a region that was freed";
            endif;
            end_pass(new_units[u], report_done);
          elsif act[u] then
            new_units[u].request := true;
          endif;
        else
          if units[u].request then
            if !blocked(u) then
              end_pass(new_units[u], report_estimates);
            endif;
          else
            new_units[u].request := true;
          endif;
        endif;
      case unit_report:
        if act[u] then
          finals := finals + 1;
          new_units[u].state := unit_idle;
        endif;
      endswitch;
      new_units[u].fence := fence_target & fence_unit = u;
    endfor;

    -- symbol stage: a released region is freed once no lane reads it; a packet takes a free region
    for r: region_t do
      free_region[r] := regions[r].released & !region_in_use(r);
    endfor;
    packet_taken := false;
    undefine packet_region;
    if packet & !symbols_valid() then
      for r: region_t do
        if !packet_taken & !regions[r].valid then
          packet_taken := true;
          packet_region := r;
        endif;
      endfor;
    endif;

    -- end of cycle: units
    for u: unit_index_t do
      units[u] := new_units[u];
      if units[u].state = unit_idle then
        idle_unit(u);
      endif;
    endfor;
    if issued then
      units[issue_unit].state := unit_load_first;
      units[issue_unit].memory := queue[0].memory;
      units[issue_unit].request := false;
      if is_lane(issue_unit) then
        units[issue_unit].region := issue_region;
      endif;
    endif;

    -- end of cycle: ownership; an owner whose unit was idle at the start of the cycle is cleared
    for m: memory_t do
      if owner[m].valid then
        if !was_busy[owner[m].unit] then
          owner[m].valid := false;
          undefine owner[m].unit;
          owner[m].fenced := false;
        endif;
      endif;
    endfor;
    if issued then
      owner[queue[0].memory].valid := true;
      owner[queue[0].memory].unit := issue_unit;
      owner[queue[0].memory].fenced := false;
    endif;
    if fence_target then
      owner[next].fenced := true;
    endif;

    -- end of cycle: symbol regions
    if release_marked then
      for r: region_t do
        if regions[r].valid & !regions[r].released then
          regions[r].released := true;
        endif;
      endfor;
    endif;
    for r: region_t do
      if free_region[r] then
        regions[r].valid := false;
        regions[r].released := false;
      endif;
    endfor;
    if packet_taken then
      regions[packet_region].valid := true;
      regions[packet_region].released := false;
    endif;

    -- end of cycle: queue, pop and push together
    if pop then
      for i: queue_index_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        else
          clear_entry(i);
        endif;
      endfor;
      queue_count := queue_count - 1;
    endif;
    if start then
      for i: queue_index_t do
        if i < queue_count then
          if queue[i].memory = next & queue[i].fate = fate_issue then
            queue[i].fate := fate_fenced;
          endif;
        endif;
      endfor;
    endif;
    if pushed then
      queue[queue_count] := entry;
      queue_count := queue_count + 1;
    endif;

    -- end of cycle: parser and context memory
    if parser_writes & parser_state = parser_write_first then
      if unloaded() > 0 then
        error "context written while an earlier pass has not loaded it";
      endif;
      parser_state := parser_write_second;
    elsif parser_writes & parser_state = parser_write_second then
      if unloaded() > 0 then
        error "context written while an earlier pass has not loaded it";
      endif;
      parser_state := parser_idle;
    elsif header_taken then
      parser_state := parser_write_first;
    elsif offer then
      parser_state := parser_offered;
    endif;
    hold := hold + (pushed ? 1 : 0) - loaded_count;
    outstanding := outstanding + (pushed ? 1 : 0) - finals;

    -- end of cycle: slot table
    if start then
      if has_filling then
        slot[0] := slot_ready;
        advance_ring();
      endif;
      slot[0] := slot_filling;
      has_filling := true;
    endif;
  endrule;
endruleset;

-- With the inputs stopped every status word is taken at once, so the cycles are deterministic. A cycle that
-- changes nothing before every command has finished is reported as a deadlock.

rule "environment stops"
  !quiet
==>
begin
  quiet := true;
endrule;

rule "environment resumes"
  quiet & finished()
==>
begin
  quiet := false;
endrule;

-- invariants

invariant "two units never own one memory"
  forall u: unit_index_t do
    forall v: unit_index_t do
      (u != v & busy(u) & busy(v)) -> units[u].memory != units[v].memory
    endforall
  endforall;

invariant "a busy unit is the owner of its memory"
  forall u: unit_index_t do
    busy(u) -> owner[units[u].memory].valid & owner[units[u].memory].unit = u
  endforall;

invariant "an owner is busy on the memory it owns or was idled this cycle"
  forall m: memory_t do
    owner[m].valid -> (!busy(owner[m].unit) | units[owner[m].unit].memory = m)
  endforall;

invariant "an unfenced pass owns a ready memory"
  forall u: unit_index_t do
    (loading(u) | units[u].state = unit_run) & !owner[units[u].memory].fenced
    -> slot[units[u].memory] = slot_ready
  endforall;

invariant "hold count matches the passes that have not loaded"
  hold = unloaded();

invariant "every accepted command is in the queue or a unit until its final status"
  outstanding = commands_held();

invariant "a region being read is valid"
  forall u: unit_index_t do
    forall r: region_t do
      reads_region(u, r) -> regions[r].valid
    endforall
  endforall;

-- situations the run must reach

cover "a command enters in the cycle of its memory's slot start"
  exists i: queue_index_t do i < queue_count & queue[i].fate = fate_fenced endexists;

cover "a lane write is in flight in the cycle of its fence"
  exists u: unit_index_t do is_lane(u) & units[u].request & units[u].fence endexists;

cover "a fence reaches a unit that has finished"
  exists u: unit_index_t do units[u].state = unit_report & units[u].report != report_fenced & units[u].fence endexists;

cover "a unit is fenced while it loads its context"
  exists u: unit_index_t do loading(u) & units[u].fence endexists;

cover "a context write header waits for a load"
  parser_state = parser_offered & hold > 0;

cover "an owner is cleared a cycle after its unit went idle"
  exists m: memory_t do owner[m].valid & !busy(owner[m].unit) endexists;

cover "a full queue"
  queue_count = QUEUE_DEPTH;

cover "two lanes busy"
  forall u: unit_index_t do is_lane(u) -> busy(u) endforall;

cover "a lane and the re-estimator busy"
  busy(0) & busy(LANES);

cover "a released region is still read"
  exists r: region_t do regions[r].released & region_in_use(r) endexists;

cover "all three units busy"
  forall u: unit_index_t do busy(u) endforall;
