// =============================================================================
// icg_model.sv
// Simulation model of the ASAP7 clock gate
// =============================================================================

// Liberty gives this cell as a clock_gating_integrated_cell with no function
// that a netlist writer can turn into logic, so it is modelled by hand: a
// latch that is open while CLK is low, then an AND with CLK.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
