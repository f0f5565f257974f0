Eighth back-end pass: the RTL of 9aa6b7d from an empty build folder
===================================================================

The RTL changed after the seventh pass for failing port-level tests: the
idle timer moved to the command port, batches age 64 draws after their first
draw and close as the oldest, urgent resource closes may wait behind up to
six records, and the state table refuses a read only when a third block
arrives with its write buffer full (commits 908f99c, 4d9d3ce, 9aa6b7d). The
outline, the flow and its settings are those of the seventh pass.

``make route`` ran at commit 9aa6b7d in a fresh clone with an empty build
folder, from synthesis on (8 threads, 6 for routing). Two earlier starts, at
908f99c and 4d9d3ce, were stopped during synthesis and the tree stage when
the RTL changed again, and their folders were emptied.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass (RTL 82adca0)
     - Eighth pass (RTL 9aa6b7d)
   * - Cells at synthesis
     - 123,551
     - 124,061
   * - Standard-cell area at synthesis
     - 15,437 um2
     - 15,446.4 um2
   * - ``u_window`` at synthesis
     - 37,628 cells
     - 37,295 cells
   * - Setup at SS, placed (placement parasitics)
     - +23.6 ps (runs/pass2.rst)
     - +14.4 ps, TNS 0

.. code-block:: text

   slow: setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 6.4 ps
   fast: setup WNS 348.1 ps, TNS 0.0 ps, hold WNS -4.0 ps

Clock tree
----------

.. code-block:: text

   [INFO FLW-0300] core_clk: 7106 free sinks, 77 clock gates, 16 macros
   [INFO FLW-0305] trunk: 108 taps, 6 repeaters
   [INFO FLW-0302] unbalanced tree: sinks arrive from 240.2 to 353.6 ps, skew 113.4 ps
   [INFO FLW-0302] balanced tree: sinks arrive from 341.5 to 374.7 ps, skew 33.2 ps
   [INFO RSZ-0032] Inserted 7965 hold buffers.

The tree is close to the earlier passes' (the sixth pass's balanced tree
read 340.1 to 375.8 ps, runs/pass6.rst). Hold repair after the tree started
from -68.5 ps on scan inputs of the window and ended at +5.0 ps.

Global route
------------

No overflow on any layer (M2 53.2%, M3 50.4%, M4 40.8% of resource),
1,273,523 um of global route. Setup at SS before repair read -104.0 ps on
443 endpoints, worst at a close record of the window
(``u_window/close_record[216]``), which the resource close beside a (b)
close now also selects; the repair ended at +1.4 ps (254 cells resized,
222 of them by threshold, 29 buffers).

.. code-block:: text

          0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -103.993 | -14012.3 | -11685.7 | 443 | u_window/close_record\[216\]$_SDFF_PP0_/D
       final |  0 | 254 | 29 | 0 | 12 | +0.0% |    1.374 |  -7493.2 |      0.0 |   0 | u_retire/awaiting\[29\]\[2\]$_SDFFCE_PP0P_/D
   [INFO RSZ-0032] Inserted 1544 hold buffers.
   [INFO FLW-0402] after the incremental route: setup WNS -29.5 ps
   [INFO FLW-0400] global route: setup WNS 0.3 ps, hold WNS 0.2 ps
   [INFO ANT-0002] Found 0 net violations.

Hold repair at global route added 1,544 buffers (+0.5% of cell area), and
the incremental route of the changed nets moved setup to -29.5 ps on 36
endpoints, which a second setup repair (6 cells) and hold repair (56
buffers) brought to +0.3 ps and +0.2 ps. The block has 126,349 cells there.

State at the end of this record
-------------------------------

Global route is clean and met, so detailed routing (6 threads, up to 64
iterations) was started on it and was still running when this record was
written; its result, and every stage after it, belong to the next record.

Not run yet: the rest of detailed routing, the repair round, the hold ECO
stage, the final views, our own checks and the whole sign-off run. Every
layout and sign-off figure in the README stays that of the seventh pass
until they have run.

CI test
-------

``.ci/run`` with an empty HOME, from a fresh clone of commit 2cee574 into an
empty build folder, on CPUs 0 to 6 beside this pass's detailed routing,
ended with status 0 in 35 min 33 s. The bench, coverage and mutants groups
ended OPEN on the listed ``sustained_open`` run alone, ``make bench-depths``
gave 11 passes and that listed miss at each depth, and the flow through
global placement, its checks and the early sign-off run passed.
