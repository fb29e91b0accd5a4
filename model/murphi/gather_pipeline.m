-- ============================================================================
-- gather_pipeline.m  Gather issue and return pipeline, cycle by cycle
-- ============================================================================

-- Sizes
const
  SLOTS      : 2;
  TAGS       : 4;
  LATENCY    : 2;
  RECORDS    : 2;
  PARTS      : 2;
  TILES      : 4;
  QUEUE      : 2;
  LANES      : 2;

type
  slot_t       : 0..SLOTS-1;
  tag_t        : scalarset(TAGS);
  ordinal_t    : 0..RECORDS-1;
  part_t       : 0..PARTS-1;
  tile_t       : 0..TILES-1;
  count_t      : 0..RECORDS;
  returns_t    : 0..RECORDS*PARTS;
  queue_count_t: 0..QUEUE;
  queue_index_t: 0..QUEUE-1;
  fifo_count_t : 0..TAGS;
  fifo_index_t : 0..TAGS-1;
  lane_count_t : 0..LANES;
  lane_t       : 0..LANES-1;
  age_t        : 1..LATENCY;

  mode_t  : enum { EXACT, BOUNDED, LATE };
  build_t : enum { HOLD, START, ALLOC1, ALLOC2, FINISH, ALLOC1_FINISH, ALLOC2_FINISH };

  ident_t : record
    tile     : tile_t;
    ordinal  : ordinal_t;
    part     : part_t;
  end;

  queued_t : record
    tile     : tile_t;
    ordinal  : ordinal_t;
  end;

  request_t : record
    valid    : boolean;
    tag      : tag_t;
    ident    : ident_t;
  end;

  cache_entry_t : record
    valid    : boolean;
    ident    : ident_t;
    age      : age_t;
  end;

  slot_state_t : enum { FREE, BUILDING, COMPLETE, SHADING };

  slot_record_t : record
    state    : slot_state_t;
    tile     : tile_t;
    ended    : boolean;
    records  : count_t;
    words    : boolean;
    returns  : returns_t;
    written  : array [ordinal_t] of array [part_t] of boolean;
  end;

  inputs_t : record
    ready     : boolean;
    returning : boolean;
    returned  : tag_t;
    build     : build_t;
    words     : boolean;
    pix       : boolean;
    release   : boolean;
  end;

var
  mode          : mode_t;

  -- request port and return register
  out           : request_t;
  skid          : request_t;
  ret_reg       : request_t;

  -- tags
  fifo          : array [fifo_index_t] of tag_t;
  fifo_count    : fifo_count_t;
  tag_table     : array [tag_t] of ident_t;
  outstanding   : array [tag_t] of boolean;

  -- record queue and the lane registers ahead of it
  queue         : array [queue_index_t] of queued_t;
  queue_count   : queue_count_t;
  head_part     : part_t;
  lane          : array [lane_t] of queued_t;
  lane_count    : lane_count_t;
  record_done_q : boolean;

  -- slots
  slot          : array [slot_t] of slot_record_t;

  -- u_ingest and u_ordinal
  in_tile       : boolean;
  build_tile    : tile_t;
  allocated     : count_t;
  credits       : queue_count_t;

  -- u_expand, tiles waiting for their 256th word
  expand        : array [slot_t] of tile_t;
  expand_count  : 0..SLOTS;

  -- u_shade
  shading       : boolean;
  shade_slot    : slot_t;
  next_slot     : slot_t;
  pix_last      : boolean;
  released      : boolean;
  shade_tile    : tile_t;
  take_q        : boolean;
  take_slot     : slot_t;
  done_q        : boolean;
  done_slot     : slot_t;

  -- cache
  cache         : array [tag_t] of cache_entry_t;

  -- a return this cycle with another read held
  passed_held     : boolean;

  -- reset, at most once
  resets_left   : 0..1;
  in_reset      : boolean;
  cache_reset   : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function slot_of(tile : tile_t) : slot_t;
begin
  return tile % SLOTS;
end;

function next_tile(tile : tile_t) : tile_t;
begin
  return (tile + 1) % TILES;
end;

procedure clear_request(var request : request_t);
begin
  request.valid := false;
  undefine request.tag;
  undefine request.ident;
end;

procedure clear_slot(s : slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].tile;
  undefine slot[s].ended;
  undefine slot[s].records;
  undefine slot[s].words;
  undefine slot[s].returns;
  undefine slot[s].written;
end;

procedure reset_block();
var i : fifo_index_t;
begin
  clear_request(out);
  clear_request(skid);
  clear_request(ret_reg);

  i := 0;
  for t : tag_t do
    fifo[i] := t;
    if i < TAGS - 1 then
      i := i + 1;
    end;
    outstanding[t] := false;
    undefine tag_table[t];
  end;
  fifo_count := TAGS;

  undefine queue;
  queue_count := 0;
  head_part := 0;
  undefine lane;
  lane_count := 0;
  record_done_q := false;

  for s : slot_t do
    clear_slot(s);
  end;

  in_tile := false;
  build_tile := 0;
  undefine allocated;
  credits := QUEUE;

  undefine expand;
  expand_count := 0;

  shading := false;
  undefine shade_slot;
  next_slot := 0;
  undefine pix_last;
  undefine released;
  shade_tile := 0;
  take_q := false;
  undefine take_slot;
  done_q := false;
  undefine done_slot;
end;

procedure reset_cache();
begin
  for t : tag_t do
    cache[t].valid := false;
    undefine cache[t].ident;
    undefine cache[t].age;
  end;
end;

function cache_held() : 0..TAGS;
var count : 0..TAGS;
begin
  count := 0;
  for t : tag_t do
    if cache[t].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function deadline_due() : boolean;
begin
  if mode = LATE then
    return false;
  end;
  for t : tag_t do
    if cache[t].valid then
      if cache[t].age = LATENCY then
        return true;
      end;
    end;
  end;
  return false;
end;

function words_written(s : slot_t) : returns_t;
var count : returns_t;
begin
  count := 0;
  for o : ordinal_t do
    for p : part_t do
      if slot[s].written[o][p] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function tile_in_flight(tile : tile_t) : boolean;
begin
  for i : queue_index_t do
    if i < queue_count then
      if queue[i].tile = tile then
        return true;
      end;
    end;
  end;
  for i : lane_t do
    if i < lane_count then
      if lane[i].tile = tile then
        return true;
      end;
    end;
  end;
  for t : tag_t do
    if cache[t].valid then
      if cache[t].ident.tile = tile then
        return true;
      end;
    end;
    if outstanding[t] then
      if tag_table[t].tile = tile then
        return true;
      end;
    end;
  end;
  if out.valid then
    if out.ident.tile = tile then
      return true;
    end;
  end;
  if skid.valid then
    if skid.ident.tile = tile then
      return true;
    end;
  end;
  if ret_reg.valid then
    if ret_reg.ident.tile = tile then
      return true;
    end;
  end;
  return false;
end;

function tag_places(t : tag_t) : 0..TAGS+3;
var count : 0..TAGS+3;
begin
  count := 0;
  for i : fifo_index_t do
    if i < fifo_count then
      if fifo[i] = t then
        count := count + 1;
      end;
    end;
  end;
  if out.valid then
    if out.tag = t then
      count := count + 1;
    end;
  end;
  if skid.valid then
    if skid.tag = t then
      count := count + 1;
    end;
  end;
  if outstanding[t] then
    count := count + 1;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Inputs allowed in a cycle
-- ----------------------------------------------------------------------------

function build_allowed(build : build_t) : boolean;
var wanted : 0..2;
begin
  if in_reset then
    return build = HOLD;
  end;
  switch build
  case HOLD:
    return true;
  case START:
    return !in_tile & slot[slot_of(build_tile)].state = FREE;
  case FINISH:
    return in_tile;
  else
    if build = ALLOC1 | build = ALLOC1_FINISH then
      wanted := 1;
    else
      wanted := 2;
    end;
    return in_tile & allocated + wanted <= RECORDS & credits >= wanted;
  end;
end;

function inputs_allowed(ready : boolean; build : build_t; words : boolean;
                        pix : boolean; release : boolean) : boolean;
begin
  -- ready matters only with a request on the port
  if !out.valid & ready != (mode = EXACT) then
    return false;
  end;
  if mode = EXACT & !ready then
    return false;
  end;
  if mode = LATE & ready & cache_held() >= LATENCY then
    return false;
  end;
  if words & (in_reset | expand_count = 0) then
    return false;
  end;
  if pix & (in_reset | !shading | pix_last) then
    return false;
  end;
  if release & (in_reset | !shading | released) then
    return false;
  end;
  return build_allowed(build);
end;

function return_allowed(t : tag_t) : boolean;
begin
  if !cache[t].valid then
    return false;
  end;
  if mode = EXACT & !in_reset then
    return cache[t].age = LATENCY;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One clk cycle
-- ----------------------------------------------------------------------------

procedure cycle(var input : inputs_t);
var
  transfer    : boolean;
  sent        : request_t;
  freed       : boolean;
  freed_tag   : tag_t;
  issued      : request_t;
  record_done : boolean;
  complete    : array [slot_t] of boolean;
  returned    : request_t;
  ident       : ident_t;
  s           : slot_t;
  wanted      : 0..2;
  finish      : boolean;
begin
  -- cache: deadlines, ageing, return onto the port
  clear_request(returned);
  passed_held := false;
  if input.returning then
    if mode = LATE & !in_reset then
      for t : tag_t do
        if cache[t].valid then
          if t != input.returned then
            passed_held := true;
          end;
        end;
      end;
    end;
    returned.valid := true;
    returned.tag := input.returned;
    returned.ident := cache[input.returned].ident;
    cache[input.returned].valid := false;
    undefine cache[input.returned].ident;
    undefine cache[input.returned].age;
  end;
  for t : tag_t do
    if cache[t].valid & mode != LATE & !in_reset then
      assert cache[t].age < LATENCY "cache missed its bound";
      cache[t].age := cache[t].age + 1;
    end;
  end;

  if in_reset then
    -- returns are ignored while the block is in reset
    return;
  end;

  -- slot completion from this cycle's registers
  for i : slot_t do
    complete[i] := slot[i].state = BUILDING & slot[i].ended & slot[i].words
                   & slot[i].returns = PARTS * slot[i].records;
  end;

  -- request port
  transfer := out.valid & input.ready;
  sent := out;

  -- return register: bank write and tag release
  freed := false;
  if ret_reg.valid then
    assert outstanding[ret_reg.tag] "return for a tag that is not outstanding";
    assert tag_table[ret_reg.tag] = ret_reg.ident "return does not match its tag's request";
    ident := ret_reg.ident;
    s := slot_of(ident.tile);
    assert slot[s].state = BUILDING & slot[s].tile = ident.tile "return into a half that is not building";
    assert !(shading & shade_slot = s) "return into the half being shaded";
    assert !slot[s].written[ident.ordinal][ident.part] "word written twice";
    slot[s].written[ident.ordinal][ident.part] := true;
    slot[s].returns := slot[s].returns + 1;
    outstanding[ret_reg.tag] := false;
    undefine tag_table[ret_reg.tag];
    freed := true;
    freed_tag := ret_reg.tag;
  end;

  -- issue stage, tag from the FIFO or bypassed from the return register
  clear_request(issued);
  record_done := false;
  if queue_count > 0 & !skid.valid then
    if fifo_count > 0 | freed then
      issued.valid := true;
      if fifo_count > 0 then
        issued.tag := fifo[0];
        for i : fifo_index_t do
          if i + 1 < fifo_count then
            fifo[i] := fifo[i + 1];
          end;
        end;
        fifo_count := fifo_count - 1;
        undefine fifo[fifo_count];
      else
        issued.tag := freed_tag;
        freed := false;
      end;
      assert tag_places(issued.tag) = 0 "tag issued while held";
      issued.ident.tile := queue[0].tile;
      issued.ident.ordinal := queue[0].ordinal;
      issued.ident.part := head_part;
      tag_table[issued.tag] := issued.ident;

      if head_part = PARTS - 1 then
        for i : queue_index_t do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
        head_part := 0;
        record_done := true;
      else
        head_part := head_part + 1;
      end;
    else
      assert mode != EXACT "request waits for a tag at the exact bound";
    end;
  end;
  if freed then
    fifo[fifo_count] := freed_tag;
    fifo_count := fifo_count + 1;
  end;

  -- output register and skid, loaded by req_ready at the pin
  if !out.valid | input.ready then
    if skid.valid then
      out := skid;
      clear_request(skid);
    elsif issued.valid then
      out := issued;
    else
      clear_request(out);
    end;
  elsif issued.valid then
    skid := issued;
  end;

  -- transfer to the cache
  if transfer then
    assert !outstanding[sent.tag] & !cache[sent.tag].valid "tag held by two requests";
    outstanding[sent.tag] := true;
    cache[sent.tag].valid := true;
    cache[sent.tag].ident := sent.ident;
    if mode != LATE then
      cache[sent.tag].age := 1;
    end;
  end;
  ret_reg := returned;

  -- lane registers into the queue, lane 0 first
  for i : lane_t do
    if i < lane_count then
      assert queue_count < QUEUE "record queue overflow";
      queue[queue_count] := lane[i];
      queue_count := queue_count + 1;
    end;
  end;
  undefine lane;
  lane_count := 0;

  -- words done, oldest tile first
  if input.words then
    s := slot_of(expand[0]);
    assert slot[s].state = BUILDING & slot[s].tile = expand[0] & slot[s].ended & !slot[s].words
      "words done not expected";
    slot[s].words := true;
    if expand_count = 2 then
      expand[0] := expand[1];
    end;
    expand_count := expand_count - 1;
    undefine expand[expand_count];
  end;

  -- ingest and ordinal: first pair, allocation, terminal pair
  wanted := 0;
  finish := false;
  switch input.build
  case START:
    s := slot_of(build_tile);
    assert slot[s].state = FREE "tile start in a slot that is not free";
    slot[s].state := BUILDING;
    slot[s].tile := build_tile;
    slot[s].ended := false;
    slot[s].records := 0;
    slot[s].words := false;
    slot[s].returns := 0;
    for o : ordinal_t do
      for p : part_t do
        slot[s].written[o][p] := false;
      end;
    end;
    in_tile := true;
    allocated := 0;
  case ALLOC1:
    wanted := 1;
  case ALLOC2:
    wanted := 2;
  case FINISH:
    finish := true;
  case ALLOC1_FINISH:
    wanted := 1;
    finish := true;
  case ALLOC2_FINISH:
    wanted := 2;
    finish := true;
  end;

  for i : lane_t do
    if i < wanted then
      lane[i].tile := build_tile;
      lane[i].ordinal := allocated;
      allocated := allocated + 1;
    end;
  end;
  lane_count := wanted;

  if finish then
    s := slot_of(build_tile);
    assert slot[s].state = BUILDING & slot[s].tile = build_tile & !slot[s].ended "tile end not expected";
    slot[s].ended := true;
    slot[s].records := allocated;
    assert expand_count < SLOTS "expander holds more than two tiles";
    expand[expand_count] := build_tile;
    expand_count := expand_count + 1;
    in_tile := false;
    undefine allocated;
    build_tile := next_tile(build_tile);
  end;

  -- record credits, returned a cycle after record_done
  assert credits - wanted + (record_done_q ? 1 : 0) <= QUEUE "credit count above the queue depth";
  credits := credits - wanted + (record_done_q ? 1 : 0);
  record_done_q := record_done;

  -- slot complete
  for i : slot_t do
    if complete[i] then
      assert !tile_in_flight(slot[i].tile) "slot complete with a request in flight";
      for o : ordinal_t do
        for p : part_t do
          assert slot[i].written[o][p] = (o < slot[i].records) "slot complete with a word missing";
        end;
      end;
      slot[i].state := COMPLETE;
    end;
  end;

  -- shade take and shade done from u_shade's registers
  if take_q then
    assert slot[take_slot].state = COMPLETE "shade take not expected";
    slot[take_slot].state := SHADING;
  end;
  if done_q then
    assert slot[done_slot].state = SHADING "shade done not expected";
    clear_slot(done_slot);
  end;

  -- u_shade
  take_q := false;
  undefine take_slot;
  done_q := false;
  undefine done_slot;
  if shading then
    if input.pix then
      pix_last := true;
    end;
    if input.release then
      released := true;
    end;
    if pix_last & released then
      done_q := true;
      done_slot := shade_slot;
      shading := false;
      undefine shade_slot;
      undefine pix_last;
      undefine released;
    end;
  elsif slot[next_slot].state = COMPLETE then
    assert slot[next_slot].tile = shade_tile "tile shaded out of order";
    take_q := true;
    take_slot := next_slot;
    shading := true;
    shade_slot := next_slot;
    pix_last := false;
    released := false;
    next_slot := (next_slot + 1) % SLOTS;
    shade_tile := next_tile(shade_tile);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start, with the cache mode fixed for the run
-- ----------------------------------------------------------------------------

ruleset m : mode_t; r : 0..1 do
startstate "power-up"
begin
  mode := m;
  resets_left := r;
  in_reset := false;
  cache_reset := true;
  passed_held := false;
  reset_block();
  reset_cache();
end;
end;

-- ----------------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------------

ruleset ready : boolean; build : build_t; words : boolean; pix : boolean; release : boolean do

  rule "cycle"
    inputs_allowed(ready, build, words, pix, release) & (in_reset | !deadline_due())
  ==>
  var input : inputs_t;
  begin
    input.ready := ready;
    input.returning := false;
    input.build := build;
    input.words := words;
    input.pix := pix;
    input.release := release;
    cycle(input);
  end;

  ruleset t : tag_t do
    rule "cycle with return"
      inputs_allowed(ready, build, words, pix, release) & return_allowed(t)
      & (in_reset | !deadline_due() | cache[t].age = LATENCY)
    ==>
    var input : inputs_t;
    begin
      input.ready := ready;
      input.returning := true;
      input.returned := t;
      input.build := build;
      input.words := words;
      input.pix := pix;
      input.release := release;
      cycle(input);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- rst_n, with the cache dropping this block's reads before it ends
-- ----------------------------------------------------------------------------

rule "rst_n low"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  cache_reset := false;
  reset_block();
end;

rule "cache reset"
  in_reset & !cache_reset
==>
begin
  reset_cache();
  cache_reset := true;
end;

rule "rst_n high"
  in_reset & cache_reset
==>
begin
  in_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every tag in exactly one place"
  in_reset | forall t : tag_t do tag_places(t) = 1 end;

invariant "outstanding tags at the cache or in the return register"
  in_reset | forall t : tag_t do
    outstanding[t] = (cache[t].valid | (ret_reg.valid & ret_reg.tag = t))
  end;

invariant "tag table holds the request on the port"
  (out.valid -> tag_table[out.tag] = out.ident) & (skid.valid -> tag_table[skid.tag] = skid.ident);

invariant "returns counted exactly"
  forall s : slot_t do
    slot[s].state = BUILDING -> slot[s].returns = words_written(s)
  end;

invariant "skid unused at the exact bound"
  mode = EXACT -> !skid.valid;

cover "all tags away"
  fifo_count = 0;

cover "tag bypassed to the port"
  fifo_count = 0 & out.valid & ret_reg.valid;

cover "skid full"
  skid.valid;

cover "return with another read held, any order"
  passed_held;

cover "reads held past the bound with req_ready low"
  mode = LATE & out.valid & cache_held() = LATENCY;

cover "tile end ahead of its records"
  exists s : slot_t do slot[s].state = BUILDING & slot[s].ended & lane_count > 0 end;

cover "one slot shading, the other receiving"
  exists s : slot_t do slot[s].state = SHADING & slot[1 - s].state = BUILDING & slot[1 - s].returns > 0 end;

cover "attr_release ahead of pix_last"
  shading & released & !pix_last;

cover "stale return due while in reset"
  in_reset & cache_held() > 0;

cover "later tile complete first"
  exists s : slot_t do
    slot[s].state = COMPLETE & slot[1 - s].state = BUILDING & slot[s].tile = next_tile(slot[1 - s].tile)
  end;

liveness "drains to idle"
  !in_reset & !in_tile & queue_count = 0 & lane_count = 0 & !out.valid & !skid.valid
  & !ret_reg.valid & expand_count = 0 & !shading & !take_q & !done_q
  & (forall s : slot_t do slot[s].state = FREE end);
