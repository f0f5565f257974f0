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

The utilisation is listed in signoff/pending (``check_floorplan_utilisation``).

Not reached in this tree
------------------------

The tree's repair ended with 7,946 hold buffers, setup +3.3 ps and hold
-4.4 ps on placement parasitics (7,838 buffers, +1.5 and -2.3 ps in the tenth
pass), and the pass was in the global route when this record was written.
The global route's figures, the detailed route, the extraction, the final
views, our own checks and the sign-off run are not in this record. From the
ninth and tenth passes, a whole pass at 8 threads takes about six and a half
hours: synthesis to the repaired tree about 1 h 55 min, the global route with
its repairs about 1 h 15 min, the detailed route about 1 h 40 min, the last
stages and the sign-off run about 1 h 30 min.
