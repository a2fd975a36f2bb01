// =============================================================================
// m090_cause_tb.sv
// Store completed during the passes, wake causes read back
// =============================================================================

`timescale 1ps / 1ps

// One packet after the power-up reset, with a refresh of the whole store
// whose last row is accepted during the passes, after the first store read.
// The decision is a forced wake in any case. The bench prints LAST.WAKE_CAUSE,
// whose bit 13 must say that the store was not complete at the first read.
module m090_cause_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         fft_tvalid = 1'b0;
  logic         fft_tready;
  logic [95:0]  fft_tdata = '0;
  logic         fft_tlast = 1'b0;
  logic         pkt_start = 1'b0;
  logic [3:0]   pkt_chains = 4'b1111;
  logic         pkt_abort = 1'b0;
  logic         store_wr_valid = 1'b0;
  logic [9:0]   store_wr_addr = '0;
  logic [127:0] store_wr_data = '0;
  logic         store_ready;
  logic         dec_valid;
  logic [3:0]   dec_chains;
  logic [3:0]   dec_mcs;
  logic         dec_streams;
  logic         dec_wake;
  logic         hsel = 1'b0;
  logic [9:0]   haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;

  always #446 clk = !clk;
  always #1250 hclk = !hclk;

  rca u_rca (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .fft_tvalid     (fft_tvalid),
    .fft_tready     (fft_tready),
    .fft_tdata      (fft_tdata),
    .fft_tlast      (fft_tlast),
    .pkt_start      (pkt_start),
    .pkt_chains     (pkt_chains),
    .pkt_abort      (pkt_abort),
    .store_wr_valid (store_wr_valid),
    .store_wr_addr  (store_wr_addr),
    .store_wr_data  (store_wr_data),
    .store_ready    (store_ready),
    .dec_valid      (dec_valid),
    .dec_chains     (dec_chains),
    .dec_mcs        (dec_mcs),
    .dec_streams    (dec_streams),
    .dec_wake       (dec_wake),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Packet of 1,024 beats
  int beats_sent = 0;

  task automatic send_packet();
    int beat;
    beat = 0;
    pkt_start  <= 1'b1;
    fft_tvalid <= 1'b1;
    fft_tdata  <= {8{12'd5}};
    fft_tlast  <= 1'b0;
    while (beat < 1024) begin
      @(posedge clk);
      if (fft_tready) begin
        beat++;
        beats_sent = beat;
        pkt_start <= 1'b0;
        fft_tdata <= {8{12'(beat * 37 + 5)}};
        fft_tlast <= (beat == 1023);
      end
    end
    fft_tvalid <= 1'b0;
    fft_tlast  <= 1'b0;
  endtask

  // Refresh of rows 0 to 1,023, one row a cycle from beat 600
  int last_write_cycle = 0;
  int passes_cycle = -1;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (passes_cycle < 0 && u_rca.passes_start) passes_cycle <= cycle;
  end

  task automatic refresh();
    int row;
    wait (beats_sent >= 600);
    @(posedge clk);
    row = 0;
    store_wr_valid <= 1'b1;
    store_wr_addr  <= 10'd0;
    store_wr_data  <= '0;
    while (row < 1024) begin
      @(posedge clk);
      if (store_ready) begin
        last_write_cycle = cycle;
        row++;
        store_wr_addr <= 10'(row);
        store_wr_data <= {16{8'(row)}};
      end
    end
    store_wr_valid <= 1'b0;
  endtask

  // Address phase, then the data phase, each driven and sampled away from
  // the rising edge
  task automatic ahb_read(logic [9:0] address, output logic [31:0] value);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr  = address;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    value  = hrdata;
  endtask

  logic [31:0] last;

  initial begin
    repeat (20) @(posedge hclk);
    rst_n   <= 1'b1;
    hresetn <= 1'b1;
    wait (fft_tready);
    repeat (4) @(posedge clk);
    fork
      send_packet();
      refresh();
    join
    wait (dec_valid);
    repeat (200) @(posedge hclk);
    ahb_read(10'h080, last);
    $display("passes start in cycle %0d, last row accepted in cycle %0d", passes_cycle, last_write_cycle);
    $display("decision: chains %b wake %0d", dec_chains, dec_wake);
    $display("LAST.WAKE_CAUSE %05b", last[14:10]);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("LAST.WAKE_CAUSE timeout");
    $finish;
  end

endmodule
