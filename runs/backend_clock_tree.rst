Clock tree on the placed design
===============================

This run took the front flow's detailed placement (``3_2_detail_place.odb``
written at 20:11 from the working tree on commit 6532dc2, ``WINDOW_DEPTH`` 16, setup WNS +1.9 ps at SS with ideal
clocks) through ``flow/scan_chains.tcl`` and ``flow/cts.tcl``, with 4 threads
and the placement estimate (clock wires at M5 resistance). It is the first
tree on the real netlist, so the figures below are estimates before routing.

Scan chains
-----------

.. code-block:: text

   [INFO FLW-0200] dbc_sync instances in the RTL: u_acknowledge_sync u_request_sync u_running_sync
   [INFO FLW-0202] scan flops: 16272 on core_clk, 122 on cfg_clk, 3 synchroniser first stages left out
   [INFO FLW-0204] chain 0 on core_clk: 1085 flops
   [INFO RSZ-0038] Inserted 1001 buffers in 1 nets.

The 15 core chains hold 1,084 or 1,085 flops each and the cfg_clk chain 122.
The 1,001 buffers are the ``scan_en`` tree.

Tree
----

The tree has 107 taps: 15 free-flop taps, 76 clock gates and 16 macro taps.
Compared with the stub (``backend_stub_clock_tree.rst``) two settings changed:

* A trunk node drives up to 8 taps instead of 5, which takes one level off
  the trunk at this tap count.
* The macro taps hang on a trunk of their own from the root, so that the
  macro pins can lead the flops by their internal latency. With one shared
  trunk, the two fakeram7_256x32 on the east edge set the padding target.

``clock_tree_synthesis`` built 93 nets (the free taps, 76 gated nets and
cfg_clk). Balancing then added 619 pads in three rounds:

.. code-block:: text

   [INFO FLW-0302] unbalanced tree: sinks arrive from 231.4 to 360.5 ps, skew 129.1 ps
   [INFO FLW-0302] balance round 1, 617 pad buffers added: sinks arrive from 323.7 to 368.8 ps, skew 45.1 ps
   [INFO FLW-0302] balanced tree: sinks arrive from 328.7 to 368.8 ps, skew 40.1 ps

Macro latency balancing
-----------------------

Arrivals from ``scripts/clock_skew.tcl`` at TT, in ps (macro pins with their
internal latency of 50, 60, 70 and 80 ps, mean in brackets):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Before balancing
     - After balancing
   * - flops
     - 231.4 to 360.5 (299.4)
     - 328.7 to 368.8 (351.0)
   * - fakeregfile_64x64
     - 275.4 to 312.3 (281.6)
     - 348.2 to 359.5 (355.9)
   * - fakeregfile_128x64
     - 334.2 to 335.5 (334.9)
     - 344.4 to 345.4 (344.9)
   * - fakeram7_128x64
     - 286.0 to 290.6 (288.3)
     - 347.1 to 359.5 (352.9)
   * - fakeram7_256x32
     - 325.6 to 348.3 (337.0)
     - 347.5 to 348.3 (347.9)

So the macro clock pins now arrive 50 to 80 ps ahead of the flops, as
planned: at TT the pins lie at 267.5 to 309.5 ps against a flop mean of
351.0 ps. Skew and insertion delay at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew before
     - Skew after
     - Insertion after
     - Result (limits 80 and 350 ps)
   * - SS
     - 150.7
     - 57.2
     - 471.8
     - FAIL, insertion
   * - TT
     - 129.1
     - 40.1
     - 368.8
     - FAIL, insertion
   * - FF
     - 122.3
     - 45.3
     - 327.1
     - PASS

The skew target holds at every corner. Insertion delay does not: the trunk
alone reaches the taps at 166 to 246 ps at TT on this larger core, and the
latest taps are clock gates whose gate and leaves add about 100 ps more.

The timer does not add the internal latency to checks at the macro pins
-----------------------------------------------------------------------

After the tree, setup at SS failed on 216 endpoints, worst at a state-table
address pin:

.. code-block:: text

   Startpoint: u_distributor/event_batch$_SDFF_PP0_
   Endpoint: u_state_unit/u_state_ram_3.u_macro
     0.7  455.6 ^ u_distributor/event_batch$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
     0.4 1542.0 v u_state_unit/u_state_ram_3.u_macro/addr_in[3] (fakeram7_128x64)
     1.3 1485.9 ^ u_state_unit/u_state_ram_3.u_macro/clk (fakeram7_128x64)
   -50.0 1407.1   library setup time
         -134.8   slack (VIOLATED)

The capture clock stops at the macro's clock pin (310 ps after the edge at
SS), without the 70 ps of ``max_clock_tree_path`` that
``report_clock_latency -include_internal_latency`` does show. A macro balanced
early therefore loses its latency from every path into it. We have not
checked whether the launch of its read data leaves the latency out as well.
``signoff`` times with OpenSTA too, so it will judge these paths the same
way. This needs a decision on the architecture's
balancing rule.

Not run
-------

Routing of this database, and the skew on extracted parasitics.
