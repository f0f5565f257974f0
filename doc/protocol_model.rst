Protocol models
===============

The merge, issue, completion and retire protocol of Maracal-DBC is checked in
two Murphi models under ``model/murphi/``, with the rumur model checker. The
first model covers the messages between the command processor, the block and
the front ends. The second covers the window and the issue pipeline cycle by
cycle. Both are taken at the smallest sizes at which requests collide, and both
follow the merge and close rules of the interface note (interface.rst, "Merge
and close rules") and the pipeline of the specification (spec.rst,
"Pipeline").

``make model`` builds and runs both, with two threads each and a limit of five
minutes per model. It fails on any error, on a missing result line, and on the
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
draw's abutment and count, whether the issued batch needs state beats, the
idle timeout) and computes every register from the values before the edge. It
contains:

* the two-entry skid buffer with ``cmd_ready`` from a flop, and the I1
  register;
* the window as a list ordered by age, each entry with its state, state slot,
  batch number and remaining room;
* the close queue of four records, which takes up to two records per cycle and
  issues one, with draws held while more than two records wait;
* the state table write buffer of two blocks, which takes the port from a read
  when both entries are full (the RTL refuses a read only when a third block
  arrives as well, which the model does not have);
* two port queues, port choice by shortest queue, and per-port credits;
* batch numbers, the sequence table with its write one cycle after the window,
  payload slots and state slots, with the low and stall flags registered;
* FLUSH and the idle timeout, which close two entries per cycle as the queue
  takes them and then hold the input until the pipeline has drained;
* resource closes on a low resource, with at most one record waiting. The
  model has no aged batches and no close that waits behind more records, so
  its runs do not cover those two rules of the RTL;
* front ends that complete their batches in order, in any cycle after issue.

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
       limit 1, timeout at 0
     - deadlock as a state that can only repeat itself
   * - latency
     - 4
     - no resource runs out, any resource may be low in any cycle, ports
       always take a batch, timeout at 0 and at its reset value
     - nine-cycle bound, ``liveness``
   * - pressure
     - 3
     - as latency, but the ports may refuse every batch in any cycle, timeout
       at 0
     - none

Every run checks that one draw closes at most two batches, that no open
order-dependent batch is older than another open batch, that the close queue,
window, sequence table and state write buffer never overflow, and that a
STATE packet always finds a free slot. The latency run checks the bound in
two ways: a record closed by a draw is never issued later than two edges after
it enters the queue, and outside FLUSH and timeout drains no more than one
record waits over an edge.

Results
-------

From ``make model`` with two threads:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - messages
     - 779,432
     - 36 s
     - no error
   * - window, full
     - 1,274,766
     - 105 s
     - no error
   * - window, latency
     - 89,944
     - 50 s
     - no error
   * - window, pressure
     - 160,929
     - 37 s
     - no error

The window runs take 192 s together. All of them use the resource-close rule
proposed below, not the one in the interface note. From ``make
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
     - 9,972
   * - ``fault_no_generation``
     - messages, completions not compared by generation
     - duplicate completion matched a live batch
     - 22,864
   * - ``fault_number_freed_early``
     - messages, batch number freed at completion
     - batch number taken while a draw still names it
     - 2,223
   * - ``fault_resource_rule_backlog``
     - window latency run, resource-close rule as written
     - close queue backlog above one
     - 99,821
   * - ``fault_resource_rule_overflow``
     - window pressure run, resource-close rule as written
     - close queue overflow
     - 56,973
   * - ``fault_no_resource_rule``
     - window, no resource closes
     - deadlock
     - 26,778
   * - ``fault_new_batch_closes``
     - window, a full new batch closes at once
     - one draw closed more than two batches
     - 233,298
   * - ``fault_single_close_queue``
     - window, one record per cycle into the close queue
     - batch number in two places
     - 134,639
   * - ``fault_no_displace``
     - window, close (b) left out
     - order-dependent batch left open behind a younger one
     - 1,014
   * - ``fault_place_margin``
     - window, draws held only when no place is free
     - sequence table overflow
     - 19,029

We also checked once, with a
temporary assertion, that the latency run reaches a cycle in which a buffered
state write blocks a read; the bound holds there.

What the models leave out
-------------------------

* Hash compare, CRC collisions and the hash match vector. A state is one of two
  values, one order-independent and one order-dependent. Two different blocks
  of one kind therefore look like one state, which only adds merges.
* Instance merges and the merge kind. The window model has the index axis
  only, so the rule that an entry keeps the kind of its first merge is not
  checked. Zero counts are left out.
* Port preference by last state. The model does not know which port holds
  which block, so it lets every issue choose whether state beats follow.
* The nine-cycle bound after the close queue. The latency run has ports that
  always take a batch. That a free port exists for every issue rests on four
  ports and one issue per cycle, and is not checked.
* Pair writes and pair reads of the sequence table, so the model holds draws
  two places before full, where the design holds them four places before.
* Batch-port back-pressure (``batK_ready``) and retire back-pressure
  (``ret_ready``). Back-pressure comes from credits and, in the pressure run,
  from ports that refuse batches.
* Liveness on the full window tables, which took more than three minutes on
  its own. The full run finds deadlocks as states with no change, and the
  latency run and the message model check liveness.
* Core reset, stray completions and generations in the window model, and
  cycles in the message model.

Decisions
---------

Where the specification leaves a choice, the models take the following, and
the testbench and RTL should do the same.

* A resource close takes the oldest open batch that the draw of the same cycle
  does not close or join. This keeps the close independent of the draw's
  choices.
* No beat is accepted from the edge at which the idle count reaches the
  timeout until the drain ends, and the beats accepted before that edge are
  applied ahead of the drain. Every beat behind a beat held in I1 waits in the
  skid buffer, so a FLUSH can not overtake a held draw.
* A FLUSH that finds the window empty still holds the input until the close
  queue and every port queue are empty.
* No resource close is made during a FLUSH or timeout drain, or in the cycle
  in which a FLUSH reaches the window.
* The sequence-table stall margin must cover the write that follows the window
  by one cycle. The fault run shows that holding draws only at zero free places
  overflows the table.
* Draws accepted before a core reset and not yet reported get no report after
  it. The interface note does not say so yet.
* A duplicate completion is dropped only if its batch number has been taken
  fewer than 64 times since the original, because the generation has six bits.
  The interface note does not say so yet.

Findings
--------

**Resource close before a double close breaks the nine-cycle bound**
(serious). The interface note allows a resource close beside a draw close
when no earlier close is waiting. The next draw can then close two batches,
and its second batch waits behind three records. Counterexample from the
latency run (edges counted from reset, window of four, counts in thirds of
4,096):

1. Edges 1 to 4 accept STATE S (order-independent) and draws d0 and d1.
2. Edges 5 to 7: d0, d1 and d2 open A, B and C in state S, each with a count
   of 1. STATE T (order-dependent) is accepted behind them.
3. Edge 10: d3 opens Y in state T. STATE S is accepted again, then d4 and d5.
4. Edge 13: d4 (count 2) abuts A and brings it to exactly 4,096, so A closes.
   A resource is low and the close queue is empty, so the resource close of
   the oldest other batch, B, joins it. The queue holds A and B.
5. Edge 14: A is issued. d5 (count 3) abuts C and does not fit, so it opens N
   and closes C (rule 2a) and Y (rule 2b). The queue holds B, C and Y.
6. Edge 15: B is issued, and C and Y have both waited over an edge. Y is issued
   at edge 17, five edges after d5 was accepted at edge 12, one later than the
   second batch of a plain double close. When Y needs state beats, its last
   beat is valid after edge 10 counted from d5, against the bound of 9.

At full size the same happens when the resource close of an old
order-independent batch (finding R8) falls on a draw that fills another batch,
and the next draw closes two. Testbench case: window holding X, A, E (state S,
order-independent) and Y (state T, order-dependent) with fewer than 64 batch
numbers free, then a draw of S that brings A to 4,096, then a draw of S that
abuts E and does not fit, on a port whose last state is not T. The bound must
hold for Y.

**Resource closes overflow the close queue under back-pressure** (serious).
The interface note allows a resource close in any cycle in which the command
input closes nothing, whatever the queue level. Draws are held while the queue
is nearly full, so under back-pressure every cycle qualifies, and each one adds
a record. Counterexample from the pressure run (window of three, queue of four,
draws held above two):

1. Edges 1 to 9 accept STATE S (order-independent), d0, STATE S again and
   d1 to d4. d0 opens A at edge 5. At edge 7 a resource is low, the input
   closes nothing, and A closes. From edge 8 on, the ports take no batch.
2. Edge 8: d1 opens B. Edge 9: d2 (count 3) cannot fit B, opens C (full, it
   stays open) and closes B. Edge 10: d3 opens D. Edge 11: d4 cannot fit C,
   opens E and closes C. The queue holds A, B and C.
3. Edges 12 and 13: no beat, a resource is low, and D and then E close. The
   fifth record overflows the queue.

At full size the window holds up to 16 batches against a queue of eight.
Testbench case: every credit limit at 0, batches closed until five records
wait, a resource below its threshold (for example ``ret_ready`` low until fewer
than 64 sequence places are free), and open batches left in the window. No
record may be lost.

**Fix used in the models.** A resource close is made only in a cycle that
starts with at most one record in the close queue, and only when the command
input closes nothing or a draw of an order-dependent state closes one batch. A
draw that closes two batches needs an order-independent current state, so a
STATE packet lies between such a draw and any resource close that joined a draw
close, and the backlog stays at one. The level check also keeps resource closes
out of a queue that back-pressure has filled. Steady order-dependent draws
(finding S5) still get their resource close. A steady stream of
order-independent single closes does not, and then waits for the stall at
zero. With this rule all three window runs pass, and with the written rule the
two fault runs above fail.

**Other results.** Without resource closes, both models deadlock as finding R8
describes. In the message model all three batch numbers end up held by an open
order-independent batch with the oldest draw, a completed batch behind it and
another open batch, so the input stalls and nothing closes the old batch. In
the window model the sequence table reaches its stall margin with two
order-independent batches open, a draw waits in I1, and the FLUSH behind it
can never reach the window. Without the front-end reset rule (R9), the first
batch after a core reset gets the tag that a front end still holds. Without
the generation compare, a duplicate completion completes the next batch with
the same number.
