Busy bit and lane core reset
----------------------------

Release 1.4.2 is release 1.4.1 with two repairs, made on release 1.4.1's
routed top with its spare cells in the metal and via layers alone. Every base
layer, cell, pin, port, macro, lane partition, clock, scan chain and latency
is release 1.4.1's.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off configuration
     - Start
     - Locked limits
   * - Top
     - ``signoff/kolding_cal_4800_repair.toml``
     - release 1.4.1's routed top, as make rebuilds it
     - ``signoff/kolding_cal_4800_spare.limits.toml``, the same limits
   * - Lane partition
     - ``signoff/lane_receiver_4800.toml`` (reused unchanged)
     -
     - ``signoff/lane_receiver_4800.limits.toml``

The RTL, testbench and specification changes are one patch,
``eco/release_1_4_2/repairs.patch``, which ``make repair-tree`` applies after
release 1.4.1's patch in a copy made as release 1.4.1's. The round's script,
settings and list of used spares are in ``repair/``.

Repairs
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Repair
     - RTL
     - Layout
   * - Estimator word bit 13 in the cycle after a capture's word 0
     - ``status_busy <= capturing || capture_start || busy``, where
       ``capture_start`` is the capture control's ``begin_capture``
     - the data of ``status_busy`` becomes the OR of its old data and the
       data of ``u_capture.write_enable``, with one NOR2 and one inverter
   * - Lanes' core side after a short core reset
     - the top ties ``core_rst_n`` of every lane partition high
     - the four pins leave the reset tree for a net driven by a spare
       inverter whose input stays on its cluster's low tie

``write_enable``'s data is the capture's store term behind the reset: the start
of a capture, or a qualifying cycle of a running one. The running capture is
already in the old data, so the OR equals the RTL's new term behind the reset.
Equivalence of the round's netlist with the patched RTL is proved by the
sign-off.

Before the repair, a core reset moved a lane's read pointer to 0 at the same
edge at which the deskew cleared ``aligned``. The two reach the lane through
separate synchronizers, so a lane edge between their arrivals saw ``aligned``
at 1 with read pointer 0, took the write pointer itself for the occupancy and
could flag an overtake. With the pin tied high, the read pointer moves at the
flush, one edge after ``aligned`` falls, as at every other loss of alignment.
The lane partition itself, its views and its sign-off are unchanged.

Spares and rerouted nets
~~~~~~~~~~~~~~~~~~~~~~~~

The round takes each spare from the 17 clusters that release 1.4.1 uses, so
the 147 complete clusters, and with them the spare reach, stay release
1.4.1's. The NOR2 and the inverter are the nearest free ones to the centre of
``status_busy`` and the two data drivers (``spare_57_nor0``,
``spare_57_inv1``), and the constant's inverter the nearest free one to the
centre of the four lane partitions (``spare_131_inv0``). The repairs take 3
spares, 37 in all with release 1.4.1's.

The round changes the pins of 9 nets: 3 new nets, the tie net of cluster 57,
the old data net of ``status_busy``, the data net of ``write_enable`` and the
three reset nets that lose a lane pin. It removes their wires and routes them
alone. The configuration bounds ``nets_rerouted`` at 18, twice that.

The round
~~~~~~~~~

``repair/round.tcl`` (``make repair-round``) reads release 1.4.1's
``final.odb``, makes the edits above, routes the changed nets by incremental
global routing and detailed routing, and writes ``build/repair/final.*``. It
runs no repair, legalization, placement or refill. It compares every cell's
master and place with the start, counts the rerouted nets, reads the router's
violations, extracts the wires and times the paths through the used spares,
and fails on any cell change, router violation or negative slack through
them. It writes the list of used spares of both rounds, which is committed as
``repair/used_spares.txt`` and read by the spare inventory.

Verification
~~~~~~~~~~~~

Two runs of the testbench cover the repairs. ``make repair-bench-variants``
builds the bench on release 1.4.2's RTL, which must pass both runs, and on
release 1.4.1's, which must fail both, at 833 ps and at 1 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``busy_edge``
     - With freeze set, one read estimator status per block, accepted at
       each edge from T - 3 to T + 4, where T is the cycle of a block's
       ``t = 2175`` in which the next capture takes word 0. The run finds T
       from the block count of read status commands and holds the block
       period of 2,177 cycles to it. Bit 13 must read 1 at every edge.
       Release 1.4.1 reads 0 at T + 2. The run is one of the sign-off's
       bench runs.
   * - ``short_resets``
     - ``aligned`` reaches each lane's synchronizer 300 ps after the lane's
       port: a lane edge less than 300 ps after a change samples the old
       value. Four groups of three targeted and one random core reset, 300
       ps to 2.5 ns long, with a lane edge 40 to 260 ps after the first reset
       edge and the next marker entries arriving just after the flush. After
       each reset the lanes must align on the first frame that the flush
       keeps, with the pin-to-pin latency of 22 or 23 cycles, no overflow,
       underflow or lane-in-reset bit, and ``out_valid`` at 1 for 400
       cycles. Release 1.4.1 aligns a frame late or sets an overflow bit.
       The delay reaches into the lane partitions, so the run has its own
       top, ``tests/short_resets/short_resets_tb.sv``, and is not among the
       sign-off's bench runs, which may not reach into the design. ``make
       signoff`` runs it through ``make repair-bench-variants``.
