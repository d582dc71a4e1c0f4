r13: hand-off views read back as an integrator would
=====================================================

``make handoff-readback`` was run on the hand-off views of the routed layout
of run r12, at both levels and all three corners, with two threads. The
netlist of each level was read in the timer with its SPEF and the SDC of each
mode. The LEF and Liberty views were timed in a wrapper at the port budgets,
and the GDS was read in KLayout against the LEF. The timer sessions take about
a second for the partition and five for the top, and the whole target takes
about 40 s.

The first run read the views that ``make handoff`` had written with run r12
(``build/handoff/``). All 18 timer sessions passed, and both GDS checks
failed:

.. code-block:: text

   handoff_gds: MISS shapes outside the LEF outline: M5 by 23 nm, M4 by 12 nm, ... 10/0 by 22 nm, GATE by 5 nm, M2.PIN by 9 nm, M5.PIN by 23 nm
   handoff_gds: FAIL GDS of lane_receiver, 1 misses
   handoff_gds: MISS the LEF obstructs the area outside the die polygon
   handoff_gds: FAIL GDS of kolding_cal, 1 misses

The top's LEF obstructed its whole bounding box on every layer, so an
integrating level could neither place the mixer in the notch nor route over
it. ``flow/common/handoff.tcl`` now writes each such obstruction as the die
polygon. With the SRAM corner views, which ``scripts/sram_views.py`` now
builds, the SDC written from the SS session named the SRAM cells by the SS
library (``fakeram7_128x64_ss/fakeram7_128x64``), and the netlist read-back
failed at TT and FF in both modes:

.. code-block:: text

   handoff_readback: MISS the SDC gave 6 warnings, first: [WARNING STA-0353] library 'fakeram7_128x64_ss' not found.

The hand-off SDC now names library cells by the cell alone. The views were
then written again from the same databases (``build/*/final.odb``) with the
changed script and the SRAM corner views, into a scratch folder, and read back
(second run), with the scripts of commit 83f6877. ``make handoff`` itself was
not run, since its stage checksums would have rebuilt the layout.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (r12 views)
     - Second run (views rewritten)
   * - Netlist, SPEF and SDC, 12 sessions
     - pass
     - pass (fail at TT and FF before the SDC fix)
   * - LEF and Liberty in the wrapper, 6 sessions
     - pass
     - pass
   * - GDS of the top
     - fail, LEF obstructs the notch
     - pass, obstructions 31,746.7 um2, the L
   * - GDS of the lane partition
     - fail, 23 nm outside the outline
     - fail, 23 nm outside the outline

Figures of the second run, in ps, worst over the block and, for the wrapper,
at its ports (func mode):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Netlist setup, hold
     - Netlist boundary setup, hold
     - Wrapper setup, hold
     - Earliest clock to output
   * - top
     - SS
     - 44.3, 17.9
     - 155.1, 51.0
     - 159.6, 49.8
     - 345.9
   * - top
     - TT
     - 250.1, 11.4
     - 250.1, 33.8
     - 251.1, 32.4
     - 235.8
   * - top
     - FF
     - 297.6, 6.1
     - 297.6, 14.5
     - 298.7, 14.2
     - 172.2
   * - lane partition
     - SS
     - 83.9, 43.6
     - 83.9, 43.6
     - 85.4, 43.4
     - 171.9
   * - lane partition
     - TT
     - 149.2, 25.5
     - 149.2, 25.5
     - 150.5, 25.2
     - 115.9
   * - lane partition
     - FF
     - 185.2, 15.4
     - 185.2, 15.4
     - 186.3, 15.2
     - 83.5

The wrapper's slack is within 4.5 ps of the netlist's at the ports, so the
timing models agree with the layout, and each corner's model has its own
clock-to-output. The netlist figures equal the flat timing of run r12 (setup
44.3 ps, hold 6.1 ps at FF). The SRAM figures rest on scaled views and are
estimates. The netlist sessions linked 181,509 instances at the top, found
every loaded net in the SPEF, no unmatched SDC object and no unconstrained
endpoint but the four unread command bits. The top's clock reached the SDC's
reference register 212.8 to 249.5 ps after the pin at SS.

Bad inputs
----------

The target was run on copies of the set with one fault each, and failed on
every one:

.. list-table::
   :header-rows: 1

   * - Fault
     - What the read-back printed
   * - TT SPEF cut at 40 MB
     - ``FAIL the SPEF could not be read: STA-1670``
   * - a port that does not exist in the shift SDC
     - ``MISS the SDC gave 1 warnings, first: [WARNING STA-0366] port 'cfg_in_spare' not found.``
   * - the SS Liberty view renamed as the FF one
     - ``MISS hold slack -24.7 ps`` and ``MISS the FF view's earliest clock-to-output (339.4 ps) is within 10% of the SS view's (345.9 ps)``
   * - an M3 box in the notch of the top's GDS
     - ``MISS M3 enters the area outside the die polygon``
   * - the lane partition's LEF removed
     - ``FAIL missing or empty file .../lane_receiver/lane_receiver.lef``

Open and not read
-----------------

The lane partition's GDS reaches up to 23 nm beyond its LEF outline at the
south and north edges, on its M5 supply straps and on the kit cells' own
layers, so its check stays failed. The top's GDS carries five placement
blockage boxes on layer 31/0, outside the kit's layer map, which the check
notes and does not fail.

Not read: the flat netlist of both levels with the partition's SPEF on each
copy (``make check-flat`` covers that on the build), DRC and LVS of the
hand-off GDS, the Liberty views' power, and the scan chains of the hand-off
netlist, which ``make check-scan`` shifts on the layout netlists instead. The
hand-off set was not rebuilt by ``make handoff``, so the copy of the SRAM
views into the set was run by hand.
