r11: make signoff from a clean checkout
=======================================

``make signoff`` was run once in a fresh clone of commit ``bf5d496``, with
``THREADS=6``. It built the lane partition and its views, the top through its
ECO stage to GDS, and the hand-off views, then ran both sign-off runs and the
project's scripts, in about 40 minutes.

.. code-block:: text

   SIGNOFF PASS lane_receiver: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kolding_cal: run once with --record, and commit it
   SIGNOFF FAIL kolding_cal (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check of the top passed except ``record``. At ``bf5d496`` the file of
recorded figures held the lane partition's rows only. The top's rows were
written by run r10 on the working build and committed in ``f1f8b9b`` while this
run was going. ``lock`` reads as not applicable in a clone that has no locked
copy beside it. The figures of both levels equal those of runs r09 and r10
to the last digit (top setup 0.052492 ns, hold 0.006153 ns, 67.413 mW), so the
build repeats exactly from the committed files.

Every project script passed on the clean build:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make checks``
     - clock skew 35.2 ps and insertion 252.4 ps (``core_clk``, SS), lanes
       10.6 ps and 136.2 ps; Gray spread 21.9 ps and delay 139.7 ps (SS);
       flat setup 44.3 ps and hold 6.1 ps (FF), both modes; SLVT 19.14% of
       the block (top 20.04%, lane 0.11%); all 16 scan chains; no unknown
       control output
   * - ``make latency``
     - 14 cycles at most on the later sample, 1,232 entries
   * - ``make restart``
     - spread of 1 cycle, seeds 1 to 4
   * - ``make unit``
     - the estimator, and the correction at 5, 7, 9 and 11 taps
   * - ``make check-floorplan``
     - PASS, 53.2% of the L

The same command was started again on a clone of ``73b9519``, which holds the
top's recorded figures (run r12).
