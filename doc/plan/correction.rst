Correction pipeline
-------------------

The correction pipeline (``correction_pipeline``) takes the four aligned
samples of each core cycle from the deskew and returns four corrected 16-bit
samples in every core cycle, without stalls. It first removes offset and gain
per channel (``offset_gain``), which gives the gain-corrected signal y. Two
error terms are then formed from y in parallel: the skew term, a per-channel
scale of a band-pass differentiator output (``skew_differentiator``), and a
memory polynomial of order 3 and memory 2 (``memory_polynomial``). The unit
subtracts both from y, rounds and saturates the result, and holds it in the
output register on the east edge. It also delays the differentiator output
to the output stage, so that the estimator can capture the output and the
reference of the same samples in the same cycle.

Samples and channels
~~~~~~~~~~~~~~~~~~~~

Channel i is lane i. In core cycle m the pipeline receives the stream samples
n = 4m + i for i = 0 to 3, so channel 0 carries the earliest sample of the
cycle. Every sample and coefficient is two's complement.

When ``deskew_valid`` is 0, the deskew drives zero samples, and the pipeline
also forces y to 0 for that cycle. The differentiator and the lag-1 polynomial
term therefore see exactly 0 for every sample of an invalid cycle, whatever
the offset and gain. The output of an invalid cycle is 0. Only the valid bits
are reset, so at the first two edges of a core reset ``out_data`` still takes
the samples in flight while ``out_valid_raw`` is already 0, and it is 0 after
them.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - Sample x
     - 12
     - integer, input LSB
   * - Offset
     - 16
     - integer, output LSB (x is weighted by 16)
   * - Gain
     - 16
     - Q2.14, 16384 is 1.0
   * - Skew t
     - 16
     - Q1.15 of the sample period
   * - c2, c3, c2', c3'
     - 16
     - Q1.15
   * - Taps h_1 to h_K
     - 16
     - Q4.12
   * - y, d, output
     - 16
     - integer, output LSB

Equations
~~~~~~~~~

In the equations below, ``>>>`` is an arithmetic shift right, which rounds
towards minus infinity, and ``sat16(v)`` limits v to the range -32768 to
32767. Every intermediate value is exact, with no other truncation or
wrap-around. The equations are the specification, and the reference model and
the RTL implement them bit for bit::

   xs   = x <<< 4
   a    = xs - offset_i
   y    = sat16((a * gain_i) >>> 14)

   d[n] = sat16((sum over k = 1..K of h_k * (y[n+k] - y[n-k])) >>> 15)
   ts   = (t_i * d[n]) >>> 8

   s    = (y[n] * y[n]) >>> 15
   r    = ((c3_i * y[n]) >>> 15) + c2_i
   p0   = (s * r) >>> 11
   s1   = (y[n-4] * y[n-4]) >>> 15
   r1   = ((c3'_i * y[n-4]) >>> 15) + c2'_i
   p1   = (s1 * r1) >>> 11
   P    = p0 + p1

   out  = sat16(((y[n] <<< 4) - ts - P + 8) >>> 4)

The differentiator output d is the reference that the estimator correlates
with. It stands for one eighth of the sample period times the derivative of y.
The skew term ts and the polynomial term P carry four more fraction bits than
y, and the final shift by 4 with the added 8 rounds half up. The lag-1 term
uses the sample of the same channel in the previous core cycle (y[n-4]), with
its own coefficients c2' and c3'.

The value ranges set the widths in the RTL: a needs 17 bits, s 17, r 18, p0
and p1 21, P 22, and ts 24. The sum inside d needs 36 bits at 11 taps.

Differentiator length
~~~~~~~~~~~~~~~~~~~~~

The parameter ``DIFFERENTIATOR_TAPS`` sets the length of the antisymmetric
differentiator. It is odd, from 5 to 11, and 5 by default. The filter has
K = (``DIFFERENTIATOR_TAPS`` - 1) / 2 coefficients h_1 to h_K. The centre tap
is 0 and ``h_-k = -h_k``, so each coefficient multiplies the difference of one
pair of samples.

The tap count sets how far ahead the differentiator must look. Channel 3 of
cycle m needs y[4m + 3 + K]. Up to 9 taps (K up to 4) this sample lies in
cycle m + 1, so the differentiator waits one cycle for it. At 11 taps it lies
in cycle m + 2, and the wait grows to two cycles, which adds one cycle of
latency to the whole pipeline. The look-ahead L is 1 for 5 to 9 taps and 2 for
11 taps. The same holds backwards, so the window spans the cycles m - L to
m + L.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Every stage ends in a plain register. Each product is split over two stages
(``split_multiplier``). The first stage cuts one operand into 6-bit slices and
registers one partial product per slice, and the second adds the partial
products at their weights, together with any constant term such as c2. The
tap products take the pair difference as a pre-adder in their first stage. The polynomial is evaluated in Horner
form, as s times (c3 y + c2). Only the valid bits are reset. The data
registers have no reset.

Latency is counted in core cycles from edge 0, the ``core_clk`` edge that
loads the lane read register. The deskew registers the earlier sample of an
entry at edge 2 and the later one at edge 3. The table gives the edge at which
each register of the pipeline is loaded with a sample.

.. list-table::
   :header-rows: 1

   * - Register
     - Earlier, 5 to 9 taps
     - Later, 5 to 9 taps
     - Earlier, 11 taps
     - Later, 11 taps
   * - Lane read register
     - 0
     - 0
     - 0
     - 0
   * - Transport register to the deskew
     - 1
     - 1
     - 1
     - 1
   * - Deskew select and split (``deskew_sample``)
     - 2
     - 3
     - 2
     - 3
   * - Offset (a)
     - 3
     - 4
     - 3
     - 4
   * - Gain partial products
     - 4
     - 5
     - 4
     - 5
   * - Gain sum, shift and saturate (y)
     - 5
     - 6
     - 5
     - 6
   * - Look-ahead wait
     - 6
     - 7
     - 6, 7
     - 7, 8
   * - Pair difference and tap partial products
     - 7
     - 8
     - 8
     - 9
   * - Tap products
     - 8
     - 9
     - 9
     - 10
   * - Tap sum, shift and saturate (d)
     - 9
     - 10
     - 10
     - 11
   * - Skew scale partial products
     - 10
     - 11
     - 11
     - 12
   * - Skew scale product (ts)
     - 11
     - 12
     - 12
     - 13
   * - Polynomial: y², c3 y, c3' y[n-4] partial products
     - 6
     - 7
     - 6
     - 7
   * - Polynomial: s, r and r1
     - 7
     - 8
     - 7
     - 8
   * - Polynomial: s r and s1 r1 partial products
     - 8
     - 9
     - 8
     - 9
   * - Polynomial: p0 and p1
     - 9
     - 10
     - 9
     - 10
   * - Polynomial: sum of the two lags (P)
     - 10
     - 11
     - 10
     - 11
   * - Alignment: (y <<< 4) + 8 - P
     - 11
     - 12
     - 11, 12
     - 12, 13
   * - Final sum, shift and saturate
     - 12
     - 13
     - 13
     - 14
   * - Output register (``out_data``)
     - 13
     - 14
     - 14
     - 15

The later sample reaches ``out_data`` 14 cycles after the read edge at 5, 7
and 9 taps, and 15 cycles after it at 11 taps, against the limit of 16. The
look-ahead wait is the register that delays y by one cycle. The same delay
line also feeds the lag-1 polynomial term and the alignment stage. At 11 taps
the wait and the alignment each take one more register.

The reference leaves the tap sum four cycles before the output register. It is
delayed by four registers to ``capture_ref``, so that ``capture_ref`` and
``capture_out`` carry the same samples in the same cycle.

Coefficient timing
~~~~~~~~~~~~~~~~~~

The coefficients and taps pass through an entry register at the boundary of
the pipeline, and each stage then reads the entry register directly. A change
on ``coef_live`` or ``taps_live`` reaches every channel in the same cycle, but
each coefficient reaches its own stage, so the samples of one cycle can meet
an old and a new value of different coefficients.

The rule is stated at the ports. Let ``deskew_sample`` carry the samples of
cycle m in core cycle c. Coefficient k is applied to these samples with the
value that its port carried in core cycle c + D, where D is given in the
table.

.. list-table::
   :header-rows: 1

   * - Coefficient
     - D, 5 to 9 taps
     - D, 11 taps
   * - Offset
     - -1
     - -1
   * - Gain
     - 0
     - 0
   * - c3, c3'
     - 2
     - 2
   * - c2, c2'
     - 3
     - 3
   * - Taps h_1 to h_K
     - 3
     - 4
   * - Skew t
     - 6
     - 7

The differentiator output of cycle m also combines y values of the cycles
m - L to m + L, each computed with the offset and gain that applied to its own
cycle. When a new coefficient set first appears on the ports in cycle c, the
output is therefore corrected entirely by it from the samples that
``deskew_sample`` carries in cycle c + L + 1. Those samples reach ``out_data``
in cycle c + 11 + 2L (c + 13 at 5 to 9 taps).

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
     - synchronous reset, active low, already synchronized
   * - ``deskew_valid``
     - in
     - 1
     - the samples of this cycle are valid
   * - ``deskew_sample``
     - in
     - 48
     - four 12-bit samples, channel i in bits 12i + 11 to 12i
   * - ``coef_live``
     - in
     - 448
     - 28 coefficients of 16 bits, coefficient j in bits 16j + 15 to 16j
   * - ``taps_live``
     - in
     - 16 K
     - h_k in bits 16(k - 1) + 15 to 16(k - 1)
   * - ``out_data``
     - out
     - 64
     - corrected samples, channel i in bits 16i + 15 to 16i, 0 when invalid
       except at the first two edges of a core reset
   * - ``out_valid_raw``
     - out
     - 1
     - ``out_data`` is valid, before the gate with the reset
   * - ``capture_out``
     - out
     - 64
     - the same register as ``out_data``
   * - ``capture_ref``
     - out
     - 64
     - d of the samples in ``capture_out``, channel i in bits 16i + 15 to 16i
   * - ``capture_valid``
     - out
     - 1
     - the same register as ``out_valid_raw``

The coefficient index j is 7i + k for channel i, where k is 0 for the offset,
1 for the gain, 2 for the skew t, 3 for c2, 4 for c3, 5 for c2' and 6 for c3'.
``capture_ref`` carries d in every cycle, and its value is defined only where
``capture_valid`` is 1.
