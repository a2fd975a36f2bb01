// =============================================================================
// rca_clock_edges.sv
// Clock edges of the SRAM macros and gated units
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

// A unit's gated clock against the core cycles in which the unit has work.
// An edge in a cycle without work is an edge that only a held-open gate
// gives, and a cycle with work but no edge is one that a shut gate loses.
module rca_gate_work (
  input logic clk,
  input logic gated_clk,
  input logic work
);

  longint edges;
  longint idle_edges;
  longint busy;

  initial begin
    edges      = 0;
    idle_edges = 0;
    busy       = 0;
  end

  always @(posedge gated_clk) begin
    if (rca_tb.dut.core_reset_n === 1'b1) begin
      edges++;
      if (work !== 1'b1) begin
        idle_edges++;
      end
    end
  end

  always @(posedge clk) begin
    if (rca_tb.dut.core_reset_n === 1'b1 && work === 1'b1) begin
      busy++;
    end
  end

  final begin
    $display("CLOCK EDGES unit %m edges %0d idle %0d busy %0d", edges, idle_edges, busy);
  end

endmodule

// A lane's work is taken from its broadcast input alone: a tone group of its
// subset stays DEPTH cycles in the pipeline, and the done flag of the pass's
// last group takes one cycle more. The history shifts with nonblocking
// assignments, so both counters read it as it was before the edge.
module rca_lane_work (
  input logic clk,
  input logic gated_clk,
  input logic take,
  input logic last
);

  localparam int DEPTH = 9;

  logic [DEPTH:0] takes;
  logic [DEPTH:0] lasts;
  logic           work;

  always @(posedge clk) begin
    if (rca_tb.dut.core_reset_n !== 1'b1) begin
      takes <= '0;
      lasts <= '0;
    end else begin
      takes <= {takes[DEPTH-1:0], take === 1'b1};
      lasts <= {lasts[DEPTH-1:0], last === 1'b1};
    end
  end

  assign work = (take === 1'b1) | (|takes[DEPTH-1:0]) | (takes[DEPTH] & lasts[DEPTH]);

  rca_gate_work u_count (
    .clk       (clk),
    .gated_clk (gated_clk),
    .work      (work)
  );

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

// The estimator's datapath and the decision unit are judged against the
// terms of their own enables, read by name, and the lanes against their input
bind rca_estimator rca_gate_work u_gate_work (
  .clk       (clk),
  .gated_clk (data_clk),
  .work      (beat_in_packet | beat2_valid | sum_valid | square_valid | energy_last | sequence_busy
              | (|issue_pipe) | results_step)
);

bind rca_decision rca_gate_work u_gate_work (
  .clk       (clk),
  .gated_clk (decision_clk),
  .work      (capture | map_busy | map_valid | scan_busy | deciding | decided | last_pass_done | cancel)
);

bind rca_lane rca_lane_work u_gate_work (
  .clk       (clk),
  .gated_clk (lane_clk),
  .take      (take),
  .last      (bcast_last)
);
