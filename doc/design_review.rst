Design review
=============

The plan was reviewed before design work began, by reviewers who had only the
requirements and the plan. Each finding below has its failing case, the fix
that the plan and this specification now carry, and the test or run that
covers it. The test names are the testbench runs (``make bench RUN=NAME``), the
project simulations (``make latency``, ``make restart``) and the checks of
``scripts/`` and the sign-off configuration. Where a row says that a check is
open, the miss is listed in the release note's known limits.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP1
     - The reference left the skew branch about 4 cycles before the same
       samples reached the output, so word w of the two capture banks held
       different samples and the skew loop diverged.
     - serious
     - The reference is delayed to the output register's stage and written
       in the same cycle and at the same address as the output word.
     - ``convergence`` runs at both levels against the model's accumulators,
       and ``make unit-estimator`` (the model's ``estimator_block`` case),
       whose capture words pair the output with its own reference
   * - OP2
     - With fixed steps the loop diverged at -13 dBFS and stalled at
       -33 dBFS.
     - serious
     - The skew and polynomial shifts follow the block's measured power. The
       offset and gain steps stay fixed, see RV1.
     - ``convergence +level=high`` (-10 dBFS) and ``+level=low`` (-30 dBFS)
   * - OP3
     - The latency table counted the branches wrongly and ignored that the
       later sample leaves one cycle after the earlier one.
     - serious
     - The table is stated register by register for both samples and each
       tap count. The later sample takes 14 cycles at 5 taps.
     - ``make latency`` (limit 16, later sample)
   * - OP4
     - Released at the last marker, the last lane's next entry became
       readable in the cycle it was read, so a small drift underflowed.
     - serious
     - The lanes hold before the read register, and the release comes three
       core edges after the last lane holds, which leaves at least 3 ns
       before underflow.
     - ``skew`` (ramps of 2.5 ns after alignment) and ``restarts`` (last lane
       on the core edge in every fourth restart)
   * - OP5
     - The input-free-band filter starts each block without history, and
       early error samples biased the skew estimate.
     - minor
     - The first valid index of the filtered error is stated, and the error
       format fits one block in the 256x32 SRAM.
     - ``make unit-estimator`` (the model's ``estimator_block`` case), bit for bit against the RTL, and
       the ``convergence`` runs
   * - OP6
     - ``set_max_delay 0.8`` bounded the Gray pointers to 0.8 ps, because the
       kit's SDC unit is ps.
     - minor
     - The bound is 800 in the SDC, in ps.
     - ``signoff run --early`` at the lane level, and
       ``scripts/gray_buses.tcl``
   * - OP7
     - The entry words and status bits were timed as ordinary paths with a
       1 ns setup and 0 ns hold relation.
     - minor
     - Every crossing has a ``set_max_delay -ignore_clock_latency`` with a
       hold false path and is listed with its scheme.
     - the sign-off checks ``crossings``, ``constrained`` and ``exceptions``
       at the lane level
   * - OP8
     - Two stacked 42 um SRAMs did not fit beside the notch, and the north
       edge had no room for the configuration pins.
     - minor
     - The capture SRAMs moved to the south edge, the configuration pins and
       the packet handler to the north edge.
     - ``scripts/check_floorplan.tcl`` in CI and the layout picture

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LM1
     - A reset of one side of the buffer alone left the other side's pointer
       stale, so the buffer read full forever or released a lane off frame.
     - serious
     - No side relies on the other's pointer. Every alignment loads the read
       pointer from the synchronized write pointer, overflow is judged only
       while aligned, and the search restarts by itself.
     - ``resets`` (each reset alone, after 200 to 900 cycles of traffic)
   * - LM2
     - Three entries of marker skew overflowed the early lane in most
       restarts.
     - serious
     - The tolerance is one entry (2 ns) with a window of 3 core cycles. A
       larger skew is refused and sets the alignment retry bit.
     - ``skew`` (2 ns aligns, 4 ns is refused with the retry bit)
   * - LM3
     - Lanes that started the search inside the marker spread held on
       different frames.
     - serious
     - The window after the first lane holds, a flush and new search when it
       expires, an automatic search after any loss, and a minimum marker
       period of 5 entries.
     - ``restarts`` (release instants swept across the marker spread)
   * - LM4
     - A gain-state change in mid-capture let updates of the old state land
       on the new set.
     - serious
     - A change of slot abandons the capture and the pass, and the next
       capture starts once the output is corrected by the new set. The hold
       of a change is separate from freeze.
     - ``swaps`` (changes at the start, middle and end of a capture and of a
       pass, and freeze across a change)
   * - LM5
     - A transfer completed after ``core_rst_n`` fell, because the ready and
       valid flops were reset synchronously.
     - serious
     - ``cfg_in_ready``, ``cfg_out_valid`` and ``out_valid`` pass through an
       AND cell with the reset synchronizer's asynchronous output.
     - ``resets`` (core reset at random phases with a command held)
   * - LM6
     - A marker entry held in the read register made the probe count up to
       26 cycles.
     - minor
     - The lane holds before the read register, so the marker entry is read
       at release.
     - ``make latency``
   * - LM7
     - Zero-delay synchronizers never show the one-cycle spread of the
       latency.
     - minor
     - A synchronizer model that resolves a random cycle late.
     - ``make restart`` (16 restarts, four seeds)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BU1
     - Counted register by register, the later sample took 15 cycles at
       7 taps and 17 at 11 taps.
     - serious
     - Horner form for the polynomial, a pre-adder in the tap products, and
       at most 9 taps unless 11 fits. The design uses 5 taps.
     - ``make latency``, and the latency table of the correction section
   * - BU2
     - All six macros in the northwest quadrant filled it to 66% while the
       south band sat near 40%.
     - serious
     - The capture SRAMs moved to the south edge as two facing pairs, and
       the floorplan reports utilization per region.
     - the floorplan script's region report (run ``r02``) and
       ``scripts/check_floorplan.py``
   * - BU3
     - An outline sized before the scan swap and without the lane
       partitions' footprints would read 55 to 58% when frozen.
     - serious
     - The outline is sized from the netlist with SDFHx1 in place of every
       flip-flop and the partitions at their footprints.
     - the floorplan script's utilization report on the placed top (run
       ``r02``), checked again before the RTL freeze

Second reading of the plan
--------------------------

A later reading of the plan found four more cases. Each held against the plan
as it stood, and the specification now settles it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV1
     - Scaling every step by the block's power makes the offset loop gain 16
       after a 24 dB drop, and amplifies a cubic term's correlation with noise
       2^24 times at 48 dB down.
     - serious
     - Only the skew and polynomial shifts follow the power, the scaling is
       clamped at 0, and blocks below the minimum power (about 41 dB below
       full scale) make no skew or polynomial update. Offset and gain steps
       are fixed.
     - ``convergence +level=low``, and ``make unit-estimator`` (the model's ``estimator_block`` case),
       which includes blocks down to -60 dBFS
   * - RV2
     - During a lane reset the estimator kept capturing constant or
       unaligned samples and learned from them.
     - serious
     - A cycle that is not valid, or not aligned, abandons the capture, and
       a new capture needs 32 qualifying cycles first.
     - ``convergence +level=high`` (a lane reset in mid-run must leave the
       accumulators within twice the tolerance three blocks later)
   * - RV3
     - A zone change switched the coefficients but left the old zone's
       differentiator taps in use.
     - serious
     - Taps are held per zone and switch in the same cycle as the
       coefficient set. A write to the active zone's taps holds updates like
       a change of slot.
     - ``swaps`` (outputs checked with the new zone's taps from the response
       edge, and tap writes to the active and an inactive zone)
   * - RV4
     - Nothing held the common gain and the common skew, so rounding walked
       them over seconds.
     - serious
     - Each block returns the mean gain to 1.0 and the mean skew to 0, and
       steps are rounded half away from zero.
     - ``convergence +level=high`` (a common gain of 1.05 and a common skew
       written by the host must return to 1.0 and 0 after one applied
       block), and ``make unit-estimator`` (the model's ``estimator_block``
       case, with loaded accumulators that carry a common part)

Reading for integration
-----------------------

After the first sign-off the block was read as an integrating team would read
it, and its hand-off views were read back in the timer and in KLayout. The
cases below came out of that reading. The RTL changed for CL3 and CL6 only,
each commit naming its case. Figures are from run ``r15`` unless a row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL1
     - Every SS setup and FF hold figure through an SRAM rested on its typical
       view with a 10% derate, while the kit's cells change by about half
       between TT and SS.
     - serious
     - SS and FF views are scaled from the typical view by the kit's own
       flop and buffer tables (``scripts/sram_views.py``) and read at every
       stage, in the flat timing and in the sign-off. The 10% derate stays,
       since the views are estimates. No path through an SRAM binds: the
       worst, into an SRAM at FF, holds by 8 ps (run ``r14``).
     - sign-off ``slack`` and ``make check-flat``
   * - CL2
     - Nothing held the committed lane views to the layout they came from.
     - minor
     - ``make views`` writes into ``build/``, and both levels' sign-off
       compares the committed ``views/`` with them.
     - sign-off ``rebuilt``, 4 of 4 at both levels
   * - CL3
     - In test mode a command offered at the first edge of a core reset was
       accepted and lost, because the port gates took their enable from the
       synchronizer, which test mode holds high.
     - serious
     - In test mode the gates of ``cfg_in_ready``, ``cfg_out_valid`` and
       ``out_valid`` take the reset pin itself.
     - ``resets`` (a command at the first edge of every core reset, in both
       modes)
   * - CL4
     - A filtered-error memory write enable held at 1 changed no port the
       bench watched.
     - minor
     - The write schedule is specified, and a checker bound to the memory's
       macro holds every access to it.
     - sign-off ``mutants`` with the checker's bench, 20 of 20 control
       mutants
   * - CL5
     - One lane-partition mutant run once reported an alignment one frame
       late with no mutant applied.
     - serious if real
     - Not reproduced in 9,119 runs. The bench prints the cause of a late
       alignment, and two seed-dependent bench faults that the search found
       are fixed.
     - listed as ``lane-alignment-late`` among the release note's known
       limits
   * - CL6
     - At -30 dBFS the offset tone and then quantization noise drove the
       cubic coefficients to 32,713 LSB, against a bound of 1,024 LSB.
     - serious
     - Blocks below a cubic power of ``B = 36`` (about -12 dBFS) make no
       cubic update.
     - ``convergence +level=low`` (every cubic coefficient within 1,024 LSB,
       all 28 accumulators equal to the model) and ``make unit-estimator``
       (blocks at ``B = 35`` and 36)
   * - CL7
     - The run records gave slacks without paths, and clock figures for
       ``core_clk`` alone.
     - minor
     - The measurement pages list the worst paths, all five clock trees,
       every Gray bit and every latency stage, generated from the run.
     - ``make reports`` (``doc/measurements.rst``)
   * - HO1
     - The lane partition's wells and M5 straps reached 23 nm past its LEF
       outline at the south and north edges.
     - minor
     - One free row at each of those edges.
     - ``make handoff-readback`` (GDS inside the LEF outline)
   * - HO2
     - The top's LEF obstructed its whole bounding box, so the integrating
       level could not use the notch.
     - serious
     - The obstructions follow the L.
     - ``make handoff-readback`` (no obstruction outside the die polygon)
   * - HO3
     - The hand-off SDC named the SRAM cells by their SS library, so its
       SRAM derate matched nothing at TT and FF.
     - minor
     - Library cells are named by cell alone.
     - ``make handoff-readback`` (no unmatched object at any corner)

Release 1.1 change
------------------

The change of release 1.1 (the estimator section, square power and square
terms at low level, and the patches in ``eco/``) was read, before its ECO stage
was written, by a reviewer who had only the specification and the patches. The
reviewer worked the cases in a copy of the patched model and RTL. Four faults
were shown, and the patches were changed for each.

.. list-table::
   :header-rows: 1
   :widths: 8 37 10 25 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SQ1
     - With the centered square alone the loop drove the square coefficients
       past the bound below -30 dBFS: 1,590 LSB at -34 dBFS (``B = 28``) and
       4,384 LSB at -38 dBFS, since the power normalization scales the noise
       up as it does for the cubic terms. The first patch claimed that no
       power rule was needed.
     - serious
     - A square power of ``B = 36``, derived as the cubic power: blocks below
       it make no square update.
     - ``model/square_regressor.py`` (bound at -30 to -41 dBFS at every tap
       count), ``make unit-estimator`` (blocks at ``B = 35`` and 36),
       ``convergence +level=low``
   * - SQ2
     - The evidence at -10 dBFS held with the square steps switched off: the
       centered square moves the square coefficients by at most 9 LSB in 16
       blocks, so its smaller square error there is that of coefficients
       left at 0.
     - minor
     - The specification says that the square loop is slow, compares with
       steps held at 0, and shows the direction over 160 blocks.
     - ``model/square_regressor.py`` (160 blocks at -10 dBFS, every square
       coefficient toward the mismatch)
   * - SQ3
     - No case reached the top bit of the channel's mean square (``P_i`` of
       2^38): a mean with that bit cut off passed the unit simulation.
     - minor
     - A channel of -32,768 in every word, and the regressor's smallest value
       -32,640 from 255 such samples and one 0.
     - ``make unit-estimator`` (block 13); the cut-off mean fails it
   * - SQ4
     - The samples that square to just below, at and above the channel's mean
       lay outside the correlation range, so they reached only ``P_i``, and
       one of them was two below the mean.
     - minor
     - They sit at words 12 to 17, and each squares to exactly one below, at
       or one above the mean.
     - ``make unit-estimator`` (blocks 11 and 12)

Release 1.2: the 4.8 GS/s grade
-------------------------------

The grade's architecture was reviewed before its plan was written (GR1 to
GR3). The plan was then worked through case by case, and eight cases held
against it as it stood before the trial (GV1 to GV8). Each row gives the
answer that the plan now carries: fixed, answered by a run, or open with its
reason. The runs named are r20 (the grade's trial), r21 (the grade's sign-off
at the working build) and r22 (the release build of release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 8 37 10 25 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - GR1
     - Power and drop were counted at 1.0 GHz activity. The workload, whose
       activity feeds power and drop at both levels, ran at 1.0 and 2.0 ns,
       so logic power at 1.2 GHz was counted about 17% low, and a computed top
       drop of 2.3% (really about 2.76%) would pass the 2.5% share.
     - serious
     - Fixed. The sign-off adds ``+period_ns=0.833``, the period of the
       grade's first clock, after the configuration's plusargs. Up to
       release 1.3 the testbench rounded it to 834 and 1,668 ps, which
       counted activity 0.12% below 833 ps, and its ``resets`` run failed at
       an earlier setting of 832 ps on a testbench race, kept as a listed
       miss. The testbench of release 1.3.1 runs 833 and 1,666 ps exactly,
       and the ``resets`` run passes at 832, 833 and 834 ps.
     - the grade's sign-off ``power`` and ``ir`` figures with the workload's
       period (r21, r22 at 834 ps; r31 at 833 ps). In r21 the workload ran
       at 834 ps, with 80.69 mW and a top drop of 1.47% (estimates); in
       r31 at 833 ps, with 80.66 mW, the lane partitions counted by their
       own bench (estimate).
   * - GR2
     - The protection of releases 1.0 and 1.1 was checked on 1.0's database
       alone. A shared script that writes the lane partition's views could
       change what 1.0's top and 1.1's ECO read while 1.0's partition
       database stayed identical.
     - serious
     - Fixed. ``make signoff`` ends with ``release-compare``, which holds
       both releases' databases, netlists, lane views and hand-off views to
       run r19's digests, with the GDS dates left out (see GV4).
     - ``release-compare`` in ``make signoff``, in the release build r22
   * - GR3
     - Useful skew at the port registers could pass the sign-off's bound.
       Delaying the ``out_`` register row by 60 ps still left 293 ps to the
       pins, but the sign-off keeps registers on port paths within 5% of the
       period (42 ps at 833 ps) of their mean arrival.
     - minor
     - Fixed. The plan keeps the ``out_`` and ``cfg_`` registers within
       42 ps of the mean. The grade's clock trees use release 1.1's settings,
       and no useful skew is planned.
     - the sign-off ``clocks`` check at the grade's top (r21: port registers
       within 6.5 ps of the mean at every corner)
   * - GV1
     - The synchronizers lose a fifth of their settling time with nothing to
       compare it with. Every core-side stage-one to stage-two path loses
       167 ps and every lane-side one 334 ps (``u_core_reset`` from 786 to
       619 ps), while the clock and the input's rate of change both rise by a
       fifth. The kit-based sums were also wrong: 93.8 + 27.8 + 30.8 ps is
       152.4 ps, not 158 ps, and the reset synchronizer's path is 203.9 ps,
       not 213 ps.
     - serious
     - Sums corrected, and every synchronizer's settling time is stated at
       both grades and measured on the grade's layout. No useful skew is
       planned. The failure rate stays open: the kit gives no metastability
       time constant for its flip-flops, so no MTBF is computed and no least
       settling time can be derived from one.
     - ``make check-sync`` (``scripts/sync_settling.tcl``) on the grade's
       layout, through ``make grade-checks``
   * - GV2
     - Retiming and narrower slices would change the scan chains that the
       grade keeps. 4-bit slices in place of 6-bit ones add 14 flops to each
       skew-scale product, 56 in all, so the length and polarity of chains 4
       to 15 change, while the plan's checks trace only the grade's own
       chains.
     - serious
     - Fixed. The grade changes no RTL: no retiming, no narrower slices and
       no patch of its own (r20). The function, the register set and the
       scan chains are release 1.1's.
     - the sign-off's ``equiv`` and ``structure`` checks of both grade
       configurations, and ``make grade-checks`` (``check-scan``, shift
       through all 16 chains), in r21: 12,653 registers at the top and 296
       in the lane partition proved equal to the synthesized netlists, and 16
       chains with release 1.1's lengths and inversions shifted through
   * - GV3
     - The 800 ps Gray bound no longer keeps the write pointer within a core
       cycle, and the latency claim rests on it. The bound leaves out both
       clock arrivals. With run r19's arrivals a path at the bound reaches
       its first stage 773 ps after the core edge, 60 ps inside the cycle,
       and within the 350 ps insertion target about 990 ps. Past one cycle
       the pin-to-pin count becomes 24 to 25 cycles, and the first lane's
       margin against an overtake at full skew falls to 0. ``make restart``
       models a late resolution and not a crossing delay.
     - serious
     - The plan states the condition: 22 to 23 cycles hold while every
       write-pointer bit reaches its first stage within one core cycle,
       counted with both clock arrivals. It no longer cites ``make restart``
       for a crossing delay. Open: no project limit holds that arrival yet,
       and the requirement's 800 ps bound stays the only one. In run r19 the
       worst write-pointer bit took 153.8 ps at SS.
     - ``make check-gray``, whose ``GRAY_BIT`` lines give each bit's arrival
       against its capture clock at SS and FF (r21: slowest write-pointer
       bit 144.3 ps at SS, 65.4 ps at FF)
   * - GV4
     - The release comparison would fail on an unchanged rebuild, so the
       grade's shared change could never be admitted. Every file but the GDS
       is hashed byte for byte, and a SPEF or Liberty header date, or a
       database or DEF that differs between runs, would fail it.
     - serious
     - Answered by a run. Two builds of both releases made hours apart (run
       r19's kept build and the working build) give the same digests for all
       81 files, so in this flow SPEF and database bytes do not vary between
       runs. GDS dates are left out.
     - ``release-compare`` in ``make signoff``, in the release build r22
   * - GV5
     - The lane partition's core-side split moved to 400 ps in and 550 ps
       out, although the plan said that the grade changes nothing but the
       periods and the SRAM power. The partition's sign-off configuration
       holds 500 ps and 700 ps, so the moved SDC would be easier than the
       budgets that the sign-off checks.
     - minor
     - Fixed. The inputs keep 500 ps. The outputs move to 650 ps in both the
       partition's SDC and its sign-off configuration, since with 700 ps the
       hand-off read-back found the ``read_entry`` paths 2 ps short. The top's
       side is timed with the partition's Liberty view, and flat timing judges
       the sum.
     - ``signoff run --early`` on both grade configurations in CI, the
       partition's sign-off at the grade (r21: +15.8 ps of setup, after the
       core-side output budget moved to 650 ps), and ``check-flat`` in
       ``make checks``, which judges the sum across both levels (r21:
       +19.9 ps)
   * - GV6
     - The lower thresholds and the new placement make hold at FF worse,
       while the plan said that hold does not depend on the period. The flat
       check at ``f950899`` already missed FF hold into the capture SRAMs'
       write data by -10.3 ps (an estimate on the scaled SRAM views), and an
       LVT launch takes about 13 ps less at FF.
     - minor
     - Fixed in the plan: hold at FF is judged in both modes on the grade's
       own layout. In r20 the top holds by +5.0 ps at FF after its ECO
       stage, and the lane partition by +16.1 ps.
     - the sign-off ``slack`` check at FF of both grade configurations, and
       ``check-flat`` hold at FF in ``func`` and ``shift`` (r21: top +6.1 ps,
       lane partition +12.9 ps, flat +6.4 ps)
   * - GV7
     - The lane tolerances shrink in time, while the testbench's ramps do
       not. Marker skew is tolerated up to one entry, 1,666 ps (2 ns before),
       and drift after release up to three core cycles, about 2.5 ns. At
       832 ps the ``skew`` run's 2.5 ns ramp underflows a lane whose lag lies
       within 4 ps of five core cycles.
     - minor
     - Fixed in the testbench of release 1.3.1. The plan states the
       tolerances in time at the grade, and the bench derives its skews,
       drift ramps and lags from the configured periods, with a case 1 ps
       inside and 1 ps outside each tolerance at both grades. Until then the
       locked bench kept nanosecond ramps, and at 834 ps the lag after the
       ramp stayed 2 ps above the 1,668 ps that a read needs.
     - the ``skew`` run at 1 ns and at 833 ps in every top configuration's
       sign-off bench (r31)
   * - GV8
     - The power estimate counted the SRAMs twice. It added their view power
       (19.43 mW), the fixed figure (10.80 mW) and their leakage (0.77 mW),
       about 5.2 mW for each macro against the 1.8 mW assumed, so its
       80.4 mW to 80.5 mW overstated the block's power.
     - minor
     - Fixed in the plan. The sign-off's power adds the 1.8 mW of
       ``power.macro_mw`` for each SRAM to the power of the SRAM's scaled
       view, and the drop analysis takes that figure. The plan gives both
       readings: the sign-off's, and the block's with each SRAM at the fixed
       figure alone (r21: 80.69 mW less the views' 20.18 mW, 60.51 mW).
     - the grade's sign-off ``power`` and ``ir`` figures (r21: 80.69 mW and
       1.47%, estimates), with the SRAMs apart in its instance report

Release 1.3: the grade at lower power
-------------------------------------

Release 1.3's power plan (``doc/plan/power.rst``) was read, with the
requirements and the specification alone, before its RTL patches and layout
scripts were written. That reading found fourteen cases (PR1 to PR14). The
architecture's own review cases for this release are LP1 to LP6. Each row
gives the answer that the plan now carries and the test or run that covers
it. The runs named are r23 (the measurement of release 1.2), r24 and r25
(release 1.3's trial and closure), r26 (release 1.3's sign-off on the
working build), r27 (the first release build) and r30 (the release build of
release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 8 37 10 25 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - LP1
     - A missing reset term in a gate's enable is hidden. An unknown strobe
       at the first edge gives a 0-to-X clock edge, which loads the reset
       value in a four-state run, while in silicon a strobe that powers up
       at 0 leaves the bank unclocked.
     - serious
     - Every gate's enable holds the core reset term, the 29 gates of
       release 1.2 that lacked it included. The four-state run asserts at
       every edge during the block's core reset that every gate's enable is
       exactly 1, and at every later edge that none is X.
     - ``check-xprop`` with ``XPROP_GATE_CHECK=1`` on RTL, synthesized and
       layout netlists of release 1.3, seen to fail on release 1.2's RTL and
       on a copy with one reset term removed
   * - LP2
     - The wrong mutants are excused: a gate held open on a bank that had a
       hold multiplexer loads new data and is visible.
     - serious
     - Gate-held-open mutants are scored like any other. Only mutants that
       are invisible by construction are listed, each by number and reason.
       The patched RTL is compared with release 1.2's register by register,
       a gate taken as a load enable, and what that leaves goes to the
       lockstep run.
     - the sign-off's ``mutants`` on ``kolding_cal_4800_lp``, the register
       comparison ``equiv-rtl-release`` and the lockstep run
   * - LP3
     - The response registers are port registers, whose hold depends on
       ``cfg_out_ready`` 500 ps after the edge.
     - minor
     - The ``cfg_`` and ``out_`` port registers stay ungated; only internal
       registers of the packet handler (the step-shift register) are gated.
     - the gate list in the plan, the sign-off's ``clocks`` and timing
       checks, and ``check-clocks`` (port registers within 41.65 ps of their
       mean)
   * - LP4
     - Removing hold multiplexers raises the SLVT share of the cells that
       remain.
     - minor
     - The share is measured on the new netlist before recovery and after
       it, and held under 28%.
     - ``check-vt`` on release 1.3, and the share before and after recovery
       in r25
   * - LP5
     - The power target is in no limit and no script, and a reference
       measured again in each run moves with the build.
     - minor
     - ``scripts/power_target.py`` computes the standard-cell figure from the
       sign-off's report and fails above 42.81 mW, 90% of run r22's
       47.57 mW, written into the plan.
     - ``make signoff``; seen to fail on run r22's report (r23)
   * - LP6
     - Isolation gates in the data path lengthen the grade's product stages.
     - minor
     - Isolation holds operand registers through a clock gate and adds no
       gate to the data path.
     - the sign-off's timing on release 1.3 and the class table of worst
       paths (r24, r25)
   * - PR1
     - A copy that reloads on a strobe keeps its old value after a core
       reset of one internal edge, since it lies one or two registers behind
       the register that the reset loads.
     - serious
     - Each Reload strobe takes its source's full enable, reset term
       included, one cycle later, so each stage loads at the first edge after
       its source holds the reset value.
     - the lockstep run's short-reset test (one internal edge in test mode,
       two in functional mode, power-up from random state), with
       coefficients and taps written away from their reset values first
   * - PR2
     - A capture-staging window that closes with the capture misses the last
       word, whose SRAM write lies one cycle later.
     - serious
     - The port-word registers stay ungated. The SRAM write words are gated
       by the capture's store condition, which is the next cycle's SRAM
       write enable, so no prediction and no tail is needed.
     - the lockstep run, which compares every SRAM pin of both releases, and
       the convergence runs
   * - PR3
     - Gating the coefficient copy moves the launch clock of the grade's worst
       path (+26.3 ps), and the pass-2 operands launch the estimator's
       products.
     - serious
     - The trial and each decisive run report the worst path launched from
       every gated bank and its clock arrival against release 1.2's; a bank
       whose paths keep less than 30 ps stays ungated.
     - path classes and launch arrivals in r24 and r25
   * - PR4
     - The tap registers' enable is a decode of the command registers over a
       path that needed repair at 833 ps.
     - minor
     - The tap registers of the four zones stay ungated.
     - the gate list in the plan
   * - PR5
     - The reset term makes Hold banks without a reset value load during a
       reset, where release 1.2 held them, so a register comparison fails on
       them.
     - minor
     - The comparison runs without a reset constraint and takes a committed
       list of registers that differ only in reset (staging, step inputs,
       divider, channel sums, steps) or only where a gate is closed (Reload
       and Isolate banks), each with its reason; any other difference fails.
     - ``equiv-rtl-release``
   * - PR6
     - The reset assertion keyed on the pin misses the release edges, sees
       nothing after the reset and ignores X enables later.
     - serious
     - The assertion is keyed on the block's synchronized core reset, and
       checks at every later edge that no enable is X; the short resets are
       run by the lockstep test.
     - ``check-xprop`` with the gate check, and the lockstep short-reset test
   * - PR7
     - Excusing Reload mutants unrun hides a broken invariant, while narrow
       windows that are invisible are refused.
     - minor
     - The sign-off runs every mutant; a listed one is listed only after it
       survived, and the lockstep run is the test that the invariants hold.
     - the sign-off's ``mutants`` and the lockstep run
   * - PR8
     - The correction's reference delay cannot be gated without predicting
       a capture's start, and ``capture_ref`` is compared in every valid
       cycle by the correction's unit bench.
     - minor
     - The reference delay stays ungated.
     - the gate list in the plan, ``make unit``
   * - PR9
     - The saving counted the clock tree twice, the gate count was wrong and
       the SLVT rise overstated.
     - minor
     - The estimate now gives the registers alone and the closed branches
       apart (about 6.2 mW), 45 gates, and a rise of at most 1.5% of itself.
     - the sign-off's split by clock, sequential and combinational and by
       unit in r25, r26 and r27
   * - PR10
     - The bank inventory left banks of 16 or more registers unnamed, and
       release 1.2's gates were not named.
     - minor
     - The plan lists every gated bank and every ungated group with its
       reason, and names release 1.2's 57 gates by instance.
     - run r23's bank table (213 banks) against the plan's lists
   * - PR11
     - Strobe registers lengthen the chains, and a gated flop may end a chain.
     - minor
     - The chains keep their ports; their lengths are recorded by the run,
       and the port-register and scan checks run on release 1.3.
     - ``check-scan``, ``check-floorplan``, ``check-clocks`` in r26 and r27
   * - PR12
     - The SRAM read-register reload rests on the memory model holding its
       output while its chip enable is low.
     - minor
     - The plan cites the model: its output changes only at an enabled edge,
       a read or a write.
     - the lockstep run
   * - PR13
     - A pass-2 operand might also be read in pass 1.
     - minor
     - The plan lists the operand registers and their readers: the five
       pass-2 multipliers and the lag chains alone.
     - the convergence runs and the lockstep run
   * - PR14
     - A window cut too narrow where the bench does not look lowers the power
       and passes every check; new nets may miss the activity annotation.
     - minor
     - The lockstep run compares every port and SRAM pin in every bench run,
       and the release reports the sign-off's annotated share of nets.
     - the lockstep run in ``make signoff``, the annotation figure in r26

Release 1.4: spare cells
------------------------

The architecture's review cases for the spare cells are SP1 to SP5. Each row
gives the answer that the specification carries (``doc/plan/spares.rst``) and
the test or run that covers it. Run r32 is the layout of release 1.4 on the
working build, and run r33 its release build.

.. list-table::
   :header-rows: 1
   :widths: 8 37 10 25 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SP1
     - Flow steps change the spare flops: recovery raises a spare flop's
       threshold, hold repair adds buffers on the chains, and the tree and
       ``scan_en`` buffering move their pins onto leaf nets, so an inventory
       that compares net names fails.
     - serious
     - Spare gates are dont_touch from insertion and spare flops from the end
       of the stitching, except while the tree is built; recovery and the ECO
       stage skip the spares by name. The inventory traces each flop's clock,
       scan enable and scan input and output through buffers and inverters.
     - ``scripts/spare_inventory.tcl`` on release 1.4's final database in
       r32 and r33, seen to fail on a copy with one spare flop in RVT. The
       first layout of r32 had 118 spare flops in RVT, which the check found
       and the dont_touch mark after stitching removed.
   * - SP2
     - The registers of a shared SRAM pin channel are more than 25 um from
       any cluster outside it.
     - serious
     - Each shared pin channel holds one cluster at its closed end.
     - ``scripts/spare_reach.tcl`` on the final database, with the worst
       cell of each channel, in r32 and r33
   * - SP3
     - An LVT spare 25 um away cannot join a cone of the correction pipeline
       with less than about 60 ps of slack.
     - serious
     - Clusters in the correction pipeline hold an SLVT inverter, NAND2 and
       NOR2 of drive 2, on an 11 um grid, and every correction cell is within
       15 um of a cluster. The SLVT share is counted with them.
     - the correction figure of ``scripts/spare_reach.tcl``, and
       ``check-vt`` on release 1.4, in r32 and r33
   * - SP4
     - A dont_touch spare cannot be reconnected, and with the mark cleared
       the ECO round's repair, legalization and refill can move, resize or
       add cells.
     - minor
     - The specification defines the metal-only round: dont_touch cleared on
       the spares used only, reconnection, routing of the changed nets only,
       and no repair, legalization or refill.
     - release 1.4.1's round (``clip/round.tcl``), with the sign-off's frozen
       check from release 1.4's final DEF: no cell added, removed, moved or
       resized, 73 nets rerouted, in r34 and r35. Open in release 1.4 itself,
       whose round was not yet written.
   * - SP5
     - The cluster count rests on the plan's first estimate of the outline,
       not on the frozen floorplan.
     - minor
     - The insertion script derives the count from the free rows of the
       frozen floorplan and the placed cells, and the specification gives the
       derivation, the count, the chain split and the power.
     - the derivation in ``doc/plan/spares.rst`` (137 clusters in r32,
       against the plan's estimate of 60 to 90) and the inventory in r32
       and r33

Release 1.4.1: output clipped flag, a metal-only fix
----------------------------------------------------

The architecture's review cases for the output clipped flag are M1 to M5.
Each row gives the answer that the specification carries
(``doc/plan/clip.rst`` and the patched interface specification) and the test
or run that covers it. Run r34 is the round and its sign-off on the working
build, and run r35 the release build.

.. list-table::
   :header-rows: 1
   :widths: 8 37 10 25 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - No named net of release 1.4's netlist carries the final saturation,
       and a detect cut at the shared registers rebuilds four 25-bit
       subtractions.
     - serious
     - ``scripts/clip_taps.py`` finds nets of release 1.4's final netlist
       equal to each channel's valid-and-saturation conditions and proves
       each by SAT on its cone. The table (``clip/taps.txt``) names them, and
       each channel's detect is one AOI22 on its two taps. The specification
       gives the gate count (20 gates and 6 flops), the clusters (17), the
       repeater pitch and the bound on rerouted nets before the round, and
       the round reports the final-sum stage's slack with the taps' load.
     - ``make clip-taps`` before every round, seen to fail on a wrong net, an
       altered gate and a time-out; the round's spare list and the
       sign-off's slack and frozen checks on release 1.4.1 in r34 and r35
   * - M2
     - A lane restart fills the differentiator window with zeros, so the
       skew term alone drives the first valid cycle past the limit.
     - serious
     - Only a valid cycle whose differentiator window and polynomial lag hold
       no invalid cycle sets the bit: ``valid_delay[7:6]`` for channels 0
       and 1, ``valid_delay[7:5]`` for channels 2 and 3 at 5 taps.
     - the clip run's case d: restarts of every lane and of lane 0 with a
       slow signal near 30,400 and skew coefficients of -8,000 and +8,000,
       which clip beside the invalid cycles and leave the bit clear, beside a
       steady-state clip that sets it; and a restart with opposite square
       terms on the sample and its lag, where channels 2 and 3 pass the limit
       only through the lag's invalid cycle. ``make clip-bench-mutants``
       shows a detect without the window, one without the newest cycle and
       one without the lag's cycle failing the run (r34).
   * - M3
     - With the new term ORed after the response register's reset gating, a
       core reset in a read status leaves ``cfg_out_data`` at 0x00004000.
     - serious
     - The new term of ``response_data[14]`` is ``reset and STATUS and
       output_clipped``, gated by the synchronous reset.
     - the clip run's case e: a core reset between the edges before the
       sampling edge of a read status with the bit set, at a random phase and
       one step before the edge, with ``cfg_out_data`` checked at 0 from the
       first reset edge; the four-state run checks bits 14 and 15 known on
       each response, seen to fail on a copy without the sticky bit's reset
   * - M4
     - A detect register without reset passes a clip taken at the first reset
       edge to the sticky bit after the reset.
     - minor
     - Every register between the detect and the bit takes the core reset
       through a gate on its data input, in the RTL and in the round's cones.
     - the clip run's case f: a clip that reaches each register at the edge
       before and the first three edges of a one-edge-wide core reset, in
       functional and test mode, with a read status in the first cycle of
       ready; the mutants without each register's reset fail it (r34)
   * - M5
     - After a read status with bit 14 set, the response register holds the
       word into the next command's cycle, so a cycle-by-cycle lockstep sees
       a difference that is not a transfer.
     - minor
     - The lockstep compares ``cfg_out_data`` on its transfers only, with bit
       14 of the read-status response words left out, and every other output
       and SRAM pin in every cycle.
     - ``make clip-lockstep`` against release 1.4, on the bench's runs and
       the clip run, in r34 and in ``make signoff`` (r35)

Release 1.4.2: busy bit and lane core reset
-------------------------------------------

The review cases of the two repairs are R1 to R4. Each row gives the answer
that the specification carries (``doc/plan/repair.rst`` and the patched
specification) and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 37 10 25 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With the lanes' core sides out of the core reset, their read pointers,
       hold and read flags are unknown at power-up until the deskew's flush
       loads them.
     - minor
     - The deskew enters flush at the first reset edge, and the flush loads
       and clears every lane's core side at the next edge, so no unknown
       state leaves the lanes once the reset has reached the deskew.
     - the four-state run of ``make repair-checks``: no control output
       unknown after reset
   * - R2
     - A core reset of one edge holds the deskew in flush for one cycle only.
     - minor
     - One flush cycle loads every read pointer and clears every hold and
       read, as after a loss of alignment, and ``aligned`` has been 0 at the
       lanes since the reset edge.
     - the ``short_resets`` run: resets from 300 ps, with one and two edges
   * - R3
     - ``write_enable``'s data also holds the qualifying cycles of a running
       capture, so the OR could widen the busy bit.
     - minor
     - A running capture is already in ``capturing``, so the OR equals
       ``capturing || capture_start || busy`` behind the reset.
     - the sign-off's equivalence of the round's netlist with the patched
       RTL; the ``busy_edge`` run
   * - R4
     - The constant net runs about 100 um from its spare inverter to the four
       lane partitions on the west edge.
     - minor
     - The net carries a constant, so only its slew and capacitance limits
       apply, and the inverter is an INVx2.
     - the sign-off's electrical check on release 1.4.2
