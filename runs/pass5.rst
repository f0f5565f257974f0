Fifth back-end pass
===================

The fourth pass (runs/pass4.rst) left two questions: why the rtl group of
its sign-off run failed, and what the second routing stage and the routed
repair round give on its route. This record answers the first, records how
the second routing stage stopped, and follows a new pass of the same frozen
RTL (commit 82adca0) with the synthesis fix below, from an empty build folder
with 8 threads and 6 for routing.

Register names of synthesis
---------------------------

The rtl group of the fourth pass's whole sign-off run failed on 2,005 of
16,417 registers and 38 macro inputs (runs/pass4.rst). Its points.txt names
the registers that it left without a partner, in pairs:

.. list-table::
   :header-rows: 1

   * - Register
     - Only in the RTL
     - Only in the final netlist
   * - u_retire.awaiting
     - 60
     - 60
   * - u_state_unit.group_free_q
     - 56
     -
   * - u_state_unit.quarter_free_q
     - 24
     - 24
   * - u_distributor.outstanding
     - 14
     - 14
   * - u_distributor.in_flight
     - 12
     - 12
   * - u_retire.batch_last
     - 9
     - 9
   * - u_distributor.last_state_valid, last_order_independent, c_port
     - 10
     - 10

All but the last row are unpacked arrays of the RTL, and the final netlist
names their flip-flops after other words than the RTL has:

.. list-table::
   :header-rows: 1

   * - Array
     - RTL
     - Synthesised netlist (1_synth.v of the fourth pass)
   * - u_distributor.outstanding
     - 4 words of 7 bits
     - outstanding[0..1][0..13]
   * - u_distributor.in_flight
     - 4 words of 3 bits
     - in_flight[0..1][0..5]
   * - u_retire.batch_last
     - 256 words of 9 bits
     - batch_last[0][0..2303]
   * - u_retire.awaiting
     - 256 words of 4 bits
     - awaiting[0][0..1023]
   * - u_state_unit.group_free_q
     - 16 words of 4 bits
     - group_free_q[0][0..63]
   * - u_state_unit.quarter_free_q
     - 4 words of 6 bits
     - quarter_free_q[0][0..23]

The front end makes each unpacked array a memory. Yosys's memory passes join
words that are written and read together (MEMORY_SHARE and OPT_MEM_WIDEN,
steps 3.15.7 and 3.15.8 of the synthesis log), and MEMORY_MAP names the
flip-flops after the joined words. So netlist register outstanding[1][0] is
RTL register outstanding[2][0], while RTL register outstanding[1][0] is
netlist register outstanding[0][7]. The proof paired registers of the same
name: the 27 registers that it found different are such pairs
(outstanding[1][0..6], batch_last[1][0..8], and registers whose next state
reads them), and the 1,978 unmatched registers read one of the unpartnered
ones. 36 of the 38 macro inputs are the four state-table RAMs' address and
enable inputs, which follow buffer_valid, an array of the state unit, and
the distributor's state reads, both among the unmatched registers; the
other two are the payload RAMs' read enables. equiv passed, since it compares the final netlist
with the synthesised one, which has the same names; gatesim passed, since
the logic is right.

The fix is in synthesis (flow/synth_keep.tcl, the canonicalize hook): the
arrays are mapped to flip-flops there by the stock memory passes, and each
bit of a joined word is renamed after the RTL word that holds it, 2,526 bits
in 10 arrays. Mapping the words one by one (``memory -nowiden``) was tried
first: it built a read multiplexer for each of the retire unit's 256
constant-address reads, 2.9 million cells in that unit before optimisation,
and the canonicalize step took 20 GB.

Synthesis with the fix, from an empty build folder (4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - With the fix
   * - Cells
     - 123,551
     - 123,921
   * - Flip-flops
     - 16,585
     - 16,585
   * - Cell area (um2)
     - 15,437.0
     - 15,450.6
   * - Time of the main Yosys step
     - 4.9 min
     - 4.5 min

Of the 187 registers that the failed run found only in the RTL, 185 now
stand under their RTL names in the synthesised netlist. The other two,
u_distributor.b_tag[8] and issue_port[1], are equal to b_port[0] and
b_tag[9] (b_tag[9:8] and b_port are both loaded from chosen_port), and
synthesis merges them, as it did before.

Second routing stage on the fourth pass's route
-----------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` with the defaults of commit 0ff6865
ran the second routing stage on the fourth pass's route (5_route.odb, 7,174
violations after two iterations). The stage removed the wires of the 3,622
nets that a violation named and routed on to 64 iterations, on 6 threads:

.. code-block:: text

   [INFO FLW-0514] first routing stage: 7174 violations on 3625 nets
   [INFO FLW-0517] wires of 3622 nets removed ahead of the second routing stage
   [INFO DRT-0078]   Complete 6213 pins.
   [INFO DRT-0267] cpu time = 00:32:46, elapsed time = 00:05:29, memory = 2691.55 (MB), peak = 2723.45 (MB)
       Completing 100% with 23761 violations.
   [INFO DRT-0267] cpu time = 02:32:59, elapsed time = 00:26:38, memory = 37822.94 (MB), peak = 38449.51 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 80% with 9337 violations.
   [ERROR DRT-1231] Pin u_payload/write_data_q\[109\]$_SDFF_PP0_/D does not have access point
       Completing 90% with 9337 violations.
   Error: route_clean.tcl, 66 DRT-1231

Pin access ran on 6,213 pins only, those of the nets without wires. When
the router's repair ripped up a net that had kept its wires, one of its
pins had no access point, and the stage stopped 52 minutes in, without a
database. Removing the wires of the nets that such an error names and
running again would start again from pin access each time, and any net near
a violation can be next. So the second stage now removes every signal wire
and routes the whole block again from the guides (commit b1189ce), and the
first stage routes to the end by default (``ROUTE_ITERATIONS`` 64,
``ROUTE_CLEAN_ITERATIONS`` none): the second stage serves only after a first
stage bounded for a quick look. The routed repair round (flow/eco.tcl) runs
detailed routing on a routed database too; flow/detailed_route.tcl, which
all three stages now use, removes the wires of the nets that a DRT-1231
names and runs the router again, at most five times.

Fifth pass: the netlist with RTL names, routed to the end
---------------------------------------------------------

Synthesis with the fix (commit 9ecfc94) and the routing defaults of commit
b1189ce, from an empty build folder: every stage through the global route
on 8 threads, detailed routing on 6.

Clock tree and global route:

.. code-block:: text

   [INFO FLW-0302] balanced tree: sinks arrive from 340.3 to 371.9 ps, skew 31.6 ps
   [INFO FLW-0304] 612 pad buffers in the trunk
   M2              622739        330171           53.02%             0 /  0 /  0
   M3              994284        490015           49.28%             0 /  0 /  0
   Total          5249038       1741233           33.17%             0 /  0 /  0
   [INFO FLW-0402] after the incremental route: setup WNS -35.4 ps
   [INFO FLW-0400] global route: setup WNS 3.0 ps, hold WNS 0.0 ps

Detailed routing ran iterations 0 to 64 in one stage, in 2 h 31 min with pin
access (5 minutes), and peaked at 42.3 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 27,932
     - 29.7 min
   * - 1
     - 5,816
     - 39.9 min
   * - 2
     - 4,300
     - 28.3 min
   * - 3
     - 98
     - 15.1 min
   * - 4
     - 5
     -
   * - 5 to 64
     - 4
     - about 40 min in all

The four that stay are one and the same M4 spacing fault, at four stacked
pairs of macros:

.. code-block:: text

   violation type: Metal Spacing
        srcs: inst:u_state_unit/u_state_ram_0.u_macro net:u_state_unit/u_state_ram_1.rdata\[0\]
        bbox = (18.7480, 23.7600) - (18.7720, 23.8080) on Layer M4

The macros of each stack abut: u_state_ram_0 spans y 2.16 to 23.76 um and
u_state_ram_1 starts at 23.76 (read from 5_1_grt.odb), and so on up the west
stack and in the east edge's pair of sequence RAMs. rd_out[0] is the pin
nearest a macro's lower edge, 0.048 um above it on M4, so the wire that
reaches it lies within the M4 spacing of the macro below. The router moved
it for 60 iterations without a legal place; the cure is a gap between
stacked macros in the floorplan, which needs the flow to run again from the
floorplan.

Routed repair round
-------------------

flow/eco.tcl on the routed database, with its own extraction (5_route.spef)
and both corners loaded:

.. code-block:: text

   [INFO FLW-0500] routed: setup WNS -41.1 ps, TNS -2061.2 ps, hold WNS -9.8 ps
   [INFO FLW-0507] 19 input port buffers
   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0038] Inserted 26 buffers in 21 nets.
   [INFO FLW-0504] 571 clock leaves, 15 size steps
   [INFO FLW-0505] 0 clock leaves over 64 ps at SS after sizing, worst 63.4 ps
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -41.070 |    -7709.8 |    -1826.3 |    163 | u_window/g_entry\[0\].instance_count\[6\]$_SDFFE_PP0P
    final |       0 |      29 |        0 |      0 |     3 |    +0.0% |    0.301 |    -7391.6 |        0.0 |      0 | u_window/g_entry\[10\].instance_count\[10\]$_SDFFE_PP
        0 |       0 |       0 |            0 |    +0.0% | -16.490 | -578.284 | u_window/g_entry[3].hash[41]$_SDFFE_PP0P_/SI
    final |       0 |     313 |            0 |    +0.1% |   2.023 |   0.000 | u_window/g_entry[3].index_end[14]$_SDFFE_PP0P_/SI
   [INFO FLW-0501] 803 nets changed by the repair get new routes
       Completing 100% with 2248 violations.
   [INFO DRT-0267] cpu time = 02:21:57, elapsed time = 00:24:44, memory = 43268.65 (MB), peak = 45388.58 (MB)

Setup was repaired from -41.1 ps to +0.3 ps by 29 resized cells (26 of them
a faster threshold voltage) and 3 pin swaps, and hold from -16.5 ps (with
the 2 ps margin) to +2.0 ps by 313 buffers; the figures after repair are the
resizer's, on the routed parasitics of the nets that it left alone. The
worst endpoints are in the window, as in the fourth pass.

The round's detailed route sweeps the whole block: its first iteration took
25 minutes and left 2,248 violations around the 803 changed nets, its second
left 584, and 40% into its third it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_window/close_record\[111\]$_SDFF_PP0_/SE does not have access point
       Completing 40% with 579 violations.
   [ERROR FLW-0521] DRT-1231 names u_window/close_record[111]$_SDFF_PP0_/SE, whose instance the database does not hold
   Error: eco.tcl, 180 FLW-0521

This is the fault that flow/detailed_route.tcl was written for, but its
retry removed the backslashes from the printed name, and the database holds
the name with them: findInst of the printed name finds the instance in
5_1_grt.odb, the unescaped one finds none. The retry now uses the name as
printed (commit af001bc); it has not yet run. Each retry starts the round's
route again from pin access, about an hour here. The round's database, the
final views and a sign-off run of the fifth pass do not exist, so this pass
has no signed-off figure: the slack above is the flow's.

Gap between stacked macros
--------------------------

flow/macro_place.tcl now leaves two row halos (MACRO_ROWS_HALO_Y, 0.54 um
each) between stacked macros (commit 02ff06d). In a clean clone,
``make ci-flow check-floorplan early`` passed with it: the CI checks in both
modes, every floorplan check (53.03% of the core at floorplan, halos clear
of rows) and the early sign-off run (placement, sdc, constrained,
exceptions). In its floorplan the gaps read 1.104, 1.056 and 1.104 um
between u_state_ram_0/1/2 and 1.104 um between the sequence RAMs, after
place_macro's snapping. Whether it clears the four violations needs the
flow to run again from the floorplan through detailed routing.
