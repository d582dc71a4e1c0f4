Releases
========

Release 1.1
-----------

Release 1.1 of Kolding-CAL is commit ``d70e6e1``. It was signed off by
run ``r19``: ``make signoff RELEASE=1 REPORT_RUN=r19`` in a fresh clone of that
commit, with 6 layout threads, rebuilt release 1.0's two levels from the RTL to
GDS, built the ECO of release 1.1 on release 1.0's routed top, and gave
SIGNOFF PASS with the sign-off's release bars at the lane partition, at
release 1.0's top and at the ECO, and every project script passed on release
1.0 and again on release 1.1. Release 1.0's own sign-off therefore still
passes, and make still rebuilds its database.

What changed
~~~~~~~~~~~~

At -30 dBFS release 1.0 drove the square coefficients ``c2`` and ``c2'`` to
5,721 LSB, which adds 44 LSB rms of error, six times that of the uncorrected
output, when the level returns to -10 dBFS. Two causes were found in the
reference model: the offset pattern at half the sample rate, which reaches the
square correlation through the mean of the square until the offset loop has
settled, and below -30 dBFS the quantization noise, which the power
normalization scales up. Release 1.1 removes both:

* the estimator correlates the square terms with the square less the
  channel's mean square (``P_i >>> 23`` of pass 1);
* blocks below the square power (``B < 36``, about -12 dBFS, where the square
  distortion reaches the quantization noise) make no square update, as blocks
  below the cubic power make no cubic update.

The specification bounds the square coefficients at -30 dBFS by 512 LSB, and
the low-level convergence run checks it. Release 1.0 fails the check with
5,721 LSB (run r17), and release 1.1 meets it with 0 LSB. At -10 dBFS the
square power never acts, and the centered square keeps the offset pattern out
of the square terms: in the model the square error there falls from 446 to
165 LSB and the output error from 2.33 to 1.92 LSB rms.

The change is the patches in ``eco/`` (``eco/README.rst``). Release 1.0's
RTL, scripts and cases stay as they are, and make applies the patches to a
copy, synthesizes it and patches release 1.0's routed top
(``flow/kolding_cal/functional_eco.tcl``). The change was read by a reviewer
with only the specification and the patches, who found that the centered
square alone runs away below -30 dBFS, which led to the square power
(``doc/design_review.rst``, SQ1 to SQ4).

The ECO
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Registers with a new next state
     -
     - ``square_operand`` (17 bits), ``square_shift`` (6 bits)
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     -
     - 196, 51, 0, 0 (goals 200 and 51)
   * - Nets rerouted (sign-off)
     -
     - 407 (goal 450)
   * - Registers added
     -
     - none, so the 16 scan chains are unchanged
   * - Setup at SS with 5% OCV, worst mode
     - +32.1 ps
     - +32.1 ps
   * - Hold at SS and FF, worst mode
     - +5.0 ps
     - +5.0 ps
   * - Flat setup and hold, both modes
     - +23.0 ps, +5.1 ps
     - +23.0 ps, +5.2 ps
   * - Cells after synthesis (the sign-off's netlist)
     - 71,707
     - 69,765 (the patched netlist, which the ECO's ``equiv`` compares)
   * - Cell area of the top
     - 11,555 um2
     - 11,571 um2
   * - Power on the workload at TT
     - 67.1 mW (estimate)
     - 67.1 mW (estimate)
   * - Static drop, worst rail
     - 1.22% (estimate)
     - 1.22% (estimate)
   * - Lines, branches; mutants, all and control
     - 99.2%, 98.0%; 100%, 95%
     - 99.2%, 98.0%; 100%, 95%

The patched netlist is a new synthesis of the whole patched RTL, so its count
differs from release 1.0's. The layout keeps release 1.0's gates and takes
from it only the fan-in cones of the two changed registers. Run r18
(``runs/r18_functional_eco.rst``) gives the stage's figures, and
``runs/kolding_cal_eco_region.png`` shows the changed region.

What integration takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's GDS, netlist, SPEF, Liberty and SDC of both modes. The LEF, the
lane partition's views, the SRAM views, the pins, the scan chains and the
supply pins are unchanged. The SDC's port budgets now refer to another
register inside the block (``doc/integration.rst``, release 1.1).

Known limits
~~~~~~~~~~~~

Release 1.1 keeps the known limits of release 1.0 below, but for the square
coefficients at -30 dBFS, which the bound now covers. It adds these:

* The square power, like the cubic power, is told from a lower threshold
  (``B`` from 31 to 35) only by the estimator's unit simulation, since no
  top-level run has such a block.
* The square loop is slow at the convergence step shifts: in 16 blocks at
  -10 dBFS it moves the square coefficients by at most 9 LSB, and in 160
  blocks it moves each toward the converter's mismatch.
* Release 1.1's test cases are written by make from the patched model in the
  ECO's copy, and are not committed.

Rebuilding releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   git clone <repository> kolding-cal && cd kolding-cal
   git checkout d70e6e1
   mkdir -p <scratch>/kolding-cal-build && ln -s <scratch>/kolding-cal-build build
   make signoff RELEASE=1 REPORT_RUN=r19

The run ends with ``signoff: PASS``. ``RELEASE=1`` holds the layout at 6
threads. Release 1.0's run r16 laid out with 8, and a rebuild of release 1.0
with 6 repeated its figures exactly, so both releases are built with 6 from
now on. ``make gds`` alone rebuilds release 1.0's levels, ``make eco-gds``
release 1.1's top from them, and ``make handoff`` the views of both releases.
To rebuild release 1.0 at its own commit, check out ``ecec2f0`` and follow the
steps below.

Release 1.0
-----------

Release 1.0 of Kolding-CAL is commit ``ecec2f0``. It was signed off by run
``r16``: ``make signoff RELEASE=1 REPORT_RUN=r16`` in a fresh clone of that
commit rebuilt both levels from the RTL to GDS and hand-off views, gave
SIGNOFF PASS with the sign-off's release bars at the lane partition (28
checks) and at the top (31 checks), and every project script passed. The
figures of the README, of the measurement pages and of this note come from
that run.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   git clone <repository> kolding-cal && cd kolding-cal
   git checkout ecec2f0
   mkdir -p <scratch>/kolding-cal-build && ln -s <scratch>/kolding-cal-build build
   make signoff RELEASE=1 REPORT_RUN=r16

The run ends with ``signoff: PASS``. It also rewrites the measurement pages
in ``doc/measurements/`` and the picture ``runs/kolding_cal_layout.png`` in
your checkout. ``make handoff`` alone gives the hand-off views.
