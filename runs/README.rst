Runs
====

Each row is one run of the flow. Times are at the slow corner with 5% on-chip
variation, in ps. Area is the standard-cell area in um2 without the macros.
A run that decided something has a record of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - both
     - synthesis
     - -50 (estimate)
     - 
     - 
     - 
     - 
     - 
     - :doc:`r01_tap_count`
