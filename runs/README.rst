Runs
====

Each row is one run of the flow. Times are at the slow corner with 5% on-chip
variation, in ps. Area is the standard-cell area in um2 without the macros.
A run that decided something has a record of its own. The picture
``kolding_cal_layout.png`` shows the routed top of release 1.1 from the
release run r19, drawn by ``make picture`` in that run, and
``kolding_cal_eco_region.png`` the region that its ECO changed, with the added
cells and their nets highlighted. ``kolding_cal_4800_spare_layout.png`` shows
release 1.4's routed top and ``kolding_cal_4800_spare_clusters.png`` its spare
clusters highlighted, both from run r33, and ``kolding_cal_4800_eco_region.png``
the region of release 1.4.1's fix with its used spares and their nets, and
``kolding_cal_4800_repair_region.png`` the region of release 1.4.2's repairs. From r09 on, every
level passes through an ECO stage after routing, and the figures are those of
its output.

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
   * - r02
     - top
     - trial clock tree
     - -43.4 (placement), 18.9 (tree)
     - -728.8 (placement), 0 (tree)
     - 9.7 (tree)
     - 
     - 
     - 12,242
     - :doc:`r02_first_placement`
   * - r03
     - top
     - trial clock tree
     - -15.8 (placement), 17.7 (tree)
     - -15.8 (placement), 0 (tree)
     - 9.3 (tree)
     - 
     - 
     - 11,404
     - :doc:`r03_clock_trunk`
   * - r04
     - top
     - detailed route
     - 23.2
     - 0
     - 13.9
     - 0
     - 0
     - 11,403 (placed)
     - :doc:`r04_first_route`
   * - r05
     - both
     - GDS, sign-off layout and timing checks
     - 31 (top), 75 (lane)
     - 0
     - 4.2 (top), 7.4 (lane)
     - 0
     - 0
     - 11,467 (top), 178 (lane)
     - :doc:`r05_first_signoff_checks`
   * - r06
     - top
     - GDS, sign-off layout, timing and deck checks
     - 24
     - 0
     - 5.6
     - 0
     - 0
     - 11,390
     - :doc:`r06_grid_drc`
   * - r07
     - top
     - GDS, sign-off layout, timing and deck checks
     - 20.4 (flow), 29.4 (sign-off)
     - 0
     - 3.4 (flow), 4.2 (sign-off)
     - 0
     - 0
     - 11,575 (placed)
     - :doc:`r07_uniform_density`
   * - r08
     - both
     - GDS, sign-off layout, timing and deck checks
     - 27.2 (top), 87.0 (lane)
     - 0
     - 7.8 (top), 11.0 (lane)
     - 0
     - 0
     - 11,618 (top), 178 (lane)
     - :doc:`r08_hold_margin`
   * - r09
     - both
     - ECO, GDS, whole sign-off runs
     - 44.3 (top), 87.1 (lane)
     - 0
     - 6.1 (top), 15.6 (lane)
     - 0
     - 0
     - 11,558 (top, placed), 178 (lane)
     - :doc:`r09_eco_signoff`
   * - r10
     - top
     - whole sign-off, SIGNOFF PASS
     - 52.5
     - 0
     - 6.2
     - 0
     - 0
     - 11,444
     - :doc:`r10_top_signoff`
   * - r11
     - both
     - make signoff from a clean checkout
     - 52.5 (top), 87.1 (lane)
     - 0
     - 6.2 (top), 15.6 (lane)
     - 0
     - 0
     - 11,444 (top), 178 (lane)
     - :doc:`r11_clean_signoff`
   * - r12
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels
     - 52.5 (top), 87.1 (lane)
     - 0
     - 6.2 (top), 15.6 (lane)
     - 0
     - 0
     - 11,444 (top), 178 (lane)
     - :doc:`r12_signed_off`
   * - r13
     - both
     - hand-off views read back in the timer and in KLayout
     -
     -
     -
     -
     -
     -
     - :doc:`r13_handoff_readback`
   * - r14
     - top
     - ECO, sign-off ``sdc``, ``constrained`` and ``slack``, with the SRAM
       views scaled to SS and FF
     - 43.8 (flow), 51.6 (sign-off)
     - 0
     - 5.9 (flow), 5.2 (sign-off)
     -
     - 0
     -
     - :doc:`r14_sram_views`
   * - r15
     - both
     - ECO, whole sign-off with ``--record``, SIGNOFF PASS at both levels
     - 32.1 (top), 78.7 (lane)
     - 0
     - 5.0 (top), 14.3 (lane)
     - 0
     - 0
     - 11,555 (top), 178 (lane)
     - :doc:`r15_rtl_fixes`
   * - r16
     - both
     - release 1.0: make signoff with the release bars from a clean checkout
       of ``ecec2f0``, SIGNOFF PASS at both levels
     - 32.1 (top), 78.7 (lane)
     - 0
     - 5.0 (top), 14.3 (lane)
     - 0
     - 0
     - 11,555 (top), 178 (lane)
     - :doc:`r16_release`
   * - r17
     - top, bench
     - the square bound's check on release 1.0's RTL: fails with 5,721 LSB
     -
     -
     -
     -
     -
     -
     - :doc:`r17_square_bound`
   * - r18
     - top ECO
     - release 1.1's functional ECO on release 1.0's routed top, whole
       sign-off: 30 checks passed, ``levels`` and ``record`` open for this
       working run
     - 32.1
     - 0
     - 5.0
     - 0
     - 0
     - 11,571
     - :doc:`r18_functional_eco`
   * - r19
     - both, top ECO
     - release 1.1: make signoff with the release bars from a clean checkout
       of ``d70e6e1``, SIGNOFF PASS at the lane partition, release 1.0's top
       and the ECO
     - 32.1 (top, ECO), 78.7 (lane)
     - 0
     - 5.0 (top, ECO), 14.3 (lane)
     - 0
     - 0
     - 11,571 (ECO), 178 (lane)
     - :doc:`r19_release_1_1`
   * - r20
     - both, 4.8 GS/s grade
     - trial at placement from release 1.1's sources; worst class the cube
       product slice at placement
     - -324.1 (placement)
     - -
     - -
     - -
     - -
     - -
     - :doc:`r20_grade_trial`
   * - r21
     - both, 4.8 GS/s grade
     - closure and sign-off on the working build, SIGNOFF PASS at both levels
     - 26.3
     - 0
     - 6.1
     - 0
     - 0
     - 11,502
     - :doc:`r21_grade_closure`
   * - r22
     - all, release 1.2
     - ``make signoff RELEASE=1`` in a fresh clone of 0b90ede, SIGNOFF PASS at
       five configurations
     - 26.3
     - 0
     - 6.1
     - 0
     - 0
     - 11,502
     - :doc:`r22_release_1_2`
   * - r23
     - top, release 1.2
     - no flow: power by unit, clock pins and bank loads measured on run r22's
       sign-off; 47.57 mW of standard cells
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r23_power_measure`
   * - r24
     - top, release 1.3
     - trial with the reset-term and Reload patches, the grade's settings;
       sign-off timing and power, 46.38 mW of standard cells
     - 28.9
     - 0
     - 5.6
     - 0
     - 0
     - 11,762
     - :doc:`r24_lowpower_trial`
   * - r25
     - top, release 1.3
     - all four patches, power recovery and the ECO stage's repairs; whole
       sign-off with the release bars, 28 checks passed, ``rtl``,
       ``levels`` and ``record`` failed; 39.43 mW of standard cells
     - 22.2
     - 0
     - 6.3
     - 0
     - 0
     - 11,594
     - :doc:`r25_lowpower_closure`
   * - r26
     - top, release 1.3
     - staging held as one vector; whole sign-off with ``--record`` on the
       working build, 29 checks passed, ``levels`` failed for want of the lane
       partition's run on the same GDS; 38.92 mW of standard cells
     - 19.1
     - 0
     - 5.6
     - 0
     - 0
     - 11,515
     - :doc:`r26_lowpower_signoff`
   * - r27
     - all, release 1.3
     - ``make signoff RELEASE=1`` in a fresh clone of a400ec2: SIGNOFF PASS at
       five configurations; release 1.3's top passed 30 checks and failed
       ``record`` on a power figure recorded with the lane partitions at 0;
       every script passed, releases 1.0 to 1.2 equal run r22
     - 19.1
     - 0
     - 5.6
     - 0
     - 0
     - 11,515
     - :doc:`r27_release_1_3`
   * - r28
     - top, release 1.3
     - sign-off with ``--record`` in run r27's build: SIGNOFF PASS, 30 checks,
       without the release bars; ``power_mw`` recorded again
     - 19.1
     - 0
     - 5.6
     - 0
     - 0
     - 11,515
     - :doc:`r27_release_1_3`
   * - r29
     - top, release 1.3
     - sign-off with ``--release`` in run r27's build with run r28's row:
       SIGNOFF PASS, 31 checks
     - 19.1
     - 0
     - 5.6
     - 0
     - 0
     - 11,515
     - :doc:`r27_release_1_3`
   * - r30
     - all, release 1.3
     - ``make signoff RELEASE=1`` in a fresh clone of 4ea2f4e: SIGNOFF PASS with
       the release bars at all six configurations, every script passed,
       releases 1.0 to 1.2 equal run r22, release 1.3 equal run r27
     - 19.1
     - 0
     - 5.6
     - 0
     - 0
     - 11,515
     - :doc:`r30_release_1_3`
   * - r31
     - all, release 1.3.1
     - ``make signoff RELEASE=1`` in a fresh clone of bd8c47b with the
       testbench of release 1.3.1: SIGNOFF PASS with the release bars at all
       six configurations, every script passed, releases 1.0 to 1.3 equal run
       r30
     - 19.1
     - 0
     - 5.6
     - 0
     - 0
     - 11,515
     - :doc:`r31_release_1_3_1`
   * - r32
     - top, release 1.4
     - four layouts of release 1.3 with spare-cell clusters in release 1.4's
       copy, the last signed off (``--record``): 164 clusters, inventory and
       reach passed
     - 12.7
     - 0
     - 5.9
     - 0
     - 0
     - 11,843
     - :doc:`r32_spare_closure`
   * - r33
     - all, release 1.4
     - ``make signoff RELEASE=1`` in a fresh clone of f7bdcb0: SIGNOFF PASS with
       the release bars at all seven configurations, every script passed,
       releases 1.0 to 1.3 equal run r31, release 1.4 equal run r32
     - 12.7
     - 0
     - 5.9
     - 0
     - 0
     - 11,843
     - :doc:`r33_release_1_4`
   * - r34
     - top, release 1.4.1
     - the metal-only round of the output clipped flag on release 1.4's routed
       top, signed off (``--record``): 34 spares, 73 nets rerouted, no cell
       changed; the project scripts and the clip run's mutants on it
     - 13.0
     - 0
     - 4.8
     - 0
     - 0
     - 11,843
     - :doc:`r34_clip_round`
   * - r35
     - all, release 1.4.1
     - ``make signoff RELEASE=1`` in a fresh clone of d3593bd: SIGNOFF PASS with
       the release bars at all eight configurations, every script passed,
       releases 1.0 to 1.4 equal run r33, release 1.4.1 equal run r34
     - 13.0
     - 0
     - 4.8
     - 0
     - 0
     - 11,843
     - :doc:`r35_release_1_4_1`
   * - r36
     - top, release 1.4.2
     - the metal-only round of the busy bit and the lanes' core reset on release 1.4.1's routed
       top, signed off (``--record``): 3 spares, 9 nets rerouted, no cell changed; the project
       scripts and the repair runs on both releases' RTL
     - 12.0
     - 0
     - 4.8
     - 0
     - 0
     - 11,843
     - :doc:`r36_repair_round`
   * - r37
     - all, release 1.4.2
     - ``make signoff RELEASE=1`` in a fresh clone of afed098: SIGNOFF PASS with the release
       bars at all nine configurations, releases 1.0 to 1.4.1 equal run r35; FAIL at the
       hand-off read-back of release 1.4.2's top (a tied-pin warning read as an endpoint),
       which commit 2b93df8's read-back passes on the same views
     - 12.0
     - 0
     - 4.8
     - 0
     - 0
     - 11,843
     - :doc:`r37_release_1_4_2`
   * - r38
     - all, release 1.4.2
     - ``make signoff RELEASE=1`` in a fresh clone of ce1cf51: SIGNOFF PASS with the release
       bars at all nine configurations, every script passed (``signoff: PASS``), releases 1.0 to
       1.4.1 equal run r35, release 1.4.2 equal run r37
     - 12.0
     - 0
     - 4.8
     - 0
     - 0
     - 11,843
     - :doc:`r38_release_1_4_2`
