r15: both levels rebuilt with the two RTL fixes and the scaled SRAM views
==========================================================================

Run r15 rebuilt both levels in the working build after the reading for
integration (``doc/design_review.rst``, CL1 to HO3) and ran the whole sign-off
of each level with ``--record``. Three inputs changed since run r12:

* the RTL, for the test-mode port gating (commit ``72627ac``) and the cubic
  power rule (commit ``fa40d53``), each commit naming its failing test;
* the SRAMs' SS and FF views, now scaled from the kit's typical view
  (run ``r14``), with the 10% derate kept;
* the lane partition's outline, which gained a free row at its south and north
  edges, so that its GDS ends at its LEF outline (16.254 x 21.06 um).

The flow also reads one release of each kit library at every corner. Before
commit ``e3a02f9``, every FF session read two SIMPLE_RVT libraries, so two
views of the same cells were loaded. A fault of the Makefile showed on the
way: after an incremental ECO the top's GDS was not merged again, because the
merge depended on the ECO's DEF, which had no recipe (fixed in ``3e68129``).
The sign-off's ``drc`` and ``lvs`` read the merged GDS of the new database.

.. code-block:: text

   SIGNOFF PASS lane_receiver: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record
   SIGNOFF PASS kolding_cal: 30 passed; not applicable: frozen, antenna, faults, record
   figures: synth_cells=71707 die_area_um2=42329 core_area_um2=41445 cell_area_um2=11555
     power_mw=67.118 setup_slack_ns=0.032064 hold_slack_ns=0.004954 timed_endpoints=51986

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r15
   * - Top setup, sign-off
     - 52.5 ps
     - 32.1 ps
   * - Top hold, sign-off
     - 6.2 ps
     - 5.0 ps
   * - Lane setup and hold, sign-off
     - 87.1 ps, 15.6 ps
     - 78.7 ps, 14.3 ps
   * - Top cells after synthesis
     - 71,891
     - 71,707
   * - Top power (estimate, typical-only SRAM power tables)
     - 67.4 mW
     - 67.1 mW
   * - Lane die area
     - 333.5 um2
     - 342.3 um2
   * - Top die area (goal at most 42,329 um2)
     - 42,329 um2
     - 42,329 um2

The top's setup slack fell by 20 ps, with no new kind of path. The worst setup
paths in the sign-off's report start at the coefficient register
(``u_correction.coefficient[377]``) and end in channel 3's skew scaling
product, 32.1 ps, and in channel 3's memory polynomial (33.9 ps). These are
the wires of the coefficient bus from the registers to the far channel. The
worst hold path is inside the offset and gain stage (5.0 ps at FF). No path
through an SRAM is among them, so the SRAM corner views did not cost the
correction path its slack, and the correction keeps the single registered
coefficient bus of the plan. Synthesis had estimated the port gate's path from
``u_core_reset.stage2`` to ``cfg_out_valid`` as the worst (25 ps short before
layout), since the test-mode fix adds one AO22 cell to it, but after layout it
is not among the worst. After the ECO, the flow's own timing gave setup
23.0 ps and hold 5.1 ps at the top and 70.1 ps and 14.3 ps in the lane
partition, with no routing violation and no overflow.

.. code-block:: text

   0.0321 u_correction.coefficient[377]  u_correction.u_skew_differentiator.g_channel[3].u_scale.partial[1][21]
   0.0339 u_correction.u_memory_polynomial.g_channel[3].u_cube_lag.partial[1][4]  ...g_channel[3].horner_lag[17]
   0.0050 u_correction.u_offset_gain.y[41]  u_correction.u_offset_gain.y[45]   (hold, FF)

The lane run compiled the bench from the working checkout while the
testbench fix of commit ``8fd02c6`` was being made, which is why the release
run (``r16``) repeats both levels from a clean checkout.
