Repair after the tree on the placed design
==========================================

``flow/cts_repair.tcl`` ran on the tree of ``backend_clock_tree.rst`` with the
SDC read again after ``::clock_tree_built`` was set, both corners loaded and
4 threads.

Setup repair did not finish
---------------------------

.. code-block:: text

   [INFO RSZ-0094] Found 216 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 216 out of 216 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -134.844 |   -13807.4 |    -7409.7 |    216 | u_state_unit/u_state_ram_3.u_macro/addr_in[3]

``repair_timing -setup`` printed no further line in 36 minutes, and we ended
it. The worst paths end at macro inputs, which the timer clocks at the macro
pin without its internal latency (see ``backend_clock_tree.rst``), so they
start about 70 ps short after the tree while they met timing with ideal
clocks. We then ran the same script without the setup step to see hold.

Hold repair
-----------

.. code-block:: text

   [INFO RSZ-0046] Found 5337 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6917 hold buffers.
   worst slack max -133.2
   tns max -6647.2
   worst slack min -3.4

The run took 31 minutes. No slew, capacitance or fanout violator was left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Script
   * - hold buffers after legalisation
     - 6,204, 452.3 of 16,464.6 um2, 2.75% (limit 10%)
     - ``scripts/hold_buffer_area.tcl``, PASS
   * - SLVT cells
     - 19,075 of 115,908, 16.5% (limit 32%)
     - ``scripts/vt_share.tcl``, PASS
   * - setup at SS
     - WNS -133.2 ps, TNS -6,647 ps
     - the tool's report
   * - hold
     - WNS -3.4 ps, so a few endpoints were left short of the repair's 5 ps margin and of zero
     - the tool's report

Not run
-------

Global and detailed routing of this database, and therefore everything on
extracted parasitics.
