// =============================================================================
// rca_xcheck_tb.sv
// Four-state check of the outputs after reset
// =============================================================================

`timescale 1ns / 1ps

// The top module is rca unless the run defines RCA_TOP for a derivative.
`ifndef RCA_TOP
`define RCA_TOP rca
`endif

module rca_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  localparam real CLK_HALF_NS  = 0.4465;
  localparam real HCLK_HALF_NS = 1.25;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF_NS) clk = !clk;
  always #(HCLK_HALF_NS) hclk = !hclk;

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
  logic         scan_en        = 1'b0;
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
  // Unknown outputs
  // ---------------------------------------------------------------------------

  int  errors         = 0;
  bit  core_checked   = 1'b0;
  bit  fabric_checked = 1'b0;

  int  unknown_count [string];
  time unknown_first [string];
  time unknown_last  [string];

  task automatic report_unknown(input string name, input logic [127:0] value);
    errors++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $time;
      $display("XCHECK ERROR at %0t ps: %s is %0h", $time, name, value);
    end
    unknown_count[name]++;
    unknown_last[name] = $time;
  endtask

  // One line for each output or register that was unknown
  function automatic void summarize_unknown();
    foreach (unknown_count[name]) begin
      $display("XCHECK unknown %s, %0d samples from %0t to %0t ps", name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
    end
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(fft_tready))  report_unknown("fft_tready", 128'(fft_tready));
      if ($isunknown(store_ready)) report_unknown("store_ready", 128'(store_ready));
      if ($isunknown(dec_valid))   report_unknown("dec_valid", 128'(dec_valid));
      if ($isunknown(dec_chains))  report_unknown("dec_chains", 128'(dec_chains));
      if ($isunknown(dec_mcs))     report_unknown("dec_mcs", 128'(dec_mcs));
      if ($isunknown(dec_streams)) report_unknown("dec_streams", 128'(dec_streams));
      if ($isunknown(dec_wake))    report_unknown("dec_wake", 128'(dec_wake));
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      if ($isunknown(hreadyout)) report_unknown("hreadyout", 128'(hreadyout));
      if ($isunknown(hresp))     report_unknown("hresp", 128'(hresp));
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  // Address phase at one rising edge, data sampled at the falling edge
  // in the data phase that follows.
  task automatic read_register(input logic [9:0] address, output logic [31:0] value,
                              output bit bad);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize  = 3'd2;
    haddr  = address;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    value  = hrdata;
    bad    = $isunknown(hrdata) || hreadyout !== 1'b1 || hresp !== 1'b0;
    if ($isunknown(hrdata)) begin
      report_unknown($sformatf("hrdata of 0x%03h", address), 128'(hrdata));
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      errors++;
      $display("XCHECK ERROR at %0t ps: read of 0x%03h got hreadyout %b hresp %b",
               $time, address, hreadyout, hresp);
    end
  endtask

  // Every word from ID to the last HYP2 register, mapped or not
  localparam int LAST_ADDRESS = 10'h16C;

  task automatic read_all(input string when);
    logic [31:0] value;
    bit bad;
    int bad_words = 0;
    for (int address = 0; address <= LAST_ADDRESS; address += 4) begin
      read_register(10'(address), value, bad);
      if (address == 0 && value !== 32'h5243_4101) begin
        errors++;
        bad = 1'b1;
        $display("XCHECK ERROR: ID reads %h", value);
      end
      bad_words += int'(bad);
    end
    $display("XCHECK reads %s: %0d of %0d words unknown or wrong", when, bad_words,
             LAST_ADDRESS / 4 + 1);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int reset_cycles = 8;
  int ready_wait;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Both resets low together from power-up for the specified hclk cycles
    repeat (reset_cycles) @(posedge hclk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b1;
        fabric_checked = 1'b1;
      end
    join

    // Transfers in the first three cycles after the fabric reset are ignored
    repeat (4) @(posedge hclk);
    read_all("after the fabric reset");

    // The core becomes ready once the configuration transfer lands
    ready_wait = 0;
    while (fft_tready !== 1'b1 && ready_wait < 400) begin
      @(posedge clk);
      ready_wait++;
    end
    if (fft_tready !== 1'b1) begin
      errors++;
      $display("XCHECK ERROR: fft_tready not high 400 cycles after the reads");
    end
    repeat (64) @(posedge clk);
    read_all("with the core ready");

    summarize_unknown();
    if (errors == 0) begin
      $display("XCHECK PASS: no unknown output after %0d reset cycles", reset_cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong values", errors);
      $fatal(1, "XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("XCHECK FAIL: watchdog");
    $fatal(1, "XCHECK FAIL");
  end

endmodule
