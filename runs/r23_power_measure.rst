Run r23: where release 1.2 spends its power
===========================================

Release 1.2 (the 4.8 GS/s grade, commit 0b90ede) was signed off by run r22 with 80.69 mW at
TT on the workload, of which the top's own standard cells take 47.57 mW: ``power_mw`` less
``macro_power_mw`` (33.12 mW) and ``pad_power_mw`` (0). The grade at lower power must bring that
figure at least 10% lower, to 42.81 mW or below. This run measures where the 47.57 mW go, so
that the banks to gate and the estimate of the saving come from release 1.2 itself. Nothing in
the RTL, the constraints or the flow changed.

Every figure below rests on run r22's release build of the grade: the sign-off's report of the
top (``build/signoff/kolding_cal_4800/report.json``), its instance report
(``power/instances.tsv``), its clock and register groups (``power/clocks.log``), its activity
from the workload on the final netlist (``activity/activity.tcl``), and the layout and TT
parasitics that its power check read (``layout/final.odb``, ``parasitics/TT.spef``). The
register loads come from the same workload run again on the grade's RTL copy (release 1.1's RTL
with the ECO patches). SRAM power rests on the kit's typical-only views scaled by the sign-off
and on the fixed 1.8 mW for each SRAM, so every figure that includes it is an estimate. The
standard-cell figures do not include it.

Method
------

Split
  The report's figures, with the macro part split into the six SRAM views (their rows of the
  instance report), the fixed 1.8 mW for each SRAM, and the four lane partitions, which the
  sign-off counts at 0.5352 mW each from their own run. Clock, sequential and combinational are
  the sign-off's groups: a cell with a clock on an output (tree buffer or clock gate) is clock,
  a register of ``all_registers`` is sequential, and the rest is combinational.

Register clock pins
  ``scripts/power_registers.tcl`` reads the same TT views, database, parasitics, port loads and
  activity as the sign-off's power check, 4 threads, and writes each instance's power
  (``annotated.tsv``). Its sum equals the sign-off's instance sum, 67.7499 mW, to the last digit
  printed. It then sets the toggle rate of every pin of every flip-flop to zero but the clock
  pin, with the duty left as simulated, and writes the flip-flops' power again
  (``clock_only.tsv``). Internal and switching power of that second run are the clock-pin
  share. The flops' outputs then switch nothing, so that share holds only the clock pin's
  internal power. The clock nets' own switching power stays with the buffers that drive them.

Logic by unit
  ``scripts/power_units.py`` charges each combinational cell to the registers, clock gates and
  macros that its output reaches first through other combinational cells, in equal parts per
  endpoint. A cell that reaches only scan inputs, scan enables or output ports is charged to the
  registers that feed it. A register's unit is its module path, and a clock gate's or macro's is
  the path of the wrapper that holds it.

Bank loads
  A bank is one RTL signal, with its array and generate indices taken together (for example
  ``u_correction.y_history[*]`` holds all five delays). The grade's ``rtl``, ``tb`` and
  ``tests/cases`` were copied to a scratch folder, and the locked testbench was built with
  ``scripts/power_trace_top.sv`` as its top, which dumps the whole bench to a VCD. Verilator
  5.046 stopped with an internal error (``V3Localize``) as soon as tracing was enabled, so the
  trace was built with the simulator's Verilator-compatible build. The run took the sign-off's
  arguments, ``+verilator+seed+1 +test=workload +cases=tests/cases +period_ns=0.833``, and
  printed the sign-off's lines at the same times (taps at 50,458 ps, alignment at 237,274 ps,
  8,203 words checked, ``BENCH PASS`` at 7,078,576 ps). ``scripts/power_banks.py`` counts, for
  each bank, the rising edges of ``core_clk`` at which any of its flip-flops changed value. The
  window is the sign-off's, the whole run from 0 to 7,078.576 ns, because its activity run sets
  no start or end. That window holds 8,488 rising edges (the sign-off's ``SIGNOFF clock core_clk
  0.834000 8487`` counts periods), three estimator blocks, the configuration writes at the start
  and the core reset asserted at 7,059.802 ns (``SIGNOFF reset``).

Check of the trace
  The same script counts each flip-flop's toggles. Against the sign-off's activity on the final
  netlist they add up to 24,059,954 toggles on the RTL and 24,059,965 on the netlist. Every
  bank agrees, but for ``u_deskew.status_lane_in_reset`` (0 against 8), ``u_deskew.window_count``
  (5 against 7), ``u_packet_handler.ready`` (77 against 79) and ``u_core_reset.stage1`` (3
  against 2). The flattened port arrays ``u_estimator.u_steps.step``,
  ``u_estimator.u_divider.quotient`` and ``u_estimator.u_capture.amplitude`` agree as banks,
  while their bit order in the netlist differs from the RTL's, which a bank count does not see.
  ``power_banks.py`` fails when a flip-flop of the netlist has no traced bit, as it did on
  those three arrays before they were mapped. ``power_units.py`` fails when the rerun's sum is
  more than 0.1% off the sign-off's (seen once with one bank's power doubled) and when a bank
  has no load count (seen once with a bank taken out of the count).

Hold mechanism
  A flop whose clock pin is fed, through tree buffers, by a clock gate is ``clock gate``. A
  flop that synthesis built from an enable flip-flop (``$_DFFE_`` and ``$_SDFFE_`` in its
  name) holds through a multiplexer on D. The rest load every cycle (``none``).

Used and discarded operands
  For each stage of the correlator's multipliers the script takes the cycles whose value an
  accumulator adds: ``power_add`` for the square in pass 1 and ``correlate_add`` for every
  correlation term in pass 2, at the pipeline offset of each stage from
  ``rtl/correlator.sv`` and ``rtl/estimator_multiplier.sv`` (products 0 cycles before the add,
  partials 1, operands 2, ``square_lag[3]`` 2 to ``square_lag[0]`` 5, and so on). A load whose
  value reaches no such add is discarded.

Saving if gated
  Gating a bank saves its clock-pin power in the cycles that load no new value, less one clock
  gate per 64 flops at 0.73 uW, the mean of the 57 gates in the run. A tree built for the gated
  structure also stops the leaf buffers below each gate: each flop's share of its leaf buffer
  (buffer power divided by its clock sinks) is saved in the same cycles. The port registers
  (``u_packet_handler.response_*``, ``ready``, ``u_correction.out_data``) and the reset
  synchronizer are left out. Holding an operand stage saves its data power and its input logic
  in the discarded loads, in proportion to its loads.

Tables
------

The tables from here to the next section were written by ``scripts/power_units.py``, and the
full bank table, 213 banks, by the same script into ``runs/r23_banks.tsv``. Banks are listed
from 0.1 mW of register power, gateable banks from 0.02 mW of saving.

Split
~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share of the total
   * - Clock tree (buffers and clock gates)
     - 6.71
     - 8.3%
   * - Registers
     - 22.66
     - 28.1%
   * - Logic
     - 18.20
     - 22.6%
   * - **Standard cells**
     - **47.57**
     - 59.0%
   * - SRAM views, six (estimate)
     - 20.18
     - 25.0%
   * - SRAM fixed figure, 1.8 mW each (estimate)
     - 10.80
     - 13.4%
   * - Lane partitions, four, from their own run
     - 2.14
     - 2.7%
   * - Pads
     - 0.00
     -
   * - **Total** (``power_mw``, estimate)
     - **80.69**
     - 100%

.. list-table::
   :header-rows: 1

   * - Kind
     - Standard cells, mW
     - Whole block, mW (estimate)
   * - Internal
     - 29.21
     - 48.58
   * - Switching
     - 18.24
     - 18.27
   * - Leakage
     - 0.13
     - 0.91

By unit
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Registers, mW
     - of which clock pins, mW
     - Logic, mW
     - Clock gates, mW
     - Total, mW
   * - **u_correction**
     - **4759**
     - **11.18**
     - **6.77**
     - **11.71**
     - **0.00**
     - **22.89**
   * - u_correction.u_memory_polynomial
     - 1776
     - 4.00
     - 2.52
     - 5.47
     - 0.00
     - 9.46
   * - u_correction.u_skew_differentiator
     - 1216
     - 2.95
     - 1.66
     - 4.44
     - 0.00
     - 7.39
   * - u_correction (own registers)
     - 1380
     - 3.08
     - 2.02
     - 0.69
     - 0.00
     - 3.77
   * - u_correction.u_offset_gain
     - 387
     - 1.15
     - 0.58
     - 1.11
     - 0.00
     - 2.26
   * - **u_estimator**
     - **6651**
     - **9.56**
     - **5.89**
     - **6.36**
     - **0.04**
     - **15.97**
   * - u_estimator.u_correlator
     - 2130
     - 3.16
     - 1.54
     - 4.56
     - 0.03
     - 7.75
   * - u_estimator.u_filter
     - 1073
     - 2.78
     - 1.42
     - 0.59
     - 0.00
     - 3.38
   * - u_estimator.u_capture
     - 317
     - 0.77
     - 0.42
     - 0.19
     - 0.00
     - 0.96
   * - u_estimator.u_steps
     - 1281
     - 0.88
     - 0.85
     - 0.07
     - 0.00
     - 0.95
   * - u_estimator (own registers)
     - 184
     - 0.48
     - 0.26
     - 0.32
     - 0.00
     - 0.80
   * - u_estimator.u_accumulators
     - 1120
     - 0.65
     - 0.65
     - 0.02
     - 0.02
     - 0.69
   * - u_estimator.u_divider
     - 258
     - 0.37
     - 0.36
     - 0.07
     - 0.00
     - 0.44
   * - u_estimator.g_pair[*].u_out
     - 128
     - 0.21
     - 0.17
     - 0.22
     - 0.00
     - 0.43
   * - u_estimator.g_pair[*].u_ref
     - 128
     - 0.20
     - 0.18
     - 0.22
     - 0.00
     - 0.42
   * - u_estimator.u_error
     - 32
     - 0.05
     - 0.04
     - 0.10
     - 0.00
     - 0.15
   * - **u_coefficient_store**
     - **986**
     - **1.43**
     - **1.43**
     - **0.00**
     - **0.00**
     - **1.43**
   * - u_coefficient_store (own registers)
     - 776
     - 1.13
     - 1.13
     - 0.00
     - 0.00
     - 1.13
   * - u_coefficient_store.u_taps
     - 162
     - 0.23
     - 0.23
     - 0.00
     - 0.00
     - 0.24
   * - u_coefficient_store.u_sram
     - 48
     - 0.07
     - 0.07
     - 0.00
     - 0.00
     - 0.07
   * - **u_deskew**
     - **174**
     - **0.36**
     - **0.23**
     - **0.09**
     - **0.00**
     - **0.45**
   * - **u_packet_handler**
     - **81**
     - **0.12**
     - **0.12**
     - **0.00**
     - **0.00**
     - **0.12**
   * - **u_lane[*] (logic into the partitions)**
     - **0**
     - **0.00**
     - **0.00**
     - **0.03**
     - **0.00**
     - **0.03**
   * - **u_core_reset**
     - **2**
     - **0.00**
     - **0.00**
     - **0.00**
     - **0.00**
     - **0.00**
   * - Clock tree buffers
     -
     -
     -
     -
     -
     - 6.67
   * - **Standard cells**
     - **12653**
     - **22.66**
     - **14.45**
     - **18.20**
     - **0.04**
     - **47.57**

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - mW
   * - Buffers driving registers or gates (leaf)
     - 445
     - 5.54
   * - Other tree buffers
     - 90
     - 1.13
   * - Clock gates (ICG)
     - 57
     - 0.04
   * - **Clock tree cells** (``clock_power_mw``)
     - 592
     - **6.71**
   * - Register clock pins, ungated
     - 10177
     - 14.30
   * - Register clock pins, behind a gate
     - 2476
     - 0.16
   * - **Clock tree with register clock pins**
     -
     - **21.17**

Banks
~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Loads a new value
     - Hold
     - Registers, mW
     - of which clock pins, mW
     - Input logic, mW
   * - ``u_correction.u_skew_differentiator.g_channel[*].g_tap[*].u_tap.partial[*]``
     - 552
     - 96.8%
     - none
     - 1.36
     - 0.75
     - 2.92
   * - ``u_estimator.u_filter.history_3[*]``
     - 400
     - 91.6%
     - none
     - 1.02
     - 0.53
     - 0.07
   * - ``u_correction.y_history[*]``
     - 320
     - 96.8%
     - none
     - 1.02
     - 0.49
     - 0.12
   * - ``u_coefficient_store.staging[*]``
     - 672
     - 0.0%
     - hold multiplexer
     - 0.97
     - 0.97
     - 0.00
   * - ``u_estimator.u_filter.history_2[*]``
     - 336
     - 91.2%
     - none
     - 0.88
     - 0.44
     - 0.07
   * - ``u_correction.coefficient``
     - 448
     - 0.3%
     - none
     - 0.69
     - 0.69
     - 0.00
   * - ``u_correction.u_skew_differentiator.g_channel[*].tap_product[*]``
     - 264
     - 96.8%
     - none
     - 0.69
     - 0.35
     - 0.44
   * - ``u_estimator.u_filter.history_1[*]``
     - 256
     - 93.2%
     - none
     - 0.66
     - 0.34
     - 0.10
   * - ``u_estimator.u_accumulators.coef_live``
     - 448
     - 0.3%
     - none
     - 0.65
     - 0.65
     - 0.00
   * - ``u_correction.u_offset_gain.g_channel[*].u_gain.partial[*]``
     - 252
     - 96.9%
     - none
     - 0.61
     - 0.34
     - 0.77
   * - ``u_correction.reference_delay[*]``
     - 256
     - 96.7%
     - none
     - 0.60
     - 0.34
     - 0.05
   * - ``u_correction.u_memory_polynomial.g_channel[*].u_square.partial[*]``
     - 240
     - 96.8%
     - none
     - 0.59
     - 0.32
     - 1.08
   * - ``u_correction.u_memory_polynomial.g_channel[*].u_cube.partial[*]``
     - 252
     - 96.8%
     - none
     - 0.54
     - 0.35
     - 1.05
   * - ``u_correction.u_memory_polynomial.g_channel[*].u_cube_lag.partial[*]``
     - 252
     - 96.8%
     - none
     - 0.53
     - 0.35
     - 0.97
   * - ``u_correction.u_memory_polynomial.g_channel[*].u_term.partial[*]``
     - 248
     - 96.7%
     - none
     - 0.51
     - 0.35
     - 0.89
   * - ``u_correction.u_memory_polynomial.g_channel[*].u_term_lag.partial[*]``
     - 248
     - 96.7%
     - none
     - 0.47
     - 0.35
     - 0.78
   * - ``u_correction.u_skew_differentiator.g_channel[*].u_scale.partial[*]``
     - 240
     - 96.7%
     - none
     - 0.47
     - 0.33
     - 0.79
   * - ``u_correction.u_offset_gain.y``
     - 64
     - 96.8%
     - none
     - 0.32
     - 0.13
     - 0.29
   * - ``u_estimator.u_steps.hadamard[*]``
     - 188
     - 35.7%
     - none
     - 0.26
     - 0.25
     - 0.01
   * - ``u_correction.g_channel[*].aligned[*]``
     - 92
     - 96.7%
     - none
     - 0.25
     - 0.12
     - 0.15
   * - ``u_correction.u_skew_differentiator.skew_term``
     - 96
     - 96.7%
     - none
     - 0.23
     - 0.13
     - 0.12
   * - ``u_correction.u_offset_gain.g_channel[*].shifted``
     - 68
     - 96.9%
     - none
     - 0.22
     - 0.10
     - 0.05
   * - ``u_correction.u_memory_polynomial.g_channel[*].square``
     - 68
     - 96.8%
     - none
     - 0.21
     - 0.11
     - 0.16
   * - ``u_correction.u_skew_differentiator.g_channel[*].derivative``
     - 64
     - 96.7%
     - none
     - 0.21
     - 0.10
     - 0.17
   * - ``u_estimator.g_pair[*].u_out.read_data``
     - 128
     - 28.3%
     - none
     - 0.21
     - 0.17
     - 0.00
   * - ``u_estimator.g_pair[*].u_ref.read_data``
     - 128
     - 18.5%
     - none
     - 0.20
     - 0.18
     - 0.00
   * - ``u_correction.u_memory_polynomial.g_channel[*].square_previous``
     - 68
     - 96.7%
     - none
     - 0.20
     - 0.10
     - 0.00
   * - ``u_correction.taps``
     - 128
     - 0.0%
     - none
     - 0.20
     - 0.20
     - 0.00
   * - ``u_correction.u_memory_polynomial.polynomial``
     - 88
     - 96.7%
     - none
     - 0.20
     - 0.12
     - 0.06
   * - ``u_estimator.u_capture.out_word``
     - 64
     - 96.7%
     - none
     - 0.19
     - 0.08
     - 0.07
   * - ``u_correction.u_memory_polynomial.g_channel[*].horner``
     - 72
     - 96.8%
     - none
     - 0.19
     - 0.11
     - 0.17
   * - ``u_correction.u_memory_polynomial.g_channel[*].horner_lag``
     - 72
     - 96.8%
     - none
     - 0.19
     - 0.12
     - 0.15
   * - ``u_coefficient_store.u_taps.taps[*][*]``
     - 128
     - 0.0%
     - hold multiplexer
     - 0.19
     - 0.19
     - 0.00
   * - ``u_correction.u_memory_polynomial.g_channel[*].term``
     - 84
     - 96.7%
     - none
     - 0.18
     - 0.12
     - 0.09
   * - ``u_estimator.u_capture.write_out``
     - 64
     - 96.7%
     - none
     - 0.18
     - 0.08
     - 0.01
   * - ``u_deskew.transport_entry``
     - 96
     - 48.4%
     - none
     - 0.18
     - 0.13
     - 0.01
   * - ``u_estimator.u_correlator.square_lag[*]``
     - 68
     - 93.2%
     - none
     - 0.17
     - 0.10
     - 0.01
   * - ``u_correction.u_memory_polynomial.g_channel[*].term_lag``
     - 84
     - 96.7%
     - none
     - 0.17
     - 0.12
     - 0.06
   * - ``u_correction.out_data``
     - 64
     - 96.7%
     - none
     - 0.16
     - 0.09
     - 0.16
   * - ``u_estimator.u_capture.write_ref``
     - 64
     - 96.7%
     - none
     - 0.16
     - 0.08
     - 0.02
   * - ``u_estimator.u_correlator.cube_lag[*]``
     - 64
     - 93.2%
     - none
     - 0.16
     - 0.09
     - 0.01
   * - ``u_correction.corrected``
     - 64
     - 96.7%
     - none
     - 0.16
     - 0.08
     - 0.21
   * - ``u_estimator.u_capture.ref_word``
     - 64
     - 96.7%
     - none
     - 0.15
     - 0.08
     - 0.02
   * - ``u_estimator.u_correlator.reference_delay[*]``
     - 64
     - 67.6%
     - none
     - 0.14
     - 0.09
     - 0.02
   * - ``u_estimator.u_divider.quotient``
     - 96
     - 0.0%
     - hold multiplexer
     - 0.14
     - 0.14
     - 0.00
   * - ``u_deskew.deskew_sample``
     - 48
     - 96.8%
     - none
     - 0.13
     - 0.06
     - 0.08
   * - ``u_estimator.u_correlator.error_operand``
     - 21
     - 91.6%
     - none
     - 0.13
     - 0.05
     - 0.03
   * - ``u_estimator.u_correlator.u_square_term.product``
     - 38
     - 91.5%
     - none
     - 0.12
     - 0.05
     - 0.05
   * - ``u_estimator.u_correlator.u_cube_lag_term.product``
     - 37
     - 91.4%
     - none
     - 0.12
     - 0.05
     - 0.04
   * - ``u_estimator.u_correlator.u_square_lag_term.product``
     - 38
     - 91.5%
     - none
     - 0.12
     - 0.05
     - 0.05
   * - ``u_estimator.u_correlator.u_cube_term.product``
     - 37
     - 91.4%
     - none
     - 0.11
     - 0.05
     - 0.05
   * - ``u_estimator.error_word``
     - 32
     - 91.0%
     - none
     - 0.11
     - 0.04
     - 0.02
   * - ``u_estimator.error_write_data``
     - 32
     - 91.0%
     - none
     - 0.11
     - 0.04
     - 0.02

160 smaller banks with 4294 flops take 4.03 mW in their registers.

Gateable banks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Loads a new value
     - Hold
     - Registers, mW
     - Clock pins, mW
     - Gating saves, mW
     - Leaf buffers save, mW
   * - ``u_coefficient_store.staging[*]``
     - 672
     - 0.0%
     - hold multiplexer
     - 0.97
     - 0.97
     - 0.97
     - 0.37
   * - ``u_correction.coefficient``
     - 448
     - 0.3%
     - none
     - 0.69
     - 0.69
     - 0.68
     - 0.22
   * - ``u_estimator.u_accumulators.coef_live``
     - 448
     - 0.3%
     - none
     - 0.65
     - 0.65
     - 0.64
     - 0.22
   * - ``u_correction.taps``
     - 128
     - 0.0%
     - none
     - 0.20
     - 0.20
     - 0.20
     - 0.07
   * - ``u_coefficient_store.u_taps.taps[*][*]``
     - 128
     - 0.0%
     - hold multiplexer
     - 0.19
     - 0.19
     - 0.18
     - 0.06
   * - ``u_estimator.u_steps.hadamard[*]``
     - 188
     - 35.7%
     - none
     - 0.26
     - 0.25
     - 0.16
     - 0.06
   * - ``u_estimator.g_pair[*].u_ref.read_data``
     - 128
     - 18.5%
     - none
     - 0.20
     - 0.18
     - 0.14
     - 0.05
   * - ``u_estimator.u_divider.quotient``
     - 96
     - 0.0%
     - hold multiplexer
     - 0.14
     - 0.14
     - 0.13
     - 0.05
   * - ``u_estimator.g_pair[*].u_out.read_data``
     - 128
     - 28.3%
     - none
     - 0.21
     - 0.17
     - 0.12
     - 0.04
   * - ``u_coefficient_store.pair``
     - 48
     - 0.6%
     - hold multiplexer
     - 0.07
     - 0.07
     - 0.07
     - 0.02
   * - ``u_coefficient_store.u_sram.read_data``
     - 48
     - 0.0%
     - none
     - 0.07
     - 0.07
     - 0.07
     - 0.02
   * - ``u_estimator.u_steps.correlation_total``
     - 46
     - 0.0%
     - hold multiplexer
     - 0.07
     - 0.07
     - 0.07
     - 0.02
   * - ``u_deskew.transport_entry``
     - 96
     - 48.4%
     - none
     - 0.18
     - 0.13
     - 0.06
     - 0.03
   * - ``u_estimator.u_divider.divisor``
     - 45
     - 0.0%
     - hold multiplexer
     - 0.06
     - 0.06
     - 0.06
     - 0.02
   * - ``u_estimator.u_divider.total``
     - 41
     - 0.0%
     - hold multiplexer
     - 0.06
     - 0.06
     - 0.06
     - 0.02
   * - ``u_estimator.u_steps.operand``
     - 48
     - 13.1%
     - none
     - 0.07
     - 0.06
     - 0.06
     - 0.02
   * - ``u_estimator.u_steps.rounded``
     - 49
     - 13.1%
     - none
     - 0.07
     - 0.06
     - 0.06
     - 0.02
   * - ``u_estimator.u_steps.shifted``
     - 49
     - 13.0%
     - none
     - 0.07
     - 0.07
     - 0.06
     - 0.02
   * - ``u_estimator.u_divider.remainder``
     - 44
     - 13.6%
     - none
     - 0.07
     - 0.06
     - 0.05
     - 0.02
   * - ``u_coefficient_store.u_taps.taps_live``
     - 32
     - 0.0%
     - none
     - 0.05
     - 0.05
     - 0.05
     - 0.02
   * - ``u_estimator.u_capture.amplitude``
     - 30
     - 0.2%
     - hold multiplexer
     - 0.04
     - 0.04
     - 0.04
     - 0.01
   * - ``u_estimator.u_steps.gain_total``
     - 27
     - 0.0%
     - hold multiplexer
     - 0.04
     - 0.04
     - 0.04
     - 0.01
   * - ``u_estimator.u_steps.skew_total``
     - 26
     - 0.0%
     - hold multiplexer
     - 0.04
     - 0.04
     - 0.04
     - 0.01
   * - ``u_estimator.u_steps.shifted_return``
     - 25
     - 0.4%
     - none
     - 0.04
     - 0.04
     - 0.04
     - 0.01
   * - ``u_estimator.u_steps.operand_return``
     - 25
     - 0.4%
     - none
     - 0.04
     - 0.04
     - 0.04
     - 0.01
   * - ``u_estimator.u_steps.gain_return``
     - 25
     - 0.0%
     - none
     - 0.04
     - 0.04
     - 0.04
     - 0.01
   * - ``u_estimator.u_steps.rounded_return``
     - 25
     - 0.4%
     - none
     - 0.04
     - 0.04
     - 0.04
     - 0.01
   * - ``u_estimator.u_steps.skew_return``
     - 25
     - 0.0%
     - none
     - 0.03
     - 0.03
     - 0.03
     - 0.01
   * - ``u_coefficient_store.store_data``
     - 24
     - 0.0%
     - hold multiplexer
     - 0.03
     - 0.03
     - 0.03
     - 0.01
   * - ``u_estimator.u_error.read_data``
     - 32
     - 18.0%
     - none
     - 0.05
     - 0.04
     - 0.03
     - 0.01
   * - ``u_estimator.u_divider.bits``
     - 22
     - 1.8%
     - none
     - 0.03
     - 0.03
     - 0.03
     - 0.01
   * - ``u_packet_handler.step_shift``
     - 20
     - 0.0%
     - hold multiplexer
     - 0.03
     - 0.03
     - 0.03
     - 0.01
   * - ``u_packet_handler.value``
     - 16
     - 0.4%
     - hold multiplexer
     - 0.02
     - 0.02
     - 0.02
     - 0.01

87 further banks below 0.02 mW each save 0.30 mW and 0.12 mW. All 120 banks that load in under half the cycles: 4.61 mW by gating and 1.68 mW in leaf buffers. A gate costs 0.73 uW, the mean of the 57 gates of the run, one per 64 flops.

Multiplier operands
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Flops
     - Loads a new value
     - Value used
     - Loads and discarded
     - Registers, mW
     - of which data, mW
     - Input logic, mW
     - Held in discarded loads, mW
   * - ``u_estimator.u_correlator.u_square.partial_*``
     - 49
     - 93.2%
     - 84.1%
     - 9.1%
     - 0.11
     - 0.05
     - 0.24
     - 0.03
   * - ``u_estimator.u_correlator.u_square.product``
     - 32
     - 93.2%
     - 84.1%
     - 9.1%
     - 0.08
     - 0.04
     - 0.03
     - 0.01
   * - ``u_estimator.u_correlator.sample_delay[*]``
     - 32
     - 93.2%
     - 35.9%
     - 57.4%
     - 0.08
     - 0.04
     - 0.00
     - 0.03
   * - ``u_estimator.u_correlator.square_delay[*]``
     - 34
     - 93.2%
     - 35.9%
     - 57.3%
     - 0.07
     - 0.03
     - 0.00
     - 0.02
   * - ``u_estimator.u_correlator.u_cube.partial_*``
     - 41
     - 93.2%
     - 35.8%
     - 57.4%
     - 0.09
     - 0.04
     - 0.29
     - 0.20
   * - ``u_estimator.u_correlator.u_cube.product``
     - 16
     - 92.9%
     - 35.8%
     - 57.2%
     - 0.04
     - 0.01
     - 0.02
     - 0.02
   * - ``u_estimator.u_correlator.reference_delay[*]``
     - 64
     - 67.6%
     - 35.8%
     - 31.8%
     - 0.14
     - 0.06
     - 0.02
     - 0.04
   * - ``u_estimator.u_correlator.error_aligned``
     - 21
     - 91.6%
     - 35.6%
     - 55.9%
     - 0.06
     - 0.03
     - 0.00
     - 0.02
   * - ``u_estimator.u_correlator.error_operand``
     - 21
     - 91.6%
     - 35.6%
     - 55.9%
     - 0.13
     - 0.08
     - 0.03
     - 0.06
   * - ``u_estimator.u_correlator.reference_operand``
     - 16
     - 67.5%
     - 35.6%
     - 31.9%
     - 0.05
     - 0.02
     - 0.01
     - 0.01
   * - ``u_estimator.u_correlator.square_operand``
     - 17
     - 93.0%
     - 35.8%
     - 57.3%
     - 0.06
     - 0.03
     - 0.03
     - 0.04
   * - ``u_estimator.u_correlator.cube_operand``
     - 16
     - 92.9%
     - 35.8%
     - 57.2%
     - 0.06
     - 0.03
     - 0.00
     - 0.02
   * - ``u_estimator.u_correlator.square_lag[*]``
     - 68
     - 93.2%
     - 35.8%
     - 57.4%
     - 0.17
     - 0.08
     - 0.01
     - 0.06
   * - ``u_estimator.u_correlator.cube_lag[*]``
     - 64
     - 93.2%
     - 35.8%
     - 57.4%
     - 0.16
     - 0.07
     - 0.01
     - 0.05
   * - ``u_estimator.u_correlator.u_skew.partial_*``
     - 59
     - 65.9%
     - 35.6%
     - 30.2%
     - 0.14
     - 0.06
     - 0.36
     - 0.19
   * - ``u_estimator.u_correlator.u_skew.product``
     - 37
     - 65.8%
     - 35.6%
     - 30.2%
     - 0.10
     - 0.04
     - 0.04
     - 0.04
   * - ``u_estimator.u_correlator.u_square_term.partial_*``
     - 60
     - 91.5%
     - 35.6%
     - 55.9%
     - 0.16
     - 0.08
     - 0.43
     - 0.31
   * - ``u_estimator.u_correlator.u_square_term.product``
     - 38
     - 91.5%
     - 35.6%
     - 55.9%
     - 0.12
     - 0.07
     - 0.05
     - 0.07
   * - ``u_estimator.u_correlator.u_cube_term.partial_*``
     - 59
     - 91.4%
     - 35.6%
     - 55.9%
     - 0.16
     - 0.08
     - 0.41
     - 0.30
   * - ``u_estimator.u_correlator.u_cube_term.product``
     - 37
     - 91.4%
     - 35.6%
     - 55.8%
     - 0.11
     - 0.06
     - 0.05
     - 0.07
   * - ``u_estimator.u_correlator.u_square_lag_term.partial_*``
     - 60
     - 91.5%
     - 35.6%
     - 55.9%
     - 0.16
     - 0.08
     - 0.42
     - 0.31
   * - ``u_estimator.u_correlator.u_square_lag_term.product``
     - 38
     - 91.5%
     - 35.6%
     - 55.8%
     - 0.12
     - 0.07
     - 0.05
     - 0.07
   * - ``u_estimator.u_correlator.u_cube_lag_term.partial_*``
     - 59
     - 91.4%
     - 35.6%
     - 55.8%
     - 0.16
     - 0.08
     - 0.40
     - 0.29
   * - ``u_estimator.u_correlator.u_cube_lag_term.product``
     - 37
     - 91.4%
     - 35.6%
     - 55.8%
     - 0.12
     - 0.07
     - 0.04
     - 0.07

Holding every stage in the loads whose value is discarded: 2.32 mW of data and logic, and 0.74 mW of clock pins where the hold is a clock gate.

Enables: ``offset_add`` 48.3%, ``power_add`` 48.3%, ``correlate_add`` 35.6% of the edges.

Estimate by means
-----------------

The saving below is an estimate from release 1.2's figures. It assumes that a gate's enable is
high exactly in the cycles that load a new value, and that the power of a stage follows its
loads. Where an enable must also be high in cycles that reload the same value, the saving is
smaller.

.. list-table::
   :header-rows: 1

   * - Means
     - Estimate, mW
     - Share of 47.57 mW
     - Rests on
   * - Clock gating of banks that hold
     - 4.31 (33 banks of 16 flops or more, 3,232 flops), 4.61 for all 120 banks under half load
     - 9.1% to 9.7%
     - clock-pin power of the rerun, bank loads of the trace, 0.73 uW a gate
   * - Clock tree built for the gated structure
     - 1.55 to 1.68
     - 3.3% to 3.5%
     - leaf buffers' power shared over their sinks, with the gated sinks under leaves of their
       own. Sizing the tree down is not estimated.
   * - Power recovery after routing
     - not estimated
     -
     - The standard cells leak 0.13 mW, so raising thresholds gains little leakage. Downsizing
       acts on the 18.20 mW of logic and the 8.2 mW of register data power, and needs the
       routed slack, which this run does not read.
   * - Operand isolation in the correlator
     - 2.32 of data and logic, 0.74 of clock pins
     - 4.9% to 6.4%
     - stages of ``u_correlator`` that load in pass 1 a value only pass 2 uses. They load in
       more than half the cycles, so the gating row does not count them.
   * - **Sum of the estimated means**
     - **8.2 to 9.4**
     - **17% to 20%**
     - 4.76 mW (10%) is needed

The load share counts new values, so it misses banks that load new values that nothing
reads. Two are outside the estimate. The capture words (``u_estimator.u_capture.out_word``,
``ref_word``, ``write_out`` and ``write_ref``, 256 flops, 0.69 mW of registers of which 0.34 mW
clock pins) follow the output in 96.7% of the edges, while the SRAMs take them only while a block
is captured (``u_estimator.u_capture.word`` moves in 15.1% of the edges). The step pipeline's
``operand``, ``rounded`` and ``shifted`` (146 flops) follow ``offset_sum`` in 13% of the edges,
although their result is only pushed during the 28 steps of a block.

The largest single items are the three coefficient copies that load once a block
(``u_coefficient_store.staging``, ``u_correction.coefficient``,
``u_estimator.u_accumulators.coef_live``, 1,568 flops, 2.3 mW of clock pins) and the correlation
multipliers, whose pass-1 products are never added. The correction pipeline, 22.9 mW with its
logic, loads new values in 96.7% to 96.9% of the edges and gives nothing to gating. The filter
histories of the estimator load in 91% to 93%.

Standard-cell target
--------------------

``scripts/power_target.py`` reads a sign-off report and fails above a limit. On release 1.2's
report at 90% of its own figure, 42.81 mW, it fails, and at 48 mW it passes:

.. code-block:: text

   power_target: signoff/kolding_cal_4800/report.json, kolding_cal_4800, verdict PASS
   power_target: clock              6.712 mW  (clock_power_mw)
   power_target: sequential        22.662 mW  (sequential_power_mw)
   power_target: combinational     18.200 mW  (combinational_power_mw)
   power_target: macro             33.117 mW  (macro_power_mw)
   power_target: pad                0.000 mW  (pad_power_mw)
   power_target: total             80.691 mW  (power_mw)
   power_target: standard cells    47.573 mW  (total less macro and pad)
   power_target: FAIL standard-cell power 47.573 mW is above the limit of 42.810 mW
   exit 1

.. code-block:: text

   power_target: signoff/kolding_cal_4800/report.json, kolding_cal_4800, verdict PASS
   power_target: clock              6.712 mW  (clock_power_mw)
   power_target: sequential        22.662 mW  (sequential_power_mw)
   power_target: combinational     18.200 mW  (combinational_power_mw)
   power_target: macro             33.117 mW  (macro_power_mw)
   power_target: pad                0.000 mW  (pad_power_mw)
   power_target: total             80.691 mW  (power_mw)
   power_target: standard cells    47.573 mW  (total less macro and pad)
   power_target: PASS standard-cell power 47.573 mW within 48.000 mW (0.427 mW to spare)
   exit 0

It also fails, with exit 1, on a missing report, on a report that is not JSON, on a missing
figure, on a figure that is not a number, and when the clock, sequential and combinational parts
do not add up to the standard-cell figure. Each case was run once on a copy of the report.

Not run and weak points
-----------------------

- No build and no sign-off ran. The saving is an estimate from one release and one workload,
  and the recovery step has no figure.
- The equal share per endpoint puts a cell that feeds several units partly in each, and a
  cell that feeds a clock gate's enable into that gate's unit. Other rules would move logic
  between units, not the total.
- The load share counts the whole run, start and reset tail included, as the sign-off's
  power does. Four small banks differ from the netlist run by 1 to 8 toggles. The lane
  partitions are a netlist in the sign-off's run and RTL here, which may account for the deskew
  and packet handler banks. Each of the four takes less than 0.01 mW.
- The clock-pin share comes from the kit's state tables with the data rates zeroed. Internal
  power that a real data toggle adds on the clock pin is counted as data power.
- Glitches are counted neither by the sign-off nor here, so operand isolation may save more
  than estimated.
- The estimate does not look at the enables' timing. A gate's enable has less than a cycle at
  833 ps, and an enable that must come from deeper logic may rule a bank out.
- The run table in ``runs/README.rst`` has no row for this run, which laid nothing out.

Commands
--------

From the scratch folder, with the release build of run r22 as ``SIGNOFF_DIR``:

.. code-block:: text

   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SIGNOFF_DIR=.../signoff/kolding_cal_4800 OUT_DIR=power \
     openroad -no_splash -no_init -threads 4 -exit scripts/power_registers.tcl      (3 min 39 s, 2.0 GB)
   obj/bench +verilator+seed+1 +test=workload +cases=tests/cases +period_ns=0.833  (2.4 s, 133 MB VCD)
   scripts/power_banks.py workload.vcd power/connectivity.tsv --out power/banks.tsv \
     --edges-out power/edges.tsv --toggles-out toggles.tsv
   scripts/power_units.py .../signoff/kolding_cal_4800 power --out tables.rst --banks-out runs/r23_banks.tsv
   scripts/power_target.py signoff/kolding_cal_4800/report.json --limit-mw 42.81
