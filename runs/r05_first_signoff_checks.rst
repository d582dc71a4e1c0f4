r05: layout and timing checks of the sign-off on both levels
============================================================

Both levels were built to GDS from commit ``dfd0516``, with hold repaired at
the fast corner as well as the slow one in both modes, and the sign-off was
run on its layout and timing checks alone:

.. code-block:: text

   signoff run signoff/lane_receiver.toml --only placement,grid,routing,slack,clocks,electrical
   signoff run signoff/kolding_cal.toml --only placement,macros,grid,routing,slack,clocks,electrical

The first run of the lane partition, before hold was repaired at the fast
corner, failed one item:

.. code-block:: text

   FAIL  slack        31 of 33 items passed, 12 s
           fail hold/func/FF: -0.001565 ns (at least 0), scan_in_core to u_write_pointer_sync.stage1[1]$_DFF_P_/SI

The flow had timed hold at the slow corner only. The clock tree and routing
stages now time four scenes (functional and shift mode, each at SS and FF),
and the lane partition then passed every check that was run.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack (ns)
     - Hold slack (ns)
     - Cell area (um2)
     - Wire length (um)
     - Checks run
   * - ``lane_receiver``
     - 0.075
     - 0.007
     - 178.3
     - 4,495
     - all 6 pass
   * - ``kolding_cal``
     - 0.031
     - 0.004
     - 11,467
     - 461,360
     - all 7 pass

At the top, the sign-off notes that paths through the SRAMs rest on their
typical-only views, so those slacks are estimates, and that the lane
partitions are timed by their Liberty views, not flat.

Not run here: function, logic and project checks, power, static drop, DRC
and LVS. The sign-off's figures count the top's core as the bounding box
(41,445 um2), so its utilization is not the 52% of the L, which the flow's
own region report gives (53.2% placed).
