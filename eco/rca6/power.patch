# ==============================================================================
#  power.patch  Power measures of the six-lane derivative rca6
# ==============================================================================
# Run so-rca6-p1 (layout of commit 5bbd844) read 54.094 mW against the
# block's 53.1 mW, with these lines of make power-breakdown among the causes:
#
#   u_estimator.u_ltf_ram_2       0.868
#   u_estimator.u_ltf_ram_1       0.856
#   u_estimator.u_ltf_ram_0       0.855
#   u_store.write_data                128  0.167      1120                   0.6
#   u_store.data_q                    128  0.166      1120                   0.6
#
# Symbol 2 read every L-LTF address twice, once a tone, and the store's write
# port registers took a clock edge in every cycle for a 0.6% change rate.
# The first hunk reads an address once, the second and third gate the port
# and write-stage registers with the beat that loads them.

diff -ruN a/rtl/rca_estimator.sv b/rtl/rca_estimator.sv
--- a/rtl/rca_estimator.sv
+++ b/rtl/rca_estimator.sv
@@ -79,7 +79,9 @@
   // ---------------------------------------------------------------------------
 
   // Symbol 1 is written two tones to an address, the even tone waiting a
-  // beat for the odd one. Symbol 2 reads the address of every tone.
+  // beat for the odd one. Symbol 2 reads an address at its even tone only.
+  // The buffer's clock then stops until the next access, so the read data
+  // still holds the odd tone when that beat arrives.
   logic         symbol1_beat;
   logic         symbol2_beat;
   logic [8:0]   tone;
@@ -94,7 +96,7 @@
   assign symbol1_beat   = beat_in_packet & !beat_index[9];
   assign symbol2_beat   = beat_in_packet & beat_index[9];
   assign ltf_write      = symbol1_beat & tone[0];
-  assign ltf_enable     = ltf_write | symbol2_beat;
+  assign ltf_enable     = ltf_write | (symbol2_beat & !tone[0]);
   assign ltf_write_data = {tdata_q, even_q};
 
   rca_clock_gate u_cg_ltf (
diff -ruN a/rtl/rca_store.sv b/rtl/rca_store.sv
--- a/rtl/rca_store.sv
+++ b/rtl/rca_store.sv
@@ -33,10 +33,24 @@
   logic         ready_copy;
   logic         ready_seen;
 
+  // The address and data registers load only with a valid beat, since only
+  // an accepted write reads them.
+  logic port_clk;
+
+  rca_clock_gate u_cg_port (
+    .clk       (clk),
+    .enable    (store_wr_valid | !reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (port_clk)
+  );
+
   always_ff @(posedge clk) begin
     valid_q <= store_wr_valid;
-    addr_q  <= store_wr_addr;
-    data_q  <= store_wr_data;
+  end
+
+  always_ff @(posedge port_clk) begin
+    addr_q <= store_wr_addr;
+    data_q <= store_wr_data;
   end
 
   // The port flop of store_ready drives only the port, and a twin feeds the
@@ -114,7 +128,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic write_clk;
+
+  rca_clock_gate u_cg_write (
+    .clk       (clk),
+    .enable    (write_accepted | !reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
     write_addr <= addr_q;
     write_data <= data_q;
   end
