const
  ENTRY_COUNT: 2;
  TAG_COUNT: 2;
  TILE_COUNT: 3;
  QUAD_COUNT: 2;
  IN_DEPTH: 2;
  OUT_DEPTH: 1;

type
  entry_t: 0..ENTRY_COUNT-1;
  tag_t: 0..TAG_COUNT-1;
  tile_t: scalarset(TILE_COUNT);
  quad_t: scalarset(QUAD_COUNT);
  version_t: 0..1;
  half_t: 0..1;
  stage_t: 0..4;
  in_index_t: 0..IN_DEPTH-1;
  in_count_t: 0..IN_DEPTH;
  out_count_t: 0..OUT_DEPTH;

  tile_set_t: array [tile_t] of boolean;
  tag_set_t: array [tag_t] of boolean;

  window_kind_t: enum { NO_WINDOW, LOOKUP, FILL };
  fill_state_t: enum { FILL_EMPTY, FILL_WAITING, FILL_ISSUED };

  request_t: record
    quad: quad_t;
    sent: boolean;
  end;

  pass_t: record
    valid: boolean;
    replay: boolean;
    entry: entry_t;
    quad: quad_t;
    chosen: boolean;
    tiles: tile_set_t;
  end;

  window_t: record
    kind: window_kind_t;
    entry: entry_t;
    quad: quad_t;
    tiles: tile_set_t;
    candidates: tag_set_t;
    read: tag_set_t;
    last: boolean;
  end;

  tag_entry_t: record
    valid: boolean;
    tile: tile_t;
    pending: boolean;
  end;

  data_word_t: record
    tile: tile_t;
    written: boolean;
    version: version_t;
  end;

  fill_register_t: record
    state: fill_state_t;
    slot: tag_t;
    tile: tile_t;
    version: version_t;
  end;

  front_t: record
    busy: boolean;
    quad: quad_t;
    needed: tile_set_t;
    served: tile_set_t;
    hold: tag_set_t;
    no_victim: boolean;
  end;

  back_t: record
    active: boolean;
    quad: quad_t;
    complete: boolean;
    started: boolean;
  end;

  lane_command_t: record
    valid: boolean;
    entry: entry_t;
    half: half_t;
    quad: quad_t;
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
    l2_request: array [tag_t] of tile_set_t;
    fill: fill_register_t;
    front: array [entry_t] of front_t;
    back: array [entry_t] of back_t;
    lane: lane_command_t;
    next_half: lane_command_t;
    out_queue: array [0..OUT_DEPTH-1] of quad_t;
    out_count: out_count_t;
    live: array [quad_t] of boolean;
    expected: array [quad_t] of version_t;
    busy_flag: boolean;
    invalidate: boolean;
    texture: version_t;
    rendered: boolean;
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
  l2_request: array [tag_t] of tile_set_t;
  fill: fill_register_t;
  front: array [entry_t] of front_t;
  back: array [entry_t] of back_t;
  lane: lane_command_t;
  next_half: lane_command_t;
  out_queue: array [0..OUT_DEPTH-1] of quad_t;
  out_count: out_count_t;
  live: array [quad_t] of boolean;
  expected: array [quad_t] of version_t;
  busy_flag: boolean;
  invalidate: boolean;
  texture: version_t;
  rendered: boolean;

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
  s.l2_request := l2_request;
  s.fill := fill;
  s.front := front;
  s.back := back;
  s.lane := lane;
  s.next_half := next_half;
  s.out_queue := out_queue;
  s.out_count := out_count;
  s.live := live;
  s.expected := expected;
  s.busy_flag := busy_flag;
  s.invalidate := invalidate;
  s.texture := texture;
  s.rendered := rendered;
  return s;
end;

function tag_complete(s: tag_t): boolean;
begin
  return tags[s].valid & !tags[s].pending;
end;

function tag_pending(s: tag_t): boolean;
begin
  return tags[s].valid & tags[s].pending;
end;

function held(s: tag_t): boolean;
begin
  for e: entry_t do
    if front[e].busy & front[e].hold[s] then return true; end;
  end;
  if pipe[2].kind = LOOKUP & pipe[2].read[s] then return true; end;
  return false;
end;

function request_outstanding(): boolean;
begin
  return exists s: tag_t do exists t: tile_t do l2_request[s][t] end end;
end;

-- STATUS.busy: a quad accepted and not returned, a tile request outstanding or a fill beat held
function unit_busy(): boolean;
begin
  return (exists q: quad_t do live[q] end) | request_outstanding() | fill.state != FILL_EMPTY;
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

function find_request(q: quad_t): in_count_t;
begin
  for i: in_index_t do
    if i < in_count then
      if in_queue[i].quad = q then return i; end;
    end;
  end;
  return IN_DEPTH;
end;

function admissible(): boolean;
begin
  if !mg.valid then return false; end;
  if mg.replay then return true; end;
  if any_no_victim() then return false; end;
  assert find_request(mg.quad) < IN_DEPTH "new pass without its request";
  return exists e: entry_t do !front[e].busy end;
end;

function results_pending(): 0..OUT_DEPTH+2;
var n: 0..OUT_DEPTH+2;
begin
  n := out_count;
  if lane.valid & lane.half = 1 then n := n + 1; end;
  if next_half.valid then n := n + 1; end;
  return n;
end;

function xb_stall(): boolean;
var e: entry_t;
begin
  if pipe[4].kind != LOOKUP then return false; end;
  e := pipe[4].entry;
  return back[e].active & back[e].quad != pipe[4].quad;
end;

function admission_due(): boolean;
begin
  return mg.valid & !mg.replay & !mg.chosen & !xb_stall() & fill.state != FILL_WAITING & admissible();
end;

-- software sends no quad between a render and the accepted invalidate, except in the cycle in which the core accepts it
function offer_allowed(write: boolean): boolean;
begin
  if in_count >= IN_DEPTH then return false; end;
  if !exists q: quad_t do !live[q] end then return false; end;
  return !rendered | (write & !busy_flag);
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

procedure choose_lane(var c: lane_command_t);
begin
  clear_command(c);
  for e: entry_t do
    if !c.valid & back[e].active & !back[e].started & back[e].complete then
      c.valid := true;
      c.entry := e;
      c.half := 0;
      c.quad := back[e].quad;
    end;
  end;
end;

procedure issue_lane(c: lane_command_t);
var e: entry_t;
begin
  e := c.entry;
  lane := c;
  back[e].started := true;
  if c.half = 0 then
    next_half := c;
    next_half.half := 1;
  else
    clear_command(next_half);
    back[e].active := false;
  end;
end;

procedure look_up(w: window_t; protected: tag_set_t; var allocated: tag_set_t);
var e: entry_t; looked: tag_set_t; found: boolean; victim: tag_t; chosen: boolean;
    hold: tag_set_t; read: tag_set_t; no_victim: boolean; all_served: boolean;
begin
  e := w.entry;
  assert front[e].busy & front[e].quad = w.quad "look-up for an entry that its pass does not own";
  for s: tag_t do looked[s] := false; hold[s] := false; read[s] := false; end;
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
            tags[victim].pending := true;
            l2_request[victim][t] := true;
            data[victim].tile := t;
            data[victim].written := false;
            undefine data[victim].version;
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
  if all_served then clear_front(e); end;
end;

procedure cycle(offer: boolean; result_ready: boolean; write: boolean);
var stall: boolean; admit: boolean; flush: boolean; accept: boolean; clearing: boolean; idle: boolean;
    command: lane_command_t; replay_entry: entry_t; replay_found: boolean;
    candidates: tag_set_t; protected: tag_set_t; allocated: tag_set_t;
    i: in_count_t; e: entry_t; q: quad_t; found: boolean; s: tag_t;
    move_ag2: boolean; move_mg: boolean; move_ag1: boolean; issued: boolean;
begin
  -- register block, on the registered busy flag
  accept := write & !busy_flag;
  idle := !unit_busy();
  clearing := invalidate;

  -- decisions on the registered state
  issued := false;
  stall := xb_stall();
  admit := !stall & fill.state != FILL_WAITING & admissible();
  replay_found := false;
  for r: entry_t do
    if !replay_found & replay_ready(r) then replay_found := true; replay_entry := r; end;
  end;
  flush := mg.valid & !mg.replay & !admit & !stall & fill.state != FILL_WAITING & (replay_found | replay_in_flight());
  if admit & !mg.replay then
    assert !front[mg.entry].busy "new pass given a busy entry";
  end;
  clear_command(command);
  if next_half.valid then
    command := next_half;
  elsif results_pending() < OUT_DEPTH then
    choose_lane(command);
  end;
  for c: tag_t do
    protected[c] := tag_pending(c) | held(c);
    candidates[c] := !protected[c];
    allocated[c] := false;
  end;

  -- the clear must find no tile that a request or a waiting quad still needs
  if clearing then
    for c: tag_t do
      assert !protected[c] "pending or held tile dropped by the invalidate";
    end;
    assert pipe[1].kind != LOOKUP "look-up in the cycle that clears the valid bits";
  end;

  -- result port
  if result_ready & out_count > 0 then
    q := out_queue[0];
    assert live[q] "result for a quad that is not in flight";
    live[q] := false;
    undefine expected[q];
    undefine out_queue[0];
    out_count := 0;
  end;

  -- lanes
  if lane.valid then
    e := lane.entry;
    assert back[e].quad = lane.quad & back[e].complete "lane read of texels that its pass has not written";
    if lane.half = 1 then
      assert out_count < OUT_DEPTH "result port overflow";
      out_queue[out_count] := lane.quad;
      out_count := out_count + 1;
    end;
  end;
  clear_command(lane);
  if command.valid then issue_lane(command); end;

  -- cache pipeline
  if !stall then
    -- xb
    if pipe[4].kind = LOOKUP then
      e := pipe[4].entry;
      if !back[e].active then
        back[e].active := true;
        back[e].quad := pipe[4].quad;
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
          assert data[r].written & pipe[2].tiles[data[r].tile] "texel from outside its pass's tiles or from an unfilled slot";
          assert data[r].version = expected[pipe[2].quad] "quad read a tile filled before the invalidate that it follows";
        end;
      end;
    elsif pipe[2].kind = FILL then
      s := fill.slot;
      assert tags[s].valid & tags[s].pending "fill written to a slot that no longer awaits it";
      assert tags[s].tile = fill.tile "fill written into a reallocated tag slot";
      data[s].tile := fill.tile;
      data[s].written := true;
      data[s].version := fill.version;
      tags[s].pending := false;
      undefine fill;
      fill.state := FILL_EMPTY;
    end;

    -- tg
    if pipe[1].kind = LOOKUP then
      look_up(pipe[1], protected, allocated);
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
        for k: tile_t do
          pipe[0].tiles[k] := front[e].needed[k] & !front[e].served[k];
        end;
      else
        i := find_request(mg.quad);
        e := mg.entry;
        front[e].busy := true;
        front[e].quad := mg.quad;
        front[e].no_victim := false;
        for k: tile_t do
          front[e].needed[k] := mg.tiles[k];
          front[e].served[k] := false;
        end;
        for r: tag_t do front[e].hold[r] := false; end;
        pipe[0].entry := e;
        pipe[0].quad := mg.quad;
        pipe[0].tiles := front[e].needed;
        remove_request(i);
      end;
    end;
  end;

  -- tag array clear, after the allocations of the cycle are known and whether or not the pipeline stalls
  if clearing then
    for r: tag_t do
      tags[r].valid := allocated[r];
    end;
  end;

  -- front end
  if flush then
    if ag1.valid & !ag1.replay then clear_pass(ag1); end;
    if ag2.valid & !ag2.replay then clear_pass(ag2); end;
    clear_pass(mg);
    for k: in_index_t do
      if k < in_count then in_queue[k].sent := false; end;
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
            if !in_queue[k].sent then
              found := true;
              ag1.valid := true;
              ag1.replay := false;
              ag1.quad := in_queue[k].quad;
              ag1.chosen := false;
              in_queue[k].sent := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- shader request port
  if offer then
    found := false;
    for r: quad_t do
      if !found & !live[r] then found := true; q := r; end;
    end;
    live[q] := true;
    expected[q] := texture;
    in_queue[in_count].quad := q;
    in_queue[in_count].sent := false;
    in_count := in_count + 1;
  end;

  -- register block
  busy_flag := !idle;
  invalidate := accept;
  if accept then rendered := false; end;

  -- idle fields
  for r: entry_t do
    if !back[r].active & !(lane.valid & lane.entry = r) then
      undefine back[r];
      back[r].active := false;
    end;
  end;
end;

-- a beat that no pending tag awaited when it arrived is taken and dropped
procedure take_fill(s: tag_t; t: tile_t; awaiting: boolean);
begin
  l2_request[s][t] := false;
  if awaiting then
    fill.state := FILL_WAITING;
    fill.slot := s;
    fill.tile := t;
    fill.version := texture;
  end;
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
    tags[s].pending := false;
    undefine data[s];
    data[s].written := false;
    for t: tile_t do l2_request[s][t] := false; end;
  end;
  round_robin := 0;
  undefine fill;
  fill.state := FILL_EMPTY;
  for e: entry_t do
    clear_front(e);
    undefine back[e];
    back[e].active := false;
  end;
  clear_command(lane);
  clear_command(next_half);
  undefine out_queue;
  out_count := 0;
  for q: quad_t do
    live[q] := false;
    undefine expected[q];
  end;
  busy_flag := false;
  invalidate := false;
  texture := 0;
  rendered := false;
end;

ruleset first_tile: tile_t; second_tile: tile_t; slot: entry_t do
rule "footprint"
  admission_due() & !front[slot].busy
==>
begin
  mg.chosen := true;
  mg.entry := slot;
  for t: tile_t do
    mg.tiles[t] := (t = first_tile | t = second_tile);
  end;
end;
end;

-- the l2 side's contents change only while the unit is idle, and software then writes the invalidate
rule "render"
  !rendered & !unit_busy()
==>
begin
  texture := 1 - texture;
  rendered := true;
end;

ruleset offer: boolean; result_ready: boolean; write: boolean do
rule "clock"
  !admission_due() & (!offer | offer_allowed(write)) & (!result_ready | out_count > 0)
==>
var quiet: boolean; before: snapshot_t;
begin
  -- with nothing left to come from outside, a live quad must keep something moving
  quiet := !offer & !write & result_ready = (out_count > 0) & fill.state = FILL_EMPTY
           & !request_outstanding() & (exists r: quad_t do live[r] end);
  if quiet then before := snapshot(); end;

  cycle(offer, result_ready, write);

  if quiet then
    assert before != snapshot() "unit stopped with a quad in flight and no fill outstanding";
  end;
end;
end;

ruleset offer: boolean; result_ready: boolean; write: boolean; fill_slot: tag_t; fill_tile: tile_t do
rule "clock with fill beat"
  !admission_due() & fill.state = FILL_EMPTY & l2_request[fill_slot][fill_tile]
  & (!offer | offer_allowed(write)) & (!result_ready | out_count > 0)
==>
var awaiting: boolean;
begin
  awaiting := tags[fill_slot].valid & tags[fill_slot].pending;
  cycle(offer, result_ready, write);
  take_fill(fill_slot, fill_tile, awaiting);
end;
end;

invariant "every live quad is somewhere"
  forall q: quad_t do
    live[q] ->
      (exists i: in_index_t do i < in_count & in_queue[i].quad = q end
       | exists e: entry_t do (front[e].busy & front[e].quad = q) | (back[e].active & back[e].quad = q) end
       | (lane.valid & lane.quad = q)
       | (next_half.valid & next_half.quad = q)
       | (out_count > 0 & out_queue[0] = q)
       | exists k: stage_t do pipe[k].kind = LOOKUP & pipe[k].quad = q end)
  end;

invariant "no pending tile without its fill"
  forall s: tag_t do
    tag_pending(s) ->
      (l2_request[s][tags[s].tile] | (fill.state != FILL_EMPTY & fill.slot = s & fill.tile = tags[s].tile))
  end;
