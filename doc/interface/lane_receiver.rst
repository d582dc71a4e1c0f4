Each lane partition (``lane_receiver``, instances ``u_lane0`` to ``u_lane3``)
has the ports below. Lane N's partition takes ``lane_clkN``, ``lane_rst_nN``,
``lane_dataN`` and ``lane_markerN`` of the top. Every other input comes from a
register of the top. Every output except the scan outputs leaves from a
register of the partition, ``lane_in_reset`` through an inverter. The behaviour is specified in the plan's section on
the lanes and the deskew.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``lane_clk``
     - in
     - 1
     -
     - lane clock, 500 MHz
   * - ``lane_rst_n``
     - in
     - 1
     - asynchronous
     - lane reset, active low, synchronized inside the partition
   * - ``lane_data``
     - in
     - 24
     - ``lane_clk``
     - ``[11:0]`` earlier sample, ``[23:12]`` later sample, two's complement
   * - ``lane_marker``
     - in
     - 1
     - ``lane_clk``
     - frame marker of the entry on ``lane_data``
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low, already synchronized by the top and used as a
       synchronous reset
   * - ``align_flush``
     - in
     - 1
     - ``core_clk``
     - load the read pointer from the synchronized write pointer and start
       the marker search
   * - ``align_release``
     - in
     - 1
     - ``core_clk``
     - load the held marker entry into the read register at this edge and
       read every second cycle from then on
   * - ``aligned``
     - in
     - 1
     - ``core_clk``
     - alignment state, synchronized into the lane domain to enable the
       overtake check
   * - ``lane_hold``
     - out
     - 1
     - ``core_clk``
     - the head entry is a marker entry and the lane holds
   * - ``read_entry``
     - out
     - 24
     - ``core_clk``
     - read register, ``[11:0]`` earlier sample, ``[23:12]`` later sample
   * - ``read_valid``
     - out
     - 1
     - ``core_clk``
     - the read register was loaded at the last edge
   * - ``overflow``
     - out
     - 1
     - ``core_clk``
     - synchronized overtake flag of the lane domain, a level
   * - ``underflow``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse after a scheduled read found the buffer empty
   * - ``lane_in_reset``
     - out
     - 1
     - ``core_clk``
     - the lane reset is asserted, synchronized to the core
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, 1 in ``shift``
   * - ``scan_in_lane``, ``scan_in_core``
     - in
     - 1 each
     -
     - inputs of the lane-domain chain and of the core-domain segment
   * - ``scan_out_lane``, ``scan_out_core``
     - out
     - 1 each
     -
     - outputs of the two chains, 0 in the RTL until the chains are stitched

The core-side flags follow the lane states exactly. After an edge at which
``core_rst_n`` is 0 or ``align_flush`` is 1, ``lane_hold``, ``read_valid`` and
``underflow`` are 0. ``read_valid`` is 1 after a release edge, an edge at
which ``lane_hold``, ``align_release`` and ``core_rst_n`` are 1 and
``align_flush`` is 0. From the release edge
on, exactly one of ``read_valid`` and ``underflow`` is 1 after every second
edge, until the next edge with ``core_rst_n`` at 0 or ``align_flush`` at 1.
In every other cycle both are 0, and ``lane_hold`` is 0 while the lane reads.
``read_entry`` can change at a core reset edge that falls on a read edge, with
``read_valid`` 0, so it holds a valid entry only from a load that sets
``read_valid``.
