// ============================================================================
// rca_tb_pkg.sv : random source and channel stimulus for the testbench
// ============================================================================

package rca_tb_pkg;

  import rca_model_pkg::*;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // A local xorshift generator keeps every run identical across simulators.
  class rca_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function real gauss();
      real total;
      total = 0.0;
      repeat (4) total += uniform();
      return (total - 2.0) * 1.7320508075688772;
    endfunction
  endclass

  // ==========================================================================
  // Sample helpers
  // ==========================================================================

  function automatic int saturate(real value, int low, int high);
    int rounded;
    if (value >= real'(high)) return high;
    if (value <= real'(low)) return low;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    return rounded;
  endfunction

  function automatic logic [23:0] sample(int i_part, int q_part);
    return {12'(i_part), 12'(q_part)};
  endfunction

  function automatic logic [31:0] store_row(int h1i, int h1q, int h2i, int h2q);
    return {8'(h1i), 8'(h1q), 8'(h2i), 8'(h2q)};
  endfunction

  function automatic real db_to_linear(real db);
    return $pow(10.0, db / 10.0);
  endfunction

  // ==========================================================================
  // Channel of one link
  // ==========================================================================

  // The channel holds a 4x2 Rayleigh channel per subchannel with a slow ripple
  // over the tone groups, and a signal-to-noise ratio per chain.
  class rca_channel;
    real  snr_db     [CHAINS];
    real  ripple_db  [CHAINS][SUBCHANNELS];
    real  tap_i      [CHAINS][2][SUBCHANNELS];
    real  tap_q      [CHAINS][2][SUBCHANNELS];
    real  phase_step [CHAINS][2];

    function void randomize_channel(rca_random rng, real low_db, real high_db);
      for (int c = 0; c < CHAINS; c++) begin
        snr_db[c] = low_db + (high_db - low_db) * rng.uniform();
        for (int s = 0; s < SUBCHANNELS; s++) begin
          ripple_db[c][s] = 4.0 * rng.uniform() - 2.0;
          for (int stream = 0; stream < 2; stream++) begin
            tap_i[c][stream][s] = rng.gauss() * 0.7071;
            tap_q[c][stream][s] = rng.gauss() * 0.7071;
          end
        end
        for (int stream = 0; stream < 2; stream++) phase_step[c][stream] = 0.02 * rng.gauss();
      end
    endfunction

    function void drift(rca_random rng, real step_db, real low_db, real high_db);
      for (int c = 0; c < CHAINS; c++) begin
        snr_db[c] += step_db * (2.0 * rng.uniform() - 1.0);
        if (snr_db[c] < low_db) snr_db[c] = low_db;
        if (snr_db[c] > high_db) snr_db[c] = high_db;
      end
    endfunction

    function real chain_snr_db(int c, int s);
      return snr_db[c] + ripple_db[c][s];
    endfunction

    // Whitened channel row of chain c at tone group g
    function logic [31:0] row(int c, int g);
      real  scale;
      real  angle;
      int   s;
      int   h [4];
      s = g / 128;
      scale = $sqrt(db_to_linear(chain_snr_db(c, s)) / 2.0);
      for (int stream = 0; stream < 2; stream++) begin
        angle = phase_step[c][stream] * real'(g % 128);
        h[2*stream]   = saturate(scale * (tap_i[c][stream][s] * $cos(angle) - tap_q[c][stream][s] * $sin(angle)), -128, 127);
        h[2*stream+1] = saturate(scale * (tap_i[c][stream][s] * $sin(angle) + tap_q[c][stream][s] * $cos(angle)), -128, 127);
      end
      return store_row(h[0], h[1], h[2], h[3]);
    endfunction
  endclass

  // ==========================================================================
  // Samples and store rows of the next packets
  // ==========================================================================

  class rca_stimulus;
    rca_random     rng;
    logic [95:0]   ltf  [2 * TONES];
    logic [127:0]  rows [GROUPS];

    function new(rca_random source);
      rng = source;
      foreach (rows[g]) rows[g] = '0;
      foreach (ltf[t]) ltf[t] = '0;
    endfunction

    // L-LTF symbols from a channel: BPSK tones through a flat gain per chain
    // and subchannel, with independent noise on the two symbols. Subchannels
    // outside the mask carry noise only.
    function void ltf_from_channel(rca_channel channel, logic [7:0] subchannels, real amplitude = 600.0);
      real  gain_i [CHAINS][SUBCHANNELS];
      real  gain_q [CHAINS][SUBCHANNELS];
      real  sigma  [CHAINS][SUBCHANNELS];
      real  angle;
      real  sign;
      int   s;
      for (int c = 0; c < CHAINS; c++) begin
        for (s = 0; s < SUBCHANNELS; s++) begin
          angle = 6.283185307179586 * rng.uniform();
          gain_i[c][s] = subchannels[s] ? amplitude * $cos(angle) : 0.0;
          gain_q[c][s] = subchannels[s] ? amplitude * $sin(angle) : 0.0;
          sigma[c][s]  = amplitude / $sqrt(2.0 * db_to_linear(channel.chain_snr_db(c, s)));
        end
      end
      for (int t = 0; t < TONES; t++) begin
        s    = t / 64;
        sign = rng.chance(50) ? 1.0 : -1.0;
        for (int c = 0; c < CHAINS; c++) begin
          ltf[t][24*c +: 24] = sample(saturate(sign * gain_i[c][s] + sigma[c][s] * rng.gauss(), -2048, 2047),
                                      saturate(sign * gain_q[c][s] + sigma[c][s] * rng.gauss(), -2048, 2047));
          ltf[TONES + t][24*c +: 24] = sample(saturate(sign * gain_i[c][s] + sigma[c][s] * rng.gauss(), -2048, 2047),
                                              saturate(sign * gain_q[c][s] + sigma[c][s] * rng.gauss(), -2048, 2047));
        end
      end
    endfunction

    // Noise-free L-LTF with exact energies: x1 = s + n and x2 = s - n, so
    // that S = 256 amplitude^2 and N = 256 noise^2 over each subchannel
    function void ltf_directed(int amplitude [CHAINS][SUBCHANNELS], int noise [CHAINS][SUBCHANNELS]);
      int s;
      int sign;
      for (int t = 0; t < TONES; t++) begin
        s    = t / 64;
        sign = (t % 3 == 1) ? -1 : 1;
        for (int c = 0; c < CHAINS; c++) begin
          ltf[t][24*c +: 24]         = sample(sign * amplitude[c][s] + noise[c][s], 0);
          ltf[TONES + t][24*c +: 24] = sample(sign * amplitude[c][s] - noise[c][s], 0);
        end
      end
    endfunction

    // BPSK on I at a set amplitude per chain, with Gaussian noise of the given
    // deviation on I and Q of both symbols
    function void ltf_noisy(int amplitude [CHAINS], real deviation);
      int sign;
      for (int t = 0; t < TONES; t++) begin
        sign = rng.chance(50) ? 1 : -1;
        for (int c = 0; c < CHAINS; c++) begin
          ltf[t][24*c +: 24] = sample(saturate(sign * amplitude[c] + deviation * rng.gauss(), -2048, 2047),
                                      saturate(deviation * rng.gauss(), -2048, 2047));
          ltf[TONES + t][24*c +: 24] = sample(saturate(sign * amplitude[c] + deviation * rng.gauss(), -2048, 2047),
                                              saturate(deviation * rng.gauss(), -2048, 2047));
        end
      end
    endfunction

    function void ltf_uniform(int amplitude, int noise);
      int a [CHAINS][SUBCHANNELS];
      int n [CHAINS][SUBCHANNELS];
      foreach (a[c, s]) begin
        a[c][s] = amplitude;
        n[c][s] = noise;
      end
      ltf_directed(a, n);
    endfunction

    // Replaces the rows of the given chains; the channel estimator repeats
    // the last rows of a chain that was gated
    function void rows_from_channel(rca_channel channel, logic [3:0] chains);
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (chains[c]) rows[g][32*c +: 32] = channel.row(c, g);
        end
      end
    endfunction

    function void rows_constant(logic [31:0] chain_rows [CHAINS]);
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHAINS; c++) rows[g][32*c +: 32] = chain_rows[c];
      end
    endfunction

    // SNR estimate that ltf_directed gives
    function int directed_snr(int amplitude, int noise);
      longint p;
      p = 256 * (longint'(amplitude) * amplitude - longint'(noise) * noise);
      if (p < 0) p = 0;
      return log2q(p) - log2q(256 * longint'(noise) * noise);
    endfunction

    // Smallest measured amplitude whose estimate gives the factor code
    // against the baseline, or 0 when there is none
    function int amplitude_for_code(int base_est, int noise, int code, int meas_thr);
      for (int a = 1; a < 2000; a++) begin
        if (directed_snr(a, noise) >= meas_thr &&
            factor_code(KIND_MEASURED, directed_snr(a, noise), 1, base_est) == code)
          return a;
      end
      return 0;
    endfunction

    function rca_config_t random_config();
      rca_config_t cfg;
      cfg             = config_defaults();
      cfg.meas_thr    = 12'(rng.range(0, 160));
      cfg.rate_cap    = 11'(rng.range(400, 1100));
      cfg.margin      = 8'(rng.range(0, 40));
      cfg.wake_period = 8'(rng.range(0, 6));
      for (int m = 0; m < MCS_COUNT; m++) begin
        cfg.thr1[m] = 16'(THR1_DEFAULT[m] + rng.range(-400, 400));
        cfg.thr2[m] = 16'(THR2_DEFAULT[m] + rng.range(-400, 400));
      end
      return cfg;
    endfunction
  endclass

endpackage
