The 4.8 GS/s grade at lower power
---------------------------------

Release 1.3 is the 4.8 GS/s grade rebuilt for lower power. It keeps release
1.2's function cycle for cycle, its ports, pins, outline, macros and their
places, its sixteen scan chains and their ports, its clocks and its latency,
so that it drops into the receiver in place of release 1.2. Releases 1.0, 1.1
and 1.2 stay buildable exactly as they are.

The release is built in a copy of the sources, like the grade. ``make
lowpower-tree`` copies them into ``build/lowpower/tree``, applies release
1.1's patches from ``eco/``, the grade's from ``grade/patches/`` and then the
release's own from ``lowpower/patches/``, which may change the RTL only. The
copy takes the grade's constraints and lane views, and its own flow settings
from ``lowpower/flow/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off configuration
     - Locked limits
     - Flow settings
   * - Top
     - ``signoff/kolding_cal_4800_lp.toml``
     - ``signoff/kolding_cal_4800_lp.limits.toml`` (the grade's limits)
     - ``lowpower/flow/kolding_cal/``
   * - Lane partition
     - ``signoff/lane_receiver_4800.toml`` (release 1.2's partition, reused)
     - ``signoff/lane_receiver_4800.limits.toml``
     - ``grade/flow/lane_receiver/``

The lane partition is not rebuilt. It holds 0.0 mW of the top's standard-cell
figure, since the top counts it as a macro, and its own registers are
synchronizer stages, Gray pointers and the elastic buffer, none of which may be
gated. A new hardened partition would need its own closure and views for no
saving in the target.

Target
~~~~~~

The target is the power of the top's own standard cells on the sign-off's
workload at TT, the sign-off's ``power_mw`` less ``macro_power_mw`` and
``pad_power_mw``. The SRAMs and the four lane partitions are macros in that
count. Release 1.2's figure, measured once on run r22 at commit 0b90ede
(workload run, seed 1, core clock 834 ps in the bench), is:

.. list-table::
   :header-rows: 1

   * - Figure (run r22, kolding_cal_4800)
     - mW
   * - ``power_mw``
     - 80.69
   * - ``macro_power_mw`` (SRAMs on scaled typical views: estimate)
     - 33.12
   * - ``pad_power_mw``
     - 0.00
   * - Standard cells of the top
     - **47.57**
   * - of which clock tree (``clock_power_mw``)
     - 6.71
   * - of which registers (``sequential_power_mw``)
     - 22.66
   * - of which combinational cells (``combinational_power_mw``)
     - 18.20

Release 1.3 must read at most 90% of 47.57 mW, that is **42.81 mW**, on the
same workload at the same period. ``scripts/power_target.py`` computes the
figure from a sign-off report and fails above the limit; ``make signoff`` runs
it on release 1.3's report with ``--limit-mw 42.81``. It fails on release
1.2's report (47.57 mW). The reference stays fixed at run r22's figure and is
not measured again in each run, so that it cannot move with the build. The
target is a requirement of this release only and is not in the locked limits.

Total power and the static drop are reported beside the target. A saving that
rests on the SRAMs' view alone, such as gating an SRAM's clock while its chip
enable is low, is reported as an estimate and not counted. No SRAM clock is
gated in this release.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The measurement of release 1.2 is run r23 (``runs/r23_power_measure.rst``): the
sign-off's split, the power of each unit and register bank from the sign-off's
instance report, the clock tree's own share, and for each register bank the
share of workload cycles in which it loads a new value. Its main findings, on
which the plan rests:

* The registers take 22.66 mW, half of the figure. A register that keeps its
  value but is clocked every cycle costs 1.45 uW at TT (the staging, live
  coefficient and tap banks), a clock-gated register that is idle costs about
  0.1 uW to 0.5 uW (the estimator's gated sums and accumulators), and a
  register whose data moves every cycle 2 uW to 3.5 uW.
* About 2,800 ungated registers of the top hold their value in almost every
  workload cycle: the live coefficients and their copy at the correction's
  entry, the taps and their copies, the coefficient store's staging, the SRAM
  read registers between reads, and the step and divider stages between
  blocks.
* Several register groups load every cycle although their values are read in
  few cycles: the capture staging (read only while a capture runs, 12% of
  cycles), the reference delay in the correction (read only by the capture),
  and the operands of the five correlation multipliers of pass 2, whose
  products are summed only in pass 2 and discarded in pass 1.
* The clock tree takes 6.71 mW for about 12,650 sinks, 0.53 uW a sink, mostly
  in the 365 BUFx8 leaves.
* Leakage is 0.91 mW of the whole, so recovery by threshold voltage is worth
  little at TT; downsizing buffers and repair cells saves internal and
  switching power as well.

Means
~~~~~

Clock gates
^^^^^^^^^^^

Every gate goes through the ``clock_gate`` wrapper (an ICG with its test
enable on ``scan_en``). A gate clocks a bank of at least 16 registers, so that
the gate and its enable cost less than the bank's clock pins. The banks fall
into three classes:

* **Hold.** The bank has a hold multiplexer today. The gate's enable is
  exactly the condition under which the bank loads, and the multiplexer goes.
  The register's next state is the same function of the same inputs.
* **Reload.** The bank loads every cycle, but its source changes only in
  cycles that a registered strobe marks, so every other load reloads the same
  value. The gate's enable is that strobe. Held values are equal to reloaded
  ones by an invariant that holds from the reset on.
* **Isolate.** The bank loads every cycle, but its value is read only in a
  window. The gate's enable covers the window and the pipeline lead ahead of
  it. Outside the window the bank holds instead of following its source; no
  value that is read changes.

.. list-table:: Gated banks of release 1.3
   :header-rows: 1

   * - Bank
     - Registers
     - Class
     - Enable (besides the reset term)
     - Gates
   * - Live coefficients (``coef_live``, coefficient accumulators)
     - 448
     - Reload
     - the accumulator's load enable, one cycle later
     - 4, one a channel
   * - Coefficient copy at the correction's entry (``coefficient``)
     - 448
     - Reload
     - the same strobe, two cycles later
     - 4, one a channel
   * - Live taps (``taps_live``) and their copies at the correction (``taps``)
     - 32 and 128
     - Reload
     - a tap write to the live zone or a zone switch, one and two cycles later
     - 1 and 4
   * - Tap registers of the four zones
     - 128
     - Hold
     - a write to that zone and tap
     - 8
   * - Staging of the coefficient store
     - 672
     - Hold
     - the word's restore step, or the defaults step
     - 14, one a word of 48
   * - SRAM read registers (two capture pairs, error, saved sets)
     - 352
     - Reload
     - the macro's chip enable, one cycle later
     - 6, one a macro
   * - Step stage inputs (shifts, sums for the mean return, correlation total)
     - 129
     - Hold
     - the block's step start
     - 1
   * - Step pipeline (returns, Hadamard projections, operand, rounding, shift)
     - about 530
     - Isolate
     - from the step start until its last valid bit has left the pipeline
     - 2
   * - Gain divider (sum, divisor, remainder, quotient bits, quotients)
     - about 250
     - Hold and Isolate
     - its own load and step conditions; the quotient on its write
     - 3
   * - Capture staging (port words, SRAM write words, amplitudes)
     - 286
     - Isolate and Hold
     - while a capture runs or can start in the next cycle
     - 3
   * - Reference delay in the correction (``reference_delay``)
     - 256
     - Isolate
     - the capture window with four cycles of lead
     - 4, one a stage
   * - Operands of the pass-2 correlation multipliers
     - 202
     - Isolate
     - pass 2 (``first_pass`` low), which starts 48 cycles before the first
       correlated sample
     - 2
   * - Step-shift configuration register (packet handler)
     - 20
     - Hold
     - an executed write-steps command
     - 1

The 57 gates of release 1.2 (28 coefficient accumulators, 28 channel sums and
the step shift register) stay, and each gets the reset term as well, so that
every gate of the core domain is open during the core reset. Their registers
have no reset of their own and are cleared or loaded before any read, so the
added term changes nothing that is read.

Operand isolation holds operand registers through a gate and adds no gate to
the data path, since the grade's product stages have little slack (a gate on
each operand would cost 16 ps to 26 ps at SS). The multipliers behind held
operands see constant inputs, so their partial products and product registers
stop toggling without a gate of their own.

What stays ungated
^^^^^^^^^^^^^^^^^^

* Synchronizer stages, Gray pointer registers and reset synchronizers.
* The ``out_`` and ``cfg_`` port registers: the corrected output register, and
  the packet handler's command fields and response word. The response word is
  held while ``cfg_out_ready`` is low, and that input arrives 500 ps after the
  edge: a gate on it would leave 210 ps to 240 ps at the gate after its own
  delay, the tree below it and its setup. The command fields load on
  ``cfg_in_valid``, which arrives as late.
* The correction datapath (offset and gain, differentiator, memory polynomial,
  history, alignment), the band filter and the error packing: their data
  changes in nearly every cycle of the workload.
* The packet handler's state and the estimator's sequencing registers, each
  under 16 registers.
* The lane partitions (release 1.2's).

The register count rises only by the strobe registers that the Reload and
Isolate enables need (about 20). The sixteen chains, their ports and the shift
mode are unchanged; as in every build, the order of the flip-flops in a chain
follows the placement.

Enable timing
^^^^^^^^^^^^^

A gate's clock arrives earlier than its sinks' by the tree below it, 40 ps to
100 ps at SS for banks of 16 to 448 registers. Its enable therefore has the
period less the setup uncertainty (30 ps), that insertion and the ICG's setup
time: about 650 ps at 833 ps. Every enable above comes from a register, or
from at most two levels of logic after registers (the word decode of the
staging, the zone and tap decode, the reset term), so none is expected below
400 ps of slack at placement. The trial reads the worst enable path of every
gate by class, and each decisive run records them.

Reset
^^^^^

The RTL resets synchronously, so a gated register resets only while its clock
runs. Every gate's enable is forced on while the core reset is asserted
inside the block. A missing reset term would be hidden in simulation, because
an unknown enable gives a 0-to-X clock edge that loads the reset value. The
four-state run therefore asserts at every edge of ``core_clk`` during the core
reset that every gate's enable is exactly 1, with a case-equality check that
fails on X, and it is run once on a copy with one enable's reset term removed,
where it must fail. No gate is added in the lane domains.

Clock tree
^^^^^^^^^^

The tree is built for the gated structure: after placement each new gate is
moved to the centroid of its sinks and legalized, so that the tree below it is
short, and the builder's buffer list and clustering are set so that leaf
buffers are smaller than release 1.2's BUFx8 where skew and insertion allow.
Skew and insertion of all five clocks stay within release 1.2's checks, and
the port registers within 41.65 ps of their mean arrival.

Power recovery
^^^^^^^^^^^^^^

A scripted stage after routing and the timing repair downsizes cells and
raises the threshold voltage of cells with positive slack, on the routed
database, and never below the margins the sign-off needs (setup at SS and
hold at FF in both modes, with the slack that flat timing costs the top). The
SLVT share is measured on the new netlist before recovery and after it, and
held under 28% (removing hold multiplexers raises the share of the cells that
remain by about 4% of itself).

Expected saving
~~~~~~~~~~~~~~~

The estimates take run r22's figures: 1.45 uW for a register clocked without
a change, about 0.1 uW for an idle gated one, 0.25 uW of clock tree for each
sink behind a closed gate, and the measured load shares of run r23.

.. list-table::
   :header-rows: 1

   * - Means
     - Registers
     - Expected saving
   * - Hold and Reload gates (coefficients, taps, staging, SRAM read registers,
       step inputs, step-shift register)
     - about 2,360
     - 3.5 mW
   * - Isolate gates of the step pipeline and the divider
     - about 780
     - 1.1 mW
   * - Operand isolation (capture staging, reference delay, correlation
       operands and the multipliers behind them)
     - about 740
     - 1.5 mW
   * - Clock tree for the gated structure (closed branches, smaller leaves)
     -
     - 1.0 mW
   * - Power recovery after routing
     -
     - 0.3 mW
   * - Cost of about 100 new gates and 20 strobe registers
     -
     - -0.2 mW
   * - Total
     -
     - about 7.2 mW, 15% of 47.57 mW

The plan leaves about 2.4 mW of margin over the 4.76 mW that the target needs,
for the estimates' error and for cells that timing repair adds.

Function and checks
~~~~~~~~~~~~~~~~~~~

Holding a value instead of reloading the same one, or holding a value that is
not read, does not change the function, so the locked testbench, the model and
the case generator do not change, and every run of the bench must pass on the
patched RTL and on the netlists with coverage at release 1.2's figures or
better.

* Equivalence. The sign-off's equivalence compares the netlist with the
  patched RTL. The patched RTL is also compared with release 1.2's RTL
  register by register with the equivalence tool, a clock gate taken as a
  load enable. Hold banks are equal by their next-state functions. Reload and
  Isolate banks are not equal register by register, since their held values
  differ from release 1.2's in the cycles where the gate is closed; they are
  listed as left to simulation, with the invariant or window that makes them
  invisible at the ports.
* Mutants. A mutant that holds a gate open is scored like any other. A Hold
  bank's gate held open loads its multiplexer's other input and is visible.
  Mutants that are invisible by construction (a gate on a Reload bank held
  open reloads the same value; an isolation held open loads values that are
  never read) are listed by number with their reason, and no other survivor
  is excused.
* Four-state run, with the reset assertion above.
* Timing: every gate's enable path at SS read by class at each decisive run.
* The standard-cell figure, total power and drop from the sign-off on the same
  workload at 834 ps, with the split before and after by clock, sequential,
  combinational and macro, and by unit.
