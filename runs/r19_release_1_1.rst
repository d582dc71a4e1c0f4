r19: release 1.1
================

Run r19 signed off release 1.1 as make builds it from a clean checkout. It
ran ``make signoff RELEASE=1 REPORT_RUN=r19`` in a fresh clone of commit
``d70e6e1``, beside the locked limits, so the sign-off's ``lock`` check
compared them, with 6 layout threads. The run took 53 minutes. It rebuilt the
lane partition and release 1.0's top from the RTL to GDS and hand-off views,
applied the ECO patches to a copy, synthesized it, ran the ECO stage on
release 1.0's routed top, and wrote release 1.1's hand-off views. It then ran
the sign-off at the lane partition, at release 1.0's top and at the ECO, each
with the release bars, and every project script on release 1.0 and again in
the copy on release 1.1.

.. code-block:: text

   functional_eco: cells added 196, cells removed 51, start cells moved or resized 0
   functional_eco: router DRC count 0, placement legal
   eco-handoff: the LEF of kolding_cal in release 1.1 equals release 1.0's
   SIGNOFF PASS lane_receiver: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS kolding_cal_eco: 32 passed; not applicable: antenna, faults
   figures (kolding_cal_eco): synth_cells=69765 die_area_um2=42329 core_area_um2=41445 cell_area_um2=11571
     wire_length_um=4.885e+05 power_mw=67.084 setup_slack_ns=0.032063 hold_slack_ns=0.004991
   signoff: checks, latency, restart, unit, check-floorplan, handoff-readback of release 1.1
   signoff: reports, picture of release 1.1
   signoff: PASS

The ECO's sign-off passed ``frozen`` against release 1.0's routed DEF (ports,
pins, pin order, outline, clock tree and placement, the 51 removed gates
listed), ``equiv`` against the patched netlist, ``rtl`` against the patched
RTL, ``goals`` (cells added, cells removed and nets rerouted within 200, 51
and 450), ``levels`` on the lane partition's run of the same build, and
``record`` against the row that run r18's working build recorded. Release
1.0's database of this run equalled that of the working build, in which the
ECO was developed, file for file (``final.def`` of both the top and the ECO),
so the 6 threads give release 1.0's database exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (this run)
     - Release 1.1 (this run)
   * - Setup, SS, worst mode (sign-off)
     - +32.1 ps
     - +32.1 ps
   * - Hold, SS and FF, worst mode (sign-off)
     - +5.0 ps
     - +5.0 ps
   * - Flat setup and hold, both modes (``make checks``)
     - +23.0 ps, +5.1 ps
     - +23.0 ps, +5.2 ps
   * - ``core_clk`` skew and insertion at SS (``make checks``)
     - 37.1 ps, 228.4 ps
     - 37.2 ps, 228.5 ps
   * - Power on the workload at TT (estimate)
     - 67.1 mW
     - 67.1 mW
   * - Static drop, worst rail (estimate)
     - 1.22%
     - 1.22%
   * - Scan shift through 16 chains (``make checks``)
     - pass, longest 1,104
     - pass, longest 1,104
   * - Utilization (``make check-floorplan``)
     - 53.2% placed
     - 53.7% routed, without fill
   * - Square coefficients at -30 dBFS (bench)
     - 5,721 LSB (run r17)
     - 0 LSB

The hand-off read-back of release 1.1 passed at every level and corner. The
SDC's port budgets now refer to ``u_estimator.u_filter.history_1[4][11]``,
whose clock arrives 187.7 to 220.8 ps after the pin at SS, against 187.9 to
220.3 ps at release 1.0's reference register. The measurement pages and both
pictures were written by this run from release 1.1.

As at release 1.0, mutant 99 of the top survives the design's own bench
(19 of 20 control mutants), since the error memory's checker is an extra
bench. The DRC ran on the deck's sample of windows, figures through the SRAMs
are estimates on scaled views, and part of the ``rtl`` equivalence rests on
random simulation, as the sign-off's notes say. The project item
``lane-alignment-late`` stays in ``signoff/pending``.

Digests
-------

``runs/r19_digests.txt`` lists the outputs of this run for both releases
with a SHA-256 digest of each: the synthesized netlist, routed DEF, database,
netlist and GDS of the lane partition, release 1.0's top and the ECO, the lane
views, and every file of both hand-off sets except logs and the read-back
folders, 81 files in all. It was written by ``python3
scripts/release_digests.py write`` from the build that this run left, which
is kept read-only. The GDS writer stamps the time of writing into the
modification and access dates of BGNLIB and BGNSTR, so a GDS digest is taken
record by record with those dates set to zero, and every other file is hashed
as it stands. ``python3 scripts/release_digests.py compare --build build
--against runs/r19_digests.txt`` holds a later build of both releases to
these digests and fails on a changed, missing or additional file.
