r16: release 1.0, make signoff with the release bars from a clean checkout
==========================================================================

Run r16 is the release run of commit ``ecec2f0``. It followed the README: a
fresh clone, ``build/`` linked to an empty folder, then

.. code-block:: sh

   make signoff RELEASE=1 REPORT_RUN=r16 THREADS=8

It rebuilt both levels from the RTL through their ECO stages to GDS, wrote
the lane views and the hand-off views, ran the sign-off command with
``--release`` on the lane partition and then on the top, and ran every project
script: ``checks``, ``latency``, ``restart``, ``unit``, ``check-floorplan``,
``handoff-readback``, ``reports`` and ``picture``. It ended with ``signoff:
PASS`` after about 40 minutes. The clone stood beside the locked limits, so
``lock`` was compared at both levels, and ``record`` held the figures to those
that run r15 recorded.

.. code-block:: text

   SIGNOFF PASS lane_receiver: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal: 31 passed; not applicable: frozen, antenna, faults
   figures: synth_cells=71707 die_area_um2=42329 core_area_um2=41445 cell_area_um2=11555
     wire_length_um=4.8462e+05 power_mw=67.118 setup_slack_ns=0.032064 hold_slack_ns=0.004954
   check_floorplan: PASS
   handoff-readback: PASS
   reports: PASS
   signoff: PASS

The figures repeat those of run r15 exactly, since the commits between them
change only the Makefile's defaults and documents.

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Lane partition
   * - Setup, SS, worst mode (sign-off)
     - +32.1 ps
     - +78.7 ps
   * - Hold, SS and FF, worst mode (sign-off)
     - +5.0 ps
     - +14.3 ps
   * - Flat setup and hold, both modes (``make checks``)
     - +23.0 ps, +5.1 ps
     -
   * - Lines, branches (sign-off ``coverage``)
     - 99.2%, 98.0%
     - 100%, 100%
   * - Mutants, all and control, by the design's own bench
     - 100%, 95%
     - 96.7%, 90%
   * - Static drop, worst rail (sign-off ``ir``)
     - 1.22% (estimate)
     - 0.13%
   * - SLVT share (``make checks``)
     - 10.12%
     - 0.11%
   * - Scan chains (``make checks``)
     - 16 chains, 13,837 flip-flops, longest 1,104
     -

The clock, Gray-bus, latency and path figures are on the measurement pages,
which this run wrote (``doc/measurements.rst``), and the picture
``kolding_cal_layout.png`` was drawn from the run's routed top.

At a release the sign-off counts the design's own bench alone for coverage and
mutants, so the filtered-error memory checker, an extra bench, did not count:
one control mutant of the top survives the top-level bench (95%). The lane
partition's three survivors are those of its top-level bench, which its own
bench catches. The DRC ran on the deck's sample of windows, the figures
through the SRAMs are estimates on scaled views, and part of the ``rtl``
equivalence rests on random simulation, as the sign-off's notes say. The
project item ``lane-alignment-late`` stays in ``signoff/pending``. The
sign-off does not read it, and no run reproduced it.

While the run went on, the README of the release commit was followed as a new
user would, in another fresh clone
with an empty ``HOME`` and no ``FLOW_HOME``, ``PDK_ROOT`` or ``PYTHON_EXE``
set: ``make bench``, ``make unit``, ``make latency`` and ``make restart``
passed, and the heavy targets were read with ``make -n``. The README, in a
later commit, gained the order of the targets, the names of the bench runs, the thread
settings, the meaning of ``REPORT_RUN``, a build folder of the user's own, and
a warning that ``make -n signoff`` still runs the sign-off command, because
its recipe calls make again. ``FLOW_HOME`` and the merge's Python already had
defaults in the Makefile of the release commit. The release run itself took
the README's steps.
