// =============================================================================
// rca_lane.sv
// Hypothesis lane, one chain subset per pass
// =============================================================================

module rca_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         bcast_valid,
  input  logic         bcast_first,
  input  logic         bcast_last,
  input  logic [3:0]   bcast_pass,
  input  logic [255:0] bcast_data,
  input  logic [2:0]   bcast_exponent,
  input  logic [10:0]  rate_cap,
  output logic         sum_done,
  output logic [21:0]  sum1,
  output logic [21:0]  sum2
);

  import rca_pkg::*;

  localparam int DEPTH = 9;

  function automatic int lane_subset(input logic [3:0] pass);
    lane_subset = int'(pass) * LANES + LANE;
  endfunction

  function automatic logic has_subset(input logic [3:0] pass);
    has_subset = lane_subset(pass) < SUBSETS;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic             lane_clk;
  logic             take;
  logic             enable;
  logic [DEPTH-1:0] valid_pipe;

  assign take   = bcast_valid & has_subset(bcast_pass);
  assign enable = take | (|valid_pipe) | sum_done | !reset_n;

  rca_clock_gate u_cg_lane (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] first_pipe;
  logic [DEPTH-1:0] last_pipe;
  logic [3:0]       pass_q;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], take};
    end
  end

  always_ff @(posedge lane_clk) begin
    first_pipe <= {first_pipe[DEPTH-2:0], bcast_first};
    last_pipe  <= {last_pipe[DEPTH-2:0], bcast_last};
    pass_q     <= bcast_pass;
  end

  // ---------------------------------------------------------------------------
  // Stage 0: input register
  // ---------------------------------------------------------------------------

  logic [255:0] gram_q;
  logic [2:0]   exponent_q0;

  always_ff @(posedge lane_clk) begin
    gram_q      <= bcast_data;
    exponent_q0 <= bcast_exponent;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: subset sums
  // ---------------------------------------------------------------------------

  logic [3:0]         mask;
  logic [17:0]        a_sum;
  logic [17:0]        b_sum;
  logic signed [17:0] c_sum;
  logic signed [17:0] d_sum;
  logic [17:0]        a_q;
  logic [17:0]        b_q;
  logic signed [17:0] c_q;
  logic signed [17:0] d_q;
  logic [2:0]         exponent_q1;

  assign mask = has_subset(pass_q) ? subset_mask(4'(lane_subset(pass_q))) : 4'b0000;

  always_comb begin
    a_sum = '0;
    b_sum = '0;
    c_sum = '0;
    d_sum = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mask[chain]) begin
        a_sum = a_sum + 18'(gram_q[64*chain+48 +: 16]);
        b_sum = b_sum + 18'(gram_q[64*chain+32 +: 16]);
        c_sum = c_sum + 18'(signed'(gram_q[64*chain+16 +: 16]));
        d_sum = d_sum + 18'(signed'(gram_q[64*chain +: 16]));
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    a_q <= a_sum;
    b_q <= b_sum;
    c_q <= c_sum;
    d_q <= d_sum;
    exponent_q1 <= exponent_q0;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: partial products
  // ---------------------------------------------------------------------------

  // The 18-bit products are split at bit 9 and summed in stage 3.
  logic [26:0]        ab_low;
  logic [26:0]        ab_high;
  logic signed [27:0] cc_low;
  logic signed [26:0] cc_high;
  logic signed [27:0] dd_low;
  logic signed [26:0] dd_high;
  logic [18:0]        ab_sum_q2;
  logic [2:0]         exponent_q2;

  always_ff @(posedge lane_clk) begin
    ab_low    <= a_q[8:0] * b_q;
    ab_high   <= a_q[17:9] * b_q;
    cc_low    <= c_q * signed'({1'b0, c_q[8:0]});
    cc_high   <= c_q * signed'(c_q[17:9]);
    dd_low    <= d_q * signed'({1'b0, d_q[8:0]});
    dd_high   <= d_q * signed'(d_q[17:9]);
    ab_sum_q2   <= 19'(a_q) + 19'(b_q);
    exponent_q2 <= exponent_q1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: A B - C^2 - D^2
  // ---------------------------------------------------------------------------

  logic signed [37:0] cross_q;
  logic [18:0]        ab_sum_q3;
  logic [2:0]         exponent_q3;

  always_ff @(posedge lane_clk) begin
    cross_q   <= (38'(ab_high) << 9) + 38'(ab_low)
               - (38'(cc_high) << 9) - 38'(cc_low)
               - (38'(dd_high) << 9) - 38'(dd_low);
    ab_sum_q3   <= ab_sum_q2;
    exponent_q3 <= exponent_q2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: determinant
  // ---------------------------------------------------------------------------

  // Rounded Gram terms can leave a rank-one channel slightly negative, so
  // the cross term is clamped at zero. With E at most 5 the determinant
  // stays below 2^46 + 2^25, so it is kept whole in 47 bits, and its log
  // is taken without saturation.
  logic [36:0] cross_clamped;
  logic [47:0] det_full;
  logic [46:0] det_q;

  assign cross_clamped = cross_q[37] ? 37'd0 : cross_q[36:0];
  assign det_full      = 48'd1 + (48'(ab_sum_q3) << exponent_q3)
                       + (48'(cross_clamped) << {exponent_q3, 1'b0});

  always_ff @(posedge lane_clk) begin
    det_q <= det_full[46:0];
  end

  // ---------------------------------------------------------------------------
  // Stages 2 to 7: log2 lookups
  // ---------------------------------------------------------------------------

  logic [22:0]      scaled_a;
  logic [22:0]      scaled_b;
  logic [10:0]      log_a;
  logic [10:0]      log_b;
  logic [11:0]      log_det;
  logic [2:0][10:0] log_a_pipe;
  logic [2:0][10:0] log_b_pipe;

  // 1 + 2^E A and 1 + 2^E B stay below 2^23 and det below 2^47, so no log
  // saturates, and each rate below is a difference of two whole logs.
  assign scaled_a = 23'd1 + (23'(a_q) << exponent_q1);
  assign scaled_b = 23'd1 + (23'(b_q) << exponent_q1);

  rca_log2 #(.WIDTH(23)) u_log_a (
    .clk    (lane_clk),
    .value  (scaled_a),
    .result (log_a)
  );

  rca_log2 #(.WIDTH(23)) u_log_b (
    .clk    (lane_clk),
    .value  (scaled_b),
    .result (log_b)
  );

  rca_log2 #(.WIDTH(47), .RESULT(12)) u_log_det (
    .clk    (lane_clk),
    .value  (det_q),
    .result (log_det)
  );

  always_ff @(posedge lane_clk) begin
    log_a_pipe <= {log_a_pipe[1:0], log_a};
    log_b_pipe <= {log_b_pipe[1:0], log_b};
  end

  // ---------------------------------------------------------------------------
  // Stage 8: capped rates
  // ---------------------------------------------------------------------------

  logic [10:0]        log_a_aligned;
  logic [10:0]        log_b_aligned;
  logic signed [12:0] stream_a;
  logic signed [12:0] stream_b;
  logic [10:0]        rate1_q;
  logic [10:0]        rate2a_q;
  logic [10:0]        rate2b_q;

  assign log_a_aligned = log_a_pipe[2];
  assign log_b_aligned = log_b_pipe[2];
  assign stream_a      = signed'({1'b0, log_det}) - signed'({2'b0, log_b_aligned});
  assign stream_b      = signed'({1'b0, log_det}) - signed'({2'b0, log_a_aligned});

  always_ff @(posedge lane_clk) begin
    rate1_q <= (log_a_aligned > rate_cap) ? rate_cap : log_a_aligned;
    if (stream_a[12]) begin
      rate2a_q <= 11'd0;
    end else begin
      rate2a_q <= (stream_a[11:0] > {1'b0, rate_cap}) ? rate_cap : stream_a[10:0];
    end
    if (stream_b[12]) begin
      rate2b_q <= 11'd0;
    end else begin
      rate2b_q <= (stream_b[11:0] > {1'b0, rate_cap}) ? rate_cap : stream_b[10:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 9: accumulators
  // ---------------------------------------------------------------------------

  logic [11:0] rate2;

  assign rate2 = 12'(rate2a_q) + 12'(rate2b_q);

  always_ff @(posedge lane_clk) begin
    if (valid_pipe[DEPTH-1]) begin
      sum1 <= (first_pipe[DEPTH-1] ? 22'd0 : sum1) + 22'(rate1_q);
      sum2 <= (first_pipe[DEPTH-1] ? 22'd0 : sum2) + 22'(rate2);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= valid_pipe[DEPTH-1] & last_pipe[DEPTH-1];
    end
  end

endmodule
