diff --git a/rtl/rca.sv b/rtl/rca.sv
--- a/rtl/rca.sv
+++ b/rtl/rca.sv
@@ -223,6 +223,7 @@ module rca #(
   logic [3:0]               last_mcs;
   logic                     last_streams;
   logic                     last_wake;
+  logic [4:0]               last_cause;
   logic [15:0]              decisions;
   logic [15:0]              forced;
   logic [SUBSETS-1:0][21:0] hyp1;
@@ -257,6 +258,7 @@ module rca #(
     .last_mcs       (last_mcs),
     .last_streams   (last_streams),
     .last_wake      (last_wake),
+    .last_cause     (last_cause),
     .decisions      (decisions),
     .forced         (forced),
     .hyp1           (hyp1),
@@ -321,6 +323,7 @@ module rca #(
   status_t status_fabric;
   logic    status_update;
 
+  assign status_core.wake_cause   = last_cause;
   assign status_core.hyp2         = hyp2;
   assign status_core.hyp1         = hyp1;
   assign status_core.framing      = framing;
diff --git a/rtl/rca_ahb.sv b/rtl/rca_ahb.sv
--- a/rtl/rca_ahb.sv
+++ b/rtl/rca_ahb.sv
@@ -208,7 +208,7 @@ module rca_ahb (
         stored_value = {16'd0, decide};
         field_mask   = 32'h0000_ffff;
       end
-      ADDR_LAST:   stored_value = {status.decisions, 6'd0, status.last_wake, status.last_streams,
+      ADDR_LAST:   stored_value = {status.decisions, 1'd0, status.wake_cause, status.last_wake, status.last_streams,
                                    status.last_mcs, status.last_chains};
       ADDR_CNT_A:  stored_value = {status.forced, status.abandoned};
       ADDR_CNT_B:  stored_value = {status.stalls, status.pass_writes};
diff --git a/rtl/rca_decision.sv b/rtl/rca_decision.sv
--- a/rtl/rca_decision.sv
+++ b/rtl/rca_decision.sv
@@ -32,6 +32,7 @@ module rca_decision #(
   output logic [3:0]                          last_mcs,
   output logic                                last_streams,
   output logic                                last_wake,
+  output logic [4:0]                          last_cause,
   output logic [15:0]                         decisions,
   output logic [15:0]                         forced,
   output logic [rca_pkg::SUBSETS-1:0][21:0]   hyp1,
@@ -302,10 +303,12 @@ module rca_decision #(
   logic [7:0] packet_count;
   logic       expired;
   logic       wake;
+  logic [4:0] cause;
   logic [3:0] chains;
 
   assign expired = (wake_period != 8'd0)
                  & ({1'b0, packet_count} + 9'd1 >= {1'b0, wake_period});
+  assign cause   = {best_rate_all == 8'd0, !store_complete, pass_write, expired, first};
   assign wake    = first | expired | pass_write | !store_complete | (best_rate_all == 8'd0);
   assign chains  = wake ? 4'b1111 : subset_mask(best_index);
 
@@ -344,6 +347,7 @@ module rca_decision #(
       last_mcs      <= '0;
       last_streams  <= 1'b0;
       last_wake     <= 1'b0;
+      last_cause    <= '0;
     end else begin
       dec_valid <= deciding;
       decided   <= deciding;
@@ -356,6 +360,7 @@ module rca_decision #(
         last_mcs      <= decided_mcs;
         last_streams  <= decided_streams;
         last_wake     <= wake;
+        last_cause    <= cause;
       end
     end
   end
diff --git a/rtl/rca_pkg.sv b/rtl/rca_pkg.sv
--- a/rtl/rca_pkg.sv
+++ b/rtl/rca_pkg.sv
@@ -34,6 +34,7 @@ package rca_pkg;
   } config_t;
 
   typedef struct packed {
+    logic [4:0]               wake_cause;
     logic [SUBSETS-1:0][21:0] hyp2;
     logic [SUBSETS-1:0][21:0] hyp1;
     logic [15:0]              framing;
@@ -52,8 +53,8 @@ package rca_pkg;
   // 2 x 14 x 16 threshold bits + 8 + 8 + 11 + 12
   localparam int CONFIG_WIDTH = 487;
 
-  // 2 x 11 x 22 sum bits + 7 x 16 counter bits + 1 + 1 + 4 + 4
-  localparam int STATUS_WIDTH = 606;
+  // 5 cause bits + 2 x 11 x 22 sum bits + 7 x 16 counter bits + 1 + 1 + 4 + 4
+  localparam int STATUS_WIDTH = 611;
 
   // Register defaults
   localparam logic [11:0] MEAS_DEFAULT        = 12'h040;
