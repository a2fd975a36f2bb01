// =============================================================================
// rca_gram.sv
// Gram front end and broadcast register
// =============================================================================

module rca_gram #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         passes_start,
  input  logic         passes_stop,
  input  logic [255:0] factors,
  output logic         read_request,
  output logic [9:0]   read_group,
  input  logic         read_issued,
  input  logic [127:0] read_data,
  output logic         bcast_valid,
  output logic         bcast_first,
  output logic         bcast_last,
  output logic [3:0]   bcast_pass,
  output logic [255:0] bcast_data,
  output logic [2:0]   bcast_exponent
);

  import rca_pkg::*;

  localparam int PASSES = (SUBSETS + LANES - 1) / LANES;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic       gram_clk;
  logic       running;
  logic       issue_q;
  logic [3:0] valid_pipe;
  logic       enable;

  assign enable = running | passes_start | issue_q | (|valid_pipe) | bcast_valid | !reset_n;

  rca_clock_gate u_cg_gram (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gram_clk)
  );

  // ---------------------------------------------------------------------------
  // Pass and tone-group counters
  // ---------------------------------------------------------------------------

  logic [3:0] pass;

  assign read_request = running;

  always_ff @(posedge gram_clk) begin
    if (!reset_n) begin
      running    <= 1'b0;
      pass       <= '0;
      read_group <= '0;
    end else if (passes_stop) begin
      running <= 1'b0;
    end else if (passes_start) begin
      running    <= 1'b1;
      pass       <= '0;
      read_group <= '0;
    end else if (read_issued) begin
      read_group <= read_group + 10'd1;
      if (read_group == 10'd1023) begin
        pass <= pass + 4'd1;
        if (pass == 4'(PASSES - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tags of the issued read
  // ---------------------------------------------------------------------------

  logic [9:0]      issue_group;
  logic [3:0]      issue_pass;
  logic [3:0][9:0] group_pipe;
  logic [3:0][3:0] pass_pipe;

  always_ff @(posedge gram_clk) begin
    if (!reset_n) begin
      issue_q    <= 1'b0;
      valid_pipe <= '0;
    end else begin
      issue_q    <= read_issued;
      valid_pipe <= {valid_pipe[2:0], issue_q};
    end
  end

  always_ff @(posedge gram_clk) begin
    issue_group <= read_group;
    issue_pass  <= pass;
    group_pipe  <= {group_pipe[2:0], issue_group};
    pass_pipe   <= {pass_pipe[2:0], issue_pass};
  end

  // ---------------------------------------------------------------------------
  // Stage 1: store word register
  // ---------------------------------------------------------------------------

  logic [127:0] channel_q;

  always_ff @(posedge gram_clk) begin
    channel_q <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: raw terms and factor decode
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0][15:0]        t11_q;
  logic [CHAINS-1:0][15:0]        t22_q;
  logic signed [CHAINS-1:0][16:0] tre_q;
  logic signed [CHAINS-1:0][16:0] tim_q;
  logic [CHAINS-1:0][7:0]         scale_q;
  logic [CHAINS-1:0][3:0]         shift_base_q;

  always_ff @(posedge gram_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic signed [7:0] h1i;
      logic signed [7:0] h1q;
      logic signed [7:0] h2i;
      logic signed [7:0] h2q;
      logic [7:0]        code;
      logic [7:0]        offset;

      h1i = channel_q[32*chain+24 +: 8];
      h1q = channel_q[32*chain+16 +: 8];
      h2i = channel_q[32*chain+8 +: 8];
      h2q = channel_q[32*chain +: 8];

      t11_q[chain] <= 16'(h1i * h1i + h1q * h1q);
      t22_q[chain] <= 16'(h2i * h2i + h2q * h2q);
      tre_q[chain] <= 17'(h1i * h2i) + 17'(h1q * h2q);
      tim_q[chain] <= 17'(h1i * h2q) - 17'(h1q * h2i);

      // Code F = 0 zeroes the mantissa, so every term of the chain is zero.
      // Otherwise F - 1 = 16 (q + 4) + r and the total shift is b = 7 - q.
      code   = factors[64*chain+8*group_pipe[0][9:7] +: 8];
      offset = code - 8'd1;
      scale_q[chain]      <= (code == 8'd0) ? 8'd0 : mantissa(offset[3:0]);
      shift_base_q[chain] <= 4'd10 - offset[7:4];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: scaled terms
  // ---------------------------------------------------------------------------

  logic signed [CHAINS-1:0][3:0][23:0] product_q;
  logic [CHAINS-1:0][3:0]              shift_base_q3;

  always_ff @(posedge gram_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic signed [8:0] scale;

      scale = signed'({1'b0, scale_q[chain]});
      product_q[chain][0] <= 24'(signed'({1'b0, t11_q[chain]}) * scale);
      product_q[chain][1] <= 24'(signed'({1'b0, t22_q[chain]}) * scale);
      product_q[chain][2] <= 24'(signed'(tre_q[chain]) * scale);
      product_q[chain][3] <= 24'(signed'(tim_q[chain]) * scale);
      shift_base_q3[chain] <= shift_base_q[chain];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: shift by b - 1 and choose the tone group's exponent
  // ---------------------------------------------------------------------------

  // A term q = p >> (b - 1 + E) rounds to g = (q + 1) >> 1, so the fit of
  // g in 16 bits is a test on q alone.
  function automatic logic fits_unsigned(input logic signed [22:0] value, input int shift);
    logic signed [22:0] shifted;
    shifted = value >>> shift;
    fits_unsigned = shifted <= 23'sd131070;
  endfunction

  function automatic logic fits_signed(input logic signed [22:0] value, input int shift);
    logic signed [22:0] shifted;
    shifted = value >>> shift;
    fits_signed = (shifted <= 23'sd65534) && (shifted >= -23'sd65537);
  endfunction

  logic signed [CHAINS-1:0][3:0][22:0] coarse;
  logic [4:0]                          fit;
  logic signed [CHAINS-1:0][3:0][22:0] coarse_q;
  logic [2:0]                          exponent_q;

  // Fit is monotone in the shift, so the smallest exponent at which every
  // chain fits is the largest of the chains' own smallest shifts.
  always_comb begin
    fit = '1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int term = 0; term < 4; term++) begin
        coarse[chain][term] = 23'(signed'(product_q[chain][term]) >>> shift_base_q3[chain]);
      end
      for (int shift = 0; shift < 5; shift++) begin
        fit[shift] = fit[shift]
                   & fits_unsigned(coarse[chain][0], shift) & fits_unsigned(coarse[chain][1], shift)
                   & fits_signed(coarse[chain][2], shift) & fits_signed(coarse[chain][3], shift);
      end
    end
  end

  // An exponent of 5 always fits
  always_ff @(posedge gram_clk) begin
    coarse_q <= coarse;
    if (fit[0]) begin
      exponent_q <= 3'd0;
    end else if (fit[1]) begin
      exponent_q <= 3'd1;
    end else if (fit[2]) begin
      exponent_q <= 3'd2;
    end else if (fit[3]) begin
      exponent_q <= 3'd3;
    end else if (fit[4]) begin
      exponent_q <= 3'd4;
    end else begin
      exponent_q <= 3'd5;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: rounding and broadcast register
  // ---------------------------------------------------------------------------

  always_ff @(posedge gram_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int term = 0; term < 4; term++) begin
        logic signed [17:0] fine;

        fine = 18'(signed'(coarse_q[chain][term]) >>> exponent_q);
        bcast_data[64*chain+48-16*term +: 16] <= 16'((fine + 18'sd1) >>> 1);
      end
    end
    bcast_exponent <= exponent_q;
  end

  always_ff @(posedge gram_clk) begin
    if (!reset_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= valid_pipe[3];
    end
  end

  always_ff @(posedge gram_clk) begin
    bcast_first <= group_pipe[3] == 10'd0;
    bcast_last  <= group_pipe[3] == 10'd1023;
    bcast_pass  <= pass_pipe[3];
  end

endmodule
