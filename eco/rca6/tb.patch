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
@@ -1781,6 +1781,54 @@
       scenario(model.pkt_cfg == config_defaults(), "configuration after a fabric reset is the defaults");
     end
     check_status("fabric reset end");
+    fabric_reset_idle();
+  endtask
+
+  // ==========================================================================
+  // Run: fabric reset with the core idle (review R29)
+  // ==========================================================================
+
+  // The core's status word does not change across this reset, so the
+  // registers show it again only if the status crossing sends it unasked.
+  // CFG_BUSY is not checked, because the pushed defaults may still be in
+  // flight at the read.
+  task automatic fabric_reset_idle();
+    logic [31:0] value;
+    wait_checks();
+    wait_config();
+    wait_cycles(64);
+    ahb_read(ADDR_STATUS, value);
+    expect_equal("STATUS before a fabric reset with the core idle", value[2:0], 3'b101);
+    ahb_read(ADDR_LAST, value);
+    scenario(value != 0 && value == last_register(), "LAST holds the last decision before the fabric reset");
+
+    // Reset of the fabric alone
+    ahb_lock();
+    @(posedge hclk);
+    #(0.37);
+    fabric_reset_edges(6, 0.37);
+    repeat (8) @(posedge clk);
+    repeat (12) @(posedge hclk);
+    fabric_up = 1;
+    ahb_unlock();
+
+    ahb_read(ADDR_STATUS, value);
+    expect_equal("STATUS.STAT_VALID after a fabric reset with the core idle", value[2], 1);
+    expect_equal("STATUS.CORE_READY after a fabric reset with the core idle", value[0], 1);
+    ahb_read(ADDR_LAST, value);
+    expect_equal("LAST after a fabric reset with the core idle", value, last_register());
+    wait_config();
+  endtask
+
+  task automatic run_fabric_reset_idle();
+    start_up(5.0, 35.0);
+    for (int n = 0; n < 2; n++) begin
+      channel.drift(rng, 3.0, 5.0, 35.0);
+      stim.ltf_from_channel(channel, 8'hFF);
+      packet(4'b1111, 6);
+    end
+    fabric_reset_idle();
+    check_status("fabric reset with the core idle end");
   endtask
 
   // ==========================================================================
@@ -2759,6 +2807,7 @@
       "contention":   run_contention();
       "core_reset":   run_core_reset();
       "fabric_reset": run_fabric_reset();
+      "fabric_reset_idle": run_fabric_reset_idle();
       "abort":        run_abort();
       "config":       run_config();
       "gating":       run_gating();
