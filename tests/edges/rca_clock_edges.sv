// =============================================================================
// rca_clock_edges.sv
// Clock edges and accesses of every SRAM macro
// =============================================================================

// Edges are counted only while the core is out of reset, because every clock
// gate is held open in reset by design. The chip enable is also sampled on
// the core clock, so that an access whose edge was gated away is seen.
module rca_clock_edges (
  input logic clk,
  input logic enable
);

  longint edges;
  longint accesses;
  longint enabled;

  initial begin
    edges    = 0;
    accesses = 0;
    enabled  = 0;
  end

  always @(posedge clk) begin
    if (rca_tb.dut.core_reset_n === 1'b1) begin
      edges++;
      if (enable === 1'b1) begin
        accesses++;
      end
    end
  end

  always @(posedge rca_tb.dut.clk) begin
    if (rca_tb.dut.core_reset_n === 1'b1 && enable === 1'b1) begin
      enabled++;
    end
  end

  final begin
    $display("CLOCK EDGES sram %m edges %0d accesses %0d enabled %0d", edges, accesses, enabled);
  end

endmodule

// A gate is open at an edge of its input clock when its enable or its test
// enable is high.
module rca_gate_opens (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint edges;
  longint opens;

  initial begin
    edges = 0;
    opens = 0;
  end

  always @(posedge clk) begin
    if (rca_tb.dut.core_reset_n === 1'b1) begin
      edges++;
      if ((enable | scan_en) === 1'b1) begin
        opens++;
      end
    end
  end

  final begin
    $display("CLOCK EDGES gate %m edges %0d opens %0d", edges, opens);
  end

endmodule

// -----------------------------------------------------------------------------
//  Binds
// -----------------------------------------------------------------------------
bind rca_sram_256x128 rca_clock_edges u_clock_edges (
  .clk    (clk),
  .enable (enable)
);

bind rca_sram_256x64 rca_clock_edges u_clock_edges (
  .clk    (clk),
  .enable (enable)
);

bind rca_clock_gate rca_gate_opens u_gate_opens (
  .clk     (clk),
  .enable  (enable),
  .scan_en (scan_en)
);
