Design review
=============

The plan was reviewed twice against the requirements before design work, each
time by reading concrete cases through it. The table keeps every finding with
its fix and the test or run that covers it. Bench runs are named by their
plusargs (for example ``test=order``). Where the covering run has not been made
yet, the last column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One draw closes an order-independent entry that it cannot fit and
       displaces the order-dependent youngest entry. A close queue of one
       record per cycle loses a batch and retire stops.
     - serious
     - The close queue takes two records per cycle. The second batch is
       issued one cycle later, within the nine-cycle bound.
     - ``test=order`` (double close with the bound asserted); Murphi window
       model
   * - R2
     - A registered ``batK_ready`` or ``ret_ready`` lets a port move a beat
       only every other cycle.
     - serious
     - Each ready input drives its output register's load enable directly.
       ``cmd_ready`` leaves a flop behind a two-entry skid buffer.
     - ``test=workload`` (``cmd_beats_per_kcycle``, ports streaming); placed
       timing of the ready paths
   * - R3
     - A draw with no partner is never written to the sequence table and
       never retires.
     - serious
     - Even and odd sequence numbers sit in separate macros with their own
       write enables, and a lone draw is written alone.
     - ``test=flush`` (STATE, one draw, idle until its retire report)
   * - R4
     - A one-block state write buffer starves after a burst of reads.
     - minor
     - Two blocks, and a write takes the port when both are full.
     - ``test=flush`` (FLUSH of batches with new hashes, then two STATE
       packets)
   * - R5
     - A synchronous reset does not reach flops behind a closed clock gate,
       so a beat held in a port output register survives reset.
     - serious
     - The domain's reset is ORed into every clock gate's enable.
     - ``test=resets`` (core reset with a beat held by ready low); four-state
       reset run
   * - R6
     - The command port accepts a beat in the edge at which reset takes
       effect.
     - serious
     - Two reset copies: ready and acknowledge flops take the early one,
       which also releases last.
     - ``test=resets`` (reset in each phase of a cycle with ``cmd_valid``
       high)
   * - R7
     - After FLUSH or the idle timeout, the next closing draw waits behind
       the flushed batches and misses the bound.
     - serious
     - Both hold ``cmd_ready`` low until the close queue is empty and every
       port queue has drained.
     - ``test=flush`` (FLUSH of a full window, then a closing draw, bound
       asserted)
   * - R8
     - An old order-independent entry holds retire while batch numbers run
       out.
     - serious
     - Resource closes of the oldest entry below a round trip's worth of
       batch numbers, sequence places, payload and state slots. Opening
       stalls only at zero.
     - ``test=resources``; Murphi message model
   * - R9
     - A completion from before a core reset matches a tag issued after it.
     - minor
     - Front ends are reset or drained with ``core_rst_n``. The integration
       notes state the rule.
     - ``test=resets`` follows the rule; integration notes
   * - R10
     - A queue word cannot carry a beat and its tag, and state beats are not
       marked.
     - serious
     - A descriptor beat with the tag in spare bits and a state flag, then
       the state beats. The output stage holds the tag.
     - every run checks beat order and tags on all ports
   * - R11
     - Macros balanced at one corner are 17 to 32 ps off at another, and a
       trunk with many gated leaves gave 84 ps of skew.
     - serious
     - Macros balanced at TT, each clock gate at a trunk tap, 25 ps budget
       for the macro offset and 50 ps for the leaves.
     - skew script at SS, TT and FF on the global-route database of the
       third pass (runs/pass3.rst): 77.4, 50.5 and 37.1 ps with the latency
       counted, placement estimates; first pass 66.9, 37.7 and 40.0 ps
       (runs/pass1.rst); on the bounded route, extracted, 97.8, 69.5 and
       64.9 ps, estimates, SS missed; fourth pass, extracted, 98.8, 74.2
       and 60.1 ps (runs/pass4.rst); sixth pass, final views, 89.1, 60.6
       and 48.1 ps, SS missed (open item clock_insertion, runs/pass6.rst);
       macro arrivals before and after balancing in runs/pass6.rst; seventh
       pass, final views, 90.9, 63.4 and 49.8 ps, SS missed
       (runs/pass7.rst)
   * - R12
     - The outline was sized from the area before scan, so placement starts
       near 58%.
     - serious
     - The outline is sized from the area at floorplan after the scan swap
       and the taps.
     - floorplan check in CI
   * - R13
     - Macro pins lie on a long edge, not a short one.
     - minor
     - Only R0 and MY, queue macros in facing pairs around a shared channel
       of at least 4 um.
     - floorplan check in CI (orientation and channels)
   * - R14
     - ``core_clk`` lies about 103 um from the west end, not in the middle.
     - minor
     - The trunk is planned from the real pin place.
     - skew script on the third pass at global route: insertion 459.4 /
       352.1 / 295.0 ps at SS / TT / FF, target missed at SS and TT (open
       item clock_insertion, runs/pass3.rst); on the bounded route,
       extracted, 466.6 / 365.8 / 318.2 ps, estimates; fourth pass 468.9 /
       367.3 / 313.8 ps; sixth pass, final views, 462.6 / 354.2 / 297.6 ps;
       a binary H-tree from the pin, at the tree stage, 427.1 / 337.2 /
       289.8 ps, and with gate clones on flat taps under it 401.5 / 312.8
       ps at SS / TT (runs/tree_probe.rst); seventh pass, final views,
       463.6 / 355.1 / 297.4 ps (runs/pass7.rst)
   * - R15
     - M6 and M8 both run horizontally, so they never join.
     - minor
     - Narrow M7 straps at the M8 pitch.
     - sign-off grid check on the placed database (passes); ir on the
       bounded route passes at 2.71% on VDD and 2.52% on VSS, static, at
       131 mW (an estimate, runs/pass3.rst), and again on the fourth pass
       (runs/pass4.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 4,096-index draw that cannot fit an order-independent entry opens a
       full entry and displaces an order-dependent youngest one, so three
       batches close in one cycle and one is lost.
     - serious
     - A new batch never closes in the cycle that opens it, and the oldest
       closes for room only when no other close frees an entry. One draw
       then closes at most two batches.
     - ``test=merges`` (full opening draw stays open); ``test=order``;
       Murphi window model (at most two closes per draw, backlog of one)
   * - S2
     - The same block sent with flag 1 and then flag 0: an order-dependent
       draw joins the order-independent entry and is issued after later
       order-dependent draws.
     - serious
     - A state is the block together with its flag. An entry matches a draw
       only on both, so the two sendings are two states.
     - ``test=order``
   * - S3
     - Draws that merge are not stalled when the sequence table is full, so a
       retire record is overwritten. No rule stalls a STATE packet without a
       free state slot.
     - serious
     - Every draw stalls while fewer than four sequence places are free, and
       a STATE packet stalls while no state slot is free.
     - ``test=resources`` (``ret_ready`` low until the table fills)
   * - S4
     - An asynchronously asserted reset reaches the ready flop and the
       delayed copy in different cycles, so a beat is accepted by logic in
       reset.
     - serious
     - Assertion and release both pass through a two-flop synchroniser with
       no asynchronous clear, and both copies come from it. The minimum
       reset lengths include its cycles.
     - ``test=resets`` (reset in each phase of a cycle); sign-off crossings
       check of the reset scheme
   * - S5
     - Steady order-dependent draws close one batch every cycle, so a
       resource close never runs and the input stalls for a round trip.
     - serious
     - A batch ages 64 draws after its first draw, takes no more draws and
       closes as the oldest, so the unretired draws stay far below the
       limits. Resource closes are issued by a second lane beside the draw
       closes (see the review of the two-lane issue below), because a stream
       that closes a batch in every cycle leaves the draw lane no free issue
       cycle for the old batches.
     - ``test=sustained`` (abutting draws and mixed traffic at the full
       rate, no stall); ``test=sustained_open`` (``WINDOW_DEPTH`` batches
       left open ahead of a draw in every cycle that closes a batch, no
       stall and the bound at depths 16 and 48); ``test=resources``;
       Murphi window model (doc/protocol_model.rst)

Review of the two-lane issue
----------------------------

The change to two issue lanes (a resource queue, a second payload copy and
two state releases per cycle) was reviewed in the same way, against the
requirements and the changed specification only. The rows below are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - After back-pressure ends, order-dependent draws that each close a
       batch keep a 56-beat backlog on the one port with their state, one
       beat in and one out per cycle, so every batch is about 61 edges
       late for as long as the stream lasts. After a credit stall, three
       records stay ahead of every new one in the close queue in the same
       way.
     - serious
     - A draw-lane batch goes to a matching port only while at most two
       beats wait there, and otherwise to a short port with state beats.
       Once the close queue has passed four records, draws wait until it is
       empty.
     - ``test=ready_recovery`` (a port held for 24 and 56 cycles under a
       one-port stream); ``test=credit_recovery`` (every credit at 0 until
       draws stall, then restored); both fail on the RTL before the fix
   * - T2
     - Read as written, "the resource lane leaves out every port that the
       draw lane could choose" lets it issue only in cycles without a
       draw-lane record. Old batches then wait until the batch numbers run
       out and ``cmd_ready`` falls.
     - serious
     - The resource lane issues in every cycle in which the draw lane has no
       batch or has one with a short matching port, and then leaves out only
       those matching ports (the text now says so). In such a cycle the draw
       lane never reads the state table.
     - ``test=sustained_open`` at depths 16 and 48; ``test=aged_states``;
       Murphi window model
   * - T3
     - The resource queue level is registered, so a room check on it alone
       lets a fifth record into the four-record queue while the resource
       lane is blocked.
     - serious
     - The window counts the record arriving in the cycle with the level
       (fewer than four together), as the specification now states.
     - overflow assertion in ``dbc_distributor`` in every bench run;
       ``test=resource_blocked`` (every credit at 0 while batches age one per
       draw, then credit returns)
   * - T4
     - The interface did not say whether the 64th draw after a batch's
       first draw can still join it, nor how a testbench tells a resource
       close of the aged oldest batch from a rule-2c close of it.
     - minor
     - Stated: the 64th draw can still join, and such a batch counts as
       resource-closed for the bound and for order.
     - ``test=age_boundary`` (65 abutting draws, draws of another state in
       between, and a full window)
   * - T5
     - Whether resource closes go on during a FLUSH or timeout drain was not
       stated.
     - minor
     - Stated that none happens then.
     - ``test=flush``; ``test=idle_timer``
   * - T6
     - The promise of one beat per cycle had no settling time, and is not
       met right after a credit stall.
     - minor
     - It now holds once the conditions have held for 100 cycles, as the
       bound does.
     - ``test=sustained_open``; ``test=mixed``
   * - T7
     - The core reset list left out the resource queue.
     - minor
     - Added to interface.rst, "Core reset".
     - ``test=resets_core``
   * - T8
     - The plan's queue-room check ignored beats issued but not yet
       written, and "no batch being written into it" was not defined across
       the lanes.
     - serious as written
     - The specification now states the rule that the RTL applies: room for
       three beats beyond those in flight, and no batch with state beats
       issued to the port at either of the two previous edges by either
       lane.
     - one-beat-per-port assertion in ``dbc_distributor`` in every bench
       run; ``test=backpressure``
   * - T9
     - The retire budget left out the resource-queue wait, the limit on it
       was not derived, and the payload and state-slot thresholds can never
       be reached.
     - minor
     - Derived in spec.rst, "Sizes": an aged batch must be issued within
       about 139 cycles of ageing, and the payload and state-slot
       thresholds are a guard that is never reached.
     - ``test=sustained_open``, ``test=aged_states`` and ``test=mixed`` fail
       if any resource falls below its threshold, and report the peak batch
       numbers and sequence places in use

Review of the size repair
-------------------------

The size repair (a shared close record for the resource close, a smaller
resource queue, narrower last-draw numbers in the retire unit) was reviewed
on the RTL of c6a2657 against the requirements and the specification, by
working cases through the RTL and a small simulation of them. The rows below
are its findings. It found no fault in the sharing of the close record, the
close queue's parity multiplexers, the 7-bit last-draw numbers or the
reference-count step.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A draw with a count of zero joins one batch while it abuts another
       that it does not fit and the youngest batch is order-dependent. The
       resource close waited in every such cycle, although the draw closed
       nothing, so rounds of such draws kept aged batches open until the
       sequence table ran low and ``cmd_ready`` fell.
     - serious
     - The resource close waits only when the draw closes two batches (no
       join as well as the misfit), which happens at most once in six
       cycles.
     - ``test=resource_joins`` at depths 16, 32 and 48 (fails on c6a2657 at
       depth 48 with 449 sequence places in use)
   * - S2
     - The two-record resource queue counts a record that arrives in the
       cycle, so the window closes into it at most two batches in three
       cycles, which no document stated.
     - minor
     - The queue has four records again, which takes one record per cycle.
     - ``test=aged_states``, ``test=sustained_open``, ``test=resource_joins``
   * - S3
     - The documents gave no bound on the resource close's wait, and
       interface.rst did not say that a close arriving in the cycle counts
       against the queue.
     - minor
     - spec.rst, "Sizes", gives the bound, and interface.rst, "Other
       closes", the counting rule.
     - ``test=resources,resource_blocked`` (four records held with the lane
       blocked)
