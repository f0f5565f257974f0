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
group got a tap buffer (BUFx8 or BUFx12f) and each gated group a clone of
its clock gate (ICGx5, same enable and test enable), all hung on a binary
H-tree. In some variants each last node of the H-tree drives its taps in
groups of 6 or 8 through a sub-node (BUFx16f) each. The script is
runs/tree_probe_leafgate.tcl (its header says how to run it and names the
variables); it started from the same scan database and ran with two threads
beside the seventh pass's repair round. Placement estimates at TT, macro
pins with their internal latency; SS by scripts/clock_skew.tcl on the same
database:

.. list-table::
   :header-rows: 1

   * - Variant
     - Taps (gate clones)
     - Unbalanced arrivals
     - Balanced latest, TT
     - Latest, SS
     - Skew TT / SS
     - Pad buffers
   * - chosen H-tree above, 4 levels, tree builder below the taps
     - 108 (none)
     - 246.9 to 328.8
     - 337.2
     - 427.1
     - 34.7 / 45.7
     - 322
   * - 6 levels, groups of 16, macros at level 5, no sub-nodes
     - 1,261 (656)
     - 249.6 to 334.0
     - 350.4
     - not read
     - 25.4 / not read
     - 7,973
   * - 5 levels, groups of 20, BUFx12f taps, macros at level 4, no sub-nodes
     - 1,186 (581)
     - 233.8 to 324.1
     - 346.9
     - not read
     - 32.5 / not read
     - 7,101
   * - 6 levels, groups of 12, macros at level 2, no sub-nodes
     - 2,226 (1,109)
     - 251.1 to 326.2
     - 341.3
     - not read
     - 22.3 / not read
     - 10,592
   * - 4 levels, groups of 12, macros at level 2, sub-nodes of 6
     - 2,226 (1,109)
     - 248.8 to 329.0
     - 343.8
     - not read
     - 23.5 / not read
     - 9,408
   * - 4 levels, groups of 16, macros at level 3, sub-nodes of 8
     - 1,261 (656)
     - 238.9 to 304.8
     - 317.1
     - 408.5
     - 21.5 / 43.5
     - 5,211
   * - 4 levels, groups of 16, macros at level 2, sub-nodes of 8
     - 1,261 (656)
     - 243.9 to 303.6
     - 312.8
     - 401.5
     - 22.1 / 51.0
     - 4,038
   * - 4 levels, groups of 16, macros at level 1, sub-nodes of 8
     - 1,261 (656)
     - 256.6 to 315.3
     - 324.2
     - not read
     - 21.4 / not read
     - 4,022

Where each last node drove its taps directly (the first three variants),
the latest arrival rose: the latest flop of the third, walked back at TT:

.. code-block:: text

   clock_root                  BUFx16f at (142.2,163.6) in  16.8 out  36.3 fanout 1
   clock_node ... _1_0_0_1_0   six H-tree nodes                        out 222.9
   clock_node_1_0_0_1_0_1      BUFx16f at (141.8, 74.2) in 225.5 out 245.6 fanout 56
   clock_pad_8486 ... 10509    four BUFx2 pads                  in 264.0 out 322.4
   clock_gate_clone_1040       ICGx5   at (125.5, 64.5) in 322.6 out 340.9 fanout 7

Two more levels of the H-tree cost about 50 ps, and a last node with 35 to
56 taps reaches them 20 ps after its output. With four levels and sub-nodes
of 8, the best variant reached 312.8 ps at TT and 401.5 ps at SS, against
337.2 and 427.1 ps for the chosen trunk: 25 ps better at both corners, for
4,038 pad buffers in place of 322 and one gate clone for every 14 gated
registers. Before padding, the latest sinks were the macros (their taps'
inputs at 172 ps, pins plus internal latency at about 299 ps) and the
farthest gate clones (inputs at 257 to 269 ps, registers at up to 304 ps);
the trunk to its last nodes alone takes about 200 ps at TT. So flat leaves
do not bring SS under 350 ps on this outline: the trunk is the larger part,
and its length follows the die (size_plan). Three faults of the probe also
stand in the way of using it as it is: groups made by bisection alone can
span a wide area (nine bat_data registers on one gate clone read 94.2 ps of
clock slew at TT), the balance pads every tap on its own instead of a
shared sub-node, and the gate clones' equivalence with the RTL is not
checked. The flow keeps the chosen trunk and the tree builder below the
taps; clock_insertion stays open.
