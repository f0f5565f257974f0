Runs
====

One row per run that decided something. WNS, TNS and hold are at the slow
corner (SS) for setup and the fast corner (FF) for hold, in ps, from the
stage named. Each row links its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis, depth 32
     - 09638df
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18,800
     - synthesis_size.rst
   * - synthesis, depth 48
     - 22168a0 with WINDOW_DEPTH 48
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 23,705
     - synthesis_size.rst
   * - placement, depth 16
     - 6532dc2
     - detailed placement
     - +1.9
     - 0
     - -14.7
     - not run
     - not run
     - 15,423 with taps
     - place_depth16.rst
