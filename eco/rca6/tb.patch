# ==============================================================================
#  tb.patch  Testbench of the six-lane derivative rca6
# ==============================================================================

diff --git a/tb/rca_tb.sv b/tb/rca_tb.sv
--- a/tb/rca_tb.sv
+++ b/tb/rca_tb.sv
@@ -11,7 +11,7 @@
 
   // The design reveals no lane count at its ports, so the bench takes it as a
   // parameter. The latency bound and the pass timing below depend on it.
-  parameter int LANES = 4;
+  parameter int LANES = 6;
 
   localparam int  PASSES        = (SUBSETS + LANES - 1) / LANES;
   localparam int  LATENCY_BOUND = PASSES * 1024 + 96;
@@ -123,7 +123,7 @@
   assign #(INPUT_DELAY) delayed_scan_en          = scan_en;
   assign #(INPUT_DELAY) delayed_scan_in          = scan_in;
 
-  rca dut (
+  rca6 dut (
     .clk            (clk),
     .rst_n          (rst_n),
     .hclk           (hclk),
