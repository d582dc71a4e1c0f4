Physical design
---------------

The top is an L: a square die with its northeast quarter cut away for the
first down-converter's mixer. The four lane partitions stand on the west edge
beside their pins, the capture SRAMs on the south edge, and the
configuration logic with its two SRAMs in the northwest quadrant. The corrected output leaves on the east edge below the notch. The
floorplan script, ``flow/kolding_cal/floorplan.tcl``, finds every macro and
port by query and draws the outline from the synthesized netlist, so you can
read each size below from its log.

Outline
~~~~~~~

The core L is sized for 52% utilization, counted as standard cells and macros
over the area of the L. The cell area is taken from the synthesized netlist
with every flip-flop counted as the scan flip-flop that replaces it (SDFHx1,
1.35 um wide against 1.08 um for DFFHQNx1), and each lane partition is counted
at its full outline.

With a die of side *D*, a core margin *m* of 1.08 um (four rows) on every
edge, and a notch of side *D*/2, the core L has the area

.. math::

   A = (D - 2m)^2 - (D/2)^2

The script solves this for the area that 52% utilization asks, and rounds *D*
up to two rows (0.54 um), so that the notch edge stays on the row grid.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value in run r07
   * - Standard cells with scan flip-flops
     - 11,115 um2 (12,650 flip-flops)
   * - SRAM macros
     - 3,521 um2
   * - Lane partitions, 4 x 16.25 x 20.52 um
     - 1,334 um2
   * - Die
     - 205.74 um square, less a 102.87 um notch
   * - Core L
     - 30,863 um2
   * - Utilization at the floorplan, and placed
     - 51.7%, 53.2%

The lane partition is now 16.25 x 21.06 um. A free row at its south and north
edges keeps the kit cells' wells and the M5 straps, which reach 23 nm past the
rows, inside the partition's outline, so that its GDS ends at its LEF.

The first estimate of the plan, a box of 165 um with an 82 um notch, held
about 46,000 cells. The synthesized top has 71,814 cells, so the box grew to
206 um. The outline is fixed at RTL freeze, when these figures become the
script's constants.

The notch carries a placement blockage and a routing obstruction on every
metal layer, and the power grid stops at its edge, because the die is drawn as
the L polygon itself.

Regions
~~~~~~~

The floorplan script saves the regions below with the database, and the
placement stage reports the utilization of each. No region is fenced: the
placer keeps each unit by its connections and its timing.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents in run r07
     - Placed utilization (r07)
   * - West column
     - the four lane partitions, the ``core_clk`` gap, the filtered-error SRAM,
       the deskew beside the lanes' east edge
     - 68.5%
   * - South band, west of the captures
     - estimator correlator and divider
     - 46.5%
   * - South band, capture SRAMs
     - the four capture SRAMs with their read registers, the capture control
     - 57.1%
   * - South band, east of the captures
     - skew differentiator, the lower part of the memory polynomial, output
       register row on the east edge
     - 47.6%
   * - Northwest quadrant
     - packet handler, coefficient store, accumulators, step logic, offset
       and gain, estimator filter beside the error SRAM
     - 48.9%

The plan placed the whole correction pipeline in the south band, west to
east, and the estimator between the capture SRAMs and the northwest quadrant.
The first placements (runs r02 to r07) revised that. The coefficients reach
the correction as 28 words of 16 bits and the taps as a further bus, while the
samples arrive as four words of 12 bits, so the placer keeps offset and gain
beside the accumulators in the northwest quadrant and the memory polynomial
near the inner corner of the L, and brings the samples to them from the
deskew. The skew differentiator and the output stage stay in the south band
under the notch. Fencing the correction into the south band closed that band
to every other cell and left the rest of the L over 100% full, so the free
placement stands. Where each unit lands moves from run to run with the
netlist. The placer spreads the cells evenly over the L, which keeps every
region that holds logic within 6 points of the L's utilization (run r07); a
target density of 0.60 had left the regions between 39% and 60%.

Macros
~~~~~~

Every SRAM pin lies on the macro's west side on M4 in orientation R0, and the
kit blocks M1 to M4 over the macro. A macro therefore faces its logic across a
pin channel of 15.12 um (280 sites), which is more than the 14 um below which
a row beside a macro gets no tap cell. Each macro is flush with a core edge or
at least 14 um from it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - ``lane_receiver`` x 4
     - flush with the west core edge, lane 0 lowest, with a gap of four rows
       between lanes 1 and 2 centred on the L's centroid
     - R0
   * - ``fakeram_256x64`` x 4 (capture)
     - flush with the south core edge, centred under the south band, as two
       facing pairs; within a pair the first is mirrored so that both pin
       sides face the shared channel, and the pairs stand back to back
     - MY, R0, MY, R0
   * - ``fakeram7_256x32`` (filtered error)
     - northwest corner, flush with the west and north core edges
     - MY
   * - ``fakeram7_128x64`` (coefficient store)
     - flush with the north core edge, facing the error SRAM across a channel
     - R0

The pin channels hold the SRAMs' read-data registers and their hold buffers.
A partial placement blockage holds each channel to 50% density, so that the
wires at the channel's mouth keep room. It stops 2.7 um short of the macros,
where the tap cells at the row ends lie.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``lane_clkN``, ``lane_rst_nN``, ``lane_dataN``, ``lane_markerN``
     - west, each at the height of the partition pin it drives
     - M4
   * - ``core_clk``, ``core_rst_n``
     - west, in the gap between lanes 1 and 2
     - M4
   * - ``cfg_*``
     - north, between the coefficient-store SRAM and the notch
     - M5
   * - ``out_data``, ``out_valid``
     - east, below the notch
     - M4
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south, between the lanes and the first capture SRAM
     - M5

The lane partition has its converter-side pins (``lane_clk``, ``lane_rst_n``,
``lane_data``, ``lane_marker``) on its west edge and every other pin on its
east edge, towards the core.

Power grid
~~~~~~~~~~

Signals route on M2 to M7 at the top and on M2 to M5 inside the lane
partition. M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Lane partition
   * - M1, M2
     - rails along the rows
     - rails along the rows
   * - M5
     - straps 0.12 um wide, a VDD and VSS pair every 2.16 um
     - straps 0.12 um wide, a pair every 4.32 um; these are the supply pins
   * - M6
     - straps 0.288 um wide, a pair every 4.32 um
     - none
   * - M7
     - straps 0.544 um wide, a pair every 21.6 um, under the M9 straps
     - none
   * - M8, M9
     - mesh of straps 1.6 um wide, a pair every 21.6 um; M9 straps are the
       block's supply pins
     - none

M6 and M8 both run east to west, so M7 straps join them. They take 5% of
the M7 tracks. A stack of vias straight from M5 to M8, without M7 straps,
left M6 pads taller than the kit's 640 nm limit and V7 cuts without their M7
enclosure (run r06). The via arrays from M6 to M7 use a cut pitch of 0.078 um
and those from M8 to M9 one of 0.114 um, because the default arrays break the
kit's via spacing rules. Each SRAM gets M5 straps at 2.16 um over its M4
supply bars, joined to the M6 straps. The top's M6 straps cross each lane
partition and join its M5 supply pins.

The static drop limit of 3% per rail is shared as 2.5% at the top and 0.5%
inside the lane partition, because their drops add. A first estimate for the
top at TT, from a placed netlist with an input activity of 0.2, gave 273 mW,
or about 8.4 uW/um2 over the L. A VDD strap on M5 serves a band 2.16 um wide
between M8 straps 21.6 um apart and is fed from both ends, so it drops about
6 mV at its middle. An M8 strap between M9 straps adds about 3 mV, and the M9
straps are fed along their length through the supply pins, which gives 10 to
12 mV, or about 1.6% of 0.7 V. On the workload's activity the sign-off
measured 64.6 mW and a worst drop of 1.19% (8.4 mV) in run r06, with each SRAM
at 1.5 mW. Both figures rest on the SRAMs' and partitions' views, so they are
estimates.

Clock
~~~~~

``core_clk`` enters at the west edge at the height of the L's centroid,
between lanes 1 and 2. The sinks of the L lie up to about 230 um from the pin,
which leaves the tree little of the 350 ps insertion budget. The tree builder
makes one tree for every register, clock gate, SRAM and lane partition from
the pin, with a BUFx24 root and LVT buffers, and a skew bound of 30 ps. Its
trunk then runs straight east to the centroid and the gated branches are
balanced against the rest. A trunk of placed buffers with separate trees
behind the centroid and the clock gates was tried in run r03 and lost to it
(see ``runs/r03_clock_trunk.rst``). Clock wires are priced on M5, whose
resistance is 19 ohm/um, in place of the kit's estimate of 51 ohm/um.

The tree of run r06 reaches the top's registers 194 to 259 ps after the pin,
at the slow corner. The tree builder reads the lane partitions' own clock
tree from their timing views (up to 89 ps for ``core_clk`` at the slow corner)
and reaches their clock pins earlier, at 105 ps, so that the partitions'
registers fall in step with the top's.

The clock tree, routing and their repairs time four scenes: the functional and
the scan shift mode, each at SS and FF. Shift paths run from one scan flop's
output to its neighbour's scan input with little wire between, so they need
their own hold repair.

Scan
~~~~

Every flip-flop is swapped for SDFHx1 after the floorplan, and the flops of the
reset synchronizers, which have an asynchronous clear, get a scan multiplexer
before their data pin. The chains are stitched by location after the first
global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Path
   * - 0 to 3
     - ``scan_in[N]`` through the lane-domain flops of lane N to
       ``scan_out[N]``
   * - 4 to 7
     - ``scan_in[N]`` through the core-side flops of lane N-4, then through
       a strip of the top's core flops to ``scan_out[N]``
   * - 8 to 15
     - ``scan_in[N]`` through a strip of the top's core flops to
       ``scan_out[N]``

The top's core flops are cut into twelve horizontal strips of equal count.
Chains 4 to 7 take the strips nearest to their lane partitions, and each chain
runs through its strip from west to east. A chain never ends on the first
stage of a synchronizer: such a flop moves to the head of its chain.
