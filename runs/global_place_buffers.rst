Global placement with and without the synthesis buffers
=======================================================

The first global placement of the real RTL (WINDOW_DEPTH 16, 114,946 cells
after synthesis, 16,397 scan flops) ran timing-driven and routability-driven at
a density of 0.63 on the 246.891 um by 164.594 um outline. Its first
timing-driven iteration keeps the resizer's changes, and after the usual
repair it starts a rebuffering pass over every driver pin:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 290 buffers in 151 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
           0 |     +0.0% |       0 |        0 |     99533
       29700 |     -0.9% |    4464 |     1564 |     69833

After about 30 minutes it had worked through 30% of the pins, and we stopped
it. The pass spends its time taking apart the buffers that ABC leaves in the
netlist (``buffer -c`` in the speed script), so the stage now runs
``remove_buffers`` before global placement, as the stock flow does when it
places for timing.
The second run below is on the netlist of commit 6532dc2, synthesised again
after a change to the window (113,047 cells), on the same outline.

.. code-block:: text

   [INFO RSZ-0026] Removed 16275 buffers.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   tns max -819.9
   wns max -43.3

.. list-table::
   :header-rows: 1

   * - Figure
     - ABC buffers kept
     - ABC buffers removed
   * - global placement time
     - stopped after 30 min, first iteration unfinished
     - 12.5 min
   * - WNS at SS after global placement (ps)
     - not reached
     - -43.3
   * - TNS at SS after global placement (ps)
     - not reached
     - -819.9

Both runs used six threads pinned to their own processors. A whole CI run is
still above its 20-minute aim: synthesis takes 11 minutes and global
placement 11 to 12.5, and neither is shortened yet.
