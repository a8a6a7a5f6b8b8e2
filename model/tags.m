-- Tag, mask, resolution and kill messages between the top and the execution cluster

const
  BRANCH_TAGS: 2;
  LOAD_TAGS: 1;
  OPERATIONS: 3;
  DRAIN_STEPS: 3;

  TAGS: BRANCH_TAGS + LOAD_TAGS;
  NO_TAG: BRANCH_TAGS + LOAD_TAGS;
  NO_KILL: BRANCH_TAGS;

  -- Seeded faults for the self-check in the Makefile (0 is the design).
  -- 1: a release leaves its column in the per-tag branch masks
  -- 2: dispatch captures draining tags
  -- 3: a kill turns new tags draining instead of free
  -- 4: the cluster's stale resolution may come after a second reuse
  -- 5: a kill leaves carriers of the killed tag unkilled
  -- 6: the drain gets one step less than its bound
  FAULT: 0;

type
  tag_t: 0..TAGS - 1;
  branch_t: 0..BRANCH_TAGS - 1;
  op_t: scalarset(OPERATIONS);
  mask_t: array[tag_t] of boolean;
  branch_mask_t: array[branch_t] of boolean;
  state_t: enum {tag_free, tag_new, tag_live, tag_draining};

  -- top tag state, with the ghost order of its owner
  tag_r: record
    state: state_t;
    gen: boolean;
    branch_mask: branch_mask_t;
    pending: boolean;
    after: mask_t;
  end;

  -- one operation in the window, with the ghost view of what it waits on
  op_r: record
    valid: boolean;
    mask: mask_t;
    killed: boolean;
    doomed: boolean;
    waits: mask_t;
  end;

  -- cluster side: tags it must return, and one stale resolution it may still send
  cluster_r: record
    held: array[tag_t] of boolean;
    held_gen: array[tag_t] of boolean;
    stale_valid: boolean;
    stale_tag: tag_t;
    stale_gen: boolean;
    stale_reuses: 0..2;
  end;

var
  tags: array[tag_t] of tag_r;
  ops: array[op_t] of op_r;
  cluster: cluster_r;

-- helpers

function is_branch(t: tag_t): boolean;
begin
  return t < BRANCH_TAGS;
end;

function outstanding(t: tag_t): boolean;
begin
  if FAULT = 2 & tags[t].state = tag_draining then
    return true;
  end;
  return tags[t].state = tag_new | tags[t].state = tag_live;
end;

function window_empty(): boolean;
begin
  return forall o: op_t do !ops[o].valid end;
end;

procedure clear_op(o: op_t);
begin
  ops[o].valid := false;
  undefine ops[o].mask;
  undefine ops[o].killed;
  undefine ops[o].doomed;
  undefine ops[o].waits;
end;

-- A release clears the tag's column in every per-tag branch mask, so a
-- later kill of the reused tag cannot reach older tags.
procedure release(t: tag_t);
begin
  tags[t].state := tag_free;
  undefine tags[t].branch_mask;
  tags[t].pending := false;
  undefine tags[t].after;
  if is_branch(t) & FAULT != 1 then
    for u: tag_t do
      if tags[u].state != tag_free then
        tags[u].branch_mask[t] := false;
      end;
    end;
  end;
  for u: tag_t do
    if tags[u].state != tag_free then
      tags[u].after[t] := false;
    end;
  end;
end;

-- ghost: the owner's branch or load has resolved
procedure ghost_resolved(t: tag_t);
begin
  tags[t].pending := false;
  for o: op_t do
    if ops[o].valid then
      ops[o].waits[t] := false;
    end;
  end;
  for u: tag_t do
    if tags[u].state != tag_free then
      tags[u].after[t] := false;
    end;
  end;
end;

-- ghost: a mispredict of the owner of k dooms every younger operation
procedure ghost_killed(k: tag_t);
begin
  if tags[k].pending then
    for o: op_t do
      if ops[o].valid & ops[o].waits[k] then
        ops[o].doomed := true;
      end;
    end;
    for u: tag_t do
      if tags[u].pending & tags[u].after[k] then
        tags[u].pending := false;
      end;
    end;
    tags[k].pending := false;
  end;
end;

-- column clear of a resolution
procedure resolve(t: tag_t);
begin
  for o: op_t do
    if ops[o].valid then
      ops[o].mask[t] := false;
    end;
  end;
  ghost_resolved(t);
  release(t);
end;

-- kill of a live branch tag
procedure kill(k: branch_t);
begin
  for o: op_t do
    if ops[o].valid & ops[o].mask[k] & FAULT != 5 then
      ops[o].killed := true;
    end;
  end;
  ghost_killed(k);
  for u: tag_t do
    if u != k & tags[u].state != tag_free then
      if tags[u].branch_mask[k] then
        if tags[u].state = tag_new & FAULT != 3 then
          release(u);
        elsif tags[u].state = tag_new | tags[u].state = tag_live then
          tags[u].state := tag_draining;
        end;
      end;
    end;
  end;
  release(k);
end;

-- dispatch captures the outstanding tags; a branch or load takes tag t
procedure dispatch(o: op_t; takes_tag: boolean; t: tag_t);
begin
  ops[o].valid := true;
  ops[o].killed := false;
  ops[o].doomed := false;
  for u: tag_t do
    ops[o].mask[u] := outstanding(u);
    ops[o].waits[u] := tags[u].pending;
  end;
  if takes_tag then
    tags[t].state := tag_new;
    tags[t].gen := !tags[t].gen;
    for b: branch_t do
      tags[t].branch_mask[b] := ops[o].mask[b];
    end;
    tags[t].after := ops[o].waits;
    tags[t].pending := true;
    if cluster.stale_valid & cluster.stale_tag = t & cluster.stale_reuses < 2 then
      cluster.stale_reuses := cluster.stale_reuses + 1;
    end;
  end;
end;

startstate
begin
  for t: tag_t do
    tags[t].state := tag_free;
    tags[t].gen := false;
    undefine tags[t].branch_mask;
    tags[t].pending := false;
    undefine tags[t].after;
    cluster.held[t] := false;
    undefine cluster.held_gen[t];
  end;
  for o: op_t do
    clear_op(o);
  end;
  cluster.stale_valid := false;
  undefine cluster.stale_tag;
  undefine cluster.stale_gen;
  undefine cluster.stale_reuses;
end;

-- dispatch

ruleset o: op_t do
  rule "dispatch plain operation"
    !ops[o].valid
  ==>
  begin
    dispatch(o, false, 0);
  end;

  ruleset t: tag_t do
    rule "dispatch branch or load"
      !ops[o].valid & tags[t].state = tag_free
    ==>
    begin
      dispatch(o, true, t);
    end;
  end;
end;

-- allocation report

procedure report(t: tag_t);
begin
  assert !cluster.held[t] "report of a tag the cluster still holds";
  tags[t].state := tag_live;
  cluster.held[t] := true;
  cluster.held_gen[t] := tags[t].gen;
end;

ruleset t: tag_t do
  rule "report allocation"
    tags[t].state = tag_new
  ==>
  begin
    report(t);
  end;
end;

-- resolution port and kill port in one cycle

procedure port_cycle(r: 0..NO_TAG; k: 0..NO_KILL);
var
  returned: boolean;
begin
  -- kill first, so that a resolution of a tag the kill frees finds it draining
  if k != NO_KILL then
    assert tags[k].gen = cluster.held_gen[k] "kill with a stale generation";
    switch tags[k].state
    case tag_live:
      kill(k);
    case tag_draining:
      release(k);
    else
      error "kill of a free or new tag";
    end;
    cluster.held[k] := false;
    undefine cluster.held_gen[k];
  end;

  if r != NO_TAG & (k = NO_KILL | r != k) then
    assert tags[r].gen = cluster.held_gen[r] "resolution with a stale generation";
    returned := tags[r].state = tag_draining;
    switch tags[r].state
    case tag_live:
      resolve(r);
    case tag_draining:
      release(r);
    else
      error "resolution of a free or new tag";
    end;
    -- a load returned from draining may still have its data return
    if returned & !is_branch(r) & !cluster.stale_valid then
      cluster.stale_valid := true;
      cluster.stale_tag := r;
      cluster.stale_gen := tags[r].gen;
      cluster.stale_reuses := 0;
    end;
  end;
  if r != NO_TAG then
    cluster.held[r] := false;
    undefine cluster.held_gen[r];
  end;
end;

ruleset r: 0..NO_TAG; k: 0..NO_KILL do
  rule "resolution and kill"
    (r = NO_TAG | cluster.held[r])
    & (k = NO_KILL | cluster.held[k])
    & (r != NO_TAG | k != NO_KILL)
  ==>
  begin
    port_cycle(r, k);
  end;
end;

-- A load killed while waiting may see its data return after its tag was
-- returned. Its resolution must be ignored: as free_error while the tag is
-- free or new, as gen_error after one reuse. The generation bit cannot tell
-- a second reuse apart, so the cluster must not send it that late (fault 4
-- lets it).
rule "stale resolution"
  cluster.stale_valid & (cluster.stale_reuses < 2 | FAULT = 4)
==>
var
  t: tag_t;
begin
  t := cluster.stale_tag;
  if (tags[t].state = tag_live | tags[t].state = tag_draining)
     & tags[t].gen = cluster.stale_gen then
    error "stale resolution taken for the tag's next owner";
  end;
  cluster.stale_valid := false;
  undefine cluster.stale_tag;
  undefine cluster.stale_gen;
  undefine cluster.stale_reuses;
end;

rule "stale resolution dropped"
  cluster.stale_valid
==>
begin
  cluster.stale_valid := false;
  undefine cluster.stale_tag;
  undefine cluster.stale_gen;
  undefine cluster.stale_reuses;
end;

-- free

function safe(o: op_t): boolean;
begin
  return ops[o].valid
         & (ops[o].killed | forall t: tag_t do !ops[o].mask[t] end);
end;

procedure free(o: op_t);
begin
  assert ops[o].killed = ops[o].doomed "kill reached the wrong operations";
  assert ops[o].killed | forall t: tag_t do !ops[o].waits[t] end
    "freed before an older branch or load resolved";
  clear_op(o);
end;

ruleset o: op_t do
  rule "free operation"
    safe(o)
  ==>
  begin
    free(o);
  end;
end;

-- Deadlock: from every state, dispatch stopping, every new tag reported,
-- the cluster returning one tag a step and every safe operation freed must
-- empty the window and free every tag within DRAIN_STEPS. The state is
-- restored, so this rule adds no state.
rule "drain"
  true
==>
var
  saved_tags: array[tag_t] of tag_r;
  saved_ops: array[op_t] of op_r;
  saved_cluster: cluster_r;
  r: 0..NO_TAG;
begin
  saved_tags := tags;
  saved_ops := ops;
  saved_cluster := cluster;

  for step: 1..DRAIN_STEPS - (FAULT = 6 ? 1 : 0) do
    for t: tag_t do
      if tags[t].state = tag_new then
        report(t);
      end;
    end;
    r := NO_TAG;
    for t: tag_t do
      if r = NO_TAG & cluster.held[t] then
        r := t;
      end;
    end;
    if r != NO_TAG then
      port_cycle(r, NO_KILL);
    end;
    for o: op_t do
      if safe(o) then
        free(o);
      end;
    end;
  end;
  assert window_empty() & forall t: tag_t do tags[t].state = tag_free end
    "window does not drain";

  tags := saved_tags;
  ops := saved_ops;
  cluster := saved_cluster;
end;

-- ownership

invariant "cluster holds exactly the live and draining tags"
  forall t: tag_t do
    (cluster.held[t] = (tags[t].state = tag_live | tags[t].state = tag_draining))
    & (cluster.held[t] -> cluster.held_gen[t] = tags[t].gen)
  end;

invariant "a waited-on tag is new or live"
  forall t: tag_t do
    tags[t].pending -> (tags[t].state = tag_new | tags[t].state = tag_live)
  end;

-- data

invariant "mask holds every unresolved older tag"
  forall o: op_t do
    (ops[o].valid & !ops[o].killed) ->
      forall t: tag_t do ops[o].waits[t] -> ops[o].mask[t] end
  end;

invariant "no mask bit of a free or draining tag"
  forall o: op_t do
    (ops[o].valid & !ops[o].killed) ->
      forall t: tag_t do
        ops[o].mask[t] -> (tags[t].state = tag_new | tags[t].state = tag_live)
      end
  end;

invariant "per-tag branch mask holds every unresolved older branch"
  forall t: tag_t do
    tags[t].pending ->
      forall b: branch_t do tags[t].after[b] -> tags[t].branch_mask[b] end
  end;

-- order

invariant "killed only when doomed"
  forall o: op_t do
    (ops[o].valid & ops[o].killed) -> ops[o].doomed
  end;

-- scenarios that must be reached

cover "kill drains a live younger tag"
  exists t: tag_t do tags[t].state = tag_draining end;

cover "stale resolution after one reuse"
  cluster.stale_valid & cluster.stale_reuses = 1
  & tags[cluster.stale_tag].state = tag_live;

cover "three operations in flight"
  forall o: op_t do ops[o].valid end;
