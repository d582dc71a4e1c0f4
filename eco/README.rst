ECO patches
===========

Release 1.1 is a functional ECO on release 1.0's routed top. The RTL, scripts
and test cases of release 1.0 stay as they are in the repository, so that make
still rebuilds release 1.0's database. The change is this folder's patches,
which make applies in order to a copy of the sources.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``1_square_bound.patch``
     - the testbench checks the square coefficients of the low-level
       convergence run against their bound of 512 LSB, and reads its cases
       from ``+cases=DIR`` (``tests/cases`` unless set)
   * - ``2_square_terms.patch``
     - the estimator correlates the square terms with the square less the
       channel's mean square, and holds the square steps of blocks below the
       square power (``B < 36``), in the RTL, the reference model, its
       self-test, the case generator and its notes, with
       ``model/square_regressor.py``, which finds the cause and derives the
       threshold

``make eco-tree`` copies ``rtl``, ``tb``, ``tests`` and ``model`` into
``build/kolding_cal_eco/tree``, applies the patches, writes the copy's cases
from its patched model and links the copy to the project's scripts. A patch
may change only the copied folders. ``eco/design.json`` describes the patched
design for the sign-off configuration ``signoff/kolding_cal_eco.toml``.

``make eco-synth`` synthesizes the copy as release 1.0's top was synthesized,
and ``make eco-route`` runs ``flow/kolding_cal/functional_eco.tcl`` on release
1.0's routed top (``build/kolding_cal/final.odb``). The stage copies the fan-in
cones of the registers whose next state the patch changes from the patched
netlist, sweeps the gates that die, places only the new cells with every other
cell locked, routes and repairs the new nets, fills, and writes
``build/kolding_cal_eco/final.*``. ``make eco-gds``, ``make eco-handoff`` and
``make eco-picture`` follow from it, and ``make eco-scripts`` runs the
project's checks in the copy on the patched RTL and the ECO's layout.
