Clock tree with the macro lead, gate enables late
=================================================

This run took the RTL of commit 9f0116e through the flow to detailed
placement and then through ``flow/scan_chains.tcl``, ``flow/cts.tcl`` and the
start of the repair after the tree, with 8 threads. The SDC of that commit
gives each macro clock pin its planned lead before the tree, so placement
repaired the paths into the macros ahead of time.

Placement
---------

From ``flow/place_report.tcl`` after detailed placement::

    core 38542.9 um2, cells and taps 15420.9 um2, macros 4581.3 um2, utilisation 51.9%
    slow: setup WNS 2.2 ps, TNS 0.0 ps, hold WNS 6.7 ps
    fast: setup WNS 371.9 ps, TNS 0.0 ps, hold WNS -3.8 ps
    u_state_unit           32       32.6  u_distributor/issue_port[0] -> u_state_unit/u_state_ram_3.u_macro/addr_in[0]

Global placement ended at ``wns max -28.8``, against -60.3 without the lead
(``place_resized.rst``), since the timing-driven passes now saw the macro
paths as they are after the tree.

Tree
----

.. code-block:: text

   [INFO FLW-0300] core_clk: 7106 free sinks, 76 clock gates, 16 macros
   [INFO FLW-0305] trunk: 107 taps, 6 repeaters
   [INFO FLW-0302] unbalanced tree: sinks arrive from 229.1 to 346.7 ps, skew 117.6 ps
   [INFO FLW-0302] balanced tree: sinks arrive from 329.6 to 371.0 ps, skew 41.3 ps
   [INFO FLW-0304] 623 pad buffers in the trunk

Setup after the tree, SS, placement parasitics
----------------------------------------------

.. code-block:: text

   [INFO RSZ-0094] Found 235 endpoints with setup violations.
          0* | ... | -123.806 |   -19984.9 |    -6449.3 |    235 | u_window/g_entry\[4\].u_gate.u_cell/ENA

Failing endpoints by kind:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ps)
   * - window entry clock gate enables (``g_entry[*].u_gate`` ENA)
     - 16
     - -123.8
   * - window flops (``close_record``, from ``u_ingress/in_data``)
     - 113
     - -63.1
   * - state table address (``u_state_ram_*`` ``addr_in``, from the distributor)
     - 23
     - -41.5
   * - retire scoreboard (``complete``, ``awaiting``)
     - 83
     - -27.9

The worst path launches from ``u_ingress/in_data[6]``, whose clock reaches it
at 443.8 ps through the I1 gate and three leaf buffers, and ends at the enable
of a window entry's clock gate, whose clock pin sits at a trunk tap and is
reached at 266.4 ps. The gating check therefore loses about 178 ps of clock
plus 51 ps of setup, which the merge decision (compare, youngest-match
select) cannot make up.

Fix
---

The entry gates now open for every draw in I1 (``in_valid & in_draw``, from
registers), and the merge decision moves to the data side of the entry flops,
whose clock arrives with the flops. This is commit 86af236; its bench passes.

The setup repair ran with both corners loaded at about 20 s a move, and with
the slow corner alone at about 6 s (the same moves, 60 of them taking WNS from
-123.8 to -37.2 ps). ``flow/cts_setup.tcl`` now repairs setup with only the
slow corner loaded and a bound on the moves, and ``flow/cts_repair.tcl``
repairs hold with both. Not run on this database: hold repair and routing.
