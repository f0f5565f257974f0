Ninth back-end pass: one detailed route for the RTL of 9aa6b7d
==============================================================

The eighth pass (runs/pass8.rst) ran the RTL of 9aa6b7d to detailed routing
in one session and no further, and its build folder did not survive into the
next. A rebuild with the flow as it stood takes about seven and a half hours
(runs/rebuild.rst), more than a working session, because the routed repair
round routes the whole block a second time. This pass moves that round's
work ahead of the first detailed route, so that one route is enough where
the route itself leaves nothing that needs a cell added or moved:

* the global route's repair now buffers the input ports, sizes the clock
  leaves to 50 ps at SS (and splits a leaf that the largest buffer does not
  bring there), repairs setup with a 10 ps margin and hold with 12 ps
  (commits 9aa83b1, 9b91944);
* the repair round (flow/eco.tcl) is left out where the route's extraction
  reads hold of 1 ps or more, every clock leaf within 60 ps at SS, and a
  setup miss, if any, that threshold swaps repair; the hold ECO stage then
  applies those swaps without a route. ``ECO_ROUND=0`` leaves the round out
  in every case and reports what it leaves open (commit f26d9fd);
* detailed routing runs on 8 threads in place of 6 (commit 0165bb2), with a
  16 GB swap file added on the machine as a guard. A second one of 16 GB was
  added during the sign-off run, whose equivalence processes and the views
  beside it had filled the first (13.6 GB used). Neither is part of the
  flow.

The RTL, outline and every stage up to the clock tree are those of the
eighth pass.

Synthesis to the clock tree
---------------------------

``make cts`` ran at commit 87064b7 in a fresh clone with an empty build
folder (8 threads). Every figure up to the tree repeats the eighth pass's:
setup +14.4 ps at SS when placed, the balanced tree from 341.5 to 374.7 ps
(skew 33.2 ps) with 672 pad buffers, and 7,965 hold buffers at the tree.

Global route
------------

The first start of the new repair stopped in ``buffer_ports`` with a
floating-point exception in the detailed placer
(``dpl::Opendp::pointOffMacro`` from ``rsz::Resizer::insertBufferPostProcess``),
since no detailed placement had set up the placer's grid in the session. A
detailed placement now runs first (commit 9b91944).

.. code-block:: text

   worst slack max -108.3
   worst slack min -53.8
   [INFO FLW-0403] 25 input port buffers
   [INFO FLW-0404] 121 clock leaf size steps
   [INFO FLW-0405] 7 clock leaves split
   [INFO FLW-0406] worst clock leaf 50.0 ps at SS
   [INFO RSZ-0051] Resized 388 instances: 48 up, 0 up match, 0 down, 340 VT
   [INFO RSZ-0032] Inserted 4063 hold buffers.
   [INFO FLW-0402] after the incremental route: setup WNS 4.7 ps
   [INFO FLW-0400] global route: setup WNS 4.7 ps, hold WNS -6.6 ps

No overflow on any layer (M2 53.2%, M3 50.4%, M4 40.8% of resource) and
1,273,523 um of global route, as in the eighth pass. Setup before the
repair read -118.9 ps against the 10 ps margin, and the repair ended
9.4 ps short of that margin on 13 endpoints (388 cells resized, 340 of them
by threshold). Hold was repaired to the 12 ps margin on 4,455 endpoints
with 4,063 buffers (+1.7% of area), in 41 minutes. The block has 129,818
cells at the end of the stage (126,349 in the eighth pass).

The incremental route of the new cells then moved hold from +12.0 ps to
-6.6 ps. The second repair of the stage runs only where setup misses, and
setup read +4.7 ps, so the hold miss went to detailed routing as it was.
The second repair should run on a hold miss too; that change waits until
this pass's sign-off run has ended, since it changes the global route
stage's inputs.

Detailed route
--------------

One stage on 8 threads from the global route's guides, after the make that
had started it on 6 threads was stopped at the end of the global route
stage. It ended with no violation after six iterations, in 1 h 37 min with
pin access (2 h 24 min on 6 threads in runs/rebuild.rst), and peaked at
43.1 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 (guide tiles)
   * - Violations after it
     - 42,273
     - 6,969
     - 5,608
     - 152
     - 1
     - 0
   * - Minutes
     - 22.4
     - 29.7
     - 24.1
     - 13.1
     - 1.9
     - 0.2

It left 1,057,351 um of wire and 1,499,035 vias.

After the route
---------------

The flow's extraction of the route (flow/eco.tcl, both corners in one
session):

.. code-block:: text

   [INFO FLW-0500] routed: setup WNS -51.3 ps, TNS -4181.2 ps, hold WNS -9.1 ps
   [INFO FLW-0516] routed: worst clock leaf 73.7 ps at SS

So the route took setup 56 ps below the global route's figure (+4.7 to
-51.3 ps, as in the sixth pass: +1.4 to -51.5 ps), hold a further 2.5 ps
down (-6.6 to -9.1 ps), and the worst clock leaf from 50.0 ps on the global
route's parasitics to 73.7 ps. The 10 ps setup margin and the leaf target at
global route were far short of what the route takes. Every one of the three
needs cells added or moved, which is the repair round and its full reroute.
That reroute would not have ended within the session together with the
sign-off run, so the pass went on with ``ECO_ROUND=0``:

.. code-block:: text

   [WARNING FLW-0518] ECO_ROUND=0: the repair round is left out with setup -51.3 ps, hold -9.1 ps and the worst clock leaf at 73.7 ps at SS

The hold ECO stage's first run (flow at 21948b8) repaired setup by threshold
swaps to +2.0 ps (``Resized 22 instances: 1 up, 0 up match, 0 down, 21 VT``)
and then tried hold by threshold swaps of its own (flow/hold_swaps.tcl,
commit 5c9938c):

.. code-block:: text

   [INFO FLW-0570] hold swap round 0: 103 endpoints under 2.0 ps, 2 swaps, hold WNS -9.1 ps, setup WNS -541.6 ps
   [WARNING FLW-0548] 2 hold swaps taken back: setup fell from 2.0 to -541.6 ps
   [ERROR FLW-0543] no instance u_window/age_order[19]$_SDFFE_PP0P_ or master SDFHx1_ASAP7_75t_SL for a threshold swap

Three faults showed at once:

* Setup stayed at -541.6 ps after the two kept swaps were taken back, so
  the trial swaps themselves (each a ``replace_cell`` and a replace back)
  left the timing wrong. Two probes of the same code on the global route's
  database had shown the same collapse (setup -58.7 to -530.9 ps and
  +25.1 to -609.0 ps). We take the cause to be that ``replace_cell`` marks
  the cell's nets for new parasitics, which a session with an incremental
  global route but no routes in memory cannot estimate; this was not traced
  further. The hold swaps were removed (commits 8eb9e3f, d66798f).
* The resizer's swap sequence made one size step (a flop from SDFHx1 to
  SDFHx2), which moves pins and needs a route. The stage now leaves such a
  change out of its list with FLW-0549.
* flow/apply_swaps.tcl read each line of the list as a Tcl list, which
  dropped the backslashes of names such as
  ``u_window/age_order\[19\]$_SDFFE_PP0P_``. It now splits the line on its
  space.

The second run of the stage (flow at 8eb9e3f) repeated the setup swaps,
left the size step out and applied the rest:

.. code-block:: text

   [WARNING FLW-0549] u_window/g_entry\[15\].kind\[0\]$_SDFFE_PP0P_: SDFHx1_ASAP7_75t_SL -> SDFHx2_ASAP7_75t_SL is not a threshold swap and is left out
   [INFO FLW-0530] after 21 threshold swaps: setup WNS 2.0 ps, TNS 0.0 ps, hold WNS -9.1 ps
   [WARNING FLW-0541] HOLD_ECO_ROUTE=0: the routed hold ECO is left out with hold -9.1 ps and the worst clock leaf at 73.7 ps at SS
   [INFO FLW-0547] 21 threshold swaps applied

The stage's figure of +2.0 ps still counts the size step. The final views'
own extraction (flow/finish.tcl) read setup -0.3 ps and hold -9.1 ps.

Final views and own checks
--------------------------

``make views`` wrote all thirteen hand-off views, the new clock and timing
reports at SS and FF and the chain list among them. Our own checks on the
final views (clock figures are estimates on the macros' abstract views and
planned internal latencies):

.. code-block:: text

   clock_skew: FAIL slow skew 91.8 ps (limit 80), insertion 472.1 ps (limit 350)
   clock_skew: FAIL typical skew 56.8 ps (limit 80), insertion 364.6 ps (limit 350)
   clock_skew: PASS fast skew 43.6 ps (limit 80), insertion 309.1 ps (limit 350)
   hold_buffer_area: PASS 11808 hold buffers, 860.8 um2 of 17665.8 um2 standard-cell area, 4.87% (limit 10%)
   vt_share: PASS 129818 cells, LVT 28746, RVT 79371, SLVT 21701, SLVT 16.7% (limit 32%)
   scan_shift: PASS 16 chains
   reset_xcheck: PASS 425 samples with every control output known

The bad cases of ``make check-cases`` gave their FAIL verdicts. Against the
seventh pass, skew and insertion moved by +0.9 / -6.6 / -6.2 ps and
+8.5 / +9.5 / +11.7 ps at SS / TT / FF, and the hold buffers rose from
9,053 to 11,808 with the 12 ps margin at global route.

Whole sign-off run
------------------

The run's groups as they ended (``make signoff`` runs it beside our own
checks):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 49 s
   OPEN  size         1 of 2 items passed, 52 s
           fail cells: 1.0498e+05 cells (at most 72000), buffers and ties aside; 48000 planned [open: ...]
   PASS  lvs          7 of 7 items passed, 560 s
   FAIL  electrical   11 of 13 items passed, 943 s
           fail slew/func/SS: 4 pins over; worst u_distributor/_18437_/A1 0.3236 ns (at most 0.32), u_distributor/_15786_/A1 0.3236 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed, 954 s
           fail setup/func/SS: -0.000299 ns (at least 0), u_window/g_entry[15].kind[0]$_SDFFE_PP0P_/QN to u_window/close_record[143]$_SDFF_PP0_/D; 1 of 34626 endpoints miss, by 0.000299 ns in all
           fail hold/func/TT: -0.000235 ns (at least 0), u_window/g_entry[7].instance_end[13]$_SDFFE_PP0P_/QN to u_window/g_entry[1].instance_end[5]$_SDFFE_PP0P_/SI; 1 of 34624 endpoints miss, by 0.000235 ns in all
           fail hold/func/FF: -0.009141 ns (at least 0), u_ingress/skid_kind[6]$_SDFF_PP0_/QN to u_ingress/i0_kind[6]$_SDFF_PP0_/D; 65 of 34624 endpoints miss, by 0.1967 ns in all
   FAIL  gatesim      22 of 24 items passed, 976 s
           fail synth/test=sustained_open,seed=13: fails from seed1, seed2, seed3, ones: BENCH FAIL sustained_open: ...
           fail final/test=sustained_open,seed=13: fails from seed1, seed2, seed3, ones: BENCH FAIL sustained_open: ...
   PASS  drc          3 of 3 items passed, 1128 s
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
   FAIL  clocks       14 of 16 items passed, 1914 s
           fail slew/func/TT: 69.212 ps (at most 60), u_window/g_entry[4].instance_count[5]$_SDFFE_PP0P_/CLK; 6 of 16697 pins over
           fail slew/shift/TT: 69.212 ps (at most 60), u_window/g_entry[4].instance_count[5]$_SDFFE_PP0P_/CLK; 6 of 16697 pins over
   PASS  ir           2 of 2 items passed, 2004 s
   PASS  routing      6 of 6 items passed, 2472 s
   PASS  rtl          7 of 7 items passed, 3894 s
           note: not a full proof: 49 of 52553 compare points rest on 20000 random cycles (u_ingress.in_crc[0], u_ingress.in_crc[10], u_ingress.in_crc[11] and 46 more)
   SIGNOFF FAIL maracal_dbc (not signed off): 19 passed; failed: gatesim, slack, clocks, electrical; open: bench, coverage, mutants, size; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run took 1 h 5 min. Its figures went to runs/signoff.csv
(``--record``): setup slack -0.299 ps at SS, hold slack -9.141 ps at FF,
124,045 synthesised cells, 17,665.8 um2 of cells, 1,057,350 um of wire and
132.8 mW. runs/pass9_signoff.txt is an excerpt of its report
(scripts/signoff_excerpt.py) for the slack, clocks, electrical, gatesim and size groups.

Placement, structure, design, grid, crossings, equiv, parasitics, corners,
macros, power, exceptions, constrained and sdc passed as well, and size,
bench, coverage and mutants ended OPEN on their listed rows. IR drop read
2.71% on VDD and 2.51% on VSS (static, with ideal supplies on the M9 pins,
an estimate). Figures that touch the SRAM macros rest on their typical-only
views and are estimates. The new misses (hold, one setup endpoint, the slew
pins, the clock slew and the listed run on both netlists in gatesim) were
listed in signoff/pending after the run, with their figures.

What stays open
---------------

The hold and setup misses, the four slew pins and the clock leaves all come
from the distance between the global route's estimates and the route:
setup 56 ps, hold 2.5 ps and the worst leaf 24 ps. The margins placed at
global route in this pass covered none of them, so the route alone does not
close this block, and the routed repair round with its full reroute (about
2 h on 8 threads, not run here) remains the step that does. Since this
pass, the global route's second repair also runs on a hold miss (e64e413),
which would have repaired the -6.6 ps that the incremental route left.

Not run in this pass: the routed repair round and its reroute, the routed
hold ECO (``HOLD_ECO_ROUTE=1``), and any rebuild of the stages after the
global route with the flow of e64e413.

CI test
-------

``.ci/run`` with an empty HOME, from fresh clones into empty build folders
on CPUs 0 to 6: at commit 8273b70 beside the global route stage, status 0
in 34 min 18 s; at commit bc33e16 beside the whole sign-off run, status 0
in 43 min 40 s. The bench, coverage and mutants groups ended OPEN on the
listed ``sustained_open`` run alone.
