Estimator
---------

The estimator updates the 28 coefficient accumulators from the block's own
output. It captures 256 consecutive valid output cycles, together with the
differentiator reference of the same samples, into one pair of 256x64 SRAMs.
It then reads the block twice, one sample per cycle with the channels in turn.
The first pass measures offset and power and writes a high-pass filtered error
to the 256x32 SRAM. The second pass filters that error again and correlates it
with the regressors of the skew and polynomial terms. At the end of the block
every accumulator adds its step in one cycle.

This section is exact at bit level. The reference model and the testbench
follow it, and where they disagree with the RTL, this section decides.

Notation follows the correction pipeline. ``>>>`` is an arithmetic shift right
(floor). ``satN(v)`` saturates ``v`` to a signed N-bit value. ``bitlength(v)``
of a value ``v`` that is not negative is the number of bits up to its highest
set bit, so ``bitlength(0) = 0`` and ``bitlength(1) = 1``. The rounding shift
``rhaz(v, k)`` rounds half away from zero:

.. code-block:: text

   rhaz(v, 0) = v
   rhaz(v, k) = (v + 2^(k-1) - (v < 0 ? 1 : 0)) >>> k      for k >= 1

For example ``rhaz(3, 1) = 2``, ``rhaz(-3, 1) = -2``, ``rhaz(-5, 2) = -1``
and ``rhaz(-1, 1) = -1``.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low (the synchronized core reset)
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``capture_out``
     - in
     - 64
     - output word, channel 0 in ``[15:0]``
   * - ``capture_ref``
     - in
     - 64
     - reference word of the same samples, channel 0 in ``[15:0]``
   * - ``capture_valid``
     - in
     - 1
     - both words are valid in this cycle
   * - ``aligned``
     - in
     - 1
     - the lanes are aligned
   * - ``step_shift``
     - in
     - 20
     - shifts ``k_o`` in ``[4:0]``, ``k_g`` in ``[9:5]``, ``k_t`` in
       ``[14:10]`` and ``k_p`` in ``[19:15]``
   * - ``freeze``
     - in
     - 1
     - host freeze, level
   * - ``coef_write``
     - in
     - 1
     - host write strobe
   * - ``coef_write_index``
     - in
     - 5
     - accumulator index of the write, 0 to 27
   * - ``coef_write_value``
     - in
     - 16
     - new upper 16 bits of the accumulator
   * - ``taps_changed``
     - in
     - 1
     - pulse, a write to the active differentiator taps
   * - ``swap_hold``
     - in
     - 1
     - level, a swap of the coefficient set is in progress
   * - ``acc_load``
     - in
     - 1
     - pulse, load every accumulator from ``acc_load_value``
   * - ``acc_load_value``
     - in
     - 672
     - accumulator ``k`` in ``[24k+23:24k]``
   * - ``acc_value``
     - out
     - 672
     - live accumulators, accumulator ``k`` in ``[24k+23:24k]``
   * - ``coef_live``
     - out
     - 448
     - ``acc[k][23:8]`` in ``[16k+15:16k]``, one register after the
       accumulator
   * - ``status_blocks``
     - out
     - 16
     - count of finished blocks, wraps
   * - ``status_power``
     - out
     - 6
     - ``B`` of the last finished block
   * - ``status_shift``
     - out
     - 6
     - skew shift ``s_t`` of the last finished block
   * - ``status_low_power``
     - out
     - 1
     - the last finished block was below the minimum power
   * - ``status_busy``
     - out
     - 1
     - a capture or a pass is in progress

Accumulator ``k = 7*i + j`` belongs to channel ``i``, with ``j`` = 0 offset,
1 gain, 2 skew, 3 ``c2``, 4 ``c3``, 5 ``c2'`` and 6 ``c3'``. Every accumulator is
24 bits, signed, and the correction reads ``acc[23:8]``. After a core reset
the gain accumulators hold ``0x400000`` (1.0) and all others 0.

Capture
~~~~~~~

There are two pairs of capture SRAMs. Each pair has an output bank and a
reference bank. A capture writes 256 consecutive valid cycles to words 0 to
255 of both banks of one pair: ``capture_out`` to the output bank and
``capture_ref`` to the reference bank, in the same cycle and at the same
address. Word ``w`` of both banks therefore holds the same four samples. In
the block, sample ``m = 4w + i`` is channel ``i`` of word ``w``, so
``z[m]`` is the output sample and ``r[m]`` the reference sample.

A cycle qualifies when ``capture_valid`` and ``aligned`` are both 1 and none
of these events occurs in it: ``swap_hold`` is 1, ``taps_changed``,
``coef_write`` or ``acc_load`` is asserted, or the steps of a block are
applied. A capture starts with a qualifying cycle that follows at least 32
consecutive qualifying cycles, while a pair is free. That cycle is word 0, and
the next 255 cycles must qualify too. The count of 32 covers the correction
pipeline, the coefficient copy register and the differentiator history, so a
block never contains a sample that was corrected by an older coefficient set
or that saw the zeros of invalid cycles.

A capture in progress is abandoned in the first cycle that does not qualify,
and nothing of that cycle is written. The next capture goes to the same pair
and starts at word 0 under the rule above.

Captures alternate between the pairs, starting with pair 0, and blocks are
processed in the order they were captured. A pair is free when it holds no
finished capture and no block of it is being processed. Cycles are counted at
the estimator's ports, and ``t`` is the processing count defined under block
timing below:

* Processing of a block starts (``t = 0``) three cycles after the last word of
  its capture, or two cycles after ``t = 2175`` of the block before, whichever
  is later.
* The pair of a block is free again for a capture whose word 0 is the cycle of
  the block's ``t = 2175`` or later. That cycle qualifies only if the steps are
  not applied in it.

Because a block takes longer to process than to capture, the next block is
normally captured while the current one is processed, and its update is based
on samples taken before the previous update was applied. The loop therefore
has a delay of one block.

During a capture the estimator also forms the block's amplitude width

.. code-block:: text

   A   = bitlength(OR over the 1024 samples of (z[m] XOR (z[m] >>> 15)))
   s_e = max(A - 2, 0)

The XOR gives the magnitude of a negative sample minus one, so ``A`` is 0 to
15 and ``s_e`` 0 to 13.

Input-free-band filter
~~~~~~~~~~~~~~~~~~~~~~

The filter ``F`` is the cube of a 16-tap boxcar modulated to the Nyquist
frequency. It has 46 taps, a gain of 4096 at the Nyquist frequency, and triple
zeros at every multiple of π/8 below it, DC and the offset tone at 0.5π
among them:

.. code-block:: text

   F(z) = B(z)^3          B(z) = sum_{k=0..15} (-1)^k z^-k
   f_l  = (-1)^l b_l      l = 0 .. 45
   b    = 1 3 6 10 15 21 28 36 45 55 66 78 91 105 120 136 150 162 172 180
          186 190 192 192 190 186 180 172 162 150 136 120 105 91 78 66 55
          45 36 28 21 15 10 6 3 1

``b`` is the triple convolution of 16 ones and is symmetric. The first zero
next to the passband is at 0.875π, and at 0.85π, the edge of the signal band
of the differentiator fit, the response is 48 dB below the passband peak.

The filter is computed as three recursive stages, each
``v[n] = x[n] - x[n-16] - v[n-1]`` with zero history, which equals the direct
form exactly in integer arithmetic.

Pass 1
~~~~~~

Pass 1 reads the output bank of the block in falling order, ``m`` = 1023 down
to 0, and applies the filter in that order, which makes it the transposed
filter ``F^T``. Samples beyond the block are 0:

.. code-block:: text

   e1[m] = sat8( (sum_{l=0..45} f_l * z[m+l]) >>> s_e )       z[m] = 0 for m > 1023
   S_i   = sum over the 256 samples m = i (mod 4) of z[m]        24 bits, signed
   P_i   = sum over the 256 samples m = i (mod 4) of z[m]^2      39 bits, unsigned
   P     = P_0 + P_1 + P_2 + P_3                                 41 bits
   B     = bitlength(P)                                          0 to 41

``e1[m]`` is exact only for ``m`` up to 978, because the filter starts without
history at the end of the block. Word ``w`` of the 256x32 SRAM holds
``e1[4w+i]`` in bits ``[8i+7:8i]``. ``B`` equals 41 minus the leading zeros of
``P`` in a 41-bit field.

The 256x32 SRAM is written in pass 1 alone. Pass 1 writes word ``255 - n``
in cycle ``t = 13 + 4n`` and pass 2 reads word ``n`` in cycle
``t = 1089 + 4n``, so every word is written exactly once a block, the last
write falls at ``t = 1033`` and the reads stop at word 243. No other cycle
accesses the error SRAM: not the cycles between blocks, and not the cycles
after a core reset or a swap hold until the next block starts. A block that a
swap hold or a core reset abandons in cycle ``k`` may still make the access
that falls in cycle ``k + 1``, because it is already issued.

Pass 2
~~~~~~

Pass 2 reads the error SRAM and both capture banks in rising order,
``m`` = 0 to 975, and applies the filter again, causally:

.. code-block:: text

   e2[m]  = sum_{l=0..45} f_l * e1[m-l]          e1[m] = 0 for m < 0, 21 bits
   q2[m]  = (z[m] * z[m]) >>> 15                  0 to 32768
   q3[m]  = (q2[m] * z[m]) >>> 15                 16 bits, signed
   d2[m]  = q2[m] - (P_i >>> 23)                  17 bits, signed, i = m mod 4

``e2`` is then the gradient direction of the filtered error power
``sum e1^2`` for every coefficient whose effect on ``z`` is a regressor
times a constant. The correlations are summed over the valid range
``m`` = 48 to 975 (words 12 to 243, 232 samples a channel), with
``i = m mod 4``. The first valid index is 48 because ``e2[m]`` needs
``e1[m-45]`` to ``e1[m]``, and the last is 975 because ``e1`` is exact only
up to 978. Both bounds are rounded inward to whole words.

.. list-table::
   :header-rows: 1

   * - Sum
     - Terms
     - Width
   * - ``g_i``
     - ``r[m] * e2[m]``
     - 44 bits, signed
   * - ``h2_i``
     - ``d2[m] * e2[m]``
     - 44 bits, signed
   * - ``h3_i``
     - ``q3[m] * e2[m]``
     - 44 bits, signed
   * - ``h2'_i``
     - ``d2[m-4] * e2[m]``
     - 44 bits, signed
   * - ``h3'_i``
     - ``q3[m-4] * e2[m]``
     - 44 bits, signed

Every sum is exact. None of them can overflow at these widths.

The square regressor ``d2`` is the square less the channel's mean square.
``P_i >>> 23`` is the floor of ``P_i / 256 / 2^15``, the mean of ``z^2 / 2^15``
over the channel's 256 samples, taken from pass 1 of the same block, so
``d2`` lies between -32,640 and 32,640. Samples ``m - 4`` and ``m`` belong to the
same channel, so ``h2'`` subtracts the same mean. The cubic regressor ``q3``
keeps the plain square. Release 1.0 correlated ``q2`` itself and had no
square power, and the section on the square terms at low level below gives
the reasons for both changes.

Block updates
~~~~~~~~~~~~~

After pass 2 the estimator computes one step for each accumulator and then
adds all 28 steps in one cycle, ``acc <= sat24(acc + step)``. The shifts
``k_o``, ``k_g``, ``k_t`` and ``k_p`` are the four fields of ``step_shift``,
sampled at ``t = 2136`` (see the block timing below). Offset and gain are
not scaled by the block's power. Skew and polynomial steps are normalized by it:

.. code-block:: text

   s_t = clamp(k_t +     B - s_e -  7, 0, 47)
   s_2 = clamp(k_p + 2 * B - s_e - 42, 0, 47)
   s_3 = clamp(k_p + 3 * B - s_e - 82, 0, 47)

The clamp at 0 caps the normalization, so a weak block never amplifies its
correlation. The constants give a loop gain of about ``2^-k`` for band-limited
noise in the signal band. A tone near a quarter of the sample rate puts the
skew images of rows 2 and 3 near π, at the filter's full gain, so its loop
gain is far higher, and the skew loop is unstable for it at ``k_t`` of 5 or
less. Use ``k_t`` of 6 or more where such a tone can occur.

The skew pattern of row 1 of ``H`` (channels 0 and 2 against 1 and 3) moves
the signal at ``ω`` to ``π - ω``, which stays inside a signal band that is
symmetric about ``π/2``. Its image never reaches the filter's passband for an
input that fills 0.15π to 0.85π, so that component keeps its value and only
rows 2 and 3 converge. Note also that a channel's 256 samples alias the signal
band onto DC, so one block's offset estimate has a spread of about 1/16 of the
signal's rms, and the gain estimate a similar relative spread. Choose ``k_o``
and ``k_g`` large enough to average that over many blocks.

.. list-table::
   :header-rows: 1

   * - ``j``
     - Term
     - Step of channel ``i``
   * - 0
     - offset
     - ``rhaz(S_i, k_o)``
   * - 1
     - gain
     - ``sat24(rhaz(Q_i, k_g) - c_g)``
   * - 2
     - skew
     - ``sat24(rhaz(U_i, s_t) - c_t)``
   * - 3
     - ``c2``
     - ``sat24(rhaz(h2_i, s_2))``
   * - 4
     - ``c3``
     - ``sat24(rhaz(h3_i, s_3))``
   * - 5
     - ``c2'``
     - ``sat24(rhaz(h2'_i, s_2))``
   * - 6
     - ``c3'``
     - ``sat24(rhaz(h3'_i, s_3))``

The offset step is the channel mean in accumulator units, since the
accumulator's LSB is 1/256 of an output LSB and ``S_i`` sums 256 samples.
With the loop's delay of one block, ``k_o = 0`` and ``k_g = 0`` make the offset
and the gain oscillate without settling, so use 1 or more.

The gain step uses the power ratio against the four-channel mean. ``Q_i`` is
the quotient, truncated toward zero, of

.. code-block:: text

   Q_i = trunc( 2^21 * (P - 4 * P_i) / P )          Q_i = 0 when P = 0

which is ``2^22 * (mean power - P_i) / (2 * mean power)``, the first-order
gain correction in accumulator units. ``|Q_i|`` is below ``3 * 2^21 + 1``.

The skew step uses rows 1 to 3 of the 4x4 Hadamard matrix ``H`` (rows
``+ + + +``, ``+ - + -``, ``+ + - -``, ``+ - - +``), so the common mode, which
is not observable, is never updated:

.. code-block:: text

   U_i = sum_{k=1..3} H[k][i] * sum_{j=0..3} H[k][j] * g_j  =  4 * g_i - (g_0 + g_1 + g_2 + g_3)

``U_i`` needs 47 bits.

Minimum power
~~~~~~~~~~~~~

A block with ``B < 26`` is below the minimum power, which is about 41 dB
below a full-scale sine. Its skew step is ``sat24(-c_t)`` and its polynomial
steps are 0, while offset and gain update as usual. Without this rule a weak
block would make the loop unstable or stall it in rounding noise, because the
normalized step grows with the inverse of the power for skew and with its
third power for the cubic terms.

Cubic power
~~~~~~~~~~~

A block with ``B < 36`` is below the cubic power. Its ``c3`` and ``c3'``
steps (``j`` = 4 and 6) are 0, and every other step follows the rules above,
so the cubic coefficients keep their values until a block with ``B >= 36``
arrives. ``status_low_power`` does not show this rule. Note that a block below
the minimum power is also below the cubic power.

The threshold is where the cubic distortion of the converter model reaches the
quantization noise of 0.289 LSB rms. For the multitone of the convergence
cases that happens at -12.4 dBFS, with a block power of 2^34.88, and 36 is the
lowest ``B`` whose every block lies above that power
(``python3 model/cubic_threshold.py``). Below it the cubic correlation
follows the quantization noise and, until the offset loop has settled, the
offset tone at half the sample rate, which the error filter passes at full
gain. The -10 dBFS case has ``B = 36`` in every block and is not changed by the
rule.

Cubic terms at low level
~~~~~~~~~~~~~~~~~~~~~~~~

At -30 dBFS the cubic terms change the output by far less than a
quantization step, so the loop can hardly observe them. What matters is the
value they hold when the level rises again, because their error grows with the
cube of the signal. Therefore the estimator must keep every ``c3`` and ``c3'``
(``acc[23:8]`` of ``j`` = 4 and 6) within 1,024 LSB of 0 at -30 dBFS. This
applies to the multitone of the convergence cases, 16 blocks from the reset
values with the step shifts ``(k_o, k_g, k_t, k_p) = (2, 2, 3, 4)``.

The cubic power rule meets the bound, because every block at -30 dBFS has
``B = 30``, so the cubic coefficients keep their reset value of 0.

The bound was derived by ``tests/cubic/cubic_bound.py`` at 5 taps, with the
reference model as it stood before the cubic power rule (commit ``27103c7``).
The set that the loop reaches at -10 dBFS after 16 blocks gives an output
error of 2.33 LSB rms at that level. When its eight cubic coefficients are
replaced by values of 512, 1,024 and 2,048 LSB, with the signs that the low
level then drove them to, the error becomes 2.79, 3.79 and 6.32 LSB rms. At
1,024 LSB a return to -10 dBFS costs at most 4.2 dB until the loop has
converged again. The bound is also well above the largest cubic mismatch of
the converter model (396 LSB), so it does not hinder the correction.

Square power
~~~~~~~~~~~~

A block with ``B < 36`` is below the square power. Its ``c2`` and ``c2'`` steps
(``j`` = 3 and 5) are 0, and every other step follows the rules above, so the
square coefficients keep their values until a block with ``B >= 36`` arrives.
The estimator does this with the largest square shift, ``s_2 = 47``, which
rounds every square correlation (44 bits) to 0. ``status_low_power`` does not
show this rule. Note that the square power equals the cubic power, and that a
block below the minimum power is also below both.

The threshold is derived as the cubic one: the square distortion of the
converter model, less each channel's mean, which the offset coefficient takes,
reaches the quantization noise of 0.289 LSB rms at -13.5 dBFS for the multitone
of the convergence cases, with a block power of 2^34.51, and 36 is the lowest
``B`` whose every block lies above that power. The -10 dBFS case has ``B = 36``
in every block and is not changed by the rule.

Square terms at low level
~~~~~~~~~~~~~~~~~~~~~~~~~

At -30 dBFS the square terms change the output by far less than a
quantization step. What matters is the value that they hold when the level
rises again. Therefore the estimator must keep every ``c2`` and ``c2'``
(``acc[23:8]`` of ``j`` = 3 and 5) within 512 LSB of 0 at -30 dBFS. This applies
to the multitone of the convergence cases, 16 blocks from the reset values
with the step shifts ``(k_o, k_g, k_t, k_p) = (2, 2, 3, 4)``. The square power
rule meets the bound, because every block at -30 dBFS has ``B = 30``, so the
square coefficients keep their reset value of 0.

The bound comes from the output error that the square terms add when the
level returns to -10 dBFS, derived by ``tests/square/square_bound.py`` at 5
taps with the reference model of release 1.0. The set that the loop reaches at
-10 dBFS after 16 blocks gives 2.33 LSB rms, and the uncorrected output 7.06
LSB rms. With its eight square coefficients replaced by 256, 512 and 1,024 LSB,
in the signs that the low level drove them to, the error is 2.24, 3.41 and 7.12
LSB rms. 512 LSB is the largest of these sizes whose error stays within half
the uncorrected error, and a return then costs at most 3.3 dB until the loop
has converged again. With the square coefficients that release 1.0 reaches at
-30 dBFS, 5,721 LSB, the error is 44.17 LSB rms, six times that of the
uncorrected output.

Two causes drive the square coefficients at low level, and release 1.1 removes
both (``python3 model/square_regressor.py``, all figures at 5 taps after 16
blocks).

* The offset pattern + - + - is a tone at π, which the error filter passes at
  its full gain of 4096. Until the offset loop has settled, ``e2`` carries a
  term that alternates with the channel, and a regressor with a mean of its
  own correlates with it in proportion to that mean. The plain square has the
  largest mean of all regressors, the channel's power. At -30 dBFS, without
  the square power rule, the plain square drives ``c2`` and ``c2'`` to 5,721
  LSB in the pattern + - + -. With the offsets settled at the start, or with
  a converter without offset, the same run ends at 29 and 36 LSB. The square
  regressor ``d2`` therefore subtracts the channel's mean square, and ends at
  43 LSB.
* Below the square power the square correlation follows the quantization
  noise, and the power normalization of ``s_2`` scales it up as the level
  falls. With the centered square and no power rule the loop ends at 165 LSB
  at -32 dBFS, 1,590 LSB at -34 dBFS and 4,384 LSB at -38 dBFS. The square
  power rule holds the square coefficients at every level below -12 dBFS, so
  they end at 0 from -30 to -41 dBFS.

At -10 dBFS the rule never acts, and the centered square keeps the offset
pattern out of the square terms: the largest square error falls from 446 to
165 LSB, the offset error from 37 to 9 LSB and the output error from 2.33 to
1.92 LSB rms. The cubic error there rises by 4 LSB (416 to 420), because the
loop takes another path, and the largest spur moves by less than 0.1 dB,
since row 1 of the skew sets it. Note that the square loop is slow at these
step shifts. In 16 blocks the centered square moves the square coefficients by
at most 9 LSB, so their error at -10 dBFS is close to that of steps held at 0
(162 LSB). After 160 blocks each has moved toward the converter's mismatch, with
the right sign, and the square error is 145 LSB.

Mean return
~~~~~~~~~~~

An equal change of all four gains, or of all four skews, gives no error
signal, so nothing in the loop holds their mean. The rounding of each step
would let it walk. Each block therefore returns the means to gain 1.0 and
skew 0, in full:

.. code-block:: text

   c_g = rhaz(sum_i acc[7i+1] - 4 * 0x400000, 2)
   c_t = rhaz(sum_i acc[7i+2], 2)

The sums are taken from the accumulators at ``t = 2136``, 26 bits signed.
Note that this also returns a common gain or skew that you write from the
host to 1.0 and 0 at the next applied block.

Applying the steps
~~~~~~~~~~~~~~~~~~

The steps are applied in one cycle, after the last one is computed, unless
``freeze`` or ``swap_hold`` is 1 in that cycle. A frozen block is still
processed and counted, and its status is shown, but no accumulator changes.
In the same cycle as the steps, the priority of the accumulator inputs is:

.. list-table::
   :header-rows: 1

   * - Priority
     - Input
     - Effect on ``acc[k]``
   * - 1
     - ``acc_load``
     - every accumulator loads its field of ``acc_load_value``
   * - 2
     - ``coef_write`` with index ``k``
     - ``{coef_write_value, 8'h00}``, the step of ``k`` is lost
   * - 3
     - steps applied
     - ``sat24(acc[k] + step_k)``

A write with an index above 27 changes nothing.

Swap hold, freeze and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``swap_hold`` is 1 nothing is captured, processed or applied. Its first
cycle abandons the capture and the pass in progress and discards every
finished capture, so no block captured under one coefficient set updates
another. When it falls, the settle counter starts from 0 and the next capture
is into pair 0. ``freeze`` only stops the steps from being applied. Ending a
swap does not end a freeze.

A core reset returns every accumulator to its reset value, discards every
capture and pass, and sets the status outputs to 0. The SRAM contents are not
reset and are never read before they are written.

Block timing
~~~~~~~~~~~~

Processing runs on a cycle count ``t`` that is 0 in the first cycle of the
block and ends at 2175, so a block takes exactly 2,176 cycles:

.. list-table::
   :header-rows: 1

   * - ``t``
     - Work
   * - 0 to 1033
     - pass 1
   * - 1088 to 2073
     - pass 2, with the gain divisions
   * - 2136
     - accumulators for the mean return and ``step_shift`` are sampled
   * - 2137 to 2167
     - step computation
   * - 2175
     - steps applied, status updated, last cycle of the block

``freeze`` and ``swap_hold`` are sampled at ``t = 2175``. The status outputs
change in the cycle after it. With ``capture_valid`` held at 1 from the first
cycle after a reset, the first block captures the port cycles 32 to 287, its
``t = 0`` falls on cycle 290, and its steps are applied in cycle 2465.
