Integration notes
=================

Kolding-CAL is delivered as one hard block for each receive converter. The
receiver holds eight of them, each next to its converter on the west and its
first down-converter on the east. This page gives what you need to place,
connect, time and power the block. The ports and registers are specified in
:doc:`interface`, and the design in :doc:`plan`.

Views
-----

``make handoff`` writes the views of both levels under ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - GDS of the top with the lane partitions merged, and of the lane
       partition alone
   * - Abstract
     - LEF of the top and of the lane partition
   * - Timing
     - Liberty at SS (0.63 V, 100 C), TT and FF, each written in a session
       of its own
   * - Netlist
     - the routed Verilog netlist of each level, with scan stitched
   * - Parasitics
     - SPEF of each level at each corner
   * - Constraints
     - the SDC of each level for the ``func`` and ``shift`` modes

The SRAM macros are the kit's ``fakeram_256x64``, ``fakeram7_256x32`` and
``fakeram7_128x64``. Their Liberty views are typical only, so every timing
and power figure that passes through them is an estimate, and the sign-off
derates their cells by 10%. They have no GDS in the kit, so the block's GDS
holds them as abstracts that your merge must fill.

Placement
---------

The block's outline is an L: a square of 205.74 um less its northeast quarter
(102.87 um square), which is left for the first down-converter's mixer. No
cell, wire or power strap of the block enters the quarter. Keep the mixer's
own keep-out at least at the quarter's edge.

Place the block with its west edge towards the converter. The lane ports of
lane N stand on the west edge beside lane partition N, lane 0 lowest, and
``core_clk`` enters between lanes 1 and 2, at the height of the L's centroid.
The corrected output leaves on the east edge below the notch, and the
configuration port on the north edge west of the notch. The scan and test
ports are on the south edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 1.0 GHz
     - the sample clock divided by four in the converter
   * - ``lane_clk0`` to ``lane_clk3``
     - 500 MHz
     - forwarded by each sub-ADC with its data
   * - every clock in ``shift``
     - 100 MHz
     - the scan tester

Every clock is asynchronous to every other inside the block, so you need no
phase relation between them. The block's tree inserts up to 264 ps on
``core_clk`` at the slow corner (run r07); balance the down-converter's clock
against that figure where the output port budget needs it.

``core_rst_n`` and ``lane_rst_n0`` to ``lane_rst_n3`` are asynchronous and
active low, and each is released through its own synchronizer. You may reset
any domain alone at any time. The behaviour at the ports is given in
:doc:`interface` under the resets. ``test_mode`` and ``scan_en`` are static
in each mode: tie both to 0 in functional use.

Port timing
-----------

The port budgets are the specification's, counted from the mean clock arrival
at the block's registers, except the lane inputs, which count from
``lane_clkN`` at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
     - Outside the block
   * - ``lane_dataN``, ``lane_markerN``
     - captured on the rising edge of ``lane_clkN``
     - data changes 0.2 ns to 0.9 ns after that edge at the pin
   * - ``cfg_in_*``, ``cfg_out_ready``
     - 500 ps input delay
     - the driver's own logic and wire within 500 ps
   * - ``cfg_out_*``, ``cfg_in_ready``
     - 500 ps output delay
     - 500 ps for the wire and the receiver
   * - ``out_data``, ``out_valid``
     - 450 ps output delay
     - 550 ps for the wire and the down-converter's setup

The output port has no back-pressure. ``out_valid`` is 0 until the lanes are
aligned, after any loss of alignment, and in the cycle in which
``core_rst_n`` falls.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, a VDD and VSS pair
every 21.6 um over the whole L. Connect your grid to every strap. Signals use
M1 to M7 and the block leaves M8 and M9 to power. The static drop limit of 3%
per rail is shared as 2.5% for the top level of the block and 0.5% inside the
lane partitions, so the chip's own grid must add nothing beyond the 3% that
the specification gives for the block. The drop analysis counts 1.5 mW for
each active SRAM. On the workload the block takes about 65 mW at TT (run r07),
an estimate that rests on the SRAMs' typical views.

Scan
----

The block has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted at 100 MHz with ``test_mode`` and ``scan_en`` at 1. Chains 0 to 3 hold
the lane-domain flip-flops of lanes 0 to 3, and chains 4 to 15 the core
domain. The scan flip-flop (SDFHx1) has only an inverted output, so a chain
inverts its data at every stage. The chain lengths are reported by
``make check-scan``. In test mode each domain's reset input acts directly on
its flip-flops, past the reset synchronizer.
