First pass on the design
========================

This pass took the RTL of commit 86af236 (window entry gates open for every
draw) through the flow of commit 61dac25: synthesis and placement with 8
threads, scan chains, the clock tree, setup and hold repair with 8 threads,
and routing with 12. The outline was the one sized for commit 0680344
(245.595 x 163.730 um), which this RTL outgrew (see below).

Synthesis and placement
-----------------------

.. code-block:: text

   total              118546    16403     80     16    15051.7   17.3   26.3
   core 38542.9 um2, cells and taps 15976.4 um2, macros 4581.3 um2, utilisation 53.3%
   slow: setup WNS -4.1 ps, TNS -4.1 ps, hold WNS 6.7 ps
   fast: setup WNS 368.2 ps, TNS 0.0 ps, hold WNS -3.8 ps

The data-side entry enables added 5,655 cells to the window (37,204 against
31,549) and moved the SLVT share at synthesis from 22.8% to 26.3%. The
floorplan check then failed its utilisation item:

.. code-block:: text

   FAIL utilisation: 54.52% of the core at floorplan after the scan swap and taps (target 53.0% within 0.5); 53.32% placed

The outline was sized again for this netlist after the pass had started
(``doc/floorplan.rst``, 249.240 x 166.160 um). That placement passed every
floorplan item, the CI checks in both modes and the early sign-off run, with
setup WNS +1.4 ps and TNS 0 at SS, but the back end of this pass stayed on the
smaller outline.

Tree and setup repair
---------------------

.. code-block:: text

   [INFO FLW-0302] unbalanced tree: sinks arrive from 239.4 to 358.7 ps, skew 119.3 ps
   [INFO FLW-0302] balanced tree: sinks arrive from 334.7 to 369.9 ps, skew 35.2 ps
   [INFO FLW-0304] 621 pad buffers in the trunk
   [INFO RSZ-0094] Found 679 endpoints with setup violations.
          0* | ... |  -76.307 |   -11698.5 |   -10923.0 |    679 | u_state_unit/u_state_ram_1...
        863* | ... |  -21.740 |    -8590.2 |     -186.7 |    679 | u_window/close_record\[...
      final | ... |    1.309 |    -7533.4 |        0.0 |      0 | u_state_unit/u_state_ra...
   [INFO RSZ-0051] Resized 532 instances: 40 up, 0 up match, 0 down, 492 VT
   worst slack max -5.2
   tns max -16.4

No window gate enable fails any more. The worst path after the tree ran from
``u_distributor/event_batch`` to the write enable of a state table macro: the
flop's clock arrives at 466.5 ps at SS and the macro pin at 308.0 ps, 158 ps
apart, of which 70 ps is the planned lead at TT. The lead is balanced at TT
and the macro branch has fewer stages, so at SS the pins lead by more. The
repair spent about 25 minutes before its first move, then made 863 moves in
about 3 minutes. The legaliser took the last 6.5 ps back.

Hold repair
-----------

.. code-block:: text

   [INFO RSZ-0046] Found 5296 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6592 hold buffers.
   worst slack max -0.1
   tns max -0.1
   worst slack min -1.7

The hold repair took about 37 minutes with both corners loaded. The report of
electrical violators after it lists 36 clock pins in ``u_regs`` at up to 342 ps
of slew against a limit of 320. They sit behind the ``cfg_clk`` clock gates,
whose nets the tree builder did not buffer because ``flow/cts.tcl`` listed only
the ``core_clk`` gated nets (``u_regs/u_read_gate`` drives 32 flops from an
ICGx1 at 260 ps). The script now lists them; that has not run yet.

Own checks on the hold-repaired database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_skew.tcl``, SS
     - skew 66.9 ps, insertion 479.2 ps: FAIL (insertion, limit 350)
   * - ``scripts/clock_skew.tcl``, TT
     - skew 37.7 ps, insertion 370.7 ps: FAIL (insertion)
   * - ``scripts/clock_skew.tcl``, FF
     - skew 40.0 ps, insertion 320.4 ps: PASS
   * - ``scripts/hold_buffer_area.tcl``
     - 6,101 hold buffers, 444.8 of 16,992.0 um2, 2.62%: PASS
   * - ``scripts/vt_share.tcl``
     - SLVT 22,990 of 120,850 cells, 19.0%: PASS

Arrivals at TT in ps (macro pins alone and with their internal latency):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Min
     - Mean
     - Max
   * - flops (16,276)
     - 333.0
     - 348.8
     - 370.7
   * - fakeregfile_128x64, pin / with latency
     - 281.5 / 341.5
     - 282.3 / 342.3
     - 283.0 / 343.0
   * - fakeregfile_64x64, pin / with latency
     - 293.6 / 343.6
     - 301.1 / 351.1
     - 307.5 / 357.5
   * - fakeram7_256x32, pin / with latency
     - 265.3 / 345.3
     - 265.8 / 345.8
     - 266.2 / 346.2
   * - fakeram7_128x64, pin / with latency
     - 272.3 / 342.3
     - 276.1 / 346.1
     - 282.8 / 352.8

At SS the macros with their latency arrive at 412 to 449 ps against a flop
mean of 445 ps, so the TT balance holds within about 30 ps there. The trunk
takes about 230 ps at TT to reach the taps (root, two repeaters, three node
levels and the pads), and the leaf trees under the taps another 90 to 130 ps,
which is where the insertion target is lost.

Global route
------------

.. code-block:: text

   Total          5360467       1933842           36.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1367110 um
   worst slack max -144.0
   worst slack min -20.4
   [INFO RSZ-0094] Found 3433 endpoints with setup violations.
          0* | ... | -106.440 |   -12676.9 |  -111428.7 |   3433 | u_retire/complete\[63\]

Global routing has no overflow, but the routed wires cost setup far more than
the placement estimate had said (-0.1 ps). With the slow corner alone, the
3,942 failing endpoints (WNS -128.2 ps, TNS -149,570 ps) group as follows:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Worst (ps)
   * - ``u_ingress/in_data`` to ``u_window/close_record``
     - 111
     - -128.2
   * - ``u_retire/completion_tag`` to ``u_retire/awaiting``
     - 762
     - -122.9
   * - ``u_ingress/in_data`` to window entry fields (batch, slots, counts, rooms, hash)
     - 1,812
     - -120.7
   * - ``u_retire/completion_tag`` to ``u_retire/complete``
     - 256
     - -111.0

The stage then repaired setup with both corners loaded. It again spent its
first minutes without a move, then made 880 resizes and 30 buffers and ended
at -23.7 ps with 17 failing endpoints. Hold repair added 917 buffers, and after
legalisation and the incremental global route setup was back below the floor
that holds back detailed routing:

.. code-block:: text

       final |       3 |     880 |       30 |      1 |    29 |    +0.0% |  -23.651 |    -8136.3 |      -88.9 |     17 | u_window/close_record\[160\]...
   [INFO RSZ-0032] Inserted 917 hold buffers.
   tns max -11972.6
   [INFO FLW-0400] global route: setup WNS -63.4 ps, hold WNS -13.6 ps
   [ERROR FLW-0401] setup WNS -63.4 ps is below -58.8 ps, so detailed routing does not start

A second run of the same stage from the tree database, stopped before its
end, read setup again after the hold buffers and legalisation but before the
incremental global route: still -23.7 ps with 17 failing endpoints. The 40 ps
are therefore lost when the incremental route rewires the moved and added
cells, not in the hold buffers' own delay, so the next pass should repair
setup after that route as well.

So the pass ends at global route, with no overflow, setup at -63.4 ps and
hold at -13.6 ps. Not run: detailed routing, fill, the GDS, extraction, the
scan shift simulation on the final netlist and the whole sign-off run.

Both groups are long wires with high fanout: the draw in I1 fans out to the
comparators of all sixteen entries (``place20284`` drives 45 loads), and a
completion tag is decoded against all 256 scoreboard entries. Sizing took them to
-23.7 ps and the hold buffers took 40 ps of that back, so they call for RTL
changes ahead of the next pass (a copy of the draw fields per group of entries, and the
completion decode registered before the scoreboard update).
