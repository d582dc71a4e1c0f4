Releases
========

Release 1.4.2: the busy bit and the lanes' core reset
-----------------------------------------------------

Release 1.4.2 is release 1.4.1 with two repairs. Bit 13 of the estimator
word reads 1 in every cycle of a capture or a pass, including the cycle after
a frozen block ends while the next capture runs, and a core reset of any
length raises no false lane overflow. Both are made on release 1.4.1's routed
top with 3 of its spare cells, in the metal and via layers alone: no cell is
added, removed, moved or resized, and every base layer, port, pin, the LEF,
the outline, the macros, the lane partitions, the clock tree, the scan ports
and the latency are release 1.4.1's. The RTL, testbench and specification
changes are one patch, ``eco/release_1_4_2/repairs.patch``, applied after
release 1.4.1's. The round is ``repair/round.tcl``, with its settings in
``repair/``, and the top is signed off as ``kolding_cal_4800_repair`` with
release 1.4's locked limits and its own frozen table and goals. The
specification is ``doc/plan/repair.rst``.

Release 1.4.2 is commit ``ce1cf51``. Run r38, ``make signoff RELEASE=1`` in a
fresh clone of that commit (``runs/r38_release_1_4_2.rst``), rebuilt all
seven releases, gave SIGNOFF PASS with the release bars at all nine
configurations, passed every project script and ended in ``signoff: PASS``;
the outputs of releases 1.0 to 1.4.1 equal run r35's digests. Run r36 made
the round and its ``--record`` sign-off on the working build
(``runs/r36_repair_round.rst``). The region of the repairs is drawn in
``runs/kolding_cal_4800_repair_region.png``.

What changed
~~~~~~~~~~~~

* ``status_busy`` is registered as ``capturing || capture_start || busy``,
  where ``capture_start`` is the capture control's ``begin_capture``. The
  patched interface's row of bit 13 in the estimator word gives the bit's
  delay and the cycles that it counts.
* The top ties ``core_rst_n`` of every lane partition high. A core reset
  clears the lanes' core sides through the deskew's flush, one edge after
  ``aligned`` falls, as every other loss of alignment does, so ``aligned`` at 0
  reaches each lane before its new read pointer. The lane partition, its
  views and its sign-off are unchanged.
* The testbench's ``busy_edge`` run reads the estimator word at every edge
  from T - 3 to T + 4 of frozen blocks, and is among the sign-off's bench
  runs. The ``short_resets`` run delays ``aligned`` by 300 ps inside each
  lane and gives 16 core resets of 300 ps to 2.5 ns in traffic. Its top,
  ``tests/short_resets/short_resets_tb.sv``, reaches into the lane partitions,
  which the sign-off's bench may not, so ``make repair-bench-variants`` runs
  it. That target holds both runs to release 1.4.2's RTL, which passes them,
  and to release 1.4.1's, which fails them, at 833 ps and 1 ns, and ``make
  signoff`` runs it.
* The round (``make repair-round``) takes its spares only from the 17
  clusters that release 1.4.1 uses (``spare_57_nor0``, ``spare_57_inv1``,
  ``spare_131_inv0``), changes the pins of 9 nets and reroutes them alone,
  with no router violation and no repair, legalization, placement or refill.
* The changed masks: M1 to M7 and V1 to V6. M8, M9, V7, V8 and every base
  layer are release 1.4.1's, which the sign-off's frozen check holds.
* The list of used spares holds both rounds' 37 spares
  (``repair/used_spares.txt``, held to the round's by
  ``repair-used-spares-check``), and the spare inventory and reach read it.
* The lockstep of release 1.4.2 runs against release 1.4.1 on the bench's
  runs and the clip run.

Main figures
~~~~~~~~~~~~

Release 1.4.2's figures come from run r38, its release build, and release
1.4.1's from run r34.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4.2
     - Release 1.4.1
   * - Cells added, removed, moved, resized; nets rerouted
     - 0; 18 (derived)
     - 0, 0, 0, 0; 9
     - 0, 0, 0, 0; 73 of 150
   * - Used spares, clusters left complete
     - none
     - 37 of 17 clusters; 147 of 164
     - 34 of 17 clusters; 147 of 164
   * - Setup at SS with 5% OCV, hold at FF, both modes (sign-off)
     - 0 ps
     - +12.0 ps, +4.8 ps
     - +13.0 ps, +4.8 ps
   * - Setup and hold through the used spares (the round's timing)
     - 0 ps
     - +188.5 ps, +85.9 ps
     - \-
   * - Flat setup at SS, hold at FF (functional), shift setup at SS
     - 0 ps
     - +10.9 ps, +6.3 ps, +355.5 ps
     - +11.6 ps, +6.3 ps, +355.5 ps
   * - ``core_clk`` skew and insertion at SS and FF
     - 80 ps, 350 ps
     - 36.8 ps, 23.6 ps; 252.1 ps, 148.8 ps
     - 36.8 ps, 23.6 ps; 252.1 ps, 148.8 ps
   * - Gray bus spread and delay at SS
     - 250 ps, 800 ps
     - 20.0 ps, 145.7 ps
     - 20.0 ps, 145.7 ps
   * - Synchronizer settling at SS, core and lane
     - 416.5 ps, 833 ps
     - 631.3 ps, 1,425.4 ps
     - 631.3 ps, 1,425.4 ps
   * - Elastic-buffer read to output, restarts
     - 16 cycles, exact
     - 13 and 14 cycles, exact, pin to pin 22 to 23 cycles
     - 13 and 14 cycles, exact, pin to pin 22 to 23 cycles
   * - SLVT share of the top's cells, spares counted
     - 28%
     - 8.52%
     - 8.52%
   * - Total power (estimate)
     - none
     - 72.56 mW
     - 72.56 mW
   * - Lines and branches by the design's own bench
     - 90%
     - 99.28%, 98.32%
     - 99.28%, 98.33%
   * - Mutants caught, all
     - 85%
     - 96.7%, survivor 14 listed
     - 96.7%, survivor 14 listed
   * - ``busy_edge`` and ``short_resets`` on release 1.4.1's RTL
     - fail
     - both fail, at 833 ps and 1 ns
     - \-
   * - Lockstep against release 1.4.1
     - equal
     - 11 runs equal
     - \-
   * - Spare reach to complete clusters, every cell and correction cells
     - 25 um, 15 um (release 1.4)
     - 29.16 um, 29.16 um (open)
     - 29.16 um, 29.16 um (open)

The setup slack at SS falls by 1.0 ps on the same path as in release 1.4.1,
``cfg_in_valid`` to ``u_packet_handler.slot[0]``, whose data arrival and
capture clock are unchanged to 0.1 ps. Port budgets count from the register
whose clock arrival lies nearest the mean, and the round's wires move the mean
by a fraction of a picosecond, enough to pick a register 1.0 ps later
(``runs/r36_repair_round.rst``).

Rebuilding
~~~~~~~~~~

``make signoff RELEASE=1 REPORT_RUN=NAME`` in a fresh clone beside the locked
limits rebuilds releases 1.0 to 1.4.2 and holds the outputs of releases 1.0
to 1.4.1 to run r35's digests with ``release-compare``. ``make repair-TARGET``
runs any target in release 1.4.2's copy on the round's layout, ``make
repair-round`` and ``make repair-gds`` make the repairs on release 1.4.1's
routed top, ``make repair-handoff-views`` writes its views and holds its LEF
to release 1.4.1's, and ``make repair-bench-variants`` runs the two repair
runs on both releases' RTL.

Release 1.4.1: the output clipped flag, a metal-only fix
--------------------------------------------------------

Release 1.4.1 is release 1.4 with bit 14 of the status word as *output
clipped*, a sticky bit that the receiver's gain control reads when the
corrected output saturates. It is made on release 1.4's routed top with 34 of
its spare cells, in the metal and via layers alone: no cell is added,
removed, moved or resized, and every base layer, port, pin, the LEF, the
outline, the macros, the lane partitions, the clock tree, the scan ports and
the latency are release 1.4's. The fix's RTL, model, testbench and interface
specification are one patch, ``eco/release_1_4_1/output_clipped.patch``,
applied to a copy of release 1.4's sources. The round is
``clip/round.tcl``, with its settings in ``clip/``, and the top is signed off
as ``kolding_cal_4800_eco`` with release 1.4's locked limits and its own
frozen table and goals. The specification is ``doc/plan/clip.rst``.

Release 1.4.1 is commit ``d3593bd``. Run r35, ``make signoff RELEASE=1
REPORT_RUN=r35`` in a fresh clone of that commit with 6 layout threads,
rebuilt all six releases in 141 minutes, gave SIGNOFF PASS with the release
bars at all eight configurations, passed every project script on each
release, met the power target on releases 1.3, 1.4 and 1.4.1, and found all
198 outputs of releases 1.0 to 1.4 equal to run r33's digests
(``runs/r35_release_1_4_1.rst``). Its digests of all six releases are
``runs/r35_digests.txt``. Run r34 made the round and its ``--record``
sign-off on the working build (``runs/r34_clip_round.rst``), and run r35's
outputs of release 1.4.1 equal it. The region of the fix is drawn in
``runs/kolding_cal_4800_eco_region.png``.

What changed
~~~~~~~~~~~~

* Status bit 14, *output clipped*, in the patched interface specification:
  set when the final saturation of any channel limits a sample, in either
  direction, in a valid output cycle whose differentiator window and
  polynomial lag hold no sample of an invalid cycle; set at core edge N + 1
  for a clipped sample that appears on ``out_data`` after edge N; cleared by a
  read status at its sampling edge, where a clip at that edge wins; cleared by
  a core reset; kept through a lane reset. Bit 15 stays 0. The model follows
  (``model/test_model.py``, 185 checks).
* The testbench's clip run (``+test=clip``, cases a to g), now among the
  sign-off's bench runs: a clip one LSB beyond each limit on each channel,
  read one edge early and at its edge; samples at exactly 32,767 and -32,768
  and a saturated gain stage that must leave the bit clear; a clip at the
  clearing edge of a read status; restarts with a slow signal near 30,400 and
  skew coefficients of -8,000 and +8,000, and with opposite square terms on a
  sample and its lag, which pass the limit beside the invalid cycles and must
  leave the bit clear (M2); a core reset before the sampling edge of a read
  status with the bit set (M3); a clip reaching each register at the edge
  before and the first three edges of a one-edge core reset, in functional
  and test mode (M4); lane resets that keep the bit. Every other run checks
  bit 14 of every read status that its own output decides, and bit 15 at 0.
* ``tests/clip/mutants.py`` (``make clip-bench-mutants``): release 1.4's RTL
  fails the clip run and each of its seven cases alone, and 16 mutants of the
  fix fail it.
* The tap points: ``scripts/clip_taps.py`` finds and proves by SAT the nets of
  release 1.4's netlist that equal each channel's valid-and-saturation
  conditions (``clip/taps.txt``), and ``make clip-taps`` proves the table
  again before each round (M1).
* The cones (``clip/cones.v``), mapped onto the spares' LVT types: 20 gates
  and 6 flops, with one AOI22 detect a channel.
* The round (``make clip-round``): 34 spares of 17 clusters (6 flops, 20
  gates, 8 buffers as repeaters), 73 nets whose pins changed, rerouted alone,
  no router violation, with no repair, legalization, placement or refill.
* The changed masks: M1 to M7 and V1 to V6. M8, M9, V7 and V8 and every base
  layer are release 1.4's, which the sign-off's frozen check holds.
* The spare inventory takes the list of used spares (``clip/used_spares.txt``,
  written by the round, committed, and held to the round's by
  ``clip-used-spares-check``) and checks each used spare on its nets and every
  other spare on its ties. ``make clip-check-spares-bad-used`` shows it failing
  on a used spare left out of the list and on an unused spare taken off its
  tie.
* The lockstep against release 1.4 compares ``cfg_out_data`` on its transfers,
  with bit 14 of the read-status words left out, and every other output and
  SRAM pin on every edge, in the bench's runs and the clip run (M5).
* The four-state check holds bits 14 and 15 of every response known after
  reset.
* The testbench is the project's again, so ``tb/pending`` is gone, and
  ``signoff/pending`` holds ``lane-alignment-late`` with its figure.
* The floorplan check follows the scan enable's tree through inverter pairs,
  so that it traces the chains on a routed top, where repair buffers the
  enable with inverters. Release 1.4.1 has no placed database of its own, and
  its check runs on the final one.

Main figures
~~~~~~~~~~~~

Release 1.4.1's figures come from run r34, the round on the working build and
its sign-off, as measured there; run r35 repeated that layout byte for byte
and its sign-off figures. Release 1.4's come from run r33.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4.1
     - Release 1.4
   * - Cells added, removed, moved, resized; nets rerouted
     - 0; 150
     - 0, 0, 0, 0; 73
     - \-
   * - Used spares, clusters left complete
     - none
     - 34 of 17 clusters; 147 of 164
     - 164 of 164
   * - Changed masks
     - metal and vias only
     - M1 to M7, V1 to V6
     - \-
   * - Top LEF, ports, pins, outline, base layers, clock tree
     - release 1.4's
     - equal (frozen check, LEF byte for byte)
     - \-
   * - Setup at SS with 5% OCV, hold at FF, both modes (sign-off)
     - 0 ps
     - +13.0 ps, +4.8 ps
     - +12.7 ps, +5.9 ps
   * - Setup through the fix at SS, final-sum stage with the taps' load
     - 0 ps
     - +26.5 ps, +13.5 ps (the round's timing)
     - \-
   * - Flat setup at SS, hold at FF (functional), shift setup at SS
     - 0 ps
     - +11.6 ps, +6.3 ps, +355.5 ps
     - +10.5 ps, +6.3 ps
   * - ``core_clk`` skew at SS and FF, lane clocks
     - 80 ps
     - 36.8 ps, 23.6 ps, 9.5 ps
     - 36.7 ps, 23.5 ps, 9.5 ps
   * - ``core_clk`` insertion at SS and FF, lane clocks
     - 350 ps
     - 252.1 ps, 148.8 ps, up to 130.8 ps
     - 252.0 ps, 148.7 ps, up to 130.8 ps
   * - Port registers' clock from the mean
     - 41.65 ps
     - 5.9 ps
     - 5.8 ps
   * - Gray bus spread and delay at SS
     - 250 ps, 800 ps
     - 20.0 ps, 145.7 ps
     - 20.0 ps, 145.7 ps
   * - Synchronizer settling at SS, core and lane
     - 416.5 ps, 833 ps
     - 631.3 ps, 1,425.4 ps
     - 631.3 ps, 1,425.4 ps
   * - Elastic-buffer read to output, restarts
     - 16 cycles, exact
     - 13 and 14 cycles, exact, pin to pin 22 to 23 cycles
     - 13 and 14 cycles, exact, pin to pin 22 to 23 cycles
   * - Throughput, samples a cycle
     - 4
     - 4.000
     - 4.000
   * - SLVT share of the top's cells, spares counted
     - 28%
     - 8.52%
     - 8.52%
   * - Static drop at the top (estimate)
     - 2.5%
     - 1.46%
     - 1.46%
   * - Standard-cell power on the workload at TT, 833 ps
     - 42.81 mW
     - 39.53 mW, of which the spares' own 0.26 mW
     - 39.53 mW, of which the spares' own 0.26 mW
   * - Total power (estimate)
     - none
     - 72.56 mW
     - 72.56 mW
   * - Lines and branches by the design's own bench
     - 90%
     - 99.28%, 98.33%
     - 99.266%, 98.294%
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 100%, survivor 14 listed
     - 96.7%, 100%, survivor 13 listed
   * - Clip run: release 1.4's RTL, each case, bench mutants
     - fail, fail, fail
     - fail, 7 of 7 cases fail, 16 of 16 caught (r34)
     - \-
   * - Lockstep against release 1.4
     - equal
     - 11 runs equal, bit 14 of status words left out
     - \-
   * - Spare reach to complete clusters, every cell and correction cells
     - 25 um, 15 um (release 1.4)
     - 29.16 um, 29.16 um (open)
     - 20.79 um, 11.39 um
   * - Scan chains, core chains at the top, longest chain
     - within 2 flops
     - 1,069 to 1,070 flip-flops, 1,119
     - 1,069 to 1,070 flip-flops, 1,119

Closed and kept items
~~~~~~~~~~~~~~~~~~~~~

* M1 to M5 (``doc/design_review.rst``) are answered by the tap proof, the
  clip run's cases, the mutants and the lockstep.
* SP4 of release 1.4, the metal-only round, is closed by this release: the
  round cleared dont_touch on the used spares alone, and the sign-off's frozen
  check found no cell added, removed, moved or resized.
* The fix closed with spares alone. The first mapping, a two-level cone on
  the saturation taps, missed setup by 112.7 ps at SS and was replaced by one
  AOI22 detect a channel with its window enable formed off the path
  (``runs/r34_clip_round.rst``).

Rebuilding
~~~~~~~~~~

``make signoff RELEASE=1 REPORT_RUN=NAME`` in a fresh clone beside the locked
limits, with 6 layout threads, rebuilds releases 1.0 to 1.4.1 and holds the
outputs of releases 1.0 to 1.4 to run r33's digests with ``release-compare``.
``make clip-TARGET`` runs any target in release 1.4.1's copy on the round's
layout (``clip-bench``, ``clip-checks``, ``clip-lockstep``,
``clip-check-spares-bad-used``). ``make clip-round`` and ``make clip-gds``
make the fix on release 1.4's routed top, and ``make clip-handoff-views``
writes its views and holds its LEF to release 1.4's. ``make
clip-bench-mutants`` runs the clip run's mutants, by hand.

On a clean clone of ``d3593bd`` with an empty ``HOME``, beside the release
build, ``.ci/run`` passed its 28 steps in 1,398 s, and on a clean clone of
``ecedc75``, the commit of run r35's record, on an idle machine in 912 s. The
new step runs the
sign-off's function checks on release 1.4.1's patched copy, the clip run
among the bench runs.

Release 1.4: spare cells
------------------------

Release 1.4 is release 1.3 laid out again with 164 clusters of spare cells, so
that the next fix of the top's logic can be made in the metal and via layers
alone. Its RTL, synthesized netlist, ports, pins, LEF, outline, macros and
their places, lane partitions, clocks, scan ports and latency are release
1.3's, so it drops into the receiver in release 1.3's place. It is built in
its own copy of the sources from release 1.3's patches, with its flow
settings in ``spare/flow/kolding_cal/``, and signed off as
``kolding_cal_4800_spare`` with release 1.3's limits. The specification is
``doc/plan/spares.rst``.

Release 1.4 is commit ``f7bdcb0``. Run r33, ``make signoff RELEASE=1
REPORT_RUN=r33`` in a fresh clone of that commit with 6 layout threads,
rebuilt all five releases in 109 minutes, gave SIGNOFF PASS with the
release bars at all seven configurations, passed every project script on each
release, the spare inventory and reach on release 1.4 among them, met the
power target on releases 1.3 and 1.4, and found all 162 outputs of releases
1.0 to 1.3 equal to run r31's digests (``runs/r33_release_1_4.rst``). Its
digests of all five releases are ``runs/r33_digests.txt``, against which the
next fix is compared. Run r32 made release 1.4's layout on the working build
(``runs/r32_spare_closure.rst``), and run r33's netlist, databases and views
of release 1.4 equal it. The routed top is drawn in
``runs/kolding_cal_4800_spare_layout.png``, and its clusters in
``runs/kolding_cal_4800_spare_clusters.png``.

What changed
~~~~~~~~~~~~

* 164 clusters of 13 LVT cells (two inverters, a buffer, two NAND2, two
  NOR2, an AOI22, an OAI22, an XOR2, a scan flop and two ties), 145 of them
  with an SLVT inverter, NAND2 and NOR2 as well: 2,567 cells and
  289.9 um2, 3.1% of the top's cells. The count comes from the free rows of
  the frozen floorplan and the placed cells, on staggered grids of 11 um for
  the correction pipeline and 20 um elsewhere, with one cluster at the closed
  end of each of the three SRAM pin channels.
* The clusters are inserted after global placement onto free sites, held
  there, and dont_touch. The spare flops are scan flops on the chains, marked
  dont_touch once stitched and freed only while the clock tree is built. The
  power recovery and the ECO stage skip the spares by name as well.
* The ECO stage lifts the pin channels' half-density blockages before the
  fill, so that a cluster in a channel is not a well without a tap.
* Two project scripts, run by ``make checks`` in release 1.4's copy: the spare
  inventory (``scripts/spare_inventory.tcl``) and the reach
  (``scripts/spare_reach.tcl``). ``make spare-check-spares-bad`` runs each on
  bad copies of the database that it must fail. ``check-floorplan`` holds the
  core chains within two flip-flops of each other, on every release.
* ``scripts/power_target.py --share`` gives the spares' own power from the
  sign-off's instance table.
* The sign-off takes one list of open items. Release 1.4's locked testbench
  brings ``tb/pending``, so ``signoff/pending`` is gone, and its one item,
  ``lane-alignment-late``, stands among the known limits below.
* ``lane_receiver_4800_lp.limits.toml``, which no configuration used, is gone.
* The README is short, and the history and every release's figures are in
  this note.

Main figures
~~~~~~~~~~~~

Release 1.4's figures come from run r32's layout, which run r33 repeated byte
for byte, as measured by run r33. Release 1.3's come from its layout of run
r26, which runs r30, r31 and r33 repeated, as measured by run r31 unless they
name run r26.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
     - Release 1.3
   * - Synthesized netlist, top LEF
     - release 1.3's
     - equal byte for byte
     - \-
   * - Setup at SS with 5% OCV, hold at FF, both modes (sign-off)
     - 0 ps
     - +12.7 ps, +5.9 ps
     - +19.1 ps, +5.6 ps
   * - Flat setup at SS, hold at FF (functional), shift hold
     - 0 ps
     - +10.5 ps, +6.3 ps
     - +14.8 ps, +6.1 ps (r26)
   * - ``core_clk`` skew at SS and FF, lane clocks
     - 80 ps
     - 36.7 ps, 23.5 ps, 9.5 ps
     - 39.1 ps, 24.3 ps, 9.5 ps (r26)
   * - ``core_clk`` insertion at SS and FF, lane clocks
     - 350 ps
     - 252.0 ps, 148.7 ps, up to 130.8 ps
     - 263.6 ps, 159.8 ps, up to 129.5 ps (r26)
   * - Port registers' clock from the mean
     - 41.65 ps
     - 5.8 ps
     - 5.9 ps
   * - Gray bus spread and delay at SS
     - 250 ps, 800 ps
     - 20.0 ps, 145.7 ps
     - 20.0 ps, 145.7 ps (r26)
   * - Synchronizer settling at SS, core and lane
     - 416.5 ps, 833 ps
     - 631.3 ps, 1,425.4 ps
     - 630.2 ps, 1,425.4 ps (r26)
   * - Elastic-buffer read to output, restarts
     - 16 cycles, exact
     - 13 and 14 cycles, exact, pin to pin 22 to 23 cycles
     - 13 and 14 cycles, exact, pin to pin 22 to 23 cycles
   * - Throughput, samples a cycle
     - 4
     - 4.000
     - 4.000
   * - SLVT share of the top's cells, spares counted
     - 28%
     - 8.52%
     - 8.86%
   * - Static drop at the top (estimate)
     - 2.5%
     - 1.46%
     - 1.46%
   * - Standard-cell power on the workload at TT, 833 ps
     - 42.81 mW
     - 39.53 mW, of which the spares' own 0.26 mW
     - 38.97 mW
   * - Total power (estimate)
     - none
     - 72.56 mW
     - 72.00 mW
   * - Spare reach, every cell and correction cells
     - 25 um, 15 um
     - 20.79 um, 11.39 um
     - \-
   * - Scan chains, core chains at the top, longest chain
     - within 2 flops
     - 1,069 to 1,070 flip-flops, 1,119
     - 1,055 to 1,056 flip-flops, 1,105

Closed and kept items
~~~~~~~~~~~~~~~~~~~~~

* SP1 to SP5 (``doc/design_review.rst``): the inventory and the reach cover
  SP1 to SP3 and SP5. SP4, the metal-only round, is specified and stays open
  until the next fix, whose script is not yet written.
* The lane partitions hold no spares. A fault there is fixed in a rebuilt
  partition.
* The cluster count, 164, is above the plan's first estimate of 60 to 90,
  because the correction pipeline holds half of the top's cells and reaches
  every region of the L, and its 15 um reach is kept through repair.

Rebuilding
~~~~~~~~~~

``make signoff RELEASE=1 REPORT_RUN=NAME`` in a fresh clone of ``f7bdcb0``
beside the locked limits, with 6 layout threads, rebuilds releases 1.0 to 1.4
and holds the outputs of releases 1.0 to 1.3 to run r31's digests with
``release-compare``. ``make spare-TARGET`` runs any target in release 1.4's
copy (``spare-gds``, ``spare-checks``, ``spare-check-spares``,
``spare-handoff``), ``make spare-netlist`` holds the copy's netlist to release
1.3's and ``make spare-handoff-views`` its LEF.

On a clean clone of ``ddbb7e4``, the commit of run r33's record, with an
empty ``HOME`` on an idle machine, ``.ci/run`` passed its 27 steps in 821 s
(21 steps in 873 s at ``e182c4f``). The six new steps lay release 1.4's top
out through placement and run its floorplan check, the netlist comparison,
the spare checks at placement, the sign-off's early check and equivalence.

Release 1.3.1: the testbench at every period
--------------------------------------------

Release 1.3.1 changes the testbench, the memory model that the bench uses and
the make targets, not the design. The RTL, the patches, the constraints, the
flow settings and the limits of every configuration are those of release 1.3,
and the run below rebuilt releases 1.0 to 1.3 to netlists, databases, GDS and
hand-off views equal to run r30's.

Release 1.3.1 is commit ``bd8c47b``. Run r31, ``make signoff RELEASE=1
REPORT_RUN=r31`` in a fresh clone of that commit with 6 layout threads,
rebuilt all four releases in 98 minutes, gave SIGNOFF PASS with the release
bars at all six configurations with the new bench, passed every project script
on each release, and found all 162 outputs of ``runs/r30_digests.txt``
unchanged (``runs/r31_release_1_3_1.rst``). Its own digests are
``runs/r31_digests.txt``.

The run wrote the measurement pages again from its build of release 1.1,
whose layout equals run r19's. Only the late-synchronizer restarts moved with
the new bench's lane phases, between 22 and 23 cycles, and every run keeps a
spread of 1 cycle.

What the bench changed
~~~~~~~~~~~~~~~~~~~~~~

* The bench takes the core period from ``+period_ns`` and the lane period
  from ``+lane_period_ns``, which every run gives, at a time precision of
  1 fs, so the grade runs at 833 ps and 1,666 ps exactly, where it ran at
  834 ps and 1,668 ps. Every delay, phase draw, release sweep, restart offset,
  skew and drift ramp comes from the two periods and from the tolerances that
  the specification gives in entries and core cycles (GV7). Random reset
  instants fall strictly between two core edges.
* Directed cases place a core reset's fall and release and a lane reset's
  fall one time step before, on and one time step after a core edge, at both
  grades. The interface now states the rule (``doc/interface.rst``, resets at
  the ports): in functional mode a reset pin that changes on a ``core_clk``
  edge is taken at that edge or the next, and the bench accepts exactly those
  two edges. In test mode the reset pins are synchronous resets and must
  change away from the edges.
* Cases at each lane tolerance's edge, at both grades: a marker skew of 3 core
  cycles aligns and one of 4 does not; a drift 1 ps inside three core cycles
  either way keeps alignment; the last lane's lag 1 ps on either side of two
  core cycles, and the first lane's 1 ps on either side of twelve, give no
  flag inside and the underflow or overflow flag outside.
* The four top configurations simulate the filtered-error memory with a
  checked model (``tb/models/fakeram7_256x32.sv``), which holds the macro's
  pins to the write order of the interface (memory ports), and the ``config``
  run checks that a tap written to the active zone first corrects the word
  at edge A + 11.
* The lane partition's bench, ``tb/lane_receiver_tb.sv``, is the design bench
  of both partition configurations, so its port rules count at a release.
* ``make signoff`` runs the correction pipeline's reload strobe test, and the
  four-state gate check finds release 1.3's gates as instances of the
  ``clock_gate`` wrapper, in the RTL by the wrapper and in the netlists by
  instance path, so a gate mapped to another cell is still checked.

Each new check was seen to fail on a bad input, and
``doc/plan/verification.rst`` names each input and its first failure
(periods and reset edges, release 1.3.1 runs, partition bench results).

Closed and kept items
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In release 1.3.1
   * - ``resets`` at 832 ps, a listed miss of both grade copies
     - Closed. The old draw placed lane 3's fall exactly on a core edge, and
       the bench counted that edge as the first of fifteen while the
       synchronizer sampled the fall at the next. The bench now counts from
       the time of the change and accepts the two edges of the interface's
       rule. Seed 1 passes at 832, 833 and 834 ps; the listed miss and its
       make targets are gone.
   * - The grade's bench at 834 ps
     - Closed: 833 ps and 1,666 ps exactly. The grade's power now counts the
       activity at 833 ps.
   * - GV7, lane tolerances at the grade
     - Answered by the cases at each tolerance's edge, derived from the
       configured periods.
   * - Mutant 99 at the tops, 91 and 103 at release 1.3
     - Caught by the design's own bench: 99 and 103 by the checked memory
       model, 91 by the active tap check.
   * - Lane partition mutants 26, 94 and 101
     - Caught by the partition's own bench, now the design bench.
   * - Release 1.3's mutant 13
     - Listed: it opens the gate of the coefficient store's read register in
       every cycle, which reloads the value the register holds, so no port
       or macro pin changes (``doc/plan/verification.rst``).
   * - ``lane-alignment-late``
     - Kept in ``signoff/pending``. The 832 ps race does not explain it, and
       600 ``resets`` runs with lane resets on and about core edges did not
       reproduce it.

Mutant shares by the design's own bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run r30 (release 1.3's bench)
     - Run r31 (release 1.3.1's bench)
   * - ``lane_receiver``, ``lane_receiver_4800``
     - 29 of 30, 18 of 20 (26, 94, 101 survive)
     - 30 of 30, 20 of 20
   * - ``kolding_cal``, ``kolding_cal_eco``, ``kolding_cal_4800``
     - 30 of 30, 19 of 20 (99 survives)
     - 30 of 30, 20 of 20
   * - ``kolding_cal_4800_lp``
     - 29 of 30, 18 of 20 (13, 91, 103 survive)
     - 29 of 30, 20 of 20 (13 survives, listed)

At the top, release 1.1 now catches 100% of all mutants and 100% of the
control mutants (100% and 95% in run r19), and release 1.3 catches 96.7% and
100% with mutant 13 listed (96.7% and 90% in run r26).

Coverage keeps the figures of releases 1.2 and 1.3 at one decimal: 99.2% of
lines and 98.0% of branches at the tops of releases 1.0 to 1.2 (99.247% and
97.973% at release 1.0's, 99.248% and 97.987% at the ECO's and the grade's),
99.3% and 98.3% at release 1.3's (99.266%, 98.294%), and every line and
branch of the lane partition (run r31).

The low-level convergence run passes at 833 ps at releases 1.2 and 1.3, so
their square coefficients at -30 dBFS stay within 512 LSB after 16 blocks
(run r31).

Power at 833 ps
~~~~~~~~~~~~~~~

The tops' totals rest on the SRAMs' scaled typical-only views and are
estimates. The lane partitions now count with their own bench's workload run,
which lowers each top's total by about 0.1 mW. The standard-cell figures of
the grade count the activity at 833 ps.

.. list-table::
   :header-rows: 1

   * - Figure, TT
     - Run r30 (834 ps)
     - Run r31 (833 ps)
     - Change
   * - Release 1.2, top's standard cells
     - 47.57 mW
     - 47.63 mW
     - +0.06 mW, +0.12%
   * - Release 1.3, top's standard cells
     - 38.92 mW
     - 38.97 mW
     - +0.04 mW, +0.12%
   * - Release 1.2, top total (estimate)
     - 80.69 mW
     - 80.66 mW
     - -0.03 mW
   * - Release 1.3, top total (estimate)
     - 72.04 mW
     - 72.00 mW
     - -0.04 mW
   * - Lane partition, 1.0 and grade
     - 0.43 mW, 0.54 mW (top-level bench)
     - 0.403 mW, 0.508 mW (partition bench)
     - -5.3%, -5.1%

Release 1.1's top takes 66.99 mW on the workload at TT in run r31, with the
lane partitions' own bench, against 67.08 mW in run r19 (estimates).

Release 1.3's target stays 42.81 mW, 90% of release 1.2's figure of run r22:
its standard cells take 38.97 mW, 3.84 mW under it and 18.2% below release
1.2's 47.63 mW at the same period.

Rebuilding
~~~~~~~~~~

As for release 1.3 (below), with commit ``bd8c47b``. The run holds the
outputs of releases 1.0 to 1.3 to run r30's digests with
``release-compare``; the next release is compared with run r31's.

On a clean clone of ``e182c4f``, the commit of run r31's record, with an
empty ``HOME`` on an idle machine, ``.ci/run`` passed its 21 steps in
873 s (1,023 s at ``48785b5``).

Known limits
------------

These limits hold for release 1.4.1. They were found by the model, the
testbench, a probe or by reasoning, and stay open.

Every release
~~~~~~~~~~~~~

* The skew pattern of channels 0 and 2 against 1 and 3 is not observable for
  an input that fills a band symmetric about a quarter of the sample rate,
  because its image then falls inside the signal band. Only the other two
  Hadamard rows converge for such an input (``doc/plan/estimator.rst``).
* A signal at a quarter of the sample rate, or so near it that a channel's 256
  samples of a block hold less than one cycle of it, is constant in each
  channel. The offset and gain loops take it for mismatch, remove it from the
  output and can drive the cubic coefficients past 10,000 LSB. Set freeze
  while such a signal can be present.
* The cubic coefficients adapt only in blocks of at least the cubic power
  (``B = 36``, about -12 dBFS), where the converter model's cubic distortion
  reaches the quantization noise, and keep their values below it. No
  top-level run has a block between ``B = 31`` and 35, so only the
  estimator's unit simulation tells this threshold from a lower one.
* The square coefficients adapt only in blocks of at least the square power
  (``B = 36``, about -12 dBFS) and keep their values below it, and only the
  estimator's unit simulation tells this threshold from a lower one, as for
  the cubic power. The square loop is slow at the convergence step shifts: in
  16 blocks at -10 dBFS it moves the square coefficients by at most 9 LSB.
* Release 1.1's test cases are written by make from the patched model in the
  ECO's copy, and are not committed.
* One mutant run of the lane partition, in an earlier build, once aligned one
  frame late with no mutant applied. It was not reproduced in 9,119 runs and
  stays open as ``lane-alignment-late`` (``doc/plan/verification.rst``). It
  stood in ``signoff/pending`` up to release 1.3.1. The sign-off takes one
  list of open items, and release 1.4's locked testbench brings its own,
  ``tb/pending``, so the item is kept here.
* Part of the sign-off's equivalence to the RTL rests on random simulation of
  the memory polynomial's products.
* The kit gives the SRAMs a typical view only. Their slow and fast views are
  scaled from it by the kit's own cells (``doc/plan/constraints.rst``), so
  every figure that passes through them is an estimate. The SRAM cells of the
  GDS are empty, as the kit's are.
* No capture mode (``test_mode`` at 1, ``scan_en`` at 0) is timed.
* The design's own bench checks only the order of the filtered-error memory's
  writes, through the memory's model (``tb/models/fakeram7_256x32.sv``). The
  model takes the first two writes after power-up at any word and always
  takes word 255, so a run restarted in mid-block passes it. The four-cycle
  spacing of the writes and the schedule of the reads are checked by the
  error memory's extra bench alone, which does not count at a release.

The 4.8 GS/s grade, from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane tolerances are fixed in lane entries and core cycles, so they
  shrink in time at the grade. The marker skew may be one entry, 1,666 ps
  (2 ns before), and a lane may drift by less than three core cycles after
  alignment, about 2.5 ns (3 ns before). The testbench derives its skews,
  drift ramps and lags from the configured periods and places a case just
  inside and just outside each tolerance at both grades
  (``doc/plan/verification.rst``, periods and reset edges). The lane sources
  move in whole picoseconds, so each edge case lies 1 ps from its limit.
* The kit gives no metastability time constant for its flip-flops, so no
  synchronizer failure rate (MTBF) is computed at either grade (GV1). The
  grade's synchronizers keep at least 613.7 ps of settling time on
  ``core_clk`` and 1,425.4 ps on a lane clock at SS (run r21), against 786
  and 1,757 ps in release 1.1.
* The pin-to-pin latency of 22 to 23 cycles holds while every write-pointer
  bit reaches its first synchronizer stage within one core cycle, counted
  with the clock arrivals at both ends. At 833 ps the requirement's 800 ps
  Gray bound no longer ensures this, and no project limit holds that
  clock-referenced delay (GV3). ``make grade-check-gray`` prints each bit's
  arrival against its capture clock (``GRAY_BIT`` lines). In run r21 the
  slowest write-pointer bit took 144.3 ps at SS.
* The grade's power, 80.66 mW at TT and 833 ps (run r31; 80.69 mW at 834 ps
  in run r21), rests on the SRAMs' scaled typical-only views and on 1.8 mW
  for each SRAM, and is an estimate. It takes each SRAM's view power and adds
  the 1.8 mW. With each SRAM at 1.8 mW alone the block took 60.51 mW in run
  r21 (``doc/plan/grade.rst``, power and static drop).

Release 1.3
~~~~~~~~~~~

* The lockstep's ``scan_hold`` run differs from release 1.2 and stays as a
  listed difference. The RTL has no scan chains, so its "shift" is
  functional operation with ``scan_en`` high, which opens every gate. Release
  1.3's held and isolated banks then load values that release 1.2 never
  clocked into them, and the two drift apart until a reset. In silicon a
  shift overwrites every flip-flop of both releases. After a real scan shift,
  release 1.3's copies behind the Reload gates keep shifted data until their
  sources next load, where release 1.2's followed within two cycles, so
  functional operation starts from a core reset after scan, as after
  power-up.
* The register proof against release 1.2 leaves 5,047 register bits to
  simulation, each bank with its reason: the Reload and Isolate banks, whose
  held values differ where a gate is closed, and the Hold banks without a
  reset value, which release 1.3 loads during a core reset where release 1.2
  held them. The lockstep run covers them at the ports and SRAM pins, in two
  states and without delays, in the bench's runs and its own.
* Mutant 13 of the sign-off's draw opens the saved-set memory's read-register
  gate in every cycle, which reloads the same value, and is invisible by
  construction (``tests/lockstep/survivors.sh``). Mutant 91, which delays a
  tap write to the live zone by one cycle, survived release 1.3's bench and is
  now caught by the ``config`` run's active tap check.
* The correction's frozen-case unit bench does not drive the new reload
  strobes, and passes because every gate is open during its reset and it
  writes the coefficients before that reset. The reload strobe test
  (``tests/correction/README.rst``) drives them, beside release 1.2's
  pipeline, and fails on a gate that ignores its strobe, a gate held open and
  a strobe one cycle late. CI and ``make signoff`` run it. It drives the
  strobes from the plan's timing, not from the coefficient store's own strobe
  registers, which only the lockstep run covers.
* The four-state gate check finds the block's reset by the instance name of
  its reset select. It finds the gates as the instances of the clock gate
  wrapper in the RTL and by their instance paths in the netlists, so a gate
  mapped to another cell is still checked, provided that cell has the
  clock gate's ``CLK`` and ``ENA`` pins.
* The plan's smaller leaf buffers were tried and not kept, and the power
  recovery swaps thresholds only. Downsizing on the routed design was not
  tried.

Release 1.4
~~~~~~~~~~~

* The lane partitions hold no spare cells. A fault in their logic is fixed
  in a rebuilt partition, with new base layers there.
* Release 1.4.1 is the first fix made with the spares. Whether a later fix
  closes timing with the clusters that remain is known only for its own
  cones.
* 164 clusters and 2,567 cells, 3.1% of the top's cells, where the plan
  estimated 60 to 90 clusters and 1,000 cells. The correction pipeline holds
  half of the top's cells and reaches every region of the L.
* The reach is measured from each cell's centre to the centre of a cluster's
  cells, not to the spare that a fix would use, and the SLVT gates' benefit
  on a tight cone (SP3) rests on the plan's estimate, not on a trial fix.
* The sign-off's equivalence compares with ``scan_en`` at 0, where the spare
  flops hold their tie and are unobservable. The scan shift simulation is
  what runs through them.
* The inventory takes the list of clusters from the record that the
  insertion writes into the database, and flags every spare-named cell that
  the list does not hold. It does not derive the grid again.
* The layout tool's repair, hold fixing and tree commands take no list of
  cells to skip, so they leave the spares alone by the dont_touch mark only.
  The project's own steps, the power recovery and the ECO stage's moves at
  routing markers, skip them by name as well. On each build the inventory
  shows that no spare was resized or swapped, and the reach that no cluster
  moved from where it was inserted.

Release 1.4.1
~~~~~~~~~~~~~

* The fix used 17 clusters, and 147 stay complete. Measured to the complete
  clusters alone, the reach that they leave for the next fix is 29.16 um
  for every cell and for the correction cells alike: 267 of 86,201 cells lie
  beyond 25 um and 2,942 of 39,558 correction cells beyond 15 um, the limits
  of release 1.4, which counted every cluster (run r34). The
  nearest unused spare of each type is at most 22.0 um from any cell. The reach is reported, not held to a limit.
* A clip in a cycle whose differentiator window or polynomial lag holds an
  invalid cycle never sets the bit, by the specification, so a real overload
  in the first valid cycles after a restart is not reported. Such a clip
  appears on ``out_data``.
* The detect's taps (``clip/taps.txt``) are nets of release 1.4's netlist at 5
  taps, the length of every release, and the window enables are formed for 5
  taps. The patched RTL computes the window for any tap count, but another
  length would need new taps and a new round.
* The clip run's mutants (``make clip-bench-mutants``) build the bench once
  for each of 18 variants and take about half an hour of four cores, so they
  were run by hand in run r34 and ``make signoff`` does not run them. The
  sign-off's own mutants draw from the whole design and run every bench run.
* The lockstep leaves bit 14 of the read-status words out, and compares
  ``cfg_out_data`` only on its transfers, so a difference in the cycle after
  a transfer is not seen there. The clip run checks the bit itself.
* The fix's registers are spare scan flops without a reset pin. They take the
  core reset through gates on their data inputs, so they clear at the first
  core edge of a reset, as the RTL's synchronously reset registers do.

Release 1.4.2
~~~~~~~~~~~~~

* The ``short_resets`` run is not among the sign-off's bench runs, because
  its delay of ``aligned`` reaches into the lane partitions. It runs in
  Verilator alone, through ``make repair-bench-variants``, and not on the
  netlists or in the four-state simulator.
* ``short_resets`` places lane edges 40 to 260 ps after the first reset edge
  and no lane edge within 20 ps of a core edge. ``busy_edge`` covers the
  steady frozen case at 5 taps, and does not check that the settling cycles
  read 0 or a capture that starts in another cycle.
* With the lanes' core-side reset tied high, the top's bench no longer
  reaches the lanes' core-reset branches. The lane partition's own bench
  covers them.
* The sign-off's setup slack at SS is 1.0 ps lower than release 1.4.1's and
  the flat functional setup 0.7 ps lower. The sign-off's worst path is an
  input path with release 1.4.1's arrivals, whose port budget counts from a
  register 1.0 ps later (run r36). In the flat run, only the input paths
  lost slack, and the register paths are unchanged (runs r37 and r38).

The testbench of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Where a reset pin changes on a ``core_clk`` edge in functional mode, the
  interface allows that edge or the next, and the bench accepts both. Both
  simulators always take the same one (a core release at that edge, a lane
  reset's fall at the next), so the other is never exercised, and no lane
  reset is released on a core edge.
* In test mode the reset pins are synchronous resets and must change away
  from the clock edges (``doc/interface.rst``). A core reset released exactly
  on an edge in test mode makes ``cfg_in_ready`` rise one edge early and a
  gain read return the value from before the reset, so the bench keeps its
  test-mode resets between edges.
* The lane sources move in whole picoseconds, and the shortest marker period
  of five entries is not run at its edge.
* The active tap check writes one tap of the active zone at five taps, the
  length of every release. Its edge, 11 edges after the command, comes from
  the plan's correction timing, and is run at no other length.
* The lane partition's bench leaves its scan outputs unchecked with
  ``scan_en`` at 0, and runs one lane phase. The partition's power now comes
  from that bench's workload run, 0.403 mW at 1 GHz and 0.508 mW at the grade,
  about 5% below its share of the top's workload.

Make targets
------------

These targets build and check release 1.0's two levels in the checkout. The
later releases run them in their own copies of the sources, through the
targets that their sections list (``make grade-TARGET``, ``make
lowpower-TARGET`` and the ECO's copy).

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make bench``
     - every testbench run in Verilator, or one with ``RUN=NAME``:
       ``workload``, ``restarts``, ``resets``, ``config``, ``swaps``,
       ``skew``, ``convergence_high``, ``convergence_low``
   * - ``make unit``
     - the estimator and correction unit simulations against the model
   * - ``make latency``, ``make restart``
     - the latency probe and the late-synchronizer restarts
   * - ``make gds``
     - both levels to GDS. The top reads the committed lane views in
       ``views/``.
   * - ``make handoff``
     - the hand-off views of both levels and the SRAM corner views, of
       release 1.0 in ``build/handoff/``, of release 1.1 in
       ``build/handoff-1.1/``, of the 4.8 GS/s grade in
       ``build/handoff-1.2/`` and of release 1.3 in ``build/handoff-1.3/``
   * - ``make handoff-readback``
     - reads the hand-off views back in the timer and in KLayout
   * - ``make checks``
     - the project's own measurements on the routed levels
   * - ``make reports REPORT_RUN=NAME``
     - rewrites the measurement pages in ``doc/measurements/`` for the run
       that you name (as in ``runs/``)

``make gds`` comes before ``make checks`` and ``make reports``, and ``make
handoff`` before ``make handoff-readback``. ``make signoff`` does all of it
from a clean build, and with ``RELEASE=1 REPORT_RUN=NAME`` it also writes the
measurement pages and the layout picture of release 1.1 and the layout
pictures of the grade and of release 1.3 from the run. The sign-off command
writes its reports to ``build/signoff/<level>/`` and takes the machine's
cores. ``THREADS`` sets the layout threads (6, and always 6 with
``RELEASE=1``, the count with which the releases are built), and
``SIM_THREADS``, ``UNIT_THREADS``, ``CHECK_THREADS`` and ``EQUIV_THREADS``
those of the simulations and checks (4). The GDS merge runs ``$PYTHON_EXE``
or else ``python3``.

Release 1.3: the 4.8 GS/s grade at lower power
----------------------------------------------

Release 1.3 is the 4.8 GS/s grade with clock gates on the register banks that
hold. It keeps release 1.2's function cycle for cycle, its ports, pins, LEF,
outline, macros and their places, lane partitions, clocks, scan chain ports
and latency, and cuts the power of the top's own standard cells on the
workload from 47.57 mW to 38.92 mW, 18.2% lower, against a target of at most
42.81 mW (90% of release 1.2's). The changes are four RTL patches in
``lowpower/patches/``, applied after the ECO's patches to a copy of the
sources, and release 1.3's own flow settings in ``lowpower/flow/``.

Release 1.3 is commit ``4ea2f4e``. Run r30, ``make signoff RELEASE=1
REPORT_RUN=r30`` in a fresh clone of that commit with 6 layout threads,
rebuilt all four releases from the RTL to GDS and hand-off views in 121
minutes, gave SIGNOFF PASS with the release bars at all six configurations and
passed every project script on each release, the lockstep and the register
proof against release 1.2 among them. The power target was met, the outputs of
releases 1.0 to 1.2 equal run r22's, and release 1.3's netlist and layout
equal those of the earlier release build r27 (``runs/r30_release_1_3.rst``).
Run r26 signed release 1.3 off on the working build at commit ``0625b09``
(``runs/r26_lowpower_signoff.rst``), whose layout the later commits do not
change. Run r27, the first release build, at
``a400ec2``, failed only release 1.3's ``record`` check, because the recorded
``power_mw`` came from run r26, which counted the lane partitions at 0 mW. Run
r28 recorded it again from r27's build (``runs/r27_release_1_3.rst``).
Release 1.3's synthesis and layout in runs r27 and r30 equal r26's byte for
byte, and every figure of this section comes from run r26 unless it names
another run. The routed top is drawn in ``runs/kolding_cal_4800_lp_layout.png``.

The commits after ``4ea2f4e`` add the correction pipeline's reload strobe
test, which CI runs and run r30 did not, and the testbench of release 1.3.1,
and change documents and run records.

Measurement
~~~~~~~~~~~

Run r23 measured release 1.2 on the sign-off's own report of run r22
(``runs/r23_power_measure.rst``). The registers took 22.66 mW of the 47.57 mW,
14.45 mW of it in their clock pins, and with the tree's 6.71 mW the clock cost
44% of the standard cells. About 2,800 ungated registers held their value in
almost every workload cycle (the coefficient store's staging loaded in 0.0% of
edges, the coefficient copies in 0.3%), and the products of the five pass-2
correlation multipliers were summed in 35.6% of edges while their operands
loaded in 91%. The correction's datapath and the band filter load new values
in 91% to 97% of edges and were left as they were.

Plan
~~~~

The plan (:doc:`plan`, the grade at lower power) classes each gated bank as
Hold (the gate's enable is the load condition of the hold multiplexer it
replaces), Reload (a copy opened one cycle after its source's full enable, so
that it reloads only when its source changed) or Isolate (a bank opened only in
the cycles whose values are read, including the operands of the pass-2
multipliers), and lists every bank that stays ungated with its reason: the
``cfg_`` and ``out_`` port registers, synchronizers, Gray pointers, reset
synchronizers, the tap registers, the capture's port words and the
correction's reference delay. Every gate goes through ``clock_gate`` with its
test enable on ``scan_en`` and is forced open during the core reset. The plan
was read against the requirements and the specification before the patches
were written, and its fourteen cases (PR1 to PR14) and the architecture's LP1
to LP6 stand in :doc:`design_review` with their tests.

.. list-table::
   :header-rows: 1

   * - Patch
     - Gates
     - Registers
   * - ``1_gate_reset_terms``
     - the reset term on release 1.2's 29 gates that lacked it
     - the channel sums and steps
   * - ``2_reload_gates``
     - 19
     - live coefficients and their copy (448 each), live taps (32) and their
       copies (128), the six SRAM read registers (336), with 18 strobe
       registers
   * - ``3_hold_gates``
     - 22
     - staging (672), step inputs (129), the divider's sum, divisor, sign and
       quotients, the step-shift register
   * - ``4_isolate_gates``
     - 4
     - step pipeline (471), the divider's remainder and bits (66), the
       capture's SRAM write words (128), the pass-2 operands and lags (202)

Saving by means
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Standard cells
     - Run
   * - release 1.2
     - 47.57 mW
     - r22
   * - reset terms and Reload gates, the grade's flow
     - 46.38 mW (-1.19 mW)
     - r24
   * - Hold and Isolate gates, before recovery
     - 39.81 mW (-6.57 mW)
     - r25
   * - power recovery after routing
     - 39.43 mW (-0.37 mW)
     - r25
   * - staging held as one vector (the same gates), new synthesis and layout
     - 38.92 mW
     - r26

The clock tree is the builder's single tree from the ``core_clk`` pin, which
places each gate beside its registers and builds the tree below it. Its power
fell from 6.71 mW to 5.50 mW by the gates alone: the trial's attempts at
pre-placed gates, smaller leaves and a smaller root saved at most 1.6% of the
tree's power for 22 ps more skew and were not kept (run r24). The registers'
clock pins take 10.03 mW against 14.45 mW in release 1.2. By unit (run r26,
against run r23), the estimator fell from 15.97 mW to 10.81 mW (its
correlator from 7.75 to 5.30 mW, its steps from 0.95 to 0.11 mW), the
coefficient store from 1.43 to 0.36 mW and the correction from 22.89 to
21.73 mW; the correction's registers keep most of their clock power (5.84 mW
against 6.77 mW), since only its coefficient and tap copies are gated and its
data moves in every cycle. The
power recovery swaps thresholds only, so it saves little at TT, where the
standard cells leak 0.13 mW.

Worst paths and enable paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's setup at SS is +19.1 ps and its hold at FF +5.6 ps; flat timing
across the hierarchy gives +14.8 ps and +6.1 ps. In run r25's class table the
worst classes were the estimator's products (+15.8 ps, a channel sum's carry),
the step pipeline (+15.9 ps) and the memory polynomial (+18.3 ps), all near
the recovery's 15 ps margin. Every new gate's enable kept over 120 ps of setup
slack at SS; the worst enable is on a release 1.2 channel-sum gate
(+68.8 ps), whose enable did not change. The coefficient copy, which
launches the grade's worst flat path, launched +31.5 ps (release 1.2: +33.8
ps), and the pass-2 operands +27.0 ps (release 1.2: +19.9 ps), above the
plan's floor (run r25).

Threshold mix, power and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed top holds 23.30% SLVT cells before recovery, as release 1.2 did,
and 8.86% after it (block 8.47%), against the specification's 28%. On the
workload at TT the standard cells take 38.92 mW (clock tree and gates 5.50,
registers 17.23, combinational 16.19 mW). The total and the static drop rest
on the SRAMs' scaled typical-only views and are estimates: 72.04 mW in runs r27 and
r30 (69.90 mW in run r26, whose sign-off counted the lane partitions at 0 mW), and
a worst rail of 1.46% at the top. No saving rests on the SRAMs' views.

Function
~~~~~~~~

The locked testbench passes every run on the patched RTL and the netlists,
with coverage of 99.3% of lines and 98.3% of branches. The patched RTL was
proved equal to release 1.2's register by register for 7,606 register bits,
with 5,047 left to simulation with their reasons
(``tests/equiv/lowpower_left_to_simulation.txt``), and the lockstep run
compares both releases' ports and SRAM pins at every edge of every bench run
and of a short-reset test (``make lowpower-lockstep``). The four-state run
holds every gate's enable at 1 during the core reset on RTL and netlists. Of
the sign-off's mutants, 9 and 99 are proved equivalent, 13 is invisible by
construction, and 91, which delays a tap write to the live zone by one cycle,
survived release 1.3's bench and was caught by the lockstep run (release
1.3.1's bench catches it, above). The
correction pipeline's reload strobe test, added after the release build,
runs release 1.3's pipeline beside release 1.2's under random coefficient and
tap changes with their strobes (``tests/correction/README.rst``). CI runs it.

Main figures
~~~~~~~~~~~~

Release 1.3 has the grade's limits and adds the standard-cell power target.
It has no ECO and is laid out from its synthesis with its clock-gate patches.
Every figure of the table comes from run r26 but where it names another run.

.. list-table::
   :header-rows: 1
   :widths: 22 20 38 20

   * - Target
     - Limit
     - Release 1.3 (r26)
     - Measured by
   * - Instances
     - about 50,000 and six SRAMs
     - 79,352 cells placed at the top, and six SRAMs. Synthesis gave 73,218
       cells at the top, with 102 clock gates and 12,671 registers. The lane
       partition is release 1.2's.
     - sign-off
   * - Outline
     - the L frozen with the RTL, die area at most 42,329 um2
     - the same L, 42,329 um2, with the top's LEF equal to release 1.2's
     - sign-off ``goals``, ``frozen``; ``lowpower-handoff-views``
   * - Setup at SS with 5% OCV, every mode
     - 0 ps
     - +19.1 ps (top). The lane partition is release 1.2's.
     - sign-off
   * - Hold at SS and FF, every mode
     - 0 ps
     - +5.6 ps (top)
     - sign-off
   * - Flat setup and hold across the hierarchy, both modes
     - 0 ps
     - setup +14.8 ps, hold +6.1 ps
     - ``make checks``
   * - Clock skew, SS and FF
     - 80 ps
     - ``core_clk`` 39.1 and 24.3 ps, each ``lane_clkN`` 9.5 and 5.1 ps
     - ``make checks``
   * - Clock insertion, SS and FF
     - 350 ps
     - ``core_clk`` 263.6 and 159.8 ps, ``lane_clk0`` to ``lane_clk3`` 125.4
       to 129.5 ps and 68.9 to 70.9 ps
     - ``make checks``
   * - Registers on port paths, clock arrival from the mean, SS to FF
     - 5% of the core period, 41.65 ps
     - 5.9 ps
     - sign-off ``clocks``
   * - Gray pointer buses, bit-to-bit spread, SS and FF
     - 250 ps
     - 20.0 and 6.7 ps (worst of 8)
     - ``make checks``
   * - Gray pointer buses, delay, SS and FF
     - 800 ps
     - 145.7 and 67.1 ps (worst of 8)
     - ``make checks``
   * - Synchronizer settling time at SS, least on a core and a lane clock
     - half the capture clock's period, 416.5 and 833 ps
     - 630.2 and 1,425.4 ps, 25 synchronizers
     - ``make check-sync``
   * - Elastic-buffer read to output
     - 16 cycles
     - 13 cycles (earlier sample), 14 cycles (later sample)
     - ``make latency``
   * - Lane alignment and pin-to-pin latency over 16 restarts
     - exact, within one cycle
     - exact, 22 to 23 cycles, a spread of 1 cycle in every seed
     - ``restarts`` run, ``make restart``
   * - Throughput
     - 4 samples a cycle
     - 4.000, which is 4.8 GS/s at 833 ps
     - ``workload`` run in the sign-off's bench
   * - SLVT share, whole block
     - 28%
     - 8.47% (top 8.86%, 23.30% on the routed netlist before recovery; lane
       partition 0.32%)
     - ``make checks``
   * - Power on the workload at TT
     - none, but the drop analysis takes 1.8 mW for each active SRAM
     - 72.04 mW (estimate, runs r27 and r30; run r26 counted the lane
       partitions at 0)
     - sign-off
   * - Standard-cell power of the top on the workload at TT (``power_mw``
       less macro and pad)
     - at most 42.81 mW, 90% of release 1.2's 47.57 mW (run r22)
     - **38.92 mW** at 834 ps, 18.2% lower, of which clock tree 5.50,
       registers 17.23 and combinational cells 16.19 mW
     - sign-off, ``scripts/power_target.py`` in ``make signoff``
   * - Static drop per rail, top
     - 2.5%, the top's share of 3%
     - 1.46% (estimate, scaled SRAM views)
     - sign-off
   * - Static drop per rail, lane partition
     - 0.5%, the partition's share of 3%
     - 0.13% (release 1.2's partition)
     - sign-off
   * - Line and branch coverage, top
     - 90% (the sign-off's)
     - 99.3%, 98.3%
     - sign-off
   * - Mutants caught at the top, all and control
     - 85% and 70% (the sign-off's)
     - 96.7% and 90% by the design's own bench, 95% of the control mutants
       with the error memory's bench
     - sign-off
   * - Scan
     - every flip-flop on a chain
     - the same 16 chains and ports, with the 18 strobe registers added
       (longest 1,105 flip-flops), shifted through
     - ``make checks``, ``make check-floorplan``
   * - Utilization of the L
     - 52% at the start
     - 53.9% placed
     - floorplan log, ``make check-floorplan``

Release 1.3.1's testbench gives the power, coverage and mutant figures of run
r31 on the same layout (release 1.3.1 above).

Listed misses and known limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 kept release 1.2's listed miss, the ``resets`` run at 832 ps
(then ``make lowpower-listed-misses``, closed in release 1.3.1 above), and its
known limits, and adds the release 1.3 items of the known limits above: the
lockstep's ``scan_hold`` run as a listed difference, the register bits left to
simulation, mutant 91, and functional operation that starts from a core reset
after a scan shift.

Rebuilding the releases
~~~~~~~~~~~~~~~~~~~~~~~

One checkout builds all four releases. Run r30 did so at ``4ea2f4e``:

.. code-block:: sh

   git clone <repository> kolding-cal && cd kolding-cal
   git checkout <commit>
   mkdir -p <scratch>/kolding-cal-build && ln -s <scratch>/kolding-cal-build build
   make signoff RELEASE=1 REPORT_RUN=<run>

The run builds release 1.0's two levels, release 1.1's ECO, the grade's two
levels and release 1.3's top from the RTL to GDS and hand-off views, signs off
all six configurations with the release bars, runs every project script on
each release (for release 1.3 also the lockstep and the register proof
against release 1.2), checks release 1.3's standard-cell power against
42.81 mW, repeats the listed misses, and holds releases 1.0, 1.1 and 1.2 to
run r22's digests (``runs/r22_digests.txt``) with ``release-compare``. From
release 1.3.1 on it runs the reload strobe test in place of the listed misses
and holds all four releases to run r30's digests.
``make lowpower-gds`` alone rebuilds release 1.3's top, and ``make handoff``
the views of all four releases. Release 1.3's RTL patches, flow settings and
design description stand in ``lowpower/``, and these targets serve it:

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make lowpower-TARGET``
     - any target of the project in release 1.3's copy of the sources,
       ``build/lowpower/tree``, with release 1.3's patches and flow settings
       and the grade's lane partition as built (``make lowpower-gds``,
       ``make lowpower-checks``, ``make lowpower-bench``). ``make
       lowpower-tree`` writes the copy.
   * - ``make lowpower-lockstep``
     - release 1.3's RTL against release 1.2's, side by side, in every bench
       run and the directed short-reset runs, comparing every port and SRAM
       pin at every edge. The ``scan_hold`` run is a listed difference.
   * - ``make lowpower-equiv-rtl-release``
     - release 1.3's RTL proved equal to release 1.2's register by register,
       but for the registers listed in
       ``tests/equiv/lowpower_left_to_simulation.txt`` with their reasons
   * - ``make lowpower-handoff-views``
     - release 1.3's hand-off views in ``build/handoff-1.3/``, failing unless
       the top's LEF equals release 1.2's
   * - ``python3 scripts/power_target.py REPORT --limit-mw 42.81``
     - the top's standard-cell power from a sign-off report, failing above
       the limit
   * - ``make release-compare``
     - holds the outputs of releases 1.0 to 1.3 in ``build/`` to run r30's
       digests (``runs/r30_digests.txt``), and fails on a changed, missing or
       new file

Release 1.2: the 4.8 GS/s grade
-------------------------------

Release 1.2 is Kolding-CAL for a 4.8 GS/s converter. It is release 1.1's
design with ``core_clk`` at 1.2 GHz (833 ps) and the lane clocks at 600 MHz
(1,666 ps), laid out anew in release 1.1's outline with release 1.1's pins,
macro places and scan chains, so it drops into the same receiver floorplan.
Release 1.2 is built and signed off by ``make signoff``. Run r21 gave SIGNOFF
PASS at the grade's lane partition (27 checks) and top (30 checks) on the
working build at commit ``e6d83c8``, without the sign-off's release bars, and
the project's checks, latency, restart, unit, floorplan and read-back scripts
passed on the same layout (``runs/r21_grade_closure.rst``). Release 1.2 is
commit ``0b90ede``. Run r22, ``make signoff RELEASE=1`` in a fresh clone of it,
gave SIGNOFF PASS with the release bars at release 1.0's two levels, release
1.1's ECO and the grade's two levels, and every project script passed on each
release. Both abstracts of the grade equal release 1.1's, and every database,
netlist and hand-off view of releases 1.0 and 1.1 equals run r19's, GDS dates
aside (``runs/r22_release_1_2.rst``). Every figure of this section comes from
run r21, which run r22 repeated but for the mutant shares that the release
bars count by the design's own bench. The grade is laid out from its own
synthesis, without an ECO, and its routed layout is drawn in
``runs/kolding_cal_4800_layout.png``. The commits after ``0b90ede`` add
release 1.3 and leave release 1.2's outputs as run r22 built them (runs r27
and r30).

What changed
~~~~~~~~~~~~

The RTL does not change. The trial, run r20, showed that the grade needs no
retiming, no narrower slices and no other patch, so the function, the
register set and the scan chains are release 1.1's
(``runs/r20_grade_trial.rst``). ``make grade-tree`` copies release 1.1's
sources with the ECO's patches applied, and the copy takes its own files from
``grade/``:

* constraints of both levels at 833 and 1,666 ps, with release 1.1's
  uncertainties, derates and external budgets, and the reset and buffer
  entry bounds at one core cycle, 833 ps;
* the lane partition's core-side output budget at 650 ps (700 ps in release
  1.1), because its flop, inverter and port buffer behind a late clock leaf
  left the hand-off read-back 2 ps short at 700 ps;
* the pins of both levels, read from release 1.1's abstracts. The lane
  floorplan reads the partition's outline and pins from
  ``views/lane_receiver.lef``, and the top's pin plan is written from release
  1.1's hand-off abstract (``make grade-pin-plan``);
* flow settings copied from release 1.1's, with LVT and RVT at synthesis and
  SLVT allowed in repair, as before;
* sign-off configurations whose locked limits differ from release 1.1's only
  in the periods and in the SRAM power of the drop analysis, 1.8 mW.

Budgets
~~~~~~~

The external budgets stay as the converter, the down-converter and the host
see them, so the time left inside the block shrinks by the 167 ps of the
period. Each inside figure is the period less the setup uncertainty less the
external delay.

.. list-table::
   :header-rows: 1

   * - Budget
     - Release 1.1, 4.0 GS/s
     - Release 1.2, 4.8 GS/s
   * - ``core_clk`` period
     - 1,000 ps
     - 833 ps
   * - ``lane_clkN`` period
     - 2,000 ps
     - 1,666 ps
   * - Scan shift, every clock
     - 100 MHz
     - 100 MHz
   * - Setup uncertainty, core and lane; hold uncertainty
     - 30 ps, 60 ps; 8 ps
     - the same
   * - Lane input window after ``lane_clkN`` at the pin
     - 200 to 900 ps, 1,040 ps left for the capture register's setup
     - 200 to 900 ps, 706 ps left
   * - ``out_`` output delay
     - 450 ps, 520 ps left inside
     - 450 ps, 353 ps left inside
   * - ``cfg_`` input and output delay, top scan ports in ``func``
     - 500 ps, 470 ps left inside
     - 500 ps, 303 ps left inside
   * - Registers on port paths, clock arrival from the mean
     - 50 ps
     - 41.65 ps
   * - Lane partition, core-side inputs and outputs
     - 500 ps and 700 ps
     - 500 ps and 650 ps
   * - ``core_rst_n``, ``lane_rst_nN`` and buffer entries to the core
     - 1,000 ps
     - 833 ps
   * - Gray pointer delay and spread
     - 800 ps, 250 ps
     - 800 ps, 250 ps
   * - Clock skew and insertion
     - 80 ps, 350 ps
     - 80 ps, 350 ps
   * - SLVT share
     - 28%
     - 28%
   * - Static drop, top and lane partition
     - 2.5%, 0.5%
     - 2.5%, 0.5%
   * - SRAM power for the drop analysis
     - 1.5 mW
     - 1.8 mW

``doc/plan/grade.rst`` derives each budget and gives its reason.

The worst paths
~~~~~~~~~~~~~~~

At the trial's placement (run r20, wires estimated from placement, ideal
clocks) the top missed by -324.1 ps. All 24 failing endpoints hung on one
slice of the cube products, whose worst path ran through an RVT full adder
(``FAx1``, which has one size only) driving 6.4 fF with a 300 ps edge. The
estimator's products missed by -59.9 ps on 18 endpoints. The repair after the
clock tree, which may take SLVT, closed both. On the final database of run
r21, with extracted wires and the clock tree, the worst class is the
estimator's products at +19.9 ps, from ``u_correlator.square_lag[3][10]`` to
``u_square_lag_term.partial_high[27]``. The slack of each class at SS in
``func``, from ``scripts/path_classes.tcl``:

.. list-table::
   :header-rows: 1

   * - Class at the top
     - Trial, placement (r20)
     - Final (r21)
   * - Polynomial
     - -324.1 ps
     - +21.7 ps
   * - Estimator products
     - -59.9 ps
     - +19.9 ps
   * - Skew filter
     - +5.8 ps
     - +24.2 ps
   * - Accumulators
     - +16.5 ps
     - +44.4 ps
   * - Estimator, other
     - +17.2 ps
     - +42.7 ps
   * - Offset and gain
     - +20.3 ps
     - +29.6 ps
   * - Ports
     - +41.5 ps
     - +25.2 ps
   * - SRAM reads, lane side, configuration
     - above +50 ps
     - above +50 ps

The sign-off times the top with the lane partition's views, and its worst
setup path is a port path, ``cfg_out_ready`` into the packet handler, at
+26.3 ps.

Threshold mix
~~~~~~~~~~~~~

Synthesis takes LVT and RVT, as for release 1.1. At the trial's placement the
top was 55.0% RVT and 45.0% LVT with no SLVT (release 1.1: 69.6% and 30.4%).
Repair then takes SLVT on the slowest cones. In the final layout 18,370 of the
top's 78,828 cells are SLVT (23.30%), 3 of the lane partition's 929 (0.32%),
and 18,382 of the block's 82,544 (22.27%), within the 28% share. Release 1.1's
block was 9.67% SLVT.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r19)
     - Release 1.2 (r21)
   * - Setup at SS with 5% OCV, worst mode, top and lane partition
     - +32.1 ps, +78.7 ps
     - +26.3 ps, +15.8 ps
   * - Hold at SS and FF, worst mode, top and lane partition
     - +5.0 ps, +14.3 ps
     - +6.1 ps, +12.9 ps
   * - Flat setup and hold, both modes
     - +23.0 ps, +5.2 ps
     - +19.9 ps, +6.4 ps
   * - Cells after synthesis (the sign-off's netlist), top
     - 69,765
     - 73,635
   * - Cells placed at the top
     - 77,884
     - 78,828
   * - Cell area of the top
     - 11,571 um2
     - 11,501 um2
   * - Power on the workload at TT (estimate)
     - 67.08 mW
     - 80.69 mW
   * - Power of one lane partition at TT
     - 0.43 mW
     - 0.54 mW
   * - Static drop, worst rail, top (estimate) and lane partition
     - 1.22%, 0.13%
     - 1.47%, 0.13%
   * - Lines, branches; mutants, all and control (the design's own bench)
     - 99.2%, 98.0%; 100%, 95%
     - 99.2%, 98.0%; 100%, 95%, and 100% with the error memory's bench
   * - Cells after synthesis, lane partition
     - 788 (release 1.0's partition)
     - 793
   * - Outline
     - 205.74 um box less a 102.87 um notch, 42,329 um2, unchanged by the ECO
     - the same L, 42,329 um2, with both levels' LEF equal to release 1.1's
   * - Standard-cell power of the top on the workload at TT
     - not measured
     - 47.57 mW at 834 ps, of which clock tree 6.71, registers 22.66 and
       combinational cells 18.20 mW (run r22)
   * - Clock skew, SS and FF
     - ``core_clk`` 37.2 and 25.2 ps (FF an estimate, its latest sink being
       an SRAM), each ``lane_clkN`` 10.2 and 5.2 ps
     - ``core_clk`` 32.2 and 23.2 ps, each ``lane_clkN`` 9.5 and 5.1 ps
   * - Clock insertion, SS and FF
     - ``core_clk`` 228.5 and 138.7 ps (FF an estimate), ``lane_clk0`` to
       ``lane_clk3`` 131.9 to 136.0 ps and 71.5 to 73.4 ps
     - ``core_clk`` 224.3 and 136.2 ps, ``lane_clk0`` to ``lane_clk3``
       125.8 to 129.5 ps and 69.1 to 70.9 ps
   * - Registers on port paths, clock arrival from the mean, SS to FF
     - within the bound of 50 ps
     - 4.2 to 6.5 ps, against 41.65 ps
   * - Gray pointer buses, bit-to-bit spread, SS and FF (worst of 8)
     - 23.2 and 8.6 ps
     - 20.0 and 6.9 ps
   * - Gray pointer buses, delay, SS and FF (worst of 8)
     - 153.8 and 69.8 ps
     - 145.7 and 67.1 ps
   * - Synchronizer settling time at SS, least on a core and a lane clock
     - 786 and 1,757 ps (the sign-off's slack of those paths), against 500
       and 1,000 ps
     - 613.7 and 1,425.4 ps, 25 synchronizers, against 416.5 and 833 ps
   * - Elastic-buffer read to output, earlier and later sample
     - 13 and 14 cycles
     - 13 and 14 cycles
   * - Lane alignment and pin-to-pin latency over 16 restarts
     - exact, 22 to 23 cycles, a spread of 1 cycle in every seed
     - exact, 22 to 23 cycles, a spread of 1 cycle in every seed
   * - Throughput, samples a cycle
     - 4.000
     - 4.000, which is 4.8 GS/s at 833 ps
   * - SLVT share, whole block
     - 9.67%
     - 22.27% (top 23.30%, lane partition 0.32%)
   * - Scan
     - 16 chains, longest 1,104 flip-flops, shifted through
     - the same 16 chains, lengths and inversions, shifted through
   * - Utilization of the L
     - 51.8% at the floorplan, 53.2% placed (release 1.0), 53.7% routed
       without fill after the ECO
     - 54.0% placed
   * - Square coefficients at -30 dBFS after 16 blocks, bound 512 LSB
     - 0 LSB (release 1.0: 5,721 LSB, run r17)
     - within 512 LSB in run r31 (release 1.3.1 above)

The release 1.1 column is run r19's, on the ECO's top with release 1.0's lane
partition. The grade's limits are release 1.1's but for the clock periods and
the SRAM power of the drop analysis (Budgets above).

The grade's workload runs at 834 ps on ``core_clk`` and 1,668 ps on the lane
clocks, since the testbench rounds the half period to whole picoseconds, so
its power counts activity 0.12% below that at 833 ps. The power is the
sign-off's figure, which counts each SRAM by its scaled typical-only view and
again by the 1.8 mW of the drop analysis, and is therefore an estimate that
errs high. The top's worst drop, 10.3 mV on ``VDD`` at the coefficient store's
SRAM, rests on the same views and is an estimate too. The plan's estimate
from run r19 was 80.4 to 80.5 mW and about 1.47%.

What integration takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's GDS, netlist, SPEF, Liberty and SDC of both modes, which ``make
handoff`` writes into ``build/handoff-1.2/``, and the lane partition's own
views in the same folder. The LEF of both levels equals release 1.1's byte for
byte, which ``make grade-handoff-views`` checks, so the outline, the pins and
their order, the supply pins and the obstructions are unchanged. The SRAM
views, the scan chains and the latency in core cycles are unchanged too. The
SDC's port budgets refer to another register inside the block
(``doc/integration.rst``, release 1.2).

Listed miss
~~~~~~~~~~~

The testbench's ``resets`` run fails at 832 ps with seed 1, on a race of the
testbench. It draws a lane reset's phase from 1 to 999 ps after a core edge,
which assumes a 1 ns period, and a draw of 832 ps puts lane 3's reset on a
core edge. The testbench counts that edge as the first of fifteen, while the
synchronizer samples the reset at the next one, so it checks ``out_valid`` one
edge before it falls. The design takes the same edges as at 1 ns. The grade's
bench runs at 834 ps, where every run passes, and ``make
grade-listed-misses`` repeats the 832 ps run and fails if it stops failing in
this way. At 834 ps a draw of 834 ps would meet the same race.

Known limits
~~~~~~~~~~~~

Release 1.2 keeps the known limits of release 1.1, and adds those that the
known limits above give for the grade: the listed miss above, the lane
tolerances that shrink in time (GV7), no synchronizer failure rate (GV1), no
project limit on the write pointer's clock-referenced crossing delay (GV3),
and power and drop that rest on scaled SRAM views.

Rebuilding the releases
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is rebuilt at its own commit, ``ecec2f0``, with ``make signoff
RELEASE=1 REPORT_RUN=r16`` there, and release 1.1 at ``d70e6e1`` with ``make
signoff RELEASE=1 REPORT_RUN=r19``, as described below. From release 1.2's
commit one checkout builds all three:

.. code-block:: sh

   git clone <repository> kolding-cal && cd kolding-cal
   git checkout 0b90ede
   mkdir -p <scratch>/kolding-cal-build && ln -s <scratch>/kolding-cal-build build
   make signoff RELEASE=1 REPORT_RUN=r22

The run builds release 1.0's two levels, release 1.1's ECO and the grade's two
levels from the RTL to GDS and hand-off views, signs off all five
configurations with the release bars, runs every project script on each
release and repeats the grade's listed miss. It ends with ``release-compare``,
which holds release 1.0's and 1.1's 81 outputs (databases, netlists, GDS, lane
views and hand-off views) to run r19's digests in ``runs/r19_digests.txt``,
and fails on a changed, missing or new file. The run ends with ``signoff:
PASS`` only when all of this passes. ``make grade-gds`` alone rebuilds the
grade's levels, and ``make handoff`` the views of all three releases.

The grade's constraints, flow settings, lane views and design descriptions
stand in ``grade/``, and these targets serve it:

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make grade-TARGET``
     - any target of the project in the grade's copy of the sources,
       ``build/grade/tree``, with the grade's constraints, flow settings and
       lane views (``make grade-gds``, ``make grade-checks``, ``make
       grade-bench``). ``make grade-tree`` writes the copy.
   * - ``make grade-handoff-views``
     - the grade's hand-off views in ``build/handoff-1.2/``, failing unless
       the LEF of both levels equals release 1.1's
   * - ``make grade-pin-plan``
     - rewrites the grade's top pin plan,
       ``grade/flow/kolding_cal/pin_plan.tcl``, from release 1.1's hand-off
       abstract

Release 1.1
-----------

Release 1.1 of Kolding-CAL is commit ``d70e6e1``. It was signed off by
run ``r19``: ``make signoff RELEASE=1 REPORT_RUN=r19`` in a fresh clone of that
commit, with 6 layout threads, rebuilt release 1.0's two levels from the RTL to
GDS, built the ECO of release 1.1 on release 1.0's routed top, and gave
SIGNOFF PASS with the sign-off's release bars at the lane partition, at
release 1.0's top and at the ECO, and every project script passed on release
1.0 and again on release 1.1. Release 1.0's own sign-off therefore still
passes, and make still rebuilds its database. Release 1.0's RTL, scripts and
database are unchanged in release 1.1.

.. image:: ../runs/kolding_cal_layout.png
   :width: 300
   :alt: Routed layout of the top: the L outline with the notch at the
         northeast, the four lane partitions on the west edge, the capture
         SRAMs on the south edge

The picture shows release 1.1's routed top from run r19.

What changed
~~~~~~~~~~~~

At -30 dBFS release 1.0 drove the square coefficients ``c2`` and ``c2'`` to
5,721 LSB, which adds 44 LSB rms of error, six times that of the uncorrected
output, when the level returns to -10 dBFS. Two causes were found in the
reference model: the offset pattern at half the sample rate, which reaches the
square correlation through the mean of the square until the offset loop has
settled, and below -30 dBFS the quantization noise, which the power
normalization scales up. Release 1.1 removes both:

* the estimator correlates the square terms with the square less the
  channel's mean square (``P_i >>> 23`` of pass 1);
* blocks below the square power (``B < 36``, about -12 dBFS, where the square
  distortion reaches the quantization noise) make no square update, as blocks
  below the cubic power make no cubic update.

The specification bounds the square coefficients at -30 dBFS by 512 LSB, and
the low-level convergence run checks it. Release 1.0 fails the check with
5,721 LSB (run r17), and release 1.1 meets it with 0 LSB. At -10 dBFS the
square power never acts, and the centered square keeps the offset pattern out
of the square terms: in the model the square error there falls from 446 to
165 LSB and the output error from 2.33 to 1.92 LSB rms.

The change is the patches in ``eco/`` (``eco/README.rst``). Release 1.0's
RTL, scripts and cases stay as they are, and make applies the patches to a
copy, synthesizes it and patches release 1.0's routed top
(``flow/kolding_cal/functional_eco.tcl``). The change was read by a reviewer
with only the specification and the patches, who found that the centered
square alone runs away below -30 dBFS, which led to the square power
(``doc/design_review.rst``, SQ1 to SQ4).

The ECO
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Registers with a new next state
     -
     - ``square_operand`` (17 bits), ``square_shift`` (6 bits)
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     -
     - 196, 51, 0, 0 (goals 200 and 51)
   * - Nets rerouted (sign-off)
     -
     - 407 (goal 450)
   * - Registers added
     -
     - none, so the 16 scan chains are unchanged
   * - Setup at SS with 5% OCV, worst mode
     - +32.1 ps
     - +32.1 ps
   * - Hold at SS and FF, worst mode
     - +5.0 ps
     - +5.0 ps
   * - Flat setup and hold, both modes
     - +23.0 ps, +5.1 ps
     - +23.0 ps, +5.2 ps
   * - Cells after synthesis (the sign-off's netlist)
     - 71,707
     - 69,765 (the patched netlist, which the ECO's ``equiv`` compares)
   * - Cell area of the top
     - 11,555 um2
     - 11,571 um2
   * - Power on the workload at TT
     - 67.1 mW (estimate)
     - 67.1 mW (estimate)
   * - Static drop, worst rail
     - 1.22% (estimate)
     - 1.22% (estimate)
   * - Lines, branches; mutants, all and control
     - 99.2%, 98.0%; 100%, 95%
     - 99.2%, 98.0%; 100%, 95%

The patched netlist is a new synthesis of the whole patched RTL, so its count
differs from release 1.0's. The layout keeps release 1.0's gates and takes
from it only the fan-in cones of the two changed registers. Run r18
(``runs/r18_functional_eco.rst``) gives the stage's figures, and
``runs/kolding_cal_eco_region.png`` shows the changed region.

What integration takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's GDS, netlist, SPEF, Liberty and SDC of both modes. The LEF, the
lane partition's views, the SRAM views, the pins, the scan chains and the
supply pins are unchanged. The SDC's port budgets now refer to another
register inside the block (``doc/integration.rst``, release 1.1).

Known limits
~~~~~~~~~~~~

Release 1.1 keeps the known limits of release 1.0 below, but for the square
coefficients at -30 dBFS, which the bound now covers. It adds these:

* The square power, like the cubic power, is told from a lower threshold
  (``B`` from 31 to 35) only by the estimator's unit simulation, since no
  top-level run has such a block.
* The square loop is slow at the convergence step shifts: in 16 blocks at
  -10 dBFS it moves the square coefficients by at most 9 LSB, and in 160
  blocks it moves each toward the converter's mismatch.
* Release 1.1's test cases are written by make from the patched model in the
  ECO's copy, and are not committed.

Rebuilding releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   git clone <repository> kolding-cal && cd kolding-cal
   git checkout d70e6e1
   mkdir -p <scratch>/kolding-cal-build && ln -s <scratch>/kolding-cal-build build
   make signoff RELEASE=1 REPORT_RUN=r19

The run ends with ``signoff: PASS``. ``RELEASE=1`` holds the layout at 6
threads. Release 1.0's run r16 laid out with 8, and a rebuild of release 1.0
with 6 repeated its figures exactly, so both releases are built with 6 from
now on. ``make gds`` alone rebuilds release 1.0's levels, ``make eco-gds``
release 1.1's top from them, and ``make handoff`` the views of both releases.
To rebuild release 1.0 at its own commit, check out ``ecec2f0`` and follow the
steps below.

The patches and the design description of the patched copy stand in
``eco/``, and these targets serve release 1.1:

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-tree``, ``make eco-gds``
     - the patched copy of the sources in ``build/kolding_cal_eco/tree``,
       then its synthesis and the ECO on release 1.0's routed top, to GDS
   * - ``make -C build/kolding_cal_eco/tree bench WITH_ECO=``
     - any simulation target in the copy, on release 1.1's RTL (also
       ``unit``, ``latency``, ``restart``)
   * - ``make eco-scripts``
     - the project's checks, simulations and read-back on release 1.1

Release 1.0
-----------

Release 1.0 of Kolding-CAL is commit ``ecec2f0``. It was signed off by run
``r16``: ``make signoff RELEASE=1 REPORT_RUN=r16`` in a fresh clone of that
commit rebuilt both levels from the RTL to GDS and hand-off views, gave
SIGNOFF PASS with the sign-off's release bars at the lane partition (28
checks) and at the top (31 checks), and every project script passed. The
figures of this section come from that run.

The RTL was frozen with the outline at commit ``f5f0a85``. Release 1.0
changed it in two places, each for a case of the review table
(``doc/design_review.rst``): the port gating in test mode (CL3) and the cubic
power rule (CL6). Release 1.1 changes it only by the ECO patches (SQ1 to SQ4),
release 1.2 not at all, and release 1.3 by its clock-gate patches in
``lowpower/patches/`` (LP1 to LP6 and PR1 to PR14).

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file, with ``DIFFERENTIATOR_TAPS`` at 5
     - ``rtl/``
   * - Specification, interface and integration notes
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``
   * - Reference model and test cases
     - ``model/``, ``tests/cases/``
   * - Testbench, project simulations and unit benches
     - ``tb/``, ``tests/``
   * - Constraints of the ``func`` and ``shift`` modes, both levels
     - ``constraints/``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and ECO scripts
     - ``tools/``, ``flow/``, ``scripts/``
   * - Lane partition views, committed and held to the rebuilt ones
     - ``views/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Measurements of the Gray buses, latency, clocks and worst paths
     - ``doc/measurements.rst``
   * - Run records
     - ``runs/``

The RTL folder also holds simulation models of the kit cells and SRAMs in
``rtl/models/``, and ``model/`` holds the bit-accurate reference model. The
top reads the lane partition's LEF and Liberty views committed in ``views/``.
``make views`` rebuilds them into ``build/lane_receiver/views/``, the sign-off
of both levels compares the two, and ``make update-views`` copies the rebuilt
ones into ``views/``. Only ``tools/`` names the tools. ``signoff/`` holds
the sign-off configuration of both levels, later also those of the ECO, of
both levels of the grade and of release 1.3's top, and the open items in
``signoff/pending``.

The GDS, netlists, SPEF, Liberty and LEF views and the SRAM corner views are
built, not committed. ``make handoff`` writes them into ``build/handoff/``,
and ``doc/integration.rst`` lists each with its corner and what it leaves
out.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Lane partition
   * - Setup at SS with 5% OCV, worst mode
     - +32.1 ps
     - +78.7 ps
   * - Hold at SS and FF, worst mode
     - +5.0 ps
     - +14.3 ps
   * - Static drop, worst rail
     - 1.22% (estimate)
     - 0.13%
   * - Power on the workload at TT
     - 67.1 mW (estimate)
     - 0.43 mW
   * - Cells after synthesis
     - 71,707 in the top's netlist, 74,604 logic cells over both levels
     - 788
   * - Die area
     - 42,329 um2 (goal at most 42,329)
     - 342.3 um2

Figures that pass through an SRAM rest on SRAM views scaled from a
typical-only view, and are estimates. The plan puts the block at about 50,000
instances, and ``DIFFERENTIATOR_TAPS`` is 5. No tap count from 5 to 11 brings
the block near the plan, and 5 comes nearest (``runs/r01_tap_count.rst``).

Known limits
~~~~~~~~~~~~

* The skew pattern of channels 0 and 2 against 1 and 3 is not observable for
  an input that fills a band symmetric about a quarter of the sample rate.
* A signal at a quarter of the sample rate, or so near it that a channel's 256
  samples of a block hold less than one cycle of it, is constant in each
  channel. The offset and gain loops take it for mismatch, remove it from the
  output and can drive the cubic coefficients past 10,000 LSB. Set freeze
  while such a signal can be present.
* The cubic coefficients adapt only in blocks of at least the cubic power
  (``B = 36``, about -12 dBFS) and keep their values below it. No top-level
  run has a block between ``B = 31`` and 35, so only the estimator's unit
  simulation tells the threshold of 36 from a lower one.
* The square coefficients follow noise at -30 dBFS, and no bound covers them.
* One lane-partition mutant run of an earlier build once aligned one frame
  late with no mutant applied. It was not reproduced in 9,119 runs and stays
  listed in ``signoff/pending``.
* Part of the sign-off's equivalence to the RTL rests on random simulation of
  the memory polynomial's products.
* The SRAM views are scaled estimates, and the SRAM layouts are the kit's
  empty ``fakeram`` cells, which your merge fills.
* No capture mode (``test_mode`` at 1, ``scan_en`` at 0) is timed.
* The filtered-error memory's checker counts only outside a release, so at
  the release the mutant that holds that memory's write enable at 1 survives
  the top-level bench (95% of the control mutants).

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   git clone <repository> kolding-cal && cd kolding-cal
   git checkout ecec2f0
   mkdir -p <scratch>/kolding-cal-build && ln -s <scratch>/kolding-cal-build build
   make signoff RELEASE=1 REPORT_RUN=r16

The run ends with ``signoff: PASS``. It also rewrites the measurement pages
in ``doc/measurements/`` and the picture ``runs/kolding_cal_layout.png`` in
your checkout. ``make handoff`` alone gives the hand-off views.
