Spare cells
-----------

Release 1.4 is release 1.3 laid out again with clusters of spare cells, so
that a later fix of the top's logic can be made in the metal and via layers
alone. Its RTL, synthesized netlist, ports, pins, outline, macros, lane
partitions, clocks, scan ports and latency are release 1.3's, so it drops
into the receiver in release 1.3's place. ``make spare-tree`` copies the
sources into ``build/spare/tree`` and applies the same patches as release 1.3,
and ``make spare-netlist`` fails unless the copy's synthesized netlist equals
release 1.3's byte for byte. The flow settings are release 1.3's with the
spare steps added, in ``spare/flow/kolding_cal/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off configuration
     - Locked limits
     - Flow settings
   * - Top
     - ``signoff/kolding_cal_4800_spare.toml``
     - ``signoff/kolding_cal_4800_spare.limits.toml`` (release 1.3's limits)
     - ``spare/flow/kolding_cal/``
   * - Lane partition
     - ``signoff/lane_receiver_4800.toml`` (release 1.2's partition, reused)
     - ``signoff/lane_receiver_4800.limits.toml``
     - ``grade/flow/lane_receiver/``

The lane partitions get no spares. Their logic is the elastic buffer, the
Gray pointers and the synchronizers (793 cells), which the interface fixes,
and a fault there would be fixed in a rebuilt partition. This is a limit of
the release.

Cluster contents
~~~~~~~~~~~~~~~~

Every cluster holds the cells below, in LVT. A cluster in the correction
pipeline also holds the three SLVT gates, because a metal-only fix can
neither resize a cell nor change its threshold, and on a cone of the
correction pipeline with less than about 60 ps of slack only an SLVT gate
beside the path fits.

.. list-table::
   :header-rows: 1

   * - Cells
     - Cell
     - Inputs held by
   * - 2 inverters (``inv0``, ``inv1``)
     - ``INVx2_ASAP7_75t_L``
     - tie-low
   * - 1 buffer (``buf0``)
     - ``BUFx2_ASAP7_75t_L``
     - tie-low
   * - 2 NAND2 (``nand0``, ``nand1``)
     - ``NAND2x1_ASAP7_75t_L``
     - tie-high
   * - 2 NOR2 (``nor0``, ``nor1``)
     - ``NOR2x1_ASAP7_75t_L``
     - tie-low
   * - 1 AOI22 (``aoi0``)
     - ``AOI22x1_ASAP7_75t_L``
     - tie-high
   * - 1 OAI22 (``oai0``)
     - ``OAI22x1_ASAP7_75t_L``
     - tie-low
   * - 1 XOR2 (``xor0``)
     - ``XOR2x1_ASAP7_75t_L``
     - tie-low
   * - 1 scan flip-flop (``flop0``)
     - ``SDFHx1_ASAP7_75t_L``, the design's scan flop
     - D on the tie-low
   * - 1 tie-high, 1 tie-low (``tiehi``, ``tielo``)
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - none
   * - Correction pipeline only: SLVT inverter, NAND2, NOR2 (``sinv0``,
       ``snand0``, ``snor0``)
     - ``INVx2_ASAP7_75t_SL``, ``NAND2x2_ASAP7_75t_SL``,
       ``NOR2x2_ASAP7_75t_SL``
     - tie-low, tie-high, tie-low

Each input is held so that no spare output switches, and no gate output is
connected. A cell is named ``spare_NN_<cell>`` after its cluster, and the
cluster's ties drive the nets ``spare_NN_hi`` and ``spare_NN_lo``. A cluster
takes two adjacent rows over 3.35 um: the flop, the ties, the inverters, the
buffer, the NAND2 pair and one NOR2 in the lower row, and the other gates in
the upper one.

The flip-flop is a scan flop on one of the sixteen chains, clocked by
``core_clk`` through the tree without a gate, with its scan enable on
``scan_en``. Every flip-flop is then on a chain, the scan shift simulation
goes through the spares, and a flop that a fix uses is already scanned.

Grid and count
~~~~~~~~~~~~~~

Every placed standard cell of the top must have a complete cluster within
25 um, and every cell of the correction pipeline one within 15 um, both
measured in x plus y from the cell's centre to the centre of the cluster's
cells. The cells of the correction pipeline are its registers
(``u_correction.*``) and every logic cell that feeds one of them through logic
alone.

The clusters stand on staggered grids. Grid rows are a pitch apart, and the
points on a row are two pitches apart and offset by one pitch on every other
row, so that every place lies within one pitch of a point in x plus y. Each
point then covers a square turned by 45 degrees of 2 p\ :sup:`2`, half of what
a square grid of the same reach needs. The pitch is 11 um for the correction
pipeline, which leaves 4 um of the 15 um for the moves of legalization and
repair after insertion, and 20 um elsewhere, which leaves 5 um of the 25 um.
The insertion script derives the count from the database after global
placement, in this order:

#. One cluster at the closed end of each shared SRAM pin channel, since the
   channel's registers are otherwise more than 25 um from any row outside it.
   The script finds the channels as gaps of 1 um to 25 um between two macros
   that share more than 10 um of height and end on the core edge.
#. The points of the 11 um grid nearest to a cell of the correction pipeline,
   or to a place 6 um beside one in x or in y. Repair adds buffers on the
   pipeline's nets after the clusters stand, and in the third layout of run
   r32 one such buffer landed in a gap of the grid, 15.3 um from a cluster.
#. The points of the 20 um grid nearest to a cell that no point so far
   reaches within 20 um.
#. Every point moves to the nearest place on two free rows where a cluster
   fits, clear of the macros, their halos, the taps, the row-end cells and the
   keep-outs. The rows were cut around every macro when the taps went in, so
   they are the free area.
#. A cell that the moved points leave beyond 11.5 um (correction pipeline) or
   21 um (others) gets a cluster beside it.

The plan's first estimate was about 60 to 90 clusters, with the fine grid
confined to the correction pipeline's columns. The correction pipeline holds
49% of the placed cells (40,009 of 80,896) and, with the placer's free
placement (physical plan, Regions), reaches into every region of the L, so
the fine grid covers nearly all of the 24,763 um\ :sup:`2` of free rows. Run
r32's final layout inserted:

.. list-table::
   :header-rows: 1

   * - Clusters (run r32)
     - Count
   * - at the closed ends of the three pin channels
     - 3
   * - on the 11 um grid
     - 131
   * - on the 20 um grid
     - 15
   * - beside cells that the moved points left beyond reach
     - 15
   * - in all (145 with the SLVT gates, 19 without)
     - **164**

.. list-table::
   :header-rows: 1

   * - Spare cells (run r32)
     - LVT
     - SLVT
   * - Inverters
     - 328
     - 145
   * - Buffers
     - 164
     -
   * - NAND2
     - 328
     - 145
   * - NOR2
     - 328
     - 145
   * - AOI22, OAI22, XOR2
     - 164 each
     -
   * - Scan flip-flops
     - 164
     -
   * - Tie-high, tie-low
     - 164 each
     -
   * - In all
     - 2,132
     - 435

That is 2,567 cells and 289.9 um\ :sup:`2`, 3.1% of the top's standard cells
and 2.5% of their area (fill, decaps and taps left out), against the plan's
1,000 cells and 1% to 1.5%, because the 15 um reach applies to half of the
top's cells and the margins hold it through repair. A square grid of the same
reach would need about twice the clusters.

Scan chains
~~~~~~~~~~~

The chains are stitched after the clusters are inserted, so the spare flops
take their places in the location order like any other flop. The twelve
chains in the core domain hold the 12,671 functional scan flops and the 164
spares at the top level, 1,069 or 1,070 flops each, within two flip-flops of
each other. Chains 0 to 3 run through the lane partitions' own domains and
hold no top-level flop, as in release 1.3. The scan ports do not change.

Flow steps
~~~~~~~~~~

The placement stage runs two steps of the release's own settings:

* After global placement, ``spare/flow/kolding_cal/spares.tcl`` inserts the
  clusters on free sites and holds every spare there (FIRM), ties their
  inputs, puts each flop on ``core_clk`` and ``scan_en``, and marks every
  spare gate, tie and tie net dont_touch. Legalization then places the other
  cells around the clusters. A held cell may not lie under a placement
  blockage, so each half-density blockage of a pin channel that a cluster
  overlaps is split around it.
* After the chains are stitched, the spare flops are marked dont_touch, so
  that the placement's repair cannot size or swap them.

The clock tree stage frees the spare flops for the tree builder, which stops
on a dont_touch flop, and marks them dont_touch again once the tree is built.
Repair, hold fixing and the power recovery cannot use, resize, swap or remove
a dont_touch cell. The project's own steps, the power recovery and the ECO
stage's move of cells at routing markers, also skip the spares by name. The
layout tool's repair commands take no list of cells to skip, so there the
dont_touch mark alone holds them, and the inventory shows that it did. The tree, the ``scan_en`` buffering and hold repair on the chains still
add cells on the spare flops' nets, which the inventory allows. Before the
final fill, the ECO stage lifts the pin channels' half-density blockages,
because fill stays out of them and a cluster in a channel's middle is
otherwise a well that reaches no tap.

The first layouts of run r32 show why each step is there. With the flops left
free until the tree, 118 of the 120 spare flops came out of placement in RVT.
With the clusters left to legalization and held only afterwards, the flop and
the XOR2 of some clusters ended more than 20 um from the rest of their
cluster. Without the lifted blockages, the sign-off's wells check found eight
islands of n-well at the channels' clusters.

Power
~~~~~

The spare flops hold their tied value and the spare gates do not switch, so
the spares' power is the internal power of the flops' clock pins and the
leakage, with the clock tree's share for the 164 added sinks on top. On the
sign-off's workload at TT (run r32, estimates where the SRAM views count):

.. list-table::
   :header-rows: 1

   * - Standard-cell power
     - Release 1.3 (r31)
     - Release 1.4 (r32)
   * - Top, in all
     - 38.97 mW
     - 39.53 mW
   * - Clock tree
     - 5.50 mW
     - 5.73 mW
   * - Spare cells' own, from the sign-off's instance table
     - \-
     - 0.258 mW (internal 0.248, leakage 0.010)

The spares cost 0.56 mW in all, against the plan's 0.2 mW for about 60 to 90
clusters, and release 1.3's target of 42.81 mW keeps 3.28 mW of margin.

Checks
~~~~~~

``make checks`` in release 1.4's copy runs two further scripts on the final
database (``make spare-check-spares``):

* ``scripts/spare_inventory.tcl``: every cluster of the insertion list
  present and complete, every spare at its own cell (unresized, with its
  threshold), dont_touch and held in place, every gate input on its own
  cluster's tie of the right polarity, every gate output on no net, each tie
  driving only its own cluster's spares, and each spare flop's D on its tie,
  its clock traced through buffers and inverters to ``core_clk`` with no
  clock gate, its scan enable to ``scan_en`` and its scan input and output to
  its chain neighbours. It traces all sixteen chains and fails if the core
  chains differ by more than two flops, and reports the count by cluster,
  function and threshold.
* ``scripts/spare_reach.tcl``: every placed standard cell within 25 um of a
  complete cluster, every correction cell within 15 um, and the worst cell of
  each SRAM pin channel.

``scripts/spare_bad_inputs.tcl`` makes the bad databases that each check is
seen to fail on (``make spare-check-spares-bad``). The sign-off's own checks,
equivalence among them, pass with the spares in (run r32).

The metal-only round
~~~~~~~~~~~~~~~~~~~~

The next fix of the top's logic is made on release 1.4's routed database,
with the sign-off's frozen table holding the base layers, the pins and the
outline. The round:

#. reads ``final.odb`` and the sign-off's parasitics of each corner;
#. clears dont_touch only on the spares that it uses, because the database
   refuses to connect or disconnect a pin of a dont_touch cell;
#. disconnects the used spares' inputs from their ties and connects the
   spares and the changed nets, by the patch's netlist;
#. removes the wires of every net whose pins changed and routes those nets
   alone, incrementally in global routing and then in detail;
#. runs the sign-off with the base layers frozen.

It runs no repair, legalization, placement improvement or refill, because
each of them can move, resize or add a cell, which the frozen check fails. It
closes setup and hold with the spares alone: an unused spare inverter or
buffer serves as a delay cell on a hold path, and an SLVT gate of the
correction pipeline's clusters on a tight cone. A spare flop that a fix uses
keeps its place on its chain. Release 1.4.1 is the first such round (Output
clipped flag).
