r09: ECO stage and the first whole sign-off runs
================================================

Both levels now pass through an ECO stage after routing
(``flow/<level>/eco.tcl``). It reads the routed database, extracts it and reads
the parasitics for SS and FF in both modes, repairs what setup and hold still
miss, routes only the nets of the cells that it added, resized or moved, fills
the rows and writes ``final.odb``, ``final.def`` and ``final.v``. The GDS, the
lane views, the hand-off views and the sign-off all read that output. The
lane partition was rebuilt through the ECO and its views written again, and
the top was then built from synthesis to GDS on those views, at commit
``0240dbc``.

The route stage of the top repairs hold on global routes. On extracted wires
its hold at FF was 0.4 ps short, and the project's flat check had earlier
read 10.3 ps short at FF inside a lane partition. The ECO lines of the two
levels:

.. code-block:: text

   lane_receiver  eco: before, func_ff: setup 186.0 ps, hold 11.3 ps
                  eco: 4 cells added, resized, moved or connected anew, 11 nets routed again
                  eco: after, func_ff: setup 185.2 ps, hold 15.4 ps
   kolding_cal    eco: before, func_ff: setup 289.6 ps, hold -0.4 ps
                  eco: 101 cells added, resized, moved or connected anew, 270 nets routed again
                  eco: after, func_ff: setup 289.6 ps, hold 6.1 ps

The router finished both ECOs with no violation. A second ECO round on the
lane's own output found nothing to repair and reported that the routed design
was unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Top hold at FF, extracted (ps)
     - -0.4
     - 6.1
   * - Top setup at SS, extracted (ps)
     - 44.3
     - 44.3
   * - Lane hold at FF, extracted (ps)
     - 11.3
     - 15.4
   * - Flat hold at FF, ``func`` and ``shift`` (ps)
     - -10.3 (r08's build)
     - 6.1

Sign-off
--------

The lane partition's whole run gave SIGNOFF PASS. Its first run failed only
the ``record`` check, because ``runs/signoff.csv`` had no row for the level
yet. It was run again with ``--record``, which wrote the row:

.. code-block:: text

   signoff run signoff/lane_receiver.toml --record
   figures: ... cell_area_um2=178.33 power_mw=0.42995 period_ns=1 setup_slack_ns=0.087065 hold_slack_ns=0.015555
   SIGNOFF PASS lane_receiver: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's whole run (``signoff run signoff/kolding_cal.toml --record``) was
started after the lane partition's passing run, on the same GDS, and had not
finished when this record was written. The checks that had ended all passed:

.. code-block:: text

   PASS  lock, design, grid, bench (15 of 15), coverage, crossings, macros (19 of 19)
   PASS  equiv, parasitics, electrical (13 of 13), slack (39 of 39), corners, lvs

Still running at that time were the gate simulation, mutants, DRC, power,
drop, ``levels`` and ``record``. The top's verdict is therefore open and not
recorded here.

Project scripts
---------------

Every project script passed on the ECO output of both levels:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make checks``
     - PASS: skew 35.2 ps and insertion 252.4 ps (``core_clk``, SS), Gray
       spread 21.9 ps and delay 139.7 ps (SS), flat setup 44.3 ps and hold
       6.1 ps, SLVT 19.14% of the block, every scan chain, no unknown output
   * - ``make latency``
     - PASS, at most 14 cycles
   * - ``make restart``
     - PASS, four seeds
   * - ``make unit``
     - PASS, the estimator and the correction at 5, 7, 9 and 11 taps
   * - ``make check-floorplan``
     - PASS

Not run: ``make signoff`` as one command from a clean checkout. The levels
were rebuilt by ``make views`` and ``make gds`` in the working tree, and the
two sign-off runs and the scripts were started by hand in the order that
``make signoff`` uses. The equivalence proofs of ``make equiv`` still take
the placed netlists and do not cover the ECO's hold buffers; the sign-off's
own equivalence check reads the final layout.
