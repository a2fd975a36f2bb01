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
@@ -1047,6 +1062,21 @@ module rca_tb;
     store_write(addr, data);
   endtask
 
+  // Write held on the port only while store_ready is low, which the store
+  // must ignore. The monitor takes no write in these cycles, so the model
+  // keeps the store as it was.
+  task automatic write_while_not_ready(int addr, logic [127:0] data, int cycles);
+    clk_align();
+    store_wr_valid <= 1;
+    store_wr_addr  <= 10'(addr);
+    store_wr_data  <= data;
+    repeat (cycles) begin
+      @(posedge clk);
+      if (store_ready) bench_fault("store_ready high while a write was held to be ignored");
+    end
+    store_wr_valid <= 0;
+  endtask
+
   // ==========================================================================
   // FFT stream driver
   // ==========================================================================
@@ -1398,6 +1428,7 @@ module rca_tb;
       join
       wait_decision();
       scenario(last_decision.wake == 1, "pass writes force a wake");
+      scenario(last_decision.wake_cause == 5'b00100, "pass writes are the only wake cause");
 
       // packet without contention
       stim.ltf_from_channel(channel, 8'hFF);
@@ -1473,6 +1504,7 @@ module rca_tb;
     if ($realtime < ready) #(ready - $realtime);
     addrs = '{ADDR_LAST, ADDR_CNT_A, ADDR_CNT_B, ADDR_CNT_C, ADDR_HYP1, ADDR_HYP1 + 10'd40, ADDR_HYP2, ADDR_HYP2 + 10'd40};
     ahb_read_burst(addrs, values);
+    expect_equal("LAST.WAKE_CAUSE after a core reset", values[0][14:10], 0);
     foreach (values[i]) expect_equal($sformatf("status 0x%03h after a core reset", addrs[i]), values[i], 0);
   endtask
 
@@ -1515,6 +1547,7 @@ module rca_tb;
         end
       join
       scenario(last_decision.wake == 1, "first decision after a core reset is a forced wake");
+      scenario(last_decision.wake_cause[0], "first decision after a core reset gives its wake cause");
       ahb_read(ADDR_STATUS, value);
       expect_equal("STATUS.CORE_READY", value[0], 1);
       check_status("after the core reset in a pass");
@@ -1564,9 +1597,11 @@ module rca_tb;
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
@@ -1588,6 +1623,32 @@ module rca_tb;
     stim.ltf_from_channel(channel, 8'hFF);
     packet(4'b1111);
     scenario(last_decision.wake == 0, "complete store ends the forced wake");
+
+    // Store completed during the passes
+    core_reset_pulse(5, 0.3);
+    wait_ready();
+    stim.ltf_from_channel(channel, 8'hFF);
+    fork
+      send_packet(4'b1111);
+      refresh(0, 1022);
+    join
+    wait_decision();
+
+    // Row 1,023 is accepted 512 cycles after the latest first read, which
+    // lies in the first pass at any lane count. The store is incomplete at
+    // the first read and complete at the last.
+    stim.ltf_from_channel(channel, 8'hFF);
+    fork
+      send_packet(4'b1111);
+      pass_writes('{READ_START_MAX + 512}, '{1023});
+    join
+    wait_decision();
+    scenario(model.store_complete() && !model.complete_at_read && model.pass_write,
+             "store completed by a write during the passes");
+    scenario(last_decision.wake_cause == 5'b01100, "store completed during the passes gives both wake causes");
+    stim.ltf_from_channel(channel, 8'hFF);
+    packet(4'b1111);
+    scenario(last_decision.wake == 0, "store completed during the passes ends the forced wake");
     check_status("core reset end");
   endtask
 
@@ -1708,6 +1769,9 @@ module rca_tb;
       join
       for (int i = 0; i < 6; i++) begin
         ahb_read(ADDR_LAST, value);
+        if (value[14:10] != 0 && value[14:10] != model.last.wake_cause)
+          fail($sformatf("LAST.WAKE_CAUSE after a fabric reset: %05b, expected 0 or %05b",
+                         value[14:10], model.last.wake_cause));
         if (value != 0 && value != last_register())
           fail($sformatf("LAST torn after a fabric reset: 0x%08h", value));
       end
@@ -1940,6 +2004,7 @@ module rca_tb;
   task automatic expect_wake(bit forced, string where);
     wait_decision();
     expect_equal({"dec_wake of the packet ", where}, held.wake, forced);
+    scenario(last_decision.wake_cause[1] == forced, {"expired packet counter as the wake cause of the packet ", where});
   endtask
 
   // The packet's pkt_start is taken in the last clk cycle that ends before
@@ -2234,8 +2299,10 @@ module rca_tb;
     packet(4'b1111);
     scenario(model.factor[3][0] >= 105 && model.factor[3][0] <= 129, "10 dB recovery gives a factor near 10");
 
-    // Refresh not from address 0
+    // Refresh not from address 0. Address 0 is held on the port while the
+    // core is not ready after the reset, and must not count toward the fill.
     core_reset_pulse(5, 0.2);
+    write_while_not_ready(0, ~model.store[0], 8);
     wait_ready();
     refresh(1, 1023);
     stim.ltf_from_channel(channel, 8'hFF);
@@ -2322,6 +2389,12 @@ module rca_tb;
     model.max_exponent = 0;
     factor_case(rows, 4'b1111, 65, 3);
     scenario(model.max_exponent == 1, "full-scale rows at factor 1.0 take exponent 1");
+
+    // The same rows at code 90 (factor 2.95) take exponent 2, which sets bit
+    // 1 of the exponent, and every lane stays below the raised cap
+    model.max_exponent = 0;
+    factor_case(rows, 4'b1111, 90, 3);
+    scenario(model.max_exponent == 2, "full-scale rows at factor 2.95 take exponent 2");
     cfg.rate_cap = config_defaults().rate_cap;
     program_config(cfg);
 
@@ -2377,7 +2450,8 @@ module rca_tb;
       stim.rows_from_channel(channel, 4'b1111);
       stim.ltf_from_channel(channel, 8'hFF);
       packet_with_refresh(4'b1111);
-      if (n == 0 || n == 3) scenario(last_decision.wake == 1, "no usable subset forces a wake");
+      if (n == 0 || n == 3) scenario(last_decision.wake == 1 && last_decision.wake_cause == 5'b10000,
+                                     "no usable subset forces a wake");
       if (n == 2) scenario(last_decision.subset == 0 && last_decision.mcs == 13, "zero thresholds give MCS 13 on the first pair");
     end
     check_status("extremes end");
@@ -2435,6 +2509,34 @@ module rca_tb;
     scenario(last_decision.subset == best_pair && last_decision.streams == 0 && last_decision.mcs == 8,
              "tie goes to one stream");
 
+    // Pair 4 (chains 1 and 3) is the only pair at MCS 8 with one stream, rate
+    // 72. Under margin 0 the decision keeps it ahead of the triples that
+    // reach the same rate.
+    channel.snr_db = '{12.0, 30.0, 12.0, 27.0};
+    cfg = config_defaults();
+    cfg.wake_period = 0;
+    program_config(cfg);
+    stim.rows_from_channel(channel, 4'b1111);
+    stim.ltf_from_channel(channel, 8'hFF);
+    samples = stim.ltf;
+    packet_with_refresh(4'b1111);
+    stim.ltf = samples;
+    packet(4'b1111);
+    best_pair = 0;
+    for (int k = 1; k < 6; k++) if (model.last.hyp1[k] > model.last.hyp1[best_pair]) best_pair = k;
+    scenario(best_pair == 4, "pair 4 rates above the other pairs");
+    cfg.margin = 0;
+    for (int m = 0; m < MCS_COUNT; m++) begin
+      cfg.thr1[m] = 16'hFFFF;
+      cfg.thr2[m] = 16'hFFFF;
+    end
+    cfg.thr1[8] = 16'(model.last.hyp1[4] / 64);
+    program_config(cfg);
+    stim.ltf = samples;
+    packet(4'b1111);
+    scenario(last_decision.subset == 4 && last_decision.rate[4] == 72 && last_decision.wake == 0,
+             "pair 4 decided alone at rate 72");
+
     // Margin sweep
     for (int n = 0; n < 4; n++) begin
       cfg = config_defaults();
@@ -2447,6 +2549,14 @@ module rca_tb;
         packet_with_refresh(4'b1111);
       end
     end
+
+    // Counters past 255: under wake_period 1 every decision is forced, and
+    // CNT_A.FORCED and LAST.DECISIONS are read after each one
+    cfg = config_defaults();
+    cfg.wake_period = 1;
+    program_config(cfg);
+    stim.ltf_from_channel(channel, 8'hFF);
+    while (model.forced < 257) packet(4'b1111);
     check_status("decision end");
   endtask
 
@@ -2670,8 +2780,12 @@ module rca_tb;
   // Watchdog
   initial begin
     int packets;
+    string name;
     packets = 32;
     void'($value$plusargs("packets=%d", packets));
+    void'($value$plusargs("test=%s", name));
+    // 257 forced wakes in the decision run
+    if (name == "decision") packets += 300;
     #(200.0e3 + 4.0e3 * packets);
     fail("watchdog: the run did not finish");
     $display("BENCH FAIL");
