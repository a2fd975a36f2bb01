// =============================================================================
// rca.sv
// Receive chain-count adaptation engine, top level
// =============================================================================

module rca #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  input  logic        fft_tvalid,
  output logic        fft_tready,
  input  logic [95:0] fft_tdata,
  input  logic        fft_tlast,

  input  logic       pkt_start,
  input  logic [3:0] pkt_chains,
  input  logic       pkt_abort,

  input  logic         store_wr_valid,
  input  logic [9:0]   store_wr_addr,
  input  logic [127:0] store_wr_data,
  output logic         store_ready,

  output logic       dec_valid,
  output logic [3:0] dec_chains,
  output logic [3:0] dec_mcs,
  output logic       dec_streams,
  output logic       dec_wake,

  input  logic        hsel,
  input  logic [9:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import rca_pkg::*;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic fabric_reset_n;

  rca_reset_sync u_clk_reset (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .reset_n     (core_reset_n)
  );

  rca_reset_sync u_hclk_reset (
    .clk         (hclk),
    .raw_reset_n (hresetn),
    .reset_n     (fabric_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Estimator
  // ---------------------------------------------------------------------------

  logic         tready_next;
  logic         start_valid;
  logic         abort_valid;
  logic         beat_valid;
  logic         beat_last;
  logic [3:0]   start_chains;
  logic         beat_in_packet;
  logic [9:0]   beat_index;
  logic [3:0]   packet_chains;
  logic         estimates_ready;
  logic         commit;
  logic         decided;
  logic         refresh_start;
  logic [255:0] factors;
  config_t      config_held;
  config_t      config_active;

  rca_estimator u_estimator (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .fft_tvalid      (fft_tvalid),
    .fft_tdata       (fft_tdata),
    .fft_tlast       (fft_tlast),
    .pkt_start       (pkt_start),
    .pkt_chains      (pkt_chains),
    .pkt_abort       (pkt_abort),
    .fft_tready      (fft_tready),
    .tready_next     (tready_next),
    .start_valid     (start_valid),
    .abort_valid     (abort_valid),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .start_chains    (start_chains),
    .beat_in_packet  (beat_in_packet),
    .beat_index      (beat_index),
    .packet_chains   (packet_chains),
    .meas_thr        (config_active.meas_thr),
    .estimates_ready (estimates_ready),
    .commit          (commit),
    .decided         (decided),
    .refresh_start   (refresh_start),
    .factors         (factors)
  );

  // ---------------------------------------------------------------------------
  // Channel store
  // ---------------------------------------------------------------------------

  logic         core_ready;
  logic         read_request;
  logic [9:0]   read_group;
  logic         read_issued;
  logic [127:0] read_data;
  logic         write_accepted;
  logic         stall;
  logic         store_complete;
  logic         passes_start;

  rca_store u_store (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .store_wr_valid (store_wr_valid),
    .store_wr_addr  (store_wr_addr),
    .store_wr_data  (store_wr_data),
    .store_ready    (store_ready),
    .passes_start   (passes_start),
    .read_request   (read_request),
    .read_group     (read_group),
    .read_issued    (read_issued),
    .read_data      (read_data),
    .write_accepted (write_accepted),
    .refresh_start  (refresh_start),
    .stall          (stall),
    .complete       (store_complete)
  );

  // ---------------------------------------------------------------------------
  // Gram front end
  // ---------------------------------------------------------------------------

  logic         abandon;
  logic         bcast_valid;
  logic         bcast_first;
  logic         bcast_last;
  logic [3:0]   bcast_pass;
  logic [255:0] bcast_data;
  logic [2:0]   bcast_exponent;

  rca_gram #(.LANES(LANES)) u_gram (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .passes_start   (passes_start),
    .passes_stop    (abandon),
    .factors        (factors),
    .read_request   (read_request),
    .read_group     (read_group),
    .read_issued    (read_issued),
    .read_data      (read_data),
    .bcast_valid    (bcast_valid),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_pass     (bcast_pass),
    .bcast_data     (bcast_data),
    .bcast_exponent (bcast_exponent)
  );

  // ---------------------------------------------------------------------------
  // Hypothesis lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       lane_done;
  logic [LANES-1:0][21:0] lane_sum1;
  logic [LANES-1:0][21:0] lane_sum2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rca_lane #(.LANE(lane), .LANES(LANES)) u_lane (
      .clk            (clk),
      .reset_n        (core_reset_n),
      .scan_en        (scan_en),
      .bcast_valid    (bcast_valid),
      .bcast_first    (bcast_first),
      .bcast_last     (bcast_last),
      .bcast_pass     (bcast_pass),
      .bcast_data     (bcast_data),
      .bcast_exponent (bcast_exponent),
      .rate_cap       (config_active.rate_cap),
      .sum_done       (lane_done[lane]),
      .sum1           (lane_sum1[lane]),
      .sum2           (lane_sum2[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic                     passes_active;
  logic                     pass_write;
  logic                     last_pass_done;
  logic                     deciding;
  logic [3:0]               last_chains;
  logic [3:0]               last_mcs;
  logic                     last_streams;
  logic                     last_wake;
  logic [4:0]               last_cause;
  logic [15:0]              decisions;
  logic [15:0]              forced;
  logic [SUBSETS-1:0][21:0] hyp1;
  logic [SUBSETS-1:0][21:0] hyp2;

  // Every lane sits at the same depth, and lane 0 has a subset in every
  // pass, so its done flag stands for all lanes.
  rca_decision #(.LANES(LANES)) u_decision (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .thr1           (config_active.thr1),
    .thr2           (config_active.thr2),
    .margin         (config_active.margin),
    .wake_period    (config_active.wake_period),
    .passes_active  (passes_active),
    .cancel         (abandon),
    .lane_done      (lane_done[0]),
    .lane_sum1      (lane_sum1),
    .lane_sum2      (lane_sum2),
    .pass_write     (pass_write),
    .store_complete (store_complete),
    .last_pass_done (last_pass_done),
    .deciding       (deciding),
    .dec_valid      (dec_valid),
    .dec_chains     (dec_chains),
    .dec_mcs        (dec_mcs),
    .dec_streams    (dec_streams),
    .dec_wake       (dec_wake),
    .decided        (decided),
    .last_chains    (last_chains),
    .last_mcs       (last_mcs),
    .last_streams   (last_streams),
    .last_wake      (last_wake),
    .last_cause     (last_cause),
    .decisions      (decisions),
    .forced         (forced),
    .hyp1           (hyp1),
    .hyp2           (hyp2)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic        config_update;
  logic [15:0] abandoned;
  logic [15:0] stray;
  logic [15:0] framing;
  logic [15:0] pass_writes;
  logic [15:0] stalls;

  rca_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .start_valid     (start_valid),
    .abort_valid     (abort_valid),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .start_chains    (start_chains),
    .beat_in_packet  (beat_in_packet),
    .beat_index      (beat_index),
    .tready_next     (tready_next),
    .packet_chains   (packet_chains),
    .estimates_ready (estimates_ready),
    .commit          (commit),
    .config_update   (config_update),
    .config_held     (config_held),
    .config_active   (config_active),
    .core_ready      (core_ready),
    .passes_start    (passes_start),
    .passes_active   (passes_active),
    .abandon         (abandon),
    .write_accepted  (write_accepted),
    .stall           (stall),
    .last_pass_done  (last_pass_done),
    .deciding        (deciding),
    .pass_write      (pass_write),
    .abandoned       (abandoned),
    .stray           (stray),
    .framing         (framing),
    .pass_writes     (pass_writes),
    .stalls          (stalls)
  );

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  config_t config_regs;
  logic    config_send;
  logic    config_ready;
  logic    config_busy;
  logic    core_ready_sync;
  status_t status_core;
  status_t status_fabric;
  logic    status_update;

  assign status_core.wake_cause   = last_cause;
  assign status_core.hyp2         = hyp2;
  assign status_core.hyp1         = hyp1;
  assign status_core.framing      = framing;
  assign status_core.stray        = stray;
  assign status_core.stalls       = stalls;
  assign status_core.pass_writes  = pass_writes;
  assign status_core.forced       = forced;
  assign status_core.abandoned    = abandoned;
  assign status_core.decisions    = decisions;
  assign status_core.last_wake    = last_wake;
  assign status_core.last_streams = last_streams;
  assign status_core.last_mcs     = last_mcs;
  assign status_core.last_chains  = last_chains;

  rca_handshake #(.WIDTH(CONFIG_WIDTH), .CLEAR(1'b0), .SETTLE(6)) u_cfg_xfer (
    .src_clk     (hclk),
    .src_reset_n (fabric_reset_n),
    .src_send    (config_send),
    .src_data    (config_regs),
    .src_ready   (config_ready),
    .src_busy    (config_busy),
    .dst_clk     (clk),
    .dst_reset_n (core_reset_n),
    .scan_en     (scan_en),
    .dst_update  (config_update),
    .dst_data    (config_held)
  );

  rca_handshake #(.WIDTH(STATUS_WIDTH), .CLEAR(1'b1), .SETTLE(16)) u_stat_xfer (
    .src_clk     (clk),
    .src_reset_n (core_reset_n),
    .src_send    (1'b1),
    .src_data    (status_core),
    .src_ready   (),
    .src_busy    (),
    .dst_clk     (hclk),
    .dst_reset_n (fabric_reset_n),
    .scan_en     (scan_en),
    .dst_update  (status_update),
    .dst_data    (status_fabric)
  );

  rca_sync u_ready_sync (
    .clk      (hclk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  rca_ahb u_ahb (
    .hclk          (hclk),
    .reset_n       (fabric_reset_n),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .config_regs   (config_regs),
    .config_send   (config_send),
    .config_ready  (config_ready),
    .config_busy   (config_busy),
    .core_ready    (core_ready_sync),
    .status_update (status_update),
    .status        (status_fabric)
  );

endmodule
