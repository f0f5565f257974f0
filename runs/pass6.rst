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

Repair round with the full reroute
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 273b13d (flow as of
d506218) started from the saved clean route: the flow's extraction, the
repair round, its route, the final views and the sign-off run. The repair
repeated the figures above exactly (21 port buffers, 17 slew buffers, 15
leaf size steps, 22 resizes, 143 hold buffers, 462 changed nets). The round
then removed the wires of all 125,014 routed signal nets and routed the
whole block again from the guides on 6 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations after it
     - 39,840
     - 6,377
     - 4,719
     - 142
     - 3
     - 0
   * - Minutes
     - 36.6
     - 48.7
     - 34.7
     - 19.1
     - 1.7
     - 0.0

No DRT-1231 stopped it. It took 2 h 20 min 54 s with a peak of 39.9 GB,
10 minutes more than the pass's first route, and left 1,024,261 um of wire
and 1,455,778 vias. The round's own extraction then read:

.. code-block:: text

   [INFO FLW-0500] after the repair round: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS -1.6 ps

These are the flow's figures, with both corners loaded in one session; the
sign-off run's figures follow.

Final views and own checks
--------------------------

flow/finish.tcl placed the fill, renamed 5 nets off port names, wrote the
views and streamed the GDS; its own extraction read setup +1.1 ps and hold
-1.6 ps. Our own checks on the final views (the clock figures are
estimates, on the macros' abstract views and the planned internal
latencies):

.. code-block:: text

   clock_skew: FAIL slow skew 89.1 ps (limit 80), insertion 462.6 ps (limit 350)
   clock_skew: FAIL typical skew 60.6 ps (limit 80), insertion 354.2 ps (limit 350)
   clock_skew: PASS fast skew 48.1 ps (limit 80), insertion 297.6 ps (limit 350)
   hold_buffer_area: PASS 7785 hold buffers, 567.5 um2 of 17306.8 um2 standard-cell area, 3.28% (limit 10%)
   vt_share: PASS 124904 cells, LVT 29014, RVT 69856, SLVT 26034, SLVT 20.8% (limit 32%)
   scan_shift: PASS 16 chains
   reset_xcheck: PASS 425 samples with every control output known

The bad cases of ``make check-cases`` gave their FAIL verdicts.

How the macro clock pins were balanced: each macro has a tap of its own on
a trunk of its own from the root, and the tree stage pads every tap, at TT,
until the midpoint of its sinks' arrivals, macro pins counted with their
internal latency (50, 60, 70 and 80 ps for fakeregfile_64x64,
fakeregfile_128x64, fakeram7_128x64 and fakeram7_256x32), lies within 5 ps
of the latest tap's. At the tree stage the macro taps arrived from 279.1 to
353.2 ps with their latency before padding, and every tap's sinks from 340.1
to 375.8 ps after it. On the final views (ps, min / mean / max):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - flops
     - 378.5 / 417.5 / 462.6
     - 293.6 / 321.9 / 354.2
     - 249.5 / 271.7 / 297.6
   * - fakeregfile_128x64, pin + 60
     - 381.2 / 381.9 / 382.7
     - 307.4 / 308.1 / 308.9
     - 268.0 / 268.7 / 269.4
   * - fakeregfile_64x64, pin + 50
     - 388.3 / 414.8 / 423.6
     - 308.5 / 325.9 / 334.6
     - 265.6 / 277.6 / 286.5
   * - fakeram7_256x32, pin + 80
     - 373.5 / 376.0 / 378.4
     - 308.8 / 309.6 / 310.4
     - 274.4 / 274.5 / 274.6
   * - fakeram7_128x64, pin + 70
     - 384.1 / 392.9 / 401.5
     - 310.6 / 317.0 / 323.4
     - 271.0 / 276.0 / 281.3

The macros sit inside the flops' spread at every corner, and at SS they
arrive 40 to 90 ps before the latest flops, since their latency arcs do not
scale with the corner while the tree does. Skew misses at SS (89.1 ps) and
insertion at SS and TT; the trunk probe of runs/tree_probe.rst is the next
step for both.

Whole sign-off run
------------------

``signoff run signoff/maracal_dbc.toml --record`` on the final views, beside
our own checks. Every group but those below passed: lock, size, placement,
structure, design, grid, bench, equiv, crossings, coverage, parasitics,
corners, gatesim, macros, power, mutants, exceptions, constrained, sdc and
ir. The groups that did not pass:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 756 s
           fail pending/slew/*: nothing fails under the pending row maracal_dbc:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row maracal_dbc:electrical:port_buffers: remove the row
   FAIL  slack        34 of 37 items passed, 768 s
           fail pending/setup/func/SS: nothing fails under the pending row maracal_dbc:slack:setup/func/SS: remove the row
           fail hold/func/FF: -0.002018 ns (at least 0), cmd_data[56] to u_ingress/skid_data[56]$_SDFF_PP0_/D; 9 of 34400 endpoints miss, by 0.007045 ns in all [open: ...]
           fail hold/shift/FF: -0.002018 ns (at least 0), cmd_data[56] to u_ingress/skid_data[56]$_SDFF_PP0_/D; 9 of 34400 endpoints miss, by 0.007045 ns in all [open: ...]
   FAIL  lvs          7 of 8 items passed, 880 s
           fail pending/shorts: nothing fails under the pending row maracal_dbc:lvs:shorts: remove the row
   FAIL  drc          3 of 4 items passed, 1017 s
           fail pending/rule/*: nothing fails under the pending row maracal_dbc:drc:rule/*: remove the row
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
           note: 42777 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  clocks       14 of 16 items passed, 1574 s
           fail slew/func/TT: 91.559 ps (at most 60), u_window/g_entry[11].instance_count[11]$_SDFFE_PP0P_/CLK; 5 of 16585 pins over [open: ...]
           fail slew/shift/TT: 91.559 ps (at most 60), u_window/g_entry[11].instance_count[11]$_SDFFE_PP0P_/CLK; 5 of 16585 pins over [open: ...]
   FAIL  routing      6 of 7 items passed, 2375 s
           fail pending/rules/*: nothing fails under the pending row maracal_dbc:routing:rules/*: remove the row
   FAIL  rtl          7 of 9 items passed, 3934 s
           fail pending/registers: nothing fails under the pending row maracal_dbc:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row maracal_dbc:rtl:macros: remove the row
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 49 of 52217 compare points rest on 20000 random cycles (u_ingress.in_crc[0], u_ingress.in_crc[10], u_ingress.in_crc[11] and 46 more)
   SIGNOFF FAIL maracal_dbc (not signed off): 21 passed; failed: rtl, routing, drc, lvs, slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run took 1 h 25 min (the rtl group 1 h 6 min, against 2 h 14 min
in the fourth pass) and wrote its figures to runs/signoff.csv
(``--record``): setup slack +1.065 ps, hold slack -2.018 ps, 17,306.8 um2 of
cells, 1,024,260 um of wire, 132.3 mW.

So the rtl group now finds the final netlist equal to the RTL: the naming
fix of synthesis (commit 9ecfc94) cured its 2,005 registers and 38 macro
inputs. Routing, DRC (on the windows drawn), LVS, setup in both modes, slew,
capacitance and the port buffers pass too. Every group that failed did so
only because its pending row had nothing left under it, except slack (hold)
and clocks (slew), whose misses stand under their rows; the stale rows are
removed, so the same views would now read open on slack and clocks and pass
elsewhere.
Against the fourth pass's whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Sixth pass
   * - routing
     - 7,174 router violations
     - pass
   * - drc
     - 7 rules, 208 markers
     - pass
   * - lvs
     - 267 shorts
     - pass
   * - setup, func, SS
     - -42.0 ps on 262 endpoints
     - met
   * - hold, FF, both modes
     - -11.4 ps on 152 endpoints
     - -2.0 ps on 9 endpoints
   * - clock slew, TT
     - 79.58 ps on 33 pins
     - 91.56 ps on 5 pins
   * - electrical
     - 31 slew pins, 32 ports
     - pass
   * - rtl
     - 2,005 registers and 38 macro inputs not shown equal
     - pass; 49 of 52,217 compare points rest on 20,000 random cycles, not on a proof
   * - IR drop, VDD / VSS
     - 2.71% / 2.52%
     - 2.71% / 2.51%

Hold: the repair round's resizer left +2.0 ps, and its full reroute moved
the worst path to -1.6 ps by the round's own extraction (the nets that it
rerouted are all nets), which sign-off reads as -2.0 ps. Clock slew: the one
leaf that the round could not size below its target (71.6 ps at SS) read
94.7 ps at SS after the reroute, by the flow's extraction, and 91.6 ps at TT
in sign-off. Both follow from routing the whole block again after the
repair, so a repair on the round's own route is the fix (below).

Hold ECO stage
--------------

flow/eco_hold.tcl (commit c85037b) follows the repair round: on the
round's own extraction it gives each clock leaf that reads over 60 ps at SS
a twin buffer of the same cell, fed from the same net, for the farther half
of its sinks; then it repairs hold with a 5 ps margin (sign-off read the
worst hold 0.4 ps below the round's extraction), legalises only new and
resized cells, removes the wires of the changed nets only and routes them
again. A first run outside make, on 4 threads beside the sign-off run, read:

.. code-block:: text

   [INFO FLW-0530] after the repair round: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS -1.6 ps
   [INFO FLW-0535] leaf clkbuf_leaf_0_u_window\/g_entry\[11\].entry_clk: 94.7 ps at SS, 10 of 20 sinks moved to clock_leaf_split_7
   [INFO FLW-0536] 8 clock leaves split
   [INFO RSZ-0032] Inserted 420 hold buffers.
   [INFO FLW-0533] 842 nets changed by the hold repair are routed again

The other seven split leaves read 60.2 to 65.1 ps at SS. The kernel killed
that run for memory 20% into its route's first iteration (no violation so
far), when the sign-off run's rtl group grew; its score had been raised so
that it, not the sign-off run, would go first. ``make eco-hold`` then ran
the stage in the build folder on 6 threads, with the same figures up to the
route:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
   * - Violations after it
     - 1,690
     - 557
   * - Minutes
     - 29.5
     - 31.6

Each iteration of this incremental route walked the whole die, as the full
route does, and the run peaked at 45.5 GB, above the full route's 39.9 GB.
It was stopped in its third iteration, 75 minutes in, to land this session,
so it wrote no database and its timing after the route is not known. The
stage is therefore neither finished nor signed off. Two routes' worth of
time (the round's full reroute, then this one) is too much for a hold fix of
2 ps: the next step is to fold the leaf splits and the hold margin into the
repair round itself, ahead of its full reroute, and to weigh a larger hold
margin there against the setup slack (+1.1 ps).
Clean-clone CI
--------------

The full ``.ci/run`` of commit a901651 in a clean clone, with an empty HOME
and an empty build folder, on 7 cores beside this pass's global placement,
passed in 44 minutes: signoff-rtl (lock, design, bench, coverage, mutants),
the bench at depths 16 and 48, the flow through global placement with its
checks (53.03% of the core at floorplan, 16 chains, 16,579 scan flops), the
floorplan checks and the early sign-off run.

The full ``.ci/run`` of commit 26a1811 (the hold ECO stage and this pass's
records) ran the same way on 7 cores beside the hold ECO's route, in about
53 minutes, to its last step, the early sign-off run, with no make error:
signoff-rtl passed its four groups (lock is not applicable in a clone
without a lock), the benches passed, and the floorplan check read 53.03% at
floorplan. Its exit status was not captured.

