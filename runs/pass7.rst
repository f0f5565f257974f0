Seventh back-end pass: repair round with leaf splits and hold margin
====================================================================

The sixth pass (runs/pass6.rst) ended its whole sign-off run with hold
-2.0 ps at FF on 9 endpoints and clock slew 91.6 ps at TT on one leaf,
both moved there by the repair round's full reroute, and its hold ECO stage
after the round was stopped in its incremental route. This pass moves both
fixes into the repair round itself, ahead of its one full reroute
(commit e27d14a):

* clock leaves are sized up to 55 ps at SS (64 before), and a leaf still
  over that with the largest buffer gets a twin buffer for the farther half
  of its sinks;
* setup is repaired with a 3 ps margin (0 before) and hold with 8 ps
  (2 before): the sixth pass's reroute moved the worst hold by 4.0 ps
  against the resizer's figure;
* the hold ECO stage (flow/eco_hold.tcl) now acts only where the round's
  extraction still shows hold under 1 ps or a leaf over 60 ps at SS, and
  otherwise copies the round's database.

``make signoff SIGNOFF_ARGS=--record`` at commit e27d14a started from the
sixth pass's saved clean route (5_route_clean.odb, flow a901651, RTL
82adca0), since only the round's inputs had changed: the flow's extraction,
the repair round and its full reroute on 6 threads, the hold ECO stage, the
final views, our own checks and the whole sign-off run.

Repair round
------------

.. code-block:: text

   [INFO FLW-0500] routed: setup WNS -51.5 ps, TNS -718.5 ps, hold WNS -5.3 ps
   [INFO FLW-0507] 21 input port buffers
   [INFO RSZ-0038] Inserted 17 buffers in 15 nets.
   [INFO FLW-0504] 574 clock leaves, 56 size steps
   [INFO FLW-0505] 4 clock leaves over 55 ps at SS after sizing, worst 71.6 ps
   [INFO FLW-0509] leaf clkbuf_leaf_8_u_window\/g_entry\[5\].entry_clk: 59.4 ps at SS, 10 of 20 sinks moved to clock_leaf_split_0
   [INFO FLW-0509] leaf clkbuf_leaf_10_u_window\/g_entry\[12\].entry_clk: 55.1 ps at SS, 10 of 20 sinks moved to clock_leaf_split_1
   [INFO FLW-0509] leaf clkbuf_leaf_0_u_window\/g_entry\[11\].entry_clk: 71.6 ps at SS, 10 of 20 sinks moved to clock_leaf_split_2
   [INFO FLW-0509] leaf clkbuf_leaf_9_u_window\/g_entry\[0\].entry_clk: 58.5 ps at SS, 10 of 20 sinks moved to clock_leaf_split_3
   [INFO FLW-0515] 4 clock leaves split
   [INFO RSZ-0094] Found 80 endpoints with setup violations.
   [INFO RSZ-0051] Resized 16 instances: 3 up, 0 up match, 0 down, 13 VT
   [INFO RSZ-0046] Found 1472 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1518 hold buffers.
   [INFO FLW-0501] 3199 nets changed by the repair get new global routes
   [INFO FLW-0508] wires of all 123656 routed signal nets removed ahead of the round's detailed route

Setup repair ended at +3.3 ps (resizer's figure). The 56 leaf size steps
and the four splits moved clock arrivals, so hold read -30.4 ps before its
repair (on scan inputs, worst u_window/g_entry[7].stored_instance_fit/SI)
and +8.0 ps after it, with 1,518 hold buffers (+0.5% of cell area) against
143 in the sixth pass.

The round then removed every signal wire and routed the whole block again
from the guides on 6 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 (guide tiles)
     - 6
   * - Violations after it
     - 40,908
     - 6,492
     - 5,023
     - 103
     - 2
     - 2
     - 0
   * - Minutes
     - 39.9
     - 46.3
     - 31.0
     - 16.5
     - 1.5
     - 0.2
     - 1.0

It took 2 h 16 min 28 s with a peak of 45.7 GB (39.9 GB in the sixth pass),
and left 1,025,141 um of wire and 1,462,313 vias. The round's own
extraction then read:

.. code-block:: text

   [INFO FLW-0500] after the repair round: setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 1.5 ps

So the reroute moved setup by 3.6 ps against the resizer's +3.3 ps, as it
had moved hold by 4.0 ps in the sixth pass, and hold kept 1.5 ps of its
8 ps margin (on the flow's extraction, with both corners in one session).

Hold ECO stage
--------------

The stage as committed in e27d14a checked only hold and the leaves, and
would have passed setup -0.3 ps on. The stage now repairs a setup miss by
threshold swaps alone (commit 65e85a4): ASAP7's three flavours of a cell
share their footprint and pins (the LEF views differ only in the implant
layers), so a swap keeps every routed wire valid and needs no route. Its
first run stopped with a segmentation fault in the global router's callback
on ``swapMaster`` (``grt::GlobalRouter::addDirtyNet``), since no global
route was set up in the session; it now opens an incremental global route
first (commit 37b31a5). Then:

.. code-block:: text

   [INFO FLW-0530] after the repair round: setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 1.5 ps
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO FLW-0540] threshold swap: u_window/_37726_ NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_SL
   [INFO FLW-0530] after 1 threshold swaps: setup WNS 3.5 ps, TNS 0.0 ps, hold WNS 1.5 ps
   [INFO FLW-0537] worst clock leaf 62.9 ps at SS
   [INFO FLW-0535] leaf clkbuf_leaf_9_u_window\/g_entry\[2\].entry_clk: 62.2 ps at SS, 10 of 20 sinks moved to clock_leaf_hold_split_0
   [INFO FLW-0535] leaf clkbuf_leaf_10_u_window\/g_entry\[1\].entry_clk: 62.9 ps at SS, 10 of 20 sinks moved to clock_leaf_hold_split_1
   [INFO RSZ-0032] Inserted 34 hold buffers.
   [INFO FLW-0533] 72 nets changed by the hold repair are routed again

Two leaves that the round had sized to 55 ps or less came out of the
reroute at 62.2 and 62.9 ps at SS, so the stage went on to its routed ECO.
Its detailed route took 7.7 minutes for pin access and then, as in the
sixth pass, walked the whole die in its first iteration: 429 violations
after 20 minutes, at 70%, 44 GB. With violations left after its first
iteration, the route needed at least one more iteration of about
30 minutes, and the sign-off run after it would not have ended within the
session, so the route was stopped. The flow now has a
setting for that case (commit d2970a4): HOLD_ECO_ROUTE=0 keeps the stage to
the threshold swaps and reports what it leaves open; the default, 1, still
routes. ``make signoff HOLD_ECO_ROUTE=0 SIGNOFF_ARGS=--record`` then ran
the stage, the final views, our own checks and the whole sign-off run:

.. code-block:: text

   [WARNING FLW-0541] HOLD_ECO_ROUTE=0: the routed hold ECO is left out with hold 1.5 ps and the worst clock leaf at 62.9 ps at SS

First sign-off run: three open nets
-----------------------------------

The stage's session wrote the swapped database itself (commit d2970a4), and
the final views (flow/finish.tcl: setup +4.1 ps, hold +1.5 ps by its own
extraction) went
to our own checks and the whole sign-off run. Within 15 minutes the run had
passed lock, placement, size, structure, design, grid, bench, equiv,
coverage, crossings, gatesim, power, electrical, slack (36 of 36, setup and
hold in both modes), corners, drc and macros, and failed two groups on the
same three nets:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 424 s
           fail opens: 3 of 126927 nets open: u_window/_36201_ (u_window/_37723_/Y on M1 at 91.044 100.746 um does not reach u_window/_37726_/A), u_window/_36203_ (u_window/_37725_/Y on M1 at 91.152 100.674 um does not reach u_window/_37726_/B), ...
   FAIL  parasitics   0 of 3 items passed, 786 s
           fail SS: 3 of 126855 loaded nets have no or partial parasitics (unrouted or open?): u_window/_36201_, u_window/_36203_, u_window/_36204_

u_window/_37726_ is the cell that the stage had swapped. In 5_hold.odb its
three nets had no wire at all, while in 5_eco.odb they had; the kit's GDS
of the two flavours differs only in the threshold marker layer, and a plain
``swapMaster`` on 5_eco.odb in a session with nothing else loaded kept all
three wires. So the resizer's swap, in a session with timing and an
incremental global route loaded, removed the wires of the nets on the
swapped cell. Slack had passed with those three nets carrying no
parasitics, so it was not a valid result either. The run was stopped, and
the stage now only lists its swaps; flow/apply_swaps.tcl applies them to the
stage's copy of the round's database in a session of its own, checks that
each swap changes only the threshold flavour and that every signal net on a
swapped cell keeps its wire (commit c9324ad). On a copy of 5_eco.odb it
applied the swap with all three wires kept, and it stopped with FLW-0544 on
a line that swapped a NAND2x1 for a NOR2x1.

Final views and own checks
--------------------------

``make signoff HOLD_ECO_ROUTE=0 SIGNOFF_ARGS=--record`` at commit c9324ad
ran the stage again (the same swap, now applied by flow/apply_swaps.tcl:
``FLW-0547 1 threshold swaps applied``), then flow/finish.tcl, whose own
extraction read setup +3.5 ps and hold +1.5 ps. Our own checks on the final
views (the clock figures are estimates, on the macros' abstract views and
the planned internal latencies):

.. code-block:: text

   clock_skew: FAIL slow skew 90.9 ps (limit 80), insertion 463.6 ps (limit 350)
   clock_skew: FAIL typical skew 63.4 ps (limit 80), insertion 355.1 ps (limit 350)
   clock_skew: PASS fast skew 49.8 ps (limit 80), insertion 297.4 ps (limit 350)
   hold_buffer_area: PASS 9053 hold buffers, 660.0 um2 of 17411.3 um2 standard-cell area, 3.79% (limit 10%)
   vt_share: PASS 126283 cells, LVT 29018, RVT 71232, SLVT 26033, SLVT 20.6% (limit 32%)
   scan_shift: PASS 16 chains
   reset_xcheck: PASS 425 samples with every control output known

The bad cases of ``make check-cases`` gave their FAIL verdicts. Arrivals on
the final views (ps, min / mean / max; macro pins with their internal
latency):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - flops
     - 376.6 / 416.4 / 463.6
     - 291.7 / 320.9 / 355.1
     - 247.5 / 270.7 / 297.4
   * - fakeregfile_128x64, pin + 60
     - 380.3 / 381.1 / 381.8
     - 306.7 / 307.4 / 308.1
     - 267.3 / 268.0 / 268.7
   * - fakeregfile_64x64, pin + 50
     - 387.1 / 414.2 / 422.9
     - 307.5 / 325.3 / 333.6
     - 264.7 / 277.0 / 285.5
   * - fakeram7_256x32, pin + 80
     - 372.7 / 375.1 / 377.4
     - 308.0 / 308.8 / 309.5
     - 273.6 / 273.8 / 273.9
   * - fakeram7_128x64, pin + 70
     - 383.4 / 392.1 / 400.4
     - 310.0 / 316.3 / 322.4
     - 270.5 / 275.4 / 280.4

Against the sixth pass, the leaf sizing and splits moved the latest flop by
+1.0 ps at SS and +0.9 ps at TT, and skew by +1.8 / +2.8 / +1.7 ps at SS /
TT / FF. The macros were balanced as in the sixth pass (each on a tap of its
own, padded at TT to the midpoint of the latest tap, runs/pass6.rst). Skew
misses at SS and insertion at SS and TT, as before (clock_insertion). The
hold buffers rose from 7,785 to 9,053 with the 8 ps margin, 3.79% of the
cell area against 10%.

Second sign-off run: a stale row
--------------------------------

The whole sign-off run on these views, beside our own checks, passed every
group it had finished in 33 minutes, lvs and parasitics among them (the
three nets are routed again), and slack with 36 of 36 items (setup and hold
in both modes, at SS and FF with extracted parasitics and 5% OCV). Clocks
failed on one item only:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 1479 s
           fail pending/slew/*: nothing fails under the pending row maracal_dbc:clocks:slew/*: remove the row

Sign-off's extraction read every register clock pin within 60 ps at TT,
where the flow's extraction had read the two leaves at 62.2 and 62.9 ps at
SS: so the slew row had been kept on the flow's figure and was wrong. It
was removed (commit 1e7f105). The run was stopped there, with routing and
rtl still running, so that a whole run with the corrected open items could
end in this session; the figures above are of that run's groups as they
ended, not a verdict.

Whole sign-off run
------------------

``make signoff HOLD_ECO_ROUTE=0 SIGNOFF_ARGS=--record`` at commit e7b3c60
(the same views; the stages were current, so it ran our own checks and the
whole sign-off run only). Our own checks gave the figures above again. The
sign-off run took 1 h 6 min (rtl 3,691 s, routing 2,250 s, ir 1,900 s):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 510 s
   PASS  electrical   13 of 13 items passed, 678 s
   PASS  parasitics   3 of 3 items passed, 680 s
   PASS  slack        36 of 36 items passed, 684 s
   PASS  drc          3 of 3 items passed, 1054 s
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 1582 s
   PASS  ir           2 of 2 items passed, 1900 s
   PASS  routing      6 of 6 items passed, 2250 s
   PASS  rtl          7 of 7 items passed, 3691 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 49 of 52217 compare points rest on 20000 random cycles (u_ingress.in_crc[0], u_ingress.in_crc[10], u_ingress.in_crc[11] and 46 more)
   SIGNOFF PASS maracal_dbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group passed: lock, placement, size, structure, design, grid, bench,
equiv, crossings, coverage, lvs, electrical, parasitics, slack, corners,
macros, gatesim, power, drc, mutants, exceptions, clocks, constrained, sdc,
ir, routing, rtl and goals. Its figures went to runs/signoff.csv
(``--record``): setup slack +3.465 ps at SS, hold slack +0.097 ps at FF,
17,411.3 um2 of cells, 1,025,140 um of wire, 132.5 mW; IR drop 2.71% on
VDD and 2.51% on VSS (static, with ideal supplies on the M9 pins). Figures
that touch the SRAM macros rest on their typical-only views and are
estimates.

Hold passed with 0.1 ps to spare, where the flow's extraction had read
+1.5 ps: sign-off read 1.4 ps less than the flow here, against 0.4 ps in
the sixth pass. The margin left after the round's reroute is thin, and the
next round should keep more than 8 ps ahead of a full reroute. make itself
ended with status 2, since our own clock_skew check fails at SS and TT
(open item clock_insertion).

Against the sixth pass's whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Sixth pass
     - Seventh pass
   * - setup, SS, both modes
     - +1.1 ps
     - +3.5 ps
   * - hold, FF, both modes
     - -2.0 ps on 9 endpoints
     - +0.1 ps
   * - clock slew, TT
     - 91.6 ps on 5 pins
     - pass
   * - verdict
     - SIGNOFF FAIL (stale rows, hold, clocks open)
     - SIGNOFF PASS
   * - skew SS / TT / FF (own check)
     - 89.1 / 60.6 / 48.1 ps
     - 90.9 / 63.4 / 49.8 ps
   * - insertion SS / TT / FF (own check)
     - 462.6 / 354.2 / 297.6 ps
     - 463.6 / 355.1 / 297.4 ps
   * - hold buffers (own check)
     - 3.28%
     - 3.79%
