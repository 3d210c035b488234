-- ============================================================================
-- tile_protocol.m: tile request, fill, park and replay messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES       : 2;
  SLOTS       : 2;     -- two banks of one slot
  CAMERAS     : 2;
  TILES       : 2;     -- tiles per camera
  FRAMES      : 3;     -- frame 2 reuses the parity of frame 0
  BEATS       : 2;
  PARK_DEPTH  : 1;
  EPOCHS      : 2;
  RESETS      : 1;
  POINTS      : 1;     -- points per lane and frame
  REF_MAX     : 4;

  -- Fixes under test: each one set false must make the check fail
  RESTART_BEATS_AT_RESET : true;
  CHECK_EPOCH            : true;
  FLUSH_OLD_PARITY       : true;
  HOLD_REFERENCES        : true;

type
  lane_t   : 0 .. LANES - 1;
  slot_t   : 0 .. SLOTS - 1;
  camera_t : 0 .. CAMERAS - 1;
  tile_t   : 0 .. TILES - 1;
  frame_t  : 0 .. FRAMES - 1;
  parity_t : 0 .. 1;
  beat_t   : 0 .. BEATS - 1;
  epoch_t  : 0 .. EPOCHS - 1;
  count_t  : 0 .. PARK_DEPTH;
  ref_t    : 0 .. REF_MAX;
  points_t : 0 .. POINTS;

  state_t  : enum { INVALID, PENDING, RESIDENT };

  tag_t : record
    camera : camera_t;
    tile   : tile_t;
    parity : parity_t;
  end;

  -- Tile contents as the supplier sends them; also what a sample expects
  label_t : record
    camera : camera_t;
    tile   : tile_t;
    frame  : frame_t;
  end;

  slot_entry_t : record
    state : state_t;
    tag   : tag_t;
    refs  : ref_t;
    owed  : boolean;
  end;

  region_t : record
    count : count_t;
    entry : array [0 .. PARK_DEPTH - 1] of label_t;
  end;

  lane_entry_t : record
    lookup      : boolean;     -- a point waits for the directory
    point       : label_t;
    request     : boolean;     -- lane request register holds a read
    slot        : slot_t;
    sample      : label_t;
  end;

  beat_message_t : record
    valid : boolean;
    slot  : slot_t;
    epoch : epoch_t;
    last  : boolean;
    index : beat_t;            -- the supplier's own beat number
    data  : label_t;
  end;

  noc_entry_t : record
    valid : boolean;
    data  : label_t;
  end;

  noc_fill_t : record
    busy  : boolean;
    slot  : slot_t;
    epoch : epoch_t;
    beat  : beat_t;
    data  : label_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  directory   : array [slot_t] of slot_entry_t;
  region      : array [slot_t] of region_t;
  lane        : array [lane_t] of lane_entry_t;
  ram         : array [slot_t] of array [beat_t] of label_t;
  epoch       : epoch_t;
  beat_count  : beat_t;
  fill_input  : beat_message_t;
  noc_queue   : array [epoch_t] of array [slot_t] of noc_entry_t;
  noc_fill    : noc_fill_t;
  frame       : frame_t;
  switching   : boolean;
  points_left : array [lane_t] of points_t;
  resets_left : 0 .. RESETS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function tag_of (label : label_t) : tag_t;
var tag : tag_t;
begin
  tag.camera := label.camera;
  tag.tile   := label.tile;
  tag.parity := label.frame % 2;
  return tag;
end;

-- Camera 0 may use both banks, camera 1 only bank 1, so the masks overlap
function in_mask (camera : camera_t; slot : slot_t) : boolean;
begin
  return camera = 0 | slot = 1;
end;

function holds (slot : slot_t; tag : tag_t) : boolean;
begin
  return directory[slot].state != INVALID & directory[slot].tag = tag;
end;

function tag_present (tag : tag_t) : boolean;
begin
  return exists s : slot_t do holds(s, tag) endexists;
end;

function eligible (slot : slot_t; camera : camera_t) : boolean;
begin
  return in_mask(camera, slot)
       & (directory[slot].state = INVALID
          | (directory[slot].state = RESIDENT
             & (directory[slot].refs = 0 | !HOLD_REFERENCES)));
end;

function references (slot : slot_t) : ref_t;
var n : ref_t;
begin
  n := region[slot].count;
  for l : lane_t do
    if lane[l].request & lane[l].slot = slot then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_slot (slot : slot_t);
begin
  -- Stale pixels of an invalid slot are never read, so they are dropped here
  undefine ram[slot];
  directory[slot].state := INVALID;
  undefine directory[slot].tag;
  directory[slot].refs  := 0;
  directory[slot].owed  := false;
end;

procedure clear_lane (l : lane_t);
begin
  lane[l].lookup  := false;
  undefine lane[l].point;
  lane[l].request := false;
  undefine lane[l].slot;
  undefine lane[l].sample;
end;

procedure clear_region (slot : slot_t);
begin
  region[slot].count := 0;
  undefine region[slot].entry;
end;

procedure park (slot : slot_t; sample : label_t);
begin
  assert region[slot].count < PARK_DEPTH "park into a full region";
  region[slot].entry[region[slot].count] := sample;
  region[slot].count := region[slot].count + 1;
end;

procedure add_reference (slot : slot_t);
begin
  assert directory[slot].refs < REF_MAX "reference count overflow";
  directory[slot].refs := directory[slot].refs + 1;
end;

-- Frame whose contents the supplier sends for a parity
function frame_of_parity (parity : parity_t) : frame_t;
begin
  if frame % 2 = parity then
    return frame;
  endif;
  assert frame > 0 "request of a parity that no frame has used";
  return frame - 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- A run without a reset keeps the reset from hiding a deadlock
ruleset resets : 0 .. RESETS do
startstate "power up"
begin
  for s : slot_t do
    clear_slot(s);
    clear_region(s);
  endfor;
  for l : lane_t do
    clear_lane(l);
    points_left[l] := POINTS;
  endfor;
  -- The epoch has no reset; its start value is symmetric, so 0 stands for all
  epoch := 0;
  beat_count := 0;
  fill_input.valid := false;
  undefine fill_input.slot;
  undefine fill_input.epoch;
  undefine fill_input.last;
  undefine fill_input.index;
  undefine fill_input.data;
  for e : epoch_t do
    for s : slot_t do
      noc_queue[e][s].valid := false;
      undefine noc_queue[e][s].data;
    endfor;
  endfor;
  noc_fill.busy := false;
  undefine noc_fill.slot;
  undefine noc_fill.epoch;
  undefine noc_fill.beat;
  undefine noc_fill.data;
  frame := 0;
  switching := false;
  resets_left := resets;
end;
end;

-- ----------------------------------------------------------------------------
-- Points from the lanes
-- ----------------------------------------------------------------------------

ruleset l : lane_t; c : camera_t; t : tile_t do
  rule "point arrives"
    !lane[l].lookup & !switching & points_left[l] > 0
  ==>
  begin
    lane[l].lookup := true;
    lane[l].point.camera := c;
    lane[l].point.tile := t;
    lane[l].point.frame := frame;
    points_left[l] := points_left[l] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lookup
-- ----------------------------------------------------------------------------

ruleset l : lane_t; s : slot_t do
  rule "lookup hits a resident slot"
    lane[l].lookup & !lane[l].request
    & holds(s, tag_of(lane[l].point)) & directory[s].state = RESIDENT
  ==>
  begin
    add_reference(s);
    lane[l].request := true;
    lane[l].slot := s;
    lane[l].sample := lane[l].point;
    lane[l].lookup := false;
    undefine lane[l].point;
  end;

  rule "lookup hits a pending slot"
    lane[l].lookup
    & holds(s, tag_of(lane[l].point)) & directory[s].state = PENDING
    & region[s].count < PARK_DEPTH
  ==>
  begin
    add_reference(s);
    park(s, lane[l].point);
    lane[l].lookup := false;
    undefine lane[l].point;
  end;

  -- Any eligible victim: the check covers every victim policy
  rule "lookup misses and allocates"
    lane[l].lookup
    & !tag_present(tag_of(lane[l].point))
    & eligible(s, lane[l].point.camera)
    & region[s].count < PARK_DEPTH
  ==>
  begin
    directory[s].state := PENDING;
    directory[s].tag := tag_of(lane[l].point);
    add_reference(s);
    directory[s].owed := true;
    undefine ram[s];
    park(s, lane[l].point);
    lane[l].lookup := false;
    undefine lane[l].point;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tile request port and the supplier
-- ----------------------------------------------------------------------------

ruleset s : slot_t do
  rule "request sent"
    directory[s].owed
  ==>
  begin
    if noc_queue[epoch][s].valid then
      error "second request for one slot and epoch";
    endif;
    noc_queue[epoch][s].valid := true;
    noc_queue[epoch][s].data.camera := directory[s].tag.camera;
    noc_queue[epoch][s].data.tile := directory[s].tag.tile;
    noc_queue[epoch][s].data.frame := frame_of_parity(directory[s].tag.parity);
    directory[s].owed := false;
  end;
end;

-- Tiles return in any order, one whole tile at a time
ruleset e : epoch_t; s : slot_t do
  rule "supplier starts a tile"
    !noc_fill.busy & noc_queue[e][s].valid
  ==>
  begin
    noc_fill.busy := true;
    noc_fill.slot := s;
    noc_fill.epoch := e;
    noc_fill.beat := 0;
    noc_fill.data := noc_queue[e][s].data;
    noc_queue[e][s].valid := false;
    undefine noc_queue[e][s].data;
  end;
end;

-- The fill port is always ready out of reset, so every beat is taken
rule "supplier sends a beat"
  noc_fill.busy & !fill_input.valid
==>
begin
  fill_input.valid := true;
  fill_input.slot := noc_fill.slot;
  fill_input.epoch := noc_fill.epoch;
  fill_input.last := noc_fill.beat = BEATS - 1;
  fill_input.index := noc_fill.beat;
  fill_input.data := noc_fill.data;
  if noc_fill.beat = BEATS - 1 then
    noc_fill.busy := false;
    undefine noc_fill.slot;
    undefine noc_fill.epoch;
    undefine noc_fill.beat;
    undefine noc_fill.data;
  else
    noc_fill.beat := noc_fill.beat + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Fill control
-- ----------------------------------------------------------------------------

rule "fill beat checked"
  fill_input.valid
==>
var slot : slot_t;
    matches : boolean;
begin
  slot := fill_input.slot;
  matches := (fill_input.epoch = epoch | !CHECK_EPOCH)
           & directory[slot].state = PENDING;
  if matches then
    if beat_count != fill_input.index then
      error "fill beat written at the wrong position";
    endif;
    ram[slot][beat_count] := fill_input.data;
    if fill_input.last then
      for b : beat_t do
        if ram[slot][b] != fill_input.data then
          error "slot landed with beats of another tile";
        endif;
      endfor;
      directory[slot].state := RESIDENT;
    endif;
  elsif fill_input.epoch = epoch then
    -- A fill of the current epoch always names a pending slot
    error "fill for a slot that is not pending";
  endif;
  if fill_input.last then
    beat_count := 0;
  else
    beat_count := (beat_count + 1) % BEATS;
  endif;
  fill_input.valid := false;
  undefine fill_input.slot;
  undefine fill_input.epoch;
  undefine fill_input.last;
  undefine fill_input.index;
  undefine fill_input.data;
end;

-- ----------------------------------------------------------------------------
-- Replay and bank reads
-- ----------------------------------------------------------------------------

ruleset l : lane_t; s : slot_t do
  rule "parked sample replayed"
    region[s].count > 0 & directory[s].state = RESIDENT & !lane[l].request
  ==>
  begin
    lane[l].request := true;
    lane[l].slot := s;
    lane[l].sample := region[s].entry[region[s].count - 1];
    undefine region[s].entry[region[s].count - 1];
    region[s].count := region[s].count - 1;
  end;
end;

ruleset l : lane_t do
  rule "bank read"
    lane[l].request
  ==>
  var slot : slot_t;
  begin
    slot := lane[l].slot;
    if directory[slot].state != RESIDENT then
      error "read of a slot that is not resident";
    endif;
    for b : beat_t do
      if ram[slot][b] != lane[l].sample then
        error "sample blended from another tile or frame";
      endif;
    endfor;
    if directory[slot].refs = 0 then
      error "reference count underflow";
    endif;
    directory[slot].refs := directory[slot].refs - 1;
    lane[l].request := false;
    undefine lane[l].slot;
    undefine lane[l].sample;
  end;
end;

-- ----------------------------------------------------------------------------
-- Frame switch
-- ----------------------------------------------------------------------------

rule "cell of the next frame waits"
  !switching & frame < FRAMES - 1
==>
begin
  switching := true;
end;

-- Every earlier point has passed the lookup; slots of the new parity must be
-- unreferenced and not pending before they are dropped
rule "old parity flushed"
  switching
  & forall l : lane_t do !lane[l].lookup endforall
  & forall s : slot_t do
      directory[s].state = INVALID
      | directory[s].tag.parity != (frame + 1) % 2
      | (directory[s].state = RESIDENT & directory[s].refs = 0)
    endforall
==>
begin
  if FLUSH_OLD_PARITY then
    for s : slot_t do
      if directory[s].state != INVALID
       & directory[s].tag.parity = (frame + 1) % 2 then
        clear_slot(s);
      endif;
    endfor;
  endif;
  frame := frame + 1;
  switching := false;
  for l : lane_t do
    points_left[l] := POINTS;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- Accepted points are lost, fills already requested still arrive
rule "core reset"
  resets_left > 0
==>
begin
  for s : slot_t do
    clear_slot(s);
    clear_region(s);
  endfor;
  for l : lane_t do
    clear_lane(l);
  endfor;
  fill_input.valid := false;
  undefine fill_input.slot;
  undefine fill_input.epoch;
  undefine fill_input.last;
  undefine fill_input.index;
  undefine fill_input.data;
  if RESTART_BEATS_AT_RESET then
    beat_count := 0;
  endif;
  epoch := (epoch + 1) % EPOCHS;
  switching := false;
  resets_left := resets_left - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one tag in at most one valid slot"
  forall a : slot_t do
    forall b : slot_t do
      a = b | !(directory[a].state != INVALID & holds(b, directory[a].tag))
    endforall
  endforall;

invariant "reference count equals parked and issued samples"
  forall s : slot_t do
    directory[s].refs = references(s)
  endforall;

invariant "invalid slot holds no samples"
  forall s : slot_t do
    directory[s].state != INVALID | region[s].count = 0
  endforall;

liveness "every accepted point is served"
  forall l : lane_t do !lane[l].lookup & !lane[l].request endforall
  & forall s : slot_t do region[s].count = 0 endforall;
