Check the square coefficients of the low-level convergence run against their bound of 512 LSB,
and let the testbench read its cases from another folder (+cases=DIR, default tests/cases).

--- a/tb/kolding_cal_tb.sv
+++ b/tb/kolding_cal_tb.sv
@@ -15,6 +15,7 @@
   localparam int MAX_ERRORS_SHOWN = 20;
   localparam int DRIVE_PS = 100;
   localparam int CUBIC_BOUND = 1024;
+  localparam int SQUARE_BOUND = 512;
   localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
 
   localparam logic [3:0] OP_WRITE_STEPS = 4'h1;
@@ -39,6 +40,7 @@
   // Run selection
   string test_name;
   string level;
+  string cases;
   int    seed;
   real   period_ns;
   int    core_half_ps;
@@ -1021,7 +1023,7 @@
   task automatic load_case(input string name, input bit with_words = 1'b1);
     string folder;
 
-    folder = {"tests/cases/", name};
+    folder = {cases, "/", name};
     case_entries = MAX_ENTRIES;
     for (int lane = 0; lane < 4; lane++) begin
       int count;
@@ -1060,8 +1062,8 @@
     logic [15:0] values [0:COEFFICIENTS-1];
     logic [15:0] taps [0:MAX_HALF_TAPS-1];
 
-    $readmemh({"tests/cases/", name, "/coef.hex"}, values);
-    $readmemh($sformatf("tests/cases/%s/taps%0d.hex", name, 2 * half_taps + 1), taps);
+    $readmemh({cases, "/", name, "/coef.hex"}, values);
+    $readmemh($sformatf("%s/%s/taps%0d.hex", cases, name, 2 * half_taps + 1), taps);
     for (int index = 0; index < COEFFICIENTS; index++) begin
       write_coefficient(index, int'(values[index]));
       ref_coef[index] = sign16(values[index]);
@@ -1862,7 +1864,7 @@
     int blocks;
     int steps;
 
-    folder = {"tests/cases/converge_", level};
+    folder = {cases, "/converge_", level};
     blocks = case_value(folder, "BLOCKS");
     steps = case_value(folder, "STEP_SHIFT");
     power_up();
@@ -1915,6 +1917,7 @@
       check_mean_return();
     end else begin
       check_cubic_bound();
+      check_square_bound();
       check_low_power(blocks);
     end
   endtask
@@ -1952,6 +1955,39 @@
                      beyond, CUBIC_BOUND, largest, largest_index));
   endtask
 
+  // Hold the square coefficients of the low-level run within their bound
+  task automatic check_square_bound();
+    int beyond;
+    int largest;
+    int largest_index;
+
+    beyond = 0;
+    largest = 0;
+    largest_index = 3;
+    for (int channel = 0; channel < 4; channel++) begin
+      for (int k = 3; k <= 5; k += 2) begin
+        logic [23:0] value;
+        int magnitude;
+
+        read_coefficient(7 * channel + k, value);
+        magnitude = sign16(value[23:8]);
+        if (magnitude < 0)
+          magnitude = -magnitude;
+        if (magnitude > SQUARE_BOUND)
+          beyond++;
+        if (magnitude > largest) begin
+          largest = magnitude;
+          largest_index = 7 * channel + k;
+        end
+      end
+    end
+    $display("%0t: square coefficients after the low-level blocks: largest %0d LSB (coefficient %0d), bound %0d",
+             $realtime, largest, largest_index, SQUARE_BOUND);
+    if (beyond != 0)
+      fail($sformatf("square coefficients: %0d of 8 beyond %0d LSB, the largest is %0d LSB (coefficient %0d)",
+                     beyond, SQUARE_BOUND, largest, largest_index));
+  endtask
+
   // A common gain and skew written by the host return to 1.0 and 0 at the next applied block
   // The sum of the four gains may miss 4.0 by the mean return's rounding (2 LSB) and by the sum
   // of the four rounded power-ratio steps (3 LSB), and the sum of the skews may miss 0 by 2 + 2 LSB.
@@ -2164,6 +2200,8 @@
       seed = 1;
     if (!$value$plusargs("level=%s", level))
       level = "high";
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
     core_half_ps = int'(period_ns * 500.0);
