Maracal-DBC specification
=========================

Maracal-DBC sits between the command processor and the four geometry front
ends. It hashes each pipeline state block, holds the open batches in a window
of flops, concatenates abutting draws into them, and issues each closed batch
to a front end by credit. Retire reports go back to the command processor in
API order. The block is one flat level, ``maracal_dbc``, in ASAP7 at 850 MHz.

What the ports and registers do is in interface.rst. This document gives the
structure behind them, the sizes and margins, the clocks and resets, and the
floorplan (floorplan.rst).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - ``dbc_ingress``
     - skid buffer, type decode, range ends, partial CRC, error events, idle
       timer
     -
   * - ``dbc_state_unit``
     - CRC-48, state slots, state table and its write buffer, hash match
       vector
     - 4 x ``fakeram7_128x64``, 128 slots of 256 bits
   * - ``dbc_window``
     - ``WINDOW_DEPTH`` open batches in flops, compare, merge, open and close,
       FLUSH and timeout drains, batch ages, resource closes
     -
   * - ``dbc_payload``
     - first index and first instance of each open or waiting batch,
       payload slots
     - 2 x ``fakeregfile_128x64``, 128 slots of 64 bits, one copy per issue
       lane
   * - ``dbc_distributor``
     - close queue and resource queue, two issue lanes, port choice by
       credit and state affinity, tags, beat assembly, credits
     -
   * - ``dbc_port_queue`` (x4)
     - 64-beat queue, empty-queue bypass, output register, tag hold
     - 2 x ``fakeregfile_64x64`` each
   * - ``dbc_retire``
     - batch numbers, completion scoreboard, sequence table, in-order retire
     - 2 x ``fakeram7_256x32``
   * - ``dbc_regs``
     - register file on cfg_clk, four-phase crossing, core-side counters
     -

Memories, clock gates and synchronisers sit behind wrappers:
``dbc_sram_1rw`` (the single-port ``fakeram7_*``), ``dbc_sram_1r1w`` (the
two-port ``fakeregfile_*``), ``dbc_clock_gate`` (``ICGx1_ASAP7_75t_L``),
``dbc_sync`` and ``dbc_reset_sync``. In every wrapper the macro or cell
instance is named ``u_macro`` or ``u_cell``. The kit ships an empty model for
``fakeram7_128x64`` and models with other ports for the register files, so
rtl/macros/ holds our own behavioural models of all four macros, with the pin
names of the kit's LEF views.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Window
     - ``WINDOW_DEPTH`` = 16 (16 to 48 accepted)
     - set from the first synthesis to the value nearest 48,000 cells; at 32
       the block synthesised to 148,775 cells, so the smallest accepted
       depth is taken (runs/synthesis_size.rst)
   * - Batch numbers
     - 256
     - held from open to the retire of the batch's last draw; with all four
       ports at full credit (4 x 64) opening stalls until completions return
   * - Sequence table
     - 512 draws (2 x 256 words of 32 bits)
     - draws from acceptance to retire
   * - Payload slots
     - 128
     - open and waiting batches
   * - State slots
     - 128
     - current state, open and waiting batches
   * - Close queue
     - 8 records, two written per cycle
     - draws stall above 4
   * - Resource queue
     - 4 records, one written per cycle
     - resource closes wait while it is full
   * - Port queue
     - 64 beats per port
     - 21 three-beat batches, well above a round trip

Batch numbers are held from opening to the retire of the batch's last draw, so
with all 256 in use no batch can open. Reports leave one per cycle, as fast
as draws arrive, so a backlog of unretired draws never shrinks while a draw
is accepted every cycle. The closes must therefore keep the backlog small
from the start rather than react near the limits. A batch ages 64 draws
after its first draw, takes no more draws and closes as the oldest. A draw
then retires about 64 + 53 cycles after it is accepted, plus its batch's wait
in the resource queue: 64 for its batch to age, then a round trip of issue
(9 cycles), a completion within 40 cycles and the retire (about 4 cycles).
That keeps fewer than about 130 sequence places and batch numbers in use at
full rate, far below 512 and 256. The thresholds (64 batch numbers, 64
sequence places) remain as a second trigger for back-pressure and withheld
completions. Payload and state slots are held only by open and waiting
batches (and the current state), at most 48 + 8 + 4 + 3 + 1 = 64 of 128, so
their thresholds of 16 and their stalls are a guard that the block never
reaches.

Every batch needs one issue, and a stream of draws that each close a batch
needs one issue per cycle for itself. Old batches left open then find no free
issue cycle. With one batch opening per cycle, an aged batch must be issued
within about 256 - 64 - 53 = 139 cycles of ageing, or the batch numbers held
behind its unretired draws run out. The distributor therefore issues on two
lanes. The draw lane takes the closes of draws, FLUSH and the idle timeout in
close order, and the resource lane takes the resource closes beside it. The
window closes into the resource queue only while the records in it and the
one arriving in the cycle number fewer than four, because the queue level
that it reads is registered. The resource record travels in the window's second
close record, so a resource close waits in a cycle whose draw closes two
batches (one that it does not fit and the order-dependent youngest). The
youngest batch is then order-independent, so the next such cycle needs two
STATE packets and an order-dependent draw first (five beats), and a
resource close waits in at most one cycle in six.

Outline and RTL freeze
----------------------

The outline is derived from the area measured at floorplan, after the scan
swap and the taps: a 3:2 rectangle with the long side north, sized so that
cells, taps and macros fill 53% of the core (floorplan.rst). For the RTL of
commit 82adca0 the measured areas are 16,674.7 um2 of standard cells,
161.2 um2 of taps and end caps and 4,581.3 um2 of macros, which give:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 251.481 um by 167.654 um, 42,161.6 um2
   * - Core
     - 247.428 um by 163.350 um from (2.052, 2.160), 40,417.4 um2
   * - Utilisation at floorplan
     - 53.00%

The RTL was frozen at commit 82adca0, whose netlist reached global routing
with setup and hold met at SS and FF after repair (runs/pass3.rst). From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason. RTL changes since the freeze keep the
outline, so each must keep the utilisation at floorplan within 53.0% +- 0.5
and the size at synthesis within the 123,551 cells and 15,437.3 um2 of
82adca0. The RTL of 0916199 has 122,898 cells and 15,347.4 um2 at synthesis
and 52.71% at floorplan (runs/pass12.rst). The size is open against the
plan's 48,000 cells (items ``maracal_dbc:size`` and ``size_plan`` in
signoff/pending).

Pipeline
--------

Cycles count from the edge that accepts a beat at the command port (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Draw
     - STATE beat
   * - 0
     - beat in the skid buffer's output register (I0)
     - same
   * - 1
     - ingress register (I1): decoded type, both range ends, draw fields
     - partial CRC of the beat registered
   * - 2
     - window updated, up to two close records in the close queue, sequence
       write request to the retire unit
     - (second beat) hash registered, state current
   * - 3
     - port chosen, read addresses of state table and payload store sampled
       by the macros
     - hash match vector registered
   * - 4
     - SRAM read data registered in the distributor
     -
   * - 5
     - descriptor written into the port queue, or its bypass register when the
       queue is empty
     -
   * - 6
     - descriptor at the port output register
     -
   * - 7, 8
     - the two state beats, when sent
     -

A draw accepted in the edge after the second STATE beat reaches I1 at the same
edge as the hash match vector, so it merges with no bubble.

The second batch of a double close is issued one cycle later, so its last beat
is valid after edge 9. A double close (rule 2a with 2b) needs an
order-dependent youngest batch and a draw of another state, so a STATE packet
(two beats with no draw) lies between any two double closes and the backlog of
one record drains. Resource closes of order-independent batches go to the
resource queue and never enter the close queue. The resource close of an
order-dependent batch enters the close queue only in a cycle with no other
close and with the queue empty, so it is issued at the next edge, ahead of any
later record. A draw's record therefore never finds more than one record
waiting ahead of it.

The draw lane has priority on every shared resource. The resource lane issues
only in a cycle in which the draw lane has no batch, or has one with a short
matching port, which never reads the state table, and it then leaves out
those matching ports. It reads the state table only in such a cycle and
while no block waits in the write buffer. Because this permission comes from
the early match terms of the port choice, the state-table address and the
resource lane's read never wait for the draw lane's full port choice.

The state table refuses a read only in the cycle in which a third block
arrives while both write-buffer entries are full. The buffer writes in every
cycle in which the draw lane has no batch or has one with a short matching
port, and blocks arrive at most every other cycle, so the buffer is full only
after draw-lane batches in every cycle across two STATE packets. The resource
lane never reads while a block waits, and a backlog of at most one draw-lane
record leaves at least one of the two no-draw cycles of each STATE packet
without a draw-lane batch, so a draw-lane record is never refused. The
bound is therefore met, with no margin for the second batch of a double close
that sends state beats.

After back-pressure the bound returns within the 100 cycles that it allows.
A draw-lane batch goes to a matching port only while at most two beats wait
ahead of it there, and otherwise to a short port with state beats, so a long
port queue receives no draw-lane batch while a short port is free and drains
at one beat per cycle (64 beats and the two registers). Once the close queue
has passed four records, draws wait until it is empty, so no backlog of
records outlives the stall either.

The heaviest case for the input rate is a draw in every cycle that closes a
batch while up to ``WINDOW_DEPTH`` old order-independent batches age. The draw
lane then issues one batch per cycle, and the resource lane issues the old
batches on the other ports beside it, so neither the input nor the draw-closed
batches wait (bench case ``sustained_open`` at depths 16 and 48).

Window
------

Each entry holds: valid, order-independent flag, merge kind, the 48-bit hash,
the index end and count, the instance end and count, the state slot, the payload slot, the batch number and its
generation, the age, and the stored hash match bit. The first values of the
ranges are not kept in flops. They come from the payload store at issue, since
the descriptor is the opening draw beat with the merged counts.

The loop is one cycle: the draw's fields in I1 are compared against every
entry, the merging entry is chosen, and the entries are updated at the next
edge. The loop is kept short as follows:

* The hash match vector is computed once when a state becomes current, and
  kept. An entry opened later matches by construction.
* Range ends (``first + count``) are computed in the ingress stage.
* Range equality compares ends and counts, which are stored, not first values.
* The 4,096 check adds the next draw's count to each entry's count while
  that draw is in I0, and registers whether the sum fits or is exact.
* Age is a one-hot ordering matrix, so youngest and oldest are found without
  comparators.
* The draw's fields are registered in I1 and buffered to every comparator by a
  planned tree, and the window lies against the north edge next to the
  command pins.

FLUSH and the idle timeout close all open entries, two per cycle, oldest first,
as fast as the close queue takes them. ``cmd_ready`` stays 0 until the close
queue is empty and every port queue has drained.

Resource state that the window reads (batch numbers, payload slots, sequence
places, state slots, close queue level) arrives registered, so a stall takes
effect one or two cycles late. The skid buffer and the margins in the
thresholds cover that.

State unit
----------

The hash is CRC-48 with polynomial 0x1_0000_0000_0B7B (x^48 + x^11 + x^9 + x^8
+ x^6 + x^5 + x^4 + x^3 + x + 1), initial value 0, no reflection, over the
256-bit block taken bit 0 first. The CRC is linear, so the contribution of each
128-bit half is computed as the beat arrives and the two are combined when the
second beat is registered. The flag is stored beside the hash and compared with
it.

Each STATE packet takes a free state slot. A slot is free when its reference
count is zero and it is not the current state's. Every window entry that opens
adds a reference to the current slot, and each issue lane drops one when it
has issued a batch, so a count can fall by two in one cycle. The 256-bit block
is written into the state table after its second beat. Reads of the draw lane
have priority, so blocks wait in a write buffer of two blocks, which also
answers a read of its own slot. A block is written in a cycle that the
distributor marks as free of reads (no draw-lane batch, or one with a short
matching port), so the macros' address and write select never wait for the
late read decision. A write takes the port when both buffer entries are full,
and the distributor then waits one cycle. The resource lane reads only while
the buffer is empty.

Distributor and port queues
---------------------------

The close queue takes up to two records per cycle and the draw lane issues
one. The resource queue takes one record per cycle from the window's resource
closes and the resource lane issues one. A record carries the batch number and
generation, the state slot, the hash and flag, the payload slot, both counts
and the merge kind. Each lane picks a port with credit, queue room for three
beats beyond the beats already issued to it and not yet written, and no
batch with state beats issued to it at either of the two previous edges. The
draw lane prefers a matching port with at most two beats ahead, then any such
short port, then a matching port, then the shortest queue, then the lowest
number. The resource lane issues only where it cannot meet the draw lane (see
"Pipeline") and prefers a matching port, then the shortest queue. A lane reads its own copy of the payload slot always and the state slot
when state beats are needed, and the slot is freed after the read. At most one
lane reads the state table per cycle, so one state-beat pipeline serves both.

Each port holds the state block of the batch being written for the two cycles
of its state beats. A port queue is 64 beats in two ``fakeregfile_64x64``. The
output stage reads the tag and the state flag from each descriptor and holds
the tag for the state beats, so a queue word is one 128-bit beat. The
``batK_ready`` input drives the output register's load enable directly, because
a registered ready would halve the port rate (review finding R2).

Retire unit
-----------

Batch numbers are taken at open from a free list and returned when the batch's
last draw retires. The scoreboard keeps, for each batch number, its state
(free, open, issued, complete), port, generation and the sequence number of its
last draw. Completions from all four ports are checked each cycle against it.

The sequence table holds, for each accepted draw in API order, its ``draw_id``
and batch number (32 bits). Even sequence numbers are in one
``fakeram7_256x32`` and odd ones in the other. Draws are written in pairs, and
a draw with no partner in the next cycle is written alone through its own
macro's write enable. Writes and pair reads alternate, which keeps one draw in
and one out per cycle. A draw retires when its batch is complete, and the
``ret_ready`` input drives the retire output register's load enable directly.

Registers and crossings
-----------------------

``ID``, ``PARAM``, ``CONFIG`` and ``CREDIT`` live on cfg_clk. The core-domain
registers (``STATUS`` and the counters) and the applied copies of ``CONFIG``
and ``CREDIT`` live on core_clk. An access to a core register, or a write of
``CONFIG`` or ``CREDIT``, crosses by a four-phase level handshake: a request
level synchronised by ``dbc_sync`` into core_clk, an acknowledge level back into
cfg_clk, with the address, data and read data held stable while the levels
are up, so they cross as a qualified bundle. The core side's reset state is
seen by the cfg side through a synchroniser, which lets the cfg side end an
access when the core is in reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - core_clk
     - 1176 ps
     - north edge pin
     - all but the register file
   * - cfg_clk
     - 5 ns
     - west edge pin
     - ``dbc_regs`` cfg side
   * - both, shift mode
     - 10 ns
     - tester
     - scan chains

Each reset pin passes through ``dbc_reset_sync``: two flops with no
asynchronous clear, for assertion and release alike, so a reset edge near a
clock edge can never leave one flop of the domain in reset while another
accepts a beat. The synchroniser output resets the ready and acknowledge flops
at once (``cmd_ready``, ``batK_valid``, ``ret_valid``, ``reg_ack``), and a
copy one flop later resets everything else, so a beat taken in the edge at
which reset is sampled lands in logic that is still running and is cleared one
edge later. On release the logic leaves reset one cycle before ``cmd_ready``
rises. Every other flop has a synchronous reset, since no ASAP7 scan flop has
an asynchronous one.

Clock gates (``dbc_clock_gate``) enable each window entry, the pipeline
registers and the port output registers. Their test enable is ``scan_en``. The
domain's reset is ORed into every gate's enable, so a synchronous reset reaches
every flop and no gated clock is unknown after reset.

Each gate sits at a trunk tap, so its clock pin is reached well ahead of the
flops that it drives, and its enable must come from registers by a short path.
The window's entry gates therefore open for every draw in I1, and the merge
decision picks the entry on the data side of its flops.

The modes are ``func`` and ``shift``. Full scan: every flop but the reset
synchronisers becomes a scan flop after floorplan, stitched into 16 chains by
placement, 15 on core_clk and 1 on cfg_clk. No chain ends on a synchroniser's
first stage.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset must clear the two synchroniser stages (2 cycles), the delayed
copy (1), the skid buffer and pipeline to the port queues (9), and the core's
half of a register handshake, which the cfg side sees through a two-flop
synchroniser on a clock up to 4.25 times slower (3 cfg_clk cycles, 13 core_clk
cycles). That is 25 core_clk cycles, so the minimum is set at 32.

The register reset must clear its synchroniser (2 cfg_clk cycles), the delayed
copy (1) and the cfg side of a handshake, whose request level the core side
sees within 3 core_clk cycles (under one cfg_clk cycle). That is 4 cfg_clk
cycles, so the minimum is set at 8.

Unit interfaces
---------------

Every unit on core_clk takes ``clk``, ``rst_early`` and ``rst`` from the core
``dbc_reset_sync``, and ``scan_en`` for its clock gates. ``rst_early`` resets
only the flops named in "Clocks, resets and modes". Signals marked *reg* leave
a flop in the driving unit. The close record type ``close_record_t`` and the
constants are in ``dbc_pkg``.

Window side to distributor and retire unit:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``close_valid[1:0]``, ``close_record[2]``
     - window (*reg*)
     - distributor
     - up to two close records per cycle; record 0 is older in close order
       and is valid whenever record 1 is
   * - ``resource_valid``
     - window (*reg*)
     - distributor
     - one resource close of an order-independent batch for the resource
       queue, carried in ``close_record[1]``, never beside a valid
       ``close_valid[1]``
   * - ``close_queue_level[3:0]``
     - distributor (*reg*)
     - window
     - records waiting in the close queue at the start of the cycle
   * - ``resource_queue_level[2:0]``
     - distributor (*reg*)
     - window
     - records waiting in the resource queue at the start of the cycle
   * - ``pipeline_drained``
     - distributor (*reg*)
     - window
     - both queues empty, no batch in the distributor, every port queue and
       output register empty
   * - ``batch_offer[7:0]``, ``batch_offer_generation[5:0]``,
       ``batch_offer_valid``
     - retire (*reg*)
     - window
     - a free batch number and its next generation; after a take, a
       different free number is offered in the next cycle
   * - ``batch_take``
     - window
     - retire
     - the offered number is taken by a batch opening at this edge
   * - ``batch_low``
     - retire (*reg*)
     - window
     - fewer than ``BATCH_LOW`` numbers free
   * - ``draw_write_valid``, ``draw_write_id[23:0]``,
       ``draw_write_batch[7:0]``
     - window (*reg*)
     - retire
     - one accepted draw in API order and the batch it joined or opened
   * - ``sequence_low``, ``sequence_full``
     - retire (*reg*)
     - window
     - fewer than ``SEQUENCE_LOW`` places free; fewer than 4 places free
       (draws stall)
   * - ``issue_valid[1:0]``, ``issue_batch[2]``, ``issue_port[2]``
     - distributor
     - retire
     - a batch issued to a port by each lane (the scoreboard marks it
       issued)
   * - ``credit_return[3:0]``
     - retire (*reg*)
     - distributor
     - a valid completion taken on port K

Memories behind the window side:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``state_read``, ``state_read_slot[6:0]``
     - distributor
     - state unit
     - read the slot; sampled by the macros at the next edge
   * - ``state_read_data[255:0]``
     - state unit
     - distributor
     - valid in the cycle after the read edge, to be registered there
   * - ``state_read_block``
     - state unit (*reg*)
     - distributor
     - the state table port is taken by a write in the next edge, so no read
       may be issued now
   * - ``state_write_waiting``
     - state unit (*reg*)
     - distributor
     - a block waits in the write buffer, so the resource lane does not read
   * - ``state_write_allowed``
     - distributor
     - state unit
     - neither lane can read in this cycle, so a waiting block is written
   * - ``state_release[1:0]``, ``state_release_slot[2]``
     - distributor
     - state unit
     - one reference to the slot dropped by each lane (one per issued batch)
   * - ``payload_read[1:0]``, ``payload_read_slot[2]``
     - distributor
     - payload
     - each lane reads its copy and frees the slot; sampled by the macros at
       the next edge
   * - ``payload_read_data[2]``
     - payload
     - distributor
     - first index and first instance (64 bits) of each lane's read, valid in
       the cycle after the read edge
   * - ``payload_low``, ``payload_empty``
     - payload (*reg*)
     - window
     - fewer than ``PAYLOAD_LOW`` slots free; no slot free

Distributor to each port queue K:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``beat_write``, ``beat_data[127:0]``
     - distributor
     - port queue
     - one beat into the queue (or its bypass register) at this edge
   * - ``queue_free[6:0]``
     - port queue (*reg*)
     - distributor
     - beats that the queue can still take, counting the bypass and output
       registers
   * - ``queue_empty``
     - port queue (*reg*)
     - distributor
     - nothing in the queue, bypass or output register

Register side (core half of ``dbc_regs``):

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``event_unknown``, ``event_state_split``, ``event_no_state``,
       ``event_draw``
     - ingress
     - regs
     - one-cycle pulses
   * - ``event_batch[1:0]``
     - distributor
     - regs
     - a batch issued by each lane
   * - ``event_stray[3:0]``
     - retire
     - regs
     - a completion dropped on port K
   * - ``open_count[7:0]``
     - window (*reg*)
     - regs
     - open batches
   * - ``idle_timeout[15:0]``
     - regs (*reg*)
     - window
     - applied ``CONFIG.idle_timeout``
   * - ``credit_limit[3:0][6:0]``
     - regs (*reg*)
     - distributor
     - applied credit limits, already clamped to 64

Ingress and state unit to window:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``in_valid``
     - ingress (*reg*)
     - window, state unit
     - a beat is in I1
   * - ``in_draw``, ``in_state_low``, ``in_state_high``, ``in_flush``
     - ingress (*reg*)
     - window, state unit
     - kind of the beat in I1 (a dropped or unknown beat never reaches I1)
   * - ``in_order_independent``
     - ingress (*reg*)
     - state unit
     - flag of the STATE packet, with ``in_state_low``
   * - ``in_data[127:0]``
     - ingress (*reg*)
     - window, state unit, payload
     - the beat
   * - ``in_index_end[31:0]``, ``in_instance_end[31:0]``
     - ingress (*reg*)
     - window
     - ``first + count`` of both ranges of a draw
   * - ``in_crc[47:0]``
     - ingress (*reg*)
     - state unit
     - CRC contribution of the beat in I1 (low or high half of the block)
   * - ``in_hold``
     - window
     - ingress
     - the beat in I1 cannot be taken this cycle and stays there
   * - ``new_state_valid``, ``new_state_hash[47:0]``,
       ``new_state_order_independent``
     - state unit
     - window
     - a state becomes current at the next edge (second beat in I1 and
       taken); the window compares the hash with every entry in this cycle
       and registers the match vector
   * - ``current_state_slot[6:0]``, ``current_state_hash[47:0]``,
       ``current_state_order_independent``
     - state unit (*reg*)
     - window
     - the current state, stored into an entry at open
   * - ``state_reference``
     - window
     - state unit
     - a batch opened at this edge with the current state's slot
   * - ``state_slot_low``, ``state_slot_empty``
     - state unit (*reg*)
     - window
     - fewer than ``STATE_LOW`` slots free; no slot free (a first STATE beat
       is held in I1)
   * - ``payload_offer[6:0]``, ``payload_offer_valid``
     - payload (*reg*)
     - window
     - a free payload slot; after a take, a different one is offered in the
       next cycle
   * - ``payload_take``
     - window
     - payload
     - a batch opens at this edge, and the first index and first instance
       of ``in_data`` are written into the offered slot
