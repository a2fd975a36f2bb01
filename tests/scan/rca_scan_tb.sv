// =============================================================================
// rca_scan_tb.sv
// Scan shift through every chain of the stitched netlist
// =============================================================================

`timescale 1ns / 1ps

// The top module is rca unless the run defines RCA_TOP for a derivative.
`ifndef RCA_TOP
`define RCA_TOP rca
`endif

module rca_scan_tb;

  import rca_scan_chains_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int  PATTERN_BITS   = 160;
  localparam int  HOLD_BITS      = 64;

  logic         clk            = 1'b0;
  logic         hclk           = 1'b0;
  logic         rst_n          = 1'b0;
  logic         hresetn        = 1'b0;
  logic         fft_tvalid     = 1'b0;
  logic [95:0]  fft_tdata      = '0;
  logic         fft_tlast      = 1'b0;
  logic         pkt_start      = 1'b0;
  logic [3:0]   pkt_chains     = '0;
  logic         pkt_abort      = 1'b0;
  logic         store_wr_valid = 1'b0;
  logic [9:0]   store_wr_addr  = '0;
  logic [127:0] store_wr_data  = '0;
  logic         hsel           = 1'b0;
  logic [9:0]   haddr          = '0;
  logic [1:0]   htrans         = '0;
  logic         hwrite         = 1'b0;
  logic [2:0]   hsize          = 3'd2;
  logic [31:0]  hwdata         = '0;
  logic         hready         = 1'b1;
  logic         scan_en        = 1'b1;
  logic [15:0]  scan_in        = '0;

  logic         fft_tready;
  logic         store_ready;
  logic         dec_valid;
  logic [3:0]   dec_chains;
  logic [3:0]   dec_mcs;
  logic         dec_streams;
  logic         dec_wake;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;

  `RCA_TOP dut (.*);

  // ---------------------------------------------------------------------------
  // Shift pattern
  // ---------------------------------------------------------------------------

  // Alternating bits, then one walking one, then a hashed sequence. Each
  // chain gets its own phase, so a short between two chains shows.
  function automatic logic stream_bit(int chain, int position);
    int unsigned hash;
    if (position < 32) begin
      return logic'((position + chain) % 2);
    end
    if (position < 96) begin
      return logic'(position == 40 + chain);
    end
    hash = (position * 32'h9E37_79B1) ^ (chain * 32'h85EB_CA6B);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  // Every SDFH cell drives the next SI from QN, so a chain of odd length
  // returns the pattern inverted.
  function automatic logic expected_bit(int chain, int edges);
    return stream_bit(chain, edges - LENGTH[chain]) ^ logic'(LENGTH[chain] % 2);
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  int edges    [CHAINS];
  int checked  [CHAINS];
  int failures [CHAINS];

  task automatic check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges[chain] >= LENGTH[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== expected_bit(chain, edges[chain])) begin
          failures[chain]++;
          if (failures[chain] <= 4) begin
            $display("SCAN ERROR chain %0d after %0d shifts: scan_out %b, expected %b",
                     chain, edges[chain], scan_out[chain], expected_bit(chain, edges[chain]));
          end
        end
      end
    end
  endtask

  // One shift period with the chosen clocks; the other domain holds.
  task automatic shift(input bit run_clk, input bit run_hclk);
    check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, edges[chain]);
    end
    #(HALF_PERIOD_NS);
    clk  = run_clk;
    hclk = run_hclk;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (HCLK_DOMAIN[chain] ? run_hclk : run_clk) begin
        edges[chain]++;
      end
    end
    #(HALF_PERIOD_NS);
    clk  = 1'b0;
    hclk = 1'b0;
  endtask

  function automatic int longest(input int domain);
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain < 0 || int'(HCLK_DOMAIN[chain]) == domain) begin
        length = (LENGTH[chain] > length) ? LENGTH[chain] : length;
      end
    end
    return length;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int total_failures;

  initial begin
    // Both clocks together, then each alone while the other domain holds
    repeat (longest(-1) + PATTERN_BITS) shift(1'b1, 1'b1);
    repeat (longest(0) + HOLD_BITS) shift(1'b1, 1'b0);
    repeat (longest(1) + HOLD_BITS) shift(1'b0, 1'b1);
    check_outputs();

    total_failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d  %s  %4d flops  %4d bits compared  %0d mismatches",
               chain, HCLK_DOMAIN[chain] ? "hclk" : "clk ", LENGTH[chain], checked[chain],
               failures[chain]);
      if (checked[chain] == 0) begin
        failures[chain]++;
      end
      total_failures += failures[chain];
    end
    if (total_failures == 0) begin
      $display("SCAN PASS: %0d chains shift their patterns", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d mismatches", total_failures);
      $fatal(1, "SCAN FAIL");
    end
    $finish;
  end

endmodule
