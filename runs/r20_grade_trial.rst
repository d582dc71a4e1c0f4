Run r20: trial of the 4.8 GS/s grade
====================================

Both levels were synthesized and placed at the grade's clocks (``core_clk`` 833 ps, lane clocks
1,666 ps) from release 1.1's sources, that is the RTL after the ECO's patches, with no patch of the
grade. Constraints were ``grade/constraints``, which are release 1.1's at the grade's periods with
the same uncertainties, OCV derates and port budgets. Flow settings were copies of release 1.1's.
Scan flip-flops, clock gates, scan stitching, OCV and uncertainty were in, as in every build.
Synthesis took LVT and RVT, as for release 1.0. The commit was 80f06a1, with the builds in
``build/grade/build`` (``make grade-place``, then ``make grade-gds``) and three synthesis variants
in a scratch folder. Slack by class comes from ``scripts/path_classes.tcl`` on each placed database
at SS, with wires estimated from placement and ideal clocks.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Area (um2)
     - Estimate against the clock
   * - release 1.1 at 1,000 ps (top)
     - 71,717
     - 12,653
     - 14,328.4
     - 25 ps short
   * - grade at 833 ps (top)
     - 74,019
     - 12,653
     - 14,543.7
     - 60 ps short
   * - grade at 833 ps (lane partition)
     - 797
     - 296
     - 145.7
     - 107 ps short

Synthesis names the same path at both periods as its latest: from the core reset synchronizer's
second stage through the port gate to ``cfg_in_ready``. That is a port path with 303 ps inside the
block, which placement then meets with 41.5 ps to spare. The lane partition's estimate names the
read register to its ``read_entry`` pins, which its layout meets.

Placement of the top
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Failing endpoints
     - Worst path
   * - polynomial
     - -324.1
     - 24
     - ``u_correction.coefficient[413]`` to ``g_channel[3].u_cube.partial[2][18]``
   * - estimator products
     - -59.9
     - 18
     - ``u_correlator.reference_operand[10]`` to ``u_skew.partial_high[22]``
   * - skew filter
     - +5.8
     - 0
     - ``u_correction.coefficient[144]`` to ``g_channel[1].u_scale.partial[1][16]``
   * - accumulators
     - +16.5
     - 0
     - ``u_estimator.sample[0]`` to ``u_offset.g_channel[3].total[23]``
   * - estimator, other
     - +17.2
     - 0
     - ``u_estimator.pair`` to ``u_estimator.sample[13]``
   * - offset and gain
     - +20.3
     - 0
     - ``u_correction.coefficient[242]`` to ``g_channel[2].u_gain.partial[0][16]``
   * - ports
     - +41.5
     - 0
     - ``u_core_reset.stage2`` to ``cfg_out_valid``
   * - SRAM reads, lane side, configuration
     - above +50
     - 0
     -

The top's placement ends at -324.1 ps (TNS -3,625.6 ps) where release 1.1's ended at +17.5 ps.
The worst class is not a whole class. All 24 failing polynomial endpoints hang on one slice of the
cube products, and the worst path runs through an RVT full adder (FAx1, which has one size only)
that drives 6.4 fF with a 300 ps edge and takes 266 ps. The placement stage sizes and buffers
without SLVT, and its repair ended at +15.3 ps before legalization moved the adder's loads. The
estimator's products lose 60 ps on 18 endpoints. Every other class meets the grade at placement.
Threshold mix at placement: 55.0% RVT and 45.0% LVT of 77,747 cells (release 1.1: 69.6% and 30.4%).

Three synthesis variants were placed to see whether synthesis should change:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells after synthesis
     - Placed utilization
     - WNS at placement (ps)
     - Worst class
   * - A: LVT and RVT (release 1.1's setting)
     - 74,019
     - 54.0%
     - -324.1
     - polynomial
   * - B: RVT cells barred from mapping
     - 70,352
     - 53.2%
     - -325.7
     - estimator products
   * - C: full adder FAx1 barred
     - 89,596
     - 60.0%
     - -136.0
     - skew filter
   * - D: both
     - 86,935
     - 59.7%
     - -95.0
     - offset and gain, products

Each variant leaves one or two slices of one product with a large miss and meets the rest. Barring
the full adder costs 17 to 21% more cells and 6 points of utilization in the fixed outline.

Through routing
---------------

Variant A was taken on through the tree, routing and the ECO stage with release 1.1's flow
settings, where repair may take SLVT. The first pass read release 1.1's lane views, the second the
grade's own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - tree (grade's lane views)
     - +15.2
     - +3.4
   * - global and detailed routing
     - +18.2
     - +4.8
   * - ECO stage, extracted
     - +18.2
     - +5.0

The final netlist holds 80,096 cells, of which 18.6% are SLVT, 25.8% LVT and 55.5% RVT (release
1.1: 10.1% SLVT). The grade's lane partition, laid out with release 1.1's settings at the grade's
clocks, ends at +4.7 ps of setup and +16.1 ps of hold at its own sign-off corners.

Decision
--------

The trial misses are single cones that the repair after the clock tree closes with SLVT, within
the 28% share. So the grade changes no RTL: no retiming and no narrower slices, which keeps the
function, the register set and the scan chains exactly as release 1.1's. Synthesis keeps release
1.1's thresholds and cell choice, since barring cells gave no better placement and cost area. The
floorplan, pin order and macro places stay as release 1.1's. The grade therefore needs no patch of
its own, and its flow settings start as copies of release 1.1's. The lane partition keeps its
core-side budgets of 500 and 700 ps, which its layout meets at the grade.

Not run here: flat timing across both levels, power and drop, and the sign-off checks. Those
follow in the grade's closure runs.
