Twelfth back-end pass: the two-lane RTL within the frozen outline
=================================================================

The two issue lanes (197ecc2 to 2e5f412) took synthesis from 124,061 cells
and 15,446.4 um2 (9aa6b7d) to 131,060 cells and 16,315.8 um2, past the
123,551 cells and 15,437.3 um2 of the RTL freeze (82adca0), and the
floorplan from 53.04% to 55.29%, outside the 53.0% +- 0.5 that the frozen
outline allows (runs/pass11.rst). Most of the growth was in the distributor
(+3,399 cells), whose resource queue, issue stage and beat sources came with
the second lane, and in the window (+3,098), whose resource close read the
oldest entry through a third 111-bit record multiplexer into a register of
its own.

Size repair
-----------

The RTL of 0916199 makes these changes:

* The window's resource close shares the second close record. Its select
  (second oldest, the (b) close or the oldest) is known from the early join
  and misfit terms, before the late draw decision, and a resource close
  waits only in a cycle whose draw closes two batches. The resource record
  register is gone, and ``resource_valid`` marks ``close_record[1]``.
* The close queue's eight entries take their data through one multiplexer
  per half of the queue, since record 0 always goes to an entry of the write
  pointer's parity, instead of one multiplexer per entry.
* The window entries no longer store the room left on each axis beside the
  count. The fit and exact flags come from the count plus the next draw's
  count, computed while that draw is in I0.
* The retire unit keeps the low 7 bits of each batch's last-draw sequence
  number, since a batch takes no draw more than 64 after its first.
* The state unit's reference counts step by one signed two-bit value.

Two earlier versions were committed and replaced. 22696ef also cut the
resource queue to two records and fell to 52.17% at floorplan, below the
window. c6a2657 kept the room registers instead. A review of c6a2657
(doc/design_review.rst, S1 and S2) then showed that its resource-close hold
also covered cycles in which the draw only joined, so that zero-count joins
held aged batches in the window until the sequence table ran low, and that
the two-record queue closes at most two batches in three cycles. The hold
now needs no join, and the queue has four records again.

.. list-table:: ``make synth`` (flow/synth_report.tcl) and scripts/check_floorplan.py at WINDOW_DEPTH 16
   :header-rows: 1

   * - RTL
     - Cells
     - Standard-cell area
     - Distributor
     - Window
     - Retire
     - Floorplan
   * - 9aa6b7d, one lane
     - 124,061
     - 15,446.4 um2
     - 12,833
     - 37,295
     - not recorded
     - 53.04%
   * - 2e5f412, two lanes
     - 131,060
     - 16,315.8 um2
     - 16,232
     - 40,393
     - 46,420
     - 55.29%
   * - 22696ef, two-record queue, no room registers
     - 121,204
     - 15,146.0 um2
     - 13,174
     - 35,439
     - 44,949
     - 52.17%
   * - c6a2657, two-record queue, room registers
     - 122,677
     - 15,353.9 um2
     - 13,079
     - 37,417
     - 44,536
     - 52.76%
   * - trial: c6a2657 with the hold fix
     - 124,291
     - 15,539.8 um2
     - 13,079
     - 39,051
     - 44,536
     - 53.22%
   * - trial: 22696ef with the hold fix, its two-record queue passing an
       arriving record straight to its head
     - 122,133
     - 15,223.4 um2
     - 13,383
     - 36,159
     - 44,949
     - 52.36%
   * - 0916199, four-record queue, no room registers
     - 122,898
     - 15,347.4 um2
     - 13,989
     - 36,318
     - 44,949
     - 52.71%

The state unit gives 11,186 cells in every row from 22696ef on (11,559 at
2e5f412). The synthesis of a unit moves by up to a few hundred cells, and
once by 1,634, when the RTL changes elsewhere or by one term: the retire
unit of 2e5f412 gave 46,420, 46,521 and 47,328 cells in three trials that
changed only other units, and adding one term to the window's hold took the
window from 37,417 to 39,051 cells. The margins of 0916199 (653 cells,
89.9 um2, and 0.21 points above the lower edge of the floorplan window) are
therefore those of this RTL as committed, and a later RTL change must be
measured again.

Checks of the RTL of 0916199: the bench passes every run at WINDOW_DEPTH 16,
32 and 48, with the largest latency 9 edges over every draw-closed batch.
``sustained_open``, ``aged_states`` and the new ``resource_joins`` run with
``cmd_ready`` at 0 for 0 cycles outside drains and at most 8 edges.
``resource_joins`` fails on c6a2657 at depth 48 (449 sequence places in use
after edge 732, 513 at most). ``make model`` finds no error (window runs
88 s of the 300 s limit).

Layout
------

The pass runs ``make signoff ECO_ROUND=0 SIGNOFF_ARGS=--record`` at 0916199
from an empty build folder on 8 threads (CPUs 7 to 14). Its design.json
lists ``resource_joins`` as a thirteenth bench run, which d880fe5 folds into
the ``sustained_open`` run to keep the bench at twelve runs. The RTL and the
flow are the same, but the synthesis stage is keyed by design.json as well,
so a run at d880fe5 starts again from synthesis. Starts at 22696ef
and c6a2657 were stopped after their floorplans, when those RTLs were
replaced.

.. list-table:: Flow figures of the twelfth pass, by stage
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 122,898 cells, 15,347.4 um2, as in the trial above
   * - Floorplan
     - 52.71% after the scan swap and taps (scripts/check_floorplan.py)
   * - Detailed placement
     - setup WNS +4.0 ps, TNS 0 at SS; hold WNS -2.9 ps at FF before the
       clock tree; 50.7% placed after the synthesis buffers were removed;
       worst path from ``u_distributor/b_port[0]`` to the state table's
       address (``u_state_ram_0/addr_in[5]``)
   * - Clock tree
     - sinks from 248.7 to 353.2 ps before balancing, 338.8 to 371.3 ps
       (skew 32.4 ps) after 666 pad buffers in the trunk, on placement
       parasitics and the macros' planned internal latency (estimates);
       7,747 hold buffers; setup WNS +4.8 ps, TNS 0, hold WNS +1.1 ps;
       123,321 cells
   * - Global route
     - no overflow, 1,264,766 um of wire, M2 53% and M3 50% used; before
       repair setup WNS -99.4 ps and hold WNS -16.5 ps; 20 input port
       buffers and 39 slew buffers; first setup repair (10 ps margin) over
       562 endpoints to +0.2 ps with 303 resized cells (272 threshold
       swaps) and 19 buffers; hold repair (12 ps margin) on 4,266
       endpoints, worst -23.1 ps on a scan input, with 4,795 hold buffers;
       after the incremental route setup WNS -14.6 ps and hold WNS -5.8 ps,
       so setup and hold were repaired once more (91 endpoints, 14 resized
       cells; 1,082 endpoints, 1,084 hold buffers); at the end setup WNS
       +10.4 ps, TNS 0, hold WNS +11.4 ps, 129,285 cells, no antenna
       violation. The stage ran twice: the first run was stopped in its
       first hold repair by the end of a session, and the second, in the
       next session, started again from the saved clock tree
       (``make finish ECO_ROUND=0`` in the same build folder) and took
       1 h 18 min
   * - Detailed route
     - six iterations (0 to 5) to 0 violations (43,101 after the first,
       7,514, 5,748, then 3), 1 h 50 min on 8 threads, peak 42.6 GB
   * - Extraction and repair round
     - routed setup WNS -28.3 ps, TNS -2,540.7 ps, hold WNS -1.5 ps, worst
       clock leaf 44.7 ps at SS; the repair round was left out
       (``ECO_ROUND=0``), so the stage copied the route
   * - Hold ECO
     - 27 threshold swaps took setup to +2.2 ps, TNS 0 (hold -1.5 ps); the
       routed hold ECO was left out (``HOLD_ECO_ROUTE=0``);
       ``flow/hold_swaps.tcl`` then made 7 hold swaps (hold +2.4 ps, setup
       +2.2 ps) and 3 slew driver swaps, and left 29 pins over their slew
       limit; all 36 swaps applied without a route
   * - Final views
     - GDS, DEF, netlist and SPEF written; 7 nets renamed off port names;
       129,285 cells

The global route and everything after it ran in a second session, from the
saved clock tree database, with ``make finish ECO_ROUND=0``; the sign-off
run and the own checks then ran at e87e86a, whose RTL, constraints, flow and
sign-off configuration are those of 0916199 (the bench differs by the runs
of d880fe5 and 693dcfb).

Sign-off run
------------

``signoff run signoff/maracal_dbc.toml --record`` on the final views
(1 h 24 min) gave SIGNOFF FAIL: 23 groups passed, among them bench,
coverage, mutants, design, equiv, structure, gatesim, LVS (metal traced to
the cells' pins; the kit has no LVS deck), DRC (0 violations beyond the
stock markers), routing, IR drop (2.72%, static, an estimate), power
(132.3 mW, an estimate on the macros' typical-only views) and rtl. Excerpt:
runs/pass12_signoff.txt; figures: runs/signoff.csv. The run's own
``--record`` write of runs/signoff.csv was lost to a checkout in the build
clone before it was copied, so the file holds the same 15 figures taken from
the run's report.json in the same format.

- Slack: setup is met at every corner in both modes (worst +2.2 ps at SS in
  func) and hold too (worst +3.2 ps at FF). The group failed only because
  the rows for the ninth pass's hold and setup misses were still in
  signoff/pending with nothing failing under them; they are removed. A run
  of the slack, electrical, clocks and size groups alone at c46f051, with
  the rows removed (``--only``, its own ``--out``), passes slack (36 of 36
  items) and leaves electrical, clocks and size open: SIGNOFF PARTIAL.
- Clock slew: 146.6 ps at TT against 60 ps on 74 register and macro clock
  pins. The cause is in the flow: flow/clock_leaves.tcl sized and split
  only tree buffers named ``clkbuf_leaf_*``, while the tree names the leaves
  of the nets that it builds as H-trees ``clkbuf_<level>_<index>__f_*``, so
  those leaves were never sized. On the final database the name test finds
  372 leaves, worst 44.7 ps (the flow's FLW-0516 figure), and a test by load
  (a tree buffer whose output drives a clock pin) 1,262, worst 151.6 ps at
  SS, 69 of them over 40 ps, the worst on the distributor's close and
  resource queue entries (``runs/pass12_leaf_probe.tcl``, outside the flow
  and CI, run at 4e128e7). The flow now tests by load (4e128e7); a layout
  from the global route has still to show the result.
- Signal slew: 29 pins over 0.32 ns at FF in both modes, worst
  ``u_state_unit/_17149_/A`` at 0.3369 ns (0.3111 ns at SS), one of the 84
  loads of ``u_state_unit/place14899``. ``flow/hold_swaps.tcl`` found the
  same 29 pins and its driver swaps could not repair them; a buffer needs a
  route, which belongs to the repair round that this pass left out.
- Size: 104,073 cells, buffers and ties aside, against 72,000 (open, as
  before).

Own checks (``make -o build/backend/6_final.gds -k signoff-scripts
check-cases``):

- ``scripts/clock_skew.tcl``: skew 74.3 / 68.5 / 66.6 ps at SS / TT / FF,
  within 80 ps; insertion delay 458.9 / 365.5 / 317.3 ps against 350 ps,
  over at SS and TT (estimates on the macros' planned internal latency).
  Against the figures listed before (90.9 ps, 463.6 and 355.1 ps) skew and
  insertion at SS are better, and insertion at TT is 10.4 ps worse.
- ``scripts/hold_buffer_area.tcl``: 12,165 hold buffers, 886.8 of
  17,598.7 um2, 5.04% (limit 10%).
- ``scripts/vt_share.tcl``: SLVT 23,962 of 129,285 cells, 18.5% (limit 32%).
- ``scripts/scan_shift.py``: 16 chains shift.
- ``scripts/reset_xcheck.py`` could not run on the RTL: its Yosys frontend
  does not elaborate the ``$onehot0`` assertion that the distributor has
  carried since 197ecc2, and no layout had run the check since then. It now
  elaborates with the options of synthesis (``SYNTHESIS`` defined,
  assertions ignored; 8527d46) and passes on the RTL and on this pass's
  netlist (425 samples with every control output known), and still fails on
  ``tests/cases/reset_xcheck_unreset.sv``.
- Every bad case failed as it must (check-cases).

.. image:: pass12_routed.png

The picture is the final GDS drawn on M2 to M5 (``scripts/gds_image.py``).

.. image:: pass12_placed.png

The picture is the detailed placement (``scripts/layout_image.py``): cell
density in grey, the state table's four macros on the west edge, the
sequence table on the east, the payload store near the centre and the port
queues along the south edge, with the pins on the north edge in red.
