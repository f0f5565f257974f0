Hold repair after the tree, on the placement stub
=================================================

After the tree of ``backend_stub_clock_tree.rst``, ``flow/cts_repair.tcl``
read the SDC again with ``::clock_tree_built`` set and repaired hold with
both corners loaded. Setup repair was left out on the stub, whose logic
misses 1176 ps by about a nanosecond, so these runs judge hold and area only.

First run
---------

The tree then had SLVT trunk nodes but LVT taps, pads and leaves, and the
hold margin was 15 ps. The tool's own lines:

.. code-block:: text

   [INFO RSZ-0046] Found 7754 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12579 hold buffers.

That took 34 minutes. Nearly all violators were SI pins, where a chain
passes from a flop on one tap to its neighbour on another: the LVT pads and
leaves scale differently from the SLVT nodes, so taps balanced at TT drift
apart at SS and FF. The run then stopped in its report (``sta::find_corner``
no longer exists in this OpenSTA), so no database was written.

Fix and second run
------------------

Every buffer of the tree became SLVT, and the margin went down to 5 ps. Hold
violators before repair:

.. list-table::
   :header-rows: 1

   * - Endpoint pin
     - Violators
     - Worst slack (ps)
   * - SI
     - 3,203
     - -72
   * - D
     - 135
     - -44

.. code-block:: text

   [INFO RSZ-0046] Found 4705 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6072 hold buffers.
   worst slack min -1.5

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - hold buffers
     - 12,579
     - 5,908 left after legalisation
   * - share of standard-cell area (``scripts/hold_buffer_area.tcl``)
     - not measured
     - 3.99% (430.7 of 10,786.6 um2)
   * - SLVT share (``scripts/vt_share.tcl``)
     - not measured
     - 21.8% of 75,897 cells

scan_en
-------

The report after the second run showed ``scan_en`` with a slew of 58.9 ns at
11,700 loads. The functional SDC holds ``scan_en`` by case analysis, and
``repair_design`` leaves a constant net alone, so the scan stage now lifts
the case analysis while it repairs. On the stub that inserted 702 buffers on
``scan_en`` and ``test_mode``.

Not checked
-----------

* Hold on extracted parasitics. The routed stub is timed by the same scripts.
* Setup after the tree, which the stub cannot judge.
