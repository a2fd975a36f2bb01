// =============================================================================
// rca_estimator.sv
// Stream port, L-LTF buffer, energies, estimates and factors
// =============================================================================

module rca_estimator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         fft_tvalid,
  input  logic [95:0]  fft_tdata,
  input  logic         fft_tlast,
  input  logic         pkt_start,
  input  logic [3:0]   pkt_chains,
  input  logic         pkt_abort,
  output logic         fft_tready,
  input  logic         tready_next,
  output logic         start_valid,
  output logic         abort_valid,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [3:0]   start_chains,
  input  logic         beat_in_packet,
  input  logic [9:0]   beat_index,
  input  logic [3:0]   packet_chains,
  input  logic [11:0]  meas_thr,
  output logic         estimates_ready,
  input  logic         commit,
  input  logic         decided,
  input  logic         refresh_start,
  output logic [255:0] factors
);

  import rca_pkg::*;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        tvalid_q;
  logic [95:0] tdata_q;
  logic        tlast_q;
  logic        start_q;
  logic        abort_q;
  logic        tready_copy;
  logic        tready_seen;

  always_ff @(posedge clk) begin
    tvalid_q     <= fft_tvalid;
    tdata_q      <= fft_tdata;
    tlast_q      <= fft_tlast;
    start_q      <= pkt_start;
    start_chains <= pkt_chains;
    abort_q      <= pkt_abort;
  end

  // The port flop of fft_tready drives only the port, and a twin feeds the
  // core, to keep the output path short.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fft_tready  <= 1'b0;
      tready_copy <= 1'b0;
      tready_seen <= 1'b0;
    end else begin
      fft_tready  <= tready_next;
      tready_copy <= tready_next;
      tready_seen <= tready_copy;
    end
  end

  // Both strobes in one cycle act as the start alone
  assign beat_valid  = tvalid_q & tready_seen;
  assign beat_last   = tlast_q;
  assign start_valid = start_q & tready_seen;
  assign abort_valid = abort_q & tready_seen & !start_q;

  // ---------------------------------------------------------------------------
  // L-LTF buffer
  // ---------------------------------------------------------------------------

  // Symbol 1 is written two tones to an address, the even tone waiting a
  // beat for the odd one. Symbol 2 reads the address of every tone.
  logic         symbol1_beat;
  logic         symbol2_beat;
  logic [8:0]   tone;
  logic         ltf_enable;
  logic         ltf_write;
  logic         ltf_clk;
  logic [191:0] ltf_write_data;
  logic [191:0] ltf_read_data;
  logic [95:0]  even_q;

  assign tone           = beat_index[8:0];
  assign symbol1_beat   = beat_in_packet & !beat_index[9];
  assign symbol2_beat   = beat_in_packet & beat_index[9];
  assign ltf_write      = symbol1_beat & tone[0];
  assign ltf_enable     = ltf_write | symbol2_beat;
  assign ltf_write_data = {tdata_q, even_q};

  rca_clock_gate u_cg_ltf (
    .clk       (clk),
    .enable    (ltf_enable | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (ltf_clk)
  );

  rca_sram_256x64 u_ltf_ram_0 (
    .clk        (ltf_clk),
    .enable     (ltf_enable),
    .write      (ltf_write),
    .address    (tone[8:1]),
    .write_data (ltf_write_data[63:0]),
    .read_data  (ltf_read_data[63:0])
  );

  rca_sram_256x64 u_ltf_ram_1 (
    .clk        (ltf_clk),
    .enable     (ltf_enable),
    .write      (ltf_write),
    .address    (tone[8:1]),
    .write_data (ltf_write_data[127:64]),
    .read_data  (ltf_read_data[127:64])
  );

  rca_sram_256x64 u_ltf_ram_2 (
    .clk        (ltf_clk),
    .enable     (ltf_enable),
    .write      (ltf_write),
    .address    (tone[8:1]),
    .write_data (ltf_write_data[191:128]),
    .read_data  (ltf_read_data[191:128])
  );

  // ---------------------------------------------------------------------------
  // Datapath clock gate
  // ---------------------------------------------------------------------------

  logic       data_clk;
  logic       beat2_valid;
  logic       sum_valid;
  logic       square_valid;
  logic       energy_last;
  logic       sequence_busy;
  logic [2:0] issue_pipe;
  logic       results_step;
  logic       data_enable;

  // Every valid stage holds the gate open, so that a stream pause before the
  // last beat cannot leave that beat frozen in the first stage.
  assign data_enable = beat_in_packet | beat2_valid | sum_valid | square_valid | energy_last
                     | sequence_busy | (|issue_pipe) | results_step | !reset_n;

  rca_clock_gate u_cg_datapath (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // ---------------------------------------------------------------------------
  // Symbol 2 beat register
  // ---------------------------------------------------------------------------

  logic [8:0]  beat2_tone;
  logic [95:0] symbol2_q;

  always_ff @(posedge data_clk) begin
    if (symbol1_beat & !tone[0]) begin
      even_q <= tdata_q;
    end
    symbol2_q  <= tdata_q;
    beat2_tone <= tone;
  end

  // ---------------------------------------------------------------------------
  // Sum and difference of the two symbols
  // ---------------------------------------------------------------------------

  logic [95:0]                         symbol1;
  logic signed [CHAINS-1:0][1:0][12:0] sum_q;
  logic signed [CHAINS-1:0][1:0][12:0] difference_q;
  logic [8:0]                          sum_tone;

  assign symbol1 = beat2_tone[0] ? ltf_read_data[191:96] : ltf_read_data[95:0];

  always_ff @(posedge data_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [11:0] first;
        logic signed [11:0] second;

        first  = symbol1[24*chain+12*part +: 12];
        second = symbol2_q[24*chain+12*part +: 12];
        sum_q[chain][part]        <= 13'(first) + 13'(second);
        difference_q[chain][part] <= 13'(first) - 13'(second);
      end
    end
    sum_tone <= beat2_tone;
  end

  // ---------------------------------------------------------------------------
  // Squares
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0][1:0][24:0] sum_square_q;
  logic [CHAINS-1:0][1:0][24:0] difference_square_q;
  logic [8:0]                   square_tone;

  always_ff @(posedge data_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [12:0] sum_value;
        logic signed [12:0] difference_value;

        sum_value        = sum_q[chain][part];
        difference_value = difference_q[chain][part];
        sum_square_q[chain][part]        <= 25'(sum_value * sum_value);
        difference_square_q[chain][part] <= 25'(difference_value * difference_value);
      end
    end
    square_tone <= sum_tone;
  end

  // ---------------------------------------------------------------------------
  // Subchannel energies
  // ---------------------------------------------------------------------------

  // 64 tones of at most 2^25 each fit in 32 bits, so S and N need no more.
  logic [CHAINS-1:0][31:0] signal_energy;
  logic [CHAINS-1:0][31:0] noise_energy;
  logic [2:0]              energy_subchannel;

  always_ff @(posedge data_clk) begin
    if (square_valid) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        signal_energy[chain] <= ((square_tone[5:0] == 6'd0) ? 32'd0 : signal_energy[chain])
                              + 32'(sum_square_q[chain][0]) + 32'(sum_square_q[chain][1]);
        noise_energy[chain]  <= ((square_tone[5:0] == 6'd0) ? 32'd0 : noise_energy[chain])
                              + 32'(difference_square_q[chain][0]) + 32'(difference_square_q[chain][1]);
      end
      energy_subchannel <= square_tone[8:6];
    end
  end

  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      beat2_valid  <= 1'b0;
      sum_valid    <= 1'b0;
      square_valid <= 1'b0;
      energy_last  <= 1'b0;
    end else begin
      beat2_valid  <= symbol2_beat;
      sum_valid    <= beat2_valid;
      square_valid <= sum_valid;
      energy_last  <= square_valid & (square_tone[5:0] == 6'd63);
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot and log2 sequence
  // ---------------------------------------------------------------------------

  // The eight operands of a subchannel, P and N of each chain, share one log2
  // unit, since subchannels end at least 64 cycles apart.
  logic [CHAINS-1:0][31:0] signal_snapshot;
  logic [CHAINS-1:0][31:0] noise_snapshot;
  logic [CHAINS-1:0]       signal_positive;
  logic [2:0]              snapshot_subchannel;
  logic [2:0]              operand;
  logic [2:0][2:0]         operand_pipe;
  logic [31:0]             log_value;
  logic [10:0]             log_result;

  always_ff @(posedge data_clk) begin
    if (energy_last) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        signal_positive[chain] <= signal_energy[chain] > noise_energy[chain];
        signal_snapshot[chain] <= (signal_energy[chain] > noise_energy[chain])
                                ? signal_energy[chain] - noise_energy[chain] : 32'd0;
        noise_snapshot[chain]  <= noise_energy[chain];
      end
      snapshot_subchannel <= energy_subchannel;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      sequence_busy <= 1'b0;
      operand       <= '0;
      issue_pipe    <= '0;
    end else begin
      if (energy_last) begin
        sequence_busy <= 1'b1;
        operand       <= '0;
      end else if (sequence_busy) begin
        operand <= operand + 3'd1;
        if (operand == 3'd7) begin
          sequence_busy <= 1'b0;
        end
      end
      issue_pipe <= {issue_pipe[1:0], sequence_busy};
    end
  end

  always_ff @(posedge data_clk) begin
    operand_pipe <= {operand_pipe[1:0], operand};
  end

  assign log_value = operand[0] ? noise_snapshot[operand[2:1]] : signal_snapshot[operand[2:1]];

  rca_log2 #(.WIDTH(32)) u_log (
    .clk    (data_clk),
    .value  (log_value),
    .result (log_result)
  );

  // ---------------------------------------------------------------------------
  // SNR estimates of the subchannel
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0][10:0]        log_signal;
  logic [CHAINS-1:0][10:0]        log_noise;
  logic signed [CHAINS-1:0][11:0] estimate;
  logic [CHAINS-1:0]              measured;
  logic [CHAINS-1:0][1:0]         result_kind;

  always_ff @(posedge data_clk) begin
    if (issue_pipe[2]) begin
      if (operand_pipe[2][0]) begin
        log_noise[operand_pipe[2][2:1]] <= log_result;
      end else begin
        log_signal[operand_pipe[2][2:1]] <= log_result;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      results_step <= 1'b0;
    end else begin
      results_step <= issue_pipe[2] & (operand_pipe[2] == 3'd7);
    end
  end

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      estimate[chain] = 12'(log_signal[chain]) - 12'(log_noise[chain]);
      measured[chain] = packet_chains[chain] & signal_positive[chain]
                      & (signed'(estimate[chain]) >= signed'(meas_thr));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain]) begin
        result_kind[chain] = KIND_MEASURED;
      end else if (packet_chains[chain] & (|measured)) begin
        result_kind[chain] = KIND_FADED;
      end else begin
        result_kind[chain] = KIND_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      estimates_ready <= 1'b0;
    end else begin
      estimates_ready <= results_step & (snapshot_subchannel == 3'd7);
    end
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  // The records are saved at the edge that ends the cycle of dec_valid. A
  // refresh applied at that same edge still takes the previous decision's
  // saved records, so the save is applied last. A refresh start while the
  // factor codes form (below) is held until they are formed, so that every
  // code of a packet reads one set of baselines.
  logic                     save;
  logic                     refresh_held;
  logic                     refresh;
  logic                     factor_busy;
  logic [2:0]               factor_subchannel;
  logic                     record_clk;
  logic [RECORDS-1:0][1:0]  packet_kind;
  logic [RECORDS-1:0][11:0] packet_estimate;
  logic [RECORDS-1:0][1:0]  current_kind;
  logic [RECORDS-1:0][11:0] current_estimate;
  logic [RECORDS-1:0][1:0]  saved_kind;
  logic [RECORDS-1:0][11:0] saved_estimate;
  logic [RECORDS-1:0]       baseline_valid;
  logic [RECORDS-1:0][11:0] baseline_estimate;

  assign save    = decided;
  assign refresh = (refresh_start | refresh_held) & !factor_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refresh_held <= 1'b0;
    end else begin
      refresh_held <= (refresh_start | refresh_held) & factor_busy;
    end
  end

  rca_clock_gate u_cg_records (
    .clk       (clk),
    .enable    (results_step | commit | factor_busy | save | refresh | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int subchannel = 0; subchannel < SUBCHANNELS; subchannel++) begin
        if (results_step & (snapshot_subchannel == 3'(subchannel))) begin
          packet_kind[SUBCHANNELS*chain+subchannel]     <= result_kind[chain];
          packet_estimate[SUBCHANNELS*chain+subchannel] <= estimate[chain];
        end
      end
    end
  end

  always_ff @(posedge record_clk) begin
    if (!reset_n) begin
      current_kind   <= '0;
      saved_kind     <= '0;
      baseline_valid <= '0;
    end else begin
      for (int record = 0; record < RECORDS; record++) begin
        if (commit & (packet_kind[record] != KIND_NONE)) begin
          current_kind[record] <= packet_kind[record];
        end
        if (save) begin
          saved_kind[record] <= packet_kind[record];
        end else if (refresh) begin
          saved_kind[record] <= KIND_NONE;
        end
        if (refresh & (saved_kind[record] == KIND_MEASURED)) begin
          baseline_valid[record] <= 1'b1;
        end else if (refresh & (saved_kind[record] == KIND_FADED)) begin
          baseline_valid[record] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge record_clk) begin
    for (int record = 0; record < RECORDS; record++) begin
      if (commit & (packet_kind[record] == KIND_MEASURED)) begin
        current_estimate[record] <= packet_estimate[record];
      end
      if (save) begin
        saved_estimate[record] <= current_estimate[record];
      end
      if (refresh & (saved_kind[record] == KIND_MEASURED)) begin
        baseline_estimate[record] <= saved_estimate[record];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Correction factors
  // ---------------------------------------------------------------------------

  // The codes are formed one subchannel a cycle after the commit, in the
  // order that the first pass reads them, and are then held for the packet,
  // so a later refresh does not change the passes in progress.
  function automatic logic [7:0] factor_code(input logic [1:0]  kind,
                                             input logic [11:0] value,
                                             input logic        valid,
                                             input logic [11:0] baseline);
    logic signed [13:0] change;
    logic signed [13:0] rounded;

    change  = 14'(signed'(value)) - 14'(signed'(baseline));
    rounded = (change + 14'sd2) >>> 2;
    if (kind == KIND_FADED) begin
      factor_code = 8'd0;
    end else if ((kind == KIND_MEASURED) & valid) begin
      if (rounded > 14'sd64) begin
        factor_code = 8'd129;
      end else if (rounded < -14'sd64) begin
        factor_code = 8'd1;
      end else begin
        factor_code = 8'(rounded + 14'sd65);
      end
    end else begin
      factor_code = 8'd65;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      factor_busy       <= 1'b0;
      factor_subchannel <= '0;
    end else if (commit) begin
      factor_busy       <= 1'b1;
      factor_subchannel <= '0;
    end else if (factor_busy) begin
      factor_subchannel <= factor_subchannel + 3'd1;
      if (factor_subchannel == 3'(SUBCHANNELS - 1)) begin
        factor_busy <= 1'b0;
      end
    end
  end

  logic [CHAINS-1:0][7:0] chain_code;

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_code[chain] = factor_code(current_kind[{2'(chain), factor_subchannel}],
                                      current_estimate[{2'(chain), factor_subchannel}],
                                      baseline_valid[{2'(chain), factor_subchannel}],
                                      baseline_estimate[{2'(chain), factor_subchannel}]);
    end
  end

  // Each code is written at a constant position. Yosys turns a write at a
  // variable position into a select that starts below bit 0, and Verilator
  // reads such a select as zero.
  always_ff @(posedge record_clk) begin
    if (factor_busy) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int subchannel = 0; subchannel < SUBCHANNELS; subchannel++) begin
          if (factor_subchannel == 3'(subchannel)) begin
            factors[8*(SUBCHANNELS*chain+subchannel) +: 8] <= chain_code[chain];
          end
        end
      end
    end
  end

endmodule
