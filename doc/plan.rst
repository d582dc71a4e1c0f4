Kolding-CAL specification
=========================

Kolding-CAL is the digital back end of one receive converter in a direct-RF
sampling receiver. Four sub-ADC lanes sample the input in turn, each at
1 GS/s, so that together they form a 4 GS/s converter. Every lane delivers two
12-bit samples and a frame-marker bit per cycle of its own 500 MHz clock. The
block moves the samples into the 1.0 GHz core domain, aligns the lanes on the
marker, and corrects offset, gain, timing skew and a memory nonlinearity per
channel while the receiver carries traffic. A blind estimator derives the
corrections from the block's own output, in a band that carries no input
signal. The corrected stream leaves on the east edge as four 16-bit samples per
core cycle, without back-pressure.

You configure the block over a 32-bit packet interface on the core clock. The
commands and registers are specified in :doc:`interface`.

The algorithms follow the reference documents: offset by averaging, gain by
power ratio, and timing skew by a band-pass differentiator with LMS and
Hadamard weighting across the channels, as in *Background digital calibration
of channel mismatches in time-interleaved ADCs* (chapters 2 and 3, section 3.2),
and the memory polynomial estimated by filtered, down-sampled LMS in the
input-free band, as in *Adaptive Nonlinear Mismatch Calibration Technique for
TIADC Based on Memory Polynomial Model* (sections 2 and 3).

Levels
------

The block is built in two levels. The lane partition is hardened once and
placed four times on the west edge. The top holds everything else.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Clocks
   * - Top
     - ``kolding_cal``
     - 1
     - ``core_clk``, ``lane_clk0`` to ``lane_clk3`` (passed to the lanes)
   * - Lane partition
     - ``lane_receiver``
     - 4 (``u_lane0`` to ``u_lane3``)
     - ``lane_clk``, ``core_clk``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``lane_clk0`` to ``lane_clk3``
     - 2.0 ns
     - 10 ns
     - 60 ps
     - 8 ps

The lane clocks share a source in the converter, but their phase is unknown and
drifts. Every clock is therefore asynchronous to every other, and every signal
that passes between them goes through a synchronizer or is qualified by one. No
clock is divided or generated inside the block.

In ``func`` the block runs its function. In ``shift`` every clock pin is driven
at 100 MHz, ``test_mode`` and ``scan_en`` are 1, and every flip-flop of both
levels is on one of 16 scan chains. Timing is signed off at the ASAP7 SS corner
(0.63 V, 100 C) for setup and hold with 5% on-chip variation, at FF for hold,
and power at TT.

Resets
------

Each clock domain has its own active-low reset input, asserted asynchronously
and released through its own synchronizer (``reset_sync``). Inside the domain
every flip-flop is reset synchronously from the synchronizer's output, because
the ASAP7 scan flip-flop has no reset pin. In ``test_mode`` the asynchronous
path of each synchronizer is bypassed.

A reset of one domain alone never relies on the other domain's state. What each
reset does is stated in :doc:`interface` and, for the lanes, in the section on
the elastic buffer below.

Size
----

The differentiator length ``DIFFERENTIATOR_TAPS`` (odd, 5 to 11) was set at
the first synthesis to the value that brings the whole block, the four lane
partitions included, nearest to the planned 50,000 instances. No length
reaches that figure, because the correction's multipliers and the
estimator's correlator hold most of the cells, so the block uses 5 taps. The
counts below come from run ``r01`` (``runs/r01_tap_count.rst``), before scan.

.. list-table::
   :header-rows: 1

   * - Taps
     - Top cells
     - Whole block
   * - 5
     - 74,870
     - 78,026
   * - 7
     - 77,945
     - 81,101
   * - 9
     - 84,660
     - 87,816
   * - 11
     - 89,534
     - 92,690

A lane partition holds 789 cells, 296 of them registers. At 5 taps each
differentiator output has two coefficients, and channel 3 needs the samples of
the next cycle only, so the latency is the same as at 7 and 9 taps.

RTL freeze
----------

The RTL is frozen at commit ``f5f0a85``, the last change to ``rtl/``. From
then on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message. The outline was fixed with it,
and the floorplan script now holds it as a constant and only reports the die
that the netlist would ask for.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Bounding box
     - 205.74 um by 205.74 um
   * - Notch, northeast corner
     - 102.87 um by 102.87 um, from (102.87, 102.87) to (205.74, 205.74)
   * - Die, the L polygon
     - 31,746.7 um2
   * - Die area that the sign-off reports (``die_area_um2``, the bounding box)
     - 42,329 um2 (run ``r10``)
   * - Core L, 1.08 um inside the die
     - 30,863 um2
   * - Utilization of the L (cells with scan flip-flops and macros)
     - 51.8% at the floorplan, 53.2% placed (run ``r07``)

The sign-off's placement figures count the core as its bounding box, so its
``utilisation_pct`` reads lower than the utilization of the L.

.. include:: plan/lanes.rst

.. include:: plan/correction.rst

.. include:: plan/estimator.rst

.. include:: plan/configuration.rst

.. include:: plan/model.rst

.. include:: plan/physical.rst

.. include:: plan/constraints.rst

.. include:: plan/verification.rst

.. include:: plan/unit_tests.rst

.. include:: plan/checks.rst

.. include:: plan/grade.rst

.. include:: plan/power.rst

.. include:: plan/spares.rst

.. include:: plan/clip.rst

.. include:: plan/repair.rst
