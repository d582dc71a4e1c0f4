Run r30: release build of release 1.3
=====================================

``make signoff RELEASE=1 REPORT_RUN=r30`` ran in a fresh clone of commit 4ea2f4e, beside the
locked limits, with its build folder in a scratch folder and 6 layout threads. It took 121
minutes. It rebuilt release 1.0's two levels from the RTL, release 1.1's ECO, both levels of the
4.8 GS/s grade and release 1.3's top, wrote the hand-off views of all four releases, signed off
the six configurations with the sign-off's release bars, ran every project script on each
release, repeated the listed misses and compared releases 1.0, 1.1 and 1.2 with run r22. It
ended with ``signoff: PASS`` and exit status 0.

Commit 4ea2f4e holds the power figure that run r28 recorded from the release build of run r27
(commit 8b391e8), which counted the lane partitions. This run's ``record`` check compared it
with the figure of its own build and passed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lane_receiver: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS kolding_cal_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS lane_receiver_4800: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal_4800: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS kolding_cal_4800_lp: 31 passed; not applicable: frozen, antenna, faults

.. list-table:: Sign-off figures of the six configurations (``report.json`` of each)
   :header-rows: 1

   * - Configuration
     - Setup slack (ps)
     - Hold slack (ps)
     - Power (mW, TT)
     - Placed cells
   * - ``lane_receiver``
     - 78.7
     - 14.3
     - 0.43
     - 913
   * - ``kolding_cal``
     - 32.1
     - 5.0
     - 67.12
     - 77,739
   * - ``kolding_cal_eco``
     - 32.1
     - 5.0
     - 67.08
     - 77,884
   * - ``lane_receiver_4800``
     - 15.8
     - 12.9
     - 0.54
     - 929
   * - ``kolding_cal_4800``
     - 26.3
     - 6.1
     - 80.69
     - 78,828
   * - ``kolding_cal_4800_lp``
     - 19.1
     - 5.6
     - 72.04
     - 79,352

The tops' power figures rest on the SRAMs' scaled typical-only views and are estimates. Release
1.3's standard-cell figure below does not include the SRAMs.

.. code-block:: text

   power_target: clock              5.496 mW  (clock_power_mw)
   power_target: sequential        17.233 mW  (sequential_power_mw)
   power_target: combinational     16.194 mW  (combinational_power_mw)
   power_target: macro             33.118 mW  (macro_power_mw)
   power_target: pad                0.000 mW  (pad_power_mw)
   power_target: total             72.042 mW  (power_mw)
   power_target: standard cells    38.924 mW  (total less macro and pad)
   power_target: PASS standard-cell power 38.924 mW within 42.810 mW (3.886 mW to spare)

Release 1.3's synthesis netlist, final DEF and final database in this build equal those of run
r27 byte for byte, and run r27's equal the working build of run r26. The figures of runs r25
and r26 (clock skew and insertion, port registers, flat timing, SLVT share, power by unit)
therefore hold for this build.

Project scripts
---------------

Every project script passed on every release: ``checks``, ``latency``, ``restart``, ``unit``,
``check-floorplan`` and ``handoff-readback`` on release 1.0, in the ECO's copy on release 1.1
(with ``reports`` and ``picture``), in the grade's copy on release 1.2, and in release 1.3's copy,
where the four-state gate check, ``lockstep`` and ``equiv-rtl-release`` ran as well.

.. code-block:: text

   lowpower-handoff-views: the LEF of kolding_cal in release 1.3 equals release 1.2's
   lowpower-handoff-views: the LEF of lane_receiver in release 1.3 equals release 1.2's
   xprop: gate check, 102 gates, 22 core clock edges in the core reset, 0 gates failed
   lockstep: bench_convergence_high passed in 2.579592684 s, 185234 port edges and 277854 macro edges of 6 macros compared
   lockstep: short_reset passed in .121878307 s, 12390 port edges and 18462 macro edges of 6 macros compared
   lockstep: scan_hold differs as listed, LOCKSTEP FAIL 3465 differences from 876535 to 1550824, at 7434 port edges and 11058 macro edges of 6 macros
   lockstep: PASS 9 runs, rtl against /work/rel30/build/grade/tree/rtl
   equiv-rtl-release: 18 candidate only, 7606 equal, 5719 left to simulation
   equiv-rtl-release: PASS
   grade-listed-misses: resets at 832 ps fails as listed: BENCH FAIL 9841413: out_valid still 1 fifteen edges after lane 3 reset
   lowpower-listed-misses: resets at 832 ps fails as listed: BENCH FAIL 9841413: out_valid still 1 fifteen edges after lane 3 reset
   release_digests: 126 same, 0 different, 0 missing, 0 extra, 0 error of 126 listed
   release_digests: PASS
   signoff: PASS

The register proof's 5,719 registers left to simulation are 5,047 register bits of release 1.3
and the 672 bits of release 1.2's staging, which the proof names apart from release 1.3's
because release 1.2 holds the staging as an array of words and release 1.3 as one vector.

Releases 1.0 to 1.2
-------------------

The release build's databases, netlists, lane views and hand-off views of releases 1.0, 1.1 and
1.2 equal run r22's, all 126 files of ``runs/r22_digests.txt``, GDS files with their dates left
out. The measurement pages that the run wrote for release 1.1 differ from the committed ones in
their run line alone, and the four layout pictures equal the committed ones pixel for pixel, so
none of them was committed again.

What was not run
----------------

The correction pipeline's reload strobe test (``make -f tools/unit_reload.mk unit-reload``,
``tests/correction/README.rst``) was added after commit 4ea2f4e and is not part of this run. It
runs in CI.
