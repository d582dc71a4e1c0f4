Run r27: release build of release 1.3
=====================================

``make signoff RELEASE=1 REPORT_RUN=r27`` ran in a fresh clone of commit a400ec2, beside the
locked limits, with its build folder in a scratch folder and 6 layout threads. It took 132
minutes. It rebuilt release 1.0's two levels from the RTL, release 1.1's ECO, both levels of the
4.8 GS/s grade and release 1.3's top, wrote the hand-off views of all four, signed off six
configurations with the sign-off's release bars, ran every project script on each release,
repeated the listed misses and compared releases 1.0, 1.1 and 1.2 with run r22. It ended with
``signoff: FAIL``, on one check: the ``record`` check of release 1.3's top.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lane_receiver: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS kolding_cal_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS lane_receiver_4800: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal_4800: 31 passed; not applicable: frozen, antenna, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 72.042, recorded as 69.901 (within 1.4)
   SIGNOFF FAIL kolding_cal_4800_lp (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

Every other check of ``kolding_cal_4800_lp`` passed with the release bars, ``levels`` and
``mutants`` among them. The recorded figure was wrong, not the design: run r26 wrote
``power_mw`` into ``runs/signoff.csv`` from a build whose lane partitions had no run of their
own on the GDS that the top places, so it counted them at 0 mW (69.90 mW). In this run the
partition's own run came first, and the top counted the four partitions at 0.535 mW each
(72.04 mW). The standard-cell figure does not include them and is the same in both runs.

Release 1.3's synthesis and final DEF in this build equal those of the working build of run r26
byte for byte, so every figure of run r26 holds for the release build.

.. code-block:: text

   power_target: clock              5.496 mW  (clock_power_mw)
   power_target: sequential        17.233 mW  (sequential_power_mw)
   power_target: combinational     16.194 mW  (combinational_power_mw)
   power_target: macro             33.118 mW  (macro_power_mw)
   power_target: pad                0.000 mW  (pad_power_mw)
   power_target: total             72.042 mW  (power_mw)
   power_target: standard cells    38.924 mW  (total less macro and pad)
   power_target: PASS standard-cell power 38.924 mW within 42.810 mW (3.886 mW to spare)

Project scripts
---------------

Every project script passed on every release: ``checks``, ``latency``, ``restart``, ``unit``,
``check-floorplan`` and ``handoff-readback`` on release 1.0, in the ECO's copy on release 1.1
(with ``reports`` and ``picture``), in the grade's copy on release 1.2, and in release 1.3's copy,
where ``lockstep`` and ``equiv-rtl-release`` ran as well.

.. code-block:: text

   grade-handoff-views: the LEF of kolding_cal in the 4.8 GS/s grade equals release 1.1's
   grade-handoff-views: the LEF of lane_receiver in the 4.8 GS/s grade equals release 1.1's
   lowpower-handoff-views: the LEF of kolding_cal in release 1.3 equals release 1.2's
   lowpower-handoff-views: the LEF of lane_receiver in release 1.3 equals release 1.2's
   lockstep: scan_hold differs as listed, LOCKSTEP FAIL 3465 differences from 876535 to 1550824, at 7434 port edges and 11058 macro edges of 6 macros
   lockstep: PASS 9 runs, rtl against /work/rel13/build/grade/tree/rtl
   equiv-rtl-release: PASS
   grade-listed-misses: resets at 832 ps fails as listed: BENCH FAIL 9841413: out_valid still 1 fifteen edges after lane 3 reset
   lowpower-listed-misses: resets at 832 ps fails as listed: BENCH FAIL 9841413: out_valid still 1 fifteen edges after lane 3 reset
   release_digests: 126 same, 0 different, 0 missing, 0 extra, 0 error of 126 listed
   release_digests: PASS
   signoff: FAIL

Releases 1.0 to 1.2
-------------------

The release build's databases, netlists, lane views and hand-off views of releases 1.0, 1.1 and
1.2 equal run r22's, all 126 files of ``runs/r22_digests.txt``, GDS files with their dates left
out. So the files that release 1.3 changed and that the earlier releases read (the Makefile,
``tools/checks.mk``, ``tools/equiv.mk``, ``scripts/release_digests.py``,
``scripts/path_classes.tcl`` and the files of ``tests/`` that the copies take) left all three as
run r22 built them. The measurement pages that the run wrote for release 1.1 differ from the
committed ones in their run line alone, and were not committed again.

Layout picture
--------------

``runs/kolding_cal_4800_lp_layout.png`` is release 1.3's routed top from this run. It shows the
grade's floorplan unchanged: the L with the empty notch in the northeast, the four lane
partitions on the west edge, the capture SRAMs on the south edge and the coefficient and error
memories in the northwest, with routing spread over the L and no dense spot.

Run r28: the power recorded again
---------------------------------

``signoff run signoff/kolding_cal_4800_lp.toml --record --out <scratch> -j 8`` then ran in this
run's build, where the lane partition's run had judged the GDS. It gave ``SIGNOFF PASS
kolding_cal_4800_lp: 30 passed; not applicable: frozen, antenna, faults, record``, without the
release bars, and wrote ``power_mw`` 72.0415 in place of 69.9007 into ``runs/signoff.csv``
(commit 8b391e8); the other 14 figures were unchanged.

Run r29: release 1.3's top with the release bars
------------------------------------------------

``signoff run signoff/kolding_cal_4800_lp.toml --release --out <scratch> -j 10`` then ran once
more in this run's build, with the row of run r28:

.. code-block:: text

   SIGNOFF PASS kolding_cal_4800_lp: 31 passed; not applicable: frozen, antenna, faults

So release 1.3's top, as run r27 built it from a400ec2, passes every check with the release bars
once the record holds the lane partitions' power. This is not one ``make signoff`` from a clean
checkout: the release build at ``8b391e8`` or later, which holds the row, is still to run.
