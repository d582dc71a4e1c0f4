r03: placement at 5 taps and the clock trunk
============================================

The RTL now sets 5 differentiator taps (commit ``5f3cbbe``). Synthesis gave
70,470 cells at the top, 12,652 of them registers, and the lane partition
789, so the whole block has 73,626 cells. The floorplan script sized the die
at 204.66 um square less a 102.33 um notch, a core L of 30,535 um2 that the
netlist with scan flip-flops fills to 52.0%. The placed L is 53.2% full, and
every region lies between 43% and 59%.

At placement, with ideal clocks, the worst setup slack of ``core_clk`` was
-15.8 ps and the total -15.8 ps.

Clock trunk
~~~~~~~~~~~

The plan asks for a trunk from the west-edge pin to the L's centroid and a
balanced tree from there. Three trees were built on the same placement, each
judged by the insertion delay of ``core_clk`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew at registers (ps)
   * - Two placed BUFx24 (beside the pin and at the centroid), and trees
       behind the centroid and behind each clock gate
     - 174 to 441
     - 267
   * - The same two buffers, then the tree builder from the pin
     - 207 to 294
     - 87
   * - The tree builder from the pin alone, with a BUFx24 root
     - 167 to 255
     - 89

The first tree failed because the trees behind the 57 clock gates were built
apart from the main tree: a gate's branch starts where the main tree ends, so
its registers came 200 ps late. The second kept the two buffers on the way,
which cost 40 ps. The tree builder's own trunk runs straight east from the
pin, because the pin already stands at the centroid's height between lanes 1
and 2, and it balances the gated branches against the rest. The third tree
stands. The largest figure is the error SRAM's clock pin, and the lane
partitions' pins are the earliest at 167 ps, to which their own trees add
40 to 50 ps.

After setup and hold repair with SLVT allowed, on wires estimated from the
placement, the worst setup slack was 17.7 ps and the worst hold slack 9.3 ps.

Left open by this run:

- 6 slew violations remain after repair at placement, beside the second
  capture pair's pin channel.
- The lane reset pins of the four partitions are unconstrained endpoints,
  because the partition's view has no check on them.
- Hold was not judged at the fast corner, and no route was run.
