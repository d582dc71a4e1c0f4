r01: cell count by tap count
============================

The top was synthesized at the slow corner with each differentiator length,
the four lane partitions as black boxes with their Liberty view, from the RTL
at commit ``204ecef``. The lane partition was synthesized on its own. Every
register of the source is kept, every flip-flop is a DFFHQNx1 and the counts
are before scan.

.. list-table::
   :header-rows: 1

   * - ``DIFFERENTIATOR_TAPS``
     - Top cells
     - Top registers
     - Whole block (top and 4 lanes)
     - Synthesis estimate of the core clock
   * - 5
     - 74,870
     - 13,476
     - 78,026
     - missed by 7 ps
   * - 7
     - 77,945
     - 14,100
     - 81,101
     - missed by 50 ps
   * - 9
     - 84,660
     - 14,724
     - 87,816
     - missed by 43 ps
   * - 11
     - 89,534
     - 15,441
     - 92,690
     - missed by 26 ps

The lane partition has 789 cells, 296 of them registers, and meets its clocks
with 34 ps to spare by the synthesis estimate.

No tap count comes near 50,000 instances: 5 taps is the nearest, at 78,026.
The multipliers of the correction and the estimator's correlator and step
logic hold most of the cells, and the kept registers add about 5%. The tap
count moves the total by about 3,000 to 7,000 cells a step, so the choice
between 5 and 7 taps is a question of the function, not of size.
