# ==============================================================================
#  rtl.patch  Top of the six-lane derivative rca6
# ==============================================================================

diff --git a/rtl/rca.sv b/rtl/rca.sv
--- a/rtl/rca.sv
+++ b/rtl/rca.sv
@@ -3,8 +3,8 @@
 // Receive chain-count adaptation engine, top level
 // =============================================================================
 
-module rca #(
-  parameter int LANES = 4
+module rca6 #(
+  parameter int LANES = 6
 ) (
   input  logic clk,
   input  logic rst_n,
