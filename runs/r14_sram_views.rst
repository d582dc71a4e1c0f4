r14: SRAM corner views scaled from the typical view
===================================================

Up to run r12 every corner timed the SRAMs with the kit's typical view and a
10% derate. The views are now scaled to SS and FF by ``scripts/sram_views.py``
(``doc/plan/constraints.rst``), which makes the SRAMs' clock-to-output delay
about 50% longer at SS and 30% shorter at FF, and their setup and hold
requirement about 45% longer at SS. The 10% derate stays.

The top was built again at commit bab35c3 in a separate build folder, with
four threads, from synthesis through the ECO stage
(``make eco BUILD=<folder> THREADS=4``). The lane partition and its committed
views are those of run r12. The synthesized netlist is the same file as r12's
(same checksum), because every SRAM input and output is registered beside the
macro, so synthesis sees no path through an SRAM that could limit it.

Each database was then timed in both modes at SS and FF by a short script
outside the repository, which loads the level as the flow does and reports
the worst path that starts at an SRAM (read data) and the worst that ends at
one (address, enables and write data). The tree stage uses placement
estimates and the ECO output uses its extracted SPEF. To separate the views
from the layout, the r12 databases were timed with both views.

.. list-table:: Worst slack in ps, ``func`` mode, ECO output with extracted wires
   :header-rows: 1

   * - Check
     - r12 layout, typical view
     - r12 layout, scaled views
     - r14 layout, scaled views
   * - SS setup, from an SRAM
     - 667.1
     - 546.8
     - 549.4
   * - SS setup, to an SRAM
     - 383.5
     - 361.9
     - 276.8
   * - SS hold, to an SRAM
     - 85.2
     - 63.6
     - 63.2
   * - FF hold, from an SRAM
     - 168.7
     - 110.4
     - 109.3
   * - FF hold, to an SRAM
     - 10.8
     - 10.8
     - 8.1
   * - Whole block, SS setup and FF hold
     - 44.3, 6.1
     - 44.3, 6.1
     - 43.8, 5.9

After the clock tree, with placement estimates, the same checks gave 658.2,
347.6, 61.5, 171.4 and 2.9 ps on the r12 layout with the typical view, and
540.8, 261.5, 43.3, 109.1 and 3.8 ps on the r14 layout with the scaled views.
The ``shift`` mode gives the same hold figures and at least 9,261 ps of setup
slack through an SRAM. The worst read path at SS now reads:

.. code-block:: text

     3.83  251.78 ^ u_estimator.g_pair[1].u_out.u_macro/clk (fakeram_256x64)
   358.36  610.14 ^ u_estimator.g_pair[1].u_out.u_macro/rd_out[56] (fakeram_256x64)
    13.55  623.69 ^ u_estimator.g_pair[1].u_out.read_data[56]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
           540.78   slack (MET)

Every path through an SRAM meets in both modes at both corners, so no stage
has to move and no placement was changed. The hold check into the SRAMs at FF
does not change, because a requirement is never scaled below its typical
value. The sign-off's timing checks on the r14 ECO output, which read the
scaled views through the SRAMs' ``[[macro]]`` entries, passed:

.. code-block:: text

   signoff run signoff/kolding_cal.toml --only sdc,constrained,slack
   PASS  slack        39 of 39 items passed, 295 s
   PASS  constrained  19 of 19 items passed, 751 s
   PASS  sdc          24 of 24 items passed, 752 s
   figures: period_ns=1 setup_slack_ns=0.051609 hold_slack_ns=0.005238 timed_endpoints=51981

The flat timing check across the partitions, which now reads the scaled views
(``make check-flat CHECK_STAGES="final 6_route"`` at commit 9a95501, on the
same databases), passed in both modes at both corners:

.. list-table:: Flat worst slack in ps
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``func``
     - 43.8
     - 18.8
     - 293.3
     - 5.9
   * - ``shift``
     - 529.1
     - 18.8
     - 690.9
     - 5.9

With the SRAM views taken from an empty folder, the same check stopped with
``flat_design: FAIL missing .../fakeram_256x64_ss.lib`` and exit 1.

Every figure here rests on scaled views of a typical-only SRAM model, so each
is an estimate.

Not run: routing checks, GDS and the rest of the sign-off, the project's other
checks (clock tree, Gray buses, SLVT share, scan, unknowns), and the
equivalence proof. The
flow scripts of commit bab35c3 still read two releases of the SIMPLE RVT
library at FF, which commit e3a02f9 later corrected, so the FF figures above
were taken with that duplicate loaded.
