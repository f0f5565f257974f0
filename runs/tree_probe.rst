Clock trunk probe: H-tree against the tree of quarters
=======================================================

Question
--------

The fifth pass's route read 356.3 ps of insertion at TT and 463.2 ps at SS
against 350 ps at every corner (runs/pass6.rst, clock probe). Moving the
clock nets to M6 and M7 gained 5 ps in the trunk, so the layer is not the
lever. This probe asks how far the trunk's shape moves the latest arrival.

Setup
-----

Every variant started from the sixth pass's scan database (4_1_scan.odb,
commit a901651) and ran the tree stage (flow/cts.tcl) with only its trunk
changed: the same taps (7,106 free sinks in 15 free taps, 77 clock gates,
16 macros on 16 macro taps, 108 taps), the same leaves by the tree builder,
the same pad balancing at TT. The skew script (scripts/clock_skew.tcl) then
read each tree database at SS, TT and FF with parasitics estimated from
placement (M5 for clock nets, the platform's 19.3 ohm/um and 0.172 fF/um).
These are placement estimates on the macros' abstract views, so every figure
below is an estimate. With the tree of quarters, the fifth pass read
371.9 ps at TT at the tree stage and 356.3 ps on its route.

The variants were local copies of flow/cts.tcl. The chosen one is committed
as runs/tree_probe_cts.tcl (its header says how to run it), and its figures
below repeat exactly from that file.

Results
-------

Latest arrival at the tree stage, macro pins counted with their internal
latency (ps):

.. list-table::
   :header-rows: 1

   * - Trunk
     - TT
     - SS
     - FF
     - Skew TT / SS / FF
     - Pad buffers
   * - quarters at the taps' medians, nodes at centroids, fanout 8 (sixth pass)
     - 375.8
     - 479.8
     - 322.0
     - 35.6 / 59.9 / 32.3
     - 624
   * - spine from the pin, 4 x 3 regions, region buffers at centroids
     - 338.8
     - 450.7
     - not read
     - 34.7 / 64.7 / not read
     - 768
   * - the same with macro taps on the spine
     - 390.5
     - not read
     - not read
     - 46.5 at TT
     - not read
   * - H-tree, fanout 4, two levels
     - 352.1
     - 444.9
     - not read
     - 34.7 / 56.0 / not read
     - 401
   * - the same, leaf clusters of 12 sinks within 40 um
     - 362.0
     - 458.6
     - not read
     - 53.5 / 70.0 / not read
     - 403
   * - binary H-tree, four levels
     - 338.9
     - 432.7
     - not read
     - 36.5 / 49.9 / not read
     - 367
   * - the same, macro taps one level up (chosen)
     - 337.2
     - 427.1
     - 289.8
     - 34.7 / 45.7 / 32.3
     - 322
   * - binary, four levels, BUFx12f macro taps
     - 337.2
     - 428.5
     - not read
     - 34.7 / 50.0 / not read
     - 350
   * - binary H-tree, five levels
     - 349.8
     - 448.8
     - not read
     - 34.9 / 53.0 / not read
     - 332

Diagnosis
---------

The latest flop of the sixth pass's tree, walked back from its clock pin at
TT (placement estimates):

.. code-block:: text

   clock_root        BUFx16f at (142.2,163.6) in  16.8 out  35.6 fanout 2
   clock_repeater_4  BUFx16f at (125.8,126.1) in  52.8 out  73.3 fanout 1
   clock_node        BUFx16f at (109.3, 88.6) in  83.8 out 104.8 fanout 4
   clock_node_0      BUFx16f at ( 70.8, 62.9) in 124.9 out 149.3 fanout 4
   clock_node_0_3    BUFx16f at ( 91.3,102.9) in 164.5 out 185.6 fanout 6
   clock_pad_137..141  five BUFx2                in 187.5 out 251.2
   u_window/g_entry[11].u_gate.u_cell  ICGx3     in 251.4 out 265.4
   three leaf levels (BUFx8, BUFx12f, BUFx8, 20 sinks)  out 351.1, flop 375.8

Each node of the tree of quarters stood at the centroid of its taps, so the
path ran south to (70.8, 62.9) and back north to (91.3, 102.9): 234 um of
wire to a tap 112 um from the root. The balance target was set by a macro
tap of the macro trunk (clock_tap_macro_4, 353.2 ps before padding), and
every branch was padded up to it.

The chosen trunk, same flop:

.. code-block:: text

   clock_root          BUFx16f at (142.2,163.6) in  16.8 out  36.3 fanout 1
   clock_node          BUFx16f at (125.8, 84.0) in  62.7 out  87.5 fanout 2
   clock_node_0        BUFx16f at ( 63.9, 84.0) in 101.2 out 122.4 fanout 2
   clock_node_0_1      BUFx16f at ( 63.9,125.0) in 130.2 out 149.0 fanout 2
   clock_node_0_1_1    BUFx16f at ( 94.8,124.7) in 154.0 out 171.2 fanout 2
   clock_node_0_1_1_0  BUFx16f at ( 86.5,108.5) in 176.4 out 195.7 fanout 16
   clock_pad_66        BUFx2                     in 196.2 out 212.7
   u_window/g_entry[11].u_gate.u_cell  ICGx3     in 212.8 out 226.9
   three leaf levels                                          flop 337.2

Every tap now sees about the same length of trunk, so the unbalanced spread
fell from 99.9 to 81.9 ps and the pads from 624 to 322. A fanout-4 H-tree
lost 48 ps in the wire from its centre node to its quarters (four branches
of 103 um on one net); halving in two steps loses less. A spine lost time
to the long ribs on each spine net, and hanging the macro taps on the spine
slowed every row. A fifth level added a stage and gained no wire.

The trunk now takes 160 ps from the root's output to the tap input at TT,
about what a repeated wire of 300 um costs on this platform (about
0.42 ps/um with BUFx16f). The three leaf levels under a clock gate take
110 ps: the registers of one window entry spread up to 55 um from their
gate. So the latest flop stands at 337.2 ps at TT, under the target, and
at 427.1 ps at SS, 77 ps over it. The trunk's shape cannot remove that:
the next lever is the leaves under the gates (a gate for each leaf cluster,
or the gated registers held near their gate), and the size plan, since the
block has 2.6 times the planned cells and so a larger outline.

Decision
--------

The binary H-tree of four levels, with the macro taps on the nodes one
level above the last and repeaters past 120 um, is the trunk for the next
full pass. flow/cts.tcl keeps the tree of quarters for now: any change to it
starts the flow again from the tree, and a full pass from there (two
detailed routes of over two hours each and the sign-off run) does not fit
in one session beside the sign-off of the sixth pass's layout. The H-tree
alone does not meet 350 ps at SS, so the open item clock_insertion stays.

Leaf-gate probe
---------------

The three leaf levels under a clock gate took 110 ps at TT above, so a
second probe put every group of registers on a tap of its own, with no tree
below the taps: the free registers and the registers of each clock gate were
split by recursive bisection into groups of at most 12, 16 or 20; each free
group got a tap buffer and each gated group a clone of its clock gate (same
enable and test enable), all hung on a deeper binary H-tree. The script is
runs/tree_probe_leafgate.tcl (its header says how to run it); it started
from the same scan database and ran with two threads beside the seventh
pass's repair round. Placement estimates at TT, macro pins with their
internal latency:

.. list-table::
   :header-rows: 1

   * - Variant
     - Taps (gate clones)
     - Unbalanced arrivals
     - Balanced latest
     - Skew
     - Pad buffers
     - Worst register clock slew
   * - chosen H-tree above, 4 levels, tree builder below the taps
     - 108 (none)
     - 246.9 to 328.8
     - 337.2
     - 34.7
     - 322
     - not read
   * - 6 levels, groups of 16, ICGx5 and BUFx8, macros at level 5
     - 1,261 (656)
     - 249.6 to 334.0
     - 350.4
     - 25.4
     - 7,973
     - 94.2
   * - 5 levels, groups of 20, ICGx5 and BUFx12f, macros at level 4
     - 1,186 (581)
     - 233.8 to 324.1
     - 346.9
     - 32.5
     - 7,101
     - 132.1
   * - 6 levels, groups of 12, ICGx5 and BUFx8, macros at level 2
     - 2,226 (1,109)
     - 251.1 to 326.2
     - 341.3
     - 22.3
     - 10,592
     - 94.2

None of them lowered the latest arrival, and each added thousands of pad
buffers and broke the 60 ps clock slew limit. The latest flop of the last
variant, walked back at TT:

.. code-block:: text

   clock_root                  BUFx16f at (142.2,163.6) in  16.8 out  36.3 fanout 1
   clock_node ... _1_0_0_1_0   six H-tree nodes                        out 222.9
   clock_node_1_0_0_1_0_1      BUFx16f at (141.8, 74.2) in 225.5 out 245.6 fanout 56
   clock_pad_8486 ... 10509    four BUFx2 pads                  in 264.0 out 322.4
   clock_gate_clone_1040       ICGx5   at (125.5, 64.5) in 322.6 out 340.9 fanout 7

The leaf delay is gone (the gate clone drives its 7 registers in 18 ps),
but the trunk now takes it: two more levels of the H-tree cost about 50 ps,
each last node drives 35 to 56 taps with slow edges, so the taps beneath it
arrive up to 20 ps after its output, and the balance then pads every tap up
to the latest one. With the chosen four-level trunk the last nodes reach
their taps at about 196 ps at TT, and a tap, a gate and one leaf level would
add about 60 ps: flat leaves under that trunk could arrive near 260 ps at TT
(about 330 ps at SS by the ratio 427.1 / 337.2 of the chosen trunk), but
only if the flat taps were fed by a small tree of their own under each last
node rather than by the node itself, and if no tap ran late. That is an
estimate from the two paths above, not a run. The flow keeps the chosen
trunk and the tree builder below the taps; clock_insertion stays open.
