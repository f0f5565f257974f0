Second back-end pass
====================

The RTL of commit 86af236 (the netlist of the first pass) was placed on the
outline of commit 0131f62 and taken through scan, the clock tree and global
routing with the flow of commit b3215ac. The pass ended in detailed routing,
which was killed for memory. The two RTL changes that global routing asked for
(commits aace38e and 82adca0) came after the pass began and are placed only.

Clock tree and repair
---------------------

.. code-block:: text

   [INFO FLW-0300] core_clk: 7106 free sinks, 76 clock gates, 16 macros
   [INFO FLW-0302] unbalanced tree: sinks arrive from 235.4 to 351.4 ps, skew 116.1 ps
   [INFO FLW-0302] balanced tree: sinks arrive from 336.5 to 376.3 ps, skew 39.8 ps
   [INFO FLW-0304] 636 pad buffers in the trunk
   [INFO RSZ-0032] Inserted 6367 hold buffers.
   worst slack max 2.2
   worst slack min 0.1

Setup repair with the slow corner alone took -75.2 ps to +0.3 ps in 22
minutes. Hold repair then added 6,367 buffers and left setup at +2.2 ps and
hold at +0.1 ps, with placement parasitics.

Global route
------------

.. code-block:: text

   Total          5544935       1938735           34.96%             0 /  0 /  0
   worst slack max -131.3
       final |  ... |  -33.890 |    -8489.5 |     -412.8 |     50 | u_window/close_record\[187\]...
   [INFO FLW-0402] after the incremental route: setup WNS -100.5 ps
       final |  ... |  -19.949 |    -7718.6 |      -65.9 |     12 | u_window/close_record\[187\]...
   [INFO RSZ-0032] Inserted 369 hold buffers.
   tns max -63.9
   [INFO FLW-0400] global route: setup WNS -19.6 ps, hold WNS -0.3 ps

Global routing had no overflow. As in the first pass, the incremental route
after the first repair lost most of what the repair had gained (-33.9 to
-100.5 ps). The second repair round on the new routes, added in commit
89c5f44, brought setup to -19.6 ps (TNS -63.9 ps) with
hold at -0.3 ps, inside the 5% floor, so detailed routing started.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - global route, before repair
     - -131.3
     - -29.2
   * - after the first repair
     - -33.9
     - +5.0 (1,116 buffers)
   * - after the incremental route
     - -100.5
     - not read
   * - after the second repair and route
     - -19.6 (TNS -63.9)
     - -0.3 (369 buffers)

Detailed route
--------------

Detailed routing ran with 12 threads. After 21 minutes it held 46.9 GB, and
the kernel's out-of-memory killer stopped it (``Killed process ...
(openroad.bin) ... anon-rss:48997760kB``, make error 137). No routed database
was written. Routing now runs with 6 threads (``ROUTE_CORES`` in
flow/backend.mk), which has not been run yet.

Not run: detailed routing to the end, the repair stage on the routed database
(flow/eco.tcl, new in this pass and never run), fill, the GDS, extraction, the
scan shift simulation on the final netlist, IR drop, DRC, LVS and the whole
sign-off run.

RTL changes placed after the pass
---------------------------------

The failing groups at global route were the same as in the first pass:
``u_retire/completion_tag`` into the scoreboard and ``u_ingress/in_data``
through the window compare. Both were changed and placed on the same outline
with the same flow (``make place``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells at synthesis
     - Placed setup WNS (ps)
     - Window endpoints within 10%
     - Retire endpoints within 10%
   * - 86af236 (this pass)
     - 118,546
     - +1.4
     - 3,565
     - 1,118
   * - aace38e (indexed completion lookup)
     - 120,567
     - +2.6
     - 3,569
     - 629
   * - 82adca0 (window compare one cycle ahead)
     - 123,551
     - +23.6
     - 1,012
     - 703

A short tree stage on aace38e read -69.1 ps before setup repair, against
-75.2 ps here, and was then stopped in favour of 82adca0.
