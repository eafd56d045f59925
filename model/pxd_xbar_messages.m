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
  pair_t: 0..1;
  pair_fill_t: 0..2;

  -- end_mark is checker state and never steers the protocol
  warp_t: record
    core: core_t;
    end_mark: boolean;
  end;

  beat_message_t: record
    warp: warp_t;
    tile: tile_t;
    beat: beat_t;
  end;

  beat_channel_t: record
    fill: pair_fill_t;
    entry: array [pair_t] of beat_message_t;
  end;

  tile_state_t: record
    fill: fill_t;
    queue: array [slot_t] of warp_t;
    granted: fill_t;
    token_fill: fill_t;
    token: array [slot_t] of core_t;
    grant_valid: boolean;
    grant_core: core_t;
    beats: beat_channel_t;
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
    busy: boolean;
    credit_messages: credit_t;
  end;

  egress_t: record
    select_message: select_t;
    active: select_t;
    next_beat: beat_t;
    link: beat_channel_t;
  end;

  core_state_t: record
    held: credit_t;
    unadvertised: credit_t;
    pending_valid: boolean;
    pending: beat_message_t;
  end;

var
  tile: array [tile_t] of tile_state_t;
  tile_busy: array [tile_t] of boolean;
  mirror: array [tile_t] of mirror_t;
  arbiter: array [core_t] of arbiter_t;
  egress: array [core_t] of egress_t;
  core: array [core_t] of core_state_t;
  link_enable: array [core_t] of boolean;

-- channel helpers

procedure push_beat(var channel: beat_channel_t; message: beat_message_t);
begin
  if channel.fill = 2 then
    error "beat channel overflow";
  end;
  channel.entry[channel.fill] := message;
  channel.fill := channel.fill + 1;
end;

procedure pop_beat(var channel: beat_channel_t);
begin
  if channel.fill = 2 then
    channel.entry[0] := channel.entry[1];
  end;
  undefine channel.entry[channel.fill - 1];
  channel.fill := channel.fill - 1;
end;

-- warp queries

function end_in_flight(): boolean;
begin
  for t: tile_t do
    for i: slot_t do
      if i < tile[t].fill then
        if tile[t].queue[i].end_mark then
          return true;
        end;
      end;
    end;
    for i: pair_t do
      if i < tile[t].beats.fill then
        if tile[t].beats.entry[i].warp.end_mark then
          return true;
        end;
      end;
    end;
  end;
  for k: core_t do
    for i: pair_t do
      if i < egress[k].link.fill then
        if egress[k].link.entry[i].warp.end_mark then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- warps from the tile to the core whose beat 0 the core has not yet taken
function waiting(source: tile_t; destination: core_t; end_only: boolean): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for i: slot_t do
    if i < tile[source].fill then
      if tile[source].queue[i].core = destination & (!end_only | tile[source].queue[i].end_mark) then
        count := count + 1;
      end;
    end;
  end;
  for i: pair_t do
    if i < tile[source].beats.fill then
      if tile[source].beats.entry[i].beat = 0 & tile[source].beats.entry[i].warp.core = destination
         & (!end_only | tile[source].beats.entry[i].warp.end_mark) then
        count := count + 1;
      end;
    end;
  end;
  for i: pair_t do
    if i < egress[destination].link.fill then
      if egress[destination].link.entry[i].beat = 0 & egress[destination].link.entry[i].tile = source
         & (!end_only | egress[destination].link.entry[i].warp.end_mark) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function credited_in_flight(k: core_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if egress[k].select_message.valid & egress[k].select_message.send then
    count := count + 1;
  end;
  if egress[k].active.valid & egress[k].active.send & egress[k].next_beat = 0 then
    count := count + 1;
  end;
  for i: pair_t do
    if i < egress[k].link.fill then
      if egress[k].link.entry[i].beat = 0 then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function can_return(k: core_t): boolean;
begin
  if core[k].unadvertised > 0 then
    return true;
  end;
  if core[k].pending_valid then
    return core[k].held > 1;
  end;
  return core[k].held > 0;
end;

function drained(): boolean;
begin
  for t: tile_t do
    if tile[t].fill > 0 | tile[t].token_fill > 0 | tile[t].grant_valid | tile[t].beats.fill > 0
       | mirror[t].fill > 0 | tile_busy[t] then
      return false;
    end;
  end;
  for k: core_t do
    if arbiter[k].busy | arbiter[k].credits != CREDITS | arbiter[k].credit_messages > 0
       | egress[k].select_message.valid | egress[k].active.valid | egress[k].link.fill > 0
       | core[k].pending_valid | core[k].held > 0 | core[k].unadvertised > 0 then
      return false;
    end;
  end;
  return true;
end;

-- a protocol step that needs neither a new warp nor a link_enable write

function arbiter_can_grant(k: core_t): boolean;
begin
  return !arbiter[k].busy
    & (arbiter[k].credits > 0 | !link_enable[k])
    & exists t: tile_t do
        mirror[t].fill > 0 & !tile_busy[t] & mirror[t].entry[0] = k
      end;
end;

function egress_can_take_beat(k: core_t): boolean;
begin
  return egress[k].active.valid
    & tile[egress[k].active.tile].beats.fill > 0
    & egress[k].link.fill < 2;
end;

function can_move(): boolean;
begin
  for t: tile_t do
    if tile[t].token_fill > 0 | tile[t].grant_valid then
      return true;
    end;
  end;
  for k: core_t do
    if arbiter_can_grant(k) | egress[k].select_message.valid | egress_can_take_beat(k)
       | egress[k].link.fill > 0 | arbiter[k].credit_messages > 0
       | (can_return(k) & arbiter[k].credit_messages < CREDITS) then
      return true;
    end;
  end;
  return false;
end;

-- reset state

startstate
begin
  for t: tile_t do
    undefine tile[t];
    tile[t].fill := 0;
    tile[t].granted := 0;
    tile[t].token_fill := 0;
    tile[t].grant_valid := false;
    tile[t].beats.fill := 0;
    tile_busy[t] := false;
    undefine mirror[t];
    mirror[t].fill := 0;
  end;
  for k: core_t do
    undefine arbiter[k];
    arbiter[k].credits := 0;
    arbiter[k].last := TILES - 1;
    arbiter[k].busy := false;
    arbiter[k].credit_messages := 0;
    undefine egress[k];
    egress[k].select_message.valid := false;
    egress[k].active.valid := false;
    egress[k].link.fill := 0;
    undefine core[k];
    core[k].held := 0;
    core[k].unadvertised := CREDITS;
    core[k].pending_valid := false;
    link_enable[k] := true;
  end;
end;

-- tile enqueues a warp and sends its request token
-- an end mark closes its sequence, so the tile sends nothing more to that core until it arrives

ruleset t: tile_t; c: core_t; marked: boolean do
rule "tile enqueues a warp"
  tile[t].fill < QUEUE_DEPTH
  & waiting(t, c, true) = 0
  & (!marked | !end_in_flight())
==>
begin
  tile[t].queue[tile[t].fill].core := c;
  tile[t].queue[tile[t].fill].end_mark := marked;
  tile[t].fill := tile[t].fill + 1;
  if tile[t].token_fill = QUEUE_DEPTH then
    error "request token channel overflow";
  end;
  tile[t].token[tile[t].token_fill] := c;
  tile[t].token_fill := tile[t].token_fill + 1;
end;
end;

-- request mirror takes the oldest token

ruleset t: tile_t do
rule "mirror takes a request token"
  tile[t].token_fill > 0
==>
begin
  if mirror[t].fill = QUEUE_DEPTH then
    error "request token reached a full mirror";
  end;
  mirror[t].entry[mirror[t].fill] := tile[t].token[0];
  mirror[t].fill := mirror[t].fill + 1;
  if tile[t].token_fill = 2 then
    tile[t].token[0] := tile[t].token[1];
  end;
  undefine tile[t].token[tile[t].token_fill - 1];
  tile[t].token_fill := tile[t].token_fill - 1;
end;
end;

-- core arbiter grants the first qualifying tile after the last one granted

ruleset k: core_t do
rule "arbiter grants"
  arbiter_can_grant(k)
==>
var
  found: boolean;
  chosen: tile_t;
  candidate: tile_t;
begin
  found := false;
  for step := 1 to TILES do
    candidate := (arbiter[k].last + step) % TILES;
    if !found & mirror[candidate].fill > 0 & !tile_busy[candidate] then
      if mirror[candidate].entry[0] = k then
        found := true;
        chosen := candidate;
      end;
    end;
  end;

  if found then
    if tile[chosen].granted >= tile[chosen].fill then
      error "grant with no ungranted warp in the tile queue";
    end;
    if tile[chosen].queue[tile[chosen].granted].core != k then
      error "mirror head differs from the tile queue";
    end;
    tile[chosen].granted := tile[chosen].granted + 1;

    if mirror[chosen].fill = 2 then
      mirror[chosen].entry[0] := mirror[chosen].entry[1];
    end;
    undefine mirror[chosen].entry[mirror[chosen].fill - 1];
    mirror[chosen].fill := mirror[chosen].fill - 1;

    if link_enable[k] then
      arbiter[k].credits := arbiter[k].credits - 1;
    end;
    arbiter[k].last := chosen;
    arbiter[k].busy := true;
    tile_busy[chosen] := true;

    if tile[chosen].grant_valid then
      error "grant sent to a tile that holds a grant";
    end;
    tile[chosen].grant_valid := true;
    tile[chosen].grant_core := k;

    if egress[k].select_message.valid then
      error "select sent to an egress that holds a select";
    end;
    egress[k].select_message.valid := true;
    egress[k].select_message.tile := chosen;
    egress[k].select_message.send := link_enable[k];
  end;
end;
end;

-- tile takes a grant and sends both beats of its oldest warp

ruleset t: tile_t do
rule "tile takes a grant"
  tile[t].grant_valid
==>
var
  message: beat_message_t;
begin
  if tile[t].fill = 0 | tile[t].granted = 0 then
    error "grant reached an empty tile queue";
  end;
  if tile[t].queue[0].core != tile[t].grant_core then
    error "tile sends a warp for another core";
  end;
  if tile[t].beats.fill > 0 then
    error "grant while the tile output is busy";
  end;

  message.warp := tile[t].queue[0];
  message.tile := t;
  message.beat := 0;
  push_beat(tile[t].beats, message);
  message.beat := 1;
  push_beat(tile[t].beats, message);

  for i: slot_t do
    if i + 1 < tile[t].fill then
      tile[t].queue[i] := tile[t].queue[i + 1];
    else
      undefine tile[t].queue[i];
    end;
  end;
  tile[t].fill := tile[t].fill - 1;
  tile[t].granted := tile[t].granted - 1;
  tile[t].grant_valid := false;
  undefine tile[t].grant_core;
end;
end;

-- egress takes its select, then the two beats from the selected tile

ruleset k: core_t do
rule "egress takes a select"
  egress[k].select_message.valid
==>
begin
  if egress[k].active.valid then
    error "select reached a busy egress";
  end;
  egress[k].active := egress[k].select_message;
  egress[k].next_beat := 0;
  undefine egress[k].select_message;
  egress[k].select_message.valid := false;
end;
end;

ruleset k: core_t do
rule "egress takes a beat"
  egress_can_take_beat(k)
==>
var
  source: tile_t;
  message: beat_message_t;
begin
  source := egress[k].active.tile;
  message := tile[source].beats.entry[0];
  if message.beat != egress[k].next_beat then
    error "egress takes the wrong beat";
  end;
  if message.warp.core != k then
    error "beat routed to the wrong core";
  end;
  pop_beat(tile[source].beats);

  if egress[k].active.send then
    push_beat(egress[k].link, message);
  end;

  if message.beat = 0 then
    egress[k].next_beat := 1;
  else
    undefine egress[k].active;
    egress[k].active.valid := false;
    undefine egress[k].next_beat;
    arbiter[k].busy := false;
    tile_busy[source] := false;
  end;
end;
end;

-- shader core takes a beat from its link

ruleset k: core_t do
rule "core takes a beat"
  egress[k].link.fill > 0
==>
var
  message: beat_message_t;
begin
  message := egress[k].link.entry[0];
  if message.warp.core != k then
    error "warp arrived at the wrong core";
  end;
  if message.beat = 0 then
    if core[k].pending_valid then
      error "beat 0 while beat 1 was due";
    end;
    if core[k].held = CREDITS then
      error "warp buffer overflow";
    end;
    if message.warp.end_mark & waiting(message.tile, k, false) != 1 then
      error "end mark overtook an older warp";
    end;
    core[k].held := core[k].held + 1;
    core[k].pending_valid := true;
    core[k].pending := message;
  else
    if !core[k].pending_valid then
      error "beat 1 without beat 0";
    end;
    if core[k].pending.tile != message.tile | core[k].pending.warp != message.warp then
      error "beat 1 of another warp";
    end;
    core[k].pending_valid := false;
    undefine core[k].pending;
  end;
  pop_beat(egress[k].link);
end;
end;

-- credit return loop

ruleset k: core_t do
rule "core returns a credit"
  can_return(k)
  & arbiter[k].credit_messages < CREDITS
==>
begin
  if core[k].unadvertised > 0 then
    core[k].unadvertised := core[k].unadvertised - 1;
  else
    core[k].held := core[k].held - 1;
  end;
  arbiter[k].credit_messages := arbiter[k].credit_messages + 1;
end;
end;

ruleset k: core_t do
rule "arbiter takes a credit"
  arbiter[k].credit_messages > 0
==>
begin
  if arbiter[k].credits = CREDITS then
    error "credit count overflow";
  end;
  arbiter[k].credits := arbiter[k].credits + 1;
  arbiter[k].credit_messages := arbiter[k].credit_messages - 1;
end;
end;

-- link_enable write for the last core lands at the spine node

rule "spine node takes a link_enable write"
  true
==>
begin
  link_enable[CORES - 1] := !link_enable[CORES - 1];
end;

-- properties

invariant "credits conserved"
  forall k: core_t do
    arbiter[k].credits + arbiter[k].credit_messages + credited_in_flight(k)
      + core[k].held + core[k].unadvertised = CREDITS
  end;

invariant "mirror matches ungranted warps"
  forall t: tile_t do
    mirror[t].fill + tile[t].token_fill = tile[t].fill - tile[t].granted
  end;

invariant "queues drain"
  drained() | can_move();
