r18: the functional ECO on release 1.0's routed top
===================================================

Run r18 built release 1.1 in the working build from release 1.0's routed and
filled top (``build/kolding_cal/final.odb``, rebuilt by make and unchanged):
``make eco-route THREADS=8``, ``make eco-gds`` and ``make eco-picture``, at
commit ``829163f``, then ``signoff run signoff/kolding_cal_eco.toml --release``
at commit ``07e0561``.

The patch changes the next state of two registers: the square regressor
``u_estimator.u_correlator.square_operand`` (17 bits), which now subtracts the
channel's mean square, and the square shift ``u_estimator.u_steps.square_shift``
(6 bits), which takes its largest value below the square power. The ECO stage
(``flow/kolding_cal/functional_eco.tcl``) took their fan-in cones from the
patched netlist, back to 117 register outputs of the routed design, each read
at the scan flip-flop's QN with the same function as the netlist's, and swept
the gates that died. A first version of the patch, without the square power,
changed the square regressor alone and took 120 cells.

.. code-block:: text

   functional_eco: 196 cells and 215 nets added, 23 registers connected to them
   functional_eco: 51 cells swept
   functional_eco: start cells moved or resized 0
   functional_eco: router DRC count 0, placement legal
   functional_eco: func_ss setup 23.0 -> 23.0 ps, hold 17.1 -> 17.1 ps
   functional_eco: func_ff setup 282.3 -> 282.4 ps, hold 5.1 -> 5.2 ps
   functional_eco: run time 32 s

The new cells were placed with every other cell locked and routed with the
router's incremental mode. Repair was held to the new cells and nets, every old
cell and net being don't-touch, and swapped threshold voltages of new cells
only. No old cell moved or changed size, no clock tree cell changed, and no
register was added, so the scan chains are those of release 1.0. The new
logic's worst paths in the stage's own timing are the square shift's clamp
(+26.8 ps setup at SS, from ``step_shift`` through the adder and the new
multiplexer) and, for hold, +44.0 ps at FF. The block's worst setup path stays
the coefficient bus of release 1.0. The picture
``runs/kolding_cal_eco_region.png`` shows the changed region with the added
cells and their nets highlighted: the square regressor's cone in the middle of
the estimator, and the square shift's below it.

The sign-off of the ECO passed 30 checks, including ``frozen`` against
release 1.0's routed DEF (ports, pins, pin order, outline, clock tree and
placement, with the 51 removed gates listed), ``equiv`` against the patched
netlist and ``rtl`` against the patched RTL. Two checks failed, both for this
working run alone: ``levels``, since no run of the lane partition had judged
its GDS in this build, and ``record``, since ``runs/signoff.csv`` had no row
for the ECO yet.

.. code-block:: text

   SIGNOFF FAIL kolding_cal_eco (not signed off): 30 passed; failed: levels, record; not applicable: antenna, faults
   figures: synth_cells=69765 die_area_um2=42329 core_area_um2=41445 cell_area_um2=11571
     wire_length_um=4.885e+05 power_mw=65.382 setup_slack_ns=0.032063 hold_slack_ns=0.004991
   cells_added=196 cells_removed=51 cells_resized=0 cells_moved=0 nets_rerouted=407

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (r16)
     - After the ECO
   * - Setup, SS, worst mode
     - +32.1 ps
     - +32.1 ps
   * - Hold, SS and FF, worst mode
     - +5.0 ps
     - +5.0 ps
   * - Cell area
     - 11,555 um2
     - 11,571 um2
   * - Power on the workload
     - 67.1 mW
     - 65.4 mW as printed, 67.1 mW corrected (see below)
   * - Static drop, worst rail
     - 1.22% (estimate)
     - 1.22% (estimate)
   * - Lines, branches
     - 99.2%, 98.0%
     - 99.2%, 98.0%
   * - Mutants, all and control, by the design's own bench
     - 100%, 95%
     - 100%, 95%

The stage's count of rerouted nets (729) is larger than the sign-off's
(407), since it counts every net whose wire the router touched, neighbours
included. The sign-off's goals then bound the ECO at 200 cells added, 51
removed and 450 nets rerouted.

Correction of the power figure
------------------------------

This run printed 65.4 mW for the ECO's layout and took the difference to
release 1.0's 67.1 mW for the patched RTL's activity. That reading is wrong.
Run r19 gives 67.084 mW for the same layout, and the 1.702 mW between the two
runs is the four lane partitions, each 0.4256 mW in the partition's own run,
which this run counted as 0.

The sign-off counts a hardened block with the power of the partition's own run
on the same GDS. In this working build the lane partition's GDS had been
rebuilt before the run, and no run of the partition had judged it yet, which is
also why ``levels`` failed. The power step then had only the partition's
Liberty view, which carries no power, so each ``lane_receiver`` counted 0 mW.
The partition's own run followed later in the same build, and the ECO's run
with ``--record`` after it gave 67.084 mW, the figure of ``runs/signoff.csv``.

.. code-block:: text

   r18  note: the power of fakeram7_128x64, fakeram_256x64, fakeram7_256x32, lane_receiver is only
        what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   r18  macro_power_mw=25.956 power_mw=65.382
   r19  note: each lane_receiver counts with the 0.4256 mW of its own run
   r19  macro_power_mw=27.658 power_mw=67.084

The two runs' power outputs were compared (``power/``, ``activity/`` and
``parasitics/`` of each sign-off output) and nothing else differs. Both ran the
same testbench run, ``+test=workload`` with the generated cases of the ECO's
copy, seed 1 and a 1 ns core period over 8,492.5 ns. The activity file that the
power step read is identical, the SPEF differs only in its date line, and the
per-instance power table is identical, so internal, switching and leakage power
are the same to the last digit. Only the macro power differs, by exactly four
times the partition's figure. No power run was repeated, because the stored
outputs of both runs settle it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, TT, workload)
     - Release 1.0 (r16, r19)
     - ECO, as r18 printed
     - ECO (r19)
   * - Internal, switching, leakage
     - 40.151, 15.405, 0.859 mW
     - 40.126, 15.396, 0.860 mW
     - 40.126, 15.396, 0.860 mW
   * - Macros (six SRAMs and four lane partitions)
     - 27.658 mW
     - 25.956 mW
     - 27.658 mW
   * - Total
     - 67.118 mW
     - 65.382 mW
     - 67.084 mW

The patched RTL and the ECO's cells therefore lower the power on the workload
by 0.034 mW, which is within the estimate's own accuracy, since every figure
through the SRAMs rests on scaled views. Whenever a partition's GDS is
rebuilt, run its own sign-off before the top's, as ``make signoff`` does, or
the top's power leaves the partitions out.

