const
  TILES: 2;
  CORES: 2;
  QUEUE_DEPTH: 2;
  CREDITS: 1;

type
  tile_t: 0..TILES-1;
  core_t: 0..CORES-1;
  slot_t: 0..QUEUE_DEPTH-1;
  fill_t: 0..QUEUE_DEPTH;
  credit_t: 0..CREDITS;
  beat_t: 0..1;
  stage_t: 1..3;
  enqueue_t: 0..2*CORES;

  -- end_mark is checker state and never steers the logic
  warp_t: record
    core: core_t;
    end_mark: boolean;
  end;

  tile_state_t: record
    fill: fill_t;
    queue: array [slot_t] of warp_t;
    granted: fill_t;
    token_valid: boolean;
    token_core: core_t;
    grant_valid: boolean;
    grant_core: core_t;
    output_valid: boolean;
    output: warp_t;
    output_beat: beat_t;
    hold_valid: boolean;
    hold: warp_t;
  end;

  mirror_t: record
    fill: fill_t;
    entry: array [slot_t] of core_t;
  end;

  select_t: record
    valid: boolean;
    tile: tile_t;
    send: boolean;
  end;

  arbiter_t: record
    credits: credit_t;
    last: tile_t;
    grant: select_t;
    credit_in: boolean;
  end;

  egress_t: record
    select: array [stage_t] of select_t;
    out_valid: boolean;
    out: warp_t;
    out_tile: tile_t;
    out_beat: beat_t;
  end;

  core_state_t: record
    held: credit_t;
    unadvertised: credit_t;
    pending_valid: boolean;
    pending_tile: tile_t;
    pending: warp_t;
  end;

  state_t: record
    tile: array [tile_t] of tile_state_t;
    mirror: array [tile_t] of mirror_t;
    arbiter: array [core_t] of arbiter_t;
    egress: array [core_t] of egress_t;
    core: array [core_t] of core_state_t;
    link_enable: array [core_t] of boolean;
  end;

  enqueues_t: array [tile_t] of enqueue_t;
  returns_t: array [core_t] of boolean;

var
  xbar: state_t;

-- warp queries

function end_in_flight(var s: state_t): boolean;
begin
  for t: tile_t do
    for i: slot_t do
      if i < s.tile[t].fill then
        if s.tile[t].queue[i].end_mark then
          return true;
        end;
      end;
    end;
    if s.tile[t].hold_valid then
      if s.tile[t].hold.end_mark then
        return true;
      end;
    end;
    if s.tile[t].output_valid then
      if s.tile[t].output.end_mark then
        return true;
      end;
    end;
  end;
  for k: core_t do
    if s.egress[k].out_valid then
      if s.egress[k].out.end_mark then
        return true;
      end;
    end;
  end;
  return false;
end;

-- warps from the tile to the core whose beat 0 no core has sampled yet
function waiting(var s: state_t; source: tile_t; destination: core_t): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for i: slot_t do
    if i < s.tile[source].fill then
      if s.tile[source].queue[i].core = destination then
        count := count + 1;
      end;
    end;
  end;
  if s.tile[source].output_valid & s.tile[source].output_beat = 0 then
    if s.tile[source].output.core = destination then
      count := count + 1;
    end;
  end;
  if s.egress[destination].out_valid & s.egress[destination].out_beat = 0 then
    if s.egress[destination].out_tile = source then
      count := count + 1;
    end;
  end;
  return count;
end;

function end_pending(var s: state_t; source: tile_t; destination: core_t): boolean;
begin
  for i: slot_t do
    if i < s.tile[source].fill then
      if s.tile[source].queue[i].core = destination & s.tile[source].queue[i].end_mark then
        return true;
      end;
    end;
  end;
  if s.tile[source].output_valid & s.tile[source].output_beat = 0 then
    if s.tile[source].output.core = destination & s.tile[source].output.end_mark then
      return true;
    end;
  end;
  if s.egress[destination].out_valid & s.egress[destination].out_beat = 0 then
    if s.egress[destination].out_tile = source & s.egress[destination].out.end_mark then
      return true;
    end;
  end;
  return false;
end;

function credited_in_flight(var s: state_t; k: core_t): 0..8;
var
  count: 0..8;
begin
  count := 0;
  if s.arbiter[k].grant.valid & s.arbiter[k].grant.send then
    count := count + 1;
  end;
  for stage: stage_t do
    if s.egress[k].select[stage].valid & s.egress[k].select[stage].send then
      count := count + 1;
    end;
  end;
  return count;
end;

function can_return(var s: state_t; k: core_t): boolean;
begin
  if s.core[k].unadvertised > 0 then
    return true;
  end;
  if s.core[k].pending_valid then
    return s.core[k].held > 1;
  end;
  return s.core[k].held > 0;
end;

function drained(var s: state_t): boolean;
begin
  for t: tile_t do
    if s.tile[t].fill > 0 | s.tile[t].token_valid | s.tile[t].grant_valid
       | s.tile[t].output_valid | s.tile[t].hold_valid | s.mirror[t].fill > 0 then
      return false;
    end;
  end;
  for k: core_t do
    if s.arbiter[k].grant.valid | s.arbiter[k].credit_in | s.arbiter[k].credits != CREDITS
       | s.egress[k].out_valid | s.core[k].pending_valid
       | s.core[k].held > 0 | s.core[k].unadvertised > 0 then
      return false;
    end;
    for stage: stage_t do
      if s.egress[k].select[stage].valid then
        return false;
      end;
    end;
  end;
  return true;
end;

-- one clock edge
-- enqueue: 0 none, 1 + core for a plain warp, 1 + CORES + core for an end-marked warp
-- toggle: flip link_enable of the last core

procedure clock(var s: state_t; enqueue: enqueues_t; returned: returns_t; toggle: boolean);
var
  found: array [core_t] of boolean;
  chosen: array [core_t] of tile_t;
  granted_before: array [tile_t] of boolean;
  candidate: tile_t;
  selects: 0..4;
  beat_select: select_t;
  beat_index: beat_t;
  destination: core_t;
begin
  -- arbitration on the state before the edge
  for t: tile_t do
    granted_before[t] := false;
  end;
  for k: core_t do
    if s.arbiter[k].grant.valid then
      granted_before[s.arbiter[k].grant.tile] := true;
    end;
  end;

  for k: core_t do
    found[k] := false;
    if !s.arbiter[k].grant.valid & (s.arbiter[k].credits >= 1 | !s.link_enable[k]) then
      for step := 1 to TILES do
        candidate := (s.arbiter[k].last + step) % TILES;
        if !found[k] & s.mirror[candidate].fill > 0 then
          if s.mirror[candidate].entry[0] = k & !granted_before[candidate] then
            found[k] := true;
            chosen[k] := candidate;
          end;
        end;
      end;
    end;
    if found[k] then
      assert s.tile[chosen[k]].granted < s.tile[chosen[k]].fill "grant with no ungranted warp in the tile queue";
      assert s.tile[chosen[k]].queue[s.tile[chosen[k]].granted].core = k "mirror head differs from the tile queue";
    end;
  end;

  -- each beat in a tile output register is taken by exactly one egress
  for t: tile_t do
    selects := 0;
    for k: core_t do
      for stage := 2 to 3 do
        if s.egress[k].select[stage].valid & s.egress[k].select[stage].tile = t then
          selects := selects + 1;
        end;
      end;
    end;
    if s.tile[t].output_valid then
      assert selects = 1 "tile beat not taken by exactly one egress";
    else
      assert selects = 0 "egress selects an empty tile output";
    end;
  end;

  -- shader cores sample the warp links
  for k: core_t do
    if returned[k] then
      if s.core[k].unadvertised > 0 then
        s.core[k].unadvertised := s.core[k].unadvertised - 1;
      else
        s.core[k].held := s.core[k].held - 1;
      end;
    end;

    if s.egress[k].out_valid then
      assert s.egress[k].out.core = k "warp arrived at the wrong core";
      if s.egress[k].out_beat = 0 then
        assert !s.core[k].pending_valid "beat 0 while beat 1 was due";
        assert s.core[k].held < CREDITS "warp buffer overflow";
        if s.egress[k].out.end_mark then
          assert waiting(s, s.egress[k].out_tile, k) = 1 "end mark overtook an older warp";
        end;
        s.core[k].held := s.core[k].held + 1;
        s.core[k].pending_valid := true;
        s.core[k].pending_tile := s.egress[k].out_tile;
        s.core[k].pending := s.egress[k].out;
      else
        assert s.core[k].pending_valid "beat 1 without beat 0";
        assert s.core[k].pending_tile = s.egress[k].out_tile
               & s.core[k].pending = s.egress[k].out "beat 1 of another warp";
        s.core[k].pending_valid := false;
        undefine s.core[k].pending_tile;
        undefine s.core[k].pending;
      end;
    else
      assert !s.core[k].pending_valid "half a warp on the link";
    end;
  end;

  -- egress select pipeline and warp link register
  for k: core_t do
    assert !(s.egress[k].select[2].valid & s.egress[k].select[3].valid) "two beats selected for one link";
    s.egress[k].out_valid := false;
    undefine s.egress[k].out;
    undefine s.egress[k].out_tile;
    undefine s.egress[k].out_beat;
    if s.egress[k].select[2].valid | s.egress[k].select[3].valid then
      if s.egress[k].select[2].valid then
        beat_select := s.egress[k].select[2];
        beat_index := 0;
      else
        beat_select := s.egress[k].select[3];
        beat_index := 1;
      end;
      assert s.tile[beat_select.tile].output_valid "egress selects an empty tile output";
      assert s.tile[beat_select.tile].output_beat = beat_index "egress takes the wrong beat";
      assert s.tile[beat_select.tile].output.core = k "beat routed to the wrong core";
      if beat_select.send then
        s.egress[k].out_valid := true;
        s.egress[k].out := s.tile[beat_select.tile].output;
        s.egress[k].out_tile := beat_select.tile;
        s.egress[k].out_beat := beat_index;
      end;
    end;
    s.egress[k].select[3] := s.egress[k].select[2];
    s.egress[k].select[2] := s.egress[k].select[1];
    s.egress[k].select[1] := s.arbiter[k].grant;
  end;

  -- request mirrors pop on grant and take the token
  for k: core_t do
    if found[k] then
      for i: slot_t do
        if i + 1 < s.mirror[chosen[k]].fill then
          s.mirror[chosen[k]].entry[i] := s.mirror[chosen[k]].entry[i + 1];
        else
          undefine s.mirror[chosen[k]].entry[i];
        end;
      end;
      s.mirror[chosen[k]].fill := s.mirror[chosen[k]].fill - 1;
    end;
  end;
  for t: tile_t do
    if s.tile[t].token_valid then
      assert s.mirror[t].fill < QUEUE_DEPTH "request mirror overflow";
      s.mirror[t].entry[s.mirror[t].fill] := s.tile[t].token_core;
      s.mirror[t].fill := s.mirror[t].fill + 1;
    end;
  end;

  -- tile output, hold and queue
  for t: tile_t do
    if s.tile[t].grant_valid then
      assert !s.tile[t].hold_valid "grant while beat 1 is still held";
      assert s.tile[t].fill > 0 & s.tile[t].granted > 0 "grant reached an empty tile queue";
      assert s.tile[t].queue[0].core = s.tile[t].grant_core "tile sends a warp for another core";
      s.tile[t].output_valid := true;
      s.tile[t].output := s.tile[t].queue[0];
      s.tile[t].output_beat := 0;
      s.tile[t].hold_valid := true;
      s.tile[t].hold := s.tile[t].queue[0];
      for i: slot_t do
        if i + 1 < s.tile[t].fill then
          s.tile[t].queue[i] := s.tile[t].queue[i + 1];
        else
          undefine s.tile[t].queue[i];
        end;
      end;
      s.tile[t].fill := s.tile[t].fill - 1;
      s.tile[t].granted := s.tile[t].granted - 1;
    elsif s.tile[t].hold_valid then
      s.tile[t].output := s.tile[t].hold;
      s.tile[t].output_beat := 1;
      s.tile[t].hold_valid := false;
      undefine s.tile[t].hold;
    else
      s.tile[t].output_valid := false;
      undefine s.tile[t].output;
      undefine s.tile[t].output_beat;
    end;

    s.tile[t].grant_valid := false;
    undefine s.tile[t].grant_core;
    for k: core_t do
      if s.arbiter[k].grant.valid & s.arbiter[k].grant.tile = t then
        s.tile[t].grant_valid := true;
        s.tile[t].grant_core := k;
      end;
      if found[k] & chosen[k] = t then
        s.tile[t].granted := s.tile[t].granted + 1;
      end;
    end;

    s.tile[t].token_valid := false;
    undefine s.tile[t].token_core;
    if enqueue[t] > 0 then
      destination := (enqueue[t] - 1) % CORES;
      s.tile[t].queue[s.tile[t].fill].core := destination;
      s.tile[t].queue[s.tile[t].fill].end_mark := enqueue[t] > CORES;
      s.tile[t].fill := s.tile[t].fill + 1;
      s.tile[t].token_valid := true;
      s.tile[t].token_core := destination;
    end;
  end;

  -- core arbiters and credit counters
  for k: core_t do
    if found[k] then
      s.arbiter[k].grant.valid := true;
      s.arbiter[k].grant.tile := chosen[k];
      s.arbiter[k].grant.send := s.link_enable[k];
      s.arbiter[k].last := chosen[k];
      if s.link_enable[k] then
        s.arbiter[k].credits := s.arbiter[k].credits - 1;
      end;
    else
      s.arbiter[k].grant.valid := false;
      undefine s.arbiter[k].grant.tile;
      undefine s.arbiter[k].grant.send;
    end;
    if s.arbiter[k].credit_in then
      assert s.arbiter[k].credits < CREDITS "credit count overflow";
      s.arbiter[k].credits := s.arbiter[k].credits + 1;
    end;
    s.arbiter[k].credit_in := returned[k];
  end;

  -- link_enable write lands at this edge
  if toggle then
    s.link_enable[CORES - 1] := !s.link_enable[CORES - 1];
  end;
end;

-- drain measure, which every idle cycle must lower until the crossbar is empty
-- an ungranted warp weighs more than a whole credit loop, so a grant always lowers it

function potential(var s: state_t): 0..1000;
var
  total: 0..1000;
begin
  total := 0;
  for t: tile_t do
    total := total + 100 * (s.tile[t].fill - s.tile[t].granted);
    if s.tile[t].token_valid then
      total := total + 1;
    end;
  end;
  for k: core_t do
    if s.arbiter[k].grant.valid then
      total := total + 4 + (s.arbiter[k].grant.send ? 3 : 0);
    end;
    for stage: stage_t do
      if s.egress[k].select[stage].valid then
        total := total + 4 - stage + (s.egress[k].select[stage].send ? 3 : 0);
      end;
    end;
    total := total + 2 * (s.core[k].held + s.core[k].unadvertised);
    if s.core[k].pending_valid then
      total := total + 1;
    end;
    if s.arbiter[k].credit_in then
      total := total + 1;
    end;
  end;
  return total;
end;

-- no new warps, link_enable held and every core returning credit as soon as it can
function drains(var s: state_t): boolean;
var
  future: state_t;
  idle: enqueues_t;
  returned: returns_t;
begin
  if drained(s) then
    return true;
  end;
  future := s;
  for t: tile_t do
    idle[t] := 0;
  end;
  for k: core_t do
    returned[k] := can_return(future, k);
  end;
  clock(future, idle, returned, false);
  return potential(future) < potential(s);
end;

-- reset state

startstate
begin
  undefine xbar;
  for t: tile_t do
    xbar.tile[t].fill := 0;
    xbar.tile[t].granted := 0;
    xbar.tile[t].token_valid := false;
    xbar.tile[t].grant_valid := false;
    xbar.tile[t].output_valid := false;
    xbar.tile[t].hold_valid := false;
    xbar.mirror[t].fill := 0;
  end;
  for k: core_t do
    xbar.arbiter[k].credits := 0;
    xbar.arbiter[k].last := TILES - 1;
    xbar.arbiter[k].grant.valid := false;
    xbar.arbiter[k].credit_in := false;
    for stage: stage_t do
      xbar.egress[k].select[stage].valid := false;
    end;
    xbar.egress[k].out_valid := false;
    xbar.core[k].held := 0;
    xbar.core[k].unadvertised := CREDITS;
    xbar.core[k].pending_valid := false;
    xbar.link_enable[k] := true;
  end;
end;

-- inputs of one cycle
-- an end mark closes its sequence, so the tile sends nothing more to that core until it arrives

ruleset enqueue0: enqueue_t; enqueue1: enqueue_t;
        return0: boolean; return1: boolean; toggle: boolean do
rule "edge"
  (enqueue0 = 0 | xbar.tile[0].fill < QUEUE_DEPTH)
  & (enqueue1 = 0 | xbar.tile[1].fill < QUEUE_DEPTH)
  & (!return0 | can_return(xbar, 0))
  & (!return1 | can_return(xbar, 1))
  & (enqueue0 <= CORES | (enqueue1 <= CORES & !end_in_flight(xbar)))
  & (enqueue1 <= CORES | (enqueue0 <= CORES & !end_in_flight(xbar)))
  & (enqueue0 = 0 | !end_pending(xbar, 0, (enqueue0 - 1) % CORES))
  & (enqueue1 = 0 | !end_pending(xbar, 1, (enqueue1 - 1) % CORES))
==>
var
  enqueue: enqueues_t;
  returned: returns_t;
begin
  enqueue[0] := enqueue0;
  enqueue[1] := enqueue1;
  returned[0] := return0;
  returned[1] := return1;
  clock(xbar, enqueue, returned, toggle);
end;
end;

-- properties

invariant "credits conserved"
  forall k: core_t do
    xbar.arbiter[k].credits + (xbar.arbiter[k].credit_in ? 1 : 0) + credited_in_flight(xbar, k)
      + xbar.core[k].held + xbar.core[k].unadvertised = CREDITS
  end;

invariant "mirror matches ungranted warps"
  forall t: tile_t do
    xbar.mirror[t].fill + (xbar.tile[t].token_valid ? 1 : 0) = xbar.tile[t].fill - xbar.tile[t].granted
  end;

invariant "queues drain"
  drains(xbar);
