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

* The registers take 22.66 mW, half of the figure, and their clock pins
  14.45 mW of it. With the tree's 6.71 mW, the clock costs 21.17 mW, 44% of
  the standard-cell power. A register that keeps its value but is clocked
  every cycle costs 1.45 uW at TT (the staging, live coefficient and tap
  banks), a clock-gated register that is idle about 0.1 uW to 0.5 uW (the
  estimator's gated sums and accumulators), and a register whose data moves
  every cycle 2 uW to 3.5 uW.
* By unit: the correction 22.89 mW (memory polynomial 9.46, differentiator
  7.39), the estimator 15.97 mW (correlator 7.75, band filter 3.38, capture
  0.96, steps 0.95), the clock tree's buffers 6.67 mW, the coefficient store
  1.43 mW, deskew 0.45 mW and the packet handler 0.12 mW.
* About 2,800 ungated registers hold their value in almost every workload
  cycle: the staging (672, loads 0.0% of edges), the coefficient copy and the
  live coefficients (448 each, 0.3%), the taps and their copies, the SRAM read
  registers between reads (18% to 28%), and the step and divider stages
  between blocks (the Hadamard projections 36%, the quotients 0.0%).
* The correction datapath and the band filter's histories load new values in
  91% to 97% of edges, so gating gains nothing there.
* The products of the five pass-2 correlation multipliers are summed in 35.6%
  of edges, while their operands load in about 91%: over half of their work
  is discarded. The capture's write words load in 97% of edges and are
  written in about 15%.
* Leakage of the standard cells is 0.13 mW, so recovery by threshold voltage
  is worth little at TT; downsizing saves internal and switching power as
  well.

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
  Outside the core reset the register's next state is the same function of
  the same inputs.
* **Reload.** The bank loads every cycle from a source that changes only at
  known edges, so every other load reloads the same value. The gate's enable
  is the source's own full enable (its reset term included), delayed by one
  cycle in a strobe register; a copy two stages behind takes the first copy's
  full enable delayed again. After any core reset, one internal edge long or
  more, each stage therefore loads at the first edge after its source holds
  its reset value, and from then on each copy equals its source whenever its
  strobe is low.
* **Isolate.** The bank loads every cycle, but its value is read only in
  known cycles. The gate's enable covers every cycle in which a value is
  loaded that is later read, and is derived from the same registers that
  decide the read, so it needs no prediction; where the value is read through
  a pipeline, the window opens with the pipeline's lead and closes only when
  its last valid bit has left (a tail equal to the pipeline's depth). Outside
  the window the bank holds instead of following its source, and no value
  that is read changes.

.. list-table:: Gated banks of release 1.3
   :header-rows: 1

   * - Bank
     - Registers
     - Class
     - Enable (besides the reset term)
     - Gates
   * - Live coefficients (``coef_live`` in the coefficient accumulators)
     - 448
     - Reload
     - the full enables of the channel's seven accumulators, one cycle later
     - 4, one a channel
   * - Coefficient copy at the correction's entry (``coefficient``)
     - 448
     - Reload
     - the channel's live-coefficient enable, one cycle later
     - 4, one a channel
   * - Live taps (``taps_live``)
     - 32
     - Reload
     - a tap write one cycle earlier, or the live zone differing from its
       value one cycle earlier
     - 1
   * - Tap copies at the correction (``taps``)
     - 128
     - Reload
     - the live-tap enable, one cycle later
     - 4, one a channel
   * - Staging of the coefficient store
     - 672
     - Hold
     - the word's restore step, or the defaults step
     - 14, one a word of 48
   * - SRAM read registers (two capture pairs, error memory, saved sets)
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
     - 530
     - Isolate
     - from the step start until the last valid bit has left the pipeline
       (the start, the walk and the three valid bits)
     - 1
   * - Gain divider: sum, divisor and sign (Hold), remainder and quotient
       bits (Isolate), quotients (Hold)
     - 250
     - Hold, Isolate
     - the start; the load cycle; while the divider runs; each quotient's write
     - 7
   * - Capture SRAM write words (``write_out``, ``write_ref``)
     - 128
     - Isolate
     - the capture's store condition, which is also the next cycle's SRAM
       write enable
     - 1
   * - Operands of the pass-2 correlation multipliers (error, reference,
       square and cube operands, square and cube lags)
     - 202
     - Isolate
     - pass 2 (``first_pass`` low), which starts 48 cycles before the first
       correlated sample
     - 1
   * - Step-shift configuration register (packet handler)
     - 20
     - Hold
     - an executed write-steps command
     - 1

The gates number 45, and the strobe registers that the Reload enables need
(4 + 4 + 2 + 4 + 6, with the live zone's copy) about 20.

The pass-2 operand registers are read only by the five pass-2 multipliers
(the error operand by all five, the reference operand by the skew product,
the square and cube operands by their products and by the lag chains, whose
ends feed the lag products). The squarer of pass 1 and the band filter's
output register are not among them. The SRAM read registers reload the same
value because the memory model holds its output while its chip enable is low
and changes it only at an enabled edge, a read or a write; the register takes
the output one edge later.

Release 1.2's 57 gates stay: ``u_estimator.u_accumulators.g_acc[0..27].u_gate``
(whose enables already hold the reset term), the 28 channel-sum gates
``u_estimator.u_correlator.u_{offset,power,skew_sum,square_sum,cube_sum,square_lag_sum,cube_lag_sum}.g_channel[0..3].u_gate``
and the step register's gate ``u_estimator.u_steps.u_gate``. The last 29 get
the reset term, so that every gate of the core domain is open during the core
reset. Their registers have no reset value; during a reset they load sums or
steps that are never read, since each sum is cleared at a block's start and
each step is written before it is applied.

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
* The tap registers of the four zones (128): their enable is a zone and tap
  decode of the command registers, whose path to the store had 148.7 ps of
  slack at 1,000 ps (run r19) and needed repair at 833 ps; a gate would take
  the tree below it from that path as well.
* The capture's port-word registers (``out_word``, ``ref_word``) and the
  correction's reference delay (256): they are read in the cycle that decides
  a store, so a gate would need a prediction of the capture's start one or
  more cycles ahead, and ``capture_ref`` is a port of the correction that its
  unit bench compares in every valid cycle.
* The coefficient store's accumulator pair register (48): it follows a
  request's index, and is read on a save and a live read.
* The correction datapath (offset and gain, differentiator, memory polynomial,
  history, alignment), the band filter and the error packing: their data
  changes in nearly every cycle of the workload.
* The packet handler's state and the estimator's sequencing registers, each
  under 16 registers, and the capture's amplitudes (15 a pair).
* The lane partitions (release 1.2's).

The sixteen chains, their ports and the shift mode are unchanged. The strobe
registers join the chains, so the chains lengthen by about 20 flip-flops in
all; as in every build, the order of the flip-flops in a chain follows the
placement, and the chain lengths of release 1.3 are recorded by its run.

Enable timing
^^^^^^^^^^^^^

A gate's clock arrives earlier than its sinks' by the tree below it, 40 ps to
100 ps at SS for banks of 16 to 448 registers. Its enable therefore has the
period less the setup uncertainty (30 ps), that insertion and the ICG's setup
time: about 650 ps at 833 ps, less the derate. Every enable comes from a
register, or from at most two levels of logic after registers in the same
unit (the word decode of the staging, the reset term). The enables that
cross units (the step-shift command, the first-pass flag into the correlator,
the live-coefficient strobes into the correction) start at registers. The
trial reads the worst enable path of every gate by class.

A gated bank's own clock arrival moves as well. The coefficient copy at the
correction's entry launches the grade's worst flat path (channel 3's skew
coefficient, +26.3 ps in run r22), and the pass-2 operands launch the
estimator's products. The trial and each decisive run report, at SS, the
worst data path launched from every gated bank and the bank's clock arrival
against release 1.2's. Paths launched from the coefficient copy and the
operands keep at least 30 ps of setup slack, or release 1.2's slack on the
same registers where that was less (the operands' paths had +19.9 ps in
release 1.2); a bank that cannot keep that stays ungated. The power recovery
holds the same floor on every path from those registers.

Reset
^^^^^

The RTL resets synchronously, so a gated register resets only while its clock
runs. Every gate's enable is forced on while the core reset inside the block
(the reset synchronizer's output) is asserted. A missing reset term would be
hidden in simulation, because an unknown enable gives a 0-to-X clock edge
that loads the reset value. The four-state run therefore asserts at every
edge of ``core_clk`` during the block's core reset that every gate's enable is
exactly 1, with a case-equality check that fails on X, and at every later
edge that no enable is X. It is run on a copy with one enable's reset term
removed, where it must fail. No gate is added in the lane domains.

A short reset is the hazard of the Reload class: a copy that lies behind its
source loads the source's reset value one or two edges after the source. The
strobe registers take their source's full enable, so a reset of one internal
edge opens each later stage in turn. The lockstep run below covers one-edge
and two-edge resets and a power-up from random state.

Clock tree
^^^^^^^^^^

The tree is built for the gated structure by the same single tree from the
``core_clk`` pin as in release 1.2: the builder takes each gate as a node,
places it beside its registers and builds the tree below it, and balances the
gated branches with the free ones. Pre-placing each gate at the centroid of
its registers, smaller leaf buffers and a smaller root were tried in the trial
(run r24) and saved nothing: the builder already moves the gates to their
registers, smaller leaves doubled the leaf count, and the best setting saved
1.6% of the tree's power for 22 ps more skew. The tree's power falls with the
gating itself, since most of a leaf's power goes into the register clock pins
and wires behind a gate that is closed. Skew and insertion of all five clocks
stay within release 1.2's checks, and the port registers within 41.65 ps of
their mean arrival.

Power recovery
^^^^^^^^^^^^^^

A scripted step of the ECO stage, after routing and the timing repair, raises
the threshold voltage of logic cells with positive slack on the routed
database: SLVT to LVT from 60 ps of setup slack, LVT to RVT from 100 ps. The
clock network, the registers and the gates keep theirs. Every swapped cell on
a path left under 15 ps of setup at SS or 5 ps of hold at FF is swapped back,
and paths launched from the coefficient copy and the pass-2 operands keep the
floor above. A threshold swap needs no new routing. The SLVT share is
measured on the new netlist before recovery and after it, and held under 28%.
Removing the hold multiplexers of about 1,200 registers raises the share of
the cells that remain by at most about 1.5% of itself.

Expected saving
~~~~~~~~~~~~~~~

The estimates take run r22's figures: 1.45 uW for a register clocked without
a change and about 0.1 uW for an idle gated one, so 1.35 uW for a register
that a gate keeps closed (the register alone); 2 uW to 6 uW for registers
whose data moves; 0.25 uW of clock tree for each sink behind a closed gate;
and the measured load shares of run r23.

.. list-table::
   :header-rows: 1

   * - Means
     - Registers
     - Expected saving
   * - Hold and Reload gates, registers alone (coefficients, taps, staging,
       SRAM read registers, step inputs, divider, step-shift register)
     - about 2,410
     - 3.1 mW
   * - Isolate gates of the step pipeline and the divider, registers alone
     - about 600
     - 0.8 mW
   * - Operand isolation (capture write words, pass-2 operands, and the
       partial products, products and multiplier logic behind them in pass 1)
     - 330
     - 1.1 mW
   * - Closed clock branches below the gates (0.25 uW a sink, about 3,000)
     -
     - 0.75 mW
   * - Smaller leaf buffers
     -
     - 0.3 mW
   * - Power recovery after routing
     -
     - 0.3 mW
   * - Cost of 45 new gates and about 20 strobe registers
     -
     - -0.15 mW
   * - Total
     -
     - about 6.2 mW, 13% of 47.57 mW

The plan leaves about 1.4 mW of margin over the 4.76 mW that the target
needs. Leaving the coefficient copy and the pass-2 operands ungated, if their
paths require it, would take the total to about 4.9 mW.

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
  load enable and without any constraint on the reset. Hold banks with a
  reset value are equal by their next-state functions. Hold banks without one
  (the staging, the step inputs, the divider's Hold registers, the channel
  sums and the steps) differ only while the core reset is asserted, where
  release 1.3 loads them and release 1.2 held them; Reload and Isolate banks
  differ in the cycles where the gate is closed. These are committed as a
  list of registers, each with its reason, and any other difference fails.
* Lockstep. Release 1.3's RTL and release 1.2's run side by side under every
  run of the locked bench and under a directed test of short core resets (one
  internal edge in test mode, two in functional mode), a power-up from random
  state, and scan shift followed by a functional start, with coefficients
  and taps written away from their reset values first. Every output port and
  every SRAM pin (enables, address, write data) of the two are compared at
  every edge after the first reset; any difference fails. This run covers
  what the register-by-register proof leaves, including a capture's last
  word and the SRAM write words, and it gates the power figure: a window cut
  too narrow where the bench does not look shows here.
* Mutants. A mutant that holds a gate open is scored like any other. A Hold
  bank's gate held open loads its multiplexer's other input and is visible.
  Mutants that are invisible by construction (a gate on a Reload bank held
  open reloads the same value once the reset has passed; an isolation held
  open loads values that are never read) are listed by number with their
  reason, and no other survivor is excused. The listed ones are still run by
  the sign-off, and the lockstep run is the test that their invariants hold.
* Four-state run, with the reset assertion above.
* Timing: every gate's enable path, and the worst path launched from every
  gated bank with its clock arrival, at SS, by class, at each decisive run.
* The standard-cell figure, total power and drop from the sign-off on the same
  workload at 834 ps, with the split before and after by clock, sequential,
  combinational and macro, and by unit, and the share of nets that the
  sign-off's activity annotates against run r22's.
