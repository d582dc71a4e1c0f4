r08: hold margin in the lane partition, and the flow's own checks
=================================================================

Flat timing across the top reads hold inside a partition a few ps worse than
the partition alone, so the lane partition's clock tree and routing stages now
keep 10 ps of hold slack in hand. Its worst hold slack at the sign-off rose
from 7.4 ps (r05) to 11.0 ps, and its views were rebuilt. The top was then
built again at commit ``5ad6d41`` and checked by the sign-off:

.. code-block:: text

   signoff run signoff/lane_receiver.toml --only placement,grid,routing,slack,clocks,electrical,power,ir,drc,lvs
   figures: ... power_mw=0.42981 period_ns=1 setup_slack_ns=0.086995 hold_slack_ns=0.010956
   SIGNOFF PARTIAL lane_receiver (not signed off): 10 passed

   signoff run signoff/kolding_cal.toml --only placement,macros,grid,routing,slack,clocks,electrical,power,ir,lvs,drc
   figures: ... power_mw=67.347 period_ns=1 setup_slack_ns=0.027225 hold_slack_ns=0.007768
   SIGNOFF PARTIAL kolding_cal (not signed off): 11 passed

The top's worst static drop is 1.23%, and its clock latency figure is
211 ps.

The flow stops on an unconnected supply and on an illegal macro. Both checks
were seen to fail on a bad input made from this build:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - The power stage without the grid that joins the lane partitions
     - ``check_power_grid`` in ``flow/common/power.tcl``
     - ``[ERROR PSM-0069] Check connectivity failed on VDD``, exit 1
   * - Lane 1 moved onto lane 0 in the placed database
     - ``check_placement`` in ``flow/common/place.tcl``
     - ``[ERROR DPL-0033] detailed placement checks failed``, exit 1

Not run: the function, logic and project checks, flat timing across the
partitions, and the DRC on the windows that the deck's sample left out.
