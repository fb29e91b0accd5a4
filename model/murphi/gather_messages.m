-- ============================================================================
-- gather_messages.m  Gather tag and tile hand-off messages
-- ============================================================================

-- Sizes
const
  SLOTS      : 2;
  TAGS       : 3;
  RECORDS    : 2;
  PARTS      : 2;
  TILES      : 4;
  QUEUE      : 2;

type
  slot_t     : 0..SLOTS-1;
  tag_t      : scalarset(TAGS);
  ordinal_t  : 0..RECORDS-1;
  part_t     : 0..PARTS-1;
  tile_t     : 0..TILES-1;
  count_t    : 0..RECORDS;
  returns_t  : 0..RECORDS*PARTS;
  queue_t    : 0..QUEUE;
  entry_t    : 0..QUEUE-1;

  request_t : record
    tile     : tile_t;
    ordinal  : ordinal_t;
    part     : part_t;
  end;

  queued_t : record
    tile     : tile_t;
    ordinal  : ordinal_t;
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

  cache_entry_t : record
    valid    : boolean;
    request  : request_t;
  end;

var
  -- block: gather
  slot        : array [slot_t] of slot_record_t;
  queue       : array [entry_t] of queued_t;
  queue_count : queue_t;
  head_part   : part_t;
  outstanding : array [tag_t] of boolean;
  tag_table   : array [tag_t] of request_t;

  -- block: ingest and ordinal
  in_tile     : boolean;
  build_tile  : tile_t;
  allocated   : count_t;

  -- block: expander, tiles waiting for their 256th word
  expand      : array [slot_t] of tile_t;
  expand_count: 0..SLOTS;

  -- block: u_shade
  shading     : boolean;
  shade_slot  : slot_t;
  next_slot   : slot_t;
  pix_last    : boolean;
  released    : boolean;
  shade_tile  : tile_t;

  -- outside: cache and shader
  cache       : array [tag_t] of cache_entry_t;
  reader      : boolean;
  reader_tile : tile_t;
  reader_last : boolean;
  reader_done : boolean;

  -- reset, at most once, so that draining is shown without it
  resets_left : 0..1;
  in_reset    : boolean;
  cache_reset : boolean;
  shader_reset: boolean;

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
begin
  for s : slot_t do
    clear_slot(s);
  end;
  undefine queue;
  queue_count := 0;
  head_part := 0;
  for t : tag_t do
    outstanding[t] := false;
    undefine tag_table[t];
  end;

  in_tile := false;
  build_tile := 0;
  undefine allocated;

  undefine expand;
  expand_count := 0;

  shading := false;
  undefine shade_slot;
  next_slot := 0;
  undefine pix_last;
  undefine released;
  shade_tile := 0;
end;

procedure reset_cache();
begin
  for t : tag_t do
    cache[t].valid := false;
    undefine cache[t].request;
  end;
end;

procedure reset_shader();
begin
  reader := false;
  undefine reader_tile;
  undefine reader_last;
  undefine reader_done;
end;

function queued_for(s : slot_t) : boolean;
begin
  for i : entry_t do
    if i < queue_count then
      if slot_of(queue[i].tile) = s then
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

function held_for(s : slot_t) : boolean;
begin
  for t : tag_t do
    if outstanding[t] then
      if slot_of(tag_table[t].tile) = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset r : 0..1 do
startstate "power-up"
begin
  resets_left := r;
  reset_block();
  reset_cache();
  reset_shader();
  in_reset := false;
  cache_reset := true;
  shader_reset := true;
end;
end;

-- ----------------------------------------------------------------------------
-- Tile start, first pair
-- ----------------------------------------------------------------------------

rule "tile start"
  !in_reset & !in_tile & slot[slot_of(build_tile)].state = FREE
==>
var s : slot_t;
begin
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
end;

-- ----------------------------------------------------------------------------
-- Record allocation, queued behind the lanes
-- ----------------------------------------------------------------------------

rule "record allocation"
  !in_reset & in_tile & allocated < RECORDS & queue_count < QUEUE
==>
var s : slot_t;
begin
  s := slot_of(build_tile);
  assert slot[s].state = BUILDING & slot[s].tile = build_tile "record for a tile that is not building";
  assert !slot[s].ended "record after tile end";
  queue[queue_count].tile := build_tile;
  queue[queue_count].ordinal := allocated;
  queue_count := queue_count + 1;
  allocated := allocated + 1;
end;

-- ----------------------------------------------------------------------------
-- Request with tag, any tag that is not outstanding
-- ----------------------------------------------------------------------------

ruleset t : tag_t do
  rule "request"
    !in_reset & queue_count > 0 & !outstanding[t]
  ==>
  var request : request_t;
      s       : slot_t;
  begin
    request.tile := queue[0].tile;
    request.ordinal := queue[0].ordinal;
    request.part := head_part;
    s := slot_of(request.tile);
    assert slot[s].state = BUILDING & slot[s].tile = request.tile "request for a tile that is not building";
    assert !cache[t].valid "tag held by two requests";

    outstanding[t] := true;
    tag_table[t] := request;
    cache[t].valid := true;
    cache[t].request := request;

    if head_part = PARTS - 1 then
      for i : entry_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      head_part := 0;
    else
      head_part := head_part + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cache return, any order
-- ----------------------------------------------------------------------------

ruleset t : tag_t do
  rule "cache return"
    cache[t].valid
  ==>
  var request : request_t;
      s       : slot_t;
  begin
    request := cache[t].request;
    cache[t].valid := false;
    undefine cache[t].request;

    -- ignored while the block is in reset
    if !in_reset then
      assert outstanding[t] "return for a tag that is not outstanding";
      assert tag_table[t] = request "return does not match its tag's request";
      s := slot_of(request.tile);
      assert slot[s].state = BUILDING & slot[s].tile = request.tile "return into a half that is not building";
      assert !slot[s].written[request.ordinal][request.part] "word written twice";
      slot[s].written[request.ordinal][request.part] := true;
      slot[s].returns := slot[s].returns + 1;
      outstanding[t] := false;
      undefine tag_table[t];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tile end with record count, terminal pair
-- ----------------------------------------------------------------------------

rule "tile end"
  !in_reset & in_tile
==>
var s : slot_t;
begin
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

-- ----------------------------------------------------------------------------
-- Words done, expander's 256th word
-- ----------------------------------------------------------------------------

rule "words done"
  !in_reset & expand_count > 0
==>
var s : slot_t;
begin
  s := slot_of(expand[0]);
  assert slot[s].state = BUILDING & slot[s].tile = expand[0] & !slot[s].words "words done not expected";
  slot[s].words := true;
  if expand_count = 2 then
    expand[0] := expand[1];
  end;
  expand_count := expand_count - 1;
  undefine expand[expand_count];
end;

-- ----------------------------------------------------------------------------
-- Slot complete
-- ----------------------------------------------------------------------------

ruleset s : slot_t do
  rule "slot complete"
    !in_reset & slot[s].state = BUILDING & slot[s].ended & slot[s].words
    & slot[s].returns = PARTS * slot[s].records
  ==>
  begin
    assert !held_for(s) "slot complete with a tag outstanding";
    assert !queued_for(s) "slot complete with a record queued";
    for o : ordinal_t do
      for p : part_t do
        assert slot[s].written[o][p] = (o < slot[s].records) "slot complete with a word missing";
      end;
    end;
    slot[s].state := COMPLETE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Shade take, tiles in order
-- ----------------------------------------------------------------------------

rule "shade take"
  !in_reset & !shading & slot[next_slot].state = COMPLETE
==>
begin
  assert slot[next_slot].tile = shade_tile "tile shaded out of order";
  slot[next_slot].state := SHADING;
  shading := true;
  shade_slot := next_slot;
  pix_last := false;
  released := false;
  next_slot := (next_slot + 1) % SLOTS;
  shade_tile := next_tile(shade_tile);
end;

-- ----------------------------------------------------------------------------
-- Shader: first word, pix_last, attr_release
-- ----------------------------------------------------------------------------

rule "first word"
  !in_reset & shading & !pix_last & !reader
==>
begin
  reader := true;
  reader_tile := slot[shade_slot].tile;
  reader_last := false;
  reader_done := false;
end;

rule "pix_last"
  !in_reset & reader & !reader_last
==>
begin
  assert shading & !pix_last & slot[shade_slot].tile = reader_tile "pix_last not expected";
  pix_last := true;
  reader_last := true;
end;

rule "attr_release"
  reader & !reader_done
==>
begin
  -- a pulse while no tile is shading is ignored
  if !in_reset & shading then
    assert !released & slot[shade_slot].tile = reader_tile "attr_release not expected";
    released := true;
  end;
  reader_done := true;
end;

rule "shader tile finished"
  reader & reader_last & reader_done
==>
begin
  reset_shader();
end;

-- ----------------------------------------------------------------------------
-- Shade done, slot free
-- ----------------------------------------------------------------------------

rule "shade done"
  !in_reset & shading & pix_last & released
==>
begin
  assert slot[shade_slot].state = SHADING "shade done not expected";
  clear_slot(shade_slot);
  shading := false;
  undefine shade_slot;
  undefine pix_last;
  undefine released;
end;

-- ----------------------------------------------------------------------------
-- rst_n, with the cache and shader resetting in their own time
-- ----------------------------------------------------------------------------

rule "rst_n low"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  reset_block();
  cache_reset := false;
  shader_reset := false;
end;

rule "cache reset"
  in_reset & !cache_reset
==>
begin
  reset_cache();
  cache_reset := true;
end;

rule "shader reset"
  in_reset & !shader_reset
==>
begin
  reset_shader();
  shader_reset := true;
end;

rule "rst_n high"
  in_reset & cache_reset & shader_reset
==>
begin
  in_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "outstanding tag held by the cache"
  forall t : tag_t do
    in_reset | (outstanding[t] -> cache[t].valid)
  end;

invariant "shader reads only the tile being shaded"
  (reader & !reader_done & !in_reset) ->
    (shading & slot[shade_slot].state = SHADING & slot[shade_slot].tile = reader_tile);

invariant "one slot shading"
  forall s : slot_t do
    (slot[s].state = SHADING) = (shading & shade_slot = s)
  end;

invariant "returns counted exactly"
  forall s : slot_t do
    slot[s].state = BUILDING -> slot[s].returns = words_written(s)
  end;

cover "all tags outstanding"
  forall t : tag_t do outstanding[t] end;

cover "both slots building"
  slot[0].state = BUILDING & slot[1].state = BUILDING;

cover "tile end ahead of its records' requests"
  exists s : slot_t do slot[s].state = BUILDING & slot[s].ended & queued_for(s) end;

cover "returns of one slot while the other shades"
  exists s : slot_t do slot[s].state = BUILDING & slot[s].returns > 0 & slot[1 - s].state = SHADING end;

cover "release ahead of pix_last"
  shading & released & !pix_last;

cover "stale return due while in reset"
  in_reset & (exists t : tag_t do cache[t].valid end);

cover "later tile complete first"
  exists s : slot_t do
    slot[s].state = COMPLETE & slot[1 - s].state = BUILDING & slot[s].tile = next_tile(slot[1 - s].tile)
  end;

liveness "drains to idle"
  !in_reset & !in_tile & queue_count = 0 & expand_count = 0 & !shading & !reader
  & (forall s : slot_t do slot[s].state = FREE end)
  & (forall t : tag_t do !outstanding[t] end);
