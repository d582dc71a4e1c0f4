r17: the square bound fails on release 1.0
==========================================

Run r17 checked the low-level convergence run of the testbench against the new
bound on the square coefficients (512 LSB at -30 dBFS, estimator section,
square terms at low level) on the RTL of release 1.0, before any fix. Only
the first ECO patch, which adds the check to the testbench, was applied, so
the RTL, the model and the cases were those of release 1.0::

   make eco-tree ECO_DIR=build/eco_bound_1_0 ECO_PATCHES=eco/1_square_bound.patch
   make -C build/eco_bound_1_0/tree bench RUN="convergence_low convergence_high" WITH_ECO=

The first run took a hand-made copy of commit ``9119ee8``, and the run was
repeated with the make targets above at commit ``c0dd9fd``, with the same
result. Every block of the low-level run
matched the model bit for bit, and the new check then failed:

.. code-block:: text

   35780501: cubic coefficients after the low-level blocks: largest 0 LSB (coefficient 4), bound 1024
   35836501: square coefficients after the low-level blocks: largest 5721 LSB (coefficient 3), bound 512
   BENCH FAIL 35836501: square coefficients: 8 of 8 beyond 512 LSB, the largest is 5721 LSB (coefficient 3)
   bench: convergence_low FAILED
   bench: convergence_high passed

All eight square coefficients ended beyond the bound, in the pattern + - + - over
the channels, with the figure that the reference model of release 1.0 gives
(5,721 LSB, ``tests/square/square_bound.py``). The high-level run passed, since
the check applies to the low level alone.

The causes were then found in the model (``model/square_regressor.py`` in the
copy, estimator section). The offset pattern at half the sample rate reaches
the square correlation through the mean of the square, and the power
normalization scales it up at low level: with the offsets settled at the start
the same run ends at 29 LSB. Below -30 dBFS the quantization noise, scaled up
by the same normalization, drives the square terms as well. The second patch,
``eco/2_square_terms.patch``, subtracts the channel's mean square from the
square regressor and holds the square steps of blocks below the square power
(``B < 36``). On the patched copy the same run ends at 0 LSB, and every bench
run passes.

.. list-table::
   :header-rows: 1

   * - Largest c2, c2' at -30 dBFS after 16 blocks
     - Release 1.0
     - Release 1.1
   * - Reference model, 5 taps
     - 5,721 LSB
     - 0 LSB
   * - Testbench, low-level convergence run
     - 5,721 LSB (fails)
     - 0 LSB (passes)
