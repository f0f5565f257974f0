Eleventh back-end pass: the two-lane RTL of 2e5f412
===================================================

The RTL of 2e5f412 is the two-lane RTL of the tenth pass (runs/pass10.rst)
with the two fixes that its global route called for: the resource lane's
permission and the state table's write cycles come from the early terms of
the draw lane's port choice, so the macros' address and write select no
longer wait for the late read decision. The pass runs
``make signoff ECO_ROUND=0 SIGNOFF_ARGS=--record`` at that commit from an
empty build folder on 8 threads (flow of 6b97d29, as in the tenth pass).

Synthesis to the clock tree
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth pass (9aa6b7d)
     - Tenth pass (511dcdb)
     - Eleventh pass (2e5f412)
   * - Cells at synthesis
     - 124,061
     - 130,305
     - 131,060
   * - Standard-cell area at synthesis
     - 15,446.4 um2
     - 16,218.2 um2
     - 16,315.8 um2
   * - Utilisation at floorplan (outline frozen)
     - 53.04%
     - 55.05%
     - 55.29%
   * - Setup WNS placed, SS
     - +14.4 ps
     - +2.1 ps
     - +4.0 ps
   * - Balanced tree
     - 341.5 to 374.7 ps, 672 pad buffers
     - 338.3 to 374.2 ps, 641 pad buffers
     - 341.8 to 372.9 ps, 673 pad buffers

The utilisation was listed in signoff/pending until the RTL of 0916199
brought it back within the window (runs/pass12.rst).

Clock tree
----------

The tree's repair ended with 7,946 hold buffers, setup +3.3 ps and hold
-4.4 ps on placement parasitics (7,838 buffers, +1.5 and -2.3 ps in the tenth
pass).

Global route, resumed
---------------------

The first run of the pass ended with its session in the global route. The
pass went on in the same build folder with ``make finish ECO_ROUND=0`` at
2e5f412 on CPUs 7 to 14; the stages are keyed by the content of their inputs,
so every stage to the repaired clock tree was found up to date and the run
started at the global route, from ``4_2_cts.odb``. It ran from 06:31 to 09:55
(3 h 24 min), most of it in the two hold repairs:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures (flow, global-route parasitics)
   * - Global route
     - no overflow, 1,371,603 um of wire, M2 55% and M3 53% used
   * - Before repair
     - setup WNS -95.8 ps, hold WNS -19.1 ps
   * - Input port buffers, slew repair, clock leaves
     - 27 port buffers; 44 buffers in 26 nets; 301 leaf size steps and 35
       splits, worst leaf 40.0 ps at SS
   * - First setup repair (10 ps margin)
     - 1,811 endpoints; 485 resized (458 threshold swaps), 20 buffers; ended
       at -41.2 ps with the margin (RSZ-0062)
   * - First hold repair (12 ps margin)
     - 4,733 endpoints, worst -29.1 ps on a scan input; about 80 minutes;
       RSZ-0032 reports 46 hold buffers while the cell count grew from
       131,253 to 136,305 (not traced further); RSZ-0064
   * - After the incremental route
     - setup WNS -41.1 ps, hold WNS -24.9 ps
   * - Second setup repair
     - 126 endpoints; 54 resized, 10 buffers; none left under the margin
   * - Second hold repair
     - 1,642 endpoints, worst -24.9 ps on a scan input; 1,735 hold buffers;
       about 35 minutes
   * - End of the stage
     - setup WNS +11.5 ps, TNS 0, hold WNS +8.0 ps; 138,050 cells

Detailed routing started at about 10:08 with both figures met at the global
route.

Not reached
-----------

The detailed route was in its first iteration (70% of it, 20,926 violations,
34.8 GB) when the session that ran it ended, which stopped it. The build
folder did not survive to the next session, and the RTL was then changed for
size (runs/pass12.rst), so the pass was not resumed. The extraction, the
final views, our own checks and the sign-off run were never reached.

The global route's hold repairs took about 2 h of the stage's 3 h 24 min,
against about 40 minutes in the ninth pass, so a whole pass at 8 threads
takes about eight and a half hours, more than a session. The stages can be
resumed from their saved databases only while the build folder survives.
