diff --git a/doc/interface.rst b/doc/interface.rst
index c741df7..8ef0906 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -483,7 +483,11 @@ Estimator word
    * - ``[12]``
      - the last finished block was below the minimum power
    * - ``[13]``
-     - a capture or an estimator pass is in progress
+     - a capture or an estimator pass is in progress. A read accepted at
+       edge A shows a pass as it was in the cycle before A and a capture,
+       counted at the estimator's ports, one cycle earlier, up to and
+       including the cycle that abandons it. The settling cycles and a
+       finished capture that waits for its pass do not count.
    * - ``[23:14]``
      - 0
 
diff --git a/doc/interface/lane_receiver.rst b/doc/interface/lane_receiver.rst
index f625260..1001788 100644
--- a/doc/interface/lane_receiver.rst
+++ b/doc/interface/lane_receiver.rst
@@ -42,8 +42,8 @@ the lanes and the deskew.
      - in
      - 1
      - ``core_clk``
-     - core reset, active low, already synchronized by the top and used as a
-       synchronous reset
+     - core reset, active low, synchronous. The top ties it high, so the
+       flush alone clears the core side
    * - ``align_flush``
      - in
      - 1
diff --git a/doc/plan/estimator.rst b/doc/plan/estimator.rst
index 59bdcde..be420db 100644
--- a/doc/plan/estimator.rst
+++ b/doc/plan/estimator.rst
@@ -130,7 +130,9 @@ Ports
    * - ``status_busy``
      - out
      - 1
-     - a capture or a pass is in progress
+     - a capture or a pass is in progress, one register after the cycle of
+       the capture's word 0, of any later word or of the cycle that abandons
+       it, or of the pass
 
 Accumulator ``k = 7*i + j`` belongs to channel ``i``, with ``j`` = 0 offset,
 1 gain, 2 skew, 3 ``c2``, 4 ``c3``, 5 ``c2'`` and 6 ``c3'``. Every accumulator is
diff --git a/doc/plan/lanes.rst b/doc/plan/lanes.rst
index 1d55482..98b293a 100644
--- a/doc/plan/lanes.rst
+++ b/doc/plan/lanes.rst
@@ -236,9 +236,9 @@ restarts with any lane phases, the count varies by at most one core cycle.
 Resets
 ~~~~~~
 
-Each lane partition has its own ``reset_sync`` on ``lane_rst_n``, and the core
-side of every lane partition is reset synchronously by the top's synchronized
-core reset.
+Each lane partition has its own ``reset_sync`` on ``lane_rst_n``. The top ties
+the core-side reset pin of every lane partition high, so the core side is
+cleared by the deskew's flush alone.
 
 A lane reset alone clears the lane's write pointer, its capture register's
 valid bit and its overtake flag, and stops its writes. Samples at the pins
@@ -257,12 +257,14 @@ first entry the core can see. The other lanes keep their writes, and all four
 lanes align again on the next marker.
 
 A core reset alone returns the state machine to flush, with ``aligned`` and
-``deskew_valid`` at 0 and every sticky bit cleared, and resets the core side of
-every lane (read pointer 0, no hold, no read). The lanes keep writing. The
-first flush loads every read pointer from its synchronized write pointer, so
-no side relies on the other's pointer being reset. An overtake flag left set
-in a lane clears once ``aligned`` at 0 reaches it, and the state machine waits
-in flush until then.
+``deskew_valid`` at 0 and every sticky bit cleared. The lanes keep writing. At
+the edge after ``aligned`` falls, the flush loads every read pointer from its
+synchronized write pointer and clears the lane's hold and read, as after every
+other loss of alignment. ``aligned`` at 0 therefore reaches each lane before
+the new read pointer does, since both paths are bounded at 800 ps and pass
+two-flop synchronizers of equal depth, and a core reset of any length raises
+no overtake flag. An overtake flag left set in a lane clears once ``aligned``
+at 0 reaches it, and the state machine waits in flush until then.
 
 Status
 ~~~~~~
diff --git a/rtl/capture_control.sv b/rtl/capture_control.sv
index e1ad144..cd695ea 100644
--- a/rtl/capture_control.sv
+++ b/rtl/capture_control.sv
@@ -23,7 +23,8 @@ module capture_control (
   output logic [63:0] write_ref,
   output logic [1:0]  full,
   output logic [14:0] amplitude [2],
-  output logic        capturing
+  output logic        capturing,
+  output logic        capture_start
 );
 
   localparam logic [5:0] SETTLE = 6'd32;
@@ -75,6 +76,7 @@ module capture_control (
   assign pair_free = !full[pointer] && !(process_busy && process_pair == pointer);
   assign begin_capture = !capturing && qualify && settle == SETTLE && pair_free;
   assign store = begin_capture || (capturing && qualify);
+  assign capture_start = begin_capture;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
diff --git a/rtl/estimator.sv b/rtl/estimator.sv
index c73c798..3d1821c 100644
--- a/rtl/estimator.sv
+++ b/rtl/estimator.sv
@@ -39,6 +39,7 @@ module estimator (
   logic [1:0]        full;
   logic [14:0]       amplitude [2];
   logic              capturing;
+  logic              capture_start;
   logic              busy;
   logic              pointer;
   logic              pair;
@@ -122,7 +123,8 @@ module estimator (
     .write_ref       (write_ref),
     .full            (full),
     .amplitude       (amplitude),
-    .capturing       (capturing)
+    .capturing       (capturing),
+    .capture_start   (capture_start)
   );
 
   // Start a block on the next full pair, and abandon it on a swap
@@ -358,7 +360,7 @@ module estimator (
         status_shift     <= skew_shift;
         status_low_power <= low_power;
       end
-      status_busy <= capturing || busy;
+      status_busy <= capturing || capture_start || busy;
     end
   end
 
diff --git a/rtl/kolding_cal.sv b/rtl/kolding_cal.sv
index 5cea864..cae755e 100644
--- a/rtl/kolding_cal.sv
+++ b/rtl/kolding_cal.sv
@@ -73,6 +73,13 @@ module kolding_cal #(
   logic [3:0]  lane_overflow;
   logic [3:0]  lane_underflow;
   logic [3:0]  lane_in_reset;
+  logic        lane_core_rst_n;
+
+  // Lane core sides out of the core reset
+  // A core reset clears the lanes' core sides through the deskew's flush, one edge after
+  // aligned falls, as at every other loss of alignment. Reset at the same edge, a lane could
+  // see the new read pointer before aligned fell and flag a false overflow.
+  assign lane_core_rst_n = 1'b1;
 
   lane_receiver u_lane0 (
     .lane_clk      (lane_clk0),
@@ -80,7 +87,7 @@ module kolding_cal #(
     .lane_data     (lane_data0),
     .lane_marker   (lane_marker0),
     .core_clk      (core_clk),
-    .core_rst_n    (core_rst_sync_n),
+    .core_rst_n    (lane_core_rst_n),
     .align_flush   (align_flush),
     .align_release (align_release[0]),
     .aligned       (aligned),
@@ -104,7 +111,7 @@ module kolding_cal #(
     .lane_data     (lane_data1),
     .lane_marker   (lane_marker1),
     .core_clk      (core_clk),
-    .core_rst_n    (core_rst_sync_n),
+    .core_rst_n    (lane_core_rst_n),
     .align_flush   (align_flush),
     .align_release (align_release[1]),
     .aligned       (aligned),
@@ -128,7 +135,7 @@ module kolding_cal #(
     .lane_data     (lane_data2),
     .lane_marker   (lane_marker2),
     .core_clk      (core_clk),
-    .core_rst_n    (core_rst_sync_n),
+    .core_rst_n    (lane_core_rst_n),
     .align_flush   (align_flush),
     .align_release (align_release[2]),
     .aligned       (aligned),
@@ -152,7 +159,7 @@ module kolding_cal #(
     .lane_data     (lane_data3),
     .lane_marker   (lane_marker3),
     .core_clk      (core_clk),
-    .core_rst_n    (core_rst_sync_n),
+    .core_rst_n    (lane_core_rst_n),
     .align_flush   (align_flush),
     .align_release (align_release[3]),
     .aligned       (aligned),
diff --git a/tb/kolding_cal_tb.sv b/tb/kolding_cal_tb.sv
index 7442aab..d517e4f 100644
--- a/tb/kolding_cal_tb.sv
+++ b/tb/kolding_cal_tb.sv
@@ -127,6 +127,8 @@ module kolding_cal_tb;
   logic        core_rst_before;
   realtime     core_rst_changed_at;
   bit          core_rise_on_edge;
+  realtime     core_rst_fell_at;
+  bit          pulse_between_edges;
   bit          timing_checks;
   bit          frozen;
   int          active_slot;
@@ -744,6 +746,8 @@ module kolding_cal_tb;
     reset_edge_offers = 0;
     core_rst_before = 1'b1;
     core_rst_changed_at = -1.0;
+    core_rst_fell_at = -1.0;
+    pulse_between_edges = 1'b0;
     core_rise_on_edge = 1'b0;
     ready_early = 1'b0;
     timing_checks = 1'b0;
@@ -774,6 +778,22 @@ module kolding_cal_tb;
     core_rst_changed_at = $realtime;
     if (level === 1'b1)
       core_rise_on_edge = on_core_edge($realtime);
+
+    // A pulse between two core edges still resets the core through the synchronizer's clear, so the
+    // port checks count the edges from its rise and drop the response, as after an edge in reset. The
+    // first of those edges is also the first reset edge, which clears cfg_out_data.
+    if (level === 1'b1 && core_rst_n === 1'b0) begin
+      pulse_between_edges = core_edges_by($realtime) == core_edges_by(core_rst_fell_at);
+      if (pulse_between_edges) begin
+        edges_out_of_reset = 0;
+        edges_in_reset = 0;
+        response_owed = 1'b0;
+        response_held = 1'b0;
+        response_queue.delete();
+      end
+    end
+    if (level === 1'b0)
+      core_rst_fell_at = $realtime;
     core_rst_n = level;
   endfunction
 
@@ -825,7 +845,7 @@ module kolding_cal_tb;
     end else begin
       edges_out_of_reset++;
       edges_in_reset = 0;
-      if (!response_since_reset && !response_owed && cfg_out_data !== 32'd0)
+      if (!response_since_reset && !response_owed && cfg_out_data !== 32'd0 && !(pulse_between_edges && edges_out_of_reset == 1))
         fail($sformatf("cfg_out_data is %h after the core reset, before the first command", cfg_out_data));
 
       // Ready rises in the cycle after the third edge that samples the reset high, or after the
@@ -3288,6 +3308,601 @@ module kolding_cal_tb;
     end
   endtask
 
+  // Estimator busy bit at the end of frozen blocks
+
+  // Cycles from t = 2175 of one block to t = 2175 of the next, while every next capture is finished
+  // before the pass of the block before it ends
+  localparam int BLOCK_PERIOD = 2177;
+  localparam int ESTIMATOR_BUSY = 13;
+
+  // Offer a command so that it is accepted at a planned edge, and wait for its response
+  task automatic execute_at(input logic [31:0] word, input longint planned, input string what,
+                            output logic [31:0] response);
+    #(DRIVE_PS * 1ps);
+    if (edge_count > planned - 2) begin
+      fail($sformatf("%s: at edge %0d a command can no longer be accepted at edge %0d", what, edge_count, planned));
+      abandon_run("a command could not be placed");
+    end
+    while (edge_count < planned - 2)
+      next_drive_point();
+    send(word);
+    if (accepted_at_edge != planned)
+      fail($sformatf("%s: command %h accepted at edge %0d, planned %0d", what, word, accepted_at_edge, planned));
+    receive(response);
+  endtask
+
+  // Read the block count with a read status accepted at a planned edge
+  task automatic count_at(input longint planned, input string what, output int count);
+    logic [31:0] response;
+
+    execute_at(plain_command(OP_READ_STATUS), planned, what, response);
+    if (response[31:27] !== {OP_READ_STATUS, 1'b0})
+      fail($sformatf("%s: read status answered %h", what, response));
+    count = int'(response[23:16]);
+  endtask
+
+  // First block, counted from the measured one, whose edge T plus an offset is still ahead
+  function automatic int next_block(input longint boundary, input int after, input int offset);
+    int block;
+
+    block = after + 1;
+    while (boundary + longint'(block) * BLOCK_PERIOD + offset < edge_count + 8)
+      block++;
+    return block;
+  endfunction
+
+  // Read the estimator word once per block, from three edges before T to four after it, where T is
+  // the cycle of a block's t = 2175. The capture of the next block takes word 0 in cycle T and the
+  // pass of the block that waits in the other pair starts in cycle T + 2, so a capture or a pass
+  // runs in every cycle and bit 13 must read 1 at every edge.
+  task automatic run_busy_edge();
+    logic [23:0] status;
+    logic [31:0] response;
+    longint start_edge;
+    longint start_valid;
+    longint low;
+    longint high;
+    longint boundary;
+    int     first_count;
+    int     count;
+    int     block;
+    int     busy_reads;
+
+    power_up();
+    find_half_taps();
+    set_freeze(1'b1);
+    draw_lane_phases();
+    check_enabled = 1'b1;
+    start_streams(1);
+    wait_locked(0, 400, "first alignment");
+    start_edge = edge_count;
+    start_valid = valid_cycles;
+
+    // Find the end of the first block within a few edges, reading the status back to back
+    read_status(status);
+    first_count = block_count(status);
+    low = accepted_at_edge + 1;
+    while (block_count(status) == first_count) begin
+      if (edge_count - start_edge > 4000)
+        abandon_run($sformatf("block count still %0d %0d cycles after the alignment", first_count, edge_count - start_edge));
+      low = accepted_at_edge + 1;
+      read_status(status);
+    end
+    high = accepted_at_edge;
+    first_count = block_count(status);
+    $display("%0t: block %0d ended, its count reached the status between acceptance edges %0d and %0d", $realtime,
+             first_count, low, high);
+
+    // A read status accepted at edge A samples at A + 2, and the count changes in the cycle after
+    // t = 2175, so the read shows the new count from A = T on. Narrow T to one edge over the next
+    // blocks, since T moves by one block period per block.
+    block = 0;
+    while (low < high) begin
+      longint probe;
+
+      probe = (low + high) / 2;
+      block = next_block(probe, block, 0);
+      count_at(probe + longint'(block) * BLOCK_PERIOD, $sformatf("block count probe at T + %0d", probe - low), count);
+      if (count == int'(8'(first_count + block)))
+        high = probe;
+      else if (count == int'(8'(first_count + block - 1)))
+        low = probe + 1;
+      else
+        abandon_run($sformatf("block count %0d at edge %0d, the block period gives %0d or %0d", count, accepted_at_edge,
+                              8'(first_count + block - 1), 8'(first_count + block)));
+    end
+    boundary = low;
+    $display("%0t: T of block %0d is edge %0d, found in %0d further blocks", $realtime, first_count, boundary, block);
+
+    // One read estimator status per block, accepted from T - 3 to T + 4
+    busy_reads = 0;
+    for (int offset = -3; offset <= 4; offset++) begin
+      longint planned;
+
+      block = next_block(boundary, block, offset);
+      planned = boundary + longint'(block) * BLOCK_PERIOD + offset;
+      execute_at(plain_command(OP_READ_ESTIMATOR), planned, $sformatf("estimator word at T %s %0d", offset < 0 ? "-" : "+",
+                 offset < 0 ? -offset : offset), response);
+      if (response[31:27] !== {OP_READ_ESTIMATOR, 1'b0} || response[23:14] !== 10'd0)
+        fail($sformatf("read estimator status accepted at T %0d of block %0d answered %h", offset,
+                       first_count + block, response));
+      if (response[ESTIMATOR_BUSY] !== 1'b1)
+        fail($sformatf("read estimator status accepted at edge T %s %0d of block %0d (edge %0d) shows bit 13 at %b, while %s",
+                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, first_count + block, planned,
+                       response[ESTIMATOR_BUSY], offset <= 0 ? "the pass runs" :
+                       offset == 1 ? "the pass ran in the cycle before" :
+                       offset == 2 ? "the next capture has taken word 0 and the waiting block is about to start" :
+                       "the next pass runs"));
+      else
+        busy_reads++;
+      $display("%0t: block %0d, estimator word %h accepted at T %s %0d", $realtime, first_count + block, response[23:0],
+               offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+    end
+
+    // Confirm the edge of T two blocks later: the old count at T - 1, the new one at T
+    block = next_block(boundary, block, -1);
+    count_at(boundary + longint'(block) * BLOCK_PERIOD - 1, "block count at T - 1", count);
+    if (count != int'(8'(first_count + block - 1)))
+      fail($sformatf("read status accepted at T - 1 of block %0d shows count %0d, expected %0d", first_count + block,
+                     count, 8'(first_count + block - 1)));
+    block = next_block(boundary, block, 0);
+    count_at(boundary + longint'(block) * BLOCK_PERIOD, "block count at T", count);
+    if (count != int'(8'(first_count + block)))
+      fail($sformatf("read status accepted at T of block %0d shows count %0d, expected %0d", first_count + block, count,
+                     8'(first_count + block)));
+
+    // The block period holds only with a valid output in every cycle
+    if (valid_cycles - start_valid != edge_count - start_edge)
+      fail($sformatf("out_valid was 0 in %0d of %0d cycles after the alignment", edge_count - start_edge
+                     - (valid_cycles - start_valid), edge_count - start_edge));
+    $display("%0t: bit 13 read 1 in %0d of 8 reads from T - 3 to T + 4, block period %0d cycles confirmed over %0d blocks",
+             $realtime, busy_reads, BLOCK_PERIOD, block);
+  endtask
+
+  // Short core resets with aligned late at the lanes
+
+  // Wire delay of aligned to each lane partition's synchronizer, in the short resets run alone
+  localparam int ALIGNED_DELAY_PS = 300;
+  // Least distance between a planned reset or lane edge and a core edge
+  localparam int EDGE_MARGIN_PS = 50;
+  localparam int RESET_GROUPS = 4;
+
+  // Lane edges since each lane's reset was released, and the time of the last one
+  realtime lane_edge_at [4];
+  int      lane_edges_out [4];
+
+  // aligned at each lane partition's port, its value before the last change and the time of that change
+  logic    aligned_seen [4];
+  logic    aligned_before [4];
+  realtime aligned_changed_at [4];
+  bit      aligned_delayed;
+  int      late_samples [4];
+  logic [3:0] aligned_stages;
+  bit      aligned_hooked;
+
+  // Group of resets: the lane whose edges follow the first reset edge, its distance from that
+  // edge, and the write pointer of each lane's marker entries
+  int      group_lane;
+  int      group_offset_ps;
+  int      group_pointer [4];
+
+  initial begin
+    aligned_delayed = 1'b0;
+    aligned_hooked = 1'b0;
+    aligned_stages = 4'h0;
+    group_lane = 0;
+    group_offset_ps = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_edge_at[lane] = 0.0;
+      lane_edges_out[lane] = 0;
+      aligned_seen[lane] = 1'b0;
+      aligned_before[lane] = 1'b0;
+      aligned_changed_at[lane] = -1.0;
+      late_samples[lane] = 0;
+      group_pointer[lane] = 0;
+    end
+  end
+
+  for (genvar lane = 0; lane < 4; lane++) begin : lane_edge_gen
+    always @(posedge lane_clk[lane]) begin
+      lane_edge_at[lane] = $realtime;
+      if (lane_rst_n[lane] !== 1'b1)
+        lane_edges_out[lane] = 0;
+      else
+        lane_edges_out[lane]++;
+    end
+  end
+
+  // Whether aligned changed at a lane's port less than the wire delay before this lane edge
+  // The delay itself is made by tests/short_resets/short_resets_tb.sv, which alone reaches into the
+  // design: it fills aligned_seen, aligned_before, aligned_changed_at and the first stages below,
+  // counts the late samples and sets aligned_hooked.
+  function automatic bit aligned_in_flight(input int lane);
+    return aligned_delayed && aligned_changed_at[lane] >= 0.0
+           && to_ps($realtime) - to_ps(aligned_changed_at[lane]) < ALIGNED_DELAY_PS;
+  endfunction
+
+  function automatic logic [3:0] aligned_at_ports();
+    return {aligned_seen[3], aligned_seen[2], aligned_seen[1], aligned_seen[0]};
+  endfunction
+
+  // Lanes whose last edge is a few picoseconds past, so that their first stage is settled
+  function automatic logic [3:0] settled_lanes();
+    logic [3:0] settled;
+
+    for (int lane = 0; lane < 4; lane++)
+      settled[lane] = to_ps($realtime) - to_ps(lane_edge_at[lane]) >= 3;
+    return settled;
+  endfunction
+
+  function automatic logic [3:0] aligned_first_stages();
+    return aligned_stages;
+  endfunction
+
+  // Times in whole picoseconds, rounded by the cast
+  function automatic longint to_ps(input realtime moment);
+    return longint'(moment * 1000.0);
+  endfunction
+
+  // Distance in ps from the last core edge at or before a moment
+  function automatic int after_core_edge_ps(input realtime moment);
+    longint offset;
+
+    offset = to_ps(moment) - (1 + core_half_ps);
+    return int'(((offset % core_period_ps) + core_period_ps) % core_period_ps);
+  endfunction
+
+  function automatic longint launched_frame(input int lane);
+    return (longint'(lane_entries[lane]) - 1 - lane_skew[lane]) / marker_period;
+  endfunction
+
+  // Write edge of a frame's marker entry on a lane, two lane edges after its launch, for a frame
+  // launched already or one due since the lane's phase last moved
+  function automatic realtime marker_write(input int lane, input longint frame);
+    longint latest;
+
+    latest = launched_frame(lane);
+    if (frame <= latest)
+      return marker_launch(lane, frame) + 2 * lane_period_ps * 1ps;
+    return marker_launch(lane, latest) + ((frame - latest) * marker_period + 2) * lane_period_ps * 1ps;
+  endfunction
+
+  // First frame whose marker entries all reach the core at or after the edge of the last flush
+  // An entry is in the synchronized write pointer from the second core edge after its write edge, and
+  // the flush loads the pointer as it was before that edge, so every later entry stays for the search.
+  // exact is 0 when a write edge meets a core edge, where the synchronizer may take it a cycle later.
+  function automatic longint first_kept_frame(input longint flush_edge, output bit exact);
+    longint frame;
+
+    exact = 1'b1;
+    frame = launched_frame(0) - 2;
+    for (int lane = 1; lane < 4; lane++)
+      if (launched_frame(lane) - 2 < frame)
+        frame = launched_frame(lane) - 2;
+    for (int tries = 0; tries < 8; tries++) begin
+      bit kept;
+
+      kept = 1'b1;
+      for (int lane = 0; lane < 4; lane++) begin
+        realtime written;
+
+        written = marker_write(lane, frame);
+        if (on_core_edge(written))
+          exact = 1'b0;
+        if (core_edges_by(written) + 2 < flush_edge)
+          kept = 1'b0;
+      end
+      if (kept)
+        return frame;
+      frame++;
+    end
+    exact = 1'b0;
+    return frame;
+  endfunction
+
+  // Hold every lane in reset, set the phases of a group and release each lane so that its marker
+  // entries are written at a chosen write pointer
+  // The group's lane gets its edges offset_ps after core edges, and every other lane follows it by up
+  // to a lane period, one of them about 650 ps after the core edge. The first entry kept after a lane
+  // reset is captured at the third lane edge after the release and written at pointer 0 at the fourth.
+  task automatic set_reset_group(input int lane_first, input int offset_ps, input int pointer [4]);
+    int     delta [4];
+    int     first_phase;
+    int     near_lane;
+    longint frame;
+    realtime release_at [4];
+    bit     released [4];
+    int     runs;
+    logic [23:0] status;
+
+    group_lane = lane_first;
+    group_offset_ps = offset_ps;
+    group_pointer = pointer;
+    near_lane = (lane_first + 1) % 4;
+    runs = runs_locked;
+    #(core_phase_ps() * 1ps);
+    lane_rst_n = 4'h0;
+    cycles(8);
+
+    // Move the phases while the lanes are in reset
+    delta[lane_first] = offset_ps - after_core_edge_ps(lane_edge_at[lane_first]);
+    if (delta[lane_first] > core_period_ps / 2)
+      delta[lane_first] -= core_period_ps;
+    if (delta[lane_first] < -core_period_ps / 2)
+      delta[lane_first] += core_period_ps;
+    first_phase = lane_phase_ps[lane_first] + delta[lane_first];
+    for (int lane = 0; lane < 4; lane++) begin
+      int spacing;
+      int place;
+
+      if (lane == lane_first)
+        continue;
+      do begin
+        if (lane == near_lane)
+          spacing = 650 - offset_ps + random_range(-30, 30);
+        else
+          spacing = random_range(EDGE_MARGIN_PS, lane_period_ps - offset_ps - EDGE_MARGIN_PS);
+        place = (offset_ps + spacing) % core_period_ps;
+      end while (place < 20 || place > core_period_ps - 20);
+      delta[lane] = first_phase + spacing - lane_phase_ps[lane];
+    end
+    shift_lanes(delta);
+
+    // Let every lane launch a marker entry at its new phase
+    cycles(2 * marker_period + 4);
+
+    // Release each lane so that the marker entry of a frame ahead lands at its pointer
+    frame = launched_frame(0);
+    for (int lane = 1; lane < 4; lane++)
+      if (launched_frame(lane) > frame)
+        frame = launched_frame(lane);
+    frame += 3;
+    for (int lane = 0; lane < 4; lane++) begin
+      release_at[lane] = marker_write(lane, frame) - (pointer[lane] + 3) * lane_period_ps * 1ps - lane_period_ps * 500fs;
+      released[lane] = 1'b0;
+    end
+    for (int step = 0; step < 4; step++) begin
+      int next;
+
+      next = -1;
+      for (int lane = 0; lane < 4; lane++)
+        if (!released[lane] && (next < 0 || release_at[lane] < release_at[next]))
+          next = lane;
+      if (release_at[next] < $realtime)
+        abandon_run($sformatf("the release of lane %0d was planned in the past", next));
+      #(release_at[next] - $realtime);
+      lane_rst_n[next] = 1'b1;
+      released[next] = 1'b1;
+    end
+    wait_locked(runs, 600, "lane release of a reset group");
+    if (last_lock_frame != frame)
+      fail($sformatf("lanes released for frame %0d aligned on frame %0d", frame, last_lock_frame));
+    expect_steady_output(100, "lane release of a reset group");
+
+    // Hold the release times to the plan: entries written since the marker entry, counted back from
+    // the entry of the last lane edge
+    for (int lane = 0; lane < 4; lane++) begin
+      int since;
+      int at_marker;
+
+      since = int'((to_ps(lane_edge_at[lane]) - to_ps(marker_write(lane, frame))) / lane_period_ps);
+      at_marker = ((lane_edges_out[lane] - 4 - since) % 16 + 16) % 16;
+      if (at_marker != pointer[lane])
+        fail($sformatf("lane %0d wrote the marker entry of frame %0d at pointer %0d, planned %0d", lane, frame,
+                       at_marker, pointer[lane]));
+    end
+    read_status(status);
+    if (status[STATUS_ALIGNED] !== 1'b1 || status[STATUS_LANE_RESET +: 4] !== 4'h0)
+      fail($sformatf("status %h after the lane release of a reset group", status));
+    $display("%0t: group of lane %0d: lane edges %0d %0d %0d %0d ps after core edges, marker entries at pointers %0d %0d %0d %0d",
+             $realtime, lane_first, after_core_edge_ps(lane_edge_at[0]), after_core_edge_ps(lane_edge_at[1]),
+             after_core_edge_ps(lane_edge_at[2]), after_core_edge_ps(lane_edge_at[3]), pointer[0], pointer[1],
+             pointer[2], pointer[3]);
+  endtask
+
+  // Pulse the core reset pin from fall to rise, and check aligned at the lanes around the first
+  // reset edge E0: 0 at every port from E0 on, still 1 in every lane's first synchronizer stage
+  // until the delay has passed, and 0 there once every lane has had an edge after it
+  task automatic pulse_core_reset(input realtime fall, input realtime rise, input string what);
+    longint first;
+
+    first = core_edges_by(fall) + 1;
+    fork
+      begin
+        #(fall - $realtime);
+        drive_core_reset(1'b0);
+        reference_defaults();
+        for (int k = 1; k <= half_taps; k++)
+          ref_taps[k - 1] = default_tap(2 * half_taps + 1, 0, k);
+        #(rise - $realtime);
+        drive_core_reset(1'b1);
+      end
+      begin
+        #(core_edge_time(first) + 1ps - $realtime);
+        if (aligned_at_ports() !== 4'h0)
+          fail($sformatf("%s: just after the first reset edge aligned is %b at the lane ports, expected 0000", what,
+                         aligned_at_ports()));
+        #((ALIGNED_DELAY_PS - 2) * 1ps);
+        if ((aligned_first_stages() & settled_lanes()) !== settled_lanes())
+          fail($sformatf("%s: %0d ps after the first reset edge the lanes' first synchronizer stages hold %b, expected 1111 while aligned is on its way",
+                         what, ALIGNED_DELAY_PS - 1, aligned_first_stages()));
+        #((lane_period_ps + 2) * 1ps);
+        if ((aligned_first_stages() & settled_lanes()) !== 4'h0)
+          fail($sformatf("%s: a lane period after that the lanes' first synchronizer stages hold %b, expected 0000", what,
+                         aligned_first_stages()));
+      end
+    join
+  endtask
+
+  // After a reset: the alignment on the first frame kept by the last flush, no overflow or underflow
+  // flag, and the alignment held without a loss
+  task automatic check_after_short_reset(input int runs, input realtime rise, input string what);
+    longint flush_edge;
+    longint frame;
+    bit     exact;
+    int     held;
+
+    // The third core edge after the rise is the first out of reset, and the lanes flush there
+    flush_edge = core_edges_by(rise) + 3;
+    frame = first_kept_frame(flush_edge, exact);
+    wait_command_ready();
+    set_freeze(1'b1);
+    wait_locked(runs, 600, what);
+    if (exact && last_lock_frame != frame)
+      fail($sformatf("%s: aligned on frame %0d, expected frame %0d, the first whose marker entries reach the core after the flush at edge %0d",
+                     what, last_lock_frame, frame, flush_edge));
+    if (last_latency < expected_latency() || last_latency > expected_latency() + 1)
+      fail($sformatf("%s: pin-to-pin latency %0d cycles, the pipeline gives %0d or %0d", what, last_latency,
+                     expected_latency(), expected_latency() + 1));
+    expect_flags(1'b1, 4'h0, 1'b1, what);
+    held = runs_locked;
+    expect_steady_output(400, what);
+    if (runs_locked != held)
+      fail($sformatf("%s: alignment lost and made again after the reset", what));
+  endtask
+
+  // Core edges inside a reset pulse
+  function automatic int edges_in_pulse(input realtime fall, input realtime rise);
+    return int'(core_edges_by(rise) - core_edges_by(fall));
+  endfunction
+
+  // A reset placed against the group lane's marker entry
+  // The marker entry of the group lane is written at the first lane edge after the first reset edge E0
+  // (late_marker 0) or at the second (late_marker 1), and edges_inside core edges fall inside the pulse.
+  // Every marker entry of the frame then reaches the core from the flush to edge E0 + 5, so the lanes
+  // align by edge E0 + 7. Were the lane core sides reset at E0, the group lane would take read pointer 0
+  // at its first edge after E0 with aligned still 1, which arrives 300 ps late, and its third edge would
+  // flag an overtake that reaches the deskew at edge E0 + 6, inside the new alignment.
+  task automatic targeted_reset(input bit late_marker, input int edges_inside, input string what);
+    longint frame;
+    realtime written;
+    longint first;
+    int     offset_ps;
+    realtime fall;
+    realtime rise;
+    int     runs;
+    longint flush_edge;
+    longint last_seen;
+    longint earliest_seen;
+    int     core_ps;
+    int     late;
+
+    core_ps = core_period_ps;
+    next_drive_point();
+    frame = launched_frame(group_lane) + 1;
+    forever begin
+      written = marker_write(group_lane, frame);
+      first = core_edges_by(written) - (late_marker ? 2 : 0);
+      if (core_edge_time(first - 1) > $realtime + 4 * core_ps * 1ps)
+        break;
+      frame++;
+    end
+    offset_ps = int'(to_ps(written) - to_ps(core_edge_time(first))) - (late_marker ? 2 * core_ps : 0);
+    if (offset_ps <= 0 || offset_ps >= ALIGNED_DELAY_PS)
+      fail($sformatf("%s: the group lane's edge is %0d ps after the first reset edge, planned %0d", what, offset_ps,
+                     group_offset_ps));
+
+    // Fall in the cycle before the first reset edge, and rise after edges_inside more edges
+    if (edges_inside == 0) begin
+      fall = core_edge_time(first) - random_range(EDGE_MARGIN_PS + 300, core_ps - EDGE_MARGIN_PS) * 1ps;
+      rise = fall + random_range(300, int'(to_ps(core_edge_time(first)) - to_ps(fall)) - EDGE_MARGIN_PS) * 1ps;
+    end else begin
+      fall = core_edge_time(first) - random_range(EDGE_MARGIN_PS, core_ps - EDGE_MARGIN_PS) * 1ps;
+      rise = core_edge_time(first + edges_inside - 1) + random_range(EDGE_MARGIN_PS, core_ps - EDGE_MARGIN_PS) * 1ps;
+      if (rise > fall + 2500ps)
+        rise = fall + 2500ps;
+      if (rise < fall + 300ps)
+        rise = fall + 300ps;
+    end
+    flush_edge = core_edges_by(rise) + 3;
+
+    // Every marker entry of the frame reaches the core from the flush to edge E0 + 5
+    earliest_seen = -1;
+    last_seen = -1;
+    for (int lane = 0; lane < 4; lane++) begin
+      longint seen;
+
+      seen = core_edges_by(marker_write(lane, frame)) + 2;
+      if (earliest_seen < 0 || seen < earliest_seen)
+        earliest_seen = seen;
+      if (seen > last_seen)
+        last_seen = seen;
+    end
+    if (edges_in_pulse(fall, rise) != edges_inside || earliest_seen < flush_edge || last_seen > first + 5)
+      fail($sformatf("%s: planned reset misses its aim (%0d edges inside, marker entries at edges E0 + %0d to E0 + %0d, flush at E0 + %0d)",
+                     what, edges_in_pulse(fall, rise), earliest_seen - first, last_seen - first, flush_edge - first));
+    $display("%0t: %s: %0d ps pulse, %0d core edges inside, lane %0d edge %0d ps after the first reset edge writes at pointer %0d at its third edge, frame %0d marker entries reach the core at edges E0 + %0d to E0 + %0d",
+             $realtime, what, int'(to_ps(rise) - to_ps(fall)), edges_inside, group_lane, offset_ps,
+             (group_pointer[group_lane] + (late_marker ? 1 : 2)) % 16, frame, earliest_seen - first, last_seen - first);
+
+    runs = runs_locked;
+    late = late_samples[group_lane];
+    pulse_core_reset(fall, rise, what);
+    if (late_samples[group_lane] != late + 1)
+      fail($sformatf("%s: lane %0d took aligned late at %0d edges after the first reset edge, expected one", what,
+                     group_lane, late_samples[group_lane] - late));
+    check_after_short_reset(runs, rise, what);
+  endtask
+
+  // A reset at a random point of the traffic, its edges kept away from core edges
+  task automatic random_reset(input int shortest_ps, input int longest_ps, input string what);
+    realtime fall;
+    realtime rise;
+    int      runs;
+
+    cycles(random_range(20, 200));
+    next_drive_point();
+    fall = core_edge_time(edge_count) + random_range(DRIVE_PS + EDGE_MARGIN_PS, core_period_ps - EDGE_MARGIN_PS) * 1ps;
+    do
+      rise = fall + random_range(shortest_ps, longest_ps) * 1ps;
+    while (after_core_edge_ps(rise) < EDGE_MARGIN_PS || after_core_edge_ps(rise) > core_period_ps - EDGE_MARGIN_PS);
+    $display("%0t: %s: %0d ps pulse, %0d core edges inside, falling %0d ps after a core edge", $realtime, what,
+             int'(to_ps(rise) - to_ps(fall)), edges_in_pulse(fall, rise), after_core_edge_ps(fall));
+    runs = runs_locked;
+    pulse_core_reset(fall, rise, what);
+    check_after_short_reset(runs, rise, what);
+  endtask
+
+  // Short core resets in traffic, with aligned 300 ps late at every lane's synchronizer
+  task automatic run_short_resets();
+    int pointer [4];
+
+    power_up();
+    find_half_taps();
+    set_freeze(1'b1);
+    draw_lane_phases();
+    check_enabled = 1'b1;
+    start_streams(1);
+    wait_locked(0, 400, "first alignment");
+    if (!aligned_hooked)
+      abandon_run("no aligned delay: run short_resets with tests/short_resets/short_resets_tb.sv as the top");
+    aligned_delayed = 1'b1;
+    $display("%0t: aligned reaches the lanes' synchronizers %0d ps after the lane ports", $realtime, ALIGNED_DELAY_PS);
+
+    for (int group = 0; group < RESET_GROUPS; group++) begin
+      int lane;
+      int offset_ps;
+
+      // Give the group's lane a pointer whose second and third entries after the marker entry lie in
+      // the upper half of the buffer, where a read pointer of 0 flags an overtake. The other lanes
+      // write two entries or more before their marker entries, so that every lane is out of reset
+      // before a marker entry reaches the core.
+      lane = group % 4;
+      offset_ps = random_range(40, ALIGNED_DELAY_PS - 40);
+      for (int other = 0; other < 4; other++)
+        pointer[other] = other == lane ? random_range(7, 13) : random_range(2, 15);
+      set_reset_group(lane, offset_ps, pointer);
+
+      targeted_reset(1'b0, 0, $sformatf("reset %0d", 4 * group));
+      targeted_reset(1'b1, 1, $sformatf("reset %0d", 4 * group + 1));
+      targeted_reset(1'b1, 2, $sformatf("reset %0d", 4 * group + 2));
+      if (group % 2 == 0)
+        random_reset(300, 1000, $sformatf("reset %0d", 4 * group + 3));
+      else
+        random_reset(1000, 2500, $sformatf("reset %0d", 4 * group + 3));
+    end
+  endtask
+
   // Main
 
   // Take the lane period from its plusarg and hold both periods to whole picoseconds, with the lane
@@ -3344,6 +3959,8 @@ module kolding_cal_tb;
       "swaps": run_swaps();
       "convergence": run_convergence(level);
       "clip": run_clip();
+      "busy_edge": run_busy_edge();
+      "short_resets": run_short_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tests/short_resets/short_resets_tb.sv b/tests/short_resets/short_resets_tb.sv
new file mode 100644
index 0000000..37abe23
--- /dev/null
+++ b/tests/short_resets/short_resets_tb.sv
@@ -0,0 +1,95 @@
+// Aligned delayed on its way to the lanes
+
+module short_resets_tb;
+
+  kolding_cal_tb bench ();
+
+  // Say that the delay is in place
+  initial
+    #1ps bench.aligned_hooked = 1'b1;
+
+  // Note each change of aligned at a lane partition's port
+  function automatic void note_aligned(input int lane, input logic value);
+    bench.aligned_before[lane] = bench.aligned_seen[lane];
+    bench.aligned_seen[lane] = value;
+    bench.aligned_changed_at[lane] = $realtime;
+  endfunction
+
+  // Delay aligned from each lane partition's port to its synchronizer
+  // A lane edge that comes less than the delay after a change gives the synchronizer's first stage the
+  // value from before the change. The stage is overridden just after the edge, once the second stage
+  // has taken its previous value, and released before the next edge, which loads it again. The port
+  // itself is left alone, because a simulator may merge it with the deskew's output net.
+  always @(bench.dut.u_lane0.aligned)
+    note_aligned(0, bench.dut.u_lane0.aligned);
+
+  always @(bench.dut.u_lane0.u_aligned_sync.stage1)
+    bench.aligned_stages[0] = bench.dut.u_lane0.u_aligned_sync.stage1;
+
+  always @(posedge bench.lane_clk[0])
+    if (bench.aligned_in_flight(0)) begin
+      bench.late_samples[0] = bench.late_samples[0] + 1;
+      #1ps;
+      if (bench.aligned_before[0] === 1'b1)
+        force bench.dut.u_lane0.u_aligned_sync.stage1 = 1'b1;
+      else
+        force bench.dut.u_lane0.u_aligned_sync.stage1 = 1'b0;
+      #(bench.lane_period_ps * 250fs);
+      release bench.dut.u_lane0.u_aligned_sync.stage1;
+    end
+
+  always @(bench.dut.u_lane1.aligned)
+    note_aligned(1, bench.dut.u_lane1.aligned);
+
+  always @(bench.dut.u_lane1.u_aligned_sync.stage1)
+    bench.aligned_stages[1] = bench.dut.u_lane1.u_aligned_sync.stage1;
+
+  always @(posedge bench.lane_clk[1])
+    if (bench.aligned_in_flight(1)) begin
+      bench.late_samples[1] = bench.late_samples[1] + 1;
+      #1ps;
+      if (bench.aligned_before[1] === 1'b1)
+        force bench.dut.u_lane1.u_aligned_sync.stage1 = 1'b1;
+      else
+        force bench.dut.u_lane1.u_aligned_sync.stage1 = 1'b0;
+      #(bench.lane_period_ps * 250fs);
+      release bench.dut.u_lane1.u_aligned_sync.stage1;
+    end
+
+  always @(bench.dut.u_lane2.aligned)
+    note_aligned(2, bench.dut.u_lane2.aligned);
+
+  always @(bench.dut.u_lane2.u_aligned_sync.stage1)
+    bench.aligned_stages[2] = bench.dut.u_lane2.u_aligned_sync.stage1;
+
+  always @(posedge bench.lane_clk[2])
+    if (bench.aligned_in_flight(2)) begin
+      bench.late_samples[2] = bench.late_samples[2] + 1;
+      #1ps;
+      if (bench.aligned_before[2] === 1'b1)
+        force bench.dut.u_lane2.u_aligned_sync.stage1 = 1'b1;
+      else
+        force bench.dut.u_lane2.u_aligned_sync.stage1 = 1'b0;
+      #(bench.lane_period_ps * 250fs);
+      release bench.dut.u_lane2.u_aligned_sync.stage1;
+    end
+
+  always @(bench.dut.u_lane3.aligned)
+    note_aligned(3, bench.dut.u_lane3.aligned);
+
+  always @(bench.dut.u_lane3.u_aligned_sync.stage1)
+    bench.aligned_stages[3] = bench.dut.u_lane3.u_aligned_sync.stage1;
+
+  always @(posedge bench.lane_clk[3])
+    if (bench.aligned_in_flight(3)) begin
+      bench.late_samples[3] = bench.late_samples[3] + 1;
+      #1ps;
+      if (bench.aligned_before[3] === 1'b1)
+        force bench.dut.u_lane3.u_aligned_sync.stage1 = 1'b1;
+      else
+        force bench.dut.u_lane3.u_aligned_sync.stage1 = 1'b0;
+      #(bench.lane_period_ps * 250fs);
+      release bench.dut.u_lane3.u_aligned_sync.stage1;
+    end
+
+endmodule
