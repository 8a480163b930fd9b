const
  ENTRY_COUNT: 3;
  TAG_COUNT: 3;
  TILE_COUNT: 4;
  QUAD_COUNT: 2;
  IN_DEPTH: 3;
  OUT_DEPTH: 1;
  BEAT_COUNT: 1;
  LANE_STAGES: 1;

type
  entry_t: 0..ENTRY_COUNT-1;
  tag_t: 0..TAG_COUNT-1;
  tile_t: scalarset(TILE_COUNT);
  quad_t: scalarset(QUAD_COUNT);
  beat_t: 0..BEAT_COUNT-1;
  half_t: 0..1;
  stage_t: 0..4;
  lane_stage_t: 1..LANE_STAGES;
  in_index_t: 0..IN_DEPTH-1;
  in_count_t: 0..IN_DEPTH;
  out_count_t: 0..OUT_DEPTH;

  tile_set_t: array [tile_t] of boolean;
  tag_set_t: array [tag_t] of boolean;
  beat_set_t: array [beat_t] of boolean;

  filter_t: enum { BILINEAR, TRILINEAR };
  role_t: enum { SINGLE, FIRST, SECOND };
  window_kind_t: enum { NO_WINDOW, LOOKUP, FILL };
  fill_state_t: enum { FILL_EMPTY, FILL_WAITING, FILL_ISSUED };
  lane_kind_t: enum { LANE_SINGLE, LANE_FIRST, LANE_SECOND, LANE_LOAD_FIRST };
  next_kind_t: enum { NEXT_NONE, NEXT_HALF_ONE, NEXT_SECOND };

  request_t: record
    quad: quad_t;
    filter: filter_t;
    sent: 0..2;
    admitted: 0..2;
    first_entry: entry_t;
  end;

  pass_t: record
    valid: boolean;
    replay: boolean;
    entry: entry_t;
    quad: quad_t;
    second: boolean;
    chosen: boolean;
    tiles: tile_set_t;
  end;

  window_t: record
    kind: window_kind_t;
    entry: entry_t;
    quad: quad_t;
    role: role_t;
    partner: entry_t;
    tiles: tile_set_t;
    candidates: tag_set_t;
    read: tag_set_t;
    last: boolean;
  end;

  tag_entry_t: record
    valid: boolean;
    tile: tile_t;
    pending: beat_set_t;
  end;

  data_word_t: record
    tile: tile_t;
    beats: beat_set_t;
  end;

  fill_register_t: record
    state: fill_state_t;
    slot: tag_t;
    beat: beat_t;
    tile: tile_t;
  end;

  front_t: record
    busy: boolean;
    quad: quad_t;
    role: role_t;
    partner: entry_t;
    needed: tile_set_t;
    served: tile_set_t;
    hold: tag_set_t;
    no_victim: boolean;
  end;

  back_t: record
    active: boolean;
    quad: quad_t;
    role: role_t;
    partner: entry_t;
    complete: boolean;
    started: boolean;
  end;

  -- stands in for the entry's generation, which changes whenever the entry is given to a pass
  owner_t: record
    quad: quad_t;
    role: role_t;
  end;

  keep_t: record
    valid: boolean;
    quad: quad_t;
  end;

  results_t: record
    quad: array [half_t] of quad_t;
    written: array [half_t] of boolean;
  end;

  home_t: record
    valid: boolean;
    entry: entry_t;
  end;

  lane_command_t: record
    valid: boolean;
    kind: lane_kind_t;
    entry: entry_t;
    half: half_t;
    quad: quad_t;
    result_entry: entry_t;
    result_owner: owner_t;
    loaded: array [half_t] of quad_t;
  end;

  next_command_t: record
    kind: next_kind_t;
    command: lane_command_t;
  end;

  snapshot_t: record
    in_queue: array [in_index_t] of request_t;
    in_count: in_count_t;
    ag1: pass_t;
    ag2: pass_t;
    mg: pass_t;
    pipe: array [stage_t] of window_t;
    previous_lookup: tag_set_t;
    round_robin: tag_t;
    tags: array [tag_t] of tag_entry_t;
    data: array [tag_t] of data_word_t;
    l2_outstanding: array [tag_t] of beat_set_t;
    fill: fill_register_t;
    front: array [entry_t] of front_t;
    back: array [entry_t] of back_t;
    owner: array [entry_t] of owner_t;
    kept: array [entry_t] of keep_t;
    results: array [entry_t] of results_t;
    lanes: array [lane_stage_t] of lane_command_t;
    next_command: next_command_t;
    last_first: lane_command_t;
    lane_keep: array [half_t] of quad_t;
    out_queue: array [0..OUT_DEPTH-1] of quad_t;
    out_count: out_count_t;
    live: array [quad_t] of boolean;
    home: array [quad_t] of home_t;
  end;

var
  in_queue: array [in_index_t] of request_t;
  in_count: in_count_t;
  ag1: pass_t;
  ag2: pass_t;
  mg: pass_t;
  pipe: array [stage_t] of window_t;
  previous_lookup: tag_set_t;
  round_robin: tag_t;
  tags: array [tag_t] of tag_entry_t;
  data: array [tag_t] of data_word_t;
  l2_outstanding: array [tag_t] of beat_set_t;
  fill: fill_register_t;
  front: array [entry_t] of front_t;
  back: array [entry_t] of back_t;
  owner: array [entry_t] of owner_t;
  kept: array [entry_t] of keep_t;
  results: array [entry_t] of results_t;
  lanes: array [lane_stage_t] of lane_command_t;
  next_command: next_command_t;
  last_first: lane_command_t;
  lane_keep: array [half_t] of quad_t;
  out_queue: array [0..OUT_DEPTH-1] of quad_t;
  out_count: out_count_t;
  live: array [quad_t] of boolean;
  home: array [quad_t] of home_t;

function snapshot(): snapshot_t;
var s: snapshot_t;
begin
  s.in_queue := in_queue;
  s.in_count := in_count;
  s.ag1 := ag1;
  s.ag2 := ag2;
  s.mg := mg;
  s.pipe := pipe;
  s.previous_lookup := previous_lookup;
  s.round_robin := round_robin;
  s.tags := tags;
  s.data := data;
  s.l2_outstanding := l2_outstanding;
  s.fill := fill;
  s.front := front;
  s.back := back;
  s.owner := owner;
  s.kept := kept;
  s.results := results;
  s.lanes := lanes;
  s.next_command := next_command;
  s.last_first := last_first;
  s.lane_keep := lane_keep;
  s.out_queue := out_queue;
  s.out_count := out_count;
  s.live := live;
  s.home := home;
  return s;
end;

function passes(filter: filter_t): 1..2;
begin
  if filter = TRILINEAR then return 2; end;
  return 1;
end;

function tag_complete(s: tag_t): boolean;
begin
  return tags[s].valid & forall b: beat_t do !tags[s].pending[b] end;
end;

function tag_pending(s: tag_t): boolean;
begin
  return tags[s].valid & exists b: beat_t do tags[s].pending[b] end;
end;

function held(s: tag_t): boolean;
begin
  for e: entry_t do
    if front[e].busy & front[e].hold[s] then return true; end;
  end;
  if pipe[2].kind = LOOKUP & pipe[2].read[s] then return true; end;
  return false;
end;

function any_no_victim(): boolean;
begin
  for e: entry_t do
    if front[e].busy & front[e].no_victim then return true; end;
  end;
  return false;
end;

function window_in_flight(e: entry_t; q: quad_t): boolean;
begin
  for i: stage_t do
    if pipe[i].kind = LOOKUP & pipe[i].entry = e & pipe[i].quad = q then return true; end;
  end;
  return false;
end;

function replay_in_front(e: entry_t): boolean;
begin
  if ag1.valid & ag1.replay & ag1.entry = e then return true; end;
  if ag2.valid & ag2.replay & ag2.entry = e then return true; end;
  if mg.valid & mg.replay & mg.entry = e then return true; end;
  return false;
end;

function replay_ready(e: entry_t): boolean;
var unserved: boolean;
begin
  if !front[e].busy then return false; end;
  unserved := false;
  for t: tile_t do
    if front[e].needed[t] & !front[e].served[t] then unserved := true; end;
  end;
  if !unserved then return false; end;
  for s: tag_t do
    if front[e].hold[s] & !tag_complete(s) then return false; end;
  end;
  if window_in_flight(e, front[e].quad) then return false; end;
  return !replay_in_front(e);
end;

function replay_in_flight(): boolean;
begin
  return (ag1.valid & ag1.replay) | (ag2.valid & ag2.replay);
end;

function entry_free(e: entry_t): boolean;
begin
  return !front[e].busy & !kept[e].valid;
end;

function free_entries(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: entry_t do
    if entry_free(e) then n := n + 1; end;
  end;
  return n;
end;

function pass_two_admitted(q: quad_t): boolean;
begin
  return exists r: entry_t do front[r].busy & front[r].quad = q & front[r].role = SECOND end;
end;

function pass_two_entry(q: quad_t): entry_t;
begin
  for r: entry_t do
    if front[r].busy & front[r].quad = q & front[r].role = SECOND then return r; end;
  end;
  error "pass two has no entry";
end;

-- pass one's results stay in its own entry only while that entry is kept for this quad
function results_source(e: entry_t): entry_t;
var first: entry_t;
begin
  first := back[e].partner;
  if kept[first].valid & kept[first].quad = back[e].quad then return first; end;
  return e;
end;

function results_in_use(e: entry_t): boolean;
begin
  if lanes[1].valid & lanes[1].kind = LANE_LOAD_FIRST & lanes[1].result_entry = e then return true; end;
  if exists l: lane_stage_t do lanes[l].valid & lanes[l].kind = LANE_FIRST & lanes[l].result_entry = e end then return true; end;
  return next_command.kind = NEXT_HALF_ONE & next_command.command.kind = LANE_FIRST & next_command.command.result_entry = e;
end;

function lane_role(k: lane_kind_t): role_t;
begin
  switch k
  case LANE_SINGLE: return SINGLE;
  case LANE_FIRST: return FIRST;
  else return SECOND;
  end;
end;

function find_request(q: quad_t): in_count_t;
begin
  for i: in_index_t do
    if i < in_count then
      if in_queue[i].quad = q then return i; end;
    end;
  end;
  return IN_DEPTH;
end;

-- pass two never takes its own pass one's entry, which may have to keep pass one's results
function slot_allowed(e: entry_t): boolean;
var i: in_count_t;
begin
  if !entry_free(e) then return false; end;
  if mg.valid & !mg.replay & mg.second then
    i := find_request(mg.quad);
    if i < IN_DEPTH then
      if in_queue[i].first_entry = e then return false; end;
    end;
  end;
  return true;
end;


function admissible(): boolean;
var i: in_count_t;
begin
  if !mg.valid then return false; end;
  if mg.replay then return true; end;
  if any_no_victim() then return false; end;
  i := find_request(mg.quad);
  assert i < IN_DEPTH "new pass without its request";
  return exists e: entry_t do slot_allowed(e) end;
end;

function results_pending(): 0..OUT_DEPTH+4;
var n: 0..OUT_DEPTH+4;
begin
  n := out_count;
  for l: lane_stage_t do
    if lanes[l].valid & lanes[l].half = 1 & (lanes[l].kind = LANE_SINGLE | lanes[l].kind = LANE_SECOND) then
      n := n + 1;
    end;
  end;
  if next_command.kind != NEXT_NONE & (next_command.command.kind = LANE_SINGLE | next_command.command.kind = LANE_SECOND) then
    n := n + 1;
  end;
  return n;
end;

function xb_stall(): boolean;
var e: entry_t;
begin
  if pipe[4].kind != LOOKUP then return false; end;
  e := pipe[4].entry;
  return back[e].active & (back[e].quad != pipe[4].quad | back[e].role != pipe[4].role);
end;

-- the footprint is drawn only in the cycle that admits the pass, so a stalled pass carries none
function admission_due(): boolean;
begin
  return mg.valid & !mg.replay & !mg.chosen & !xb_stall() & fill.state != FILL_WAITING & admissible();
end;

procedure clear_pass(var p: pass_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_window(var w: window_t);
begin
  undefine w;
  w.kind := NO_WINDOW;
end;

procedure clear_command(var c: lane_command_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_front(e: entry_t);
begin
  undefine front[e];
  front[e].busy := false;
end;

procedure remove_request(i: in_index_t);
begin
  for j: in_index_t do
    if j >= i & j + 1 < in_count then in_queue[j] := in_queue[j + 1]; end;
  end;
  undefine in_queue[in_count - 1];
  in_count := in_count - 1;
end;

procedure issue_lane(c: lane_command_t; job_start: boolean);
var e: entry_t; first: entry_t;
begin
  e := c.entry;
  lanes[1] := c;
  back[e].started := true;

  -- pass one keeps its entry when pass two had no entry in the registered state
  if c.kind = LANE_FIRST & c.half = 0 then
    if c.result_owner.role = FIRST then
      assert c.result_entry = e "pass one kept an entry other than its own";
      kept[e].valid := true;
      kept[e].quad := c.quad;
    end;
    home[c.quad].valid := true;
    home[c.quad].entry := c.result_entry;
  end;

  -- pass two releases a kept entry when its job starts, and gives up its own entry early if it needs no load
  if job_start & (c.kind = LANE_SECOND | c.kind = LANE_LOAD_FIRST) then
    assert home[c.quad].valid "pass two started before its pass one";
    if c.kind = LANE_LOAD_FIRST then
      assert home[c.quad].entry = c.result_entry "pass two loads from an entry its pass one did not write";
    end;
    first := back[e].partner;
    if kept[first].valid & kept[first].quad = c.quad then
      undefine kept[first];
      kept[first].valid := false;
    end;
    undefine home[c.quad];
    home[c.quad].valid := false;
    if c.kind = LANE_SECOND then
      assert front[e].busy & front[e].quad = c.quad & front[e].role = SECOND "pass two lost its entry before its job";
      clear_front(e);
    end;
  end;

  if c.kind = LANE_LOAD_FIRST then
    next_command.kind := NEXT_SECOND;
    next_command.command := c;
    next_command.command.kind := LANE_SECOND;
    next_command.command.half := 0;
  elsif c.half = 0 then
    next_command.kind := NEXT_HALF_ONE;
    next_command.command := c;
    next_command.command.half := 1;
  else
    undefine next_command;
    next_command.kind := NEXT_NONE;
    back[e].active := false;
    if c.kind = LANE_FIRST then
      last_first := c;
    else
      clear_command(last_first);
    end;
    if c.kind = LANE_SECOND & front[e].busy & front[e].quad = c.quad & front[e].role = SECOND then
      clear_front(e);
    end;
  end;
end;

procedure choose_lane(var c: lane_command_t);
var s: entry_t;
begin
  clear_command(c);

  -- pass two straight behind its own pass one
  if last_first.valid then
    for e: entry_t do
      if !c.valid & back[e].active & !back[e].started & back[e].complete & back[e].role = SECOND & back[e].quad = last_first.quad then
        c.valid := true; c.kind := LANE_SECOND; c.entry := e; c.half := 0; c.quad := back[e].quad;
      end;
    end;
    if c.valid then return; end;
  end;

  for e: entry_t do
    if back[e].active & !back[e].started & back[e].complete then
      switch back[e].role
      case SINGLE:
        c.valid := true; c.kind := LANE_SINGLE; c.entry := e; c.half := 0; c.quad := back[e].quad;
        return;
      case FIRST:
        c.valid := true; c.kind := LANE_FIRST; c.entry := e; c.half := 0; c.quad := back[e].quad;
        -- registered state only, so a pass two admitted in this same cycle is not seen
        if pass_two_admitted(c.quad) then
          c.result_entry := pass_two_entry(c.quad);
        else
          c.result_entry := e;
        end;
        c.result_owner := owner[c.result_entry];
        return;
      case SECOND:
        s := results_source(e);
        if results[s].written[0] & results[s].written[1] then
          c.valid := true; c.kind := LANE_LOAD_FIRST; c.entry := e; c.half := 0; c.quad := back[e].quad;
          c.result_entry := s;
          return;
        end;
      end;
    end;
  end;
end;

procedure look_up(w: window_t; protected: tag_set_t);
var e: entry_t; looked: tag_set_t; found: boolean; victim: tag_t; chosen: boolean;
    allocated: tag_set_t; hold: tag_set_t; read: tag_set_t; no_victim: boolean; all_served: boolean;
begin
  e := w.entry;
  assert front[e].busy & front[e].quad = w.quad & front[e].role = w.role "lookup for an entry that its pass does not own";
  for s: tag_t do looked[s] := false; allocated[s] := false; hold[s] := false; read[s] := false; end;
  no_victim := false;

  -- compare
  for t: tile_t do
    if w.tiles[t] then
      for s: tag_t do
        if tags[s].valid & tags[s].tile = t then
          looked[s] := true;
          if tag_complete(s) then
            read[s] := true;
            front[e].served[t] := true;
          else
            hold[s] := true;
          end;
        end;
      end;
    end;
  end;

  -- allocate
  for t: tile_t do
    if w.tiles[t] then
      found := false;
      for s: tag_t do
        if tags[s].valid & tags[s].tile = t then found := true; end;
      end;
      if !found then
        chosen := false;
        for k: 0..TAG_COUNT-1 do
          victim := (round_robin + k) % TAG_COUNT;
          if !chosen & w.candidates[victim] & !previous_lookup[victim] & !looked[victim] & !allocated[victim] then
            chosen := true;
            assert !protected[victim] "held or pending tile evicted";
            tags[victim].valid := true;
            tags[victim].tile := t;
            data[victim].tile := t;
            for b: beat_t do
              tags[victim].pending[b] := true;
              l2_outstanding[victim][b] := true;
              data[victim].beats[b] := false;
            end;
            allocated[victim] := true;
            hold[victim] := true;
            round_robin := (victim + 1) % TAG_COUNT;
          end;
        end;
        if !chosen then no_victim := true; end;
      end;
    end;
  end;

  -- rebuild holds
  front[e].hold := hold;
  front[e].no_victim := no_victim;
  -- candidates were registered before the previous window's look-up was known, so mask every tag it touched
  for r: tag_t do
    previous_lookup[r] := allocated[r] | looked[r];
  end;

  all_served := true;
  for t: tile_t do
    if front[e].needed[t] & !front[e].served[t] then all_served := false; end;
  end;
  pipe[1].read := read;
  pipe[1].last := all_served;
  undefine pipe[1].candidates;
  -- pass two keeps its entry until its job shows whether it loads stored results
  if all_served & front[e].role != SECOND then clear_front(e); end;
end;

startstate
begin
  for i: in_index_t do undefine in_queue[i]; end;
  in_count := 0;
  clear_pass(ag1);
  clear_pass(ag2);
  clear_pass(mg);
  for i: stage_t do clear_window(pipe[i]); end;
  for s: tag_t do
    previous_lookup[s] := false;
    undefine tags[s].tile;
    tags[s].valid := false;
    undefine data[s].tile;
    for b: beat_t do
      tags[s].pending[b] := false;
      data[s].beats[b] := false;
      l2_outstanding[s][b] := false;
    end;
  end;
  round_robin := 0;
  undefine fill;
  fill.state := FILL_EMPTY;
  for e: entry_t do
    clear_front(e);
    undefine back[e];
    back[e].active := false;
    undefine owner[e];
    undefine kept[e];
    kept[e].valid := false;
    undefine results[e];
    results[e].written[0] := false;
    results[e].written[1] := false;
  end;
  for l: lane_stage_t do clear_command(lanes[l]); end;
  undefine next_command;
  next_command.kind := NEXT_NONE;
  clear_command(last_first);
  undefine lane_keep;
  undefine out_queue;
  out_count := 0;
  for q: quad_t do
    live[q] := false;
    undefine home[q];
    home[q].valid := false;
  end;
end;

ruleset first_tile: tile_t; second_tile: tile_t; slot: entry_t do
rule "footprint"
  admission_due() & (!mg.second | first_tile = second_tile) & slot_allowed(slot)
==>
begin
  mg.chosen := true;
  mg.entry := slot;
  for t: tile_t do
    mg.tiles[t] := (t = first_tile | t = second_tile);
  end;
end;
end;

ruleset offer: 0..2; fill_choice: 0..TAG_COUNT*BEAT_COUNT; result_ready: boolean do
rule "clock"
  !admission_due() &
  (fill_choice = 0 | (fill.state = FILL_EMPTY & l2_outstanding[(fill_choice - 1) / BEAT_COUNT][(fill_choice - 1) % BEAT_COUNT]))
  & (offer = 0 | (in_count < IN_DEPTH & exists r: quad_t do !live[r] end))
  & (!result_ready | out_count > 0)
==>
var stall: boolean; admit: boolean; flush: boolean; lane_ready: boolean; lane: lane_command_t; finished: lane_command_t;
    replay_entry: entry_t; replay_found: boolean; candidates: tag_set_t; protected: tag_set_t; i: in_count_t;
    e: entry_t; t: entry_t; h: half_t; q: quad_t; found: boolean; s: tag_t; b: beat_t;
    next_ag1: pass_t; move_ag2: boolean; move_mg: boolean; move_ag1: boolean; issued: boolean;
    quiet: boolean; before: snapshot_t; job_start: boolean;
begin
  -- with nothing left to come from outside, a live quad must keep something moving
  quiet := offer = 0 & fill_choice = 0 & result_ready = (out_count > 0) & fill.state = FILL_EMPTY
           & (forall r: tag_t do forall k: beat_t do !l2_outstanding[r][k] end end)
           & (exists r: quad_t do live[r] end);
  if quiet then before := snapshot(); end;

  -- decisions on the registered state
  issued := false;
  stall := xb_stall();
  admit := !stall & fill.state != FILL_WAITING & admissible();
  replay_found := false;
  for r: entry_t do
    if !replay_found & replay_ready(r) then replay_found := true; replay_entry := r; end;
  end;
  -- a replay already in ag1 or ag2 counts as ready, or it waits forever behind the pass it would free
  flush := mg.valid & !mg.replay & !admit & !stall & fill.state != FILL_WAITING & (replay_found | replay_in_flight());
  lane_ready := results_pending() < OUT_DEPTH;
  if admit & !mg.replay then
    assert entry_free(mg.entry) "new pass given a busy entry";
    assert forall r: quad_t do !(home[r].valid & home[r].entry = mg.entry) end "stored pass-one results given to another pass before pass two loaded them";
    assert forall k: in_index_t do k >= in_count | in_queue[k].admitted = 0 | (mg.second & in_queue[k].quad = mg.quad) end "new pass admitted between the two passes of a trilinear quad";
  end;
  clear_command(lane);
  job_start := next_command.kind = NEXT_NONE;
  if next_command.kind != NEXT_NONE then
    lane := next_command.command;
    lane.valid := true;
  elsif lane_ready then
    choose_lane(lane);
  end;
  for c: tag_t do
    protected[c] := tag_pending(c) | held(c);
    candidates[c] := !protected[c];
  end;

  -- result port
  if result_ready & out_count > 0 then
    q := out_queue[0];
    assert live[q] "result for a quad that is not in flight";
    live[q] := false;
    if out_count = 2 then out_queue[0] := out_queue[1]; end;
    undefine out_queue[out_count - 1];
    out_count := out_count - 1;
  end;

  -- lanes
  if lanes[1].valid then
    e := lanes[1].entry;
    if lanes[1].kind = LANE_LOAD_FIRST then
      t := lanes[1].result_entry;
      assert forall k: half_t do results[t].written[k] & results[t].quad[k] = lanes[1].quad end "pass two loaded results that its own pass one did not write";
      lanes[1].loaded := results[t].quad;
    else
      assert back[e].quad = lanes[1].quad & back[e].role = lane_role(lanes[1].kind) & back[e].complete "lane read of texels that its pass has not written";
    end;
  end;
  finished := lanes[LANE_STAGES];
  if finished.valid then
    e := finished.entry;
    switch finished.kind
    case LANE_FIRST:
      t := finished.result_entry;
      h := finished.half;
      -- the data land whatever the generation, only the written flag is guarded
      results[t].quad[h] := finished.quad;
      if !isundefined(owner[t].quad) & owner[t].quad = finished.result_owner.quad & owner[t].role = finished.result_owner.role then
        results[t].written[h] := true;
      else
        assert !(home[finished.quad].valid & home[finished.quad].entry = t) "pass-one results dropped while pass two still needs them";
      end;
      lane_keep[h] := finished.quad;
    case LANE_LOAD_FIRST:
      lane_keep := finished.loaded;
    case LANE_SECOND:
      assert lane_keep[finished.half] = finished.quad "pass two lerped with another quad's pass-one result";
    end;
    if finished.half = 1 & (finished.kind = LANE_SINGLE | finished.kind = LANE_SECOND) then
      assert out_count < OUT_DEPTH "result port overflow";
      out_queue[out_count] := finished.quad;
      out_count := out_count + 1;
    end;
  end;
  for l: lane_stage_t do
    if l > 1 then lanes[LANE_STAGES + 2 - l] := lanes[LANE_STAGES + 1 - l]; end;
  end;
  clear_command(lanes[1]);
  if lane.valid then issue_lane(lane, job_start); end;

  -- cache pipeline
  if !stall then
    -- xb
    if pipe[4].kind = LOOKUP then
      e := pipe[4].entry;
      if !back[e].active then
        back[e].active := true;
        back[e].quad := pipe[4].quad;
        back[e].role := pipe[4].role;
        if pipe[4].role = SECOND then back[e].partner := pipe[4].partner; end;
        back[e].complete := false;
        back[e].started := false;
      end;
      if pipe[4].last then back[e].complete := true; end;
    end;

    -- sa
    if pipe[2].kind = LOOKUP then
      for r: tag_t do
        if pipe[2].read[r] then
          assert !isundefined(data[r].tile) "read of a slot that was never filled";
          assert (forall k: beat_t do data[r].beats[k] end) & pipe[2].tiles[data[r].tile] "texel from outside its pass's tiles or from an incomplete tile";
        end;
      end;
    elsif pipe[2].kind = FILL then
      s := fill.slot;
      b := fill.beat;
      assert tags[s].valid & tags[s].tile = fill.tile & tags[s].pending[b] "fill written to a slot that no longer awaits it";
      if isundefined(data[s].tile) then
        data[s].tile := fill.tile;
        for k: beat_t do data[s].beats[k] := false; end;
      elsif data[s].tile != fill.tile then
        data[s].tile := fill.tile;
        for k: beat_t do data[s].beats[k] := false; end;
      end;
      data[s].beats[b] := true;
      tags[s].pending[b] := false;
      undefine fill;
      fill.state := FILL_EMPTY;
    end;

    -- tg
    if pipe[1].kind = LOOKUP then
      look_up(pipe[1], protected);
    else
      for r: tag_t do previous_lookup[r] := false; end;
    end;

    for k: stage_t do
      if k > 0 then pipe[5 - k] := pipe[4 - k]; end;
    end;
    clear_window(pipe[0]);
    if pipe[2].kind = FILL then undefine pipe[2].candidates; end;
    if pipe[3].kind = LOOKUP then undefine pipe[3].tiles; undefine pipe[3].read; end;
    if pipe[1].kind = LOOKUP then pipe[1].candidates := candidates; end;

    -- mg
    if fill.state = FILL_WAITING then
      pipe[0].kind := FILL;
      fill.state := FILL_ISSUED;
    elsif admit then
      issued := true;
      pipe[0].kind := LOOKUP;
      if mg.replay then
        e := mg.entry;
        pipe[0].entry := e;
        pipe[0].quad := front[e].quad;
        pipe[0].role := front[e].role;
        if front[e].role = SECOND then pipe[0].partner := front[e].partner; end;
        for k: tile_t do
          pipe[0].tiles[k] := front[e].needed[k] & !front[e].served[k];
        end;
      else
        i := find_request(mg.quad);
        e := mg.entry;
        front[e].busy := true;
        front[e].quad := mg.quad;
        if mg.second then
          assert in_queue[i].admitted = 1 "pass two admitted before its pass one";
          front[e].role := SECOND;
          front[e].partner := in_queue[i].first_entry;
        elsif in_queue[i].filter = TRILINEAR then
          front[e].role := FIRST;
          in_queue[i].first_entry := e;
        else
          front[e].role := SINGLE;
        end;
        front[e].no_victim := false;
        for k: tile_t do
          front[e].needed[k] := mg.tiles[k];
          front[e].served[k] := false;
        end;
        for r: tag_t do front[e].hold[r] := false; end;
        owner[e].quad := mg.quad;
        owner[e].role := front[e].role;
        undefine results[e];
        results[e].written[0] := false;
        results[e].written[1] := false;
        pipe[0].entry := e;
        pipe[0].quad := mg.quad;
        pipe[0].role := front[e].role;
        if front[e].role = SECOND then pipe[0].partner := front[e].partner; end;
        pipe[0].tiles := front[e].needed;
        in_queue[i].admitted := in_queue[i].admitted + 1;
        if in_queue[i].admitted = passes(in_queue[i].filter) then remove_request(i); end;
      end;
    end;
  end;

  -- front end
  if flush then
    if ag1.valid & !ag1.replay then clear_pass(ag1); end;
    if ag2.valid & !ag2.replay then clear_pass(ag2); end;
    clear_pass(mg);
    for k: in_index_t do
      if k < in_count then in_queue[k].sent := in_queue[k].admitted; end;
    end;
  else
    move_mg := !mg.valid | issued;
    if issued then clear_pass(mg); end;
    move_ag2 := !ag2.valid | move_mg;
    if move_mg & ag2.valid then mg := ag2; clear_pass(ag2); end;
    move_ag1 := !ag1.valid | move_ag2;
    if move_ag2 & ag1.valid then ag2 := ag1; clear_pass(ag1); end;
    if move_ag1 then
      if replay_found then
        ag1.valid := true;
        ag1.replay := true;
        ag1.entry := replay_entry;
      else
        found := false;
        for k: in_index_t do
          if !found & k < in_count then
            if in_queue[k].sent < passes(in_queue[k].filter) then
              found := true;
              ag1.valid := true;
              ag1.replay := false;
              ag1.quad := in_queue[k].quad;
              ag1.second := in_queue[k].sent = 1;
              ag1.chosen := false;
              in_queue[k].sent := in_queue[k].sent + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  -- l2 fill port
  if fill_choice != 0 then
    s := (fill_choice - 1) / BEAT_COUNT;
    b := (fill_choice - 1) % BEAT_COUNT;
    l2_outstanding[s][b] := false;
    assert tags[s].valid & tags[s].pending[b] "fill beat for a slot that does not await it";
    fill.state := FILL_WAITING;
    fill.slot := s;
    fill.beat := b;
    fill.tile := tags[s].tile;
  end;

  -- shader request port
  if offer != 0 & in_count < IN_DEPTH then
    found := false;
    for r: quad_t do
      if !found & !live[r] then found := true; q := r; end;
    end;
    if found then
      live[q] := true;
      in_queue[in_count].quad := q;
      in_queue[in_count].filter := (offer = 2 ? TRILINEAR : BILINEAR);
      in_queue[in_count].sent := 0;
      in_queue[in_count].admitted := 0;
      undefine in_queue[in_count].first_entry;
      in_count := in_count + 1;
    end;
  end;

  -- idle fields
  for r: entry_t do
    if !back[r].active & !(lanes[1].valid & lanes[1].entry = r) then
      undefine back[r];
      back[r].active := false;
    end;
    if entry_free(r) & !back[r].active & !results_in_use(r) & !exists k: stage_t do pipe[k].kind = LOOKUP & pipe[k].entry = r end then
      undefine owner[r];
      undefine results[r];
      results[r].written[0] := false;
      results[r].written[1] := false;
    end;
  end;
  if next_command.kind = NEXT_NONE & !last_first.valid & forall l: lane_stage_t do !lanes[l].valid end then
    undefine lane_keep;
  end;

  if quiet then
    assert before != snapshot() "pipeline stopped with a quad in flight and no fill outstanding";
  end;
end;
end;

invariant "every live quad is somewhere"
  forall q: quad_t do
    live[q] ->
      (exists i: in_index_t do i < in_count & in_queue[i].quad = q end
       | exists e: entry_t do (front[e].busy & front[e].quad = q) | (back[e].active & back[e].quad = q) end
       | exists l: lane_stage_t do lanes[l].valid & lanes[l].quad = q end
       | (next_command.kind != NEXT_NONE & next_command.command.quad = q)
       | exists k: 0..OUT_DEPTH-1 do k < out_count & out_queue[k] = q end
       | exists k: stage_t do pipe[k].kind = LOOKUP & pipe[k].quad = q end)
  end;

invariant "no pending tile without its fill"
  forall s: tag_t do
    forall b: beat_t do
      (tags[s].valid & tags[s].pending[b]) ->
        (l2_outstanding[s][b] | (fill.state != FILL_EMPTY & fill.slot = s & fill.beat = b))
    end
  end;
