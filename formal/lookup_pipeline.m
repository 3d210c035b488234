-- ============================================================================
-- lookup_pipeline.m: lookup, commit, park and replay, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES       : 2;
  BANKS       : 2;
  BANK_SLOTS  : 2;
  SLOTS       : BANKS * BANK_SLOTS;
  CAMERAS     : 2;
  TILES       : 2;
  FRAMES      : 3;
  BEATS       : 2;
  PARK_DEPTH  : 1;
  EPOCHS      : 2;
  RESETS      : 1;
  FIRST_POINTS : 2;    -- points of the first frame, over both lanes
  LATER_POINTS : 1;    -- points of each later frame
  REF_MAX     : 7;

  -- Bypasses under test: each one set false must make the check fail
  FORWARD_ALLOCATIONS : true;
  MERGE_EQUAL_TAGS    : true;
  RECHECK_AT_PARK     : true;
  REPLAY_UNTIL_EMPTY  : true;
  MASK_PARKED_READY   : true;
  GUARD_HIT_VICTIMS   : true;
  GUARD_COMMIT_VICTIMS : true;

type
  lane_t    : 0 .. LANES - 1;
  bank_t    : 0 .. BANKS - 1;
  slot_t    : 0 .. SLOTS - 1;
  camera_t  : 0 .. CAMERAS - 1;
  tile_t    : 0 .. TILES - 1;
  frame_t   : 0 .. FRAMES - 1;
  parity_t  : 0 .. 1;
  beat_t    : 0 .. BEATS - 1;
  epoch_t   : 0 .. EPOCHS - 1;
  count_t   : 0 .. PARK_DEPTH;
  ref_t     : 0 .. REF_MAX;
  points_t  : 0 .. FIRST_POINTS;
  -- 0: no point offered, otherwise camera and tile of the offered point
  offer_t   : 0 .. CAMERAS * TILES;
  -- 0: idle, 1: next beat, 2 + e * SLOTS + s: start the tile of (e, s)
  supply_t  : 0 .. 1 + EPOCHS * SLOTS;

  state_t   : enum { INVALID, PENDING, RESIDENT };

  tag_t : record
    camera : camera_t;
    tile   : tile_t;
    parity : parity_t;
  end;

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

  -- Lookup stage
  match_t : record
    valid  : boolean;
    sample : label_t;
  end;

  -- Commit and park stage
  commit_t : record
    valid     : boolean;
    slot      : slot_t;
    allocate  : boolean;     -- this sample writes the allocation
    fresh     : boolean;     -- allocated by this sample or its equal lower lane
    committed : boolean;
    sample    : label_t;
    -- Only without the re-check: the slot state seen at the lookup
    pending_at_lookup : boolean;
  end;

  -- Lane request register, and the replay registers in front of it
  request_t : record
    valid  : boolean;
    waited : boolean;
    slot   : slot_t;
    sample : label_t;
  end;

  fill_input_t : record
    valid : boolean;
    slot  : slot_t;
    epoch : epoch_t;
    last  : boolean;
    index : beat_t;
    data  : label_t;
  end;

  fill_beat_t : record
    valid : boolean;
    slot  : slot_t;
    beat  : beat_t;
    last  : boolean;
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

  resolve_t : record
    found    : boolean;
    slot     : slot_t;
    allocate : boolean;
    fresh    : boolean;
    follows  : boolean;
    leader   : lane_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  directory   : array [slot_t] of slot_entry_t;
  region      : array [slot_t] of region_t;
  match       : array [lane_t] of match_t;
  commit      : array [lane_t] of commit_t;
  lane_req    : array [lane_t] of request_t;
  choice      : request_t;     -- region chosen, RAM read next cycle
  replay      : request_t;     -- RAM read data
  ram         : array [slot_t] of array [beat_t] of label_t;
  epoch       : epoch_t;
  beat_count  : beat_t;
  fill_input  : fill_input_t;
  fill_beat   : fill_beat_t;
  noc_queue   : array [epoch_t] of array [slot_t] of noc_entry_t;
  noc_fill    : noc_fill_t;
  flush_done  : boolean;
  -- Registered replay-ready flags, one cycle behind the slot state
  ready       : array [slot_t] of boolean;
  -- Only without replay until empty: the entries that a region held when
  -- its slot landed, which are all that it replays
  replay_left : array [slot_t] of count_t;
  frame       : frame_t;
  switching   : boolean;
  points_left : points_t;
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

function bank_of (slot : slot_t) : bank_t;
begin
  return slot / BANK_SLOTS;
end;

-- Camera 0 may use both banks, camera 1 only bank 1
function in_mask (camera : camera_t; slot : slot_t) : boolean;
begin
  return camera = 0 | bank_of(slot) = 1;
end;

function frame_of_parity (parity : parity_t) : frame_t;
begin
  if frame % 2 = parity then
    return frame;
  endif;
  assert frame > 0 "request of a parity that no frame has used";
  return frame - 1;
end;

function references (slot : slot_t) : ref_t;
var n : ref_t;
begin
  n := region[slot].count;
  for l : lane_t do
    if commit[l].valid & commit[l].committed & commit[l].slot = slot then
      n := n + 1;
    endif;
    if lane_req[l].valid & lane_req[l].slot = slot then
      n := n + 1;
    endif;
  endfor;
  if replay.valid & replay.slot = slot then
    n := n + 1;
  endif;
  if choice.valid & choice.slot = slot then
    n := n + 1;
  endif;
  return n;
end;

procedure clear_request (var r : request_t);
begin
  r.valid := false;
  r.waited := false;
  undefine r.slot;
  undefine r.sample;
end;

procedure clear_slot (slot : slot_t);
begin
  undefine ram[slot];
  directory[slot].state := INVALID;
  undefine directory[slot].tag;
  directory[slot].refs := 0;
  directory[slot].owed := false;
end;

procedure clear_fill_input ();
begin
  fill_input.valid := false;
  undefine fill_input.slot;
  undefine fill_input.epoch;
  undefine fill_input.last;
  undefine fill_input.index;
  undefine fill_input.data;
end;

procedure clear_fill_beat ();
begin
  fill_beat.valid := false;
  undefine fill_beat.slot;
  undefine fill_beat.beat;
  undefine fill_beat.last;
  undefine fill_beat.data;
end;

procedure clear_core ();
begin
  for s : slot_t do
    clear_slot(s);
    region[s].count := 0;
    undefine region[s].entry;
  endfor;
  for l : lane_t do
    match[l].valid := false;
    undefine match[l].sample;
    commit[l].valid := false;
    undefine commit[l].slot;
    undefine commit[l].allocate;
    undefine commit[l].fresh;
    undefine commit[l].committed;
    undefine commit[l].sample;
    undefine commit[l].pending_at_lookup;
    clear_request(lane_req[l]);
  endfor;
  clear_request(choice);
  clear_request(replay);
  clear_fill_input();
  clear_fill_beat();
  beat_count := 0;
  flush_done := false;
  for s : slot_t do
    replay_left[s] := 0;
    ready[s] := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- A run without a reset keeps the reset from hiding a deadlock
ruleset resets : 0 .. RESETS do
startstate "power up"
begin
  clear_core();
  epoch := 0;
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
  points_left := FIRST_POINTS;
  resets_left := resets;
end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

ruleset offer0 : offer_t; offer1 : offer_t; supply : supply_t do
rule "clock"
  -- Offers only while the lane has points left and no frame switch waits
  (offer0 = 0 | (points_left > 0 & !switching))
  & (offer1 = 0 | (points_left > (offer0 = 0 ? 0 : 1) & !switching))
  & (supply != 1 | (noc_fill.busy & !fill_input.valid))
  & (supply < 2 | (!noc_fill.busy & !fill_input.valid
                   & noc_queue[(supply - 2) / SLOTS][(supply - 2) % SLOTS].valid))
==>
var
  -- crossbar
  fill_bank    : array [bank_t] of boolean;
  issue        : array [lane_t] of boolean;
  free         : array [lane_t] of boolean;
  replay_take  : array [lane_t] of boolean;
  replay_taken : boolean;
  point_ready  : array [lane_t] of boolean;
  -- commit and park stage
  pending_now  : array [lane_t] of boolean;
  to_lane      : array [lane_t] of boolean;
  to_park      : array [lane_t] of boolean;
  leave        : array [lane_t] of boolean;
  commit_free  : array [lane_t] of boolean;
  -- lookup stage
  tag          : array [lane_t] of tag_t;
  hit          : array [lane_t] of array [slot_t] of boolean;
  eligible     : array [lane_t] of array [slot_t] of boolean;
  resolve      : array [lane_t] of resolve_t;
  pick         : array [lane_t] of resolve_t;
  advance      : array [lane_t] of boolean;
  accept       : array [lane_t] of boolean;
  offer        : array [lane_t] of offer_t;
  -- tables, next state
  next_dir     : array [slot_t] of slot_entry_t;
  next_region  : array [slot_t] of region_t;
  next_match   : array [lane_t] of match_t;
  next_commit  : array [lane_t] of commit_t;
  next_req     : array [lane_t] of request_t;
  next_replay  : request_t;
  next_choice  : request_t;
  read_start   : boolean;
  flush_fire   : boolean;
  parity       : parity_t;
  ready_slot   : boolean;
  chosen       : slot_t;
  winner       : boolean;
  match_fill   : boolean;
  sample       : label_t;
  victim       : slot_t;
  landed       : boolean;
  landing      : slot_t;
  s            : slot_t;
begin
  landed := false;
  offer[0] := offer0;
  offer[1] := offer1;

  -- Crossbar: fill beats first, then waited requests, then the lower lane
  for b : bank_t do
    fill_bank[b] := fill_beat.valid & bank_of(fill_beat.slot) = b;
  endfor;
  for l : lane_t do
    issue[l] := false;
    if lane_req[l].valid & !fill_bank[bank_of(lane_req[l].slot)] then
      winner := true;
      for k : lane_t do
        if k != l & lane_req[k].valid
         & bank_of(lane_req[k].slot) = bank_of(lane_req[l].slot)
         & ((lane_req[k].waited & !lane_req[l].waited)
            | (lane_req[k].waited = lane_req[l].waited & k < l)) then
          winner := false;
        endif;
      endfor;
      issue[l] := winner;
    endif;
    free[l] := !lane_req[l].valid | issue[l];
  endfor;

  -- The replay register takes the lowest free lane register
  replay_taken := false;
  for l : lane_t do
    replay_take[l] := replay.valid & free[l] & !replay_taken;
    if replay_take[l] then
      replay_taken := true;
    endif;
    point_ready[l] := free[l] & !replay_take[l];
  endfor;

  -- Commit and park stage: the slot state is read again here
  for l : lane_t do
    to_lane[l] := false;
    to_park[l] := false;
    pending_now[l] := false;
    if commit[l].valid then
      if RECHECK_AT_PARK then
        pending_now[l] := (commit[l].fresh & !commit[l].committed)
                        | directory[commit[l].slot].state = PENDING;
      else
        pending_now[l] := commit[l].pending_at_lookup;
      endif;
      if pending_now[l] then
        to_park[l] := region[commit[l].slot].count < PARK_DEPTH;
        for k : lane_t do
          if k < l & to_park[k]
           & bank_of(commit[k].slot) = bank_of(commit[l].slot) then
            to_park[l] := false;
          endif;
        endfor;
      else
        to_lane[l] := point_ready[l];
      endif;
    endif;
    leave[l] := to_lane[l] | to_park[l];
    commit_free[l] := !commit[l].valid | leave[l];
  endfor;

  -- Lookup stage: hits, excluding slots that an uncommitted allocation takes
  for l : lane_t do
    if match[l].valid then
      tag[l] := tag_of(match[l].sample);
    else
      undefine tag[l];
    endif;
    for t : slot_t do
      hit[l][t] := match[l].valid
                 & directory[t].state != INVALID
                 & directory[t].tag = tag[l];
      for j : lane_t do
        if commit[j].valid & commit[j].allocate & commit[j].slot = t then
          hit[l][t] := false;
        endif;
      endfor;
    endfor;
  endfor;

  -- Victims: unreferenced, not hit this cycle, not held by the commit stage
  for l : lane_t do
    for t : slot_t do
      eligible[l][t] := match[l].valid
        & in_mask(match[l].sample.camera, t)
        & (directory[t].state = INVALID
           | (directory[t].state = RESIDENT & directory[t].refs = 0));
      for j : lane_t do
        if GUARD_COMMIT_VICTIMS & commit[j].valid & commit[j].slot = t then
          eligible[l][t] := false;
        endif;
        if GUARD_HIT_VICTIMS & hit[j][t] then
          eligible[l][t] := false;
        endif;
      endfor;
    endfor;
  endfor;

  -- Even lanes take the lowest eligible slot, odd lanes the highest, an
  -- invalid slot before a resident one
  for l : lane_t do
    pick[l].found := false;
    undefine pick[l].slot;
    for pass : 0 .. 1 do
      for i : slot_t do
        if l % 2 = 0 then
          victim := i;
        else
          victim := SLOTS - 1 - i;
        endif;
        if !pick[l].found & eligible[l][victim]
         & (pass = 1 | directory[victim].state = INVALID) then
          pick[l].found := true;
          pick[l].slot := victim;
        endif;
      endfor;
    endfor;
  endfor;

  -- Resolution: follow an equal lower lane, else forward, else hit, else
  -- allocate
  for l : lane_t do
    resolve[l].found := false;
    undefine resolve[l].slot;
    resolve[l].allocate := false;
    resolve[l].fresh := false;
    resolve[l].follows := false;
    undefine resolve[l].leader;
    if match[l].valid then
      for k : lane_t do
        if MERGE_EQUAL_TAGS & k < l & !resolve[l].follows & match[k].valid
         & tag_of(match[k].sample) = tag[l] then
          resolve[l].follows := true;
          resolve[l].leader := k;
          resolve[l].found := resolve[k].found;
          resolve[l].fresh := resolve[k].fresh;
          if resolve[k].found then
            resolve[l].slot := resolve[k].slot;
          endif;
        endif;
      endfor;
      if !resolve[l].follows then
        for j : lane_t do
          if FORWARD_ALLOCATIONS & !resolve[l].found & commit[j].valid
           & tag_of(commit[j].sample) = tag[l] then
            resolve[l].found := true;
            resolve[l].slot := commit[j].slot;
          endif;
        endfor;
        for t : slot_t do
          if !resolve[l].found & hit[l][t] then
            resolve[l].found := true;
            resolve[l].slot := t;
          endif;
        endfor;
        if !resolve[l].found & pick[l].found then
          resolve[l].found := true;
          resolve[l].allocate := true;
          resolve[l].fresh := true;
          resolve[l].slot := pick[l].slot;
          -- A victim that a lower allocating lane also picked is left to it
          for k : lane_t do
            if k < l & resolve[k].allocate & resolve[k].slot = pick[l].slot then
              resolve[l].found := false;
              resolve[l].allocate := false;
              resolve[l].fresh := false;
              undefine resolve[l].slot;
            endif;
          endfor;
        endif;
      endif;
    endif;
    advance[l] := match[l].valid & resolve[l].found & commit_free[l];
    if resolve[l].follows then
      advance[l] := advance[l] & advance[resolve[l].leader];
    endif;
    accept[l] := offer[l] != 0 & (!match[l].valid | advance[l]);
  endfor;

  -- Frame switch: the slots of the waiting cell's parity are dropped
  parity := (frame + 1) % 2;
  flush_fire := switching & !flush_done;
  for l : lane_t do
    if match[l].valid | commit[l].valid then
      flush_fire := false;
    endif;
  endfor;
  for t : slot_t do
    if directory[t].state != INVALID & directory[t].tag.parity = parity
     & !(directory[t].state = RESIDENT & directory[t].refs = 0) then
      flush_fire := false;
    endif;
  endfor;

  -- ------------------------------------------------------------------------
  -- Next state
  -- ------------------------------------------------------------------------

  next_dir := directory;
  next_region := region;

  -- Bank reads: each sees the pixels written by every earlier beat
  for l : lane_t do
    if issue[l] then
      s := lane_req[l].slot;
      if directory[s].state != RESIDENT then
        error "read of a slot that is not resident";
      endif;
      for b : beat_t do
        if ram[s][b] != lane_req[l].sample then
          error "sample blended from another tile or frame";
        endif;
      endfor;
      if next_dir[s].refs = 0 then
        error "reference count underflow";
      endif;
      next_dir[s].refs := next_dir[s].refs - 1;
    endif;
  endfor;

  -- Commits: allocation and reference count, once per sample
  for l : lane_t do
    if commit[l].valid & !commit[l].committed then
      s := commit[l].slot;
      if commit[l].allocate then
        if directory[s].state = PENDING
         | (directory[s].state = RESIDENT & directory[s].refs != 0) then
          error "victim in use";
        endif;
        next_dir[s].state := PENDING;
        next_dir[s].tag := tag_of(commit[l].sample);
        next_dir[s].owed := true;
        undefine ram[s];
      elsif !commit[l].fresh & directory[s].state = INVALID then
        error "commit to an invalid slot";
      endif;
      if next_dir[s].refs = REF_MAX then
        error "reference count overflow";
      endif;
      next_dir[s].refs := next_dir[s].refs + 1;
    endif;
  endfor;

  -- Fill beat register: write, and land with the last beat
  if fill_beat.valid then
    s := fill_beat.slot;
    ram[s][fill_beat.beat] := fill_beat.data;
    if fill_beat.last then
      for b : beat_t do
        if ram[s][b] != fill_beat.data then
          error "slot landed with beats of another tile";
        endif;
      endfor;
      assert directory[s].state = PENDING "landing of a slot that is not pending";
      next_dir[s].state := RESIDENT;
      landed := true;
      landing := s;
    endif;
  endif;

  -- Fill input register: tag and epoch check, beat count
  clear_fill_beat();
  if fill_input.valid then
    match_fill := fill_input.epoch = epoch
                & directory[fill_input.slot].state = PENDING;
    if match_fill then
      if beat_count != fill_input.index then
        error "fill beat written at the wrong position";
      endif;
      fill_beat.valid := true;
      fill_beat.slot := fill_input.slot;
      fill_beat.beat := beat_count;
      fill_beat.last := fill_input.last;
      fill_beat.data := fill_input.data;
    elsif fill_input.epoch = epoch then
      error "fill for a slot that is not pending";
    endif;
    if fill_input.last then
      beat_count := 0;
    else
      beat_count := (beat_count + 1) % BEATS;
    endif;
  endif;

  -- Supplier: one beat a cycle into the fill input register
  clear_fill_input();
  if supply >= 2 then
    noc_fill.busy := true;
    noc_fill.epoch := (supply - 2) / SLOTS;
    noc_fill.slot := (supply - 2) % SLOTS;
    noc_fill.beat := 0;
    noc_fill.data := noc_queue[noc_fill.epoch][noc_fill.slot].data;
    noc_queue[noc_fill.epoch][noc_fill.slot].valid := false;
    undefine noc_queue[noc_fill.epoch][noc_fill.slot].data;
  endif;
  if supply >= 1 then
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
  endif;

  -- Tile request port: the lowest owed slot, taken at once
  ready_slot := false;
  for t : slot_t do
    if !ready_slot & directory[t].owed then
      ready_slot := true;
      if noc_queue[epoch][t].valid then
        error "second request for one slot and epoch";
      endif;
      noc_queue[epoch][t].valid := true;
      noc_queue[epoch][t].data.camera := directory[t].tag.camera;
      noc_queue[epoch][t].data.tile := directory[t].tag.tile;
      noc_queue[epoch][t].data.frame := frame_of_parity(directory[t].tag.parity);
      next_dir[t].owed := false;
    endif;
  endfor;

  -- Replay: choose the lowest resident region with entries into an empty
  -- choice register, read it the next cycle into the replay register
  next_replay := replay;
  next_choice := choice;
  if replay_taken then
    clear_request(next_replay);
  endif;
  read_start := choice.valid & !next_replay.valid;
  if read_start then
    next_replay := choice;
    clear_request(next_choice);
  endif;
  if !choice.valid then
    ready_slot := false;
    for t : slot_t do
      if !ready_slot & ready[t]
       & (REPLAY_UNTIL_EMPTY | replay_left[t] > 0) then
        if directory[t].state != RESIDENT | region[t].count = 0 then
          error "replay of a slot that is not resident";
        endif;
        ready_slot := true;
        if !REPLAY_UNTIL_EMPTY then
          replay_left[t] := replay_left[t] - 1;
        endif;
        next_choice.valid := true;
        next_choice.slot := t;
        next_choice.sample := region[t].entry[0];
        for i : 0 .. PARK_DEPTH - 1 do
          if i + 1 < PARK_DEPTH then
            next_region[t].entry[i] := region[t].entry[i + 1];
          endif;
        endfor;
        undefine next_region[t].entry[region[t].count - 1];
        next_region[t].count := region[t].count - 1;
      endif;
    endfor;
  endif;

  -- Parks
  for l : lane_t do
    if to_park[l] then
      s := commit[l].slot;
      next_region[s].entry[next_region[s].count] := commit[l].sample;
      next_region[s].count := next_region[s].count + 1;
    endif;
  endfor;

  if landed & !REPLAY_UNTIL_EMPTY then
    replay_left[landing] := next_region[landing].count;
  endif;

  -- A region parked into in this cycle is not made ready, since its slot
  -- may be a victim of this cycle that still reads resident
  for t : slot_t do
    ready[t] := directory[t].state = RESIDENT & next_region[t].count > 0;
    for l : lane_t do
      if MASK_PARKED_READY & to_park[l] & commit[l].slot = t then
        ready[t] := false;
      endif;
    endfor;
  endfor;

  -- Lane request registers: replay first, then the commit stage's point
  for l : lane_t do
    next_req[l] := lane_req[l];
    if replay_take[l] then
      next_req[l] := replay;
      next_req[l].waited := false;
    elsif to_lane[l] then
      next_req[l].valid := true;
      next_req[l].waited := false;
      next_req[l].slot := commit[l].slot;
      next_req[l].sample := commit[l].sample;
    elsif issue[l] then
      clear_request(next_req[l]);
    elsif lane_req[l].valid then
      next_req[l].waited := true;
    endif;
  endfor;

  -- Commit and lookup stages
  for l : lane_t do
    next_commit[l] := commit[l];
    if commit[l].valid & !leave[l] then
      next_commit[l].committed := true;
    endif;
    if leave[l] | !commit[l].valid then
      if advance[l] then
        next_commit[l].valid := true;
        next_commit[l].slot := resolve[l].slot;
        next_commit[l].allocate := resolve[l].allocate;
        next_commit[l].fresh := resolve[l].fresh;
        next_commit[l].committed := false;
        next_commit[l].sample := match[l].sample;
        if !RECHECK_AT_PARK then
          next_commit[l].pending_at_lookup := resolve[l].fresh
            | directory[resolve[l].slot].state = PENDING;
          for j : lane_t do
            if commit[j].valid & commit[j].allocate
             & commit[j].slot = resolve[l].slot then
              next_commit[l].pending_at_lookup := true;
            endif;
          endfor;
        endif;
      else
        next_commit[l].valid := false;
        undefine next_commit[l].slot;
        undefine next_commit[l].allocate;
        undefine next_commit[l].fresh;
        undefine next_commit[l].committed;
        undefine next_commit[l].sample;
        undefine next_commit[l].pending_at_lookup;
      endif;
    endif;
    next_match[l] := match[l];
    if advance[l] | !match[l].valid then
      next_match[l].valid := false;
      undefine next_match[l].sample;
    endif;
    if accept[l] then
      sample.camera := (offer[l] - 1) / TILES;
      sample.tile := (offer[l] - 1) % TILES;
      sample.frame := frame;
      next_match[l].valid := true;
      next_match[l].sample := sample;
      points_left := points_left - 1;
    endif;
  endfor;

  -- Flush: drop the old slots of the waiting cell's parity
  if flush_fire then
    for t : slot_t do
      if directory[t].state != INVALID & directory[t].tag.parity = parity then
        next_dir[t].state := INVALID;
        undefine next_dir[t].tag;
        undefine ram[t];
      endif;
    endfor;
  endif;

  -- The cell front sees the done pulse and starts the next frame
  if flush_done then
    frame := frame + 1;
    switching := false;
    points_left := LATER_POINTS;
  endif;
  flush_done := flush_fire;

  directory := next_dir;
  region := next_region;
  match := next_match;
  commit := next_commit;
  lane_req := next_req;
  choice := next_choice;
  replay := next_replay;
end;
end;

-- ----------------------------------------------------------------------------
-- Cell front and reset
-- ----------------------------------------------------------------------------

rule "cell of the next frame waits"
  !switching & frame < FRAMES - 1
==>
begin
  switching := true;
end;

-- Accepted points are lost, fills already requested still arrive
rule "core reset"
  resets_left > 0
==>
begin
  clear_core();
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
      a = b | directory[a].state = INVALID | directory[b].state = INVALID
      | directory[a].tag != directory[b].tag
    endforall
  endforall;

invariant "reference count equals held samples"
  forall s : slot_t do
    directory[s].refs = references(s)
  endforall;

invariant "invalid slot holds no samples"
  forall s : slot_t do
    directory[s].state != INVALID | region[s].count = 0
  endforall;

liveness "every accepted point is served"
  forall l : lane_t do
    !match[l].valid & !commit[l].valid & !lane_req[l].valid
  endforall
  & !choice.valid & !replay.valid
  & forall s : slot_t do region[s].count = 0 endforall;
