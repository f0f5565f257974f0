Third back-end pass
===================

The RTL of commit 82adca0 (retire lookup by tag, window bits computed a cycle
ahead) on its own outline, sized again from its area at floorplan: die
251.481 um by 167.654 um, core at 53.00% (commit f084d2f, doc/floorplan.rst).
The flow is that of commit bb0eb60, run from a clean work tree with 8 threads
and 6 for routing. Synthesis was taken from the build cache, whose stamp
matched the content of its inputs; every later stage ran in this pass.

A trial on a stale pin-order file
---------------------------------

The first run of this pass used the new outline with the pin-order file of the
old one, and reached detailed routing before the fault was found:

.. code-block:: text

   FAIL pins: cmd_valid is not on the north edge; cmd_type[0] is not on the north edge; ...

``make check-floorplan`` in a clean-clone run of the CI gave this line: the
north pins stood at y = 166.160 um, 1.494 um inside the new die, because
``flow/pin_order.csv`` is generated from the outline and had not been
generated again. The floorplan stage now generates the file into the build
folder and stops when it differs from the committed one (commit bb0eb60).

The trial still showed what detailed routing of this netlist costs. Its
tree, repair and global route came within a few picoseconds of the pass below
(global route: setup +0.2 ps, hold +0.1 ps). Detailed routing at 6 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55148.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    548      0    207      0     28      0     25      0
   EOL                  0   3813      0    748      0    300      0     22      0      1      0      0
   Metal Spacing      304   1428      0   3000      0    615      0    112      0     14      0      4
   Recheck             30   6875      0   4428      0   1166      0    235      0     35      0      3
   Short                0   5601    190   1226     32    659     31    144      8     82      2      8
   eolKeepOut           0  19359      0   2446      0   1323      0     90      0      6      0      0
   [INFO DRT-0267] cpu time = 03:42:10, elapsed time = 00:38:20, memory = 41080.59 (MB), peak = 42092.39 (MB)

The first iteration took 38 minutes and 42.1 GB; the second grew to 42.6 GB,
and the trial was stopped then, so that the pass below could route in the
machine's 48 GB. A swap file of 16 GB was added on the machine as a guard for
the pass's detailed route; it is not part of the flow.

Clock tree and repair
---------------------

.. code-block:: text

   [INFO FLW-0300] core_clk: 7106 free sinks, 77 clock gates, 16 macros
   [INFO FLW-0305] trunk: 108 taps, 5 repeaters
   [INFO FLW-0302] unbalanced tree: sinks arrive from 250.6 to 353.6 ps, skew 103.0 ps
   [INFO FLW-0302] balanced tree: sinks arrive from 338.4 to 373.7 ps, skew 35.3 ps
   [INFO FLW-0304] 629 pad buffers in the trunk
   [INFO RSZ-0032] Inserted 7141 hold buffers.
   worst slack max 11.8
   worst slack min -1.8

With the tree built and the SDC sourced again, setup at SS was -17.1 ps (TNS
-174.6 ps); setup repair took it to +10.0 ps. Hold repair at a 5 ps margin
found 5,568 endpoints (worst -75.0 ps, nearly all on scan-in pins) and added
7,141 buffers (+2.4% area), leaving setup at +11.8 ps and hold at -1.8 ps on
placement parasitics.

Global route
------------

.. code-block:: text

   Total          5655406       1748064           30.91%             0 /  0 /  0
   worst slack max -47.7
   worst slack min -19.9
   [INFO RSZ-0032] Inserted 823 hold buffers.
   [INFO FLW-0402] after the incremental route: setup WNS -48.6 ps
       final |       0 |      27 |        7 |      0 |     1 |    +0.0% |    0.001 |    -7395.7 |        0.0 |      0 | u_window/close_record\[199\]...
   [INFO RSZ-0032] Inserted 98 hold buffers.
   tns max 0.0
   [INFO FLW-0400] global route: setup WNS -0.0 ps, hold WNS 0.1 ps

No overflow, 30.9% of the routing resources used (M2 48%, M3 45%). Setup
started at -47.7 ps, inside the 5% floor, so the first round repaired design
rules and hold only (823 buffers); the second round, on the new routes,
brought setup to -0.0 ps with TNS 0.0 ps and hold to +0.1 ps. The window's
compare and the completion lookup, which global routing failed on in the
second pass (-19.6 ps), no longer limit: the last endpoint repaired is a close
record flop. Against the second pass, with the RTL of 86af236 on the old
outline, global route before repair moved from -131.3 ps to -47.7 ps.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placed
     - +22.9
     - -3.6
   * - tree built, before repair
     - -17.1
     - -75.0
   * - after setup and hold repair
     - +11.8
     - -1.8
   * - global route, before repair
     - -47.7
     - -19.9
   * - after the incremental route
     - -48.6
     -
   * - after the second round
     - -0.0
     - +0.1

Detailed routing with the platform's layer adjustment
-----------------------------------------------------

Detailed routing at 6 threads from this database (stage of commit bb0eb60,
0.25 global-route adjustment on every layer):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54550.
   [INFO DRT-0267] cpu time = 03:42:43, elapsed time = 00:38:14, memory = 41126.31 (MB), peak = 42381.88 (MB)
   [INFO DRT-0199]   Number of violations = 11125.
   [INFO DRT-0267] cpu time = 04:19:59, elapsed time = 00:44:41, memory = 41352.70 (MB), peak = 44965.27 (MB)
   [INFO DRT-0199]   Number of violations = 9042.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      1      0      0      0      0      0      1      0      0      0
   CutSpcTbl            0      0      0      0    170      0     49      0     11      0      1
   EOL                  0    811      0    144      0    127      0      5      0      0      0
   Metal Spacing      202    189      0   1179      0    138      0     12      0      0      0
   Recheck             11    307      0    230      0     30      0      0      0      0      0
   Short                0    496     16    256      1    136      2      3      0      1      0
   [INFO DRT-0267] cpu time = 03:25:08, elapsed time = 00:35:24, memory = 40054.99 (MB), peak = 44965.27 (MB)

After the first iteration, 45,700 of the 54,550 violations (84%) were on M2
and M3, the end-of-line keep-out on M2 alone 19,464. The third iteration took
35 minutes to go from 11,125 to 9,042, about a fifth, and at that rate the
route would not have ended in the time left for the pass, so it was stopped
in its fourth iteration.

The cause read from the reports: global routing spread demand evenly over the
layers' nominal room (M2 48%, M3 45%, M4 34%, M5 22%, M6 19%, M7 2%), while
on the pin layers the room that detailed routing can use is much less than
nominal, since the cells' M1 pins and their access vias take most of M2.
Commit 49abd21 gives global routing less room on M2 (0.50) and M3 (0.40) and
more on M5 (0.20), M6 and M7 (0.15), in flow/route_layers.tcl, which the
global route, the routed repair and any later round share. It also splits the
stage, so that detailed routing starts from the saved guides of 5_1_grt.odb
and a later run need not repeat the global route and its repair.

Global route with the new adjustment
------------------------------------

The database after the tree and its repair was routed again with the stages
of commit b5c19a5:

.. code-block:: text

   M2              622508        327814           52.66%             0 /  0 /  0
   M3              994284        490466           49.33%             0 /  0 /  0
   M4              997894        394051           39.49%             0 /  0 /  0
   M5             1008968        279457           27.70%             0 /  0 /  0
   M6              782827        198461           25.35%             0 /  0 /  0
   M7              842326         65100            7.73%             0 /  0 /  0
   Total          5248807       1755349           33.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1252024 um
   worst slack max -47.9
   worst slack min -22.2
   [INFO RSZ-0032] Inserted 716 hold buffers.
   [INFO FLW-0402] after the incremental route: setup WNS -60.2 ps
   [INFO RSZ-0032] Inserted 231 hold buffers.
   tns max 0.0
   [INFO FLW-0400] global route: setup WNS 0.7 ps, hold WNS 0.0 ps

No overflow. Demand on M2 fell from 452,137 to 327,814 (-27%) and on M3 from
588,537 to 490,466 (-17%); M6 rose from 129,814 to 198,461 and M7 from
16,875 to 65,100, for 0.6% more wire (1,244,832 to 1,252,024 um). Timing
after the two repair rounds is as before: setup +0.7 ps, TNS 0, hold 0.0 ps.
The picture (runs/pass3_grt.png) is this database: cell density in grey,
macros in colour.

The first detailed-route stage of commit 49abd21 stopped at once with
``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use
set_routing_layers command instead.``; commit b5c19a5 drops the flags, since
route_layers.tcl already sets the layers.

Own checks on the global-route database
---------------------------------------

Our own scripts, run on 5_1_grt.odb of the adjusted global route with
placement parasitics (the clock figures are estimates; the macros' internal
latencies come from the run-time Liberty copies):

.. code-block:: text

   hold_buffer_area: PASS 7420 hold buffers, 540.9 um2 of 17136.7 um2 standard-cell area, 3.16% (limit 10%)
   vt_share: PASS 123351 cells, LVT 28016, RVT 72704, SLVT 22631, SLVT 18.3% (limit 32%)
   clock_skew: FAIL slow skew 77.4 ps (limit 80), insertion 459.4 ps (limit 350)
   clock_skew: FAIL typical skew 50.5 ps (limit 80), insertion 352.1 ps (limit 350)
   clock_skew: PASS fast skew 37.1 ps (limit 80), insertion 295.0 ps (limit 350)

Skew meets 80 ps at every corner; insertion misses 350 ps at SS and, by
2.1 ps, at TT (item clock_insertion).

Detailed routing with the new adjustment
----------------------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41194.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    427      0    297      0     74      0     10      0
   EOL                  0   2424      0    316      0    235      0     23      0      8      0      0
   Metal Spacing      273    872      0   2007      0    595      0    155      0     29      0      3
   Recheck             26   6257      0   4094      0   1101      0    239      0     42      0      1
   Short                0   2662     98    604     25    684     35    205     12    138      0      1
   eolKeepOut           0  14934      0   1040      0   1091      0    117      0     39      0      0
   [INFO DRT-0267] cpu time = 03:08:16, elapsed time = 00:32:29, memory = 38051.63 (MB), peak = 38994.54 (MB)

After the first iteration: 41,194 violations against 54,550 (-24%), M2
shorts 2,662 against 5,431, the M2 end-of-line keep-out 14,934 against
19,464, in 32.5 minutes against 38.2 and at a peak of 39.0 GB against 42.4.
The later iterations had not run at this commit, and this record has no
routed figure. Whether the route converges in the time of a session is still
open: the first run needed three iterations to reach 9,042.

Rebuild on a replaced machine
-----------------------------

The machine was replaced between sessions, and its build cache with it. Every
stage was run again from commit 1b279d6 in a fresh build folder, with 8
threads and 6 for routing: synthesis took 12.5 minutes, floorplan to detailed
placement 17. The stages repeat exactly: the tree (108 taps, 629 pad buffers,
35.3 ps at TT), its repair (setup -17.1, then +10.0 and +11.8 ps; hold -1.8 ps)
and the global route (total demand 1,755,349, 1,252,024 um of wire, setup
+0.7 ps and hold 0.0 ps after the two rounds) came out as above. The placed
database reads setup +31.4 ps at SS and hold -3.9 ps at FF in
``build/flow/reports/place.rpt``.

A clean-clone run of the CI on commit 1b279d6 (empty HOME, fresh build folder,
cores 8 to 14 beside the pass) passed; the whole of ``make test`` took 100
minutes there.

Detailed routing on this machine runs at about half the earlier speed:

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:35:41, elapsed time = 00:16:01, memory = 2237.18 (MB), peak = 2362.20 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 80% with 23576 violations.
       elapsed time = 00:48:54, memory = 36318.42 (MB).

Pin access took 16 minutes, and the first iteration had reached 80% after 49
minutes, against 32.5 minutes for the whole iteration before. The earlier
run's first three iterations took 118 minutes and still left 9,042
violations; at this speed they alone would take about four hours, beside the
two hours of the stages before them, which is more than a session holds. The route was stopped, and commit
5b7850b added ``ROUTE_ITERATIONS`` (64 by default) to bound the router, so
that a first, dirty route can be taken through the later stages and the
whole sign-off run (the routed repair is then left out).

Logic checks on the global-route netlist
----------------------------------------

While the route ran, the logic groups of the sign-off run were taken on the
global-route database, with a scratch copy of the configuration under build/
whose ``odb`` names that database (``signoff run ... --only
gatesim,equiv,rtl,structure,crossings``):

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 69 s
           fail drivers: 6 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[11], scan_out[12], scan_out[13], scan_out[14], scan_out[15] and 1 more
   PASS  crossings    7 of 7 items passed, 143 s
   FAIL  equiv        4 of 6 items passed, 263 s
           fail registers: 80 of 16585 registers' next states differ from the synthesised netlist: u_distributor.state_block[189], u_distributor.state_block[71], u_ingress.i0_kind[3], u_regs.bundle_addr_q[0], u_regs.bundle_addr_q[1] and 75 more
           fail macros: 2 of 1826 macro inputs differ from the synthesised netlist: u_state_unit.u_state_ram_2.u_macro/wd_in[61], u_state_unit.u_state_ram_1.u_macro/wd_in[7]
   FAIL  gatesim      12 of 24 items passed, 593 s
           fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL workload: port 0 sent state beats of a state never received (flag 0), ...

The ``rtl`` group did not end: a memory guard on the side run stopped it so
that the route beside it kept its memory. ``equiv`` passed on the placed
database and failed in the same way on the scan-stitched one (4_1_scan.odb),
so the fault came in with the scan stage. In the database the wiring was
intact; the netlist written from it was not. The first stitch, at global
placement, joins the last flop of each chain to its ``scan_out`` port; the
placement repair then buffered six of those port nets, so that the port's net,
still named ``scan_out[N]``, carried the flop's functional loads; the second
stitch moved the port to a net of its own behind a buffer and left the
functional net with the port's name. Written to Verilog, a net named
``scan_out[14]`` is the port's bit, so the functional loads were joined to the
port and its buffer.

Commits b44d009 and 27ef297: ``flow/net_names.tcl`` renames any net that bears
a port's name without reaching that port, and the finish stage calls it ahead
of every view (the stages before keep their databases; the rename changes no
connection). On a copy of the global-route database it renamed the six nets
(``scan_out_1_net``, ``scan_out_11_net`` to ``scan_out_15_net``), a second call
renamed none, and the same groups then passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  gatesim      24 of 24 items passed, 664 s

Bounded route
-------------

``make signoff ROUTE_ITERATIONS=1 SIGNOFF_ARGS=--record`` (commit 5b7850b for
the route; the finish stage reads ``flow/finish.tcl`` when it starts, which is
that of commit 27ef297) reused the databases up to the global route, and
routed from 5_1_grt.odb at 6 threads:

.. code-block:: text

   [INFO FLW-0510] detailed route: at most 1 iterations
   [INFO DRT-0199]   Number of violations = 41194.
   [INFO DRT-0267] cpu time = 07:30:20, elapsed time = 01:18:24, memory = 37766.89 (MB), peak = 39023.17 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.

The first iteration left the same 41,194 violations, layer by layer, as on the
earlier machine, in 78 minutes against 32.5 and 7.5 hours of CPU time against
3.1: the route repeats exactly, and the present cores are about 2.4 times
slower. ``-droute_end_iter 1`` names the last iteration, so the router went on
to a second one; the log line FLW-0510, which calls the value a count, is one
short (the comment in flow/backend.mk says so; route.tcl is left as it is, so
that the saved route stays valid for its stage). The second iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7026.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0
   CutSpcTbl            0      0      0      0    170      0     66      0     21      0      3
   EOL                  0    572      0     66      0     84      0      5      0      2      0
   Metal Spacing      169    112      0    890      0    114      0     12      0      4      0
   Recheck             17    487      0    317      0     38      0      1      0      0      0
   Short                0    269      4    156      2     94      1      3      0      0      0
   eolKeepOut           0   2739      0    233      0    338      0     27      0      9      0
   [INFO DRT-0267] cpu time = 08:18:32, elapsed time = 01:27:02, memory = 37287.89 (MB), peak = 42173.89 (MB)
   [INFO DRT-0267] cpu time = 15:48:55, elapsed time = 02:45:29, memory = 37288.09 (MB), peak = 42173.89 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

After two iterations 7,026 violations are left, against 11,125 after two and
9,042 after three with the platform's adjustment: the adjustment of
flow/route_layers.tcl helps beyond the first iteration too. The M2
end-of-line keep-out is still the largest class (2,739). The violations of
``5_route_drc.rpt`` spread over the whole core rather than gathering at one
place; counted in a grid of 10 by 6 tiles (west to east, north row first),
the northern half holds most:

.. code-block:: text

       7    59    46    47   197   147   194   184   185    46
      69   182   327   350   154   140   250   395   302    54
      41    81   184   374   223   212   112   131   176    65
      14    74    60   151   224   173   106   166   193   144
      19    52    74    49    66    21   149   103     8     0
      10     3    22   150     8    16     6    23     8     0

The routed repair stage extracted the route and read timing with both
corners loaded, then left the repair out as bounded:

.. code-block:: text

   [INFO FLW-0500] routed: setup WNS -40.0 ps, TNS -2504.8 ps, hold WNS -8.7 ps
   [WARNING FLW-0503] route bounded at 1 iterations: the repair round is left out

These are the first extracted figures of the design, on a route that still
has 7,026 violations, so they are not sign-off figures: setup fell from
+0.7 ps at global route to -40.0 ps, and hold from 0.0 to -8.7 ps.

Final views and sign-off on the bounded route
---------------------------------------------

The finish stage renamed the six port-named nets (``FLW-0521 6 nets renamed
off port names``) and read setup -40.0 ps and hold -8.7 ps again. In the
sub-make of ``make signoff`` its stamp was taken again, found that
``flow/finish.tcl`` had changed since the run began, and ran the stage once
more. Then our own checks and the whole sign-off run started side by side.
These lines were printed before this commit; the run had not ended, so there
is no verdict, no report.json and no runs/signoff.csv from it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 114 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  bench        16 of 16 items passed, 314 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  grid         7 of 7 items passed, 424 s
   PASS  equiv        6 of 6 items passed, 443 s
   N/A   antenna      the kit has no antenna rules
   FAIL  lvs          5 of 7 items passed, 1093 s
           fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 10.377 um, ...
           fail shorts: 254 shorts: VDD to current_state_hash[26] to net12224 to net12286, VSS to net13452 to net15181 to net18311, ...
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   clock_skew: FAIL slow skew 97.8 ps (limit 80), insertion 466.6 ps (limit 350)
   clock_skew: FAIL typical skew 69.5 ps (limit 80), insertion 365.8 ps (limit 350)
   clock_skew: PASS fast skew 64.9 ps (limit 80), insertion 318.2 ps (limit 350)
   hold_buffer_area: PASS 7420 hold buffers, 540.9 um2 of 17136.7 um2 standard-cell area, 3.16% (limit 10%)
   vt_share: PASS 123351 cells, LVT 28016, RVT 72704, SLVT 22631, SLVT 18.3% (limit 32%)
   reset_xcheck: PASS 425 samples with every control output known
   PASS  placement    4 of 4 items passed, 2409 s
   scan_shift: PASS 16 chains
   PASS  gatesim      24 of 24 items passed, 2588 s
   reset_xcheck: PASS 425 samples with every control output known

(The first ``reset_xcheck`` line is the RTL run and the second the final
netlist's; ``scan_shift`` ran on the final netlist; the bad cases of ``make check-cases``,
printed among these, failed as they must and are left out.) ``structure`` and
``equiv`` pass on the final netlist after the rename. The LVS shorts are the
router's: the bounded route left 529 shorts among its 7,026 violations. The
clock figures are the first with extracted parasitics, but they rest on the
macros' abstract views and planned latencies, so they are estimates: on this
dirty route skew misses 80 ps at SS (97.8 ps) and insertion misses 350 ps at
SS and TT.

Whole sign-off run on the bounded route
---------------------------------------

The whole run of ``signoff run signoff/maracal_dbc.toml`` on the bounded
route (commit 94ac457) reached 29 groups in 1 h 33 min and was stopped in the
``rtl`` group after 1 h 55 min, at 33 GB, to free memory for detailed
routing. ``rtl``, ``levels``, ``goals``, ``faults`` and ``record`` were not
reached, so the run has no verdict and no line in runs/signoff.csv. Its
groups:

.. list-table::
   :header-rows: 1

   * - Result
     - Groups
   * - PASS
     - lock, size, design, structure, bench, equiv, grid, placement,
       coverage, gatesim (24 of 24), power, crossings, mutants, parasitics,
       corners, exceptions, constrained, sdc, macros, ir (static drop 2.71%
       on VDD and 2.52% on VSS at 131 mW, an estimate on the macros'
       abstract views)
   * - N/A
     - frozen, rebuilt, antenna
   * - FAIL
     - lvs (254 shorts; 15 M2 wires of the database missing from the GDS),
       drc (12 rules; V1.M2.EN.2 30,565 times in 89 of 442 windows),
       electrical (67 signal pins over their slew limit at SS; 33 inputs
       with no buffer), slack (func setup -40.0 ps at SS on 211 endpoints,
       hold -8.7 ps at FF on 140 and -1.3 ps at TT on 3; shift mode 500
       setup misses, and reg_ack output setup -0.98 ns), clocks (clock slew
       87.7 ps at TT on 548 of 16,585 core_clk register pins), routing

What each failure showed, and the change that followed:

- Lost patches. The routed repair stage extracted the route and then wrote
  its database; extraction drops the router's patches from the database in
  memory (237,799 in 5_route.odb, 4 in 5_eco.odb), so the GDS lacked the M2
  end caps over V1 that drc then found. Extraction now runs in a session of
  its own (flow/extract.tcl), which writes only the SPEF, and every stage
  writes its database before it extracts (commit 1c36857).
- Port buffers. 33 inputs drove logic directly, since no stage buffers the
  ports. The routed repair round now runs ``buffer_ports -inputs``; tried
  on the final database, it buffered 34.
- Shift mode. The shift SDC bounded the functional ports with
  ``set_max_delay -ignore_clock_latency``. OpenSTA gives such a path no
  capture clock latency: without the flag, the worst path (cmd_type[3] into
  the ingress) still read -162.2 ps at SS in shift mode, against +157 ps in
  func mode. The shift SDC now times those ports on the common file's
  budgets against the 10 ns shift clocks (commit 1c36857). The CI checks
  pass in both modes with it; no whole sign-off run has read it yet.
- Signal slew. The routed repair round now runs ``repair_design`` on the
  extracted parasitics.
- Clock slew. The pins over the limit sat on 49 leaf nets of about 30
  registers each behind the window's entry gates, driven by BUFx8 (SLVT).
  cts.tcl now builds leaves of 20 sinks at most (commit f843a0e), and
  the routed repair round sizes a leaf buffer up until its registers read
  64 ps at SS. Tried on the bounded route's final database, that sizing
  alone took 76 size steps and left 15 leaf nets over 64 ps at SS, the worst
  at 79.4 ps. cfg_clk read 16.4 ps at worst on its 127 register pins, within
  the limit.

Second routing stage
--------------------

Detailed routing is split in two stages: flow/route.tcl ends at
``ROUTE_ITERATIONS`` (1 by default) and saves 5_route.odb with its
violations; flow/route_clean.tcl continues from that database up to
``ROUTE_CLEAN_ITERATIONS``.

Continued on the wires as they stood, the second stage made no progress: its
first iteration (40 minutes) left 6,665 violations, and 30% into the next it
still counted 6,665. The router's repair iterations leave the nets that it
reads in routed alone. The stage now removes the wires of every net that a
violation of 5_route_drc.rpt names (3,568 nets) and routes them again from
the guides of the global route:

.. list-table::
   :header-rows: 1

   * - Point
     - Violations
     - Elapsed
   * - pin access
     -
     - 12 min
   * - first iteration
     - 27,360
     - 72 min
   * - 30% of the second
     - 21,107
     - 22 min
   * - 60% of the second
     - 15,355
     - 49 min

The second iteration makes progress, at about the rate of the first stage
(22,938 at 60% of its second iteration, 7,026 at its end). The run ended with
the session before the stage finished, and no database was written, so it
has no routed figure. The machine was then replaced, with its build cache.
