Unit simulations
----------------

Two project simulations check the estimator (``estimator``) and the
correction pipeline (``correction_pipeline``) alone, bit for bit, against the
cases that the reference model writes to ``tests/cases``. Each testbench
instantiates one unit, drives its ports directly and reads only its ports.
They are not the sign-off testbench, and the correction testbench sets the
differentiator length as a parameter, which the sign-off testbench never does.

Estimator
~~~~~~~~~

``tests/estimator/estimator_tb.sv`` runs the eleven blocks of
``tests/cases/estimator_block`` after one core reset. For each block it loads
the accumulators of ``acc_before.hex`` with ``acc_load`` and sets
``step_shift``, holds ``capture_valid`` and ``aligned`` at 1 for 32 cycles
with full-scale words (``0x8000`` on every channel), and then drives the 256
words of ``capture_out.hex`` and ``capture_ref.hex``. The full-scale words
must not reach the block, so a capture that starts early changes the block's
amplitude width and its accumulators. ``freeze``, ``swap_hold``,
``coef_write`` and ``taps_changed`` stay at 0.

The blocks run twice:

* Separately, each block after the status of the one before, so the
  captures alternate between the two pairs.
* Overlapped, with every capture during the processing of the block before.
  The first two blocks are captured back to back. Each later block is loaded
  with ``acc_load`` in the cycle after the status change of the block before,
  which is after that block's steps and before its own ``t = 2136``, and the
  next block is captured while it is processed.

When ``status_blocks`` has counted the block, the testbench compares:

.. list-table::
   :header-rows: 1

   * - Port
     - Expected
   * - ``acc_value``, all 28 accumulators
     - ``acc_after.hex``
   * - ``status_power``
     - ``status.hex[5:0]`` (B)
   * - ``status_shift``
     - ``status.hex[11:6]`` (s_t)
   * - ``status_low_power``
     - ``status.hex[12]``
   * - cycle of the ``status_blocks`` change
     - 2,434 cycles after word 0 in the separate run, 2,177 cycles after the
       status change of the block before in the overlapped run

In the separate run, word 255 comes 255 cycles after word 0, ``t = 0``
three cycles later, and the status change 2,176 cycles after ``t = 0``, in
the cycle after ``t = 2175``. In the overlapped run, a block starts two cycles
after ``t = 2175`` of the block before, which is one cycle after that block's
status change, and its own status change follows 2,176 cycles later.

The amplitude shift ``s_e`` in ``status.hex[19:16]`` and the filtered error
in ``error.hex`` have no port on the estimator, so they are not compared.
They reach the accumulators through the skew and polynomial steps only.

Correction pipeline
~~~~~~~~~~~~~~~~~~~

``tests/correction/correction_tb.sv`` is built once for each differentiator
length (5, 7, 9 and 11 taps) and runs ``frozen_tone`` and then
``frozen_random``, each from a core reset. It sets ``coef_live`` from
``coef.hex`` (word ``j`` in bits ``16j + 15`` to ``16j``) and ``taps_live``
from ``tapsK.hex`` (``h_k`` in bits ``16(k - 1) + 15`` to ``16(k - 1)``),
holds both for the whole case, and gives 40 invalid cycles after the reset,
so the differentiator and lag-1 histories hold zeros. Entry ``e`` of
``laneI.hex`` then gives channel ``I`` of ``deskew_sample`` in two
consecutive valid cycles: bits ``[11:0]`` in cycle ``2e`` and bits
``[23:12]`` in cycle ``2e + 1``. The marker bit is not used, because the
pipeline has no marker input.

For every cycle with ``out_valid_raw`` at 1 the testbench compares
``out_data`` with the next word of ``outK.hex`` and ``capture_ref`` with the
next word of ``refK.hex``, for the 1,022 words of ``frozen_tone`` and the 510
of ``frozen_random``. It also checks that the first valid output comes
``10 + L`` cycles after the first valid ``deskew_sample``, which is 11 cycles
at 5 to 9 taps and 12 at 11 taps. A case that gives fewer valid words than
expected fails.

``capture_out``, ``capture_valid``, the zero output of invalid cycles and
coefficient changes in mid-stream are not checked here.

Running them
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
   * - ``make unit``
     - both, in Verilator
   * - ``make unit-estimator``
     - the estimator blocks, in Verilator
   * - ``make unit-correction``
     - the frozen cases at every length in ``UNIT_TAPS``, in Verilator
   * - ``make unit-sim``
     - both, in the four-state simulator
   * - ``make unit-estimator-sim``, ``make unit-correction-sim``
     - one of them, in the four-state simulator

``UNIT_TAPS`` (default ``5 7 9 11``) selects the lengths, ``UNIT_SEED``
(default 1) sets the seed of the random start state, and ``UNIT_ARGS``
passes plusargs to every run. Builds and logs go to ``build/unit``. Each run
prints one line per block or case and ends with ``estimator: PASS`` or
``correction: PASS``. On a mismatch it prints the block, the accumulator or
word, the value and the expected value, ends with a ``FAIL`` line and exits
with a non-zero status, and make stops with an error. A case file that is
missing, holds a line that is not a hexadecimal word, or holds the wrong
number of words also fails the run. The case files are read relative to the
checkout, so you must run make from its root. ``tools/unit.mk`` holds the
simulator commands.

These plusargs give a run a bad expected value:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+corrupt_acc=N``
     - flips bit 0 of word ``N`` of ``acc_after.hex`` (block ``N / 28``)
   * - ``+corrupt_status=N``
     - flips bit 0 of word ``N`` of ``status.hex`` (B of block ``N``)
   * - ``+block_cycles=N``
     - expects the status change ``N`` cycles after word 0 (2,434)
   * - ``+next_block_cycles=N``
     - expects the overlapped status change ``N`` cycles after the one before
       (2,177)
   * - ``+corrupt_out=N``
     - flips bit 0 of word ``N`` of ``outK.hex`` of ``frozen_tone``
   * - ``+corrupt_ref=N``
     - flips bit 0 of word ``N`` of ``refK.hex`` of ``frozen_tone``
   * - ``+latency=N``
     - expects the first output ``N`` cycles after the first input

Results
~~~~~~~

Both simulations pass at commit ``f950899`` in Verilator and in the
four-state simulator, with no mismatch.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time from a clean ``build/unit``
   * - ``make unit``
     - 9 blocks twice, and 1,532 words at each of 5, 7, 9 and 11 taps, all
       bit for bit
     - 32 s, of which each of the five builds takes about 7 s and each run
       under 0.1 s
   * - ``make unit-sim``
     - the same, in four states
     - 0.6 s

After the cubic power rule was added, ``make unit`` passed again at 5, 7, 9
and 11 taps with the eleven blocks, in 37 s. The RTL before the rule fails the
estimator simulation on the same cases, with the ``c3`` and ``c3'``
accumulators of blocks 2, 3, 7 and 9 wrong in both orders, for example
``separate block 2 accumulator 4 (channel 0, term 4) is ba4600, expected
000000``.

In the copy of release 1.1 (``make -C build/kolding_cal_eco/tree unit
WITH_ECO=``), with fourteen blocks, ``make unit`` passed at every tap count in
run r19. Release 1.0's RTL fails the estimator simulation on those cases, and
so does each of three altered copies of the patched RTL: a square power of 35
or 37, and a mean square without the top bit of ``P_i``
(:doc:`verification`, square bound).

The status change came 2,434 cycles after word 0 in every separate block and
2,177 cycles after the one before in every overlapped block. The first output
came 11 cycles after the first input at 5, 7 and 9 taps and 12 cycles after it
at 11 taps.

Failures on a bad input
~~~~~~~~~~~~~~~~~~~~~~~

Each check was seen to fail once at commit ``f950899``, with the messages
below (Verilator unless noted).

``make unit-estimator UNIT_ARGS=+corrupt_acc=130``:

.. code-block:: text

   estimator: separate block 4 accumulator 18 (channel 2, term 4) is 80a809, expected 80a808
   estimator: overlapped block 4 accumulator 18 (channel 2, term 4) is 80a809, expected 80a808
   %Fatal: estimator_tb.sv:290: Assertion failed in estimator_tb: estimator: FAIL, 2 mismatches over 9 blocks, separate and overlapped
   unit: estimator FAILED, log build/unit/estimator.log

``make unit-estimator-sim UNIT_ARGS=+corrupt_acc=130`` (four-state):

.. code-block:: text

   estimator: separate block 4 accumulator 18 (channel 2, term 4) is 80a809, expected 80a808
   FATAL: tests/estimator/estimator_tb.sv:290: estimator: FAIL, 2 mismatches over 9 blocks, separate and overlapped
   unit: estimator FAILED, log build/unit/estimator.sim.log

``make unit-estimator UNIT_ARGS=+corrupt_status=6``:

.. code-block:: text

   estimator: separate block 6 status_power is 25, expected 24
   estimator: overlapped block 6 status_power is 25, expected 24
   unit: estimator FAILED, log build/unit/estimator.log

``make unit-estimator UNIT_ARGS=+block_cycles=2433``:

.. code-block:: text

   estimator: separate block 0 status changed 2434 cycles after word 0, expected 2433

``make unit-estimator UNIT_ARGS=+next_block_cycles=2176``:

.. code-block:: text

   estimator: overlapped block 1 status changed 2177 cycles after the last status, expected 2176

``make unit-correction UNIT_TAPS=7 UNIT_ARGS=+corrupt_out=17``:

.. code-block:: text

   correction: frozen_tone word 17 out_data 10811aa826191b0c, expected 10811aa826191b0d
   %Fatal: correction_tb.sv:220: Assertion failed in correction_tb: correction: FAIL at 7 taps, 1 mismatches
   unit: correction FAILED, log build/unit/correction7.log

``make unit-correction UNIT_TAPS=11 UNIT_ARGS=+corrupt_ref=300``:

.. code-block:: text

   correction: frozen_tone word 300 capture_ref ff2efa84fe00062e, expected ff2efa84fe00062f

``make unit-correction UNIT_TAPS=5 UNIT_ARGS=+latency=12``:

.. code-block:: text

   correction: frozen_tone first output 11 cycles after the first input, expected 12

A run started outside the checkout root stops before the first block:

.. code-block:: text

   %Fatal: estimator_tb.sv:85: Assertion failed in estimator_tb.load: estimator: FAIL, cannot open tests/cases/estimator_block/capture_out.hex

Known misses
~~~~~~~~~~~~

The estimator cases never reach an amplitude width ``A`` below 6. ``s_e``
ranges from 4 to 13 over the blocks, so its clamp at 0 is never used, and
no block has ``P = 0``, where ``Q_i`` must be 0. A probe on a copy of the RTL
that computed ``s_e`` as 0 for ``A = 3`` as well as below passed the estimator
simulation in Verilator. A block of very small samples and an all-zero block
in the cases would catch it. ``s_t`` is never clamped either. It ranges from
15 to 47 and reaches 47 exactly in block 8 without exceeding it. ``s_2`` and
``s_3`` have no port, and their clamps were not examined.
