diff --git a/model/rca_model_pkg.sv b/model/rca_model_pkg.sv
--- a/model/rca_model_pkg.sv
+++ b/model/rca_model_pkg.sv
@@ -278,6 +278,7 @@ package rca_model_pkg;
     logic [3:0]  mcs;
     logic        streams;
     logic        wake;
+    logic [4:0]  wake_cause;
     int          hyp1 [SUBSETS];
     int          hyp2 [SUBSETS];
     int          rate [SUBSETS];
@@ -386,6 +387,7 @@ package rca_model_pkg;
       last.mcs       = 0;
       last.streams   = 0;
       last.wake      = 0;
+      last.wake_cause = 0;
       foreach (last.hyp1[k]) begin
         last.hyp1[k] = 0;
         last.hyp2[k] = 0;
@@ -632,8 +634,14 @@ package rca_model_pkg;
         end
       end
 
-      expired    = pkt_cfg.wake_period != 0 && pkt_count + 1 >= int'(pkt_cfg.wake_period);
-      force_wake = first_decision || expired || pass_write || !complete_at_read || rate_best == 0;
+      // Causes of a forced wake, LAST[14:10]
+      expired           = pkt_cfg.wake_period != 0 && pkt_count + 1 >= int'(pkt_cfg.wake_period);
+      dec.wake_cause[0] = first_decision;
+      dec.wake_cause[1] = expired;
+      dec.wake_cause[2] = pass_write;
+      dec.wake_cause[3] = !complete_at_read;
+      dec.wake_cause[4] = rate_best == 0;
+      force_wake        = dec.wake_cause != 0;
       if (force_wake) begin
         dec.chains  = 4'b1111;
         dec.mcs     = 4'(mcs[SUBSETS-1]);
