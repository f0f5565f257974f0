Fourteenth back-end pass: clock leaves moved among their sinks (to global route)
================================================================================

The thirteenth pass (runs/pass13.rst, RTL 0916199) left the clock slew at TT
open: H-tree leaves of the gated nets stood at the tree's taps, 26 to 36 um
from their sinks, and the wire between them read up to 92.1 ps at SS on the
route's extraction. This pass lays out the same RTL with the leaves moved
among their sinks. It ran twice, the second time from an empty build
folder on a new machine, and both runs gave the same figures. Each reached
the end of the global route, and each detailed route was stopped in its
second iteration when the session had to close, so the thirteenth pass
remains the last layout that reached GDS.

Change
------

* Leaf placement (78e0be8). ``place_leaves`` in flow/clock_leaves.tcl takes
  every leaf that ``leaf_buffers`` selects (each tree buffer or twin whose
  output drives a register or macro clock pin) and moves it to the middle of
  its sinks' bounding box where that brings its farthest sink more than
  10 um nearer. flow/grt.tcl calls it before its first global route, and
  again after the leaf splits, since a split leaves the buffer with its
  nearer sinks only; a detailed placement then legalises the cells.

Probe before the run
--------------------

``runs/pass14_leaf_move_probe.tcl`` (GAIN=10) on the tree database before
its repair (``4_2_tree.odb``, RTL 0916199, at 78e0be8), on placement
parasitics at SS: of 1,257 leaves, 685 had their farthest sink within
10 um, 259 within 10 to 20 um, 219 within 20 to 30 um, and 94 farther, the
farthest at 68.6 um. 149 leaves moved. The worst,
``clkbuf_3_7__f_u_distributor/g_queue_entry[2].entry_clk``, went from
105.3 to 33.4 ps with its farthest sink from 68.6 to 17.2 um, and
``clkbuf_3_5__f_u_distributor/g_resource_entry[0].entry_clk`` from 88.1 to
25.7 ps. A few leaves read a little worse after the move on this estimate
(``clkbuf_3_4__f_u_distributor/g_resource_entry[1].entry_clk``, 47.0 to
54.6 ps), which the sizing and splits at the global route then take up.

Layout
------

``make cts NUM_CORES=8``, then ``make grt NUM_CORES=8``, then
``make signoff ECO_ROUND=0 NUM_CORES=8 SIGNOFF_ARGS=--record`` at 78e0be8 on
8 threads (CPUs 7 to 14). Synthesis, floorplan and global placement came
from the CI run of 6ac562b on the same machine, whose stage hashes are the
same (the stages are keyed by the content of their inputs). Detailed
placement and the clock tree gave the thirteenth pass's figures to the last
digit: setup WNS +4.0 ps and hold WNS -2.9 ps after detailed placement, and
the same tree (sinks from 338.8 to 371.3 ps after 666 pad buffers, 7,747
hold buffers, 123,321 cells).

.. list-table:: Flow figures of the fourteenth pass, by stage
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis to clock tree
     - as in the thirteenth pass, figure for figure
   * - Global route
     - 151 leaves moved among their sinks before the first route (FLW-0408
       and FLW-0409; the worst leaf of the thirteenth pass moved 53.7 um, its
       farthest sink from 68.6 to 17.5 um); no overflow, 1,290,078 um of
       wire, M2 53.3% and M3 49.7% used; before repair setup WNS -125.3 ps
       and hold WNS -26.6 ps; 20 input port buffers and 49 slew buffers;
       120 leaf size steps and 14 leaf splits, then 9 more leaves moved
       after the splits, took the worst clock leaf to 40.0 ps at SS
       (FLW-0406; 202 steps and 32 splits in the thirteenth pass); first
       setup repair (10 ps margin) over 647 endpoints to -6.7 ps with 312
       resized cells (280 threshold swaps), 20 buffers and a clone, the
       rest left at ``u_state_unit/u_state_ram_3.u_macro/ce_in``; hold
       repair (12 ps margin) on 4,440 endpoints with 148 hold buffers; after
       the incremental route setup WNS -19.7 ps and hold WNS -9.1 ps, so
       setup was repaired once more (15 endpoints, 38 resized cells, to
       +10.2 ps) and hold (547 endpoints, 564 hold buffers); the slew repair
       at 35% found 143 violations and added 203 buffers on 128 nets,
       leaving no pin over the limit (FLW-0407); at the end setup WNS
       +9.0 ps, TNS 0, hold WNS +1.4 ps, no antenna violation, 135,012
       instances
   * - Detailed route
     - iteration 0 took 1 h 11 min on 8 threads (9 h 9 min of CPU, peak
       40.6 GB) and left 44,011 violations (43,025 in the thirteenth pass);
       iteration 1 had reached 70% with 24,221 violations after 1 h 7 min
       when the run was stopped, since neither the route nor the sign-off run
       after it could end within the session. The thirteenth pass's whole
       route took 2 h 5 min, so this route ran at about half its speed on
       this machine; no database of the route was written
   * - Later stages
     - not run

Clock figures at the global route
---------------------------------

On the global route's database (``5_1_grt.odb``), on placement parasitics:

* Leaves (``runs/pass14_leaf_move_probe.tcl`` with GAIN=1000, so that
  nothing moves): 1,271 leaves; 712 with their farthest sink within 10 um,
  341 within 10 to 20 um, 186 within 20 to 30 um, 28 within 30 to 40 um,
  3 within 40 to 50 um, and one at 60.8 um,
  ``clkbuf_4_1__f_u_port_queue_3/output_clk`` (BUFx12, 43.1 ps at SS on
  this estimate), which stands already in the middle of sinks that spread
  over about 120 um, so a move cannot help it and only a split can; the
  global route's estimate read it within 40 ps, so it was not split. The
  worst on this estimate is the twin ``clock_leaf_grt_split_0`` (BUFx24,
  46.4 ps, farthest sink 40.8 um). Both are listed as the leaves to read
  first on the route's extraction.
* ``scripts/clock_skew.tcl`` (no SPEF, so placement parasitics): skew
  68.7 ps and insertion 455.6 ps at SS (earliest the retire sequence RAM's
  clock pin with its latency, 386.9 ps; latest
  ``u_state_unit/g_slot[36].count_q[4]$_SDFF_PP0_/CLK``); skew 36.1 ps and
  insertion 349.6 ps at TT (the thirteenth pass read 38.9 and 352.2 ps at
  TT at this stage, and 62.7 and 359.3 ps on its route's extraction). These
  are estimates on the macros' planned internal latency, and the routed
  figures of the thirteenth pass were 7 ps (insertion) to 24 ps (skew)
  worse than its estimates at this stage.

Second run, from an empty build folder
--------------------------------------

The build folder of the first run did not survive to the next session, which
started on a new machine of the same kind (15 cores, 48 GB). The same chain,
``make signoff ECO_ROUND=0 NUM_CORES=8 SIGNOFF_ARGS=--record``, ran at
75a7b46 (whose flow, constraints and RTL are those of 78e0be8) from an empty
build folder, on 8 threads (CPUs 7 to 14), with nothing else running. Every
figure of the first run's record that this run reached came out the same,
to the last digit, elapsed times aside: setup
WNS +4.0 ps and hold WNS -2.9 ps after detailed placement; 123,321 cells
after the clock tree; at the global route 151 leaves moved before its first
route and 9 after its splits, 120 size steps, 14 splits, worst leaf 40.0 ps
at SS, 1,290,078 um of wire, setup -19.7 ps and hold -9.1 ps after the
incremental route, and setup +9.0 ps and hold +1.4 ps at its end; and
44,011 violations after the detailed route's first iteration. The chain is
therefore repeatable from committed files on this machine kind.

.. list-table:: Stage times of the second run, 8 threads
   :header-rows: 1

   * - Stages
     - Elapsed
   * - Synthesis
     - 16 min
   * - Floorplan, scan swap, power grid
     - 3 min
   * - Global placement
     - 16 min
   * - Detailed placement
     - 5 min
   * - Scan chains, clock tree, setup repair, tree repair
     - 43 min
   * - Global route with its repairs
     - 2 h 0 min
   * - Detailed route: pin access, then iteration 0
     - 4 min, then 1 h 5 min 46 s (8 h 22 min of CPU, peak 40.0 GB;
       1 h 11 min in the first run)
   * - Detailed route: iteration 1
     - 50% after 45 min 36 s, with 33,027 violations (70% after 1 h 7 min
       in the first run); stopped there

From an empty build folder the chain reaches the end of the detailed
route's first iteration in 4 h 33 min. With the rest of the route (at least
2 h, going by the thirteenth pass's six iterations in 2 h 5 min and this
pass's slower first iteration), the stages to GDS (about 30 min) and the
whole sign-off run (1 h 24 min in the twelfth pass), the chain needs about
8 h 30 min, more than a working session. A routed layout of this change
therefore needs a session that starts from the saved global route
(``5_1_grt.odb`` with its stamps), from which the rest takes about 5 h. The
run was stopped in iteration 1 when the session had to close, so again no
database of the route was written.

What is left
------------

Every item of the thirteenth pass's open list stands: the clock slew at TT,
the skew at SS, the insertion delay at TT and a whole sign-off run that
ends, since no routed layout of this change exists. A session that still
holds the build folder can start from the saved global route (``make signoff
ECO_ROUND=0 NUM_CORES=8 SIGNOFF_ARGS=--record`` reruns only the stages after
it while the folder holds it, keyed by the content of their inputs) and
needs about 3 h for the detailed route, 30 min for the stages to GDS and
1 h 30 min for the sign-off run.
