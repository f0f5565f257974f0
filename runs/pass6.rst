Sixth back-end pass
===================

The fifth pass (runs/pass5.rst) routed to the end with four M4 spacing
faults where stacked macros abut, and its routed repair round stopped on
DRT-1231. The floorplan has since kept a gap of two row halos between
stacked macros (commit 02ff06d), and the retry for DRT-1231 looks up the
instance by the name as the log prints it (commit af001bc). This pass is
``make signoff SIGNOFF_ARGS=--record`` at commit a901651 on the same frozen
RTL (commit 82adca0) and the same synthesis (commit 9ecfc94, reused from the
build folder, since its inputs had not changed): floorplan, placement, scan,
tree, global route and detailed route on 8 threads, detailed routing and the
repair round on 6.

Floorplan to global route
-------------------------

The stages from the floorplan to the end of global routing took 40 minutes
(00:50 to 01:30 by the logs' dates).

.. code-block:: text

   [INFO FLW-0132] 16579 flops in 16 chains
   [INFO FLW-0305] trunk: 108 taps, 6 repeaters
   [INFO FLW-0302] unbalanced tree: sinks arrive from 253.3 to 353.2 ps, skew 99.9 ps
   [INFO FLW-0302] balanced tree: sinks arrive from 340.1 to 375.8 ps, skew 35.6 ps
   [INFO FLW-0304] 624 pad buffers in the trunk
   M2              622797        329512           52.91%             0 /  0 /  0
   M3              994370        487842           49.06%             0 /  0 /  0
   Total          5248739       1743407           33.22%             0 /  0 /  0
   [INFO FLW-0402] after the incremental route: setup WNS -26.2 ps
   [INFO FLW-0400] global route: setup WNS 1.4 ps, hold WNS 0.2 ps

After the tree, setup read +3.4 ps and hold -5.1 ps before the hold repair
(7,465 hold buffers), on placement parasitics. Global routing had no
overflow on any layer.

Detailed route
--------------

One stage, on 6 threads, from the global route's guides. It ended with no
violation after six iterations, in 2 h 10 min, and peaked at 41.7 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 40,365
     - 34.3 min
   * - 1
     - 6,209
     - 43.4 min
   * - 2
     - 5,061
     - 33.9 min
   * - 3
     - 135
     - 16.9 min
   * - 4
     - 3
     - 1.1 min
   * - 5
     - 0
     - under a minute

Pin access took 7.6 minutes before the first iteration. The four M4 spacing
faults of the fifth pass at the abutted macro stacks did not come back: the
gap cured them.

Clock layers, a probe at global route
-------------------------------------

The insertion delay of the fifth pass's route, read by scripts/clock_skew.tcl
on its 5_route.odb with its own extraction (5_route.spef), before the repair
round:

.. code-block:: text

   clock_skew: FAIL typical skew 57.9 ps (limit 80), insertion 356.3 ps (limit 350)
   clock_skew: FAIL slow skew 87.6 ps (limit 80), insertion 463.2 ps (limit 350)

The latest flop at TT is clocked through the core_clk port and its driving
cell (14.2 ps), six BUFx16f of the trunk (root, a repeater, the centre node, a
repeater and two split nodes, 164.3 ps at the second split node), four pad
buffers (44.6 ps, on this branch), the window entry's clock gate (11.4 ps)
and three levels of BUFx8 below the gate (90.7 ps). The trunk's nets lie on
M4 and M5 (clock_repeater_0_net: 31.3 um on M4, 20.1 um on M5). A probe
loaded the fifth pass's 4_2_cts.odb, set the clock nets' layers to M6-M7
in place of M4-M7, and ran the global route (estimated parasitics, TT):

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Second split node
     - Flops, mean
     - Flops, latest
   * - M4-M7 (as the flow)
     - 152.6 ps
     - 327.1 ps
     - 353.6 ps
   * - M6-M7
     - 147.0 ps
     - 319.5 ps
     - 442.9 ps

The upper layers gain 5 ps on the trunk and 8 ps on the mean, needed 100
extra iterations of the global router to remove overflow, and some leaves
became 90 ps later. So the layers are not the lever for the insertion
target: the delay is in the number of trunk stages and in the three leaf
levels behind each gate, and the next tree needs fewer of both. The flow is
unchanged.

Routed repair round
-------------------

flow/eco.tcl on the clean route, with its own extraction (5_route.spef)
and both corners loaded:

.. code-block:: text

   [INFO FLW-0500] routed: setup WNS -51.5 ps, TNS -718.5 ps, hold WNS -5.3 ps
   [INFO FLW-0507] 21 input port buffers
   [INFO RSZ-0038] Inserted 17 buffers in 15 nets.
   [INFO FLW-0504] 574 clock leaves, 15 size steps
   [INFO FLW-0505] 1 clock leaves over 64 ps at SS after sizing, worst 71.6 ps
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -51.358 |    -7636.0 |     -723.7 |     54 | u_window/g_entry\[4\].index_room\[1\]$_SDFFE_PP0P_/D
    final |       0 |      22 |        0 |      0 |     0 |    +0.0% |    2.527 |    -7390.2 |        0.0 |      0 | u_retire/complete\[95\]$_SDFFE_PP0P_/D
        0 |       0 |       0 |            0 |    +0.0% |  -5.350 | -106.577 | u_window/g_entry[9].hash[22]$_SDFFE_PP0P_/SI
    final |       0 |     143 |            0 |    +0.0% |   2.018 |   0.000 | u_port_queue_2/g_stage[1].entry[115]$_SDFF_PP0_/SI
   [INFO FLW-0501] 462 nets changed by the repair get new routes

Setup missed on 54 endpoints before the round, against 262 in the fourth
pass's unfinished route. The resizer brought setup to +2.5 ps with 22
resized cells (19 of them to a faster threshold voltage) and hold to +2.0 ps
with 143 buffers; these are the resizer's figures, on the routed parasitics
of the nets that it left alone. One clock leaf stays over the 64 ps that the
round aims for at SS (71.6 ps).

The round's detailed route stopped once with DRT-1231, 15 minutes into its
first iteration, on a pin of a net that it had not been asked to reroute:

.. code-block:: text

   [ERROR DRT-1231] Pin u_window/g_entry\[1\].hash\[15\]$_SDFFE_PP0P_/SE does not have access point
   [WARNING FLW-0520] detailed route stopped with DRT-1231 on 1 pins: wires of 1 nets removed, attempt 2 of 5

The retry of flow/detailed_route.tcl found the instance this time, removed
the wires of that pin's net, and ran the router again from pin access. The
second attempt's first iteration left 3,516 violations (35 minutes), its
second 1,881 (25 minutes), and at the start of its third it stopped again,
on another net that had kept its wires:

.. code-block:: text

   [ERROR DRT-1231] Pin u_port_queue_0/g_stage\[1\].entry\[95\]$_SDFF_PP0_/D does not have access point
   [WARNING FLW-0520] detailed route stopped with DRT-1231 on 1 pins: wires of 1 nets removed, attempt 3 of 5

Each attempt starts again from pin access and costs an hour or more, and
any net near a violation can be the next, so the run was stopped there, two
hours into the round's route, with no round database. The retry is not a
cure: the router computes access points only for the pins of the nets that
it is given without wires, so a routed net that it rips up later may have a
pin without one.

The round now removes every signal wire after its incremental global route
and routes the whole block again from the guides (flow/eco.tcl): the
changed nets' guides are new, the others are the global route's. The full
route of this pass, from the same guides, ended with no violation in
2 h 10 min, which is about what the incremental route had already spent
without ending. A start of the round with this change (``make eco``) repeated the repair
with the same figures as above, then:

.. code-block:: text

   [INFO FLW-0501] 462 nets changed by the repair get new global routes
   [INFO FLW-0508] wires of all 125014 routed signal nets removed ahead of the round's detailed route
   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 455174
   [INFO DRT-0157] Number of guides:     1388548

It was stopped in its route's first iteration, for lack of time to finish
it, so whether the full route of the round ends clean, and how far slack
moves with it, is not yet known.

Clean-clone CI
--------------

The full ``.ci/run`` of commit a901651 in a clean clone, with an empty HOME
and an empty build folder, on 7 cores beside this pass's global placement,
passed in 44 minutes: signoff-rtl (lock, design, bench, coverage, mutants),
the bench at depths 16 and 48, the flow through global placement with its
checks (53.03% of the core at floorplan, 16 chains, 16,579 scan flops), the
floorplan checks and the early sign-off run.
