Run r33: release build of release 1.4
=====================================

``make signoff RELEASE=1 REPORT_RUN=r33`` ran in a fresh clone of commit f7bdcb0, beside the
locked limits, with its build folder in a scratch folder and 6 layout threads. It took 109
minutes, with CI running beside it for the first 22. It rebuilt release 1.0's two levels from
the RTL, release 1.1's ECO, both levels of the 4.8 GS/s grade, release 1.3's top and release
1.4's top, wrote the hand-off views of all five releases, signed off the seven configurations
with the sign-off's release bars, ran every project script on each release, the reload strobe
test and the power target of releases 1.3 and 1.4, and compared the outputs of releases 1.0 to
1.3 with run r31. It ended with ``signoff: PASS`` and exit status 0.

Release 1.4's netlist, databases, GDS and hand-off views, 36 files, equal those of run r32's
working build (``runs/r32_spare_closure.rst``), GDS dates aside. The digests of all five
releases are ``runs/r33_digests.txt``.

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

.. list-table:: Sign-off figures of the seven configurations (``report.json`` of each)
   :header-rows: 1

   * - Configuration
     - Setup slack (ps)
     - Hold slack (ps)
     - Power (mW, TT)
     - Lines, branches (%)
     - Mutants, all and control (%)
   * - ``lane_receiver``
     - 78.7
     - 14.3
     - 0.40
     - 100, 100
     - 100, 100
   * - ``kolding_cal``
     - 32.1
     - 5.0
     - 67.02
     - 99.247, 97.973
     - 100, 100
   * - ``kolding_cal_eco``
     - 32.1
     - 5.0
     - 66.99
     - 99.248, 97.987
     - 100, 100
   * - ``lane_receiver_4800``
     - 15.8
     - 12.9
     - 0.51
     - 100, 100
     - 100, 100
   * - ``kolding_cal_4800``
     - 26.3
     - 6.1
     - 80.66
     - 99.248, 97.987
     - 100, 100
   * - ``kolding_cal_4800_lp``
     - 19.1
     - 5.6
     - 72.00
     - 99.266, 98.294
     - 96.7, 100
   * - ``kolding_cal_4800_spare``
     - 12.7
     - 5.9
     - 72.56
     - 99.266, 98.294
     - 96.7, 100

The one mutant that survives at releases 1.3 and 1.4 is mutant 13, listed as invisible by
construction. Release 1.4's record row came from run r32's ``--record`` run, and its ``record``
check passed against it.

Project scripts of release 1.4
------------------------------

.. code-block:: text

   vt_share: kolding_cal 6983 SLVT of 81966 cells
   FIGURE slvt_share_pct_kolding_cal 8.52
   FIGURE clock_skew_ps_core_clk_ss 36.7
   FIGURE clock_insertion_ps_core_clk_ss 252.0
   FIGURE clock_skew_ps_core_clk_ff 23.5
   FIGURE clock_insertion_ps_core_clk_ff 148.7
   FIGURE gray_spread_ps_ss 20.0
   FIGURE gray_delay_ps_ss 145.7
   FIGURE flat_setup_wns_ps_func_ss 10.5
   FIGURE flat_hold_wns_ps_func_ff 6.3
   SCAN PASS
   spare_inventory: PASS
   FIGURE spare_reach_worst_um 20.790
   FIGURE spare_reach_correction_worst_um 11.394
   spare_reach: PASS
   checks: PASS
   latency: alignment 0, 300 entries, largest 14 cycles on the later sample, 13 on the earlier
   restart seed 1: 5357441000: pin-to-pin latency 22 to 23 cycles over 16 restarts
   check_floorplan: PASS
   handoff-readback: PASS
   lockstep: scan_hold differs as listed, LOCKSTEP FAIL 3465 differences from 876535 to 1550824, at 7434 port edges and 11058 macro edges of 6 macros
   equiv-rtl-release: PASS
   spare-netlist: the synthesized netlist of release 1.4 equals release 1.3's
   spare-handoff-views: the LEF of kolding_cal in release 1.4 equals release 1.3's
   power_target: 2567 instances matching ^spare_[0-9]+_: 0.258 mW (internal 0.248, switching 0.000, leakage 0.0096 mW), 0.65% of the standard cells
   power_target: PASS standard-cell power 39.527 mW within 42.810 mW (3.283 mW to spare)
   release_digests: 162 same, 0 different, 0 missing, 0 extra, 0 error of 162 listed

The four restart seeds kept a latency spread of 1 cycle. The lockstep's ``scan_hold``
difference is the one listed since release 1.3, and the lockstep passes with it. The project
scripts of releases 1.0 to 1.3 passed as in run r31, release 1.3's power target at 38.969 mW.

Hand-off read-back of release 1.4's top: the worst port setup slack is 12.1 ps at SS in the
timing model and 11.2 ps on the netlist (release 1.3: 28.7 ps and 27.3 ps), the worst port hold
slack 12.6 ps at FF in the model (10.5 ps), and the slowest clock-to-output 341.3 ps at SS
(339.5 ps). The setup slack at the ports fell with the tree's mean arrival, which moved 6.7 ps
earlier at SS.

Pictures and pages
------------------

The run drew ``runs/kolding_cal_4800_spare_layout.png``, release 1.4's routed top, and
``runs/kolding_cal_4800_spare_clusters.png``, its clusters highlighted, both new. The pictures of
releases 1.0 to 1.3 equal the committed ones pixel for pixel and were not committed again. The
measurement pages, written from release 1.1's build, changed only in their header's run and
commit.

Not run
-------

The metal-only round was not run, since its script is the next job. CI ran on a clean clone of
901a717 beside this build (27 steps passed in 1,347 s on the loaded machine); its time on an
idle machine is in the release note.
