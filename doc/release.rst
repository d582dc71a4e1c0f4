Release 1.0
===========

Release 1.0 of Kolding-CAL is commit ``ecec2f0``. It was signed off by run
``r16``: ``make signoff RELEASE=1 REPORT_RUN=r16`` in a fresh clone of that
commit rebuilt both levels from the RTL to GDS and hand-off views, gave
SIGNOFF PASS with the sign-off's release bars at the lane partition (28
checks) and at the top (31 checks), and every project script passed. The
figures of the README, of the measurement pages and of this note come from
that run.

What the release holds
----------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file, with ``DIFFERENTIATOR_TAPS`` at 5
     - ``rtl/``
   * - Specification, interface and integration notes
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``
   * - Reference model and test cases
     - ``model/``, ``tests/cases/``
   * - Testbench, project simulations and unit benches
     - ``tb/``, ``tests/``
   * - Constraints of the ``func`` and ``shift`` modes, both levels
     - ``constraints/``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and ECO scripts
     - ``tools/``, ``flow/``, ``scripts/``
   * - Lane partition views, committed and held to the rebuilt ones
     - ``views/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Measurements of the Gray buses, latency, clocks and worst paths
     - ``doc/measurements.rst``
   * - Run records
     - ``runs/``

The GDS, netlists, SPEF, Liberty and LEF views and the SRAM corner views are
built, not committed. ``make handoff`` writes them into ``build/handoff/``,
and ``doc/integration.rst`` lists each with its corner and what it leaves
out.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Lane partition
   * - Setup at SS with 5% OCV, worst mode
     - +32.1 ps
     - +78.7 ps
   * - Hold at SS and FF, worst mode
     - +5.0 ps
     - +14.3 ps
   * - Static drop, worst rail
     - 1.22% (estimate)
     - 0.13%
   * - Power on the workload at TT
     - 67.1 mW (estimate)
     - 0.43 mW
   * - Cells after synthesis
     - 71,707 in the top's netlist, 74,604 logic cells over both levels
     - 788
   * - Die area
     - 42,329 um2 (goal at most 42,329)
     - 342.3 um2

Figures that pass through an SRAM rest on SRAM views scaled from a
typical-only view, and are estimates.

Known limits
------------

* The skew pattern of channels 0 and 2 against 1 and 3 is not observable for
  an input that fills a band symmetric about a quarter of the sample rate.
* The cubic coefficients adapt only in blocks of at least the cubic power
  (``B = 36``, about -12 dBFS) and keep their values below it. No top-level
  run has a block between ``B = 31`` and 35, so only the estimator's unit
  simulation tells the threshold of 36 from a lower one.
* The square coefficients follow noise at -30 dBFS, and no bound covers them.
* One lane-partition mutant run of an earlier build once aligned one frame
  late with no mutant applied. It was not reproduced in 9,119 runs and stays
  listed in ``signoff/pending``.
* Part of the sign-off's equivalence to the RTL rests on random simulation of
  the memory polynomial's products.
* The SRAM views are scaled estimates, and the SRAM layouts are the kit's
  empty ``fakeram`` cells, which your merge fills.
* No capture mode (``test_mode`` at 1, ``scan_en`` at 0) is timed.
* The filtered-error memory's checker counts only outside a release, so at
  the release the mutant that holds that memory's write enable at 1 survives
  the top-level bench (95% of the control mutants).

Rebuilding the release
----------------------

.. code-block:: sh

   git clone <repository> kolding-cal && cd kolding-cal
   git checkout ecec2f0
   mkdir -p <scratch>/kolding-cal-build && ln -s <scratch>/kolding-cal-build build
   make signoff RELEASE=1 REPORT_RUN=r16

The run ends with ``signoff: PASS``. It also rewrites the measurement pages
in ``doc/measurements/`` and the picture ``runs/kolding_cal_layout.png`` in
your checkout. ``make handoff`` alone gives the hand-off views.
