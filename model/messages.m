const
  ID_COUNT: 3;
  RESET_BUDGET: 1;
  FLAG_STRETCH: 3;
  SLOT_COUNT: 1;
  TILE_COUNT: 2;
  BEAT_COUNT: 2;

type
  id_t: 0..ID_COUNT-1;
  value_t: 0..ID_COUNT;
  slot_t: 0..SLOT_COUNT-1;
  tile_t: 0..TILE_COUNT-1;
  beat_t: 0..BEAT_COUNT-1;
  budget_t: 0..RESET_BUDGET;
  release_t: 0..2;
  beat_set_t: array [beat_t] of boolean;

  master_state_t: enum { M_IDLE, M_SETUP, M_ACCESS };
  slave_state_t: enum { S_IDLE, S_REQUEST };
  outcome_t: enum { OPEN, OKAY, SLVERR, ABANDONED };
  slot_state_t: enum { SLOT_FREE, SLOT_PENDING, SLOT_VALID };

  flag_t: record
    value: boolean;
    id: id_t;
    refused: boolean;
  end;

  slot_entry_t: record
    state: slot_state_t;
    tile: tile_t;
    awaited: beat_set_t;
    queued: boolean;
  end;

  l2_entry_t: record
    busy: boolean;
    tile: tile_t;
    beats: beat_set_t;
  end;

var
  core_raw_reset: boolean;
  core_release: release_t;
  core_budget: budget_t;
  apb_raw_reset: boolean;
  apb_release: release_t;
  apb_budget: budget_t;
  l2_release: release_t;
  core_edges: 0..1;

  master: master_state_t;
  master_id: id_t;
  next_id: id_t;
  outcome: array [id_t] of outcome_t;
  effects: array [id_t] of 0..2;

  slave: slave_state_t;
  pready: boolean;
  pslverr: boolean;
  request: boolean;
  apb_data: value_t;
  ack_sync: array [1..2] of flag_t;
  core_flag: 0..FLAG_STRETCH;

  request_sync: array [1..2] of boolean;
  seen: boolean;
  ack: flag_t;
  register: value_t;
  busy_flag: boolean;
  busy_seen: boolean;

  slots: array [slot_t] of slot_entry_t;
  l2: array [slot_t] of l2_entry_t;

function core_in_reset(): boolean;
begin
  return core_release < 2;
end;

function apb_in_reset(): boolean;
begin
  return apb_release < 2;
end;

function l2_in_reset(): boolean;
begin
  return l2_release < 2;
end;

procedure clear_flag(var f: flag_t);
begin
  undefine f;
  f.value := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

procedure clear_l2(s: slot_t);
begin
  undefine l2[s];
  l2[s].busy := false;
end;

procedure apply_core_reset();
begin
  core_release := 0;
  core_flag := FLAG_STRETCH;
  clear_flag(ack);
  seen := true;
  register := ID_COUNT;
  busy_flag := false;
  busy_seen := false;
  for s: slot_t do clear_slot(s); end;
end;

procedure apply_l2_reset();
begin
  l2_release := 0;
  for s: slot_t do clear_l2(s); end;
end;

procedure apply_apb_reset();
begin
  apb_release := 0;
  slave := S_IDLE;
  pready := false;
  pslverr := false;
  request := false;
  if master != M_IDLE then
    if outcome[master_id] = OPEN then outcome[master_id] := ABANDONED; end;
    master := M_IDLE;
    undefine master_id;
  end;
end;

startstate
begin
  core_raw_reset := false;
  core_release := 2;
  core_budget := RESET_BUDGET;
  apb_raw_reset := false;
  apb_release := 2;
  apb_budget := RESET_BUDGET;
  l2_release := 2;
  core_edges := 0;
  master := M_IDLE;
  undefine master_id;
  next_id := 0;
  for i: id_t do outcome[i] := ABANDONED; effects[i] := 0; end;
  slave := S_IDLE;
  pready := false;
  pslverr := false;
  request := false;
  apb_data := ID_COUNT;
  for k: 1..2 do clear_flag(ack_sync[k]); request_sync[k] := false; end;
  core_flag := 0;
  clear_flag(ack);
  seen := false;
  register := ID_COUNT;
  busy_flag := false;
  busy_seen := false;
  for s: slot_t do clear_slot(s); clear_l2(s); end;
end;

-- resets
rule "core reset asserted"
  !core_raw_reset & core_budget > 0
==>
begin
  core_raw_reset := true;
  core_budget := core_budget - 1;
  apply_core_reset();
  apply_l2_reset();
end;

rule "core reset released"
  core_raw_reset
==>
begin
  core_raw_reset := false;
end;

rule "apb reset asserted"
  !apb_raw_reset & apb_budget > 0
==>
begin
  apb_raw_reset := true;
  apb_budget := apb_budget - 1;
  apply_apb_reset();
end;

rule "apb reset released"
  apb_raw_reset
==>
begin
  apb_raw_reset := false;
end;

-- apb_pclk edge
ruleset start: boolean do
rule "pclk"
  core_edges = 1 & (!start | master = M_IDLE)
==>
var acknowledged: flag_t; flag: boolean; ready: boolean; failed: boolean;
begin
  core_edges := 0;
  ready := pready;
  failed := pslverr;
  acknowledged := ack_sync[2];
  flag := core_flag > 0;

  -- synchronizers
  ack_sync[2] := ack_sync[1];
  ack_sync[1] := ack;
  if !core_in_reset() & core_flag > 0 then core_flag := core_flag - 1; end;

  if apb_raw_reset then
    apply_apb_reset();
  elsif apb_in_reset() then
    apb_release := apb_release + 1;
  else
    -- slave
    if master = M_ACCESS & !pready then
      switch slave
      case S_IDLE:
        if flag then
          pready := true;
          pslverr := true;
        elsif !acknowledged.value then
          request := true;
          apb_data := master_id;
          slave := S_REQUEST;
        end;
      case S_REQUEST:
        if acknowledged.value then
          assert acknowledged.id = master_id "stale acknowledge ends a later transfer";
          pready := true;
          pslverr := acknowledged.refused;
          request := false;
          slave := S_IDLE;
        elsif flag then
          pready := true;
          pslverr := true;
          request := false;
          slave := S_IDLE;
        end;
      end;
    elsif pready then
      pready := false;
      pslverr := false;
    end;

    -- master
    switch master
    case M_IDLE:
      if start then
        assert outcome[next_id] != OPEN "transfer id reused while open";
        master := M_SETUP;
        master_id := next_id;
        next_id := (next_id + 1) % ID_COUNT;
        outcome[master_id] := OPEN;
        effects[master_id] := 0;
      end;
    case M_SETUP:
      master := M_ACCESS;
    case M_ACCESS:
      if ready then
        if failed then
          assert effects[master_id] = 0 | register != master_id "write reported PSLVERR and took effect";
          outcome[master_id] := SLVERR;
        else
          assert effects[master_id] = 1 "write acknowledged without effect";
          outcome[master_id] := OKAY;
        end;
        master := M_IDLE;
        undefine master_id;
      end;
    end;
  end;
end;
end;

-- clk edge
-- every write is a CONTROL write with bit 1, refused while the unit was busy in the cycle before
ruleset allocate: 0..TILE_COUNT; send: boolean; return_slot: 0..SLOT_COUNT; return_beat: beat_t; l2_late: boolean; busy: boolean do
rule "clk"
  (allocate = 0 | !core_in_reset())
  & (!busy | !core_in_reset())
  & (!send | (!core_in_reset() & !l2_in_reset()))
  & (!l2_late | l2_in_reset())
  & (return_slot = 0 | (!core_in_reset() & !l2_in_reset() & l2[return_slot - 1].busy & l2[return_slot - 1].beats[return_beat]))
==>
var requested: boolean; s: slot_t; found: boolean;
begin
  core_edges := 1;
  requested := request_sync[2];
  request_sync[2] := request_sync[1];
  request_sync[1] := request;

  if core_raw_reset then
    apply_core_reset();
    apply_l2_reset();
  else
    -- the l2 side has its own synchronizer on the shared reset and may leave reset later
    if l2_in_reset() & !l2_late then
      l2_release := l2_release + 1;
    end;

    if core_in_reset() then
      core_release := core_release + 1;
    else
      -- request detector
      if requested & !seen then
        assert apb_data != ID_COUNT "request without data";
        assert !ack.value "request acted on while acknowledge is high";
        assert outcome[apb_data] = OPEN | outcome[apb_data] = ABANDONED "core acted on a request that was answered already";
        assert effects[apb_data] = 0 "write took effect twice";
        assert !busy_flag | busy_seen "invalidate refused with the unit idle since the core reset";
        if !busy_flag then
          effects[apb_data] := 1;
          register := apb_data;
        end;
        seen := true;
        ack.value := true;
        ack.id := apb_data;
        ack.refused := busy_flag;
      elsif !requested then
        seen := false;
        clear_flag(ack);
      end;

      -- fills
      if return_slot != 0 then
        s := return_slot - 1;
        if slots[s].state = SLOT_PENDING & slots[s].awaited[return_beat] then
          assert slots[s].tile = l2[s].tile "fill data of another tile accepted";
          slots[s].awaited[return_beat] := false;
          if forall b: beat_t do !slots[s].awaited[b] end then
            slots[s].state := SLOT_VALID;
          end;
        end;
      end;

      -- tile requests
      if send then
        found := false;
        for r: slot_t do
          if !found & slots[r].state = SLOT_PENDING & slots[r].queued then
            found := true;
            slots[r].queued := false;
            assert !l2[r].busy "tile request for an id the l2 side still serves";
            l2[r].busy := true;
            l2[r].tile := slots[r].tile;
            for b: beat_t do l2[r].beats[b] := true; end;
          end;
        end;
      end;

      -- allocation
      if allocate != 0 then
        found := false;
        for r: slot_t do
          if !found & slots[r].state != SLOT_PENDING then
            found := true;
            slots[r].state := SLOT_PENDING;
            slots[r].tile := allocate - 1;
            for b: beat_t do slots[r].awaited[b] := true; end;
            slots[r].queued := true;
          end;
        end;
      end;

      busy_flag := busy;
      busy_seen := busy_seen | busy;
    end;

    if return_slot != 0 then
      s := return_slot - 1;
      l2[s].beats[return_beat] := false;
      if forall b: beat_t do !l2[s].beats[b] end then clear_l2(s); end;
    end;
  end;
end;
end;

invariant "pending slot is served by the l2 side"
  core_in_reset() | l2_in_reset() |
  forall s: slot_t do
    slots[s].state = SLOT_PENDING & !slots[s].queued ->
      (l2[s].busy & l2[s].tile = slots[s].tile &
       forall b: beat_t do slots[s].awaited[b] -> l2[s].beats[b] end)
  end;

liveness "every apb transfer completes"
  master = M_IDLE;

liveness "every tile request is filled"
  forall s: slot_t do slots[s].state != SLOT_PENDING end;
