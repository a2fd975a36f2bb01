// ============================================================================
// rca_model_pkg.sv : bit-exact reference model of the rca block
// ============================================================================

package rca_model_pkg;

  // ==========================================================================
  // Sizes and tables
  // ==========================================================================

  localparam int CHAINS      = 4;
  localparam int SUBCHANNELS = 8;
  localparam int TONES       = 512;
  localparam int GROUPS      = 1024;
  localparam int SUBSETS     = 11;
  localparam int MCS_COUNT   = 14;

  localparam int LOG2_TABLE [64] = '{
     0,  1,  3,  4,  6,  7,  8, 10, 11, 12, 13, 15, 16, 17, 18, 19,
    21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 34, 35, 35, 36,
    37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 47, 48, 49, 50, 51,
    52, 52, 53, 54, 55, 56, 56, 57, 58, 59, 60, 60, 61, 62, 63, 63
  };

  localparam int MANTISSA [16] = '{
    128, 134, 140, 146, 152, 159, 166, 173, 181, 189, 197, 206, 215, 225, 235, 245
  };

  localparam int MCS_RATE [MCS_COUNT] = '{
    6, 12, 18, 24, 36, 48, 54, 60, 72, 80, 90, 100, 108, 120
  };

  localparam logic [3:0] SUBSET_CHAINS [SUBSETS] = '{
    4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100,
    4'b0111, 4'b1011, 4'b1101, 4'b1110,
    4'b1111
  };

  localparam int THR1_DEFAULT [MCS_COUNT] = '{
    1536, 2048, 2560, 3072, 4096, 5120, 5632, 6144, 7168, 7851, 8704, 9557, 10240, 11264
  };

  localparam int THR2_DEFAULT [MCS_COUNT] = '{
    2560, 3072, 3584, 4096, 5120, 6144, 6656, 7168, 8192, 8875, 9728, 10581, 11264, 12288
  };

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] ADDR_ID     = 10'h000;
  localparam logic [9:0] ADDR_CTRL   = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_MEAS   = 10'h010;
  localparam logic [9:0] ADDR_CAP    = 10'h014;
  localparam logic [9:0] ADDR_DECIDE = 10'h018;
  localparam logic [9:0] ADDR_THR1   = 10'h020;
  localparam logic [9:0] ADDR_THR2   = 10'h040;
  localparam logic [9:0] ADDR_LAST   = 10'h080;
  localparam logic [9:0] ADDR_CNT_A  = 10'h084;
  localparam logic [9:0] ADDR_CNT_B  = 10'h088;
  localparam logic [9:0] ADDR_CNT_C  = 10'h08C;
  localparam logic [9:0] ADDR_HYP1   = 10'h100;
  localparam logic [9:0] ADDR_HYP2   = 10'h140;

  localparam logic [31:0] ID_VALUE   = 32'h5243_4101;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  typedef struct packed {
    logic [11:0]                      meas_thr;
    logic [10:0]                      rate_cap;
    logic [7:0]                       margin;
    logic [7:0]                       wake_period;
    logic [MCS_COUNT-1:0][15:0]       thr1;
    logic [MCS_COUNT-1:0][15:0]       thr2;
  } rca_config_t;

  function automatic rca_config_t config_defaults();
    rca_config_t cfg;
    cfg.meas_thr    = 12'h040;
    cfg.rate_cap    = 11'h300;
    cfg.margin      = 8'd12;
    cfg.wake_period = 8'd16;
    for (int m = 0; m < MCS_COUNT; m++) begin
      cfg.thr1[m] = 16'(THR1_DEFAULT[m]);
      cfg.thr2[m] = 16'(THR2_DEFAULT[m]);
    end
    return cfg;
  endfunction

  // Register image of one configuration field (zero for other addresses)
  function automatic logic [31:0] config_register(rca_config_t cfg, logic [9:0] addr);
    int index;
    if (addr == ADDR_MEAS)   return {20'd0, cfg.meas_thr};
    if (addr == ADDR_CAP)    return {21'd0, cfg.rate_cap};
    if (addr == ADDR_DECIDE) return {16'd0, cfg.wake_period, cfg.margin};
    if (addr >= ADDR_THR1 && addr < ADDR_THR1 + 28 && addr[1:0] == 0) begin
      index = int'(addr - ADDR_THR1) / 4;
      return {cfg.thr1[2*index+1], cfg.thr1[2*index]};
    end
    if (addr >= ADDR_THR2 && addr < ADDR_THR2 + 28 && addr[1:0] == 0) begin
      index = int'(addr - ADDR_THR2) / 4;
      return {cfg.thr2[2*index+1], cfg.thr2[2*index]};
    end
    return 32'd0;
  endfunction

  function automatic bit is_config_register(logic [9:0] addr);
    return addr == ADDR_MEAS || addr == ADDR_CAP || addr == ADDR_DECIDE ||
           (addr >= ADDR_THR1 && addr < ADDR_THR1 + 28 && addr[1:0] == 0) ||
           (addr >= ADDR_THR2 && addr < ADDR_THR2 + 28 && addr[1:0] == 0);
  endfunction

  function automatic rca_config_t config_write(rca_config_t cfg, logic [9:0] addr, logic [31:0] data);
    int index;
    if (addr == ADDR_MEAS) cfg.meas_thr = data[11:0];
    if (addr == ADDR_CAP) cfg.rate_cap = data[10:0];
    if (addr == ADDR_DECIDE) begin
      cfg.margin      = data[7:0];
      cfg.wake_period = data[15:8];
    end
    if (addr >= ADDR_THR1 && addr < ADDR_THR1 + 28 && addr[1:0] == 0) begin
      index = int'(addr - ADDR_THR1) / 4;
      cfg.thr1[2*index]   = data[15:0];
      cfg.thr1[2*index+1] = data[31:16];
    end
    if (addr >= ADDR_THR2 && addr < ADDR_THR2 + 28 && addr[1:0] == 0) begin
      index = int'(addr - ADDR_THR2) / 4;
      cfg.thr2[2*index]   = data[15:0];
      cfg.thr2[2*index+1] = data[31:16];
    end
    return cfg;
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint rshr(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // L without saturation, for any value below 2^63
  function automatic int log2q_wide(longint unsigned x);
    int           k;
    longint       fraction;
    int           result;
    if (x <= 1) return 0;
    k = 63;
    while (x[k] == 1'b0) k--;
    if (k <= 6) fraction = longint'(x - (64'd1 << k)) <<< (6 - k);
    else        fraction = rshr(longint'(x - (64'd1 << k)), k - 6);
    if (fraction == 64) begin
      k++;
      fraction = 0;
    end
    assert (fraction >= 0 && fraction < 64) else $error("model: log2 fraction %0d", fraction);
    result = 64 * k + LOG2_TABLE[fraction];
    return result;
  endfunction

  // L as the estimator's 32-bit log2 unit forms it, saturated at 2,047
  function automatic int log2q(longint unsigned x);
    int result;
    result = log2q_wide(x);
    return (result > 2047) ? 2047 : result;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  typedef enum logic [1:0] {KIND_NONE, KIND_MEASURED, KIND_FADED} kind_t;

  function automatic int factor_code(kind_t kind, int est, bit base_valid, int base_est);
    if (kind == KIND_FADED) return 0;
    if (kind == KIND_MEASURED && base_valid) return 65 + clamp(int'(rshr(est - base_est, 2)), -64, 64);
    return 65;
  endfunction

  typedef struct {
    int g11;
    int g22;
    int gre;
    int gim;
  } gram_t;

  typedef struct {
    gram_t  chain [CHAINS];
    int     exponent;
  } group_terms_t;

  // Gram terms of all chains of one store word, with their shared exponent
  function automatic group_terms_t gram_terms(logic [127:0] word, int codes [CHAINS]);
    group_terms_t  result;
    longint        p11 [CHAINS];
    longint        p22 [CHAINS];
    longint        pre [CHAINS];
    longint        pim [CHAINS];
    int            b   [CHAINS];
    int            h1i, h1q, h2i, h2q;
    int            d, q, r;
    longint        r11, r22, rre, rim;
    bit            fits;

    // Products of each chain
    for (int c = 0; c < CHAINS; c++) begin
      h1i = int'($signed(word[32*c+24 +: 8]));
      h1q = int'($signed(word[32*c+16 +: 8]));
      h2i = int'($signed(word[32*c+8 +: 8]));
      h2q = int'($signed(word[32*c +: 8]));
      assert (codes[c] >= 0 && codes[c] <= 129) else $error("model: factor code %0d", codes[c]);
      d = codes[c] - 65;
      q = d >>> 4;
      r = d - 16 * q;
      b[c] = 7 - q;
      if (codes[c] == 0) begin
        p11[c] = 0;
        p22[c] = 0;
        pre[c] = 0;
        pim[c] = 0;
      end else begin
        p11[c] = longint'(h1i * h1i + h1q * h1q) * MANTISSA[r];
        p22[c] = longint'(h2i * h2i + h2q * h2q) * MANTISSA[r];
        pre[c] = longint'(h1i * h2i + h1q * h2q) * MANTISSA[r];
        pim[c] = longint'(h1i * h2q - h1q * h2i) * MANTISSA[r];
      end
    end

    // Smallest exponent at which every term fits
    fits = 0;
    for (int e = 0; e <= 5 && !fits; e++) begin
      fits = 1;
      for (int c = 0; c < CHAINS; c++) begin
        r11 = rshr(p11[c], b[c] + e);
        r22 = rshr(p22[c], b[c] + e);
        rre = rshr(pre[c], b[c] + e);
        rim = rshr(pim[c], b[c] + e);
        if (r11 > 65535 || r22 > 65535 || rre < -32768 || rre > 32767 || rim < -32768 || rim > 32767) fits = 0;
        result.chain[c] = '{int'(r11), int'(r22), int'(rre), int'(rim)};
      end
      result.exponent = e;
    end
    assert (fits) else $error("model: Gram terms of word %h do not fit at exponent 5", word);
    return result;
  endfunction

  // One-stream and two-stream rates of one tone group
  function automatic void lane_rates(longint a, longint b, longint c, longint d, int exponent, int cap,
                                     output int r1, output int r2, output bit clamped);
    longint  cross_term;
    longint  det;
    int      la, lb, ld;
    int      r2a, r2b;
    cross_term = a * b - c * c - d * d;
    clamped    = cross_term < 0;
    det        = 1 + ((a + b) <<< exponent) + ((clamped ? 0 : cross_term) <<< (2 * exponent));
    assert (det < (longint'(1) << 47)) else $error("model: det %0d exceeds 47 bits", det);
    // No L of a lane saturates: 1 + 2^E A and 1 + 2^E B stay below 2^23 and
    // det below 2^47, so ld is at most 2,944, and each difference is the
    // difference of the two logs.
    la  = log2q_wide(1 + (a <<< exponent));
    lb  = log2q_wide(1 + (b <<< exponent));
    ld  = log2q_wide(det);
    r1  = (la < cap) ? la : cap;
    r2a = (ld - lb > 0) ? ld - lb : 0;
    r2b = (ld - la > 0) ? ld - la : 0;
    if (r2a > cap) r2a = cap;
    if (r2b > cap) r2b = cap;
    r2  = r2a + r2b;
  endfunction

  function automatic int chain_count(logic [3:0] chains);
    return $countones(chains);
  endfunction

  // ==========================================================================
  // Decision record
  // ==========================================================================

  typedef struct {
    logic [3:0]  chains;
    logic [3:0]  mcs;
    logic        streams;
    logic        wake;
    logic [4:0]  wake_cause;
    int          hyp1 [SUBSETS];
    int          hyp2 [SUBSETS];
    int          rate [SUBSETS];
    int          subset;
    bit          mixed;
  } decision_t;

  typedef enum int {STATE_IDLE, STATE_SYMBOLS, STATE_PASSES} state_t;

  // ==========================================================================
  // Model of the block across packets
  // ==========================================================================

  class rca_model;

    // Configuration held by the core and captured by the packet
    rca_config_t  core_cfg;
    rca_config_t  pkt_cfg;

    // Records per chain and subchannel
    int           cur_est    [CHAINS][SUBCHANNELS];
    kind_t        cur_kind   [CHAINS][SUBCHANNELS];
    int           sav_est    [CHAINS][SUBCHANNELS];
    kind_t        sav_kind   [CHAINS][SUBCHANNELS];
    int           base_est   [CHAINS][SUBCHANNELS];
    bit           base_valid [CHAINS][SUBCHANNELS];

    // Channel store and refresh tracking
    logic [127:0] store [GROUPS];
    int           fill;
    bit           written;
    int           last_addr;

    // Decision state
    int           pkt_count;
    bit           first_decision;

    // Packet in progress
    state_t       state;
    int           beat_index;
    logic [3:0]   chains;
    logic [95:0]  symbol1 [TONES];
    longint       energy_s [CHAINS][SUBCHANNELS];
    longint       energy_n [CHAINS][SUBCHANNELS];
    int           snr      [CHAINS][SUBCHANNELS];
    kind_t        result   [CHAINS][SUBCHANNELS];
    int           factor   [CHAINS][SUBCHANNELS];
    int           sum1     [SUBSETS];
    int           sum2     [SUBSETS];
    bit           pass_write;
    bit           mixed;
    bit           complete_at_read;

    // Status counters
    int           decisions;
    int           forced;
    int           abandoned;
    int           pass_writes;
    int           stray;
    int           framing;
    decision_t    last;

    // Observations for directed runs
    int           clamp_hits;
    int           max_exponent;
    int           refresh_starts;

    function new();
      core_cfg = config_defaults();
      pkt_cfg  = core_cfg;
      foreach (store[g]) store[g] = '0;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void core_reset();
      foreach (cur_kind[c, s]) begin
        cur_est[c][s]    = 0;
        cur_kind[c][s]   = KIND_NONE;
        sav_est[c][s]    = 0;
        sav_kind[c][s]   = KIND_NONE;
        base_est[c][s]   = 0;
        base_valid[c][s] = 0;
        factor[c][s]     = 65;
      end
      fill           = 0;
      written        = 0;
      last_addr      = 0;
      pkt_count      = 0;
      first_decision = 1;
      state          = STATE_IDLE;
      beat_index     = 0;
      pass_write     = 0;
      mixed          = 0;
      complete_at_read = 0;
      decisions      = 0;
      forced         = 0;
      abandoned      = 0;
      pass_writes    = 0;
      stray          = 0;
      framing        = 0;
      last.chains    = 0;
      last.mcs       = 0;
      last.streams   = 0;
      last.wake      = 0;
      last.wake_cause = 0;
      foreach (last.hyp1[k]) begin
        last.hyp1[k] = 0;
        last.hyp2[k] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Store writes and refreshes
    // ------------------------------------------------------------------------

    function void refresh_start();
      foreach (sav_kind[c, s]) begin
        if (sav_kind[c][s] == KIND_MEASURED) begin
          base_est[c][s]   = sav_est[c][s];
          base_valid[c][s] = 1;
        end else if (sav_kind[c][s] == KIND_FADED) begin
          base_valid[c][s] = 0;
        end
        sav_kind[c][s] = KIND_NONE;
      end
      refresh_starts++;
    endfunction

    // in_passes marks a write inside the window that always counts as during the passes
    function void store_write(int addr, logic [127:0] data, bit in_passes);
      if (!written || addr < last_addr) refresh_start();
      written   = 1;
      last_addr = addr;
      if (addr == fill) fill++;
      if (in_passes) begin
        pass_write = 1;
        pass_writes++;
        if (store[addr] !== data) mixed = 1;
      end
      store[addr] = data;
    endfunction

    function bit store_complete();
      return fill >= GROUPS;
    endfunction

    // ------------------------------------------------------------------------
    // Strobes and beats
    // ------------------------------------------------------------------------

    function bit in_progress();
      return state != STATE_IDLE;
    endfunction

    function void pkt_start(logic [3:0] awake);
      if (state != STATE_IDLE) abandoned++;
      state      = STATE_SYMBOLS;
      beat_index = 0;
      chains     = awake;
      pkt_cfg    = core_cfg;
      pass_write = 0;
      mixed      = 0;
      foreach (energy_s[c, s]) begin
        energy_s[c][s] = 0;
        energy_n[c][s] = 0;
      end
    endfunction

    function void pkt_abort();
      if (state == STATE_IDLE) return;
      abandoned++;
      state = STATE_IDLE;
    endfunction

    // Returns 1 when the beat was the fft_tlast beat of a good packet
    function bit beat(logic [95:0] data, logic last_flag);
      if (state != STATE_SYMBOLS) begin
        stray++;
        return 0;
      end
      if (last_flag != (beat_index == 2 * TONES - 1)) begin
        framing++;
        abandoned++;
        state = STATE_IDLE;
        return 0;
      end
      if (beat_index < TONES) symbol1[beat_index] = data;
      else accumulate(beat_index - TONES, data);
      beat_index++;
      if (beat_index == 2 * TONES) begin
        commit();
        state = STATE_PASSES;
        return 1;
      end
      return 0;
    endfunction

    function void accumulate(int tone, logic [95:0] data);
      int      s;
      longint  x1i, x1q, x2i, x2q;
      longint  ui, uq, vi, vq;
      s = tone / 64;
      for (int c = 0; c < CHAINS; c++) begin
        x1i = longint'($signed(symbol1[tone][24*c+12 +: 12]));
        x1q = longint'($signed(symbol1[tone][24*c    +: 12]));
        x2i = longint'($signed(data[24*c+12 +: 12]));
        x2q = longint'($signed(data[24*c    +: 12]));
        ui  = x1i + x2i;
        uq  = x1q + x2q;
        vi  = x1i - x2i;
        vq  = x1q - x2q;
        energy_s[c][s] += ui * ui + uq * uq;
        energy_n[c][s] += vi * vi + vq * vq;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Commit, factors and hypotheses
    // ------------------------------------------------------------------------

    function void commit();
      bit      measured [CHAINS][SUBCHANNELS];
      bit      occupied [SUBCHANNELS];
      longint  p;
      foreach (measured[c, s]) begin
        p = energy_s[c][s] - energy_n[c][s];
        if (p < 0) p = 0;
        assert (energy_s[c][s] < (longint'(1) << 34)) else $error("model: S exceeds 34 bits");
        snr[c][s]      = log2q(p) - log2q(energy_n[c][s]);
        measured[c][s] = chains[c] && p > 0 && snr[c][s] >= int'($signed(pkt_cfg.meas_thr));
      end
      foreach (occupied[s]) begin
        occupied[s] = 0;
        for (int c = 0; c < CHAINS; c++) occupied[s] |= measured[c][s];
      end
      foreach (result[c, s]) begin
        if (measured[c][s]) begin
          cur_est[c][s]  = snr[c][s];
          cur_kind[c][s] = KIND_MEASURED;
          result[c][s]   = KIND_MEASURED;
        end else if (chains[c] && occupied[s]) begin
          cur_kind[c][s] = KIND_FADED;
          result[c][s]   = KIND_FADED;
        end else begin
          result[c][s]   = KIND_NONE;
        end
      end
      foreach (factor[c, s]) factor[c][s] = factor_code(cur_kind[c][s], cur_est[c][s], base_valid[c][s], base_est[c][s]);
      complete_at_read = store_complete();
      hypotheses();
    endfunction

    function void hypotheses();
      group_terms_t  terms;
      int            codes [CHAINS];
      longint        a, b, c, d;
      int            r1, r2;
      bit            clamped;
      foreach (sum1[k]) begin
        sum1[k] = 0;
        sum2[k] = 0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        for (int chain = 0; chain < CHAINS; chain++) codes[chain] = factor[chain][group/128];
        terms = gram_terms(store[group], codes);
        if (terms.exponent > max_exponent) max_exponent = terms.exponent;
        for (int k = 0; k < SUBSETS; k++) begin
          a = 0;
          b = 0;
          c = 0;
          d = 0;
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (SUBSET_CHAINS[k][chain]) begin
              a += terms.chain[chain].g11;
              b += terms.chain[chain].g22;
              c += terms.chain[chain].gre;
              d += terms.chain[chain].gim;
            end
          end
          lane_rates(a, b, c, d, terms.exponent, int'(pkt_cfg.rate_cap), r1, r2, clamped);
          if (clamped) clamp_hits++;
          sum1[k] += r1;
          sum2[k] += r2;
        end
      end
      foreach (sum1[k]) begin
        assert (sum1[k] < (1 << 22) && sum2[k] < (1 << 22)) else $error("model: sums exceed 22 bits");
      end
    endfunction

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    function void map_subset(int k, output int mcs, output bit streams, output int rate);
      int  m1, m2;
      int  rate1, rate2;
      m1 = -1;
      m2 = -1;
      for (int m = 0; m < MCS_COUNT; m++) begin
        if (longint'(sum1[k]) >= 64 * longint'(pkt_cfg.thr1[m])) m1 = m;
        if (longint'(sum2[k]) >= 128 * longint'(pkt_cfg.thr2[m])) m2 = m;
      end
      rate1 = (m1 >= 0) ? MCS_RATE[m1] : 0;
      rate2 = (m2 >= 0) ? 2 * MCS_RATE[m2] : 0;
      if (rate2 > rate1) begin
        mcs     = m2;
        streams = 1;
        rate    = rate2;
      end else begin
        mcs     = (m1 >= 0) ? m1 : 0;
        streams = 0;
        rate    = rate1;
      end
    endfunction

    function bit better(int k, int best, int rate [SUBSETS], bit streams [SUBSETS]);
      int  chains_k, chains_best;
      chains_k    = chain_count(SUBSET_CHAINS[k]);
      chains_best = chain_count(SUBSET_CHAINS[best]);
      if (chains_k != chains_best) return chains_k < chains_best;
      if (rate[k] != rate[best]) return rate[k] > rate[best];
      if (streams[k] != streams[best]) return streams[k] < streams[best];
      return k < best;
    endfunction

    function decision_t decide();
      decision_t  dec;
      int         mcs     [SUBSETS];
      bit         streams [SUBSETS];
      int         rate_best;
      int         best;
      bit         expired;
      bit         force_wake;
      assert (state == STATE_PASSES) else $error("model: decision without a packet in its passes");

      for (int k = 0; k < SUBSETS; k++) begin
        map_subset(k, mcs[k], streams[k], dec.rate[k]);
        dec.hyp1[k] = sum1[k];
        dec.hyp2[k] = sum2[k];
      end

      rate_best = 0;
      foreach (dec.rate[k]) if (dec.rate[k] > rate_best) rate_best = dec.rate[k];
      best = -1;
      for (int k = 0; k < SUBSETS; k++) begin
        if (dec.rate[k] > 0 && dec.rate[k] + int'(pkt_cfg.margin) >= rate_best) begin
          if (best < 0 || better(k, best, dec.rate, streams)) best = k;
        end
      end

      // Causes of a forced wake, LAST[14:10]
      expired           = pkt_cfg.wake_period != 0 && pkt_count + 1 >= int'(pkt_cfg.wake_period);
      dec.wake_cause[0] = first_decision;
      dec.wake_cause[1] = expired;
      dec.wake_cause[2] = pass_write;
      dec.wake_cause[3] = !complete_at_read;
      dec.wake_cause[4] = rate_best == 0;
      force_wake        = dec.wake_cause != 0;
      if (force_wake) begin
        dec.chains  = 4'b1111;
        dec.mcs     = 4'(mcs[SUBSETS-1]);
        dec.streams = streams[SUBSETS-1];
        dec.wake    = 1;
        dec.subset  = SUBSETS - 1;
      end else begin
        dec.chains  = SUBSET_CHAINS[best];
        dec.mcs     = 4'(mcs[best]);
        dec.streams = streams[best];
        dec.wake    = 0;
        dec.subset  = best;
      end
      dec.mixed = mixed;

      if (dec.chains == 4'b1111) pkt_count = 0;
      else if (pkt_count < 255) pkt_count++;
      first_decision = 0;
      foreach (sav_kind[c, s]) begin
        sav_est[c][s]  = cur_est[c][s];
        sav_kind[c][s] = result[c][s];
      end
      decisions++;
      if (dec.wake) forced++;
      last  = dec;
      state = STATE_IDLE;
      return dec;
    endfunction

  endclass

endpackage
