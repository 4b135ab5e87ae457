-- Dispatcher, partition command queues, depth-tile cache, L2 and ROB as agents
-- that exchange messages, at the smallest size where requests collide.

const
  PARTS: 2;
  KEYS: 2;
  LINES: 3;
  TILE_LINES: 2;
  WAYS: 2;
  IDS: 2;
  SLOTS: 3;
  QDEPTH: 2;

  -- fault injection for make faults, 0 in the checked model
  FAULT: 0;

type
  part_t: 0..PARTS-1;
  part_or_none_t: 0..PARTS;
  key_t: 0..KEYS-1;
  line_t: 0..LINES-1;
  index_t: 0..TILE_LINES-1;
  index_count_t: 0..TILE_LINES;
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  id_t: 0..IDS-1;
  id_or_none_t: 0..IDS;
  slot_t: 0..SLOTS-1;
  count_t: 0..QDEPTH;
  position_t: 0..QDEPTH-1;
  rank_t: 0..PARTS-1;

  -- dispatcher
  entry_state_t: enum { E_EMPTY, E_LOADING, E_HELD };
  entry_t: record
    state: entry_state_t;
    key: key_t;
    err: boolean;
    count: count_t;
    loads: count_t;
    rank: rank_t;
  end;

  port_t: record
    valid: boolean;
    key: key_t;
    fresh: boolean;
  end;

  -- partition
  command_kind_t: enum { C_QUAD, C_LOAD };
  command_stage_t: enum { S_QUEUED, S_ISSUED, S_LOADING };
  command_t: record
    kind: command_kind_t;
    stage: command_stage_t;
    key: key_t;
    slot: slot_t;
    fresh: boolean;
  end;

  partition_t: record
    cmds: array [position_t] of command_t;
    n: count_t;
    sticky: boolean;
    win: boolean;
    bank_key: key_t;
    bank_written: array [index_t] of boolean;
    bank_fresh: boolean;
    bank_bad: boolean;
  end;

  -- cache
  way_entry_t: record
    valid: boolean;
    busy: boolean;
    line: line_t;
    fresh: boolean;
    bad: boolean;
  end;

  miss_t: record
    busy: boolean;
    line: line_t;
    way: way_t;
    owner: part_t;
    index: index_t;
  end;

  tile_load_t: record
    active: boolean;
    key: key_t;
    done: index_count_t;
  end;

  l2_entry_t: record
    busy: boolean;
    line: line_t;
    fresh: boolean;
    old: boolean;
  end;

  -- reorder buffer
  rob_state_t: enum { R_FREE, R_ALLOC, R_DONE };

var
  port: port_t;
  disp: array [part_t] of entry_t;
  part: array [part_t] of partition_t;

  way: array [way_t] of way_entry_t;
  lru_way: way_t;
  miss: array [id_t] of miss_t;
  tload: array [part_t] of tile_load_t;
  walk_busy: boolean;
  walk_part: part_t;
  walk_index: index_t;
  draining: boolean;
  tags_cleared: boolean;

  l2: array [id_t] of l2_entry_t;

  -- slots are numbered from the head, which keeps the state space small
  rob: array [slot_t] of rob_state_t;
  rob_count: 0..SLOTS;

  inval_pending: boolean;
  error_spent: boolean;


-- tile k covers lines k and k+1, so neighbouring tiles share a line
function TileLine(k: key_t; i: index_t): line_t;
begin
  return (k + i) % LINES;
end;


-- dispatcher choices

function Holder(p: part_t; k: key_t): boolean;
begin
  return disp[p].state != E_EMPTY & disp[p].key = k & !disp[p].err;
end;

function HasHolder(k: key_t): boolean;
begin
  return exists p: part_t do Holder(p, k) end;
end;

function Target(k: key_t): part_or_none_t;
var best: part_or_none_t;
begin
  best := PARTS;
  for p: part_t do
    if Holder(p, k) & disp[p].state = E_HELD & disp[p].count < QDEPTH then
      if best = PARTS then
        best := p;
      elsif disp[p].count < disp[best].count then
        best := p;
      end;
    end;
  end;
  if best != PARTS then
    return best;
  end;
  for p: part_t do
    if Holder(p, k) & disp[p].state = E_LOADING & disp[p].count < QDEPTH then
      if best = PARTS then
        best := p;
      elsif disp[p].count < disp[best].count then
        best := p;
      end;
    end;
  end;
  return best;
end;

function Victim(): part_t;
begin
  for p: part_t do
    if disp[p].state = E_EMPTY | disp[p].err then
      return p;
    end;
  end;
  for p: part_t do
    if disp[p].rank = PARTS - 1 then
      return p;
    end;
  end;
  error "no least recently used partition";
  return 0;
end;

function CopyTarget(): part_or_none_t;
begin
  for p: part_t do
    if disp[p].count = 0 then
      return p;
    end;
  end;
  return PARTS;
end;

procedure Touch(p: part_t);
begin
  for r: part_t do
    if disp[r].rank < disp[p].rank then
      disp[r].rank := disp[r].rank + 1;
    end;
  end;
  disp[p].rank := 0;
end;

-- the banks' contents are dropped from the state once no entry can reach them
procedure ForgetBanks(p: part_t);
begin
  undefine part[p].bank_key;
  undefine part[p].bank_fresh;
  undefine part[p].bank_bad;
  for i: index_t do
    part[p].bank_written[i] := false;
  end;
end;

procedure EmptyIfDone(p: part_t);
begin
  if disp[p].err & disp[p].count = 0 then
    disp[p].state := E_EMPTY;
    undefine disp[p].key;
    disp[p].err := false;
    ForgetBanks(p);
  end;
end;


-- partition command queue

procedure Append(p: part_t; c: command_t);
begin
  if part[p].n = QDEPTH then
    error "command into a full partition queue";
  end;
  part[p].cmds[part[p].n] := c;
  part[p].n := part[p].n + 1;
end;

procedure Remove(p: part_t; j: position_t);
begin
  for i: position_t do
    if i >= j & i + 1 < part[p].n then
      part[p].cmds[i] := part[p].cmds[i + 1];
    end;
  end;
  part[p].n := part[p].n - 1;
  undefine part[p].cmds[part[p].n];
end;

function LoadPosition(p: part_t): count_t;
begin
  for j: position_t do
    if j < part[p].n & part[p].cmds[j].kind = C_LOAD & part[p].cmds[j].stage = S_LOADING then
      return j;
    end;
  end;
  return QDEPTH;
end;

function FirstQueued(p: part_t): count_t;
begin
  for j: position_t do
    if j < part[p].n & part[p].cmds[j].stage = S_QUEUED then
      return j;
    end;
  end;
  return QDEPTH;
end;

function FirstIssued(p: part_t): count_t;
begin
  for j: position_t do
    if j < part[p].n & part[p].cmds[j].stage = S_ISSUED then
      return j;
    end;
  end;
  return QDEPTH;
end;

procedure SendLoad(p: part_t; k: key_t);
var c: command_t;
begin
  cover "tile load queued behind quads of another tile"
    exists j: position_t do j < part[p].n & part[p].cmds[j].kind = C_QUAD & part[p].cmds[j].key != k end;
  undefine c;
  c.kind := C_LOAD;
  c.stage := S_QUEUED;
  c.key := k;
  Append(p, c);
  disp[p].state := E_LOADING;
  disp[p].key := k;
  disp[p].err := false;
  disp[p].count := disp[p].count + 1;
  disp[p].loads := disp[p].loads + 1;
  Touch(p);
end;

procedure SendQuad(p: part_t);
var c: command_t;
    s: slot_t;
begin
  s := rob_count;
  if rob[s] != R_FREE then
    error "reorder buffer slot allocated twice";
  end;
  rob[s] := R_ALLOC;
  rob_count := rob_count + 1;

  undefine c;
  c.kind := C_QUAD;
  c.stage := S_QUEUED;
  c.key := port.key;
  c.slot := s;
  c.fresh := port.fresh;
  Append(p, c);

  disp[p].count := disp[p].count + 1;
  Touch(p);
  port.valid := false;
  undefine port.key;
  undefine port.fresh;
end;


-- Fill bus: the cache forwards one line of a tile load to its partition.
-- The error flag is what the bus carries, bad says whether the data came
-- from a return with an error.
procedure Fill(p: part_t; i: index_t; fresh: boolean; err: boolean; bad: boolean);
var j: count_t;
begin
  j := LoadPosition(p);
  if j = QDEPTH | !tload[p].active then
    error "fill sector without a tile load";
  end;
  if part[p].bank_written[i] then
    error "fill sector written twice";
  end;
  part[p].bank_written[i] := true;
  part[p].bank_fresh := part[p].bank_fresh & fresh;
  part[p].bank_bad := part[p].bank_bad | bad;

  if err then
    cover "fill error drops a tile with quads queued" disp[p].loads = 1 & part[p].n > 1;
    part[p].sticky := true;
    if disp[p].loads = 1 then
      disp[p].err := true;
    end;
  end;

  tload[p].done := tload[p].done + 1;
  if tload[p].done = TILE_LINES then
    Remove(p, j);
    undefine tload[p];
    tload[p].active := false;
    disp[p].count := disp[p].count - 1;
    disp[p].loads := disp[p].loads - 1;
    if disp[p].loads = 0 & disp[p].state = E_LOADING then
      disp[p].state := E_HELD;
    end;
    EmptyIfDone(p);
  end;
end;


-- cache helpers

function HitWay(l: line_t): way_or_none_t;
begin
  for w: way_t do
    if way[w].valid & way[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

function InFlight(l: line_t): boolean;
begin
  return exists id: id_t do miss[id].busy & miss[id].line = l end;
end;

function FreeWay(): way_or_none_t;
begin
  if !way[lru_way].busy | FAULT = 2 then
    return lru_way;
  end;
  for w: way_t do
    if !way[w].busy then
      return w;
    end;
  end;
  return WAYS;
end;

function FreeId(): id_or_none_t;
begin
  for id: id_t do
    if !miss[id].busy then
      return id;
    end;
  end;
  return IDS;
end;

procedure UseWay(w: way_t);
begin
  lru_way := (w + 1) % WAYS;
end;

procedure WalkNext();
begin
  if walk_index = TILE_LINES - 1 then
    walk_busy := false;
    undefine walk_part;
    undefine walk_index;
  else
    walk_index := walk_index + 1;
  end;
end;

function WalkLine(): line_t;
begin
  return TileLine(tload[walk_part].key, walk_index);
end;

function Quiet(): boolean;
begin
  return !walk_busy
       & (forall p: part_t do !tload[p].active & !part[p].win & part[p].n = 0 end)
       & (forall id: id_t do !miss[id].busy end);
end;

-- valid = 0 into every set; the miss table is in flip-flops and stays
procedure ClearTags();
begin
  for w: way_t do
    if !way[w].busy then
      undefine way[w];
      way[w].busy := false;
    end;
    way[w].valid := false;
  end;
end;

procedure MemoryChanged();
begin
  for w: way_t do
    if way[w].valid then
      way[w].fresh := false;
    end;
  end;
  for id: id_t do
    if l2[id].busy then
      l2[id].fresh := false;
    end;
  end;
  for p: part_t do
    if !isundefined(part[p].bank_fresh) then
      part[p].bank_fresh := false;
    end;
    for j: position_t do
      if j < part[p].n & part[p].cmds[j].kind = C_QUAD then
        part[p].cmds[j].fresh := false;
      end;
    end;
  end;
  if port.valid then
    port.fresh := false;
  end;
end;


-- Start states stand for the end of a texture-clock reset at any moment:
-- texture-side state is clear, while the tag SRAMs keep whatever they held
-- (valid bits included) and the L2 may still owe returns for any id. The
-- memory may have changed meanwhile, so every old line is stale.
-- old_l2 and old_tags hold one digit per id and per way, in base LINES + 1;
-- the digit LINES stands for an idle id or an invalid way
ruleset old_l2: 0..(LINES + 1) * (LINES + 1) - 1; old_tags: 0..(LINES + 1) * (LINES + 1) - 1 do
startstate "after texture reset"
  var digits: 0..(LINES + 1) * (LINES + 1) - 1;
  begin
  undefine port;
  port.valid := false;
  for p: part_t do
    undefine disp[p];
    disp[p].state := E_EMPTY;
    disp[p].err := false;
    disp[p].count := 0;
    disp[p].loads := 0;
    disp[p].rank := p;

    undefine part[p];
    part[p].n := 0;
    part[p].sticky := false;
    part[p].win := false;
    ForgetBanks(p);

    undefine tload[p];
    tload[p].active := false;
  end;

  digits := old_tags;
  for w: way_t do
    undefine way[w];
    way[w].busy := false;
    way[w].valid := false;
    if digits % (LINES + 1) < LINES then
      way[w].valid := true;
      way[w].line := digits % (LINES + 1);
      way[w].fresh := false;
      way[w].bad := false;
    end;
    digits := digits / (LINES + 1);
  end;
  lru_way := 0;

  digits := old_l2;
  for id: id_t do
    undefine miss[id];
    miss[id].busy := false;
    undefine l2[id];
    l2[id].busy := false;
    if digits % (LINES + 1) < LINES then
      l2[id].busy := true;
      l2[id].line := digits % (LINES + 1);
      l2[id].fresh := false;
      l2[id].old := true;
    end;
    digits := digits / (LINES + 1);
  end;

  walk_busy := false;
  undefine walk_part;
  undefine walk_index;
  draining := FAULT != 4;
  tags_cleared := false;

  for s: slot_t do
    rob[s] := R_FREE;
  end;
  rob_count := 0;

  inval_pending := false;
  error_spent := false;
end;
end;


-- request stage and dispatcher

ruleset k: key_t do
  rule "quad arrives"
    !port.valid & !inval_pending
  ==>
  begin
    port.valid := true;
    port.key := k;
    port.fresh := true;
  end;
end;

rule "dispatch quad to a holder"
  port.valid & rob_count < SLOTS & Target(port.key) != PARTS
==>
begin
  SendQuad(Target(port.key));
end;

rule "dispatch tile load"
  port.valid & !HasHolder(port.key)
  & disp[Victim()].count < QDEPTH
==>
begin
  SendLoad(Victim(), port.key);
end;

-- The copy rule may fire whenever its partition is empty, which stands for
-- COPY_DEMAND and COPY_IDLE running out at any moment.
rule "dispatch second copy"
  port.valid & HasHolder(port.key) & Target(port.key) = PARTS
  & CopyTarget() != PARTS
==>
begin
  cover "second copy loaded" true;
  SendLoad(CopyTarget(), port.key);
end;


-- partition command queue, banks and pipeline

ruleset p: part_t do

  rule "issue quad"
    FirstQueued(p) < part[p].n & part[p].cmds[FirstQueued(p)].kind = C_QUAD
    & (LoadPosition(p) = QDEPTH | FAULT = 7)
  ==>
  begin
    part[p].cmds[FirstQueued(p)].stage := S_ISSUED;
  end;

  -- a tile load starts once every earlier quad has read the banks
  rule "start tile load"
    FirstQueued(p) < part[p].n & part[p].cmds[FirstQueued(p)].kind = C_LOAD
    & (FirstQueued(p) = 0
       | (FAULT = 1 & forall i: position_t do i < FirstQueued(p) -> part[p].cmds[i].kind = C_QUAD end))
  ==>
  var j: position_t;
  begin
    j := FirstQueued(p);
    part[p].cmds[j].stage := S_LOADING;
    part[p].win := true;
    part[p].sticky := false;
    part[p].bank_key := part[p].cmds[j].key;
    part[p].bank_fresh := true;
    part[p].bank_bad := false;
    for i: index_t do
      part[p].bank_written[i] := false;
    end;
  end;

  -- Quads read the banks in order, and the result goes straight to its slot.
  -- The sticky tile error stands for the status the quad took at issue:
  -- nothing can change it between issue and read.
  rule "quad reads banks"
    FirstIssued(p) < part[p].n
  ==>
  var j: position_t;
  begin
    j := FirstIssued(p);
    alias c: part[p].cmds[j] do
      assert part[p].bank_key = c.key "quad reads another tile";
      assert forall i: index_t do part[p].bank_written[i] end "quad reads a partly loaded tile";
      assert part[p].bank_bad -> part[p].sticky "errored line used without the fill-error flag";
      assert c.fresh -> part[p].bank_fresh "stale line used";
      cover "result written ahead of an older one" c.slot > 0 & rob[0] = R_ALLOC;
      cover "quad reads a tile with an error" part[p].bank_bad;
      cover "quad from before an invalidate reads" !c.fresh;
      if rob[c.slot] != R_ALLOC then
        error "result for a slot that is not waiting";
      end;
      rob[c.slot] := R_DONE;
    end;
    Remove(p, j);
    if disp[p].count = 0 then
      error "partition count below zero";
    end;
    disp[p].count := disp[p].count - 1;
    EmptyIfDone(p);
  end;

end;


-- depth-tile cache

ruleset p: part_t do
  rule "cache takes tile request"
    part[p].win & !walk_busy & !draining & tags_cleared
  ==>
  begin
    if tload[p].active then
      error "tile request while the partition's load runs";
    end;
    part[p].win := false;
    tload[p].active := true;
    tload[p].key := part[p].bank_key;
    tload[p].done := 0;
    walk_busy := true;
    walk_part := p;
    walk_index := 0;
  end;
end;

rule "walk hits"
  walk_busy & HitWay(WalkLine()) != WAYS
==>
var w: way_t;
begin
  w := HitWay(WalkLine());
  assert !way[w].busy "hit on a line in flight";
  UseWay(w);
  Fill(walk_part, walk_index, way[w].fresh, false, way[w].bad);
  WalkNext();
end;

rule "walk misses"
  walk_busy & !draining & HitWay(WalkLine()) = WAYS
  & (!InFlight(WalkLine()) | FAULT = 3)
  & FreeWay() != WAYS & FreeId() != IDS
==>
var w: way_t;
    id: id_t;
    l: line_t;
begin
  l := WalkLine();
  w := FreeWay();
  id := FreeId();
  way[w].valid := false;
  way[w].busy := true;
  way[w].line := l;
  undefine way[w].fresh;
  UseWay(w);

  miss[id].busy := true;
  miss[id].line := l;
  miss[id].way := w;
  miss[id].owner := walk_part;
  miss[id].index := walk_index;

  if l2[id].busy then
    error "L2 request with an identifier still outstanding";
  end;
  l2[id].busy := true;
  l2[id].line := l;
  l2[id].fresh := true;
  l2[id].old := false;

  WalkNext();
end;

-- To keep the state space small, only the line that both tiles share can
-- return with an error, and only once in a run.
ruleset id: id_t; err: boolean do
  rule "L2 returns a line"
    l2[id].busy & (err -> !error_spent & l2[id].line = 1)
  ==>
  begin
    if err then
      error_spent := true;
    end;
    if draining then
      cover "old return dropped in the drain" true;
    elsif !miss[id].busy then
      error "L2 return for an identifier that is not outstanding";
    else
      alias m: miss[id] do
        assert m.line = l2[id].line "L2 return for another line";
        assert way[m.way].busy & way[m.way].line = m.line "line in flight was evicted";
        Fill(m.owner, m.index, l2[id].fresh, err, err);
        way[m.way].busy := false;
        if err & FAULT != 6 then
          undefine way[m.way];
          way[m.way].busy := false;
          way[m.way].valid := false;
        else
          assert !l2[id].old "return from before the reset installed";
          way[m.way].valid := true;
          way[m.way].fresh := l2[id].fresh;
          way[m.way].bad := err;
        end;
        undefine m;
        m.busy := false;
      end;
    end;
    undefine l2[id];
    l2[id].busy := false;
  end;
end;

rule "clear tag SRAMs after reset"
  !tags_cleared
==>
begin
  if FAULT != 5 then
    ClearTags();
  end;
  tags_cleared := true;
end;

-- the drain outlasts the L2's maximum latency, so every old return is in
rule "reset drain ends"
  draining & tags_cleared & forall id: id_t do !l2[id].busy end
==>
begin
  draining := false;
end;


-- reorder buffer

rule "result leaves"
  rob_count > 0 & rob[0] = R_DONE
==>
begin
  for s: slot_t do
    if s + 1 < SLOTS then
      rob[s] := rob[s + 1];
    end;
  end;
  rob[SLOTS - 1] := R_FREE;
  rob_count := rob_count - 1;
  for p: part_t do
    for j: position_t do
      if j < part[p].n & part[p].cmds[j].kind = C_QUAD then
        assert part[p].cmds[j].slot > 0 "quad behind its own result";
        part[p].cmds[j].slot := part[p].cmds[j].slot - 1;
      end;
    end;
  end;
end;


-- invalidate: the map in memory changes when the register is written

rule "write invalidate"
  !inval_pending
==>
begin
  cover "invalidate written with traffic in flight" exists p: part_t do part[p].n > 0 end;
  inval_pending := true;
  MemoryChanged();
end;

rule "invalidate clears"
  inval_pending & !draining & ((!port.valid & Quiet()) | FAULT = 9)
==>
begin
  ClearTags();
  if FAULT != 8 then
    for p: part_t do
      disp[p].state := E_EMPTY;
      undefine disp[p].key;
      disp[p].err := false;
      if part[p].n = 0 then
        ForgetBanks(p);
      end;
    end;
  end;
  inval_pending := false;
end;


-- properties

cover "walk waits for a line in flight"
  walk_busy & HitWay(WalkLine()) = WAYS & InFlight(WalkLine());

cover "quad waits for a full reorder buffer"
  port.valid & rob_count = SLOTS;

cover "quad waits for full holders"
  port.valid & HasHolder(port.key) & Target(port.key) = PARTS;

invariant "dispatcher count matches the partition queue"
  forall p: part_t do disp[p].count = part[p].n end;

invariant "a line sits in one way at most"
  tags_cleared ->
  forall v: way_t do forall w: way_t do
    v != w & (way[v].valid | way[v].busy) & (way[w].valid | way[w].busy)
    -> way[v].line != way[w].line
  end end;

invariant "a line has one miss at most"
  forall a: id_t do forall b: id_t do
    a != b & miss[a].busy & miss[b].busy -> miss[a].line != miss[b].line
  end end;

invariant "a line in flight keeps its way"
  forall id: id_t do
    miss[id].busy -> way[miss[id].way].busy & way[miss[id].way].line = miss[id].line
  end;

invariant "a way in flight has its miss"
  forall w: way_t do
    way[w].busy -> exists id: id_t do miss[id].busy & miss[id].way = w end
  end;

invariant "no valid line in flight"
  forall w: way_t do !(way[w].valid & way[w].busy) end;

invariant "no request during the reset drain"
  draining -> forall id: id_t do !miss[id].busy end;

liveness "every quad returns"
  !port.valid & rob_count = 0 & !inval_pending & !draining
  & forall p: part_t do part[p].n = 0 end;
