-- SIZES
const
  PORTS: 2;
  WINDOW_DEPTH: 2;
  BATCHES: 3;
  GENERATIONS: 2;
  PLACES: 4;                  -- sequence table
  PAYLOAD_SLOTS: 3;
  STATE_SLOTS: 2;
  CREDIT_LIMIT_MAX: 1;
  CORE_RESETS: 1;

  -- resource-close thresholds, scaled from 64, 64, 16 and 16
  BATCH_LOW: 2;
  PLACE_LOW: 2;
  PAYLOAD_LOW: 1;
  STATE_SLOT_LOW: 1;

  -- rules under test, each flipped by one fault run
  RESOURCE_CLOSES: true;
  FRONT_END_RESET: true;
  GENERATION_COMPARE: true;
  NUMBER_FREED_AT_RETIRE: true;

-- TYPES
type
  Port: scalarset(PORTS);
  BatchNumber: scalarset(BATCHES);
  Generation: 0..GENERATIONS - 1;
  Place: 0..PLACES - 1;       -- 0 is the oldest draw not yet reported
  PlaceCount: 0..PLACES;
  StateSlot: 0..STATE_SLOTS - 1;
  WindowIndex: 0..WINDOW_DEPTH - 1;
  WindowCount: 0..WINDOW_DEPTH;
  QueueIndex: 0..BATCHES - 1;
  QueueCount: 0..BATCHES;
  CreditCount: 0..CREDIT_LIMIT_MAX;
  HeldIndex: 0..CREDIT_LIMIT_MAX - 1;
  Epoch: 0..CORE_RESETS;
  DrawSet: array [Place] of boolean;

  -- state 0 is order-independent, state 1 order-dependent
  StateId: 0..1;

  BatchStatus: enum { FREE, OPEN, CLOSED, ISSUED, COMPLETE };

  Entry: record
    batch: BatchNumber;
    state: StateId;
    slot: StateSlot;
  end;

  CloseRecord: record
    batch: BatchNumber;
    slot: StateSlot;
  end;

  Score: record
    status: BatchStatus;
    generation: Generation;
    port: Port;
    draws: DrawSet;
  end;

  HeldBatch: record
    valid: boolean;
    batch: BatchNumber;
    generation: Generation;
    received: boolean;
    epoch: Epoch;
    draws: DrawSet;
  end;

  Duplicate: record
    valid: boolean;
    port: Port;
    batch: BatchNumber;
    generation: Generation;
    takes: 0..GENERATIONS;
  end;

-- STATE
var
  -- command processor
  processor_has_state: boolean;
  processor_outstanding: PlaceCount;

  -- block
  current_valid: boolean;
  current_state: StateId;
  current_slot: StateSlot;
  window: array [WindowIndex] of Entry;
  open_count: WindowCount;
  close_queue: array [QueueIndex] of CloseRecord;
  close_count: QueueCount;
  scoreboard: array [BatchNumber] of Score;
  sequence: array [Place] of BatchNumber;
  sequence_count: PlaceCount;
  outstanding: array [Port] of CreditCount;
  credit_limit: array [Port] of CreditCount;
  timeout_enabled: boolean;
  draining: boolean;
  epoch: Epoch;

  -- front ends
  held: array [Port] of array [HeldIndex] of HeldBatch;
  duplicate: Duplicate;

  -- checker
  executed: DrawSet;

-- RESOURCE COUNTS
function number_free(b: BatchNumber): boolean;
begin
  return scoreboard[b].status = FREE
       | (!NUMBER_FREED_AT_RETIRE & scoreboard[b].status = COMPLETE);
end;

function free_batches(): 0..BATCHES;
var count: 0..BATCHES;
begin
  count := 0;
  for b: BatchNumber do
    if number_free(b) then count := count + 1; endif;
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

-- cmd_ready
function command_ready(): boolean;
begin
  return !draining
       & sequence_count < PLACES
       & free_batches() > 0
       & payload_free() > 0
       & state_slots_free() > 0;
end;

function resource_low(): boolean;
begin
  return free_batches() < BATCH_LOW
       | PLACES - sequence_count < PLACE_LOW
       | payload_free() < PAYLOAD_LOW
       | state_slots_free() < STATE_SLOT_LOW;
end;

function candidate(i: WindowIndex): boolean;
begin
  if i >= open_count | window[i].state != current_state then return false; endif;
  return current_state = 0 | i = open_count - 1;
end;

-- GENERATIONS
-- A free number's generation only matters against a duplicate or a front end
-- that still names it, so it is set to one value otherwise to keep states few.
procedure settle_generation(b: BatchNumber);
var named: boolean;
begin
  named := duplicate.valid & duplicate.batch = b;
  for p: Port do
    for h: HeldIndex do
      if held[p][h].valid & held[p][h].batch = b then named := true; endif;
    endfor;
  endfor;
  if scoreboard[b].status = FREE & !named then
    scoreboard[b].generation := GENERATIONS - 1;
  endif;
end;

procedure drop_duplicate();
var b: BatchNumber;
begin
  b := duplicate.batch;
  undefine duplicate;
  duplicate.valid := false;
  settle_generation(b);
end;

-- WINDOW
procedure append_close(e: Entry);
begin
  assert close_count < BATCHES "close queue overflow";
  close_queue[close_count].batch := e.batch;
  close_queue[close_count].slot := e.slot;
  close_count := close_count + 1;
  scoreboard[e.batch].status := CLOSED;
end;

procedure close_entry(i: WindowIndex);
begin
  append_close(window[i]);
  for j: WindowIndex do
    if j >= i & j + 1 < open_count then window[j] := window[j + 1]; endif;
  endfor;
  open_count := open_count - 1;
  undefine window[open_count];
end;

procedure close_all();
begin
  while open_count > 0 do close_entry(0); endwhile;
end;

procedure record_draw(b: BatchNumber);
begin
  sequence[sequence_count] := b;
  scoreboard[b].draws[sequence_count] := true;
  sequence_count := sequence_count + 1;
  processor_outstanding := processor_outstanding + 1;
end;

procedure open_entry(b: BatchNumber);
begin
  assert number_free(b) "batch number taken while live";
  for p: Place do
    if p < sequence_count then
      assert sequence[p] != b "batch number taken while a draw still names it";
    endif;
  endfor;
  assert open_count < WINDOW_DEPTH "window overflow";

  scoreboard[b].status := OPEN;
  scoreboard[b].generation := (scoreboard[b].generation + 1) % GENERATIONS;
  undefine scoreboard[b].port;
  for p: Place do scoreboard[b].draws[p] := false; endfor;
  window[open_count].batch := b;
  window[open_count].state := current_state;
  window[open_count].slot := current_slot;
  open_count := open_count + 1;

  -- a duplicate is dropped by the generation compare only while its number
  -- has been taken fewer than GENERATIONS times since
  if duplicate.valid & duplicate.batch = b then
    duplicate.takes := duplicate.takes + 1;
    if duplicate.takes = GENERATIONS then drop_duplicate(); endif;
  endif;
end;

-- Rule 2 closes (a) the youngest candidate that the draw abuts and cannot fit,
-- (b) an order-dependent youngest entry and (c) the oldest entry when the
-- window would stay full.
procedure open_with_closes(b: BatchNumber; a: 0..WINDOW_DEPTH);
var close: array [WindowIndex] of boolean;
var order: array [0..1] of 0..WINDOW_DEPTH;
var youngest: WindowIndex;
var kept: WindowCount;
begin
  for i: WindowIndex do close[i] := false; endfor;
  order[0] := WINDOW_DEPTH;
  order[1] := WINDOW_DEPTH;
  if a < WINDOW_DEPTH then
    close[a] := true;
    order[0] := a;
  endif;
  if open_count > 0 then
    youngest := open_count - 1;
    if window[youngest].state = 1 & !close[youngest] then
      close[youngest] := true;
      if order[0] = WINDOW_DEPTH then order[0] := youngest; else order[1] := youngest; endif;
    endif;
  endif;
  if open_count = WINDOW_DEPTH & order[0] = WINDOW_DEPTH then
    close[0] := true;
    order[0] := 0;
  endif;

  for k: 0..1 do
    if order[k] < WINDOW_DEPTH then append_close(window[order[k]]); endif;
  endfor;
  kept := 0;
  for i: WindowIndex do
    if i < open_count & !close[i] then
      window[kept] := window[i];
      kept := kept + 1;
    endif;
  endfor;
  for i: WindowIndex do
    if i >= kept then undefine window[i]; endif;
  endfor;
  open_count := kept;

  open_entry(b);
  record_draw(b);
end;

-- COMPLETIONS
function completion_matches(p: Port; b: BatchNumber; g: Generation): boolean;
begin
  return scoreboard[b].status = ISSUED
       & scoreboard[b].port = p
       & (!GENERATION_COMPARE | scoreboard[b].generation = g);
end;

procedure take_completion(p: Port; b: BatchNumber);
begin
  scoreboard[b].status := COMPLETE;
  undefine scoreboard[b].port;
  assert outstanding[p] > 0 "credit returned that was never taken";
  outstanding[p] := outstanding[p] - 1;
end;

-- BLOCK RESET
procedure reset_block();
begin
  processor_has_state := false;
  processor_outstanding := 0;
  for p: Place do executed[p] := false; endfor;

  current_valid := false;
  undefine current_state;
  undefine current_slot;
  undefine window;
  open_count := 0;
  undefine close_queue;
  close_count := 0;
  for b: BatchNumber do
    undefine scoreboard[b];
    scoreboard[b].status := FREE;
    scoreboard[b].generation := GENERATIONS - 1;
  endfor;
  undefine sequence;
  sequence_count := 0;
  for p: Port do
    outstanding[p] := 0;
    credit_limit[p] := CREDIT_LIMIT_MAX;
  endfor;
  draining := false;
end;

procedure reset_front_ends();
begin
  for p: Port do
    for h: HeldIndex do undefine held[p][h]; held[p][h].valid := false; endfor;
  endfor;
  undefine duplicate;
  duplicate.valid := false;
end;

-- START
-- CONFIG.idle_timeout is either at its reset value or written to 0 before
-- traffic. Software writes it again after a core reset, so a reset keeps it.
ruleset timeout: boolean do
  startstate "reset"
  begin
    reset_block();
    reset_front_ends();
    timeout_enabled := timeout;
    epoch := 0;
  end;
end;

-- COMMAND PROCESSOR
ruleset s: StateId do
  rule "STATE"
    command_ready()
  ==>
  var chosen: StateSlot;
  begin
    for t: StateSlot do
      if !slot_used(t) then chosen := t; endif;
    endfor;
    current_valid := true;
    current_state := s;
    current_slot := chosen;
    processor_has_state := true;
  end;
end;

ruleset i: WindowIndex do
  rule "DRAW joins"
    processor_has_state & command_ready() & candidate(i)
  ==>
  begin
    record_draw(window[i].batch);
  end;

  rule "DRAW joins and fills"
    processor_has_state & command_ready() & candidate(i)
  ==>
  begin
    record_draw(window[i].batch);
    close_entry(i);
  end;
end;

ruleset b: BatchNumber do
  rule "DRAW opens"
    processor_has_state & command_ready() & number_free(b)
  ==>
  begin
    open_with_closes(b, WINDOW_DEPTH);
  end;

  ruleset a: WindowIndex do
    rule "DRAW opens, cannot fit"
      processor_has_state & command_ready() & number_free(b) & candidate(a)
    ==>
    begin
      open_with_closes(b, a);
    end;
  end;
end;

rule "FLUSH"
  command_ready()
==>
begin
  close_all();
  draining := true;
end;

ruleset p: Port; v: CreditCount do
  rule "CREDIT write"
    credit_limit[p] != v
    & (v > 0 | exists q: Port do q != p & credit_limit[q] > 0 endexists)
  ==>
  begin
    credit_limit[p] := v;
  end;
end;

rule "retire report"
  sequence_count > 0 & scoreboard[sequence[0]].status = COMPLETE
==>
var b: BatchNumber;
var last: boolean;
begin
  b := sequence[0];
  assert processor_outstanding > 0 "retire report with no draw outstanding";
  assert executed[0] "draw reported before a front end ran it";
  assert scoreboard[b].draws[0] "draw reported for a batch that does not hold it";

  -- every place moves down by one
  for p: Place do
    if p + 1 < PLACES then
      executed[p] := executed[p + 1];
      if p + 1 < sequence_count then sequence[p] := sequence[p + 1]; endif;
    endif;
  endfor;
  executed[PLACES - 1] := false;
  sequence_count := sequence_count - 1;
  undefine sequence[sequence_count];
  for c: BatchNumber do
    if scoreboard[c].status != FREE then
      for p: Place do
        if p + 1 < PLACES then scoreboard[c].draws[p] := scoreboard[c].draws[p + 1]; endif;
      endfor;
      scoreboard[c].draws[PLACES - 1] := false;
    endif;
  endfor;
  for q: Port do
    for h: HeldIndex do
      if held[q][h].valid then
        for p: Place do
          if p + 1 < PLACES then held[q][h].draws[p] := held[q][h].draws[p + 1]; endif;
        endfor;
        held[q][h].draws[PLACES - 1] := false;
      endif;
    endfor;
  endfor;
  processor_outstanding := processor_outstanding - 1;

  last := true;
  for p: Place do
    if p < sequence_count & sequence[p] = b then last := false; endif;
  endfor;
  if last then
    scoreboard[b].status := FREE;
    undefine scoreboard[b].port;
    undefine scoreboard[b].draws;
    settle_generation(b);
  endif;
end;

-- BLOCK
rule "resource close"
  RESOURCE_CLOSES & open_count > 0 & resource_low()
==>
begin
  close_entry(0);
end;

rule "idle timeout"
  timeout_enabled & open_count > 0 & !draining
==>
begin
  close_all();
  draining := true;
end;

rule "drain done"
  draining & close_count = 0
  & forall p: Port do forall h: HeldIndex do
      !held[p][h].valid | held[p][h].received
    endforall endforall
==>
begin
  draining := false;
end;

ruleset p: Port do
  rule "issue"
    close_count > 0 & outstanding[p] < credit_limit[p]
  ==>
  var b: BatchNumber;
  var placed: boolean;
  begin
    b := close_queue[0].batch;
    for i: QueueIndex do
      if i + 1 < close_count then close_queue[i] := close_queue[i + 1]; endif;
    endfor;
    close_count := close_count - 1;
    undefine close_queue[close_count];

    scoreboard[b].status := ISSUED;
    scoreboard[b].port := p;
    outstanding[p] := outstanding[p] + 1;

    for h: HeldIndex do
      if held[p][h].valid & held[p][h].batch = b & held[p][h].generation = scoreboard[b].generation then
        error "tag issued while a front end still holds it";
      endif;
    endfor;

    placed := false;
    for h: HeldIndex do
      if !placed & !held[p][h].valid then
        held[p][h].valid := true;
        held[p][h].batch := b;
        held[p][h].generation := scoreboard[b].generation;
        held[p][h].received := false;
        held[p][h].epoch := epoch;
        held[p][h].draws := scoreboard[b].draws;
        placed := true;
      endif;
    endfor;
    assert placed "front end sent a batch beyond its credit";
  end;
end;

-- FRONT ENDS
ruleset p: Port; h: HeldIndex do
  rule "batch beats transferred"
    held[p][h].valid & !held[p][h].received
    & forall k: HeldIndex do
        !(held[p][k].valid & !held[p][k].received & k < h)
      endforall
  ==>
  begin
    held[p][h].received := true;
  end;

  rule "completion"
    held[p][h].valid & held[p][h].received
  ==>
  var b: BatchNumber;
  var g: Generation;
  begin
    b := held[p][h].batch;
    g := held[p][h].generation;
    if held[p][h].epoch = epoch then
      for d: Place do
        if held[p][h].draws[d] then
          assert !executed[d] "draw ran twice";
          executed[d] := true;
        endif;
      endfor;
      assert completion_matches(p, b, g) "completion of a held batch dropped";
      take_completion(p, b);
    else
      if completion_matches(p, b, g) then
        error "completion from before the core reset matched a new tag";
      endif;
    endif;
    undefine held[p][h];
    held[p][h].valid := false;

    -- the front end may send this completion once more, later
    if duplicate.valid then drop_duplicate(); endif;
    duplicate.valid := true;
    duplicate.port := p;
    duplicate.batch := b;
    duplicate.generation := g;
    duplicate.takes := 0;
  end;
end;

rule "duplicate completion"
  duplicate.valid
==>
begin
  if completion_matches(duplicate.port, duplicate.batch, duplicate.generation) then
    error "duplicate completion matched a live batch";
  endif;
  drop_duplicate();
end;

-- CORE RESET
-- Draws not yet reported get no report after a core reset.
rule "core reset"
  epoch < CORE_RESETS
==>
begin
  epoch := epoch + 1;
  reset_block();
  if FRONT_END_RESET then reset_front_ends(); endif;
end;

-- PROPERTIES
invariant "credit limit exceeded"
  forall p: Port do
    outstanding[p] <= CREDIT_LIMIT_MAX
  endforall;

invariant "batch number live twice"
  forall b: BatchNumber do
    (scoreboard[b].status = OPEN)
      = (exists i: WindowIndex do i < open_count & window[i].batch = b endexists)
    & (scoreboard[b].status = CLOSED)
      = (exists i: QueueIndex do i < close_count & close_queue[i].batch = b endexists)
    & forall i: WindowIndex do forall j: WindowIndex do
        i = j | i >= open_count | j >= open_count | window[i].batch != window[j].batch
      endforall endforall
  endforall;

invariant "draw in other than exactly one batch"
  forall p: Place do
    p >= sequence_count
    | (scoreboard[sequence[p]].status != FREE
       & forall b: BatchNumber do
           scoreboard[b].status = FREE
           | scoreboard[b].draws[p] = (b = sequence[p])
         endforall)
  endforall;

invariant "order-dependent entry older than another"
  forall i: WindowIndex do
    i + 1 >= open_count | window[i].state = 0
  endforall;

invariant "command processor and block disagree on outstanding draws"
  processor_outstanding = sequence_count;

liveness "every accepted draw retires"
  processor_outstanding = 0;
