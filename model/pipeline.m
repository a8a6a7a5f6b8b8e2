-- Dispatch and broadcast pipeline of the top and one bank, cycle by cycle

const
  BRANCH_TAGS: 2;
  LOAD_TAGS: 2;
  SLOTS: 2;
  ENTRIES: 5;

  -- Seeded faults for the self-check in the Makefile (0 is the design).
  -- 1: validation reads the tag state register alone, with no bypass of the copy
  -- 2: the dispatch stage ignores the copy's clears
  -- 3: the dispatch stage takes out resolutions and the killed tag, not the tags the kill frees
  -- 4: the write registers skip the bank's broadcast registers
  -- 5: a tag turns live when its report is at the port instead of when it is formed
  -- 6: the report stage forms its killed flags one cycle early
  -- 7: a kill frees the tags that its branch masks show at validation, not when it is applied
  -- 8: the drain gets one cycle less than its bound
  -- 9: the free counts for disp_ready keep the tags that the dispatch stage takes
  -- 10: disp_ready reserves nothing for the group accepted in its cycle
  -- 11: the free counts are formed only in cycles with a group in the dispatch stage
  FAULT: 0;

  TAGS: BRANCH_TAGS + LOAD_TAGS;
  NO_TAG: BRANCH_TAGS + LOAD_TAGS;
  STRAY: BRANCH_TAGS + LOAD_TAGS + 1;
  NO_KILL: BRANCH_TAGS;
  GROUPS: 7;
  DRAIN_CYCLES: 9;

type
  tag_t: 0..TAGS - 1;
  branch_t: 0..BRANCH_TAGS - 1;
  slot_t: 0..SLOTS - 1;
  entry_t: scalarset(ENTRIES);
  mask_t: array[tag_t] of boolean;
  branch_mask_t: array[branch_t] of boolean;
  kind_t: enum {op_plain, op_branch, op_load};
  state_t: enum {tag_free, tag_new, tag_live, tag_draining};
  action_t: enum {act_none, act_clear, act_return, act_kill};

  -- doomed, own_kill, waits, pending and after are ghost state for the checks

  -- an accepted operation before the dispatch stage
  accepted_r: record
    valid: boolean;
    kind: kind_t;
    doomed: boolean;
    own_kill: boolean;
  end;

  -- an operation from the dispatch stage on; kind and tag feed the report
  op_r: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    mask: mask_t;
    killed: boolean;
    doomed: boolean;
    waits: mask_t;
    own_kill: boolean;
  end;

  -- resolution and kill input registers
  port_r: record
    res_valid: boolean;
    res_tag: tag_t;
    res_stray: boolean;
    kill_valid: boolean;
    kill_tag: branch_t;
  end;

  -- validated broadcast, held alike in the top's copy and the bank's bc_ registers
  broadcast_r: record
    res_action: action_t;
    res_tag: tag_t;
    kill_action: action_t;
    kill_tag: branch_t;
    kill_frees: mask_t;
  end;

  tag_r: record
    state: state_t;
    branch_mask: branch_mask_t;
    pending: boolean;
    after: mask_t;
  end;

  report_r: record
    valid: boolean;
    tag: tag_t;
    killed: boolean;
  end;

  cluster_r: record
    held: array[tag_t] of boolean;
    last_valid: boolean;
    last_tag: tag_t;
    stray_used: boolean;
  end;

var
  ready: boolean;
  branches_left: 0..BRANCH_TAGS;
  loads_left: 0..LOAD_TAGS;
  accepted: array[slot_t] of accepted_r;
  port: port_r;
  broadcast: broadcast_r;
  tags: array[tag_t] of tag_r;
  dispatched: array[slot_t] of op_r;
  writing: array[slot_t] of op_r;
  entries: array[entry_t] of op_r;
  report: array[slot_t] of report_r;
  cluster: cluster_r;

-- Groups: none, P, B, L, B P, B L, L B (plain, branch, load, slot 0 first).
-- A group holds at most one branch and one load, so a full group is one tag
-- of each kind and SLOTS entries.

function group_kind(g: 0..GROUPS - 1; s: slot_t): kind_t;
begin
  switch g
  case 1:
    if s = 0 then return op_plain; end;
  case 2:
    if s = 0 then return op_branch; end;
  case 3:
    if s = 0 then return op_load; end;
  case 4:
    if s = 0 then return op_branch; else return op_plain; end;
  case 5:
    if s = 0 then return op_branch; else return op_load; end;
  case 6:
    if s = 0 then return op_load; else return op_branch; end;
  end;
  error "no operation in this slot";
end;

function group_valid(g: 0..GROUPS - 1; s: slot_t): boolean;
begin
  return (g >= 1 & s = 0) | (g >= 4 & s = 1);
end;

function is_branch(t: tag_t): boolean;
begin
  return t < BRANCH_TAGS;
end;

function outstanding(s: state_t): boolean;
begin
  return s = tag_new | s = tag_live;
end;

procedure clear_op(var op: op_r);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_accepted(var op: accepted_r);
begin
  undefine op;
  op.valid := false;
end;

procedure release(var state: array[tag_t] of tag_r; t: tag_t);
begin
  state[t].state := tag_free;
  undefine state[t].branch_mask;
  state[t].pending := false;
  undefine state[t].after;
  for u: tag_t do
    if state[u].state != tag_free then
      if is_branch(t) then
        state[u].branch_mask[t] := false;
      end;
      state[u].after[t] := false;
    end;
  end;
end;

-- column clear and kill of one broadcast on one operation
procedure take_broadcast(var op: op_r; b: broadcast_r);
begin
  if op.valid then
    if b.res_action = act_clear then
      op.mask[b.res_tag] := false;
    end;
    if b.kill_action = act_kill & op.mask[b.kill_tag] then
      op.killed := true;
    end;
  end;
end;

-- tag state after the copy is applied
procedure apply_copy(var state: array[tag_t] of tag_r; b: broadcast_r);
var
  freed: mask_t;
begin
  for t: tag_t do
    freed[t] := b.kill_action = act_kill & t != b.kill_tag
                & outstanding(state[t].state);
    if freed[t] then
      if FAULT = 7 then
        freed[t] := b.kill_frees[t];
      else
        freed[t] := state[t].branch_mask[b.kill_tag];
      end;
    end;
  end;
  if b.kill_action = act_kill then
    for t: tag_t do
      if freed[t] then
        if state[t].state = tag_new then
          release(state, t);
        else
          state[t].state := tag_draining;
        end;
      end;
    end;
  end;
  if b.kill_action != act_none then
    release(state, b.kill_tag);
  end;
  if b.res_action != act_none then
    release(state, b.res_tag);
  end;
end;

startstate
begin
  ready := true;
  branches_left := BRANCH_TAGS;
  loads_left := LOAD_TAGS;
  for s: slot_t do
    clear_accepted(accepted[s]);
    clear_op(dispatched[s]);
    clear_op(writing[s]);
    undefine report[s];
    report[s].valid := false;
  end;
  for e: entry_t do
    clear_op(entries[e]);
  end;
  undefine port;
  port.res_valid := false;
  port.kill_valid := false;
  undefine broadcast;
  broadcast.res_action := act_none;
  broadcast.kill_action := act_none;
  for t: tag_t do
    tags[t].state := tag_free;
    undefine tags[t].branch_mask;
    tags[t].pending := false;
    undefine tags[t].after;
  end;
  undefine cluster;
  for t: tag_t do
    cluster.held[t] := false;
  end;
  cluster.last_valid := false;
  cluster.stray_used := false;
end;

-- One clock cycle. The inputs are rename's group, the cluster's resolution
-- (a held tag, or a repeat of its last return) and its kill. The bank frees
-- every safe entry at once: a safe entry carries no tag, so holding it back
-- would only lower disp_ready.

procedure cycle(g: 0..GROUPS - 1; r: 0..STRAY; k: 0..NO_KILL);
var
  next_tags: array[tag_t] of tag_r;
  view: array[tag_t] of tag_r;
  next_broadcast: broadcast_r;
  next_accepted: array[slot_t] of accepted_r;
  next_dispatched: array[slot_t] of op_r;
  next_writing: array[slot_t] of op_r;
  next_report: array[slot_t] of report_r;
  next_port: port_r;
  op: op_r;
  was_free: array[entry_t] of boolean;
  captured: mask_t;
  waiting: mask_t;
  placed: boolean;
  found: boolean;
  free_error: boolean;
  t: tag_t;
  free_branches: 0..TAGS;
  free_loads: 0..TAGS;
  stage_branches: 0..SLOTS;
  stage_loads: 0..SLOTS;
  reserve: 0..1;
  used: 0..ENTRIES + 3 * SLOTS;
begin
  -- copy of the last broadcast into the tag state
  next_tags := tags;
  apply_copy(next_tags, broadcast);

  -- validation of the input registers
  if FAULT = 1 then
    view := tags;
  else
    view := next_tags;
  end;
  undefine next_broadcast;
  next_broadcast.res_action := act_none;
  next_broadcast.kill_action := act_none;
  if port.kill_valid then
    next_broadcast.kill_tag := port.kill_tag;
    if view[port.kill_tag].state = tag_live then
      next_broadcast.kill_action := act_kill;
      if FAULT = 7 then
        for u: tag_t do
          next_broadcast.kill_frees[u] := outstanding(view[u].state) & u != port.kill_tag;
          if next_broadcast.kill_frees[u] then
            next_broadcast.kill_frees[u] := view[u].branch_mask[port.kill_tag];
          end;
        end;
      end;
    elsif view[port.kill_tag].state = tag_draining then
      next_broadcast.kill_action := act_return;
    else
      error "kill of a free or new tag";
    end;
  end;
  if port.res_valid then
    t := port.res_tag;
    free_error := false;
    if port.kill_valid & t = port.kill_tag then
      -- taken as the kill
    elsif next_broadcast.kill_action = act_kill & outstanding(view[t].state)
          & view[t].branch_mask[port.kill_tag] then
      next_broadcast.res_action := act_return;
    elsif view[t].state = tag_free | view[t].state = tag_new then
      free_error := true;
    elsif view[t].state = tag_live then
      next_broadcast.res_action := act_clear;
    else
      next_broadcast.res_action := act_return;
    end;
    if next_broadcast.res_action != act_none then
      next_broadcast.res_tag := t;
    end;
    if port.res_stray then
      assert free_error "repeated resolution not ignored as a resolution of a free tag";
    else
      assert !free_error "resolution of a free or new tag";
    end;
  end;

  -- wire stage: bank write registers take the bank's broadcast registers,
  -- and the report stage forms the killed flags from the copy
  for s: slot_t do
    op := dispatched[s];
    if FAULT != 4 then
      take_broadcast(op, broadcast);
    end;
    undefine next_report[s];
    next_report[s].valid := false;
    if op.valid & op.kind != op_plain then
      next_report[s].valid := true;
      next_report[s].tag := op.tag;
      next_report[s].killed := op.killed;
      if FAULT = 6 & next_broadcast.kill_action = act_kill then
        next_report[s].killed := op.killed | op.mask[next_broadcast.kill_tag];
      end;
      assert next_report[s].killed = op.own_kill "res_alloc_killed disagrees with the acceptance cycle of the kill";
      if next_report[s].killed then
        assert next_tags[op.tag].state = tag_free "tag reported killed is not free";
      elsif FAULT != 5 then
        assert next_tags[op.tag].state = tag_new "reported tag is not new";
        next_tags[op.tag].state := tag_live;
      end;
    end;
    if op.valid then
      undefine op.kind;
      undefine op.tag;
      undefine op.own_kill;
    end;
    next_writing[s] := op;
  end;
  if FAULT = 5 then
    for s: slot_t do
      if report[s].valid & !report[s].killed then
        if next_tags[report[s].tag].state = tag_new then
          next_tags[report[s].tag].state := tag_live;
        end;
      end;
    end;
  end;

  -- entry table: free the safe entries, then take the broadcast
  for e: entry_t do
    was_free[e] := !entries[e].valid;
    if entries[e].valid then
      if entries[e].killed | forall u: tag_t do !entries[e].mask[u] end then
        assert entries[e].killed = entries[e].doomed "kill reached the wrong operations";
        assert entries[e].killed | forall u: tag_t do !entries[e].waits[u] end
          "freed before an older branch or load resolved";
        clear_op(entries[e]);
      end;
    end;
    take_broadcast(entries[e], broadcast);
  end;

  -- write cycle: the write registers take the current broadcast
  for s: slot_t do
    if writing[s].valid then
      op := writing[s];
      take_broadcast(op, broadcast);
      placed := false;
      for e: entry_t do
        if !placed & was_free[e] then
          entries[e] := op;
          was_free[e] := false;
          placed := true;
        end;
      end;
      assert placed "no free entry for a write";
    end;
  end;

  -- dispatch stage: masks from the outstanding set less the copy's clears
  for u: tag_t do
    if FAULT = 2 then
      captured[u] := outstanding(tags[u].state);
    elsif FAULT = 3 then
      captured[u] := outstanding(tags[u].state)
                     & !(broadcast.res_action != act_none & broadcast.res_tag = u)
                     & !(broadcast.kill_action != act_none & broadcast.kill_tag = u);
    else
      captured[u] := outstanding(next_tags[u].state);
    end;
    waiting[u] := tags[u].pending;
  end;
  for s: slot_t do
    undefine next_dispatched[s];
    next_dispatched[s].valid := false;
    if accepted[s].valid then
      op.valid := true;
      op.kind := accepted[s].kind;
      op.mask := captured;
      op.killed := false;
      op.doomed := accepted[s].doomed;
      op.waits := waiting;
      op.own_kill := accepted[s].own_kill;
      undefine op.tag;
      if op.kind != op_plain then
        found := false;
        for u: tag_t do
          if !found & (is_branch(u) = (op.kind = op_branch))
             & tags[u].state = tag_free & next_tags[u].state = tag_free then
            found := true;
            t := u;
          end;
        end;
        assert found "no free tag at the dispatch stage";
        next_tags[t].state := tag_new;
        for b: branch_t do
          next_tags[t].branch_mask[b] := captured[b];
        end;
        next_tags[t].pending := !op.doomed;
        next_tags[t].after := waiting;
        op.tag := t;
        captured[t] := true;
        waiting[t] := !op.doomed;
      end;
      next_dispatched[s] := op;
    end;
  end;

  -- rename's group into the input registers
  for s: slot_t do
    clear_accepted(next_accepted[s]);
    if g != 0 & group_valid(g, s) then
      next_accepted[s].valid := true;
      next_accepted[s].kind := group_kind(g, s);
      next_accepted[s].doomed := false;
      next_accepted[s].own_kill := false;
    end;
  end;

  -- cluster's resolution and kill into the input registers
  undefine next_port;
  next_port.res_valid := false;
  next_port.kill_valid := false;
  if r = STRAY then
    next_port.res_valid := true;
    next_port.res_tag := cluster.last_tag;
    next_port.res_stray := true;
    cluster.stray_used := true;
  elsif r != NO_TAG then
    next_port.res_valid := true;
    next_port.res_tag := r;
    next_port.res_stray := false;
  end;
  cluster.last_valid := false;
  undefine cluster.last_tag;
  if k != NO_KILL then
    next_port.kill_valid := true;
    next_port.kill_tag := k;
  end;

  -- ghost: a kill at the port dooms every operation accepted by now that is
  -- younger than the branch
  if k != NO_KILL then
    if next_tags[k].pending then
      for s: slot_t do
        if next_dispatched[s].valid & next_dispatched[s].waits[k] then
          next_dispatched[s].doomed := true;
        end;
        if next_writing[s].valid & next_writing[s].waits[k] then
          next_writing[s].doomed := true;
        end;
        if next_accepted[s].valid then
          next_accepted[s].doomed := true;
          next_accepted[s].own_kill := true;
        end;
      end;
      for e: entry_t do
        if entries[e].valid & entries[e].waits[k] then
          entries[e].doomed := true;
        end;
      end;
      for u: tag_t do
        if next_tags[u].pending & next_tags[u].after[k] then
          next_tags[u].pending := false;
        end;
      end;
      next_tags[k].pending := false;
    end;
  end;

  -- ghost: a resolution at the port ends every wait on its tag
  if r < NO_TAG then
    next_tags[r].pending := false;
    for u: tag_t do
      if next_tags[u].state != tag_free then
        next_tags[u].after[r] := false;
      end;
    end;
    for s: slot_t do
      if next_dispatched[s].valid then
        next_dispatched[s].waits[r] := false;
      end;
      if next_writing[s].valid then
        next_writing[s].waits[r] := false;
      end;
    end;
    for e: entry_t do
      if entries[e].valid then
        entries[e].waits[r] := false;
      end;
    end;
  end;

  -- cluster: returns leave its hold, reports on the port join it
  if r < NO_TAG then
    cluster.held[r] := false;
    cluster.last_valid := true;
    cluster.last_tag := r;
  end;
  if k != NO_KILL then
    if cluster.held[k] then
      cluster.last_valid := true;
      cluster.last_tag := k;
    end;
    cluster.held[k] := false;
  end;
  for s: slot_t do
    if report[s].valid & !report[s].killed then
      assert !cluster.held[report[s].tag] "report of a tag the cluster still holds";
      cluster.held[report[s].tag] := true;
    end;
  end;

  -- disp_ready: the free counts formed in the cycle before, less the group
  -- in the dispatch stage, must leave a full group, and one more when a
  -- group is accepted in this cycle, whatever that group holds
  stage_branches := 0;
  stage_loads := 0;
  for s: slot_t do
    if accepted[s].valid & accepted[s].kind = op_branch then
      stage_branches := stage_branches + 1;
    elsif accepted[s].valid & accepted[s].kind = op_load then
      stage_loads := stage_loads + 1;
    end;
  end;
  reserve := (g != 0 & FAULT != 10) ? 1 : 0;
  used := 0;
  for s: slot_t do
    if next_accepted[s].valid then
      used := used + 1;
    end;
    if next_dispatched[s].valid then
      used := used + 1;
    end;
    if next_writing[s].valid then
      used := used + 1;
    end;
  end;
  for e: entry_t do
    if entries[e].valid then
      used := used + 1;
    end;
  end;
  ready := branches_left >= stage_branches + 1 + reserve
           & loads_left >= stage_loads + 1 + reserve
           & used + SLOTS <= ENTRIES;

  -- free counts for the next cycle: the free tags and those that the copy
  -- releases, less the dispatch stage's take
  if FAULT != 11 | exists s: slot_t do accepted[s].valid end then
    free_branches := 0;
    free_loads := 0;
    for u: tag_t do
      if tags[u].state = tag_free
         | (broadcast.res_action != act_none & broadcast.res_tag = u)
         | (broadcast.kill_action != act_none & broadcast.kill_tag = u) then
        if is_branch(u) then
          free_branches := free_branches + 1;
        else
          free_loads := free_loads + 1;
        end;
      end;
    end;
    if FAULT != 9 then
      free_branches := free_branches - stage_branches;
      free_loads := free_loads - stage_loads;
    end;
    branches_left := free_branches;
    loads_left := free_loads;
  end;

  tags := next_tags;
  broadcast := next_broadcast;
  accepted := next_accepted;
  dispatched := next_dispatched;
  writing := next_writing;
  report := next_report;
  port := next_port;
end;

function quiet(): boolean;
begin
  return (forall s: slot_t do
            !accepted[s].valid & !dispatched[s].valid & !writing[s].valid
          end)
         & (forall e: entry_t do !entries[e].valid end)
         & (forall t: tag_t do tags[t].state = tag_free end);
end;

ruleset g: 0..GROUPS - 1; r: 0..STRAY; k: 0..NO_KILL do
  rule "cycle"
    (g = 0 | ready)
    & (r = NO_TAG | r = STRAY | cluster.held[r])
    & (r != STRAY | (cluster.last_valid & !cluster.stray_used))
    & (k = NO_KILL | cluster.held[k])
  ==>
  begin
    cycle(g, r, k);
  end;
end;

-- Deadlock: from every state, rename stopping, the cluster returning its
-- tags one a cycle and the bank freeing every safe entry must empty the
-- window and free every tag within DRAIN_CYCLES, and disp_ready must be
-- high two cycles later. The state is restored, so this rule adds no state.
rule "drain"
  true
==>
var
  saved_ready: boolean;
  saved_branches_left: 0..BRANCH_TAGS;
  saved_loads_left: 0..LOAD_TAGS;
  saved_accepted: array[slot_t] of accepted_r;
  saved_port: port_r;
  saved_broadcast: broadcast_r;
  saved_tags: array[tag_t] of tag_r;
  saved_dispatched: array[slot_t] of op_r;
  saved_writing: array[slot_t] of op_r;
  saved_entries: array[entry_t] of op_r;
  saved_report: array[slot_t] of report_r;
  saved_cluster: cluster_r;
  r: 0..STRAY;
begin
  saved_ready := ready;
  saved_branches_left := branches_left;
  saved_loads_left := loads_left;
  saved_accepted := accepted;
  saved_port := port;
  saved_broadcast := broadcast;
  saved_tags := tags;
  saved_dispatched := dispatched;
  saved_writing := writing;
  saved_entries := entries;
  saved_report := report;
  saved_cluster := cluster;

  for c: 1..DRAIN_CYCLES - (FAULT = 8 ? 1 : 0) do
    r := NO_TAG;
    for t: tag_t do
      if r = NO_TAG & cluster.held[t] then
        r := t;
      end;
    end;
    cycle(0, r, NO_KILL);
  end;
  assert quiet() "window does not drain";
  for c: 1..2 do
    cycle(0, NO_TAG, NO_KILL);
  end;
  assert ready "disp_ready stays low with the window empty";

  ready := saved_ready;
  branches_left := saved_branches_left;
  loads_left := saved_loads_left;
  accepted := saved_accepted;
  port := saved_port;
  broadcast := saved_broadcast;
  tags := saved_tags;
  dispatched := saved_dispatched;
  writing := saved_writing;
  entries := saved_entries;
  report := saved_report;
  cluster := saved_cluster;
end;

-- ownership

invariant "cluster holds only live or draining tags"
  forall t: tag_t do
    cluster.held[t] -> (tags[t].state = tag_live | tags[t].state = tag_draining)
  end;

invariant "a waited-on tag is new or live"
  forall t: tag_t do
    tags[t].pending -> outstanding(tags[t].state)
  end;

-- data

invariant "no operation keeps a tag that is free or draining"
  forall s: slot_t do
    (dispatched[s].valid & !dispatched[s].killed ->
      forall t: tag_t do dispatched[s].mask[t] -> outstanding(tags[t].state) end)
    & (writing[s].valid & !writing[s].killed ->
      forall t: tag_t do writing[s].mask[t] -> outstanding(tags[t].state) end)
  end
  & forall e: entry_t do
    entries[e].valid & !entries[e].killed ->
      forall t: tag_t do entries[e].mask[t] -> outstanding(tags[t].state) end
  end;

invariant "masks hold every unresolved older tag"
  forall s: slot_t do
    (dispatched[s].valid & !dispatched[s].killed ->
      forall t: tag_t do dispatched[s].waits[t] -> dispatched[s].mask[t] end)
    & (writing[s].valid & !writing[s].killed ->
      forall t: tag_t do writing[s].waits[t] -> writing[s].mask[t] end)
  end
  & forall e: entry_t do
    entries[e].valid & !entries[e].killed ->
      forall t: tag_t do entries[e].waits[t] -> entries[e].mask[t] end
  end;

-- order

invariant "killed only when doomed"
  forall s: slot_t do
    (dispatched[s].valid & dispatched[s].killed -> dispatched[s].doomed)
    & (writing[s].valid & writing[s].killed -> writing[s].doomed)
  end
  & forall e: entry_t do
    entries[e].valid & entries[e].killed -> entries[e].doomed
  end;

-- scenarios that must be reached

cover "tag reported killed in its own acceptance cycle"
  exists s: slot_t do report[s].valid & report[s].killed end;

cover "tag reported live two cycles after the kill, drained by it"
  broadcast.kill_action = act_kill
  & exists s: slot_t do
    report[s].valid & !report[s].killed & tags[report[s].tag].state = tag_live
    & tags[report[s].tag].branch_mask[broadcast.kill_tag]
  end;

cover "return of a tag the copy's kill is draining"
  port.res_valid & !port.res_stray & broadcast.kill_action = act_kill
  & tags[port.res_tag].state = tag_live;

cover "repeated resolution at the port"
  port.res_valid & port.res_stray;

cover "an operation in every stage"
  (exists s: slot_t do accepted[s].valid end)
  & (exists s: slot_t do dispatched[s].valid end)
  & (exists s: slot_t do writing[s].valid end)
  & (exists e: entry_t do entries[e].valid end);
