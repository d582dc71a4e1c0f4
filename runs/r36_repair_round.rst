Run r36: the metal-only round of release 1.4.2 and its sign-off
===============================================================

Run r36 made release 1.4.2's two repairs on release 1.4.1's routed top and signed them off on a
working build. Make rebuilt releases 1.0 to 1.4.1 to GDS as far as release 1.4.1 needs them
(``make grade-lane grade-views spare-gds clip-synth clip-gds``), synthesized the patched copy
(``make repair-synth``) and ran the round and the GDS merge (``make repair-gds``, 14 s for the
round). ``signoff run`` then judged the lane partition (``lane_receiver_4800``, with the release
bars) and the top (``kolding_cal_4800_repair``) with ``--record``, which wrote the top's row of
``runs/signoff.csv`` (commit afed098). Both gave SIGNOFF PASS. The release build of release
1.4.2 is run r37.

Cause and repair
----------------

Bit 13 of the estimator word was registered as ``capturing || busy``. A capture takes word 0 in
the cycle in which ``begin_capture`` is decided, and ``capturing`` rises one cycle later, so in
the cycle after a frozen block's ``t = 2175`` neither term was set while the capture ran. The
repair adds ``capture_start`` (``begin_capture``) to the term. In the layout the data of
``status_busy`` becomes the OR of its old data and the data of ``u_capture.write_enable``, the
capture's store term behind the reset, with one spare NOR2 and one spare inverter.

A core reset cleared ``aligned`` in the deskew and reset the lanes' read pointers at the same
edge. The two reach each lane through separate synchronizers, so a lane edge between their
arrivals could see ``aligned`` at 1 with read pointer 0 and flag an overtake. The repair ties
the lane partitions' core-side reset high, so that the flush loads the read pointers one edge
after ``aligned`` falls. In the layout the four ``core_rst_n`` pins leave the reset tree for a
net driven by a spare inverter whose input stays on its cluster's low tie.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Try
     - What it did
     - What it found
   * - 1
     - The round as committed, with the first version of the bench, whose ``short_resets`` run
       forced ``aligned`` inside the lane partitions from the bench itself
     - The round passed as below. The sign-off's bench may not reach into the design, and its
       mutant builds flatten the top, where ``bench.dut.u_lane0`` does not exist ("Can't find
       definition of 'u_lane0'"). The delay moved to its own top,
       ``tests/short_resets/short_resets_tb.sv``, run by ``make repair-bench-variants``.
   * - 2
     - The busy repair alone, without the lane pins, signed off for slack only
     - Setup 12.7 ps at SS against release 1.4.1's 13.0 ps, on the same path
   * - 3
     - Both repairs with the rerouted nets held to M2 and M3, away from the clock tree's layers
     - Setup 12.7 ps at SS. Not kept: the change is not in the paths (see below).
   * - 4
     - A bound of 5 rerouted nets
     - The round failed with "9 nets rerouted, more than the bound of 5", as it must.

The worst setup path of releases 1.4.1 and 1.4.2 is the same, ``cfg_in_valid`` to
``u_packet_handler.slot[0]``, with the same data arrival and capture clock to 0.1 ps. The port
budgets count from the register whose clock arrival lies nearest the mean at the corner, and the
round's wires move the mean by a fraction of a picosecond, which picks another register: 252.6
ps at SS in release 1.4.1 and 253.6 ps in release 1.4.2. Every input path then starts 1.0 ps
later, and the worst slack falls from 13.0 to 12.0 ps. The tries above show the choice moving
with any change to the wires, so no setting of the round restores it.

The round
---------

.. code-block:: text

   round: 34 spares used by release 1.4.1 in 17 clusters, which alone give spares
   round: 89 free inverters and NOR gates in those clusters
   round: spare_57_nor0 taken, 24.9 um from its anchor
   round: spare_57_inv1 taken, 1.2 um from its anchor
   round: spare_131_inv0 taken, 105.2 um from its anchor
   round: 4 lane reset pins moved to repair_lane_core_rst_n
   round: 3 spares taken, 37 listed in build/repair/reports/used_spares.txt
   round: nets rerouted 9, of which 9 changed by the round
   round: router DRC count 0
   round: func_ss setup worst 11.6 ps, through the fix 188.5 ps
   round: func_ff hold worst 6.3 ps, through the fix 85.9 ps
   round: shift_ss setup worst 603.7 ps, through the fix 4398.1 ps
   round: PASS

The round reports no slew, capacitance or fanout violator. The picture
``runs/kolding_cal_4800_repair_region.png`` (``make repair-picture``) shows the three spares and
their nets.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lane_receiver_4800: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
   SIGNOFF PASS kolding_cal_4800_repair: 31 passed; not applicable: antenna, faults, record

.. list-table:: Figures of ``kolding_cal_4800_repair`` (``report.json``)
   :header-rows: 1

   * - Figure
     - Release 1.4.2 (r36)
     - Release 1.4.1 (r34)
   * - Setup slack at SS, hold slack at FF
     - 12.0 ps, 4.8 ps
     - 13.0 ps, 4.8 ps
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 9 (bound 18)
     - 0, 0, 0, 0; 73 (bound 150)
   * - Frozen check (ports, pins, pin order, outline, base layers, clock tree, M8, M9, V7, V8)
     - 10 of 10 passed, against release 1.4.1's top
     - 10 of 10 passed, against release 1.4's top
   * - Equivalence with the patched RTL
     - 6 of 6 passed
     - 6 of 6 passed
   * - Power at TT (estimate)
     - 72.56 mW
     - 72.56 mW
   * - Lines, branches by the design's own bench
     - 99.3%, 98.3%
     - 99.28%, 98.33%
   * - Mutants, all
     - 96.7%; survivor 14 is the listed one
     - 96.7%; survivor 14 listed
   * - Bench runs
     - 17 of 17, ``busy_edge`` among them
     - 16 of 16

Project scripts of release 1.4.2
--------------------------------

In the working checkout, ``make repair-TARGET`` on the round's layout:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Result
   * - ``checks``
     - PASS: clock trees (core skew 36.8 ps at SS, 23.6 ps at FF; insertion 252.1 ps, 148.8 ps),
       Gray buses (20.0 ps, 145.7 ps at SS), synchronizers (631.3 ps core, 1,425.4 ps lane at
       SS), flat timing (func setup 10.9 ps at SS, hold 6.3 ps at FF; shift setup 355.5 ps),
       SLVT share 8.52%, the four-state runs, the spare inventory with 37 used spares, the reach
       (29.16 um, 2,942 correction cells beyond 15 um, as in release 1.4.1)
   * - ``latency``, ``restart``, ``unit``, ``check-floorplan``
     - PASS
   * - ``lockstep`` against release 1.4.1
     - PASS: 11 runs, the clip run among them, every port and SRAM pin compared
   * - ``repair-bench-variants``
     - PASS: ``busy_edge`` and ``short_resets`` pass on release 1.4.2's RTL and fail on release
       1.4.1's, at 833 ps and 1 ns. On release 1.4.1's RTL ``busy_edge`` reads bit 13 at 0 at
       edge T + 2, and ``short_resets`` has 21 failure lines, alignments a frame late and
       overflow bits among them.
   * - ``repair-used-spares-check``
     - PASS: the committed list equals the round's, 37 spares
   * - ``repair-bench-variants`` on a bad input
     - With release 1.4.2's copy given for release 1.4.1's as well (``CLIP_TREE=build/repair/tree``),
       FAIL: both runs pass on the "released" RTL at both periods, which the target rejects

The flat functional setup at SS falls from 11.6 ps to 10.9 ps. The flat run's input paths also
count from the register nearest the mean clock arrival, but its worst path was not compared with
release 1.4.1's. ``handoff-readback``
and the hand-off views of release 1.4.2 were not run on the working build; run r37 runs them.
