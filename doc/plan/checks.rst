Project checks
--------------

The sign-off command times the top with the lane partition's Liberty views, so
it never sees a path inside a partition from the top's clock pins. It also does
not measure the Gray pointer buses, the SLVT share, the scan chains in
simulation or unknown values at the ports. The project's own checks cover
these. Each check prints its progress, prints every result as a line of the
form ``FIGURE name value``, and exits non-zero on a miss. A missing database,
netlist, parasitics file or report, a line that cannot be read and a constraint
that cannot be carried over all stop the check with ``FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Check
     - Limit
     - Make target
     - Script
   * - Clock skew and insertion delay of ``core_clk`` and ``lane_clk0`` to
       ``lane_clk3``, flat, at SS and FF
     - skew 80 ps, insertion 350 ps
     - ``check-clocks``
     - ``scripts/clock_tree.tcl``
   * - Gray pointer buses, four write and four read pointers, flat, at SS and
       FF
     - spread 250 ps, delay 800 ps
     - ``check-gray``
     - ``scripts/gray_buses.tcl``
   * - Settling time of all 25 synchronizers, flat, in ``func`` at SS and FF
     - half the capture clock's period
     - ``check-sync``
     - ``scripts/sync_settling.tcl``
   * - Setup and hold, flat, in ``func`` and ``shift``, at SS and FF
     - slack 0 ps
     - ``check-flat``
     - ``scripts/flat_timing.tcl``
   * - SLVT share of each level and of the block
     - 28% of cells
     - ``check-vt``
     - ``scripts/vt_share.py``
   * - Scan shift through all 16 chains
     - every bit out as shifted in
     - ``check-scan``
     - ``tests/scan/``
   * - No unknown control output after reset
     - never unknown
     - ``check-xprop``
     - ``tests/xprop/``
   * - Every clock gate's enable during the core reset (release 1.3,
       ``XPROP_GATE_CHECK=1``)
     - exactly 1 at every core edge in the reset
     - ``check-xprop``
     - ``tests/xprop/gate_check.sv``
   * - Release 1.3 against release 1.2 at every port and SRAM pin
     - no difference but the listed ``scan_hold`` run
     - ``lockstep``
     - ``tests/lockstep/``
   * - Release 1.3's RTL against release 1.2's, register by register
     - equal but for the listed registers
     - ``equiv-rtl-release``
     - ``tools/equiv_registers.py``, ``tests/equiv/``
   * - Release 1.3's standard-cell power on the sign-off's workload
     - 42.81 mW
     - ``make signoff``
     - ``scripts/power_target.py``

The latency from the elastic-buffer read to the output is measured by the
latency simulation of the verification section and is not repeated here.

Running the checks
~~~~~~~~~~~~~~~~~~

``make checks`` runs every check and goes on after a failure, so that you see
every result of one database. Each target can also be run alone. The
commands that name the tools are in ``tools/checks.mk``, and their logs are
written to ``build/checks/``.

The checks take the latest database of each level, in the order ``6_route``,
``5_cts`` and ``4_place``. Set ``CHECK_STAGES`` to choose another order, or
``CHECK_TOP_DB`` and ``CHECK_LANE_DB`` to name a database. A note is printed
when the database taken is older than an earlier stage of the same level,
because the flow has then not rebuilt it yet. Run ``make cts`` or ``make lane``
first to avoid that.

Every limit can be overridden for a trial run:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Check
   * - ``SKEW_LIMIT_PS``, ``INSERTION_LIMIT_PS``
     - 80, 350
     - ``check-clocks``
   * - ``SPREAD_LIMIT_PS``, ``DELAY_LIMIT_PS``
     - 250, 800
     - ``check-gray``
   * - ``SETTLING_SHARE``
     - 0.5 of the capture clock's period
     - ``check-sync``
   * - ``SLACK_LIMIT_PS``
     - 0
     - ``check-flat``
   * - ``VT_LIMIT``
     - 28
     - ``check-vt``
   * - ``CHECK_CORNERS``, ``CHECK_MODES``, ``XPROP_RUNS``
     - ``SS FF``, ``func shift``, ``rtl synth layout``
     - all
   * - ``CHECK_TIMEOUT``
     - 1800 s for each run, after which the check fails
     - all

The flat design
~~~~~~~~~~~~~~~

``scripts/flat_parasitics.tcl`` reads the database of one level and writes its
netlist and parasitics. A level whose signal nets all carry wires is
extracted. A level without wires is estimated from its placement, and every
check then marks its figures as estimates. A level with wires on only some
nets stops the check. Fillers, decaps and taps are left out of the netlist.

``scripts/flat_design.tcl`` links the top's netlist with the partition's
netlist, reads the top's parasitics and the partition's parasitics once for
each of ``u_lane0`` to ``u_lane3``, and stops if a net that drives a load has
no parasitics. It then reads the top's constraints for the mode, with
propagated clocks and the constraints' derates. The partition's own
constraints for the mode carry its crossing bounds (Gray pointers, status
bits, buffer entries, alignment state). Their exceptions are replayed into
every copy, with ``lane_clk`` renamed to the copy's lane clock and every
object prefixed with the copy's name. An exception that starts at a partition
port starts at the driving register in the flat design, so it is written with
``-through`` the port's pin. Clocks, port delays, loads and derates of the
partition's constraints are left to the top's file. Any other command in the
partition's file stops the check, so that a new kind of constraint is never
dropped.

Clock skew and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

The leaves of a clock are the clock pins of its registers and SRAM macros,
across both levels. Clock gates are nodes of the tree and are not leaves. The
insertion delay is the latest arrival of the rising edge at a leaf, from the
clock port. The skew is the latest arrival minus the earliest, over every leaf
of the clock. The derates of the constraints are removed for this check,
because they stand for variation between paths, which the timing checks
already count, and not for the tree's own balance. A leaf that sees the rising
edge only through an inversion stops the check. The check runs in ``func``,
since the tree is the same in ``shift``.

Gray pointer buses
~~~~~~~~~~~~~~~~~~

Each copy of the partition has two buses: the write pointer from
``write_gray`` to the first stages of ``u_write_pointer_sync``, and the read
pointer from ``read_gray`` to the first stages of ``u_read_pointer_sync``. The
script finds the four first stages of each bus by name, and the register that
launches each bit by tracing back from the first stage's data pin. It stops if
a bus has another width or a bit has another source.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - Delay
     - latest arrival at the first stage's data pin minus the latest arrival
       at the launching register's clock pin, the quantity that the
       partition's 800 ps bound limits
   * - Spread
     - for each bit and each transition, the arrival at the first stage's data
       pin minus the arrival of the capture clock at that stage, taken in the
       early and in the late analysis, and the largest range over the four
       bits within either analysis

Early and late arrivals are not mixed in the spread, because the four bits
share their launch and capture trees up to the last buffers.

Synchronizer settling time
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/sync_settling.tcl`` finds every synchronizer of the RTL by its
instance name in the flat design, six in each copy of the partition and
``u_core_reset`` at the top, and times the path from each bit's ``stage1``
register to the data pin of its ``stage2`` register in ``func``. The setup
slack of that path, with the derates and setup uncertainty of the
constraints, is the time that the first stage has to resolve. Each
synchronizer must keep at least half of its capture clock's period, which the
script reads from the loaded clock: 500 ps on ``core_clk`` and 1,000 ps on a
lane clock at 4.0 GS/s, 416.5 ps and 833 ps at the 4.8 GS/s grade. The kit
gives no metastability time constant, so no failure rate is computed. The rule
is set for SS and is applied at FF as well. The script prints one figure for
each of the seven instance names in the synchronizer table of the grade
section, the worst over bits and copies, and the count. A synchronizer that is not found, a path
between the stages that is not timed on the synchronizer's own clock, or a
count other than 25 synchronizers and 49 second stages stops the check with
``FAIL``.

Flat setup and hold
~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.tcl`` first counts the pins inside the flat design that
no constraint reaches, and misses on any. An endpoint that the timer lists as
unconstrained but that a path reaches under a maximum delay from an unclocked
port (the lane reset in ``shift``) is timed, so it is not counted. Ports are
left to the sign-off command. The script then reports the worst slack and the
total negative slack of setup and hold for one mode and corner. It writes the ten worst paths
of each to ``build/checks/reports/``. When the worst path passes an SRAM, the
check notes that its slack is an estimate, because the SRAMs' corner views are
scaled from a typical one. Setup is judged at FF too, as the sign-off command does.

SLVT share
~~~~~~~~~~

The script counts the standard cells of each level's netlist and those whose
master ends in ``_SL``. Fillers, decaps and taps are not counted, and SRAMs
have no threshold voltage. The block's share counts the top's cells and four
times the partition's.

Scan shift
~~~~~~~~~~

``tests/scan/chains.py`` traces every chain in the stitched netlists, from
``scan_in[N]`` through buffers, inverters, scan inputs and the partitions'
scan ports to ``scan_out[N]``. A flip-flop with an asynchronous clear is
entered through its scan mux (an ``AO22`` cell named after the flip-flop with
``_scan_mux``). Every scan flip-flop inverts, since ``SDFHx1`` has only
``QN``. The script writes each chain's length and polarity to an include file
for the testbench. The testbench ``tests/scan/scan_tb.sv`` holds
``test_mode`` and ``scan_en`` at 1, drives all five clocks at 100 MHz and
shifts random bits into all 16 chains for the longest chain's length plus 100
cycles. From the cycle at which the first bit can arrive, it compares every
``scan_out`` bit with the bit shifted in one chain length earlier, inverted
when the chain inverts.

The netlist runs on the kit's cell models, copied for each threshold voltage.
Every flip-flop output gets 10 ps of delay in that copy, because with
zero-delay clock buffers a flop behind a longer buffer chain would otherwise
take the new value of the flop before it.

Unknown control outputs
~~~~~~~~~~~~~~~~~~~~~~~

``tests/xprop/xprop_tb.sv`` runs in four states, on the RTL, on the
synthesized netlists and on the netlists of the latest databases. The core
runs at 1 GHz and the four lanes at 500 MHz with phases of 0, 0.35, 0.8 and
1.25 ns, a marker every 16 entries and a ramp of samples. Both resets are
asserted 2.2 ns after start, the lane resets are released after 10 core cycles
and the core reset after 20. The bench then runs 600 core cycles with
``cfg_out_ready`` held at 1 and sends a read-status or read-state command
every 100 cycles.

In the middle of every core cycle from the core reset on, ``cfg_in_ready``,
``cfg_out_valid`` and ``out_valid`` must be 0 or 1. ``scan_out[0]`` to
``scan_out[3]``, the ends of the lane chains, must be known from 200 cycles
after the release. At least one response must come back. The plusarg
``+skip_core_reset`` leaves the core reset out, which must fail.

Results
~~~~~~~

The figures below come from ``make checks`` at commit ``f950899``, at 5
differentiator taps, on the routed databases of both levels
(``build/kolding_cal/6_route.odb`` and ``build/lane_receiver/6_route.odb``),
with extracted parasitics. Slacks on paths through an SRAM rest on its typical
view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
     - Result
   * - ``core_clk`` skew
     - 33.0 ps
     - 22.9 ps
     - 80 ps
     - met
   * - ``core_clk`` insertion
     - 227.3 ps
     - 137.5 ps
     - 350 ps
     - met
   * - ``lane_clk0`` to ``lane_clk3`` skew, worst
     - 9.4 ps
     - 5.3 ps
     - 80 ps
     - met
   * - ``lane_clk0`` to ``lane_clk3`` insertion, worst
     - 130.1 ps
     - 71.3 ps
     - 350 ps
     - met
   * - Gray spread, worst of eight buses
     - 20.2 ps
     - 6.7 ps
     - 250 ps
     - met
   * - Gray delay, worst of eight buses
     - 139.6 ps
     - 64.5 ps
     - 800 ps
     - met
   * - Inner pins without a constraint, both modes
     - 0
     - 0
     - 0
     - met
   * - Flat setup WNS, ``func``
     - 23.2 ps
     - 288.0 ps
     - 0 ps
     - met
   * - Flat hold WNS, ``func``
     - 13.9 ps
     - -10.3 ps (TNS -546.5 ps)
     - 0 ps
     - missed at FF (estimate)
   * - Flat setup WNS, ``shift``
     - 517.1 ps
     - 705.1 ps
     - 0 ps
     - met
   * - Flat hold WNS, ``shift``
     - 13.9 ps
     - -10.3 ps (TNS -546.5 ps)
     - 0 ps
     - missed at FF (estimate)

The hold misses at FF run from the capture registers
(``u_estimator.u_capture.write_ref`` and ``write_out``) to the write data of
the four capture SRAMs, so they rest on the SRAMs' typical views. They lie in
the top alone and do not depend on the hierarchy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Result
   * - SLVT share, top
     - 17.83% (13,101 of 73,479 cells)
     - 28%
     - met
   * - SLVT share, lane partition
     - 0.00% (0 of 901 cells)
     - 28%
     - met
   * - SLVT share, block
     - 17.00% (13,101 of 77,083 cells)
     - 28%
     - met
   * - Scan shift, 16 chains of 247 (lanes) and 1,054 to 1,104 flops
     - every bit matched
     - no error
     - passed
   * - Unknown control outputs, RTL, synthesized and layout netlists
     - none
     - none
     - passed

The failures below were shown on the databases of the run before, at 7
differentiator taps, so their figures differ from the table above.

Failures on bad inputs
~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on an input that must fail, and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check-clocks``
     - ``SKEW_LIMIT_PS=20``
     - ``MISS core_clk skew 33.6 ps over 20.0 ps``, exit 2
   * - ``check-gray``
     - ``SPREAD_LIMIT_PS=10``
     - ``MISS lane 0 write spread 20.2 ps over 10.0 ps``, exit 2
   * - ``check-sync``
     - ``SETTLING_SHARE=2``, on release 1.0's routed databases
     - ``MISS top u_core_reset bit 0 settles in 784.4 ps, below 2000.0 ps``
       and 48 other misses, exit 2
   * - ``check-flat``
     - none needed: the FF corner
     - ``MISS hold slack -7.7 ps below 0.0 ps``, exit 2
   * - ``check-flat``
     - the top's ``func`` constraints without the lane input delays
     - ``MISS 100 inner endpoints without a constraint``, exit 1
   * - flat design, for every flat check
     - the partition's parasitics with one net removed
     - ``FAIL 4 loaded nets have no parasitics``, exit 1
   * - flat design, for every flat check
     - the partition's parasitics cut short
     - the parasitics reader stops on a syntax error, exit 1
   * - ``check-vt``
     - ``VT_LIMIT=10``
     - ``MISS block 17.69% over 10.0%``, exit 2
   * - all checks
     - ``CHECK_STAGES=7_none``
     - ``no database of kolding_cal``, exit 2
   * - ``check-scan``
     - chain 0's length raised by one in the include file
     - ``SCAN FAIL with 491 errors``, exit 1
   * - ``check-xprop``
     - ``XPROP_ARGS=+skip_core_reset``
     - ``XPROP FAIL with 12 errors`` (control outputs unknown), exit 2
   * - ``check-xprop XPROP_GATE_CHECK=1``
     - release 1.2's RTL and netlists, whose channel-sum and step gates have
       no reset term; and a copy of release 1.3's RTL with one gate's reset
       term removed
     - 29 of 57 gates failed (enable X at the first reset edge); the one
       gate named, ``u_estimator.u_error.u_gate``; exit 1
   * - ``lockstep``
     - a copy with a coefficient copy's reset term removed, and one with a
       copy strobe one cycle early
     - 7 and 9 of 10 runs fail with the first difference named
   * - ``equiv-rtl-release``
     - a wrong hold-bank enable; an unlisted strobe register; a listed
       pattern that pairs unequal banks
     - ``NOT-EQUIVALENT`` with the 128 bits named; the unlisted registers
       named; ``FAIL the listed pattern ... matches 264 golden and 111
       candidate registers``; each exit 1
   * - ``scripts/power_target.py``
     - release 1.2's report of run r22 at ``--limit-mw 42.81``
     - ``FAIL standard-cell power 47.573 mW is above the limit``, exit 1

What is not checked
~~~~~~~~~~~~~~~~~~~

* The figures rest on the flow's routed databases and the layout tool's own
  extraction, not on the final layout and parasitics that the sign-off command
  writes.
* One set of RC values serves both corners, as the kit has only one.
* Skew is measured in ``func`` only and without derates. The Gray spread does
  not mix early and late arrivals.
* The scan testbench drives every clock with one waveform, so it does not show
  a shift across asynchronous clock phases. It traces the chains in the same
  netlist that it simulates, so a flip-flop that is on no chain is not seen
  here. The floorplan check in CI counts those.
* The scan testbench checks shifting only. Capture into the chains in
  ``func`` and the ``scan_en`` transition are not simulated.
* The four-state run uses one seed, one set of lane phases and one length of
  each reset. It checks ``out_data`` and ``cfg_out_data`` for nothing.
* In the RTL, ``scan_out`` is tied low, so its check has meaning only on the
  layout netlists.
