Run r37: release build of release 1.4.2
=======================================

``make signoff RELEASE=1 REPORT_RUN=r37`` ran in a fresh clone of commit afed098, beside the
locked limits, with its build folder in an empty scratch folder and 6 layout threads. It took
325 minutes, with CI running beside it for the first 43. It rebuilt release 1.0's two levels
from the RTL, release 1.1's ECO, both levels of the 4.8 GS/s grade, release 1.3's top and
release 1.4's top, made release 1.4.1's fix on release 1.4's routed top and release 1.4.2's
repairs on release 1.4.1's, wrote the hand-off views of all seven releases, signed off the nine
configurations with the sign-off's release bars, ran every project script on each release, the
repair runs on releases 1.4.1 and 1.4.2, the reload strobe test and the power target of releases
1.3 to 1.4.2, and compared the outputs of releases 1.0 to 1.4.1 with run r35. It ended with ``signoff: FAIL`` and exit status 2, for one project script:
the hand-off read-back of release 1.4.2's top. Everything else passed.

All 234 outputs of releases 1.0 to 1.4.1 equal run r35's digests. The digests of all seven
releases, 270 outputs, are ``runs/r37_digests.txt``.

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

Release 1.4.2's configuration, ``kolding_cal_4800_repair``, passed its ``record`` check against
the row that run r36 wrote (17 of 17 items), its ``frozen`` check from release 1.4.1's final DEF and
its goals:

.. code-block:: text

   setup_slack_ns 0.012022    hold_slack_ns 0.004829    power_mw 72.560
   cells_added 0    cells_removed 0    cells_moved 0    cells_resized 0    nets_rerouted 9
   lines 99.28%    branches 98.32%    mutants 96.7%, control 100%    ir_drop 1.46%
   note: survivor 14 (all): .../repair/tree/rtl/clock_gate.sv:10: ...test_enable inverted at pin SE of u_coefficient_store.u_sram.u_gate.u_icg

Survivor 14 is release 1.3's listed mutant 13 (``doc/plan/verification.rst``).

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
   handoff-readback: FAIL    (netlist views of kolding_cal, 6 of 6 runs, 1 miss each)
   lockstep: PASS 11 runs, rtl against build/clip/tree/rtl
   repair-used-spares: repair/used_spares.txt equals the round's list, 37 spares
   repair-bench-variants: PASS (busy_edge and short_resets pass on the repaired RTL and fail on
                          release 1.4.1's, at 0.833 ns and 1 ns: 2 and 21 failure lines)
   power_target: PASS standard-cell power 39.530 mW within 42.810 mW (3.280 mW to spare)
   release_digests: 234 same, 0 different, 0 missing, 0 extra, 0 error of 234 listed

The scripts of releases 1.0 to 1.4.1 passed as in run r35, with their power targets 38.969 mW
(1.3), 39.527 mW (1.4) and 39.529 mW (1.4.1), and the reload strobe test.

The read-back's miss was the same line in each of the six netlist runs of the top: with the lane
partitions' ``core_rst_n`` tied high, the timer prints a warning among the unconstrained endpoints
that names the four tied pins, and the read-back took that line for an endpoint. The lane
partition's runs, the top's model runs and the GDS read-back passed. Commit 2b93df8 lists tied
partition pins as notes where each matches a pattern of ``READBACK_TIED_PINS``
(``u_lane*/core_rst_n`` for release 1.4.2) and keeps any other as a miss. With that commit's
Makefile and script, ``make repair-handoff-readback`` on this build's views passed all 18 runs
and both GDS read-backs; the script with ``READBACK_TIED_PINS`` empty failed with 4 misses, and
with ``u_lane0/core_rst_n`` alone with 3. A release build of a commit with that fix was not run.

The top's worst functional setup paths of the flat run at SS, releases 1.4.1 and 1.4.2 of this
build, path by path:

.. code-block:: text

   path                                                     1.4.1     1.4.2
   u_packet_handler.state[0] to response_data[8]            11.6 ps   11.6 ps
   cfg_in_valid to u_packet_handler.slot[0]                 11.7 ps   10.9 ps
   cfg_in_valid to u_packet_handler.slot[2]                 12.6 ps   11.7 ps
   cfg_in_valid to u_packet_handler.value[6]                12.9 ps   12.1 ps
   u_correlator.square_operand[3] to partial_low[28]        13.3 ps   13.3 ps

The register paths are unchanged and the input paths start 0.8 to 0.9 ps later, as at the
sign-off, where the port budgets count from the register nearest the mean clock arrival.

Pictures and pages
------------------

The run drew ``runs/kolding_cal_4800_repair_region.png`` and the pictures of releases 1.0 to
1.4.1 again. Their files differ from the committed ones in bytes; they were not compared pixel
for pixel, since the machine's Python had no image reader after its restart, and none was
committed again. The measurement pages, written from release 1.1's build, were not committed
again.

Not run
-------

The clip run's bench mutants (``make clip-bench-mutants``) are not part of ``make signoff``; run
r34 ran them on release 1.4.1's RTL. The working build of run r36 was lost with the machine's
scratch disk before its outputs were digested, so this build's outputs of release 1.4.2 were not
compared with run r36's byte for byte; the ``record`` check above compares its sign-off figures.
CI ran on a clean clone of 6ac34a9, which differs from afed098 only in run records, with an
empty ``HOME`` beside this build: 29 steps passed in 2,578 s on the loaded machine.
