// =============================================================================
// rca_log2.sv
// Unsigned log2 in Q5.6, three stages
// =============================================================================

// RESULT bits of result, saturated at 2^RESULT - 1. With WIDTH up to 32 an
// 11-bit result saturates at 2,047 from 2^32 - 2^25 on; a 12-bit result
// never saturates for WIDTH up to 63.
module rca_log2 #(
  parameter int WIDTH  = 32,
  parameter int RESULT = 11
) (
  input  logic              clk,
  input  logic [WIDTH-1:0]  value,
  output logic [RESULT-1:0] result
);

  import rca_pkg::*;

  // ---------------------------------------------------------------------------
  // Stage 1: leading one
  // ---------------------------------------------------------------------------

  logic [5:0]       lead;
  logic [WIDTH-1:0] value_q;
  logic [5:0]       lead_q;

  always_comb begin
    lead = 6'd0;
    for (int i = 1; i < WIDTH; i++) begin
      if (value[i]) begin
        lead = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_q <= value;
    lead_q  <= lead;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: six fraction bits and the rounding bit below the leading one
  // ---------------------------------------------------------------------------

  logic [WIDTH+6:0] extended;
  logic [6:0]       fraction_q;
  logic [5:0]       exponent_q;

  assign extended = {value_q, 7'b0};

  always_ff @(posedge clk) begin
    fraction_q <= 7'(extended >> lead_q);
    exponent_q <= lead_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: table, exponent and saturation
  // ---------------------------------------------------------------------------

  localparam logic [12:0] LIMIT = 13'((1 << RESULT) - 1);

  logic [6:0]  index;
  logic [12:0] sum;

  // A rounded fraction of 64 reads table entry 64, which carries into the
  // exponent through the sum.
  assign index = {1'b0, fraction_q[6:1]} + {6'b0, fraction_q[0]};
  assign sum   = {1'b0, exponent_q, 6'b0} + {6'b0, log2_table(index)};

  always_ff @(posedge clk) begin
    result <= (sum > LIMIT) ? RESULT'(LIMIT) : sum[RESULT-1:0];
  end

endmodule
