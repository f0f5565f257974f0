-- SIZES
const
  WINDOW_DEPTH: 3;
  CLOSE_QUEUE: 4;
  CLOSE_STALL: 2;             -- draws held while more records wait
  PORTS: 2;
  PORT_BEATS: 4;              -- port queue, bypass and output register
  CREDIT_LIMIT: 2;
  BATCHES: 5;
  PLACES: 5;                  -- sequence table
  PAYLOAD_SLOTS: 4;
  STATE_SLOTS: 3;
  ROOM: 3;                    -- merge cap in count units (4,096)

  -- low and stall thresholds
  BATCH_LOW: 2;
  PLACE_LOW: 2;
  PLACE_MARGIN: 2;            -- draws held while fewer places are free
  PAYLOAD_LOW: 1;
  STATE_SLOT_LOW: 1;

  -- resource-close rule: 1 as written in the interface, 2 as proposed
  RESOURCE_RULE: 2;

  -- rules under test, each flipped by one fault run
  NEW_BATCH_STAYS_OPEN: true;
  DOUBLE_CLOSE_QUEUE: true;

-- TYPES
type
  BatchNumber: scalarset(BATCHES);
  Port: 0..PORTS - 1;
  WindowIndex: 0..WINDOW_DEPTH - 1;
  WindowCount: 0..WINDOW_DEPTH;
  TargetChoice: 0..WINDOW_DEPTH;
  QueueIndex: 0..CLOSE_QUEUE - 1;
  QueueCount: 0..CLOSE_QUEUE;
  Place: 0..PLACES - 1;
  PlaceCount: 0..PLACES;
  StateSlot: 0..STATE_SLOTS - 1;
  Room: 0..ROOM - 1;
  Count: 1..ROOM;
  BeatCount: 0..PORT_BEATS;
  CreditCount: 0..CREDIT_LIMIT;

  -- state 0 is order-independent, state 1 order-dependent
  StateId: 0..1;

  -- the second STATE beat carries the state in the model
  Beat: enum { NO_BEAT, STATE_LOW, STATE_HIGH_OI, STATE_HIGH_OD, DRAW, FLUSH };
  MergeKind: enum { KIND_NONE, KIND_INDEX, KIND_INSTANCE };
  BatchStatus: enum { FREE, OPEN, WAITING, ISSUED, COMPLETE };

  Entry: record
    batch: BatchNumber;
    state: StateId;
    slot: StateSlot;
    kind: MergeKind;
    index_room: Room;
    instance_room: Room;
  end;

  CloseRecord: record
    batch: BatchNumber;
    slot: StateSlot;
    state: StateId;
    bounded: boolean;         -- closed by a draw, so the nine-cycle bound applies
    waited: 0..2;
  end;

  Score: record
    status: BatchStatus;
    port: Port;
  end;

-- STATE
var
  -- ingress
  skid: array [0..1] of Beat;
  skid_count: 0..2;
  ingress: Beat;              -- I1
  command_ready: boolean;
  high_beat_next: boolean;
  state_sent: boolean;

  -- state unit
  current_valid: boolean;
  current_state: StateId;
  current_slot: StateSlot;
  write_buffer: 0..2;
  state_read_block: boolean;

  -- window
  window: array [WindowIndex] of Entry;
  open_count: WindowCount;
  flushing: boolean;          -- FLUSH or timeout closing entries
  draining: boolean;          -- waiting for the pipeline to empty
  timeout_enabled: boolean;

  -- distributor and ports
  close_queue: array [QueueIndex] of CloseRecord;
  close_count: QueueCount;
  port_beats: array [Port] of BeatCount;
  outstanding: array [Port] of CreditCount;

  -- retire unit
  scoreboard: array [BatchNumber] of Score;
  sequence: array [Place] of BatchNumber;
  sequence_count: PlaceCount;
  draw_write_valid: boolean;
  draw_write_batch: BatchNumber;

  -- registered resource flags
  batch_low: boolean;
  place_low: boolean;
  place_full: boolean;
  payload_low: boolean;
  state_low: boolean;
  state_empty: boolean;

  -- checker
  pressure: boolean;

-- RESOURCE COUNTS
function free_batches(): 0..BATCHES;
var count: 0..BATCHES;
begin
  count := 0;
  for b: BatchNumber do
    if scoreboard[b].status = FREE then count := count + 1; endif;
  endfor;
  return count;
end;

function payload_free(): 0..PAYLOAD_SLOTS;
begin
  return PAYLOAD_SLOTS - open_count - close_count;
end;

function slot_used(s: StateSlot): boolean;
begin
  if current_valid & current_slot = s then return true; endif;
  for i: WindowIndex do
    if i < open_count & window[i].slot = s then return true; endif;
  endfor;
  for i: QueueIndex do
    if i < close_count & close_queue[i].slot = s then return true; endif;
  endfor;
  return false;
end;

function state_slots_free(): 0..STATE_SLOTS;
var count: 0..STATE_SLOTS;
begin
  count := 0;
  for s: StateSlot do
    if !slot_used(s) then count := count + 1; endif;
  endfor;
  return count;
end;

function candidate(i: WindowIndex): boolean;
begin
  if !current_valid | i >= open_count | window[i].state != current_state then return false; endif;
  return current_state = 0 | i = open_count - 1;
end;

function axis_allowed(i: WindowIndex; by_index: boolean): boolean;
begin
  if by_index then return window[i].kind != KIND_INSTANCE; endif;
  return window[i].kind != KIND_INDEX;
end;

function room_on(i: WindowIndex; by_index: boolean): Room;
begin
  if by_index then return window[i].index_room; endif;
  return window[i].instance_room;
end;

function port_eligible(p: Port): boolean;
begin
  return outstanding[p] < CREDIT_LIMIT & port_beats[p] + 3 <= PORT_BEATS;
end;

function any_port_eligible(): boolean;
begin
  return exists p: Port do port_eligible(p) endexists;
end;

-- CLOSE QUEUE
procedure append_record(e: Entry; bounded: boolean);
begin
  assert close_count < CLOSE_QUEUE "close queue overflow";
  close_queue[close_count].batch := e.batch;
  close_queue[close_count].slot := e.slot;
  close_queue[close_count].state := e.state;
  close_queue[close_count].bounded := bounded;
  close_queue[close_count].waited := 0;
  close_count := close_count + 1;
  scoreboard[e.batch].status := WAITING;
end;

procedure compact_window(var closing: array [WindowIndex] of boolean);
var kept: WindowCount;
begin
  kept := 0;
  for i: WindowIndex do
    if i < open_count & !closing[i] then
      window[kept] := window[i];
      kept := kept + 1;
    endif;
  endfor;
  for i: WindowIndex do
    if i >= kept then undefine window[i]; endif;
  endfor;
  open_count := kept;
end;

-- START
ruleset timeout: boolean do
  startstate "reset"
  begin
    undefine skid;
    skid_count := 0;
    ingress := NO_BEAT;
    command_ready := true;
    high_beat_next := false;
    state_sent := false;
    current_valid := false;
    undefine current_state;
    undefine current_slot;
    write_buffer := 0;
    state_read_block := false;
    undefine window;
    open_count := 0;
    flushing := false;
    draining := false;
    timeout_enabled := timeout;
    undefine close_queue;
    close_count := 0;
    for p: Port do
      port_beats[p] := 0;
      outstanding[p] := 0;
    endfor;
    for b: BatchNumber do
      undefine scoreboard[b];
      scoreboard[b].status := FREE;
    endfor;
    undefine sequence;
    sequence_count := 0;
    draw_write_valid := false;
    undefine draw_write_batch;
    batch_low := false;
    place_low := false;
    place_full := false;
    payload_low := false;
    state_low := false;
    state_empty := false;
    pressure := false;
  end;
end;

-- CLOCK EDGE
-- One rule firing is one rising edge of core_clk. Every register takes its
-- next value from the values before the edge and from the inputs chosen here.
procedure clock_edge(offer: Beat; target: TargetChoice; by_index: boolean;
                     merge_count: Count; other_count: Count;
                     state_beats: boolean; timeout_fires: boolean);
var level: QueueCount;
var low_before: boolean;
var issued: boolean;
var closing: array [WindowIndex] of boolean;
var order: array [0..1] of TargetChoice;
var draw_closes: 0..3;
var youngest: WindowIndex;
var consumed: boolean;
var opens: boolean;
var fits: boolean;
var chosen: BatchNumber;
var picked: boolean;
var room: Room;
var flush_closes: 0..2;
var resource_target: TargetChoice;
var slot: StateSlot;
var slot_found: boolean;
var last: boolean;
var head: BatchNumber;
var flush_waiting: boolean;
var waiting_before: QueueCount;
var payload_offered: boolean;
var issue_port: Port;
begin
  level := close_count;
  low_before := batch_low | place_low | payload_low | state_low;

  -- the batch number and payload slot on offer were registered at the last edge
  payload_offered := payload_free() > 0;
  picked := false;
  for b: BatchNumber do
    if !picked & scoreboard[b].status = FREE then
      chosen := b;
      picked := true;
    endif;
  endfor;

  -- ISSUE
  -- The distributor takes the oldest record that was in the queue before this edge.
  issued := false;
  if level > 0 then
    if !any_port_eligible() then
      pressure := true;
    elsif state_beats & state_read_block then
      -- the state table port is taken by a buffered write at this edge
    else
      -- shortest queue, then lowest number
      issue_port := PORTS - 1;
      for p: Port do
        if port_eligible(p) & (!port_eligible(issue_port) | port_beats[p] < port_beats[issue_port]
                               | (port_beats[p] = port_beats[issue_port] & p < issue_port)) then
          issue_port := p;
        endif;
      endfor;
      head := close_queue[0].batch;
      scoreboard[head].status := ISSUED;
      scoreboard[head].port := issue_port;
      outstanding[issue_port] := outstanding[issue_port] + 1;
      for i: QueueIndex do
        if i + 1 < close_count then close_queue[i] := close_queue[i + 1]; endif;
      endfor;
      close_count := close_count - 1;
      undefine close_queue[close_count];
      issued := true;
    endif;
  endif;
  for i: QueueIndex do
    if i < close_count then
      if close_queue[i].waited < 2 then close_queue[i].waited := close_queue[i].waited + 1; endif;
    endif;
  endfor;
  waiting_before := close_count;

  -- PORT OUTPUTS
  for p: Port do
    if port_beats[p] > 0 then port_beats[p] := port_beats[p] - 1; endif;
  endfor;
  if issued then
    if state_beats then
      port_beats[issue_port] := port_beats[issue_port] + 3;
    else
      port_beats[issue_port] := port_beats[issue_port] + 1;
    endif;
  endif;

  -- STATE TABLE WRITES
  if write_buffer = 2 | (write_buffer > 0 & !(issued & state_beats)) then
    write_buffer := write_buffer - 1;
  endif;

  -- RETIRE
  if sequence_count > 0 then
    if scoreboard[sequence[0]].status = COMPLETE then
      head := sequence[0];
      for p: Place do
        if p + 1 < sequence_count then sequence[p] := sequence[p + 1]; endif;
      endfor;
      sequence_count := sequence_count - 1;
      undefine sequence[sequence_count];
      last := true;
      for p: Place do
        if p < sequence_count & sequence[p] = head then last := false; endif;
      endfor;
      if draw_write_valid & draw_write_batch = head then last := false; endif;
      if last then
        undefine scoreboard[head];
        scoreboard[head].status := FREE;
      endif;
    endif;
  endif;
  if draw_write_valid then
    assert sequence_count < PLACES "sequence table overflow";
    sequence[sequence_count] := draw_write_batch;
    sequence_count := sequence_count + 1;
    draw_write_valid := false;
    undefine draw_write_batch;
  endif;

  -- WINDOW
  for i: WindowIndex do closing[i] := false; endfor;
  order[0] := WINDOW_DEPTH;
  order[1] := WINDOW_DEPTH;
  draw_closes := 0;
  consumed := false;
  flush_waiting := false;

  if flushing then
    -- FLUSH and timeout close oldest first, as many as the queue takes
    flush_closes := 0;
    for i: WindowIndex do
      if i < open_count & flush_closes < 2 & level + flush_closes < CLOSE_QUEUE then
        closing[i] := true;
        append_record(window[i], false);
        flush_closes := flush_closes + 1;
      endif;
    endfor;
    compact_window(closing);
    for i: WindowIndex do closing[i] := false; endfor;
    if open_count = 0 then
      flushing := false;
      draining := true;
      if ingress = FLUSH then consumed := true; endif;
    endif;

  elsif draining then
    -- every beat waits in I1 and the skid buffer

  elsif ingress = STATE_LOW then
    consumed := !state_empty;

  elsif ingress = STATE_HIGH_OI | ingress = STATE_HIGH_OD then
    slot_found := false;
    for s: StateSlot do
      if !slot_found & !slot_used(s) then
        slot := s;
        slot_found := true;
      endif;
    endfor;
    assert slot_found "STATE taken with no free state slot";
    current_valid := true;
    if ingress = STATE_HIGH_OI then current_state := 0; else current_state := 1; endif;
    current_slot := slot;
    assert write_buffer < 2 "state write buffer overflow";
    write_buffer := write_buffer + 1;
    consumed := true;

  elsif ingress = FLUSH then
    flushing := true;
    flush_waiting := true;

  elsif ingress = DRAW then
    fits := false;
    if target < WINDOW_DEPTH then
      fits := merge_count <= room_on(target, by_index);
    endif;
    opens := !fits;

    if place_full | level > CLOSE_STALL
       | (opens & (!picked | !payload_offered)) then
      -- held in I1

    elsif fits then
      -- rule 1
      room := room_on(target, by_index) - merge_count;
      if by_index then
        window[target].kind := KIND_INDEX;
        window[target].index_room := room;
        undefine window[target].instance_room;
      else
        window[target].kind := KIND_INSTANCE;
        window[target].instance_room := room;
        undefine window[target].index_room;
      endif;
      draw_write_valid := true;
      draw_write_batch := window[target].batch;
      if room = 0 then
        closing[target] := true;
        order[0] := target;
        draw_closes := 1;
      endif;
      consumed := true;

    else
      -- rule 2
      if target < WINDOW_DEPTH then
        closing[target] := true;
        order[0] := target;
        draw_closes := 1;
      endif;
      if open_count > 0 then
        youngest := open_count - 1;
        if window[youngest].state = 1 & !closing[youngest] then
          closing[youngest] := true;
          order[draw_closes] := youngest;
          draw_closes := draw_closes + 1;
        endif;
      endif;
      if open_count - draw_closes = WINDOW_DEPTH then
        closing[0] := true;
        order[0] := 0;
        draw_closes := 1;
      endif;
      consumed := true;
    endif;

    if consumed then
      for k: 0..1 do
        if order[k] < WINDOW_DEPTH then
          if k = 0 | DOUBLE_CLOSE_QUEUE then
            append_record(window[order[k]], true);
          else
            -- a one-record queue loses the second close
            scoreboard[window[order[k]].batch].status := WAITING;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- RESOURCE CLOSE
  resource_target := WINDOW_DEPTH;
  if !flushing & !draining & !flush_waiting & low_before then
    if RESOURCE_RULE = 1 then
      if draw_closes = 0 | (draw_closes = 1 & level = 0) then
        for i: WindowIndex do
          if resource_target = WINDOW_DEPTH & i < open_count & !closing[i] then resource_target := i; endif;
        endfor;
      endif;
    else
      if level <= 1 & (draw_closes = 0 | (draw_closes = 1 & current_valid & current_state = 1)) then
        for i: WindowIndex do
          if resource_target = WINDOW_DEPTH & i < open_count & !closing[i] then resource_target := i; endif;
        endfor;
      endif;
    endif;
  endif;
  if resource_target < WINDOW_DEPTH then
    append_record(window[resource_target], false);
    closing[resource_target] := true;
  endif;

  assert draw_closes <= 2 "one draw closed more than two batches";

  -- the new entry goes in after the closes, so it never closes in its opening cycle
  if ingress = DRAW & consumed & opens then
    compact_window(closing);
    assert open_count < WINDOW_DEPTH "window overflow";
    for i: WindowIndex do
      if i < open_count then
        assert window[i].state = 0 "order-dependent batch left open behind a younger one";
      endif;
    endfor;
    window[open_count].batch := chosen;
    window[open_count].state := current_state;
    window[open_count].slot := current_slot;
    window[open_count].kind := KIND_NONE;
    if by_index then
      window[open_count].index_room := ROOM - merge_count;
      window[open_count].instance_room := ROOM - other_count;
    else
      window[open_count].instance_room := ROOM - merge_count;
      window[open_count].index_room := ROOM - other_count;
    endif;
    scoreboard[chosen].status := OPEN;
    open_count := open_count + 1;
    draw_write_valid := true;
    draw_write_batch := chosen;
    if !NEW_BATCH_STAYS_OPEN & merge_count = ROOM then
      -- a full new batch closed at once would be a third close
      append_record(window[open_count - 1], true);
      draw_closes := draw_closes + 1;
      assert draw_closes <= 2 "one draw closed more than two batches";
      undefine window[open_count - 1];
      open_count := open_count - 1;
    endif;
  else
    compact_window(closing);
  endif;

  if timeout_fires then
    flushing := true;
  endif;

  -- INGRESS
  if consumed | ingress = NO_BEAT then
    if skid_count > 0 then
      ingress := skid[0];
      if skid_count = 2 then
        skid[0] := skid[1];
        undefine skid[1];
      else
        undefine skid[0];
      endif;
      skid_count := skid_count - 1;
    else
      ingress := NO_BEAT;
    endif;
  endif;
  if command_ready & offer != NO_BEAT then
    high_beat_next := offer = STATE_LOW;
    if offer = STATE_LOW then state_sent := true; endif;
    skid[skid_count] := offer;
    skid_count := skid_count + 1;
  endif;
  command_ready := skid_count <= 1 & !flushing & !draining
                 & !(exists i: 0..1 do i < skid_count & skid[i] = FLUSH endexists)
                 & ingress != FLUSH;

  -- DRAIN END
  if draining & close_count = 0 & forall p: Port do port_beats[p] = 0 endforall then
    draining := false;
    pressure := false;
  endif;

  -- RESOURCE FLAGS
  batch_low := free_batches() < BATCH_LOW;
  place_low := PLACES - sequence_count < PLACE_LOW;
  place_full := PLACES - sequence_count < PLACE_MARGIN;
  payload_low := payload_free() < PAYLOAD_LOW;
  state_low := state_slots_free() < STATE_SLOT_LOW;
  state_empty := state_slots_free() = 0;
  state_read_block := write_buffer = 2;

  -- BOUND CHECKS
  if !pressure then
    for i: QueueIndex do
      if i < close_count & close_queue[i].bounded then
        assert close_queue[i].waited <= 1 "draw-closed batch waits two cycles in the close queue";
      endif;
    endfor;
    if !flushing & !draining then
      assert waiting_before <= 1 "close queue backlog above one";
    endif;
  endif;
end;

-- The guards keep one choice for every input that has no effect in this state.
function offer_allowed(offer: Beat): boolean;
begin
  if offer = NO_BEAT then return true; endif;
  if !command_ready then return false; endif;
  if high_beat_next then return offer = STATE_HIGH_OI | offer = STATE_HIGH_OD; endif;
  if offer = STATE_HIGH_OI | offer = STATE_HIGH_OD then return false; endif;
  return offer != DRAW | state_sent;
end;

function issue_allowed(state_beats: boolean): boolean;
begin
  return !state_beats | (close_count > 0 & any_port_eligible());
end;

function window_idle(): boolean;
begin
  return ingress != DRAW | flushing | draining;
end;

function timeout_allowed(timeout_fires: boolean): boolean;
begin
  return !timeout_fires
       | (timeout_enabled & open_count > 0 & !flushing & !draining
          & skid_count = 0 & ingress = NO_BEAT);
end;

function draw_allowed(target: TargetChoice; by_index: boolean;
                      merge_count: Count; other_count: Count): boolean;
begin
  if target = WINDOW_DEPTH then return by_index; endif;
  if !candidate(target) | !axis_allowed(target, by_index) then return false; endif;
  return other_count = 1 | merge_count > room_on(target, by_index);
end;

ruleset offer: Beat; state_beats: boolean; timeout_fires: boolean do
  rule "clock edge"
    window_idle() & offer_allowed(offer) & issue_allowed(state_beats)
    & timeout_allowed(timeout_fires)
  ==>
  begin
    clock_edge(offer, WINDOW_DEPTH, true, 1, 1, state_beats, timeout_fires);
  end;
end;

ruleset target: TargetChoice; by_index: boolean; merge_count: Count; other_count: Count;
        offer: Beat; state_beats: boolean do
  rule "clock edge, draw in I1"
    !window_idle() & draw_allowed(target, by_index, merge_count, other_count)
    & offer_allowed(offer) & issue_allowed(state_beats)
  ==>
  begin
    clock_edge(offer, target, by_index, merge_count, other_count, state_beats, false);
  end;
end;

-- FRONT ENDS
-- A completion may arrive in any cycle after the batch is issued.
ruleset b: BatchNumber do
  rule "completion"
    scoreboard[b].status = ISSUED
  ==>
  begin
    assert outstanding[scoreboard[b].port] > 0 "credit returned that was never taken";
    outstanding[scoreboard[b].port] := outstanding[scoreboard[b].port] - 1;
    scoreboard[b].status := COMPLETE;
    undefine scoreboard[b].port;
  end;
end;

-- PROPERTIES
invariant "credit limit exceeded"
  forall p: Port do outstanding[p] <= CREDIT_LIMIT endforall;

invariant "batch number in two places"
  forall b: BatchNumber do
    (scoreboard[b].status = OPEN)
      = (exists i: WindowIndex do i < open_count & window[i].batch = b endexists)
    & (scoreboard[b].status = WAITING)
      = (exists i: QueueIndex do i < close_count & close_queue[i].batch = b endexists)
  endforall;

invariant "draw names a free batch number"
  forall p: Place do
    p >= sequence_count | scoreboard[sequence[p]].status != FREE
  endforall;

invariant "payload slots over-used"
  open_count + close_count <= PAYLOAD_SLOTS;

liveness "every accepted draw retires"
  sequence_count = 0 & !draw_write_valid & open_count = 0;
