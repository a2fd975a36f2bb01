// =============================================================================
//  chip_pair.v  Top of the chip-level trial of rca6 beside rca
// =============================================================================
module chip_pair ();

    rca6 u_rca6 ();
    rca  u_rca ();

endmodule
