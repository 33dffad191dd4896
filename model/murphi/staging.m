-- Channel staging pipeline, one rule a clock cycle

const
  TAGS: 3;
  SLOTS: 3;
  BYPASS: 1;
  TILE_MAX: 4;

type
  Tag: 0..TAGS-1;
  Slot: 0..SLOTS-1;
  Entry: 0..BYPASS-1;
  LineIndex: 0..TILE_MAX-1;
  LineCount: 0..TILE_MAX;
  Parity: 0..1;
  BeatIndex: 0..1;
  BeatCount: 0..2;
  Place: enum { IN_SRAM, IN_BYPASS };
  TagState: enum { TAG_FREE, TAG_FLIGHT, TAG_HELD };

  LineId: record
    tile: Parity;
    line: LineIndex;
  end;

  TagEntry: record
    state: TagState;
    returned: BeatCount;
    landed: BeatCount;
    place: Place;
    slot: Slot;
    entry: Entry;
    failed: boolean;
    id: LineId;
  end;

  LandBeat: record
    valid: boolean;
    tag: Tag;
    beat: BeatIndex;
    failed: boolean;
    place: Place;
    slot: Slot;
    entry: Entry;
  end;

  OutBeat: record
    valid: boolean;
    tile: Parity;
    line: LineIndex;
    beat: BeatIndex;
    strobe: boolean;
    data: LineId;
  end;

var
  -- descriptor walk
  tile: Parity;
  tile_lines: LineCount;
  issue_line: LineCount;
  nofetch: boolean;

  -- tags and admission
  issue_tag: Tag;
  head_tag: Tag;
  head_beat: BeatIndex;
  admitted: 0..SLOTS;
  tags: array[Tag] of TagEntry;

  -- staging storage
  slot_free: array[Slot] of boolean;
  slot_owner: array[Slot] of Tag;
  slot_data: array[Slot] of array[BeatIndex] of LineId;
  entry_free: array[Entry] of boolean;
  entry_data: array[Entry] of array[BeatIndex] of LineId;

  -- landing stages E2 and E3
  e2: LandBeat;
  e3: LandBeat;

  -- retire: read register and two-beat output queue
  retire_line: LineCount;
  retire_error: boolean;
  read_reg: OutBeat;
  out_count: 0..2;
  out_queue: array[0..1] of OutBeat;

  -- scratchpad checker
  first_error: LineCount;
  expect_line: LineCount;
  expect_beat: BeatIndex;
  sent: boolean;

procedure ClearLand(var stage: LandBeat);
begin
  stage.valid := false;
  undefine stage.tag;
  undefine stage.beat;
  undefine stage.failed;
  undefine stage.place;
  undefine stage.slot;
  undefine stage.entry;
end;

procedure ClearOut(var item: OutBeat);
begin
  item.valid := false;
  undefine item.tile;
  undefine item.line;
  undefine item.beat;
  undefine item.strobe;
  undefine item.data;
end;

procedure FreeTag(t: Tag);
begin
  tags[t].state := TAG_FREE;
  tags[t].returned := 0;
  tags[t].landed := 0;
  undefine tags[t].place;
  undefine tags[t].slot;
  undefine tags[t].entry;
  undefine tags[t].failed;
  undefine tags[t].id;
end;

procedure StartTile(lines: LineCount);
begin
  tile_lines := lines;
  issue_line := 0;
  nofetch := false;
  retire_line := 0;
  retire_error := false;
  first_error := TILE_MAX;
  expect_line := 0;
  expect_beat := 0;
end;

function ReturnAllowed(r: 0..TAGS; bad: boolean): boolean;
begin
  if r = TAGS then
    return !bad;
  endif;
  return tags[r].state != TAG_FREE & tags[r].returned < 2;
end;

function HeldLines(): 0..TAGS;
var
  count: 0..TAGS;
begin
  count := 0;
  for t: Tag do
    if tags[t].state != TAG_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

startstate
begin
  tile := 0;
  StartTile(TILE_MAX);
  issue_tag := 0;
  head_tag := 0;
  head_beat := 0;
  admitted := 0;
  for t: Tag do
    FreeTag(t);
  endfor;
  for s: Slot do
    slot_free[s] := true;
    undefine slot_owner[s];
    undefine slot_data[s];
  endfor;
  for n: Entry do
    entry_free[n] := true;
    undefine entry_data[n];
  endfor;
  ClearLand(e2);
  ClearLand(e3);
  ClearOut(read_reg);
  out_count := 0;
  ClearOut(out_queue[0]);
  ClearOut(out_queue[1]);
  sent := false;
end;

-- Inputs each cycle: a returning beat (TAGS for none) with its response,
-- scratchpad ready, an issue slot, and the length of the next tile.
ruleset ret: 0..TAGS do
ruleset bad: boolean do
ruleset ready: boolean do
ruleset try_issue: boolean do
ruleset next_lines: 1..TILE_MAX do
rule "clock"
  ReturnAllowed(ret, bad)
==>
var
  port_busy: boolean;
  freed_slot: boolean;
  freed_slot_index: Slot;
  freed_entry: boolean;
  freed_entry_index: Entry;
  freed_line: boolean;
  occupancy: 0..3;
  departing: boolean;
  next_read: OutBeat;
  next_e2: LandBeat;
  next_e3: LandBeat;
  place_found: boolean;
  t: Tag;
  b: BeatIndex;
begin
  sent := false;
  freed_slot := false;
  freed_entry := false;
  freed_line := false;
  ClearOut(next_read);
  ClearLand(next_e2);
  ClearLand(next_e3);
  undefine freed_slot_index;
  undefine freed_entry_index;

  -- Send one beat to the scratchpad
  departing := ready & out_count > 0;
  if departing then
    if out_queue[0].tile != tile | out_queue[0].line != expect_line | out_queue[0].beat != expect_beat then
      error "beat out of order";
    endif;
    if out_queue[0].strobe != (first_error > out_queue[0].line) then
      error "wrong strobes";
    endif;
    if out_queue[0].strobe & (out_queue[0].data.tile != tile | out_queue[0].data.line != expect_line) then
      error "wrong data";
    endif;
    if expect_beat = 1 then
      expect_line := expect_line + 1;
      expect_beat := 0;
    else
      expect_beat := 1;
    endif;
    out_queue[0] := out_queue[1];
    ClearOut(out_queue[1]);
    out_count := out_count - 1;
    sent := true;
  endif;

  -- Move last cycle's read into the output queue
  if read_reg.valid then
    out_queue[out_count] := read_reg;
    out_count := out_count + 1;
  endif;
  occupancy := out_count;

  -- Landing writes win the single SRAM port
  port_busy := e3.valid & e3.place = IN_SRAM;

  -- Read the head line once both beats have landed
  if occupancy < 2 & retire_line < tile_lines then
    -- The tag ring can be full, so judge empty by the admission count and
    -- never by head_tag = issue_tag.
    if admitted > 0 & tags[head_tag].state = TAG_HELD & tags[head_tag].landed = 2 then
      t := head_tag;
      b := head_beat;
      if tags[t].place = IN_BYPASS | !port_busy then
        next_read.valid := true;
        next_read.tile := tile;
        next_read.line := retire_line;
        next_read.beat := b;
        next_read.strobe := !(retire_error | tags[t].failed);
        if tags[t].place = IN_BYPASS then
          next_read.data := entry_data[tags[t].entry][b];
        else
          next_read.data := slot_data[tags[t].slot][b];
        endif;
        if b = 1 then
          if tags[t].failed then
            retire_error := true;
          endif;
          if tags[t].place = IN_BYPASS then
            freed_entry := true;
            freed_entry_index := tags[t].entry;
          else
            freed_slot := true;
            freed_slot_index := tags[t].slot;
          endif;
          FreeTag(t);
          freed_line := true;
          head_tag := (head_tag + 1) % TAGS;
          head_beat := 0;
          retire_line := retire_line + 1;
        else
          head_beat := 1;
        endif;
      endif;
    elsif admitted = 0 & nofetch then
      -- Lines never fetched after an error go out with zero strobes
      next_read.valid := true;
      next_read.tile := tile;
      next_read.line := retire_line;
      next_read.beat := head_beat;
      next_read.strobe := false;
      if head_beat = 1 then
        head_beat := 0;
        retire_line := retire_line + 1;
      else
        head_beat := 1;
      endif;
    endif;
  endif;
  read_reg := next_read;

  -- Write the beat in E3 and mark it landed
  if e3.valid then
    t := e3.tag;
    if tags[t].state != TAG_HELD then
      error "landing beat for a line not held";
    endif;
    if e3.place = IN_BYPASS then
      entry_data[e3.entry][e3.beat] := tags[t].id;
    else
      if slot_owner[e3.slot] != t then
        error "landing beat written to another line's slot";
      endif;
      slot_data[e3.slot][e3.beat] := tags[t].id;
    endif;
    tags[t].landed := tags[t].landed + 1;
    if e3.failed then
      tags[t].failed := true;
      nofetch := true;
    endif;
  endif;

  -- Look up or allocate the place of the beat in E2
  if e2.valid then
    next_e3 := e2;
    t := e2.tag;
    if e2.beat = 0 then
      place_found := false;
      for n: Entry do
        if !place_found & entry_free[n] then
          place_found := true;
          entry_free[n] := false;
          tags[t].place := IN_BYPASS;
          tags[t].entry := n;
        endif;
      endfor;
      for s: Slot do
        if !place_found & slot_free[s] then
          place_found := true;
          slot_free[s] := false;
          slot_owner[s] := t;
          tags[t].place := IN_SRAM;
          tags[t].slot := s;
        endif;
      endfor;
      if !place_found then
        error "first beat found no free slot";
      endif;
      tags[t].state := TAG_HELD;
      tags[t].failed := false;
    endif;
    next_e3.place := tags[t].place;
    if tags[t].place = IN_BYPASS then
      next_e3.entry := tags[t].entry;
    else
      next_e3.slot := tags[t].slot;
    endif;
  endif;
  e3 := next_e3;

  -- Take the returning beat into E2
  if ret != TAGS then
    next_e2.valid := true;
    next_e2.tag := ret;
    next_e2.beat := tags[ret].returned;
    next_e2.failed := bad;
    tags[ret].returned := tags[ret].returned + 1;
    if bad & tags[ret].id.tile = tile & tags[ret].id.line < first_error then
      first_error := tags[ret].id.line;
    endif;
  endif;
  e2 := next_e2;

  -- Release what retire freed, at the end of the cycle
  if freed_slot then
    slot_free[freed_slot_index] := true;
    undefine slot_owner[freed_slot_index];
    undefine slot_data[freed_slot_index];
  endif;
  if freed_entry then
    entry_free[freed_entry_index] := true;
    undefine entry_data[freed_entry_index];
  endif;

  -- Issue a line under the admission limit
  if try_issue & !nofetch & issue_line < tile_lines & admitted < SLOTS then
    if tags[issue_tag].state != TAG_FREE then
      error "tag issued while still owned";
    endif;
    tags[issue_tag].state := TAG_FLIGHT;
    tags[issue_tag].returned := 0;
    tags[issue_tag].landed := 0;
    tags[issue_tag].id.tile := tile;
    tags[issue_tag].id.line := issue_line;
    issue_tag := (issue_tag + 1) % TAGS;
    issue_line := issue_line + 1;
    admitted := admitted + 1;
  endif;
  if freed_line then
    admitted := admitted - 1;
  endif;

  -- Start the next tile once the last beat has left
  if retire_line = tile_lines & !read_reg.valid & out_count = 0 & expect_line = tile_lines then
    tile := 1 - tile;
    StartTile(next_lines);
  endif;
end;
end; end; end; end; end;

invariant "admission count matches the lines held"
  admitted = HeldLines();

invariant "a slot has one owner"
  forall s: Slot do
    !slot_free[s] ->
      (tags[slot_owner[s]].state = TAG_HELD
       & tags[slot_owner[s]].place = IN_SRAM
       & tags[slot_owner[s]].slot = s)
  endforall;

invariant "no two lines share a slot or an entry"
  forall t: Tag do forall u: Tag do
    (t != u & tags[t].state = TAG_HELD & tags[u].state = TAG_HELD
     & tags[t].place = tags[u].place)
    -> (tags[t].place = IN_SRAM & tags[t].slot != tags[u].slot
        | tags[t].place = IN_BYPASS & tags[t].entry != tags[u].entry)
  endforall endforall;

invariant "held lines hold their place"
  forall t: Tag do
    tags[t].state = TAG_HELD ->
      (tags[t].place = IN_SRAM & !slot_free[tags[t].slot]
       | tags[t].place = IN_BYPASS & !entry_free[tags[t].entry])
  endforall;

liveness "the scratchpad keeps receiving beats"
  sent;
