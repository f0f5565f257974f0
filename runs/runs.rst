Runs
====

One row per run that decided something. WNS, TNS and hold are at the slow
corner (SS) for setup and the fast corner (FF) for hold, in ps, from the
stage named. Each row links its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis, depth 32
     - 09638df
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18,800
     - synthesis_size.rst
   * - synthesis, depth 48
     - 22168a0 with WINDOW_DEPTH 48
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 23,705
     - synthesis_size.rst
   * - placement, depth 16
     - 6532dc2
     - detailed placement
     - +1.9
     - 0
     - -14.7
     - not run
     - not run
     - 15,423 with taps
     - place_depth16.rst
   * - Stub, tree and hold repair
     - 22168a0, work tree
     - 4_2_cts (hold only)
     - -1075.3
     - not recorded
     - -1.5
     -
     -
     - 10,786.6
     - backend_stub_hold.rst
   * - Stub, global and detailed route
     - 22168a0, work tree
     - 5_1_grt (detailed route killed, out of memory)
     - -1203.0
     - -1,140,842
     - -80.9 before repair
     - 0
     - not measured
     - not measured
     - backend_stub_route.rst
   * - Design, scan chains and tree
     - 6532dc2, work tree
     - 4_2_tree
     - -134.8
     - -7,410
     - not measured
     -
     -
     - not measured
     - backend_clock_tree.rst
   * - global placement, ABC buffers kept
     - 09638df with later RTL edits
     - global placement, stopped after 30 min
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 15,902 with taps, at floorplan
     - global_place_buffers.rst
   * - placement, resized outline
     - 0680344 with the outline of place_resized.rst
     - detailed placement
     - +2.5
     - 0
     - -14.2
     - not run
     - not run
     - 15,402 with taps
     - place_resized.rst
   * - Design, hold repair after the tree
     - 6532dc2, work tree
     - 4_2_cts (hold only)
     - -133.2
     - -6,647
     - -3.4
     -
     -
     - 16,464.6
     - backend_hold.rst
   * - placement with the macro lead
     - 9f0116e
     - detailed placement
     - +2.2
     - 0
     - -3.8
     - not run
     - not run
     - 15,420.9 with taps
     - tree_gate_enable.rst
   * - tree with the macro lead
     - 9f0116e
     - 4_2_tree, setup repair stopped
     - -123.8
     - -6,449
     - not measured
     - not run
     - not run
     - not measured
     - tree_gate_enable.rst
   * - first pass, placement
     - 86af236 on the outline of 0680344
     - detailed placement
     - -4.1
     - -4.1
     - -3.8
     - not run
     - not run
     - 15,976.4 with taps
     - pass1.rst
   * - first pass, tree, setup and hold repair
     - 86af236, flow of a773fa6
     - 4_2_cts
     - -0.1
     - -0.1
     - -1.7
     - not run
     - not run
     - 16,992.0
     - pass1.rst
   * - first pass, global route
     - 86af236, flow of 61dac25
     - 5_1 global route, detailed routing not started
     - -144.0 before repair, -63.4 after
     - -11,973 after repair
     - -13.6 after repair
     - 0
     - not run
     - not measured
     - pass1.rst
   * - resized outline, placement
     - 0131f62
     - detailed placement
     - +1.4
     - 0
     - -3.4
     - not run
     - not run
     - not measured
     - pass1.rst
   * - Second pass, 86af236 on the outline of 0131f62
     - b3215ac
     - global route; detailed route killed for memory
     - -19.6
     - -63.9
     - -0.3
     - 0
     - not run
     - not read
     - pass2.rst
   * - Placement of the window change
     - 82adca0
     - detailed placement
     - +23.6
     - 0
     - -3.9
     - not run
     - not run
     - 15,983 with taps
     - pass2.rst
   * - Third pass trial, pin-order file of the old outline
     - f084d2f
     - detailed route, first iteration (stopped for memory)
     - +0.2
     - 0
     - +0.1
     - 0
     - 55,148 after the first iteration
     - not read
     - pass3.rst
   * - Third pass, 82adca0 on its own outline
     - bb0eb60
     - detailed route, three iterations, stopped as not converging
     - -0.0 (global route)
     - 0
     - +0.1
     - 0
     - 9,042 after the third iteration
     - not read
     - pass3.rst
   * - Third pass, global route again with less room on M2 and M3
     - b5c19a5
     - detailed route, first iteration (not finished at this commit)
     - +0.7 (global route)
     - 0
     - 0.0
     - 0
     - 41,194 after the first iteration
     - 17,136.7
     - pass3.rst
   * - Third pass rebuilt on the replaced machine, full route
     - 1b279d6
     - detailed route, first iteration at 80% (stopped: half the speed)
     - +0.7 (global route)
     - 0
     - 0.0
     - 0
     - 23,576 at 80% of the first iteration
     - 17,136.7
     - pass3.rst
   * - Third pass, bounded route (ROUTE_ITERATIONS=1)
     - 5b7850b, finish 27ef297
     - detailed route, two iterations; routed timing read, repair left out
     - -40.0 (extracted, dirty route)
     - -2,504.8
     - -8.7
     - 0
     - 7,026 after the second iteration
     - 17,136.7
     - pass3.rst
   * - Whole sign-off run on the bounded route
     - 94ac457
     - sign-off run, stopped in the rtl group after 1 h 55 min
     - -40.0 (func, SS, signoff)
     - -2,505
     - -8.7 (func, FF, signoff)
     - 0
     - drc failed on 12 rules; lvs 254 shorts
     - 17,136.7
     - pass3.rst
   * - Second routing stage on the bounded route
     - 94ac457, second stage as in 1c36857
     - second iteration at 60%, ended with the session
     - not read
     - not read
     - not read
     - 0
     - 15,355 at 60% of the second iteration
     - 17,136.7
     - pass3.rst
   * - Fourth pass, global route (leaves of 20 sinks)
     - f843a0e
     - global route with repair
     - +0.4 (global-route parasitics, after repair)
     - 0
     - 0.0
     - 0
     - not run
     - not read
     - pass4.rst
   * - Fourth pass, bounded route to GDS and the whole sign-off run
     - e2ff432
     - sign-off run on the route with two iterations, no second stage, no routed repair
     - -42.0 (func, SS, signoff)
     - -2,392
     - -11.4 (func, FF, signoff)
     - 0
     - 7,174 router violations; drc 7 rules, 208 markers in 89 windows; lvs 267 shorts
     - 17,181.5
     - pass4.rst
   * - Second routing stage on the fourth pass's route (violating nets' wires removed)
     - 0ff6865
     - second iteration at 90%, stopped with DRT-1231, no database
     - not read
     - not read
     - not read
     - 0
     - 23,761 after the first iteration, 9,337 at 80% of the second
     - 17,181.5
     - pass5.rst
   * - Synthesis with the register arrays' RTL names
     - 9ecfc94
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15,450.6
     - pass5.rst
   * - Fifth pass, global route (RTL names in synthesis)
     - b1189ce
     - global route with repair
     - +3.0 (global-route parasitics, after repair)
     - 0
     - 0.0
     - 0
     - not run
     - not read
     - pass5.rst
   * - Fifth pass, detailed route to the end and the routed repair round
     - b1189ce
     - repair round's detailed route, stopped in its third iteration with DRT-1231 (579 violations at 40%)
     - -41.1 routed, +0.3 after repair (flow extraction, resizer's estimate)
     - -2,061.2 routed
     - -9.8 routed, +2.0 after repair (with 2 ps margin)
     - 0
     - 4 router violations after iteration 64 (M4 spacing at abutted macro stacks)
     - not read
     - pass5.rst
   * - Gap between stacked macros, clean clone to the early sign-off run
     - 02ff06d
     - global placement, floorplan checks and early sign-off run
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - pass5.rst
   * - Clean clone, full .ci/run
     - a901651
     - the CI test (make test), passed in 44 min
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - pass6.rst
   * - Sixth pass, global route (gap between stacked macros)
     - a901651
     - global route with repair
     - +1.4 (global-route parasitics, after repair)
     - 0
     - +0.2
     - 0
     - not run
     - not read
     - pass6.rst
   * - Sixth pass, detailed route
     - a901651
     - detailed route, 0 violations after six iterations (2 h 10 min)
     - -51.5 routed (flow extraction)
     - -718.5 routed
     - -5.3 routed
     - 0
     - 0 router violations
     - not read
     - pass6.rst
   * - Sixth pass, routed repair round
     - a901651, then d506218
     - repair round; its incremental detailed route stopped twice on DRT-1231, and the full reroute of d506218 was stopped in its first iteration
     - +2.5 after repair (resizer's estimate)
     - 0 after repair (resizer's estimate)
     - +2.0 after repair (with 2 ps margin)
     - 0
     - 1,881 after the second attempt's second iteration
     - not read
     - pass6.rst
   * - Sixth pass, repair round with full reroute, final views and whole sign-off run
     - 273b13d (flow of d506218)
     - GDS and the whole sign-off run: SIGNOFF FAIL, 21 groups passed, clocks open; rtl, routing, drc, lvs, electrical and slack's setup failed only on stale pending rows
     - +1.1 (sign-off, SS)
     - 0 (sign-off)
     - -2.0 (sign-off, FF, 9 endpoints)
     - 0
     - pass (89 of 442 windows)
     - 17,306.8
     - pass6.rst
   * - Clock trunk probe
     - a901651 (scan database)
     - tree stage only, eight trunk variants
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - tree_probe.rst
   * - Sixth pass, hold ECO stage
     - c85037b
     - 8 leaf splits and 420 hold buffers; incremental route stopped in its third iteration (1,690 and 557 violations after the first two), no database
     - +1.1 before the stage (flow)
     - 0 before the stage (flow)
     - -1.6 before the stage (flow)
     - 0
     - 557 router violations when stopped
     - not read
     - pass6.rst
   * - Leaf-gate clock probe
     - a901651 (scan database), script of 42ca2f2
     - tree stage only, seven variants of gate clones on flat taps
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - tree_probe.rst
   * - Seventh pass, repair round with leaf splits and 8 ps hold margin
     - e27d14a
     - repair round and its full reroute, 0 violations after seven iterations (2 h 16 min)
     - -0.3 (flow extraction)
     - -0.3 (flow extraction)
     - +1.5 (flow extraction)
     - 0
     - 0 router violations
     - not read
     - pass7.rst
   * - Seventh pass, hold ECO stage with its route
     - 37b31a5
     - one threshold swap, 2 leaf splits, 34 hold buffers; incremental route stopped in its first iteration (429 violations at 70%)
     - +3.5 after the swap (flow)
     - 0 after the swap (flow)
     - +1.5 before the route (flow)
     - 0
     - 429 when stopped
     - not read
     - pass7.rst
   * - Seventh pass, first sign-off run (HOLD_ECO_ROUTE=0)
     - d2970a4
     - final views; sign-off run stopped after 15 minutes: lvs and parasitics found the swapped cell's three nets open
     - +4.1 (flow, finish)
     - 0 (flow)
     - +1.5 (flow)
     - 0
     - lvs: 3 open nets
     - not read
     - pass7.rst
   * - Seventh pass, second sign-off run (swaps in a session of their own)
     - c9324ad
     - final views; sign-off run stopped after 33 minutes with routing and rtl running: every finished group passed but clocks, on a stale pending row
     - +3.5 (flow, finish)
     - 0 (sign-off, slack passed)
     - +1.5 (flow; sign-off slack passed)
     - 0
     - drc pass (89 of 442 windows), lvs pass
     - 17,411.3 (own check)
     - pass7.rst
   * - Seventh pass, whole sign-off run
     - e7b3c60 (views of c9324ad)
     - own checks and the whole sign-off run: SIGNOFF PASS, 28 groups passed
     - +3.5 (sign-off, SS)
     - 0 (sign-off)
     - +0.1 (sign-off, FF)
     - 0
     - pass (89 of 442 windows)
     - 17,411.3
     - pass7.rst
   * - Rebuild from a clean checkout, first step (``make route``)
     - 7fc8c5d
     - synthesis to detailed route, in an empty build folder; same route as the sixth pass's (DEF and guides byte for byte)
     - +1.4 (flow, global route)
     - 0 (flow, global route)
     - +0.2 (flow, global route)
     - 0
     - 0 after six iterations (router)
     - not read
     - rebuild.rst
   * - Rebuild from a clean checkout, second step (``make signoff SIGNOFF_ARGS=--record``)
     - 270990d
     - repair round, final views, own checks and the whole sign-off run: SIGNOFF PASS, 27 groups passed (lock not applicable in the clone); final DEF and netlist byte for byte the seventh pass's
     - +3.5 (sign-off, SS)
     - 0 (sign-off)
     - +0.1 (sign-off, FF)
     - 0
     - pass (89 of 442 windows)
     - 17,411.3
     - rebuild.rst
   * - Eighth pass, ``make route`` from an empty build folder
     - 9aa6b7d
     - synthesis to global route with repair, clean; detailed route running
     - +0.3 (flow, global route)
     - 0 (flow, global route)
     - +0.2 (flow, global route)
     - 0
     - not reached
     - 15,446.4 at synthesis
     - pass8.rst
   * - Ninth pass, ``make cts`` then ``make route`` from an empty build folder
     - 87064b7 to the tree, 0165bb2 for the route
     - synthesis to detailed route; global route's repair with port buffers, leaf sizing and 10 / 12 ps margins; route on 8 threads, clean after six iterations in 1 h 37 min
     - +4.7 (flow, global route)
     - 0 (flow, global route)
     - -6.6 (flow, global route)
     - 0
     - 0 after six iterations (router)
     - not read
     - pass9.rst
   * - Ninth pass, ``make signoff ECO_ROUND=0 SIGNOFF_ARGS=--record``
     - 8eb9e3f
     - routed repair round left out, 21 threshold swaps, final views, views, own checks and the whole sign-off run: SIGNOFF FAIL on slack, clocks, electrical and gatesim (open items)
     - -0.3 (sign-off, SS)
     - -0.3 (sign-off)
     - -9.1 (sign-off, FF)
     - 0
     - pass (89 of 442 windows)
     - 17,665.8
     - pass9.rst
   * - Tenth pass, ``make signoff ECO_ROUND=0``, stopped at the global route
     - 6b97d29 (RTL 511dcdb, two issue lanes)
     - synthesis to the global route's repair; setup repair ended at -61.7 ps on the state table's pins, below the 58.8 ps floor for detailed routing, and the run was stopped for the RTL fix (0ad12f7, 2e5f412)
     - -61.7 (flow, global route, after setup repair)
     - -8,986.9 (flow, global route)
     - -2.3 (flow, clock tree)
     - 0
     - not reached
     - 16,218.2 at synthesis
     - pass10.rst
   * - Eleventh pass, ``make signoff ECO_ROUND=0 SIGNOFF_ARGS=--record``, resumed with ``make finish ECO_ROUND=0``
     - 2e5f412 (flow as 6b97d29)
     - synthesis to the global route's repair; stopped in the first iteration of the detailed route when its session ended, not resumed
     - +11.5 (flow, global route)
     - 0 (flow, global route)
     - +8.0 (flow, global route)
     - 0
     - not reached
     - 16,315.8 at synthesis
     - pass11.rst
   * - Size repair, first version, ``make synth`` and the floorplan
     - 22696ef
     - floorplan, 52.17%, below 53.0% +- 0.5; stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15,146.0 at synthesis
     - pass12.rst
   * - Size repair, second version, ``make floorplan``
     - c6a2657
     - floorplan, 52.76%; a start of the pass stopped there when a review found the resource-close hold-off (runs/pass12.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15,353.9 at synthesis
     - pass12.rst
   * - Twelfth pass, ``make signoff ECO_ROUND=0 SIGNOFF_ARGS=--record``
     - 0916199
     - whole sign-off run, SIGNOFF FAIL: setup and hold met in both modes, but stale hold and setup rows in signoff/pending; clock slew 146.6 ps at TT (H-tree leaves never sized), 29 signal pins over 0.32 ns at FF, size; routed without the repair round (``ECO_ROUND=0``); the global route's first run was stopped by a session's end, and the stage ran again from the saved clock tree in the next session
     - +2.2 (sign-off)
     - 0 (sign-off)
     - +3.2 (sign-off)
     - 0 (global route)
     - 0 (router and sign-off)
     - 17,598.7 (final)
     - pass12.rst
   * - Thirteenth pass, ``make signoff ECO_ROUND=0 NUM_CORES=8 SIGNOFF_ARGS=--record``
     - 4ce1729
     - GDS and the whole sign-off run, unfinished at the session's close (rtl group running): slack, DRC, LVS, routing and the rest passed; clocks and size open; electrical failed one item with no slew, capacitance or fanout violation; skew 80.2 ps at SS over 80 ps; clock leaves over 60 ps at TT; routed without the repair round
     - +2.2 (flow)
     - 0 (flow)
     - +3.0 (flow)
     - 0 (global route)
     - 0 (router); DRC group passed
     - 17,687.9 (final)
     - pass13.rst
   * - Fourteenth pass, ``make grt`` then ``make signoff ECO_ROUND=0 NUM_CORES=8 SIGNOFF_ARGS=--record``
     - 78e0be8
     - global route, with 151 clock leaves moved among their sinks and the worst leaf at 40.0 ps at SS (estimate); run twice, the second time from an empty build folder at 75a7b46, with the same figures through the detailed route's first iteration (44,011 violations); each detailed route stopped in its second iteration at the session's close, so no routed database
     - +9.0 (global route)
     - 0 (global route)
     - +1.4 (global route)
     - 0 (global route)
     - not run
     - not read
     - pass14.rst
