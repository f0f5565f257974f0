Maracal-DBC interface
=====================

This note is what the command processor, the four geometry front ends and the
configuration master see of the block. It is written so that a testbench can be
built from it alone. Internal structure is in the specification (spec.rst).

Ports
-----

All core_clk ports are sampled and driven on the rising edge of core_clk. The
register port is on cfg_clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 1176 ps (850 MHz)
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 5 ns, asynchronous to core_clk
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - core_clk
     - command handshake
   * - ``cmd_type``
     - in
     - 8
     - core_clk
     - beat type and flags
   * - ``cmd_data``
     - in
     - 128
     - core_clk
     - beat payload
   * - ``batK_valid``, ``batK_ready``
     - out, in
     - 1, 1
     - core_clk
     - batch port K (K = 0 to 3) handshake
   * - ``batK_data``
     - out
     - 128
     - core_clk
     - batch beat
   * - ``batK_tag``
     - out
     - 16
     - core_clk
     - tag of the batch that the beat belongs to
   * - ``cplK_valid``
     - in
     - 1
     - core_clk
     - completion from front end K, no ready
   * - ``cplK_tag``
     - in
     - 16
     - core_clk
     - tag of the completed batch
   * - ``ret_valid``, ``ret_ready``
     - out, in
     - 1, 1
     - core_clk
     - retire handshake
   * - ``ret_data``
     - out
     - 24
     - core_clk
     - ``draw_id`` of the retired draw
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - cfg_clk
     - four-phase register handshake
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - register word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - cfg_clk
     - write and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains, 15 on core_clk and 1 on cfg_clk

A valid/ready transfer happens at a rising edge where both are 1. A valid is
never held back to wait for ready, and valid-side signals are held while
valid is 1 and ready is 0. ``cmd_ready`` may fall in any
cycle without a transfer. Every output leaves a flop, so no output depends
combinationally on an input.

Command input
-------------

Beat types
~~~~~~~~~~

``cmd_type[3:0]`` is the code. ``cmd_type[4]`` is the order-independent flag of
a STATE beat and is ignored on other codes. ``cmd_type[7:5]`` is reserved and
ignored.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Beats
     - Meaning
   * - 0x1
     - STATE
     - 2
     - sets the current pipeline state
   * - 0x2
     - DRAW
     - 1
     - one draw in the current state
   * - 0x3
     - FLUSH
     - 1
     - closes every open batch
   * - other
     - unknown
     - 1
     - accepted and dropped

An unknown beat is accepted like any other, has no further effect, increments
``UNKNOWN_COUNT`` and sets ``STATUS.unknown_type``.

STATE packet
~~~~~~~~~~~~

A STATE packet is two beats. The first carries block bits [127:0] and the
second bits [255:128]. The beat accepted after a first STATE beat is always
taken as the second half, whatever its type field, and its flag bit is ignored.
If its code is not STATE, ``STATUS.state_split`` is set. The flag of the first
beat gives the state's order-independent property.

A state's identity is its 256-bit block together with its order-independent
flag. The block compares states by a 48-bit CRC of the block (spec.rst, "State
unit") and the flag, so two different blocks with equal CRC are taken as one
state. The testbench must not use such pairs.

The new state becomes current when its second beat is accepted. A draw accepted
before any STATE packet since reset is dropped, increments ``NOSTATE_COUNT`` and
sets ``STATUS.draw_without_state``. It gets no retire report.

DRAW beat
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - ``first_index``
   * - [47:32]
     - ``index_count``
   * - [79:48]
     - ``first_instance``
   * - [95:80]
     - ``instance_count``
   * - [119:96]
     - ``draw_id``
   * - [127:120]
     - reserved, ignored

The index range of a draw is ``first_index`` to ``first_index + index_count``
(end exclusive), and likewise for instances. End values wrap modulo 2^32. Zero
counts are legal and are handled by the same rules.

Merge and close rules
---------------------

The block keeps up to ``WINDOW_DEPTH`` open batches (16 in this release). Each
open batch has a state, a merge kind (none, index or instance), an index range,
an instance range, and an age. The youngest batch is the one opened last.
Merging never changes age.

Joining a batch
~~~~~~~~~~~~~~~

For a draw D in the current state S, a batch E is a *candidate* when E's state
is S, E is not aged (see "Resource closes"), and, if S is order-dependent, E is
the youngest open batch.

D *abuts* candidate E by index when E's kind is none or index, D's
``first_index`` equals E's index end, and D's instance range equals E's. D
abuts by instance when E's kind is none or instance, D's ``first_instance``
equals E's instance end, and D's index range equals E's. Where both hold,
index abutment is taken.

D *fits* E when the merged count on the abutting axis (E's index count plus D's
for an index merge, the instance counts for an instance merge) is at most 4,096.

1. If some candidate is abutted and fitted, D joins the youngest such batch.
   The batch's count on that axis grows by D's count, its end moves to D's end,
   and its kind becomes the abutting axis. If the merged count is exactly
   4,096, the batch closes in this cycle.
2. Otherwise D opens a new batch N with D's ranges and kind none, and the
   following batches close in this cycle:

   a. the youngest candidate that D abuts but does not fit, if any;
   b. the youngest open batch before D, if it is order-dependent;
   c. the oldest open batch, if after (a) and (b) the window has no free
      entry.

   N never closes in the cycle that opens it, even when its count is 4,096 or
   more. A batch with no room left closes later by one of the other rules.

So one draw closes at most two batches, and only when it opens a new one.
Closing (b) is what keeps order-dependent work in order: an order-dependent
batch can never grow once a younger batch opens.

Other closes
~~~~~~~~~~~~

* FLUSH closes every open batch. After a FLUSH is accepted, ``cmd_ready`` stays
  0 until every closed batch has been issued and every batch port's queue is
  empty (all beats transferred). With every port ready, it takes at most
  ``WINDOW_DEPTH`` + 16 cycles from the FLUSH until ``cmd_ready`` is 1 again,
  and longer under back-pressure.
* Idle timeout: the block counts the edges at which no beat is accepted at
  the command port, stalled cycles included. Beats of an unknown code and
  draws dropped for lack of a state do not restart the idle timer. When
  ``CONFIG.idle_timeout`` is T (not 0), at least one batch is open or a
  draw has been accepted into the block, and the count reaches T,
  ``cmd_ready`` is 0 from that edge on. The beats accepted before that edge
  are applied first, then every open batch closes as on FLUSH, and no beat is
  accepted until the drain ends. With a beat accepted at edge e and none at
  edges e+1 to e+T, ``cmd_ready`` is 0 after edge e+T. A beat held in the
  block by a stall is applied once the close queue has room for its closes,
  and the drain closes batches as fast as the close queue takes them. With
  every port out of credit the close queue can stay full (eight records),
  and the batches behind it then stay open, and in ``OPEN_COUNT``, until
  credit returns.
* Resource closes: a batch is *aged* once 64 more draws, dropped ones aside,
  have been accepted after its first draw, counted in acceptance order. The
  64th draw after the first can still join it. An aged batch takes no more
  draws, so a draw that would join it opens a new batch by rule 2 instead. The
  oldest open batch closes when it is aged, or when fewer than 64 batch
  numbers, 64 sequence-table places, 16 payload slots or 16 state slots are
  free. At most one such close happens per cycle, never during a FLUSH or
  timeout drain, and never in a cycle in which the accepted draw joins or
  closes the oldest batch. An order-independent batch closed this way goes to
  the resource lane (see "Issue"), which holds up to four closed batches. No
  such close happens while the lane holds four, counting a batch closed this
  way in the cycle before, nor in a cycle in which the accepted draw closes
  two batches. An order-dependent
  batch is the oldest only when it is the one open batch. It closes this way
  only in a cycle with no other close and no closed batch waiting for the draw
  lane, and is issued by the draw lane. Whether an aged oldest batch, or the
  oldest batch while a resource is below its threshold, left by a resource
  close or by rule 2c is not visible at the ports, so such a batch is taken as
  resource-closed for the latency bound and for order.

Stalls
~~~~~~

``cmd_ready`` is 0 during reset, during a FLUSH or timeout drain, and while any
of these holds:

* no sequence-table place is free (512 places, one per draw from acceptance to
  retire);
* no batch number (256), payload slot (128) or state slot (128) is free;
* the close queue has passed four waiting records, and after that until it is
  empty, which happens only when ports are back-pressured or out of credit.

A stall takes effect up to two cycles late. Beats accepted meanwhile wait in
the block, and reports already read from the sequence table wait for
``ret_ready``. A stall never drops or reorders beats.

Once every port has been ready, with credit available and completions
returned within 40 cycles, for 100 cycles, ``cmd_ready`` stays 1 except for
FLUSH and timeout drains, so one beat is accepted per cycle at every
``WINDOW_DEPTH`` from 16 to 48. Aged batches
close 64 draws after their first draw and leave by the resource lane beside
the draw closes, which keeps the draws and batch numbers in use far below the
limits.

Batch ports
-----------

Issue
~~~~~

Closed batches are issued by two lanes, each at most one batch per cycle.
The draw lane issues, in close order, the batches closed by draws, by FLUSH,
by the idle timeout and by the resource close of an order-dependent batch.
When one draw closes two batches, (a) is issued before (b) and (c). The
resource lane issues the other resource closes, oldest first, in cycles in
which the draw lane has no batch, or has one that goes to a matching port
with a short queue, and then takes another port. A resource-closed batch can
therefore leave after batches closed later, also on the same port.

A batch goes to a port whose outstanding batch count is below its credit
limit and whose queue has room, and the two lanes never issue to one port in
the same cycle. The choice among such ports is free for the testbench. For a
draw-lane batch the block prefers a port whose last state equals the batch's
state and whose queue holds at most two beats, then any port whose queue
holds at most two beats, then a port with the batch's state. Among equals it
takes the port with the shortest queue, then the lowest port number. The
resource lane prefers a port with the batch's state, then the shortest queue.

Beats
~~~~~

Each batch leaves its port as one descriptor beat, followed by two state beats
when the state last sent on that port differs from the batch's state (or no
state has been sent on the port since the core reset). The beats of one batch
leave in consecutive transfers on that port, with no other batch's beat between
them. ``batK_tag`` carries the batch's tag with every beat of the batch.

Descriptor beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - ``first_index`` of the batch
   * - [47:32]
     - ``index_count``, merged total
   * - [79:48]
     - ``first_instance`` of the batch
   * - [95:80]
     - ``instance_count``, merged total
   * - [111:96]
     - tag (equal to ``batK_tag``)
   * - [112]
     - state beats follow
   * - [113]
     - order-independent state
   * - [115:114]
     - merge kind: 0 none, 1 index, 2 instance
   * - [127:116]
     - 0

State beats: the first carries block bits [127:0], the second bits [255:128].

Tag
~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - batch number
   * - [9:8]
     - port number
   * - [15:10]
     - generation

A batch number is taken when a batch opens and freed when the last of its draws
retires. The generation of a batch number counts up by one (modulo 64) each
time the number is taken. The first take of each batch number after a core
reset has generation 0.

Latency bound
~~~~~~~~~~~~~

Count rising edges of core_clk from the edge that accepts the draw that closes
a batch (edge 0). With every ``batK_ready`` and ``ret_ready`` held at 1,
credit available on every port and completions returned within 40 cycles, the
batch's last beat is valid on its port after an edge no later than edge 9. The
bound applies once these conditions have held for 100 cycles. Batches closed
by FLUSH, the idle timeout or a resource close have no bound, but the first
draw accepted after a FLUSH or timeout drain is again held to it.

Completions
-----------

A front end signals a finished batch by ``cplK_valid`` for one cycle with the
batch's tag. Completions are taken every cycle on all four ports at once. A
completion is valid when its tag's port field is K, the batch number is issued
and not yet completed, it was issued on port K, and the generation matches.
Any other completion (stray, duplicate, wrong port or old generation) is
dropped, increments ``STRAY_COUNT`` and sets ``STATUS.stray_completion``.
A duplicate or late completion is recognised only while its batch number
has been taken fewer than 64 times since, because the generation has six
bits.

Each valid completion returns one credit to port K.

Retire reports
--------------

Every accepted draw, apart from dropped ones, produces exactly one retire
report, its ``draw_id`` on ``ret_data``, in the order the draws were accepted.
A draw's report is never valid before the second edge after the completion of
its batch is sampled. Reports move at up to one per cycle.

Register port
-------------

Handshake
~~~~~~~~~

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable while ``reg_req`` is 1.
2. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may start the next access in the
   cycle after it sees ``reg_ack`` at 0.

Accesses to cfg registers take a few cfg_clk cycles. Accesses to core registers
cross to core_clk and back and take up to about 8 cfg_clk cycles. A write of
``CONFIG`` or ``CREDIT`` is acknowledged once the core domain has applied it.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - cfg
     - RO
     - 0x4D444243
     - block identifier
   * - 0x01
     - ``PARAM``
     - cfg
     - RO
     - ``WINDOW_DEPTH``
     - [7:0] window depth
   * - 0x02
     - ``CONFIG``
     - cfg, applied to core
     - RW
     - 0x00000040
     - [15:0] ``idle_timeout`` in core_clk cycles, 0 disables; bits [31:16]
       read 0 and ignore writes
   * - 0x03
     - ``CREDIT``
     - cfg, applied to core
     - RW
     - 0x40404040
     - [8K+6:8K] credit limit of port K; 0 stops issue to the port, values
       above 64 act as 64; other bits read 0
   * - 0x04
     - ``STATUS``
     - core
     - RO, W1C
     - 0
     - [0] ``unknown_type``, [1] ``stray_completion``,
       [2] ``draw_without_state``, [3] ``state_split``; sticky, a 1 written
       clears the bit
   * - 0x05
     - ``UNKNOWN_COUNT``
     - core
     - RO
     - 0
     - [15:0] unknown beats, saturating
   * - 0x06
     - ``STRAY_COUNT``
     - core
     - RO
     - 0
     - [15:0] dropped completions, saturating
   * - 0x07
     - ``NOSTATE_COUNT``
     - core
     - RO
     - 0
     - [15:0] draws dropped for lack of a state, saturating
   * - 0x08
     - ``DRAW_COUNT``
     - core
     - RO
     - 0
     - [31:0] draws accepted into batches, wrapping
   * - 0x09
     - ``BATCH_COUNT``
     - core
     - RO
     - 0
     - [31:0] batches issued, wrapping
   * - 0x0A
     - ``OPEN_COUNT``
     - core
     - RO
     - 0
     - [7:0] open batches; during a FLUSH or timeout drain it falls by up to
       two per cycle

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A register write and traffic in the same cycle: ``CONFIG`` and ``CREDIT``
  take effect in the core from one core_clk edge, which is free for the
  testbench within the access. A lowered credit limit stops new issue to the
  port and never recalls an issued batch.
* A ``STATUS`` write and a new error in the same cycle: the new error wins and
  its bit stays set.
* A counter read during traffic returns the value at one edge within the
  access. Counters and ``STATUS`` count a beat within four core_clk edges of
  its acceptance, or of the end of a stall that holds it in the block.
* A completion and a retire report of the same batch: the report always comes
  later (see "Retire reports").
* FLUSH in the cycle after a closing draw: the draw's closes are issued first,
  then the flushed batches in age order, oldest first.
* Two closes aimed at one port: the port queue keeps their issue order, which
  is close order within one lane.
* Completions on several ports in one cycle: all are taken.

Resets
------

The two resets are asserted and released independently. Each is sampled by a
two-flop synchroniser in its own domain, for assertion and release alike, so
its effect starts two to three edges after the pin changes.

Core reset
~~~~~~~~~~

While ``core_rst_n`` is low, and for up to three core_clk edges after it
rises, ``cmd_ready``, every ``batK_valid`` and ``ret_valid`` are 0. The window,
close queue, resource queue, port queues, credits, scoreboard, sequence table pointers,
counters and ``STATUS`` are cleared, every port forgets its last state, and the
applied configuration returns to its reset values. ``cmd_ready`` first rises
one edge after the rest of the core leaves reset.

A beat accepted after ``core_rst_n`` falls and before ``cmd_ready`` falls is
dropped. Completions are ignored during a core reset. Draws accepted before a core reset that have not been reported get no
retire report. Front ends must be reset
or drained together with ``core_rst_n``, because a completion from before the
reset could match a tag issued after it.

A register access to a core register that starts during a core reset
completes with ``reg_ack`` and read data 0, and its write is lost. An access
in progress when the core reset is asserted completes too. Its read data is
0, or the whole word that the core read before the reset took effect, and its
write may or may not take effect. An access that starts after ``core_rst_n``
rises is always served by the core. Accesses to cfg registers are unaffected. The
``CONFIG`` and ``CREDIT`` registers keep their values, but the core uses the
reset value of each until that register is written.

Minimum length: ``core_rst_n`` must stay low for at least 32 core_clk cycles,
with both clocks running.

Register reset
~~~~~~~~~~~~~~

While ``cfg_rst_n`` is low, and for up to three cfg_clk edges after it rises,
``reg_ack`` is 0 and requests are ignored. ``CONFIG`` and ``CREDIT`` return to
their reset values, and the core keeps running on the configuration that it
last applied. Each of ``CONFIG`` and ``CREDIT`` is applied to the core only by
a write of that register. A core-register access in progress is abandoned: a write may or
may not take effect, and the core side returns to idle on its own. A request
that is 1 when the register reset ends is served as a new access.

Minimum length: ``cfg_rst_n`` must stay low for at least 8 cfg_clk cycles, with
both clocks running.

Test pins
---------

``scan_en`` and ``test_mode`` must be 0 in functional use. In shift mode
``scan_en`` is 1 and both clocks run at 10 ns. ``scan_out`` is 0 until scan is
inserted in the layout.
