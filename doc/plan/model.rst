Reference model
---------------

The reference model in ``model/`` is a Python description of the correction
pipeline and the estimator, written from their sections of this
specification. It computes the output and reference words of every valid core
cycle bit for bit, the steps of every captured block bit for bit, and the
closed calibration loop block by block. Every expected value in
``tests/cases/`` comes from it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``model/kolding_model.py``
     - correction equations, lane entry format, estimator passes, steps and
       accumulator update
   * - ``model/mismatch.py``
     - four-way interleaved converter with offset, gain, skew and memory
       nonlinearity, quantized to 12 bits
   * - ``model/closed_loop.py``
     - capture and block schedule, closed loop, spur measurement
   * - ``model/test_model.py``
     - self-test of the model
   * - ``model/square_regressor.py``
     - in release 1.1 only: the cause of the square terms' drift at low level,
       and the plain against the centered square at both levels
   * - ``tests/cases/generate.py``
     - writes every test case, as described in ``tests/cases/README.rst``

Running the model
~~~~~~~~~~~~~~~~~

The model needs Python 3 and numpy. Each command below takes a few seconds at
most::

   python3 model/test_model.py
   python3 model/closed_loop.py --level -10
   python3 tests/cases/generate.py

The self-test prints one line per check and exits with 1 if any check fails.
It compares hand-worked values of the equations (floor shifts, gain below
1.0, both saturations, the lag-1 term, invalid cycles, the rounding shift
``rhaz``, the error filter, the offset, gain, mean-return and minimum-power
rules of a block, and the cycles of the first four blocks), and then compares the vector form of the model with a
sample-by-sample form of the same equations on 12 random streams and 6 random
blocks. The sample-by-sample form of the estimator uses the recursive filter
stages, so it also checks that they equal the direct form.

``closed_loop.py`` prints, after each block, the largest spectral line outside
the tones and the largest coefficient error of each kind over the channels,
in coefficient LSB. It takes ``--level``, ``--shift`` (the four step shifts),
``--taps``, ``--blocks`` and ``--phase`` (the stream cycle at the release).

Correction
~~~~~~~~~~

The model applies the equations of the correction pipeline to a sequence of
core cycles with their valid flags. Every intermediate value is an exact
integer, and only the stated saturations limit it. The model forces y to 0
in invalid cycles and treats every cycle before the sequence as invalid, so
the differentiator and the lag-1 term start from zeros. One coefficient set
and one tap set apply to the whole sequence.

Converter stimulus
~~~~~~~~~~~~~~~~~~

The converter model samples a sum of tones. Channel i takes sample n at
(n + skew_i) T_s, scales it by its gain, and applies the memory nonlinearity
u + c2 u² + c3 u³ + c2' v² + c3' v³, where v is the channel's previous sample.
It then adds the offset, rounds to 12 bits and clips. Full scale is 1.0 at
the input and 2048 at the output.

.. list-table::
   :header-rows: 1

   * - Mismatch
     - Channel 0
     - Channel 1
     - Channel 2
     - Channel 3
   * - offset (12-bit LSB)
     - 6.0
     - -4.5
     - 2.0
     - -8.0
   * - gain
     - 1.012
     - 0.993
     - 1.004
     - 0.991
   * - skew (fraction of T_s)
     - 0.004
     - -0.006
     - 0.002
     - -0.001
   * - c2
     - 0.004
     - -0.003
     - 0.002
     - 0.005
   * - c3
     - -0.010
     - -0.008
     - -0.012
     - -0.006
   * - c2'
     - 0.001
     - -0.002
     - 0.0015
     - 0.0005
   * - c3'
     - 0.002
     - 0.003
     - -0.001
     - 0.0025

The first-order inverse of this mismatch is the reference against which the
coefficient errors are printed: offset 16·offset, gain 16384/gain, t =
skew·2^15, c2·gain·2^15 and c3·gain²·2^15 (likewise for the lag-1 terms).
The offset coefficient also absorbs the mean of the even-order terms, so its
error against this reference does not fall to zero.

The tones lie on odd bins of a 1024-sample period between 0.15 π and 0.5 π,
with random phases and equal amplitudes, scaled to the stated power relative
to a full-scale sine. Because the stream repeats after exactly one block, two
tones that fall on the same frequency at the channel rate (bins k1 and k2 with
k1 = ±k2 modulo 256) would give the four channels different power in every
block, and the gain loop would settle on that difference. The tone set
excludes such pairs, which limits it to 0.5 π.

Closed loop
~~~~~~~~~~~

The closed-loop model counts cycles at the estimator's ports from the first
cycle with ``capture_valid`` at 1 and assumes that it stays 1. It applies the
capture and block timing rules of the estimator. The first capture starts at
cycle 32 and the second at cycle 288 into the other pair. A block starts three
cycles after the last word of its capture, or two cycles after the last cycle
of the block before, whichever is later, and every capture after the second
starts 33 cycles after the steps of the block two before it. Each block is corrected by
the set that was in force when it was captured, so every update rests on
samples taken before the previous update, as the estimator section states.

The table gives the results at 7 taps and step shifts 2, 2, 3 and 4 after 16
blocks, from ``python3 model/closed_loop.py --level -10`` and ``--level -30``.
Errors are in coefficient LSB, the largest over the channels. The skew rows
are the skew errors projected on rows 1 to 3 of the Hadamard matrix. The model
in ``model/`` is that of release 1.0. Release 1.1 changes only the square
regressor (the estimator section, square terms at low level), and its rows
come from the patched model in the copy that ``make eco-tree`` writes.

.. list-table::
   :header-rows: 1

   * - Level
     - Spur before
     - Spur after
     - Gain error
     - Skew rows 2, 3
     - Skew row 1
     - c2 error
     - c3 error
   * - -10 dBFS
     - -45.7 dBFS
     - -68.1 dBFS
     - 7
     - 8.0, -1.0
     - -102.0
     - 446
     - 432
   * - -30 dBFS
     - -46.0 dBFS
     - -84.0 dBFS
     - 9
     - 31.0, -10.0
     - -138.5
     - 5710
     - 396
   * - -10 dBFS, release 1.1
     - -45.7 dBFS
     - -68.2 dBFS
     - 7
     - 8.2, -1.2
     - -100.8
     - 165
     - 436
   * - -30 dBFS, release 1.1
     - -46.0 dBFS
     - -85.1 dBFS
     - 8
     - 28.8, -7.2
     - -145.2
     - 162
     - 396

The model shows three limits of the estimator as specified. They are results
of the model runs above and are not corrected by the model:

* Row 1 of the skew (channels weighted + - + -) is not observable. Its images
  lie at π - ω, which for a signal above 0.15 π is below 0.85 π, where the
  error filter is at least 48 dB down. Its error stays near the initial 106 LSB
  at -10 dBFS, and it limits the spur there (with row 1 removed from the final
  set, the largest spur falls from -68.1 dBFS to -70.8 dBFS).
* The offset pattern + - + - is a tone at π, the peak of the error filter, and
  the polynomial regressors z² and z³ carry the channel's mean. Until the
  offset loop settles, the first blocks move the polynomial coefficients in
  the same + - + - pattern. The cubic power rule keeps c3 and c3' out of it
  below ``B = 36``, so at -30 dBFS they stay at 0 and their error is the
  mismatch itself (396 LSB). In release 1.0, c2 and c2' still move, and end
  about 5,700 LSB from their ideal values at -30 dBFS. Release 1.1 subtracts
  the channel's mean square from the square regressor and holds the square
  steps below the square power (``B = 36``), so at -30 dBFS they stay at 0 and
  their error is the mismatch itself (162 LSB,
  ``python3 model/square_regressor.py`` in the copy).
* Below the cubic power the cubic steps would follow the quantization noise of
  each block more than the mismatch. ``python3 model/cubic_threshold.py``
  shows the distortion against the noise over the level, and the loop with and
  without the rule at every tap count.

Assumptions
~~~~~~~~~~~

Where the specification leaves a choice to the test, the model and the test
cases assume the following:

* The marker is set on every 16th entry of each lane stream.
* The release happens on entry 0 of each case file, so the first valid output
  word carries the earlier samples of entry 0.
* In the convergence cases the lane streams are looped, so ``out_valid`` stays
  1 after the release.

Not modelled
~~~~~~~~~~~~

The model leaves out the lane receivers, the elastic buffers, alignment,
restarts and resets, which the testbench checks against the lane section
directly. It applies a new coefficient set to whole sequences and blocks, and
does not model the per-coefficient delays of a change in mid-stream. Commands,
swaps, saved sets, freeze and host writes during a capture are not modelled,
nor is the cycle timing inside a block beyond the capture start and the step
cycle. The converter model has no noise other than quantization, and its
mismatch does not change with time or level.
