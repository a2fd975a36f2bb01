// =============================================================================
// rca_decision.sv
// MCS mapping, subset choice and decision port
// =============================================================================

module rca_decision #(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic [rca_pkg::MCS_COUNT-1:0][15:0] thr1,
  input  logic [rca_pkg::MCS_COUNT-1:0][15:0] thr2,
  input  logic [7:0]                          margin,
  input  logic [7:0]                          wake_period,
  input  logic                                passes_active,
  input  logic                                cancel,
  input  logic                                lane_done,
  input  logic [LANES-1:0][21:0]              lane_sum1,
  input  logic [LANES-1:0][21:0]              lane_sum2,
  input  logic                                pass_write,
  input  logic                                store_complete,
  output logic                                last_pass_done,
  output logic                                deciding,
  output logic                                dec_valid,
  output logic [3:0]                          dec_chains,
  output logic [3:0]                          dec_mcs,
  output logic                                dec_streams,
  output logic                                dec_wake,
  output logic                                decided,
  output logic [3:0]                          last_chains,
  output logic [3:0]                          last_mcs,
  output logic                                last_streams,
  output logic                                last_wake,
  output logic [4:0]                          last_cause,
  output logic [15:0]                         decisions,
  output logic [15:0]                         forced,
  output logic [rca_pkg::SUBSETS-1:0][21:0]   hyp1,
  output logic [rca_pkg::SUBSETS-1:0][21:0]   hyp2
);

  import rca_pkg::*;

  localparam int PASSES = (SUBSETS + LANES - 1) / LANES;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic decision_clk;
  logic capture;
  logic map_busy;
  logic map_valid;
  logic scan_busy;
  logic enable;

  assign capture = lane_done & passes_active & !cancel;
  assign enable  = capture | map_busy | map_valid | scan_busy | deciding | decided
                 | last_pass_done | cancel | !reset_n;

  rca_clock_gate u_cg_decision (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  // ---------------------------------------------------------------------------
  // Pass-end snapshot
  // ---------------------------------------------------------------------------

  logic [3:0]               lane_pass;
  logic [SUBSETS-1:0][21:0] pending1;
  logic [SUBSETS-1:0][21:0] pending2;

  always_ff @(posedge decision_clk) begin
    if (!reset_n | cancel) begin
      lane_pass <= '0;
    end else if (capture) begin
      lane_pass <= (lane_pass == 4'(PASSES - 1)) ? 4'd0 : lane_pass + 4'd1;
    end
  end

  always_ff @(posedge decision_clk) begin
    if (capture) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int subset = 0; subset < SUBSETS; subset++) begin
          if (int'(lane_pass) * LANES + lane == subset) begin
            pending1[subset] <= lane_sum1[lane];
            pending2[subset] <= lane_sum2[lane];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MCS mapping, one subset per cycle
  // ---------------------------------------------------------------------------

  logic [3:0]           map_index;
  logic [3:0]           map_end;
  logic                 final_pass;
  logic [3:0]           map_subset;
  logic                 map_last;
  logic [MCS_COUNT-1:0] above1;
  logic [MCS_COUNT-1:0] above2;
  logic                 scan_start;

  always_ff @(posedge decision_clk) begin
    if (!reset_n | cancel) begin
      map_busy   <= 1'b0;
      map_valid  <= 1'b0;
      final_pass <= 1'b0;
    end else begin
      if (capture) begin
        map_busy   <= 1'b1;
        final_pass <= lane_pass == 4'(PASSES - 1);
      end else if (map_busy & (map_index == map_end)) begin
        map_busy <= 1'b0;
      end
      map_valid <= map_busy;
    end
  end

  always_ff @(posedge decision_clk) begin
    if (capture) begin
      map_index <= 4'(int'(lane_pass) * LANES);
      map_end   <= 4'((int'(lane_pass) + 1) * LANES > SUBSETS ? SUBSETS - 1
                                                              : (int'(lane_pass) + 1) * LANES - 1);
    end else if (map_busy) begin
      map_index <= map_index + 4'd1;
    end
  end

  logic [21:0] map_sum1;
  logic [21:0] map_sum2;

  always_comb begin
    map_sum1 = '0;
    map_sum2 = '0;
    for (int subset = 0; subset < SUBSETS; subset++) begin
      if (map_index == 4'(subset)) begin
        map_sum1 = pending1[subset];
        map_sum2 = pending2[subset];
      end
    end
  end

  always_ff @(posedge decision_clk) begin
    for (int mcs = 0; mcs < MCS_COUNT; mcs++) begin
      above1[mcs] <= {1'b0, map_sum1} >= {1'b0, thr1[mcs], 6'd0};
      above2[mcs] <= {1'b0, map_sum2} >= {thr2[mcs], 7'd0};
    end
    map_subset <= map_index;
    map_last   <= final_pass & (map_index == map_end);
  end

  // ---------------------------------------------------------------------------
  // Subset rates
  // ---------------------------------------------------------------------------

  logic [SUBSETS-1:0][7:0] subset_rate;
  logic [SUBSETS-1:0][3:0] subset_mcs;
  logic [SUBSETS-1:0]      subset_streams;
  logic [7:0]              best_rate_all;
  logic [3:0]              mcs1;
  logic [3:0]              mcs2;
  logic [7:0]              rate1;
  logic [7:0]              rate2;

  always_comb begin
    mcs1  = 4'd0;
    mcs2  = 4'd0;
    rate1 = 8'd0;
    rate2 = 8'd0;
    for (int mcs = 0; mcs < MCS_COUNT; mcs++) begin
      if (above1[mcs]) begin
        mcs1  = 4'(mcs);
        rate1 = {1'b0, mcs_rate(4'(mcs))};
      end
      if (above2[mcs]) begin
        mcs2  = 4'(mcs);
        rate2 = {mcs_rate(4'(mcs)), 1'b0};
      end
    end
  end

  always_ff @(posedge decision_clk) begin
    for (int subset = 0; subset < SUBSETS; subset++) begin
      if (map_valid & (map_subset == 4'(subset))) begin
        if (rate2 > rate1) begin
          subset_rate[subset]    <= rate2;
          subset_mcs[subset]     <= mcs2;
          subset_streams[subset] <= 1'b1;
        end else begin
          subset_rate[subset]    <= rate1;
          subset_mcs[subset]     <= mcs1;
          subset_streams[subset] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge decision_clk) begin
    if (capture & (lane_pass == 4'd0)) begin
      best_rate_all <= 8'd0;
    end else if (map_valid) begin
      if ((rate2 > rate1 ? rate2 : rate1) > best_rate_all) begin
        best_rate_all <= rate2 > rate1 ? rate2 : rate1;
      end
    end
  end

  assign scan_start = map_valid & map_last;

  always_ff @(posedge decision_clk) begin
    if (!reset_n) begin
      last_pass_done <= 1'b0;
    end else begin
      last_pass_done <= capture & (lane_pass == 4'(PASSES - 1));
    end
  end

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------

  // Subsets are scanned in index order, which never lowers the chain count,
  // so a later candidate wins only on rate and then on streams.
  logic [3:0] scan_index;
  logic       best_valid;
  logic [3:0] best_index;
  logic [7:0] best_rate;
  logic       best_streams;
  logic [3:0] best_mcs;
  logic [7:0] scan_rate;
  logic       scan_streams;
  logic       candidate;
  logic       better;

  function automatic logic [2:0] chain_count(input logic [3:0] subset);
    chain_count = (subset < 4'd6) ? 3'd2 : (subset < 4'd10) ? 3'd3 : 3'd4;
  endfunction

  always_comb begin
    scan_rate    = '0;
    scan_streams = 1'b0;
    best_mcs     = '0;
    for (int subset = 0; subset < SUBSETS; subset++) begin
      if (scan_index == 4'(subset)) begin
        scan_rate    = subset_rate[subset];
        scan_streams = subset_streams[subset];
      end
      if (best_index == 4'(subset)) begin
        best_mcs = subset_mcs[subset];
      end
    end
  end

  assign candidate    = (scan_rate != 8'd0)
                      & ({1'b0, scan_rate} + {1'b0, margin} >= {1'b0, best_rate_all});
  assign better       = candidate
                      & (!best_valid
                         | ((chain_count(scan_index) == chain_count(best_index))
                            & ((scan_rate > best_rate)
                               | ((scan_rate == best_rate) & !scan_streams & best_streams))));

  always_ff @(posedge decision_clk) begin
    if (!reset_n | cancel) begin
      scan_busy <= 1'b0;
      deciding  <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_busy <= 1'b1;
      end else if (scan_busy & (scan_index == 4'(SUBSETS - 1))) begin
        scan_busy <= 1'b0;
      end
      deciding <= scan_busy & (scan_index == 4'(SUBSETS - 1));
    end
  end

  always_ff @(posedge decision_clk) begin
    if (scan_start) begin
      scan_index <= 4'd0;
      best_valid <= 1'b0;
    end else if (scan_busy) begin
      scan_index <= scan_index + 4'd1;
      if (better) begin
        best_valid   <= 1'b1;
        best_index   <= scan_index;
        best_rate    <= scan_rate;
        best_streams <= scan_streams;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forced wake and decision port
  // ---------------------------------------------------------------------------

  logic       first;
  logic [7:0] packet_count;
  logic       expired;
  logic       wake;
  logic [4:0] cause;
  logic [3:0] chains;

  assign expired = (wake_period != 8'd0)
                 & ({1'b0, packet_count} + 9'd1 >= {1'b0, wake_period});
  assign cause   = {best_rate_all == 8'd0, !store_complete, pass_write, expired, first};
  assign wake    = first | expired | pass_write | !store_complete | (best_rate_all == 8'd0);
  assign chains  = wake ? 4'b1111 : subset_mask(best_index);

  logic [3:0] decided_mcs;
  logic       decided_streams;

  assign decided_mcs     = wake ? subset_mcs[SUBSETS-1] : best_mcs;
  assign decided_streams = wake ? subset_streams[SUBSETS-1] : best_streams;

  always_ff @(posedge decision_clk) begin
    if (!reset_n) begin
      first        <= 1'b1;
      packet_count <= '0;
      decisions    <= '0;
      forced       <= '0;
    end else if (deciding) begin
      first        <= 1'b0;
      packet_count <= (chains == 4'b1111) ? 8'd0
                    : (packet_count == 8'd255) ? 8'd255 : packet_count + 8'd1;
      decisions    <= decisions + 16'd1;
      forced       <= forced + 16'(wake);
    end
  end

  // The port flops drive only the ports. Their twins feed the records, the
  // clock gate and the status word, so no other load slows the outputs.
  always_ff @(posedge decision_clk) begin
    if (!reset_n) begin
      dec_valid     <= 1'b0;
      dec_chains    <= '0;
      dec_mcs       <= '0;
      dec_streams   <= 1'b0;
      dec_wake      <= 1'b0;
      decided       <= 1'b0;
      last_chains   <= '0;
      last_mcs      <= '0;
      last_streams  <= 1'b0;
      last_wake     <= 1'b0;
      last_cause    <= '0;
    end else begin
      dec_valid <= deciding;
      decided   <= deciding;
      if (deciding) begin
        dec_chains    <= chains;
        dec_mcs       <= decided_mcs;
        dec_streams   <= decided_streams;
        dec_wake      <= wake;
        last_chains   <= chains;
        last_mcs      <= decided_mcs;
        last_streams  <= decided_streams;
        last_wake     <= wake;
        last_cause    <= cause;
      end
    end
  end

  always_ff @(posedge decision_clk) begin
    if (!reset_n) begin
      hyp1 <= '0;
      hyp2 <= '0;
    end else if (deciding) begin
      hyp1 <= pending1;
      hyp2 <= pending2;
    end
  end

endmodule
