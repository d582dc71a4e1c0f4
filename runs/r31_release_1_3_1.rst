Run r31: release build of release 1.3.1
=======================================

``make signoff RELEASE=1 REPORT_RUN=r31`` ran in a fresh clone of commit bd8c47b, beside the
locked limits, with its build folder in a scratch folder and 6 layout threads. It took 98
minutes. It rebuilt release 1.0's two levels from the RTL, release 1.1's ECO, both levels of the
4.8 GS/s grade and release 1.3's top, wrote the hand-off views of all four releases, signed off
the six configurations with the sign-off's release bars and the testbench of release 1.3.1, ran
every project script on each release and the reload strobe test of release 1.3's correction
pipeline, and compared the outputs of releases 1.0 to 1.3 with run r30. It ended with
``signoff: PASS`` and exit status 0.

Commit bd8c47b holds the records that the sign-off's ``record`` check compares: the lane
partitions' rows written by whole ``--record`` runs with their own bench (commit 9251e6f), and
the four tops' bench and power rows written by ``--record`` runs of the bench and power checks
on run r30's layouts (commit adc928f). Every ``record`` check passed.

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
     - Lines, branches
     - Mutants, all and control
   * - ``lane_receiver``
     - 78.7
     - 14.3
     - 0.403
     - 100%, 100%
     - 30 of 30, 20 of 20
   * - ``kolding_cal``
     - 32.1
     - 5.0
     - 67.02
     - 99.247%, 97.973%
     - 30 of 30, 20 of 20
   * - ``kolding_cal_eco``
     - 32.1
     - 5.0
     - 66.99
     - 99.248%, 97.987%
     - 30 of 30, 20 of 20
   * - ``lane_receiver_4800``
     - 15.8
     - 12.9
     - 0.508
     - 100%, 100%
     - 30 of 30, 20 of 20
   * - ``kolding_cal_4800``
     - 26.3
     - 6.1
     - 80.66
     - 99.248%, 97.987%
     - 30 of 30, 20 of 20
   * - ``kolding_cal_4800_lp``
     - 19.1
     - 5.6
     - 72.00
     - 99.266%, 98.294%
     - 29 of 30, 20 of 20

The mutant shares count the design's own bench alone, as the release bars do. At each partition
configuration one mutant of the first draw is proved equivalent (9). At the three tops of
releases 1.0 to 1.2 one control mutant is proved equivalent and one (96) set aside by the
sign-off's rule. At release 1.3 one mutant of the first draw is proved equivalent, control
mutant 97 is set aside and one is proved equivalent, and mutant 13 survives:

.. code-block:: text

   survivor 13 (all): .../lowpower/tree/rtl/clock_gate.sv:10: ...u_gate.test_enable inverted at pin SE of u_coefficient_store.u_sram.u_gate.u_icg

Mutant 13 reloads the value that the coefficient store's read register already holds and is
listed with its reason (``doc/plan/verification.rst``, release 1.3.1 runs).

The timing, cell counts and layouts are those of run r30, since every netlist and database is
equal to run r30's (below). The power figures moved because the bench changed: the grade's
workload runs at 833 ps where it ran at 834 ps, and the lane partitions count with their own
bench's workload run. The tops' totals rest on the SRAMs' scaled typical-only views and are
estimates. Release 1.3's standard-cell figure below does not include the SRAMs.

.. code-block:: text

   power_target: clock              5.502 mW  (clock_power_mw)
   power_target: sequential        17.253 mW  (sequential_power_mw)
   power_target: combinational     16.213 mW  (combinational_power_mw)
   power_target: macro             33.031 mW  (macro_power_mw)
   power_target: pad                0.000 mW  (pad_power_mw)
   power_target: total             72.000 mW  (power_mw)
   power_target: standard cells    38.969 mW  (total less macro and pad)
   power_target: PASS standard-cell power 38.969 mW within 42.810 mW (3.841 mW to spare)

Release 1.2's standard cells take 47.630 mW in this run (80.661 mW total less 33.031 mW of
macros), against 47.57 mW at 834 ps in run r22. Release 1.3's 38.969 mW is 18.2% below it.

Project scripts
---------------

Every project script passed on every release: ``checks``, ``latency``, ``restart``, ``unit``,
``check-floorplan`` and ``handoff-readback`` on release 1.0, in the ECO's copy on release 1.1
(with ``reports`` and ``picture``), in the grade's copy on release 1.2, and in release 1.3's copy,
where the four-state gate check, ``lockstep`` and ``equiv-rtl-release`` ran as well. The gate
check now finds the gates as instances of the clock gate wrapper: in the RTL by the wrapper, in
the synthesized and final netlists by instance path.

.. code-block:: text

   lowpower-handoff-views: the LEF of kolding_cal in release 1.3 equals release 1.2's
   lowpower-handoff-views: the LEF of lane_receiver in release 1.3 equals release 1.2's
   check-xprop: rtl gate check, probes on every clock_gate instance
   xprop: gate check, 102 gates, 22 core clock edges in the core reset, 0 gates failed
   gate_cells: 102 clock gates of the RTL, 73228 cells in build/kolding_cal/synth.v
   xprop: gate list, 102 of 102 clock gates of the RTL found as probed cells
   gate_cells: 102 clock gates of the RTL, 79362 cells in build/checks/kolding_cal/kolding_cal.v
   xprop: gate list, 102 of 102 clock gates of the RTL found as probed cells
   lockstep: bench_convergence_high passed in 1.810717292 s, 185234 port edges and 277854 macro edges of 6 macros compared
   lockstep: short_reset passed in .098373544 s, 12390 port edges and 18462 macro edges of 6 macros compared
   lockstep: scan_hold differs as listed, LOCKSTEP FAIL 3465 differences from 876535 to 1550824, at 7434 port edges and 11058 macro edges of 6 macros
   lockstep: PASS 9 runs, rtl against /work/rel31/build/grade/tree/rtl
   equiv-rtl-release: 18 candidate only, 7606 equal, 5719 left to simulation
   equiv-rtl-release: PASS
   unit-reload: PASS at 5 7 9 11 taps, seed 1, build/lowpower/tree/rtl against build/grade/tree/rtl, runs took 1 s
   release_digests: 162 same, 0 different, 0 missing, 0 extra, 0 error of 162 listed
   release_digests: PASS
   signoff: PASS
   real	97m56.813s

The reload strobe test ran each tap count for 19,975 edges with about 10,000 coefficient and tap
changes and no mismatch. The listed misses of earlier runs are gone: the ``resets`` run at
832 ps passes with the new bench, so ``make signoff`` no longer repeats it.

Releases 1.0 to 1.3
-------------------

The release build's databases, netlists, lane views and hand-off views of all four releases
equal run r30's, all 162 files of ``runs/r30_digests.txt``, GDS files with their dates left out.
``runs/r31_digests.txt`` holds this run's digests, which are the same, for the next release to
compare with.

The four layout pictures equal the committed ones pixel for pixel and were not committed
again. The measurement pages that the run wrote for release 1.1 differ from the committed ones
in their run line and in the restart table of the latency page: with the new bench's lane
phases, the restarts of ``make restart`` with late synchronizers give 22 where they gave 23, or
the reverse, in seven cells (one restart of seed 1, six of seed 4), and every run keeps a
spread of 1 core cycle, the limit. The bench's own column did not change. Those pages were committed from this run.

What was not run
----------------

Every step of ``make signoff`` ran. The testbench's cases at the reset edges and the tolerance
edges run inside the sign-off's bench, gate-level, coverage and mutant checks. The longer seed
sweeps of ``doc/plan/verification.rst`` (periods and reset edges) were run before this build
and not repeated in it.
