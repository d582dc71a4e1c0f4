Run r32: spare cells in release 1.3's layout
============================================

Run r32 laid release 1.3 out again with spare-cell clusters, in release 1.4's
copy of the sources (``make spare-gds``, 6 layout threads, working build), and
judged each attempt at placement and after the ECO stage with the spare
inventory and reach scripts. The copy's synthesized netlist equals release
1.3's byte for byte (``make spare-netlist``), so every difference below comes
from the spares and the layout steps that keep them. Four layouts were made.
The last one passed every check and gave SIGNOFF PASS on
``kolding_cal_4800_spare`` in a ``--record`` run, which wrote the
configuration's row of ``runs/signoff.csv``. The flow is that of commit
f7bdcb0, whose release build is run r33.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layout
     - What it did
     - What it found
   * - 1
     - 12 um and 20 um staggered grids, clusters placed and left to
       legalization, spare flops dont_touch only after the tree (120
       clusters)
     - 118 of the 120 spare flops in RVT from placement on, the flop and XOR2
       of some clusters more than 20 um from the rest, 23 cells beyond 25 um
       and 3 correction cells beyond 15 um. The sign-off passed every check
       but the record.
   * - 2
     - 11 um grid for the correction pipeline, spare flops dont_touch after
       stitching, every spare held after the first legalization (137)
     - Inventory passed. The clusters were still pulled apart by the first
       legalization, the pin channels' worst (spare_06) over 33.8 by
       12.2 um, and 4 correction cells were beyond 15 um.
   * - 3
     - Clusters held (FIRM) on free sites from insertion, the channels'
       half-density blockages split around them (146)
     - Every cluster 3.35 by 0.54 um. One repair buffer on a correction net
       (``rebuffer4712``), placed by the ECO stage in a gap of the fine grid,
       stood 15.28 um from the nearest cluster.
   * - 4
     - Fine grid points also taken for the places 6 um beside each
       correction cell (164)
     - Inventory and reach passed. The sign-off's wells check found eight
       n-well islands at the channels' clusters, because fill stays out of
       the half-density blockages. With the blockages lifted before the ECO
       stage's fill, the sign-off passed.

The first layout's RVT spare flops came from the placement stage's repair,
which ran while the flops were free. A dont_touch mark cannot go on before
the chains are stitched, because the database refuses to connect a pin of a
dont_touch cell, so it goes on right after. The scattered clusters came from
legalization and placement improvement, which move a cell that is merely
placed, so the clusters now stand on sites that are legal as inserted and are
held there.

Cost against release 1.3
------------------------

Release 1.3's figures are those of its layout, made by run r26 and repeated
byte for byte by the release builds r30 and r31, read from run r31's logs and
reports. Release 1.4's are the final layout of run r32.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r26, r31)
     - Release 1.4 (r32)
   * - Setup WNS at placement, ideal clocks, SS
     - -4.9 ps (TNS -7.9 ps)
     - -29.6 ps (TNS -455.1 ps)
   * - Setup and hold WNS after the tree stage
     - +18.4 ps, +2.5 ps
     - +17.0 ps, +2.5 ps
   * - Setup and hold WNS after routing
     - +17.7 ps, +3.6 ps
     - +13.1 ps, +4.3 ps
   * - Sign-off setup at SS, hold at FF
     - +19.1 ps, +5.6 ps
     - +12.7 ps, +5.9 ps
   * - Flat setup at SS, hold at FF, functional mode
     - +14.8 ps, +6.1 ps
     - +10.5 ps, +6.3 ps
   * - Placed cells, standard-cell area
     - 79,352, 11,515 um2
     - 81,966, 11,843 um2
   * - Utilization of the L after placement
     - 54.0%
     - 54.8%
   * - Shift of the synthesized cells from release 1.3, at placement and
       final, median and 90th percentile
     - \-
     - 0.43 and 1.19 um, 0.54 and 1.46 um
   * - Wire length
     - 485,316 um
     - 495,098 um
   * - ``core_clk`` insertion at SS, skew at SS and FF
     - 263.6 ps, 39.1 ps, 24.3 ps
     - 252.0 ps, 36.7 ps, 23.5 ps
   * - SLVT share of the top's cells
     - 8.86%
     - 8.52%
   * - Standard-cell power on the workload at TT
     - 38.97 mW
     - 39.53 mW
   * - of which clock tree, registers, combinational cells
     - 5.50, 17.25, 16.21 mW
     - 5.73, 17.55, 16.24 mW
   * - of which the spare cells' own (sign-off instance table)
     - \-
     - 0.258 mW
   * - Total power, estimate
     - 72.00 mW
     - 72.56 mW
   * - Static drop at the top, estimate
     - 1.46%
     - 1.46%

The worst paths at placement are of the same class as in release 1.3, the
estimator's select fan-out from ``u_estimator.t[6]`` to
``u_estimator.sample``, 25 ps worse, and the tree stage's repair closes them
as it did there. The sign-off's worst setup path is 6.4 ps closer to the
limit, with 12.7 ps left. Power rises by 0.56 mW: 0.26 mW in the spare cells
themselves, nearly all of it their flops' clock pins, 0.23 mW in the clock
tree, which drives 164 more sinks, and the rest in longer wires. Release 1.3's
target of 42.81 mW keeps 3.28 mW of margin.

Spares
------

.. code-block:: text

   spares: 80896 placed standard cells, 40009 of them in the correction pipeline
   spares: 131 points of the 11.0 um grid reach the correction pipeline, 15 of the 20.0 um grid the other cells
   spares: 3 pin channels with a closed end
   spares: 149 clusters, 53 of them moved by more than 1 um to free rows
   spares: 15 clusters added beside cells that the grid points on free rows left beyond reach
   spares: inserted 164 clusters (145 with the SLVT gates) of 2567 cells
   spare_inventory: PASS clusters 164 of 164 clusters complete (19 plain of 13 cells, 145 fast of 16)
   spare_inventory: PASS flop_clock every spare flop clocked from core_clk without a gate, through 6 to 7 tree cells
   spare_inventory: PASS chain_balance core chains 4 to 15 hold 1069 to 1070 flops at this level
   spare_inventory: NOTE 164 clusters (19 plain, 145 fast, 164 complete), 2567 spares of 289.85 um2, 3.13% of the top's 81966 standard cells and 2.45% of their 11842.8 um2, fill, decaps and taps left out
   spare_reach: PASS reach 0 of 86201 standard cells beyond 25.0 um, worst _137231_ at 20.790 um from spare_33
   spare_reach: PASS correction_reach 0 of 39558 correction cells beyond 15.0 um, worst _110559_ at 11.394 um from spare_103

The worst cell of each pin channel was 15.36 um (capture pair 0), 11.80 um
(capture pair 1, whose worst correction cell was 11.07 um) and 18.01 um (error
and coefficient SRAMs) from a cluster, all row-end cells.

Bad inputs
----------

``make spare-check-spares-bad`` writes four bad copies of the final database
with ``scripts/spare_bad_inputs.tcl`` and runs the check that each must fail:

.. code-block:: text

   spare_inventory: FAIL masters spare_00_flop0 is SDFHx1_ASAP7_75t_R, not SDFHx1_ASAP7_75t_L
   check-spares-bad: PASS spare_inventory fails on flop_threshold
   spare_inventory: FAIL gate_inputs spare_00_nand0/A is on spare_00_lo, not the net of spare_00_tiehi
   check-spares-bad: PASS spare_inventory fails on gate_input
   spare_reach: FAIL clusters 163 of 164 clusters complete, incomplete: spare_07 (plain, without inv0 inv1 buf0 nand0 nand1 nor0 nor1 aoi0 oai0 xor0 flop0 tiehi tielo)
   check-spares-bad: PASS spare_reach fails on cluster_removed
   spare_inventory: FAIL chain_balance 1 fault; core chains 4 to 15 hold 1067 to 1070 flops at this level
   check-spares-bad: PASS spare_inventory fails on chain_short

The fourth case takes three flops in a row off one chain. ``check-floorplan``
fails on the same copy (``make spare-check-floorplan
CHECK_DB=<copy>``: ``FAIL chain_balance: the core chains differ by 390 flops
at this level``, its trace stopping at the removed flops). The first layout was
itself a bad input that the inventory failed (118 spare flops in RVT), and the
third one that the reach failed (one correction cell at 15.28 um).
``scripts/power_target.py --share`` fails on release 1.3's report, which holds
no spare.

Sign-off
--------

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 292 s
           fail wells: 8 n-wells reach no tap (fill every row): 16.956,203.9175 um, 134.136,1.89 um, ...
   SIGNOFF PASS kolding_cal_4800_spare: 30 passed; not applicable: frozen, antenna, faults, record

The first line is the fourth layout before the fill change, the second the
``--record`` run after it. The equivalence check passed with the spare flops
in, comparing with ``scan_en`` at 0, where they are unobservable. The same
project checks as release 1.3's passed on the fourth layout before the fill
change (``make spare-checks``, ``spare-check-floorplan``), and the top's LEF
equals release 1.3's (``make spare-handoff``). The release build r33 ran them
all again on the final layout.
