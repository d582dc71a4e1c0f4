Measurements
============

The specification sets targets for the eight Gray pointer buses, the
read-to-output latency, the pin-to-pin latency over restarts and the five clock
trees that the sign-off command does not measure. The project's own checks and
simulations measure them, and the pages below give every bus, bit, lane,
restart and clock tree in full, together with the worst paths of the flat
design. The pages are generated from the logs of those runs by
``scripts/measurements.tcl``, and each names the run and the commit that made
it. A figure that passes through an SRAM is marked as an estimate, because
the SRAMs' corner views are scaled from a typical one.

The pages in this revision were made by the release run ``r19``, ``make
signoff RELEASE=1 REPORT_RUN=r19`` in a fresh clone of commit ``d70e6e1``, and
describe release 1.1: the ECO's top with the lane partition's ECO output. They
were made in the ECO's copy of the project, whose ``build/kolding_cal`` is the
ECO's folder ``build/kolding_cal_eco``, so the database that the pages name as
``build/kolding_cal/final.odb`` is release 1.1's. The pages of release 1.0
are those of run ``r16`` at commit ``ecec2f0``.

Regenerating the pages
----------------------

Run ``make reports REPORT_RUN=NAME`` in a checkout whose ``build/`` holds the
routed databases of both levels, where ``NAME`` is the run that built them,
for release 1.0, or ``make eco-scripts REPORT_RUN=NAME`` for release 1.1.
The target runs the Gray, clock and flat timing checks at SS and FF, the
latter in ``func`` and ``shift``, then the latency probe, ``make restart``
and the bench's ``restarts`` run, and writes the four pages into
``doc/measurements/``. Commit the pages with the generator that wrote them.

A measurement that misses its limit still gives its page, with ``missed`` in
the result column. The generator stops with ``FAIL`` and leaves the page as it
was when a log is missing, a tagged line cannot be read, a log has no verdict
line, the logs of one page come from different databases, or a bus, clock,
corner, path, stage or restart is absent. The logs are removed before the runs
start, so a run that breaks off cannot leave an old log behind.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``REPORT_RUN``
     - none, must be given
     - the run named on every page
   * - ``REPORT_COMMIT``
     - ``git describe --always --dirty``
     - the commit named on every page
   * - ``REPORT_OUT``
     - ``doc/measurements``
     - the folder of the pages
   * - ``REPORT_STAGES``
     - ``final 6_route``
     - the databases measured, the first stage found of each level
   * - ``CHECK_DIR``, ``SIM_DIR``
     - ``build/checks``, ``build/bench``
     - the folders of the logs
   * - ``RESTART_SEEDS``
     - ``1 2 3 4``
     - the seeds of ``make restart``

The generator reads only tagged lines: ``GRAY_BIT`` and ``GRAY_BUS`` from
``scripts/gray_buses.tcl``, ``CLOCK_TREE`` from ``scripts/clock_tree.tcl``,
``FLAT_PATH`` from ``scripts/flat_timing.tcl``, ``LATENCY_STAGE`` from
``tests/latency/latency_tb.sv``, and the bench's own line for each restart.

.. include:: measurements/gray_buses.rst

.. include:: measurements/latency.rst

.. include:: measurements/clocks.rst

.. include:: measurements/paths.rst

What limits the worst paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These lines read the paths of run ``r19`` above.

* Setup in ``func``, ranks 1 and 2 (23.0 and 23.1 ps): bit 377 of the
  coefficient register drives channel 3's skew scaling multiplier. The
  registered coefficient bus runs from the coefficient registers to the
  farthest channel's datapath, and the first partial-product stage follows it
  in the same cycle.
* Setup in ``func``, ranks 3 and 5 (26.3 and 29.5 ps): the memory
  polynomial's lagged Horner step in channels 2 and 3, one partial-product
  stage of a multiplier and the adder of the Horner sum.
* Setup in ``func``, rank 4 (26.8 ps): release 1.1's square shift, from the
  step shift register through the clamp's adder and the new multiplexer that
  takes the largest shift below the square power. The ECO placed this logic
  among release 1.0's cells, and no old cell moved for it.
* Hold in ``func`` and ``shift`` (5.2 ps and more): scan connections from a
  flip-flop's output to its neighbour's scan input, short wires between two
  leaves of the ``core_clk`` tree. The ECO stage pads them to the hold margin
  at FF.
* Setup in ``shift`` (523.4 ps): the alignment state into each lane
  partition's synchronizer, timed by its maximum delay across the clock
  domains, far from binding.

Failures on bad inputs
----------------------

The generator was run once on each of these inputs, copies of the logs of the
run above with one change, and stopped with exit status 1:

.. list-table::
   :header-rows: 1

   * - Page
     - Bad input
     - Result
   * - Gray buses
     - the last field of one ``GRAY_BIT`` line removed
     - ``FAIL cannot read this line of gray_SS.log``
   * - Gray buses
     - the FF log's lane database changed to ``6_route.odb``
     - ``FAIL gray_FF.log comes from ...``, naming both sources
   * - Gray buses
     - the FF log missing
     - ``FAIL missing .../none.log``
   * - Clock trees
     - the ``CLOCK_TREE`` line of ``lane_clk3`` at SS removed
     - ``FAIL no tree of lane_clk3 at SS``
   * - Critical paths
     - the verdict line of the ``shift`` FF log removed
     - ``FAIL flat_shift_FF.log has 0 lines of verdict, not one``
   * - Latency
     - the ``out_data`` stage of lane 2's later sample removed
     - ``FAIL no stage 9 of the later sample of lane 2``
   * - Latency
     - restart 7 removed from the late log of seed 3
     - ``FAIL seed3.log has no restart 7``
   * - All
     - ``make reports`` without ``REPORT_RUN``
     - ``reports: FAIL give the run that built the databases``

A Gray FF log with the spread of lane 2's read pointer raised to 300 ps gave
its page with ``missed`` in that row and ``1 missed`` in the generator's
output.

What the pages do not cover
---------------------------

* The layout figures rest on the flow's databases and the layout tool's own
  extraction, as the project's checks do, not on the parasitics that the
  sign-off command writes. One set of RC values serves both corners.
* The latency probe runs on the RTL with freeze set and every coefficient at
  its reset value. The registers between those it lists hold partial products
  and are not followed.
* The restart page gives each run's latencies and spread. That the lanes align
  exactly rests on the bench's own checks, shown by its verdict.
* Each critical path is the worst path to its endpoint, so two rows never share
  an endpoint but may share a startpoint.
* ``make reports`` rebuilds the simulations by file dates, so run it in the
  checkout that the pages name.
