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
