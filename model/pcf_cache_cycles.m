-- Depth-tile cache lookup, miss and fill pipeline, one rule firing per
-- tex_clk cycle. Partitions and the L2 are the environment.

const
  PARTS: 2;
  KEYS: 2;
  LINES: 3;
  TILE_LINES: 2;
  SETS: 1;
  WAYS: 2;
  IDS: 2;
  BEATS: 4;

  -- fault injection for make faults, 0 in the checked model
  FAULT: 0;

type
  part_t: 0..PARTS-1;
  key_t: 0..KEYS-1;
  line_t: 0..LINES-1;
  -- LINES stands for data that is no whole line (garbage or half filled)
  data_t: 0..LINES;
  index_t: 0..TILE_LINES-1;
  issue_t: 0..TILE_LINES;
  set_t: 0..SETS-1;
  clear_t: 0..SETS;
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  id_t: 0..IDS-1;
  id_or_none_t: 0..IDS;
  beat_t: 0..BEATS-1;
  got_t: 0..BEATS;
  sent_t: 0..TILE_LINES * BEATS;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  data_way_t: record
    line: data_t;
    bad: boolean;
  end;

  tag_write_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    bit: boolean;
    line: line_t;
  end;

  miss_t: record
    busy: boolean;
    line: line_t;
    way: way_t;
    owner: part_t;
    index: index_t;
    err: boolean;
  end;

  -- return beat in the pin register; line and beat are what the L2 sent
  return_t: record
    valid: boolean;
    id: id_t;
    beat: beat_t;
    err: boolean;
    line: line_t;
  end;

  hit_t: record
    valid: boolean;
    way: way_t;
    line: line_t;
    owner: part_t;
    index: index_t;
    sector: beat_t;
  end;

  -- data macro output register
  read_t: record
    valid: boolean;
    owner: part_t;
    index: index_t;
    sector: beat_t;
    line: data_t;
    bad: boolean;
  end;

  l2_entry_t: record
    busy: boolean;
    line: line_t;
    old: boolean;
    beats: beat_t;
  end;

  partition_state_t: enum { P_IDLE, P_WAIT, P_LOAD };
  partition_t: record
    state: partition_state_t;
    key: key_t;
    got: array [index_t] of got_t;
  end;

var
  tag: array [set_t] of array [way_t] of tag_t;
  data: array [set_t] of array [way_t] of data_way_t;
  lru: array [set_t] of way_t;
  tag_write: tag_write_t;

  walk_active: boolean;
  walk_part: part_t;
  walk_key: key_t;
  walk_next: issue_t;
  compare_valid: boolean;
  compare_index: index_t;

  miss: array [id_t] of miss_t;
  request_valid: boolean;
  request_id: id_t;
  ret: return_t;
  hit: hit_t;
  rd: read_t;
  sent: array [part_t] of sent_t;
  rr: part_t;

  draining: boolean;
  clear_set: clear_t;

  l2: array [id_t] of l2_entry_t;
  l2_current: id_or_none_t;

  part: array [part_t] of partition_t;


function TileLine(k: key_t; i: index_t): line_t;
begin
  return (k + i) % LINES;
end;

function SetOf(l: line_t): set_t;
begin
  return l % SETS;
end;

-- tag macro output of a lookup issued last cycle, with the bypass of the
-- write that the tag port performs this cycle
function SeenValid(s: set_t; w: way_t): boolean;
begin
  if tag_write.valid & tag_write.set = s & tag_write.way = w & FAULT != 1 then
    return tag_write.bit;
  end;
  return tag[s][w].valid;
end;

function SeenLine(s: set_t; w: way_t): line_t;
begin
  if tag_write.valid & tag_write.set = s & tag_write.way = w & FAULT != 1 then
    return tag_write.line;
  end;
  return tag[s][w].line;
end;

function InFlight(l: line_t): boolean;
begin
  return exists id: id_t do miss[id].busy & miss[id].line = l end;
end;

function WayInFlight(s: set_t; w: way_t): boolean;
begin
  return exists id: id_t do miss[id].busy & SetOf(miss[id].line) = s & miss[id].way = w end;
end;

function HitUses(s: set_t; w: way_t): boolean;
begin
  return hit.valid & SetOf(hit.line) = s & hit.way = w;
end;

-- a way may be given to a miss unless a line is in flight to it or a hit
-- still reads it
function Allocatable(s: set_t; w: way_t): boolean;
begin
  return !WayInFlight(s, w) & (!HitUses(s, w) | FAULT = 2);
end;

function Victim(s: set_t): way_or_none_t;
begin
  if Allocatable(s, lru[s]) then
    return lru[s];
  end;
  for w: way_t do
    if Allocatable(s, w) then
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

procedure Touch(s: set_t; w: way_t);
begin
  lru[s] := (w + 1) % WAYS;
end;

-- partition side of the fill bus
procedure Fill(p: part_t; i: index_t; sector: beat_t; l: data_t; last: boolean);
begin
  if part[p].state != P_LOAD then
    error "fill sector for a partition without a tile load";
  end;
  if l != TileLine(part[p].key, i) then
    error "fill sector carries another line's data";
  end;
  if part[p].got[i] != sector then
    error "fill sector repeated or skipped";
  end;
  part[p].got[i] := part[p].got[i] + 1;
  if last != forall j: index_t do part[p].got[j] = BEATS end then
    error "fill_last on the wrong sector";
  end;
  if last then
    undefine part[p];
    part[p].state := P_IDLE;
  end;
end;

procedure Forward(p: part_t; i: index_t; sector: beat_t; l: data_t);
begin
  sent[p] := sent[p] + 1;
  Fill(p, i, sector, l, sent[p] = TILE_LINES * BEATS);
  if sent[p] = TILE_LINES * BEATS then
    sent[p] := 0;
  end;
end;


-- Start states stand for the end of a texture-clock reset at any moment.
-- The tag and data SRAMs keep what they held, the L2 may still owe any
-- line for any id and may be part way through one, and everything in
-- flip-flops is clear. old_l2 and old_tags hold one digit per id and per
-- way, in base LINES + 1, where the digit LINES stands for an idle id or an
-- invalid way.
ruleset old_l2: 0..(LINES + 1) * (LINES + 1) - 1; old_tags: 0..(LINES + 1) * (LINES + 1) - 1;
        current: 0..IDS; current_beats: 1..BEATS - 1 do
startstate "after texture reset"
  var digits: 0..(LINES + 1) * (LINES + 1) - 1;
  begin
  digits := old_tags;
  for s: set_t do
    for w: way_t do
      undefine tag[s][w];
      tag[s][w].valid := false;
      data[s][w].line := LINES;
      data[s][w].bad := false;
      if digits % (LINES + 1) < LINES then
        tag[s][w].valid := true;
        tag[s][w].line := digits % (LINES + 1);
        data[s][w].line := digits % (LINES + 1);
      end;
      digits := digits / (LINES + 1);
    end;
    lru[s] := 0;
  end;
  undefine tag_write;
  tag_write.valid := false;

  walk_active := false;
  undefine walk_part;
  undefine walk_key;
  undefine walk_next;
  compare_valid := false;
  undefine compare_index;

  for id: id_t do
    undefine miss[id];
    miss[id].busy := false;
  end;
  request_valid := false;
  undefine request_id;
  undefine ret;
  ret.valid := false;
  undefine hit;
  hit.valid := false;
  undefine rd;
  rd.valid := false;
  for p: part_t do
    sent[p] := 0;
    undefine part[p];
    part[p].state := P_IDLE;
  end;
  rr := 0;

  draining := true;
  clear_set := 0;

  digits := old_l2;
  for id: id_t do
    undefine l2[id];
    l2[id].busy := false;
    if digits % (LINES + 1) < LINES then
      l2[id].busy := true;
      l2[id].line := digits % (LINES + 1);
      l2[id].old := true;
      l2[id].beats := 0;
    end;
    digits := digits / (LINES + 1);
  end;
  l2_current := IDS;
  if current < IDS then
    assume l2[current].busy;
    l2_current := current;
    l2[current].beats := current_beats;
  else
    assume current_beats = 1;
  end;
end;
end;


-- partitions raise win_valid with a tile

ruleset p: part_t; k: key_t do
  rule "partition requests a tile"
    part[p].state = P_IDLE
  ==>
  begin
    part[p].state := P_WAIT;
    part[p].key := k;
    for i: index_t do
      part[p].got[i] := 0;
    end;
  end;
end;


-- one tex_clk cycle; the parameters are this cycle's inputs
ruleset req_ready: boolean; beat: 0..IDS; beat_err: boolean; drain_done: boolean do
rule "cycle"
  (req_ready -> request_valid)
  & (beat_err -> beat > 0)
  & (beat > 0 -> l2[beat - 1].busy
                 & (l2_current = beat - 1 | l2_current = IDS & l2[beat - 1].beats = 0))
  & (drain_done -> draining & clear_set = SETS
                   & forall id: id_t do !(l2[id].busy & l2[id].old) end)
==>
var replay: boolean;
    take_request: boolean;
    next_write: tag_write_t;
    next_ret: return_t;
    next_rd: read_t;
    l: line_t;
    s: set_t;
    hw: way_or_none_t;
    w: way_or_none_t;
    id: id_or_none_t;
    last_beat: boolean;
begin
  undefine next_write;
  next_write.valid := false;
  undefine next_rd;
  next_rd.valid := false;

  -- L2 request handshake
  take_request := false;
  if request_valid & req_ready then
    if l2[request_id].busy then
      error "L2 request with an identifier still outstanding";
    end;
    l2[request_id].busy := true;
    l2[request_id].line := miss[request_id].line;
    l2[request_id].old := false;
    l2[request_id].beats := 0;
    request_valid := false;
    undefine request_id;
  end;

  -- Return beat in the pin register: it owns the data macros and the fill
  -- bus this cycle, and its last beat installs the line through the tag
  -- port next cycle unless the line had an error.
  if ret.valid then
    if !miss[ret.id].busy then
      error "return beat for an identifier that is not outstanding";
    end;
    alias m: miss[ret.id] do
      s := SetOf(m.line);
      if ret.beat = BEATS - 1 then
        data[s][m.way].line := ret.line;
      else
        data[s][m.way].line := LINES;
      end;
      data[s][m.way].bad := m.err | ret.err;
      m.err := m.err | ret.err;
      Forward(m.owner, m.index, ret.beat, ret.line);
      if ret.beat = BEATS - 1 then
        if !m.err | FAULT = 3 then
          next_write.valid := true;
          next_write.set := s;
          next_write.way := m.way;
          next_write.bit := true;
          next_write.line := m.line;
        end;
        cover "line with an error left invalid" m.err;
        undefine m;
        m.busy := false;
      end;
    end;
    cover "hit sector waits for a return beat" rd.valid | hit.valid;
  elsif rd.valid then
    if rd.bad then
      error "line with an error served from the cache";
    end;
    Forward(rd.owner, rd.index, rd.sector, rd.line);
  end;

  -- hit engine reads one sector while no return beat uses the data macros
  if hit.valid & !ret.valid then
    s := SetOf(hit.line);
    next_rd.valid := true;
    next_rd.owner := hit.owner;
    next_rd.index := hit.index;
    next_rd.sector := hit.sector;
    next_rd.line := data[s][hit.way].line;
    next_rd.bad := data[s][hit.way].bad;
    if hit.sector = BEATS - 1 then
      undefine hit;
      hit.valid := false;
    else
      hit.sector := hit.sector + 1;
    end;
  elsif ret.valid & rd.valid then
    next_rd := rd;
  end;

  -- compare stage
  replay := false;
  if compare_valid then
    l := TileLine(walk_key, compare_index);
    s := SetOf(l);
    hw := WAYS;
    for v: way_t do
      if SeenValid(s, v) & SeenLine(s, v) = l then
        hw := v;
      end;
    end;
    cover "lookup sees a tag write by the bypass"
      exists v: way_t do
        tag_write.valid & tag_write.set = s & tag_write.way = v
        & (tag[s][v].valid & tag[s][v].line = l) != (tag_write.bit & tag_write.line = l)
      end;
    if InFlight(l) then
      cover "lookup waits for a line in flight" true;
      replay := true;
    elsif hw != WAYS then
      if hit.valid then
        cover "hit waits for the hit engine" true;
        replay := true;
      else
        hit.valid := true;
        hit.way := hw;
        hit.line := l;
        hit.owner := walk_part;
        hit.index := compare_index;
        hit.sector := 0;
        Touch(s, hw);
      end;
    else
      w := Victim(s);
      id := FreeId();
      cover "miss passes over the way a hit reads" HitUses(s, lru[s]) & !WayInFlight(s, lru[s]);
      cover "miss waits, every way in flight or read" w = WAYS;
      cover "miss waits for an identifier" id = IDS;
      cover "miss waits for the request register" request_valid;
      cover "miss waits for the tag port" next_write.valid;
      if w = WAYS | id = IDS | request_valid | next_write.valid then
        replay := true;
      else
        miss[id].busy := true;
        miss[id].line := l;
        miss[id].way := w;
        miss[id].owner := walk_part;
        miss[id].index := compare_index;
        miss[id].err := false;
        next_write.valid := true;
        next_write.set := s;
        next_write.way := w;
        next_write.bit := false;
        next_write.line := l;
        request_valid := true;
        request_id := id;
        Touch(s, w);
      end;
    end;
    if replay then
      walk_next := compare_index;
    elsif compare_index = TILE_LINES - 1 then
      walk_active := false;
      undefine walk_part;
      undefine walk_key;
      undefine walk_next;
    end;
    compare_valid := false;
    undefine compare_index;
  end;

  -- lookup issue, while the tag port is free of writes
  if walk_active & !replay & walk_next < TILE_LINES & !tag_write.valid then
    compare_valid := true;
    compare_index := walk_next;
    walk_next := walk_next + 1;
  end;

  -- tag port write, or the clear of one set during the reset drain
  if tag_write.valid then
    tag[tag_write.set][tag_write.way].valid := tag_write.bit;
    tag[tag_write.set][tag_write.way].line := tag_write.line;
    if !tag_write.bit then
      undefine tag[tag_write.set][tag_write.way].line;
    end;
  elsif draining & clear_set < SETS then
    if FAULT != 4 then
      for v: way_t do
        undefine tag[clear_set][v];
        tag[clear_set][v].valid := false;
      end;
    end;
    clear_set := clear_set + 1;
  end;
  tag_write := next_write;
  rd := next_rd;

  -- L2 return beat into the pin register, dropped during the drain
  undefine next_ret;
  next_ret.valid := false;
  if beat > 0 then
    alias e: l2[beat - 1] do
      last_beat := e.beats = BEATS - 1;
      cover "old beat dropped in the drain" draining;
      if !draining | FAULT = 5 then
        next_ret.valid := true;
        next_ret.id := beat - 1;
        next_ret.beat := e.beats;
        next_ret.err := beat_err;
        next_ret.line := e.line;
      end;
      if last_beat then
        undefine e;
        e.busy := false;
        l2_current := IDS;
      else
        e.beats := e.beats + 1;
        l2_current := beat - 1;
      end;
    end;
  end;
  ret := next_ret;

  if drain_done then
    draining := false;
  end;

  -- tile request, round robin, once the previous walk has looked up its lines
  if !walk_active & !draining then
    for i: part_t do
      if !walk_active & part[(rr + i) % PARTS].state = P_WAIT then
        cover "walk starts with misses of the last one in flight"
          exists id: id_t do miss[id].busy & miss[id].owner != (rr + i) % PARTS end;
        walk_active := true;
        walk_part := (rr + i) % PARTS;
        walk_key := part[walk_part].key;
        walk_next := 0;
        part[walk_part].state := P_LOAD;
        rr := (walk_part + 1) % PARTS;
      end;
    end;
  end;
end;
end;


invariant "a line has one miss at most"
  forall a: id_t do forall b: id_t do
    a != b & miss[a].busy & miss[b].busy -> miss[a].line != miss[b].line
  end end;

invariant "a way takes one line in flight at most"
  forall a: id_t do forall b: id_t do
    a != b & miss[a].busy & miss[b].busy & SetOf(miss[a].line) = SetOf(miss[b].line)
    -> miss[a].way != miss[b].way
  end end;

invariant "a line sits in one way at most"
  clear_set = SETS ->
  forall s: set_t do forall v: way_t do forall w: way_t do
    v != w & tag[s][v].valid & tag[s][w].valid -> tag[s][v].line != tag[s][w].line
  end end end;

invariant "a valid line is not in flight"
  clear_set = SETS ->
  forall s: set_t do forall v: way_t do
    tag[s][v].valid -> !InFlight(tag[s][v].line)
  end end;

invariant "a line in flight is invalid in the tags"
  forall id: id_t do
    miss[id].busy -> !tag[SetOf(miss[id].line)][miss[id].way].valid
    | tag_write.valid & tag_write.set = SetOf(miss[id].line) & tag_write.way = miss[id].way
  end;

invariant "no lookup before the tags are cleared"
  walk_active | compare_valid -> clear_set = SETS & !draining;

invariant "no request during the reset drain"
  draining -> !request_valid & forall id: id_t do !miss[id].busy end;

liveness "every tile load completes"
  !draining & !walk_active & !hit.valid & !rd.valid & !ret.valid
  & forall id: id_t do !miss[id].busy end
  & forall p: part_t do part[p].state = P_IDLE end;
