Twelfth back-end pass: the two-lane RTL within the frozen outline
=================================================================

The two issue lanes (197ecc2 to 2e5f412) took synthesis from 124,061 cells
and 15,446.4 um2 (9aa6b7d) to 131,060 cells and 16,315.8 um2, past the
123,551 cells and 15,437.3 um2 of the RTL freeze (82adca0), and the
floorplan from 53.04% to 55.29%, outside the 53.0% +- 0.5 that the frozen
outline allows (runs/pass11.rst). Most of the growth was in the distributor
(+3,399 cells), whose resource queue, issue stage and beat sources came with
the second lane, and in the window (+3,098), whose resource close read the
oldest entry through a third 111-bit record multiplexer into a register of
its own.

Size repair
-----------

The RTL of c6a2657 makes these changes (commits 22696ef and c6a2657):

* The window's resource close shares the second close record. Its select
  (second oldest, the (b) close or the oldest) is still known before the
  late draw decision, so the resource close waits only in a cycle in which
  the accepted draw could close two batches. The resource record register is
  gone, and ``resource_valid`` marks ``close_record[1]``.
* The resource queue holds two records instead of four.
* The close queue's eight entries take their data through one multiplexer
  per half of the queue, since record 0 always goes to an entry of the write
  pointer's parity, instead of one multiplexer per entry.
* The retire unit keeps the low 7 bits of each batch's last-draw sequence
  number, since a batch takes no draw more than 64 after its first.
* The state unit's reference counts step by one signed two-bit value.

A first version (22696ef) also removed the window's stored room, which the
count already gives. The block then fell below the window of the frozen
outline, and the room registers, which the lanes did not add, came back.

.. list-table:: ``make synth`` (flow/synth_report.tcl) and scripts/check_floorplan.py, WINDOW_DEPTH 16
   :header-rows: 1

   * - RTL
     - Cells
     - Standard-cell area
     - Distributor
     - Window
     - Retire
     - State unit
     - Floorplan
   * - 9aa6b7d, one lane
     - 124,061
     - 15,446.4 um2
     - 12,833
     - 37,295
     - not recorded
     - 10,900
     - 53.04%
   * - 2e5f412, two lanes
     - 131,060
     - 16,315.8 um2
     - 16,232
     - 40,393
     - 46,420
     - 11,559
     - 55.29%
   * - 22696ef
     - 121,204
     - 15,146.0 um2
     - 13,174
     - 35,439
     - 44,949
     - 11,186
     - 52.17% (below the window)
   * - 22696ef with the retire unit's 9 bits
     - 123,668
     - 15,433.9 um2
     - 12,977
     - 35,589
     - 47,460
     - 11,186
     - 52.97%
   * - c6a2657
     - 122,677
     - 15,353.9 um2
     - 13,079
     - 37,417
     - 44,536
     - 11,186
     - 52.76%

The row with the retire unit's 9 bits was the other way back into the
window, a trial that was not committed: it ended 117 cells over the limit.
The synthesis of a unit moves by a few hundred cells when another unit
changes, with its own RTL unchanged (the retire unit of 2e5f412 gave 46,420,
46,521 and 47,328 cells in three trials that changed only other units), so
the margins above, 874 cells and 83.4 um2, are those of this RTL as
committed.

Checks of the RTL of c6a2657: the bench passes every run at WINDOW_DEPTH 16,
32 and 48, with the largest latency 9 edges over every draw-closed batch, and
``sustained_open`` and ``aged_states`` with ``cmd_ready`` at 0 for 0 cycles
outside drains and at most 8 edges. ``make model`` (window model with a
two-record resource lane) finds no error, the window runs in 78 s of the
300 s limit, and every fault run stops on the error that it names.

Layout
------

The pass runs ``make signoff ECO_ROUND=0 SIGNOFF_ARGS=--record`` at c6a2657
from an empty build folder on 8 threads (CPUs 7 to 14). A first start at
22696ef was stopped after its floorplan had given 52.17%.
