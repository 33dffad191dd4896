-- Channel staging pipeline, one rule a clock cycle

const
  TAGS: 4;
  LIMIT: 3;
  NEAR: 2;
  ENTRIES: 1;
  DEPTH: 1;
  TILE_MAX: 5;

  -- Set to false to let retire take a line once its first beat has landed.
  WAIT_BOTH_BEATS: true;

type
  Tag: 0..TAGS-1;
  TagCount: 0..TAGS;
  LineTotal: 0..LIMIT;
  Entry: 0..ENTRIES-1;
  LineCount: 0..TILE_MAX;
  Parity: 0..1;
  BeatIndex: 0..1;
  BeatCount: 0..2;
  QueueCount: 0..DEPTH;
  Room: 0..DEPTH+1;

  -- a beat's data is the identity of its line, tile * TILE_MAX + line
  LineId: 0..2*TILE_MAX-1;

  Step: enum { IDLE, ISSUE, ISSUE_LAST };

  Flight: record
    held: boolean;
    fetched: boolean;
    returned: BeatCount;
    id: LineId;
  end;

  InBeat: record
    valid: boolean;
    tag: Tag;
    last: boolean;
    err: boolean;
  end;

  LandBeat: record
    valid: boolean;
    tag: Tag;
    last: boolean;
    err: boolean;
    buffer: boolean;
    entry: Entry;
  end;

  OutBeat: record
    valid: boolean;
    strobe: boolean;
    last_beat: boolean;
    tile_end: boolean;
    data: LineId;
  end;

var
  -- line issue
  tile: Parity;
  tile_lines: LineCount;
  issue_line: LineCount;
  next_tag: Tag;
  outstanding: LineTotal;
  error_seen: boolean;
  skipped: boolean;
  line_sent: boolean;
  tile_sent: boolean;

  -- line table, indexed by tag
  done: array[Tag] of boolean;
  blank: array[Tag] of boolean;
  ends_tile: array[Tag] of boolean;

  -- staging SRAM, slot numbered by tag
  sram: array[Tag] of array[BeatIndex] of LineId;
  sram_out: LineId;

  -- bypass buffer
  used: array[Entry] of boolean;
  owner: array[Entry] of Tag;
  buffer_data: array[Entry] of array[BeatIndex] of LineId;

  -- landing: input register (E1) and lookup result (E2)
  in_beat: InBeat;
  land: LandBeat;

  -- retire head and the line being read
  head_tag: Tag;
  look_fresh: boolean;
  look_done: boolean;
  look_blank: boolean;
  look_last: boolean;
  look_hit: boolean;
  look_entry: Entry;
  line_open: boolean;
  line_tag: Tag;
  line_sram: boolean;
  line_buffer: boolean;
  line_hit: boolean;
  line_entry: Entry;
  line_blank: boolean;
  line_end_tile: boolean;
  retire_blanking: boolean;
  fill_valid: boolean;
  fill_beat: BeatIndex;

  -- read register and output queue
  read_reg: OutBeat;
  queue: array[0..DEPTH-1] of OutBeat;
  queue_count: QueueCount;
  occupancy: Room;

  -- memory and scratchpad side, not in the RTL
  flight: array[Tag] of Flight;
  first_error: LineCount;
  skip_line: LineCount;
  expect_line: LineCount;
  expect_beat: BeatIndex;
  sent: boolean;

procedure ClearOut(var item: OutBeat);
begin
  item.valid := false;
  undefine item.strobe;
  undefine item.last_beat;
  undefine item.tile_end;
  undefine item.data;
end;

procedure ClearLineRegisters();
begin
  undefine line_tag;
  undefine line_sram;
  undefine line_buffer;
  undefine line_hit;
  undefine line_entry;
  undefine line_blank;
  undefine line_end_tile;
end;

procedure FreeTag(t: Tag);
begin
  flight[t].held := false;
  undefine flight[t].fetched;
  flight[t].returned := 0;
  undefine flight[t].id;
  undefine blank[t];
  undefine ends_tile[t];
  undefine sram[t];
end;

-- Choose the tile's length when its last line issues, so that open tiles
-- share their states whatever their length. It reads 0 until then.
procedure StartTile();
begin
  tile_lines := 0;
  issue_line := 0;
  first_error := TILE_MAX;
  skip_line := TILE_MAX;
  expect_line := 0;
  expect_beat := 0;
end;

function HeldTags(): TagCount;
var
  count: TagCount;
begin
  count := 0;
  for t: Tag do
    if flight[t].held then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function ReturnAllowed(r: TagCount; bad: boolean): boolean;
begin
  if r = TAGS then
    return !bad;
  endif;
  return flight[r].held & flight[r].fetched & flight[r].returned < 2;
end;

function StepAllowed(step: Step; skip: boolean): boolean;
begin
  if skip & (tile_lines != 0 | skip_line != TILE_MAX | step = ISSUE_LAST) then
    return false;
  endif;
  switch step
  case ISSUE:
    return tile_lines = 0 & outstanding < LIMIT & issue_line < TILE_MAX - 1;
  case ISSUE_LAST:
    return tile_lines = 0 & outstanding < LIMIT;
  endswitch;
  return true;
end;

function EndKind(): 0..3;
begin
  if first_error < TILE_MAX then
    return 2;
  elsif skip_line < TILE_MAX then
    return 3;
  endif;
  return 0;
end;

function FirstBlank(): LineCount;
begin
  if skip_line < first_error then
    return skip_line;
  endif;
  return first_error;
end;

startstate
begin
  tile := 0;
  StartTile();
  next_tag := 0;
  outstanding := 0;
  error_seen := false;
  skipped := false;
  line_sent := false;
  tile_sent := false;
  for t: Tag do
    done[t] := false;
    FreeTag(t);
  endfor;
  undefine sram_out;
  for e: Entry do
    used[e] := false;
    undefine owner[e];
    undefine buffer_data[e];
  endfor;
  in_beat.valid := false;
  undefine in_beat.tag;
  undefine in_beat.last;
  undefine in_beat.err;
  land.valid := false;
  undefine land.tag;
  undefine land.last;
  undefine land.err;
  undefine land.buffer;
  undefine land.entry;
  head_tag := 0;
  look_fresh := true;
  look_done := false;
  undefine look_blank;
  undefine look_last;
  look_hit := false;
  undefine look_entry;
  line_open := false;
  ClearLineRegisters();
  retire_blanking := false;
  fill_valid := false;
  undefine fill_beat;
  ClearOut(read_reg);
  for q := 0 to DEPTH-1 do
    ClearOut(queue[q]);
  endfor;
  queue_count := 0;
  occupancy := 0;
  sent := false;
end;

-- Inputs each cycle: a returning beat (TAGS for none) with its response,
-- scratchpad ready, an issue (of the tile's last line or another) and a
-- skip. Lines ahead of the faulting span still issue during a fault wait, so
-- a skip may come with an issue, but never with the last line's. Inputs that
-- can't change the cycle are fixed to one value.
ruleset ret: 0..TAGS do
ruleset bad: boolean do
ruleset ready: boolean do
ruleset step: Step do
ruleset skip: boolean do
rule "clock"
  ReturnAllowed(ret, bad)
  & (!ready | queue_count > 0)
  & StepAllowed(step, skip)
==>
var
  try_issue: boolean;
  pop: boolean;
  read_move: boolean;
  land_sram: boolean;
  head_sram: boolean;
  has_room: boolean;
  first_go: boolean;
  second_go: boolean;
  take: boolean;
  send: boolean;
  read_sram: boolean;
  in_near: boolean;
  free_any: boolean;
  free_entry: Entry;
  hit_entry: Entry;
  find_hit: boolean;
  allocate: boolean;
  head_hit: boolean;
  head_entry: Entry;
  was_open: boolean;
  error_now: boolean;
  next_done: boolean;
  next_blank: boolean;
  next_last: boolean;
  fill: OutBeat;
  leaving: OutBeat;
  next_in: InBeat;
  next_land: LandBeat;
  oldest: Tag;
  t: Tag;
  b: BeatIndex;
begin
  sent := false;
  ClearOut(fill);
  ClearOut(leaving);
  undefine free_entry;
  undefine hit_entry;
  undefine head_entry;
  undefine next_blank;
  undefine next_last;
  was_open := line_open;
  error_now := error_seen;
  try_issue := step = ISSUE | step = ISSUE_LAST;

  -- Check the end event of the tile that left last cycle
  if tile_sent then
    if (error_seen ? (skipped ? 3 : 2) : 0) != EndKind() then
      error "wrong end event kind";
    endif;
  endif;

  -- Decide the port side
  pop := ready & queue_count > 0;
  read_move := read_reg.valid & (queue_count < DEPTH | pop);

  -- Decide retire: landing writes own the SRAM port
  land_sram := land.valid & !land.buffer;
  has_room := occupancy < DEPTH + 1;
  first_go := false;
  head_sram := false;
  if !line_open & look_fresh & look_done then
    head_sram := !look_blank & !look_hit;
    first_go := !(head_sram & land_sram);
  endif;
  second_go := line_open & !(line_sram & land_sram);
  take := has_room & first_go;
  send := has_room & (first_go | second_go);
  if line_open then
    read_sram := has_room & second_go & line_sram;
  else
    read_sram := has_room & first_go & head_sram;
  endif;

  -- Look up the E1 beat in the buffer
  free_any := false;
  for e: Entry do
    if !free_any & !used[e] then
      free_any := true;
      free_entry := e;
    endif;
  endfor;
  find_hit := false;
  allocate := false;
  if in_beat.valid then
    in_near := (in_beat.tag + TAGS - head_tag) % TAGS < NEAR;
    if in_beat.last then
      for e: Entry do
        if used[e] & owner[e] = in_beat.tag then
          find_hit := true;
          hit_entry := e;
        endif;
      endfor;
    else
      find_hit := free_any & in_near;
      allocate := find_hit;
      if allocate then
        hit_entry := free_entry;
      endif;
    endif;
  endif;

  -- Look up the head for the next cycle, from this cycle's tables
  head_hit := false;
  for e: Entry do
    if used[e] & owner[e] = head_tag then
      head_hit := true;
      head_entry := e;
    endif;
  endfor;
  next_done := done[head_tag];
  if next_done then
    next_blank := blank[head_tag];
    next_last := ends_tile[head_tag];
  endif;

  -- Fill the read register from last cycle's read
  if fill_valid then
    fill.valid := true;
    fill.strobe := !line_blank;
    fill.last_beat := fill_beat = 1;
    fill.tile_end := line_end_tile;
    if line_sram then
      fill.data := sram_out;
    elsif line_buffer then
      if isundefined(buffer_data[line_entry][fill_beat]) then
        error "retire read a buffer entry that holds no beat of its line";
      endif;
      fill.data := buffer_data[line_entry][fill_beat];
    endif;
    if fill_beat = 1 & line_hit then
      undefine buffer_data[line_entry];
    endif;
    if read_reg.valid & !read_move then
      error "retire read arrived with the read register held";
    endif;
  endif;

  -- Send one beat to the scratchpad
  if pop then
    leaving := queue[0];
    if leaving.last_beat != (expect_beat = 1) then
      error "beat out of order";
    endif;
    if leaving.tile_end != (expect_line + 1 = tile_lines) then
      error "tile end on the wrong line";
    endif;
    if leaving.strobe != (expect_line < FirstBlank()) then
      error "wrong strobes";
    endif;
    if leaving.strobe then
      if leaving.data != tile * TILE_MAX + expect_line then
        error "wrong data";
      endif;
    endif;
    if expect_beat = 1 then
      expect_line := expect_line + 1;
      expect_beat := 0;
    else
      expect_beat := 1;
    endif;
    for q: QueueCount do
      if q + 1 < DEPTH then
        queue[q] := queue[q + 1];
      endif;
    endfor;
    ClearOut(queue[DEPTH-1]);
    queue_count := queue_count - 1;
    sent := true;
  endif;
  if read_move then
    queue[queue_count] := read_reg;
    queue_count := queue_count + 1;
    ClearOut(read_reg);
  endif;
  if fill.valid then
    read_reg := fill;
  endif;
  occupancy := occupancy + (send ? 1 : 0) - (pop ? 1 : 0);

  -- Read the head or the open line from the SRAM
  undefine sram_out;
  if read_sram & land_sram then
    error "SRAM read and landing write in one cycle";
  endif;
  if read_sram then
    if line_open then
      t := line_tag;
      b := 1;
    else
      t := head_tag;
      b := 0;
    endif;
    if isundefined(sram[t][b]) then
      error "retire read a slot that holds no beat of its line";
    endif;
    sram_out := sram[t][b];
    undefine sram[t][b];
  endif;

  -- Clear the taken line's done flag, which a landing mark overrides
  if take then
    done[head_tag] := false;
  endif;

  -- Write the landing beat (E3) and mark it
  if land.valid then
    t := land.tag;
    b := land.last ? 1 : 0;
    if !flight[t].held then
      error "landing beat for a line not held";
    endif;
    if land.buffer then
      if !used[land.entry] | owner[land.entry] != t then
        error "landing beat written to another line's entry";
      endif;
      if !isundefined(buffer_data[land.entry][b]) then
        error "landing beat written over an unread beat in the buffer";
      endif;
      buffer_data[land.entry][b] := flight[t].id;
    else
      if !isundefined(sram[t][b]) then
        error "landing beat written over an unread beat in the SRAM";
      endif;
      sram[t][b] := flight[t].id;
    endif;
    if land.last | !WAIT_BOTH_BEATS then
      done[t] := true;
    endif;
    if land.err then
      blank[t] := true;
    endif;
  endif;

  -- Take the head line, or send the open line's second beat
  if take then
    line_tag := head_tag;
    line_sram := head_sram;
    line_buffer := !look_blank & look_hit;
    line_hit := look_hit;
    if look_hit then
      line_entry := look_entry;
    else
      undefine line_entry;
    endif;
    line_blank := look_blank | retire_blanking;
    line_end_tile := look_last;
    retire_blanking := !look_last & (retire_blanking | look_blank);
    head_tag := (head_tag + 1) % TAGS;
    line_open := true;
  else
    if send then
      line_open := false;
    endif;
    if fill_valid & fill_beat = 1 & !was_open then
      ClearLineRegisters();
    endif;
  endif;
  fill_valid := send;
  if send then
    fill_beat := was_open ? 1 : 0;
  else
    undefine fill_beat;
  endif;

  -- Release the buffer entry on the second beat's read
  if send & was_open & line_hit then
    used[line_entry] := false;
    undefine owner[line_entry];
  endif;

  -- Load the head lookup, which take makes stale for a cycle
  look_fresh := !take;
  look_done := next_done;
  if next_done then
    look_blank := next_blank;
    look_last := next_last;
  else
    undefine look_blank;
    undefine look_last;
  endif;
  look_hit := head_hit;
  if head_hit then
    look_entry := head_entry;
  else
    undefine look_entry;
  endif;

  -- Move the E1 beat on, taking a buffer entry for a near first beat (E2)
  if in_beat.valid then
    next_land.valid := true;
    next_land.tag := in_beat.tag;
    next_land.last := in_beat.last;
    next_land.err := in_beat.err;
    next_land.buffer := find_hit;
    if find_hit then
      next_land.entry := hit_entry;
    else
      undefine next_land.entry;
    endif;
    if allocate then
      used[hit_entry] := true;
      owner[hit_entry] := in_beat.tag;
    endif;
  else
    next_land.valid := false;
    undefine next_land.tag;
    undefine next_land.last;
    undefine next_land.err;
    undefine next_land.buffer;
    undefine next_land.entry;
  endif;

  -- Hold the tile's error from its first error beat or its skip to its last
  -- beat sent. A line issued in the skip's own cycle is fetched.
  if skip then
    skip_line := issue_line + (try_issue ? 1 : 0);
  endif;

  -- Mark the tile skipped unless it holds an error, which a landing error
  -- in the skip's own cycle also wins
  skipped := (skipped | (skip & !error_seen)) & !(land.valid & land.err) & !tile_sent;
  error_seen := (land.valid & land.err) | skip | (error_seen & !tile_sent);
  land := next_land;

  -- Take the returning beat into E1
  if ret != TAGS then
    next_in.valid := true;
    next_in.tag := ret;
    next_in.last := flight[ret].returned = 1;
    next_in.err := bad;
    flight[ret].returned := flight[ret].returned + 1;
    if bad & flight[ret].id % TILE_MAX < first_error then
      first_error := flight[ret].id % TILE_MAX;
    endif;
  else
    next_in.valid := false;
    undefine next_in.tag;
    undefine next_in.last;
    undefine next_in.err;
  endif;
  in_beat := next_in;

  -- Count out the line that left last cycle
  if line_sent then
    oldest := (next_tag + TAGS - outstanding) % TAGS;
    if !flight[oldest].held then
      error "line counted out that was not held";
    endif;
    FreeTag(oldest);
    outstanding := outstanding - 1;
  endif;

  -- Issue a line under the admission limit, unfetched after an error
  if try_issue then
    if flight[next_tag].held then
      error "tag issued while its line is still held";
    endif;
    flight[next_tag].held := true;
    flight[next_tag].fetched := !error_now;
    flight[next_tag].returned := 0;
    flight[next_tag].id := tile * TILE_MAX + issue_line;
    done[next_tag] := error_now;
    blank[next_tag] := error_now;
    ends_tile[next_tag] := step = ISSUE_LAST;
    if step = ISSUE_LAST then
      tile_lines := issue_line + 1;
    endif;
    next_tag := (next_tag + 1) % TAGS;
    issue_line := issue_line + 1;
    outstanding := outstanding + 1;
  endif;

  -- Report the line and tile that left on the port
  line_sent := pop & leaving.last_beat;
  if tile_sent then
    tile := 1 - tile;
    StartTile();
  endif;
  tile_sent := pop & leaving.last_beat & leaving.tile_end;
end;
end; end; end; end; end;

invariant "outstanding count matches the lines held"
  outstanding = HeldTags();

invariant "at most LIMIT lines outstanding"
  outstanding <= LIMIT;

invariant "no line of the tile is fetched from its skip on"
  forall t: Tag do
    (flight[t].held & skip_line < TILE_MAX & flight[t].id / TILE_MAX = tile)
    -> (flight[t].id % TILE_MAX < skip_line | !flight[t].fetched)
  endforall;

invariant "buffer entries belong to distinct held lines"
  forall e: Entry do
    used[e] -> (flight[owner[e]].held
                & forall f: Entry do (f != e & used[f]) -> owner[f] != owner[e] endforall)
  endforall;

liveness "the scratchpad keeps receiving beats"
  sent;
