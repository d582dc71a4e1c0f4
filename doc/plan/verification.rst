Verification
------------

The top-level testbench (``tb/kolding_cal_tb.sv``) drives the block at its
ports and checks it against this specification. It never looks inside the
design, overrides no parameter and writes no file. It reads the test cases of
``tests/cases`` and compares every valid output word, bit for bit, with its own
copy of the correction equations. The same bench runs in Verilator, as the
sign-off command runs it, and in the four-state simulator. Two project
simulations, which may probe inside the design, measure the read-to-output
latency and repeat the restarts with late synchronizers. A copy of the bench
with a check bound to the filtered-error memory's macro holds that memory to
its write rule.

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

The bench runs at a time precision of 1 fs, so that both clocks run at their
configured periods exactly, 833 ps and 1,666 ps at the grade. It takes the core
period from ``+period_ns`` and the lane period from ``+lane_period_ns``. A run
fails at time 0, before any clock runs, when ``+lane_period_ns`` is missing,
when either period is not a whole number of picoseconds, or when the lane
period is not twice the core period. The core clock rises on whole picoseconds,
as the lane clocks do, so that a lane edge can be put exactly on a core edge.
Every delay of the bench follows from the two periods. Reset instants are drawn
strictly between two core edges, except where a run places them on an edge on
purpose and in the release sweep of the ``restarts`` run, whose releases may
meet an edge and are judged by the interface's rule for that case. The release
sweep, the lane moves and the drift ramps are counted in core cycles and lane
periods. Only the drive point, 100 ps
after a core edge, and the lane input window of 0.2 ns to 0.9 ns, which the
requirements give in time, are fixed.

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
plusargs entries, and adds ``+period_ns=1``, which sets the core period. Each
entry gives the lane period of the configuration's ``clocks``, 2.0 ns here and
1.666 ns in ``grade/design.json`` and ``lowpower/design.json``:

.. code-block:: text

   +test=workload +lane_period_ns=2.0
   +test=restarts +lane_period_ns=2.0
   +test=resets +lane_period_ns=2.0
   +test=config +lane_period_ns=2.0
   +test=swaps +lane_period_ns=2.0
   +test=skew +lane_period_ns=2.0
   +test=convergence +level=high +lane_period_ns=2.0
   +test=convergence +level=low +lane_period_ns=2.0

``make bench`` passes ``+lane_period_ns`` as twice ``BENCH_PERIOD_NS`` unless
``BENCH_LANE_PERIOD_NS`` is set.

``+seed=N`` changes the bench's own random sequence, which draws the lane
phases, the reset instants and the coefficient sets. A watchdog ends a run
that has not finished after 300 us of simulated time. A run also ends at once
with ``BENCH FAIL`` when a command is not accepted, or not answered, within
20,000 cycles, because nothing after it can be checked.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Check
   * - Gating by the core reset
     - ``cfg_in_ready``, ``cfg_out_valid`` and ``out_valid`` are 0 one
       picosecond after ``core_rst_n`` falls and at every edge while it is
       0, in both modes. A command offered at such an edge, the first one
       included, must not be taken
   * - Command port after a core reset
     - ``cfg_in_ready`` is 0 at the first three edges that sample
       ``core_rst_n`` high and 1 at the fourth, or in test mode 0 at the
       first and 1 at the second, since the pin then resets the domain
       directly. A release that meets a core edge may be taken at that
       edge, so ``cfg_in_ready`` may then rise one edge sooner and at no
       other edge. At an edge that a falling reset meets, no port check is
       made, since either outcome is allowed. ``cfg_out_data`` is 0 from the
       second edge of the reset until the first command is accepted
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
       anew within one lane period. The release is placed from 14 core cycles
       before to 2 core cycles after a marker of lane 0, one step of a core
       cycle and a random fraction per restart. In every fourth restart the last lane's edges
       fall exactly on core edges. Each restart must align on a marker entry
       of one frame on all lanes within 600 cycles, and stay valid for 200
       cycles. The pin-to-pin latency of the plan must be 22 or 23 cycles
       (23 or 24 at 11 taps) and vary by at most one cycle.
     - LM3, OP4, alignment and latency targets
   * - ``resets``
     - Four core resets alone after 200 to 900 cycles of traffic, with a
       command held on ``cfg_in`` and, in two of them, a response held by
       back-pressure. Both edges of the first reset come one step (1 fs)
       before a core edge, those of the second exactly on one, those of the
       third one step after one, and those of the fourth at random phases. The command is offered from before
       the reset falls, so it stands at the first edge that samples the
       reset low. No transfer may complete in reset, the run fails if no
       command stood at that edge, the held command must be accepted at the
       fourth edge after the release (the third or the fourth when the
       release meets an edge) and return the reset value, and the
       lanes must align again and stay aligned for 1,000 cycles without a
       status flag. Then each lane reset alone, falling one step before a
       core edge (lane 0), on one (lane 1), one step after one (lane 2) and
       at a random phase (lane 3). Counted from the first core edge after
       the fall, ``out_valid`` must be 1 up to the 15th edge and 0 at the
       16th (17th at 11 taps): ``lane_in_reset`` rises at the second edge,
       the state machine leaves aligned at the third, and the pipeline then
       empties in the 13 (14) cycles from the read edge to the output. A
       fall on an edge may be taken there, so for lane 1 the 15th edge is
       also accepted, and no other. The status must show the lane in reset
       and no alignment, and the live coefficients and the state must not
       change. The other lanes are then moved to 0.05 to 0.75 of a lane
       period after the reset lane, and the reset is released 0.15 of a
       lane period before a lane edge, so that a marker entry leaves at
       the second lane edge after the release (lanes 0 and 1) or at the
       first (lanes 2 and 3). The sample of the second edge's entry is the
       first one kept, so the lanes must align on that frame in the first
       case and must not in the second.

       Last, ``test_mode`` rises with every reset released, and the resets
       are repeated in test mode, where each reset pin drives its domain
       through the synchronizer's bypass. There the pins are synchronous
       inputs, so these resets stay at random phases between the edges. The output must stay valid as test
       mode starts. Each lane reset alone, held for 164 core cycles, must
       end alignment, because the cleared write pointer empties the lane
       while ``lane_in_reset`` stays 0. The bound is the 64th core edge
       after the pin falls: up to 2 ns to the next lane edge, 3 cycles
       through the synchronizer, at most 15 reads of old entries in 30
       cycles, and about 15 cycles of pipeline. After the release the lanes
       must align again, with the lane's underflow and the alignment retry
       as the only flags, and the live coefficients must not change. Two
       core resets follow, the first with no response waiting, so that
       ``cfg_in_ready`` would be 1 at the reset's first edge if the port
       were not gated, and the second with a response waiting. In both the
       held command stands at the first edge, must not be taken in reset,
       and must be accepted at the second edge after the release and return
       the reset value.
     - LM1, LM5, test-mode reset bypass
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
     - Lane 3 two entries late and in phase with lane 0 (four core cycles)
       must never give a valid cycle and must set the alignment retry, again
       after the readback. After a core reset, lanes 0 to 2 in phase and
       lane 3 one entry and one core cycle later (three core cycles, the
       window's limit) must align, and so must lane 3 one entry late in
       phase with them (the tolerance). At each release the last lane's lag
       must lie above 5 and at most 6 core cycles, and each other lane's
       must exceed it by the skew. Then the last lane drifts one picosecond
       less than three core cycles later and back, and lane 0 as far earlier
       and back, in steps of a hundredth of a core cycle, without a flag or
       a gap. Last, from its lag at the release, lane 3 is moved until its
       lag is one picosecond above two core cycles, where it must read on
       for 200 cycles with no flag, and then 2 ps further, where its
       underflow flag alone must end alignment. Lane 0 is moved earlier in
       the same way to one picosecond below a lag of twelve core cycles, and
       then to one above it, where its overflow flag alone must end
       alignment. After each, the lane moves back, the lanes must align by
       themselves, and the next readback must show the flag cleared.
     - LM2, OP4, GV7, overflow and underflow
   * - ``convergence``
     - From the reset values with the step shifts of the case, the looped
       ``converge_high`` or ``converge_low`` streams run until the block
       count reaches 16. The 28 accumulators must match ``accK.hex`` within
       ``tolK.hex``, and every block must equal ``trajectoryK.hex`` bit for
       bit, since the capture instants follow from the release. In the high
       run a lane reset of 20 to 60 core cycles follows, and three blocks
       later the accumulators must still lie within twice the tolerance.
       Then, while frozen, the host writes gain 1.05 (``0x4333``) and skew
       ``0x0600`` to all four channels, one frozen block passes, and one
       block is applied. The four gains must then sum to 4.0 within 5 LSB of
       the accumulator, and the four skews to 0 within 4 LSB. The mean
       return's rounding (``rhaz`` of the sum by 2) gives up to 2 LSB of
       each. The four rounded steps, whose exact values sum to 0, give up to
       3 LSB for the gains, where ``Q_i`` is also truncated, and 2 for the
       skews. In the low run every ``c3`` and ``c3'`` must then lie within
       1,024 LSB of 0, the estimator's bound at -30 dBFS, and the lanes then
       send samples of -8 to 7 LSB. The
       first block captured from them must report low power, and the one
       block then applied must leave the polynomial coefficients as they
       were and move each skew by the mean return alone.
     - OP1, OP2, OP5, RV1 (low run), RV4 (high run), minimum power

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

The bench's checks of the test-mode resets and of the mean return were seen
to fail on a broken design. The first two rows clip a mean return in a
scratch copy of ``step_normalizer``, the next two repeat the sign-off
command's mutants with the ``.cmd`` file of their run, and the last runs the
bench on the RTL of commit 703d058, whose port gates in test mode still took
their enable from the synchronizer alone:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - First failure
   * - gain mean return limited to 4,096 LSB either way
     - ``convergence +level=high``
     - ``mean return: the four gains sum to 4.0 + 822272 LSB after one
       block, more than 5``, with all 16 blocks still equal to the model
   * - skew mean return limited to at most 4,096 LSB
     - ``convergence +level=high``
     - ``mean return: the four skews sum to 1556480 LSB after one block,
       more than 4 from 0``
   * - lane 0's reset select blind to ``lane_rst_n`` in test mode (lane
       partition mutants 0 and 11)
     - ``resets``
     - ``test mode: out_valid 1 in 100 of 100 cycles from the 65th edge of
       a lane 0 reset``
   * - the core reset select held at 0 in test mode (top mutant 14)
     - ``resets``
     - ``out_data is 51f272e57a7e6982 while out_valid is 0`` as test mode
       starts, and the run ends when the command port accepts no command
   * - the ports not gated in test mode until the first edge of a core reset
     - ``resets``
     - ``core reset asserted in test mode but cfg_in_ready 1 cfg_out_valid 0
       out_valid 1``, then ``command 700f0000 taken at edge 1 of a core
       reset in test mode, where it is lost``, and a word checked at that
       edge differs, 10 errors in all

Filtered-error memory check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filtered-error memory is written and read again inside one block, so a
wrong write that pass 1 overwrites before pass 2 reads it changes no port.
``tests/error_memory/error_memory_tb.sv`` therefore runs the top-level bench
as ``error_memory_tb`` and binds a checker, ``error_memory_check``, to the
memory's macro (``fakeram7_256x32``), whose pins remain in the RTL and in the
flattened design that the mutant check simulates. The checker holds every
access to the schedule of the estimator's block timing:

* pass 1 writes words 255 down to 0, exactly four cycles apart;
* pass 2 reads words 0 to 243, four cycles apart, from 56 cycles after the
  last write (``t`` = 1,033 and 1,089);
* a swap hold or a core reset may cut either sequence short, and the next
  write must then start a new run at word 255;
* no other cycle accesses the memory.

Each finished run prints its count, and a run of the bench in which no block
finished both passes ends with ``BENCH FAIL``, so the ``config`` run, which
finishes no block, cannot be used. The checker starts once the memory has
been idle for 16 cycles, which the power-up reset ensures, because the state
before that reset is random. It does not see ``t`` itself, so a run of writes
that starts at the wrong cycle of the block is not caught, as long as the
pass 2 reads keep their distance from it.

The sign-off command counts this bench in its mutant and coverage checks
because ``signoff/kolding_cal.toml`` lists it as an extra bench, with this
entry:

.. code-block:: toml

   [[extra_bench]]
   top = "error_memory_tb"
   files = ["tb/lane_source.sv", "tb/kolding_cal_tb.sv", "tests/error_memory/error_memory_tb.sv"]
   plusargs = ["+test=workload", "+test=swaps"]

The checker cannot join the top-level bench itself, because the sign-off's
design check refuses a bench that reaches inside the design, and a ``bind``
counts as such (``bench/inside``). At a release the sign-off counts the
design's own bench alone, so the write enable held at 1 then survives, and
the control mutants stand at 19 of 20 (run ``r16``).

To run it alone, build ``error_memory_tb`` in Verilator from the RTL, the
models of ``rtl/models``, ``tb/lane_source.sv``, ``tb/kolding_cal_tb.sv`` and
the checker, and give the plusargs of a bench run and ``+period_ns=1``.

Checked model of the filtered-error memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off simulates each macro with the model that its configuration names
under ``[[macro]]``, in the bench, gate-level, coverage and mutant checks. The
four top-level configurations name ``tb/models/fakeram7_256x32.sv`` for the
filtered-error memory (the copies name their own copy of it), and ``make
bench`` takes it as well. It behaves as ``rtl/models/fakeram7_256x32.sv`` and
holds the macro's pins to the write rule of the interface document (Memory
ports) with an immediate assertion: every write goes to word 255 or to the
word below the previous write. The first two writes that the model sees may
go to any word, because the macro is clocked before the first core reset has
acted (interface document). The model counts writes and never cycles, so a
gated macro clock does not change its verdict. Unlike the error memory bench,
it is part of the design's own bench, so it counts at a release.

The model checks less than the error memory bench, which also holds the
writes four cycles apart, checks the pass 2 reads and their distance from the
writes, and finds any other access. That bench therefore stays as an extra
bench.

Active tap edge
~~~~~~~~~~~~~~~

The ``config`` run ends with a write of h_1 to the active zone while the
output is checked. The tap register loads at edge A + 1 and ``taps_live`` at
A + 2 (configuration section). With the taps' delay D of 3 (4 at 11 taps) from
``deskew_sample`` and the 10 + L edges from there to ``out_data`` (correction
section), the first word with the new tap is loaded into ``out_data`` at edge
A + 10 at every tap count, and the scoreboard sees it at edge A + 11. The run
compares the four words before that edge with the old tap and the four from it
with the new tap, and fails when both taps give the same words at the switch,
where a shifted switch could not be seen. Before the write it replaces the
case's full-range set with a drawn one, because the full-range set saturates
most words. The response timing (18 edges, 20 at 11 taps) is checked as for
every command.

Release 1.3.1 runs
~~~~~~~~~~~~~~~~~~

Each new check was first seen to fail on a copy of the RTL with one fault,
built in Verilator with the checked model and run from that copy:

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Check
     - Fault
     - Runs and first failure
   * - memory model
     - release 1.0's mutant 99, ``busy && t >= 12'd12`` of ``error_write``
       held at 1 (``rtl/estimator.sv``, line 249)
     - ``workload`` and ``config`` from zeros, 31 ns into the run, and
       ``config`` from all ones, 29 ns: ``filtered-error memory: word 2
       written after word 2, expected word 255 or 1``
   * - memory model
     - pass 1 writes words 0 upward (``error_address`` without
       ``8'd255 -``)
     - ``workload``, ``swaps`` and ``config``, at the third write of the
       first block: ``word 2 written after word 1, expected word 255 or 0``
   * - active tap edge
     - release 1.3's mutant 91, ``write`` inverted in ``write ||
       !core_rst_n`` of ``taps_reload_live`` (``rtl/tap_registers.sv``,
       line 73 of the copy)
     - ``config`` at 0.833 ns: ``active tap write: word seen at edge A + 11
       is 800084d314313152, expected it corrected with the new tap, which the
       old one gives``

Without a fault, all eight runs pass in Verilator on the RTL of all four
releases (``kolding_cal``, the ECO's, the grade's and release 1.3's copies),
so the switch is at edge A + 11 in each. Every release has 5 taps, so
the 7, 9 and 11 tap timing of the check is derived and not run.

The gate-level runs were repeated by hand on the final netlists of run r30
(release 1.0 and release 1.3), flattened as the sign-off flattened them, with
the checked model in place of the RTL model. All eight runs passed from the
sign-off's three random starts and from all ones (32 of 32 on each netlist),
and the ``config`` run passed from random starts 1 to 40 and all ones (41 of
41 on each). A model that took only the first write at any word failed start
20 on release 1.0's netlist (``word 206 written after word 98``), which
showed the second write before the reset. The synthesized netlists and the
grade's and the ECO's netlists were not run.

The sign-off's function checks (``signoff run CONFIG --only
lock,design,bench,coverage,mutants``) gave these results by the design's own
bench alone:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines, branches
     - All
     - Control
     - Survivors
   * - ``kolding_cal``
     - 99.2%, 98.0%
     - 30 of 30
     - 20 of 20
     - none. Mutant 99 fails the ``config`` run. 92 is proved
       equivalent and 96 set aside.
   * - ``kolding_cal_4800_lp``
     - 99.3%, 98.3%
     - 29 of 30
     - 20 of 20
     - 13. Mutants 91 and 103 fail the ``config`` run. 9 and 99 are
       proved equivalent and 97 set aside.

For the ECO's and the grade's configurations only the design and bench
checks were run (``--only design,bench``), which passed 14 of 14 and 15 of 15
items each with the checked model. Their coverage and mutant checks were not
run then.

Release build r31 (``runs/r31_release_1_3_1.rst``, commit ``bd8c47b``) then
ran every check of all six configurations with the sign-off's release bars,
which count the design's own bench alone:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines, branches
     - All
     - Control
     - Survivors
   * - ``lane_receiver``, ``lane_receiver_4800``
     - 100%, 100%
     - 30 of 30
     - 20 of 20
     - none (9 proved equivalent)
   * - ``kolding_cal``
     - 99.247%, 97.973%
     - 30 of 30
     - 20 of 20
     - none (one proved equivalent, 96 set aside)
   * - ``kolding_cal_eco``, ``kolding_cal_4800``
     - 99.248%, 97.987%
     - 30 of 30
     - 20 of 20
     - none (one proved equivalent, 96 set aside)
   * - ``kolding_cal_4800_lp``
     - 99.266%, 98.294%
     - 29 of 30
     - 20 of 20
     - 13, listed below (one proved equivalent in each draw, 97 set aside)

Run r30, with release 1.3's bench, had counted 29 of 30 and 18 of 20 at both
partition configurations (26, 94 and 101 surviving), 30 of 30 and 19 of 20 at
the three tops of releases 1.0 to 1.2 (99) and 29 of 30 and 18 of 20 at
release 1.3 (13, 91 and 103).

Release 1.3's mutant 13 inverts ``test_enable`` at the SE pin of the clock
gate of the coefficient store's read register (``u_coefficient_store.u_sram``).
With ``scan_en`` at 0 the gate is then open in every cycle, and the read
register loads the macro's output at every edge instead of only in the cycle
after an access or during a reset. The macro changes its output only at an
edge with ``ce_in`` at 1, so each extra load takes the word that the register
already holds, and the register holds the same values as in release 1.3. In
scan mode the gate follows the same enable instead of staying open, with the
same result. The gate drives nothing else, so the mutant changes no port.
The sign-off's proof cuts instances out, which leaves the macro's output
free, so it cannot show this. ``bash tests/lockstep/survivors.sh 13`` passed all nine
lockstep runs against release 1.2 with the mutant applied, comparing the
ports and the pins of all six macros at every edge, and the listed
``scan_hold`` run differed as listed.

Release 1.4.1's draw numbers the same mutant 14, on the same gate
(``clock_gate.sv`` line 10 at ``u_coefficient_store.u_sram.u_gate.u_icg``),
and it is the one survivor there, 96.7% of the draw caught (run r34). The fix
changes neither the gate nor the coefficient store, so the reason above holds.

Lane partition testbench
~~~~~~~~~~~~~~~~~~~~~~~~

The top never drives a lane partition's core-side inputs outside the deskew's
own sequence, so ``tb/lane_receiver_tb.sv`` tests ``lane_receiver`` alone. It
is the design bench of both partition configurations (``bench`` in
``designs/lane_receiver.json`` and ``grade/lane_receiver.json``), so the
sign-off command counts it in the partition's bench, gate-level, coverage,
mutant and power checks, at a release as well.

The bench takes the core period from ``+period_ns``, which the sign-off
command adds, and the lane period from ``+lane_period_ns``, which every run
entry gives. A run without either ends at once with ``BENCH FAIL``. Each
rising lane edge falls 0.9 core periods after a rising core edge. The bench launches one
entry per lane edge a quarter of a lane period after the edge, with a stamp in
the earlier sample, and drives the core-side inputs 0.1 core periods after
the core edges, as registers of the top would. Every delay is derived from the
two periods, and the time precision is 1 fs, so 0.833 ns and 1.666 ns run
exactly. ``scan_en`` stays at 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives
   * - ``workload``
     - The lane as the top runs it. After both resets, one flush and a
       release at the third core edge after ``lane_hold`` rises, with
       ``aligned`` at 1 from the edge before, the lane is read at every
       second core edge for 8,192 core cycles. The lane sends one entry per
       lane cycle, a marker every 16 entries, the stamp in the earlier sample
       and a tone of about -1 dBFS (1,800 LSB, 0.0613 cycles per entry) in
       the later one. Exactly 4,096 entries must be read, with no
       ``underflow`` and no ``overflow``. The sign-off command takes the
       partition's power from this run
   * - ``sequence``
     - Every lane state and reset case, with the seed drawing the wait before
       each release and the traffic between steps (table below)
   * - ``test_mode``
     - ``test_mode`` rises while the lane reads. A lane reset then goes
       through the synchronizer's bypass, so the writes stop at once,
       ``lane_in_reset`` stays 0 and the lane reads its old entries until
       ``underflow`` pulses. The lane aligns again, a core reset of one or two
       edges follows at a read edge, and last ``test_mode`` falls while the
       lane reset is held, which clears the synchronizer

The plusargs entries are the same in both configurations apart from the lane
period (``2.0``, or ``1.666`` in the grade's copy):

.. code-block:: text

   +test=workload +lane_period_ns=2.0
   +test=sequence +seed=1 +lane_period_ns=2.0
   +test=sequence +seed=2 +lane_period_ns=2.0
   +test=sequence +seed=3 +lane_period_ns=2.0
   +test=test_mode +seed=1 +lane_period_ns=2.0
   +test=test_mode +seed=2 +lane_period_ns=2.0

The ``sequence`` run takes these steps:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it drives
   * - Search from reset
     - Fills every buffer entry with a marker entry, resets both sides, and
       then sends entries whose first marker is the tenth. No flush is
       given, so the lane must search from read pointer 0 and hold on that
       marker, never on an old entry
   * - Releases while reading
     - A release pulse at a read edge and one between read edges must change
       nothing
   * - Core resets
     - Four core resets of one or two edges, at a read edge or the edge
       after it, with the lane writing. ``read_valid`` and ``underflow`` must
       be 0 from the first reset edge until the next load, and the lane must
       then search from read pointer 0
   * - Releases outside hold
     - Release pulses in search must not load or validate an entry, and a
       release with a flush at the same edge must leave ``read_entry`` as
       it was
   * - Underflow
     - A lane reset while the lane reads, until the read pointer meets the
       cleared write pointer and ``underflow`` pulses, then a core reset at
       the next read edge
   * - Overtake
     - A lane held on its marker with ``aligned`` at 1 until ``overflow``
       rises, ``aligned`` at 0 until it clears, and 80 cycles of reads with
       ``aligned`` at 1 and no flag

The run ends with ``BENCH FAIL`` if it reached no underflow, no overflow,
fewer than 50 loads or no release after a search from the reset pointers.

Checks
^^^^^^

Two groups of checks run between core edges in every run. The model check
compares the outputs with the bench's own model of the partition, built from
the lane states, the overtake rule, the resets and the wrappers of the plan,
with ideal two-flop synchronizers. The port rules read only the ports and the
entries that the bench sent, and hold the partition to its interface
(lane partition ports in the interface document) whatever the model says.
Each group shows its first 20 failures, so that one cannot hide the other.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rule
   * - Model
     - ``lane_hold``, ``read_valid``, ``underflow``, ``overflow`` and
       ``lane_in_reset`` equal the model's in every cycle, and ``read_entry``
       whenever the model knows the entry. In test mode the model takes the
       lane reset from the pin
   * - Reset and flush
     - After an edge at which ``core_rst_n`` is 0 or ``align_flush`` is 1,
       ``read_valid``, ``underflow`` and ``lane_hold`` are 0
   * - Read schedule
     - ``read_valid`` is 1 after an edge at which ``lane_hold`` and
       ``align_release`` were both 1. From that release edge on, exactly one
       of ``read_valid`` and ``underflow`` is 1 after every second edge and
       both are 0 after the others, until the next reset or flush edge.
       Outside that state both are 0. ``lane_hold`` is 0 while the lane reads
   * - Entry order
     - The entry loaded at a release was sent with a marker, and every later
       load of the same read carries the next stamp. A lane reset ends the
       order until the next release
   * - Hold timing
     - ``lane_hold`` rises more than 2 and at most 3 core periods after the
       write edge of the marker entry that the next release loads (the
       second lane edge after the entry's launch). Every run releases only a
       lane that was searching when its marker entry was written
   * - Search from the reset pointers
     - After a core reset that ends while the lane reset is asserted, the
       first release loads the first marker entry kept after the lane reset,
       the one captured at the third lane edge after ``lane_rst_n`` rises or
       later
   * - Test-mode reset
     - ``lane_in_reset`` stays 0 during a lane reset in test mode
   * - Workload
     - 4,096 loads in 8,192 cycles, with no ``underflow`` or ``overflow``

For the gate-level runs the bench clears every variable of its own before the
first edge, and judges no output until an edge has sampled ``core_rst_n`` at
0. ``read_entry`` is not compared until the model has seen the entry written.
The scan outputs are not checked, because the final netlist drives them from
its stitched chains.

To run the bench alone, build ``lane_receiver_tb`` in Verilator from
``rtl/lane_receiver.sv``, ``rtl/sync_cell.sv``, ``rtl/reset_sync.sv``, the
kit-cell models ``rtl/models/INVx1_ASAP7_75t_R.sv`` and
``rtl/models/AO22x1_ASAP7_75t_R.sv`` and the bench, and give one of the
plusargs entries above and ``+period_ns=1``.

Two readings of the plan are the bench's own. After a core reset without a
flush the lane has no hold and no read, and the bench takes it to be in
search, the only one of the four states left. A lane reset while the lane
reads leaves the old entries between the read pointer and the cleared write
pointer shown as written, so the bench expects them to be loaded before the
first underflow, as in the test-mode part of the ``resets`` run. The plan does
not say whether the read register keeps its value at a core reset edge, and
the design loads it if a read was due at that edge, so the bench does not
check ``read_entry`` from a core reset until the next load.

Results
~~~~~~~

The figures below come from ``make bench``, ``make bench-sim``, ``make
latency`` and ``make restart`` on a clean export of commit 51a7d90, in which
the design is built with 5 differentiator taps. Durations are the run times of
the built bench, without the build (about 2 minutes in Verilator), on a
loaded machine. The eight runs take 5.0 s together in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
     - Result
   * - ``workload``
     - 0.31 s
     - 0.55 s
     - pass, ``samples_per_cycle`` 4.000, 1,022 case words equal
   * - ``restarts``
     - 0.19 s
     - 0.35 s
     - pass, latency 22 to 23 cycles
   * - ``resets``
     - 0.50 s
     - 0.35 s
     - pass, in ``func`` and in test mode
   * - ``config``
     - 0.06 s
     - 0.29 s
     - pass, 510 ``frozen_random`` words equal
   * - ``swaps``
     - 0.59 s
     - 0.43 s
     - pass
   * - ``skew``
     - 0.36 s
     - 0.40 s
     - pass, underflow after 4.08 ns of drift, overflow after 3.12 ns
   * - ``convergence`` high
     - 1.63 s
     - 0.51 s
     - pass, all 16 blocks equal to the model, gain and skew sums 0 LSB
       from 4.0 and 0 after the mean return
   * - ``convergence`` low
     - 1.32 s
     - 0.56 s
     - pass, all 16 blocks equal to the model, quiet block at power 23
   * - latency probe
     -
     -
     - pass, 14 cycles on the later sample, 13 on the earlier
   * - late-synchronizer restarts
     -
     -
     - pass with seeds 1 to 4, latency 22 to 23 cycles in each

With the command offered at the first edge of every core reset and the
gating checked at that edge in both modes, all eight runs pass again in
Verilator and in the four-state simulator on the RTL of commit 72627ac
(``resets`` 0.68 s and 0.37 s). The other figures above are unchanged.

The sign-off command's coverage check, run on an export of commit 21c35c3,
reached 99.4% of the lines and 98.0% of the branches. It was not run again
after the test-mode resets were added.

The sign-off command's mutant check was run on commit 51a7d90 for both
levels, one level at a time (``signoff run signoff/kolding_cal.toml --only
mutants`` and the same for ``signoff/lane_receiver.toml``). The lane
partition's check then ran the top-level bench with the mutants in
``u_lane0``. With no mutant, every run passed in both checks.

.. list-table::
   :header-rows: 1

   * - Level
     - First draw
     - Control draw
     - Replaced
     - Survivors
     - Time
   * - ``kolding_cal``
     - 30 of 30 caught
     - 19 of 20 caught
     - one proved equivalent, one set aside (96)
     - 99
     - 364 s
   * - ``lane_receiver``
     - 29 of 30 caught
     - 18 of 20 caught
     - one proved equivalent
     - 26, 94, 101
     - 90 s

Both pass the bars of 26 of 30 and 14 of 20. The test-mode part of the
``resets`` run catches top mutant 14 and lane mutants 0 and 11, which break
the test-mode path of a reset synchronizer and survived before it was added.
The survivors are listed below with the reason why no port of the top shows
them.

The partition's mutant and coverage checks were run again on commit 1581874,
with the partition's own bench added (``signoff run
signoff/lane_receiver.toml --only lock,design,bench,mutants,coverage -j 4``).
Every run passed with no mutant on. The draw is the same as before, and the
three former survivors fail the partition bench at its first mismatch:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First mismatch in the partition bench
   * - 26
     - ``read_valid is 1, expected 0`` after the first edge of a core reset
       at a read edge, and ``underflow is 1, expected 0`` at the empty read
   * - 94
     - ``read_valid is 1, expected 0`` after a release pulse between two
       read edges
   * - 101
     - ``lane_hold is 1, expected 0`` when the search from the reset pointer
       reaches an old marker entry

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - mutants, first draw
     - 30 of 30 caught, one other proved equivalent
     - 163 s
   * - mutants, control draw
     - 20 of 20 caught
     -
   * - coverage
     - 73 of 73 lines and 23 of 23 branches
     - 128 s

By the top-level bench alone, which was then the partition's design bench
and so the only one that counted at a release, the figures stayed at 29 of 30
and 18 of 20. The partition bench has since become the design bench of both
partition configurations (see the partition bench results below).

Partition bench results
^^^^^^^^^^^^^^^^^^^^^^^

The partition bench was run as the design bench of both partition
configurations on commit 4b1fa0f, with the synthesized and final netlists of
release build r30, the grade's copy written fresh by ``make grade-tree``:

.. code-block:: text

   signoff run signoff/lane_receiver.toml --only lock,design,bench,coverage,mutants,gatesim,power -j 4
   signoff run signoff/lane_receiver_4800.toml --only lock,design,bench,coverage,mutants,gatesim,power -j 4

Every check passed. The sign-off refuses ``--only`` with ``--release``, so
each configuration was then run whole with ``--release -j 4`` on the same
commit and build (137 s and 150 s). Both passed 27 checks, with frozen,
macros, antenna, levels, goals and faults not applicable, and failed the
record check alone. It finds ``power_mw`` more than 2% from
``runs/signoff.csv`` (see below), and ``bench_latency_spread`` and
``bench_samples_per_cycle`` recorded there but not measured, because they are
figures of the top-level bench, which the partition configurations no longer
run. The bench, gate-level, coverage and mutant figures below are those of the
release runs as well.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``lane_receiver`` (1.0, 1.1)
     - ``lane_receiver_4800`` (1.2, 1.3)
   * - bench
     - 6 of 6 runs, ``core_clk`` 1.0 ns and ``lane_clk`` 2.0 ns applied,
       0.027 s of simulation for all six
     - 6 of 6 runs, 0.833 ns and 1.666 ns applied, 0.023 s
   * - coverage
     - 73 of 73 lines, 23 of 23 branches
     - 73 of 73 lines, 23 of 23 branches
   * - mutants, first draw
     - 30 of 30 caught, one other proved equivalent (9)
     - 30 of 30 caught, one other proved equivalent (9)
   * - mutants, control draw
     - 20 of 20 caught
     - 20 of 20 caught
   * - gatesim
     - 12 of 12, every run on both netlists from three random starts and
       from all ones
     - 12 of 12
   * - power, ``workload`` run, TT
     - 0.403 mW
     - 0.508 mW

The three mutants that the top-level bench cannot catch fail these runs in
the sign-off's mutant check. The check names one failing run for each
mutant, and an earlier run of it on commit a136997 named seed 3 for 94 and
101, since several runs fail. The table gives the first port-rule failure.
The model check fails as well, at the same edge for 26 and 94 and from 93 ns for
101, when ``lane_hold`` rises early.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Run (1.0, grade)
     - First port-rule failure at 1.0
   * - 26
     - ``test_mode`` seed 1, both
     - ``port rule: read_valid 1, underflow 0, lane_hold 0 after an edge
       with core_rst_n 0 and align_flush 0`` (193 ns)
   * - 94
     - ``sequence`` seed 2, seed 1
     - ``port rule: read_valid 1, underflow 0 between read edges`` (121 ns)
   * - 101
     - ``sequence`` seed 2, seed 1
     - ``hold timing: lane_hold rose at 92.500 ns for marker entry 02c,
       written at 93.400 ns, not 2 to 3 core periods later`` (100 ns)

The partition's power now comes from the ``workload`` run of this bench.
The top-level bench gave 0.426 mW and 0.535 mW, as recorded in
``runs/signoff.csv``, so the new figures are 5.3% and 5.1% lower. The top
counts each partition with its own run's power, so the top's figures fall by
about 0.09 mW (1.0) and 0.11 mW (grade) once the partitions are signed off
again. The earlier sample here is a count, which toggles
fewer bits than the top's case data, and that is the likely cause. The
sign-off's record check, which holds ``power_mw`` within 2% of
``runs/signoff.csv``, therefore fails on both partition configurations until
the new figures are recorded and the two figures of the top-level bench are
dropped from the partitions' rows. The
``workload`` window also includes the resets and the alignment, about 0.5%
of the run.

Each new check of the bench was seen to fail on a copy of the RTL in a
scratch folder, with the bench built in Verilator as above at 1.0 ns and
2.0 ns. Copies marked with a number carry that mutant of the sign-off's draw.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Check
     - Copy of the RTL
     - First failure
   * - reset and flush
     - mutant 26
     - ``sequence`` seed 1, ``port rule: read_valid 1, underflow 0,
       lane_hold 0 after an edge with core_rst_n 0 and align_flush 0``
   * - read schedule, between read edges
     - mutant 94
     - ``sequence`` seed 1, ``port rule: read_valid 1, underflow 0 between
       read edges``
   * - read schedule, at a read edge
     - ``underflow`` held at 0
     - ``sequence`` seed 1, ``port rule: read_valid 0, underflow 0 at a
       read edge``
   * - read schedule, release in hold
     - release left out of ``read_load``
     - ``workload``, ``port rule: read_valid 0, underflow 0 after a release
       in hold``
   * - read schedule, ``lane_hold`` while reading
     - ``holding`` not cleared by the release
     - ``workload``, ``port rule: lane_hold is 1 while the lane reads``
   * - entry order, next stamp
     - mutant 94
     - ``sequence`` seed 1, ``entry order: loaded entry 0ba after entry
       0af``
   * - entry order, marker at the release
     - ``head_entry[24]`` inverted in ``marker_found``
     - ``workload``, ``entry order: the release loaded entry 009, which was
       sent without a marker``
   * - hold timing
     - mutant 101
     - ``sequence`` seed 1, ``hold timing: lane_hold rose at 92.500 ns for
       marker entry 02c, written at 93.400 ns, not 2 to 3 core periods
       later``
   * - search from the reset pointers
     - read pointer reset to 4, Gray copy 6
     - ``sequence`` seed 1, ``held on entry 02d, not on 02c, the first
       marker entry kept after the lane reset``
   * - test-mode reset
     - ``reset_sync`` clear without ``test_mode``
     - ``test_mode`` seed 1, ``test mode: lane_in_reset is 1, but the
       bypass leaves the reset synchronizer set``
   * - model, test mode
     - mutants 0 and 11 (``reset_sync``)
     - ``test_mode`` seed 1, ``read_entry is e8802d, expected 570025``
   * - workload
     - ``read_phase`` held at 0
     - ``workload: 1 entries read in 8192 cycles, expected 4096``
   * - run guards
     - ``marker_found`` held at 0
     - ``sequence`` seed 1, ``the run checked no search from the reset
       pointers``, ``the port rules judged no release or no reset edge``,
       and in ``workload`` ``lane_hold did not rise within 100 cycles of the
       flush``
   * - missing plusargs
     - none
     - a run without ``+lane_period_ns`` ends with ``BENCH FAIL
       +lane_period_ns is missing``

The partition bench does not check these:

* The scan outputs, and ``scan_en`` stays at 0.
* Any other lane phase, and any late synchronizer resolution, since the
  model's synchronizers are ideal.
* Hold timing when a search starts after its marker entry is written, which
  no run does.
* A search from read pointer 0 when the lane was not in reset at the core
  reset, where old entries are legitimately visible.
* ``read_entry`` from a core reset edge until the next load.

The error memory check was run in Verilator on the RTL of commit 72627ac,
once for each bench run. No access broke the schedule in any of them. The
``config`` run ends with ``BENCH FAIL``, as it finishes no block, and the low
convergence run fails on the cubic bound alone, which the cubic power rule
later met (see below).

.. list-table::
   :header-rows: 1

   * - Run
     - Runs of 256 writes
     - Runs or read passes cut short
   * - ``workload``
     - 4
     - 0
   * - ``restarts``
     - 1
     - 0
   * - ``resets``
     - 6
     - 4
   * - ``swaps``
     - 4
     - 5
   * - ``skew``
     - 4
     - 0
   * - ``convergence`` high
     - 21
     - 0
   * - ``convergence`` low
     - 20
     - 0

The top's mutant check was then run on an export of commit 17ffcd0 with the
extra bench entry above added to the configuration (``signoff run
signoff/kolding_cal.toml --only mutants -j 3``, 454 s). It caught 30 of 30 in
the first draw and 20 of 20 in the control draw, with one mutant proved
equivalent and one set aside (96), against 30 of 30 and 19 of 20 by the
top-level bench alone. Mutant 99 fails the ``workload`` run of the error
memory check 28.5 ns into the run, as soon as the reset ends, with ``error
memory: word 2 written outside a run, which must start at word 255``.

The sign-off command's gate-level check, run on an export of commit 8b77eea
with the synthesized netlist of the same time, passed all eight runs on that
netlist from three random starts and from all ones, in about 70 s of
simulation for each start. It could not build the final netlist, whose scan
stitching gives a cell the name of an existing net, so the runs on the final
netlist are unchecked.

Periods and reset edges
~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.3 the bench ran at a precision of 1 ps and rounded the core
clock's half period to whole picoseconds, so the grade's configurations ran at
834 ps and 1,668 ps. It drew a lane reset's fall from 1 to 999 ps after a core
edge, which assumes a 1 ns period, and counted the fifteen edges after the
fall from the level of ``lane_rst_n`` that it saw at each edge. With seed 1 at
832 ps the draw put lane 3's fall exactly on a core edge. The bench counted
that edge as the first of the fifteen while the synchronizer sampled the fall
at the next one, so ``out_valid`` was checked one edge before it fell. That
failure was kept as a listed miss of both grade copies.

The bench now runs at both configured periods exactly, and draws its random
reset instants strictly between two core edges. The cases that meet an edge
are placed on purpose, and the edges after a reset are counted from the time of its
change, with the two edges that the interface allows for a change on an edge.
The ``resets`` run with seed 1 passes at 832 ps, 833 ps and 834 ps in the
grade's copy (``make grade-bench RUN=resets GRADE_BENCH_PERIOD_NS=0.832``, and
0.833 and 0.834). At all three periods, and at 1 ns, the lane reset falling on
a core edge stops ``out_valid`` at the 16th edge after it, as the lane falling
one step before does, so the design took the fall at the next edge. The core
release on an edge was taken at that edge, and the held command was accepted
at the third edge after it. The ``resets`` run also passed with seeds 1 to 150
at all four periods, and the ``skew`` and ``restarts`` runs with seeds 1 to 60
at 1 ns and 833 ps (840 runs).

The sign-off command's function checks (``signoff run signoff/NAME.toml --only
lock,design,bench,coverage``) pass on all four top configurations with the
bench of commit 16da70d. Each applied its clocks' periods exactly, 1.0 ns and 2.0 ns, or 0.833 ns
and 1.666 ns at the grade. The eight runs together took the simulation times
below, well under the 40 s that the sign-off allows, and the coverage stays at
the level of releases 1.2 and 1.3:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Eight runs
     - Lines
     - Branches
   * - ``kolding_cal``
     - 5.6 s
     - 99.2%
     - 98.0%
   * - ``kolding_cal_eco``
     - 5.4 s
     - 99.2%
     - 98.0%
   * - ``kolding_cal_4800``
     - 5.7 s
     - 99.2%
     - 98.0%
   * - ``kolding_cal_4800_lp``
     - 6.1 s
     - 99.3%
     - 98.3%

The sign-off command's mutant check on ``kolding_cal`` with the same bench caught
30 of 30 mutants and 20 of 20 control mutants in 176 s, with one proved
equivalent (92) and one set aside (96). Mutant 99, the filtered-error memory's
write enable, is caught by the error-memory bench alone, as before, so the
design's own bench catches 19 of 20 control mutants. The checked memory model
(`Checked model of the filtered-error memory`_) later made the design's own
bench catch it (run r31: 20 of 20). ``make restart`` (seeds 1
to 4), ``make latency``, ``make lowpower-lockstep`` and all eight runs in the
four-state simulator (``make bench-sim``) also pass with the new bench. The
four-state simulator takes the same edges as Verilator in the cases that meet
an edge, so neither simulator shows the other edge that the interface allows.
The sign-off command's gate-level check of ``kolding_cal_4800`` (``--only
gatesim``) passes all eight runs at 833 ps on run r30's synthesis and final
netlists of the grade, from three random starts and from all ones, in 323 s.

Each new check was seen to fail once on a bad input, at 1 ns and at 833 ps.
The design copies were built from the RTL in a scratch folder, and the bench
edits were made to a copy of the bench:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First failure at 1 ns
   * - design copy with ``lane_in_reset`` registered once more before the
       deskew, so a lane reset is taken one edge late
     - ``resets``
     - ``lane 1 reset on a core edge: out_valid first 0 at edge 17 after
       it, expected 15 or 16``, and edge 17 against 16 for lanes 0, 2 and 3
   * - design copy with a core reset synchronizer of one stage, so a core
       release is taken one edge early
     - ``resets``
     - ``core reset 0: command held over the reset accepted at edge 3 after
       it, not 4`` and ``core reset 1: command held over the reset accepted
       at edge 2 after it, not 3 or 4``
   * - bench placing each lag 1 ps on the wrong side of its limit
     - ``skew``
     - ``lane 3 lag against 2000 ps, 1 ps inside: out_valid 1 in 0 of 200
       cycles``, and the same for lane 0 against 12,000 ps
   * - bench placing lane 3 four core cycles late in the window's case
     - ``skew``
     - ``skew of 3 core cycles: output not aligned within 600 cycles``
   * - bench taking the read edge one core cycle late
     - ``skew``
     - ``skew of 3 core cycles: last lane's lag at the release 6984 ps, not
       above 5 and at most 6 core cycles``
   * - no ``+lane_period_ns``, or ``+lane_period_ns=1.668`` with
       ``+period_ns=0.833``, or ``+period_ns=0.83325``
     - ``workload``
     - ``no +lane_period_ns plusarg``, ``lane period 1668 ps is not twice
       the core period 833 ps`` and ``core period 0.833250 ns is not a whole
       number of ps``, each at time 0

At 833 ps the same inputs gave the same failures, with the lags against
1,666 ps and 9,996 ps.

In test mode the core reset released exactly on a core edge gave the command
port's ready one edge early, and the held read of a gain then returned the
value written before the reset instead of the reset value, after which the
lanes did not align within 600 cycles. One step before or after the edge
the same reset passes. In test mode the pins are synchronous resets, which
the interface now requires to change away from the clock edges, so the bench
keeps its test-mode resets between the edges.

What the bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``capture_ref`` and the ``estimator_block`` cases are not visible at the
  ports. The reference path is covered only through the convergence runs.
* The release sweep of the ``restarts`` run steps by one core cycle over 16
  core cycles. It is not shown to place a restart at every point of the
  marker spread, and an alignment retry on the way is not counted.
* A lane reset's release is placed against the lane's own edges, never on a
  core edge, and no reset in test mode meets a core edge.
* The lag limits are met at whole picoseconds, since the lane sources move
  their phase in whole picoseconds. The drift ramps stay one picosecond inside
  the tolerance, and no ramp goes beyond it other than by the lag cases.
* The skew run delays lane 3 only, with one seed.
* After a lane reset in the convergence run the accumulators are held to
  twice the model's tolerance. This bound is the bench's choice, since the
  model does not give the trajectory after a lane reset.
* The bench finds K from the read tap command, which refuses tap numbers
  above K, and uses the case files of that tap count.
* No run sends a block whose samples are all 0, so the estimator's rules for
  a zero power (``Q_i = 0``) and a zero amplitude width are not reached, nor
  is the negative saturation of a step.
* ``scan_en`` stays at 0, so the clock gates' test inputs are not exercised,
  and ``test_mode`` is 1 only in the last part of the ``resets`` run.

Alignment one frame late
~~~~~~~~~~~~~~~~~~~~~~~~

One mutant run of the lane partition, in an earlier build, reported the
``resets`` run failing with no mutant applied: ``aligned on frame 218, not
217``. It has not been seen again. The bench was rebuilt as the sign-off builds
it (its own Verilator command line, mutant netlist and random start) and the
``resets`` run was repeated 9,119 times over random starts, all-ones starts,
bench seeds, the sign-off's own mutant and final-netlist binaries, seven older
commits and all 150 mutation points of the partition, and 1,900 times in the
four-state simulator with random register values. None aligned one frame
late. In every functional lane reset measured, the synchronized release rose
2.3 ns after the pin, so the marker entry is always written at the second lane
edge after the release, and the last lane held at most two core edges after
the first, within the window of three.

The sign-off compiled that bench from the working checkout while other files
were being edited, so the failing run most likely read a changed source. This
is not proved, because the sign-off keeps its commands but not its sources.
The failure stays listed as ``lane-alignment-late`` among the release
note's known limits. It stood in ``signoff/pending`` up to release 1.3.1;
release 1.4's locked testbench brings its own list, ``tb/pending``, and the
sign-off takes one list only. A kept-lane miss now prints the status word and each
lane's marker launch time after the release, so a repeat shows whether the
window retried or the flush dropped a marker.

The same sweep found two faults of the bench itself, now fixed (commit
``8fd02c6``). An offer delay of 0 in the command at a reset edge let the
simulator see the core reset at the port 1 ps late (5 of about 1,000 bench
seeds), and the ``skew`` run moved lane 3 into phase after the streams had
started, so that frame 0 could align before the 4 ns skew was set (21 of 300
seeds). Over bench seeds 1 to 800, the ``resets``, ``skew`` and ``restarts``
runs then gave no failure in 2,400 runs, against 33 in 1,200 before.

The race of the 832 ps listed miss (see `Periods and reset edges`_) does not
explain this failure. That race needs a reset falling on a core edge, which the
old draw of 1 to 999 ps could not place at 1 ns, and it showed as a check of
``out_valid`` one edge early, not as a late frame. The kept frame depends on
lane edges alone: the release is placed against the reset lane's own edges,
and the expected frame follows from that lane's entry count. With lane resets
falling one step before, on and one step after a core edge, the ``resets`` run
passed with seeds 1 to 150 at 1 ns, 832 ps, 833 ps and 834 ps (600 runs), and
none aligned one frame late. No case reproduces the failure, so the row stays.

Cubic bound
~~~~~~~~~~~

The low convergence run failed the estimator's bound of 1,024 LSB on the
cubic coefficients at -30 dBFS until the cubic power rule was added (commit
``fa40d53``). Before it, every block equalled the reference model bit for bit
and the run ended with

.. code-block:: text

   cubic coefficients after the low-level blocks: largest 32713 LSB (coefficient 20), bound 1024
   BENCH FAIL 35780501: cubic coefficients: 8 of 8 beyond 1024 LSB, the largest is 32713 LSB (coefficient 20)

The offset mismatch, a tone at half the sample rate that the error filter
passes at full gain, drove the cubic coefficients to the saturation of the
16-bit coefficient in the second block, before the offset loop had settled.
With the offsets preset to their ideal values they still ended at up to
3,678 LSB, because the cubic correlation at this power follows the
quantization noise. The estimator now holds the ``c3`` and ``c3'`` steps of
every block with ``B < 36``, and every block at -30 dBFS has ``B = 30``. The
cases were regenerated, and the cubic coefficients of ``converge_low`` are
now checked like the other accumulators.

.. list-table::
   :header-rows: 1

   * - Figure, 5 taps
     - Before the rule
     - With the rule
   * - largest cubic coefficient after 16 blocks at -30 dBFS
     - 32,713 LSB
     - 0 LSB
   * - accumulators compared in the low run
     - 21 of 28
     - 28 of 28, largest difference 0
   * - -10 dBFS run
     - all 16 blocks equal to the model
     - unchanged, ``B = 36`` in every block

With the rule, ``make bench`` passed all eight runs in Verilator. ``signoff
run signoff/kolding_cal.toml --only design,bench -j 3`` passed 14 of 14 design
items and 15 of 16 bench items, the 16th being the pending row of the low run,
under which nothing failed any more. With the rows of the cubic bound removed,
the top's check ``--only bench,coverage,mutants`` passed with 99.2% of
the lines and 98.0% of the branches, and caught 30 of 30 mutants in the first
draw and 20 of 20 in the control draw with the error memory check (one proved
equivalent, one set aside), 19 of 20 by the top-level bench alone. The lane
partition's check (``signoff run signoff/lane_receiver.toml --only
bench,coverage,mutants -j 3``) passed 12 of 12 bench items, 100% of the lines
and branches, and caught 30 of 30 and 20 of 20 mutants with the partition
bench, one proved equivalent. Its gate-level check (``--only gatesim``), which
then ran the partition's existing netlists inside the RTL of the top, passed 16
of 16 items.

The top's gate-level check (``--only gatesim -j 3``) passed all eight runs on
the synthesized and the final netlist of a build that includes the rule, 16
of 16 items in 577 s, with the low run's cubic coefficients at 0. The top-level bench has no block with ``B`` from 31 to
35, so it cannot tell a cubic threshold of 32 from one of 36. A copy of the
RTL with the threshold at 32 passed both convergence runs in Verilator and
failed the estimator's unit simulation on blocks 7 (``B = 32``) and 9
(``B = 35``), in both orders.

Square bound
~~~~~~~~~~~~

Release 1.1 adds a bound of 512 LSB on the square coefficients at -30 dBFS
(estimator section, square terms at low level). The low convergence run checks
it after its last block, beside the cubic bound, and prints the largest square
coefficient. The check is the first patch in ``eco/``, so it runs on the copy
that ``make eco-tree`` writes. Run r17 applied that patch alone to release
1.0, whose every block then equalled the model of 1.0, and the check failed:

.. code-block:: text

   square coefficients after the low-level blocks: largest 5721 LSB (coefficient 3), bound 512
   BENCH FAIL 35836501: square coefficients: 8 of 8 beyond 512 LSB, the largest is 5721 LSB (coefficient 3)

With the second patch (the centered square and the square power) every block
at -30 dBFS is below the square power, the square coefficients stay at 0, and
the cases of the copy are written from its patched model, so the trajectory is
again compared bit for bit. ``make bench`` in the copy passes all eight runs.
The sign-off's function checks of the ECO's configuration
(``signoff/kolding_cal_eco.toml``, which reads the copy) gave 99.2% of the
lines and 98.0% of the branches, and caught 30 of 30 mutants in the first draw
and 19 of 20 in the control draw by the design's own bench, the figures of
release 1.0. The survivor is mutant 99 of release 1.0, which the
filtered-error memory check catches.

The estimator's unit simulation in the copy (``make -C
build/kolding_cal_eco/tree unit-estimator WITH_ECO=``) checks 14 blocks bit for
bit. Blocks 9 and 10 (``B`` of 35 and 36) lie on both sides of the square power,
and blocks 11 to 13 on the edges of the centered square (``tests/cases``). Each
of these copies of the patched RTL failed it: a square power of 35 (block 9), a
square power of 37 (blocks 0, 1, 10 and 11), and a mean square without the top
bit of ``P_i`` (block 13). Release 1.0's RTL fails the copy's cases as well. As
with the cubic power, the top-level bench has no block with ``B`` from 31 to 35,
so only the unit simulation tells a square power of 36 from one of 32.

Surviving mutants
~~~~~~~~~~~~~~~~~

The reasoning in each row shows why the mutant changes no port of the top.
None of them was proved by a formal tool. The three of the lane partition
change the partition's own ports only for inputs that the deskew never
produces, so no top-level bench can catch them. The partition configurations
therefore take ``lane_receiver_tb`` as their design bench, whose port rules
catch all three at a release as well (see the partition bench results).

Top mutant 99, the filtered-error memory's write enable held at 1 by
``busy && t >= 12`` stuck at 1 (``rtl/estimator.sv``, line 249), changes no
port either. The error memory check catches it (see the results below), so it
is a survivor only while the sign-off configuration does not list that bench.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why no port of the top shows it
   * - lane 26
     - ``read_valid`` and ``underflow`` not cleared by the core reset
       (``rtl/lane_receiver.sv``, line 218)
     - The core reset clears hold and read at its first edge, so either flag
       can be 1 only in the cycle after that edge. In ``func`` the
       synchronized reset lasts at least two edges, so the deskew is still in
       reset when it samples them. In test mode a reset of one edge leaves
       the state machine in flush with ``aligned`` at 0, so neither flag
       makes a valid word or a status bit.
   * - lane 94
     - ``release_load`` reduced to ``align_release`` (``rtl/lane_receiver.sv``,
       line 177)
     - ``align_release`` is 1 only at the second edge after the state machine
       saw all four ``lane_hold`` at 1, and a lane leaves hold only at a
       release, a flush or a core reset, which clears ``align_release`` at the
       same edge. So the lane holds whenever ``align_release`` is 1 without a
       flush. With a flush, the mutant only loads ``read_entry``, and the
       next ``read_valid`` comes with a new load.
   * - lane 101
     - read pointer reset to 8 instead of 0, with its Gray copy still 0
       (``rtl/lane_receiver.sv``, line 184)
     - The deskew leaves every core reset in flush, which loads the read
       pointer at the first edge after the reset. Until then the pointer
       does not step, and the head entry's address uses only bits 2 to 0,
       which the mutant leaves at 0.
