r07: even placement density
===========================

In runs r03 to r06 the placer aimed at a density of 0.60 and packed the cells
by their connections. The regions then ranged from 39% (south band, east of
the captures) to 60% (the capture region and the west column). This run, at
commit ``7dcb278``, places with a uniform density over the L instead, and takes
the top to routing on the same netlist: 71,814 cells from synthesis, a die of
205.74 um square less a 102.87 um notch.

.. list-table::
   :header-rows: 1

   * - Region
     - Density 0.60
     - Uniform density
   * - West column
     - 60.1%
     - 68.5%
   * - South band, west of the captures
     - 51.8%
     - 46.5%
   * - South band, capture SRAMs
     - 59.0%
     - 57.1%
   * - South band, east of the captures
     - 39.3%
     - 47.6%
   * - Northwest quadrant
     - 51.0%
     - 48.9%
   * - Worst setup slack at placement (ps)
     - 27.6
     - 4.2
   * - Worst setup and hold slack after routing (ps)
     - 45.6, 5.8
     - 20.4, 3.4

Every region that holds logic now lies within 6 points of the L's 53.2%. The
west column reads higher because the lanes and the error SRAM fill half of it,
and its rows fill like any other. The cost is 23 ps of setup slack at
placement and 25 ps after routing, on which the top still meets its clocks in
every mode and corner of the flow's timing. Routing stayed clean, and the
tree's insertion is 104 ps at the lane partitions' clock pins and up to 264 ps
at the top's registers. The uniform density stands.

The sign-off then ran its layout, timing and deck checks on this build, as
in run r06, and all eleven passed. The worst static drop is 1.21% (8.5 mV).

.. code-block:: text

   signoff run signoff/kolding_cal.toml --only placement,macros,grid,routing,slack,clocks,electrical,power,ir,lvs,drc
   figures: ... power_mw=65.153 period_ns=1 setup_slack_ns=0.029392 hold_slack_ns=0.004233
   SIGNOFF PARTIAL kolding_cal (not signed off): 11 passed

Not run: the function, logic and project checks, and the DRC on the windows
that the deck's sample left out.
