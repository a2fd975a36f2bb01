// =============================================================================
// rca_pkg.sv
// Shared constants, tables and types
// =============================================================================

package rca_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int CHAINS      = 4;
  localparam int SUBCHANNELS = 8;
  localparam int RECORDS     = CHAINS * SUBCHANNELS;
  localparam int SUBSETS     = 11;
  localparam int MCS_COUNT   = 14;

  // Record kinds
  localparam logic [1:0] KIND_NONE     = 2'd0;
  localparam logic [1:0] KIND_MEASURED = 2'd1;
  localparam logic [1:0] KIND_FADED    = 2'd2;

  // ---------------------------------------------------------------------------
  // Configuration and status words
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [MCS_COUNT-1:0][15:0] thr2;
    logic [MCS_COUNT-1:0][15:0] thr1;
    logic [7:0]                 wake_period;
    logic [7:0]                 margin;
    logic [10:0]                rate_cap;
    logic [11:0]                meas_thr;
  } config_t;

  typedef struct packed {
    logic [4:0]               wake_cause;
    logic [SUBSETS-1:0][21:0] hyp2;
    logic [SUBSETS-1:0][21:0] hyp1;
    logic [15:0]              framing;
    logic [15:0]              stray;
    logic [15:0]              stalls;
    logic [15:0]              pass_writes;
    logic [15:0]              forced;
    logic [15:0]              abandoned;
    logic [15:0]              decisions;
    logic                     last_wake;
    logic                     last_streams;
    logic [3:0]               last_mcs;
    logic [3:0]               last_chains;
  } status_t;

  // 2 x 14 x 16 threshold bits + 8 + 8 + 11 + 12
  localparam int CONFIG_WIDTH = 487;

  // 5 cause bits + 2 x 11 x 22 sum bits + 7 x 16 counter bits + 1 + 1 + 4 + 4
  localparam int STATUS_WIDTH = 611;

  // Register defaults
  localparam logic [11:0] MEAS_DEFAULT        = 12'h040;
  localparam logic [10:0] CAP_DEFAULT         = 11'h300;
  localparam logic [7:0]  MARGIN_DEFAULT      = 8'd12;
  localparam logic [7:0]  WAKE_PERIOD_DEFAULT = 8'd16;

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  // T[f] = floor(64 log2(1 + f/64) + 1/2) for f = 0 to 64. Entry 64 is the
  // carry case of rounding, 64 log2(2) = 64.
  function automatic logic [6:0] log2_table(input logic [6:0] index);
    case (index)
      7'd0:  log2_table = 7'd0;
      7'd1:  log2_table = 7'd1;
      7'd2:  log2_table = 7'd3;
      7'd3:  log2_table = 7'd4;
      7'd4:  log2_table = 7'd6;
      7'd5:  log2_table = 7'd7;
      7'd6:  log2_table = 7'd8;
      7'd7:  log2_table = 7'd10;
      7'd8:  log2_table = 7'd11;
      7'd9:  log2_table = 7'd12;
      7'd10: log2_table = 7'd13;
      7'd11: log2_table = 7'd15;
      7'd12: log2_table = 7'd16;
      7'd13: log2_table = 7'd17;
      7'd14: log2_table = 7'd18;
      7'd15: log2_table = 7'd19;
      7'd16: log2_table = 7'd21;
      7'd17: log2_table = 7'd22;
      7'd18: log2_table = 7'd23;
      7'd19: log2_table = 7'd24;
      7'd20: log2_table = 7'd25;
      7'd21: log2_table = 7'd26;
      7'd22: log2_table = 7'd27;
      7'd23: log2_table = 7'd28;
      7'd24: log2_table = 7'd29;
      7'd25: log2_table = 7'd30;
      7'd26: log2_table = 7'd31;
      7'd27: log2_table = 7'd32;
      7'd28: log2_table = 7'd34;
      7'd29: log2_table = 7'd35;
      7'd30: log2_table = 7'd35;
      7'd31: log2_table = 7'd36;
      7'd32: log2_table = 7'd37;
      7'd33: log2_table = 7'd38;
      7'd34: log2_table = 7'd39;
      7'd35: log2_table = 7'd40;
      7'd36: log2_table = 7'd41;
      7'd37: log2_table = 7'd42;
      7'd38: log2_table = 7'd43;
      7'd39: log2_table = 7'd44;
      7'd40: log2_table = 7'd45;
      7'd41: log2_table = 7'd46;
      7'd42: log2_table = 7'd47;
      7'd43: log2_table = 7'd47;
      7'd44: log2_table = 7'd48;
      7'd45: log2_table = 7'd49;
      7'd46: log2_table = 7'd50;
      7'd47: log2_table = 7'd51;
      7'd48: log2_table = 7'd52;
      7'd49: log2_table = 7'd52;
      7'd50: log2_table = 7'd53;
      7'd51: log2_table = 7'd54;
      7'd52: log2_table = 7'd55;
      7'd53: log2_table = 7'd56;
      7'd54: log2_table = 7'd56;
      7'd55: log2_table = 7'd57;
      7'd56: log2_table = 7'd58;
      7'd57: log2_table = 7'd59;
      7'd58: log2_table = 7'd60;
      7'd59: log2_table = 7'd60;
      7'd60: log2_table = 7'd61;
      7'd61: log2_table = 7'd62;
      7'd62: log2_table = 7'd63;
      7'd63: log2_table = 7'd63;
      default: log2_table = 7'd64;
    endcase
  endfunction

  // M[r] = floor(128 * 2^(r/16) + 1/2) for r = 0 to 15
  function automatic logic [7:0] mantissa(input logic [3:0] index);
    case (index)
      4'd0:  mantissa = 8'd128;
      4'd1:  mantissa = 8'd134;
      4'd2:  mantissa = 8'd140;
      4'd3:  mantissa = 8'd146;
      4'd4:  mantissa = 8'd152;
      4'd5:  mantissa = 8'd159;
      4'd6:  mantissa = 8'd166;
      4'd7:  mantissa = 8'd173;
      4'd8:  mantissa = 8'd181;
      4'd9:  mantissa = 8'd189;
      4'd10: mantissa = 8'd197;
      4'd11: mantissa = 8'd206;
      4'd12: mantissa = 8'd215;
      4'd13: mantissa = 8'd225;
      4'd14: mantissa = 8'd235;
      default: mantissa = 8'd245;
    endcase
  endfunction

  // Data rate of each MCS in twelfths of a bit per subcarrier and stream,
  // 12 x (bits per symbol x code rate)
  function automatic logic [6:0] mcs_rate(input logic [3:0] mcs);
    case (mcs)
      4'd0:  mcs_rate = 7'd6;
      4'd1:  mcs_rate = 7'd12;
      4'd2:  mcs_rate = 7'd18;
      4'd3:  mcs_rate = 7'd24;
      4'd4:  mcs_rate = 7'd36;
      4'd5:  mcs_rate = 7'd48;
      4'd6:  mcs_rate = 7'd54;
      4'd7:  mcs_rate = 7'd60;
      4'd8:  mcs_rate = 7'd72;
      4'd9:  mcs_rate = 7'd80;
      4'd10: mcs_rate = 7'd90;
      4'd11: mcs_rate = 7'd100;
      4'd12: mcs_rate = 7'd108;
      default: mcs_rate = 7'd120;
    endcase
  endfunction

  // Chains of each subset, pairs first, then triples, then all four
  function automatic logic [3:0] subset_mask(input logic [3:0] subset);
    case (subset)
      4'd0:  subset_mask = 4'b0011;
      4'd1:  subset_mask = 4'b0101;
      4'd2:  subset_mask = 4'b1001;
      4'd3:  subset_mask = 4'b0110;
      4'd4:  subset_mask = 4'b1010;
      4'd5:  subset_mask = 4'b1100;
      4'd6:  subset_mask = 4'b0111;
      4'd7:  subset_mask = 4'b1011;
      4'd8:  subset_mask = 4'b1101;
      4'd9:  subset_mask = 4'b1110;
      4'd10: subset_mask = 4'b1111;
      default: subset_mask = 4'b0000;
    endcase
  endfunction

  // Threshold defaults in bits over 1,024 tone groups,
  // thr1 = round(1024 x (rate / 12 + 1)) and thr2 = thr1 + 1024
  function automatic logic [15:0] thr1_default(input int mcs);
    case (mcs)
      0:  thr1_default = 16'd1536;
      1:  thr1_default = 16'd2048;
      2:  thr1_default = 16'd2560;
      3:  thr1_default = 16'd3072;
      4:  thr1_default = 16'd4096;
      5:  thr1_default = 16'd5120;
      6:  thr1_default = 16'd5632;
      7:  thr1_default = 16'd6144;
      8:  thr1_default = 16'd7168;
      9:  thr1_default = 16'd7851;
      10: thr1_default = 16'd8704;
      11: thr1_default = 16'd9557;
      12: thr1_default = 16'd10240;
      default: thr1_default = 16'd11264;
    endcase
  endfunction

  function automatic logic [15:0] thr2_default(input int mcs);
    case (mcs)
      0:  thr2_default = 16'd2560;
      1:  thr2_default = 16'd3072;
      2:  thr2_default = 16'd3584;
      3:  thr2_default = 16'd4096;
      4:  thr2_default = 16'd5120;
      5:  thr2_default = 16'd6144;
      6:  thr2_default = 16'd6656;
      7:  thr2_default = 16'd7168;
      8:  thr2_default = 16'd8192;
      9:  thr2_default = 16'd8875;
      10: thr2_default = 16'd9728;
      11: thr2_default = 16'd10581;
      12: thr2_default = 16'd11264;
      default: thr2_default = 16'd12288;
    endcase
  endfunction

endpackage
