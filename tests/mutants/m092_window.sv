// =============================================================================
// m092_window.sv
// Clock ratio and configuration windows of the mutant 92 miter
// =============================================================================

// Runs on the miter's global clock, on which both clocks are free inputs.
// A register of the design samples its data in the step before its clock
// edge, so the strobes are sampled here in the same way. excluded rises in
// the step of the first excluded event and stays high.
module m092_window #(
  parameter COMMIT = 1,
  parameter FABRIC = 1
) (
  input  clk,
  input  hclk,
  input  rst_n,
  input  pkt_start,
  input  fft_tready,
  input  commit_write,
  input  fabric_reset_n,
  input  load,
  input  config_update,
  output excluded
);

  // Edges
  reg clk_q     = 1'b0;
  reg hclk_q    = 1'b0;
  reg start_q   = 1'b0;
  reg tready_q  = 1'b0;
  reg commit_q  = 1'b0;
  reg load_q    = 1'b0;
  reg update_q  = 1'b0;

  wire clk_edge  = clk & !clk_q;
  wire hclk_edge = hclk & !hclk_q;
  wire accepted  = clk_edge & start_q & tready_q;

  // Clock ratio of the functional mode: 893 ps against 2.5 ns puts 2 or 3
  // clk edges into every hclk period. The first period after the start is
  // held to the upper bound only.
  reg  [2:0] clk_since_hclk = 3'd0;
  reg        hclk_seen      = 1'b0;
  wire [3:0] clk_now        = clk_since_hclk + clk_edge;
  wire       ratio_fault    = (clk_now > 4'd3) | (hclk_edge & hclk_seen & (clk_now < 4'd2));

  // Commit window: 16 clk plus 8 hclk cycles from the start of the data
  // phase. An acceptance is excluded only when it falls within the first 16
  // clk edges or the first 7 hclk edges after that start, so it lies inside
  // the window at any clock periods.
  reg        window_open = 1'b0;
  reg  [4:0] window_clk  = 5'd0;
  reg  [3:0] window_hclk = 4'd0;
  wire [5:0] window_clk_now  = window_clk + clk_edge;
  wire [4:0] window_hclk_now = window_hclk + hclk_edge;
  wire       commit_edge     = hclk_edge & commit_q;
  wire       in_commit       = COMMIT & window_open & ((window_clk_now <= 6'd16) | (window_hclk_now <= 5'd7));

  // Fabric reset: the interface gives the defaults no arrival time, so an
  // acceptance is excluded from the fabric reset until the first transfer
  // loaded after it has been captured.
  localparam [1:0] FREE         = 2'd0;
  localparam [1:0] WAIT_LOAD    = 2'd1;
  localparam [1:0] WAIT_CAPTURE = 2'd2;

  reg  [1:0] fabric_state = FREE;
  wire       in_fabric    = FABRIC & ((fabric_state != FREE) | !fabric_reset_n);

  // A core reset holds rst_n low for at least 2 clk edges (the integration
  // notes, section 4.2, ask for 4). The sequencer's configuration follows the
  // held word in every reset cycle, so it differs for the first cycle of a
  // reset and agrees again from the second.
  reg        reset_q     = 1'b0;
  reg  [1:0] reset_edges = 2'd0;
  wire       reset_fault = clk_edge & reset_q & (reset_edges == 2'd1);

  reg  held = 1'b0;
  wire fault = ratio_fault | reset_fault | (accepted & (in_commit | in_fabric));

  assign excluded = held | fault;

  always @($global_clock) begin
    clk_q    <= clk;
    hclk_q   <= hclk;
    start_q  <= pkt_start;
    tready_q <= fft_tready;
    commit_q <= commit_write;
    load_q   <= load;
    update_q <= config_update;
    reset_q  <= rst_n;
    held     <= held | fault;

    // reset length
    if (clk_edge) begin
      if (reset_q) begin
        reset_edges <= 2'd0;
      end else if (reset_edges != 2'd2) begin
        reset_edges <= reset_edges + 2'd1;
      end
    end

    // ratio
    if (hclk_edge) begin
      clk_since_hclk <= 3'd0;
      hclk_seen      <= 1'b1;
    end else if (clk_now <= 4'd4) begin
      clk_since_hclk <= clk_now[2:0];
    end

    // commit window
    if (commit_edge) begin
      window_open <= 1'b1;
      window_clk  <= clk_now[2:0];
      window_hclk <= 4'd1;
    end else if (window_open) begin
      if (window_clk_now <= 6'd17) window_clk <= window_clk_now[4:0];
      if (window_hclk_now <= 5'd8) window_hclk <= window_hclk_now[3:0];
    end

    // fabric reset
    if (!fabric_reset_n) begin
      fabric_state <= WAIT_LOAD;
    end else if ((fabric_state == WAIT_LOAD) & hclk_edge & load_q) begin
      fabric_state <= WAIT_CAPTURE;
    end else if ((fabric_state == WAIT_CAPTURE) & clk_edge & update_q) begin
      fabric_state <= FREE;
    end
  end

endmodule
