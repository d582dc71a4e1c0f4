r02: first placement and trial clock tree of the top
====================================================

The top was taken from synthesis through placement and a trial clock tree at
7 taps, from the RTL at commit ``b392cc1`` and the lane partition's views
built from the same commit. The outline was sized by the floorplan script for
52% of the L: a die of 212.22 um square less a 106.11 um notch.

Synthesis gave 76,408 cells at the top, 13,204 of them registers, and 789 in
the lane partition. After the scan swap, port buffers, repair of slew and load
and a setup repair without SLVT, the placed L is 53.4% full.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells (um2)
     - Macros (um2)
     - Utilization
   * - West column (lanes, error SRAM)
     - 3,370
     - 357
     - 1,685
     - 60.6%
   * - South band, west of the captures
     - 4,871
     - 2,539
     - 0
     - 52.1%
   * - South band, capture SRAMs
     - 10,069
     - 3,241
     - 2,809
     - 60.1%
   * - South band, east of the captures
     - 4,874
     - 2,045
     - 0
     - 42.0%
   * - Northwest quadrant
     - 8,952
     - 4,060
     - 361
     - 49.4%

At placement, with ideal clocks, the worst setup slack of ``core_clk`` was
-43.4 ps and the total -728.8 ps. The lane clocks had 690 ps or more to
spare. The worst paths start at the estimator's correlator multipliers
(``u_estimator.u_correlator.u_cube``, ``u_square``), where the second stage adds
the two partial products through a ripple of eight full adders.

The trial clock tree was built by the tree builder from the ``core_clk`` pin,
with LVT buffers and a 30 ps skew bound. It reached 13,214 sinks with
insertion delays from 177.8 ps (the lane partitions' clock pins) to 263.0 ps
(the registers), against the budget of 350 ps. The partitions add their own
tree of 40 to 50 ps at the slow corner, so their registers see about 220 ps.
After setup and hold repair with SLVT allowed, the worst setup slack was
18.9 ps and the worst hold slack 9.7 ps, on wires estimated from the
placement.

Left open by this run:

- 8 slew violations of up to 112 ps remain at the registers beside the second
  capture pair's pin channel after repair.
- The four lane reset pins of the partitions (``u_laneN/lane_rst_n``) are
  unconstrained endpoints, because the partition's view has no check on them.
- Hold was not judged at the fast corner, and no route was run.
