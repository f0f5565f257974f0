Clock tree on the placement stub
================================

We developed the clock tree stage (``flow/cts.tcl``) on a throw-away stub
that the front flow placed with the real floorplan: the 16 macros where
``flow/macro_place.tcl`` puts them, ``core_clk`` on the north edge at
x = 105 um, 11,684 scan flops, 36 clock gates (32 window entries and 4 port
output stages) and 72,000 cells. The stub is not the design, so these runs
decided the method and its settings, not the final figures. Each run used 4
threads and the placement estimate with clock wires at M5 resistance.

Structure that was kept
-----------------------

* Free flops go to 15 taps, one for each cell of a 5 x 3 grid over the core,
  each tap a BUFx12f at the centroid of its flops.
* Every clock gate is a tap itself. It is moved to the centroid of its own
  flops and upsized to ICGx3, since its leaves start there.
* Every macro has a tap of its own (BUFx4) beside its clock pins.
* The trunk splits the 67 taps into quarters by median x and then median y,
  a BUFx16f at each centroid, until a node drives at most 5 taps. The root
  is a BUFx16f under the pin.
* ``clock_tree_synthesis -clk_nets`` builds only the free tap nets, the 36
  gated nets and ``cfg_clk``, with clusters of 30 sinks within 60 um.
* Every buffer of the tree is SLVT, so that all branches scale alike between
  corners.

Macro latency balancing
-----------------------

Each tap is judged by the midpoint of its sinks' typical arrivals, with a
macro pin counted at its arrival plus the internal latency of its run-time
view (50, 60, 70 and 80 ps). The latest midpoint before padding is the
target, and every earlier tap gets BUFx2 pads in front of it, one for each
11 ps of shortfall, until it lies within 5 ps. Two rounds added 176 pads.

Before balancing, the sinks arrived from 191.0 to 282.1 ps at TT (all sinks,
macro pins with their latency), a skew of 91.1 ps. After it, the arrivals from
``scripts/clock_skew.tcl`` were (ps, macro pins with their internal latency):

.. list-table::
   :header-rows: 1

   * - Sinks
     - TT
     - SS
     - FF
   * - flops (min to max)
     - 250 to 301
     - 325 to 393
     - 209 to 252
   * - fakeregfile_64x64
     - 266 to 276
     - 334 to 349
     - 229 to 237
   * - fakeregfile_128x64
     - 272 to 274
     - 339 to 342
     - 235 to 237
   * - fakeram7_128x64
     - 273 to 275
     - 335 to 337
     - 239 to 242
   * - fakeram7_256x32
     - 267 to 272
     - 323 to 332
     - 238 to 241
   * - skew, all sinks
     - 51
     - 70
     - 43

The macro taps sit one buffer from a trunk node, while the flops are two or
three buffers further down, so the macro pins come out 50 to 80 ps ahead of
the flops with little padding. As the architecture expects, the fixed latency
leaves the macros late against the flops at FF and early at SS, by about a
quarter of their latency.

What did not work
-----------------

.. list-table::
   :header-rows: 1

   * - Trunk
     - Unbalanced TT
     - Result
   * - root to four quadrant buffers, each driving its taps; gate taps as
       buffers in front of the gates
     - 220 to 376
     - the root net alone took 104 ps; padding to the moving maximum ran
       away to 472 to 529 with 958 pads
   * - quarters down to 5 taps, repeaters every 45 um
     - 252 to 372
     - each repeater cost 25 ps
   * - quarters down to 20 taps
     - 226 to 380
     - tap inputs arrived from 136 to 235 ps behind the wide nodes
   * - clock gates one level higher, on the quadrant nodes
     - 232 to 451
     - the gate inputs arrived at 275 to 305 ps, because the first-level
       nodes took all 36 gates
   * - LVT tree and LVT pads, ICGx1 where placed
     - 244 to 369
     - the gated leaves took 100 to 160 ps

Open points
-----------

* Insertion delay is 393 ps at SS against the 350 ps target (301 ps at TT,
  252 ps at FF). The latest sinks are window flops behind their clock gates,
  whose gate and leaf tree take 100 to 130 ps at TT.
* These are placement estimates. The routed and extracted figures come from
  the same script on the final database.
