The 4.8 GS/s grade
------------------

Release 1.2 is a faster grade of the block for a 4.8 GS/s converter. It is
release 1.1's design with ``core_clk`` at 1.2 GHz (833 ps) and the lane clocks
at 600 MHz (1,666 ps). Scan shift stays at 100 MHz. Everything that the
converter and the receiver see is kept: the function, the ports, their edges
and order, the outline and die area, the macros and their places, the scan
chains and the latency in core cycles. The grade therefore drops into the
same receiver floorplan, and release 1.1's testbench runs on it unchanged.

The grade is built in a copy of the sources. ``make grade-tree`` copies them,
applies release 1.1's patches from ``eco/`` and then the grade's own patches
from ``grade/patches/``, which may change the RTL only. The copy takes the
grade's constraints, flow settings and lane views from ``grade/``, and
``make grade-TARGET`` runs any target of the project there (``make
grade-gds``, for example). No file that releases 1.0 and 1.1 read is edited
for the grade, with the exception described at the end of this section.

The grade has no patch of its own. Its trial, run r20, showed that it needs no
change of RTL, synthesis or floorplan: there is no retiming and no change of
slice width, and the function, the register set and the scan chains are
release 1.1's.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off configuration
     - Locked limits
     - Constraints
     - Flow settings
   * - Top
     - ``signoff/kolding_cal_4800.toml``
     - ``signoff/kolding_cal_4800.limits.toml``
     - ``grade/constraints/kolding_cal.*.sdc``
     - ``grade/flow/kolding_cal/``
   * - Lane partition
     - ``signoff/lane_receiver_4800.toml``
     - ``signoff/lane_receiver_4800.limits.toml``
     - ``grade/constraints/lane_receiver.*.sdc``
     - ``grade/flow/lane_receiver/``

The locked limits differ from release 1.1's in the two functional periods and
in the SRAM power for the drop analysis, and in nothing else.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The lane period stays exactly twice the core period, so every rule of the lane
section that counts core cycles holds as it stands, and each of its times
scales by 833/1,000. An entry can be read at the earliest 1,666 ps after its
write edge, the overtake flag rises at a lag of 10 ns, an unread entry is
overwritten at 13.3 ns, the last lane's margin against empty is 2.5 ns, and the
skew tolerance is one entry (1,666 ps). The minimum marker period stays 5
entries.

The slacks quoted below are run r19's sign-off of release 1.1 at SS in
``func`` and its measurement pages. Every time left inside the block is the
period less the setup uncertainty less the external delay, counted from the
mean clock arrival at the registers, as in the constraints section.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Budget
     - 4.0 GS/s
     - 4.8 GS/s
     - Reason
   * - ``core_clk`` period
     - 1,000 ps
     - 833 ps
     - A quarter of the sample rate, 4.8 GS/s / 4 = 1.2 GHz.
   * - ``lane_clkN`` period
     - 2,000 ps
     - 1,666 ps
     - Twice the core period, 600 MHz, as each sub-ADC delivers two samples
       per cycle.
   * - Setup uncertainty
     - 30 ps core, 60 ps lane
     - the same
     - Clock jitter and margin do not shrink with the period. The 30 ps is
       3.6% of the grade's cycle against 3.0% before.
   * - Hold uncertainty
     - 8 ps
     - 8 ps
     - The hold check does not depend on the period. The grade's lower
       thresholds and its own placement do change the hold paths, so hold
       at FF is judged in both modes on the grade's layout.
   * - Scan shift period
     - 10,000 ps on every clock
     - the same
     - The tester's shift rate is unchanged.
   * - Lane input window at the pin
     - 200 to 900 ps after ``lane_clkN``
     - the same
     - The sub-ADC's clock-to-data delay is unchanged. The capture register
       has 1,666 - 900 - 60 = 706 ps for setup (1,040 ps before), plus the
       lane clock's insertion at it (122 ps to 136 ps at SS in run r19). The
       hold side, 200 ps less that insertion and the hold time, is
       unchanged.
   * - ``out_`` output delay
     - 450 ps
     - the same
     - The down-converter's input path does not get faster. The output
       register row keeps 833 - 30 - 450 = 353 ps to the pins (520 ps
       before).
   * - ``cfg_`` input and output delay
     - 500 ps
     - the same
     - The host's paths do not get faster. 833 - 30 - 500 = 303 ps is left
       inside (470 ps before).
   * - Top scan ports in ``func``
     - 500 ps
     - the same
     - As the ``cfg_`` ports, 303 ps inside. In ``shift`` the 2,000 ps of
       10 ns stay.
   * - Port registers from the mean arrival
     - 50 ps
     - 42 ps
     - The sign-off holds registers on port paths within 5% of the period of
       the mean arrival, 0.05 x 833 = 41.7 ps. This bounds useful skew at the
       ``out_`` and ``cfg_`` registers.
   * - Lane partition, core-side inputs
     - 500 ps
     - the same
     - 833 - 30 - 500 = 303 ps inside, see below.
   * - Lane partition, core-side outputs
     - 700 ps
     - 650 ps
     - 833 - 30 - 650 = 153 ps inside, see below.
   * - Lane partition, ``scan_out_core`` in ``func``
     - 700 ps
     - the same
     - 833 - 30 - 700 = 103 ps inside, for a scan flop beside the port.
   * - Lane partition, ``scan_in_core`` in ``func``
     - 600 ps
     - the same
     - 203 ps inside for a buffer and a scan input. Run r19 has +258.1 ps,
       which becomes +91 ps at the grade.
   * - ``core_rst_n`` bound
     - 1,000 ps
     - 833 ps
     - One core cycle, so that the port gates drop ``cfg_in_ready``,
       ``cfg_out_valid`` and ``out_valid`` within the cycle in which
       ``core_rst_n`` falls. 5,000 ps in ``shift``, unchanged.
   * - ``lane_rst_nN`` bound
     - 1,000 ps
     - 833 ps
     - One core cycle, at both levels. 5,000 ps in ``shift``, unchanged.
   * - Gray pointer bound
     - 800 ps
     - 800 ps
     - A requirement. It is still below the core period, so the bits of a
       pointer reach their first stages within one core cycle of each other
       and the synchronized pointer is at most one count old. The margin
       below the cycle falls from 200 ps to 33 ps, against a worst pointer
       delay of 153.8 ps at SS in run r19.
   * - Gray pointer spread
     - 250 ps
     - 250 ps
     - A requirement, well inside one cycle of either clock.
   * - Status bits (``overtaken``, lane reset state) and ``aligned``
     - 800 ps
     - 800 ps
     - Below one core cycle, so the latencies in cycles of the lane section
       hold. ``aligned`` counts its input delay in the bound, as before.
   * - Buffer entries to the core
     - 1,000 ps
     - 833 ps
     - One core cycle, see below.
   * - Clock skew and insertion delay
     - 80 ps, 350 ps
     - the same
     - Requirements. Port budgets count from the mean arrival, and the
       insertion delay does not shorten them.
   * - SLVT share
     - 28% of cells
     - the same
     - A requirement.
   * - Static drop
     - 2.5% top, 0.5% partition
     - the same
     - The requirement's 3% per rail, shared as before.
   * - SRAM power for the drop analysis
     - 1.5 mW
     - 1.8 mW
     - The energy of an access is unchanged and the accesses per second
       follow ``core_clk``, 1.5 x 1,000/833 = 1.80 mW.
   * - Latency
     - 13 and 14 cycles from the read edge, 22 to 23 pin to pin
     - the same in cycles
     - Fixed by the alignment of several converters.
   * - Throughput
     - 4 samples per cycle
     - the same
     - 4 x 1.2 GHz = 4.8 GS/s.

The core-side ports of the lane partition meet registers of the top, and the
two levels share one core cycle of 803 ps on each such path, as in release
1.1. The inputs keep 500 ps, which leaves 303 ps inside the partition. The
outputs move from 700 ps to 650 ps, which leaves 153 ps inside. An output path
of the partition is a flop, an inverter and a port buffer, 87 ps in SLVT, and
its flop's leaf can be 9 ps after the mean arrival. With 700 ps the partition
met its own sign-off with 6 ps to spare, but the hand-off read-back, which
names its reference register in a session of one corner, found the
``read_entry`` paths 2 ps short (run r21). The top's side of these paths is
timed with the partition's own Liberty view, which gives the real delays and
not the budget, and flat timing across both levels (``make checks``,
``check-flat``) judges the sum on every such path.

An entry of the elastic buffer is read at the earliest two core cycles after its
write edge, 1,666 ps, and the pointer bit that qualifies the read can reach its
synchronizer almost at once. The entry must therefore be at the read register
by then, less the register's setup (31 ps, ``SDFHx1`` at SS) and the 30 ps of
uncertainty, about 1,605 ps after the write (1,939 ps at 4.0 GS/s). The bound
of one core cycle leaves 772 ps below that limit, and it covers a difference of
up to the 350 ps insertion target between the lane clock at the entry and the
core clock at the read register. In run r19 the entry words take 449 ps (worst
slack +551.4 ps against 1,000 ps), which leaves 384 ps against 833 ps.

Lane partition outline and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's lane partition keeps release 1.1's outline and has every signal
pin where release 1.1 has it. The top places the converter's pins beside the
partition's own, so the block's pins stay in place only if the partition's do.
``grade/flow/lane_receiver/floorplan.tcl`` therefore reads the width, the
height and each pin's layer and shape from release 1.1's committed abstract,
``views/lane_receiver.lef``, which make passes in ``LANE_PIN_PLAN``. It stops
when the abstract and the netlist differ in their number of pins, or when the
cells would fill more than 55% of the rows. The grade's lane abstract then
equals release 1.1's byte for byte. ``make handoff`` runs
``grade-handoff-views``, which writes the grade's hand-off views and fails
unless the LEF of both levels equals release 1.1's.

The worst stage and how it comes down
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's worst flat setup path (``make checks`` in run r19) runs from bit
377 of the coefficient register into a partial-product register of channel
3's skew-scale multiplier, the first stage of a split multiplier, with
+23.0 ps at 1,000 ps. It takes 1,000 - 30 - 23 = 947 ps of clock-to-output,
logic, wire, setup and derate. At 833 ps with the same 30 ps of uncertainty
803 ps remain, so the stage must lose 144 ps, 15% of its delay. No pipeline
stage may be added, because the latency in cycles is fixed.

Every path loses 167 ps of slack at the grade. The table counts the top's
endpoints that have less than that in run r19's sign-off at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints below 167 ps
     - Worst slack at 1,000 ps
     - Worst slack at 833 ps, unchanged
   * - Product first stages (partial-product registers)
     - 1,171
     - +32.1 ps
     - -134.9 ps
   * - Correction sums, Horner steps and other correction stages
     - 359
     - +33.8 ps
     - -133.2 ps
   * - Estimator steps, correlator, divider and filter
     - 447
     - +37.9 ps
     - -129.1 ps
   * - Coefficient accumulators
     - 302
     - +115.7 ps
     - -51.3 ps
   * - Ports (``cfg_in_valid`` worst, then ``scan_out[15]``)
     - 29
     - +128.3 ps
     - -38.7 ps
   * - Packet handler to the coefficient store and tap registers
     - 19
     - +148.7 ps
     - -18.3 ps

The sign-off times the top with the partitions' views, and its worst slack
(+32.1 ps) is above the flat figure. Stages come down by these means, in
order of cost:

#. LVT at synthesis. Synthesis takes LVT and RVT, as for release 1.1, and
   uses LVT where a stage needs it. The kit's SS Liberty gives LVT cells 19%
   to 26% less delay than RVT at 40 ps input slew and 2.88 fF (see the table
   below), more than the 15% needed. At the trial's placement the top is
   45.0% LVT, against 30.4% for release 1.1 (run r20).
#. SLVT on the worst cones in timing repair, within the 28% share. SLVT cells
   have 15% to 20% less delay than LVT. Run r19's top is 10.1% SLVT, which
   leaves 18 points, about 13,900 cells at its count.
#. Placement and the clock tree, from release 1.1's floorplan and tree
   settings. The worst path carries the registered coefficient bus from the
   northwest quadrant to the farthest channel, and the length of that bus
   sets much of the stage. No useful skew is planned. Any skew stays within
   the 80 ps target, and at the registers on the ``out_`` and ``cfg_`` paths
   within 42 ps of their mean arrival.

Retiming across the register between the two stages of a product, and
narrower slices (a smaller ``SLICE_WIDTH``), would change the register set and
with it the length and polarity of the scan chains. The trial showed that
neither is needed, and the grade uses neither.

.. list-table::
   :header-rows: 1

   * - Cell at SS
     - RVT
     - LVT
     - SLVT
     - LVT / RVT
     - SLVT / LVT
   * - ``INVx1``
     - 36.9 ps
     - 29.8 ps
     - 25.0 ps
     - 0.81
     - 0.84
   * - ``NAND2xp5``
     - 48.5 ps
     - 39.4 ps
     - 33.6 ps
     - 0.81
     - 0.85
   * - ``XOR2xp5``
     - 71.0 ps
     - 53.6 ps
     - 43.0 ps
     - 0.76
     - 0.80
   * - ``FAx1``
     - 133.2 ps
     - 98.7 ps
     - 79.4 ps
     - 0.74
     - 0.80
   * - ``SDFHx1``, clock to ``QN``
     - 105.6 ps
     - 77.5 ps
     - 62.1 ps
     - 0.73
     - 0.80

The delays are the worst arc of each cell in the kit's SS Liberty
(``asap7sc7p5t_*_SS``), read at 40 ps input slew and 2.88 fF.

The coefficient accumulator stays a one-cycle 24-bit saturating add of a
shifted step, with nothing else in its loop. Its worst path has +115.7 ps in
run r19 and takes 854 ps. It must lose 51 ps (6%), which LVT alone gives.
SRAM read data stays registered next to the macro pins. The SRAMs'
clock-to-output delay at SS is 319 ps to 345 ps on the scaled views, 380 ps
with the 10% derate. That leaves about 390 ps for the wire across the pin
channel once the read register's setup is taken off. In run r19 the worst SRAM
read path has +536.9 ps, which becomes +370 ps at the grade (an estimate, as
every SRAM figure).

The ports need their own care, because their external delays are locked.
``cfg_in_valid`` into the packet handler's decode takes 342 ps in run r19 and
must come down to 303 ps. ``scan_out[15]`` in ``func`` (+159.6 ps) would miss
by 7 ps, and the gated ``cfg_in_ready`` and ``cfg_out_valid`` (+177.2 ps) keep
10 ps. Their output buffers and wires are repaired with the datapath. At the
trial's placement every port path meets the grade, the worst with +41.5 ps
(run r20).

Trial
^^^^^

The trial, run r20, synthesized and placed both levels at the grade's clocks
from release 1.1's sources with no patch, with release 1.1's flow settings and
with LVT and RVT at synthesis. The slack of each class of paths at the top's
placement comes from ``scripts/path_classes.tcl`` at SS, with wires estimated
from placement and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Class at the top
     - Worst slack at placement
     - Failing endpoints
   * - Polynomial
     - -324.1 ps
     - 24
   * - Estimator products
     - -59.9 ps
     - 18
   * - Skew filter
     - +5.8 ps
     - 0
   * - Accumulators
     - +16.5 ps
     - 0
   * - Estimator, other
     - +17.2 ps
     - 0
   * - Offset and gain
     - +20.3 ps
     - 0
   * - Ports
     - +41.5 ps
     - 0
   * - SRAM reads, lane side, configuration
     - above +50 ps
     - 0

The misses are single cones. All 24 failing polynomial endpoints hang on one
slice of the cube products, whose worst path runs through an RVT full adder
(``FAx1``, which has one size only) that drives 6.4 fF with a 300 ps edge.
Placement repairs without SLVT, and the repair after the clock tree, which
may take SLVT, closes both classes.

.. list-table::
   :header-rows: 1

   * - Top
     - Cells
     - RVT, LVT, SLVT
     - Setup WNS at SS
     - Hold WNS at FF
   * - Placement (run r20)
     - 77,747
     - 55.0%, 45.0%, 0%
     - -324.1 ps
     - not reported
   * - ECO stage, extracted (run r20)
     - 80,096
     - 55.5%, 25.8%, 18.6%
     - +18.2 ps
     - +5.0 ps
   * - Sign-off at the working build (run r21)
     - 78,828
     - 23.30% SLVT (RVT and LVT not counted)
     - +26.3 ps
     - +6.1 ps

Release 1.1's top was 69.6% RVT and 30.4% LVT at placement and 10.1% SLVT
after repair, so the grade's 18.6% SLVT stays within the 28% share. Barring
RVT cells or the full adder at synthesis still left one or two slices of a
product with a large miss, and barring the full adder cost 17% to 21% more
cells and 6 points of utilization, so synthesis keeps release 1.1's setting.
The lane partition has 797 cells after synthesis, and its trial layout ended
at +4.7 ps of setup and +16.1 ps of hold at its own sign-off corners.

Synchronizers
~~~~~~~~~~~~~

A synchronizer's settling time is the time that its first stage has to
resolve. It runs from the first stage's clock edge to the second stage's setup
deadline, less the first stage's clock-to-output delay and the path between
the stages. The sign-off times that path as an ordinary path of one clock, so
its setup slack at SS, with the 5% derate and the setup uncertainty, is the
settling time. Every ``sync_cell`` stage becomes ``SDFHx1`` at the scan swap
(``SDFHx2`` where repair sized it up). Since the scan flip-flop gives only
``QN``, an inverter stands between the stages. The two flip-flops of each
``reset_sync`` are ``DFFASRHQNx1``, and the path to the second also passes
its scan multiplexer (``AO22x1``).

The column for 4.0 GS/s is the setup slack of each stage-one to stage-two
path in run r19's sign-off at SS, the worst bit where a synchronizer has
several. The estimate for the grade takes away the period change, 167 ps on
``core_clk`` and 334 ps on the lane clocks, since the path between the stages
does not depend on the period. ``make check-sync``
(``scripts/sync_settling.tcl``) measures all 49 stage-one to stage-two paths
on the flat layout at each corner, and the last column takes its figures for
the grade's own layout.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Level
     - Clock
     - Bits
     - Carries
     - Settling, 4.0 GS/s (r19)
     - Settling, 4.8 GS/s, estimate
     - Settling, 4.8 GS/s, layout
   * - ``u_write_pointer_sync``
     - lane partition
     - ``core_clk``
     - 4
     - write pointer, Gray
     - 817 ps
     - 650 ps
     - 643.1 ps
   * - ``u_overflow_sync``
     - lane partition
     - ``core_clk``
     - 1
     - overtake flag, to ``overflow``
     - 803 ps
     - 636 ps
     - 661.2 ps
   * - ``u_lane_reset_sync``
     - lane partition
     - ``core_clk``
     - 1
     - lane reset state, to ``lane_in_reset``
     - 823 ps
     - 656 ps
     - 655.2 ps
   * - ``u_core_reset``
     - top
     - ``core_clk``
     - 1
     - release of ``core_rst_n``
     - 786 ps
     - 619 ps
     - 613.7 ps
   * - ``u_read_pointer_sync``
     - lane partition
     - ``lane_clk``
     - 4
     - read pointer, Gray
     - 1,767 ps
     - 1,433 ps
     - 1,429.0 ps
   * - ``u_aligned_sync``
     - lane partition
     - ``lane_clk``
     - 1
     - ``aligned``
     - 1,760 ps
     - 1,426 ps
     - 1,453.9 ps
   * - ``u_lane_reset``
     - lane partition
     - ``lane_clk``
     - 1
     - release of ``lane_rst_n``
     - 1,757 ps
     - 1,423 ps
     - 1,425.4 ps

Each lane partition holds one of each of its six, and the block has 25
synchronizers. The kit's Liberty gives nearly the same figures. A
``sync_cell`` path takes 152.4 ps (``SDFHx1`` clock to ``QN`` 93.8 ps and
``INVx1`` 27.8 ps, both with the 5% derate, and a setup of 30.8 ps), which
leaves 818 ps and 651 ps on ``core_clk`` and 1,788 ps and 1,454 ps on a lane
clock. A ``reset_sync`` path takes 203.9 ps (``DFFASRHQNx1`` 103.5 ps,
``INVx1`` 27.8 ps and ``AO22x1`` 49.7 ps with the derate, and a setup of
22.9 ps), which leaves 766 ps and 599 ps on ``core_clk`` and 1,736 ps and
1,402 ps on a lane clock. These are read from the kit's RVT SS Liberty at
40 ps clock slew and 1 fF of wire on each net. The layout's figures differ by
up to 30 ps through its wires and clock paths.

At the grade each core-side synchronizer loses 167 ps (20%) of settling time
and each lane-side one 334 ps, while the clock and the rate of changes at its
input both rise by a fifth. The kit gives no metastability time constant for
its flip-flops, so no failure rate is computed, and no least settling time can
be derived from one. The failure rate therefore stays open. The settling times
are stated here and measured on the layout. The grade's clock trees are built
with release 1.1's settings, and no useful skew is planned, so no stage gives
up settling time to a skewed clock on purpose.

Pin-to-pin latency is counted in whole core cycles, and the requirement bounds
its spread over restarts, one cycle, and not its value. The count of 22 to 23
cycles holds while every write-pointer bit reaches its first synchronizer
stage within one core cycle, counted from the lane clock's arrival at
``write_gray`` to the core clock's arrival at the stage, with the stage's
setup. The 800 ps Gray bound leaves out both clock arrivals and does not ensure
this at 833 ps. With run r19's arrivals a path at the bound reaches the stage
773 ps after the core edge, 60 ps inside the cycle, and a longer clock tree can
take it past. In run r19 the worst write-pointer bit took 153.8 ps at SS.
``make check-gray`` prints each bit's arrival against its capture clock
(``GRAY_BIT`` lines), but no limit holds it yet. ``make restart`` covers a
synchronizer that resolves one cycle late, and not a longer crossing delay.

Testbench period
~~~~~~~~~~~~~~~~

The grade's workload runs at the grade's periods, so that the sign-off's power
and drop count the grade's activity. Run at release 1.1's periods, the timer
would count logic power about 17% low. The sign-off adds
``+period_ns=0.833``, the period of the configuration's first clock, after
the configuration's own plusargs, and each run entry gives the lane period as
``+lane_period_ns=1.666``. The testbench runs both exactly, at a precision of
1 fs. The project's own simulations in the grade's copy (the bench runs,
``make grade-latency`` and ``make grade-restart``) take the same periods from
``GRADE_BENCH_PERIOD_NS=0.833``.

Up to release 1.3 the testbench rounded the half period to whole picoseconds
and ran at 834 ps and 1,668 ps. It drew a lane reset's fall from 1 to 999 ps
after a core edge, which assumes a 1 ns period, so at an earlier setting of
832 ps a draw put lane 3's reset on a core edge and the bench counted that
edge as the first of its fifteen while the synchronizer sampled the reset at
the next one. The testbench of release 1.3.1 draws its reset instants between
core edges, places the cases on an edge on purpose, and accepts the two edges
that the interface allows (``doc/plan/verification.rst``, periods and reset
edges).

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The estimate starts from run r19's sign-off power of release 1.1 at TT,
67.08 mW, split by the sign-off's instance report. The sign-off's power adds
``power.macro_mw`` of the limits for each SRAM (1.5 mW in release 1.1, 1.8 mW
at the grade) to the power of the SRAM's own scaled view, and the drop
analysis takes that figure. The block's power below counts each SRAM by the
fixed figure alone, the specification's assumption for an active SRAM, so it
is the lower of the two readings. Run r21 gives 80.69 mW by the sign-off, of
which the six SRAM views take 20.18 mW, so 60.51 mW with each SRAM at 1.8 mW.
Dynamic power scales with the clock by 1,000/833 = 1.20, and leakage does not.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (r19)
     - 4.8 GS/s estimate
     - Scaling
   * - Standard cells, internal and switching
     - 39.34 mW
     - 47.23 mW
     - with the clock
   * - Leakage of the standard cells
     - 0.09 mW
     - 0.09 mW to 0.24 mW
     - with the threshold mix
   * - Lane partitions, 4 copies
     - 1.70 mW
     - 2.04 mW
     - with the clock
   * - SRAMs, fixed figure, 6 macros (estimate)
     - 9.00 mW
     - 10.80 mW
     - 1.5 mW to 1.8 mW each
   * - Block power (estimate)
     - 50.13 mW
     - 60.2 mW to 60.3 mW
     -
   * - SRAMs by their views, internal and switching (estimate)
     - 16.18 mW
     - 19.43 mW
     - with the clock, in the sign-off's figure only
   * - Leakage of the SRAMs (estimate)
     - 0.77 mW
     - 0.77 mW
     - none, in the sign-off's figure only
   * - Sign-off power, taken by the drop analysis (estimate)
     - 67.08 mW
     - 80.4 mW to 80.5 mW
     -

At 834 ps the workload counts the activity of the cells and the partitions
0.12% low, about 0.06 mW.

Each step down in threshold multiplies a cell's leakage by seven to ten.
``INVx1`` at TT leaks 25.6 pW in RVT, 251.5 pW in LVT and 2,552 pW in SLVT, the
mean over its input states in the kit's TT Liberty. In run r19's top the
average cell leaks 0.13 nW in RVT, 1.10 nW in LVT and 7.99 nW in SLVT. The
costliest mix that the grade may reach, no RVT and SLVT at its 28% limit, gives
77,884 x (0.72 x 1.10 + 0.28 x 7.99) nW = 0.24 mW, and the mix at the end of
the trial (run r20) gives about 0.15 mW. The thresholds thus add at most
0.15 mW, 0.25% of the block's power. The estimate leaves out the dynamic power
of the cells that repair upsizes or adds (80,096 cells at the end of the trial,
against 77,884 in run r19). The grade's sign-off, run r21, measures it.

The static drop follows the sign-off's current. The top's worst drop, 1.22%
(8.6 mV) in run r19, becomes about 1.47% (10.3 mV) against its 2.5% share, and
the lane partition's 0.13% becomes about 0.16% against its 0.5% share. Both
rest on the SRAMs' typical-only views and are estimates.

What stays
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Property
     - Value
     - Checked by
   * - Function
     - release 1.1's RTL, with no patch of the grade
     - release 1.1's testbench in the grade's copy at 834 ps, as the
       sign-off runs it, and the sign-off's ``rtl`` and ``equiv`` checks of
       both grade configurations
   * - Ports, their edges and order
     - as release 1.1, from the same floorplan script
     - ``make grade-check-floorplan`` (pin edges and layers), and ``make
       handoff`` (``grade-handoff-views``), which fails unless the LEF of the
       top equals release 1.1's
   * - Outline and die area
     - 205.74 um box less a 102.87 um notch, 42,329 um2
     - the grade's ``die_area_um2`` goal, ``make grade-check-floorplan`` and
       ``grade-handoff-views``
   * - Lane partition outline and pins
     - release 1.1's abstract, read by the grade's lane floorplan script
     - the floorplan script, which stops on a differing pin count, and
       ``grade-handoff-views``, which fails unless the partition's LEF equals
       release 1.1's
   * - Macros and their places
     - six SRAMs and four lane partitions, as release 1.1
     - ``make grade-check-floorplan`` (count, orientation, channels)
   * - Scan chains
     - 16 chains on the same ports and domains, chains 0 to 3 in the lanes,
       with release 1.1's lengths, because the RTL and the register set are
       release 1.1's and the core strips are cut by count
     - the sign-off's ``structure`` and ``equiv`` checks (the register set),
       ``make grade-checks`` (``check-scan``, shift through every chain) and
       ``make grade-check-floorplan`` (every scan flip-flop on a chain)
   * - Latency
     - 13 and 14 cycles from the read edge, 22 to 23 pin to pin, spread at
       most one cycle over 16 restarts
     - ``make grade-latency``, the testbench's ``restarts`` run at 834 ps and
       ``make grade-restart``
   * - Throughput
     - 4 samples per core cycle
     - the grade's ``bench_samples_per_cycle`` goal

The chains' members follow the grade's placement, so the grade's scan
patterns are made from the grade's netlist.

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 must stay buildable exactly as run r19 built them. The
grade therefore keeps its own constraints, flow settings and lane views under
``grade/`` and changes no file that either release reads. The one exception is
a change that the grade cannot avoid in a shared file, such as the Makefile
that holds the grade's own targets. Such a change is allowed only when the
release build shows both releases' databases, netlists and hand-off views
identical to those of run r19. A check on a release's database alone is not
enough, because a shared script that writes the lane partition's views can
change what release 1.0's top and release 1.1's ECO read while the
partition's database stays the same.

``make signoff`` ends with ``release-compare``, which runs
``scripts/release_digests.py`` against ``runs/r19_digests.txt``. The list holds
a digest of each of run r19's 81 outputs of both releases: the synthesized and
final netlists, DEF, database and GDS of each level, the lane views and every
hand-off view. A GDS is compared without the dates that its writer stores, and
every other file byte for byte. Any file that differs, is missing or is new
fails. Two builds made hours apart, run r19's kept build and the working
build, give the same digest for all 81 files, so the flow's databases, DEF and
SPEF do not change from one run to the next.
