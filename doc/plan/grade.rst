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
     - Hold does not depend on the period.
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
     - 400 ps
     - Moved, see below. 833 - 30 - 400 = 403 ps inside.
   * - Lane partition, core-side outputs and ``scan_out_core``
     - 700 ps
     - 550 ps
     - Moved, see below. 833 - 30 - 550 = 253 ps inside.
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
two levels share one core cycle of 803 ps on each such path. Kept at 500 ps and
700 ps, the split would leave 303 ps and 103 ps inside the partition. In run
r19 the inputs' worst inner path, from ``align_flush`` into the read pointer
logic, has +117.1 ps of 470 ps and so takes 353 ps. The outputs leave a read
register through an inverter and an output buffer, and the worst
(``read_entry[6]``, the partition's worst setup path) has +78.7 ps of 270 ps
and takes 191 ps. Both would miss, by 50 ps and 88 ps. The grade gives the
partition 403 ps for the inputs and 253 ps for the outputs, which leaves about
50 ps and 62 ps on today's paths. The top keeps 400 ps to the partition pins
from the release, flush and alignment registers beside the lanes and from the
reset synchronizer, and 550 ps from the partition pins to the deskew's
transport registers (500 ps and 700 ps before). Flat timing of the trial shows
whether the top's side fits. Note that
``grade/constraints/lane_receiver.func.sdc`` and ``.shift.sdc`` must carry this
split, and the lane views in ``grade/views/`` must be written again from the
grade's partition.

An entry of the elastic buffer is read at the earliest two core cycles after its
write edge, 1,666 ps, and the pointer bit that qualifies the read can reach its
synchronizer almost at once. The entry must therefore be at the read register
by then, less the register's setup (31 ps, ``SDFHx1`` at SS) and the 30 ps of
uncertainty, about 1,605 ps after the write (1,939 ps at 4.0 GS/s). The bound
of one core cycle leaves 772 ps below that limit, and it covers a difference of
up to the 350 ps insertion target between the lane clock at the entry and the
core clock at the read register. In run r19 the entry words take 449 ps (worst
slack +551.4 ps against 1,000 ps), which leaves 384 ps against 833 ps.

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

#. LVT for the datapath at synthesis. The kit's SS Liberty gives LVT cells
   19% to 26% less delay than RVT at 40 ps input slew and 2.88 fF (see the
   table below), more than the 15% needed. The top was 71.0% RVT in run r19
   (55,311 of 77,884 cells), and most stages still have this step open.
#. SLVT on the worst cones in timing repair, within the 28% share. SLVT cells
   have 15% to 20% less delay than LVT. Run r19's top is 10.1% SLVT, which
   leaves 18 points, about 13,900 cells at its count.
#. Retiming between the two stages of a product. ``split_multiplier``
   registers one partial product per slice of ``b`` and adds the slices and
   the addend in its second stage, and synthesis may move logic across that
   register. The stage count stays. Because the registers no longer match the
   RTL one for one, each retimed module is listed as retimed in the grade's
   sign-off configuration.
#. Narrower slices (a smaller ``SLICE_WIDTH``) in a product whose second stage
   has room, so that the first stage multiplies by a shorter digit. This is an
   RTL patch in ``grade/patches/`` and adds no stage.
#. Placement and the clock tree. The worst path carries the registered
   coefficient bus from the northwest quadrant to the farthest channel, and
   the length of that bus sets much of the stage. Useful skew stays within the
   80 ps skew target, and at the registers on the ``out_`` and ``cfg_`` paths
   within 42 ps of their mean arrival.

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
10 ps. Their output buffers and wires are repaired with the datapath.

Trial
^^^^^

The figures below are filled from the grade's trial, run r20
(``runs/r20_grade_trial.rst``), at placement.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack at placement
     - Cells
     - Threshold mix (RVT, LVT, SLVT)
   * - Product first stages
     - see r20
     - see r20
     - see r20
   * - Correction and estimator sums
     - see r20
     - see r20
     - see r20
   * - Coefficient accumulators
     - see r20
     - see r20
     - see r20
   * - Top ports
     - see r20
     - see r20
     - see r20
   * - Lane partition, core-side ports
     - see r20
     - see r20
     - see r20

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
several. The column for the grade takes away the period change, 167 ps on
``core_clk`` and 334 ps on the lane clocks, since the path between the stages
does not depend on the period. The grade's own layout replaces these figures
in its sign-off.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Level
     - Clock
     - Bits
     - Carries
     - Settling, 4.0 GS/s
     - Settling, 4.8 GS/s
   * - ``u_write_pointer_sync``
     - lane partition
     - ``core_clk``
     - 4
     - write pointer, Gray
     - 817 ps
     - 650 ps
   * - ``u_overflow_sync``
     - lane partition
     - ``core_clk``
     - 1
     - overtake flag, to ``overflow``
     - 803 ps
     - 636 ps
   * - ``u_lane_reset_sync``
     - lane partition
     - ``core_clk``
     - 1
     - lane reset state, to ``lane_in_reset``
     - 823 ps
     - 656 ps
   * - ``u_core_reset``
     - top
     - ``core_clk``
     - 1
     - release of ``core_rst_n``
     - 786 ps
     - 619 ps
   * - ``u_read_pointer_sync``
     - lane partition
     - ``lane_clk``
     - 4
     - read pointer, Gray
     - 1,767 ps
     - 1,433 ps
   * - ``u_aligned_sync``
     - lane partition
     - ``lane_clk``
     - 1
     - ``aligned``
     - 1,760 ps
     - 1,426 ps
   * - ``u_lane_reset``
     - lane partition
     - ``lane_clk``
     - 1
     - release of ``lane_rst_n``
     - 1,757 ps
     - 1,423 ps

Each lane partition holds one of each of its six, and the block has 25
synchronizers. The kit's Liberty gives nearly the same figures. A
``sync_cell`` path takes 158 ps (``SDFHx1`` clock to ``QN`` 93.8 ps and
``INVx1`` 27.8 ps, both with the 5% derate, and a setup of 30.8 ps), which
leaves 812 ps and 645 ps on ``core_clk`` and 1,782 ps and 1,448 ps on a lane
clock. A ``reset_sync`` path takes 213 ps (``DFFASRHQNx1`` 103.5 ps,
``INVx1`` 27.8 ps and ``AO22x1`` 49.7 ps with the derate, and a setup of
22.9 ps), which leaves 757 ps and 590 ps on ``core_clk`` and 1,727 ps and
1,393 ps on a lane clock. These are read from the kit's RVT SS Liberty at
40 ps clock slew and 1 fF of wire on each net. The layout's figures differ by
up to 30 ps through its wires and clock paths.

The kit gives no metastability time constant for its flip-flops, and no
failure rate is derived here. The settling time is the figure to compare.
At the grade each core-side synchronizer loses 167 ps (20%) and each lane-side
one 334 ps, while the clock and the rate of changes at its input both rise by
a fifth.

Pin-to-pin latency is counted in whole core cycles. At 833 ps a fixed crossing
delay of up to about 1.2 ns (the 800 ps Gray bound plus insertion delay) is a
larger part of a cycle than at 1,000 ps, so on silicon the count can differ by
one cycle from the simulation, in which the crossings have no delay. The
requirement bounds the spread of the count over restarts, one cycle, and not
its value. ``make restart`` covers a synchronizer that resolves one cycle late.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The grade's workload runs at the testbench's periods of the grade, so that the
sign-off's power and drop count the grade's activity. The grade's sign-off
configurations run the testbench with ``+period_ns=0.832``. The testbench
rounds the half period to whole picoseconds, so 0.832 gives 832 ps on
``core_clk`` and 1,664 ps on the lane clocks, the nearest periods at or below
the grade's, and activity is never counted low (0.833 would give 834 ps).
Run at release 1.1's periods, the timer would count logic power about 17% low.

The estimate starts from run r19's sign-off power of release 1.1 at TT,
67.08 mW, split by the sign-off's own report. Dynamic power scales with the
clock by 1,000/833 = 1.20. Leakage does not.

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
   * - SRAMs by their views, internal and switching (estimate)
     - 16.18 mW
     - 19.43 mW
     - with the clock
   * - SRAMs, fixed figure, 6 macros (estimate)
     - 9.00 mW
     - 10.80 mW
     - 1.5 mW to 1.8 mW each
   * - Lane partitions, 4 copies
     - 1.70 mW
     - 2.04 mW
     - with the clock
   * - Leakage of the SRAMs (estimate)
     - 0.77 mW
     - 0.77 mW
     - none
   * - Leakage of the standard cells
     - 0.09 mW
     - 0.09 mW to 0.24 mW
     - with the threshold mix
   * - Total (estimate)
     - 67.08 mW
     - 80.4 mW to 80.5 mW
     -

Each step down in threshold multiplies a cell's leakage by seven to ten.
``INVx1`` at TT leaks 25.6 pW in RVT, 251.5 pW in LVT and 2,552 pW in SLVT, the
mean over its input states in the kit's TT Liberty. In run r19's top the
average cell leaks 0.13 nW in RVT, 1.10 nW in LVT and 7.99 nW in SLVT. The
costliest mix that the grade may reach, no RVT and SLVT at its 28% limit, gives
77,884 x (0.72 x 1.10 + 0.28 x 7.99) nW = 0.24 mW. The thresholds thus add at
most 0.15 mW, 0.2% of the block's power. The estimate leaves out the dynamic
power of cells that repair upsizes or adds. The trial gives it.

The static drop follows the current. The top's worst drop, 1.22% (8.6 mV) in
run r19, becomes about 1.47% (10.3 mV) against its 2.5% share, and the lane
partition's 0.13% becomes about 0.16% against its 0.5% share. Both rest on
the SRAMs' typical-only views and are estimates.

What stays
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Property
     - Value
     - Checked by
   * - Function
     - release 1.1's RTL with the grade's patches, which change no value at a
       port or register that the interface specifies
     - release 1.1's testbench in the grade's copy with ``+period_ns=0.832``,
       and the sign-off's ``rtl`` and ``equiv`` checks of the grade's
       configurations, with retimed modules listed
   * - Ports, their edges and order
     - as release 1.1, from the same floorplan script
     - ``make grade-check-floorplan`` (pin edges and layers), and the grade's
       LEF of the top compared byte for byte with release 1.1's
   * - Outline and die area
     - 205.74 um box less a 102.87 um notch, 42,329 um2
     - the grade's ``die_area_um2`` goal and ``make grade-check-floorplan``
   * - Macros and their places
     - six SRAMs and four lane partitions, as release 1.1
     - ``make grade-check-floorplan`` (count, orientation, channels)
   * - Scan chains
     - 16 chains on the same ports and domains, chains 0 to 3 in the lanes
     - ``make grade-checks`` (shift through every chain) and
       ``make grade-check-floorplan`` (every scan flip-flop on a chain)
   * - Latency
     - 13 and 14 cycles from the read edge, 22 to 23 pin to pin, spread at
       most one cycle over 16 restarts
     - ``make grade-latency``, the testbench's ``restarts`` run with
       ``+period_ns=0.832`` and ``make grade-restart``
   * - Throughput
     - 4 samples per core cycle
     - the grade's ``bench_samples_per_cycle`` goal

Retiming and narrower slices change the number of registers in a product. The
lengths of the core chains can therefore change, while their number, ports and
domains do not. The grade's scan patterns are made from the grade's netlist.
The latency probe follows the named registers from the read register to
``out_data`` and not the partial products between them, and a retimed product
keeps its count.

The comparison of the grade's LEF with release 1.1's is not yet a make target.
Until it is, the ports and their order rest on the floorplan check and the
unchanged floorplan script.

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 must stay buildable exactly as run r19 built them. The
grade therefore keeps its own constraints, flow settings, lane views and
patches under ``grade/`` and changes no file that either release reads. The one
exception is a change that the grade cannot avoid in a shared file, such as
the Makefile that holds the grade's own targets. Such a change is allowed only
when the release build shows both releases' databases, netlists and hand-off
views identical to those of run r19. A check on a release's database alone is
not enough, because a shared script that writes the lane partition's views can
change what release 1.0's top and release 1.1's ECO read while the partition's
database stays the same.

The release build ends with that comparison. ``scripts/release_digests.py``
computes a digest of every output of both releases (the synthesized and final
netlists, DEF, database and GDS of each level, the lane views and every
hand-off view) and compares it with ``runs/r19_digests.txt``, which lists
run r19's outputs. A GDS is compared without the dates that its writer stores.
Any file that differs, is missing or is new fails the release build.
