Run r35: release build of release 1.4.1
=======================================

``make signoff RELEASE=1 REPORT_RUN=r35`` ran in a fresh clone of commit d3593bd, beside the
locked limits, with its build folder in a scratch folder and 6 layout threads. It took 141
minutes, with CI running beside it for 23. It rebuilt release 1.0's two levels from the RTL,
release 1.1's ECO, both levels of the 4.8 GS/s grade, release 1.3's top and release 1.4's top,
made release 1.4.1's fix on release 1.4's routed top with the round, wrote the hand-off views of
all six releases, signed off the eight configurations with the sign-off's release bars, ran every
project script on each release, the reload strobe test and the power target of releases 1.3, 1.4
and 1.4.1, and compared the outputs of releases 1.0 to 1.4 with run r33. It ended with
``signoff: PASS`` and exit status 0.

All 198 outputs of releases 1.0 to 1.4 equal run r33's digests. The digests of all six releases,
234 outputs, are ``runs/r35_digests.txt``, and the working build of run r34 equals them in all
234, so run r34's round and its figures are this build's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lane_receiver: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS kolding_cal_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS lane_receiver_4800: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal_4800: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS kolding_cal_4800_lp: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS kolding_cal_4800_spare: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS kolding_cal_4800_eco: 32 passed; not applicable: antenna, faults

Release 1.4.1's configuration, ``kolding_cal_4800_eco``, passed its ``record`` check against the
row that run r34 wrote (17 of 17 items), its ``frozen`` check from release 1.4's final DEF and its
goals:

.. code-block:: text

   setup_slack_ns 0.013014    hold_slack_ns 0.004829    power_mw 72.559
   cells_added 0    cells_removed 0    cells_moved 0    cells_resized 0    nets_rerouted 73
   lines 99.28%    branches 98.33%    mutants 96.7%, control 100%    ir_drop 1.46%
   note: survivor 14 (all): .../clip/tree/rtl/clock_gate.sv:10: ...test_enable inverted at pin SE of u_coefficient_store.u_sram.u_gate.u_icg

Survivor 14 is release 1.3's listed mutant 13 (``doc/plan/verification.rst``).

Project scripts of release 1.4.1
--------------------------------

.. code-block:: text

   FIGURE spare_reach_worst_um 29.160
   checks: PASS
   latency: PASS, 1232 entries measured
   restart: seed 1 PASS  (seeds 2 to 4 PASS)
   check_floorplan: kolding_cal from build/kolding_cal/final.odb
   check_floorplan: PASS
   handoff-readback: PASS
   lockstep: bench_clip passed ...
   lockstep: PASS 11 runs, rtl against /work/rel35/build/spare/tree/rtl
   clip-handoff-views: the LEF of kolding_cal in release 1.4.1 equals release 1.4's
   clip-used-spares: clip/used_spares.txt equals the round's list, 34 spares
   power_target: PASS standard-cell power 39.529 mW within 42.810 mW (3.281 mW to spare)
   release_digests: 198 same, 0 different, 0 missing, 0 extra, 0 error of 198 listed

The scripts of releases 1.0 to 1.4 passed as in run r33, with the floorplan check of commit
bf9d418, which follows the scan enable through inverter pairs, passing on each release's placed
database. Releases 1.3 and 1.4 kept the lockstep's listed ``scan_hold`` difference from release
1.2, and their power targets 38.969 mW and 39.527 mW.

Hand-off read-back of release 1.4.1's top: the worst port setup slack is 12.8 ps at SS in the
timing model and 11.6 ps on the netlist (release 1.4: 12.1 ps and 11.2 ps), and the slowest
clock-to-output 341.3 ps at SS, as in release 1.4.

Pictures and pages
------------------

The run drew ``runs/kolding_cal_4800_eco_region.png``, the region of release 1.4.1's fix, which
equals the working build's picture pixel for pixel. The pictures of releases 1.0 to 1.4 equal the
committed ones pixel for pixel and were not committed again. The measurement pages, written from
release 1.1's build, changed only in their header's run and commit.

Not run
-------

The clip run's bench mutants (``make clip-bench-mutants``) are not part of ``make signoff``; run
r34 ran them on the same RTL. CI ran on a clean clone of d3593bd with an empty ``HOME`` beside
this build: 28 steps passed in 1,398 s on the loaded machine.
