Run r34: the metal-only round of release 1.4.1 and its sign-off
===============================================================

Run r34 made release 1.4.1's fix on release 1.4's routed top and signed it off on a working
build. In a clean clone of commit a46891a, with 6 layout threads, make rebuilt releases 1.0 to
1.4 to GDS (``make lane views gds eco-gds grade-lane grade-views grade-gds lowpower-gds
spare-gds``, 14 minutes), synthesized the patched copy (``make clip-synth``) and ran the round
and the GDS merge (``make clip-gds``, 18 s for the round). ``signoff run`` then judged the lane
partition (``lane_receiver_4800``) and the top (``kolding_cal_4800_eco``) with ``--record``,
which wrote the top's row of ``runs/signoff.csv`` (commit d3593bd). Both gave SIGNOFF PASS.

The project's scripts of release 1.4.1 ran on the same layout in the working checkout, whose
releases 1.0 to 1.4 equal run r33's digests (``make release-compare``: 198 same, 0 different).
The release build of release 1.4.1 is run r35.

Attempts
--------

The round's script and settings are those of ``clip/``. Earlier tries of the same round, on the
same start, are listed with what they found.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Try
     - What it did
     - What it found
   * - 1
     - The cones synthesized freely on the spare types, as a two-level cone of NAND and NOR
       gates from the saturation taps to each detect flop
     - Setup -112.7 ps at SS through the fix. The taps sit at the end of the final-sum stage,
       which keeps 13.5 ps, and the cone put three gates and the wire to a spare flop after them.
   * - 2
     - One AOI22 a channel, instantiated in ``clip/cones.v``: the two taps on its first pair and
       the channel's window enable on both pins of its second, the enables formed from the valid
       bits and the reset off the saturation path; SLVT spares taken for gates on that path
       within 6 um of the nearest LVT one
     - Setup +26.5 ps at SS through the fix, 11.6 ps worst at the top, hold +6.3 ps at FF. Kept.
   * - 3
     - The changed nets routed on M2 to M5 alone, so that M6 and M7 would stay release 1.4's
     - The router's global step then rerouted 4,762 nets across the top. Not kept: the round
       routes on the flow's layers and changes M1 to M7 and V1 to V6.
   * - 4
     - Checks of the round on bad settings: a bound of 60 rerouted nets, and a used spare
       (``spare_10_inv0``) moved by 0.5 um before the comparison
     - The round failed with "73 nets rerouted, more than the bound of 60" and with "moved or
       changed master", as it must.

The round
---------

.. code-block:: text

   round: 34 spares used, listed in build/clip/reports/used_spares.txt
   round: 73 nets whose pins changed unwired for routing, listed in build/clip/reports/changed_nets.txt
   round: nets rerouted 73, of which 73 changed by the fix, listed in build/clip/reports/rerouted_nets.txt
   round: router DRC count 0
   round: func_ss setup worst 11.6 ps, through the fix 26.5 ps
   round: func_ff hold worst 6.3 ps, through the fix 18.6 ps
   round: shift_ss setup worst 604.9 ps, through the fix 4322.9 ps
   round: shift_ff hold worst 6.3 ps, through the fix 18.6 ps
   round: final-sum stage with the taps' load, setup 13.5 ps
   round: run time 18 s
   round: PASS

The 34 spares come from 17 clusters: 6 flops, 20 gates (4 AOI22, 5 inverters, 4 NAND2, 6 NOR2,
1 OAI22) and 8 buffers as repeaters. The longest connection, 130 um from the combined clip to the
sticky bit's gates, takes two buffers. The picture ``runs/kolding_cal_4800_eco_region.png``
(``make clip-picture``) shows the used spares and their nets.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lane_receiver_4800: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal_4800_eco: 31 passed; not applicable: antenna, faults, record

A first run of the top alone, before the lane partition's own run, failed only ``levels`` ("no
run of its own has judged this GDS") and counted the lane partitions at 0 mW (70.53 mW). It was
not recorded, and the recorded run followed the lane partition's.

.. list-table:: Figures of ``kolding_cal_4800_eco`` (``report.json``)
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (r34)
     - Release 1.4 (r33)
   * - Setup slack at SS, hold slack at FF
     - 13.0 ps, 4.8 ps
     - 12.7 ps, 5.9 ps
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 73 (bound 150)
     - \-
   * - Frozen check (ports, pins, pin order, outline, base layers, clock tree, M8, M9, V7, V8)
     - 10 of 10 passed
     - \-
   * - Equivalence
     - 6 of 6 passed, with the spare flops matched to the RTL's registers
     - 6 of 6 passed
   * - Power at TT (estimate), standard cells, the spares' own
     - 72.56 mW, 39.53 mW, 0.26 mW
     - 72.56 mW, 39.53 mW, 0.26 mW
   * - Static drop (estimate)
     - 1.46%
     - 1.46%
   * - Lines, branches by the design's own bench
     - 99.28%, 98.33%
     - 99.266%, 98.294%
   * - Mutants, all and control
     - 96.7%, 100%; survivor 14 is release 1.3's listed mutant 13
     - 96.7%, 100%; survivor 13 listed

Survivor 14 inverts the test enable of the coefficient store SRAM's clock gate, the mutant that
release 1.3's draw numbered 13 and ``tests/lockstep/survivors.sh`` shows invisible by
construction: in functional mode it holds the gate open on a macro that acts only on its own
enables.

Project scripts of release 1.4.1
--------------------------------

In the working checkout, ``make clip-TARGET`` on the round's layout:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Result
   * - ``checks``
     - PASS: clock trees (core skew 36.8 ps at SS, 23.6 ps at FF; insertion 252.1 ps, 148.8 ps),
       Gray buses (20.0 ps, 145.7 ps at SS), synchronizers (631.3 ps core, 1,425.4 ps lane at
       SS), flat timing (func setup 11.6 ps at SS, hold 6.3 ps at FF; shift setup 355.5 ps),
       SLVT share 8.52%, scan shift through all 16 chains, the four-state runs on RTL, netlist
       and layout with the 102-gate check, the spare inventory with the used list, the reach
   * - ``latency``, ``restart``
     - PASS: 13 and 14 cycles; 22 to 23 cycles over 16 restarts for both seeds
   * - ``unit``, ``handoff-readback``
     - PASS
   * - ``check-floorplan``
     - FAIL at a46891a: chain 12 lost at net ``_002198_``, 390 flops on no chain. The trace
       stopped at the reset synchronizer's scan mux, whose scan enable the routed top buffers
       through inverter pairs, which the check did not follow. Release 1.4's final database
       fails the same way; its placed database, which release 1.4's runs checked, passes. With
       the check following inverter pairs as well (commit bf9d418), PASS on release 1.4.1's
       final database and on release 1.4's placed and final databases.
   * - ``lockstep``
     - FAIL at a46891a: ``scan_hold`` was listed as a difference, as against release 1.2, and no
       longer differs against release 1.4. With no listed run (bf9d418), PASS: 11 runs, the clip
       run among them, every port and SRAM pin compared
   * - ``check-spares-bad-used``
     - PASS: the inventory fails on a used spare left out of the list and on an unused spare
       taken off its tie
   * - ``clip-used-spares-check``, ``clip-handoff-views``
     - PASS: the committed list equals the round's, 34 spares; the top's LEF equals release
       1.4's

The reach left by the 147 complete clusters, reported and not held to a limit: 29.16 um worst
for every cell and for the correction cells, 267 of 86,201 cells beyond 25 um, 2,942 of 39,558
correction cells beyond 15 um. The nearest unused spare of each type is at most 22.0 um from
any cell.

Bench mutants
-------------

``make clip-bench-mutants`` (commit d3593bd, working build) built the bench in Verilator on
release 1.4.1's RTL, on release 1.4's and on 16 mutants of the fix, three at a time, in 40
minutes, and ran the clip run on each:

.. code-block:: text

   clip-mutants: patched clip: PASS in 390 s
   clip-mutants: release_1_4 clip: FAIL ... status 000001 sampled at edge 510: output clipped is 0, the output since the last clear gives 1
   clip-mutants: release_1_4 case a to g: FAIL each, alone (+clip_cases)
   clip-mutants: PASS the patched RTL passes; release 1.4's RTL fails the run and each of its 7 cases; 16 mutants fail the run

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Mutant
     - Change
     - First failure of the clip run
   * - ``no_window``
     - a clip counts in any valid cycle
     - bit set at edge 8795, after a restart (case d)
   * - ``no_lag_cycle``
     - the window check leaves out the lag's cycle
     - bit set at edge 9659, the restart with a square lag term
   * - ``newest_short``
     - the window check leaves out the differentiator's newest cycle
     - bit set at edge 8923 (case d)
   * - ``high_off_by_one``, ``low_off_by_one``
     - 32,767 or -32,768 counts as a clip
     - bit set at edge 4834, samples at the limits (case b)
   * - ``high_only``
     - only the upper limit counts
     - bit clear at edge 2666, channel 0 at -32,769
   * - ``channel_3_dropped``
     - channel 3 never sets the bit
     - bit clear at edge 2130
   * - ``early``, ``late``
     - the bit one edge early or late
     - edges 516 and 773 (case a)
   * - ``detect_no_reset``, ``combine_no_reset``, ``sticky_no_reset``
     - a register between the detect and the bit without its reset
     - bit set after a core reset, edges 10902, 10647 and 7579 (case f)
   * - ``clear_wins``, ``never_cleared``
     - a clear beats a clip at its edge; no clear at all
     - edges 522 and 516
   * - ``lane_reset_clears``
     - a lane in reset clears the bit
     - bit clear at edge 6216 (case g)
   * - ``bit_15``
     - the flag in bit 15
     - "status 008001 has bit 15 set"

The first run of the script, before the restart with a square lag term was added, found
``no_lag_cycle`` surviving: with zero lag coefficients the lag's invalid cycle changes no sum.
The clip run then gained that case (commit 8f9fb4e). A later run whose copy was rebuilt under it
failed on the missing bench list of 8 variants, as a check that cannot run must.
