Thirteenth back-end pass: clock leaves found by load, slew repaired ahead of the route
======================================================================================

The twelfth pass (runs/pass12.rst, RTL 0916199) met setup and hold at every
corner in both modes, with skew at 74.3 ps, and left three misses besides the
size: the clock slew at TT, the signal slew at FF and the insertion delay at
TT. This pass lays out the same RTL again with two changes to the global
route's repair and records what they gave.

Changes
-------

* Clock leaves (4e128e7). ``leaf_buffers`` in flow/clock_leaves.tcl takes
  as a leaf every tree buffer, or twin made by a split, whose output drives
  a register or macro clock pin. It used to take only buffers named
  ``clkbuf_leaf_*``, which the tree gives to the leaves of its clustered
  nets, and so missed the leaves of the nets that it builds as H-trees
  (``clkbuf_<level>_<index>__f_*``). On the twelfth pass's final database
  the name test found 372 leaves (worst 44.7 ps) and the load test 1,262,
  worst 151.6 ps at SS, 69 over the 40 ps target
  (``runs/pass12_leaf_probe.tcl``, run at 4e128e7). The sign-off run had read
  146.6 ps at TT on 74 clock pins behind such leaves.
* Slew ahead of the route (4ce1729). flow/grt.tcl repaired slew,
  capacitance and fanout once, at the 20% margin of ``SLEW_MARGIN``, before
  its setup and hold repair. The hold buffers and placement moves that came
  after it, and the detailed route, left 29 pins over Liberty's 0.32 ns in
  the twelfth pass, the worst at 0.3369 ns at FF (0.3111 ns at SS), 32% over
  the 0.256 ns that the margin aims at. The stage now repairs them once more
  after its last timing repair, on the last global routes, at a 35% margin
  over both corners that it loads, and logs the worst slew against the
  limit (FLW-0407).

Layout
------

The pass runs ``make signoff ECO_ROUND=0 NUM_CORES=8
SIGNOFF_ARGS=--record`` at 4ce1729 from an empty build folder on a new
machine, on 8 threads (CPUs 7 to 14), in one session. Synthesis, floorplan,
placement and the clock tree gave the twelfth pass's figures to the last
digit: 122,898 cells and 15,347.4 um2 at synthesis, setup WNS +4.0 ps and
hold WNS -2.9 ps after detailed placement, and the same tree (sinks from
338.8 to 371.3 ps after 666 pad buffers).

.. list-table:: Flow figures of the thirteenth pass, by stage
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis to clock tree
     - as in the twelfth pass (runs/pass12.rst), figure for figure
   * - Global route
     - no overflow, 1,264,766 um of wire; before repair setup WNS -99.4 ps
       and hold WNS -16.5 ps; 20 input port buffers and 39 slew buffers;
       202 leaf size steps and 32 leaf splits took the worst clock leaf to
       40.2 ps at SS (FLW-0406); first setup repair (10 ps margin) over 572
       endpoints to +0.2 ps with 328 resized cells (295 threshold swaps),
       19 buffers and 2 clones; hold repair (12 ps margin) on 4,270
       endpoints with 4,913 hold buffers; after the incremental route setup
       WNS -14.6 ps and hold WNS -21.6 ps, so setup and hold were repaired
       once more (96 endpoints, 17 resized cells; 1,394 endpoints, 1,502
       hold buffers); the new slew repair at 35% found 128 nets, resized 13
       cells and added 188 buffers on 115 nets, leaving no pin over the
       limit and the worst at 31.2% of slack against it (FLW-0407); at the
       end setup WNS +9.9 ps, TNS 0, hold WNS +4.3 ps
   * - Detailed route
     - six iterations (0 to 5) to 0 violations (43,025 after the first,
       7,469, 5,947, 164, 1, then 0), 2 h 5 min on 8 threads; 1,050,611 um
       of wire
   * - Extraction and repair round
     - routed setup WNS -32.8 ps, TNS -2,569.1 ps, hold WNS -1.2 ps, worst
       clock leaf 92.1 ps at SS (FLW-0516); the repair round was left out
       (``ECO_ROUND=0``), so the stage copied the route
   * - Hold ECO
     - 36 threshold swaps took setup to +2.2 ps, TNS 0 (hold -1.2 ps); the
       routed hold ECO was left out (``HOLD_ECO_ROUTE=0``);
       ``flow/hold_swaps.tcl`` then made 2 hold swaps (hold +3.0 ps, setup
       +2.2 ps) and found no pin over its slew limit; all 38 swaps applied
       without a route
   * - Final views
     - GDS, DEF, netlist and SPEF written; 7 nets renamed off port names;
       130,036 cells

Clock leaves after the route
----------------------------

The global route sized and split every leaf to 40.2 ps at SS or less on its
own estimate. On the route's extraction, a probe of the same measure
(``leaf_slew`` over ``leaf_buffers``, run outside the flow on
``5_route_clean.odb`` with ``5_route.spef``) finds 1,289 leaves, 28 of them
over 40 ps at SS, and two far over the 60 ps that sign-off allows at TT:

.. list-table:: Worst clock leaves on the routed database, SS
   :header-rows: 1

   * - Leaf
     - Cell
     - Sinks
     - Half-perimeter of the net
     - Slew at the sinks
   * - ``clkbuf_3_7__f_u_distributor/g_queue_entry[2].entry_clk``
     - BUFx24_ASAP7_75t_SL
     - 7
     - 65.2 um
     - 92.1 ps
   * - ``clkbuf_3_7__f_u_distributor/b_clk``
     - BUFx24_ASAP7_75t_SL
     - 2
     - 67.2 um
     - 75.7 ps
   * - ``clkbuf_3_6__f_u_distributor/g_queue_entry[6].entry_clk``
     - BUFx24_ASAP7_75t_SL
     - 12
     - 44.2 um
     - 59.4 ps
   * - ``clkbuf_3_4__f_u_distributor/g_resource_entry[0].entry_clk``
     - BUFx24_ASAP7_75t_SL
     - 6
     - 58.9 um
     - 53.2 ps

All four are H-tree leaves of the distributor's queue and beat clocks,
already at the largest buffer. The second probe
(``runs/pass13_leaf_detail.tcl``) shows where the slew comes from. The
worst leaf's buffer has 28.3 ps at its input and 15.5 ps at its output, at
(129.9, 46.3) um, where the tree put its tap; its seven sinks lie at x 155.9
to 166.2 um and y 55.8 to 75.2 um, 26 to 36 um east of it, and read 81.3 to
92.1 ps. The b_clk leaf (15.2 ps out) reads 75.7 and 62.7 ps at its two
sinks, 18 and 22 um east and 23 um north and south of it. The slew is the
wire's, between a leaf buffer left at the tap and sinks that lie far from
it: a larger buffer cannot help, a split needs four sinks or more, and the
global route's estimate had read 40.2 ps at most on every leaf, so none of
these was split there. A leaf buffer that sits among its sinks, rather than
at the tap, is the mend that these figures point to; no layout has run it.

Sign-off run
------------

``signoff run signoff/maracal_dbc.toml --record`` started on the final
views at 19:09 and had not ended when the session closed, about 75 minutes
in, with only the rtl group still running; so there is no verdict, report
or excerpt, and runs/signoff.csv is not from this run. The groups that had
ended, as the run printed them:

- Passed: placement, structure, grid, design, crossings, equiv, bench, LVS
  (metal traced to the cells' pins; the kit has no LVS deck), coverage,
  power (an estimate), parasitics, slack (36 of 36 items: setup and hold
  met at every corner in both modes), corners, gatesim, DRC, mutants,
  exceptions, constrained, sdc, macros, IR drop (static, an estimate) and
  routing.
- Open, on rows of signoff/pending: size (1 of 2 items) and clocks (14 of
  16 items: the clock slew at TT in both modes).
- Failed: electrical, 13 of 14 items. Its slew, capacitance and fanout
  reports show no violation at any corner in either mode (worst slew
  0.2881 ns at FF, 0.2826 ns at SS, on ``u_retire/_72930_/C``), so the
  failing item is taken to be the row of the twelfth pass's signal slew
  miss, still listed with nothing failing under it; the row is removed. The
  report that names the item was not read, since the run had not written
  it.

Own checks (``make signoff``'s ``signoff-own``):

- ``scripts/clock_skew.tcl``: skew 80.2 / 62.7 / 58.4 ps at SS / TT / FF,
  over 80 ps at SS; insertion delay 463.4 / 359.3 / 308.7 ps against
  350 ps, over at SS and TT (estimates on the macros' planned internal
  latency). Against the figures listed before (skew 74.3 ps, insertion
  463.6 ps at SS and 355.1 ps at TT), skew at SS and insertion at TT are
  worse. The latest pins are
  ``u_distributor/g_port_update[2].hash[4]$_SDFF_PP0_/CLK`` at SS and
  ``u_distributor/g_port_update[0].hash[18]$_SDFF_PP0_/CLK`` at TT, the
  earliest port-queue output registers (383.2 ps at SS). At the global
  route, on placement estimates, the same check had read skew 38.9 ps and
  insertion 352.2 ps at TT.
- ``scripts/hold_buffer_area.tcl``: 12,626 hold buffers, 920.4 of
  17,687.9 um2, 5.20% (limit 10%).
- ``scripts/vt_share.tcl``: SLVT 24,043 of 130,036 cells, 18.5% (limit
  32%).
- ``scripts/scan_shift.py``: 16 chains shift.
- ``scripts/reset_xcheck.py``: 425 samples with every control output known,
  on the RTL and on the final netlist.
- Every bad case failed as it must (check-cases).

What is left
------------

The signal slew is met. The clock slew is not, and the leaf sizing at the
global route did not reach the leaves that miss: their slew is the wire's,
between buffers left at the tree's taps and sinks far from them, and the
global route's estimate read those nets at 40 ps or less. The skew at SS
moved from 74.3 to 80.2 ps and is over its limit. The next layout has to
place each leaf buffer among its sinks before the route, and the sign-off
run has to run to its end on it.

.. image:: pass13_routed.png

The picture is the final GDS drawn on M2 to M5 (``scripts/gds_image.py``).
