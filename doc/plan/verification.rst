Verification
------------

The top-level testbench (``tb/kolding_cal_tb.sv``) drives the block at its
ports and checks it against this specification. It never looks inside the
design, overrides no parameter and writes no file. It reads the test cases of
``tests/cases`` and compares every valid output word, bit for bit, with its own
copy of the correction equations. The same bench runs in Verilator, as the
sign-off command runs it, and in the four-state simulator. Two project
simulations, which may probe inside the design, measure the read-to-output
latency and repeat the restarts with late synchronizers.

Testbench
~~~~~~~~~

Each lane is driven by a ``lane_source`` (``tb/lane_source.sv``). It runs its
own ``lane_clkN`` at twice the core period, launches one entry per rising
edge at a fixed delay of 0.2 ns to 0.9 ns after the edge, and marks every 16th
entry. Its phase is moved without a glitch by lengthening or shortening one
low phase at a time, so every phase in the lane period can be drawn, to the
picosecond. A lane sends a ramp (sample ``4s + i`` of stream cycle ``s`` on
channel ``i``), or the entries of a case file, looped. Before its stream
starts, a lane sends entries without a marker. A lane can also be delayed by
whole entries, which sets the marker skew.

The scoreboard samples ``out_valid`` and ``out_data`` before every core edge.
At the start of every run of valid cycles it searches the last 48 frames for
the marker entry whose corrected samples match the first output word, which
locks the run to the stream and shows that the four channels come from the
same entry. From then on it computes every output word from the stream with
the live coefficients and taps, using zeros for the samples of invalid cycles,
and compares all four channels. Output checking pauses while the bench
changes coefficients and resumes at the edge from which the interface or the
correction timing guarantees the new values.

The command host offers one command at a time, with random back-pressure on
``cfg_out_ready`` in the config run. It predicts the response word and its
timing from the interface document.

Running the bench
~~~~~~~~~~~~~~~~~

``make bench`` builds the bench in Verilator and runs every run. ``make bench
RUN=workload`` runs one of them, and ``make bench-sim`` runs them in the
four-state simulator. Each run prints its progress and ends with ``BENCH
PASS`` or ``BENCH FAIL``, and the logs are in ``build/bench``. ``tools/`` holds
the simulator commands.

The sign-off command builds the bench from ``design.json``, with these
plusargs entries, and adds ``+period_ns=1``, which sets the core period (the
lane clocks run at twice that period):

.. code-block:: text

   +test=workload
   +test=restarts
   +test=resets
   +test=config
   +test=swaps
   +test=skew
   +test=convergence +level=high
   +test=convergence +level=low

``+seed=N`` changes the bench's own random sequence, which draws the lane
phases, the reset instants and the coefficient sets. A watchdog ends a run
that has not finished after 300 us of simulated time.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Check
   * - Gating by the core reset
     - ``cfg_in_ready``, ``cfg_out_valid`` and ``out_valid`` are 0 one
       picosecond after ``core_rst_n`` falls and at every edge while it is 0
   * - Command port after a core reset
     - ``cfg_in_ready`` is 0 at the first three edges that sample
       ``core_rst_n`` high and 1 at the fourth. ``cfg_out_data`` is 0 from
       the second edge of the reset until the first command is accepted
   * - One command at a time
     - ``cfg_in_ready`` is 0 from acceptance until the response is taken, no
       response appears without a command, and every response carries the
       command's opcode, 0 in ``[26:24]`` and no data with the error bit
   * - Response timing
     - the response appears exactly N edges after acceptance, with N from
       the interface's table for the command, the active zone and the slot's
       validity
   * - Back-pressure
     - a response is held, word and valid, while ``cfg_out_ready`` is 0
   * - Invalid output
     - ``out_data`` is 0 whenever ``out_valid`` is 0, from the 21st edge
       after a core reset on
   * - Unknown values
     - no control output is unknown once the core reset has been released
   * - Output words
     - every valid word equals the correction of the locked stream

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Review findings
   * - ``workload``
     - Sets freeze, writes the coefficients and zone-0 taps of
       ``frozen_tone`` and starts the four streams at entry 0. The release
       must fall on the first marker, the 1,022 words of ``outK.hex`` for the
       built tap count must match, and the scoreboard checks the looped stream for 8,192 cycles
       after the release. It prints ``FIGURE samples_per_cycle`` as four
       times the share of valid cycles in that window. Its activity is the
       one used for power.
     - throughput target, OP3
   * - ``restarts``
     - Sixteen restarts of a ramp with freeze set: eight by resetting all
       lanes, with a drawn coefficient set, and eight by resetting the core,
       with the reset values. Before each release the lane phases are drawn
       anew within one lane period. The release is placed from 14 ns before
       to 2 ns after a marker of lane 0, one step of 1 ns and a random
       fraction per restart. In every fourth restart the last lane's edges
       fall exactly on core edges. Each restart must align on a marker entry
       of one frame on all lanes within 600 cycles, and stay valid for 200
       cycles. The pin-to-pin latency of the plan must be 22 or 23 cycles
       (23 or 24 at 11 taps) and vary by at most one cycle.
     - LM3, OP4, alignment and latency targets
   * - ``resets``
     - Four core resets alone, at random phases, after 200 to 900 cycles of
       traffic, with a command held on ``cfg_in`` and, in two of them, a
       response held by back-pressure. No transfer may complete in reset, the
       held command must be accepted at the fourth edge after the release and
       return the reset value, and the lanes must align again and stay
       aligned for 1,000 cycles without a status flag. Then each lane reset
       alone: ``out_valid`` must be 0 after the 15th core edge, the status
       must show the lane in reset and no alignment, and the live
       coefficients and the state must not change. The other lanes are then
       moved to 0.1 ns to 1.5 ns after the reset lane, and the reset is
       released 0.3 ns before a lane edge, so that a marker entry leaves at
       the second lane edge after the release (lanes 0 and 1) or at the
       first (lanes 2 and 3). The sample of the second edge's entry is the
       first one kept, so the lanes must align on that frame in the first
       case and must not in the second.
     - LM1, LM5
   * - ``config``
     - Every command with random back-pressure: step shifts, state, freeze,
       a change to the active slot, both status words, all 28 live
       coefficients written and read, refused indices 28 to 31, every saved
       slot while invalid, the taps of every zone after reset and after
       writes, refused tap numbers, and the unassigned opcodes. A refused
       command must leave the registers unchanged. Last, the 510 words of
       ``frozen_random``, whose coefficients and taps reach every saturation
       of the equations, must match.
     - none
   * - ``swaps``
     - With freeze set, changes of slot checked at the output from the edge
       of their response, a write to an inactive zone's taps with the output
       check running, a write to the active zone's taps, and the saved set of
       the old slot. Then, with the estimator running, seven changes of slot,
       placed 40, 160 and 285 cycles (capture) and 300, 1,300 and 2,440
       cycles (pass) after the previous change. No block may finish and no
       saved or live set may change until 2,300 cycles after the last
       change, while the next block must change the set. Last, a change
       while frozen must leave freeze set and let frozen blocks count
       without changing the set.
     - LM4
   * - ``skew``
     - Lane 3 two entries late and in phase with lane 0 (4 ns) must never
       give a valid cycle and must set the alignment retry, again after the
       readback. Lane 3 one entry late and in phase with the earliest lane
       (2 ns) must align, and then survive a ramp of the last lane 2.5 ns
       later and back and of lane 0 2.5 ns earlier and back, in 10 ps steps,
       without a flag or a gap. Then lane 3 moves later in 20 ps steps until
       alignment ends, which must show its underflow flag alone, and lane 0
       earlier until its overflow flag alone. After each, the lane moves back,
       the lanes must align by themselves, and the next readback must show
       the flag cleared.
     - LM2, OP4, overflow and underflow
   * - ``convergence``
     - From the reset values with the step shifts of the case, the looped
       ``converge_high`` or ``converge_low`` streams run until the block
       count reaches 16. The 28 accumulators must match ``accK.hex`` within
       ``tolK.hex``, and every block must equal ``trajectoryK.hex`` bit for
       bit, since the capture instants follow from the release. In the high
       run a lane reset of 20 to 60 core cycles follows, and three blocks
       later the accumulators must still lie within twice the tolerance. In
       the low run the lanes then send samples of -8 to 7 LSB. The first
       block captured from them must report low power, and the one block then
       applied must leave the polynomial coefficients as they were and move
       each skew by the mean return alone.
     - OP1, OP2, OP5, minimum power

Project simulations
~~~~~~~~~~~~~~~~~~~

``make latency`` runs ``tests/latency/latency_tb.sv``. It sets freeze, sends
a ramp and probes the read registers of the four lane partitions. It pairs
every load (edge 0) with the two output words that must carry the entry's
samples, checks those words, and measures the later sample's latency over
four alignments and about 1,200 entries. It prints ``FIGURE
read_to_output_cycles`` and fails above the limit of 16 cycles, which
``+limit=N`` can lower. The limit covers OP3, LM6 and BU1.

``make restart`` runs the ``restarts`` run with the synchronizer model of
``tests/restart/sync_cell.sv`` in place of the design's. Every bit that
changes resolves to its old value with a probability of 50% (``+late_percent``)
and so arrives one core or lane cycle late, never two. The lanes are not put
on core edges, because the model already covers that case. The run is made
with four seeds and prints ``FIGURE latency_spread``. It covers LM7.

Each project simulation was seen to fail on a limit set too tight:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make latency LATENCY_ARGS=+limit=13``
     - ``FAIL: the later sample took 14 cycles, above the limit of 13``
   * - ``make restart RESTART_SEEDS=1 RESTART_ARGS=+spread_limit=0``
     - ``pin-to-pin latency varies from 22 to 23 cycles, more than 0``

With ``+late_percent=0`` the restart simulation gives a spread of 0, so the
model's late resolution is what moves the count.

Results
~~~~~~~

The figures below come from ``make bench``, ``make bench-sim``, ``make
latency`` and ``make restart`` on a clean export of commit 1c49df8, in which
the design is built with 5 differentiator taps. Durations are the run times of
the built bench, without the build (about 30 s in Verilator).

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
     - Result
   * - ``workload``
     - 0.32 s
     - 0.58 s
     - pass, ``samples_per_cycle`` 4.000, 1,022 case words equal
   * - ``restarts``
     - 0.22 s
     - 0.53 s
     - pass, latency 22 to 23 cycles
   * - ``resets``
     - 0.31 s
     - 0.61 s
     - pass
   * - ``config``
     - 0.10 s
     - 0.37 s
     - pass, 510 ``frozen_random`` words equal
   * - ``swaps``
     - 0.34 s
     - 0.53 s
     - pass
   * - ``skew``
     - 0.33 s
     - 0.53 s
     - pass, underflow after 4.08 ns of drift, overflow after 3.12 ns
   * - ``convergence`` high
     - 1.15 s
     - 0.70 s
     - pass, all 16 blocks equal to the model
   * - ``convergence`` low
     - 1.37 s
     - 0.63 s
     - pass, all 16 blocks equal to the model, quiet block at power 23
   * - latency probe
     -
     -
     - pass, 14 cycles on the later sample, 13 on the earlier
   * - late-synchronizer restarts
     -
     -
     - pass with seeds 1 to 4, latency 22 to 23 cycles in each

The sign-off command's bench, coverage and mutant checks, run on an export of
commit 21c35c3 with the eight plusargs entries above, passed. Coverage
reached 99.4% of the lines and 98.0% of the branches. All 30 mutants of the
first draw and 19 of the 20 control mutants were caught. The survivor changes
the condition under which the estimator writes its error memory
(``busy && t >= 12`` held at 1). Every run, including the bit-exact
comparison of all 16 blocks, passed with it, so its early writes appear to be
overwritten before they are read. This was not proved.

The sign-off command's gate-level check, run on an export of commit 8b77eea
with the synthesized netlist of the same time, passed all eight runs on that
netlist from three random starts and from all ones, in about 70 s of
simulation for each start. It could not build the final netlist, whose scan
stitching gives a cell the name of an existing net, so the runs on the final
netlist are unchecked.

What the bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``capture_ref`` and the ``estimator_block`` cases are not visible at the
  ports. The reference path is covered only through the convergence runs.
* The release sweep of the ``restarts`` run steps in 1 ns over 16 ns. It is
  not shown to place a restart at every point of the marker spread, and an
  alignment retry on the way is not counted.
* The skew run delays lane 3 only, with one seed.
* After a lane reset in the convergence run the accumulators are held to
  twice the model's tolerance. This bound is the bench's choice, since the
  model does not give the trajectory after a lane reset.
* ``cfg_out_data`` may show the opcode of an accepted command before its
  response is valid. The bench reads the rule on the reset value of
  ``cfg_out_data`` as holding until the first command is accepted.
* The bench finds K from the read tap command, which refuses tap numbers
  above K, and uses the case files of that tap count.
* No run sends a block whose samples are all 0, so the estimator's rules for
  a zero power (``Q_i = 0``) and a zero amplitude width are not reached, nor
  is the negative saturation of a step.
* The bench runs in ``func`` mode only. ``test_mode`` and ``scan_en`` stay
  at 0.
