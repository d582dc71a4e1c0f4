Run r21: closure of the 4.8 GS/s grade
======================================

The grade was laid out in the working build (``build/grade/build``) from release 1.1's sources
with the grade's constraints, flow settings and lane views, at 6 layout threads, and signed off at
both levels with ``--record``. The last layout and sign-off ran at commit e6d83c8 (sign-off
figures recorded in 0b90ede). Every project script ran on it through ``make grade-TARGET``. Each
decision below came from reading the worst paths, the check that failed, or the layout picture.

From trial to closure
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cause found
     - Change
     - Result
   * - trial flow through routing
     - repair after the tree closes the single cones that missed at placement
     - none (run r20)
     - top +18.2 ps setup, +5.0 ps hold
   * - grade lane partition
     - its outline grew by one site from its own synthesis, and the pin placer moved its pins,
       so the top's converter pins moved with them
     - the lane floorplan takes the outline and every signal pin from release 1.1's abstract
     - lane abstract equal to release 1.1's
   * - grade top pins
     - the pin placer orders the top's pins by the grade's own placement (``cfg_``, ``out_`` and
       scan pins moved up to 7 um)
     - a pin plan written from release 1.1's abstract (``make grade-pin-plan``)
     - top abstract equal to release 1.1's
   * - reference register
     - a rule that kept release 1.1's register while within 0.5 ps of the mean failed the
       sign-off's SDC check of the lane partition: the kept register lay 0.296 ps from the mean at
       FF, and the sign-off holds budgets to the mean itself
     - the grade names the register nearest the mean, as releases 1.0 and 1.1 do
     - ``sdc`` passes at both levels
   * - lane outputs
     - the hand-off read-back gave -2.0 ps on ``read_entry`` to its pin: flop, inverter and port
       buffer take 87 ps in SLVT, behind a leaf 9 ps after the mean, in the 103 ps that a 700 ps
       budget leaves
     - core-side output budget of the partition 650 ps (183 ps inside)
     - read-back passes, lane +15.8 ps setup
   * - bench period
     - with ``+period_ns=0.832`` added, the ``resets`` run failed once on a testbench race (see
       ``make grade-listed-misses``)
     - the bench runs at the period the configuration gives, 0.833 ns (834 ps in the testbench);
       the 832 ps run stays as a listed miss
     - bench 15 of 15
   * - floorplan and scan checks
     - the placement put seven buffers and inverters between chain 6's last flop and its port, and
       hold repair put a buffer between a reset flop's scan mux and its D; both project checks
       stopped short of them
     - both checks trace through them; a chain that ends elsewhere still fails
     - ``check-floorplan`` and ``check-scan`` pass

Worst paths of the routed top
-----------------------------

From ``scripts/path_classes.tcl`` on the final database with its extracted wires, SS, ``func``:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Worst path
   * - estimator products
     - +19.9
     - ``u_correlator.square_lag[3][10]`` to ``u_square_lag_term.partial_high[27]``
   * - polynomial
     - +21.7
     - ``g_channel[3].u_term.partial[0][6]`` to ``g_channel[3].term[20]``
   * - skew filter
     - +24.2
     - ``u_correction.y_history[2][54]`` to ``g_channel[0].g_tap[1].u_tap.partial[1][23]``
   * - ports
     - +25.2
     - ``cfg_out_ready`` to ``u_packet_handler.ready``
   * - offset and gain
     - +29.6
     - ``g_channel[0].shifted[11]`` to ``g_channel[0].u_gain.partial[1][23]``
   * - estimator, other
     - +42.7
     - ``u_steps.shifted_return[0]`` to ``u_steps.step[14]``
   * - accumulators
     - +44.4
     - ``u_accumulators.g_acc[15].acc[12]`` to ``u_steps.gain_total[25]``
   * - SRAM reads, lane side, configuration
     - above +50
     -

The trial's outlier, the cube product's slice at -324.1 ps at placement, closed in repair after the
tree: no class has a path below +19.9 ps. The layout picture (``runs/kolding_cal_4800_layout.png``)
shows the same floorplan as release 1.1: the lanes on the west edge, the capture SRAMs on the
south edge, the coefficient and error memories in the northwest, and routing spread over the L.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (r21)
     - Release 1.1 (r19)
   * - sign-off, top and lane partition
     - SIGNOFF PASS, 30 and 27 checks
     - SIGNOFF PASS
   * - setup, SS (top, lane)
     - +26.3 ps, +15.8 ps at 833 ps
     - +32.1 ps, +78.7 ps at 1,000 ps
   * - hold (top, lane)
     - +6.1 ps, +12.9 ps
     - +5.0 ps, +14.3 ps
   * - flat setup and hold, ``func``
     - +19.9 ps, +6.4 ps
     - +23.0 ps, +5.2 ps
   * - ``core_clk`` skew and insertion, SS and FF
     - 32.2 and 23.2 ps; 224.3 and 136.2 ps
     - 37.2 and 25.2 ps; 228.5 and 138.7 ps
   * - ``lane_clkN`` skew and insertion, SS
     - 9.5 ps; 125.8 to 129.5 ps
     - 10.2 ps; 131.9 to 136.0 ps
   * - port registers from their mean arrival
     - 4.2 to 6.5 ps (bound 41.65 ps, 5% of 833 ps)
     -
   * - Gray buses, spread and delay, SS
     - 20.0 ps, 145.7 ps
     - 23.2 ps, 153.8 ps
   * - synchronizer settling, SS (least, core and lane)
     - 613.7 ps, 1,425.4 ps (limits 416.5 and 833 ps)
     -
   * - read-to-output latency, restarts
     - 14 cycles; spread 1 cycle in all four seeds
     - 14 cycles; spread 1 cycle
   * - scan chains
     - 16 chains, lengths and inversions as release 1.0's, shifted through
     - the same
   * - SLVT share (top, block)
     - 23.30%, 22.27%
     - 9.67% (block)
   * - placed cells (top), synthesis cells
     - 78,828; 73,635
     - 77,884; 69,765
   * - utilization of the L, placed
     - 54.0%
     - 53.7% (routed, without fill)
   * - power at TT, workload at 834 ps
     - 80.69 mW (estimate: SRAMs from scaled typical views and 1.8 mW each)
     - 67.08 mW
   * - static drop (top, lane)
     - 1.47%, 0.13% (estimates)
     - 1.22%, 0.13%
   * - coverage, mutants
     - 99.2% lines, 98.0% branches; 30 of 30, 20 of 20 with the error-memory bench (19 of 20 by the
       design's own bench)
     - 99.2%, 98.0%; 30 of 30, 19 of 20 (by the design's own bench)
   * - hand-off
     - both abstracts equal release 1.1's; read-back PASS
     - read-back PASS

The power check states the workload's periods: ``core_clk`` at 0.834 ns and the lane clocks at
1.668 ns against the grade's 0.833 and 1.666 ns, so activity is counted 0.12% low. The lane
partition's row in the table above comes from its own sign-off, whose power is 0.535 mW a copy.

Not run here: the release build from a clean checkout, which is run r22.
