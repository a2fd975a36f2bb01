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
# The hunks of rtl/rca_estimator.sv after the first read an address once, and
# those of rtl/rca_store.sv gate the port and write-stage registers with the
# beat that loads them.
#
# Run clean13 (release 1.3, final DEF 2413a608) read 53.120 mW, with this
# line of make power-breakdown the only register group clocked in every cycle
# (1,120 edges a microsecond at 1.12 GHz) and a beat in 31.7% of the cycles:
#
#   u_estimator.tdata_q                96  0.163      1120                  15.8
#
# The first hunk of rtl/rca_estimator.sv puts the stream data register behind
# a clock gate opened by fft_tvalid.

diff -ruN a/rtl/rca_estimator.sv b/rtl/rca_estimator.sv
--- a/rtl/rca_estimator.sv
+++ b/rtl/rca_estimator.sv
@@ -47,13 +47,30 @@
 
   always_ff @(posedge clk) begin
     tvalid_q     <= fft_tvalid;
-    tdata_q      <= fft_tdata;
     tlast_q      <= fft_tlast;
     start_q      <= pkt_start;
     start_chains <= pkt_chains;
     abort_q      <= pkt_abort;
   end
 
+  // The stream data register loads only with a valid beat. Every use of its
+  // value is qualified by tvalid_q: the L-LTF write and the even tone through
+  // beat_in_packet, and symbol2_q, which loads in every open cycle, counts
+  // only in the stage that beat2_valid marks. Holding the register between
+  // beats changes no result.
+  logic stream_clk;
+
+  rca_clock_gate u_cg_stream (
+    .clk       (clk),
+    .enable    (fft_tvalid | !reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (stream_clk)
+  );
+
+  always_ff @(posedge stream_clk) begin
+    tdata_q <= fft_tdata;
+  end
+
   // The port flop of fft_tready drives only the port, and a twin feeds the
   // core, to keep the output path short.
   always_ff @(posedge clk) begin
@@ -79,7 +96,9 @@
   // ---------------------------------------------------------------------------
 
   // Symbol 1 is written two tones to an address, the even tone waiting a
-  // beat for the odd one. Symbol 2 reads the address of every tone.
+  // beat for the odd one. Symbol 2 reads an address at its even tone only.
+  // The buffer's clock then stops until the next access, so the read data
+  // still holds the odd tone when that beat arrives.
   logic         symbol1_beat;
   logic         symbol2_beat;
   logic [8:0]   tone;
@@ -94,7 +113,7 @@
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
