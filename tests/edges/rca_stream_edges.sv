// =============================================================================
// rca_stream_edges.sv
// Clock edges of the gated stream data register
// =============================================================================

// Only a level whose estimator gates its stream data register is compiled
// with these counters. The register has work in every core cycle that
// carries a valid beat.
bind rca_estimator rca_gate_work u_stream_work (
  .clk       (clk),
  .gated_clk (stream_clk),
  .work      (fft_tvalid)
);
