Protocol models
===============

The merge, issue, completion and retire protocol of Maracal-DBC is checked in
two Murphi models under ``model/murphi/``, with the rumur model checker. The
first model covers the messages between the command processor, the block and
the front ends. The second covers the window and the issue pipeline cycle by
cycle. Both are taken at the smallest sizes at which requests collide, and both
follow the merge and close rules of the interface note (Maracal-DBC interface,
"Merge and close rules") and the pipeline of the specification (Maracal-DBC
specification, "Pipeline").

``make model`` builds and runs both, with two threads each and a limit of five
minutes for all runs of one model. It fails on any error, on a missing result line, and on the
time limit. ``make model-faults`` runs each model once with one of its rules
broken, and each such run must stop on the error that names that rule. Neither
target runs in CI. The rumur verifiers are compiled with ``-O2 -mcx16``.

Message model
-------------

``dbc_messages.m`` has no clock. Each rule is one message or one step of one
agent:

* command processor: STATE, DRAW, FLUSH, and writes of ``CREDIT``;
* block: resource close, idle timeout, end of a drain, issue to a port, retire
  report, core reset;
* front ends: transfer of a batch, completion, and a duplicate of the last
  completion.

Merging is left free. A draw may join any candidate, fill it, or open a new
batch with or without a candidate that it abuts and cannot fit, and the block
then applies closes (a), (b) and (c). Resource closes may happen in any step
while a resource is low, because the model has no cycles. The block stalls the
command input while any resource is at zero, as the interface note states.
Sequence places are held by position, so that the oldest draw not yet reported
is always place 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Design
   * - Ports, credit limit per port
     - 2, 1
     - 4, 64
   * - Window
     - 2
     - 16
   * - Batch numbers, generations
     - 3, 2
     - 256, 64
   * - Sequence places
     - 4
     - 512
   * - Payload slots, state slots
     - 3, 2
     - 128, 128
   * - Low thresholds (numbers, places, payload, state)
     - 2, 2, 1, 1
     - 64, 64, 16, 16
   * - States (one order-independent, one order-dependent)
     - 2
     -
   * - Core resets
     - 1
     -

Both idle-timeout settings are explored (disabled, and the reset value). The
model checks:

* ownership: a batch number is taken only when free and named by no draw, it is
  open exactly while it is in the window and closed exactly while it is in the
  close queue, and a tag is never issued while a front end still holds it;
* generations: a duplicate completion never matches a live batch, as long as
  its number has been taken fewer than 64 times since;
* data: every draw is in exactly one batch, runs once, and is reported only
  after a front end has run it;
* order: reports leave in API order, and the command processor and the block
  agree on the draws outstanding;
* credits: a batch goes only to a port below its limit, a front end never
  gets a batch beyond its credit, and a lowered limit recalls nothing;
* a message that the receiver does not expect is an error: a report with no
  draw outstanding, a batch beyond a front end's credit, a completion of a held
  batch that the block drops;
* deadlock: from every state, a state with no draw outstanding can be reached
  (rumur's ``liveness``), with credits at zero, a full sequence table and no
  free batch number among the cases reached.

The core reset clears the block and, by the integration rule of finding R9,
the front ends with it. Draws not yet reported then get no report.

Window model
------------

``dbc_window.m`` fires one rule per rising edge of ``core_clk``. The rule
takes the inputs of that cycle (the beat offered on the command port, the
draw's abutment and count, whether each lane's batch needs state beats, the
idle timeout) and computes every register from the values before the edge. It
contains:

* the two-entry skid buffer with ``cmd_ready`` from a flop, and the I1
  register;
* the window as a list ordered by age, each entry with its state, state slot,
  batch number and remaining room;
* the draw lane: the close queue of four records, which takes up to two
  records per cycle and issues one, with draws held while more than two
  records wait;
* the resource lane: a queue of four records, which takes at most one
  resource close per cycle and issues one record per cycle, oldest first, to
  a port that the draw lane does not take in that cycle and only in a cycle
  in which the draw lane does not read the state table;
* the state table write buffer of two blocks, which takes the port from a read
  when both entries are full (the RTL refuses a read only when a third block
  arrives as well, which the model does not have);
* two port queues, port choice by shortest queue, and per-port credits. Both
  lanes choose their ports from the credits and queue levels before the edge;
* batch numbers, the sequence table with its write one cycle after the window,
  payload slots and state slots, with the low and stall flags registered;
* FLUSH and the idle timeout, which close two entries per cycle as the close
  queue takes them and then hold the input until both lanes and every port
  queue are empty. The resource lane keeps issuing during the drain;
* front ends that complete their batches in order, in any cycle after issue.

A resource close takes the oldest open batch, on a low resource, and never
in a cycle in which the accepted draw joins or closes that batch, nor during
a drain or in the cycle in which a FLUSH reaches the window. An
order-independent batch goes to the resource lane when fewer than four
records were in it at the start of the cycle. An order-dependent batch is
the oldest only when it is the one open batch. It goes to the draw lane, and
only in a cycle in which the draw closes nothing and the close queue was
empty at the start of the cycle.

Counts are in units of a third of the cap (4,096), so a draw has a count of 1,
2 or 3. A count of 3 is a full draw, a merge of 1 into an entry with a room of
2 stays open, and a merge that reaches the cap closes the batch.

The model runs three times:

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Tables and ports
     - Checks added
   * - full
     - 2
     - 4 batch numbers, 4 sequence places (held while fewer than 2 are
       free), 3 payload slots, 3 state slots, 2 ports of 4 beats, credit
       limit 1, batches without state beats, timeout at 0
     - deadlock as a state that can only repeat itself, credit and port
       queue limits with both lanes
   * - latency
     - 4
     - no resource runs out, any resource may be low in any cycle, ports
       always take a batch, either lane may need state beats, timeout at 0
       and at its reset value
     - nine-cycle bound, backlog, no stall, ``liveness``
   * - pressure
     - 2
     - as latency, but the ports may refuse a batch of either lane in any
       cycle, batches without state beats, timeout at 0
     - none

Every run checks that one draw closes at most two batches, that no open
order-dependent batch is older than another open batch, that the close queue,
resource lane, window, sequence table and state write buffer never overflow,
and that a STATE packet always finds a free slot. The full run also checks
that every batch number is in exactly one place (window, close queue or
resource lane) while it is open or waiting, that the payload slots are not
over-used, and that no port gets a batch beyond its credit or its queue room.

The latency run holds the draw lane to the nine-cycle bound. A batch whose
record is issued at the edge after it enters the close queue has its last
beat valid after edge 8, and one issued an edge later after edge 9. The run
checks:

* a record closed by a draw is never issued later than two edges after it
  enters the close queue;
* outside FLUSH and timeout drains, no more than one record waits over an
  edge;
* a draw in I1 is never held, so ``cmd_ready`` falls only for drains;
* from every state, a state with the window and the close queue empty can
  be reached (``every accepted draw retires``), and so can a state with the
  resource lane empty (``resource lane drains``);
* no deadlock, as in every run.

Results
-------

From ``make model`` with two threads, on a build machine shared with other
jobs, so the times vary by about a factor of two with the load:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - messages
     - 779,432
     - 41 s
     - no error
   * - window, full
     - 467,973
     - 25 s
     - no error
   * - window, latency
     - 91,382
     - 42 s
     - no error
   * - window, pressure
     - 112,985
     - 21 s
     - no error

The window runs take 88 s together, of the 300 s limit. Most of the latency
run is the liveness pass. Symmetry reduction is off for the latency and
pressure runs, because they hold no batch numbers. From ``make
model-faults``:

.. list-table::
   :header-rows: 1

   * - Fault run
     - Rule broken
     - Error
     - States
   * - ``fault_no_resource_closes``
     - messages, no resource closes
     - liveness violated
     - 512,232
   * - ``fault_front_ends_kept``
     - messages, front ends not reset with the core
     - tag issued while a front end still holds it
     - 9,461
   * - ``fault_no_generation``
     - messages, completions not compared by generation
     - duplicate completion matched a live batch
     - 21,633
   * - ``fault_number_freed_early``
     - messages, batch number freed at completion
     - batch number taken while a draw still names it
     - 2,911
   * - ``fault_one_lane``
     - window latency run, resource closes into the close queue with up to
       two records waiting, as before the resource lane
     - close queue backlog above one
     - 53,691
   * - ``fault_lane_first``
     - window latency run, the resource lane takes the state table ahead of
       the draw lane
     - draw-closed batch waits two cycles in the close queue
     - 10,869
   * - ``fault_stall_on_both_lanes``
     - window latency run, draws held on the records of both lanes
     - draw held with no back-pressure
     - 22,356
   * - ``fault_lane_stops_in_drain``
     - window latency run, the resource lane stops during drains
     - liveness ``resource lane drains`` violated
     - 91,518
   * - ``fault_shared_port``
     - window, the resource lane may take the draw lane's port
     - batch issued beyond its port's credit
     - 19,436
   * - ``fault_no_resource_rule``
     - window, no resource closes
     - deadlock
     - 18,126
   * - ``fault_new_batch_closes``
     - window, a full new batch closes at once
     - one draw closed more than two batches
     - 87,247
   * - ``fault_single_close_queue``
     - window, one record per cycle into the close queue
     - batch number in two places
     - 81,732
   * - ``fault_no_displace``
     - window, close (b) left out
     - order-dependent batch left open behind a younger one
     - 159
   * - ``fault_place_margin``
     - window, draws held only when no place is free
     - sequence table overflow
     - 20,893

The state counts of the fault runs change a little from run to run, because
two threads race to the first error. ``fault_lane_stops_in_drain`` is
built without deadlock detection, since the stutter check would otherwise
report its trap as a deadlock before the liveness pass names the lane.

We also ran three checks once, each with a temporary change to the model,
and none of them is kept:

* An assertion that a draw-closed record at the head of the close queue is
  never refused (by the state table or by the resource lane) held. The
  resource lane can therefore read the state table whenever the draw lane
  does not, also while a block waits in the write buffer, without costing
  the bound.
* An assertion that only the second record of a double close is issued an
  edge late failed (see "Findings").
* With the order-dependent resource close allowed while records wait in the
  close queue, all three window runs still passed.

What the models leave out
-------------------------

* Hash compare, CRC collisions and the hash match vector. A state is one of two
  values, one order-independent and one order-dependent. Two different blocks
  of one kind therefore look like one state, which only adds merges.
* Instance merges and the merge kind. The window model has the index axis
  only, so the rule that an entry keeps the kind of its first merge is not
  checked. Zero counts are left out.
* Ageing. No entry counts its draws. In the latency and pressure runs a
  resource may be low in any cycle, which closes the oldest batch at any time
  an aged batch could close. That an aged batch takes no draws only removes
  merges, which the free choice of abutment covers already. The full run
  closes batches on its own resource counts only, so aged closes are not in
  it.
* Port preference by last state, and the draw lane's preference for a port
  with a short queue. The model does not know which port holds which block,
  so it lets every issue choose whether state beats follow.
* State beats in the full and pressure runs. Their ports fill by credit
  alone and their write buffer never blocks a read. The latency run covers
  the state table with both lanes. The full run with state beats reached
  1,678,015 states in 215 s, and the pressure run at a window of 3 reached
  360,780 states in 117 s (both measured beside other runs), which together
  with the latency run would pass the limit.
* The resource lane's permission as the specification states it. The model
  lets the resource lane issue beside any draw-lane batch, to any port but
  the one that the draw lane takes, and read the state table in any cycle in
  which the draw lane does not, even while a block waits in the write
  buffer. The RTL issues on the resource lane only with no draw-lane batch or
  beside one with a short matching port, and reads only with the write
  buffer empty. The model therefore allows the resource lane more issues than
  the RTL, so its draw-lane checks hold for the RTL, but its liveness
  property ``resource lane drains`` does not carry over.
* The resource close's wait in a cycle in which the accepted draw closes two
  batches. The model closes for resources in such cycles as well, which only
  adds resource closes, so its checks of the draw lane hold for the RTL. That
  the wait is at most one cycle in six rests on the argument in the
  specification ("Sizes").
* The payload store. Both lanes are assumed to read their payload slots in
  the same cycle.
* The hold of draws until the close queue is empty once it has passed four
  records. The model holds draws while more than two records wait and lets
  them go as soon as the level drops. In the latency run no draw is held at
  all.
* The nine-cycle bound after the close queue. The latency run has ports that
  always take a batch. That a free port exists for every issue rests on four
  ports and at most two issues per cycle, and is not checked.
* Pair writes and pair reads of the sequence table, so the model holds draws
  two places before full, where the design holds them four places before.
* Batch-port back-pressure (``batK_ready``) and retire back-pressure
  (``ret_ready``). Back-pressure comes from credits and, in the pressure run,
  from ports that refuse batches.
* Liveness on the full window tables, which took more than three minutes on
  its own. The full run finds deadlocks as states with no change, and the
  latency run and the message model check liveness.
* The second lane in the message model. It issues every closed batch in close
  order from one queue, so a resource-closed batch that leaves after later
  batches is covered only by the window model's full run, which checks
  ownership and deadlock but takes report order as given.
* Core reset, stray completions and generations in the window model, and
  cycles in the message model.

Decisions
---------

Where the specification leaves a choice, the models take the following, and
the testbench and RTL should do the same.

* A resource close takes only the oldest open batch. When the draw of the same
  cycle joins or closes that batch, no resource close is made in that cycle.
* The resource lane has room when fewer than four records were in it at the
  start of the cycle. A record issued at the same edge does not make room.
* Both lanes choose their ports from the credits and queue levels before the
  edge, so the resource lane must leave out the draw lane's port even when
  that port looks free. The fault run shows that otherwise both take the one
  port with credit.
* A FLUSH or timeout drain ends only when the resource lane is empty as well,
  and the resource lane keeps issuing during the drain. A resource lane that
  stops for the drain leaves the input held for good.
* No beat is accepted from the edge at which the idle count reaches the
  timeout until the drain ends, and the beats accepted before that edge are
  applied ahead of the drain. Every beat behind a beat held in I1 waits in the
  skid buffer, so a FLUSH can not overtake a held draw.
* A FLUSH that finds the window empty still holds the input until the close
  queue and every port queue are empty.
* The sequence-table stall margin must cover the write that follows the window
  by one cycle. The fault run shows that holding draws only at zero free places
  overflows the table.
* Draws accepted before a core reset and not yet reported get no report after
  it.
* A duplicate completion is dropped only if its batch number has been taken
  fewer than 64 times since the original, because the generation has six bits.

Findings
--------

**Resource closes in the close queue break the bound** (serious, the reason
for the resource lane). With the rule before the resource lane, a resource
close may join a close by a draw of an order-dependent state while a
resource is low, with up to two records waiting (six of eight in the
design). Two such draws in a row leave two records waiting. Counterexample from ``fault_one_lane``
(edges counted from reset, window of four, counts in thirds of 4,096):

1. Edges 1 to 4 accept STATE S (order-independent) and draws d0 and d1,
   which open A and B at edges 5 and 6, each with a count of 1.
2. Edges 5 to 9 accept STATE T (order-dependent) and draws d2, d3 and d4. d2
   opens Y at edge 9.
3. Edge 10: d3 (count 3) abuts Y and does not fit, so it opens Y2 and closes
   Y. A resource is low, so A closes beside it. Two records arrive.
4. Edge 11: one record is issued. d4 abuts Y2 and does not fit, so it opens
   Y3 and closes Y2, and B closes beside it. Three records are queued.
5. Edge 12: one is issued and two are left waiting.

With the resource lane the same traffic leaves A and B in the resource lane,
and the draw lane holds one record at a time.

**A single close after a double close is issued an edge late** (minor, no
change). The bound is met with no margin not only by the second batch of a
double close but also by a batch that a draw closes in the next cycle.
Counterexample from the latency run with the temporary assertion:

1. STATE S (order-independent) and d0, which opens A. STATE T
   (order-dependent) and d1, which opens Y.
2. STATE S again. d2 (count 3) abuts A and does not fit, so it opens N with
   no room left and closes A (rule 2a) and Y (rule 2b).
3. d3, accepted in the next cycle, abuts N and does not fit, so it opens N2
   and closes N.
4. A is issued at the edge after its record arrives, Y one edge later, and N
   one edge after that, so N also waits one edge behind Y.

N's last beat is valid after edge 9 counted from d3 when it sends state
beats, as for Y. The backlog stays at one record, so the bound holds.
Testbench case: the traffic above, with the bound asserted for N.

**The order-dependent close needs no empty close queue in the model** (minor,
no change). With the order-dependent resource close allowed while records
wait, no run fails. The batch is the one open batch, so no draw can close
anything in the next cycle, and the record it adds is issued before any
later draw closes a batch. The rule as written is kept, because it only
defers a close that has no bound.

**Other results.** Without resource closes, both models deadlock as finding R8
describes. In the message model all three batch numbers end up held by an open
order-independent batch with the oldest draw, a completed batch behind it and
another open batch, so the input stalls and nothing closes the old batch. In
the window model the sequence table reaches its stall margin with two
order-independent batches open, a draw waits in I1, and the FLUSH behind it
can never reach the window. Without the front-end reset rule (R9), the first
batch after a core reset gets the tag that a front end still holds. Without
the generation compare, a duplicate completion completes the next batch with
the same number. When the resource lane takes the state table ahead of the
draw lane, a draw-closed record waits two edges while the resource lane
reads for two batches in a row. When draws are held on the records of both
lanes, one draw-lane record and two resource-lane records are enough to
hold a draw.
