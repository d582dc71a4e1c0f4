r12: make signoff from a clean checkout, both levels pass
=========================================================

``make signoff`` was run again in a fresh clone, of commit ``73b9519``, which
holds the top's recorded figures of run r10 and the lane partition's own
bench. It rebuilt both levels from the RTL to GDS through their ECO stages,
wrote the hand-off views, ran both sign-off runs and every project script, and
ended with ``signoff: PASS`` after about 30 minutes on a machine that was also
running CI.

.. code-block:: text

   SIGNOFF PASS lane_receiver: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=4 bench_latency_spread=1 synth_cells=71891 die_area_um2=42329
     core_area_um2=41445 cell_area_um2=11444 power_mw=67.413 setup_slack_ns=0.052492 hold_slack_ns=0.006153
   SIGNOFF PASS kolding_cal: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

This is the run that signs the block off: both levels give SIGNOFF PASS in one
``make signoff`` from a clean checkout, and the project's scripts pass.

.. list-table::
   :header-rows: 1

   * - Script
     - Figures
   * - ``make checks``
     - ``core_clk`` skew 35.2 ps (SS), 22.7 ps (FF), insertion 252.4 ps
       (SS), 151.6 ps (FF); Gray spread 21.9 ps and delay 139.7 ps (SS),
       8.0 ps and 64.4 ps (FF); flat setup 44.3 ps and hold 6.1 ps in both
       modes, no unconstrained inner pin; SLVT 19.14% of the block; all 16
       chains shift; no unknown control output
   * - ``make latency``
     - 14 cycles at most on the later sample
   * - ``make restart``
     - spread of 1 cycle, seeds 1 to 4
   * - ``make unit``
     - estimator and correction at 5, 7, 9 and 11 taps, bit for bit
   * - ``make check-floorplan``
     - PASS

``lock`` reads as not applicable because the clone has no locked copy beside
it; CI and the working checkout compare the lock. The sign-off's DRC ran on
the deck's sample of windows, the SRAM figures are estimates on typical-only
views, and part of the ``rtl`` equivalence rests on random simulation, as the
sign-off's notes say.
