Run r25: layout closure of release 1.3
======================================

Release 1.3 was laid out with all four of its patches (commit 70170bd): the reset terms, the
Reload gates, the Hold gates of the staging, the step inputs, the divider and the step-shift
register, and the Isolate gates of the step pipeline, the divider, the capture write words and the
pass-2 operands. The flow settings are release 1.3's own from commit be09b55, which add power
recovery, a slew repair of the scan enable and a clearing of routing markers to the ECO stage.
The clock tree keeps the grade's settings (run r24). ``make lowpower-gds THREADS=4`` ran in a
clone of the project, and the sign-off and every project script read the result. Comparisons with
release 1.2 take run r22's kept build of the grade.

From trial to closure
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cause found
     - Change
     - Result
   * - all four patches, grade's flow
     - the Hold and Isolate gates take the standard cells to 39.81 mW
     - none
     - target met with 3.00 mW to spare, SLVT 23.29%
   * - power recovery in the ECO stage
     - 18,456 SLVT cells, most with 60 ps of slack or more, and LVT cells with more
     - SLVT to LVT from 60 ps, LVT to RVT from 100 ps, back on any path under 15 ps setup or
       5 ps hold
     - 39.43 mW, SLVT 6.96%, sign-off setup +22.1 ps (from +27.8)
   * - sign-off ``electrical``
     - 79 scan enable pins at 0.40 ns against 0.32 ns at SS; both modes hold ``scan_en``
       constant, and the layout's timer then computes no slew on its tree
     - ``repair_design`` in the ECO stage with the case analysis on ``scan_en`` lifted
     - 7 nets buffered and resized, the layout's timer finds no slew over the limit
   * - launches of the coefficient copy and the pass-2 operands
     - recovery took their worst launched paths to +16.8 ps and +18.0 ps, under the plan's 30 ps
     - recovery keeps 30 ps on paths from those 650 registers, or what they had before
     - +31.5 ps and +27.0 ps (+26.2 ps before recovery, +19.9 ps in release 1.2)
   * - router markers
     - the routing stage leaves two end-of-line markers on M2 at the pin of
       ``u_term_lag.partial[1][13]`` in channel 2, and routing its net again left them
     - the ECO stage moves the cell at a marker by two sites and routes its nets again
     - no marker left

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2 (r21, r22)
   * - cells after synthesis, registers, clock gates
     - 73,279; 12,671; 102
     - 73,645; 12,653; 57
   * - placement, setup WNS at SS; utilization of the L
     - -6.2 ps; 53.9%
     - -38.5 ps; 54.0%
   * - clock tree, setup and hold WNS
     - +12.7 ps, +2.4 ps
     - +17.0 ps, +2.6 ps
   * - routing, setup (SS) and hold (FF), extracted
     - +22.1 ps, +2.4 ps
     - +19.8 ps, +5.6 ps
   * - ECO stage after recovery and repair, setup (SS) and hold (FF)
     - +15.8 ps, +6.6 ps
     - +19.9 ps, +6.4 ps
   * - cells of the final netlist
     - 79,644
     - 78,828

.. code-block:: text

   eco: thresholds before recovery, 43042 RVT, 17752 LVT, 18456 SLVT (23.29% SLVT); 650 registers launch under a floor
   eco: recovery SL to L from 60 ps of slack: 14427 cells, 1611 swapped back
   eco: recovery L to R from 100 ps of slack: 5788 cells, 372 swapped back
   eco: thresholds after recovery, 48458 RVT, 25152 LVT, 5640 SLVT (7.12% SLVT)
   eco: moved u_correction.u_memory_polynomial.g_channel\[2\].u_term_lag.partial\[1\]\[13\]$_DFF_P_ by two sites, away from a routing marker
   eco: 862 cells added, resized, moved or connected anew, 2515 nets routed again
   eco: 1 nets with router markers after routing, 0 left
   eco: after, func_ss: setup 15.8 ps, hold 17.5 ps
   eco: after, func_ff: setup 157.7 ps, hold 6.6 ps

The SLVT share by ``scripts/vt_share.py`` is 23.29% of the top on the routed netlist, before
recovery, and 7.09% on the final one (block 6.81%), against 23.30% in release 1.2 and the
specification's 28%. The share did not rise to the 24.3% that the review expected: synthesis
gave 366 cells fewer than release 1.2, not about 2,000, and the routed netlist holds 79,250 cells
with 18,456 SLVT, against 78,828 and 18,370 in release 1.2.

Shift-mode hold
---------------

Run r24 showed that the layout tool's timer times the gated registers in shift mode with
``scan_en`` held at 1, as the sign-off does, so the flow's hold repair covers them. In this run
the worst shift-mode hold at FF is again the same in the layout (+6.6 ps) and in flat timing
(+6.6 ps). No flow-only shift view was added.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - Release 1.3
     - Trial (r24)
     - Release 1.2
   * - buffers, of which leaves
     - 498, 420
     - 585, 500
     - 531, 454
   * - levels from the pin
     - 5 to 7
     - 5 to 8
     - 4 to 6
   * - latency at the tree stage, SS
     - 202.7 to 258.6 ps
     - 229.8 to 283.7 ps
     - 182.2 to 239.9 ps
   * - skew and insertion, flat, SS (``check-clocks``)
     - 38.5 ps, 246.7 ps
     -
     - 32.2 ps, 224.3 ps
   * - skew and insertion, flat, FF
     - 23.6 ps, 147.9 ps
     -
     - 23.2 ps, 136.2 ps

The lane clocks are as in release 1.2 (skew 9.5 ps, insertion 125.6 to 129.4 ps at SS). The
builder again reports the gates 131 ps before the last register, and the gated banks arrive 22 ps
later on average than the same registers in release 1.2. Skew and insertion stay within the
specification's 80 ps and 350 ps.

Enables and launches
--------------------

From ``scripts/path_classes.tcl`` on the final database with its extracted wires, SS, ``func``,
and the same registers measured on release 1.2's final database (``BANKS_IN``). The enable column
is the worst setup slack into any of the bank's gates.

.. list-table::
   :header-rows: 1

   * - Gated bank
     - Gates, registers
     - Clock arrival (ps)
     - Release 1.2 (ps)
     - Worst launched path (ps)
     - Release 1.2 (ps)
     - Enable (ps)
   * - coefficient copy
     - 4, 448
     - 240.1 to 249.1
     - 220.2 to 221.6
     - +31.5
     - +33.8
     - +180.5
   * - tap copies
     - 4, 128
     - 238.7 to 242.3
     - 222.6 to 224.6
     - +27.2
     - +39.3
     - +281.5
   * - live coefficients
     - 4, 448
     - 241.0 to 245.1
     - 220.8 to 223.5
     - +502.4
     - +498.6
     - +209.0
   * - SRAM read registers (capture, saved sets, error)
     - 6, 336
     - 240.1 to 253.0
     - 221.3 to 224.4
     - +223.8
     - +190.5
     - +182.8
   * - live taps
     - 1, 32
     - 242.3
     - 221.5
     - +358.2
     - +348.0
     - +157.3
   * - staging
     - 14, 672
     - 246.0 to 254.7
     - 220.9 to 225.7
     - +485.2
     - +480.5
     - +136.8
   * - step inputs
     - 1, 129
     - 246.3
     - 221.3
     - +23.1
     - +58.7
     - +137.6
   * - step pipeline
     - 1, 471
     - 254.4
     - 221.4
     - +15.9
     - +42.7
     - +121.0
   * - gain divider
     - 7, 249
     - 240.3 to 252.9
     - 221.6 to 224.6
     - +16.1
     - +52.2
     - +173.9
   * - capture write words
     - 1, 128
     - 250.4
     - 222.6
     - +365.3
     - +425.2
     - +143.0
   * - pass-2 operands
     - 1, 202
     - 237.9
     - 223.5
     - +27.0
     - +19.9
     - +181.9
   * - step-shift register
     - 1, 20
     - 239.3
     - 221.3
     - +57.1
     - +62.3
     - +231.2
   * - release 1.2's gates (accumulators, channel sums, steps)
     - 57, 2,476
     - 240.2 to 257.3
     - 218.4 to 233.8
     - +15.8
     - +43.0
     - +68.8

Every enable keeps over 120 ps but those of release 1.2's gates, whose worst (+68.8 ps, from
``u_estimator.t[7]`` into a channel-sum gate) is on an unchanged enable. The launched paths of
the step pipeline, the divider and release 1.2's gates end near the recovery's 15 ps margin
because the recovery spent their slack. No bank lost slack to its gate: before recovery the worst
path from the coefficient copy was +34.9 ps and from the operands +26.2 ps, both as good as or
better than release 1.2's. The operands launched +19.9 ps in release 1.2 already, so the plan's
30 ps floor cannot hold for them. Recovery keeps their paths at what routing left (+27.0 ps).

Worst paths by class
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Worst path
   * - estimator products
     - +15.8
     - ``u_cube_sum.g_channel[0].total[0]`` to ``total[43]``
   * - estimator, other
     - +15.9
     - ``u_steps.operand_shift[1]`` to ``u_steps.rounded[48]``
   * - polynomial
     - +18.3
     - ``g_channel[1].horner[5]`` to ``g_channel[1].u_term.partial[0][21]``
   * - skew filter
     - +18.7
     - ``g_channel[0].derivative[8]`` to ``g_channel[0].u_scale.partial[1][18]``
   * - accumulators
     - +20.0
     - ``u_steps.step[0]`` to ``g_acc[27].acc[7]``
   * - offset and gain
     - +24.3
     - ``g_channel[0].u_gain.partial[1][1]`` to ``u_offset_gain.y[11]``
   * - configuration, ports
     - +28.8, +33.3
     -
   * - SRAM reads, lane side
     - above +50
     -

Power
-----

The standard-cell figure comes from ``scripts/power_target.py`` on each sign-off report, the
workload at 834 ps and TT as in run r22. Before recovery is the same routed design with the ECO
stage of commit 70170bd, which has no recovery, signed off for timing and power alone.

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.2 (r22)
     - Trial (r24)
     - Before recovery
     - Release 1.3
   * - clock tree and gates
     - 6.71
     - 6.22
     - 5.50
     - 5.50
   * - registers
     - 22.66
     - 21.10
     - 17.54
     - 17.53
   * - combinational cells
     - 18.20
     - 19.06
     - 16.77
     - 16.40
   * - **standard cells** (target 42.81)
     - **47.57**
     - **46.38**
     - **39.81**
     - **39.43**
   * - total, SRAMs and lane partitions included (estimate)
     - 80.69
     - 77.36
     - 70.79
     - 70.40

.. code-block:: text

   power_target: standard cells    39.427 mW  (total less macro and pad)
   power_target: PASS standard-cell power 39.427 mW within 42.810 mW (3.383 mW to spare)

The gates took 5.13 mW from the registers and 1.21 mW from the tree, of which the Hold and
Isolate patches gave 3.57 mW and 0.72 mW. The combinational cells fell by 1.80 mW against release
1.2, 0.37 mW of it from recovery, which swaps thresholds only, so the rest is the logic behind the
held banks. The figure is 17.1% under release 1.2's.

By unit, from ``scripts/power_units.py`` on the sign-off's instance report, with the register
clock pins from ``scripts/power_registers.tcl`` and the bank loads from the workload run again on
release 1.3's RTL (the bench printed the same lines at the same times as in run r23). The clock tree's own
cells (5.49 mW) are not in a unit.

.. list-table::
   :header-rows: 1

   * - Unit, mW
     - Release 1.2 (r23)
     - Before recovery
     - Release 1.3
   * - correction (memory polynomial, differentiator, offset and gain)
     - 22.89
     - 22.39
     - 22.10
   * - estimator
     - 15.97
     - 11.04
     - 10.95
   * - coefficient store
     - 1.43
     - 0.36
     - 0.36
   * - deskew, packet handler, logic into the partitions
     - 0.60
     - 0.60
     - 0.58
   * - of the correction, its registers' clock pins
     - 6.77
     - 5.87
     - 5.87
   * - of the estimator, its registers' clock pins
     - 5.89
     - 3.54
     - 3.54

The estimator's correlator fell from 7.75 to 5.42 mW and its steps from 0.95 to 0.11 mW. The
correction's registers keep almost all their clock power (5.87 mW), since only the coefficient
and tap copies there are gated, and its data moves in every cycle.

The total power is not comparable with release 1.2's beyond the standard cells: release 1.3's
configuration counts the lane partitions at 0 mW, where run r22 added 0.535 mW for each from the
partition's own run, and the SRAMs take the same 20.18 mW of scaled typical views and 6 x 1.8 mW
in both (estimates).

Sign-off
--------

``signoff run signoff/kolding_cal_4800_lp.toml --release --out ... -j 4`` ran in the clone on
the final layout (40 minutes). It gave SIGNOFF FAIL: 28 checks passed, and ``rtl``, ``levels``
and ``record`` failed.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 260 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: build/lowpower/tree/rtl/capture_control.sv:25: ERROR: syntax error, unexpected '[', expecting ')' or ',' or '='
   FAIL  levels       0 of 1 items passed, 0 s
           fail lane_receiver: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kolding_cal_4800_lp: run once with --record, and commit it
   figures: ... cell_area_um2=11594 wire_length_um=5.0086e+05 power_mw=70.404 period_ns=0.833 setup_slack_ns=0.022171 hold_slack_ns=0.006337 ...
   SIGNOFF FAIL kolding_cal_4800_lp (not signed off): 28 passed; failed: rtl, levels, record; not applicable: frozen, antenna, faults

* ``rtl`` fails on the RTL, not on the layout. The Hold patch writes the coefficient store's
  ``staging`` array from 14 processes, one on each word's gated clock. The sign-off's RTL reader
  collects the array into one memory with 14 write clocks, which its memory mapping leaves as a
  ``$mem_v2`` cell, and its second reader cannot parse the unpacked array port ``amplitude [2]``
  of ``capture_control``, which release 1.2 already had. Read into Yosys with read_slang and
  mapped with its memory passes, the patched RTL keeps one memory cell,
  ``u_coefficient_store.staging``. The array
  must become per-word registers (for example a register inside each generate block) in the
  Hold patch. Release 1.2's staging had one clock and mapped to registers.
* ``levels`` asks for the lane partition's own sign-off on the same GDS, which ``make signoff``
  runs before the top and which this clone did not run. Release 1.3 reuses release 1.2's
  partition, whose run r22 passed.
* ``record`` needs a run with ``--record`` and the rows it writes into ``runs/signoff.csv``.

Every other check passed with the release bars: ``mutants`` (2 of 2), ``bench`` (15 of 15),
``coverage``, ``gatesim``, ``equiv``, ``crossings``, ``slack`` (39 of 39), ``electrical``,
``clocks``, ``routing`` (no marker), ``drc``, ``lvs``, ``ir`` (1.45%), ``power`` and the rest.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.3
     - Release 1.2 (r22)
   * - setup, SS
     - +22.2 ps
     - +26.3 ps
   * - hold, FF
     - +6.3 ps
     - +6.1 ps
   * - shift-mode hold, FF
     - +6.3 ps
     -
   * - ``core_clk`` latency, skew, port registers from their mean
     - 226.1 ps, 22.9 ps, 12.8 ps (bound 41.65 ps)
     -
   * - clock slew at the registers, TT
     - 33.0 ps
     -
   * - static drop (estimate)
     - 1.45%
     - 1.47%
   * - placed cells, cell area
     - 79,644; 11,594 um2
     - 78,828; 11,502 um2
   * - wire length
     - 500,860 um
     - 482,952 um

Project scripts
---------------

``make lowpower-checks lowpower-latency lowpower-restart lowpower-unit lowpower-check-floorplan
CHECK_STAGES="final 6_route"`` ran in the clone on the final layout, and every script passed.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``checks``: clocks, flat (SS and FF)
     - PASS. ``core_clk`` skew 38.5 and 23.3 ps, insertion 246.7 and 147.5 ps
   * - ``checks``: Gray buses, SS
     - PASS, spread 20.0 ps, delay 145.7 ps
   * - ``checks``: synchronizers, SS
     - PASS, least settling 598.2 ps (core reset) and 1,425.4 ps (lane reset)
   * - ``checks``: flat timing, ``func`` and ``shift``
     - PASS, setup +15.8 ps at SS, hold +6.6 ps at FF, no unconstrained pin
   * - ``checks``: SLVT share
     - PASS, top 7.09%, block 6.79%
   * - ``checks``: scan shift, four-state run with the gate check
     - PASS, 16 chains; every one of the 102 gates' enables is 1 at the 22 core clock edges in
       the core reset, on the RTL, the synthesized and the layout netlists
   * - ``latency``, ``restart`` (four seeds), ``unit``
     - PASS: 14 cycles from the read edge, pin-to-pin 22 to 23 cycles, both unit benches
   * - ``check-floorplan``
     - PASS, chains of 1,055 to 1,056 core flops, layers as planned

The flat setup (+15.8 ps) keeps the 10 ps that the top needs in the block, and the flat hold
(+6.6 ps) the 5 ps.

Layout picture
--------------

``make lowpower-picture`` drew the final layout in the copy. It shows release 1.2's floorplan
unchanged: the lane partitions on the west edge, the four capture SRAMs on the south edge, the
coefficient and error memories in the northwest and an empty notch. Routing spreads over the L
without a dense spot, as in release 1.2's picture. The picture was not committed, because ``make
signoff REPORT_RUN=NAME`` writes ``runs/kolding_cal_4800_lp_layout.png`` itself.

Not run or left open
--------------------

* SIGNOFF PASS was not reached: ``rtl`` fails on the Hold patch's staging array (above), and
  ``levels`` and ``record`` need the lane partition's run and a run with ``--record`` in the
  release build. The layout itself passed every layout, timing and power check.
* The hand-off views, ``make lowpower-handoff-views`` (the LEF against release 1.2's) and the
  hand-off read-back were not run, nor the lockstep run.
* The clock tree keeps the grade's settings: no tried setting saved more than 1.6% of the tree's
  estimate without costing skew (run r24). The plan's 0.3 mW from smaller leaf buffers is not
  taken.
* The pass-2 operands launch +27.0 ps in the layout's timing, under the plan's 30 ps floor, as
  they did before recovery (+26.2 ps) and in release 1.2 (+19.9 ps, ungated). The plan's rule
  would keep that bank ungated, which is a change of the Isolate patch, not of the layout.
* Recovery swaps thresholds only. The layout tool's own power recovery changed no cell on the
  routed trial and was not used. Downsizing on the routed design was not tried.
* The lane partitions count 0 mW in release 1.3's sign-off, so its total power is 2.14 mW lower
  than a count like run r22's would give. The standard-cell figure does not include them.
