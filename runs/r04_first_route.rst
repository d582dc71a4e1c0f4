r04: first route of the top
===========================

The top was routed at 5 taps from the RTL and constraints at commit
``c026974``, with the lane views of that commit. The clock tree and every
repair from here on time the functional and the scan shift modes together, at
the slow corner, so that the short scan paths between neighbouring flops get
their hold repair.

The first attempt stopped in detailed routing with 1,021 macro pins that had
no access point (DRT-0073). The macros had been placed at exact places that
put their M4 pins between tracks. The floorplan now puts each macro's lower
edge on the 48 nm grid of the M4 tracks. The second attempt routed with 14
shorts left, all between neighbouring lane partitions, whose abstract reaches
23 nm past the outline, and which stood only 24 nm apart. The lanes now keep
a gap of 120 nm. The third attempt routed clean.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Total negative (ps)
     - Worst hold (ps)
   * - Placement, ideal clocks
     - -19.3
     - -97.4
     - 
   * - Clock tree, estimated wires
     - 18.6
     - 0
     - 10.1
   * - Route, extracted
     - 23.2
     - 0
     - 13.9

The router ended with no violation, and global routing left no overflow. The
placed L is 53.2% full, and the routed top has 73,479 cells beside taps and
fill, of which 17.8% are SLVT, 15.5% LVT and 66.7% RVT. The tree's insertion
delay is 171 to 263 ps.

Left open by this run:

- Timing was taken on the router's own extraction at the slow corner only;
  hold at the fast corner, the static drop and the sign-off's own extraction
  were not run.
- Setup repair at the clock tree rebuilt 1,320 cones of logic, which the
  equivalence check of the routed netlist must prove.
- No GDS was written.
