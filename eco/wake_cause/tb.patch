diff --git a/tb/rca_tb.sv b/tb/rca_tb.sv
--- a/tb/rca_tb.sv
+++ b/tb/rca_tb.sv
@@ -393,8 +393,8 @@ module rca_tb;
     pass_writes_free   = 0;
     check_queue.push_back(e);
     packet_decisions++;
-    $display("%0.3f ns: decision %0d chains %b mcs %0d streams %0d wake %0d latency %0d",
-             $realtime, model.decisions, dec_chains, dec_mcs, dec_streams, dec_wake, latency);
+    $display("%0.3f ns: decision %0d chains %b mcs %0d streams %0d wake %0d cause %05b latency %0d",
+             $realtime, model.decisions, dec_chains, dec_mcs, dec_streams, dec_wake, dec.wake_cause, latency);
   endfunction
 
   // Configuration arrival
@@ -879,6 +879,8 @@ module rca_tb;
     logic [31:0] values [$];
     int          stalls;
     int          pass_writes;
+    logic [4:0]  cause;
+    logic [4:0]  cause_mask;
     poll_decisions(e.decisions, e.time_valid);
     addrs.push_back(ADDR_LAST);
     for (int k = 0; k < SUBSETS; k++) addrs.push_back(ADDR_HYP1 + 10'(4 * k));
@@ -910,7 +912,19 @@ module rca_tb;
     stalls = int'(values[2 * SUBSETS + 2][31:16]);
     if (e.stalls_known) expect_equal("CNT_B.STALLS", stalls, e.stalls);
     expect_equal("LAST.DECISIONS after the burst", values[2 * SUBSETS + 3][31:16], 16'(e.decisions));
-    expect_equal("LAST unused bits", values[0][15:10], 0);
+    expect_equal("LAST bit 15", values[0][15], 0);
+
+    // Wake causes. A decide-window write that the design counted is a pass
+    // write of this packet, and a mixed channel leaves R* unknown.
+    cause      = e.dec.wake_cause;
+    cause_mask = e.dec.mixed ? 5'b01111 : 5'b11111;
+    if (e.pass_writes_free > 0 && pass_writes > e.pass_writes) begin
+      cause[2] = 1;
+      if (e.decisions == model.decisions) model.last.wake_cause[2] = 1;
+    end
+    if ((values[0][14:10] & cause_mask) !== (cause & cause_mask))
+      fail($sformatf("LAST.WAKE_CAUSE of decision %0d: expected %05b, got %05b (LAST[14:10], mask %05b)",
+                     e.decisions, cause, values[0][14:10], cause_mask));
 
     // Strobe and beat counters move only between the decision and the read
     expect_between("CNT_A.ABANDONED", values[2 * SUBSETS + 1][15:0], e.abandoned, model.abandoned);
@@ -922,7 +936,8 @@ module rca_tb;
   endtask
 
   function automatic logic [31:0] last_register();
-    return {16'(model.decisions), 6'd0, model.last.wake, model.last.streams, model.last.mcs, model.last.chains};
+    return {16'(model.decisions), 1'b0, model.last.wake_cause, model.last.wake, model.last.streams, model.last.mcs,
+            model.last.chains};
   endfunction
 
   bit     status_go;
@@ -1398,6 +1413,7 @@ module rca_tb;
       join
       wait_decision();
       scenario(last_decision.wake == 1, "pass writes force a wake");
+      scenario(last_decision.wake_cause == 5'b00100, "pass writes are the only wake cause");
 
       // packet without contention
       stim.ltf_from_channel(channel, 8'hFF);
@@ -1473,6 +1489,7 @@ module rca_tb;
     if ($realtime < ready) #(ready - $realtime);
     addrs = '{ADDR_LAST, ADDR_CNT_A, ADDR_CNT_B, ADDR_CNT_C, ADDR_HYP1, ADDR_HYP1 + 10'd40, ADDR_HYP2, ADDR_HYP2 + 10'd40};
     ahb_read_burst(addrs, values);
+    expect_equal("LAST.WAKE_CAUSE after a core reset", values[0][14:10], 0);
     foreach (values[i]) expect_equal($sformatf("status 0x%03h after a core reset", addrs[i]), values[i], 0);
   endtask
 
@@ -1515,6 +1532,7 @@ module rca_tb;
         end
       join
       scenario(last_decision.wake == 1, "first decision after a core reset is a forced wake");
+      scenario(last_decision.wake_cause[0], "first decision after a core reset gives its wake cause");
       ahb_read(ADDR_STATUS, value);
       expect_equal("STATUS.CORE_READY", value[0], 1);
       check_status("after the core reset in a pass");
@@ -1564,9 +1582,11 @@ module rca_tb;
       refresh(0, 511);
     join
     wait_decision();
+    scenario(last_decision.wake_cause == 5'b01001, "first decision on an incomplete store gives both wake causes");
     stim.ltf_from_channel(channel, 8'hFF);
     packet(4'b1111);
     scenario(!model.store_complete() && last_decision.wake, "incomplete store forces a wake");
+    scenario(last_decision.wake_cause == 5'b01000, "incomplete store is the only wake cause");
 
     // V5: the last tone group is written in the decide window, after the
     // first store read, and the decision is still forced. The next packet
@@ -1708,6 +1728,9 @@ module rca_tb;
       join
       for (int i = 0; i < 6; i++) begin
         ahb_read(ADDR_LAST, value);
+        if (value[14:10] != 0 && value[14:10] != model.last.wake_cause)
+          fail($sformatf("LAST.WAKE_CAUSE after a fabric reset: %05b, expected 0 or %05b",
+                         value[14:10], model.last.wake_cause));
         if (value != 0 && value != last_register())
           fail($sformatf("LAST torn after a fabric reset: 0x%08h", value));
       end
@@ -1940,6 +1963,7 @@ module rca_tb;
   task automatic expect_wake(bit forced, string where);
     wait_decision();
     expect_equal({"dec_wake of the packet ", where}, held.wake, forced);
+    scenario(last_decision.wake_cause[1] == forced, {"expired packet counter as the wake cause of the packet ", where});
   endtask
 
   // The packet's pkt_start is taken in the last clk cycle that ends before
@@ -2377,7 +2401,8 @@ module rca_tb;
       stim.rows_from_channel(channel, 4'b1111);
       stim.ltf_from_channel(channel, 8'hFF);
       packet_with_refresh(4'b1111);
-      if (n == 0 || n == 3) scenario(last_decision.wake == 1, "no usable subset forces a wake");
+      if (n == 0 || n == 3) scenario(last_decision.wake == 1 && last_decision.wake_cause == 5'b10000,
+                                     "no usable subset forces a wake");
       if (n == 2) scenario(last_decision.subset == 0 && last_decision.mcs == 13, "zero thresholds give MCS 13 on the first pair");
     end
     check_status("extremes end");
