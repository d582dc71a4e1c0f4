r10: whole sign-off of the top
==============================

The top's whole sign-off run of r09 stopped before its verdict. It was run
again on the same build: the GDS and databases of r09 (flow at commit
``0240dbc``), the RTL frozen at ``f5f0a85`` and the testbench at ``51a7d90``,
after the lane partition's passing run of r09.

.. code-block:: text

   signoff run signoff/kolding_cal.toml --record
   PASS  gatesim      16 of 16 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 1081 s
   PASS  drc          3 of 3 items passed, 1107 s
   PASS  rtl          7 of 7 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 1208 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_samples_per_cycle=4 bench_latency_spread=1 synth_cells=71891 die_area_um2=42329
     core_area_um2=41445 cell_area_um2=11444 power_mw=67.413 setup_slack_ns=0.052492 hold_slack_ns=0.006153
   SIGNOFF PASS kolding_cal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the lane partition's SIGNOFF PASS of r09 this is the first run in which
both levels pass. The run wrote the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - Setup slack, SS, ``func`` and ``shift`` (ns)
     - 0.052, 0.666
   * - Hold slack, FF, ``func`` and ``shift`` (ns)
     - 0.006, 0.006
   * - ``core_clk`` latency at SS, and skew (ns)
     - 0.234, 0.020
   * - Static drop, worst rail
     - 1.22% (8.5 mV), an estimate on the SRAMs' typical views
   * - Power on the workload at TT (mW)
     - 67.4, of which 27.7 in the SRAMs
   * - Coverage of lines and branches
     - 99.4%, 98.3%
   * - Mutants caught, first draw and control draw
     - 100%, 95%
   * - Cells of every level
     - 74,754
   * - Die and core as the sign-off counts them (um2)
     - 42,329 and 41,445, the bounding box of the L

The sign-off's equivalence to the RTL (``rtl``) rests for 2,578 of 38,616
compare points, inside the memory polynomial's Horner products, on 20,000
random cycles rather than a proof, as its note says. The DRC ran on the
deck's sample of windows. Not run here: ``make signoff`` as one command from a
clean checkout, which run r11 covers.
