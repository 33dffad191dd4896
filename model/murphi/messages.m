-- Channel, IOMMU, memory and register ring messages

const
  SPANS: 3;
  PAGES: 2;
  TAGS: 3;
  AHEAD: 2;
  EVENTS: 2;
  SEQS: 4;
  DESCS: 2;
  QUEUE: 2;
  BROADCAST: 2;
  RING_RESETS: 2;
  CORE_RESETS: 1;

  -- Set to false to model the translate-ahead queue keeping its
  -- translations across an invalidation.
  RETRANSLATE_ON_INVALIDATE: true;

  -- Set to false to let software judge a lost push by the queue count.
  CHECK_PUSH_INDEX: true;

  -- Set to false to let an invalidation overtake a translation response
  -- on its way from the IOMMU port to the channel.
  BROADCAST_IN_ORDER: true;

  -- Set to false to reset only the ring side of the register FIFOs, so
  -- that the core side replays the request it last executed.
  RESET_BOTH_SIDES: true;

  -- Set to false to let a skip act on whatever descriptor waits on a fault,
  -- whichever index it names.
  CHECK_SKIP_INDEX: true;

  -- Set to false to let the IOMMU port take an invalidation while a response
  -- that it took earlier still waits at the port.
  INV_WAITS_FOR_PORT: true;

  PLAIN_INVALIDATIONS: 1;

  READ_ERRORS: 1;

type
  Span: 0..SPANS-1;
  SpanCount: 0..SPANS;
  Page: 0..PAGES-1;
  Ppn: 0..1;
  Tag: 0..TAGS-1;
  AheadIndex: 0..AHEAD-1;
  AheadCount: 0..AHEAD;
  EventIndex: 0..EVENTS-1;
  EventCount: 0..EVENTS;
  Seq: 0..SEQS-1;
  DescCount: 0..DESCS;
  QueueCount: 0..QUEUE;
  PushIndex: 0..3;
  BroadcastCount: 0..BROADCAST;

  SpanState: enum { SPAN_NEW, SPAN_ASKED, SPAN_READY, SPAN_FAULTED };
  TagState: enum { TAG_FREE, TAG_FLIGHT, TAG_LANDED };
  EventKind: enum { EV_DONE, EV_FAULT, EV_ERROR, EV_SKIPPED };
  BroadcastKind: enum { BC_RESPONSE, BC_INVALIDATE };
  Access: enum { ACC_PUSH, ACC_STATUS, ACC_INFO, ACC_POP, ACC_RESUME, ACC_SKIP };
  Program: enum { SW_PUSH, SW_CHECK, SW_INFO, SW_RESUME, SW_SKIP, SW_POP, SW_DONE };
  CorePhase: enum { CORE_RUN, CORE_PIN, CORE_HELD };

  AheadEntry: record
    span: Span;
    state: SpanState;
    ppn: Ppn;
  end;

  Line: record
    state: TagState;
    desc: PushIndex;
    span: Span;
    ppn: Ppn;
  end;

  Event: record
    kind: EventKind;
    seq: Seq;
    desc: PushIndex;
    page: Page;
  end;

  Broadcast: record
    kind: BroadcastKind;
    page: Page;
    ppn: Ppn;
    fault: boolean;
  end;

  Request: record
    valid: boolean;
    access: Access;
    seq: Seq;
    index: PushIndex;
  end;

  Response: record
    valid: boolean;
    failed: boolean;
    data_valid: boolean;
    count: QueueCount;
    index: PushIndex;
    seq: Seq;
    kind: EventKind;
    desc: PushIndex;
    page: Page;
  end;

var
  -- IOMMU tables and ports
  mapped: array[Page] of boolean;
  table: array[Page] of Ppn;
  stale_allowed: array[Page] of boolean;
  request_valid: boolean;
  request_page: Page;
  answering: boolean;
  broadcast: array[0..BROADCAST-1] of Broadcast;
  broadcast_count: BroadcastCount;
  inv_busy: boolean;
  inv_page: Page;
  remapped: boolean;
  plain_invalidations: 0..PLAIN_INVALIDATIONS;

  -- IOMMU port: the invalidation register, and a response waiting behind it
  port_inv: boolean;
  port_inv_page: Page;
  port_rsp: boolean;
  port_rsp_word: Broadcast;

  -- memory: one read request or response per tag
  memory_busy: array[Tag] of boolean;
  read_errors: 0..READ_ERRORS;
  nofetch: boolean;
  desc_failed: boolean;
  desc_skipped: boolean;

  -- channel
  queued: QueueCount;
  push_index: PushIndex;
  active: boolean;
  active_desc: PushIndex;
  cursor: SpanCount;
  ahead: array[AheadIndex] of AheadEntry;
  ahead_count: AheadCount;
  tlb_valid: array[Page] of boolean;
  tlb_ppn: array[Page] of Ppn;
  asked: boolean;
  fault_wait: boolean;
  inv_pending: boolean;
  issue_tag: Tag;
  head_tag: Tag;
  lines: array[Tag] of Line;
  issued_spans: SpanCount;
  retired_spans: SpanCount;
  event_held: boolean;
  held_event: Event;

  -- top event queue
  events: array[EventIndex] of Event;
  event_count: EventCount;
  next_seq: Seq;

  -- ring head and domains
  core: CorePhase;
  core_resets: 0..CORE_RESETS;
  ring_resets: 0..RING_RESETS;
  to_core: Request;
  to_ring: Response;
  last_request: Request;

  -- software
  program: Program;
  pushed: DescCount;
  completed: DescCount;
  waiting: boolean;
  expect_index: PushIndex;
  count_at_push: QueueCount;
  pushes_landed: 0..DESCS+1;
  seen_seq: Seq;
  seen_kind: EventKind;
  seen_desc: PushIndex;
  seen_page: Page;
  skip_asked: array[PushIndex] of boolean;

  -- scratchpad checker
  expect_desc: PushIndex;
  expect_span: SpanCount;

procedure ClearRequest();
begin
  to_core.valid := false;
  undefine to_core.access;
  undefine to_core.seq;
  undefine to_core.index;
end;

procedure ClearResponse();
begin
  to_ring.valid := false;
  undefine to_ring.failed;
  undefine to_ring.data_valid;
  undefine to_ring.count;
  undefine to_ring.index;
  undefine to_ring.seq;
  undefine to_ring.kind;
  undefine to_ring.desc;
  undefine to_ring.page;
end;

procedure ResetChannel();
begin
  queued := 0;
  push_index := 0;
  active := false;
  undefine active_desc;
  cursor := 0;
  undefine ahead;
  ahead_count := 0;
  for p: Page do
    tlb_valid[p] := false;
    undefine tlb_ppn[p];
  endfor;
  asked := false;
  fault_wait := false;
  inv_pending := false;
  issue_tag := 0;
  head_tag := 0;
  for t: Tag do
    lines[t].state := TAG_FREE;
    undefine lines[t].desc;
    undefine lines[t].span;
    undefine lines[t].ppn;
  endfor;
  issued_spans := 0;
  retired_spans := 0;
  nofetch := false;
  desc_failed := false;
  desc_skipped := false;
  event_held := false;
  undefine held_event;
  undefine events;
  event_count := 0;
  next_seq := 0;
  expect_desc := 0;
  expect_span := 0;
  pushes_landed := 0;
end;

procedure ResetFarSides();
begin
  request_valid := false;
  undefine request_page;
  answering := false;
  undefine broadcast;
  broadcast_count := 0;
  inv_busy := false;
  undefine inv_page;
  port_inv := false;
  undefine port_inv_page;
  port_rsp := false;
  undefine port_rsp_word;
  for t: Tag do
    memory_busy[t] := false;
  endfor;
end;

procedure StartSoftware();
begin
  program := SW_PUSH;
  pushed := 0;
  completed := 0;
  waiting := false;
  expect_index := 0;
  undefine count_at_push;
  undefine seen_seq;
  undefine seen_kind;
  undefine seen_desc;
  undefine seen_page;
  for d: PushIndex do
    skip_asked[d] := false;
  endfor;
end;

procedure StartAll();
begin
  mapped[0] := true;
  table[0] := 0;
  mapped[1] := false;
  table[1] := 0;
  for p: Page do
    stale_allowed[p] := false;
  endfor;
  remapped := false;
  plain_invalidations := 0;
  read_errors := 0;
  ResetFarSides();
  ResetChannel();
  core := CORE_RUN;
  core_resets := 0;
  ring_resets := 0;
  ClearRequest();
  ClearResponse();
  last_request.valid := false;
  undefine last_request.access;
  undefine last_request.seq;
  undefine last_request.index;
  StartSoftware();
end;

procedure Send(access: Access; seq: Seq);
begin
  to_core.valid := true;
  to_core.access := access;
  if access = ACC_POP then
    to_core.seq := seq;
  else
    undefine to_core.seq;
  endif;
  undefine to_core.index;
  waiting := true;
end;

-- Abandon the tile's lines not yet issued, as a read error does
procedure StopFetching();
begin
  nofetch := true;
  cursor := SPANS;
  undefine ahead;
  ahead_count := 0;
end;

procedure PostBroadcast(kind: BroadcastKind; page: Page; ppn: Ppn; fault: boolean);
begin
  broadcast[broadcast_count].kind := kind;
  broadcast[broadcast_count].page := page;
  if kind = BC_RESPONSE & !fault then
    broadcast[broadcast_count].ppn := ppn;
  else
    undefine broadcast[broadcast_count].ppn;
  endif;
  broadcast[broadcast_count].fault := fault;
  broadcast_count := broadcast_count + 1;
end;

-- Take an invalidation into the port register
procedure AcceptInvalidation(page: Page);
begin
  inv_busy := true;
  inv_page := page;
  port_inv := true;
  port_inv_page := page;
end;

procedure PopBroadcast(index: 0..BROADCAST-1);
begin
  if index = 0 & broadcast_count = 2 then
    broadcast[0] := broadcast[1];
  endif;
  undefine broadcast[broadcast_count - 1];
  broadcast_count := broadcast_count - 1;
end;

procedure PopAhead();
begin
  if ahead_count = 2 then
    ahead[0] := ahead[1];
  endif;
  undefine ahead[ahead_count - 1];
  ahead_count := ahead_count - 1;
end;

function InFlight(): boolean;
begin
  return exists t: Tag do lines[t].state = TAG_FLIGHT endexists;
end;

function PageOf(span: Span): Page;
begin
  return span % PAGES;
end;

function InFlightOrLanded(): boolean;
begin
  return exists t: Tag do lines[t].state != TAG_FREE endexists;
end;

function HeadNew(): boolean;
begin
  return ahead_count > 0 & ahead[0].state = SPAN_NEW;
end;

startstate
begin
  StartAll();
end;

------------------------------------------------------------------
-- Software on the register ring, one access at a time
------------------------------------------------------------------

rule "software pushes a descriptor"
  program = SW_PUSH & !waiting & !to_core.valid & !to_ring.valid
==>
begin
  count_at_push := queued;
  Send(ACC_PUSH, 0);
end;

rule "software reads the oldest event"
  program = SW_INFO & !waiting & !to_core.valid & !to_ring.valid
==>
begin
  Send(ACC_INFO, 0);
end;

rule "software maps the page and resumes"
  program = SW_RESUME & !waiting & !to_core.valid & !to_ring.valid
==>
begin
  mapped[seen_page] := true;
  Send(ACC_RESUME, 0);
end;

-- A skip repeated after a lost response names the same descriptor
rule "software skips the faulting tile"
  (program = SW_RESUME | program = SW_SKIP) & !waiting & !to_core.valid & !to_ring.valid
==>
begin
  skip_asked[seen_desc] := true;
  Send(ACC_SKIP, 0);
  to_core.index := seen_desc;
  program := SW_SKIP;
end;

rule "software pops the event"
  program = SW_POP & !waiting & !to_core.valid & !to_ring.valid
==>
begin
  Send(ACC_POP, seen_seq);
end;

rule "software checks a lost push"
  program = SW_CHECK & !waiting & !to_core.valid & !to_ring.valid
==>
begin
  Send(ACC_STATUS, 0);
end;

rule "software takes a response"
  to_ring.valid & waiting
==>
var
  response: Response;
begin
  response := to_ring;
  ClearResponse();
  waiting := false;
  switch program
  case SW_PUSH:
    if !response.failed then
      pushed := pushed + 1;
      expect_index := (expect_index + 1) % 4;
      if pushed = DESCS then
        program := SW_INFO;
      endif;
    endif;
  case SW_CHECK:
    if !response.failed then
      if CHECK_PUSH_INDEX then
        if response.index != expect_index then
          pushed := pushed + 1;
          expect_index := (expect_index + 1) % 4;
        endif;
      elsif response.count > count_at_push then
        pushed := pushed + 1;
        expect_index := (expect_index + 1) % 4;
      endif;
      if pushed = DESCS then
        program := SW_INFO;
      else
        program := SW_PUSH;
      endif;
    endif;
  case SW_INFO:
    if !response.failed & response.data_valid then
      seen_seq := response.seq;
      seen_kind := response.kind;
      seen_desc := response.desc;
      if response.kind = EV_SKIPPED & !skip_asked[response.desc] then
        error "skipped event for a descriptor that software did not skip";
      endif;
      if response.kind = EV_FAULT then
        seen_page := response.page;
        program := SW_RESUME;
      else
        program := SW_POP;
      endif;
    endif;
  case SW_RESUME, SW_SKIP:
    program := SW_POP;
  case SW_POP:
    if seen_kind != EV_FAULT then
      completed := completed + 1;
    endif;
    undefine seen_seq;
    undefine seen_kind;
    undefine seen_desc;
    undefine seen_page;
    if completed = DESCS then
      program := SW_DONE;
    else
      program := SW_INFO;
    endif;
  else
    error "response with no access outstanding";
  endswitch;
end;

rule "software gets a response it did not ask for"
  to_ring.valid & !waiting
==>
begin
  error "register response with no access outstanding";
end;

rule "software repeats a lost access after its time-out"
  waiting & !to_core.valid & !to_ring.valid
==>
begin
  waiting := false;
  if program = SW_PUSH then
    program := SW_CHECK;
  endif;
end;

rule "software remaps page 0 and invalidates"
  !remapped & !inv_busy & core = CORE_RUN & (INV_WAITS_FOR_PORT -> !port_rsp)
==>
begin
  remapped := true;
  table[0] := 1;
  stale_allowed[0] := true;
  AcceptInvalidation(0);
end;

-- An invalidation with no change of the tables, before the remap, so that a
-- response taken behind it can still wait at the port when the remap's comes
rule "IOMMU invalidates page 0 without a remap"
  !remapped & plain_invalidations < PLAIN_INVALIDATIONS & !inv_busy & core = CORE_RUN
  & (INV_WAITS_FOR_PORT -> !port_rsp)
==>
begin
  plain_invalidations := plain_invalidations + 1;
  AcceptInvalidation(0);
end;

rule "start over"
  program = SW_DONE & !active & queued = 0 & !inv_busy & event_count = 0 & !event_held
==>
begin
  StartAll();
end;

------------------------------------------------------------------
-- Ring head and register bus
------------------------------------------------------------------

rule "core executes a register access"
  to_core.valid & !to_ring.valid & core != CORE_PIN
==>
var
  access: Access;
  seq: Seq;
  index: PushIndex;
begin
  -- Keep the request for a replay only where the replay is modelled
  if !RESET_BOTH_SIDES then
    last_request := to_core;
  endif;
  access := to_core.access;
  undefine seq;
  undefine index;
  if access = ACC_POP then
    seq := to_core.seq;
  elsif access = ACC_SKIP then
    index := to_core.index;
  endif;
  ClearRequest();
  to_ring.valid := true;
  to_ring.failed := false;
  to_ring.data_valid := false;
  if core = CORE_HELD then
    to_ring.failed := true;
  else
    switch access
    case ACC_PUSH:
      if queued = QUEUE then
        to_ring.failed := true;
      else
        queued := queued + 1;
        push_index := (push_index + 1) % 4;
        pushes_landed := pushes_landed + 1;
      endif;
    case ACC_STATUS:
      to_ring.count := queued;
      to_ring.index := push_index;
    case ACC_INFO:
      if event_count > 0 then
        to_ring.data_valid := true;
        to_ring.seq := events[0].seq;
        to_ring.kind := events[0].kind;
        to_ring.desc := events[0].desc;
        if events[0].kind = EV_FAULT then
          to_ring.page := events[0].page;
        endif;
      endif;
    case ACC_POP:
      if event_count > 0 & events[0].seq = seq then
        if event_count = 2 then
          events[0] := events[1];
        endif;
        undefine events[event_count - 1];
        event_count := event_count - 1;
      endif;
    case ACC_RESUME:
      if fault_wait then
        fault_wait := false;
        if !nofetch then
          ahead[0].state := SPAN_NEW;
        endif;
      endif;
    case ACC_SKIP:
      if fault_wait & (active_desc = index | !CHECK_SKIP_INDEX) then
        if !skip_asked[active_desc] then
          error "skip abandoned a tile that software did not skip";
        endif;
        fault_wait := false;
        desc_skipped := true;
        StopFetching();
      endif;
    endswitch;
  endif;
end;

rule "ring reset"
  ring_resets < RING_RESETS
==>
begin
  ring_resets := ring_resets + 1;
  ClearRequest();
  ClearResponse();
  if !RESET_BOTH_SIDES & last_request.valid then
    to_core := last_request;
  endif;
end;

------------------------------------------------------------------
-- Core reset, from the pin to the end of the internal reset
------------------------------------------------------------------

rule "core reset pin falls"
  core = CORE_RUN & core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  core := CORE_PIN;
  ResetFarSides();
  ClearRequest();
  ClearResponse();
end;

rule "core internal reset acts"
  core = CORE_PIN
==>
begin
  core := CORE_HELD;
  ResetChannel();
  remapped := false;
  table[0] := 0;
  stale_allowed[0] := false;
end;

rule "core reset ends"
  core = CORE_HELD & !to_ring.valid & !to_core.valid
==>
begin
  core := CORE_RUN;
  ClearResponse();
  StartSoftware();
end;

------------------------------------------------------------------
-- Channel: walk, translate ahead, issue, land, retire
------------------------------------------------------------------

rule "channel starts a descriptor"
  core = CORE_RUN & !active & queued > 0 & !event_held
==>
begin
  active := true;
  active_desc := (push_index - queued + 4) % 4;
  cursor := 0;
  issued_spans := 0;
  retired_spans := 0;
  nofetch := false;
  desc_failed := false;
  desc_skipped := false;
end;

rule "cursor queues a span"
  core = CORE_RUN & active & cursor < SPANS & ahead_count < AHEAD
==>
begin
  ahead[ahead_count].span := cursor;
  ahead[ahead_count].state := SPAN_NEW;
  undefine ahead[ahead_count].ppn;
  ahead_count := ahead_count + 1;
  cursor := cursor + 1;
end;

rule "micro-TLB hit"
  core = CORE_RUN & HeadNew() & tlb_valid[PageOf(ahead[0].span)]
==>
begin
  ahead[0].state := SPAN_READY;
  ahead[0].ppn := tlb_ppn[PageOf(ahead[0].span)];
end;

rule "channel asks the IOMMU"
  core = CORE_RUN & HeadNew() & !tlb_valid[PageOf(ahead[0].span)] & !asked
==>
begin
  ahead[0].state := SPAN_ASKED;
  asked := true;
  request_valid := true;
  request_page := PageOf(ahead[0].span);
end;

-- A response taken behind the invalidation register waits in the port
rule "IOMMU answers from its tables"
  core = CORE_RUN & request_valid & !port_rsp & (port_inv | broadcast_count < BROADCAST)
==>
begin
  if port_inv then
    port_rsp := true;
    port_rsp_word.kind := BC_RESPONSE;
    port_rsp_word.page := request_page;
    if mapped[request_page] then
      port_rsp_word.ppn := table[request_page];
    else
      undefine port_rsp_word.ppn;
    endif;
    port_rsp_word.fault := !mapped[request_page];
  else
    PostBroadcast(BC_RESPONSE, request_page, table[request_page], !mapped[request_page]);
  endif;
  request_valid := false;
  undefine request_page;
end;

rule "port sends the invalidation"
  core = CORE_RUN & port_inv & broadcast_count < BROADCAST
==>
begin
  PostBroadcast(BC_INVALIDATE, port_inv_page, 0, false);
  port_inv := false;
  undefine port_inv_page;
end;

rule "port sends the waiting response"
  core = CORE_RUN & port_rsp & !port_inv & broadcast_count < BROADCAST
==>
begin
  broadcast[broadcast_count] := port_rsp_word;
  broadcast_count := broadcast_count + 1;
  port_rsp := false;
  undefine port_rsp_word;
end;

ruleset index: 0..BROADCAST-1 do
rule "channel takes a broadcast"
  core = CORE_RUN & index < broadcast_count & (BROADCAST_IN_ORDER -> index = 0)
==>
var
  message: Broadcast;
begin
  message := broadcast[index];
  PopBroadcast(index);
  if message.kind = BC_RESPONSE then
    if !asked then
      error "translation response the channel did not ask for";
    endif;
    asked := false;
    if nofetch then
      -- The descriptor stopped on a read error, so drop the answer
    elsif ahead_count = 0 | ahead[0].state != SPAN_ASKED | PageOf(ahead[0].span) != message.page then
      error "translation response for another span";
    elsif message.fault then
      ahead[0].state := SPAN_FAULTED;
      fault_wait := true;
      if event_held then
        error "second event while one is held";
      endif;
      event_held := true;
      held_event.kind := EV_FAULT;
      held_event.desc := active_desc;
      held_event.page := message.page;
      undefine held_event.seq;
    else
      tlb_valid[message.page] := true;
      tlb_ppn[message.page] := message.ppn;
      ahead[0].state := SPAN_READY;
      ahead[0].ppn := message.ppn;
    endif;
  else
    if inv_pending then
      error "invalidation while one is in progress";
    endif;
    tlb_valid[message.page] := false;
    undefine tlb_ppn[message.page];
    if RETRANSLATE_ON_INVALIDATE then
      for i: AheadIndex do
        if i < ahead_count & PageOf(ahead[i].span) = message.page & ahead[i].state = SPAN_READY then
          ahead[i].state := SPAN_NEW;
          undefine ahead[i].ppn;
        endif;
      endfor;
    endif;
    stale_allowed[message.page] := false;
    inv_pending := true;
  endif;
end;
endruleset;

rule "channel signals the invalidation done"
  core = CORE_RUN & inv_pending & !InFlight()
==>
begin
  inv_pending := false;
  if !inv_busy then
    error "done with no invalidation outstanding";
  endif;
  inv_busy := false;
  undefine inv_page;
end;

rule "channel issues a line"
  core = CORE_RUN & ahead_count > 0 & ahead[0].state = SPAN_READY & !inv_pending
  & lines[issue_tag].state = TAG_FREE & !memory_busy[issue_tag]
==>
var
  page: Page;
begin
  page := PageOf(ahead[0].span);
  if !stale_allowed[page] & ahead[0].ppn != table[page] then
    error "line issued with an old translation";
  endif;
  lines[issue_tag].state := TAG_FLIGHT;
  lines[issue_tag].desc := active_desc;
  lines[issue_tag].span := ahead[0].span;
  lines[issue_tag].ppn := ahead[0].ppn;
  memory_busy[issue_tag] := true;
  issue_tag := (issue_tag + 1) % TAGS;
  issued_spans := issued_spans + 1;
  PopAhead();
end;

ruleset t: Tag do
ruleset bad: boolean do
  rule "memory returns a line"
    core = CORE_RUN & memory_busy[t] & (bad -> read_errors < READ_ERRORS)
  ==>
  begin
    if lines[t].state != TAG_FLIGHT then
      error "read response for a tag with no line in flight";
    endif;
    memory_busy[t] := false;
    lines[t].state := TAG_LANDED;
    -- Stop the walk and issue, and keep any fault wait until RESUME
    if bad then
      read_errors := read_errors + 1;
      desc_failed := true;
      StopFetching();
    endif;
  end;
endruleset;
endruleset;

rule "retire a line that was never fetched"
  core = CORE_RUN & active & nofetch & !fault_wait & !InFlightOrLanded()
  & retired_spans < SPANS & retired_spans = issued_spans
==>
begin
  if expect_span != retired_spans then
    error "unfetched line out of order";
  endif;
  issued_spans := issued_spans + 1;
  retired_spans := retired_spans + 1;
  if expect_span = SPANS - 1 then
    expect_span := 0;
    expect_desc := (expect_desc + 1) % 4;
  else
    expect_span := expect_span + 1;
  endif;
end;

rule "retire the head line"
  core = CORE_RUN & lines[head_tag].state = TAG_LANDED
==>
begin
  if lines[head_tag].desc != expect_desc | lines[head_tag].span != expect_span then
    error "line retired out of order or twice";
  endif;
  lines[head_tag].state := TAG_FREE;
  undefine lines[head_tag].desc;
  undefine lines[head_tag].span;
  undefine lines[head_tag].ppn;
  head_tag := (head_tag + 1) % TAGS;
  retired_spans := retired_spans + 1;
  if expect_span = SPANS - 1 then
    expect_span := 0;
    expect_desc := (expect_desc + 1) % 4;
  else
    expect_span := expect_span + 1;
  endif;
end;

rule "channel ends the descriptor"
  core = CORE_RUN & active & retired_spans = SPANS & !event_held & !asked
==>
begin
  event_held := true;
  held_event.desc := active_desc;
  if desc_failed then
    held_event.kind := EV_ERROR;
  elsif desc_skipped then
    held_event.kind := EV_SKIPPED;
  else
    held_event.kind := EV_DONE;
  endif;
  active := false;
  undefine active_desc;
  queued := queued - 1;
  undefine held_event.page;
  undefine held_event.seq;
end;

rule "event enters the top queue"
  core = CORE_RUN & event_held & event_count < EVENTS
==>
begin
  events[event_count] := held_event;
  events[event_count].seq := next_seq;
  next_seq := (next_seq + 1) % SEQS;
  event_count := event_count + 1;
  event_held := false;
  undefine held_event;
end;

------------------------------------------------------------------
-- Properties
------------------------------------------------------------------

invariant "a tag has one owner"
  forall t: Tag do
    memory_busy[t] -> lines[t].state = TAG_FLIGHT
  endforall;

invariant "at most one translation outstanding"
  (request_valid -> asked)
  & (asked & !nofetch -> ahead_count > 0 & ahead[0].state = SPAN_ASKED);

invariant "no line in flight holds a translation older than a finished invalidation"
  forall t: Tag do
    (lines[t].state = TAG_FLIGHT & !inv_pending & !stale_allowed[PageOf(lines[t].span)])
    -> lines[t].ppn = table[PageOf(lines[t].span)]
  endforall;

invariant "a lost push is never repeated after it landed"
  pushes_landed <= DESCS;

liveness "software finishes its descriptors"
  program = SW_DONE;
