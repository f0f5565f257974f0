Placement on the resized outline
================================

Between the first placement at depth 16 (``place_depth16.rst``) and commit
0680344 the RTL shrank by 633 cells, and the floorplan check then failed on
the outline that had been sized for the larger netlist:

.. code-block:: text

   FAIL utilisation: 52.40% of the core at floorplan after the scan swap and taps (target 53.0% within 0.5); 51.22% placed

``make size-floorplan`` measured the database of the power-grid stage again
and set the outline in ``flow/stages.mk``, and ``make pin-order`` wrote the
pin-order file for it:

.. code-block:: text

   standard cells after the scan swap     15666.8 um2
   taps and end caps                        158.1 um2 (0.41% of the core)
   macros                                  4581.3 um2
   needed core at 53.0%: (20248.1) / (0.530 - 0.0041) = 38498.8 um2
   die  245.595 x 163.730 um
   core 2.052 2.160 243.594 161.730 (241.542 x 159.570 um, 38542.9 um2), utilisation 52.94%

The flow then ran from the floorplan through detailed placement, with the CI
checks in both modes, the floorplan check and both expected-failure cases.
Global placement took 9.5 minutes and ended at ``wns max -60.3``,
``tns max -3268.4``. After repair and legalisation, from
``flow/place_report.tcl``::

    core 38542.9 um2, cells and taps 15402.1 um2, macros 4581.3 um2, utilisation 51.8%
    slow: setup WNS 2.5 ps, TNS 0.0 ps, hold WNS 6.7 ps
    fast: setup WNS 370.8 ps, TNS 0.0 ps, hold WNS -14.2 ps

Endpoints within 10% of the period, by unit::

    unit               <118ps   worst_ps  startpoint -> endpoint
    u_distributor           5       65.1  u_distributor/issue_port[0] -> u_distributor/queue_waiting
    u_payload             141       43.3  u_distributor/event_batch -> u_payload/slot_free_q[106]
    u_retire             1108       34.8  u_retire/completion_tag[3][0] -> u_retire/awaiting[0][147]
    u_state_unit           32       33.0  u_distributor/issue_port[0] -> u_state_unit/u_state_ram_0 addr_in[6]
    u_window              372        2.5  u_ingress/in_data[84] -> u_window/close_record[185]

.. list-table::
   :header-rows: 1

   * - Figure
     - 246.891 x 164.594 um
     - 245.595 x 163.730 um
   * - utilisation at floorplan
     - 52.40%
     - 52.94%
   * - utilisation after placement
     - 51.22%
     - 51.82%
   * - setup WNS at SS after placement (ps)
     - +3.9
     - +2.5
   * - hold WNS at FF after placement (ps)
     - -13.9
     - -14.2

Placed utilisation lies below the floorplan figure because global placement
removes the 16,275 buffers that ABC left and repair puts back fewer. The
floorplan check then passed every item, and ``make early`` on this global
placement passed lock, placement, exceptions, constrained and sdc:

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 208 s
   SIGNOFF PARTIAL maracal_dbc (not signed off): 5 passed; not run: design, bench, ...

Clocks are ideal, so the hold figure is not a real one, and no global route
was run, so congestion is not yet known. The picture is
``place_resized.png``.
