// =============================================================================
// rca_sequencer.sv
// Packet state, configuration capture and counters
// =============================================================================

module rca_sequencer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             start_valid,
  input  logic             abort_valid,
  input  logic             beat_valid,
  input  logic             beat_last,
  input  logic [3:0]       start_chains,
  output logic             beat_in_packet,
  output logic [9:0]       beat_index,
  output logic             tready_next,
  output logic [3:0]       packet_chains,
  input  logic             estimates_ready,
  output logic             commit,
  input  logic             config_update,
  input  rca_pkg::config_t config_held,
  output rca_pkg::config_t config_active,
  output logic             core_ready,
  output logic             passes_start,
  output logic             passes_active,
  output logic             abandon,
  input  logic             write_accepted,
  input  logic             stall,
  input  logic             last_pass_done,
  input  logic             deciding,
  output logic             pass_write,
  output logic [15:0]      abandoned,
  output logic [15:0]      stray,
  output logic [15:0]      framing,
  output logic [15:0]      pass_writes,
  output logic [15:0]      stalls
);

  import rca_pkg::*;

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] SYMBOL1  = 3'd1;
  localparam logic [2:0] SYMBOL2  = 3'd2;
  localparam logic [2:0] ESTIMATE = 3'd3;
  localparam logic [2:0] PASSES   = 3'd4;
  localparam logic [2:0] DECIDE   = 3'd5;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic config_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else if (config_update) begin
      core_ready <= 1'b1;
    end
  end

  rca_clock_gate u_cg_config (
    .clk       (clk),
    .enable    (start_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_active <= config_held;
    packet_chains <= start_chains;
  end

  // ---------------------------------------------------------------------------
  // Beats and framing
  // ---------------------------------------------------------------------------

  logic [2:0] state;
  logic [9:0] count;
  logic       receiving;
  logic       framing_error;
  logic       stray_beat;
  logic       old_abandoned;
  logic       go_decide;
  logic       counted_write;

  assign receiving      = (state == SYMBOL1) | (state == SYMBOL2);
  assign beat_in_packet = beat_valid & (start_valid | (receiving & !abort_valid));
  assign beat_index     = start_valid ? 10'd0 : count;
  assign framing_error  = beat_in_packet & (beat_last != (beat_index == 10'd1023));
  assign stray_beat     = beat_valid & !start_valid & !abort_valid & !receiving;

  assign old_abandoned  = (start_valid | abort_valid) & (state != IDLE);
  assign abandon        = old_abandoned | framing_error;
  assign commit         = (state == ESTIMATE) & estimates_ready & !start_valid & !abort_valid;
  assign go_decide      = (state == PASSES) & last_pass_done & !start_valid & !abort_valid;
  assign passes_active  = state == PASSES;
  assign counted_write  = write_accepted & ((state == ESTIMATE) | (state == PASSES));

  // The decide window closes the stream one cycle ahead of the state, so a
  // strobe taken in the last cycle of the passes still finds the passes.
  assign tready_next = core_ready & (state != DECIDE) & !go_decide;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      count        <= '0;
      passes_start <= 1'b0;
    end else begin
      passes_start <= commit;
      if (start_valid) begin
        state <= framing_error ? IDLE : SYMBOL1;
        count <= beat_valid ? 10'd1 : 10'd0;
      end else if (abort_valid | framing_error) begin
        state <= IDLE;
      end else if (beat_in_packet) begin
        count <= count + 10'd1;
        if (count == 10'd511) begin
          state <= SYMBOL2;
        end
        if (count == 10'd1023) begin
          state <= ESTIMATE;
        end
      end else if (commit) begin
        state <= PASSES;
      end else if (go_decide) begin
        state <= DECIDE;
      end else if ((state == DECIDE) & deciding) begin
        state <= IDLE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [15:0] stall_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      abandoned   <= '0;
      stray       <= '0;
      framing     <= '0;
      pass_writes <= '0;
      stalls      <= '0;
      stall_count <= '0;
      pass_write  <= 1'b0;
    end else begin
      abandoned <= abandoned + 16'(old_abandoned) + 16'(framing_error);
      if (stray_beat) begin
        stray <= stray + 16'd1;
      end
      if (framing_error) begin
        framing <= framing + 16'd1;
      end
      if (counted_write) begin
        pass_writes <= pass_writes + 16'd1;
      end
      if (start_valid) begin
        pass_write <= 1'b0;
      end else if (counted_write) begin
        pass_write <= 1'b1;
      end
      if (passes_start) begin
        stall_count <= '0;
      end else if (stall) begin
        stall_count <= stall_count + 16'd1;
      end
      if (deciding) begin
        stalls <= stall_count;
      end
    end
  end

endmodule
