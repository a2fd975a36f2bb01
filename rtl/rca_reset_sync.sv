// =============================================================================
// rca_reset_sync.sv
// Reset synchronizer, asserts and releases on the clock
// =============================================================================

module rca_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_reset_n;
    stage2 <= stage1;
  end

  assign reset_n = stage2;

endmodule
