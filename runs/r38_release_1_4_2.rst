Run r38: release build of release 1.4.2 at ce1cf51
==================================================

``make signoff RELEASE=1 REPORT_RUN=r38`` ran in a fresh clone of commit ce1cf51, beside the
locked limits, with its build folder in an empty scratch folder and 6 layout threads. It took
350 minutes (02:09 to 07:59 UTC), with nothing else running beside it. It rebuilt release 1.0's two levels from the
RTL, release 1.1's ECO, both levels of the 4.8 GS/s grade, release 1.3's top and release 1.4's
top, made release 1.4.1's fix on release 1.4's routed top and release 1.4.2's repairs on release
1.4.1's, wrote the hand-off views of all seven releases, signed off the nine configurations with
the sign-off's release bars, ran every project script on each release, the repair runs on
releases 1.4.1 and 1.4.2, the reload strobe test and the power target of releases 1.3 to 1.4.2,
and compared the outputs of releases 1.0 to 1.4.1 with run r35. It ended with ``signoff: PASS``
and exit status 0.

Commit ce1cf51 holds the design files of afed098, the commit of run r37. It adds the hand-off
read-back's handling of partition pins that the level ties (commit 2b93df8), at which run r37
failed, and run records and documents.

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
   SIGNOFF PASS kolding_cal_4800_repair: 32 passed; not applicable: antenna, faults
   ...
   release_digests: 234 same, 0 different, 0 missing, 0 extra, 0 error of 234 listed
   release_digests: PASS
   signoff: PASS

Every figure of the nine ``report.json`` files equals run r37's, run times left out (828
figures compared). Release 1.4.2's configuration, ``kolding_cal_4800_repair``, passed its
``record`` check against the row that run r36 wrote, its ``frozen`` check from release 1.4.1's
final DEF and its goals:

.. code-block:: text

   setup_slack_ns 0.012022    hold_slack_ns 0.004829    power_mw 72.560
   cells_added 0    cells_removed 0    cells_moved 0    cells_resized 0    nets_rerouted 9
   lines 99.28%    branches 98.32%    mutants 96.7%, control 100%    ir_drop 1.46%
   lane partition (lane_receiver_4800): setup_slack_ns 0.015756    hold_slack_ns 0.012933
                                        ir_drop 0.13%

Project scripts of release 1.4.2
--------------------------------

.. code-block:: text

   FIGURE flat_setup_wns_ps_func_ss 10.9    FIGURE flat_hold_wns_ps_func_ff 6.3
   FIGURE spare_reach_worst_um 29.160
   spare_reach: PASS used_list 37 spares listed as used in 17 clusters
   checks: PASS
   latency: PASS, 1232 entries measured
   restart: seed 1 PASS  (seeds 2 to 4 PASS)
   check_floorplan: PASS
   handoff_readback: NOTE 4 partition pins are tied by the level, as READBACK_TIED_PINS lists:
                     u_lane0/core_rst_n u_lane1/core_rst_n u_lane2/core_rst_n u_lane3/core_rst_n
   handoff-readback: PASS   (18 view runs and the GDS read-backs of both levels)
   lockstep: PASS 11 runs, rtl against build/clip/tree/rtl
   repair-used-spares: repair/used_spares.txt equals the round's list, 37 spares
   repair-bench-variants: PASS (busy_edge and short_resets pass on the repaired RTL and fail on
                          release 1.4.1's, at 0.833 ns and 1 ns)
   power_target: PASS standard-cell power 39.530 mW within 42.810 mW (3.280 mW to spare)
   round: nets rerouted 9; func_ss setup worst 11.6 ps, through the fix 188.5 ps;
          func_ff hold worst 6.3 ps, through the fix 85.9 ps; PASS

The scripts of releases 1.0 to 1.4.1 passed, with their power targets 38.969 mW (1.3), 39.527 mW
(1.4) and 39.529 mW (1.4.1), and the reload strobe test. The placement of release 1.4's top, which
releases 1.4.1 and 1.4.2 keep, reports a utilization of the L of 54.8%. The spare cells draw
0.258 mW of the standard-cell power.

Outputs against run r37
-----------------------

The build's log was compared with run r37's line by line, with the paths, the run names and
the run times made equal. The differences are the run and commit named in the measurement pages,
the ``READBACK_TIED_PINS`` setting passed to release 1.4.2's copy, and the hand-off read-back of
release 1.4.2's top: each of its six netlist runs of the top had one miss in run r37 (the timer's
warning on the tied pins, taken for an endpoint without a constraint) and passes here with the
tied pins as a note, so its six ``handoff_netlist_unconstrained`` figures of the top are 0
here and were 1 in run r37. Every other ``FIGURE`` line of the two logs is equal.

``python3 scripts/release_digests.py compare --build build --against runs/r37_digests.txt
--releases 1.4.2`` found release 1.4.2's 36 outputs the same as run r37's (36 same, 0
different). The script counts the other releases' 234 listed outputs as missing when one
release is named, and so printed FAIL; those 234 equal run r35's digests by the build's own
comparison above. Release 1.4.2's figures, the sign-off's and the scripts', therefore equal run
r37's and, by the ``record`` check, run r36's.

Pictures and pages
------------------

The run drew ``runs/kolding_cal_4800_repair_region.png`` and the pictures of releases 1.0 to
1.4.1 again. Each equals the committed picture pixel for pixel (ImageMagick ``compare -metric
AE``: 0 pixels differ in each of the eight). The same comparison between two different pictures,
``kolding_cal_layout.png`` and ``kolding_cal_4800_layout.png``, gives 224,938 differing pixels,
so it does see a difference. The pictures were not committed again, since their files differ
from the committed ones in bytes only. The measurement pages written from release 1.1's build
differ from the committed ones in their header line alone, which names this run and commit, and
were committed with this record. Run r37's pictures, compared the same way, also equal the
committed ones.

Not run
-------

The clip run's bench mutants (``make clip-bench-mutants``) are not part of ``make signoff``; run
r34 ran them on release 1.4.1's RTL. ``short_resets`` runs in ``make repair-bench-variants``, in
Verilator alone, and not among the sign-off's bench runs.
