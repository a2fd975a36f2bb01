rtl/rca_pkg.sv
rtl/rca_clock_gate.sv
rtl/rca_sync.sv
rtl/rca_reset_sync.sv
rtl/rca_sram_256x64.sv
rtl/rca_sram_256x128.sv
rtl/rca_handshake.sv
rtl/rca_log2.sv
rtl/rca_estimator.sv
rtl/rca_store.sv
rtl/rca_gram.sv
rtl/rca_lane.sv
rtl/rca_decision.sv
rtl/rca_sequencer.sv
rtl/rca_ahb.sv
rtl/rca.sv
