-- SIZES
const
  WINDOW_DEPTH: 2;
  CLOSE_QUEUE: 4;             -- draw lane
  CLOSE_STALL: 2;             -- draws held while more records wait
  RESOURCE_QUEUE: 4;          -- resource lane
  PORTS: 2;
  PORT_BEATS: 4;              -- port queue, bypass and output register
  CREDIT_LIMIT: 1;
  BATCHES: 4;
  PLACES: 4;                  -- sequence table
  PAYLOAD_SLOTS: 3;
  STATE_SLOTS: 3;
  ROOM: 3;                    -- merge cap in count units (4,096)
  TIMEOUT_SETTINGS: 1;        -- 1: CONFIG.idle_timeout is 0 only

  -- low and stall thresholds
  BATCH_LOW: 2;
  PLACE_LOW: 2;
  PLACE_MARGIN: 2;            -- draws held while fewer places are free
  PAYLOAD_LOW: 1;
  STATE_SLOT_LOW: 1;

  -- false for the latency and pressure runs: resources never run out, any
  -- resource may be low in any cycle, and ports are always free unless
  -- BACK_PRESSURE lets them refuse a batch in any cycle
  RESOURCES_MODELLED: true;
  BACK_PRESSURE: true;        -- false: the nine-cycle checks apply
  STATE_BEATS: false;         -- true: any issue may send state beats

  -- resource closes: 2 by two lanes, 1 into the close queue with up to two
  -- records waiting (the rule before the resource lane), 0 none
  RESOURCE_RULE: 2;

  -- The liveness pass takes minutes on the full tables, so only the latency
  -- run makes it. The full run relies on stuttering deadlock detection.
  LIVENESS_CHECK: false;

  -- rules under test, each flipped by one fault run
  NEW_BATCH_STAYS_OPEN: true;
  DOUBLE_CLOSE_QUEUE: true;
  DISPLACE_ORDER_DEPENDENT: true;
  SEPARATE_PORTS: true;       -- false: the resource lane may take the draw lane's port
  DRAW_LANE_FIRST: true;      -- false: the resource lane wins the state table
  STALL_ON_DRAW_LANE: true;   -- false: draws held on both lanes' records
  RESOURCE_ISSUE_IN_DRAIN: true;

  -- Every rule instance costs a guard evaluation, so inputs that a run never
  -- varies get one value. Issue kinds count DESCRIPTOR_ONLY, then WITH_STATE
  -- and PORTS_BLOCKED where the run uses them.
  ISSUE_KINDS: 1 + (STATE_BEATS ? 1 : 0) + (BACK_PRESSURE & !RESOURCES_MODELLED ? 1 : 0);
  LOW_KINDS: RESOURCES_MODELLED ? 1 : 2;

-- TYPES
type
  BatchNumber: scalarset(BATCHES);
  Port: 0..PORTS - 1;
  PortChoice: 0..PORTS;       -- PORTS: no port
  WindowIndex: 0..WINDOW_DEPTH - 1;
  WindowCount: 0..WINDOW_DEPTH;
  TargetChoice: 0..WINDOW_DEPTH;  -- WINDOW_DEPTH: the draw abuts no candidate
  QueueIndex: 0..CLOSE_QUEUE - 1;
  QueueCount: 0..CLOSE_QUEUE;
  LaneIndex: 0..RESOURCE_QUEUE - 1;
  LaneCount: 0..RESOURCE_QUEUE;
  Place: 0..PLACES - 1;
  PlaceCount: 0..PLACES;
  StateSlot: 0..STATE_SLOTS - 1;
  Room: 0..ROOM - 1;
  Count: 1..ROOM;
  BeatCount: 0..PORT_BEATS;
  CreditIndex: 0..CREDIT_LIMIT - 1;
  CreditCount: 0..CREDIT_LIMIT;

  -- state 0 is order-independent, state 1 order-dependent
  StateId: 0..1;

  -- the second STATE beat carries the state in the model
  Beat: enum { NO_BEAT, STATE_LOW, STATE_HIGH_OI, STATE_HIGH_OD, DRAW, FLUSH };
  BatchStatus: enum { FREE, OPEN, WAITING, ISSUED, COMPLETE };
  Issue: enum { DESCRIPTOR_ONLY, WITH_STATE, PORTS_BLOCKED };
  IssueChoice: 0..ISSUE_KINDS - 1;
  LowChoice: 0..LOW_KINDS - 1;            -- 1: a resource is low
  TimeoutChoice: 0..TIMEOUT_SETTINGS - 1; -- 1: the idle timeout fires

  Entry: record
    batch: BatchNumber;
    state: StateId;
    slot: StateSlot;
    room: Room;               -- index count still free below the cap
  end;

  CloseRecord: record
    batch: BatchNumber;
    slot: StateSlot;
    bounded: boolean;         -- closed by a draw, so the nine-cycle bound applies
    waited: 0..2;             -- latency run
  end;

  LaneRecord: record
    batch: BatchNumber;
    slot: StateSlot;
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
  lane: array [LaneIndex] of LaneRecord;
  lane_count: LaneCount;
  port_beats: array [Port] of BeatCount;
  in_flight: array [Port] of array [CreditIndex] of BatchNumber;
  outstanding: array [Port] of CreditCount;

  -- retire unit
  status: array [BatchNumber] of BatchStatus;
  sequence: array [Place] of BatchNumber;
  sequence_count: PlaceCount;
  draw_write_valid: boolean;
  draw_write_batch: BatchNumber;

  -- registered resource flags
  resource_low: boolean;
  place_full: boolean;
  state_empty: boolean;

-- RESOURCE COUNTS
function free_batches(): 0..BATCHES;
var count: 0..BATCHES;
begin
  count := 0;
  for b: BatchNumber do
    if status[b] = FREE then count := count + 1; endif;
  endfor;
  return count;
end;

function payload_free(): 0..PAYLOAD_SLOTS;
begin
  return PAYLOAD_SLOTS - open_count - close_count - lane_count;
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
  for i: LaneIndex do
    if i < lane_count & lane[i].slot = s then return true; endif;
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

function port_eligible(p: Port): boolean;
begin
  if !RESOURCES_MODELLED then return true; endif;
  return outstanding[p] < CREDIT_LIMIT & port_beats[p] + 3 <= PORT_BEATS;
end;

function any_port_eligible(): boolean;
begin
  return exists p: Port do port_eligible(p) endexists;
end;

-- shortest queue first, then the lowest number
function choose_port(excluded: PortChoice): PortChoice;
var best: PortChoice;
begin
  best := PORTS;
  for p: Port do
    if p != excluded & port_eligible(p) then
      if best = PORTS then
        best := p;
      elsif port_beats[p] < port_beats[best] then
        best := p;
      endif;
    endif;
  endfor;
  return best;
end;

-- CLOSE QUEUE AND RESOURCE LANE
procedure append_record(e: Entry; bounded: boolean);
begin
  assert close_count < CLOSE_QUEUE "close queue overflow";
  if RESOURCES_MODELLED then
    close_queue[close_count].batch := e.batch;
    close_queue[close_count].slot := e.slot;
    status[e.batch] := WAITING;
  else
    close_queue[close_count].bounded := bounded;
    close_queue[close_count].waited := 0;
  endif;
  close_count := close_count + 1;
end;

procedure append_lane_record(e: Entry);
begin
  assert lane_count < RESOURCE_QUEUE "resource lane overflow";
  if RESOURCES_MODELLED then
    lane[lane_count].batch := e.batch;
    lane[lane_count].slot := e.slot;
    status[e.batch] := WAITING;
  endif;
  lane_count := lane_count + 1;
end;

procedure send_batch(b: BatchNumber; p: Port);
begin
  assert outstanding[p] < CREDIT_LIMIT "batch issued beyond its port's credit";
  status[b] := ISSUED;
  in_flight[p][outstanding[p]] := b;
  outstanding[p] := outstanding[p] + 1;
end;

procedure write_port(p: Port; state_beats: boolean);
begin
  if state_beats then
    assert port_beats[p] + 3 <= PORT_BEATS "port queue overflow";
    port_beats[p] := port_beats[p] + 3;
  else
    assert port_beats[p] < PORT_BEATS "port queue overflow";
    port_beats[p] := port_beats[p] + 1;
  endif;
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
    closing[i] := false;
  endfor;
  open_count := kept;
end;

-- START
ruleset timeout_setting: 0..TIMEOUT_SETTINGS - 1 do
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
    timeout_enabled := timeout_setting = 1;
    undefine close_queue;
    close_count := 0;
    undefine lane;
    lane_count := 0;
    undefine in_flight;
    for p: Port do
      port_beats[p] := 0;
      outstanding[p] := 0;
    endfor;
    for b: BatchNumber do status[b] := FREE; endfor;
    undefine sequence;
    sequence_count := 0;
    draw_write_valid := false;
    undefine draw_write_batch;
    resource_low := false;
    place_full := false;
    state_empty := false;
  end;
end;

-- CLOCK EDGE
-- One firing is one rising edge of core_clk. Registers take their next values
-- from the values before the edge and from the inputs given here.
procedure clock_edge(offer: Beat; target: TargetChoice; merge_count: Count;
                     issue: Issue; lane_issue: Issue; timeout_fires: boolean;
                     low_input: boolean);
var level: QueueCount;
var lane_level: LaneCount;
var low_before: boolean;
var state_beats: boolean;
var lane_state_beats: boolean;
var lane_wants_state: boolean;
var issued: boolean;
var issue_port: PortChoice;
var lane_issued: boolean;
var lane_port: PortChoice;
var head: BatchNumber;
var chosen: BatchNumber;
var picked: boolean;
var payload_offered: boolean;
var closing: array [WindowIndex] of boolean;
var order: array [0..1] of TargetChoice;
var draw_closes: 0..3;
var joined: TargetChoice;
var youngest: WindowIndex;
var consumed: boolean;
var held: boolean;
var opens: boolean;
var fits: boolean;
var flush_closes: 0..2;
var slot: StateSlot;
var slot_found: boolean;
var last: boolean;
var new_entry: Entry;
var waiting_before: QueueCount;
var slots_free: 0..STATE_SLOTS;
begin
  state_beats := issue = WITH_STATE;
  lane_state_beats := lane_issue = WITH_STATE;
  level := close_count;
  lane_level := lane_count;
  if RESOURCES_MODELLED then
    low_before := resource_low;
  else
    low_before := low_input;
  endif;

  -- the batch number and payload slot on offer were registered at the last edge
  payload_offered := payload_free() > 0 | !RESOURCES_MODELLED;
  picked := !RESOURCES_MODELLED;
  if RESOURCES_MODELLED then
    for b: BatchNumber do
      if !picked & status[b] = FREE then
        chosen := b;
        picked := true;
      endif;
    endfor;
  endif;

  -- ISSUE
  -- Each lane takes its oldest record that was waiting before this edge, and
  -- both choose their ports from the credits and queues before it. The
  -- resource lane takes a port and a state-table cycle that the draw lane
  -- leaves.
  lane_wants_state := lane_level > 0 & lane_state_beats & !state_read_block
                    & (RESOURCE_ISSUE_IN_DRAIN | !(flushing | draining));
  issue_port := choose_port(PORTS);
  issued := level > 0 & issue_port < PORTS & issue != PORTS_BLOCKED
          & !(state_beats & state_read_block)
          & !(state_beats & lane_wants_state & !DRAW_LANE_FIRST);
  if issued & SEPARATE_PORTS then
    lane_port := choose_port(issue_port);
  else
    lane_port := choose_port(PORTS);
  endif;
  lane_issued := lane_level > 0 & lane_port < PORTS & lane_issue != PORTS_BLOCKED
               & !(issued & state_beats)
               & !(lane_state_beats & state_read_block)
               & (RESOURCE_ISSUE_IN_DRAIN | !(flushing | draining));

  -- draw lane
  if issued then
    if RESOURCES_MODELLED then
      send_batch(close_queue[0].batch, issue_port);
    endif;
    for i: QueueIndex do
      if i + 1 < close_count then close_queue[i] := close_queue[i + 1]; endif;
    endfor;
    close_count := close_count - 1;
    undefine close_queue[close_count];
  endif;
  if !RESOURCES_MODELLED then
    for i: QueueIndex do
      if i < close_count & close_queue[i].waited < 2 then
        close_queue[i].waited := close_queue[i].waited + 1;
      endif;
    endfor;
  endif;
  waiting_before := close_count;

  -- resource lane
  if lane_issued then
    if RESOURCES_MODELLED then
      send_batch(lane[0].batch, lane_port);
    endif;
    for i: LaneIndex do
      if i + 1 < lane_count then lane[i] := lane[i + 1]; endif;
    endfor;
    lane_count := lane_count - 1;
    undefine lane[lane_count];
  endif;

  -- PORT OUTPUTS
  -- batK_ready is held at 1, and a beat written at this edge leaves at the next
  if RESOURCES_MODELLED then
    for p: Port do
      if port_beats[p] > 0 then port_beats[p] := port_beats[p] - 1; endif;
    endfor;
    if issued then write_port(issue_port, state_beats); endif;
    if lane_issued then write_port(lane_port, lane_state_beats); endif;
  endif;

  -- STATE TABLE WRITES
  if write_buffer = 2
     | (write_buffer > 0 & !(issued & state_beats) & !(lane_issued & lane_state_beats)) then
    write_buffer := write_buffer - 1;
  endif;

  -- RETIRE
  if RESOURCES_MODELLED then
    if sequence_count > 0 then
      if status[sequence[0]] = COMPLETE then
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
        if last then status[head] := FREE; endif;
      endif;
    endif;
    if draw_write_valid then
      assert sequence_count < PLACES "sequence table overflow";
      sequence[sequence_count] := draw_write_batch;
      sequence_count := sequence_count + 1;
    endif;
  endif;
  if draw_write_valid then
    draw_write_valid := false;
    undefine draw_write_batch;
  endif;

  -- WINDOW
  for i: WindowIndex do closing[i] := false; endfor;
  order[0] := WINDOW_DEPTH;
  order[1] := WINDOW_DEPTH;
  draw_closes := 0;
  joined := WINDOW_DEPTH;
  consumed := false;
  held := false;
  opens := false;

  if flushing then
    -- FLUSH and the timeout close oldest first, as many as the queue takes
    flush_closes := 0;
    for i: WindowIndex do
      if i < open_count & flush_closes < 2 & level + flush_closes < CLOSE_QUEUE then
        closing[i] := true;
        append_record(window[i], false);
        flush_closes := flush_closes + 1;
      endif;
    endfor;
    compact_window(closing);
    if open_count = 0 then
      flushing := false;
      draining := true;
      if ingress = FLUSH then consumed := true; endif;
    endif;

  elsif draining then
    -- beats wait in I1 and the skid buffer

  elsif ingress = STATE_LOW then
    consumed := !state_empty;

  elsif ingress = STATE_HIGH_OI | ingress = STATE_HIGH_OD then
    if RESOURCES_MODELLED then
      slot_found := false;
      for s: StateSlot do
        if !slot_found & !slot_used(s) then
          slot := s;
          slot_found := true;
        endif;
      endfor;
      assert slot_found "STATE taken with no free state slot";
      current_slot := slot;
    endif;
    current_valid := true;
    if ingress = STATE_HIGH_OI then current_state := 0; else current_state := 1; endif;
    assert write_buffer < 2 "state write buffer overflow";
    write_buffer := write_buffer + 1;
    consumed := true;

  elsif ingress = FLUSH then
    flushing := true;

  elsif ingress = DRAW then
    fits := false;
    if target < WINDOW_DEPTH then
      fits := merge_count <= window[target].room;
    endif;

    if place_full | level > CLOSE_STALL
       | (!STALL_ON_DRAW_LANE & level + lane_level > CLOSE_STALL)
       | (!fits & (!picked | !payload_offered)) then
      held := true;

    elsif fits then
      -- rule 1
      window[target].room := window[target].room - merge_count;
      joined := target;
      if RESOURCES_MODELLED then
        draw_write_valid := true;
        draw_write_batch := window[target].batch;
      endif;
      if window[target].room = 0 then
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
        if DISPLACE_ORDER_DEPENDENT & window[youngest].state = 1 & !closing[youngest] then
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
      opens := true;
      consumed := true;
    endif;

    for k: 0..1 do
      if order[k] < WINDOW_DEPTH then
        if k = 0 | DOUBLE_CLOSE_QUEUE then
          append_record(window[order[k]], true);
        elsif RESOURCES_MODELLED then
          -- a one-record queue loses the second close
          status[window[order[k]].batch] := WAITING;
        endif;
      endif;
    endfor;
  endif;

  -- RESOURCE CLOSE
  -- Only the oldest batch closes, and not when the draw joins or closes it.
  if RESOURCE_RULE > 0 & !flushing & !draining & ingress != FLUSH & low_before
     & open_count > 0 & !closing[0] & joined != 0 then
    if RESOURCE_RULE = 1 then
      if waiting_before <= CLOSE_QUEUE - 2
         & (draw_closes = 0 | (draw_closes = 1 & opens & current_state = 1)) then
        append_record(window[0], false);
        closing[0] := true;
      endif;
    elsif window[0].state = 0 then
      if lane_level < RESOURCE_QUEUE then
        append_lane_record(window[0]);
        closing[0] := true;
      endif;
    elsif draw_closes = 0 & level = 0 then
      -- an order-dependent oldest batch is the one open batch
      append_record(window[0], false);
      closing[0] := true;
    endif;
  endif;

  assert draw_closes <= 2 "one draw closed more than two batches";
  if exists i: WindowIndex do closing[i] endexists then
    compact_window(closing);
  endif;

  -- the new batch goes in after the closes, so it never closes in its opening cycle
  if opens then
    assert open_count < WINDOW_DEPTH "window overflow";
    for i: WindowIndex do
      if i < open_count then
        assert window[i].state = 0 "order-dependent batch left open behind a younger one";
      endif;
    endfor;
    new_entry.state := current_state;
    new_entry.room := ROOM - merge_count;
    if RESOURCES_MODELLED then
      new_entry.batch := chosen;
      new_entry.slot := current_slot;
      status[chosen] := OPEN;
      draw_write_valid := true;
      draw_write_batch := chosen;
    endif;
    if !NEW_BATCH_STAYS_OPEN & merge_count = ROOM then
      -- a full new batch closed at once is a third close
      append_record(new_entry, true);
      draw_closes := draw_closes + 1;
      assert draw_closes <= 2 "one draw closed more than two batches";
    else
      window[open_count] := new_entry;
      open_count := open_count + 1;
    endif;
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
  command_ready := skid_count <= 1 & !flushing & !draining & ingress != FLUSH
                 & !(exists i: 0..1 do i < skid_count & skid[i] = FLUSH endexists);

  -- DRAIN END
  if draining & close_count = 0 & lane_count = 0
     & forall p: Port do port_beats[p] = 0 endforall then
    draining := false;
  endif;

  -- RESOURCE FLAGS
  if RESOURCES_MODELLED then
    slots_free := state_slots_free();
    resource_low := free_batches() < BATCH_LOW
                  | PLACES - sequence_count < PLACE_LOW
                  | payload_free() < PAYLOAD_LOW
                  | slots_free < STATE_SLOT_LOW;
    place_full := PLACES - sequence_count < PLACE_MARGIN;
    state_empty := slots_free = 0;
  endif;
  state_read_block := write_buffer = 2;

  -- NINE-CYCLE BOUND
  if !RESOURCES_MODELLED & !BACK_PRESSURE then
    for i: QueueIndex do
      if i < close_count & close_queue[i].bounded then
        assert close_queue[i].waited <= 1 "draw-closed batch waits two cycles in the close queue";
      endif;
    endfor;
    if !flushing & !draining then
      assert waiting_before <= 1 "close queue backlog above one";
    endif;
    assert !held "draw held with no back-pressure";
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

-- Without ports to fill, state beats matter only to the write buffer and to
-- the resource lane, so an issue of either kind is offered only then.
function state_beats_matter(): boolean;
begin
  return STATE_BEATS & (RESOURCES_MODELLED | !DRAW_LANE_FIRST | write_buffer > 0);
end;

function issue_allowed(issue: Issue): boolean;
begin
  if issue = PORTS_BLOCKED then
    return !RESOURCES_MODELLED & BACK_PRESSURE & close_count > 0 & !state_read_block;
  endif;
  if issue = WITH_STATE then
    return STATE_BEATS & close_count > 0 & any_port_eligible()
         & (state_beats_matter() | lane_count > 0);
  endif;
  return true;
end;

-- The lane has no choice left while the draw lane reads the state table.
function lane_issue_allowed(issue: Issue; lane_issue: Issue): boolean;
begin
  if lane_issue = DESCRIPTOR_ONLY then return true; endif;
  if lane_count = 0 | !(RESOURCE_ISSUE_IN_DRAIN | !(flushing | draining)) then return false; endif;
  if DRAW_LANE_FIRST & issue = WITH_STATE & close_count > 0 & !state_read_block then
    return false;
  endif;
  if lane_issue = PORTS_BLOCKED then
    return !RESOURCES_MODELLED & BACK_PRESSURE & !state_read_block;
  endif;
  return any_port_eligible() & state_beats_matter();
end;

function low_allowed(low_input: boolean): boolean;
begin
  return !low_input
       | (!RESOURCES_MODELLED & RESOURCE_RULE > 0 & open_count > 0
          & !flushing & !draining & ingress != FLUSH);
end;

function draw_in_window(): boolean;
begin
  return ingress = DRAW & !flushing & !draining;
end;

function timeout_allowed(timeout_fires: boolean): boolean;
begin
  return !timeout_fires
       | (timeout_enabled & open_count > 0 & !flushing & !draining
          & skid_count = 0 & ingress = NO_BEAT);
end;

function issue_kind(choice: IssueChoice): Issue;
begin
  if choice = 0 then return DESCRIPTOR_ONLY; endif;
  if choice = 1 & STATE_BEATS then return WITH_STATE; endif;
  return PORTS_BLOCKED;
end;

ruleset offer: Beat; issue: IssueChoice; lane_issue: IssueChoice;
        timeout: TimeoutChoice; low: LowChoice do
  rule "clock edge"
    !draw_in_window() & offer_allowed(offer) & issue_allowed(issue_kind(issue))
    & lane_issue_allowed(issue_kind(issue), issue_kind(lane_issue))
    & timeout_allowed(timeout = 1) & low_allowed(low = 1)
  ==>
  begin
    clock_edge(offer, WINDOW_DEPTH, 1, issue_kind(issue), issue_kind(lane_issue),
               timeout = 1, low = 1);
  end;
end;

ruleset target: TargetChoice; merge_count: Count; offer: Beat; issue: IssueChoice;
        lane_issue: IssueChoice; low: LowChoice do
  rule "clock edge, draw in I1"
    draw_in_window() & (target = WINDOW_DEPTH | candidate(target))
    & offer_allowed(offer) & issue_allowed(issue_kind(issue))
    & lane_issue_allowed(issue_kind(issue), issue_kind(lane_issue)) & low_allowed(low = 1)
  ==>
  begin
    clock_edge(offer, target, merge_count, issue_kind(issue), issue_kind(lane_issue),
               false, low = 1);
  end;
end;

-- FRONT ENDS
-- Each front end completes its batches in order, in any cycle after issue.
ruleset p: Port do
  rule "completion"
    RESOURCES_MODELLED & outstanding[p] > 0
  ==>
  begin
    assert status[in_flight[p][0]] = ISSUED "completion of a batch not issued";
    status[in_flight[p][0]] := COMPLETE;
    for k: CreditIndex do
      if k + 1 < outstanding[p] then in_flight[p][k] := in_flight[p][k + 1]; endif;
    endfor;
    outstanding[p] := outstanding[p] - 1;
    undefine in_flight[p][outstanding[p]];
  end;
end;

-- PROPERTIES
invariant "batch number in two places"
  !RESOURCES_MODELLED
  | forall b: BatchNumber do
      (status[b] = OPEN)
        = (exists i: WindowIndex do i < open_count & window[i].batch = b endexists)
      & (status[b] = WAITING)
        = ((exists i: QueueIndex do i < close_count & close_queue[i].batch = b endexists)
           != (exists i: LaneIndex do i < lane_count & lane[i].batch = b endexists))
    endforall;

invariant "draw names a free batch number"
  forall p: Place do
    p >= sequence_count | status[sequence[p]] != FREE
  endforall;

invariant "payload slots over-used"
  !RESOURCES_MODELLED | open_count + close_count + lane_count <= PAYLOAD_SLOTS;

liveness "every accepted draw retires"
  !LIVENESS_CHECK
  | (sequence_count = 0 & !draw_write_valid & open_count = 0 & close_count = 0);

liveness "resource lane drains"
  !LIVENESS_CHECK | lane_count = 0;
