Run r22: release 1.2
====================

``make signoff RELEASE=1 REPORT_RUN=r22`` ran in a fresh clone of commit 0b90ede, beside the
locked limits, with its build folder in a scratch folder and 6 layout threads. It took 79 minutes.
It rebuilt release 1.0's two levels from the RTL, release 1.1's ECO on release 1.0's routed top,
and both levels of the 4.8 GS/s grade in the grade's copy, wrote the hand-off views of all three,
signed off five configurations with the sign-off's release bars, ran every project script on each
release, repeated the grade's listed miss and compared releases 1.0 and 1.1 with run r19.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lane_receiver: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS kolding_cal_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS lane_receiver_4800: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal_4800: 31 passed; not applicable: frozen, antenna, faults

Both grade configurations passed ``record`` against the rows that run r21 wrote into
``runs/signoff.csv``. Every sign-off figure of the grade equals run r21's, but the mutant shares,
which the release bars count by the design's own bench alone: the grade's top catches 30 of 30
and 19 of 20 control mutants (survivor 99, as in release 1.1), and its lane partition 29 of 30
and 18 of 20 (survivors 26, 94 and 101, as in release 1.0, each caught by the partition's own
bench). The grade's layouts and DEF files equal those of run r21 byte for byte.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.0
     - Release 1.1 (ECO's copy)
     - 4.8 GS/s grade (grade's copy)
   * - ``checks``: clocks, Gray buses, synchronizers, flat timing, SLVT, scan, unknowns
     - PASS
     - PASS
     - PASS
   * - ``latency``
     - PASS, 14 cycles
     - PASS, 14 cycles
     - PASS, 14 cycles at 834 ps
   * - ``restart``, four seeds
     - PASS, spread 1
     - PASS, spread 1
     - PASS, spread 1 at 834 ps
   * - ``unit``
     - PASS
     - PASS
     - PASS
   * - ``check-floorplan``
     - PASS
     - PASS
     - PASS
   * - ``handoff-readback``
     - PASS
     - PASS
     - PASS

.. code-block:: text

   grade-handoff-views: the LEF of kolding_cal in the 4.8 GS/s grade equals release 1.1's
   grade-handoff-views: the LEF of lane_receiver in the 4.8 GS/s grade equals release 1.1's
   grade-listed-misses: resets at 832 ps fails as listed: BENCH FAIL 9841413: out_valid still 1 fifteen edges after lane 3 reset
   release_digests: 81 same, 0 different, 0 missing, 0 extra, 0 error of 81 listed
   release_digests: PASS
   signoff: PASS

Releases 1.0 and 1.1
--------------------

The release build's databases, netlists, lane views and hand-off views of releases 1.0 and 1.1
equal run r19's, all 81 files of ``runs/r19_digests.txt``, GDS files with their dates left out.
So the Makefile, ``tools/sim.mk``, ``tools/checks.mk``, ``scripts/check_floorplan.tcl`` and
``tests/scan/chains.py``, which the grade changed and which releases 1.0 and 1.1 read, left both
releases as run r19 built them. The measurement pages that the run wrote for release 1.1 differ
from the committed ones in their header line alone (run and commit), so the committed pages of
run r19 stand.

Not run here: the four-state simulation of the grade's bench, and continuous integration, which
ran on a clean clone of a later commit.
