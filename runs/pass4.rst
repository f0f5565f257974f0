Fourth back-end pass
====================

The frozen RTL of commit 82adca0 on its own outline, with the flow of commit
a64b004: leaves of 20 sinks at most in the clock tree, detailed routing in two
stages, extraction in a session of its own, and the routed repair round with
port buffers, slew repair and clock-leaf sizing. The machine had been replaced
again, with its build cache, so every stage ran from an empty build folder,
with 8 threads and 6 for routing.

This machine is faster than the one before: synthesis took 4.9 minutes
against 12.5, and pin access in detailed routing 6.9 minutes against 16.

Clock tree and global route
---------------------------

.. code-block:: text

   [INFO FLW-0300] core_clk: 7106 free sinks, 77 clock gates, 16 macros
   [INFO FLW-0305] trunk: 108 taps, 5 repeaters
   [INFO FLW-0302] unbalanced tree: sinks arrive from 250.6 to 353.6 ps, skew 103.0 ps
   [INFO FLW-0302] balanced tree: sinks arrive from 341.5 to 372.7 ps, skew 31.2 ps
   [INFO FLW-0304] 632 pad buffers in the trunk
   [INFO RSZ-0032] Inserted 7191 hold buffers.
   Total          5248840       1760255           33.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1255199 um
   worst slack max -58.2
   worst slack min -25.2
   [INFO FLW-0402] after the incremental route: setup WNS -42.3 ps
   [INFO FLW-0400] global route: setup WNS 0.4 ps, hold WNS 0.0 ps

The tree builder made 1,427 leaf buffers on 98 nets. Against the third pass,
whose leaves held up to 30 sinks:

.. list-table::
   :header-rows: 1

   * - Point
     - Third pass
     - Fourth pass
   * - tap skew after balancing, TT (ps)
     - 35.3
     - 31.2
   * - pad buffers
     - 629
     - 632
   * - hold buffers after the tree
     - 7,141
     - 7,191
   * - setup / hold after the tree's repair (ps)
     - +11.8 / -1.8
     - +7.2 / -1.2
   * - global route, before repair (ps)
     - -47.9 / -22.2
     - -58.2 / -25.2
   * - global route, after repair (ps)
     - +0.7 / 0.0
     - +0.4 / 0.0
   * - wire (um)
     - 1,252,024
     - 1,255,199

Global routing has no overflow, and uses M2 at 52.8% and M3 at 49.4%, as in
the third pass.

Shift-mode constraints in the CI
--------------------------------

The CI run of the flow changes of the session before failed in
``signoff run --early``:

.. code-block:: text

   FAIL  sdc          21 of 23 items passed, 147 s
           fail input_delay/shift: bat0_ready, bat1_ready, bat2_ready and 1 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.53] ns as written at SS); ...
           fail output_delay/shift: bat0_data[0], bat0_data[100], bat0_data[101] and 577 more: no [[timing.port]] gives output_ns ...

The limits give the functional ports budgets in func mode only, and that
change had left the common file's port delays on them in shift mode with no
entry to hold them to. A first fix took the delays off in the shift SDC
(``unset_input_delay``) and bounded the ports by ``set_max_delay``. It passed
``signoff --early``, but a timing run on the global-route database with the
tree built showed the delays still in place:

.. code-block:: text

   Startpoint: reg_addr[0] (input port clocked by cfg_clk)
   Endpoint: u_regs/reg_rdata[30]$_SDFF_PP0_ (rising edge-triggered flip-flop)
                        2000.0 2156.9 ^ input external delay
                               2510.5   data arrival time
                        1176.0 1176.0   max_delay
                               -1357.4   slack (VIOLATED)

Once the tree is built, ``at_mean_arrival`` gives each delay a reference
pin, and such a delay can't be unset in OpenSTA, so the unset without a clock
matched nothing. The shift SDC now keeps the common budgets against the 10 ns
shift clocks, with no bound on the functional ports, and
signoff/maracal_dbc.toml holds them to the func budgets in shift mode too.
With that:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff --early``, placed database
     - sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3
   * - CI checks, placed database
     - pass in func and shift mode
   * - shift mode, global-route database, SS setup / FF hold
     - +522.2 ps / +3.0 ps (global-route parasitics)

Detailed routing, first stage
-----------------------------

The first routing stage ran iterations 0 and 1 (``ROUTE_ITERATIONS=1``) at
6 threads from the saved guides:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:40:59, elapsed time = 00:06:52, memory = 2246.81 (MB), peak = 2371.80 (MB)
   [INFO DRT-0267] cpu time = 03:11:23, elapsed time = 00:33:34, memory = 36653.05 (MB), peak = 37287.44 (MB)
   [INFO DRT-0199]   Number of violations = 7174.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    147      0     78      0     18      0      4
   EOL                  0    640      0     62      0     94      0      7      0      4      0
   Metal Spacing      168    130      0    909      0    125      0     14      0      6      0
   Recheck             12    375      0    273      0     35      0      0      0      0      0
   Short                0    279      2    130      0     92      1      4      0      0      0
   eolKeepOut           0   2919      0    221      0    386      0     27      0     12      0
   [INFO DRT-0267] cpu time = 04:49:12, elapsed time = 00:49:51, memory = 36549.60 (MB), peak = 39920.12 (MB)
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Point
     - Third pass
     - Fourth pass
   * - violations after iteration 0
     - 41,194
     - 41,306
   * - violations after iteration 1
     - 7,026
     - 7,174
   * - M2 end-of-line keep-out after iteration 1
     - 2,739
     - 2,919
   * - shorts after iteration 1
     - 529
     - 508
   * - elapsed, pin access to the end
     - 2 h 45 min
     - 1 h 23 min

The smaller leaves of the tree changed the route little. The machine routes
about twice as fast as the one before, so a route to the end may fit a
session now; the second stage has not run on this database.

Final views of the bounded route
--------------------------------

``make signoff ROUTE_CLEAN_ITERATIONS=none SIGNOFF_ARGS=--record`` took the
first stage's route without the second stage, extracted it in a session of
its own and left out the repair round:

.. code-block:: text

   [INFO FLW-0514] first routing stage: 7174 violations on 3625 nets
   [WARNING FLW-0511] second routing stage left out (ROUTE_CLEAN_ITERATIONS=none): 7174 violations stay
   [INFO FLW-0500] routed: setup WNS -42.0 ps, TNS -2392.2 ps, hold WNS -11.4 ps
   [WARNING FLW-0503] route bounded (ROUTE_ITERATIONS=1, ROUTE_CLEAN_ITERATIONS=none): the repair round is left out
   [INFO FLW-0521] 6 nets renamed off port names

The stages that were left out copy their input database, and ``file copy``
keeps the input's date. In the sub-make that runs our checks beside the
sign-off run, 5_eco.odb was then older than its stamp, and the repair and
finish stages began again while the sign-off run read the final views. That
branch was stopped before it wrote anything, the copies were given the time
of their stages, and our checks were run on their own with the same settings.
backend.mk now touches both databases after their stages (commit 9bb32a5).

Our own checks on the final views (the clock figures are estimates, on the
macros' abstract views and the planned internal latencies):

.. code-block:: text

   clock_skew: FAIL slow skew 98.8 ps (limit 80), insertion 468.9 ps (limit 350)
   clock_skew: FAIL typical skew 74.2 ps (limit 80), insertion 367.3 ps (limit 350)
   clock_skew: PASS fast skew 60.1 ps (limit 80), insertion 313.8 ps (limit 350)
   hold_buffer_area: PASS 7391 hold buffers, 538.8 um2 of 17181.5 um2 standard-cell area, 3.14% (limit 10%)
   vt_share: PASS 123594 cells, LVT 28051, RVT 72773, SLVT 22770, SLVT 18.4% (limit 32%)
   scan_shift: PASS 16 chains
   reset_xcheck: PASS 425 samples with every control output known

The bad cases of ``make check-cases`` failed as they must.

Whole sign-off run
------------------

The whole run took 2 h 20 min, 2 h 14 min of it in the rtl group, and wrote
its figures to runs/signoff.csv (``--record``):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 560 s
           fail shorts: 267 shorts: VDD to clknet_2_0__leaf_u_distributor/g_port_update[2].last_clk to ...
   FAIL  electrical   6 of 13 items passed, 1051 s
           fail slew/func/SS: 31 pins over; worst u_window/_44591_/C 0.3401 ns (at most 0.32), ...
           fail port_buffers: 32 ports meet logic with no buffer or pad between: bat0_ready, bat1_ready, cmd_valid, ...
   FAIL  slack        31 of 36 items passed, 1061 s
           fail setup/func/SS: -0.041956 ns (at least 0), u_window/g_entry[12].index_match$_SDFF_PP0_/QN to u_window/close_record[119]$_SDFF_PP0_/D; 262 of 34402 endpoints miss, by 2.392 ns in all
           fail hold/func/FF: -0.011369 ns (at least 0), ...; 152 of 34400 endpoints miss, by 0.3922 ns in all
   FAIL  clocks       14 of 16 items passed, 1750 s
           fail slew/func/TT: 79.58 ps (at most 60), u_window/g_entry[12].index_end[0]$_SDFFE_PP0P_/CLK; 33 of 16585 pins over
   FAIL  drc          3 of 10 items passed, 2139 s
   PASS  ir           2 of 2 items passed, 2431 s
   FAIL  routing      4 of 31 items passed, 2900 s
   FAIL  rtl          4 of 6 items passed, 8049 s
           fail registers: 2005 of 16417 registers' next states differ from the RTL: u_distributor.outstanding[1][0], ...
           fail macros: 38 of 1826 macro inputs differ from the RTL: u_state_unit.u_state_ram_3.u_macro/addr_in[0], ...
           note: 187 registers of the RTL have no partner: u_state_unit.group_free_q[15][2], ...
           note: 129 registers of the final netlist have no partner: u_distributor.c_port[0], u_distributor.c_port[1], u_distributor.in_flight[0][0], ...
   SIGNOFF FAIL maracal_dbc (not signed off): 21 passed; failed: rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the whole run on the third pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass
     - Fourth pass
   * - drc
     - 12 rules, V1.M2.EN.2 30,565 times
     - 7 rules, 208 markers
   * - lvs
     - 254 shorts, 15 wires missing from the GDS
     - 267 shorts, no wire missing
   * - slack, shift mode
     - 500 setup misses
     - setup met
   * - clocks
     - 87.7 ps on 548 pins
     - 79.58 ps on 33 pins
   * - electrical
     - 67 slew pins, 33 ports
     - 31 slew pins, 32 ports
   * - rtl
     - not reached
     - failed

The rtl group is new to us. Of its 2,431 listed points, 27 registers differ,
72 are undecided and 1,978 are unmatched, most in u_retire (1,161) and
u_distributor (918); 316 registers have no partner on the other side. The
final netlist passes equiv against the synthesised one, and the bench passes
on both netlists, so the first suspect is how synthesis named or merged the
unpartnered registers, but no cause has been found yet. The route's own
faults (lvs, drc, routing) and the misses that the routed repair round
serves (slack, electrical, clocks) wait for the second routing stage.

Hand-off views
--------------

``make views ROUTE_CLEAN_ITERATIONS=none`` then wrote every view of the final
database in 4 minutes: the GDS, LEF abstract (151 kB), Liberty at SS and FF
(874 and 871 kB), netlist, SPEF and both modes' SDC. The views are those of
the unfinished route.
